source flow/setup.tcl
read_db $build_dir/2_macros.odb

set block [ord::get_db_block]

# SCAN ENABLE
set scan_pad [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set scan_enable [[$scan_pad findITerm p2c] getNet]

# SCAN FLOP SWAP
# Each flop becomes its mux-D twin in place, with the test enable on scan_en and
# the scan input looped to its own output until the chains are stitched.
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} {
        if {[string match sg13g2_df* $master_name]} {
            lappend plain $master_name
        }
        continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twin $master_name]] $name]
    dict for {pin net} $pins {
        [$twin findITerm $pin] connect $net
    }
    if {![dict exists $pins Q]} {
        set net [odb::dbNet_create $block "${name}_scan_q"]
        [$twin findITerm Q] connect $net
        dict set pins Q $net
    }
    [$twin findITerm SCE] connect $scan_enable
    [$twin findITerm SCD] connect [dict get $pins Q]
    incr swapped
}
puts "Scan: $swapped flops swapped to mux-D scan flops"
if {[llength $plain]} {
    error "scan: flops without a scan twin: [lsort -unique $plain]"
}

write_db $build_dir/3_scan.odb
