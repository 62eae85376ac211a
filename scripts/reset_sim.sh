#!/bin/sh
set -u

fail() {
    echo "RESET SIM FAIL: $1"
    exit 1
}

if [ $# -lt 2 ]; then
    echo "usage: FOUR_STATE_SIM=COMMAND reset_sim.sh OUT_DIR SOURCE... [+PLUSARG...]" >&2
    exit 2
fi
out=$1
shift
project=$(cd "$(dirname "$0")/.." && pwd)
[ -n "${FOUR_STATE_SIM:-}" ] || fail "FOUR_STATE_SIM names no simulator"
for source in "$@"; do
    case $source in
        +*) ;;
        *) [ -f "$source" ] || fail "no source $source" ;;
    esac
done
rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"

(cd "$out" && $FOUR_STATE_SIM reset_x_tb "$@" "$project/tb/cells/ICGx2_ASAP7_75t_L.v" \
    "$project/tb/reset_x_tb.sv") > "$out/sim.log" 2>&1
status=$?
grep -E '^RESET X' "$out/sim.log"
grep -E 'reset_x_tb.sv:[0-9]+: ' "$out/sim.log" | head -10

if [ $status -ne 0 ] || ! grep -q '^RESET X PASS' "$out/sim.log"; then
    fail "see $out/sim.log"
fi
echo "RESET SIM PASS: $# sources"
