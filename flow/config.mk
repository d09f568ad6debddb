export DESIGN_NAME = xpc
export PLATFORM = ihp-sg13g2

XPC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export XPC_ROOT

export OPENROAD_EXE := $(shell command -v openroad)
export OPENSTA_EXE := $(shell command -v sta)
export YOSYS_EXE := $(shell command -v yosys)

# sources and constraints
ifndef VERILOG_FILES
export VERILOG_FILES := $(addprefix $(XPC_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(XPC_ROOT)/design.json"))["files"]))'))
endif
export SDC_FILE ?= $(XPC_ROOT)/constraints/xpc_flow.sdc
export XPC_SDC = $(SDC_FILE)
# speed grade: 150 (clk_wave at 6.666 ns) or 137 (7.272 ns). Its file sets clk_wave's period and uncertainty for
# the constraints, and the synthesis period below. The flow closes at the 150 MHz grade, the harder one.
export XPC_GRADE ?= 150
export XPC_GRADE_SDC = $(XPC_ROOT)/constraints/grade_$(XPC_GRADE).sdc
XPC_WAVE_PERIOD_PS := $(shell awk '$$2 == "::xpc_wave_period" {printf "%d", $$3 * 1000 + 0.5}' $(XPC_GRADE_SDC) 2>/dev/null)
ifeq ($(XPC_WAVE_PERIOD_PS),)
$(error no clk_wave period in $(XPC_GRADE_SDC))
endif

# srams, all views from the kit's sram library
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# corners
# the SRAMs' hold times at typ are not covered by the fast corner, so repair sees all three
export CORNERS = slow fast typ
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
# mapped at the grade's clk_wave period
export ABC_CLOCK_PERIOD_IN_PS = $(XPC_WAVE_PERIOD_PS)
export REMOVE_ABC_BUFFERS = 1

# floorplan
# first synthesis: 485,500 um2 of cells without buffers and ties, 859,000 um2 of srams, so 53% is a
# 2,252.64 x 1,126.44 um core (4,693 sites by 298 rows)
export DIE_AREA = 0 0 2272.80 1149.12
export CORE_AREA = 10.08 11.34 2262.72 1137.78
export MAKE_TRACKS = $(XPC_ROOT)/flow/make_tracks.tcl
export FASTROUTE_TCL = $(XPC_ROOT)/flow/fastroute.tcl
export POST_FLOORPLAN_TCL = $(XPC_ROOT)/flow/floorplan.tcl
export TAPCELL_TCL = $(XPC_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(XPC_ROOT)/flow/pdn.tcl
# the channel under C3 at 60 um overflowed at its mouth beside H1 at global route (run 6): every one
# of C3's pins leaves it westward
export XPC_CHANNEL = 80
export XPC_KEEPOUT = 10 4
# eight rows, so that the band ends on a row edge and every SRAM pin cell can stand inside it
export XPC_CAPTURE_BAND = 30.24

# placement
# the metrics reports time paths from inputs that select the clock, and those reports do not end
export SKIP_REPORT_METRICS = 1
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(XPC_ROOT)/flow/global_place.tcl
# spare cells: logic clusters on a 150 um grid and groups in the SRAM channels (flow/spares.tcl). A cell is
# covered within 135 um and a register by a spare flip-flop of its clock within 205 um at global placement,
# 15 and 20 um short of the targets, for the cells that the tree and repair still add and move.
export XPC_SPARE_PITCH = 150
export XPC_SPARE_CELL_REACH = 135
export XPC_SPARE_FLOP_REACH = 205
export XPC_SPARE_PORT_ROWS = 40
# the west mouth of the band under H3, where global route overflowed in release 1.2's development, with 50 um
# round it
export XPC_SPARE_HOT_SPOTS = 1450 60 1610 195
export POST_RESIZE_TCL = $(XPC_ROOT)/flow/connect_supplies.tcl
export PRE_DETAIL_PLACE_TCL = $(XPC_ROOT)/flow/sync_hold.tcl
export POST_DETAIL_PLACE_TCL = $(XPC_ROOT)/flow/sync_release.tcl

# clock tree and repair
# buffers 300 um apart, because at closer spacing the delay of sg13g2_buf_16 itself, not the wire,
# sets the trunk delay (0.65 ns/mm at 100 um and 0.5 ns/mm at 300 um, slow corner).
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300
export PRE_CTS_TCL = $(XPC_ROOT)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(XPC_ROOT)/flow/post_cts.tcl
# sg13g2_buf_16 repeaters that delay the ring tree to the others, 1.2 ns at about 0.12 ns each
export XPC_RING_DELAY = 10
# clock buffers are sized to their loads after the tree (flow/clock_power.tcl): leaves to 0.150 ns of slew at
# the slow corner (about 0.105 ns at typ against the 150 ps limit on clock pins) and at most 30 ps later than
# sg13g2_buf_16, branches to 0.100 ns and 10 ps. Sized by slew alone, the tree reached 3.8 ns of insertion at slow.
export XPC_CLOCK_SLEW = 0.150
export XPC_CLOCK_BRANCH_SLEW = 0.100
export XPC_CLOCK_LEAF_DELAY = 0.030
export XPC_CLOCK_BRANCH_DELAY = 0.010
export SETUP_SLACK_MARGIN = 0.05
# the SRAM pins' slew and capacitance limits were missed by up to 29% on extracted wiring
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export HOLD_SLACK_MARGIN = 0.05

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(XPC_ROOT)/flow/global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
