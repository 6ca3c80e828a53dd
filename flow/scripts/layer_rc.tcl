# M3 and M7 take the capacitance that extraction gives the long nets of this block, since the platform's values
# (0.154 and 0.147 fF/um) read the long M7 nets over the record buffer up to a third light
set_layer_rc -layer M3 -capacitance 1.794E-01
set_layer_rc -layer M7 -capacitance 1.871E-01
