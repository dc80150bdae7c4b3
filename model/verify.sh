#!/bin/sh
# verify.sh VERIFIER LIMIT pass|fail
verifier=$1
limit=$2
expect=$3
log=$verifier.log

start=$(date +%s)
timeout "$limit" "$verifier" > "$log" 2>&1
status=$?
seconds=$(($(date +%s) - start))
states=$(grep -E '^[[:space:]]+[0-9]+ states, ' "$log" | tr -s ' \t' ' ')
error=$( (grep -E 'violated|not hit' "$log"; grep -A2 'error trace for' "$log" | grep -v -e '^--' -e 'error trace for') | grep . | head -1 | tr -s ' \t' ' ')
name=$(basename "$verifier")

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, no result within $limit s"
  exit 1
fi

if [ "$expect" = pass ]; then
  grep -E 'cover ' "$log"
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "$name: pass,$states ($seconds s)"
    exit 0
  fi
  echo "$name: FAIL,$error (log in $log)"
  exit 1
fi

if [ "$status" -eq 1 ] && grep -q 'error(s) found' "$log"; then
  echo "$name: caught,$error ($seconds s)"
  exit 0
fi
echo "$name: FAIL, the mutant was not caught (exit $status, log in $log)"
exit 1
