# Core and AXI clocks

create_clock -name core_clk -period 943 [get_ports clk_core]

# Write the AXI period as exactly twice the core period. A period rounded on its
# own (1887 ps) makes the timer search a long common period and find false windows.
create_clock -name axi_clk -period 1886 -waveform {0 943} [get_ports clk_axi]

set_clock_uncertainty -setup 30 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axi_clk}]

# Add 20 ps between the two clocks for the skew of the divider outside the block
set_clock_uncertainty -setup 50 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 50 -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 28 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axi_clk] -to [get_clocks core_clk]
