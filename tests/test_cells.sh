#!/bin/sh
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/cells
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

fail() {
    echo "FAIL $*"
    failures=$((failures + 1))
}

# generator
if ! python3 scripts/approved_cells.py --out "$work/cells" > "$work/generator.log" 2>&1; then
    cat "$work/generator.log"
    echo "FAIL approved_cells.py did not run"
    exit 1
fi

for cell in BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_L NAND2x1p5_ASAP7_75t_SL AOI22x1_ASAP7_75t_R \
    DFFHQNx1_ASAP7_75t_R ICGx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R \
    FILLERxp5_ASAP7_75t_R TAPCELL_ASAP7_75t_SL DECAPx1_ASAP7_75t_R; do
    grep -qx "$cell" "$work/cells/approved.txt" || fail "$cell is not approved"
done

for cell in NAND2xp33_ASAP7_75t_R HB1xp67_ASAP7_75t_R AOI333xp33_ASAP7_75t_L AOI211x1_ASAP7_75t_R \
    DFFHQNx1_ASAP7_75t_SL DHLx1_ASAP7_75t_SL ICGx1_ASAP7_75t_SL BUFx2_ASAP7_75t_SRAM \
    DFFHQNV2Xx1_ASAP7_75t_R; do
    grep -qx "$cell" "$work/cells/dont_use.txt" || fail "$cell is not in dont_use"
done

sort "$work/cells/approved.txt" "$work/cells/dont_use.txt" > "$work/both.txt"
[ -z "$(uniq -d "$work/both.txt")" ] || fail "a cell is both approved and dont_use"
cut -d' ' -f1 "$work/cells/kit_cells.txt" | sort | cmp -s - "$work/both.txt" || fail "the lists do not cover the kit"

# checker: case, expected exit code, then lines the output must hold
check() {
    name=$1
    expected=$2
    shift 2
    before=$failures
    python3 scripts/check_cells.py --cells "$work/cells" --macro fakeram7_64x256 "$cases/$name" > "$work/$name.log" 2>&1
    status=$?
    [ "$status" -eq "$expected" ] || fail "$name exit $status, expected $expected"
    for line in "$@"; do
        grep -qxF "$line" "$work/$name.log" || fail "$name has no line '$line'"
    done
    if [ "$failures" -ne "$before" ]; then
        sed "s/^/    /" "$work/$name.log"
    fi
}

check clean.v 0 "FIGURE slvt_pct 25.00" "FIGURE unapproved_cells 0" "FIGURE std_cells 12" "CELLS PASS"
check fractional_drive.v 1 "UNAPPROVED rdp_top u_nand NAND2xp5_ASAP7_75t_R fractional_drive" \
    "FIGURE unapproved_cells 1" "CELLS FAIL"
check three_stack.v 1 "UNAPPROVED rdp_top u_aoi333 AOI333xp33_ASAP7_75t_L fractional_drive,three_stack" \
    "UNAPPROVED rdp_top u_aoi211 AOI211x1_ASAP7_75t_R three_stack" "FIGURE unapproved_cells 2" "CELLS FAIL"
check slvt_flop.v 1 "UNAPPROVED rdp_top q_reg DFFHQNx1_ASAP7_75t_SL slvt_sequential" \
    "UNAPPROVED rdp_top u_latch DHLx1_ASAP7_75t_SL slvt_sequential" "CELLS FAIL"
check slvt_share.v 1 "ERROR slvt share 33.33% is above 25%" "FIGURE slvt_pct 33.33" \
    "FIGURE unapproved_cells 0" "FIGURE std_cells 18" "CELLS FAIL"
check unparsed.v 1 "ERROR $cases/unparsed.v:7: unparsed statement starting with 'always'" "CELLS FAIL"
check missing.v 1 "CELLS FAIL"

if [ "$failures" -ne 0 ]; then
    echo "test_cells: $failures failures"
    exit 1
fi
echo "test_cells: pass"
