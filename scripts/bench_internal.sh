#!/usr/bin/env bash
# usage: scripts/bench_internal.sh [--design FILE] [--config TOML] [--out DIR] [--jobs N]
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
design=$repo/design.json
config=$repo/signoff/qfm.toml
out=$repo/build/bench_internal
jobs=3

while [ $# -gt 0 ]; do
  case $1 in
    --design) design=$(cd "$(dirname "$2")" && pwd)/$(basename "$2"); shift 2 ;;
    --config) config=$(cd "$(dirname "$2")" && pwd)/$(basename "$2"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "BENCH_INTERNAL FAIL: $*"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# design files, then the bench files, and the revision's defines, as the design's JSON lists them, and the
# bench runs of the design and of the sign-off configuration that names it
[ -f "$design" ] || fail "missing $design"
[ -f "$config" ] || fail "missing $config"
python3 - "$design" "$config" "$out/files.txt" "$out/defines.txt" "$out/runs.txt" <<'PY' || fail "cannot read $design or $config"
import json, os, sys, tomllib
design = json.load(open(sys.argv[1]))
config = tomllib.load(open(sys.argv[2], "rb"))
if os.path.basename(config["design"]) != os.path.basename(sys.argv[1]):
    sys.exit(f"{sys.argv[2]} names {config['design']}, not {sys.argv[1]}")
with open(sys.argv[3], "w") as files:
    for name in design["files"] + design["bench"]["files"]:
        print(name, file=files)
with open(sys.argv[4], "w") as defines:
    for name in design.get("defines") or []:
        print(f"-D{name}", file=defines)
runs = list(design["bench"]["plusargs"])
for extra in config.get("extra_bench") or []:
    runs += extra["plusargs"]
if len(runs) < 12:
    sys.exit(f"only {len(runs)} bench runs listed")
with open(sys.argv[5], "w") as listing:
    for number, args in enumerate(runs, 1):
        print(f"bench_{number:02d} {args}", file=listing)
PY
defines=()
while read -r define; do
  defines+=("$define")
done < "$out/defines.txt"

sources=("$repo"/rtl/models/*.sv)
[ -f "${sources[0]}" ] || fail "no macro models in $repo/rtl/models"
[ -f "$repo/tb/kit_cells.sv" ] || fail "missing $repo/tb/kit_cells.sv"
sources+=("$repo/tb/kit_cells.sv")
while read -r name; do
  [ -f "$repo/$name" ] || fail "missing $repo/$name"
  sources+=("$repo/$name")
done < "$out/files.txt"

# the bench reads signals inside the design only when built with QFM_TB_INTERNAL
timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -j "$jobs" --Mdir "$out/obj" --top-module qfm_tb -o bench \
  -DQFM_TB_INTERNAL ${defines[@]+"${defines[@]}"} "${sources[@]}" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "verilator could not build the bench"; }

# each run stands on its own, and the script fails when any of them fails
failed=0
while read -r name args; do
  status=0
  (cd "$repo" && timeout 300 "$out/obj/bench" $args +period_ns=1) > "$out/$name.log" 2>&1 || status=$?
  echo "== $name: $args"
  grep -E '^(FIGURE|workload:|token_write:|merge_stream:|merge_draw_stream:|BENCH)' "$out/$name.log" || true
  if [ $status -ne 0 ]; then
    echo "$name: simulation ended with status $status"
    failed=1
  elif grep -q '^BENCH FAIL' "$out/$name.log" || ! tail -n 20 "$out/$name.log" | grep -q '^BENCH PASS'; then
    echo "$name: no BENCH PASS"
    failed=1
  fi
done < <(cat - "$out/runs.txt" <<'RUNS'
window_take +test=workload +seed=1 +window_probe
token_write +test=token_write +seed=13
merge_stream +test=merge_stream +seed=18
merge_draw_stream +test=merge_draw_stream +seed=20
merge_long_draws +test=merge_draw_stream +seed=21 +draw_quads_min=600 +draw_quads_max=6000
RUNS
)

grep -q '^FIGURE window_quads_per_kcycle ' "$out/window_take.log" || fail "no window take figure in $out/window_take.log"
grep -q '^FIGURE fifo_growth_rows ' "$out/window_take.log" || fail "no FIFO growth figure in $out/window_take.log"
grep -q '^FIGURE token_write_samples ' "$out/token_write.log" || fail "no token write figure in $out/token_write.log"
while read -r name test; do
  grep -q "^FIGURE ${test}_quads_per_kcycle " "$out/$name.log" || fail "no port rate figure in $out/$name.log"
  grep -q '^FIGURE fifo_growth_rows ' "$out/$name.log" || fail "no FIFO growth figure in $out/$name.log"
  # the bench fails a run where advance_sure is high without a head advance, or where the pressure close
  # differs from its span limit; the streams must exercise both
  grep -q '^FIGURE advance_sure_cycles [1-9]' "$out/$name.log" || fail "advance_sure never high in $out/$name.log"
  grep -q '^FIGURE pressure_cycles [1-9]' "$out/$name.log" || fail "no pressure close in $out/$name.log"
done <<'STREAMS'
merge_stream merge_stream
merge_draw_stream merge_draw_stream
merge_long_draws merge_draw_stream
STREAMS
[ $failed -eq 0 ] || fail "a run failed, see $out"
echo "BENCH_INTERNAL PASS"
