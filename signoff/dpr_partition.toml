# ============================================================================
# dpr_partition.toml : sign-off configuration of the partition
# ============================================================================

include = "signoff/dpr_partition.limits.toml"
design  = "designs/dpr_partition.json"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every data port meets a flop on both sides of the partition edge, so half
# of the core period is left to the top on each side.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.471]
output_ns = [0.0, 0.471]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Flow results
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/dpr_partition/results/1_2_yosys.v"
odb   = "build/flow/dpr_partition/results/6_final.odb"
gds   = "build/flow/dpr_partition/results/6_final.gds"

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# The run-time Liberty has no power tables, because the fixed charge per
# active bank is the bank's whole power.
[[macro]]
name  = "fakeram_256x64"
lib   = "build/views/lib/fakeram_256x64.lib"
model = ["tb/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dpr_partition.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpr_partition.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into eight chains after floorplan, so the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Power is taken over the scatter window of the top's workload run, when
# every lane, merge unit and bank is active.
[power]
workload = "test=workload"
from_ns  = "scatter_start_ns"
to_ns    = "scatter_end_ns"
