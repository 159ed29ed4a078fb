# Typical timing model whose hold checks have lost their type
# view: hdma_typ.lib
# expect: arcs
/timing_type : hold_rising;/d
