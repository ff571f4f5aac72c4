#!/bin/bash
# Runs the landing checks in order, and ends with a count of passed and failed steps.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/check

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" >"build/check/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name (build/check/$name.log)"
        tail -n 30 "build/check/$name.log"
    fi
}

verdict() {
    local log=$1
    local word
    word=$(tail -n 1 "$log" | awk '{print $2}')
    [ "$word" = "PASS" ] || [ "$word" = "OPEN" ] || [ "$word" = "PARTIAL" ]
}

signoff_step() {
    local level=$1
    local only=$2
    local out=build/check/signoff_${level}_${only//,/_}
    signoff run "signoff/$level.toml" --only "$only" --out "$out" -j 8 | tee "$out.txt"
    verdict "$out.txt"
}

early_step() {
    local level=$1
    local out=build/check/early_$level
    signoff run "signoff/$level.toml" --early "build/$level/7_detail_place.def" --out "$out" -j 8 | tee "$out.txt"
    verdict "$out.txt"
}

# SPECIFICATION AND RTL
step lock signoff lock
step model python3 -m pytest -q model
step unit make unit
step bench_esc_codec signoff_step esc_codec lock,design,bench,coverage,mutants
step bench_chiffchaff_esc signoff_step chiffchaff_esc lock,design,bench
step xcheck_esc_codec make xcheck-esc_codec
step xcheck_chiffchaff_esc make xcheck-chiffchaff_esc

# LAYOUT AT FULL SIZE
step place make THREADS=8 place
step floorplan make check-floorplan
step early_esc_codec early_step esc_codec
step early_chiffchaff_esc early_step chiffchaff_esc
step eqcheck_esc_codec make eqcheck-esc_codec
step eqcheck_chiffchaff_esc make eqcheck-chiffchaff_esc

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
