# Own checks of the targets that sign-off does not measure

OWN_BUILD ?= build/own
DESIGN_DEF ?= $(PLACED_DEF)
DESIGN_NETLIST ?= $(PLACED_NETLIST)
DESIGN_JSON ?= design.json
DESIGN_STAGE = $(basename $(notdir $(DESIGN_DEF)))
GDS ?= $(LAYOUT_DIR)/$(DESIGN_STAGE).gds
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
OWN_WORK = $(OWN_BUILD)/$(DESIGN_STAGE)
OWN_PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
# A case named own_clock_standby_* edits the standby's always-on branch, so it runs on that layout alone
OWN_CASES ?= $(filter-out tests/cases/own_clock_standby_%,$(sort $(wildcard tests/cases/own_*)))
OWN_CHECKS := scan xcheck clock utilization power gating loops topmetal2 ir-share
# Sign-off's report of the same layout, and the block's share of the 3% IR limit
# (the chip's grid between its bumps and the block's pins takes the other 2%)
IR_REPORT ?= build/signoff/hdma/report.json
IR_SHARE_PCT := 1.0
OWN_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
OWN_FILTER := grep -v "^\[INFO ODB\|^\[WARNING ODB\|^\[INFO ORD-0030\|^OpenROAD \|^Features included\|^This program is licensed\|^Components of this program"

.PHONY: own-checks own-cases $(addprefix own-,$(OWN_CHECKS)) own-activity own-gds own-antenna own-antenna-cases

# Run every own check, then fail if any failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    echo "== own-$$check on $(DESIGN_STAGE)"; \
	    start=$$(date +%s); \
	    $(OWN_MAKE) own-$$check || failed="$$failed $$check"; \
	    echo "== own-$$check took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "Own checks failed:$$failed"; exit 1; fi; \
	echo "Own checks: all $(words $(OWN_CHECKS)) passed on $(DESIGN_STAGE)"

# Shift a pattern through the eight scan chains of the netlist
own-scan:
	@$(OWN_PYTHON) tools/netlist_sim.py scan --netlist $(DESIGN_NETLIST) --chains $(SCAN_CHAINS) --work $(OWN_WORK)/scan

# Look for unknown outputs after reset in the RTL and the netlist
own-xcheck:
	@$(OWN_PYTHON) tools/netlist_sim.py xcheck --design $(DESIGN_JSON) --netlist $(DESIGN_NETLIST) --work $(OWN_WORK)/xcheck

# Measure clock skew and insertion delay at the slow corner
own-clock:
	@mkdir -p $(OWN_WORK)
	@DESIGN_DEF=$(DESIGN_DEF) OWN_WORK=$(OWN_WORK) $(OPENROAD) scripts/check_clock.tcl > $(OWN_WORK)/clock.log 2>&1; \
	    status=$$?; $(OWN_FILTER) $(OWN_WORK)/clock.log; exit $$status

# Measure utilization from the DEF
own-utilization:
	@$(OWN_PYTHON) scripts/check_utilization.py $(DESIGN_DEF)

# Dump the workload's load and idle windows from the netlist
# These targets name no design file as a prerequisite, so that they never start the flow.
own-activity:
	@$(OWN_PYTHON) tools/netlist_sim.py activity --design $(DESIGN_JSON) --netlist $(DESIGN_NETLIST) --work $(OWN_WORK)/power

# Compare idle with load power
own-power: own-activity
	@DESIGN_DEF=$(DESIGN_DEF) OWN_WORK=$(OWN_WORK) OWN_ACTIVITY=$(OWN_WORK)/power $(OPENROAD) scripts/check_power.tcl > $(OWN_WORK)/power.log 2>&1; \
	    status=$$?; $(OWN_FILTER) $(OWN_WORK)/power.log; exit $$status

# Count the flops behind clock gates in the netlist
own-gating:
	@mkdir -p $(OWN_WORK)
	@DESIGN_NETLIST=$(DESIGN_NETLIST) OWN_WORK=$(OWN_WORK) $(OPENROAD) scripts/check_gating.tcl > $(OWN_WORK)/gating.log 2>&1; \
	    status=$$?; $(OWN_FILTER) $(OWN_WORK)/gating.log; exit $$status

# Time the one-cycle loops of the design's stage with the flow's own report
# The placed database is held as it is, so that this check never reruns the flow.
own-loops:
	@$(OWN_PYTHON) scripts/check_loops.py --stage $(DESIGN_DEF) $(LAYOUT_DIR)/$(DESIGN_STAGE).odb
	@LOOP_STAGE=$(DESIGN_STAGE) $(OWN_MAKE) -o $(LAYOUT_DIR)/7_detail_place.odb loops
	@$(OWN_PYTHON) scripts/check_loops.py $(LAYOUT_DIR)/$(DESIGN_STAGE)_loops.rpt $(LAYOUT_DIR)/$(DESIGN_STAGE).odb

# Hold the IR drop of each rail to the block's share
own-ir-share:
	@$(OWN_PYTHON) scripts/check_ir_share.py $(IR_REPORT) --def $(DESIGN_DEF) --share $(IR_SHARE_PCT)

# Look for TopMetal2 in the GDS
own-topmetal2:
	@$(KLAYOUT_PYTHON) scripts/check_topmetal2.py $(GDS)

# Stream the DEF to GDS, for a design that has no GDS of its own yet
own-gds:
	@mkdir -p $(OWN_WORK)
	@$(KLAYOUT_PYTHON) scripts/def_to_gds.py $(DESIGN_DEF) $(OWN_WORK)/$(DESIGN_STAGE).gds

# Check the antennas of the GDS with diodes counted layer by layer
# It takes about 14 minutes, so own-checks leaves it out.
ANTENNA_CASES := $(sort $(wildcard tests/cases/antenna_*.py))
own-antenna:
	@$(OWN_PYTHON) scripts/check_antenna.py $(GDS) --work $(OWN_WORK)/antenna

# See the antenna check fail on each small layout that a case draws
own-antenna-cases:
	@[ -n "$(ANTENNA_CASES)" ] || { echo "Antenna cases: none found in tests/cases"; exit 1; }
	@missed=""; \
	for case in $(ANTENNA_CASES); do \
	    name=$$(basename $$case .py); \
	    work=$(OWN_WORK)/cases/$$name; \
	    mkdir -p $$work; \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    $(KLAYOUT_PYTHON) $$case $(GDS) $$work/case.gds > $$work/case.log 2>&1 \
	        && $(OWN_PYTHON) scripts/check_antenna.py $$work/case.gds --top probe --work $$work >> $$work/case.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] && [ -n "$$expected" ] && grep -q "^FAIL antenna: $$expected," $$work/case.log; then \
	        echo "Case $$case: $$(grep -m1 "^FAIL antenna: $$expected," $$work/case.log)"; \
	    else \
	        echo "Case $$case: not caught (exit $$status, '$$expected' expected), see $$work/case.log"; \
	        missed="$$missed $$name"; \
	    fi; \
	done; \
	if [ -n "$$missed" ]; then echo "Antenna cases not caught:$$missed"; exit 1; fi; \
	echo "Antenna cases: all $(words $(ANTENNA_CASES)) fail as they should"

# See each own check fail on its bad inputs
# A TopMetal2 case edits the design's GDS, or the DEF streamed to GDS where there is none yet.
OWN_CASE_GDS = $(if $(wildcard $(GDS)),$(GDS),$(OWN_WORK)/$(DESIGN_STAGE).gds)

# own-clock extracts the unchanged layout first, for the clock and power cases to read.
own-cases: own-activity own-clock $(if $(wildcard $(GDS)),,own-gds)
	@mkdir -p $(OWN_WORK)/cases
	@missed=""; \
	for case in $(OWN_CASES); do \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    name=$$(basename $$case); \
	    log=$(OWN_WORK)/cases/$$name.log; \
	    case $$name in \
	        own_scan_*) $(OWN_PYTHON) tools/netlist_sim.py scan --netlist $(DESIGN_NETLIST) --chains $(SCAN_CHAINS) \
	            --work $(OWN_WORK)/cases/$$name --case $$case > $$log 2>&1 ;; \
	        own_xcheck_*) $(OWN_PYTHON) tools/netlist_sim.py xcheck --design $(DESIGN_JSON) --netlist $(DESIGN_NETLIST) \
	            --work $(OWN_WORK)/cases/$$name --case $$case > $$log 2>&1 ;; \
	        own_clock_*) OWN_CASE=$$case DESIGN_DEF=$(DESIGN_DEF) OWN_WORK=$(OWN_WORK) \
	            $(OPENROAD) scripts/check_clock.tcl > $$log 2>&1 ;; \
	        own_utilization_*) $(OWN_PYTHON) scripts/check_utilization.py $(DESIGN_DEF) --case $$case > $$log 2>&1 ;; \
	        own_power_*) OWN_CASE=$$case DESIGN_DEF=$(DESIGN_DEF) OWN_WORK=$(OWN_WORK) OWN_ACTIVITY=$(OWN_WORK)/power \
	            $(OPENROAD) scripts/check_power.tcl > $$log 2>&1 ;; \
	        own_gating_*) OWN_CASE=$$case DESIGN_NETLIST=$(DESIGN_NETLIST) OWN_WORK=$(OWN_WORK) \
	            $(OPENROAD) scripts/check_gating.tcl > $$log 2>&1 ;; \
	        own_loops_*) rm -rf $(OWN_WORK)/cases/$$name; mkdir -p $(OWN_WORK)/cases/$$name; \
	            ln -s $(abspath $(LAYOUT_DIR))/$(DESIGN_STAGE).odb $(OWN_WORK)/cases/$$name/$(DESIGN_STAGE).odb; \
	            LAYOUT_BUILD=$(OWN_WORK)/cases/$$name LAYOUT_SDC=$$case LOOP_STAGE=$(DESIGN_STAGE) \
	                $(LAYOUT) flow/report_loops.tcl > $$log 2>&1 \
	            && $(OWN_PYTHON) scripts/check_loops.py $(OWN_WORK)/cases/$$name/$(DESIGN_STAGE)_loops.rpt \
	                $(OWN_WORK)/cases/$$name/$(DESIGN_STAGE).odb >> $$log 2>&1 ;; \
	        own_ir_share_*) $(OWN_PYTHON) scripts/check_ir_share.py $(IR_REPORT) --def $(DESIGN_DEF) --share $(IR_SHARE_PCT) --case $$case > $$log 2>&1 ;; \
        own_topmetal2_*) $(KLAYOUT_PYTHON) scripts/check_topmetal2.py $(OWN_CASE_GDS) --case $$case > $$log 2>&1 ;; \
	        *) echo "Case $$case: no check takes it" > $$log; false ;; \
	    esac; \
	    status=$$?; \
	    if [ $$status -ne 0 ] && [ -n "$$expected" ] && grep -qE "^FAIL .*($$expected)" $$log; then \
	        echo "Case $$case: $$(grep -m1 '^FAIL ' $$log)"; \
	    else \
	        echo "Case $$case: not caught (exit $$status, '$$expected' expected), see $$log"; \
	        missed="$$missed $$name"; \
	    fi; \
	done; \
	if [ -n "$$missed" ]; then echo "Own cases not caught:$$missed"; exit 1; fi; \
	echo "Own cases: all $(words $(OWN_CASES)) fail as they should"
