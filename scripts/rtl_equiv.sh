#!/usr/bin/env bash
# Synthesized netlist against the RTL
set -euo pipefail

if [[ $# -ne 2 ]]; then
  echo "usage: $0 NETLIST.v BUILD_FOLDER" >&2
  exit 2
fi
if [[ ! -s "$1" ]]; then
  echo "rtl_equiv: FAIL, no netlist at $1"
  exit 1
fi
netlist="$(realpath "$1")"
out="$(mkdir -p "$2" && realpath "$2")"
here="$(cd "$(dirname "$0")" && pwd)"
platform="${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}"
limit="${RTL_EQUIV_TIMEOUT:-4h}"
jobs="${RTL_EQUIV_JOBS:-4}"
depth="${RTL_EQUIV_SEQ:-2}"
retry="${RTL_EQUIV_RETRY_SEQ:-3}"
cone="${RTL_EQUIV_CONE:-}"
start=$SECONDS

# Name the flip-flops after their registers
echo "rtl_equiv: naming flip-flops in $netlist"
rm -f "$out"/named.v "$out"/registers.txt "$out"/unnamed.txt "$out"/points.txt
touch "$out/unnamed.txt"
awk -v netlist="$out/named.v" -v register_list="$out/registers.txt" -v unnamed_list="$out/unnamed.txt" \
  -f "$here/rtl_equiv_flops.awk" "$netlist" "$netlist"
if [[ ! -s "$out/named.v" || ! -s "$out/registers.txt" ]]; then
  echo "rtl_equiv: FAIL, no named flip-flop in $netlist"
  exit 1
fi

# Pair the designs once
echo "rtl_equiv: pairing with Yosys, limit $limit"
rm -f "$out"/paired.il "$out"/pairs.txt "$out"/points.txt "$out"/round*
set +e
env TMPDIR=/tmp PLATFORM_DIR="$platform" RTL_EQUIV_RTL="$here/../rtl" RTL_EQUIV_OUT="$out" RTL_EQUIV_CONE="$cone" \
  RTL_EQUIV_NETLIST="$out/named.v" RTL_EQUIV_REGISTERS="$out/registers.txt" \
  timeout "$limit" yosys -c "$here/rtl_equiv.tcl" -l "$out/yosys.log" | grep --line-buffered '^rtl_equiv: '
status=${PIPESTATUS[0]}
set -e
if [[ $status -ne 0 || ! -s "$out/paired.il" || ! -s "$out/pairs.txt" ]]; then
  grep -m 5 'ERROR' "$out/yosys.log" | sed 's/^/rtl_equiv: /' || true
  echo "rtl_equiv: FAIL, pairing stopped with status $status (log in $out/yosys.log)"
  exit 1
fi
echo "rtl_equiv: paired in $((SECONDS - start)) s"

# Prove a list of points over a number of cycles, dealt to shards in blocks of 32 consecutive
# cells. Neighbouring cells are mostly bits of one word, which share a cone, and the blocks
# spread the costly cones evenly. The points left unproven go to round$round.unproven, and a
# failed round lists its unchecked and unproven points in points.txt.
prove_round() {
  local round=$1 cycles=$2 list=$3
  local count shard status seconds found=0 failed=0 shards=()
  local total
  total=$(wc -l < "$list")
  awk '{ name = $0; sub(/.*\$/, "", name); print (name ~ /^[0-9]+$/ ? name : 0), $0 }' "$list" \
    | sort -k1,1n -k2 | awk -v jobs="$jobs" -v prefix="$out/round$round" \
      '{ print $2 > (prefix "_shard" (int((NR - 1) / 32) % jobs) ".points") }'

  # Start every shard in its own process
  echo "rtl_equiv: round $round proves $total points over $cycles cycles in $jobs shards, limit $limit each"
  for ((shard = 0; shard < jobs; shard++)); do
    if [[ -s "$out/round${round}_shard$shard.points" ]]; then
      shards+=("$shard")
      (
        begin=$SECONDS
        set +e
        env TMPDIR=/tmp RTL_EQUIV_OUT="$out" RTL_EQUIV_ROUND="$round" RTL_EQUIV_SHARD="$shard" RTL_EQUIV_SEQ="$cycles" \
          timeout "$limit" yosys -c "$here/rtl_equiv_prove.tcl" -l "$out/round${round}_shard$shard.log" \
          | grep --line-buffered '^rtl_equiv: '
        echo "${PIPESTATUS[0]} $((SECONDS - begin))" > "$out/round${round}_shard$shard.exit"
      ) &
    fi
  done
  wait

  # Check that every shard ran to its end
  for shard in "${shards[@]}"; do
    status=missing
    seconds="?"
    read -r status seconds < "$out/round${round}_shard$shard.exit" || true
    echo "rtl_equiv: round $round shard $shard stopped with status $status after $seconds s"
    count=$(wc -l < "$out/round${round}_shard$shard.points")
    if [[ $status == 124 ]]; then
      echo "rtl_equiv: FAIL, round $round shard $shard gave no verdict within $limit"
      sed 's/^/Unchecked /' "$out/round${round}_shard$shard.points" >> "$out/points.txt"
      failed=1
    elif [[ $status != 0 || ! -s "$out/round${round}_shard$shard.done" || ! -s "$out/round${round}_shard$shard.status" ]]; then
      grep -m 5 'ERROR' "$out/round${round}_shard$shard.log" | sed 's/^/rtl_equiv: /' || true
      echo "rtl_equiv: FAIL, round $round shard $shard wrote no result (log in $out/round${round}_shard$shard.log)"
      sed 's/^/Unchecked /' "$out/round${round}_shard$shard.points" >> "$out/points.txt"
      failed=1
    elif ! grep -q "Found $count \\\$equiv cells" "$out/round${round}_shard$shard.status"; then
      echo "rtl_equiv: FAIL, round $round shard $shard did not check all its $count points"
      sed 's/^/Unchecked /' "$out/round${round}_shard$shard.points" >> "$out/points.txt"
      failed=1
    else
      found=$((found + count))
    fi
  done
  if [[ $failed -ne 0 ]]; then
    grep -h 'Unproven' "$out/round${round}"_shard*.status >> "$out/points.txt" 2> /dev/null || true
    return 1
  fi
  if [[ $found -ne $total ]]; then
    echo "rtl_equiv: FAIL, round $round checked $found of $total points"
    return 1
  fi

  # Merge the unproven points
  cat "$out/round${round}"_shard*.status | grep 'Unproven' > "$out/round$round.status" || true
  awk '{ sub(/^ *Unproven \$equiv /, ""); sub(/: .*/, ""); print "equiv/" $0 }' "$out/round$round.status" \
    > "$out/round$round.unproven"
  echo "rtl_equiv: round $round left $(wc -l < "$out/round$round.unproven") of $total points unproven after $((SECONDS - start)) s"
}

# Prove every point over the set number of cycles
if ! prove_round 1 "$depth" "$out/pairs.txt"; then
  echo "rtl_equiv: $((SECONDS - start)) s"
  exit 1
fi
cp "$out/round1.status" "$out/points.txt"

# Try the unproven points again over more cycles. A point that needs a register that only one
# side has, two deep, is proved only here.
if [[ -s "$out/round1.unproven" && $retry -gt $depth ]]; then
  if ! prove_round 2 "$retry" "$out/round1.unproven"; then
    echo "rtl_equiv: $((SECONDS - start)) s"
    exit 1
  fi
  cp "$out/round2.status" "$out/points.txt"
fi

# Verdict
unproven=$(grep -c 'Unproven' "$out/points.txt" || true)
echo "rtl_equiv: $((SECONDS - start)) s"
if [[ $unproven -ne 0 ]]; then
  head -20 "$out/points.txt" | sed 's/^ */rtl_equiv: /'
  echo "rtl_equiv: FAIL, Found a total of $unproven unproven \$equiv cells."
  exit 1
fi
if [[ -n $cone ]]; then
  echo "rtl_equiv: FAIL, only the points behind $cone were checked"
  exit 1
fi
echo "rtl_equiv: pass, every paired register, port and macro input of $(basename "$netlist") equals the RTL"
