#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail

cd "$(dirname "$0")/.."

log_dir=${CI_LOG_DIR:-build/ci}
make_command=${MAKE:-make}
rm -rf "$log_dir"
mkdir -p "$log_dir"
results=$log_dir/results
: > "$results"

# Run steps in order, each into its own log, and stop at the first failure
# A step's log is printed whole once the step ends, under a lock, so that the output of
# the two branches never interleaves.
run_steps() {
    local step start status
    for step in "$@"; do
        start=$SECONDS
        echo "ci: $step started"
        $make_command --no-print-directory "$step" > "$log_dir/$step.log" 2>&1
        status=$?
        (
            flock 9
            sed "s/^/  $step | /" "$log_dir/$step.log"
            if [ "$status" -eq 0 ]; then
                echo "ci: $step passed in $((SECONDS - start)) s"
                echo "$step passed $((SECONDS - start))" >> "$results"
            else
                echo "ci: $step failed after $((SECONDS - start)) s"
                echo "$step failed $((SECONDS - start))" >> "$results"
            fi
        ) 9> "$log_dir/lock"
        [ "$status" -eq 0 ] || return 1
    done
}

source_steps=${CI_SOURCE_STEPS:-formal ci-bench}
layout_steps=${CI_LAYOUT_STEPS:-synth place check-floorplan}
early_step=${CI_EARLY_STEP:-ci-early}
equivalence_step=${CI_EQUIVALENCE_STEP:-eqcheck}

# Start the branch that needs only the sources
run_steps $source_steps &
source_branch=$!

# Run the layout branch, then the early run beside equivalence on the placed design
# The early run reads the placed design without going through the stages again, so that only
# one make at a time checks the stages' sums.
if run_steps $layout_steps; then
    run_steps $early_step &
    early_branch=$!
    run_steps $equivalence_step
    wait "$early_branch"
fi
wait "$source_branch"

# Count the steps, and fail on any that failed or never ran
expected=($source_steps $layout_steps $early_step $equivalence_step)
passed=$(grep -c ' passed ' "$results")
failed=$(grep -c ' failed ' "$results")
not_run=0
for step in "${expected[@]}"; do
    grep -q "^$step " "$results" || { echo "ci: $step did not run"; not_run=$((not_run + 1)); }
done
echo "ci: $passed passed, $failed failed, $not_run not run in $SECONDS s"
[ "$failed" -eq 0 ] && [ "$not_run" -eq 0 ]
