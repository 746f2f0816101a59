# Musala-GEMV build

.DEFAULT_GOAL := help

include flow/lib/block.mk

# The partition's ECO repairs setup only where it reads under 20 ps and skews
# no clock gate, because its setup slack is far larger than the top's.
gemv_part_ECO_SETTINGS = ECO_SETUP_MARGIN=20 ECO_SKEW_STAGES=0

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

include flow/lib/handoff.mk

# Power and static drop in mbist, with the BIST run's activity
MBIST_POWER = --only power,ir -D power_mode=mbist -D power_run=test=bist,seed=6

# Whole sign-off: both levels from RTL to GDS, the sign-off command and the own checks.
# The partition's sign-off runs beside the top's flow. Every step runs, each step's
# wall time goes to build/signoff_steps.csv, and the target fails at the end if any step failed.
SIGNOFF_STEPS = build/signoff_steps.csv

# SIGNOFF_RECORD=--record renews runs/signoff.csv from this run's figures
SIGNOFF_RECORD ?=

.PHONY: signoff signoff-part signoff-top signoff-record
signoff:
	mkdir -p build/signoff build/records
	echo "step,seconds,status" > $(SIGNOFF_STEPS)
	status=0; \
	step() { name=$$1; shift; start=$$(date +%s); echo "signoff: $$name started at $$(date -u +%H:%M:%S)"; \
	  "$$@"; code=$$?; echo "$$name,$$(( $$(date +%s) - start )),$$code" >> $(SIGNOFF_STEPS); \
	  echo "signoff: $$name ended with $$code after $$(( $$(date +%s) - start )) s"; return $$code; }; \
	step gemv_part-eco $(MAKE) --no-print-directory gemv_part-eco || status=1; \
	step gemv_part-signoff $(MAKE) --no-print-directory signoff-part > build/signoff/gemv_part_steps.log 2>&1 & part=$$!; \
	step gemv_top-views $(MAKE) --no-print-directory gemv_top-views || status=1; \
	step gemv_top-eco $(MAKE) --no-print-directory gemv_top-eco || status=1; \
	wait $$part || status=1; cat build/signoff/gemv_part_steps.log; \
	step gemv_top-signoff $(MAKE) --no-print-directory signoff-top || status=1; \
	step check-own-flat-timing $(MAKE) --no-print-directory check-own-flat-timing || status=1; \
	step check-own-cell-count $(MAKE) --no-print-directory check-own-cell-count || status=1; \
	step handoff $(MAKE) --no-print-directory handoff || status=1; \
	step record $(MAKE) --no-print-directory signoff-record || status=1; \
	echo "signoff: make signoff ends with status $$status"; \
	exit $$status

# One level's sign-off, its mbist power and drop, and its own checks; every step runs
signoff-part signoff-top: signoff-%:
	status=0; level=gemv_$*; \
	signoff run signoff/$$level.toml $(SIGNOFF_RECORD) --out build/signoff/$$level || status=1; \
	signoff run signoff/$$level.toml $(MBIST_POWER) --out build/signoff/$${level}_mbist || status=1; \
	$(MAKE) --no-print-directory -k check-own-level OWN_LEVEL=$$level || status=1; \
	exit $$status

# Where the hold buffers sit, by endpoint class
signoff-record:
	for level in gemv_part gemv_top; do \
	  HOLD_DB=build/$$level/results/asap7/$$level/base/6_final.odb \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/hold_buffers.tcl > build/records/$${level}_hold_buffers.txt || exit 1; \
	  cat build/records/$${level}_hold_buffers.txt; \
	done
