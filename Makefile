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
	@echo "Stages: BLOCK-synth -floorplan -gplace -dplace -place -cts -route -final"
	@echo "Checks: BLOCK-check BLOCK-report BLOCK-image ci-flow"
	@echo "Options: NUM_CORES=$(NUM_CORES) FORCE=1"

# Landing checks, as run by continuous integration
.PHONY: ci
ci:
	bash scripts/ci.sh
