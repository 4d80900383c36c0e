# ROUTING

# Repair at 800 ps puts more buffers into the combiner below the north banks
# and before the phase tables' pins, and with a fifth of every layer held back
# the second global route ended one M4 track short there (fast-1). A sixth
# less held back leaves M4 at 30% use overall and routes without violations.
set route_adjustment 0.15
