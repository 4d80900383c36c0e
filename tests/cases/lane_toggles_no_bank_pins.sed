# BANK MACROS WITHOUT ADDRESS AND DATA PINS

# The address and write-data pins of every macro take names that no pin rule matches.
s/\.addr_in(/.spare_addr(/
s/\.wd_in(/.spare_data(/
