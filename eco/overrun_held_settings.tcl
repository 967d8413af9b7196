# Release 1.3 trial settings, every other net held
set overrun(hold) scratch

# Neighbours routed with the changed nets
# None is released. The Metal2 wires of u_seq/_0424_ and u_seq/net10271 cover both tracks over the Y pin of
# spare_hub_0_nand2_1, which the change wires up, so that pin has only a Metal1 way out along the cell's lower edge,
# which the router finds in its 44th iteration.
set overrun(released) {}

# Route of the changed nets
set held(route_min_layer) Metal1
set held(antenna_max_layer) Metal3
set held(neighbours) 0
