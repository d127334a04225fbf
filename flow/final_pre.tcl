# SUPPLY LAYERS
# Resistance from the extraction rules. No signal runs on M8 or M9, so the
# capacitance is taken as M7's.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
