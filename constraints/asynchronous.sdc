# Resets and BIST pins

# Bound the wire to the synchronizers of rst_core_n, rst_axi_n and bist_start to
# one core period. They are asynchronous, so hold is not checked.
set asynchronous_inputs [get_ports {rst_core_n rst_axi_n bist_start}]
set_max_delay 943 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# Bound bist_done and bist_fail the same way. They are static once the test
# ends and are read by no clock outside.
set static_outputs [get_ports {bist_done bist_fail}]
set_max_delay 943 -ignore_clock_latency -to $static_outputs
set_false_path -hold -to $static_outputs
