=================================
Run sampler_grt_1: Global Route
=================================

1. Result
=========

The first global route of ``ocl_sampler`` ended with 128 overflows on M2
and M4, all over the north row of feature banks between 123.7 and 127.1 um.

.. code-block:: text

   M2              189820         52759           27.79%             1 /  0 / 114
   M4              190923         19097           10.00%             1 /  0 / 14
   Total           791639        200567           25.34%             2 /  0 / 128
   [ERROR GRT-0116] Global routing finished with congestion.

Six nets made all of them. Each joins a driver on the inner side of the
north row (``load_slew1142`` at x = 14.4 um, ``g_bank[7].u_bank.write_reg``
at x = 28.7 um) to a load in a north pin channel. The banks block M1 to M4
and M5 runs north and south, so no layer of the partition crosses a bank.
The address and control pins lie at the top of each bank, and the north row
stood flush with the core edge, so the only way into its channels was up
from the band between the rows. The router did not find that detour.

2. Fix
======

The north row now stands 2.7 um below the core edge (``north_strip``). The
strip holds rows for cells and about 90 horizontal tracks on M2 and M4 over
the banks, and the band between the rows is 2.7 um shorter.

The figures before and after are listed below.

===========================  ==============  ==============
Figure                       Flush north     2.7 um strip
===========================  ==============  ==============
Overflow                     128             0
M2 usage                     27.8%           28.6%
Wire length                  144,923 um      140,227 um
Hold buffers at the tree     664             707
WNS after route repair       n/a             +21.5 ps
===========================  ==============  ==============
