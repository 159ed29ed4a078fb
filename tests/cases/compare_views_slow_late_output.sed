# Slow timing model whose link_valid leaves 1 ns later after clk
# view: hdma_slow.lib
# expect: link_valid setup -0.9
/^    pin("link_valid") {$/,/^    }$/{
/^ \(values(\)\{0,1\}"/{
s/\([",]\)4\./\15./g
s/\([",]\)3\./\14./g
s/\([",]\)2\./\13./g
}
}
