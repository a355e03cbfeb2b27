# Signal layers
set_routing_layers -signal Metal2-Metal5

# Layer adjustments
# Crowded Metal2 slows detailed routing most, so the lower layers give up more capacity.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
