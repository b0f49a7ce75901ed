#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail

if [ $# -ne 9 ]; then
  echo "usage: $0 FOLDER TOP NETLIST REFERENCE STAGES CLOCKS RESET HELD LIBERTY_LIST" >&2
  exit 2
fi
folder=$1
top=$2
netlist=$3
reference=$4
stages=$5
clocks=$6
reset=$7
held=$8
liberty=$9
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-900}
reset_cycles=${EQUIV_RESET_CYCLES:-2}

# Turn "a=0 b=1" into the job's map {a: 0, b: 1}
yaml_map() {
  echo "$1" | tr ' ' '\n' | sed -n 's/^\([^=]*\)=\([01]\)$/\1: \2/p' | paste -sd, | sed 's/,/, /g; s/^/{/; s/$/}/'
}

# Check the reference
for input in "$reference" "$reference.boxes" "$reference.found"; do
  test -f "$input" || { echo "equivalence: $input is missing"; exit 1; }
done

# Read every findings line, and stop on a kind that this script does not know
known="wire|memory|module|file|box|x|z|undriven|init|latch|async|full_case|parallel_case|case_equality|timing|checks|library|warning|stop"
unknown=$(grep -vE "^($known) " "$reference.found" || true)
if [ -n "$unknown" ]; then
  echo "equivalence: findings of an unknown kind in $reference.found:"
  echo "$unknown" | head -20 | sed 's/^/  /'
  echo "equivalence: FAIL"
  exit 1
fi
if grep -qE "^stop " "$reference.found" || ! grep -qE "^module " "$reference.found"; then
  grep -E "^stop " "$reference.found" | sed 's/^/  /' || true
  echo "equivalence: FAIL, the findings of $reference.found come from a reference run that did not finish"
  exit 1
fi

# Refuse an x of the RTL: a read past an array's end (x Index, a named x net or the
# read's warning), an undriven net, a z or a case pragma. Let an x constant (x Const)
# through, because the reference writes one for a register's hold branch behind its
# enable, and the free x of the proof makes the netlist match it for every value.
undefined=$(grep -E "^(x|z|undriven|full_case|parallel_case) |^warning .*pass the end" "$reference.found" \
  | grep -vE "^x Const in " || true)
if [ -n "$undefined" ]; then
  echo "equivalence: the RTL leaves values undefined, which the strict proof refuses:"
  echo "$undefined" | head -40 | sed 's/^/  /'
  echo "equivalence: FAIL, $(echo "$undefined" | wc -l) such findings in $reference.found; keep every index in range and drive every net"
  exit 1
fi
grep -E "^x Const in " "$reference.found" | sed 's/^/equivalence: taken as free: /' || true

# Check the netlist and the synthesis stages
test -f "$netlist" || { echo "equivalence: $netlist is missing"; exit 1; }
test -f "$stages/ladder.txt" || { echo "equivalence: no synthesis stages in $stages"; exit 1; }
if [ -z "$reset" ] || [ "$(yaml_map "$reset")" = "{}" ]; then
  echo "equivalence: no reset given as PORT=LEVEL"
  exit 1
fi

# Stage the inputs one folder below the job, outside any link
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in" "$folder/report.json" "$folder/eqcheck.log"
mkdir -p "$folder/in"
cp "$netlist" "$folder/in/net.v"
cp "$reference" "$folder/in/ref.v"
cp -r "$stages" "$folder/in/stages"

# Leave out of the boxes each block that a Liberty of the list holds as a cell,
# because eqcheck refuses a box that shadows a library cell, and the synthesis
# stages know such a block only from its Liberty
library_boxes=""
for box in $(sed -n 's/^module \([A-Za-z_][A-Za-z0-9_$]*\).*/\1/p' "$reference.boxes"); do
  for lib in $liberty; do
    if zgrep -qE "^[[:space:]]*cell[[:space:]]*\([[:space:]]*\"?$box\"?[[:space:]]*\)" "$lib"; then
      library_boxes="$library_boxes $box"
      echo "equivalence: box $box taken from $lib"
      break
    fi
  done
done
awk -v drop="$library_boxes" '
  BEGIN { split(drop, names, " "); for (i in names) skip[names[i]] = 1 }
  /^\(\* blackbox \*\)$/ { held = $0; next }
  /^module / { name = $2; sub(/\(.*/, "", name); dropping = (name in skip) }
  !dropping { if (held != "") print held; print }
  { held = "" }
  /^endmodule/ { dropping = 0 }
' "$reference.boxes" > "$folder/in/ref.v.boxes"

# Several clocks turn the pulse guard off, since crossings are checked elsewhere
control_rule=on
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
  control_rule=off
fi

# Write the job
clock_list=$(echo $clocks | sed 's/ /, /g')
lib_list=$(for lib in $liberty; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clock_list]
reset: $(yaml_map "$reset")
reset_cycles: $reset_cycles
constants: $(yaml_map "$held")
control_rule: $control_rule
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: report.json
EOF

# Run; only a proof passes
echo "equivalence: $top in $folder, reset $reset for $reset_cycles cycles, held $held, every x of the reference free"
cd "$folder"
start=$(date +%s)
set +e
eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
set -e
grep -E "Verdict|Found difference|why" eqcheck.log || tail -20 eqcheck.log
if [ $status -ne 0 ]; then
  # Name the points that differ or stay open by the reference's register names
  if [ -f report.json ]; then
    python3 - report.json in/ref.v <<'PYTHON' || true
import json, re, sys
report = json.load(open(sys.argv[1]))
reference = open(sys.argv[2]).read()
found = [("differs", d.get("golden", "")) for d in report.get("comparison", {}).get("differences", [])]
match = re.search(r"not decided: (.*)", report.get("hints") or "")
if match:
    found += [("open", point.strip()) for point in match.group(1).split(",")]
for kind, point in found:
    cell = re.match(r"(_\d+_)(\[\d+\])?", point)
    name = ""
    if cell:
        register = re.search(r"\) " + re.escape(cell.group(1)) + r" \((.*?)\);", reference, re.S)
        output = register and re.search(r"\.Q\(\s*\\?(\S+?)\s*\)", register.group(1))
        name = f" ({output.group(1)}{cell.group(2) or ''})" if output else ""
    print(f"equivalence: {kind}: {point}{name}")
PYTHON
  fi
  echo "equivalence: FAIL (exit $status) after $(( $(date +%s) - start )) s, log in $folder/eqcheck.log"
  exit 1
fi
echo "equivalence: PASS after $(( $(date +%s) - start )) s"
