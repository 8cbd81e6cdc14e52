#!/usr/bin/env bash
# Build and run the layer scheduler beside a mutant copy: scheduler_pair.sh TASK COPIES OUT [JOBS]
set -u
cd "$(dirname "$0")/.."

task=$1
copies=$2
out=$3
jobs=${4:-2}

case "$task" in
  scheduler_mutant)
    designs=(rtl/engine/ldpc_layer_scheduler.sv "$copies/mutant_104/ldpc_edge_cursor_mutant.sv"
             "$copies/mutant_104/ldpc_layer_scheduler_mutant.sv") ;;
  scheduler_control)
    designs=("$copies/control_104/ldpc_layer_scheduler.sv" "$copies/control_104/ldpc_edge_cursor_mutant.sv"
             "$copies/control_104/ldpc_layer_scheduler_mutant.sv") ;;
  *)
    echo "scheduler_pair: unknown task $task"
    exit 1 ;;
esac

folder=$out/$task
rm -rf "$folder"
mkdir -p "$folder"

# Assertions stay on, so that the scheduler's own checks also watch both copies.
verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module scheduler_pair \
  -o scheduler_pair --Mdir "$folder/obj" rtl/ldpc_pkg.sv rtl/ldpc_code_pkg.sv rtl/engine/ldpc_edge_cursor.sv \
  "${designs[@]}" tests/cases/mutant_proofs/scheduler_pair.sv > "$folder/build.log" 2>&1 \
  || { grep -m 5 '%Error' "$folder/build.log"; echo "scheduler_pair: $task did not build"; exit 1; }

"$folder/obj/scheduler_pair" +status="$folder/status"
