# SUPPLY LAYERS
# The platform gives M8 and M9 no resistance, which stops the grid analysis.
# The values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.45e-3
set_layer_rc -layer M9 -resistance 8.89e-3
