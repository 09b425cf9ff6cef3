#!/bin/bash
set -euo pipefail
out=${1:-build/formal/outbuf_grant}
shift || true
tasks=("$@")

# The induction task over every property is not run by default, because the solver did not decide it in
# 20 minutes. Its part without the page counts is proved by prove_blocks.
if [ ${#tasks[@]} = 0 ]; then
  tasks=(cover bmc prove_blocks full_buffer release_1_1 held_unmended release_1_1_full free_unmended)
fi
rm -rf "$out"
mkdir -p "$out"
cp tb/formal/outbuf_grant.sby tb/formal/outbuf_grant_env.sv rtl/lzhc_outbuf.sv rtl/lzhc_sram_256x128.sv \
  sim/fakeram_256x128.v "$out"

# FAULTY COPIES
# Release 1.1 comes from its own commit. Each half-mended copy takes back one of the two mends of
# 8e3c574 from the mended RTL.
git show e7c94dc:rtl/lzhc_outbuf.sv > "$out/lzhc_outbuf_1_1.sv"

sed 's/^\(\s*\)if (free_after\[i\])$/\1if (free_map[i])/' rtl/lzhc_outbuf.sv > "$out/lzhc_outbuf_free_unmended.sv"

release_term=" - 5'(release_free \&\& release_block == 4'(m));"
sed -e "s/$release_term/;/" \
    -e "s/^\(\s*\)if (page_grant \&\& grant_block == 4'(m))$/\1if (releasing \&\& release_left == 5'd0 \&\& release_block == 4'(m))\n\1  held[m] <= '0;\n\1else if (page_grant \&\& grant_block == 4'(m))/" \
    rtl/lzhc_outbuf.sv > "$out/lzhc_outbuf_held_unmended.sv"

for copy in free_unmended:1:1 held_unmended:2:4; do
  IFS=: read -r name removed added <<< "$copy"
  changes=$(diff rtl/lzhc_outbuf.sv "$out/lzhc_outbuf_$name.sv" || true)
  if [ "$(grep -c '^<' <<< "$changes")" != "$removed" ] || [ "$(grep -c '^>' <<< "$changes")" != "$added" ]; then
    echo "outbuf_grant: the $name copy changes other lines than expected"
    exit 1
  fi
done

# CHECKS
cd "$out"
status=0
sby -j 4 -f outbuf_grant.sby "${tasks[@]}" || status=$?

# Each task that must fail has to fail on its own property, not on another one.
for expected in full_buffer:full_buffer_unreached release_1_1:held_agrees held_unmended:held_agrees \
                release_1_1_full:granted_page_free free_unmended:granted_page_free; do
  IFS=: read -r task property <<< "$expected"
  if [ -d "outbuf_grant_$task" ] && ! grep -q "failed assertion .*\.$property at" "outbuf_grant_$task/logfile.txt"; then
    echo "outbuf_grant: task $task did not fail on $property"
    status=1
  fi
done
exit $status
