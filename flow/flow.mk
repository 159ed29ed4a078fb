# Synthesis and layout through detailed placement

include tools/tools.mk

FLOW_BUILD ?= build/flow
SYNTH_DIR := $(FLOW_BUILD)/synth
LAYOUT_DIR := $(FLOW_BUILD)/layout
UNITS_DIR := $(FLOW_BUILD)/units
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
OPENROAD ?= openroad -exit -no_init -threads 4
STD_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Functional constraints, and a grade's settings read after the block's own
# A grade's functional constraints set its core period and read hdma_func.sdc.
FUNC_SDC ?= constraints/hdma_func.sdc
FLOW_GRADE ?=
export FLOW_GRADE
FLOW_REVISION ?=
export FLOW_REVISION
FLOW_SDC := $(FUNC_SDC) $(filter-out $(FUNC_SDC),constraints/hdma_func.sdc) constraints/hdma_shift.sdc constraints/hdma_common.sdc
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(FLOW_SDC) $(if $(FLOW_GRADE),flow/grade_$(FLOW_GRADE).tcl) \
    $(if $(FLOW_REVISION),flow/revision_$(FLOW_REVISION).tcl)
PLACED_DEF := $(LAYOUT_DIR)/7_detail_place.def
PLACED_NETLIST := $(LAYOUT_DIR)/7_detail_place.v
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan_*.tcl)
FLOW_CASES := $(wildcard tests/cases/flow_*.tcl tests/cases/flow_*.sdc)

.PHONY: synth synth-units floorplan place loops check-floorplan equivalence early layout-image

# Stamp the sources of each step by their content
# A stamp is written again only when a checksum of its sources changes, so a
# checkout or a save that leaves every file's content as it was reruns nothing.
# Each make writes its checksum under a name of its own, since checks run side
# by side stamp the same sources.
SUMS_DIR := $(FLOW_BUILD)/sums

define source_stamp
$(SUMS_DIR)/$(1).sum: FORCE
	@mkdir -p $(SUMS_DIR)
	@sha256sum $(2) > $$@.new.$$$$$$$$ && if cmp -s $$@.new.$$$$$$$$ $$@; then rm -f $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; fi
endef

.PHONY: FORCE
FORCE:

# Synthesize the netlist
synth: $(SYNTH_DIR)/hdma.v

$(eval $(call source_stamp,synth,$(RTL_FILES) tools/synth.tcl $(FLOW_SDC)))
$(SYNTH_DIR)/hdma.v: $(SUMS_DIR)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	@echo "Synthesis: $(words $(RTL_FILES)) files into $@"
	@SYNTH_OUT=$(SYNTH_DIR) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	    $(SYNTHESIS) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^area\|^worst slack" $(SYNTH_DIR)/results.txt

# Count cells by unit at three block sizes
synth-units:
	@for bins in 8 16 32; do \
	    echo "Synthesis: BLOCK_BINS=$$bins, flat and by unit"; \
	    mkdir -p $(UNITS_DIR)/bins$$bins/flat $(UNITS_DIR)/bins$$bins/units; \
	    SYNTH_OUT=$(UNITS_DIR)/bins$$bins/flat SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	        SYNTH_PARAMETERS="BLOCK_BINS=$$bins" $(SYNTHESIS) > $(UNITS_DIR)/bins$$bins/flat/synth.log 2>&1 || exit 1; \
	    SYNTH_OUT=$(UNITS_DIR)/bins$$bins/units SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	        SYNTH_PARAMETERS="BLOCK_BINS=$$bins" SYNTH_KEEP_UNITS=1 $(SYNTHESIS) > $(UNITS_DIR)/bins$$bins/units/synth.log 2>&1 || exit 1; \
	    grep -h "^cells\|^registers\|^area\|^worst slack" $(UNITS_DIR)/bins$$bins/flat/results.txt; \
	    UNIT_LIBERTY=$(STD_LIBERTY) $(UNIT_CELLS) $(UNITS_DIR)/bins$$bins/units/hdma.v hdma \
	        | tee $(UNITS_DIR)/bins$$bins/units.txt; \
	done

# Run a layout stage from the database of the one before
define run_stage
	@mkdir -p $(LAYOUT_DIR)
	@echo "Layout: $(1)"
	@LAYOUT_BUILD=$(LAYOUT_DIR) LAYOUT_NETLIST=$(SYNTH_DIR)/hdma.v \
	    $(LAYOUT) flow/$(2).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/$(1).log; exit 1; }
	@grep -h "^Floorplan: core\|^Scan: \|^Pins: \|^Supplies: \|^Macros: \|^Constraints: \|^worst slack\|^wns\|^tns\|^Design area" $(LAYOUT_DIR)/$(1).log || true
endef

$(eval $(call source_stamp,1_floorplan,flow/floorplan.tcl $(FLOW_COMMON)))
$(LAYOUT_DIR)/1_floorplan.odb: $(SYNTH_DIR)/hdma.v $(SUMS_DIR)/1_floorplan.sum
	$(call run_stage,1_floorplan,floorplan)

$(eval $(call source_stamp,2_scan_replace,flow/scan_replace.tcl $(FLOW_COMMON)))
$(LAYOUT_DIR)/2_scan_replace.odb: $(LAYOUT_DIR)/1_floorplan.odb $(SUMS_DIR)/2_scan_replace.sum
	$(call run_stage,2_scan_replace,scan_replace)

$(eval $(call source_stamp,3_pins,flow/pins.tcl $(FLOW_COMMON)))
$(LAYOUT_DIR)/3_pins.odb: $(LAYOUT_DIR)/2_scan_replace.odb $(SUMS_DIR)/3_pins.sum
	$(call run_stage,3_pins,pins)

$(eval $(call source_stamp,4_pdn,flow/pdn.tcl $(FLOW_COMMON)))
$(LAYOUT_DIR)/4_pdn.odb: $(LAYOUT_DIR)/3_pins.odb $(SUMS_DIR)/4_pdn.sum
	$(call run_stage,4_pdn,pdn)

# A revision laid out afresh may read more scripts at these stages.
REVISION_PLACE := $(if $(FLOW_REVISION),flow/place_standby.tcl flow/spares.tcl)
REVISION_CTS := $(if $(FLOW_REVISION),flow/cts_standby.tcl)
$(eval $(call source_stamp,5_global_place,flow/global_place.tcl $(REVISION_PLACE) $(FLOW_COMMON)))
$(LAYOUT_DIR)/5_global_place.odb: $(LAYOUT_DIR)/4_pdn.odb $(SUMS_DIR)/5_global_place.sum
	$(call run_stage,5_global_place,global_place)

$(eval $(call source_stamp,6_scan_stitch,flow/scan_stitch.tcl $(FLOW_COMMON)))
$(LAYOUT_DIR)/6_scan_stitch.odb: $(LAYOUT_DIR)/5_global_place.odb $(SUMS_DIR)/6_scan_stitch.sum
	$(call run_stage,6_scan_stitch,scan_stitch)

$(eval $(call source_stamp,7_detail_place,flow/detail_place.tcl $(FLOW_COMMON)))
$(LAYOUT_DIR)/7_detail_place.odb: $(LAYOUT_DIR)/6_scan_stitch.odb $(SUMS_DIR)/7_detail_place.sum
	$(call run_stage,7_detail_place,detail_place)

$(PLACED_DEF) $(PLACED_NETLIST): $(LAYOUT_DIR)/7_detail_place.odb

floorplan: $(LAYOUT_DIR)/4_pdn.odb

place: $(LAYOUT_DIR)/7_detail_place.odb $(LAYOUT_DIR)/modes.done

# Read both modes' constraints on the placed design
$(LAYOUT_DIR)/modes.done: $(LAYOUT_DIR)/7_detail_place.odb flow/check_mode.tcl $(FLOW_COMMON)
	@for mode in func shift; do \
	    echo "Layout: constraints of $$mode"; \
	    sdc=constraints/hdma_$$mode.sdc; [ $$mode = func ] && sdc=$(FUNC_SDC); \
	    LAYOUT_BUILD=$(LAYOUT_DIR) LAYOUT_SDC=$$sdc \
	        $(LAYOUT) flow/check_mode.tcl > $(LAYOUT_DIR)/check_$$mode.log 2>&1 \
	        || { tail -n 30 $(LAYOUT_DIR)/check_$$mode.log; exit 1; }; \
	done
	@touch $@

# Report the one-cycle loops on the placed design
loops: $(LAYOUT_DIR)/7_detail_place.odb flow/report_loops.tcl
	@LAYOUT_BUILD=$(LAYOUT_DIR) $(LAYOUT) flow/report_loops.tcl > $(LAYOUT_DIR)/loops.log 2>&1 \
	    || { tail -n 30 $(LAYOUT_DIR)/loops.log; exit 1; }
	@grep -h "^Loops: " $(LAYOUT_DIR)/loops.log

# Check floorplan and scan targets, then see each bad case fail
# The flow_ cases hold the placed design's own checks to the same test.
check-floorplan: $(PLACED_DEF) $(LAYOUT_DIR)/7_detail_place.odb
	@CHECK_DEF=$(PLACED_DEF) $(OPENROAD) scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_floorplan.log 2>&1; \
	    status=$$?; grep -v "^\[INFO ODB\|^\[WARNING ODB" $(LAYOUT_DIR)/check_floorplan.log; exit $$status
	@for case in $(FLOORPLAN_CASES); do \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    CHECK_CASE=$$case CHECK_DEF=$(PLACED_DEF) $(OPENROAD) scripts/check_floorplan.tcl > $(LAYOUT_DIR)/$$(basename $$case .tcl).log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "^FAIL $$expected:" $(LAYOUT_DIR)/$$(basename $$case .tcl).log; then \
	        echo "Case $$case: fails $$expected as it should"; \
	    else \
	        echo "Case $$case: not caught (exit $$status, $$expected expected to fail)"; exit 1; \
	    fi; \
	done
	@for case in $(FLOW_CASES); do \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    log=$(LAYOUT_DIR)/$$(basename $$case | tr . _).log; \
	    case $$case in \
	        *.sdc) LAYOUT_BUILD=$(LAYOUT_DIR) LAYOUT_SDC=$$case $(LAYOUT) flow/check_mode.tcl > $$log 2>&1 ;; \
	        *) LAYOUT_BUILD=$(LAYOUT_DIR) LAYOUT_CASE=$$case $(LAYOUT) flow/check_mode.tcl > $$log 2>&1 ;; \
	    esac; \
	    status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "ERROR $$expected" $$log; then \
	        echo "Case $$case: stops the flow with $$expected as it should"; \
	    else \
	        echo "Case $$case: not caught (exit $$status, $$expected expected)"; exit 1; \
	    fi; \
	done

# Prove the placed netlist equal to the RTL, scan held off
equivalence: $(PLACED_NETLIST) $(SYNTH_DIR)/hdma.v $(EQUIVALENCE_SCRIPT)
	@EQ_WORK=$(FLOW_BUILD) EQ_FILES="$(RTL_FILES)" EQ_NETLIST=layout/7_detail_place.v EQ_HINTS=synth/hints \
	    $(EQUIVALENCE)

# Judge constraints and taps of the placed design
EARLY_CONFIG ?= signoff/hdma.toml
early: $(PLACED_DEF)
	signoff run $(EARLY_CONFIG) --early $(PLACED_DEF)

# Draw the placed design
layout-image: $(LAYOUT_DIR)/placed.png

$(LAYOUT_DIR)/placed.png: $(PLACED_DEF) scripts/layout_image.tcl
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PLACED_DEF) IMAGE_PNG=$@ $(OPENROAD) scripts/layout_image.tcl > $(LAYOUT_DIR)/image.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR)/image.log; exit 1; }
	@echo "Image: $@"

# Clock tree, routing and the final layout
FLOW_ROUTE := $(FLOW_COMMON) flow/reports.tcl

$(eval $(call source_stamp,8_cts,flow/cts.tcl $(REVISION_CTS) $(FLOW_ROUTE)))
$(LAYOUT_DIR)/8_cts.odb: $(LAYOUT_DIR)/7_detail_place.odb $(SUMS_DIR)/8_cts.sum
	$(call run_stage,8_cts,cts)

$(eval $(call source_stamp,9_global_route,flow/global_route.tcl $(FLOW_ROUTE)))
$(LAYOUT_DIR)/9_global_route.odb: $(LAYOUT_DIR)/8_cts.odb $(SUMS_DIR)/9_global_route.sum
	$(call run_stage,9_global_route,global_route)

$(eval $(call source_stamp,10_detail_route,flow/detail_route.tcl $(FLOW_ROUTE)))
$(LAYOUT_DIR)/10_detail_route.odb: $(LAYOUT_DIR)/9_global_route.odb $(SUMS_DIR)/10_detail_route.sum
	$(call run_stage,10_detail_route,detail_route)

$(eval $(call source_stamp,11_fill,flow/fill.tcl $(FLOW_ROUTE)))
$(LAYOUT_DIR)/11_fill.odb: $(LAYOUT_DIR)/10_detail_route.odb $(SUMS_DIR)/11_fill.sum
	$(call run_stage,11_fill,fill)

$(eval $(call source_stamp,12_final,flow/final.tcl $(FLOW_ROUTE)))
$(LAYOUT_DIR)/12_final.odb: $(LAYOUT_DIR)/11_fill.odb $(SUMS_DIR)/12_final.sum
	$(call run_stage,12_final,final)

FINAL_DEF := $(LAYOUT_DIR)/12_final.def
FINAL_GDS := $(LAYOUT_DIR)/12_final.gds
$(FINAL_DEF): $(LAYOUT_DIR)/12_final.odb ;

# Stream the routed DEF with the cells' and SRAMs' own layouts
$(eval $(call source_stamp,gds,scripts/merge_gds.py scripts/gds_inputs.tcl flow/settings.tcl))
$(FINAL_GDS): $(FINAL_DEF) $(SUMS_DIR)/gds.sum
	@echo "GDS: $@"
	@eval $$(tclsh scripts/gds_inputs.tcl) && $(PYTHON_EXE) scripts/merge_gds.py --def $(FINAL_DEF) \
	    --tech "$$layout_tech" $$lef_args $$gds_args $$forbid_args --out $@ \
	    > $(LAYOUT_DIR)/12_final_gds.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/12_final_gds.log; exit 1; }
	@grep "^GDS: " $(LAYOUT_DIR)/12_final_gds.log

# Draw the routed design
$(LAYOUT_DIR)/routed.png: $(FINAL_DEF) scripts/layout_image.tcl
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FINAL_DEF) IMAGE_PNG=$@ IMAGE_WIDTH=800 $(OPENROAD) scripts/layout_image.tcl > $(LAYOUT_DIR)/routed_image.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR)/routed_image.log; exit 1; }
	@echo "Image: $@"

.PHONY: cts route final gds routed-image
cts: $(LAYOUT_DIR)/8_cts.odb
route: $(LAYOUT_DIR)/10_detail_route.odb
final: $(LAYOUT_DIR)/12_final.odb
gds: $(FINAL_GDS)
routed-image: $(LAYOUT_DIR)/routed.png

# Hand-off views of the final layout
# The late change's build names its own stage and GDS.
VIEW_STAGE ?= 12_final
VIEW_GDS ?= $(FINAL_GDS)
VIEW_ODB := $(LAYOUT_DIR)/$(VIEW_STAGE).odb
VIEWS_DIR := $(FLOW_BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/hdma_$(corner).lib $(VIEWS_DIR)/hdma_shift_$(corner).lib)
VIEW_FILES := $(VIEWS_DIR)/hdma.gds $(VIEWS_DIR)/hdma.lef $(VIEWS_DIR)/hdma.v $(VIEWS_DIR)/hdma_pg.v $(VIEW_MODELS) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/hdma_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/hdma_$(mode).sdc)
VIEW_SCRIPTS := flow/views.tcl flow/common.tcl flow/settings.tcl
VIEWS_CASES := $(sort $(wildcard tests/cases/views_*.sed))

.PHONY: views views-cases views-copy
.SECONDARY: $(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/$(mode).sdc)
views: $(VIEWS_WORK)/check.done

# Run one session of the layout tool on the final layout
define run_view
	@mkdir -p $(VIEWS_WORK)
	@echo "Views: $(1)"
	@LAYOUT_BUILD=$(LAYOUT_DIR) VIEWS_BUILD=$(VIEWS_DIR) VIEW_STAGE=$(VIEW_STAGE) $(2) \
	    $(LAYOUT) flow/views.tcl > $(VIEWS_WORK)/$(3).log 2>&1 || { tail -n 30 $(VIEWS_WORK)/$(3).log; exit 1; }
	@grep -h "^Views: \|^worst slack\|^\[WARNING" $(VIEWS_WORK)/$(3).log || true
endef

# Take the writing tool's own stamp out of the committed kinds of view
# A SPEF keeps its header, whose VERSION line the format needs.
define strip_writer
	@sed -i '/generated-by: /d' $(1)
endef

# Copy the constraints with the files they read inlined and no input drive
# The views take no driving cell, so that no arc of a timing model counts the clock port's.
define inline_sdc
	@mkdir -p $(VIEWS_WORK)
	@sed -e '/^source constraints\/hdma_func.sdc$$/{r constraints/hdma_func.sdc' -e 'd}' $< \
	    | sed -e '/^source constraints\/hdma_common.sdc$$/{r constraints/hdma_common.sdc' -e 'd}' | sed '/set_driving_cell/d' > $@
	@if grep -q "set_driving_cell\|hdma_common" $@ || ! grep -q "^set_load" $@; then \
	    echo "Views: $@ still drives its inputs or lacks the common constraints"; rm -f $@; exit 1; fi
	@echo "Views: $@ from $< without set_driving_cell"
endef
$(VIEWS_WORK)/func.sdc: $(FUNC_SDC) constraints/hdma_func.sdc constraints/hdma_common.sdc
	$(inline_sdc)
$(VIEWS_WORK)/shift.sdc: constraints/hdma_shift.sdc constraints/hdma_common.sdc
	$(inline_sdc)

# Write one corner's timing model and parasitics in a session of its own
# With several corners loaded the fast model takes the slow corner's delays.
$(VIEWS_DIR)/hdma_%.lib $(VIEWS_DIR)/hdma_%.spef: $(VIEW_ODB) $(VIEW_SCRIPTS) $(VIEWS_WORK)/func.sdc
	$(call run_view,timing model and parasitics at the $* corner,VIEW=timing VIEW_MODE=func VIEW_CORNER=$* LAYOUT_SDC=$(VIEWS_WORK)/func.sdc,timing_$*)
	$(call strip_writer,$(VIEWS_DIR)/hdma_$*.lib)

# Write one corner's shift model on that corner's parasitics
# The rule names its targets: as a plain pattern it lost to the one above
# whenever the corner's SPEF was not built yet, which took shift_slow for a
# functional corner.
VIEW_SHIFT_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/hdma_shift_$(corner).lib)
$(VIEW_SHIFT_LIBS): $(VIEWS_DIR)/hdma_shift_%.lib: $(VIEW_ODB) $(VIEW_SCRIPTS) $(VIEWS_WORK)/shift.sdc $(VIEWS_DIR)/hdma_%.spef
	$(call run_view,shift timing model at the $* corner,VIEW=timing VIEW_MODE=shift VIEW_CORNER=$* LAYOUT_SDC=$(VIEWS_WORK)/shift.sdc,timing_shift_$*)
	$(call strip_writer,$@)

# Write each mode's constraints after the tree
$(VIEWS_DIR)/hdma_%.sdc: $(VIEW_ODB) $(VIEW_SCRIPTS) $(VIEWS_WORK)/%.sdc
	$(call run_view,constraints of $*,VIEW=constraints VIEW_MODE=$* LAYOUT_SDC=$(VIEWS_WORK)/$*.sdc,constraints_$*)
	$(call strip_writer,$(VIEWS_DIR)/hdma_$*.sdc)

# Write the abstract and both netlists
$(VIEWS_DIR)/hdma.lef $(VIEWS_DIR)/hdma.v $(VIEWS_DIR)/hdma_pg.v &: $(VIEW_ODB) $(VIEW_SCRIPTS)
	$(call run_view,abstract and netlists,VIEW=abstract,abstract)
	$(call strip_writer,$(VIEWS_DIR)/hdma.lef $(VIEWS_DIR)/hdma.v $(VIEWS_DIR)/hdma_pg.v)

# Copy the streamed layout
$(VIEWS_DIR)/hdma.gds: $(VIEW_GDS)
	@mkdir -p $(VIEWS_DIR)
	@cp $< $@
	@echo "Views: copied $< to $@"

# Read every view back without the kit's libraries
$(VIEWS_WORK)/check.done: $(VIEW_FILES) $(LAYOUT_DIR)/$(VIEW_STAGE).def
	@echo "Views: read-back of every view"
	@LAYOUT_BUILD=$(LAYOUT_DIR) VIEWS_BUILD=$(VIEWS_DIR) VIEW_STAGE=$(VIEW_STAGE) VIEW=check $(LAYOUT) flow/views.tcl > $(VIEWS_WORK)/check.log 2>&1; \
	    status=$$?; grep -h "^Views: \|^FAIL \|ERROR" $(VIEWS_WORK)/check.log; \
	    [ $$status -eq 0 ] || echo "Views: read-back failed, see $(VIEWS_WORK)/check.log"; exit $$status
	@touch $@

# Copy the abstract and the timing models into the revision's committed folder
VIEWS_COMMITTED ?= views/base
views-copy: $(VIEWS_WORK)/check.done
	@mkdir -p $(VIEWS_COMMITTED)
	@cp $(VIEWS_DIR)/hdma.lef $(VIEW_MODELS) $(VIEWS_COMMITTED)/
	@echo "Views: copied the abstract and $(words $(VIEW_MODELS)) timing models into $(VIEWS_COMMITTED)"

# See the read-back fail on each bad view
# A case is a sed script that spoils the view named on its view line.
views-cases: $(VIEWS_WORK)/check.done
	@[ -n "$(VIEWS_CASES)" ] || { echo "Views cases: none found in tests/cases"; exit 1; }
	@missed=""; \
	for case in $(VIEWS_CASES); do \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    file=$$(sed -n 's/^# view: //p' $$case); \
	    work=$(VIEWS_WORK)/cases/$$(basename $$case .sed); \
	    rm -rf $$work; mkdir -p $$work; \
	    for view in $(VIEW_FILES); do ln -s $(abspath $(VIEWS_DIR))/$$(basename $$view) $$work/; done; \
	    rm -f $$work/$$file; \
	    sed -f $$case $(VIEWS_DIR)/$$file > $$work/$$file; \
	    if [ -z "$$expected" ] || [ -z "$$file" ] || cmp -s $(VIEWS_DIR)/$$file $$work/$$file; then \
	        echo "Case $$case: spoils nothing or names no view and expectation"; missed="$$missed $$case"; continue; \
	    fi; \
	    LAYOUT_BUILD=$(LAYOUT_DIR) VIEWS_BUILD=$$work VIEW_STAGE=$(VIEW_STAGE) VIEW=check $(LAYOUT) flow/views.tcl > $$work/check.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "^FAIL $$expected:" $$work/check.log; then \
	        echo "Case $$case: $$(grep -m1 "^FAIL $$expected:" $$work/check.log)"; \
	    else \
	        echo "Case $$case: not caught (exit $$status, $$expected expected), see $$work/check.log"; \
	        missed="$$missed $$case"; \
	    fi; \
	done; \
	if [ -n "$$missed" ]; then echo "Views cases not caught:$$missed"; exit 1; fi; \
	echo "Views cases: all $(words $(VIEWS_CASES)) fail as they should"

# Compare each mode's timing model at each corner with the flat netlist on its parasitics
# A port missing or timed on one side only fails, as does a model more than
# 5 ps optimistic or 50 ps pessimistic against the flat block.
COMPARE_SCRIPT := scripts/compare_views.tcl
COMPARE_CASES := $(sort $(wildcard tests/cases/compare_views_*.sed))

.PHONY: views-compare views-compare-cases
views-compare: $(VIEWS_WORK)/check.done $(COMPARE_SCRIPT)
	@status=0; \
	for mode in $(VIEW_MODES); do \
	    for corner in $(VIEW_CORNERS); do \
	        VIEWS_BUILD=$(VIEWS_DIR) VIEW_MODE=$$mode VIEW_CORNER=$$corner COMPARE_CORRECTION=on \
	            $(VIEW_TIMER) -no_splash $(COMPARE_SCRIPT) || status=1; \
	    done; \
	done; \
	exit $$status

# See the comparison catch each spoiled timing model
# A case is a sed script on the model named on its view line. Its expect line
# gives a fault kind, or a port, a check and the least difference in ns with
# its sign, which the comparison must then fail on. A wrapper line
# "uncorrected" leaves the block's derate off the model's delays, and the
# model may then stay as it is.
# These cases are not named views_*, because the read-back passes them.
views-compare-cases: $(VIEWS_WORK)/check.done $(COMPARE_SCRIPT)
	@[ -n "$(COMPARE_CASES)" ] || { echo "Compare cases: none found in tests/cases"; exit 1; }
	@missed=""; \
	for case in $(COMPARE_CASES); do \
	    file=$$(sed -n 's/^# view: //p' $$case); \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    wrapper=$$(sed -n 's/^# wrapper: //p' $$case); \
	    corner=$$(echo "$$file" | sed -n 's/^hdma_\(shift_\)\{0,1\}\([a-z]*\)\.lib$$/\2/p'); \
	    mode=func; case "$$file" in hdma_shift_*) mode=shift ;; esac; \
	    work=$(VIEWS_WORK)/cases/$$(basename $$case .sed); \
	    rm -rf $$work; mkdir -p $$work/work; \
	    for view in hdma.v hdma.lef hdma_$$corner.spef; do ln -s $(abspath $(VIEWS_DIR))/$$view $$work/; done; \
	    ln -s $(abspath $(VIEWS_WORK))/$$mode.sdc $$work/work/; \
	    [ -n "$$corner" ] && sed -f $$case $(VIEWS_DIR)/$$file > $$work/$$file; \
	    correction=on; spoiled=no; \
	    [ -n "$$corner" ] && ! cmp -s $(VIEWS_DIR)/$$file $$work/$$file && spoiled=yes; \
	    case "$$wrapper" in uncorrected) correction=off; spoiled=yes ;; "") ;; *) spoiled=no ;; esac; \
	    if [ -z "$$corner" ] || [ -z "$$expected" ] || [ $$spoiled = no ]; then \
	        echo "Case $$case: spoils no timing model or wrapper, or names no expectation"; missed="$$missed $$case"; continue; \
	    fi; \
	    VIEWS_BUILD=$$work VIEW_MODE=$$mode VIEW_CORNER=$$corner COMPARE_CORRECTION=$$correction \
	        $(VIEW_TIMER) -no_splash $(COMPARE_SCRIPT) > $$work/compare.log 2>&1; \
	    status=$$?; \
	    case "$$expected" in \
	        FAIL*) shown=$$(grep -m1 "^$$expected:" $$work/compare.log); \
	            [ $$status -ne 0 ] && [ -n "$$shown" ]; caught=$$? ;; \
	        *) shown=$$(echo "$$expected" | awk 'NR == FNR { port = $$1; check = $$2; least = $$3; next } \
	                $$1 == port && $$3 == check && $$6 * least > 0 && $$6 * $$6 >= least * least' - $$work/work/compare/compare_$${mode}_$$corner.txt); \
	            failed=$$(grep -F "FAIL " $$work/compare.log | grep -m1 -F ": $$(echo "$$expected" | awk '{ print $$1, $$2 }'),"); \
	            [ $$status -ne 0 ] && [ -n "$$shown" ] && [ -n "$$failed" ]; caught=$$? ;; \
	    esac; \
	    if [ $$caught -eq 0 ]; then \
	        echo "Case $$case: $$shown" | tr -s ' '; \
	    else \
	        echo "Case $$case: not caught (exit $$status, $$expected expected), see $$work/compare.log"; \
	        missed="$$missed $$case"; \
	    fi; \
	done; \
	if [ -n "$$missed" ]; then echo "Compare cases not caught:$$missed"; exit 1; fi; \
	echo "Compare cases: all $(words $(COMPARE_CASES)) caught"
