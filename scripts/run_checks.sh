#!/bin/bash
# Landing checks, side by side within the cores
# Each argument is one make target as NAME:THREADS or NAME:THREADS:AFTER,
# where AFTER lists the targets (joined by +) that must pass first; a target
# written ~NAME need only have ended, passed or not. A step starts as soon as
# its prerequisites allow and enough cores are free, the steps given first
# taking precedence, so the thread counts in use never add up to more than
# CHECK_CORES. A step whose prerequisite failed is not run and counts as
# failed.

log_dir=${CHECK_LOGS:-build/checks}
cores=${CHECK_CORES:-$(nproc)}
rm -rf "$log_dir"
mkdir -p "$log_dir"
start=$(date +%s)

# Read the steps
declare -a names
declare -A threads after state began seconds
for spec in "$@"; do
    IFS=: read -r name count prerequisites <<< "$spec"
    if [ -z "$name" ] || ! [[ "$count" =~ ^[0-9]+$ ]]; then
        echo "run_checks: step '$spec' is not NAME:THREADS[:AFTER]"
        exit 2
    fi
    names+=("$name")
    threads[$name]=$count
    after[$name]=${prerequisites//+/ }
    state[$name]=waiting
done
for name in "${names[@]}"; do
    for prerequisite in ${after[$name]}; do
        if [ -z "${state[${prerequisite#\~}]}" ]; then
            echo "run_checks: $name waits for $prerequisite, which is not a step"
            exit 2
        fi
    done
done
echo "Checks: ${#names[@]} steps on $cores cores, logs in $log_dir"

# Start whatever can start, then wait for one step to end
declare -A step_of_pid
in_use=0
running=0
while true; do
    for name in "${names[@]}"; do
        [ "${state[$name]}" = waiting ] || continue
        ready=1
        for prerequisite in ${after[$name]}; do
            if [ "${prerequisite:0:1}" = "~" ]; then
                case ${state[${prerequisite#\~}]} in
                    passed|failed|skipped) continue ;;
                    *) ready=0; break ;;
                esac
            fi
            case ${state[$prerequisite]} in
                passed) ;;
                failed|skipped)
                    state[$name]=skipped
                    echo "== make $name not run: $prerequisite failed"
                    ready=0
                    break ;;
                *) ready=0; break ;;
            esac
        done
        [ "$ready" = 1 ] || continue
        need=${threads[$name]}
        if [ $((in_use + need)) -gt "$cores" ] && [ "$running" -gt 0 ]; then
            continue
        fi
        make --no-print-directory "$name" > "$log_dir/$name.log" 2>&1 &
        step_of_pid[$!]=$name
        state[$name]=running
        began[$name]=$(date +%s)
        in_use=$((in_use + need))
        running=$((running + 1))
        echo "== make $name started ($need threads, $in_use of $cores in use)"
    done
    [ "$running" -gt 0 ] || break
    wait -n -p ended_pid
    status=$?
    name=${step_of_pid[$ended_pid]}
    seconds[$name]=$(( $(date +%s) - began[$name] ))
    in_use=$((in_use - threads[$name]))
    running=$((running - 1))
    if [ "$status" -eq 0 ]; then
        state[$name]=passed
    else
        state[$name]=failed
    fi
    echo "== make $name ${state[$name]} in ${seconds[$name]} s"
done

# Report every step in the order given, then the end of each failed log
passed=0
failed_steps=()
for name in "${names[@]}"; do
    case ${state[$name]} in
        passed) passed=$((passed + 1)) ;;
        failed) failed_steps+=("$name") ;;
        *) failed_steps+=("$name") ;;
    esac
    printf '%-24s %-8s %s\n' "$name" "${state[$name]}" "${seconds[$name]:+${seconds[$name]} s}"
done
for name in "${failed_steps[@]}"; do
    [ -f "$log_dir/$name.log" ] || continue
    echo "== make $name failed; last lines of $log_dir/$name.log:"
    tail -n 60 "$log_dir/$name.log"
done

echo "Checks took $(( $(date +%s) - start )) s"
if [ ${#failed_steps[@]} -ne 0 ]; then
    echo "failed: ${failed_steps[*]}"
fi
echo "$passed passed, ${#failed_steps[@]} failed"
[ ${#failed_steps[@]} -eq 0 ]
