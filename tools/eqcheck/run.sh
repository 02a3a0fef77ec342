#!/bin/sh
set -eu

: "${EQUIV_TOP:?}" "${EQUIV_NETLIST:?}" "${EQUIV_STAGES:?}" "${EQUIV_RTL:?}" "${EQUIV_LIBS:?}" "${EQUIV_DIR:?}"
tools=$(dirname "$0")

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with the inputs one level down.
mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# REFERENCE AND NETLIST
libs=""
quoted=""
for lib in $EQUIV_LIBS; do
    cp "$lib" "$work/in/"
    libs="$libs --lib in/$(basename "$lib")"
    quoted="$quoted${quoted:+, }'in/$(basename "$lib")'"
done
options=""
for port in ${EQUIV_REMOVE_PORTS:-}; do
    options="$options --remove-port $port"
done
for module in ${EQUIV_BLACKBOX:-}; do
    options="$options --blackbox $module"
done
rtl=""
for file in $EQUIV_RTL; do
    rtl="$rtl $(realpath "$file")"
done
(cd "$work" && ${SYNTH_EXE:-gatesyn} ref --top "$EQUIV_TOP" $libs $options --findings in/findings.txt -o in/reference.v $rtl)

ports=""
for port in ${EQUIV_REMOVE_PORTS:-}; do
    ports="$ports --port $port"
done
if [ -n "$ports" ]; then
    python3 "$tools/drop_ports.py" --top "$EQUIV_TOP" $ports "$EQUIV_NETLIST" "$work/in/netlist.v"
else
    cp "$EQUIV_NETLIST" "$work/in/netlist.v"
fi
cp -r "$EQUIV_STAGES" "$work/in/stages"

# JOB
clocks=""
for clock in $EQUIV_CLOCKS; do
    clocks="$clocks${clocks:+, }'$clock'"
done
constants=""
for held in ${EQUIV_CONSTANTS:-}; do
    constants="$constants${constants:+, }${held%%=*}: ${held#*=}"
done
sed -e "s|@TOP@|$EQUIV_TOP|g" -e "s|@LIBS@|$quoted|" -e "s|@CLOCKS@|$clocks|" \
    -e "s|@CONSTANTS@|$constants|" -e "s|@THREADS@|${EQUIV_THREADS:-1}|" -e "s|@WALL@|${EQUIV_WALL:-3600}|" \
    "$tools/job.yaml.in" > "$work/job.yaml"

# The hints name the keys that the job needs, such as clock_gates for the
# gates that synthesis added.
sed -n 's/^# the job needs //p' "$work/in/stages/hints.lec" >> "$work/job.yaml"

cd "$work"
${EQUIV_EXE:-eqcheck} --config job.yaml
