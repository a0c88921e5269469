Top runs 49 and 50: register columns in pin order
=================================================

Runs 44 to 48 placed each row's port, capture and fill copy registers in a
fence about 36 um high while their partition pins spanned 170 um, and every
global route of those placements overflowed at both ends of the east
crossings. Runs 49 and 50 place the RTL that keeps SEL's descriptor and write
fields once per pair, the capture group index once per merge slice and the
fill head's data in a landing register, and they place every register of a
row's column by script at the height of the pin that it serves
(``doc/floorplan.rst``, Register columns).

Both runs start from one synthesized netlist, floorplan, power grid and scan
netlist, built by ``make top-scan`` on commit 379e2c7 with 4 threads. The
settings that moved to ``flow/ushuaia_l1d/place.mk`` afterwards are read by
no stage before placement, so those databases are what the later commits
build too, and the place and later stages ran with ``TOP_ALONE=1`` on them at
8 threads. Partition views come from partition run X's final database, one
corner a session.

Synthesis
---------

The top synthesizes to 90,105 cells with the eight partitions, 26,758 of
them flops, against 87,320 and 24,371 in run 46. Synthesis keeps every copy
that the plan asks for.

===============================================  ======  =============================================
Copy                                             Flops   Names
===============================================  ======  =============================================
lookup descriptor, once per pair                 560     ``u_select.g_pair_issue[p]`` set, tag,
                                                         sectors, lanes, id, words
store write fields, once per pair                1,064   ``u_select.g_pair_issue[p]`` wdata, wmask,
                                                         wsector
store write fields for the link                  264     ``u_select.store_wdata``, ``store_wmask``
                                                         (``link_store_*`` in the RTL)
capture group index, once per merge slice        32      ``u_merge.g_capture[b].g_group_copy[c]``
fill landing register                            270     ``u_link.landing_*``
fill row copies                                  1,040   ``u_link.g_fill_row[r]``
===============================================  ======  =============================================

Run 49: columns at 60% target density
-------------------------------------

The first two attempts stopped in the place stage. Sized from its busiest 15
rows alone, row 0's near result group ran out of room for
``capture_reset[0]``, whose height, taken from the capture registers before
their far group was moved, lay 39 um above the group and outside its search.
The columns are now sized for each near group's span as well, a near group's
cell searches from inside its span, and the cells take 55% of a row. The
cells also stay fixed through repair and legalization, after a probe on run
46's netlist in which the legalizer moved 101 of them past two rows.

Placement (ideal clocks, SS, estimated parasitics):

===========================  ==============  =================================================
Item                         Run 49          Note
===========================  ==============  =================================================
WNS, TNS on ``clk``          -740.4 ps,      inside the link: ``fill_valid_stage[3]`` to
                             -135.0 ns       ``u_link.oldest[10]``, x1 gates driving 17 to 25 fF
                                             across the 443 um link fence
hold at FF                   +0.25 ps
select loop                  +99.4 ps
PT lookups west, east        +276.1, +293.6
PT stores west, east         +404.3, +406.7  run 46's single store register read -306 ps in
                                             the probe of its netlist
fill head to landing         +177.7 ps
landing to row copies        +503.8 ps
row copies to PT             +662.7 ps
capture to MG west, east     +3.7, +8.7 ps
credit answers west, east    +99.2, +7.5 ps
link out, in                 +134.4, -681.7  ``fill_more[0]`` to ``u_link.oldest[5]``
``req_*`` west, east         +341.2, -251.6  5 east endpoints
``rsp_*`` west, east         +492.0, +270.0  near result groups
far result groups            +578.1, +267.7
reset from ``rst_n``         +844.1 ps
standard cells               108,761         SLVT 8.7%
density, west region         14.6%           spine 7.6%, east strip 37.6%, columns 47 to 51%
column width                 15.228 um       7,740 cells in four columns
busiest cut                  74%             of the region's and the column's vertical tracks
                                             (107% of the region's own) at y 505.4 um
placement estimate overflow  88,431          run 46: 253,644
===========================  ==============  =================================================

The floorplan check (``make top-check-place``) passes on run 49's placement:
every port register and fill copy of the four columns stands within 0.14 um
of its pin's height, and every capture register inside its near result
group. On run 46's placement the same items fail, 1,070 of row 0's 1,084
port and fill registers off their pins by up to 79.8 um.

Global route (CUGR, crossings held to M4 to M7, ideal clocks):

===============================  =========================================================
Item                             Run 49
===============================  =========================================================
overflow                         31,842 (run 46's placement: 237,086, 153,728, 51,753)
crossing guides                  391,299 um, 98.9% on M4 to M7, 84.8% on M6 and M7
WNS, TNS on ``clk``              -3,763.5 ps, -1,646.1 ns
overflow by region (gcells)      west region 53,427 (M4 33,993, M6 14,441, M3 3,854), east
                                 strip 5,082, row channels 3,468 west and 3,502 east,
                                 spine 195, over the columns 168 and 144
crossing nets that detour        119 of the 1,029 nets at a partition pin with pins 150 um
                                 or more apart route over 1.5 times their pins' distance,
                                 47 over twice, none over three times; median 1.03
busiest cut                      79% of both (108% of the region's own) at y 505.4 um
===============================  =========================================================

The global route's overflow sits in the middle of the west region, x 10 to
60 um and y 350 to 600 um, on every layer from M3 to M6, where the middle's
logic stood at 40 to 70% of the area in 10 x 50 um bins, while the lane from
60 to 90 um beside it held 1 to 20%. The east crossings no longer overflow
at their ends: the spine and the space over the partitions hold under 600
units. The nets that detour are port register to partition pin nets
(``issue_words``, ``issue_wdata``, ``issue_wmask``), about 200 um between
their pins and 480 to 520 um routed. Where their routes run was not traced.
On this route the groups' figures are dominated by
the nets around the congested middle (capture to MG -1,978 ps, credit west
-2,739 ps, link in -2,176 ps), so run 50 goes after the congestion first.

Clock tree on run 49's placement
--------------------------------

The clock stage ran on run 49's placement beside run 50, to see the tree on
the new register positions, although the global route overflows. It built
the tree with 137 clock gates (130 copies added by region):

================================  ==============  ==============  ==========
Insertion at SS                   Earliest        Mean            Latest
================================  ==============  ==============  ==========
top registers (26,705)            723.0 ps        776.5 ps        960.5 ps
partition pins (8)                457.6 ps        519.0 ps        549.3 ps
partition registers               619.7 ps        733.1 ps        815.4 ps
================================  ==============  ==============  ==========

Skew over both levels is 340.8 ps at SS and 251.5 ps at FF, and insertion
960.5 ps and 693.5 ps, against 100 and 600 ps. The top's registers arrive
about 250 ps after the partition pins, where the plan balances them to the
pins plus the partition's mean latency. The partition views give 162.1 to
266.1 ps from the pin to a partition register. The tree is the next item of
the first full pass.

After the tree the stage repairs timing with propagated clocks on placement
parasitics: setup -449.3 ps (TNS -422.9 ns over both corners, 4,399
endpoints), hold -188.7 ps (TNS -61.9 ns). The link's age choice
(``link_in`` -353.7 ps) and the capture trips (-114.2 and -102.1 ps) remain,
and the east credits read -87.5 ps. These figures carry the tree's 340 ps of
skew and are not judged further.

Run 50: 45% target density
--------------------------

Run 50 is run 49 with the placement's target density at 45% and the merge's
slices at 35%, since run 49's middle stood at 40 to 70% beside an empty
lane. The band's peak fell to 55%.

===========================  ================  ==============
Item                         Run 49            Run 50
===========================  ================  ==============
placed WNS, TNS on ``clk``   -740.4 ps,        -284.0 ps,
                             -135.0 ns         -148.0 ns
capture to MG west, east     +3.7, +8.7        +12.8, -18.1
credit answers west, east    +99.2, +7.5       +124.0, +19.4
link in                      -681.7 ps         -174.4 ps
``req_*`` east               -251.6 ps         -284.0 ps
select loop                  +99.4 ps          +59.3 ps
standard cells               108,761           111,325
placement estimate overflow  88,431            87,627
global route overflow        31,842            35,519
route WNS on ``clk``         -3,763.5 ps       -3,337.0 ps
route PT lookups             +78.7, +66.8      +57.1, +57.2
route capture to MG          -1,977.8,         +11.7, -20.1
                             -1,978.7
route credit answers         -2,739.1, +33.7   -2,436.8, -721.3
route fill head to landing   -658.1 ps         -514.0 ps
route far result groups      +586.2, -425.5    +597.9, -918.6
busiest cut, route           79% (108%)        80% (108%)
===========================  ================  ==============

Both columns' ``req_*`` west paths stay within their budget (233.6 and 227.9
of 300 ps on the routes), and the west ``rsp_*`` and far groups within theirs
(run 49: 288.4 and 278.2 of 400 ps). The east column's budgets are exceeded
on both routes (run 49: ``req_*`` 2,041.4 of 300 ps, ``rsp_*`` 1,565.0 of 400
ps) by the nets that detour.

Run 50's route stage stopped in the port budget report after the group
figures and the west ``req_*`` budget (227.9 of 300 ps), with STA-2201 from
a ``get_property`` call, so it wrote no database and no other budget
figures. A guard for path points without a cell did not cure it: the stage
run again on run 50's placement stopped at the same place, and the call
that fails was not found. The lower density did not cure the overflow, so the
middle's density is not its cause. Of the nets whose guides cross the
hottest box of run 49's route (x 10 to 60 um, y 350 to 600 um, M3 to M6),
38,982 in all, 9,500 leave named registers: the merge's hold slots 1,744,
the pairs' issue registers 1,624, SEL's instruction buffer 1,216, the row
ORs 728 and the output register 442. The other 29,483 leave unnamed gates
and repair buffers. They were not traced through their logic to the
registers at both ends, which is the next step.

What failed or was not run
--------------------------

Neither global route fits, so no detailed route, GDS, final database or
top views exist, and no full ``signoff`` run or cross-level check was made
on the top. The clock tree ran once, on run 49's placement, outside the
gate. Hold was read only at placement (+0.25 and +0.09 ps at FF) and after
the tree. The figures rest on views of partition run X and typical-only
SRAM views, so they are estimates.
