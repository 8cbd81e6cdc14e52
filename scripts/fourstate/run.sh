#!/usr/bin/env bash
# Four-state reset check of ldpc_top in Icarus Verilog
# usage: scripts/fourstate/run.sh [--yosys] [--asap7] [--build DIR] [FILE...]
set -u
cd "$(dirname "$0")/../.."

build=build/checks/fourstate
frontend=icarus
asap7=0
cells=()
sources=()

while [ $# -gt 0 ]; do
  case "$1" in
    --yosys) frontend=yosys ;;
    --asap7) asap7=1 ;;
    --build) build="$2"; shift ;;
    -*) echo "unknown option $1"; echo "0 passed, 1 failed"; exit 2 ;;
    *) sources+=("$1") ;;
  esac
  shift
done

if [ ${#sources[@]} -eq 0 ] && [ -n "${FOURSTATE_SOURCES:-}" ]; then
  read -r -a sources <<< "$FOURSTATE_SOURCES"
fi
if [ ${#sources[@]} -eq 0 ]; then
  sources=(rtl/ldpc_pkg.sv rtl/ldpc_code_pkg.sv rtl/common/*.sv rtl/engine/*.sv rtl/top/*.sv tb/models/*.sv)
fi

mkdir -p "$build"

# cell models
# The platform's models exist only for the R flavour, while the flow also uses L and SL cells.
# Renamed copies stand in for those, without the primitives, which must be defined once.
# dff.v is left out because it redefines three flops of the SEQ file.
if [ "$asap7" = 1 ]; then
  stdcell="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"
  cells=("$stdcell"/asap7sc7p5t_*.v "$stdcell/empty.v")
  for flavour in L SL; do
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$stdcell"/asap7sc7p5t_*.v \
      > "$build/asap7_cells_$flavour.v"
    cells+=("$build/asap7_cells_$flavour.v")
  done
fi

bench=scripts/fourstate/ldpc_fourstate_tb.sv
log="$build/run.log"

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

# Icarus 13 cannot parse parts of the RTL, so --yosys hands it Yosys's elaboration instead.
# The hierarchy is kept because Icarus needs minutes for the flattened design. SYNTHESIS leaves
# out the macro models' fault setup, which the Yosys front end cannot read.
if [ "$frontend" = yosys ]; then
  yosys -q -l "$build/yosys.log" -p "read_slang -D SYNTHESIS --keep-hierarchy --top ldpc_top ${sources[*]}; proc; bwmuxmap; demuxmap; opt_clean; write_verilog -noattr $build/elaborated.v" \
    > /dev/null 2>&1 || fail "Yosys could not elaborate the sources, see $build/yosys.log"
  sources=("$build/elaborated.v")
fi

rm -f "$build/fourstate.vvp"
iverilog -g2012 -o "$build/fourstate.vvp" -s ldpc_fourstate_tb "$bench" "${sources[@]}" "${cells[@]}" \
  > "$build/compile.log" 2>&1
status=$?

# Notes on constructs that Icarus handles only in part ("constant selects") are not shown.
grep -E 'error|assert|sorry: (packed|.*not supported yet)' "$build/compile.log" | sort | uniq -c | sort -rn | head -n 20
if [ $status -ne 0 ] || [ ! -s "$build/fourstate.vvp" ]; then
  fail "Icarus could not build the bench, see $build/compile.log"
fi

# simulation
vvp -n "$build/fourstate.vvp" > "$log" 2>&1
status=$?
grep '^FOURSTATE' "$log"
summary=$(grep -E '^FOURSTATE [0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
[ -n "$summary" ] || fail "no verdict from the simulation ($(tail -n 1 "$log"))"
echo "${summary#FOURSTATE }"
[ $status -eq 0 ] && grep -q '^FOURSTATE PASS$' "$log"
