#!/bin/sh
set -u

runs=$1
out=${MODEL_OUT:-build/model}
threads=${MODEL_THREADS:-8}
limit=${MODEL_TIME_LIMIT:-300}
rumur=${RUMUR:-rumur}
cc=${MODEL_CC:-cc}
here=$(dirname "$0")

if ! command -v "$rumur" >/dev/null 2>&1; then
  echo "model: $rumur not found; install the Debian package rumur" >&2
  exit 1
fi
if ! command -v timeout >/dev/null 2>&1; then
  echo "model: timeout not found" >&2
  exit 1
fi
mkdir -p "$out" || exit 1

passed=0
failed=0

fail() {
  echo "FAIL $name: $1"
  failed=$((failed + 1))
}

# RUNS
while IFS='|' read -r name model expect constants; do
  name=$(echo "$name" | sed 's/^ *//; s/ *$//')
  model=$(echo "$model" | sed 's/^ *//; s/ *$//')
  expect=$(echo "$expect" | sed 's/^ *//; s/ *$//')
  case "$name" in
    ''|'#'*) continue ;;
  esac

  # Constants are set by rewriting their lines in a copy of the model.
  source="$here/$model"
  copy="$out/$name.m"
  if [ ! -f "$source" ]; then
    fail "model $source not found"
    continue
  fi
  cp "$source" "$copy"
  broken=""
  run_threads=$threads
  for setting in $constants; do
    key=${setting%%=*}
    value=${setting#*=}

    # One thread makes the first error found, and so its trace, repeat.
    if [ "$key" = THREADS ]; then
      run_threads=$value
      continue
    fi
    if [ "$(grep -c "^  $key *: .*;" "$copy")" != 1 ]; then
      broken="$key"
      break
    fi
    sed -i "s/^\(  $key *: \)[^;]*;/\1$value;/" "$copy"
  done
  if [ -n "$broken" ]; then
    fail "no single constant $broken in $model"
    continue
  fi

  if ! "$rumur" --threads "$run_threads" --deadlock-detection stuck </dev/null \
       --output "$out/$name.c" "$copy" >"$out/$name.rumur.log" 2>&1; then
    fail "rumur rejected the model, see $out/$name.rumur.log"
    continue
  fi
  if ! "$cc" -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread </dev/null \
       >"$out/$name.cc.log" 2>&1; then
    fail "the verifier did not compile, see $out/$name.cc.log"
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$out/$name" </dev/null >"$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  if [ $status -eq 124 ]; then
    fail "no result within $limit s"
    continue
  fi

  # RESULT
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)
  if [ $status -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    got=pass
  elif grep -q "liveness property .* violated" "$out/$name.log"; then
    got=$(sed -n 's/^[[:space:]]*\(liveness property ".*"\) violated.*/\1/p' "$out/$name.log" | head -n 1)
  elif grep -q "cover .* not hit" "$out/$name.log"; then
    got=$(sed -n 's/^[[:space:]]*\(cover ".*" not hit\).*/\1/p' "$out/$name.log" | head -n 1)
  else
    got=$(sed -n '/error trace for the error/{n;n;p;q}' "$out/$name.log" | sed 's/^[[:space:]]*//')
  fi
  if [ -z "$got" ] || [ -z "$states" ]; then
    fail "result not found in $out/$name.log"
    continue
  fi

  if [ "$got" = "$expect" ]; then
    echo "ok   $name: $got ($states states, $seconds s)"
    passed=$((passed + 1))
  else
    fail "expected \"$expect\", got \"$got\" ($states states, $seconds s)"
  fi
done <"$runs"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
