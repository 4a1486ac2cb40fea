#!/bin/sh
# Expect: sl_cw_rd_ready. The read-queue count of hop_slice_data loses its reset.
# Usage: read_queue_count.sh DIR, which receives a run-time copy of rtl/ with the edit applied.
set -eu
cd "$(dirname "$0")/../../.."
copy=$1
edited=$copy/hop_slice_data.sv
line="            queue_count_q <= '0;"

rm -rf "$copy"
mkdir -p "$copy"
cp rtl/*.sv "$copy/"

# The line must be there exactly once before the edit and gone after it
test "$(grep -c -x -F "$line" "$edited")" -eq 1 || { echo "read_queue_count: reset line not found once"; exit 1; }
grep -v -x -F "$line" rtl/hop_slice_data.sv >"$edited"
test "$(grep -c -x -F "$line" "$edited")" -eq 0 || { echo "read_queue_count: edit did not apply"; exit 1; }
test "$(wc -l <"$edited")" -eq $(($(wc -l <rtl/hop_slice_data.sv) - 1)) || { echo "read_queue_count: edit removed more than one line"; exit 1; }
