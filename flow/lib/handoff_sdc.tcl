# ----------------------------------------------------------------------------
# handoff_sdc.tcl  Constraints of a level in one sign-off mode, as read
# ----------------------------------------------------------------------------
read_db $::env(DESIGN_ODB)
source [file join [file dirname [info script]] liberty.tcl]
read_used_liberty $::env(LIBS)

set ::clock_tree_built 1
read_sdc $::env(SWT_SDC)
write_sdc -no_timestamp $::env(VIEWS)/sdc/$::env(LEVEL)_$::env(SIGNOFF_MODE).sdc
