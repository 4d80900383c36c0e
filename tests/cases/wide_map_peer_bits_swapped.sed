# WORD ADDRESS WITH TWO PEER BITS SWAPPED

# Peer bits 3 and 2 trade places in the word address. The map stays one-to-one
# but no longer decodes as the wide banks are laid out.
s/^\( *word_addr <= {\)head_peer\[3:2\], /\1head_peer[2], head_peer[3], /
