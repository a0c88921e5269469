Runs
====

Each row is one run of a level's flow. Timing is setup at SS (0.63 V, 100 C)
with OCV and uncertainty, scan flops and clock gates in, and ideal clocks,
because no level has a clock tree yet. Overflow is the global router's total
after five rounds, used as a congestion estimate at placement. A dash means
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
====  ===========================================  =================  ========  ========  =========  ========  ======  ==================

Runs D and E are the later placements of the same netlist, D with wider
channels and E with the floorplan fix described in ``l1d_bank_route.rst``.
Their congestion figure is the same five-round estimate.

The runs after placement carry on from a run's placed database. Timing there
is with the built tree, propagated clocks and global route parasitics, and the
overflow is the global router's total after all its rounds. The DRC count is
the detailed router's, and the area is the standard cells' without fill.

====  ===========================================  ==================  ========  ========  =========  =========  =====  ==========
Run   Change                                       Stage reached       WNS (ps)  TNS (ns)  Hold (ps)  Overflow   DRC    Area (um2)
====  ===========================================  ==================  ========  ========  =========  =========  =====  ==========
C1    tree on run C, macros on leaf buffers        groute (stopped)    -26       -0.13     +11.8      no end     \-     \-
E1    tree with its own macro branch               groute (overflow)   +7.9      0         +10.6      61,747     \-     \-
====  ===========================================  ==================  ========  ========  =========  =========  =====  ==========

Run C is the current database. Before its setup repair the worst slack was
-96 ps, and the repair mostly swapped Vt on 160 cells. SLVT is 7.6% of cells.
Its synthesized netlist has 29,731 cells (25,472 without buffers and ties)
against the plan's estimate of 28,000 at ``LANES`` = 16, so ``LANES`` stays
at 16.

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
===  ============================================  ===================  ========  ========  ============  =========  ======

WNS and TNS are over the main clock's real paths in functional use. Paths
that exist only through the test-mode reset bypass, which the flow leaves
open, are left out. Overflow is the global route estimate after placement.
Runs 6 and 7 used a partition placement whose outline was 196.128 x 162.540
um, and run 8 the current one. Run 8's routability-driven placement at 50%
density was worse than run 7 on both counts and has been undone.

The top's synthesized netlist has 61,067 cells, 55,273 without buffers and
ties, against the plan's estimate of 19,000. The storage that the
specification fixes accounts for most of it: 14,504 flops in the fill slots,
the hold buffer, the store data carried through the front stages and the skid
register, the store data buffer, the issue registers and the request queue.
The planned size of the top is therefore about 61,000 cells.

Records
-------

* ``model_check.rst``: the protocol models, the fault they found in the entry
  table and the fix.
* ``l1d_bank_placement.rst``: the partition's placement runs 1 to C.
* ``l1d_bank_route.rst``: the partition's clock tree and routing, runs C to E.
* ``ushuaia_l1d_placement.rst``: the top's placements and their worst paths.
* ``ushuaia_l1d_route.rst``: the top's congestion, clock tree and routing runs.
