#!/usr/bin/env bash
# ============================================================================
# slots_sizes.sh : bank cell counts at SLOTS = 1, 2 and 3
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
out=build/sizes
mkdir -p "$out"

# Liberty for mapping
comb_libs=""
for group in AO INVBUF OA SIMPLE; do
    zcat -f "$platform"/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib* > "$out/$group.lib"
    comb_libs="$comb_libs -liberty $out/$group.lib"
done
seq_lib=$platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

files=$(echo rtl/tcf_clock_gate.sv rtl/tcf_sram_1r1w_128x64.sv rtl/tcf_bank_*.sv rtl/tcf_bank.sv)

printf "%-6s %8s %8s %8s\n" SLOTS cells flops macros
for slots in 1 2 3; do
    yosys -q -l "$out/slots$slots.log" -p "
        read_liberty -lib $seq_lib
        read_liberty -lib $platform/lib/NLDM/fakeregfile_128x64.lib
        read_slang $files --top tcf_bank -G SLOTS=$slots
        synth -top tcf_bank -flatten
        dfflibmap -liberty $seq_lib -dont_use DFFHQx4_ASAP7_75t_R
        abc $comb_libs
        opt_clean
        tee -o $out/slots$slots.stat stat $comb_libs -liberty $seq_lib"
    cells=$(awk '$NF == "cells" && $2 != "-" {print $1; exit}' "$out/slots$slots.stat")
    macros=$(awk '$3 == "fakeregfile_128x64" {print $1}' "$out/slots$slots.stat")
    flops=$(awk '$3 ~ /^DFF/ {s += $1} END {print s + 0}' "$out/slots$slots.stat")
    printf "%-6s %8s %8s %8s\n" "$slots" "$cells" "$flops" "$macros"
done
