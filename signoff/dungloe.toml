include = ["signoff/dungloe.limits.toml", "signoff/dungloe.views-$views.toml"]
design = "design.json"
patience = 4

# The partition's views: "built" once the checker is routed, "early" for
# constraint checks on the synthesized top before any view exists.
[vars]
views = "built"

[files]
synth = "build/dungloe/1_synth.v"
odb = "build/dungloe/6_final.odb"
gds = "build/dungloe/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dungloe/func.sdc"]

[[mode]]
name = "func_chk_off"
sdc = ["constraints/dungloe/func_chk_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/dungloe/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/dungloe/scan_capture.sdc"]

# Ports outside the locked interfaces: the test ports take the west edge's
# clk_core budgets in the functional modes, the power status outputs the
# fault outputs' budget, and every port 30% of the scan period in scan modes.
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "func_chk_off"]
input_ns = [0.0, 0.44]

[[timing.port]]
name = ["scan_out*", "chk_ready", "pwr_park_ack"]
modes = ["func", "func_chk_off"]
output_ns = [0.0, 0.61]

[[timing.port]]
name = "*"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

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
what = "loop"
names = ["u_lost_latch.u_clear_nand"]
reason = "the loss latch is a cross-coupled NAND pair, set by the supply-good flag and cleared by software"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "responses are OKAY or SLVERR only (interface, AXI4-Lite port), so bit 0 is always 0"

# Asynchronous inputs (interface, power and reset ports; architecture,
# power domains and clamps).
[[crossing]]
scheme = "synchroniser"
from = ["pwr_chk_good"]
to = ["u_lost_sync.u_stage1"]
reason = "a loss of VDD_CHK is held in the set-dominant loss latch, whose output reaches the sequencer through a two-flop synchroniser on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_park_req"]
to = ["u_park_sync.u_stage1"]
reason = "the power controller's park request is a level, taken through a two-flop synchroniser on clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func", "func_chk_off"]
reason = "asserted asynchronously, released through the clk_core reset synchroniser; scan_mode bypasses it"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
modes = ["func", "func_chk_off"]
reason = "asserted asynchronously, released through the clk_cfg reset synchroniser; scan_mode bypasses it"

[[crossing]]
scheme = "other"
from = ["pwr_chk_good"]
to = [
  "g_credit[*].u_credit.capture_reg",
  "g_credit[*].u_credit.owed[*]_reg",
  "fault[*]_reg",
  "u_fault_log.report_captured_reg",
  "u_fault_log.entry_captured[*]_reg",
  "u_sequencer.idle_captured_reg",
  "u_core_registers.busy_captured_reg",
  "u_core_registers.ack_captured_reg",
  "u_core_registers.error_captured_reg",
  "u_core_registers.rdata_captured[*]_reg",
]
reason = "isolation without a clock: a low pwr_chk_good sets the loss latch, which forces every checker output's AND clamp to 0 at once, so a clamp output can fall close to a clk_core edge (specification, credits across isolation). Each clamped output that reaches a register is taken by these alone, one register per bit: the first credit flop, FAULT, the report channel's capture (its data masked by its valid), chk_idle's capture in the sequencer and the window bridge's capture of cfg_busy, cfg_ack, cfg_err and cfg_rdata. One that samples on the clamp's edge may take either value, and all logic behind it sees that one value, so a bus taken at that edge after a loss can keep part of its value. The owed count of the credit refill also reads the credit clamp, in the choice between a checker credit and an owed one; the first credit flop takes 1 either way, the owed count can only end one low, and the wake's resync rewrites it from the CREDIT counter. The loss reaches the sequencer through the synchroniser above. Tested by the bench's power-cycle runs and the four-state power cycle on the netlist, not by this check"
