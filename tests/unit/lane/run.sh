#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/lane/unit
units=${*:-"fp_add fp_mul lane"}
cases=${LANE_CASES:-tests/cases}

cd "$root"
for unit in $units; do
  case $unit in
    fp_add | fp_mul)
      top=fp_unit_tb
      files="rtl/common/clock_gate.sv tests/unit/lane/icg_cell.sv rtl/lane/$unit.sv tests/unit/lane/fp_unit_tb.sv"
      vectors=$unit.hex
      ;;
    lane)
      top=lane_tb
      files="rtl/common/clock_gate.sv tests/unit/lane/icg_cell.sv rtl/lane/fp_add.sv rtl/lane/fp_mul.sv rtl/lane/lane.sv tests/unit/lane/lane_tb.sv"
      vectors=fp_stencil.hex
      ;;
    *)
      echo "unknown unit $unit" >&2
      exit 1
      ;;
  esac

  mkdir -p "$build"
  verilator --binary --timing -j 4 --timescale 1ns/100ps \
    -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
    --top-module $top -DUNIT=$unit --Mdir "$build/$unit" -o $unit \
    $files > "$build/$unit.build.log" 2>&1 || {
    cat "$build/$unit.build.log" >&2
    exit 1
  }

  # every cycle, then random stalls
  for stall in 0 40; do
    log=$build/$unit.stall$stall.log
    "$build/$unit/$unit" +cases=$cases/$vectors +stall=$stall +seed=1 > "$log" 2>&1 || {
      cat "$log" >&2
      exit 1
    }
    grep PASS "$log"
  done
done
