# Typical shift model whose scan_out[2] leaves 1 ns later after clk
# view: hdma_shift_typ.lib
# expect: scan_out[2] setup -0.9
/^    pin("scan_out\[2\]") {$/,/^    }$/{
/^ \(values(\)\{0,1\}"/{
s/\([",]\)3\./\14./g
s/\([",]\)2\./\13./g
s/\([",]\)1\./\12./g
}
}
