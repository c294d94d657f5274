#!/bin/bash
# Equivalence of a netlist of pag with the RTL: equiv.sh NETLIST [NAME]
set -uo pipefail

netlist=${1:?usage: equiv.sh NETLIST [NAME]}
name=${2:-placed}
threads=4
wall_s=1500

# The last line is the verdict, also where the script stops on an error of its own
trap 'if [ $? -eq 0 ]; then echo "equiv: PASS"; else echo "equiv: FAIL"; fi' EXIT

finish() {
  echo "$1"
  exit 1
}

test -f "$netlist" || finish "no netlist at $netlist"

# eqcheck refuses paths through symbolic links and inputs in its own folder, so
# it runs in the real build folder and every input lies in a folder below it.
build=${EQUIV_BUILD:-build/equiv}
mkdir -p "$build"
base=$(cd "$build" && pwd -P)
work=$base/$name
rm -rf "$work"
mkdir -p "$work/in"

# Libraries of flow/libraries.tcl
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
done
libs+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeram7_128x64.lib")
lib_args=()
for lib in "${libs[@]}"; do
  test -f "$lib" || finish "no library $lib"
  lib_args+=(--lib "$lib")
done

# Netlist copy
cp "$netlist" "$work/netlist.v"
echo "netlist: $netlist ($(sha256sum < "$work/netlist.v" | cut -c1-12))"

# The layout stitches scan_out, which the RTL ties to 0, so the port leaves both
# sides. Tap cells have no pins and are taken out here, so that the report can
# require that the checker dropped nothing of its own accord.
sed -E \
  -e 's/, scan_out\);$/);/' \
  -e '/^ *scan_out,$/d' \
  -e 's/^( *)output \[47:0\] scan_out;/\1wire [47:0] scan_out;/' \
  -e '/^ *TAPCELL_ASAP7_75t_[A-Z]+ .*\(\);$/d' \
  "$work/netlist.v" > "$work/in/net.v"
if grep -qE '^ *output \[47:0\] scan_out;' "$work/in/net.v"; then
  finish "scan_out is still a port of the netlist copy"
fi

# Reference
read -r -a sources < <(tr '\n' ' ' < rtl/files.f)
gatesyn ref --top pag "${lib_args[@]}" \
  --blackbox fakeram_256x128 --blackbox fakeram7_128x64 \
  --remove-port scan_out --threads $threads \
  --findings "$work/ref_findings.txt" -o "$work/in/ref.v" "${sources[@]}" \
  > "$work/ref.log" 2>&1 || { tail -5 "$work/ref.log"; finish "the reference was not written"; }

# Hints: the synthesis run again with its inner stages written. They only guide
# the search, so stale stages cost the proof and never a false pass. They are
# kept while the synthesis inputs and the tool version stay the same.
stages=$base/stages
stamp=$(
  {
    gatesyn --version 2>&1 | head -1
    sha256sum tools/synth.tcl design.json "${sources[@]}" constraints/*.sdc constraints/*.tcl 2>/dev/null
  } | sha256sum | cut -c1-16
)
if [ ! -f "$stages/hints.lec" ] || [ "$(cat "$base/stages.stamp" 2>/dev/null)" != "$stamp" ]; then
  echo "stages: synthesis with stages ($stamp)"
  rm -rf "$stages" "$base/stages_synth" "$base/stages.stamp"
  # synth.tcl sets 8 threads of its own; the wrapper holds them at 4
  cat > "$base/stages.tcl" <<EOF
rename set_thread_count synth_set_thread_count
proc set_thread_count {count} { synth_set_thread_count $threads }
rename synthesize synth_synthesize
proc synthesize {args} { synth_synthesize {*}\$args -stages $stages }
source tools/synth.tcl
EOF
  start=$(date +%s)
  FLOW_BUILD=$build/stages_synth gatesyn "$base/stages.tcl" > "$base/stages.log" 2>&1 \
    || { tail -5 "$base/stages.log"; finish "the synthesis with stages failed"; }
  test -f "$stages/hints.lec" || finish "the synthesis wrote no stages"
  echo "$stamp" > "$base/stages.stamp"
  echo "stages: $(( $(date +%s) - start )) s"
fi
flow_netlist=${FLOW_BUILD:-build/flow}/synth/pag.v
if [ -f "$flow_netlist" ] && ! cmp -s "$build/stages_synth/synth/pag.v" "$flow_netlist"; then
  echo "note: the netlist of the stage run differs from $flow_netlist"
fi

# Job
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['$name/in/ref.v', '$name/in/ref.v.boxes']
  - ['$name/in/net.v', '$name/in/ref.v.boxes']
verilog_design1_top: pag
verilog_design2_top: pag
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, tck]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['stages']
threads: $threads
budget_wall_s: $wall_s
budget_rss_gb: 24
report_json: $name/report.json
log_file: $name/eqcheck.log
EOF

# Check
start=$(date +%s)
(cd "$base" && timeout $(( wall_s + 120 )) eqcheck --config "$name/job.yaml") > "$work/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E 'Verdict|diagnosis|Found difference for' "$work/run.log" | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | cut -c1-400 | head -12
echo "eqcheck: exit $status after $seconds s ($work/run.log)"
[ $status -eq 124 ] && finish "time-out after $seconds s"
[ $status -eq 0 ] || finish "eqcheck gave exit $status"

# A pass also needs the report to show a full comparison with nothing left aside
python3 - "$work/report.json" <<'EOF' || finish "the report does not show a full proof"
import json, sys
report = json.load(open(sys.argv[1]))
problems = []
if report.get("verdict") != "EQUIVALENT" or report.get("end") != "pass":
    problems.append(f"verdict {report.get('verdict')}, end {report.get('end')}")
counted = report.get("counted", {})
if counted.get("instances_dropped") != [0, 0]:
    problems.append(f"instances dropped {counted.get('instances_dropped')}")
comparison = report.get("comparison", {})
if comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
    problems.append("not every compare point was compared")
for design in report.get("designs", []):
    points = design["compare_points"]
    free = design["free_variables"]
    if free["one_sided"] or points["one_sided"] or points["open"] or points["broken"]:
        problems.append(f"{design['role']}: one-sided, open or broken points")
    if any(points["skipped"].values()):
        problems.append(f"{design['role']}: skipped points {points['skipped']}")
stores = counted.get("stores", [0, 0])
if stores[0] != stores[1]:
    problems.append(f"registers and latches differ in number: {stores[0]} and {stores[1]}")
print(f"outputs {counted.get('outputs_compared')}, macro pins {counted.get('box_pins_compared')}, "
      f"registers and latches {stores[0]} and {stores[1]}")
print("claim:", report.get("claim", ""))
for problem in problems:
    print("problem:", problem)
sys.exit(1 if problems else 0)
EOF

exit 0
