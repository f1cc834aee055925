#!/bin/sh
# ============================================================================
# run_faults.sh : flow check on damaged copies of the reports
# ============================================================================

# Usage: run_faults.sh ORFS_HOME RESULTS CHECK_DIR OUT_DIR. CHECK_DIR holds the
# timing reports of a clean check-flow run.

orfs=$1
results=$2
checks=$3
out=$4
logs=$orfs/logs/ihp-sg13g2/lufira_gcr/base
reports=$orfs/reports/ihp-sg13g2/lufira_gcr/base
status=0

# One fault: a fresh copy of the inputs, a damage command run in it, the
# exit wanted and a line that the check must print.
fault() {
  name=$1 damage=$2 wanted=$3 line=$4
  dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir/results"
  cp -r "$logs" "$dir/logs"
  cp -r "$reports" "$dir/reports"
  cp "$checks/timing_slow.rpt" "$checks/timing_fast.rpt" "$dir/"
  ln -s "$results/6_final.def" "$dir/results/6_final.def"
  : > "$dir/pending"
  (cd "$dir" && sh -c "$damage")
  python3 scripts/check_flow.py --results "$dir/results" --logs "$dir/logs" --reports "$dir/reports" \
    --timing slow "$dir/timing_slow.rpt" --timing fast "$dir/timing_fast.rpt" \
    --pending "$dir/pending" > "$dir/check.log" 2>&1
  result=$?
  if [ $result -eq "$wanted" ] && grep -qF "$line" "$dir/check.log"; then
    echo "caught  $name: $(grep -F "$line" "$dir/check.log" | head -1)"
  else
    echo "MISSED  $name (exit $result)"
    status=1
  fi
}

fault drc_left \
  'sed -i "s/\"detailedroute__route__drc_errors\": 0,/\"detailedroute__route__drc_errors\": 7,/" logs/5_2_route.json' \
  1 "FAIL    7 DRC violations"
fault setup_negative \
  'sed -i "s/^worst slack max .*/worst slack max -0.1234/; s/^tns max .*/tns max -5.6789/" timing_slow.rpt' \
  1 "FAIL    setup WNS -0.123 ns at func/slow_1p08V_125C"
fault hold_negative \
  'sed -i "s/^worst slack min .*/worst slack min -0.0210/" timing_fast.rpt' \
  1 "FAIL    hold WNS -0.021 ns at func/fast_1p32V_m40C"
fault unconstrained \
  'sed -i "s/^timing report done/Warning: There are 3 unconstrained endpoints.\ntiming report done/" timing_slow.rpt' \
  1 "FAIL    3 unconstrained endpoints"
fault unrouted \
  'rm results/6_final.def && python3 -c "
import re, sys
text = open(sys.argv[1]).read()
start = text.index(\"\nNETS \")
match = re.compile(r\"\+ ROUTED [^;]*\").search(text, start)
open(\"results/6_final.def\", \"w\").write(text[:match.start()] + text[match.end():])
" '"$results/6_final.def" \
  1 "FAIL    1 unrouted nets"
fault report_missing \
  'rm logs/5_2_route.json' \
  1 "FLOW FAIL: cannot read"
fault setup_pending \
  'sed -i "s/^worst slack max .*/worst slack max -0.1234/" timing_slow.rpt && echo "lufira_gcr:slack:setup/func/*  setup short at the slow corner" > pending' \
  0 "PENDING setup WNS -0.123 ns"

exit $status
