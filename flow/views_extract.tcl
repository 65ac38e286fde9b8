source flow/views_corners.tcl
set def $::env(DEF)
set views_dir $::env(VIEWS_DIR)

# LAYOUT
# The DEF carries the metal fill (FILLS), which is read with it. Cut
# resistances come from the technology LEF.
foreach lef $lef_files {
    read_lef $lef
}
read_def $def

# NOMINAL EXTRACTION
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
set nominal $views_dir/pienza_stw_nominal.spef.tmp
write_spef $nominal

# CORNER FILES
# Every capacitance, grounded and coupling, and each net's total is scaled by
# the corner's factor. Resistance is left as extracted.
proc scale_field {line index factor} {
    set fields [split $line " "]
    set value [lindex $fields $index]
    if {![string is double -strict $value]} {
        error "views: no capacitance in SPEF line '$line'"
    }
    lset fields $index [format %.6g [expr {$value * $factor}]]
    return [join $fields " "]
}

set outputs {}
set factors {}
dict for {corner views} $corners {
    lappend outputs [open $views_dir/pienza_stw_$corner.spef w]
    lappend factors [dict get $views capacitance]
}
set in [open $nominal r]
set section none
while {[gets $in line] >= 0} {
    if {[string match {\**} $line]} {
        set keyword [lindex [split $line " "] 0]
        switch -- $keyword {
            *D_NET { set section net }
            *CAP { set section cap }
            *RES - *CONN - *END - *INDUCTANCE { set section other }
        }
    }
    foreach out $outputs factor $factors {
        if {$section eq "net" && [string match {\*D_NET *} $line]} {
            puts $out [scale_field $line 2 $factor]
        } elseif {$section eq "cap" && [string is digit -strict [lindex [split $line " "] 0]]} {
            puts $out [scale_field $line end $factor]
        } else {
            puts $out $line
        }
    }
}
close $in
foreach out $outputs {
    close $out
}
file delete $nominal
