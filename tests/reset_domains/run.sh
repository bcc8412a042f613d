#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
out=${1:-build/reset_domains}
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

for tool in yosys python3; do
  command -v "$tool" > /dev/null || { echo "FAIL reset domains: $tool is not installed"; exit 1; }
done
for list in design.json macros/top_models.f macros/slice_models.f; do
  [ -f "$list" ] || { echo "FAIL reset domains: $list is missing"; exit 1; }
done
mkdir -p "$out" || exit 1
rm -f "$out/netlist.json" "$out/report.txt"

# FILE LISTS
# The kit's Liberty files give the clock cells their pins. The slice, the SRAM macros, the clock cells and the
# synchronizers become black boxes once read, so their pins are the endpoints.
kit=""
for group in AO_RVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz OA_RVT_TT_nldm_211120.lib.gz \
             SEQ_RVT_TT_nldm_220123.lib SIMPLE_RVT_TT_nldm_211120.lib.gz; do
  [ -f "$libs/asap7sc7p5t_$group" ] || { echo "FAIL reset domains: $libs/asap7sc7p5t_$group is missing"; exit 1; }
  kit="$kit $libs/asap7sc7p5t_$group"
done
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
  { echo "FAIL reset domains: design.json has no file list"; exit 1; }
macros=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))') ||
  { echo "FAIL reset domains: design.json has no macro list"; exit 1; }
boxes=""
for module in $macros pse_reset_sync pse_clock_gate pse_clock_mux pse_clock_buffer; do
  boxes="$boxes $module $module\$*"
done

# NETLIST
timeout 300 yosys -q -l "$out/yosys.log" -p "
  read_liberty -lib $kit
  read_slang --keep-hierarchy $rtl -f macros/top_models.f -f macros/slice_models.f --top pse_top
  hierarchy -top pse_top
  blackbox $boxes
  flatten
  opt_clean
  write_json $out/netlist.json
" > /dev/null 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$out/netlist.json" ]; then
  echo "FAIL reset domains: Yosys ended with $status, see $out/yosys.log"
  grep -m 5 -i "error" "$out/yosys.log"
  exit 1
fi

# ENDPOINTS
python3 tests/reset_domains/reset_domains.py "$out/netlist.json" > "$out/report.txt" 2>&1
status=$?
cat "$out/report.txt"
if [ $status -ne 0 ] || ! tail -n 1 "$out/report.txt" | grep -q "^PASS reset domains"; then
  [ $status -ne 0 ] || echo "FAIL reset domains: no verdict in $out/report.txt"
  exit 1
fi
