# Flow targets of a hardened level

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3
OPENROAD ?= openroad
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 is the only flop with Q and has no scan twin: bar it so that every
# flop maps to DFFHQN, which scan_swap.tcl turns into SDFH.
DONT_USE_BASE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

# flow_block: the stage targets of block $(1)
define flow_block

$(1)_WORK := $$(PROJECT_ROOT)/build/$(1)
$(1)_RESULTS := $$($(1)_WORK)/results/asap7/$(1)/base
$(1)_RTL ?= $$(sort $$(wildcard $$(PROJECT_ROOT)/rtl/*.v))
$(1)_SETTINGS = DONT_USE_CELLS="$$(DONT_USE_BASE) $$($(1)_DONT_USE)" $$($(1)_ORFS_VARS)
$(1)_ORFS = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
	FLOW_HOME=$$(FLOW_HOME) \
	DESIGN_CONFIG=$$(PROJECT_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$$($(1)_WORK) \
	NUM_CORES=$$(NUM_CORES) \
	VERILOG_FILES="$$($(1)_RTL)" \
	$$($(1)_SETTINGS)
$(1)_STAGE = $$(PYTHON) $$(PROJECT_ROOT)/flow/lib/stage.py --block $(1) \
	--work $$($(1)_WORK) $$(if $$(FORCE),--force) \
	--setting '$$($(1)_SETTINGS)'
$(1)_COMMON = flow/$(1)/config.mk $$(wildcard flow/$(1)/block.mk) \
	$$(wildcard constraints/$(1)_*.sdc)

.PHONY: $(1)-synth $(1)-floorplan $(1)-gplace $(1)-dplace $(1)-place
.PHONY: $(1)-cts $(1)-route $(1)-final $(1)-eco $(1)-eco-steps $(1)-eco-rounds $(1)-check $(1)-check-cases $(1)-flow-checks $(1)-image $(1)-report $(1)-clean

$(1)-synth:
	$$($(1)_STAGE) --stage synth --output $$($(1)_RESULTS)/1_synth.odb \
		--inputs $$($(1)_COMMON) flow/lib/synth.tcl \
		--sources $$($(1)_RTL) --record $$($(1)_RESULTS)/1_1_yosys_canonicalize.rtlil \
		-- $$($(1)_ORFS) do-yosys-canonicalize do-yosys do-1_synth run \
		FLOW_DB=$$($(1)_RESULTS)/1_synth.odb FLOW_STAGE=synth \
		RUN_SCRIPT=$$(PROJECT_ROOT)/flow/lib/report.tcl RUN_LOG_NAME_STEM=report_synth

$(1)-floorplan: $(1)-synth
	$$($(1)_STAGE) --stage floorplan --after synth --output $$($(1)_RESULTS)/2_floorplan.odb \
		--inputs $$($(1)_COMMON) flow/lib/scan_swap.tcl \
		$$(wildcard flow/$(1)/floorplan.tcl flow/$(1)/macros.tcl flow/$(1)/pins.tcl flow/$(1)/pdn.tcl) \
		-- $$($(1)_ORFS) do-floorplan

$(1)-gplace: $(1)-floorplan
	$$($(1)_STAGE) --stage gplace --after floorplan --output $$($(1)_RESULTS)/3_4_place_resized.odb \
		--inputs $$($(1)_COMMON) flow/lib/scan_stitch.tcl flow/lib/scan_map.tcl $$(wildcard flow/$(1)/place.tcl) \
		-- $$($(1)_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized

$(1)-dplace: $(1)-gplace
	$$($(1)_STAGE) --stage dplace --after gplace --output $$($(1)_RESULTS)/3_place.odb \
		--inputs $$($(1)_COMMON) \
		-- $$($(1)_ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

$(1)-place: $(1)-dplace

$(1)-cts: $(1)-dplace
	$$($(1)_STAGE) --stage cts --after dplace --output $$($(1)_RESULTS)/4_cts.odb \
		--inputs $$($(1)_COMMON) $$(wildcard flow/$(1)/clock.tcl) flow/lib/scan_order.tcl flow/lib/scan_map.tcl flow/lib/hold.tcl \
		-- $$($(1)_ORFS) do-cts

$(1)-route: $(1)-cts
	$$($(1)_STAGE) --stage route --after cts --output $$($(1)_RESULTS)/5_route.odb \
		--inputs $$($(1)_COMMON) flow/lib/hold.tcl \
		-- $$($(1)_ORFS) do-route

# ORFS's do-final stops short of the GDS, which sign-off reads
$(1)-final: $(1)-route
	$$($(1)_STAGE) --stage final --after route --output $$($(1)_RESULTS)/6_final.gds \
		--inputs $$($(1)_COMMON) $$(wildcard flow/$(1)/eco.tcl) \
		-- $$($(1)_ORFS) do-final do-gds do-gds

# ECO on the routed and filled database, written as the final one.
# It starts again from 6_1_fill.odb, which only the final stage writes, and runs
# rounds until one finds nothing to mend on the extracted wires, at most ECO_ROUNDS.
# The slew and load margins are those of the top's placement, for the same gap
# between the placement estimate and extraction. A level changes any of the
# settings in B_ECO_SETTINGS.
ECO_SETTINGS ?= ECO_PORT_BUFFER=BUFx2_ASAP7_75t_R ECO_CLOCK_BUFFER=BUFx4f_ASAP7_75t_L ECO_CLOCK_REACH=60 \
	ECO_SLEW_MARGIN=40 ECO_CAP_MARGIN=30 ECO_SETUP_MARGIN=45 ECO_SKEW_STAGES=3 ECO_HOLD_MARGIN=5 ECO_HOLD_MARGIN_FUNC=15 \
	ECO_NEIGHBOUR_REACH=2 ECO_ACCESS_RETRIES=4
ECO_ROUNDS ?= 4
ECO_VARIANT ?= eco
$(1)_ECO = $$($(1)_WORK)/results/asap7/$(1)/$$(ECO_VARIANT)

$(1)-eco: $(1)-final
	$$($(1)_STAGE) --stage eco --after final --output $$($(1)_ECO)/6_final.gds \
		--inputs $$($(1)_COMMON) flow/lib/eco.tcl flow/lib/eco_extract.tcl \
		-- $$(MAKE) --no-print-directory -C $$(PROJECT_ROOT) $(1)-eco-steps

$(1)-eco-steps:
	mkdir -p $$($(1)_ECO)
	cp $$($(1)_RESULTS)/6_1_fill.odb $$($(1)_RESULTS)/6_1_fill.sdc $$($(1)_ECO)/
	$$(MAKE) --no-print-directory -C $$(PROJECT_ROOT) $(1)-eco-rounds
	$$($(1)_ORFS) FLOW_VARIANT=$$(ECO_VARIANT) do-6_report do-gds
	cp $$($(1)_ECO)/6_1_fill.sdc $$($(1)_ECO)/6_final.sdc
	for kind in odb gds def v sdc spef; do cp $$($(1)_ECO)/6_final.$$$$kind $$($(1)_RESULTS)/6_final.$$$$kind || exit 1; done

# The ECO's rounds on the variant's own 6_1_fill.odb, which each round that mends writes over
$(1)-eco-rounds:
	round=1; while :; do \
		$$($(1)_ORFS) FLOW_VARIANT=$$(ECO_VARIANT) ECO_ROUND=$$$$round ECO_SPEF=$$($(1)_ECO)/6_0_eco_round$$$$round.spef run \
			RUN_SCRIPT=$$(PROJECT_ROOT)/flow/lib/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract$$$$round || exit 1; \
		$$($(1)_ORFS) FLOW_VARIANT=$$(ECO_VARIANT) $$(ECO_SETTINGS) $$($(1)_ECO_SETTINGS) ECO_ROUND=$$$$round ECO_STATUS=$$($(1)_ECO)/eco_status.txt \
			ECO_SPEF=$$($(1)_ECO)/6_0_eco_round$$$$round.spef run \
			RUN_SCRIPT=$$(PROJECT_ROOT)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_round$$$$round || exit 1; \
		status=$$$$(cat $$($(1)_ECO)/eco_status.txt) || exit 1; \
		echo "eco: round $$$$round $$$$status"; \
		[ "$$$$status" = clean ] && break; \
		[ $$$$round -ge $$(ECO_ROUNDS) ] && { echo "eco: $$(ECO_ROUNDS) rounds made, the last one's result unjudged"; break; }; \
		round=$$$$((round + 1)); \
	done

# Checks and records on the latest placed database
$(1)_PLACED = $$(firstword $$(wildcard $$($(1)_RESULTS)/3_place.odb $$($(1)_RESULTS)/3_4_place_resized.odb))

$(1)-check:
	FLOW_DB=$$($(1)_PLACED) CHECK_EXPECT=$$(PROJECT_ROOT)/flow/$(1)/expect.tcl \
		CHECK_CONFIG=$$(PROJECT_ROOT)/flow/$(1)/config.mk \
		$$(OPENROAD) -no_init -no_splash -exit -threads 1 $$(PROJECT_ROOT)/scripts/check_floorplan.tcl

# Every case under tests/cases must make the floorplan check fail
$(1)-check-cases:
	@for case in $$(wildcard $$(PROJECT_ROOT)/tests/cases/$(1)_*.mk $$(PROJECT_ROOT)/tests/cases/$(1)_*.tcl); do \
	  config=$$(PROJECT_ROOT)/flow/$(1)/config.mk; database=$$($(1)_PLACED); \
	  case $$$$case in \
	    *.mk) cat $$$$config $$$$case > $$($(1)_WORK)/case_config.mk; config=$$($(1)_WORK)/case_config.mk ;; \
	    *.tcl) FLOW_DB=$$$$database CASE_DB=$$($(1)_WORK)/case.odb \
	             $$(OPENROAD) -no_init -no_splash -exit $$$$case > /dev/null; database=$$($(1)_WORK)/case.odb ;; \
	  esac; \
	  echo "[$(1) check cases] $$$$(basename $$$$case) must fail"; \
	  if FLOW_DB=$$$$database CHECK_EXPECT=$$(PROJECT_ROOT)/flow/$(1)/expect.tcl CHECK_CONFIG=$$$$config \
	       $$(OPENROAD) -no_init -no_splash -exit -threads 1 $$(PROJECT_ROOT)/scripts/check_floorplan.tcl \
	       > $$($(1)_WORK)/case.log; then \
	    echo "[$(1) check cases] $$$$(basename $$$$case) passed the check: FAIL"; exit 1; \
	  fi; \
	  grep -E "^MISS|CHECK" $$($(1)_WORK)/case.log; \
	done; echo "[$(1) check cases] every case refused"

$(1)-flow-checks:
	$$(PROJECT_ROOT)/flow/lib/run_checks.sh $(1) $$($(1)_PLACED) $$($(1)_ORFS)

$(1)-report:
	FLOW_DB=$$($(1)_PLACED) FLOW_STAGE=place $$($(1)_ORFS) run \
		RUN_SCRIPT=$$(PROJECT_ROOT)/flow/lib/report.tcl RUN_LOG_NAME_STEM=report_place

$(1)-image:
	ODB_FILE=$$($(1)_PLACED) DEF_FILE=$$($(1)_WORK)/$(1)_place.def \
		$$(OPENROAD) -no_init -no_splash -exit $$(FLOW_HOME)/scripts/write_def.tcl > /dev/null
	$$(PYTHON_EXE) $$(PROJECT_ROOT)/flow/lib/image.py $$($(1)_WORK)/$(1)_place.def $$($(1)_WORK)/$(1)_place.png

$(1)-clean:
	rm -rf $$($(1)_WORK)

endef
