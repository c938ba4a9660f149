#!/bin/sh
# Check one Murphi model variant

set -u

if [ $# -lt 3 ]; then
  echo "usage: run_model.sh MODEL NAME EXPECT [CONSTANT=VALUE ...]"
  echo "EXPECT is pass, or text that the checker's error must contain"
  exit 2
fi

model=$1
name=$2
expect=$3
shift 3

out=build/model
mkdir -p "$out"
source_file=$out/$name.m
log=$out/$name.log

# Set the constants of this variant
cp "$model" "$source_file"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if [ "$(grep -c "^  $constant: .*;" "$source_file")" != 1 ]; then
    echo "model $name: FAIL, constant $constant not found once in $model"
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source_file"
done

# Keep shortest traces for the failing variants
threads=4
if [ "$expect" != pass ]; then
  threads=1
fi

echo "model $name: generating ($*)"
if ! rumur --deadlock-detection stuck --threads "$threads" --output "$out/$name.c" "$source_file" > "$out/$name.gen.log" 2>&1; then
  echo "model $name: FAIL, generation failed, see $out/$name.gen.log"
  exit 1
fi

echo "model $name: compiling"
if ! cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c" > "$out/$name.cc.log" 2>&1; then
  echo "model $name: FAIL, compilation failed, see $out/$name.cc.log"
  exit 1
fi

echo "model $name: checking, expecting $expect"
start=$(date +%s)
timeout 300 "$out/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]* states\), .*/\1/p' "$log" | tail -n 1)
found=$(sed -n '/error trace for the error/{n;n;p;}' "$log" | sed 's/^[[:space:]]*//')

# Judge the run
if [ $status = 124 ]; then
  echo "model $name: FAIL, ran past five minutes"
  exit 1
fi
if [ -z "$states" ]; then
  echo "model $name: FAIL, no state count in $log"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ $status = 0 ] && grep -q "No error found" "$log"; then
    echo "model $name: PASS, $states, ${seconds} s"
    exit 0
  fi
  echo "model $name: FAIL, expected no error, got '${found:-exit $status}', see $log"
  exit 1
fi
if [ $status = 1 ] && [ -n "$found" ] && printf '%s\n' "$found" | grep -q -F -- "$expect"; then
  echo "model $name: PASS, failed as expected ($found), $states, ${seconds} s"
  exit 0
fi
echo "model $name: FAIL, expected error '$expect', got '${found:-exit $status}', see $log"
exit 1
