#!/bin/sh
set -eu

[ $# -ge 6 ] || { echo "usage: equiv.sh LEVEL NETLIST STAGES WORK THREADS RTL.." >&2; exit 2; }
level=$1
netlist=$2
stages=$3
work=$(realpath -m "$4")
threads=$5
shift 5

# eqcheck takes no path through a link and no input in its own folder, so it runs in the real folder with its inputs below.
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

boxes=""
clocks="'core_clk', 'pclk_hi', 'pclk_lo'"
if [ "$level" = crp_top ]; then
    boxes="--blackbox crp_face"
    clocks="'core_clk', 'scan_clk', 'pclk_hi0', 'pclk_lo0', 'pclk_hi1', 'pclk_lo1', 'pclk_hi2', 'pclk_lo2', 'pclk_hi3', 'pclk_lo3'"
fi
libs=""
for lib in $SYNTH_LIB_FILES; do
    libs="$libs --lib $lib"
done
gatesyn ref --top "$level" $libs $boxes --threads "$threads" \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" "$@" > "$work/ref.log" 2>&1

# Where the RTL leaves a value open, the netlist may hold any value there.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
fi
liberty=$(printf "'%s', " $SYNTH_LIB_FILES)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
JOB

cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }
grep -h "Verdict" eqcheck.log
