#!/bin/bash
# Cell models for netlist simulation
set -euo pipefail

models=${1:?cell models: give the folder of the stdcell models}
out=${2:?cell models: give the output file}

echo "cell models: reading $models"
groups="AO INVBUF OA SEQ SIMPLE"
for group in $groups; do
  ls "$models"/asap7sc7p5t_${group}_RVT_TT_*.v > /dev/null 2>&1 \
    || { echo "cell models: FAIL, no $group models in $models"; exit 1; }
done

# Copy the RVT models once for each threshold, with 20 ps on every flop
# output. Without it the kit's flops switch in the same time step as the clock
# tree's buffers, and whether a flop on a deeper branch takes its neighbour's
# old or new value is left to the simulator's event order.
mkdir -p "$(dirname "$out")"
: > "$out.tmp"
for threshold in R L SL; do
  for group in $groups; do
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${threshold}/g" \
      -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.02 (\2, \3);/' \
      "$models"/asap7sc7p5t_${group}_RVT_TT_*.v >> "$out.tmp"
  done
done

# Add the empty tap, fill and decap cells that a final netlist may keep
if [ -f "$models/empty.v" ]; then
  for threshold in R L SL; do
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${threshold}/g" "$models/empty.v" >> "$out.tmp"
  done
fi

# Expect every flop output to carry the delay
delayed=$(grep -c "buf #0.02" "$out.tmp" || true)
plain=$(grep -cE "^\s*buf \(QN?," "$out.tmp" || true)
if [ "$delayed" -eq 0 ] || [ "$plain" -ne 0 ]; then
  echo "cell models: FAIL, $delayed flop outputs delayed and $plain left without delay"
  exit 1
fi
mv "$out.tmp" "$out"
echo "cell models: $(grep -c '^module' "$out") cells, $delayed flop outputs delayed, in $out"
