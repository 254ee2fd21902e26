# ----------------------------------------------------------------------------
# thebe_ird.toml  Sign-off configuration of the lane
# ----------------------------------------------------------------------------

include = "signoff/thebe_ird.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/thebe_ird.v"
def   = "build/flow/results/asap7/thebe_ird/base/6_final.def"
gds   = "build/flow/results/asap7/thebe_ird/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros, with the project's own behavioural models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Port budgets the specification leaves to the implementation
# ----------------------------------------------------------------------------

# Scan, test, clock and reset ports in the functional mode
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Scan shift: 2 ns of the 10 ns period on every port
[[timing.port]]
name      = "blk_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches carry a scan chain from its pclk flops to its clk flops"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the APB slave starts a transfer in its setup phase and answers in the access phase, so PENABLE carries nothing it needs"

# ----------------------------------------------------------------------------
# Crossings between clk and pclk, and the asynchronous resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.table_request", "u_in.busy", "u_rate.table_acknowledge"]
reason = "four-phase table handshake and the busy status bit, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.table_write_data", "u_apb.table_address", "u_apb.table_write"]
to     = ["u_rate.words", "u_rate.table_read_data"]
reason = "held in APB registers while the request is up; the core writes or reads the table only on the rise of the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_rate.table_read_data"]
to     = ["u_apb.apb_prdata"]
reason = "held in core registers while the acknowledge is up; the APB side takes it only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb.u_preset_sync.release_stage", "u_apb.u_preset_sync.rst_n_sync"]
modes  = ["func"]
reason = "APB reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_apb.u_core_reset_sync.release_stage", "u_apb.u_core_reset_sync.rst_n_sync",
          "u_ctrl.u_reset_sync.release_stage", "u_ctrl.u_reset_sync.rst_n_sync"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through its synchronizers in clk and in pclk"

# ----------------------------------------------------------------------------
# Power and static IR drop
# ----------------------------------------------------------------------------

# The chip feeds each rail at microbumps on a 50 um pitch, the VSS bumps
# offset by 25 um in both directions. Each feed point is the bump's nearest
# M9 strap of its rail (VDD at 9.56 + 10.8 k um, VSS at 4.16 + 10.8 k um).
[power]
sources.VDD = [
  ["M9", 20.36, 25.0], ["M9", 20.36, 75.0], ["M9", 20.36, 125.0],
  ["M9", 74.36, 25.0], ["M9", 74.36, 75.0], ["M9", 74.36, 125.0],
  ["M9", 128.36, 25.0], ["M9", 128.36, 75.0], ["M9", 128.36, 125.0],
  ["M9", 171.56, 25.0], ["M9", 171.56, 75.0], ["M9", 171.56, 125.0],
  ["M9", 225.56, 25.0], ["M9", 225.56, 75.0], ["M9", 225.56, 125.0],
  ["M9", 279.56, 25.0], ["M9", 279.56, 75.0], ["M9", 279.56, 125.0],
]
sources.VSS = [
  ["M9", 47.36, 50.0], ["M9", 47.36, 100.0], ["M9", 47.36, 150.0],
  ["M9", 101.36, 50.0], ["M9", 101.36, 100.0], ["M9", 101.36, 150.0],
  ["M9", 155.36, 50.0], ["M9", 155.36, 100.0], ["M9", 155.36, 150.0],
  ["M9", 198.56, 50.0], ["M9", 198.56, 100.0], ["M9", 198.56, 150.0],
  ["M9", 252.56, 50.0], ["M9", 252.56, 100.0], ["M9", 252.56, 150.0],
  ["M9", 295.76, 50.0], ["M9", 295.76, 100.0], ["M9", 295.76, 150.0],
]
