=========================================
Run clock_tree_1: Clock Tree Settings
=========================================

1. Cause
========

The top's tree of ``clean_build_3`` has 2,569 cells and draws 6.98 mW of the
top's own 17.5 mW (``power_breakdown_1.rst``); its mean insertion is 484 ps
at SS in sign-off. The clock path of the latest branch at the tree stage
(``u_projection/lanes[1].gates[4]``, 517 ps) was read cell by cell:

- 66 ps in two slew buffers between the clock port and the root buffer;
- 180 ps in five ``delaybuf`` cells, with which the tree builder delays its
  tree of clock gates to the latency of its tree of free registers;
- 21 ps in the gate and 68 ps in two levels of the gate's own tree.

Every other branch is then delayed to the latest one by the flow's branch
balance (446 cells). The builder clusters the clock gates in fours over up
to 262 um, and with ``-no_insertion_delay`` the same path held three more
pairs of slew buffers (about 30 ps each), on leaf nets whose sinks lie far
apart: before the flow's slew rounds, 58 clock nets had a sink slew over
50 ps at SS on the placement estimate, up to 125 ps.

2. Runs
=======

Each setting was run as the tree stage (``flow/cts.tcl`` with its level
hooks and repair) on the placement of ``clean_build_3`` with four threads.
Insertion is the late arrival at the top's registers at SS on placement
parasitics, from the stage's clock report. Clock power is OpenSTA's clock
group at TT with an input activity of 0.1, a measure for comparing the
settings only, not the workload's power. The top's results are listed
below.

=====  ===============================================  =======  =====  =====  =====  =====  =====  ========
Run    Options beyond the flow's own                    Balance  Mean   Min    Max    Skew   Tree   Clock
                                                        cells    (ps)   (ps)   (ps)   (ps)   cells  (mW)
=====  ===============================================  =======  =====  =====  =====  =====  =====  ========
A      none (``clean_build_3``)                         446      534.0  485.4  630.6  145.2  2,568  15.2
B      ``-no_insertion_delay``, no dummy loads          3,785    552.8  510.6  661.9  151.2
C      B, registers in 30 over 60 um                    6,800    578.8  526.3  689.6  163.3
D      B, ``-balance_levels``                           3,785    552.8  510.6  661.9  151.2  5,164  18.6
E      no dummy loads, ``-balance_levels``              443      530.8  485.4  627.1  141.7
F      B, gates in 4 and registers in 12 over 30 um     3,678    501.4  457.4  599.0  141.6
G      no dummy loads, gates in 4, registers in 12      278      483.1  416.3  613.9  197.7  1,597  12.7
       over 30 um
H      F, 50 um between buffers                         4,148    525.0  461.9  625.3  163.5
=====  ===============================================  =======  =====  =====  =====  =====  =====  ========

Without the builder's latency balance (B, C, D, F, H), the gate branches
spread from 270 to 550 ps and the flow's balance to the latest branch takes
thousands of cells. ``-balance_levels`` changed nothing. A characterization
slew bound of 40 ps (``configure_cts_characterization -max_slew``) on G left
56 nets over 50 ps, against 58, and was dropped. G was taken for the top:
37% fewer tree cells, 51 ps less mean insertion, and a wider spread, from
its earliest branches, which hold repair takes.

The partition's results are listed below (the partition has no branch
balance of its own).

=====  ===============================================  =====  =====  =====  =====  =====  ========
Run    Options beyond the flow's own                    Mean   Min    Max    Skew   Tree   Clock
                                                        (ps)   (ps)   (ps)   (ps)   cells  (mW)
=====  ===============================================  =====  =====  =====  =====  =====  ========
P0     none (``clean_build_3``)                         290.5  251.2  311.4  60.2   465    2.85
P1     no dummy loads                                   288.4  247.9  302.2  54.3   279    2.42
P2     P1, ``-no_insertion_delay``                      270.9  172.2  328.6  156.4
P3     no dummy loads, gates in 4, registers in 12      279.8  239.2  301.3  62.1   244    2.29
       over 30 um
=====  ===============================================  =====  =====  =====  =====  =====  ========

P3 was taken for the partition. Both settings stand in ``clock_tree_options``
of each level's ``config.tcl`` (``b40fe48``).

3. Not Checked
==============

These are tree-stage figures on the placement of the earlier RTL, before
global and detailed routing. Sign-off's figures of the new settings come
from the next build. A tree of the project's own design (a trunk along the
strip with short local trees, the gates' far sinks placed together) was not
built in this round.
