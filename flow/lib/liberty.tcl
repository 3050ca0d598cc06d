# ----------------------------------------------------------------------------
# liberty.tcl  Liberty read limited to the cells a level instantiates
# ----------------------------------------------------------------------------
# A Liberty cell without a master in the database draws ORD-2056 and is made
# dont-use. The top's database holds its lanes as abstracts without banks, so
# a file none of whose cells is placed in the level is skipped.
proc read_used_liberty {files} {
    set used [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set used [[$inst getMaster] getName] 1
    }

    foreach file $files {
        set stream [open $file]
        set text [read $stream]
        close $stream
        set cells [lmap {match name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {set name}]
        if {[llength $cells] == 0} {
            error "no cell found in Liberty file $file"
        }
        set placed 0
        foreach name $cells {
            if {[dict exists $used $name]} { incr placed }
        }
        if {$placed == 0} {
            puts "Liberty $file skipped, none of its [llength $cells] cells is placed"
            continue
        }
        read_liberty $file
    }
}
