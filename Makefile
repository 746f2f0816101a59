# Musala-GEMV build

.DEFAULT_GOAL := help

include flow/lib/block.mk

$(eval $(call flow_block,gemv_part))

-include flow/gemv_top/top.mk
-include model/model.mk

# CI: the partition through global placement, then its checks
.PHONY: ci-flow
ci-flow: gemv_part-gplace
	FLOW_BLOCK=gemv_part FLOW_DB=$(gemv_part_RESULTS)/3_4_place_resized.odb \
		FLOW_SDC=$(PROJECT_ROOT)/constraints/gemv_part_func.sdc \
		$(OPENROAD) -no_init -no_splash -exit -threads 1 flow/lib/checks.tcl
	FLOW_BLOCK=gemv_part FLOW_DB=$(gemv_part_RESULTS)/3_4_place_resized.odb \
		CHECK_EXPECT=$(PROJECT_ROOT)/flow/gemv_part/expect.tcl \
		$(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl

.PHONY: help
help:
	@echo "Blocks: gemv_part$(if $(wildcard flow/gemv_top/top.mk), gemv_top)"
	@echo "Stages: BLOCK-synth -floorplan -gplace -dplace -place -cts -route -final"
	@echo "Checks: BLOCK-check BLOCK-report BLOCK-image ci-flow"
	@echo "Options: NUM_CORES=$(NUM_CORES) FORCE=1"
