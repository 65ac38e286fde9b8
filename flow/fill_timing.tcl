source flow/setup.tcl
source flow/scenes.tcl
set build_dir $::env(REPORT_DIR)
file mkdir $build_dir
read_db $::env(DATABASE)
source $platform/setRC.tcl

# METAL FILL
# The fill must be in the database, since this check stands for timing with
# fill in the extraction. WITHOUT_FILL=1 removes it, for comparison only.
set block [ord::get_db_block]
set fills [$block getFills]
puts "Fill shapes in the database: [llength $fills]"
if {[info exists ::env(WITHOUT_FILL)] && $::env(WITHOUT_FILL)} {
    foreach fill $fills {
        odb::dbFill_destroy $fill
    }
    puts "Fill removed: [llength [$block getFills]] shapes left"
} elseif {[llength $fills] == 0} {
    error "fill timing: the database holds no metal fill"
}

# SCENES OF ONE CORNER
set corner $::env(CORNER)
set libraries [set ${corner}_libraries]
foreach {mode sdc} [list func $::env(SDC) shift constraints/pienza_stw_shift.sdc bist constraints/pienza_stw_bist.sdc] {
    set propagated $build_dir/${mode}_propagated.sdc
    set out [open $propagated w]
    puts $out "source $sdc"
    puts $out "set_propagated_clock \[all_clocks\]"
    close $out
    read_sdc -mode $mode $propagated
    define_scene ${mode}_$corner -mode $mode -liberty $libraries
}

# EXTRACTION
# The bond-pad nets are left out as in the flow's own timing. Capacitance is
# scaled as sign-off does for its corners (1.12 at slow, 0.88 at fast), through
# the SPEF's capacitance unit.
set core_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set bond_pad 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isPad] && [[$iterm getMTerm] getName] eq "pad"} {
            set bond_pad 1
        }
    }
    if {!$bond_pad} {
        lappend core_nets [string map {\\ {}} [$net getName]]
    }
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef -nets [get_nets $core_nets] $build_dir/nominal.spef

set scale [dict get {slow 1.12 fast 0.88} $corner]
set in [open $build_dir/nominal.spef]
set text [read $in]
close $in
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    error "fill timing: no capacitance unit of 1 PF in $build_dir/nominal.spef"
}
set out [open $build_dir/$corner.spef w]
puts -nonewline $out $text
close $out
unset text
read_spef $build_dir/$corner.spef

# SLACK BY SCENE
set negative 0
set figures {}
puts "scene            setup (ns)   hold (ns)"
foreach mode {func shift bist} {
    set scene ${mode}_$corner
    set worst {}
    foreach side {max min} {
        set slacks [lmap path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
            get_property $path slack
        }]
        if {[llength $slacks] == 0} {
            error "fill timing: no $side path in $scene"
        }
        set slack [tcl::mathfunc::min {*}$slacks]
        if {$slack < 0} {
            incr negative
        }
        lappend worst $slack
    }
    puts [format "%-14s %10.3f  %10.3f" $scene {*}$worst]
    dict set figures $mode $worst
    report_checks -path_delay max -scenes $scene -group_path_count 3 -format end -digits 3
    report_checks -path_delay min -scenes $scene -group_path_count 3 -format end -digits 3
    report_checks -path_delay max -scenes $scene -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build_dir/${scene}_setup.rpt
    report_checks -path_delay min -scenes $scene -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build_dir/${scene}_hold.rpt
}

# FIGURES FOR THE HAND-OFF VIEWS
# The views' timing check reads the hand-off SPEF, which is this extraction,
# with these Liberty files, and compares with these slacks.
set record [open $build_dir/slack.txt w]
puts $record "database $::env(DATABASE) sha256 [lindex [exec sha256sum $::env(DATABASE)] 0]"
puts $record "fill [llength [$block getFills]]"
foreach library $libraries {
    puts $record "liberty [get_property [get_libs $library] filename]"
}
dict for {mode worst} $figures {
    puts $record [format "slack %s %s setup %.6f hold %.6f" $mode $corner {*}$worst]
}
close $record

if {$negative} {
    puts "FILL TIMING FAIL: $negative negative worst slacks at the $corner corner"
    exit 1
}
puts "FILL TIMING PASS: setup and hold met in every mode at the $corner corner"
