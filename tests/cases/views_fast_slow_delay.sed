# Fast timing model whose link_valid delays lie above the slow model's
# view: hdma_fast.lib
# expect: corners
/^    pin("link_valid") {$/,/^    }$/s/^ values("\([0-9]\)/ values("9\1/
