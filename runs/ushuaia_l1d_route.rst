Top floorplan, clock tree and routing, runs 6 to 18
===================================================

These runs took the top from placement towards a routed layout. Run 5's
placement, at -742 ps and with a route estimate that overflowed by 1.8
million, was the starting point. All of them use views of a partition without
a clock tree, so the partitions' registers are taken as clocked at their pins,
and every timing figure is an estimate on typical-only SRAM models. No run has
reached detailed routing.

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

Three trims failed before this one. Feeding late leaves from one level higher
loaded the upper tree with their drivers and made them later still (trial 7,
1,013 ps at the worst leaf). The timer counts a partition as a register,
because its view has checks against its clock pin, so the partitions were
trimmed twice, once as a leaf of their net and once as a pin. And the delay
buffers for a partition pin first stood at the partition's origin, 200 um
from its clock pin, and made the pin 350 ps late. The pins are now left out of
the register leaves, and their buffers stand at the pin. A late leaf now loses
the nearest balancing buffer above it instead.

The copies of a gate share its enable, which then ran unbuffered across a
whole strip, and the first repair after the tree met -1,539 ps at a copy's
enable pin. The enables are now buffered right after the copies are placed,
with the clock nets held untouched, because the repair otherwise buffers the
clock port's net as a long wire ahead of the tree.

Run 8's tree, with run 8's 67 gates in 290 copies:

.. code-block:: text

   cts: built: slow top registers   17081    477.0   580.3   700.8 ps
   clock trim: round 1, 1748 leaves, target 617.1 ps, 313 early, 22 late, 3185 buffers, worst 102.1 ps off at clkbuf_leaf_46_clk_regs
   clock trim: round 6, 1748 leaves, target 617.1 ps, 14 early, 19 late, 3561 buffers, worst 102.1 ps off at clkbuf_leaf_46_clk_regs
   cts: trimmed: slow top registers   17081    581.2   618.0   723.0 ps
   cts: trimmed: slow both levels skew 141.8 ps (limit 100), insertion 723.0 ps (limit 600)
   cts: trimmed: fast both levels skew 123.2 ps (limit 100), insertion 505.2 ps (limit 600)

================================  ==========  ==========
Figure at SS                      Built       Trimmed
================================  ==========  ==========
top registers, min                477.0 ps    581.2 ps
top registers, mean               580.3 ps    618.0 ps
top registers, max                700.8 ps    723.0 ps
skew over both levels             223.3 ps    141.8 ps
trim buffers                      0           3,561
================================  ==========  ==========

The spread that is left comes from about twenty leaves of the ungated
registers' tree, which arrive up to 102 ps after the target with no balancing
buffer above them to take out, and from the spread of registers within one
leaf. The insertion is 120 ps over the limit at SS before the partition's own
tree is added. The tree needs a trunk that reaches the far ends of the
strips in fewer stages than the tree builder's, and fewer trim buffers. Those
that stand ahead of a clock gate toggle on every edge, also in idle, which
counts against the idle power target.

Global route of run 8
---------------------

Run 8's tree went on to global routing with CUGR, since FastRoute's overflow
passes take five to twenty minutes each at this size. It took an hour and
left the route congested:

.. code-block:: text

   Total wire overflow:   223849
   groute: slow both levels skew 935.2 ps (limit 100), insertion 1608.5 ps (limit 600)
   groute: setup worst slack -5110.1 ps, total -6352.4 ns at slow
   groute: hold worst slack -897.9 ps, total -387.3 ns at fast

With the congested route's wires, the spread over both levels grew from 138
to 935 ps and the insertion from 720 to 1,608 ps, against the tree stage's
placement estimate. Detailed routing was not started on it.

A floorplan for the top's real size, runs 9 to 18
-------------------------------------------------

The top's logic is about three times the plan's estimate, and run 8 showed
that the spine and the 10 um strips cannot carry its wiring. The strips along
the die edges are margins, not channels, so they were widened for the storage
that sits behind their ports. The spine and the row channels stay at 11.988
and 11.880 um.

The cells that belong in each strip were measured on run 8's placement by
collecting each group's flops with the logic that feeds them:

=====================================================  =========  ===========
Group                                                  Flops      Area (um2)
=====================================================  =========  ===========
west: ``u_input``, ``u_agen``, ``u_merge`` and the     7,102      5,547
result ports
east: ``u_link`` and the L2 ports                      5,527      3,198
north: ``u_ring`` and the ring ports                   68         70
all of the top's cells                                 17,134     14,338
=====================================================  =========  ===========

Run 8 grew the cell area by about a quarter from placement through the clock
tree and hold repair. At about 50% after that growth the west strip needs
18 um and the east strip 11 um, and the north strip stays at 10 um. The die
became 412.182 x 734.670 um.

Strip fences
~~~~~~~~~~~~

To keep that storage out of the spine, the placement stage fenced each group
into its strip for the global placement, as it already does for the select
loop. The fences held 4,346 um2 in the west strip and 2,558 um2 in the east
strip. Six placements with the groups held in their strips failed, each in a
different way:

======  ===============================================  ================================================
Run     Setting                                          Outcome
======  ===============================================  ================================================
9       fences over the whole strips, timing driven      wire length from 2.7 to 20.8 million um
10      the same, driven by wire length                  GPL-0305, divergence
11      fences on the outer 12 and 7 um, wire length     best state at overflow 0.249, then the
                                                         legalizer ran over 15 minutes without an end
12      run 11, the cells on partitions placed again     placed, estimate overflow 1,610,256
13, 14  timing driven, with and without issue fences     GPL-0307 at about iteration 310
15      the same with ``-max_phi_coef 1.03``             GPL-0307 at iteration 510, overflow 0.44
17      flops held FIRM in the strips, no fences         diverged at iteration 560 (HPWL 40 million um)
======  ===============================================  ================================================

Run 9 showed the first fault. Timing-driven placement buffers long nets inside
its loop, and the buffers join no fence, so the strip groups' nets were pulled
apart:

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 3179.431 um^2 (+87.76%)
   [INFO GPL-0101]    Iter: 399, overflow: 0.194, keep resizer changes at: 1, HPWL: 20780706769

Run 10 placed by wire length alone and diverged, because the cells that start
inside a fence but belong to none had no free site within 180 um:

.. code-block:: text

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

Run 11 left a band along the partitions free for those cells. The placer fell
back to its best state, at an overflow of 0.249, and the repair then put
20,757 of its 34,631 buffers on the partitions, along the routes of nets that
cross them. They were farther from a free site than the legalizer searches,
and it spent over 15 minutes in ``ripUpAndReplace`` before it was stopped. Run
12 took those cells up and placed them again incrementally. That placed the
design, but a repaired net's buffers no longer followed its route. The wire
length went from 2.8 to 5.0 million um, setup at placement fell to -10.0 ns,
and the first pass of global routing overflowed by 1,610,256:

.. code-block:: text

   M3             1282476       1406040          109.63%             1 / 148 / 550517
   M6             3132061       2367725           75.60%            12 /  1 / 491797
   Total         13258478       9147236           68.99%            61 / 217 / 1610256

Runs 13 to 15 went back to timing-driven placement, so that the buffers are
placed with the cells, and diverged each time once the overflow fell to about
0.45:

.. code-block:: text

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

Leaving out the issue registers' fences and slowing the growth of the density
penalty did not change that. Run 17 replaced the fences by holding the groups'
flops FIRM in the outer part of their strips, in the order of their height in
a rough first placement, and diverged in the same way. The cause has not been
proven. The likely one is the logic between a strip and the spine: a cell that
connects to both is drawn onto the straight line between them, which runs
over a partition, and the density force has to push it up to 90 um to a free
site. With the groups held in the strips thousands of such cells exist.
Without the groups they are few, and the placer converges as in run 8.

Run 16: wide strips without groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 16 placed the new netlist as run 8 was placed, with the strips at 17.982
and 11.016 um and the select loop and issue fences only. It converged at
iteration 379 and legalized normally. The placer uses the wider strips little,
and the spine stays the fullest region:

=========================  ===========  ===========  ===========
Region                     Area (um2)   Cells (um2)  Density
=========================  ===========  ===========  ===========
west strip                 12,992       2,745        21%
east strip                 7,959        1,400        18%
north strip                3,227        453          14%
spine                      8,662        4,543        52%
row channels               13,229       5,221        39%
=========================  ===========  ===========  ===========

The placement picture (``doc/images/ushuaia_l1d_place.png``) shows the spine
and the row channels filled over their whole length, the east strip used
mainly in its southern half beside the fill pins, and the west strip used in
a band along the partitions. Its first pass of global routing:

.. code-block:: text

   M3             1282476       1068086           83.28%             1 / 77 / 435590
   M5              949792        473993           49.90%             1 / 31 / 104902
   M7             5338846       1312996           24.59%             1 / 36 / 145856
   Total         13257646       4523505           34.12%            36 / 149 / 802519

============================  ===========  ===========
Figure                        Run 8        Run 16
============================  ===========  ===========
die                           403 x 735    412 x 735
standard cells after placing  87,358       84,610
overflow, one pass            902,166      802,519
M3 overflow                   484,412      435,590
worst vertical overflow       144          149
setup WNS on ``clk`` at SS    -819 ps      -695 ps
select loop                   \-           -93 ps
trip from the banks           \-           -74 ps
============================  ===========  ===========

The report's entries put 43% of the congestion vertically in the spine and 29%
vertically over the partitions next to it, and the west strip's share fell
from 9% to 2%. Widening the strips therefore relieved only the strips. The
spine's vertical wiring is what overflows, and it belongs to the logic that
the placer keeps there or in the channels. Of the merge's flops (1,803 um2),
1,620 um2 stand in the spine and the channels and only 79 um2 in the west
strip, and of the link's (2,011 um2) half stand in the channels. The flops
that the plan puts beside the ports are drawn to the partitions' pins instead,
and the strips' extra width stays empty.

Run 16's clock tree
~~~~~~~~~~~~~~~~~~~

Run 8's clock stage took about 1.5 hours. On run 16 the steps were timed from
the log. Copying the gates, buffering their enables and building the tree took
three minutes, and one measurement of the 1,658 leaves one more. The setup
repair after the tree then ran 620 iterations in eight minutes with the worst
path unchanged, at a clock gate's enable in the merge:

.. code-block:: text

        619+ |       0 |     252 |        0 |      0 |     8 |    +0.0% | -1158.287 |  -419170.1 |  -795864.1 |   3440 | u_merge.g_hold\[1\].u_hold_gate.u_icg_8/EN

Two steps did not pay for themselves and were cut. The setup repair is capped
at 100 iterations (``CTS_SETUP_ITERATIONS``), and the trim is off
(``CLOCK_TRIM_ROUNDS`` = 0). In run 8 the trim's six rounds added 3,561
buffers, each round a full timing update and an ``insert_buffer`` for every
early leaf, and left the spread at 142 ps, still over the limit. The stage now
takes 14.5 minutes:

.. code-block:: text

   cts: repaired: slow both levels skew 278.8 ps (limit 100), insertion 726.1 ps (limit 600)
   cts: repaired: fast both levels skew 202.2 ps (limit 100), insertion 510.9 ps (limit 600)
   cts: setup worst slack -936.5 ps, total -771.5 ns at slow
   cts: hold worst slack -134.9 ps, total -50.1 ns at fast
   real	14m32.050s

=================================  ==============  ==============
Figure                             Run 8           Run 16
=================================  ==============  ==============
stage time                         about 1.5 h     14.5 min
trim buffers                       3,561           0
spread over both levels, SS        137.9 ps        278.8 ps
insertion, SS                      719.8 ps        726.1 ps
hold buffers                       16,415          9,938
setup WNS, TNS at SS               -670 ps, -804   -937 ps, -772
hold WNS at FF                     -126 ps         -135 ps
=================================  ==============  ==============

Without the trim the spread doubles, and neither version meets the 100 ps
limit. Every worst endpoint that the hold repair printed was a scan input,
where a chain passes between flops on different leaves. The last one, in the
front stages, the repair reports that it cannot fix within the margin
(RSZ-0064). The timing at this stage is a first pass with placement
parasitics.

Run 16's global route
~~~~~~~~~~~~~~~~~~~~~

Run 16 went on to global routing with CUGR, as run 8 did, so that the two
compare. The stage stopped at its overflow limit, as it should:

.. code-block:: text

   Nets with overflow: 51580.        (after pattern routing with detours; run 8 58,671)
   Total wire overflow:   211390
   groute: total overflow 211390, limit 0
   Error: groute.tcl, 43 groute: global routing overflows by 211390, see .../groute_congestion.rpt

=============================  ==============  ==============
Figure                         Run 8           Run 16
=============================  ==============  ==============
wire overflow                  223,849         211,390
nets with overflow             69,314          63,026
wire length (router units)     107,616,459     100,439,354
vias                           1,453,711       1,321,303
stage time                     about 1 h       14.6 min
=============================  ==============  ==============

CUGR writes no congestion report, and the stage keeps its database as
``groute_congested.odb``. The wider strips took 6% off the overflow and 7% off
the wire length. The overflow is still about two thirds of the first pass's
estimate, so the floorplan is not routable, and detailed routing was not
started.

Run 18: narrow supply stacks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rails in the top's regions reach the M9 straps through stacked vias at
every crossing. Read from the power grid's database, each stack in the spine
was as wide as the strap on every layer from M2 to M8, and one stood every
0.54 um along each strap:

.. code-block:: text

   M2-M3 dx=1.51 dy=0.028 : 37
   M4-M5 dx=1.528 dy=0.046 : 37
   M6-M7 dx=1.536 dy=0.054 : 37

No vertical wire can pass under such a column on M3, M5 or M7, and the spine
has one VDD and one VSS strap, so 3 of its 12 um were closed to vertical
wiring. The stacks now keep two columns of cuts (``add_pdn_connect
-max_columns``), 0.14 to 0.17 um wide. Run 18 repeated run 16 from the power
grid on. Its placement is the same (2,428,592 um of wire after legalization
in both), and the first pass of global routing changed as follows:

.. code-block:: text

   M3             1708230       1050391           61.49%             1 / 56 / 282966
   M5             1264744        530626           41.96%             1 / 29 / 103692
   Total         14248643       4506598           31.63%            36 / 115 / 621776

=============================  ==============  ==============
Figure, first pass             Run 16          Run 18
=============================  ==============  ==============
M3 capacity                    1,282,476       1,708,230
M5 capacity                    949,792         1,264,744
M3 overflow                    435,590         282,966
total overflow                 802,519         621,776
=============================  ==============  ==============

The clock stage gave the same tree and repair as on run 16, and CUGR then
left less overflow:

.. code-block:: text

   Nets with overflow: 44559.        (after pattern routing with detours; run 16 51,580)
   Total wire overflow:   177302
   groute: total overflow 177302, limit 0

=============================  ==============  ==============  ==============
Figure                         Run 8           Run 16          Run 18
=============================  ==============  ==============  ==============
wire overflow                  223,849         211,390         177,302
nets with overflow             69,314          63,026          60,457
vias                           1,453,711       1,321,303       1,284,578
setup WNS, TNS after the tree  -670, -804.1    -937, -771.5    -937, -775.8
hold WNS after the tree        -126.4          -134.9          -134.9
=============================  ==============  ==============  ==============

The narrow stacks took 16% off the global route's overflow. The drop through
them has not been measured, because the ir check needs a routed top.

Where this leaves the top
~~~~~~~~~~~~~~~~~~~~~~~~~

The spine carries the vertical wiring between the select loop at its middle
and the issue registers, merge rows and acknowledge captures beside every
row, for the partitions on both sides. Its 12 um hold about 580 vertical
tracks after the router's derating, and run 16's first pass put 43% of the
congestion report's entries there and 29% over the partitions' pin edges
next to it, where the overflow climbs to M7. Wider strips cannot change that,
the placer would not hold the storage in them, and the narrow supply stacks
recovered only part of it. A routable top needs less
wiring along the spine: a select loop that does not drive all four rows from
one place, request registers that move into the partitions, the select loop
in a wider region such as a grown north strip, or a spine wider than the
12 um that the requirements allow. Each is an architecture change and needs
the plan's review first.

Not run: detailed routing, antenna repair on a detailed route, fill, the final
database, GDS, the views of a routed top and the full sign-off run, because
no global route has been free of overflow.

Causes of the overflow, runs 19 and 20
--------------------------------------

Run 19 repeated run 18's scripts on the partition's current outline of
182.952 x 170.100 um. The same floorplan code then gives a die of
406.890 x 726.570 um with an 11.988 um spine and 11.340 um row channels. The
run placed 84,250 cells, the tree and its 10,199 hold buffers brought them to
104,906, and CUGR left about as much as in run 18:

.. code-block:: text

   Stage 3: Maze routing on sparsified graph.
   Nets with overflow: 57969.
   Total wire overflow:   166151
   Bottleneck:            (3, 378, 626)

The overflow was then traced in three sources: the first pass of global
routing at placement, with its per-layer table and congestion report, the
route guides that CUGR leaves in the database, and the track grid and supply
shapes of the database itself. CUGR writes no congestion report, but its
guides are one gcell wide, so their count on each gcell edge is the route's
demand there. Counted against the tracks of each gcell after the adjustments,
they give an approximate map of the overflow. It sums to 213,858 where CUGR
reports 166,151, since it takes a plain track count as each gcell's capacity,
so only its shares are used below.

Where the overflow stands
~~~~~~~~~~~~~~~~~~~~~~~~~

The first pass at placement put 38% of the overflow in its report vertically
in the spine and 27% vertically within 10 um of it over the partitions, as
run 16 did. CUGR moves most of that vertical excess onto M7 over the
partitions. Its guides use 66%, 66% and 75% of the spine's M3, M5 and M7
tracks on average, and 58% of M7 in the 10 um over each partition's pin edge.
The overflow that it leaves lies mostly in the row channels:

==============================  =============
Region and layer                Share, run 19
==============================  =============
row channels, M4                39%
row channels, M6                16%
spine, M3, M4 and M6            18%
over the partitions, M6 and M7  11%
north strip, M4 and M6          6%
other                           10%
==============================  =============

Along the whole length of every channel the demand on M4 and on M6 equals
their capacity after the adjustments, 8 wires in each gcell row, and within
60 um of the spine it rises to 12 to 16 on M4. The router's bottleneck, gcell
(378, 626) on M4, is the mouth of the middle channel east of the spine, beside
the select loop. The channels hold 6,009 um2 of cells after the tree, a density
of 48%. Among them are flops that the plan puts in the strips: 1,160 of the
fill queue's 3,156, 605 of the request queue's 640, 1,298 of the merge's 2,136
hold slot flops and 208 of the 256 ``issue_wdata`` flops. Their wiring runs
along the channel. The spine's horizontal M6 is as full as the channels',
since every wire that leaves the spine for M7 over a partition crosses it.

Supply stacks over the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stack from an M8 strap down to a partition's M5 strap had 20 rows of
cuts, as tall as the 1.6 um strap, with a 0.054 x 1.574 um pad on M6. Read from
the grid, the stacks crossed 7,072 of the 21,256 M6 tracks over the partitions
(33.3%), with a stack every 5.4 um along each of those tracks, and 1,088 of the
22,864 M7 tracks (4.8%). M6 is the only horizontal layer that the top has over
a partition. In the first pass's report, the gcell columns at the straps had a
horizontal capacity of 1.4 to 2.9 against 4 to 7 in the columns between them,
so the straps stood as walls every 5.4 um for the wires that leave the spine
for M7. The share on M7 is too small to matter.

The stacks now keep four rows of cuts (``PARTITION_STACK_ROWS``), which leaves
a 0.054 x 0.294 um pad on M6, and the power grid stage reports the share:

.. code-block:: text

   pdn: the stacks cross 1632 of 21256 M6 tracks over the partitions, 7.7%
   pdn: the stacks cross 1088 of 22864 M7 tracks over the partitions, 4.8%

On run 19's tree, with the grid rebuilt and CUGR run without the pin access
step in both cases, the change took 5% off the overflow:

=============================  ===========  ===========
Figure, run 19's tree          20 rows      4 rows
=============================  ===========  ===========
M6 tracks crossed              33.3%        7.7%
nets with overflow             57,750       57,099
wire overflow                  162,401      154,078
=============================  ===========  ===========

Four cuts in each of V5, V6 and V7 instead of twenty put about 7 ohm in
series with each stack. A partition has 578 stacks on each rail, so at the
macros' 26 mW and as much again for the cells a stack carries about 0.1 mA,
and the added drop is about 0.7 mV, 0.1% of the supply. That is an estimate.
The drop has not been measured, because the ir check needs a routed top.

Settings and suspects that were checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimate at placement used the platform's flat 0.25 on every layer, while
the route takes 0.05 on M6 and M7, so it counted 6 wires a gcell on M7 over
the partitions where the route counts 8. Both stages now read
``ROUTE_LAYER_ADJUSTMENT``, so estimates from run 20 on do not compare with
earlier ones (run 19 635,364, run 20 460,704). The adjustments themselves were
left as they were. Their shares on M2 to M4 stand for pin access in the spine
and the strips, which only a detailed route can measure.

The repair buffers add little wire. The 8,222 nets that repair buffered hold
20,732 buffers, and their segments span 1.167 million um vertically against
1.060 million um for the same nets unbuffered, 10% more. They matter because
each buffer stands in the spine or a channel and ties the route to it.

The partitions' pin edges are no worse than the spine beside them. The gcell
columns that hold the pins carry the same demand as their neighbours, since
every request pin faces the same net on the partner partition and every
result pin faces its partner in the row's OR.

CUGR leaves M2 almost unused. Its guides hold 1.4 mm of M2 against 570 mm of
M3 and 497 mm of M4, while FastRoute's first pass puts 392,800 of its 4.5
million units of demand on M2. In the channels M2 is about a third of the
horizontal tracks. The cause inside the router has not been found.

A denser select loop fence failed. At a density of 0.55 instead of 0.35 the
fence is 195 um tall instead of 307 um and leaves more of the spine to the
merge and the issue registers, but 22 repair buffers (``wire*``) then found no
site near the spine:

.. code-block:: text

   Total Placement Failures:         22
   [ERROR DPL-0036] Detailed placement failed.

The fence stays at 0.35.

Keeping logic out of the channels failed too. Fixed spacer cells over 60% of
every channel row, removed after the global placement, should have sent the
channels' storage to the strips, as the plan has it. The cells in the channels
fell from 4,986 to 2,049 um2, the west strip's rose from 2,687 to 4,764 um2
and the spine's from 4,319 to 5,477 um2, and repair added 8,400 cells for the
longer wires:

=================================  ==============  ==============
Figure at placement                Run 20          Channels held
=================================  ==============  ==============
standard cells                     84,250          92,694
setup WNS on ``clk``               -682.5 ps       -983.8 ps
setup TNS                          -497 ns         -1,763 ns
first pass, M3 demand              901,628         1,387,692
first pass, overflow               460,704         841,675
=================================  ==============  ==============

The wires that the channels carried horizontally became vertical wires in the
spine and the strips, and M3 overflowed three times as much. The channels'
logic sits between the spine and the strips, so placement alone cannot take it
out of the channels.

Run 20
~~~~~~

Run 20 ran the whole flow with the four-row stacks, the estimate's new
adjustments and CUGR as the stage's engine (``ROUTE_ENGINE``). Its placement
and tree are those of run 19, cell for cell, because neither stage reads the
stacks.

.. code-block:: text

   Nets with overflow: 57030.
   Total wire overflow:   156398
   groute: total overflow 156398, limit 0

=================================  ==============  ==============
Figure                             Run 19          Run 20
=================================  ==============  ==============
M6 tracks crossed by stacks        33.3%           7.7%
first pass at placement            635,364         460,704
standard cells after the tree      104,906         104,906
setup WNS, TNS after the tree      -1,061, -824.6  -1,061, -824.6
hold WNS after the tree            -219.6          -219.6
CUGR nets with overflow            57,969          57,030
CUGR wire overflow                 166,151         156,398
vias                               1,283,471       1,276,667
=================================  ==============  ==============

The first pass at placement is not comparable across the two runs, since its
adjustments changed. Timing after the global route was not reported, because
the stage stops at its overflow limit before the repairs.

Where this leaves the top
~~~~~~~~~~~~~~~~~~~~~~~~~

The stacks were the one cause that a setting could remove, and they were
worth 6%. What is left is wiring that the floorplan has no tracks for. Near
the spine the channels' M4 carries 1.5 to 2 times its capacity and the spine's
M3 and M6 are full, because the top's logic, about 17,000 flops, is
three times the plan's estimate and stands in the spine and the channels
beside the partitions' pins. Neither a denser select loop fence nor channels
held free changed that. The remaining cures change the architecture and need
the plan's review first: storage that leaves the spine and the channels (the
fill queue, the request queue and the merge's hold slots as register-file
macros in the strips), a select loop that moves into a grown north strip, or
fewer bits crossing between the levels.

Not run: detailed routing and everything after it, the ir check on the
four-row stacks, and a per-layer table from CUGR, which prints none.

Congestion on the revised floorplan, runs 29 to 33
==================================================

Runs 29 to 33 place the top on the revised floorplan
(``ushuaia_l1d_placement.rst``). Each place stage ends with a congestion
estimate, one FastRoute pass without its overflow passes and with the global
route's layer adjustments, and writes the route guides. The overflow by region
below was counted from those guides outside the flow. Each layer's guides are
counted on every gcell (0.57 um) against the gcell's tracks after the
adjustments, with no track on M2 to M5 over a partition. That count ignores
the supply stacks and the pin shapes, so it sums to more than the router's own
figure, and only its shares are used. Run 33's estimate, 751,176, is left out
of the tables, since its settings were not kept.

The estimate's own table, by layer:

=====  ==========  ==========  ==========
Layer  Run 29      Run 31      Run 32
=====  ==========  ==========  ==========
M2     13,596      45,263      47,825
M3     312,588     816,452     252,071
M4     27,029      63,597      54,902
M5     84,173      200,380     79,748
M6     77,031      209,472     210,076
M7     59,462      138,261     87,547
total  573,879     1,473,425   732,169
=====  ==========  ==========  ==========

The count from the guides, by region:

=================  ==========  ==========  ==========
Region             Run 29      Run 31      Run 32
=================  ==========  ==========  ==========
west region        80%         80%         47%
east strip         0%          2%          17%
channels           4%          6%          14%
over partitions    13%         6%          14%
spine              3%          6%          8%
count in all       879,091     2,223,455   1,035,186
=================  ==========  ==========  ==========

In run 29 the west region held four fifths of the overflow, most of it on M3.
This is the cut demand of ``ushuaia_l1d_placement.rst`` as the router sees it.
The region's vertical tracks carry the rows' result data and the front stages'
wide transfers, and the first pass puts little of it on M7 over the west
column. Run 31's RTL doubled the result wires that reach the middle, and its
stretched link added crossings, so the region's count grew to 1.78 million.
Run 32's compact link took more than half of it away, and the overflow then
spread out. Mapped over the die, with the overflow summed over the layers, run
32's count shows the west region hot at the capture fences of rows 0 to 2 and
at the middle, where the captures' data meets the merge. The spine is hot at
row 1, the east strip along the link's fence, whose 2,904 um2 at 55% fill
most of its tracks, and the row channels near the spine on M4 and M6. Over
the partitions the count lies at their pin edges, where the pins' access
shapes stand.

M6, the only horizontal layer over the partitions, is not full there: the
stacks take 7.7% of its tracks and the first pass used at most 36% of the rest
(``doc/floorplan.rst``, M6 over the partitions). Its overflow of about 210,000
in runs 31 and 32 lies in the row channels and at the edges of the spine,
where the east column's wires and the L2 buses turn between M6 and the
vertical layers.

CUGR, the global router of the top's route stage, was run on run 32's
placement in a session of its own, without the clock tree (the clock nets are
above the fan-out limit and left out) and with the route's layer adjustments.
It took 11 minutes:

.. code-block:: text

   Nets with overflow: 82844.
   Total wire overflow:   197730
   Bottleneck:            (3, 774, 371)
   [INFO GRT-0018] Total wirelength: 6161760 um

CUGR prints no table by layer. Its guides, counted in the same way, put 52%
of the overflow in the west region, 20% in the row channels, 16% in the east
strip, 6% in the spine and 6% over the partitions, and by layer 39% on M3,
35% on M4 and 16% on M6. Its guides are wider than the wires, so the count
overstates it more than for FastRoute. The bottleneck is M4 at gcell
(774, 371), in the east strip at the mouth of the channel between rows 2 and
3, where the link's wires turn west. Compared with the first pass, CUGR moved
vertical wires of the west region onto M7 over the west column and the
crossings into the row channels' M4, which now overflow along their length.

What was not run: the top's clock tree and its global route stage on these
placements, since the route is far from zero overflow, and detailed routing. The cause of the vertical overflow in the west region is the merge's
eight-capture OR at the middle (``ushuaia_l1d_placement.rst``), which the RTL
must change before the region can be routed at its width.

Congestion of the issue-stage placements, runs 35 to 42
=======================================================

Runs 36 onward give only the congestion estimate of their place stage, one
FastRoute pass with the route's layer adjustments and no overflow passes. The
table splits it by region from the guides, counted per 0.57 um gcell against
each layer's adjusted capacity, which sums higher than the router's own
total. It is approximate and serves only to compare the runs.

=====  ==========  ===========  ===========  ===========  ========  ========  ========
Run    Estimate    West region  of it M3     Over the     East      Spine     Row
                                             partitions   strip               channels
=====  ==========  ===========  ===========  ===========  ========  ========  ========
35     1,103,836   1,249,898    835,836      153,811      178,899   69,254    77,279
36     1,267,471   1,344,646    878,300      209,799      62,113    48,762    27,282
37     1,111,909   1,182,599    779,504      201,691      52,586    48,995    31,586
38     1,534,376   1,369,460    901,547      356,622      85,678    98,756    45,943
40     3,627,515   \-           \-           \-           \-        \-        \-
41     3,718,360   \-           \-           \-           \-        \-        \-
42     898,579     786,043      469,040      245,779      84,210    106,724   63,485
=====  ==========  ===========  ===========  ===========  ========  ========  ========

Most of the overflow lies in the west region, most of that on M3, and it
follows the cut demand of ``ushuaia_l1d_placement.rst``. Run 42 has the
lowest estimate of all the top's placements on the revised floorplan. Over
the partitions the overflow sits on M4 at their pin edges, where PT's port
registers and the row copies added wires from run 38 on.

CUGR on run 42
--------------

CUGR ran on run 42's placed database in a session of its own, with the
route's layer adjustments, four threads and the clock nets left out, since
they have no tree yet. It took 10 minutes.

.. code-block:: text

   Nets with overflow: 96910.
   Total wire overflow:   512309
   Bottleneck:            (2, 105, 489)
   [INFO GRT-0018] Total wirelength: 7459726 um

Run 32's placement had left 197,730. The bottleneck is M3 at about x = 60 um,
y = 279 um, in the column of row 2's fences beside the bottom of the merge.
Its guides, counted as above, put 58% of the overflow in the west region
(M3 402,831 and M4 342,815), 16% in the row channels (mostly M4), 12% over
the partitions (M6 100,100), 8% in the spine and 7% in the east strip. CUGR
moves the west region's vertical excess from M3 onto the horizontal layers
and the row channels, which then overflow along their length.

What was not run: the top's clock tree and its global route stage, since
neither the cut demand nor the overflow is near its limit, and detailed
routing.
