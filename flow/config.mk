# DESIGN
DDRC_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DDRC_ROOT := $(abspath $(DDRC_FLOW)/..)
DDRC_RUN := $(WORK_HOME)/run/$(FLOW_VARIANT)
DDRC_KIT := $(WORK_HOME)/kit

export DESIGN_NAME = ddrc
export PLATFORM = sky130hd
export VERILOG_FILES ?= $(DDRC_ROOT)/rtl/ddrc_pkg.sv \
  $(filter-out $(DDRC_ROOT)/rtl/ddrc_pkg.sv,$(sort $(wildcard $(DDRC_ROOT)/rtl/*.sv)))

# The flow reads the functional constraints with scan_en and scan_mode left
# free, so that shift paths are timed and repaired as well. DDRC_SDC keeps
# the path for hooks that source the constraints again after the tree.
export SDC_FILE = $(DDRC_FLOW)/sdc/ddrc_func.sdc
export DDRC_SDC = $(SDC_FILE)
export DDRC_SDC_MODE = flow

# KIT VIEWS
# The SRAM Liberty and LEF are run-time copies made by flow.mk: the Liberty
# without the 0.04 ns pin transition limit, which stops repair at the slow
# corner, and the LEF with gate areas on the inputs for antenna repair.
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(DDRC_KIT)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(DDRC_KIT)/$(macro)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/gds/$(macro).gds)

# Synthesis maps at the slow corner. The platform sets LIB_FILES after this
# file is read, so the assignment needs override.
override export LIB_FILES = $(CELL_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12500

# FLOORPLAN
# The outline is the one fixed at RTL freeze.
include $(DDRC_FLOW)/outline.mk

export DDRC_WEST_END = 250
export DDRC_EAST_END = 60
export DDRC_CHANNEL_MIN = 150
# The south band is two gcells (13.8 um) deeper than the north one. Run
# r13's ECO global route, at 58, left 16 gcells one or two horizontal
# tracks short in the rows under the second return-buffer SRAM, which has
# no horizontal track over it, and its global-route stage cleared them only
# by dropping the clock rule from five clock nets; two more gcell rows
# there add about a fifth to the horizontal tracks of those rows.
export DDRC_SOUTH_BAND = 71.8
export DDRC_NORTH_BAND = 58
export DDRC_MACRO_HALO_X = 10
export DDRC_MACRO_HALO_Y = 5
export DDRC_DFI_ORDER = $(DDRC_FLOW)/ddrc_dfi_order.csv

# The floorplan's setup repair cannot help the unbuffered reset and scan
# nets and spent minutes on them, so ABC's buffers are only removed there.
export REMOVE_ABC_BUFFERS = 1

export FOOTPRINT_TCL = $(DDRC_FLOW)/scripts/pins.tcl
export POST_FLOORPLAN_TCL = $(DDRC_FLOW)/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(DDRC_FLOW)/scripts/macros.tcl
export TAPCELL_TCL = $(DDRC_FLOW)/scripts/tapcell.tcl
export PDN_TCL = $(DDRC_FLOW)/scripts/pdn.tcl
export FASTROUTE_TCL = $(DDRC_FLOW)/scripts/fastroute.tcl

export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# PLACEMENT
export PLACE_DENSITY = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
export DDRC_SCAN_CHAINS = 9
export POST_GLOBAL_PLACE_TCL = $(DDRC_FLOW)/scripts/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(DDRC_FLOW)/scripts/tie_padding.tcl
export POST_DETAIL_PLACE_TCL = $(DDRC_FLOW)/scripts/report_place.tcl

# CLOCK TREE
# clock_trunk.tcl builds both trees whole, with the same stages on every
# branch: a trunk of clkinv_16 stages to the column nets, a fixed group
# buffer from the column net to each group, a middle stage at the group (the
# clock gate, a level buffer, or an SRAM pin's matching stage) and leaf
# buffers of about 16 registers (60 fF) for near 0.22 ns at the clock pins
# at ss. clock_post_tree.tcl then puts delay cells in front of the middle
# stages of early branches.
export DDRC_TRUNK_INVERTER = sky130_fd_sc_hd__clkinv_16
export DDRC_GROUP_CELL = sky130_fd_sc_hd__clkinv_4
export DDRC_STAGE_BUFFER = sky130_fd_sc_hd__clkbuf_16
export DDRC_LEAF_BUFFER = sky130_fd_sc_hd__clkbuf_8
export DDRC_GATE_CELL = sky130_fd_sc_hd__sdlclkp_4
export DDRC_LEAF_SINKS = 16
export DDRC_LEAF_DIAMETER = 80
export DDRC_GATE_LEAVES = 4
export DDRC_GATE_DIAMETER = 100
export DDRC_LEVEL_LEAVES = 12
export DDRC_LEVEL_DIAMETER = 200
export DDRC_GROUP_MEMBERS = 10
export DDRC_GROUP_DIAMETER = 250
# Delay cells and their ss delays in ns with a small load, shortest first.
export DDRC_DELAY_CELLS = clkbuf_2 0.25 clkdlybuf4s15_1 0.46 clkdlybuf4s25_1 0.60 clkdlybuf4s50_1 0.93
export DDRC_BALANCE_ROUNDS = 6
export DDRC_BALANCE_STEP = 0.1
export DDRC_CLOCK_NDR = clock_double
# Clock cell spacing for the clock route's windows: reach around a pin's
# access point, met1 and met2 spacing, and the distance from a grid pad at
# which the route widens a window (um).
export DDRC_WINDOW_REACH = 1.2
export DDRC_WINDOW_SPACING = 0.14
export DDRC_PAD_CLEARANCE = 2.0
export PRE_CTS_TCL = $(DDRC_FLOW)/scripts/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DDRC_FLOW)/scripts/clock_post_tree.tcl
export HOLD_SLACK_MARGIN = 0.05
# Setup is repaired to 0.1 ns inside the period, for the gap between the
# flow's estimates and sign-off's extraction (run closing: +0.04 ns on the
# tree stage's estimate against -0.477 ns at sign-off).
export SETUP_SLACK_MARGIN = 0.1
export DDRC_DOUT_BUFFER = sky130_fd_sc_hd__buf_4

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(DDRC_FLOW)/scripts/global_route_setup.tcl
# The first global route of the spaced tree left 6 gcells over by one
# track after 30 rounds, at the return row's top edge where the dout1
# wires leave the SRAMs, so the router gets more rounds.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(DDRC_FLOW)/scripts/global_route_repair.tcl

# DETAILED ROUTING
# The route stage's database serves sign-off's extraction and the ECO's
# repairs only: the ECO removes every wire, routes every net again and runs
# its own five antenna rounds on that route (eco.tcl). So the route stage
# runs one antenna round after its first detailed route, which puts in
# most of the diodes, and leaves what that round's route still breaks to
# the ECO. Each further round costs a detailed-route call of every net:
# run r14's route stage took 3 h 08 min, 88 min of it to the first call's
# 0 violations and most of the rest in its later antenna rounds.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
