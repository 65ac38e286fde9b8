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
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.05}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.03}]
set setup_misses [llength [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 10000 -endpoint_path_count 1]]
set hold_misses [llength [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 10000 -endpoint_path_count 1]]
puts "ECO: $setup_misses setup and $hold_misses hold ends under the margins of $setup_margin and $hold_margin ns"

if {$setup_misses + $hold_misses > 0} {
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
}

write_db $build_dir/8_eco.odb
write_def $build_dir/8_eco.def
