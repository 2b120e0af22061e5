#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : shift simulation through every scan chain
# ============================================================================
#
# Usage: scripts/scan_shift.sh [--self-test] [PARTITION_NETLIST [TOP_NETLIST]]
#
# The netlists default to the final ones of both levels, and the stitch
# reports to PARTITION_CHAINS and TOP_CHAINS. --self-test cuts one link of a
# partition chain and must fail.

CHECK=scan_shift
source "$(dirname "${BASH_SOURCE[0]}")/gate_sim.sh"

self_test=0
if [[ ${1:-} == --self-test ]]; then
  self_test=1
  shift
fi
PARTITION_NETLIST=${1:-$PARTITION_NETLIST}
TOP_NETLIST=${2:-$TOP_NETLIST}

require_tool python3 verilator timeout
require_file "$PARTITION_NETLIST" "$PARTITION_CHAINS"
[[ $self_test == 1 ]] || require_file "$TOP_NETLIST" "$TOP_CHAINS"

out=build/own/scan_shift
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# ----------------------------------------------------------------------------
# One level: trace, build, shift
# ----------------------------------------------------------------------------

failures=0

# shift_level NAME MODULE REPORT NETLIST... [-- BLOCK_ARGS...]
shift_level() {
  local name=$1
  local module=$2
  local report=$3
  shift 3
  local netlists=()
  while [[ $# -gt 0 && $1 != -- ]]; do
    netlists+=("$1")
    shift
  done
  [[ ${1:-} == -- ]] && shift
  local dir=$out/$name
  mkdir -p "$dir"

  echo "$CHECK: $name: chains of ${netlists[0]} against $report"
  if ! python3 scripts/scan_chains.py --netlist "${netlists[0]}" --report "$report" \
      --top "$module" --kit "$KIT_MODELS" --out "$dir" "$@"; then
    echo "$CHECK: $name: chain trace FAILED"
    failures=$((failures + 1))
    return
  fi
  simulate "$name" "$dir" "${netlists[@]}"
}

# simulate NAME DIR NETLIST...
simulate() {
  local name=$1
  local dir=$2
  shift 2
  local models
  models=$(cell_models "$dir" "$@")
  verilate "$dir" scan_shift_tb "$dir/scan_shift_tb.sv" $models "$@"

  echo "$CHECK: $name: $dir/obj/sim"
  if ! timeout "$RUN_TIMEOUT" "$dir/obj/sim" >"$dir/sim.log" 2>&1; then
    tail -n 20 "$dir/sim.log"
    echo "$CHECK: $name: simulation crashed or timed out"
    failures=$((failures + 1))
    return
  fi
  grep '^CHAIN ' "$dir/sim.log" | sed "s/^/$CHECK: $name: /" || true

  local chains passed
  chains=$(python3 -c "import json,sys; print(len(json.load(open(sys.argv[1]))['chains']))" "$dir/chains.json")
  passed=$(grep -c '^CHAIN [0-9]* length [0-9]* PASS$' "$dir/sim.log" || true)
  if ! grep -q '^SHIFT DONE' "$dir/sim.log" || [[ $passed -ne $chains ]]; then
    echo "$CHECK: $name: $passed of $chains chains shift correctly"
    failures=$((failures + 1))
  fi
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

if [[ $self_test == 0 ]]; then
  shift_level dpr_partition dpr_partition "$PARTITION_CHAINS" "$PARTITION_NETLIST"

  # The top's chains run on through the partition's own chains
  shift_level mastic_dpr mastic_dpr "$TOP_CHAINS" "$TOP_NETLIST" "$PARTITION_NETLIST" \
    -- --block "dpr_partition=$out/dpr_partition/chains.json"
else
  # Expected bits come from the intact netlist, the simulation runs on a
  # copy with the middle link of chain 3 tied low. Both the trace and the
  # shift must catch it.
  dir=$out/self_test
  mkdir -p "$dir"
  python3 scripts/scan_chains.py --netlist "$PARTITION_NETLIST" --report "$PARTITION_CHAINS" \
    --top dpr_partition --kit "$KIT_MODELS" --out "$dir" >/dev/null ||
    fail "the intact partition netlist does not trace"
  python3 scripts/scan_chains.py --netlist "$PARTITION_NETLIST" --report "$PARTITION_CHAINS" \
    --top dpr_partition --kit "$KIT_MODELS" --out "$dir/cut" \
    --cut 3 --cut-netlist "$dir/cut.v" | tail -n 1

  echo "$CHECK: self-test: chains of $dir/cut.v against $PARTITION_CHAINS"
  if python3 scripts/scan_chains.py --netlist "$dir/cut.v" --report "$PARTITION_CHAINS" \
      --top dpr_partition --kit "$KIT_MODELS" --out "$dir/cut" --trace-only >/dev/null; then
    echo "$CHECK: self-test: the cut link was not seen by the trace"
  else
    echo "$CHECK: self-test: chain trace FAILED"
    failures=$((failures + 1))
  fi
  simulate self_test "$dir" "$dir/cut.v"
fi

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

echo "$CHECK: run time $((SECONDS - start)) s"
[[ $failures -eq 0 ]] || fail "$failures failures"
echo "$CHECK: PASS"
