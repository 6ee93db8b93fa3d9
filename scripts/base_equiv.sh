#!/usr/bin/env bash
# usage: scripts/base_equiv.sh [--ref COMMIT] [--root DIR] [--out DIR]
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
ref=main
root=$repo
out=$repo/build/checks/base_equiv

while [ $# -gt 0 ]; do
  case $1 in
    --ref) ref=$2; shift 2 ;;
    --root) root=$(cd "$2" && pwd); shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "BASE_EQUIV FAIL: $*"
  exit 1
}

for tool in yosys git python3 tar; do
  command -v $tool > /dev/null || fail "$tool not found"
done
rm -rf "$out"
mkdir -p "$out/ref"
out=$(cd "$out" && pwd)

# reference RTL from the commit
git -C "$repo" archive "$ref" design.json rtl | tar -x -C "$out/ref" || fail "cannot read $ref"

sources() {
  python3 - "$1/design.json" <<'PY' || fail "cannot read $1/design.json"
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name)
PY
}

read_design() {
  local tree=$1
  local files=()
  local name
  for name in $(sources "$tree"); do
    [ -f "$tree/$name" ] || fail "missing $tree/$name"
    files+=("$tree/$name")
  done
  echo "read_verilog -sv -lib $repo/scripts/formal/boxes.v"
  echo "read_slang --top qfm -D QFM_MERGE_WAYS=2 ${files[*]}"
  echo "synth -flatten -noabc -top qfm"
  echo "select -set boxes t:ICGx1_ASAP7_75t_L t:INVx1_ASAP7_75t_L t:AO22x2_ASAP7_75t_L t:DFFASRHQNx1_ASAP7_75t_L" \
    "t:fakeram_256x64 t:fakeregfile_128x64"
  echo "expose -input @boxes %co:+[GCLK,Y,QN,rd_out,rdata_out] w:* %i"
  echo "expose @boxes %ci1 w:* %i i:* %d"
  echo "delete @boxes"
}

# backward merges pair up the swapped inputs of commutative gates, which can never be proven,
# so every gate and flip-flop type is merged forward only
forward_only=""
for type in _AND_ _OR_ _XOR_ _NOT_ _MUX_ _DFF_P_ _DFFE_PP_ _SDFF_PN0_ _SDFF_PN1_ _SDFF_PP0_ _SDFFE_PN0P_ \
    _SDFFE_PN1P_ _SDFFE_PP0N_ _SDFFE_PP0P_ _SDFFCE_PN0P_; do
  forward_only="$forward_only -fwonly \$$type"
done

# both netlists at MERGE_WAYS = 2, matched by register and port names. The kit cells and macros are
# cut out, because the proof has no model for a black box. Their outputs become inputs shared by
# both netlists, and their inputs become outputs, so they are still compared.
{
  read_design "$out/ref"
  echo "rename qfm gold"
  echo "design -stash gold"
  read_design "$root"
  echo "rename qfm gate"
  echo "design -stash gate"
  echo "read_verilog -sv -lib $repo/scripts/formal/boxes.v"
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  echo "equiv_make gold gate equiv"
  echo "hierarchy -top equiv"
  echo "equiv_struct -icells $forward_only"
  echo "equiv_simple -seq 2"
  echo "equiv_induct -seq 1"
  echo "equiv_status"
} > "$out/equiv.ys"

yosys -m slang -q -l "$out/yosys.log" -s "$out/equiv.ys" > /dev/null 2>&1 || fail "yosys stopped, see $out/yosys.log"

# an undecided point fails like a different one
summary=$(grep -E "Found [0-9]+ \\\$equiv cells" "$out/yosys.log" | tail -1)
proven=$(grep -oE "Of those cells [0-9]+ are proven and [0-9]+ are unproven" "$out/yosys.log" | tail -1)
[ -n "$summary" ] && [ -n "$proven" ] || fail "no equiv_status summary in $out/yosys.log"
total=$(echo "$summary" | grep -oE "[0-9]+" | head -1)
unproven=$(echo "$proven" | grep -oE "[0-9]+" | tail -1)
[ "$total" -gt 0 ] || fail "no matched points"
[ "$unproven" -eq 0 ] || fail "$unproven of $total points unproven against $ref (list in $out/yosys.log)"
echo "BASE_EQUIV PASS: $total points proven against $ref ($(git -C "$repo" rev-parse --short "$ref"))"
