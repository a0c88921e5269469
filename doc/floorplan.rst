l1d_bank floorplan
==================

The partition ``l1d_bank`` is a rectangle of 182.95 x 170.10 um with all its
signal pins on the east edge in the R0 view. At the top it stands R0 in the
west column and MY in the east column, so its pin edge always faces the spine.
The eight data macros lie in two rows along the north and south edges, the four
tag macros in a row across the middle of the band, and the logic fills the
band between the rows and the strip along the pin edge.

The flow builds the partition in stages, each reading the database of the
stage before it. You run them with ``make flow-place`` and check the result
with ``make flow-check``.

=============  =====================  =========================================================
Stage          Database               Work
=============  =====================  =========================================================
synth          ``1_synth.odb``        ORFS synthesis at the slow corner, only flops with a scan twin
scan           ``scan.odb``           every functional flop swapped to ``SDFH``, SE on ``scan_en``
floorplan      ``floorplan.odb``      outline from utilization, macros, hold room, rows and taps
pins           ``pins.odb``           signal pins on M4 along the east edge
pdn            ``pdn.odb``            rails, M5 straps as supply pins, macro connections
global         ``global.odb``         global placement by timing and congestion, scan chains
place          ``place.odb``          repair, legalization, setup repair, reports and a picture
=============  =====================  =========================================================

A stage runs again only when the content of one of its inputs changes: its
script, the common scripts, ``config.mk``, the constraints and the database
of the stage before. Dates are not compared. The databases, logs and reports
are under ``build/flow/{results,logs,reports}/asap7/l1d_bank/base``.

Outline
-------

The core is sized so that standard cells and macros fill 54% of it with the
scan netlist, that is after the flops have been swapped and before placement
adds or removes buffers.

==============================  ================
Item                            Value
==============================  ================
standard cells, scan netlist    3,675 um2
data macros (8 x 33.25 x 46.8)  12,449 um2
tag macros (4 x 6.08 x 11.2)    272 um2
core area at 54%                30,362 um2
core                            180.8 x 167.9 um
margin to the die               1.08 um
die                             182.95 x 170.10 um
==============================  ================

Width over height is fixed at 1.08 by the top level, whose die must be about
1.8:1. Four rows of partitions with a 10 um strip at each end and three 6 um
row channels give a height of 4 x 170.1 + 38 = 718 um. Two columns either side
of a 12 um spine with 10 um strips give a width of 2 x 182.95 + 32 = 398 um,
and 718 / 398 = 1.80. The cell area above is that of the current netlist at
``LANES`` = 8. When it changes, the script keeps the ratio and the
utilization and derives a new outline, and the top follows it.

Data macros
-----------

Macro (*g*, *k*) holds sector *k* of group *g*. A lookup reads the four macros
of one group, and the group multiplexer of sector *k* picks between (0, *k*)
and (1, *k*). The two macros of a sector therefore face each other across a
channel of 16.2 um: (0, *k*) has its pins on its east edge and (1, *k*) on
its west edge, so no pin edge faces another macro's pin edge. The channel opens
into the middle band, where each sector's word select stands.

A macro's read pins lie along the lowest 12.3 um of its pin edge, its write
pins from 19.5 to 31.8 um and its address and control pins at the top. The
south row stands MY and R0, and the north row is mirrored top to bottom, R180
and MX, so that in both rows the read pins lie at the far end of the channel
from the band. Their 512 wires then spread along the channel before the mouth.
With the north row unmirrored, its read pins sat at the mouth, and global
routing overflowed there.

==========  =====  ===========  =============================
Sectors     Row    Pair width   Macro outlines (um)
==========  =====  ===========  =============================
0 and 1     north  82.7 um      y 122.0 to 168.8
2 and 3     south  82.7 um      y 2.160 to 48.960
==========  =====  ===========  =============================

The two pairs of a row stand back to back from the west core edge, so the
rows end at x = 166.5 um and leave a 15.3 um strip along the pin edge for the
result flops and the port buffers. The script stops when that strip would be
narrower than 14 um. The macro width of 33.25 um is no multiple of the
0.054 um site, so the script rounds each macro's west edge up from the east
edge of the macro before it, and the back-to-back macros in the middle of a
row stand 14 nm apart instead of overlapping. The middle band between the rows
is 73.1 um high and holds the tag macros and compare, the miss-status logic,
the crossbar and the request flops.

Every macro's pins are 24 nm squares on a 48 nm pitch along its edge. After
placing them, the script moves each macro by whole rows toward the middle of
the core until its pins' centers lie on M4 tracks, which happens every 2.16 um.
Flush with the core's bottom edge, the south row's pins lay half a pitch off
the tracks, and the router reaches such a pin only by off-track access, which
failed there and at a tag macro's clock pin. The south row therefore stands
1.08 um above the core's edge, and the tag row at y = 79.92 um. A shift of a
few nanometres, off the row grid, made the placement's global route fail.

Macros are mirrored either way but never turned by 90 degrees, because all
their pins are on one vertical M4 edge. The macros sit flush with the core edges on the north,
south and west sides, so no short row without a tap is left outside them.

Tag macros
----------

The four tag macros stand in one row across the middle of the band, R0, with
their pins facing west into the tag compare logic. The nearest stands 8 um from
the pin edge and the others follow to the west at a pitch of 11.5 um, which
leaves 5.4 um between them for the halo and the compare logic. The row's west
end, at x = 133.3 um, lies east of the mouths of the second channels
(x = 117.1 to 133.3 um). The request pins are at the middle of the edge, level
with the row.

A column of the four beside the pin strip, the first arrangement, cut the
band's horizontal tracks to about a quarter of its height where the band meets
the strip, and global routing overflowed there. A row that reached west over the
second channels' mouths crowded the wires that run between those mouths.

Keep-outs and hold room
-----------------------

The rows stop 1.5 um short of each macro side and 1.08 um short of its top and
bottom (tapcell halo), which keeps the router's access to the pins clear.
Beside each pin edge a partial blockage of 5.4 um lets the global placer fill
at most 40% of it.

Every macro input needs about 50 ps of hold at every corner. The clock tree
clocks the macros 20 to 40 ps ahead of the registers' mean, which gives them
that margin, and in the runs since the per-sector crossbar no hold buffer
drives a macro pin. The hold buffers go to scan inputs and flop data inputs
instead. The strips beside the data macros' pin edges therefore hold more room
than hold repair takes there.

The detailed placer treats every hard blockage as full, so the placement stage
makes these blockages soft after global placement. They stay in the database
for the clock tree and hold repair.

Pins
----

All 1,003 signal pins are on M4 at the east edge with a pitch of 0.144 um
(three tracks) and a gap of 1.44 um between groups. ``clk`` is at the middle of
the edge. Since MY mirrors the partition about a vertical axis, every pin keeps
its height in both columns, so one pin plan serves both positions.

=================================================================  =====  ===========
Group, from north to south                                         Pins   Side of clk
=================================================================  =====  ===========
``rsp_data`` and ``rsp_mask`` of lanes 7 to 4 and 15 to 12         264    north
``req_wdata[255:128]``                                             128    north
``rsp_valid``, ``rsp_id``, ``ack_*``                               52     north
``req_valid`` to ``req_sector`` except the lanes, and ``rst_in``   52     north
``clk``                                                            1      middle
``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``              10     south
``req_lanes``, ``req_words``, ``req_wmask``                        104    south
``req_wdata[127:0]``                                               128    south
``rsp_data`` and ``rsp_mask`` of lanes 3 to 0 and 11 to 8          264    south
=================================================================  =====  ===========

With ``LANES`` = 8 the crossbar extracts eight words a beat, and the lane
group steers word *j* to result lane *j* or *j* + 8. The result pins of lane
*j* and lane *j* + 8 therefore alternate bit by bit, so that both flops of a
word stand beside one pin pair. With the upper lanes at the north end and the
lower at the south end, every word had crossed the partition's height to its
second flop (partition run M, ``runs/l1d_bank_routed.rst``). The store and
fill data is split across both halves, because it reaches all eight macros.
The pins span 6.4 to 162.3 um of the 170.1 um edge.

Power grid
----------

M1 and M2 carry the rails on every row. M5 straps of 0.12 um on a 5.4 um pitch
run north to south over the whole partition, macros included. They are the
partition's supply pins, and the top connects to them from M6. A V4 via drops
from each strap onto every M4 supply bar of a macro that it crosses. The deck's
V4 spacing (33 nm) is under the technology LEF's (34 nm), so pdngen's via arrays
need no cut pitch here. The cut pitch for the vias above M6 is set at the top.

Scan
----

Synthesis keeps ``DFFHQx4`` out of the netlist, because it has no scan twin,
so every flop comes out as ``DFFHQNx1``, ``x2`` or ``x3``. The scan stage
swaps each of them for the ``SDFH`` of the same drive and Vt and ties SE to
``scan_en``. The partition has no reset synchronizer, since ``rst_in`` is
synchronous, so all 2,872 flops are on scan. After global placement the flops
are cut into four bands of equal count by height. Each chain runs west along
the upper half of its band and back east along the lower half, in columns of
10 um, so both of its ends lie near the pin edge. The chains invert, because
``SDFH`` has only QN. Each chain's last flop drives its ``scan_out`` port
through a buffer of its own, which the placement stage adds because the
chains are stitched after the other ports are buffered.

=======  =====  ========================
Chain    Flops  Clock
=======  =====  ========================
0        718    ``clk``
1        718    ``clk``
2        718    ``clk``
3        718    ``clk``
=======  =====  ========================

The check
---------

``scripts/check_floorplan.py`` reads the placed database and ``config.mk`` and
prints one line for each item: utilization within -1 and +4 points of 54%,
rows clear of each macro's halo with a hold room blockage beside every pin
edge, every signal pin on M4 on the east edge and the supply pins on M5, data
macros R0 or MY inside the core and clear of the 14 um pin strip, routing
layers M2 to M5, and four chains of at most 1,000 flops from ``scan_in`` to ``scan_out``
that cover every scan flop. It fails when an item fails or cannot be read.

Current placement
-----------------

The flow has been run at full size through placement, and on through the clock
tree to global routing, which overflows (``runs/l1d_bank_route.rst``). Timing
at placement is at the slow corner with ideal clocks and rests on the macros'
typical-only views, so every figure below is an estimate. Congestion comes from
five rounds of global routing, not a converged route.

==================================  ====================
Figure                              Value
==================================  ====================
setup WNS, TNS                      +35.8 ps, 0 ps, with no repair needed
hold WNS at the fast corner         -6.6 ps
utilization with taps               55%
standard cells                      33,315
standard cell area                  4,439 um2
global routing overflow             47,211 (M2 at 66%)
==================================  ====================

The hold figure is the first flop of a chain behind ``scan_in``, whose minimum
input delay is 0, and is left to the hold repair after the clock tree.

Congestion lies in the middle band, where each line bit runs to the sixteen
lane extractors, and over the macro rows, where the router sends the band's
horizontal wires although M2 and M4 have no tracks there. Widening the
channels between facing macros to 21.6 um narrowed the band to 66.8 um and
raised the estimate to 61,631, so the channels stay at 16.2 um.

Top level
---------

The top level ``ushuaia_l1d`` places eight copies of the hardened partition
``l1d_bank`` in four rows of two, on either side of a central spine. Each
partition turns its pin edge toward the spine. The west column is placed R0 and
the east column MY, so both columns see the same pin order and one partition
layout serves every position. The top's own cells stand only in the strips
along the die edges, in the spine and in the channels between the rows. The top
routes on M1 to M7, runs its long buses over the partitions on M6 and M7, and
keeps M8 and M9 for power.

Top die size
~~~~~~~~~~~~

The die is derived from the partition outline, which is 185.598 x 171.720 um
in the current placed partition. A partition origin must lie on the site grid
in x (0.054 um) and on both the row height (0.270 um) and the M4 track pitch
(0.048 um) in y, so that the partition's M4 pins land on the top's tracks and
its outline on the top's rows in both orientations. The y step is therefore
2.160 um. Each strip and the spine are moved to the nearest partition origin
on that grid. The row channels take the widest width on the grid that stays
within the 12 um limit.

The spine and the row channels lie between partitions, and the floorplan stage
stops if one of them is wider than 12 um. The west, east and north strips are
margins of the die, and each is as wide as the logic behind its ports needs.
The top's logic is about three times the plan's estimate, so the west and east
strips are wider than planned.

==================  ==========  ==========  ========================================
Region              Planned     Built       Meant for
==================  ==========  ==========  ========================================
west strip          10 um       17.982 um   port buffers, IN, AG, merge rows, hold
                                            buffer, output register
spine               12 um       11.988 um   LM, SEL and its issue registers, ack
                                            capture, the rows' OR
east strip          10 um       11.016 um   L2 port buffers, request queue, store
                                            data buffer, fill queue
north strip         10 um       9.990 um    ring node, scan ports, reset synchronizers
row channels        6 um        11.880 um   spine logic near the crossings, repeaters
==================  ==========  ==========  ========================================

The strips are sized for the storage behind their ports. The west group (the
front stages, the merge and the logic ahead of the result ports) holds 4,346
um2 of the synthesized cells, and the east group (the link and its ports)
2,558 um2. The top's cell area grew by about a quarter from placement through
the clock tree and hold repair in run 8, and with that growth the strips hold
their groups at about 50%. The placer does not keep the groups there, however,
and the strips stay about a fifth full (see Current top placement). The row
channels are wider than planned because the spine cannot carry the vertical
wiring of the logic that the plan put in it. ``runs/ushuaia_l1d_route.rst``
has the figures.

The width is 17.982 + 2 x 185.598 + 11.988 + 11.016 = 412.182 um. The height is
2.160 + 4 x 171.720 + 3 x 11.880 + 9.990 = 734.670 um, so the die is
412.182 x 734.670 um and its aspect is 1.78. The stage reads the outline from
the partition's abstract, so the die follows the partition as it changes. The
channel width depends on the partition's height, because the rows stand on
the 2.160 um grid.

There is no strip along the south edge. The core stops 2.160 um inside the
south and north edges, because the outer rails of a core that fills the die
would stand half outside it, and pdngen removes their vias. 2.160 um is the
smallest margin that keeps the south row of partitions on the origin grid. The
north strip of 9.990 um includes this margin.

The regions give 46,070 um2 for the top's cells, against 9,984 um2 of cells in
the synthesized netlist before scan and buffering (22%).

Partitions
~~~~~~~~~~

Bank *b* = {pair, column} is instance ``g_bank[b].u_bank``. Pair 0 is the
northmost row and column 0 the west column. The floorplan stage finds the
instances by master, places them with ``place_macro``, reads their outlines
back and checks that every partition pin lies on an M4 track of the top.

======  =====  ======  ===========  ====================
Bank    Pair   Column  Orientation  Origin (um)
======  =====  ======  ===========  ====================
0       0      west    R0           (17.982, 552.960)
1       0      east    MY           (215.568, 552.960)
2       1      west    R0           (17.982, 369.360)
3       1      east    MY           (215.568, 369.360)
4       2      west    R0           (17.982, 185.760)
5       2      east    MY           (215.568, 185.760)
6       3      west    R0           (17.982, 2.160)
7       3      east    MY           (215.568, 2.160)
======  =====  ======  ===========  ====================

Top pins
~~~~~~~~

Pins are spread evenly along each edge in the order below, each on a track of
its layer, with the layers taken in turn so that neighbors never share a
layer. The pin stage checks every layer against the top's routing layers.

======  =====  ======  ==========  ================================================
Edge    Pins   Layers  Pitch       Order
======  =====  ======  ==========  ================================================
west    1,630  M4 M6   0.444 um    north to south: lanes 15 to 8, then ``in_valid``,
                                   ``in_store``, ``in_id``, ``in_base``, ``rst_n``,
                                   ``clk``, ``in_ready``, ``out_valid``, ``out_id``,
                                   then lanes 7 to 0
east    576    M4 M6   1.264 um    north to south: ``l2_req_data``, request control,
                                   fill control, ``l2_fill_data``
north   166    M5 M7   2.444 um    west to east: ``ring_clk``, ``ring_rst_n``,
                                   ``ring_in_*``, ``test_mode``, ``scan_en``, then
                                   ``scan_in[k]`` beside ``scan_out[k]`` for k = 0
                                   to 47, then ``ring_out_*``
======  =====  ======  ==========  ================================================

A lane group holds that lane's ``in_offset``, ``in_data``, ``in_mask``,
``out_data`` and ``out_mask`` bits. Upper lanes leave at the north end, as they
do from the partitions.

Top power grid
~~~~~~~~~~~~~~

=======================  ====================================================
Layer                    Use
=======================  ====================================================
M1, M2                   rails on the rows of the top's regions
M5                       the partitions' supply straps, their supply pins
M8                       1.6 um straps over the partitions, both rails on a
                         10 um pitch
M9                       1.6 um straps over the whole die, both rails on a
                         10 um pitch, VDD halfway between two VSS straps
=======================  ====================================================

The rails reach M9 through stacked vias wherever they cross a strap. Over a
partition, the M8 straps take stacked vias down to its M5 straps, 11,500 to
13,000 a rail, and vias up to M9. M8 stays off the top's regions, where its straps
would block the rails' stacks to M9. Every stack through V6 and every
connection between M8 and M9 has a cut pitch, because pdngen's default via
arrays break the kit's cut spacing above M6. The stacks from the rails and
from M5 use a cut pitch of 0.114 or 0.34 um along the strap and 0.08 um across
it, above the 0.078 um that V6 needs, and the vias between M8 and M9 use
0.114 um both ways. M8 and M9 have no resistance in the platform's RC table,
so the final stage gives them the extraction rules' values with
``set_layer_rc`` before it checks the grid.

Each stack from the M8 straps down to a partition's M5 straps keeps four rows
of cuts (``PARTITION_STACK_ROWS``). With a row of cuts across the M8 strap's
whole 1.6 um, the stacks crossed a third of the M6 tracks over the
partitions, which are the top's only horizontal layer there; with four rows
they cross 7.7% (top run 20).

Each stack from a rail keeps only two columns of cuts
(``RAIL_STACK_COLUMNS``), so that it is about 0.17 um wide on M3 to M7. A
stack as wide as the strap stood every 0.54 um along it and blocked each
vertical track under its 1.5 um, a quarter of the spine's on M3, M5 and M7.
The narrow stacks raised the router's M3 and M5 capacity by a third, took
the first pass's overflow on the same placement from 802,519 to 621,776, and
the global route's from 211,390 to 177,302. The drop through the narrow
stacks has not been measured yet, since no routed top exists for the ir
check.

The supply enters through 16 um pads on a 50 um pitch for each rail, the VSS
array offset by half a pitch in both directions. A pad is centered on a strap
of the other rail, so it covers two M9 straps of its own. The power grid stage
writes ``power_sources.toml`` beside its database, with five source points
along each of those two straps under every pad, in the form that the sign-off
configuration takes under ``[power]``. The current grid has 120 VDD pads and
98 VSS pads, 2,180 source points in all. Every point lies on an M9 strap of
its own rail, and ``signoff/ushuaia_l1d.toml`` holds them as its power
sources, so they must be copied again when the die changes.

Top scan chains
~~~~~~~~~~~~~~~

The partitions' 32 chains pass straight through the top to ``scan_in[0]`` to
``scan_in[31]`` and ``scan_out[0]`` to ``scan_out[31]``. The top's own flops are
swapped for SDFH flops after the power grid and stitched after global
placement.

======  ============  ====================================================
Chains  Clock         Flops
======  ============  ====================================================
32-46   ``clk``       cut by x into fifteen slices of equal count, each
                      chain running down the west half of its slice and
                      back up the east half, so that both ends lie near
                      the north edge
47      ``ring_clk``  the ring node's flops
======  ============  ====================================================

The reset synchronizers stay out of scan. A chain never ends on a
synchronizer's first stage. With the current RTL the main clock has 16,951
flops, so its fifteen chains are 1,130 or 1,131 long, over the 1,000 or so
that the specification allows. The flow stops above 1,150. Two more scan ports
would bring the chains under 1,000.

Placement fences
~~~~~~~~~~~~~~~~

Two kinds of fence shape the global placement. Both span the spine's width,
and their height follows from their cells' area at 35% density. They are
lifted before legalization, because the repair buffers join no fence and the
legalizer would have to move them all out.

=================  ================================================  ======================
Fence              Cells                                             Height, center
=================  ================================================  ======================
``select_loop``    the loop's state registers in SEL, the fill       113 to 132 um at the
                   queue's slot state and the invalidate command,    middle row channel
                   with the logic between them (about 3,400 to
                   4,100 cells)
``issue_pair_k``   pair *k*'s issue registers (141 cells)            12 um, halfway between
                                                                     row *k*'s request pins
                                                                     and the loop, at least
                                                                     20 um clear of it
=================  ================================================  ======================

The select loop's fence keeps the one-cycle loop short and the spine's ends
free for the buses. Up to top run 20 it also held the line-match logic that
feeds the loop, 9,460 cells over 307 um, and paths between registers 10 to
250 um apart then ran 700 to 1,180 um inside it. Each pair's issue registers
drive the request pins of the pair's two partitions, which face each other
across the spine, and take the loop's outputs, so their fence stands between
the two.

There is no fence in the strips. Fences that held the west and east groups in
their strips, and flops held fixed there in their place, made the global
placer diverge in every form that was tried. The logic between a strip and
the spine is drawn onto the partition between them, where the placer cannot
push it off. ``runs/ushuaia_l1d_route.rst`` describes the runs.

Top clock tree
~~~~~~~~~~~~~~

Every register of both levels is clocked at one target, and the top's own
registers sit at that target rather than at the partition pins. The clock
stage builds the tree in four steps.

1. Each clock gate is copied once for every 90 um band of a strip, the spine,
   a channel or the north strip in which its registers lie, and each copy is
   placed among its band's registers. A band with fewer than eight registers
   joins the nearest larger one. A gate enables one stage or slot across all
   sixteen lanes, so without the copies a gated tree spans a whole strip.
2. The tree builder runs with SLVT buffers, a buffer every 150 um and wires
   estimated on M7, and keeps its buffers off the partitions. It gives the
   partition pins and the clock gates a tree of their own, ahead of the
   registers by the view's max clock tree path.
3. Every leaf net and every partition pin is measured at SS against one
   target, the latest leaf's mean arrival. A partition pin's target is the
   partition's mean register latency earlier, taken as the middle of its
   view's min and max clock tree path. The trim that can follow, delay
   buffers ahead of each early leaf's driver, is off (``CLOCK_TRIM_ROUNDS``
   = 0). In run 8 its six rounds added 3,561 buffers and brought the spread
   from 223 to 142 ps, still over the limit, and the buffers ahead of the
   clock gates toggle in idle too.
4. The constraints are read again with the tree built, so that the port
   budgets count from the mean register arrival. Setup is repaired at the
   slow corner for at most 100 iterations, since longer runs left the worst
   path as it was, and hold is repaired at both corners.

The stages after it report the spread and insertion over the registers of both
levels, with each partition register at its pin's arrival plus a latency
between the view's min and max clock tree path. The ring clock gets a tree of
its own, since it is asynchronous to the main clock.

Top routing
~~~~~~~~~~~

Signals route on M2 to M7 and the clock tree on M4 to M7. M1 carries only
rails, and M8 and M9 only the power mesh. Over the partitions only M6 and M7
are free, because the partition's abstract blocks M1 to M5. Global routing
derates M2 by 35%, M3 and M4 by 25%, M5 by 15% and M6 and M7 by 5%, so that
pin access in the spine keeps its room and long nets climb to M6 and M7. The
global route stage stops when its overflow is above ``ROUTE_MAX_OVERFLOW``
(0), and the detailed route stage when violations are above
``ROUTE_MAX_VIOLATIONS`` (0). Either limit can be raised on the make command
line, for example to hand a routed layout with known violations to sign-off.

Running the top flow
~~~~~~~~~~~~~~~~~~~~

You run the stages with make from the project's root. Each target runs the
stages before it, and a stage runs only when the content of its inputs or its
own command changed. ``TOP_ALONE=1`` runs one stage on the database that the
stage before it left, without checking the earlier stages, which you need
while the shared RTL or the settings change under a long run. The flow uses
four threads (``TOP_THREADS``) and writes to ``build/topflow``. The stages
after placement read ``flow/ushuaia_l1d/route.mk`` on top of ``config.mk``.

The partition views come from the partition's routed database once it has
one. Until then, views that exist in ``build/topflow/views`` are kept as they
are, so that a new placement of the partition does not restart the top, and
only a missing set is written from the partition's placed database. The GDS
stage merges the partition's layout when it exists, and otherwise leaves
``l1d_bank`` as an empty cell and says so, which drc and lvs then fail.

=====================  ======================================================
Target                 Stage
=====================  ======================================================
``top-views``          the partition's LEF, and a Liberty view for each of the
                       slow, fast and typical corners
``top-synth``          synthesis with ``l1d_bank`` as a black box
``top-floorplan``      die, partitions, rows and taps
``top-pins``           pins
``top-pdn``            power grid and pad source points
``top-scan``           scan flops
``top-place``          fences, global placement, chains, repair, detailed
                       placement, reports and a picture
``top-cts``            clock gate copies, the tree, leaf measurement, setup
                       and hold repair
``top-groute``         global route, repair on its wires, antenna check
``top-droute``         detailed route and antenna check
``top-gds``            fill, database, DEF, netlist, SPEF, final reports, and
                       the GDS with the partition's layout merged in once it
                       exists
``top-final``          the partition's flow to its views and GDS, then
                       ``top-gds`` in a new make
``top-picture``        the routed layout picture for the documents
``top-picture-place``  the placed layout picture for the documents
=====================  ======================================================

``make top-final`` builds the top to GDS from a clean checkout. It first runs
the partition's flow, and then starts a new make, which finds the routed
partition and writes the top's views from it.

The views are written one corner to a session, from the partition's
constraints without their driving cells. While the partition has no clock
tree, the views carry no clock insertion, and both levels are timed with ideal
clocks. The flow's constraints leave ``test_mode`` and ``scan_en`` free
(``FLOW_FREE_TEST_PINS``), so that both are buffered like any other net, while
sign-off holds them by case analysis in each mode. The stages after placement
hold ``test_mode`` low for their repairs, because the timer passes no clock
through a gate whose test enable is high.

Current top placement
~~~~~~~~~~~~~~~~~~~~~

The top has been placed at full size on this floorplan (runs 16 and 18, which
differ only in the supply stacks and give the same placement). Timing is at
the slow corner with ideal clocks at both levels, the partitions are timed by
views of a placed partition without a clock tree, and their SRAMs have
typical-only models, so every figure below is an estimate. Congestion comes
from the first pass of global routing, without its overflow passes. The
netlist was synthesized with ``LANES`` = 8, the value in ``l1d_pkg`` at the
time.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
synthesized top cells               67,474, of which 17,006 flops
placed standard cells               84,610
standard cell area                  14,363 um2, 31% of the regions
SLVT share                          6.0%
setup WNS on ``clk``                -695 ps
select loop                         -93 ps
trip to the banks (``req_*``)       +1.7 ps
trip from the banks (``rsp_*``)     -74 ps
hold WNS at the fast corner         -0.5 ps
global routing overflow, one pass   621,776 (M3 at 61%), 802,519 with the
                                    full-width supply stacks
==================================  ==========================================

=========================  ===========  ===========
Region                     Area (um2)   Density
=========================  ===========  ===========
west strip                 12,992       21%
east strip                 7,959        18%
north strip                3,227        14%
spine                      8,662        52%
row channels               13,229       39%
=========================  ===========  ===========

The placer leaves the strips mostly empty and fills the spine. The merge's
flops stand in the spine and the channels rather than in the west strip, and
half of the link's queues stand in the channels rather than in the east
strip, because both are drawn to the partitions' pins. Congestion is vertical
and sits in the spine and over the partitions' pin edges, on M3, M5 and M7.
The worst path runs from the merge's fill-hit stage register to its held-beat
flag over about 850 ps of buffered wire, because the merge's registers are
spread over the spine, the channels and the west strip. The select loop misses
by 93 ps.

Current top clock tree and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 18's placement went through the clock stage in about 15 minutes and
through global routing with CUGR in about 17. The partition's views have no
clock tree, so its registers count as clocked at its pins.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
spread over both levels             278.8 ps at SS, 202.2 ps at FF (limit 100)
insertion                           726.1 ps at SS, 510.9 ps at FF (limit 600)
setup WNS at SS and FF              -937 ps, -446 ps
setup TNS over both corners         -775.8 ns
hold WNS at SS and FF               -135 ps, -120 ps
hold TNS over both corners          -50.1 ns
hold buffers                        9,940
global route overflow               177,302
==================================  ==========================================

The timing is with placement parasitics, after the clock stage's repairs. The
global route overflows, so the flow stops there, and the floorplan is not yet
routable. ``runs/ushuaia_l1d_route.rst`` gives the reasons and the changes
that the top needs.

