Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
read only the requirements and the plan. A second reading of the plan against
the requirements followed, and its cases are S1 and S2. The top could not be
placed or routed on the first floorplan, so its floorplan was revised and the
revision read once more against the requirements by a reviewer who had no part
in it, and those cases are F1 to F5. The top's placements on that floorplan
then missed the period wherever a selection and 500 to 600 um of wire shared a
cycle, so the plan added the port-register stage PT, and its reading by a
reviewer who had no part in the change gave G1 to G4. With PT, a coalesced
miss stream over consecutive lines fell to 28.54 bytes per cycle, because the
fills of line *n* - 4 returned onto the pair of line *n*'s lookups, so a fill
now yields once to a load into the other bank of its pair. That rule was read
by a reviewer who had no part in it, and its cases are Y1 to Y3. The top's
placements with PT then left the west region's busiest cut over its tracks and
the capture-to-merge trip short of its margin, so the plan folded each beat to
one lane group at ``LANES`` below 16 and widened the west region. That revision
was read by a reviewer who had no part in it, and its cases are H1 to H4.
The top's placements on the widened region then overflowed the global route at
both ends of the east crossings, because each row's registers stood in a fence
far shorter than the span of their pins. The plan placed every register of a
row's column at its pin's height, landed the fill head in the west region,
kept SEL's descriptor and write fields once per pair and each capture group
index once per merge slice, and retimed the reset per region. That revision
was read by a reviewer who had no part in it, and its cases are J1 to J5.

Each row gives the failing case, its severity, the fix or the reason for none,
and the test or run that covers it. Bench runs are named by their plusargs, and
``make model`` runs the protocol models. Where a row says what a check caught,
the check was run on a patched copy of the RTL that carries the fault, and the
copy was then discarded.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A load covers a valid sector 0 and a pending sector 1 of one line, and a
       later store writes lane 0's word. As one record on sector 1, the
       sector-0 lanes never return or return the store's value. A stale sector 0
       with a pending sector 1 strands the sector-1 lanes.
     - serious
     - TC decides sector by sector. Valid sectors return in the lookup's beat,
       the rest form one record, and a stale needed sector moves every needed
       sector to a new entry.
     - bench ``test=stale`` (both forms), pipeline model
   * - R2
     - A lookup adds sectors to a pending entry and returns no entry credit.
       After four such lines the bank's credits stay at zero and ``in_ready``
       stays low.
     - serious
     - TC returns the entry credit for every outcome that allocates no entry.
     - bench ``test=credits`` (eight misses into one bank, then four lookups
       at full rate), pipeline model (credit conservation)
   * - R3
     - A 64-byte store spans sectors 0 and 1. Clearing lanes by line match
       drops lanes 8 to 15, because the write carries one sector.
     - serious
     - SEL serves a store by the sector-match matrix, one sector per cycle.
     - bench ``test=stores``
   * - R4
     - An idle bank with its root gate closed never sees the main reset, so a
       line survives reset, and its outputs are unknown at power-up.
     - serious
     - Reset enables every clock gate, the partitions' root gates included.
     - bench ``test=resets`` (idle banks holding lines, then reads at the
       L2), ``make xcheck`` (four-state run from an unknown state)
   * - R5
     - A fill returns after invalidate-all and installs data from before it, so
       a later load returns the old value.
     - serious
     - Invalidate-all marks every pending sector stale.
     - bench ``test=ring`` (fill held across the invalidate while memory
       changes), message model
   * - R6
     - Top registers balanced to the partition pins sit about 250 ps ahead of
       the partition registers. Flat skew exceeds 100 ps and hold on ``req_*``
       fails at FF.
     - serious
     - Every register of both levels is balanced to one target, the pin
       arrival plus the partition's mean register latency.
     - open: partition run X's final database holds every register within
       19.0 ps of its 254.6 ps mean at SS and within 16.3 ps of 164.6 ps at
       FF, read by its final stage on the extracted routed wires, inside the
       25 ps budget around the mean, and ``signoff`` passes the partition in
       full on it; the skew script across both levels (``make own-checks``)
       waits for a routed top
   * - R7
     - The top grid alone drops about 3.3% under the data macros with one
       supply point per bump.
     - serious
     - 16 um pads on a 50 um pitch modeled as points along the straps, macro
       columns under pads, split 2.2% top and 0.8% partition.
     - partly: ``signoff`` ir on the routed partition reads 0.32% on VDD and
       0.27% on VSS against its 0.8% share (partition run O); the top's pads
       are modeled as source points on the M9 straps (``power.sources`` in the
       top's sign-off settings), and its ir check waits for a routed top
   * - R8
     - Eight fill slots turn over in seven cycles, so a burst carries about
       28 bytes per cycle.
     - moderate
     - Twelve fill slots and credits, with the L2 turnaround stated. The
       revised floorplan's head register lengthens the loop, and F2 takes the
       queue to fifteen slots.
     - bench ``test=fills`` (32.0 bytes per cycle with one record per sector),
       ``test=rates`` (32.0 with one record, 20.08 with two)
   * - R9
     - The partition needs port budgets before the top can be routed.
     - moderate
     - Budgets from the floorplan: 300 ps in and 400 ps out against the
       partition's mean register arrival, and 850 ps out for the two credit
       answers, which SEL uses in the cycle they leave.
     - partly: the routed partition (run X, SIGNOFF PASS) meets every
       budget at SS, TT and FF in both modes; the flat timing script
       (``make own-checks``) holds each pin to the same entries of the
       partition's sign-off configuration and waits for a routed top
   * - R10
     - With *k* entries of a bank pending, a hit stream into that bank slows to
       4 - *k* lookups in four cycles.
     - moderate
     - None. Four entries are the requirement's, and a retry path would let a
       store pass an older load. The rate is specified.
     - bench ``test=credits`` (0.76 and 0 lookups per cycle with one and four
       entries pending)
   * - S1
     - A coalesced miss stream needs a lookup cycle and two fill cycles for
       every 64 bytes, because a fill cycle allowed no lookup. That is 21 bytes
       per cycle against the 32 that the clock was chosen for.
     - serious
     - A fill may share its cycle with lookups to the banks of other rows. Its
       beat waits in a hold buffer at the merge when it meets a lookup beat
       (eight slots since F3).
     - bench ``test=workload`` (32.0 bytes per cycle at ``LANES`` = 8),
       ``test=fills`` (hits keep their latency while fill beats wait)
   * - S2
     - Software cannot tell when invalidate-all has taken effect, so a load can
       hit the old line, and a second command during the handshake is lost.
     - serious
     - ``STATUS.busy`` clears once the invalidate has reached every bank, a
       command written while busy sets ``STATUS.pending`` and runs afterwards,
       and the order against loads is specified from ``busy``.
     - bench ``test=ring`` (busy polling, second command while busy)
   * - F1
     - With the east column's acknowledge outputs captured in the spine, a
       lookup's credit reaches SEL's counter at edge 8 and is used again at 9,
       so a warp-load stream into one line takes 5 cycles a warp instead of 4.
     - serious
     - The credit bits go from the partition's TC register straight to SEL's
       counters, and no added register stage may sit on that path.
     - bench ``test=rates`` (64 warp loads into one line in every bank, 4.00
       cycles a warp against 32/``LANES`` = 4); in the placed top the credit
       answer of the farthest bank (bank 7) reaches SEL's ready flag with
       +293 ps of setup slack at SS with ideal clocks (top run 35)
   * - F2
     - The crossings of the revised floorplan make the fill loop about 10 to
       12 cycles, so twelve fill credits leave no room for the L2 turnaround
       or a second pass, and a burst with two records per sector carries about
       22 to 26 bytes per cycle.
     - serious
     - The fill queue presents its oldest fill in a head register, the fill
       loop is stated as built, and the queue is as deep as that loop and the
       L2 turnaround need.
     - ``test=fills`` (32.0 bytes per cycle), ``test=rates`` (32.0 with one
       record per sector, 20.08 with two), both with the bench's L2 at the
       specification's turnaround; the specification gives the loop (ten
       cycles) and the queue (19 slots) as built
   * - F3
     - A coalesced half-warp miss at ``LANES`` = 8 takes two lookups and two
       fills. Fills that share a SEL cycle fill the merge's hold slots, so the
       stream carries 24.75 bytes per cycle.
     - serious
     - A fill that shares its cycle with a lookup reserves a hold slot for
       seven SEL cycles, until the merge knows whether the lookup returned a
       beat, so the hold buffer has eight slots. A fill no longer keeps
       lookups off its partner bank, since every bank has its own capture
       register.
     - ``test=workload`` (``FIGURE miss_stream_bytes_per_cycle`` 32.0, goal 30)
   * - F4
     - With the partition's registers at a mean of 320.8 ps and the farthest
       partition pin about 255 to 280 ps from the clock root at SS, the latest
       register arrives at about 600 to 626 ps against 600 ps.
     - moderate
     - The partition's tree is rebuilt to a mean of at most 280 ps with every
       register within 25 ps of it, and the top's tree reaches the latest
       partition pin within 295 ps.
     - partly: on partition run X's final database the registers' mean is
       254.6 ps at SS with every register within 19.0 ps of it and the latest
       at 271.6 ps (FF 164.6, 16.3 and 178.7 ps), so the top's insertion to
       the partition pins may be up to about 328 ps at SS; the skew and
       insertion script across both levels at SS and FF waits for a routed
       top
   * - F5
     - A 40 um west region holding every shared unit needs about 2,300
       vertical tracks at its midline against about 1,350 at the 70% rule, and
       its logic spans about 480 um of height at 55% density.
     - serious
     - The link moves to a 15 um east strip, vertical wires may also use M7
       over the west column, and a south strip takes what still does not fit.
     - partly: the floorplan document records the west region's density
       (24% to 33% after placement) and its busiest cut's vertical demand
       (83% in top run 29, 107% in run 35 with the per-bank registers,
       against 70%), so the region was widened to 64 um with a 28 um south
       strip; a global route with no overflow there is open. The east strip
       is 30 um wide since top run 65, where the link's wiring needed it
   * - G1
     - The late credit answer drives the held instruction's wide load enable
       through the pair's bank select, the check, the all-issued AND and
       about six levels of enable buffering, so it misses the cycle after
       the tree. A partition held only to the 400 ps output budget could
       also drive the credit after the cycle has ended.
     - serious
     - The credit outputs leave flops beside the partition's pins with a
       budget of their own (850 ps outside, 150 ps inside), and the late
       credit steers only the issue valid bits, the remaining masks, the
       counters and the pointer of a two-entry held-instruction buffer.
     - partly: bench ``test=rates`` (one-line warp loads 4.00 cycles a warp
       in every bank at ``LANES`` = 8); the credit path groups at placement
       are in ``runs/ushuaia_l1d_placement.rst``; flat timing with
       propagated clocks waits for a routed top
   * - G2
     - A fill for instruction A to a bank in row 0 and a lookup hit of
       instruction B in row 1 leave SEL in one cycle. ORed at row 1, both
       beats reach MG as one with id A | B, and neither instruction
       completes.
     - serious
     - Rows are never ORed with each other before MG, where the hold buffer
       tells the fill row from the lookup rows.
     - bench ``test=fills`` (its row-beat case, a fill and a hit of another
       instruction in adjacent rows of both columns at SEL offsets from -2 to
       +2, checked at ``out_*``); with rows 0 and 1 ORed before MG it saw a
       beat with id A | B and an instruction that never completed
   * - G3
     - In a fill burst the head advances at the edge at which SEL issues its
       fill. Row copies loaded with the head hold the next fill when PT
       samples them, so a bank installs the next fill's data in its sector.
     - serious
     - Each row's copy takes the head's data at the edge at which SEL's issue
       register takes the fill's operation, one cycle behind the head and
       with wire only.
     - bench ``test=fills`` (its fill-row case, 36 back-to-back fills to
       banks in different rows, every word of every filled sector loaded
       and checked without an L2 read, 32.0 bytes per cycle); with the row
       copies loaded at the head's edge, bank 2 returned bank 5's words
   * - G4
     - Two top registers 500 um apart share only the clock root, so after the
       tree up to 50 ps of skew and about 50 ps of OCV come off a slack read
       with ideal clocks, and a crossing with less than about +100 ps at
       placement fails.
     - serious
     - Every trip between registers in different regions must show at least
       +100 ps at placement with ideal clocks. A row register beside each row
       was the fallback for the capture-to-merge trip, and H1 rules it out, so
       that trip must close in its cycle.
     - open: placement path groups for each crossing against +100 ps, then
       flat timing with propagated clocks at SS and FF
   * - Y1
     - A fill that SEL declines leaves the head and comes back some cycles
       later, so a bound counted in consecutive waiting cycles never fires.
       A hit stream into the fill's pair then holds the fill back for as long
       as the stream lasts.
     - serious
     - Each pair's first yield starts a period of ten SEL cycles, in which
       its fills may yield only in the first four. A declined fill returns
       to the head six cycles later and then has priority, so a pass yields
       at most once.
     - bench ``test=fills`` (its yield case: a held fill released at every
       phase of three hit streams into the other bank of its pair, with one
       fill and with three, each load's lanes at ``out_*`` exactly 10 or 15
       cycles after its fill); with the period never closing, the lanes
       came 1,020 cycles late
   * - Y2
     - A fill declined for a store gap comes back in step with a store stream
       into its bank (a store every second or every fifth cycle), which
       renews the gap each time. This was possible before the yield too.
     - moderate
     - A bank whose fill was declined takes no store until that fill
       issues.
     - bench ``test=stores`` (its store-gap case: a held fill released into
       stores that renew its gap every second and every fifth cycle, at every
       phase, with the bound and a read-back of every stored word); without
       the store hold the fill waited 315 cycles
   * - Y3
     - A yield to a lookup into the fill's own bank turns what would have been
       a hit into a merge into the entry, which needs a second fill pass.
     - moderate
     - A fill yields only to a load whose remaining lanes need the other bank
       of its pair.
     - bench ``test=fills`` (its same-sector case: a second load of the
       sector meets the fill at SEL offsets -2 to +2 and returns in 11 or 12
       cycles, with one fill pass); with a yield into the fill's own bank it
       took 23 cycles and a second pass
   * - H1
     - With a row register beside each row, a lone coalesced half-warp hit
       at ``LANES`` = 8 (mask 0xFFFF, one resident line) returns its lanes 8
       to 15 only 13 cycles after acceptance, because its second lane group
       issues one SEL cycle after the first. A latency counted to the first
       beat still reads 12.
     - serious
     - The latency counts to the last lane of a lone coalesced half-warp
       hit, 11 cycles to the first beat and 12 to the last as built. The row
       register is not taken, and the capture-to-merge trip closes in its
       cycle through the fold, the wider region, M6 and M7 for the crossings
       and both columns' registers in the west region.
     - bench ``test=workload`` (``FIGURE load_hit_latency`` 12 to the last
       lane, first beat 11) and ``test=loads`` (both edges of a lone hit),
       model test ``test_figure_load_hit_latency``; with a register added
       behind the merge's output the workload run failed with "load hit
       latency 13 cycles to the last lane, above the limit of 12" while its
       first beat read 12. The capture and PT path groups of each column at
       global route against +100 ps have not run.
   * - H2
     - A half-warp load from byte 96 of line X puts lanes 0 to 7 in pair *p*
       and lanes 8 to 15 in pair *p* + 1, both served in one SEL cycle under
       one ``in_id``. If MG ORs the two rows' folded words before placing
       them, word *j* becomes lane *j* OR lane *j* + 8.
     - moderate
     - MG places each row's words into their lanes by that row's own group
       index before it ORs the lookup rows.
     - bench ``test=loads`` (its split half-warp case: from every bank into
       the next pair with both group orders, lines resident, each load one
       beat at 11 cycles and checked lane by lane at ``out_*``), model test
       ``test_h2_unaligned_half_warp_over_two_pairs_in_one_sel_cycle``; on
       the folded merge with the lookup rows' folded words ORed before they
       are placed, the first such load returned lane 0 as ``aff5d7de``
       against ``af95d7da`` (its lane 8 ORed in), and the same fault emulated
       on the unfolded merge failed at the same load
   * - H3
     - Partition run R at global route has a mean register latency of
       255.0 ps and its latest register at 283.2 ps. With 320 ps of top
       insertion to the latest partition pin, the latest register arrives at
       about 603 to 610 ps against 600 ps.
     - moderate
     - The top's insertion to the latest partition pin is at most 600 ps
       less the partition's latest register latency on its extracted routed
       database (about 310 ps with run R), and the partition keeps every
       register within 25 ps of its mean.
     - open: the skew and insertion script across both levels at SS and FF
       has not run, because the top has no clock tree
   * - H4
     - With a stage between SEL and MG, a lone held beat's wait counter
       reads 7 a second time before the skipped lookup cycle reaches MG, so
       a second drain request skips a second lookup. A hit stream with
       shared fills then loses two lookup cycles per held beat.
     - moderate
     - No row register is taken (H1), so the drain loop keeps its length.
       Any later stage between SEL and MG must derive the re-request period
       again.
     - bench ``test=fills`` (fills released under a long hit stream, back to
       back and one every 20 cycles, the stream's lost cycles at most one per
       fill beat: 32 for 32 and 16 for 16); with the drain request repeated
       in the cycle after the first when nothing was popped, the spaced
       round lost 32 cycles to 16 fill beats
   * - J1
     - A store to bank 7 loads the 266 write-field bits from one SEL register,
       and each bit drives eight port registers' write selects over all four
       rows and the link's store slots. One lookup word bit with eight sinks
       read -228.1 ps on top run 46's route through about 960 ps of buffers.
     - serious
     - SEL keeps the lookup descriptor (with the id and lane words) and the
       write fields once per pair, each copy loaded with its pair, and the
       link's store slots take their own copy.
     - bench ``test=stores`` and ``test=workload`` through the copies; the
       synthesized netlist's count of the copies and the PT groups for
       lookups and stores from each pair's copy at global route
       (``runs/ushuaia_l1d_placement.rst``)
   * - J2
     - The east credit answers ran through the issue count and a 5-way select
       into ``u_select.queue_free``: -84.8 ps at top run 46's placement, -105.8
       and -178.2 ps on runs 47 and 48's routes.
     - serious
     - SEL reserves room for every open pair from registers and returns a
       refused pair's room one cycle later from ``u_select.refused``. The
       request queue is 28 deep, four more than the 24 that a hit stream
       holds, to cover that cycle.
     - bench ``test=credits`` (a lookup refused for about 30 cycles beside a
       nearly full queue issues in the first SEL cycle that counts its
       returned credit, and 28 descriptors queue and send); it failed on the
       RTL before the change and on a copy that returned the room a cycle
       late; the credit groups of each column at placement and global route
   * - J3
     - With each capture bit at its own pin's height, row 0's far result
       group starts about 431 um from the merge's middle instead of 298 um,
       which costs about 70 to 95 ps on the one trip without a spare cycle.
     - moderate
     - A row's capture registers and row OR bits stand at the near result
       group's height, the far group's beside them, and each far group is
       timed as its own path group.
     - the floorplan check's column item on the placed top, and the far
       groups at placement and global route (``runs/ushuaia_l1d_placement.rst``)
   * - J4
     - With the row copies in the west region, the head-to-copy trip must
       also cross the west column, about 183 um of M6 without repeaters, and
       it read only +43.8 to +63.6 ps without that crossing (runs 46 to 48).
     - moderate
     - The head's data lands in one register at the middle of the west
       region's east side, the row copies load from it a cycle later, SEL's
       view of the head moves a cycle later, and the fill loop and queue grow
       to 10 cycles and 19 slots.
     - bench ``test=fills`` (bursts of 32 fills into every row in three
       orders, each beat and credit timed from the fill's arrival, every
       installed word read back, the rate at least 30 bytes per cycle) and
       ``FIGURE fill_bytes_per_cycle``; the fill head and landing groups at
       global route
   * - J5
     - A fill to bank 1 and a lookup hitting bank 0 were both legal in one
       SEL cycle under rule 1 as written, and both beats would meet in row
       0's OR.
     - moderate
     - Rule 1 reads "lookups to other pairs". The RTL already kept lookups
       off a fill's pair.
     - bench ``test=fills`` (a fill to bank 1 beside a hit to bank 0 at SEL
       offsets -1 to 1, and bank 6 beside 7: the lookup waits a cycle or
       takes the yield, every beat and installed sector checked)
