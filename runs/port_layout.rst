Port partition toward GDS (L-03)
================================

The port partition ran with ``make gds-ipt_port abstract-ipt_port ABSTRACT_STAGE=6_final THREADS=4
ROUTE_THREADS=8`` on commit bb9b69a. It reached detailed routing, which had not converged when it was
stopped, so the port has no routed database, GDS or whole sign-off run yet.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Note
   * - detailed placement
     - -117.2
     - -23.9
     - -
     - ideal clocks; 7,715 flops on eight chains of 964 and 965
   * - clock tree and repair
     - -16.2
     - -0.24
     - -38.0 at FF
     - 2,760 hold buffers; the misses are buffer SRAM write data
   * - global route and repair
     - -42.2
     - -0.79
     - +7.4
     - 265 more hold buffers; no overflow, 32.7% of the resources used

The worst placed paths all belong to the buffer's fetch into the scheduler's per-VC flit registers,
about 25 cell levels from ``u_sched.g_vc[2].back_present`` to ``u_sched.g_vc[0].front[5]``:

::

   u_sched.g_vc[0].front[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  934.1 1051.3 -117.2 (VIOLATED)

A retimed fetch (the request and its round-robin part registered a cycle ahead, pointers decoded
before the choice, a shared stage register) brought that family to -34.9 ps at placement in a
separate folder, with the bench's cycle counts unchanged. It was kept out of this pass, because it
would have restarted the port's layout.

Detailed routing started from 18,490 markers and stood at 3,783 after the first iteration and 2,999
after the second (45 and 37 minutes at eight threads, about 19 GB), mostly M3 spacing and M2
end-of-line keep-out. It was stopped at 1,703 markers, 70% through the third iteration, so that the
session's last checks had the machine. Where they lie was not read, because the router writes its marker file only at
the end:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing       17     77      0    767      0    111      0     38      0     10
   eolKeepOut           0    594      0    149      0    214      0     27      0      0

The route-table partition, which uses the same scripts, went from 3,535 to none in seven
iterations. Not yet known: how far the port's routing converges, the post-route timing, and the
sign-off checks at this level.

L-05 (flow of commit d075277)
-----------------------------

L-05 is the port with the retimed buffer fetch path (RTL of commit 37e4f70), its link and
configuration pins spread in bit order over the bottom and top edges clear of the tile's M7 strap
columns, a hold margin of 14 ps, and the repair order after global routing of commit d075277. It ran
with ``make gds-ipt_port abstract-ipt_port ABSTRACT_STAGE=6_final`` (4 threads, 8 for the tree and
routing).

.. list-table::
   :header-rows: 1

   * - Stage
     - L-03
     - L-05
   * - Setup WNS at SS after detailed placement (ps)
     - -117.2
     - -52.1
   * - Setup WNS after the tree (ps)
     - -16.2
     - -16.2
   * - Hold WNS after the tree (ps)
     - -38.0
     - -22.1
   * - Hold buffers at the tree, at global route
     - 2,760, 265
     - 4,083, 186
   * - Setup WNS at global route (ps)
     - -42.2
     - -50.5 (one endpoint)
   * - Global route usage, overflow
     - 32.7%, 0
     - 36.9%, 0
   * - Detailed routing markers after iterations 0, 1
     - 18,490, 3,783
     - 19,285, 3,797

The fetch family now misses by 41 to 43 ps at placement, and the worst placed path is the nonminimal
decision register (-52.1 ps). After the tree the worst paths are the fetch pointers (-16.2 ps).

The first try of this layout took setup at global route from -5.6 ps, as repaired, to -143 ps: hold
repair put an ``HB4xp67`` (227 ps at SS) on a register output that also fed the flow hash. Hold is now
repaired there with plain buffers and setup repaired again without removing buffers. What remained at
global route is one link input, behind an ``HB4xp67`` that the tree stage had placed with setup
violations allowed. The cell delays 50 ps at FF and 181 ps at SS:

::

   hold6676/Y (HB4xp67_ASAP7_75t_R)   163.7 slew   181.2 delay
   hd_info[32]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1252.6 1303.1  -50.5 (VIOLATED)

The tree stage now repairs hold without breaking setup (commit b4426a1), which L-05 predates.

Detailed routing converged about as slowly as in L-03: 19,285, 3,797 and 2,901 markers after
iterations 0 to 2, at 33, 50 and 40 minutes an iteration on eight threads and up to 22 GB. It was
stopped there, because at that rate it would not end within the session. A second run of the first
iterations at four threads, meant to write the router's marker file, was stopped too, so where the
markers lie on the die was not read. The router's own table after iteration 2 shows the layers:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0     82      0     51      0     12      0
   EOL                  0    113      0     26      0     37      0      9      0      1
   Metal Spacing       40     82      0    635      0    120      0     38      0      6
   Recheck              5    206      0    162      0     22      0      0      0      0
   Short                0     95      3    121      3     73      0      8      0      1
   eolKeepOut           0    600      0    116      0    197      0     34      0      3

M2 and M3 hold three quarters of the markers, and M2 to M4 carry 80% of the wire (58, 90 and 76 mm
against 26 and 28 mm on M5 and M6). Global routing had used M2 to M4 at 41 to 59% of their adjusted
resources and M5 and M6 at 16 and 23%. Two further global routes of the same tree database, judged
only at global route, tried other layer adjustments:

.. list-table::
   :header-rows: 1

   * - Adjustment on M2, M3, M4, M5, M6
     - Demand on M2, M3 (gcell edges)
     - Demand on M5, M6
     - Overflow
   * - 0.5, 0.4, 0.25, 0.25, 0.25 (L-05)
     - 113,053, 148,321
     - 48,279, 48,586
     - 0
   * - 0.5, 0.5, 0.35, 0.1, 0.1
     - 112,694, 135,314
     - 59,710, 69,709
     - 0
   * - 0.6, 0.6, 0.4, 0, 0
     - 86,228, 110,853
     - 86,553, 88,076
     - 0

The last moves a quarter of the M2 and M3 demand up with no overflow, and the flow now uses it in the
partitions. Whether it shortens detailed routing has not been tried. The port still has no routed
database, GDS or sign-off run.

L-08 (flow of commit 5aacd86, started at the end of the session)
----------------------------------------------------------------

L-08 is the port at the flow of commit 5aacd86, which repairs hold at the tree without breaking setup
and pushes the global routes up. Make kept the placement of L-05, whose inputs had not changed in
content, and rebuilt the tree and routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - L-05
     - L-08
   * - Setup WNS after the tree (ps)
     - -16.2
     - -16.0
   * - Hold buffers at the tree, at global route
     - 4,083, 186
     - 7, 176
   * - Setup WNS at global route (ps)
     - -50.5
     - -33.1
   * - Setup TNS at global route (ns)
     - -0.05
     - -0.30
   * - Hold WNS at global route (ps)
     - +5.2
     - +0.5
   * - Global route usage of M2, M3, M5, M6
     - 59, 48, 16, 23%
     - 62, 57, 21, 28% (of smaller M2 and M3 resources)

With setup protected, the tree's hold repair found 4,052 endpoints under its 14 ps margin and placed
7 buffers, where it had placed 4,083. Global routing brought hold to +0.5 ps with 176 more, short of
the margin. The worst paths at global route are the buffer fetch pointers
(-33.1 ps) and one link input register (-32.3 ps).

The first detailed-routing iteration ended with 18,612 markers against 19,285 in L-05, in 31 minutes.
The new adjustments moved markers from M2 and M3 (M3 spacing 1,949 to 1,180, M2 end-of-line keep-out
4,305 to 3,573) to M4, M5 and M6 (M5 spacing 250 to 607, M5 shorts 150 to 479), so they do not by
themselves make the port's routing converge faster. The run was still routing when the session ended.

L-09 (flow of commit 3c23bfa, run again at a9b1251)
---------------------------------------------------

L-09 is the first port run with the gated trees collapsed (see the plan's clock-tree section). The
tree stage collapsed 209 gated trees to one buffer each and removed 456 buffers, and 12 that
``remove_buffers`` declined were left in place. The run was started once and cut off by the end of a
session in the second detailed-routing iteration. It was then run again from synthesis on another
machine with the same scripts (commit a9b1251 changes only records), and every figure that both runs
reached came out the same, the first iteration's 19,212 markers included.

.. list-table::
   :header-rows: 1

   * - Figure
     - L-08
     - L-09
   * - Setup WNS after the tree (ps)
     - -16.0
     - +0.3
   * - Hold WNS after the tree (ps)
     - -
     - -22.3
   * - Setup WNS and TNS at global route
     - -33.1 ps, -0.30 ns
     - -0.4 ps, -0.4 ps
   * - Hold WNS at global route (ps)
     - +0.5
     - +10.4
   * - Router markers after the first iteration
     - 18,612
     - 19,212

Collapsing the trees did not make the first iteration any cleaner, but the later ones converged
steadily, which L-05 and L-08 never showed:

::

   iteration   0      1      2     3     4     5     6     7     8     9
   markers     19212  3655   3283  703   496   418   218   217   188   179

The first three iterations rip up every net and took most of the time, and from the fourth on the
router works only near its markers, at about 16 minutes an iteration on eight threads and 17 to 20 GB.
That run was in its eleventh iteration when its session ended, and was lost with the machine.

The port was built again from synthesis at commit 395e0b6, whose port scripts are the same, and the tree,
global-route and router figures repeated once more (+0.3 and -22.3 ps after the tree, -0.4 and +10.4 ps
at global route, then 19,212, 3,655, 3,283, 703, 496, 418, 218 and 217 markers after iterations 0 to 7).
The first three iterations took 32, 57 and 45 minutes on eight threads, and the later ones about 16.
The run had not reached the iteration where L-09 stood at 65 markers when this record was written,
five and a half hours after synthesis started, and an unfinished run is lost when the build machine is
replaced. This is the port's main open item. Its detailed routing needs checkpoints between iterations,
or a placement that gives the router fewer markers to start with. The markers lie mostly in M2 end-of-line keep-outs and M3 spacing,
which cell padding in detailed placement is meant for. Neither has been tried.

L-15 (flow of commit c3d8e9e)
-----------------------------

Where the L-09 markers lay was read from the router's marker file after iterations 1 and 10. After
iteration 10, 101 of the 120 lay in one 10 um square at the bottom edge, 60 to 70 um from the left,
among the buffer slots' link registers and clock gates. That square held 289 scan flip-flops, 63 clock
gates and 217 ``HB4xp67`` hold buffers, and its cells filled 83% of it, where most squares were near
60%. The port had 3,982 hold buffers after the tree, and 3,466 of them drove a scan input. In 3,423
of those shift paths the two flip-flops sat behind different clock gates, whose subtrees differ in
delay, so the chains now keep each gate's flip-flops together (``doc/plan.rst``, Scan).

.. list-table::
   :header-rows: 1

   * - Figure
     - L-09
     - L-15, chains by gate only
     - L-15, chains by gate and padded cells
   * - Scan wire estimate (um)
     - 11,306
     - 42,895
     - 43,490
   * - Setup WNS at placement (ps)
     - -52.1
     - -58.2
     - -71.5
   * - Hold buffers after the tree
     - 3,982
     - not counted
     - 833
   * - Cell area after the tree (um2)
     - 7,779
     - 7,453
     - 7,457
   * - Global-route wire length (um)
     - 351,443
     - 376,637
     - 384,685
   * - Router markers after the first iteration
     - 19,212
     - stopped at 60% (9,117)
     - 21,129

The grouping took out about 3,150 hold buffers, but the scan wire grew by about 32 mm, and the router
was no faster. The cells were then padded by one site on their right in placement and legalization,
at a padded density of 0.68, which spread them more evenly (the image, made by ``make image-ipt_port``,
shows a smaller empty pocket at the lower left than before), but the first iteration still took 34 minutes on eight threads and left 21,129
markers. Neither change was the cure for the router's time. Since the first three iterations reroute
the whole block, the port's detailed routing now stops after six iterations (0 to 5), so that the port reaches
a GDS and a whole sign-off run within one machine session, and the markers left are listed as a miss.

.. image:: img/ipt_port_place_l15.png

The padded L-15 run's router, on eight threads:

::

   iteration   0      1      2      3      4
   markers     21129  4426   3733   1271   721
   minutes     34     52     44     38     26

After iteration 2 the markers lay as in L-09, mostly in the bottom strip 50 to 90 um from the left
(492, 446, 424 and 267 markers in four 10 um squares there), where the link inputs enter on M5, and
in two squares near (110, 40) um. The kinds were M3 spacing (620), M2 end-of-line keep-out (606) and
M4 end-of-line keep-out (355). The padding did not clear that strip, and what crowds it was not read.

Iteration 5 ended at 464 markers, the antenna check found none, and the port reached its final
database and GDS (flow estimate after extraction: -107.9 ps setup, +6.5 ps hold). Its first whole
sign-off run, at c3d8e9e, ended ``SIGNOFF FAIL ipt_port`` with 18 checks passed:

::

   FAIL  slack        fail setup/func/SS: -0.10789 ns, u_headq.read_pointer[0]$_SDFFE_PN0P_/QN to u_flowlet.head_arrival[6]$_DFF_P_/D; 54 of 16134 endpoints miss
   FAIL  electrical   fail slew/func/SS: 81 pins over; worst _38284_/A 0.4091 ns (at most 0.32)
   FAIL  clocks       fail slew/func/TT: 68.145 ps (at most 60), u_headq.entry_flow[182]$_DFF_P_/CLK; 16 of 7799 pins over
   FAIL  routing      190 violations in 12 rules, examples at (57, 5) to (86, 13) um
   FAIL  lvs          fail shorts: 29 shorts
   FAIL  drc          fail rule/M4.S.2: 12, rule/M4.AUX.3: 2, near (85, 13) um
   FAIL  structure    fail unread_input: 24 unread inputs, cfg_wdata[16] and up
   FAIL  mutants      fail all: 76.667 % (at least 85), 23 of 30 caught
   FAIL  rtl          fail registers: 5072 of 7836 registers' next states differ from the RTL
   figures: setup_slack_ns=-0.10789 hold_slack_ns=0.006488 wire_length_um=3.0035e+05 power_mw=28.789

Hold (+6.5 ps), equivalence, gate-level simulation, the bench, coverage, IR, power, crossings and
the constraints pass. Every miss stands in ``signoff/pending`` with its figure. The routing, LVS and
DRC misses come from the unfinished router. The setup loss from -2.8 ps at global route to -107.9 ps,
the slew pins, the ``rtl`` check's register mismatches (while ``equiv`` passes) and the mutant score
were not read in this pass.

Causes of the L-15 misses
-------------------------

The worst setup paths and all 81 slew pins sit on one net. ``place5446``, a ``BUFx24`` behind
``u_headq.read_pointer[0]``, drives 135 selector inputs of the head queue inside a 17 x 10 um box.
Its output slew is 25 ps, but after extraction its far pins see 409 ps, and the ``NAND2x1`` behind one
of them takes 205 ps. Global route had estimated the net at a fraction of that, so setup read -2.8 ps
there and -107.9 ps after extraction.

The ``rtl`` check paired registers by name, and the synthesized netlist named the flops of eight
register arrays after words that the memory pass of ``synth`` had widened (for example
``two_prefix_carry[4][21]`` for RTL bit ``[9][10]``). Mapped with ``memory -nowiden -nordff`` ahead of
``synth``, the synthesized port passed every ``rtl`` item, at 150 more cells (0.4%). ``equiv`` had
passed because both netlists carried the same names.

The 24 unread inputs are write-data bits 31:16, which no port register holds, and the reserved bits
127:120 of a route-table entry. They are now listed under ``[[allow]]``, and a run of the structure
check on the L-15 netlist passed. Five new bench cases catch five of the seven surviving mutants, and
the port's mutants check now catches 28 of 30 (93.3%).

ECO trial on the L-15 routing (E-01)
------------------------------------

A first form of the ECO stage ran on the L-15 routed database with eight, then ten threads. On the
extracted parasitics it inserted 7 buffers on 9 slew nets, swapped 35 cells to faster threshold
voltages, which took setup from -107.9 to +0.2 ps on its own estimate, and added 73 hold buffers. It
changed 115 cells and took up the wires of 298 nets, the 202 marker nets among them. The router then
worked over the whole block again:

::

   iteration   0      1
   markers     7941   5665
   minutes     36     35

The run was stopped there, with more markers than the 464 it started from. This form also took up
the nets of cells that only changed threshold voltage, clock nets among them, which the stage no
longer does (review row RV-22).

Router without the spacing rule on gated clocks (R-01)
------------------------------------------------------

Of the 4,426 markers after L-15's second iteration, 1,341 named a gated clock net. The tree builder
gives each gated net's root its double-spacing rule, and the port has 700 such nets, most of them
leaves once the small trees are collapsed. From the L-15 global routes, with the rule taken off every
net below a clock gate, the router ran two iterations on six threads:

.. list-table::
   :header-rows: 1

   * - Iteration
     - L-15, eight threads
     - R-01, six threads
   * - 0
     - 21,129 markers, 34 min
     - 13,240 markers, 13 min
   * - 1
     - 4,426 markers, 52 min
     - 1,595 markers, 11 min

The tree stage now routes every gated net at the default width and spacing, and the port's cap rises
to iteration 20. The port is rebuilt with both changes and the ECO stage as run L-19.

L-19 (flow of commit 991ba4f)
-----------------------------

The port was rebuilt from synthesis with the register arrays mapped ahead of ``synth`` (38,308
cells, 7,797 flops), the gated clock nets routed without the spacing rule and the new ECO stage.
Global route read -4.2 ps of setup and +14.0 ps of hold. The router converged in 28 minutes on
eight threads:

::

   iteration   0      1      2      3    4    5    6
   markers     13899  1506   1066   16   2    2    0
   minutes     6.7    8.8    7.3    3.3  0.2  0    1.3

Extracted, the routed database read -21.9 ps of setup (TNS -135.8 ps) and +7.4 ps of hold. The ECO
stage inserted 2 buffers on 2 slew nets, resized 20 cells (14 of them to another threshold voltage)
and added 53 hold buffers. It took up the wires of 65 nets, and the router cleared its 297 markers in
four iterations (13 minutes). The final stage's extraction read +0.2 ps of setup and +14.1 ps of hold.

The whole sign-off run ended ``SIGNOFF FAIL ipt_port`` with 15 checks passed. Routing, LVS, DRC,
setup (+1.8 ps), hold (+9.3 ps), slew, clock slew (47.2 ps), IR, power, the bench, coverage and the
mutants (28 of 30) pass; the run complained only that their rows were still pending. But the tree
builder had left one clock gate's ``CLK`` pin unconnected, which took the clock from 39 registers of
head-queue entry 31:

::

   FAIL  equiv        fail clocks: 39 of 7797 registers' clocks and edges differ from the synthesised netlist: u_headq.entry_flow[192], ...
   FAIL  structure    fail undriven: u_headq.g_entry[31].u_entry_gate.u_icg.CLK
   FAIL  crossings    fail clocked/func: 39 registers whose clock pin can switch and takes no clock of the SDC
   FAIL  constrained  fail clock/func: 39 register clock pins have no clock; 80 endpoints are unconstrained
   FAIL  gatesim      fail final/test=burst, flowlet, select: BENCH FAIL on the final netlist (the synthesized netlist passes)
   OPEN  rtl          566 of 8151 registers' next states are undecided, with differences elsewhere; 39 clocks differ
   FAIL  record       setup_slack_ns 0.001834 and wire_length_um 291173 against the L-15 row
   figures: setup_slack_ns=0.001834 hold_slack_ns=0.009322 wire_length_um=291173 power_mw=28.64

A probe of the tree stage showed the pin connected to ``clk`` before ``clock_tree_synthesis`` and
unconnected after it. The tree stage now joins any such gate to the clock net of the nearest gate,
and the port is rebuilt from the tree as L-22.

L-22 (flow of commit 3bf16a1)
-----------------------------

The port was rebuilt from its placement with the tree stage joining any dropped clock gate to the
nearest gate's clock net; the builder again dropped the pin of ``u_headq.g_entry[31]``'s gate, which
went to ``clknet_leaf_16_clk``. The tree added 848 hold buffers, global route read -5.8 ps of setup
and +14.0 ps of hold, and the router converged in 26 minutes:

::

   iteration   0      1      2      3    4    5    6
   markers     13903  1797   1212   35   7    7    0
   minutes     7.0    8.4    6.3    2.9  0.3  0.2  1.0

Extracted, the routed database read -34.4 ps of setup (TNS -150.8 ps) and +6.6 ps of hold. The ECO
stage inserted 5 buffers on 4 slew nets, resized 16 cells (10 to another threshold voltage) and added
50 hold buffers, took up the wires of 66 nets, and the router cleared its 287 markers in five
iterations. The final stage's extraction read -2.8 ps of setup and +14.0 ps of hold.

The whole sign-off run, with ``--record``, ended ``SIGNOFF PASS ipt_port: 27 passed``. Its figures
are the port's rows of ``runs/signoff.csv``:

::

   setup_slack_ns=0.004256 hold_slack_ns=0.01222 wire_length_um=291264 power_mw=28.637
   clock_slew_ps=49.4 port_skew_ns=0.0314 clock_latency_ns=0.321 synth_cells=38305
   rtl: not a full proof: 101 of 24392 compare points rest on 20000 random cycles
   SIGNOFF PASS ipt_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup passes by 4.3 ps, so the port has no margin to spare, and hold by 12.2 ps at FF, where flat
timing of a tile has read a block's hold 4 to 6 ps worse than alone. The mutants still leave two
survivors, a change in the round-robin order of credit returns, which no stated rule fixes, and an
inverted zero bit of the hash mask, which relabels every flowlet entry alike. The tile has not yet
been built on these views.

L-25 (flow of commit c8dbd12)
-----------------------------

The port was rebuilt from synthesis on a new machine, with the same scripts as L-22 and the round-trip
check of the bench fixed at e3c820f. The router's markers, the final stage's slack (-2.8 ps setup,
+14.0 ps hold) and every sign-off figure repeated L-22 exactly. The whole sign-off run ended
``SIGNOFF PASS ipt_port: 28 passed``, the 28th being the record check against L-22's rows:

::

   setup_slack_ns=0.004256 hold_slack_ns=0.01222 wire_length_um=2.9126e+05 power_mw=28.637
   SIGNOFF PASS ipt_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

L-29 (flow of commit 0ab0a07, on the revised budgets)
-----------------------------------------------------

The port was rebuilt from synthesis on the one rebudget, whose link inputs take 714 ps of the cycle
in place of 684. The detailed router reached 0 violations after nine iterations. The flow's extracted
timing read -28.8 ps setup before the ECO stage. The ECO changed 56 cells and routed clean, and the
final stage then read:

::

   worst slack max -26.6
   worst slack min 14.1
   u_rx.u_link_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1076.3 1102.9  -26.6 (VIOLATED)

The one failing endpoint is the enable of the link input register's clock gate, which the link's
valid input reaches with 30 ps less than before. The next worst endpoint has +100.3 ps at the other
corner's report. No sign-off run was made on L-29, and the GDS and views were being written when the
session ended, so the port on the revised budgets is not closed. The enable path is the one to
repair, by ECO on the routed database or by a stronger driver at the pin.

L-31 (flow of commit feafca3, on the revised budgets)
-----------------------------------------------------

The port was rebuilt from synthesis on a new machine with L-29's scripts and one ECO edit. The tree
stage had placed the link register's clock gate at a leaf, where it clocks about 120 ps before the
mean, and the RVT gate needs 60 ps of enable setup at SS. The ECO stage now swaps a gate whose enable
has less than 10 ps of setup slack to the SLVT cell of its size, which needs 35 ps and keeps its
footprint. Trials on the routed database, before repair, read:

.. list-table::
   :header-rows: 1

   * - Link gate
     - Enable setup (ps)
     - Worst capture behind it (ps)
     - Worst launch behind it (ps)
     - Data hold behind it (ps)
   * - ``ICGx1`` RVT
     - -26.6
     - -28.8
     - -10.3
     - +12.7
   * - ``ICGx1`` SLVT
     - +2.6
     - -40.9
     - +5.2
     - +17.9
   * - SLVT with a ``BUFx2`` SLVT ahead of it
     - +18.5
     - -25.6
     - -13.0
     - +7.4

The SLVT gate's clock output is 13 ps faster, so the registers behind it, which take the link data
straight from the pins, lost as much setup. The swap alone was kept. The ECO's repair then resized
66 cells, 48 of them to another threshold voltage, added 58 hold buffers and 4 slew buffers, and the
router cleared its 377 markers in six iterations. The final
stage's extraction read -3.6 ps setup at ``hd_info[41]`` and +13.6 ps hold.

The whole sign-off run ended with 28 checks passed and only ``record`` failed, on the three bench
figures that L-29's commit added. The run with ``--record`` follows.

::

   PASS  slack        setup/func/SS 0.003344 ns, hd_info[50]$_DFF_P_/QN to u_flowlet.memory_address[2]$_DFF_P_/D
                      output_setup/func/SS 0.003005 ns, fbk_record[3]$_DFF_P_/QN to fbk_record[3]
                      hold/func/FF 0.009746 ns, lnk_rx_flit[26] to hd_info[26]$_DFF_P_/D
   PASS  clocks       port_skew/func/SS/clk: 0.034686 ns (at most 0.05); slew/func/TT: 46.532 ps
   FAIL  record       3 figures are not in runs/signoff.csv (--record writes them)
   SIGNOFF FAIL ipt_port (not signed off): 28 passed; failed: record

Setup passes by 3.0 ps and hold by 9.7 ps, against 4.3 and 12.2 ps on the first budgets (L-25). The
one SLVT gate adds no measurable share.

The run with ``--record`` ended ``SIGNOFF PASS ipt_port: 28 passed`` with the same figures, and wrote
the port's rows of ``runs/signoff.csv``.

L-42 (flow of commit d7ef167, the direct-fill RTL)
--------------------------------------------------

The scheduler's direct path (commit 6fccde7) changed the port's RTL, so the port was built again
from synthesis. Placement read -82.7 ps after legalization against -33.7 ps on L-36, on a selector path
into ``dec_nonmin`` that the change does not touch. After routing the flow read -56.9 ps. The ECO
swapped the link gate to SLVT as before, but its enable stayed at -18.5 ps on the flow's estimate
(+2.6 ps on L-36), because the gate's clock pin came out earlier in this tree.

The ECO's router stopped 2 minutes in:

::

   [ERROR DRT-1231] Pin u_buf.g_slot\[32\].head_bit$_DFF_P_/SE does not have access point

The pin's scan-enable net was not among those the ECO took up. The stage now takes up the wires of
every net that such an error names and routes again, up to three times (commit d7ef167), and the
second pass ended with no marker. The whole sign-off run then failed on setup at one endpoint:

::

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.00736 ns (at least 0), lnk_rx_flit[103] to u_buf.u_sram_high.write_data[39]$_DFF_P_/D
   FAIL  record       21 of 24 items passed
   SIGNOFF FAIL ipt_port (not signed off): 27 passed; failed: slack, record

The input buffer ``input6287`` (``BUFx4f``) drove its register across the port with 228 ps of slew
at the D pin. Hold read +4.3 ps, port skew 47.6 ps and IR drop 0.499%, against +9.7 ps, 34.7 ps and
0.438% on L-36. The record fails because its rows hold the old RTL's figures. The ECO's repair works
on the flow's estimate, where this path did not stand out, so the ECO now sizes up every input
buffer that leaves more than 150 ps of slew at its loads with less than 10 ps of setup
(commit 32ccd59).

L-43 (flow of commit 32ccd59)
-----------------------------

The ECO sized up 20 link input buffers, from ``BUFx2`` and ``BUFx4f`` to ``BUFx12f`` of the same
threshold voltage, for 7 to 70 ps of setup each on its estimate, and its router stopped once more on
the same SE pin and finished on the second pass. The whole sign-off run ended with 28 checks passed:

::

   PASS  slack        36 of 36 items passed
   FAIL  record       21 of 24 items passed
           fail bench_buffer_flits_window_end: 11, recorded as 22 (within 0.44)
           fail bench_buffer_flits_window_start: 11, recorded as 16 (within 0.32)
           fail bench_rowbus_idle_ready_cycles: 0, recorded as 9 (within 0.18)
   SIGNOFF FAIL ipt_port (not signed off): 28 passed; failed: record

Setup passes by 0.6 ps and hold by 5.1 ps. Port skew is 47.8 ps against 50 and IR drop 0.499%
against 0.5%, so the port on the new RTL has almost no margin on four targets where L-36 had 3 to 15
ps or 0.06%. The record failed only on the three bench figures that the direct path improved. The run
with ``--record`` follows (L-44).

The run with ``--record`` (L-44) ended ``SIGNOFF PASS ipt_port: 28 passed`` with the same figures
and wrote the port's rows of ``runs/signoff.csv``. ``--release`` was not run on it.

L-45 (clean build at commit 7e2108c)
------------------------------------

The port was built from synthesis in an empty build folder by ``make signoff``, in the same run as
the route table (L-46) and the tile (L-47). Its detailed router reported the same violation counts
iteration by iteration as L-43, the ECO's router stopped on the same SE pin and finished on the retry,
and the whole sign-off run gave L-43's figures: setup +0.6 ps, hold +5.1 ps, port skew 47.8 ps, IR
drop 0.499%, 42,684 cells. The record now holds the direct-fill RTL's bench figures, so the run passed
whole:

::

   SIGNOFF PASS ipt_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --release`` on the same build ended the same way. The four thin margins stand as on
L-43.

L-48 (clean build at commit f7802ee)
------------------------------------

This build reads the constraints for the built tree after the parasitics, so that the reference
register of each port budget is the one nearest the extracted mean. The port's ECO repaired setup to
+0.2 ps on its estimate, then added 72 hold buffers, and after legalization and the reroute the final
stage's extraction read -6.0 ps on a link input (L-45: -12.8 ps there). The whole sign-off run failed
on that path alone:

::

   slack/setup/func/SS: fail: -0.002854 ns (at least 0), lnk_rx_flit[103] to u_buf.u_sram_high.write_data[39]$_DFF_P_/D

The input buffer is already a ``BUFx12f``, and its wire to the link register arrives with 213 ps of
slew, 71 ps after the buffer. Hold is +9.7 ps, port skew 46.7 ps and IR drop 0.499%. The ECO now
repairs setup to a 10 ps margin in the port (``flow/eco/ipt_port.tcl``).

L-52 (port ECO again, at commit 0ec66c5)
----------------------------------------

L-48's routed database went through the ECO again in a copy of the build folder, with the 10 ps
setup margin and the test controls freed for slew repair. The repair resized 102 cells and ended at
+2.2 ps on its estimate, short of the margin on the link clock gate's enable, and added 117 hold
buffers. The final stage read -1.0 ps and the whole sign-off run failed on that enable alone:

::

   slack/setup/func/SS: fail: -0.000162 ns (at least 0), lnk_rx_valid to u_rx.u_link_gate.u_icg/ENA

The path is the input buffer alone (33 ps), and the SLVT gate clocks 186 ps before the register that
the budget counts from, so no repair of the data path can mend it. The link inputs into the link
registers lie at +1.1 to +6.1 ps, and their hold at FF at +13.5 ps. A later clock at the link gate
would trade that hold for setup on every link input. It was not tried.

L-53 (clean build, at commit 40aeac0)
-------------------------------------

The port's ECO now puts a buffer ahead of the clock pin of any gate whose enable still has less than
10 ps of setup slack after the SLVT swap. On this build that is the link gate alone. Its enable went
from -27.8 ps to +2.2 ps by the swap and to +18.0 ps behind an SLVT ``BUFx2``:

::

   ECO: u_rx.u_link_gate.u_icg from ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_SL, enable from -27.8 to 2.2 ps
   ECO: u_rx.u_link_gate.u_icg clock delayed by BUFx2_ASAP7_75t_SL, enable from 2.2 to 18.0 ps

The setup repair that follows ended at +10.4 ps on its estimate, and the hold repair added 24
buffers and stopped at +11.6 ps against the 14 ps margin. The router left no marker. The final
stage read +9.7 ps of setup and +5.8 ps of hold.

The whole sign-off run passed every check but one. The slack check passed all 36 of its timing
items and failed only because the pending row for the port's setup had nothing left under it. Run
again on the same build with that row removed (the pending list of commit e4e55a4), the whole run
gave SIGNOFF PASS with 29 checks:

::

   SIGNOFF PASS ipt_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - L-48
     - L-53
   * - Setup at SS
     - -2.9 ps
     - +9.9 ps
   * - Hold
     - +9.7 ps
     - +6.5 ps
   * - Port register skew
     - 46.7 ps
     - 34.8 ps
   * - IR drop
     - 0.499%
     - 0.499%
   * - Cells as placed
     - 42,628
     - 42,581

Hold fell by 3.2 ps, and the link gate's registers clock about 10 ps later at SS. A trial of the same
ECO on a copy of L-52's routed port (L-56) gave the same figures before the clean build reached its
ECO stage.

``signoff run --release`` with its own ``--out`` on the same build, with the pending list of commit
61b9090, also gave SIGNOFF PASS with 29 checks.

L-60 (clean build, at commit 74be1cb)
-------------------------------------

The port was rebuilt from synthesis on the RTL that keeps shared returns waiting per VC. Its sign-off
configuration now takes power and static IR drop at SS, where the specification takes them. At SS the
buffer SRAMs draw their fixed power at a lower supply, so the drop at their supply nodes rises against
the typical corner, and L-53's 0.499% at TT left no room. An IR probe on this build's placed port
(PDNSim on the placement, the sign-off's SRAM powers, our own script outside the flow) put the SRAM
supply nodes 2.7 mV below the supply with M6 straps every 5.4 um and 1.8 mV with straps every 2.7 um,
so the port's M6 straps were set 2.7 um apart. Sign-off then read 0.430% at SS (2.71 mV), against
0.5%.

Setup failed. The whole run, with ``--record``, passed every other check:

::

   slack  fail -0.026727 ns (at least 0), resp_entry[95]$_DFF_P_/QN to u_select.one_total[4][5]$_DFF_P_/D; 4 of 16228 endpoints miss, by 0.06546 ns in all
   SIGNOFF FAIL ipt_port (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lookup response register ``resp_entry[95]`` is an ``SDFHx1`` that drives a ``BUFx16f`` clone and
five gates (17.4 fF) at 277 ps of slew, 194 ps from clock to output. Global route read -33.7 ps, the
ECO's repair on the extracted database stopped at -6.1 ps, and the final stage read -26.7 ps. The
denser M6 straps take a quarter of the port's top routing layer, where the old grid took an eighth,
and global route put M6 at 36% use, so longer routes on the response nets are the likely cause. That
was not confirmed against a build with the old grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - L-53 (typical corner for power)
     - L-60 (SS for power)
   * - Setup at SS
     - +9.9 ps
     - -26.7 ps (fails)
   * - Hold at FF
     - +6.5 ps
     - +7.8 ps
   * - Port register skew
     - 34.8 ps
     - 26.8 ps
   * - Static IR drop
     - 0.499% of 0.70 V
     - 0.430% of 0.63 V (2.71 mV), against 0.5%
   * - Power in the workload run
     - 28.54 mW
     - 26.52 mW, 16.87 of it in the SRAMs
   * - Cells as placed
     - 42,581
     - 42,307

L-63 (trial on a copy of L-60's routed port)
--------------------------------------------

The ECO was given a step that moves a late ``SDFHx1`` whose output slews past 150 ps to the next drive,
up to ``x4``, since the repair leaves scan flip-flops alone. On a copy of L-60's routed database it sized
four registers, and its repair reached -1.9 ps on the estimate, but ``resp_entry[95]`` was not among
them, because its heavy load is the clone that the repair itself adds later. After the ECO's reroute
(0 markers) the final stage read -82.7 ps, worse than L-60. The step was not kept.

L-64 (old grid, to global route, in a copy)
-------------------------------------------

To see whether the denser M6 straps caused L-60's miss, L-60's floorplan was taken through the power
grid with M6 straps every 5.4 um, then placement, the tree and global route, at commit da2c62f with
only the pitch changed. Placement does not see M6, and the tree stage ended on exactly L-60's figures
(-30.9 ps of setup, -2.6 ps of hold, TNS -50.8 ns). Global route put M6 at 31% use against 36%, and
setup after the route stage's repairs read -35.0 ps against L-60's -33.7 ps, both on the link gate's
enable, which the ECO mends later. The grid does not set the miss.

An IR probe (PDNSim on L-60's routed port, each instance at the power of L-60's sign-off run, VDD fed
over the port's M6 straps, our own script outside the flow) then rebuilt the grid both ways:

.. list-table::
   :header-rows: 1

   * - Node
     - M6 every 2.7 um (built)
     - M6 every 5.4 um
   * - Worst node, ``clkbuf_sram_0`` beside the lower buffer SRAM
     - 2.71 mV (0.43%)
     - 2.77 mV (0.44%)
   * - Buffer SRAM supply pins
     - 1.49 mV
     - 2.22 mV

With the built grid the probe gave sign-off's figure exactly (2.71 mV). The earlier probe, which fed
the straps through PDNSim's strap sources and read only the SRAM nodes, had made the dense grid look
like a third off the worst drop. The grid was kept, since either pitch meets 3.15 mV.

L-65 (ECO without clones or buffers, in a copy)
------------------------------------------------

L-60's path runs from ``resp_entry[95]`` through a ``BUFx24`` that placement put on the bit, which
drives 92 loads over about 40 by 20 um (86 fF). Its far pins see 266 ps of slew and 73 to 88 ps of
wire delay. The ECO's repair on the extracted database starts at -14.2 ps on this path. Its new nets
carry no parasitics there (EST-0027, wire-load models with no wire), and on L-60 it cloned the loads
seven times and ended at +10.1 ps by its own estimate. L-60's record quotes -6.1 ps from an
intermediate line of that repair.

The ECO was run again on a copy of L-60's routed port with setup repair by sizing alone
(``-skip_gate_cloning -skip_buffering``). It sized 46 cells, estimated +10.1 ps again, routed clean,
and the final stage read -25.8 ps (TNS -108.4 ps), now to ``u_select.one_total[4][6]``. The wire
behind the ``BUFx24`` is the same:

::

   place5234/Y (BUFx24_ASAP7_75t_SL)   85.5 fF   41.5 ps
   place5232/A (BUFx12f_ASAP7_75t_SL)  266.4 ps slew, 88.5 ps of wire

So the clones were not the cause either. The repair keeps sizing alone, because it cannot judge a
new net on the extracted database, and the net is split where it arises. The route stage now limits
the port's nets to 64 loads (``set_max_fanout``) ahead of its design repair, which runs on
global-route parasitics and so sees each new net. L-60's final port had 87 nets above 64 loads.

The same ECO on a copy of L-61's routed route table (L-66, seven threads) left every figure as it was
(+18.7 ps of setup, +8.1 ps of hold), since that ECO has no setup to repair.

L-67 (port from the route stage, at commit 3a76028)
---------------------------------------------------

The port was rebuilt at commit 3a76028 from the stages of L-60, whose inputs were unchanged up to the
route stage (synthesis gave the same netlist). The route stage split 87 nets of more than 64 loads
with 375 buffers (+1.2% area). Their trees first took the global-route slack from -85.0 to -340.7 ps
on other paths, and the repair that follows brought it back to -33.9 ps, again on the link gate's
enable, which the ECO mends. The ECO's extracted start no longer had the lookup response path among
its worst, and the final stage read -9.6 ps. The whole sign-off run, with ``--record``, failed on
setup alone:

::

   slack/setup/func/SS: fail: -0.009367 ns (at least 0), lnk_rx_shared to u_buf.write_pool

The path is a link input. The ECO's hold repair put a ``BUFx2`` (``hold8375``) between the input
buffer and ``u_buf.write_pool``, whose hold at FF was about 12 ps against the flow's 14. That buffer's
net had no parasitics when the repair judged it. Routed, it drives 6.1 fF in 64.6 ps at SS, and the
register's hold went to +42.6 ps. The same register's neighbour ``u_buf.write_head``, on
``lnk_rx_head``, took no ECO buffer and ends at +48.3 ps of setup and +14.6 ps of hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - L-60
     - L-67
   * - Setup at SS
     - -26.7 ps
     - -9.4 ps (fails)
   * - Hold at FF
     - +7.8 ps
     - +5.9 ps
   * - Port register skew
     - 26.8 ps
     - 26.4 ps
   * - Static IR drop at SS
     - 0.430% (2.71 mV)
     - 0.430% (2.71 mV)
   * - Power in the workload run
     - 26.52 mW
     - 26.56 mW
   * - Cells as placed
     - 42,307
     - 42,716

L-69 (ECO hold margin of 8 ps, in a copy)
-----------------------------------------

The ECO was run on a copy of L-67's routed port with its hold repair taken to 8 ps instead of 14. It
inserted 2 hold buffers instead of 5, ``u_buf.write_pool`` took none, and the final stage read
-1.6 ps (TNS -1.8 ps), now on ``u_select.one_total[4][6]``:

::

   cfg_nm_bias[1]$_SDFF_PN0_/QN   92.4 ps
   place5515/Y (BUFx10)           24.8 fF, 11 loads
   _45951_/B                      126 ps of slew, 40.1 ps of wire
   slack                          -1.6 ps

L-67's final port already had that endpoint at -1.7 ps, behind its -9.4 ps link input, although the
ECO's repair had ended at +10.2 ps on its estimate over every endpoint. Before the ECO the path read
+9.0 ps, and the ECO changed no cell on it, so the loss came with the reroute of the nets around it.
The next build keeps 20 ps in the ECO's setup repair.

L-70 (ECO with 20 ps of setup and hold to 8 ps, at commit cd0ac42)
--------------------------------------------------------------------

The ECO ran on L-67's routed port with 20 ps kept in its setup repair and its hold repair taken to
8 ps. The repair resized 202 cells (17 pin swaps) and ended at +20.1 ps on its estimate, the hold
repair added 2 buffers, and the router finished with 0 markers after two DRT-1231 restarts. The final
stage read +0.3 ps of setup and +8.2 ps of hold. The whole sign-off run, with ``--record``, gave
SIGNOFF PASS:

::

   slack  setup/func/SS: 0.000263 ns (at least 0), cfg_nm_bias[1]$_SDFF_PN0_/QN to u_select.one_total[4][2]$_DFF_P_/D
   slack  hold/func/FF: 0.008418 ns (at least 0), lnk_rx_shared to u_buf.write_pool$_DFF_P_/D
   SIGNOFF PASS ipt_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - L-60
     - L-67
     - L-70
   * - Setup at SS
     - -26.7 ps
     - -9.4 ps
     - +0.3 ps
   * - Hold at FF
     - +7.8 ps
     - +5.9 ps
     - +8.4 ps
   * - Port register skew
     - 26.8 ps
     - 26.4 ps
     - 26.2 ps
   * - Static IR drop at SS
     - 0.430%
     - 0.430%
     - 0.430% (2.71 mV)
   * - Power in the workload run
     - 26.52 mW
     - 26.56 mW
     - 26.57 mW, 16.87 of it in the SRAMs
   * - Cells as placed
     - 42,307
     - 42,716
     - 42,675

The worst setup path is still the selector's first stage, now from the configuration register
``cfg_nm_bias[1]``, with 0.3 ps to spare. The tile was not built on these views in this session, so
``levels`` and flat timing were not run on them.

L-71 (make and sign-off at commit 1329cbf)
------------------------------------------

Commit 1329cbf changed a comment in the port's ECO file, which ``make`` hashes as an input of that
stage, so the ECO ran again on L-67's routed port. It repeated L-70's log line for line and wrote the
same ``5_3_eco.odb`` byte for byte, so the final stage and the views did not run again through the
inputs. They were then run again by hand, with their input records removed, only to stamp them with
this commit, and the database, netlist, LEF and Liberty views came out byte for byte as before.
The whole sign-off run, with ``--record``, gave SIGNOFF PASS with 28 checks and every figure of L-70:
setup +0.3 ps, hold +8.4 ps, port skew 26.2 ps, IR drop 0.430% at SS and 26.57 mW.

::

   SIGNOFF PASS ipt_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

L-76 (sign-off at commit 2ed526c)
---------------------------------

No stage input of the port changed after commit 1329cbf, since the commits after it change only the
tile's floorplan and ECO files. The whole sign-off run, with ``--record``, on L-67's routed port and
L-70's ECO gave SIGNOFF PASS with 28 checks and every figure of L-71 (setup +0.3 ps, hold +8.4 ps,
26.57 mW). The final stage and the views were run again with their input records removed, only to
stamp them with commit 2d97d4b, the tile's flow, and the database and the Liberty views came out byte
for byte as before.

::

   SIGNOFF PASS ipt_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
