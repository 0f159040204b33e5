#!/usr/bin/env bash
# Run a check on wrong copies of a flow script, each of which it must fail.
#
#   fault_copies.sh DIR ORIGINAL COPY_VAR CHECK_SCRIPT -- NAME SED EXPECT [NAME SED EXPECT ...]
#
# For each fault NAME, the copy DIR/NAME.tcl is ORIGINAL edited by the sed
# expression SED; it must differ from ORIGINAL. CHECK_SCRIPT then runs in
# openroad with the copy in the environment variable COPY_VAR (the rest of
# its environment is this script's), and must exit non-zero, print CHECK
# FAIL and print a line that matches EXPECT. The first fault that is not
# seen ends this script with exit 1.
set -uo pipefail
dir=$1 original=$2 copy_var=$3 check=$4
shift 4
[ "${1:-}" = "--" ] || { echo "fault_copies: no -- before the faults"; exit 1; }
shift
[ $# -gt 0 ] && [ $(( $# % 3 )) -eq 0 ] || { echo "fault_copies: the faults are not NAME SED EXPECT triples"; exit 1; }
rm -rf "$dir"
mkdir -p "$dir"
count=0
while [ $# -gt 0 ]; do
  name=$1 expression=$2 expect=$3
  shift 3
  copy=$dir/$name.tcl log=$dir/$name.log
  sed "$expression" "$original" > "$copy" || { echo "fault_copies: sed failed on the $name fault"; exit 1; }
  if cmp -s "$original" "$copy"; then
    echo "fault_copies: the $name fault changed nothing in $original"
    exit 1
  fi
  if env "$copy_var=$copy" openroad -exit -no_init -threads 1 "$check" > "$log" 2>&1; then
    echo "fault_copies: the check passed on the $name fault (log $log)"
    exit 1
  fi
  grep "^FAIL" "$log"
  if ! grep -q "^CHECK FAIL" "$log" || ! grep -q -- "$expect" "$log"; then
    echo "fault_copies: the $name fault did not end in CHECK FAIL with \"$expect\" (log $log)"
    exit 1
  fi
  count=$((count + 1))
done
echo "fault_copies: the check failed on each of $count wrong copies of $original"
