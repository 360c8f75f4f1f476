#!/bin/sh
set -e
output=$1
settings=$2
shift 2
inputs=
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
shift

for file in $inputs; do
  [ -f "$file" ] || { echo "stage.sh: missing input $file" >&2; exit 1; }
done

# A stage is redone when the contents of its inputs or its settings change. Dates are
# not compared, because the checkout is laid anew while build/ is kept.
stamp=$output.sha256
digest=$( { printf '%s\n' "$settings"; sha256sum $inputs; } | sha256sum | cut -d' ' -f1)
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "$(basename "$output") is up to date"
  exit 0
fi

rm -f "$stamp"
log=${output%.*}.log
case $output in
  *.gds|*.lyt) log=$output.log ;;
esac
echo "making $(basename "$output"), log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 20 "$log" >&2
  echo "stage.sh: $(basename "$output") failed" >&2
  exit 1
fi
[ -f "$output" ] || { echo "stage.sh: $output was not written" >&2; exit 1; }
echo "$digest" > "$stamp"
echo "$(basename "$output") took $(( $(date +%s) - start )) s"
