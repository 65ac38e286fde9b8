set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
read_db $flow_dir/9_final.odb
set block [ord::get_db_block]

# SUPPLY PINS AT THE BOND PADS
# The layout's VDD and VSS pins are core straps. For the abstract, in this
# session only, each supply gets one pin on every bond pad that carries it, as
# the signals have.
set bond_pads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bondpad_70x70"} continue
    set net [[$inst findITerm pad] getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        dict lappend bond_pads [$net getName] [$inst getBBox]
    }
}
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    if {![dict exists $bond_pads $name]} {
        error "views: supply $name reaches no bond pad"
    }
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    foreach box [dict get $bond_pads $name] {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
    }
}

# ABSTRACT
# The chip is never placed beside other logic, so every layer in use is
# blocked over the whole die. The bond pads are opened again afterwards.
write_abstract_lef -bloat_occupied_layers $views_dir/pienza_stw_blocked.lef

# NETLISTS
write_verilog $views_dir/pienza_stw.v
write_verilog -include_pwr_gnd $views_dir/pienza_stw_supply.v
