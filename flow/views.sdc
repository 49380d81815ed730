# Functional constraints for the block's timing views

set constraints_dir [file normalize [file dirname [info script]]/../constraints]

source $constraints_dir/clocks_core_axi.sdc
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Set the port loads without the driving cells, which the model would count into every arc
set_load 4 [get_ports {smp_ready ref_ready src_ready res_valid res_data*}]
set_load 6 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_load 10 [get_ports scan_out*]
set_load 10 [get_ports {bist_done bist_fail}]

source /opt/signoff/sdc.tcl
set north_south_clock core_clk
set axi_clock axi_clk
source $constraints_dir/north_south.sdc
source $constraints_dir/axi.sdc
source $constraints_dir/asynchronous.sdc

set scan_clock core_clk
set scan_input_delay 380
set scan_output_delay 420
source $constraints_dir/scan.sdc
