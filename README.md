# Ushuaia-L1D

Ushuaia-L1D is the load/store unit and 128 KB L1 data cache of one shader core,
built in ASAP7 for 1.0 GHz. It takes one half-warp memory instruction per cycle
from the operand collectors, looks its lines up in eight bank partitions and
returns each lane's word. Misses and write-through stores go to the L2 over a
credit link. The top level `ushuaia_l1d` holds the shared logic and eight
copies of one hardened partition, `l1d_bank`, with 96 SRAM macros in all.

![l1d_bank after placement](doc/images/l1d_bank_place.png)

The picture shows the partition after global and detailed placement: the eight
data macros in two rows, the tag macros beside the request pins on the east
edge, and the logic between them.

**Status: not signed off.** Both levels are synthesized and placed at full size
on their designed floorplans. Clock trees, routing, GDS and the sign-off runs
of the layout are still to come, and the top's select loop misses its period.
The table gives each figure with the run that made it.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Load hit latency | at most 12 cycles | 9 cycles | bench `test=workload` (RTL) |
| Coalesced warp load | 32/`LANES` cycles (ratio at most 1.05) | 2.00 cycles at `LANES` = 16 | bench `test=workload` (RTL) |
| Fill bandwidth over a burst | at least 30 bytes per cycle | 32.0 | bench `test=workload` (RTL) |
| Sustained coalesced miss stream | at least 30 bytes per cycle | 32.0 | bench `test=workload` (RTL) |
| Partition cells | about 28,000 | 29,731 synthesized (25,472 without buffers) | partition run C |
| Top cells | about 19,000 | 61,067 synthesized (55,273 without buffers); the plan's estimate is corrected to 61,000 | top run 5 |
| Partition utilization | 54% | 54.0% at the floorplan, 55.8% after placement | partition run C |
| Top channels | at most 12 um | 11.99 um spine, 9.99 um strips, 5.94 um rows | top run 5 |
| Placed setup WNS at SS, ideal clocks | no worse than -50 ps | partition +5.8 ps; top -742 ps (store data build; select loop -373 ps) | partition run C, top run 5 |
| Vt mix | SLVT at most 25% of cells | partition 7.6% after placement | partition run C |
| Clock skew and insertion, idle power, IR drop, flat timing | see the specification | not measured yet | need clock trees and routing |

The bench figures come from `signoff run signoff/l1d_bank.toml --only bench`
on the RTL of this commit. Figures of the flow come from the runs recorded in
`runs/`.

## Using the repository

You need the tools of this machine: OpenROAD-flow-scripts in `$FLOW_HOME` with
its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog,
OpenROAD, KLayout, Python 3 with pytest, rumur for the protocol models, and the
`signoff` command, which is the project's sign-off and which the project does
not replace or wrap.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command of this project) |
| `make test` | reference model tests |
| `make xcheck` | four-state reset run in Icarus: no control output unknown after reset (`make xcheck-fault` shows it failing on a gate closed in reset) |
| `make bench` | `signoff` lock, design and bench at both levels |
| `make model` | protocol model checks with rumur (about five minutes, not in CI) |
| `make flow-place` | partition synthesis, scan, floorplan, pins, power grid, placement |
| `make flow-check` | the partition's floorplan and scan targets on its placed database |
| `make top-place` | partition views, then the top's synthesis through placement |

`make ci` runs the reference model's tests, the four-state reset run, `signoff run --only
lock,design,bench,coverage,mutants` at both levels beside the partition's flow through
placement and its floorplan check, then `signoff run --early` on the placed
partition and on the top's synthesized netlist. It takes about 40 minutes.
Build output goes to `build/`, which you may make a link to a larger disk.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | the specification: pipeline, select loop, hazard rules, bank operations, link, ring, clocks |
| `doc/interface.rst` | ports, ring registers, resets and the outcome where requests meet |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `doc/floorplan.rst` | the partition and top floorplans and their derivation |
| `doc/models.rst` | the protocol models in Murphi |
| `doc/model.rst` | the Python reference model |
| `runs/` | the table of flow runs and a record of each run that decided something |

## Open items

- The top misses 1 ns by up to 742 ps after placement, on the store data
  build, the credit counters, the select loop and the held instruction's
  select. `runs/ushuaia_l1d_placement.rst` lists the RTL changes planned.
- The top's global route estimate overflows by 1.8 million, where the
  partitions' buses meet the 12 um spine.
- The partition's global route overflows (55,152 after five rounds, M2 at 69%)
  at the channel mouths between facing data macros, so it is not ready for
  detailed routing. Its worst placed path was the read-modify-write bus, and
  its setup slack rests on a repair at the end of placement.
- Clock trees, routing, GDS, gate-level simulation, equivalence, flat timing
  across both levels, idle power, IR drop and the scan shift simulation have
  not been run.
- Tag parity errors cannot be injected at the ports, so the bench does not test
  `ack_parity_error`, the error count in `STATUS` or the tag rewrite after an
  error.
- The locked planned sizes (56,000 cells for the partition, 38,000 for the top)
  are twice the requirements' estimates of 28,000 and 19,000. The synthesized
  top, at 55,273 cells without buffers, is within the size check's bound of
  57,000 with little room.
