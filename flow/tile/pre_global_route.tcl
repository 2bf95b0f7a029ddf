# Global routing layers of the tile

# The platform keeps a quarter of every layer free. M2 and M3 carry most of the pin access and
# most of the detailed router's markers, so they keep more, and global routing moves about a fifth
# of their wire to M4 to M6. Neither setting overflowed.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M6 0.25
