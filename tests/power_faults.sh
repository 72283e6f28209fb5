#!/bin/bash
# usage: tests/power_faults.sh OUT "RUNNER"
# RUNNER is the simulator run of tools/checks_sim.mk (CHECK_SIM_SCRIPT), called as RUNNER LOG FILE_LIST TOP OPTION...
set -uo pipefail

if [ $# -ne 2 ] || [ -z "$2" ]; then
  echo "usage: $0 OUT RUNNER" >&2
  echo "POWER FAULTS FAIL: no simulator run given"
  exit 2
fi
out=$1
runner=$2
top=kingfisher_bin_power_tb
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rm -rf "$out"
mkdir -p "$out"

# good copies: the base from rtl/, the drop patched from it
make_copy() {
  local dest=$1 revision=$2
  mkdir -p "$dest"
  if [ "$revision" = drop ]; then
    bash eco/apply.sh "$dest/rtl" drop || return 1
  else
    mkdir -p "$dest/rtl"
    cp rtl/*.sv "$dest/rtl"/
  fi
  mkdir -p "$dest/sim"
  cp sim/fakeregfile_128x64.sv sim/ICGx1_ASAP7_75t_L.sv "$dest/sim"/
  {
    echo "$dest/rtl/kfb_pkg.sv"
    ls "$dest"/rtl/*.sv | grep -v '/kfb_pkg\.sv$' | sort
    echo "$dest/sim/fakeregfile_128x64.sv"
    echo "$dest/sim/ICGx1_ASAP7_75t_L.sv"
    echo tests/register_file_check.sv
    echo tests/power_tb.sv
  } > "$dest/files.f"
}

for revision in base drop; do
  make_copy "$out/good_$revision" "$revision" || { echo "POWER FAULTS FAIL: no $revision copy"; exit 1; }
done

# Replace the first OLD after the first ANCHOR in FILE (an empty anchor is the start of the file). The
# edit must change the file, so that a fault whose text has moved stops the check instead of running a
# good copy.
edit() {
  local file=$1 anchor=$2 old=$3 new=$4
  python3 - "$file" "$anchor" "$old" "$new" <<'EOF'
import sys
path, anchor, old, new = sys.argv[1:]
text = open(path).read()
start = text.find(anchor) if anchor else 0
at = text.find(old, start) if start >= 0 else -1
if at < 0:
    sys.exit(f"{path}: '{old}' not found after '{anchor}'")
open(path, "w").write(text[:at] + new + text[at + len(old):])
EOF
}

# name@revision@file@anchor@old@new@expected failure
faults=(
  "layers field 0x13@base@rtl/kfb_pkg.sv@@LAYER_RELEASE = 8'h14@LAYER_RELEASE = 8'h13@returned 00130000, expected 00140000"
  "ECO field 0x01@base@rtl/kfb_pkg.sv@@ECO_LEVEL = 8'h00@ECO_LEVEL = 8'h01@returned 00140100, expected 00140000"
  "REV field 0x01 on the base@base@rtl/kfb_pkg.sv@@RTL_REVISION = 8'h00@RTL_REVISION = 8'h01@returned 00140001, expected 00140000"
  "REV field 0x00 on the drop@drop@rtl/kfb_pkg.sv@@RTL_REVISION = 8'h01@RTL_REVISION = 8'h00@returned 00140000, expected 00140001"
  "bit 24 set@base@rtl/ahb_regfile.sv@@{8'd0, kfb_pkg::LAYER_RELEASE@{8'h01, kfb_pkg::LAYER_RELEASE@returned 01140000, expected 00140000"
  "decode of word 0x015 (0x054)@base@rtl/ahb_regfile.sv@@REVISION_WORD = 10'h014@REVISION_WORD = 10'h015@returned 00000000, expected 00140000"
  "decode of word bits 4:0 alone@base@rtl/ahb_regfile.sv@end else begin@(word == REVISION_WORD);@(word[4:0] == REVISION_WORD[4:0]);@read of 0x0d0 returned 00140000, expected 00000000"
  "read flag not reset by hresetn@base@rtl/ahb_regfile.sv@@read_revision <= 1'b0;@read_revision <= taken & ~hwrite & (word == REVISION_WORD);@returned 00140000, expected 00000000"
  "read flag gated by the core reset@base@rtl/ahb_regfile.sv@end else begin@(word == REVISION_WORD);@(word == REVISION_WORD) & ~core_in_reset;@core reset alone, first cycle after hresetn rises: read of 0x050 returned 00000000, expected 00140000"
  "read gate enable stuck at 1@base@rtl/sram_2p_128x64.sv@u_read_gate@(rd_en | ~rst_n)@(1'b1)@rclk rose 1 times at the edge, expected 0 with ren_in 0, rst_n 1, scan_en 0"
  "write gate enable stuck at 1@base@rtl/sram_2p_128x64.sv@u_write_gate@(wr_en | ~rst_n)@(1'b1)@wclk rose 1 times at the edge, expected 0 with wen_in 0, rst_n 1, scan_en 0"
  "read gate enable without the reset@base@rtl/sram_2p_128x64.sv@u_read_gate@(rd_en | ~rst_n)@(rd_en)@rclk rose 0 times at the edge, expected 1 with ren_in 0, rst_n 0, scan_en 0"
  "write gate enable without the reset@base@rtl/sram_2p_128x64.sv@u_write_gate@(wr_en | ~rst_n)@(wr_en)@wclk rose 0 times at the edge, expected 1 with wen_in 0, rst_n 0, scan_en 0"
  "read gate enabled by wr_en@base@rtl/sram_2p_128x64.sv@u_read_gate@(rd_en | ~rst_n)@(wr_en | ~rst_n)@rclk rose"
  "write gate enabled by rd_en@base@rtl/sram_2p_128x64.sv@u_write_gate@(wr_en | ~rst_n)@(rd_en | ~rst_n)@wclk rose"
  "read gate test enable tied to 0@base@rtl/sram_2p_128x64.sv@u_read_gate@.test_enable (scan_en)@.test_enable (1'b0)@rclk rose 0 times at the edge, expected 1 with ren_in 0, rst_n 1, scan_en 1"
  "write gate test enable tied to 0@base@rtl/sram_2p_128x64.sv@u_write_gate@.test_enable (scan_en)@.test_enable (1'b0)@wclk rose 0 times at the edge, expected 1 with wen_in 0, rst_n 1, scan_en 1"
  "read data taken at every read clock edge@base@sim/fakeregfile_128x64.sv@posedge rclk@if (ren_in) begin@if (1'b1) begin@rdata_out changed"
  "snapshot busy with its synchronized acknowledge@base@rtl/ahb_regfile.sv@@snapshot_request | snapshot_closing;@snapshot_request | snapshot_closing | snapshot_done;@then 1: the write at R + 2 was not taken"
  "clear busy with its synchronized acknowledge@base@rtl/ahb_regfile.sv@@clear_request | clear_closing;@clear_request | clear_closing | clear_done;@then 2: the write at R + 2 was not taken"
  "snapshot write ignored while an acknowledge is high@drop@rtl/ahb_regfile.sv@@hwdata[0] & ~snapshot_busy;@hwdata[0] & ~snapshot_busy & ~snapshot_done;@then 1: the write at R + 2 was not taken"
  "counter registers copied at the acknowledge's rise@base@rtl/ahb_regfile.sv@@assign copy = snapshot_closing & ~snapshot_done;@assign copy = snapshot_request & snapshot_done;@while busy, expected the previous snapshot"
  "counter registers copied at the acknowledge's rise on the drop@drop@rtl/ahb_regfile.sv@@assign copy = snapshot_closing & ~snapshot_done;@assign copy = snapshot_request & snapshot_done;@while busy, expected the previous snapshot"
)

# runs: the good copies with both seeds, each faulty copy with seed 1
status=0
run() {
  local dir=$1 revision=$2 seed=$3
  local log=$dir/seed_$seed.log
  $runner "$log" "$dir/files.f" "$top" "+seed=$seed" "+revision=$revision" > /dev/null 2>&1
  echo $? > "$log.status"
}

for revision in base drop; do
  for seed in 1 2; do
    run "$out/good_$revision" "$revision" "$seed"
    log=$out/good_$revision/seed_$seed.log
    if [ "$(cat "$log.status")" = 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      echo "good $revision, seed $seed: BENCH PASS"
    else
      echo "good $revision, seed $seed: did not pass, see $log"
      tail -n 5 "$log"
      status=1
    fi
  done
done

index=0
for fault in "${faults[@]}"; do
  IFS='@' read -r name revision file anchor old new expected <<< "$fault"
  index=$((index + 1))
  dir=$out/fault_$index
  cp -r "$out/good_$revision" "$dir"
  sed -i "s|$out/good_$revision/|$dir/|g" "$dir/files.f"
  if ! edit "$dir/$file" "$anchor" "$old" "$new"; then
    echo "fault $index ($name): not applied"
    status=1
    continue
  fi
  echo "$name" > "$dir/fault.txt"
  diff -u "$out/good_$revision/$file" "$dir/$file" > "$dir/fault.diff"
  run "$dir" "$revision" 1
  log=$dir/seed_1.log
  first=$(grep -m 1 'BENCH FAIL' "$log")
  if [ -z "$first" ]; then
    echo "fault $index ($name): not caught, see $log"
    tail -n 5 "$log"
    status=1
  elif [[ "$first" != *"$expected"* ]]; then
    echo "fault $index ($name): failed otherwise than expected ('$expected'): $first"
    status=1
  elif [ "$(cat "$log.status")" = 0 ]; then
    echo "fault $index ($name): BENCH FAIL printed, but the simulator exited 0"
    status=1
  else
    echo "fault $index ($name): $first"
  fi
done

if [ $status -ne 0 ]; then
  echo "POWER FAULTS FAIL, see $out"
  exit 1
fi
echo "POWER FAULTS PASS"
