#!/usr/bin/env bash
# ============================================================================
# latency.sh : bank read to egress latency of the top netlist
# ============================================================================
#
# Usage: scripts/latency.sh [--self-test] [PARTITION_NETLIST [TOP_NETLIST]]
#
# One empty tile is drained through the final netlists in Icarus.
# --self-test expects latencies that the design does not have and must fail.

CHECK=latency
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

out=build/own/latency
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# L_DRAIN (interface specification, section 7.1) and the limit on a pixel's
# centre read to its egress beat (section 5.5)
l_drain=31
centre_limit=20
if [[ $self_test == 1 ]]; then
  l_drain=30
  centre_limit=10
  echo "$CHECK: self-test: expecting L_DRAIN $l_drain and at most $centre_limit cycles"
fi

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

models=$(cell_models "$out" "$PARTITION_NETLIST" "$TOP_NETLIST")

echo "$CHECK: iverilog latency_tb with $TOP_NETLIST $PARTITION_NETLIST"
if ! timeout "$BUILD_TIMEOUT" iverilog -g2012 -s latency_tb -o "$out/sim.vvp" \
    tb/gate/latency_tb.sv $models "$TOP_NETLIST" "$PARTITION_NETLIST" >"$out/build.log" 2>&1; then
  grep -v 'sorry: ifnone\|Timing checks are not supported' "$out/build.log" | tail -n 20
  fail "iverilog failed or timed out (see $out/build.log)"
fi

echo "$CHECK: vvp $out/sim.vvp +l_drain=$l_drain +centre_limit=$centre_limit"
if ! timeout "$RUN_TIMEOUT" vvp -n "$out/sim.vvp" +l_drain=$l_drain +centre_limit=$centre_limit \
    >"$out/sim.log" 2>&1; then
  tail -n 20 "$out/sim.log"
  fail "simulation crashed or timed out (see $out/sim.log)"
fi
grep '^FIGURE\|^LATENCY' "$out/sim.log" | grep -v '^LATENCY \(PASS\|FAIL\)$' | sed "s/^LATENCY/$CHECK:/" || true

echo "$CHECK: run time $((SECONDS - start)) s"
grep -q '^LATENCY PASS' "$out/sim.log" || fail "latency differs from the specification"
echo "$CHECK: PASS"
