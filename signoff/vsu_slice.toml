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
reason = "held by the ring side from before the request rises until the acknowledge returns, or until it drops the request in a clk reset, and read on the clk side only behind the request synchronizer and out of reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_data*"]
reason = "loaded on the clk edge at which the acknowledge rises and never in a clk reset, held until the next access, and taken on the ring side only behind the acknowledge synchronizer"

# planned feed points: the top's M8 pairs, 20 um apart, cross the slice's
# M5 straps, 5.4 um apart, and the straps over its register files, by
# stacked vias, and nothing else feeds the slice. They follow the grid scripts of both levels.
[power]
sources.VDD = [
  ["M5", 5.244, 8.318], ["M5", 10.668, 8.318], ["M5", 16.044, 8.318], ["M5", 21.468, 8.318], ["M5", 26.844, 8.318], ["M5", 32.268, 8.318], ["M5", 37.644, 8.318], ["M5", 43.068, 8.318], ["M5", 48.444, 8.318], ["M5", 53.868, 8.318], ["M5", 59.244, 8.318], ["M5", 64.668, 8.318], ["M5", 70.044, 8.318], ["M5", 72.78, 8.318], ["M5", 75.468, 8.318], ["M5", 78.156, 8.318],
  ["M5", 5.244, 18.318], ["M5", 10.668, 18.318], ["M5", 16.044, 18.318], ["M5", 21.468, 18.318], ["M5", 26.844, 18.318], ["M5", 32.268, 18.318], ["M5", 37.644, 18.318], ["M5", 43.068, 18.318], ["M5", 48.444, 18.318], ["M5", 53.868, 18.318], ["M5", 59.244, 18.318], ["M5", 64.668, 18.318], ["M5", 70.044, 18.318], ["M5", 72.78, 18.318], ["M5", 75.468, 18.318], ["M5", 78.156, 18.318],
  ["M5", 5.244, 28.318], ["M5", 10.668, 28.318], ["M5", 16.044, 28.318], ["M5", 21.468, 28.318], ["M5", 26.844, 28.318], ["M5", 32.268, 28.318], ["M5", 37.644, 28.318], ["M5", 43.068, 28.318], ["M5", 48.444, 28.318], ["M5", 53.868, 28.318], ["M5", 59.244, 28.318], ["M5", 64.668, 28.318], ["M5", 70.044, 28.318], ["M5", 72.78, 28.318], ["M5", 75.468, 28.318], ["M5", 78.156, 28.318],
  ["M5", 5.244, 38.318], ["M5", 10.668, 38.318], ["M5", 16.044, 38.318], ["M5", 21.468, 38.318], ["M5", 26.844, 38.318], ["M5", 32.268, 38.318], ["M5", 37.644, 38.318], ["M5", 43.068, 38.318], ["M5", 48.444, 38.318], ["M5", 53.868, 38.318], ["M5", 59.244, 38.318], ["M5", 64.668, 38.318], ["M5", 70.044, 38.318], ["M5", 75.468, 38.318],
  ["M5", 5.244, 48.318], ["M5", 10.668, 48.318], ["M5", 16.044, 48.318], ["M5", 21.468, 48.318], ["M5", 26.844, 48.318], ["M5", 32.268, 48.318], ["M5", 37.644, 48.318], ["M5", 43.068, 48.318], ["M5", 48.444, 48.318], ["M5", 53.868, 48.318], ["M5", 59.244, 48.318], ["M5", 64.668, 48.318], ["M5", 70.044, 48.318], ["M5", 75.468, 48.318],
  ["M5", 5.244, 58.318], ["M5", 10.668, 58.318], ["M5", 16.044, 58.318], ["M5", 21.468, 58.318], ["M5", 26.844, 58.318], ["M5", 32.268, 58.318], ["M5", 37.644, 58.318], ["M5", 43.068, 58.318], ["M5", 48.444, 58.318], ["M5", 53.868, 58.318], ["M5", 59.244, 58.318], ["M5", 64.668, 58.318], ["M5", 70.044, 58.318], ["M5", 75.468, 58.318],
  ["M5", 5.244, 68.318], ["M5", 10.668, 68.318], ["M5", 16.044, 68.318], ["M5", 21.468, 68.318], ["M5", 26.844, 68.318], ["M5", 32.268, 68.318], ["M5", 37.644, 68.318], ["M5", 43.068, 68.318], ["M5", 48.444, 68.318], ["M5", 53.868, 68.318], ["M5", 59.244, 68.318], ["M5", 64.668, 68.318], ["M5", 70.044, 68.318], ["M5", 75.468, 68.318],
  ["M5", 5.244, 78.318], ["M5", 10.668, 78.318], ["M5", 16.044, 78.318], ["M5", 21.468, 78.318], ["M5", 26.844, 78.318], ["M5", 32.268, 78.318], ["M5", 37.644, 78.318], ["M5", 43.068, 78.318], ["M5", 48.444, 78.318], ["M5", 53.868, 78.318], ["M5", 59.244, 78.318], ["M5", 64.668, 78.318], ["M5", 70.044, 78.318], ["M5", 75.468, 78.318],
  ["M5", 5.244, 88.318], ["M5", 10.668, 88.318], ["M5", 16.044, 88.318], ["M5", 21.468, 88.318], ["M5", 26.844, 88.318], ["M5", 32.268, 88.318], ["M5", 37.644, 88.318], ["M5", 43.068, 88.318], ["M5", 48.444, 88.318], ["M5", 53.868, 88.318], ["M5", 59.244, 88.318], ["M5", 64.668, 88.318], ["M5", 70.044, 88.318], ["M5", 75.468, 88.318],
  ["M5", 5.244, 98.318], ["M5", 10.668, 98.318], ["M5", 16.044, 98.318], ["M5", 21.468, 98.318], ["M5", 26.844, 98.318], ["M5", 32.268, 98.318], ["M5", 37.644, 98.318], ["M5", 43.068, 98.318], ["M5", 48.444, 98.318], ["M5", 53.868, 98.318], ["M5", 59.244, 98.318], ["M5", 64.668, 98.318], ["M5", 70.044, 98.318], ["M5", 75.468, 98.318],
  ["M5", 5.244, 108.318], ["M5", 10.668, 108.318], ["M5", 16.044, 108.318], ["M5", 21.468, 108.318], ["M5", 26.844, 108.318], ["M5", 29.58, 108.318], ["M5", 32.268, 108.318], ["M5", 34.956, 108.318], ["M5", 37.644, 108.318], ["M5", 43.068, 108.318], ["M5", 48.444, 108.318], ["M5", 53.868, 108.318], ["M5", 59.244, 108.318], ["M5", 64.668, 108.318], ["M5", 70.044, 108.318], ["M5", 75.468, 108.318],
  ["M5", 5.244, 118.318], ["M5", 10.668, 118.318], ["M5", 16.044, 118.318], ["M5", 21.468, 118.318], ["M5", 26.844, 118.318], ["M5", 29.58, 118.318], ["M5", 32.268, 118.318], ["M5", 34.956, 118.318], ["M5", 37.644, 118.318], ["M5", 43.068, 118.318], ["M5", 48.444, 118.318], ["M5", 53.868, 118.318], ["M5", 59.244, 118.318], ["M5", 64.668, 118.318], ["M5", 70.044, 118.318], ["M5", 75.468, 118.318],
  ["M5", 5.244, 128.318], ["M5", 10.668, 128.318], ["M5", 16.044, 128.318], ["M5", 21.468, 128.318], ["M5", 26.844, 128.318], ["M5", 29.58, 128.318], ["M5", 32.268, 128.318], ["M5", 34.956, 128.318], ["M5", 37.644, 128.318], ["M5", 43.068, 128.318], ["M5", 48.444, 128.318], ["M5", 53.868, 128.318], ["M5", 59.244, 128.318], ["M5", 64.668, 128.318], ["M5", 70.044, 128.318], ["M5", 75.468, 128.318],
  ["M5", 5.244, 138.318], ["M5", 10.668, 138.318], ["M5", 16.044, 138.318], ["M5", 21.468, 138.318], ["M5", 26.844, 138.318], ["M5", 29.58, 138.318], ["M5", 32.268, 138.318], ["M5", 34.956, 138.318], ["M5", 37.644, 138.318], ["M5", 43.068, 138.318], ["M5", 48.444, 138.318], ["M5", 53.868, 138.318], ["M5", 59.244, 138.318], ["M5", 64.668, 138.318], ["M5", 70.044, 138.318], ["M5", 75.468, 138.318],
]
sources.VSS = [
  ["M5", 3.756, 11.298], ["M5", 9.18, 11.298], ["M5", 14.556, 11.298], ["M5", 19.98, 11.298], ["M5", 25.356, 11.298], ["M5", 30.78, 11.298], ["M5", 36.156, 11.298], ["M5", 41.58, 11.298], ["M5", 46.956, 11.298], ["M5", 52.38, 11.298], ["M5", 57.756, 11.298], ["M5", 63.18, 11.298], ["M5", 68.556, 11.298], ["M5", 71.292, 11.298], ["M5", 73.98, 11.298], ["M5", 76.668, 11.298], ["M5", 79.356, 11.298],
  ["M5", 3.756, 21.298], ["M5", 9.18, 21.298], ["M5", 14.556, 21.298], ["M5", 19.98, 21.298], ["M5", 25.356, 21.298], ["M5", 30.78, 21.298], ["M5", 36.156, 21.298], ["M5", 41.58, 21.298], ["M5", 46.956, 21.298], ["M5", 52.38, 21.298], ["M5", 57.756, 21.298], ["M5", 63.18, 21.298], ["M5", 68.556, 21.298], ["M5", 71.292, 21.298], ["M5", 73.98, 21.298], ["M5", 76.668, 21.298], ["M5", 79.356, 21.298],
  ["M5", 3.756, 31.298], ["M5", 9.18, 31.298], ["M5", 14.556, 31.298], ["M5", 19.98, 31.298], ["M5", 25.356, 31.298], ["M5", 30.78, 31.298], ["M5", 36.156, 31.298], ["M5", 41.58, 31.298], ["M5", 46.956, 31.298], ["M5", 52.38, 31.298], ["M5", 57.756, 31.298], ["M5", 63.18, 31.298], ["M5", 68.556, 31.298], ["M5", 71.292, 31.298], ["M5", 73.98, 31.298], ["M5", 76.668, 31.298], ["M5", 79.356, 31.298],
  ["M5", 3.756, 41.298], ["M5", 9.18, 41.298], ["M5", 14.556, 41.298], ["M5", 19.98, 41.298], ["M5", 25.356, 41.298], ["M5", 30.78, 41.298], ["M5", 36.156, 41.298], ["M5", 41.58, 41.298], ["M5", 46.956, 41.298], ["M5", 52.38, 41.298], ["M5", 57.756, 41.298], ["M5", 63.18, 41.298], ["M5", 68.556, 41.298], ["M5", 73.98, 41.298], ["M5", 79.356, 41.298],
  ["M5", 3.756, 51.298], ["M5", 9.18, 51.298], ["M5", 14.556, 51.298], ["M5", 19.98, 51.298], ["M5", 25.356, 51.298], ["M5", 30.78, 51.298], ["M5", 36.156, 51.298], ["M5", 41.58, 51.298], ["M5", 46.956, 51.298], ["M5", 52.38, 51.298], ["M5", 57.756, 51.298], ["M5", 63.18, 51.298], ["M5", 68.556, 51.298], ["M5", 73.98, 51.298], ["M5", 79.356, 51.298],
  ["M5", 3.756, 61.298], ["M5", 9.18, 61.298], ["M5", 14.556, 61.298], ["M5", 19.98, 61.298], ["M5", 25.356, 61.298], ["M5", 30.78, 61.298], ["M5", 36.156, 61.298], ["M5", 41.58, 61.298], ["M5", 46.956, 61.298], ["M5", 52.38, 61.298], ["M5", 57.756, 61.298], ["M5", 63.18, 61.298], ["M5", 68.556, 61.298], ["M5", 73.98, 61.298], ["M5", 79.356, 61.298],
  ["M5", 3.756, 71.298], ["M5", 9.18, 71.298], ["M5", 14.556, 71.298], ["M5", 19.98, 71.298], ["M5", 25.356, 71.298], ["M5", 30.78, 71.298], ["M5", 36.156, 71.298], ["M5", 41.58, 71.298], ["M5", 46.956, 71.298], ["M5", 52.38, 71.298], ["M5", 57.756, 71.298], ["M5", 63.18, 71.298], ["M5", 68.556, 71.298], ["M5", 73.98, 71.298], ["M5", 79.356, 71.298],
  ["M5", 3.756, 81.298], ["M5", 9.18, 81.298], ["M5", 14.556, 81.298], ["M5", 19.98, 81.298], ["M5", 25.356, 81.298], ["M5", 30.78, 81.298], ["M5", 36.156, 81.298], ["M5", 41.58, 81.298], ["M5", 46.956, 81.298], ["M5", 52.38, 81.298], ["M5", 57.756, 81.298], ["M5", 63.18, 81.298], ["M5", 68.556, 81.298], ["M5", 73.98, 81.298], ["M5", 79.356, 81.298],
  ["M5", 3.756, 91.298], ["M5", 9.18, 91.298], ["M5", 14.556, 91.298], ["M5", 19.98, 91.298], ["M5", 25.356, 91.298], ["M5", 30.78, 91.298], ["M5", 36.156, 91.298], ["M5", 41.58, 91.298], ["M5", 46.956, 91.298], ["M5", 52.38, 91.298], ["M5", 57.756, 91.298], ["M5", 63.18, 91.298], ["M5", 68.556, 91.298], ["M5", 73.98, 91.298], ["M5", 79.356, 91.298],
  ["M5", 3.756, 101.298], ["M5", 9.18, 101.298], ["M5", 14.556, 101.298], ["M5", 19.98, 101.298], ["M5", 25.356, 101.298], ["M5", 30.78, 101.298], ["M5", 36.156, 101.298], ["M5", 41.58, 101.298], ["M5", 46.956, 101.298], ["M5", 52.38, 101.298], ["M5", 57.756, 101.298], ["M5", 63.18, 101.298], ["M5", 68.556, 101.298], ["M5", 73.98, 101.298], ["M5", 79.356, 101.298],
  ["M5", 3.756, 111.298], ["M5", 9.18, 111.298], ["M5", 14.556, 111.298], ["M5", 19.98, 111.298], ["M5", 25.356, 111.298], ["M5", 28.092, 111.298], ["M5", 30.78, 111.298], ["M5", 33.468, 111.298], ["M5", 36.156, 111.298], ["M5", 41.58, 111.298], ["M5", 46.956, 111.298], ["M5", 52.38, 111.298], ["M5", 57.756, 111.298], ["M5", 63.18, 111.298], ["M5", 68.556, 111.298], ["M5", 73.98, 111.298], ["M5", 79.356, 111.298],
  ["M5", 3.756, 121.298], ["M5", 9.18, 121.298], ["M5", 14.556, 121.298], ["M5", 19.98, 121.298], ["M5", 25.356, 121.298], ["M5", 28.092, 121.298], ["M5", 30.78, 121.298], ["M5", 33.468, 121.298], ["M5", 36.156, 121.298], ["M5", 41.58, 121.298], ["M5", 46.956, 121.298], ["M5", 52.38, 121.298], ["M5", 57.756, 121.298], ["M5", 63.18, 121.298], ["M5", 68.556, 121.298], ["M5", 73.98, 121.298], ["M5", 79.356, 121.298],
  ["M5", 3.756, 131.298], ["M5", 9.18, 131.298], ["M5", 14.556, 131.298], ["M5", 19.98, 131.298], ["M5", 25.356, 131.298], ["M5", 28.092, 131.298], ["M5", 30.78, 131.298], ["M5", 33.468, 131.298], ["M5", 36.156, 131.298], ["M5", 41.58, 131.298], ["M5", 46.956, 131.298], ["M5", 52.38, 131.298], ["M5", 57.756, 131.298], ["M5", 63.18, 131.298], ["M5", 68.556, 131.298], ["M5", 73.98, 131.298], ["M5", 79.356, 131.298],
]
