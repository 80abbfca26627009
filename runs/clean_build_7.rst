==================================================
Run clean_build_7: Third Build of Release 1.1
==================================================

1. Run
======

``make -j2 signoff`` ran at commit ``0eae3fe`` with an empty build folder,
in a checkout outside the project's own folder (so sign-off's ``lock``
reads N/A; ``signoff lock`` passes at the head), from 23:28 to 03:02 (3 h 34 min), exit status 2.
It holds everything of ``clean_build_6`` and the ECO's removal of hold
buffers on the partition's worst setup paths (``0eae3fe``). Its first hour
shared the machine with ``clean_build_6``. The top's first ECO
attempt stopped on a pin without access point after 26 min of detailed
routing, and the second routed clean in 40 min. Flat timing was also run on
the routed levels beside the ``make`` run (``make flat-timing
FLAT_DIR=build/flat_early``).

2. Result
=========

- Partition: SIGNOFF FAIL, 27 checks passed; ``record`` fails on the wire
  length alone (115,784 um against the recorded 112,485; 2% allowed).
- Top: SIGNOFF FAIL, 27 checks passed; ``record`` fails on the power
  (160.25 mW against the recorded 164.0; 2% allowed), and ``levels``
  because the partition's report says FAIL. ``drc`` passed (0 markers in
  152 of 756 windows), and sign-off printed that nothing fails under the
  pending row M4.S.2.

Both ``record`` failures are figures that Release 1.1 moves on purpose; the
records are renewed from the release's build. The figures are listed below
beside Release 1.0's and ``clean_build_4``'s. Timing, drop and power rest on
the typical-only SRAM views and are estimates.

===================================  ==============  ==============  ==============  ==============
Figure                               1.0             clean_build_4   This build      1.1 target
===================================  ==============  ==============  ==============  ==============
Block power (TT, workload)           164.18 mW       161.21 mW       160.25 mW       155.8 mW
Top clock network                    7.09 mW         5.56 mW         5.64 mW
Top registers                        5.65 mW         5.40 mW         5.11 mW
Top combinational                    4.76 mW         4.74 mW         4.62 mW
Partition, each                      26.47 mW        26.18 mW        26.03 mW
Partition clock / registers / logic  1.50 / 1.85 /                   1.22 / 1.63 /
                                     2.39 mW                         2.45 mW
Top mean insertion, SS / TT / FF     484 / 358 /     446 / 330 /     464 / 342 /     400 at SS
                                     285 ps          263 ps          271 ps
Top skew over its registers          141.3 ps        152.3 ps        148.8 ps        100 ps
Port register from the mean          42.5 ps         39.3 ps         39.8 ps        45.5 ps
Top clock pin slew                   50.7 ps         45.6 ps         49.3 ps         60 ps
Partition insertion / skew                           236.6 / 62.7    246.6 / 46.3
Setup at SS, top                     +38.6 ps        +32.8 ps        +31.4 ps        +38.6 ps
Setup at SS, partition               +30.8 ps        +37.7 ps        +32.5 ps        +30.8 ps
Hold, top / partition                +2.7 / +3.1 ps  +2.6 / +6.0 ps  +2.9 / +3.2 ps
Drop, top / partition                2.09 / 0.56%    2.07 / 0.32%    2.06 / 0.29%    2.2 / 0.8%
Top cells placed                     44,494          43,171          43,195
Top registers                        8,801           8,695           8,695
Top synthesized cells                37,204          37,080          37,123
===================================  ==============  ==============  ==============  ==============

3. Flat Timing
==============

Setup +31.4 ps and hold +2.8 ps on every path. Three port groups leave
their budgets (``build/flat_early/summary.rst``):

=====  ===========  =====================  =========  ===========  ========
Mode   Instance     Group                  Check      Arrival      Budget
=====  ===========  =====================  =========  ===========  ========
both   u_sampler3   ``rst_n``              setup, SS  706.2 ps     680 ps
both   u_sampler3   ``scan_in*``           hold, FF   -16.0 ps     -10 ps
both   u_sampler1   ``feature_data*``      setup, SS  500.3 ps     500 ps
=====  ===========  =====================  =========  ===========  ========

The hold uncertainty on the partitions' clock pins cleared ``bank_*`` and
``sample_*`` of ``u_sampler3`` and ``scan_in*`` of ``u_sampler0``
(``clean_build_4``: 9.0 and 4.5 ps short). The ECO found the partitions'
leads at 41.1, 34.2, 30.3 and 25.5 ps against the aim of 50 ps and made
their clocks 6.5 to 20.5 ps earlier at SS; ``u_sampler3``'s ``rst_n`` then
arrives 26 ps after its budget, since the reset's arrival counts from the
partition's registers.

4. What the Changes Gave
========================

- The feature stage gates and the depth word gate lowered the partition's
  registers from 1.85 to 1.63 mW and the top's from 5.40 to 5.11 mW, and
  added logic (partition 2.39 to 2.45 mW): 0.96 mW of block power.
- Without the builder's delay buffers the top's mean insertion at sign-off
  rose from 446 to 464 ps and its clock network from 5.56 to 5.64 mW; the
  skew fell from 152.3 to 148.8 ps. The tree stage's estimate (505 ps, 147
  ps) had not shown the rise against ``clean_build_4``'s tree stage, which
  was not measured on the same placement.
- The partition's setup is +32.5 ps after the ECO took out six hold
  buffers; the top's is +31.4 ps, on internal projection paths repaired to
  the flow's margin of 20 ps.

5. M4.S.2 Windows
=================

``scripts/bank_pin_windows.tcl`` found 152 bank signal pins on M4 at the
height of a bank supply pin and within 0.1 um of it in the partition, which
fall in 100 of the top's 756 windows over the four instances.
``scripts/bank_pin_windows.py`` placed 151 of the 152 windows of this
build's top ``drc`` draw (one holds no cells); 136 lie between x = 150 and
400 um, 9 over the partitions' x ranges, and none is a target window. No
further ``--seed`` draw was run.

6. Not Done
============

No hand-off, ``--release`` run or further M4.S.2 draw was made on this
build, since it misses targets and its records are not renewed.

7. Own Checks
=============

The own checks ran inside ``make signoff`` (``make -k own-checks``), read in
its log. ``make`` ended at 03:02 with status 2, from the two sign-off
verdicts and flat timing.

- Flat timing: the three misses of section 3.
- Passed: scan shift of both levels (4 and 24 chains of 449 flops each),
  four-state (RTL, partition and top), Vt mix (SLVT 10.5% of 18,346 cells
  and 12.0% of 43,195, against 1.0's 10.8% and 12.1%), functional drivers
  (79,843 pins), both floorplan checks, bump feed points, pad markers (no
  M4.S.2 marker), ``check-feature-delay``.
