include = "signoff/foulard_dmm_2l.limits.toml"
name = "foulard_dmm_2l"
design = "designs/foulard_dmm_2l.json"

[files]
synth = "build/foulard_dmm_2l/flow/synth/foulard_dmm.v"
def = "build/foulard_dmm_2l/flow/final/foulard_dmm.def"
gds = "build/foulard_dmm_2l/flow/final/foulard_dmm.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD = "1000" }

# Outside shift the scan ports take the stream budget; the specification gives
# them a budget in shift mode only.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# the kit's register-file models have the wrong ports
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each sampled only by the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request_toggle", "u_cdc.acknowledge_toggle", "u_cdc.core_running", "u_cdc.pclk_end_reset_held"]
reason = "toggle handshake of register accesses and the reset of each end, synchronized by dmm_sync in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_seq.status_busy", "u_seq.status_idle"]
reason = "status levels of the sequencer, read in the APB status register through dmm_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_write", "u_cdc.held_address", "u_cdc.held_write_data", "u_cdc.held_read_data", "u_cdc.held_error"]
reason = "request and response held stable until the synchronized toggle enables their capture gate"

[[allow]]
what = "unread_input"
names = ["vtx_data[111]", "vtx_data[112]", "vtx_data[113]", "vtx_data[114]", "vtx_data[115]", "vtx_data[116]",
    "vtx_data[117]", "vtx_data[118]", "vtx_data[119]", "vtx_data[120]", "vtx_data[121]", "vtx_data[122]", "vtx_data[123]"]
reason = "reserved bits of the vertex header, ignored by the specification (section Input formats); vertex beats use bits 95:0 and 127 only"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-addressed: accesses use apb_paddr[11:2] and bits 1:0 are ignored (interface specification, section APB)"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "dmm_apb takes an access on apb_psel and answers with a registered apb_pready, which can rise only at the edge that ends the setup phase or later, so apb_penable carries nothing that it needs"

# unit benches: their runs count for coverage and mutants; the leaf bench
# builds one, two and three lanes, which the top bench cannot; the accumulator
# paths bench drives the corners of both add paths of a bank
[[extra_bench]]
top = "dmm_accum_tb"
files = ["tb/unit/dmm_accum_tb.sv"]
plusargs = ["+seed=1"]

[[extra_bench]]
top = "dmm_accum_paths_tb"
files = ["tests/bench/dmm_accum_paths_tb.sv"]
plusargs = ["+seed=1"]

[[extra_bench]]
top = "dmm_front_tb"
files = ["tb/unit/dmm_front_tb.sv"]
plusargs = ["+seed=1"]

[[extra_bench]]
top = "dmm_dir_tb"
files = ["tb/unit/dmm_dir_tb.sv"]
plusargs = ["+seed=1"]

[[extra_bench]]
top = "dmm_spass_leaf_tb"
files = ["tb/unit/dmm_spass_leaf_tb.sv"]
plusargs = ["+seed=1"]

[[extra_bench]]
top = "dmm_result_tb"
files = ["tb/unit/dmm_result_tb.sv"]
plusargs = ["+seed=1"]

[[extra_bench]]
top = "dmm_cdc_tb"
files = ["tb/unit/dmm_cdc_tb.sv"]
plusargs = ["+seed=1"]

# the top at its ports: clusters from idle, the first beats after each reset,
# source pauses in the direction and triangle passes, pauses before beats that
# an intake takes without its consumer, and register accesses and the APB
# reset in idle
# The last run starts every register at 0 instead of the random start of the
# others. Registers without a reset, such as a replica's read_pending, then
# take the start value that a fault in their gate enable needs to show.
[[extra_bench]]
top = "dmm_wake_tb"
files = ["tb/dmm_tb_pkg.sv", "tests/bench/dmm_wake_tb.sv"]
plusargs = ["+test=idle_start +seed=1", "+test=reset_first_beat +seed=1", "+test=vertex_pause +seed=1",
    "+test=triangle_pause +seed=1", "+test=error_pauses +seed=1", "+test=apb_idle +seed=1",
    "+test=apb_reset_idle +seed=1", "+test=idle_start +seed=1 +verilator+rand+reset+0"]

# stop on error: back-to-back clusters with the flagged cluster's successor
# waiting or late, the resume sequence, stray beats and drops, a CONTROL write
# at the stop edge, stop_on_error at 0, resets while stopped, and a stop on
# each end-record flag
[[extra_bench]]
top = "dmm_stop_tb"
files = ["tb/dmm_tb_pkg.sv", "tests/bench/dmm_stop_tb.sv"]
plusargs = ["+test=back_to_back +seed=1", "+test=late_vertices +seed=1", "+test=resume +seed=1",
    "+test=stray_and_drop +seed=1", "+test=write_at_stop +seed=1", "+test=no_stop +seed=1",
    "+test=resets_stopped +seed=1", "+test=every_flag +seed=1"]

# flush: a triangle swept over the edge at which the core applies a flush, so
# that its cluster runs, is discarded by the flush or is dropped after it, and
# then the next cluster; beats waiting in a full triangle or vertex skid buffer
# at a flush, discarded with it
[[extra_bench]]
top = "dmm_flush_tb"
files = ["tb/dmm_tb_pkg.sv", "tests/bench/dmm_flush_tb.sv"]
plusargs = ["+test=start_sweep +seed=1", "+test=triangle_skid +seed=1", "+test=vertex_skid +seed=1"]

# each reset alone against the register crossing, in idle and in steps of
# about 3 ns through a write, with the end-reset synchronizer resolving up to
# two clk edges after the request synchronizer, at the same edge, or up to two
# edges before (the bench holds one first stage at its old value)
[[extra_bench]]
top = "dmm_cdc_reset_tb"
files = ["tests/bench/dmm_cdc_reset_tb.sv"]
plusargs = ["+test=apb_reset +seed=1", "+test=core_reset +seed=1"]

# shared vertices: a fan of 256 triangles around one vertex, the same around a
# vertex of each bank, and triangles (5, 6, r), each against the strips; full
# clusters sent as eight fans of 32 triangles, as the torus, as the fans of rim
# steps 5 and 122, as the fan of step 10 around a vertex of bank 3 and as the
# bipyramid of step 5, against the cluster-period bound. The runs over every rim order fail on the present accumulator and run
# apart, by make bench-fan-orders, as a listed miss.
[[extra_bench]]
top = "dmm_fan_tb"
files = ["tb/dmm_tb_pkg.sv", "tests/bench/dmm_fan_tb.sv"]
plusargs = ["+test=fan_intake +seed=1", "+test=fan_banks_intake +seed=1", "+test=pair_intake +seed=1", "+test=fan_period +seed=1",
    "+test=torus_intake +seed=1", "+test=torus_period +seed=1", "+test=same_bank_intake +seed=1",
    "+test=fan_five_period +seed=1", "+test=fan_step122_period +seed=1",
    "+test=fan_step10_b3_period +seed=1", "+test=bipyramid_step5_period +seed=1"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# IR feed points: bumps on the chip's 50 um grid over the derivative's
# outline, VSS 25 um east of VDD, each bump feeding every M9 strap of its net
# under its 16 um pad
[power]
sources.VDD = [
    ["M9", 24.080, 14.000],
    ["M9", 18.080, 14.000],
    ["M9", 12.080, 14.000],
    ["M9", 24.080, 64.000],
    ["M9", 18.080, 64.000],
    ["M9", 12.080, 64.000],
    ["M9", 24.080, 114.000],
    ["M9", 18.080, 114.000],
    ["M9", 12.080, 114.000],
    ["M9", 72.080, 14.000],
    ["M9", 66.080, 14.000],
    ["M9", 72.080, 64.000],
    ["M9", 66.080, 64.000],
    ["M9", 72.080, 114.000],
    ["M9", 66.080, 114.000],
    ["M9", 126.080, 14.000],
    ["M9", 120.080, 14.000],
    ["M9", 114.080, 14.000],
    ["M9", 126.080, 64.000],
    ["M9", 120.080, 64.000],
    ["M9", 114.080, 64.000],
    ["M9", 126.080, 114.000],
    ["M9", 120.080, 114.000],
    ["M9", 114.080, 114.000],
    ["M9", 174.080, 14.000],
    ["M9", 168.080, 14.000],
    ["M9", 162.080, 14.000],
    ["M9", 174.080, 64.000],
    ["M9", 168.080, 64.000],
    ["M9", 162.080, 64.000],
    ["M9", 174.080, 114.000],
    ["M9", 168.080, 114.000],
    ["M9", 162.080, 114.000],
]
sources.VSS = [
    ["M9", 51.080, 14.000],
    ["M9", 45.080, 14.000],
    ["M9", 39.080, 14.000],
    ["M9", 51.080, 64.000],
    ["M9", 45.080, 64.000],
    ["M9", 39.080, 64.000],
    ["M9", 51.080, 114.000],
    ["M9", 45.080, 114.000],
    ["M9", 39.080, 114.000],
    ["M9", 99.080, 14.000],
    ["M9", 93.080, 14.000],
    ["M9", 87.080, 14.000],
    ["M9", 99.080, 64.000],
    ["M9", 93.080, 64.000],
    ["M9", 87.080, 64.000],
    ["M9", 99.080, 114.000],
    ["M9", 93.080, 114.000],
    ["M9", 87.080, 114.000],
    ["M9", 147.080, 14.000],
    ["M9", 141.080, 14.000],
    ["M9", 147.080, 64.000],
    ["M9", 141.080, 64.000],
    ["M9", 147.080, 114.000],
    ["M9", 141.080, 114.000],
    ["M9", 201.080, 14.000],
    ["M9", 195.080, 14.000],
    ["M9", 189.080, 14.000],
    ["M9", 201.080, 64.000],
    ["M9", 195.080, 64.000],
    ["M9", 189.080, 64.000],
    ["M9", 201.080, 114.000],
    ["M9", 195.080, 114.000],
    ["M9", 189.080, 114.000],
]

[[rebuilt]]
committed = "views/foulard_dmm_2l/foulard_dmm.lef"
built = "build/foulard_dmm_2l/flow/views/foulard_dmm.lef"

[[rebuilt]]
committed = "views/foulard_dmm_2l/foulard_dmm_SS.lib"
built = "build/foulard_dmm_2l/flow/views/foulard_dmm_SS.lib"

[[rebuilt]]
committed = "views/foulard_dmm_2l/foulard_dmm_TT.lib"
built = "build/foulard_dmm_2l/flow/views/foulard_dmm_TT.lib"

[[rebuilt]]
committed = "views/foulard_dmm_2l/foulard_dmm_FF.lib"
built = "build/foulard_dmm_2l/flow/views/foulard_dmm_FF.lib"
