#!/bin/bash
# Run as: flow/signoff.sh (make signoff), from the project root
set -u

# Each step runs make with its own cores and threads, and leaves a line in the schedule log. The flow's stages
# always run on BACKEND_CPUS at 8 threads, so that their results repeat exactly. Sign-off runs and own checks
# that run beside them take SIDE_CPUS at 7 threads.
main_cpus=${BACKEND_CPUS:-0-7}
side_cpus=${SIDE_CPUS:-8-14}
flags=${SIGNOFF_FLAGS:-}
schedule=build/schedule
mkdir -p $schedule
rm -f $schedule/*.failed $schedule/*.done
log=$schedule/schedule.log
: > $log

step() {
  local name=$1 cpus=$2 threads=$3
  shift 3
  echo "$(date +%T) start $name on cores $cpus" | tee -a $log
  if taskset -c $cpus make NUM_CORES=$threads BACKEND_CPUS=$cpus "$@" > $schedule/$name.log 2>&1; then
    echo "$(date +%T) end $name" | tee -a $log
    touch $schedule/$name.done
  else
    echo "$(date +%T) FAILED $name, see $schedule/$name.log" | tee -a $log
    touch $schedule/$name.failed
  fi
}

# A step that needs another's output from the other line of work waits for it. A step left out for a failed one
# before it counts as failed.
wait_for() {
  while [ ! -e $schedule/$1.done ]; do
    [ -e $schedule/$1.failed ] && return 1
    sleep 30
  done
}

skip() {
  echo "$(date +%T) FAILED $1, left out because $2 failed" | tee -a $log
  touch $schedule/$1.failed
}

# Memory decides what may run side by side. Peaks measured on this block (47 GB machine, 45 GB available, no
# swap): the route stage's detailed routes 27 GB, the release 1.2 ECO's detailed route 26 GB, a sign-off run
# 20 GB, the release 1.3 ECO stage 6 GB, the own checks and the other stages under 6 GB. So nothing runs beside
# a detailed route of the first two kinds but the own checks, and at most two sign-off runs run at once.
early_checks="check-fanout scan-shift metrics stage-slack reset-x flat-timing"
late_checks="readback port-slack"

# Used memory every 30 s, for the record
(
  while true; do
    echo "$(date +%T) $(free -m | awk '/^Mem:/ {print $3}')"
    sleep 30
  done
) > $schedule/memory.log &
sampler=$!
disown $sampler

# SYNTHESIS OF THE FOUR SOURCES
step synth_cfar $main_cpus 8 CONFIG=cfar synth &
step synth_cfar_eco1 $side_cpus 7 CONFIG=cfar_eco1 eco1-synth &
step synth_cfar_eco2 $side_cpus 7 CONFIG=cfar_eco2 eco2-synth &
step synth_cfar_eco3 $side_cpus 7 CONFIG=cfar_eco3 eco3-synth &
wait

# RELEASE 1.1 TO ITS VIEWS
step build_cfar $main_cpus 8 CONFIG=cfar gds views

# RELEASE 1.2 ECO, BESIDE THE OWN CHECKS OF RELEASE 1.1
step eco1 $main_cpus 8 CONFIG=cfar_eco1 eco1 &
step early_checks_cfar $side_cpus 7 CONFIG=cfar -k $early_checks &
wait

# SIGN-OFF, BESIDE THE REST OF RELEASE 1.2 AND THE RELEASE 1.3 AND 1.4 ECOS
(
  step signoff_cfar $side_cpus 7 CONFIG=cfar signoff-command SIGNOFF_FLAGS="$flags"
  step late_checks_cfar $side_cpus 7 CONFIG=cfar -k $late_checks
  if wait_for build_cfar_eco1; then
    step signoff_cfar_eco1 $side_cpus 7 CONFIG=cfar_eco1 signoff-command SIGNOFF_FLAGS="$flags"
  else
    skip signoff_cfar_eco1 build_cfar_eco1
  fi
  step checks_cfar_eco1 $side_cpus 7 CONFIG=cfar_eco1 -k $early_checks $late_checks
) &
(
  step build_cfar_eco1 $main_cpus 8 CONFIG=cfar_eco1 gds views
  step build_cfar_eco2 $main_cpus 8 CONFIG=cfar_eco2 gds views
  step build_cfar_eco3 $main_cpus 8 CONFIG=cfar_eco3 gds views
  step early_checks_cfar_eco2 $main_cpus 8 CONFIG=cfar_eco2 -k $early_checks
  step signoff_cfar_eco2 $main_cpus 8 CONFIG=cfar_eco2 signoff-command SIGNOFF_FLAGS="$flags"
  step late_checks_cfar_eco2 $main_cpus 8 CONFIG=cfar_eco2 -k $late_checks
  step early_checks_cfar_eco3 $main_cpus 8 CONFIG=cfar_eco3 -k $early_checks
  step signoff_cfar_eco3 $main_cpus 8 CONFIG=cfar_eco3 signoff-command SIGNOFF_FLAGS="$flags"
  step late_checks_cfar_eco3 $main_cpus 8 CONFIG=cfar_eco3 -k $late_checks equiv-point
) &
wait

kill $sampler
echo "used memory at most $(sort -k 2 -n $schedule/memory.log | tail -1 | awk '{print $2 " MB at " $1}')" | tee -a $log

failed=$(ls $schedule/*.failed 2> /dev/null | wc -l)
if [ "$failed" -gt 0 ]; then
  echo "make signoff: FAIL, $failed steps failed: $(ls $schedule/*.failed | xargs -n 1 basename | sed 's/\.failed$//' | tr '\n' ' ')" | tee -a $log
  exit 1
fi
echo "make signoff: every step passed" | tee -a $log
