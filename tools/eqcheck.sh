#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

netlist=$1
work=$2
stage=${3:-synthesis}
top=amakihi_cfb

# Work in the real folder, with the inputs one below it, because the checker refuses links
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"

# Hold scan in functional mode once the layout has inserted it
remove=()
constants="{}"
if [ "$stage" = layout ]; then
  remove=(--remove-port scan_out)
  constants="{scan_en: 0, scan_mode: 0}"
fi

echo "eqcheck: reference from the RTL"
gatesyn ref --top $top --lib "$SLOW_LIB" --lib "$KIT_SRAM_LIB" "${remove[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $(ls rtl/*.sv | sort) > "$work/out/ref.log" 2>&1 \
  || { tail -n 20 "$work/out/ref.log"; exit 5; }

if grep -qE "^(x|z|undriven|full_case|parallel_case) " "$work/in/ref.findings"; then
  echo "eqcheck: the reference holds unknown values, see $work/in/ref.findings"
fi

echo "eqcheck: candidate $netlist"
if [ "$stage" = layout ]; then
  # Turn the scan output port into a wire, as the reference lacks it
  python3 - "$netlist" "$work/in/net.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
header, end, body = text.partition(");")
header = re.sub(r"\bscan_out\s*,\s*|,\s*scan_out\b", "", header, count=1)
body = re.sub(r"\boutput(\s+\[17:0\])?\s+scan_out\s*;", r"wire\1 scan_out;", body, count=1)
open(sys.argv[2], "w").write(header + end + body)
PY
else
  cp "$netlist" "$work/in/net.v"
fi
if [ -d "$SYNTH_OUT/stages" ]; then
  cp -r "$SYNTH_OUT/stages" "$work/in/stages"
else
  mkdir -p "$work/in/stages"
fi

sed -e "s|@SLOW_LIB@|$SLOW_LIB|" -e "s|@SRAM_LIB@|$KIT_SRAM_LIB|" -e "s|@CONSTANTS@|$constants|" \
    -e "s|@THREADS@|$EQCHECK_THREADS|" -e "s|@BUDGET@|$EQCHECK_BUDGET|" tools/eqcheck.yaml > "$work/job.yaml"

echo "eqcheck: proving, at most $EQCHECK_BUDGET s"
start=$SECONDS
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/out/run.log" 2>&1 || status=$?
tail -n 5 "$work/out/run.log"
echo "eqcheck: exit $status after $((SECONDS - start)) s, log in $work/out"
exit $status
