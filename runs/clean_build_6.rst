==================================================
Run clean_build_6: Second Build of Release 1.1
==================================================

1. Run
======

``make -j2 signoff`` ran at commit ``1009c7e`` with an empty build folder,
in a checkout outside the project's own folder, from 22:04 to 00:31 (2 h
27 min), and stopped with status 2 in the top's ECO. Against
``clean_build_4`` it holds:

- the feature stage gates of the partition and the arbiter's depth word
  gate (``a8e05e2``, ``runs/feature_gates_1.rst``);
- the partition's released width fixed at 76.896 um and its setup repair
  margin at 25 ps, the top's ``rst_n`` port buffer as a BUFx12 and 20 ps of
  hold uncertainty on the partitions' clock pins in the top's repair
  (``eb938d0``);
- the top's tree without the builder's delay buffers (``1009c7e``,
  ``runs/clock_tree_2.rst``).

The top's first ECO attempt stopped after 25 min of detailed routing on a
pin without access point, as the flow foresees. The second was killed by the
kernel for memory 5 min in, at 24 GB: ``clean_build_7`` was routing its own
top beside it. The top therefore has no final database and no sign-off.

2. Partition
============

Sign-off of the partition was run on this build as soon as it was routed
(``signoff run signoff/ocl_sampler.toml --out build/early_sampler``). It
gave SIGNOFF FAIL with 27 checks passed. ``record`` failed on the wire
length, 115,807 um against the recorded 112,485 (2% allowed), which the
release renews. The figures are listed below. Timing, drop and power rest on
the typical-only SRAM views and are estimates.

===================================  ==============  ==============  ==============
Figure                               1.0             This build      1.1 target
===================================  ==============  ==============  ==============
Power (TT, workload)                 26.47 mW        26.03 mW
Clock / registers / logic            1.50 / 1.85 /   1.22 / 1.63 /
                                     2.39 mW         2.45 mW
Setup at SS                          +30.8 ps        +28.9 ps        +30.8 ps
Hold                                 +3.1 ps         +3.1 ps
Mean insertion at SS                                 246.6 ps
Skew                                                 46.3 ps
Drop                                 0.56%           0.29%           0.8%
Cells placed                         18,334          18,352
Die                                  76.896 x 131    76.896 x 131    unchanged
===================================  ==============  ==============  ==============

The worst setup paths run from ``feature_data`` to the stage 0 registers,
through three HB4 hold buffers that the earlier stages put there, with 56.5
ps of hold slack left at FF in both modes. ``0eae3fe`` lets the ECO take
out such buffers: on this build's routed partition (ECO, final stage and
views run again by hand, then sign-off) six came out, and sign-off read
setup +32.5 ps and hold +3.2 ps, with ``record`` again failing only on the
wire length (115,784 um).

3. Top
======

Figures before the ECO, on the flow's own estimates:

- Tree stage: mean late insertion 505.0 ps at SS on placement parasitics,
  spread over the registers 146.3 ps (``clean_build_5``'s tree stage, on
  the earlier RTL and placement: 496.4 and 183.0 ps); 23 delay buffers
  taken out.
- Global route: setup +20.2 ps (internal projection paths, at the repair
  margin of 20 ps), hold +9.0 ps, 43,248 cells, SLVT 11.9%.
- ECO, extracted: setup +22.8 ps, hold +0.8 ps. The partitions' leads
  read 22.9, 27.3, 27.3 and 17.4 ps against the aim of 50 ps; the ECO
  swapped their feed buffers to SLVT for leads of 42.5 to 48.0 ps.

4. Not Done
===========

No top sign-off, flat timing, own checks, hand-off or ``--release`` run
was made on this build. Its top figures stand only as estimates of the
flow's stages.
