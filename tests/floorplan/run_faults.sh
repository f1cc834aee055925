#!/bin/sh
# ============================================================================
# run_faults.sh : floorplan check on each faulty DEF copy
# ============================================================================

# Usage: run_faults.sh FAULT_DIR PLACED_DEF, with the environment of check_floorplan.tcl
# apart from CHECK_DEF. Each copy must end in a failure that names its fault.

fault_dir=$1
good_def=$2
status=0

while IFS="$(printf '\t')" read -r name line detail; do
  log=$fault_dir/$name.log
  CHECK_DEF=$fault_dir/$name.def openroad -exit -no_init -threads 4 -no_splash \
    scripts/check_floorplan.tcl > "$log" 2>&1
  result=$?
  if [ $result -ne 0 ] && grep "^$line " "$log" | grep -qF "$detail"; then
    echo "caught  $name: $(grep "^$line " "$log" | cut -c1-160)"
  else
    echo "MISSED  $name (exit $result)"
    status=1
  fi
done < "$fault_dir/faults.txt"

# A synthesized area a tenth below the real one must fail the utilization
# window.
awk '$1 == "area" {printf "area %.3f\n", $2 * 0.9}' "$CHECK_SYNTH_AREA" > "$fault_dir/small_area.txt"
CHECK_DEF=$good_def CHECK_SYNTH_AREA=$fault_dir/small_area.txt openroad -exit -no_init -threads 4 \
  -no_splash scripts/check_floorplan.tcl > "$fault_dir/small_area.log" 2>&1
result=$?
if [ $result -ne 0 ] && grep -q "^FAIL utilization" "$fault_dir/small_area.log"; then
  echo "caught  small_area: $(grep '^FAIL utilization' "$fault_dir/small_area.log" | cut -c1-160)"
else
  echo "MISSED  small_area (exit $result)"
  status=1
fi

# An input that cannot be read must fail too.
CHECK_DEF=$fault_dir/missing.def openroad -exit -no_init -threads 4 -no_splash \
  scripts/check_floorplan.tcl > "$fault_dir/missing.log" 2>&1
result=$?
if [ $result -ne 0 ] && grep -q "^FAIL read" "$fault_dir/missing.log"; then
  echo "caught  missing: $(grep '^FAIL read' "$fault_dir/missing.log")"
else
  echo "MISSED  missing (exit $result)"
  status=1
fi

exit $status
