# TREE REGISTERS MISSING FROM THE NETLIST

# The group registers of the first tree stage take a name that no pattern matches.
s/\\u_search\.u_reduce\.group_/\\u_search.u_reduce.held_/g
