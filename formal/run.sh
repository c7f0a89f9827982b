#!/usr/bin/env bash
# Thaw-CHK cache protocol models
set -u

here=$(cd "$(dirname "$0")" && pwd)
work=${FORMAL_BUILD:-$here/../build/formal}
limit=300
status=0

# Check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found (rumur is the Debian package rumur)"
    exit 2
  fi
done
mkdir -p "$work" || { echo "FAIL: cannot create $work"; exit 2; }

# Model name and the deadlock mode its rules need
models="l2_messages:stuck pipeline:stuttering"

for entry in $models; do
  name=${entry%%:*}
  deadlock=${entry#*:}
  echo "== $name: rumur"
  if ! rumur --threads 4 --deadlock-detection "$deadlock" --output "$work/$name.c" "$here/$name.m"; then
    echo "FAIL: $name: rumur rejected the model"
    status=1
    continue
  fi

  echo "== $name: cc"
  if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread; then
    echo "FAIL: $name: the verifier does not compile"
    status=1
    continue
  fi

  # Run with a time limit; progress goes to the terminal every ten seconds
  echo "== $name: check (limit ${limit} s)"
  start=$(date +%s)
  timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1 &
  pid=$!
  while kill -0 "$pid" 2>/dev/null; do
    sleep 10
    line=$(grep "states explored.*queue\.$" "$work/$name.log" | tail -1)
    [ -n "$line" ] && echo "   $(( $(date +%s) - start )) s:${line#*:}"
  done
  wait "$pid"
  code=$?

  # Report the verdict
  summary=$(grep -E "^[[:space:]]+[0-9]+ states, [0-9]+ rules fired" "$work/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ "$code" -eq 124 ]; then
    echo "FAIL: $name: time-out after ${limit} s"
    status=1
  elif [ "$code" -ne 0 ]; then
    grep -E "failed|error|deadlock" "$work/$name.log" | head -3
    echo "FAIL: $name: exit $code, trace in $work/$name.log"
    status=1
  elif grep -q "No error found." "$work/$name.log" && [ -n "$summary" ]; then
    echo "PASS: $name: $summary"
  else
    echo "FAIL: $name: no verdict in $work/$name.log"
    status=1
  fi
done

exit $status
