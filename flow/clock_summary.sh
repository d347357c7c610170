#!/bin/sh
failed=0
for log in "$@"; do
  session=$(basename "$log" .log)
  # A session without its own summary line stopped early.
  if ! grep -q "^clock report [a-z]* [a-z]*: " "$log" 2> /dev/null; then
    echo "FAIL $session: no summary line"
    failed=$((failed + 1))
    continue
  fi
  grep "^PARASITICS\|^UTIL\|^CLOCK\|^REGISTERS\|^BRANCH\|^BANK\|^PATHSKEW\|^PASS\|^FAIL\|^clock report" "$log"
  failed=$((failed + $(grep -c "^FAIL" "$log")))
done

if [ "$failed" -gt 0 ]; then
  echo "clock report: $failed failed"
  exit 1
fi
echo "clock report: all passed"
