# PLAICE-LWE sign-off configuration

include = "signoff/plaice_lwe.limits.toml"
design = "design.json"

# The AXI clock is the core clock divided by two outside the block
related_clocks = [["core_clk", "axi_clk"]]

# The layout that is judged; an earlier stage can be named with -D layout=...
[vars]
layout = "build/flow/final"

[files]
synth = "build/synth/plaice_lwe.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power at TT on the sustained workload that the design controls: power_mw less
# the fixed 2.5 mW that the limits add to each of the 16 macros whatever their
# accesses (the PLAICE-LWE requirements, section Floorplan, give that figure for a
# macro accessed every cycle, for IR analysis). The charge stays in power_mw, where
# the IR drop is judged, and is taken out here because no design can change it.
# The bound is half of release 1.0's 59.4 mW on the same basis (99.4 - 40, run r03).
[[goal]]
figure = "power_less_fixed_macro_mw"
value = "power_mw - 16 * 2.5"
max = 29.7

# Deliberate fault for the contents check of the test-mode bench: the last
# March C- operation writes ones in place of its read
[[fault]]
name = "march_last_write"
patch = "tests/faults/march_last_write.patch"
command = "make --no-print-directory bench_run BENCH_TOP=plaice_lwe_bypass_tb BENCH_PLUSARGS=+test=bist_test_mode"
says = "after March C-, expected 0"

# Deliberate faults of a consumer that takes macro read data a cycle late, where
# only the macro's held output keeps it right. The reference banks and the
# coefficient copies are accessed again on the next edge, which the late read
# test ensures for every one of them. A source macro never is, so the late
# source consumer shows only in the test-mode scenario, whose bypass words
# change on every edge.
[[fault]]
name = "late_span_read"
patch = "tests/faults/late_span_read.patch"
command = "make --no-print-directory bench_run BENCH_TOP=plaice_lwe_tb BENCH_PLUSARGS='+test=bist_pin +reads=late'"
says = "differs, expected/seen"

[[fault]]
name = "late_tap_read"
patch = "tests/faults/late_tap_read.patch"
command = "make --no-print-directory bench_run BENCH_TOP=plaice_lwe_tb BENCH_PLUSARGS='+test=bist_pin +reads=late'"
says = "differs, expected/seen"

[[fault]]
name = "late_source_read"
patch = "tests/faults/late_source_read.patch"
command = "make --no-print-directory bench_run BENCH_TOP=plaice_lwe_tb BENCH_PLUSARGS='+test=degenerate +next=rounding +capture=test_mode'"
says = "differs, expected/seen"

# Hand-off views: the block's abstract, one timing view per corner and one
# constraint file per mode, committed for the integrator and written again by
# every build
[[rebuilt]]
committed = "views/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/handoff/*.sdc"

# Scan test-mode runs, in a bench of their own because their checkers are bound
# into the macro models and wrappers. Sign-off gives the bench defines of
# design.json to the design bench alone, so the two benches that hold it repeat
# its pipeline depths.
[[extra_bench]]
top = "plaice_lwe_bypass_tb"
files = ["tb/fakeram_256x64.sv", "tb/ICGx1_ASAP7_75t_R.sv", "tb/plaice_lwe_tb.sv", "tb/plaice_lwe_bypass_tb.sv"]
plusargs = ["+test=bypass", "+test=bist_test_mode"]
defines = { LWE_FIRST_CANDIDATE_CYCLES = 22, LWE_ENGINE_CYCLES = 267 }
timescale = "1ns/1ps"

# Macro clock gate runs, in a bench of their own because the checker is bound
# into the macro models
[[extra_bench]]
top = "plaice_lwe_macro_clock_tb"
files = ["tb/fakeram_256x64.sv", "tb/ICGx1_ASAP7_75t_R.sv", "tb/plaice_lwe_tb.sv", "tests/macro_clock_tb.sv"]
plusargs = ["+test=reset_core", "+test=bist +sram_fault=gen_bank[5]", "+test=degenerate +next=rounding +capture=test_mode", "+test=bypass", "+test=bist_test_mode"]
defines = { LWE_FIRST_CANDIDATE_CYCLES = 22, LWE_ENGINE_CYCLES = 267 }
timescale = "1ns/1ps"

# Macro accesses around core resets of the minimum length, in a bench of its own
# because its checker is bound into the macro models
[[extra_bench]]
top = "plaice_lwe_macro_access_tb"
files = ["tb/fakeram_256x64.sv", "tb/ICGx1_ASAP7_75t_R.sv", "tests/macro_access_tb.sv"]
plusargs = ["+test=reset_warp +case=workload"]
timescale = "1ns/1ps"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops, chains and lockup latches are added by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain passes from the clk_core tree to the clk_axi tree"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "The AXI4-Lite slave ignores the byte offset of word-aligned addresses and the protection bits"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func", "bist"]
reason = "Each reset pin is taken through the two-flop synchronizer of its own domain (u_core_reset, u_axi_reset), for assertion and release alike"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "Asynchronous BIST start pin, taken through the two-flop synchronizer u_bist_sync"

# The specification budgets the functional ports in func and bist and the scan
# pins in shift. Keep the functional budgets on scan_clk in shift, time the scan
# pins as core-clock ports in func and bist, and drive and load the clocks,
# resets and static test pins like the other east pins, so that every port is
# bounded in every mode.
[[timing.port]]
name = ["smp_*", "ref_*", "src_*", "res_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["clk_core", "clk_axi", "rst_core_n", "rst_axi_n", "test_mode", "scan_en", "bist_start", "bist_done", "bist_fail"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
