# SDF WITHOUT DELAYS

# Every cell and wire delay is taken out, so the file annotates nothing.
/^ *(IOPATH /d
/^ *(INTERCONNECT /d
