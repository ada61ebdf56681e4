# Bonefish-IPT

Bonefish-IPT is the four-port input tile of a 64-port dragonfly switch, in ASAP7 at 1.0 GHz. Each
port takes one 128-bit flit a cycle from its link, hashes every packet's flow into a flowlet table,
chooses an output port among up to twelve route-table candidates weighted against egress
congestion, keeps the flits in a shared buffer of eight virtual channels and sends them on its row
bus toward the crossbar. The tile is built as a port partition (`ipt_port`, placed four times), a
route-table partition (`ipt_rtab`, four replicas of a 256 x 128 table) and a top (`bonefish_ipt`)
with the AXI4-Lite bridge, the congestion distribution and the row-bus stages.

![Tile routed on interim port views, run L-07](runs/img/bonefish_ipt_interim_route.png)

The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst` and the
design review in `doc/design_review.rst`. Runs and their records are in `runs/`.

## Status

The route-table partition is signed off (SIGNOFF PASS, run L-15 at c3d8e9e).
The port partition and the top are not. The RTL is frozen at commit 37e4f70 (see below). The figures
come from these runs:

| Run | Level | Flow commit | Reached |
|---|---|---|---|
| L-15 | `ipt_rtab` | c3d8e9e | GDS and a whole sign-off run, SIGNOFF PASS, 27 checks passed |
| L-09 | `ipt_port` | 3c23bfa, rebuilt at 395e0b6 | detailed routing converging (217 markers after eight iterations), not finished |
| L-15 | `ipt_port` | c3d8e9e | chains grouped by clock gate, cells padded, detailed routing stopped after six iterations (0 to 5), GDS and a whole sign-off run, SIGNOFF FAIL, 18 checks passed (`runs/port_layout.rst`) |
| L-14 | `bonefish_ipt` | 8470d00 | routed and extracted on the port's global-route views, partial sign-off run |
| L-17 | `bonefish_ipt` | 57eabcb | the same on the L-15 port's global-route views, with dummy loads moved and repeater leaves split |
| CI trial | all | 79feb73 | `.ci/run` on a clean clone with an empty HOME, passed in 12 min 25 s |

Closed:
- RTL of every unit at full size, with SRAM, clock-gate and synchronizer wrappers. `BUF_DEPTH` is 64.
- The specification, the interface document and the design review, including the reviews of the pin,
  clock and hold changes and of the clock-tree changes of this pass.
- Two Rumur models (`make model`).
- A self-checking top-level testbench of eight runs, all passing, with a reference model, bench tests
  of both model counterexamples, and a four-state X check in Icarus (`make xcheck`). Mutants at the
  top catch 27 of 30 over all modules and 19 of 20 in control logic; at the route-table partition 30
  of 30 and 17 of 20. Line and branch coverage at the top is 99.7% and 99.6%, and CI runs it.
- The flow from synthesis to GDS as make stages with checkpoints: scan replacement, floorplan, power
  grid, placement, scan stitching by location, clock trees with the small gated trees collapsed and
  each partition's clock pin delayed to the top's registers, hold repair at SS and FF, routing, fill,
  GDS and the partitions' final views. A scan shift simulation flushes every chain of a level's
  netlist (`make scan-shift-LEVEL`).
- The route-table partition is routed and signed off: `signoff run` ended SIGNOFF PASS with 27
  checks passed (L-15, +29.7 ps setup and +0.5 ps hold, `runs/rtab_layout.rst`).
- The tile's global and detailed routing converge (runs G-04, L-07, L-10 to L-14, L-17, 0 markers
  each). On interim port views its setup, hold and slew passed sign-off in L-14.
- Scan chains keep the flip-flops behind each clock gate together in the partitions, which took the
  port from 3,982 hold buffers after the tree to 833 (L-15).

Open:
- The port partition's detailed routing takes longer than a machine session: its first three
  iterations reroute the whole block at 34 to 57 minutes each, and neither the grouped chains nor
  padded cells made them faster (L-15). It now stops after six iterations (0 to 5), and the markers left are a
  listed miss. The port then reached its GDS and its first whole sign-off run (L-15), which failed
  routing (190), LVS (29 shorts), DRC (14), setup (-107.9 ps), slew (81 pins), clock slew (16 pins at
  up to 68 ps), unread inputs, mutants (76.7%) and the `rtl` check. Every miss is in `signoff/pending`. They lie mostly in the bottom strip 50 to 90 um from the left, where the link inputs
  enter, and that was not studied further (`runs/port_layout.rst`).
- The top has been built only on interim port views (`runs/top_interim.rst`). In its latest partial
  sign-off run (L-17) setup misses by 24.8 ps on one port 2 link input, one hold buffer has 338 ps of
  slew, and the clock check fails: the row-bus 0 registers clock 93 ps after the port registers' mean
  (limit 50), where L-14 had 56 ps, and 8 pins reach 65 ps of clock slew at TT (limit 60), where L-14
  had 18 pins at 156 ps. Late port registers are still never corrected (RV-3).
- Not run yet: the top on the partitions' final views, the top's GDS and whole sign-off, flat timing
  and the one rebudget, the top's IR drop and the IR sum, and the clock check at the partition
  boundaries. No ECO stage is in the flow: two forms were tried on the route table and both made timing
  worse (`runs/rtab_layout.rst`).
- The reviews of the tile's leaf moves, pin and margin changes and of the scan order by clock gate
  left RV-1 to RV-7 and RV-10, RV-11, RV-13 to RV-15 open or partly fixed (`doc/design_review.rst`).
  The route table's chains now run from 90 to 276 flip-flops, and the top's from 97 to 4,216. Among them, the tile's setup and slew margins are blanket values, and
  late port registers are never corrected.
- The workload narrowly misses two locked goals: 127.77 Gb/s against 128 and 2.004 cycles a
  decision against 2 (`signoff/pending`, `runs/workload_rate.rst`).
- The port is about 1.6 times its estimate of 24,000 cells, so the tile is 405.22 x 312.66 um.
- A one-cycle core reset can leave a cut packet on the row bus, because the row-bus stages take the
  reset two cycles before the ports; the bench ignores the row bus for 8 cycles after the reset pin
  falls, and the plan states it.
- The review of the pin changes left two items open: pin windows that miss a sliver of a dead gcell
  column (PR-2) and scan hops between partitions timed at 1 GHz in the functional mode (PR-3). The
  review of the clock-tree changes left its items open as its table lists.
- The common hold margin for the top in `flow/scripts/common.tcl` (8 ps) is overridden by the 30 ps
  of the tile's floorplan file.

RTL freeze: the RTL is frozen at commit 37e4f70, whose last change retimed the port's buffer fetch
path after the placed timing of run L-03 (-117.2 ps at placement, -57.3 ps after). A later RTL change
needs a reason from a report, a review or a failing test, and CI runs coverage from here on.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, route-table partition | 0 ps, with 30 ps uncertainty and 5% derates | +29.7 ps, extracted | L-15 |
| Hold at SS and FF, route-table partition | 0 ps, with 10 ps uncertainty | +0.5 ps at FF | L-15 |
| Port register skew, route-table partition | at most 50 ps | 21.1 ps | L-06 |
| Setup at SS, port partition | 0 ps | -107.9 ps in sign-off (open) | L-15 |
| Setup and hold, top | 0 ps | sign-off on interim views: -24.8 ps setup, +5.0 ps hold at FF (open); L-14 had +15.5 and +6.3 | L-17 |
| Sustained rate a port (`port_gbps`) | at least 128 Gb/s | 127.77 Gb/s (open) | `workload` |
| Route decision interval (`cycles_per_decision`) | at most 2 cycles | 2.004 (open) | `workload` |
| Arrival to row bus (`rowbus_latency_cycles`) | at most 13 cycles | 11 | `workload` |
| Lookup round trip | at most 6 cycles | 4 in the pipeline; the top's assertion of at most 6 held | every bench run |
| Starting utilization of each partition | 54% | 52.7% route table (L-06), 53.4% port (L-05); 69.6% and 62.7% after routing and the tree | own check |
| Channels between partitions | at most 12 um | 10.80 um widest | own check on L-07 |
| Routing layers | M6 partitions, M7 top | M2 to M6 in the route table, M2 to M7 at the top | L-06, L-07 |
| SLVT share | at most 28% | 0.2% route table (L-06), 0.6% top (L-07), counted in the final netlists; the own check needs every level's final netlist and has not run | |
| Static IR drop, route-table partition | 0.5% | 0.23% | L-06 |
| Static IR drop, top and sum | 2.0% top, 2.5% a rail | not measured | |
| Cells as placed | about 125,000 | about 158,000 synthesized | |

## Building

You need the machine's `signoff` command (the project's sign-off tool), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Rumur (Debian package
`rumur`, for `make model` only) and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make -j 3 --output-sync=target ci` | the test command: the sign-off checks lock, design and bench at every level with mutants and coverage at the top, the flow of `ipt_port` through placement, `signoff run --early` at every level, and the floorplan check, which traces every scan chain, with its two failing cases |
| `make STAGE-LEVEL` | one flow stage (`synth`, `scan`, `floorplan`, `pdn`, `place`, `stitch`, `cts`, `route`, `final`, `gds`) of `ipt_port`, `ipt_rtab` or `bonefish_ipt`, with a checkpoint in `build/flow/LEVEL/` |
| `make abstract-LEVEL` | a partition's LEF and its SS, TT and FF Liberty views, one corner a session, from the stage that `ABSTRACT_STAGE` names (`3_place` by default, `6_final` for the top's real build) |
| `make signoff` | every level rebuilt to GDS, the top on the partitions' final views, then the whole `signoff run` at each level and the project's own checks |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC and the budget file) in `build/handoff/` |
| `make scan-shift-LEVEL`, `make xcheck` | the scan shift simulation and the four-state X check |
| `make checks` | the project's own checks of SLVT share, utilization, channels, clock arrival at the partition boundaries, the IR-drop sum and flat timing, on the whole runs' results |
| `make model` | the two Rumur models |

A stage runs again when the content of its inputs changes. `THREADS` (default 4) and `ROUTE_THREADS`
(default 8, for the clock-tree, routing and final stages) set the thread counts, so that runs repeat
exactly. CI runs `.ci/run`, which calls the test command above.
