#!/bin/sh
record=$1
shift
start=$(date +%s)
"$@"
status=$?
echo $(( $(date +%s) - start )) > "$record"
exit $status
