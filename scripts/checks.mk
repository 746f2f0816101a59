# Own sign-off checks

OWN_LEVEL ?= gemv_part
OWN_RESULTS = build/$(OWN_LEVEL)/results/asap7/$(OWN_LEVEL)/base
OWN_DB ?= $(OWN_RESULTS)/6_final.odb
OWN_SIGNOFF ?= build/signoff
OWN_PARASITICS ?= $(OWN_SIGNOFF)/$(OWN_LEVEL)/parasitics
OWN_SCAN_MAP ?= build/$(OWN_LEVEL)/$(OWN_LEVEL)_scan_map.txt
OWN_PART_SCAN_MAP ?= build/gemv_part/gemv_part_scan_map.txt
OWN_NETLIST ?= $(OWN_SIGNOFF)/$(OWN_LEVEL)/layout/final.v
OWN_PART_NETLIST ?= $(OWN_SIGNOFF)/gemv_part/layout/final.v
OWN_TOP_NETLIST ?= $(OWN_SIGNOFF)/gemv_top/layout/final.v
OWN_XPROP_NETLIST ?=
OWN_UTIL_MAX ?=
OWN_MAX_SKEW_PS ?=
OWN_MAX_LATENCY_PS ?=
OWN_CORNERS ?= slow typical fast
OWN_LOGS = build/checks/logs/$(OWN_LEVEL)

# The flow's own settings must not reach the checks' reading of the SDC
OWN_ENV = env -u GEMV_TEST_PINS_FREE -u TIMING_VIEW
OWN_RUN = $(OWN_ENV) scripts/run_check.sh
OWN_OPENROAD = openroad -no_init -no_splash -exit -threads 4
OWN_STA = sta -no_init -no_splash -exit -threads 4

# Keep the worst exit code of a loop of runs: 2 (could not run) over 1 (miss)
OWN_WORST = code=$$?; [ $$code -gt $$status ] && status=$$code

.PHONY: check-own check-own-level check-own-macro-slack check-own-vt-share check-own-utilization check-own-clock-tree
.PHONY: check-own-scan-chains check-own-scan-shift check-own-xprop check-own-flat-timing check-own-faults
.PHONY: check-own-cell-count

check-own-level: check-own-vt-share check-own-utilization check-own-scan-chains check-own-macro-slack \
	check-own-clock-tree check-own-scan-shift check-own-xprop

# Every own check of the level, flat timing across both levels and the cell count
check-own: check-own-level check-own-flat-timing check-own-cell-count

# Cells as placed in the four partitions and the top, release 1.1's target
OWN_PARTITIONS ?= 4
OWN_CELLS_MAX ?= 105000
check-own-cell-count:
	@$(OWN_RUN) build/checks/logs/cell_count.log 60 $(PYTHON) scripts/check_cell_count.py $(OWN_SIGNOFF) $(OWN_PARTITIONS) $(OWN_CELLS_MAX)

# SRAM setup slack in func and mbist at the slow corner, flat at the top
check-own-macro-slack:
	@status=0; for mode in func mbist; do \
	  if [ $(OWN_LEVEL) = gemv_top ]; then \
	    CHECK_NETLIST=$(OWN_TOP_NETLIST) CHECK_PART_NETLIST=$(OWN_PART_NETLIST) CHECK_MODE=$$mode CHECK_CORNER=slow \
	    CHECK_SPEF=$(OWN_SIGNOFF)/gemv_top/parasitics/SS.spef CHECK_PART_SPEF=$(OWN_SIGNOFF)/gemv_part/parasitics/SS.spef \
	    $(OWN_RUN) $(OWN_LOGS)/macro_slack_$$mode.log 3600 $(OWN_STA) scripts/check_macro_slack.tcl || { $(OWN_WORST); }; \
	  else \
	    CHECK_DB=$(OWN_DB) CHECK_MODE=$$mode CHECK_CORNER=slow CHECK_SPEF=$(wildcard $(OWN_PARASITICS)/SS.spef) \
	    $(OWN_RUN) $(OWN_LOGS)/macro_slack_$$mode.log 1800 $(OWN_OPENROAD) scripts/check_macro_slack.tcl || { $(OWN_WORST); }; \
	  fi; \
	done; exit $$status

check-own-vt-share:
	@CHECK_DB=$(OWN_DB) $(OWN_RUN) $(OWN_LOGS)/vt_share.log 600 $(OWN_OPENROAD) scripts/check_vt_share.tcl

# Reported against the 52% start target, judged only against OWN_UTIL_MAX
check-own-utilization:
	@CHECK_DB=$(OWN_DB) UTIL_MAX_PCT=$(OWN_UTIL_MAX) \
	  $(OWN_RUN) $(OWN_LOGS)/utilization.log 600 $(OWN_OPENROAD) scripts/check_utilization.tcl

# Skew, latency and clock-path slew in every mode at every corner
check-own-clock-tree:
	@status=0; for mode in func mbist shift; do for corner in $(OWN_CORNERS); do \
	  tag=$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac); \
	  spef=$(OWN_PARASITICS)/$$tag.spef; [ -r $$spef ] || spef=; \
	  CHECK_DB=$(OWN_DB) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SPEF=$$spef \
	  CLOCK_MAX_SKEW_PS=$(OWN_MAX_SKEW_PS) CLOCK_MAX_LATENCY_PS=$(OWN_MAX_LATENCY_PS) \
	  $(OWN_RUN) $(OWN_LOGS)/clock_tree_$${mode}_$$corner.log 1800 $(OWN_OPENROAD) scripts/check_clock_tree.tcl \
	    || { $(OWN_WORST); }; \
	done; done; exit $$status

# Chains traced in the layout, compared with the test map when there is one
check-own-scan-chains:
	@CHECK_DB=$(OWN_DB) SCAN_MAP=$(wildcard $(OWN_SCAN_MAP)) \
	  $(OWN_RUN) $(OWN_LOGS)/scan_chains.log 600 $(OWN_OPENROAD) scripts/check_scan_chains.tcl

check-own-scan-shift:
	@$(OWN_RUN) $(OWN_LOGS)/scan_shift.log 7200 scripts/scan_shift_sim.sh $(OWN_LEVEL) $(OWN_NETLIST) $(OWN_SCAN_MAP) \
	  $(if $(filter gemv_top,$(OWN_LEVEL)),$(OWN_PART_NETLIST) $(OWN_PART_SCAN_MAP))

# The RTL always, and a top netlist when OWN_XPROP_NETLIST names one
check-own-xprop:
	@status=0; \
	$(OWN_RUN) build/checks/logs/xprop_rtl.log 1800 scripts/xprop_reset_sim.sh rtl || { $(OWN_WORST); }; \
	if [ -n "$(OWN_XPROP_NETLIST)" ]; then \
	  $(OWN_RUN) build/checks/logs/xprop_netlist.log 3600 scripts/xprop_reset_sim.sh $(OWN_XPROP_NETLIST) $(OWN_PART_NETLIST) \
	    || { $(OWN_WORST); }; \
	fi; exit $$status

# Both levels flat with extracted parasitics, one mode and corner a session
check-own-flat-timing:
	@status=0; for mode in func mbist shift; do for corner in $(OWN_CORNERS); do \
	  tag=$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac); \
	  CHECK_NETLIST=$(OWN_TOP_NETLIST) CHECK_PART_NETLIST=$(OWN_PART_NETLIST) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	  CHECK_SPEF=$(OWN_SIGNOFF)/gemv_top/parasitics/$$tag.spef CHECK_PART_SPEF=$(OWN_SIGNOFF)/gemv_part/parasitics/$$tag.spef \
	  $(OWN_RUN) build/checks/logs/flat_timing_$${mode}_$$corner.log 3600 $(OWN_STA) scripts/flat_timing.tcl \
	    || { $(OWN_WORST); }; \
	done; done; exit $$status

# Flow test of the chain order by clock leaf on two hand-written chains: one with a
# repeater on a link, restitched whole, and one that seems to stop short of its port,
# which the order must refuse
.PHONY: test-scan-order
test-scan-order:
	@mkdir -p build/tests; status=0; for case in buffered inverted; do \
	  TEST_CASE=$$case TEST_OUT=build/tests PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    timeout 300 $(OWN_OPENROAD) scripts/test_scan_order.tcl > build/tests/scan_order_$$case.log 2>&1 || status=1; \
	  grep -h '^TEST' build/tests/scan_order_$$case.log || { echo "TEST FAIL scan order ($$case): no verdict, log build/tests/scan_order_$$case.log"; status=1; }; \
	done; exit $$status

# Every script on its bad input must report a miss (exit 1), not pass and not fail to run
OWN_FAULTS = build/checks/faults
check-own-faults:
	@failed=0; expect_miss() { \
	  name=$$1; shift; \
	  $(OWN_ENV) scripts/run_check.sh $(OWN_FAULTS)/$$name.log 600 "$$@" > /dev/null; code=$$?; \
	  if [ $$code -eq 1 ]; then echo "faults: $$name refused as it must: $$(grep -m1 '^MISS\|^CHECK FAIL' $(OWN_FAULTS)/$$name.log)"; \
	  else echo "faults: $$name gave exit $$code, expected 1 (log $(OWN_FAULTS)/$$name.log)"; failed=$$((failed + 1)); fi; \
	}; \
	CHECK_NETLIST=tests/cases/macro_slack_case.v CHECK_TOP=macro_case CHECK_SDC=tests/cases/macro_slack_case.sdc CHECK_SPEF=none \
	  expect_miss macro_slack $(OWN_STA) scripts/check_macro_slack.tcl; \
	CHECK_NETLIST=tests/cases/flat_timing_top.v CHECK_PART_NETLIST=tests/cases/macro_slack_flat_part.v \
	  CHECK_SDC=tests/cases/macro_slack_flat.sdc CHECK_SPEF=none \
	  expect_miss macro_slack_flat $(OWN_STA) scripts/check_macro_slack.tcl; \
	CHECK_NETLIST=tests/cases/vt_share_slvt_heavy.v \
	  expect_miss vt_share $(OWN_OPENROAD) scripts/check_vt_share.tcl; \
	CHECK_DB=tests/cases/utilization_overfull.def UTIL_MAX_PCT=70 \
	  expect_miss utilization $(OWN_OPENROAD) scripts/check_utilization.tcl; \
	CHECK_NETLIST=tests/cases/clock_tree_case.v CHECK_TOP=clock_case CHECK_SDC=tests/cases/clock_tree_case.sdc \
	  CHECK_SDCS=tests/cases/clock_tree_case.sdc CHECK_SPEF=none \
	  expect_miss clock_tree $(OWN_STA) scripts/check_clock_tree.tcl; \
	CHECK_DB=tests/cases/scan_chain_unstitched.def \
	  expect_miss scan_chains $(OWN_OPENROAD) scripts/check_scan_chains.tcl; \
	expect_miss scan_shift scripts/scan_shift_sim.sh gemv_part tests/cases/scan_shift_short_chain.v \
	  tests/cases/scan_shift_short_chain_map.txt; \
	expect_miss xprop scripts/xprop_reset_sim.sh tests/cases/xprop_unreset_top.v; \
	CHECK_NETLIST=tests/cases/flat_timing_top.v CHECK_PART_NETLIST=tests/cases/flat_timing_part.v \
	  CHECK_SPEF=tests/cases/flat_timing_top.spef CHECK_PART_SPEF=tests/cases/flat_timing_part.spef \
	  CHECK_SDC=tests/cases/flat_timing_case.sdc \
	  expect_miss flat_timing $(OWN_STA) scripts/flat_timing.tcl; \
	expect_miss cell_count $(PYTHON) scripts/check_cell_count.py tests/cases/cell_count_release_1.0 $(OWN_PARTITIONS) $(OWN_CELLS_MAX); \
	if [ $$failed -gt 0 ]; then echo "faults: $$failed scripts did not refuse their bad input"; exit 1; fi; \
	echo "faults: every script refused its bad input"

# Flat slack at the partition boundary by interface, for the partition budgets in the integration notes
.PHONY: record-boundary-slack
record-boundary-slack:
	@mkdir -p build/records; for mode in func mbist shift; do for corner in slow fast; do \
	  tag=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac); \
	  CHECK_NETLIST=$(OWN_TOP_NETLIST) CHECK_PART_NETLIST=$(OWN_PART_NETLIST) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	  CHECK_SPEF=$(OWN_SIGNOFF)/gemv_top/parasitics/$$tag.spef CHECK_PART_SPEF=$(OWN_SIGNOFF)/gemv_part/parasitics/$$tag.spef \
	  $(OWN_ENV) $(OWN_STA) scripts/boundary_slack.tcl > build/records/boundary_$${mode}_$$corner.txt || exit 1; \
	  sed -n '/^==/,$$p' build/records/boundary_$${mode}_$$corner.txt; \
	done; done
