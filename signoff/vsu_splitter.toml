include = "signoff/vsu_splitter.limits.toml"
design = "designs/vsu_splitter.json"

[files]
synth = "build/vsu_splitter/synth.v"
def = "build/vsu_splitter/final.def"
gds = "build/vsu_splitter/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vsu_splitter/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsu_splitter/shift.sdc"]

# port budgets, derived in the plan's section on port budgets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "rf_*"
input_ns = [-0.020, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "seq_*"
input_ns = [-0.020, 0.725]
output_ns = [0.0, 0.725]

[[timing.port]]
name = "ptw_*"
input_ns = [-0.020, 0.660]
output_ns = [0.0, 0.660]

[[timing.port]]
name = "bc_*"
output_ns = [0.0, 1.000]

[[timing.port]]
name = "fb_*"
output_ns = [0.0, 1.000]

[[timing.port]]
name = "cp_*"
output_ns = [0.0, 1.000]

[[timing.port]]
name = "cr_*"
input_ns = [-0.020, 0.500]

[[timing.port]]
name = "flt_*"
input_ns = [-0.020, 0.500]

[[timing.port]]
name = "ring_in_*"
input_ns = [-0.020, 5.000]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 5.000]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.020, 0.625]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.020, 5.000]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.000]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each taken into its domain by a two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so each port reaches its whole domain; the tester holds both still while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request*"]
reason = "the ring request into the clk side's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge*", "u_reset_sync.u_sync.stage2*"]
reason = "the acknowledge and the synchronized clk reset into the ring side's two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_out_write*", "u_ring_node.ring_out_addr*", "u_ring_node.ring_out_data*"]
reason = "held by the ring side from before the request rises until the acknowledge returns, and read on the clk side only behind the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_data*"]
reason = "loaded before the acknowledge rises and held until the request falls, and taken on the ring side only behind the acknowledge synchronizer"

# planned feed points: the top's M7 straps, 10.8 um apart, carry its M8
# pairs down to the splitter's M6 straps, and each point is the M6 strap
# nearest an M8 pair. They follow the grid scripts of both levels.
[power]
sources.VDD = [
  ["M6", 2.27, 7.14], ["M6", 13.07, 7.14], ["M6", 23.87, 7.14], ["M6", 34.67, 7.14],
  ["M6", 2.27, 28.74], ["M6", 13.07, 28.74], ["M6", 23.87, 28.74], ["M6", 34.67, 28.74],
  ["M6", 2.27, 55.74], ["M6", 13.07, 55.74], ["M6", 23.87, 55.74], ["M6", 34.67, 55.74],
  ["M6", 2.27, 82.74], ["M6", 13.07, 82.74], ["M6", 23.87, 82.74], ["M6", 34.67, 82.74],
  ["M6", 2.27, 104.34], ["M6", 13.07, 104.34], ["M6", 23.87, 104.34], ["M6", 34.67, 104.34],
  ["M6", 2.27, 131.34], ["M6", 13.07, 131.34], ["M6", 23.87, 131.34], ["M6", 34.67, 131.34],
]
sources.VSS = [
  ["M6", 3.36, 7.52], ["M6", 14.16, 7.52], ["M6", 24.96, 7.52], ["M6", 35.76, 7.52],
  ["M6", 3.36, 34.52], ["M6", 14.16, 34.52], ["M6", 24.96, 34.52], ["M6", 35.76, 34.52],
  ["M6", 3.36, 61.52], ["M6", 14.16, 61.52], ["M6", 24.96, 61.52], ["M6", 35.76, 61.52],
  ["M6", 3.36, 83.12], ["M6", 14.16, 83.12], ["M6", 24.96, 83.12], ["M6", 35.76, 83.12],
  ["M6", 3.36, 110.12], ["M6", 14.16, 110.12], ["M6", 24.96, 110.12], ["M6", 35.76, 110.12],
  ["M6", 3.36, 131.72], ["M6", 14.16, 131.72], ["M6", 24.96, 131.72], ["M6", 35.76, 131.72],
]
