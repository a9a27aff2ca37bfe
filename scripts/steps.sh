# Runs each named step, goes on after a failure, and keeps the count for the summary.
passed=0
failed=0
names=""

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    names="$names $name"
    echo "=== $name: FAILED"
  fi
}

summary() {
  echo "failed steps:${names:- none}"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
