# Bonefish-IPT

Bonefish-IPT is the four-port input tile of a 64-port dragonfly switch, in ASAP7 at 1.0 GHz. Each
port takes one 128-bit flit a cycle from its link, hashes every packet's flow into a flowlet table,
chooses an output port among up to twelve route-table candidates weighted against egress
congestion, keeps the flits in a shared buffer of eight virtual channels and sends them on its row
bus toward the crossbar. The tile is built as a port partition (`ipt_port`, placed four times), a
route-table partition (`ipt_rtab`, four replicas of a 256 x 128 table) and a top (`bonefish_ipt`)
with the AXI4-Lite bridge, the congestion distribution and the row-bus stages.

![Tile routed on the L-60 and L-61 partition views, run L-62 (drawn by flow/scripts/image.py)](runs/img/bonefish_ipt_l62.png)

![Port after its ECO, run L-70 (drawn by flow/scripts/image.py)](runs/img/ipt_port_l70.png)

The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the
design review in `doc/design_review.rst` and the notes for placing the tile in the switch in
`doc/integration.rst`. Runs and their records are in `runs/`.

## Status

The design is not signed off. Both partitions were built again, and each signs off on its own, but
the tile has not yet been built on the new port. The port (run L-70) was built at commit cd0ac42 and
the route table (run L-68) at commit 3a76028, from the stages of the clean build L-60 and L-61 whose
inputs had not changed. The route table's layout and figures equal L-61's. The tile's figures below
come from L-62 (commit 3571316), which was built on the L-60 port, so its `levels` check, flat timing
and the own checks still describe the old port. The commit after cd0ac42 changed only a comment in
the port's ECO file, which `make` takes as a new input of that stage.

| Run | Level | Flow commit | Reached |
|---|---|---|---|
| L-70 | `ipt_port` | cd0ac42 | ECO with 20 ps of setup kept and hold repaired to 8 ps, then `signoff run --record`: SIGNOFF PASS with 28 checks, setup +0.3 ps, hold +8.4 ps, IR drop 0.430% at SS (`runs/port_layout.rst`) |
| L-69 | `ipt_port` | 3a76028, hold margin uncommitted | L-67's routed port through the ECO with its hold repaired to 8 ps, in a copy: -1.6 ps at the final stage |
| L-68 | `ipt_rtab` | 3a76028 | the route stage and ECO again, `signoff run --record`: SIGNOFF PASS with 28 checks, setup +18.7 ps, hold +8.1 ps, IR drop 0.149% at SS (`runs/rtab_layout.rst`) |
| L-67 | `ipt_port` | 3a76028 | from the route stage with nets of more than 64 loads split, `signoff run --record`: SIGNOFF FAIL on setup alone, -9.4 ps on a link input behind an ECO hold buffer |
| L-64 to L-66 | `ipt_port`, `ipt_rtab` | da2c62f, each change uncommitted | trials on copies: the old M6 grid to global route (-35.0 ps against -33.7), and the ECO without clones or buffers (-25.8 ps on the port, the route table unchanged) |
| L-62 | `bonefish_ipt` | 3571316 | clean build on the L-60 and L-61 views, `signoff run --record`: SIGNOFF OPEN with 28 checks passed, open on `levels` alone; setup +42.9 ps, hold +0.6 ps, 0 routing markers, IR drop 1.329% at SS (`runs/top_layout.rst`) |
| L-60 | `ipt_port` | 74be1cb | clean build: SIGNOFF FAIL on setup alone, -26.7 ps on 4 endpoints |

Earlier runs are in `runs/runs.rst`.

Closed:
- RTL of every unit at full size, with SRAM, clock-gate and synchronizer wrappers. `BUF_DEPTH` is 64.
- Short resets. The top holds each port's link credits and row-bus valid low, and keeps its row-bus
  stage, lookup hop registers and round-trip check in reset, from the core reset synchronizer's
  output until the port's own reset register has passed the reset. After a core reset as short as
  one edge, no port returns a credit or sends a flit that a partner or the crossbar keeps, and with
  `LOOKUP_HOP_STAGES` = 1 no response from before a reset reaches a port after it.
  The AXI front end is cleared by the pin ANDed with its synchronizer, so it completes no withdrawn
  access and raises no response from before a short reset.
- Shared link credits wait in one count per VC and go back with the VC of their slot.
- The bench models the link partners and the crossbar with two-stage reset synchronizers of their
  own and checks credits, the head-queue bound and the row bus in every cycle across every reset.
  Ten runs pass at the top, `make bench-hop` passes with `LOOKUP_HOP_STAGES` = 1 and assertions on,
  mutants catch 27 of 30 over all modules and 19 of 20 in control logic, coverage is 99.72% of lines
  and 99.60% of branches, and the gate-level runs pass (L-62, L-68, L-70).
- The workload's rate goals: 128.000 Gb/s and 2.000 cycles a decision on every port, no row-bus cycle
  lost with a sendable flit in the `workload` run, and the buffer no fuller at the end of the window
  than at its start (`runs/workload_rate.rst`). The tile's sign-off on L-62 passes all four goals.
- Static IR drop is taken at SS at every level, as the specification takes it, and meets each share:
  top 1.329% (L-62), port 0.430% (L-70), route table 0.149% (L-68), worst rail sum 1.759% (L-62).
- The port signs off (L-70): setup +0.3 ps, hold +8.4 ps, port skew 26.2 ps. Its miss on
  L-60 came from a `BUFx24` that placement put on one lookup response bit with 92 loads, whose far
  pins saw 266 ps of slew and 88 ps of wire. The route stage now splits the port's nets of more than
  64 loads on global-route parasitics, and the ECO repairs setup by sizing alone, keeps 20 ps of setup
  and repairs hold to 8 ps, because the nets that it makes or reroutes are judged without their wires
  (`runs/port_layout.rst`, L-64 to L-70). The M6 grid was not the cause: the same RTL on the old grid
  read the same slack at global route, and an IR probe put the worst node at 2.77 mV with it against
  2.71 mV with the built grid.
- The route table signs off (L-68, the layout and figures of L-61). The tile passes setup
  (+42.9 ps), hold (+0.6 ps), port skew (32.5 ps), clock slew (52.8 ps), routing with 0 markers, LVS,
  the DRC deck, crossings, equivalence, IR drop and the goals (L-62, on the L-60 port).
- The own checks on L-62 pass for scan shift through every chain of the three levels (8, 8 and 12),
  the four-state check, SLVT share (2.61% worst level), starting utilization (53.31% and 52.65%),
  channels, the IR sum (1.759%), the clock boundary (27.1 ps at SS, 16.5 ps at FF) and the clock pin
  window (`make clock-window`: `axi_clk` may reach its pin 35.6 ps before `clk` to 10.9 ps after it).
- Flat timing counts the tile's port budgets from the register nearest the mean of the top's own
  registers, as sign-off does with the partitions as macros (547.7 ps at SS and 334.0 ps at FF on
  L-62). On L-62, with the L-60 port, it reads hold +0.6 ps, non-negative slack on every interface
  between instances, and the port's own -26.7 ps inside each port.
- The specification, interface document and integration notes, including the register, framing,
  feedback, LFSR, flowlet and wrapper points and the safe procedure for `HASH_SEED`,
  `FLOWLET_TIMEOUT` and `FLOWLET_PRESCALE`. The reset, AXI reset and shared-return changes were
  reviewed by breaking them with concrete cases (rows RS-1 to RS-17 of the design review).

Open:
- The tile on the new port views. L-62 was built and signed off on the L-60 port, so its `levels`
  check, flat timing, the own checks and the hand-off views do not yet cover the port of L-70. The
  three rows of the old port's miss were taken out of `signoff/pending`, so a run of `make signoff`
  at this commit rebuilds the tile and judges it afresh.
- The port's setup margin is thin: +0.3 ps at SS in sign-off (L-70), on the selector's first
  stage. The ECO's estimate reads high after its reroute, by up to 12 ps on L-67 on a path whose cells
  it left alone, and its 20 ps margin rests on that one reading.
- The ECO's repairs judge every net that they make without its wires (EST-0027 on the extracted
  database), so a hold buffer or a resized load can cost more once routed than the repair expects.
  The port's ECO keeps margins for that, and the tile's and the route table's ECOs do not.
- The tile's hold passes by 0.6 ps at FF (L-62), against 8.4 ps on L-55.
- The tile's routing is clean on one pass of the ECO's marker step. The ECO's router left 9 markers
  at port 0's right edge, where four nets run along the M7 edge strip (review row ES-1).
- Release 1.0 is not cut. `make handoff` was not run on this build.
- The scheduler's direct path is not work-conserving under a backlog of several VCs (SR-4). The
  `fairness` run passes its starvation bound (worst 39 cycles against 46) but counts 485 cycles over
  the four ports in which the row bus idled while a flit could be sent, and reports them as a miss,
  listed in `signoff/pending`. The `workload` run counts none.
- The clock boundary passes at 27.1 ps at SS against 30 ps (L-62), with the aims resting on a model
  that has read low on past builds (review row CA-15).
- The partition benches (`designs/ipt_port.json`, `designs/ipt_rtab.json`) keep their eight runs and
  ran the bench of commit 74be1cb. The ten-run bench runs at the top.
- The reviews left RV-1, RV-2, RV-4 to RV-7, RV-10, RV-11, RV-13 to RV-15, RV-19, RV-21, RV-24 to
  RV-26, RV-29, RV-30, RV-32, PR-2, PR-3, CB-3, CB-4, CB-9, CB-12, CB-14, CB-16, CB-17, CB-20, CB-21,
  AR-2, AR-4, AR-5, SR-4, CA-1, CA-2, CA-5, CA-7, CA-13, CA-15, CA-18, CA-20, ES-1 to ES-6, ES-8,
  RS-8 (the copy of the port's reset register), RS-10, RS-12, RS-13, RS-14 and RS-17 open or partly
  fixed (`doc/design_review.rst`).
- The port is about 1.6 times its estimate of 24,000 cells, so the tile is 407.81 x 312.66 um.

The RTL was frozen at commit 37e4f70. A later RTL change needs a reason from a report, a review or
a failing test. Such changes: commit e3c820f (the round-trip check's arming, L-24), commit 6fccde7
(the scheduler's direct path, for the rate goals) and commit bc8e51d (the short core and AXI resets,
the lookup hop resets and the VC of shared returns, each with a bench check that failed before it).
Commit 3a76028 corrected a comment. The ECO edits of `flow/eco/` all run in L-70, and none was
retired by the new layout, so no script is kept outside the build.

## Release

Release 1.0 is not cut, and no commit is tagged, because the tile has not been signed off on the
new port. `signoff run --release` was not run on these builds.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, route-table partition | 0 ps, with 30 ps uncertainty and 5% derates | +18.7 ps | L-68 |
| Hold at SS and FF, route-table partition | 0 ps, with 10 ps uncertainty | +8.1 ps | L-68 |
| Setup at SS, port partition | 0 ps | +0.3 ps | L-70 |
| Hold at SS and FF, port partition | 0 ps, with 10 ps uncertainty | +8.4 ps | L-70 |
| Port register skew, port and route table | at most 50 ps | 26.2 ps, 20.4 ps | L-70, L-68 |
| Setup and hold, tile | 0 ps | +42.9 ps setup, +0.6 ps hold, on the L-60 port | L-62 |
| Port register skew, tile | at most 50 ps | 32.5 ps | L-62 |
| Flat timing of the tile, setup and hold | 0 ps | not run on the L-70 port (open); on the L-60 port -26.7 ps setup inside each port, hold +0.6 ps, every interface between instances non-negative | own check on L-62 |
| Clock arrival at the partition boundaries | within 30 ps | 27.1 ps at SS, 16.5 ps at FF | own check on L-62 |
| Sustained rate a port (`port_gbps`) | at least 128 Gb/s | 128.000 Gb/s | L-62 |
| Route decision interval (`cycles_per_decision`) | at most 2 cycles | 2.000 | L-62 |
| Arrival to row bus (`rowbus_latency_cycles`) | at most 13 cycles | 11 | L-62 |
| Lookup round trip | at most 6 cycles | 4 in the pipeline; the top's assertion of at most 6 held | every bench run |
| Starting utilization of each partition | 54% | 52.65% route table, 53.31% port | own check on L-62 |
| Channels between partitions | at most 12 um | 10.80 um widest | own check on L-62 |
| Routing layers | M6 partitions, M7 top | M2 to M6 in the partitions and M2 to M7 in the tile, no marker | L-62, L-68, L-70 |
| SLVT share | at most 28% | 2.61% worst level | own check on L-62 |
| Static IR drop at SS | 2.0% top, 0.5% a partition, 2.5% a rail summed | top 1.329%, port 0.430%, route table 0.149%; worst rail sum 1.759% | L-62, L-70, L-68 |
| Outline | tile 130,000 um2, port 13,500, route table 8,300 | 127,505, 13,101, 8,088 um2 | L-62, L-70, L-68 |
| Cells as placed | about 125,000 | 149,281 in the three levels' netlists as sign-off counts them | L-62 |

## Building

You need the machine's `signoff` command (the project's sign-off tool), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Rumur (Debian package
`rumur`, for `make model`, which CI runs) and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make -j 3 --output-sync=target ci` | the test command: the sign-off checks lock, design and bench at every level with mutants and coverage at the top, `make bench-hop`, the flow of `ipt_port` through placement, `signoff run --early` at every level, and the floorplan check, which traces every scan chain, with its two failing cases, and the two Rumur models |
| `make STAGE-LEVEL` | one flow stage (`synth`, `scan`, `floorplan`, `pdn`, `place`, `stitch`, `cts`, `route`, `eco`, `final`, `gds`) of `ipt_port`, `ipt_rtab` or `bonefish_ipt`, with a checkpoint in `build/flow/LEVEL/` |
| `make abstract-LEVEL` | a partition's LEF and its SS, TT and FF Liberty views, one corner a session, from the stage that `ABSTRACT_STAGE` names (`3_place` by default, `6_final` for the top's real build) |
| `make signoff` | every level rebuilt to GDS, the top on the partitions' final views, then the whole `signoff run` at each level and the project's own checks |
| `make handoff` | copies the views of the last build, sign-off runs and flat timing into `build/handoff/` with `MANIFEST.tsv`, and fails on a view that is missing, empty, unstamped or of another commit; it builds nothing, and `HANDOFF_FLOW`, `HANDOFF_SIGNOFF`, `HANDOFF_SIGNOFF_LEVEL`, `HANDOFF_CHECKS` and `HANDOFF_RUNS` point it at other results (`doc/integration.rst`) |
| `make handoff-case` | runs the hand-off on stamped stand-in views, which must pass, and again with `tests/cases/handoff_other_commit.sed` applied to one stamp, which must fail |
| `make scan-shift-LEVEL`, `make xcheck` | the scan shift simulation and the four-state X check |
| `make checks` | the project's own checks of SLVT share, utilization, channels, clock arrival at the partition boundaries, the IR-drop sum, flat timing and the clock pin window (`make clock-window`), on the whole runs' results |
| `make bench-hop` | the top bench built with `LOOKUP_HOP_STAGES` = 1 and assertions on, running `short_reset` and `core_reset` |
| `make model` | the two Rumur models |

A stage runs again when the content of its inputs changes. `THREADS` (default 4) and `ROUTE_THREADS`
(default 8, for the clock-tree, routing and final stages) set the thread counts, so that runs repeat
exactly. CI runs `.ci/run`, which calls the test command above.
