#!/bin/bash
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out="$root/build/murphi"
limit=300
threads=4

# TOOLS

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: $tool not found (apt-get install rumur gcc coreutils)" >&2
    exit 2
  fi
done

# MODELS AND VARIANTS

models=(flc_messages flc_pipeline)
overrides=()
if [ $# -gt 0 ]; then
  models=("$1")
  shift
  overrides=("$@")
fi
mkdir -p "$out"

failed=0
for model in "${models[@]}"; do
  source="$here/$model.m"
  if [ ! -f "$source" ]; then
    echo "$model: FAIL, no file $source"
    failed=1
    continue
  fi

  # A variant sets constants and drops the covers, which only guard the model as written.
  name=$model
  if [ ${#overrides[@]} -gt 0 ]; then
    name=$model.variant
  fi
  cp "$source" "$out/$name.m"
  if [ ${#overrides[@]} -gt 0 ]; then
    for setting in "${overrides[@]}"; do
      constant=${setting%%=*}
      value=${setting#*=}
      if ! grep -qE "^  $constant: " "$out/$name.m"; then
        echo "$model: FAIL, no constant $constant"
        failed=1
        continue 2
      fi
      sed -i -E "s/^(  $constant: )[^;]*;/\1$value;/" "$out/$name.m"
    done
    sed -i -e '/^cover /,$d' -e '/^ *cover true /d' "$out/$name.m"
  fi

  # BUILD

  if ! rumur --threads $threads --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1; then
    echo "$model: FAIL, rumur did not translate the model (see $out/$name.rumur.log)"
    failed=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "$model: FAIL, the verifier did not compile (see $out/$name.cc.log)"
    failed=1
    continue
  fi

  # CHECK

  start=$(date +%s)
  timeout $limit "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -oE '^[[:space:]]*[0-9]+ states' "$out/$name.log" | tail -1 | tr -d '[:space:]')
  states=${states%states}
  if [ $status -eq 124 ]; then
    echo "$model: FAIL, time-out after $limit s"
    failed=1
  elif [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    echo "$model: PASS, ${states:-?} states, $seconds s"
  else
    reason=$( (grep -A2 'error trace for' "$out/$name.log"; grep -E 'violated|not hit' "$out/$name.log") \
              | grep -vE 'error trace for|^[[:space:]]*$' | head -1 | sed -e 's/^[[:space:]]*//' -e 's/:$//')
    echo "$model: FAIL, ${reason:-exit status $status}, ${states:-?} states, $seconds s (see $out/$name.log)"
    failed=1
  fi
done

exit $failed
