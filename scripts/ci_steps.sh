#!/usr/bin/env bash
# Run the continuous integration steps and count the results
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# run one step, keep going on failure
step() {
    local name=$1
    shift
    echo "=== ${name}: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== ${name}: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("${name}")
        echo "=== ${name}: FAILED in $((SECONDS - start)) s"
    fi
}

for target in "$@"; do
    step "${target}" make --no-print-directory "${target}"
done

echo
if [ "${failed}" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
