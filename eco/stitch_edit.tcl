source flow/setup.tcl
source eco/edit.tcl
read_db $::env(BASE_DB)
set block [ord::get_db_block]

# No repair has run on this database, so test_mode may have any fanout here.
gate_bist_select $block 1000000
write_db $build_dir/6_stitch.odb
