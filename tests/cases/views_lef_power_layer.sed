# Abstract whose power pin lies on Metal5
# view: hdma.lef
# expect: supplies
/^  PIN VDD$/,/^  END VDD$/s/LAYER TopMetal1 ;/LAYER Metal5 ;/
