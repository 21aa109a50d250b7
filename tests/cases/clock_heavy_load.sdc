# Each regional clock net carries 30 fF of wire, so the register clock pins see slow edges.
set_load 30 [get_nets {region_clk[*]}]
