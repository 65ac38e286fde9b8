source flow/views_corners.tcl
set corner $::env(CORNER)

# One corner a session: with several loaded, the fast model takes the slow
# corner's clock-to-output.
foreach liberty [corner_liberty $corner] {
    read_liberty $liberty
}
read_db $::env(FLOW_DIR)/9_final.odb
read_sdc $::env(SDC)
read_spef $::env(SPEF)

write_timing_model -library_name pienza_stw_$corner $::env(LIBERTY)
