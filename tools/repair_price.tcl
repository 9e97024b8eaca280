# Price of period for the layout tool's timing repair after the clock tree,
# sourced by flow/scripts/cts_done.tcl. At the default price (1.2 % of area
# for 1 % of period) the repair after the tree stopped 61 ps short with
# 8,983 um2 of rows free (RSZ-9933 in trial t01). The repair also goes by the
# worst end alone, and left classes 30 to 60 ps short behind a worse one
# (t02), so it is told to close every end within reach as well. The settings
# are kept in the database, so the repairs on global and detailed routes
# take them too. The repairs also give slack beyond their target back for
# area: with period at that price, trial t10's routed cells took 70.6% of the
# core and its ECO 71.0%, over the floorplan check's 70%, and trial t12,
# which spent the slack, took 70.1% with the same worst slack.
set_opt_config -area_per_period 20 -close_reachable 1 -spend_slack 1
