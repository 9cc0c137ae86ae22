# CLOCK LAYERS
# The trees were built for M5's resistance, so clock nets keep to M4 and
# above, away from the crowded M2 and M3. Signals use M2 to M7, and M8 and
# M9 carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
