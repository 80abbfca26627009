=====================================================
Run power_breakdown_1: Power of clean_build_3 by Unit
=====================================================

1. Run
======

``make power-breakdown`` was run on the signed-off build ``clean_build_3``
(``make signoff`` at ``3a92897``). For each level,
``scripts/power_breakdown.tcl`` reads the routed ``final.odb`` and writes the
unit, kind and clock gate of every instance. The clock network is traced
from the ``clk`` port through buffers, inverters and clock gates, and a
register is told from a clock gate by its Liberty register clock pin.
``scripts/power_breakdown.py`` joins that table with sign-off's
``power/instances.tsv`` (TT, bench run ``test=workload``, mode ``func``,
0.909 ns) and with sign-off's pin activity of the same run. The tables are
written to ``build/reports/power/ocl_sampler.txt`` and ``ocl_lifter.txt``.
Both levels took 34 s together with ``make -j2`` and four threads each.

The top's table holds the top's own cells and its eight depth banks. Each
partition instance counts with the 26.47 mW of the partition's own run, and
each bank adds the fixed allowance of ``signoff/LEVEL.limits.toml`` (4.0 mW
per 256x128 bank, 1.5 mW per 256x32 bank), which the instance tables leave
out. A clock tree buffer counts with the unit whose cells it alone drives,
and with ``top`` when it feeds more than one unit. The partition feed lines
count with their partition. In the partition, cells without a dotted name
(most of the logic and the tree trunk) count with ``top``.

Every figure that rests on the banks' typical-only views is an estimate:
the bank rows, the bank leakage and every total that contains them. The
activity comes from a simulation without cell delays, so glitch power is
left out, as in sign-off.

2. Check against Sign-off
=========================

The join leaves no instance unmatched at either level (156,099 and 415,949
instances). The group sums equal the figures of sign-off's ``power`` check
to within 0.001 uW, as listed below. The clock network is the tree buffers
and inverters with the clock gates.

=====================  ==========  ==========  ==========  ==========
Group (mW)             Partition   Sign-off    Top         Sign-off
=====================  ==========  ==========  ==========  ==========
clock network          1.500       1.500       7.086       7.086
registers              1.852       1.852       5.651       5.651
other logic            2.393       2.393       4.760       4.760
banks, Liberty         8.729       n/a         8.780       n/a
banks, allowance       12.000      n/a         32.000      n/a
partitions             0           n/a         105.898     n/a
banks and partitions   20.729      20.729      146.678     146.678
total                  26.474      26.474      164.175     164.175
=====================  ==========  ==========  ==========  ==========

The join was shown to fail on bad input. A units table cut to its first
100,000 lines stopped it with ``power breakdown: FAIL, 56100 of 156099
instances of build/signoff/ocl_sampler/power/instances.tsv have no row in
build/power_case/rows.tsv``, and one cut in the middle of a row with
``build/power_case/cut.tsv line 125290 has 1 fields, expected 5``; both
exit with status 1 and leave the earlier tables as they were. An instance
table cut to 155,000 lines failed with ``1100 instances of
build/reports/power/ocl_sampler_units.tsv have no power row``. The cases
are listed in ``mk/reports.mk``.

3. Power by Unit
================

The top's power by unit and kind is given below (mW). Banks include their
allowance.

==============  ======  =====  =====  =========  =====  ======  ======
Unit            Cells   Tree   Gates  Registers  Logic  Banks   Total
==============  ======  =====  =====  =========  =====  ======  ======
u_weight_unit   10,078  0.821  0.029  0.718      1.416  40.780  43.763
u_sampler0..3   6 to 8  0.056  0      0          0      0       26.531
                        to                                      to
                        0.071                                   26.546
u_projection    10,882  1.765  0.039  1.833      1.025  0       4.662
top             3,805   1.898  0      0.001      0.751  0       2.650
u_walker        4,633   0.811  0.011  0.704      0.319  0       1.845
u_sample_queue  4,540   0.402  0.008  0.577      0.429  0       1.416
u_arbiter       2,011   0.272  0      0.863      0.245  0       1.380
u_broadcast     899     0.320  0.008  0.347      0.491  0       1.165
u_load_unit     2,174   0.153  0.002  0.532      0.070  0       0.756
u_tile_fold     5,184   0.278  0.006  0.069      0.014  0       0.366
u_tile_manager  271     0.008  0.001  0.008      0.001  0       0.018
total           44,506  6.983  0.102  5.651      4.760  40.780  164.175
==============  ======  =====  =====  =========  =====  ======  ======

Of the top's 164.2 mW, 105.9 mW are the partitions and 40.8 mW the depth
banks, so the top's own cells draw 17.5 mW, of which 7.09 mW is the clock
network. In the partition the eight banks draw 20.73 mW with their
allowance, lane 0 1.21 mW (tree 0.44, registers 0.77), lane 1 0.41 mW, and
the undotted cells 4.05 mW (tree 0.86, registers 0.80, logic 2.39).

4. Registers
============

Registers behind a gate and free ones are listed below by unit of the top.
A free register is clocked on every cycle. The change column gives the mean
share of cycles on which a free register's output changes, and quiet
registers are free ones that change on fewer than 5% of cycles.

==============  =========  =====  ========  ========  ======  =====  ========
Unit            Registers  Gated  Gated mW  Free mW   Change  Quiet  Quiet mW
==============  =========  =====  ========  ========  ======  =====  ========
u_arbiter       542        0      0         0.863     14%     92     0.124
u_load_unit     741        466    0.051     0.481     16%     11     0.015
u_sample_queue  1,401      1,120  0.148     0.430     10%     112    0.150
u_broadcast     308        256    0.258     0.089     17%     0      0
u_weight_unit   944        922    0.680     0.038     17%     0      0
u_projection    2,488      2,488  1.833     0         n/a     0      0
u_walker        990        990    0.704     0         n/a     0      0
others          1,387      1,368  0.052     0.026     n/a     19     0.026
total           8,801      7,610  3.726     1.926     13%     234    0.314
==============  =========  =====  ========  ========  ======  =====  ========

The partition has 1,793 registers, 1,372 (77%) behind a gate at 1.111 mW
and 421 free at 0.741 mW, with a mean change of 17%. Of the free ones, 320
are ``feature_delay`` and 64 ``command_address``.

5. Clock Tree
=============

The top's tree cells are grouped by name below (mW). Slew buffers share the
``clk_chain`` names of the balance chains and are told apart by their size
(BUFx8). Switching includes the clock wires that the cells drive.

=================  =====  =====================  ========  =========  =====
Name               Cells  Main sizes             Internal  Switching  Total
=================  =====  =====================  ========  =========  =====
clkbuf             916    BUFx12 916             1.570     1.469      3.045
clkbuf_leaf        288    BUFx8 288              0.794     0.636      1.431
clk_chain balance  446    BUFx2 439              0.539     0.288      0.828
delaybuf           50     BUFx12 50              0.324     0.173      0.496
slew buffer        144    BUFx8 144              0.262     0.227      0.490
clkload            710    BUFx8 121, BUFx4 97    0.477     0          0.483
clk_feed           14     BUFx12 14              0.123     0.073      0.196
other              1      BUFx16f 1              0.011     0.004      0.015
total              2,569                         4.099     2.871      6.983
=================  =====  =====================  ========  =========  =====

The partition's tree has 465 cells at 1.442 mW: 141 ``clkbuf`` (BUFx12,
0.574 mW), 122 ``clkbuf_leaf`` (BUFx8, 0.589 mW), 15 ``delaybuf`` (0.131 mW)
and 187 ``clkload`` dummy loads (0.149 mW).

6. Clock Gates
==============

The top has 105 clock gates (0.102 mW) and the partition 20 (0.058 mW). No
gate sits behind another. The gates with the largest trees are listed
below, and last the gate with the most registers. The clocked column is the share of cycles with a pulse on the gated
clock, from the activity of the workload.

=================================================  =========  =======  =======
Gate (top)                                         Registers  Tree uW  Clocked
=================================================  =========  =======  =======
u_projection/u_control_gate.u_icg                  159        252.4    0.95
u_walker/u_control_gate.u_icg                      95         185.7    0.95
u_walker/rows[2].u_sum_gate.u_icg                  86         166.7    0.93
u_projection/lanes[1].gates[1].u_gate.u_icg        97         121.8    0.89
u_walker/rows[3].u_sum_gate.u_icg                  84         120.7    0.93
u_walker/rows[1].u_sum_gate.u_icg                  88         119.0    0.93
u_walker/rows[0].u_sum_gate.u_icg                  88         117.3    0.93
u_projection/lanes[0].gates[1].u_gate.u_icg        97         109.4    0.93
u_weight_unit/g_lane[0].u_area_gate.u_icg          125        104.1    0.42
u_walker/u_tile_gate.u_icg                         545        1.3      0.00
=================================================  =========  =======  =======

Three enables are each shared by more than one gate, found by tracing each
gate's enable through buffers to its driver, as listed below.

================================  =====  =========  =======  =======
Enable driver                     Gates  Registers  Tree uW  Gate uW
================================  =====  =========  =======  =======
u_walker/_6762_/Y                 4      346        523.7    7.4
u_tile_fold/_5844_/Y              2      258        9.8      0.9
u_tile_fold/_5843_/Y              2      172        5.2      0.9
================================  =====  =========  =======  =======

The 20 projection lane gates ``gates[2]`` to ``[11]`` (0.28) and the ten
``slots[2]`` to ``[11]`` (0.30) are clocked equally often but have enables
of their own drivers. In the partition, lane 0's five gates are clocked on
0.42 of the cycles and lane 1's on 0.13, the result gates on 0.50 and 0.18.

7. Banks
========

Each bank's clock edge rate is derived below from its internal power and the
1.345 pJ that its Liberty view charges on each clock edge, rise and fall,
at 0.909 ns. The rate includes the small share of the other pins, and the
clock pin's toggle rate from the activity is given beside it. Every figure
is an estimate (typical-only views).

==========================  ===========  =========  ===========  ==============
Bank                        Internal mW  Edges/s    Edges/cycle  clk toggles/cycle
==========================  ===========  =========  ===========  ==============
top g_bank[0], [4]          0.948        7.05e8     0.641        0.637
top g_bank[1], [5]          0.953        7.09e8     0.644        0.641
top g_bank[2], [6]          0.953        7.08e8     0.644        0.640
top g_bank[3], [7]          0.947        7.04e8     0.640        0.637
partition g_bank[0] to [7]  0.947 to     7.04e8 to  0.640 to     0.637 to
                            0.953        7.09e8     0.644        0.641
==========================  ===========  =========  ===========  ==============

Every bank is behind its own gate, which pulses on 0.32 of the cycles. The
eight banks of a level draw 7.60 mW internal power, 0.10 (partition) or
0.15 mW (top) switching and 1.03 mW leakage in Liberty, and the top's banks
draw the same internal power as one partition's.

8. Leakage by Flavor
====================

Leakage by threshold flavor is given below. No RVT (``_R``) cell is used.

==========  ======  =========  ======  ======  =========  ======
Flavor      Top     Top mW     Share   Part.   Part. mW   Share
==========  ======  =========  ======  ======  =========  ======
LVT (_L)    39,122  0.062      5.5%    16,357  0.020      1.9%
SLVT (_SL)  5,372   0.032      2.8%    1,977   0.011      1.1%
banks       8       1.031      91.7%   8       1.031      97.1%
total       44,502  1.125              18,342  1.062
==========  ======  =========  ======  ======  =========  ======

An SLVT cell leaks 5.9 nW on average against 1.6 nW for an LVT cell (top).
The bank leakage is an estimate.

9. Levers
=========

The figures point to these shares of the power at the same function and
clock (TT, workload):

- Top clock tree: 2,569 cells, 6.98 mW, of which 916 BUFx12 ``clkbuf``
  draw 3.05 mW, 446 balance chain cells 0.83 mW, 710 dummy loads 0.48 mW
  and 144 slew buffers 0.49 mW. The shared trunk counted with ``top``
  draws 1.90 mW. The partition's tree has 187 dummy loads at 0.15 mW.
- Registers clocked on cycles with no work: 1,191 free registers of the
  top draw 1.93 mW with a mean output change on 13% of cycles. The arbiter
  has no gated register (542, 0.86 mW, 14%), and 234 registers that change
  on fewer than 5% of cycles draw 0.31 mW. The partition's 421 free
  registers draw 0.74 mW at 17%.
- Gates that share an enable: the four ``u_walker/rows[*].u_sum_gate``
  gates (346 registers) have one driver, with 523.7 uW of tree behind them
  and pulses on 0.93 of the cycles. The two ``u_tile_fold`` pairs carry
  15.0 uW of tree.
- Bank clock activity: every bank takes 0.64 clock edges a cycle (7.05e8
  edges/s, 0.95 mW) behind its gate, 7.60 mW for the eight of each level
  and 38.0 mW for the block with the partitions (estimate).
- Leakage: 1.03 mW of each level's 1.06 to 1.12 mW is the banks
  (estimate). The top's 5,372 SLVT cells leak 0.032 mW and its 39,122 LVT
  cells 0.062 mW.

10. Not Checked
===============

The clock tree's unit assignment rests on the clock net trace and names
nothing else. The quiet register count uses the output toggle rate, which
does not tell a clock edge with equal data from a gated one. No layout,
sign-off check or timing was run.
