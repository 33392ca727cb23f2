#!/usr/bin/env bash
# ----------------------------------------------------------------------
# equiv.sh : eqcheck proof of a layout netlist against the RTL
# ----------------------------------------------------------------------

set -euo pipefail

if [ $# -lt 7 ] || { [ "$1" != prove ] && [ "$1" != selftest ]; }; then
    echo "usage: tools/equiv.sh prove|selftest WORK_DIR NETLIST FLOW_INPUT SYNTH_DIR TOP RTL_FILES.." >&2
    exit 2
fi

kind=$1
work_dir=$2
netlist=$3
flow_input=$4
synth_dir=$5
top=$6
shift 6
rtl_files=("$@")

repo=$(pwd -P)
tools_dir=$(cd "$(dirname "$0")" && pwd -P)
ref_exe=${SYNTH_EXE:-gatesyn}
equiv_cmd=${EQUIV_CMD:-eqcheck --config}
threads=${EQUIV_THREADS:-8}
wall=${EQUIV_WALL:-1800}
lib_dir=${EQUIV_LIB_DIR:-build/libs}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

fail() {
    echo "equiv $kind: FAIL: $*"
    exit 1
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

[ "$threads" -ge 1 ] && [ "$threads" -le 8 ] || fail "EQUIV_THREADS must lie between 1 and 8"
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -s "$synth_dir/stages/ladder.txt" ] || fail "no synthesis stages in $synth_dir/stages"

# The stages only guide the search if they come from the synthesis run
# whose netlist the layout flow read.
[ -s "$flow_input" ] || fail "no netlist $flow_input, as the layout flow read it"
cmp -s "$synth_dir/$top.v" "$flow_input" \
    || fail "$synth_dir/$top.v is not the netlist that the layout flow read ($flow_input)"

# eqcheck refuses paths through a symbolic link, and inputs in its own
# working folder, so it runs in the real folder with the inputs below it.
mkdir -p "$work_dir"
work_dir=$(cd "$work_dir" && pwd -P)
rm -rf "$work_dir/inputs" "$work_dir"/{job.yaml,report.json,eqcheck.log,eqcheck.out,ref.log}
mkdir -p "$work_dir/inputs"

echo "equiv $kind: netlist $netlist"
echo "equiv $kind: sha256 $(sha256sum < "$netlist" | cut -c1-16)"

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# SLVT has no sequential library after the cell restriction.
libraries=()
for flavour in RVT LVT SLVT; do
    for family in SIMPLE INVBUF AO OA SEQ; do
        found=0
        for library in "$lib_dir"/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib; do
            [ -s "$library" ] || continue
            libraries+=("$(readlink -f "$library")")
            found=1
        done
        [ $found -eq 1 ] || [ "$family/$flavour" = SEQ/SLVT ] \
            || fail "no restricted $family $flavour library in $lib_dir"
    done
done
for macro in fakeram_256x128 fakeregfile_32x46; do
    [ -s "$platform/lib/NLDM/$macro.lib" ] || fail "no Liberty view of $macro"
    libraries+=("$(readlink -f "$platform/lib/NLDM/$macro.lib")")
done

# ----------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------

ref_options=(--top "$top" --threads "$threads" --remove-port scan_out)
for library in "${libraries[@]}"; do
    ref_options+=(--lib "$library")
done
if [ -n "${TXG_LANES:-}" ]; then
    ref_options+=(-G "LANES=$TXG_LANES")
fi

$ref_exe ref "${ref_options[@]}" --findings "$work_dir/inputs/ref.findings" \
    -o "$work_dir/inputs/ref.v" "${rtl_files[@]}" > "$work_dir/ref.log" 2>&1 \
    || { tail -n 20 "$work_dir/ref.log"; fail "the reference was not written"; }

# golden_x: dont_care covers the defaults of if chains into enabled
# registers. An undriven net or a z in the RTL would also become x and pass
# unseen, so it stops here.
findings=$(awk '$1 == "undriven" || $1 == "z" || $1 == "latch" || $1 == "stop"' "$work_dir/inputs/ref.findings")
[ -z "$findings" ] || { echo "$findings"; fail "the reference holds x that the job would not check"; }
awk '$1 != "wire" && $1 != "file" && $1 != "module" { print "equiv '"$kind"': reference finding: " $0 }' \
    "$work_dir/inputs/ref.findings"

cp -r "$synth_dir/stages" "$work_dir/inputs/stages"

# ----------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------

# The scan outputs leave both sides. Fill, decap and tap cells carry no
# logic and appear only in the netlists before the final step.
edit_options=(--top "$top" --remove-output scan_out --drop-unconnected '(FILLER|DECAP|TAPCELL).*')

# The self-test turns one inverter into a buffer where it feeds an address
# or data pin of a macro, which the check compares directly.
if [ "$kind" = selftest ]; then
    edit_options+=(--swap 'INVx[0-9]+_(ASAP7_75t_[A-Z]+)' 'BUFx2_\1'
                   --sink-cells 'fake.*' --sink-pins '(addr_in|wd_in|raddr_in|waddr_in|wdata_in)'
                   --points "$work_dir/inputs/points.txt")
fi
python3 "$repo/scripts/equiv_netlist.py" "$netlist" "$work_dir/inputs/net.v" "${edit_options[@]}" \
    | sed "s/^/equiv $kind: /" || fail "the netlist copy was not written"

# ----------------------------------------------------------------------
# Job and proof
# ----------------------------------------------------------------------

liberty=$(printf "'%s', " "${libraries[@]}")
clocks=$(python3 -c "import json; print(', '.join(repr(clock['port']) for clock in json.load(open('$repo/design.json'))['clocks']))")
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@CLOCKS@|$clocks|" \
    -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" \
    "$tools_dir/equiv_job.yaml.in" > "$work_dir/job.yaml"

start=$(date +%s)
status=0
(cd "$work_dir" && $equiv_cmd job.yaml > eqcheck.out 2>&1) || status=$?
echo "equiv $kind: eqcheck exit $status after $(( $(date +%s) - start )) s ($work_dir/eqcheck.out)"
grep -h 'Verdict:' "$work_dir/eqcheck.out" | sed 's/^.*\[eqcheck\] /equiv '"$kind"': /' || true

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

# Only exit 0 is a proof. Exit 2 is no answer and fails like a difference.
if [ "$kind" = prove ]; then
    [ $status -eq 0 ] || { tail -n 15 "$work_dir/eqcheck.out"; fail "eqcheck exit $status"; }
    grep -q 'Verdict: EQUIVALENT (exit 0)' "$work_dir/eqcheck.out" || fail "no verdict EQUIVALENT in the log"
    echo "equiv prove: pass"
    exit 0
fi

# The self-test passes only on a difference found at a pin that the
# changed cell reaches, not on any failure.
[ $status -eq 1 ] || { tail -n 15 "$work_dir/eqcheck.out"; fail "eqcheck exit $status, where 1 was due"; }
point=$(sed -n 's/^.*Found difference for PO: \([^ ]*\) .*$/\1/p' "$work_dir/eqcheck.out" | head -n 1)
[ -n "$point" ] || fail "eqcheck named no differing point"
grep -qxF "$point" "$work_dir/inputs/points.txt" \
    || fail "eqcheck found a difference at $point, which the changed cell does not reach"
echo "equiv selftest: difference found at $point as expected"
