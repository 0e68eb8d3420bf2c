# Before the final report: resistance for the supply-only layers
#
# The platform gives M8 and M9 no resistance, and the report's grid analysis
# stops on them (PSM-0021). The values are the extraction rules' sheet figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
