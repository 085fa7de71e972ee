# Supply layer resistance for the final report
# The platform gives M8 and M9 no resistance, and the drop analysis stops on our
# M8/M9 mesh (PSM-0021) without it. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
