#!/bin/bash
# Runs the tile bench of an earlier revision and the working tree's on the same RTL, each with a
# trace of the tile's ports at every falling edge of clk (scripts/checks/tile_port_trace.sv), and
# prints each run's last lines and figures and the first cycle at which the traces differ.
#   scripts/bench_edge.sh REVISION [RTL_ROOT]
# REVISION names the commit whose tb/pyr_tile_tb.sv is the old bench; RTL_ROOT (default: this
# checkout) holds rtl/ and tb/models/. Output goes to $BENCH_EDGE_DIR (default build/bench-edge).
set -euo pipefail
rev=${1:?usage: scripts/bench_edge.sh REVISION [RTL_ROOT]}
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${2:-$root}" && pwd)
out=${BENCH_EDGE_DIR:-$root/build/bench-edge}
period=${BENCH_PERIOD_NS:-0.943}
mkdir -p "$out/old" "$out/new"
git -C "$root" show "$rev:tb/pyr_tile_tb.sv" > "$out/old/pyr_tile_tb.sv"
cp "$root/tb/pyr_tile_tb.sv" "$out/new/pyr_tile_tb.sv"
sources=("$rtl/rtl/pyr_pkg.sv" "$rtl/rtl/lib/pyr_icg.sv" "$rtl"/rtl/tile/*.sv "$rtl"/tb/models/*.sv)
for side in old new; do
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --timescale 1ns/1ps \
    --prefix Vbench -j 2 --Mdir "$out/$side/obj" "${sources[@]}" "$out/$side/pyr_tile_tb.sv" \
    "$root/scripts/checks/tile_port_trace.sv" > "$out/$side/build.log" 2>&1 \
    || { tail -20 "$out/$side/build.log"; exit 1; }
  "$out/$side/obj/Vbench" +test=late_reads +period_ns="$period" +trace="$out/$side/trace.txt" \
    > "$out/$side/run.log" 2>&1 || true
  if [ $side = old ]; then echo "== old bench, of $rev:"; else echo "== new bench, of the working tree:"; fi
  grep -v '^- [A-Z]\|^- tb/\|^- S i m' "$out/$side/run.log" | grep -v '^$' || true
done
if cmp -s "$out/old/trace.txt" "$out/new/trace.txt"; then
  echo "== traces equal over $(wc -l < "$out/new/trace.txt") cycles"
else
  first=$(cmp "$out/old/trace.txt" "$out/new/trace.txt" | sed -n 's/.* line \([0-9]*\).*/\1/p' || true)
  echo "== traces differ first at falling edge $first; the edges before it and that edge, old then new:"
  sed -n "$((first > 2 ? first - 2 : 1)),${first}p" "$out/old/trace.txt"
  echo "--"
  sed -n "$((first > 2 ? first - 2 : 1)),${first}p" "$out/new/trace.txt"
fi
