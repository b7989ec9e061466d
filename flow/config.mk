# Hoodoo-CORR flow configuration

export DESIGN_NAME = hoodoo_corr
export DESIGN_NICKNAME = hoodoo_corr
export PLATFORM = ihp-sg13g2
export LAYER_PARASITICS_FILE = flow/parasitics.tcl

# Design
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SDC_FILE = constraints/flow.sdc

# Macros
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_DIR = $(KIT_REF)/sg13g2_sram
export BANK_MACRO = RM_IHPSG13_2P_256x32_c2_bm_bist
export CODE_MACRO = RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_MACROS = $(BANK_MACRO) $(CODE_MACRO)
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# Liberty, graded copies first
# The grade script writes its copies under the kit's file names. Until it has
# run, the kit's own views are read, with their looser slew limits.
GRADE_LIB_DIR = build/grade/lib
graded = $(or $(wildcard $(GRADE_LIB_DIR)/$(notdir $(1))),$(1))
STDCELL_LIB_DIR = $(KIT_REF)/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(call graded,$(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib) \
  $(foreach m,$(SRAM_MACROS),$(call graded,$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib))
export TYP_LIB_FILES = $(call graded,$(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib) \
  $(foreach m,$(SRAM_MACROS),$(call graded,$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib))
export FAST_LIB_FILES = $(call graded,$(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib) \
  $(foreach m,$(SRAM_MACROS),$(call graded,$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib))
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = flow/synth_keep.tcl
export ABC_AREA = 1

# Floorplan
# The outline is frozen with the RTL: 2419.20 x 1512.00 um of core for 48%
# starting utilization at an aspect of 1.6, and a die of 2439.36 x 1534.68 um.
export CORE_UTILIZATION_PCT = 48
export CORE_WIDTH_UM = 2419.20
export CORE_HEIGHT_UM = 1512.00
export CORE_MARGIN_UM = 10
export PRE_FLOORPLAN_TCL = flow/core_size.tcl
export MAKE_TRACKS = flow/make_tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = flow/scan_replace.tcl
export IO_CONSTRAINTS = flow/pins.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export LANE_CHANNEL_UM = 90
# At 80 um the center channel was full at its head, and the global route cut
# across the inner corners of the top bank row there (31 overflows, run R10).
export COLUMN_CHANNEL_UM = 120
export TAPCELL_TCL = flow/rows.tcl
export MACRO_HALO_UM = 10
export SLIVER_UM = 60
export PDN_TCL = flow/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/regions.tcl
export READOUT_FENCE_UM = 320
export READOUT_CORRIDOR_UM = 20
# The placement improver moves fenced cells out of their region
export ENABLE_DPO = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = flow/post_global_place.tcl
# Spare cells: a cluster among the cells of each unit named here, the rest on
# a grid, so that every point of the rows lies within the reach of a cluster
export SPARE_UNITS = lane0 u_lane0 lane1 u_lane1 lane2 u_lane2 lane3 u_lane3 regs u_regs bridge u_bridge sequencer u_sequencer readout u_readout input u_input
export SPARE_PITCH_UM = 310
export SPARE_REACH_UM = 250
export SPARE_MIN_CELLS = 450
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# Placement repair
export PLACE_REPAIR_TCL = flow/place_repair.tcl
export TNS_END_PERCENT = 100
# Margins for the extracted routing
# With 0.05 ns of hold margin and none for slew and capacitance, the routed
# block of run R10 missed hold by 0.028 ns at fast on an SRAM address, and
# slew at 270 pins and capacitance at 6 SRAM outputs at slow, partly on nets
# that took antenna diodes after the last repair.
export HOLD_SLACK_MARGIN = 0.1
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# Clock tree
# The H-tree and the clock gate feeders are placed by script, and the tree
# builder adds only the leaf trees (-clk_nets). CTS_ARGS replaces the stock
# flags, so cluster size and buffer distance are repeated here. At 300 um of
# buffer distance the tree builder left the inner levels of a leaf tree
# unbuffered, with fanouts of 16 and 32 on the clock nets.
export PRE_CTS_TCL = flow/clock_tree.tcl
export CLOCK_HTREE_LEVELS = 6
export CLOCK_HTREE_STRONG_LEVELS = 3
export CLOCK_HTREE_STRONG_BUFFER = sg13g2_buf_16
export CLOCK_HTREE_BUFFER = sg13g2_buf_8
export CLOCK_GATE_LEVEL = 1
export CLOCK_FEEDER_SPACING_UM = 400
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -distance_between_buffers 100 -apply_ndr none
export CLOCK_BALANCE_TOLERANCE = 0.10
export CLOCK_BALANCE_LEAF_TOLERANCE = 0.15
export CLOCK_BALANCE_PASSES = 2
export CLOCK_BALANCE_LEAF_PASSES = 0
export CLOCK_BALANCE_CELLS = sg13g2_dlygate4sd3_1 0.80 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_2 0.08
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/cts_repair.tcl
export FLOW_SDC = constraints/flow.sdc
# The SRAM clock pins stay where the tree builder balanced them. Moved two
# levels up (runs R05 to R08), they arrived 0.09 ns after the registers on
# average once routed, over a 0.505 ns clock transition at slow, and slowed the
# registers that shared their net (typical clock pin slew 369 ps).
export SRAM_CLOCK_LEAD = 0

# Routing
export PRE_GLOBAL_ROUTE_TCL = flow/route_layers.tcl
export GRT_ADJUST_VERTICAL = 0.12
export GRT_ADJUST_HORIZONTAL = 0.25
# Any overflow stops the stage. Run R12 routed with none after the tenth
# iteration, once the center channel was widened. Run R38 stopped on 2
# overflows left after the tenth, in two gcells at the west end of the lane 1
# channel, and routed with none after the eleventh.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
# Repair slew, capacitance, setup and hold on global routing parasitics. This
# was skipped in run R08, whose overflow made each incremental route too slow,
# and left 949 slew misses.
export SKIP_INCREMENTAL_REPAIR = 0
# Antennas are repaired after global routing as well, now that it ends with no
# overflow. The repair then sees the long single-layer runs before the
# detailed router fixes them in place. In run R10 its incremental route stopped
# the stage on 31 overflows at the head of the center channel (GRT-0232).
export SKIP_ANTENNA_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# Run R24 left one net after three rounds (88, 7, 2, 1).
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# After the stock repair, the leaf trees are balanced again, then the early
# leaf buffers, slew, capacitance, setup and hold are repaired once more with
# wider margins, antennas are repaired to 20% under their limit, slew and
# capacitance are repaired on the diodes' nets, and setup once more after
# that.
export POST_GLOBAL_ROUTE_TCL = flow/grt_repair.tcl
export CLOCK_BALANCE_GRT_PASSES = 2
export CLOCK_BALANCE_GRT_LEAF_PASSES = 1
export CLOCK_BALANCE_GRT_LEAF_TOLERANCE = 0.15
export CLOCK_SKEW_LIMIT = 0.30
export GRT_ANTENNA_RATIO_MARGIN = 20
export GRT_SETUP_SLACK_MARGIN = 0.25
export GRT_HOLD_SLACK_MARGIN = 0.15
export DETAILED_ROUTE_END_ITERATION = 30
# Route the trunk nets first, alone, on Metal4 and Metal5 (flow/trunk_route.tcl)
# The block's route then goes around the FIXED trunk wires, held at the trunk
# rule's spacing from them by obstructions that the last round removes. Each
# antenna round and repair pass after it runs in a session of its own
# (flow/route_round.tcl), since with FIXED wires a second route in one session
# left clock nets unrouted (run R29).
export PRE_DETAIL_ROUTE_TCL = flow/trunk_route.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export ROUTE_ROUND_TCL = flow/route_round.tcl
export TRUNK_NDR_TCL = build/grade/trunk_ndr.tcl
export OR_SEED = 7

# Route repair
# The last violations are repaired in the route stage, in sessions of their
# own after the antenna rounds (flow/route_round.tcl, rounds eco_PASS), where
# the router keeps its wiring and routes only the changed nets. The repair
# sizes cells on the extracted wires, adds buffers for hold and buffers the
# output of a driver over its slew or capacitance limit that has no larger
# size or whose larger size would move too far, and a block that holds the
# setup margin with no other violation is left as it is. Its earlier form,
# with the resizer's buffering, made setup worse in runs R15 and R25.
# Sizing on the extracted wires: slew to 10% under its limit, setup to 0.12 ns
# at every corner in up to three rounds of the paths under it, each change
# worth at least 2 ps, hold kept at or above 0.02 ns (or where it stood), and
# no resized cell moved more than 5 um (a cell that would move further tries
# the sizes between); up to three passes of sizing, route and extraction,
# since run R47 still gained in its second and last pass.
export ECO_SLEW_MARGIN = 10
# A pass runs while setup stands under its margin. The margin is the 0.10 ns
# that release 2.3 holds at sign-off and 0.02 ns for the difference between
# this extraction and sign-off's, which read 0.047 ns better in run R48 and
# the same in run R44.
export ECO_SETUP_MARGIN = 0.12
export ECO_HOLD_MARGIN = 0.02
export ECO_SETUP_ROUNDS = 3
export ECO_MIN_GAIN = 0.002
export ECO_MAX_MOVE_UM = 5
export ECO_PASSES = 3
export ECO_BUFFER_CELL = sg13g2_buf_8
# Capacitance of the extracted wires at each corner, against the nominal rules,
# as sign-off takes it
export ECO_CAP_SCALE = slow 1.12 fast 0.88
# The extraction runs on a copy of the database in a session of its own
export ROUTE_EXTRACT_TCL = flow/extract_corners.tcl

# Routed block ECO
# The ECO stage repairs what the route stage leaves, with the route repair's
# sizing and hold buffers on the extracted wires, in sessions of its own on a
# copy of the routed block (flow/eco.tcl). The route stage's last pass routes
# without a later extraction, and one lag path then read -0.045 ns at sign-off
# in run R50. Up to three passes of repair, route and antenna rounds, and an
# extraction after the last.
export ECO_TCL = flow/eco.tcl
export ECO_STAGE_PASSES = 3
# Removal of a reset pin is padded to 0.05 ns, since the hold repair left the
# core reset synchronizer's removal in shift at +0.010 ns at fast in the first
# ECO of run R50's database. The cells are tried smallest delay first.
export ECO_REMOVAL_MARGIN = 0.05
export ECO_REMOVAL_CELLS = sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# Finishing
# Plain fillers only, since the kit's decap cells break Metal1 spacing beside
# some cells.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export FILL_CELLS_TCL = flow/fill_cells.tcl
