# Slow shift model whose scan_out[3] has lost its clock-to-output arcs
# view: hdma_shift_slow.lib
# expect: arcs
/^    pin("scan_out\[3\]") {$/,/^    }$/{
/^      timing() {$/,/^      }$/d
}
