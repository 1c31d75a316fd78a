#!/usr/bin/env bash
# Equivalence of one patched mutant in one view: tools/mutant_equiv.sh NAME VIEW
set -uo pipefail

name=$1
view=$2
: "${SYNTH:?}" "${EQCHECK:?}" "${TCLSH:?}" "${THREADS:?}" "${LIBERTY:?}" "${RTL:?}" "${CLOCKS:?}"
: "${BUDGET_S:?}" "${MUTANT_DIR:?}" "${TOP:?}" "${SDC:?}"
EXTRA=${EXTRA:-}
BLACKBOX=${BLACKBOX:-}
VIEW_PATCHES=${VIEW_PATCHES:-}

root=$PWD
copy=$MUTANT_DIR/$name
work=$copy/$view
rm -rf "$work" && mkdir -p "$work"
[ -f "$copy/patched" ] || { echo "$name: no patched copy in $copy"; exit 1; }

# A view's patches go to copies of both sides, which then stand for the RTL and the mutant.
reference_src=$root
mutant_src=$copy
if [ -n "$VIEW_PATCHES" ]; then
    reference_src=$work/rtl_in_view
    mutant_src=$work/mutant_in_view
    mkdir -p "$reference_src" "$mutant_src"
    cp -r rtl "$reference_src/" && cp -r "$copy/rtl" "$mutant_src/"
    for patch in $VIEW_PATCHES; do
        for side in "$reference_src" "$mutant_src"; do
            patch -s -p1 -N --fuzz=0 --no-backup-if-mismatch -d "$side" < "$patch" \
                || { echo "$name: $patch does not apply in view $view"; exit 1; }
        done
    done
fi

# A view's own files, such as a wrapper, are read on both sides after the RTL.
files() {
    for file in $RTL; do printf '%s ' "$1/$file"; done
    for file in $EXTRA; do printf '%s ' "$root/$file"; done
}

# reference of RTL_FOLDER into OUT_FOLDER
reference() {
    mkdir -p "$2"
    $SYNTH ref --top "$TOP" --threads "$THREADS" --lib "$LIBERTY" $(for box in $BLACKBOX; do printf -- '--blackbox %s ' "$box"; done) \
        --remove-port scan_out -o "$2/reference.v" --findings "$2/findings.txt" $(files "$1") > "$2/reference.log" 2>&1 \
        || { tail -n 20 "$2/reference.log"; echo "$name: no reference of $1 in view $view"; exit 1; }
}

# eqcheck of REFERENCE_FOLDER against the mutant's netlist in JOB_FOLDER, echoing the exit code
prove() {
    mkdir -p "$2/in"
    cp "$1/reference.v" "$1/reference.v.boxes" "$2/in/"
    $TCLSH tools/remove_ports.tcl "$work/synth/netlist.v" "$2/in/netlist.v" "$TOP" scan_out || { echo error; return; }
    cp -r "$work/synth/stages" "$2/in/stages"
    $TCLSH tools/eqcheck_job.tcl -top "$TOP" -clocks "$CLOCKS" -lib "$LIBERTY" -findings "$1/findings.txt" \
        -budget "$BUDGET_S" -threads "$THREADS" > "$2/job.yaml" 2> "$2/job.log" || { echo error; return; }
    (cd "$(realpath "$2")" && $EQCHECK --config job.yaml > eqcheck.log 2>&1)
    echo $?
}

start=$(date +%s)
reference "$reference_src" "$work/reference_rtl"
reference "$mutant_src" "$work/reference_mutant"

echo "$name: synthesis of $TOP in view $view with the mutant"
mkdir -p "$work/synth"
$SYNTH tools/synth.tcl -top "$TOP" -out "$work/synth" -threads "$THREADS" -sdc "$SDC" \
    -blackbox "$BLACKBOX" -lib "$LIBERTY" -rtl "$(files "$mutant_src")" \
    > "$work/synth/synth.log" 2>&1 || { tail -n 30 "$work/synth/synth.log"; exit 1; }

# The netlist must match the mutated RTL as well, or synthesis did not keep the mutant.
echo "$name: equivalence of the netlist in view $view with the RTL"
status=$(prove "$work/reference_rtl" "$work/against_rtl")
grep -h "Verdict" "$work/against_rtl/eqcheck.log" | cut -c 1-400
again=skipped
if [ "$status" = 0 ]; then
    again=$(prove "$work/reference_mutant" "$work/against_mutant")
    grep -h "Verdict" "$work/against_mutant/eqcheck.log" | cut -c 1-400
fi

echo "$status" > "$work/exit"
echo "$name $view exit $status against the RTL, $again against the mutated RTL, $(( $(date +%s) - start )) s" \
    | tee "$work/status.txt"
[ "$status" = 0 ] && [ "$again" = 0 ]
