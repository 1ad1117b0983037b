#!/usr/bin/env bash
# ============================================================================
# run_checks.sh  Run make targets in turn and count results
# ============================================================================
set -u

log_dir=build/checks
mkdir -p "$log_dir"

passed=0
failed=0
failed_names=""

for target in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$target" >"$log_dir/$target.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failed_names="$failed_names $target"
  fi
  end=$(date +%s)
  printf '%-28s %s  %4d s\n' "$target" "$result" "$((end - start))"
  if [ "$result" = FAIL ]; then
    tail -n 25 "$log_dir/$target.log" | sed 's/^/    /'
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "failed:$failed_names"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
