=====================================
Run sampler_signoff_1: Partition Run
=====================================

1. Verdict
==========

Two whole sign-off runs of ``ocl_sampler`` were made on the database of
``sampler_route_2``. In the first, the top bench's gap case failed on the
RTL, on both netlists and in the coverage and mutant runs alike, while the
top's RTL was being changed. The second run, with ``--record``, came after
that change and wrote ``runs/signoff.csv``. Every check but one passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: bank_write[7]
   SIGNOFF FAIL ocl_sampler (not signed off): 26 passed; failed: electrical

2. Figures
==========

The main figures of the run are listed below.

=============================  ==================  ==================
Figure                         Value               Limit
=============================  ==================  ==================
Setup slack, SS                +35.0 ps            0
Hold slack, FF                 +5.4 ps             0
Clock latency, skew            268 ps, 38 ps       none
Port register skew             13 ps               30 ps
Clock pin slew, TT             22 ps               60 ps
Static IR drop                 0.68%               0.8%
Power, workload                26.3 mW             none
Of which banks                 20.6 mW             none
Router and judged DRC markers  0                   0
Utilization                    55.0%               52% planned
Placed cells                   18,250              46,000
=============================  ==================  ==================

The bank clock pins, which sign-off's slew figure may leave out, read 48 ps
at TT in the flow's own session on the routed database. Paths through the
feature banks are estimates, since the banks have only a typical view, and the IR drop counts the banks at their Liberty power and
the specification's 1.5 mW each.

3. Open
=======

``bank_write[7]`` reaches an ``AND2x2`` directly. Every other input has a
repair or hold buffer, which is why the placement stage never needed a
port buffer before. An ECO round that inserted one stopped with a Tcl error
after its incremental route, and was dropped from the flow. The buffer
belongs in the placement stage (``buffer_ports``), which rebuilds the
partition from there.
