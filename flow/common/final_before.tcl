# M8 AND M9
# The platform gives the top metals no resistance, which stops the grid
# analysis of the final report. Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
