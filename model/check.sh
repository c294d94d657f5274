#!/bin/sh
# Translate, compile and run one protocol model.
# usage: check.sh BUILD_DIR NAME MODEL EXPECT [CONSTANT=VALUE | no-liveness] ...
# EXPECT is "pass", or the error message that the run must end with (alternatives split by |).
set -u

build=$1
name=$2
source=$3
expect=$4
shift 4

command -v rumur >/dev/null || { echo "$name: rumur not found (Debian package rumur)"; exit 1; }
mkdir -p "$build"
model=$build/$name.m
cp "$source" "$model"

# constants of this run
for setting in "$@"; do
  if [ "$setting" = no-liveness ]; then
    sed -i '/^liveness /d' "$model"
    continue
  fi
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^  $constant: [0-9]*;/  $constant: $value;/" "$model"
  grep -q "^  $constant: $value;" "$model" || { echo "$name: no constant $constant"; exit 1; }
done

rumur --threads "${MODEL_THREADS:-4}" --deadlock-detection stuttering --quiet \
  --output "$build/$name.c" "$model" || exit 1
${MODEL_CC:-cc} -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout "${MODEL_TIME_LIMIT:-300}" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)
found=$(grep -A 2 "error trace for the error" "$build/$name.log" | sed -n '3s/^[[:space:]]*//p')

if [ $status -eq 124 ]; then
  echo "$name: FAIL, not finished in ${MODEL_TIME_LIMIT:-300} s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "$name: pass, $states states, $seconds s"
    exit 0
  fi
  echo "$name: FAIL, ${found:-exit $status}, see $build/$name.log"
  exit 1
fi
old_ifs=$IFS
IFS='|'
for message in $expect; do
  case $found in
  *"$message"*)
    IFS=$old_ifs
    echo "$name: counterexample as expected ($message), $states states, $seconds s"
    exit 0;;
  esac
done
IFS=$old_ifs
echo "$name: FAIL, expected \"$expect\", got \"${found:-exit $status}\", see $build/$name.log"
exit 1
