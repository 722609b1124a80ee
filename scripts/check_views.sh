#!/bin/bash
# Hand-off views against each other and against the routed block
# scripts/check_views.sh VIEWS RESULTS from the project root, with the flow variables in the environment
set -u

views=$1
results=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# pin labels of the GDS top cell
if ! "${PYTHON_EXE:-python3}" - "$views/ec_thp.gds" > "$work/gds_pins" <<'EOF'
import sys
import klayout.db as kdb

layout = kdb.Layout()
layout.read(sys.argv[1])
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"{len(tops)} top cells")
print(tops[0].name)
labels = {text.text_string for index in layout.layer_indexes()
          for text in tops[0].shapes(index).each(kdb.Shapes.STexts)}
print("\n".join(sorted(labels)))
EOF
then
    echo "FAIL views: the pin labels of $views/ec_thp.gds could not be read"
    exit 1
fi

# One openroad session a step and corner. A session that stops without its
# verdict is a failure too.
run() {
    local log="$work/$1${2:+_$2}.log"
    STEP=$1 CORNER=${2:-} VIEWS=$views WORK=$work ODB=$results/6_final.odb SPEF=$results/6_final.spef \
        timeout 3600 openroad -exit -no_init -no_splash -threads 4 scripts/check_views.tcl > "$log" 2>&1
    local code=$?
    grep -E '^(PASS |FAIL )?views:' "$log"
    if [ $code -ne 0 ] && ! grep -q '^FAIL views:' "$log"; then
        tail -n 5 "$log"
        echo "FAIL views: the $1 step${2:+ at the $2 corner} stopped with exit code $code"
    fi
    if [ $code -eq 0 ] && ! grep -qE '^(PASS views:|views: block timed)' "$log"; then
        echo "FAIL views: the $1 step${2:+ at the $2 corner} ended without its verdict"
        code=1
    fi
    [ $code -eq 0 ] || status=1
    return $code
}

run pins
for corner in slow fast; do
    run block $corner && run model $corner
done

if [ $status -ne 0 ]; then
    echo "FAIL views: see the lines above"
    exit 1
fi
echo "PASS views: every view agrees with the others and with the routed block"
