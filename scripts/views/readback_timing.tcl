source flow/views_corners.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set cell_source [expr {[info exists ::env(CELL_LIBERTY)] ? $::env(CELL_LIBERTY) : "platform"}]

# VIEWS
foreach lef $lef_files {
    read_lef $lef
}
foreach liberty [corner_liberty $corner $cell_source] {
    read_liberty $liberty
    puts "READBACK LIBERTY $liberty"
}
read_verilog $::env(NETLIST)
link_design pienza_stw
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# ANALYSIS AS SIGNED OFF
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# FIGURES
report_parasitic_annotation -report_unannotated
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "READBACK %s %s setup %.4f hold %.4f" $mode $corner $setup $hold]
