#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat setup and hold of the whole block
# ============================================================================
#
# Usage: scripts/flat_timing.sh [--from views|placed] [--self-test]
#
# --from placed reads copies of the placed databases left in
# build/own/metrics/dev/LEVEL/3_place.odb, with estimated parasitics and
# ideal clocks. It serves development only and never passes.

set -euo pipefail

fail() {
  echo "flat_timing: $*" >&2
  exit 1
}

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"

source_kind=views
self_test=0
while [[ $# -gt 0 ]]; do
  case $1 in
    --from)      source_kind=${2:-}; shift 2 ;;
    --self-test) self_test=1; shift ;;
    *)           fail "unknown argument $1" ;;
  esac
done

for tool in sta openroad timeout perl; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

flow_home=${FLOW_HOME:-/opt/orfs/flow}
out=build/own/metrics/flat_timing
threads=2
session_limit=${FLAT_TIMEOUT:-5400}

# Limits
unconstrained_allowed=0
unannotated_allowed=0
arrival_window_ps=30

need() {
  local file
  for file in "$@"; do
    [[ -s $file ]] || fail "$file is missing or empty"
  done
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

kit_lib=$flow_home/platforms/asap7/lib/NLDM
mended_lib=build/own/metrics/lib
flavors=(RVT LVT SLVT)

# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1,
# because the condition on its falling arc then disables the default arc.
# The SEQ copies drop that condition, so that the registers behind the
# clock gates are timed in shift mode too.
mend_seq() {
  local corner=$1 flavor source target
  mkdir -p "$mended_lib"
  for flavor in "${flavors[@]}"; do
    source=$kit_lib/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
    target=$mended_lib/$(basename "$source")
    need "$source"
    [[ -s $target && $target -nt $source ]] && continue
    perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$1/g' "$source" >"$target.tmp"
    cmp -s "$source" "$target.tmp" && fail "$source has no ICG arc to mend; check the kit's clock gates"
    mv "$target.tmp" "$target"
  done
}

libs_of() {
  local corner=$1 flavor family
  for flavor in "${flavors[@]}"; do
    for family in AO_${flavor}_${corner}_nldm_211120.lib.gz INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
                  OA_${flavor}_${corner}_nldm_211120.lib.gz SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz; do
      echo "$kit_lib/asap7sc7p5t_$family"
    done
    echo "$mended_lib/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib"
  done
  # The macros have a typical view only, read at both corners and derated.
  echo build/views/lib/fakeram_256x64.lib
  echo build/views/lib/fakeregfile_128x64.lib
}

mend_seq SS
mend_seq FF

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

case $source_kind in
  views)
    top_netlist=build/views/mastic_dpr/mastic_dpr.v
    part_netlist=build/views/dpr_partition/dpr_partition.v
    top_spef=build/views/mastic_dpr/mastic_dpr.spef
    part_spef=build/views/dpr_partition/dpr_partition.spef
    tree=1
    need "$top_netlist" "$part_netlist" "$top_spef" "$part_spef"
    # ORFS extracts once with the kit's single rule set, so one SPEF per
    # level serves both corners, as it does in signoff's own runs.
    echo "flat_timing: one SPEF per level, read at both corners (ASAP7 has one extraction rule set)"
    ;;
  placed)
    dev=build/own/metrics/dev
    top_netlist=$dev/mastic_dpr/3_place.v
    part_netlist=$dev/dpr_partition/3_place.v
    top_spef=$dev/mastic_dpr/3_place.spef
    part_spef=$dev/dpr_partition/3_place.spef
    tree=0
    need "$dev/mastic_dpr/3_place.odb" "$dev/dpr_partition/3_place.odb"
    need $(libs_of SS)

    # Netlist without physical-only cells, and wires estimated from placement
    cat >"$dev/export.tcl" <<'EOF'
read_db $::env(FLAT_ODB)
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
source $::env(FLAT_RC)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_STEM).v
estimate_parasitics -placement -spef_file $::env(FLAT_STEM).spef
EOF
    for level in dpr_partition mastic_dpr; do
      stem=$dev/$level/3_place
      extra=()
      [[ $level == mastic_dpr ]] && extra=("$dev/dpr_partition/dpr_partition_slow.lib")
      if [[ ! -s $stem.spef || $stem.odb -nt $stem.spef ]]; then
        echo "flat_timing: writing netlist and estimated SPEF of $stem.odb"
        FLAT_ODB=$stem.odb FLAT_STEM=$stem FLAT_RC=$flow_home/platforms/asap7/setRC.tcl \
        FLAT_LIBS="$(libs_of SS) ${extra[*]}" \
          timeout "$session_limit" openroad -no_init -no_splash -threads $threads -exit "$dev/export.tcl" \
          >"$stem.export.log" 2>&1 || fail "export of $stem.odb failed, see $stem.export.log"
      fi
    done
    need "$top_netlist" "$part_netlist" "$top_spef" "$part_spef"
    echo "flat_timing: PLACED DATABASES with placement-estimated parasitics and ideal clocks;"
    echo "flat_timing: the figures below are for development, and sign-off needs the routed SPEF"
    ;;
  *)
    fail "--from takes views or placed"
    ;;
esac

# The partition copies as the top's netlist instantiates them
mapfile -t instances < <(grep -oE '^\s*dpr_partition\s+\\?[A-Za-z0-9_]+' "$top_netlist" | awk '{print $2}' | tr -d '\\' | sort)
[[ ${#instances[@]} -eq 4 ]] || fail "$top_netlist holds ${#instances[@]} dpr_partition instances, expected 4"

# A subset of modes or corners can be run while working, and never passes.
read -r -a modes <<<"${FLAT_MODES:-func shift}"
read -r -a corners <<<"${FLAT_CORNERS:-SS FF}"

# ----------------------------------------------------------------------------
# One session per mode and corner
# ----------------------------------------------------------------------------

run_session() {
  local mode=$1 corner=$2 sdc=$3 folder=$4
  mkdir -p "$folder"
  local libs
  libs=$(libs_of "$corner")
  need $libs "$sdc"
  echo "flat_timing: $mode $corner: sta on $top_netlist + ${instances[*]} of $part_netlist, $sdc"
  local status=0
  FLAT_OUT=$folder FLAT_INSTANCES="${instances[*]}" \
  FLAT_LIBS="$libs" FLAT_TOP_NETLIST=$top_netlist FLAT_PART_NETLIST=$part_netlist \
  FLAT_TOP_SPEF=$top_spef FLAT_PART_SPEF=$part_spef FLAT_SDC=$sdc FLAT_TREE=$tree \
    timeout "$session_limit" sta -no_init -no_splash -threads $threads -exit scripts/flat_timing.tcl \
    >"$folder/sta.log" 2>&1 || status=$?
  if [[ $status -eq 124 ]]; then
    echo "flat_timing: $mode $corner timed out after $session_limit s" >&2
    return 1
  fi
  if [[ $status -ne 0 ]] || ! grep -q '^RESULT done 1' "$folder/sta.log"; then
    grep -E '^Error|error' "$folder/sta.log" | head -n 5 >&2 || true
    echo "flat_timing: $mode $corner did not finish, see $folder/sta.log" >&2
    return 1
  fi
}

# A constraint that names nothing shows as a warning while the SDC is read.
sdc_misses() {
  sed -n '/^SDC BEGIN/,/^SDC END/p' "$1" | grep -E '^Warning' | grep -E 'not found|matches no|no objects' || true
}

value() {
  awk -v key="$2" '$1 == "RESULT" && $2 == key { $1 = ""; $2 = ""; sub(/^ +/, ""); print; exit }' "$1"
}

# ----------------------------------------------------------------------------
# Judgement of one session
# ----------------------------------------------------------------------------

problems=()

judge_session() {
  local mode=$1 corner=$2 folder=$3
  local log=$folder/sta.log line side wns unconstrained unannotated

  while IFS= read -r line; do
    [[ -n $line ]] && problems+=("$mode $corner: SDC names nothing: $line")
  done < <(sdc_misses "$log")

  for side in setup hold; do
    wns=$(value "$log" ${side}_wns_ps)
    [[ -n $wns ]] || { problems+=("$mode $corner: no $side slack reported"); continue; }
    awk -v slack="$wns" 'BEGIN { exit !(slack < 0) }' && problems+=("$mode $corner: $side WNS $wns ps")
  done

  unconstrained=$(value "$log" unconstrained_endpoints)
  [[ ${unconstrained:-x} =~ ^[0-9]+$ ]] || problems+=("$mode $corner: check_setup was not read")
  [[ ${unconstrained:-0} -le $unconstrained_allowed ]] \
    || problems+=("$mode $corner: $unconstrained unconstrained endpoints (see $folder/check_setup.rpt)")
  [[ $(value "$log" unclocked_registers) == 0 ]] || problems+=("$mode $corner: unclocked registers")
  [[ $(value "$log" loops) == 0 ]] || problems+=("$mode $corner: combinational loops")

  # On a built tree the port budgets must name their reference registers,
  # which flat_timing.tcl keeps among the top's own (see there).
  if [[ $tree == 1 ]] && ! grep -q '^REFERENCE ' "$log"; then
    problems+=("$mode $corner: no port budget reference was reported")
  fi

  unannotated=$(value "$log" unannotated_nets)
  [[ ${unannotated:-x} =~ ^[0-9]+$ ]] || problems+=("$mode $corner: parasitic annotation was not read")
  [[ ${unannotated:-0} -le $unannotated_allowed ]] \
    || problems+=("$mode $corner: $unannotated loaded nets without parasitics (see $folder/annotation.rpt)")
  return 0
}

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

if [[ $self_test -eq 1 ]]; then
  folder=$out/self_test
  rm -rf "$folder"
  mkdir -p "$folder"

  # A missing input must stop the run.
  if (need "$folder/missing.v") 2>/dev/null; then
    fail "SELF-TEST FAILED: a missing file was accepted"
  fi
  echo "flat_timing: a missing file is refused"

  # An SDC with one line that names a port the block does not have
  bad_sdc=$folder/bad.func.sdc
  cp constraints/mastic_dpr.func.sdc "$bad_sdc"
  echo 'set_false_path -from [get_ports no_such_port]' >>"$bad_sdc"
  run_session func SS "$bad_sdc" "$folder/func_SS" || fail "SELF-TEST FAILED: the session did not finish"
  judge_session func SS "$folder/func_SS"
  printf 'flat_timing: %s\n' "${problems[@]}"
  if ! printf '%s\n' "${problems[@]}" | grep -q "SDC names nothing.*no_such_port"; then
    fail "SELF-TEST FAILED: the unmatched SDC line went unnoticed"
  fi
  echo "flat_timing: self-test passed, the unmatched SDC line failed the session"
  exit 0
fi

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

rm -rf "$out"
mkdir -p "$out"

for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    folder=$out/${mode}_$corner
    if run_session "$mode" "$corner" "constraints/mastic_dpr.$mode.sdc" "$folder"; then
      judge_session "$mode" "$corner" "$folder"
    else
      problems+=("$mode $corner: the session did not finish")
    fi
  done
done

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

echo
echo "Flat timing of mastic_dpr with ${instances[*]} ($source_kind), slack in ps"
echo
printf '%-6s %-6s %10s %12s %10s %12s %14s %12s\n' mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" unconstrained unannotated
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    log=$out/${mode}_$corner/sta.log
    [[ -f $log ]] || continue
    printf '%-6s %-6s %10s %12s %10s %12s %14s %12s\n' "$mode" "$corner" \
      "$(value "$log" setup_wns_ps)" "$(value "$log" setup_tns_ps)" \
      "$(value "$log" hold_wns_ps)" "$(value "$log" hold_tns_ps)" \
      "$(value "$log" unconstrained_endpoints)" "$(value "$log" unannotated_nets)"
  done
done

# clk_ctl must reach its registers within 30 ps of clk's mean at the top's
# own registers, which are the ones that exchange data with it.
echo
echo "Clock arrival at the registers, func mode, in ps (count, mean, earliest, latest)"
echo
printf '%-6s %-22s %8s %9s %9s %9s\n' corner group count mean earliest latest
[[ $tree -eq 1 ]] || echo "(not measured: a placed database has no clock tree)"
for corner in "${corners[@]}"; do
  [[ $tree -eq 1 ]] || break
  log=$out/func_$corner/sta.log
  [[ -f $log ]] || continue
  for group in clk_top clk_partitions clk_ctl_top; do
    read -r count mean low high <<<"$(value "$log" arrival_$group)"
    printf '%-6s %-22s %8s %9s %9s %9s\n' "$corner" "$group" "${count:--}" "${mean:--}" "${low:--}" "${high:--}"
  done
  read -r _ core_mean _ _ <<<"$(value "$log" arrival_clk_top)"
  read -r _ control_mean _ _ <<<"$(value "$log" arrival_clk_ctl_top)"
  if [[ -z ${core_mean:-} || -z ${control_mean:-} ]]; then
    problems+=("func $corner: no clock arrival at the registers of clk or clk_ctl")
  elif awk -v a="$core_mean" -v b="$control_mean" -v w="$arrival_window_ps" 'BEGIN { d = a - b; exit !(d > w || d < -w) }'; then
    problems+=("func $corner: clk_ctl mean arrival $control_mean ps against clk $core_mean ps, more than $arrival_window_ps ps apart")
  fi
done

[[ "${modes[*]} ${corners[*]}" == "func shift SS FF" ]] || problems+=("only ${modes[*]} at ${corners[*]} was run")
[[ $source_kind == views ]] || problems+=("placed databases with estimated parasitics and ideal clocks are no sign-off input")

echo
echo "Limits: no negative slack, $unconstrained_allowed unconstrained endpoints, $unannotated_allowed loaded nets"
echo "without parasitics, no SDC line that names nothing, clk_ctl within $arrival_window_ps ps of clk."
echo "Reports: $out/MODE_CORNER/"
echo
if [[ ${#problems[@]} -gt 0 ]]; then
  printf 'flat_timing: %s\n' "${problems[@]}"
  echo "FLAT TIMING FAIL"
  exit 1
fi
echo "FLAT TIMING PASS"
