# Signals allowed up to TopMetal2 by the settings
# expect: layers

set signal_layer_top TopMetal2
