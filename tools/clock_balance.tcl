# Evening of the built clock tree by the layout tool's own command, sourced by
# flow/scripts/cts_done.tcl once the macros hang on the tree. Rounds go by
# skew alone, since the limit on skew is the block's target.
repair_clock_tree -max_skew $::env(CTS_MAX_SKEW) -no_timing -rounds 2 -more_rounds
