# Markers left after the ECO's routing calls, mended by the layout tool's own
# command, sourced by eco/eco.tcl; it returns the count that remains.
set markers [finish_route]
