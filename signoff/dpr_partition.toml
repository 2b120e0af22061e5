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

[[allow]]
what   = "unread_input"
names  = ["rec_data[12]", "rec_data[13]", "rec_data[14]", "rec_data[15]",
          "rec_data[28]", "rec_data[29]", "rec_data[30]", "rec_data[31]"]
reason = "reserved fields of the source record, which the interface specification (section 3.1) says are ignored"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Power is taken over the scatter window of the top's workload run, when
# every lane, merge unit and bank is active.
[power]
workload = "test=workload"
from_ns  = "scatter_start_ns"
to_ns    = "scatter_end_ns"

# Feed points written by scripts/power_sources.py
# Fed where the top's M7 straps land on the M6 pins, as in the top's
# database. The copies see the straps at different offsets, and u_part1,
# whose landings leave the widest stretch of M6 unfed, stands for all.
sources.VDD = [
  ["M6", 16.074, 1.977], ["M6", 32.274, 1.977], ["M6", 48.474, 1.977], ["M6", 64.674, 1.977], ["M6", 80.874, 1.977], ["M6", 97.074, 1.977], ["M6", 113.274, 1.977], ["M6", 129.474, 1.977], ["M6", 145.674, 1.977], ["M6", 161.874, 1.977], ["M6", 178.074, 1.977],
  ["M6", 16.074, 7.377], ["M6", 32.274, 7.377], ["M6", 48.474, 7.377], ["M6", 64.674, 7.377], ["M6", 80.874, 7.377], ["M6", 97.074, 7.377], ["M6", 113.274, 7.377], ["M6", 129.474, 7.377], ["M6", 145.674, 7.377], ["M6", 161.874, 7.377], ["M6", 178.074, 7.377],
  ["M6", 16.074, 12.777], ["M6", 32.274, 12.777], ["M6", 48.474, 12.777], ["M6", 64.674, 12.777], ["M6", 80.874, 12.777], ["M6", 97.074, 12.777], ["M6", 113.274, 12.777], ["M6", 129.474, 12.777], ["M6", 145.674, 12.777], ["M6", 161.874, 12.777], ["M6", 178.074, 12.777],
  ["M6", 16.074, 18.177], ["M6", 32.274, 18.177], ["M6", 48.474, 18.177], ["M6", 64.674, 18.177], ["M6", 80.874, 18.177], ["M6", 97.074, 18.177], ["M6", 113.274, 18.177], ["M6", 129.474, 18.177], ["M6", 145.674, 18.177], ["M6", 161.874, 18.177], ["M6", 178.074, 18.177],
  ["M6", 16.074, 23.577], ["M6", 32.274, 23.577], ["M6", 48.474, 23.577], ["M6", 64.674, 23.577], ["M6", 80.874, 23.577], ["M6", 97.074, 23.577], ["M6", 113.274, 23.577], ["M6", 129.474, 23.577], ["M6", 145.674, 23.577], ["M6", 161.874, 23.577], ["M6", 178.074, 23.577],
  ["M6", 16.074, 28.977], ["M6", 32.274, 28.977], ["M6", 48.474, 28.977], ["M6", 64.674, 28.977], ["M6", 80.874, 28.977], ["M6", 97.074, 28.977], ["M6", 113.274, 28.977], ["M6", 129.474, 28.977], ["M6", 145.674, 28.977], ["M6", 161.874, 28.977], ["M6", 178.074, 28.977],
  ["M6", 16.074, 34.377], ["M6", 32.274, 34.377], ["M6", 48.474, 34.377], ["M6", 64.674, 34.377], ["M6", 80.874, 34.377], ["M6", 97.074, 34.377], ["M6", 113.274, 34.377], ["M6", 129.474, 34.377], ["M6", 145.674, 34.377], ["M6", 161.874, 34.377], ["M6", 178.074, 34.377],
  ["M6", 16.074, 39.777], ["M6", 32.274, 39.777], ["M6", 48.474, 39.777], ["M6", 64.674, 39.777], ["M6", 80.874, 39.777], ["M6", 97.074, 39.777], ["M6", 113.274, 39.777], ["M6", 129.474, 39.777], ["M6", 145.674, 39.777], ["M6", 161.874, 39.777], ["M6", 178.074, 39.777],
  ["M6", 16.074, 45.177], ["M6", 32.274, 45.177], ["M6", 48.474, 45.177], ["M6", 64.674, 45.177], ["M6", 80.874, 45.177], ["M6", 97.074, 45.177], ["M6", 113.274, 45.177], ["M6", 129.474, 45.177], ["M6", 145.674, 45.177], ["M6", 161.874, 45.177], ["M6", 178.074, 45.177],
  ["M6", 16.074, 50.577], ["M6", 32.274, 50.577], ["M6", 48.474, 50.577], ["M6", 64.674, 50.577], ["M6", 80.874, 50.577], ["M6", 97.074, 50.577], ["M6", 113.274, 50.577], ["M6", 129.474, 50.577], ["M6", 145.674, 50.577], ["M6", 161.874, 50.577], ["M6", 178.074, 50.577],
  ["M6", 16.074, 55.977], ["M6", 32.274, 55.977], ["M6", 48.474, 55.977], ["M6", 64.674, 55.977], ["M6", 80.874, 55.977], ["M6", 97.074, 55.977], ["M6", 113.274, 55.977], ["M6", 129.474, 55.977], ["M6", 145.674, 55.977], ["M6", 161.874, 55.977], ["M6", 178.074, 55.977],
  ["M6", 16.074, 61.377], ["M6", 32.274, 61.377], ["M6", 48.474, 61.377], ["M6", 64.674, 61.377], ["M6", 80.874, 61.377], ["M6", 97.074, 61.377], ["M6", 113.274, 61.377], ["M6", 129.474, 61.377], ["M6", 145.674, 61.377], ["M6", 161.874, 61.377], ["M6", 178.074, 61.377],
  ["M6", 16.074, 66.777], ["M6", 32.274, 66.777], ["M6", 48.474, 66.777], ["M6", 64.674, 66.777], ["M6", 80.874, 66.777], ["M6", 97.074, 66.777], ["M6", 113.274, 66.777], ["M6", 129.474, 66.777], ["M6", 145.674, 66.777], ["M6", 161.874, 66.777], ["M6", 178.074, 66.777],
  ["M6", 16.074, 72.177], ["M6", 32.274, 72.177], ["M6", 48.474, 72.177], ["M6", 64.674, 72.177], ["M6", 80.874, 72.177], ["M6", 97.074, 72.177], ["M6", 113.274, 72.177], ["M6", 129.474, 72.177], ["M6", 145.674, 72.177], ["M6", 161.874, 72.177], ["M6", 178.074, 72.177],
  ["M6", 16.074, 77.577], ["M6", 32.274, 77.577], ["M6", 48.474, 77.577], ["M6", 64.674, 77.577], ["M6", 80.874, 77.577], ["M6", 97.074, 77.577], ["M6", 113.274, 77.577], ["M6", 129.474, 77.577], ["M6", 145.674, 77.577], ["M6", 161.874, 77.577], ["M6", 178.074, 77.577],
  ["M6", 16.074, 82.977], ["M6", 32.274, 82.977], ["M6", 48.474, 82.977], ["M6", 64.674, 82.977], ["M6", 80.874, 82.977], ["M6", 97.074, 82.977], ["M6", 113.274, 82.977], ["M6", 129.474, 82.977], ["M6", 145.674, 82.977], ["M6", 161.874, 82.977], ["M6", 178.074, 82.977],
  ["M6", 16.074, 88.377], ["M6", 32.274, 88.377], ["M6", 48.474, 88.377], ["M6", 64.674, 88.377], ["M6", 80.874, 88.377], ["M6", 97.074, 88.377], ["M6", 113.274, 88.377], ["M6", 129.474, 88.377], ["M6", 145.674, 88.377], ["M6", 161.874, 88.377], ["M6", 178.074, 88.377],
  ["M6", 16.074, 93.777], ["M6", 32.274, 93.777], ["M6", 48.474, 93.777], ["M6", 64.674, 93.777], ["M6", 80.874, 93.777], ["M6", 97.074, 93.777], ["M6", 113.274, 93.777], ["M6", 129.474, 93.777], ["M6", 145.674, 93.777], ["M6", 161.874, 93.777], ["M6", 178.074, 93.777],
  ["M6", 16.074, 99.177], ["M6", 32.274, 99.177], ["M6", 48.474, 99.177], ["M6", 64.674, 99.177], ["M6", 80.874, 99.177], ["M6", 97.074, 99.177], ["M6", 113.274, 99.177], ["M6", 129.474, 99.177], ["M6", 145.674, 99.177], ["M6", 161.874, 99.177], ["M6", 178.074, 99.177],
  ["M6", 16.074, 104.577], ["M6", 32.274, 104.577], ["M6", 48.474, 104.577], ["M6", 64.674, 104.577], ["M6", 80.874, 104.577], ["M6", 97.074, 104.577], ["M6", 113.274, 104.577], ["M6", 129.474, 104.577], ["M6", 145.674, 104.577], ["M6", 161.874, 104.577], ["M6", 178.074, 104.577],
  ["M6", 16.074, 109.977], ["M6", 32.274, 109.977], ["M6", 48.474, 109.977], ["M6", 64.674, 109.977], ["M6", 80.874, 109.977], ["M6", 97.074, 109.977], ["M6", 113.274, 109.977], ["M6", 129.474, 109.977], ["M6", 145.674, 109.977], ["M6", 161.874, 109.977], ["M6", 178.074, 109.977],
  ["M6", 16.074, 115.377], ["M6", 32.274, 115.377], ["M6", 48.474, 115.377], ["M6", 64.674, 115.377], ["M6", 80.874, 115.377], ["M6", 97.074, 115.377], ["M6", 113.274, 115.377], ["M6", 129.474, 115.377], ["M6", 145.674, 115.377], ["M6", 161.874, 115.377], ["M6", 178.074, 115.377],
  ["M6", 16.074, 120.777], ["M6", 32.274, 120.777], ["M6", 48.474, 120.777], ["M6", 64.674, 120.777], ["M6", 80.874, 120.777], ["M6", 97.074, 120.777], ["M6", 113.274, 120.777], ["M6", 129.474, 120.777], ["M6", 145.674, 120.777], ["M6", 161.874, 120.777], ["M6", 178.074, 120.777],
  ["M6", 16.074, 126.177], ["M6", 32.274, 126.177], ["M6", 48.474, 126.177], ["M6", 64.674, 126.177], ["M6", 80.874, 126.177], ["M6", 97.074, 126.177], ["M6", 113.274, 126.177], ["M6", 129.474, 126.177], ["M6", 145.674, 126.177], ["M6", 161.874, 126.177], ["M6", 178.074, 126.177],
  ["M6", 16.074, 131.577], ["M6", 32.274, 131.577], ["M6", 48.474, 131.577], ["M6", 64.674, 131.577], ["M6", 80.874, 131.577], ["M6", 97.074, 131.577], ["M6", 113.274, 131.577], ["M6", 129.474, 131.577], ["M6", 145.674, 131.577], ["M6", 161.874, 131.577], ["M6", 178.074, 131.577],
  ["M6", 16.074, 136.977], ["M6", 32.274, 136.977], ["M6", 48.474, 136.977], ["M6", 64.674, 136.977], ["M6", 80.874, 136.977], ["M6", 97.074, 136.977], ["M6", 113.274, 136.977], ["M6", 129.474, 136.977], ["M6", 145.674, 136.977], ["M6", 161.874, 136.977], ["M6", 178.074, 136.977],
  ["M6", 16.074, 142.377], ["M6", 32.274, 142.377], ["M6", 48.474, 142.377], ["M6", 64.674, 142.377], ["M6", 80.874, 142.377], ["M6", 97.074, 142.377], ["M6", 113.274, 142.377], ["M6", 129.474, 142.377], ["M6", 145.674, 142.377], ["M6", 161.874, 142.377], ["M6", 178.074, 142.377],
  ["M6", 16.074, 147.777], ["M6", 32.274, 147.777], ["M6", 48.474, 147.777], ["M6", 64.674, 147.777], ["M6", 80.874, 147.777], ["M6", 97.074, 147.777], ["M6", 113.274, 147.777], ["M6", 129.474, 147.777], ["M6", 145.674, 147.777], ["M6", 161.874, 147.777], ["M6", 178.074, 147.777],
  ["M6", 16.074, 153.177], ["M6", 32.274, 153.177], ["M6", 48.474, 153.177], ["M6", 64.674, 153.177], ["M6", 80.874, 153.177], ["M6", 97.074, 153.177], ["M6", 113.274, 153.177], ["M6", 129.474, 153.177], ["M6", 145.674, 153.177], ["M6", 161.874, 153.177], ["M6", 178.074, 153.177],
  ["M6", 16.074, 158.577], ["M6", 32.274, 158.577], ["M6", 48.474, 158.577], ["M6", 64.674, 158.577], ["M6", 80.874, 158.577], ["M6", 97.074, 158.577], ["M6", 113.274, 158.577], ["M6", 129.474, 158.577], ["M6", 145.674, 158.577], ["M6", 161.874, 158.577], ["M6", 178.074, 158.577],
  ["M6", 16.074, 163.977], ["M6", 32.274, 163.977], ["M6", 48.474, 163.977], ["M6", 64.674, 163.977], ["M6", 80.874, 163.977], ["M6", 97.074, 163.977], ["M6", 113.274, 163.977], ["M6", 129.474, 163.977], ["M6", 145.674, 163.977], ["M6", 161.874, 163.977], ["M6", 178.074, 163.977],
  ["M6", 16.074, 169.377], ["M6", 32.274, 169.377], ["M6", 48.474, 169.377], ["M6", 64.674, 169.377], ["M6", 80.874, 169.377], ["M6", 97.074, 169.377], ["M6", 113.274, 169.377], ["M6", 129.474, 169.377], ["M6", 145.674, 169.377], ["M6", 161.874, 169.377], ["M6", 178.074, 169.377],
  ["M6", 16.074, 174.777], ["M6", 32.274, 174.777], ["M6", 48.474, 174.777], ["M6", 64.674, 174.777], ["M6", 80.874, 174.777], ["M6", 97.074, 174.777], ["M6", 113.274, 174.777], ["M6", 129.474, 174.777], ["M6", 145.674, 174.777], ["M6", 161.874, 174.777], ["M6", 178.074, 174.777],
  ["M6", 16.074, 180.177], ["M6", 32.274, 180.177], ["M6", 48.474, 180.177], ["M6", 64.674, 180.177], ["M6", 80.874, 180.177], ["M6", 97.074, 180.177], ["M6", 113.274, 180.177], ["M6", 129.474, 180.177], ["M6", 145.674, 180.177], ["M6", 161.874, 180.177], ["M6", 178.074, 180.177],
  ["M6", 16.074, 185.577], ["M6", 32.274, 185.577], ["M6", 48.474, 185.577], ["M6", 64.674, 185.577], ["M6", 80.874, 185.577], ["M6", 97.074, 185.577], ["M6", 113.274, 185.577], ["M6", 129.474, 185.577], ["M6", 145.674, 185.577], ["M6", 161.874, 185.577], ["M6", 178.074, 185.577],
  ["M6", 16.074, 190.977], ["M6", 32.274, 190.977], ["M6", 48.474, 190.977], ["M6", 64.674, 190.977], ["M6", 80.874, 190.977], ["M6", 97.074, 190.977], ["M6", 113.274, 190.977], ["M6", 129.474, 190.977], ["M6", 145.674, 190.977], ["M6", 161.874, 190.977], ["M6", 178.074, 190.977],
]
sources.VSS = [
  ["M6", 15.210, 1.593], ["M6", 31.410, 1.593], ["M6", 47.610, 1.593], ["M6", 63.810, 1.593], ["M6", 80.010, 1.593], ["M6", 96.210, 1.593], ["M6", 112.410, 1.593], ["M6", 128.610, 1.593], ["M6", 144.810, 1.593], ["M6", 161.010, 1.593], ["M6", 177.210, 1.593], ["M6", 193.229, 1.593],
  ["M6", 15.210, 6.993], ["M6", 31.410, 6.993], ["M6", 47.610, 6.993], ["M6", 63.810, 6.993], ["M6", 80.010, 6.993], ["M6", 96.210, 6.993], ["M6", 112.410, 6.993], ["M6", 128.610, 6.993], ["M6", 144.810, 6.993], ["M6", 161.010, 6.993], ["M6", 177.210, 6.993], ["M6", 193.229, 6.993],
  ["M6", 15.210, 12.393], ["M6", 31.410, 12.393], ["M6", 47.610, 12.393], ["M6", 63.810, 12.393], ["M6", 80.010, 12.393], ["M6", 96.210, 12.393], ["M6", 112.410, 12.393], ["M6", 128.610, 12.393], ["M6", 144.810, 12.393], ["M6", 161.010, 12.393], ["M6", 177.210, 12.393], ["M6", 193.229, 12.393],
  ["M6", 15.210, 17.793], ["M6", 31.410, 17.793], ["M6", 47.610, 17.793], ["M6", 63.810, 17.793], ["M6", 80.010, 17.793], ["M6", 96.210, 17.793], ["M6", 112.410, 17.793], ["M6", 128.610, 17.793], ["M6", 144.810, 17.793], ["M6", 161.010, 17.793], ["M6", 177.210, 17.793], ["M6", 193.229, 17.793],
  ["M6", 15.210, 23.193], ["M6", 31.410, 23.193], ["M6", 47.610, 23.193], ["M6", 63.810, 23.193], ["M6", 80.010, 23.193], ["M6", 96.210, 23.193], ["M6", 112.410, 23.193], ["M6", 128.610, 23.193], ["M6", 144.810, 23.193], ["M6", 161.010, 23.193], ["M6", 177.210, 23.193], ["M6", 193.229, 23.193],
  ["M6", 15.210, 28.593], ["M6", 31.410, 28.593], ["M6", 47.610, 28.593], ["M6", 63.810, 28.593], ["M6", 80.010, 28.593], ["M6", 96.210, 28.593], ["M6", 112.410, 28.593], ["M6", 128.610, 28.593], ["M6", 144.810, 28.593], ["M6", 161.010, 28.593], ["M6", 177.210, 28.593], ["M6", 193.229, 28.593],
  ["M6", 15.210, 33.993], ["M6", 31.410, 33.993], ["M6", 47.610, 33.993], ["M6", 63.810, 33.993], ["M6", 80.010, 33.993], ["M6", 96.210, 33.993], ["M6", 112.410, 33.993], ["M6", 128.610, 33.993], ["M6", 144.810, 33.993], ["M6", 161.010, 33.993], ["M6", 177.210, 33.993], ["M6", 193.229, 33.993],
  ["M6", 15.210, 39.393], ["M6", 31.410, 39.393], ["M6", 47.610, 39.393], ["M6", 63.810, 39.393], ["M6", 80.010, 39.393], ["M6", 96.210, 39.393], ["M6", 112.410, 39.393], ["M6", 128.610, 39.393], ["M6", 144.810, 39.393], ["M6", 161.010, 39.393], ["M6", 177.210, 39.393], ["M6", 193.229, 39.393],
  ["M6", 15.210, 44.793], ["M6", 31.410, 44.793], ["M6", 47.610, 44.793], ["M6", 63.810, 44.793], ["M6", 80.010, 44.793], ["M6", 96.210, 44.793], ["M6", 112.410, 44.793], ["M6", 128.610, 44.793], ["M6", 144.810, 44.793], ["M6", 161.010, 44.793], ["M6", 177.210, 44.793], ["M6", 193.229, 44.793],
  ["M6", 15.210, 50.193], ["M6", 31.410, 50.193], ["M6", 47.610, 50.193], ["M6", 63.810, 50.193], ["M6", 80.010, 50.193], ["M6", 96.210, 50.193], ["M6", 112.410, 50.193], ["M6", 128.610, 50.193], ["M6", 144.810, 50.193], ["M6", 161.010, 50.193], ["M6", 177.210, 50.193], ["M6", 193.229, 50.193],
  ["M6", 15.210, 55.593], ["M6", 31.410, 55.593], ["M6", 47.610, 55.593], ["M6", 63.810, 55.593], ["M6", 80.010, 55.593], ["M6", 96.210, 55.593], ["M6", 112.410, 55.593], ["M6", 128.610, 55.593], ["M6", 144.810, 55.593], ["M6", 161.010, 55.593], ["M6", 177.210, 55.593], ["M6", 193.229, 55.593],
  ["M6", 15.210, 60.993], ["M6", 31.410, 60.993], ["M6", 47.610, 60.993], ["M6", 63.810, 60.993], ["M6", 80.010, 60.993], ["M6", 96.210, 60.993], ["M6", 112.410, 60.993], ["M6", 128.610, 60.993], ["M6", 144.810, 60.993], ["M6", 161.010, 60.993], ["M6", 177.210, 60.993], ["M6", 193.229, 60.993],
  ["M6", 15.210, 66.393], ["M6", 31.410, 66.393], ["M6", 47.610, 66.393], ["M6", 63.810, 66.393], ["M6", 80.010, 66.393], ["M6", 96.210, 66.393], ["M6", 112.410, 66.393], ["M6", 128.610, 66.393], ["M6", 144.810, 66.393], ["M6", 161.010, 66.393], ["M6", 177.210, 66.393], ["M6", 193.229, 66.393],
  ["M6", 15.210, 71.793], ["M6", 31.410, 71.793], ["M6", 47.610, 71.793], ["M6", 63.810, 71.793], ["M6", 80.010, 71.793], ["M6", 96.210, 71.793], ["M6", 112.410, 71.793], ["M6", 128.610, 71.793], ["M6", 144.810, 71.793], ["M6", 161.010, 71.793], ["M6", 177.210, 71.793], ["M6", 193.229, 71.793],
  ["M6", 15.210, 77.193], ["M6", 31.410, 77.193], ["M6", 47.610, 77.193], ["M6", 63.810, 77.193], ["M6", 80.010, 77.193], ["M6", 96.210, 77.193], ["M6", 112.410, 77.193], ["M6", 128.610, 77.193], ["M6", 144.810, 77.193], ["M6", 161.010, 77.193], ["M6", 177.210, 77.193], ["M6", 193.229, 77.193],
  ["M6", 15.210, 82.593], ["M6", 31.410, 82.593], ["M6", 47.610, 82.593], ["M6", 63.810, 82.593], ["M6", 80.010, 82.593], ["M6", 96.210, 82.593], ["M6", 112.410, 82.593], ["M6", 128.610, 82.593], ["M6", 144.810, 82.593], ["M6", 161.010, 82.593], ["M6", 177.210, 82.593], ["M6", 193.229, 82.593],
  ["M6", 15.210, 87.993], ["M6", 31.410, 87.993], ["M6", 47.610, 87.993], ["M6", 63.810, 87.993], ["M6", 80.010, 87.993], ["M6", 96.210, 87.993], ["M6", 112.410, 87.993], ["M6", 128.610, 87.993], ["M6", 144.810, 87.993], ["M6", 161.010, 87.993], ["M6", 177.210, 87.993], ["M6", 193.229, 87.993],
  ["M6", 15.210, 93.393], ["M6", 31.410, 93.393], ["M6", 47.610, 93.393], ["M6", 63.810, 93.393], ["M6", 80.010, 93.393], ["M6", 96.210, 93.393], ["M6", 112.410, 93.393], ["M6", 128.610, 93.393], ["M6", 144.810, 93.393], ["M6", 161.010, 93.393], ["M6", 177.210, 93.393], ["M6", 193.229, 93.393],
  ["M6", 15.210, 98.793], ["M6", 31.410, 98.793], ["M6", 47.610, 98.793], ["M6", 63.810, 98.793], ["M6", 80.010, 98.793], ["M6", 96.210, 98.793], ["M6", 112.410, 98.793], ["M6", 128.610, 98.793], ["M6", 144.810, 98.793], ["M6", 161.010, 98.793], ["M6", 177.210, 98.793], ["M6", 193.229, 98.793],
  ["M6", 15.210, 104.193], ["M6", 31.410, 104.193], ["M6", 47.610, 104.193], ["M6", 63.810, 104.193], ["M6", 80.010, 104.193], ["M6", 96.210, 104.193], ["M6", 112.410, 104.193], ["M6", 128.610, 104.193], ["M6", 144.810, 104.193], ["M6", 161.010, 104.193], ["M6", 177.210, 104.193], ["M6", 193.229, 104.193],
  ["M6", 15.210, 109.593], ["M6", 31.410, 109.593], ["M6", 47.610, 109.593], ["M6", 63.810, 109.593], ["M6", 80.010, 109.593], ["M6", 96.210, 109.593], ["M6", 112.410, 109.593], ["M6", 128.610, 109.593], ["M6", 144.810, 109.593], ["M6", 161.010, 109.593], ["M6", 177.210, 109.593], ["M6", 193.229, 109.593],
  ["M6", 15.210, 114.993], ["M6", 31.410, 114.993], ["M6", 47.610, 114.993], ["M6", 63.810, 114.993], ["M6", 80.010, 114.993], ["M6", 96.210, 114.993], ["M6", 112.410, 114.993], ["M6", 128.610, 114.993], ["M6", 144.810, 114.993], ["M6", 161.010, 114.993], ["M6", 177.210, 114.993], ["M6", 193.229, 114.993],
  ["M6", 15.210, 120.393], ["M6", 31.410, 120.393], ["M6", 47.610, 120.393], ["M6", 63.810, 120.393], ["M6", 80.010, 120.393], ["M6", 96.210, 120.393], ["M6", 112.410, 120.393], ["M6", 128.610, 120.393], ["M6", 144.810, 120.393], ["M6", 161.010, 120.393], ["M6", 177.210, 120.393], ["M6", 193.229, 120.393],
  ["M6", 15.210, 125.793], ["M6", 31.410, 125.793], ["M6", 47.610, 125.793], ["M6", 63.810, 125.793], ["M6", 80.010, 125.793], ["M6", 96.210, 125.793], ["M6", 112.410, 125.793], ["M6", 128.610, 125.793], ["M6", 144.810, 125.793], ["M6", 161.010, 125.793], ["M6", 177.210, 125.793], ["M6", 193.229, 125.793],
  ["M6", 15.210, 131.193], ["M6", 31.410, 131.193], ["M6", 47.610, 131.193], ["M6", 63.810, 131.193], ["M6", 80.010, 131.193], ["M6", 96.210, 131.193], ["M6", 112.410, 131.193], ["M6", 128.610, 131.193], ["M6", 144.810, 131.193], ["M6", 161.010, 131.193], ["M6", 177.210, 131.193], ["M6", 193.229, 131.193],
  ["M6", 15.210, 136.593], ["M6", 31.410, 136.593], ["M6", 47.610, 136.593], ["M6", 63.810, 136.593], ["M6", 80.010, 136.593], ["M6", 96.210, 136.593], ["M6", 112.410, 136.593], ["M6", 128.610, 136.593], ["M6", 144.810, 136.593], ["M6", 161.010, 136.593], ["M6", 177.210, 136.593], ["M6", 193.229, 136.593],
  ["M6", 15.210, 141.993], ["M6", 31.410, 141.993], ["M6", 47.610, 141.993], ["M6", 63.810, 141.993], ["M6", 80.010, 141.993], ["M6", 96.210, 141.993], ["M6", 112.410, 141.993], ["M6", 128.610, 141.993], ["M6", 144.810, 141.993], ["M6", 161.010, 141.993], ["M6", 177.210, 141.993], ["M6", 193.229, 141.993],
  ["M6", 15.210, 147.393], ["M6", 31.410, 147.393], ["M6", 47.610, 147.393], ["M6", 63.810, 147.393], ["M6", 80.010, 147.393], ["M6", 96.210, 147.393], ["M6", 112.410, 147.393], ["M6", 128.610, 147.393], ["M6", 144.810, 147.393], ["M6", 161.010, 147.393], ["M6", 177.210, 147.393], ["M6", 193.229, 147.393],
  ["M6", 15.210, 152.793], ["M6", 31.410, 152.793], ["M6", 47.610, 152.793], ["M6", 63.810, 152.793], ["M6", 80.010, 152.793], ["M6", 96.210, 152.793], ["M6", 112.410, 152.793], ["M6", 128.610, 152.793], ["M6", 144.810, 152.793], ["M6", 161.010, 152.793], ["M6", 177.210, 152.793], ["M6", 193.229, 152.793],
  ["M6", 15.210, 158.193], ["M6", 31.410, 158.193], ["M6", 47.610, 158.193], ["M6", 63.810, 158.193], ["M6", 80.010, 158.193], ["M6", 96.210, 158.193], ["M6", 112.410, 158.193], ["M6", 128.610, 158.193], ["M6", 144.810, 158.193], ["M6", 161.010, 158.193], ["M6", 177.210, 158.193], ["M6", 193.229, 158.193],
  ["M6", 15.210, 163.593], ["M6", 31.410, 163.593], ["M6", 47.610, 163.593], ["M6", 63.810, 163.593], ["M6", 80.010, 163.593], ["M6", 96.210, 163.593], ["M6", 112.410, 163.593], ["M6", 128.610, 163.593], ["M6", 144.810, 163.593], ["M6", 161.010, 163.593], ["M6", 177.210, 163.593], ["M6", 193.229, 163.593],
  ["M6", 15.210, 168.993], ["M6", 31.410, 168.993], ["M6", 47.610, 168.993], ["M6", 63.810, 168.993], ["M6", 80.010, 168.993], ["M6", 96.210, 168.993], ["M6", 112.410, 168.993], ["M6", 128.610, 168.993], ["M6", 144.810, 168.993], ["M6", 161.010, 168.993], ["M6", 177.210, 168.993], ["M6", 193.229, 168.993],
  ["M6", 15.210, 174.393], ["M6", 31.410, 174.393], ["M6", 47.610, 174.393], ["M6", 63.810, 174.393], ["M6", 80.010, 174.393], ["M6", 96.210, 174.393], ["M6", 112.410, 174.393], ["M6", 128.610, 174.393], ["M6", 144.810, 174.393], ["M6", 161.010, 174.393], ["M6", 177.210, 174.393], ["M6", 193.229, 174.393],
  ["M6", 15.210, 179.793], ["M6", 31.410, 179.793], ["M6", 47.610, 179.793], ["M6", 63.810, 179.793], ["M6", 80.010, 179.793], ["M6", 96.210, 179.793], ["M6", 112.410, 179.793], ["M6", 128.610, 179.793], ["M6", 144.810, 179.793], ["M6", 161.010, 179.793], ["M6", 177.210, 179.793], ["M6", 193.229, 179.793],
  ["M6", 15.210, 185.193], ["M6", 31.410, 185.193], ["M6", 47.610, 185.193], ["M6", 63.810, 185.193], ["M6", 80.010, 185.193], ["M6", 96.210, 185.193], ["M6", 112.410, 185.193], ["M6", 128.610, 185.193], ["M6", 144.810, 185.193], ["M6", 161.010, 185.193], ["M6", 177.210, 185.193], ["M6", 193.229, 185.193],
  ["M6", 15.210, 190.593], ["M6", 31.410, 190.593], ["M6", 47.610, 190.593], ["M6", 63.810, 190.593], ["M6", 80.010, 190.593], ["M6", 96.210, 190.593], ["M6", 112.410, 190.593], ["M6", 128.610, 190.593], ["M6", 144.810, 190.593], ["M6", 161.010, 190.593], ["M6", 177.210, 190.593], ["M6", 193.229, 190.593],
]
