s/assign count_active = pkt_ok || pkt_err || res_taken;/assign count_active = pkt_ok || pkt_err;/
