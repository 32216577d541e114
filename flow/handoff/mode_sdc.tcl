# One mode's constraints of a routed level, with the port budgets resolved on its layout

source [file join [file dirname [info script]] read_level.tcl]
read_spef $::env(HANDOFF_SPEF)

# The port budgets count from the register nearest the mean clock arrival, which is
# found on the propagated tree, so the file is written with that register as reference pin.
set ::clock_tree_built 1
set MODE $::env(HANDOFF_MODE)
read_sdc $::env(HANDOFF_SDC)
write_sdc $::env(HANDOFF_OUT)
