# Reference model targets

PYTHON ?= python3
LANE_GROUPS_MODEL ?= 3

.PHONY: model model-compare

# Expect exit code 1 from the compare of the wrong figure, because an
# unreadable log or a crash must not count as a rejection.
model:
	@mkdir -p build/model
	$(PYTHON) model/gemv_model.py check
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) model/cycle_model.py check
	$(PYTHON) model/cycle_model.py predict
	@echo "model: compare must reject tests/cases/bad_layer_cycles.log"
	@$(PYTHON) model/cycle_model.py compare tests/cases/bad_layer_cycles.log; \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "model: compare exited $$status on the wrong figure, expected 1"; exit 1; fi
	@echo "model: compare rejected the wrong figure as expected"

model-compare:
	@test -n "$(BENCH_LOG)" || { echo "model: set BENCH_LOG to the log of the workload run"; exit 1; }
	$(PYTHON) model/cycle_model.py compare "$(BENCH_LOG)" --lane-groups $(LANE_GROUPS_MODEL)
