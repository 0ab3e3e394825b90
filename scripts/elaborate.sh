#!/bin/bash
set -u
cd "$(dirname "$0")/.."
unit=$1
last=${2:-write_json}
shift $(( $# < 2 ? $# : 2 ))
out=build/elaborate/$unit${TAG:+-$TAG}
cap=${CAP_BYTES:-12884901888}
rm -rf "$out"
mkdir -p "$out"

# SCRIPT
# The kit's cells and the memories stand as black boxes, as in the check.
sources="$(grep -v '^\s*$' rtl/files.f | tr '\n' ' ') $(ls rtl/models/* | tr '\n' ' ')"
black=$(for model in rtl/models/*; do basename "${model%.*}"; done | sed 's/^/--blackboxed-module /' | tr '\n' ' ')
[ "$unit" = harq_top ] && black="$black --blackboxed-module harq_slice"
# OPT_EXPR="-mux_undef -keepdc" is a trial that differs from the check: constants then pass
# through multiplexers whose other input is undefined.
opt=${OPT_EXPR:--keepdc}
passes=(
  "hierarchy -top $unit" "proc -norom" "tribuf" "flatten -noscopeinfo" "chformal -remove"
  "delete t:\$print" "opt_expr $opt" "opt_clean" "wreduce -keepdc" "opt_clean" "alumacc"
  "memory_collect" "memory_map" "techmap" "dfflegalize -cell \$_DFFSR_PPP_ x -cell \$_DLATCHSR_PPP_ x"
  "techmap" "opt_clean" "stat" "write_json $out/rtl.json"
)
{
  echo "read_slang --top $unit --single-unit --keep-hierarchy --compat=vcs --timescale 1ns/1ps" \
       "--ignore-assertions --ignore-timing --unroll-limit 200000 --threads 1 $black $* -Irtl $sources"
  for pass in "${passes[@]}"; do
    echo "$pass"
    [ "${pass%% *}" = "$last" ] && break
  done
} > "$out/run.ys"

# RUN WITH A SAMPLER
# The sampler records resident memory once a second beside the pass that the log names last.
/usr/bin/time -v -o "$out/time.txt" timeout 1800 prlimit --as="$cap" \
  yosys -L "$out/yosys.log" -q -s "$out/run.ys" > "$out/stdout.txt" 2>&1 &
watcher=$!
started=$SECONDS
while kill -0 $watcher 2>/dev/null; do
  pid=$(pgrep -x yosys.bin -P "$(pgrep -x timeout -P $watcher)" 2>/dev/null)
  if [ -n "$pid" ]; then
    rss=$(awk '/VmRSS/ {print int($2 / 1024)}' /proc/$pid/status 2>/dev/null)
    pass=$(tac "$out/yosys.log" 2>/dev/null | grep -m1 -oP 'Executing \K[A-Z_]+(?= (pass|backend|frontend))')
    echo "$((SECONDS - started)) ${rss:-0} ${pass:-READ_SLANG}" >> "$out/memory.txt"
  fi
  sleep 1
done
wait $watcher
status=$?

# SUMMARY
wall=$(sed -n 's/.*Elapsed (wall clock) time.*: //p' "$out/time.txt")
peak=$(awk '/Maximum resident/ {printf "%.2f", $NF / 1048576}' "$out/time.txt")
echo "$unit ${TAG:-} last=$last exit=$status wall=$wall peak_gb=$peak"
[ -f "$out/memory.txt" ] && awk '$2 > peak[$3] {peak[$3] = $2} END {for (p in peak) printf "  %-16s %8.2f GB\n", p, peak[p] / 1024}' "$out/memory.txt" | sort -k2 -n
grep -E '^ +[0-9]+ +(cells|wire bits)$' "$out/yosys.log" | tail -2
exit $status
