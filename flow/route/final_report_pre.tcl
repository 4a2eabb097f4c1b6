# M8 and M9 resistance
# The platform gives them none, which stops the drop analysis of a grid that reaches them (PSM-0021). These are
# the extraction rules' values, per micrometre.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
