#!/usr/bin/env bash
# usage: scripts/scan_flush.sh [--odb FILE] [--chains FILE] [--out DIR]
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
odb=$repo/build/base/results/asap7/qfm/base/3_place.odb
chains=$repo/build/base/reports/scan_chains.txt
out=$repo/build/scan_flush

while [ $# -gt 0 ]; do
  case $1 in
    --odb) odb=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "SCAN_FLUSH FAIL: $*"
  exit 1
}

for tool in openroad iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$odb" ] || fail "missing database $odb"
[ -f "$chains" ] || fail "missing chain report $chains"
mkdir -p "$out"
rm -f "$out/qfm_placed.v" "$out/scan_flush_chains.svh" "$out/scan_flush.vvp" "$out/sim.log"

# placed netlist
cat > "$out/write_netlist.tcl" <<EOF
read_db {$odb}
write_verilog {$out/qfm_placed.v}
EOF
timeout 300 openroad -no_init -no_splash -threads 4 -exit "$out/write_netlist.tcl" > "$out/openroad.log" 2>&1 \
  || { tail -20 "$out/openroad.log"; fail "openroad could not write the netlist"; }
[ -s "$out/qfm_placed.v" ] || fail "no netlist written"

# chain lengths and flop order from the report
python3 - "$chains" > "$out/scan_flush_chains.svh" <<'PY' || fail "cannot parse $chains"
import re, sys
chains = {}
current = None
for number, line in enumerate(open(sys.argv[1]), 1):
    line = line.rstrip("\n")
    header = re.fullmatch(r"chain (\d+) clock (\S+) length (\d+) from scan_in\[(\d+)\] to scan_out\[(\d+)\]", line)
    if header:
        index, _, length, port_in, port_out = header.groups()
        if not index == port_in == port_out:
            sys.exit(f"line {number}: chain {index} runs from scan_in[{port_in}] to scan_out[{port_out}]")
        current = int(index)
        if current in chains:
            sys.exit(f"line {number}: chain {current} listed twice")
        chains[current] = (int(length), [])
    elif line.startswith("  ") and current is not None and line.strip():
        chains[current][1].append(line.strip().replace("\\", ""))
    else:
        sys.exit(f"line {number}: not understood: {line}")
if sorted(chains) != list(range(16)):
    sys.exit(f"chains found: {sorted(chains)}, expected 0 to 15")
for index, (length, flops) in chains.items():
    if length != len(flops) or length == 0:
        sys.exit(f"chain {index} states length {length} and lists {len(flops)} flops")
print(f"localparam int LONGEST = {max(length for length, _ in chains.values())};")
print("function automatic int report_length(input int chain);")
print("  case (chain)")
for index in range(16):
    print(f"    {index}: return {chains[index][0]};")
print("  endcase")
print("  return 0;")
print("endfunction")
print("task automatic check_order(input int sample);")
for index in range(16):
    for position, name in enumerate(chains[index][1], 1):
        print(f'  check_flop({index}, {position}, "{name}", u_dut.\\{name} .QN, sample);')
print("endtask")
PY

# the kit models carry the RVT suffix only, so their LVT and SLVT names are made here
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=$out/asap7_cells.v
: > "$cells"
for flavor in L SL; do
  for file in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v; do
    [ -f "$kit/$file" ] || fail "missing kit model $kit/$file"
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$kit/$file" >> "$cells"
  done
done
models=("$repo"/rtl/models/*.sv)
[ -f "${models[0]}" ] || fail "no macro models in $repo/rtl/models"
bench=$repo/tests/scan_flush_tb.sv
[ -f "$bench" ] || fail "missing $bench"

timeout 300 iverilog -g2012 -o "$out/scan_flush.vvp" -s scan_flush_tb -I "$out" \
  "$out/qfm_placed.v" "${models[@]}" "$cells" "$bench" > "$out/build.log" 2>&1 \
  || { grep -v 'sorry: ifnone' "$out/build.log" | head -40; fail "iverilog could not build the simulation"; }

status=0
timeout 600 vvp -n "$out/scan_flush.vvp" > "$out/sim.log" 2>&1 || status=$?
grep -v '\$finish called' "$out/sim.log" || true
[ $status -eq 0 ] || fail "vvp exited with status $status"
grep -q '^SCAN_FLUSH PASS' "$out/sim.log" || fail "see $out/sim.log"
