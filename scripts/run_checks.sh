#!/usr/bin/env bash
# ============================================================================
# run_checks.sh  Run make targets side by side and count results
# ============================================================================
# Each argument is a job: one target, or targets joined by commas, which run
# in turn because the later ones build on the earlier ones. CHECK_JOBS jobs
# run at a time.
set -u

log_dir=build/checks
mkdir -p "$log_dir"
jobs_at_once=${CHECK_JOBS:-3}

run_job() {
  local job=$1 status=0 target start end
  for target in ${job//,/ }; do
    start=$(date +%s)
    if make --no-print-directory "$target" >"$log_dir/$target.log" 2>&1; then
      echo "PASS $target $(( $(date +%s) - start ))" >>"$log_dir/$target.result"
    else
      echo "FAIL $target $(( $(date +%s) - start ))" >>"$log_dir/$target.result"
      status=1
      break
    fi
  done
  return $status
}

for job in "$@"; do
  for target in ${job//,/ }; do
    rm -f "$log_dir/$target.result"
  done
done

for job in "$@"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_at_once" ]; do
    wait -n
  done
  run_job "$job" &
done
wait

passed=0
failed=0
failed_names=""
for job in "$@"; do
  for target in ${job//,/ }; do
    if [ -f "$log_dir/$target.result" ]; then
      read -r result name seconds <"$log_dir/$target.result"
    else
      result=FAIL
      seconds=0
      echo "no result" >>"$log_dir/$target.log"
    fi
    printf '%-28s %s  %4d s\n' "$target" "$result" "$seconds"
    if [ "$result" = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failed_names="$failed_names $target"
      tail -n 25 "$log_dir/$target.log" | sed 's/^/    /'
    fi
  done
done

if [ "$failed" -ne 0 ]; then
  echo "failed:$failed_names"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
