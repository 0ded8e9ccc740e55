#!/bin/sh
# Murphi model runner

set -u

name=$1
rule=${2:-}
out=${MODEL_DIR:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
source=model/murphi/$name.m

# check the tools
if ! command -v rumur >/dev/null 2>&1; then
    echo "FAIL $name: rumur is not installed (Debian package rumur)"
    exit 1
fi
if [ ! -f "$source" ]; then
    echo "FAIL $name: $source is missing"
    exit 1
fi
mkdir -p "$out"

# switch one design rule off when a rule is named, which must give a counterexample
if [ -n "$rule" ]; then
    stem=${name}_$rule
    if ! grep -q "^  $rule: true;" "$source"; then
        echo "FAIL $stem: rule $rule not found in $source"
        exit 1
    fi
    sed "s/^  $rule: true;/  $rule: false;/" "$source" > "$out/$stem.m"
    model=$out/$stem.m
else
    stem=$name
    model=$source
fi

# generate and compile the verifier
echo "model $stem: generating and compiling"
if ! rumur --quiet --threads "$threads" --deadlock-detection stuck --output "$out/$stem.c" "$model"; then
    echo "FAIL $stem: rumur could not generate the verifier"
    exit 1
fi
if ! cc -O2 -mcx16 -o "$out/$stem" "$out/$stem.c" -lpthread; then
    echo "FAIL $stem: the verifier did not compile"
    exit 1
fi

# run it with a time limit
echo "model $stem: checking (limit ${limit} s, $threads threads)"
start=$(date +%s)
timeout "$limit" "$out/$stem" > "$out/$stem.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$out/$stem.log" | tail -n 1 | sed 's/^[[:space:]]*//; s/,.*//')
if [ "$status" -eq 124 ]; then
    echo "FAIL $stem: no result within ${limit} s"
    exit 1
fi

# judge the result
if [ -z "$rule" ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$stem.log"; then
        echo "PASS $stem: no error in $states (${seconds} s)"
        exit 0
    fi
    echo "FAIL $stem: see $out/$stem.log"
    grep -A 2 "error trace for the error" "$out/$stem.log" | tail -n 1
    exit 1
fi
if [ "$status" -ne 0 ] && grep -q "error(s) found" "$out/$stem.log"; then
    message=$(grep -A 2 "error trace for the error" "$out/$stem.log" | tail -n 1 | sed 's/^[[:space:]]*//')
    echo "PASS $stem: counterexample as expected: $message (${seconds} s)"
    exit 0
fi
echo "FAIL $stem: rule $rule switched off, but no counterexample (see $out/$stem.log)"
exit 1
