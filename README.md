# Bonefish-IPT

Bonefish-IPT is the four-port input tile of a 64-port dragonfly switch, in ASAP7 at 1.0 GHz. Each
port takes one 128-bit flit a cycle from its link, hashes every packet's flow into a flowlet table,
chooses an output port among up to twelve route-table candidates weighted against egress
congestion, keeps the flits in a shared buffer of eight virtual channels and sends them on its row
bus toward the crossbar. The tile is built as a port partition (`ipt_port`, placed four times), a
route-table partition (`ipt_rtab`, four replicas of a 256 x 128 table) and a top (`bonefish_ipt`)
with the AXI4-Lite bridge, the congestion distribution and the row-bus stages.

![Tile routed on the L-45 and L-46 partition views, run L-47 (drawn by flow/scripts/image.py)](runs/img/bonefish_ipt_l47.png)

The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the
design review in `doc/design_review.rst` and the notes for placing the tile in the switch in
`doc/integration.rst`. Runs and their records are in `runs/`.

## Status

The design is not signed off. The figures below come from one clean `make signoff` at commit 7e2108c
(runs L-45 to L-47), with every level built from synthesis in an empty build folder, unless a row
names another run. Later commits change the documents, CI and the ECO's routing session (tried on the
tile's ECO stage alone), and no level was rebuilt at them.

| Run | Level | Flow commit | Reached |
|---|---|---|---|
| L-47 | `bonefish_ipt` | 7e2108c | clean `make signoff`, clock aims from L-41's offsets, GDS and whole sign-off run: SIGNOFF FAIL with 25 checks passed; routing and LVS fail on 5 shorts that the ECO's router retry left, slack fails at -28.5 ps on port 3's shared link credit output, levels fails on the route table's first report; goals pass; flat timing fails at -21.3 ps on the same path; clock boundary 31.7 ps at SS (`runs/top_layout.rst`) |
| L-46 | `ipt_rtab` | 7e2108c | clean `make signoff`: record failed on three bench figures that the direct-fill RTL improved; the run with `--record` and then `--release` ended SIGNOFF PASS (`runs/rtab_layout.rst`) |
| L-45 | `ipt_port` | 7e2108c | clean `make signoff` on the direct-fill RTL: SIGNOFF PASS with 29 checks, also with `--release`; setup +0.6 ps, hold +5.1 ps, port skew 47.8 ps, IR 0.499% (`runs/port_layout.rst`) |
| L-41 | `bonefish_ipt` | a2b5467 | the tile on the old RTL: 27 checks passed, no router marker, setup +39.3 ps, hold +10.3 ps; clock boundary 34.9 ps at SS (`runs/top_layout.rst`) |
| L-36 to L-38 | all three | f5b5d3e | clean `make signoff`: partitions SIGNOFF PASS with `--release`; tile SIGNOFF FAIL on two spacing markers at port 1's edge (`runs/top_layout.rst`) |

Earlier runs are in `runs/runs.rst`.

Closed:
- RTL of every unit at full size, with SRAM, clock-gate and synchronizer wrappers. `BUF_DEPTH` is 64.
- The workload's rate goals: 128.000 Gb/s and 2.000 cycles a decision on every port, no row-bus cycle
  lost with a sendable flit in the `workload` run, and the buffer no fuller at the end of the window
  than at its start (`runs/workload_rate.rst`). The tile's sign-off on L-47 passes all four goals,
  the die at 127,775 um2 among them. Every bench run passes at each level, nine at the top with
  `fairness`, mutants catch 27 of 30 over all modules and 19 of 20 in control logic, and coverage is
  99.7% of lines and 99.6% of branches.
- Both partitions signed off on the direct-fill RTL from the clean build, with `--release` (L-45,
  L-46), and their rows in `runs/signoff.csv` hold that RTL's figures.
- Two Rumur models (`make model`), which pass at 7e2108c (credit 1,056,374 states, flowlet
  3,128,270 states) and now run in CI.
- On L-47: the tile's hold (+10.9 ps), port skew (45.3 ps), clock slew, DRC deck, IR drop (1.258%),
  goals and the rest of its 25 checks pass. The own checks pass for scan shift through every chain of
  the three levels (8, 8 and 12 chains), the four-state check, SLVT share (1.95%), starting utilization
  (53.32% and 52.65%), channels (10.80 um) and the IR sum (1.757%).
- `make handoff` on the L-45 to L-47 build passed with 37 files, all of commit 7e2108c. The views are
  not committed.
- The specification, the interface document, the integration notes and the design review, including
  the review of the clock aims from L-41 (CA-1 to CA-4).

Open:
- The tile's ECO: its detailed router stopped on DRT-1231 at an SE pin of an untouched net, and the
  retry in the same session stayed at 232 markers, so sign-off found 46 markers and 5 shorts (routing,
  LVS). The ECO now routes in a session of its own and starts a new one after DRT-1231. Run only as
  the tile's ECO stage on a copy of L-47's routed database, that left 8 markers, all on one ECO net at
  port 1's edge whose cause was not found (`runs/top_layout.rst`).
- Port 3's shared link credit output misses setup by 28.5 ps in sign-off and 21.3 ps in flat timing
  (+174.7 ps on L-41). Port 3 launches 24 ps later than on L-41, and the port's clock-to-output is 9 ps
  longer on the direct-fill RTL. The rest of the loss lies in the tile's route and was not traced.
- The clock arrival at the partition boundaries fails at 31.7 ps at SS (27.5 ps at FF passes). The
  aims brought the scan hops between ports to 25.1 ps at most, but port 3 landed 17 ps later than the
  aims' model, so the route table clocks 31.7 ps before it (review rows CA-1, CA-2).
- The port passes with almost no margin: setup +0.6 ps, hold +5.1 ps, port skew 47.8 ps against 50 and
  IR drop 0.499% against 0.5%.
- `runs/signoff.csv` has no tile row, and release 1.0 is not cut.
- The scheduler's direct path is not work-conserving under a backlog of several VCs (SR-4). The
  `fairness` run passes its starvation bound (worst 39 cycles against 46) but counts 485 cycles over
  the four ports in which the row bus idled while a flit could be sent, and reports them as a miss,
  listed in `signoff/pending`. The `workload` run counts none.
- The reviews left RV-1, RV-2, RV-4 to RV-7, RV-10, RV-11, RV-13 to RV-15, RV-19, RV-21, RV-24 to
  RV-26, RV-29, RV-30, RV-32, PR-2, PR-3, CB-3, CB-4, CB-9, CB-12, CB-14, CB-16, CB-17, CB-20, CB-21,
  AR-2, AR-4, AR-5, SR-4, CA-1 and CA-2 open or partly fixed (`doc/design_review.rst`). The tile's
  setup and slew margins rest on single runs (L-10, L-13).
- The port is about 1.6 times its estimate of 24,000 cells, so the tile is 406.51 x 312.66 um.
- A one-cycle core reset can leave a cut packet on the row bus, because the row-bus stages take the
  reset two cycles before the ports; the bench ignores the row bus for 8 cycles after the reset pin
  falls, and the plan states it.

RTL freeze: the RTL was frozen at commit 37e4f70. A later RTL change needs a reason from a report, a
review or a failing test. Two such changes followed: commit e3c820f arms the top's round-trip check
only on a reset held four cycles (L-24), and commit 6fccde7 adds the scheduler's direct path, for the
two failing rate goals.

## Release

Release 1.0 is not cut, and no commit is tagged. `signoff run --release` passed at both partitions on
L-45 and L-46 (commit 7e2108c). It was not run on the tile, which is not signed off.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, route-table partition | 0 ps, with 30 ps uncertainty and 5% derates | +23.0 ps on the revised budgets | L-46 |
| Hold at SS and FF, route-table partition | 0 ps, with 10 ps uncertainty | +7.9 ps | L-46 |
| Setup at SS, port partition | 0 ps | +0.6 ps | L-45 |
| Hold at SS and FF, port partition | 0 ps, with 10 ps uncertainty | +5.1 ps | L-45 |
| Port register skew, port and route table | at most 50 ps | 47.8 ps, 21.8 ps | L-45, L-46 |
| Setup and hold, tile | 0 ps | -28.5 ps setup (open), +10.9 ps hold | L-47 |
| Port register skew, tile | at most 50 ps | 45.3 ps | L-47 |
| Flat timing of the tile, setup and hold | 0 ps | -21.3 ps setup at SS (open), +7.9 ps hold at FF; every other interface non-negative | own check on L-47 |
| Clock arrival at the partition boundaries | within 30 ps | 31.7 ps at SS (open), 27.5 ps at FF | own check on L-47 |
| Sustained rate a port (`port_gbps`) | at least 128 Gb/s | 128.000 Gb/s | L-47 |
| Route decision interval (`cycles_per_decision`) | at most 2 cycles | 2.000 | L-47 |
| Arrival to row bus (`rowbus_latency_cycles`) | at most 13 cycles | 11 | L-47 |
| Lookup round trip | at most 6 cycles | 4 in the pipeline; the top's assertion of at most 6 held | every bench run |
| Starting utilization of each partition | 54% | 52.65% route table, 53.32% port | own check on L-47 |
| Channels between partitions | at most 12 um | 10.80 um widest | own check on L-47 |
| Routing layers | M6 partitions, M7 top | M2 to M6 in the partitions with no marker; the tile has 46 markers (open) | L-45 to L-47 |
| SLVT share | at most 28% | 1.95% worst level | own check on L-47 |
| Static IR drop | 2.0% top, 0.5% a partition, 2.5% a rail summed | top 1.258%, port 0.499%, route table 0.149%; worst rail sum 1.757% | L-45 to L-47 |
| Outline | tile 130,000 um2, port 13,500, route table 8,300 | 127,775, 13,131, 8,088 um2 | L-45 to L-47 |
| Cells as placed | about 125,000 | 150,052 in the three levels' netlists as sign-off counts them | L-47 |

## Building

You need the machine's `signoff` command (the project's sign-off tool), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Rumur (Debian package
`rumur`, for `make model`, which CI runs) and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make -j 3 --output-sync=target ci` | the test command: the sign-off checks lock, design and bench at every level with mutants and coverage at the top, the flow of `ipt_port` through placement, `signoff run --early` at every level, and the floorplan check, which traces every scan chain, with its two failing cases, and the two Rumur models |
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
