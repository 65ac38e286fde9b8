# SIDES
# Signals by port name, supply pads by kind; west and east run south to north,
# north and south run west to east.
set west {
    adc_enc_clk adc_fringe[0] adc_fringe[1] adc_fringe[2] adc_fringe[3] adc_fringe[4] adc_fringe[5]
    VSS adc_fringe[6] adc_fringe[7] adc_fringe[8] adc_fringe[9] adc_clk adc_fringe[10] adc_fringe[11]
    adc_sel VDD adc_head[0] adc_head[1] adc_head[2] adc_head[3] adc_head[4] adc_head[5] adc_head[6] adc_head[7]
}
set north {
    VDD head_data[8] head_data[9] head_gate[4] VSS IOVDD head_data[10] head_data[11] head_gate[5]
    IOVSS VDD head_data[12] head_data[13] head_gate[6] VSS IOVDD head_data[14] head_data[15] head_gate[7] IOVSS
}
set east {
    VSS head_data[0] head_data[1] head_gate[0] VDD head_data[2] head_data[3] head_gate[1]
    IOVSS head_data[4] head_data[5] head_gate[2] IOVDD head_data[6] head_data[7] head_gate[3]
    VSS head_phase[0] head_phase[1] head_phase[2] VDD head_clk
}
set south {
    scan_in[0] scan_in[1] scan_in[2] scan_en test_mode VSS bist_en bist_done bist_fail host_irq
    IOVDD rst_n clk VDD dac_sclk dac_sync_n dac_din IOVSS spi_sclk spi_cs_n spi_mosi spi_miso
    scan_out[0] scan_out[1] scan_out[2]
}

# PAD INSTANCES BY QUERY
set block [ord::get_db_block]
set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
set spare_supply {}
foreach {kind master} $supply_masters {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    dict set spare_supply $kind [lsort -dictionary $found]
}

proc pad_of_port {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "pad ring: no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [[$iterm getInst] getName]
        }
    }
    error "pad ring: port $port reaches no pad"
}

set placed {}
foreach {row side} [list IO_WEST $west IO_NORTH $north IO_EAST $east IO_SOUTH $south] {
    set pads {}
    foreach name $side {
        if {[dict exists $spare_supply $name]} {
            set free [dict get $spare_supply $name]
            if {![llength $free]} {
                error "pad ring: more $name pads listed than the netlist holds"
            }
            lappend pads [lindex $free 0]
            dict set spare_supply $name [lrange $free 1 end]
        } else {
            lappend pads [pad_of_port $block $name]
        }
    }
    dict set placed $row $pads
}
dict for {kind free} $spare_supply {
    if {[llength $free]} {
        error "pad ring: $kind pads left unplaced: $free"
    }
}

# RING SUPPLIES
# The ring's supply pins join the chip's nets before the pads abut, so that the
# ring carries VDD, VSS, IOVDD and IOVSS by name.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# RING
make_fake_io_site -name IOLibSite -width 1 -height $corner_size
make_fake_io_site -name IOLibCSite -width $corner_size -height $corner_size
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $ring_offset

dict for {row pads} $placed {
    place_pads -row $row $pads
}
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 [concat {*}[dict values $placed]] -offset [list 5.0 [expr {-$bond_pad}]]
remove_io_rows
