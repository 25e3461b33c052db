#!/bin/sh
# ----------------------------------------------------------------------------
# check.sh: equivalence of a layout netlist with the RTL
# ----------------------------------------------------------------------------
set -eu

: "${SYNTH:=gatesyn}"
: "${EQUIV:=eqcheck}"
: "${THREADS:=8}"

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Reference without the scan outputs
# ----------------------------------------------------------------------------

lib_args=""
for lib in $EQUIV_LIBS; do
  lib_args="$lib_args --lib $lib"
done

$SYNTH ref --top "$EQUIV_TOP" $lib_args --remove-port scan_out --threads "$THREADS" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $EQUIV_RTL \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# ----------------------------------------------------------------------------
# Netlist copy without the scan outputs
# ----------------------------------------------------------------------------

python3 - "$EQUIV_NETLIST" "$work/in/net.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
header = re.sub(r"\bscan_out\s*,\s*", "", header)
body = re.sub(r"\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text[header_end:])
if body == text[header_end:]:
    sys.exit("no scan_out output in the netlist")
open(sys.argv[2], "w").write(header + body)
PY

cp -r "$EQUIV_STAGES" "$work/in/stages"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# An x in the reference lets any value pass only where the findings show one.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

libs=""
for lib in $EQUIV_LIBS; do
  libs="$libs${libs:+, }'$lib'"
done

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [$libs]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $EQUIV_WALL
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

cd "$work"
status=0
$EQUIV --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "eqcheck: exit $status, not equivalent or no answer"
  exit 1
fi
