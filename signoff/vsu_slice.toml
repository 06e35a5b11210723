include = "signoff/vsu_slice.limits.toml"
design = "designs/vsu_slice.json"

[files]
synth = "build/vsu_slice/synth.v"
def = "build/vsu_slice/final.def"
gds = "build/vsu_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vsu_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsu_slice/shift.sdc"]

# port budgets, derived in the plan's section on port budgets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "bc_*"
input_ns = [0.030, 0.900]

[[timing.port]]
name = "fb_*"
input_ns = [0.030, 0.900]

[[timing.port]]
name = "hd_*"
output_ns = [-0.020, 1.050]

[[timing.port]]
name = "gnt_*"
input_ns = [0.030, 1.040]

[[timing.port]]
name = "dr_*"
output_ns = [-0.020, 0.900]

[[timing.port]]
name = "cr_*"
output_ns = [-0.020, 1.000]

[[timing.port]]
name = "ring_in_*"
input_ns = [-0.020, 5.000]

[[timing.port]]
name = "ring_out_*"
output_ns = [-0.020, 5.000]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.020, 0.625]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.020, 0.625]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.020, 5.000]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.020, 5.000]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.v"]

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
scheme = "static"
from = ["slice_id"]
reason = "a strap tied in the top, which never switches; the ring node reads it as its node number"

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

# planned feed points: the top's M8 pairs, 25 um apart, cross the slice's
# M5 straps, 10.8 um apart, and the straps over its register files, by
# stacked vias, and nothing else feeds the slice. They follow the grid scripts of both levels.
[power]
sources.VDD = [
  ["M5", 5.244, 5.91], ["M5", 16.044, 5.91], ["M5", 26.844, 5.91], ["M5", 37.644, 5.91], ["M5", 48.444, 5.91], ["M5", 59.244, 5.91], ["M5", 70.044, 5.91], ["M5", 75.516, 5.91],
  ["M5", 5.244, 30.91], ["M5", 16.044, 30.91], ["M5", 26.844, 30.91], ["M5", 37.644, 30.91], ["M5", 48.444, 30.91], ["M5", 59.244, 30.91], ["M5", 70.044, 30.91], ["M5", 75.516, 30.91],
  ["M5", 5.244, 55.91], ["M5", 16.044, 55.91], ["M5", 26.844, 55.91], ["M5", 37.644, 55.91], ["M5", 48.444, 55.91], ["M5", 59.244, 55.91], ["M5", 70.044, 55.91],
  ["M5", 5.244, 80.91], ["M5", 16.044, 80.91], ["M5", 26.844, 80.91], ["M5", 37.644, 80.91], ["M5", 48.444, 80.91], ["M5", 59.244, 80.91], ["M5", 70.044, 80.91],
  ["M5", 5.244, 105.91], ["M5", 16.044, 105.91], ["M5", 26.844, 105.91], ["M5", 29.388, 105.91], ["M5", 37.644, 105.91], ["M5", 48.444, 105.91], ["M5", 59.244, 105.91], ["M5", 70.044, 105.91],
  ["M5", 5.244, 130.91], ["M5", 16.044, 130.91], ["M5", 26.844, 130.91], ["M5", 29.388, 130.91], ["M5", 37.644, 130.91], ["M5", 48.444, 130.91], ["M5", 59.244, 130.91], ["M5", 70.044, 130.91],
]
sources.VSS = [
  ["M5", 3.756, 9.11], ["M5", 14.556, 9.11], ["M5", 25.356, 9.11], ["M5", 36.156, 9.11], ["M5", 46.956, 9.11], ["M5", 57.756, 9.11], ["M5", 68.556, 9.11], ["M5", 79.356, 9.11],
  ["M5", 3.756, 34.11], ["M5", 14.556, 34.11], ["M5", 25.356, 34.11], ["M5", 36.156, 34.11], ["M5", 46.956, 34.11], ["M5", 57.756, 34.11], ["M5", 68.556, 34.11], ["M5", 79.356, 34.11],
  ["M5", 3.756, 59.11], ["M5", 14.556, 59.11], ["M5", 25.356, 59.11], ["M5", 36.156, 59.11], ["M5", 46.956, 59.11], ["M5", 57.756, 59.11], ["M5", 68.556, 59.11], ["M5", 79.356, 59.11],
  ["M5", 3.756, 84.11], ["M5", 14.556, 84.11], ["M5", 25.356, 84.11], ["M5", 36.156, 84.11], ["M5", 46.956, 84.11], ["M5", 57.756, 84.11], ["M5", 68.556, 84.11], ["M5", 79.356, 84.11],
  ["M5", 3.756, 109.11], ["M5", 14.556, 109.11], ["M5", 25.356, 109.11], ["M5", 31.452, 109.11], ["M5", 36.156, 109.11], ["M5", 41.052, 109.11], ["M5", 46.956, 109.11], ["M5", 57.756, 109.11], ["M5", 68.556, 109.11], ["M5", 79.356, 109.11],
  ["M5", 3.756, 134.11], ["M5", 14.556, 134.11], ["M5", 25.356, 134.11], ["M5", 31.452, 134.11], ["M5", 36.156, 134.11], ["M5", 41.052, 134.11], ["M5", 46.956, 134.11], ["M5", 57.756, 134.11], ["M5", 68.556, 134.11], ["M5", 79.356, 134.11],
]
