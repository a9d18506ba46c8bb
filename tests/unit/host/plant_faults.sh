#!/bin/bash
# Planted faults in copies of the host bridge

build=$1
shift
sources="$*"
caught=0
missed=0

# Plant each fault in a fresh copy and expect the testbench to fail
while IFS=$'\t' read -r name file original planted expected; do
    case "$name" in ''|'#'*) continue ;; esac
    copy="$build/faults/$name"
    rm -rf "$copy"
    mkdir -p "$copy"
    cp rtl/core/host_*.v "$copy/"

    # Stop when the original line is gone, since the fault would not be planted.
    if ! python3 - "$copy/$file" "$original" "$planted" <<'PY'
import sys
path, original, planted = sys.argv[1:4]
text = open(path).read()
if text.count(original) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(original, planted))
PY
    then
        echo "host-faults: $name: original text not found once in $file"
        missed=$((missed + 1))
        continue
    fi

    echo "host-faults: $name in $file"
    status=0
    for stages in 0 2; do
        if ! iverilog -g2012 -P host_bridge_tb.PIN_STAGES=$stages -o "$copy/bench$stages.vvp" -s host_bridge_tb \
                tests/unit/host/host_bridge_tb.v tests/unit/host/ft232h_model.v "$copy"/host_*.v $sources \
                > "$copy/compile$stages.log" 2>&1; then
            echo "host-faults: $name does not build"
            status=2
            break
        fi
        timeout 120 vvp -n "$copy/bench$stages.vvp" > "$copy/run$stages.log" 2>&1
        summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$copy/run$stages.log" | tail -n 1)
        echo "host-faults: $name, PIN_STAGES $stages: ${summary:-no summary line}"
        case "$summary" in
            *", 0 failed") ;;
            *) status=1 ;;
        esac
    done

    # A fault shown to be equivalent is run and reported but never counted.
    if [ "$expected" = "equivalent" ]; then
        echo "host-faults: $name is listed as equivalent"
    elif [ $status -eq 1 ]; then
        caught=$((caught + 1))
    else
        echo "host-faults: $name NOT caught"
        missed=$((missed + 1))
    fi
done < tests/unit/host/faults.tsv

echo "host-faults: $caught caught, $missed missed"
[ $missed -eq 0 ]
