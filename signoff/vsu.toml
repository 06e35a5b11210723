include = "signoff/vsu.limits.toml"
design = "designs/vsu.json"

[files]
synth = "build/vsu/synth.v"
def = "build/vsu/final.def"
gds = "build/vsu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vsu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsu/shift.sdc"]

# budgets that the specification leaves to the design, and those of the
# shift mode, which keeps the functional figures but for the scan ports; the
# plan's section on port budgets gives their reasons
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rf_*"
output_ns = [0.0, 0.500]

[[timing.port]]
name = "seq_*"
output_ns = [0.0, 0.625]

[[timing.port]]
name = "ptw_*"
output_ns = [0.0, 0.560]

[[timing.port]]
name = "l2_credit"
input_ns = [0.0, 0.680]

[[timing.port]]
name = "ring_in_ready"
output_ns = [0.0, 4.000]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 4.000]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.500]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.500]

[[timing.port]]
name = "rf_*"
modes = ["shift"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "seq_*"
modes = ["shift"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "ptw_*"
modes = ["shift"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.000]

[[timing.port]]
name = "l2_*"
modes = ["shift"]
output_ns = [0.0, 0.680]

[[timing.port]]
name = "flt_*"
modes = ["shift"]
output_ns = [0.0, 0.625]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.v"]

[[macro]]
name = "vsu_splitter"
lef = "build/vsu/views/vsu_splitter.lef"
gds = "build/vsu_splitter/final.gds"
lib = { slow = "build/vsu/views/vsu_splitter_slow.lib", typical = "build/vsu/views/vsu_splitter_typical.lib", fast = "build/vsu/views/vsu_splitter_fast.lib" }

[[macro]]
name = "vsu_slice"
lef = "build/vsu/views/vsu_slice.lef"
gds = "build/vsu_slice/final.gds"
lib = { slow = "build/vsu/views/vsu_slice_slow.lib", typical = "build/vsu/views/vsu_slice_typical.lib", fast = "build/vsu/views/vsu_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_splitter.rst_n", "u_splitter.ring_rst_n", "u_slice_*.rst_n", "u_slice_*.ring_rst_n"]
reason = "each partition takes both resets through two-flop reset synchronizers of its own, which the partition's own sign-off judges"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each taken into its domain by a two-flop reset synchronizer in the top and in every partition"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so each port reaches its whole domain; the tester holds both still while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request*"]
reason = "the ring request into the clk side's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.acknowledge*", "u_reset_sync.u_sync.stage2*"]
reason = "the acknowledge and the synchronized clk reset into the ring side's two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.ring_out_write*", "u_ring.ring_out_addr*", "u_ring.ring_out_data*"]
reason = "held by the ring side from before the request rises until the acknowledge returns, and read on the clk side only behind the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.read_data*"]
reason = "loaded before the acknowledge rises and held until the request falls, and taken on the ring side only behind the acknowledge synchronizer"

# planned feed points: 16 um pad footprints 50 um apart on each rail,
# centred on the M9 straps of their net, with points along the strap under
# each footprint. They follow the die size and the grid script.
[power]
sources.VDD = [
  ["M9", 25.00, 17.00], ["M9", 25.00, 21.00], ["M9", 25.00, 25.00], ["M9", 25.00, 29.00], ["M9", 25.00, 33.00], ["M9", 25.00, 67.00], ["M9", 25.00, 71.00], ["M9", 25.00, 75.00], ["M9", 25.00, 79.00], ["M9", 25.00, 83.00], ["M9", 25.00, 117.00], ["M9", 25.00, 121.00], ["M9", 25.00, 125.00], ["M9", 25.00, 129.00], ["M9", 25.00, 133.00],
  ["M9", 75.00, 17.00], ["M9", 75.00, 21.00], ["M9", 75.00, 25.00], ["M9", 75.00, 29.00], ["M9", 75.00, 33.00], ["M9", 75.00, 67.00], ["M9", 75.00, 71.00], ["M9", 75.00, 75.00], ["M9", 75.00, 79.00], ["M9", 75.00, 83.00], ["M9", 75.00, 117.00], ["M9", 75.00, 121.00], ["M9", 75.00, 125.00], ["M9", 75.00, 129.00], ["M9", 75.00, 133.00],
  ["M9", 125.00, 17.00], ["M9", 125.00, 21.00], ["M9", 125.00, 25.00], ["M9", 125.00, 29.00], ["M9", 125.00, 33.00], ["M9", 125.00, 67.00], ["M9", 125.00, 71.00], ["M9", 125.00, 75.00], ["M9", 125.00, 79.00], ["M9", 125.00, 83.00], ["M9", 125.00, 117.00], ["M9", 125.00, 121.00], ["M9", 125.00, 125.00], ["M9", 125.00, 129.00], ["M9", 125.00, 133.00],
  ["M9", 175.00, 17.00], ["M9", 175.00, 21.00], ["M9", 175.00, 25.00], ["M9", 175.00, 29.00], ["M9", 175.00, 33.00], ["M9", 175.00, 67.00], ["M9", 175.00, 71.00], ["M9", 175.00, 75.00], ["M9", 175.00, 79.00], ["M9", 175.00, 83.00], ["M9", 175.00, 117.00], ["M9", 175.00, 121.00], ["M9", 175.00, 125.00], ["M9", 175.00, 129.00], ["M9", 175.00, 133.00],
  ["M9", 225.00, 17.00], ["M9", 225.00, 21.00], ["M9", 225.00, 25.00], ["M9", 225.00, 29.00], ["M9", 225.00, 33.00], ["M9", 225.00, 67.00], ["M9", 225.00, 71.00], ["M9", 225.00, 75.00], ["M9", 225.00, 79.00], ["M9", 225.00, 83.00], ["M9", 225.00, 117.00], ["M9", 225.00, 121.00], ["M9", 225.00, 125.00], ["M9", 225.00, 129.00], ["M9", 225.00, 133.00],
  ["M9", 275.00, 17.00], ["M9", 275.00, 21.00], ["M9", 275.00, 25.00], ["M9", 275.00, 29.00], ["M9", 275.00, 33.00], ["M9", 275.00, 67.00], ["M9", 275.00, 71.00], ["M9", 275.00, 75.00], ["M9", 275.00, 79.00], ["M9", 275.00, 83.00], ["M9", 275.00, 117.00], ["M9", 275.00, 121.00], ["M9", 275.00, 125.00], ["M9", 275.00, 129.00], ["M9", 275.00, 133.00],
  ["M9", 325.00, 17.00], ["M9", 325.00, 21.00], ["M9", 325.00, 25.00], ["M9", 325.00, 29.00], ["M9", 325.00, 33.00], ["M9", 325.00, 67.00], ["M9", 325.00, 71.00], ["M9", 325.00, 75.00], ["M9", 325.00, 79.00], ["M9", 325.00, 83.00], ["M9", 325.00, 117.00], ["M9", 325.00, 121.00], ["M9", 325.00, 125.00], ["M9", 325.00, 129.00], ["M9", 325.00, 133.00],
  ["M9", 375.00, 17.00], ["M9", 375.00, 21.00], ["M9", 375.00, 25.00], ["M9", 375.00, 29.00], ["M9", 375.00, 33.00], ["M9", 375.00, 67.00], ["M9", 375.00, 71.00], ["M9", 375.00, 75.00], ["M9", 375.00, 79.00], ["M9", 375.00, 83.00], ["M9", 375.00, 117.00], ["M9", 375.00, 121.00], ["M9", 375.00, 125.00], ["M9", 375.00, 129.00], ["M9", 375.00, 133.00],
  ["M9", 425.00, 17.00], ["M9", 425.00, 21.00], ["M9", 425.00, 25.00], ["M9", 425.00, 29.00], ["M9", 425.00, 33.00], ["M9", 425.00, 67.00], ["M9", 425.00, 71.00], ["M9", 425.00, 75.00], ["M9", 425.00, 79.00], ["M9", 425.00, 83.00], ["M9", 425.00, 117.00], ["M9", 425.00, 121.00], ["M9", 425.00, 125.00], ["M9", 425.00, 129.00], ["M9", 425.00, 133.00],
]
sources.VSS = [
  ["M9", 50.00, 17.00], ["M9", 50.00, 21.00], ["M9", 50.00, 25.00], ["M9", 50.00, 29.00], ["M9", 50.00, 33.00], ["M9", 50.00, 67.00], ["M9", 50.00, 71.00], ["M9", 50.00, 75.00], ["M9", 50.00, 79.00], ["M9", 50.00, 83.00], ["M9", 50.00, 117.00], ["M9", 50.00, 121.00], ["M9", 50.00, 125.00], ["M9", 50.00, 129.00], ["M9", 50.00, 133.00],
  ["M9", 100.00, 17.00], ["M9", 100.00, 21.00], ["M9", 100.00, 25.00], ["M9", 100.00, 29.00], ["M9", 100.00, 33.00], ["M9", 100.00, 67.00], ["M9", 100.00, 71.00], ["M9", 100.00, 75.00], ["M9", 100.00, 79.00], ["M9", 100.00, 83.00], ["M9", 100.00, 117.00], ["M9", 100.00, 121.00], ["M9", 100.00, 125.00], ["M9", 100.00, 129.00], ["M9", 100.00, 133.00],
  ["M9", 150.00, 17.00], ["M9", 150.00, 21.00], ["M9", 150.00, 25.00], ["M9", 150.00, 29.00], ["M9", 150.00, 33.00], ["M9", 150.00, 67.00], ["M9", 150.00, 71.00], ["M9", 150.00, 75.00], ["M9", 150.00, 79.00], ["M9", 150.00, 83.00], ["M9", 150.00, 117.00], ["M9", 150.00, 121.00], ["M9", 150.00, 125.00], ["M9", 150.00, 129.00], ["M9", 150.00, 133.00],
  ["M9", 200.00, 17.00], ["M9", 200.00, 21.00], ["M9", 200.00, 25.00], ["M9", 200.00, 29.00], ["M9", 200.00, 33.00], ["M9", 200.00, 67.00], ["M9", 200.00, 71.00], ["M9", 200.00, 75.00], ["M9", 200.00, 79.00], ["M9", 200.00, 83.00], ["M9", 200.00, 117.00], ["M9", 200.00, 121.00], ["M9", 200.00, 125.00], ["M9", 200.00, 129.00], ["M9", 200.00, 133.00],
  ["M9", 250.00, 17.00], ["M9", 250.00, 21.00], ["M9", 250.00, 25.00], ["M9", 250.00, 29.00], ["M9", 250.00, 33.00], ["M9", 250.00, 67.00], ["M9", 250.00, 71.00], ["M9", 250.00, 75.00], ["M9", 250.00, 79.00], ["M9", 250.00, 83.00], ["M9", 250.00, 117.00], ["M9", 250.00, 121.00], ["M9", 250.00, 125.00], ["M9", 250.00, 129.00], ["M9", 250.00, 133.00],
  ["M9", 300.00, 17.00], ["M9", 300.00, 21.00], ["M9", 300.00, 25.00], ["M9", 300.00, 29.00], ["M9", 300.00, 33.00], ["M9", 300.00, 67.00], ["M9", 300.00, 71.00], ["M9", 300.00, 75.00], ["M9", 300.00, 79.00], ["M9", 300.00, 83.00], ["M9", 300.00, 117.00], ["M9", 300.00, 121.00], ["M9", 300.00, 125.00], ["M9", 300.00, 129.00], ["M9", 300.00, 133.00],
  ["M9", 350.00, 17.00], ["M9", 350.00, 21.00], ["M9", 350.00, 25.00], ["M9", 350.00, 29.00], ["M9", 350.00, 33.00], ["M9", 350.00, 67.00], ["M9", 350.00, 71.00], ["M9", 350.00, 75.00], ["M9", 350.00, 79.00], ["M9", 350.00, 83.00], ["M9", 350.00, 117.00], ["M9", 350.00, 121.00], ["M9", 350.00, 125.00], ["M9", 350.00, 129.00], ["M9", 350.00, 133.00],
  ["M9", 400.00, 17.00], ["M9", 400.00, 21.00], ["M9", 400.00, 25.00], ["M9", 400.00, 29.00], ["M9", 400.00, 33.00], ["M9", 400.00, 67.00], ["M9", 400.00, 71.00], ["M9", 400.00, 75.00], ["M9", 400.00, 79.00], ["M9", 400.00, 83.00], ["M9", 400.00, 117.00], ["M9", 400.00, 121.00], ["M9", 400.00, 125.00], ["M9", 400.00, 129.00], ["M9", 400.00, 133.00],
]
