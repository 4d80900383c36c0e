# WIDE READS BACK TO BACK

# The combiner asks for the next read while a group is still open, so a granted
# read can follow the last one in the next cycle.
s/^\( *rd_req <= busy && !read_word_next\[6\]\) && !group_open_next;$/\1;/
