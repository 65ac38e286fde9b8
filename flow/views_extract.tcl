source flow/setup.tcl
source flow/scenes.tcl
source flow/views_corners.tcl
set views_dir $::env(VIEWS_DIR)

# The router's extraction changes with the Liberty in memory, so the session
# loads the same views as make fill-timing, and writes the same SPEF.
read_db $::env(DATABASE)

# NOMINAL EXTRACTION
set nominal $views_dir/work/filled_nominal.spef
write_filled_spef $nominal

# CORNER FILES
set outputs {}
foreach corner [dict keys $corners] {
    dict set outputs $corner $views_dir/pienza_stw_$corner.spef
}
write_corner_spefs $nominal $outputs
file delete $nominal
