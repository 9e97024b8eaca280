# Start of the flow's global routing stage

source [file join [file dirname [info script]] grt_setup.tcl]

# Delay cells for the hold repair after global routing
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
