# Port drivers and loads

# North and south edges
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {smp_valid smp_last smp_data* ref_valid ref_last ref_data* src_valid src_last src_data* res_ready}]
set_load 4 [get_ports {smp_ready ref_ready src_ready res_valid res_data*}]

# AXI4-Lite
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready}]
set_load 6 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]

# Scan pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_in*]
set_load 10 [get_ports scan_out*]

# Clocks, resets and static test pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_axi rst_core_n rst_axi_n test_mode scan_en bist_start}]
set_load 10 [get_ports {bist_done bist_fail}]
