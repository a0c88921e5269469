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
