#!/bin/bash
# Landing checks, one make target each

failed_steps=()
passed=0

for step in "$@"; do
    # Run one step and keep going after a failure
    echo "== make $step"
    if make --no-print-directory "$step"; then
        passed=$((passed + 1))
    else
        failed_steps+=("$step")
        echo "== make $step failed"
    fi
done

if [ ${#failed_steps[@]} -ne 0 ]; then
    echo "failed: ${failed_steps[*]}"
fi
echo "$passed passed, ${#failed_steps[@]} failed"
[ ${#failed_steps[@]} -eq 0 ]
