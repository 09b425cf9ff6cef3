#!/bin/bash
set -euo pipefail
out=${1:-build/formal/head_read}
rm -rf "$out"
mkdir -p "$out"
cp tb/formal/head_read.sby tb/formal/regfile_read.v rtl/lzhc_rf_128x64.sv rtl/lzhc_insert.sv "$out"

# MUTATED COPIES
# The enable of head file 0 is held high (top mutant 20), and held low for a copy that must fail.
enable=".ren   (hash_valid \&\& hash\[9\] == 1'(f)),"
sed "s/$enable/.ren   ((hash_valid \&\& hash[9] == 1'(f)) || f == 0),/" rtl/lzhc_insert.sv > "$out/lzhc_insert_held_high.sv"
sed "s/$enable/.ren   ((hash_valid \&\& hash[9] == 1'(f)) \&\& f != 0),/" rtl/lzhc_insert.sv > "$out/lzhc_insert_held_low.sv"
for copy in held_high held_low; do
  changed=$(diff rtl/lzhc_insert.sv "$out/lzhc_insert_$copy.sv" | grep -c '^>' || true)
  if [ "$changed" != 1 ]; then
    echo "head_read: $changed lines changed in the $copy copy, expected 1"
    exit 1
  fi
done

# PROOF
cd "$out"
sby -f head_read.sby
