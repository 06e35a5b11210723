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
output_ns = [0.0, 1.050]

[[timing.port]]
name = "gnt_*"
input_ns = [0.030, 1.040]

[[timing.port]]
name = "dr_*"
output_ns = [0.0, 0.900]

[[timing.port]]
name = "cr_*"
output_ns = [0.0, 1.000]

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
# M5 straps, 10.8 um apart, by stacked vias, and nothing else feeds the
# slice. They follow the grid scripts of both levels.
[power]
sources.VDD = [
  ["M5", 3.98, 5.91], ["M5", 14.78, 5.91], ["M5", 25.58, 5.91], ["M5", 36.38, 5.91], ["M5", 47.18, 5.91], ["M5", 57.98, 5.91], ["M5", 68.78, 5.91], ["M5", 79.58, 5.91],
  ["M5", 3.98, 30.91], ["M5", 14.78, 30.91], ["M5", 25.58, 30.91], ["M5", 36.38, 30.91], ["M5", 47.18, 30.91], ["M5", 57.98, 30.91], ["M5", 68.78, 30.91], ["M5", 79.58, 30.91],
  ["M5", 3.98, 55.91], ["M5", 14.78, 55.91], ["M5", 25.58, 55.91], ["M5", 36.38, 55.91], ["M5", 47.18, 55.91], ["M5", 57.98, 55.91], ["M5", 68.78, 55.91], ["M5", 79.58, 55.91],
  ["M5", 3.98, 80.91], ["M5", 14.78, 80.91], ["M5", 25.58, 80.91], ["M5", 36.38, 80.91], ["M5", 47.18, 80.91], ["M5", 57.98, 80.91], ["M5", 68.78, 80.91], ["M5", 79.58, 80.91],
  ["M5", 3.98, 105.91], ["M5", 14.78, 105.91], ["M5", 25.58, 105.91], ["M5", 36.38, 105.91], ["M5", 47.18, 105.91], ["M5", 57.98, 105.91], ["M5", 68.78, 105.91], ["M5", 79.58, 105.91],
  ["M5", 3.98, 130.91], ["M5", 14.78, 130.91], ["M5", 25.58, 130.91], ["M5", 36.38, 130.91], ["M5", 47.18, 130.91], ["M5", 57.98, 130.91], ["M5", 68.78, 130.91], ["M5", 79.58, 130.91],
]
sources.VSS = [
  ["M5", 5.47, 9.11], ["M5", 16.27, 9.11], ["M5", 27.07, 9.11], ["M5", 37.87, 9.11], ["M5", 48.67, 9.11], ["M5", 59.47, 9.11], ["M5", 70.27, 9.11], ["M5", 81.07, 9.11],
  ["M5", 5.47, 34.11], ["M5", 16.27, 34.11], ["M5", 27.07, 34.11], ["M5", 37.87, 34.11], ["M5", 48.67, 34.11], ["M5", 59.47, 34.11], ["M5", 70.27, 34.11], ["M5", 81.07, 34.11],
  ["M5", 5.47, 59.11], ["M5", 16.27, 59.11], ["M5", 27.07, 59.11], ["M5", 37.87, 59.11], ["M5", 48.67, 59.11], ["M5", 59.47, 59.11], ["M5", 70.27, 59.11], ["M5", 81.07, 59.11],
  ["M5", 5.47, 84.11], ["M5", 16.27, 84.11], ["M5", 27.07, 84.11], ["M5", 37.87, 84.11], ["M5", 48.67, 84.11], ["M5", 59.47, 84.11], ["M5", 70.27, 84.11], ["M5", 81.07, 84.11],
  ["M5", 5.47, 109.11], ["M5", 16.27, 109.11], ["M5", 27.07, 109.11], ["M5", 37.87, 109.11], ["M5", 48.67, 109.11], ["M5", 59.47, 109.11], ["M5", 70.27, 109.11], ["M5", 81.07, 109.11],
  ["M5", 5.47, 134.11], ["M5", 16.27, 134.11], ["M5", 27.07, 134.11], ["M5", 37.87, 134.11], ["M5", 48.67, 134.11], ["M5", 59.47, 134.11], ["M5", 70.27, 134.11], ["M5", 81.07, 134.11],
]
