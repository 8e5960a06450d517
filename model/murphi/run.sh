#!/usr/bin/env bash
# ===========================================================================
# run.sh  Build and check the protocol models
# ===========================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/murphi
mkdir -p "$work"
threads=2
limit=300
failures=0

command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }

# ---------------------------------------------------------------------------
# Build and run one model, expect pass or error
# ---------------------------------------------------------------------------

check() {
  local name=$1 source=$2 expect=$3
  local log=$work/$name.log
  rumur --threads $threads --deadlock-detection off --output "$work/$name.c" "$source"
  cc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread
  local start=$SECONDS
  timeout $limit "$work/$name" >"$log" 2>&1 || true
  local states
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$log" | sed 's/^[[:space:]]*//' || true)
  if grep -q 'No error found' "$log"; then
    result=pass
  elif grep -q 'error(s) found' "$log"; then
    result=error
  else
    result=timeout
  fi
  printf '%-40s %-8s %-8s %6ss  %s\n' "$name" "$expect" "$result" $((SECONDS - start)) "$states"
  if [ "$result" != "$expect" ]; then
    failures=$((failures + 1))
  fi
}

# Copy a model with one constant changed
variant() {
  local source=$1 constant=$2 value=$3 name=$4
  sed -E "s/^(  $constant +: ).*;/\1$value;/" "$source" >"$work/$name.m"
  grep -Eq "^  $constant +: $value;" "$work/$name.m"
  echo "$work/$name.m"
}

# ---------------------------------------------------------------------------
# Models as specified
# ---------------------------------------------------------------------------

fill=$root/model/murphi/tfu_fill_protocol.m
tag=$root/model/murphi/tfu_tag_pipeline.m

printf '%-40s %-8s %-8s %7s  %s\n' model expect result time states
check fill_protocol "$fill" pass
check tag_pipeline "$tag" pass

# ---------------------------------------------------------------------------
# Broken variants, each must be caught
# ---------------------------------------------------------------------------

check fill_l2_answers_after_reset "$(variant "$fill" L2_KEEPS_RESET_RULE false fill_l2_answers_after_reset)" error
check fill_stray_to_requested_slot "$(variant "$fill" STRAY_FILL_FREE_ONLY false fill_stray_to_requested_slot)" error
check fill_forward_without_credit "$(variant "$fill" FORWARD_NEEDS_CREDIT false fill_forward_without_credit)" error
check fill_reset_keeps_slots "$(variant "$fill" RESET_CLEARS_SLOTS false fill_reset_keeps_slots)" error
check fill_stray_on_wire "$(variant "$fill" STRAY_FILL_ON_WIRE true fill_stray_on_wire)" error

check tag_one_bypass_entry "$(variant "$tag" BYPASS_ENTRIES 1 tag_one_bypass_entry)" error
check tag_no_lru_on_hit "$(variant "$tag" LRU_ON_HIT false tag_no_lru_on_hit)" error
check tag_clear_keeps_valid "$(variant "$tag" CLEAR_CLEARS_VALID false tag_clear_keeps_valid)" error
check tag_head_skips_fill "$(variant "$tag" HEAD_WAITS_FOR_FILL false tag_head_skips_fill)" error
check tag_no_full_stall "$(variant "$tag" STALL_WHEN_FULL false tag_no_full_stall)" error

echo "$((12 - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
