# FIRST BEAT STORED AT THE TAKE OF ITS PEER

# A first beat for the peer that the sequencer takes in the same cycle is
# stored, so a word of that peer can wait as the combiner reads it. Packets
# are also cut to two beats, so that a peer becomes ready within a few steps.
s/^\( *assign take_wait = \)first_beat && take && (take_peer == head_user\[3:0\]);$/\11'b0;/
s/^\( *assign last_index = (head_beat == \)6'd63);$/\16'd1);/
