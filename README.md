# Ushuaia-L1D

Ushuaia-L1D is the load/store unit and 128 KB L1 data cache of one shader core,
built in ASAP7 for 1.0 GHz. It takes one half-warp memory instruction per cycle
from the operand collectors, looks its lines up in eight bank partitions and
returns each lane's word. Misses and write-through stores go to the L2 over a
credit link. The top level `ushuaia_l1d` holds the shared logic and eight
copies of one hardened partition, `l1d_bank`, with 96 SRAM macros in all.

![l1d_bank after routing](doc/images/l1d_bank_route.png)

The picture shows the routed partition (run X): the eight data macros in two
rows along the north and south edges, the north row mirrored so that every
macro's read pins lie at the far end of its channel, the four tag macros in a
row across the middle band, the logic between them and the pins on the east
edge.

**Status: not signed off.** The partition `l1d_bank` is signed off:
`signoff run signoff/l1d_bank.toml` gives SIGNOFF PASS on partition run X
(27 checks, LVS and DRC clean, setup +1.4 ps at SS and hold +9.7 ps at FF in
sign-off's extraction, a clock mean of 254.6 ps at SS with every register
within 19.0 ps of it), and its views are rebuilt from that database. The
whole block is not signed off, since the top is not routed. The top folds each bank's beat to its
lane group on a 517.914 x 856.170 um die with a 110 um west region and a
30 um east strip for the L2 link,
places each row's port, fill copy and capture registers by script at the
heights of the partition pins that they serve, and gives the store's word
crossbar a fence of its own beside SEL's entries. After a capped setup
repair its placement misses the period by 285.2 ps on east `req_*`
paths (top run 65), and the global route of the placement overflows by
8,947 (27,701 in run 62 with the link in a 15 um strip), all of it in the
west region and worst at the merge slices' east edge
(`doc/images/ushuaia_l1d_place.png`), so the top has no
detailed route yet.
A clock tree built on run 62's
placement outside that gate gives 306.8 ps of skew and 888.4 ps of insertion
at SS across both levels. The table gives each figure with
the run that made it, and `signoff/pending` lists every failing sign-off
check with its cause.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Load hit latency | at most 12 cycles | 12 cycles to the last lane of a lone coalesced half-warp hit, 11 to the first beat | bench `test=workload` (RTL) |
| Coalesced warp load | 32/`LANES` cycles (ratio at most 1.05) | 4.00 cycles at `LANES` = 8 (ratio 1.00) | bench `test=workload` (RTL) |
| Fill bandwidth over a burst | at least 30 bytes per cycle | 32.0 | bench `test=fills` (RTL) |
| Sustained coalesced miss stream | at least 30 bytes per cycle | 32.0 in bank order; 31.69 over consecutive lines; both with an L2 that returns a read's fill within 10 cycles (the bench's L2 takes 4) | bench `test=workload` and `test=loads` (RTL) |
| Warp loads into one line (credit loop) | 32/`LANES` cycles a warp | 4.00 | bench `test=rates` (RTL) |
| Mutants, top | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | `signoff --only mutants` (RTL) |
| Mutants, partition | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | `signoff --only mutants` (RTL) |
| Coverage, top and partition | 90% of lines and branches | 100% and 99.78%; 100% and 100% | `signoff --only coverage` (RTL) |
| Partition cells | about 28,000 | 30,632 synthesized, 27,817 without buffers and ties | `signoff --only size` on the partition's netlist |
| Top cells | about 90,000 synthesized (the plan's corrected size) | 89,985 synthesized with the 8 partitions and the routed partition's views (90,105 and 26,758 flops with its placed views), 111,019 standard cells placed | `make top-synth` on this commit's RTL (top runs 58, 65 and 49) |
| Partition utilization | 54% | 54.0% at the floorplan (run O), 57% routed with the tree and repair (run X) | partition runs O and X |
| Top channels | at most 12 um | spine 11.99 um, row channels 11.34 um; west region 110.00 um, east strip 30.02 um, south strip 129.60 um (margins, not channels); aspect 1.653 | top run 65 (`make top-check-place`) |
| Placed setup WNS at SS, ideal clocks | no worse than -50 ps | partition +63.3 ps; top -285.2 ps, TNS -1.5 ns, 96 endpoints (run 65, after a capped repair), capture to MG west and east +31.7 and +17.2 ps, PT lookups +260.0 and +271.1 ps, select loop +139.7 ps, credit answers +113.4 and +13.8 ps, link in -9.3 ps; on the global route of run 65's placement (overflow 8,947) WNS -1,306.4 ps, capture to MG +16.1 and +10.2 ps, credit answers +105.7 and -494.2 ps, PT lookups +172.7 and +221.5 ps, fill head to landing +332.2 ps, link in and out +15.1 and +205.4 ps (every crossing's goal +100 ps) | partition run O, top run 65 |
| Partition setup and hold, routed | slack at least 0 in both modes at SS, TT and FF | run X: setup +1.4 ps at SS, +191.8 ps at TT, +282.9 ps at FF; hold +32.4 ps at SS, +18.2 ps at TT, +9.7 ps at FF; `shift` setup +6.75 ns at SS; credit outputs +9.9 ps at SS | `signoff` on partition run X (SIGNOFF PASS) |
| Partition port register skew | at most 50 ps | 14.9 ps at SS, 13.1 ps at TT, 12.6 ps at FF | `signoff` on partition run X |
| Clock skew and insertion | at most 100 ps and 600 ps across both levels | partition alone: mean 254.6 ps at SS with every register within 19.0 ps of it and the latest at 271.6 ps (FF 164.6, 16.3 and 178.7 ps), and `signoff`'s clock check passes (clock slew 32.9 ps at TT against 60 ps); across both levels 306.8 ps of skew and 888.4 ps of insertion at SS with a top tree on run 62's placement, which does not route (partition pins at 419.5 to 452.9 ps, top registers at 601.9 to 888.4 ps) | final stage and `signoff` on partition run X; clock stage on top run 67 |
| Static IR drop, partition | at most 0.8% | VDD 0.318%, VSS 0.273% | `signoff` on partition run X |
| DRC and LVS, partition | no error beyond a stock block's | DRC 0 beyond the 12 stock rule classes (69 of 342 windows); LVS 0 shorts and 0 of 38,453 nets open (metal and vias traced to the cells' pins; the kit has no LVS deck) | `signoff` on partition run X |
| Scan shift, partition | every chain shifts | 4 chains, 2,872 flops, longest 718 | own check on partition run O |
| Vt mix | SLVT at most 25% of cells | partition 24.00% of 36,041 cells; top 8.9% of 111,019 cells after placement | ECO stage of partition run X; top run 65 |
| Idle power | at most 15% of full load | 3.5% (estimate, placed netlists of an older RTL); partition full load 43.2 mW at TT | `make own-checks CHECKS_STAGE=place`; `signoff` on partition run X |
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
| `make flow-final` | the partition's clock tree, routing, timing ECO, GDS and views |
| `make top-place` | partition views, then the top's synthesis through placement |
| `make top-final` | the top's clock tree, routing and GDS |
| `make views` | hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode) into `build/views`, see `doc/integration.rst` |
| `make own-checks` | scan shift, flat timing, skew and insertion, idle power and layout figures (`doc/checks.rst`) |
| `make signoff` | both levels to GDS, then `signoff` in full at each level and the own checks |

`make ci` runs the reference model's tests, the four-state reset run, `signoff
run --only lock,design,bench,coverage,mutants` at both levels beside the
partition's flow through placement and its floorplan check, then `signoff run
--early` on the placed partition and on the top's synthesized netlist. It
takes about 30 minutes. Build output goes to `build/`, which you may make a
link to a larger disk.

The hand-off views in `build/views` are for chip integration, and no
`signoff` check reads them. The sign-off settings read the partition's LEF,
Liberty and GDS from the flow's own copies (the LEF and Liberty files are byte
for byte the same), `signoff` extracts its own parasitics, and it reads the
constraints from `constraints/`. The netlists, SPEF and SDC files of the views
and every top-level view are therefore checked by no sign-off check.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | the specification: pipeline, select loop, hazard rules, bank operations, link, ring, clocks |
| `doc/interface.rst` | ports, ring registers, resets and the outcome where requests meet |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `doc/integration.rst` | how to place, connect and time the block: views, pins, clocks, resets, scan, power |
| `doc/floorplan.rst` | the partition and top floorplans and their derivation |
| `doc/checks.rst` | the project's own sign-off checks |
| `doc/models.rst` | the protocol models in Murphi |
| `doc/model.rst` | the Python reference model |
| `runs/` | the table of flow runs and a record of each run that decided something |

## Open items

- The partition (run X) passes `signoff` in full. The committed flow builds
  it with run P's clock tree, tap leaf buffers, M5 kept out of the data
  macros' pin edge gcell columns at global route, the rows cut at the eight
  channel mouths (global route overflow 26, detailed route clean at
  iteration 8), and an ECO whose setup and slew repair on the routed wires
  swaps cells to their faster Vt twins in place, so every wire stays
  (`runs/l1d_bank_routed.rst`, runs V to X). Its thinnest margins are the
  record credit output (+0.08 ps in the final stage, +9.9 ps in sign-off's
  extraction) and setup at SS (+1.4 ps), and SLVT stands at 24.00% against
  25%.
- The top places the RTL with SEL's descriptor and write fields once per pair
  (J1), the room reserved for every open pair (J2), the fill landing register
  (J4) and the group index once per merge slice, and each row's registers in
  a column at their pins' heights (top runs 49 and 50,
  `runs/ushuaia_l1d_columns.rst`). Every port and fill register stands within
  0.14 um of its pin's height. The middle of the west region overflowed
  because the loop's fence held the store's word crossbar, a third of the
  vertical wiring there (traced through its logic in top run 51); in a fence
  of its own the west region's busiest cut fell from 106% to 77 to 91% of its
  tracks (runs 53 to 62, `runs/ushuaia_l1d_crossbar.rst`). The link's strip
  and the middle row channel overflowed because the link's fence held 13,125
  cells at 55% in 15 um and left its fill age choice outside; with a 30 um
  strip and the fence taking the link's inner logic at 35% the global route's
  overflow fell from 27,701 to 8,947 (run 65, `runs/ushuaia_l1d_strips.rst`).
  What is left lies in the west region, at the merge slices' east edge, the
  crossbar fence's north edge and the lane beside the stack, and the east
  column's `req_*` and `rsp_*` budgets are still exceeded by crossing nets
  that detour through the row channels, where the repair puts their buffers
  (2,170.8 and 1,385.6 ps against 300 and 400 ps). Cutting the channels'
  rows moved those buffers beside the register columns and broke the capture
  trips (run 68), a 135 um west region raised the overflow to 18,679 (run 66),
  and holding long vertical nets to M4 to M7 did not draw them onto M7 over
  the west column (run 64).
- Placed setup is -285.2 ps (run 65) after a capped setup repair, on east
  `req_*` paths. On the route the link's groups and the fill head's crossing
  now meet their cycle, but the capture trips read only +16.1 and +10.2 ps
  against the plan's +100 ps and the east credit answers fail by 494.2 ps on
  detoured nets. A clock tree built on run 62's placement outside the route
  gate gives 306.8 ps of skew and 888.4 ps of insertion at SS across both
  levels, against 100 and 600 ps: the tree builder leads the partition pins
  by the view's latest register path, so the pins (about 437 ps, the plan
  needs about 328) follow the top registers' tree, which takes 640 to 710 ps
  for most of them and up to 888 ps for a few groups beside the columns. The
  top's tree still has to be built to the plan.
- No detailed route, GDS or full `signoff` run exists for the top, and the
  south strip holds no decoupling or spare cells yet.
- With no routed top, flat timing, skew and insertion across both levels, idle
  power on final netlists, and the top's IR drop, DRC and LVS have not been
  run. Each stands in `signoff/pending`.
- A fill burst with two waiting records per sector runs at 16 bytes per cycle
  once its passes start, because each pass takes a SEL cycle of its own. At
  the L2 port it lands 20.1 bytes per cycle over 64 sectors (bench
  `test=rates`) and 18.2 over 96 in the reference model. The specification
  sets no figure for it.
- Three mutants survive at the partition, and no legal input makes them
  visible at its ports. At the top every drawn mutant is caught (30 of 30, 20
  of 20 in control); none of the draws fell in the fill yield or the store
  hold, whose bench cases were each seen failing on a patched copy instead.
- The top's main-clock scan chains hold 920 or 921 flops against the flow's
  limit of 1,000 (29 chains and the ring chain of 51, top runs 49 and 58).
- The reference model follows the PT pipeline (latency 11, credits back from
  TC into the next SEL decision, queue room six cycles after issue, the pair
  rule for fills, the two-entry instruction buffer), but not the merge's drain
  cycle, the delays before a freed store slot and freed queue room count at
  SEL, the fill yield or the store hold (`doc/model.rst`).
- A fill burst that meets a load stream into the other bank of its pair keeps
  at least six of the ten SEL cycles of each yield period for fills, as the
  specification states. A long burst then lands 19.2 bytes per cycle, and a
  16-sector burst into one pair 17.1 (16 fills in 30 SEL cycles), because its
  last declined passes return after the other fills have gone. No bench case
  measures either rate.
- The bench reads the J2 case (a refused pair's room back one cycle later)
  from the ports' timing only, since the sign-off rules keep the bench out of
  the design's registers.
- RTL freeze is not declared: the top has not reached a global route without
  overflow, so its crossings are not yet judged on route parasitics.
