# WIDE READ AFTER A GROUP ASKED FOR A CYCLE LATE

# The request waits one more cycle after the CORDIC takes a group, as if it
# had held the group once, so each read after the first of a combine comes
# nine cycles after the one before it.
s/^\( *\)rd_req <= busy && !read_word_next\[6\] && !group_open_next;$/\1rd_req <= busy \&\& !read_word_next[6] \&\& !group_open_next \&\& !grp_taken;/
