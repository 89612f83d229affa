#!/bin/sh
# build and run one unit testbench; prints one PASS or FAIL line, or one a check where the case reports
# its checks, and exits nonzero on FAIL
name=$1
out=$2
shift 2
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/unit
dir=$out/$name

# a name with a dot runs the testbench before the dot with the plusargs of its own line
if ! grep -q "^$name:" "$here/tests.txt"; then
    echo "FAIL $name: not listed in tests/unit/tests.txt"
    exit 1
fi
bench=${name%%.*}
case_args=""
if [ "$bench" != "$name" ]; then
    case_args=$(sed -n "s/^$name:[[:space:]]*//p" "$here/tests.txt")
fi
needs=$(sed -n "s/^$bench:[[:space:]]*//p" "$here/tests.txt")
if [ ! -f "$here/tb_$bench.sv" ]; then
    echo "FAIL $name: testbench tests/unit/tb_$bench.sv not written"
    exit 1
fi
for file in $needs; do
    if [ ! -f "$root/$file" ]; then
        echo "FAIL $name: $file missing"
        exit 1
    fi
done

packages=""
for package in uwb_pkg eth_pkg reg_pkg; do
    [ -f "$root/rtl/$package.sv" ] && packages="$packages $root/rtl/$package.sv"
done
sources=""
for file in $needs; do
    case $file in
        *.cpp) sources="$sources $root/$file" ;;
    esac
done

# cases of one testbench share its build, which is redone when the content of a source or of the
# command changes, never on file dates, so a fresh clone and an old build folder run the same code
build=$out/$bench
mkdir -p "$dir" "$build"
inputs=$(find "$root/rtl" "$root/sim/ecp5" "$root/tests/unit" "$root/tests/top" "$root/model/src" "$root/model/include" \
    -type f \( -name '*.sv' -o -name '*.svh' -o -name '*.v' -o -name '*.cpp' -o -name '*.h' -o -name '*.hpp' \) | sort)
# unit runs take well under a second, so the C++ is compiled without optimisation to save build time
command="verilator --binary --timing -j 4 -O1 --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' \
    -CFLAGS '-std=c++17 -O0 -I$root/tests/top -I$root/tests/unit -I$root/model/include' \
    --top-module tb_$bench -y $root/rtl -y $root/sim/ecp5 -y $root/tests/top +libext+.sv+.v \
    $packages $here/tb_$bench.sv $sources -Mdir $build/obj > $build/build.log 2>&1"
# shellcheck disable=SC2086
if ! STAMPS="$build/stamps" python3 "$root/flow/stage.py" "Vtb_$bench" --in $inputs --out "$build/obj/Vtb_$bench" \
        -- sh -c "$command" > "$build/stage.log" 2>&1; then
    echo "FAIL $name: build failed, see $build/build.log"
    exit 1
fi

# shellcheck disable=SC2086
timeout 600 "$build/obj/Vtb_$bench" +name="$name" +root="$root" "$@" $case_args > "$dir/run.log" 2>&1
status=$?
verdict=$(grep -E "^(PASS|FAIL) $name( |:|$)" "$dir/run.log" | tail -n 1)
checks=$(grep -E "^(PASS|FAIL) $name/[a-z_]+( |:|$)" "$dir/run.log")
failed=$(printf '%s\n' "$checks" | grep -c '^FAIL')
if [ $status -eq 124 ]; then
    verdict="FAIL $name: time-out after 600 s"
elif [ -z "$verdict" ]; then
    verdict="FAIL $name: no verdict, exit status $status, see $dir/run.log"
elif [ $status -ne 0 ] && [ "${verdict#PASS}" != "$verdict" ]; then
    verdict="FAIL $name: exit status $status after a PASS line"

# a case that reports its checks is judged by their lines, which must agree with its own
elif [ -n "$checks" ] && [ "${verdict#PASS}" != "$verdict" ] && [ "$failed" -ne 0 ]; then
    verdict="FAIL $name: $failed checks failed under a PASS line"
elif [ -n "$checks" ] && [ "${verdict#PASS}" = "$verdict" ] && [ "$failed" -eq 0 ]; then
    verdict="FAIL $name: failed outside its checks, ${verdict#FAIL $name: }"
elif [ -n "$checks" ]; then
    echo "$checks"
    [ "$failed" -eq 0 ]
    exit
fi
echo "$verdict"
[ "${verdict#PASS}" != "$verdict" ]
