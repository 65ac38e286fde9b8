# Usage: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES...
lassign $argv out_dir sdc
set rtl_files [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out_dir

# LIBRARIES
set_thread_count 8
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Pad cells must never serve as buffers, and the flow's placer has no room for
# the kit's probe and hold cells.
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}

# REGISTERS
# Registers stay as written so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# Modules are kept only to name their cells, and logic is still optimised
# across their borders. The netlist is written flat with '.' in the paths.
set_keep_hierarchy -all -across
set_flatten_separator .

# DESIGN
read_rtl -top pienza_stw $rtl_files
link_design pienza_stw
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/pienza_stw.v

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.rpt
