# Bonefish-IPT

Bonefish-IPT is the four-port input tile of a 64-port dragonfly switch, in ASAP7 at 1.0 GHz. Each
port takes one 128-bit flit a cycle from its link, hashes every packet's flow into a flowlet table,
chooses an output port among up to twelve route-table candidates weighted against egress
congestion, keeps the flits in a shared buffer of eight virtual channels and sends them on its row
bus toward the crossbar. The tile is built as a port partition (`ipt_port`, placed four times), a
route-table partition (`ipt_rtab`, four replicas of a 256 x 128 table) and a top (`bonefish_ipt`)
with the AXI4-Lite bridge, the congestion distribution and the row-bus stages.

![Tile after placement on interim port views, run L-04](runs/img/bonefish_ipt_interim_place.png)

The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst` and the
design review in `doc/design_review.rst`. Runs and their records are in `runs/`.

## Status

Nothing is signed off. The figures below come from commit 25c23b6 for the route-table partition's
layout and its whole sign-off run (run L-02), commit bb9b69a for the port partition's layout (L-03),
commit 6fb9463 for the top on interim views (L-04), and commit 4a63194 for the bench, the mutants and
the CI checks (a trial of `.ci/run` on a clean clone with an empty HOME passed in 19 minutes).

Closed:
- RTL of every unit at full size, with SRAM, clock-gate and synchronizer wrappers. `BUF_DEPTH` is 64.
- The specification, the interface document and the design review.
- Two Rumur models (`make model`).
- A self-checking top-level testbench of eight runs, all passing, with a reference model, bench tests
  of both model counterexamples, and a four-state X check in Icarus (`make xcheck`). Mutants at the
  top catch 27 of 30 over all modules and 19 of 20 in control logic; at the route-table partition 30
  of 30 and 17 of 20. Line and branch coverage is above 98% at every level (not yet in CI).
- The flow from synthesis to GDS as make stages with checkpoints: scan replacement, floorplan, power
  grid, placement, scan stitching by location, clock trees, hold repair at SS and FF, routing, fill,
  GDS and the partitions' final views. A scan shift simulation flushes every chain of a level's
  netlist (`make scan-shift-LEVEL`); it passes on the routed route-table partition, the placed port
  and the top of run L-04.
- The route-table partition is routed and through a whole sign-off run, which ends SIGNOFF OPEN:
  26 checks pass, gate-level simulation included, and the one open item is a hold miss of 0.27 ps at
  FF on two SRAM write-data pins (listed in `signoff/pending`).

Open:
- The port partition's detailed routing did not converge in this pass (1,703 router markers when it
  was stopped in its third iteration, run L-03), so it has no GDS or whole sign-off run yet.
- The top was built on interim port views through its clock tree (L-04); its global route still
  overflows where the link buses of the upper ports cross ports 0 and 1 (`runs/top_global_route.rst`).
- Not run yet: flat timing and the one rebudget, the top's IR drop and the IR sum, an ECO stage,
  RTL freeze and coverage in CI.
- The workload narrowly misses two locked goals: 127.77 Gb/s against 128 and 2.004 cycles a
  decision against 2 (`signoff/pending`, `runs/workload_rate.rst`).
- The port's buffer fetch path, about 25 cell levels, is its longest. A retimed version reaches
  -34.9 ps at placement against -117.2 ps (`runs/port_layout.rst`) and waits for the next layout pass.
- The port is about 1.6 times its estimate of 24,000 cells, so the tile is 401.33 x 312.66 um.
- A one-cycle core reset can leave a cut packet on the row bus, because the row-bus stages take the
  reset two cycles before the ports; the bench ignores the row bus for 8 cycles after the reset pin
  falls, and the plan states it.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, route-table partition | 0 ps, with 30 ps uncertainty and 5% derates | +19.8 ps, extracted | L-02 |
| Hold at SS and FF, route-table partition | 0 ps, with 10 ps uncertainty | -0.27 ps at FF (open) | L-02 |
| Setup at SS, port partition | 0 ps | -42.2 ps at global route (open) | L-03 |
| Setup at SS, top | 0 ps | -38.2 ps after the clock tree, interim views (open) | L-04 |
| Sustained rate a port (`port_gbps`) | at least 128 Gb/s | 127.77 Gb/s (open) | `workload` |
| Route decision interval (`cycles_per_decision`) | at most 2 cycles | 2.004 (open) | `workload` |
| Arrival to row bus (`rowbus_latency_cycles`) | at most 13 cycles | 11 | `workload` |
| Lookup round trip | at most 6 cycles | 4 in the pipeline; the top's assertion of at most 6 held | every bench run |
| Starting utilization of each partition | 54% | 52.7% route table (L-02), 53.3% port (placement of commit 8dc35b1) | own check |
| Channels between partitions | at most 12 um | 10.82 um widest | own check on L-04 |
| Routing layers | M6 partitions, M7 top | M2 to M6 in the route table | L-02 |
| SLVT share | at most 28% | 0.4% in the route table (27 cells) | L-02 |
| Static IR drop, route-table partition | 0.5% | 0.23% | L-02 |
| Static IR drop, top and sum | 2.0% top, 2.5% a rail | not measured | |
| Cells as placed | about 125,000 | about 158,000 synthesized | |

## Building

You need the machine's `signoff` command (the project's sign-off tool), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Rumur (Debian package
`rumur`, for `make model` only) and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off checks lock, design and bench at every level with mutants at the top, the flow of `ipt_port` through placement, `signoff run --early` at every level, and the floorplan check, which traces every scan chain, with its two failing cases |
| `make STAGE-LEVEL` | one flow stage (`synth`, `scan`, `floorplan`, `pdn`, `place`, `stitch`, `cts`, `route`, `final`, `gds`) of `ipt_port`, `ipt_rtab` or `bonefish_ipt`, with a checkpoint in `build/flow/LEVEL/` |
| `make abstract-LEVEL` | a partition's LEF and its SS, TT and FF Liberty views, one corner a session, from the stage that `ABSTRACT_STAGE` names (`3_place` by default, `6_final` for the top's real build) |
| `make signoff` | every level rebuilt to GDS, the top on the partitions' final views, then the whole `signoff run` at each level and the project's own checks |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC and the budget file) in `build/handoff/` |
| `make scan-shift-LEVEL`, `make xcheck` | the scan shift simulation and the four-state X check |
| `make checks` | the project's own checks of SLVT share, utilization, channels, clock arrival at the partition boundaries, the IR-drop sum and flat timing, on the whole runs' results |
| `make model` | the two Rumur models |

A stage runs again when the content of its inputs changes. `THREADS` (default 4) and `ROUTE_THREADS`
(default 8, for the clock-tree, routing and final stages) set the thread counts, so that runs repeat
exactly. CI runs `.ci/run`, which calls `make ci`.
