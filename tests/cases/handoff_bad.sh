#!/bin/bash
# Damaged hand-off views for the read-back check

set -euo pipefail
views=$1
damaged=$2
mkdir -p "$damaged"

# Link every view, then put the damaged copies in place of some
for view in "$views"/*; do
  ln -sf "$(realpath "$view")" "$damaged/$(basename "$view")"
done

# Replace a view with a copy, failing when the damage changed nothing
replace() {
  local name=$1
  local what=$2
  rm "$damaged/$name"
  cat > "$damaged/$name"
  if cmp -s "$views/$name" "$damaged/$name"; then
    echo "damage: $name is unchanged"
    exit 1
  fi
  echo "damaged: $name, $what"
}

# Raise the setup uncertainty of clk_dp by 5 ps
sed 's/^set_clock_uncertainty -setup 25\.0* clk_dp$/set_clock_uncertainty -setup 30.0 clk_dp/' "$views/piedmont_func.sdc" \
  | replace piedmont_func.sdc "clk_dp setup uncertainty 30 ps"

# Drop the parasitics of the first net, which is loaded
awk '/^\*D_NET \*1 /{ skip = 1 } skip && /^\*END/{ skip = 0; next } !skip' "$views/piedmont_slow.spef" \
  | replace piedmont_slow.spef "first net without parasitics"

# Cut the slow shift model and the stream short
head -c 200000 "$views/piedmont_shift_slow.lib" | replace piedmont_shift_slow.lib "cut at 200 kB"
head -c 100000 "$views/piedmont.gds" | replace piedmont.gds "cut at 100 kB"
