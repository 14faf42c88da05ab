#!/bin/sh
# stands in for make in the scheduler's own test: the step named by the
# third argument sleeps briefly, and the step "bad" exits 2
step=$3
echo "step $step"
sleep 1
[ "$step" = bad ] && exit 2
exit 0
