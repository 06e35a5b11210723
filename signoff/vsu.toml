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
report = "build/signoff/vsu_splitter/report.json"
lib = { slow = "build/vsu/views/vsu_splitter_slow.lib", typical = "build/vsu/views/vsu_splitter_typical.lib", fast = "build/vsu/views/vsu_splitter_fast.lib" }

[[macro]]
name = "vsu_slice"
lef = "build/vsu/views/vsu_slice.lef"
gds = "build/vsu_slice/final.gds"
report = "build/signoff/vsu_slice/report.json"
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
reason = "held by the ring side from before the request rises until the acknowledge returns, or until it drops the request in a clk reset, and read on the clk side only behind the request synchronizer and out of reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.read_data*"]
reason = "loaded on the clk edge at which the acknowledge rises and never in a clk reset, held until the next access, and taken on the ring side only behind the acknowledge synchronizer"

# planned feed points: 16 um pad footprints 50 um apart on each rail,
# centred on the M9 straps of their net, with points along the strap under
# each footprint. They follow the die size and the grid script.
[power]
sources.VDD = [
  ["M9", 18.754, 17], ["M9", 22.954, 17], ["M9", 27.154, 17], ["M9", 31.354, 17], ["M9", 68.754, 17], ["M9", 72.954, 17], ["M9", 77.154, 17], ["M9", 81.354, 17], ["M9", 118.754, 17], ["M9", 122.954, 17], ["M9", 127.154, 17], ["M9", 131.354, 17], ["M9", 168.754, 17], ["M9", 172.954, 17], ["M9", 177.154, 17], ["M9", 181.354, 17], ["M9", 218.754, 17], ["M9", 222.954, 17], ["M9", 227.154, 17], ["M9", 231.354, 17], ["M9", 268.754, 17], ["M9", 272.954, 17], ["M9", 277.154, 17], ["M9", 281.354, 17], ["M9", 318.754, 17], ["M9", 322.954, 17], ["M9", 327.154, 17], ["M9", 331.354, 17], ["M9", 368.754, 17], ["M9", 372.954, 17], ["M9", 377.154, 17], ["M9", 381.354, 17], ["M9", 418.754, 17], ["M9", 422.954, 17], ["M9", 427.154, 17], ["M9", 431.354, 17],
  ["M9", 18.754, 21], ["M9", 22.954, 21], ["M9", 27.154, 21], ["M9", 31.354, 21], ["M9", 68.754, 21], ["M9", 72.954, 21], ["M9", 77.154, 21], ["M9", 81.354, 21], ["M9", 118.754, 21], ["M9", 122.954, 21], ["M9", 127.154, 21], ["M9", 131.354, 21], ["M9", 168.754, 21], ["M9", 172.954, 21], ["M9", 177.154, 21], ["M9", 181.354, 21], ["M9", 218.754, 21], ["M9", 222.954, 21], ["M9", 227.154, 21], ["M9", 231.354, 21], ["M9", 268.754, 21], ["M9", 272.954, 21], ["M9", 277.154, 21], ["M9", 281.354, 21], ["M9", 318.754, 21], ["M9", 322.954, 21], ["M9", 327.154, 21], ["M9", 331.354, 21], ["M9", 368.754, 21], ["M9", 372.954, 21], ["M9", 377.154, 21], ["M9", 381.354, 21], ["M9", 418.754, 21], ["M9", 422.954, 21], ["M9", 427.154, 21], ["M9", 431.354, 21],
  ["M9", 18.754, 25], ["M9", 22.954, 25], ["M9", 27.154, 25], ["M9", 31.354, 25], ["M9", 68.754, 25], ["M9", 72.954, 25], ["M9", 77.154, 25], ["M9", 81.354, 25], ["M9", 118.754, 25], ["M9", 122.954, 25], ["M9", 127.154, 25], ["M9", 131.354, 25], ["M9", 168.754, 25], ["M9", 172.954, 25], ["M9", 177.154, 25], ["M9", 181.354, 25], ["M9", 218.754, 25], ["M9", 222.954, 25], ["M9", 227.154, 25], ["M9", 231.354, 25], ["M9", 268.754, 25], ["M9", 272.954, 25], ["M9", 277.154, 25], ["M9", 281.354, 25], ["M9", 318.754, 25], ["M9", 322.954, 25], ["M9", 327.154, 25], ["M9", 331.354, 25], ["M9", 368.754, 25], ["M9", 372.954, 25], ["M9", 377.154, 25], ["M9", 381.354, 25], ["M9", 418.754, 25], ["M9", 422.954, 25], ["M9", 427.154, 25], ["M9", 431.354, 25],
  ["M9", 18.754, 29], ["M9", 22.954, 29], ["M9", 27.154, 29], ["M9", 31.354, 29], ["M9", 68.754, 29], ["M9", 72.954, 29], ["M9", 77.154, 29], ["M9", 81.354, 29], ["M9", 118.754, 29], ["M9", 122.954, 29], ["M9", 127.154, 29], ["M9", 131.354, 29], ["M9", 168.754, 29], ["M9", 172.954, 29], ["M9", 177.154, 29], ["M9", 181.354, 29], ["M9", 218.754, 29], ["M9", 222.954, 29], ["M9", 227.154, 29], ["M9", 231.354, 29], ["M9", 268.754, 29], ["M9", 272.954, 29], ["M9", 277.154, 29], ["M9", 281.354, 29], ["M9", 318.754, 29], ["M9", 322.954, 29], ["M9", 327.154, 29], ["M9", 331.354, 29], ["M9", 368.754, 29], ["M9", 372.954, 29], ["M9", 377.154, 29], ["M9", 381.354, 29], ["M9", 418.754, 29], ["M9", 422.954, 29], ["M9", 427.154, 29], ["M9", 431.354, 29],
  ["M9", 18.754, 33], ["M9", 22.954, 33], ["M9", 27.154, 33], ["M9", 31.354, 33], ["M9", 68.754, 33], ["M9", 72.954, 33], ["M9", 77.154, 33], ["M9", 81.354, 33], ["M9", 118.754, 33], ["M9", 122.954, 33], ["M9", 127.154, 33], ["M9", 131.354, 33], ["M9", 168.754, 33], ["M9", 172.954, 33], ["M9", 177.154, 33], ["M9", 181.354, 33], ["M9", 218.754, 33], ["M9", 222.954, 33], ["M9", 227.154, 33], ["M9", 231.354, 33], ["M9", 268.754, 33], ["M9", 272.954, 33], ["M9", 277.154, 33], ["M9", 281.354, 33], ["M9", 318.754, 33], ["M9", 322.954, 33], ["M9", 327.154, 33], ["M9", 331.354, 33], ["M9", 368.754, 33], ["M9", 372.954, 33], ["M9", 377.154, 33], ["M9", 381.354, 33], ["M9", 418.754, 33], ["M9", 422.954, 33], ["M9", 427.154, 33], ["M9", 431.354, 33],
  ["M9", 18.754, 67], ["M9", 22.954, 67], ["M9", 27.154, 67], ["M9", 31.354, 67], ["M9", 68.754, 67], ["M9", 72.954, 67], ["M9", 77.154, 67], ["M9", 81.354, 67], ["M9", 118.754, 67], ["M9", 122.954, 67], ["M9", 127.154, 67], ["M9", 131.354, 67], ["M9", 168.754, 67], ["M9", 172.954, 67], ["M9", 177.154, 67], ["M9", 181.354, 67], ["M9", 218.754, 67], ["M9", 222.954, 67], ["M9", 227.154, 67], ["M9", 231.354, 67], ["M9", 268.754, 67], ["M9", 272.954, 67], ["M9", 277.154, 67], ["M9", 281.354, 67], ["M9", 318.754, 67], ["M9", 322.954, 67], ["M9", 327.154, 67], ["M9", 331.354, 67], ["M9", 368.754, 67], ["M9", 372.954, 67], ["M9", 377.154, 67], ["M9", 381.354, 67], ["M9", 418.754, 67], ["M9", 422.954, 67], ["M9", 427.154, 67], ["M9", 431.354, 67],
  ["M9", 18.754, 71], ["M9", 22.954, 71], ["M9", 27.154, 71], ["M9", 31.354, 71], ["M9", 68.754, 71], ["M9", 72.954, 71], ["M9", 77.154, 71], ["M9", 81.354, 71], ["M9", 118.754, 71], ["M9", 122.954, 71], ["M9", 127.154, 71], ["M9", 131.354, 71], ["M9", 168.754, 71], ["M9", 172.954, 71], ["M9", 177.154, 71], ["M9", 181.354, 71], ["M9", 218.754, 71], ["M9", 222.954, 71], ["M9", 227.154, 71], ["M9", 231.354, 71], ["M9", 268.754, 71], ["M9", 272.954, 71], ["M9", 277.154, 71], ["M9", 281.354, 71], ["M9", 318.754, 71], ["M9", 322.954, 71], ["M9", 327.154, 71], ["M9", 331.354, 71], ["M9", 368.754, 71], ["M9", 372.954, 71], ["M9", 377.154, 71], ["M9", 381.354, 71], ["M9", 418.754, 71], ["M9", 422.954, 71], ["M9", 427.154, 71], ["M9", 431.354, 71],
  ["M9", 18.754, 75], ["M9", 22.954, 75], ["M9", 27.154, 75], ["M9", 31.354, 75], ["M9", 68.754, 75], ["M9", 72.954, 75], ["M9", 77.154, 75], ["M9", 81.354, 75], ["M9", 118.754, 75], ["M9", 122.954, 75], ["M9", 127.154, 75], ["M9", 131.354, 75], ["M9", 168.754, 75], ["M9", 172.954, 75], ["M9", 177.154, 75], ["M9", 181.354, 75], ["M9", 218.754, 75], ["M9", 222.954, 75], ["M9", 227.154, 75], ["M9", 231.354, 75], ["M9", 268.754, 75], ["M9", 272.954, 75], ["M9", 277.154, 75], ["M9", 281.354, 75], ["M9", 318.754, 75], ["M9", 322.954, 75], ["M9", 327.154, 75], ["M9", 331.354, 75], ["M9", 368.754, 75], ["M9", 372.954, 75], ["M9", 377.154, 75], ["M9", 381.354, 75], ["M9", 418.754, 75], ["M9", 422.954, 75], ["M9", 427.154, 75], ["M9", 431.354, 75],
  ["M9", 18.754, 79], ["M9", 22.954, 79], ["M9", 27.154, 79], ["M9", 31.354, 79], ["M9", 68.754, 79], ["M9", 72.954, 79], ["M9", 77.154, 79], ["M9", 81.354, 79], ["M9", 118.754, 79], ["M9", 122.954, 79], ["M9", 127.154, 79], ["M9", 131.354, 79], ["M9", 168.754, 79], ["M9", 172.954, 79], ["M9", 177.154, 79], ["M9", 181.354, 79], ["M9", 218.754, 79], ["M9", 222.954, 79], ["M9", 227.154, 79], ["M9", 231.354, 79], ["M9", 268.754, 79], ["M9", 272.954, 79], ["M9", 277.154, 79], ["M9", 281.354, 79], ["M9", 318.754, 79], ["M9", 322.954, 79], ["M9", 327.154, 79], ["M9", 331.354, 79], ["M9", 368.754, 79], ["M9", 372.954, 79], ["M9", 377.154, 79], ["M9", 381.354, 79], ["M9", 418.754, 79], ["M9", 422.954, 79], ["M9", 427.154, 79], ["M9", 431.354, 79],
  ["M9", 18.754, 83], ["M9", 22.954, 83], ["M9", 27.154, 83], ["M9", 31.354, 83], ["M9", 68.754, 83], ["M9", 72.954, 83], ["M9", 77.154, 83], ["M9", 81.354, 83], ["M9", 118.754, 83], ["M9", 122.954, 83], ["M9", 127.154, 83], ["M9", 131.354, 83], ["M9", 168.754, 83], ["M9", 172.954, 83], ["M9", 177.154, 83], ["M9", 181.354, 83], ["M9", 218.754, 83], ["M9", 222.954, 83], ["M9", 227.154, 83], ["M9", 231.354, 83], ["M9", 268.754, 83], ["M9", 272.954, 83], ["M9", 277.154, 83], ["M9", 281.354, 83], ["M9", 318.754, 83], ["M9", 322.954, 83], ["M9", 327.154, 83], ["M9", 331.354, 83], ["M9", 368.754, 83], ["M9", 372.954, 83], ["M9", 377.154, 83], ["M9", 381.354, 83], ["M9", 418.754, 83], ["M9", 422.954, 83], ["M9", 427.154, 83], ["M9", 431.354, 83],
  ["M9", 18.754, 117], ["M9", 22.954, 117], ["M9", 27.154, 117], ["M9", 31.354, 117], ["M9", 68.754, 117], ["M9", 72.954, 117], ["M9", 77.154, 117], ["M9", 81.354, 117], ["M9", 118.754, 117], ["M9", 122.954, 117], ["M9", 127.154, 117], ["M9", 131.354, 117], ["M9", 168.754, 117], ["M9", 172.954, 117], ["M9", 177.154, 117], ["M9", 181.354, 117], ["M9", 218.754, 117], ["M9", 222.954, 117], ["M9", 227.154, 117], ["M9", 231.354, 117], ["M9", 268.754, 117], ["M9", 272.954, 117], ["M9", 277.154, 117], ["M9", 281.354, 117], ["M9", 318.754, 117], ["M9", 322.954, 117], ["M9", 327.154, 117], ["M9", 331.354, 117], ["M9", 368.754, 117], ["M9", 372.954, 117], ["M9", 377.154, 117], ["M9", 381.354, 117], ["M9", 418.754, 117], ["M9", 422.954, 117], ["M9", 427.154, 117], ["M9", 431.354, 117],
  ["M9", 18.754, 121], ["M9", 22.954, 121], ["M9", 27.154, 121], ["M9", 31.354, 121], ["M9", 68.754, 121], ["M9", 72.954, 121], ["M9", 77.154, 121], ["M9", 81.354, 121], ["M9", 118.754, 121], ["M9", 122.954, 121], ["M9", 127.154, 121], ["M9", 131.354, 121], ["M9", 168.754, 121], ["M9", 172.954, 121], ["M9", 177.154, 121], ["M9", 181.354, 121], ["M9", 218.754, 121], ["M9", 222.954, 121], ["M9", 227.154, 121], ["M9", 231.354, 121], ["M9", 268.754, 121], ["M9", 272.954, 121], ["M9", 277.154, 121], ["M9", 281.354, 121], ["M9", 318.754, 121], ["M9", 322.954, 121], ["M9", 327.154, 121], ["M9", 331.354, 121], ["M9", 368.754, 121], ["M9", 372.954, 121], ["M9", 377.154, 121], ["M9", 381.354, 121], ["M9", 418.754, 121], ["M9", 422.954, 121], ["M9", 427.154, 121], ["M9", 431.354, 121],
  ["M9", 18.754, 125], ["M9", 22.954, 125], ["M9", 27.154, 125], ["M9", 31.354, 125], ["M9", 68.754, 125], ["M9", 72.954, 125], ["M9", 77.154, 125], ["M9", 81.354, 125], ["M9", 118.754, 125], ["M9", 122.954, 125], ["M9", 127.154, 125], ["M9", 131.354, 125], ["M9", 168.754, 125], ["M9", 172.954, 125], ["M9", 177.154, 125], ["M9", 181.354, 125], ["M9", 218.754, 125], ["M9", 222.954, 125], ["M9", 227.154, 125], ["M9", 231.354, 125], ["M9", 268.754, 125], ["M9", 272.954, 125], ["M9", 277.154, 125], ["M9", 281.354, 125], ["M9", 318.754, 125], ["M9", 322.954, 125], ["M9", 327.154, 125], ["M9", 331.354, 125], ["M9", 368.754, 125], ["M9", 372.954, 125], ["M9", 377.154, 125], ["M9", 381.354, 125], ["M9", 418.754, 125], ["M9", 422.954, 125], ["M9", 427.154, 125], ["M9", 431.354, 125],
  ["M9", 18.754, 129], ["M9", 22.954, 129], ["M9", 27.154, 129], ["M9", 31.354, 129], ["M9", 68.754, 129], ["M9", 72.954, 129], ["M9", 77.154, 129], ["M9", 81.354, 129], ["M9", 118.754, 129], ["M9", 122.954, 129], ["M9", 127.154, 129], ["M9", 131.354, 129], ["M9", 168.754, 129], ["M9", 172.954, 129], ["M9", 177.154, 129], ["M9", 181.354, 129], ["M9", 218.754, 129], ["M9", 222.954, 129], ["M9", 227.154, 129], ["M9", 231.354, 129], ["M9", 268.754, 129], ["M9", 272.954, 129], ["M9", 277.154, 129], ["M9", 281.354, 129], ["M9", 318.754, 129], ["M9", 322.954, 129], ["M9", 327.154, 129], ["M9", 331.354, 129], ["M9", 368.754, 129], ["M9", 372.954, 129], ["M9", 377.154, 129], ["M9", 381.354, 129], ["M9", 418.754, 129], ["M9", 422.954, 129], ["M9", 427.154, 129], ["M9", 431.354, 129],
  ["M9", 18.754, 133], ["M9", 22.954, 133], ["M9", 27.154, 133], ["M9", 31.354, 133], ["M9", 68.754, 133], ["M9", 72.954, 133], ["M9", 77.154, 133], ["M9", 81.354, 133], ["M9", 118.754, 133], ["M9", 122.954, 133], ["M9", 127.154, 133], ["M9", 131.354, 133], ["M9", 168.754, 133], ["M9", 172.954, 133], ["M9", 177.154, 133], ["M9", 181.354, 133], ["M9", 218.754, 133], ["M9", 222.954, 133], ["M9", 227.154, 133], ["M9", 231.354, 133], ["M9", 268.754, 133], ["M9", 272.954, 133], ["M9", 277.154, 133], ["M9", 281.354, 133], ["M9", 318.754, 133], ["M9", 322.954, 133], ["M9", 327.154, 133], ["M9", 331.354, 133], ["M9", 368.754, 133], ["M9", 372.954, 133], ["M9", 377.154, 133], ["M9", 381.354, 133], ["M9", 418.754, 133], ["M9", 422.954, 133], ["M9", 427.154, 133], ["M9", 431.354, 133],
]
sources.VSS = [
  ["M9", 43.754, 17], ["M9", 47.954, 17], ["M9", 52.154, 17], ["M9", 56.354, 17], ["M9", 93.754, 17], ["M9", 97.954, 17], ["M9", 102.154, 17], ["M9", 106.354, 17], ["M9", 143.754, 17], ["M9", 147.954, 17], ["M9", 152.154, 17], ["M9", 156.354, 17], ["M9", 193.754, 17], ["M9", 197.954, 17], ["M9", 202.154, 17], ["M9", 206.354, 17], ["M9", 243.754, 17], ["M9", 247.954, 17], ["M9", 252.154, 17], ["M9", 256.354, 17], ["M9", 293.754, 17], ["M9", 297.954, 17], ["M9", 302.154, 17], ["M9", 306.354, 17], ["M9", 343.754, 17], ["M9", 347.954, 17], ["M9", 352.154, 17], ["M9", 356.354, 17], ["M9", 393.754, 17], ["M9", 397.954, 17], ["M9", 402.154, 17], ["M9", 406.354, 17], ["M9", 443.754, 17], ["M9", 447.954, 17], ["M9", 452.154, 17],
  ["M9", 43.754, 21], ["M9", 47.954, 21], ["M9", 52.154, 21], ["M9", 56.354, 21], ["M9", 93.754, 21], ["M9", 97.954, 21], ["M9", 102.154, 21], ["M9", 106.354, 21], ["M9", 143.754, 21], ["M9", 147.954, 21], ["M9", 152.154, 21], ["M9", 156.354, 21], ["M9", 193.754, 21], ["M9", 197.954, 21], ["M9", 202.154, 21], ["M9", 206.354, 21], ["M9", 243.754, 21], ["M9", 247.954, 21], ["M9", 252.154, 21], ["M9", 256.354, 21], ["M9", 293.754, 21], ["M9", 297.954, 21], ["M9", 302.154, 21], ["M9", 306.354, 21], ["M9", 343.754, 21], ["M9", 347.954, 21], ["M9", 352.154, 21], ["M9", 356.354, 21], ["M9", 393.754, 21], ["M9", 397.954, 21], ["M9", 402.154, 21], ["M9", 406.354, 21], ["M9", 443.754, 21], ["M9", 447.954, 21], ["M9", 452.154, 21],
  ["M9", 43.754, 25], ["M9", 47.954, 25], ["M9", 52.154, 25], ["M9", 56.354, 25], ["M9", 93.754, 25], ["M9", 97.954, 25], ["M9", 102.154, 25], ["M9", 106.354, 25], ["M9", 143.754, 25], ["M9", 147.954, 25], ["M9", 152.154, 25], ["M9", 156.354, 25], ["M9", 193.754, 25], ["M9", 197.954, 25], ["M9", 202.154, 25], ["M9", 206.354, 25], ["M9", 243.754, 25], ["M9", 247.954, 25], ["M9", 252.154, 25], ["M9", 256.354, 25], ["M9", 293.754, 25], ["M9", 297.954, 25], ["M9", 302.154, 25], ["M9", 306.354, 25], ["M9", 343.754, 25], ["M9", 347.954, 25], ["M9", 352.154, 25], ["M9", 356.354, 25], ["M9", 393.754, 25], ["M9", 397.954, 25], ["M9", 402.154, 25], ["M9", 406.354, 25], ["M9", 443.754, 25], ["M9", 447.954, 25], ["M9", 452.154, 25],
  ["M9", 43.754, 29], ["M9", 47.954, 29], ["M9", 52.154, 29], ["M9", 56.354, 29], ["M9", 93.754, 29], ["M9", 97.954, 29], ["M9", 102.154, 29], ["M9", 106.354, 29], ["M9", 143.754, 29], ["M9", 147.954, 29], ["M9", 152.154, 29], ["M9", 156.354, 29], ["M9", 193.754, 29], ["M9", 197.954, 29], ["M9", 202.154, 29], ["M9", 206.354, 29], ["M9", 243.754, 29], ["M9", 247.954, 29], ["M9", 252.154, 29], ["M9", 256.354, 29], ["M9", 293.754, 29], ["M9", 297.954, 29], ["M9", 302.154, 29], ["M9", 306.354, 29], ["M9", 343.754, 29], ["M9", 347.954, 29], ["M9", 352.154, 29], ["M9", 356.354, 29], ["M9", 393.754, 29], ["M9", 397.954, 29], ["M9", 402.154, 29], ["M9", 406.354, 29], ["M9", 443.754, 29], ["M9", 447.954, 29], ["M9", 452.154, 29],
  ["M9", 43.754, 33], ["M9", 47.954, 33], ["M9", 52.154, 33], ["M9", 56.354, 33], ["M9", 93.754, 33], ["M9", 97.954, 33], ["M9", 102.154, 33], ["M9", 106.354, 33], ["M9", 143.754, 33], ["M9", 147.954, 33], ["M9", 152.154, 33], ["M9", 156.354, 33], ["M9", 193.754, 33], ["M9", 197.954, 33], ["M9", 202.154, 33], ["M9", 206.354, 33], ["M9", 243.754, 33], ["M9", 247.954, 33], ["M9", 252.154, 33], ["M9", 256.354, 33], ["M9", 293.754, 33], ["M9", 297.954, 33], ["M9", 302.154, 33], ["M9", 306.354, 33], ["M9", 343.754, 33], ["M9", 347.954, 33], ["M9", 352.154, 33], ["M9", 356.354, 33], ["M9", 393.754, 33], ["M9", 397.954, 33], ["M9", 402.154, 33], ["M9", 406.354, 33], ["M9", 443.754, 33], ["M9", 447.954, 33], ["M9", 452.154, 33],
  ["M9", 43.754, 67], ["M9", 47.954, 67], ["M9", 52.154, 67], ["M9", 56.354, 67], ["M9", 93.754, 67], ["M9", 97.954, 67], ["M9", 102.154, 67], ["M9", 106.354, 67], ["M9", 143.754, 67], ["M9", 147.954, 67], ["M9", 152.154, 67], ["M9", 156.354, 67], ["M9", 193.754, 67], ["M9", 197.954, 67], ["M9", 202.154, 67], ["M9", 206.354, 67], ["M9", 243.754, 67], ["M9", 247.954, 67], ["M9", 252.154, 67], ["M9", 256.354, 67], ["M9", 293.754, 67], ["M9", 297.954, 67], ["M9", 302.154, 67], ["M9", 306.354, 67], ["M9", 343.754, 67], ["M9", 347.954, 67], ["M9", 352.154, 67], ["M9", 356.354, 67], ["M9", 393.754, 67], ["M9", 397.954, 67], ["M9", 402.154, 67], ["M9", 406.354, 67], ["M9", 443.754, 67], ["M9", 447.954, 67], ["M9", 452.154, 67],
  ["M9", 43.754, 71], ["M9", 47.954, 71], ["M9", 52.154, 71], ["M9", 56.354, 71], ["M9", 93.754, 71], ["M9", 97.954, 71], ["M9", 102.154, 71], ["M9", 106.354, 71], ["M9", 143.754, 71], ["M9", 147.954, 71], ["M9", 152.154, 71], ["M9", 156.354, 71], ["M9", 193.754, 71], ["M9", 197.954, 71], ["M9", 202.154, 71], ["M9", 206.354, 71], ["M9", 243.754, 71], ["M9", 247.954, 71], ["M9", 252.154, 71], ["M9", 256.354, 71], ["M9", 293.754, 71], ["M9", 297.954, 71], ["M9", 302.154, 71], ["M9", 306.354, 71], ["M9", 343.754, 71], ["M9", 347.954, 71], ["M9", 352.154, 71], ["M9", 356.354, 71], ["M9", 393.754, 71], ["M9", 397.954, 71], ["M9", 402.154, 71], ["M9", 406.354, 71], ["M9", 443.754, 71], ["M9", 447.954, 71], ["M9", 452.154, 71],
  ["M9", 43.754, 75], ["M9", 47.954, 75], ["M9", 52.154, 75], ["M9", 56.354, 75], ["M9", 93.754, 75], ["M9", 97.954, 75], ["M9", 102.154, 75], ["M9", 106.354, 75], ["M9", 143.754, 75], ["M9", 147.954, 75], ["M9", 152.154, 75], ["M9", 156.354, 75], ["M9", 193.754, 75], ["M9", 197.954, 75], ["M9", 202.154, 75], ["M9", 206.354, 75], ["M9", 243.754, 75], ["M9", 247.954, 75], ["M9", 252.154, 75], ["M9", 256.354, 75], ["M9", 293.754, 75], ["M9", 297.954, 75], ["M9", 302.154, 75], ["M9", 306.354, 75], ["M9", 343.754, 75], ["M9", 347.954, 75], ["M9", 352.154, 75], ["M9", 356.354, 75], ["M9", 393.754, 75], ["M9", 397.954, 75], ["M9", 402.154, 75], ["M9", 406.354, 75], ["M9", 443.754, 75], ["M9", 447.954, 75], ["M9", 452.154, 75],
  ["M9", 43.754, 79], ["M9", 47.954, 79], ["M9", 52.154, 79], ["M9", 56.354, 79], ["M9", 93.754, 79], ["M9", 97.954, 79], ["M9", 102.154, 79], ["M9", 106.354, 79], ["M9", 143.754, 79], ["M9", 147.954, 79], ["M9", 152.154, 79], ["M9", 156.354, 79], ["M9", 193.754, 79], ["M9", 197.954, 79], ["M9", 202.154, 79], ["M9", 206.354, 79], ["M9", 243.754, 79], ["M9", 247.954, 79], ["M9", 252.154, 79], ["M9", 256.354, 79], ["M9", 293.754, 79], ["M9", 297.954, 79], ["M9", 302.154, 79], ["M9", 306.354, 79], ["M9", 343.754, 79], ["M9", 347.954, 79], ["M9", 352.154, 79], ["M9", 356.354, 79], ["M9", 393.754, 79], ["M9", 397.954, 79], ["M9", 402.154, 79], ["M9", 406.354, 79], ["M9", 443.754, 79], ["M9", 447.954, 79], ["M9", 452.154, 79],
  ["M9", 43.754, 83], ["M9", 47.954, 83], ["M9", 52.154, 83], ["M9", 56.354, 83], ["M9", 93.754, 83], ["M9", 97.954, 83], ["M9", 102.154, 83], ["M9", 106.354, 83], ["M9", 143.754, 83], ["M9", 147.954, 83], ["M9", 152.154, 83], ["M9", 156.354, 83], ["M9", 193.754, 83], ["M9", 197.954, 83], ["M9", 202.154, 83], ["M9", 206.354, 83], ["M9", 243.754, 83], ["M9", 247.954, 83], ["M9", 252.154, 83], ["M9", 256.354, 83], ["M9", 293.754, 83], ["M9", 297.954, 83], ["M9", 302.154, 83], ["M9", 306.354, 83], ["M9", 343.754, 83], ["M9", 347.954, 83], ["M9", 352.154, 83], ["M9", 356.354, 83], ["M9", 393.754, 83], ["M9", 397.954, 83], ["M9", 402.154, 83], ["M9", 406.354, 83], ["M9", 443.754, 83], ["M9", 447.954, 83], ["M9", 452.154, 83],
  ["M9", 43.754, 117], ["M9", 47.954, 117], ["M9", 52.154, 117], ["M9", 56.354, 117], ["M9", 93.754, 117], ["M9", 97.954, 117], ["M9", 102.154, 117], ["M9", 106.354, 117], ["M9", 143.754, 117], ["M9", 147.954, 117], ["M9", 152.154, 117], ["M9", 156.354, 117], ["M9", 193.754, 117], ["M9", 197.954, 117], ["M9", 202.154, 117], ["M9", 206.354, 117], ["M9", 243.754, 117], ["M9", 247.954, 117], ["M9", 252.154, 117], ["M9", 256.354, 117], ["M9", 293.754, 117], ["M9", 297.954, 117], ["M9", 302.154, 117], ["M9", 306.354, 117], ["M9", 343.754, 117], ["M9", 347.954, 117], ["M9", 352.154, 117], ["M9", 356.354, 117], ["M9", 393.754, 117], ["M9", 397.954, 117], ["M9", 402.154, 117], ["M9", 406.354, 117], ["M9", 443.754, 117], ["M9", 447.954, 117], ["M9", 452.154, 117],
  ["M9", 43.754, 121], ["M9", 47.954, 121], ["M9", 52.154, 121], ["M9", 56.354, 121], ["M9", 93.754, 121], ["M9", 97.954, 121], ["M9", 102.154, 121], ["M9", 106.354, 121], ["M9", 143.754, 121], ["M9", 147.954, 121], ["M9", 152.154, 121], ["M9", 156.354, 121], ["M9", 193.754, 121], ["M9", 197.954, 121], ["M9", 202.154, 121], ["M9", 206.354, 121], ["M9", 243.754, 121], ["M9", 247.954, 121], ["M9", 252.154, 121], ["M9", 256.354, 121], ["M9", 293.754, 121], ["M9", 297.954, 121], ["M9", 302.154, 121], ["M9", 306.354, 121], ["M9", 343.754, 121], ["M9", 347.954, 121], ["M9", 352.154, 121], ["M9", 356.354, 121], ["M9", 393.754, 121], ["M9", 397.954, 121], ["M9", 402.154, 121], ["M9", 406.354, 121], ["M9", 443.754, 121], ["M9", 447.954, 121], ["M9", 452.154, 121],
  ["M9", 43.754, 125], ["M9", 47.954, 125], ["M9", 52.154, 125], ["M9", 56.354, 125], ["M9", 93.754, 125], ["M9", 97.954, 125], ["M9", 102.154, 125], ["M9", 106.354, 125], ["M9", 143.754, 125], ["M9", 147.954, 125], ["M9", 152.154, 125], ["M9", 156.354, 125], ["M9", 193.754, 125], ["M9", 197.954, 125], ["M9", 202.154, 125], ["M9", 206.354, 125], ["M9", 243.754, 125], ["M9", 247.954, 125], ["M9", 252.154, 125], ["M9", 256.354, 125], ["M9", 293.754, 125], ["M9", 297.954, 125], ["M9", 302.154, 125], ["M9", 306.354, 125], ["M9", 343.754, 125], ["M9", 347.954, 125], ["M9", 352.154, 125], ["M9", 356.354, 125], ["M9", 393.754, 125], ["M9", 397.954, 125], ["M9", 402.154, 125], ["M9", 406.354, 125], ["M9", 443.754, 125], ["M9", 447.954, 125], ["M9", 452.154, 125],
  ["M9", 43.754, 129], ["M9", 47.954, 129], ["M9", 52.154, 129], ["M9", 56.354, 129], ["M9", 93.754, 129], ["M9", 97.954, 129], ["M9", 102.154, 129], ["M9", 106.354, 129], ["M9", 143.754, 129], ["M9", 147.954, 129], ["M9", 152.154, 129], ["M9", 156.354, 129], ["M9", 193.754, 129], ["M9", 197.954, 129], ["M9", 202.154, 129], ["M9", 206.354, 129], ["M9", 243.754, 129], ["M9", 247.954, 129], ["M9", 252.154, 129], ["M9", 256.354, 129], ["M9", 293.754, 129], ["M9", 297.954, 129], ["M9", 302.154, 129], ["M9", 306.354, 129], ["M9", 343.754, 129], ["M9", 347.954, 129], ["M9", 352.154, 129], ["M9", 356.354, 129], ["M9", 393.754, 129], ["M9", 397.954, 129], ["M9", 402.154, 129], ["M9", 406.354, 129], ["M9", 443.754, 129], ["M9", 447.954, 129], ["M9", 452.154, 129],
  ["M9", 43.754, 133], ["M9", 47.954, 133], ["M9", 52.154, 133], ["M9", 56.354, 133], ["M9", 93.754, 133], ["M9", 97.954, 133], ["M9", 102.154, 133], ["M9", 106.354, 133], ["M9", 143.754, 133], ["M9", 147.954, 133], ["M9", 152.154, 133], ["M9", 156.354, 133], ["M9", 193.754, 133], ["M9", 197.954, 133], ["M9", 202.154, 133], ["M9", 206.354, 133], ["M9", 243.754, 133], ["M9", 247.954, 133], ["M9", 252.154, 133], ["M9", 256.354, 133], ["M9", 293.754, 133], ["M9", 297.954, 133], ["M9", 302.154, 133], ["M9", 306.354, 133], ["M9", 343.754, 133], ["M9", 347.954, 133], ["M9", 352.154, 133], ["M9", 356.354, 133], ["M9", 393.754, 133], ["M9", 397.954, 133], ["M9", 402.154, 133], ["M9", 406.354, 133], ["M9", 443.754, 133], ["M9", 447.954, 133], ["M9", 452.154, 133],
]
