Protocol models
===============

The miss protocol of Ushuaia-L1D is checked in two small Murphi models before
its RTL is written. The message model follows requests, write-throughs, fills
and credits between one bank and the L2. The pipeline model follows one bank
cycle by cycle from SEL to XB, with its entries, records and sector state. Both
are written from the Ushuaia-L1D specification and are run by the explicit-state
model checker rumur (Debian package ``rumur``).

Both models sit at the smallest size at which requests collide: two lines in
one set, two sectors per line, two ways, two entries and two records, all in one
bank. Each model visits every reachable state of its own size. A model that
needs more than five minutes on four threads is cut down, and what was cut is
listed below.

Running the checks
------------------

Run the checks from the repository root. They are not part of CI.

.. code-block:: sh

   model/protocol/run.sh            # both models, must pass
   model/protocol/run.sh --faults   # seeded faults, each must be caught

The script generates each verifier with rumur, compiles it with
``cc -O2 -mcx16`` and runs it with a limit of 300 s. It reports progress every
30 s and ends with ``MODELS PASS`` or ``MODELS FAIL``. It exits non-zero on an
error, a time-out or a failed build, and fails at once when ``rumur`` or ``cc``
is missing. ``MODEL_THREADS`` (default 4) and ``MODEL_SECONDS`` (default 300)
change the thread count and the limit. Verifiers, logs and counterexample
traces go to ``build/models/``.

========  ==================  ==========  =====  ======
Model     File                States      Time   Result
========  ==================  ==========  =====  ======
messages  ``l1d_messages.m``  8,422,448   166 s  pass
pipeline  ``l1d_pipeline.m``  5,748,397   99 s   pass
========  ==================  ==========  =====  ======

Times are for four threads on the development machine and vary with its
load, up to 187 s for the message model. The history of these figures is in the run record of the model
checks.

With ``--faults`` the script copies each model into ``build/models/faults/``,
removes one rule from the copy and expects the check to fail.

=========================  ==========================================  ===========================================
Fault                      Rule removed                                Caught by
=========================  ==========================================  ===========================================
messages_store_stale       a store marks pending sectors stale         lane value against program order
messages_invalidate_stale  invalidate-all marks pending sectors stale  lane value against program order
messages_spec_table        the row for a line with only superseded     a line keeps one way
                           entries (see Finding)
pipeline_store_gap         hazard rule 3, the store gap                data macro read and written at one edge
pipeline_merge_credit      entry credit returned when sectors are      entry credits are conserved
                           added to an entry
pipeline_l2_order          the L2 answers a sector in arrival order    lane value against program order
pipeline_spec_table        the row for a line with only superseded     a line keeps one way
                           entries (see Finding)
=========================  ==========================================  ===========================================

What the models check
---------------------

===================================  ========  ========  ==================================================
Property                             Messages  Pipeline  Meaning
===================================  ========  ========  ==================================================
a way holds one line                 yes       yes       a way with a valid sector has the tag of every
                                                         entry that holds it
no way is held for two lines         yes       yes       entries that share a way are for one line
a line is resident in one way        yes       yes       no two ways with valid sectors carry one tag
a line keeps one way                 yes       yes       all entries of a line hold the same way
records wait on pending sectors      yes       yes       a waiting sector is pending in the record's entry
lane value                           yes       yes       every returned lane has a value that program
                                                         order allows (below)
request and fill credits conserved   yes       no        credits held plus in flight plus used equal the
                                                         reset value
entry and record credits conserved   no        yes       SEL credits plus those held by lookups plus those
                                                         on ``ack_*`` equal the free entries and records
request queue never overflows        yes       yes       queued plus reserved descriptors fit the queue
every record is freed                yes       yes       see below
unexpected message                   yes       yes       a fill for a free entry or a sector that is not
                                                         pending, a fill pass with no record waiting, a
                                                         second read of one entry and sector, a fill or a
                                                         request with no room, or a credit counter leaving
                                                         its range
===================================  ========  ========  ==================================================

Lane values are checked against a reference that moves in program order. A
store sets the value that every later load must return. A write by another core
changes the L2 value. From then until the next invalidate-all, a load may return
the old value or the new one, and a load whose read has not yet reached the L2
may also return the new one. After the invalidate-all, every load must return
the newest L2 value. Values are kept for one sector of one line, with two
values, and a store may write either value. Because every sector follows the
same rules, a fault in the data path of any sector has a twin on the tracked
one. Order is checked through these values. A read that overtakes an older
write-through of its sector, or a stale fill that is installed, returns a value
that the reference does not allow.

Progress is not checked with rumur's liveness properties, whose final pass is
too slow at these state counts. Instead, each model holds an invariant that a
state is either quiet (no record, entry, queued request, fill or operation in
flight) or can move without a new instruction. In the message model every such
move lowers a count of remaining work, which the model asserts. In the pipeline
model each operation leaves the bank in four cycles, and each fill pass feeds
one record. So with no new instruction the bank always drains, and every record
is freed.

Message model
-------------

``model/protocol/l1d_messages.m`` treats each bank operation as one step and
lets the link, the L2 and the fill passes move in any order. It contains:

* loads of one or both sectors of a line, decided sector by sector with the
  table of the specification, stores and invalidate-all
* the ordered request queue of two descriptors, which misses and
  write-throughs enter at the same point, sent as one request per sector,
  lowest sector first
* one request credit, so that the L2 holds one request and returns the credit
  when it answers
* the L2, which answers a sector's requests in arrival order and holds a read
  while it has no fill credit
* two fill slots and two fill credits, with a fill kept in its slot and passed
  again while records still wait ("more"), and its credit returned after the
  last pass
* writes by another core to the tracked sector

Fill slots are passed in any order and a fill feeds any waiting record, which
includes the oldest-first and lowest-record order of the RTL.

Pipeline model
--------------

``model/protocol/l1d_pipeline.m`` steps one clock edge at a time. An operation
issued at SEL edge *s* moves as follows.

=====  =====  ==============================================================
Edge   Stage  What the model does
=====  =====  ==============================================================
s      SEL    issue, taking an entry and a record credit for a load and one
              descriptor of queue room for a load or a store
s+1    TG     a fill writes its entry's tag into the tag macro on the
              entry's first fill
s+2    TC     decision and every table write, outputs onto ``ack_*``
s+3    DA     data macro read or write, lane values checked, top captures
              ``ack_*`` (credits, "more", miss or write-through descriptor)
s+4    XB     write of a read-modify-write store, descriptor enters the
              request queue
s+4    SEL    credits returned at TC usable again
=====  =====  ==============================================================

SEL holds back only as the specification states: after a store to the bank
(hazard rule 3), without an entry and a record credit for a load, without queue
room, behind a ready fill, and behind an invalidate-all, which goes first. The
oldest ready fill issues first, and a younger fill may pass an older one whose
pass is still in flight. The bank has no bypass. A state written at TC is seen
by the next operation's TC.

The model gives a ready fill priority in every cycle. The bounded yield of
hazard rule 6, in which a fill waits one turn for a load into the other bank
of its pair, and the store hold that keeps stores off a bank while its fill
waits, are left out, because they change only when a fill or a store issues
and not what either does to the bank's tables. Their bounds are bench cases.

The tables are those of the specification:

* entries with line, way, superseded and tag written bits, and pending, stale
  and filled bits per sector
* records with their entry and waiting sectors, served lowest number first
* sector valid bits per way
* victim choice among the ways that no entry holds
* stale marking by stores and by invalidate-all
* the hit rule, with the entry standing in for the tag until its first fill

What the models leave out
-------------------------

=============================================  ===========================================================
Left out                                       Why, or where it is covered
=============================================  ===========================================================
more than one bank, pairs and lane groups      one bank is where requests collide. The hold buffer of
                                               hazard rule 8 and its drain cycle need two banks and are
                                               left to the testbench
the victim pointer                             at two lines and two ways a free way with no valid sector
                                               always exists (asserted), so the pointer is never used
tag parity errors                              not modelled
values of all sectors but one                  cut to stay under five minutes, see What the models check
request credits beyond one                     cut. With one credit the L2 answers in queue order, and the
                                               pipeline model covers answers out of queue order
a third access in flight (pipeline)            the model's queue holds two descriptors, so at most two loads
                                               or stores are between SEL and the queue. The full-size queue
                                               of 16 never stalls a hit stream
full-sector store writes at DA                 every store is modelled as a read-modify-write, the later
                                               and harder case
a held instruction at SEL (pipeline)           an instruction is chosen in the cycle it issues, so a load that
                                               waits for credits is a program that offers it later
lanes and words inside a sector                a sector is one lane and one word
the ring, resets and the merge                 not part of the protocol
=============================================  ===========================================================

Decisions
---------

The specification leaves these points open. The models take the following
choices, and the RTL must take the same ones.

1. The row "the line has only superseded entries" reads every needed sector
   that is not valid, including one that a superseded entry still has pending
   and not stale. A record waits only on its own entry, so a sector that the
   new entry did not read would never return.
2. The row "pending and stale" looks at every entry of the line, superseded or
   not, as written. It may mark a current entry's sector stale and read it
   again, which costs a read but is correct.
3. The ``filled`` bit of a sector clears with its pending and stale bits at the
   last pass, so that a later read of the same sector by the same entry installs
   again.
4. A fill writes the tag at TG, where the tag macro is free because fills read
   no tag. The tag and set come from the entry that ``req_entry`` selects. A
   lookup reads its tags at TG, and nothing writes a tag between its TG and its
   TC, so the model reads them at TC. The check "a way holds one line" shows
   that the stand-in rule never decides a lookup, because a victim's valid bits
   are cleared when its entry is allocated and the first fill writes the tag
   before it sets a valid bit.
5. SEL decides from its registers at the start of the cycle. An ``ack_*`` credit
   captured at edge *s*\ +3 counts from edge *s*\ +4. Queue room stays reserved
   until the descriptor enters the queue at edge *s*\ +4, and room that TC does
   not use returns at edge *s*\ +3.
6. A store that finds its sector not valid writes through only. It still marks
   every entry of the line that has the sector pending.
7. A freed fill slot may take a new fill from the next edge on, which covers
   every later L2 response time.

Finding: superseded entries and a second way
---------------------------------------------

The models were first written from a decision table without the row "the line
has only superseded entries". A line whose only entry is superseded then falls
to the row "line absent" once its newer entry has been freed. The victim must be
a way that no entry holds, so the new entry goes to the other way while the
superseded entry still holds the first. The line then has entries on two ways,
and later fills make it valid in both, so a lookup hits two ways. Both models
found this, and ``messages_spec_table`` and ``pipeline_spec_table`` reproduce it
by removing the row from a copy.

The pipeline model's trace, at the block's ports, is a bench case. Line X maps to
bank *b* and set *k*, and the cache starts empty.

1. Load A reads lanes in sectors 0 and 1 of X. The bank sends reads of X.0 and
   X.1 from entry E0 on way W.
2. Write ``CMD`` to start an invalidate-all and wait until ``STATUS.busy`` reads
   0. E0's sectors become stale.
3. Load B reads a lane in X.0. It takes entry E1 on way W and sends a second
   read of X.0. E0 is superseded. The L2 has answered none of these reads yet.
4. The L2 answers A's read of X.0, then B's read of X.0, and holds A's read of
   X.1. A's sector 0 lanes and B's lane return. E1 installs X.0 and is freed.
5. Start a second invalidate-all and wait until ``STATUS.busy`` reads 0.
6. Load C reads a lane in X.0. The bank reads X.0 from a new entry on way W',
   because E0 still holds W. This is the fault.
7. The L2 answers C's read. X.0 is installed in W'.
8. Load D reads a lane in X.1. X.1 is pending and stale in E0, so D takes a new
   entry on W and reads X.1.
9. The L2 answers A's and then D's read of X.1. D's fill installs X.1 in W, so X
   is valid in W and W'.

The bench then loads both sectors of X, stores new data to X.0 and X.1 and loads
them again. Every lane must return the latest data, and an assertion in the bank
that at most one way hits must hold. Any L2 timing that keeps A's read of X.1
back until load D has passed TC reproduces the case.

The specification now has that row. With it, load C goes to way W and both
models pass.

Open points
-----------

* A fill's tag write at TG needs a path from the ``req_entry`` port through the
  entry multiplexer to the tag macro pins in the TG cycle. Its timing is not yet
  budgeted.
* Under the row "pending and stale", a current entry's sector that is pending
  and not stale is marked stale and read again (decision 2). Restricting that
  row to entries that are not superseded would save the read. The models were
  not run with that change.
* A fill pass serves "the lowest-numbered record", and the interface
  description says "in record order". The two agree only if record order means
  record number, which is what the pipeline model does.
