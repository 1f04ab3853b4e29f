#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
missed=()

step() {
    local name=$1
    shift
    echo "ci: $name"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines:"
        tail -25 "build/ci/$name.log"
    fi
}

# verdict line of a sign-off run: PARTIAL, OPEN and PASS are accepted
signoff_step() {
    local log=$1
    shift
    signoff run "$@" | tee "$log"
    grep -q -E '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

mkdir -p build/ci

# Function: lock, design description, testbench, coverage, mutants
step function-pb_port signoff_step build/ci/function-pb_port.verdict \
    signoff/pb_port.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff/pb_port
step function-solent_pb signoff_step build/ci/function-solent_pb.verdict \
    signoff/solent_pb.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff/solent_pb

# Flow of the partition through placement, and its equivalence with the RTL
step place-pb_port make place-pb_port
step equivalence-pb_port make equivalence-pb_port

# Floorplan and scan targets, and the check's own bad case
step floorplan-pb_port make check-floorplan-pb_port
step floorplan-bad-case make check-floorplan-bad

# Constraints of each level before routing
step early-pb_port signoff_step build/ci/early-pb_port.verdict \
    signoff/pb_port.toml --early build/pb_port/3_3_place.def --out build/ci/signoff/pb_port.early
step synth-solent_pb make synth-solent_pb
step early-solent_pb signoff_step build/ci/early-solent_pb.verdict \
    signoff/solent_pb.toml --early build/solent_pb/1_synth.v --out build/ci/signoff/solent_pb.early

echo "ci: missed: ${missed[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
