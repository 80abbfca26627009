===============================
Run sampler_place_1: Partition
===============================

1. Result
=========

The first full pass of ``ocl_sampler`` from RTL to detailed placement met the
clock with room to spare. It also set the partition's width, since the die is
sized from the netlist's area at the 52% target.

The figures are listed below.

=========================  ==================================
Figure                     Value
=========================  ==================================
Cells after synthesis      16,645 (1,793 flops, 20 clock gates)
Cells after placement      16,827, of which 11.2% SLVT
Scan flops                 1,793, in 4 chains
Die                        76.896 x 131.0 um
Utilization                53.0% (cells, taps and macros)
WNS, TNS at SS             +39.7 ps, 0 ps
=========================  ==================================

The worst paths end in the four-corner sums of lane 1, from the pair
registers (``g_lane[1].u_lane.g_channel[2].pair0[1]_reg`` to
``g_lane[1].u_lane.sum[35]_reg``). An earlier pass on the previous version of
the RTL (16,550 cells placed) had its worst paths in the products, from
``feature_weight`` to ``product1[15]``, at +27.6 ps.

2. Channel Count
================

At ``CHANNELS`` = 4 the partition has 16,645 cells after synthesis, against a
plan of 23,000. Scaled by channel count, 5 channels give about 20,800 cells and
6 about 25,000, so 6 is nearest, by about 200 cells. Both need a bank word wider than the
platform's 256 x 32 macro, which changes the locked limits, so the value stays
at 4 until that change is decided. A direct synthesis at 5 and 6 does not count
them, because the 32-bit macro drops the extra channels' data and the logic
behind them.

3. Unchecked
============

The pass has no clock tree, no global route and no extracted parasitics, so
hold, congestion and routed timing are not known. The global placer's own
routability estimate read a weighted congestion of 1.2 on M2 to M5, which the
first global route must confirm.
