#!/usr/bin/env bash
# ============================================================================
# equiv.sh  eqcheck proof of one level's netlist against its RTL
# ============================================================================
# Settings come from tools/equiv.mk as EQUIV_* variables.
set -euo pipefail

top="$EQUIV_TOP"
netlist="$(realpath -e "$EQUIV_NETLIST")"
stages="$(realpath -e "$EQUIV_STAGES")"
rtl=()
for file in $EQUIV_RTL; do
    rtl+=("$(realpath -e "$file")")
done

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with its inputs in in/.
work="$(realpath -m "$EQUIV_WORK")"
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"
start=$SECONDS

# ============================================================================
# Reference
# ============================================================================

lib_options=()
for lib in $EQUIV_LIBS; do
    lib_options+=(--lib "$lib")
done
ref_options=()
for parameter in $EQUIV_PARAMS; do
    ref_options+=(-G "$parameter")
done
for box in $EQUIV_BLACKBOX; do
    ref_options+=(--blackbox "$box")
done

gatesyn ref --top "$top" "${lib_options[@]}" "${ref_options[@]}" \
    --remove-port scan_out --findings in/ref.findings -o in/ref.v "${rtl[@]}" \
    > ref.log 2>&1 || { tail -20 ref.log; exit 1; }
if grep -q '^stop' in/ref.findings; then
    grep '^stop' in/ref.findings
    exit 1
fi

# An x of the reference (a read past the end of a FIFO, a default of x) is
# left to synthesis, so such a reference is compared under dont_care.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' in/ref.findings; then
    golden_x=dont_care
    grep -E '^(x|undriven|full_case|parallel_case) ' in/ref.findings | sed 's/^/equiv: reference finding: /'
fi

# ============================================================================
# Netlist copy
# ============================================================================

# Scan outputs are taken off, and the scan inputs of the partitions tied
# low as the RTL ties them: the chains exist only after stitching, and with
# scan_en held at 0 no flop reads them.
sed -E \
    -e '1,/\);/{/^ *scan_out,$/d; s/, scan_out\);/);/}' \
    -e 's/^( *)output (\[[0-9]+:[0-9]+\] )?scan_out;/\1wire \2scan_out;/' \
    -e 's/\.scan_in\([^()]*\)/.scan_in(1'"'"'b0)/' \
    "$netlist" > in/net.v
if grep -Eq '^ *output .*\bscan_out\b' in/net.v || sed -n '1,/);/p' in/net.v | grep -q '\bscan_out\b'; then
    echo "equiv: scan_out is still a port of the netlist copy" >&2
    exit 1
fi

# Stages name the partitions as boxes, so each gets their pins.
mkdir -p in/stages
cp -r "$stages"/. in/stages/
if [ -s in/ref.v.boxes ] && grep -q '^module' in/ref.v.boxes; then
    for stage in in/stages/*.v; do
        cat in/ref.v.boxes >> "$stage"
    done
fi

# ============================================================================
# Job
# ============================================================================

quote_list() {
    local items=() item
    for item in "$@"; do
        items+=("'$item'")
    done
    local IFS=,
    echo "[${items[*]}]"
}

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(quote_list $EQUIV_LIBS)"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: $(quote_list $EQUIV_CLOCKS)"
    if [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ]; then
        echo "control_rule: off"
    fi
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $EQUIV_THREADS"
    echo "budget_wall_s: $EQUIV_BUDGET"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > job.yaml

# ============================================================================
# Proof
# ============================================================================

# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refusal.
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E 'Verdict:|Found difference for' eqcheck.out | sed 's/^.*\[eqcheck\] /equiv: /' | cut -c1-400
echo "equiv: $top $netlist exit $status in $((SECONDS - start)) s"
exit "$status"
