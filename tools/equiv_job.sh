#!/bin/sh
set -eu

quoted_list() {
  separator=''
  printf '['
  for item in "$@"; do
    printf "%s'%s'" "$separator" "$item"
    separator=', '
  done
  printf ']'
}

held_map() {
  separator=''
  printf '{'
  for port in "$@"; do
    printf '%s%s: 0' "$separator" "$port"
    separator=', '
  done
  printf '}'
}

# With several clocks control_rule must be off, so glitches and clock crossings go unchecked here.
cat <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: $(quoted_list $LIBRARIES)
mode: replace
golden_x: free
coarse_cells: true
clock: $(quoted_list $CLOCKS)
control_rule: off
constants: $(held_map $HELD)
budget_wall_s: $WALL_S
threads: $THREADS
report_json: report.json
log_file: eqcheck.log
EOF
