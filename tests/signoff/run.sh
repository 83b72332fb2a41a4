#!/bin/bash
expect=PASS
suffix=""
if [ "$1" = --bad ]; then
  expect=FAIL
  suffix="-$2"
  shift 2
fi
name=$1
seconds=$2
shift 2
dir=${CHECKS_OUT:-build/checks}
mkdir -p $dir
log=$dir/$name$suffix.log
start=$(date +%s)
timeout -k 30 $seconds "$@" > $log 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
verdict=$(grep -E "^$name: (PASS|FAIL)" $log | tail -1)

if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  echo "$name: FAIL time-out after $seconds s, see $log"
  exit 1
fi
if [ -z "$verdict" ]; then
  echo "$name: FAIL no verdict line (exit $status), see $log"
  exit 1
fi
if [[ $verdict == "$name: PASS"* ]] && [ $status -ne 0 ]; then
  echo "$name: FAIL exit $status after its PASS line, see $log"
  exit 1
fi

if [ $expect = FAIL ]; then
  if [[ $verdict == "$name: FAIL"* ]] && [ $status -ne 0 ]; then
    echo "$name on bad input ${suffix#-} failed as it must ($elapsed s): $verdict"
    exit 0
  fi
  echo "$name: FAIL passed bad input ${suffix#-} ($elapsed s): $verdict"
  exit 1
fi
echo "$verdict ($elapsed s, log $log)"
[[ $verdict == "$name: PASS"* ]]
