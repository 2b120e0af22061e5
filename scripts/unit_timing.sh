#!/usr/bin/env bash
# ============================================================================
# unit_timing.sh : quick SS setup estimate of one RTL module
# ============================================================================
#
# Usage: [PARAMS="NAME=VALUE ..."] [ABC_AREA=0] scripts/unit_timing.sh MODULE [FILES...]
#
# The estimate has no wires, scan or clock tree, so a path needs margin here
# to close after layout.

set -euo pipefail

fail() {
  echo "unit_timing: $*" >&2
  exit 1
}

[[ $# -ge 1 ]] || fail "usage: scripts/unit_timing.sh MODULE [FILES...]"

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"

for tool in yosys sta gzip; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_lib=$flow_home/platforms/asap7/lib/NLDM
[[ -d $kit_lib ]] || fail "ASAP7 Liberty not found under $kit_lib"

module=$1
shift

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

package=rtl/dpr_pkg.sv
[[ -f $package ]] || fail "$package is missing"
files=("$package")
if [[ $# -gt 0 ]]; then
  sources=("$@")
else
  sources=(rtl/*.sv)
fi
for file in "${sources[@]}"; do
  [[ -f $file ]] || fail "$file not found"
  [[ $file -ef $package ]] || files+=("$file")
done

# ----------------------------------------------------------------------------
# Uncompressed SS Liberty
# ----------------------------------------------------------------------------

lib_dir=build/unit_timing/lib
mkdir -p "$lib_dir"

unpack() {
  local source=$1
  local target=$lib_dir/$(basename "${source%.gz}")
  if [[ ! -s $target ]]; then
    if [[ $source == *.gz ]]; then
      gzip -dc "$source" >"$target.$$"
    else
      cp "$source" "$target.$$"
    fi
    mv "$target.$$" "$target"
  fi
  echo "$target"
}

logic_libs=()
for flavor in RVT LVT SLVT; do
  for family in AO_${flavor}_SS_nldm_211120.lib.gz INVBUF_${flavor}_SS_nldm_220122.lib.gz \
                OA_${flavor}_SS_nldm_211120.lib.gz SIMPLE_${flavor}_SS_nldm_211120.lib.gz; do
    logic_libs+=("$(unpack "$kit_lib/asap7sc7p5t_$family")")
  done
done

# Flops come from RVT alone, as in the flow, where RVT is the primary flavor.
flop_lib=$(unpack "$kit_lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
logic_libs=("$flop_lib" "${logic_libs[@]}")

macro_libs=()
for macro in fakeram_256x64 fakeregfile_128x64; do
  macro_libs+=("$(unpack "$kit_lib/$macro.lib")")
done

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

out=build/unit_timing/$module
rm -rf "$out"
mkdir -p "$out"

# The flow maps with ABC_AREA = 1, whose script still maps for delay.
abc_script=$flow_home/scripts/abc_area.script
[[ ${ABC_AREA:-1} == 0 ]] && abc_script=$flow_home/scripts/abc_speed.script

export FLOW_HOME=$flow_home
export UNIT_TOP=$module
export UNIT_OUT=$out
export UNIT_PERIOD_PS=943
export UNIT_FILES="${files[*]}"
export UNIT_PARAMS=${PARAMS:-}
export UNIT_LOGIC_LIBS="${logic_libs[*]}"
export UNIT_FLOP_LIB=$flop_lib
export UNIT_MACRO_LIBS="${macro_libs[*]}"
export UNIT_ABC_SCRIPT=$abc_script

start=$SECONDS
echo "unit_timing: synthesizing $module from ${files[*]}"
if ! yosys -q -l "$out/yosys.log" -c scripts/unit_timing_synth.tcl >/dev/null; then
  grep -E -m 20 'ERROR|Error|error:' "$out/yosys.log" >&2 || tail -n 20 "$out/yosys.log" >&2
  fail "synthesis failed, see $out/yosys.log"
fi

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

echo "unit_timing: timing $module ($((SECONDS - start)) s so far)"
if ! sta -no_init -no_splash -threads 1 -exit scripts/unit_timing_sta.tcl >"$out/sta.log" 2>&1; then
  grep -v 'Warning 1212' "$out/sta.log" | tail -n 20 >&2
  fail "timing failed, see $out/sta.log"
fi

# Output-pin timing groups in the kit's SIMPLE libraries (1212) are harmless.
grep -v 'Warning 1212' "$out/sta.log" >"$out/report.txt" || true
if grep -E '^(Error|Warning)' "$out/report.txt" >&2; then
  fail "timing reported warnings, see $out/report.txt"
fi

sed -n '/^Module/,/^==== Worst paths from inputs/p' "$out/report.txt" | sed '$d'
echo "unit_timing: done in $((SECONDS - start)) s, full report in $out/report.txt"
