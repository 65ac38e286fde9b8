source flow/setup.tcl
source flow/scenes.tcl
read_db $build_dir/8_route.odb
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set ::clock_tree_built 1
read_scenes
set report_dir $build_dir/reports
file mkdir $report_dir

# EXTRACTED TIMING
read_routed_parasitics $build_dir/8_eco_in.spef
report_scenes

# MISSES
# Setup and hold ends under these margins, in any scene, are repaired on the
# routed database; a route with none passes through unchanged.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.85}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.03}]
set setup_misses [llength [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 10000 -endpoint_path_count 1]]
set hold_misses [llength [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 10000 -endpoint_path_count 1]]
puts "ECO: $setup_misses setup and $hold_misses hold ends under the margins of $setup_margin and $hold_margin ns"

# SRAM INPUT HOLD
# Hold into the SRAMs rests on their fast model, which is characterized at
# -55 C against the cells' -40 C, so their input pins keep a wider margin. A
# delay cell goes in front of each pin that is short of it, and only there.
# The flow's extraction reads hold at these pins up to 56 ps better than
# sign-off's (head 2's A_DIN[5] on the 24-chain layout, 0.134 against
# 0.078 ns), so 0.16 ns here stands for 0.1 ns at sign-off.
set sram_hold_margin [expr {[info exists ::env(ECO_SRAM_HOLD_MARGIN)] ? $::env(ECO_SRAM_HOLD_MARGIN) : 0.16}]
proc sram_hold_ends {margin} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set name [get_full_name $pin]
            set slack [get_property $path slack]
            if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
                dict set ends $name $slack
            }
        }
    }
    return $ends
}
set sram_ends [sram_hold_ends $sram_hold_margin]
puts "ECO: [dict size $sram_ends] SRAM input pins under the hold margin of $sram_hold_margin ns"
dict for {name slack} $sram_ends {
    puts [format "ECO:   %-50s %7.3f" $name $slack]
}

# SCAN LINK HOLD
# Sign-off reads the scan links' hold about 40 ps tighter than the router's
# extraction (0.078 ns on links seen above 0.1 ns here), so each scan data pin
# short of 0.12 ns gets a delay cell of its own. A wider margin for the whole
# repair would also pad the paths into the SRAM inputs, whose faults no
# stuck-at pattern can observe.
set scan_hold_margin [expr {[info exists ::env(ECO_SCAN_HOLD_MARGIN)] ? $::env(ECO_SCAN_HOLD_MARGIN) : 0.12}]
set scan_ends {}
foreach path [find_timing_paths -path_delay min -slack_max $scan_hold_margin -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] eq "SCD"} {
        dict set scan_ends [get_full_name $pin] [get_property $path slack]
    }
}
puts "ECO: [dict size $scan_ends] scan data pins under the hold margin of $scan_hold_margin ns"

if {$setup_misses + $hold_misses + [dict size $sram_ends] + [dict size $scan_ends] > 0} {
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        if {![string match FILLER_* [$inst getName]]} {
            dict set before [$inst getName] [[$inst getMaster] getName]
        }
    }

    # REPAIR ON EXTRACTED WIRES
    remove_fillers
    global_route -start_incremental
    if {$setup_misses} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {$hold_misses} {
        repair_timing -hold -hold_margin $hold_margin
    }
    set delay_cells 0
    dict for {name slack} $sram_ends {
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $name] \
            -buffer_name sram_hold -net_name sram_hold
        incr delay_cells
    }
    puts "ECO: $delay_cells delay cells in front of SRAM inputs"
    set delay_cells 0
    dict for {name slack} $scan_ends {
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $name] \
            -buffer_name scan_hold -net_name scan_hold
        incr delay_cells
    }
    puts "ECO: $delay_cells delay cells in front of scan data pins"
    detailed_placement

    # DECAP
    # Decap and fill go back into the free sites before the new wires are
    # routed, as in the routing stage.
    filler_placement -prefix FILLER_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    global_route -end_incremental

    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match FILLER_* $name]} continue
        if {![dict exists $before $name]} {
            incr added
        } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
            incr resized
        }
    }
    puts "ECO: $added cells added, $resized resized"

    # DETAILED ROUTE
    detailed_route -output_drc $report_dir/8_eco_drc.rpt -droute_time_limit 3600 -verbose 1
    check_antennas -report_file $report_dir/8_eco_antenna.rpt

    read_routed_parasitics $build_dir/8_eco.spef
    report_scenes
    set sram_ends [sram_hold_ends $sram_hold_margin]
    puts "ECO: [dict size $sram_ends] SRAM input pins still under the hold margin"
    dict for {name slack} $sram_ends {
        puts [format "ECO:   %-50s %7.3f" $name $slack]
    }
}

write_db $build_dir/8_eco.odb
write_def $build_dir/8_eco.def
