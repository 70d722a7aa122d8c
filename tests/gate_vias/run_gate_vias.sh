#!/bin/bash
# =============================================================================
# run_gate_vias.sh
# The router-via check of the gate via stage (flow/gate_vias.py) on three
# small layouts written here: a clock gate with a router via that touches the
# cut of its clock input and one diagonal to it closer than 23 nm corner to
# corner (two findings, status 1), the same gate with vias on that cut, far
# from it, 18 nm from it in line and 23.4 nm diagonal (none, status 0), and a
# layout whose net names an undefined via (status 2). Each case fails the
# script if the check answers otherwise. The check of commit 4c89008 (the
# tech LEF's 18 nm alone) lists one via of the first layout, and so fails
# this test.
# =============================================================================
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
lef_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
work=${WORK_DIR:-$root/build/tests/gate_vias}
mkdir -p "$work"
lefs=("$lef_dir/asap7_tech_1x_201209.lef" "$lef_dir/asap7sc7p5t_28_R_1x_220121a.lef")
for lef in "${lefs[@]}"; do
    test -r "$lef" || { echo "FAIL gate_vias: no $lef"; exit 1; }
done

# One ICGx8DC placed at (1.000, 2.160) um, unflipped. Its clock input's own
# V1 cut is at x 2.332-2.350, y 0.144-0.162 of the cell, centre (3.341, 2.313).
layout() {
    cat <<DEF
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 1 ;
    - g ICGx8DC_ASAP7_75t_R + PLACED ( 1000 2160 ) N ;
END COMPONENTS
NETS 1 ;
    - clk ( g CLK ) + USE CLOCK
      + ROUTED M2 ( 3000 2313 ) ( 3600 * ) $1 ;
END NETS
END DESIGN
DEF
}

# A router via 6 nm left of the cut centre and 18 nm above it: the cuts
# touch. Another 22 nm left and 36 nm above: the cuts are 4 nm apart in x and
# 18 nm in y, 18.4 nm corner to corner (the pair of run B24, V1.S.2)
layout "NEW M1 ( 3335 2331 ) VIA12 NEW M1 ( 3319 2349 ) VIA12" > "$work/bad.def"
# On the cut itself, 0.5 um away, 18 nm above it in line (the tech LEF's
# spacing), and 15 nm apart in x and 18 nm in y (23.4 nm corner to corner)
layout "NEW M1 ( 3341 2313 ) VIA12 NEW M1 ( 3841 2313 ) VIA12 NEW M1 ( 3341 2349 ) VIA12 NEW M1 ( 3308 2349 ) VIA12" > "$work/good.def"
# A via that no file defines
layout "NEW M1 ( 3341 2313 ) NOSUCHVIA" > "$work/broken.def"

failed=0
expect() {
    local case=$1 status=$2 count=$3
    python3 "$root/flow/gate_vias.py" "$work/$case.def" "${lefs[@]}" > "$work/$case.out" 2> "$work/$case.err"
    local got=$?
    local found
    found=$(sed -n 's/^GATE_VIAS //p' "$work/$case.out")
    if [ "$got" != "$status" ] || [ "${found:-none}" != "$count" ]; then
        echo "FAIL gate_vias $case: status $got (expected $status), count ${found:-none} (expected $count)"
        cat "$work/$case.out" "$work/$case.err"
        failed=1
    else
        echo "pass gate_vias $case: status $got, count ${found:-none}"
    fi
}
expect bad 1 2
expect good 0 0
expect broken 2 none
for finding in 'clk 3.335 2.331 g CLK' 'clk 3.319 2.349 g CLK'; do
    grep -qx "GATE_VIA $finding" "$work/bad.out" || { echo "FAIL gate_vias bad: $finding not named"; failed=1; }
done
exit $failed
