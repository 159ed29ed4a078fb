# Queluz-HDMA build and checks

include flow/flow.mk
include scripts/own.mk
include formal/mutants/mutants.mk
include scripts/cdc.mk
include scripts/power_breakdown.mk
include standby/lockstep/lockstep.mk
include standby/tb/wake.mk
include standby/formal/terms.mk
ifdef ECO_BASE
include flow/eco.mk
endif

SIGNOFF_CONFIG := signoff/hdma.toml
SIGNOFF_BUILD := build/signoff
SIGNOFF_CORES ?= 8

# Levels whose sign-off run also holds the release bars, for example
# make signoff RELEASE="hdma_130 hdma_standby"
RELEASE ?=
release_option = $(if $(filter $(1),$(RELEASE)),--release)

.PHONY: all test function model-check drain-return-times picture signoff power-sources antenna
.PHONY: eco-source eco-function eco-model-check eco-gds eco-views eco-views-copy eco-checks eco-cases eco-signoff
.PHONY: eco2-source eco2-function eco2-model-check eco2-gds eco2-equivalence eco2-views eco2-views-copy eco2-checks eco2-signoff

# Second revision
# The late change is a patch on a copy of the frozen sources, and its layout a
# scripted stage on the base's final database, in a build of its own.
ECO_CONFIG := signoff/hdma_eco.toml
ECO_SOURCE := build/eco/src
ECO_FLOW := build/eco/flow
ECO_LAYOUT := $(ECO_FLOW)/layout
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) RTL_FILES="$(addprefix $(ECO_SOURCE)/,$(RTL_FILES))" \
    ECO_BASE=$(LAYOUT_DIR)

all: place

# Testbench, coverage of the lock and mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_BUILD)/function

# Drain bound of the reference model
model-check:
	model/run_drain_check.sh

# Drain cycles of the reference models against the credit return time
# Not in make test: at START_CREDITS 7 the second and third revisions miss the
# bound at some return times, and signoff/pending lists the misses.
drain-return-times: eco-source eco2-source
	@status=0; \
	for revision in base:model second:$(ECO_SOURCE)/model third:$(ECO2_SOURCE)/model; do \
	    name=$${revision%%:*}; folder=$${revision#*:}; \
	    echo "== $$name revision, $$folder"; \
	    BUILD_DIR=$(abspath build/return_times)/$$name model/run_return_times.sh $$folder || status=1; \
	done; \
	exit $$status

# Every check that a landing must pass
# Each step is NAME:THREADS or NAME:THREADS:AFTER. The steps run side by side
# within the cores, the chain of layouts that the equivalence of each revision
# needs first, then the sign-off runs of the testbench at SIGNOFF_CORES.
CHECK_SIGNOFF_CORES := 4
LANDING_CHECKS := place:4 eco-equivalence:4:place eco2-equivalence:4:eco-equivalence ordered-equivalence:4:eco-equivalence \
    grade-place:4 standby-place:4 function:4 eco-function:4 eco2-function:4 ordered-function:4 grade-function:4 standby-function:4 \
    check-floorplan:1:place loops:1:place equivalence:4:place early:2:place grade-equivalence:4:grade-place \
    standby-equivalence:4:standby-place model-check:1 eco-model-check:1 eco2-model-check:1 ordered-model-check:1 grade-model-check:1 \
    standby-model-check:1 cdc-test-expect:2 mutant-proofs:2 standby-lockstep:4 standby-lockstep-cases:4 \
    standby-wake-tests:1 standby-wake-cases:1 standby-term-proofs:1 standby-term-proof-cases:1

# Copy and patch every revision's sources first, since the steps share them
test:
	@$(MAKE) --no-print-directory eco-source eco2-source ordered-source grade-source standby-source
	@SIGNOFF_CORES=$(CHECK_SIGNOFF_CORES) scripts/run_checks.sh $(LANDING_CHECKS)

# Small picture of the placed design for runs/ and the README
PICTURE ?= runs/placed.png
PICTURE_DEF ?= $(PLACED_DEF)

picture: $(PICTURE_DEF) scripts/layout_image.tcl
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PICTURE_DEF) IMAGE_PNG=$(LAYOUT_DIR)/placed_small.png IMAGE_WIDTH=800 \
	    $(OPENROAD) scripts/layout_image.tcl > $(LAYOUT_DIR)/picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/picture.log; exit 1; }
	@convert $(LAYOUT_DIR)/placed_small.png -colors 64 $(PICTURE)
	@echo "Picture: $(PICTURE)"

# Write the chip's supply feed points of the final layout into the sign-off configuration
# The ECOs keep the grid, so every revision takes the same points.
power-sources: $(FINAL_DEF)
	@$(OWN_PYTHON) scripts/power_sources.py $(FINAL_DEF) $(SIGNOFF_CONFIG)
	@$(OWN_PYTHON) scripts/power_sources.py $(FINAL_DEF) $(ECO_CONFIG)
	@$(OWN_PYTHON) scripts/power_sources.py $(FINAL_DEF) $(ECO2_CONFIG)
	@$(OWN_PYTHON) scripts/power_sources.py $(FINAL_DEF) $(ORDERED_CONFIG)

# Copy the sources and apply the late change's patches
eco-source: $(ECO_SOURCE)/design.json

$(eval $(call source_stamp,eco_source,$(ECO_PATCHES) design.json $(RTL_FILES) $(wildcard model/* tb/*) scripts/eco_design.py))
$(ECO_SOURCE)/design.json: $(SUMS_DIR)/eco_source.sum
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r rtl model tb $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	    echo "ECO: applying $$patch to $(ECO_SOURCE)"; \
	    patch -d $(ECO_SOURCE) -p1 --batch --forward --no-backup-if-mismatch --quiet < $$patch \
	        || { rm -rf $(ECO_SOURCE); exit 1; }; \
	done
	@python3 scripts/eco_design.py design.json $(ECO_SOURCE) > $@.new && mv $@.new $@

# Testbench, coverage and mutants of the second revision
eco-function: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_BUILD)/eco_function

# Drain bound of the second revision's model
eco-model-check: eco-source
	@BUILD_DIR=$(abspath build/eco/model) $(ECO_SOURCE)/model/run_drain_check.sh

# The late change on the base's final layout, to GDS
eco-gds: eco-source gds
	@$(ECO_MAKE) eco-stream

# The second revision's layout proved equal to its RTL
eco-equivalence: eco-source gds
	@$(ECO_MAKE) eco-proof

# Hand-off views of the second revision, read back
eco-views: eco-gds
	@$(ECO_MAKE) views views-cases views-compare views-compare-cases VIEW_STAGE=eco VIEW_GDS=$(ECO_LAYOUT)/eco.gds

eco-views-copy: eco-gds
	@$(ECO_MAKE) views-copy VIEW_STAGE=eco VIEW_GDS=$(ECO_LAYOUT)/eco.gds VIEWS_COMMITTED=views/eco

# Own checks of the second revision's layout
ECO_OWN = DESIGN_DEF=$(ECO_LAYOUT)/eco.def DESIGN_NETLIST=$(ECO_LAYOUT)/eco.v GDS=$(ECO_LAYOUT)/eco.gds \
    IR_REPORT=$(SIGNOFF_BUILD)/hdma_eco/report.json DESIGN_JSON=$(ECO_SOURCE)/design.json
ECO_CASES := $(sort $(wildcard tests/cases/eco_xcheck_*.sed))
eco-checks: eco-gds
	@$(ECO_MAKE) own-checks $(ECO_OWN)
	@$(MAKE) --no-print-directory eco-cases

# Bad cases of the second revision's own checks
# Each spoils a line that only the changed RTL holds, so it is caught only where
# the X check simulates that RTL.
eco-cases: eco-gds
	@[ -n "$(ECO_CASES)" ] || { echo "ECO cases: none found in tests/cases"; exit 1; }
	@missed=""; \
	for case in $(ECO_CASES); do \
	    name=$$(basename $$case .sed); \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    log=build/own/eco/cases/$$name.log; \
	    mkdir -p build/own/eco/cases; \
	    $(OWN_PYTHON) tools/netlist_sim.py xcheck --design $(ECO_SOURCE)/design.json --netlist $(ECO_LAYOUT)/eco.v \
	        --work build/own/eco/cases/$$name --case $$case > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] && [ -n "$$expected" ] && grep -qE "^FAIL .*($$expected)" $$log; then \
	        echo "Case $$case: $$(grep -m1 '^FAIL ' $$log)"; \
	    else \
	        echo "Case $$case: not caught (exit $$status, '$$expected' expected), see $$log"; \
	        missed="$$missed $$name"; \
	    fi; \
	done; \
	if [ -n "$$missed" ]; then echo "ECO cases not caught:$$missed"; exit 1; fi; \
	echo "ECO cases: all $(words $(ECO_CASES)) fail as they should"

# Whole sign-off of the second revision, after its views, which it compares
# with the committed ones
eco-signoff: eco-gds
	@status=0; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	$(MAKE) --no-print-directory eco-run || status=1; \
	$(MAKE) --no-print-directory eco-own || status=1; \
	exit $$status

# The second revision's sign-off run, then its own checks and their bad cases
.PHONY: eco-run eco-own
eco-run: eco-gds
	@status=0; \
	$(OWN_PYTHON) scripts/power_sources.py $(FINAL_DEF) $(ECO_CONFIG) --check || status=1; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(call release_option,hdma_eco) || status=1; \
	exit $$status

eco-own: eco-gds
	@status=0; \
	$(ECO_MAKE) own-checks $(ECO_OWN) || status=1; \
	$(MAKE) --no-print-directory eco-cases || status=1; \
	exit $$status

# Third revision
# Its patches go on a copy of the second revision's patched sources.
ECO2_SOURCE := build/eco2/src
ECO2_PATCHES := $(sort $(wildcard eco2/*.patch))

# Copy the second revision's sources and apply the third revision's patches
eco2-source: $(ECO2_SOURCE)/design.json

$(eval $(call source_stamp,eco2_source,$(ECO2_PATCHES) design.json scripts/eco_design.py))
$(ECO2_SOURCE)/design.json: $(ECO_SOURCE)/design.json $(SUMS_DIR)/eco2_source.sum
	@rm -rf $(ECO2_SOURCE)
	@mkdir -p $(ECO2_SOURCE)
	@cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/model $(ECO_SOURCE)/tb $(ECO2_SOURCE)/
	@for patch in $(ECO2_PATCHES); do \
	    echo "ECO2: applying $$patch to $(ECO2_SOURCE)"; \
	    patch -d $(ECO2_SOURCE) -p1 --batch --forward --no-backup-if-mismatch --quiet < $$patch \
	        || { rm -rf $(ECO2_SOURCE); exit 1; }; \
	done
	@python3 scripts/eco_design.py design.json $(ECO2_SOURCE) > $@.new && mv $@.new $@

# The third revision's layout is the ECO stage again, on the second revision's
# final database, in a build of its own.
ECO2_CONFIG := signoff/hdma_eco2.toml
ECO2_FLOW := build/eco2/flow
ECO2_LAYOUT := $(ECO2_FLOW)/layout
ECO2_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO2_FLOW) RTL_FILES="$(addprefix $(ECO2_SOURCE)/,$(RTL_FILES))" \
    ECO_BASE=$(ECO_LAYOUT) ECO_BASE_STAGE=eco

# Testbench, coverage and mutants of the third revision
eco2-function: eco2-source
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_BUILD)/eco2_function

# Drain bound of the third revision's model
eco2-model-check: eco2-source
	@BUILD_DIR=$(abspath build/eco2/model) $(ECO2_SOURCE)/model/run_drain_check.sh

# The third revision on the second revision's final layout, to GDS
eco2-gds: eco2-source eco-gds
	@$(ECO2_MAKE) eco-stream

# The third revision's layout proved equal to its RTL
eco2-equivalence: eco2-source eco-gds
	@$(ECO2_MAKE) eco-proof

# Hand-off views of the third revision, read back
eco2-views: eco2-gds
	@$(ECO2_MAKE) views views-cases views-compare views-compare-cases VIEW_STAGE=eco VIEW_GDS=$(ECO2_LAYOUT)/eco.gds

eco2-views-copy: eco2-gds
	@$(ECO2_MAKE) views-copy VIEW_STAGE=eco VIEW_GDS=$(ECO2_LAYOUT)/eco.gds VIEWS_COMMITTED=views/eco2

# Own checks of the third revision's layout
ECO2_OWN = DESIGN_DEF=$(ECO2_LAYOUT)/eco.def DESIGN_NETLIST=$(ECO2_LAYOUT)/eco.v GDS=$(ECO2_LAYOUT)/eco.gds \
    IR_REPORT=$(SIGNOFF_BUILD)/hdma_eco2/report.json DESIGN_JSON=$(ECO2_SOURCE)/design.json OWN_BUILD=build/eco2/own
eco2-checks: eco2-gds
	@$(ECO2_MAKE) own-checks $(ECO2_OWN)

# Whole sign-off of the third revision, after its views
eco2-signoff: eco2-gds
	@status=0; \
	$(MAKE) --no-print-directory eco2-views || status=1; \
	$(MAKE) --no-print-directory eco2-run || status=1; \
	$(MAKE) --no-print-directory eco2-own || status=1; \
	exit $$status

.PHONY: eco2-run eco2-own
eco2-run: eco2-gds
	@status=0; \
	$(OWN_PYTHON) scripts/power_sources.py $(FINAL_DEF) $(ECO2_CONFIG) --check || status=1; \
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_CORES) $(call release_option,hdma_eco2) || status=1; \
	exit $$status

eco2-own: eco2-gds
	@$(ECO2_MAKE) own-checks $(ECO2_OWN)

# Ordered base revision
# The base revision with the third revision's request ordering and without
# START_CREDITS, for a chip whose packetizer keeps the base behaviour. Its
# patches go on a copy of the frozen sources, and its layout is the ECO stage
# on the base's final database, in a build of its own.
ORDERED_SOURCE := build/ordered/src
ORDERED_PATCHES := $(sort $(wildcard ordered/*.patch))
ORDERED_CONFIG := signoff/hdma_ordered.toml
ORDERED_FLOW := build/ordered/flow
ORDERED_LAYOUT := $(ORDERED_FLOW)/layout
ORDERED_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ORDERED_FLOW) RTL_FILES="$(addprefix $(ORDERED_SOURCE)/,$(RTL_FILES))" \
    ECO_BASE=$(LAYOUT_DIR)

# Copy the frozen sources and apply the ordered base's patches
ordered-source: $(ORDERED_SOURCE)/design.json

$(eval $(call source_stamp,ordered_source,$(ORDERED_PATCHES) design.json $(RTL_FILES) $(wildcard model/* tb/*) scripts/eco_design.py))
$(ORDERED_SOURCE)/design.json: $(SUMS_DIR)/ordered_source.sum
	@rm -rf $(ORDERED_SOURCE)
	@mkdir -p $(ORDERED_SOURCE)
	@cp -r rtl model tb $(ORDERED_SOURCE)/
	@for patch in $(ORDERED_PATCHES); do \
	    echo "Ordered base: applying $$patch to $(ORDERED_SOURCE)"; \
	    patch -d $(ORDERED_SOURCE) -p1 --batch --forward --no-backup-if-mismatch --quiet < $$patch \
	        || { rm -rf $(ORDERED_SOURCE); exit 1; }; \
	done
	@python3 scripts/eco_design.py design.json $(ORDERED_SOURCE) > $@.new && mv $@.new $@

# Testbench, coverage and mutants of the ordered base
ordered-function: ordered-source
	signoff run $(ORDERED_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_BUILD)/ordered_function

# Drain bound of the ordered base's model
ordered-model-check: ordered-source
	@BUILD_DIR=$(abspath build/ordered/model) $(ORDERED_SOURCE)/model/run_drain_check.sh

# The ordered base on the base's final layout, to GDS
ordered-gds: ordered-source gds
	@$(ORDERED_MAKE) eco-stream

# The ordered base's layout proved equal to its RTL
ordered-equivalence: ordered-source gds
	@$(ORDERED_MAKE) eco-proof

# Hand-off views of the ordered base, read back
ordered-views: ordered-gds
	@$(ORDERED_MAKE) views views-cases views-compare views-compare-cases VIEW_STAGE=eco VIEW_GDS=$(ORDERED_LAYOUT)/eco.gds

ordered-views-copy: ordered-gds
	@$(ORDERED_MAKE) views-copy VIEW_STAGE=eco VIEW_GDS=$(ORDERED_LAYOUT)/eco.gds VIEWS_COMMITTED=views/ordered

# Own checks of the ordered base's layout
ORDERED_OWN = DESIGN_DEF=$(ORDERED_LAYOUT)/eco.def DESIGN_NETLIST=$(ORDERED_LAYOUT)/eco.v GDS=$(ORDERED_LAYOUT)/eco.gds \
    IR_REPORT=$(SIGNOFF_BUILD)/hdma_ordered/report.json DESIGN_JSON=$(ORDERED_SOURCE)/design.json OWN_BUILD=build/ordered/own
ordered-checks: ordered-gds
	@$(ORDERED_MAKE) own-checks $(ORDERED_OWN)

# Whole sign-off of the ordered base, after its views
ordered-signoff: ordered-gds
	@status=0; \
	$(MAKE) --no-print-directory ordered-views || status=1; \
	$(MAKE) --no-print-directory ordered-run || status=1; \
	$(MAKE) --no-print-directory ordered-own || status=1; \
	exit $$status

.PHONY: ordered-source ordered-function ordered-model-check ordered-gds ordered-equivalence ordered-views ordered-views-copy
.PHONY: ordered-checks ordered-signoff ordered-run ordered-own
ordered-run: ordered-gds
	@status=0; \
	$(OWN_PYTHON) scripts/power_sources.py $(FINAL_DEF) $(ORDERED_CONFIG) --check || status=1; \
	signoff run $(ORDERED_CONFIG) -j $(SIGNOFF_CORES) $(call release_option,hdma_ordered) || status=1; \
	exit $$status

ordered-own: ordered-gds
	@$(ORDERED_MAKE) own-checks $(ORDERED_OWN)

# 130 MHz grade
# The third revision's sources, with the grade's patches where it has any, laid
# out afresh by the same flow in a build of its own. The grade's functional
# constraints set the core period, and its settings file the rest.
GRADE := 130
GRADE_CONFIG := signoff/hdma_$(GRADE).toml
GRADE_SDC := constraints/hdma_$(GRADE)_func.sdc
GRADE_SOURCE := build/grade/src
GRADE_FLOW := build/grade/flow
GRADE_LAYOUT := $(GRADE_FLOW)/layout
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(GRADE_FLOW) RTL_FILES="$(addprefix $(GRADE_SOURCE)/,$(RTL_FILES))" \
    FUNC_SDC=$(GRADE_SDC) FLOW_GRADE=$(GRADE) EARLY_CONFIG=$(GRADE_CONFIG)

.PHONY: grade-source grade-function grade-model-check grade-place grade-equivalence grade-gds grade-views grade-views-copy
.PHONY: grade-checks grade-signoff

# Copy the third revision's sources and apply the grade's patches
grade-source: $(GRADE_SOURCE)/design.json

$(eval $(call source_stamp,grade_source,$(GRADE_PATCHES) $(GRADE_SDC) design.json scripts/eco_design.py))
$(GRADE_SOURCE)/design.json: $(ECO2_SOURCE)/design.json $(SUMS_DIR)/grade_source.sum
	@rm -rf $(GRADE_SOURCE)
	@mkdir -p $(GRADE_SOURCE)
	@cp -r $(ECO2_SOURCE)/rtl $(ECO2_SOURCE)/model $(ECO2_SOURCE)/tb $(GRADE_SOURCE)/
	@for patch in $(GRADE_PATCHES); do \
	    echo "Grade: applying $$patch to $(GRADE_SOURCE)"; \
	    patch -d $(GRADE_SOURCE) -p1 --batch --forward --no-backup-if-mismatch --quiet < $$patch \
	        || { rm -rf $(GRADE_SOURCE); exit 1; }; \
	done
	@python3 scripts/eco_design.py design.json $(GRADE_SOURCE) --sdc $(GRADE_SDC) > $@.new && mv $@.new $@

# Testbench, coverage and mutants of the grade, at its own period
grade-function: grade-source
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_BUILD)/grade_function

# Drain bound of the grade's model
grade-model-check: grade-source
	@BUILD_DIR=$(abspath build/grade/model) $(GRADE_SOURCE)/model/run_drain_check.sh

# The grade through placement, with its floorplan checks and early sign-off
grade-place: grade-source
	@$(GRADE_MAKE) place check-floorplan early

# The grade's placed netlist proved equal to its RTL
grade-equivalence: grade-source
	@$(GRADE_MAKE) equivalence

# The grade to GDS
grade-gds: grade-source
	@$(GRADE_MAKE) gds

# Hand-off views of the grade, read back and compared with its flat timing
grade-views: grade-gds
	@$(GRADE_MAKE) views views-cases views-compare views-compare-cases

# An abstract against the base's committed one, then each bad case
# $(call abstract_check,LEF,WORK)
ABSTRACT_CASES := $(sort $(wildcard tests/cases/abstract_*.sed))
define abstract_check
	@$(OWN_PYTHON) scripts/compare_lef.py $(1) views/base/hdma.lef
	@[ -n "$(ABSTRACT_CASES)" ] || { echo "Abstract cases: none found in tests/cases"; exit 1; }
	@missed=""; \
	for case in $(ABSTRACT_CASES); do \
	    name=$$(basename $$case .sed); \
	    work=$(2)/$$name; \
	    mkdir -p $$work; \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    sed -f $$case $(1) > $$work/hdma.lef; \
	    $(OWN_PYTHON) scripts/compare_lef.py $$work/hdma.lef views/base/hdma.lef > $$work/compare.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] && [ -n "$$expected" ] && grep -q "^FAIL abstract: .*$$expected" $$work/compare.log; then \
	        echo "Case $$case: $$(grep -m1 '^FAIL ' $$work/compare.log)"; \
	    else \
	        echo "Case $$case: not caught (exit $$status, '$$expected' expected), see $$work/compare.log"; \
	        missed="$$missed $$name"; \
	    fi; \
	done; \
	if [ -n "$$missed" ]; then echo "Abstract cases not caught:$$missed"; exit 1; fi; \
	echo "Abstract cases: all $(words $(ABSTRACT_CASES)) fail as they should"
endef

# The grade's abstract against the base's
GRADE_ABSTRACT := $(GRADE_FLOW)/views/hdma.lef
.PHONY: grade-abstract
grade-abstract: grade-views
	$(call abstract_check,$(GRADE_ABSTRACT),$(GRADE_FLOW)/views/work/cases)

grade-views-copy: grade-gds
	@$(GRADE_MAKE) views-copy VIEWS_COMMITTED=views/hdma_$(GRADE)

# Own checks of the grade's layout
GRADE_OWN = DESIGN_DEF=$(GRADE_LAYOUT)/12_final.def DESIGN_NETLIST=$(GRADE_LAYOUT)/12_final.v GDS=$(GRADE_LAYOUT)/12_final.gds \
    IR_REPORT=$(SIGNOFF_BUILD)/hdma_$(GRADE)/report.json DESIGN_JSON=$(GRADE_SOURCE)/design.json OWN_BUILD=build/grade/own
grade-checks: grade-gds
	@$(GRADE_MAKE) own-checks $(GRADE_OWN)

# Whole sign-off of the grade, after its views
grade-signoff: grade-gds
	@status=0; \
	$(MAKE) --no-print-directory grade-abstract || status=1; \
	$(MAKE) --no-print-directory grade-run || status=1; \
	$(MAKE) --no-print-directory grade-own || status=1; \
	exit $$status

.PHONY: grade-run grade-own
grade-run: grade-gds
	@status=0; \
	$(OWN_PYTHON) scripts/power_sources.py $(GRADE_LAYOUT)/12_final.def $(GRADE_CONFIG) --check || status=1; \
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) $(call release_option,hdma_130) || status=1; \
	exit $$status

grade-own: grade-gds
	@$(GRADE_MAKE) own-checks $(GRADE_OWN)

# Standby revision
# The third revision's sources with the standby patches, which stop the core
# clock at the root while the block rests, laid out afresh at the base's
# period on the base's die and pins.
STANDBY_CONFIG := signoff/hdma_standby.toml
STANDBY_SOURCE := build/standby/src
STANDBY_PATCHES := $(sort $(wildcard standby/*.patch))

.PHONY: standby-source standby-function standby-model-check

# Copy the third revision's sources and apply the standby patches
standby-source: $(STANDBY_SOURCE)/design.json

$(eval $(call source_stamp,standby_source,$(STANDBY_PATCHES) design.json scripts/eco_design.py))
$(STANDBY_SOURCE)/design.json: $(ECO2_SOURCE)/design.json $(SUMS_DIR)/standby_source.sum
	@rm -rf $(STANDBY_SOURCE)
	@mkdir -p $(STANDBY_SOURCE)
	@cp -r $(ECO2_SOURCE)/rtl $(ECO2_SOURCE)/model $(ECO2_SOURCE)/tb $(STANDBY_SOURCE)/
	@for patch in $(STANDBY_PATCHES); do \
	    echo "Standby: applying $$patch to $(STANDBY_SOURCE)"; \
	    patch -d $(STANDBY_SOURCE) -p1 --batch --forward --no-backup-if-mismatch --quiet < $$patch \
	        || { rm -rf $(STANDBY_SOURCE); exit 1; }; \
	done
	@python3 scripts/eco_design.py design.json $(STANDBY_SOURCE) > $@.new && mv $@.new $@

# Testbench, coverage and mutants of the standby revision
standby-function: standby-source
	signoff run $(STANDBY_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_BUILD)/standby_function

# Drain bound of the standby revision's model
standby-model-check: standby-source
	@BUILD_DIR=$(abspath build/standby/model) $(STANDBY_SOURCE)/model/run_drain_check.sh

# Layout of the standby revision, on the base's die and pins
STANDBY_FLOW := build/standby/flow
STANDBY_LAYOUT := $(STANDBY_FLOW)/layout
STANDBY_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(STANDBY_FLOW) RTL_FILES="$(addprefix $(STANDBY_SOURCE)/,$(RTL_FILES))" \
    FLOW_REVISION=standby EARLY_CONFIG=$(STANDBY_CONFIG)

.PHONY: standby-place standby-equivalence standby-gds

# The standby revision through placement, with its floorplan checks and early sign-off
standby-place: standby-source
	@$(STANDBY_MAKE) place check-floorplan early

# The standby revision's placed netlist proved equal to its RTL
standby-equivalence: standby-source
	@$(STANDBY_MAKE) equivalence

# The standby revision to GDS
standby-gds: standby-source
	@$(STANDBY_MAKE) gds

.PHONY: standby-views standby-abstract standby-views-copy standby-checks standby-signoff

# Hand-off views of the standby revision, read back and compared with its flat timing
standby-views: standby-gds
	@$(STANDBY_MAKE) views views-cases views-compare views-compare-cases

# The standby revision's abstract against the base's
STANDBY_ABSTRACT := $(STANDBY_FLOW)/views/hdma.lef
standby-abstract: standby-views
	$(call abstract_check,$(STANDBY_ABSTRACT),$(STANDBY_FLOW)/views/work/cases)

standby-views-copy: standby-gds
	@$(STANDBY_MAKE) views-copy VIEWS_COMMITTED=views/standby

# Own checks of the standby layout, its idle breakdown and both power targets
STANDBY_OWN = DESIGN_DEF=$(STANDBY_LAYOUT)/12_final.def DESIGN_NETLIST=$(STANDBY_LAYOUT)/12_final.v \
    GDS=$(STANDBY_LAYOUT)/12_final.gds IR_REPORT=$(SIGNOFF_BUILD)/hdma_standby/report.json \
    DESIGN_JSON=$(STANDBY_SOURCE)/design.json OWN_BUILD=build/standby/own
standby-checks: standby-gds
	@status=0; \
	$(STANDBY_MAKE) own-checks $(STANDBY_OWN) || status=1; \
	$(STANDBY_MAKE) own-cases $(STANDBY_OWN) OWN_CASES="$(sort $(wildcard tests/cases/own_*))" || status=1; \
	$(MAKE) --no-print-directory power-breakdown standby-power standby-power-cases $(STANDBY_OWN) || status=1; \
	exit $$status

# Whole sign-off of the standby revision, after its views
standby-signoff: standby-gds
	@status=0; \
	$(MAKE) --no-print-directory standby-abstract || status=1; \
	$(MAKE) --no-print-directory standby-run || status=1; \
	$(MAKE) --no-print-directory standby-checks || status=1; \
	exit $$status

.PHONY: standby-run
standby-run: standby-gds
	@status=0; \
	$(OWN_PYTHON) scripts/power_sources.py $(STANDBY_LAYOUT)/12_final.def $(STANDBY_CONFIG) --check || status=1; \
	signoff run $(STANDBY_CONFIG) -j $(SIGNOFF_CORES) $(call release_option,hdma_standby) || status=1; \
	exit $$status

# Antennas of every revision's GDS with diodes counted layer by layer, the
# three side by side, then the check's bad case on the base's GDS
ANTENNA_BASE = DESIGN_DEF=$(FINAL_DEF) GDS=$(FINAL_GDS)
antenna: eco2-gds
	@mkdir -p build/own
	@$(MAKE) --no-print-directory own-antenna $(ANTENNA_BASE) > build/own/antenna_base.log 2>&1 & base=$$!; \
	$(ECO_MAKE) own-antenna $(ECO_OWN) > build/own/antenna_eco.log 2>&1 & second=$$!; \
	$(ECO2_MAKE) own-antenna $(ECO2_OWN) > build/own/antenna_eco2.log 2>&1 & third=$$!; \
	status=0; \
	for revision in base:$$base:antenna_base second:$$second:antenna_eco third:$$third:antenna_eco2; do \
	    name=$${revision%%:*}; rest=$${revision#*:}; process=$${rest%%:*}; log=$${rest#*:}; \
	    wait $$process; result=$$?; [ $$result -eq 0 ] || status=1; \
	    echo "== antenna, $$name revision, exit $$result"; \
	    cat build/own/$$log.log; \
	done; \
	$(MAKE) --no-print-directory own-antenna-cases $(ANTENNA_BASE) || status=1; \
	exit $$status

# The base's views, sign-off run, and own checks with their bad cases
.PHONY: base-views base-run base-own
BASE_OWN = DESIGN_DEF=$(FINAL_DEF) DESIGN_NETLIST=$(LAYOUT_DIR)/12_final.v GDS=$(FINAL_GDS)
base-views: gds
	@$(MAKE) --no-print-directory views views-cases views-compare views-compare-cases

base-run: gds
	@status=0; \
	$(OWN_PYTHON) scripts/power_sources.py $(FINAL_DEF) $(SIGNOFF_CONFIG) --check || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(call release_option,hdma) || status=1; \
	exit $$status

base-own: gds
	@status=0; \
	$(MAKE) --no-print-directory own-checks $(BASE_OWN) || status=1; \
	$(MAKE) --no-print-directory own-cases $(BASE_OWN) || status=1; \
	exit $$status

# Whole sign-off of every design
# Each design is built to GDS and its views, then its sign-off run and its own
# checks follow. The layouts and views of the six designs are built side by
# side, and the sign-off runs go one at a time, newest design first and in this
# order whatever their verdicts, while the own checks of the designs already
# run go beside them.
SIGNOFF_STEPS := standby-gds:4 grade-gds:4 gds:4 eco-gds:4:gds eco2-gds:4:eco-gds ordered-gds:4:gds \
    standby-abstract:4:standby-gds grade-abstract:4:grade-gds base-views:4:gds eco-views:4:eco-gds eco2-views:4:eco2-gds \
    ordered-views:4:ordered-gds \
    ordered-run:$(SIGNOFF_CORES):ordered-views standby-run:$(SIGNOFF_CORES):~ordered-run+standby-abstract \
    grade-run:$(SIGNOFF_CORES):~standby-run+grade-abstract \
    base-run:$(SIGNOFF_CORES):~grade-run+base-views eco-run:$(SIGNOFF_CORES):~base-run+eco-views \
    eco2-run:$(SIGNOFF_CORES):~eco-run+eco2-views \
    ordered-own:3:~ordered-run standby-checks:3:~standby-run grade-own:3:~grade-run base-own:3:~base-run eco-own:3:~eco-run \
    eco2-own:3:~eco2-run

signoff:
	@$(MAKE) --no-print-directory eco-source eco2-source ordered-source grade-source standby-source
	@CHECK_LOGS=build/signoff_steps scripts/run_checks.sh $(SIGNOFF_STEPS)
