#!/bin/sh
# Writes LVT and SLVT copies of the kit's RVT cell models, since the kit ships RVT
# models only and the netlists mix all three flavours. The copies leave out the
# UDPs, which the RVT files already define.
set -eu
kit=$1
out=$2
mkdir -p "$out"

for vt in L SL; do
    for file in "$kit"/asap7sc7p5t_*_RVT_*.v "$kit"/empty.v; do
        sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file"
    done > "$out/asap7sc7p5t_${vt}VT.v"
done
