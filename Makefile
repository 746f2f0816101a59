# Musala-GEMV build

.DEFAULT_GOAL := help

include flow/lib/block.mk

$(eval $(call flow_block,gemv_part))

-include flow/gemv_top/top.mk
-include model/model.mk
-include scripts/checks.mk

# CI: the partition through global placement, then its checks
.PHONY: ci-flow
ci-flow: gemv_part-gplace
	$(MAKE) --no-print-directory gemv_part-flow-checks gemv_part_PLACED=$(gemv_part_RESULTS)/3_4_place_resized.odb
	$(MAKE) --no-print-directory gemv_part-check gemv_part_PLACED=$(gemv_part_RESULTS)/3_4_place_resized.odb

.PHONY: help
help:
	@echo "Blocks: gemv_part$(if $(wildcard flow/gemv_top/top.mk), gemv_top)"
	@echo "Stages: BLOCK-synth -floorplan -gplace -dplace -place -cts -route -final -eco"
	@echo "Checks: BLOCK-check BLOCK-report BLOCK-image ci-flow"
	@echo "Options: NUM_CORES=$(NUM_CORES) FORCE=1"

# Landing checks, as run by continuous integration
.PHONY: ci
ci:
	bash scripts/ci.sh

# Hand-off views of both levels: GDS, LEF, Liberty by corner, netlist, SPEF by corner and SDC by mode
HANDOFF := $(PROJECT_ROOT)/build/handoff
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

.PHONY: handoff handoff-gemv_part handoff-gemv_top
handoff: handoff-gemv_part handoff-gemv_top

handoff-gemv_part: gemv_part-final
	$(call handoff_level,gemv_part,)

handoff-gemv_top: gemv_top-eco handoff-gemv_part
	$(call handoff_level,gemv_top,$(HANDOFF)/gemv_part/gemv_part_slow.lib)

define handoff_level
	mkdir -p $(HANDOFF)/$(1)
	cp $($(1)_RESULTS)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp constraints/$(1)_*.sdc $(HANDOFF)/$(1)/
	for corner in slow typical fast; do \
		HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF)/$(1) \
		HANDOFF_DB=$($(1)_RESULTS)/6_final.odb HANDOFF_SDC=$(PROJECT_ROOT)/constraints/$(1)_func.sdc \
		HANDOFF_EXTRA_LIBS="$(2)" PLATFORM_DIR=$(PLATFORM_DIR) \
		$(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) $(PROJECT_ROOT)/flow/lib/handoff.tcl \
			> $(HANDOFF)/$(1)/handoff_$$corner.log 2>&1 || { tail -20 $(HANDOFF)/$(1)/handoff_$$corner.log; exit 1; }; \
		echo "handoff: $(1) $$corner written"; \
	done
endef

# Power and static drop in mbist, with the BIST run's activity
MBIST_POWER = --only power,ir -D power_mode=mbist -D power_run=test=bist,seed=6

# Whole sign-off: both levels from RTL to GDS, the sign-off command and the own checks.
# Every step runs, and the target fails at the end if any of them failed.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory gemv_part-final
	$(MAKE) --no-print-directory gemv_top-views gemv_top-eco
	status=0; \
	signoff run signoff/gemv_part.toml --out build/signoff/gemv_part || status=1; \
	signoff run signoff/gemv_part.toml $(MBIST_POWER) --out build/signoff/gemv_part_mbist || status=1; \
	$(MAKE) --no-print-directory check-own OWN_LEVEL=gemv_part || status=1; \
	signoff run signoff/gemv_top.toml --out build/signoff/gemv_top || status=1; \
	signoff run signoff/gemv_top.toml $(MBIST_POWER) --out build/signoff/gemv_top_mbist || status=1; \
	$(MAKE) --no-print-directory check-own OWN_LEVEL=gemv_top || status=1; \
	$(MAKE) --no-print-directory check-own-flat-timing || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	echo "signoff: make signoff ends with status $$status"; \
	exit $$status
