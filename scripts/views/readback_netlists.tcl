source flow/views_corners.tcl
set views_dir $::env(VIEWS_DIR)

# One netlist a session. In the supply netlist the timer warns on the supply
# pins of the fill cells, which it does not know.
foreach lef $lef_files {
    read_lef $lef
}
foreach liberty [corner_liberty [lindex [dict keys $corners] 0]] {
    read_liberty $liberty
}
read_verilog $views_dir/$::env(NETLIST)
link_design pienza_stw

set block [ord::get_db_block]
set supplies [lsort [lmap bterm [$block getBTerms] {
    if {![regexp {^(IO)?V(DD|SS)$} [$bterm getName]]} continue
    $bterm getName
}]]
puts "NETLIST READBACK $::env(NETLIST) instances [llength [$block getInsts]] ports [llength [$block getBTerms]] supplies $supplies"
