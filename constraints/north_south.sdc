# North and south edges

# Count the budgets from the mean clock arrival at the registers
set outside [at_mean_arrival $north_south_clock]

set north_south_inputs [get_ports {smp_valid smp_last smp_data* ref_valid ref_last ref_data* src_valid src_last src_data* res_ready}]
set_input_delay {*}$outside -max 380 $north_south_inputs
set_input_delay {*}$outside -min 0 $north_south_inputs

set north_south_outputs [get_ports {smp_ready ref_ready src_ready res_valid res_data*}]
set_output_delay {*}$outside -max 420 $north_south_outputs
set_output_delay {*}$outside -min 0 $north_south_outputs
