Top placements, runs 1 to 5
===========================

The top was synthesized around the partition's views and placed five times at
full size on the designed floorplan: eight partitions R0 and MY about a 12 um
spine, 402 x 715 um with the current partition. Its synthesized netlist has
61,067 cells (55,273 without buffers and ties) and 14,504 flops. Placement
brings it to about 80,500 cells. All runs use ideal clocks at both levels.

Runs 1 and 2: the partition's views
-----------------------------------

Run 1 reported -2,601 ps. The partition had no clock tree yet, and
``write_timing_model`` put 2.7 to 5.4 ns of clock insertion into its view.
``flow/l1d_bank/views.tcl`` now drops those arcs while the partition has no
tree, and run 2 came to -909 ps.

Runs 3 to 5: test pins and the real paths
-----------------------------------------

Run 2 showed ``scan_en`` unbuffered, with slews of 1.9 us at its 14,509 SE
pins, because a net under case analysis is neither buffered nor repaired.
Runs 4 and 5 leave ``scan_en`` and then ``test_mode`` free in the flow alone,
and sign-off still holds both by case analysis. With ``test_mode`` free, the
reset synchronizer's test bypass carries ``ring_rst_n`` straight to
``ring_out_valid`` (-1,578 ps), a path that does not exist in either mode and
is left out of the figures.

Run 5's worst paths at SS:

==========================================================  ===========
Endpoints                                                   Slack (ps)
==========================================================  ===========
``issue_wdata`` (store data build)                          -742
``record_count``, ``entry_count`` (credits)                 -690
``g_pair`` issue registers                                  -656
``l2_fill_credit``, ``out_valid`` (reset gated in logic)    -633, -580
ring invalidate synchronizer into the select loop           -625
request queue, from the captured miss descriptors           -559
select loop, remaining mask to itself                       -373
AG adders                                                   -224
``rsp_*`` to ``out_data`` (trip from the banks)             -134
``req_*`` (trip to the banks)                               +76
==========================================================  ===========

``skid_valid`` selects about 1,500 bits of the held instruction, and its
buffer tree costs 300 to 400 ps at the start of every SEL path. ``rsp_valid``
selects a 528-bit output mux, whose tree costs about 250 ps. The global route
estimate overflows by 1.8 million, mostly vertically on M3 and M5 in the
spine, where the result and request buses of both columns run.

The scan ports' functional budget of 400 ps failed by up to 264 ps from the
north edge to the southern partitions. Those paths carry nothing in functional
use. The top's scan ports now get 100 ps in functional use and the
partition's 500 ps, which leaves about 400 ps for the wire between them; this
has been checked by ``signoff --early`` at both levels, not yet by a
placement.

Next
----

* SEL: one register for the held instruction, or per-group copies of
  ``skid_valid``; the loop state reduced to the remaining line leaders.
* Store data: build the sector data and word mask in the cycle after SEL from
  the registered served mask, since the partition uses them first at DA.
* Register the invalidate command in the spine after its synchronizer, and
  drive ``out_valid`` and ``l2_fill_credit`` straight from flops with the reset
  distributed through one register per region.
* Merge: register the per-row OR in the spine and take one of the three spare
  latency cycles (9 to 10 cycles against the limit of 12).
* Spine: move the long buses onto M6 and M7 over the partitions, or revisit
  the spine width against the 12 um limit.

Not run: clock trees, routing, and ``signoff`` on the top's layout.

Placements on the routed partition, runs 21 to 27
=================================================

Runs 21 to 26 place the top around the views of the routed partition run N,
with ideal clocks, at SS. Run 20, on the views of the placed partition,
ended placement at -682.5 ps and -497 ns. Its 2,802 failing endpoints were grouped
by start and end register group. In the worst groups three quarters of the
delay was nets and repeaters, and the paths ran two to four times the
distance between their ends, so the fixes below shorten wires and take
fan-out off long nets before they cut logic.

=============================================  ==========  =========  ===============
Group at run 20, start to end                  Slack (ps)  Endpoints  Path, ends (um)
=============================================  ==========  =========  ===============
``ring_rst_n`` to ``ring_out_valid``           -1,614      1          332 for 323
row valid to the hold buffer's select copies   -682        4          1,399 for 541
AG to the held store words (line match)        -550        25         791 for 405
hold count into the select loop                -550        16         1,036 for 443
captured miss flags to the request queue       -544        208        1,138 for 333
``rst_n`` to ``l2_req_data`` (test bypass)     -513        219        1,533 for 442
SEL's first leader to its own next state       -374        4          735 for 9
=============================================  ==========  =========  ===============

The select loop fence
---------------------

The fence took every cell in the fan-in of the loop's registers, and two
thirds of them were the line match from AG. At 35% density that made the
fence 12 x 307 um, and SEL's own paths ran up and down it. The fence now
takes only the cells that are both in the fan-in and in the fan-out of its
registers, which is the loop's own cycle, and its register list gained the
rest of the loop's state: the pending pairs, the held valid and started
flags, the queue and store credits, the store gaps, the skid flag, the
invalidate command and the fill queue's slot state. Run 21 placed the
committed RTL with the new rule alone:

.. code-block:: text

   place: 6665 cells that only feed the select loop stay outside its fence
   place: fence select_loop holds 2795 cells, 396 um2, in 12.0 x 94.5 um at y 359.4 um
   worst slack max -1607.44
   u_link.queue_sectors[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  941.02 1323.68 -382.66 (VIOLATED)

With the routed partition's views as well, that took ``clk`` from -682.5 to
-382.7 ps. The line match and
SEL's internal groups left the list, and the issue registers became the
next limit: their trips to the partitions kept +500 ps while their inputs
from SEL missed by up to 250 ps. Each pair's issue fence therefore stands
halfway between its row and the loop (``ISSUE_FENCE_PULL``).

RTL changes
-----------

Each change passed the top's bench before the next one, and the timing of
the ports did not change except where noted.

* Reset. ``in_ready``, ``out_valid``, ``l2_req_valid`` and
  ``l2_fill_credit`` still clear at the synchronizer's first edge. The output
  register's fields have no reset now: copies of ``out_valid``, one per lane
  group, zero ``out_id``, ``out_mask`` and ``out_data`` between beats. The
  request fields take the link's own reset and load only with a request,
  without the old clear by ``!sending`` that fanned out to 310 flops. The
  synchronizer's output, which in test mode is ``rst_n`` itself, now reaches
  a few registers instead of 850.
* Ring. ``ring_out_valid`` is its register, without the AND with the ring
  reset. The old path ran from ``ring_rst_n`` through the synchronizer's
  test-mode bypass to ``ring_out_valid`` under both the reset's 1.0 ns
  ``set_max_delay`` and the ring's 2.2 ns output delay, so it could never
  pass. The word now drops at the first ``ring_clk`` edge of a ring reset.
* Merge. The beat kinds are registered from the bank pins beside the hold
  buffer, the hold room is registered as two flags that SEL chooses between
  with its own reservation register, and each lane group reads the hold
  buffer's head with a one-hot copy of the pointer. All three are exact
  retimings.
* Link. A descriptor register per pair sits between the captured bank
  answers and the request queue, so misses and write-throughs enter the
  queue at edge 9 instead of 8, both through the same register. The queue's
  head and the store buffer's read slot are one-hot.
* SEL and the front. ``issue_valid`` and ``issue_op`` are registered with
  their pair's fields, four copies of ``skid_valid`` select the held payload,
  and the base's low half has a copy for each half of the lane adders.

No spare latency cycle was used. The load hit latency stays at 10 cycles.

Results
-------

Placement timing at SS with ideal clocks. The path delay group holds the
reset ports' and the crossings' bounds. The overflow is the congestion
estimate's first pass with the global route's layer adjustments.

==============================  ==========  ==========  ==========  ==========
Figure                          Run 20      Run 21      Run 23      Run 26
==============================  ==========  ==========  ==========  ==========
worst slack, all groups (ps)    -1,613.5    -1,607.4    -479.4      -661.0
TNS (ns)                        -497.3      -275.1      -207.7      -160.1
failing endpoints on ``clk``    2,377       1,728       1,171       1,299
path delay group (ps)           -1,614      -1,607      -28.8       met
select loop (ps)                +90.8       +137.1      +155.5      +141.1
trip to the banks (ps)          +32.5       +87.9       -12.2       +41.6
trip from the banks (ps)        -58.1       +100.0      +189.4      +179.6
standard cells                  84,250      82,850      80,145      80,704
overflow estimate               460,704     512,320     604,227     592,460
==============================  ==========  ==========  ==========  ==========

Run 20 used the placed partition's views and run 21 onwards the routed
partition's, so the first step mixes both. Run 21 is the committed RTL with
the new fence. Run 23 lacks the one-hot queue pointers, the two SEL register
changes and the fence's last members (the invalidate command and the fill
queue's slot state), which run 26 adds. Run 26 also keeps two copies of the
base instead of four, for the chain length below.

Run 26's worst group is the output cycle of the merge, from a lane group's
copy of the row selects to the output register:

.. code-block:: text

   u_merge.out_data_word[240]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  922.29 1583.28 -660.99 (VIOLATED)

About 600 ps of that path is the repeater tree of one copy, which drives
1,024 selects along 290 um of the spine before the first gate. The same group
was at -284 ps in run 23, so it follows the placement of the merge's lane
logic rather than a change to it. A copy of each row select beside its row
register would give each copy 128 loads. The next groups are the fill
queue's ready OR into the shared issue register (-432 ps) and the fill age
matrix into the loop (-249 ps), which stayed beside the link when the slot
state joined the fence.

The overflow estimate grew by 29% from run 20 to run 26 while the total wire
length fell from 2.80 to 2.62 million um. The increase is on M3, whose
capacity also fell with the routed partition's views (1,667,622 to 1,609,116).
Where the added M3 demand stands has not been mapped.

Run 28: the committed state
---------------------------

Run 28 places the top from this commit's files with the views of the routed
partition run O, as ``make top-place`` builds them, each corner's view in a
session of its own. Run O's balanced tree gives the partition views a
smaller spread of clock-to-output, and the place stage read:

.. code-block:: text

   place: fence select_loop holds 4074 cells, 545 um2, in 12.0 x 130.1 um at y 359.4 um
   worst slack max -477.99
   tns max -109146.91
   worst slack min -7.60
   Total         15626088       4207722           26.93%            64 / 106 / 602567

The select loop keeps +200.3 ps, the trip to the banks +60.5 ps and the trip
from the banks +110.7 ps. The worst group is again the merge's output cycle,
from a lane group's copy of the fill rows to the output register
(``u_merge.g_copy[1].fill_rows[1]`` to ``u_merge.out_data_word[240]``), and
then the fill queue's age matrix into the shared issue register (-348 ps).

What failed or was not run
--------------------------

Run 22 stopped in placement (STA-0341) because its script was replaced
while the stage was reading it. Runs 24 and 25 stopped at the place stage's
chain length check (1,167 and 1,151 flops against 1,150): a split of the
shared issue register into a fill half and a store half, which took the fill
queue's ready OR off 264 data inputs, added 264 flops, and is left out until
the chains have room. The fifteen main-clock chains are now 1,146 or 1,147
flops long, just under that limit.
Run 27 kept the row kinds once for every two lanes instead of once for
four, for run 26's worst group. It stopped in legalization with one repair
buffer left without a site (``[ERROR DPL-0036]``, ``wire57121``), and the
change was taken out again. No clock tree, global or detailed route, or
sign-off timing was run on these placements.

The revised floorplan, runs 29 to 33
====================================

Runs 29 to 33 place the top on the revised floorplan: every partition MY with
its pins to the west, a west region for the front stages, SEL and the merge,
the east column's port registers in the spine and the L2 link in an east
strip. All use the views of the routed partition run O, ideal clocks at both
levels and the slow corner with OCV and uncertainty. Every timing figure rests
on the SRAMs' typical-only views and is an estimate. The overflow is the
congestion estimate's single FastRoute pass with the global route's layer
adjustments.

The place stage now reports each path group on its own: the main clock over
its real paths, the select loop, the trips to and from each column, and the
L2 crossing in both directions (``link_out`` from the link's registers to any
other, ``link_in`` the reverse). It also prints the density of each region and
the vertical demand at the west region's busiest cut, from the route guides of
its congestion estimate.

Run 29: the first placement
---------------------------

Run 29 placed the committed RTL, as synthesized for run 28, on a 45 um west
region (die 437.886 x 726.570 um, aspect 1.659). The select loop's fence stood
at the middle of the west region, and each pair's issue registers and row
register stood in fences of their own at the region's east edge, level with
their row.

.. code-block:: text

   place: group clk worst -262.1 ps, total -171.862 ns, 2192 failing endpoints
   place: region west_region     10730 um2 of cells in    32683 um2, density 32.8%
   place: region east_strip        247 um2 of cells in    10907 um2, density 2.3%
   Total         19316202       5434422           28.13%            30 / 126 / 573879

The worst paths ran from the L2 fill ports to the fill queue, which the placer
had drawn into the west region, 400 um from its pins, because every consumer of
the queue stood there (``l2_fill_source[3]`` to ``u_link.slot_gap[3]``,
-262 ps). The east strip held 2.3% of its area. The link's worst internal path
was the fill pick, from a slot's valid bit through the age choice and a pick
tree of 370 ps into the shared write data register (-144 ps).

The west region's density was 32.8%, which leaves room for the quarter that
the clock tree and hold repair add. Its vertical tracks were not enough. At
the busiest cut, 14 um above the middle of the rows, 3,756 wires crossed on
M3, M5 and M7 in the region and 493 on M7 over the west column, 83% of the
5,117 tracks of both and 156% of the region's own 2,401. Sorted by the
registers at their ends, 971 of the wires in the region carried the result
data of rows 0 and 1 to the merge at the middle, about 700 the lane addresses
and data from AG to SEL's held fields, and about 400 SEL's fields to the
issue registers. The congestion estimate left 80% of its overflow in the west
region, 496,000 of it on M3.

Run 30: the west region resized
-------------------------------

The demand rule gives the width: 4,249 wires at 70% of 53.4 *W* + 2,716
tracks needs *W* of 62.8 um, so the region became 64 um. At that width the
die's aspect would fall to 1.59, so a 28.080 um south strip holds it at 1.652
(die 456.894 x 754.650 um). Run 30 stopped at the start of its place stage
with ``[ERROR STA-0161] Usage: get_fanin``, because its script and settings
were replaced with the next run's while the stage started, and it read a mix
of both. It left no figures.

Run 31: per-bank registers and the link in the east strip
---------------------------------------------------------

Run 31 placed the new RTL on the 64 um region: one issue register and one
result capture register for each bank (``u_select.g_port[b]``,
``u_merge.g_capture[b]``), eight hold slots, a fill head register in the link
and 27 top scan chains. Its synthesis has 83,472 cells. Each bank's port and
capture registers stood in fences beside its pins, at the west region's east
edge for the west column and in the spine for the east column, and every
register of the link stood in a fence in the east strip at 35% density.

.. code-block:: text

   place: fence link holds 11016 cells, 2904 um2, in 15.0 x 553.0 um at (449.4 387.4) um
   place: scan chain lengths 973 974 974 974 973 974 974 974 973 974 974 974 974 973 974 974 974 973 974 974 974 973 974 974 974 974 51
   worst slack max -1253.61
   tns max -1952066.00
   Total         23554935       11328906           48.10%            70 / 110 / 1473425

The trips to and from both columns and the select loop met their cycle, but
the link's head register missed by 1,254 ps. Its path from a slot's waiting
bit through the choice of the oldest slot (550 ps), the broadcast of the
choice (400 ps) and the 15-way multiplexer (300 ps) then ran another 900 ps of
repeaters to the head flop. At 35% the 15 um fence was 553 um tall, the fill
slots of each bit stood beside that bit's pin, spread over the whole east
edge, and the head flops stood at the middle beside their eight destinations.
The crossings missed by about 700 ps in both directions.

The stage stopped with ``[ERROR STA-0341] incomplete command at end of file``
after its congestion estimate, because its script was edited while it ran.
The database and the timing reports had been written, and the guides were
written again from the database in a session of their own for the demand.

Run 32: a compact link
----------------------

Run 32 put the L2 pins in a 360 um span at the middle of the east edge, as on
the west edge, and raised the link fence's density to 55%, which makes it
352 um tall.

.. code-block:: text

   place: fence link holds 11016 cells, 2904 um2, in 15.0 x 352.1 um at (449.4 387.4) um
   place: group clk worst -868.9 ps, total -443.082 ns, 2736 failing endpoints
   place: group link_out         worst -399.3 ps, total -170.874 ns, 1230 of 2100 endpoints failing
   place: group link_in          worst -526.5 ps, total -20.195 ns, 136 of 1826 endpoints failing
   place: west region busiest cut at y 375.8 um, 3592 wires in the region and 1685 on M7 over the column
   Total         23553832       7288903           30.95%            103 / 95 / 732169

=================================  ==========  ==========  ==========
Figure                             Run 29      Run 31      Run 32
=================================  ==========  ==========  ==========
setup WNS on ``clk`` (ps)          -262.1      -1,253.6    -868.9
setup TNS on ``clk`` (ns)          -171.9      -1,951.6    -443.1
failing endpoints                  2,192       8,346       2,736
select loop (ps)                   +115.9      +103.3      +196.1
trip to the west column (ps)       -50.9       +130.4      +217.3
trip to the east column (ps)       -119.2      +191.4      +163.5
trip from the west column (ps)     +176.5      -164.1      +177.3
trip from the east column (ps)     -101.3      -248.7      -1.8
L2 crossing, out of the link (ps)  -144.3      -706.3      -399.3
L2 crossing, into the link (ps)    -142.6      -691.6      -526.5
hold WNS at FF (ps)                -5.6        -3.0        -7.9
standard cells                     81,359      132,978     114,326
west region density                32.8%       32.1%       23.8%
busiest cut, share of tracks       83%         115%        86%
overflow estimate                  573,879     1,473,425   732,169
=================================  ==========  ==========  ==========

Run 29 has the earlier RTL, so the step to run 31 mixes the RTL with the
floorplan. The per-bank registers moved the request and result trips off the
critical list in both columns, as the plan intends. The worst paths of run 32
are all the link's head choice into ``u_link.fill_head_data`` (-869 ps). The
choice of the oldest of fifteen slots and the 256-bit multiplexer behind it
take a cycle and a half even with the link compact, so the head needs a
register stage of its own in the RTL, or a choice made one cycle ahead. The
crossings miss where logic stands ahead of the far register:
``miss_valid[4]`` through the descriptor's line select into
``u_link.g_descriptor[2]`` (-527 ps), and the head's slot into SEL's store
credits (-385 ps). The head data itself reaches bank 7's port in the spine at
-399 ps over 470 um of a congested strip.

The total is spread differently from the worst paths. Sorted by endpoint
register, run 32's -443 ns falls mostly on the port registers of the southern
and eastern banks and on the head register:

=========================  =========  ============  ============
Endpoints                  Run 32     Run 32 (ns)   Run 33 (ns)
=========================  =========  ============  ============
``u_select.g_port[7]``     383        -86.0         -144.2
``u_select.g_port[5]``     320        -54.5         -104.8
``u_select.g_port[6]``     295        -52.2         -94.4
``u_select.g_port[4]``     256        -23.9         -56.5
``u_select.g_port[3]``     264        -19.5         -61.2
``u_link.fill_head_data``  236        -98.8         -131.1
``u_link.l2_req_data``     242        -36.0         -6.5
=========================  =========  ============  ============

The port registers take SEL's per-pair fields (set, tag, sectors, lanes and
words, and the store words) from logic at the middle of the west region, so
the path runs SEL's selection and then up to 270 um down the region to row 3,
and for the east column another 190 um across the west partition. Every port
register stands beside its bank's pins, as the port budgets require, so the
distance is in the path, and the farther rows and the east column lose most.
Run 33 placed SEL's logic differently and lost more there.

Run 33: the miss descriptors in the spine
-----------------------------------------

Each pair's miss descriptor register (``u_link.g_descriptor[p]``) takes the
answers of the pair's two banks and feeds the request queue. Run 33 fenced it
in the spine at its row, so that the west bank's answer crosses one partition
on its way to it and the descriptor crosses the other on its way to the queue.

.. code-block:: text

   place: fence descriptor_2 holds 159 cells, 25 um2, in 12.0 x 6.5 um at (252.9 275.4) um
   place: group clk worst -770.3 ps, total -1003.327 ns, 5782 failing endpoints
   place: group link_in          worst -55.5 ps, total -0.262 ns, 31 of 1881 endpoints failing
   place: west region busiest cut at y 375.8 um, 4732 wires in the region and 1286 on M7 over the column

The crossing into the link went from -526.5 to -55.5 ps, and the worst path,
the head choice, from -869 to -770 ps. The total grew from -443 to -1,003 ns
and the failing endpoints from 2,736 to 5,782, most of them on SEL's pair
fields into the east column's port registers in the spine (``held_first`` to
``u_select.g_port[7].tag``, -653 ps), which run 32 did not list among its
worst paths. The busiest cut rose from 86% to 98% of its tracks, and the
estimate's overflow from 732,169 to 751,176. Why the pair fields moved has not
been traced, so the descriptor fence stays out of the settings and run 32's
remain the committed ones. The place stage can still take it as a ``spine``
entry of ``ROW_FENCE_FLOPS``.

Runs 34 and 35: the reworked crossings
--------------------------------------

The RTL was reworked from run 31's paths: the merge ORs each row's two
capture registers beside the row again (with the rule that a fill keeps
lookups off both banks of its pair), beat kinds and miss flags come from the
top's capture registers instead of the partition pins, the link picks its
next fill a cycle ahead into a registered one-hot select with eight kept
copies, and pops, store slots and miss descriptors cross between registers.
Run 34 placed an intermediate state of that RTL with run 32's settings, and
run 35 the committed RTL with each row's OR fenced beside the row (the gates
that both capture registers of a row drive) and the new landing registers in
the select loop's fence.

.. code-block:: text

   run 34  place: group clk worst -768.6 ps, total -1532.644 ns, 7097 failing endpoints
   run 35  place: fence row_0 holds 1064 cells, 93 um2, in 15.0 x 17.8 um at (56.5 627.5) um
   run 35  place: group clk worst -751.9 ps, total -1643.664 ns, 8557 failing endpoints
   run 35  place: group select_loop      worst 101.2 ps, total 0.000 ns, 0 of 84 endpoints failing
   run 35  place: group to_east_banks    worst 141.8 ps, total 0.000 ns, 0 of 1648 endpoints failing
   run 35  place: group from_east_banks  worst -62.3 ps, total -0.062 ns, 1 of 2336 endpoints failing
   run 35  place: group link_out         worst -540.7 ps, total -320.705 ns, 1532 of 2125 endpoints failing
   run 35  place: group link_in          worst -76.3 ps, total -1.579 ns, 47 of 2168 endpoints failing
   run 35  place: west region busiest cut at y 370.4 um, 5794 wires in the region and 793 on M7 over the column
   run 35  place: west region tracks 3416, M7 over the column 2716, demand 107% of both, 170% of the region's

The head choice is gone from the worst paths, and the link's input crossing
went from -526.5 ps (run 32) to -76.3 ps. The select loop and both columns'
trips pass. The worst paths are now the two long crossings into the east and
southern banks' port registers: SEL's pair fields to ``u_select.g_port[7]``
(-751.9 ps), and the fill head register in the east strip to the write fields
of the port registers (``u_link.fill_head_data`` to ``u_select.g_port[3]``,
-540.7 ps). Each of them carries SEL's or the link's selection and then up to
about 600 um of wire in one cycle, so they are the crossings where the plan
adds a register stage for both columns alike (load hit latency 10 to 11 of
12) and where the fill data should travel as a pair of registered segments.
The OR gates of a row went beside their row, but the busiest cut of the west
region still carries 5,794 wires in the region and 793 on M7 over the column,
107% of the tracks against the plan's 70%, and the congestion estimate rose to
1,103,836 (run 32: 732,169). The west region's cut traffic is now mostly the
front stages' lane fields and SEL's pair fields on their way to the rows, so
the next runs need those trips registered or the region widened with a deeper
south strip.

What failed or was not run
--------------------------

Run 30 and run 31's end were lost to script edits during a running stage, and
run 30 left no figures. No clock tree, global route with overflow passes,
detailed route or sign-off timing was run on these placements. The static IR
drop of the four-row supply stacks on the new die has not been measured. The
goal of -50 ps is not met: the remaining misses are in the link and in the
crossings' logic, which the RTL must change, and the west region's vertical
demand stays above 70% until the merge ORs each row's two captures beside the
row.

The issue stage, runs 36 onward
===============================

The plan adds the port register stage PT ahead of every bank, a per-row copy
of the fill head in the spine and credit answers that enter SEL's checks in
the cycle they leave the partition. Runs 36 and 37 place run 35's netlist
with a new arrangement of the west region, and runs 38 onward place the PT
RTL. All use the views of the routed partition run O, ideal clocks at both
levels and the slow corner with OCV and uncertainty, so every timing figure
is an estimate on the SRAMs' typical-only views. The overflow is the
congestion estimate's single FastRoute pass. No setup repair runs before the
clock tree, so long wires are timed through the repair buffers that fix only
slew and capacitance.

The place stage now reports the trips between the regions as groups of their
own, from ``PATH_GROUPS`` in the settings: the select loop, SEL's issue
registers to each column's port registers (``pt_west``, ``pt_east``), the
fill head to the row copies and the copies to the port registers, each
column's capture registers to the merge, the credit answers from each
column's partition pins, and the L2 crossing in both directions. It also
reports the reset's bounded paths from ``rst_n``.

Traffic at the busiest cut of run 35
------------------------------------

The nets that cross run 35's busiest cut, 17 um below the middle of the
rows, were traced through their logic to the registers at both ends.

=====================================================================  =====  =====
Traffic, from source to sink registers                                 Wires  Share
=====================================================================  =====  =====
row results to the merge (capture or row OR to hold slots, output)     2,958  45%
front-stage lane fields (``in_*`` to IN, AG and SEL's held fields)     1,374  21%
SEL's pair fields to the per-bank port registers                       944    14%
fill head data to the port registers' write fields                     382    6%
SEL's held and skid fields among themselves                            369    6%
other (clock gate enables, port buffers, miss descriptors)             362    5%
store data, output register to ``out_*``, link, bank pins              198    3%
=====================================================================  =====  =====

The merge stood along the whole 360 um span of the ``out_*`` pins (hold slots
from y = 134 to 482 um), so every row bus reached sinks over 350 um, and the
front stages followed the ``in_*`` pins over the same span. PT removes the
per-bank pair fields and the fill head's path through the region. The rest
needs the region arranged differently: the result pins south of the middle
with the merge beside them, the instruction pins north of it with the front
stages beside them, and each row's OR on the side toward the merge.

The reset paths
---------------

Run 35's ``rst_n`` paths missed their 1.0 ns bound by up to 406 ps, because
the reset synchronizer stood in the middle row channel beside the spine,
245 um from ``rst_n``:

.. code-block:: text

   Endpoint: capture_reset[3]$_DFF_P_
        1    6.59   42.91   22.60   22.60 v rst_n (in)
        1   29.56   24.31   84.73  315.28 v wire112639/Y (BUFx16f_ASAP7_75t_R)
        2    7.39   52.73  152.52  467.80 v _123333_/Y (OA21x2_ASAP7_75t_R)
        1   15.15  186.27  216.26 1017.99 ^ _123335_/Y (NAND2x2_ASAP7_75t_R)
                    15.45    0.10 1376.99 ^ capture_reset[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                  -405.51   slack (VIOLATED)

From run 36 on, a fence holds the synchronizer and its bypass gate at the
pin, each bank's reset register joins its port fence and each capture reset
register its capture fence. The worst ``rst_n`` path then read -16.8 ps (run
36, ``bank_reset[7]`` in the spine at row 3), +17.1 ps (run 37) and +66.3 ps
(run 38).

Runs 36 and 37: the arrangement on run 35's netlist
---------------------------------------------------

Run 36 put the instruction pins in a 250 um span north of the middle of the
rows and the result pins in a 120 um span south of it, with ``clk`` and
``rst_n`` between them, and fenced the merge (hold slots, output register and
their control) west of the row fences' column by the result pins. Run 37 cut
the merge into a slice for each lane, stacked in the order of the result pins,
and turned each row's fence stack so that the OR faces the merge. Run 37
placed run 36's scan database again with only the place stage changed.

.. code-block:: text

   run 36  place: fence merge holds 7782 cells, 2055 um2, in 49.0 x 84.2 um at (24.5 326.4) um
   run 36  place: group clk worst -375.5 ps, total -275.300 ns, 2209 failing endpoints
   run 36  place: west region busiest cut at y 284.0 um, 5751 wires in the region and 475 on M7 over the column
   run 37  place: fence merge_0 holds 463 cells, 123 um2, in 49.0 x 5.4 um at (24.5 284.0) um
   run 37  place: group capture_east     worst -146.0 ps, total -27.837 ns, 596 of 4906 endpoints failing
   run 37  place: west region busiest cut at y 446.0 um, 4954 wires in the region and 566 on M7 over the column
   run 37  place: west region tracks 3416, M7 over the column 2716, demand 90% of both, 145% of the region's

The compact merge halved the total and brought the capture registers'
trips from -330 and -573 ps to +128 and -146 ps. In one block the merge's
registers mixed their bits, and its bottom edge carried 3,770 row-result
wires. The slices moved the busiest cut into the front zone, 59 um north of
the middle, where rows 0 and 1 send their results south past the front stages.
There, 1,069 distinct nets of row 0 cross the cut for its 535 result bits:
synthesis folds the merge's lookup and fill selects into each row's OR gates,
so every row drives a lookup part and a fill part to the merge, two buses
instead of one.

Run 38: the PT RTL
------------------

Run 38 placed the RTL with the issue stage (91,319 synthesized cells, 28,641
flops, 29 main-clock scan chains of 985 or 986 flops). SEL's issue registers
stood in the loop's fence and each row's fill copy in the spine.

.. code-block:: text

   place: fence select_loop holds 13297 cells, 1783 um2, in 58.0 x 88.0 um at (35.0 387.4) um
   place: group clk worst -316.9 ps, total -71.307 ns, 876 failing endpoints
   place: group pt_west          worst 32.1 ps, total 0.000 ns, 0 of 1652 endpoints failing
   place: group pt_east          worst -71.2 ps, total -1.715 ns, 66 of 1644 endpoints failing
   place: group capture_east     worst -217.3 ps, total -56.269 ns, 605 of 5461 endpoints failing
   place: group credit_east      worst 11.0 ps, total 0.000 ns, 0 of 331 endpoints failing
   place: west region busiest cut at y 429.8 um, 6253 wires in the region and 1203 on M7 over the column

PT took the total from -1,644 to -71 ns. The worst path is now inside the
link, from a fill slot's waiting bit through ten levels of the next pick into
``u_link.g_head[0].select``, with x1 gates driving 15 to 20 fF at slews up to
332 ps. The issue registers and their selects made the loop's fence 88 um
tall, which pushed the merge south of most result pins and drew the
instruction buffer's payload (``g_entry[*].data`` to ``store_wdata``, 685
wires) across the cut. The merge's head select copies (``u_merge.g_copy``)
stood outside every fence, 50 to 120 um south of the merge, so the hold slots'
data ran south to the select and back.

Run 39 gave the issue registers a fence of their own north of the loop, put
``g_copy`` into the merge's control slice and added setup repair to the place
stage. The repair found 10,187 failing endpoints and worked through about 80
a minute, so it was stopped and the repair taken out again. Before it, the
row selects ``g_copy[g].fill_rows`` had been fenced at the merge although
their loads are the rows' folded OR gates: every row select then travelled to
the row and back in one cycle (-2,019 ps before repair, on the global
placement).

Runs 40 and 41: the issue fence
-------------------------------

Run 40 kept the issue registers' fence without the repair, and fenced the
head copies but not the row selects at the merge. Run 41 left every select
copy out of the merge's fence again. Both fell apart in the same way:

.. code-block:: text

   run 40  [INFO RSZ-0034] Found 12969 slew violations.
   run 40  [INFO RSZ-0038] Inserted 36258 buffers in 12922 nets.
   run 40  place: group clk worst -885.6 ps, total -1639.336 ns, 6632 failing endpoints
   run 40  place: west region busiest cut at y 273.2 um, 11351 wires in the region and 639 on M7 over the column
   run 41  place: group clk worst -1070.1 ps, total -1552.560 ns, 7618 failing endpoints
   run 41  place: west region tracks 3416, M7 over the column 2716, demand 188% of both, 317% of the region's

Run 38's repair after global placement met 184 slew violations and added 593
buffers. With the issue fence north of the loop, the merge's slices, the loop
and the issue registers closed the west region west of the row fences from
y = 279 to 436 um to every other cell, the nets across that band were left
long, and the repair after the fences were lifted added 36,000 buffers (cells
154,034 against run 38's 119,324). The issue registers therefore stay in the
loop's fence. Run 40 also showed that part of the merge's output select, a
nine-way choice per bit, stands outside the two levels of logic that each
lane slice takes, south of the stack.

Run 42: the row OR kept as a module
-----------------------------------

Run 42 placed the current RTL, in which the row OR is the module
``l1d_row_or`` that synthesis keeps (96,008 synthesized cells), with run 38's
fences and each row's OR fenced by its cells' names (535 cells a row). Its
floorplan, pins, grid and scan stages ran with one thread while run 41's place
stage ran, and its place stage with four.

.. code-block:: text

   place: fence row_0 holds 535 cells, 47 um2, in 15.0 x 9.2 um at (56.5 634.2) um
   place: group clk worst -234.8 ps, total -72.007 ns, 985 failing endpoints
   place: group pt_west          worst 33.5 ps, total 0.000 ns, 0 of 1648 endpoints failing
   place: group pt_east          worst -129.0 ps, total -2.224 ns, 85 of 1644 endpoints failing
   place: group fill_row_in      worst 67.6 ps, total 0.000 ns, 0 of 1041 endpoints failing
   place: group fill_row_out     worst -34.7 ps, total -0.035 ns, 1 of 2109 endpoints failing
   place: group capture_west     worst -14.2 ps, total -0.111 ns, 28 of 5456 endpoints failing
   place: group capture_east     worst -141.5 ps, total -58.313 ns, 736 of 5473 endpoints failing
   place: group credit_west      worst 109.3 ps, total 0.000 ns, 0 of 331 endpoints failing
   place: group credit_east      worst 0.0 ps, total 0.000 ns, 0 of 331 endpoints failing
   place: group link_in          worst -10.1 ps, total -0.116 ns, 20 of 2222 endpoints failing
   place: reset from rst_n    worst 57.2 ps, 0 of 31 endpoints failing
   place: west region busiest cut at y 429.8 um, 5207 wires in the region and 1605 on M7 over the column
   place: west region tracks 3416, M7 over the column 2716, demand 111% of both, 152% of the region's
   Total         23536376       8258687           35.09%            50 / 116 / 898579

The worst path is still the link's next pick, ``u_link.slot_waiting[8]`` to
``u_link.g_head[4].select[7]`` (-234.8 ps). The trips that miss are read
through the place stage's slew repair alone. The east column's PT trip,
``u_select.lookup_id[3]`` to ``u_select.g_port[7].id[3]`` (-129.0 ps), is
about 520 um of BUFx6f and BUFx3 repeaters at 60 to 160 ps each. The east
capture trip runs from ``u_merge.g_capture[1].data[120]`` in the spine through
an INVx2 (214 ps at 272 ps of slew) across the west partition to row 0's OR,
then 290 ps of repeaters to the merge and four levels of its select into
``u_merge.out_data_word[120]`` (-141.5 ps). The credit answers reach SEL with
0.0 ps to spare from the east column and +109.3 ps from the west.

The busiest cut, 42 um north of the middle, carries 6,812 wires, 111% of its
tracks. Traced to their registers, 1,728 are rows 0 and 1's results on their
way to the merge, 668 the instruction buffer's data into the store operation
register (``g_entry[0].data`` to ``store_wdata``), 433 the store operation on
to the link's store slots, 553 row 1's fill copy reaching ``g_port[2]``
through the west region instead of straight across its partition, and 1,310
the instruction buffer's own fields. At 70% the region would have to be
131 um wide, with a south strip of about 140 um to keep the aspect, so it was
not resized.

Before and after
----------------

=================================  ==========  ==========  ==========  ==========
Figure                             Run 35      Run 37      Run 38      Run 42
=================================  ==========  ==========  ==========  ==========
RTL                                before PT   before PT   PT          PT, row OR
                                                                       kept
setup WNS on ``clk`` (ps)          -751.9      -351.2      -316.9      -234.8
setup TNS on ``clk`` (ns)          -1,643.7    -265.9      -71.3       -72.0
failing endpoints                  8,557       2,328       876         985
select loop (ps)                   +101.2      +230.8      +284.1      +261.8
PT, west column (ps)               -534.0      -240.2      +32.1       +33.5
PT, east column (ps)               -751.9      -351.2      -71.2       -129.0
fill head to row copies (ps)       \-          \-          +49.6       +67.6
row copies to PT (ps)              \-          \-          -7.6        -34.7
capture to MG, west (ps)           -329.8      +127.5      -24.0       -14.2
capture to MG, east (ps)           -573.4      -146.0      -217.3      -141.5
credit answers, west (ps)          +447.5      +492.6      +133.4      +109.3
credit answers, east (ps)          +293.1      +310.8      +11.0       0.0
L2 crossing, out of the link (ps)  -540.7      +299.0      +341.6      +354.4
L2 crossing, into the link (ps)    -76.3       -8.6        -71.7       -10.1
reset from ``rst_n`` (ps)          -405.5      +17.1       +66.3       +57.2
hold WNS at FF (ps)                -5.4        -7.9        -7.9        -8.0
standard cells                     117,193     105,126     119,324     118,862
west region density                27.1%       23.0%       24.9%       24.3%
busiest cut, share of tracks       107%        90%         122%        111%
overflow estimate                  1,103,836   1,111,909   1,534,376   898,579
=================================  ==========  ==========  ==========  ==========

Run 35's group figures other than the main clock, the select loop and the
link come from the new groups applied to its database in a session of their
own. Runs 35 and 37 have no fill copies, so their PT groups include the fill
and store selects ahead of the port registers.

What failed or was not run
--------------------------

None of the issue's goals is met at placement: the main clock misses by
235 ps against -50 ps, and of the crossings only the select loop, the west
column's credit answers, the fill head's copies and the link's way out show
+100 ps. The busiest cut stays at 111% of its tracks against 70%, so the
region was not resized and no clock tree was built. Run 39's setup repair
in the place stage was stopped after about twenty minutes, and runs 40 and
41 placed worse than run 38. The row register beside each row that the plan
keeps in reserve for the capture trips has not been added. The global route
with overflow passes is reported in ``ushuaia_l1d_route.rst``. No timing
after repair, clock tree, detailed route or sign-off timing exists for these
placements, and the partition views are those of run O.

Run 43: the store register fenced north of the loop
===================================================

Run 43 places the scan database of run 42's netlist with three changes to the
place stage. The store operation register (``u_select.store_w*``) and its word
select leave the loop's fence and get their own fence north of it, west of
the row fences' column. The select reads both entries of the instruction
buffer, so the loop's fence had drawn their data across the busiest cut
(668 wires in run 42). The merge's lane slices take four levels of fan-in, so
that the nine-way output select joins them (run 40). A setup repair, capped
at 300 iterations, runs before legalization.

.. code-block:: text

   place: fence select_loop holds 9198 cells, 1223 um2, in 58.0 x 60.5 um at (35.0 387.4) um
   place: fence store holds 4488 cells, 586 um2, in 43.0 x 39.4 um at (27.5 437.4) um
   place: fence merge_15 holds 899 cells, 166 um2, in 49.0 x 7.0 um at (24.5 353.7) um
   [INFO RSZ-0038] Inserted 417 buffers in 141 nets.
   [INFO RSZ-0094] Found 5430 endpoints with setup violations.

The loop's fence shrank from 88 to 60.5 um, and the store fence took 4,488
cells. The timing-driven step of global placement then added 59,107 buffers
(118% more cell area) after 12,636 slew violations, the blow-up of run 40:
with a second fence stacked north of the loop, the band of the west region is
closed to other cells and the nets across it stay long. The 417 buffers of
the slew repair came after those. The capped setup repair stopped at
-342.9 ps with 5,374 endpoints failing. At the end of the stage, at SS with
ideal clocks:

=================================  ==========  ==========
Figure                             Run 42      Run 43
=================================  ==========  ==========
setup WNS on ``clk`` (ps)          -234.8      -416.6
setup TNS on ``clk`` (ns)          -72.0       -1,146.9
failing endpoints                  985         5,717
select loop (ps)                   +261.8      +246.4
PT, west column (ps)               +33.5       -0.7
PT, east column (ps)               -129.0      -100.8
fill head to row copies (ps)       +67.6       -38.7
row copies to PT (ps)              -34.7       -35.4
capture to MG, west (ps)           -14.2       -250.8
capture to MG, east (ps)           -141.5      -416.6
credit answers, west (ps)          +109.3      +117.8
credit answers, east (ps)          0.0         +28.5
L2 crossing, out of the link (ps)  +354.4      +333.6
L2 crossing, into the link (ps)    -10.1       -301.5
reset from ``rst_n`` (ps)          +57.2       -230.7
west region density                24.3%       27.0%
busiest cut, share of tracks       111%        158%
overflow estimate                  898,579     2,358,599
=================================  ==========  ==========

The busiest cut moved to y 446.0 um, with 7,818 wires in the region and 1,874
on M7 over the west column. The store fence is the likely cause of the
blow-up, since run 40 failed in the same way with a fence in the same band.
The four-level merge slices and the capped repair were not tried on their
own, so their effect is not known. Run 43's scripts (commit 735fc58) were
taken back out of the flow, which places as run 42 did. Run 43 ran only the
place stage, on a scan database rebuilt from run 42's files. The region was
not resized, and no clock tree or global route was run. The next run takes
the store fence out and judges the merge slices and the capped repair alone.
