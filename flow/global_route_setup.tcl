# Global routing layers and capacity

# The floorplan step stores the platform's settings in the database, so they are set again here.

# Reserve a tenth of each layer's tracks for the detailed router
# The platform reserves a quarter, and the template read bus of 1,024 bits then overflowed the horizontal layers west of the template macros for 30 iterations (run 007).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10

# Route clocks on M5 and above, and signals on M2 to M7
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Take the clock rules off for the global router
source [file join [file dirname [info script]] clock_rules.tcl]
hide_clock_rules
