# Bonefish-IPT

Bonefish-IPT is the four-port input tile of a 64-port dragonfly switch, in ASAP7 at 1.0 GHz. Each
port takes one 128-bit flit a cycle from its link, hashes every packet's flow into a flowlet table,
chooses an output port among up to twelve route-table candidates weighted against egress
congestion, keeps the flits in a shared buffer of eight virtual channels and sends them on its row
bus toward the crossbar. The tile is built as a port partition (`ipt_port`, placed four times), a
route-table partition (`ipt_rtab`, four replicas of a 256 x 128 table) and a top (`bonefish_ipt`)
with the AXI4-Lite bridge, the congestion distribution and the row-bus stages.

![Tile routed on the L-39 and L-40 partition views, run L-41 (drawn by flow/scripts/image.py)](runs/img/bonefish_ipt_l41.png)

The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the
design review in `doc/design_review.rst` and the notes for placing the tile in the switch in
`doc/integration.rst`. Runs and their records are in `runs/`.

## Status

The design is not signed off. The port's RTL changed in commit 6fccde7. An
arriving flit whose VC has nothing buffered now goes straight into the scheduler's flit registers, and
the workload then measures 128.000 Gb/s and 2.000 cycles a decision on every port, which meets both rate
goals (`runs/workload_rate.rst`). The layout figures below come from two commits:

- Commit a2b5467, with the RTL before that change: the port and route table were signed off again
  (L-39, L-40, SIGNOFF PASS) and the tile was rebuilt from its floorplan (L-41). The tile passed 27
  checks. Its routing is clean, and it failed only because its pending row for the two markers of L-38
  was still listed. Its goals (the old RTL's 127.77 Gb/s) and record stay open. Flat timing of the
  three levels passes (+4.4 ps setup, +8.5 ps hold), and of the own checks only the clock arrival at
  the partition boundaries fails, at 34.9 ps at SS against 30.
- The port on the new RTL: L-42 (commit d7ef167) missed setup by 7.4 ps on one link input, and L-43
  (commit 32ccd59, with 20 input buffers sized up in the ECO) passed every check but the record, whose bench figures the new RTL improved, and the run with `--record` (L-44) ended SIGNOFF PASS. The tile has not been
  built on the new port.

| Run | Level | Flow commit | Reached |
|---|---|---|---|
| L-43, L-44 | `ipt_port` | 32ccd59 | the direct-fill RTL, ECO with input buffers sized up, whole sign-off run: SIGNOFF FAIL on the record alone, setup +0.6 ps, hold +5.1 ps, port skew 47.8 ps; L-44, the same run with `--record`, SIGNOFF PASS (`runs/port_layout.rst`) |
| L-42 | `ipt_port` | d7ef167 | the direct-fill RTL from synthesis, whole sign-off run, SIGNOFF FAIL: setup -7.4 ps at one link input register, and the record, whose figures are the old RTL's (`runs/port_layout.rst`) |
| L-41 | `bonefish_ipt` | a2b5467 | side-edge halo and trimmed clock-pin aims, GDS and whole sign-off run: 27 checks passed, no router marker, setup +39.3 ps, hold +10.3 ps, port skew 37.8 ps; routing failed on its stale pending row; open goals and record; flat timing passed; clock boundary 34.9 ps at SS (`runs/top_layout.rst`) |
| L-39, L-40 | `ipt_port`, `ipt_rtab` | a2b5467 | tree and ECO stages run again, databases identical to L-36 and L-37, SIGNOFF PASS with 29 checks each (`runs/runs.rst`) |
| L-36 to L-38 | all three | f5b5d3e | clean `make signoff`: partitions SIGNOFF PASS with `--release`; tile SIGNOFF FAIL on two spacing markers at port 1's edge (`runs/top_layout.rst`) |
| L-31 | `ipt_port` | feafca3 | on the revised budgets, the run with `--record` ended SIGNOFF PASS, setup +3.0 ps, hold +9.7 ps (`runs/port_layout.rst`) |
| L-28 | `ipt_rtab` | ae8764c | on the revised budgets, the run with `--record` ended SIGNOFF PASS (`runs/rtab_layout.rst`) |

Earlier runs are in `runs/runs.rst`.

Closed:
- RTL of every unit at full size, with SRAM, clock-gate and synchronizer wrappers. `BUF_DEPTH` is 64.
- The workload's rate goals, in the bench: 128.000 Gb/s and 2.000 cycles a decision on every port, and
  in the `workload` run no row-bus cycle lost with a sendable flit and the buffer no fuller at the end of the window than at
  its start (the fifth attempt, `runs/workload_rate.rst`). Every bench run passes at each level, nine at the top with `fairness`,
  mutants catch 27 of 30 over all modules and 19 of 20 in control logic, and coverage is 99.7% of
  lines and 99.6% of branches.
- The specification, the interface document, the integration notes and the design review, including
  the reviews of the partition clock aims and side-edge halo (AR-1 to AR-7) and of the scheduler's
  direct path (SR-1 to SR-7).
- Two Rumur models (`make model`). The direct path changes neither the credit-return rules nor the
  flowlet unit, so they were not run again.
- The flow from synthesis to GDS as make stages with checkpoints, with the ECO stage on the routed
  database, and `make signoff` running the partitions' sign-off beside the top's build.
- Both partitions signed off on the revised budgets with the RTL before the direct path (L-39, L-40,
  and with `--release` on L-36, L-37).
- On L-41: the tile's setup, hold, port skew, clock slew, routing, DRC, LVS, IR drop and levels pass,
  with every cell kept 1.08 um off the partitions' side edges.
- Flat timing of the assembled tile on the one revised constraint set, with all four port sites and
  the route table at non-negative boundary slack at SS and FF in both modes (L-41, worst +14.1 ps setup
  on port 3's link inputs and +11.4 ps hold on port 0's). Each instance's slack is in `flow/budgets.tcl`
  beside the first budgets.
- The own checks on L-41: scan shift through every chain of the three levels with no mismatch, the
  four-state check, SLVT share, starting utilization, channels and the IR sum pass.
- Hand-off: `make handoff` copies and checks the views with a manifest, and `doc/integration.rst`
  gives the outline, pins, clocks, resets, scan, power and open items.

Open:
- The port on the new RTL: it passes sign-off (L-43, L-44) with almost no margin: setup +0.6 ps, hold +5.1 ps, port skew 47.8 ps against 50 and IR drop 0.499% against 0.5%, where the old RTL's port had +3.0 ps, +9.7 ps, 34.7 ps and 0.438%. `--release` was not run on it.
- The tile has not been rebuilt on the new port, so its sign-off, flat timing and own checks at this
  commit are still to run. `runs/signoff.csv` has no tile row, since `--record` is made once the tile
  passes.
- The clock arrival at the partition boundaries fails at 34.9 ps at SS on L-41 against 30 (27.6 ps at
  FF passes). A port's eight registers on a scan hop clock 13 to 20 ps after that port's own boundary
  mean, so port 2's read 34.9 ps after port 3's and port 1's 30.8 ps after port 0's. The route table is
  within 15.1 ps of every neighbour, where L-38 read it 31.3 ps before port 3.
- The scheduler's direct path is not work-conserving under a backlog of several VCs: a VC whose flit
  registers run empty with flits still listed waits for the fetch, and the row bus can idle meanwhile
  (SR-4). The bench's new `fairness` run (seven backlogged VCs and a late head into an empty eighth,
  FR-2) passes its starvation bound (worst 39 cycles against 46) but counts 485 cycles over the four
  ports in which the row bus idled while a flit could be sent. It reports them as a miss, listed in
  `signoff/pending`. The `workload` run counts none.
- The reviews left RV-1, RV-2, RV-4 to RV-7, RV-10, RV-11, RV-13 to RV-15, RV-19, RV-21, RV-24 to
  RV-26, RV-29, RV-30, RV-32, PR-2, PR-3, CB-3, CB-4, CB-9, CB-12, CB-14, CB-16, CB-17, CB-20, CB-21,
  AR-2, AR-4, AR-5 and SR-4 open or partly fixed (`doc/design_review.rst`). The tile's setup and slew
  margins are blanket values.
- `make handoff` on L-41's build fails, as it must, on 19 partition views: the partitions' final stages
  did not run again at a2b5467, since their databases came out identical, so their views keep the
  stamp of f5b5d3e, whose flow scripts differ. The hand-off needs one clean build at one commit.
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
L-36 and L-37, on the RTL before the direct path. It was not run on the tile, which is not signed off.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, route-table partition | 0 ps, with 30 ps uncertainty and 5% derates | +35.8 ps on the first budgets, +23.0 ps on the revised ones | L-26, L-40 |
| Hold at SS and FF, route-table partition | 0 ps, with 10 ps uncertainty | +7.8 ps, +7.9 ps | L-26, L-40 |
| Setup at SS, port partition | 0 ps | +3.0 ps on the old RTL; +0.6 ps on the direct-fill RTL | L-39; L-43 |
| Hold at SS and FF, port partition | 0 ps, with 10 ps uncertainty | +9.7 ps on the old RTL; +5.1 ps on the direct-fill RTL | L-39; L-43 |
| Port register skew, port and route table | at most 50 ps | 47.8 ps on the direct-fill RTL (34.7 ps before), 21.8 ps | L-43, L-40 |
| Setup and hold, tile | 0 ps | +39.3 ps setup, +10.3 ps hold | L-41 |
| Port register skew, tile | at most 50 ps | 37.8 ps | L-41 |
| Flat timing of the tile, setup and hold | 0 ps | +4.4 ps setup at SS, +8.5 ps hold at FF; boundary slack at least +14.1 and +11.4 ps | own check on L-41 |
| Clock arrival at the partition boundaries | within 30 ps | 34.9 ps at SS (open), 27.6 ps at FF | own check on L-41 |
| Sustained rate a port (`port_gbps`) | at least 128 Gb/s | 128.000 Gb/s (127.77 before the direct path) | `workload` at this commit |
| Route decision interval (`cycles_per_decision`) | at most 2 cycles | 2.000 (2.004 before) | `workload` at this commit |
| Arrival to row bus (`rowbus_latency_cycles`) | at most 13 cycles | 11 | `workload` |
| Lookup round trip | at most 6 cycles | 4 in the pipeline; the top's assertion of at most 6 held | every bench run |
| Starting utilization of each partition | 54% | 52.65% route table, 53.37% port | own check on L-41 |
| Channels between partitions | at most 12 um | 10.82 um widest | own check on L-41 |
| Routing layers | M6 partitions, M7 top | M2 to M6 in the partitions, M2 to M7 at the top, no marker | L-39 to L-41 |
| SLVT share | at most 28% | 2.07% worst level | own check on L-41 |
| Static IR drop | 2.0% top, 0.5% a partition, 2.5% a rail summed | top 1.45%; port 0.499% on the direct-fill RTL (0.438% before); VDD sum 1.888% on L-41, 1.949% with the new port (sum by hand) | L-41, L-43 |
| Outline | tile 130,000 um2, port 13,500, route table 8,300 | 127,100, 13,056, 8,088 um2 | L-39 to L-41 |
| Cells as placed | about 125,000 | 148,848 in the three levels' netlists as sign-off counts them | L-41 |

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
