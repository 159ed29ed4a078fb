# Queluz-HDMA build and checks

include flow/flow.mk
include scripts/own.mk

SIGNOFF_CONFIG := signoff/hdma.toml
SIGNOFF_BUILD := build/signoff
SIGNOFF_CORES ?= 8

.PHONY: all test function model-check picture signoff power-sources

all: place

# Testbench, coverage of the lock and mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_BUILD)/function

# Drain bound of the reference model
model-check:
	model/run_drain_check.sh

# Every check that a landing must pass
LANDING_CHECKS := function model-check place check-floorplan loops equivalence early

test:
	@scripts/run_checks.sh $(LANDING_CHECKS)

# Small picture of the placed design for runs/ and the README
PICTURE ?= runs/placed.png
PICTURE_DEF ?= $(PLACED_DEF)

picture: $(PICTURE_DEF) scripts/layout_image.tcl
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PICTURE_DEF) IMAGE_PNG=$(LAYOUT_DIR)/placed_small.png IMAGE_WIDTH=800 \
	    $(OPENROAD) scripts/layout_image.tcl > $(LAYOUT_DIR)/picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/picture.log; exit 1; }
	@convert $(LAYOUT_DIR)/placed_small.png -colors 64 $(PICTURE)
	@echo "Picture: $(PICTURE)"

# Write the chip's supply feed points of the final layout into the sign-off configuration
power-sources: $(FINAL_DEF)
	@$(OWN_PYTHON) scripts/power_sources.py $(FINAL_DEF) $(SIGNOFF_CONFIG)

# Whole sign-off of the final layout, then the own checks on it, their bad cases and the views
signoff: gds
	@status=0; \
	$(OWN_PYTHON) scripts/power_sources.py $(FINAL_DEF) $(SIGNOFF_CONFIG) --check || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory own-checks DESIGN_DEF=$(FINAL_DEF) DESIGN_NETLIST=$(LAYOUT_DIR)/12_final.v GDS=$(FINAL_GDS) || status=1; \
	$(MAKE) --no-print-directory own-cases DESIGN_DEF=$(FINAL_DEF) DESIGN_NETLIST=$(LAYOUT_DIR)/12_final.v GDS=$(FINAL_GDS) || status=1; \
	$(MAKE) --no-print-directory views views-cases || status=1; \
	exit $$status
