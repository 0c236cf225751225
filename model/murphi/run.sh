#!/usr/bin/env bash
# Protocol models: build, run, and check that each case fails as listed
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD:-$root/build/murphi}
threads=2
limit=300
mkdir -p "$out"

if ! command -v rumur > /dev/null; then
  echo "FAIL: rumur not found (Debian package rumur)"
  exit 1
fi
if ! command -v cc > /dev/null; then
  echo "FAIL: no C compiler"
  exit 1
fi

passed=0
failed=0
printf '%-34s %-8s %12s %8s  %s\n' model result states seconds note

# run NAME SOURCE EXPECT: EXPECT empty means no error may be found
run() {
  local name=$1 source=$2 expect=$3 status start seconds states result note
  rumur --quiet --threads "$threads" --symmetry-reduction heuristic --set-capacity 2147483648 \
    --output "$out/$name.c" "$source"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  start=$(date +%s)
  set +e
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  set -e
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -n 1 | cut -d ' ' -f 1)

  result=FAIL
  note=""
  if [ "$status" -eq 124 ]; then
    note="time-out after $limit s"
  elif [ -z "$expect" ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
      result=pass
    else
      note=$(grep -m 1 -A 2 'error trace for' "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
      note=${note:-"exit status $status"}
    fi
  else
    if [ "$status" -eq 1 ] && grep -qF "$expect" "$out/$name.log"; then
      result=pass
      note="fails as expected: $expect"
    else
      note="expected failure not seen: $expect"
    fi
  fi

  printf '%-34s %-8s %12s %8s  %s\n' "$name" "$result" "${states:-none}" "$seconds" "$note"
  if [ "$result" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# case NAME MODEL FROM TO EXPECT: the model with one line changed must fail
case_of() {
  local name=$1 model=$2 from=$3 to=$4 expect=$5
  if ! grep -qF "$from" "$here/$model.m"; then
    printf '%-34s %-8s %12s %8s  %s\n' "$name" FAIL none 0 "line not found: $from"
    failed=$((failed + 1))
    return
  fi
  sed "s/$from/$to/" "$here/$model.m" > "$out/$name.m"
  run "$name" "$out/$name.m" "$expect"
}

# Models
run link "$here/link.m" ""
run context_pipeline "$here/context_pipeline.m" ""

# Link cases
case_of link_one_pending_bit link "TWO_PENDING_BITS: true" "TWO_PENDING_BITS: false" \
  "gap mark on a section that follows its predecessor"
case_of link_stale_prefetch link "PREFETCH_FOLLOWS_APPEND: true" "PREFETCH_FOLLOWS_APPEND: false" \
  "every page and descriptor returns once traffic drains"
case_of link_decode_in_window link "DECODE_AT_HEAD: true" "DECODE_AT_HEAD: false" \
  "page freed before its WRITE reached the bank"
case_of link_window_254 link "APPEND_LAST: SLOTS - 1" "APPEND_LAST: SLOTS - 2" \
  "section dropped at append while the release engine is within GRACE"
case_of link_desc_one_part link "WRITE_AT_LAST_PART: true" "WRITE_AT_LAST_PART: false" \
  "every page and descriptor returns once traffic drains"
case_of link_count_every_part link "COUNT_TAKEN: true" "COUNT_TAKEN: false" \
  "descriptor count below zero"
case_of link_free0_one_page link "FREE_ALL_PAGES: true" "FREE_ALL_PAGES: false" \
  "every page and descriptor returns once traffic drains"
case_of link_free0_in_window link "FREE_AT_HEAD: true" "FREE_AT_HEAD: false" \
  "page freed before its WRITE reached the bank"
case_of link_free2_before_d1 link "D1_BEFORE_FREE: true" "D1_BEFORE_FREE: false" \
  "descriptor read for reclaim before it is written"
case_of link_mark_on_arrival link "MARK_AT_HEAD: true" "MARK_AT_HEAD: false" \
  "descriptor read for reclaim before it is written"
case_of link_reclaim_without_next link "RECLAIM_FOLLOWS_NEXT: true" "RECLAIM_FOLLOWS_NEXT: false" \
  "every page and descriptor returns once traffic drains"

# Context pipeline cases
case_of pipeline_lookup_blind context_pipeline "LOOKUP_SEES_PIPELINE: true" "LOOKUP_SEES_PIPELINE: false" \
  "fragment missed the context open for its port ID"
case_of pipeline_reclaim_direct context_pipeline "RECLAIM_IN_PIPELINE: true" "RECLAIM_IN_PIPELINE: false" \
  "fragment continues a context that was reclaimed"

echo "model: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
