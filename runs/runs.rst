Runs
====

Each row is one flow run that decided something. WNS and TNS are setup figures at SS with ideal
clocks unless the stage says otherwise. A dash means that the figure was not measured in that run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - S-01
     - ``ipt_port``
     - 782f68c
     - synthesis, three depths
     - -
     - -
     - -
     - -
     - -
     - 37,714 to 45,164 cells
     - Buffer depth and mapping script
   * - P-01
     - ``ipt_port``
     - 782f68c
     - placement, two ABC scripts
     - -313, -187
     - -103, -55
     - -
     - -
     - -
     - +3.7% cell area for the second
     - Buffer depth and mapping script
   * - P-02
     - ``ipt_port``
     - d8439d0
     - placement
     - -186.6
     - -54.4
     - -
     - 0 (earlier netlist)
     - -
     - 37,717 cells, 167.83 x 70.20 um
     - First placement of the port partition
   * - R-01
     - ``ipt_rtab``
     - before 782f68c
     - floorplan, one R0 row
     - -
     - -
     - -
     - -
     - -
     - floorplan check failed
     - Route-table macro arrangement
   * - R-02
     - ``ipt_rtab``
     - d8439d0
     - placement
     - +110.5
     - 0
     - -
     - 0 (earlier netlist)
     - -
     - 4,541 cells, 86.78 x 90.72 um
     - Route-table macro arrangement
   * - T-01
     - ``bonefish_ipt``
     - before 782f68c
     - placement, global route stopped
     - +160.7
     - 0
     - -
     - not converged
     - -
     - 3,061 cells, L 274.05 x 312.66 um
     - First placement of the tile top
   * - P-03
     - ``ipt_port``
     - 88f4a03
     - placement, with scan
     - -32.7
     - -1.62
     - -
     - -
     - -
     - 37,847 cells, 7,014 um2
     - Port timing at placement
   * - P-04
     - ``ipt_port``, ``ipt_rtab``
     - 53c5fe6
     - placement, with and without scan
     - -64.6, +92.0
     - -9.70, 0
     - -
     - -
     - -
     - +10.6% and +16.1% cell area
     - Scan replacement before the floorplan
   * - T-02
     - ``bonefish_ipt``
     - 13b6f57
     - placement, quarter notch
     - +171.0
     - 0
     - -
     - -
     - -
     - L 362.02 x 312.66 um
     - Tile outline with a quarter notch
   * - F-01
     - ``ipt_port``
     - 8dc35b1
     - placement, with scan
     - -32.9
     - -2.16
     - -
     - -
     - -
     - 37,847 cells, 184.46 x 70.20 um, 57%
     - Placement at the first landing
   * - F-02
     - ``ipt_rtab``
     - fb486dc
     - placement, with scan
     - +92.0
     - 0
     - -
     - -
     - -
     - 4,541 cells, 89.15 x 90.72 um
     - Placement at the first landing
   * - F-03
     - ``bonefish_ipt``
     - fb486dc
     - placement, with scan
     - +160.4
     - 0
     - -
     - -
     - -
     - L 392.69 x 312.66 um
     - Placement at the first landing
   * - C-01
     - ``ipt_rtab``, ``ipt_port``
     - 414b62c
     - clock tree and repair, SRAM clocks on the macro tree
     - +90.4, -0.6
     - 0, -0.6 (port)
     - +7.5, -90.6 at FF
     - -
     - -
     - 190 and 1 hold buffers
     - Clock trees
   * - C-02
     - ``ipt_port``
     - 414b62c
     - clock tree, setup margin, hold allowed to cost setup
     - -7.8
     - -
     - -14.9 at FF
     - -
     - -
     - 2,941 hold buffers
     - Clock trees
   * - C-03
     - ``ipt_rtab``
     - dd524e9
     - clock tree on stitched chains, SRAM clock buffers
     - +61.3
     - 0
     - +7.5
     - -
     - -
     - 762 hold buffers
     - Clock trees
   * - C-04
     - ``bonefish_ipt``
     - dd524e9
     - clock tree on placed partition views
     - -4,648 before repair
     - -
     - -538 at the AXI crossings
     - -
     - -
     - 1,302 delay buffers from the tree builder
     - Clock trees
   * - C-05
     - ``bonefish_ipt``
     - dd524e9
     - clock tree with the AXI delay chain
     - -93.3
     - -0.9
     - -15.9
     - -
     - -
     - 1,211 hold buffers
     - Clock trees
   * - G-01
     - ``bonefish_ipt``
     - dd524e9
     - global route, M2 to M7
     - -
     - -
     - -
     - 141,997
     - -
     - -
     - Top global route
   * - G-02
     - ``bonefish_ipt``
     - bbd2d3d
     - global route with M8 at no capacity
     - -
     - -
     - -
     - 18,486
     - -
     - -
     - Top global route
   * - L-01
     - ``ipt_rtab``
     - bb9b69a
     - GDS and whole sign-off
     - +20.8, extracted
     - 0
     - +5.4 at FF
     - 0
     - 0 judged
     - 7,047 cells
     - Route-table partition to GDS
   * - L-02
     - ``ipt_rtab``
     - 25c23b6
     - GDS and whole sign-off
     - +19.8, extracted
     - 0
     - -0.27 at FF
     - 0
     - 0 judged
     - 6,914 cells
     - Route-table partition to GDS
   * - G-03
     - ``bonefish_ipt``
     - 6fb9463
     - global route, right channel at 10.8 um
     - -
     - -
     - -
     - 4,640 after three rounds, no convergence in 100
     - -
     - -
     - Top global route
   * - L-04
     - ``bonefish_ipt``
     - 6fb9463
     - clock tree on interim port views, global route stopped
     - -38.2
     - -0.48
     - +7.7
     - see G-03
     - -
     - L 401.33 x 312.66 um, 992 hold buffers
     - Top on interim views
   * - L-03
     - ``ipt_port``
     - bb9b69a
     - detailed routing, stopped unconverged
     - -42.2 at global route
     - -0.79
     - +7.4 at global route
     - 0 at global route
     - 1,703 router markers when stopped in the third iteration
     - 37,635 cells synthesized, 3,025 hold buffers
     - Port partition toward GDS
   * - G-04
     - ``bonefish_ipt``
     - 1b25088 to 16ba9a4
     - global route on interim views, five rounds, congestion allowed
     - -
     - -
     - -
     - 3,241, then 2,618, then 830
     - -
     - -
     - Top global route
   * - L-05
     - ``ipt_port``
     - d075277
     - detailed routing, stopped after three iterations
     - -50.5 at global route
     - -0.05
     - +5.2 at global route
     - 0 at global route
     - 2,901 router markers after the third iteration
     - 45,308 cells after the tree, 4,083 and 186 hold buffers
     - Port partition toward GDS
   * - L-06
     - ``ipt_rtab``
     - 98b5697, final views at 136810d
     - GDS and a whole sign-off run, SIGNOFF OPEN
     - +14.4, extracted
     - 0
     - -0.50 at FF
     - 0
     - 0
     - 6,951 cells
     - Route-table partition to GDS
   * - L-07
     - ``bonefish_ipt``
     - 16ba9a4 and b4426a1
     - routed and extracted on interim port views, partial sign-off run
     - -32.5, extracted
     - -0.09
     - -25.6 at FF
     - 0
     - 0 router markers
     - 405.22 x 312.66 um, 49% utilization
     - Top on interim views
   * - L-08
     - ``ipt_port``
     - 5aacd86
     - detailed routing, first iteration
     - -33.1 at global route
     - -0.30
     - +0.5 at global route
     - 0 at global route
     - 18,612 router markers after the first iteration
     - 7 and 176 hold buffers
     - Port partition toward GDS
   * - L-09
     - ``ipt_rtab``
     - 3c23bfa, rebuilt at a9b1251
     - GDS and a whole sign-off run, SIGNOFF PASS
     - +22.8, extracted
     - 0
     - +0.075 at FF
     - 0
     - 0
     - 4,337 cells
     - Route-table partition to GDS
   * - L-09
     - ``ipt_port``
     - 3c23bfa, rerun at a9b1251
     - detailed routing, 120 markers after eleven iterations and converging
     - -0.4 at global route
     - -0.0004
     - +10.4 at global route
     - 0 at global route
     - 19,212 markers after the first iteration
     - 209 gated trees collapsed
     - Port partition toward GDS
   * - L-10
     - ``bonefish_ipt``
     - a9b1251
     - routed and extracted on global-route port views
     - -31.2, extracted
     - -0.06
     - +7.4 at FF
     - 0
     - 0 router markers
     - 61,475 um2, 49% utilization, 2,202 hold buffers
     - Top on interim views
   * - L-11
     - ``bonefish_ipt``
     - 395e0b6
     - routed and extracted on global-route port views, partial sign-off run
     - +8.1, sign-off
     - 0
     - -8.4 at FF
     - 0
     - 0 router markers
     - 61,513 um2, 49% utilization
     - Top on interim views
   * - L-12
     - ``bonefish_ipt``
     - 2a153de
     - routed and extracted on global-route port views, partial sign-off run
     - +2.5, sign-off
     - 0
     - -7.9 at FF
     - 0
     - 0 router markers
     - 51 clock split buffers
     - Top on interim views
   * - L-13
     - ``bonefish_ipt``
     - 1b72ccd
     - routed and extracted on global-route port views, partial sign-off run
     - -20.0, sign-off
     - -0.03
     - passed
     - 0
     - 0 router markers
     - 18 leaf drivers moved, 19 split buffers
     - Top on interim views
   * - L-14
     - ``bonefish_ipt``
     - 8470d00
     - routed and extracted on global-route port views from the L-13 tree, partial sign-off run
     - +15.5, sign-off
     - 0
     - +6.3 at FF
     - 0
     - 0 router markers
     - clocks check failed (port skew 56 ps, 18 clock pins over 60 ps)
     - Top on interim views

   * - L-15
     - ``ipt_rtab``
     - c3d8e9e
     - GDS and whole sign-off run, SIGNOFF PASS
     - +29.7, sign-off
     - 0
     - +0.5 at FF
     - 0
     - 0 router markers
     - chains of 90 to 276 flip-flops
     - ``runs/rtab_layout.rst``
   * - L-15
     - ``ipt_port``
     - c3d8e9e
     - chains by clock gate, padded cells, detailed routing stopped after six iterations (0 to 5), GDS and whole sign-off run, SIGNOFF FAIL
     - -107.9, sign-off
     - -1.06
     - +6.5 at FF
     - 0
     - 464 router markers after iteration 5
     - 833 hold buffers after the tree
     - ``runs/port_layout.rst``
   * - L-16
     - ``bonefish_ipt``
     - c3d8e9e
     - stopped in the last hold round's global route, on global-route port views
     - -812.7, global route
     - -0.84
     - -8.8 at FF, global route
     - 0
     - -
     - 16 leaf drivers moved, 31 split buffers
     - ``runs/top_interim.rst``
   * - L-17
     - ``bonefish_ipt``
     - 57eabcb
     - routed and extracted on global-route port views, partial sign-off run
     - -24.8, sign-off
     - -0.02
     - +5.0 at FF
     - 0
     - 0 router markers
     - clocks check failed (port skew 93 ps, 8 clock pins over 60 ps)
     - ``runs/top_interim.rst``
   * - E-01
     - ``ipt_port``
     - e86ffad, earlier form
     - ECO trial on the L-15 routing, stopped after router iteration 1
     - +0.2, ECO estimate
     - -
     - 73 hold buffers added
     - -
     - 5,665 router markers after iteration 1
     - 115 cells changed, 298 nets taken up
     - ``runs/port_layout.rst``
   * - R-01
     - ``ipt_port``
     - dd1ae44
     - L-15 global routes without the spacing rule on gated clock nets, router iterations 0 and 1
     - -
     - -
     - -
     - 0
     - 1,595 router markers after iteration 1 (L-15: 4,426)
     - 13 and 11 minutes on six threads
     - ``runs/port_layout.rst``
   * - L-18
     - ``bonefish_ipt``
     - cf46a2d, e86ffad
     - routed on the L-15 partitions' final views, GDS, whole sign-off run, flat timing and own checks
     - +38.6, sign-off
     - 0
     - +12.2, sign-off
     - 0
     - 0 router markers
     - SIGNOFF FAIL with 22 checks passed; VSS drop 26.8% on the channel rows
     - ``runs/top_layout.rst``
   * - L-19
     - ``ipt_port``
     - 991ba4f
     - rebuilt from synthesis, routed clean, ECO stage, GDS and whole sign-off run, SIGNOFF FAIL
     - +1.8, sign-off
     - 0
     - +9.3 at FF
     - 0
     - 0 router markers after iteration 6
     - one clock gate's pin dropped by the tree builder, 39 registers unclocked
     - ``runs/port_layout.rst``
   * - L-20
     - ``bonefish_ipt``
     - 991ba4f
     - routed on the L-15 partitions' views with the channel rows and tree changes, layout checks of sign-off
     - +3.4, sign-off
     - 0
     - +17.5
     - 0
     - 0 router markers
     - VSS drop 1.20% (L-18: 26.8%), port skew 57.7 ps
     - ``runs/top_layout.rst``
   * - L-21
     - ``bonefish_ipt``
     - 991ba4f
     - routed on the L-19 port's views, GDS and whole sign-off run, SIGNOFF FAIL
     - -6.8, sign-off
     - -0.01
     - +16.1
     - 0
     - 0 router markers
     - 22 checks passed; 58 scan-enable slew pins, port skew 88.9 ps, 26 nets with M8 pieces
     - ``runs/top_layout.rst``
   * - L-22
     - ``ipt_port``
     - 3bf16a1
     - rebuilt from the tree with the dropped clock gate reconnected, ECO stage, GDS and whole sign-off run, SIGNOFF PASS
     - +4.3, sign-off
     - 0
     - +12.2 at FF
     - 0
     - 0 router markers after iteration 6
     - 27 checks passed, 848 hold buffers after the tree
     - ``runs/port_layout.rst``
   * - L-24
     - ``ipt_rtab``
     - c8dbd12
     - rebuilt from synthesis on a new machine, GDS and whole sign-off run, SIGNOFF FAIL
     - -7.0, sign-off
     - -0.007
     - +3.9
     - 0
     - 0 router markers
     - entry output setup, and the bench's round-trip check armed on a power-up value with seed 1
     - ``runs/rtab_layout.rst``
   * - L-25
     - ``ipt_port``
     - c8dbd12
     - rebuilt from synthesis on a new machine, ECO stage, GDS and whole sign-off run, SIGNOFF PASS
     - +4.3, sign-off
     - 0
     - +12.2 at FF
     - 0
     - 0 router markers after iteration 6
     - 28 checks passed, every figure as L-22
     - ``runs/port_layout.rst``
   * - L-26
     - ``ipt_rtab``
     - d32fa39
     - 15 ps setup margin at global route and the ECO stage, GDS and whole sign-off run, SIGNOFF PASS
     - +35.8, sign-off
     - 0
     - +7.8
     - 0
     - 0 router markers after the ECO
     - 28 checks passed
     - ``runs/rtab_layout.rst``
   * - L-27
     - ``bonefish_ipt``
     - c90322e
     - on the L-25 and L-26 views, GDS, whole sign-off run (SIGNOFF FAIL, 22 checks passed) and flat timing
     - +24.5, sign-off; -18.0 flat
     - 0; -0.084 flat
     - +16.3; +8.9 flat at FF
     - 0
     - 0 markers; 30 nets on M8
     - 127,100 um2 die; port skew 63.9 ps
     - ``runs/top_layout.rst``
   * - L-28
     - ``ipt_rtab``
     - ae8764c
     - on the revised budgets, ECO stage, GDS and whole sign-off run, 28 checks passed, ``record`` failed on three new bench figures; a second run with ``--record`` ended SIGNOFF PASS
     - +23.0, sign-off
     - 0
     - +7.9
     - 0
     - 0 router markers after the ECO
     - 6,718 cells, 1,045.3 um2
     - ``runs/rtab_layout.rst``
   * - L-29
     - ``ipt_port``
     - 0ab0a07
     - on the revised budgets, routed clean, ECO stage and final extraction; no sign-off run
     - -26.6, flow extraction, one clock-gate enable
     - -0.029
     - +14.1
     - 0
     - 0 router markers after the ECO
     - -
     - ``runs/port_layout.rst``
   * - L-30
     - ``ipt_rtab``
     - c15c645
     - rebuilt from synthesis on a new machine, GDS and whole sign-off run, SIGNOFF PASS, 29 checks passed
     - +23.0, sign-off
     - 0
     - +7.9
     - 0
     - 0 router markers after the ECO
     - 6,718 cells
     - ``runs/rtab_layout.rst``
   * - L-31
     - ``ipt_port``
     - feafca3
     - on the revised budgets, SLVT swap of the link gate in the ECO, GDS and whole sign-off run; the run with ``--record`` ended SIGNOFF PASS
     - +3.0, sign-off
     - 0
     - +9.7
     - 0
     - 0 router markers after the ECO
     - 41,508 cells
     - ``runs/port_layout.rst``
   * - L-32
     - ``bonefish_ipt``
     - c6b9c79
     - on the L-31 and L-30 views, GDS and whole sign-off run, SIGNOFF OPEN with 26 checks passed, flat timing and the own checks
     - +39.7, sign-off; -17.6 flat
     - 0; -0.018 flat
     - +3.9; -3.7 flat at FF
     - 0
     - 1 M4 marker after the ECO
     - port skew 59.0 ps
     - ``runs/top_layout.rst``
   * - L-33, L-34, L-35
     - all three
     - 96b12e0
     - ``make signoff`` from a clean checkout: port and route table repeat L-31 and L-30, SIGNOFF PASS; tile SIGNOFF FAIL on a stale pending row, 25 checks passed; flat timing and the own checks
     - +26.3, sign-off; +4.4 flat
     - 0
     - +9.1; +6.9 flat at FF
     - 0
     - 1 M4 and 1 M6 marker after the ECO
     - port skew 41.7 ps
     - ``runs/top_layout.rst``
   * - L-36, L-37
     - ``ipt_port``, ``ipt_rtab``
     - f5b5d3e
     - ``make signoff`` from a clean checkout beside the locked limits: every figure as L-31 and L-30, SIGNOFF PASS with 29 checks each, and ``--release`` passed
     - +3.0, +23.0, sign-off
     - 0
     - +9.7, +7.9
     - 0
     - 0 router markers after the ECO
     - 41,508 and 6,718 cells
     - ``runs/port_layout.rst``, ``runs/rtab_layout.rst``
   * - L-38
     - ``bonefish_ipt``
     - f5b5d3e
     - on the L-36 and L-37 views, GDS and whole sign-off run, SIGNOFF FAIL with 27 checks passed; flat timing and the own checks
     - +28.0, sign-off; +4.4 flat
     - 0
     - +9.1; +6.8 flat at FF
     - 0
     - 1 M4 and 1 M6 marker after the ECO
     - port skew 41.7 ps
     - ``runs/top_layout.rst``
   * - L-39, L-40
     - ``ipt_port``, ``ipt_rtab``
     - a2b5467
     - tree and ECO stages run again on the changed scripts, with databases identical to L-36 and L-37; whole sign-off run, SIGNOFF PASS with 29 checks each
     - +3.0, +23.0, sign-off
     - 0
     - +9.7, +7.9
     - 0
     - 0 router markers after the ECO
     - 41,508 and 6,718 cells
     - ``runs/port_layout.rst``
   * - L-41
     - ``bonefish_ipt``
     - a2b5467
     - rows cut 1.08 um from the partitions' side edges, clock-pin aims by L-38's offsets with the trim; GDS and whole sign-off run, 27 checks passed, routing failed only on its stale pending row; flat timing and the own checks
     - +39.3, sign-off; +4.4 flat
     - 0
     - +10.3; +8.5 flat at FF
     - 0
     - 0 router markers after the ECO
     - port skew 37.8 ps, 148,848 cells in all levels
     - ``runs/top_layout.rst``
   * - L-42
     - ``ipt_port``
     - d7ef167
     - the direct-fill RTL from synthesis to GDS, ECO with the router's access-point retry; whole sign-off run
     - -7.4, sign-off, one link input
     - -0.007
     - +4.3
     - 0
     - 0 router markers after the ECO, one DRT-1231 stop retried
     - 42,684 cells, port skew 47.6 ps, IR 0.499%
     - ``runs/port_layout.rst``
   * - L-43
     - ``ipt_port``
     - 32ccd59
     - the direct-fill RTL, ECO with 20 input buffers sized up; whole sign-off run, 28 checks passed, record failed on the three improved bench figures
     - +0.6, sign-off
     - 0
     - +5.1
     - 0
     - 0 router markers after the ECO, one DRT-1231 stop retried
     - 42,684 cells, port skew 47.8 ps, IR 0.499%
     - ``runs/port_layout.rst``
   * - L-44
     - ``ipt_port``
     - 32ccd59
     - the L-43 database, whole sign-off run with ``--record``, SIGNOFF PASS with 28 checks
     - +0.6, sign-off
     - 0
     - +5.1
     - 0
     - 0
     - 42,684 cells
     - ``runs/port_layout.rst``
   * - L-45
     - ``ipt_port``
     - 7e2108c
     - clean ``make signoff`` from synthesis on the direct-fill RTL; whole sign-off run, SIGNOFF PASS with 29 checks and the figures of L-43 and L-44, then ``--release``
     - +0.6, sign-off
     - 0
     - +5.1
     - 0
     - 0 router markers after the ECO, one DRT-1231 stop retried
     - 42,684 cells, port skew 47.8 ps, IR 0.499%
     - ``runs/port_layout.rst``
   * - L-46
     - ``ipt_rtab``
     - 7e2108c
     - clean ``make signoff`` from synthesis; whole sign-off run, 28 checks passed, record failed on three bench figures that the direct-fill RTL improved; a run with ``--record``, then ``--release``
     - +23.0, sign-off
     - 0
     - +7.9
     - 0
     - 0 router markers after the ECO
     - 6,718 cells, port skew 21.8 ps, IR 0.149%
     - ``runs/rtab_layout.rst``
   * - L-47
     - ``bonefish_ipt``
     - 7e2108c
     - clean ``make signoff`` on the L-45 and L-46 views, clock aims from L-41's offsets; GDS and whole sign-off run, SIGNOFF FAIL with 25 checks passed (routing, LVS, slack, levels); flat timing and the own checks
     - -28.5, sign-off, port 3's shared link credit output; -21.3 flat
     - 0
     - +10.9; +7.9 flat at FF
     - 0
     - 226 router markers after the ECO's DRT-1231 retry, 46 in sign-off
     - port skew 45.3 ps, 150,052 cells in all levels
     - ``runs/top_layout.rst``
   * - L-48
     - ``ipt_port``
     - f7802ee
     - clean ``make signoff`` from synthesis, with the constraints read after the parasitics; whole sign-off run, SIGNOFF FAIL with 28 checks passed (slack)
     - -2.9, sign-off, link input into the buffer's write data; -6.0 in the final stage
     - 0
     - +9.7
     - 0
     - 0 router markers after the ECO, one DRT-1231 stop retried in a new session
     - 42,628 cells, port skew 46.7 ps, IR 0.499%
     - ``runs/port_layout.rst``
   * - L-49
     - ``ipt_rtab``
     - f7802ee
     - clean ``make signoff`` from synthesis, with the constraints read after the parasitics; whole sign-off run, SIGNOFF FAIL with 28 checks passed (electrical: 41 scan-enable pins at 360 ps)
     - +29.3, sign-off
     - 0
     - +8.2
     - 0
     - 0 router markers after the ECO
     - 6,706 cells, port skew 22.2 ps, IR 0.152%
     - ``runs/rtab_layout.rst``
   * - L-51
     - ``ipt_rtab``
     - ec63530
     - L-49's tree-stage database routed again in a copy of the build folder, with the test controls freed for slew repair; whole sign-off run with its own ``--out``, SIGNOFF PASS with 28 checks (the lock check does not apply outside the checkout)
     - +18.7, sign-off
     - 0
     - +8.1
     - 0
     - 0 router markers after the ECO
     - 6,707 cells, port skew 20.4 ps, IR 0.150%
     - ``runs/rtab_layout.rst``
   * - L-52
     - ``ipt_port``
     - 0ec66c5
     - L-48's routed database through the ECO again in a copy of the build folder, with the test controls freed for slew repair and a 10 ps setup margin; whole sign-off run with its own ``--out``, SIGNOFF FAIL with 27 checks passed (slack; the lock check does not apply outside the checkout)
     - -0.2, sign-off, ``lnk_rx_valid`` into the link clock gate's enable; -1.0 in the final stage
     - 0
     - +9.7
     - 0
     - 0 router markers after the ECO, one DRT-1231 stop retried in a new session
     - 42,673 cells, port skew 47.0 ps, IR 0.499%
     - ``runs/port_layout.rst``
   * - L-50
     - ``bonefish_ipt``
     - f7802ee
     - clean ``make signoff`` on the L-48 and L-49 views, constraints read after the parasitics, aims moved by L-47's offsets; the first ECO marker pass stopped by hand for time; GDS and whole sign-off run, SIGNOFF FAIL with 25 checks passed (levels, and slack and LVS on stale pending rows; routing and record open); flat timing and the own checks
     - +43.7, sign-off; +1.2 flat
     - 0
     - +7.2; -6.0 flat at FF inside the route table
     - 0
     - 3 router markers after the ECO, 3 in sign-off
     - port skew 25.4 ps, 150,052 cells in all levels
     - ``runs/top_layout.rst``
   * - L-53
     - ``ipt_port``
     - 40aeac0
     - clean ``make signoff``, the link gate's clock delayed behind an SLVT ``BUFx2`` in the ECO; whole sign-off run SIGNOFF FAIL with 28 checks passed (slack on its stale pending row alone), then SIGNOFF PASS with 29 checks on the same build with the pending list of commit e4e55a4
     - +9.9, sign-off
     - 0
     - +6.5
     - 0
     - 0 router markers after the ECO
     - 42,581 cells, port skew 34.8 ps, IR 0.499%
     - ``runs/port_layout.rst``
   * - L-54
     - ``ipt_rtab``
     - 40aeac0
     - clean ``make signoff``, SIGNOFF PASS with 29 checks
     - +18.7, sign-off
     - 0
     - +8.1
     - 0
     - 0 router markers after the ECO
     - port skew 20.4 ps, IR 0.150%
     - ``runs/rtab_layout.rst``
   * - L-55
     - ``bonefish_ipt``
     - 40aeac0
     - clean ``make signoff`` on the L-53 and L-54 views, every partition pin with a buffer of its own, aims moved by L-50's offsets; whole sign-off run SIGNOFF FAIL with 27 checks passed (levels on its stale pending row; routing and record open), ``--only levels`` passes with the row removed; flat timing and the own checks
     - +41.6, sign-off; +9.9 flat
     - 0
     - +8.4; -5.9 flat at FF in shift mode on a tile input
     - 0
     - 4 router markers after the ECO, 4 in sign-off
     - port skew 29.1 ps, clock boundary 27.0 ps at SS, 150,052 cells in all levels
     - ``runs/top_layout.rst``
   * - L-56
     - ``ipt_port``
     - ae81cd3 with the port ECO edit of 40aeac0 uncommitted
     - the L-53 ECO as a trial on a copy of L-52's routed port, then the final stage and ``signoff run --only slack`` with its own ``--out``
     - +9.9, sign-off
     - 0
     - +6.5
     - 0
     - 0 router markers after the ECO
     - same figures as L-53
     - ``runs/port_layout.rst``
   * - L-57, L-58
     - ``bonefish_ipt``
     - b173b41, with the strip uncommitted for L-57
     - the current ECO on a copy of L-50's routed tile, with the M7 edge strip (L-57) and without it (L-58), four threads, not timed after the route
     - -
     - -
     - -
     - -
     - 0 (L-57) and 16 (L-58) router markers after the ECO
     - -
     - ``runs/top_layout.rst``
   * - L-59
     - ``bonefish_ipt``
     - 24fd76f
     - the ECO with the M7 edge strip on a copy of L-55's routed tile, eight threads, not timed after the route
     - -
     - -
     - -
     - -
     - 1 router marker after the ECO, at the notch
     - -
     - ``runs/top_layout.rst``
   * - L-60
     - ``ipt_port``
     - 74be1cb
     - clean ``make signoff SIGNOFF_FLAGS=--record`` with the shared returns per VC, M6 straps every 2.7 um, power and IR drop at SS
     - -26.7, sign-off
     - 0.065
     - +7.8
     - 0
     - 0 router markers after the ECO
     - 42,307 cells, 13,101 um2
     - ``runs/port_layout.rst``
   * - L-61
     - ``ipt_rtab``
     - 74be1cb
     - clean ``make signoff SIGNOFF_FLAGS=--record``, power and IR drop at SS
     - +18.7, sign-off
     - 0
     - +8.1
     - 0
     - 0
     - 6,707 cells, 8,088 um2
     - ``runs/rtab_layout.rst``
   * - L-63
     - ``ipt_port``
     - dfcac31, with the register sizing step uncommitted
     - the ECO with a register sizing step on a copy of L-60's routed port, then the final stage
     - -82.7, final stage
     - 0.427
     - +6.8
     - -
     - 0 router markers after the ECO
     - -
     - ``runs/port_layout.rst``
   * - L-62
     - ``bonefish_ipt``
     - 3571316
     - clean build on the L-60 and L-61 views, ``signoff run --record``: SIGNOFF OPEN, 28 checks passed, ``levels`` open on the port
     - +42.9, sign-off
     - 0
     - +0.6
     - 0
     - 0 router markers after the ECO's marker pass
     - 9,449 cells, 127,505 um2
     - ``runs/top_layout.rst``
   * - L-64
     - ``ipt_port``
     - da2c62f, with M6 every 5.4 um uncommitted
     - L-60's floorplan through the old grid, placement, the tree and global route, in a copy
     - -35.0, global route
     - -
     - -
     - 0
     - -
     - -
     - ``runs/port_layout.rst``
   * - L-65
     - ``ipt_port``
     - da2c62f, with the ECO's sizing-only repair uncommitted
     - the ECO without clones or buffers on a copy of L-60's routed port, then the final stage
     - -25.8, final stage
     - 0.108
     - +6.8
     - -
     - 0 router markers after the ECO
     - -
     - ``runs/port_layout.rst``
   * - L-66
     - ``ipt_rtab``
     - da2c62f, with the ECO's sizing-only repair uncommitted
     - the same ECO on a copy of L-61's routed route table, seven threads, then the final stage
     - +18.7, final stage
     - 0
     - +8.1
     - -
     - 0 router markers after the ECO
     - -
     - ``runs/port_layout.rst``
   * - L-67
     - ``ipt_port``
     - 3a76028
     - the route stage on L-60's tree with nets of more than 64 loads split, the ECO and final stage, ``signoff run --record``: SIGNOFF FAIL on setup alone
     - -9.4, sign-off
     - 0.012, final stage
     - +5.9
     - 0
     - 0 router markers after the ECO
     - 42,716 cells, 13,101 um2
     - ``runs/port_layout.rst``
   * - L-68
     - ``ipt_rtab``
     - 3a76028
     - the route stage and the ECO again on L-61's tree, ``signoff run --record``: SIGNOFF PASS with 28 checks, the figures of L-61
     - +18.7, sign-off
     - 0
     - +8.1
     - 0
     - 0
     - 6,707 cells, 8,088 um2
     - ``runs/rtab_layout.rst``
   * - L-69
     - ``ipt_port``
     - 3a76028, with the ECO's hold margin of 8 ps uncommitted
     - the ECO on a copy of L-67's routed port, then the final stage
     - -1.6, final stage
     - 0.002
     - +6.4
     - -
     - 0 router markers after the ECO
     - -
     - ``runs/port_layout.rst``
   * - L-70
     - ``ipt_port``
     - cd0ac42
     - the ECO on L-67's routed port with 20 ps of setup kept and hold repaired to 8 ps, the final stage, ``signoff run --record``: SIGNOFF PASS with 28 checks
     - +0.3, sign-off
     - 0
     - +8.4
     - 0
     - 0 router markers after the ECO
     - 42,675 cells, 13,101 um2
     - ``runs/port_layout.rst``
   * - L-71
     - ``ipt_port``
     - 1329cbf
     - ``make`` ran the ECO again on L-67's routed port (its file's comment changed) and wrote the same database byte for byte, ``signoff run --record``: SIGNOFF PASS with 28 checks
     - +0.3, sign-off
     - 0
     - +8.4
     - 0
     - 0 router markers after the ECO
     - 42,675 cells, 13,101 um2
     - ``runs/port_layout.rst``
   * - L-72
     - ``ipt_rtab``
     - 1329cbf
     - ``signoff run --record`` on L-68's database: SIGNOFF PASS with 28 checks
     - +18.7, sign-off
     - 0
     - +8.1
     - 0
     - 0
     - 6,707 cells, 8,088 um2
     - ``runs/rtab_layout.rst``
   * - L-73
     - ``bonefish_ipt``
     - 1329cbf
     - synthesis to routing on the L-70 and L-68 views, the ECO, final stage and GDS, ``signoff run --record``: SIGNOFF PASS with 29 checks
     - +28.0, sign-off
     - 0
     - +8.5
     - 0
     - 0 router markers after the ECO's marker pass
     - 9,389 cells, 127,505 um2
     - ``runs/top_layout.rst``
   * - L-74
     - ``bonefish_ipt``
     - 6d0b4de
     - floorplan to detailed routing on the aims of ``flow/scripts/clock_aims.py``, the clock boundary check on the route stage's parasitics: 29.9 ps at SS, 41.0 ps at FF; stopped in the ECO
     - +5.5, global route
     - 0
     - +10.0, global route
     - 0
     - 0 router markers
     - -
     - ``runs/top_layout.rst``
   * - L-75
     - ``bonefish_ipt``
     - 4082bce, with the aims of the next commit
     - floorplan to detailed routing on aims moved by L-74's gains, the clock boundary check on the route stage's parasitics: 18.9 ps at SS, 9.5 ps at FF
     - +32.6, global route
     - 0
     - +10.0, global route
     - 0
     - 0 router markers
     - -
     - ``runs/top_layout.rst``
   * - L-76
     - ``ipt_port``
     - 2ed526c
     - ``signoff run --record`` on L-70's database, no stage input changed: SIGNOFF PASS with 28 checks
     - +0.3, sign-off
     - 0
     - +8.4
     - 0
     - 0 router markers after the ECO
     - 42,675 cells, 13,101 um2
     - ``runs/port_layout.rst``
   * - L-77
     - ``ipt_rtab``
     - 2ed526c
     - ``signoff run --record`` on L-68's database: SIGNOFF PASS with 28 checks
     - +18.7, sign-off
     - 0
     - +8.1
     - 0
     - 0
     - 6,707 cells, 8,088 um2
     - ``runs/rtab_layout.rst``
   * - L-78
     - ``bonefish_ipt``
     - 2d97d4b
     - floorplan to GDS on the L-76 and L-77 views, the ECO trimming the clock chains, ``signoff run --record``: SIGNOFF PASS with 29 checks, clock boundary 12.0 ps at SS and 16.0 ps at FF; flat timing fails on hold at port 0's link inputs (-2.7 ps at FF)
     - +29.3, sign-off
     - 0
     - +9.8
     - 0
     - 0 router markers after the ECO's marker pass
     - 9,502 cells, 127,505 um2
     - ``runs/top_layout.rst``
   * - L-79
     - ``bonefish_ipt``
     - 360d64f
     - L-78's routed tile through the ECO again with the partition inputs padded for hold, final stage and GDS, ``signoff run --record``: SIGNOFF PASS with 29 checks; flat timing passes, clock boundary 12.0 ps at SS and 17.0 ps at FF
     - +29.7, sign-off
     - 0
     - +9.8
     - 0
     - 0 router markers after the ECO's marker pass
     - 9,659 cells, 127,505 um2
     - ``runs/top_layout.rst``
