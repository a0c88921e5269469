# Ushuaia-L1D

Ushuaia-L1D is the load/store unit and 128 KB L1 data cache of one shader core,
built in ASAP7 for 1.0 GHz. It takes one half-warp memory instruction per cycle
from the operand collectors, looks its lines up in eight bank partitions and
returns each lane's word. Misses and write-through stores go to the L2 over a
credit link. The top level `ushuaia_l1d` holds the shared logic and eight
copies of one hardened partition, `l1d_bank`, with 96 SRAM macros in all.

![l1d_bank after routing](doc/images/l1d_bank_route.png)

The picture shows the routed partition (run N): the eight data macros in two
rows along the north and south edges, the north row mirrored so that every
macro's read pins lie at the far end of its channel, the four tag macros in a
row across the middle band, the logic between them and the pins on the east
edge.

**Status: not signed off.** The partition is routed and streamed, and its
full `signoff` run on run N ends `SIGNOFF OPEN`: 24 checks pass, among them
DRC, LVS, IR drop, equivalence and the gate-level bench, and slack (setup at
SS misses by 103 ps), clock slew and data slew stay open. The top is
placed but not routable on its floorplan: its global route overflows by
156,398, and it misses its period by 682 ps after placement. The table gives
each figure with the run that made it, and `signoff/pending` lists every
failing sign-off check with its cause.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Load hit latency | at most 12 cycles | 10 cycles | bench `test=workload` (RTL) |
| Coalesced warp load | 32/`LANES` cycles (ratio at most 1.05) | 4.00 cycles at `LANES` = 8 (ratio 1.00) | bench `test=workload` (RTL) |
| Fill bandwidth over a burst | at least 30 bytes per cycle | 32.0 | bench `test=fills` (RTL) |
| Sustained coalesced miss stream | at least 30 bytes per cycle (the project's goal) | 24.1, missed (32.0 at `LANES` = 16) | bench `test=workload` (RTL) |
| Mutants, top | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | `signoff --only mutants` (RTL) |
| Mutants, partition | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | `signoff --only mutants` (RTL) |
| Coverage, top and partition | 90% of lines and branches | 100% and 99.7%; 100% and 100% | `signoff --only coverage` (RTL) |
| Partition cells | about 28,000 | 30,632 synthesized, 27,817 without buffers and ties | `signoff --only size` on the partition's netlist |
| Top cells | about 19,000 | 67,466 synthesized, 60,911 without buffers and ties; the plan's estimate is corrected to about 61,000 | `signoff --only size` on the top's netlist |
| Partition utilization | 54% | 54.0% at the floorplan, 56% routed with the tree and repair | partition run N |
| Top channels | at most 12 um | spine 11.99 um, row channels 11.34 um | top run 20 |
| Placed setup WNS at SS, ideal clocks | no worse than -50 ps | partition +63.3 ps; top -682 ps | partition run N, top run 20 |
| Partition setup and hold, routed | slack at least 0 in both modes at SS, TT and FF | setup -103.4 ps at SS (518 endpoints), +138.8 ps at TT; hold +6.5 ps at FF | `signoff` on partition run N |
| Partition port register skew | at most 50 ps | 26.1 ps at SS | `signoff` on partition run N |
| Clock skew and insertion | at most 100 ps and 600 ps across both levels | partition alone 87.0 ps skew, 320.3 ps mean latency at SS (extracted); across both levels 336.9 ps and 812.0 ps with partition views that have no tree | partition run N, top run 20 |
| Static IR drop, partition | at most 0.8% | VDD 0.32%, VSS 0.27% | `signoff` on partition run N |
| DRC and LVS, partition | no error beyond a stock block's | DRC 0 beyond the stock classes (69 of 342 windows), LVS traced clean; 3 router markers at one macro's pin edge | `signoff` on partition run N |
| Scan shift, partition | every chain shifts | 4 chains, 2,872 flops, longest 718 | own check on partition run N |
| Vt mix | SLVT at most 25% of cells | partition 25.4% (missed), top 6.3% after placement | own check on partition run N; top run R2 |
| Idle power | at most 15% of full load | 3.5% (estimate, placed netlists of an older RTL); partition full load 42.8 mW at TT | `make own-checks CHECKS_STAGE=place`; `signoff` on partition run N |
| Flat timing, top IR drop, DRC and LVS | see the specification | not measured | need a routed top |

The bench, mutant, coverage and size figures come from `signoff run` on the
RTL of this commit. The figures of the flow come from the runs recorded in
`runs/`, and every timing figure rests on the SRAMs' typical-only views and is
an estimate.

## Using the repository

You need the tools of this machine: OpenROAD-flow-scripts in `$FLOW_HOME` with
its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog,
OpenROAD, KLayout, Python 3 with pytest, rumur for the protocol models, and the
`signoff` command, which is the project's sign-off and which the project does
not replace or wrap.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command of this project) |
| `make test` | reference model tests, and the own checks failing on bad inputs |
| `make xcheck` | four-state reset run in Icarus: no control output unknown after reset (`make xcheck-fault` shows it failing on a gate closed in reset) |
| `make bench` | `signoff` lock, design and bench at both levels |
| `make model` | protocol model checks with rumur (about five minutes, not in CI) |
| `make flow-place` | partition synthesis, scan, floorplan, pins, power grid, placement |
| `make flow-check` | the partition's floorplan and scan targets on its placed database |
| `make flow-final` | the partition's clock tree, routing, GDS and views |
| `make top-place` | partition views, then the top's synthesis through placement |
| `make top-final` | the top's clock tree, routing and GDS |
| `make own-checks` | scan shift, flat timing, skew and insertion, idle power and layout figures (`doc/checks.rst`) |
| `make signoff` | both levels to GDS, then `signoff` in full at each level and the own checks |

`make ci` runs the reference model's tests, the four-state reset run, `signoff
run --only lock,design,bench,coverage,mutants` at both levels beside the
partition's flow through placement and its floorplan check, then `signoff run
--early` on the placed partition and on the top's synthesized netlist. It
takes about 30 minutes. Build output goes to `build/`, which you may make a
link to a larger disk.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | the specification: pipeline, select loop, hazard rules, bank operations, link, ring, clocks |
| `doc/interface.rst` | ports, ring registers, resets and the outcome where requests meet |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `doc/floorplan.rst` | the partition and top floorplans and their derivation |
| `doc/checks.rst` | the project's own sign-off checks |
| `doc/models.rst` | the protocol models in Murphi |
| `doc/model.rst` | the Python reference model |
| `runs/` | the table of flow runs and a record of each run that decided something |

## Open items

- The partition misses setup at SS by 103.4 ps on its routed database (run
  N), over 518 endpoints. The worst paths start at the group-select registers,
  which the tree clocks 126 ps after the result flops through the delay chain
  that balances the ungated registers. The sector valid flops (tag compare and
  victim choice) and the miss-status flops miss by up to 62 ps, and `req_*`
  inputs into the fourth tag macro miss their 300 ps budget by up to 17 ps. A tap for those
  registers ahead of the delay chain and a timing ECO on the routed database
  are the next fixes (`runs/l1d_bank_routed.rst`).
- The partition's clock spread is 87 ps at SS (60.9 ps from its mean), against
  the budget of 25 ps around the mean, so the 100 ps across both levels cannot
  be met with this tree. Two group-select clock pins have 139 ps of slew
  against 60 ps.
- The partition's SLVT share is 25.4% of its cells, over the 25% limit, because
  the setup repair after global routing swaps to SLVT first.
- 32 partition pins break the 0.32 ns slew limit at SS, and the four scan
  outputs leave from chain flops without a port buffer.
- The detailed router left 3 markers on one net at a data macro's pin edge.
  Sign-off's routing check and DRC deck read none, since the deck takes the
  macros as their LEF pins, so no check covers that spot.
- The top is not routable on its floorplan. CUGR leaves 156,398 of overflow
  (run 20), about half of it horizontal on M4 and M6 in the row channels,
  where the link queues and the merge's hold slots sit, and the rest in the
  spine and beside it. Narrower supply stacks onto the partitions freed M6
  over them, which took 6% off. Further progress needs an architecture change
  (storage into register-file macros in the strips, the select loop in a
  grown north strip, or the row OR of the merge inside the partitions), which
  needs the plan's review first (`runs/ushuaia_l1d_route.rst`).
- With no routed top, flat timing, skew and insertion across both levels, idle
  power on final netlists, and the top's IR drop, DRC and LVS have not been
  run. Each stands in `signoff/pending`.
- With `LANES` = 8 a coalesced miss stream carries 24.1 bytes per cycle, under
  the project's goal of 30, because each half-warp takes two lookups and the
  four hold-buffer slots of shared fills fill up.
- The top's synthesized size, 60,911 cells without buffers and ties, is over
  the size check's bound of 57,000 that the locked plan of 38,000 cells gives.
  The storage that the specification fixes (17,006 flops) accounts for it.
  The locked planned sizes (56,000 and 38,000) are twice the requirements'
  estimates of 28,000 and 19,000.
- Two mutants survive at the top in control logic: the held instruction's
  clock-gate enable stuck at 1, which only costs power, and the reset term of a
  partition's set enable in bank 3. Three survive at the partition, and no legal
  input makes them visible at its ports.
- The reference model differs from the RTL after a tag parity error in the
  victim choice and the tag rewrite (`doc/model.rst`).
- RTL freeze is not declared: the top's routability calls for an architecture
  change, and the partition's timing may call for RTL changes.
