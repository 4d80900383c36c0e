# NEXT-CYCLE CHECKS

# The frontend reads no SVA implication, so a check written as
# "NAME: assert property (@(posedge clk) disable iff (D) A |=> B);" becomes a
# register that holds A for one cycle and a plain check of B behind it, under
# the same name and on the same line.
s/^\( *\)\([a-z_]*\): assert property (@(posedge clk) disable iff (\([^)]*\)) \(.*\) |=> \(.*\));$/\1logic \2_armed = 1'b0; always_ff @(posedge clk) \2_armed <= !(\3) \&\& (\4); \2: assert property (@(posedge clk) disable iff (\3) !\2_armed || (\5));/
