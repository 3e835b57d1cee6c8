#!/bin/bash
# Equivalence of a netlist with the RTL
set -euo pipefail

for name in LANES EQUIV_NETLIST EQUIV_SCAN EQUIV_STAGES EQUIV_WORK EQUIV_BUDGET_S EQUIV_THREADS EQUIV_LIBERTY EQUIV_SOURCES; do
    if [ -z "${!name:-}" ]; then
        echo "equiv: $name is not set" >&2
        exit 1
    fi
done
tools=$(dirname "$(readlink -f "$0")")

# The checker refuses paths through a link and inputs in its own folder, so work in the real folder with inputs below it.
mkdir -p "$EQUIV_WORK"
work=$(readlink -f "$EQUIV_WORK")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/job.yaml"
mkdir -p "$work/in"
echo "equiv: proving $EQUIV_NETLIST against the RTL at LANES=$LANES in $work"

# Write the RTL as the reference, without the scan outputs once the chains are stitched.
libraries=()
for library in $EQUIV_LIBERTY; do
    libraries+=(--lib "$(readlink -f "$library")")
done
removed=()
if [ "$EQUIV_SCAN" = 1 ]; then
    removed=(--remove-port scan_out)
fi
echo "equiv: writing the reference"
gatesyn ref --top coua_eqa "${libraries[@]}" -G "LANES=$LANES" "${removed[@]}" \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" $EQUIV_SOURCES > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; echo "equiv: FAIL, the reference could not be written"; exit 1; }
grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' "$work/in/ref.findings" | sed 's/^/equiv: reference finding: /' || true
if grep -q '^stop ' "$work/in/ref.findings"; then
    echo "equiv: FAIL, the reference was refused"
    exit 1
fi

# Let an x of the RTL take any value in the netlist, as sign-off does, wherever the reference holds one.
# Under the strict rule, guarded reads past the end of a vector were still unproved after 30 minutes.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
    echo "equiv: the reference holds x, so an x may take any value (golden_x: dont_care)"
fi

# Copy the netlist, and take the scan outputs off it too.
if [ "$EQUIV_SCAN" = 1 ]; then
    python3 "$tools/drop_ports.py" scan_out < "$EQUIV_NETLIST" > "$work/in/net.v"
else
    cp "$EQUIV_NETLIST" "$work/in/net.v"
fi
cp -r "$(readlink -f "$EQUIV_STAGES")" "$work/in/stages"

# Fill in the job.
liberty=$(for library in $EQUIV_LIBERTY; do printf "'%s', " "$(readlink -f "$library")"; done)
constants=""
if [ "$EQUIV_SCAN" = 1 ]; then
    constants="constants: {scan_en: 0}"
fi
sed -e "s|@LIBERTY@|[${liberty%, }]|" -e "s|@CONSTANTS@|$constants|" \
    -e "s|@GOLDEN_X@|$golden_x|" -e "s|@BUDGET@|$EQUIV_BUDGET_S|" -e "s|@THREADS@|$EQUIV_THREADS|" "$tools/job.yaml" | grep -v '^$' > "$work/job.yaml"

# Only exit 0 is a proof; 2 (no answer) can hide a real fault.
echo "equiv: running the check, at most $EQUIV_BUDGET_S s"
start=$(date +%s)
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
verdict=$(grep -o 'Verdict: .*' "$work/run.log" | tail -1 || true)
echo "equiv: ${verdict:-no verdict} ($(( $(date +%s) - start )) s)"
if [ "$status" -ne 0 ]; then
    grep -E 'difference|differ|refused|error' "$work/run.log" | head -20 || true
    echo "equiv: FAIL, exit $status, log in $work/run.log"
    exit 1
fi
echo "equiv: PASS"
