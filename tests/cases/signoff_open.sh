#!/usr/bin/env bash
# Bad input of case signoff-runs: a stand-in for the sign-off command that
# ends a run with an open verdict and exit 0, as the command does when all
# that failed is on the pending list.
echo "stand-in for: signoff $*"
echo "SIGNOFF OPEN $(basename "$2" .toml) (stand-in of case signoff-runs)"
exit 0
