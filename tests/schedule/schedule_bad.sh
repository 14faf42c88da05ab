#!/bin/sh
# the scheduler of make signoff must run every step, wait where told, and
# exit 1 naming a failed step; run on a stand-in for make
out=${1:?usage: schedule_bad.sh OUT_DIR}
rm -rf "$out"
log="$out.log"
mkdir -p "$(dirname "$out")"
if python3 signoff/schedule.py --out "$out" --threads 1 --make tests/schedule/fake_make.sh --interval 0.2 \
     --lane A=0:first,bad,last --lane B=0:@bad,after > "$log" 2>&1; then
  echo "schedule-bad: the scheduler passed a failing step FAIL"; exit 1
fi
for expect in "failed: bad$" "ended last: exit 0" "ended after: exit 0" "lane B waits for bad"; do
  grep -q "$expect" "$log" || { echo "schedule-bad: no line '$expect' in $log FAIL"; exit 1; }
done
test "$(grep -c ',0$' "$out/schedule.csv")" = 3 || { echo "schedule-bad: the table does not hold three passed steps FAIL"; exit 1; }
echo "schedule-bad: the scheduler ran every step and failed on the bad one PASS"
