# steps of a group run side by side, each with its own log under $out; a failed group stops the run
# unless finish is called with "keep"
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
group=()

start() {
  local name=$1
  shift
  echo "ci: $name: $*"
  (
    begin=$SECONDS
    "$@" > "$out/$name.log" 2>&1
    status=$?
    echo "$status $((SECONDS - begin))" > "$out/$name.status"
    exit $status
  ) &
  group+=("$name")
}

finish() {
  local keep=${1:-}
  wait
  for name in "${group[@]}"; do
    read -r status seconds < "$out/$name.status"
    if [ "$status" -eq 0 ]; then
      passed=$((passed + 1))
      echo "ci: $name passed in $seconds s"
      grep -E '^(PASS|FAIL|ERROR|OPEN|N/A|SIGNOFF|Ran |OK|FAILED)' "$out/$name.log" || true
    else
      failed=$((failed + 1))
      echo "ci: $name failed after $seconds s"
      tail -40 "$out/$name.log"
    fi
  done
  group=()
  if [ "$failed" -ne 0 ] && [ "$keep" != keep ]; then
    echo "$passed passed, $failed failed"
    exit 1
  fi
}

