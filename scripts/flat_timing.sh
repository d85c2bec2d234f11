#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat timing in every mode and corner
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

modes="func shift"
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
export FLAT_REPORTS=${FLAT_REPORTS:-build/flat_timing}

# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------
usage() {
    cat <<EOF
usage: scripts/flat_timing.sh [--modes "func shift"] [--corners "CORNER ..."]
           [--top-out DIR] [--partition-out DIR] [--reports DIR]
           [--dev-top-netlist FILE] [--dev-top-spef FILE|none]

Runs scripts/flat_timing.tcl in sta once for each mode and corner, one after
another. DIR is a sign-off output folder (layout/final.v, parasitics/*.spef),
and paths count from the project's root.
The --dev options take the top from elsewhere, for a development run that
never passes. FLAT_SETUP_MARGIN and FLAT_HOLD_MARGIN (ns) raise the bar.
Each session also writes the partition budgets as used at the partition pins
(budgets_MODE_CORNER.txt), and budgets.txt joins setup at the slow corner and
hold at the fast corner of every mode in one table. They judge nothing.
Exit status: 0 pass, 1 a check failed, 2 a session could not run,
3 development run that found nothing else.
EOF
}

while [ $# -gt 0 ]; do
    case "$1" in
        --modes)           modes=$2; shift 2 ;;
        --corners)         corners=$2; shift 2 ;;
        --top-out)         export FLAT_TOP_OUT=$2; shift 2 ;;
        --partition-out)   export FLAT_PARTITION_OUT=$2; shift 2 ;;
        --reports)         export FLAT_REPORTS=$2; shift 2 ;;
        --dev-top-netlist) export FLAT_DEV=1 FLAT_DEV_TOP_NETLIST=$2; shift 2 ;;
        --dev-top-spef)    export FLAT_DEV=1 FLAT_DEV_TOP_SPEF=$2; shift 2 ;;
        -h|--help)         usage; exit 0 ;;
        *)                 usage >&2; exit 2 ;;
    esac
done

if ! command -v sta >/dev/null; then
    echo "flat_timing.sh: sta is not on PATH" >&2
    exit 2
fi

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
mkdir -p "$FLAT_REPORTS"
table=$FLAT_REPORTS/summary.txt
: > "$table"
if [ "${FLAT_DEV:-0}" = 1 ]; then
    echo "DEVELOPMENT RUN, not a sign-off result: top netlist ${FLAT_DEV_TOP_NETLIST:-from --top-out}, top parasitics ${FLAT_DEV_TOP_SPEF:-from --top-out}" >> "$table"
fi
printf '%-6s %-16s %9s %11s %6s %9s %11s %6s %11s  %s\n' \
    mode corner setup_ns setup_tns_ns ends hold_ns hold_tns_ns ends unannotated verdict >> "$table"

field() {
    awk -v key="$1" '$1 == key { print $2 }' "$folder/summary.txt" 2>/dev/null
}

# Could not run (2) outranks a failed check (1), which outranks a
# development run (3) that found nothing else.
rank() {
    case $1 in
        0) echo 0 ;;
        3) echo 1 ;;
        1) echo 2 ;;
        *) echo 3 ;;
    esac
}

worst=0
for mode in $modes; do
    for corner in $corners; do
        folder=$FLAT_REPORTS/$mode/$corner
        mkdir -p "$folder"
        rm -f "$folder/summary.txt"
        start=$(date +%s)
        FLAT_MODE=$mode FLAT_CORNER=$corner \
            sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$folder/sta.log" 2>&1
        status=$?
        grep '^flat: ' "$folder/sta.log"
        echo "flat: $mode $corner  session                    exit $status, $(( $(date +%s) - start )) s, $folder/sta.log"

        # A session that stopped without a verdict could not run.
        if ! grep -q '^verdict' "$folder/summary.txt" 2>/dev/null; then
            grep -q '^flat: ERROR' "$folder/sta.log" || tail -5 "$folder/sta.log"
            [ "$status" -le 3 ] && status=2
        fi

        printf '%-6s %-16s %9s %11s %6s %9s %11s %6s %11s  %s\n' "$mode" "$corner" \
            "$(field setup_worst_slack_ns)" "$(field setup_tns_ns)" "$(field setup_failing_ends)" \
            "$(field hold_worst_slack_ns)" "$(field hold_tns_ns)" "$(field hold_failing_ends)" \
            "$(field unannotated_nets)" "exit $status" >> "$table"

        if [ "$(rank $status)" -gt "$(rank $worst)" ]; then
            worst=$status
        fi
    done
done

# ----------------------------------------------------------------------------
# Partition budgets
# ----------------------------------------------------------------------------
# Setup from the slow corner and hold from the fast corner of each mode, in
# the form that the specification quotes. Its last column says whether the
# group kept its budget; the verdict of flat timing does not depend on it.
slow=none
fast=none
for corner in $corners; do
    case $corner in
        slow_*) [ "$slow" = none ] && slow=$corner ;;
        fast_*) [ "$fast" = none ] && fast=$corner ;;
    esac
done

budget_rule='======  ==============================  =========  ===========  =======  =======  =======  =======  ====='
budget_layout='%-6s  %-30s  %-9s  %-11s  %-7s  %-7s  %-7s  %-7s  %s\n'
{
    echo "$budget_rule"
    printf "$budget_layout" Mode "Partition ports" Direction Budget Setup Delay Hold Delay Held
    printf "$budget_layout" "" "" "" "max," slack used slack used ""
    printf "$budget_layout" "" "" "" min "(slow)" "(slow)" "(fast)" "(fast)" ""
    echo "$budget_rule"
    for mode in $modes; do
        awk -v mode="$mode" -v layout="$budget_layout" \
            -v slow_file="$FLAT_REPORTS/budgets_${mode}_$slow.txt" \
            -v fast_file="$FLAT_REPORTS/budgets_${mode}_$fast.txt" '
            function load(file, side,    line, fields, key) {
                state[side] = "not run"
                while ((getline line < file) > 0) {
                    if (line ~ /^error/) {
                        state[side] = "error"
                        continue
                    }
                    if (line ~ /^#/ || line ~ /^dir /)
                        continue
                    state[side] = ""
                    split(line, fields, " ")
                    key = fields[1] " " fields[2]
                    if (!(key in budget)) {
                        order[++count] = key
                        budget[key] = fields[3] ", " fields[4]
                        high[key] = fields[3]
                        low[key] = fields[4]
                    }
                    if (side == "slow") {
                        setup_slack[key] = fields[5]
                        setup_used[key]  = fields[6]
                    } else {
                        hold_slack[key] = fields[7]
                        hold_used[key]  = fields[8]
                    }
                }
                close(file)
            }
            function figure(side, value) {
                return state[side] != "" ? state[side] : value
            }
            BEGIN {
                load(slow_file, "slow")
                load(fast_file, "fast")
                if (count == 0)
                    printf layout, mode, (state["slow"] state["fast"] ~ /error/ ? "error" : "not run"),
                        "", "", "", "", "", "", ""
                for (row = 1; row <= count; row++) {
                    key = order[row]
                    split(key, parts, " ")
                    if (parts[2] == "inputs")
                        text = "every input"
                    else if (parts[2] == "outputs")
                        text = "every output"
                    else {
                        text = ""
                        names = split(parts[2], name, ",")
                        for (item = 1; item <= names; item++)
                            text = text (item > 1 ? ", " : "") "``" name[item] "``"
                    }

                    # ports wrap onto continuation lines of the row
                    lines = 0
                    while (length(text) > 30) {
                        cut = 30
                        while (cut > 1 && substr(text, cut, 2) != ", ")
                            cut--
                        if (cut == 1)
                            break
                        wrapped[++lines] = substr(text, 1, cut)
                        text = substr(text, cut + 2)
                    }
                    wrapped[++lines] = text

                    # held: setup used at slow within the maximum and hold
                    # used at fast at least the minimum; a port group
                    # without timed paths has nothing to hold
                    if (state["slow"] != "" || state["fast"] != "")
                        held = "error"
                    else if (setup_used[key] == "none" && hold_used[key] == "none")
                        held = "none"
                    else if (setup_used[key] == "none" || hold_used[key] == "none" ||
                             setup_used[key] !~ /^-?[0-9.]+$/ || hold_used[key] !~ /^-?[0-9.]+$/)
                        held = "error"
                    else
                        held = (setup_used[key] + 0 <= high[key] + 0 && hold_used[key] + 0 >= low[key] + 0) ? "yes" : "no"
                    printf layout, mode, wrapped[1], parts[1], budget[key],
                        figure("slow", setup_slack[key]), figure("slow", setup_used[key]),
                        figure("fast", hold_slack[key]), figure("fast", hold_used[key]), held
                    for (line = 2; line <= lines; line++)
                        printf layout, "", wrapped[line], "", "", "", "", "", "", ""
                }
            }'
    done
    echo "$budget_rule"
} | sed 's/[[:space:]]*$//' > "$FLAT_REPORTS/budgets.txt"

echo
cat "$table"
case $worst in
    0) echo "flat timing: PASS" ;;
    3) echo "flat timing: DEVELOPMENT RUN, not a sign-off result" ;;
    1) echo "flat timing: FAIL" ;;
    *) echo "flat timing: FAIL, a session could not run" ;;
esac
exit $worst
