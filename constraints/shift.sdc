# Scan shift mode

set constraints_dir [file dirname [info script]]

source $constraints_dir/clock_scan.sdc

# State the scan setting of the test pin
set_case_analysis 1 [get_ports test_mode]

# Shift every chain
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/port_loads.sdc
source $constraints_dir/derates.sdc

# Keep the functional budgets on the shift clock, so every port stays timed
source /opt/signoff/sdc.tcl
set north_south_clock scan_clk
set axi_clock scan_clk
source $constraints_dir/north_south.sdc
source $constraints_dir/axi.sdc
set scan_clock scan_clk
set scan_input_delay 4000
set scan_output_delay 4000
source $constraints_dir/scan.sdc
source $constraints_dir/asynchronous.sdc
