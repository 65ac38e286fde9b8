source flow/setup.tcl
source flow/views_corners.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
read_db $::env(DATABASE)

# PARASITICS
# The router's extraction of the final database with its metal fill, scaled to
# the slow corner as make fill-timing scales it. Only the slow Liberty is read.
write_filled_spef $report_dir/nominal.spef
write_corner_spefs $report_dir/nominal.spef [dict create slow_1p08V_125C $report_dir/slow.spef]
file delete $report_dir/nominal.spef
read_spef $report_dir/slow.spef

# CONSTRAINTS
set propagated $report_dir/func_propagated.sdc
set out [open $propagated w]
puts $out "source $::env(SDC)"
puts $out "set_propagated_clock \[all_clocks\]"
close $out
read_sdc $propagated
set sta_recovery_removal_checks_enabled 1

# The arrival is measured from the rising spi_sclk edge at the pin, so the
# SPI inputs' maximum delay is zero there. A setup or recovery slack is then
# the latest arrival after the launching edge, one period before the sampling
# edge.
set inputs {spi_mosi spi_cs_n}
set clock [get_clocks -quiet spi_sclk]
if {[llength $clock] != 1} {
    error "spi margin: the constraints define no clock spi_sclk"
}
set period [get_property $clock period]
set_input_delay -clock spi_sclk -max 0.0 [get_ports $inputs]

# Worst setup or recovery path from a port, as {slack check endpoint}. Only
# spi_sclk's endpoints count: spi_cs_n's path into the core clock's restart
# synchronizer has a bound of its own.
proc worst_from {port} {
    set worst {}
    foreach path [find_timing_paths -from [get_ports $port] -to [get_clocks spi_sclk] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
        set edge [$path target_clk_edge]
        if {[get_name [$edge clock]] ne "spi_sclk" || [$edge transition] ne "^"} {
            error "spi margin: $port reaches [get_full_name [get_property $path endpoint]] on another edge than the rising spi_sclk"
        }
        set slack [get_property $path slack]
        if {$worst eq {} || $slack < [lindex $worst 0]} {
            set worst [list $slack [$path check_role] [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$worst eq {}} {
        error "spi margin: no setup or recovery path from $port"
    }
    return $worst
}

# LATEST ARRIVAL BY PIN
set lines {}
foreach port $inputs {
    lassign [worst_from $port] slack check endpoint

    # At that arrival the worst slack must be zero.
    set_input_delay -clock spi_sclk -max $slack [get_ports $port]
    set residual [lindex [worst_from $port] 0]
    if {abs($residual) > 0.001} {
        error "spi margin: $port arriving $slack ns after the launching edge leaves $residual ns of slack"
    }
    set_input_delay -clock spi_sclk -max 0.0 [get_ports $port]

    lappend lines [format "%-9s %-9s %+8.3f  %s" $port $check [expr {$slack - $period}] $endpoint]
}

# FIGURES
set record [open $report_dir/spi_margin.txt w]
puts $record "SPI inputs at the slow corner, func mode, spi_sclk period [format %.3f $period] ns"
puts $record "latest arrival that meets the check, in ns after the sampling rising edge at the pin"
puts $record [format "%-9s %-9s %8s  %s" pin check arrival endpoint]
foreach line $lines {
    puts $record $line
}
close $record
