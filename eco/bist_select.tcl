source flow/setup.tcl
source flow/scenes.tcl
source eco/edit.tcl
read_db $::env(BASE_DB)
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set ::clock_tree_built 1
read_scenes
set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# RELEASE 1.0 CELLS
# Every instance with its master, place and orientation. The ECO may change
# none of them.
proc cell_table {block} {
    set table {}
    foreach inst [$block getInsts] {
        dict set table [$inst getName] [list [inst_master $inst] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $table
}
set before [cell_table $block]
puts "ECO: [dict size $before] instances in release 1.0"

# METAL FILL
# The fill goes and is drawn again after routing, by the finishing stage.
set fills 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr fills
}
puts "ECO: $fills fill shapes removed"

# CONNECTION EDIT
global_route -start_incremental
set max_fanout 8
set changed [gate_bist_select $block $max_fanout]
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# NEW NETS BEFORE ROUTING
# Fanout, worst transition and load of each changed net from placement
# estimates, against the Liberty and constraint limits in every scene.
estimate_parasitics -placement
set nets_report $report_dir/eco_nets_placement.rpt
file delete $nets_report
foreach net $changed {
    report_net -digits 4 [string map {\\ {}} [$net getName]] >> $nets_report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_limits_placement.rpt
foreach net $changed {
    set name [string map {\\ {}} [$net getName]]
    set loads [llength [net_loads $net]]
    set slew 0.0
    foreach pin [get_pins -of_objects [get_nets $name]] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set cap [get_property [get_nets $name] capacitance]
    puts [format "ECO: net %-34s fanout %2d  transition %.3f ns  load %.4f pF" $name $loads $slew $cap]
    if {$loads > $max_fanout} {
        error "eco: $name has fanout $loads above $max_fanout"
    }
    if {![catch {exec grep -F -- $name $report_dir/eco_limits_placement.rpt}]} {
        error "eco: $name breaks a slew, load or fanout limit before routing"
    }
}

# ROUTING
# An antenna on the new wires must be mended by the route's layers, never by a
# diode, so a violation stops the stage.
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_time_limit 3600 -verbose 1
check_antennas -report_file $report_dir/eco_antenna.rpt
if {[file size $report_dir/eco_antenna.rpt] > 0} {
    error "eco: antenna violations after routing, see $report_dir/eco_antenna.rpt"
}

# CELLS AFTER THE ECO
set after [cell_table $block]
set changes 0
dict for {name entry} $before {
    if {![dict exists $after $name]} {
        puts "ECO: cell removed: $name"
        incr changes
    } elseif {[dict get $after $name] ne $entry} {
        puts "ECO: cell changed: $name [dict get $after $name], was $entry"
        incr changes
    }
}
dict for {name entry} $after {
    if {![dict exists $before $name]} {
        puts "ECO: cell added: $name $entry"
        incr changes
    }
}
if {$changes} {
    error "eco: $changes cells were added, removed, moved or changed"
}
puts "ECO: [dict size $after] instances, none added, removed, moved or changed"

# EXTRACTED TIMING
read_routed_parasitics $build_dir/8_eco.spef
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_limits_routed.rpt
puts "ECO: limit report after routing: [file size $report_dir/eco_limits_routed.rpt] bytes"

write_db $build_dir/8_eco.odb
write_def $build_dir/8_eco.def
