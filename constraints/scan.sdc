# Scan pins

set outside [at_mean_arrival $scan_clock]

set_input_delay {*}$outside -max $scan_input_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_output_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
