# BASE WITHOUT ITS RESET

# The core reset no longer clears BASE, so it keeps its start value after
# power-up and its last written value after a later reset.
/^ *base_q <= '0;$/d
