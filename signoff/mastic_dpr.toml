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
