# ----------------------------------------------------------------------------
# handoff.tcl  Timing view and abstract of a level, one corner a session
# ----------------------------------------------------------------------------
# A session with several corners loaded gives every view the slow corner's
# clock-to-output, so make calls this once for each level and corner.
set level  $::env(LEVEL)
set corner $::env(SWT_CORNER)
set views  $::env(VIEWS)

read_db $::env(DESIGN_ODB)
source [file join [file dirname [info script]] liberty.tcl]
read_used_liberty $::env(LIBS)

# Views are written without input drivers, which write_timing_model would
# count into every arc, and carry the level's own latency, not the source's
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SWT_VIEW) 1
read_sdc $::env(SWT_SDC)
source [file join [file dirname [info script]] spef.tcl]
read_spef_checked $::env(SPEF)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $views/lib/${level}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/lef/$level.lef

    # Antenna figures of the pins
    # OpenDB's Tcl interface cannot return a pin's antenna areas, its Python
    # interface can, so a second session reads the database for them.
    set antenna [file join [file dirname [info script]] .. .. scripts antenna_lef.py]
    puts [exec [info nameofexecutable] -python -no_splash -no_init -exit -threads 1 \
        $antenna $::env(DESIGN_ODB) $views/lef/$level.lef 2>@1]

    # L outline of the top
    # write_abstract_lef takes the die's box as the macro and obstructs every
    # layer over the memory controller's keep-out, so the abstract is cut to
    # the L of outline.tcl, which also gives it as OVERLAP rectangles.
    if {$level eq "swt_top"} {
        set printed [exec [info nameofexecutable] -no_init -exit -threads 1 \
            [file join [file dirname [info script]] outline.tcl] 2>@1]
        if {![regexp -line {^outline (.+)$} $printed -> outline]} {
            error "outline.tcl gave no outline of $level: $printed"
        }
        set cut [file join [file dirname [info script]] .. .. scripts outline_lef.py]
        puts [exec python3 $cut $views/lef/$level.lef {*}$outline 2>@1]
    }
}
