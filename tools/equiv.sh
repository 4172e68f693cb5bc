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

# Outputs that only the netlist drives, such as scan_out once the chains are stitched, leave both designs: the
# reference drops them with --remove-port, and the netlist's copy turns each into a wire.
remove=""
for port in ${EQUIV_REMOVE_PORTS:-}; do
    remove="$remove --remove-port $port"
done
if [ -n "${EQUIV_REMOVE_PORTS:-}" ]; then
    python3 - "$work/in/net.v" $EQUIV_REMOVE_PORTS <<'PY'
import re
import sys

path = sys.argv[1]
text = open(path).read()
for port in sys.argv[2:]:
    end = text.index(");")
    header, count = re.subn(r",\s*" + re.escape(port) + r"\b", "", text[:end], count=1)
    text, found = re.subn(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", r"\1wire\2 " + port + ";",
                          header + text[end:], count=1, flags=re.M)
    if count != 1 or found != 1:
        sys.exit(f"equiv.sh: no output port {port} in the netlist")
open(path, "w").write(text)
PY
fi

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
gatesyn ref --top "$level" $libs $boxes $remove --threads "$threads" \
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
