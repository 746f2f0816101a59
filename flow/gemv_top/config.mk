# Musala-GEMV top level

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export GEMV_TOP_DIR = $(PROJECT_ROOT)/flow/gemv_top

export PLATFORM = asap7
export DESIGN_NAME = gemv_top
export DESIGN_NICKNAME = gemv_top

# Partition views, written by make gemv_top-views
PART_VIEWS ?= $(PROJECT_ROOT)/build/gemv_top/views
export PART_LEF ?= $(PART_VIEWS)/gemv_part.lef
export PART_LIB ?= $(PART_VIEWS)/gemv_part_slow.lib
export ADDITIONAL_LEFS = $(PART_LEF)
export ADDITIONAL_LIBS = $(PART_LIB)

# Corners: repair sees SS and FF, each with its own partition view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_VIEWS)/gemv_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_VIEWS)/gemv_part_fast.lib

# Synthesis: flat, with the partition as a black box
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v $(PROJECT_ROOT)/rtl/*/*.v))
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl
export SYNTH_BLACKBOXES = gemv_part
export SDC_FILE = $(PROJECT_ROOT)/constraints/gemv_top_func.sdc
export FLOW_SDC = $(PROJECT_ROOT)/constraints/gemv_top_func.sdc
export GEMV_TEST_PINS_FREE = 1
export CORNER = WC
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/lib/rc.tcl
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/lib/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 943
export CLOCK_GATE_MIN_FLOPS = 4

# Floorplan: notched die from the partition size
export DIE_AREA = $(shell tclsh $(GEMV_TOP_DIR)/outline.tcl die $(PART_LEF))
export CORE_AREA = $(shell tclsh $(GEMV_TOP_DIR)/outline.tcl core $(PART_LEF))
export FOOTPRINT_TCL = $(GEMV_TOP_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(GEMV_TOP_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(GEMV_TOP_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export PDN_TCL = $(GEMV_TOP_DIR)/pdn.tcl

# Cut the rows 2.7 um beside a partition, so that no sliver of rows with its taps is left in the channel between the pairs
export MACRO_ROWS_HALO_X = 2.7
export MACRO_ROWS_HALO_Y = 2

# Scan: every flop but the reset synchronizers, in the top's own chains 80 to 95 with their ends on the east edge
export SCAN_EXCLUDE = *rst_sync*stage* *reset_sync*stage*
export SCAN_CHAINS = 16
export SCAN_CHAIN_MAX = 300
export SCAN_FIRST_CHAIN = 80
export SCAN_EDGE = east

# Keep the aclk flops in chains of their own, because a step from clk to aclk in a chain has no timing bound
export SCAN_BY_CLOCK = 1
export SCAN_MAP = $(PROJECT_ROOT)/build/gemv_top/gemv_top_scan_map.txt

# Placement
export PLACE_DENSITY = 0.55
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/scan_stitch.tcl
export POST_RESIZE_TCL = $(GEMV_TOP_DIR)/place.tcl

export GPL_TIMING_DRIVEN = 1

# Slew and load margins of repair at placement and at global route.
# On the routed top of run top_g3_eco_signoff, sign-off's extraction read the 11 slowest nets'
# slew 1.13 to 1.58 times the placement estimate (worst a 176 um wire on M2 and M3 behind a
# wire buffer) and their wire load 1.18 to 1.44 times (runs/gemv_top/g3_slew.rst).
# Repair to 60% of the slew limit and 70% of the load limit covers that gap.
export SLEW_MARGIN = 40
export CAP_MARGIN = 30

# Let the legalizer reach 70 um, because a repair buffer that lands over the middle of a partition is 62 um from the nearest row
export DETAIL_PLACEMENT_ARGS = -max_displacement {70 70}

# Clock tree: balance against the partitions and aclk against clk, then read the SDC again and repair
export PRE_CTS_TCL = $(GEMV_TOP_DIR)/clock.tcl
export POST_CTS_TCL = $(GEMV_TOP_DIR)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold margins by class (flow/lib/hold.tcl). Paths from input ports keep
# 20 ps, because flat timing across both levels read the top's port registers
# 10 ps worse than the top's own run. Between registers and on scan links the
# placement estimate was within 10.6 and 3.8 ps of extraction at the 95th
# percentile, and the ECO repairs what is left at 5 ps.
export HOLD_SLACK_MARGIN = 20
export FUNC_HOLD_MARGIN = 10
export SCAN_HOLD_MARGIN = 5
# Setup margins of the hold repair (flow/lib/hold.tcl). An HB4xp67 adds about
# 110 ps at SS for 40 ps at FF, and the resizer weighs a hold cell's cost to
# setup by the hold deficit alone, so a delay cell needs 130 ps of setup slack
# and a BUFx2 (30 ps at SS) 40 ps.
export HOLD_SETUP_MARGIN = 130
export HOLD_BUFFER_SETUP_MARGIN = 40
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/lib/hold.tcl

# Routing: M8 and M9 carry only the grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Reports
export SKIP_REPORT_METRICS = 1

# GDS: merge the partition's layout where it has one
PART_GDS = $(wildcard $(PROJECT_ROOT)/build/gemv_part/results/asap7/gemv_part/base/6_final.gds)
export ADDITIONAL_GDS = $(PART_GDS)
# The kit has no fakeram layout, so its cell stays empty inside the partition's GDS as in the partition's own flow
export GDS_ALLOW_EMPTY = $(if $(PART_GDS),fakeram.*,gemv_part|fakeram.*)

# Final report: the drop analysis needs M8 and M9 resistance
export PRE_FINAL_REPORT_TCL = $(GEMV_TOP_DIR)/rc.tcl
