l1d_bank floorplan
==================

The partition ``l1d_bank`` is a rectangle of 182.95 x 170.10 um with all its
signal pins on the east edge in the R0 view. At the top it stands MY in both
columns, so its pin edge faces west in every position.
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

Width over height was fixed at 1.08 by the top level of the first floorplan,
whose die had to be about 1.8:1. Four rows of partitions with a 10 um strip at
each end and three 6 um row channels gave a height of 4 x 170.1 + 38 = 718 um,
and two columns either side of a 12 um spine with 10 um strips a width of
2 x 182.95 + 32 = 398 um, so 718 / 398 = 1.80. The revised top keeps the
partition's outline, and its own die is derived in the top's section below. The cell area above is that of the current netlist at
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

At each channel mouth, where a pin edge meets the band, the rows are also cut
for six rows (1.62 um) below the halo, from 3 um inside the macro's edge to
3 um past the pin halo (``MACRO_MOUTH_REACH`` and ``MACRO_MOUTH_DEPTH``). The
channel's vertical wires turn there into the horizontal wires under the
macro's halo. In partition run U, 69 of the global route's 73 overflow units
lay at the two mouths on the pin edges of group 0's sectors 1 and 3, and its
detailed route and ECO both ended with their last violations (M2 and M3
shorts) at the corner of one of them. Without rows the cells' pin access leaves
M1 and M2 there to the turning wires. The cut costs about 12 um2 of rows at
each of the eight mouths. A hard placement blockage in their place failed the
placer's row check, since the tap cell pass had put taps inside it.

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
edge, rows and cells clear of each data macro's channel mouth keep-out, every signal pin on M4 on the east edge and the supply pins on M5, data
macros R0 or MY inside the core and clear of the 14 um pin strip, routing
layers M2 to M5, and four chains of at most 1,000 flops from ``scan_in`` to ``scan_out``
that cover every scan flop. It fails when an item fails or cannot be read. The mouth items fail on run U's
placed database, which predates the mouth keep-outs (6 or 7 rows and up to 57
cells in each box), and pass on run W's.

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
``l1d_bank`` in four rows of two. Every partition stands MY, so its pin edge
faces west in both columns and one layout serves every position. The data
flows from west to east. Instructions enter and lane results leave at the
middle of the west edge, and the west region behind them holds the front
stages, SEL and the merge. Every bank's request and result pins lie within one
cycle of them, and only the L2 link, which tolerates latency, reaches the east
edge. The top routes on M1 to M7 and keeps M8 and M9 for power. Over a
partition only M6 (horizontal) and M7 (vertical) are free, because the
partition's abstract blocks M1 to M5.

===============  ============  ============================================================
Region           Width         Contents
===============  ============  ============================================================
west region      109.998 um    IN, AG and LM beside the instruction pins north of the
                               middle, SEL's loop and issue registers at the middle, the
                               merge with its hold slots and output register beside the
                               result pins south of it, each row's register column (both
                               columns' port and capture registers, the row OR and the
                               row's fill copy) in pin order along the partitions' pins,
                               the fill landing register at the middle, the reset
                               synchronizer at ``rst_n``, reset distribution, the clock root
west column      182.952 um    banks 0, 2, 4 and 6, pin edge abutting the west region
spine            11.988 um     the east column's fold gates at its result pins, repeaters
                               of the crossings, clock branches
east column      182.952 um    banks 1, 3, 5 and 7, pin edge facing the spine
east strip       30.024 um     the L2 link: request and fill queues, the fill head register,
                               both L2 credit counters and the L2 port registers
north strip      9.990 um      ring node, reset synchronizers, scan ports
south strip      129.600 um    no rows, kept for decoupling and spare cells; it holds the
                               aspect (see below)
row channels     11.340 um     clock branches and repeaters of the vertical wires over the
                               west column
===============  ============  ============================================================

Die and channels
~~~~~~~~~~~~~~~~

A partition origin lies on the site grid in x (0.054 um) and on both the row
height (0.270 um) and the M4 track pitch (0.048 um) in y, so that the
partition's M4 pins land on the top's tracks and its outline on the top's rows.
The y step is therefore 2.160 um. Each margin is moved to the nearest origin on
that grid, and the row channels take the widest width on the grid under the
12 um limit. The floorplan stage stops when the spine or a row channel is
wider than 12 um, or when the aspect (height over width) leaves 1.65 to 1.95,
which is how the specification's 1.8:1 is read. Logic that does not fit the
west region goes to a south strip, which raises the aspect, never to a wider
die. The west region and the strips are margins of the die, not channels.

The width is 109.998 + 2 x 182.952 + 11.988 + 30.024 = 517.914 um. Without a
south strip the height would be 2.160 + 4 x 170.100 + 3 x 11.340 + 9.990 =
726.570 um, an aspect of 1.403. An aspect of 1.65 needs 854.558 um, so the
south strip takes the next step of the origin grid above 127.988 um, 60 steps
or 129.600 um. The height is then 856.170 um after the north strip is rounded
to the row height, the die is 517.914 x 856.170 um and its aspect is 1.653.
One step less (127.440 um) gives 1.649.

The east strip holds the L2 link's fence at the other fences' density. At
15 um the fence held 13,125 cells at 55% in 443 um of the strip, and on the
global route the strip's M3 carried 0.94 of its tracks averaged over the
whole fence, with tiles up to 1.52 (top run 62). A strip's wiring per area
follows the density of its logic rather than its width, so the strip was
doubled and the density lowered to 35% together. The fence now takes 18,442
cells in 30.0 x 410.4 um, and no tile of the strip is over its tracks (top
run 65). The core stops 2.160 um inside the
south and north edges, because the outer rails of a core that fills the die
would stand half outside it. The north strip includes this margin.

The south strip holds no logic. The floorplan stage cuts the rows out of it,
so that neither the placer nor the repairs can put cells there, and it is kept
for the decoupling cells and spare cells that a production block carries for
metal ECOs. A placement blockage over it served the placer too, but the
global placer counted it against the free area of every fence and diverged
(GPL-0304), and the placement check failed the taps under it (run 44).

Sizing the west region
~~~~~~~~~~~~~~~~~~~~~~

Two rules size the west region, and every placement measures both.

* Its cell density stays within 55% after the clock tree and hold repair. The
  tree and the hold buffers added about a quarter to the top's cell area in
  the clock runs, so the placed density must stay under about 44%.
* The vertical demand at its busiest horizontal cut stays within 70% of the
  vertical tracks there after the route's adjustments. The tracks are those of
  M3, M5 and M7 in the region and of M7 over the west column, whose repeaters
  stand in the row channels.

==========  ===========  ==========  ===============  ===================
Layer       Pitch        Adjustment  Tracks per um    Where
==========  ===========  ==========  ===============  ===================
M3          0.036 um     0.25        20.8             west region
M5          0.048 um     0.15        17.7             west region
M7          0.064 um     0.05        14.8             west region and
                                                      west column
==========  ===========  ==========  ===============  ===================

A region of width *W* therefore has 53.4 *W* tracks, and M7 over the
182.952 um column adds 2,716. The placement stage measures the demand from the
route guides of its congestion estimate, and the global route of the
placement from its own guides. Each net's guides on one vertical layer are
merged into runs, and every run that crosses a cut counts once. Each stage
writes the count for every 5.4 um cut to ``*_west_demand.txt`` and the nets
across the busiest cut to ``*_busiest_cut_nets.txt``, and prints the busiest
cut. The placement stage also prints each region's density from the cells
whose center lies in it.

The current width comes from run 42's busiest cut, 42 um north of the middle,
whose wires were traced to the registers at their ends
(``runs/ushuaia_l1d_placement.rst``). Folding each bank's beat to its lane
group halves every row bus, from 535 to 279 bits, and the row results shrink
in that ratio. The rest of the cut's traffic does not depend on the beat.

=======================================================  ========  ===========
Traffic at run 42's busiest cut                          Run 42    Folded
=======================================================  ========  ===========
rows 0 and 1's results to the merge                      1,728     901
instruction buffer data into the store operation         668       668
store operation on to the link's store slots             433       433
row 1's fill copy on its way to ``g_port[2]``            553       553
the instruction buffer's own fields                      1,310     1,310
other                                                    2,120     2,120
all, in the region and on M7 over the column             6,812     5,985
=======================================================  ========  ===========

At 70% the folded demand needs 5,985 / 0.70 = 8,550 tracks, so 53.4 *W* +
2,716 >= 8,550 gives *W* >= 109.3 um. The region is 110 um, 109.998 um on the
site grid, with 5,873 tracks of its own and 8,589 in all, so the folded
demand would take 69.7% of them. The east column's port and capture registers
join the region at their row's height, and their wires run east and west, so
they add little to a horizontal cut. The region's 90,851 um2 hold run 42's
11,722 um2 of cells at 12.9%, far under 44%, before the east column's
registers move in and the fold removes about 4,000 flops.

The first placement of the folded RTL (run 44) measured 4,581 wires at the
busiest cut, 53% of the tracks, and 5,130 on its global route, 60%, with the
region at 12.7% density. At 70% the route's demand would fit a region of
about 87 um. The width stays at 110 um, because the global route overflows in
the region's row fence column and by the merge, not at a horizontal cut, and
a narrower region would crowd exactly those places.

Earlier widths
~~~~~~~~~~~~~~

Run 29 placed the RTL of the time, with one row register for each pair, on a
45 um region. Its density left ample room, but its busiest cut needed more
tracks, and the rule gives the width: 4,249 wires at 70% of
53.4 *W* + 2,716 tracks need a region of 62.8 um, so the region is 64 um
(63.990 um on the grid). A 64 um region takes the aspect to 1.59, so a
28.080 um south strip holds it at 1.652. The south strip has no logic of its
own.

The RTL of runs 31 and 32 captures each bank's result in a register of its
own beside the bank's pins, and the merge ORs the eight capture registers at
the middle of the region. That brings 8 x 535 result bits to the middle, where
the row registers brought 4 x 535, and about 2,450 of the 5,277 wires at run
32's busiest cut carry them. From run 34 on, each row's two capture registers
are ORed beside the row.

Run 35's busiest cut was traced to the registers at the wires' ends
(``runs/ushuaia_l1d_placement.rst``). Row results into the merge made 45% of
it, the front stages' lane fields 21% and SEL's per-bank fields 14%, because
both the merge and the front stages were spread along the whole 360 um span of
the west pins. From run 36 on, the result pins and the merge stand south of
the middle and the instruction pins and the front stages north of it, the
merge is cut into lane slices, and PT sends one descriptor a pair from the
middle. Run 37 showed that each row still drove two 535-bit buses, since
synthesis folded the merge's selects into the row's OR, so the row OR is now
a module that synthesis keeps.

===  ====================  =======  =======  ========  ============  ============  ==========
Run  RTL                   Width    Density  Cut       In the        M7 over the   Share of
                                                       region        column        the tracks
===  ====================  =======  =======  ========  ============  ============  ==========
29   row register a pair   44.982   32.8%    401.8 um  3,756         493           83%
31   capture a bank        63.990   32.1%    375.8 um  5,539         1,514         115%
32   the same, compact     63.990   23.8%    375.8 um  3,592         1,685         86%
     link
35   row OR by the row     63.990   27.1%    370.4 um  5,794         793           107%
36   run 35's, pins split  63.990   23.3%    284.0 um  5,751         475           102%
37   the same, merge       63.990   23.0%    446.0 um  4,954         566           90%
     slices
38   PT                    63.990   24.9%    429.8 um  6,253         1,203         122%
40   PT, issue fence       63.990   35.4%    273.2 um  11,351        639           196%
42   PT, row OR kept       63.990   24.3%    429.8 um  5,207         1,605         111%
===  ====================  =======  =======  ========  ============  ============  ==========

The width and the cut's height are in um, the density is the placed cells'
over the region's area, and the share counts the wires in the region and on M7
over the west column against the tracks of both.

The arrangement and PT brought the share from 107% (run 35) to 90% on the
earlier RTL (run 37), but the PT RTL reads 111% (run 42). Its busiest cut,
42 um north of the middle, carries rows 0 and 1's results to the merge (1,728
wires), the instruction buffer's store data into SEL's store operation and on
to the link (about 1,100), and row 1's fill copy on its way to
``g_port[2]`` (553). At 70% that demand would have needed a region of 131 um
and a south strip of about 140 um, so the region stayed at 64 um until the
beats were folded, which sizes it now (see above).

M6 over the partitions
~~~~~~~~~~~~~~~~~~~~~~

M6 is the only horizontal layer that the top has over a partition. It carries
the east column's wires across the west partition of the row, at the row's own
height and without repeaters (about 190 um), and the L2 buses (256 bits each
way) across both partitions in two segments, with their repeaters in the
spine. The supply stacks from the M8 straps down to the partition's M5 straps
also cross it. Each partition has 2,657 M6 tracks. The table counts, for each
partition, the M6 tracks that the stacks cross and the M6 wires of the
congestion estimate that cross the partition's vertical middle, sorted by the
registers at their ends.

=========  ======  ===========  ===========  =====  =====
Partition  Stacks  East column  L2 buses     Other  Free
=========  ======  ===========  ===========  =====  =====
0          204     184          443          3      1,823
1          204     0            27           0      2,426
2          204     686          186          5      1,576
3          204     1            179          0      2,273
4          204     368          71           9      2,005
5          204     0            34           0      2,419
6          204     60           1            0      2,392
7          204     0            0            0      2,453
=========  ======  ===========  ===========  =====  =====

The figures are from run 32's guides and database, counted outside the flow.
A wire counts as the east column's when one of its end registers is an east
bank's port or capture register, and as the L2 buses' when one end is in the
link or at an ``l2_*`` port.

The stacks take 7.7% of the tracks of every partition. Each east bank has
about 1,000 signal pins, and with the L2 buses' 512 bits the busiest row would
need about 1,720 of its 2,657 tracks (65%), which leaves room for the
router's detours. The first pass routed only part of each east bank's wires on
M6 over the west partition and sent the rest through the row channels, whose
M4 and M6 then overflow (``runs/ushuaia_l1d_route.rst``). The stacks keep four
rows of cuts on the 10 um M8 pitch. The static IR drop through them has not
been measured, because the ir check needs a routed top. The grid therefore
keeps the four-row stacks, whose estimated drop is about 0.7 mV above that of
stacks as tall as the strap, and removes none.

Partitions
~~~~~~~~~~

Bank *b* = {pair, column} is instance ``g_bank[b].u_bank``. Pair 0 is the
northmost row and column 0 the west column. The floorplan stage finds the
instances by master, places them with ``place_macro``, reads their outlines
back, checks that every partition's pins face west and that every partition
pin lies on an M4 track of the top.

======  =====  ======  ===========  ====================
Bank    Pair   Column  Orientation  Origin (um)
======  =====  ======  ===========  ====================
0       0      west    MY           (109.998, 650.160)
1       0      east    MY           (304.938, 650.160)
2       1      west    MY           (109.998, 468.720)
3       1      east    MY           (304.938, 468.720)
4       2      west    MY           (109.998, 287.280)
5       2      east    MY           (304.938, 287.280)
6       3      west    MY           (109.998, 105.840)
7       3      east    MY           (304.938, 105.840)
======  =====  ======  ===========  ====================

Top pins
~~~~~~~~

Pins are spread evenly along each edge, or a span of it, in the order below,
each on a track of its layer, with the layers taken in turn so that neighbors
never share a layer. The pin stage checks every layer against the top's
routing layers.

======  =====  ======  ==========  ================================================
Edge    Pins   Layers  Pitch       Order
======  =====  ======  ==========  ================================================
west    1,095  M4 M6   0.225 um    instruction pins in a 250 um span that starts
                                   1 um north of the middle of the rows, north to
                                   south: lanes 15 to 0, then ``in_valid``,
                                   ``in_store``, ``in_id``, ``in_base``,
                                   ``in_ready``, then ``rst_n`` and ``clk``
west    535    M4 M6   0.221 um    result pins in a 120 um span that starts 1 um
                                   south of the middle, north to south:
                                   ``out_valid``, ``out_id``, then lanes 15 and
                                   7, 14 and 6, down to 8 and 0, the two lanes'
                                   bits alternating
east    576    M4 M6   0.623 um    in a 360 um span centered on the middle of the
                                   rows, north to south: ``l2_req_data``,
                                   request control, fill control,
                                   ``l2_fill_data``
north   194    M5 M7   2.323 um    west to east: ``ring_clk``, ``ring_rst_n``,
                                   ``ring_in_*``, ``test_mode``, ``scan_en``, then
                                   ``scan_in[k]`` beside ``scan_out[k]``, then
                                   ``ring_out_*``
======  =====  ======  ==========  ================================================

An instruction lane group holds that lane's ``in_offset``, ``in_data`` and
``in_mask`` bits. A result group holds the ``out_data`` and ``out_mask`` bits
of lanes *j* + 8 and *j*, alternating bit by bit, because both lanes take their
words from word *j* of a folded beat. The merge's slice for word *j* then
stands beside all of its pins.
The instruction pins (``WEST_INSTRUCTION_SPAN``) and the result pins
(``WEST_RESULT_SPAN``) take spans of their own on either side of the middle,
2 um apart (``WEST_PIN_GAP``). The front stages then stand beside their lanes
north of the middle, and the merge and output register beside the result pins
south of it, so that the rows' result buses run straight into the merge and
do not share the region's vertical tracks with the front stages' lane fields
on both sides of the middle. With both kinds of pin mixed by lane over one
360 um span (runs 29 to 35), the merge and the front stages spread over the
whole span, and every row bus crossed most of the region's cuts. The east
pins take a 360 um span (``EAST_PIN_SPAN``) beside the link's fence. Spread
over the whole edge, they drew each bit's fill slots away from its head
register, and the head's multiplexer missed by 1.25 ns (run 31).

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
partition, the M8 straps take stacked vias down to its M5 straps and vias up
to M9. M8 stays off the top's regions, where its straps would block the
rails' stacks to M9. Every stack through V6 and every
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
they cross 7.7% (top run 20, and runs 29 to 33 on the revised floorplan).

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
configuration takes under ``[power]``. The grid of the 517.914 x 856.170 um
die has 170 VDD pads and 160 VSS pads, 3,300 source points in all. Every point
lies on an M9 strap of its own rail, and ``signoff/ushuaia_l1d.toml`` holds
them as its power sources, so they must be copied again when the die changes.

Top scan chains
~~~~~~~~~~~~~~~

The partitions' 32 chains pass straight through the top to ``scan_in[0]`` to
``scan_in[31]`` and ``scan_out[0]`` to ``scan_out[31]``. The top's own flops are
swapped for SDFH flops after the power grid and stitched after global
placement.

======  ============  ====================================================
Chains  Clock         Flops
======  ============  ====================================================
32-60   ``clk``       cut by x into 29 slices of equal count, each chain
                      running down the west half of its slice and back up
                      the east half, so that both ends lie near the north
                      edge
61      ``ring_clk``  the ring node's flops
======  ============  ====================================================

The reset synchronizers stay out of scan, and a chain never ends on a
synchronizer's first stage. The main clock's 29 chains hold 920 or 921 flops
each (top runs 49 and 58). The flow stops above ``SCAN_MAX_LENGTH`` (1,000).

Placement fences
~~~~~~~~~~~~~~~~

Fences shape the global placement. They are found by query, from register
names and the logic around them, and each fence's height follows from its
cells' area at a set density. They are lifted before legalization, because
the repair buffers join no fence and the legalizer would have to move them all
out. Each row's registers along the partitions' pins are not fenced but placed
one by one in a column (Register columns, below).

The west region's width is divided into three columns. The register columns
and the fold strips take the 20 um along the partitions' pins
(``COLUMN_DEPTH``), the loop and the merge take a column along the west pins,
and a lane of 34% of the region's width (``FENCE_LANE_SHARE``) stays free
between them at every height. The place stage measures the widest span that
no fence and no register column covers at every height and stops when it is
narrower than that share. A column counts from its west side to the
partitions over the height that its cells use, like a fence. In runs 40, 41
and 43 the fences closed a band of the region to every other cell, the nets
across the band stayed long, and the repair added 36,000 to 59,000 buffers.

===================  ==============================================  ==============================
Fence                Cells                                           Place
===================  ==============================================  ==============================
``select_loop``      SEL's loop state (remaining masks, pending      the west fences' column less
                     flags, read pointer copies), the credit         the reset strip, at the middle
                     counters, SEL's copy of the fill head, the      of the rows
                     invalidate command, the bank bits and shared
                     fields of SEL's issue registers, the fill and
                     load summary, and the reset registers of the
                     middle (``reset_retime``, ``front_reset``,
                     ``select_reset``, ``merge_reset``,
                     ``answer_reset``), with the logic between
                     them
``xbar``             the store's word crossbar: the fan-in of the    the loop's column at the north
                     write data and word mask copies over six        end of the select stack, beside
                     levels of logic (``XBAR_FENCE``), at 15%        the entries, at 15% density
                     density
``pair_issue_p``     pair *p*'s issue registers                      the loop's column, stacked on
                     (``u_select.g_pair_issue[p]``: the lookup       the end of the loop's fence
                     descriptor and the store's write fields)        that faces the pair's row, the
                                                                     pair nearer the middle next to
                                                                     the loop
``reset``            the reset synchronizer and its test-mode        a 6 um strip along the west
                     bypass                                          edge at ``rst_n``
``fold_b``           bank *b*'s fold gates                           a 3 um strip along bank *b*'s
                     (``u_merge.g_capture[b].u_fold``)               pin edge, a box over each span
                                                                     of the result pins that they
                                                                     use, in the west region or the
                                                                     spine
``landing``          the fill landing register                       the register columns' width,
                     (``u_link.landing_*``)                          at the middle of the rows
``merge_w``          word *w*'s hold slot bits and the output        one slice a word, stacked in
                     register bits of lanes *w* and *w* + 8, with    the order of the result pins
                     the merge's control in a slice between words    and centered on them, in the
                     4 and 3                                         west fences' column, south of
                                                                     the select stack
``link``             every other register of ``u_link`` and          the east strip, at the middle
                     ``link_reset``, with every cell between two     of the rows
                     of them
===================  ==============================================  ==============================

The fences other than the loop's take their registers and the two levels of
logic ahead of them (``FENCE_LEVELS``). The fold gates are found by name,
because synthesis keeps ``l1d_beat_fold`` as a module of its own, and the
fold's strip (``PIN_FENCE_WIDTH``) is found from the fold's nets to the
partition's pins. In run 44 each fold stood in a 5.4 um fence at its row's
middle, and its 528 input wires ran up to 80 um along the spine and the row
fences' column.

SEL's issue registers stand in one stack with the loop, each pair's at the end
that faces its row, so that the descriptor and the write fields leave toward
the row that they serve. A fence of their own north of the loop with the
merge south of it closed the region's band between them, and global placement
then left about 13,000 nets over their slew limit (runs 40 and 41). The stack
keeps the loop's width, so the free lane beside it stays as it was. SEL's
copy of the store's write fields for the link (``u_select.link_store_*``) and
the select copies ``u_merge.g_copy`` stay outside every fence.

The store's word crossbar, which builds each of the sector's eight words from
any of the held instruction's 16 lanes (about 4,200 gates from 512 bits of
entry data and 128 bits of word choice to 256 outputs), stands in a fence of
its own at the stack's north end, beside the entries, at 15% density (20% in
runs 53 to 61). While the loop's fence listed the store's word choice and the
link's copy of the write fields, it took the whole crossbar (11,085 cells in
88 um of height), the entries' 1,024 data bits ran down into it and the write
data ran out of it to both ends of the stack; the crossbar was a third of the
vertical wiring in the middle, and the busiest cut stood at 106% of the
region's tracks (run 51). Left free, the crossbar packed at the placement's
density and the overflow moved with it (run 52). In its own fence the busiest
cut fell to 79% and the placement's congestion estimate in the west region
from 11,133 to 52 (run 53, ``runs/ushuaia_l1d_crossbar.rst``). At 15% its
edge's worst 10 um tile on the global route fell from 1.65 to 1.39 times its
tracks (runs 61 and 62).

The merge is cut into slices because each bit of a row bus reaches every hold
slot and the output register. In one block its registers mixed their bits,
and every row bus crossed the block several times (run 36). In slices ordered
like the ``out_*`` pins, each bit runs to one height. ``MERGE_LANE_FLOPS``
reads a register's bit index from its name and gives the bits per lane, and
lanes *w* and *w* + 8 share slice *w* (``MERGE_SLICES``). The fences stand at
35% density (``FENCE_DENSITY``), the merge's slices too (``MERGE_FENCE_DENSITY``),
which at 50% reached 69% with their repair buffers (run 49), and the link's
too (``LINK_FENCE_DENSITY``), in the 30 um strip. In the 15 um strip the
link's fence stood at 55%, because at 35% it stretched the fill queue over
553 um (run 31). The rest of the region's logic is placed at
a target density of 45% (``PLACE_DENSITY``). At 60% the middle's logic stood
at 40 to 70% in a band about 60 um wide and 250 um tall beside an empty lane,
and run 49's global route overflowed there on M3 to M6. At 45% the band's
peak fell to 55% and placed setup improved from -740 to -284 ps, but the
global route's overflow rose from 31,842 to 35,519 (run 50), so the density
alone is not the cause. The cause was the crossbar's place (above), and the
global route's overflow with the crossbar fenced was 23,714 to 29,558 (runs
53, 58, 61 and 62), at the crossbar fence's north edge, the merge slices'
east edge, the link's strip and the middle row channel east of the spine.
With the link in the 30 um strip it is 8,947 (run 65), all of it in the west
region: the merge slices' east edge, the crossbar fence's north edge and the
lane beside the stack.

Register columns
~~~~~~~~~~~~~~~~

Each row's registers stand in a column along the west column's pin edge, in
the order of the partition's pins. Both columns keep one pin order, so the
west and east banks' pins of one port bit lie at the same height, and each
register stands in the placement row nearest its pin. The east bank's wires
then run straight east on M6 at their pin's track, and the west bank's run a
few um. In runs 44 to 48 each row's registers stood in a fence 17 um wide and
about 36 um high while their pins spanned 170 um. About 700 east crossings a
row had to leave 36 um of height eastward and climb to their pins on M7 in
the spine, and the global route overflowed at both ends. A fence over the
whole row instead let the placer scatter the row's logic, and the repair added
9,727 buffers (run 45), so the columns are placed by the script.

``COLUMN_GROUPS`` lists the column's groups in the order in which they are
placed.

=============  ===================================================  ==========================================
Group          Cells                                                Height
=============  ===================================================  ==========================================
``port``       both banks' port registers (``u_select.g_port[b]``)  the ``req_*`` or ``rst_in`` pin that it
               and ``bank_reset[b]``                                drives
``fill``       the row's fill copy (``u_link.g_fill_row[p]``:       the pins of the port registers that it
               data, entry, sector)                                 feeds, so each data bit stands beside
                                                                    both banks' ``wdata`` bit
``capture``    both banks' capture registers, group index copies    the ``rsp_*`` pins that it takes, moved
               (``u_merge.g_capture[b]``) and ``capture_reset[b]``  from the far result group onto the near
                                                                    one
``row``        the row OR (``u_merge.g_row[p].u_or``)               the capture registers that it takes
=============  ===================================================  ==========================================

The script follows each register's nets through at most three levels of
logic (``COLUMN_LEVELS``), not counting buffers and inverters, to the
partition pins that it drives, or else to those that it takes, and takes the
median pin height. A register that reaches no pin, such as a fill copy, takes
the median height of the column registers that it reaches. The result pins
form two groups, 7.9 to 45.8 um and 122.9 to 160.8 um above the partition's
south edge. A capture register of the far group stands at the height of its
counterpart in the near group, the group nearer the ``out_*`` pins (the lower
one in rows 0 and 1, the upper one in rows 2 and 3), so the far group's climb
of about 115 um lies in the ``rsp_*`` budget and not in the capture-to-merge
trip. The valid and id pins between the groups count only for a register
without other pins, and such a register is clamped to the edge of the near
group.

Each cell takes its width over ``COLUMN_SHARE`` (55%) of a row, and the rest
is left to the logic around it. A row fills from the pin edge westward, and a
cell whose row is full takes the nearest row with room, a capture register or
row OR cell within a row of the near group. The cells stay fixed through
global placement, repair and legalization, so that the placer puts the logic
around them and the repair buffers go into the room beside them, and are
released after legalization. Released before repair, the legalizer moved 101
of them more than two rows off their pins in a probe placement of run 46's
netlist. During global placement the placer's own repair leaves the columns'
nets alone, because it tried to put buffers ahead of their fixed pins and
failed.

The width follows from the cells that want each row. The pins stand on a
0.144 um pitch, 1.875 to a placement row of 0.270 um. A flop
(``SDFHx1``, 1.350 um) takes 2.700 um at 50%, and an OR cell (``OR2x6``,
0.648 um) 1.296 um at 50%. The place stage takes the busiest 15 rows (about 4
um) on average, since the few registers clamped to a group's edge spread to
the rows beside it, and each near result group's span on its own, since its
capture registers and row OR share it with the port registers whose pins lie
there. Sized from the 15-row windows alone at 50%, row 0's near group had no
room left for its capture reset register (run 49's first attempt). The
figures below are from a probe placement of run 46's netlist at 50%.

=========================================  ==========================  ==========
Stretch of the pins                        Cells a row                 Width
=========================================  ==========================  ==========
write data (``req_wdata``)                 5.6 flops (two port bits    15.2 um
                                           and a fill copy a pin)
lookup fields (``req_words`` to            3.75 flops                  10.1 um
``req_op``)
near result group                          3.75 flops, 1.9 OR cells    12.5 um
busiest 15 rows, measured                                              16.524 um
=========================================  ==========================  ==========

A row's column holds 1,926 cells: 824 port registers, 260 fill copies, 562
capture registers and 280 OR cells, 649 um2 in all. It stands from 90.474 to
106.998 um, and the fold strip from there to the partitions, so it fits the
20 um that the west fences leave. The lane between the west fences (to
52.599 um) and the columns is 37.875 um, 34% of the region's width.

Checking the top floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-check`` runs ``scripts/check_floorplan.py`` on the database that
the pin stage leaves, and CI runs it after the partition's own check, with
partition views from the partition's placement. ``make top-check-place``
runs it on the place stage's database with ``--placed``, which adds the
register columns' items. It prints one line for each item and fails when an
item fails or cannot be read.

=====================  ===========================================================
Item                   Rule
=====================  ===========================================================
partitions             eight instances of ``l1d_bank``, each MY, fixed, with its
                       pins on its west edge
columns                the partitions of each column share one x
spine, row channels    wider than 0 and at most 12 um, each channel measured on
                       its own
margins                the west region and the east, north and south strips
                       within 2.2 um of their settings
south strip            no row, and no cell but taps, decoupling cells and spare
                       cells
aspect                 height over width from 1.65 to 1.95
pin sides              ``in_*``, ``out_*``, ``clk`` and ``rst_n`` on the west
                       edge, ``l2_*`` on the east edge, ``ring_*``, ``scan_*``
                       and ``test_mode`` on the north edge
``clk``, ``rst_n``     within 5% of the die height from the middle of the rows
routing layers         M2 to M7 in the settings, every pin on one of them
column pin heights     on a placed top, each row's port registers and fill
                       copies within two placement rows (0.54 um) of their
                       pin's height
column capture band    on a placed top, each row's capture registers at most
                       two placement rows outside the row's near result group
=====================  ===========================================================

The channel and aspect limits are written in the script, not read from the
settings, so that a setting cannot widen them. A settings file with a 14 um
spine (and a raised ``MAX_CHANNEL``, so that the floorplan stage does not
stop first) fails with ``check_floorplan: FAIL spine: 13.986 um, limit
12.0 um``. The settings of the 64 um region, read against the database of the
110 um one, fail with these lines:

.. code-block:: text

   check_floorplan: FAIL margin west_region: 109.998 um against 64 um
   check_floorplan: FAIL margin south_strip: 103.680 um against 28 um
   check_floorplan: FAILED, 2 items

The column items find each register's pin height from its nets in the same
way as the place stage, following buffers and inverters that the repair
added. Two placement rows cover the rounding to the nearest row (at most half
a row) and the rows beside it that a register takes when its own is full.
Run 46's placement, with each row's registers in fences about 36 um high,
fails every column item:

.. code-block:: text

   check_floorplan: FAIL column 0 pin heights: 1084 port registers and fill copies, 1070 more than 0.54 um from their pin's height, worst 79.80 um (u_select.g_port\[0\].wdata\[3\]$_DFF_P_), 0 without a pin, 0 unplaced
   check_floorplan: FAIL column 0 capture band: 562 capture registers, 363 more than 0.54 um outside the near result group 658.0 to 695.9 um, worst 28.90 um (u_merge.g_capture\[0\].data\[203\]$_SDFF_PP0_)

PROBE_PASS_LINES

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

Global route of the placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree is built only on a placement whose global route fits, and the
trips between the regions are judged on the global route's parasitics, since
the placement estimate takes one wire resistance close to M3's (about 32 ohm
per um against about 12 on M6 and M7) and overstates a repeated 500 um trip.
``make top-place-groute`` routes the placed database with CUGR, the route
stage's router, with the route stage's layer adjustments and the clocks still
ideal.

The crossings go on the upper layers in two ways. The stage reads the worst
path to each endpoint of every group in ``CROSSING_GROUPS`` with placement
parasitics, and every net on such a path whose pins span 150 um or more from
west to east (``CROSSING_MIN_SPAN``) crosses a partition, where only M6 and M7
are free. Those nets are held to ``CROSSING_LAYERS``: CUGR gives a layer range
of its own only to clock nets, so the stage marks them as clock nets for the
route, with the clock layer range set to M4 to M7, and sets them back
afterwards. M4 and M5 are blocked over the partitions, so a held net crosses
them on M6 and M7 and can still use M4 and M5 at either end. Held to M6 and
M7 alone, the nets that end at the east column's pins filled M7 in the spine
and detoured through the south and east strips (run 46). With M5 they still
had to leave the row fences' column on M6 (run 47). The worst 10% of all nets by slack (``CRITICAL_NETS_PERCENTAGE``)
are the router's critical nets, which its resistance-aware cost draws onto
the upper layers. Run 44 held every crossing net over 40 um to M6 and M7, and
the route overflowed by 952,386, mostly in the spine, the row channels and the
west region where those nets end, against 65,887 with no net held.

The stage then reports the overflow, the share of the held nets' guides on
the held layers and on M6 and M7, the west region's cut demand on the route's guides, WNS and TNS on
``clk`` and on each group, and the port budgets below. It fails when the
overflow is above ``ROUTE_MAX_OVERFLOW``, after it has written its database
and reports, and ``top-cts`` runs only after it passes.

==========================  ===============================================  ======
Budget                      Measured on the paths of                         Limit
==========================  ===============================================  ======
``req_west``, ``req_east``  each column's port registers and ``bank_reset``  300 ps
                            to the partition's ``req_*`` and ``rst_in``
                            pins, as the arrival at the pin
``rsp_west``, ``rsp_east``  each column's ``rsp_*`` pins to its capture      400 ps
                            registers, as the period less the slack and
                            the arrival at the pin, which counts setup and
                            uncertainty
==========================  ===============================================  ======

The groups ``req_*`` and ``rsp_*`` are path groups of their own from
placement on, so both stages report the same groups.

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
``top-check``          the floorplan check on the pin stage's database
``top-check-place``    the floorplan check with the register columns on the
                       place stage's database
``top-pdn``            power grid and pad source points
``top-scan``           scan flops
``top-place``          fences, global placement, chains, repair, detailed
                       placement, reports and a picture
``top-place-groute``   global route of the placement with ideal clocks, the
                       crossings on M4 to M7, the cut demand, the groups and
                       the port budgets on the route's parasitics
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

The top has been placed at full size with folded beats on the 110 um region
(runs 44 to 46), and runs 47 and 48 route run 46's placement again with the
held crossings allowed onto M5, then onto M4 and M5. Timing is at the slow corner with ideal clocks at
both levels, the partitions are timed by views of the partition's placed
database, and their SRAMs have typical-only models, so every figure below is
an estimate. ``runs/ushuaia_l1d_placement.rst`` gives the runs, the global
routes of their placements and the groups of each.

==================================  ===============  ===============  ===============
Figure                              Run 44           Run 45           Run 46 (48)
==================================  ===============  ===============  ===============
placed standard cells               106,365          114,743          107,321
setup WNS, TNS on ``clk``           -292.4 ps,       -587.7 ps,       -263.9 ps,
                                    -39.2 ns         -402.5 ns        -39.1 ns
capture to the merge, west, east    +43.7, +25.7 ps  +38.8, +53.5 ps  +70.7, +106.4 ps
the same on the global route        +122.8, +81.9    -9.7, +11.1 ps   +46.8, +76.7 ps
                                    ps                                (+52.2, +83.2)
west region density                 12.7%            13.3%            13.0%
busiest cut, placement and route    53%, 60%         55%, 62%         50%, 56% (56%)
overflow, placement estimate        346,438          463,801          253,644
overflow, global route              952,386          326,307          237,086
                                                                      (51,753)
==================================  ===============  ===============  ===============

The folded beats brought the busiest cut from 111% (run 42) to 50 to 56% of
its tracks, so the region's width is no longer set by its cut. The global
route of no placement fits. The overflow lies at the ends of the east
column's crossings and in the detours that those nets take around them: the
row fences' column, where both columns' port and capture registers use most
of M6 and M4, and the spine, whose M7 the held nets filled in run 46. With M5
open to them (run 47) the spine cleared, and with M4 as well (run 48) the
overflow fell to 51,753, mostly on M4 and M6 in the row channels, the west
region and the north strip. A few hundred east crossings still detour
around the die within the strips' capacity. The
capture-to-merge trip misses +100 ps on every route, on row 0's group index,
which crosses about 300 um of the region to the merge. No clock tree has been
built on these placements.
