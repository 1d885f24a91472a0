#!/bin/sh
# Murphi model run

set -u
if [ $# -lt 3 ]; then
    echo "usage: check_model.sh MODEL NAME pass|ERROR_TEXT [SWITCH=VALUE ...]" >&2
    exit 1
fi
model=$1
name=$2
expect=$3
shift 3
build=build/model
threads=${MODEL_THREADS:-2}

# Search a counterexample on one thread, so the trace is a shortest one
if [ "$expect" != pass ]; then
    threads=1
fi

# Check the tools
for tool in rumur cc; do
    if ! command -v $tool >/dev/null 2>&1; then
        echo "model: $tool not found (install the rumur package)" >&2
        exit 1
    fi
done

# Apply the switches
mkdir -p $build
cp model/$model.m $build/$name.m
for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $key: " $build/$name.m; then
        echo "model: $name: no constant $key in model/$model.m" >&2
        exit 1
    fi
    sed -i "s/^  $key: .*;/  $key: $value;/" $build/$name.m
done

# Generate and compile the verifier
echo "model: $name: generating ($model.m $*)"
rumur --deadlock-detection stuck --threads $threads --output $build/$name.c $build/$name.m || exit 1
cc -O2 -mcx16 -o $build/$name $build/$name.c -lpthread || exit 1

# Run it
start=$(date +%s.%N)
$build/$name > $build/$name.log 2>&1
status=$?
end=$(date +%s.%N)
seconds=$(echo "$end - $start" | bc)
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $build/$name.log | tail -1)
if [ -z "$states" ]; then
    echo "model: $name: no state count in $build/$name.log" >&2
    exit 1
fi

# Judge the result
if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "No error found" $build/$name.log; then
        printf 'model: %s: PASS, %s states, %.1f s\n' $name $states $seconds
        exit 0
    fi
    echo "model: $name: FAIL, see $build/$name.log" >&2
    grep -A2 "error trace for the error\|property .* violated" $build/$name.log | grep -v "^[[:space:]]*$" >&2
    exit 1
fi
message=$(grep -A2 "error trace for the error:" $build/$name.log | grep -v "error trace\|^[[:space:]]*$" | head -1 | sed "s/^[[:space:]]*//")
if [ -z "$message" ]; then
    message=$(grep "property .* violated" $build/$name.log | head -1 | sed 's/^[[:space:]]*//')
fi
case "$message" in
    *"$expect"*)
        ;;
    *)
        echo "model: $name: expected a counterexample with \"$expect\", got \"$message\"" >&2
        exit 1
        ;;
esac

# Keep the trace without the start state, the cleared fields and the source position
title=$(echo "$name: $message" | sed 's/[^ ]*\.m:[0-9.-]*: //')
awk -v title="$title" '
    BEGIN { print title; print "" }
    /^Rule .* fired\.$/ { steps++; printf "step %d: %s\n", steps, $0; keep = 1; next }
    /^End of the error trace/ { keep = 0 }
    keep && /:Undefined$/ { next }
    keep && /^----------$/ { print ""; next }
    keep && NF { print "    " $0 }
' $build/$name.log > $build/$name.trace
printf 'model: %s: counterexample as expected (%s), %s states, %.1f s, trace %s\n' \
    $name "$message" $states $seconds $build/$name.trace
