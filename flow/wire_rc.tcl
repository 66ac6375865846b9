# Wire parasitics for estimates

# The figures come from the sign-off extraction of the routed block of run 013 (slow corner, 101,000 nets).
# Per-layer capacitance is the least-squares fit of each net's extracted capacitance to its routed length by layer.
# Resistance is the fitted value per layer, which equals the extraction's, and so are the cut values.
# M2 to M5 and their cuts take 1.4 times that. Without the factor the estimate on the same routed wires read 27 ps
# optimistic on average over the 3,000 worst endpoints, because it leaves out the via stacks and pin access that the
# extraction sees in series with each sink. M6 and M7 keep the extracted values, since the clock arms there matched.

# Routing layers, kohm/um and fF/um
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.159E-02 -capacitance 1.804E-01
set_layer_rc -layer M3 -resistance 4.379E-02 -capacitance 1.881E-01
set_layer_rc -layer M4 -resistance 2.523E-02 -capacitance 1.978E-01
set_layer_rc -layer M5 -resistance 2.657E-02 -capacitance 2.017E-01
set_layer_rc -layer M6 -resistance 1.187E-02 -capacitance 2.047E-01
set_layer_rc -layer M7 -resistance 1.250E-02 -capacitance 1.937E-01

# Cuts, kohm
set_layer_rc -via V1 -resistance 2.408E-02
set_layer_rc -via V2 -resistance 2.408E-02
set_layer_rc -via V3 -resistance 2.408E-02
set_layer_rc -via V4 -resistance 1.652E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03

# Placement estimates
# The capacitances are the extracted averages per um of routed signal wire and of clock tree arm. The resistances,
# 45 and 22 ohm/um, are set so that the placement estimate on the routed block matched the extraction's mean slack.
# Clock wires no longer take M6 alone, because the arms carry 20 ohm/um with their vias and M2 to M5 stubs.
set_wire_rc -signal -resistance 4.50E-02 -capacitance 1.94E-01
set_wire_rc -clock -resistance 2.20E-02 -capacitance 1.56E-01
