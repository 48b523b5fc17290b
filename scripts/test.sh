#!/bin/bash
# Landing checks: function, flow through placement, early sign-off, own scripts
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "=== FAIL $name ($((SECONDS - start)) s)"
  fi
}

# The EDA tools and the sign-off command come with the machine image
tools_present() {
  local missing=0
  for tool in signoff yosys openroad verilator iverilog klayout python3 make; do
    if ! command -v "$tool" >/dev/null; then
      echo "missing tool: $tool"
      missing=1
    fi
  done
  if [ ! -d "${PDK_ROOT:-/nonexistent}/ihp-sg13g2" ]; then
    echo "missing kit: PDK_ROOT/ihp-sg13g2"
    missing=1
  fi
  return $missing
}

# signoff exits 0 on PASS, OPEN and PARTIAL, 1 on FAIL and 2 on ERROR
signoff_step() {
  signoff run signoff/dalhart_acq.toml "$@"
}

revb_function() {
  make --no-print-directory revb-src &&
    signoff run signoff/dalhart_acq_revb.toml --only lock,design,bench,coverage,mutants --out build/ci/function_revb
}

step tools tools_present
step function signoff_step --only lock,design,bench,coverage,mutants --out build/ci/function
step function-revb revb_function
step reset-xcheck python3 scripts/reset_xcheck.py --build build/ci/xcheck
step reset-xcheck-revb python3 scripts/reset_xcheck.py --design build/dalhart_acq_revb/src/design.json \
  --build build/ci/xcheck_revb
step reset-xcheck-bad make --no-print-directory check-xcheck-bad
step scan-shift-bad make --no-print-directory check-scan-bad
step final-checks-bad make --no-print-directory check-final-bad
step layers-bad make --no-print-directory check-layers-bad
step spef-opens-bad make --no-print-directory check-spef-opens-bad
step grid-current-bad make --no-print-directory check-grid-current-bad
step antenna-bad make --no-print-directory check-antenna-bad
step place make --no-print-directory place
step place-checks make --no-print-directory ci-place
step early signoff_step --early build/dalhart_acq/place/place.odb --out build/ci/early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
