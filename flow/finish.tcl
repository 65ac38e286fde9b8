source flow/setup.tcl
source flow/scenes.tcl
read_db $build_dir/8_eco.odb
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_scenes
set report_dir $build_dir/reports
file mkdir $report_dir

# FILLER
# Decap and fill went in ahead of detailed routing, so this only closes gaps
# that a later edit may have left.
filler_placement -prefix FILLER_ {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# METAL FILL AREAS
# The core without the process-monitor keep-out, and the band between the core
# and the pad ring, where the core ring and the wires to the pads run. The
# density rules count the whole die, so the band is filled too.
set block [ord::get_db_block]
set core [$block getCoreArea]
set keepout 150.0
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }] x0 y0 x1 y1
set die_x [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_y [ord::dbu_to_microns [[$block getDieArea] yMax]]
set ring_west 0.0
set ring_south 0.0
set ring_east $die_x
set ring_north $die_y
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad]} continue
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }] left bottom right top
    set gaps [list $left $bottom [expr {$die_x - $right}] [expr {$die_y - $top}]]
    switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set ring_west [expr {max($ring_west, $right)}] }
        1 { set ring_south [expr {max($ring_south, $top)}] }
        2 { set ring_east [expr {min($ring_east, $left)}] }
        3 { set ring_north [expr {min($ring_north, $bottom)}] }
    }
}
puts [format "Pad ring inner edge: x %.1f to %.1f, y %.1f to %.1f um" $ring_west $ring_east $ring_south $ring_north]
set fill_areas [list \
    [list $x0 $y0 $x1 [expr {$y1 - $keepout}]] \
    [list $x0 [expr {$y1 - $keepout}] [expr {$x1 - $keepout}] $y1] \
    [list $ring_west $ring_south $ring_east $y0] \
    [list $ring_west $y1 $ring_east $ring_north] \
    [list $ring_west $y0 $x0 $y1] \
    [list $x1 $y0 $ring_east $y1]]

# METAL FILL
# Fill shapes go into the database, so that extraction and the timing below
# see them. The rules are the kit's shapes and spacings, with the Metal2 and
# Metal4 shapes stood upright along their tracks and 0.6 um between shapes, so
# that Metal2 between the upright signal wires reaches the global density.
foreach area $fill_areas {
    density_fill -rules flow/fill.json -area $area
}

# FINAL VIEWS
write_db $build_dir/9_final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_sdc $build_dir/final.sdc

# EXTRACTED TIMING
read_routed_parasitics $build_dir/final.spef
report_scenes
report_clock_skew -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/9_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/9_final_hold.rpt
report_design_area
