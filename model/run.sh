#!/bin/sh

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../build/model}
mkdir -p "$out"
status=0

# Generate, compile and run one model, and print its verdict
check() {
    name=$1
    model=$2
    rumur --threads 4 --output "$out/$name.c" "$model" > "$out/$name.rumur.log" 2>&1 || {
        echo "$name: ERROR rumur failed, see $out/$name.rumur.log"
        return 2
    }
    cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1 || {
        echo "$name: ERROR compile failed, see $out/$name.cc.log"
        return 2
    }
    timeout 300 "$out/$name" > "$out/$name.log" 2>&1
    code=$?
    states=$(grep 'states,' "$out/$name.log" | sed 's/^[[:space:]]*//')
    if [ $code -eq 124 ]; then
        echo "$name: TIMEOUT after 300 s"
        return 3
    fi
    if [ $code -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
        echo "$name: PASS, $states"
        return 0
    fi
    reason=$(grep -A2 'error trace for the error' "$out/$name.log" | sed -n '3p' | sed 's/^[[:space:]]*//')
    [ -n "$reason" ] || reason=$(grep -A2 'error trace for the error' "$out/$name.log" | sed -n '2p' | sed 's/^[[:space:]]*//')
    reason=$(echo "$reason" | sed 's/^Assertion failed: [^ ]* /assertion /')
    echo "$name: FAIL, $reason, $states"
    return 1
}

# MODELS
check protocol "$here/protocol.m" || status=1
check pipeline "$here/pipeline.m" || status=1

# RULE SWITCHES OFF
if [ "${1:-}" = variants ]; then
    for base in protocol pipeline; do
        switches=$(sed -n '/^-- RULES THAT A VARIANT SWITCHES OFF/,/^$/p' "$here/$base.m" \
            | sed -n 's/^  \([A-Z_]*\): true;.*/\1/p')
        for switch in $switches; do
            variant=${base}_$switch
            sed "s/^  $switch: true;/  $switch: false;/" "$here/$base.m" > "$out/$variant.m"
            check "$variant" "$out/$variant.m"
            if [ $? -ne 1 ]; then
                echo "$variant: expected a failure"
                status=1
            fi
        done
    done
fi

exit $status
