s/assign queue_active = format_valid || res_taken;/assign queue_active = format_valid;/
