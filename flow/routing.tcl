# =============================================================================
# routing.tcl : routing layers and global-route capacity
# =============================================================================

# Signals stay below TopMetal1, which carries the grid. Metal2 takes the cell
# pins and the SRAM pins, so it keeps part of its capacity in reserve. With
# 0.65 and 0.50 on Metal2 and Metal3, 26 gcell edges overflowed around the
# ends of u_fresh's pin edge, where every vertical route of the west half
# must pass the macro. 0.55 and 0.45 routed the clock-tree database without
# overflow but not the route stage's, which also holds the diodes in front of
# every SRAM pin edge; 0.50 and 0.40 routed it after 25 extra iterations.
proc set_routing_capacity {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.50
    set_global_routing_layer_adjustment Metal3 0.40
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}
