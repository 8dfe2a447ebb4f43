#!/bin/sh
# ------------------------------------------------------------------------------
# compare_ports.sh  Ports of the design and a patched copy, run by run
# ------------------------------------------------------------------------------
# SIMULATE holds the simulator's command up to the sources. Exit 0 when every
# output matches at every edge of every run, 1 when one differs, 2 when a run
# cannot be judged.

set -u
patch_file=$1
out=$2

rm -rf "$out"
mkdir -p "$out/design" "$out/mutant/rtl"
cp rtl/*.sv "$out/mutant/rtl/"
patch -s -p2 -d "$out/mutant/rtl" < "$patch_file" || exit 2

runs=$(python3 -c 'import json; print(" ".join(p.split("=", 1)[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))') || exit 2
models=$(ls tb/models/*.sv)
status=0

for run in $runs; do
    for side in design mutant; do
        folder=rtl
        [ "$side" = mutant ] && folder="$out/mutant/rtl"
        sources="$folder/cdcs_pkg.sv $(ls "$folder"/*.sv | grep -v /cdcs_pkg.sv)"
        $SIMULATE $sources $models tb/cdcs_tb.sv tests/mutants/port_trace.sv \
            +test="$run" +trace="$out/$side/$run.trace" > "$out/$side/$run.log" 2>&1
        if ! grep -q '^BENCH \(PASS\|FAIL\)' "$out/$side/$run.log" || [ ! -s "$out/$side/$run.trace" ]; then
            echo "$run: the $side run did not finish, log in $out/$side/$run.log"
            exit 2
        fi
    done

    edges=$(wc -l < "$out/design/$run.trace")
    if cmp -s "$out/design/$run.trace" "$out/mutant/$run.trace"; then
        echo "$run: $edges edges, every output the same"
    else
        first=$(cmp "$out/design/$run.trace" "$out/mutant/$run.trace" | sed 's/.* line //')
        count=$(diff "$out/design/$run.trace" "$out/mutant/$run.trace" | grep -c '^<')
        echo "$run: $edges edges, $count differ, the first at line $first: $(sed -n "${first}p" "$out/mutant/$run.trace" | cut -c1-60)"
        status=1
    fi
done

exit $status
