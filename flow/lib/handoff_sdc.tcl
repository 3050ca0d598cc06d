# ----------------------------------------------------------------------------
# handoff_sdc.tcl  Constraints of a level in one sign-off mode, as read
# ----------------------------------------------------------------------------
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DESIGN_ODB)

set ::clock_tree_built 1
read_sdc $::env(SWT_SDC)
write_sdc -no_timestamp $::env(VIEWS)/sdc/$::env(LEVEL)_$::env(SIGNOFF_MODE).sdc
