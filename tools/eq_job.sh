#!/bin/sh
# ==========================================================================
# eq_job.sh  Writes the eqcheck job for a layout netlist
# ==========================================================================
# Usage: eq_job.sh TOP "LIBERTY FILES"
set -e
top=$1
libs=$2

list=""
for lib in $libs; do
    list="$list${list:+, }'$lib'"
done

cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 1800
threads: 4
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
