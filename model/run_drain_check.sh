#!/usr/bin/env bash
# Drain check at 8, 16 and 32 bins per block

set -u
model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${BUILD_DIR:-$model_dir/../build/model}
total_passed=0
total_failed=0

for bins in 8 16 32; do
  # Build the bench for this block size unless it is up to date
  work_dir=$build_dir/drain_check_$bins
  mkdir -p "$work_dir"
  if [ -x "$work_dir/drain_check" ] && [ "$work_dir/drain_check" -nt "$model_dir/hdma_model.sv" ] \
      && [ "$work_dir/drain_check" -nt "$model_dir/drain_check.sv" ]; then
    echo "drain check at BLOCK_BINS $bins is up to date"
  else
    echo "building drain check at BLOCK_BINS $bins"
    if ! verilator --binary --timing --threads 1 -j 4 --timescale 1ps/1ps --unroll-count 4 \
        -Wno-fatal -Wno-WIDTH -Wno-UNUSED -Wno-PROCASSINIT -Wno-SYNCASYNCNET \
        -GBLOCK_BINS="$bins" --top-module drain_check -Mdir "$work_dir" -o drain_check \
        "$model_dir/hdma_model.sv" "$model_dir/drain_check.sv" > "$work_dir/build.log" 2>&1; then
      echo "build at BLOCK_BINS $bins failed, see $work_dir/build.log"
      total_failed=$((total_failed + 1))
      continue
    fi
  fi

  # Run it and take its closing count
  echo "running drain check at BLOCK_BINS $bins"
  "$work_dir/drain_check" "$@" | tee "$work_dir/run.log"
  status=${PIPESTATUS[0]}
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work_dir/run.log" | tail -n 1)
  if [ -z "$summary" ]; then
    echo "run at BLOCK_BINS $bins ended without a result (exit $status)"
    total_failed=$((total_failed + 1))
    continue
  fi
  passed=${summary%% passed*}
  failed=${summary#*, }
  failed=${failed%% failed*}
  if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
    failed=1
  fi
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
