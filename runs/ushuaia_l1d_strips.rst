Top runs 64 to 75: the link's strip, the row channels and the crossings' repair
=================================================================================

Run 62 (``ushuaia_l1d_crossbar.rst``) left the global route of the placement
overflowing by 27,701 in four places: the merge slices' east edge, the east
strip, the middle row channel east of the spine and the crossbar fence's north
edge. Runs 64 to 75 take them in turn. Every run used the routed partition's
views (partition run X) and ran its place and route stages with
``TOP_ALONE=1`` at 4 to 6 threads. Runs 64 and 67 started from run 62's
placement, the others from run 58's synthesis with their floorplan changes.
The overflow is CUGR's total. The tile figures are an estimate from the
route's guides over 10 um tiles against each layer's tracks after the route's
adjustments, and they ignore the power grid's cuts.

Run 64: long vertical nets on the upper layers
----------------------------------------------

On run 62's route the west region's middle 250 um carried M3 at 0.74 to 1.01
of its tracks averaged over the region's width, M5 at 0.53 to 0.78 and M7 at
0.36 to 0.60, while the west column's M7 carried 226 wires at the busiest cut
against 2,716 tracks. Run 64 routed run 62's placement again with the 6,008
nets of the region whose pins span at least 60 um from south to north (and
less from west to east) held to the crossings' layers, M4 to M7, to see
whether the router would then use M7 over the column. It did not (229 wires
there), and the overflow rose from 27,701 to 30,221. The setting was dropped.

Run 65: the link's strip
------------------------

On run 62's route the east strip carried M3 at 0.94 of its tracks averaged
over the whole fence (y 250 to 700 um), M4 at 0.74 and M5 at 0.64, with tiles
up to 1.52. The link's fence held 13,125 cells at 55% in 15 x 443 um. The
fill queue's age choice (``fill_older`` to ``oldest``) lies more than two
levels ahead of its registers, so it was not in the fence: it stood in the
middle row channel east of the spine, where it and the fill head's 256 data
bits ran M4 and M6 up to 1.39 times their tracks. A strip's wiring per area
follows the density of its logic, not the strip's width, so run 65 widens the
strip and lowers the density together:

* the east strip grows from 15 to 30 um, and the south strip from 103.680 to
  129.600 um to keep the aspect at 1.653 (517.914 x 856.170 um);
* the link's fence takes every cell between two of the link's registers as
  well as the two levels ahead of them (18,442 cells, 4,307 um2), at the other
  fences' 35%, in 30.0 x 410.4 um.

The route's overflow fell from 27,701 to 8,947, three times the run-to-run
spread. No tile of the east strip or of the middle row channel is over its
tracks any more, the link's own groups meet their cycle (fill head to landing
+332.2 ps, link out +205.4 ps, link in +15.1 ps, against -692.7, -747.1 and
-1,232.2 ps on run 62's route), and every tile left over its tracks is in the
west region, the worst at the merge slices' east edge (M4 at x 50 um, up to
1.40 times the tracks, where the router's own bottleneck lies too).

The east column's crossings still detoured (``req_*`` up to 2,170.8 of their
300 ps, the credit answers -494.2 ps). Traced through the guides, the worst
``req_*`` bit (``g_port[3].wdata[73]`` to bank 3) was driven by an inverter
that the repair had put in the row channel over the west column, 112 um east
of the register; the net from the register to it took 620 um of wire on M3 to
M5 for a span of 130 um. The placement held 4,006 cells in the row channels,
2,341 of them repair buffers and 1,197 buffers of long wires.

Run 66: the west region at 135 um
---------------------------------

The busiest cut stood at 82 to 84% of the region's own tracks on the routes
against the plan's 70%, so run 66 took run 65 with the west region at 135 um
and the south strip at 170 um (542.916 x 897.210 um, aspect 1.653). The west
fences then span 69.1 um instead of 52.6 um at the same densities and stand
lower, the merge's slices 7.0 um high instead of 9.7 um. Placed setup improved
to -73.6 ps and the busiest cut to 67% of the region's tracks, but the route's
overflow rose to 18,679, with its bottleneck in a row channel on M6. The
region stays at 110 um.

Run 67: the clock tree on run 62's placement
--------------------------------------------

The clock stage (``top-cts``, 3 threads) ran on run 62's placement outside the
route gate, to measure the tree that the committed settings give on this
floorplan (run 49's tree gave 340.8 ps of skew and 960.5 ps of insertion).

=============================  ==============================  ==============================
At SS, ps                      Built                           After repair
=============================  ==============================  ==============================
top registers (26,705)         605.1, mean 683.7, 891.1        601.9, mean 680.3, 888.4
partition pins (8)             419.9, mean 436.8, 454.8        419.5, mean 436.3, 452.9
partition registers            582.0 to 720.9                  581.6 to 719.0
skew, insertion                309.1, 891.1                    306.8, 888.4
=============================  ==============================  ==============================

At FF the top registers stood at 408.4 to 634.3 ps and the partition pins at
286.3 to 324.7 ps. The tree builder leads the partition pins by the view's
latest register path (266.1 ps), so the pins follow the top registers' tree,
which reaches them only after 640 to 710 ps for most of them (ranks 100 to
25,000 of 26,705) and after 800 to 888 ps for a few small groups beside the
register columns (the bank and capture reset registers and some port
registers). The plan needs the partition pins by about 328 ps and the top
registers within 25 ps of the pins' arrival plus the partition's mean
latency. The trim is off (``CLOCK_TRIM_ROUNDS`` 0). The top's tree is
therefore still to be built to the plan; it is the next stage's work once the
route fits.

Runs 68 to 71: the row channels without rows
--------------------------------------------

Run 68 is run 65 with the rows cut out of the six row channels, as out of the
south strip, so that no repair buffer lands between the partitions. The
floorplan check gained an item for it, which fails on run 65's floorplan
(40 rows in each channel) and passes on run 68's.

* Run 68 placed at -33.5 ps (TNS -0.9 ns, 122 endpoints). Its route took the
  east crossings closer to their budgets (``req_*`` east -265.3 ps, ``rsp_*``
  east -30.5 ps, against -1,306.4 and -497.0 ps in run 65), but the buffers
  that had stood in the channels moved beside the register columns (3,000
  more cells in the region's easternmost 10 um, 1,200 of them buffers), the
  overflow rose to 13,179, and the capture trips failed on the route (-781.4
  and -823.4 ps over 2,744 endpoints).
* Run 69 (run 68 with the 135 um west region), run 70 (run 68 with the
  merge's slices 36 um wide, about 14 um high) and run 71 (run 68 with the
  placement's wire estimate on M5, below) stopped in legalization after the
  repair (DPL-0036): one or two of the repair's long-wire buffers
  (``wire57721``, ``wire101119``, ``wire49891``) stood over a partition too
  far from any row for the legalizer's default search. Run 70's global
  placement had also ended at an overflow of 0.195 and its repair added
  57,728 buffers, so its narrower slices are not pursued.

Runs 72 and 73: the placement's wire estimate
---------------------------------------------

The platform's signal wire for the placement's estimate is near M3's
resistance (32 ohm/um), while the top's long nets route on M4 to M7 (12 to 20
ohm/um). With it the repair after placement put 7,523 buffers on 2,846 nets
in run 65. Run 71 estimated signal wires on M5 (19.3 ohm/um and 0.17 fF/um)
through placement on run 68's floorplan, and its repair put 6,283 buffers on
2,334 nets before the legalizer stopped. Runs 72 and 73 add a legalizer search
of 200 um:

* Run 72 (run 68's floorplan) was still legalizing after 40 minutes on one
  thread and was stopped; a search that wide is too slow for a stage that runs
  on every placement.
* Run 73 (run 65's floorplan) ended its global placement at an overflow of
  0.195, as run 70 did, and its repair then added 52,038 buffers on 14,622
  nets for 15,693 slew violations; the setup repair after it aborted in the
  resizer's journal (``odb::dbDatabase::commitEco`` from
  ``RepairSetup::repairSetup_Legacy``), a fault of the tool on a placement
  that was already unusable.

The wire estimate on M5 is therefore not taken, and the legalizer keeps its
default search.

What the committed flow builds
------------------------------

The committed flow is run 65's: the 30 um east strip with the link's fence
taking its inner logic at 35%, and the row channels, the west region and the
merge's slices as in run 62. Its figures against run 62's:

===============================  ==========================  ==========================
Item                             Run 62                      Run 65
===============================  ==========================  ==========================
die                              502.902 x 830.250 um        517.914 x 856.170 um
placed WNS, TNS on ``clk``       -350.1 ps, -2.0 ns (74)     -285.2 ps, -1.5 ns (96)
placed busiest cut (region's)    77%                         74%
standard cells, SLVT             113,606, 9.5%               111,019, 8.9%
route overflow                   27,701                      8,947
route busiest cut (region's)     84%                         82%
route WNS, TNS on ``clk``        -3,768.1 ps, -718.2 ns      -1,306.4 ps, -77.0 ns
select loop                      +103.2 ps                   +106.0 ps
PT lookups west, east            +239.4, +281.2 ps           +172.7, +221.5 ps
PT stores west, east             +326.3, +335.4 ps           +353.6, +361.4 ps
fill head to landing             -692.7 ps                   +332.2 ps
landing to copies, copies to PT  +378.0, +692.2 ps           +459.0, +678.7 ps
capture to MG west, east         +39.1, +49.6 ps             +16.1, +10.2 ps
credit answers west, east        +163.6, +62.8 ps            +105.7, -494.2 ps
link out, in                     -747.1, -1,232.2 ps         +205.4, +15.1 ps
``req_*`` budget west, east      233.1, 2,199.5 of 300 ps    246.4, 2,170.8 of 300 ps
``rsp_*`` budget west, east      259.3, 2,981.2 of 400 ps    285.6, 1,385.6 of 400 ps
far groups west, east            286.1, 1,361.5 of 400 ps    277.1, 1,036.3 of 400 ps
===============================  ==========================  ==========================

The link's groups now meet their cycle on the route, and the overflow that is
left lies in the west region: the merge slices' east edge (M4 up to 1.40 times
its tracks, the router's bottleneck), the crossbar fence's north edge (M3 up
to 1.35) and the lane beside the stack (M4 up to 1.31). The east column's
crossings still detour through the row channels, where the repair puts their
buffers; run 68 showed that without the channels' rows those buffers crowd the
register columns instead. The next runs must give the crossings no repair
buffer between their ends (the plan has them unrepeated over a partition) and
relieve the merge's east edge without the slices' global placement failing as
in run 70.

Run 74: the crossings held out of the repairs
---------------------------------------------

Run 74 is run 65 with the east column's crossings (987 nets whose pins span
at least 150 um from the west region to the spine) marked do-not-touch through
the slew and setup repairs after placement, so that they keep no buffer over
the partition, as the plan has them. The slew repair then put 5,213 buffers on
2,035 nets (7,523 on 2,846 in run 65), but the setup repair stopped the stage:
``[ERROR ODB-0372] Attempt to disconnect iterm _115506_/B of dont_touch net
_025077_``. The resizer moves a pin of a held net instead of passing it by, so
the nets can be held through the slew repair only.

Run 75 holds them through the slew repair only. It placed at -283.9 ps (TNS
-1.9 ns, 120 endpoints, 108,716 cells, SLVT 9.1%), and its global route
overflowed by 7,509, within the spread of run 65's 8,947. The crossings did
not route straighter: the east ``req_*`` paths used up to 2,477.3 of their
300 ps (1,057 endpoints over, against 455 in run 65), the east credit answers
read -792.1 ps and link in -885.4 ps, while the capture trips stayed at +18.2
and +11.2 ps. Without buffers the crossings still leave the register columns
through the congested west edge, so the hold is not taken. The crossings'
detours start in the west region, beside the columns, and that is where the
next runs must look.

What was not run
----------------

No run of this record reached the clock tree stage on a placement whose
global route fits, so there is no detailed route, no GDS and no sign-off run
of the top. Run 67's tree was measured on a placement whose route overflows.
