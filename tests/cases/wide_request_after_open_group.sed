# WIDE READ ASKED FOR FROM THE REGISTERED GROUP FLAG

# The combiner asks for the next read from the group flag as registered, not as
# it will be, so the request falls for a cycle after each hand-over and the
# flag is read while no read is asked for.
s/^\( *rd_req <= busy && !read_word_next\[6\] && !group_open\)_next;$/\1;/
