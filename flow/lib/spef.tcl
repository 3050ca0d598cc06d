# ----------------------------------------------------------------------------
# spef.tcl  Parasitics read that stops on any reader warning
# ----------------------------------------------------------------------------
# A net or pin of the SPEF that the reader cannot find in the design is left
# without wire load, and the session would time and repair it on bare pins.
# Every read of sign-off parasitics therefore stops on the first warning.
proc read_spef_checked {args} {
    utl::teeStringBegin
    set failed [catch {read_spef {*}$args} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 951 "read_spef $args stopped: $message"
    }
    set warnings [regexp -all -line -inline {^\[WARNING [A-Z]+-[0-9]+\].*$} $log]
    if {[llength $warnings] > 0} {
        utl::error FLW 952 "read_spef $args wrote [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
}
