# F SURVIVES A BAD END

# A bad packet end no longer clears the peer's F flag, so F can stand while
# the peer's V flag was last cleared by that bad end. Packets are also cut to
# four beats, so that a proof reaches a set F within a few steps.
s/^\( *clear_f\[p\] = .*store_hit\[p\] && (\)bad_end || /\1/
s/^\( *assign last_index = (head_beat == \)6'd63);$/\16'd3);/
