Ushuaia-L1D specification
=========================

Ushuaia-L1D is the load/store unit and 128 KB L1 data cache of one shader core.
It accepts one half-warp memory instruction per cycle from the operand
collectors, forms sixteen lane addresses, looks the lines up in eight bank
partitions and returns each lane's 32-bit word to the core. Misses and
write-through stores go to the L2 over a credit link, and fills come back the
same way. The block is built in ASAP7 for 1.0 GHz and is placed 144 times on the
die, so its area and idle power count 144 times over.

The design has two levels. The top level ``ushuaia_l1d`` holds the shared logic
and eight instances of one hardened partition, ``l1d_bank``. Every partition is
the same layout, placed MY in both columns, so every partition's pin edge faces
west.

Port and register tables, and the outcome of every conflict that you can see at
the ports, are in the interface description (``doc/interface.rst``). This
document describes how the block works and how its sizes were derived.

Units
-----

========  ==================  ==============================================================
Level     Module              Function
========  ==================  ==============================================================
top       ``l1d_input``       input register, ``in_ready``, stall control of the front stages
top       ``l1d_agen``        sixteen 44-bit lane adders
top       ``l1d_match``       line-match and sector-match matrices, per-lane fields
top       ``l1d_select``      instruction buffer, select loop, credits, issue and port registers
top       ``l1d_merge``       capture registers, row OR, lookup and fill beats into the output register, hold buffer
top       ``l1d_beat_fold``   a bank's beat folded to its lane group's words, ahead of the capture register
top       ``l1d_row_or``      OR of a row's two capture registers
top       ``l1d_link``        L2 request queue, store data buffer, fill queue, head and row copies, credit counters
top       ``l1d_ring``        configuration ring node on ``ring_clk`` and its crossings
top       ``ushuaia_l1d``     top level: reset synchronizers and registers, capture of ``ack_*`` but the credits, bank instances
bank      ``bank_tag``        four tag macros, parity, hit compare, sector state, victim choice
bank      ``bank_mshr``       four miss-status entries and eight miss records
bank      ``bank_data``       eight data macros, read-modify-write, fill write
bank      ``bank_xbar``       ``LANES`` lane extractors, one word select per sector and fill
bank      ``l1d_bank``        partition top: port flops, root clock gate, pipeline control
both      wrappers            ``l1d_tag_sram``, ``l1d_data_sram``, ``l1d_clock_gate``,
                              ``l1d_sync``, ``l1d_reset_sync``
========  ==================  ==============================================================

The size parameter ``LANES`` sits in ``l1d_pkg`` and is never overridden at an
instance. It sets how many lanes a bank extracts per cycle. The accepted range
is 8 to 16, and the ports stay sixteen lanes wide at every value. A half-warp
takes 16/``LANES`` SEL cycles rounded up, so only 8 and 16 give a coalesced warp
load in 32/``LANES`` cycles. Values between them cost the area of the extra
extractors and gain no cycle. The build uses ``LANES`` = 8, the value whose
partition comes nearest the estimate of 28,000 cells (30,644 synthesized cells,
against 48,345 at 16 with the crossbar below). A coalesced warp load then hits
in 4 cycles, and a fill burst still lands 32 bytes per cycle. A coalesced miss
stream also reaches 32 bytes per cycle with an L2 that returns a read's fill
within 10 cycles, against the project's goal of 30. Each of its half-warps
takes two lookups, so nearly every SEL cycle carries a lookup and a fill
together, and each such fill holds a slot of the hold buffer until the merge
knows whether the lookup returned a beat (see Merge). The hold buffer has one
slot for each cycle of that wait. With a slower L2 the records limit the
stream, because at ``LANES`` = 8 a coalesced line takes four of a bank's eight
records, so only two lines of each bank are in flight. The stream over
consecutive lines then falls to 20.6 bytes per cycle when each fill returns 40
cycles after its read and to 10.1 at 200 cycles
(bench ``+test=loads +l2_read_latency=40`` and ``=200``, whose check of 30
bytes per cycle fails there).

The top's planned size is about 61,000 synthesized cells, not the first
estimate of 19,000. The storage that this specification fixes at the top comes
to about 17,000 flops on the first floorplan: the input register and skid
buffer, the held instruction, the AG and LM pipeline registers, the issue
registers, the merge's hold slots and row registers, and the request and fill
queues with their 256-bit data. The revised floorplan adds about 8,600 flops:
a copy of the issue registers and a capture register for every bank instead of
one per pair, eight hold slots instead of four, fifteen fill slots instead of
twelve, twenty request queue slots instead of sixteen, and the registers that
land the crossings between the west region, the spine and the east strip. The
PT stage adds about 2,800 flops more: SEL's issue registers at the middle
(about 380 net, because the store operation also serves as the link's store
data copy), the fill row copies (1,040), a ninth hold slot, two more fill slots
and four more request queue slots. The fill yield's period counters add 16
flops, and the row ORs, which synthesis keeps as modules of their own, take an
inverter on every capture bit. The top then synthesized to 96,008 cells with
28,667 flops, within the size bound of 122,000. Folding each beat to one lane
group (see Merge) takes 4,300 flops out of the capture registers and hold
slots at ``LANES`` = 8, and the top's RTL now synthesizes to 24,367 flops.
With the partition as a black box instead of its views, the same synthesis
gives 75,643 cells for the folded RTL against 81,759 for the unfolded one.
Those flops and the logic that reads and writes them make up the size, and
neither level is padded or cut to meet an estimate.

The crossbar picks each lane's word in two steps. Each sector of the line has
a word select of its own, which gives every lane the word it names in that
sector, or zero when the lane's word lies in another sector. A fifth select
does the same on the fill data during a fill, and the lane's word is the OR of
the five. Each select is kept as a block through synthesis, so that it stands
beside its sector's group multiplexer and only lane words cross the partition,
not the 1,024 line bits. A fill reads its own sector of the line as zero, and
the lanes in other sectors are masked at the response.

Addresses and storage
---------------------

A lane address is the 44-bit base plus the zero-extended 32-bit lane offset.
Bits 1:0 are ignored, because every lane moves one aligned 32-bit word.

=======  ===========================================
Bits     Field
=======  ===========================================
4:2      word in sector
6:5      sector in line
8:7      bank pair, equal to the partition row
9        bank in pair (0 west column, 1 east column)
14:10    set
43:15    tag, 29 bits
=======  ===========================================

The bank number is ``{pair, column}``, so banks 0 and 1 form pair 0 and sit in
the northmost row. Four consecutive lines fall in four different pairs, so a
512-byte aligned span needs only one lookup cycle at ``LANES`` = 16, and at
``LANES`` = 8 when each pair's lanes lie in one lane group.

Each bank holds 32 sets of four ways of 128-byte lines, 16 KB in all.

* Tag macro ``fakeram_32x46`` number *w* holds way *w* of every set as
  ``{16'b0, parity, tag}``. Parity is even parity over the 45 other bits.
* Data macro ``fakeram7_64x256`` (*g*, *k*) holds sector *k* of ways 2\ *g* and
  2\ *g*\ +1 at word ``{way[0], set}``. A line is therefore four macros of one
  group, and a lookup reads one group.
* Sector valid bits (32 sets x 4 ways x 4 sectors) are flip-flops.

The data macros have no write mask, so a store that covers less than a whole
sector is a read-modify-write.

Each sector has its own data path in the channel between its two macros. A group
multiplexer picks macro (0, *k*) or (1, *k*) for the sector's quarter of the
line, and the sector's merge writes back to those two macros on a 256-bit bus of
its own. The merge reads only its own sector, and each write bus reaches only
the two macros of that sector. The group select is held once per sector, and
each copy loads only when its sector is accessed. The copies therefore differ in
function, and synthesis cannot merge them into one register that drives the
whole line.

Pipeline and latency
--------------------

=====  =====  =====================  ======================================================
Edge   Stage  Where                  Work
=====  =====  =====================  ======================================================
1      IN     top, west              instruction accepted into the input register
2      AG     top                    lane addresses
3      LM     top, west              line-match matrix and per-lane pair, sector and word
4      SEL    top, west, middle      select loop into the issue registers
5      PT     top, west, bank row    the bank's port registers take its pair's descriptor
6      TG     bank                   request lands in the port flops and the tag macros
7      TC     bank                   tag read, parity, compare, sector state, MSHR action
8      DA     bank                   data macro access from the TC register
9      XB     bank                   crossbar into the result register ``rsp_*``
10     CP     top, west, bank row    each bank's folded result into its capture register
11     MG     top, west, middle      merge into the output register ``out_*``
=====  =====  =====================  ======================================================

The load hit latency counts from the clock edge that accepts the instruction
(``in_valid`` and ``in_ready`` both high) to the first edge at which the core
can sample the last lane of a lone coalesced half-warp load hit on ``out_*``.
At ``LANES`` = 8 such a load is two lookups into one bank in consecutive SEL
cycles, one for each lane group. The output register takes the first beat at
edge 11 and the second at edge 12, so the core samples the first lane group
11 cycles and the last lane 12 cycles after acceptance. The latency is
therefore 12 cycles, exactly the limit that the core's scheduler sets. At
``LANES`` = 16 the half-warp is one lookup and the latency is 11.

PT and CP each took one of the three spare cycles of the first plan, because
the top's placements showed that neither SEL's decision nor a bank's result
can cross 500 to 600 um of the die and do work in the same cycle. The third is
spent on the second lane group, so no spare cycle remains. A register stage
between the capture registers and MG would make the latency 13, so the trip
from the capture registers through the row OR to MG must close in its cycle.
Every bank has the same latency.

Issue and port registers
~~~~~~~~~~~~~~~~~~~~~~~~

SEL's issue registers stand with the select loop in the middle of the west
region. They hold one lookup descriptor and one copy of the store's write
fields for each pair, the link's own copy of the write fields and a few decoded
bits for each bank. Each pair's copies stand at the side of the loop that
faces the pair's row, so that a register bit drives only its own row's two port
registers. With one register for all pairs, one bit of the lane words drove
all eight banks' port registers through about 960 ps of buffers (top run 46).
At PT each bank's port registers, which drive its ``req_*`` ports, take their
pair's descriptor and the bank's operation. Both columns' port registers stand
in the west region at their row's height, the west column's within about 20 um
of the bank's pins and the east column's about 200 um from them. The east
column's wires cross the west partition on M6, and that crossing is paid from
the partition's port budgets, so the budgets hold in either position.

===========================  ===================================================  ======  =====================================================
Register                     Instance                                             Bits    Loaded
===========================  ===================================================  ======  =====================================================
pair descriptor              ``u_select.g_pair_issue[p]`` (set, tag, sectors,     140     while pair *p* may issue a lookup, or the store
                             lanes, id, words)                                            issues in pair *p*
pair write fields            ``u_select.g_pair_issue[p]`` (wsector, wdata,        266     when the store issues in pair *p*
                             wmask)
link write fields            ``u_select.link_store_wdata``, ``link_store_wmask``  264     when a store issues
bank bits                    ``u_select.g_bank_issue[b]`` (valid, op, lookup,     9       every cycle
                             write, four copies of the fill select)
fill landing register        ``u_link.landing_*`` (valid, slot, row, entry,       269     every cycle, the data while the fill head holds a
                             sector, data)                                                fill
fill row copy                ``u_link.g_fill_row[r]`` (entry, sector, data)       260     while the landing register holds a fill for row *r*
port registers               ``u_select.g_port[b]``                               411     valid and op every cycle, the lookup fields on the
                                                                                          bank's lookup bit, the write fields on its write bit
===========================  ===================================================  ======  =====================================================

A descriptor loads in every cycle in which its pair may issue, whether or not
its bank has the credits, so that its enable does not wait on a credit answer
(rule 2). A port register's write fields take its pair's write fields or the
fill copy of the bank's row through one 2:1 select, steered by the bank's fill
bit. Nothing else stands between the issue registers and the port registers.
Synthesis keeps every copy, and the synthesized netlist's count of them is
recorded with each top run.

The fill head register stands in the east strip. Its entry, sector and data
cross both columns, with repeaters only in the spine, into the fill landing
register at the middle of the west region's east side, one edge after the head.
Each row has a copy of the landing register's entry, sector and data in the
row's register column, each bit beside the port registers' write data bits that
it feeds, loaded while the landing register holds a fill for that row. The
row is a one-hot register of its own, so the copies take their enables straight
from a flop. SEL's copy of the head's valid bit and bank loads from the head at
the edge that loads the landing register, so a copy loads at the edge at which
SEL's issue register takes the fill, and the port registers take the fill's
operation and its data together at the next edge. The landing register holds
the next fill by then, which is why no port register reads it. A fill that SEL
declines still loads its row copy, which no port register then reads. The head,
the landing register, the copies and SEL's view of the head form a pipeline, so
a burst still moves one fill a cycle.

Crossings
~~~~~~~~~

No partition output reaches logic at the top other than a register at its
row's height, except the credit answers, which go from the partition's TC
register straight into SEL's credit checks (rule 2), and the result beats,
which pass the fold's OR gates at the bank's pins first (see Merge). Every other signal between the west
region, the spine and the east strip leaves a register and lands in a register
a whole cycle later, with at most the logic in the last column at the far end.

=====================================  ================================  ==================================  ==================================
Signal                                 From                              To                                  Logic at the far end
=====================================  ================================  ==================================  ==================================
pair descriptors                       ``g_pair_issue[p]``, edge 4       ``g_port[2p]``, ``g_port[2p+1]``    none
bank bits                              ``g_bank_issue[b]``               ``g_port[b]``                       clock gate enables, the write select
pair write fields                      ``g_pair_issue[p]``               ``g_port[2p]``, ``g_port[2p+1]``    2:1 select
fill row copy                          ``g_fill_row[r]``                 ``g_port[2r]``, ``g_port[2r+1]``    2:1 select
fill head entry, sector and data       link fill head register           ``landing_*``                       none
fill landing register                  ``landing_*``                     ``g_fill_row[r]``                   none
result beats, folded                   ``g_capture[b]``, edge 10         output register, edge 11            row OR beside the row, placement
                                                                                                             by lane group and the merge's
                                                                                                             selects at MG
credit answers                         partition TC register             SEL counters and issue registers    rule 2
miss flags                             ``miss_valid``, edge 8            SEL ``miss_seen``, edge 9           none
miss descriptors                       ``g_miss[b]``, edge 8             link ``g_landing[b]``, edge 9       none
``fill_more``                          top capture register              link slot state                     OR of the eight banks, slot state
parity error flags                     top capture register              ``parity_seen``                     none
store summary and store data           SEL summary, ``link_store_*``     link stages and store slots         none
fill grant ``summary_fill_valid``      SEL summary                       link stages                         none
fill head valid and bank               link head register                SEL head copy                       none
main reset, retimed                    ``reset_retime``                  each region's reset registers       none
``queue_popped``                       link register                     SEL ``popped_seen``                 none
``store_slot_freed``                   link register                     SEL store slot count                3-bit count
=====================================  ================================  ==================================  ==================================

Front stages
------------

IN and AG advance together, and LM forms the instruction for SEL's
instruction buffer. They hold when the registered signal ``stall`` is high, and
``in_ready`` comes from a register loaded with the inverse of the same value.

The instruction buffer has two entries and a one-bit read pointer. SEL works
on the entry that the pointer names. An instruction from LM is written into
that entry when it is empty, and into the other entry otherwise, so the write
target comes from registers alone. When SEL issues the last lanes of the
instruction, the entry is marked empty and the pointer flips, so the next
instruction is read in the next cycle without being moved. ``stall`` rises when
both entries will be full after the current edge, and falls at the edge at
which the entry being read finishes. An instruction that needs several SEL
cycles therefore costs no extra cycle, and the only path from the select loop
to the front stages goes through the ``stall`` register.

The pointer is kept in eight copies, and each copy selects one group of 120
to 272 bits of the two entries. The pointer, the entries' valid bits and
the remaining masks are registers that the late credit answers may reach (rule
2). The wide payload of an entry loads only when an instruction arrives in it.

An instruction with no active lane is accepted, takes one SEL cycle, issues
nothing and returns no beat.

Select loop
-----------

SEL works on one instruction, the buffer entry that the read pointer names,
until all its active lanes are issued. A load and a store behave differently.

Load
  Each cycle SEL picks, for every pair, the lowest remaining lane in that pair.
  It serves all remaining lanes whose line matches the picked lane, and clears
  them from the remaining mask. With ``LANES`` below 16 it serves only the lanes
  of the picked lane's group, where lane group *g* holds lanes
  ``g*LANES`` to ``g*LANES+LANES-1``. A coalesced half-warp load therefore
  issues in ``16/LANES`` cycles, and a coalesced warp load in ``32/LANES``.

Store
  SEL picks the lowest remaining lane of all pairs and serves the remaining
  lanes of the same sector (the sector-match matrix from LM), one pair per
  cycle. Lane groups do not apply, because a store returns no lane. It builds
  the sector-aligned 256-bit data and 8-bit word mask. Where two lanes write
  one word, the higher lane wins. For each of the eight words of the sector,
  the lane that writes it is held in a register as a one-hot choice. LM loads
  it for the first sector, and SEL for the next one while it issues the
  current one, so each data bit is one AND-OR of registers.

The lanes that SEL serves together leave the remaining mask together, so the
loop keeps only the lowest lane of each line (its leader) for every pair. LM
marks the leaders and each pair's first one, and in each cycle a pair that
issues moves on to its next leader, which is prepared beside the checks. This
update is the one-cycle loop. Everything else comes from registers, so the loop
is the per-bank checks below and a choice between two prepared states.

Hazard rules
~~~~~~~~~~~~

These rules keep the banks and the link consistent. The bench has a case for
each, and rules 2, 3, 5 and 6 are also in the protocol models.

1. SEL issues at most one operation per bank per cycle. A cycle carries at most
   one load lookup beat (one ``in_id``) and at most one fill beat. A fill
   shares its cycle only with lookups to other pairs (rule 8).
2. A load lookup to bank *b* needs one entry credit and one record credit of
   *b*. At TC the bank returns the entry credit for every outcome that
   allocates no entry (hit, merge into an entry, sectors added to an entry),
   and the record credit when no lane waits. Otherwise each credit returns when
   its entry or record is freed. A credit is usable at SEL four cycles after
   the issue that took it, so four free entries sustain one lookup per cycle
   into one bank. With *k* entries of a bank pending, that bank takes at most
   4 - *k* lookups in any four cycles. The loop is issue at edge 4, TC at edge
   7, and the returned credit counts in the decision that loads the issue
   registers at edge 8. The credit answers therefore leave the partition from
   its TC register and enter SEL's checks in the same cycle, with no register
   between, as late inputs. They meet checks prepared from registers and steer
   only the registers in the table below, so that no wide load enable waits on
   them.
3. After a store to bank *b*, SEL issues nothing to *b* in the next cycle. The
   store's write (edge 9 for a read-modify-write) then meets no read, and no
   later load reads the old sector.
4. A store operation covers one sector of one line.
5. Misses and write-throughs enter one ordered L2 request queue at the same
   pipeline point, edge 10. The registers that capture ``ack_*`` at edge 8
   stand beside the partitions, and the link lands each bank's miss in a
   register of its own at edge 9, beside the store's summary of the same SEL
   cycle, so that the wire to the queue gets a cycle of its own. The link
   therefore carries the requests of each sector in program order. SEL
   reserves queue room in every cycle for each pair that is open for a lookup
   (``held_pending``, the instruction checks, the store gap and the fill's
   pair, all registers), and one descriptor and one store data slot for a
   store. The credit answers of the cycle therefore do not reach the room
   count. The room of an open pair whose credits refused its lookup returns one
   cycle later from a register (``u_select.refused``), and counts in the room
   check of that next cycle, while ``u_select.queue_free`` reads it one cycle
   later still. SEL lands the captured
   miss flags at edge 9 and takes back the room that TC does not use in time
   for the checks at edge 10, six cycles after the issue. With the credit
   answers in the room count, the east credits ran through the issue count into
   ``u_select.queue_free`` and read -105.8 and -178.2 ps on the routes of top
   runs 47 and 48.
6. Fills have priority at SEL, except when a fill yields. A fill is an
   operation on the bank's write data bus. It lands the fill data, writes the
   tag from its entry when that is the entry's first fill (fills read no tag,
   so the tag macro is free), writes the sector and returns one waiting
   record's lanes through the crossbar.

   The fill in SEL's head copy (``u_select.head_valid``, ``head_bank``) yields
   to the held load in a cycle in which all of the following hold. All of them
   are read from registers, so the credit answers of the cycle do not reach the
   decision, and a load that takes the yield always issues.

   * The held instruction is a load that passes the instruction checks: no
     invalidate and no drain cycle waits, and the request queue has room for
     its remaining pairs.
   * Its remaining pairs (``held_pending``) are the fill's pair *p* alone.
   * None of its remaining leaders in *p* is in the fill's bank *b*, so the
     load needs only the other bank *o* of the pair.
   * Bank *o* holds an entry credit and a record credit in the registered
     flags (``entry_ready``, ``record_ready``).
   * Neither *b* nor *o* is in a store gap.
   * The yield period of *p* is open (below).

   SEL then declines the head and issues the load's lookup into *o*. Without
   the yield, rule 8 would keep the lookup back for the cycle. A load that
   still needs bank *b* never takes the yield, because its lookup would find
   the sector pending, join the entry as a second record and cost a second
   fill pass. In a stream of consecutive lines, the lookups of line *n* meet
   the fills of line *n* - 4, which differs from *n* in address bit 9 and is
   therefore in the other bank of the same pair.

   A declined pass goes back to the link's waiting slots and is in SEL's head
   copy again exactly R = 6 SEL cycles after the cycle that declined it,
   provided that no slot older than it waits in the link at that time. The
   six edges load ``summary_fill_valid``, the link's first fill stage and
   ``returned_valid``, ``slot_waiting``, the pick register, the head, and then
   the landing register with SEL's copy. An older waiting slot, such as an
   older fill waiting for its second pass, is picked first and delays the
   return by one cycle each.

   Each pair *p* keeps a phase counter (``u_select.g_yield[p].phase``, four
   bits at ``LANES`` = 8, reset to 0). A yield of one of *p*'s fills while the
   phase is 0 starts a period of 32/``LANES`` + R SEL cycles (ten at
   ``LANES`` = 8). The phase counts the period's cycles from 0 and returns to
   0 after the last. The period is open while the phase is below 32/``LANES``
   (the four cycles in which a coalesced warp load keeps one pair busy), and
   *p*'s fills have priority in the other six. A pass declined for a yield
   in phase *k* returns in phase *k* + 6, which lies in the closed part, and
   only a store gap or an invalidate can decline it there. A pass is
   therefore declined for a yield at most once, unless an older slot delays
   its return past the end of the period or a store gap or an invalidate
   declines it at its return. In either case it can yield again in a later
   period.

   Each bank *b* keeps a store hold bit (``u_select.store_hold[b]``, reset to
   0). It is set at the end of every cycle in which SEL's head copy holds a
   fill for *b* that does not issue, whether for a store gap, a yield or an
   invalidate. It is cleared at the end of the cycle in which a fill to *b*
   issues. While it is set, SEL issues no store to *b*. No store to *b* issues
   in the declining cycle either, because *b* is then in its gap or the held
   instruction is a load. A declined fill therefore meets no store gap when
   it returns, unless another fill to *b* issued while it was away and
   cleared the bit. A store stream into *b* cannot decline the fill again, and
   a store to *b* waits at SEL until one of *b*'s fills issues. The bit reads
   no credit answer.

   Take a lone pass, the only valid fill slot in the link from the fill's
   arrival until the pass issues, in a run without an invalidate. Its returns
   then take exactly R cycles. It can be declined at its first presentation,
   for a store gap or for a yield. At its second presentation, R cycles later, its
   bank is held free of stores, and it can yield only if the first decline was
   for a store gap. At its third presentation it is in the closed part of the
   period that its yield started. The pass therefore issues at its first,
   second or third presentation, at the latest 2R = 12 SEL cycles after the
   first. It is declined for a yield at most once and for a store gap at most
   once, and the gap decline comes first. For a fill that arrives on
   ``l2_fill_*`` at edge *A* (see L2 link), the bank's ``req_valid`` with
   ``req_op`` = 2 for that pass comes from the port register at edge *A* + 4,
   *A* + 10 or *A* + 16. Every invalidate cycle that meets the pass at SEL
   declines it as well and adds R.

   A cycle with a yield carries no fill, so it reserves no hold slot, and the
   nine hold slots of rule 8 still cover every shared cycle. In each period a
   pair's fills yield in at most four cycles. While a load stream meets the
   yield condition in every cycle, a burst of fills into that pair therefore
   still issues in at least six of the ten SEL cycles of each yield period,
   which is 6/10 x 32 = 19.2 bytes per cycle, and the other cycles carry the
   loads.
7. Back-pressure from SEL reaches the front stages only through the ``stall``
   register. ``in_ready`` is a flop.
8. A fill may share its cycle with load lookups to the banks of the other
   three pairs, never to the other bank of its own pair, so that each row of
   the merge carries one kind of beat. The fill's beat then may meet a lookup
   beat at MG, where it waits in a nine-entry hold buffer. SEL reserves a hold
   slot for each fill that shares its cycle with a lookup, and issues no lookup
   with a fill while all nine slots are reserved. A store never shares its
   cycle with a fill.
9. An invalidate-all goes to all eight banks in one cycle with no other
   operation. SEL issues it between instructions, and starts no new
   instruction while one is waiting.

===================================  =========================================================
Register reached by a credit answer  Instance
===================================  =========================================================
issue valid and lookup bits          ``u_select.g_bank_issue[b]``
remaining masks of both entries      ``u_select.g_entry[e]`` (leaders, first, first_column,
                                     pending)
entry and record credit counters     ``u_select.entry_count``, ``record_count``,
                                     ``entry_ready``, ``record_ready``
refused pairs                        ``u_select.refused``
buffer pointer and valid bits        ``u_select.g_read_copy[*]``, ``u_select.g_entry[e]`` valid,
                                     ``u_select.started``
issue summary valid bits             ``u_select.summary_load_pairs``, ``summary_fill_reserved``
stall and ``in_ready``               ``u_input.stall``, ``u_input.in_ready``
===================================  =========================================================

The credit counters take the reset that outlasts the banks' pipelines
(``answer_reset``), because a bank can still answer for an operation issued
just before a short reset.

Operation order in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SEL decides each cycle in this order.

1. A pending invalidate, if no instruction is in progress.
2. The fill in the link's head register, unless its bank is in a store gap or
   it yields to the held load (rule 6).
3. The held instruction's lookups or store, for the banks that pass their
   checks (credits, store gap, queue room, not the fill's pair, hold slot if
   shared, and for a store the bank's store hold bit). A pair whose bank fails
   a check issues nothing this cycle, and its lanes stay in the remaining mask.

Bank operations
---------------

The bank decides every operation at TC from its port flops, the tag read, the
sector valid bits and the MSHR. State written at TC is seen by the next
operation's TC one cycle later, so the bank needs no bypass.

Load lookup
~~~~~~~~~~~

A way hits when its tag equals the request's, its parity is good, it has at
least one valid sector in the set, and no entry holds it for another line. A
way with a valid sector and bad parity is a parity error: the bank clears that
way's valid bits in the set, reports ``ack_parity_error`` and treats the way as
a miss.

A store's lookup checks parity in the same way, and its error is counted too.
The victim for a miss is chosen from the valid bits as read at TC, before the
way with the error is cleared, so the cleared way is not preferred. When the
way with the error is held by an entry that has already written its tag, the
entry's next fill writes the tag again, and later lookups hit without another
error.

The lookup is decided sector by sector. Lanes in valid sectors of the hit way
return at XB in the lookup's own beat. The lanes in the needed sectors that are
not valid form one record, on one entry chosen by the first row that applies.

=============================================  ===========================================================
Case, over the needed sectors that are not      Entry for the record
valid
=============================================  ===========================================================
any of them pending and stale in an entry of   a new entry for the same line and way takes all of them,
the line                                       with reads for all. The older entries mark those sectors
                                               stale and are superseded.
the line has an entry (not superseded)         that entry, with reads for the sectors it does not hold
the line has only superseded entries           a new entry on their way, with reads
line resident (tag hit), no entry              a new entry on the resident way, with reads
line absent                                    a new entry on a victim way, with reads. The victim's
                                               valid bits in the set are cleared.
=============================================  ===========================================================

The victim is a way that no entry holds in this set. Of those, the lowest way
with no valid sector wins, otherwise the first such way at or after the bank's
victim pointer, and the pointer then moves past it. The pointer is 0 after
reset and moves only when it chose the victim. Four entries and four ways mean
that a free entry always finds a free way.

Between allocation and the first fill the entry stands in for the tag, and a
tag match on a way that an entry holds for another line is a miss.

When the record has reads to make, the bank reports a miss descriptor (entry,
line, sectors to read) on ``ack_*`` in the cycle after TC. A lookup with no
lane in a valid sector returns no beat. Every load lookup needs an entry credit,
even one that only joins an entry, so a bank with four entries pending takes no
lookup until one is freed.

Store
~~~~~

A store carries one sector's data and word mask. If the sector is valid in the
hit way, the bank writes it: a full sector at DA, a partial one by reading at DA
and writing the merged sector at edge 9. The merge takes the old words from the
sector's group multiplexer, and the store's address, data and mask from the TC
register. That register still holds them until edge 9, because SEL issues
nothing to the bank in the cycle after a store (rule 3). Every entry that has
the sector pending marks it stale. A store allocates nothing and returns no
beat. Every store is written through to the L2.

Fill
~~~~

A fill names an entry and a sector. One fill pass does the following.

* It returns the lanes of the lowest-numbered record that waits on this entry
  and sector, with the record's ``in_id``, and clears the sector from that
  record. A record with no sector left is freed.
* On the first pass of the sector it writes the fill into the data macro and
  sets the sector valid, unless the sector is stale. On the entry's first fill
  of any sector it writes the tag macro, stale or not.
* If another record still waits on the sector, the bank answers "more" and the
  top issues the fill again later. Otherwise the sector's pending and stale
  bits clear, and an entry with no pending sector is freed.

A stale fill feeds its records and is never installed, because its data
predates a store or an invalidate.

Invalidate-all
~~~~~~~~~~~~~~

An invalidate clears every sector valid bit and marks every pending sector of
every entry stale. Records and entries stay, and their fills complete as usual.

L2 link
-------

The request queue holds 28 descriptors in program order: a read of up to four
sectors of one line, or one write-through. Store data waits in a four-slot
store data buffer beside it. The link sends one request per cycle while it
holds an L2 request credit, and a read of several sectors goes out as one
request per sector, lowest sector first. A lookup's room returns to SEL six
cycles after its issue (rule 5), so a stream that uses all four pairs in every
cycle holds 6 x 4 = 24 reservations. The room of pairs refused by their credits
stays reserved one cycle more, up to four descriptors, which the last four
slots cover, so a hit stream is never throttled by queue room. A freed store slot reaches SEL's count from a link register one
cycle after the request that frees it, and a popped descriptor's room one cycle
later still, through a landing register beside SEL.

Fills land in a nineteen-slot fill queue in the east strip. Each cycle the
link loads its oldest waiting fill into the pick register. While no slot waits,
a fill whose pass answered "more" goes into the pick register at the edge after
its answer is captured, or else an arriving fill goes in at the edge that
writes its slot. At the next edge the head register loads the picked slot
through a 19:1 multiplexer whose one-hot select comes straight from the pick
register (eight copies, each driving 32 data bits), so the spread of its select
over the strip takes a cycle of its own. The head's data crosses to the
landing register and from there to the row copy of its bank's row (see Issue
and port registers). SEL keeps its own copy of the head's valid bit and bank,
loaded from the head at the edge that loads the landing register, so that the
select loop reads a register beside it. SEL's grant is a register that crosses
back to the link in the next cycle. A fill that SEL does not issue (in an
invalidate's cycle, while its bank is in a store gap, or when it yields under
rule 6) waits again from the third cycle after SEL declined it and is back in
SEL's copy R = 6 cycles after the decline, unless an older slot waits then
(rule 6). A slot is freed
after the fill's last pass, and each freed slot returns one fill credit to the
L2 on ``l2_fill_credit``. Only a fill pass answers "more" and SEL issues one
fill per cycle, so the link ORs the eight captured answers.

The age choice is prepared a cycle ahead. The oldest waiting slot, whether any
slot waits, and the lowest free slot are registers of their own
(``u_link.oldest``, ``any_waiting``, ``free_pick``), each formed from the slot
state that the same edge writes. The pick register's input is then a select of
registers: the prepared oldest slot, else the slot whose pass answered "more",
else the prepared free slot. The late inputs (the captured "more" and
``l2_fill_valid``) only choose among results prepared from registers. A fill
that arrives is younger than every other slot, so it becomes the prepared
oldest slot only when no other slot waits. The prepared registers hold exactly
what the choice would compute from the slot state in the next cycle, so they
change no cycle of the link.

The fill loop as built runs from the edge at which a fill arrives (edge *A*)
to the earliest edge at which the L2 can send another fill on the credit that
the slot returns.

======  ==================================================================
Edge    Step
======  ==================================================================
A       fill written into a free slot and into the pick register
A+1     fill head register in the east strip
A+2     fill landing register, and SEL's copy of the head's valid bit and bank
A+3     SEL's issue register takes the fill, and its row copy the data
A+4     PT, the bank's port registers
A+5     TG in the bank
A+6     TC, ``ack_fill_more`` from the TC register
A+7     the top captures ``ack_fill_more``
A+8     ``l2_fill_credit`` from its register, slot freed
A+9     the L2 samples the credit
A+10    earliest next fill into the slot
======  ==================================================================

The loop is ten cycles, one more than with the row copies loaded from the
head, because the head's data needs a cycle of its own to cross both columns
into the landing register. The pick register adds no cycle to it, because an
arriving fill enters the pick register with its slot, and a fill that waits
behind others is chosen while they pass. The prepared oldest and free slots
add none either, because they are formed in the cycle in which the slot state
changes and read in the next, as the slot state itself would be. The row copy
adds none either, because it loads at the edge at which SEL issues the fill. A
fill that answers "more" enters the pick register again at edge A+8, or waits
from there behind older fills, and makes its second pass through edges A+9 to
A+16, so a second pass keeps its slot eight cycles longer. The queue depth is
the loop (10 cycles), one more cycle for an L2 that sends within two cycles of
sampling a credit, and eight for one second pass: 19 slots, and 19 fill credits
at the L2 after reset. The landing register therefore adds two slots, one for
the loop and one for the second pass.

A pass that yields at SEL (rule 6) holds its slot R = 6 cycles longer, and its
credit returns that much later. A yield happens only in a cycle in which a
load issues into the fill's pair, so a fill burst without loads, for which the
depth above is derived, sees no yield and keeps the ten-cycle loop. A pass
that yields once holds its slot for the loop, the L2 turnaround and R, 17
cycles in all, which the 19 slots cover, so a burst with one record per sector
is limited only by the yields themselves (rule 6). A pass that yields and also
needs a second pass takes 25 cycles of queue depth, more than the 19 slots, so
a burst with two records per sector slows further while loads take yields. The
19 slots and the 19 fill credits stand.

The block relies on three properties of the L2, which the bench's L2 model also
has.

* The L2 answers the requests of one sector in the order in which they
  arrive, so a read that follows a write-through returns the written data.
* The L2 sends a fill no earlier than the cycle after it samples a credit.
* For full fill bandwidth, the L2 sends a waiting fill within two cycles of
  sampling a credit.

Merge
-----

A bank's beat holds the lanes of one lane group only, because SEL serves one
group per lookup and a fill pass returns one record, whose lanes came from one
lookup. The ``rsp_*`` port is zero outside ``rsp_mask``, so the top folds each
beat on its way to the capture register: the beat's words are the OR of the
port's lane groups, ``LANES`` words in all, and the group index names the group
that holds ``rsp_mask``. The fold (``u_merge.g_capture[b].u_fold``) is a module
that synthesis keeps, so that its OR gates stand at the bank's result pins and
only the folded beat crosses to the capture register. The top asserts at every
bank's ``rsp_*`` port that a beat's mask lies in one lane group and that no word
outside the mask is set.

At CP each bank's folded result lands in its own capture register
(``u_merge.g_capture[b]``) at the row's height in the west region. The register
holds the valid bit, the id, the 16-bit lane mask, the group index and the
``LANES`` words. The group index is kept four times, once for each slice of
four output lanes of MG (``group_copy``), loaded from the same pins, and each
slice places its words by its own copy. With one copy, row 0's group bit
fanned out to all 512 output bits about 400 ps after it reached MG (top run
46). A bank's result is zero without a beat, so a capture register
clears itself in the cycle after its beat. Because SEL keeps lookups off a
fill's pair (rule 8), at most one of a row's two capture registers holds a
beat, and the merge ORs them beside the row (``u_merge.g_row[r].u_or``). The
four row buses run to MG apart, each about 280 bits wide at ``LANES`` = 8. Rows are never ORed
with each other before MG, because a fill beat and a lookup beat of one SEL
cycle can sit in two rows. At MG the merge sorts the four rows by kind: the
fill's row carries the fill beat, and the other rows carry their parts of that
SEL cycle's lookup beat. The row kinds come from the merge's own stage
registers, and whether a beat is present comes from the capture registers'
valid bits, never from the partitions' ``rsp_valid`` pins. MG places each row's
words into their lanes by that row's own group index (word *k* of group *g*
goes to lane ``g*LANES+k``) before it ORs the lookup rows, because one SEL
cycle's lookup beat can come from two rows in different lane groups: an
unaligned half-warp can put its two groups in two pairs that issue together.
In a cycle without a fill beat, MG loads the OR of the placed lookup rows into
the output register. A fill
beat goes to the output when no lookup beat and no held beat are present.
Otherwise it waits in the hold buffer, whose oldest beat goes out in the next
cycle without a lookup beat. The hold slots keep the fill beat folded, with its
group index, and MG places the words of the beat that it sends. Beats of different instructions may arrive in any
order, and the beats of one instruction may arrive in any order.

SEL reserves a hold slot for every fill that it issues together with a lookup,
because whether the lookup returns a beat is known only at the merge. A
reservation is made at SEL and released once its fill beat has passed MG,
which blocks nine SEL cycles: the reserving one, the summary register, five
pipeline stages to CP (PT, TG, TC, DA, XB), the MG cycle and the registered
room count. The room count keeps the reservation of the fill at MG, because
the beat kinds reach MG from the rows too late for it. One fill and one lookup
in every cycle therefore need nine slots, which the hold buffer has.

A held beat could wait as long as lookup beats keep coming. To bound the wait,
MG asks SEL for a drain cycle when its oldest held beat has waited eight
cycles, and again every eight cycles after that. The request is registered, SEL
issues no lookup in the cycle in which it sees the request, and that cycle
reaches MG seven edges later, so the held beat leaves sixteen cycles after it
was held.

The re-request period must equal the drain loop as built. The loop from the
cycle in which the wait counter reads 7 to the cycle in which the drain cycle
reaches MG is eight cycles: the request register, the SEL cycle and the six
further stages to MG (PT, TG, TC, DA, XB, CP). The counter therefore reads 7
again in exactly the cycle in which the held beat leaves, and the pop in that
cycle suppresses the second request. A stage added anywhere between SEL and MG
lengthens the loop past the period, so a lone held beat would then request a
second drain cycle and cost a second lookup cycle. Such a stage must change the
period with it. Each held beat counts its wait from its own
arrival, and beats held in consecutive cycles count one cycle apart, so under
a lookup beat in every cycle the held beats leave one every nine cycles. The
first leaves sixteen cycles after it was held, and a full buffer of nine is
empty about 88 cycles after its first beat was held.

Configuration ring
------------------

The ring node runs on ``ring_clk``. It forwards every ring word with one cycle
of delay, and serves the words addressed to it. The packet format and the
registers are in the interface description.

Configuration bits cross to ``clk`` as static values through two-flop
synchronizers. The invalidate command crosses by a four-phase request and
acknowledge handshake. The main side raises the acknowledge once SEL has issued
the invalidate to all eight banks, so every load that SEL issues after that
point misses on every line that was valid before it. ``STATUS.busy`` reads 1
from the write of the command (``CMD`` with bit 0 set) until the handshake is
complete. A command that is written while the block is busy sets
``STATUS.pending`` and runs when the first one completes. The parity error count crosses from ``clk`` to
``ring_clk`` by a second handshake that the ring node repeats continuously.

Clocks, resets and modes
------------------------

============  ============  ====================================  ==============================
Clock         Port          Period                                Domain
============  ============  ====================================  ==============================
``clk``       ``clk``       1.0 ns (``func``), 10 ns (``shift``)  everything but the ring node
``ring_clk``  ``ring_clk``  5.0 ns (``func``), 10 ns (``shift``)  ring node and its registers
============  ============  ====================================  ==============================

The clocks are asynchronous to each other. Each domain has its own reset,
asserted asynchronously and released through ``l1d_reset_sync``. Reset
synchronizer flops are the only flops without scan. The main reset leaves its
synchronizer on the north edge and reaches every region through two retiming
registers. The first (``reset_retime``) stands at the middle of the west
region. The second is one register for each region and stands in it: the
front stages (``front_reset``), SEL (``select_reset``), the merge
(``merge_reset``), the link in the east strip (``link_reset``) and each bank's
row (``bank_reset[b]`` beside the bank's port registers). Every region
therefore enters and leaves reset two edges after the synchronizer, and no
reset path crosses the die in one cycle. In top run 46 the synchronizer's
output reached the link's request valid in 1,192 ps.

The registers behind ``in_ready``, ``out_valid``, ``l2_req_valid`` and
``l2_fill_credit`` take ``reset_retime`` itself, one edge ahead of their
regions, so a port stops accepting at the edge at which the logic behind it
enters reset and accepts again only from the edge at which that logic has left
it. The answer reset (``answer_reset``, beside SEL and the
merge, for the credit counters and the merge) and each capture register's
reset (``capture_reset[b]``, in the bank's row) stay high one edge longer than
the region's reset, because a bank retimes its reset once more and can still
answer for an operation issued just before a short reset. The output
register's fields need no reset, because copies of ``out_valid`` zero
``out_id``, ``out_mask`` and ``out_data`` whenever no beat is out. The
``l2_req_*`` fields take the link's reset, since ``l2_req_valid`` alone marks a
request. The functional flops use a synchronous reset or none, because ASAP7
has no scan flop with an asynchronous reset.

Every clock gate, the partitions' root gates included, is enabled while reset is
asserted, so an idle bank still clears its state. The partition's ``rst_in``
is synchronous and is retimed by one flop inside the partition.

Modes are ``func`` and ``shift``. In ``shift`` mode ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz. ``test_mode`` opens every
clock gate and lets the reset ports drive the reset synchronizer outputs
directly. Every flop except the reset synchronizers is on a scan chain of at
most about 1,000 flops, with one clock per chain. The ASAP7 scan flop has only
an inverted output, so chains invert.

Idle power
~~~~~~~~~~

Standard-cell power with the clock running and no requests or fills must stay
at or below 15% of full load. Each partition therefore has one root clock gate
at its clock pin, enabled by ``req_valid``, by its own busy state (pipeline,
entries, records) and by reset. The top gates each pipeline stage and each
queue slot by its valid bit, and the sector valid flops are clocked only on an
update. The ring node runs freely and is small.
