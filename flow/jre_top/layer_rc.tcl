# The platform gives M8 and M9 no resistance, and the flow's drop analysis
# stops on the top's mesh there (PSM-0021). These are the extraction rules'
# values, in the units of the platform's own setRC.tcl.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
