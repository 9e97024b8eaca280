# Price of period for the layout tool's timing repair after the clock tree,
# sourced by flow/scripts/cts_done.tcl. At the default price (1.2 % of area
# for 1 % of period) the repair after the tree stopped 61 ps short with
# 8,983 um2 of rows free (RSZ-9933 in trial t01). The repair also goes by the
# worst end alone, and left classes 30 to 60 ps short behind a worse one
# (t02), so it is told to close every end within reach as well. The settings
# are kept in the database, so the repairs on global and detailed routes
# take them too. Trial t12 also gave the slack beyond the target back for
# area (-spend_slack 1): its routed cells took 70.1% of the core against
# t10's 70.6%, but its kit-update ECO ended 12.3 ps short on ROW (t10: met by
# 1.6 ps), so the repairs keep that slack.
set_opt_config -area_per_period 20 -close_reachable 1
