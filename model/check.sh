#!/usr/bin/env bash
set -euo pipefail

name=$1
model=model/murphi/$name.m
mutants=tests/cases/model/$name
out=build/model/$name
threads=${MODEL_THREADS:-2}
limit=300
mkdir -p "$out"

# Generate, compile and run one verifier. Its exit status is left in status.
verify() {
    local source=$1 stem=$2
    rumur --quiet --threads "$threads" --output "$out/$stem.c" "$source"
    cc -std=gnu11 -O2 -mcx16 -o "$out/$stem" "$out/$stem.c" -lpthread
    set +e
    timeout "$limit" "$out/$stem" > "$out/$stem.log" 2>&1
    status=$?
    set -e
}

# MODEL
verify "$model" "$name"
if [ "$status" -eq 124 ]; then
    echo "FAIL $name: no verdict within $limit s, the model must be cut down"
    exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
    echo "FAIL $name: exit status $status, trace in $out/$name.log"
    sed -n '/error trace for the error/,/^Startstate/p' "$out/$name.log" | head -n 5
    exit 1
fi
echo "PASS $name:$(grep -m1 'states,' "$out/$name.log")"

# MUTANTS
shopt -s nullglob
cases=("$mutants"/*.sed)
if [ ${#cases[@]} -eq 0 ]; then
    echo "FAIL $name: no mutant in $mutants"
    exit 1
fi

failed=0
for case in "${cases[@]}"; do
    mutant=$(basename "$case" .sed)
    expect=$(sed -n 's/^# expect: //p' "$case")
    if [ -z "$expect" ]; then
        echo "FAIL $name/$mutant: no '# expect:' line"
        failed=1
        continue
    fi

    sed -f "$case" "$model" > "$out/$mutant.m"
    if cmp -s "$out/$mutant.m" "$model"; then
        echo "FAIL $name/$mutant: the edit no longer matches the model"
        failed=1
        continue
    fi

    verify "$out/$mutant.m" "$mutant"
    if [ "$status" -eq 1 ] && grep -qF "$expect" "$out/$mutant.log"; then
        echo "CAUGHT $name/$mutant: $expect"
    else
        echo "FAIL $name/$mutant: exit status $status without '$expect', see $out/$mutant.log"
        failed=1
    fi
done
exit $failed
