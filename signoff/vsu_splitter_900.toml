include = "signoff/vsu_splitter_900.limits.toml"
design = "designs/vsu_splitter.json"

[files]
synth = "build/vsu_splitter/synth.v"
def = "build/vsu_splitter/final.def"
gds = "build/vsu_splitter/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vsu_splitter/func_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsu_splitter/shift.sdc"]

# port budgets at the grade, as its constraints set them, with the shared
# shift constraints' budgets in shift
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
modes = ["func"]
output_ns = [0.0, 0.890]

[[timing.port]]
name = "bc_*"
modes = ["shift"]
output_ns = [0.0, 1.000]

[[timing.port]]
name = "fb_*"
modes = ["func"]
output_ns = [0.0, 0.810]

[[timing.port]]
name = "fb_*"
modes = ["shift"]
output_ns = [0.0, 1.000]

[[timing.port]]
name = "cp_*"
modes = ["func"]
output_ns = [0.0, 0.840]

[[timing.port]]
name = "cp_*"
modes = ["shift"]
output_ns = [0.0, 1.000]

[[timing.port]]
name = "cr_*"
modes = ["func"]
input_ns = [-0.020, 0.650]

[[timing.port]]
name = "cr_*"
modes = ["shift"]
input_ns = [-0.020, 0.600]

[[timing.port]]
name = "flt_*"
input_ns = [-0.020, 0.600]

[[timing.port]]
name = "ring_in_*"
input_ns = [-0.020, 5.000]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 5.000]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.020, 0.555]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.020, 5.000]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.000]

# the top's bench, which every level runs, holds the slices and their macros
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.v"]

[[allow]]
what = "unread_input"
names = [
  "rf_ix_data[48]", "rf_ix_data[49]", "rf_ix_data[50]", "rf_ix_data[51]", "rf_ix_data[52]", "rf_ix_data[53]", "rf_ix_data[54]", "rf_ix_data[55]", "rf_ix_data[56]", "rf_ix_data[57]", "rf_ix_data[58]", "rf_ix_data[59]", "rf_ix_data[60]", "rf_ix_data[61]", "rf_ix_data[62]", "rf_ix_data[63]",
  "rf_ix_data[112]", "rf_ix_data[113]", "rf_ix_data[114]", "rf_ix_data[115]", "rf_ix_data[116]", "rf_ix_data[117]", "rf_ix_data[118]", "rf_ix_data[119]", "rf_ix_data[120]", "rf_ix_data[121]", "rf_ix_data[122]", "rf_ix_data[123]", "rf_ix_data[124]", "rf_ix_data[125]", "rf_ix_data[126]", "rf_ix_data[127]",
  "rf_ix_data[176]", "rf_ix_data[177]", "rf_ix_data[178]", "rf_ix_data[179]", "rf_ix_data[180]", "rf_ix_data[181]", "rf_ix_data[182]", "rf_ix_data[183]", "rf_ix_data[184]", "rf_ix_data[185]", "rf_ix_data[186]", "rf_ix_data[187]", "rf_ix_data[188]", "rf_ix_data[189]", "rf_ix_data[190]", "rf_ix_data[191]",
  "rf_ix_data[240]", "rf_ix_data[241]", "rf_ix_data[242]", "rf_ix_data[243]", "rf_ix_data[244]", "rf_ix_data[245]", "rf_ix_data[246]", "rf_ix_data[247]", "rf_ix_data[248]", "rf_ix_data[249]", "rf_ix_data[250]", "rf_ix_data[251]", "rf_ix_data[252]", "rf_ix_data[253]", "rf_ix_data[254]", "rf_ix_data[255]",
  "rf_ix_data[304]", "rf_ix_data[305]", "rf_ix_data[306]", "rf_ix_data[307]", "rf_ix_data[308]", "rf_ix_data[309]", "rf_ix_data[310]", "rf_ix_data[311]", "rf_ix_data[312]", "rf_ix_data[313]", "rf_ix_data[314]", "rf_ix_data[315]", "rf_ix_data[316]", "rf_ix_data[317]", "rf_ix_data[318]", "rf_ix_data[319]",
  "rf_ix_data[368]", "rf_ix_data[369]", "rf_ix_data[370]", "rf_ix_data[371]", "rf_ix_data[372]", "rf_ix_data[373]", "rf_ix_data[374]", "rf_ix_data[375]", "rf_ix_data[376]", "rf_ix_data[377]", "rf_ix_data[378]", "rf_ix_data[379]", "rf_ix_data[380]", "rf_ix_data[381]", "rf_ix_data[382]", "rf_ix_data[383]",
  "rf_ix_data[432]", "rf_ix_data[433]", "rf_ix_data[434]", "rf_ix_data[435]", "rf_ix_data[436]", "rf_ix_data[437]", "rf_ix_data[438]", "rf_ix_data[439]", "rf_ix_data[440]", "rf_ix_data[441]", "rf_ix_data[442]", "rf_ix_data[443]", "rf_ix_data[444]", "rf_ix_data[445]", "rf_ix_data[446]", "rf_ix_data[447]",
  "rf_ix_data[496]", "rf_ix_data[497]", "rf_ix_data[498]", "rf_ix_data[499]", "rf_ix_data[500]", "rf_ix_data[501]", "rf_ix_data[502]", "rf_ix_data[503]", "rf_ix_data[504]", "rf_ix_data[505]", "rf_ix_data[506]", "rf_ix_data[507]", "rf_ix_data[508]", "rf_ix_data[509]", "rf_ix_data[510]", "rf_ix_data[511]",
]
reason = "only the low 48 bits of each 64-bit index offset are used, as the interface specification's section on the register-file ports states"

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
reason = "held by the ring side from before the request rises until the acknowledge returns, or until it drops the request in a clk reset, and read on the clk side only behind the request synchronizer and out of reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_data*"]
reason = "loaded on the clk edge at which the acknowledge rises and never in a clk reset, held until the next access, and taken on the ring side only behind the acknowledge synchronizer"

# planned feed points: the top's M7 straps, 5.4 um apart across the whole
# splitter, carry its M8 pairs down to the splitter's M6 straps, and each
# point is the M6 strap nearest an M8 pair. They follow the grid scripts of both levels.
[power]
# the workload runs at the grade's clock, so that its activity gives the grade's power
workload = "test=workload +period_ns=1.111"
sources.VDD = [
  ["M6", 3.088, 7.376], ["M6", 8.488, 7.376], ["M6", 13.888, 7.376], ["M6", 19.288, 7.376], ["M6", 24.688, 7.376], ["M6", 30.088, 7.376], ["M6", 35.488, 7.376], ["M6", 40.888, 7.376], ["M6", 46.288, 7.376], ["M6", 51.688, 7.376], ["M6", 57.088, 7.376], ["M6", 62.488, 7.376], ["M6", 67.888, 7.376],
  ["M6", 3.088, 18.192], ["M6", 8.488, 18.192], ["M6", 13.888, 18.192], ["M6", 19.288, 18.192], ["M6", 24.688, 18.192], ["M6", 30.088, 18.192], ["M6", 35.488, 18.192], ["M6", 40.888, 18.192], ["M6", 46.288, 18.192], ["M6", 51.688, 18.192], ["M6", 57.088, 18.192], ["M6", 62.488, 18.192], ["M6", 67.888, 18.192],
  ["M6", 3.088, 29.008], ["M6", 8.488, 29.008], ["M6", 13.888, 29.008], ["M6", 19.288, 29.008], ["M6", 24.688, 29.008], ["M6", 30.088, 29.008], ["M6", 35.488, 29.008], ["M6", 40.888, 29.008], ["M6", 46.288, 29.008], ["M6", 51.688, 29.008], ["M6", 57.088, 29.008], ["M6", 62.488, 29.008], ["M6", 67.888, 29.008],
  ["M6", 3.088, 39.76], ["M6", 8.488, 39.76], ["M6", 13.888, 39.76], ["M6", 19.288, 39.76], ["M6", 24.688, 39.76], ["M6", 30.088, 39.76], ["M6", 35.488, 39.76], ["M6", 40.888, 39.76], ["M6", 46.288, 39.76], ["M6", 51.688, 39.76], ["M6", 57.088, 39.76], ["M6", 62.488, 39.76], ["M6", 67.888, 39.76],
  ["M6", 3.088, 50.576], ["M6", 8.488, 50.576], ["M6", 13.888, 50.576], ["M6", 19.288, 50.576], ["M6", 24.688, 50.576], ["M6", 30.088, 50.576], ["M6", 35.488, 50.576], ["M6", 40.888, 50.576], ["M6", 46.288, 50.576], ["M6", 51.688, 50.576], ["M6", 57.088, 50.576], ["M6", 62.488, 50.576], ["M6", 67.888, 50.576],
  ["M6", 3.088, 55.952], ["M6", 8.488, 55.952], ["M6", 13.888, 55.952], ["M6", 19.288, 55.952], ["M6", 24.688, 55.952], ["M6", 30.088, 55.952], ["M6", 35.488, 55.952], ["M6", 40.888, 55.952], ["M6", 46.288, 55.952], ["M6", 51.688, 55.952], ["M6", 57.088, 55.952], ["M6", 62.488, 55.952], ["M6", 67.888, 55.952],
  ["M6", 3.088, 66.768], ["M6", 8.488, 66.768], ["M6", 13.888, 66.768], ["M6", 19.288, 66.768], ["M6", 24.688, 66.768], ["M6", 30.088, 66.768], ["M6", 35.488, 66.768], ["M6", 40.888, 66.768], ["M6", 46.288, 66.768], ["M6", 51.688, 66.768], ["M6", 57.088, 66.768], ["M6", 62.488, 66.768], ["M6", 67.888, 66.768],
  ["M6", 3.088, 77.584], ["M6", 8.488, 77.584], ["M6", 13.888, 77.584], ["M6", 19.288, 77.584], ["M6", 24.688, 77.584], ["M6", 30.088, 77.584], ["M6", 35.488, 77.584], ["M6", 40.888, 77.584], ["M6", 46.288, 77.584], ["M6", 51.688, 77.584], ["M6", 57.088, 77.584], ["M6", 62.488, 77.584], ["M6", 67.888, 77.584],
  ["M6", 3.088, 88.4], ["M6", 8.488, 88.4], ["M6", 13.888, 88.4], ["M6", 19.288, 88.4], ["M6", 24.688, 88.4], ["M6", 30.088, 88.4], ["M6", 35.488, 88.4], ["M6", 40.888, 88.4], ["M6", 46.288, 88.4], ["M6", 51.688, 88.4], ["M6", 57.088, 88.4], ["M6", 62.488, 88.4], ["M6", 67.888, 88.4],
  ["M6", 3.088, 99.152], ["M6", 8.488, 99.152], ["M6", 13.888, 99.152], ["M6", 19.288, 99.152], ["M6", 24.688, 99.152], ["M6", 30.088, 99.152], ["M6", 35.488, 99.152], ["M6", 40.888, 99.152], ["M6", 46.288, 99.152], ["M6", 51.688, 99.152], ["M6", 57.088, 99.152], ["M6", 62.488, 99.152], ["M6", 67.888, 99.152],
  ["M6", 3.088, 109.968], ["M6", 8.488, 109.968], ["M6", 13.888, 109.968], ["M6", 19.288, 109.968], ["M6", 24.688, 109.968], ["M6", 30.088, 109.968], ["M6", 35.488, 109.968], ["M6", 40.888, 109.968], ["M6", 46.288, 109.968], ["M6", 51.688, 109.968], ["M6", 57.088, 109.968], ["M6", 62.488, 109.968], ["M6", 67.888, 109.968],
  ["M6", 3.088, 120.784], ["M6", 8.488, 120.784], ["M6", 13.888, 120.784], ["M6", 19.288, 120.784], ["M6", 24.688, 120.784], ["M6", 30.088, 120.784], ["M6", 35.488, 120.784], ["M6", 40.888, 120.784], ["M6", 46.288, 120.784], ["M6", 51.688, 120.784], ["M6", 57.088, 120.784], ["M6", 62.488, 120.784], ["M6", 67.888, 120.784],
  ["M6", 3.088, 126.16], ["M6", 8.488, 126.16], ["M6", 13.888, 126.16], ["M6", 19.288, 126.16], ["M6", 24.688, 126.16], ["M6", 30.088, 126.16], ["M6", 35.488, 126.16], ["M6", 40.888, 126.16], ["M6", 46.288, 126.16], ["M6", 51.688, 126.16], ["M6", 57.088, 126.16], ["M6", 62.488, 126.16], ["M6", 67.888, 126.16],
  ["M6", 3.088, 136.976], ["M6", 8.488, 136.976], ["M6", 13.888, 136.976], ["M6", 19.288, 136.976], ["M6", 24.688, 136.976], ["M6", 30.088, 136.976], ["M6", 35.488, 136.976], ["M6", 40.888, 136.976], ["M6", 46.288, 136.976], ["M6", 51.688, 136.976], ["M6", 57.088, 136.976], ["M6", 62.488, 136.976], ["M6", 67.888, 136.976],
]
sources.VSS = [
  ["M6", 2, 12.368], ["M6", 7.4, 12.368], ["M6", 12.8, 12.368], ["M6", 18.2, 12.368], ["M6", 23.6, 12.368], ["M6", 29, 12.368], ["M6", 34.4, 12.368], ["M6", 39.8, 12.368], ["M6", 45.2, 12.368], ["M6", 50.6, 12.368], ["M6", 56, 12.368], ["M6", 61.4, 12.368], ["M6", 66.8, 12.368],
  ["M6", 2, 23.184], ["M6", 7.4, 23.184], ["M6", 12.8, 23.184], ["M6", 18.2, 23.184], ["M6", 23.6, 23.184], ["M6", 29, 23.184], ["M6", 34.4, 23.184], ["M6", 39.8, 23.184], ["M6", 45.2, 23.184], ["M6", 50.6, 23.184], ["M6", 56, 23.184], ["M6", 61.4, 23.184], ["M6", 66.8, 23.184],
  ["M6", 2, 28.624], ["M6", 7.4, 28.624], ["M6", 12.8, 28.624], ["M6", 18.2, 28.624], ["M6", 23.6, 28.624], ["M6", 29, 28.624], ["M6", 34.4, 28.624], ["M6", 39.8, 28.624], ["M6", 45.2, 28.624], ["M6", 50.6, 28.624], ["M6", 56, 28.624], ["M6", 61.4, 28.624], ["M6", 66.8, 28.624],
  ["M6", 2, 39.376], ["M6", 7.4, 39.376], ["M6", 12.8, 39.376], ["M6", 18.2, 39.376], ["M6", 23.6, 39.376], ["M6", 29, 39.376], ["M6", 34.4, 39.376], ["M6", 39.8, 39.376], ["M6", 45.2, 39.376], ["M6", 50.6, 39.376], ["M6", 56, 39.376], ["M6", 61.4, 39.376], ["M6", 66.8, 39.376],
  ["M6", 2, 50.192], ["M6", 7.4, 50.192], ["M6", 12.8, 50.192], ["M6", 18.2, 50.192], ["M6", 23.6, 50.192], ["M6", 29, 50.192], ["M6", 34.4, 50.192], ["M6", 39.8, 50.192], ["M6", 45.2, 50.192], ["M6", 50.6, 50.192], ["M6", 56, 50.192], ["M6", 61.4, 50.192], ["M6", 66.8, 50.192],
  ["M6", 2, 61.008], ["M6", 7.4, 61.008], ["M6", 12.8, 61.008], ["M6", 18.2, 61.008], ["M6", 23.6, 61.008], ["M6", 29, 61.008], ["M6", 34.4, 61.008], ["M6", 39.8, 61.008], ["M6", 45.2, 61.008], ["M6", 50.6, 61.008], ["M6", 56, 61.008], ["M6", 61.4, 61.008], ["M6", 66.8, 61.008],
  ["M6", 2, 71.824], ["M6", 7.4, 71.824], ["M6", 12.8, 71.824], ["M6", 18.2, 71.824], ["M6", 23.6, 71.824], ["M6", 29, 71.824], ["M6", 34.4, 71.824], ["M6", 39.8, 71.824], ["M6", 45.2, 71.824], ["M6", 50.6, 71.824], ["M6", 56, 71.824], ["M6", 61.4, 71.824], ["M6", 66.8, 71.824],
  ["M6", 2, 82.576], ["M6", 7.4, 82.576], ["M6", 12.8, 82.576], ["M6", 18.2, 82.576], ["M6", 23.6, 82.576], ["M6", 29, 82.576], ["M6", 34.4, 82.576], ["M6", 39.8, 82.576], ["M6", 45.2, 82.576], ["M6", 50.6, 82.576], ["M6", 56, 82.576], ["M6", 61.4, 82.576], ["M6", 66.8, 82.576],
  ["M6", 2, 93.392], ["M6", 7.4, 93.392], ["M6", 12.8, 93.392], ["M6", 18.2, 93.392], ["M6", 23.6, 93.392], ["M6", 29, 93.392], ["M6", 34.4, 93.392], ["M6", 39.8, 93.392], ["M6", 45.2, 93.392], ["M6", 50.6, 93.392], ["M6", 56, 93.392], ["M6", 61.4, 93.392], ["M6", 66.8, 93.392],
  ["M6", 2, 98.768], ["M6", 7.4, 98.768], ["M6", 12.8, 98.768], ["M6", 18.2, 98.768], ["M6", 23.6, 98.768], ["M6", 29, 98.768], ["M6", 34.4, 98.768], ["M6", 39.8, 98.768], ["M6", 45.2, 98.768], ["M6", 50.6, 98.768], ["M6", 56, 98.768], ["M6", 61.4, 98.768], ["M6", 66.8, 98.768],
  ["M6", 2, 109.584], ["M6", 7.4, 109.584], ["M6", 12.8, 109.584], ["M6", 18.2, 109.584], ["M6", 23.6, 109.584], ["M6", 29, 109.584], ["M6", 34.4, 109.584], ["M6", 39.8, 109.584], ["M6", 45.2, 109.584], ["M6", 50.6, 109.584], ["M6", 56, 109.584], ["M6", 61.4, 109.584], ["M6", 66.8, 109.584],
  ["M6", 2, 120.4], ["M6", 7.4, 120.4], ["M6", 12.8, 120.4], ["M6", 18.2, 120.4], ["M6", 23.6, 120.4], ["M6", 29, 120.4], ["M6", 34.4, 120.4], ["M6", 39.8, 120.4], ["M6", 45.2, 120.4], ["M6", 50.6, 120.4], ["M6", 56, 120.4], ["M6", 61.4, 120.4], ["M6", 66.8, 120.4],
  ["M6", 2, 131.216], ["M6", 7.4, 131.216], ["M6", 12.8, 131.216], ["M6", 18.2, 131.216], ["M6", 23.6, 131.216], ["M6", 29, 131.216], ["M6", 34.4, 131.216], ["M6", 39.8, 131.216], ["M6", 45.2, 131.216], ["M6", 50.6, 131.216], ["M6", 56, 131.216], ["M6", 61.4, 131.216], ["M6", 66.8, 131.216],
  ["M6", 2, 136.592], ["M6", 7.4, 136.592], ["M6", 12.8, 136.592], ["M6", 18.2, 136.592], ["M6", 23.6, 136.592], ["M6", 29, 136.592], ["M6", 34.4, 136.592], ["M6", 39.8, 136.592], ["M6", 45.2, 136.592], ["M6", 50.6, 136.592], ["M6", 56, 136.592], ["M6", 61.4, 136.592], ["M6", 66.8, 136.592],
]
