#!/usr/bin/env bash
# Kit cell models for every threshold flavour

set -euo pipefail
source_dir=$1
target_dir=$2

# The kit ships RVT models only; the LVT and SLVT cells share their function
mkdir -p "$target_dir"
count=0
for model in "$source_dir"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v; do
  test -f "$model" || { echo "cell models: missing $model"; exit 1; }
  name=$(basename "$model")
  cp "$model" "$target_dir/$name"
  for flavour in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$target_dir/${name/RVT/${flavour}VT}"
  done
  count=$((count + 1))
done
echo "cell models: $count kit files, each as RVT, LVT and SLVT, in $target_dir"
