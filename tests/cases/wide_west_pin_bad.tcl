# A WEST PORT FACING A BANK

place_pin -pin_name s_est_tvalid -layer M4 -location {0.05 58.0} -pin_size {0.1 0.024}
