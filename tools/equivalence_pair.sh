#!/usr/bin/env bash
# Equivalence of two netlists, register by register
set -euo pipefail

if [ $# -ne 7 ]; then
  echo "usage: $0 FOLDER TOP GOLDEN CANDIDATE CLOCKS HELD LIBERTY_LIST" >&2
  exit 2
fi
folder=$1
top=$2
golden=$3
candidate=$4
clocks=$5
held=$6
liberty=$7
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-900}

# Turn "a=0 b=1" into the job's map {a: 0, b: 1}
yaml_map() {
  echo "$1" | tr ' ' '\n' | sed -n 's/^\([^=]*\)=\([01]\)$/\1: \2/p' | paste -sd, | sed 's/,/, /g; s/^/{/; s/$/}/'
}

# Stage the inputs one folder below the job, outside any link
for input in "$golden" "$candidate"; do
  test -f "$input" || { echo "equivalence: $input is missing"; exit 1; }
done
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in" "$folder/report.json" "$folder/eqcheck.log"
mkdir -p "$folder/in"
cp "$golden" "$folder/in/golden.v"
cp "$candidate" "$folder/in/candidate.v"

# Several clocks turn the pulse guard off, as in the proof against the RTL
control_rule=on
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
  control_rule=off
fi

# Write the job: no mode, so that registers pair one to one by name
clock_list=$(echo $clocks | sed 's/ /, /g')
lib_list=$(for lib in $liberty; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['in/golden.v']
  - ['in/candidate.v']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [$lib_list]
registers: paired
clock: [$clock_list]
constants: $(yaml_map "$held")
control_rule: $control_rule
threads: $threads
budget_wall_s: $budget
report_json: report.json
EOF

# Run; only a proof passes
echo "equivalence: $top in $folder, registers paired, held $held"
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
