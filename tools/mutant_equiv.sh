#!/usr/bin/env bash
# Equivalence of one patched mutant at one level: tools/mutant_equiv.sh NAME LEVEL
set -uo pipefail

name=$1
level=$2
: "${SYNTH:?}" "${EQCHECK:?}" "${TCLSH:?}" "${THREADS:?}" "${LIBERTY:?}" "${RTL:?}" "${CLOCKS:?}"
: "${BUDGET_S:?}" "${MUTANT_DIR:?}"

root=$PWD
copy=$MUTANT_DIR/$name
work=$copy/$level
rm -rf "$work" && mkdir -p "$work"
[ -f "$copy/patched" ] || { echo "$name: no patched copy in $copy"; exit 1; }

# reference of RTL_FOLDER into OUT_FOLDER
reference() {
    mkdir -p "$2"
    (cd "$1" && $SYNTH ref --top "$level" --threads "$THREADS" --lib "$LIBERTY" --remove-port scan_out \
        -o "$root/$2/reference.v" --findings "$root/$2/findings.txt" $RTL) > "$2/reference.log" 2>&1 \
        || { tail -n 20 "$2/reference.log"; echo "$name: no reference of $1"; exit 1; }
}

# eqcheck of REFERENCE_FOLDER against the mutant's netlist in JOB_FOLDER, echoing the exit code
prove() {
    mkdir -p "$2/in"
    cp "$1/reference.v" "$1/reference.v.boxes" "$2/in/"
    $TCLSH tools/remove_ports.tcl "$work/synth/netlist.v" "$2/in/netlist.v" "$level" scan_out || { echo error; return; }
    cp -r "$work/synth/stages" "$2/in/stages"
    $TCLSH tools/eqcheck_job.tcl -top "$level" -clocks "$CLOCKS" -lib "$LIBERTY" -findings "$1/findings.txt" \
        -budget "$BUDGET_S" -threads "$THREADS" > "$2/job.yaml" 2> "$2/job.log" || { echo error; return; }
    (cd "$(realpath "$2")" && $EQCHECK --config job.yaml > eqcheck.log 2>&1)
    echo $?
}

start=$(date +%s)
reference . "$work/reference_rtl"
reference "$copy" "$work/reference_mutant"

echo "$name: synthesis of $level with the mutant"
mkdir -p "$work/synth"
$SYNTH tools/synth.tcl -top "$level" -out "$work/synth" -threads "$THREADS" -sdc "constraints/$level/func.sdc" \
    -blackbox "" -lib "$LIBERTY" -rtl "$(for file in $RTL; do printf '%s ' "$copy/$file"; done)" \
    > "$work/synth/synth.log" 2>&1 || { tail -n 30 "$work/synth/synth.log"; exit 1; }

# The netlist must match the mutated RTL as well, or synthesis did not keep the mutant.
echo "$name: equivalence of the netlist at $level with the RTL"
status=$(prove "$work/reference_rtl" "$work/against_rtl")
grep -h "Verdict" "$work/against_rtl/eqcheck.log" | cut -c 1-400
again=skipped
if [ "$status" = 0 ]; then
    again=$(prove "$work/reference_mutant" "$work/against_mutant")
    grep -h "Verdict" "$work/against_mutant/eqcheck.log" | cut -c 1-400
fi

echo "$name $level exit $status against the RTL, $again against the mutated RTL, $(( $(date +%s) - start )) s" \
    | tee "$work/status.txt"
[ "$status" = 0 ] && [ "$again" = 0 ]
