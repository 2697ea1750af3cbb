#!/bin/sh
# ============================================================================
# seeded_faults.sh : check that each seeded protocol fault fails
# ============================================================================

source_dir=$1
build_dir=$2
mkdir -p "$build_dir"
status=0
tab=$(printf '\t')

while IFS="$tab" read -r name model edit; do
  case $name in
    ''|'#'*) continue ;;
  esac
  base=$build_dir/$name

  sed "$edit" "$source_dir/$model.m" > "$base.m"
  if cmp -s "$base.m" "$source_dir/$model.m"; then
    echo "FAULT $name NOT APPLIED"
    status=1
    continue
  fi

  if ! $MODEL_RUMUR --output "$base.c" "$base.m" > "$base.rumur.log" 2>&1 \
     || ! $MODEL_CC $MODEL_CFLAGS -o "$base.verifier" "$base.c" -lpthread; then
    echo "FAULT $name BUILD FAILED"
    status=1
    continue
  fi

  timeout "$MODEL_LIMIT" "$base.verifier" > "$base.log" 2>&1
  code=$?
  if [ $code -ne 0 ] && [ $code -ne 124 ] && grep -q 'error(s) found' "$base.log"; then
    reason=$(grep -A2 -e 'error trace for' "$base.log" | tail -1)
    if grep -q 'liveness property .* violated' "$base.log"; then
      reason=$(grep -m1 -o 'liveness property .* violated' "$base.log")
    fi
    reason=$(echo "$reason" | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: //')
    echo "FAULT $name CAUGHT: $reason"
  else
    echo "FAULT $name MISSED (exit $code)"
    status=1
  fi
done < "$source_dir/seeded_faults.txt"

exit $status
