# THE BUS STATE MACHINE WITHOUT ITS RESET

# The first assignment of READY is the one under hresetn, so the slave state
# and with it s_ahb_hreadyout and s_ahb_hresp start and stay unknown.
0,/state <= READY;/s/state <= READY;/state <= state;/
