# Bonefish-IPT

Bonefish-IPT is the four-port input tile of a 64-port dragonfly switch, in ASAP7 at 1.0 GHz. Each
port takes one 128-bit flit a cycle from its link, hashes every packet's flow into a flowlet table,
chooses an output port among up to twelve route-table candidates weighted against egress
congestion, keeps the flits in a shared buffer of eight virtual channels and sends them on its row
bus toward the crossbar. The tile is built as a port partition (`ipt_port`, placed four times), a
route-table partition (`ipt_rtab`, four replicas of a 256 x 128 table) and a top (`bonefish_ipt`)
with the AXI4-Lite bridge, the congestion distribution and the row-bus stages.

![Tile routed on the L-76 port and L-77 route-table views, run L-79 (drawn by flow/scripts/image.py)](runs/img/bonefish_ipt_l79.png)

The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the
design review in `doc/design_review.rst` and the notes for placing the tile in the switch in
`doc/integration.rst`. Runs and their records are in `runs/`.

## Status

Every level gives SIGNOFF PASS: the port (run L-76), the route table (L-77) and the tile built on
their views (L-79). Flat timing and the clock check at the partition boundaries pass on L-79, and
`make handoff` passes with 37 files from commit 360d64f. The design is not signed off yet,
because one of the project's own items fails and stands in `signoff/pending`: the idle row-bus
cycles of the `fairness` run (review row SR-4).

The figures come from `make` at commit 360d64f in a build folder that kept every stage whose inputs
had not changed since it ran, not from an empty folder. The tile's floorplan to detailed routing ran
at commit 8e89f87, whose stage inputs equal 360d64f's, and its ECO, final stage and GDS at 360d64f.
The partitions' databases are those of L-70 and L-68, and their final stages and views were run again
at 360d64f only to stamp them with it, byte for byte as before. The commits after 360d64f change only
documents, run records, the budget file's slack lines and `signoff/pending`, so `make` at them finds
the same stage inputs.

| Run | Level | Flow commit | Reached |
|---|---|---|---|
| L-79 | `bonefish_ipt` | 360d64f | L-78's routed tile through the ECO again, with the partition inputs padded for hold, `signoff run --record`: SIGNOFF PASS with 29 checks, setup +29.7 ps, hold +9.8 ps, IR drop 1.329% at SS; flat timing passes, clock boundary 12.0 ps at SS and 17.0 ps at FF (`runs/top_layout.rst`) |
| L-78 | `bonefish_ipt` | 2d97d4b | floorplan to GDS with the ECO trimming the partitions' clock chains: SIGNOFF PASS, clock boundary 12.0 ps at SS and 16.0 ps at FF; flat timing failed on hold at port 0's link inputs (-2.7 ps at FF) |
| L-77 | `ipt_rtab` | 2ed526c | `signoff run --record` on L-68's database: SIGNOFF PASS with 28 checks, setup +18.7 ps, hold +8.1 ps, IR drop 0.149% at SS (`runs/rtab_layout.rst`) |
| L-76 | `ipt_port` | 2ed526c | `signoff run --record` on L-70's database: SIGNOFF PASS with 28 checks, setup +0.3 ps, hold +8.4 ps, IR drop 0.430% at SS (`runs/port_layout.rst`) |
| L-73 | `bonefish_ipt` | 1329cbf | the tile on the previous clock aims: SIGNOFF PASS, clock boundary 61.4 ps at SS and 31.9 ps at FF |
| L-70 | `ipt_port` | cd0ac42 | ECO with 20 ps of setup kept and hold repaired to 8 ps: SIGNOFF PASS with 28 checks |
| L-68 | `ipt_rtab` | 3a76028 | the route stage and ECO again on L-61's tree: SIGNOFF PASS with 28 checks |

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
  and 99.60% of branches, and the gate-level runs pass (L-76, L-77, L-79).
- The workload's rate goals: 128.000 Gb/s and 2.000 cycles a decision on every port, no row-bus cycle
  lost with a sendable flit in the `workload` run, and the buffer no fuller at the end of the window
  than at its start (`runs/workload_rate.rst`). The tile's sign-off on L-79 passes all four goals.
- Static IR drop is taken at SS at every level, as the specification takes it, and meets each share:
  top 1.329% (L-79), port 0.430% (L-76), route table 0.149% (L-77), worst rail sum 1.759% (L-79).
- The port signs off (L-76): setup +0.3 ps, hold +8.4 ps, port skew 26.2 ps. The route stage splits
  the port's nets of more than 64 loads on global-route parasitics. The port's ECO repairs setup by
  sizing alone, keeps 20 ps of setup and repairs hold to 8 ps, because the nets that it makes or
  reroutes are judged without their wires.
- The route table signs off (L-77). The tile signs off (L-79) with setup +29.7 ps, hold +9.8 ps,
  port skew 19.5 ps, clock slew 42.7 ps, 0 routing markers, LVS, the DRC deck, crossings,
  equivalence, IR drop, the goals and `levels` on both partitions' runs.
- Clock arrival at the partition boundaries: 12.0 ps at SS and 17.0 ps at FF on L-79, against 30 ps.
  The tile's ECO trims each partition's clock chain on the route stage's extracted parasitics to its
  aim, and on L-79's final extraction every partition lands within 0.8 ps of it. The aims are set on
  the extraction (`doc/plan.rst`, clock trees).
- Flat timing on L-79 passes at SS and FF in both modes: setup +0.3 ps, the port's own selector
  path inside each of the four ports, hold +8.6 ps at FF, and non-negative slack on every interface
  between instances. It counts the port budgets from the register nearest the mean of the top's own
  registers (618.6 ps at SS and 375.8 ps at FF), as sign-off does with the partitions as macros.
  The boundary slack of each instance is in `flow/budgets.tcl`.
- The other own checks on L-79 pass: scan shift through every chain of the three levels (8, 8 and
  12), the four-state check, SLVT share (2.41% worst level), starting utilization (53.31% and
  52.65%), channels, the IR sum (1.759%) and the clock pin window (`make clock-window`: `axi_clk`
  may reach its pin 30.1 ps before `clk` to 10.7 ps after it).
- `make handoff` passes on L-76, L-77 and L-79 with 37 files from commit 360d64f.
- The specification, interface document and integration notes, including the register, framing,
  feedback, LFSR, flowlet and wrapper points and the safe procedure for `HASH_SEED`,
  `FLOWLET_TIMEOUT` and `FLOWLET_PRESCALE`. The reset, AXI reset and shared-return changes were
  reviewed by breaking them with concrete cases (rows RS-1 to RS-17 of the design review).

Open:
- The partitions' timing views are written from constraints that drive every input with a `BUFx4`,
  and `write_timing_model` counts that cell into the views' input arcs, so the tile reads hold at a
  partition input about 25 ps better than flat timing does. On L-78, whose ECO did not allow for
  that, flat timing failed at -2.7 ps of hold at FF on port 0's link inputs while sign-off passed. The
  tile's ECO now pads every partition data input to 35 ps of hold through the views (131 inputs and
  156 buffers on L-79). Views written without the driving cell are not built.
- The clock aims are fitted to L-75's route stage, and the trim lands the mean of all of a
  partition's registers, not the boundary registers that the check compares (review row TRIM-5). A
  tile with another placement needs its aims set again from its own check. The later clock moves of
  the ECO shift the top's mean after the trim (TRIM-4), and FF is not trimmed (TRIM-8): L-79 reads
  17.0 ps at FF where L-75's route stage read 9.5 ps.
- The port's setup margin is thin: +0.3 ps at SS in its sign-off and inside each port in flat
  timing, on the selector's first stage. The ECO's estimate reads high after its reroute, by up to
  12 ps on L-67 on a path whose cells it left alone, and its 20 ps margin rests on that one reading.
- The ECO's repairs judge every net that they make without its wires (EST-0027 on the extracted
  database), so a hold buffer or a resized load can cost more once routed than the repair expects.
  The port's ECO keeps margins for that, and the tile's and the route table's ECOs do not.
- The tile's routing is clean on one pass of the ECO's marker step. The ECO's router left 3 markers
  on L-79, and the marker pass routed their one net again (review row ES-1).
- Release 1.0 is not cut.
- The scheduler's direct path is not work-conserving under a backlog of several VCs (SR-4). The
  `fairness` run passes its starvation bound (worst 39 cycles against 46) but counts 485 cycles over
  the four ports in which the row bus idled while a flit could be sent, and reports them as a miss,
  listed in `signoff/pending`. The `workload` run counts none.
- The partition benches (`designs/ipt_port.json`, `designs/ipt_rtab.json`) keep their eight runs and
  ran the bench of commit 74be1cb. The ten-run bench runs at the top.
- The reviews left RV-1, RV-2, RV-4 to RV-7, RV-10, RV-11, RV-13 to RV-15, RV-19, RV-21, RV-24 to
  RV-26, RV-29, RV-30, RV-32, PR-2, PR-3, CB-3, CB-4, CB-9, CB-12, CB-14, CB-16, CB-17, CB-20, CB-21,
  AR-2, AR-4, AR-5, SR-4, CA-1, CA-2, CA-5, CA-7, CA-13, CA-18, CA-20, ES-1 to ES-6, ES-8, RS-8 (the
  copy of the port's reset register), RS-10, RS-12, RS-13, RS-14, RS-17, TRIM-3 to TRIM-8 open or
  partly fixed (`doc/design_review.rst`).
- The port is about 1.6 times its estimate of 24,000 cells, so the tile is 407.81 x 312.66 um.

The RTL was frozen at commit 37e4f70. A later RTL change needs a reason from a report, a review or
a failing test. Such changes: commit e3c820f (the round-trip check's arming, L-24), commit 6fccde7
(the scheduler's direct path, for the rate goals) and commit bc8e51d (the short core and AXI resets,
the lookup hop resets and the VC of shared returns, each with a bench check that failed before it).
Commit 3a76028 corrected a comment. The ECO edits of `flow/eco/` all run in L-76 (the port's, on
L-70's database) and L-79, so no script is kept outside the build.

## Release

Release 1.0 is not cut, and no commit is tagged, because the `fairness` run's idle cycles are open
(SR-4). `signoff run --release` was not run on these builds.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, route-table partition | 0 ps, with 30 ps uncertainty and 5% derates | +18.7 ps | L-77 |
| Hold at SS and FF, route-table partition | 0 ps, with 10 ps uncertainty | +8.1 ps | L-77 |
| Setup at SS, port partition | 0 ps | +0.3 ps | L-76 |
| Hold at SS and FF, port partition | 0 ps, with 10 ps uncertainty | +8.4 ps | L-76 |
| Port register skew, port and route table | at most 50 ps | 26.2 ps, 20.4 ps | L-76, L-77 |
| Setup and hold, tile | 0 ps | +29.7 ps setup, +9.8 ps hold | L-79 |
| Port register skew, tile | at most 50 ps | 19.5 ps | L-79 |
| Flat timing of the tile, setup and hold | 0 ps | +0.3 ps setup inside each port, +8.6 ps hold, every interface between instances non-negative | own check on L-79 |
| Clock arrival at the partition boundaries | within 30 ps | 12.0 ps at SS, 17.0 ps at FF | own check on L-79 |
| Sustained rate a port (`port_gbps`) | at least 128 Gb/s | 128.000 Gb/s | L-79 |
| Route decision interval (`cycles_per_decision`) | at most 2 cycles | 2.000 | L-79 |
| Arrival to row bus (`rowbus_latency_cycles`) | at most 13 cycles | 11 | L-79 |
| Lookup round trip | at most 6 cycles | 4 in the pipeline; the top's assertion of at most 6 held | every bench run |
| Starting utilization of each partition | 54% | 52.65% route table, 53.31% port | own check on L-79 |
| Channels between partitions | at most 12 um | 10.80 um widest | own check on L-79 |
| Routing layers | M6 partitions, M7 top | M2 to M6 in the partitions and M2 to M7 in the tile, no marker | L-76, L-77, L-79 |
| SLVT share | at most 28% | 2.41% worst level | own check on L-79 |
| Static IR drop at SS | 2.0% top, 0.5% a partition, 2.5% a rail summed | top 1.329%, port 0.430%, route table 0.149%; worst rail sum 1.759% | L-79, L-76, L-77 |
| Outline | tile 130,000 um2, port 13,500, route table 8,300 | 127,505, 13,101, 8,088 um2 | L-79, L-76, L-77 |
| Cells as placed | about 125,000 | 149,281 in the three levels' netlists as sign-off counts them | L-79 |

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
