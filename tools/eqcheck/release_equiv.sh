#!/bin/sh
# Sequential equivalence of one RTL unit between a release and the work tree.
#
# The golden is the released RTL, written by gatesyn ref as one flat module of
# word-level cells. eqcheck takes no such reference as its candidate, so the
# candidate RTL is synthesized with gatesyn (no clock gating added, registers
# kept, same polarity), and two jobs run:
#
#   link  the candidate's netlist against the candidate's own RTL (mode
#         replace, guided by the synthesis stages), which ties the netlist to
#         the candidate RTL;
#   proof the released RTL against the candidate's netlist with free
#         registers, compared at the ports from a reset (mode reset).
#
# The result is EQUIVALENT (exit 0) only when both jobs end with exit 0.
# NOT EQUIVALENT (exit 1) when the proof finds a difference on a netlist that
# the link proved. Anything else is UNDECIDED: eqcheck's exit 2 (no answer),
# a time-out (exit 2), or the tool's own refusal (its exit 3, 4 or 5).
#
# Environment (the make rule in checks/release_equiv.mk sets it):
#   REQ_TOP          the module, or the wrapper that gives it its environment
#   REQ_UNIT         the unit inside that wrapper (REQ_TOP by default)
#   REQ_GOLDEN_RTL   the released RTL files, with the wrapper
#   REQ_RTL          the candidate RTL files, with the same wrapper
#   REQ_DIR          the working folder
#   REQ_LIBS         Liberty files, standard cells first, macros last
#   REQ_PARAMS       parameters of the module, NAME=VALUE ...
#   REQ_BLACKBOX     modules compared at their pins (besides the macros)
#   REQ_CLOCKS       clock inputs; those that the module lacks are dropped
#   REQ_RESETS       reset inputs as NAME=LEVEL; those that it lacks are dropped
#   REQ_RESET_CYCLES ticks for which the reset is held
#   REQ_CONSTANTS    inputs held as NAME=VALUE; those that it lacks are dropped
#   REQ_RESET_RELEASE synchronous (the reset is released from a register of
#                    the clock it resets, with its recovery time met) or
#                    asynchronous (released at any time, such as a port)
#   REQ_CLOCK_GATES  as_cells or as_enables
#   REQ_GOLDEN_X     free (the candidate agrees whatever an x of the released
#                    RTL holds) or dont_care (an x of it may be any value)
#   REQ_THREADS      threads of each eqcheck job and of synthesis
#   REQ_WALL         wall budget of the proof in seconds
set -u

: "${REQ_TOP:?}" "${REQ_GOLDEN_RTL:?}" "${REQ_RTL:?}" "${REQ_DIR:?}" "${REQ_LIBS:?}"
tools=$(cd "$(dirname "$0")" && pwd)
synth_exe=${SYNTH_EXE:-gatesyn}
equiv_exe=${EQUIV_EXE:-eqcheck}
threads=${REQ_THREADS:-4}
wall=${REQ_WALL:-1200}
reset_cycles=${REQ_RESET_CYCLES:-2}
clock_gates=${REQ_CLOCK_GATES:-as_enables}
golden_x=${REQ_GOLDEN_X:-free}
# A synchronous release never meets an edge, so an edge at the end of a clear
# does not count (race: hold). An asynchronous one may fall on an edge.
case ${REQ_RESET_RELEASE:-asynchronous} in
    synchronous) race=hold ;;
    asynchronous) race=free ;;
    *) echo "release_equiv: REQ_RESET_RELEASE is synchronous or asynchronous" >&2; exit 4 ;;
esac
unit=${REQ_UNIT:-$REQ_TOP}
label=$unit
[ "$unit" = "$REQ_TOP" ] || label="$unit in $REQ_TOP"

verdict() {
    # verdict CODE WORDS: print the verdict line and leave with CODE
    code=$1
    shift
    echo "release_equiv: $label${REQ_PARAMS:+ ($REQ_PARAMS)}: $*"
    echo "$code $*" > "$work/verdict.txt"
    exit "$code"
}

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with the inputs one level down.
mkdir -p "$REQ_DIR"
work=$(realpath "$REQ_DIR")
rm -rf "$work/in" "$work"/*.yaml "$work"/*.json "$work"/*.log "$work"/*.vcd "$work/verdict.txt"
mkdir -p "$work/in"

libs=""
quoted=""
for lib in $REQ_LIBS; do
    cp "$lib" "$work/in/"
    libs="$libs --lib in/$(basename "$lib")"
    quoted="$quoted${quoted:+, }'in/$(basename "$lib")'"
done
params=""
for param in ${REQ_PARAMS:-}; do
    params="$params -G $param"
done
boxes=""
for module in ${REQ_BLACKBOX:-}; do
    boxes="$boxes --blackbox $module"
done
golden_rtl=""
for file in $REQ_GOLDEN_RTL; do
    golden_rtl="$golden_rtl $(realpath "$file")"
done
candidate_rtl=""
for file in $REQ_RTL; do
    candidate_rtl="$candidate_rtl $(realpath "$file")"
done

cd "$work" || exit 5

# REFERENCES AND THE CANDIDATE NETLIST
$synth_exe ref --top "$REQ_TOP" $params $libs $boxes --findings in/golden.findings \
    -o in/golden.v $golden_rtl > ref_golden.log 2>&1 \
    || { tail -n 20 ref_golden.log; verdict 4 "UNDECIDED (the released RTL could not be read; see $work/ref_golden.log)"; }
$synth_exe ref --top "$REQ_TOP" $params $libs $boxes --findings in/candidate.findings \
    -o in/candidate_ref.v $candidate_rtl > ref_candidate.log 2>&1 \
    || { tail -n 20 ref_candidate.log; verdict 4 "UNDECIDED (the candidate RTL could not be read; see $work/ref_candidate.log)"; }
$synth_exe --top "$REQ_TOP" $params $libs $boxes --same-polarity --threads "$threads" \
    --stages in/stages -o in/candidate.v $candidate_rtl > synth.log 2>&1 \
    || { tail -n 20 synth.log; verdict 4 "UNDECIDED (the candidate RTL could not be synthesized; see $work/synth.log)"; }

# Ports of the module, from the reference's declarations
ports=$(sed -n 's/^ *\(input\|output\|inout\) *\(\[[^]]*\] *\)\{0,1\}\([A-Za-z_][A-Za-z0-9_$]*\) *;.*/\3/p' in/golden.v)
has_port() {
    echo "$ports" | grep -qx "$1"
}

clocks=""
for clock in ${REQ_CLOCKS:-clk}; do
    has_port "$clock" && clocks="$clocks${clocks:+, }'$clock'"
done
resets=""
for held in ${REQ_RESETS:-rst_n=0}; do
    has_port "${held%%=*}" && resets="$resets${resets:+, }${held%%=*}: ${held#*=}"
done
constants=""
for held in ${REQ_CONSTANTS:-}; do
    has_port "${held%%=*}" && constants="$constants${constants:+, }${held%%=*}: ${held#*=}"
done
[ -n "$clocks" ] || verdict 4 "UNDECIDED (none of the clocks ${REQ_CLOCKS:-clk} is a port)"

# A unit on two clocks has no tick that drives all its registers, and the
# proof finds nothing to step on unless both clocks settle after the reset,
# one tick each, which takes a reset of one tick.
settle=""
case $clocks in
    *,*) settle="two_clocks"; reset_cycles=1 ;;
esac

# Inputs that the candidate has and the released RTL lacks, such as a scan_en
# that new clock gates need, are held at their constant in a copy of the
# netlist for the proof; any other difference of ports is left to eqcheck,
# which refuses it.
candidate_ports=$(sed -n 's/^ *\(input\|output\|inout\) *\(\[[^]]*\] *\)\{0,1\}\([A-Za-z_][A-Za-z0-9_$]*\) *;.*/\3/p' in/candidate_ref.v)
holds=""
for port in $candidate_ports; do
    has_port "$port" && continue
    for held in ${REQ_CONSTANTS:-}; do
        [ "${held%%=*}" = "$port" ] && holds="$holds --hold $held"
    done
done
proof_netlist=in/candidate.v
if [ -n "$holds" ]; then
    python3 "$tools/tie_ports.py" --top "$REQ_TOP" $holds in/candidate.v in/candidate_held.v \
        || verdict 4 "UNDECIDED (the candidate's extra inputs could not be held)"
    proof_netlist=in/candidate_held.v
    echo "release_equiv: inputs of the candidate alone, held for the proof:$holds" | sed 's/--hold //g' >&2
fi

# JOBS
# The link: the candidate netlist against the candidate RTL, as sign-off's
# equivalence check runs it, with the stages as hints.
{
    echo "input_paths:"
    echo "  - ['in/candidate_ref.v', 'in/candidate_ref.v.boxes']"
    echo "  - ['in/candidate.v', 'in/candidate_ref.v.boxes']"
    echo "verilog_design1_top: '$REQ_TOP'"
    echo "verilog_design2_top: '$REQ_TOP'"
    echo "liberty_files: [$quoted]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$clocks]"
    echo "control_rule: off"
    echo "constants: {$constants}"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: link.json"
    echo "log_file: link.log"
    sed -n 's/^# the job needs //p' in/stages/hints.lec
} > link.yaml

# The proof: the released RTL against the candidate, port by port, from a
# reset, with registers free to hold other values where no port shows them.
{
    echo "input_paths:"
    echo "  - ['in/golden.v', 'in/golden.v.boxes']"
    echo "  - ['$proof_netlist', 'in/golden.v.boxes']"
    echo "verilog_design1_top: '$REQ_TOP'"
    echo "verilog_design2_top: '$REQ_TOP'"
    echo "liberty_files: [$quoted]"
    echo "mode: reset"
    echo "registers: free"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [$clocks]"
    echo "reset: {$resets}"
    echo "reset_cycles: $reset_cycles"
    [ -z "$settle" ] || echo "settle_on: $settle"
    echo "race: $race"
    echo "control_rule: off"
    echo "constants: {$constants}"
    echo "clock_gates: $clock_gates"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: proof.json"
    echo "log_file: proof.log"
    echo "trace_vcd: difference.vcd"
} > proof.yaml

# run JOB: eqcheck on JOB.yaml, its console in JOB.out, its exit code echoed.
# A guard of 10 minutes past the budget turns a hang into exit 2.
run() {
    start=$(date +%s)
    timeout --kill-after=30 $((wall + 600)) $equiv_exe --config "$1.yaml" > "$1.out" 2>&1
    code=$?
    [ $code -eq 124 ] || [ $code -eq 137 ] && code=2
    echo "release_equiv: $1: eqcheck exit $code after $(( $(date +%s) - start )) s" >&2
    grep -h "Verdict:" "$1.out" | sed 's/^.*Verdict:/release_equiv:   /' >&2
    return $code
}

run link
link=$?
if [ $link -ne 0 ]; then
    verdict 2 "UNDECIDED (the candidate netlist is not proved equal to the candidate RTL, eqcheck exit $link; see $work/link.log)"
fi

run proof
proof=$?
python3 "$tools/release_report.py" proof.json 2>/dev/null || true
case $proof in
    0) verdict 0 "EQUIVALENT (released RTL and candidate RTL agree at every port from reset; see $work/proof.json)" ;;
    1) verdict 1 "NOT EQUIVALENT (see $work/proof.json and the waves in $work/difference.vcd)" ;;
    2) verdict 2 "UNDECIDED (no answer within ${wall} s, eqcheck exit 2; see $work/proof.log)" ;;
    *) verdict "$proof" "UNDECIDED (eqcheck refused the job or could not run, exit $proof; see $work/proof.out)" ;;
esac
