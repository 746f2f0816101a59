# gemv_part flow settings

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BLOCK_DIR := $(PROJECT_ROOT)/flow/gemv_part

export DESIGN_NAME = gemv_part
export DESIGN_NICKNAME = gemv_part
export PLATFORM = asap7

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl
export SDC_FILE = $(PROJECT_ROOT)/constraints/gemv_part_func.sdc
export FLOW_SDC = $(PROJECT_ROOT)/constraints/gemv_part_func.sdc
export GEMV_TEST_PINS_FREE = 1
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/lib/rc.tcl

# Corners
# Repair sees SS and FF, so that hold is fixed at both. The SRAM has only a
# typical view, which both lists carry.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis
# The stock adder map and RVT-first mapping leave the 8x8 multipliers short
# of the period, so map adders with ABC and offer all three Vt flavours.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/lib/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 943
export CLOCK_GATE_MIN_FLOPS = 4

# Floorplan
export DIE_AREA = 0 0 96.984 123.66
export CORE_AREA = 1.08 1.08 95.904 122.58
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(BLOCK_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/scan_stitch.tcl
export POST_RESIZE_TCL = $(BLOCK_DIR)/place.tcl
# The scan_en tree gained about 4% of slew from global route to extraction.
export SLEW_MARGIN = 15

# Scan chains, stitched after global placement
export SCAN_CHAINS = 20
export SCAN_CHAIN_MAX = 300
export SCAN_EDGE = south
export SCAN_MAP = $(PROJECT_ROOT)/build/gemv_part/gemv_part_scan_map.txt
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R

# Clock tree and routing
# The same file detaches the banks before the tree and repairs after it.
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold margins by class (flow/lib/hold.tcl). Paths from input ports keep 20 ps,
# because flat timing at the top reads them a few ps worse than the block
# alone. Against extraction, the placement estimate of hold slack was within
# 6.0 ps at the 95th percentile between registers and 5.3 ps on scan links,
# and the ECO on the routed database repairs what is left at 5 ps.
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
# The flow times the free scan_en at the functional period, so setup repair
# unbuffered its tree and left 332 ps of slew on the SE pins after routing.
export SKIP_BUFFER_REMOVAL = 1
export SKIP_REPORT_METRICS = 1
