===============================
Run sampler_cts_1: Clock Tree
===============================

1. Result
=========

The first clock tree of ``ocl_sampler`` clocked the feature banks up to
351 ps after the registers that launch their address and data, and hold
repair then needed 3,954 buffers. The bank clock pins had been taken off
their nets for the build, as is usual where the tree builder gives macros a
tree of their own. In this partition every bank is clocked through its own
gate, so the tree builder takes the gate, not the bank, as the macro sink.
With the bank pins off, each gate had no load, and the latency balancer
lined up the gate's input with the registers and added a chain of 13 delay
buffers on one branch.

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 20 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 421 sinks.
   [WARNING CTS-0041] Net "g_bank\[1\].u_bank.bank_clk" has 0 sinks. Skipping...
   Clock: g_bank[1].u_bank.u_ram/clk           late 631.7 (+351.3)  early 319.0 (+176.5) ps
   [INFO RSZ-0032] Inserted 3954 hold buffers.

The gate itself was a second fault. The wrapper's ``ICGx1`` drives the
25 fF bank clock pin at 263 ps of slew at SS, against the 60 ps that
sign-off allows at TT.

2. Fix
======

The bank pins now stay on their gates through the build, and every gate
that drives a bank is sized to ``ICGx4`` before it (``bank_gate_cell``). The
tree builder then balances the bank pin itself. Two other builds were judged
on the same placement and rejected: ``-no_insertion_delay`` with the pins
off spread the registers over 152 ps, and ``ICGx5`` gave two banks 30 ps
more latency than ``ICGx4`` for 11 ps less slew. The HB delay cells, which
the platform settings keep out of synthesis and repair, are freed for hold
repair only.

The figures before and after are listed below (SS late, FF early, placement
parasitics).

==============================  ==================  ==================
Figure                          Pins off, ICGx1     Pins on, ICGx4
==============================  ==================  ==================
Register insertion, SS mean     280.4 ps            278.3 ps
Register skew, SS               36.4 ps             36.9 ps
Banks against register mean     +43 to +351 ps      -5.8 to +9.7 ps
Worst clock pin slew, SS        263 ps              77 ps
Hold buffers                    3,954               664
WNS, hold after repair          +20.3, +8.7 ps      +29.1, +8.6 ps
Utilization                     56.7%               54.5%
==============================  ==================  ==================

3. Remaining Hold
=================

Most of the remaining hold buffers sit at the inputs. An input counts from
the register nearest the mean arrival with a minimum delay of 0, and hold
takes that register's early arrival against the capture register's late
one, with no common path credited. At SS that costs about 30 ps of derate
on a 300 ps tree before any skew, so every input needs a delay cell. The
banks' 50 ps hold time (55 ps with the SRAM derate) takes the rest.

4. Unchecked
============

The clock pin slew is read at SS with placement parasitics. The TT figure
that sign-off judges comes from the extracted layout.
