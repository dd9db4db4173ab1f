#!/bin/sh
# Elastic FIFO unit test at every accepted depth
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/bench/unit
mkdir -p "$build"
status=0

for depth in 3 4 5 6; do
  folder=$build/elastic_fifo_$depth
  rm -rf "$folder"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module elastic_fifo_tb -GDEPTH=$depth -Mdir "$folder" \
      "$root/rtl/lichen_pkg.sv" -y "$root/rtl" -y "$root/tb/cells" "$root/rtl/rx_elastic_fifo.sv" \
      "$root/tests/unit/elastic_fifo_tb.sv" > "$folder.build.log" 2>&1; then
    echo "depth $depth: build failed, see $folder.build.log"
    status=1
    continue
  fi
  "$folder/Velastic_fifo_tb" > "$folder.log" 2>&1
  result=$(tail -n 20 "$folder.log" | grep -E '^BENCH (PASS|FAIL)' | tail -n 1)
  echo "depth $depth: ${result:-no verdict}"
  case "$result" in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
done

exit $status
