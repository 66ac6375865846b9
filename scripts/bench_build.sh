# Bench build shared by the checks that run the testbench alone

# Collect the sources named by design.json and build the bench with Verilator into $1/obj
# Each caller defines fail and sets the variables bench_top and period_ns.
build_bench() {
    local work=$1
    local name=$2
    local rtl_files bench_files models file start
    for tool in verilator jq; do
        command -v $tool >/dev/null || fail "$tool is not installed"
    done
    [ -f design.json ] || fail "design.json is missing"
    rtl_files=$(jq -r '.files[]' design.json) || fail "design.json has no file list"
    bench_files=$(jq -r '.bench.files[]' design.json) || fail "design.json has no bench file list"
    bench_top=$(jq -r '.bench.top' design.json)
    period_ns=$(jq -r '.clocks[0].period_ns' design.json)
    models=$(ls rtl/macros/*.v tb/models/*.v 2>/dev/null)
    [ -n "$models" ] || fail "no macro or cell models in rtl/macros or tb/models"
    for file in $rtl_files $bench_files $models; do
        [ -f "$file" ] || fail "$file is missing"
    done
    mkdir -p "$work" || fail "cannot make $work"
    echo "$name: building $bench_top with Verilator in $work"
    start=$SECONDS
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -j 4 --Mdir "$work/obj" --top-module "$bench_top" -o bench \
        $models $rtl_files $bench_files >"$work/build.log" 2>&1 \
        || fail "Verilator build failed, see $work/build.log"
    echo "$name: built in $((SECONDS - start)) s"
}
