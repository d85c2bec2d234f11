#!/bin/bash
# ============================================================================
# run.sh : scan shift simulation through every chain
# ============================================================================
set -u -o pipefail
shopt -s nullglob

usage() {
    echo "usage: $0 LEVEL DATABASE [PARTITION_DATABASE] [--break CHAIN]" >&2
    exit 2
}

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
positional=()
break_chain=""
while [ $# -gt 0 ]; do
    case $1 in
        --break) break_chain=${2:-}; shift 2 || usage ;;
        -*)      usage ;;
        *)       positional+=("$1"); shift ;;
    esac
done
[ ${#positional[@]} -ge 2 ] || usage
level=${positional[0]}
database=${positional[1]}
partition_database=${positional[2]:-}

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
cd "$root" || exit 1
threads=${NUM_THREADS:-4}
seed=${SCAN_SEED:-1}
start=$(date +%s)

work=build/scan/$level
[ -n "$break_chain" ] && work=$work.break$break_chain
rm -rf "$work"
mkdir -p "$work"

status=0
results=()

fail() {
    echo "$*"
    status=1
}

finish() {
    [ ${#results[@]} -gt 0 ] && printf '%s\n' "${results[@]}" | sort -n -k2
    echo "runtime $(( $(date +%s) - start )) s"
    if [ $status -eq 0 ]; then
        echo "SCAN PASS $level"
    else
        echo "SCAN FAIL $level"
    fi
    exit $status
}

[ -f "$database" ] || { fail "no database $database"; finish; }

# ----------------------------------------------------------------------------
# Chains and netlists from the databases
# ----------------------------------------------------------------------------
# Each database gives its netlist, its chains as traced through the cells,
# compared with the scan report written next to it by the flow.
trace() {
    local database_file=$1 directory=$2 inner=${3:-} chain_break=${4:-}
    mkdir -p "$directory"
    local report
    report=$(dirname "$database_file")/reports/scan_chains.txt
    env SCAN_DB="$database_file" SCAN_REPORT="$report" SCAN_DIR="$directory" \
        ${inner:+SCAN_INNER="$inner"} ${chain_break:+SCAN_BREAK="$chain_break"} \
        openroad -no_init -no_splash -exit -threads "$threads" "$here/chains.tcl" >"$directory/trace.log" 2>&1
    local result=$?
    grep -E '^SCAN-' "$directory/trace.log"
    return $result
}

inner=""
sources=()
if [ "$level" = canary_tsa ]; then
    if [ -z "$partition_database" ]; then
        for stage in 9_touchup 8_eco 7_final 6_route 5_cts 4_place; do
            if [ -f build/tsa_ingress/$stage.odb ]; then
                partition_database=build/tsa_ingress/$stage.odb
                break
            fi
        done
    fi
    [ -f "$partition_database" ] || { fail "no partition database"; finish; }
    echo "partition database $partition_database"
    trace "$partition_database" "$work/partition" || { fail "partition trace failed"; finish; }
    while read -r _ index fault; do
        fail "tsa_ingress chain $index: $fault"
    done < <(grep ' fault ' "$work/partition/tsa_ingress.chains" | cut -d' ' -f1,2,4-)
    inner=$work/partition/tsa_ingress.inner
    sources+=("$work/partition/tsa_ingress.v")
fi

echo "database $database"
trace "$database" "$work" "$inner" "$break_chain" || { fail "trace of $database failed"; finish; }
chain_file=$work/$level.chains
if [ ! -f "$chain_file" ]; then
    fail "$database holds $(awk '/^SCAN-TRACE:/ { print $2 }' "$work/trace.log"), not $level"
    finish
fi
sources=("$work/$level.v" "${sources[@]}")

for file in "$chain_file" "$work"/partition/*.chains; do
    off=$(awk '$1 == "off_chain" { print $2 }' "$file")
    [ "${off:-1}" = 0 ] || fail "$(basename "$file" .chains): ${off:-unknown number of} scan flops on no chain"
done

bench_chains=$work/bench.chains
: >"$bench_chains"
while read -r _ index kind rest; do
    if [ "$kind" = fault ]; then
        results+=("chain $index length - FAIL ($rest)")
        status=1
        continue
    fi
    read -r length _ parity _ clock <<<"$rest"
    case $clock in
        clk)  clock_index=0 ;;
        pclk) clock_index=1 ;;
        *)    results+=("chain $index length $length FAIL (clock $clock)"); status=1; continue ;;
    esac
    echo "$index $length $parity $clock_index" >>"$bench_chains"
done < <(grep '^chain ' "$chain_file")
[ -s "$bench_chains" ] || { fail "no chain to simulate"; finish; }

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Functions from the Liberty view, so that Verilator evaluates every clock
# buffer and gate ahead of the flops they clock.
liberty=${FLOW_HOME:-}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -f "$liberty" ] || { fail "no cell Liberty at $liberty"; finish; }
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
    >"$work/yosys.log" 2>&1 || { fail "cell models from $liberty failed"; finish; }

# ----------------------------------------------------------------------------
# Verilator build
# ----------------------------------------------------------------------------
macros=()
for stub in "$work"/partition/macro_*.v "$work"/macro_*.v; do
    [[ " ${macros[*]} " == *"/$(basename "$stub") "* ]] || macros+=("$stub")
done

defines=()
grep -q '^ *input pclk;' "$work/$level.v" && defines+=(-CFLAGS -DSCAN_PCLK)
verilator --cc --exe --build -j "$threads" --prefix Vdut --top-module "$level" \
    -Wno-fatal -Wno-lint -Wno-style --x-assign 0 --x-initial 0 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "${defines[@]}" \
    -Mdir "$work/obj" -o bench \
    "${sources[@]}" "$work/cells.v" "$here/sg13g2_slgcp_1.v" "${macros[@]}" \
    "$here/bench.cpp" >"$work/verilator.log" 2>&1 \
    || { tail -20 "$work/verilator.log"; fail "Verilator build failed"; finish; }

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------
"$work/obj/bench" "$bench_chains" "$seed" >"$work/bench.log" 2>&1
bench_status=$?
grep '^cycles' "$work/bench.log"
while read -r line; do
    results+=("$line")
done < <(grep '^chain ' "$work/bench.log")
if [ $bench_status -ne 0 ]; then
    status=1
    grep -q '^chain ' "$work/bench.log" || { tail -5 "$work/bench.log"; fail "bench did not run"; }
fi

finish
