# grebe_auth resistance of the power layers

# Give M8 and M9 a resistance
# The platform gives them none, which stops every drop analysis, so they get
# the value that sign-off uses.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
