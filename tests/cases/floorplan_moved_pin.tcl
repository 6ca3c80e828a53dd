# s_axis_tvalid moved from the west edge to the south edge
place_pin -pin_name s_axis_tvalid -layer M5 -location {60 0} -pin_size {0.024 0.24} -force_to_die_boundary
