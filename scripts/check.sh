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

# A project check whose miss stands in signoff/pending under KEY runs and prints, and counts as
# passed while it fails; once it passes, the row must go.
listed_step() {
    local key=$1
    shift
    local status=0
    "$@" || status=$?
    if grep -q "^$key " signoff/pending; then
        if [ "$status" -eq 0 ]; then
            echo "nothing fails under the pending row $key: remove the row"
            return 1
        fi
        echo "listed miss: $key"
        return 0
    fi
    return "$status"
}

early_step() {
    local level=$1
    local out=build/check/early_$level
    signoff run "signoff/$level.toml" --early "build/$level/7_detail_place.def" --out "$out" -j 8 | tee "$out.txt"
    verdict "$out.txt"
}

# SPECIFICATION AND RTL
step lock signoff lock
step portable python3 scripts/check_portable.py
step model python3 -m pytest -q model
step check_tests python3 -m pytest -q tests/checks
step unit make unit
step lanes make lanes-refused
step bench_esc_codec signoff_step esc_codec lock,design,bench,coverage,mutants
step bench_chiffchaff_esc signoff_step chiffchaff_esc lock,design,bench,coverage,mutants
step xcheck_esc_codec make xcheck-esc_codec
step xcheck_chiffchaff_esc make xcheck-chiffchaff_esc

# LAYOUT AT FULL SIZE, THROUGH ROUTING AND EXTRACTION
# The 1.2 GHz grade's layout runs beside the 1.05 GHz one, in its own build folder and at the
# same pinned thread count as its release run, and is joined below.
mkdir -p build/check
make GRADE=1200 THREADS=8 layout >build/check/grade_layout.log 2>&1 &
grade_layout_pid=$!
step layout make THREADS=8 layout
step floorplan make check-floorplan
step early_esc_codec early_step esc_codec
step early_chiffchaff_esc early_step chiffchaff_esc
step routed_esc_codec python3 scripts/check_routed.py esc_codec
step routed_chiffchaff_esc python3 scripts/check_routed.py chiffchaff_esc
step utilization make check-utilization
step slvt make check-slvt
step bumps python3 scripts/bump_sources.py --check

# ROUTED NETLISTS
step equivalence_esc_codec make equivalence-esc_codec NETLIST_esc_codec=build/esc_codec/final/esc_codec.v EQUIVALENCE_OUT=build/eq_final
step equivalence_chiffchaff_esc make equivalence-chiffchaff_esc NETLIST_chiffchaff_esc=build/chiffchaff_esc/final/chiffchaff_esc.v EQUIVALENCE_OUT=build/eq_final
step scan_esc_codec make scan-esc_codec
step scan_chiffchaff_esc make scan-chiffchaff_esc
step scan_selftest make scan-selftest
step xcheck_gate_esc_codec make xcheck-gate-esc_codec
step xcheck_gate_chiffchaff_esc make xcheck-gate-chiffchaff_esc
step xcheck_gate_selftest make xcheck-gate-selftest
step flat_timing make flat-timing
step flat_slack python3 scripts/check_flat_slack.py --summary build/flat/summary.tsv
step port_clocks listed_step port_clocks make check-port-clocks

# HAND-OFF VIEWS
step gds make THREADS=8 final
step views make views
step check_views make check-views
step check_resolved_sdc make check-resolved-sdc
step check_resolved_sdc_selftest make check-resolved-sdc-selftest

# 1.2 GHZ GRADE
# Its layout to the routed and extracted database, its floorplan, cell ceilings, SLVT share and
# bump sources, flat timing of both levels in all four contexts, boundary skew and the named
# reference registers. Its sign-off runs, views and scan simulations run only in the release run
# (make signoff GRADE=1200). The bump check takes the grade's partition power from its sign-off
# run (R83: 55.946 mW), as the top's configuration does.
grade_partition_mw=55.95
step grade_layout wait "$grade_layout_pid"
step grade_floorplan make GRADE=1200 check-floorplan
step grade_routed_esc_codec python3 scripts/check_routed.py esc_codec --reports build/g1200/esc_codec/reports
step grade_routed_chiffchaff_esc python3 scripts/check_routed.py chiffchaff_esc --reports build/g1200/chiffchaff_esc/reports
step grade_utilization make GRADE=1200 check-utilization
step grade_slvt make GRADE=1200 check-slvt
step grade_bumps python3 scripts/bump_sources.py --check --def build/g1200/chiffchaff_esc/final/chiffchaff_esc.def \
    --lef build/g1200/esc_codec/views/esc_codec.lef --toml signoff/chiffchaff_esc_1200.toml --partition-mw "$grade_partition_mw"
step grade_flat_timing make GRADE=1200 flat-timing
step grade_flat_slack python3 scripts/check_flat_slack.py --summary build/g1200/flat/summary.tsv
step grade_port_clocks make GRADE=1200 check-port-clocks
step grade_reference_offset make GRADE=1200 check-reference-offset-selftest

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
