# Bonefish-IPT

Bonefish-IPT is the four-port input tile of a 64-port dragonfly switch, in ASAP7 at 1.0 GHz. Each
port takes one 128-bit flit a cycle from its link, hashes every packet's flow into a flowlet table,
chooses an output port among up to twelve route-table candidates weighted against egress
congestion, keeps the flits in a shared buffer of eight virtual channels and sends them on its row
bus toward the crossbar. The tile is built as a port partition (`ipt_port`, placed four times), a
route-table partition (`ipt_rtab`, four replicas of a 256 x 128 table) and a top (`bonefish_ipt`)
with the AXI4-Lite bridge, the congestion distribution and the row-bus stages.

![Tile after placement, run F-03](runs/img/bonefish_ipt_place.png)

The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst` and the
design review in `doc/design_review.rst`. Runs and their records are in `runs/`.

## Status

The figures here come from commit fb486dc (runs F-02 and F-03, and the bench) and commit 8dc35b1
(run F-01 and the CI checks).

Closed:
- RTL of every unit at full size, with SRAM, clock-gate and synchronizer wrappers. `BUF_DEPTH` is 64.
- The specification, the interface document and the design review with three reviews of the plan.
- Two Rumur models (`make model`, about 2.5 minutes).
- A self-checking top-level testbench of eight runs, all passing, with a transaction-level reference
  model. The mutant draw catches 26 of 30 over all modules and 17 of 20 in control logic.
- Synthesis, scan replacement, floorplan, power grid and placement of all three levels, each within
  5% of the 1.0 GHz period at SS.

Open:
- The workload narrowly misses two locked goals: 127.77 Gb/s against 128 and 2.004 cycles a
  decision against 2 (listed in `signoff/pending`). Credits return one a cycle while a departing tail
  frees two slots, so the link partner now and then runs out of credits.
- The port partition is about 1.6 times its estimate of 24,000 cells, and the tile about 158,000
  cells against 125,000, so the tile is 392.69 x 312.66 um.
- Not run yet: scan stitching, clock trees, hold repair, routing, GDS, the whole sign-off, flat
  timing, the IR-drop analysis of the top, coverage and the four-state simulation. Nothing is signed
  off.
- The credit model has one private slot a VC, so it does not show the case that three private slots
  avoid.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, port partition | WNS within 5% of 1.0 ns | -32.9 ps at placement | F-01 |
| Core clock at SS, route-table partition | WNS within 5% of 1.0 ns | +92.0 ps at placement | F-02 |
| Core clock at SS, top | WNS within 5% of 1.0 ns | +160.4 ps at placement | F-03 |
| Sustained rate a port (`port_gbps`) | at least 128 Gb/s | 127.77 Gb/s (open) | `workload`, fb486dc |
| Route decision interval (`cycles_per_decision`) | at most 2 cycles | 2.004 (open) | `workload`, fb486dc |
| Arrival to row bus (`rowbus_latency_cycles`) | at most 13 cycles | 11 | `workload`, fb486dc |
| Lookup round trip | at most 6 cycles | 4 in the pipeline; the top's assertion of at most 6 held | every bench run, fb486dc |
| Starting utilization of each partition | 54% | sized at 54% on the scan netlist | F-01, F-02 |
| Channels between partitions | at most 12 um | 5.4 um | F-03, floorplan check |
| Notch | the upper-right quarter | 196.34 x 156.33 um of 392.69 x 312.66 um | F-03, floorplan check |
| Routing layers | M6 partitions, M7 top | set in the flow, not yet routed | |
| SLVT share | at most 28% | 0% (synthesis uses RVT and LVT) | F-01 to F-03 |
| Static IR drop | 2.5% a rail, 0.5% a partition | not measured | |
| Cells as placed | about 125,000 | about 158,000 synthesized | F-01 to F-03 |

## Building

You need the machine's `signoff` command (the project's sign-off tool), Yosys with `read_slang`,
OpenROAD, Verilator, Rumur (Debian package `rumur`, for `make model` only), KLayout's Python module
(`$PYTHON_EXE`), and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off checks lock, design and bench at every level, the flow of `ipt_port` through placement, `signoff run --early` at every level, and the floorplan check with its failing case |
| `make synth-LEVEL`, `floorplan-LEVEL`, `pdn-LEVEL`, `place-LEVEL` | one flow stage of `ipt_port`, `ipt_rtab` or `bonefish_ipt`, each with a checkpoint in `build/flow/LEVEL/` |
| `make abstract-LEVEL` | a partition's LEF and its SS, TT and FF Liberty views, one corner a session |
| `make image-LEVEL` | a picture of the placed level |
| `make model` | the two Rumur models |
| `make floorplan-check` | the floorplan check on the placed partitions |

A stage runs again when the content of its inputs changes. `THREADS` (default 4) sets the thread
count of every OpenROAD run, so that runs repeat exactly. CI runs `.ci/run`, which calls `make ci`.
