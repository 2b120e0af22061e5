#!/usr/bin/env bash
# ============================================================================
# four_state.sh : unknown control outputs after reset, Icarus
# ============================================================================
#
# Usage: scripts/four_state.sh [--self-test] [PARTITION_NETLIST [TOP_NETLIST]]
#
# Every flop starts at X. --self-test writes X into the flop behind a
# control output of each level after reset and must fail.

CHECK=four_state
source "$(dirname "${BASH_SOURCE[0]}")/gate_sim.sh"

self_test=0
if [[ ${1:-} == --self-test ]]; then
  self_test=1
  shift
fi
PARTITION_NETLIST=${1:-$PARTITION_NETLIST}
TOP_NETLIST=${2:-$TOP_NETLIST}

require_tool python3 iverilog vvp timeout
require_file "$PARTITION_NETLIST" "$TOP_NETLIST"

out=build/own/four_state
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS
models=$(cell_models "$out" "$PARTITION_NETLIST" "$TOP_NETLIST")

failures=0

# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------

# Self-test target: the scan flop whose name matches PATTERN in NETLIST
force_file() {
  local dir=$1
  local netlist=$2
  local pattern=$3
  local flop
  flop=$(grep -oE "^ *SDFH\w+ \\\\$pattern " "$netlist" | head -n 1 | awk '{print $2}')
  [[ -n $flop ]] || fail "self-test: no flop matching $pattern in $netlist"
  echo "$CHECK: self-test: X into $flop after reset" >&2
  printf '`define FORCE_UNKNOWN dut.%s .QN\n' "$flop" >"$dir/force_unknown.svh"
  echo "$dir/force_unknown.svh"
}

# run_level NAME TESTBENCH SELF_TEST_PATTERN NETLIST...
run_level() {
  local name=$1
  local bench=$2
  local pattern=$3
  shift 3
  local dir=$out/$name
  mkdir -p "$dir"
  local extra=()
  local force
  if [[ $self_test == 1 ]]; then
    force=$(force_file "$dir" "$1" "$pattern")
    extra=("$force")
  fi

  echo "$CHECK: $name: iverilog $bench with $*"
  if ! timeout "$BUILD_TIMEOUT" iverilog -g2012 -s "$bench" -o "$dir/sim.vvp" \
      "${extra[@]}" "tb/gate/$bench.sv" $models "$@" >"$dir/build.log" 2>&1; then
    grep -v 'sorry: ifnone\|Timing checks are not supported' "$dir/build.log" | tail -n 20
    echo "$CHECK: $name: iverilog failed or timed out"
    failures=$((failures + 1))
    return
  fi

  echo "$CHECK: $name: vvp $dir/sim.vvp"
  if ! timeout "$RUN_TIMEOUT" vvp -n "$dir/sim.vvp" >"$dir/sim.log" 2>&1; then
    tail -n 20 "$dir/sim.log"
    echo "$CHECK: $name: simulation crashed or timed out"
    failures=$((failures + 1))
    return
  fi
  grep '^FOUR-STATE' "$dir/sim.log" | sed "s/^FOUR-STATE/$CHECK: $name:/" || true
  grep -q '^FOUR-STATE PASS' "$dir/sim.log" || failures=$((failures + 1))
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

run_level dpr_partition four_state_partition_tb 'pix_valid\S*' "$PARTITION_NETLIST"
run_level mastic_dpr four_state_top_tb 'u_egress[./]tvalid_q\S*' "$TOP_NETLIST" "$PARTITION_NETLIST"

echo "$CHECK: run time $((SECONDS - start)) s"
[[ $failures -eq 0 ]] || fail "$failures of 2 levels failed"
echo "$CHECK: PASS"
