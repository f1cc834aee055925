#!/bin/sh
# ============================================================================
# sweep_run.sh : one run of a peak analysis sweep in the simulator
# ============================================================================
# sweep_run.sh DIR FILES NAME TAPS PULSE ECHOES0 ECHOES1
# Runs the testbench's sel_sweep run with the echoes of each channel
# (delay:gain pairs joined by commas) on sync pulses of PULSE samples, with
# the design built at TAPS, for six fields, in DIR/NAME. FILES lists the
# design, model and bench files. The exit status is kept in sim.status
# beside sim.log, and the sweep's table reads both.
dir=$1/$3; files=$2; taps=$4; pulse=$5
mkdir -p "$dir" || exit 1
{ cat "$files"; echo "-I $dir"; } > "$dir/files.f"
cd "$dir" || exit 1
${SIM_EXE:-poppy} sim -f files.f --top lufira_gcr_tb -nospecify --threads 1 --seed 1 \
  -G TAPS=$taps +define+GCR_TB_SET_TAPS +test=sel_sweep +seed=25 +pulse=$pulse \
  +echoes0=$6 +echoes1=$7 +fields=6 +period_ns=${SWEEP_PERIOD:-6.25} > run.log 2>&1
echo $? > sim.status
mv run.log sim.log
