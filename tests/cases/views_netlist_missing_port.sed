# Netlist without the input link_credit
# view: hdma.v
# expect: netlist
/^ input link_credit;$/d
