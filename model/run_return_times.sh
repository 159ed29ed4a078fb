#!/usr/bin/env bash
# Drain cycles against the credit return time

set -u

project_dir=$(cd "$(dirname "$0")/.." && pwd)
model_input=${1:-${MODEL_DIR:-$project_dir/model}}
build_dir=${BUILD_DIR:-$project_dir/build/return_times}
jobs=${JOBS:-4}
run_limit=${RUN_LIMIT:-600}
drain_bound=2200
delays=(2 3 4 5 6 7 8)
read -r -a threshold_list <<< "${START_CREDITS_LIST:-2 3 4 5 6 7}"
block_bins=(8 16 32)
start_time=$(date +%s)

stop() {
  echo "run_return_times: $*" >&2
  exit 2
}

with_commas() {
  local number=$1 grouped=""
  while [ ${#number} -gt 3 ]; do
    grouped=",${number: -3}$grouped"
    number=${number:0:${#number}-3}
  done
  echo "$number$grouped"
}

# Check the inputs
if ! [[ "$jobs" =~ ^[1-4]$ ]]; then
  stop "JOBS must be 1 to 4, not '$jobs'"
fi
if ! [[ "$run_limit" =~ ^[1-9][0-9]*$ ]]; then
  stop "RUN_LIMIT must be a number of seconds, not '$run_limit'"
fi
model_dir=$(cd "$model_input" 2>/dev/null && pwd) || stop "no model folder $model_input"
for file in hdma_model.sv drain_check.sv; do
  [ -f "$model_dir/$file" ] || stop "$model_dir has no $file"
done
command -v verilator > /dev/null || stop "verilator not found"
mkdir -p "$build_dir" || stop "cannot create $build_dir"
build_dir=$(cd "$build_dir" && pwd)
bench=$model_dir/drain_check.sv

# Find the case list and the return delays
names_pattern="^[[:space:]]*string[[:space:]]+case_names[[:space:]]*\[CASES\][[:space:]]*=[[:space:]]*'\{[^}]*\};[[:space:]]*$"
delay_pattern="^([[:space:]]*int[[:space:]]+unsigned[[:space:]]+case_credit_delay[[:space:]]*\[CASES\][[:space:]]*=[[:space:]]*'\{)([0-9, ]+)(\};[[:space:]]*)$"
names_matches=$(grep -cE "$names_pattern" "$bench")
delay_matches=$(grep -cE "$delay_pattern" "$bench")
[ "$names_matches" -eq 1 ] || stop "$bench has $names_matches case_names initializers, expected exactly 1"
[ "$delay_matches" -eq 1 ] || stop "$bench has $delay_matches case_credit_delay initializers, expected exactly 1"
names_line=$(grep -E "$names_pattern" "$bench")
delay_line=$(grep -nE "$delay_pattern" "$bench")
delay_number=${delay_line%%:*}
delay_line=${delay_line#*:}

names_list=${names_line#*\'\{}
names_list=${names_list%%\}*}
IFS=, read -r -a case_names <<< "${names_list//[\" ]/}"
[[ "$delay_line" =~ $delay_pattern ]] || stop "cannot split the case_credit_delay initializer"
delay_head=${BASH_REMATCH[1]}
delay_tail=${BASH_REMATCH[3]}
IFS=, read -r -a case_delays <<< "${BASH_REMATCH[2]// /}"
if [ "${#case_names[@]}" -ne "${#case_delays[@]}" ]; then
  stop "${#case_names[@]} case names but ${#case_delays[@]} return delays in $bench"
fi

# Find the start thresholds, which only the second revision on has
start_pattern="^([[:space:]]*int[[:space:]]+unsigned[[:space:]]+case_start_credits[[:space:]]*\[CASES\][[:space:]]*=[[:space:]]*'\{)([0-9, ]+)(\};[[:space:]]*)$"
start_matches=$(grep -cE "$start_pattern" "$bench")
[ "$start_matches" -le 1 ] || stop "$bench has $start_matches case_start_credits initializers, expected at most 1"
if [ "$start_matches" -eq 1 ]; then
  start_line=$(grep -nE "$start_pattern" "$bench")
  start_number=${start_line%%:*}
  start_line=${start_line#*:}
  [[ "$start_line" =~ $start_pattern ]] || stop "cannot split the case_start_credits initializer"
  start_head=${BASH_REMATCH[1]}
  start_tail=${BASH_REMATCH[3]}
  IFS=, read -r -a case_starts <<< "${BASH_REMATCH[2]// /}"
  [ "${#case_starts[@]}" -eq "${#case_names[@]}" ] || stop "${#case_names[@]} case names but ${#case_starts[@]} start thresholds in $bench"
fi

# Pick the RAW cases
measured_cases=()
measured_index=()
for index in "${!case_names[@]}"; do
  case ${case_names[$index]} in
    raw | raw7)
      measured_cases+=("${case_names[$index]}")
      measured_index+=("$index")
      ;;
  esac
done
case " ${measured_cases[*]} " in
  *" raw "*) ;;
  *) stop "$bench has no case raw" ;;
esac
thresholds=(-)
case " ${measured_cases[*]} " in
  *" raw7 "*)
    [ "$start_matches" -eq 1 ] || stop "$bench has a case raw7 but no case_start_credits initializer"
    thresholds=("${threshold_list[@]}")
    for threshold in "${thresholds[@]}"; do
      [[ "$threshold" =~ ^[0-7]$ ]] || stop "START_CREDITS_LIST holds '$threshold', not 0 to 7"
    done
    ;;
esac

echo "return times of $model_dir"
echo "cases ${measured_cases[*]}, return delays ${delays[*]}, START_CREDITS of raw7 ${thresholds[*]}, BLOCK_BINS ${block_bins[*]}, $jobs builds side by side"
echo "work folder $build_dir"

# Write one bench per return delay and threshold
# The case raw keeps START_CREDITS 0, and raw7 takes each threshold in turn.
bench_dir() {
  if [ "$2" = - ]; then echo "$build_dir/delay_$1"; else echo "$build_dir/delay_$1_start_$2"; fi
}

for delay in "${delays[@]}"; do
  for threshold in "${thresholds[@]}"; do
    values=("${case_delays[@]}")
    for index in "${measured_index[@]}"; do
      values[$index]=$delay
    done
    joined=$(IFS=,; echo "${values[*]}")
    new_line="$delay_head${joined//,/, }$delay_tail"

    delay_dir=$(bench_dir "$delay" "$threshold")
    mkdir -p "$delay_dir"
    awk -v number="$delay_number" -v text="$new_line" 'NR == number { print text; next } { print }' \
      "$bench" > "$delay_dir/drain_check.sv.step"
    expected_changes=2
    [ "$new_line" = "$delay_line" ] && expected_changes=0

    # Set the threshold of raw7
    new_start_line=""
    if [ "$threshold" != - ]; then
      starts=("${case_starts[@]}")
      for index in "${measured_index[@]}"; do
        [ "${case_names[$index]}" = raw7 ] && starts[$index]=$threshold
      done
      joined=$(IFS=,; echo "${starts[*]}")
      new_start_line="$start_head${joined//,/, }$start_tail"
      [ "$new_start_line" != "$start_line" ] && expected_changes=$((expected_changes + 2))
      awk -v number="$start_number" -v text="$new_start_line" 'NR == number { print text; next } { print }' \
        "$delay_dir/drain_check.sv.step" > "$delay_dir/drain_check.sv.new"
      rm "$delay_dir/drain_check.sv.step"
    else
      mv "$delay_dir/drain_check.sv.step" "$delay_dir/drain_check.sv.new"
    fi

    # Confirm that the initializers are the only lines changed
    changed=$(diff "$bench" "$delay_dir/drain_check.sv.new" | grep -c '^[<>]')
    matches=$(grep -cxF "$new_line" "$delay_dir/drain_check.sv.new")
    if [ -n "$new_start_line" ] && [ "$(grep -cxF "$new_start_line" "$delay_dir/drain_check.sv.new")" -ne 1 ]; then
      matches=0
    fi
    if [ "$changed" -ne "$expected_changes" ] || [ "$matches" -ne 1 ]; then
      stop "rewrite for a return delay of $delay and threshold $threshold changed $changed lines and matched $matches times, see $delay_dir/drain_check.sv.new"
    fi
    if cmp -s "$delay_dir/drain_check.sv.new" "$delay_dir/drain_check.sv"; then
      rm "$delay_dir/drain_check.sv.new"
    else
      mv "$delay_dir/drain_check.sv.new" "$delay_dir/drain_check.sv"
    fi
  done
done

# Build and run one bench
build_and_run() {
  local delay=$1 threshold=$2 bins=$3
  local label="BLOCK_BINS $bins, return after $delay cycles"
  local source work_dir
  [ "$threshold" != - ] && label="$label, raw7 at START_CREDITS $threshold"
  source=$(bench_dir "$delay" "$threshold")/drain_check.sv
  work_dir=$(bench_dir "$delay" "$threshold")/block_bins_$bins
  local began stamp status
  local options=(--binary --timing --threads 1 -j 1 --timescale 1ps/1ps --unroll-count 4
    -Wno-fatal -Wno-WIDTH -Wno-UNUSED -Wno-PROCASSINIT -Wno-SYNCASYNCNET
    -GBLOCK_BINS="$bins" --top-module drain_check -o drain_check)

  began=$(date +%s)
  mkdir -p "$work_dir"
  rm -f "$work_dir/exit_status" "$work_dir/run.log"

  # Rebuild unless the sources and options are those of the last build
  stamp=$( (cat "$model_dir/hdma_model.sv" "$source"; echo "${options[*]}") | sha256sum)
  if [ -x "$work_dir/drain_check" ] && [ "$(cat "$work_dir/build.stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "  $label: build is up to date"
  else
    echo "  $label: building"
    rm -f "$work_dir/build.stamp"
    if ! verilator "${options[@]}" -Mdir "$work_dir" "$model_dir/hdma_model.sv" "$source" \
        > "$work_dir/build.log" 2>&1; then
      echo "build" > "$work_dir/exit_status"
      echo "  $label: build failed, see $work_dir/build.log"
      return
    fi
    echo "$stamp" > "$work_dir/build.stamp"

    # Drop the objects to keep the work folder small
    rm -f "$work_dir"/*.o "$work_dir"/*.a "$work_dir"/*.gch
  fi

  # Lift the bench's own bound so that a case fails there only for another
  # fault. The drain cycles are judged against the bound here instead.
  echo "  $label: running"
  timeout "$run_limit" "$work_dir/drain_check" +drain_bound=1000000 > "$work_dir/run.log" 2>&1
  status=$?
  echo "$status" > "$work_dir/exit_status"
  echo "  $label: finished with exit $status after $(( $(date +%s) - began )) s"
}

# Run the benches side by side
for delay in "${delays[@]}"; do
  for threshold in "${thresholds[@]}"; do
    for bins in "${block_bins[@]}"; do
      while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
      done
      build_and_run "$delay" "$threshold" "$bins" &
    done
  done
done
wait

# Read the results
case_pattern='^case ([^ ]+) +B=([0-9]+) frame [0-9]+ RAW [01]( START_CREDITS ([0-9]+))?: drain ([0-9]+) cycles \(bound [0-9]+, e-f ([0-9]+)\),.* credit delay ([0-9]+),.*: (pass|FAIL)$'
summary_pattern='^[0-9]+ passed, [0-9]+ failed$'
rows=()
misses=()
figures=0
within=0
over=0
unread=0
runs=0
run_errors=0

for bins in "${block_bins[@]}"; do
  for delay in "${delays[@]}"; do
    for threshold in "${thresholds[@]}"; do
      work_dir=$(bench_dir "$delay" "$threshold")/block_bins_$bins
      label="BLOCK_BINS $bins, return after $delay cycles"
      [ "$threshold" != - ] && label="$label, raw7 at START_CREDITS $threshold"
      status=$(cat "$work_dir/exit_status" 2>/dev/null || echo missing)

      # Check the run as a whole
      run_fault=""
      if [ "$status" = build ]; then
        run_fault="build failed, see $work_dir/build.log"
      elif [ "$status" = missing ]; then
        run_fault="no exit status in $work_dir"
      elif [ "$status" -eq 124 ]; then
        run_fault="timed out after $run_limit s, see $work_dir/run.log"
      else
        # Skip the simulator's closing report, which follows the summary line
        summary=$(grep -E "$summary_pattern" "$work_dir/run.log" | tail -n 1)
        last_line=$(grep -v '^- ' "$work_dir/run.log" | tail -n 1)
        if [ -z "$summary" ]; then
          run_fault="no summary line (exit $status), see $work_dir/run.log"
        elif [[ "$summary" =~ ,\ 0\ failed$ ]] && [ "$status" -eq 0 ] && [ "$last_line" = "$summary" ]; then
          :
        elif [ "$last_line" != "$summary" ]; then
          run_fault="$summary, then '$last_line' (exit $status), see $work_dir/run.log"
        else
          run_fault="$summary (exit $status), see $work_dir/run.log"
        fi
      fi
      runs=$((runs + 1))
      if [ -n "$run_fault" ]; then
        misses+=("error: $label: $run_fault")
        run_errors=$((run_errors + 1))
      fi

      # Take raw from the first threshold's run alone, since it runs at 0 in each
      for name in "${measured_cases[@]}"; do
        [ "$name" = raw ] && [ "$threshold" != "${thresholds[0]}" ] && continue
        figures=$((figures + 1))
        start_credits="-"
        drain="-"
        latency="-"
        result=error
        case_lines=$(grep -E "^case $name +B=" "$work_dir/run.log" 2>/dev/null)
        line_count=$(printf '%s' "$case_lines" | grep -c '^case')
        if [ "$line_count" -ne 1 ]; then
          fault="$line_count result lines for case $name"
        elif ! [[ "$case_lines" =~ $case_pattern ]]; then
          fault="result line of case $name not understood"
        else
          start_credits=${BASH_REMATCH[4]:--}
          drain=${BASH_REMATCH[5]}
          latency=${BASH_REMATCH[6]}
          if [ "${BASH_REMATCH[2]}" -ne "$bins" ] || [ "${BASH_REMATCH[7]}" -ne "$delay" ]; then
            fault="case $name ran at BLOCK_BINS ${BASH_REMATCH[2]} with credit delay ${BASH_REMATCH[7]}"
          elif [ "${BASH_REMATCH[8]}" != pass ]; then
            fault="case $name failed in the bench"
          elif [ "$drain" -le "$drain_bound" ]; then
            fault=""
            result=pass
          else
            fault=""
            result=over
          fi
        fi

        case $result in
          pass)
            within=$((within + 1))
            ;;
          over)
            over=$((over + 1))
            credits_text=""
            [ "$start_credits" != "-" ] && credits_text=", START_CREDITS $start_credits"
            misses+=("over: BLOCK_BINS $bins$credits_text, return after $delay cycles: $(with_commas "$drain") cycles")
            ;;
          error)
            unread=$((unread + 1))
            if [ -z "$run_fault" ]; then
              misses+=("error: $label: $fault, see $work_dir/run.log")
            fi
            ;;
        esac
        rows+=("$(printf '%10s  %12s  %-5s  %13s  %12s  %5s  %s' "$bins" "$delay" "$name" "$start_credits" "$drain" "$latency" "$result")")
      done
    done
  done
done

# Print the table and the misses
echo
printf '%10s  %12s  %-5s  %13s  %12s  %5s  %s\n' BLOCK_BINS "return delay" case START_CREDITS "drain cycles" "e-f" result
printf '%s\n' "${rows[@]}"
echo
echo "$figures figures: $within within $(with_commas $drain_bound) cycles, $over over, $unread not read"
echo "$runs runs: $run_errors with an error"
if [ "${#misses[@]}" -gt 0 ]; then
  printf '%s\n' "${misses[@]}"
fi
echo "wall time $(( $(date +%s) - start_time )) s"
[ "$over" -eq 0 ] && [ "$unread" -eq 0 ] && [ "$run_errors" -eq 0 ]
