#!/bin/sh
# ============================================================================
# induct.sh : base case and induction step of one proof
# ============================================================================

# Usage: induct.sh PROOF_FOLDER JOBS, with SBY, YOSYS, ABC and PYTHON set.
# The result goes to induct/status in the proof folder: PASS when the
# bounded run passes and every assertion holds after one step from any
# state in which all of them hold, FAIL when the bounded run fails, and
# UNKNOWN otherwise. The base case covers the first four cycles, the three
# of the reset and one after it.

set -e
formal=$(cd "$(dirname "$0")" && pwd)

# A time-out stops this shell, so it passes the signal on to the running tool
child=
trap '[ -z "$child" ] || kill "$child"; exit 124' TERM
run() {
    "$@" &
    child=$!
    wait "$child"
}

cd "$1"
rm -rf induct
mkdir induct

# Base case
run "$SBY" -f "$formal/equivalence.sby" -d induct/base base || true
base=$(cut -d' ' -f1 induct/base/status)
if [ "$base" != PASS ]; then
    echo "$base" > induct/status
    exit 0
fi

# Induction step, on the AIGER model of the base case
run "$PYTHON" "$formal/proof_model.py" step --aig induct/base/model/design_aiger.aig \
    --ywmap induct/base/model/design_aiger.ywa --names induct/step.names --out induct/step.aig
if run "$PYTHON" "$formal/proof_model.py" solve --aig induct/step.aig --names induct/step.names --jobs "$2" \
       --abc "$ABC" --out induct/open.txt; then
    echo PASS > induct/status
else
    echo UNKNOWN > induct/status
fi
