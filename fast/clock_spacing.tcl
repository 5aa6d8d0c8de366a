# CLOCK SPACING
# Every clock net, trunk and leaves alike, takes the tree's double-spacing rule before global routing. Signal
# wires then keep a track away from the clock, so that the insertion delay moves less with the wiring beside it.
assign_ndr -ndr CTS_NDR_0 -all_clocks
