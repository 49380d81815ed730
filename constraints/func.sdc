# Functional mode

set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks_core_axi.sdc

# State the functional setting of the test pin
set_case_analysis 0 [get_ports test_mode]

# Hold the scan flops on their functional inputs
set_case_analysis 0 [get_ports scan_en]

# Set loads and derates before the budgets, which time the tree against them
source $constraints_dir/port_loads.sdc
source $constraints_dir/derates.sdc

source /opt/signoff/sdc.tcl
set north_south_clock core_clk
set axi_clock axi_clk
source $constraints_dir/north_south.sdc
source $constraints_dir/axi.sdc
source $constraints_dir/asynchronous.sdc

# Time the scan pins as core-clock ports, since they reach the first and last
# flop of each chain in this mode too
set scan_clock core_clk
set scan_input_delay 380
set scan_output_delay 420
source $constraints_dir/scan.sdc
