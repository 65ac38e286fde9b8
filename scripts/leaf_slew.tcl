set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# VIEWS OF ONE CORNER
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
set io_corner [dict get {slow_1p08V_125C slow_1p08V_3p0V_125C typ_1p20V_25C typ_1p2V_3p3V_25C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$io_corner.lib
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$corner.lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# LEAF BUFFERS
# A leaf buffer drives the clock pin of a flop, gate or macro.
set leaves {}
foreach pin [get_pins -hierarchical */CLK] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        if {[string match sg13g2_buf_* [get_property $inst ref_name]]} {
            dict set leaves [get_full_name $inst] 1
        }
    }
}
foreach pin [get_pins -hierarchical */A_CLK] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set leaves [get_full_name [get_cells -of_objects $driver]] 1
    }
}
set leaves [dict keys $leaves]

# The buffers may be swapped for another master to see the slew it would give.
if {[info exists ::env(SWAP)] && $::env(SWAP) ne ""} {
    foreach name $leaves {
        replace_cell [get_cells $name] $::env(SWAP)
    }
}

# SLEW AT THE LEAVES AND THEIR SINKS
proc worst_slew {pin} {
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}
set by_master {}
foreach name $leaves {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set sinks [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set sink_slew 0.0
    foreach sink $sinks {
        set sink_slew [expr {max($sink_slew, [worst_slew $sink])}]
    }
    dict lappend by_master $master [list [worst_slew $output] $sink_slew [llength $sinks]]
}
# Sign-off holds the slew at register clock pins to 150 ps at the typical
# corner.
set limit 0.150
puts [format "LEAF SLEW %s%s: %d leaf buffers" $corner [expr {[info exists ::env(SWAP)] && $::env(SWAP) ne "" ? " as $::env(SWAP)" : ""}] [llength $leaves]]
puts [format "%-16s %6s %10s %10s %10s %8s %8s" master count "sink max" "sink mean" "out max" "sinks" "over"]
dict for {master rows} $by_master {
    set worst 0.0
    set sum 0.0
    set out 0.0
    set fanout 0
    set over 0
    foreach row $rows {
        lassign $row output_slew sink_slew sinks
        set worst [expr {max($worst, $sink_slew)}]
        set out [expr {max($out, $output_slew)}]
        incr fanout $sinks
        set sum [expr {$sum + $sink_slew}]
        if {$sink_slew > $limit} { incr over }
    }
    puts [format "%-16s %6d %10.3f %10.3f %10.3f %8d %8d" $master [llength $rows] $worst [expr {$sum / [llength $rows]}] $out $fanout $over]
}
report_clock_skew -digits 3
