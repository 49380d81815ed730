# PLAICE-LWE sign-off limits for a metal revision of release 1.2, the same as the base limits, from the PLAICE-LWE requirements

kind = "block"
kit = "asap7"

# About 50,000 cells planned; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Every macro accessed every cycle, as in memory BIST
[power]
macro_mw.fakeram_256x64 = 2.5

# Asynchronous test pins and reset inputs, at most one core period
[timing]
max_delay_ns = 0.943

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func", "bist"]
period_ns = 1.887
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# North edge, abutted motion search
[[timing.port]]
name = ["smp_*", "ref_*", "src_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# South edge, abutted mode decision
[[timing.port]]
name = ["res_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# East edge, AXI4-Lite on axi_clk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# East edge, scan in shift mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Candidate rate of the sustained workload: 320 cycles at 2 lanes, 560 at 1, 200 at 4
[[goal]]
figure = "candidate_cycles_over_budget"
value = "bench_candidate_cycles - (80 + 480 / bench_lanes)"
max = 0

# March C- on every macro at the core clock
[[goal]]
figure = "bench_bist_cycles"
max = 3000

# Outline fixed at RTL freeze: 432.54 x 86.94 um die, 5:1 from 53% utilization; it never grows
[[goal]]
figure = "die_area_um2"
max = 37605.1
