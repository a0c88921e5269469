Ushuaia-L1D integration
=======================

``ushuaia_l1d`` is delivered as a hardened block, and you place it 144 times on
the die, once beside each shader core. Inside it the top level places eight
copies of the hardened partition ``l1d_bank``, one layout in every position,
and routes its own logic on M1 to M7. M8 and M9 carry the supply mesh, and the
block's supply pins are its M8 and M9 straps. Every signal pin sits on one of
three edges, so each block abuts its operand collectors on the west, the core's
network port on the east and the configuration ring on the north.

This guide gives what you need to place and connect the block and to time it
at the chip level. Figures that exist only as the architecture plan's values
are marked as such, because the top has no routed layout yet.

Views
-----

``make views`` writes the views of both levels from their final databases
into ``build/views/l1d_bank`` and ``build/views/ushuaia_l1d``.
``make views-l1d_bank`` and ``make views-ushuaia_l1d`` write one level, and the
top's target writes the partition's views first, since its timing views read
them. A view is written again only when the content of one of its inputs or
its command changes, and every target ends by listing its files with their
sizes. It fails when a file is missing or empty, and it stops at once, naming
the make target that routes the level, when the level has no final database.

==========================  ===========================================================================
File                        Content
==========================  ===========================================================================
``NAME.gds``                the final stream, in which the SRAM macros are empty cells, since the kit
                            has no layout for them
``NAME.lef``                abstract: outline, signal pins, supply pins, and every used layer blocked
                            over the whole outline
``NAME.v``                  final netlist, without fill, taps and other cells that have no logic
``NAME_CORNER.lib``         timing view at ``slow``, ``typical`` or ``fast``
``NAME_CORNER.spef``        parasitics extracted from the final database
``NAME_func.sdc``           constraints in functional use
``NAME_shift.sdc``          constraints while the scan chains shift
==========================  ===========================================================================

========  =================  =======  ==========
Corner    Libraries          Supply   Temperature
========  =================  =======  ==========
slow      SS                 0.63 V   100 C
typical   TT                 0.70 V   25 C
fast      FF                 0.77 V   0 C
========  =================  =======  ==========

Each timing view is written in an OpenROAD session that loads its own corner
alone, because with several corners loaded ``write_timing_model`` gives every
view the slow corner's delays. The session reads the level's functional
constraints without their ``set_driving_cell``, because the model would count
the driver into every arc from the port, 25 ps on the clock port, and your own
drivers and wires stand in for it. The clocks are propagated through the built
tree, so each view's ``min_clock_tree_path`` and ``max_clock_tree_path`` on
``clk`` give the earliest and latest register clock arrival from the clock pin.
The SRAMs inside the partition have only a typical view, which every corner
uses with twice the cells' derate, so every timing figure of either level is an
estimate.

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same values. To time the block flat rather than by its Liberty view,
read both levels' netlists, link ``ushuaia_l1d``, and read the top's SPEF and
each partition's SPEF with ``read_spef -path`` on its instance
(``g_bank[b].u_bank``). Every path of both levels is then timed through its
own cells and wires, where the top's views time each partition by its
Liberty model.

The SDC files are the level's constraints as read in that mode, written out
by ``write_sdc``. The port delays count from the register that lies nearest
the mean clock arrival at all three corners, which they name by its clock pin.
They keep the driving cells and loads that the budgets below assume. Note that
OpenSTA passes no clock through the kit's ICG cells while their SE pin is held
at 1, as it is in ``shift`` mode, because their clock arcs carry the condition
``ENA | SE``. The session that writes the SDC files therefore reads copies of
the kit's sequential libraries without that condition, and you need the same
when you time the block in ``shift`` mode, or its registers stay unclocked.

The partition's views are built from its routed run X by ``make flow-final``
(run O's views were the last that a top run read). The top has no routed
database, so ``make views-ushuaia_l1d`` stops with this line, shortened here
at the path, and the top's views do not exist yet::

   views: ushuaia_l1d has no final.odb in .../build/topflow/results/asap7/ushuaia_l1d/base, so it has no final database to write views from (make top-final)

Outline and placement
---------------------

Top level
~~~~~~~~~

All eight partitions stand MY, so their pin edges face west, and the top's
logic stands in margins of the die and in narrow channels between the
partitions. The figures are those of top run 65, the top's latest placement,
which does not route yet (see Open items).

==============  ===========  ==================================================================
Region          Width        Contents
==============  ===========  ==================================================================
west region     109.998 um   front stages, select loop, merge and output register, each row's
                             port, fill copy and capture registers at their pins' heights,
                             the fill landing register, reset distribution, clock root
west column     182.952 um   partitions 0, 2, 4 and 6, pin edge on the west region
spine           11.988 um    the east column's fold gates at its result pins, repeaters of the
                             crossings, clock branches
east column     182.952 um   partitions 1, 3, 5 and 7, pin edge on the spine
east strip      30.024 um    the L2 link's queues, fill head, credit counters and port
                             registers
north strip     9.990 um     ring node, reset synchronizers, scan ports
south strip     129.600 um   no rows, kept for decoupling and spare cells
row channels    11.340 um    clock branches, repeaters of vertical wires
==============  ===========  ==================================================================

The die is 517.914 x 856.170 um, with a height over width of 1.653. The south
strip sets that aspect, and it holds no decoupling or spare cells yet.

The block is laid out for R0. A mirrored placement keeps every layer's
direction but moves the pin edges away from the neighbors named above, and a
turn by 90 degrees is never possible, because poly and every routing layer
would change direction.

Partition
~~~~~~~~~

==============================  ========================================================
Item                            Value (run O)
==============================  ========================================================
outline                         182.952 x 170.100 um
signal pins                     1,003, all on M4 on the east edge in the R0 view
supply pins                     M5 straps over the whole height
blocked layers                  M1 to M5 over the whole outline
free for the top over it        M6 and M7 for signals, M8 and M9 for the supply mesh
orientations                    R0 and MY (MY in every position of the revised floorplan)
origin grid                     0.054 um in x, 2.160 um in y
==============================  ========================================================

The origin grid is the placement site in x, and in y both the row height
(0.270 um) and the M4 track pitch (0.048 um), so that the partition's pins land
on the top's M4 tracks and its rows line up with the top's in either
orientation. MY mirrors the partition about a vertical axis, so every pin keeps
its height and one pin plan serves every position. MX and R180 would reverse
the pin order from north to south, which the top's pin plan does not expect.

Pins
----

Partition pins
~~~~~~~~~~~~~~

Every signal pin is a 0.024 x 0.216 um rectangle on M4 at the pin edge, on a
pitch of 0.144 um (three M4 tracks), with a gap of 1.584 um between pin centers
at six group boundaries. The pins span 7.872 to 160.848 um of the 170.100 um
edge. The table lists the groups from north to south, with the heights of
their first and last pins.

=================================================================  =====  ====================
Group                                                              Pins   y (um)
=================================================================  =====  ====================
``rsp_data`` and ``rsp_mask`` of lanes 7 to 4 and 15 to 12         264    160.824 to 122.928
``req_wdata[255:128]``                                             128    121.344 to 103.056
``rsp_valid``, ``rsp_id``, ``ack_*``                               52     101.472 to 94.128
``req_valid`` to ``req_sector`` except the lanes, and ``rst_in``   52     92.544 to 85.200
``clk``                                                            1      85.056
``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``              10     84.912 to 83.616
``req_lanes``, ``req_words``, ``req_wmask``                        104    82.032 to 67.200
``req_wdata[127:0]``                                               128    65.616 to 47.328
``rsp_data`` and ``rsp_mask`` of lanes 3 to 0 and 11 to 8          264    45.744 to 7.872
=================================================================  =====  ====================

The result pins of lane *j* and lane *j* + 8 alternate bit by bit, because the
crossbar steers each extracted word to one of the two. The supply pins are
M5 straps of 0.12 um on a 5.4 um pitch, 102 for ``VDD`` and 102 for ``VSS``,
from the south edge to the north edge. The top reaches them with stacked vias
from its M8 straps.

Top pins
~~~~~~~~

The pin stage spreads each edge's pins evenly, on tracks of two layers taken in
turn, so that neighbors never share a layer. These figures come from top run 44
on the 502.902 x 830.250 um die. The 517.914 x 856.170 um die of top run 65
keeps every count, layer and pitch, and its pins stand 25.92 um higher with the
rows.

======  =====  ======  =========  ================================================
Edge    Pins   Layers  Pitch      Order
======  =====  ======  =========  ================================================
west    1,095  M4 M6   0.225 um   from 714.06 down to 464.08 um: lanes 15 to 0,
                                  ``in_valid``, ``in_store``, ``in_id``,
                                  ``in_base``, ``in_ready``, ``rst_n``, ``clk``
west    535    M4 M6   0.221 um   from 462.06 down to 342.06 um: ``out_valid``,
                                  ``out_id``, then lanes 15 and 7, 14 and 6, down
                                  to 8 and 0, the bits of each two lanes
                                  alternating
east    576    M4 M6   0.623 um   from 643.07 down to 283.07 um:
                                  ``l2_req_data``, request control, fill control,
                                  ``l2_fill_data``
north   194    M5 M7   2.558 um   west to east: ``ring_clk``, ``ring_rst_n``,
                                  ``ring_in_*``, ``test_mode``, ``scan_en``,
                                  ``scan_in[k]`` beside ``scan_out[k]``,
                                  ``ring_out_*``
======  =====  ======  =========  ================================================

An instruction lane group holds that lane's ``in_offset``, ``in_data`` and
``in_mask`` bits. The top's supply pins are its vertical M9 straps
of 1.6 um on a 10 um pitch over the whole die, ``VDD`` halfway between two
``VSS`` straps, and its horizontal M8 straps of the same width and pitch over
the partitions.

Port budgets
------------

Every budget counts from the mean clock arrival at the level's registers, not
from the clock pin. The sign-off configurations check the constraints against
the limits below, in both modes unless a mode is named.

Top
~~~

=====================  =========  ==========  =============  ======================  ==========
Ports                  Input max  Output max  Min, in/out    Driver assumed          Load
=====================  =========  ==========  =============  ======================  ==========
``in_*``               400 ps     450 ps      0              ``BUFx2_ASAP7_75t_R``   5 fF
``out_*``                         450 ps      0              ``BUFx2_ASAP7_75t_R``   5 fF
``l2_*``               550 ps     500 ps      0              ``BUFx2_ASAP7_75t_R``   10 fF
``ring_in_*``          2.2 ns                 0              ``BUFx2_ASAP7_75t_R``   5 fF
``ring_out_*``                    2.2 ns      0              ``BUFx2_ASAP7_75t_R``   5 fF
``scan_*``, shift      3.0 ns     3.0 ns      0              ``BUFx2_ASAP7_75t_R``   5 fF
``scan_*``, func       0.10 ns    0.10 ns     0              ``BUFx2_ASAP7_75t_R``   5 fF
=====================  =========  ==========  =============  ======================  ==========

The input budget is the time that your logic takes from its register to the
pin, and the output budget is the time that it needs from the pin to its
register, setup included. ``in_ready`` is the one output among ``in_*``. The clocks, ``rst_n``, ``ring_rst_n``,
``test_mode`` and ``scan_en`` assume the same driver and a 5 fF load. In
functional use the scan ports must sit still, and their 0.10 ns budget only
keeps the scan flops' SI arcs timed. ``rst_n`` and ``ring_rst_n`` are bounded
to 1,000 ps into their synchronizers and have no hold check, because the reset
controller and the tester hold them steady around every clock edge.

Partition
~~~~~~~~~

The partition's budgets are the top's side of the trips between the levels.
They assume a top port register within about 20 um of the partition pin,
driven or loaded through one of the top's repeaters.

===============================================  =========  ==========  ====  =====================  ====
Ports                                            Input max  Output max  Min   Driver assumed         Load
===============================================  =========  ==========  ====  =====================  ====
``req_*``, ``rst_in``                            300 ps                 0     ``BUFx4_ASAP7_75t_R``  4 fF
``rsp_*``, ``ack_*`` but the credits                        400 ps      0     ``BUFx4_ASAP7_75t_R``  4 fF
``ack_entry_credit``, ``ack_record_credit``                 850 ps      0     ``BUFx4_ASAP7_75t_R``  4 fF
``scan_*``, func                                 500 ps     500 ps      0     ``BUFx4_ASAP7_75t_R``  4 fF
``scan_*``, shift                                3.0 ns     3.0 ns      0     ``BUFx4_ASAP7_75t_R``  4 fF
===============================================  =========  ==========  ====  =====================  ====

The minimum of 0 covers a top register that is clocked up to 25 ps before the
common clock target. With these budgets the partition closes at SS, TT and FF in both modes
(run X: setup +1.4 ps at SS, hold +9.7 ps at FF, ``signoff``). Its port
registers lie within 14.9 ps of the mean clock arrival at SS (13.1 ps at TT,
12.6 ps at FF), against sign-off's limit of 50 ps (run X).

Credit outputs
^^^^^^^^^^^^^^

The entry and record credits enter SEL's checks in the cycle they leave the
partition, so they have 850 ps outside, and the partition must deliver them
within 150 ps of its mean register clock. After the 30 ps of setup uncertainty
and the late derate on the clock, a credit must reach its pin within about
133 ps of the mean at SS. The top's timing rests on these delays.

The table gives the delay from the mean register arrival to each pin, with
``clk`` driven through ``BUFx4_ASAP7_75t_R`` and 4 fF on the pin, read by the
final stage of partition run X on its extracted routed database, one corner at
a time. Each credit register, the inverter on its output and its port buffer
stand beside the pin. The latest register of the partition arrives 271.6 ps
after the clock pin at SS and 178.7 ps at FF, which is what the top's
insertion to the partition pins must leave room for. ``signoff``'s own
extraction reads the record credit's output slack as +9.9 ps at SS, +40.5 ps
at TT and +55.8 ps at FF on the same database.

=========================  ==========  ==========  ===========  ===========
Output (run X, routed)     SS          FF          Slack at SS  Slack at FF
=========================  ==========  ==========  ===========  ===========
``ack_entry_credit``       123.4 ps    71.8 ps     +6.7 ps      +51.6 ps
``ack_record_credit``      130.1 ps    77.0 ps     +0.1 ps      +46.4 ps
=========================  ==========  ==========  ===========  ===========

Clocks
------

==============  ==============  ===============  ===============  ====================================
Clock           Port            ``func``         ``shift``        Registers
==============  ==============  ===============  ===============  ====================================
``clk``         ``clk``         1.0 GHz          100 MHz          everything but the ring node
``ring_clk``    ``ring_clk``    200 MHz          100 MHz          the ring node and its registers
==============  ==============  ===============  ===============  ====================================

Both clocks are constrained with 30 ps of setup and 8 ps of hold uncertainty,
and 5% early and late derates on cells and nets, 10% on the SRAMs. The two
clocks are asynchronous, and only the top's ring node runs on ``ring_clk``.
The partitions have no ring clock.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The specification's limits hold across both levels, 100 ps of skew and
600 ps of insertion from the block's ``clk`` pin, so that the block matches
its neighbors. The plan shares them out as the table shows, and it clocks
every register of both levels at one target, the partition pin's arrival plus
the partition's mean register latency.

=================  ===============================================  ============================================
Item               Top (plan)                                       Partition
=================  ===============================================  ============================================
insertion          at most 295 ps to the latest partition pin       mean at most 280 ps to its registers
skew               top registers within 25 ps of the target,        registers within 25 ps of the mean
                   partition pins within 20 ps of each other
=================  ===============================================  ============================================

The partition's routed tree gives these arrivals at its registers, read by
the final stage of run X on its extracted routed database, one corner at a
time, with ``clk`` driven through the ``BUFx4_ASAP7_75t_R`` that the
partition's budgets assume. ``signoff``'s port register check reads the same
mean at SS and 194.5 ps at TT.

=============================  ========  ========
Figure (run X)                 SS        FF
=============================  ========  ========
mean register arrival          254.6 ps  164.6 ps
spread over the registers      36.1 ps   30.4 ps
farthest from the mean         19.0 ps   16.3 ps
latest register                271.6 ps  178.7 ps
=============================  ========  ========

The timing views carry the same tree from the ``clk`` pin without a driver,
which takes about 34 ps off the mean at SS. Their clock tree paths for a rising
edge, and the mean register arrival that each view's session reports, are
these for run O; run X's views have not been read for these figures.

=============================  ========  ========  ========
View figure (run O)            slow      typical   fast
=============================  ========  ========  ========
``min_clock_tree_path``        222.5 ps  170.8 ps  142.2 ps
``max_clock_tree_path``        322.3 ps  251.3 ps  210.7 ps
mean register arrival          287.2 ps  219.8 ps  182.4 ps
=============================  ========  ========  ========

The minimum includes the SRAMs' clock pins and the early derate, and the
maximum the late derate. Both the mean and the spread exceed the partition's
share (see Open items).
The SRAMs are clocked 20 to 40 ps ahead of the registers' mean, which gives
their inputs about 50 ps of hold.
The ``clk`` pin loads the partition's root clock gate (18.3 fF in the slow
view). The top has no routed tree, so skew and insertion across both levels
have not been measured on a route. The clock stage of top run 67, built on the
placement of top run 62 outside the route gate, gives 306.8 ps of skew and
888.4 ps of insertion at SS across both levels, against 100 and 600 ps. Its
partition pins stand at 419.5 to 452.9 ps and its top registers at 601.9 to
888.4 ps.

Ring clock and its crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring node samples ``ring_in_*`` and launches ``ring_out_*`` on
``ring_clk``, with budgets of 2.2 ns each way. Configuration bits cross to
``clk`` as static values through two-flop synchronizers. The invalidate
command crosses by a four-phase request and acknowledge handshake, and the
parity error count crosses back by a second handshake. The constraints bound
every path between the two clocks to one ``clk`` period (1,000 ps) with
``set_max_delay -ignore_clock_latency`` and drop its hold check, so that the
bits of one handshake or setting settle together at their synchronizers. You
need no constraint of your own between the two clocks, and their sources may
have any phase and frequency relation.

Resets
------

==============  ============  ==============================================================================
Reset           Domain        Behavior at the ports
==============  ============  ==============================================================================
``rst_n``       ``clk``       asserted low asynchronously and released through a two-flop synchronizer.
                              ``in_ready``, ``out_valid``, ``l2_req_valid`` and ``l2_fill_credit`` clear at
                              the second ``clk`` edge after the fall. After the release ``in_ready`` rises at
                              the fourth edge, and the first instruction is taken at the fifth.
``ring_rst_n``  ``ring_clk``  asserted low asynchronously. From the first ``ring_clk`` edge the ring node drops
                              every word and ``CTRL`` returns to its default. It drops the words at the
                              first two edges after the release and takes them from the third.
==============  ============  ==============================================================================

The partitions' flops and the top's functional flops have synchronous resets,
so ``clk`` must run while ``rst_n`` is low. The testbench holds ``rst_n`` low
for 2 to 80 ``clk`` cycles and ``ring_rst_n`` for 2 to 4 ``ring_clk``
cycles, and shorter resets have not been tested. At power-up it asserts both,
releases ``ring_rst_n`` after four ``ring_clk`` cycles and then ``rst_n``.
Either reset may be applied alone. A main reset alone keeps the ring
registers, and a ring reset alone keeps the cache's lines. The L2 link partner
must be reset with ``rst_n``, since the reset loses every line, entry, queue
and credit. The L2 drops every request and fill credit that it samples from the
fall of ``rst_n`` on. The block then starts with 16 request credits, and the L2 with one
fill credit for each slot of the fill queue (19 in the current RTL).

Inside the top, the main reset reaches each region through two retiming
registers, one at the middle of the west region and one in the region, and
each partition retimes its ``rst_in`` by one more flop, so the top's regions
enter and leave reset two edges after the synchronizer and the partitions
three.

Modes and scan
--------------

=========  ==============  ===========  ===================================================
Mode       ``test_mode``   ``scan_en``  Clocks
=========  ==============  ===========  ===================================================
``func``   0               0            ``clk`` 1.0 GHz, ``ring_clk`` 200 MHz
``shift``  1               1            both at 100 MHz, ``rst_n`` and ``ring_rst_n`` high
=========  ==============  ===========  ===================================================

Tie ``test_mode`` and ``scan_en`` low in functional use. ``test_mode`` opens
every clock gate and lets each reset port drive its domain's reset directly,
bypassing the synchronizer. Every flop but the four reset synchronizer flops is
on a scan chain, with one clock per chain. The scan flop has only an inverted
output, so a chain with an odd number of flops returns its pattern inverted.

====================  ============  =======================================  ====================
Chains                Clock         Flops                                    Ports
====================  ============  =======================================  ====================
0 to 31, partitions   ``clk``       718 each, chain *c* of bank *b* at       ``scan_in[31:0]``,
                                    4 *b* + *c*                              ``scan_out[31:0]``
32 to 60, top         ``clk``       920 or 921 each (top runs 49 and 58)     ``scan_in[60:32]``,
                                                                             ``scan_out[60:32]``
61, ring node         ``ring_clk``  the ring node's 51 flops (top runs 49    ``scan_in[61]``,
                                    and 58)                                  ``scan_out[61]``
====================  ============  =======================================  ====================

The partition's four chains hold all 2,872 of its flops, and the project's
scan shift simulation moved a pattern through each of them on the final
netlist (run O). The top's chains have not been shifted, since the top has no
final netlist. The top's main-clock chains stay under the flow's limit of
1,000 flops.
The chains shift at 100 MHz with 3.0 ns budgets at the scan ports.

Power
-----

Grid
~~~~

==========  =================================================================================
Layer       Use
==========  =================================================================================
M1, M2      rails on every row, inside the partitions and in the top's regions
M4          the SRAMs' supply bars, joined to M5 by V4 vias
M5          the partitions' straps, 0.12 um on a 5.4 um pitch, north to south
M8          1.6 um straps east to west over the partitions on a 10 um pitch, stacked vias
            down to M5
M9          1.6 um straps north to south over the whole die on a 10 um pitch
==========  =================================================================================

Each stack from M8 down to a partition's M5 straps keeps four rows of cuts, so
that the stacks cross few of the M6 tracks over the partition (7.7% in top
run 28), since M6 is the top's only horizontal layer there. Every via above M6
has a cut pitch, because the default via arrays break the kit's cut spacing.

The supply enters through 16 um pads on a 50 um pitch for each rail, with the
``VSS`` array offset by half a pitch both ways. Each pad covers two M9 straps
of its rail and is modeled as five source points along each of them. The
grid of top run 65's die has 170 ``VDD`` pads and 160 ``VSS`` pads, 3,300
source points in all, and the sign-off configuration holds them as its power
sources. If your
bumps or pads differ from this array, the top's drop must be analyzed again
with yours.

IR drop
~~~~~~~

The static drops of the two levels add, so the specification's 3% per rail is
shared between them.

=========  ======  ==========================================================
Level      Share   Measured
=========  ======  ==========================================================
top        2.2%    not measured, since the top is not routed
partition  0.8%    ``VDD`` 0.32%, ``VSS`` 0.27% at full load (run X)
=========  ======  ==========================================================

The drop assumes 3 mW in each data macro and 0.5 mW in each tag macro. The
macro rows draw about 1.9 W/mm2 and stand under pads.

Power figures
~~~~~~~~~~~~~

=====================================  ==============  ==================================================
Figure                                 Value           Source
=====================================  ==============  ==================================================
partition, full load, TT               43.2 mW         sign-off's power check on run X, workload run
partition, SRAM macros at full load    40.7 mW         sign-off's power check on run O
partition, leakage, TT                 1.66 mW         sign-off's power check on run O
partition, standard-cell leakage, TT   0.12 mW         ``report_power`` at TT on run O's final database
idle, as a share of full load          3.5%            estimate on placed netlists of an earlier RTL
top, full load, idle and leakage       not measured    needs a routed top
=====================================  ==============  ==================================================

Idle power is standard-cell power with the clock running and no requests or
fills, and the specification limits it to 15% of full load. Each partition
has one root clock gate at its clock pin, and the top gates each stage and
queue slot by its valid bit. Nearly all of the partition's leakage is in the
SRAMs' views (1.55 mW). Leakage at SS is about seven times that at TT.

Open items
----------

These stand against the hand-off, each with its best figure.

=================================================  =========================================================
Item                                               Figure
=================================================  =========================================================
partition sign-off                                 SIGNOFF PASS, 27 checks (run X)
partition setup and hold                           +1.4 ps setup at SS, +9.7 ps hold at FF (run X, signoff)
partition clock spread around its mean             19.0 ps against 25 ps, mean 254.6 ps against 280 ps,
                                                   met (run X, final stage)
partition credit outputs                           123.4 and 130.1 ps from the mean register clock at SS
                                                   against about 133 ps, met (run X, routed)
top routing                                        global route overflow of 8,947, all in the west region,
                                                   and setup WNS -1,306.4 ps on that route (top run 65)
top setup after placement                          -285.2 ps, TNS -1.5 ns (top run 65)
skew and insertion across both levels              above their limits with a top tree on an unrouted
                                                   placement (see Insertion and skew)
top scan shift                                     not run, since the top has no final netlist
top views, flat timing, top IR drop, idle power    not built or measured, since the top is not routed
on final netlists
=================================================  =========================================================
