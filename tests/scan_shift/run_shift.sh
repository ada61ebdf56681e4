#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 LEVEL DESIGN WORK [PARTITION=DESIGN ...]" >&2
  exit 2
fi
level=$1
design=$2
work=$3
shift 3
here=$(cd "$(dirname "$0")" && pwd)
chains=${SCAN_CHAINS:-$(dirname "$design")/scan_chains.txt}
lib_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
threads=${THREADS:-4}

# Check tools and inputs
for tool in openroad yosys verilator python3; do
  command -v $tool > /dev/null || { echo "scan_shift: $tool not found" >&2; exit 1; }
done
for file in "$design" "$chains"; do
  [ -f "$file" ] || { echo "scan_shift: $file is missing" >&2; exit 1; }
done
mkdir -p "$work"

# Write a netlist from a database, or take one as given
netlist_of() {
  local name=$1 source=$2
  case $source in
    *.odb)
      SCAN_DB=$source SCAN_NETLIST=$work/$name.v \
        openroad -no_init -no_splash -exit "$here/write_netlist.tcl" > "$work/$name.netlist.log" 2>&1 \
        || { tail -n 20 "$work/$name.netlist.log" >&2; echo "scan_shift: no netlist from $source" >&2; exit 1; }
      echo "$work/$name.v"
      ;;
    *.v)
      [ -f "$source" ] || { echo "scan_shift: $source is missing" >&2; exit 1; }
      echo "$source"
      ;;
    *)
      echo "scan_shift: $source is neither a database nor a netlist" >&2
      exit 1
      ;;
  esac
}

echo "scan_shift: $level from $design, chains from $chains"
netlist=$(netlist_of "$level" "$design")
netlists=("$netlist")
partition_arguments=()
for entry in "$@"; do
  name=${entry%%=*}
  source=${entry#*=}
  [ -f "$source" ] || { echo "scan_shift: $source is missing" >&2; exit 1; }
  echo "scan_shift: partition $name from $source"
  netlist=$(netlist_of "$name" "$source")
  netlists+=("$netlist")
  partition_arguments+=(--partition "$name=$netlist")
done

# Build cell models from the slow corner's Liberty
# read_liberty skips the clock gate, whose function the library leaves out, so icg_model.v
# stands in for it.
if [ ! -s "$work/cells.v" ] || [ ! -s "$work/macros.v" ]; then
  libraries=()
  for vt in RVT LVT SLVT; do
    for group in AO OA SIMPLE INVBUF SEQ; do
      libraries+=($(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*))
    done
  done
  {
    for library in "${libraries[@]}"; do
      echo "read_liberty -ignore_miss_func $library"
    done
    echo "write_verilog -noattr $work/cells.v"
    for macro in fakeregfile_128x64 fakeram7_256x32 fakeram_256x128; do
      echo "read_liberty -lib $lib_dir/$macro.lib"
    done
    echo "write_verilog -noattr -blackboxes $work/macros.v"
  } > "$work/cells.ys"
  TMPDIR=/tmp yosys -q -s "$work/cells.ys" > "$work/cells.log" 2>&1 \
    || { tail -n 20 "$work/cells.log"; echo "scan_shift: cell models failed" >&2; exit 1; }
  echo "scan_shift: $(grep -c '^module' "$work/cells.v") cell models, $(grep -c '^module' "$work/macros.v") SRAM black boxes"
fi

# Generate the bench
python3 "$here/make_bench.py" --top "$level" --chains "$chains" --netlist "${netlists[0]}" \
  "${partition_arguments[@]}" --bench "$work/bench.sv"

# Compile
# Build the C++ unoptimized, because compiling takes far longer than a few thousand shift cycles.
start=$(date +%s)
echo "scan_shift: compiling with Verilator"
verilator --binary -j "$threads" --top-module scan_shift_bench -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -Mdir "$work/obj" "$here/verilator.vlt" "$work/cells.v" "$work/macros.v" "$here/icg_model.v" \
  "${netlists[@]}" "$work/bench.sv" > "$work/verilator.log" 2>&1 \
  || { tail -n 30 "$work/verilator.log"; echo "scan_shift: compile failed" >&2; exit 1; }
echo "scan_shift: compiled in $(( $(date +%s) - start )) s"

# Shift
start=$(date +%s)
status=0
"$work/obj/Vscan_shift_bench" 2>&1 | tee "$work/shift.log" || status=$?
echo "scan_shift: simulated in $(( $(date +%s) - start )) s"
if [ $status -ne 0 ] || ! grep -q "^scan_shift: PASS" "$work/shift.log"; then
  echo "scan_shift: $level failed" >&2
  exit 1
fi
