Ushuaia-L1D reference model
===========================

The reference model in ``model/l1d_model.py`` states in Python what the block
does at the level of instructions, bank operations and L2 messages. It counts
cycles wherever the specification does, which covers the SEL issue order, the
entry and record credits, the store gap, the request queue and its credits,
fill passes with "more", the fill queue and its credits, and the hold buffer at
the merge. For any instruction sequence and any L2 timing it tells you which
beats come back with which lanes and words, which L2 requests leave and in what
order, and how many SEL cycles each instruction takes. Use it as the oracle for
directed bench cases and as the source of the expected figures.

The model needs Python 3 and nothing outside the standard library. Its tests
need pytest.

Running the model
-----------------

Run the tests and the figure workloads from the repository root::

    python3 -m pytest -v tests/test_model.py
    python3 -m model.l1d_model

The tests take a few seconds. Each one is named after the outcome, review
finding or figure that it checks, and the figure tests print their lines when
you add ``-s``.

A directed case takes a few lines::

    from model.l1d_model import L2, UshuaiaL1D, load, store

    model = UshuaiaL1D(lanes=16, l2=L2(read_latency=8, turnaround=2))
    first = load(1, 0x4000)
    model.submit(first, store(2, 0x4000, data=[7] * 16))
    model.run()

Instructions are accepted in the order in which you submit them, from their
``offer_edge`` on. After ``run`` returns, you can read the results below.

========================  ================================================================
Attribute                 Contents
========================  ================================================================
``model.beats``           each ``out_*`` beat with ``in_id``, mask, words and the edge at
                          which the core samples it
``model.requests``        each L2 request with the edge at which the L2 samples it
``model.fills``           each fill with the edge at which the block samples it
``model.issues``          each bank operation with its SEL edge and bank
``model.returned()``      the lanes of every load, which fails if a lane returns twice
``first.sel_cycles``      the cycles that SEL held the instruction
========================  ================================================================

The L2 model answers a read ``read_latency`` cycles after it samples it, with
the data of that moment, and keeps the reads of one sector in arrival order. It
returns a request credit ``credit_delay`` cycles after each request, and uses a
returned fill credit ``turnaround`` cycles after the earliest cycle that the
interface allows. The specification's L2, which sends a waiting fill within two
cycles of sampling a credit, is therefore turnaround 0 or 1. In a test you can
hold the reads of one sector, pause every fill, withhold request credits, and
write words as another core would.

Structure
---------

==============  ==================================  ==========================================================
Class           Units                               State
==============  ==================================  ==========================================================
``Select``      ``l1d_input`` to ``l1d_select``     IN and AG, the two-entry instruction buffer, ``stall``,
                                                    credits of each bank, the store gap, hold slots
``Bank``        ``l1d_bank``                        tags with parity, sector valid bits, data, four entries,
                                                    eight records, the victim pointer
``Link``        ``l1d_link``                        request queue, store data buffer, request credits, fill
                                                    queue and its head register, ``l2_fill_credit``
``Merge``       ``l1d_merge``                       hold buffer and output register
``Ring``        ``l1d_ring``                        ring registers and both handshakes
``UshuaiaL1D``  ``ushuaia_l1d``                     the units above, both resets and the pipeline timing
``L2``          the bench's L2                      memory, latency, turnaround and credits
==============  ==================================  ==========================================================

The bank decides every operation at TC, and the model applies all of its state
changes there. The store gap makes this exact, because no read of a sector
falls between a store's TC and its data write. The model still books each data
macro access in its own cycle, as a check of the issue rules.

Timing
------

The model steps one ``clk`` edge at a time and follows the pipeline with the
port-register stage PT. For an instruction accepted at edge *a* and a bank
operation issued at SEL edge *s*, the events fall as follows.

==================================================================  =========================
Event                                                               Edge
==================================================================  =========================
instruction accepted                                                *a*
its first SEL cycle ends                                            *a* + 3
port registers (PT)                                                 *s* + 1
bank TC                                                             *s* + 3
entry and record credits count in the SEL decision                  *s* + 4
``ack_*`` captured at the top                                       *s* + 4
room that TC did not use counts in the SEL decision                 *s* + 6
miss descriptor or write-through enters the request queue           *s* + 6
request register loaded from the queue head                         *s* + 7 or later
request sampled by the L2                                           *s* + 8 or later
``out_*`` loaded                                                    *s* + 7
beat sampled by the core                                            *s* + 8
fill in the link's pick register, for a fill sampled at *f*         *f*
fill in the head register                                           *f* + 1 or later
fill in the landing register                                        *f* + 2 or later
fill issued from the landing register                               *f* + 3 or later
``l2_fill_credit`` sampled by the L2, after a last pass at *s*      *s* + 6
==================================================================  =========================

A lone hit's first beat is therefore sampled 11 cycles after acceptance. The
load hit latency counts to the last lane of a lone coalesced half-warp hit. At
``LANES`` 8 its two lane groups issue in consecutive SEL cycles, so its second
beat follows one cycle later and the latency is 12 cycles (11 at ``LANES`` 16).
A lone fill returns its credit eight edges after it arrives. A second pass of
one fill issues seven cycles after the first. A fill beat that meets a lookup
beat at the merge waits for the first cycle without one.

The credits leave TC and count in the next SEL decision, so a bank with no
entry pending takes one lookup per cycle, and a bank with *k* entries pending
takes 4 - *k* lookups in any four cycles. A hold slot that SEL reserves for a
shared fill counts in every SEL decision up to the one after the fill's MG
cycle, because the merge registers the room that SEL reads.

LM writes each instruction into the two-entry instruction buffer, and
``in_ready`` falls only for the cycles in which both entries are full.

After ``main_reset(n)`` at edge *e*, ``rst_n`` is low for the next *n* edges and
the first instruction is accepted at edge *e* + *n* + 4. The ring node steps on
every fifth ``clk`` edge.

Expected figures
----------------

These are the model's own results, from the workloads in ``model/l1d_model.py``
with the default L2 (read latency 8, turnaround 2, credit delay 1).

=====================================  =======  ======================================================
Figure                                 Model    Conditions
=====================================  =======  ======================================================
``load_hit_latency``                   12       lone coalesced half-warp hit to its last lane, ``LANES`` 8
``load_hit_latency``                   11       the same at ``LANES`` 16
first beat of a lone hit               11       ``LANES`` 16 and 8
``warp_load_cycles``                   2.00     sustained coalesced hit stream, ``LANES`` 16
``warp_load_cycles``                   4.00     the same at ``LANES`` 8
``warp_load_cycles``                   4.00     the same at ``LANES`` 12, against 32/12 = 2.67
``warp_load_cycles``                   4.00     every lookup into one line, ``LANES`` 8 (2.00 at 16)
``fill_bytes_per_cycle``               32.0     burst of 128 fills, one record per sector, turnaround 0 to 9
``fill_bytes_per_cycle``               30.6     the same at turnaround 10
``fill_bytes_per_cycle``               18.2     burst of 96 fills, two records per sector
miss stream bytes per cycle            30.8     256 coalesced warp loads to consecutive lines, L2 read latency 20
miss stream bytes per cycle            24.4     the same at read latency 100
miss stream bytes per cycle            28.3     read latency 20 at ``LANES`` 8
miss stream bytes per cycle            26.5     read latency 4 at ``LANES`` 8
hit lookups per cycle into one bank    0.75     one of its entries pending, 2.67 cycles a warp
hit lookups per cycle into one bank    0        four of its entries pending
=====================================  =======  ======================================================

With two records per sector every fill needs two SEL cycles, so a long burst
settles at 16 bytes per cycle. Measure the bench's ``fill_bytes_per_cycle`` on
a burst with one record per sector. A bank with four entries pending takes no
lookup at all, not even one that would only merge into a pending entry, so a
burst that you build from half-warp loads must keep to three lines per bank.

At ``LANES`` 8 a coalesced miss stream over consecutive lines stays below 30
bytes per cycle in the model. Each half-warp needs two lookups into one bank,
and a fill keeps lookups off both banks of its pair (rule 8), so the lookups of
line *n* often wait behind the fills of line *n* - 4, which uses the same pair.
The bench measures the same stream on the RTL as
``miss_stream_consecutive_bytes_per_cycle``.

Choices the model makes
-----------------------

Where the specification leaves a choice, the model takes the one below, and a
test in ``tests/test_model.py`` shows it.

===========================================  ===================================================================
Point                                        Model
===========================================  ===================================================================
lookup in which no lane hits                 no beat
line whose entries are all superseded        a new entry on their way, with reads for every needed sector
stale sector in any entry of the line        a new entry, including when only a superseded entry holds the
                                             stale sector
victim pointer names a held way              the next way above it that no entry holds, and the pointer moves
                                             past the victim
passes of one sector                         in record number order
invalidate meets a store gap                 it waits a cycle, fills go ahead, and no new instruction starts
fill that SEL does not issue                 waiting again from the next edge, so it is issued four edges
                                             later at the earliest
store operation                              any lanes of one sector, with no lane group limit
descriptors queued in one cycle              in bank order
tag parity errors of one operation           one count, whatever the number of ways
===========================================  ===================================================================

What the model leaves out
-------------------------

The model follows every edge of the timing table above, the pair rule for
fills and the hold room as the merge registers it. Two cycle details of the
specification are simpler in the model, and neither changes a result, only the
cycle in which it appears.

* MG asks SEL for a drain cycle when a held fill beat has waited eight cycles.
  The model has no drain cycle, so a held beat waits for the first cycle
  without a lookup beat, however long a hit stream lasts.
* A freed store slot reaches SEL's count one cycle after the request that frees
  it, and a popped descriptor's room one cycle later still. The model frees
  both at the edge that loads the request register, so it can start a store or
  a lookup one or two cycles earlier than the block when the queue is full.

The model keeps every beat by lane number, so the top's folding of a bank's
beat to one lane group is not modelled. The model only states the outcome at
``out_*``, for example that an unaligned half-warp whose lane groups fall in two
pairs returns in one beat with every lane's own word.

The model has no notion of time within a cycle, so it says nothing about
timing paths, clock skew, power, IR drop or port budgets. Scan, ``test_mode``
and clock gating are left out, because they change no function in ``func``
mode. Synchronizers pass values after two edges of their clock, with no
metastability, and the phase between ``clk`` and ``ring_clk`` is fixed. The
model has no unknown values, so the four-state checks after reset stay with
the bench. The data macros are arrays by set, way and sector, and their
arrangement in groups serves only the access check. The L2 model has the
properties that the specification requires of the L2 and no others.

When one of its own rules breaks, the model raises ``HazardError``. This covers
two accesses to one data macro in one cycle, a line valid in two ways, a lookup
without a free entry or record, a full fill queue, an overflowing hold buffer
or request queue, a lane that returns twice and a run that stops making
progress.
