#!/usr/bin/env bash
# Changes to the per-layer search in flow/lib/correlate.py, each made in a copy, against which
# tests/correlation_search.py must fail. Prints one line a change and exits 1 if any change survives
# other than the one listed as equivalent (a box's low corner as its candidate, which is as valid as its centre).
set -uo pipefail
# One thread for the matrix products, so that the run does not take every core
export OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/flow/lib" "$work/tests"
cp tests/correlation_search.py "$work/tests/"

changes=(
  'drop boxes that could still meet the count|s/open_boxes = reach >= needed/open_boxes = reach >= needed + 300/'
  'drop boxes that meet the count exactly|s/open_boxes = reach >= needed/open_boxes = reach > needed/'
  'accept a candidate 200 nets short|s/if best_count >= needed:/if best_count >= needed - 200:/'
  'accept a candidate one net short|s/if best_count >= needed:/if best_count >= needed - 1:/'
  'join the corner tests with or|s/reach = ((lows @ columns <= high) \& (highs @ columns >= low))/reach = ((lows @ columns <= high) | (highs @ columns >= low))/'
  'count a candidate with or|s/counts = ((estimates >= low) \& (estimates <= high))/counts = ((estimates >= low) | (estimates <= high))/'
  'always halve the first layer|s/axis = ((box_high - box_low) \* weight).argmax(axis=1)/axis = numpy.zeros(len(box_low), dtype=int)/'
  'leave a gap below the middle|s/box_high\[index, axis\] = middle/box_high[index, axis] = middle * 0.9/'
  'leave a gap above the middle|s/upper_low\[index, axis\] = middle/upper_low[index, axis] = middle * 1.1/'
  'widen the band|s/high = (1 + limit_pct \/ 100.0) \* references - fixed/high = (1 + limit_pct \/ 50.0) * references - fixed/'
  'scale the returned values|s/values\[used\] = point/values[used] = point * 1.0001/'
  'allow 100 times the open boxes|s/if len(box_low) > max_boxes:/if len(box_low) > 100 * max_boxes:/'
  'allow one more open box|s/if len(box_low) > max_boxes:/if len(box_low) > max_boxes + 1:/'
  'allow one open box fewer|s/if len(box_low) > max_boxes:/if len(box_low) >= max_boxes:/'
  'rule out a layer that leaves exactly the nets that may be outside|s/if outside\[column\] <= len(references) - needed\]/if outside[column] < len(references) - needed]/'
  'skip the test that the range pushes the carrying nets outside|s/if (carrying \& ~pushed_out).any():/if False:/'
  'give the search of the other nets the first fraction|s/fraction=(needed - 0.5) \/ rest.sum(), top=top,/fraction=fraction, top=top,/'
  'equivalent: low corner as candidate|s/centres = (lows + highs) \/ 2/centres = lows/'
)
survived=0
for entry in "${changes[@]}"; do
  name=${entry%%|*}
  edit=${entry#*|}
  sed "$edit" flow/lib/correlate.py > "$work/flow/lib/correlate.py"
  if cmp -s flow/lib/correlate.py "$work/flow/lib/correlate.py"; then
    echo "NOT APPLIED  $name"
    survived=$((survived + 1))
    continue
  fi
  if timeout 300 python3 "$work/tests/correlation_search.py" > "$work/out.txt" 2>&1; then
    verdict=SURVIVED
    [[ $name == equivalent:* ]] || survived=$((survived + 1))
  else
    verdict=CAUGHT
  fi
  echo "$verdict  $name"
done
echo "$survived changes survived that are not equivalent"
[[ $survived -eq 0 ]]
