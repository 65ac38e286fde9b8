source flow/setup.tcl
read_db $build_dir/5_place.odb

set block [ord::get_db_block]
set db [ord::get_db]

proc pad_core_net {block port} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            foreach pin {p2c c2p} {
                set core_pin [$inst findITerm $pin]
                if {$core_pin ne "NULL"} {
                    return [list $inst $core_pin]
                }
            }
        }
    }
    error "stitch: no pad cell on port $port"
}

proc center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_at {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

proc output_iterms {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    return $outputs
}

# Removes a cell whose outputs drive nothing, and then the drivers that it
# leaves without loads, stopping at pads, macros and registers.
proc remove_dead_cone {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master findMTerm CLK] ne "NULL"} {
        return
    }
    foreach iterm [output_iterms $inst] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            odb::dbNet_destroy $net
        } else {
            $iterm disconnect
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        if {[llength [$net getITerms]] == [llength $drivers] && [llength [$net getBTerms]] == 0} {
            foreach driver $drivers {
                remove_dead_cone $driver
            }
        }
    }
}

# SCAN OUTPUT GATES
# The core drives scan_out without a chain behind it. Each pad gets the end of
# its chain through an AND with test_mode, so that scan_out stays low in the
# functional and BIST modes.
lassign [pad_core_net $block test_mode] test_pad test_pin
set test_mode_net [$test_pin getNet]
set and_master [$db findMaster sg13g2_and2_1]
set scan_out_gates {}
for {set chain 0} {$chain < 3} {incr chain} {
    lassign [pad_core_net $block "scan_out\[$chain\]"] pad pad_pin
    set old_net [$pad_pin getNet]
    $pad_pin disconnect
    if {$old_net ne "NULL"} {
        set old_name [$old_net getName]
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} {
                remove_dead_cone [$iterm getInst]
            }
        }
        set old_net [$block findNet $old_name]
        if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    set out_net [odb::dbNet_create $block "scan_out_core_$chain"]
    [$gate findITerm X] connect $out_net
    $pad_pin connect $out_net
    [$gate findITerm B] connect $test_mode_net
    lassign [center $pad_pin] x y
    place_at $gate $x $y
    lappend scan_out_gates $gate
}

# SHARED SCAN PINS
# Chains 3 to 23 take their scan input from the ADC data pins, west side from
# south to north, and drive their scan output on functional outputs picked by
# slack away from the north-east corner, in the same turn round the ring.
set shared_inputs {
    adc_fringe[0] adc_fringe[1] adc_fringe[2] adc_fringe[3] adc_fringe[4] adc_fringe[5] adc_fringe[6]
    adc_fringe[7] adc_fringe[8] adc_fringe[9] adc_fringe[10] adc_fringe[11] adc_sel
    adc_head[0] adc_head[1] adc_head[2] adc_head[3] adc_head[4] adc_head[5] adc_head[6] adc_head[7]
}
set shared_outputs {
    dac_sync_n dac_din head_data[0] head_data[1] head_data[2] head_data[3] head_data[4] head_data[5]
    head_gate[2] head_data[6] head_data[7] head_gate[3] head_gate[6] head_data[13] head_data[12]
    head_gate[5] head_data[11] head_data[10] head_gate[4] head_data[9] head_data[8]
}
set chain_count [expr {3 + [llength $shared_outputs]}]
if {[llength $shared_inputs] != [llength $shared_outputs]} {
    error "stitch: [llength $shared_inputs] shared scan inputs for [llength $shared_outputs] shared scan outputs"
}

# Chain ends for every chain: the pin names, the net that feeds the first
# scan input, the pin that takes the last flop, and the pad points.
set chain_in_ports {}
set chain_out_ports {}
set chain_out_pins {}
set chain_ends {}
for {set chain 0} {$chain < 3} {incr chain} {
    lassign [pad_core_net $block "scan_in\[$chain\]"] pad in_pin
    lappend chain_in_ports "scan_in\[$chain\]"
    lappend chain_out_ports "scan_out\[$chain\]"
    lappend chain_out_pins [[lindex $scan_out_gates $chain] findITerm A]
    lappend chain_ends [concat [center $in_pin] [center [lindex $scan_out_gates $chain]]]
}

# SHARED OUTPUTS
# A multiplexer before each pad puts the chain on the pin only while
# test_mode and scan_en are both high, so that capture, BIST and function see
# the pin's own signal.
set mux_master [$db findMaster sg13g2_mux2_1]
set scan_en_net [[lindex [pad_core_net $block scan_en] 1] getNet]
set chain 3
foreach port $shared_outputs {
    lassign [pad_core_net $block $port] pad pad_pin
    set function_net [$pad_pin getNet]
    if {$function_net eq "NULL"} {
        error "stitch: nothing drives the pad of $port"
    }
    $pad_pin disconnect
    set mux [odb::dbInst_create $block $mux_master "scan_out_mux_$chain"]
    set select [odb::dbInst_create $block $and_master "scan_out_select_$chain"]
    set pin_net [odb::dbNet_create $block "scan_out_pin_$chain"]
    set select_net [odb::dbNet_create $block "scan_out_select_${chain}_net"]
    [$mux findITerm A0] connect $function_net
    [$mux findITerm S] connect $select_net
    [$mux findITerm X] connect $pin_net
    $pad_pin connect $pin_net
    [$select findITerm A] connect $test_mode_net
    [$select findITerm B] connect $scan_en_net
    [$select findITerm X] connect $select_net
    lassign [center $pad_pin] x y
    place_at $mux $x $y
    place_at $select $x $y
    lappend chain_out_ports $port
    lappend chain_out_pins [$mux findITerm A1]
    incr chain
}

# SHARED INPUTS
# Each ADC chain starts at a FIFO entry bit that its own pin loads, nearest
# the pad, so that the link is timed in function as the pin's data path is.
# The link is a buffer of its own on the pad net, because the pad net already
# drives eight entry D pins and the shift-mode hold repair must stay off them.
proc entry_flops {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[$inst findITerm SCD] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            } elseif {[string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_inv_* $master_name]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set buffer_master [$db findMaster sg13g2_buf_1]
set chain 3
foreach port $shared_inputs {
    lassign [pad_core_net $block $port] pad pad_pin
    set pad_net [$pad_pin getNet]
    lassign [center $pad_pin] pad_x pad_y
    set first NULL
    set nearest 1e30
    foreach flop [entry_flops $pad_net] {
        if {![string match *u_adc.entry* [$flop getName]]} continue
        lassign [center $flop] x y
        set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set first $flop
        }
    }
    if {$first eq "NULL"} {
        error "stitch: $port loads no FIFO entry flop"
    }
    set link [odb::dbInst_create $block $buffer_master "scan_link_$chain"]
    set link_net [odb::dbNet_create $block "scan_link_${chain}_net"]
    [$link findITerm A] connect $pad_net
    [$link findITerm X] connect $link_net
    lassign [center $first] x y
    place_at $link $x $y
    lappend chain_in_ports $port
    set out_pin [lindex $chain_out_pins $chain]
    lappend chain_ends [list $pad_x $pad_y {*}[center [$out_pin getInst]]]
    set first_flop($chain) $first
    set in_net($chain) $link_net
    incr chain
}
for {set chain 0} {$chain < 3} {incr chain} {
    set in_net($chain) [[lindex [pad_core_net $block "scan_in\[$chain\]"] 1] getNet]
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lassign [center $inst] x y
        lappend flops [list $inst $x $y]
    }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "stitch: only $flop_count scan flops"
}

# CHAIN ORDER
# The flops are shared among the chains by distance to each chain's line from
# input pad to output pad, within one flop of each other, and each chain is
# ordered as a short path from its first point to its output pad.
set request_path $build_dir/6_stitch_order_request.txt
set order_path $build_dir/6_stitch_order.txt
set request [open $request_path w]
foreach flop $flops {
    lassign $flop inst x y
    puts $request [format "flop %s %.3f %.3f" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {[info exists first_flop($chain)] ? [$first_flop($chain) getName] : "-"}]
    puts $request [format "chain %d %s %s" $chain \
        [join [lmap value [lindex $chain_ends $chain] { format %.3f [ord::dbu_to_microns $value] }]] $first]
}
close $request
puts [exec python3 scripts/scan_order.py $request_path $order_path]

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend chains {}
}
set order [open $order_path]
foreach line [split [string trim [read $order]] \n] {
    set fields [split $line " "]
    set chain [lindex $fields 0]
    set inst [$block findInst [lindex $fields 1]]
    if {$inst eq "NULL"} {
        error "stitch: the chain order names [lindex $fields 1], which is not in the design"
    }
    lset chains $chain [concat [lindex $chains $chain] [list $inst]]
}
close $order
if {[llength [concat {*}$chains]] != $flop_count} {
    error "stitch: the chain order holds [llength [concat {*}$chains]] of $flop_count scan flops"
}

# CHAIN ENDS
# A chain whose last flop is a synchronizer's first stage puts a metastable
# node on a pad path, and one whose last flop drives its shared pin's own
# function puts the same value on both multiplexer inputs, which hides a
# select stuck low from the chain test. Such a flop trades places with the
# nearest fit predecessor.
proc function_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        set master_name [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name]} {
            foreach candidate [$driver getITerms] {
                if {[$candidate isInputSignal]} {
                    set net [$candidate getNet]
                }
            }
            continue
        }
        return $driver
    }
    return NULL
}

set sync_first {*.stage1*}
set ended {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set own NULL
    set out_pin [lindex $chain_out_pins $chain]
    if {[[$out_pin getMTerm] getName] eq "A1"} {
        set own [function_source [[$out_pin getInst] findITerm A0]]
    }
    set position [expr {[llength $members] - 1}]
    while {$position > 0} {
        set flop [lindex $members $position]
        if {![string match $sync_first [$flop getName]] && $flop ne $own} break
        incr position -1
    }
    if {$position < [llength $members] - 1} {
        set tail [lrange $members $position end]
        set members [concat [lrange $members 0 [expr {$position - 1}]] [lrange $tail 1 end] [list [lindex $tail 0]]]
        puts "Scan chain $chain: [[lindex $tail 0] getName] moved to the end in place of [[lindex $tail end] getName]"
    }
    lappend ended $members
}
set chains $ended

# STITCHING
set listing [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous $in_net($chain)
    foreach flop [lindex $chains $chain] {
        set scan_pin [$flop findITerm SCD]
        $scan_pin disconnect
        $scan_pin connect $previous
        set previous [[$flop findITerm Q] getNet]
    }
    [lindex $chain_out_pins $chain] connect $previous
    set members [lindex $chains $chain]
    puts $listing [format "chain %d in %s out %s flops %d first %s last %s" $chain [lindex $chain_in_ports $chain] \
        [lindex $chain_out_ports $chain] [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
    puts "Scan chain $chain: [llength $members] flops from [lindex $chain_in_ports $chain] to [lindex $chain_out_ports $chain], ends at [[lindex $members end] getName]"
}
close $listing

# SCAN ENABLE TREE
# The buffers that placement added for fanout are taken out, with the parity
# of any inverters noted, and a tree of clustered buffers with at most eight
# loads a driver takes their place.
lassign [pad_core_net $block scan_en] scan_pad scan_pin
set scan_root [$scan_pin getNet]
set pending [list [list $scan_root 0]]
set removed {}
set sinks(0) {}
set sinks(1) {}
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net parity
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master_name] && ![$inst isDoNotTouch]} {
            lappend pending [list [[$inst findITerm X] getNet] $parity]
            lappend removed $inst
        } elseif {[string match sg13g2_inv_* $master_name] && ![$inst isDoNotTouch]} {
            lappend pending [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
            lappend removed $inst
        } else {
            lappend sinks($parity) $iterm
        }
    }
}
foreach parity {0 1} {
    foreach iterm $sinks($parity) {
        $iterm disconnect
    }
}
foreach inst $removed {
    foreach iterm [output_iterms $inst] {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}

proc split_cluster {members limit} {
    if {[llength $members] <= $limit} {
        return [list $members]
    }
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
    set half [expr {[llength $sorted] / 2}]
    concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_cluster [lrange $sorted $half end] $limit]
}

# Nets take a suffix of their own, because a netlist reader refuses a cell and
# a net of the same name.
proc buffer_tree {block root_net loads prefix} {
    set limit 8
    set level 0
    set members [lmap iterm $loads { concat [list $iterm] [center $iterm] }]
    set added 0
    while {[llength $members] > $limit} {
        set master [[ord::get_db] findMaster [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]]
        set next {}
        set index 0
        foreach cluster [split_cluster $members $limit] {
            set name "${prefix}_${level}_$index"
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm X] connect $net
            set x 0
            set y 0
            foreach member $cluster {
                [lindex $member 0] connect $net
                set x [expr {$x + [lindex $member 1]}]
                set y [expr {$y + [lindex $member 2]}]
            }
            set x [expr {$x / [llength $cluster]}]
            set y [expr {$y / [llength $cluster]}]
            place_at $buffer $x $y
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
            incr added
        }
        set members $next
        incr level
    }
    foreach member $members {
        [lindex $member 0] connect $root_net
    }
    return [list $added $level]
}

lassign [buffer_tree $block $scan_root $sinks(0) scan_en_tree] buffers levels
puts "Scan enable: [llength $removed] placement buffers removed, $buffers buffers in $levels levels for [llength $sinks(0)] loads"
if {[llength $sinks(1)]} {
    set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_4] scan_en_inverted]
    set inverted_net [odb::dbNet_create $block scan_en_inverted_net]
    [$inverter findITerm A] connect $scan_root
    [$inverter findITerm Y] connect $inverted_net
    lassign [center $scan_pin] x y
    place_at $inverter $x $y
    lassign [buffer_tree $block $inverted_net $sinks(1) scan_en_inverted_tree] buffers levels
    puts "Scan enable, inverted: $buffers buffers in $levels levels for [llength $sinks(1)] loads"
}

# SPARE CELLS
# Groups of spare gates and one flop, at least 2.2% of the cells now so that
# they remain 2% of the instances after the clock tree and timing repair. Group
# sites are picked among the flops by farthest-point sampling, which also
# brings every flop within the coverage radius of a group.
set spare_masters {
    sg13g2_dfrbpq_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
    sg13g2_inv_2 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_buf_2
}
set spare_share 0.022
set coverage [ord::microns_to_dbu 150.0]
set tie_fanout 8

set cell_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
        incr cell_count
    }
}
set wanted [expr {int(ceil($spare_share * $cell_count / [llength $spare_masters]))}]

set points [lmap flop $flops { lrange $flop 1 2 }]
set nearest [lmap point $points { expr {1e30} }]
set sites {}
set farthest 0
while {1} {
    set site [lindex $points $farthest]
    lappend sites $site
    lassign $site site_x site_y
    set worst -1
    set index 0
    set updated {}
    foreach point $points distance $nearest {
        set distance [expr {min($distance, hypot([lindex $point 0] - $site_x, [lindex $point 1] - $site_y))}]
        lappend updated $distance
        if {$distance > $worst} {
            set worst $distance
            set farthest $index
        }
        incr index
    }
    set nearest $updated
    if {[llength $sites] >= $wanted && $worst <= $coverage} break
}

set clock_net [[lindex [pad_core_net $block clk] 1] getNet]
set tie_master [$db findMaster sg13g2_tielo]
set group 0
foreach site $sites {
    lassign $site x y
    set ties 0
    set tie_loads $tie_fanout
    set tie_net NULL
    set cell 0
    foreach master_name $spare_masters {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] "spare_${group}_${cell}_$master_name"]
        place_at $inst $x $y
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            # The spare flop hangs on the clock so that it is timed and gets a
            # leaf of the tree; it is held in reset with its data input tied.
            if {[$mterm getName] eq "CLK"} {
                $iterm connect $clock_net
                continue
            }
            if {$tie_loads >= $tie_fanout} {
                set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie_$ties"]
                set tie_net [odb::dbNet_create $block "spare_${group}_tie_${ties}_net"]
                [$tie findITerm L_LO] connect $tie_net
                place_at $tie $x $y
                $tie setDoNotTouch 1
                incr ties
                set tie_loads 0
            }
            $iterm connect $tie_net
            incr tie_loads
        }
        # The tree builder refuses a flop under dont_touch.
        if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
            $inst setDoNotTouch 1
        }
        incr cell
    }
    incr group
}
puts [format "Spare cells: %d groups of %d for %d cells, every scan flop within %.0f um of a group" \
    [llength $sites] [llength $spare_masters] $cell_count [ord::dbu_to_microns [expr {int($worst)}]]]

# LEGALIZATION
global_connect
detailed_placement
check_placement

write_db $build_dir/6_stitch.odb
