Model checks of the miss protocol
=================================

The two protocol models were run with rumur v2025.02.02 from the Debian
package, each verifier compiled with ``cc -O2 -mcx16`` and run on four threads.
Both were first written from the decision table as it then stood, without the
row "the line has only superseded entries". Both found the fault that this row
fixes, described below. The specification now has the row, and it also moved
the entry into the request queue from edge 7 to edge 8. The models follow both
changes, both pass, and each of seven seeded faults is caught.

Final runs
----------

``model/protocol/run.sh`` printed:

.. code-block:: text

   [l1d_messages] no error found, 8422448 states, 51495286 rules fired in 166s.
   [l1d_messages] PASS
   [l1d_pipeline] no error found, 5748397 states, 25339139 rules fired in 99s.
   [l1d_pipeline] PASS
   MODELS PASS: 2 of 2

The state counts were the same in every run of the final models. The times
ranged from 146 s to 187 s for the message model and from 99 s to 106 s for the
pipeline model, depending on the other work on the machine. The whole script
takes about five minutes, compilation included.

Counterexample: a line on two ways
----------------------------------

Without the row, the message model failed after 2 s and the pipeline model
after 17 s, both with:

.. code-block:: text

   The following is the error trace for the error:

           invariant "a line keeps one way" failed

The pipeline trace, with SEL edges numbered from the first issue:

.. code-block:: text

   Rule "clock with load", l: 0, mask_code: 3 fired.      edge 1, load A of X.0 and X.1
   Rule "clock with invalidate" fired.                    edge 2
   Rule "clock with load", l: 0, mask_code: 1 fired.      edge 3, load B of X.0
   ...
   Rule "l2 answer", i: 0, s: 0 fired.                    A's read of X.0
   Rule "l2 answer", i: 1, s: 0 fired.                    B's read of X.0
   ...
   Rule "clock with invalidate" fired.
   Rule "clock with load", l: 0, mask_code: 1 fired.      load C of X.0
   Rule "clock" fired.
   Rule "clock" fired.                                    C at TC
   entries[entry_t_0].way:way_t_0
   entries[entry_t_1].way:way_t_1

Load A opens entry E0 on way W. After the invalidate, load B finds X.0 pending
and stale, opens E1 on W and supersedes E0. The L2 answers both reads of X.0 and
holds A's read of X.1. E1's fill installs X.0 and frees E1. After the second
invalidate, load C needs X.0. E0 is superseded and does not hold X.0, the line
has no other entry, and no way holds X, so the row "line absent" applies. Its
victim must be a way that no entry holds, which is W', while E0 still holds W.

To see the effect, that invariant was removed from a copy and the victim rule
was given a fallback for the case in which every free way holds valid sectors.
The copy then failed after 75 s with ``invariant "a line is resident in one way"
failed``: a load of X.1 found X.1 pending and stale in E0, opened an entry on W,
and its fill made X valid in W while X.0 was valid in W'. A lookup of X then hits
two ways. The protocol models document (section Finding) gives the case step
by step at the block's ports, and the first case of the bench run ``test=stale``
drives that sequence.

The fix makes a line whose entries are all superseded take its new entry on
their way, with reads for every needed sector that is not valid. The rows "line
resident" and "line absent" then apply only to a line with no entry. This is the
row "the line has only superseded entries" that the specification now has, and
both models carry it.

================================================  ==========  =======  =============================================
Run                                               States      Time     Verifier's result
================================================  ==========  =======  =============================================
messages, without the row                            147,753      2 s  invariant "a line keeps one way" failed
pipeline, without the row                          1,166,575     17 s  invariant "a line keeps one way" failed
pipeline, without the row or that invariant        4,574,283     75 s  invariant "a line is resident in one way"
                                                                       failed
messages, fixed                                    8,422,448    166 s  No error found
pipeline, fixed, queue entry at edge 7             5,374,417    100 s  No error found
pipeline, fixed, queue entry at edge 8             5,748,397     99 s  No error found
================================================  ==========  =======  =============================================

Request queue entry at edge 8
-----------------------------

The pipeline model first pushed a descriptor into the request queue at edge 7,
where the top captures ``ack_*``. The specification now enters it at edge 8 from
those capture registers. The model gained a capture register for the descriptor,
which holds its queue room for one more cycle and counts as a read or
write-through that has not reached the L2. The state count rose from 5,374,417 to
5,748,397, with no error.

Cutting the models down
-----------------------

The first message model kept data values for every sector, had two request
credits and no symmetry. It was stopped after 600 s:

.. code-block:: text

   thread 1: 60020000 states explored in 596s, with 67321182 rules fired and 8803153 states in the queue.

Keeping values for one sector and one request credit left it past 300 s. A
version with single-sector loads finished its search at 51.7 million states
after 675 s, but rumur's liveness pass then proved about 4,000 states a second
with 51 million left, and was stopped:

.. code-block:: text

   trying to prove remaining liveness constraints...
            51738575 constraints remaining
            4008 further liveness constraints proved in 1s, with 51355337 remaining

The final message model declares ways, entries, records and fill slots as
scalarsets, so that rumur folds states that differ only in their numbering, and
replaces the liveness property by the drain invariant and the work count. It
loads both sectors again.

The first pipeline model held the instruction at SEL until it could issue. It
was stopped at 300 s with 27.9 million states. A queue of three descriptors,
which would never stall a hit stream, was stopped at 600 s with 31.8 million.
The final model chooses the instruction in the cycle that it issues and keeps a
queue of two.

==============================================================  ===============  ========  ========
Version                                                         States           Time      Outcome
==============================================================  ===============  ========  ========
messages, all sectors tracked, two request credits              over 60,020,000  600 s     stopped
messages, one sector tracked, single-sector loads, liveness     51,738,575       900 s     stopped
messages, final                                                 8,422,448        166 s     pass
pipeline, instruction held at SEL                               over 27,900,000  300 s     stopped
pipeline, queue of three descriptors                            over 31,800,000  600 s     stopped
pipeline, final                                                 5,748,397        99 s      pass
==============================================================  ===============  ========  ========

Faults in the models
--------------------

Two early pipeline traces were faults of the model, not of the specification.
``invariant "request queue never overflows" failed`` after 423 states, because
SEL read the queue room after the acknowledgement of the same cycle had left
the reserved count. SEL now decides from its registers at the start of the
cycle. ``invariant "every record is freed" failed`` after 303,060 states,
because the fill choice marked both ready slots as in flight and issued only
one. It now marks the slot that it issues.

Seeded faults
-------------

``model/protocol/run.sh --faults`` removes one rule from a copy of a model and
requires the named check to fail. Its run:

.. code-block:: text

   [messages_store_stale] Assertion failed: load returned a value that program order does not allow, 10171 states, 24596 rules fired in 0s.
   [messages_invalidate_stale] Assertion failed: load returned a value that program order does not allow, 33653 states, 97929 rules fired in 0s.
   [messages_spec_table] invariant "a line keeps one way" failed, 170710 states, 562461 rules fired in 2s.
   [pipeline_store_gap] Assertion failed: data macro read and written at one edge, 158287 states, 385768 rules fired in 2s.
   [pipeline_merge_credit] invariant "entry credits are conserved" failed, 293 states, 317 rules fired in 0s.
   [pipeline_l2_order] Assertion failed: lane returned a value that program order does not allow, 540747 states, 1609495 rules fired in 7s.
   [pipeline_spec_table] invariant "a line keeps one way" failed, 2116939 states, 7802544 rules fired in 34s.
   FAULTS CAUGHT: 7 of 7

Without the store's stale marking, a load that merges into an entry after a
store receives the fill's older value. Without the invalidate's stale marking,
the same happens after a write by another core. Without the store gap, the load
in the next cycle reads the data macro in the edge in which the store's
read-modify-write writes it. Without the entry credit for a merge, the credits
at SEL fall below the free entries after two loads of one line. An L2 that
answers out of order lets a write-through overtake an older read.

Not checked
-----------

These were not run: more than one bank (and so the hold buffer and its drain
cycle), tag parity errors, the victim pointer, values on more than one sector, a
third load or store between SEL and the queue, and full-sector stores at DA. The
restriction of the row "pending and stale" to entries that are not superseded,
which would save a read, was not tried. The state counts of failing runs change
from run to run, up to a factor of two, because the search runs on four threads
and stops at the first error that any thread finds.
