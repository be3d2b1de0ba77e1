#!/usr/bin/env bash
# Grade script refusals
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
scratch=${GRADE_TEST_DIR:-$root/build/flow_scratch/grade_test}
passed=0
failed=0

# Run one settings file and compare the outcome with the expected one
check() {
    local settings=$1 expect=$2 message=$3
    local name
    name=$(basename "$settings" .toml)
    rm -rf "$scratch/$name"
    if python3 "$root/scripts/grade.py" --kit "$kit" --settings "$settings" \
        --out "$scratch/$name" >"$scratch/$name.log" 2>&1; then
        status=accepted
    else
        status=refused
    fi
    if [[ $status == "$expect" ]] && grep -q -- "$message" "$scratch/$name.log"; then
        echo "PASS $name: $status"
        passed=$((passed + 1))
    else
        echo "FAIL $name: $status, expected $expect with '$message'"
        sed 's/^/    /' "$scratch/$name.log" | tail -5
        failed=$((failed + 1))
    fi
}

mkdir -p "$scratch"

# Refuse every bad case before writing a view
check "$root/tests/cases/grade_bad_derate.toml" refused "below 1.0"
check "$root/tests/cases/grade_bad_transition.toml" refused "above the kit's 320 ps"
check "$root/tests/cases/grade_bad_trunk.toml" refused "below the kit's lowest clock layer"

# Accept the project's own settings
check "$root/flow/grade.toml" accepted "views written"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
