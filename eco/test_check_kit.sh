#!/bin/sh
# usage: sh eco/test_check_kit.sh PLATFORM_DIR KIT_DIR TEST_DIR
# Runs the kit check on the derived kit, which must pass, and on broken copies of it, each of which must fail
# with the expected message. A copy links every file of the kit but the one it breaks. Last, the derivation and
# the check both refuse a platform whose AOI211xp5 computes an AOI21.

platform=${1:?platform folder}
kit=${2:?derived kit folder}
tests=${3:?test folder}
status=0

test -f "$kit/rcx_patterns.rules" || { echo "FAIL  no derived kit in $kit"; exit 1; }
mkdir -p "$tests"
platform=$(cd "$platform" && pwd)
kit=$(cd "$kit" && pwd)
tests=$(cd "$tests" && pwd)
check="python3 $(dirname "$0")/check_kit.py --platform $platform"

copy_kit() {
    rm -rf "$tests/$1"
    mkdir -p "$tests/$1/lib"
    for file in "$kit"/*.*; do ln -s "$file" "$tests/$1/"; done
    for file in "$kit"/lib/*; do ln -s "$file" "$tests/$1/lib/"; done
}

# Replaces a linked file of a copy by the output of the command that follows.
break_file() {
    target=$tests/$1/$2
    shift 2
    "$@" > "$target.new" || { echo "FAIL  cannot break $target"; exit 1; }
    rm "$target"
    mv "$target.new" "$target"
}

# Runs the command that follows the case name and the pattern of its expected message.
expect_failure() {
    name=$1
    pattern=$2
    shift 2
    "$@" > "$tests/$name.log" 2>&1
    result=$?
    line=$(grep -E "^(FAIL |derive_kit: ).*$pattern" "$tests/$name.log" | head -1 | cut -c1-160)
    if [ $result -ne 0 ] && [ -n "$line" ]; then
        echo "pass  $name: fails as it must: $line"
    else
        echo "FAIL  $name: exit $result and no FAIL line matching '$pattern' (see $tests/$name.log)"
        status=1
    fi
}

# DERIVED KIT
if $check --kit "$kit" > "$tests/derived.log" 2>&1; then
    echo "pass  derived: $(tail -1 "$tests/derived.log")"
else
    echo "FAIL  derived kit fails its check (see $tests/derived.log)"
    status=1
fi

# BROKEN COPIES
copy_kit rules_unscaled
break_file rules_unscaled rcx_patterns.rules sh -c "head -1 '$kit/rcx_patterns.rules'; cat '$platform/rcx_patterns.rules'"
expect_failure rules_unscaled "rules: [0-9]+ faults: line [0-9]+ \(Metal 1 OVER\)" $check --kit "$tests/rules_unscaled"

copy_kit rules_resistance
break_file rules_resistance rcx_patterns.rules \
    awk '/^Metal 3 OVER 0$/ {row = NR + 2} NR == row {$4 = $4 * 1.1} {print}' "$kit/rcx_patterns.rules"
expect_failure rules_resistance "distance or resistance changed" $check --kit "$tests/rules_resistance"

copy_kit rules_m8
break_file rules_m8 rcx_patterns.rules \
    awk '/^Metal 8 OVER 7$/ {row = NR + 2} NR == row {$2 = $2 * 1.1} {print}' "$kit/rcx_patterns.rules"
expect_failure rules_m8 "Metal 8 OVER\): changed" $check --kit "$tests/rules_m8"

copy_kit setrc_unscaled
break_file setrc_unscaled setRC.tcl sh -c "head -1 '$kit/setRC.tcl'; cat '$platform/setRC.tcl'"
expect_failure setrc_unscaled "setRC.tcl M2: " $check --kit "$tests/setrc_unscaled"

copy_kit dont_use_missing
break_file dont_use_missing lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
    awk '/dont_use : true ;/ && !done {done = 1; next} {print}' "$kit/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib"
expect_failure dont_use_missing "AOI211x1_ASAP7_75t_L has 0 dont_use lines" $check --kit "$tests/dont_use_missing"

copy_kit dont_use_extra
break_file dont_use_extra lib/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib \
    awk '{print} /^  cell \(AOI21xp5_ASAP7_75t_R\) \{$/ {print "    dont_use : true ;"}' \
    "$kit/lib/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib"
expect_failure dont_use_extra "AOI21xp5_ASAP7_75t_R is not barred but has dont_use" $check --kit "$tests/dont_use_extra"

copy_kit cell_changed
break_file cell_changed lib/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib \
    awk '/^  cell \(XOR2x1_ASAP7_75t_SL\) \{$/ {inside = 1} inside && /area :/ {sub(/area : [0-9.]+/, "area : 0.2"); inside = 0} {print}' \
    "$kit/lib/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib"
expect_failure cell_changed "XOR2x1_ASAP7_75t_SL differs" $check --kit "$tests/cell_changed"

copy_kit list_short
break_file list_short barred_cells.txt grep -v '^XOR2xp5_ASAP7_75t_R$' "$kit/barred_cells.txt"
expect_failure list_short "barred_cells.txt: missing XOR2xp5_ASAP7_75t_R" $check --kit "$tests/list_short"

copy_kit lib_missing
rm "$tests/lib_missing/lib/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib"
expect_failure lib_missing "missing .*asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib" $check --kit "$tests/lib_missing"

# A KIT WHOSE AOI211 IS NOT ONE
fake=$tests/platform_bad_function
library=asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
rm -rf "$fake"
mkdir -p "$fake/lib/NLDM"
ln -s "$platform/lef" "$platform/setRC.tcl" "$platform/rcx_patterns.rules" "$fake/"
for file in "$platform"/lib/NLDM/*; do ln -s "$file" "$fake/lib/NLDM/"; done
rm "$fake/lib/NLDM/$library"
gzip -dc "$platform/lib/NLDM/$library" \
    | awk '/^  cell \(AOI211xp5_ASAP7_75t_L\)/ {inside = 1}
           inside && /function :/ {sub(/function : ".*"/, "function : \"(!A1 * !B) + (!A2 * !B)\""); inside = 0}
           {print}' \
    | gzip -n > "$fake/lib/NLDM/$library"
expect_failure derive_bad_function "AOI211xp5_ASAP7_75t_L is named" \
    python3 "$(dirname "$0")/derive_kit.py" --platform "$fake" --out "$tests/derive_bad_function"
expect_failure check_bad_function "AOI211xp5_ASAP7_75t_L is not the AOI its name says" \
    python3 "$(dirname "$0")/check_kit.py" --platform "$fake" --kit "$kit"

exit $status
