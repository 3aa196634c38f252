#!/usr/bin/env bash
# expect_failure.sh EXPECT COMMAND...: the command must fail and print every line of EXPECT
set -uo pipefail
expect=$1
shift
log=$(mktemp)
if "$@" > "$log" 2>&1; then
  echo "bad case passed: $*"
  tail -20 "$log"
  exit 1
fi
while IFS= read -r line; do
  if ! grep -qF -- "$line" "$log"; then
    echo "bad case failed for another reason, '$line' not printed: $*"
    tail -20 "$log"
    exit 1
  fi
done < "$expect"
echo "bad case failed as expected: $(basename "$expect" .expect)"
rm -f "$log"
