# Late change on the routed base layout
# Run in a build of its own: FLOW_BUILD names it, RTL_FILES the changed RTL,
# ECO_BASE the layout folder of the revision below and ECO_BASE_STAGE its final
# stage, whose files are read, never made here.

ECO_BASE ?= build/flow/layout
ECO_BASE_STAGE ?= 12_final
ECO_DIR := $(LAYOUT_DIR)
ECO_PATCH := $(ECO_DIR)/eco_patch.txt
ECO_DEF := $(ECO_DIR)/eco.def
ECO_GDS := $(ECO_DIR)/eco.gds
ECO_SETTING = $(shell echo 'source flow/settings.tcl; puts [join $$$(1)]' | tclsh)

.PHONY: eco-patch eco eco-stream eco-loops eco-proof

# Compute the patch from the base netlist to the new synthesis
eco-patch: $(ECO_PATCH)

$(eval $(call source_stamp,eco_patch,$(ECO_BASE)/$(ECO_BASE_STAGE).v $(ECO_BASE)/$(ECO_BASE_STAGE).def scripts/eco_patch.py flow/settings.tcl))
$(ECO_PATCH): $(SYNTH_DIR)/hdma.v $(SUMS_DIR)/eco_patch.sum
	@mkdir -p $(ECO_DIR)
	@echo "ECO: patch from $(ECO_BASE)/$(ECO_BASE_STAGE).v to $(SYNTH_DIR)/hdma.v"
	@python3 scripts/eco_patch.py --base $(ECO_BASE)/$(ECO_BASE_STAGE).v --base-def $(ECO_BASE)/$(ECO_BASE_STAGE).def --new $(SYNTH_DIR)/hdma.v \
	    $(foreach lib,$(call ECO_SETTING,slow_libs),--liberty $(lib)) \
	    --scan-twins $(call ECO_SETTING,scan_twins) --chains $(call ECO_SETTING,scan_chain_count) \
	    --scan-balance $(call ECO_SETTING,scan_balance) --patterns 4096 \
	    --patch $@.new --summary $(ECO_DIR)/eco_patch.rpt > $(ECO_DIR)/eco_patch.log 2>&1 \
	    || { tail -n 30 $(ECO_DIR)/eco_patch.log; exit 1; }
	@mv $@.new $@
	@grep -h "^Cells added: \|^  .* on leaf \|^Chain lengths" $(ECO_DIR)/eco_patch.rpt

# Apply the patch to a copy of the base database, then place, route and fill
eco: $(ECO_DIR)/eco.odb

$(eval $(call source_stamp,eco,$(ECO_BASE)/$(ECO_BASE_STAGE).odb flow/eco.tcl $(FLOW_ROUTE)))
$(ECO_DIR)/eco.odb: $(ECO_PATCH) $(SUMS_DIR)/eco.sum
	@mkdir -p $(ECO_DIR)
	@cp $(ECO_BASE)/$(ECO_BASE_STAGE).odb $(ECO_DIR)/base.odb
	@cp $(ECO_BASE)/$(ECO_BASE_STAGE).def $(ECO_DIR)/base.def
	@echo "Layout: eco, from $(ECO_BASE)/$(ECO_BASE_STAGE).odb"
	@LAYOUT_BUILD=$(ECO_DIR) ECO_PATCH=$(ECO_PATCH) \
	    $(LAYOUT) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -n 30 $(ECO_DIR)/eco.log; exit 1; }
	@grep -h "^ECO: [^u]\|^worst slack\|^tns\|^Design area" $(ECO_DIR)/eco.log

$(ECO_DEF): $(ECO_DIR)/eco.odb ;

# Stream the changed layout with the cells' and SRAMs' own layouts
eco-stream: $(ECO_GDS)

$(ECO_GDS): $(ECO_DEF) $(SUMS_DIR)/gds.sum
	@echo "GDS: $@"
	@eval $$(tclsh scripts/gds_inputs.tcl) && $(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_DEF) \
	    --tech "$$layout_tech" $$lef_args $$gds_args $$forbid_args --out $@ \
	    > $(ECO_DIR)/eco_gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/eco_gds.log; exit 1; }
	@grep "^GDS: " $(ECO_DIR)/eco_gds.log

# Time the one-cycle loops on the changed layout
eco-loops: $(ECO_DIR)/eco.odb flow/report_loops.tcl
	@LOOP_STAGE=eco LAYOUT_BUILD=$(ECO_DIR) $(LAYOUT) flow/report_loops.tcl > $(ECO_DIR)/eco_loops.log 2>&1 \
	    || { tail -n 30 $(ECO_DIR)/eco_loops.log; exit 1; }
	@python3 scripts/check_loops.py $(ECO_DIR)/eco_loops.rpt $(ECO_DIR)/eco.odb

# Prove the changed layout's netlist equal to the changed RTL
eco-proof: $(ECO_DIR)/eco.odb $(SYNTH_DIR)/hdma.v $(EQUIVALENCE_SCRIPT)
	@EQ_WORK=$(FLOW_BUILD) EQ_FILES="$(RTL_FILES)" EQ_NETLIST=layout/eco.v EQ_HINTS=synth/hints \
	    $(EQUIVALENCE)
