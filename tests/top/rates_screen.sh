#!/bin/sh
# usage: rates_screen.sh OUT FRAMES "CHANNELS" "EBN0 LIST" "PPM LIST" "SEED LIST" [B_OFFSET]
mkdir -p "$1/cases" || exit 1
out=$(cd "$1" && pwd)
frames=$2
b_offset=${7:-5}
root=$(cd "$(dirname "$0")/../.." && pwd)
vectors=$out/model/vectors
status=0

# model with the rules of the RTL
make -C "$root/model" BUILD="$out/model" "$vectors" > "$out/model.log" 2>&1 || { echo "FAIL model did not build, see $out/model.log"; exit 1; }
probe=$out/rates_probe
g++ -std=c++17 -O2 -I"$root/model/include" "$root/tests/top/rates_probe.cpp" "$out/model/libuwbmodel.a" -lpthread \
    -o "$probe" >> "$out/model.log" 2>&1 || { echo "FAIL rates_probe did not build, see $out/model.log"; exit 1; }

# one model case per point: an alignment frame, then the train with 2 us gaps
for channel in $3; do
    for ebn0 in $4; do
        for ppm in $5; do
            for seed in $6; do
                name=${channel}_${ebn0}_${ppm}_$seed
                {
                    printf 'channel %s\nebn0 %s\nseed %s\nppm %s\nb_offset %s\ngain 1.0 1.0\noffset 1 1\nstart 0\nlead 200 5.0\n' \
                        "$channel" "$ebn0" "$seed" "$ppm" "$b_offset"
                    echo "frame 8 21000"
                    count=0
                    while [ $count -lt "$frames" ]; do
                        echo "frame 1500 200"
                        count=$((count + 1))
                    done
                    echo "frame 8 200"
                } > "$out/cases/$name.case"
                "$vectors" --channels "$root/tests/cases/channels" --check "$out/cases/$name.case" "$out/run" > "$out/$name.log" 2>&1
                lost=$(grep -c '(1500 bytes.*not received as good' "$out/$name.log")
                delay=$(sed -n 's/^vectors .* B delay \([0-9-]*\),.*/\1/p' "$out/$name.log")
                if grep -q '^PASS' "$out/$name.log"; then
                    echo "PASS $name: B delay $delay"
                elif grep -q '^FAIL' "$out/$name.log"; then
                    # the same streams searched with the true B delay, to tell alignment from tracking
                    "$probe" "$root/tests/cases/channels/$channel.txt" "$ebn0" "$ppm" "$b_offset" "$seed" "$frames" \
                        $((32 - b_offset)) > "$out/$name.probe" 2>&1
                    forced=$(sed -n 's/.*forced B delay [0-9-]*, \([0-9]*\) of .*/\1/p' "$out/$name.probe")
                    echo "FAIL $name: $lost of $frames frames lost, B delay $delay of $((32 - b_offset)), ${forced:-no result} lost with $((32 - b_offset))"
                    [ -n "$forced" ] || status=1
                else
                    echo "FAIL $name: no verdict, see $out/$name.log"
                    status=1
                fi
                rm -rf "$out/run"
            done
        done
    done
done
exit $status
