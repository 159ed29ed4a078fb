# Tool commands

# Synthesis
SYNTHESIS := gatesyn tools/synth.tcl

# Layout, with the stage script as the last word
LAYOUT := laypnr -exit

# Equivalence of the placed netlist with the RTL
EQUIVALENCE_SCRIPT := tools/eqcheck.tcl
EQUIVALENCE := tclsh $(EQUIVALENCE_SCRIPT)

# Cells by unit from a netlist that keeps its modules
UNIT_CELLS := tclsh tools/unit_cells.tcl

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
