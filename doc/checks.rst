Own sign-off checks
===================

``signoff`` judges each level on its own. These checks cover what it leaves
out: the scan chains through both levels, timing and the clock tree with the
partitions flat in the top, idle power against full load, and the layout
figures that the requirements set. Each check prints its progress and ends
with one line that gives its figures and limits and then PASS or FAIL. A check
that cannot run, for a missing file, a crash or a report that it cannot read,
fails.

Running the checks
------------------

``make own-checks`` runs every check, goes on past a failure, and lists the
verdicts at the end. It takes about 35 minutes with two jobs. Each check also
has a target of its own.

===========================  =====================================================  ==============================
Target                       What it measures                                       Limit
===========================  =====================================================  ==============================
``make checks-scan``         a pattern shifted through every scan chain             whole chains, 1,000 flops each
``make checks-flat-timing``  setup, hold and the partition port budgets, flat       no negative slack, budgets
``make checks-skew``         clock skew and insertion over both levels              100 ps, 600 ps
``make checks-power``        idle over full-load standard-cell power                15%
``make checks-layout``       Vt mix, utilization, channel widths, routing layers    see the table below
``make checks-faults``       each check on its failing inputs                       every check fails
===========================  =====================================================  ==============================

By default the checks read the routed databases ``final.odb`` of both flows
and the parasitics that ``signoff`` extracted from them. The netlists are
written from the databases into ``build/checks/STAGE/``, where each check
also keeps its logs. These variables change the inputs.

======================  ==========================================  ===================================================
Variable                Meaning                                     Default
======================  ==========================================  ===================================================
``CHECKS_STAGE``        database of the flows to read               ``final``
``CHECKS_BANK_ODB``     the partition's database                    ``build/flow/results/.../base/STAGE.odb``
``CHECKS_TOP_ODB``      the top's database                          ``build/topflow/results/.../base/STAGE.odb``
``CHECKS_BANK_SPEF``    the partition's parasitics                  ``build/signoff/l1d_bank/parasitics/CORNER.spef``
``CHECKS_TOP_SPEF``     the top's parasitics                        ``build/signoff/ushuaia_l1d/parasitics/CORNER.spef``
``CHECKS_JOBS``         sessions and build jobs at a time           ``2``
======================  ==========================================  ===================================================

``CORNER`` in a parasitics file name stands for ``SS``, ``FF`` or ``TT``.

With ``CHECKS_STAGE=place`` the checks run on the placed databases. Wire
parasitics are then estimated from the placement and the clocks are ideal.
The timing, skew and power checks report their figures, but they fail,
because such data cannot sign off the design.

Scan shift
----------

The check simulates the netlists in Icarus Verilog with the kit's own cell
models, reduced to their function, and with the macros as stubs, since no
chain passes through a macro. Each flop's output changes 20 ps after its clock
edge, so that flops behind clock gates still sample the old value. It holds
``test_mode`` and ``scan_en`` at 1, pulses ``clk`` and ``ring_clk``
together, and shifts a random pattern of 200 bits through every chain at
once. A chain passes when the pattern comes out whole after as many cycles as
the chain has flops, inverted when that number is odd, because the ASAP7 scan
flop has only an inverted output. The check runs twice, on the partition alone
and on the top with each copy of the partition's netlist.

==========================  ===========================================================
Item                        Limit
==========================  ===========================================================
every chain                 its pattern comes out whole, at most 1,000 flops
all chains together         hold every scan flop of the netlists, each copy counted
==========================  ===========================================================

Chains 0 to 31 are the partitions' chains, bank *b* chain *c* at port
``4b+c``, chains 32 to 46 are the top's on ``clk``, and chain 47 holds the
ring node's flops on ``ring_clk``. The top takes about ten minutes.

Flat timing
-----------

One OpenSTA session for each mode (``func``, ``shift``) and corner (SS, FF)
reads the top's netlist, links the partition's netlist into each of the eight
copies, reads the top's parasitics and the partition's once for each copy
(``read_spef -path g_bank[b].u_bank``), and then the top's constraints for the
mode. The clock gates' Liberty is read from a copy without the condition on
their rising arc, since OpenSTA passes no rising edge through a gate that
``test_mode`` holds open. Clocks are propagated. Every session reports its
worst setup and hold slack, and the reports of the worst paths are kept under
``build/checks/STAGE/flat/MODE_CORNER/``.

The port budgets are read from the port entries of the partition's sign-off
configuration (``signoff/l1d_bank.toml``), which state the same figures as its
constraints, and each pin is held to the first entry whose name matches it.
The credit answers therefore keep their own 850 ps ahead of the other
acknowledges' 400 ps. The scan ports are not judged here. The budgets are
measured against each copy's own mean register arrival, as the partition's
constraints count them. An input's arrival is read at its first load inside
the partition, and an output's requirement at its driver there, so the short
wire between the pin and that cell counts against the budget.

==================================================  ============================================================
Item                                                Limit
==================================================  ============================================================
setup and hold slack                                at least 0 ps in both modes at both corners
``req_*`` and ``rst_in`` arrival                    at most 300 ps after the mean register arrival, and not before it
``ack_entry_credit`` and ``ack_record_credit``      at most 850 ps of the cycle used by the top, setup margin aside,
                                                    and no later hold requirement than the mean arrival
``rsp_*`` and the other ``ack_*``                   at most 400 ps of the cycle used by the top, setup margin aside,
                                                    and no later hold requirement than the mean arrival
every driver                                        its net has parasitics, across the boundary too
==================================================  ============================================================

Clock skew and insertion
------------------------

The same sessions give the clock's arrival at every register and macro clock
pin of both levels, each taken midway between its early and late latency.
Skew is the spread of those arrivals for each clock, and insertion the
latest of them.

=============  ==============================
Item           Limit
=============  ==============================
skew           at most 100 ps, every clock
insertion      at most 600 ps, every clock
=============  ==============================

Idle power
----------

The check builds the top-level testbench in Verilator under its own top,
``scripts/checks/power_trace.sv``, which starts a trace without changing the
bench. A first run of ``+test=workload`` must pass and gives the windows from
its ``FIGURE`` lines ``load_start_ns``, ``load_end_ns``, ``idle_start_ns``
and ``idle_end_ns``. Two more runs trace one window each into SAIF. The
activity of every register, every clock gate output, every macro output and
every input of the top is then set on the netlists by name, since the
registers keep their RTL names. OpenSTA propagates it through the other
logic and computes the power of each window at the typical corner with the
parasitics.

===============================================  ===========
Item                                             Limit
===============================================  ===========
idle over full-load power of the standard cells  at most 15%
registers found in the trace                     at least 95%
===============================================  ===========

The activity of combinational nets is propagated by OpenSTA, not simulated,
and glitches are not counted. The macros' power is left out of both windows.

Layout figures
--------------

The check reads the databases of both levels in OpenROAD.

=====================  ===============================================================  ====================
Item                   Measured as                                                      Limit
=====================  ===============================================================  ====================
Vt mix                 SLVT cells over all cells, taps, fill and decaps aside, for the  at most 25%
                       partition, the top and both together, eight copies counted
utilization            cells and macros over the core in the partition's floorplan      54% +/- 0.5 points
                       database, which holds the scan netlist
top channels           gaps between partitions, and between partitions and the die      at most 12 um
                       edge
signal routing layers  layers of routed signal wires and pins                           partition M1 to M5,
                                                                                        top M1 to M7
supply layers          layers of supply wires                                           partition M1 to M5,
                                                                                        top up to M9
=====================  ===============================================================  ====================

The partition's utilization in the final database is printed beside it. A
database without routed signal nets fails the layer items.

Failing inputs
--------------

``make checks-faults`` runs each check on the small inputs in
``tests/cases/checks/`` and expects it to fail for the stated reason. These
tests are also part of ``make test``.

==========================  =================================================================
Input                       Fault
==========================  =================================================================
``scan_broken.v``           a tie cell on ``scan_out[0]``, and a chain that skips a flop
``flat_top.v``,             a request wire of 24 buffers and a partition clock 8 buffers late,
``flat_block.v``            so ``req_*`` misses its budget and the skew its limit
``power_*.saif``            a clock gate left open while idle
``layout_bank.def``,        SLVT cells, a signal wire on M6 in the partition, a 20 um spine,
``layout_top.def``          and a signal wire on M9 at the top
==========================  =================================================================

Missing inputs are tested for each check as well. ``scan_good.v`` shows the
scan check passing on whole chains.
