# ----------------------------------------------------------------------------
# thebe_ird_eco1.toml  Sign-off of release 1.1, the macro clock gates
# ----------------------------------------------------------------------------

include = "signoff/thebe_ird.limits.toml"
name = "thebe_ird_eco1"
design = "build/eco1/design.json"

# The patched RTL, its synthesis and the ECO's layout, all built by make eco
[files]
synth = "build/eco1/synth/thebe_ird.v"
def   = "build/flow/results/asap7/thebe_ird/eco1/6_final.def"
gds   = "build/flow/results/asap7/thebe_ird/eco1/6_final.gds"

# ----------------------------------------------------------------------------
# The released 1.0 layout, which the ECO edits
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/results/asap7/thebe_ird/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 adds the clock gates of the macro clock pins to the routed layout of release 1.0"

# Workload power of release 1.0 (85.0 mW) less a fifth
[[goal]]
figure = "power_mw"
max = 68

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
# offset by 25 um in both directions, each taken as a 16 um pad.
[power]
# Feed points for the static IR analysis, generated by scripts/bump_sources.py
# from the final DEF: every crossing of a rail's M8 and M9 stripes under a
# 16 um pad, for bumps of each rail on a 50 um grid.
sources.VDD = [
  ["M9", 17.660, 17.660], ["M9", 17.660, 23.060], ["M9", 17.660, 28.460],
  ["M9", 23.060, 17.660], ["M9", 23.060, 23.060], ["M9", 23.060, 28.460],
  ["M9", 28.460, 17.660], ["M9", 28.460, 23.060], ["M9", 28.460, 28.460],
  ["M9", 71.660, 17.660], ["M9", 71.660, 23.060], ["M9", 71.660, 28.460],
  ["M9", 77.060, 17.660], ["M9", 77.060, 23.060], ["M9", 77.060, 28.460],
  ["M9", 82.460, 17.660], ["M9", 82.460, 23.060], ["M9", 82.460, 28.460],
  ["M9", 120.260, 17.660], ["M9", 120.260, 23.060], ["M9", 120.260, 28.460],
  ["M9", 125.660, 17.660], ["M9", 125.660, 23.060], ["M9", 125.660, 28.460],
  ["M9", 131.060, 17.660], ["M9", 131.060, 23.060], ["M9", 131.060, 28.460],
  ["M9", 168.860, 17.660], ["M9", 168.860, 23.060], ["M9", 168.860, 28.460],
  ["M9", 174.260, 17.660], ["M9", 174.260, 23.060], ["M9", 174.260, 28.460],
  ["M9", 179.660, 17.660], ["M9", 179.660, 23.060], ["M9", 179.660, 28.460],
  ["M9", 217.460, 17.660], ["M9", 217.460, 23.060], ["M9", 217.460, 28.460],
  ["M9", 222.860, 17.660], ["M9", 222.860, 23.060], ["M9", 222.860, 28.460],
  ["M9", 228.260, 17.660], ["M9", 228.260, 23.060], ["M9", 228.260, 28.460],
  ["M9", 271.460, 17.660], ["M9", 271.460, 23.060], ["M9", 271.460, 28.460],
  ["M9", 276.860, 17.660], ["M9", 276.860, 23.060], ["M9", 276.860, 28.460],
  ["M9", 282.260, 17.660], ["M9", 282.260, 23.060], ["M9", 282.260, 28.460],
  ["M9", 17.660, 71.660], ["M9", 17.660, 77.060], ["M9", 17.660, 82.460],
  ["M9", 23.060, 71.660], ["M9", 23.060, 77.060], ["M9", 23.060, 82.460],
  ["M9", 28.460, 71.660], ["M9", 28.460, 77.060], ["M9", 28.460, 82.460],
  ["M9", 71.660, 71.660], ["M9", 71.660, 77.060], ["M9", 71.660, 82.460],
  ["M9", 77.060, 71.660], ["M9", 77.060, 77.060], ["M9", 77.060, 82.460],
  ["M9", 82.460, 71.660], ["M9", 82.460, 77.060], ["M9", 82.460, 82.460],
  ["M9", 120.260, 71.660], ["M9", 120.260, 77.060], ["M9", 120.260, 82.460],
  ["M9", 125.660, 71.660], ["M9", 125.660, 77.060], ["M9", 125.660, 82.460],
  ["M9", 131.060, 71.660], ["M9", 131.060, 77.060], ["M9", 131.060, 82.460],
  ["M9", 168.860, 71.660], ["M9", 168.860, 77.060], ["M9", 168.860, 82.460],
  ["M9", 174.260, 71.660], ["M9", 174.260, 77.060], ["M9", 174.260, 82.460],
  ["M9", 179.660, 71.660], ["M9", 179.660, 77.060], ["M9", 179.660, 82.460],
  ["M9", 217.460, 71.660], ["M9", 217.460, 77.060], ["M9", 217.460, 82.460],
  ["M9", 222.860, 71.660], ["M9", 222.860, 77.060], ["M9", 222.860, 82.460],
  ["M9", 228.260, 71.660], ["M9", 228.260, 77.060], ["M9", 228.260, 82.460],
  ["M9", 271.460, 71.660], ["M9", 271.460, 77.060], ["M9", 271.460, 82.460],
  ["M9", 276.860, 71.660], ["M9", 276.860, 77.060], ["M9", 276.860, 82.460],
  ["M9", 282.260, 71.660], ["M9", 282.260, 77.060], ["M9", 282.260, 82.460],
  ["M9", 17.660, 120.260], ["M9", 17.660, 125.660], ["M9", 17.660, 131.060],
  ["M9", 23.060, 120.260], ["M9", 23.060, 125.660], ["M9", 23.060, 131.060],
  ["M9", 28.460, 120.260], ["M9", 28.460, 125.660], ["M9", 28.460, 131.060],
  ["M9", 71.660, 120.260], ["M9", 71.660, 125.660], ["M9", 71.660, 131.060],
  ["M9", 77.060, 120.260], ["M9", 77.060, 125.660], ["M9", 77.060, 131.060],
  ["M9", 82.460, 120.260], ["M9", 82.460, 125.660], ["M9", 82.460, 131.060],
  ["M9", 120.260, 120.260], ["M9", 120.260, 125.660], ["M9", 120.260, 131.060],
  ["M9", 125.660, 120.260], ["M9", 125.660, 125.660], ["M9", 125.660, 131.060],
  ["M9", 131.060, 120.260], ["M9", 131.060, 125.660], ["M9", 131.060, 131.060],
  ["M9", 168.860, 120.260], ["M9", 168.860, 125.660], ["M9", 168.860, 131.060],
  ["M9", 174.260, 120.260], ["M9", 174.260, 125.660], ["M9", 174.260, 131.060],
  ["M9", 179.660, 120.260], ["M9", 179.660, 125.660], ["M9", 179.660, 131.060],
  ["M9", 217.460, 120.260], ["M9", 217.460, 125.660], ["M9", 217.460, 131.060],
  ["M9", 222.860, 120.260], ["M9", 222.860, 125.660], ["M9", 222.860, 131.060],
  ["M9", 228.260, 120.260], ["M9", 228.260, 125.660], ["M9", 228.260, 131.060],
  ["M9", 271.460, 120.260], ["M9", 271.460, 125.660], ["M9", 271.460, 131.060],
  ["M9", 276.860, 120.260], ["M9", 276.860, 125.660], ["M9", 276.860, 131.060],
  ["M9", 282.260, 120.260], ["M9", 282.260, 125.660], ["M9", 282.260, 131.060],
]
sources.VSS = [
  ["M9", 47.360, 47.360], ["M9", 47.360, 52.760], ["M9", 52.760, 47.360],
  ["M9", 52.760, 52.760], ["M9", 95.960, 47.360], ["M9", 95.960, 52.760],
  ["M9", 101.360, 47.360], ["M9", 101.360, 52.760], ["M9", 106.760, 47.360],
  ["M9", 106.760, 52.760], ["M9", 144.560, 47.360], ["M9", 144.560, 52.760],
  ["M9", 149.960, 47.360], ["M9", 149.960, 52.760], ["M9", 155.360, 47.360],
  ["M9", 155.360, 52.760], ["M9", 193.160, 47.360], ["M9", 193.160, 52.760],
  ["M9", 198.560, 47.360], ["M9", 198.560, 52.760], ["M9", 203.960, 47.360],
  ["M9", 203.960, 52.760], ["M9", 247.160, 47.360], ["M9", 247.160, 52.760],
  ["M9", 252.560, 47.360], ["M9", 252.560, 52.760], ["M9", 257.960, 47.360],
  ["M9", 257.960, 52.760], ["M9", 295.760, 47.360], ["M9", 295.760, 52.760],
  ["M9", 301.160, 47.360], ["M9", 301.160, 52.760], ["M9", 47.360, 95.960],
  ["M9", 47.360, 101.360], ["M9", 47.360, 106.760], ["M9", 52.760, 95.960],
  ["M9", 52.760, 101.360], ["M9", 52.760, 106.760], ["M9", 95.960, 95.960],
  ["M9", 95.960, 101.360], ["M9", 95.960, 106.760], ["M9", 101.360, 95.960],
  ["M9", 101.360, 101.360], ["M9", 101.360, 106.760], ["M9", 106.760, 95.960],
  ["M9", 106.760, 101.360], ["M9", 106.760, 106.760], ["M9", 144.560, 95.960],
  ["M9", 144.560, 101.360], ["M9", 144.560, 106.760], ["M9", 149.960, 95.960],
  ["M9", 149.960, 101.360], ["M9", 149.960, 106.760], ["M9", 155.360, 95.960],
  ["M9", 155.360, 101.360], ["M9", 155.360, 106.760], ["M9", 193.160, 95.960],
  ["M9", 193.160, 101.360], ["M9", 193.160, 106.760], ["M9", 198.560, 95.960],
  ["M9", 198.560, 101.360], ["M9", 198.560, 106.760], ["M9", 203.960, 95.960],
  ["M9", 203.960, 101.360], ["M9", 203.960, 106.760], ["M9", 247.160, 95.960],
  ["M9", 247.160, 101.360], ["M9", 247.160, 106.760], ["M9", 252.560, 95.960],
  ["M9", 252.560, 101.360], ["M9", 252.560, 106.760], ["M9", 257.960, 95.960],
  ["M9", 257.960, 101.360], ["M9", 257.960, 106.760], ["M9", 295.760, 95.960],
  ["M9", 295.760, 101.360], ["M9", 295.760, 106.760], ["M9", 301.160, 95.960],
  ["M9", 301.160, 101.360], ["M9", 301.160, 106.760], ["M9", 47.360, 144.560],
  ["M9", 47.360, 149.960], ["M9", 52.760, 144.560], ["M9", 52.760, 149.960],
  ["M9", 95.960, 144.560], ["M9", 95.960, 149.960], ["M9", 101.360, 144.560],
  ["M9", 101.360, 149.960], ["M9", 106.760, 144.560], ["M9", 106.760, 149.960],
  ["M9", 144.560, 144.560], ["M9", 144.560, 149.960], ["M9", 149.960, 144.560],
  ["M9", 149.960, 149.960], ["M9", 155.360, 144.560], ["M9", 155.360, 149.960],
  ["M9", 193.160, 144.560], ["M9", 193.160, 149.960], ["M9", 198.560, 144.560],
  ["M9", 198.560, 149.960], ["M9", 203.960, 144.560], ["M9", 203.960, 149.960],
  ["M9", 247.160, 144.560], ["M9", 247.160, 149.960], ["M9", 252.560, 144.560],
  ["M9", 252.560, 149.960], ["M9", 257.960, 144.560], ["M9", 257.960, 149.960],
  ["M9", 295.760, 144.560], ["M9", 295.760, 149.960], ["M9", 301.160, 144.560],
  ["M9", 301.160, 149.960],
]

# ----------------------------------------------------------------------------
# Hand-off views of release 1.1, committed and rebuilt by make eco_views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/1.1/thebe_ird.lef"
built     = "build/views_eco1/thebe_ird.lef"

[[rebuilt]]
committed = "views/1.1/thebe_ird_SS.lib"
built     = "build/views_eco1/thebe_ird_SS.lib"

[[rebuilt]]
committed = "views/1.1/thebe_ird_FF.lib"
built     = "build/views_eco1/thebe_ird_FF.lib"
