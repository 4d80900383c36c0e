# THE COMBINER GATE HELD OPEN

# comb_clk runs in every cycle, also while no combine is in flight.
s/\.enable  (comb_active || rst)/.enable  (1'b1)/
