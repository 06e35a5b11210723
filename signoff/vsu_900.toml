include = "signoff/vsu_900.limits.toml"
design = "designs/vsu.json"

[files]
synth = "build/vsu/synth.v"
def = "build/vsu/final.def"
gds = "build/vsu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vsu/func_900.sdc"]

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
report = "build/signoff/vsu_splitter_900/report.json"
lib = { slow = "build/vsu/views/vsu_splitter_slow.lib", typical = "build/vsu/views/vsu_splitter_typical.lib", fast = "build/vsu/views/vsu_splitter_fast.lib" }

[[macro]]
name = "vsu_slice"
lef = "build/vsu/views/vsu_slice.lef"
gds = "build/vsu_slice/final.gds"
report = "build/signoff/vsu_slice_900/report.json"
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
# the workload runs at the grade's clock, so that its activity gives the grade's power
workload = "test=workload +period_ns=1.111"
sources.VDD = [
  ["M9", 19.054, 17], ["M9", 23.054, 17], ["M9", 27.054, 17], ["M9", 31.054, 17], ["M9", 69.054, 17], ["M9", 73.054, 17], ["M9", 77.054, 17], ["M9", 81.054, 17], ["M9", 119.054, 17], ["M9", 123.054, 17], ["M9", 127.054, 17], ["M9", 131.054, 17], ["M9", 169.054, 17], ["M9", 173.054, 17], ["M9", 177.054, 17], ["M9", 181.054, 17], ["M9", 219.054, 17], ["M9", 223.054, 17], ["M9", 227.054, 17], ["M9", 231.054, 17], ["M9", 269.054, 17], ["M9", 273.054, 17], ["M9", 277.054, 17], ["M9", 281.054, 17], ["M9", 319.054, 17], ["M9", 323.054, 17], ["M9", 327.054, 17], ["M9", 331.054, 17], ["M9", 369.054, 17], ["M9", 373.054, 17], ["M9", 377.054, 17], ["M9", 381.054, 17], ["M9", 419.054, 17], ["M9", 423.054, 17], ["M9", 427.054, 17], ["M9", 431.054, 17],
  ["M9", 19.054, 21], ["M9", 23.054, 21], ["M9", 27.054, 21], ["M9", 31.054, 21], ["M9", 69.054, 21], ["M9", 73.054, 21], ["M9", 77.054, 21], ["M9", 81.054, 21], ["M9", 119.054, 21], ["M9", 123.054, 21], ["M9", 127.054, 21], ["M9", 131.054, 21], ["M9", 169.054, 21], ["M9", 173.054, 21], ["M9", 177.054, 21], ["M9", 181.054, 21], ["M9", 219.054, 21], ["M9", 223.054, 21], ["M9", 227.054, 21], ["M9", 231.054, 21], ["M9", 269.054, 21], ["M9", 273.054, 21], ["M9", 277.054, 21], ["M9", 281.054, 21], ["M9", 319.054, 21], ["M9", 323.054, 21], ["M9", 327.054, 21], ["M9", 331.054, 21], ["M9", 369.054, 21], ["M9", 373.054, 21], ["M9", 377.054, 21], ["M9", 381.054, 21], ["M9", 419.054, 21], ["M9", 423.054, 21], ["M9", 427.054, 21], ["M9", 431.054, 21],
  ["M9", 19.054, 25], ["M9", 23.054, 25], ["M9", 27.054, 25], ["M9", 31.054, 25], ["M9", 69.054, 25], ["M9", 73.054, 25], ["M9", 77.054, 25], ["M9", 81.054, 25], ["M9", 119.054, 25], ["M9", 123.054, 25], ["M9", 127.054, 25], ["M9", 131.054, 25], ["M9", 169.054, 25], ["M9", 173.054, 25], ["M9", 177.054, 25], ["M9", 181.054, 25], ["M9", 219.054, 25], ["M9", 223.054, 25], ["M9", 227.054, 25], ["M9", 231.054, 25], ["M9", 269.054, 25], ["M9", 273.054, 25], ["M9", 277.054, 25], ["M9", 281.054, 25], ["M9", 319.054, 25], ["M9", 323.054, 25], ["M9", 327.054, 25], ["M9", 331.054, 25], ["M9", 369.054, 25], ["M9", 373.054, 25], ["M9", 377.054, 25], ["M9", 381.054, 25], ["M9", 419.054, 25], ["M9", 423.054, 25], ["M9", 427.054, 25], ["M9", 431.054, 25],
  ["M9", 19.054, 29], ["M9", 23.054, 29], ["M9", 27.054, 29], ["M9", 31.054, 29], ["M9", 69.054, 29], ["M9", 73.054, 29], ["M9", 77.054, 29], ["M9", 81.054, 29], ["M9", 119.054, 29], ["M9", 123.054, 29], ["M9", 127.054, 29], ["M9", 131.054, 29], ["M9", 169.054, 29], ["M9", 173.054, 29], ["M9", 177.054, 29], ["M9", 181.054, 29], ["M9", 219.054, 29], ["M9", 223.054, 29], ["M9", 227.054, 29], ["M9", 231.054, 29], ["M9", 269.054, 29], ["M9", 273.054, 29], ["M9", 277.054, 29], ["M9", 281.054, 29], ["M9", 319.054, 29], ["M9", 323.054, 29], ["M9", 327.054, 29], ["M9", 331.054, 29], ["M9", 369.054, 29], ["M9", 373.054, 29], ["M9", 377.054, 29], ["M9", 381.054, 29], ["M9", 419.054, 29], ["M9", 423.054, 29], ["M9", 427.054, 29], ["M9", 431.054, 29],
  ["M9", 19.054, 33], ["M9", 23.054, 33], ["M9", 27.054, 33], ["M9", 31.054, 33], ["M9", 69.054, 33], ["M9", 73.054, 33], ["M9", 77.054, 33], ["M9", 81.054, 33], ["M9", 119.054, 33], ["M9", 123.054, 33], ["M9", 127.054, 33], ["M9", 131.054, 33], ["M9", 169.054, 33], ["M9", 173.054, 33], ["M9", 177.054, 33], ["M9", 181.054, 33], ["M9", 219.054, 33], ["M9", 223.054, 33], ["M9", 227.054, 33], ["M9", 231.054, 33], ["M9", 269.054, 33], ["M9", 273.054, 33], ["M9", 277.054, 33], ["M9", 281.054, 33], ["M9", 319.054, 33], ["M9", 323.054, 33], ["M9", 327.054, 33], ["M9", 331.054, 33], ["M9", 369.054, 33], ["M9", 373.054, 33], ["M9", 377.054, 33], ["M9", 381.054, 33], ["M9", 419.054, 33], ["M9", 423.054, 33], ["M9", 427.054, 33], ["M9", 431.054, 33],
  ["M9", 19.054, 67], ["M9", 23.054, 67], ["M9", 27.054, 67], ["M9", 31.054, 67], ["M9", 69.054, 67], ["M9", 73.054, 67], ["M9", 77.054, 67], ["M9", 81.054, 67], ["M9", 119.054, 67], ["M9", 123.054, 67], ["M9", 127.054, 67], ["M9", 131.054, 67], ["M9", 169.054, 67], ["M9", 173.054, 67], ["M9", 177.054, 67], ["M9", 181.054, 67], ["M9", 219.054, 67], ["M9", 223.054, 67], ["M9", 227.054, 67], ["M9", 231.054, 67], ["M9", 269.054, 67], ["M9", 273.054, 67], ["M9", 277.054, 67], ["M9", 281.054, 67], ["M9", 319.054, 67], ["M9", 323.054, 67], ["M9", 327.054, 67], ["M9", 331.054, 67], ["M9", 369.054, 67], ["M9", 373.054, 67], ["M9", 377.054, 67], ["M9", 381.054, 67], ["M9", 419.054, 67], ["M9", 423.054, 67], ["M9", 427.054, 67], ["M9", 431.054, 67],
  ["M9", 19.054, 71], ["M9", 23.054, 71], ["M9", 27.054, 71], ["M9", 31.054, 71], ["M9", 69.054, 71], ["M9", 73.054, 71], ["M9", 77.054, 71], ["M9", 81.054, 71], ["M9", 119.054, 71], ["M9", 123.054, 71], ["M9", 127.054, 71], ["M9", 131.054, 71], ["M9", 169.054, 71], ["M9", 173.054, 71], ["M9", 177.054, 71], ["M9", 181.054, 71], ["M9", 219.054, 71], ["M9", 223.054, 71], ["M9", 227.054, 71], ["M9", 231.054, 71], ["M9", 269.054, 71], ["M9", 273.054, 71], ["M9", 277.054, 71], ["M9", 281.054, 71], ["M9", 319.054, 71], ["M9", 323.054, 71], ["M9", 327.054, 71], ["M9", 331.054, 71], ["M9", 369.054, 71], ["M9", 373.054, 71], ["M9", 377.054, 71], ["M9", 381.054, 71], ["M9", 419.054, 71], ["M9", 423.054, 71], ["M9", 427.054, 71], ["M9", 431.054, 71],
  ["M9", 19.054, 75], ["M9", 23.054, 75], ["M9", 27.054, 75], ["M9", 31.054, 75], ["M9", 69.054, 75], ["M9", 73.054, 75], ["M9", 77.054, 75], ["M9", 81.054, 75], ["M9", 119.054, 75], ["M9", 123.054, 75], ["M9", 127.054, 75], ["M9", 131.054, 75], ["M9", 169.054, 75], ["M9", 173.054, 75], ["M9", 177.054, 75], ["M9", 181.054, 75], ["M9", 219.054, 75], ["M9", 223.054, 75], ["M9", 227.054, 75], ["M9", 231.054, 75], ["M9", 269.054, 75], ["M9", 273.054, 75], ["M9", 277.054, 75], ["M9", 281.054, 75], ["M9", 319.054, 75], ["M9", 323.054, 75], ["M9", 327.054, 75], ["M9", 331.054, 75], ["M9", 369.054, 75], ["M9", 373.054, 75], ["M9", 377.054, 75], ["M9", 381.054, 75], ["M9", 419.054, 75], ["M9", 423.054, 75], ["M9", 427.054, 75], ["M9", 431.054, 75],
  ["M9", 19.054, 79], ["M9", 23.054, 79], ["M9", 27.054, 79], ["M9", 31.054, 79], ["M9", 69.054, 79], ["M9", 73.054, 79], ["M9", 77.054, 79], ["M9", 81.054, 79], ["M9", 119.054, 79], ["M9", 123.054, 79], ["M9", 127.054, 79], ["M9", 131.054, 79], ["M9", 169.054, 79], ["M9", 173.054, 79], ["M9", 177.054, 79], ["M9", 181.054, 79], ["M9", 219.054, 79], ["M9", 223.054, 79], ["M9", 227.054, 79], ["M9", 231.054, 79], ["M9", 269.054, 79], ["M9", 273.054, 79], ["M9", 277.054, 79], ["M9", 281.054, 79], ["M9", 319.054, 79], ["M9", 323.054, 79], ["M9", 327.054, 79], ["M9", 331.054, 79], ["M9", 369.054, 79], ["M9", 373.054, 79], ["M9", 377.054, 79], ["M9", 381.054, 79], ["M9", 419.054, 79], ["M9", 423.054, 79], ["M9", 427.054, 79], ["M9", 431.054, 79],
  ["M9", 19.054, 83], ["M9", 23.054, 83], ["M9", 27.054, 83], ["M9", 31.054, 83], ["M9", 69.054, 83], ["M9", 73.054, 83], ["M9", 77.054, 83], ["M9", 81.054, 83], ["M9", 119.054, 83], ["M9", 123.054, 83], ["M9", 127.054, 83], ["M9", 131.054, 83], ["M9", 169.054, 83], ["M9", 173.054, 83], ["M9", 177.054, 83], ["M9", 181.054, 83], ["M9", 219.054, 83], ["M9", 223.054, 83], ["M9", 227.054, 83], ["M9", 231.054, 83], ["M9", 269.054, 83], ["M9", 273.054, 83], ["M9", 277.054, 83], ["M9", 281.054, 83], ["M9", 319.054, 83], ["M9", 323.054, 83], ["M9", 327.054, 83], ["M9", 331.054, 83], ["M9", 369.054, 83], ["M9", 373.054, 83], ["M9", 377.054, 83], ["M9", 381.054, 83], ["M9", 419.054, 83], ["M9", 423.054, 83], ["M9", 427.054, 83], ["M9", 431.054, 83],
  ["M9", 19.054, 117], ["M9", 23.054, 117], ["M9", 27.054, 117], ["M9", 31.054, 117], ["M9", 69.054, 117], ["M9", 73.054, 117], ["M9", 77.054, 117], ["M9", 81.054, 117], ["M9", 119.054, 117], ["M9", 123.054, 117], ["M9", 127.054, 117], ["M9", 131.054, 117], ["M9", 169.054, 117], ["M9", 173.054, 117], ["M9", 177.054, 117], ["M9", 181.054, 117], ["M9", 219.054, 117], ["M9", 223.054, 117], ["M9", 227.054, 117], ["M9", 231.054, 117], ["M9", 269.054, 117], ["M9", 273.054, 117], ["M9", 277.054, 117], ["M9", 281.054, 117], ["M9", 319.054, 117], ["M9", 323.054, 117], ["M9", 327.054, 117], ["M9", 331.054, 117], ["M9", 369.054, 117], ["M9", 373.054, 117], ["M9", 377.054, 117], ["M9", 381.054, 117], ["M9", 419.054, 117], ["M9", 423.054, 117], ["M9", 427.054, 117], ["M9", 431.054, 117],
  ["M9", 19.054, 121], ["M9", 23.054, 121], ["M9", 27.054, 121], ["M9", 31.054, 121], ["M9", 69.054, 121], ["M9", 73.054, 121], ["M9", 77.054, 121], ["M9", 81.054, 121], ["M9", 119.054, 121], ["M9", 123.054, 121], ["M9", 127.054, 121], ["M9", 131.054, 121], ["M9", 169.054, 121], ["M9", 173.054, 121], ["M9", 177.054, 121], ["M9", 181.054, 121], ["M9", 219.054, 121], ["M9", 223.054, 121], ["M9", 227.054, 121], ["M9", 231.054, 121], ["M9", 269.054, 121], ["M9", 273.054, 121], ["M9", 277.054, 121], ["M9", 281.054, 121], ["M9", 319.054, 121], ["M9", 323.054, 121], ["M9", 327.054, 121], ["M9", 331.054, 121], ["M9", 369.054, 121], ["M9", 373.054, 121], ["M9", 377.054, 121], ["M9", 381.054, 121], ["M9", 419.054, 121], ["M9", 423.054, 121], ["M9", 427.054, 121], ["M9", 431.054, 121],
  ["M9", 19.054, 125], ["M9", 23.054, 125], ["M9", 27.054, 125], ["M9", 31.054, 125], ["M9", 69.054, 125], ["M9", 73.054, 125], ["M9", 77.054, 125], ["M9", 81.054, 125], ["M9", 119.054, 125], ["M9", 123.054, 125], ["M9", 127.054, 125], ["M9", 131.054, 125], ["M9", 169.054, 125], ["M9", 173.054, 125], ["M9", 177.054, 125], ["M9", 181.054, 125], ["M9", 219.054, 125], ["M9", 223.054, 125], ["M9", 227.054, 125], ["M9", 231.054, 125], ["M9", 269.054, 125], ["M9", 273.054, 125], ["M9", 277.054, 125], ["M9", 281.054, 125], ["M9", 319.054, 125], ["M9", 323.054, 125], ["M9", 327.054, 125], ["M9", 331.054, 125], ["M9", 369.054, 125], ["M9", 373.054, 125], ["M9", 377.054, 125], ["M9", 381.054, 125], ["M9", 419.054, 125], ["M9", 423.054, 125], ["M9", 427.054, 125], ["M9", 431.054, 125],
  ["M9", 19.054, 129], ["M9", 23.054, 129], ["M9", 27.054, 129], ["M9", 31.054, 129], ["M9", 69.054, 129], ["M9", 73.054, 129], ["M9", 77.054, 129], ["M9", 81.054, 129], ["M9", 119.054, 129], ["M9", 123.054, 129], ["M9", 127.054, 129], ["M9", 131.054, 129], ["M9", 169.054, 129], ["M9", 173.054, 129], ["M9", 177.054, 129], ["M9", 181.054, 129], ["M9", 219.054, 129], ["M9", 223.054, 129], ["M9", 227.054, 129], ["M9", 231.054, 129], ["M9", 269.054, 129], ["M9", 273.054, 129], ["M9", 277.054, 129], ["M9", 281.054, 129], ["M9", 319.054, 129], ["M9", 323.054, 129], ["M9", 327.054, 129], ["M9", 331.054, 129], ["M9", 369.054, 129], ["M9", 373.054, 129], ["M9", 377.054, 129], ["M9", 381.054, 129], ["M9", 419.054, 129], ["M9", 423.054, 129], ["M9", 427.054, 129], ["M9", 431.054, 129],
  ["M9", 19.054, 133], ["M9", 23.054, 133], ["M9", 27.054, 133], ["M9", 31.054, 133], ["M9", 69.054, 133], ["M9", 73.054, 133], ["M9", 77.054, 133], ["M9", 81.054, 133], ["M9", 119.054, 133], ["M9", 123.054, 133], ["M9", 127.054, 133], ["M9", 131.054, 133], ["M9", 169.054, 133], ["M9", 173.054, 133], ["M9", 177.054, 133], ["M9", 181.054, 133], ["M9", 219.054, 133], ["M9", 223.054, 133], ["M9", 227.054, 133], ["M9", 231.054, 133], ["M9", 269.054, 133], ["M9", 273.054, 133], ["M9", 277.054, 133], ["M9", 281.054, 133], ["M9", 319.054, 133], ["M9", 323.054, 133], ["M9", 327.054, 133], ["M9", 331.054, 133], ["M9", 369.054, 133], ["M9", 373.054, 133], ["M9", 377.054, 133], ["M9", 381.054, 133], ["M9", 419.054, 133], ["M9", 423.054, 133], ["M9", 427.054, 133], ["M9", 431.054, 133],
]
sources.VSS = [
  ["M9", 44.054, 17], ["M9", 48.054, 17], ["M9", 52.054, 17], ["M9", 56.054, 17], ["M9", 94.054, 17], ["M9", 98.054, 17], ["M9", 102.054, 17], ["M9", 106.054, 17], ["M9", 144.054, 17], ["M9", 148.054, 17], ["M9", 152.054, 17], ["M9", 156.054, 17], ["M9", 194.054, 17], ["M9", 198.054, 17], ["M9", 202.054, 17], ["M9", 206.054, 17], ["M9", 244.054, 17], ["M9", 248.054, 17], ["M9", 252.054, 17], ["M9", 256.054, 17], ["M9", 294.054, 17], ["M9", 298.054, 17], ["M9", 302.054, 17], ["M9", 306.054, 17], ["M9", 344.054, 17], ["M9", 348.054, 17], ["M9", 352.054, 17], ["M9", 356.054, 17], ["M9", 394.054, 17], ["M9", 398.054, 17], ["M9", 402.054, 17], ["M9", 406.054, 17], ["M9", 444.054, 17], ["M9", 448.054, 17], ["M9", 452.054, 17],
  ["M9", 44.054, 21], ["M9", 48.054, 21], ["M9", 52.054, 21], ["M9", 56.054, 21], ["M9", 94.054, 21], ["M9", 98.054, 21], ["M9", 102.054, 21], ["M9", 106.054, 21], ["M9", 144.054, 21], ["M9", 148.054, 21], ["M9", 152.054, 21], ["M9", 156.054, 21], ["M9", 194.054, 21], ["M9", 198.054, 21], ["M9", 202.054, 21], ["M9", 206.054, 21], ["M9", 244.054, 21], ["M9", 248.054, 21], ["M9", 252.054, 21], ["M9", 256.054, 21], ["M9", 294.054, 21], ["M9", 298.054, 21], ["M9", 302.054, 21], ["M9", 306.054, 21], ["M9", 344.054, 21], ["M9", 348.054, 21], ["M9", 352.054, 21], ["M9", 356.054, 21], ["M9", 394.054, 21], ["M9", 398.054, 21], ["M9", 402.054, 21], ["M9", 406.054, 21], ["M9", 444.054, 21], ["M9", 448.054, 21], ["M9", 452.054, 21],
  ["M9", 44.054, 25], ["M9", 48.054, 25], ["M9", 52.054, 25], ["M9", 56.054, 25], ["M9", 94.054, 25], ["M9", 98.054, 25], ["M9", 102.054, 25], ["M9", 106.054, 25], ["M9", 144.054, 25], ["M9", 148.054, 25], ["M9", 152.054, 25], ["M9", 156.054, 25], ["M9", 194.054, 25], ["M9", 198.054, 25], ["M9", 202.054, 25], ["M9", 206.054, 25], ["M9", 244.054, 25], ["M9", 248.054, 25], ["M9", 252.054, 25], ["M9", 256.054, 25], ["M9", 294.054, 25], ["M9", 298.054, 25], ["M9", 302.054, 25], ["M9", 306.054, 25], ["M9", 344.054, 25], ["M9", 348.054, 25], ["M9", 352.054, 25], ["M9", 356.054, 25], ["M9", 394.054, 25], ["M9", 398.054, 25], ["M9", 402.054, 25], ["M9", 406.054, 25], ["M9", 444.054, 25], ["M9", 448.054, 25], ["M9", 452.054, 25],
  ["M9", 44.054, 29], ["M9", 48.054, 29], ["M9", 52.054, 29], ["M9", 56.054, 29], ["M9", 94.054, 29], ["M9", 98.054, 29], ["M9", 102.054, 29], ["M9", 106.054, 29], ["M9", 144.054, 29], ["M9", 148.054, 29], ["M9", 152.054, 29], ["M9", 156.054, 29], ["M9", 194.054, 29], ["M9", 198.054, 29], ["M9", 202.054, 29], ["M9", 206.054, 29], ["M9", 244.054, 29], ["M9", 248.054, 29], ["M9", 252.054, 29], ["M9", 256.054, 29], ["M9", 294.054, 29], ["M9", 298.054, 29], ["M9", 302.054, 29], ["M9", 306.054, 29], ["M9", 344.054, 29], ["M9", 348.054, 29], ["M9", 352.054, 29], ["M9", 356.054, 29], ["M9", 394.054, 29], ["M9", 398.054, 29], ["M9", 402.054, 29], ["M9", 406.054, 29], ["M9", 444.054, 29], ["M9", 448.054, 29], ["M9", 452.054, 29],
  ["M9", 44.054, 33], ["M9", 48.054, 33], ["M9", 52.054, 33], ["M9", 56.054, 33], ["M9", 94.054, 33], ["M9", 98.054, 33], ["M9", 102.054, 33], ["M9", 106.054, 33], ["M9", 144.054, 33], ["M9", 148.054, 33], ["M9", 152.054, 33], ["M9", 156.054, 33], ["M9", 194.054, 33], ["M9", 198.054, 33], ["M9", 202.054, 33], ["M9", 206.054, 33], ["M9", 244.054, 33], ["M9", 248.054, 33], ["M9", 252.054, 33], ["M9", 256.054, 33], ["M9", 294.054, 33], ["M9", 298.054, 33], ["M9", 302.054, 33], ["M9", 306.054, 33], ["M9", 344.054, 33], ["M9", 348.054, 33], ["M9", 352.054, 33], ["M9", 356.054, 33], ["M9", 394.054, 33], ["M9", 398.054, 33], ["M9", 402.054, 33], ["M9", 406.054, 33], ["M9", 444.054, 33], ["M9", 448.054, 33], ["M9", 452.054, 33],
  ["M9", 44.054, 67], ["M9", 48.054, 67], ["M9", 52.054, 67], ["M9", 56.054, 67], ["M9", 94.054, 67], ["M9", 98.054, 67], ["M9", 102.054, 67], ["M9", 106.054, 67], ["M9", 144.054, 67], ["M9", 148.054, 67], ["M9", 152.054, 67], ["M9", 156.054, 67], ["M9", 194.054, 67], ["M9", 198.054, 67], ["M9", 202.054, 67], ["M9", 206.054, 67], ["M9", 244.054, 67], ["M9", 248.054, 67], ["M9", 252.054, 67], ["M9", 256.054, 67], ["M9", 294.054, 67], ["M9", 298.054, 67], ["M9", 302.054, 67], ["M9", 306.054, 67], ["M9", 344.054, 67], ["M9", 348.054, 67], ["M9", 352.054, 67], ["M9", 356.054, 67], ["M9", 394.054, 67], ["M9", 398.054, 67], ["M9", 402.054, 67], ["M9", 406.054, 67], ["M9", 444.054, 67], ["M9", 448.054, 67], ["M9", 452.054, 67],
  ["M9", 44.054, 71], ["M9", 48.054, 71], ["M9", 52.054, 71], ["M9", 56.054, 71], ["M9", 94.054, 71], ["M9", 98.054, 71], ["M9", 102.054, 71], ["M9", 106.054, 71], ["M9", 144.054, 71], ["M9", 148.054, 71], ["M9", 152.054, 71], ["M9", 156.054, 71], ["M9", 194.054, 71], ["M9", 198.054, 71], ["M9", 202.054, 71], ["M9", 206.054, 71], ["M9", 244.054, 71], ["M9", 248.054, 71], ["M9", 252.054, 71], ["M9", 256.054, 71], ["M9", 294.054, 71], ["M9", 298.054, 71], ["M9", 302.054, 71], ["M9", 306.054, 71], ["M9", 344.054, 71], ["M9", 348.054, 71], ["M9", 352.054, 71], ["M9", 356.054, 71], ["M9", 394.054, 71], ["M9", 398.054, 71], ["M9", 402.054, 71], ["M9", 406.054, 71], ["M9", 444.054, 71], ["M9", 448.054, 71], ["M9", 452.054, 71],
  ["M9", 44.054, 75], ["M9", 48.054, 75], ["M9", 52.054, 75], ["M9", 56.054, 75], ["M9", 94.054, 75], ["M9", 98.054, 75], ["M9", 102.054, 75], ["M9", 106.054, 75], ["M9", 144.054, 75], ["M9", 148.054, 75], ["M9", 152.054, 75], ["M9", 156.054, 75], ["M9", 194.054, 75], ["M9", 198.054, 75], ["M9", 202.054, 75], ["M9", 206.054, 75], ["M9", 244.054, 75], ["M9", 248.054, 75], ["M9", 252.054, 75], ["M9", 256.054, 75], ["M9", 294.054, 75], ["M9", 298.054, 75], ["M9", 302.054, 75], ["M9", 306.054, 75], ["M9", 344.054, 75], ["M9", 348.054, 75], ["M9", 352.054, 75], ["M9", 356.054, 75], ["M9", 394.054, 75], ["M9", 398.054, 75], ["M9", 402.054, 75], ["M9", 406.054, 75], ["M9", 444.054, 75], ["M9", 448.054, 75], ["M9", 452.054, 75],
  ["M9", 44.054, 79], ["M9", 48.054, 79], ["M9", 52.054, 79], ["M9", 56.054, 79], ["M9", 94.054, 79], ["M9", 98.054, 79], ["M9", 102.054, 79], ["M9", 106.054, 79], ["M9", 144.054, 79], ["M9", 148.054, 79], ["M9", 152.054, 79], ["M9", 156.054, 79], ["M9", 194.054, 79], ["M9", 198.054, 79], ["M9", 202.054, 79], ["M9", 206.054, 79], ["M9", 244.054, 79], ["M9", 248.054, 79], ["M9", 252.054, 79], ["M9", 256.054, 79], ["M9", 294.054, 79], ["M9", 298.054, 79], ["M9", 302.054, 79], ["M9", 306.054, 79], ["M9", 344.054, 79], ["M9", 348.054, 79], ["M9", 352.054, 79], ["M9", 356.054, 79], ["M9", 394.054, 79], ["M9", 398.054, 79], ["M9", 402.054, 79], ["M9", 406.054, 79], ["M9", 444.054, 79], ["M9", 448.054, 79], ["M9", 452.054, 79],
  ["M9", 44.054, 83], ["M9", 48.054, 83], ["M9", 52.054, 83], ["M9", 56.054, 83], ["M9", 94.054, 83], ["M9", 98.054, 83], ["M9", 102.054, 83], ["M9", 106.054, 83], ["M9", 144.054, 83], ["M9", 148.054, 83], ["M9", 152.054, 83], ["M9", 156.054, 83], ["M9", 194.054, 83], ["M9", 198.054, 83], ["M9", 202.054, 83], ["M9", 206.054, 83], ["M9", 244.054, 83], ["M9", 248.054, 83], ["M9", 252.054, 83], ["M9", 256.054, 83], ["M9", 294.054, 83], ["M9", 298.054, 83], ["M9", 302.054, 83], ["M9", 306.054, 83], ["M9", 344.054, 83], ["M9", 348.054, 83], ["M9", 352.054, 83], ["M9", 356.054, 83], ["M9", 394.054, 83], ["M9", 398.054, 83], ["M9", 402.054, 83], ["M9", 406.054, 83], ["M9", 444.054, 83], ["M9", 448.054, 83], ["M9", 452.054, 83],
  ["M9", 44.054, 117], ["M9", 48.054, 117], ["M9", 52.054, 117], ["M9", 56.054, 117], ["M9", 94.054, 117], ["M9", 98.054, 117], ["M9", 102.054, 117], ["M9", 106.054, 117], ["M9", 144.054, 117], ["M9", 148.054, 117], ["M9", 152.054, 117], ["M9", 156.054, 117], ["M9", 194.054, 117], ["M9", 198.054, 117], ["M9", 202.054, 117], ["M9", 206.054, 117], ["M9", 244.054, 117], ["M9", 248.054, 117], ["M9", 252.054, 117], ["M9", 256.054, 117], ["M9", 294.054, 117], ["M9", 298.054, 117], ["M9", 302.054, 117], ["M9", 306.054, 117], ["M9", 344.054, 117], ["M9", 348.054, 117], ["M9", 352.054, 117], ["M9", 356.054, 117], ["M9", 394.054, 117], ["M9", 398.054, 117], ["M9", 402.054, 117], ["M9", 406.054, 117], ["M9", 444.054, 117], ["M9", 448.054, 117], ["M9", 452.054, 117],
  ["M9", 44.054, 121], ["M9", 48.054, 121], ["M9", 52.054, 121], ["M9", 56.054, 121], ["M9", 94.054, 121], ["M9", 98.054, 121], ["M9", 102.054, 121], ["M9", 106.054, 121], ["M9", 144.054, 121], ["M9", 148.054, 121], ["M9", 152.054, 121], ["M9", 156.054, 121], ["M9", 194.054, 121], ["M9", 198.054, 121], ["M9", 202.054, 121], ["M9", 206.054, 121], ["M9", 244.054, 121], ["M9", 248.054, 121], ["M9", 252.054, 121], ["M9", 256.054, 121], ["M9", 294.054, 121], ["M9", 298.054, 121], ["M9", 302.054, 121], ["M9", 306.054, 121], ["M9", 344.054, 121], ["M9", 348.054, 121], ["M9", 352.054, 121], ["M9", 356.054, 121], ["M9", 394.054, 121], ["M9", 398.054, 121], ["M9", 402.054, 121], ["M9", 406.054, 121], ["M9", 444.054, 121], ["M9", 448.054, 121], ["M9", 452.054, 121],
  ["M9", 44.054, 125], ["M9", 48.054, 125], ["M9", 52.054, 125], ["M9", 56.054, 125], ["M9", 94.054, 125], ["M9", 98.054, 125], ["M9", 102.054, 125], ["M9", 106.054, 125], ["M9", 144.054, 125], ["M9", 148.054, 125], ["M9", 152.054, 125], ["M9", 156.054, 125], ["M9", 194.054, 125], ["M9", 198.054, 125], ["M9", 202.054, 125], ["M9", 206.054, 125], ["M9", 244.054, 125], ["M9", 248.054, 125], ["M9", 252.054, 125], ["M9", 256.054, 125], ["M9", 294.054, 125], ["M9", 298.054, 125], ["M9", 302.054, 125], ["M9", 306.054, 125], ["M9", 344.054, 125], ["M9", 348.054, 125], ["M9", 352.054, 125], ["M9", 356.054, 125], ["M9", 394.054, 125], ["M9", 398.054, 125], ["M9", 402.054, 125], ["M9", 406.054, 125], ["M9", 444.054, 125], ["M9", 448.054, 125], ["M9", 452.054, 125],
  ["M9", 44.054, 129], ["M9", 48.054, 129], ["M9", 52.054, 129], ["M9", 56.054, 129], ["M9", 94.054, 129], ["M9", 98.054, 129], ["M9", 102.054, 129], ["M9", 106.054, 129], ["M9", 144.054, 129], ["M9", 148.054, 129], ["M9", 152.054, 129], ["M9", 156.054, 129], ["M9", 194.054, 129], ["M9", 198.054, 129], ["M9", 202.054, 129], ["M9", 206.054, 129], ["M9", 244.054, 129], ["M9", 248.054, 129], ["M9", 252.054, 129], ["M9", 256.054, 129], ["M9", 294.054, 129], ["M9", 298.054, 129], ["M9", 302.054, 129], ["M9", 306.054, 129], ["M9", 344.054, 129], ["M9", 348.054, 129], ["M9", 352.054, 129], ["M9", 356.054, 129], ["M9", 394.054, 129], ["M9", 398.054, 129], ["M9", 402.054, 129], ["M9", 406.054, 129], ["M9", 444.054, 129], ["M9", 448.054, 129], ["M9", 452.054, 129],
  ["M9", 44.054, 133], ["M9", 48.054, 133], ["M9", 52.054, 133], ["M9", 56.054, 133], ["M9", 94.054, 133], ["M9", 98.054, 133], ["M9", 102.054, 133], ["M9", 106.054, 133], ["M9", 144.054, 133], ["M9", 148.054, 133], ["M9", 152.054, 133], ["M9", 156.054, 133], ["M9", 194.054, 133], ["M9", 198.054, 133], ["M9", 202.054, 133], ["M9", 206.054, 133], ["M9", 244.054, 133], ["M9", 248.054, 133], ["M9", 252.054, 133], ["M9", 256.054, 133], ["M9", 294.054, 133], ["M9", 298.054, 133], ["M9", 302.054, 133], ["M9", 306.054, 133], ["M9", 344.054, 133], ["M9", 348.054, 133], ["M9", 352.054, 133], ["M9", 356.054, 133], ["M9", 394.054, 133], ["M9", 398.054, 133], ["M9", 402.054, 133], ["M9", 406.054, 133], ["M9", 444.054, 133], ["M9", 448.054, 133], ["M9", 452.054, 133],
]
