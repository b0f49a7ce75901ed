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

# Turn "a=0 b=1" into the job's map {a: 0, b: 1}
yaml_map() {
  echo "$1" | tr ' ' '\n' | sed -n 's/^\([^=]*\)=\([01]\)$/\1: \2/p' | paste -sd, | sed 's/,/, /g; s/^/{/; s/$/}/'
}

# Check the arguments
for input in "$netlist" "$reference" "$reference.boxes" "$reference.found"; do
  test -f "$input" || { echo "equivalence: $input is missing"; exit 1; }
done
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
cp "$reference.boxes" "$folder/in/ref.v.boxes"
cp -r "$stages" "$folder/in/stages"

# An x of the RTL (a read past an array's end) may take any value in the netlist
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case) " "$reference.found"; then
  golden_x=dont_care
fi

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
golden_x: $golden_x
coarse_cells: true
clock: [$clock_list]
reset: $(yaml_map "$reset")
reset_cycles: 2
constants: $(yaml_map "$held")
control_rule: $control_rule
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: report.json
EOF

# Run; only a proof passes
echo "equivalence: $top in $folder, reset $reset, held $held, x of the RTL $golden_x"
cd "$folder"
start=$(date +%s)
set +e
eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
set -e
grep -E "Verdict|Found difference|why" eqcheck.log || tail -20 eqcheck.log
if [ $status -ne 0 ]; then
  echo "equivalence: FAIL (exit $status) after $(( $(date +%s) - start )) s, log in $folder/eqcheck.log"
  exit 1
fi
echo "equivalence: PASS after $(( $(date +%s) - start )) s"
