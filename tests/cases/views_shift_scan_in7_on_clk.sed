# Fast shift model whose scan_in[7] is sampled by clk, not by the APB clock of chain 7
# view: hdma_shift_fast.lib
# expect: arcs
/^    pin("scan_in\[7\]") {$/,/^    }$/s/related_pin : "pclk";/related_pin : "clk";/
