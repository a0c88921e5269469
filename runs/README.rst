Runs
====

Each row is one run of a level's flow. Timing is setup at SS (0.63 V, 100 C)
with OCV and uncertainty, scan flops and clock gates in, and ideal clocks up
to placement. Overflow at placement is the global router's total after five
rounds, used as a congestion estimate. A dash means
the run stopped before the figure existed. All timing rests on the
typical-only SRAM views and is an estimate.

Partition ``l1d_bank``
----------------------

====  ===========================================  =================  ========  ========  =========  ========  ======  ==================
Run   Change                                       Stage reached      WNS (ps)  TNS (ns)  Hold (ps)  Overflow  Util    Cells (buffers)
====  ===========================================  =================  ========  ========  =========  ========  ======  ==================
1     first synthesis, crossbar as indexed select  floorplan (error)  \-        \-        \-         \-        \-      45,387 synthesized
2     escaped names handled                        detailed place      \-        \-        \-         \-        \-      \-
3     keep-out strips                              placement check     \-        \-        \-         \-        \-      \-
4     macro halos, soft blockages                  placed              -182      -58.7     -0.4       \-        \-      \-
A     crossbar as decoded AND-OR (29.7k cells)     placed              -143.5    -32.6     -0.3       59,096    55.5%   31,727 (6,254)
B     routability-driven, density 0.50, repair     placed              +1.5      0         -0.3       61,644    55.6%   32,242 (6,769)
C     scan ports constrained in func, full rerun   placed, checked     +5.8      0         -5.7       55,152    55.8%   32,827 (7,354)
D     channels widened to 21.6 um                  placed              +76.8     0         -10.5      61,631    55%     \-
E     macro overlap fixed, 16.2 um channels        placed              +35.8     0         -6.6       47,211    55%     \-
F     word select per sector, ``LANES`` = 8         placed              +49.5     0         -7.6       1,251     55%     30,644 synthesized
G     tag macros in a row across the band          placed, checked     +21.3     0         -6.9       1,488     55.1%   \-
H1    a fence per channel for its multiplexers     global (GPL-0305)   \-        \-        \-         \-        \-      \-
H2    multiplexers moved into their channels       placed              +16.0     0         -6.9       10,335    55%     \-
I     north row mirrored top to bottom             placed              +12.0     0         -7.3       821       55%     \-
J     tag row east of the second channels          placed, checked     +25.7     0         -7.1       496       55.2%   \-
K     macro pins on tracks, shifts under a pitch   place (GRT-0229)    \-        \-        \-         \-        \-      \-
L     macro pins on tracks, shifts by whole rows   placed, checked     +5.0      0         -7.5       593       55.0%   \-
M     run L again, eight threads                   placed, checked     +5.0      0         -7.5       593       55.0%   30,632 synthesized
N     result pins in lane pairs                    placed, checked     +63.3     0         -7.5       499       55%     \-
O     scan outputs buffered                        placed, checked     +63.3     0         -7.5       549       55%     \-
====  ===========================================  =================  ========  ========  =========  ========  ======  ==================

Runs D and E place the data path with a merge and write bus per sector, D
with wider channels and E with the macro overlap fixed, as
``l1d_bank_route.rst`` describes. Their synthesized netlist has 4,076 um2 of
cells against run C's 3,967 um2.

The runs after placement carry on from a run's placed database. Timing there
is with the built tree and propagated clocks, and the overflow is the global
router's total after all its rounds. The DRC count is
the detailed router's, and the area is the standard cells' without fill.

====  ===========================================  ==================  ========  ========  =========  =========  =====  ==========
Run   Change                                       Stage reached       WNS (ps)  TNS (ns)  Hold (ps)  Overflow   DRC    Area (um2)
====  ===========================================  ==================  ========  ========  =========  =========  =====  ==========
C1    tree on run C, macros on leaf buffers        groute (stopped)    -26       -0.13     +11.8      no end     \-     \-
E1    tree with its own macro branch               groute (overflow)   +7.9      0         +10.6      61,747     \-     \-
L8    trial copy at ``LANES`` = 8, not committed   groute (overflow)   +0.6      0         +6.9       17,142     \-     \-
F1    tree on run F                                groute (overflow)   +1.8      0         +8.1       1,583      \-     \-
G1    tree on run G                                groute (overflow)   \-        \-        \-         783        \-     \-
G2    run G1 with 40 rounds                        groute (overflow)   \-        \-        \-         1,088      \-     \-
I1    tree on run I                                groute (overflow)   \-        \-        \-         277        \-     \-
J1    tree on run J                                droute (DRT-0255)   -86.0     -1.83     +10.0      25         \-     \-
M1    tree on run M                                droute (1 left)     -109.6    -17.58    +9.6       50         1      \-
N1    tree on run N, resistance-aware route        signed off (fail)   -103.4    -12.96    +6.5       31         3      4,241
O1    balanced tree on run O, no ECO               final               -98.0     -7.36     +3.6       8          3      \-
O2    run O1 with the timing ECO                   signed off (fail)   -4.3      -0.018    +9.6       8          1      4,275
P1    root gate at the pin, gates over 140 cloned  cts                 +4.5      0         +5.2       \-         \-     \-
P     SLVT tree, clones over 60, tapped selects    eco (stopped)       -56.5     -3.64     +4.2       11         10     \-
Q     credit registers at pins, tap leaves         droute (stopped)    -2.9      -0.004    +10.1      22         188    \-
Q1    run Q's tree, narrower via obstruction       droute (stopped)    -2.9      -0.004    +10.1      22         158    \-
P2    run P's route, ECO with long-pin nets        final               -28.6     -0.64     +9.9       11         3      \-
R     run P's tree in the flow, tap leaf buffers   droute (ended)      -2.9      -0.004    +10.1      22         6      \-
S     V4 obstruction over the pin columns          eco (stopped)       -64.3     -1.43     +2.9       22         3      \-
T     V4 obstruction over each whole data macro    eco (ended)         \-        \-        \-         22         3      \-
U     M5 kept out of the pin edge columns          final               +1.2      0         +4.1       44         8      \-
V     run U's route, ECO swaps Vt by swapMaster    final               +0.2      0         +4.0       44         8      \-
W     channel mouths' rows cut, full rerun         signed off (fail)   +1.4      0         +9.7       26         0      4,321
X     run W's route, slew driver swapped in ECO    signed off (pass)   +1.4      0         +9.7       26         0      4,321
====  ===========================================  ==================  ========  ========  =========  =========  =====  ==========

Up to run J1 the timing is after the tree's repair, with placement
parasitics, because global routing stopped before its own repair. Run M1's
timing is at the end of its global route. Runs N1, O1 and O2 give the
extracted routed database's timing, N1 and O2 as sign-off read it and O1 as
the final stage did, with the DRC count from the detailed router. The area is
the standard cells' without taps, decaps and fill. Run P1's timing is after
the tree's repair. Run P's is the extracted routed database's before the
ECO, whose route was stopped at 87 violations. Run R's timing is at its global route, and its
DRC count is the detailed router's at iteration 53 of 64, where the route
was when it was recorded.

Run O2 is the partition's routed database. Run C's synthesized netlist had 29,731 cells (25,472 without
buffers and ties) against the plan's estimate of 28,000 at ``LANES`` = 16.

Top ``ushuaia_l1d``
-------------------

===  ============================================  ===================  ========  ========  ============  =========  ======
Run  Partition views from, or change               Stage reached        WNS (ps)  TNS (ns)  Hold (ps)     Overflow   Cells
===  ============================================  ===================  ========  ========  ============  =========  ======
1    partition global placement (no tree)          placed, report fail  -2,601    -7,412    -2,693        \-         \-
2    the same, insertion dropped from the views    placed               -909      -560.7    -0.6          \-         81,588
3    partition run A                               placed, 5 GR rounds  -703      -568.0    -0.6          1,600,102  80,515
4    partition run A, scan_en buffered             placed, 1 GR round   -661      -462.8    -0.7          1,829,256  80,931
5    partition run C, test_mode buffered           placed, 1 GR round   -742      -580.2    -0.6          1,812,820  80,518
6    new RTL, 10.26 um channels, SEL fences         scan check (fail)    \-        \-        \-            \-         \-
7    the same, chains up to 1,150 flops             placed, 1 GR round   -617      -581.5    -5.5          860,979    84,650
8    partition 185.598 x 171.720, routability       placed, 1 GR round   -819      -696.4    -7.1          902,166    87,358
9    strips 18 and 11 um, strip fences             global place (fail)  \-        \-        \-            \-         \-
10   the same, placed by wire length               global place (fail)  \-        \-        \-            \-         \-
11   fences on the outer strips                    legalize (stopped)   \-        \-        \-            \-         \-
12   run 11, cells on partitions placed again      placed, 1 GR round   -10,028   -11,591   -0.7          1,610,256  97,880
13   timing driven with strip fences               global place (fail)  \-        \-        \-            \-         \-
14   the same without issue fences                 global place (fail)  \-        \-        \-            \-         \-
15   the same, ``-max_phi_coef 1.03``              global place (fail)  \-        \-        \-            \-         \-
16   strips 18 and 11 um without strip groups      placed, 1 GR round   -695      -487.0    -0.5          802,519    84,610
17   strip flops held fixed, no fences             global place (fail)  \-        \-        \-            \-         \-
18   run 16 with narrow supply stacks              placed, 1 GR round   -695      -487.0    -0.5          621,776    84,610
19   partition outline 182.952 x 170.100 um        placed, 1 GR round   -682      \-        \-            635,364    84,250
20   supply stacks onto partitions, four cut rows  placed, 1 GR round   -682      \-        \-            460,704    84,250
21   partition run N, loop fence on the loop only  placed, 1 GR round   -383      \-        -5.8          512,320    82,850
22   merge, link and ring retimed (R1 to R8)       place (script)       \-        \-        \-            \-         \-
23   the same, issue fences toward the loop        placed, 1 GR round   -479      -207.7    -0.6          604,227    80,145
24   fill and store halves of the issue register   scan check (fail)    \-        \-        \-            \-         \-
25   one-hot queue pointers, loop state fenced     scan check (fail)    \-        \-        \-            \-         \-
26   run 25 with two base copies                   placed, 1 GR round   -661      -160.1    -0.5          592,460    80,704
27   row selects per two lanes                     legalize (DPL-0036)  \-        \-        \-            \-         \-
28   run 26's files, partition run O's views       placed, 1 GR round   -478      -109.1    -7.6          602,567    80,837
29   revised floorplan, all MY, 45 um west region  placed, 1 GR round   -262      -171.9    -5.6          573,879    81,359
30   west region 64 um, 28 um south strip          place (STA-0161)     \-        \-        \-            \-         \-
31   per-bank ports and captures, link fenced      placed, 1 GR round   -1,254    -1,951.6  -3.0          1,473,425  132,978
32   L2 pins at the middle, denser link fence      placed, 1 GR round   -869      -443.1    -7.9          732,169    114,326
33   run 32, miss descriptors fenced in the spine  placed, 1 GR round   -770      -1,003.3  -2.4          751,176    120,783
34   reworked crossings (intermediate RTL)         placed, 1 GR round   -769      -1,532.6  -4.2          881,015    119,814
35   committed RTL, row ORs fenced by their row    placed, 1 GR round   -752      -1,643.7  -5.4          1,103,836  117,193
36   run 35's RTL, pins split, merge fenced        placed, 1 GR round   -376      -275.3    -7.8          1,267,471  105,805
37   run 36 with the merge in lane slices          placed, 1 GR round   -351      -265.9    -7.9          1,111,909  105,126
38   PT RTL, issue registers in the loop fence     placed, 1 GR round   -317      -71.3     -7.9          1,534,376  119,324
39   issue fence, setup repair at placement        place (stopped)      \-        \-        \-            \-         \-
40   run 39 without repair, head copies fenced     placed, 1 GR round   -886      -1,639.3  -1.3          3,627,515  154,034
41   run 40, select copies not fenced              placed, 1 GR round   -1,070    -1,552.6  -2.6          3,718,360  155,503
42   row OR kept as a module, run 38's fences      placed, 1 GR round   -235      -72.0     -8.0          898,579    118,862
43   store register fenced north of the loop       placed, 1 GR round   -417      -1,146.9  \-            2,358,599  \-
44   folded beats, 110 um region, 103.68 um        placed, 1 GR round   -292      -39.2     -0.2          346,438    106,365
     south strip, all registers west
45   fold gates at their pins, rows at 25%         placed, 1 GR round   -588      -402.5    -0.7          463,801    114,743
46   run 45 with the row fences at 35%             placed, 1 GR round   -264      -39.1     +0.1          253,644    107,321
49   register columns by pin, J1 to J5 RTL         placed, 1 GR round   -740      -135.0    +0.3          88,431     108,761
50   run 49 at 45% target density                  placed, 1 GR round   -284      -148.0    +0.1          87,627     111,325
51   run 50 rebuilt, partition views placed        placed, 1 GR round   -258      -135.6    +0.5          \-         111,046
52   loop fence without the store's word choice    placed, 1 GR round   -823      -425.5    -0.4          97,156     114,281
53   store's word crossbar fenced at 20%           placed, 1 GR round   -427      -337.5    -0.3          78,074     113,300
54   run 51, routability-driven                    placed, 1 GR round   -185      -16.8     +0.8          115,445    111,750
55   run 53, setup repair after placement          placed (stopped)     -163      -9.3      -0.3          \-         \-
56   run 53, routability-driven                    placed, 1 GR round   -567      -622.9    -0.5          433,927    116,980
57   run 53, crossbar 15%, merge slices 4 levels   placed, 1 GR round   -450      -591.9    +0.8          136,349    122,225
58   run 53's settings from synthesis, partition   placed, 1 GR round   -569      -210.0    -0.0          70,668     112,820
     views routed
59   run 58, fan-out buffering by gain, setup      place (RSZ crash)    \-        \-        \-            \-         \-
     repair
60   run 58, fan-out buffering by gain             place (RSZ crash)    \-        \-        \-            \-         \-
61   run 58, setup repair after placement          placed, 1 GR round   -430      -18.0     -0.0          70,312     112,862
62   run 61, crossbar fence at 15%                 placed, 1 GR round   -350      -2.0      -0.5          65,482     113,606
63   run 62, merge slices at 25%                   placed, 1 GR round   -401      -66.1     -0.0          72,711     111,751
64   run 62's placement, long vertical nets held   (route only)         \-        \-        \-            \-         \-
65   east strip 30 um, link fence with its inner   placed, 1 GR round   -285      -1.5      +0.0          57,671     111,019
     logic at 35%
66   run 65, west region 135 um                    placed, 1 GR round   -74       -1.0      -0.7          61,224     115,889
67   run 62's placement, clock stage               cts                  \-        \-        \-            \-         \-
68   run 65, row channels without rows             placed, 1 GR round   -34       -0.9      +0.3          206,796    112,160
69   run 68, west region 135 um                    place (DPL-0036)     \-        \-        \-            \-         \-
70   run 68, merge slices 36 um wide               place (DPL-0036)     \-        \-        \-            \-         \-
71   run 68, wire estimate on M5                   place (DPL-0036)     \-        \-        \-            \-         \-
72   run 71, legalizer search 200 um               place (stopped)      \-        \-        \-            \-         \-
73   run 65, wire estimate on M5, search 200 um    place (RSZ abort)    \-        \-        \-            \-         \-
74   run 65, crossings held out of the repairs     place (ODB-0372)     \-        \-        \-            \-         \-
75   run 65, crossings held out of slew repair     placed, 1 GR round   -284      -1.9      \-            75,584     108,716
===  ============================================  ===================  ========  ========  ============  =========  ======

WNS and TNS are over the main clock's real paths in functional use. Paths
that exist only through the test-mode reset bypass, which the flow leaves
open, are left out. Overflow is the global route estimate after placement.
Runs 6 and 7 used a partition placement whose outline was 196.128 x 162.540
um, and run 8 the current one. Run 8's routability-driven placement at 50%
density was worse than run 7 on both counts and has been undone.

Runs 9 to 17 widened the west and east strips to 17.982 and 11.016 um (die
412.182 x 734.670 um) and tried to hold the front stages, the merge and the
link in them. Every form of that made the global placer diverge or scrambled
the repair, so run 16's placement, with the wide strips and no strip groups,
stands. Run 18 repeated it from the power grid on with narrow supply stacks,
which left the placement the same and freed vertical tracks for routing. Run 12's TNS counts every path, since its test-mode bypass
paths were not separated. From run 10 on, the netlist has ``LANES`` = 8.

The top's synthesized netlist on this commit's RTL has 62,992 cells, 57,175
without buffers and ties and 17,249 of them flops, against the plan's estimate
of 19,000. The storage that the specification fixes accounts for most of it:
the fill slots, the hold buffer, the store data carried through the front
stages and the skid register, the store data buffer, the issue registers and
the request queue. The planned size of the top is therefore about 57,000
cells. Earlier RTL, in the runs above, synthesized to between 61,067 and
67,466 cells.

The top's runs after placement carry on from a run's placed database. Timing
is after the clock stage's repair, with propagated clocks and placement
parasitics. Hold is the worst over both corners, although the stage's report
names the fast one. For run 18 the fast corner alone gives -446 ps of setup
and -120 ps of hold. The overflow is CUGR's total after global routing.

====  ===========================================  ==================  ========  ========  =========  =========  =====
Run   Change                                       Stage reached       WNS (ps)  TNS (ns)  Hold (ps)  Overflow   DRC
====  ===========================================  ==================  ========  ========  =========  =========  =====
8     gate copies, tree, six trim rounds           groute (overflow)   -670      -804.1    -126.4     223,849    \-
16    no trim, setup repair capped at 100          groute (overflow)   -937      -771.5    -134.9     211,390    \-
18    the same on narrow supply stacks             groute (overflow)   -937      -775.8    -134.9     177,302    \-
19    partition outline 182.952 x 170.100 um       groute (overflow)   -1,061    -824.6    -219.6     166,151    \-
20    supply stacks with four rows of cuts         groute (overflow)   -1,061    -824.6    -219.6     156,398    \-
====  ===========================================  ==================  ========  ========  =========  =========  =====

Runs 44 and 45 place the RTL with folded beats on the 502.902 x 830.250 um die
with the views of the partition's placed database, so both levels have ideal
clocks. Run 44's place stage stopped twice on a placement blockage over the
south strip (GPL-0304, then DPL-0033) before the strip lost its rows.

The global route of a placement (``top-place-groute``) keeps the clocks
ideal, so its timing is read with ideal clocks on the route's parasitics. The
overflow is CUGR's total.

====  ===========================================  ==================  ========  ========  =========  =========  =====
Run   Change                                       Stage reached       WNS (ps)  TNS (ns)  Hold (ps)  Overflow   DRC
====  ===========================================  ==================  ========  ========  =========  =========  =====
44    15,271 crossing nets held to M6 and M7       place_groute        -3,697    -808.2    \-         952,386    \-
                                                   (overflow)
45    2,385 nets across a partition held, 10%      place_groute        -18,596   -3,694.2  \-         326,307    \-
      critical nets                                (overflow)
46    run 45's route on run 46's placement         place_groute        -4,887    -666.8    \-         237,086    \-
                                                   (overflow)
47    run 46's placement, held nets also on M5     place_groute        -4,305    -573.1    \-         153,728    \-
                                                   (overflow)
48    run 46's placement, held nets also on M4     place_groute        -5,139    -688.7    \-         51,753     \-
      and M5                                       (overflow)
49    register columns by pin, J1 to J5 RTL        place_groute        -3,764    -1,646.1  \-         31,842     \-
                                                   (overflow)
50    run 49 at 45% target density                 place_groute        -3,337    -2,144.2  \-         35,519     \-
                                                   (report stop)
53    store's word crossbar fenced at 20%          place_groute        -3,096    -1,342.5  \-         23,714     \-
                                                   (overflow)
58    run 53's settings from synthesis, partition  place_groute        -1,903    -553.3    \-         29,558     \-
      views routed                                 (overflow)
61    run 58, setup repair after placement         place_groute        -2,300    -432.4    \-         28,495     \-
                                                   (overflow)
62    run 61, crossbar fence at 15%                place_groute        -3,768    -718.2    \-         27,701     \-
                                                   (overflow)
63    run 62, merge slices at 25%                  place_groute        -3,290    -681.1    \-         33,982     \-
                                                   (overflow)
64    run 62's placement, 6,008 long vertical      place_groute        \-        \-        \-         30,221     \-
      nets of the west region held to M4 to M7     (overflow)
65    east strip 30 um, link fence with its inner  place_groute        -1,306    -77.0     \-         8,947      \-
      logic at 35%                                 (overflow)
66    run 65, west region 135 um                   place_groute        -1,326    -48.8     \-         18,679     \-
                                                   (overflow)
68    run 65, row channels without rows            place_groute        -1,654    -742.2    \-         13,179     \-
                                                   (overflow)
75    run 65, crossings held out of the slew       place_groute        -1,620    -98.2     \-         7,509      \-
      repair                                       (overflow)
====  ===========================================  ==================  ========  ========  =========  =========  =====

Runs 64 to 75 widen the east strip for the link and try the row channels
without rows, a wider west region, narrower merge slices and the placement's
wire estimate on M5 (``ushuaia_l1d_strips.rst``). The committed flow is run
65's.

Runs 51 to 63 trace the middle's overflow through its logic to the store's
word crossbar, which the loop's fence held, and give the crossbar a fence of
its own (``ushuaia_l1d_crossbar.rst``). They ran on a new machine: the
partition was rebuilt from the committed files and repeated partition run X.
Runs 51 to 57 take the partition's views from its placed database and run
58 on from its routed one. Runs 52 to 57 place with ``TOP_ALONE=1`` on run
51's scan database and runs 59 to 63 on run 58's; the overflow of runs 51 to 58 in the first table is the
placement log's total row, which run 58 overwrote for run 51.

Runs 49 and 50 place the RTL with the pin-ordered register columns, built
from synthesis on at commit 379e2c7 with 90,105 synthesized cells (8 of them
partitions) and 26,758 flops. Their global routes overflow in the middle of
the west region, no longer at the east crossings' ends
(``ushuaia_l1d_columns.rst``). Run 49's placement also got a clock tree
outside the gate (skew 340.8 ps, insertion 960.5 ps at SS).

Run 46 builds the top from synthesis on in a clean build directory, with
87,320 synthesized cells (8 of them partitions) and 24,371 flops. Runs 47 and 48
route run 46's placed database again. Every route still overflows, and the east
column's crossings detour around the spine and the row fences' column
(``ushuaia_l1d_placement.rst``).

Run 8's global route stage also reported its timing on the congested route's
wires, -5,110 ps, -6,352 ns and -898 ps of hold. Runs 16 and 18 stopped at
the overflow limit before that report. No top run has reached detailed
routing.

Records
-------

* ``model_check.rst``: the protocol models, the fault they found in the entry
  table and the fix.
* ``l1d_bank_placement.rst``: the partition's placement runs 1 to C.
* ``l1d_bank_route.rst``: the partition's clock tree and global routing, runs C to L.
* ``l1d_bank_routed.rst``: the partition's detailed routing and full sign-off runs, runs M to O.
* ``ushuaia_l1d_placement.rst``: the top's placements and their worst paths,
  and from run 44 on the global route of each placement.
* ``ushuaia_l1d_columns.rst``: the top's runs 49 and 50 with the register
  columns in pin order, their global routes and the clock tree on run 49.
* ``ushuaia_l1d_crossbar.rst``: the top's runs 51 to 63, the nets of the
  west region's middle traced to the store's word crossbar, and its fence.
* ``ushuaia_l1d_route.rst``: the top's congestion, floorplan, clock tree and
  routing runs.
