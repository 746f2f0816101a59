# gemv_top make targets

# Partition views for the top, written from the partition's newest database.
# Take the newest by date, because a clock-tree database of an older RTL may outlive a new placement.
GEMV_TOP_VIEWS := $(PROJECT_ROOT)/build/gemv_top/views
gemv_part_PLACED_DB ?= $(firstword $(shell ls -t $(wildcard $(gemv_part_RESULTS)/6_final.odb $(gemv_part_RESULTS)/4_cts.odb $(gemv_part_RESULTS)/3_place.odb $(gemv_part_RESULTS)/3_4_place_resized.odb) 2>/dev/null))

# Hash the partition views and the outline into the settings, because the stage stamps read neither file
GEMV_TOP_INPUTS_ID := $(shell cat $(GEMV_TOP_VIEWS)/gemv_part* $(PROJECT_ROOT)/flow/gemv_top/outline.tcl 2>/dev/null | sha256sum | cut -c1-16)
gemv_top_ORFS_VARS = PART_VIEWS=$(GEMV_TOP_VIEWS) GEMV_TOP_INPUTS_ID=$(GEMV_TOP_INPUTS_ID)

$(eval $(call flow_block,gemv_top))

.PHONY: gemv_top-views
gemv_top-views:
	mkdir -p $(GEMV_TOP_VIEWS)
	for corner in slow typical fast; do \
		PART_DB=$(gemv_part_PLACED_DB) PART_SDC=$(PROJECT_ROOT)/constraints/gemv_part_func.sdc \
		VIEW_CORNER=$$corner VIEW_DIR=$(GEMV_TOP_VIEWS) \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PROJECT_ROOT=$(PROJECT_ROOT) \
		$(OPENROAD) -no_init -no_splash -exit -threads 4 $(PROJECT_ROOT)/flow/gemv_top/views.tcl \
			> $(GEMV_TOP_VIEWS)/views_$$corner.log 2>&1 || exit 1; \
		echo "views: gemv_part $$corner written from $(notdir $(gemv_part_PLACED_DB))"; \
	done
