#!/usr/bin/env bash
# tools/equiv.sh BUILD THREADS RTL_FILES..
set -euo pipefail
build=$(realpath "$1")
threads=$2
shift 2
netlist=$build/place/txagg.v
stages=$build/synth/stages
for needed in "$netlist" "$stages"; do
  [ -e "$needed" ] || { echo "equiv: $needed is missing" >&2; exit 5; }
done

# eqcheck refuses paths through symbolic links and inputs in its working folder
work=$build/equiv
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

lib_dir=$(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM")
macros="fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64"
libraries=()
for vt in LVT SLVT; do
  libraries+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
macro_options=()
for macro in $macros; do
  libraries+=("$lib_dir/$macro.lib")
  macro_options+=(--lib "$lib_dir/$macro.lib")
done

# reference without the scan outputs, which the RTL ties low; the sequential library gives the clock gates that
# the RTL instantiates
"${GATESYN:-gatesyn}" ref --top txagg --lib "$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "${macro_options[@]}" \
  --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

# netlist copy with scan_out turned into a plain wire
sed -e '/^    scan_out,$/d' -e 's/^ output \[15:0\] scan_out;$/ wire [15:0] scan_out;/' "$netlist" > "$work/in/txagg.v"
if grep -qE '^ output .*scan_out;|^    scan_out,$' "$work/in/txagg.v" || ! grep -q '^ wire \[15:0\] scan_out;$' "$work/in/txagg.v"; then
  echo "equiv: scan_out could not be taken off the netlist copy" >&2
  exit 5
fi

# The reference has no x of its own (no read passes an array's end), so an x of the reference is a free value that
# the netlist must match.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/txagg.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'txagg'"
  echo "verilog_design2_top: 'txagg'"
  printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [clk_core, clk_noc, clk_phy6, clk_phy5, clk_phy2, clk_apb]"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "control_rule: off"
  echo "hints: ['$stages']"
  echo "threads: $threads"
  echo "budget_wall_s: ${EQUIV_WALL_S:-1200}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
exec "${EQCHECK:-eqcheck}" --config job.yaml
