# Layout settings of cuatrix_iq for the stock flow, by stage

export DESIGN_NAME = cuatrix_iq
export DESIGN_NICKNAME = cuatrix_iq
export PLATFORM = asap7

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

export SDC_FILE = $(FLOW_SDC)

# Macros
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Repair at the slow and the fast corner, with the macros' only view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Floorplan
# Outline from the first synthesis of the full design (SLOTS = 6): 11,934 um2
# of cells, 746 um2 more once the 10,228 flops become scan flops (0.073 um2
# each), and 5,618 um2 of macros (12 arrays, 8 predictors) give 18,298 um2,
# which at 56% needs 32,675 um2 of core. At 2:1 with the long side east-west
# that is 255.9 x 127.7 um, here 4738 sites (0.054 um) by 473 rows (0.27 um).
# The core sits 2.16 um (eight rows) inside the die. The synthesis of the
# present RTL gives 12,395 um2 of cells and 10,249 flops, 18,761 um2 with
# scan and macros, or 57.4% of this core.
export DIE_AREA = 0 0 260.172 132.03
export CORE_AREA = 2.16 2.16 258.012 129.87

# Macro positions are lower-left corners in um, on multiples of 2.16 um in y
# (rows of 0.27 and M4 tracks of 0.048, so that the macro pins sit on track)
# and of 0.432 um in x (sites of 0.054 and M5 tracks of 0.048).
# Array field: three rows of macros (28 um each) with a 6.48 um channel of
# cell rows between each two, 96.96 um in all, with 15.12 um of rows below and
# 15.47 um above. The arrays fill the rows in name order from west to east, a
# slot's two macros side by side. A column is an 8.36 um macro behind an
# 8.06 um pin channel, 16.416 um in all. With 12 arrays (four columns) the
# field ends at 198.01, which leaves 60.0 um of east band.
# Two rows of six along the south edge, with all rows above them, overflowed
# more (3,554 tracks against 2,393), because the array data then ran east
# over 99 um of macros.
export FIELD_ROWS_Y = 17.28 51.84 86.4
export FIELD_X = 140.4
export FIELD_PITCH = 16.416
# Predictors: four columns at 14.256 um (8.36 um macro and a 5.9 um channel
# to its east) against the west edge, in two rows at 43.2 um, top at 128.4.
export PREDICTOR_X = 2.16
export PREDICTOR_PITCH = 14.256
export PREDICTOR_Y = 43.2
export PREDICTOR_ROW_PITCH = 43.2
# Ready-time table region (um), which holds the table's cells and keeps all
# others out. It stands between the predictors and the field, under the
# dispatch pins of the register fields, its 31,000 cells (4,150 um2) 59%
# full. Spread over the north of the die instead, the table's own wires
# crossed the field and took most of the tracks over it. A region of the
# same kind for the head and the issue registers in the east band overflowed
# global routing by 24,000 tracks, because the head's select wiring is too
# dense to be packed.
export RTT_REGION = 59.4 30.24 130 129.87

# Rows keep this far from every macro edge, so the M4 pins stay reachable.
export MACRO_HALO_X = 1.08
export MACRO_HALO_Y = 0.54
export MACRO_ROWS_HALO_X = $(MACRO_HALO_X)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO_Y)
export TAP_DISTANCE = 20

export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan_setup.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl

# Placement
# At 0.62 one netlist routed clean and the next, after a change of a few
# gates, left 9,418 router violations at the west edge of the array field;
# a lower target spreads the write muxes and read returns there.
export PLACE_DENSITY = 0.58
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_CLK_CHAINS = 15
export SCAN_PCLK_CHAIN = 15
export SCAN_OUT_CELL = BUFx4f_ASAP7_75t_R

# Repair
# Hold is repaired to a small margin at both corners, and port budgets follow
# the tree, so repair after the tree runs in POST_CTS_TCL once the
# constraints are read again. Setup is repaired towards the 48 ps that the
# kit-update ECO needs and more, since the update cost 50 to 62 ps at SS.
export HOLD_SLACK_MARGIN = 5
# Hold repair may use the delay cells HB2xp67 to HB4xp67, which the
# platform's *xp* pattern bars with the weak logic cells; the repairs from the
# tree on free them. At FF, HB4xp67 gives 4.8 ps of delay a site and BUFx2,
# which the kit update bans, 2.6. Trial t12 had 5,651 hold buffers, 2,315 of
# them in chains and 3,294 of them BUFx2. Freed for placement too (run s07a),
# they changed its buffering and so the tree, whose predictor registers then
# came 37 ps before the banks, which the bank reads could not afford.
export HOLD_DELAY_CELLS = */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*
export SETUP_SLACK_MARGIN = 60
export SKIP_CTS_REPAIR_TIMING = 1

# Clock tree
# A trunk from the southwest corner to the load centre, a balanced tree below
# it, and the macros on the register tree. Limits in ps. The tree builder
# keeps about 44 ps of its skew limit back for legalizing and routing, so a
# limit of 40 left it no room and it gave up balancing (117 ps of skew).
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_setup.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_done.tcl
export CTS_MAX_SKEW = 56
export CTS_MAX_SLEW = 60
# SLVT buffers take about a fifth off each level's delay at the slow corner,
# where insertion delay is short of its limit.
export CTS_CELLS = BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ROOT_CELL = BUFx24_ASAP7_75t_SL
export CTS_MACRO_CELL = BUFx16f_ASAP7_75t_SL
# The predictor banks take the falling edge, through an inverting leaf cell
# each and one buffer at their middle (115 ps for both at SS in t06, where a
# BUFx16f tapped within 100 um left the banks 7 ps after the flops; the
# delay from a tap depends on its place, so the nearest twelve are tried),
# clocked
# up to 30 ps ahead of the predictor's flops but no more than 24 ps ahead of
# the latest register, as estimated after the tree. In t07 the routed banks
# were clocked 12 ps earlier than that estimate (278 against 290 ps) and the
# latest register 19 ps later (345 against 327 ps), so the banks stood 70 ps
# before it, over the skew limit of 60 ps. The 24 ps leave those 31 ps and 5.
export CTS_MACRO_INV_CELL = INVx13_ASAP7_75t_SL
export BANK_DRIVER_CELL = BUFx24_ASAP7_75t_SL
export BANK_DRIVER_DELAY = 110
export BANK_CLOCK_LEAD = 30
export BANK_SKEW_ROOM = 24
export BANK_TAP_REACH = 160
export BANK_TAP_TRIES = 12
# Two trunk buffers, one at the clock pin and one at the load centre, since
# the wide M6 and M7 wire between them costs less than a third buffer did.
export TRUNK_STEP = 240
export CTS_CLUSTER_SIZE = 16
export CTS_OPTIONS = -clone_clock_gates
export CTS_GATE_NETS = 0

# Routing
# Global routing goes on to detailed routing with what overflow is left,
# which the detailed router judges. Repair runs again on the global routes,
# because the placement estimate behind the tree read setup about 125 ps
# better than the extracted layout did (r05).
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_start.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 30

# Repair on the routed design
# The last misses after detailed routing come from a few weak cells on
# wires that routing made long (r08: -131 ps through three x1 gates of
# 170 ps each), which repair on extracted wires mends.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_done.tcl
export ROUTED_SETUP_MARGIN = 65
export ROUTED_HOLD_MARGIN = 5
# Ahead of that repair, logic cells on paths with less setup slack than this
# (ps, at the slow corner) take their SLVT twins (flow/scripts/vt_margin.tcl).
export VT_MARGIN_SLACK = 60
export SKIP_REPORT_METRICS = 1

# Final report
# M8 and M9 get a resistance for the drop analysis, and the macros their
# power.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_setup.tcl
export MACRO_POWER_MW = fakeregfile_64x64 3.0 fakeram7_256x32 1.5
