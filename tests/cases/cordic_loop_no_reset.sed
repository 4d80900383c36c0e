# CORDIC LOOP WITHOUT ITS RESET

# The core reset no longer clears the valid flags of the micro-rotation loop,
# so a group left in the loop finishes after the reset and steps the group
# counter outside a combine.
/^ *half_valid <= 1'b0;$/d
/^ *back_valid <= 1'b0;$/d
