# Bonefish-IPT

Bonefish-IPT is the four-port input tile of a 64-port dragonfly switch, in ASAP7 at 1.0 GHz. Each
port takes one 128-bit flit a cycle from its link, hashes every packet's flow into a flowlet table,
chooses an output port among up to twelve route-table candidates weighted against egress
congestion, keeps the flits in a shared buffer of eight virtual channels and sends them on its row
bus toward the crossbar. The tile is built as a port partition (`ipt_port`, placed four times), a
route-table partition (`ipt_rtab`, four replicas of a 256 x 128 table) and a top (`bonefish_ipt`)
with the AXI4-Lite bridge, the congestion distribution and the row-bus stages.

![Tile routed on interim port views, run L-07](runs/img/bonefish_ipt_interim_route.png)

The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the
design review in `doc/design_review.rst` and the notes for placing the tile in the switch in
`doc/integration.rst`. Runs and their records are in `runs/`.

## Status

Both partitions are signed off: the route table (SIGNOFF PASS, run L-26 at d32fa39) and the port
(SIGNOFF PASS, run L-25 at c8dbd12, the same scripts and figures as L-22). The top is not. The RTL is
frozen at commit 37e4f70 (see
below). The figures come from these runs:

| Run | Level | Flow commit | Reached |
|---|---|---|---|
| L-26 | `ipt_rtab` | d32fa39 | 15 ps setup margin at global route and the ECO stage, GDS and a whole sign-off run, SIGNOFF PASS, 28 checks passed (`runs/rtab_layout.rst`) |
| L-25 | `ipt_port` | c8dbd12 | rebuilt from synthesis on a new machine, GDS and a whole sign-off run, SIGNOFF PASS, 28 checks passed, every figure as L-22 (`runs/port_layout.rst`) |
| L-24 | `ipt_rtab` | c8dbd12 | rebuilt from synthesis, SIGNOFF FAIL: entry output setup -7.0 ps, and the bench's round-trip check armed on a power-up value with seed 1 |
| L-15 | `ipt_rtab` | c3d8e9e | GDS and a whole sign-off run, SIGNOFF PASS, 27 checks passed |
| L-22 | `ipt_port` | 3bf16a1 | rebuilt from the tree with the dropped clock gate reconnected, GDS and a whole sign-off run, SIGNOFF PASS, 27 checks passed (`runs/port_layout.rst`) |
| L-19 | `ipt_port` | 991ba4f | rebuilt from synthesis, routed clean in 28 minutes, ECO stage, GDS and a whole sign-off run, SIGNOFF FAIL with 15 checks passed: one clock gate had lost its clock pin in the tree builder |
| L-18 | `bonefish_ipt` | cf46a2d, e86ffad | on the L-15 partitions' final views, GDS, whole sign-off run (SIGNOFF FAIL, 22 checks passed), flat timing and the own checks (`runs/top_layout.rst`) |
| L-20 | `bonefish_ipt` | 991ba4f | the same views with the channel rows, tree and router changes, layout checks of sign-off only |
| L-21 | `bonefish_ipt` | 991ba4f | on the L-19 port's final views, GDS, whole sign-off run, SIGNOFF FAIL, 22 checks passed |
| CI | all | 38ec34a | `.ci/run` on a clean clone with an empty HOME, passed in 12 min 58 s |

Closed:
- RTL of every unit at full size, with SRAM, clock-gate and synchronizer wrappers. `BUF_DEPTH` is 64.
- The specification, the interface document and the design review, including the reviews of the pin,
  clock and hold changes, of the clock-tree changes and of the late-register moves and ECO stage.
- Two Rumur models (`make model`).
- A self-checking top-level testbench of eight runs, all passing, with a reference model, bench tests
  of both model counterexamples, and a four-state X check in Icarus (`make xcheck`). Mutants at the
  top catch 27 of 30 over all modules and 19 of 20 in control logic, at the port partition 28 of 30
  and 18 of 20, and at the route-table partition 30 of 30 and 17 of 20. Line and branch coverage at
  the top is 99.7% and 99.6%, and CI runs it.
- The flow from synthesis to GDS as make stages with checkpoints: scan replacement, floorplan, power
  grid, placement, scan stitching by location, clock trees with the small gated trees collapsed and
  each partition's clock pin delayed to the top's registers, hold repair at SS and FF, routing, fill,
  an ECO stage on the routed database (used by the port), GDS and the partitions' final views. A scan
  shift simulation flushes every chain of a level's netlist (`make scan-shift-LEVEL`).
- The route-table partition is routed and signed off: `signoff run` ended SIGNOFF PASS with 28
  checks passed (L-26, +35.8 ps setup and +7.8 ps hold, `runs/rtab_layout.rst`).
- The port partition is routed and signed off: `signoff run` ended SIGNOFF PASS with 28 checks
  passed (L-25, +4.3 ps setup and +12.2 ps hold, `runs/port_layout.rst`), repeating L-22 exactly on a
  rebuild from synthesis.
- The port's detailed routing converges. The tree builder's double-spacing rule on 700 gated clock
  nets had made each iteration take 26 to 57 minutes, and without it the router reached 0 markers in
  seven iterations and 28 minutes (L-19, L-22). The port's `rtl` check mismatch came from Yosys's
  memory pass naming flops after widened words, and synthesis now maps register arrays first.
- The top has been built on both partitions' final views, with a GDS and whole sign-off runs (L-18,
  L-21). Its IR drop passes since rows stop 1.08 um short of the partitions (VDD 1.55%, VSS 1.20%
  in L-20, where L-18 had 26.8% on VSS).
- Flat timing of the assembled tile has run (L-18) at SS and FF in both modes, and its boundary
  slacks stand beside the first budgets in `flow/budgets.tcl`. The own checks of SLVT share (2.55%
  worst), channels (10.80 um widest) and the route table's utilization (52.68% at the start) pass.

Open:
- The port passes sign-off with little margin: setup +4.3 ps at SS and hold +12.2 ps at FF (L-25). The
  tile has not been signed off on the L-25 and L-26 views, so the levels check of the tile is open.
- The tile's flow now repairs the scan-enable net's slew before detailed routing, moves late port
  registers again on the global routes and bars M8 to the detailed router (d32fa39 and later). These
  steps are not yet measured by a sign-off run. The review of these changes (RV-25 to RV-32) left
  RV-25, RV-26, RV-29, RV-30 and RV-32 open.
- The top (L-21) fails slew on 58 scan-enable pins of the row-bus 2 registers (496 ps at SS), setup
  by 6.8 ps on a crossbar credit input of port 0, port skew (88.9 ps at SS against 50, row-bus 2
  and port 3's crossbar credit registers late) and the top layer (26 nets with short M8 pieces, which
  the router adds though it is given M2 to M7). DRC has one M8 spacing marker on one of those
  pieces. Each miss is in `signoff/pending`. The late port registers appear only after routing,
  where the tree stage, which moves late registers to on-time leaves, cannot see them (RV-18).
- Flat timing (L-18) read -107.9 ps inside the L-15 port and -35.2 and -36.1 ps through port 3's
  link inputs and the route table's register bus. The one rebudget has not been made. The clock check
  at the partition boundaries failed at SS by 0.2 ps (the route table's boundary registers 30.2 ps
  before port 2's, limit 30), and the IR sum failed on VSS (27.2%) from L-18's channel rows, which L-20
  has fixed but which was not summed again. The port's starting utilization was not checked on its
  rebuilt floorplan.
- The reviews left RV-1 to RV-7, RV-10, RV-11, RV-13 to RV-15, RV-18, RV-19, RV-21 and RV-24 open or
  partly fixed (`doc/design_review.rst`). The route table's chains run from 90 to 276 flip-flops, and
  the top's from 97 to 4,216. The tile's setup and slew margins are blanket values.
- The workload narrowly misses two locked goals: 127.77 Gb/s against 128 and 2.004 cycles a
  decision against 2 (`signoff/pending`, `runs/workload_rate.rst`).
- The port is about 1.6 times its estimate of 24,000 cells, so the tile is 405.22 x 312.66 um.
- A one-cycle core reset can leave a cut packet on the row bus, because the row-bus stages take the
  reset two cycles before the ports; the bench ignores the row bus for 8 cycles after the reset pin
  falls, and the plan states it.
- The review of the pin changes left two items open: pin windows that miss a sliver of a dead gcell
  column (PR-2) and scan hops between partitions timed at 1 GHz in the functional mode (PR-3).
- The common hold margin for the top in `flow/scripts/common.tcl` (8 ps) is overridden by the 30 ps
  of the tile's floorplan file.

RTL freeze: the RTL is frozen at commit 37e4f70, whose last change retimed the port's buffer fetch
path after the placed timing of run L-03 (-117.2 ps at placement, -57.3 ps after). A later RTL change
needs a reason from a report, a review or a failing test, and CI runs coverage from here on. One such
change followed: commit e3c820f arms the top's round-trip check, which is not synthesized, only on a
reset held four cycles, because gate-level simulation of the route table failed with seed 1 on a
power-up value (L-24).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, route-table partition | 0 ps, with 30 ps uncertainty and 5% derates | +35.8 ps, extracted | L-26 |
| Hold at SS and FF, route-table partition | 0 ps, with 10 ps uncertainty | +7.8 ps | L-26 |
| Port register skew, port partition | at most 50 ps | 31.4 ps | L-25 |
| Port register skew, route-table partition | at most 50 ps | 20.8 ps | L-26 |
| Setup at SS, port partition | 0 ps | +4.3 ps in sign-off, hold +12.2 ps at FF | L-25 |
| Setup and hold, top | 0 ps | sign-off on the L-19 port's views: -6.8 ps setup, hold +16.1 ps (open); on the L-15 views +38.6 and +12.2 (L-18), +3.4 and +17.5 (L-20) | L-21 |
| Flat timing of the tile, setup and hold | 0 ps | -107.9 ps setup inside the L-15 port, -35.2 and -36.1 ps through two boundaries; hold +4.1 ps at FF | L-18 |
| Sustained rate a port (`port_gbps`) | at least 128 Gb/s | 127.77 Gb/s (open) | `workload` |
| Route decision interval (`cycles_per_decision`) | at most 2 cycles | 2.004 (open) | `workload` |
| Arrival to row bus (`rowbus_latency_cycles`) | at most 13 cycles | 11 | `workload` |
| Lookup round trip | at most 6 cycles | 4 in the pipeline; the top's assertion of at most 6 held | every bench run |
| Starting utilization of each partition | 54% | 52.68% route table, 66.94% final (own check on L-15); 53.4% port (L-05), not checked on its rebuild | own check |
| Channels between partitions | at most 12 um | 10.80 um widest | own check on L-18 |
| Routing layers | M6 partitions, M7 top | M2 to M6 in the partitions; the top puts short pieces of 15 to 26 nets on M8 (open) | L-18 to L-22 |
| SLVT share | at most 28% | 2.55% top, 1.92% port, 0.29% route table, 1.89% over the tile | own check on L-18 |
| Static IR drop, route-table partition | 0.5% | 0.23% | L-06 |
| Static IR drop, top and sum | 2.0% top, 2.5% a rail | top VDD 1.55%, VSS 1.20% (L-20); sum on L-18: VDD 1.99%, VSS 27.2% from the top's channel rows since fixed, not summed again (open) | L-18, L-20 |
| Cells as placed | about 125,000 | about 158,000 synthesized | |

## Building

You need the machine's `signoff` command (the project's sign-off tool), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Rumur (Debian package
`rumur`, for `make model` only) and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make -j 3 --output-sync=target ci` | the test command: the sign-off checks lock, design and bench at every level with mutants and coverage at the top, the flow of `ipt_port` through placement, `signoff run --early` at every level, and the floorplan check, which traces every scan chain, with its two failing cases |
| `make STAGE-LEVEL` | one flow stage (`synth`, `scan`, `floorplan`, `pdn`, `place`, `stitch`, `cts`, `route`, `eco`, `final`, `gds`) of `ipt_port`, `ipt_rtab` or `bonefish_ipt`, with a checkpoint in `build/flow/LEVEL/` |
| `make abstract-LEVEL` | a partition's LEF and its SS, TT and FF Liberty views, one corner a session, from the stage that `ABSTRACT_STAGE` names (`3_place` by default, `6_final` for the top's real build) |
| `make signoff` | every level rebuilt to GDS, the top on the partitions' final views, then the whole `signoff run` at each level and the project's own checks |
| `make handoff` | copies the views of the last build, sign-off runs and flat timing into `build/handoff/` with `MANIFEST.tsv`, and fails on a view that is missing, empty, unstamped or of another commit; it builds nothing, and `HANDOFF_FLOW`, `HANDOFF_SIGNOFF`, `HANDOFF_SIGNOFF_LEVEL`, `HANDOFF_CHECKS` and `HANDOFF_RUNS` point it at other results (`doc/integration.rst`) |
| `make handoff-case` | runs the hand-off on stamped stand-in views, which must pass, and again with `tests/cases/handoff_other_commit.sed` applied to one stamp, which must fail |
| `make scan-shift-LEVEL`, `make xcheck` | the scan shift simulation and the four-state X check |
| `make checks` | the project's own checks of SLVT share, utilization, channels, clock arrival at the partition boundaries, the IR-drop sum and flat timing, on the whole runs' results |
| `make model` | the two Rumur models |

A stage runs again when the content of its inputs changes. `THREADS` (default 4) and `ROUTE_THREADS`
(default 8, for the clock-tree, routing and final stages) set the thread counts, so that runs repeat
exactly. CI runs `.ci/run`, which calls the test command above.
