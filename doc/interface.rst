Ushuaia-L1D interface
=====================

This is what you see at the ports and registers of ``ushuaia_l1d`` and of its
partition ``l1d_bank``. It is complete enough to verify the block from. All
signals are active high unless their name ends in ``_n``. Every input and
output of the ``clk`` domain is sampled or launched at the rising edge of
``clk``.

Top-level ports
---------------

West edge: instructions and results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ===========================================================================
Port                   Dir    Meaning
=====================  =====  ===========================================================================
``clk``                in     main clock, 1.0 GHz
``rst_n``              in     main reset, asserted low asynchronously, released synchronously
``in_valid``           in     an instruction is offered
``in_ready``           out    the block takes the instruction at this edge if ``in_valid``
``in_store``           in     1 for a store, 0 for a load
``in_id[5:0]``         in     tag that returns with the instruction's beats, which must differ from the
                              ``in_id`` of every load with lanes still to return
``in_base[43:0]``      in     base byte address
``in_offset[511:0]``   in     lane *i*'s 32-bit unsigned offset in bits ``32i+31:32i``
``in_mask[15:0]``      in     active lanes
``in_data[511:0]``     in     store data, lane *i* in bits ``32i+31:32i``
``out_valid``          out    a result beat is present for one cycle
``out_id[5:0]``        out    ``in_id`` of the instruction that the beat belongs to
``out_mask[15:0]``     out    lanes that this beat returns
``out_data[511:0]``    out    lane *i*'s word in bits ``32i+31:32i``, zero outside ``out_mask``
=====================  =====  ===========================================================================

An instruction transfers at a rising edge of ``clk`` at which both ``in_valid``
and ``in_ready`` are high. ``in_ready`` comes straight from a flop and does not
depend on ``in_valid``. The core may hold ``in_valid`` high with changing
contents while ``in_ready`` is low.

Lane *i*'s address is ``in_base + in_offset[32i+31:32i]`` in 44 bits, with bits
1:0 ignored. A load returns the 32-bit word at that address. A store writes
``in_data[32i+31:32i]`` there.

Results have no back-pressure. Stores return nothing. A load returns each active
lane exactly once, in one or more beats, and it is complete when the
``out_mask`` of its beats add up to its ``in_mask``. ``out_mask`` is never zero
while ``out_valid`` is high. ``out_mask`` and ``out_data`` are zero while
``out_valid`` is low.

The load hit latency is counted from the edge that accepts the instruction to
the first edge at which you can sample the last lane of a lone coalesced
half-warp load hit. Such a load returns one beat for each lane group
(``LANES`` lanes) in consecutive cycles, without contention.

=========  =================  ==================  ============
``LANES``  Beats of the load  First beat sampled  Last lane
=========  =================  ==================  ============
8          2                  11 cycles           12 cycles
16         1                  11 cycles           11 cycles
=========  =================  ==================  ============

The build uses ``LANES`` = 8, so the load hit latency is 12 cycles, the
limit.

East edge: L2 link
~~~~~~~~~~~~~~~~~~

==========================  =====  ===========================================================
Port                        Dir    Meaning
==========================  =====  ===========================================================
``l2_req_valid``            out    a request is sent at this edge and takes one credit
``l2_req_write``            out    1 for a write-through, 0 for a sector read
``l2_req_addr[43:5]``       out    sector address
``l2_req_source[4:0]``      out    ``{bank, entry}`` of a read; the bank and 0 for a write
``l2_req_data[255:0]``      out    write data, word *w* in bits ``32w+31:32w``; zero for a read
``l2_req_mask[7:0]``        out    words written; zero for a read
``l2_req_credit``           in     one request credit returns at each edge at which this is high
``l2_fill_valid``           in     a fill arrives at this edge
``l2_fill_source[4:0]``     in     ``l2_req_source`` of the read that it answers
``l2_fill_sector[1:0]``     in     sector of the line that it carries
``l2_fill_data[255:0]``     in     the sector's data
``l2_fill_credit``          out    one fill credit returns to the L2 at each edge at which this is high
==========================  =====  ===========================================================

After reset the block holds 16 request credits and the L2 holds 19 fill
credits. ``l2_req_valid`` is never high without a credit, and the L2 must never
send a fill without one. The L2 must answer the requests of one sector in the
order in which they arrive, and may send a fill no earlier than the cycle after
it samples the credit for it. Each read gets exactly one fill. The L2 answers no
write. Requests of one sector leave in program order; requests of different
sectors may leave in any order.

North edge: ring, scan and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  =====  ===========================================================
Port                       Dir    Meaning
=========================  =====  ===========================================================
``ring_clk``               in     ring clock, 200 MHz, asynchronous to ``clk``
``ring_rst_n``             in     ring reset, asserted low asynchronously
``ring_in_valid``          in     a ring word arrives
``ring_in_data[31:0]``     in     the ring word
``ring_out_valid``         out    a ring word leaves
``ring_out_data[31:0]``    out    the ring word
``test_mode``              in     0 in functional use; 1 opens every clock gate and bypasses the reset synchronizers
``scan_en``                in     0 in functional use; 1 shifts the scan chains
``scan_in[61:0]``          in     chain inputs: 0 to 31 the partitions' (bank *b*, chain *c* at ``4b+c``), 32 to 60 the top's
                                  ``clk`` chains, 61 the ring node's ``ring_clk`` chain
``scan_out[61:0]``         out    chain outputs, numbered as ``scan_in``
=========================  =====  ===========================================================

In functional use tie ``test_mode`` and ``scan_en`` low.

Configuration ring
------------------

Every node of the ring forwards each valid word one ``ring_clk`` cycle later.
A word has these fields.

=======  ==========  ===================================================================
Bits     Field       Meaning
=======  ==========  ===================================================================
31:26    ``hop``     nodes still to pass before the addressed one
25       ``write``   1 write, 0 read
24       ``done``    set by the node that served the word
23:16    ``reg``     register address
15:0     ``data``    write data, or read data once ``done``
=======  ==========  ===================================================================

A word with ``done`` set passes unchanged. A word with ``hop`` above zero passes
with ``hop`` one less. A word with ``hop`` zero and ``done`` clear is served
here: a write updates the register, a read replaces ``data`` with the register's
value, and the word leaves with ``done`` set. A word to an unknown register
leaves with ``done`` set and, for a read, ``data`` zero.

======  ==========  =========  ====================================================================
Reg     Name        Reset      Fields
======  ==========  =========  ====================================================================
0x00    ``ID``      0x4C31     read only
0x01    ``CTRL``    0x0001     bit 0 ``parity_en``: count tag parity errors in ``STATUS``
0x02    ``CMD``     0x0000     write bit 0 = 1 to start invalidate-all, a write with bit 0 clear does
                               nothing; reads 0
0x03    ``STATUS``  0x0000     read only; bit 0 ``busy``, bit 1 ``pending``, bits 15:8 parity error
                               count
======  ==========  =========  ====================================================================

Bits that the table does not list read 0 and ignore writes.

``STATUS.busy`` is 1 from the cycle after a write of ``CMD`` with bit 0 set
until its invalidate has been issued to every bank and the handshake has
closed. Every load accepted on the west edge after you read ``busy`` as 0
misses on every line that was valid when the command was written. Such a write
while ``busy`` is 1 sets ``pending``, and the second invalidate starts when the
first completes.
Loads accepted while ``busy`` is 1 may hit on old lines. The parity error count
saturates at 255 and clears at the main reset. It reaches the ring node within
about eight ``ring_clk`` cycles of the error.

Resets
------

=======================  ===================================================================================
Event                    Behaviour
=======================  ===================================================================================
``rst_n`` low            ``in_ready``, ``out_valid``, ``l2_req_valid`` and ``l2_fill_credit`` come from registers
                         that clear at the second ``clk`` edge after the fall and stay low. An instruction
                         taken at the first or second edge is lost with the reset. Lines, entries, records,
                         queues and credits are lost. The L2 drops every request and fill credit that it
                         samples from the fall on, since it is reset with the block.
``rst_n`` released       ``in_ready`` rises at the fourth ``clk`` edge after the release, and the first
                         instruction is taken at the fifth. Request credits are 16, and the L2 holds 19
                         fill credits. ``l2_fill_credit`` and ``l2_req_valid`` stay low until the
                         fourth edge.
``ring_rst_n`` low       from the first ``ring_clk`` edge after the fall the ring node drops every word;
                         ``CTRL`` returns to its default; no command starts
``ring_rst_n`` released  the node drops the words at the first two ``ring_clk`` edges after the release and
                         takes them from the third
main reset alone         the ring registers keep their values; a command already requested completes after
                         the main side leaves reset
ring reset alone         the cache keeps its lines; an invalidate already issued to the banks completes, and
                         ``busy`` may read 1 until its handshake closes. A command that has not yet been
                         issued to the banks may be dropped, so write ``CMD`` again after a ring reset.
=======================  ===================================================================================

Outcomes where requests meet
----------------------------

Order is the order of acceptance on the west edge. A load sees every store
accepted before it and no store accepted after it, for words of this block.
Another core's write reaches this block only through an invalidate.

===========================================================  ======================================================================
Case                                                         Outcome
===========================================================  ======================================================================
two lanes of one load on one word                            both return the same word
two lanes of one store on one word                           the higher lane's data is written
load after store, same word                                  the load returns the store's data, hit or miss
store after load, same word                                  the load returns the data from before the store
store to a sector whose fill is pending                      the pending fill feeds the older loads and is not installed; the next
                                                             load of the sector misses and reads the stored data from the L2
store to a valid sector                                      the sector is updated and the store written through
store to an absent sector                                    written through only; nothing is allocated
load of a line with sectors valid and pending                valid lanes return in the lookup's beat, the others when the fill
                                                             arrives
load of a sector pending in a stale entry                    a second entry on the same line reads every needed sector again
fill of a stale sector                                       returns its records' lanes, and installs nothing
two records on one sector                                    one fill pass each, in record order, from the same fill
invalidate while a sector is pending                         the fill is not installed, and a later load reads the L2 again
entry or record credits of a bank at zero                    lookups to that bank wait at SEL; other pairs of the instruction go on
request credits at zero                                      requests wait in the queue; lookups continue while the queue has room
request queue or store data buffer full                      the instruction waits at SEL; ``in_ready`` falls when LM backs up
fill queue full                                              cannot happen: the L2 holds no credit
fill and lookup beats in one cycle                           the lookup beat goes out; the fill beat follows within the hold buffer
fill and a lookup into the same bank pair                    the fill issues; the lookup waits at SEL for a cycle without a fill
                                                             in that pair, and other pairs of the instruction go on. When the
                                                             load needs only the other bank of the fill's pair, the lookup may go
                                                             first, and the fill comes back 6 cycles later with priority
store into a bank whose fill SEL declined                    the store waits at SEL until a fill to that bank issues
first cycle after either reset                               accepted and served as in any other cycle
===========================================================  ======================================================================

Partition ports
---------------

All partition signals are on M4 along one edge, east in the partition's own
view and facing west as placed MY, with ``clk`` at its middle. ``req_*`` are sampled at the partition's edge TG.
``rsp_*`` and ``ack_*`` come from registers and are valid for one cycle.

=========================  =====  ==============================================================
Port                       Dir    Meaning
=========================  =====  ==============================================================
``clk``                    in     main clock, through the partition's root clock gate
``rst_in``                 in     synchronous reset, retimed by one flop inside
``req_valid``              in     an operation arrives
``req_op[1:0]``            in     0 load lookup, 1 store, 2 fill, 3 invalidate-all
``req_id[5:0]``            in     load: ``in_id``
``req_set[4:0]``           in     load, store: set
``req_tag[28:0]``          in     load, store: tag
``req_sectors[3:0]``       in     load: sectors that the served lanes need
``req_lanes[15:0]``        in     load: served lanes, all within one lane group
``req_words[79:0]``        in     load: lane *i*'s ``{sector, word}`` in bits ``5i+4:5i``
``req_entry[1:0]``         in     fill: entry
``req_sector[1:0]``        in     store, fill: sector
``req_wdata[255:0]``       in     store: sector-aligned data; fill: the sector's data
``req_wmask[7:0]``         in     store: words written
``rsp_valid``              out    a beat, one cycle after the operation's DA edge
``rsp_id[5:0]``            out    ``in_id`` of the beat
``rsp_mask[15:0]``         out    lanes in the beat, all within one lane group
``rsp_data[511:0]``        out    lane words, zero outside ``rsp_mask``; all zero without a beat
``ack_entry_credit``       out    one entry credit returns
``ack_record_credit``      out    one record credit returns
``ack_fill_more``          out    the fill must be issued again
``ack_miss_valid``         out    a miss descriptor: reads to make
``ack_miss_entry[1:0]``    out    entry that the reads fill
``ack_miss_tag[28:0]``     out    tag of the line
``ack_miss_set[4:0]``      out    set of the line
``ack_miss_sectors[3:0]``  out    sectors to read
``ack_parity_error``       out    a tag parity error was found
``test_mode``              in     opens the root clock gate
``scan_en``                in     shifts the partition's chains
``scan_in[3:0]``           in     chain inputs
``scan_out[3:0]``          out    chain outputs
=========================  =====  ==============================================================

An operation that SEL issues at edge *s* reaches the ``req_*`` ports from the
port registers at edge *s*\ +1 and is sampled at TG, edge *s*\ +2. Its
``ack_*`` pulses are high between edges *s*\ +3 and *s*\ +4, and its ``rsp_*``
beat between edges *s*\ +5 and *s*\ +6.

A beat holds the lanes of one lane group only, lanes ``g*LANES`` to
``g*LANES+LANES-1`` of group *g*, and its ``rsp_data`` is zero outside
``rsp_mask``. The top keeps only the beat's group of words, so it relies on
both rules. It asserts them at every bank's ``rsp_*`` port in simulation and
stops with an error naming the bank when a beat breaks either. A credit returned on
``ack_entry_credit`` or ``ack_record_credit`` counts in the SEL decision that
loads the issue registers at edge *s*\ +4.
