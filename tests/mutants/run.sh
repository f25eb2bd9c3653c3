#!/usr/bin/env bash
# =============================================================================
# run.sh : one mutant probe, its mutant copy made from the RTL
# =============================================================================
# usage: tests/mutants/run.sh FOLDER [SBY_FILE_WITHOUT_SUFFIX]
set -eu
cd "$(dirname "$0")/$1"

if [ -f mutant.diff ]; then
  copy=$(sed -n '2s/^+++ //p' mutant.diff)
  source=$(sed -n '1s/^--- //p' mutant.diff)
  patch -s -o "$copy" "../../../$source" mutant.diff
fi

sby -f "${2:-$1}.sby"
