# BIT 96 OF WIDE BANK 2 UNREAD

# The reduction that finds a one where zeros are expected ignores bit 96 of
# wide bank 2 (bit 352 of the read data), so a cell stuck at one there passes.
s/(|bank_rdata\[128\*m +: 128\])/(|(bank_rdata[128*m +: 128] \& ~(128'(m == 2) << 96)))/
