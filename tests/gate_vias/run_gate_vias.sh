#!/bin/bash
# =============================================================================
# run_gate_vias.sh
# The router-via check of the gate via stage (flow/gate_vias.py) on three
# small layouts written here: a clock gate with a router via that touches the
# cut of its clock input (one finding, status 1), the same gate with the via
# on that cut and one far from it (none, status 0), and a layout whose net
# names an undefined via (status 2). Each case fails the script if the check
# answers otherwise.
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

# A router via 6 nm left of the cut centre and 18 nm above it: the cuts touch
layout "NEW M1 ( 3335 2331 ) VIA12" > "$work/bad.def"
# On the cut itself, and 0.5 um away
layout "NEW M1 ( 3341 2313 ) VIA12 NEW M1 ( 3841 2313 ) VIA12" > "$work/good.def"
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
expect bad 1 1
expect good 0 0
expect broken 2 none
grep -q '^GATE_VIA clk 3.335 2.331 g CLK$' "$work/bad.out" || { echo "FAIL gate_vias bad: finding not named"; failed=1; }
exit $failed
