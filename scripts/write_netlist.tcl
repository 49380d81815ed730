# Layout netlist for simulation

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef} {
  read_lef $platform_dir/lef/$lef
}

read_def $::env(CHECK_DEF)

# Leave out taps, fillers and decaps, which have no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)
puts "wrote $::env(CHECK_NETLIST)"
