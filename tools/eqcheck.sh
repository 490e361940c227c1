#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

netlist=$1
work=$2
stage=${3:-synthesis}
synthesized=${4:-}
top=amakihi_cfb

# Work in the real folder, with the inputs one below it, because the checker refuses links
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"

# Turn a netlist's scan output port into a wire, as the reference lacks it
drop_scan_out() {
  python3 - "$1" "$2" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
header, end, body = text.partition(");")
header = re.sub(r"\bscan_out\s*,\s*|,\s*scan_out\b", "", header, count=1)
body = re.sub(r"\boutput(\s+\[17:0\])?\s+scan_out\s*;", r"wire\1 scan_out;", body, count=1)
open(sys.argv[2], "w").write(header + end + body)
PY
}

# The routed netlist is proved in two steps: the synthesized netlist against the RTL, and the routed
# netlist against the synthesized one register by register, with the layout's copies of each clock
# gate allowed. Against the RTL directly, with free registers, the clones of the gates left the search
# without an answer after 25 minutes.
if [ "$stage" = layout ]; then
  test -n "$synthesized" || { echo "equivalence: the layout stage needs the synthesized netlist"; exit 4; }
  "$0" "$synthesized" "$work/synthesis" synthesis || exit $?
  echo "equivalence: reference, the synthesized netlist $synthesized"
  drop_scan_out "$synthesized" "$work/in/golden.v"
  cp "$work/synthesis/in/ref.v.boxes" "$work/in/golden.v.boxes"
  echo "equivalence: candidate $netlist"
  drop_scan_out "$netlist" "$work/in/net.v"
  sed -e "s|@SLOW_LIB@|$SLOW_LIB|" -e "s|@SRAM_LIB@|$KIT_SRAM_LIB|" \
      -e "s|@THREADS@|$EQCHECK_THREADS|" -e "s|@BUDGET@|$EQCHECK_BUDGET|" tools/eqcheck_layout.yaml > "$work/job.yaml"
else
  echo "equivalence: reference from the RTL${EQUIVALENCE_RTL:+ in $(dirname "${EQUIVALENCE_RTL%% *}")}"
  gatesyn ref --top $top --lib "$SLOW_LIB" --lib "$KIT_SRAM_LIB" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" ${EQUIVALENCE_RTL:-$(ls rtl/*.sv | sort)} > "$work/out/ref.log" 2>&1 \
    || { tail -n 20 "$work/out/ref.log"; exit 5; }
  if grep -qE "^(x|z|undriven|full_case|parallel_case) " "$work/in/ref.findings"; then
    echo "equivalence: the reference holds unknown values, see $work/in/ref.findings"
  fi
  echo "equivalence: candidate $netlist"
  cp "$netlist" "$work/in/net.v"
  if [ -d "$SYNTH_OUT/stages" ]; then
    cp -r "$SYNTH_OUT/stages" "$work/in/stages"
  else
    mkdir -p "$work/in/stages"
  fi
  sed -e "s|@SLOW_LIB@|$SLOW_LIB|" -e "s|@SRAM_LIB@|$KIT_SRAM_LIB|" -e "s|@CONSTANTS@|{}|" \
      -e "s|@THREADS@|$EQCHECK_THREADS|" -e "s|@BUDGET@|$EQCHECK_BUDGET|" tools/eqcheck.yaml > "$work/job.yaml"
fi

echo "equivalence: proving, at most $EQCHECK_BUDGET s"
start=$SECONDS
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/out/run.log" 2>&1 || status=$?
tail -n 5 "$work/out/run.log"
echo "equivalence: exit $status after $((SECONDS - start)) s, log in $work/out"

# Count the compare points in the report. A pass needs every point compared and none open or
# skipped, so a report that lacks a count, or disagrees with exit 0, fails with exit 6.
report=0
python3 - "$work/out/report.json" <<'PY' || report=$?
import json
import sys
try:
    report = json.load(open(sys.argv[1]))
    comparison = report["comparison"]
    compared = comparison["compare_points_compared"]
    comparable = comparison["compare_points_comparable"]
    faults = []
    unproven = 0
    for design in report["designs"]:
        points = design["compare_points"]
        unproven += points["open"] + points["agreed_open"]
        for key in ("open", "agreed_open", "broken", "one_sided", "cell_mismatch"):
            if points[key]:
                faults.append(f"{points[key]} {key} in the {design['role']}")
        skipped = sum(points["skipped"].values())
        if skipped:
            faults.append(f"{skipped} skipped in the {design['role']}")
    differences = comparison["differences_found"]
    if differences:
        faults.append(f"{differences} difference{'s' if differences > 1 else ''} found")
    if compared == 0:
        faults.append("no point compared")
    elif compared != comparable:
        faults.append(f"{comparable - compared} not compared")
    verdict = report["verdict"]
    exit_code = report["exit_code"]
    counted = report["counted"]
    outputs, pins, stores = counted["outputs_compared"], counted["box_pins_compared"], counted["stores"]
except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
    sys.exit(f"equivalence: report {sys.argv[1]} unreadable or incomplete ({error!r})")
print(f"equivalence: {verdict}, {compared} of {comparable} compare points compared ({outputs} outputs, "
      f"{pins} SRAM pins), {unproven} open; registers {stores[0]} in the reference, {stores[1]} in the netlist")
if faults or verdict != "EQUIVALENT" or exit_code != 0:
    sys.exit("equivalence: not a full proof: " + (", ".join(faults) or verdict))
print("equivalence: full proof, no point open")
PY
if [ $status -eq 0 ] && [ $report -ne 0 ]; then
  status=6
fi
exit $status
