source flow/setup.tcl
source flow/scenes.tcl
read_db $build_dir/7_cts.odb
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}
set ::clock_tree_built 1
read_scenes
set report_dir $build_dir/reports
file mkdir $report_dir

# TRACKS
# The platform's tracks miss the cells' grid. Tracks at the sites' 0.48 um in x
# and the rows' 0.42 um in y, the technology LEF's own pitches, put every pin
# on a track.
set block [ord::get_db_block]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# ROUTING LAYERS
# Signals stay on Metal2 to Metal5, with Metal1 left to the rails and the cell
# pins. Metal2 and Metal3 carry most pin access, so they keep more room in the
# global route. With 0.65 and 0.5 held back there, upright overflow was left
# where the head logic meets the north block's east end and beside the
# keep-out, one track on Metal2 and one on Metal4, so the route keeps less in
# hand. With the gated registers one upright Metal2 edge in the north block
# was a track short at 0.45. Detailed routing needs only seconds here.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# GLOBAL ROUTE
# A route with overflow stops the stage here, with the congestion report and
# the database written, before any time goes into detailed routing.
with_output_to_variable route_log {
    global_route -congestion_report_file $report_dir/8_congestion.rpt -congestion_iterations 100 -allow_congestion -verbose
}
puts -nonewline $route_log
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+(\d+) /\s+(\d+) /\s+(\d+)} $route_log -> horizontal vertical overflow]} {
    error "route: no congestion report from global routing"
}
if {$overflow > 0} {
    write_db $build_dir/8_0_congested.odb
    write_def $build_dir/8_0_congested.def
    error "route: global routing overflow on $overflow gcell edges, see $report_dir/8_congestion.rpt"
}

# TIMING REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0.8
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement

# DECAP
# Decap cells go into the free sites now, so that the router sees them; put in
# after routing with the filler they break Metal1 spacing (M1.b). Plain fill
# takes the gaps under four sites.
filler_placement -prefix FILLER_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

estimate_parasitics -global_routing
report_scenes
write_db $build_dir/8_1_grt.odb

# DETAILED ROUTE
# A route that has not closed in an hour is not going to; it stops with its
# violations in the report.
detailed_route -output_drc $report_dir/8_route_drc.rpt -droute_time_limit 3600 -verbose 1
check_antennas -report_file $report_dir/8_antenna.rpt

write_db $build_dir/8_route.odb
write_def $build_dir/8_route.def

# ROUTED TIMING
read_routed_parasitics $build_dir/8_route.spef
report_scenes
report_clock_skew -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/8_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/8_route_hold.rpt
report_design_area
