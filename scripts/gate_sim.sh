# ============================================================================
# gate_sim.sh : shared setup of the gate-level simulation checks
# ============================================================================
#
# Sourced by scan_shift.sh, four_state.sh and latency.sh after they set
# CHECK to their own name.

set -euo pipefail
shopt -s inherit_errexit

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$ROOT"

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT_MODELS=$FLOW_HOME/platforms/asap7/verilog/stdcell

PARTITION_NETLIST=${PARTITION_NETLIST:-build/flow/dpr_partition/results/6_final.v}
TOP_NETLIST=${TOP_NETLIST:-build/flow/mastic_dpr/results/6_final.v}
PARTITION_CHAINS=${PARTITION_CHAINS:-build/flow/dpr_partition/reports/scan_chains.txt}
TOP_CHAINS=${TOP_CHAINS:-build/flow/mastic_dpr/reports/scan_chains.txt}

# Two simulator threads at most, and a limit on every tool run
SIM_THREADS=${SIM_THREADS:-2}
BUILD_TIMEOUT=${BUILD_TIMEOUT:-3600}
RUN_TIMEOUT=${RUN_TIMEOUT:-1800}

fail() {
  echo "$CHECK: FAIL: $*" >&2
  exit 1
}

require_file() {
  local file
  for file in "$@"; do
    [[ -s $file ]] || fail "$file does not exist or is empty"
  done
}

require_tool() {
  local tool
  for tool in "$@"; do
    command -v "$tool" >/dev/null || fail "$tool is not on PATH"
  done
}

# Combinational kit models, used where they lie. Flops, latches and clock
# gates come from tb/gate/sequential_cells.sv.
kit_files() {
  local group files
  for group in AO OA SIMPLE INVBUF; do
    files=("$KIT_MODELS"/asap7sc7p5t_${group}_RVT_*.v)
    [[ -f ${files[0]} ]] || fail "no kit model file for $group under $KIT_MODELS"
    echo "${files[0]}"
  done
}

# Model files for NETLIST... into OUT_DIR; prints the file list
cell_models() {
  local out_dir=$1
  shift
  local kit
  kit=$(kit_files)
  python3 scripts/kit_models.py --output "$out_dir/kit_flavors.v" \
    --models $kit tb/gate/sequential_cells.sv --netlists "$@" >&2 ||
    fail "cell models could not be written for $*"
  echo $kit tb/gate/sequential_cells.sv "$out_dir/kit_flavors.v" \
    tb/dpr_fault_pkg.sv tb/fakeram_256x64.sv tb/fakeregfile_128x64.sv
}

# Verilator build: verilate OUT_DIR TOP FILE...
verilate() {
  local out_dir=$1
  local top=$2
  shift 2
  echo "$CHECK: verilator $top in $out_dir" >&2
  if ! timeout "$BUILD_TIMEOUT" verilator --binary --timing -j "$SIM_THREADS" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
      --top-module "$top" -Mdir "$out_dir/obj" -o sim "$@" >"$out_dir/build.log" 2>&1; then
    tail -n 20 "$out_dir/build.log" >&2
    fail "verilator build of $top failed or timed out (see $out_dir/build.log)"
  fi
}
