# ============================================================================
# mastic_dpr.toml : sign-off configuration of the top
# ============================================================================

include = "signoff/mastic_dpr.limits.toml"
design  = "designs/mastic_dpr.json"

# clk_ctl is divided from clk outside the block and enters edge-aligned on
# its own port.
related_clocks = [["clk", "clk_ctl"]]

# ----------------------------------------------------------------------------
# Port budgets in shift mode
# ----------------------------------------------------------------------------

# The functional ports keep their budgets against the test clock.
[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "s_axil_*"
modes     = ["shift"]
input_ns  = [0.0, 0.950]
output_ns = [0.0, 0.950]

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.0, 0.950]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ----------------------------------------------------------------------------
# Flow results
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/mastic_dpr/results/1_2_yosys.v"
odb   = "build/flow/mastic_dpr/results/6_final.odb"
gds   = "build/flow/mastic_dpr/results/6_final.gds"

# ----------------------------------------------------------------------------
# Macros and partitions
# ----------------------------------------------------------------------------

# The run-time Liberty copies have no power tables, because the fixed charge
# per active macro is the macro's whole power.
[[macro]]
name  = "fakeregfile_128x64"
lib   = "build/views/lib/fakeregfile_128x64.lib"
model = ["tb/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
lib   = "build/views/lib/fakeram_256x64.lib"
model = ["tb/fakeram_256x64.sv"]

# Each timing view is written in a session of its own corner.
[[macro]]
name = "dpr_partition"
lef  = "build/flow/dpr_partition/results/dpr_partition.lef"
gds  = "build/flow/dpr_partition/results/6_final.gds"
lib  = { slow = "build/flow/dpr_partition/results/dpr_partition_slow.lib", typical = "build/flow/dpr_partition/results/dpr_partition_typ.lib", fast = "build/flow/dpr_partition/results/dpr_partition_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mastic_dpr.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mastic_dpr.shift.sdc"]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "ctl_rst_n"]
modes  = ["func"]
reason = "both resets are asynchronous inputs and each enters a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "ctl_rst_n"]
modes  = ["shift"]
reason = "the synchronizers stay out of the chains, so shift sees the same two-flop synchronizers"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into eight chains after floorplan, so the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a chain passes between the clk and clk_ctl registers"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp*", "s_axil_rresp*"]
reason = "the register port answers every access with OKAY"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Power is taken over the scatter window of the workload run, when every
# lane, merge unit and bank is active.
[power]
workload = "test=workload"
from_ns  = "scatter_start_ns"
to_ns    = "scatter_end_ns"

# Feed points written by scripts/power_sources.py
# Bumps on one 50 um array over the block, VDD and VSS on alternate sites.
# Each bump feeds the M9 straps of its net under its 16 um pad, at five
# points along each strap.
sources.VDD = [
  ["M9", 20.860, 15.160], ["M9", 20.860, 18.360], ["M9", 20.860, 21.560], ["M9", 20.860, 24.760], ["M9", 20.860, 27.960],
  ["M9", 20.860, 115.160], ["M9", 20.860, 118.360], ["M9", 20.860, 121.560], ["M9", 20.860, 124.760], ["M9", 20.860, 127.960],
  ["M9", 20.860, 215.160], ["M9", 20.860, 218.360], ["M9", 20.860, 221.560], ["M9", 20.860, 224.760], ["M9", 20.860, 227.960],
  ["M9", 20.860, 315.160], ["M9", 20.860, 318.360], ["M9", 20.860, 321.560], ["M9", 20.860, 324.760], ["M9", 20.860, 327.960],
  ["M9", 70.860, 65.160], ["M9", 70.860, 68.360], ["M9", 70.860, 71.560], ["M9", 70.860, 74.760], ["M9", 70.860, 77.960],
  ["M9", 70.860, 165.160], ["M9", 70.860, 168.360], ["M9", 70.860, 171.560], ["M9", 70.860, 174.760], ["M9", 70.860, 177.960],
  ["M9", 70.860, 265.160], ["M9", 70.860, 268.360], ["M9", 70.860, 271.560], ["M9", 70.860, 274.760], ["M9", 70.860, 277.960],
  ["M9", 70.860, 365.160], ["M9", 70.860, 368.360], ["M9", 70.860, 371.560], ["M9", 70.860, 374.760], ["M9", 70.860, 377.960],
  ["M9", 120.860, 15.160], ["M9", 120.860, 18.360], ["M9", 120.860, 21.560], ["M9", 120.860, 24.760], ["M9", 120.860, 27.960],
  ["M9", 120.860, 115.160], ["M9", 120.860, 118.360], ["M9", 120.860, 121.560], ["M9", 120.860, 124.760], ["M9", 120.860, 127.960],
  ["M9", 120.860, 215.160], ["M9", 120.860, 218.360], ["M9", 120.860, 221.560], ["M9", 120.860, 224.760], ["M9", 120.860, 227.960],
  ["M9", 120.860, 315.160], ["M9", 120.860, 318.360], ["M9", 120.860, 321.560], ["M9", 120.860, 324.760], ["M9", 120.860, 327.960],
  ["M9", 170.860, 65.160], ["M9", 170.860, 68.360], ["M9", 170.860, 71.560], ["M9", 170.860, 74.760], ["M9", 170.860, 77.960],
  ["M9", 170.860, 165.160], ["M9", 170.860, 168.360], ["M9", 170.860, 171.560], ["M9", 170.860, 174.760], ["M9", 170.860, 177.960],
  ["M9", 170.860, 265.160], ["M9", 170.860, 268.360], ["M9", 170.860, 271.560], ["M9", 170.860, 274.760], ["M9", 170.860, 277.960],
  ["M9", 170.860, 365.160], ["M9", 170.860, 368.360], ["M9", 170.860, 371.560], ["M9", 170.860, 374.760], ["M9", 170.860, 377.960],
  ["M9", 220.860, 15.160], ["M9", 220.860, 18.360], ["M9", 220.860, 21.560], ["M9", 220.860, 24.760], ["M9", 220.860, 27.960],
  ["M9", 220.860, 115.160], ["M9", 220.860, 118.360], ["M9", 220.860, 121.560], ["M9", 220.860, 124.760], ["M9", 220.860, 127.960],
  ["M9", 220.860, 215.160], ["M9", 220.860, 218.360], ["M9", 220.860, 221.560], ["M9", 220.860, 224.760], ["M9", 220.860, 227.960],
  ["M9", 220.860, 315.160], ["M9", 220.860, 318.360], ["M9", 220.860, 321.560], ["M9", 220.860, 324.760], ["M9", 220.860, 327.960],
  ["M9", 270.860, 65.160], ["M9", 270.860, 68.360], ["M9", 270.860, 71.560], ["M9", 270.860, 74.760], ["M9", 270.860, 77.960],
  ["M9", 270.860, 165.160], ["M9", 270.860, 168.360], ["M9", 270.860, 171.560], ["M9", 270.860, 174.760], ["M9", 270.860, 177.960],
  ["M9", 270.860, 265.160], ["M9", 270.860, 268.360], ["M9", 270.860, 271.560], ["M9", 270.860, 274.760], ["M9", 270.860, 277.960],
  ["M9", 270.860, 365.160], ["M9", 270.860, 368.360], ["M9", 270.860, 371.560], ["M9", 270.860, 374.760], ["M9", 270.860, 377.960],
  ["M9", 320.860, 15.160], ["M9", 320.860, 18.360], ["M9", 320.860, 21.560], ["M9", 320.860, 24.760], ["M9", 320.860, 27.960],
  ["M9", 320.860, 115.160], ["M9", 320.860, 118.360], ["M9", 320.860, 121.560], ["M9", 320.860, 124.760], ["M9", 320.860, 127.960],
  ["M9", 320.860, 215.160], ["M9", 320.860, 218.360], ["M9", 320.860, 221.560], ["M9", 320.860, 224.760], ["M9", 320.860, 227.960],
  ["M9", 320.860, 315.160], ["M9", 320.860, 318.360], ["M9", 320.860, 321.560], ["M9", 320.860, 324.760], ["M9", 320.860, 327.960],
  ["M9", 370.860, 65.160], ["M9", 370.860, 68.360], ["M9", 370.860, 71.560], ["M9", 370.860, 74.760], ["M9", 370.860, 77.960],
  ["M9", 370.860, 165.160], ["M9", 370.860, 168.360], ["M9", 370.860, 171.560], ["M9", 370.860, 174.760], ["M9", 370.860, 177.960],
  ["M9", 370.860, 265.160], ["M9", 370.860, 268.360], ["M9", 370.860, 271.560], ["M9", 370.860, 274.760], ["M9", 370.860, 277.960],
  ["M9", 370.860, 365.160], ["M9", 370.860, 368.360], ["M9", 370.860, 371.560], ["M9", 370.860, 374.760], ["M9", 370.860, 377.960],
  ["M9", 420.860, 15.160], ["M9", 420.860, 18.360], ["M9", 420.860, 21.560], ["M9", 420.860, 24.760], ["M9", 420.860, 27.960],
  ["M9", 420.860, 115.160], ["M9", 420.860, 118.360], ["M9", 420.860, 121.560], ["M9", 420.860, 124.760], ["M9", 420.860, 127.960],
  ["M9", 420.860, 215.160], ["M9", 420.860, 218.360], ["M9", 420.860, 221.560], ["M9", 420.860, 224.760], ["M9", 420.860, 227.960],
  ["M9", 420.860, 315.160], ["M9", 420.860, 318.360], ["M9", 420.860, 321.560], ["M9", 420.860, 324.760], ["M9", 420.860, 327.960],
  ["M9", 470.860, 65.160], ["M9", 470.860, 68.360], ["M9", 470.860, 71.560], ["M9", 470.860, 74.760], ["M9", 470.860, 77.960],
  ["M9", 470.860, 165.160], ["M9", 470.860, 168.360], ["M9", 470.860, 171.560], ["M9", 470.860, 174.760], ["M9", 470.860, 177.960],
  ["M9", 470.860, 265.160], ["M9", 470.860, 268.360], ["M9", 470.860, 271.560], ["M9", 470.860, 274.760], ["M9", 470.860, 277.960],
  ["M9", 470.860, 365.160], ["M9", 470.860, 368.360], ["M9", 470.860, 371.560], ["M9", 470.860, 374.760], ["M9", 470.860, 377.960],
  ["M9", 520.860, 15.160], ["M9", 520.860, 18.360], ["M9", 520.860, 21.560], ["M9", 520.860, 24.760], ["M9", 520.860, 27.960],
  ["M9", 520.860, 115.160], ["M9", 520.860, 118.360], ["M9", 520.860, 121.560], ["M9", 520.860, 124.760], ["M9", 520.860, 127.960],
  ["M9", 520.860, 215.160], ["M9", 520.860, 218.360], ["M9", 520.860, 221.560], ["M9", 520.860, 224.760], ["M9", 520.860, 227.960],
  ["M9", 520.860, 315.160], ["M9", 520.860, 318.360], ["M9", 520.860, 321.560], ["M9", 520.860, 324.760], ["M9", 520.860, 327.960],
  ["M9", 570.860, 65.160], ["M9", 570.860, 68.360], ["M9", 570.860, 71.560], ["M9", 570.860, 74.760], ["M9", 570.860, 77.960],
  ["M9", 570.860, 165.160], ["M9", 570.860, 168.360], ["M9", 570.860, 171.560], ["M9", 570.860, 174.760], ["M9", 570.860, 177.960],
  ["M9", 570.860, 265.160], ["M9", 570.860, 268.360], ["M9", 570.860, 271.560], ["M9", 570.860, 274.760], ["M9", 570.860, 277.960],
  ["M9", 570.860, 365.160], ["M9", 570.860, 368.360], ["M9", 570.860, 371.560], ["M9", 570.860, 374.760], ["M9", 570.860, 377.960],
  ["M9", 620.860, 15.160], ["M9", 620.860, 18.360], ["M9", 620.860, 21.560], ["M9", 620.860, 24.760], ["M9", 620.860, 27.960],
  ["M9", 620.860, 115.160], ["M9", 620.860, 118.360], ["M9", 620.860, 121.560], ["M9", 620.860, 124.760], ["M9", 620.860, 127.960],
  ["M9", 620.860, 215.160], ["M9", 620.860, 218.360], ["M9", 620.860, 221.560], ["M9", 620.860, 224.760], ["M9", 620.860, 227.960],
  ["M9", 620.860, 315.160], ["M9", 620.860, 318.360], ["M9", 620.860, 321.560], ["M9", 620.860, 324.760], ["M9", 620.860, 327.960],
  ["M9", 670.860, 65.160], ["M9", 670.860, 68.360], ["M9", 670.860, 71.560], ["M9", 670.860, 74.760], ["M9", 670.860, 77.960],
  ["M9", 670.860, 165.160], ["M9", 670.860, 168.360], ["M9", 670.860, 171.560], ["M9", 670.860, 174.760], ["M9", 670.860, 177.960],
  ["M9", 670.860, 265.160], ["M9", 670.860, 268.360], ["M9", 670.860, 271.560], ["M9", 670.860, 274.760], ["M9", 670.860, 277.960],
  ["M9", 670.860, 365.160], ["M9", 670.860, 368.360], ["M9", 670.860, 371.560], ["M9", 670.860, 374.760], ["M9", 670.860, 377.960],
  ["M9", 720.860, 15.160], ["M9", 720.860, 18.360], ["M9", 720.860, 21.560], ["M9", 720.860, 24.760], ["M9", 720.860, 27.960],
  ["M9", 720.860, 115.160], ["M9", 720.860, 118.360], ["M9", 720.860, 121.560], ["M9", 720.860, 124.760], ["M9", 720.860, 127.960],
  ["M9", 720.860, 215.160], ["M9", 720.860, 218.360], ["M9", 720.860, 221.560], ["M9", 720.860, 224.760], ["M9", 720.860, 227.960],
  ["M9", 720.860, 315.160], ["M9", 720.860, 318.360], ["M9", 720.860, 321.560], ["M9", 720.860, 324.760], ["M9", 720.860, 327.960],
  ["M9", 770.860, 65.160], ["M9", 770.860, 68.360], ["M9", 770.860, 71.560], ["M9", 770.860, 74.760], ["M9", 770.860, 77.960],
  ["M9", 770.860, 165.160], ["M9", 770.860, 168.360], ["M9", 770.860, 171.560], ["M9", 770.860, 174.760], ["M9", 770.860, 177.960],
  ["M9", 770.860, 265.160], ["M9", 770.860, 268.360], ["M9", 770.860, 271.560], ["M9", 770.860, 274.760], ["M9", 770.860, 277.960],
  ["M9", 770.860, 365.160], ["M9", 770.860, 368.360], ["M9", 770.860, 371.560], ["M9", 770.860, 374.760], ["M9", 770.860, 377.960],
  ["M9", 820.860, 15.160], ["M9", 820.860, 18.360], ["M9", 820.860, 21.560], ["M9", 820.860, 24.760], ["M9", 820.860, 27.960],
  ["M9", 820.860, 115.160], ["M9", 820.860, 118.360], ["M9", 820.860, 121.560], ["M9", 820.860, 124.760], ["M9", 820.860, 127.960],
  ["M9", 820.860, 215.160], ["M9", 820.860, 218.360], ["M9", 820.860, 221.560], ["M9", 820.860, 224.760], ["M9", 820.860, 227.960],
  ["M9", 820.860, 315.160], ["M9", 820.860, 318.360], ["M9", 820.860, 321.560], ["M9", 820.860, 324.760], ["M9", 820.860, 327.960],
]
sources.VSS = [
  ["M9", 17.660, 65.160], ["M9", 17.660, 68.360], ["M9", 17.660, 71.560], ["M9", 17.660, 74.760], ["M9", 17.660, 77.960],
  ["M9", 17.660, 165.160], ["M9", 17.660, 168.360], ["M9", 17.660, 171.560], ["M9", 17.660, 174.760], ["M9", 17.660, 177.960],
  ["M9", 17.660, 265.160], ["M9", 17.660, 268.360], ["M9", 17.660, 271.560], ["M9", 17.660, 274.760], ["M9", 17.660, 277.960],
  ["M9", 17.660, 365.160], ["M9", 17.660, 368.360], ["M9", 17.660, 371.560], ["M9", 17.660, 374.760], ["M9", 17.660, 377.960],
  ["M9", 67.660, 15.160], ["M9", 67.660, 18.360], ["M9", 67.660, 21.560], ["M9", 67.660, 24.760], ["M9", 67.660, 27.960],
  ["M9", 67.660, 115.160], ["M9", 67.660, 118.360], ["M9", 67.660, 121.560], ["M9", 67.660, 124.760], ["M9", 67.660, 127.960],
  ["M9", 67.660, 215.160], ["M9", 67.660, 218.360], ["M9", 67.660, 221.560], ["M9", 67.660, 224.760], ["M9", 67.660, 227.960],
  ["M9", 67.660, 315.160], ["M9", 67.660, 318.360], ["M9", 67.660, 321.560], ["M9", 67.660, 324.760], ["M9", 67.660, 327.960],
  ["M9", 117.660, 65.160], ["M9", 117.660, 68.360], ["M9", 117.660, 71.560], ["M9", 117.660, 74.760], ["M9", 117.660, 77.960],
  ["M9", 117.660, 165.160], ["M9", 117.660, 168.360], ["M9", 117.660, 171.560], ["M9", 117.660, 174.760], ["M9", 117.660, 177.960],
  ["M9", 117.660, 265.160], ["M9", 117.660, 268.360], ["M9", 117.660, 271.560], ["M9", 117.660, 274.760], ["M9", 117.660, 277.960],
  ["M9", 117.660, 365.160], ["M9", 117.660, 368.360], ["M9", 117.660, 371.560], ["M9", 117.660, 374.760], ["M9", 117.660, 377.960],
  ["M9", 167.660, 15.160], ["M9", 167.660, 18.360], ["M9", 167.660, 21.560], ["M9", 167.660, 24.760], ["M9", 167.660, 27.960],
  ["M9", 167.660, 115.160], ["M9", 167.660, 118.360], ["M9", 167.660, 121.560], ["M9", 167.660, 124.760], ["M9", 167.660, 127.960],
  ["M9", 167.660, 215.160], ["M9", 167.660, 218.360], ["M9", 167.660, 221.560], ["M9", 167.660, 224.760], ["M9", 167.660, 227.960],
  ["M9", 167.660, 315.160], ["M9", 167.660, 318.360], ["M9", 167.660, 321.560], ["M9", 167.660, 324.760], ["M9", 167.660, 327.960],
  ["M9", 217.660, 65.160], ["M9", 217.660, 68.360], ["M9", 217.660, 71.560], ["M9", 217.660, 74.760], ["M9", 217.660, 77.960],
  ["M9", 217.660, 165.160], ["M9", 217.660, 168.360], ["M9", 217.660, 171.560], ["M9", 217.660, 174.760], ["M9", 217.660, 177.960],
  ["M9", 217.660, 265.160], ["M9", 217.660, 268.360], ["M9", 217.660, 271.560], ["M9", 217.660, 274.760], ["M9", 217.660, 277.960],
  ["M9", 217.660, 365.160], ["M9", 217.660, 368.360], ["M9", 217.660, 371.560], ["M9", 217.660, 374.760], ["M9", 217.660, 377.960],
  ["M9", 267.660, 15.160], ["M9", 267.660, 18.360], ["M9", 267.660, 21.560], ["M9", 267.660, 24.760], ["M9", 267.660, 27.960],
  ["M9", 267.660, 115.160], ["M9", 267.660, 118.360], ["M9", 267.660, 121.560], ["M9", 267.660, 124.760], ["M9", 267.660, 127.960],
  ["M9", 267.660, 215.160], ["M9", 267.660, 218.360], ["M9", 267.660, 221.560], ["M9", 267.660, 224.760], ["M9", 267.660, 227.960],
  ["M9", 267.660, 315.160], ["M9", 267.660, 318.360], ["M9", 267.660, 321.560], ["M9", 267.660, 324.760], ["M9", 267.660, 327.960],
  ["M9", 317.660, 65.160], ["M9", 317.660, 68.360], ["M9", 317.660, 71.560], ["M9", 317.660, 74.760], ["M9", 317.660, 77.960],
  ["M9", 317.660, 165.160], ["M9", 317.660, 168.360], ["M9", 317.660, 171.560], ["M9", 317.660, 174.760], ["M9", 317.660, 177.960],
  ["M9", 317.660, 265.160], ["M9", 317.660, 268.360], ["M9", 317.660, 271.560], ["M9", 317.660, 274.760], ["M9", 317.660, 277.960],
  ["M9", 317.660, 365.160], ["M9", 317.660, 368.360], ["M9", 317.660, 371.560], ["M9", 317.660, 374.760], ["M9", 317.660, 377.960],
  ["M9", 367.660, 15.160], ["M9", 367.660, 18.360], ["M9", 367.660, 21.560], ["M9", 367.660, 24.760], ["M9", 367.660, 27.960],
  ["M9", 367.660, 115.160], ["M9", 367.660, 118.360], ["M9", 367.660, 121.560], ["M9", 367.660, 124.760], ["M9", 367.660, 127.960],
  ["M9", 367.660, 215.160], ["M9", 367.660, 218.360], ["M9", 367.660, 221.560], ["M9", 367.660, 224.760], ["M9", 367.660, 227.960],
  ["M9", 367.660, 315.160], ["M9", 367.660, 318.360], ["M9", 367.660, 321.560], ["M9", 367.660, 324.760], ["M9", 367.660, 327.960],
  ["M9", 417.660, 65.160], ["M9", 417.660, 68.360], ["M9", 417.660, 71.560], ["M9", 417.660, 74.760], ["M9", 417.660, 77.960],
  ["M9", 417.660, 165.160], ["M9", 417.660, 168.360], ["M9", 417.660, 171.560], ["M9", 417.660, 174.760], ["M9", 417.660, 177.960],
  ["M9", 417.660, 265.160], ["M9", 417.660, 268.360], ["M9", 417.660, 271.560], ["M9", 417.660, 274.760], ["M9", 417.660, 277.960],
  ["M9", 417.660, 365.160], ["M9", 417.660, 368.360], ["M9", 417.660, 371.560], ["M9", 417.660, 374.760], ["M9", 417.660, 377.960],
  ["M9", 467.660, 15.160], ["M9", 467.660, 18.360], ["M9", 467.660, 21.560], ["M9", 467.660, 24.760], ["M9", 467.660, 27.960],
  ["M9", 467.660, 115.160], ["M9", 467.660, 118.360], ["M9", 467.660, 121.560], ["M9", 467.660, 124.760], ["M9", 467.660, 127.960],
  ["M9", 467.660, 215.160], ["M9", 467.660, 218.360], ["M9", 467.660, 221.560], ["M9", 467.660, 224.760], ["M9", 467.660, 227.960],
  ["M9", 467.660, 315.160], ["M9", 467.660, 318.360], ["M9", 467.660, 321.560], ["M9", 467.660, 324.760], ["M9", 467.660, 327.960],
  ["M9", 517.660, 65.160], ["M9", 517.660, 68.360], ["M9", 517.660, 71.560], ["M9", 517.660, 74.760], ["M9", 517.660, 77.960],
  ["M9", 517.660, 165.160], ["M9", 517.660, 168.360], ["M9", 517.660, 171.560], ["M9", 517.660, 174.760], ["M9", 517.660, 177.960],
  ["M9", 517.660, 265.160], ["M9", 517.660, 268.360], ["M9", 517.660, 271.560], ["M9", 517.660, 274.760], ["M9", 517.660, 277.960],
  ["M9", 517.660, 365.160], ["M9", 517.660, 368.360], ["M9", 517.660, 371.560], ["M9", 517.660, 374.760], ["M9", 517.660, 377.960],
  ["M9", 567.660, 15.160], ["M9", 567.660, 18.360], ["M9", 567.660, 21.560], ["M9", 567.660, 24.760], ["M9", 567.660, 27.960],
  ["M9", 567.660, 115.160], ["M9", 567.660, 118.360], ["M9", 567.660, 121.560], ["M9", 567.660, 124.760], ["M9", 567.660, 127.960],
  ["M9", 567.660, 215.160], ["M9", 567.660, 218.360], ["M9", 567.660, 221.560], ["M9", 567.660, 224.760], ["M9", 567.660, 227.960],
  ["M9", 567.660, 315.160], ["M9", 567.660, 318.360], ["M9", 567.660, 321.560], ["M9", 567.660, 324.760], ["M9", 567.660, 327.960],
  ["M9", 617.660, 65.160], ["M9", 617.660, 68.360], ["M9", 617.660, 71.560], ["M9", 617.660, 74.760], ["M9", 617.660, 77.960],
  ["M9", 617.660, 165.160], ["M9", 617.660, 168.360], ["M9", 617.660, 171.560], ["M9", 617.660, 174.760], ["M9", 617.660, 177.960],
  ["M9", 617.660, 265.160], ["M9", 617.660, 268.360], ["M9", 617.660, 271.560], ["M9", 617.660, 274.760], ["M9", 617.660, 277.960],
  ["M9", 617.660, 365.160], ["M9", 617.660, 368.360], ["M9", 617.660, 371.560], ["M9", 617.660, 374.760], ["M9", 617.660, 377.960],
  ["M9", 667.660, 15.160], ["M9", 667.660, 18.360], ["M9", 667.660, 21.560], ["M9", 667.660, 24.760], ["M9", 667.660, 27.960],
  ["M9", 667.660, 115.160], ["M9", 667.660, 118.360], ["M9", 667.660, 121.560], ["M9", 667.660, 124.760], ["M9", 667.660, 127.960],
  ["M9", 667.660, 215.160], ["M9", 667.660, 218.360], ["M9", 667.660, 221.560], ["M9", 667.660, 224.760], ["M9", 667.660, 227.960],
  ["M9", 667.660, 315.160], ["M9", 667.660, 318.360], ["M9", 667.660, 321.560], ["M9", 667.660, 324.760], ["M9", 667.660, 327.960],
  ["M9", 717.660, 65.160], ["M9", 717.660, 68.360], ["M9", 717.660, 71.560], ["M9", 717.660, 74.760], ["M9", 717.660, 77.960],
  ["M9", 717.660, 165.160], ["M9", 717.660, 168.360], ["M9", 717.660, 171.560], ["M9", 717.660, 174.760], ["M9", 717.660, 177.960],
  ["M9", 717.660, 265.160], ["M9", 717.660, 268.360], ["M9", 717.660, 271.560], ["M9", 717.660, 274.760], ["M9", 717.660, 277.960],
  ["M9", 717.660, 365.160], ["M9", 717.660, 368.360], ["M9", 717.660, 371.560], ["M9", 717.660, 374.760], ["M9", 717.660, 377.960],
  ["M9", 767.660, 15.160], ["M9", 767.660, 18.360], ["M9", 767.660, 21.560], ["M9", 767.660, 24.760], ["M9", 767.660, 27.960],
  ["M9", 767.660, 115.160], ["M9", 767.660, 118.360], ["M9", 767.660, 121.560], ["M9", 767.660, 124.760], ["M9", 767.660, 127.960],
  ["M9", 767.660, 215.160], ["M9", 767.660, 218.360], ["M9", 767.660, 221.560], ["M9", 767.660, 224.760], ["M9", 767.660, 227.960],
  ["M9", 767.660, 315.160], ["M9", 767.660, 318.360], ["M9", 767.660, 321.560], ["M9", 767.660, 324.760], ["M9", 767.660, 327.960],
  ["M9", 817.660, 65.160], ["M9", 817.660, 68.360], ["M9", 817.660, 71.560], ["M9", 817.660, 74.760], ["M9", 817.660, 77.960],
  ["M9", 817.660, 165.160], ["M9", 817.660, 168.360], ["M9", 817.660, 171.560], ["M9", 817.660, 174.760], ["M9", 817.660, 177.960],
  ["M9", 817.660, 265.160], ["M9", 817.660, 268.360], ["M9", 817.660, 271.560], ["M9", 817.660, 274.760], ["M9", 817.660, 277.960],
  ["M9", 817.660, 365.160], ["M9", 817.660, 368.360], ["M9", 817.660, 371.560], ["M9", 817.660, 374.760], ["M9", 817.660, 377.960],
]
