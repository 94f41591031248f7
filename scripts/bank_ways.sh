#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=build/bank_ways
bench=tests/dir_bank_ways_tb.sv
good_sram=sim/fakeram_256x128.sv
stuck_sram=tests/cases/fakeram_256x128_stuck_bit.sv
bad_input=tests/cases/bank_unused_pass_bit.sed
bad_bank=$out/bad_unused_pass_bit/dir_bank.sv

# tools and inputs
for tool in verilator iverilog vvp python3 sed cmp grep; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool is not installed"
    exit 1
  fi
done
for file in designs/dir_bank.json rtl/dir_bank.sv $bench $good_sram $stuck_sram $bad_input; do
  if [ ! -f $file ]; then
    echo "FAIL: $file is missing"
    exit 1
  fi
done

rm -rf $out
mkdir -p $out/models $(dirname $bad_bank)

# the kit's clock gates as the project's latch model
if ! python3 - > $out/models/clock_gates.v <<'EOF'
import sys
sys.path.insert(0, "scripts")
from gate_sim import clock_gate_models, liberty_files
print(clock_gate_models(liberty_files()))
EOF
then
  echo "FAIL: no clock gate models"
  exit 1
fi

if ! files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/dir_bank.json"))["files"]))'); then
  echo "FAIL: no file list in designs/dir_bank.json"
  exit 1
fi

# bad input
if ! sed -f $bad_input rtl/dir_bank.sv > $bad_bank; then
  echo "FAIL: sed stopped on $bad_input"
  exit 1
fi
if cmp -s rtl/dir_bank.sv $bad_bank; then
  echo "FAIL: $bad_input did not change rtl/dir_bank.sv"
  exit 1
fi

# name, simulator, WAYS, SRAM model, bank source, expected verdict and plusargs of each run
# The bad input also runs under Icarus, because Verilator holds two states only and cannot show the bit unknown.
runs=(
  "ways6 verilator 6 $good_sram rtl/dir_bank.sv pass"
  "ways7 verilator 7 $good_sram rtl/dir_bank.sv pass"
  "ways8 verilator 8 $good_sram rtl/dir_bank.sv pass"
  "ways6_stuck verilator 6 $stuck_sram rtl/dir_bank.sv pass +stuck"
  "ways7_stuck verilator 7 $stuck_sram rtl/dir_bank.sv pass +stuck"
  "ways8_stuck verilator 8 $stuck_sram rtl/dir_bank.sv pass +stuck"
  "ways6_icarus icarus 6 $good_sram rtl/dir_bank.sv pass"
  "ways6_bad_unused_pass_bit verilator 6 $good_sram $bad_bank fail"
  "ways6_bad_unused_pass_bit_icarus icarus 6 $good_sram $bad_bank fail"
)

build() {
  local name=$1 simulator=$2 ways=$3 sram=$4 bank=$5
  local sources=()
  for file in $files; do
    if [ $file = rtl/dir_bank.sv ]; then
      sources+=($bank)
    else
      sources+=($file)
    fi
  done
  sources+=($sram $out/models/clock_gates.v $bench)
  mkdir -p $out/$name
  if [ $simulator = verilator ]; then
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module dir_bank_ways_tb -GWAYS=$ways \
      "${sources[@]}" --Mdir $out/$name > $out/$name/build.log 2>&1
  else
    iverilog -g2012 -s dir_bank_ways_tb -P dir_bank_ways_tb.WAYS=$ways -o $out/$name/bench.vvp \
      "${sources[@]}" > $out/$name/build.log 2>&1
  fi
}

# builds side by side
for run in "${runs[@]}"; do
  build $run &
done
wait

status=0
for run in "${runs[@]}"; do
  set -- $run
  name=$1
  expected=$6
  plusargs=${7:-}
  log=$out/$name/run.log
  if [ $2 = verilator ]; then
    image=$out/$name/Vdir_bank_ways_tb
    command=($image $plusargs)
  else
    image=$out/$name/bench.vvp
    command=(vvp -n $image $plusargs)
  fi
  if [ ! -f $image ]; then
    echo "FAIL $name: no build, see $out/$name/build.log"
    status=1
    continue
  fi
  "${command[@]}" > $log 2>&1
  result=$?

  # a bad input counts as caught only by a check of the bench, never by a failed build or a crash
  if [ $expected = fail ]; then
    if grep -q "^BENCH PASS$" $log; then
      echo "FAIL $name: the bench passed on the bad input, see $log"
      status=1
    elif grep -q "BENCH FAIL" $log; then
      echo "PASS $name: caught, $(grep -m1 "BENCH FAIL" $log)"
    else
      echo "FAIL $name: the run ended without a verdict, see $log"
      status=1
    fi
    continue
  fi

  if [ $result -eq 0 ] && grep -q "^BENCH PASS$" $log && ! grep -q "BENCH FAIL" $log; then
    echo "PASS $name: $(grep -m1 "^second memory test" $log)"
  else
    echo "FAIL $name: exit $result, $(grep -m1 "BENCH FAIL" $log), see $log"
    status=1
  fi
done
exit $status
