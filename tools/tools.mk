# Tool commands

# Synthesis
SYNTHESIS := gatesyn tools/synth.tcl

# Layout, with the stage script as the last word
LAYOUT := laypnr -exit

# Timing of the views' comparison, in the program that writes the timing models
# Both sides must be timed alike: OpenROAD carries the slew of a pin that the
# case analysis holds constant into the arcs that the constant disables, which
# this program leaves out, as the models do.
VIEW_TIMER := laypnr -exit -no_init -threads 4

# Equivalence of the placed netlist with the RTL
EQUIVALENCE_SCRIPT := tools/eqcheck.tcl
EQUIVALENCE := tclsh $(EQUIVALENCE_SCRIPT)

# Cells by unit from a netlist that keeps its modules
UNIT_CELLS := tclsh tools/unit_cells.tcl

# Simulation of a testbench from a file list, one thread a run
# $(call SIMULATE,FILE_LIST,TOP,SEED,PLUSARGS)
SIMULATE = poppy sim --threads 1 --build-threads 1 -f $(1) --top $(2) --seed $(3) $(4)

# Find the tools and print their versions
.PHONY: check-tools
check-tools:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@gatesyn --version 2>&1 | grep -m1 gatesyn
	@laypnr -version 2>&1 | grep -m1 laypnr
	@eqcheck --version 2>&1 | grep -m1 eqcheck
	@poppy --version 2>&1 | head -n 1
