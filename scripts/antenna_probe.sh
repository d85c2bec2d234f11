#!/usr/bin/env bash
# ============================================================================
# antenna_probe.sh : strict antenna check of a merged GDS
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
    cat <<EOF
usage: scripts/antenna_probe.sh GDS TOPCELL [OUT_DIR]

Runs the kit's antenna deck in KLayout on GDS, counting a diode for a metal
layer only where that layer or one below joins it to the gate, and lists
every violation with its ratio, limit and location. The deck and the report
go to OUT_DIR (build/antenna by default). ANTENNA_THREADS sets KLayout's
threads (4 by default).
Exit status: 0 no violation, 1 violations, 2 the check could not run.
EOF
}

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    usage >&2
    exit 2
fi

gds=$1
top=$2
out=${3:-build/antenna}
threads=${ANTENNA_THREADS:-4}

# ----------------------------------------------------------------------------
# Strict deck
# ----------------------------------------------------------------------------
deck_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
if [ ! -f "$deck_dir/antenna.drc" ]; then
    echo "antenna_probe: no antenna deck in $deck_dir" >&2
    exit 2
fi
if [ ! -s "$gds" ]; then
    echo "antenna_probe: no GDS at $gds" >&2
    exit 2
fi
mkdir -p "$out" || exit 2

# KLayout resolves a relative report path from the layout's folder.
out=$(cd "$out" && pwd)
gds=$(realpath "$gds")

# The kit's deck lets a diode clear a gate on every layer, also where only a
# higher metal joins them, which is built after the lower layers charged the
# gate. These edits count the diode for a layer only once the layers up to it
# join it to the gate.
strict=$out/strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$strict" || exit 2
for edit in "put('has_diode', 0)" '"d" => diode' 'area(d) > 0.16 ? 0 : area('; do
    if ! grep -qF "$edit" "$strict"; then
        echo "antenna_probe: the kit's antenna deck changed, the strict edit '$edit' found no place" >&2
        exit 2
    fi
done

# ----------------------------------------------------------------------------
# KLayout run
# ----------------------------------------------------------------------------
report=$out/$top.lyrdb
log=$out/$top.log
rm -f "$report"
echo "antenna_probe: $gds ($top), log in $log"
if ! klayout -b -r "$strict" -rd input="$gds" -rd topcell="$top" -rd report="$report" \
        -rd threads="$threads" > "$log" 2>&1; then
    tail -20 "$log" >&2
    echo "antenna_probe: KLayout failed" >&2
    exit 2
fi
if grep -qE '^(ERROR|.*Error)' "$log"; then
    grep -E '^(ERROR|.*Error)' "$log" | head -5 >&2
    echo "antenna_probe: KLayout reported an error" >&2
    exit 2
fi

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
python3 - "$report" "$top" <<'EOF'
import re
import sys
import xml.etree.ElementTree as ET

report, top = sys.argv[1], sys.argv[2]
try:
    root = ET.parse(report).getroot()
except (OSError, ET.ParseError) as error:
    print(f"antenna_probe: unreadable report {report}: {error}", file=sys.stderr)
    sys.exit(2)
if root.findtext("top-cell") != top or root.find("categories") is None or root.find("items") is None:
    print(f"antenna_probe: report {report} is not a run on {top}", file=sys.stderr)
    sys.exit(2)

# Rule limits and the value each rule judges
# Ant.h and Ant.i forbid a diode in the wrong well and carry no limit.
limits = {}
for category in root.find("categories").iter("category"):
    name = category.findtext("name")
    match = re.search(r"[:=] *([0-9.]+?)\.?$", category.findtext("description") or "")
    if not match and name not in ("Ant.h", "Ant.i"):
        print(f"antenna_probe: no limit in rule {name}", file=sys.stderr)
        sys.exit(2)
    limits[name] = float(match.group(1)) if match else None

metal_sums = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
via_sums = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
            "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}

def judged(rule):
    kind, _, layer = rule.partition("_")
    if kind in ("Ant.b", "Ant.e"):
        return metal_sums.get(layer)
    if kind in ("Ant.d", "Ant.f"):
        return via_sums.get(layer)
    return None

rows = []
for item in root.find("items").findall("item"):
    rule = (item.findtext("category") or "").strip("'")
    if rule not in limits:
        print(f"antenna_probe: item of unknown rule {rule!r}", file=sys.stderr)
        sys.exit(2)
    location = None
    values = {}
    for value in item.find("values").findall("value"):
        text = value.text or ""
        shape = re.match(r"(polygon|box|edge|edge-pair|text): *\((.*)\)", text)
        tagged = re.match(r"\[#(\w+)\] float: *(\S+)", text)
        if shape and location is None:
            points = [tuple(float(c) for c in p.split(",")) for p in shape.group(2).split(";")]
            location = (min(p[0] for p in points), min(p[1] for p in points),
                        max(p[0] for p in points), max(p[1] for p in points))
        elif tagged:
            values[tagged.group(1)] = float(tagged.group(2))
    if location is None:
        print(f"antenna_probe: {rule} item without a shape", file=sys.stderr)
        sys.exit(2)
    name = judged(rule)
    if name is not None and name not in values:
        print(f"antenna_probe: {rule} item without {name}", file=sys.stderr)
        sys.exit(2)
    rows.append((rule, values[name] if name else None, limits[rule], location))

def figure(value):
    return "-" if value is None else f"{value:.1f}"

rows.sort(key=lambda row: -(row[1] or 0))
print(f"{'rule':<18} {'ratio':>9} {'limit':>9}  location (um)")
for rule, ratio, limit, (x0, y0, x1, y1) in rows:
    print(f"{rule:<18} {figure(ratio):>9} {figure(limit):>9}  ({x0:.3f}, {y0:.3f}) ({x1:.3f}, {y1:.3f})")
print(f"antenna_probe: {len(rows)} violation(s) in {top}")
sys.exit(1 if rows else 0)
EOF
