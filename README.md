# Ushuaia-L1D

Ushuaia-L1D is the load/store unit and 128 KB L1 data cache of one shader core,
built in ASAP7 for 1.0 GHz. It takes one half-warp memory instruction per cycle
from the operand collectors, looks its lines up in eight bank partitions and
returns each lane's word. Misses and write-through stores go to the L2 over a
credit link. The top level `ushuaia_l1d` holds the shared logic and eight
copies of one hardened partition, `l1d_bank`, with 96 SRAM macros in all.

![l1d_bank after placement](doc/images/l1d_bank_place.png)

The picture shows the partition after placement (run J): the eight data macros
in two rows along the north and south edges, the north row mirrored so that
every macro's read pins lie at the far end of its channel, the four tag macros
in a row across the middle band, and the logic between them.

**Status: not signed off.** Both levels are synthesized and placed at full size
on their designed floorplans, with `LANES` = 8. The partition has a clock tree
and a global route with 25 edges of overflow, but no detailed route at this
commit. The top's global route overflows by 177,302 in its spine, and the top
misses its period by 695 ps after placement. No level has a GDS. The table
gives each figure with the run that made it, and `signoff/pending` lists every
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
| Partition utilization | 54% | 54.0% at the floorplan, 55.2% after placement | partition run J |
| Top channels | at most 12 um | spine 11.99 um, row channels 11.88 um | top run 18 |
| Placed setup WNS at SS, ideal clocks | no worse than -50 ps | partition +25.7 ps (+14.1 ps after its tree, -86.0 ps at global route); top -695 ps, TNS -487 ns | partition run J, top run 18 |
| Clock skew and insertion | at most 100 ps and 600 ps | partition alone 50.9 ps skew, 346.3 ps mean latency at SS with global-route wires; across both levels 278.8 ps and 726.1 ps with partition views that have no tree | partition run J, top run 18 |
| Vt mix | SLVT at most 25% of cells | partition 7.6%, top 6.3% after placement | own check on partition run C; top run R2 |
| Idle power | at most 15% of full load | 3.5% (estimate, placed netlists of an older RTL) | `make own-checks CHECKS_STAGE=place` |
| Flat timing, IR drop, DRC, LVS | see the specification | not measured | need routed databases |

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
| `make flow-final` | the partition's clock tree, routing, GDS and views (not yet run through detailed routing) |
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

- The partition is not routed at this commit. Run J's global route leaves 25
  edges of overflow, and its detailed route stopped at a tag macro's clock pin
  (`DRT-0255`). No M4 track crossed that pin, nor any pin of the south row's
  data macros. The floorplan now moves every macro by whole rows until its
  pins lie on tracks, and the tree keeps the macros' clock buffers off the
  macros; that run (L) had not reached detailed routing at this commit.
  `runs/l1d_bank_route.rst` gives runs F to L.
- The partition's read path misses by 86 ps with global-route wires. It runs
  from a sector's group select or a macro in the west pair across the band to
  the result flops at the pin edge. After the tree the worst such path started
  at a group-select register whose clock arrived 66 ps after the result flops'.
- The top is not routable on its floorplan. Its global route (CUGR) leaves
  177,302 of overflow, vertical in the 12 um spine, where the request and
  result buses of all eight partitions meet SEL and the merge. Widening the
  outer strips did not move the logic out of the spine. The top misses 1 ns by
  695 ps after placement, and its tree gives 278.8 ps of skew and 726.1 ps of
  insertion. `runs/ushuaia_l1d_route.rst` gives runs 9 to 18.
- No level has GDS, SPEF or routed views, so the layout checks of `signoff`,
  flat timing across both levels, skew and insertion across both levels, IR
  drop, DRC and LVS have not been run on a layout. Each stands in
  `signoff/pending`.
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
- RTL freeze is not declared: the top's timing and the partition's read path
  still call for changes.
