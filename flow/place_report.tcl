source flow/setup.tcl
read_db $build_dir/5_place.odb

set mode $::env(MODE)
read_checked_sdc constraints/pienza_stw_$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set report_dir $build_dir/reports
file mkdir $report_dir
set report $report_dir/5_place_$mode.rpt

# ENDPOINT GROUPS
# Endpoints are grouped by register or port name without the bit index, so
# that one failing bus shows as one line.
proc endpoint_groups {count} {
    set groups {}
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set register [regsub {/[A-Z_]+$} $endpoint ""]
        if {[info exists seen($register)]} continue
        set seen($register) 1
        set group [regsub -all {\[\d+\]} $register {[*]}]
        set slack [get_property $path slack]
        if {[dict exists $groups $group]} {
            dict with groups $group { incr bits }
            continue
        }
        dict set groups $group [dict create slack $slack bits 1 \
            start [get_full_name [get_property $path startpoint]]]
    }
    set lines {}
    foreach group [lrange [dict keys $groups] 0 [expr {$count - 1}]] {
        dict with groups $group {
            lappend lines [format "%8.3f %5d  %s  from %s" $slack $bits $group $start]
        }
    }
    return [join $lines \n]
}

# NAMED PATHS
proc named_path {title args} {
    puts "\n# $title"
    report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 {*}$args
}

set templates [get_cells * -filter "ref_name =~ RM_IHPSG13_1P_512x32*"]
set banks [get_cells * -filter "ref_name =~ RM_IHPSG13_1P_512x64*"]
set sram_outputs [get_pins -of_objects [concat $templates $banks] -filter "direction == output"]

with_output_to_variable summary {
    puts "mode $mode, slow corner, ideal clocks, placement parasitics"
    report_worst_slack -max -digits 3
    report_tns -digits 3
    puts "\n# worst endpoint groups (slack ns, bits, group, worst start)"
    puts [endpoint_groups 20]
    named_path "SRAM read" -from $sram_outputs
    named_path "SRAM address and write data" -to [get_pins -of_objects [concat $templates $banks] -filter "direction == input"]
    if {$mode ne "shift"} {
        named_path "NCO accumulate" -to [get_pins u_core.u_timebase.accumulator*/D]
        named_path "phase code" -to [get_pins u_core.u_timebase.phase_code*/D]
        named_path "write-gate compare" -to [get_pins {u_core.g_head*.u_head.gate*/D u_core.g_head*.u_head.window_open*/D u_core.g_head*.u_head.start_before*/D}]
    }
    named_path "worst path"
}
set out [open $report w]
puts $out $summary
close $out
puts [lindex [split $summary \n] 0]
puts [join [lrange [split $summary \n] 1 2] \n]
