export DESIGN_NAME = dpm_scorer
export DESIGN_NICKNAME = dpm_scorer
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# design inputs
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc
# the flow drops SDC_FILE after the floorplan, and the clock tree hook reads it again
export FUNC_SDC_FILE := $(SDC_FILE)
# RVT is read for the inputs' driving cell alone, so RVT cells must be barred
# in DONT_USE_CELLS, which only make's command line can set
export ASAP7_USE_VT ?= LVT SLVT RVT
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram_256x128.lef
# The clock tree step reads a run-time copy of the macro's Liberty view with the
# macros' clock insertion delay (SRAM_CLOCK_INSERTION_PS below), which the
# project's Makefile writes with macro_clock_lib.py; timing reads the copy as it
# reads the kit's view. The other steps read the kit's view, since with the
# insertion delay repair takes the macros for hardened blocks: read by every
# step, it buffered 5,586 nets into or over them at global routing; read by the
# clock tree step, its repair after the tree added 11,467 buffers. So timing
# repair after the tree runs at the start of global routing (tree_repair.tcl).
export SRAM_FLOW_LIB = $(WORK_HOME)/macro_lib/fakeram_256x128.lib
SRAM_STAGE_LIB = $(if $(filter do-4_1_cts,$(MAKECMDGOALS)),$(SRAM_FLOW_LIB),$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib)
export ADDITIONAL_LIBS += $(SRAM_STAGE_LIB)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_STAGE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_STAGE_LIB)

# floorplan
# hand-off outline, in um
# Fixed at RTL freeze from the frozen netlist of ced6ee7 (10,889 um2 of cells
# with every flop at its scan twin's area, 19,663 um2 of macros). An L of
# aspect 1.4 with the upper right quarter removed at 52% utilization has a
# height of sqrt(4/3 * area / 0.52 / 1.4), rounded to two rows (0.54 um), and
# a width of 1.4 times that, rounded to two sites (0.108 um), so that the
# notch corner lies at half of each on the row and site grid.
export DIE_WIDTH_UM = 331.128
export DIE_HEIGHT_UM = 236.520
export NOTCH_X_UM = 165.564
export NOTCH_Y_UM = 118.260
export CORE_MARGIN_UM = 1.08
export START_UTILIZATION = 0.52
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_CHANNEL_UM = 5.0
export MACRO_PLACE_HALO = 0 0
export CORNER_BLOCKAGE_UM = 15
export CORNER_DENSITY = 40
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(DESIGN_DIR)/tapcell.tcl
export TAP_DISTANCE_UM = 25
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/post_pdn.tcl

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS = 16
export SCAN_BALANCE = 0.02
# The lowest nets of the scan enable tree are kept from repair, and at 24 loads
# one of them reached 0.342 ns of slew at SS in release 1.2, over the 0.32 limit.
export SCAN_ENABLE_FANOUT = 20
# After the clock tree, each ps that a scan hop's capture clock trails its
# launch clock, past the tolerance, weighs as 10 um of wire in the order.
export SCAN_ORDER_WEIGHT = 10
export SCAN_ORDER_TOLERANCE = 5
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/post_place.tcl
export TNS_END_PERCENT = 100

# clock tree
# The tree builder's own settings (the skew bound and the slew aim) are in
# tools/clock_tree.mk. The hooks keep the macro clock gates on the tree.
export PRE_CTS_TCL = $(DESIGN_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl

# macro clocks and the fabric tree, in ps
# The Budgets' lead is taken at the fast corner, where an input's shortest path
# is a register's 28 ps clock-to-output against the macros' 50 ps hold and 8 ps
# of uncertainty: each pair is clocked at least SRAM_CLOCK_LEAD, and at most
# about SRAM_CLOCK_LEAD_SPAN more, ahead of the earliest register that launches
# into it. The tree builder builds each macro's branch early by the insertion
# delay that the run-time copy of the macro's view gives its clock pin, at the
# slow corner, where the tree is built. In a trial from the placement of
# 21e0a73's layout, 70 ps led the pairs by 23.6 to 42.7 ps at the fast corner
# (8 of 14 at 30 ps or more), so the delay is 90 ps.
export SRAM_CLOCK_LEAD = 30
export SRAM_CLOCK_LEAD_SPAN = 30
export SRAM_CLOCK_INSERTION_PS = 90
# The pair's clock gate drives both macros and stands beside the pair; it takes
# its LVT twin, which the cell models of the simulations lack, to shorten the
# macros' clock.
export SRAM_CLOCK_GATE = ICGx4_ASAP7_75t_L
# the slot blockage reaches this far past each pair
export SRAM_SLOT_HALO_UM := $(MACRO_ROWS_HALO_X)
# the flow passes the macro row halo to the floorplan step alone, and the spare
# cells after placement keep clear of it too
export SPARE_HALO_X_UM := $(MACRO_ROWS_HALO_X)
export SPARE_HALO_Y_UM := $(MACRO_ROWS_HALO_Y)
export CLOCK_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
# related clock gates on one feed (pre_cts.tcl): gates linked by at least 16
# registers (half a 32-bit word), within 40 um, which keeps the feed's wires
# short and leaves gates far apart, such as the feature transport gates and
# the MAC operand gate (49 to 110 um), on the tree as they were
export CLOCK_GROUP_LINKS = 16
export CLOCK_GROUP_REACH_UM = 40
export CLOCK_GROUP_BUFFER = $(CLOCK_DELAY_BUFFER)
export CLOCK_BALANCE_TOLERANCE = 10

# repair margins, in ps
# A hold margin just under zero stops the padding of ends that meet hold
# narrowly, most of them scan hops, and the ECO mends the ends that the
# extracted routes show short. Setup keeps 10 ps for what extraction adds.
export HOLD_SLACK_MARGIN = -1
export HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/tree_repair.tcl
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/post_global_route.tcl
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/layer_rc.tcl

# ECO
# The ECO's extraction read hold about 4 ps better than sign-off in function
# and 5 ps in shift, and an input port path of release 1.2 left 0.4 ps short at
# a margin of 8, so its hold repair aims 10 ps past zero.
export ECO_HOLD_MARGIN = 10
# An input port's buffer stands 2 um inside the pin's edge. The ECO gives a
# port a new buffer at its pin where the first load stands further than this
# from it: release 1.3's timing models of root_tlast, whose buffer repair had
# put 99 um away (15 fF on the port), were 6.6 ps off flat timing at SS.
export PORT_BUFFER_REACH_UM = 20
# options of the router's own for the ECO's hold repair
export ECO_HOLD_ARGS ?=

# reports
export SKIP_REPORT_METRICS = 1
