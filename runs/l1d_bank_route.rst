Partition clock tree and routing, runs C to E
=============================================

The partition was taken from its placement through the clock tree to global
routing on three databases. No run reached detailed routing, because global
routing overflowed every time, and the partition therefore has no GDS, no
routed views and no sign-off of its layout yet. This record gives the clock
tree that the flow now builds, the floorplans that were routed, and where the
overflow lies.

The stages after placement are ``cts``, ``groute``, ``droute`` and ``final``
in ``flow/l1d_bank/``, with their settings in ``flow/l1d_bank/route.mk``.
Run C is the placement of the old data path, with one write bus to all eight
macros. Runs D and E are placements of the current one, in which each sector
has its own merge and write bus. Timing below is at SS with placement or
global route parasitics and hold at FF, both with OCV and uncertainty, and
all of it rests on the SRAMs' typical-only views.

Clock tree
----------

The first tree, on run C, left the SRAM clock pins off the net while the tree
was built and hung each macro on the nearest leaf of the register tree after.
The leaves lie in the middle band, up to 150 um from the corner macros, and the
long wires made the macros the latest sinks of all:

.. code-block:: text

   cts: before repair: slow registers 3350, latency mean 372.6 ps, min 333.7, max 456.7, skew 123.0
   cts: before repair: macro u_data.g_group\[0\].g_sector\[2\].u_data.u_macro clock at slow 753.1 ps, fast 552.8 ps

Setup repair started at -264 ps on the read path into ``rsp_data`` and was
stopped. The register latency itself came from the tree's shape. The
wrapper's ``ICGx1`` in RVT drives every branch, the root's tree to the 51
second-level gates had three levels, and the tree builder padded the 172
ungated registers with nine delay buffers to match the gated branches.

Three changes took the mean to 303 ps and the skew to 57 ps on the same
placement:

* the root gate is swapped to ``ICGx4`` and the other gates to ``ICGx2``, both
  LVT, before the tree is built;
* the gates are clustered 16 at a time within 50 um, and ``BUFx16f`` joins the
  buffer list as the root buffer;
* the macros get a tree of their own. One buffer beside the root gate drives a
  buffer for each group of macros whose clock pins lie within 30 um (each
  channel's facing pair, and the tag column), and its input moves along the
  register tree's delay chain to the tap that clocks the macros about 30 ps
  ahead of the registers' mean.

An earlier form of the last change moved each macro's own buffer up the
register tree, which loaded the trunk with twelve long wires and raised the
skew to 114 ps. A second call of the tree builder for the macros alone stopped
with ``CTS-0065`` in its buffer characterization, so the macro tree is built
by the stage script.

On run E the tree came out as follows:

.. code-block:: text

   build_macro_tree: tree from delaynet_13_clk, macros at 296.9 ps against a target of 311.0 ps
   cts: after repair: slow registers 3342, latency mean 336.6 ps, min 313.1, max 400.9, skew 87.8
   cts: after repair: fast registers 3342, latency mean 203.6 ps, min 184.5, max 255.5, skew 70.9
   [INFO RSZ-0032] Inserted 4519 hold buffers.

The data macros are clocked 18 to 35 ps ahead of the mean and the tag macros
60 to 84 ps. The latest registers are ``rsp_data`` at the far ends of the
result branch (up to +64 ps) and the earliest the request port flops
(``tg_*``, -37 ps), so the port registers spread further than the 50 ps that
sign-off allows them about the mean. The worst hold endpoints were scan inputs
(-87.5 ps at ``ack_miss_tag[21]``'s ``SI``), where a chain passes between
neighbors on different branches. The leaf clusters are now 20 sinks within
35 um and the hold margin 10 ps. The trial at ``LANES`` = 8 below used them and
still gave 83 ps of skew, so the spread of the port registers remains open.

Global route on run C
---------------------

With 3,711 hold buffers and a setup WNS of -26 ps after them, global routing
did not converge in 20 rounds. The router then took the wide-spacing rule off
clock nets one at a time and started its rounds again:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 19/20
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_data.hold_clock
   [INFO GRT-0102] Start extra iteration 1/20

It was stopped after 45 minutes. The tree is now built with
``-apply_ndr none``, so that a congested route ends after its rounds and the
stage can judge it.

In run C about half of the overflow was horizontal over the inner data macros
of each row, where the macros block M1 to M4 and only M5, which runs north to
south, crosses them. The nets there were the shared write bus, whose buffer
trees stood in one channel and drove the macros of the other sector across two
macros. The other half lay in the middle band.

Run D: wider channels
---------------------

Run D widened the channel between facing macros from 16.2 to 21.6 um at 54%
utilization, which took the outline to 196.1 x 162.5 um and the middle band
from 76.0 to 66.8 um:

.. code-block:: text

   floorplan: core 193.968 x 160.380 um, die 196.128 x 162.540 um, utilization 54.0%
   floorplan: macro pairs 88.10 um wide, east strip 17.77 um, middle band 66.78 um

The placement's congestion estimate was 61,631, with M2 at 38,483 and M4 at
19,400, against 47,211 for the same netlist in run E's floorplan. The channels
carry little of the overflow, and the lower band lost horizontal tracks. The
floorplan went back to 16.2 um channels, and the outline stays at the aspect
of 1.08 that the top's die ratio of 1.8 needs.

Run D also showed that the floorplan stage placed the inner macros of a row
40 nm into each other (83.754 to 83.794 um in run C), since each macro's left
edge was rounded to the site grid separately. The stage now rounds each edge up
from the one before it.

Run E: the flow as it stands
----------------------------

Run E is the full flow from synthesis with the macro tree and the floorplan
fix. After the tree and its repair, setup was +7.9 ps and hold +10.6 ps.
Global routing with the layer adjustments of ``route.mk`` (M2 0.35, M3 and M4
0.25, M5 0.10) ended after 10 rounds:

.. code-block:: text

   M2              425023        319888           75.26%            11 /  1 / 34787
   M4              502936        314229           62.48%             9 /  1 / 20300
   Total          2123126       1269227           59.78%            22 / 19 / 61747
   groute: total overflow 25169
   Error: groute.tcl, 38 groute: global routing overflows by 25169, see .../groute_congestion.rpt

The stage's own figure (25,169) is the sum of the congestion report's entries,
which counts each congested edge once, and the router's total counts every
layer. The stage's messages now say so.
Of the report's overflow, 49% lies over the macro rows and 48% in the middle
band. The band holds the sixteen lane extractors, where each of the 1,024 line
bits runs east to west to 16 lanes (12 to 22 sinks over about 100 um), and the
lane results run on to the ``rsp_data`` flops along the pin edge. The band's
horizontal tracks are M2 and M4. The overflow over the macro rows comes from
the same nets: the router sends the band's horizontal wires across the macro
rows, where M2 and M4 have no tracks at all. Examples are the lane results of
lanes 0 to 7, whose flops stand beside the south row.

Two more attempts on run E's netlist did not help. Pulling each lane's own 660
cells into a horizontal stripe of the band after global placement, so that
the line bits would run north to south on M3 and M5, gave an estimate of
53,651. A detailed route of one iteration on the congested global route, run
only to try the later stages, stopped in its first pass:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_data.g_group\[0\].g_sector\[3\].u_data.read_data\[12\] in worker of routeBox ( 115710 0 ) ( 119700 3990 ).

=====  ====================================  ===========  ========  ========  =========  ========
Run    Change                                Stage        WNS (ps)  TNS (ns)  Hold (ps)  Overflow
=====  ====================================  ===========  ========  ========  =========  ========
C      tree, macros on leaf buffers          groute       -26       -0.13     +11.8      no end
D      channels 21.6 um (new data path)      place        +76.8     0         -10.5      61,631
E      macro tree, floorplan fix             groute       +7.9      0         +10.6      61,747
=====  ====================================  ===========  ========  ========  =========  ========

WNS and hold for C and E are after the tree's repair with placement
parasitics. D's figures are from placement, with its five-round estimate.

Trial: eight lane extractors
----------------------------

The crossbar's size is set by ``LANES``, which the specification accepts from
8 to 16. A copy of the project with ``LANES`` = 8, built in a scratch folder
and not committed, ran the same flow. Its cells took 3,098 um2 instead of
4,076, so the outline at 54% shrank to 182.4 x 164.7 um, and the aspect had
to rise to 1.11 to keep the 14 um strip along the pin edge. The overflow fell
to a quarter but did not vanish:

.. code-block:: text

   Total          1938112        940582           48.53%            15 / 13 / 12549    (placement, 5 rounds)
   Total          1918603        965063           50.30%            16 / 14 / 17142    (groute, 10 rounds)
   cts: after repair: slow registers 2872, latency mean 300.6 ps, min 274.3, max 357.3, skew 83.0
   [INFO RSZ-0032] Inserted 2962 hold buffers.

Its overflow lies in the middle of the band, where the line reaches the
extractors, and beside the tag column at the pin edge, where the request,
acknowledge and result flops meet. A second global route of the same
database, with 20 rounds and 0.25 on M2, ended at 27,822, so more rounds make
the route worse rather than clean. Halving the extractors is therefore not
enough on its own, and it would double the cycles of a coalesced warp load.

Runs F to L: a word select per sector, eight lanes, and the macro arrangement
-----------------------------------------------------------------------------

The overflow of run E came from the crossbar's structure, which took every one
of the 1,024 line bits across the band to every lane. The crossbar now has a
word select beside each sector's group multiplexer, kept as a block through
synthesis, and a fifth select for the fill data, so only lane words cross the
band (``doc/spec.rst``, Units). At ``LANES`` = 16 that crossbar synthesizes to
48,345 cells and at 8 to 30,644, against the estimate of 28,000, so the build
now uses 8. The outline at 54% is 182.95 x 170.10 um.

Run F placed that netlist on run E's floorplan, and its global route after
the tree ended at 1,583, against 61,747:

.. code-block:: text

   Total          2060749        837336           40.67%             9 / 10 / 1251    (placement, 5 rounds)
   cts: after repair: slow registers 2872, latency mean 302.1 ps, min 273.3, max 351.6, skew 78.3
   [INFO RSZ-0032] Inserted 2731 hold buffers.
   Total          2039855        868187           42.56%            11 /  8 / 1583    (groute, 10 rounds)

Most of it lay in a column at x = 160 to 170 um, y = 50 to 120 um, which is the
column of tag macros. The macro rows end at x = 165 um, so where the band
meets the pin strip the column left its horizontal wires only about 26 of the
band's 74 um. Run G put the four tag macros in one row across the middle of
the band, and the route's overflow halved to 783. What remained lay at the
mouths of the channels between facing macros, mostly in the north row.

The nets there were both macros' read outputs and the merge's write data, since
global placement had left the group multiplexers and the merge cells below the
mouth rather than in the channel. Two ways of moving them into the channel
failed. A fence per channel made the placer diverge in the regions' own passes
(``GPL-0305``). Moving the 1,100 to 1,250 cells of each sector into the middle of
its channel after global placement, at the height of the pins they serve,
raised the placement's estimate from 1,488 to 10,335, all of it inside the
channels. A macro's read pins lie along the lowest 12.3 um of its edge, its
write pins from 19.5 to 31.8 um and its control pins at the top. In the south
row the read pins are at the far end of the channel from the band, and its
mouths carried a fifth of the north row's overflow. Run I mirrors the north
row top to bottom (``R180`` and ``MX``, never turned), so that both rows read
at the far end:

.. code-block:: text

   Total          2060873        849554           41.22%             7 /  9 / 821     (placement, 5 rounds)
   cts: after repair: slow registers 2872, latency mean 290.8 ps, min 269.6, max 353.5, skew 83.9
   [INFO RSZ-0032] Inserted 2512 hold buffers.
   Total          2041725        895199           43.85%            11 / 11 / 277     (groute, 10 rounds)

More rounds do not clear what is left. Run G's database routed with 40 rounds
instead of 10 ended at 1,088 rather than 783, after 42 minutes.

Run I's remaining overflow lay in a column at x = 110 to 123 um, between the
mouths of the second channels of both rows, right beside the west end of the
tag row, whose pins face west into the same cells. Run J moved the tag row
east, its nearest macro 8 um from the pin edge instead of 14 and 5.4 um between
macros instead of 8.64, so that the row starts at x = 133.3 um, east of those
mouths. The tree also came out tighter, since the request flops no longer wrap
around a tag column:

.. code-block:: text

   Total          2060307        855472           41.52%             6 /  7 / 496     (placement, 5 rounds)
   cts: after repair: slow registers 2872, latency mean 274.3 ps, min 252.0, max 301.4, skew 49.5, farthest from mean 27.1
   [INFO RSZ-0032] Inserted 2568 hold buffers.
   Total          2041322        882473           43.23%             4 /  4 / 25      (groute, 10 rounds)

The 25 edges left are scattered, a few at each second channel's mouth and
beside the tag row. The groute stage now passes an overflow of up to 50 edges
to detailed routing, which clears that many in its first passes, and still
stops on more.

Run J through global route and into detailed routing
----------------------------------------------------

The groute stage's repair had two faults on run J. After ``repair_design``, the
incremental route ran its congestion rounds over the whole design for the
overflow that the first route had left, and was stopped after 25 minutes. Setup
repair over all endpoints took the read path from -272 ps to -80 ps in about
200 iterations and then, in its later phases, to -654.9 ps at iteration 414:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -271.742 |     -736.1 |   -39622.4 |    518 | rsp_data\[213\]$_SDFF_PP0_/D
     200* |       0 |     114 |        5 |      1 |     3 |    +0.0% |  -79.549 |     -312.7 |   -16517.3 |    518 | rsp_data\[397\]$_SDFF_PP0_/D

The incremental routes now keep the stage's rounds and may leave congestion,
and setup repair works on the worst path for at most 200 iterations. With that,
run J's global route ended at:

.. code-block:: text

   groute: 22 overflow in the congestion report, limit 50
   worst slack max -85.99
   tns max -1831.70
   worst slack min 10.01
   groute: slow registers 2872, latency mean 346.3 ps, min 321.1, max 372.0, skew 50.9, farthest from mean 25.8

The worst endpoints are the result flops, on paths from the group-select
registers and the west macros across the band. Detailed routing then stopped
at 20% of its first pass:

.. code-block:: text

   Failed to find a path between pin u_tag.g_way\[2\].u_tag.u_macro/clk and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net macro_clock_4 in worker of routeBox ( 143640 87780 ) ( 147630 91770 ).

The tag macros' pins are 24 nm squares on a 48 nm pitch, and at the row's
height (y = 79.380 um) no M4 track crossed any of them; the nearest tracks
passed 24 nm above and below each pin's center. The south row's data macros,
flush with the core at y = 1.080 um, were off the tracks by half a pitch too,
which is where run E's scratch detailed route had stopped (``DRT-0255`` on a
read pin of sector 3). Only the mirrored north row had its pins on tracks. The
macros' clock buffer for three of the tags, placed at the mean of their clock
pins, was legalized onto the top edge of the middle tag.

Run K moved each macro by less than one track pitch, toward the middle of the
core, so that its pins' centers lay on M4 tracks (the south row 24 nm up, the
tag row 12 nm up), and stood a macro clock buffer whose mean position lies
over a macro 2 um beside the nearest clock pin, on the side the pin faces.
Its placement stopped in the congestion estimate, at the lower edge of a tag
macro, which now lay off the row grid:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (274, 139) usage=65535 limit=2600

Run L moves the macros by whole rows instead, which puts their pins on tracks
every 2.16 um: the south row 1.08 um up from the core's edge and the tag row
0.54 um up. It placed and passed the floorplan check and ``signoff --early``
(lock, placement, exceptions, constrained, sdc):

.. code-block:: text

   worst slack max 4.96
   worst slack min -7.49
   Total          2065547        845589           40.94%             6 /  9 / 593     (placement, 5 rounds)

Its clock tree, global route and detailed route had not run to their end at
this commit, so the partition has no routed database, GDS or routed views yet.

None of the hold buffers of runs F to I drives a macro pin. The tree clocks the
macros ahead of the registers, which gives the macro inputs their hold time,
and the buffers go to scan inputs (1,233 of run F's 2,852) and to the data
inputs of flops (413), with the rest in chains behind them. The hold room
beside the macros' pin edges is therefore larger than it needs to be.

What was checked of the later stages
------------------------------------

The fill, netlist, DEF and stream steps were run on run E's unrouted global
route database, in a scratch folder. The stream merged the three standard-cell
libraries and left the SRAMs as empty cells, which the kit's missing SRAM
layouts require (``GDS_ALLOW_EMPTY`` is ``fakeram.*``). With the technology
file's first LEF moved out of reach, the stream's own check failed as it
should:

.. code-block:: text

   Error: gds.tcl, 38 gds: the stream lost part of the layout: Warning: Cannot determine routing layers for via: VIA23_1_3_36_36 (line=1573, cell=, file=final.def)

The views were written from run E's global route database, with parasitics
that ``estimate_parasitics -global_routing`` wrote as SPEF in place of an
extraction, one corner a session. Each view carries the tree in its clock
arcs (at SS, 233 to 248 ps for ``min_clock_tree_path`` and 540 to 570 ps for
``max_clock_tree_path`` over the congested route's detours).

Not run: a detailed route to the end, extraction, the final timing report,
the views of a routed partition, and every ``signoff`` check on a routed
layout. The full sign-off run (``build/signoff/bank_full``) passes lock,
design, bench, coverage, mutants and size, and every check that reads the
layout or the final netlist stays open.
