#!/bin/bash
# Demapper properties behind the coverage and mutant findings
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
mkdir -p build/proofs

# Prove one property of a case file, whose output ok must hold for every input
prove() {
    local top=$1
    yosys -q -p "read_slang tests/cases/proofs/$top.sv; prep -top $top; sat -prove ok 1 -verify" > build/proofs/$top.log 2>&1
}

# Prove the two properties, and see the false one fail
status=0
for top in flip_arms low_bits; do
    echo "Proving $top"
    if prove $top; then
        echo "PASS $top"
    else
        echo "FAIL $top, log in build/proofs/$top.log"
        status=1
    fi
done
echo "Proving flip_neg, a false property that must fail"
if prove flip_neg; then
    echo "FAIL flip_neg was proved, so the proofs show nothing"
    status=1
elif grep -q "proof did fail" build/proofs/flip_neg.log; then
    echo "PASS flip_neg fails with a counterexample"
else
    echo "FAIL flip_neg did not run, log in build/proofs/flip_neg.log"
    status=1
fi
exit $status
