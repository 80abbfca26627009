=====================================================
Run clock_tree_2: Tree Settings and Power Levers
=====================================================

1. Placement
============

``clean_build_5`` is ``make -j2 signoff`` at ``8a74c13`` (the flow of
``clean_build_4``) from an empty build folder on a new machine. It was
stopped during the top's detailed route, once its placement and tree stage
had served the runs below; it has no sign-off. Its top tree stage read a
mean late insertion of 496.4 ps at SS on placement parasitics, 183.0 ps of
spread over the registers (min 459.0, max 642.0 ps), and 1,599 tree cells:
904 BUFx12 and 202 BUFx8 of the builder, 26 ``delaybuf`` cells, 453 balance
and slew cells of the flow and 14 partition feed buffers.

Each setting below is the top's tree stage (``flow/cts.tcl`` with the top's
hooks and repair) on that placement, with four threads. Insertion and
spread are the stage's clock report (late arrivals at the top's registers,
SS, placement parasitics). Clock power is OpenSTA's clock group at TT with
its default input activity, a measure for comparing the settings only.

2. Cause
========

The clock paths of four registers were read cell by cell (A):

- The port to the root buffer takes 130 ps, through two slew buffers (port
  at the south edge, root at the strip's centre).
- The builder builds one tree for its 107 clock gates, taken as macro sinks
  with their own trees' latency, and one for the 1,085 free registers
  (``clk_regs``), and delays each against the other with ``delaybuf``
  chains: two to six BUFx12 (50 to 180 ps) ahead of some gates, and four
  (95 ps) ahead of the register tree's root.
- Each gate's own tree has two or three levels (50 to 105 ps), also for 21
  registers, and gates whose registers the placer spread over up to 70 um
  take chains of slew buffers below the gate
  (``u_projection/lanes[1].gates[5]``: five BUFx8, 140 ps, to its latest
  register at 618.9 ps).
- The flow's balance then delays every branch to the latest one.

3. Results
==========

=====  ==============================================  =====  =====  ======  =====  =======  =======
Run    Setting beyond the flow of ``8a74c13``          Mean   Max    Spread  Bal.   clkbuf   Clock
                                                       (ps)   (ps)   (ps)    cells  BUFx12   (mW)
=====  ==============================================  =====  =====  ======  =====  =======  =======
A      none                                            496.4  642.0  183.0   315    904      12.2
B      tree buffers BUFx4 and BUFx8 (root BUFx12)      519.9  664.0  181.3   411    576      11.8
D      registers in clusters of 24 over 40 um          492.4  640.2  188.1   313    894      11.8
E      registers in clusters of 30 over 60 um          491.2  592.5  161.9   324    894      11.8
F      E, ``-tree_buf BUFx4``                          552.0  645.5  153.8   450    574      11.1
G      E, ``-tree_buf BUFx8``                          521.3  628.7  161.2   405    574      11.4
J      builder's ``delaybuf`` cells removed            487.8  559.4  112.7   507    904      12.4
I      J, and gates with registers over more than      487.5  549.2  104.6   1,582  1,245    15.8
       40 um split into copies near each group
K      J, and a BUFx16f at the clock port ahead of     573.9  745.5  244.8
       the builder's root
=====  ==============================================  =====  =====  ======  =====  =======  =======

Bal. cells are the cells of the flow's four balance rounds.

- Smaller tree buffers (B, F, G) save 3 to 9% of the clock group and add
  23 to 56 ps of insertion. None was taken, since the insertion target
  is 400 ps.
- Larger register clusters (D, E) take the leaf buffers from 202 to 98,
  and change the mean and the clock group by less than 2%.
- Without the ``delaybuf`` cells (J), the latest branch is a gate whose
  registers lie far apart (478 ps), and the spread falls from 183 to 113 ps.
  It costs 2% of the clock group in balance cells. J was taken for the
  top (``remove_delay_buffers``, ``flow/ocl_lifter/cts_post.tcl``,
  ``1009c7e``).
- Splitting spread gates (I: 66 gates split into 206 copies) left the
  latest branch at 489 ps. The top tree's own path to a gate reaches 316 ps
  before any gate. I took five times the balance cells and 30% more clock
  power, and was dropped.
- A strong buffer at the port (K), meant to replace the two slew buffers
  between the port and the root, made the builder add 63 ``delaybuf``
  cells and leave 129 sinks over 50 ps of slew before the flow's rounds;
  it was dropped.

4. Leakage
==========

A leakage recovery by threshold voltage (logic cells with setup slack
taking the next slower flavour, SLVT to LVT to RVT) was written and started
on the partition. It was dropped before any result, once OpenSTA's power
report at TT gave the cells' leakage. The report read the partition's
routed database of ``clean_build_5`` and the top's global route, at the
default activity; leakage does not depend on activity.

=================  ==========  ==========  ==========  ==========
Leakage at TT      Registers   Logic       Clock       Macros
=================  ==========  ==========  ==========  ==========
Partition          4.8 uW      21.5 uW     0.8 uW      1.03 mW
Top                23.4 uW     49.0 uW     5.0 uW      1.03 mW
=================  ==========  ==========  ==========  ==========

The cells of the block leak 0.19 mW together, 0.1% of its power. The
leakage in the power table of Release 1.0 (1.12 and 1.06 mW) is the
banks'. A flavour swap can save at most that 0.19 mW.

5. Not Checked
==============

These are tree-stage figures on placement parasitics of one placement, at
the RTL of ``8a74c13``. Sign-off's figures of J come from
``clean_build_6``. A tree of the project's own design (a trunk from the
port, short gate trees) was not built.
