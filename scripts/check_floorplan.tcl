# Usage: openroad -exit scripts/check_floorplan.tcl with DEF set to the placed design,
# or to the routed design with ROUTED=1.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set failures 0
proc verdict {name pass text} {
    puts [format "%-4s %-14s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $text]
    if {!$pass} {
        incr ::failures
    }
}
proc um {value} {
    ord::dbu_to_microns $value
}

proc covers {box area} {
    expr {[$box xMin] <= [$area xMin] && [$box yMin] <= [$area yMin] && [$box xMax] >= [$area xMax] && [$box yMax] >= [$area yMax]}
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# CORE AND UTILIZATION
# Decap goes into the free sites of the routed design, so it counts as fill.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master isCore] && ![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict square [expr {abs(($core_x1 - $core_x0) - ($core_y1 - $core_y0)) < 4.0}] \
    [format "core %.1f by %.1f um" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
# Sized at 52% for the synthesized cells; scan flops and repair buffers add up to 13%.
verdict utilization [expr {$utilization >= 0.50 && $utilization <= 0.65}] \
    [format "%.1f%% of the core holds cells and macros (50 to 65%%)" [expr {100 * $utilization}]]

# PROCESS-MONITOR KEEP-OUT
set keepout [odb::Rect]
$keepout init [ord::microns_to_dbu [expr {$core_x1 - 150}]] [ord::microns_to_dbu [expr {$core_y1 - 150}]] [$core xMax] [$core yMax]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad] || [[$inst getMaster] getType] eq "COVER"} continue
    set box [$inst getBBox]
    if {[$box xMax] > [$keepout xMin] && [$box yMax] > [$keepout yMin] && [$box xMin] < [$keepout xMax] && [$box yMin] < [$keepout yMax]} {
        lappend intruders [$inst getName]
    }
}
verdict keepout_cells [expr {[llength $intruders] == 0}] "[llength $intruders] instances in the 150 um keep-out [lrange $intruders 0 2]"
set hard 0
foreach blockage [$block getBlockages] {
    if {[covers [$blockage getBBox] $keepout]} {
        set hard 1
    }
}
verdict keepout_place $hard "a placement blockage covers the keep-out"
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers $box $keepout]} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
set open_layers {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {$layer ni $blocked} {
        lappend open_layers $layer
    }
}
verdict keepout_route [expr {[llength $open_layers] == 0}] "routing obstructions on Metal1 to Metal5 cover the keep-out; open: $open_layers"

# MACROS
# Macro positions snap to the 0.48 by 0.42 um grid, which may take up to 0.5 um
# off a margin.
set snap 0.5
set turned {}
set outside {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend turned "[$inst getName] [$inst getOrient]"
    }
    set box [$inst getBBox]
    set margin [expr {20.0 - $snap}]
    if {[um [$box xMin]] < $core_x0 + $margin || [um [$box yMin]] < $core_y0 + $margin || [um [$box xMax]] > $core_x1 - $margin || [um [$box yMax]] > $core_y1 - $margin} {
        lappend outside [$inst getName]
    }
}
verdict orientation [expr {[llength $turned] == 0}] "[llength $macros] macros, none turned by 90 degrees $turned"
verdict macro_edge [expr {[llength $outside] == 0}] "every macro has its 20 um halo inside the core $outside"

set close {}
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set b [$second getBBox]
        set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        set gap [um [expr {max($dx, $dy)}]]
        if {$gap < 40.0 - $snap} {
            lappend close [format "%s %s %.1f" [$first getName] [$second getName] $gap]
        }
    }
}
verdict macro_spacing [expr {[llength $close] == 0}] "macros stand at least 40 um apart $close"

set east_column {}
foreach inst $macros {
    if {[um [[$inst getBBox] xMax]] > $core_x1 - 25} {
        lappend east_column $inst
    }
}
set east_x [tcl::mathfunc::min {*}[lmap inst $east_column { um [[$inst getBBox] xMin] }]]
set east_top [tcl::mathfunc::max {*}[lmap inst $east_column { um [[$inst getBBox] yMax] }]]
set north_end $core_x0
foreach inst $macros {
    if {[um [[$inst getBBox] yMin]] > $east_top} {
        set north_end [expr {max($north_end, [um [[$inst getBBox] xMax]])}]
    }
}
set mouth [expr {$east_x - $north_end}]
verdict mouth [expr {[llength $east_column] == 4 && $mouth >= 80.0}] \
    [format "%d macros in the east column, north-east mouth %.1f um (at least 80)" [llength $east_column] $mouth]

# PIN SIDES
set expected {
    west  {^adc_}
    north {^head_data\[([89]|1[0-5])\]$|^head_gate\[[4-7]\]$}
    east  {^head_data\[[0-7]\]$|^head_gate\[[0-3]\]$|^head_clk$|^head_phase}
}
set supply_expected {west {1 1 0 0} north {2 2 2 2} east {2 2 1 1} south {1 1 1 1}}
set die [$block getDieArea]
set half [expr {[um [$die xMax]] / 2}]
proc side_of {inst half} {
    set box [$inst getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2 - $half}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2 - $half}]
    if {abs($x) > abs($y)} {
        return [expr {$x < 0 ? "west" : "east"}]
    }
    return [expr {$y < 0 ? "south" : "north"}]
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue
    set want south
    foreach {side pattern} $expected {
        if {[regexp $pattern $name]} {
            set want $side
        }
    }
    set pad ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            set pad [$iterm getInst]
        }
    }
    if {$pad eq "" || [side_of $pad $half] ne $want} {
        lappend misplaced "$name (want $want)"
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "signal pads on their sides $misplaced"
set counts {}
foreach inst [$block getInsts] {
    set kind [lsearch {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} [[$inst getMaster] getName]]
    if {$kind >= 0} {
        dict incr counts "[side_of $inst $half] $kind"
    }
}
set wrong {}
dict for {side numbers} $supply_expected {
    foreach kind {0 1 2 3} number $numbers {
        set found [expr {[dict exists $counts "$side $kind"] ? [dict get $counts "$side $kind"] : 0}]
        if {$found != $number} {
            lappend wrong "$side [lindex {VDD VSS IOVDD IOVSS} $kind] $found"
        }
    }
}
verdict supply_pads [expr {[llength $wrong] == 0}] "supply pads per side as planned $wrong"

# ROUTING LAYERS
set settings [read [open flow/place.tcl]]
verdict layers [regexp {set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5} $settings] \
    "signal and clock routing held to Metal1 to Metal5"

# Every wire and via of a signal or clock net, on the routed design. The bond
# pads' TopMetal2 pins are pin shapes of the ports and pad cells, not wires, so
# they are not counted here.
if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
    set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
    set decoder [odb::dbWireDecoder]
    set routed_nets 0
    set vias 0
    set above {}
    proc above_metal5 {net layers where} {
        foreach layer $layers {
            if {[$layer getName] ni $::signal_layers && ![dict exists $::above [$net getName]]} {
                dict set ::above [$net getName] [format "%s on %s at %.3f %.3f um" [$net getName] [$layer getName] [um [lindex $where 0]] [um [lindex $where 1]]]
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr routed_nets
            $decoder begin $wire
            set where {0 0}
            while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                switch $op \
                    $odb::dbWireDecoder_POINT - \
                    $odb::dbWireDecoder_POINT_EXT {
                        set where [lrange [$decoder getPoint] 0 1]
                        above_metal5 $net [list [$decoder getLayer]] $where
                    } \
                    $odb::dbWireDecoder_VIA {
                        incr vias
                        set via [$decoder getVia]
                        above_metal5 $net [list [$via getBottomLayer] [$via getTopLayer]] $where
                    } \
                    $odb::dbWireDecoder_TECH_VIA {
                        incr vias
                        set via [$decoder getTechVia]
                        above_metal5 $net [list [$via getBottomLayer] [$via getTopLayer]] $where
                    } \
                    $odb::dbWireDecoder_RECT {
                        above_metal5 $net [list [$decoder getLayer]] $where
                    }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    incr vias
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set layers [list [$via getBottomLayer] [$via getTopLayer]]
                } else {
                    set layers [list [$box getTechLayer]]
                }
                above_metal5 $net $layers [list [$box xMin] [$box yMin]]
            }
        }
    }
    if {[dict size $above]} {
        verdict routed_layers 0 "[dict size $above] signal or clock nets routed above Metal5: [join [lrange [dict values $above] 0 4] {, }]"
    } elseif {$routed_nets == 0} {
        verdict routed_layers 0 "no signal or clock net is routed in $::env(DEF)"
    } else {
        verdict routed_layers 1 "$routed_nets routed signal and clock nets and their $vias vias, none above Metal5"
    }
}

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
