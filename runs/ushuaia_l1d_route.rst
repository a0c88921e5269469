Top clock tree and routing, runs 6 to 8
=======================================

These runs took the top from placement towards a routed layout. Run 5's
placement, at -742 ps and with a route estimate that overflowed by 1.8
million, was the starting point. All of them use views of a partition without
a clock tree, so the partitions' registers are taken as clocked at their pins,
and every timing figure is an estimate on typical-only SRAM models.

Congestion in the spine
-----------------------

Run 5's single pass of global routing ended with these lines:

.. code-block:: text

   M3              935374       1942908          207.71%             1 / 160 / 1416574
   M5              694936        515654           74.20%             1 / 28 / 187827
   Total         11449913       4760889           41.58%            36 / 225 / 1812820

Three quarters of the reported overflow was vertical and in the spine, with
its peak between the middle rows. The nets that lie within the spine and span
more than 20 um add up to 1.18 million um, which is about 1,680 vertical
tracks over the spine's height. The spine's 12 um hold 770 tracks on M3, M5
and M7, and about 580 after the router's derating. Of those nets, 659,000 um
are the chains that repair had put into long nets, and most of the rest are
the select loop's own logic, spread over 450 um of spine. Over the partitions
only M6 and M7 are free, and the router reaches them only by detours that it
finds in its overflow passes.

Those passes do not scale to this top. With 30 passes requested, each took
five to ten minutes, and the run was stopped after five. CUGR finished in six
minutes with 610,088 of wire overflow and 4.5 million um of wire, so it had
moved nets over the partitions but left the spine full.

Two changes followed. The row channels went from 5.94 to 10.26 um, the
widest that the 2.16 um origin grid allows under the 12 um limit, so that the
spine's logic can spread into the channels where they cross it. The select
loop registers, the credit counters and the logic feeding them are fenced
into one block of the spine at the middle channel, and each pair's issue
registers into a short block beside its row's request pins. The fences shape
only the global placement and are lifted before legalization.

The first fenced placement, on run 5's netlist, stopped in legalization:

.. code-block:: text

   [INFO GPL-1004] Minimum Feasible Density        0.8200 (cell_area / free_area)
   Total Placement Failures:       1183
   Error: place.tcl, 207 DPL-0036

Timing-driven placement had grown the fenced cells from 515 to 842 um2, and
the repair buffers, which join no fence, could not stand in it. The fences are
now sized at 35% density and removed after global placement.

Run 6 placed the new RTL (67,372 synthesized cells, 16,898 flops) on this
floorplan and stopped at the scan check, because fifteen chains for the main
clock's 16,847 flops are 1,123 long. The flow's limit was raised to 1,150 and
the chain length is an open point.

Run 7's single pass:

.. code-block:: text

   M3             1004567       1052280          104.75%             1 / 75 / 510068
   M5              741895        435840           58.75%             1 / 38 / 110392
   Total         11987891       4453323           37.15%            43 / 139 / 860979

==============================  ===========  ===========
Figure                          Run 5        Run 7
==============================  ===========  ===========
total overflow, one pass        1,812,820    860,979
M3 usage                        207.7%       104.8%
worst vertical overflow         160          75
placed standard cells           80,518       84,650
setup WNS on ``clk`` at SS      -742 ps      -617 ps
select loop                     -373 ps      -24 ps
trip to the banks               +76 ps       -89 ps
trip from the banks             -134 ps      -248 ps
==============================  ===========  ===========

The RTL changed between the two runs, so the timing rows mix both effects.
Run 7 was placed around a partition outline of 196.128 x 162.540 um that the
partition's flow had at that moment, which made the die 424.224 x 693.090 um,
an aspect of 1.63. With the partition's current outline of 185.598 x 171.720 um
the same floorplan gives about 1.8.

Clock tree
----------

The stock tree builder, on run 5's placement, clocked the main clock's
registers between 203 and 1,143 ps at SS. The clock gates enable whole stages
across all sixteen lanes, so each gate's registers lie along a whole strip or
the spine. Each gate is now copied once for every 90 um band of a region and
placed among that band's registers, 228 copies for run 5's 63 gates. The
trials below were all built on run 5's placement with these copies.

=====  ==============================================  ====================  =========
Trial  Setting                                         SS min, mean, max     Skew (ps)
=====  ==============================================  ====================  =========
1      LVT buffers, wires estimated on M5              671, 779, 908         236
2      wires estimated on M7, obstruction aware        595, 689, 772         177
3      and SLVT buffers                                538, 626, 720         182
4      and a buffer every 150 um                       434, 526, 676         242
5      and one tree for gates and registers            259, 461, 569         310
=====  ==============================================  ====================  =========

Trial 4 is kept. Its gated groups lie between 434 and 585 ps, and the
registers on the ungated tree between 500 and 676 ps. After it, every leaf net
and every partition pin is measured at SS, and each early one gets delay
buffers ahead of its driver until it lies within 10 ps of the 98th percentile
of the leaves. A partition pin's target lies the partition's mean register
latency earlier.

Two trims failed before this one. Feeding late leaves from one level higher
loaded the upper tree with their drivers and made them later still (trial 7,
1,013 ps at the worst leaf). The delay buffers for a partition pin first stood
at the partition's origin, 200 um from its clock pin, and made the pin 350 ps
late. They now stand at the pin.
