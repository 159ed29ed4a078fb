# Slow timing model without the pin link_credit
# view: hdma_slow.lib
# expect: ports
/^    pin("link_credit") {$/,/^    }$/d
