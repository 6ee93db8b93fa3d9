#!/usr/bin/env bash
# usage: scripts/check_view_sdc.sh FILE...
set -o pipefail
if [ $# -eq 0 ]; then
  echo "usage: $0 FILE..."
  exit 2
fi

status=0
for file in "$@"; do
  if [ ! -s "$file" ]; then
    echo "view_sdc: $file missing or empty"
    status=1
    continue
  fi

  # only clk may carry a source latency, since every other clock is generated from it inside the block
  latency=$(grep -c 'set_clock_latency' "$file")
  on_clk=$(grep -c '^set_clock_latency -source [0-9.]* \[get_clocks {clk}\]$' "$file")
  if [ "$latency" -ne "$on_clk" ]; then
    grep -n 'set_clock_latency' "$file" | grep -v '\[get_clocks {clk}\]$' | sed "s|^|view_sdc: $file:|"
    echo "view_sdc: $file gives a clock other than clk a latency"
    status=1
  fi

  # generated clocks keep their source
  grep -n '^create_generated_clock' "$file" | grep -v -- '-source ' | sed "s|^|view_sdc: no source in $file:|" && status=1
  echo "view_sdc: $file $latency latency lines, $(grep -c '^create_generated_clock' "$file") generated clocks"
done
exit $status
