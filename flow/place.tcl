source flow/setup.tcl
read_db $build_dir/4_grid.odb

# TIMING SET-UP
read_checked_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# NORTH-EAST MOUTH
# The placer packs the head output logic into the gap between the north block's
# east end and the keep-out column, and the upright wires to the north pads then
# overflow there. A soft blockage over the gap, from the lower row's south edge
# to the core's top edge, moves those cells into the free corner east of it; the
# legalizer and later repairs may still use it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu 20.0]
set templates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
        lappend templates [$inst getBBox]
    }
}
set east_face [tcl::mathfunc::max {*}[lmap box $templates { $box xMin }]]
set north_end 0
set north_bottom [$core yMax]
foreach box $templates {
    if {[$box xMin] < $east_face} {
        set north_end [expr {max($north_end, [$box xMax])}]
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
set mouth [odb::dbBlockage_create $block [expr {$north_end + $halo}] $north_bottom $east_face [$core yMax]]
$mouth setSoft
puts [format "Mouth blockage: x %.1f to %.1f, y %.1f to %.1f um" \
    {*}[lmap value [list [expr {$north_end + $halo}] $east_face $north_bottom [$core yMax]] { ord::dbu_to_microns $value }]]

# KEEP-OUT MARGIN
# The process-monitor keep-out blocks Metal1 to Metal5, so the wires to the
# north pads above it squeeze past its west side and those to the east pads
# beside it past its south side. A blockage 20 um wide along those two sides
# keeps cells, the spare groups among them, out of that channel.
set margin [ord::microns_to_dbu 20.0]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [$box xMin] [$box yMax]
    odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $margin}] [$box xMax] [$box yMin]
}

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
