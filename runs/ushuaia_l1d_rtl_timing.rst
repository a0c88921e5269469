Top RTL changes after placement run 5
=====================================

Run 5 placed the top at -742 ps at SS. Its worst paths started at the held
instruction's select, the store data build, the credit counters and the reset
gated into the port outputs, and the global route estimate overflowed in the
spine. The RTL was changed once for all of them, and the partition's data path
was changed for its own worst path at the same time.

Each change was checked by the bench before the next, and by a cycle-by-cycle
random comparison against the previous RTL wherever the timing at the ports did
not move. The timing below is the worst arrival at a register's D pin in the
synthesized netlist at SS, from OpenSTA without wires, so it shows logic depth
only. The same RTL varies by about 30 ps between synthesis runs.

=============================================  ===========  ===========
Path                                           Before (ps)  After (ps)
=============================================  ===========  ===========
store data build (``issue_wdata``)             636          486 to 512
credit counters                                633 to 640   578 to 588
``g_pair`` issue registers                     621          402
``out_valid``, ``l2_fill_credit`` from reset   279, 351     104, 129
request queue                                  612          575 to 586
select loop                                    628          580 to 598
AG adders                                      636          583 to 619
``rsp_*`` to the output register               614          443, then 432
``l2_fill_*`` inputs (550 ps input delay)      967          832
=============================================  ===========  ===========

The changes:

* SEL reads one held register. The choice between the skid register and LM is
  made in front of it, so ``skid_valid`` no longer selects 1,500 bits at the
  start of every SEL path.
* The loop state is the remaining line leaders of each pair, and the store's
  served lanes of each sector are registered, so the sector data is built from
  registers in the SEL cycle. The partition samples ``req_wdata`` with
  ``req_valid``, so the data could not move a cycle later without changing the
  partition.
* The credit counters precompute both next counts and register a nonzero flag
  for each. Each fill slot registers its store-gap flag.
* The invalidate command is registered beside SEL after its synchronizer.
* ``in_ready``, ``out_*``, ``l2_req_*`` and ``l2_fill_credit`` come from
  flops, and each region (front, SEL, merge, link, each bank) gets a reset
  register of its own.
* The merge ORs each row's two banks into row registers at a new stage MR.
  This takes one of the three spare latency cycles: the load hit latency is now
  10 cycles against the limit of 12. A fill keeps the lookup off its partner
  bank in the same cycle, so that a row register carries one kind of beat.
* The AG adders use a carry select on their upper 16 bits.

Flops went from 14,613 to 16,898, 2,140 of them in the row registers, and the
top's standard-cell area grew by about 9%.

The partition now has a merge and a 256-bit write bus for each sector, and its
group select is held once per sector with its own load condition. Its trial
placement closed setup before repair (-3.4 ps against -96 ps in run C), and
the route estimate fell from 55,152 to 46,845 overflow (M2 62.5% used). The
standard-cell area grew 3.2%.

Still open after these changes: four groups of paths keep 580 to 620 ps of
logic, which leaves little for the spine's wires, and the request queue and
the output stage still carry their long wires within one cycle. Placement of
the new RTL decides whether more is needed.

Second round and placement of the new RTL
-----------------------------------------

A placement of the first round's RTL (run 7 in the top's table) still missed by
617 ps. Its worst group started at the top's capture of the partitions'
``ack_miss_valid``, which reached almost every SEL register through the request
queue's room, and the store data build came next at -611 ps. The second round
gave SEL its own capture of the miss flags, from which it counts the queue room
that TC leaves unused, and replaced the registered served-lane mask with a
one-hot choice of the writing lane for each word. Port timing and the bench
figures did not change, and each step matched the previous RTL cycle for cycle
in a random comparison.

The RTL of commit 64256be was then placed with the same flow settings, in a
build folder of its own (run R2). Timing is setup at SS with ideal clocks and
wires estimated from the placement, over functional paths only:

====================================================  ===========  ===========
Group (startpoint to endpoint)                        Run 7 (ps)   Run R2 (ps)
====================================================  ===========  ===========
captured miss flags to SEL                            -617         none
store data build                                      -611         -464 (from the fill slots)
SEL's first column to its own next state              \-           -535
AG to the skid and held registers                     -380         -504
invalidate command to the fill choice                 \-           -441
request queue input                                   -501         -358
select loop, leaders to leaders                       -24          -5
trip to the partitions (``req_*``)                    -89          -2
violating endpoints                                   3,706        2,612
TNS (ns)                                              \-           -451
global route overflow after placement                 860,979      827,827
====================================================  ===========  ===========

The loop between the leaders now closes, but SEL's other state is spread along
the 715 um spine. The top's logic fills 92% of the area that the strips,
the spine and the row channels leave it, because the storage that the
specification fixes makes the top about three times the plan's estimate. The
next step is therefore the floorplan rather than the RTL: wider outer strips
(they are die margins, not channels between partitions, so the 12 um limit does
not bind them), a region that keeps SEL compact beside the middle rows, and the
long buses on M6 and M7 over the partitions.

Folded beats and the prepared fill pick
---------------------------------------

Top run 42 left the west region's busiest cut at 111% of its tracks, 1,728 of
its wires the result buses of rows 0 and 1, and its worst path ran ten levels
of logic from a fill slot's waiting bit into the head's select copies
(``u_link.slot_waiting[8]`` to ``u_link.g_head[4].select[7]``, -234.8 ps). The
RTL was changed for both.

* Each bank's beat is folded ahead of its capture register by
  ``l1d_beat_fold`` (``u_merge.g_capture[b].u_fold``, kept as a module): the
  lane group's ``LANES`` words, the 16-bit mask, the group index and the id.
  Capture registers, row ORs and hold slots carry the folded beat, and MG
  places each row's words by the row's own group. A row bus is 280 bits
  instead of 535 at ``LANES`` = 8.
* The link prepares the oldest waiting slot, whether any slot waits, and the
  lowest free slot in registers a cycle ahead (``u_link.oldest``,
  ``any_waiting``, ``free_pick``), so the next pick is a select of registers.
  A cycle-by-cycle comparison of the new link against the previous one, over
  three seeds of 200,000 cycles of random fills, grants, declines and "more"
  answers, matched in every output and in the pick. The same comparison
  failed from cycle 15 on a copy without the declined slots in the prepared
  set, so it sees a wrong pick.

The instance names of the placement's settings are kept. The fold adds
``u_merge.g_capture[b].u_fold``, each capture register and hold slot gains a
``group`` field, and a hold slot's ``data`` holds ``LANES`` words, so its bit
*i* belongs to lanes *i*/32 and *i*/32 + ``LANES``.

The arrivals below are the worst at a register's D pin in the synthesized
netlist at SS, from OpenSTA with ideal clocks and without wires, so they show
logic depth only. Both netlists come from the same synthesis, the flow's own
with the partition as a black box, because this build has no partition views
for ``make top-synth``.

================================================  ==============  ==============
Figure                                            Before (ps)     After (ps)
================================================  ==============  ==============
into ``u_link.g_head[*].select``, worst           429.3           322.4
into ``g_head[*].select`` from the slot state     429.3           284.5
into the prepared ``u_link.oldest``               \-              510.1
into the prepared ``u_link.free_pick``            \-              499.7
synthesized cells                                 81,759          75,643
flops                                             28,667          24,367
================================================  ==============  ==============

The path from the slot state into the select copies is now one gate and the
buffering of ``any_waiting`` over 136 select flops. The worst path into them
starts at the captured ``ack_fill_more`` registers in the west region and runs
through their OR and a buffer tree, which a placement adds its crossing wire
to. The age choice moved into the prepared registers, which stand beside the
slots in the east strip. The fold took 4,300 flops out of the capture
registers and hold slots. ``make top-synth`` reported
96,008 cells for the unfolded RTL, and the synthesis here reads 81,759 for the
same RTL, so only the difference between its two columns is comparable.

The benches gave the same figures before and after (``signoff run ... --only
lock,design,bench`` at the top, ``--out build/signoff/rtl_top``, and the
partition's own run, ``--out build/signoff/rtl_bank``).

===========================================  ==========  ==========
Bench figure                                 Before      After
===========================================  ==========  ==========
``load_hit_latency`` (to the first beat)     11          11
``warp_load_cycles``                         4.000       4.000
``fill_bytes_per_cycle``                     32.00       32.00
``miss_stream_bytes_per_cycle``              32.00       32.00
``one_line_warp_load_cycles``                4.000       4.000
``bank_lanes``                               8           8
===========================================  ==========  ==========

Coverage at the top reads 100% of lines and 99.78% of branches, and the
mutants 29 of 30 and 20 of 20 in control (``--only coverage,mutants``,
``--out build/signoff/rtl_top_cm``). The survivor is in the prepared pick:
``again`` stuck at 0 in ``arrival_waits`` (mutant 3 in
``build/signoff/rtl_top_cm/mutants/mutants.csv``, ``rtl/l1d_link.sv`` line 687,
``assign arrival_waits = any_waiting || again;``). It shows only when a fill
arrives in the cycle in which another fill's "more" answer is captured while
no slot waits. The arriving fill then waits one cycle longer, and no bench
case checks the cycle of that fill's pass. The partition reads 100% and 100%,
and 27 of 30 and 20 of 20, with the three survivors it had before
(``--out build/signoff/rtl_bank_cm``).

The assertion at the ``rsp_*`` ports was seen failing on a scratch copy
outside the repository whose banks set mask bits in both lane groups
(``rsp_mask[i] <= da_beat & (padded_mask[i] | padded_mask[(i + LANES) %
NUM_LANES])`` in ``rtl/l1d_bank.sv``):

.. code-block:: text

   fail run/test=loads: %Error: ushuaia_l1d.sv:439: Assertion failed in
   ushuaia_l1d_tb.dut.g_beat_check[0]: bank 0 beat mask ffff spans lane groups

A copy whose banks let words outside the mask through failed at line 441
(``bank 3 word outside the beat's mask 000f``). A copy whose merge placed every
lookup row by the OR of the rows' groups, the fault of one SEL cycle's beat
spanning both groups, failed seven of the twelve bench runs in the
scoreboard.

The build at LANES = 16
-----------------------

A scratch copy of this commit with ``LANES`` = 16 in ``l1d_pkg`` has no fold:
the fold module passes the port's 16 words and a constant group. Its bench ran
with ``signoff run signoff/ushuaia_l1d.toml --only design,bench --out
build/signoff/lanes16_top -j 3`` in the copy, and its RTL was synthesized once
in the same way as above.

===========================================  ===============  ===============
Figure                                       ``LANES`` = 8    ``LANES`` = 16
===========================================  ===============  ===============
synthesized cells                            75,643           86,807
flops                                        24,367           28,843
clock gates                                  127              127
``load_hit_latency`` (to the first beat)     11               11
``warp_load_cycles``                         4.000            2.000
``fill_bytes_per_cycle``                     32.00            32.00
``miss_stream_bytes_per_cycle``              32.00            25.92
===========================================  ===============  ===============

At ``LANES`` = 16 the coalesced miss stream lands 25.92 bytes per cycle, below
the 30 that the goals ask at the built value. The unfolded RTL of the commit
before the fold reads the same 25.92 at 16, so the fold does not cause it. The
goals hold at ``LANES`` = 8, the built value, and the stream at 16 has not been
looked into.

No placement of the folded RTL has been run.
