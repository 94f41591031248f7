#!/bin/sh
# Tracker mutant 6 sets bit 26 of the payload SRAM's functional write data. The first step shows that read data
# bits 45 to 22 reach no tracker output but mbist_pass[0], so nothing else, the memory test's own sequence
# included, depends on them. The second proves with PDR that bit 26 of an SRAM with the mutant and of one without
# agree at every compare of the memory test, from a start of zeros and under all inputs. Each step is also run on
# a bad input that it must reject: a host tag bit, and bit 26 inverted on the test write path.
# Run from the project root.
out=build/proofs/payload_bit
rm -rf $out
mkdir -p $out
status=0

if ! yosys -q -l $out/cone.log -s scripts/proofs/payload_bit_cone.ys; then
  echo "FAIL cone: yosys stopped, see $out/cone.log"
  exit 1
fi
if [ "$(cat $out/cone_upper.txt)" = "dir_tracker/mbist_pass[0]" ]; then
  echo "PASS cone: payload read bits 45 to 22 reach only mbist_pass[0]"
else
  echo "FAIL cone: payload read bits 45 to 22 reach $(tr '\n' ' ' < $out/cone_upper.txt)"
  status=1
fi
if grep -q "rsp_data" $out/cone_tag.txt; then
  echo "PASS cone, bad input: host tag bit 3 reaches $(grep -c . $out/cone_tag.txt) outputs, the responses among them"
else
  echo "FAIL cone, bad input: host tag bit 3 is not seen at the responses"
  status=1
fi

# sby returns 0 for the wrong path only when its bounded check fails, as the task expects
for task in mutant wrong_path; do
  if sby -f -d $out/$task scripts/proofs/payload_bit.sby $task > $out/$task.log 2>&1; then
    echo "PASS $task: sby status $(cut -d' ' -f1 $out/$task/status)"
  else
    echo "FAIL $task: sby status $(cut -d' ' -f1 $out/$task/status 2>/dev/null), see $out/$task.log"
    status=1
  fi
done
exit $status
