source flow/views_corners.tcl
set views_dir $::env(VIEWS_DIR)

# DIE FROM THE LAYOUT
set def [open $::env(DEF) r]
while {[gets $def line] >= 0 && ![regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {}
close $def
if {![info exists x1]} {
    error "views: no DIEAREA in $::env(DEF)"
}

# ABSTRACT
read_lef [lindex $lef_files 0]
read_lef $views_dir/pienza_stw.lef
set master [[ord::get_db] findMaster pienza_stw]
if {$master eq "NULL"} {
    error "views: the abstract holds no pienza_stw"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] * 1000 / $units}]
set height [expr {[$master getHeight] * 1000 / $units}]
if {$width != $x1 - $x0 || $height != $y1 - $y0} {
    error "views: the abstract is $width x $height, the die [expr {$x1 - $x0}] x [expr {$y1 - $y0}] (nm)"
}

set pads 0
set pins 0
foreach mterm [$master getMTerms] {
    incr pins
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "TopMetal2" && [$box getDX] == 70 * $units && [$box getDY] == 70 * $units} {
                incr pads
            }
        }
    }
}
set obstructions [llength [$master getObstructions]]
if {$pads != 92 || $obstructions == 0} {
    error "views: the abstract has $pads bond-pad pin shapes (92 wanted) and $obstructions obstructions"
}
puts "LEF READBACK pienza_stw [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um, $pins pins on $pads bond pads, $obstructions obstructions"

# TIMING MODELS
# Read into one session, so that each keeps its own library name.
foreach corner [dict keys $corners] {
    read_liberty $views_dir/pienza_stw_$corner.lib
    set missing {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] eq "SIGNAL" && ![llength [get_lib_pins -quiet pienza_stw_$corner/pienza_stw/$name]]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "views: the $corner model lacks [llength $missing] signal pins, such as [lrange $missing 0 4]"
    }
    puts "LIBERTY READBACK pienza_stw_$corner: every signal pin of the abstract is present"
}
