# placement
set place_density 0.65

# routing
# The engine routes on M2 to M6 so that M7 and above stay free for the top.
set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustment 0.25
