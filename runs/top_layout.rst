Tile on the partitions' final views
===================================

The tile was built for the first time on the final views of both partitions: the L-15 port, routed
to iteration 5 with its markers left, and the L-15 route table, which is signed off. The partitions'
GDS files were merged into the tile's.

L-18 (flow of commit cf46a2d, final stage of e86ffad)
-----------------------------------------------------

The stages up to routing ran with the scripts of cf46a2d. The final stage then read the database
through the ECO stage of e86ffad, which copies a level without an ECO unchanged. The tree stage moved
18 leaf drivers, split 31 leaves and put 46 delay buffers in front of early port registers. Detailed
routing ended at 0 markers after 18 iterations, and the flow's own extraction read +27.8 ps of setup
and +16.7 ps of hold.

.. image:: img/bonefish_ipt_l18.png

The whole sign-off run ended ``SIGNOFF FAIL bonefish_ipt`` with 22 checks passed. Setup (+38.6 ps)
and hold (+12.2 ps) pass in both modes at every corner, as do the bench, coverage, mutants (27 of 30),
equivalence with the synthesized netlist and with the RTL, gate-level simulation, crossings, LVS and
power (142.1 mW). The bench, coverage and mutant checks read a working copy of the testbench with the
new port cases in progress, which were committed later at 787aad2.

::

   FAIL  electrical   slew/func/SS: 1 pins over; worst input2967/Y 0.321 ns (at most 0.32)
   FAIL  clocks       port_skew/func/SS/clk: 0.065143 ns (at most 0.05), rb2_valid$_SDFF_PN0_/CLK at 0.6691, mean 0.6039; 16 of 832 port registers over
                      slew/func/TT: 80.341 ps (at most 60), cfg_req[5]$_SDFF_PN0_/CLK; 1 of 1187 pins over
   FAIL  routing      top_layer: 15 nets above M7: _1454_ on M8 at 117.840 303.636 um, ... and 10 more
   FAIL  ir           drop/VSS: 26.787 % (at most 2), 188 mV at delaybuf_91_clk (85.05, 154.44)
   FAIL  drc          rule/M4.S.2: 10, rule/M4.AUX.3: 2, near (92, 168) um
   FAIL  levels       ipt_port: its report says FAIL
   ERROR record       runs/signoff.csv has no row for bonefish_ipt
   figures: setup_slack_ns=0.038636 hold_slack_ns=0.012213 wire_length_um=272581 power_mw=142.14

Causes, as far as they were read:

- The VSS drop sits on the top row of each channel between ports. Rows stopped 0.54 um short of each
  partition, but the grid's M5 straps end about half a micron inside their 0.54 um halo, so the outer
  rail of the channel (VSS at 154.44 um under port 2) had no via and fed its row from the die's
  ends. Rows now stop 1.08 um short.
- The router put 23 um of 15 nets on M8, with no guide there, although it was given M2 to M7. Its
  top-layer option is refused by this OpenROAD (DRT-0510), and the cause was not found.
- The DRC markers are the port's own (its M4 markers near (85, 13) um, in port 2 at (6.5, 155) um).
- The late port registers are the row-bus registers of ports 2 and 3 and the crossbar credit
  registers of port 3. The clock slew pin is behind a split buffer whose repeater drives seven
  registers over 70 x 40 um.
- The record check needs a run with ``--record`` once the tile passes.

Flat timing and the project's own checks
----------------------------------------

``make flat-timing`` and the other own checks ran on L-18's sign-off netlists and parasitics, with
the L-15 port and route table (181,662 instances). They read:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, functional mode
     - setup -107.9 ps at SS (inside the port, as in its own run), +156.0 at FF; hold +36.8 at SS,
       +4.1 at FF
   * - Flat timing, shift mode
     - hold +47.7 ps at SS, +9.4 at FF
   * - Boundary slack
     - setup -35.2 ps through port 3's link inputs and -36.1 ps through the route table's register bus,
       every other interface positive; hold at least +17.4 ps (port 2's link inputs)
   * - Clock arrival at the partition boundaries
     - FAIL at SS: the route table's boundary registers clock 30.2 ps before port 2's (limit 30); PASS
       at FF (13.7 ps)
   * - SLVT share
     - PASS, worst 2.55% at the top, 1.92% in the port, 0.29% in the route table, 1.89% over the tile
   * - Starting utilization
     - PASS for the route table (52.68%, 66.94% final); the port's L-15 floorplan database had been
       replaced by the L-19 rebuild and was not checked
   * - Channels
     - PASS, widest 10.80 um against 12
   * - IR-drop sum
     - VDD 1.989% (top 1.554% plus port 0.435%) against 2.5%; FAIL on VSS, 27.196%, from the top's
       channel rail

The boundary slacks are written beside the first budgets in ``flow/budgets.tcl``. The one rebudget
has not been made, since the port's own setup miss and the top's channel rails come first.

L-20 (flow of commit 991ba4f, on the L-15 port)
-----------------------------------------------

The tile was rebuilt on the same partition views with the tree, row and router changes that L-18
called for: rows 1.08 um short of the partitions, delay buffers sized by their registers and placed
at their centroid, late port registers moved to on-time leaves (none was more than 25 ps late at the
tree stage's estimate, so none moved) and gated clock nets without the spacing rule. Routing ended
at 0 markers, and the flow's extraction read +15.7 ps of setup and +17.5 ps of hold. A sign-off run
of the layout checks gave:

.. list-table::
   :header-rows: 1

   * - Check
     - L-18
     - L-20
   * - Setup, hold (ps)
     - +38.6, +12.2
     - +3.4, +17.5
   * - Slew
     - 1 pin at 321 ps
     - pass
   * - Static IR drop, VDD and VSS
     - 1.55%, 26.79%
     - 1.55%, 1.20%
   * - Clock slew at TT
     - 80.3 ps on one pin
     - pass, 40.4 ps worst
   * - Port skew at SS
     - 65.1 ps
     - 57.7 ps (``u_rowbus3.xbc_cr_valid``), 23 of 832 registers over 50
   * - Nets on M8
     - 15
     - 21
   * - LVS, grid, placement
     - pass
     - pass

The channel rows fixed the drop. Port skew and the M8 wires remain, and the late port registers show
only after routing, where the tree stage cannot see them.

L-21 (flow of commit 991ba4f, on the L-19 port)
-----------------------------------------------

The tile was built again on the final views of the L-19 port, whose own run later showed one clock
gate without its clock pin. The whole sign-off run ended ``SIGNOFF FAIL bonefish_ipt`` with 22 checks
passed. Hold (+16.1 ps), IR drop, LVS, equivalence, ``rtl``, gate-level simulation, the bench,
coverage and mutants pass, the port's M4 markers are gone from DRC, and the clock slew is 37.6 ps at
worst.

::

   FAIL  slack        setup/func/SS: -0.006842 ns, xb0_cr_vc[0] to u_rowbus0.xbc_cr_vc[0]$_DFF_P_/D; 2 of 3844 endpoints miss
   FAIL  electrical   slew/func/SS: 58 pins over; worst rb2_flit[116]$_DFF_P_/SE 0.4964 ns (at most 0.32)
   OPEN  clocks       port_skew/func/SS/clk: 0.088864 ns (at most 0.05), rb2_valid$_SDFF_PN0_/CLK at 0.646, mean 0.5571; 33 of 832 port registers over
   OPEN  routing      top_layer: 26 nets above M7
   OPEN  drc          rule/M8.S.5: 1 at (2.82, 103.76), on one of the M8 pieces
   figures: setup_slack_ns=-0.006842 hold_slack_ns=0.016138 wire_length_um=262505 power_mw=141.42

From L-18 to L-21 the tile's setup moved between +38.6 and -6.8 ps and its port skew between 57.7 and
88.9 ps with small changes in the partitions' views, so neither has margin. The scan-enable slew on
the row-bus 2 registers is new in L-21 and its cause was not read. A tile on the L-22 port's views
has not been built.

L-27 (flow of commit c90322e, on the L-25 port and L-26 route table)
---------------------------------------------------------------------

The tile was built on the final views of both signed-off partitions, with the slew repair of the
scan-enable net, the second move of late port registers on the global routes and an M8 obstruction
ahead of detailed routing. The detailed router reached 0 violations in 40 minutes. The whole sign-off
run ended ``SIGNOFF FAIL bonefish_ipt`` with 22 checks passed. Setup, slew, DRC and the levels check
pass, and their four pending rows had to be removed, which is what failed them.

::

   FAIL  slack        nothing fails under the pending row bonefish_ipt:slack: remove the row
   OPEN  clocks       port_skew/func/SS/clk: 0.063918 ns (at most 0.05), u_cong_dist.g_group[1].group_level_q[17]$_DFF_P_/CLK at 0.7238, mean 0.6599; 21 of 832 port registers over
   OPEN  clocks       slew/func/TT: 76.428 ps (at most 60), cfg_req[0]$_SDFF_PN0_/CLK; 6 of 1187 pins over
   OPEN  routing      top_layer: 30 nets above M7: _1410_ on M8 at 118.160 303.396 um, ...
   PASS  drc, lvs, ir (1.45%), electrical, gatesim, bench, coverage, mutants
   figures: setup_slack_ns=0.024495 hold_slack_ns=0.016325 port_skew_ns=0.0789 clock_slew_ps=76.428 die_area_um2=127100

.. list-table::
   :header-rows: 1

   * - Figure
     - L-21
     - L-27
   * - Setup at SS (ps)
     - -6.8
     - +24.5
   * - Hold (ps)
     - +16.1
     - +16.3 at TT
   * - Scan-enable slew at SS (ps)
     - 496
     - within the limit
   * - Port skew at SS (ps)
     - 88.9
     - 63.9
   * - Nets on M8
     - 26
     - 30
   * - M8.S.5 markers
     - 1
     - 0

The M8 obstruction had no effect. The route stage calls ``pin_access`` before the global route, and
the detailed router reads the design and its layer range there, once. Its log has a single
``DRT-0150 Reading design``, ahead of the global route, so neither the obstruction made before
detailed routing nor the later ``set_routing_layers -signal M2-M7`` reached it, and the tile's
global route needs M8 in its range to reach partition pins. The ECO stage, whose router starts from
the design with M2 to M7, now takes up every net with wire on M8 and routes it again, and the
obstruction was dropped. A first ECO on the L-27 database that also set the obstruction was stopped
after one iteration (812 violations, where the route stage's first iteration had 2,764), so it shows
nothing about the obstruction itself.

The late port registers are the congestion registers at the top of the arm, behind their clock gates,
and the register-bus requests, whose leaf spans about 140 um and carries two repair buffers. Both
were on time in the estimates. The flow's own balance took the mean of the port registers at the
late corner edge (699.8 ps) and found nothing late, while sign-off takes the mean of every register
midway between early and late latency (659.9 ps). The ECO stage now measures with sign-off's mean on
the extracted parasitics and clocks each port register more than 30 ps late one level earlier, or its
clock gate where it has one.

Flat timing of L-27 (``make flat-timing`` on the signed-off netlists and parasitics) read:

::

   flat-timing: func  SS setup WNS     -18.0 ps
   flat-timing: func  FF hold  WNS       8.9 ps
   flat-timing: u_port3  lnk_rx     setup    -17.6 hold     52.9
   flat-timing: u_port3  scan       setup    -18.0 hold    102.5
   flat-timing: u_rtab   fbk        setup     10.1 hold     92.0
   flat-timing: u_rtab   lkq        setup     30.8 hold    114.7

The scan hop from port 3 into the route table crosses a 312 ps hold buffer (``HB4xp67``) inside the
route table, which its zero hold budget put there, and lands on a register 112 ps earlier than port
3's launch. Port 3's link-data register clocks 98 ps before the tile's mean. The clock check at the
partition boundaries passed (15.9 ps worst mean offset at FF, limit 30). These figures set the one
rebudget in ``flow/budgets.tcl``: 30 ps more for the port's link inputs at every site, and a 50 ps
hold budget at the route table's inputs, whose hold slack in this run was at least 92 ps.

The project's own checks on L-27 (``make check-slvt check-util check-channels check-ir-sum
check-clock-boundary`` on the signed-off results):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - SLVT share
     - 3.85% top, 1.09% port, 0.37% route table, 1.19% over the tile
     - 28%
     - pass
   * - Starting utilization
     - port 53.36% (floorplan of the build at ae8764c, with the withdrawn fill change), route table 52.65%
     - 54% +- 2
     - pass
   * - Channels
     - 10.82 um widest
     - 12 um
     - pass
   * - IR drop summed over the levels
     - VDD 1.448% + 0.438% = 1.887%, VSS 1.072% + 0.412% = 1.484%
     - 2.5% a rail
     - pass
   * - Clock arrival at the partition boundaries
     - 15.9 ps worst mean offset, at FF
     - 30 ps
     - pass
   * - Flat timing
     - setup -18.0 ps at SS in func, hold +8.9 ps at FF
     - 0 ps
     - fail

The port's final utilization was not checked, because its final database was from L-25 while its
floorplan was already rebuilt, and the check stops on such a pair.

ECO trial on the L-27 database
------------------------------

The tile's new ECO stage was run by hand on L-27's routed database (flow of 806b584). It found the
30 nets with wire on M8, measured the mean clock arrival as sign-off does (659.9 ps at SS, the same
figure as sign-off's) and moved 7 late port registers or their clock gates one level up. Hold repair
then found 27 endpoints, and the stage took up the wires of 139 nets for 81 new, resized or moved
cells.

::

   ECO: 30 signal nets with wire on M8
   Clock: 7 late port registers or their gates moved one level up, mean 659.9 ps at ss
   [INFO RSZ-0046] Found 27 endpoints with hold violations.
   ECO: 81 cells new, resized, moved or removed; 139 nets' wires taken up
   [INFO DRT-0199]   Number of violations = 1047.

The detailed router's first iteration ended with 1,047 violations and took about 25 minutes on a
loaded machine, and the run was stopped in the second, so neither the M8 count nor the port skew
after it was measured. Among the nets taken up are the clock nets that the moved pins joined, two of
them upper-level nets of the tree (``clknet_1_1_0_clk`` and a delay-chain net), which span much of
the tile and are routed again whole. The stage was changed to move a late register, or its clock gate, only onto a leaf within 40 um
whose ungated registers clock within 10 ps of the mean, which keeps the tree's upper nets. On the
L-27 database that rule found 91 port registers more than 30 ps late and moved none, because every
leaf near them is late as well: the whole top of the arm clocks late after routing. The cause has to
be fixed where that branch of the tree is built, and an ECO that only moves pins cannot reach it.

Flat timing with the rebudgeted route table
-------------------------------------------

Flat timing was run again on the L-27 tile and the L-25 port with the L-28 route table, which was
built on the revised values (``make flat-timing`` on the three signed-off netlists and parasitics).
The port and the tile were still on the first values, so this run shows the route table's side of
the rebudget only.

.. list-table::
   :header-rows: 1

   * - Boundary, setup / hold (ps)
     - L-27
     - L-27 with L-28
   * - ``u_rtab`` scan (from port 3)
     - -18.0 / 217.2
     - +140.6 / 222.9
   * - ``u_rtab`` feedback
     - +10.1 / 92.0
     - +133.1 / 39.1
   * - ``u_rtab`` lookup requests
     - +30.8 / 114.7
     - +120.7 / 68.7
   * - ``u_port3`` link inputs
     - -17.6 / 52.9
     - -16.7 / 54.0
   * - Tile, worst
     - -18.0 / +8.9
     - -16.7 / +8.5

::

   flat-timing: FAIL setup WNS -16.7 ps, hold WNS 8.5 ps over 4 mode and corner runs, 2 negative figures

The route table's inputs gained 90 to 159 ps of setup and kept at least 39 ps of hold. Port 3's link
inputs are the one boundary left, and the port's revised budget is meant for them.

L-32 (flow of commit c6b9c79, on the revised views)
---------------------------------------------------

The tile was built from synthesis on the L-31 port and L-30 route table views, both on the revised
budgets. Trials on its tree database found the cause of L-27's port skew. The tree stage balanced the
registers next to a port against their own mean, which lay about 40 ps after the mean of every register
that sign-off takes, and each split clock buffer hung below its leaf driver at the far end of a long
wire. On that database the split buffers' congestion, register-bus and row-bus registers clocked 45 to
54 ps after sign-off's mean. The flow now balances against sign-off's mean and set of port registers,
feeds each split buffer from its leaf driver's input, and moves a late gate or register one level up
the tree where a trial on the placement estimate shows a gain. Three faults of these changes stopped
earlier attempts and were fixed on the way: a buffer left without loads (DRT-0222), a layer range
changed inside the ECO's incremental routes (a FastRoute abort) and a hold repair that stalled on a
scan-enable pin, which sign-off never times. The top's hold margin before routing fell from 30 to
10 ps, since the ECO stage now repairs hold on the extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - L-27
     - L-32
   * - Port skew at SS, TT, FF (ps)
     - 63.9, 50.5, not recorded
     - 59.0, 54.5, 51.6
   * - Clock slew at TT (ps)
     - 76.4
     - 52.0
   * - Nets with wire on M8
     - 30
     - 0 (20 before the ECO)
   * - Setup, hold in sign-off (ps)
     - +24.5, +16.3
     - +39.7, +3.9
   * - Hold buffers added after the tree
     - not recorded
     - 1,033

The ECO's detailed router ended its 10 iterations with one M4 spacing marker between ``u_port0`` and
``net887``. The whole sign-off run read:

::

   OPEN  clocks       port_skew/func/SS/clk: 0.059034 ns (at most 0.05), rb0_dest[1]$_SDFF_PN0_/CLK at 0.7036, mean 0.6446; 17 of 833 port registers over
   OPEN  routing      rules/Metal_Spacing/M4: 1, inst:u_port0 and net887 at 192.486 29.964 um
   PASS  slack        setup/func/SS 0.039722 ns; hold/func/SS 0.003884 ns; hold/func/FF 0.00489 ns
   PASS  clocks       slew/func/TT 51.973 ps (at most 60), 0 of 1187 pins over
   SIGNOFF OPEN bonefish_ipt (not signed off): 26 passed; open: routing, clocks, goals, record

DRC, LVS, IR drop, electrical and levels pass. The row-bus 0 destination registers are the latest
port registers. They sit on split buffers at the bottom-left corner, about 100 um from their leaf
driver, and the global-route round found no on-time leaf near them.

Flat timing (``make flat-timing`` on the three sign-off runs' netlists and parasitics) read:

::

   flat-timing: func  SS setup WNS     -17.6 ps
   flat-timing: func  FF hold  WNS      -3.7 ps
   flat-timing: u_port3  lnk_rx     setup    -17.6 hold     61.7
   flat-timing: u_port2  rbo        setup    498.8 hold     -3.7
   flat-timing: u_port1  rbo        setup    457.0 hold     -0.6

The link path runs from the tile pin through 304 ps of repeaters to the buffer's write-data register
inside port 3, which clocks behind the link gate 124 ps before the tile's mean. The tile side takes
about 781 ps of the 714 that the revised budget leaves it, so the rebudget moved the miss to the other
side of the boundary and did not remove it. The row-bus hold misses are new, and follow the top's
lower hold margin. The project's own checks read:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - SLVT share
     - 1.52% top, 1.17% port, 0.49% route table, 1.15% tile
     - 28%
     - pass
   * - Starting utilization
     - port 53.37%, route table 52.65%
     - 54% +- 2
     - pass
   * - Channels
     - 10.82 um
     - 12 um
     - pass
   * - IR sum
     - 1.888% VDD, 1.484% VSS
     - 2.5%
     - pass
   * - Clock arrival at the partition boundaries
     - 48.2 ps at FF, 47.9 at SS
     - 30 ps
     - fail

The boundary check failed where L-27 passed at 15.9 ps. The route table's registers clock about 45 ps
after those of ports 2 and 3 and the top, because the partition clock pins were matched to the top's
mean after the tree, and the moves on the global routes then changed it (review row CB-9). The scan
shift simulation and the four-state check were not run on L-32.

L-35 (flow of commit 96b12e0, every level from synthesis)
----------------------------------------------------------

The first run of ``make signoff`` from a clean checkout rebuilt all three levels. The partitions
repeat L-31 and L-30 exactly (port setup +3.0 ps, hold +9.7 ps, route table +23.0 ps and +7.9 ps),
and both end SIGNOFF PASS. Four changes to the top came from L-32's reports, after a review of the
changed plan (CB-16 to CB-28 in ``doc/design_review.rst``):

- The top's design repairs keep every pin to 150 ps of slew. A partition pin has no limit of its own
  in its timing view, and L-32 left 406 partition inputs above 200 ps, up to 542 ps on port 3's link
  inputs, which cost 125 ps in the port's first buffer in flat timing.
- The ECO pads hold on data pins behind partition outputs to 20 ps, since the port's timing view
  gives its row-bus outputs a clock-to-output 13.5 ps longer at FF than the flat netlist.
- The ECO feeds a clock buffer whose latest port register is more than 40 ps late from an earlier
  ungated tap through delay buffers.
- The route table's clock pin is aimed 30 ps before the top's mean at the tree stage.

A first clean run at 2895770 was stopped before its tile, when the review changed the hold margin
from a clock uncertainty on the capture registers to the ECO's pad.

.. list-table::
   :header-rows: 1

   * - Figure
     - L-32
     - L-35
   * - Partition input pins above 100 ps of slew at SS (of 1,571)
     - 1,012
     - 67, the worst 128.7 ps
   * - Port skew (ps)
     - 59.0
     - 41.7
   * - Clock slew at TT (ps)
     - 52.0
     - 34.3
   * - Setup, hold in sign-off (ps)
     - +39.7, +3.9
     - +26.3, +9.1
   * - Flat timing, setup and hold (ps)
     - -17.6, -3.7
     - +4.4, +6.9
   * - Port 3's link inputs in flat timing, setup (ps)
     - -17.6
     - +39.3
   * - Clock arrival at the partition boundaries (ps)
     - 48.2 at FF, 47.9 at SS
     - 29.0 at FF, 38.1 at SS

The slew repair added 447 buffers after placement. On the extracted tile no clock buffer had a port
register more than 40 ps late, so the ECO's feed made no change, and no data pin behind a partition
output needed a pad. Sign-off read:

::

   FAIL  clocks       16 of 17 items passed: nothing fails under the pending row bonefish_ipt:clocks: remove the row
   OPEN  routing      rules/Metal_Spacing/M4: 1, inst:u_port1 and net9478 at 192.486 123.948 um
                      rules/Metal_Spacing/M6: 1, inst:u_port1 and net9443 at 192.478 123.472 um
   SIGNOFF FAIL bonefish_ipt (not signed off): 25 passed; failed: clocks; open: routing, goals, record

Port skew passed, and the clocks check failed only on its stale pending row. The two markers sit at
``wire9490`` and ``wire9455``, repeaters that the ECO's slew repair placed 0.14 um from port 1's right
edge, where the top has no halo. L-32's marker stood at the same edge of port 0. The ECO stage now
keeps its new cells 1.08 um off the partitions' side edges while it legalizes them, which moved both
repeaters clear in a trial on this run's ECO database.

The own checks read the SLVT share, utilization, channels and IR sum as L-32 did, and flat timing
passed. The boundary check passed at FF and failed at SS. The first registers of port 2's eight scan
chains, which port 1's chains feed, clock 38.1 ps after port 1's boundary registers, and the route
table's registers across port 3's boundary clock 31.3 ps before port 3's. The scan shift simulation of the
port and the tile stopped, because the bench had no model of the SLVT clock gate that the port's ECO
swaps in since L-31. With that model added (22e8eba), both passed on this run's netlists, the port's
8 chains and the tile's 12 with no mismatch. The route table's 8 chains and the four-state check
passed.

L-38 (flow of commit f5b5d3e, every level from synthesis)
----------------------------------------------------------

The second clean ``make signoff`` (L-36 port, L-37 route table, L-38 tile) ran from a checkout beside
the locked limits, so the lock check passed at every level. The partitions repeat L-31 and L-30 and
end SIGNOFF PASS with 29 checks each, and ``signoff run --release`` passed on both. The tile's tree
stage log is identical to L-35's. Its ECO kept new cells 1.08 um off the partitions' side edges, and
the router still ended with two spacing markers at the same edge of port 1:

::

   FAIL  routing      rules/Metal_Spacing: inst:u_port1 and net11373 (M4), inst:u_port1 and net9452 (M6)
   OPEN  goals        2 of 4 items passed
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL bonefish_ipt (not signed off): 27 passed; failed: routing; open: goals, record

Setup read +28.0 ps, hold +9.1 ps, port skew 41.7 ps and clock slew 34.3 ps at TT. The two nets feed
``wire9457`` and ``place6089``, buffers placed 0.14 um from port 1's right edge before the ECO, which
the ECO's strip does not move, since it legalizes only new and resized cells. A halo on the
partitions' side edges in the placement would keep every cell off them, and was not built. L-38's own
checks repeat L-35's: flat timing passed at +4.4 ps setup and +6.8 ps hold, and the boundary check read
38.1 ps at SS and 29.0 ps at FF.

L-41 (flow of commit a2b5467, the tile from its floorplan)
-----------------------------------------------------------

Two changes went in together. The tile's rows now stop 1.08 um from every partition edge, sides
included, and the ECO's edge strip was taken out. The tree stage aims each partition's clock pin at
the top's mean plus an offset from L-38's boundary offsets, keeps a chain buffer only where it brings
the mean nearer the aim, and then sizes the last two buffers, with one more buffer tried. A probe on
L-38's tree database first measured the steps at SS on the estimate: about 60 ps for the buffer that
drives the pin, 26 ps for a further ``BUFx4``, and 8 to 45 ps for a sized buffer ahead of it. A first
build without the trim (stopped after the tree stage) left port 1 10.2 ps short of its aim.

::

   Clock: 2 buffers put the registers of u_port0 at 629.4 ps against an aim of 628.8 ps, the last two BUFx8_ASAP7_75t_L BUFx2_ASAP7_75t_L
   Clock: 2 buffers put the registers of u_port1 at 639.2 ps against an aim of 639.0 ps, the last two BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
   Clock: 4 buffers put the registers of u_port2 at 633.3 ps against an aim of 633.3 ps, the last two BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
   Clock: 2 buffers put the registers of u_port3 at 623.1 ps against an aim of 622.0 ps, the last two BUFx12f_ASAP7_75t_L BUFx3_ASAP7_75t_L
   Clock: 2 buffers put the registers of u_rtab at 606.7 ps against an aim of 607.0 ps, the last two BUFx12f_ASAP7_75t_L BUFx2_ASAP7_75t_L

The partitions' tree and ECO scripts changed as files, so L-39 and L-40 ran those stages again. Their
ECO databases came out identical, so the final stage did not run again, and their sign-off repeats
L-36 and L-37. No cell of the tile's placement lies within 1.08 um of a partition's side edge (434 on
L-38), and the router ended with no marker:

::

   FAIL  routing      6 of 7 items passed, 375 s
           fail pending/*: nothing fails under the pending row bonefish_ipt:routing: remove the row
   OPEN  goals        2 of 4 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL bonefish_ipt (not signed off): 27 passed; failed: routing; open: goals, record

The routing row was removed from ``signoff/pending`` after this run. Setup read +39.3 ps, hold +10.3
ps, port skew 37.8 ps and IR drop 1.45%. The goals are the rate goals of the frozen RTL (127.77 Gb/s
and 2.004 cycles a decision), which the direct-fill RTL meets in the bench (``runs/workload_rate.rst``).

.. list-table:: Own checks on L-41
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, both modes, SS and FF
     - passes, +4.4 ps setup at SS and +8.5 ps hold at FF, boundary slack at least +14.1 ps setup (port 3's link inputs) and +11.4 ps hold (port 0's)
   * - Clock arrival at the partition boundaries
     - 34.9 ps at SS (fails), 27.6 ps at FF (passes); it was 38.1 and 29.0
   * - Scan shift
     - every chain of the three levels, no mismatch
   * - Four-state check, SLVT share, utilization, channels, IR sum
     - pass (SLVT 2.07%, starting utilization 53.37% and 52.65%, widest channel 10.82 um, IR sum 1.888%)

The route table now sits within 15.1 ps of every neighbour at SS. What fails are the scan hops
between ports. A port's eight registers on a hop clock 13 to 20 ps after that port's own boundary mean
(port 1's at 518.4 ps against 498.6, port 2's at 518.6 and 525.6 against 506.0), so port 1's read 30.8
ps after port 0's boundary registers and port 2's 34.9 ps after port 3's. Moving a whole partition
cannot bring a port's hop registers within 30 ps of both its neighbours while its other crossings
hold, since the lateness lies inside the port.

L-47 (clean build at commit 7e2108c)
------------------------------------

``make signoff`` built every level from synthesis in an empty build folder: the port (L-45) and the
route table (L-46) on the direct-fill RTL, then the tile on their final views with the partition clock
aims moved by L-41's measured boundary offsets (ports 0 to 3 at +2, +1, -14 and -4 ps, the route table
at -37 ps). Every chain landed within 0.6 ps of its aim on the estimate, the route table with two
buffers:

::

   Clock: 2 buffers put the registers of u_port0 at 633.0 ps against an aim of 633.2 ps, the last two BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L
   Clock: 2 buffers put the registers of u_port1 at 629.5 ps against an aim of 629.4 ps, the last two BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L
   Clock: 3 buffers put the registers of u_port2 at 612.2 ps against an aim of 612.8 ps, the last two BUFx8_ASAP7_75t_L BUFx3_ASAP7_75t_L
   Clock: 2 buffers put the registers of u_port3 at 620.4 ps against an aim of 620.6 ps, the last two BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
   Clock: 2 buffers put the registers of u_rtab at 587.8 ps against an aim of 587.6 ps, the last two BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L

The route stage ended with no marker and +53.6 ps setup and +10.0 ps hold on the global routes. On the
extracted database the ECO read -4.1 ps setup and -10.5 ps hold, and it added 143 slew buffers and
168 hold buffers. Its detailed router then stopped in its third iteration with DRT-1231 on the SE pin
of ``g_register[0].register_q[14]``, a net that the ECO had not touched. The retry took that net up
and routed again in the same session, where it started from 1,932 markers against 1,727 and stayed at
232 from the eighth iteration to the twentieth, 226 at the end. L-41's ECO, with no stop, went from
1,521 to 0 in seven iterations. The markers are shorts and spacing between ECO nets and the ports'
obstructions along x = 193.3 um, and at the ``axi_clk`` delay chain in the top left corner.

::

   FAIL  slack        29 of 30 items passed
           fail output_setup/func/SS: -0.028531 ns (at least 0), u_port3/lnk_cr_shared to lnk3_cr_shared
   FAIL  routing      4 of 12 items passed
           fail shorts: 5 shorts: net7649 to port_lkq_index[6] on M4 at 193.356 62.220 um, ...
   FAIL  lvs          6 of 7 items passed
   FAIL  levels       1 of 2 items passed
           fail ipt_rtab: build/signoff/ipt_rtab/report.json says FAIL
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL bonefish_ipt (not signed off): 25 passed; failed: routing, lvs, slack, levels; open: record

The goals pass now, with the direct-fill RTL: 128 Gb/s, 2 cycles a decision, 11 cycles from arrival
to the row bus, and a die of 127,775 um2 against 130,000. Hold reads +10.9 ps, port skew 45.3 ps,
clock slew 36.2 ps and IR drop 1.258%, and the DRC deck finds nothing. The sign-off router count is
46 markers. ``levels`` failed because the route table's report in ``build/signoff`` was the first run's,
which failed its record; the later runs with ``--record`` and ``--release`` were written to folders of
their own.

Port 3's shared link credit output missed setup by 28.5 ps, where L-41 read +174.7 ps on the same
output. The port's clock-to-output on that pin is 9 ps longer on the direct-fill RTL (495.6 against
486.9 ps in the smallest-load entry of the SS view), and port 3 is aimed 7 ps later. Those explain 16
of the 203 ps. The path now crosses the tile through three placement buffers, one ECO buffer and a
``BUFx16f`` (320 ps from the port pin to the tile pin), and the ECO's markers lie along the same port
edge. Whether the retry's route accounts for the rest was not traced in this run.

.. list-table:: Own checks on L-47
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, both modes, SS and FF
     - fails, -21.3 ps setup at SS on port 3's link credit outputs, +7.9 ps hold at FF; every other interface of every instance has non-negative boundary slack
   * - Clock arrival at the partition boundaries
     - 31.7 ps at SS (fails), the route table before port 3; 27.5 ps at FF (passes)
   * - Scan shift
     - every chain of the three levels (8, 8 and 12), no mismatch
   * - Four-state check, SLVT share, utilization, channels, IR sum
     - pass (SLVT 1.95%, starting utilization 53.32% and 52.65%, widest channel 10.80 um, IR sum 1.757%)

The aims moved ports 0 to 2 and the route table within 1.5 ps of their shifts, and the three scan-hop
sums between ports fell from about 33 ps to 22.7 to 23.2 ps on the rebuilt port. Port 3's boundary
mean, though, came out 24.0 ps later than on L-41 for a 7 ps shift, so the route table read 31.7 ps
before it. The L-41 record above says that moving whole partitions could not bring the hop
registers within 30 ps of both neighbours. That was wrong: a hop's two directions share about 33 ps,
so 16.5 ps a side is the floor, and the aims' model reached 21.0 ps. Port 3's later landing also takes
17 ps more from its link credit outputs than the aim alone. ``make handoff`` on this build passed with
37 files, all of commit 7e2108c.

The ECO now routes in a session of its own and, after DRT-1231, starts again from the edited
database with the named net taken up (``flow/scripts/eco_route.tcl``). Only the tile's ECO stage was
run on this change, on a copy of L-47's routed database and with 4 threads where the build uses 8.
It made the same 316 cell changes, stopped on the same SE pin, and the new session went from 1,750
markers to 8 in twenty iterations, where the retry in the stopped session had stayed at 226:

::

   ECO: net10214 will be taken up for g_register\[0\].register_q\[14\]$_DFF_P_/SE, which had no access point
   [INFO DRT-0199]   Number of violations = 1750.
   [INFO DRT-0199]   Number of violations = 164.
   [INFO DRT-0199]   Number of violations = 56.
   ...
   [INFO DRT-0199]   Number of violations = 8.

All eight are on one ECO net, ``net11639``: five shorts and three end-of-line markers against port 1's
and port 2's obstructions and ``port_lkr_valid[1]`` at x = 193.3 um, where L-47 had a short on the
same net. That net's cause was not found. The final stage, sign-off and the partitions' ECO stages
were not run on this change.

L-50 (clean build at commit f7802ee)
------------------------------------

``make signoff`` built every level from synthesis in an empty build folder at commit f7802ee, which
reads the constraints for the built tree after the parasitics and moves the partition clock aims by
the shifts that ``flow/scripts/clock_aims.py`` found on L-47 (ports 0 to 3 at -3, -1, -14 and
-22 ps, the route table at -43 ps). The ports landed within 0.7 ps of their aims on the estimate. The
route table's pin went onto the tree with no buffer and still landed 4.5 ps after its aim:

::

   Clock: 4 buffers put the registers of u_port0 at 704.5 ps against an aim of 704.2 ps
   Clock: 3 buffers put the registers of u_port1 at 703.5 ps against an aim of 703.2 ps
   Clock: 3 buffers put the registers of u_port2 at 688.4 ps against an aim of 689.1 ps
   Clock: 2 buffers put the registers of u_port3 at 679.2 ps against an aim of 679.5 ps
   Clock: 0 buffers put the registers of u_rtab at 663.0 ps against an aim of 658.5 ps

The route stage ended with +55.2 ps setup and +10.1 ps hold on the global routes. On the extracted
database the ECO read +51.5 ps setup and -11.3 ps hold, resized 14 cells, added 130 slew buffers and
71 hold buffers, and its detailed router went from 1,672 markers to 3 in twenty iterations with no
DRT-1231 stop. The first marker pass, in the form that kept every pass, stood at 111 markers halfway
through its first iteration. It was stopped by hand for the session's time, which the stage handles
as a pass that stops, so the final stage took the 3-marker route. The kept-only-if-better form of the
passes came after this build.

::

   FAIL  slack        30 of 31 items passed
           fail pending/*: nothing fails under the pending row bonefish_ipt:slack: remove the row
   OPEN  routing      5 of 7 items passed
           fail rules/Short/M6: 2: inst:u_port0 and net7372 at 193.435 51.408 um, inst:u_port2 and net7166 at 193.531 168.144 um
           fail rules/Metal_Spacing/M6: 1: inst:u_port2 and net11437 at 193.562 172.048 um
   FAIL  lvs          7 of 8 items passed
           fail pending/*: nothing fails under the pending row bonefish_ipt:lvs: remove the row
   FAIL  levels       0 of 2 items passed
   SIGNOFF FAIL bonefish_ipt (not signed off): 25 passed; failed: lvs, slack, levels; open: routing, record

Setup and LVS now pass, and fail only on their stale pending rows. Setup is +43.7 ps at SS, on port
3's shared link credit output (-28.5 ps on L-47), hold +7.2 ps at FF, port skew 25.4 ps against 45.3
on L-47, clock slew 46.7 ps and IR drop 1.256%. The goals pass as on L-47. ``levels`` fails because
both partitions failed (L-48, L-49). The three markers are M6 wire ends 0.1 to 0.2 um inside the
right edge of port 0 and port 2, at x = 193.3 to 193.6 um, as on L-47.

From the tree stage's estimate to the extracted final database the ports' registers moved 31 to
37 ps earlier, port 3 now like the others, and the route table's 78 ps earlier, because its pin sits on
a tree net with no chain of its own.

.. list-table:: Own checks on L-50
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, both modes, SS and FF
     - fails, -6.0 ps hold at FF on the route table's SRAM write data inside ``u_rtab`` (+8.2 ps in the route table's own sign-off), setup +1.2 ps at SS; every interface of every instance has non-negative boundary slack, the least being port 3's row-bus hold at +6.2 ps and its link inputs' setup at +22.4 ps
   * - Clock arrival at the partition boundaries
     - 45.5 ps at SS (fails), the route table before port 0; 30.7 ps at FF (fails), the top's registers facing the route table before it
   * - Scan shift
     - every chain of the three levels (8, 8 and 12), no mismatch
   * - Four-state check, SLVT share, utilization, channels, IR sum
     - pass (SLVT 1.78%, starting utilization 53.32% and 52.65%, widest channel 10.80 um, IR sum 1.754%)

The new aims did what the model asked of the ports: port 3 now clocks 15.9 ps after the route table
at SS, against 31.7 ps before it on L-47. The route table, though, was aimed 6 ps earlier than on
L-47, which its chain could not give with any buffer, so the tree stage hung its pin straight on a
tree net. Extracted, that net brought its registers 78 ps before the estimate, where each port's
chain came out 31 to 37 ps before it, and the route table clocks 40.0 to 45.5 ps before ports 0 and 1
at SS. The same pin has the route table's SRAM write data 6 ps short of hold in flat timing, through
the slew at its clock pin. A chain of at least one buffer, aimed from an extracted correction, is the
next change. ``make handoff`` was not run on this build, which is not signed off.

L-55 (clean build at commit 40aeac0)
------------------------------------

``make signoff`` built every level from synthesis in an empty build folder at commit 40aeac0. The
tree stage now gives every partition pin a ``BUFx4`` of its own and taps the tree higher while that
lands after the aim, and the aims move L-50's landings by the shifts that
``flow/scripts/clock_aims.py`` found on L-50's clock check. Every chain landed within 1 ps of its aim
on the estimate. Port 0, port 1, port 3 and the route table tapped higher, the route table three
levels:

::

   Clock: u_rtab tapped from net10201, registers from 595.5 to 511.9 ps against an aim of 570.7 ps
   Clock: 3 buffers put the registers of u_port0 at 588.4 ps against an aim of 588.1 ps
   Clock: 2 buffers put the registers of u_port1 at 592.0 ps against an aim of 592.7 ps
   Clock: 2 buffers put the registers of u_port2 at 589.4 ps against an aim of 589.1 ps
   Clock: 3 buffers put the registers of u_port3 at 589.7 ps against an aim of 588.9 ps
   Clock: 4 buffers put the registers of u_rtab at 571.1 ps against an aim of 571.9 ps

The route stage ended at +29.6 ps setup and +10.0 ps hold on the global routes. On the extracted
database the ECO read +41.4 ps and -3.8 ps, added 121 slew buffers and 21 hold buffers, and its
router went from 1,447 markers to 4. The marker pass left 4 and was dropped. The final stage read
+41.6 ps and +10.3 ps.

::

   OPEN  routing
           fail rules/Short/M6: 2: inst:u_port0 and net7805 at 193.531 65.616 um, inst:u_port2 and net7451 at 193.531 168.720 um
           fail rules/Metal_Spacing/M6: 2: inst:u_port2 and net11533 at 193.562 168.336 um, net10283 and obstruction at 204.3 209.8 um
   FAIL  levels       2 of 3 items passed
           fail pending/*: nothing fails under the pending row bonefish_ipt:levels: remove the row
   SIGNOFF FAIL bonefish_ipt (not signed off): 27 passed; failed: levels; open: routing, record

Both partitions pass (L-53 with its stale row removed, L-54), and ``levels`` failed only on its
stale row. Run again with ``--only levels`` and that row removed, it passed both items. Setup is
+41.6 ps at SS, hold +8.4 ps at FF, port skew 29.1 ps, clock slew 48.5 ps and IR drop 1.255%, and the
goals pass. Three of the four markers sit at the ports' right edges as on L-50, and the fourth is an
M6 wire beside the tile's notch obstruction at the inner corner of the L.

.. list-table:: Own checks on L-55
   :header-rows: 1

   * - Check
     - L-50
     - L-55
   * - Clock arrival at the partition boundaries
     - 45.5 ps at SS, 30.7 ps at FF (fails)
     - 27.0 ps at SS, 12.6 ps at FF (passes)
   * - Flat timing, hold
     - -6.0 ps at FF inside the route table
     - -5.9 ps at FF in shift mode from ``xb1_cr_valid`` into ``u_rowbus1``, -3.8 ps in func mode from
       ``lnk0_rx_flit[95]`` into port 0's SRAM write-data register (fails)
   * - Flat timing, setup
     - +1.2 ps
     - +9.9 ps
   * - Scan shift
     - every chain (8, 8 and 12)
     - every chain (8, 8 and 12)
   * - Four-state check, SLVT share, utilization, channels, IR sum
     - pass, SLVT 1.78%
     - pass, SLVT 1.83%, starting utilization 53.32% and 52.65%, widest channel 10.80 um, IR sum 1.754%

The route table's write data inside ``u_rtab`` no longer misses in flat timing, and every interface
between instances has non-negative boundary slack. Both hold misses are tile inputs into registers
that clock 38 to 56 ps after the reference register from which flat timing counts their minimum
input delay of 0. On the shift-mode path that reference clocks at 291.1 ps at FF in flat timing and
at 305.5 ps in the tile's own sign-off, which reads +8.4 ps of hold. The flat mean likely counts the
partitions' registers, which the aims put 22 to 42 ps before the top's mean at SS. That was not
confirmed. The worst clock offset at SS is 27.0 ps, within 3 ps of the
aims model's 29.0 ps.

Trials of the M7 edge strip (L-57 to L-59)
------------------------------------------

The ECO was run in copies of the build folder, outside ``make``, on routed tiles. L-57 and L-58 used
L-50's routed tile with the current ECO, with the strip and without it, at four threads. L-59 used
L-55's routed tile with the strip at eight threads, as L-55's own ECO ran. None of the three was
timed after its route or signed off.

.. list-table::
   :header-rows: 1

   * - Run
     - Routed tile
     - Strip
     - Markers after the ECO route
   * - L-58
     - L-50
     - no
     - 16, at the ports' right edges (shorts, M4 end-of-line and M6 spacing)
   * - L-57
     - L-50
     - yes
     - 0
   * - L-55
     - L-55
     - no
     - 4, 3 at the ports' right edges and 1 at the notch
   * - L-59
     - L-55
     - yes
     - 1, at the notch

L-62 (clean build, at commit 3571316)
-------------------------------------

The tile was built from synthesis on the L-60 port and L-61 route-table views, with the RTL that holds
each port quiet through its reset stages, clears the AXI front end from the pin and the synchronizer
together and resets the row-bus stages, lookup hops and round-trip check with the partitions. The
route stage now puts blockage bands 0.25 um wide inside both notch edges on M2 to M7, and the ECO
blocks M7 in a strip at each partition's side edges.

The first route stopped at the start of detailed routing:

::

   [ERROR DRT-0222] Pin wire10274/Y is not visited by any guide

The balance moves after global routing took all six ``rb1_dest`` registers off the split buffer
``wire10273``, which was dropped, and its driver, the repair buffer ``wire10274``, was left with no
load and no global route. ``drop_unloaded_split`` now also drops the buffers ahead that it leaves
unloaded, and the tile was built again from its floorplan. Every partition chain landed within 1.1 ps
of its aim, and global routing read +9.3 ps of setup and +10.0 ps of hold. The detailed router left
no marker.

The first ECO left 9 markers at port 0's right edge, from its 3rd iteration to its 20th. Four nets run
down that edge on M7 (``net6394``, ``net2674``, ``net2623``, ``net6391``). The route stage had put
them there, and the ECO's strip then stood beside them, so their kept wires spaced too close to it,
and ``net6394`` dropped to M4 inside port 0's obstruction beside ``port_lkq_index[2]``:

::

   violation type: Short  srcs: inst:u_port0 net:net6394  bbox = (192.8050, 52.0320) - (193.1040, 52.0560) on Layer M4
   violation type: Metal Spacing  srcs: obstruction:  net:net2674  bbox = (192.8000, 3.7920) - (192.8040, 73.9920) on Layer M7

The ECO now takes up every net with an M7 point within 0.1 um of a strip (14 nets) and routes it
again. Its router again left the same 9 markers, and the marker
pass that follows took up ``net6391`` alone and left none:

::

   ECO: 18 signal nets with wire on M8, 14 with M7 wire at a strip
   ECO: marker pass 1 takes up 1 nets for 5 markers
   ECO: marker pass 1 left 0 markers against 5
   ECO: 0 markers left

The route is clean, but on one pass of the marker step after a router that left markers, so it
rests on that pass and not on the strip. The strip's cost on this edge (review row ES-1) stays
open.

The whole sign-off run, with ``--record``, gave SIGNOFF OPEN. Every check passed but ``levels``,
which fails on the port's run L-60 and is listed in the pending file:

::

   levels  fail ipt_port: build/signoff/ipt_port/report.json says FAIL [open: the port's own run L-60 fails on its setup (row ipt_port:slack)]
   SIGNOFF OPEN bonefish_ipt (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - L-55
     - L-62
   * - Setup at SS
     - +41.6 ps
     - +42.9 ps
   * - Hold at FF
     - +8.4 ps
     - +0.6 ps
   * - Port register skew
     - 29.1 ps
     - 32.5 ps
   * - Clock slew at the registers
     - 48.5 ps
     - 52.8 ps
   * - Static IR drop
     - 1.255% of 0.70 V
     - 1.329% of 0.63 V (8.38 mV), against 2.0%
   * - Routing markers
     - 4
     - 0
   * - Bench runs, mutants
     - 9 runs, 27 of 30 and 19 of 20
     - 10 runs, 27 of 30 and 19 of 20
   * - Power in the workload run
     - -
     - 131.7 mW, 127.3 of it in the partitions and SRAMs

Hold passes at FF by 0.6 ps, down from +8.4 ps on L-55, so it has almost no margin. The
bench, coverage, mutants and gate-level runs in this sign-off are those of the ten-run bench.

The own checks on L-62 passed for scan shift (8, 8 and 12 chains), the four-state check, SLVT share
(2.61% worst level), utilization, channels, the IR sum (1.759% at SS) and the clock boundary (27.1 ps
at SS, 16.5 ps at FF). ``make clock-window`` lets ``axi_clk`` reach its pin 35.6 ps before ``clk`` to
10.9 ps after it. Flat timing now takes its budget reference from the top's own registers, whose
mean is 547.7 ps at SS and 334.0 ps at FF, against 531.9 and 328.8 ps over all 34,047 registers.
That confirms the cause of L-55's hold misses on tile inputs. It read hold +0.6 ps and non-negative
slack on every interface between instances, and failed only on the port's own path:

::

   flat: func SS setup WNS -26.7 ps, TNS -243.1 ps
   flat-timing: FAIL setup WNS -26.7 ps, hold WNS 0.6 ps over 4 mode and corner runs, 1 negative figures

``make handoff`` was not run on this build, since the partitions' views are stamped at 74be1cb and
the tile's at 3571316, whose checks and bench differ.
