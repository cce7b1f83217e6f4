#!/bin/bash
# Stand-alone read of the hand-off constraints

# Read each mode's constraints in a fresh timing session
# STA names the timer's command and PLATFORM_DIR the kit's platform.
view_dir=$1
shift
failed=0
for mode in "$@"; do
  log=$view_dir/check_sdc.$mode.log
  echo "Checking $mode.sdc in $view_dir"
  VIEW_DIR=$view_dir VIEW_MODE=$mode $STA "$(dirname "$0")/check_view_sdc.tcl" > "$log" 2>&1
  status=$?

  # Judge the log
  # The kit's Liberty warns about its own tables (1212), and the netlist's fill, decap and tap cells have no
  # Liberty (198). Every other warning or error fails, as does a session that stops before its end.
  problems=$(grep -iE 'warning|error' "$log" | grep -vE '^Warning (1212|198): ')
  if [ $status -ne 0 ] || [ -n "$problems" ] || ! grep -q '^View check: done' "$log"; then
    echo "FAIL  view_sdc/$mode: exit $status, see $log"
    [ -n "$problems" ] && echo "$problems" | head -5 | sed 's/^/      /'
    failed=1
  else
    echo "PASS  view_sdc/$mode: $(grep '^View check: read' "$log" | sed 's/^View check: //')"
  fi
done
exit $failed
