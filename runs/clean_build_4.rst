=================================================
Run clean_build_4: First Build of Release 1.1
=================================================

1. Run
======

``make -j2 signoff`` ran at commit ``b40fe48`` with an empty build folder,
from 16:40 to 20:32 (3 h 52 min) and exited with status 2, in a checkout outside the project's own folder,
so that sign-off's ``lock`` check had no locked copy to compare and reads
N/A at both levels (``signoff lock`` passes at the head). The build holds
the three changes of Release 1.1 so far: the flow's ``shift`` session
(``flow_shift_1.rst``), the grant record and the projection's record gates
(``76edda4``), and the clock tree settings of ``clock_tree_1.rst``. The
same sign-off was also run on the build with its own output folders as soon
as each level was routed; its figures equal those of the ``make`` run.

2. Result
=========

- Partition: SIGNOFF PASS, 28 checks.
- Top: SIGNOFF FAIL on ``record`` alone, 28 checks passed. The cell area,
  7,049.4 um2, lies 2.7% below the 7,241.6 um2 of ``runs/signoff.csv``
  (2% allowed). ``signoff run --only placement,record --record`` renewed
  that figure; the other recorded figures were not renewed.
- The shift sessions of the flow timed 4,074 endpoints of the partition and
  20,058 of the top at every hold repair, sign-off's counts.

The figures of Release 1.0 (``clean_build_3``) and of this build are listed
below. Timing, drop and power rest on the typical-only SRAM views and are
estimates.

===================================  ==============  ==============  ==============
Figure                               1.0             This build      1.1 target
===================================  ==============  ==============  ==============
Block power (TT, workload)           164.18 mW       161.21 mW       155.8 mW
Top clock network                    7.09 mW         5.56 mW
Top registers                        5.65 mW         5.40 mW
Top combinational                    4.76 mW         4.74 mW
Depth banks, Liberty                 8.78 mW         8.78 mW
Partition, each                      26.47 mW        26.18 mW
Partition clock network              1.50 mW         1.22 mW
Top tree cells                       2,569           1,627
Partition tree cells                 465             244
Top mean insertion, SS / TT / FF     484 / 358 /     446 / 330 /     400 at SS
                                     285 ps          263 ps
Top skew over its registers          141.3 ps        152.3 ps        100 ps
Port register from the mean          42.5 ps         39.3 ps         45.5 ps
Clock pin slew, top / partition      50.7 / 52.9 ps  45.6 / 44.7 ps  60 ps
Setup at SS, top                     +38.6 ps        +32.8 ps        +38.6 ps
Setup at SS, partition               +30.8 ps        +37.7 ps        +30.8 ps
Hold, top / partition                +2.7 / +3.1 ps  +2.6 / +6.0 ps
Drop, top / partition                2.09 / 0.56%    2.07 / 0.32%    2.2 / 0.8%
Top cells routed                     44,494          43,171
Partition cells routed               18,334          18,067
Top registers                        8,801           8,695
SLVT share, top / partition          12.1 / 10.8%    12.1 / 10.5%    at most 1.0's
Top wire length                      398,853 um      400,527 um
===================================  ==============  ==============  ==============

3. What was Missed
==================

This build is not Release 1.1. Against the targets:

- Block power 161.2 mW against 155.8 mW. The top's tree still holds 904
  BUFx12 tree cells (2.64 mW), 315 balance cells and 54 ``delaybuf`` cells
  (``make power-breakdown`` on this build); the dummy loads are gone.
- Mean insertion 446 ps at SS against 400, and skew 152 ps against 100. The
  latest gate branch at the tree stage
  (``u_walker/rows[3].u_sum_gate``, 491.5 ps) runs through two slew
  buffers at the root (67 ps), three tree levels (89 ps), one slew buffer
  and six ``delaybuf`` cells (177 ps) before its gate. The builder adds the
  ``delaybuf`` cells to hold its tree of gates to the latency of its tree
  of free registers; without them (``clock_tree_1.rst``, runs B to H) the
  gate branches spread over 280 ps and the flow's balance to the latest
  branch took thousands of cells.
- Top setup at SS +32.8 ps against 1.0's +38.6 ps. The worst paths run from
  ``rst_n`` to ``u_arbiter/acc_voxel[37:39]``, output registers that follow
  the registers' mean, so the reset input budget (410 ps from the mean)
  ends on registers that the new tree clocks earlier than before.
- Flat timing (inside ``make signoff``) met setup (+37.7 ps) and hold
  (+1.7 ps) on every path, but four port groups left their budgets in both
  modes, as listed below. Release 1.0 held all of them (smallest margin
  1.4 ps). The partitions' insertion fell by 13 ps at SS and 8 ps at FF
  with their new tree, and the outer partitions' feed lines and the new
  register mean moved their leads.

=====  ===========  =====================  =========  ===========  ========
Mode   Instance     Group                  Check      Arrival      Budget
=====  ===========  =====================  =========  ===========  ========
both   u_sampler0   ``rst_n``              setup, SS  687.9 ps     680 ps
both   u_sampler0   ``scan_in*``           hold, FF   -14.5 ps     -10 ps
both   u_sampler3   ``bank_*``             hold, FF   16.0 ps      25 ps
both   u_sampler3   ``scan_in*``           hold, FF   -20.1 ps     -10 ps
=====  ===========  =====================  =========  ===========  ========

- Own checks read in the log and passed: functional drivers (79,775 pins),
  ``check-pad-markers`` (no M4.S.2 marker), scan shift of both levels (4
  and 24 chains), four-state (RTL, partition and top), both floorplan
  checks. The Vt mix and bump feed point lines were not read.

4. Not Done
===========

Hand-off, ``--release`` runs, flat timing records and the M4.S.2 draws with
further ``--seed`` values were not run on this build, since it is not the
release. The top's other recorded figures in ``runs/signoff.csv`` (power,
slack, wire length) were left as they were.
