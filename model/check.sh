#!/bin/sh
# ===========================================================================
# check.sh : build and run one Murphi model configuration
# ===========================================================================
#
# Usage: check.sh MODEL RUN EXPECT [NAME=VALUE ...]
# EXPECT is "pass", or "fail:TEXT" when the run must stop on an error whose
# report contains TEXT. A time-out, a tool fault or any other outcome fails.
# UNHIT lists, separated by "|", the cover names that this run cannot reach.

set -u

model=$1
run=$2
expect=$3
shift 3

build=${BUILD:-../build/model}
threads=${THREADS:-4}
limit=${LIMIT:-300}
here=$(cd "$(dirname "$0")" && pwd)

mkdir -p "$build" || exit 1
source_file="$build/$run.m"
log="$build/$run.log"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "FAIL $run: $tool is not installed"
    exit 1
  fi
done

# Constant overrides
cp "$here/$model.m" "$source_file" || exit 1
for setting in "$@"; do
  name=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $name *:" "$source_file"; then
    echo "FAIL $run: $model has no constant $name"
    exit 1
  fi
  sed -i "s/^  $name *: .*;/  $name : $value;/" "$source_file"
done

# Generate, compile, run
if ! rumur --threads "$threads" --deadlock-detection stuttering --colour off \
     --output "$build/$run.c" "$source_file" > "$build/$run.rumur.log" 2>&1; then
  cat "$build/$run.rumur.log"
  echo "FAIL $run: rumur could not generate the checker"
  exit 1
fi
if ! cc -O2 -mcx16 -o "$build/$run" "$build/$run.c" -lpthread \
     > "$build/$run.cc.log" 2>&1; then
  cat "$build/$run.cc.log"
  echo "FAIL $run: the checker does not compile"
  exit 1
fi

start=$(date +%s)
timeout "$limit" "$build/$run" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed -e 's/^[[:space:]]*//' -e 's/\.$//')

if [ $status -eq 124 ]; then
  echo "FAIL $run: no result within $limit s (see $log)"
  exit 1
fi

case $expect in
  pass)
    if [ $status -eq 0 ] && grep -q "No error found" "$log"; then
      echo "PASS $run: $states"
      exit 0
    fi

    # Rumur counts an unreached cover as an error. Covers that this run
    # cannot reach are accepted, anything else fails.
    errors=$(grep -E '^[[:space:]]+[0-9]+ error\(s\) found' "$log" | awk '{print $1}')
    missed=$(grep -E '^[[:space:]]+cover ".*" not hit' "$log" | sed 's/^[[:space:]]*cover "\(.*\)" not hit.*/\1/')
    printf '%s\n' "${UNHIT:-}" | tr '|' '\n' > "$build/$run.unhit"
    unexpected=$(printf '%s\n' "$missed" | grep -v -x -F -f "$build/$run.unhit" | grep .)
    count=$(printf '%s\n' "$missed" | grep -c .)
    if [ -n "$errors" ] && [ "$errors" = "$count" ] && [ -z "$unexpected" ] \
       && ! grep -q -E 'error trace|violated|deadlock' "$log"; then
      echo "PASS $run: $states, $count covers out of reach"
      exit 0
    fi
    sed -n '/error trace for the error/,/End of the error trace/p' "$log"
    grep -E 'not hit|violated|deadlock' "$log"
    echo "FAIL $run: the model reports an error (see $log)"
    exit 1
    ;;
  fail:*)
    text=${expect#fail:}
    if [ $status -ne 0 ] && grep -q -- "$text" "$log"; then
      echo "CAUGHT $run: $text ($seconds s)"
      exit 0
    fi
    echo "FAIL $run: expected \"$text\", exit status $status (see $log)"
    exit 1
    ;;
  *)
    echo "FAIL $run: unknown expectation $expect"
    exit 1
    ;;
esac
