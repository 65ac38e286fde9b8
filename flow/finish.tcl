source flow/setup.tcl
source flow/scenes.tcl
read_db $build_dir/8_route.odb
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

# METAL FILL
# Fill shapes go into the database, so that extraction and the timing below
# see them. The process-monitor keep-out stays empty.
set block [ord::get_db_block]
set core [$block getCoreArea]
set keepout 150.0
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }]
lassign $core_box x0 y0 x1 y1
density_fill -rules $platform/fill.json -area [list $x0 $y0 $x1 [expr {$y1 - $keepout}]]
density_fill -rules $platform/fill.json -area [list $x0 [expr {$y1 - $keepout}] [expr {$x1 - $keepout}] $y1]

# FINAL VIEWS
write_db $build_dir/9_final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_sdc $build_dir/final.sdc

# EXTRACTED TIMING
extract_parasitics -for_timing
report_scenes
report_clock_skew -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/9_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/9_final_hold.rpt
report_design_area
