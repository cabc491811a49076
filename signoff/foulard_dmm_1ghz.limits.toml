# Foulard-DMM, 1 GHz speed grade: the specification's limits (locked).
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 cell instances

[limits]
ir_drop_pct = 2.5              # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x128 = 2.0     # 256-word single-port macro, for IR
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_32x46 = 1.0   # 1R1W macro, for IR
macro_mw.fakeregfile_64x64 = 1.0

[timing]
max_delay_ns = 1.0             # longest bound on a crossing or an asynchronous input

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000              # 1 GHz grade at SS 0.63 V 100 C
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0               # APB, asynchronous to clk
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "vtx_*"
modes = ["func"]
input_ns = [0.0, 0.4]          # builder front end is adjacent
output_ns = [0.0, 0.4]

[[timing.port]]
name = "tri_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.55]         # node writer is across the cluster
output_ns = [0.0, 0.55]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_shell_lanes"   # the sizing parameter, printed by the bench
min = 1
max = 3

[[goal]]
figure = "cluster_period_vs_plan"   # measured cycles per full cluster over the planned figure for the lane count
value = "bench_cluster_cycles / (1150 - 350 * (bench_shell_lanes - 1) + 100 * (bench_shell_lanes - 1) * (bench_shell_lanes - 2))"
max = 1.05

[[goal]]
figure = "die_area_um2"   # the 3:2 outline at 54% starting utilization of the netlist with a hot add path in each accumulator bank: release 2.3 starts at 54.4% on 496 rows by 3,720 sites (die 203.04 x 136.08 um, 27,630 um2), and the bound leaves 2% for the mend of the hot path
max = 28200
