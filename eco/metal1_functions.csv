# Gate-level change of metal revision 1: one row for each pin of each cell that the change sets.
# kind is a spare kind, or logic for a cell of release 1.2 whose pin moves, or a revision tie. net is a net of
# release 1.2, a new net (eco_*), @low or @high for the spare's own tie nets, @keep, or @chain:NAME for a spare
# flop's present chain net, which NAME then stands for.
function,cell,kind,clock,pin,net
s_axi_wdata[8] hold delay,wdata_delay_0,buf,,A,net4973
s_axi_wdata[8] hold delay,wdata_delay_0,buf,,Y,eco_wdata_delayed_0
s_axi_wdata[9] hold delay,wdata_delay_1,buf,,A,net4974
s_axi_wdata[9] hold delay,wdata_delay_1,buf,,Y,eco_wdata_delayed_1
s_axi_wdata[10] hold delay,wdata_delay_2,buf,,A,net4944
s_axi_wdata[10] hold delay,wdata_delay_2,buf,,Y,eco_wdata_delayed_2
s_axi_wdata[11] hold delay,wdata_delay_3,buf,,A,net4945
s_axi_wdata[11] hold delay,wdata_delay_3,buf,,Y,eco_wdata_delayed_3
register u_axi_regs.max_candidates[0],field_0,dff,clk_axi,D,eco_max_candidates_d_0
register u_axi_regs.max_candidates[0],field_0,dff,clk_axi,QN,@chain:eco_max_candidates_n_0
register u_axi_regs.max_candidates[0],field_0,dff,clk_axi,CLK,@keep
register u_axi_regs.max_candidates[0],field_0,dff,clk_axi,SI,@keep
register u_axi_regs.max_candidates[0],field_0,dff,clk_axi,SE,@keep
max_candidates[0] write data or reset to 1,field_load_0,nor2,,A,eco_wdata_delayed_0
max_candidates[0] write data or reset to 1,field_load_0,nor2,,B,u_axi_regs._0241_
max_candidates[0] write data or reset to 1,field_load_0,nor2,,Y,eco_max_candidates_load_n_0
max_candidates[0] write enable,field_next_0,oai22,,A1,u_axi_regs._0529_
max_candidates[0] write enable,field_next_0,oai22,,A2,eco_max_candidates_load_n_0
max_candidates[0] write enable,field_next_0,oai22,,B1,u_axi_regs._0528_
max_candidates[0] write enable,field_next_0,oai22,,B2,eco_max_candidates_n_0
max_candidates[0] write enable,field_next_0,oai22,,Y,eco_max_candidates_d_0
register u_axi_regs.max_candidates[1],field_1,dff,clk_axi,D,eco_max_candidates_d_1
register u_axi_regs.max_candidates[1],field_1,dff,clk_axi,QN,@chain:eco_max_candidates_n_1
register u_axi_regs.max_candidates[1],field_1,dff,clk_axi,CLK,@keep
register u_axi_regs.max_candidates[1],field_1,dff,clk_axi,SI,@keep
register u_axi_regs.max_candidates[1],field_1,dff,clk_axi,SE,@keep
max_candidates[1] write data or reset to 0,field_load_1,nand2,,A,eco_wdata_delayed_1
max_candidates[1] write data or reset to 0,field_load_1,nand2,,B,u_axi_regs._0246_
max_candidates[1] write data or reset to 0,field_load_1,nand2,,Y,eco_max_candidates_load_n_1
max_candidates[1] write enable,field_next_1,oai22,,A1,u_axi_regs._0529_
max_candidates[1] write enable,field_next_1,oai22,,A2,eco_max_candidates_load_n_1
max_candidates[1] write enable,field_next_1,oai22,,B1,u_axi_regs._0528_
max_candidates[1] write enable,field_next_1,oai22,,B2,eco_max_candidates_n_1
max_candidates[1] write enable,field_next_1,oai22,,Y,eco_max_candidates_d_1
register u_axi_regs.max_candidates[2],field_2,dff,clk_axi,D,eco_max_candidates_d_2
register u_axi_regs.max_candidates[2],field_2,dff,clk_axi,QN,@chain:eco_max_candidates_n_2
register u_axi_regs.max_candidates[2],field_2,dff,clk_axi,CLK,@keep
register u_axi_regs.max_candidates[2],field_2,dff,clk_axi,SI,@keep
register u_axi_regs.max_candidates[2],field_2,dff,clk_axi,SE,@keep
max_candidates[2] write data or reset to 0,field_load_2,nand2,,A,eco_wdata_delayed_2
max_candidates[2] write data or reset to 0,field_load_2,nand2,,B,u_axi_regs._0246_
max_candidates[2] write data or reset to 0,field_load_2,nand2,,Y,eco_max_candidates_load_n_2
max_candidates[2] write enable,field_next_2,oai22,,A1,u_axi_regs._0529_
max_candidates[2] write enable,field_next_2,oai22,,A2,eco_max_candidates_load_n_2
max_candidates[2] write enable,field_next_2,oai22,,B1,u_axi_regs._0528_
max_candidates[2] write enable,field_next_2,oai22,,B2,eco_max_candidates_n_2
max_candidates[2] write enable,field_next_2,oai22,,Y,eco_max_candidates_d_2
register u_axi_regs.max_candidates[3],field_3,dff,clk_axi,D,eco_max_candidates_d_3
register u_axi_regs.max_candidates[3],field_3,dff,clk_axi,QN,@chain:eco_max_candidates_n_3
register u_axi_regs.max_candidates[3],field_3,dff,clk_axi,CLK,@keep
register u_axi_regs.max_candidates[3],field_3,dff,clk_axi,SI,@keep
register u_axi_regs.max_candidates[3],field_3,dff,clk_axi,SE,@keep
max_candidates[3] write data or reset to 1,field_load_3,nor2,,A,eco_wdata_delayed_3
max_candidates[3] write data or reset to 1,field_load_3,nor2,,B,u_axi_regs._0241_
max_candidates[3] write data or reset to 1,field_load_3,nor2,,Y,eco_max_candidates_load_n_3
max_candidates[3] write enable,field_next_3,oai22,,A1,u_axi_regs._0529_
max_candidates[3] write enable,field_next_3,oai22,,A2,eco_max_candidates_load_n_3
max_candidates[3] write enable,field_next_3,oai22,,B1,u_axi_regs._0528_
max_candidates[3] write enable,field_next_3,oai22,,B2,eco_max_candidates_n_3
max_candidates[3] write enable,field_next_3,oai22,,Y,eco_max_candidates_d_3
register u_axi_regs.removal_limit[0],limit_0,dff,clk_axi,D,eco_removal_limit_d_0
register u_axi_regs.removal_limit[0],limit_0,dff,clk_axi,QN,@chain:eco_removal_limit_n_0
register u_axi_regs.removal_limit[0],limit_0,dff,clk_axi,CLK,@keep
register u_axi_regs.removal_limit[0],limit_0,dff,clk_axi,SI,@keep
register u_axi_regs.removal_limit[0],limit_0,dff,clk_axi,SE,@keep
register u_axi_regs.removal_limit[1],limit_1,dff,clk_axi,D,eco_removal_limit_d_1
register u_axi_regs.removal_limit[1],limit_1,dff,clk_axi,QN,@chain:eco_removal_limit_n_1
register u_axi_regs.removal_limit[1],limit_1,dff,clk_axi,CLK,@keep
register u_axi_regs.removal_limit[1],limit_1,dff,clk_axi,SI,@keep
register u_axi_regs.removal_limit[1],limit_1,dff,clk_axi,SE,@keep
register u_axi_regs.removal_limit[2],limit_2,dff,clk_axi,D,eco_removal_limit_d_2
register u_axi_regs.removal_limit[2],limit_2,dff,clk_axi,QN,@chain:eco_removal_limit_n_2
register u_axi_regs.removal_limit[2],limit_2,dff,clk_axi,CLK,@keep
register u_axi_regs.removal_limit[2],limit_2,dff,clk_axi,SI,@keep
register u_axi_regs.removal_limit[2],limit_2,dff,clk_axi,SE,@keep
register u_axi_regs.removal_limit[3],limit_3,dff,clk_axi,D,eco_removal_limit_d_3
register u_axi_regs.removal_limit[3],limit_3,dff,clk_axi,QN,@chain:eco_removal_limit_n_3
register u_axi_regs.removal_limit[3],limit_3,dff,clk_axi,CLK,@keep
register u_axi_regs.removal_limit[3],limit_3,dff,clk_axi,SI,@keep
register u_axi_regs.removal_limit[3],limit_3,dff,clk_axi,SE,@keep
removal_limit from the written MAX_CANDIDATES,limit_next_16,nor2,,Y,eco_limit_next_01
removal_limit from the written MAX_CANDIDATES,limit_next_16,nor2,,A,eco_wdata_delayed_0
removal_limit from the written MAX_CANDIDATES,limit_next_16,nor2,,B,eco_wdata_delayed_1
removal_limit from the written MAX_CANDIDATES,limit_next_17,inv,,Y,eco_limit_next_02
removal_limit from the written MAX_CANDIDATES,limit_next_17,inv,,A,eco_limit_next_01
removal_limit from the written MAX_CANDIDATES,limit_next_18,nor2,,Y,eco_limit_next_03
removal_limit from the written MAX_CANDIDATES,limit_next_18,nor2,,A,eco_wdata_delayed_2
removal_limit from the written MAX_CANDIDATES,limit_next_18,nor2,,B,eco_limit_next_02
removal_limit from the written MAX_CANDIDATES,limit_next_19,inv,,Y,eco_limit_next_04
removal_limit from the written MAX_CANDIDATES,limit_next_19,inv,,A,eco_limit_next_03
removal_limit from the written MAX_CANDIDATES,limit_next_20,nand2,,Y,eco_limit_next_05
removal_limit from the written MAX_CANDIDATES,limit_next_20,nand2,,A,eco_wdata_delayed_3
removal_limit from the written MAX_CANDIDATES,limit_next_20,nand2,,B,eco_limit_next_04
removal_limit from the written MAX_CANDIDATES,limit_next_21,inv,,Y,eco_limit_next_06
removal_limit from the written MAX_CANDIDATES,limit_next_21,inv,,A,eco_limit_next_05
removal_limit from the written MAX_CANDIDATES,limit_next_22,aoi22,,Y,eco_limit_next_07
removal_limit from the written MAX_CANDIDATES,limit_next_22,aoi22,,A1,eco_wdata_delayed_3
removal_limit from the written MAX_CANDIDATES,limit_next_22,aoi22,,A2,eco_wdata_delayed_2
removal_limit from the written MAX_CANDIDATES,limit_next_22,aoi22,,B1,eco_wdata_delayed_1
removal_limit from the written MAX_CANDIDATES,limit_next_22,aoi22,,B2,eco_limit_next_06
removal_limit from the written MAX_CANDIDATES,limit_next_23,inv,,Y,eco_limit_next_08
removal_limit from the written MAX_CANDIDATES,limit_next_23,inv,,A,u_axi_regs._0528_
removal_limit from the written MAX_CANDIDATES,limit_next_24,nor2,,Y,eco_limit_next_09
removal_limit from the written MAX_CANDIDATES,limit_next_24,nor2,,A,eco_limit_next_08
removal_limit from the written MAX_CANDIDATES,limit_next_24,nor2,,B,u_axi_regs._0241_
removal_limit from the written MAX_CANDIDATES,limit_next_25,inv,,Y,eco_limit_next_10
removal_limit from the written MAX_CANDIDATES,limit_next_25,inv,,A,eco_limit_next_09
removal_limit from the written MAX_CANDIDATES,limit_next_26,nor2,,Y,eco_limit_next_11
removal_limit from the written MAX_CANDIDATES,limit_next_26,nor2,,A,eco_wdata_delayed_3
removal_limit from the written MAX_CANDIDATES,limit_next_26,nor2,,B,eco_limit_next_04
removal_limit from the written MAX_CANDIDATES,limit_next_27,nor2,,Y,eco_limit_next_12
removal_limit from the written MAX_CANDIDATES,limit_next_27,nor2,,A,eco_limit_next_10
removal_limit from the written MAX_CANDIDATES,limit_next_27,nor2,,B,eco_limit_next_11
removal_limit from the written MAX_CANDIDATES,limit_next_28,nand2,,Y,eco_limit_next_13
removal_limit from the written MAX_CANDIDATES,limit_next_28,nand2,,A,eco_limit_next_07
removal_limit from the written MAX_CANDIDATES,limit_next_28,nand2,,B,eco_limit_next_12
removal_limit from the written MAX_CANDIDATES,limit_next_29,oai22,,Y,eco_removal_limit_d_0
removal_limit from the written MAX_CANDIDATES,limit_next_29,oai22,,A1,eco_limit_next_13
removal_limit from the written MAX_CANDIDATES,limit_next_29,oai22,,A2,eco_wdata_delayed_0
removal_limit from the written MAX_CANDIDATES,limit_next_29,oai22,,B1,u_axi_regs._0528_
removal_limit from the written MAX_CANDIDATES,limit_next_29,oai22,,B2,eco_removal_limit_n_0
removal_limit from the written MAX_CANDIDATES,limit_next_30,xor2,,Y,eco_limit_next_14
removal_limit from the written MAX_CANDIDATES,limit_next_30,xor2,,A,eco_wdata_delayed_1
removal_limit from the written MAX_CANDIDATES,limit_next_30,xor2,,B,eco_wdata_delayed_0
removal_limit from the written MAX_CANDIDATES,limit_next_31,oai22,,Y,eco_removal_limit_d_1
removal_limit from the written MAX_CANDIDATES,limit_next_31,oai22,,A1,eco_removal_limit_n_1
removal_limit from the written MAX_CANDIDATES,limit_next_31,oai22,,A2,u_axi_regs._0528_
removal_limit from the written MAX_CANDIDATES,limit_next_31,oai22,,B1,eco_limit_next_13
removal_limit from the written MAX_CANDIDATES,limit_next_31,oai22,,B2,eco_limit_next_14
removal_limit from the written MAX_CANDIDATES,limit_next_32,oai22,,Y,eco_limit_next_15
removal_limit from the written MAX_CANDIDATES,limit_next_32,oai22,,A1,eco_limit_next_02
removal_limit from the written MAX_CANDIDATES,limit_next_32,oai22,,A2,eco_limit_next_03
removal_limit from the written MAX_CANDIDATES,limit_next_32,oai22,,B1,eco_wdata_delayed_2
removal_limit from the written MAX_CANDIDATES,limit_next_32,oai22,,B2,eco_limit_next_01
removal_limit from the written MAX_CANDIDATES,limit_next_33,oai22,,Y,eco_removal_limit_d_2
removal_limit from the written MAX_CANDIDATES,limit_next_33,oai22,,A1,eco_limit_next_13
removal_limit from the written MAX_CANDIDATES,limit_next_33,oai22,,A2,eco_limit_next_15
removal_limit from the written MAX_CANDIDATES,limit_next_33,oai22,,B1,u_axi_regs._0528_
removal_limit from the written MAX_CANDIDATES,limit_next_33,oai22,,B2,eco_removal_limit_n_2
removal_limit from the written MAX_CANDIDATES,limit_next_34,aoi22,,Y,eco_removal_limit_d_3
removal_limit from the written MAX_CANDIDATES,limit_next_34,aoi22,,A1,eco_removal_limit_n_3
removal_limit from the written MAX_CANDIDATES,limit_next_34,aoi22,,A2,eco_limit_next_08
removal_limit from the written MAX_CANDIDATES,limit_next_34,aoi22,,B1,eco_limit_next_12
removal_limit from the written MAX_CANDIDATES,limit_next_34,aoi22,,B2,eco_limit_next_05
THRESH read select,read_select,nand2,,A,net2338
THRESH read select,read_select,nand2,,B,u_axi_regs._0320_
THRESH read select,read_select,nand2,,Y,eco_thresh_read_n
s_axi_rdata[8] other sources,read_old_0,inv,,A,net13003
s_axi_rdata[8] other sources,read_old_0,inv,,Y,eco_rdata_old_n_8
s_axi_rdata[8] with MAX_CANDIDATES,read_next_0,oai22,,A1,eco_thresh_read_n
s_axi_rdata[8] with MAX_CANDIDATES,read_next_0,oai22,,A2,eco_max_candidates_n_0
s_axi_rdata[8] with MAX_CANDIDATES,read_next_0,oai22,,B1,eco_rdata_old_n_8
s_axi_rdata[8] with MAX_CANDIDATES,read_next_0,oai22,,B2,@low
s_axi_rdata[8] with MAX_CANDIDATES,read_next_0,oai22,,Y,eco_rdata_d_8
s_axi_rdata[8] register input,u_axi_regs.s_axi_rdata[8]$_DFFE_PP_,logic,,D,eco_rdata_d_8
s_axi_rdata[9] other sources,read_old_1,inv,,A,u_axi_regs._0521_
s_axi_rdata[9] other sources,read_old_1,inv,,Y,eco_rdata_old_n_9
s_axi_rdata[9] with MAX_CANDIDATES,read_next_1,oai22,,A1,eco_thresh_read_n
s_axi_rdata[9] with MAX_CANDIDATES,read_next_1,oai22,,A2,eco_max_candidates_n_1
s_axi_rdata[9] with MAX_CANDIDATES,read_next_1,oai22,,B1,eco_rdata_old_n_9
s_axi_rdata[9] with MAX_CANDIDATES,read_next_1,oai22,,B2,@low
s_axi_rdata[9] with MAX_CANDIDATES,read_next_1,oai22,,Y,eco_rdata_d_9
s_axi_rdata[9] register input,u_axi_regs.s_axi_rdata[9]$_DFFE_PP_,logic,,D,eco_rdata_d_9
s_axi_rdata[10] other sources,read_old_2,inv,,A,u_axi_regs._0522_
s_axi_rdata[10] other sources,read_old_2,inv,,Y,eco_rdata_old_n_10
s_axi_rdata[10] with MAX_CANDIDATES,read_next_2,oai22,,A1,eco_thresh_read_n
s_axi_rdata[10] with MAX_CANDIDATES,read_next_2,oai22,,A2,eco_max_candidates_n_2
s_axi_rdata[10] with MAX_CANDIDATES,read_next_2,oai22,,B1,eco_rdata_old_n_10
s_axi_rdata[10] with MAX_CANDIDATES,read_next_2,oai22,,B2,@low
s_axi_rdata[10] with MAX_CANDIDATES,read_next_2,oai22,,Y,eco_rdata_d_10
s_axi_rdata[10] register input,u_axi_regs.s_axi_rdata[10]$_DFFE_PP_,logic,,D,eco_rdata_d_10
s_axi_rdata[11] other sources,read_old_3,inv,,A,u_axi_regs._0523_
s_axi_rdata[11] other sources,read_old_3,inv,,Y,eco_rdata_old_n_11
s_axi_rdata[11] with MAX_CANDIDATES,read_next_3,oai22,,A1,eco_thresh_read_n
s_axi_rdata[11] with MAX_CANDIDATES,read_next_3,oai22,,A2,eco_max_candidates_n_3
s_axi_rdata[11] with MAX_CANDIDATES,read_next_3,oai22,,B1,eco_rdata_old_n_11
s_axi_rdata[11] with MAX_CANDIDATES,read_next_3,oai22,,B2,@low
s_axi_rdata[11] with MAX_CANDIDATES,read_next_3,oai22,,Y,eco_rdata_d_11
s_axi_rdata[11] register input,u_axi_regs.s_axi_rdata[11]$_DFFE_PP_,logic,,D,eco_rdata_d_11
removal_limit[0] repeater,limit_repeater_0_0,inv,,A,eco_removal_limit_n_0
removal_limit[0] repeater,limit_repeater_0_0,inv,,Y,eco_removal_limit_wire_0_1
removal_limit[0] repeater,limit_repeater_0_1,buf,,A,eco_removal_limit_wire_0_1
removal_limit[0] repeater,limit_repeater_0_1,buf,,Y,eco_removal_limit_wire_0_2
removal_limit[0] repeater,limit_repeater_0_2,buf,,A,eco_removal_limit_wire_0_2
removal_limit[0] repeater,limit_repeater_0_2,buf,,Y,eco_removal_limit_wire_0_3
removal_limit[0] repeater,limit_repeater_0_3,buf,,A,eco_removal_limit_wire_0_3
removal_limit[0] repeater,limit_repeater_0_3,buf,,Y,eco_retimed_limit_d_0
register u_sample_select.retimed_limit[0],retimed_0,dff,clk_core,D,eco_retimed_limit_d_0
register u_sample_select.retimed_limit[0],retimed_0,dff,clk_core,QN,@chain:eco_retimed_limit_n_0
register u_sample_select.retimed_limit[0],retimed_0,dff,clk_core,CLK,@keep
register u_sample_select.retimed_limit[0],retimed_0,dff,clk_core,SI,@keep
register u_sample_select.retimed_limit[0],retimed_0,dff,clk_core,SE,@keep
removal_limit[1] repeater,limit_repeater_1_0,inv,,A,eco_removal_limit_n_1
removal_limit[1] repeater,limit_repeater_1_0,inv,,Y,eco_removal_limit_wire_1_1
removal_limit[1] repeater,limit_repeater_1_1,buf,,A,eco_removal_limit_wire_1_1
removal_limit[1] repeater,limit_repeater_1_1,buf,,Y,eco_removal_limit_wire_1_2
removal_limit[1] repeater,limit_repeater_1_2,buf,,A,eco_removal_limit_wire_1_2
removal_limit[1] repeater,limit_repeater_1_2,buf,,Y,eco_removal_limit_wire_1_3
removal_limit[1] repeater,limit_repeater_1_3,buf,,A,eco_removal_limit_wire_1_3
removal_limit[1] repeater,limit_repeater_1_3,buf,,Y,eco_retimed_limit_d_1
register u_sample_select.retimed_limit[1],retimed_1,dff,clk_core,D,eco_retimed_limit_d_1
register u_sample_select.retimed_limit[1],retimed_1,dff,clk_core,QN,@chain:eco_retimed_limit_n_1
register u_sample_select.retimed_limit[1],retimed_1,dff,clk_core,CLK,@keep
register u_sample_select.retimed_limit[1],retimed_1,dff,clk_core,SI,@keep
register u_sample_select.retimed_limit[1],retimed_1,dff,clk_core,SE,@keep
removal_limit[2] repeater,limit_repeater_2_0,inv,,A,eco_removal_limit_n_2
removal_limit[2] repeater,limit_repeater_2_0,inv,,Y,eco_removal_limit_wire_2_1
removal_limit[2] repeater,limit_repeater_2_1,buf,,A,eco_removal_limit_wire_2_1
removal_limit[2] repeater,limit_repeater_2_1,buf,,Y,eco_removal_limit_wire_2_2
removal_limit[2] repeater,limit_repeater_2_2,buf,,A,eco_removal_limit_wire_2_2
removal_limit[2] repeater,limit_repeater_2_2,buf,,Y,eco_removal_limit_wire_2_3
removal_limit[2] repeater,limit_repeater_2_3,buf,,A,eco_removal_limit_wire_2_3
removal_limit[2] repeater,limit_repeater_2_3,buf,,Y,eco_retimed_limit_d_2
register u_sample_select.retimed_limit[2],retimed_2,dff,clk_core,D,eco_retimed_limit_d_2
register u_sample_select.retimed_limit[2],retimed_2,dff,clk_core,QN,@chain:eco_retimed_limit_n_2
register u_sample_select.retimed_limit[2],retimed_2,dff,clk_core,CLK,@keep
register u_sample_select.retimed_limit[2],retimed_2,dff,clk_core,SI,@keep
register u_sample_select.retimed_limit[2],retimed_2,dff,clk_core,SE,@keep
removal_limit[3] repeater,limit_repeater_3_0,inv,,A,eco_removal_limit_n_3
removal_limit[3] repeater,limit_repeater_3_0,inv,,Y,eco_removal_limit_wire_3_1
removal_limit[3] repeater,limit_repeater_3_1,buf,,A,eco_removal_limit_wire_3_1
removal_limit[3] repeater,limit_repeater_3_1,buf,,Y,eco_removal_limit_wire_3_2
removal_limit[3] repeater,limit_repeater_3_2,buf,,A,eco_removal_limit_wire_3_2
removal_limit[3] repeater,limit_repeater_3_2,buf,,Y,eco_removal_limit_wire_3_3
removal_limit[3] repeater,limit_repeater_3_3,buf,,A,eco_removal_limit_wire_3_3
removal_limit[3] repeater,limit_repeater_3_3,buf,,Y,eco_retimed_limit_d_3
register u_sample_select.retimed_limit[3],retimed_3,dff,clk_core,D,eco_retimed_limit_d_3
register u_sample_select.retimed_limit[3],retimed_3,dff,clk_core,QN,@chain:eco_retimed_limit_n_3
register u_sample_select.retimed_limit[3],retimed_3,dff,clk_core,CLK,@keep
register u_sample_select.retimed_limit[3],retimed_3,dff,clk_core,SI,@keep
register u_sample_select.retimed_limit[3],retimed_3,dff,clk_core,SE,@keep
loop decision with the limit,limit_join_n,nand2,,A,u_sample_select._08895_
loop decision with the limit,limit_join_n,nand2,,B,eco_limit_reached_n
loop decision with the limit,limit_join_n,nand2,,Y,eco_more_n
loop decision with the limit,limit_join,inv,,A,eco_more_n
loop decision with the limit,limit_join,inv,,Y,eco_more_buffered_in
loop decision with the limit,limit_join_drive,buf,,A,eco_more_buffered_in
loop decision with the limit,limit_join_drive,buf,,Y,eco_more
loop decision with the limit,u_sample_select._15332_,logic,,A,eco_more
loop decision with the limit,u_sample_select._15355_,logic,,B,eco_more
loop decision with the limit,u_sample_select._15362_,logic,,B,eco_more
candidate limit reached,limit_compare_07,aoi22,,Y,eco_limit_compare_01
candidate limit reached,limit_compare_07,aoi22,,A1,eco_retimed_limit_n_0
candidate limit reached,limit_compare_07,aoi22,,A2,u_sample_select._05251_
candidate limit reached,limit_compare_07,aoi22,,B1,eco_retimed_limit_n_1
candidate limit reached,limit_compare_07,aoi22,,B2,u_sample_select._05252_
candidate limit reached,limit_compare_08,oai22,,Y,eco_limit_compare_02
candidate limit reached,limit_compare_08,oai22,,A1,eco_retimed_limit_n_1
candidate limit reached,limit_compare_08,oai22,,A2,u_sample_select._05252_
candidate limit reached,limit_compare_08,oai22,,B1,eco_retimed_limit_n_2
candidate limit reached,limit_compare_08,oai22,,B2,u_sample_select._05253_
candidate limit reached,limit_compare_09,nor2,,Y,eco_limit_compare_03
candidate limit reached,limit_compare_09,nor2,,A,eco_limit_compare_01
candidate limit reached,limit_compare_09,nor2,,B,eco_limit_compare_02
candidate limit reached,limit_compare_10,aoi22,,Y,eco_limit_compare_04
candidate limit reached,limit_compare_10,aoi22,,A1,eco_retimed_limit_n_2
candidate limit reached,limit_compare_10,aoi22,,A2,u_sample_select._05253_
candidate limit reached,limit_compare_10,aoi22,,B1,eco_retimed_limit_n_3
candidate limit reached,limit_compare_10,aoi22,,B2,u_sample_select._05254_
candidate limit reached,limit_compare_11,inv,,Y,eco_limit_compare_05
candidate limit reached,limit_compare_11,inv,,A,eco_limit_compare_04
candidate limit reached,limit_compare_12,oai22,,Y,eco_limit_compare_06
candidate limit reached,limit_compare_12,oai22,,A1,eco_retimed_limit_n_3
candidate limit reached,limit_compare_12,oai22,,A2,u_sample_select._05254_
candidate limit reached,limit_compare_12,oai22,,B1,eco_limit_compare_05
candidate limit reached,limit_compare_12,oai22,,B2,eco_limit_compare_03
candidate limit reached,limit_compare_13,inv,,Y,eco_limit_reached_d
candidate limit reached,limit_compare_13,inv,,A,eco_limit_compare_06
register u_sample_select.limit_reached,limit_reached,dff,clk_core,D,eco_limit_reached_d
register u_sample_select.limit_reached,limit_reached,dff,clk_core,QN,@chain:eco_limit_reached_n
register u_sample_select.limit_reached,limit_reached,dff,clk_core,CLK,@keep
register u_sample_select.limit_reached,limit_reached,dff,clk_core,SI,@keep
register u_sample_select.limit_reached,limit_reached,dff,clk_core,SE,@keep
ID bit 0 to its tie-high,u_axi_regs.gen_revision[0].u_bit.u_tie_high,tiehi,,H,u_axi_regs._0169_
ID bit 0 tie-low unused,u_axi_regs.gen_revision[0].u_bit.u_tie_low,tielo,,L,eco_revision_bit_0_low
