source flow/setup.tcl
read_db $build_dir/1_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_side [ord::dbu_to_microns [$core dx]]

# MARGINS
set edge 20.0          ;# macro to core edge, one halo
set halo 20.0
set channel 100.0      ;# between the two macros of a facing pair
set pair_gap 40.0      ;# between macros that face no channel
set mouth 120.0        ;# north block end to east column face, 80 um clear inside the halos
set keepout 150.0

# MACROS BY QUERY
# Head templates sort by head number, so the north block takes heads 4 to 7 and
# the east column heads 0 to 3.
set templates {}
set banks {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_1P_512x32_c2_bm_bist { lappend templates [$inst getName] }
        RM_IHPSG13_1P_512x64_c2_bm_bist { lappend banks [$inst getName] }
    }
}
set templates [lsort -dictionary $templates]
set banks [lsort -dictionary $banks]
if {[llength $templates] != 8 || [llength $banks] != 2} {
    error "macros: expected 8 templates and 2 banks, found [llength $templates] and [llength $banks]"
}
set template_master [[$block findInst [lindex $templates 0]] getMaster]
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set template_width [ord::dbu_to_microns [$template_master getWidth]]
set template_height [ord::dbu_to_microns [$template_master getHeight]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# The macros' pins sit on their south edge: R0 faces south, MX faces north.
proc place_sram {name x y orient} {
    upvar core_x core_x core_y core_y
    set x [expr {round(($core_x + $x) / 0.48) * 0.48}]
    set y [expr {round(($core_y + $y) / 0.42) * 0.42}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# EAST HEAD COLUMN
set east_x [expr {$core_side - $edge - $template_width}]

# NORTH HEAD BLOCK
set north_upper_y [expr {$core_side - $edge - $template_height}]
set north_lower_y [expr {$north_upper_y - $channel - $template_height}]
set north_end [expr {$east_x - $mouth}]
set north_x [expr {$north_end - 2 * $template_width - $pair_gap}]
place_sram [lindex $templates 4] $north_x $north_upper_y R0
place_sram [lindex $templates 5] $north_x $north_lower_y MX
place_sram [lindex $templates 6] [expr {$north_x + $template_width + $pair_gap}] $north_upper_y R0
place_sram [lindex $templates 7] [expr {$north_x + $template_width + $pair_gap}] $north_lower_y MX

set east_top [expr {$north_lower_y - $pair_gap}]
set pair_height [expr {2 * $template_height + $channel}]
set east_y [expr {$east_top - 2 * $pair_height - $pair_gap}]
foreach {head y orient} [list \
        0 $east_y MX \
        1 [expr {$east_y + $template_height + $channel}] R0 \
        2 [expr {$east_y + $pair_height + $pair_gap}] MX \
        3 [expr {$east_y + $pair_height + $pair_gap + $template_height + $channel}] R0] {
    place_sram [lindex $templates $head] $east_x $y $orient
}

# CORRECTION BANKS
set bank_x 100.0
place_sram [lindex $banks 0] $bank_x $edge MX
place_sram [lindex $banks 1] $bank_x [expr {$edge + $bank_height + $channel}] R0

# MACRO CHECKS
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        error "macros: [$inst getName] stands in [$inst getOrient]"
    }
    set box [[$inst getBBox] getBox]
    if {![$core contains $box]} {
        error "macros: [$inst getName] leaves the core"
    }
    $inst setPlacementStatus FIRM
}
if {$east_y < $edge} {
    error "macros: the east column does not fit a core of $core_side um"
}

# PROCESS-MONITOR KEEP-OUT
set keepout_box [list [expr {$core_x + $core_side - $keepout}] [expr {$core_y + $core_side - $keepout}] \
    [expr {$core_x + $core_side}] [expr {$core_y + $core_side}]]
set keepout_dbu [lmap value $keepout_box { ord::microns_to_dbu $value }]
set blockage [odb::dbBlockage_create $block {*}$keepout_dbu]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_dbu
}

# ROWS
cut_rows -halo_width_x $halo -halo_width_y $halo
puts "Macros placed: north block x [format %.1f $north_x] to [format %.1f $north_end], east column y [format %.1f $east_y] to [format %.1f $east_top]"

write_db $build_dir/2_macros.odb
