# WORD REGISTER LOADED AT EVERY BEAT

# The word register takes every stored beat, so an even beat overwrites a word
# that a read has held back.
s/^\( *assign word_load = store\) && head_beat\[0\];$/\1;/
