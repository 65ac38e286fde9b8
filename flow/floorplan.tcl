source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design pienza_stw

# CORE SIZE
# The core is square and holds the cells and the macros at 52% utilization.
set utilization 0.52
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
# Rounded up to 30.24 um, a whole number of both sites (0.48) and rows (3.78).
set site_width 0.48
set core_side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
set grid_step [expr {63 * $site_width}]
set core_side [expr {ceil($core_side / $grid_step) * $grid_step}]
puts [format "Core sizing: cells %.0f um2, macros %.0f um2, core side %.2f um" $cell_area $macro_area $core_side]

# DIE SIZE
# The ring sets the die: corner, bond pad and seal-ring offset on both ends of
# the fullest side, plus one 1 um filler beside each of its pads so that no
# supply pad abuts a neighbour.
set pad_width 80.0
set pad_gap 1.0
set corner_size 180.0
set bond_pad 70.0
set seal_offset 70.0
set fullest_side 25
set ring_offset [expr {$bond_pad + $seal_offset}]
set die_side [expr {2 * ($ring_offset + $corner_size) + $fullest_side * $pad_width + ($fullest_side + 1) * $pad_gap}]
set core_origin [expr {round(($die_side - $core_side) / 2 / $grid_step) * $grid_step}]
set core_end [expr {$core_origin + $core_side}]
puts [format "Die side %.2f um, core at %.2f" $die_side $core_origin]

initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_origin $core_origin $core_end $core_end] \
    -site CoreSite
source $platform/make_tracks.tcl

# PAD RING
source flow/pads.tcl

write_db $build_dir/1_floorplan.odb
