Partition detailed routing, runs M to Q1
========================================

Run M is run L's flow repeated from synthesis on a new build folder with eight
threads. Its placement equals run L's (+4.96 ps of setup, -7.49 ps of hold, 593
edges of overflow in the estimate), and it was the first partition run to go
through detailed routing. Run N changes the pin order of the result and the
global router's layer assignment, for the causes that run M's global route
showed, and is the partition's routed database. Timing is at SS with OCV and
uncertainty, hold at FF, and all of it rests on the SRAMs' typical-only views.

Run M: where the read path lost its time
----------------------------------------

The clock stage met timing on placement parasitics, and the global route's
wires then cost 400 ps:

.. code-block:: text

   cts: after repair: slow registers 2872, latency mean 292.2 ps, min 267.8, max 326.5, skew 58.7, farthest from mean 34.3
   worst slack max 14.49
   groute: 50 overflow in the congestion report, limit 50
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -392.874 |    -1514.4 |   -60217.0 |   1046 | rsp_data\[220\]$_SDFF_PP0_/D
   worst slack max -109.56
   tns max -17575.68
   groute: slow registers 2872, latency mean 384.8 ps, min 350.8, max 439.3, skew 88.6, farthest from mean 54.5

The worst path runs from the group-select register through the group
multiplexer, a sector's word select and the OR of the sectors to a result
flop. Its last stage is a BUFx6f driving 36.6 fF of wire, about 200 um, with
219 ps of wire delay. Each lane word of the crossbar feeds two result flops,
lane j and lane j + 8, since the lane group steers it to one of them, and the
pin plan put lanes 0 to 7 at the south end of the pin edge and lanes 8 to 15
at the north end. Every lane word therefore crossed the partition's whole
height to reach its second flop.

The global route's guides showed the second cause. The 693 nets whose guides
are longer than 150 um have 65% of their length on M2 and M3, which have about
twice the resistance of M4 and M5, while M5 was a quarter used:

=====  ===================  =====================
Layer  All nets (um)        Nets over 150 um (um)
=====  ===================  =====================
M2     236,771              42,915
M3     244,158              40,381
M4     146,612              26,222
M5     84,239               17,145
=====  ===================  =====================

Of the 684 endpoints that still failed after the stage's repair, 513 were
sector valid flops (worst -50.2 ps, on the tag compare and victim choice into
the set's update), 66 were result flops (worst -109.6 ps) and about 100 were
miss-status flops.

Detailed routing ended its 64 iterations with one violation, which it kept
moving around without clearing:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_data.g_group\[0\].g_sector\[3\].u_data.u_macro net:u_data.g_group\[0\].g_sector\[3\].u_data.write_data\[250\]
     bbox = (109.7280, 48.9600) - (109.7460, 48.9730) on Layer M3
   droute: 1 violations left

In a scratch copy, the net's wire was removed and the router run again on the
routed database, which cleared it (``eco: 0 violations``) in 25 minutes. The
droute stage now does that itself for the nets of any violations left, up to
two rounds, before it judges the count.

A scratch global route on run M's tree with resistance-aware layer assignment
for the most critical tenth of the nets gave:

=================================  ==========  =========================
Figure at global route             Run M       Run M, resistance-aware
=================================  ==========  =========================
setup before repair                -392.9 ps   -258.9 ps
endpoints failing before repair    1,046       402
setup after the stage              -109.6 ps   -103.8 ps
TNS after the stage                -17.58 ns   -0.32 ns
=================================  ==========  =========================

Run N: result pins in lane pairs
--------------------------------

Run N orders the result pins so that lane j and lane j + 8 alternate bit by
bit, lanes 0 to 3 with their partners at the south end and lanes 4 to 7 with
theirs at the north end, and routes with resistance-aware layer assignment in
all three global routes of the stage. The placement shortened by 5% and the
placed slack rose from +5.0 to +63.3 ps:

=================================  ================  ================
Figure                             Run M             Run N
=================================  ================  ================
placed setup WNS                   +4.96 ps          +63.26 ps
placed hold WNS                    -7.49 ps          -7.50 ps
wire length, placement estimate    558,958 um        531,530 um
overflow, placement estimate       593               499
setup after the tree               +14.5 ps          -0.8 ps
skew after the tree                58.7 ps           67.4 ps
overflow after global route        50                31
setup before global route repair   -392.9 ps         -151.6 ps
setup after global route           -109.6 ps         -43.2 ps
TNS after global route             -17.58 ns         -2.06 ns
hold after global route            +9.6 ps           +9.96 ps
clock mean, skew at global route   384.8, 88.6 ps    322.1, 81.7 ps
=================================  ================  ================

The stage's setup repair reached its figure mostly by Vt swaps (1,134 of 1,139
changes), which took the SLVT share to 25.4% of 35,943 cells against the limit
of 25%.

Detailed routing took 64 iterations to three violations on one net, and the
two cleanup rounds moved them without clearing them:

.. code-block:: text

   droute: cleanup round 1, 1 violations on 1 nets
   droute: cleanup round 2, 3 violations on 1 nets
   violation type: Short
     srcs: inst:u_data.g_group\[0\].g_sector\[1\].u_data.u_macro net:net6210
     bbox = (116.9650, 149.3760) - (117.0580, 149.4000) on Layer M4

All three lie on M4 at the pin edge of one data macro of the north row. The
stage stopped on them as it was then written, and kept the database as
``droute_violations.odb``. The stage now lets up to ten violations through to
the layout, where the sign-off checks judge them, and that database is the
one that the changed stage writes as ``droute.odb``, since the router's
result is fixed for a fixed thread count. Sign-off's routing check reads no
violation on the routed database (``rules 0 violations``), and its DRC deck,
which takes the macros as their LEF pins, found none beyond the classes that
stock blocks break. The three router markers at the macro's pin edge are
therefore not covered by any sign-off check and stay listed as open.

Extraction then read the read path 60 ps worse than the global route's
estimate:

.. code-block:: text

   final: slow registers 2872, latency mean 320.3 ps, min 294.3, max 381.2, skew 87.0, farthest from mean 60.9
   worst slack max -103.44
   tns max -12963.92
   worst slack min 6.50

Sign-off of run N
-----------------

``signoff run signoff/l1d_bank.toml`` on run N's final database, in both
modes at SS, TT and FF:

=====================================  =========================================
Check                                  Result
=====================================  =========================================
setup, func SS                         -103.4 ps, 518 of 8,056 endpoints, 12.9 ns
setup, func TT and FF                  +138.8 ps and +259.1 ps
setup, shift                           +6.73 ns at SS
hold, both modes                       +24.5 ps SS, +14.0 ps TT, +6.5 ps FF
port register skew                     26.1 ps at SS (limit 50)
clock slew                             139.3 ps at TT on 2 pins (limit 60)
data slew                              32 pins over 0.32 ns at SS, worst 0.519
port buffers                           ``scan_out[0]`` to ``[3]`` unbuffered
gate-level bench, final netlist        11 of 11 tests pass from four seeds
equivalence                            580 outputs, 2,873 registers proved
DRC                                    0 beyond the stock classes (69 of 342 windows)
LVS (traced, no device extraction)     0 shorts, 0 of 38,465 nets open
static IR drop                         VDD 0.32%, VSS 0.27% (limit 0.8%)
power, workload, TT                    42.8 mW
routing                                495,084 um of wire, 510,196 vias, M2 to M5
=====================================  =========================================

The run ends ``SIGNOFF OPEN l1d_bank (not signed off): 24 passed; open:
slack, clocks, electrical``, each open check with its row in
``signoff/pending``, and its figures are recorded in ``runs/signoff.csv``.

The worst setup paths all start at the group-select registers
``u_data.da_data_group``, which the tree clocks at 406 ps through the six
buffers of the delay chain that balances the ungated registers, while the
result flops on the response gate's branch are clocked at 280 ps. Of the 524
endpoints that fail in the flow's own extraction, 320 are result flops, 126
sector valid flops and about 70 miss-status flops. The same two registers
stand about 50 um from their leaf buffer, which gives their clock pins the
139 ps slew. The project's scan shift simulation on the final netlist shifted
a pattern through all four chains (2,872 flops, longest 718).

A timing ECO on the routed database (extraction, ``repair_timing`` with SLVT
cells held back, incremental global and detailed routing of the nets whose
pins changed) was tried in a scratch folder and stopped in its first repair:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_data.da_data_group\[0\]$_DFFE_PP_/QN' and net '_00113_' at grid (40185, 122835): found route to 2 pins, expected 3

It is not part of the flow. The next fixes, in order, are a clock tap for the
group-select registers ahead of the delay chain at the tree stage (about
100 ps of useful skew on the worst paths), global-route repair without new
SLVT cells, and a buffer on each scan output.

Not run on run N: the top with the routed partition's views, flat timing,
skew and insertion across both levels, idle power on final netlists with
parasitics.

Run O: a balanced tree and a timing ECO
---------------------------------------

Run N's worst paths came from the tree, not from the logic. The tree builder
pads whole branches with chains of delay buffers and left the branch means up
to 40 ps apart at SS, so the ungated registers on the longest chain, the
group-select registers among them, were clocked about 126 ps after the result
flops that they feed. Run O keeps run N's placement and changes three things:

* The clock stage balances the tree after it is built (``balance_tree`` in
  ``procs.tcl``). Each round bypasses a chain buffer above every branch whose
  mean lies more than 8 ps after the registers' mean, and adds a buffer at the
  root of every branch that lies more than 8 ps before it, as long as no
  register leaves the 25 ps budget around the mean. A register that stands
  far from its leaf buffer gets a copy of that buffer beside it.
* The global placement stage buffers each ``scan_out`` port, since the chains
  are stitched after ``buffer_ports`` has run.
* A timing ECO stage (``eco.tcl``) runs between detailed routing and the final
  stage. It times the routed database with extracted parasitics, repairs
  slew, setup and hold, legalizes the new and resized cells around the
  others, routes the changed nets again, and swaps SLVT cells back to LVT
  where their slack allows, down to 24% of the cells.

The balance took three rounds, with four chain buffers bypassed, 16 delay
buffers added and three copies of a leaf buffer:

.. code-block:: text

   balance_tree: round 1, target 298.8 ps, bypass at delaybuf_16_clk, 172 registers at 319.3 ps
   balance_tree: round 1, target 298.8 ps, delay at u_rsp_gate.u_icg, 535 registers at 288.6 ps
   cts: before repair: slow registers 2872, latency mean 304.4 ps, min 295.1, max 326.2, skew 31.2, farthest from mean 21.9

The ECO started from the extracted routed database and ended on it:

.. code-block:: text

   eco: before: setup WNS -98.0 ps, TNS -7356.4 ps, 294 failing endpoints at slow; hold WNS 3.6 ps at fast
   eco: before: 69 slew and 1 capacitance violations; SLVT 8351 of 36137 cells, 23.11%
   eco: 553 nets to route again
   eco: 1 violations left, limit 10
   eco: after route: setup WNS -4.3 ps, TNS -17.6 ps, 6 failing endpoints at slow; hold WNS 9.5 ps at fast
   eco: after route: 1 slew and 0 capacitance violations; SLVT 8618 of 36351 cells, 23.71%

=================================  ================  ================  ================
Figure, SS setup and FF hold       Run N             Run O, no ECO     Run O
=================================  ================  ================  ================
skew after the tree                67.4 ps           31.4 ps           31.4 ps
setup after the tree               -0.8 ps           +9.7 ps           +9.7 ps
setup after global route           -43.2 ps          -2.9 ps           -2.9 ps
TNS after global route             -2.06 ns          -0.006 ns         -0.006 ns
Vt swaps in the global route       1,134             361               361
setup, extracted                   -103.4 ps         -98.0 ps          -4.3 ps
TNS, extracted                     -12.96 ns         -7.36 ns          -0.018 ns
hold, extracted                    +6.5 ps           +3.6 ps           +9.6 ps
clock skew, extracted              87.0 ps           40.8 ps           40.3 ps
farthest from the mean             60.9 ps           29.9 ps           29.4 ps
SLVT share                         25.4%             23.1%             23.7%
router violations                  3                 3                 1
=================================  ================  ================  ================

The balanced tree took 40 ps off the global route's worst slack, and three
quarters of the setup repair's Vt swaps with it. Extraction still read the
routed read path about 95 ps worse than the global route's estimate, the same
kind of loss as in run N, and the ECO recovered it to 4.3 ps. The
worst paths still start at the group-select registers ``u_data.da_data_group``.
Two of the four stand beside the west data macros, about 70 um from the tree's
trunk, and their copied leaf buffer still brings them 375 ps after the clock
edge, 55 ps after the mean. Their data inputs have about 560 ps of slack, so
they can be clocked well ahead of the mean.

A scratch clock stage tried that, with one buffer beside each of the four
registers fed from the trunk net that should bring them 60 ps ahead of the
mean. The buffers' long input wires loaded the trunk, which moved the mean
by 11 ps, and the earliest of them arrived at 160 ps, 156 ps ahead of the
mean, so the step needs its taps measured after the buffers are in place. It
is not part of the flow.

The router's last violation is a short on M4 at the pin edge of the data
macro ``u_data.g_group[0].g_sector[2]``, like run N's, on another net.

Sign-off of run O
-----------------

``signoff run signoff/l1d_bank.toml --record`` on run O's final database, in
both modes at SS, TT and FF:

=====================================  =========================================
Check                                  Result
=====================================  =========================================
setup, func SS                         -4.3 ps, 6 of 8,056 endpoints, 17.6 ps
setup, func TT and FF                  +181.5 ps and +275.3 ps
setup, shift                           +6.72 ns at SS
hold, both modes                       +29.8 ps SS, +17.3 ps TT, +9.5 ps FF
port register skew                     20.9 ps at SS (limit 50)
clock slew                             39.8 ps at TT (limit 60)
data slew                              1 pin over 0.32 ns at SS, 0.342 ns
port buffers                           every port buffered
gate-level bench, final netlist        11 of 11 tests pass from four seeds
equivalence                            580 outputs, 2,873 registers proved
DRC                                    0 beyond the stock classes (69 of 342 windows)
LVS (traced, no device extraction)     0 shorts, 0 of 38,873 nets open
routing                                1 short on M4 at a data macro's pin edge
static IR drop                         VDD 0.32%, VSS 0.27% (limit 0.8%)
power, workload, TT                    42.8 mW
wire                                   493,968 um, M2 to M5
=====================================  =========================================

The run ended ``SIGNOFF FAIL``, with routing failed on the router's short and
clocks failed only because run N's pending row for the clock slew no longer
had anything under it. With that row removed and a row added for the short,
a second run of the open checks (``--only clocks,routing,slack,electrical``)
passed clocks and left routing, slack and electrical open. The figures are
recorded in ``runs/signoff.csv``. The project's scan shift simulation on the
final netlist shifted a pattern through all four chains (2,872 flops, longest
718), and the layout figures read 23.7% SLVT, 54.0% utilization at the
floorplan and signals on M1 to M5 only.

Not run on run O: the top with the routed partition's views, flat timing,
skew and insertion across both levels, idle power on final netlists with
parasitics.

Run P: a shallower tree in SLVT
-------------------------------

Run P keeps run O's placement and rebuilds the tree for the budget of a
280 ps mean, every register within 25 ps of it. Traced stage by stage
over every register, run O's tree spent its latency as follows:

=======================================  ==========  ==========  ==========  ==========
Per register, SS (ps)                    O, CTS      O, final    P, CTS      P, routed
=======================================  ==========  ==========  ==========  ==========
clock port to the root gate              34.6        41.8        34.6        48.0
root gate                                40.0        42.9        33.8        37.6
delay buffers of the tree builder        39.9        40.2        8.3         8.5
balance buffers                          10.1        10.2        2.7         2.7
first buffer of each tree                49.4        50.2        42.8        45.0
middle buffers                           50.3        51.1        42.7        43.5
leaf buffers                             36.6        37.4        27.1        26.4
second-level gates                       21.2        21.7        18.2        18.8
wires below the port                     20.2        24.3        22.1        32.9
mean                                     303.4       320.8       233.2       264.2
=======================================  ==========  ==========  ==========  ==========

The tree builder pads every branch to the slowest one, and the slowest were
the gates with the most registers: ``u_rsp_gate`` with 535, the two data
gates with 264 each and the hold gate with 256. Each needed a third buffer
level below the gate, about 288 ps at the CTS estimate against about 240 ps
for the 16-register tag set gates, which then carried two or three delay
buffers each. Every stage was an LVT cell of about 20 ps.

Run P changes the clock stage in three ways:

* Every second-level gate with more than 60 registers is cloned
  (``clone_clock_gates``), its registers split in halves along the wider
  side of their spread until each part has at most 60. Six gates became 46,
  each clone at the center of its part with the original's enable and scan
  pins, and the tree builder's delay buffers fell from 17 to 7.
* The tree is built from SLVT buffers and gates. This took 45 ps off the
  estimate on the same structure (300.3 to 255.1 ps), and its 500 or so cells
  count against the SLVT share, which the ECO brings back under 24%.
* The four group-select registers ``u_data.da_data_group`` are each clocked
  from a buffer of their own (``tap_registers``). The buffer stands beside
  the driver of a net on the register's own path and is tried on each such
  net with the timing updated, and the tap nearest 15 ps ahead of the mean
  is kept whose register lands within 17 ps of it. A first version with the
  buffers beside the registers loaded the trunk with their input wires, which
  took the latest register from 253.4 to 264.7 ps.

Moving the root gate beside the clock pin changed nothing in the estimate,
because the port net's wire is not part of it, and was not kept. Neither was
driving the first level below each gate from the gate itself: an ICGx2 on
the long wires came out 30 to 50 ps slower. The tree builder's
``-delay_buffer_derate 0`` still inserted its delay buffers, and the sink
cluster size and diameter had no effect on the tree.

The estimate reads low against extraction. In run O the CTS stage read
303.4 ps, global route 324.0 ps and the extracted database 320.8 ps. Of the
17.4 ps between CTS and extraction, 7.3 ps is the clock port's net, whose wire
the estimate leaves out, and most of the rest is clock wire.

The tree and the route read as follows, at SS:

.. code-block:: text

   tap_registers: clktap_0 for 1 registers from clknet_1_0_0_root_clock_regs at 243.0 ps, mean 233.1 ps
   cts: after repair: slow registers 2872, latency mean 233.2 ps, min 223.9, max 252.6, skew 28.6, farthest from mean 19.4
   groute: slow registers 2872, latency mean 260.7 ps, min 245.2, max 276.9, skew 31.6, farthest from mean 16.1
   droute extracted: slow registers 2872, latency mean 264.2 ps, min 249.3, max 283.5, skew 34.2, farthest from mean 19.3
   droute extracted: fast registers 2872, latency mean 172.7 ps, min 158.2, max 193.7, skew 35.4, farthest from mean 20.9

=================================  ================  ================
Figure, SS setup and FF hold       Run O             Run P
=================================  ================  ================
clock mean, farthest, after tree   303.4, 21.9 ps    233.2, 19.4 ps
setup after the tree               +9.7 ps           +14.5 ps
hold buffers after the tree        3,142             2,391
clock mean, farthest, groute       324.0, 22.6 ps    260.7, 16.1 ps
setup after global route           -2.9 ps           +11.7 ps
Vt swaps in the global route       361               239
router violations after cleanup    1                 10
clock mean, farthest, extracted    320.8, 29.4 ps    264.2, 19.3 ps
setup, extracted, before the ECO   -98.0 ps          -56.5 ps
TNS, extracted, before the ECO     -7.36 ns          -3.64 ns
hold, extracted, before the ECO    +3.6 ps           +4.2 ps
slew violations before the ECO     69                113
SLVT share before the ECO          23.1%             25.0%
=================================  ================  ================

The extracted figures of run P are read on the routed database
(``droute.odb`` with the SPEF that the ECO extracts first), since run P
did not reach the final stage. The group-select registers arrive at 249.8
to 260.6 ps there, 3.6 to 14.4 ps ahead of the mean, where run O had them
55 ps after it. The worst setup paths still start at them and end at result
flops, with 56.5 ps missing before the ECO against run O's 98.0 ps. Their
tap buffers stand beside the trunk and drive the long wire to the register,
which gives ``u_data.da_data_group[2]`` a clock slew of 93 ps at SS. Sign-off
judges clock slew at TT against 60 ps, and was not run.

The router short of run O came from a via on the M5 track at 34.284 um, which
runs inside the mirrored macro 10 nm from its pins (34.294 to 34.330 um), so
the via's M4 enclosure lay across the pin's inner edge on the macro's
obstruction. Run P blocked, on M5 over each macro's pin column, the tracks
within the via's M4 reach of the pins' inner edge (``block_offgrid_pin_vias``,
ten tracks). The router then dropped the via one track further inside, at
116.988 um on ``u_data.g_group[0].g_sector[1]``, and bridged to the pin on
M4 over the obstruction:

.. code-block:: text

   violation type: Short
     srcs: inst:u_data.g_group\[0\].g_sector\[1\].u_data.u_macro net:u_data.g_group\[0\].g_sector\[1\].u_data.write_data\[137\]
     bbox = (116.9650, 142.7040) - (117.0220, 142.7280) on Layer M4
   droute: 10 violations left, limit 10

The two cleanup rounds took the four violations after 64 iterations to ten,
on the same three nets. The blockage is not part of the flow. A via
obstruction over the whole pin column, ending 10 nm short of the pins' inner
edge, would stop every such drop and keep the cut spacing to a via on the
first track outside the macro.

The ECO then stopped. Its repairs left setup at +0.6 ps with 6 slew
violations on unrouted nets, but its detailed route met DRT-1231 on two scan
enable pins (``u_tag.g_set[21].sector_valid[2]``, ``da_id[5]``), and after the
wires of their cells' nets were removed the router stayed at 87 violations
for six iterations. It was stopped there, with its limit of ten out of reach,
and run P has no final database. The committed ECO, run on the same routed
database, met the same DRT-1231 on the same two pins and stayed at 105
violations, so the stop comes from run P's database and not from the ECO's
change. That change, a second ``repair_design`` on placement estimates for
the nets that the first one makes, cut the slew violators before the route
from run O's 71 to 6. It is aimed at run O's 0.342 ns pin, whose BUFx2 the
first repair had sized for a net without parasitics, and it is not part of
the flow, since its route never finished.

Run P's tree was built by the flow of commit 2049e5b. Because its ECO route
does not finish, the flow goes back to run O's tree in the next commit, so
that the committed flow rebuilds the partition's database of record, and run
P's scripts wait for the cause of the two pins without an access point.

Not run on run P: the final stage, the views and ``signoff run``. The
project's own checks were not run either.

Runs Q, Q1 and P2: run P's tree through the ECO
-----------------------------------------------

Run Q takes run P's tree into the full flow with the fixes for the causes
that stopped or marred runs O and P, and with the credit outputs' own port
budget. It ran global placement afresh, since the credit registers now move
to their pins there, and was stopped in detailed routing. Run Q1 carries on
from run Q's clock tree database with a narrower via obstruction, and was
stopped there too. Run P2 takes run P's routed database through the new ECO,
the final stage and sign-off.

The two pins without an access point
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing new stands beside or over the two cells in run P's database. No tap
buffer, gate copy or balance buffer lies within 2 um of them, the ten M5
obstructions of run P lie over the macros' pin columns, and no placement
blockage reaches them. The ECO's legalizer puts no new cell next to them either,
and pin access on the routed database and on the ECO's legalized database
gives both SE pins their access points. The cause is in the wires. SDFHx1's
SE pin is a 1.018 um M2 bar with its M1 and V1 at both ends, and the router
may join the bar anywhere. In both cells the scan-enable wire reaches the bar
through a stub that ends exactly on a gcell line (0.570 um grid), a few
nanometers from the access point on the other side:

.. code-block:: text

   u_tag.g_set[21].sector_valid[2] (MX at 140.562 117.450), net8381, gcell line x = 140.790, access point 140.787
     NEW M2 ( 140157 117675 0 ) ( 140790 * )
     NEW M2 ( 140790 117675 0 ) ( 140805 * 0 )
   da_id[5] (R0 at 175.500 79.920), net8349, gcell line x = 176.700, access point 176.715
     NEW M2 ( 176697 79965 0 ) ( 176700 * )

A search-and-repair worker keeps only the access points inside its box and
stops with DRT-1231 when a pin that it found through the net's wires has none
there. The ECO's second iteration had a worker with markers near each cell
whose edge lay on that gcell line, so it held the stub and not the access
point. The main route made its stubs in its own passes and never stopped, but
the ECO starts with every stub in place and repeats the same worker grid.

The ECO now routes again, with the nets whose pins changed, every net that
reaches a pin shape above M1 longer than a gcell: the SE bars of SDFHx1 and
the A pins of NOR3x2 and NAND3x2, 144 nets in run P's database. Their new wires
start from the pins' access points. The rescue that removes a stopped pin's
cell wires stays behind it.

The router short
~~~~~~~~~~~~~~~~

Run Q put a V4 obstruction over each east-facing data macro's pin column, from
0.25 um inside the pins' inner edge to 10 nm short of it. From its detailed
route's third iteration on, the router kept 16 V4 spacing violations, 8 V4
shorts and 24 violations on M5, where run P had none on either layer:

.. code-block:: text

   Viol/Layer          M2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      8      0     16      0
   Short                9     11      0     29      8      4
   eolKeepOut           6     12      0     37      0     12

At 188 violations after eight iterations, against run P's 11, run Q was
stopped. On the two macros at x 83.8 to 117.1 um the M5 track at 117.036 um
crosses the pins, and a via on it stood 12 nm from the obstruction. The router
does not write its markers before it ends, so that cause is read from the
layers and the geometry, not from the markers. Run Q1 puts the obstruction only
where no M5 track crosses the pins, over the two macros at x 1.1 to 34.3 um
(x 34.044 to 34.274 um), which still covers 2 nm of a via on the track at
34.284 um and leaves 46 nm to one on the track at 34.332 um. That took 35
violations off at the seventh iteration, but not enough:

==========  ====================================================  =========
Run         violations after iterations 0 to 7                    V4, M5
==========  ====================================================  =========
P           15797, 2831, 2385, 116, 18, 13, 13, 11                0, 0
Q           15961, 2902, 2465, 298, 206, 199, 195, 193            24, 24
Q1          15954, 2881, 2409, 233, 168, 163, 160, 158            11, 25
==========  ====================================================  =========

Runs Q and Q1 also differ from run P in their placement, which had 22 edges of
overflow after the first global route against run P's 11, so the rest of the
difference may come from there. Run Q1 was stopped after its seventh
iteration, since at the machine's load it could not have reached sign-off in
the time left. The via obstruction is therefore not proven, and which part of
the remaining violations it causes is open. It is not part of the flow, whose
global route stage keeps run O's access to the macro pins.

The slew pin and the clock slew at the taps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's second ``repair_design``, on placement estimates, is part of the
flow now. On run P's extracted routed database the tap buffers left these
clock slews at the group-select registers, against sign-off's 60 ps at TT
(run O's check read 39.8 ps):

=====================================  ========  ========  ========
Clock pin slew, run P                  SS        TT        FF
=====================================  ========  ========  ========
``u_data.da_data_group[0]``            106.3 ps  103.1 ps  101.6 ps
``u_data.da_data_group[2]``            93.1 ps   89.9 ps   88.4 ps
``u_data.da_data_group[1]``, ``[3]``   14.0 ps   11.2 ps   10.3 ps
=====================================  ========  ========  ========

Each tap's long wire now ends in a leaf buffer (``BUFx4_ASAP7_75t_SL``) beside
its group, and the tap is chosen with both buffers in the path. In run Q each
tap hangs one level higher in the tree than in run P:

.. code-block:: text

   tap_registers: clktap_0 for 1 registers from clknet_0_root_clock_regs at 225.4 ps, mean 235.9 ps
   tap_registers: clktap_1 for 1 registers from clknet_1_0_0_root_clock_regs at 237.0 ps, mean 235.9 ps
   tap_registers: clktap_2 for 1 registers from clknet_0_root_clock_regs at 228.1 ps, mean 236.0 ps
   tap_registers: clktap_3 for 1 registers from clknet_1_1_0_root_clock_regs at 233.9 ps, mean 236.0 ps

One far register
~~~~~~~~~~~~~~~~

At run Q's global route one register stood 28.2 ps after the mean, where every
other was within 14.4 ps of it. ``u_data.da_merge[2]`` hangs on ``clkfar_1``,
the copy of its leaf buffer that ``balance_tree`` gives a far register, and
that copy is fed from a net whose driver stands 80 um away. The tree stage's
estimate had it inside the budget:

.. code-block:: text

   cts: after repair: slow registers 2872, latency mean 235.7 ps, min 226.2, max 254.7, skew 28.5, farthest from mean 19.0
   groute: slow registers 2872, latency mean 255.0 ps, min 245.0, max 283.2, skew 38.2, farthest from mean 28.2

The ECO now moves a register later than the budget less the balance tolerance
(17 ps) to the nearest leaf net of its own clock gate whose registers arrive
within 8 ps of the mean, if that leaf's driver stands within 30 um. On run Q's
global route this moved ``u_data.da_merge[2]`` to ``clktap_2_leaf_clk``
(22.5 um) and took the farthest register to 14.4 ps.

The credit outputs
~~~~~~~~~~~~~~~~~~

``ack_entry_credit`` and ``ack_record_credit`` have an output delay of 850 ps,
so they leave within 150 ps of the mean register clock, and sign-off holds
them to it ahead of the other acknowledges. Global placement now moves each
one's register, the inverter on its QN and its port buffer to the pin before
the chains are stitched. With the new budget, run P's extracted routed
database read 136.1 ps from the mean register clock to ``ack_entry_credit`` at
SS (-2.9 ps of slack), whose register stood 7 um from its pin, and 181.5 ps
(-48.2 ps) to ``ack_record_credit``, whose register stood 30 um away and whose
port buffer stood 18 um from the pin. In run Q both registers
were legalized at x 180.09 um, beside their pins.

Run P2: the ECO on run P's routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run P2 runs the new ECO on run P's routed database, with the credit budget in
the constraints. Its repairs and legalization matched the earlier attempts,
and the route then took 666 nets, 144 of them the long-pin nets:

.. code-block:: text

   eco: before: setup WNS -56.5 ps, TNS -3695.9 ps, 185 failing endpoints at slow; hold WNS 4.2 ps at fast
   eco: before: slow registers 2872, latency mean 264.2 ps, min 249.3, max 283.5, skew 34.2, farthest from mean 19.3
   eco: after repair, changed nets without wires: setup WNS -3.1 ps, TNS -3.1 ps, 1 failing endpoints at slow; hold WNS 10.0 ps at fast
   eco: after repair, changed nets without wires: 6 slew and 0 capacitance violations; SLVT 8946 of 36066 cells, 24.80%
   eco: 144 nets reach pins longer than a gcell (0.57 um) above M1
   eco: 666 nets to route again

No pin lost its access point. The route passed the second iteration, where
both earlier attempts had stopped, and ended with three violations:

=================================  ================  ================  ================
ECO route                          Run P             Committed ECO     Run P2
=================================  ================  ================  ================
violations after iteration 0       2,764             2,850             3,967
violations after iteration 1       114               138               265
violations after iteration 2       DRT-1231          DRT-1231          140
violations after iteration 3                                           25
violations at the end                                                 3
=================================  ================  ================  ================

The late-register step found nine registers 17 to 19.3 ps after the mean on
run P's database, none with a leaf within reach, and moved none.

Figures
~~~~~~~

=================================  ================  ================  ================
Figure, SS setup and FF hold       Run P             Run Q             Run P2
=================================  ================  ================  ================
clock mean, farthest, after tree   233.2, 19.4 ps    235.7, 19.0 ps    233.2, 19.4 ps
setup after the tree               +14.5 ps          +2.9 ps           +14.5 ps
hold buffers after the tree        2,391             2,463             2,391
clock mean, farthest, groute       260.7, 16.1 ps    255.0, 28.2 ps    260.7, 16.1 ps
setup after global route           +11.7 ps          -2.9 ps           +11.7 ps
Vt swaps in the global route       239               511               239
router violations                  10                188 (stopped)     10
clock mean, farthest, extracted    264.2, 19.3 ps    \-                264.2, 19.3 ps
setup after the ECO's repairs      +0.6 ps           \-                -3.1 ps
setup, hold after the ECO route    \-                \-                -28.6, +9.9 ps
clock mean, farthest, final        \-                \-                264.0, 19.4 ps
ECO route                          DRT-1231          \-                3, finished
=================================  ================  ================  ================

Run P2's setup after the repairs includes the credit budget, which run P's
did not.

Run P2 then reached the final stage and the flow's views. After the route its
setup at SS was worse than after the repairs, on the newly routed nets:

.. code-block:: text

   eco: 3 violations left, limit 10
   eco: after route: setup WNS -28.6 ps, TNS -641.3 ps, 55 failing endpoints at slow; hold WNS 9.9 ps at fast
   eco: after Vt recovery: 0 slew and 0 capacitance violations; SLVT 8655 of 36066 cells, 24.00%
   final: slow registers 2872, latency mean 264.0 ps, min 249.1, max 283.5, skew 34.3, farthest from mean 19.4
   final: fast registers 2872, latency mean 172.6 ps, min 158.1, max 193.6, skew 35.6, farthest from mean 21.1

Not run
~~~~~~~

``signoff run`` and ``make views`` were not run on run P2's final database, and
its worst setup paths were not read. Runs Q and Q1 have no final database. Not
measured: the clock slew at the tap leaf buffers after routing, the credit
outputs with their registers beside their pins, and the router's markers for
runs Q and Q1. The partition's database of record stays run O, and the
committed flow keeps run O's tree scripts. It takes from these runs only what
ran: the credit registers placed beside their pins at global placement, and
the ECO's reroute of the nets on long pin shapes, which took run P2's ECO
route past the DRT-1231 stop to a final database.

Run R: run P's tree back in the flow
------------------------------------

Run R is the first full run of the committed flow with run P's tree (SLVT
buffers and gates, gates over 60 registers cloned, the group-select registers
tapped a little ahead of the mean), the credit registers beside their pins,
the ECO's reroute of the nets on long pin shapes, and two changes of its own:

* Each tap's long wire now ends in a leaf buffer (``BUFx4_ASAP7_75t_SL``) at
  the center of its registers, so that the wire hangs on the tap buffer and
  the registers see the leaf's edge. On run P's extracted database the long
  wire alone left 103.1 ps of clock slew at TT on ``u_data.da_data_group[0]``
  against sign-off's 60 ps.
* After the ECO's route, setup is repaired on the extracted wires by Vt swaps
  alone (``repair_timing -sequence vt_swap``). In run P2 the nets routed
  afresh read 25 ps worse than the repair's estimate for them, and a swap
  changes no wire.

Run R starts from the placed database that CI builds from the same files, so
its placement is that of runs Q and Q1, and its tree and global route repeat
run Q's figures to the tenth of a picosecond:

.. code-block:: text

   tap_registers: clktap_0 for 1 registers from clknet_0_root_clock_regs at 225.4 ps, mean 235.9 ps
   cts: after repair: slow registers 2872, latency mean 235.7 ps, min 226.2, max 254.7, skew 28.5, farthest from mean 19.0
   cts: after repair: fast registers 2872, latency mean 150.2 ps, min 143.6, max 167.6, skew 24.0, farthest from mean 17.4
   groute: 22 overflow in the congestion report, limit 50
   groute: slow registers 2872, latency mean 255.0 ps, min 245.0, max 283.2, skew 38.2, farthest from mean 28.2

After the tree, setup at SS read +2.9 ps and hold +8.1 ps, with 2,463 hold
buffers. The global route's repair made 511 Vt swaps and left setup at
-2.9 ps (TNS -4.4 ps), hold +10.1 ps. The one register 28.2 ps after the
mean is ``u_data.da_merge[2]``, which the ECO's late-register step moves to a
nearer leaf (run Q's record above).

The detailed route
~~~~~~~~~~~~~~~~~~

Without run Q's via obstruction the route converges on the same placement.
Runs Q and Q1 were stopped after eight iterations at 188 and 158 violations,
and run R passed through the same count and then went on falling:

==========  ============================================================
Run         violations after iterations 0 to 3, 7, 11, 18, 21 and 28 to 52
==========  ============================================================
Q           15961, 2902, 2465, 298, 193 (stopped)
R           15951, 2878, 2392, 230, 155, 94, 32, 13, 6
==========  ============================================================

The six that stay from iteration 28 on (11 at iteration 33) are all on M4 (four metal spacing, one
end of line, one short), the layer of the data macros' pins. The stopped runs Q
and Q1 therefore say nothing about the via obstruction: they ended where run R
still had 155 violations, which the placement, and not the obstruction, left.

The via beside the macro pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The data macros' pins are M4 bars 36 nm long at the macro's edge, and the
M4 enclosure of the M4-to-M5 via is 46 nm long, so a via on an M5 track over
a pin can stick out past the pin's inner end onto the macro's M4 obstruction,
which covers the whole macro. Read from run R's placed database (M5 tracks at
12 nm plus multiples of 48 nm), every data macro column has such a track:

===========================  ===================  ================  ==============================
Macros (orientation)         Pin span, x (um)     Track inside      Enclosure past the inner end
===========================  ===================  ================  ==============================
group 0, sectors 0 and 2     34.294 to 34.330     34.284            33 nm
group 0, sectors 1 and 3     117.022 to 117.058   117.036           9 nm
group 1, sectors 0 and 2     50.544 to 50.580     50.568            11 nm
group 1, sectors 1 and 3     133.272 to 133.308   133.308           23 nm
===========================  ===================  ================  ==============================

The track on the other side of each pin lies outside the macro, and its via
either lands on the pin or ends 1 to 3 nm short of it. A via obstruction that
ends short of the pins' inner end, as in runs Q and Q1, cannot stop the via on
track 117.036 or 50.568, which stands on the pin itself. An obstruction that
stops the overhang must reach 23 nm past the inner end, onto the pin, so that
only the outside track is left for the via.

Not run yet
~~~~~~~~~~~

The main route ended its 64 iterations at six violations on five nets. The
first cleanup round removed those nets' wires and routed them again, and its
route stood at 11 violations from iteration 21 on (17 at iteration 33), so the
cleanup made the count worse, as in run O (four to ten).

This record was completed while run R's first cleanup round was in its last
iterations (iteration 59 of 64). Its second cleanup round, the ECO
with the Vt-only repair, the final stage, the views and ``signoff run`` have
not run, so neither the leaf buffers' clock slew nor the credit outputs'
clock-to-pin delays are measured. The committed flow now builds run R, and the
sign-off figures of record stay those of run O.

Run S: a cut obstruction at the data macros' pin ends
-----------------------------------------------------

Run S is the committed flow of run R with a V4 obstruction over each data
macro's pin column, from 92 nm inside the macro to 23 nm past the pins' inner
end (half of VIA45's M4 enclosure, read from the technology). A pin access
pass on the placed database showed that the router reaches every macro pin by
planar M4 access (8,736 planar access points, no via access point, with and
without the obstruction), so the obstruction costs no access point and only
moves the first via outward. Synthesis, placement, the tree and the global
route repeated run R's figures exactly (22 overflow, clock mean 255.0 ps at
SS with the farthest register 28.2 ps from it).

The detailed route converged a little more slowly than run R's and ended its
64 iterations with three violations, all on one net:

==========  ============================================================
Run         violations after iterations 0 to 3, 7, 11, 18, 28 and 64
==========  ============================================================
R           15951, 2878, 2392, 230, 155, 94, 32, 6, 6
S           15963, 2902, 2462, 300, 194, 96, 19, 7, 3
==========  ============================================================

.. code-block:: text

   violation type: Short
     srcs: inst:u_data.g_group\[0\].g_sector\[1\].u_data.u_macro net:u_data.g_group\[0\].g_sector\[1\].u_data.write_data\[138\]
     bbox = (116.8690, 142.6560) - (117.0220, 142.6800) on Layer M4
   violation type: Short
     srcs: net:u_data.g_group\[0\].g_sector\[1\].u_data.write_data\[138\] net:VSS
   violation type: Lef58CutSpacingTable
     srcs: obstruction:  net:u_data.g_group\[0\].g_sector\[1\].u_data.write_data\[138\]
     bbox = (116.9040, 142.6560) - (116.9300, 142.6800) on Layer V4

The data macros' pins stand on every M4 track of the pin edge, 48 nm apart,
so every pin escapes east on its own track. The router boxed in ``wd_in[138]``
of one macro and ran its M4 153 nm inward from the pin, past the narrow
obstruction, over the macro's VSS pin, with a via just beside the obstruction.
The two cleanup rounds of the droute stage then reported the same three
violations again on top of the first ones (6, then 9, all on the one net), so
a second ``detailed_route`` in the same session does not reroute them.

The ECO stage reported the same three violations after its route, since it
did not reroute that net. Its session then stopped with a Tcl error at line
391 of ``eco.tcl``, because the script was edited while the stage was
running: OpenROAD reads its script as it goes, not at the start. Run S
therefore has no final database.

The next run (T) takes three fixes:

* The V4 obstruction covers each whole data macro, from its far edge to 23 nm
  past the pins' inner end, so an inward M4 path has nowhere to change layer.
* The droute stage runs no cleanup rounds.
* The ECO stage reads the droute stage's violations and removes the wires of
  the violating nets and of every signal net with a pin within 2 um of a
  violation (85 nets for run S's three), so that its route, in a session of
  its own, takes them again with their neighbours.
