#!/bin/sh
set -u
if [ $# -lt 3 ]; then
    echo "usage: $0 WORK_DIR SIMULATOR_COMMAND FILE..." >&2
    echo "The simulator command runs WORK_DIR/files.f with reset_x_tb as its top." >&2
    exit 1
fi
work=$1
simulate=$2
shift 2
mkdir -p "$work" || exit 1

# FILE LIST
echo "+define+FUNCTIONAL" > "$work/files.f"
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "reset-x: FAIL, $file is missing"
        exit 1
    fi
    realpath "$file" >> "$work/files.f"
done

# SIMULATION
$simulate > "$work/sim.log" 2>&1
status=$?
grep "RESET_X" "$work/sim.log"
if [ $status -ne 0 ] || ! grep -q "^RESET_X PASS" "$work/sim.log"; then
    echo "reset-x: FAIL, simulator exit $status, see $work/sim.log"
    exit 1
fi
echo "reset-x: PASS"
