# LANE MISSING FROM THE NETLIST

# The registers of lane 7 take the name of a lane that does not exist.
s/\\u_search\.g_lane\[7\]\./\\u_search.g_lane[70]./g
