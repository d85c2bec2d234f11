#!/usr/bin/env bash
# ============================================================================
# power_breakdown.sh : workload power of one level by group and unit
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
case $level in
    tsa_ingress) database=build/tsa_ingress/9_touchup.odb ;;
    canary_tsa)  database=build/canary_tsa/9_touchup.odb ;;
    *)
        echo "usage: scripts/power_breakdown.sh tsa_ingress|canary_tsa [REFERENCE_MW]"
        exit 2
        ;;
esac

# Sign-off outputs of the level, and the partition's typical view at the top
signoff_out=${POWER_SIGNOFF:-build/signoff/$level}
export POWER_ODB=${POWER_ODB:-$database}
export POWER_SPEF=${POWER_SPEF:-$signoff_out/parasitics/typ_1p20V_25C.spef}
export POWER_ACTIVITY=${POWER_ACTIVITY:-$signoff_out/activity/activity.tcl}
export POWER_VIEW=
if [[ $level == canary_tsa ]]; then
    POWER_VIEW=${POWER_PARTITION_VIEW:-build/tsa_ingress/views/tsa_ingress_typ.lib}
fi
export POWER_PARTITION_MW=${POWER_PARTITION_MW:-}
export POWER_REFERENCE_MW=${2:-}
export POWER_REPORTS=${POWER_REPORTS:-build/power_breakdown/$level}

mkdir -p "$POWER_REPORTS"
rm -f "$POWER_REPORTS/power.txt" "$POWER_REPORTS/power.csv"
log=$POWER_REPORTS/power_breakdown.log
if ! openroad -no_init -no_splash -threads 1 -exit scripts/power_breakdown.tcl > "$log" 2>&1; then
    grep -m1 '^power_breakdown: ERROR' "$log" || echo "power_breakdown: $level stopped, see $log"
    exit 1
fi
if [[ ! -s $POWER_REPORTS/power.txt ]]; then
    echo "power_breakdown: $level wrote no table, see $log"
    exit 1
fi
cat "$POWER_REPORTS/power.txt"
