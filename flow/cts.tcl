source flow/setup.tcl
source flow/scenes.tcl
read_db $build_dir/6_stitch.odb
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# CLOCK TREE
# The tree is built in the shift mode, where the test multiplexers hand the
# adc_clk and spi_sclk domains to clk, so their branches are balanced against
# the clk tree and the SRAM clock pins. In the functional mode the same
# branches hang behind the multiplexers' other input. Clusters of eight keep
# the tree within the kit's fanout limit. A skew limit of 0.15 ns doubled the
# insertion delay to 4.3 ns with chains of delay buffers, so the limit is
# 0.3 ns and the tree is built from the stronger buffers alone.
read_sdc -mode shift constraints/pienza_stw_shift.sdc
define_scene shift_slow -mode shift -liberty $slow_libraries
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.3 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
detailed_placement

# CLOCK FANOUT
set block [ord::get_db_block]
set crowded {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[llength [$net getITerms]] - 1 > 8} {
        lappend crowded "[$net getName] ([expr {[llength [$net getITerms]] - 1}])"
    }
}
if {[llength $crowded]} {
    error "cts: clock nets over a fanout of 8: [lrange $crowded 0 9]"
}

# TIMING REPAIR
# Port budgets count from the built tree, so the constraints are read again
# with the tree in place. Hold is repaired at the fast corner in the shift mode
# too (flow/scenes.tcl).
set ::clock_tree_built 1
read_scenes
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.9
# The SRAM inputs' hold times reach 0.85 ns and read tighter after extraction,
# so hold is repaired with a 0.1 ns margin.
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
report_scenes
report_clock_skew -digits 3

# SRAM AND FORWARDED CLOCK ARRIVALS
# Clock arrival at the macros' clock pins and at the dividers that drive the
# forwarded clocks, against the mean over all registers.
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e3} {
        lappend arrivals $arrival
    }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "Clock arrival: mean %.3f ns over %d register pins" $mean [llength $arrivals]]
set watched [get_pins -hierarchical *u_macro/A_CLK]
foreach port {head_clk adc_enc_clk dac_sclk} {
    set pad_net [[[[ord::get_db_block] findBTerm $port] getNet] getName]
    foreach iterm [[[ord::get_db_block] findNet $pad_net] getITerms] {
        set core_pin [[$iterm getInst] findITerm c2p]
        if {$core_pin eq "NULL"} continue
        set net [$core_pin getNet]
        while {$net ne "NULL"} {
            set driver NULL
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} {
                    set driver [$load getInst]
                }
            }
            if {$driver eq "NULL"} break
            if {[$driver findITerm CLK] ne "NULL"} {
                lappend watched [get_pins "[$driver getName]/CLK"]
                break
            }
            set input [$driver findITerm A]
            set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        }
    }
}
foreach pin $watched {
    puts [format "  %-64s %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/7_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/7_cts_hold.rpt
report_design_area

write_db $build_dir/7_cts.odb
