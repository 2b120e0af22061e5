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
hold   = { scan_en = 0, "u_part*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into eight chains after floorplan, so the RTL ties scan_out low; the chains run through the partitions' scan_in pins, which the RTL ties low, and which act only while the partition's scan_en (the top's scan_en, compared as a macro input) is 1"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a chain passes between the clk and clk_ctl registers"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
          "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
          "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
          "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
          "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
          "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "interface specification 1.4 and 2.1: address bits [1:0] are ignored, and no register has a writable bit above 15, so the upper half of a write and its byte enables are not read"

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
  ["M9", 20.228, 6.520], ["M9", 20.228, 9.720], ["M9", 20.228, 12.920], ["M9", 20.228, 16.120], ["M9", 20.228, 19.320],
  ["M9", 30.228, 6.520], ["M9", 30.228, 9.720], ["M9", 30.228, 12.920], ["M9", 30.228, 16.120], ["M9", 30.228, 19.320],
  ["M9", 20.228, 106.520], ["M9", 20.228, 109.720], ["M9", 20.228, 112.920], ["M9", 20.228, 116.120], ["M9", 20.228, 119.320],
  ["M9", 30.228, 106.520], ["M9", 30.228, 109.720], ["M9", 30.228, 112.920], ["M9", 30.228, 116.120], ["M9", 30.228, 119.320],
  ["M9", 20.228, 206.520], ["M9", 20.228, 209.720], ["M9", 20.228, 212.920], ["M9", 20.228, 216.120], ["M9", 20.228, 219.320],
  ["M9", 30.228, 206.520], ["M9", 30.228, 209.720], ["M9", 30.228, 212.920], ["M9", 30.228, 216.120], ["M9", 30.228, 219.320],
  ["M9", 20.228, 306.520], ["M9", 20.228, 309.720], ["M9", 20.228, 312.920], ["M9", 20.228, 316.120], ["M9", 20.228, 319.320],
  ["M9", 30.228, 306.520], ["M9", 30.228, 309.720], ["M9", 30.228, 312.920], ["M9", 30.228, 316.120], ["M9", 30.228, 319.320],
  ["M9", 70.228, 56.520], ["M9", 70.228, 59.720], ["M9", 70.228, 62.920], ["M9", 70.228, 66.120], ["M9", 70.228, 69.320],
  ["M9", 80.228, 56.520], ["M9", 80.228, 59.720], ["M9", 80.228, 62.920], ["M9", 80.228, 66.120], ["M9", 80.228, 69.320],
  ["M9", 70.228, 156.520], ["M9", 70.228, 159.720], ["M9", 70.228, 162.920], ["M9", 70.228, 166.120], ["M9", 70.228, 169.320],
  ["M9", 80.228, 156.520], ["M9", 80.228, 159.720], ["M9", 80.228, 162.920], ["M9", 80.228, 166.120], ["M9", 80.228, 169.320],
  ["M9", 70.228, 256.520], ["M9", 70.228, 259.720], ["M9", 70.228, 262.920], ["M9", 70.228, 266.120], ["M9", 70.228, 269.320],
  ["M9", 80.228, 256.520], ["M9", 80.228, 259.720], ["M9", 80.228, 262.920], ["M9", 80.228, 266.120], ["M9", 80.228, 269.320],
  ["M9", 70.228, 356.520], ["M9", 70.228, 359.720], ["M9", 70.228, 362.920], ["M9", 70.228, 366.120], ["M9", 70.228, 369.320],
  ["M9", 80.228, 356.520], ["M9", 80.228, 359.720], ["M9", 80.228, 362.920], ["M9", 80.228, 366.120], ["M9", 80.228, 369.320],
  ["M9", 120.228, 6.520], ["M9", 120.228, 9.720], ["M9", 120.228, 12.920], ["M9", 120.228, 16.120], ["M9", 120.228, 19.320],
  ["M9", 130.228, 6.520], ["M9", 130.228, 9.720], ["M9", 130.228, 12.920], ["M9", 130.228, 16.120], ["M9", 130.228, 19.320],
  ["M9", 120.228, 106.520], ["M9", 120.228, 109.720], ["M9", 120.228, 112.920], ["M9", 120.228, 116.120], ["M9", 120.228, 119.320],
  ["M9", 130.228, 106.520], ["M9", 130.228, 109.720], ["M9", 130.228, 112.920], ["M9", 130.228, 116.120], ["M9", 130.228, 119.320],
  ["M9", 120.228, 206.520], ["M9", 120.228, 209.720], ["M9", 120.228, 212.920], ["M9", 120.228, 216.120], ["M9", 120.228, 219.320],
  ["M9", 130.228, 206.520], ["M9", 130.228, 209.720], ["M9", 130.228, 212.920], ["M9", 130.228, 216.120], ["M9", 130.228, 219.320],
  ["M9", 120.228, 306.520], ["M9", 120.228, 309.720], ["M9", 120.228, 312.920], ["M9", 120.228, 316.120], ["M9", 120.228, 319.320],
  ["M9", 130.228, 306.520], ["M9", 130.228, 309.720], ["M9", 130.228, 312.920], ["M9", 130.228, 316.120], ["M9", 130.228, 319.320],
  ["M9", 170.228, 56.520], ["M9", 170.228, 59.720], ["M9", 170.228, 62.920], ["M9", 170.228, 66.120], ["M9", 170.228, 69.320],
  ["M9", 180.228, 56.520], ["M9", 180.228, 59.720], ["M9", 180.228, 62.920], ["M9", 180.228, 66.120], ["M9", 180.228, 69.320],
  ["M9", 170.228, 156.520], ["M9", 170.228, 159.720], ["M9", 170.228, 162.920], ["M9", 170.228, 166.120], ["M9", 170.228, 169.320],
  ["M9", 180.228, 156.520], ["M9", 180.228, 159.720], ["M9", 180.228, 162.920], ["M9", 180.228, 166.120], ["M9", 180.228, 169.320],
  ["M9", 170.228, 256.520], ["M9", 170.228, 259.720], ["M9", 170.228, 262.920], ["M9", 170.228, 266.120], ["M9", 170.228, 269.320],
  ["M9", 180.228, 256.520], ["M9", 180.228, 259.720], ["M9", 180.228, 262.920], ["M9", 180.228, 266.120], ["M9", 180.228, 269.320],
  ["M9", 170.228, 356.520], ["M9", 170.228, 359.720], ["M9", 170.228, 362.920], ["M9", 170.228, 366.120], ["M9", 170.228, 369.320],
  ["M9", 180.228, 356.520], ["M9", 180.228, 359.720], ["M9", 180.228, 362.920], ["M9", 180.228, 366.120], ["M9", 180.228, 369.320],
  ["M9", 220.228, 6.520], ["M9", 220.228, 9.720], ["M9", 220.228, 12.920], ["M9", 220.228, 16.120], ["M9", 220.228, 19.320],
  ["M9", 230.228, 6.520], ["M9", 230.228, 9.720], ["M9", 230.228, 12.920], ["M9", 230.228, 16.120], ["M9", 230.228, 19.320],
  ["M9", 220.228, 106.520], ["M9", 220.228, 109.720], ["M9", 220.228, 112.920], ["M9", 220.228, 116.120], ["M9", 220.228, 119.320],
  ["M9", 230.228, 106.520], ["M9", 230.228, 109.720], ["M9", 230.228, 112.920], ["M9", 230.228, 116.120], ["M9", 230.228, 119.320],
  ["M9", 220.228, 206.520], ["M9", 220.228, 209.720], ["M9", 220.228, 212.920], ["M9", 220.228, 216.120], ["M9", 220.228, 219.320],
  ["M9", 230.228, 206.520], ["M9", 230.228, 209.720], ["M9", 230.228, 212.920], ["M9", 230.228, 216.120], ["M9", 230.228, 219.320],
  ["M9", 220.228, 306.520], ["M9", 220.228, 309.720], ["M9", 220.228, 312.920], ["M9", 220.228, 316.120], ["M9", 220.228, 319.320],
  ["M9", 230.228, 306.520], ["M9", 230.228, 309.720], ["M9", 230.228, 312.920], ["M9", 230.228, 316.120], ["M9", 230.228, 319.320],
  ["M9", 270.228, 56.520], ["M9", 270.228, 59.720], ["M9", 270.228, 62.920], ["M9", 270.228, 66.120], ["M9", 270.228, 69.320],
  ["M9", 280.228, 56.520], ["M9", 280.228, 59.720], ["M9", 280.228, 62.920], ["M9", 280.228, 66.120], ["M9", 280.228, 69.320],
  ["M9", 270.228, 156.520], ["M9", 270.228, 159.720], ["M9", 270.228, 162.920], ["M9", 270.228, 166.120], ["M9", 270.228, 169.320],
  ["M9", 280.228, 156.520], ["M9", 280.228, 159.720], ["M9", 280.228, 162.920], ["M9", 280.228, 166.120], ["M9", 280.228, 169.320],
  ["M9", 270.228, 256.520], ["M9", 270.228, 259.720], ["M9", 270.228, 262.920], ["M9", 270.228, 266.120], ["M9", 270.228, 269.320],
  ["M9", 280.228, 256.520], ["M9", 280.228, 259.720], ["M9", 280.228, 262.920], ["M9", 280.228, 266.120], ["M9", 280.228, 269.320],
  ["M9", 270.228, 356.520], ["M9", 270.228, 359.720], ["M9", 270.228, 362.920], ["M9", 270.228, 366.120], ["M9", 270.228, 369.320],
  ["M9", 280.228, 356.520], ["M9", 280.228, 359.720], ["M9", 280.228, 362.920], ["M9", 280.228, 366.120], ["M9", 280.228, 369.320],
  ["M9", 320.228, 6.520], ["M9", 320.228, 9.720], ["M9", 320.228, 12.920], ["M9", 320.228, 16.120], ["M9", 320.228, 19.320],
  ["M9", 330.228, 6.520], ["M9", 330.228, 9.720], ["M9", 330.228, 12.920], ["M9", 330.228, 16.120], ["M9", 330.228, 19.320],
  ["M9", 320.228, 106.520], ["M9", 320.228, 109.720], ["M9", 320.228, 112.920], ["M9", 320.228, 116.120], ["M9", 320.228, 119.320],
  ["M9", 330.228, 106.520], ["M9", 330.228, 109.720], ["M9", 330.228, 112.920], ["M9", 330.228, 116.120], ["M9", 330.228, 119.320],
  ["M9", 320.228, 206.520], ["M9", 320.228, 209.720], ["M9", 320.228, 212.920], ["M9", 320.228, 216.120], ["M9", 320.228, 219.320],
  ["M9", 330.228, 206.520], ["M9", 330.228, 209.720], ["M9", 330.228, 212.920], ["M9", 330.228, 216.120], ["M9", 330.228, 219.320],
  ["M9", 320.228, 306.520], ["M9", 320.228, 309.720], ["M9", 320.228, 312.920], ["M9", 320.228, 316.120], ["M9", 320.228, 319.320],
  ["M9", 330.228, 306.520], ["M9", 330.228, 309.720], ["M9", 330.228, 312.920], ["M9", 330.228, 316.120], ["M9", 330.228, 319.320],
  ["M9", 370.228, 56.520], ["M9", 370.228, 59.720], ["M9", 370.228, 62.920], ["M9", 370.228, 66.120], ["M9", 370.228, 69.320],
  ["M9", 380.228, 56.520], ["M9", 380.228, 59.720], ["M9", 380.228, 62.920], ["M9", 380.228, 66.120], ["M9", 380.228, 69.320],
  ["M9", 370.228, 156.520], ["M9", 370.228, 159.720], ["M9", 370.228, 162.920], ["M9", 370.228, 166.120], ["M9", 370.228, 169.320],
  ["M9", 380.228, 156.520], ["M9", 380.228, 159.720], ["M9", 380.228, 162.920], ["M9", 380.228, 166.120], ["M9", 380.228, 169.320],
  ["M9", 370.228, 256.520], ["M9", 370.228, 259.720], ["M9", 370.228, 262.920], ["M9", 370.228, 266.120], ["M9", 370.228, 269.320],
  ["M9", 380.228, 256.520], ["M9", 380.228, 259.720], ["M9", 380.228, 262.920], ["M9", 380.228, 266.120], ["M9", 380.228, 269.320],
  ["M9", 370.228, 356.520], ["M9", 370.228, 359.720], ["M9", 370.228, 362.920], ["M9", 370.228, 366.120], ["M9", 370.228, 369.320],
  ["M9", 380.228, 356.520], ["M9", 380.228, 359.720], ["M9", 380.228, 362.920], ["M9", 380.228, 366.120], ["M9", 380.228, 369.320],
  ["M9", 420.228, 6.520], ["M9", 420.228, 9.720], ["M9", 420.228, 12.920], ["M9", 420.228, 16.120], ["M9", 420.228, 19.320],
  ["M9", 430.228, 6.520], ["M9", 430.228, 9.720], ["M9", 430.228, 12.920], ["M9", 430.228, 16.120], ["M9", 430.228, 19.320],
  ["M9", 420.228, 106.520], ["M9", 420.228, 109.720], ["M9", 420.228, 112.920], ["M9", 420.228, 116.120], ["M9", 420.228, 119.320],
  ["M9", 430.228, 106.520], ["M9", 430.228, 109.720], ["M9", 430.228, 112.920], ["M9", 430.228, 116.120], ["M9", 430.228, 119.320],
  ["M9", 420.228, 206.520], ["M9", 420.228, 209.720], ["M9", 420.228, 212.920], ["M9", 420.228, 216.120], ["M9", 420.228, 219.320],
  ["M9", 430.228, 206.520], ["M9", 430.228, 209.720], ["M9", 430.228, 212.920], ["M9", 430.228, 216.120], ["M9", 430.228, 219.320],
  ["M9", 420.228, 306.520], ["M9", 420.228, 309.720], ["M9", 420.228, 312.920], ["M9", 420.228, 316.120], ["M9", 420.228, 319.320],
  ["M9", 430.228, 306.520], ["M9", 430.228, 309.720], ["M9", 430.228, 312.920], ["M9", 430.228, 316.120], ["M9", 430.228, 319.320],
  ["M9", 470.228, 56.520], ["M9", 470.228, 59.720], ["M9", 470.228, 62.920], ["M9", 470.228, 66.120], ["M9", 470.228, 69.320],
  ["M9", 480.228, 56.520], ["M9", 480.228, 59.720], ["M9", 480.228, 62.920], ["M9", 480.228, 66.120], ["M9", 480.228, 69.320],
  ["M9", 470.228, 156.520], ["M9", 470.228, 159.720], ["M9", 470.228, 162.920], ["M9", 470.228, 166.120], ["M9", 470.228, 169.320],
  ["M9", 480.228, 156.520], ["M9", 480.228, 159.720], ["M9", 480.228, 162.920], ["M9", 480.228, 166.120], ["M9", 480.228, 169.320],
  ["M9", 470.228, 256.520], ["M9", 470.228, 259.720], ["M9", 470.228, 262.920], ["M9", 470.228, 266.120], ["M9", 470.228, 269.320],
  ["M9", 480.228, 256.520], ["M9", 480.228, 259.720], ["M9", 480.228, 262.920], ["M9", 480.228, 266.120], ["M9", 480.228, 269.320],
  ["M9", 470.228, 356.520], ["M9", 470.228, 359.720], ["M9", 470.228, 362.920], ["M9", 470.228, 366.120], ["M9", 470.228, 369.320],
  ["M9", 480.228, 356.520], ["M9", 480.228, 359.720], ["M9", 480.228, 362.920], ["M9", 480.228, 366.120], ["M9", 480.228, 369.320],
  ["M9", 520.228, 6.520], ["M9", 520.228, 9.720], ["M9", 520.228, 12.920], ["M9", 520.228, 16.120], ["M9", 520.228, 19.320],
  ["M9", 530.228, 6.520], ["M9", 530.228, 9.720], ["M9", 530.228, 12.920], ["M9", 530.228, 16.120], ["M9", 530.228, 19.320],
  ["M9", 520.228, 106.520], ["M9", 520.228, 109.720], ["M9", 520.228, 112.920], ["M9", 520.228, 116.120], ["M9", 520.228, 119.320],
  ["M9", 530.228, 106.520], ["M9", 530.228, 109.720], ["M9", 530.228, 112.920], ["M9", 530.228, 116.120], ["M9", 530.228, 119.320],
  ["M9", 520.228, 206.520], ["M9", 520.228, 209.720], ["M9", 520.228, 212.920], ["M9", 520.228, 216.120], ["M9", 520.228, 219.320],
  ["M9", 530.228, 206.520], ["M9", 530.228, 209.720], ["M9", 530.228, 212.920], ["M9", 530.228, 216.120], ["M9", 530.228, 219.320],
  ["M9", 520.228, 306.520], ["M9", 520.228, 309.720], ["M9", 520.228, 312.920], ["M9", 520.228, 316.120], ["M9", 520.228, 319.320],
  ["M9", 530.228, 306.520], ["M9", 530.228, 309.720], ["M9", 530.228, 312.920], ["M9", 530.228, 316.120], ["M9", 530.228, 319.320],
  ["M9", 570.228, 56.520], ["M9", 570.228, 59.720], ["M9", 570.228, 62.920], ["M9", 570.228, 66.120], ["M9", 570.228, 69.320],
  ["M9", 580.228, 56.520], ["M9", 580.228, 59.720], ["M9", 580.228, 62.920], ["M9", 580.228, 66.120], ["M9", 580.228, 69.320],
  ["M9", 570.228, 156.520], ["M9", 570.228, 159.720], ["M9", 570.228, 162.920], ["M9", 570.228, 166.120], ["M9", 570.228, 169.320],
  ["M9", 580.228, 156.520], ["M9", 580.228, 159.720], ["M9", 580.228, 162.920], ["M9", 580.228, 166.120], ["M9", 580.228, 169.320],
  ["M9", 570.228, 256.520], ["M9", 570.228, 259.720], ["M9", 570.228, 262.920], ["M9", 570.228, 266.120], ["M9", 570.228, 269.320],
  ["M9", 580.228, 256.520], ["M9", 580.228, 259.720], ["M9", 580.228, 262.920], ["M9", 580.228, 266.120], ["M9", 580.228, 269.320],
  ["M9", 570.228, 356.520], ["M9", 570.228, 359.720], ["M9", 570.228, 362.920], ["M9", 570.228, 366.120], ["M9", 570.228, 369.320],
  ["M9", 580.228, 356.520], ["M9", 580.228, 359.720], ["M9", 580.228, 362.920], ["M9", 580.228, 366.120], ["M9", 580.228, 369.320],
  ["M9", 620.228, 6.520], ["M9", 620.228, 9.720], ["M9", 620.228, 12.920], ["M9", 620.228, 16.120], ["M9", 620.228, 19.320],
  ["M9", 630.228, 6.520], ["M9", 630.228, 9.720], ["M9", 630.228, 12.920], ["M9", 630.228, 16.120], ["M9", 630.228, 19.320],
  ["M9", 620.228, 106.520], ["M9", 620.228, 109.720], ["M9", 620.228, 112.920], ["M9", 620.228, 116.120], ["M9", 620.228, 119.320],
  ["M9", 630.228, 106.520], ["M9", 630.228, 109.720], ["M9", 630.228, 112.920], ["M9", 630.228, 116.120], ["M9", 630.228, 119.320],
  ["M9", 620.228, 206.520], ["M9", 620.228, 209.720], ["M9", 620.228, 212.920], ["M9", 620.228, 216.120], ["M9", 620.228, 219.320],
  ["M9", 630.228, 206.520], ["M9", 630.228, 209.720], ["M9", 630.228, 212.920], ["M9", 630.228, 216.120], ["M9", 630.228, 219.320],
  ["M9", 620.228, 306.520], ["M9", 620.228, 309.720], ["M9", 620.228, 312.920], ["M9", 620.228, 316.120], ["M9", 620.228, 319.320],
  ["M9", 630.228, 306.520], ["M9", 630.228, 309.720], ["M9", 630.228, 312.920], ["M9", 630.228, 316.120], ["M9", 630.228, 319.320],
  ["M9", 670.228, 56.520], ["M9", 670.228, 59.720], ["M9", 670.228, 62.920], ["M9", 670.228, 66.120], ["M9", 670.228, 69.320],
  ["M9", 680.228, 56.520], ["M9", 680.228, 59.720], ["M9", 680.228, 62.920], ["M9", 680.228, 66.120], ["M9", 680.228, 69.320],
  ["M9", 670.228, 156.520], ["M9", 670.228, 159.720], ["M9", 670.228, 162.920], ["M9", 670.228, 166.120], ["M9", 670.228, 169.320],
  ["M9", 680.228, 156.520], ["M9", 680.228, 159.720], ["M9", 680.228, 162.920], ["M9", 680.228, 166.120], ["M9", 680.228, 169.320],
  ["M9", 670.228, 256.520], ["M9", 670.228, 259.720], ["M9", 670.228, 262.920], ["M9", 670.228, 266.120], ["M9", 670.228, 269.320],
  ["M9", 680.228, 256.520], ["M9", 680.228, 259.720], ["M9", 680.228, 262.920], ["M9", 680.228, 266.120], ["M9", 680.228, 269.320],
  ["M9", 670.228, 356.520], ["M9", 670.228, 359.720], ["M9", 670.228, 362.920], ["M9", 670.228, 366.120], ["M9", 670.228, 369.320],
  ["M9", 680.228, 356.520], ["M9", 680.228, 359.720], ["M9", 680.228, 362.920], ["M9", 680.228, 366.120], ["M9", 680.228, 369.320],
  ["M9", 720.228, 6.520], ["M9", 720.228, 9.720], ["M9", 720.228, 12.920], ["M9", 720.228, 16.120], ["M9", 720.228, 19.320],
  ["M9", 730.228, 6.520], ["M9", 730.228, 9.720], ["M9", 730.228, 12.920], ["M9", 730.228, 16.120], ["M9", 730.228, 19.320],
  ["M9", 720.228, 106.520], ["M9", 720.228, 109.720], ["M9", 720.228, 112.920], ["M9", 720.228, 116.120], ["M9", 720.228, 119.320],
  ["M9", 730.228, 106.520], ["M9", 730.228, 109.720], ["M9", 730.228, 112.920], ["M9", 730.228, 116.120], ["M9", 730.228, 119.320],
  ["M9", 720.228, 206.520], ["M9", 720.228, 209.720], ["M9", 720.228, 212.920], ["M9", 720.228, 216.120], ["M9", 720.228, 219.320],
  ["M9", 730.228, 206.520], ["M9", 730.228, 209.720], ["M9", 730.228, 212.920], ["M9", 730.228, 216.120], ["M9", 730.228, 219.320],
  ["M9", 720.228, 306.520], ["M9", 720.228, 309.720], ["M9", 720.228, 312.920], ["M9", 720.228, 316.120], ["M9", 720.228, 319.320],
  ["M9", 730.228, 306.520], ["M9", 730.228, 309.720], ["M9", 730.228, 312.920], ["M9", 730.228, 316.120], ["M9", 730.228, 319.320],
  ["M9", 770.228, 56.520], ["M9", 770.228, 59.720], ["M9", 770.228, 62.920], ["M9", 770.228, 66.120], ["M9", 770.228, 69.320],
  ["M9", 780.228, 56.520], ["M9", 780.228, 59.720], ["M9", 780.228, 62.920], ["M9", 780.228, 66.120], ["M9", 780.228, 69.320],
  ["M9", 770.228, 156.520], ["M9", 770.228, 159.720], ["M9", 770.228, 162.920], ["M9", 770.228, 166.120], ["M9", 770.228, 169.320],
  ["M9", 780.228, 156.520], ["M9", 780.228, 159.720], ["M9", 780.228, 162.920], ["M9", 780.228, 166.120], ["M9", 780.228, 169.320],
  ["M9", 770.228, 256.520], ["M9", 770.228, 259.720], ["M9", 770.228, 262.920], ["M9", 770.228, 266.120], ["M9", 770.228, 269.320],
  ["M9", 780.228, 256.520], ["M9", 780.228, 259.720], ["M9", 780.228, 262.920], ["M9", 780.228, 266.120], ["M9", 780.228, 269.320],
  ["M9", 770.228, 356.520], ["M9", 770.228, 359.720], ["M9", 770.228, 362.920], ["M9", 770.228, 366.120], ["M9", 770.228, 369.320],
  ["M9", 780.228, 356.520], ["M9", 780.228, 359.720], ["M9", 780.228, 362.920], ["M9", 780.228, 366.120], ["M9", 780.228, 369.320],
]
sources.VSS = [
  ["M9", 17.028, 56.520], ["M9", 17.028, 59.720], ["M9", 17.028, 62.920], ["M9", 17.028, 66.120], ["M9", 17.028, 69.320],
  ["M9", 27.028, 56.520], ["M9", 27.028, 59.720], ["M9", 27.028, 62.920], ["M9", 27.028, 66.120], ["M9", 27.028, 69.320],
  ["M9", 17.028, 156.520], ["M9", 17.028, 159.720], ["M9", 17.028, 162.920], ["M9", 17.028, 166.120], ["M9", 17.028, 169.320],
  ["M9", 27.028, 156.520], ["M9", 27.028, 159.720], ["M9", 27.028, 162.920], ["M9", 27.028, 166.120], ["M9", 27.028, 169.320],
  ["M9", 17.028, 256.520], ["M9", 17.028, 259.720], ["M9", 17.028, 262.920], ["M9", 17.028, 266.120], ["M9", 17.028, 269.320],
  ["M9", 27.028, 256.520], ["M9", 27.028, 259.720], ["M9", 27.028, 262.920], ["M9", 27.028, 266.120], ["M9", 27.028, 269.320],
  ["M9", 17.028, 356.520], ["M9", 17.028, 359.720], ["M9", 17.028, 362.920], ["M9", 17.028, 366.120], ["M9", 17.028, 369.320],
  ["M9", 27.028, 356.520], ["M9", 27.028, 359.720], ["M9", 27.028, 362.920], ["M9", 27.028, 366.120], ["M9", 27.028, 369.320],
  ["M9", 67.028, 6.520], ["M9", 67.028, 9.720], ["M9", 67.028, 12.920], ["M9", 67.028, 16.120], ["M9", 67.028, 19.320],
  ["M9", 77.028, 6.520], ["M9", 77.028, 9.720], ["M9", 77.028, 12.920], ["M9", 77.028, 16.120], ["M9", 77.028, 19.320],
  ["M9", 67.028, 106.520], ["M9", 67.028, 109.720], ["M9", 67.028, 112.920], ["M9", 67.028, 116.120], ["M9", 67.028, 119.320],
  ["M9", 77.028, 106.520], ["M9", 77.028, 109.720], ["M9", 77.028, 112.920], ["M9", 77.028, 116.120], ["M9", 77.028, 119.320],
  ["M9", 67.028, 206.520], ["M9", 67.028, 209.720], ["M9", 67.028, 212.920], ["M9", 67.028, 216.120], ["M9", 67.028, 219.320],
  ["M9", 77.028, 206.520], ["M9", 77.028, 209.720], ["M9", 77.028, 212.920], ["M9", 77.028, 216.120], ["M9", 77.028, 219.320],
  ["M9", 67.028, 306.520], ["M9", 67.028, 309.720], ["M9", 67.028, 312.920], ["M9", 67.028, 316.120], ["M9", 67.028, 319.320],
  ["M9", 77.028, 306.520], ["M9", 77.028, 309.720], ["M9", 77.028, 312.920], ["M9", 77.028, 316.120], ["M9", 77.028, 319.320],
  ["M9", 117.028, 56.520], ["M9", 117.028, 59.720], ["M9", 117.028, 62.920], ["M9", 117.028, 66.120], ["M9", 117.028, 69.320],
  ["M9", 127.028, 56.520], ["M9", 127.028, 59.720], ["M9", 127.028, 62.920], ["M9", 127.028, 66.120], ["M9", 127.028, 69.320],
  ["M9", 117.028, 156.520], ["M9", 117.028, 159.720], ["M9", 117.028, 162.920], ["M9", 117.028, 166.120], ["M9", 117.028, 169.320],
  ["M9", 127.028, 156.520], ["M9", 127.028, 159.720], ["M9", 127.028, 162.920], ["M9", 127.028, 166.120], ["M9", 127.028, 169.320],
  ["M9", 117.028, 256.520], ["M9", 117.028, 259.720], ["M9", 117.028, 262.920], ["M9", 117.028, 266.120], ["M9", 117.028, 269.320],
  ["M9", 127.028, 256.520], ["M9", 127.028, 259.720], ["M9", 127.028, 262.920], ["M9", 127.028, 266.120], ["M9", 127.028, 269.320],
  ["M9", 117.028, 356.520], ["M9", 117.028, 359.720], ["M9", 117.028, 362.920], ["M9", 117.028, 366.120], ["M9", 117.028, 369.320],
  ["M9", 127.028, 356.520], ["M9", 127.028, 359.720], ["M9", 127.028, 362.920], ["M9", 127.028, 366.120], ["M9", 127.028, 369.320],
  ["M9", 167.028, 6.520], ["M9", 167.028, 9.720], ["M9", 167.028, 12.920], ["M9", 167.028, 16.120], ["M9", 167.028, 19.320],
  ["M9", 177.028, 6.520], ["M9", 177.028, 9.720], ["M9", 177.028, 12.920], ["M9", 177.028, 16.120], ["M9", 177.028, 19.320],
  ["M9", 167.028, 106.520], ["M9", 167.028, 109.720], ["M9", 167.028, 112.920], ["M9", 167.028, 116.120], ["M9", 167.028, 119.320],
  ["M9", 177.028, 106.520], ["M9", 177.028, 109.720], ["M9", 177.028, 112.920], ["M9", 177.028, 116.120], ["M9", 177.028, 119.320],
  ["M9", 167.028, 206.520], ["M9", 167.028, 209.720], ["M9", 167.028, 212.920], ["M9", 167.028, 216.120], ["M9", 167.028, 219.320],
  ["M9", 177.028, 206.520], ["M9", 177.028, 209.720], ["M9", 177.028, 212.920], ["M9", 177.028, 216.120], ["M9", 177.028, 219.320],
  ["M9", 167.028, 306.520], ["M9", 167.028, 309.720], ["M9", 167.028, 312.920], ["M9", 167.028, 316.120], ["M9", 167.028, 319.320],
  ["M9", 177.028, 306.520], ["M9", 177.028, 309.720], ["M9", 177.028, 312.920], ["M9", 177.028, 316.120], ["M9", 177.028, 319.320],
  ["M9", 217.028, 56.520], ["M9", 217.028, 59.720], ["M9", 217.028, 62.920], ["M9", 217.028, 66.120], ["M9", 217.028, 69.320],
  ["M9", 227.028, 56.520], ["M9", 227.028, 59.720], ["M9", 227.028, 62.920], ["M9", 227.028, 66.120], ["M9", 227.028, 69.320],
  ["M9", 217.028, 156.520], ["M9", 217.028, 159.720], ["M9", 217.028, 162.920], ["M9", 217.028, 166.120], ["M9", 217.028, 169.320],
  ["M9", 227.028, 156.520], ["M9", 227.028, 159.720], ["M9", 227.028, 162.920], ["M9", 227.028, 166.120], ["M9", 227.028, 169.320],
  ["M9", 217.028, 256.520], ["M9", 217.028, 259.720], ["M9", 217.028, 262.920], ["M9", 217.028, 266.120], ["M9", 217.028, 269.320],
  ["M9", 227.028, 256.520], ["M9", 227.028, 259.720], ["M9", 227.028, 262.920], ["M9", 227.028, 266.120], ["M9", 227.028, 269.320],
  ["M9", 217.028, 356.520], ["M9", 217.028, 359.720], ["M9", 217.028, 362.920], ["M9", 217.028, 366.120], ["M9", 217.028, 369.320],
  ["M9", 227.028, 356.520], ["M9", 227.028, 359.720], ["M9", 227.028, 362.920], ["M9", 227.028, 366.120], ["M9", 227.028, 369.320],
  ["M9", 267.028, 6.520], ["M9", 267.028, 9.720], ["M9", 267.028, 12.920], ["M9", 267.028, 16.120], ["M9", 267.028, 19.320],
  ["M9", 277.028, 6.520], ["M9", 277.028, 9.720], ["M9", 277.028, 12.920], ["M9", 277.028, 16.120], ["M9", 277.028, 19.320],
  ["M9", 267.028, 106.520], ["M9", 267.028, 109.720], ["M9", 267.028, 112.920], ["M9", 267.028, 116.120], ["M9", 267.028, 119.320],
  ["M9", 277.028, 106.520], ["M9", 277.028, 109.720], ["M9", 277.028, 112.920], ["M9", 277.028, 116.120], ["M9", 277.028, 119.320],
  ["M9", 267.028, 206.520], ["M9", 267.028, 209.720], ["M9", 267.028, 212.920], ["M9", 267.028, 216.120], ["M9", 267.028, 219.320],
  ["M9", 277.028, 206.520], ["M9", 277.028, 209.720], ["M9", 277.028, 212.920], ["M9", 277.028, 216.120], ["M9", 277.028, 219.320],
  ["M9", 267.028, 306.520], ["M9", 267.028, 309.720], ["M9", 267.028, 312.920], ["M9", 267.028, 316.120], ["M9", 267.028, 319.320],
  ["M9", 277.028, 306.520], ["M9", 277.028, 309.720], ["M9", 277.028, 312.920], ["M9", 277.028, 316.120], ["M9", 277.028, 319.320],
  ["M9", 317.028, 56.520], ["M9", 317.028, 59.720], ["M9", 317.028, 62.920], ["M9", 317.028, 66.120], ["M9", 317.028, 69.320],
  ["M9", 327.028, 56.520], ["M9", 327.028, 59.720], ["M9", 327.028, 62.920], ["M9", 327.028, 66.120], ["M9", 327.028, 69.320],
  ["M9", 317.028, 156.520], ["M9", 317.028, 159.720], ["M9", 317.028, 162.920], ["M9", 317.028, 166.120], ["M9", 317.028, 169.320],
  ["M9", 327.028, 156.520], ["M9", 327.028, 159.720], ["M9", 327.028, 162.920], ["M9", 327.028, 166.120], ["M9", 327.028, 169.320],
  ["M9", 317.028, 256.520], ["M9", 317.028, 259.720], ["M9", 317.028, 262.920], ["M9", 317.028, 266.120], ["M9", 317.028, 269.320],
  ["M9", 327.028, 256.520], ["M9", 327.028, 259.720], ["M9", 327.028, 262.920], ["M9", 327.028, 266.120], ["M9", 327.028, 269.320],
  ["M9", 317.028, 356.520], ["M9", 317.028, 359.720], ["M9", 317.028, 362.920], ["M9", 317.028, 366.120], ["M9", 317.028, 369.320],
  ["M9", 327.028, 356.520], ["M9", 327.028, 359.720], ["M9", 327.028, 362.920], ["M9", 327.028, 366.120], ["M9", 327.028, 369.320],
  ["M9", 367.028, 6.520], ["M9", 367.028, 9.720], ["M9", 367.028, 12.920], ["M9", 367.028, 16.120], ["M9", 367.028, 19.320],
  ["M9", 377.028, 6.520], ["M9", 377.028, 9.720], ["M9", 377.028, 12.920], ["M9", 377.028, 16.120], ["M9", 377.028, 19.320],
  ["M9", 367.028, 106.520], ["M9", 367.028, 109.720], ["M9", 367.028, 112.920], ["M9", 367.028, 116.120], ["M9", 367.028, 119.320],
  ["M9", 377.028, 106.520], ["M9", 377.028, 109.720], ["M9", 377.028, 112.920], ["M9", 377.028, 116.120], ["M9", 377.028, 119.320],
  ["M9", 367.028, 206.520], ["M9", 367.028, 209.720], ["M9", 367.028, 212.920], ["M9", 367.028, 216.120], ["M9", 367.028, 219.320],
  ["M9", 377.028, 206.520], ["M9", 377.028, 209.720], ["M9", 377.028, 212.920], ["M9", 377.028, 216.120], ["M9", 377.028, 219.320],
  ["M9", 367.028, 306.520], ["M9", 367.028, 309.720], ["M9", 367.028, 312.920], ["M9", 367.028, 316.120], ["M9", 367.028, 319.320],
  ["M9", 377.028, 306.520], ["M9", 377.028, 309.720], ["M9", 377.028, 312.920], ["M9", 377.028, 316.120], ["M9", 377.028, 319.320],
  ["M9", 417.028, 56.520], ["M9", 417.028, 59.720], ["M9", 417.028, 62.920], ["M9", 417.028, 66.120], ["M9", 417.028, 69.320],
  ["M9", 427.028, 56.520], ["M9", 427.028, 59.720], ["M9", 427.028, 62.920], ["M9", 427.028, 66.120], ["M9", 427.028, 69.320],
  ["M9", 417.028, 156.520], ["M9", 417.028, 159.720], ["M9", 417.028, 162.920], ["M9", 417.028, 166.120], ["M9", 417.028, 169.320],
  ["M9", 427.028, 156.520], ["M9", 427.028, 159.720], ["M9", 427.028, 162.920], ["M9", 427.028, 166.120], ["M9", 427.028, 169.320],
  ["M9", 417.028, 256.520], ["M9", 417.028, 259.720], ["M9", 417.028, 262.920], ["M9", 417.028, 266.120], ["M9", 417.028, 269.320],
  ["M9", 427.028, 256.520], ["M9", 427.028, 259.720], ["M9", 427.028, 262.920], ["M9", 427.028, 266.120], ["M9", 427.028, 269.320],
  ["M9", 417.028, 356.520], ["M9", 417.028, 359.720], ["M9", 417.028, 362.920], ["M9", 417.028, 366.120], ["M9", 417.028, 369.320],
  ["M9", 427.028, 356.520], ["M9", 427.028, 359.720], ["M9", 427.028, 362.920], ["M9", 427.028, 366.120], ["M9", 427.028, 369.320],
  ["M9", 467.028, 6.520], ["M9", 467.028, 9.720], ["M9", 467.028, 12.920], ["M9", 467.028, 16.120], ["M9", 467.028, 19.320],
  ["M9", 477.028, 6.520], ["M9", 477.028, 9.720], ["M9", 477.028, 12.920], ["M9", 477.028, 16.120], ["M9", 477.028, 19.320],
  ["M9", 467.028, 106.520], ["M9", 467.028, 109.720], ["M9", 467.028, 112.920], ["M9", 467.028, 116.120], ["M9", 467.028, 119.320],
  ["M9", 477.028, 106.520], ["M9", 477.028, 109.720], ["M9", 477.028, 112.920], ["M9", 477.028, 116.120], ["M9", 477.028, 119.320],
  ["M9", 467.028, 206.520], ["M9", 467.028, 209.720], ["M9", 467.028, 212.920], ["M9", 467.028, 216.120], ["M9", 467.028, 219.320],
  ["M9", 477.028, 206.520], ["M9", 477.028, 209.720], ["M9", 477.028, 212.920], ["M9", 477.028, 216.120], ["M9", 477.028, 219.320],
  ["M9", 467.028, 306.520], ["M9", 467.028, 309.720], ["M9", 467.028, 312.920], ["M9", 467.028, 316.120], ["M9", 467.028, 319.320],
  ["M9", 477.028, 306.520], ["M9", 477.028, 309.720], ["M9", 477.028, 312.920], ["M9", 477.028, 316.120], ["M9", 477.028, 319.320],
  ["M9", 517.028, 56.520], ["M9", 517.028, 59.720], ["M9", 517.028, 62.920], ["M9", 517.028, 66.120], ["M9", 517.028, 69.320],
  ["M9", 527.028, 56.520], ["M9", 527.028, 59.720], ["M9", 527.028, 62.920], ["M9", 527.028, 66.120], ["M9", 527.028, 69.320],
  ["M9", 517.028, 156.520], ["M9", 517.028, 159.720], ["M9", 517.028, 162.920], ["M9", 517.028, 166.120], ["M9", 517.028, 169.320],
  ["M9", 527.028, 156.520], ["M9", 527.028, 159.720], ["M9", 527.028, 162.920], ["M9", 527.028, 166.120], ["M9", 527.028, 169.320],
  ["M9", 517.028, 256.520], ["M9", 517.028, 259.720], ["M9", 517.028, 262.920], ["M9", 517.028, 266.120], ["M9", 517.028, 269.320],
  ["M9", 527.028, 256.520], ["M9", 527.028, 259.720], ["M9", 527.028, 262.920], ["M9", 527.028, 266.120], ["M9", 527.028, 269.320],
  ["M9", 517.028, 356.520], ["M9", 517.028, 359.720], ["M9", 517.028, 362.920], ["M9", 517.028, 366.120], ["M9", 517.028, 369.320],
  ["M9", 527.028, 356.520], ["M9", 527.028, 359.720], ["M9", 527.028, 362.920], ["M9", 527.028, 366.120], ["M9", 527.028, 369.320],
  ["M9", 567.028, 6.520], ["M9", 567.028, 9.720], ["M9", 567.028, 12.920], ["M9", 567.028, 16.120], ["M9", 567.028, 19.320],
  ["M9", 577.028, 6.520], ["M9", 577.028, 9.720], ["M9", 577.028, 12.920], ["M9", 577.028, 16.120], ["M9", 577.028, 19.320],
  ["M9", 567.028, 106.520], ["M9", 567.028, 109.720], ["M9", 567.028, 112.920], ["M9", 567.028, 116.120], ["M9", 567.028, 119.320],
  ["M9", 577.028, 106.520], ["M9", 577.028, 109.720], ["M9", 577.028, 112.920], ["M9", 577.028, 116.120], ["M9", 577.028, 119.320],
  ["M9", 567.028, 206.520], ["M9", 567.028, 209.720], ["M9", 567.028, 212.920], ["M9", 567.028, 216.120], ["M9", 567.028, 219.320],
  ["M9", 577.028, 206.520], ["M9", 577.028, 209.720], ["M9", 577.028, 212.920], ["M9", 577.028, 216.120], ["M9", 577.028, 219.320],
  ["M9", 567.028, 306.520], ["M9", 567.028, 309.720], ["M9", 567.028, 312.920], ["M9", 567.028, 316.120], ["M9", 567.028, 319.320],
  ["M9", 577.028, 306.520], ["M9", 577.028, 309.720], ["M9", 577.028, 312.920], ["M9", 577.028, 316.120], ["M9", 577.028, 319.320],
  ["M9", 617.028, 56.520], ["M9", 617.028, 59.720], ["M9", 617.028, 62.920], ["M9", 617.028, 66.120], ["M9", 617.028, 69.320],
  ["M9", 627.028, 56.520], ["M9", 627.028, 59.720], ["M9", 627.028, 62.920], ["M9", 627.028, 66.120], ["M9", 627.028, 69.320],
  ["M9", 617.028, 156.520], ["M9", 617.028, 159.720], ["M9", 617.028, 162.920], ["M9", 617.028, 166.120], ["M9", 617.028, 169.320],
  ["M9", 627.028, 156.520], ["M9", 627.028, 159.720], ["M9", 627.028, 162.920], ["M9", 627.028, 166.120], ["M9", 627.028, 169.320],
  ["M9", 617.028, 256.520], ["M9", 617.028, 259.720], ["M9", 617.028, 262.920], ["M9", 617.028, 266.120], ["M9", 617.028, 269.320],
  ["M9", 627.028, 256.520], ["M9", 627.028, 259.720], ["M9", 627.028, 262.920], ["M9", 627.028, 266.120], ["M9", 627.028, 269.320],
  ["M9", 617.028, 356.520], ["M9", 617.028, 359.720], ["M9", 617.028, 362.920], ["M9", 617.028, 366.120], ["M9", 617.028, 369.320],
  ["M9", 627.028, 356.520], ["M9", 627.028, 359.720], ["M9", 627.028, 362.920], ["M9", 627.028, 366.120], ["M9", 627.028, 369.320],
  ["M9", 667.028, 6.520], ["M9", 667.028, 9.720], ["M9", 667.028, 12.920], ["M9", 667.028, 16.120], ["M9", 667.028, 19.320],
  ["M9", 677.028, 6.520], ["M9", 677.028, 9.720], ["M9", 677.028, 12.920], ["M9", 677.028, 16.120], ["M9", 677.028, 19.320],
  ["M9", 667.028, 106.520], ["M9", 667.028, 109.720], ["M9", 667.028, 112.920], ["M9", 667.028, 116.120], ["M9", 667.028, 119.320],
  ["M9", 677.028, 106.520], ["M9", 677.028, 109.720], ["M9", 677.028, 112.920], ["M9", 677.028, 116.120], ["M9", 677.028, 119.320],
  ["M9", 667.028, 206.520], ["M9", 667.028, 209.720], ["M9", 667.028, 212.920], ["M9", 667.028, 216.120], ["M9", 667.028, 219.320],
  ["M9", 677.028, 206.520], ["M9", 677.028, 209.720], ["M9", 677.028, 212.920], ["M9", 677.028, 216.120], ["M9", 677.028, 219.320],
  ["M9", 667.028, 306.520], ["M9", 667.028, 309.720], ["M9", 667.028, 312.920], ["M9", 667.028, 316.120], ["M9", 667.028, 319.320],
  ["M9", 677.028, 306.520], ["M9", 677.028, 309.720], ["M9", 677.028, 312.920], ["M9", 677.028, 316.120], ["M9", 677.028, 319.320],
  ["M9", 717.028, 56.520], ["M9", 717.028, 59.720], ["M9", 717.028, 62.920], ["M9", 717.028, 66.120], ["M9", 717.028, 69.320],
  ["M9", 727.028, 56.520], ["M9", 727.028, 59.720], ["M9", 727.028, 62.920], ["M9", 727.028, 66.120], ["M9", 727.028, 69.320],
  ["M9", 717.028, 156.520], ["M9", 717.028, 159.720], ["M9", 717.028, 162.920], ["M9", 717.028, 166.120], ["M9", 717.028, 169.320],
  ["M9", 727.028, 156.520], ["M9", 727.028, 159.720], ["M9", 727.028, 162.920], ["M9", 727.028, 166.120], ["M9", 727.028, 169.320],
  ["M9", 717.028, 256.520], ["M9", 717.028, 259.720], ["M9", 717.028, 262.920], ["M9", 717.028, 266.120], ["M9", 717.028, 269.320],
  ["M9", 727.028, 256.520], ["M9", 727.028, 259.720], ["M9", 727.028, 262.920], ["M9", 727.028, 266.120], ["M9", 727.028, 269.320],
  ["M9", 717.028, 356.520], ["M9", 717.028, 359.720], ["M9", 717.028, 362.920], ["M9", 717.028, 366.120], ["M9", 717.028, 369.320],
  ["M9", 727.028, 356.520], ["M9", 727.028, 359.720], ["M9", 727.028, 362.920], ["M9", 727.028, 366.120], ["M9", 727.028, 369.320],
  ["M9", 767.028, 6.520], ["M9", 767.028, 9.720], ["M9", 767.028, 12.920], ["M9", 767.028, 16.120], ["M9", 767.028, 19.320],
  ["M9", 777.028, 6.520], ["M9", 777.028, 9.720], ["M9", 777.028, 12.920], ["M9", 777.028, 16.120], ["M9", 777.028, 19.320],
  ["M9", 767.028, 106.520], ["M9", 767.028, 109.720], ["M9", 767.028, 112.920], ["M9", 767.028, 116.120], ["M9", 767.028, 119.320],
  ["M9", 777.028, 106.520], ["M9", 777.028, 109.720], ["M9", 777.028, 112.920], ["M9", 777.028, 116.120], ["M9", 777.028, 119.320],
  ["M9", 767.028, 206.520], ["M9", 767.028, 209.720], ["M9", 767.028, 212.920], ["M9", 767.028, 216.120], ["M9", 767.028, 219.320],
  ["M9", 777.028, 206.520], ["M9", 777.028, 209.720], ["M9", 777.028, 212.920], ["M9", 777.028, 216.120], ["M9", 777.028, 219.320],
  ["M9", 767.028, 306.520], ["M9", 767.028, 309.720], ["M9", 767.028, 312.920], ["M9", 767.028, 316.120], ["M9", 767.028, 319.320],
  ["M9", 777.028, 306.520], ["M9", 777.028, 309.720], ["M9", 777.028, 312.920], ["M9", 777.028, 316.120], ["M9", 777.028, 319.320],
]
