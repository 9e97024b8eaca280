# Layer adjustments of global routing

# The cells' pins and the rails sit on M1 to M3, which keep a quarter of their
# tracks back for the detailed router's way into pins. M4 to M7 carry no cell
# pin, so they keep a tenth.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
