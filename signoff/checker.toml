include = "signoff/checker.limits.toml"
design = "designs/checker.json"
patience = 4

[files]
synth = "build/checker/1_synth.v"
odb = "build/checker/6_final.odb"
gds = "build/checker/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/checker/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/checker/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/checker/scan_capture.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["trc*_data*", "trc*_valid"]
modes = ["func"]
input_ns = [0.0, 0.5]
against = "mean"

[[timing.port]]
name = ["trc*_credit"]
modes = ["func"]
output_ns = [0.0, 0.3]
against = "mean"

# The top's registers for these inputs lie in its west strip beside the
# pins; run 20's routed top delivered them at most 287 ps after the
# partition's mean register arrival at SS.
[[timing.port]]
name = ["rst", "chk_park", "cfg_*", "rpt_rearm*"]
modes = ["func"]
input_ns = [0.0, 0.35]
against = "mean"

[[timing.port]]
name = ["rst", "chk_*", "cfg_*", "rpt_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
against = "mean"

[[timing.port]]
name = "*"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
against = "mean"

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops take their test inputs after synthesis, and the chains are stitched by location in the flow"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition's port list keeps scan_mode (interface, checker port), but nothing inside reads it: the synthesized clock gates take scan_en, the chains need no mode select, and the top clamps the scan outputs"
