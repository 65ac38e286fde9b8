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

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lassign [center $inst] x y
        lappend flops [list $inst $x $y]
    }
}
set flop_count [llength $flops]
if {$flop_count < 3} {
    error "stitch: only $flop_count scan flops"
}

# CHAIN ORDER
# The flops are split by x into three slabs of equal count. Each slab is cut
# into an even number of upright strips that the chain runs up and down in
# turn, so that every chain starts and ends at the south edge, where the scan
# pads are.
set strip_width 150.0
set by_x [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < 3} {incr chain} {
    set first [expr {$chain * $flop_count / 3}]
    set last [expr {($chain + 1) * $flop_count / 3 - 1}]
    set slab [lrange $by_x $first $last]
    set span [ord::dbu_to_microns [expr {[lindex $slab end 1] - [lindex $slab 0 1]}]]
    set strips [expr {2 * max(1, int(ceil($span / $strip_width / 2)))}]
    set order {}
    set slab_count [llength $slab]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members [lrange $slab [expr {$strip * $slab_count / $strips}] [expr {($strip + 1) * $slab_count / $strips - 1}]]
        if {$strip % 2} {
            lappend order {*}[lsort -integer -decreasing -index 2 $members]
        } else {
            lappend order {*}[lsort -integer -increasing -index 2 $members]
        }
    }
    lappend chains [lmap entry $order { lindex $entry 0 }]
}

# SYNCHRONIZER ENDS
# A chain whose last flop is a synchronizer's first stage puts a metastable
# node on a pad path, so such a flop trades places with its predecessor.
set sync_first {*.stage1*}
set chains [lmap chain $chains {
    set position [expr {[llength $chain] - 1}]
    while {$position > 0 && [string match $sync_first [[lindex $chain $position] getName]]} {
        incr position -1
    }
    if {$position < [llength $chain] - 1} {
        set tail [lrange $chain $position end]
        set chain [concat [lrange $chain 0 [expr {$position - 1}]] [lrange $tail 1 end] [list [lindex $tail 0]]]
    }
    set chain
}]

# STITCHING
for {set chain 0} {$chain < 3} {incr chain} {
    lassign [pad_core_net $block "scan_in\[$chain\]"] pad pad_pin
    set previous [$pad_pin getNet]
    foreach flop [lindex $chains $chain] {
        set scan_pin [$flop findITerm SCD]
        $scan_pin disconnect
        $scan_pin connect $previous
        set previous [[$flop findITerm Q] getNet]
    }
    [[lindex $scan_out_gates $chain] findITerm A] connect $previous
    set tail [lindex $chains $chain end]
    puts "Scan chain $chain: [llength [lindex $chains $chain]] flops, ends at [$tail getName]"
}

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
