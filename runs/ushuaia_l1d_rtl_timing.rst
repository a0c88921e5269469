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

=============================================  ==========  ==========
Path                                           Before (ps)  After (ps)
=============================================  ==========  ==========
store data build (``issue_wdata``)             636         486 to 512
credit counters                                633 to 640  578 to 588
``g_pair`` issue registers                     621         402
``out_valid``, ``l2_fill_credit`` from reset   279, 351    104, 129
request queue                                  612         575 to 586
select loop                                    628         580 to 598
AG adders                                      636         583 to 619
``rsp_*`` to the output register               614         443, then 432
``l2_fill_*`` inputs (550 ps input delay)      967         832
=============================================  ==========  ==========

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
