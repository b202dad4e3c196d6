#!/bin/sh
# Usage: run.sh [TASK...] runs tasks of mutant19.sby, run.sh mask [TASK...] those of mask.sby.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(git -C "$here" rev-parse --show-toplevel)
out="$root/build/mutant19"
mkdir -p "$out/src"

# MUTATED SOURCES
# Survivor 19 holds 'state_q == DOWN' at 1 in the clear term of line 55. Only
# the write link of the FIFO takes the mutated copy, as in the partition.
expect='  assign clear = (state_q == DOWN) && peer_stable && !peer_sync[1];'
if [ "$(sed -n 55p "$root/rtl/lib/xing_link.sv")" != "$expect" ]; then
  echo "mutant19: rtl/lib/xing_link.sv line 55 is not the mutated line" >&2
  exit 1
fi
sed -e 's/^module xing_link (/module xing_link_mutant19 (/' \
    -e "55s/(state_q == DOWN) \&\& /1'b1 \&\& /" \
    "$root/rtl/lib/xing_link.sv" > "$out/src/xing_link_mutant19.sv"
sed -e 's/^module async_fifo #(/module async_fifo_mutant19 #(/' \
    -e 's/^  xing_link u_wr_link (/  xing_link_mutant19 u_wr_link (/' \
    "$root/rtl/lib/async_fifo.sv" > "$out/src/async_fifo_mutant19.sv"

# Exactly the four intended lines (two module names, the clear term, the write link) must differ from the RTL.
changed=$( (diff "$root/rtl/lib/xing_link.sv" "$out/src/xing_link_mutant19.sv" || true;
            diff "$root/rtl/lib/async_fifo.sv" "$out/src/async_fifo_mutant19.sv" || true) | grep -c '^>' )
if [ "$changed" -ne 4 ]; then
  echo "mutant19: expected 4 changed lines in the mutated copies, found $changed" >&2
  exit 1
fi

# PROOFS
cd "$here"
export TMPDIR=/tmp
if [ "${1:-}" = mask ]; then
  shift
  sby -f --prefix "$out/mask" mask.sby "$@"
else
  sby -f --prefix "$out/mutant19" mutant19.sby "$@"
fi
