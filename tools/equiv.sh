#!/bin/bash
# Proves a placed netlist equal to the RTL with scan held off.
set -euo pipefail
netlist=$1
stages=$2
work=$3

# The checker refuses paths through symbolic links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/in"
work=$(readlink -f "$work")

libraries=()
for vt in RVT LVT SLVT; do
  libraries+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  libraries+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  for group in SIMPLE AO OA; do
    libraries+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz")
  done
done
for macro in $MACROS; do
  libraries+=("$PLATFORM_DIR/lib/NLDM/$macro.lib")
done

# REFERENCE
lib_flags=()
for library in "${libraries[@]}"; do lib_flags+=(--lib "$library"); done
gatesyn ref --top "$TOP" "${lib_flags[@]}" --remove-port scan_out --threads "$THREADS" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES

# NETLIST
# Scan outputs are added by the layout and not compared, so the copy keeps them as wires.
perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/output\s+\[15:0\]\s+scan_out\s*;/wire [15:0] scan_out;/' \
  "$netlist" > "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# JOB
clocks="core_clk, lane0_clk, lane1_clk, lane2_clk, lane3_clk, mgmt_clk, scan_clk"
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "coarse_cells: true"
  echo "clock: [$clocks]"
  echo "constants: {scan_en: 0}"
  # Several asynchronous clocks: glitches and crossings are left to sign-off's crossing check.
  echo "control_rule: off"
  echo "hints: ['in/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
