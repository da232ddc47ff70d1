#!/usr/bin/env bash
# Equivalence check of a netlist against the RTL
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: eqcheck.sh NETLIST RUN_DIR [equal|different [OUTPUT]]"
  exit 1
fi
netlist=$(realpath -e "$1") || { echo "eqcheck: no netlist $1"; exit 1; }
run_dir=$2
expect=${3:-equal}
differing_output=${4:-}
top=${TOP:?}
synth_dir=${SYNTH_DIR:?}
read -r -a rtl_files <<< "${RTL_FILES:?}"
threads=${EQ_THREADS:-8}
wall_s=${EQ_WALL_S:-1200}
rss_gb=${EQ_RSS_GB:-12}
tools_dir=$(cd "$(dirname "$0")" && pwd)
lib_dir=${FLOW_HOME:?}/platforms/asap7/lib/NLDM

if [ ! -s "$synth_dir/stages/hints.lec" ]; then
  echo "eqcheck: no synthesis stages in $synth_dir/stages, run synthesis first"
  exit 1
fi

# Work in the real path with the inputs one folder below
# The checker refuses a path through a symbolic link and inputs in its own working folder.
mkdir -p "$run_dir"
run_dir=$(realpath "$run_dir")
cd "$run_dir" || exit 1
rm -rf in job.yaml eqcheck.out eqcheck.log report.json
mkdir in
echo "eqcheck: $netlist in $run_dir"

# List the SS libraries as synthesis reads them, macros last
libs=()
for vt in LVT RVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeram7_64x256.lib" "$lib_dir/fakeram_256x64.lib")
lib_options=()
function_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$lib")
  function_options+=(--liberty "$lib")
done

# Write the reference without the scan outputs
# The RTL ties scan_out low until the chains are stitched, so these outputs are taken off both sides.
echo "eqcheck: writing the reference"
if ! gatesyn ref --top "$top" --threads "$threads" "${lib_options[@]}" --remove-port scan_out \
    --findings "in/$top.ref.findings" -o "in/$top.ref.v" "${rtl_files[@]}" > reference.log 2>&1; then
  tail -n 20 reference.log
  echo "eqcheck: FAIL, the reference was not written"
  exit 1
fi
if grep -q '^stop' "in/$top.ref.findings"; then
  grep '^stop' "in/$top.ref.findings"
  echo "eqcheck: FAIL, the reference was not written"
  exit 1
fi

# Copy the netlist without the scan outputs, the cells that have no pins and the clock gates' copies
# The checker pairs registers by their clock gates, and the layout's copies of a gate have no partner in the RTL. Each
# copy whose inputs match its original's is merged into it, and any other copy stops the check.
echo "eqcheck: copying the netlist"
python3 "$tools_dir/equivalence_netlist.py" --top "$top" --remove-port scan_out \
  --drop-cell 'TAPCELL_ASAP7_*' --drop-cell 'FILLER*_ASAP7_*' --drop-cell 'DECAPx*_ASAP7_*' \
  --merge-gate-copies 'ICG*' "${function_options[@]}" \
  "$netlist" "in/$top.v" || { echo "eqcheck: FAIL, the netlist was not copied"; exit 1; }

# Take the synthesis stages as hints
cp -r "$synth_dir/stages" in/stages

# Point the ladder at registers that the netlist holds under other names
# A spare flop put to use by an ECO keeps its spare name, and a register that no ladder row pairs by name leaves its
# readers undecided. Each pair is REGISTER=CELL. The hints only guide the search, so a wrong pair proves nothing.
read -r -a pairs <<< "${EQ_PAIRS:-}"
if [ ${#pairs[@]} -gt 0 ]; then
  python3 - in/stages/ladder.txt "in/$top.v" "${pairs[@]}" <<'EOF' || { echo "eqcheck: FAIL, the registers were not paired"; exit 1; }
import re
import sys

ladder, netlist, *pairs = sys.argv[1:]
text = open(netlist).read()
rows = open(ladder).read().split("\n")
for pair in pairs:
    register, cell = pair.split("=", 1)
    if not re.search(r"^\s*\w+\s+\\?" + re.escape(cell) + r"\s*\(", text, re.M):
        sys.exit(f"eqcheck: no cell {cell} in the netlist")
    found = False
    for index, row in enumerate(rows):
        fields = row.split("\t")
        if len(fields) >= 4 and fields[0] == register and fields[1] == "kept":
            print(f"eqcheck: ladder pairs {register} with {cell}, not {fields[2]}")
            fields[2] = cell
            rows[index] = "\t".join(fields)
            found = True
    if not found:
        sys.exit(f"eqcheck: no kept register {register} in the synthesis ladder")
open(ladder, "w").write("\n".join(rows))
EOF
fi

# Fill in the job
liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$threads|" \
  -e "s|@WALL_S@|$wall_s|" -e "s|@RSS_GB@|$rss_gb|" "$tools_dir/eqcheck_job.yaml" > job.yaml

# Run the check
# The outer time limit only catches a checker that overruns its own budget.
echo "eqcheck: running with $threads threads, budget $wall_s s, log in $run_dir/eqcheck.log"
start=$SECONDS
timeout $((wall_s + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
grep -o 'Verdict: .*' eqcheck.out || tail -n 20 eqcheck.out
if [ -s report.json ]; then
  python3 -c 'import json, sys
report = json.load(open("report.json"))
used = report.get("resources") or {}
print("eqcheck: %s s, peak memory %s MB, %s differences" % (used.get("wall_s"), used.get("peak_rss_mb"),
      (report.get("comparison") or {}).get("differences_found")))'
fi
echo "eqcheck: exit $status after $((SECONDS - start)) s"

# Judge the result
# Only exit 0 is a proof. Exit 2 means no answer, which can hide a real fault.
case $expect in
  equal)
    if [ $status -eq 0 ]; then
      echo "eqcheck: PASS, the netlist is equivalent to the RTL"
      exit 0
    fi
    echo "eqcheck: FAIL, the netlist is not proved equivalent (exit $status)"
    exit 1
    ;;
  different)
    if [ $status -ne 1 ]; then
      echo "eqcheck: FAIL, the changed netlist should end in exit 1 (not equivalent), not $status"
      exit 1
    fi
    points=$(python3 -c 'import json
for difference in json.load(open("report.json"))["comparison"]["differences"]:
    print(difference["golden"])')
    echo "eqcheck: differs at" $points
    if [ -n "$differing_output" ] && ! grep -qxF "$differing_output" <<< "$points"; then
      echo "eqcheck: FAIL, the difference should be found at $differing_output"
      exit 1
    fi
    echo "eqcheck: PASS, the changed netlist was found not equivalent, as expected"
    exit 0
    ;;
  *)
    echo "eqcheck: unknown expectation '$expect'"
    exit 1
    ;;
esac
