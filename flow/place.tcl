source flow/setup.tcl
read_db $build_dir/4_grid.odb

# TIMING SET-UP
read_checked_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# GLOBAL PLACEMENT
# Density sits above the 52% of the sized core so that the logic gathers near
# its macros and pads instead of spreading over the whole core.
global_placement -timing_driven -density 0.62

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/5_place_setup.rpt
report_checks -path_delay max -group_path_count 100 -format end -digits 3 > $report_dir/5_place_endpoints.rpt
report_design_area

write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def
write_verilog $build_dir/5_place.v
