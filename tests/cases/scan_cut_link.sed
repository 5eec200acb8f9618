# One chain cut: the first scan flop in the netlist takes SI from a constant
0,/\.SI([^)]*)/s//.SI(1'b0)/
