# The first scan flop of the netlist loses its scan input, which breaks its chain.
0,/\.SI([^)]*)/s//.SI(1'b0)/
