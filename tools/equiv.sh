#!/bin/bash
set -euo pipefail

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
sram_libs=("--lib" "$sram")
sram_list="'$sram'"
if [ "$QUEUE_DEPTH" = 64 ]; then
  deep_sram=$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
  sram_libs+=("--lib" "$deep_sram")
  sram_list="$sram_list, '$deep_sram'"
fi

# the checker refuses paths through links and inputs in its own folder
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/reference" "$work/netlist"
cp -r "$STAGES" "$work/hints"

gatesyn ref --top "$DESIGN" --lib "$cells" "${sram_libs[@]}" -G READ_BUFFER_DEPTH="$READ_BUFFER_DEPTH" \
  -D DMC_QUEUE_DEPTH="$QUEUE_DEPTH" \
  --remove-port scan_out --findings "$work/reference/findings.txt" -o "$work/reference/reference.v" $RTL_FILES

INPUT_DB=$INPUT_DB OUTPUT=$work/netlist/netlist.v laypnr -no_init -no_splash -exit tools/equiv_netlist.tcl \
  > "$work/netlist.log" 2>&1

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['reference/reference.v', 'reference/reference.v.boxes']
  - ['netlist/netlist.v', 'reference/reference.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: ['$cells', $sram_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_ck, pclk, scan_clk]
constants: {scan_en: 0}
reset: {rst_n: 0, presetn: 0}
reset_cycles: 24
control_rule: off
hints: ['hints']
threads: $THREADS
budget_wall_s: 1800
report_json: report.json
log_file: equiv.log
JOB

echo "reference findings by kind:"
cut -d' ' -f1 "$work/reference/findings.txt" | sort | uniq -c

cd "$work"
eqcheck --config job.yaml
