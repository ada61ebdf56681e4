Top on interim views (L-04)
===========================

The port partition's routing (L-03) was still running, so the top was built on interim views: the
port's LEF and its SS, TT and FF Liberty written from its clock-tree database (``ABSTRACT_STAGE=4_cts``,
parasitics estimated from placement) and the route-table partition's final views of L-02. The LEF
is the same as the final one would be, since pins and outline are fixed before the tree. The stage
scripts ran in make's order in a folder of their own (``build/flow_top1``), from synthesis to the
clock tree, at commit 6fb9463 with the 10.8 um channel. Global routing did not converge (run G-03 in
``runs/top_global_route.rst``) and the run was stopped there.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Note
   * - detailed placement
     - -81.9
     - -0.47
     - -
     - ideal clocks
   * - clock tree and repair
     - -38.2
     - -0.48
     - +7.7
     - 992 hold buffers, 25 ``BUFx4`` on ``axi_clk``

After the tree, the worst setup paths are the link inputs of port 3, the farthest site, from the
tile's bottom pins up the arm:

::

   u_port3/lnk_rx_flit[88] (ipt_port)   1355.7 1393.9  -38.2 (VIOLATED)
   u_port3/lnk_rx_valid (ipt_port)      1357.9 1395.3  -37.4 (VIOLATED)

The port's budget for ``lnk_rx`` assumes 234 ps of top wire for 255 um. That is the hop that the flat
timing and the one rebudget are for; it has not been timed flat yet, because neither the port nor the
top is routed.

In the first interim run (before the channel was widened), the scan inputs into port 0 also missed
setup in the functional mode by 34 ps, over about 200 um from the test pins between ports 2 and 3.
The top's SDC now skips setup from ``scan_in`` in the functional mode, where ``scan_en`` holds every
scan flop on its functional input, and shift mode times those paths at 10 ns. The bench drives noise
on ``scan_in`` in every run, so no run passes if a pin depends on it. The same exceptions through the
partitions' scan pins and to ``scan_out`` matched no path in the early check of the synthesized top,
whose chains are not yet stitched, and were dropped; the hops between partitions are timed in the
functional mode.

L-07: routed on interim views (commits 16ba9a4 and b4426a1)
-------------------------------------------------------------

The second interim top was built in a folder of its own (``build/flow_top4``) from the port's views
written from its clock-tree database of run L-05 and the route table's final views of an earlier pass.
Synthesis to global placement ran at commit 16ba9a4, the later stages from a checkout of b4426a1. The
floorplan is the one of G-04: spread port pins clear of the strap columns, all of M7 for the router,
the rows and lower grid stopped 0.54 um short of the partitions' top and bottom edges, and each
partition's clock pin delayed to the top's mean (two or three ``BUFx4`` a partition, means within
15 ps, the ``axi_clk`` registers within 8 ps of the ``clk`` registers).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Note
   * - detailed placement
     - +29.9
     - -
     - ideal clocks
   * - clock tree and repair
     - -4.5
     - -13.9
     - 7 hold buffers
   * - global route and repair
     - +0.2
     - -0.6
     - no overflow after six extra rounds, 14.6% of M7 used
   * - detailed route, extracted
     - -32.5
     - -25.6 at FF
     - 0 router markers after 18 iterations, 49% utilization

Global and detailed routing now converge at the top. On extracted parasitics, three kinds of miss
remain:

::

   lnk3_cr_valid (output)               1279.8 1312.3  -32.5 (VIOLATED)
   s_axi_rdata[7]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  758.1  732.4  -25.6 (VIOLATED)
   rtab_rst_n_q$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  733.9  708.7  -25.2 (VIOLATED)

Port 3's link credit outputs cross about 300 um of the tile to their pins, more than the 255 um that
the first budget allows for. The hold misses at FF sit on the ``axi_clk`` registers and on scan hops
near them, where the ``axi_clk`` delay chain, balanced at SS, and the ``clk`` tree scale differently
between corners. Eight pins are over the 320 ps slew limit by up to 35 ps, on repeaters of long top
wires. No GDS was written, because the port had none yet. The top's real build waits for the port's final
views.

A partial sign-off run on this database (``signoff run signoff/bonefish_ipt.toml --only
slack,electrical,clocks,sdc,constrained,exceptions,corners,parasitics,structure,crossings -D
flow=build/flow_top4``, partitions timed by their Liberty views) passed corners, parasitics, sdc,
constrained and exceptions, and failed five checks:

::

   FAIL  structure    fail unread_input: 10 unread inputs not listed under [[allow]] what = "unread_input"
   FAIL  slack        fail output_setup/func/SS: -0.029547 ns (at least 0), u_port3/lnk_cr_valid to lnk3_cr_valid
                      fail hold/func/SS: -0.025647 ns (at least 0), u_bridge.done_data_q[7]$_DFF_P_/QN to s_axi_rdata[7]$_SDFFE_PP0P_/D
   FAIL  electrical   fail slew/func/SS: 8 pins over; worst wire651/A 0.3552 ns (at most 0.32)
   FAIL  crossings    fail unlisted/func: 8 crossings with no [[crossing]] entry: scan_in[7] (asynchronous) to u_port0.scan_in[7] (clk)
   FAIL  clocks       fail port_skew/func/SS/clk: 0.061458 ns (at most 0.05), rb0_flit[8]$_DFF_P_/CLK at 0.6019, mean 0.6634
                      fail slew/func/TT: 121.73 ps (at most 60), u_rowbus3.xbc_cr_vc[2]$_DFF_P_/CLK; 66 of 1187 pins over

The unread inputs are the AXI protection bits and address bits 1:0, which the interface ignores, and
the crossing is ``scan_in`` into the ports in func mode, where no register takes it. Both are now
listed in the sign-off configuration, with their reasons, and both checks pass on this database. A
shift-mode entry for the reset pins matched nothing any more and was removed. The clock slews come
from leaf wires of the row-bus stages' tree in the left strip (40 ps of wire after a leaf buffer with
ten sinks), which the flow's placement estimate on M5 read at 52 ps at worst, and the port skew from
the row-bus output registers of port 0, 61 ps ahead of the mean. Neither is fixed yet.

L-10: the tile's clock steps on global-route port views (commit a9b1251)
------------------------------------------------------------------------

L-10 builds the tile with the tree steps of commits eafcbe4 to 3c23bfa: the gated trees collapsed, the
far-spread leaf nets split, the early port registers delayed and a hold margin of 30 ps. The ports are
timed by views written from their global-route database (L-09), and the route table by its final views.
The stages were run directly with the flow's scripts, in an output folder of their own.

::

   Clock: 15 leaf buffers added where a leaf net spread over 50.0 um
   Clock: round 0, 792 port registers on clk, mean 725.0 ps, earliest 672.3 ps, 23 leaf nets with early ones
   Clock: round 4, 792 port registers on clk, mean 736.2 ps, earliest 721.2 ps, 0 leaf nets with early ones
   Clock: 43 delay buffers put in front of early port registers

.. list-table::
   :header-rows: 1

   * - Figure
     - L-07
     - L-10
   * - Setup WNS, extracted (ps)
     - -32.5
     - -31.2
   * - Hold WNS at FF, extracted (ps)
     - -25.6
     - +7.4
   * - Pins over the 320 ps slew limit
     - 8, by up to 35 ps
     - 7, by up to 43 ps
   * - Router markers
     - 0 after 18 iterations
     - 0 after 18 iterations
   * - Hold buffers at the tree
     - -
     - 2,202

The hold margin cleared the AXI and scan-hop misses. The setup miss is still port 3's link credit
outputs (``lnk3_cr_vc[0]`` -31.2 ps, ``lnk3_cr_shared`` -19.4 ps, ``lnk3_cr_valid`` -13.8 ps), which
global route had put at +20.3 ps. Of the 51 ps lost, 34 ps lie in the 240 um of M7 repeaters from the
port to the bottom-edge pins (three ``BUFx16f`` about 106 um apart, with input slews of 117 and 172
ps), and 17 ps in the clock: the delay chain to the top's registers came out 63 ps faster than its
global-route estimate, and port 3's clock pin 46 ps faster.

::

   u_port3/lnk_cr_vc[0] (ipt_port)       946.7
   wire3655/A (BUFx16f_ASAP7_75t_R)     1056.3   slew 116.7
   wire588/A (BUFx16f_ASAP7_75t_R)      1173.9   slew 172.0
   lnk3_cr_vc[0] (out)                  1290.5   required 1259.4   slack -31.2

The tile's setup repairs at global route now keep a 60 ps margin (``setup_margin`` in its floorplan
file, none in the partitions). No sign-off run, picture or GDS was made of L-10, because the port had
no final views or GDS yet.

L-11: setup and slew margins at global route (commit 395e0b6)
-------------------------------------------------------------

L-11 is L-10 with the tile's repairs at global route keeping 60 ps of setup and 25% of slew and load
(10% before). It ran from synthesis on the same port views (the port's global-route database of L-09,
rebuilt identically) and on the route table's final views of its third rebuild. The tree came out as
in L-10, to the 2,202 hold buffers. A partial sign-off run (``--only
slack,electrical,clocks,crossings,sdc,constrained`` with ``-D flow=`` naming the run's folder) read the
extracted database.

.. list-table::
   :header-rows: 1

   * - Figure
     - L-10
     - L-11
   * - Setup WNS at global route (ps)
     - +20.3
     - +60.1
   * - Hold WNS at global route (ps)
     - +26.0
     - +2.5
   * - Setup WNS, flow's extraction (ps)
     - -31.2
     - +17.7
   * - Setup WNS, sign-off (ps)
     - -
     - +8.1
   * - Hold WNS at FF, sign-off (ps)
     - -
     - -8.4, 3 endpoints
   * - Pins over the 320 ps slew limit
     - 7, by up to 43 ps
     - 2, by up to 19.6 ps
   * - Clock pins over the 60 ps slew limit at TT
     - -
     - 107, up to 141 ps
   * - Router markers
     - 0 after 18 iterations
     - 0 after 8 iterations

The setup margin closed port 3's link credit outputs (``lnk3_cr_valid`` +17.7 ps in the flow). It cost
hold on the crossbar credit inputs (``xb0_cr_vc[1]``, ``xb0_cr_valid``, ``xb1_cr_valid``). Their
registers clock 105 ps before the mean at SS and 65 ps after it at FF, so the hold repair and the
setup repairs trade the same delay. The setup repairs ran last and took it back: the hold repair ended
with 237 endpoints inside its 30 ps margin and global route left +2.5 ps. Port skew passed at every
corner (41 ps at most against 50).

::

   FAIL  slack        fail hold/func/FF: -0.008438 ns (at least 0), xb0_cr_vc[1] to u_rowbus0.xbc_cr_vc[1]$_DFF_P_/D; 3 of 3854 endpoints miss
   FAIL  electrical   fail slew/func/SS: 2 pins over; worst wire671/A 0.3396 ns (at most 0.32), wire673/A 0.3318 ns (at most 0.32)
   FAIL  clocks       fail slew/func/TT: 140.99 ps (at most 60), rb1_dest[0]$_SDFF_PN0_/CLK; 107 of 1187 pins over

The two slew pins are the first repeaters of ``scan_in[5]`` and ``scan_in[7]``, 154 um from their pins
above port 2, while the chains they feed enter port 0. The clock slews lie on 16 leaf nets whose
registers sit within 50 um of each other but up to 150 um from their driver, which the leaf split did
not count, and eight of them hang from the repeaters that ``repair_clock_nets`` puts on long clock
nets, which the split skipped. Three changes follow for L-12: the port chains' scan inputs beside port
0, a last hold repair ahead of detailed routing that may spend setup slack down to zero, and the leaf
split measured with the driver and applied behind those repeaters too.

L-12: scan inputs beside port 0, a last hold round and the wider leaf split (commits c251fdd to 2a153de)
--------------------------------------------------------------------------------------------------------

L-12 ran from synthesis on the same views with the three changes. The first tries of the last hold
round stopped in ``repair_timing`` with EST-0104 (inconsistent parasitics state): the supply connections
of the fill leave the estimator with stale nets, which a global-route estimate does not clear and a
placement estimate does. Small runs on the route-table database showed it, and the round now starts with
a placement estimate, removes the fill, routes globally again and repairs on global-route parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - L-11
     - L-12
   * - Leaf buffers added by the split
     - 15
     - 51
   * - Setup WNS at global route, before and after the hold round (ps)
     - +60.1
     - +29.6, +25.3
   * - Hold WNS at global route, before and after the hold round (ps)
     - +2.5
     - -2.2, +30.0
   * - Setup WNS, flow's extraction and sign-off (ps)
     - +17.7, +8.1
     - +19.9, +2.5
   * - Hold WNS at FF, flow's extraction and sign-off (ps)
     - -6.2, -8.4
     - -0.4, -7.9
   * - Pins over the 320 ps slew limit
     - 2
     - 0
   * - Clock pins over the 60 ps slew limit at TT
     - 107
     - 0
   * - Port skew at SS, sign-off (ps, at most 50)
     - 41
     - 76, 24 registers over
   * - Router markers
     - 0 after 8 iterations
     - 0 after 12 iterations

The scan inputs and the clock leaves passed. The hold round met its 30 ps margin at global route, and
the crossbar credit inputs passed after extraction, but 23 link inputs of port 0 (``lnk0_rx_flit``) came
out at -7.9 ps at FF, which global route had put above +30 ps. The split made registers late: the port
registers furthest after the mean all hang from split buffers, up to 83 ps after it in a reading of the
extracted database at SS with the flow's own mean and 76 ps in sign-off (``rb1_dest[3]``), since each
buffer adds a stage at the far end of a long wire. L-13 moves a leaf driver to its registers where
they lie within 50 um of each other, and behind ``repair_clock_nets`` repeaters, and splits only the
leaves whose registers spread further.

L-13: far leaf drivers moved in place of splits (commit 1b72ccd)
----------------------------------------------------------------

L-13 ran from synthesis on the same views. The tree stage moved 18 leaf drivers to their registers,
split 19 leaves, and balanced the port registers in two rounds with 35 delay buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - L-12
     - L-13
   * - Setup WNS at global route, before and after the hold round (ps)
     - +29.6, +25.3
     - +55.1, -17.2
   * - Hold WNS at global route, before and after the hold round (ps)
     - -2.2, +30.0
     - -13.8, +29.5
   * - Setup WNS, flow's extraction and sign-off (ps)
     - +19.9, +2.5
     - -14.4, -20.0
   * - Hold WNS at FF, flow's extraction and sign-off (ps)
     - -0.4, -7.9
     - +8.4, passed
   * - Pins over the 320 ps slew limit
     - 0
     - 4, up to 446 ps
   * - Clock pins over the 60 ps slew limit at TT
     - 0
     - 18, up to 135 ps
   * - Port skew at SS, sign-off (ps, at most 50)
     - 76, 24 registers over
     - 57, 5 registers over
   * - Router markers
     - 0 after 12 iterations
     - 0 after 9 iterations

::

   FAIL  electrical   fail slew/func/SS: 4 pins over; worst place2328/A 0.4457 ns (at most 0.32), place2322/A 0.3853 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.019968 ns (at least 0), lnk3_rx_flit[116] to u_port3/lnk_rx_flit[116]; 2 of 3844 endpoints miss
   FAIL  clocks       fail port_skew/func/SS/clk: 0.057105 ns (at most 0.05), u_rowbus1.xbc_cr_valid$_SDFF_PN0_/CLK at 0.6732, mean 0.616; 5 of 832 port registers over
                      fail slew/func/TT: 135.38 ps (at most 60), rb2_vc[1]$_SDFF_PN0_/CLK; 18 of 1187 pins over

Hold passed in sign-off for the first time at the tile. The moves brought the port skew from 76 to 57
ps. The last hold round resized 65 cells down and added one buffer, which took setup from +55.1 to
-17.2 ps at global route on port 3's link inputs and left four pins over the slew limit, since nothing
repaired setup or slew after it. The clock slews that remain lie on three leaves of the register tree
(``clkbuf_4_7_0``, ``_11_0`` and ``_13_0``) whose registers spread over 111 to 151 um but which were not
split. Why the split passed them by was not read. L-14 adds a design repair and a setup repair to zero
margin after the hold round.

L-14: slew and setup repaired after the hold round (commit 8470d00)
-------------------------------------------------------------------

L-14 reran routing and extraction from the L-13 tree with a design repair and a setup repair to zero
margin after the last hold round. The round now ended at +9.8 ps of setup and +22.5 ps of hold at global
route, and the flow's extraction read +11.0 and +2.6 ps.

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   FAIL  clocks       fail port_skew/func/SS/clk: 0.056384 ns (at most 0.05), u_rowbus1.xbc_cr_valid$_SDFF_PN0_/CLK at 0.6733, mean 0.6169; 5 of 832 port registers over
                      fail slew/func/TT: 156 ps (at most 60), rb2_vc[1]$_SDFF_PN0_/CLK; 18 of 1187 pins over
   figures: setup_slack_ns=0.015477 hold_slack_ns=0.006284

Setup (+15.5 ps), hold (+6.3 ps at FF) and slew now pass in sign-off on interim views. The clock check
still fails on the tree that L-13 built: the three unsplit leaves and five crossbar credit input
registers 56 to 60 ps after the mean. The tree was not changed in this run. The next run is the top on
the partitions' final views, once the port is routed.

L-16 and L-17: dummy loads moved, repeater leaves split, chains by gate (commits c3d8e9e, 57eabcb)
---------------------------------------------------------------------------------------------------

The three leaves that L-14 left unsplit were read in the L-14 tree. Each driver stood about 70 um from
its registers, which lay within 50 um of one another, so the stage meant to move it, but every one of
them also drove one of the tree builder's dummy loads (``clkload7``, ``clkload9``, ``clkload10``), which
counted as another load and kept the driver in place. The dummy loads now move with the driver. A
repeater's leaf was also moved to its registers' centroid however far they spread, and in the first
L-16 tree one such repeater (``wire3811``) still stood 73 um from two of its six registers, so repeater
leaves are now split by the same 50 um rule as the others. After the tree, no leaf driver stood more
than 48 um from a register of its net (16 moves, 31 splits).

L-16 was built on the L-15 port's global-route views with the scan chains grouped by clock gate at the
top as well. At global route one path stood at -812.7 ps: the shift and functional net of
``cfg_wdata[27]``, whose pins lie within 31 um in the top strip, went on a detour down to y = 229 um and
back at global route (79 fF, 1286 ps of slew). The tile's last hold round then spent over 40 minutes in
its global route without ending, and the run was stopped. L-17 repeated it with the top's chains in
plain curve order, as the partitions' grouping does not apply to the top any more:

.. list-table::
   :header-rows: 1

   * - Figure
     - L-16, top chains by gate
     - L-17, top chains in curve order
   * - Top SI wire estimate (um)
     - 5,336
     - 3,558
   * - Setup WNS at global route (ps)
     - -812.7
     - +59.5
   * - After the hold round (setup, hold in ps)
     - not reached
     - +0.8, +27.8
   * - Partial sign-off run
     - not run
     - setup -24.8 ps, hold +5.0 ps at FF, clocks and one slew pin failed

::

   FAIL  slack        fail setup/func/SS: -0.024813 ns (at least 0), lnk2_rx_flit[84] to u_port2/lnk_rx_flit[84]; 1 of 3844 endpoints miss
   FAIL  electrical   fail slew/func/SS: 1 pins over; worst hold6467/A 0.3376 ns (at most 0.32)
   FAIL  clocks       fail port_skew/func/SS/clk: 0.092821 ns (at most 0.05), rb0_dest[2]$_SDFF_PN0_/CLK at 0.763, mean 0.6702; 27 of 832 port registers over
                      fail slew/func/TT: 65.055 ps (at most 60), u_cong_dist.g_group[7].group_throttle_q[4]$_DFF_P_/CLK; 8 of 1187 pins over
   figures: setup_slack_ns=-0.024813 hold_slack_ns=0.004983

The clock slew misses fell from 18 pins at up to 156 ps (L-14) to 8 pins at up to 65 ps, all on
congestion-group registers. The port skew grew from 56 to 93 ps instead: the row-bus 0 registers
(``rb0_*``), spread over 52 um behind a repeater, are now split, and the split buffer puts them a
stage later than the mean, while the stage corrects only early port registers. The setup miss is one
link input of port 2, and the slew pin is a hold buffer of the last hold round. The partitions' views
in this run are the port's global-route views and the route table's L-15 final views. Next for the
tile: keep port registers on the driver side of a split, or delay the others, and run the tile on the
port's final views.
