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
sign-off allows them about the mean. Most hold buffers went onto scan inputs,
where a chain passes between neighbors on different branches. The leaf
clusters are now 20 sinks within 35 um and the hold margin 10 ps, which has
not been run yet.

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
   Error: groute.tcl, 38 groute: global routing overflows by 25169, see .../groute_congestion.rpt

The stage's own figure (25,169) is the sum of the congestion report's entries,
which counts each congested edge once; the router's total counts every layer.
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

Not run: a detailed route to the end, extraction, the final timing report,
the views of a routed partition, and every ``signoff`` check on a routed
layout.
