# SUPPLY MESH RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the grid
# analysis: these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# FUNCTIONAL MODE
# The repair constraints left scan_en and the scan inputs free for the
# chains' hold. The final report times the functional mode as written.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]
