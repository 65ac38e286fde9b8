source flow/views_corners.tcl
set def $::env(DEF)
set views_dir $::env(VIEWS_DIR)

# LAYOUT
# Sign-off's extractor reads the DEF's metal fill (FILLS) but does not count
# it. Cut resistances come from the technology LEF.
foreach lef $lef_files {
    read_lef $lef
}
read_def $def

# NOMINAL EXTRACTION
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
set nominal $views_dir/work/signoff_extraction_nominal.spef
write_spef $nominal

# CORNER FILES
set outputs {}
foreach corner [dict keys $corners] {
    dict set outputs $corner $views_dir/pienza_stw_${corner}_signoff_extraction.spef
}
write_corner_spefs $nominal $outputs
file delete $nominal
