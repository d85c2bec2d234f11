#!/bin/sh
# ============================================================================
# run.sh : four-state reset check on the RTL or on netlists
# ============================================================================
# NETLIST names the design files to simulate in place of the RTL, for the
# final design the netlists of both levels. Arguments are passed as plusargs.
set -eu
cd "$(dirname "$0")/../.."

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
work=build/reset_x
mkdir -p $work

# Icarus cannot read the kit's specify blocks, so it gets a copy without them.
# Flops get 0.1 ns from clock to output in that copy: with a clock tree of
# zero-delay buffers a register behind more buffers would otherwise sample
# its neighbour's new value in the same time step.
sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' \
    -e '/^[[:space:]]*wire delayed_/d' \
    -e 's/delayed_//g' \
    -e 's/^\([[:space:]]*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
    -e 's/^\([[:space:]]*\)not (int_fwire_IQN, int_fwire_IQ);/\1not #0.1 (int_fwire_IQN, int_fwire_IQ);/' \
    $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $work/sg13g2_cells.v

design=${NETLIST:-$(ls rtl/*.v)}

iverilog -g2012 -DFUNCTIONAL -s tsa_reset_x_tb -o $work/reset_x.vvp \
    tests/reset_x/tsa_reset_x_tb.v $design \
    $work/sg13g2_cells.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

vvp -n $work/reset_x.vvp "$@" | tee $work/reset_x.log
grep -q '^RESET_X PASS' $work/reset_x.log
