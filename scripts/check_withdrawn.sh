#!/bin/bash
# Fails when a netlist names the withdrawn fakeram_256x128, or when there is
# no netlist to read.
set -u

withdrawn="fakeram_256x128"

if [ $# -eq 0 ]; then
  echo "check_withdrawn: no netlist given" >&2
  exit 1
fi

status=0
for netlist in "$@"; do
  if [ ! -s "$netlist" ]; then
    echo "check_withdrawn: $netlist is missing or empty" >&2
    status=1
    continue
  fi
  if grep -n -w "$withdrawn" "$netlist" > /tmp/check_withdrawn.$$; then
    echo "check_withdrawn: $netlist contains $withdrawn:" >&2
    head -5 /tmp/check_withdrawn.$$ >&2
    status=1
  else
    echo "check_withdrawn: $netlist has no $withdrawn"
  fi
  rm -f /tmp/check_withdrawn.$$
done
exit $status
