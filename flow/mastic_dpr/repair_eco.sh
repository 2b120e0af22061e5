#!/bin/bash
# ============================================================================
# repair_eco.sh : runs repair_eco.tcl and starts its detailed route again
# on DRT-1231
# ============================================================================
#
# Usage: repair_eco.sh MAKE_COMMAND...   (the ORFS make call, without target)
#
# Runs repair_eco.tcl through the ORFS "run" target. When its detailed route
# stops with DRT-1231 (a pin without access point, on a net that the ECO
# did not touch), the pin is added to RESULTS_DIR/6_1_TAG_extra_pins.txt
# (generated, written here) and the stage starts again from
# 6_1_TAG_pre_drt.odb with REPAIR_ECO_RESUME=1, so that the pin's net is
# routed from the start. TAG is REPAIR_ECO_TAG from the environment (rep
# unless set; it is passed on to the stage); the logs are
# 6_1_repair_eco_N.log for rep and 6_1_TAG_eco_N.log otherwise. Any other
# failure, a pin seen twice, or more than REPAIR_ECO_TRIES tries (5 unless
# set) ends it with an error. REPAIR_ECO_RESUME=1 in the environment starts
# from 6_1_TAG_pre_drt.odb.

set -u
results=$1; shift
tag=${REPAIR_ECO_TAG:-rep}
extra="$results/6_1_${tag}_extra_pins.txt"
if [ "$tag" = rep ]; then
  prefix=6_1_repair_eco
else
  prefix=6_1_${tag}_eco
fi
log_dir="$results/../logs"
tries=${REPAIR_ECO_TRIES:-5}

echo "# 6_1_${tag}_extra_pins.txt: written by flow/mastic_dpr/repair_eco.sh" > "$extra"
resume=${REPAIR_ECO_RESUME:-0}
for try in $(seq 1 "$tries"); do
  stem="${prefix}_$try"
  if "$@" run RUN_SCRIPT="$(dirname "$0")/repair_eco.tcl" RUN_LOG_NAME_STEM="$stem" \
       REPAIR_ECO_RESUME=$resume REPAIR_ECO_EXTRA_PINS="$extra" REPAIR_ECO_TAG="$tag"; then
    echo "repair_eco.sh: done after $try run(s)"
    exit 0
  fi
  log="$log_dir/$stem.log"
  if [ ! -f "$log" ]; then
    echo "repair_eco.sh: run $try failed and left no log $log" >&2
    exit 1
  fi
  pin=$(grep -o 'ERROR DRT-1231\] Pin .* does not have access point' "$log" | head -1 \
        | sed -e 's/^ERROR DRT-1231\] Pin //' -e 's/ does not have access point$//')
  if [ -z "$pin" ]; then
    echo "repair_eco.sh: run $try failed without DRT-1231; see $log" >&2
    exit 1
  fi
  if grep -qxF -- "$pin" "$extra"; then
    echo "repair_eco.sh: DRT-1231 again on $pin, whose net was already routed from the start" >&2
    exit 1
  fi
  echo "repair_eco.sh: run $try stopped with DRT-1231 on $pin; its net is routed again from the start"
  echo "$pin" >> "$extra"
  resume=1
done
echo "repair_eco.sh: still stopping with DRT-1231 after $tries runs" >&2
exit 1
