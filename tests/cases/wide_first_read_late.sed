# FIRST WIDE READ OF A COMBINE ASKED FOR A CYCLE LATE

# The start leaves the read request low, so the first read of each combine is
# asked for in the second cycle after the start, as if the writer had held it
# once, and every later read follows a cycle later too.
s/^\( *\)rd_req <= 1'b1;$/\1rd_req <= 1'b0;/
