# Typical timing model whose link_sop is launched by pclk, not clk
# The read-back of the views takes either clock for a clock-to-output arc.
# view: hdma_typ.lib
# expect: FAIL untimed
/^    pin("link_sop") {$/,/^    }$/s/related_pin : "clk";/related_pin : "pclk";/
