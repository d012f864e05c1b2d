# placement
set place_density 0.55

# routing
# The top routes signals on M2 to M7. M8 and M9 carry only the supplies.
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
