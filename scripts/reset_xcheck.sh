#!/bin/sh
report=$1
shift
list=${report%.rpt}.f
log=${report%.rpt}.log
mkdir -p "$(dirname "$report")"
rm -f "$report"
printf '%s\n' "$@" > "$list"

# SIMULATION
# SIM_COMMAND comes from the tools include and takes the file list last.
if [ -z "$SIM_COMMAND" ]; then
    echo "cannot judge, SIM_COMMAND is not set" > "$report"
    status=2
else
    $SIM_COMMAND "$list" > "$log" 2>&1
    status=$?
    sed -n 's/^reset_xcheck: //p' "$log" > "$report"
fi

# VERDICT
# The testbench ends with a count line; a run without it did not finish.
if [ $status -eq 0 ] && grep -qx 'checked [0-9]* outputs, 0 failed' "$report" && ! grep -q '^FAIL' "$report"; then
    echo "result: PASS" >> "$report"
    cat "$report"
    exit 0
fi
if ! grep -q '^FAIL' "$report"; then
    echo "FAIL simulator exit $status without a verdict of the testbench, see $log" >> "$report"
fi
echo "result: FAIL" >> "$report"
cat "$report"
if [ -f "$log" ]; then
    tail -5 "$log"
fi
exit 1
