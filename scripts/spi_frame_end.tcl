source flow/setup.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
read_db $::env(DATABASE)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
}

# CONSTRAINTS
set propagated $report_dir/func_propagated.sdc
set out [open $propagated w]
puts $out "source $::env(SDC)"
puts $out "set_propagated_clock \[all_clocks\]"
close $out
read_sdc $propagated

# PLANTED FAULT
# The counter and accept flag are put back on spi_cs_n's own clear (the net
# that the pin PLANT drives), as in release 2.4, so that the check must find
# the paths.
if {[info exists ::env(PLANT)] && $::env(PLANT) ne ""} {
    set block [ord::get_db_block]
    lassign [split $::env(PLANT) /] driver_name driver_pin
    set driver [$block findInst $driver_name]
    if {$driver eq "NULL" || [$driver findITerm $driver_pin] eq "NULL"} {
        error "spi frame end: no pin $::env(PLANT) to plant from"
    }
    set clear [[$driver findITerm $driver_pin] getNet]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match {u_core.u_spi.bit_count*} [$inst getName]] && ![string match {u_core.u_spi.accepted*} [$inst getName]]} {
            continue
        }
        set pin [$inst findITerm RESET_B]
        if {$pin eq "NULL"} {
            continue
        }
        $pin disconnect
        $pin connect $clear
        incr moved
    }
    if {$moved == 0} {
        error "spi frame end: no counter or accept flop to plant"
    }
    puts "planted: $moved clear pins moved to the net of $::env(PLANT)"
}

# Clear and preset arcs are timed here alone, so that a path from spi_cs_n
# through a flop's clear shows up like any other.
set sta_preset_clear_arcs_enabled 1
set sta_recovery_removal_checks_enabled 1

# CAPTURE OF THE WORD
# The D pins of the received word and request toggle, and the enable of the
# word's clock gate, are what the 48th spi_sclk edge samples.
set word_pins {}
foreach pattern {u_core.u_spi.received_word* u_core.u_spi.request_toggle*} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
        error "spi frame end: no cells match $pattern"
    }
    foreach cell $cells {
        lappend word_pins [get_pins [get_full_name $cell]/D]
    }
}
set gate_pin [get_pins -quiet u_core.u_spi.u_word_gate.u_gate/GATE]
if {[llength $gate_pin] != 1} {
    error "spi frame end: no word gate enable pin"
}
lappend word_pins $gate_pin
puts "word capture pins: [llength $word_pins]"

# The search must see a clear arc at all: spi_cs_n reaches spi_miso through
# the response's clear, and the word's D pins are reached from spi_sclk.
set response [find_timing_paths -from [get_ports spi_cs_n] -to [get_ports spi_miso] -path_delay min_max]
if {[llength $response] == 0} {
    error "spi frame end: no path from spi_cs_n through the response's clear to spi_miso, so clear arcs are not timed"
}
set shifted [find_timing_paths -from [get_clocks spi_sclk] -to $word_pins -path_delay max -group_path_count 1000]
if {[llength $shifted] == 0} {
    error "spi frame end: no spi_sclk path reaches the word capture pins"
}

# PATHS FROM spi_cs_n THROUGH A CLEAR OR PRESET
# spi_cs_n may reach the word through timed data paths, which the sign-off
# holds to the pin's hold budget like spi_mosi; a path through an
# asynchronous pin has no such check.
set async_pins [concat [get_pins -quiet */RESET_B] [get_pins -quiet */SET_B]]
if {[llength $async_pins] == 0} {
    error "spi frame end: no clear or preset pins found"
}
set found [find_timing_paths -from [get_ports spi_cs_n] -through $async_pins -to $word_pins -path_delay min_max -group_path_count 10000 -endpoint_path_count 1]
set record [open $report_dir/spi_frame_end.txt w]
puts $record "paths from spi_cs_n through a clear or preset pin to the pins that the 48th spi_sclk edge samples for the word"
puts $record "word capture pins: [llength $word_pins]"
foreach path $found {
    set endpoint [get_full_name [get_property $path endpoint]]
    set through {}
    foreach point [get_property $path points] {
        lappend through [get_full_name [get_property $point pin]]
    }
    puts $record [format "%-6s %+8.3f  %s  via %s" [$path check_role] [get_property $path slack] $endpoint [join $through " "]]
}
set reached {}
foreach path $found {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$endpoint ni $reached} {
        lappend reached $endpoint
    }
}
puts $record "paths found: [llength $found], word capture pins reached: [llength $reached]"
close $record
report_checks -from [get_ports spi_cs_n] -through $async_pins -to $word_pins -path_delay min -format full

# The timed paths, for the record
set sta_preset_clear_arcs_enabled 0
set timed [find_timing_paths -from [get_ports spi_cs_n] -to $word_pins -path_delay min -group_path_count 10000 -endpoint_path_count 1]
set record [open $report_dir/spi_frame_end.txt a]
foreach path $timed {
    puts $record [format "timed hold %+8.3f  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
puts $record "timed data paths from spi_cs_n to word capture pins: [llength $timed]"
close $record
if {[llength $reached] > 0} {
    error "spi frame end: spi_cs_n reaches [llength $reached] word capture pins"
}
puts "spi frame end: no path from spi_cs_n reaches the word capture"
