#!/usr/bin/env bash
# Hand-off views

set -u
script_dir=$(cd "$(dirname "$0")" && pwd)
project_root=$(dirname "$script_dir")
results=$project_root/build/flow/results/asap7/tso/base
database=$results/6_final.odb
gds=""
placed=0
compare_only=0
table_only=0
tolerance=1.0
out_dir=$project_root/build/views/out
top=tso_top

usage() {
    echo "usage: $0 [--db FILE.odb] [--gds FILE.gds] [--placed] [--tolerance PS] [--compare-only | --table-only] [OUT_DIR]" >&2
    echo "  --placed        a placed or clock-tree database: timing from placement estimates, no SPEF or GDS" >&2
    echo "  --tolerance     the largest difference in ps between a view and flat timing at any port (default 1.0)" >&2
    echo "  --compare-only  compare the Liberty views already in OUT_DIR with their flat timing again, and write none" >&2
    echo "  --table-only    write OUT_DIR/compare.rst from the Liberty views and comparison logs already in OUT_DIR" >&2
    exit 2
}

# Read the options
while [ $# -gt 0 ]; do
    case $1 in
        --db) database=$2; shift 2 ;;
        --gds) gds=$2; shift 2 ;;
        --placed) placed=1; shift ;;
        --tolerance) tolerance=$2; shift 2 ;;
        --compare-only) compare_only=1; shift ;;
        --table-only) compare_only=1; table_only=1; shift ;;
        -h|--help) usage ;;
        -*) usage ;;
        *) out_dir=$1; shift ;;
    esac
done
database=$(realpath -m "$database")
out_dir=$(realpath -m "$out_dir")
[ -n "$gds" ] || gds=$(dirname "$database")/6_final.gds
if [ $compare_only = 0 ] && [ ! -f "$database" ]; then
    echo "views: FAIL, no database $database"
    exit 1
fi

# List the views that this database must give
expected="$top.lef $top.v ${top}_func.sdc ${top}_shift.sdc ${top}_ss.lib ${top}_tt.lib ${top}_ff.lib"
if [ $placed = 0 ]; then
    expected="$expected $top.spef $top.gds"
fi

# Clear earlier views
mkdir -p "$out_dir/logs"
if [ $compare_only = 0 ]; then
    for view in $top.lef $top.v ${top}_func.sdc ${top}_shift.sdc ${top}_ss.lib ${top}_tt.lib ${top}_ff.lib $top.spef $top.gds compare.rst; do
        rm -f "$out_dir/$view"
    done
    echo "views: $database into $out_dir$([ $placed = 1 ] && echo ', placed database')"
elif [ $table_only = 0 ]; then
    echo "views: comparing the Liberty views in $out_dir with flat timing again"
else
    echo "views: writing the comparison table from the logs in $out_dir/logs"
fi

# Run one openroad session and show its progress
failures=0
session() {
    local name=$1
    shift
    local start=$SECONDS
    echo "views: session $name"
    # The comparison reads a Liberty view into a netlist without a layout, which OpenSTA alone does
    local tool=openroad
    [[ $name == compare_* || $name == table ]] && tool=sta
    env "$@" VIEWS_DB="$database" VIEWS_OUT="$out_dir" VIEWS_PLACED=$placed VIEWS_TOLERANCE=$tolerance \
        $tool -exit -no_init -threads 4 "$script_dir/write_views.tcl" >"$out_dir/logs/$name.log" 2>&1
    local status=$?
    grep -h -E '^views:|unannotated drivers' "$out_dir/logs/$name.log" | sed 's/^/  /'
    grep -h -E '^\[ERROR|^Error' "$out_dir/logs/$name.log" | sed 's/^/  /'
    echo "views: session $name ended with status $status after $((SECONDS - start)) s"
    [ $status = 0 ] || failures=$((failures + 1))
}

# Write the abstract, the netlist and the parasitics first, since the timing sessions read the SPEF
if [ $compare_only = 0 ]; then
    session layout VIEWS_STEP=layout
    for mode in func shift; do
        session sdc_$mode VIEWS_STEP=sdc VIEWS_MODE=$mode
    done
    for corner in SS TT FF; do
        session liberty_$corner VIEWS_STEP=liberty VIEWS_CORNER=$corner
    done
fi

# Read each Liberty view back and compare its ports' slack with the flat timing of its session
if [ $table_only = 0 ]; then
    for corner in SS TT FF; do
        session compare_$corner VIEWS_STEP=compare VIEWS_CORNER=$corner
    done
fi

# Sum up the comparison logs, which stay in logs/, in a short table
rm -f "$out_dir/compare.rst"
session table VIEWS_STEP=table
if [ $compare_only = 1 ]; then
    if [ $failures -gt 0 ]; then
        echo "views: FAIL, $failures sessions failed"
        exit 1
    fi
    if [ $table_only = 1 ]; then
        echo "views: PASS, wrote $out_dir/compare.rst"
    else
        echo "views: PASS, the Liberty views in $out_dir match flat timing within $tolerance ps"
    fi
    exit 0
fi

# Copy the flow's GDS
if [ $placed = 0 ]; then
    if [ -f "$gds" ]; then
        cp "$gds" "$out_dir/$top.gds"
        echo "views: copied $gds"
    else
        echo "views: ERROR no GDS $gds"
    fi
else
    echo "views: no GDS and no SPEF for a placed database"
fi

# Check every view
missing=0
check() {
    local view=$1 pattern=$2
    if [ ! -s "$out_dir/$view" ]; then
        echo "views: MISSING $view"
        missing=$((missing + 1))
    elif [ -n "$pattern" ] && ! grep -q -m1 -E "$pattern" "$out_dir/$view"; then
        echo "views: BAD $view has no line matching '$pattern'"
        missing=$((missing + 1))
    else
        echo "views: ok $view ($(du -h "$out_dir/$view" | cut -f1))"
    fi
}
for view in $expected; do
    case $view in
        *.lef) check $view "^MACRO $top" ;;
        *.v) check $view "^module $top" ;;
        *.sdc) check $view "^create_clock" ;;
        *.lib) check $view "cell ?\\(\"?$top\"?\\)" ;;
        *.spef) check $view "^\\*D_NET" ;;
        *) check $view "" ;;
    esac
done

if [ $failures -gt 0 ] || [ $missing -gt 0 ]; then
    echo "views: FAIL, $failures sessions failed, $missing views missing or bad"
    exit 1
fi
echo "views: PASS, $(echo $expected | wc -w) views in $out_dir"
