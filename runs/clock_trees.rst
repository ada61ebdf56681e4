Clock trees (C-01 to C-05)
==========================

The clock-tree stage was developed on the placed databases of commit 414b62c, before scan stitching,
in output folders of its own. Each run built the tree, read the SDC again, repaired setup and then
hold with the SS and FF corners loaded.

SRAM clock pins
---------------

In C-01 the SRAM clock pins were left on the clock net. The tree builder put them on a macro tree
with the clock gates, and the route-table partition came out at +90.4 ps setup and +7.5 ps hold. The
first port run (C-01) stopped its hold repair after one buffer and ended at -90.6 ps hold at FF, all
on the buffer SRAMs' write data:

::

   u_buf.u_sram_high.u_macro/wdata_in[35] (fakeregfile_128x64)  383.3  292.8  -90.6 (VIOLATED)

With setup left 0.6 ps short, the repair undid each hold buffer that touched a path with no setup
slack. C-02 repairs setup with a 5 ps margin first, lets hold repair cost setup, and repairs setup
again after it. The port then needed 2,941 hold buffers and ended at -7.8 ps setup and -14.9 ps hold.

C-02 hung each SRAM clock pin on the leaf net of the nearest flip-flop of its old net. All four pins
of the two buffer SRAMs landed on one leaf, whose load made them and one flip-flop on that leaf about
100 ps later than every other register (501 to 523 ps against 334 to 414 ps at SS). The partition's
timing view then gave a maximum clock-tree path of 471 ps, and the top balanced its own registers to
it. From C-03 on, each SRAM gets a new clock buffer that takes the input of that leaf buffer. In the
route-table partition the SRAM clocks then arrive at 321 ps against 267 to 310 ps for its registers.

Gated and free registers
------------------------

``report_clock_skew`` gave 187 ps (route table) and 231 ps (port), and ``report_clock_latency`` 178
ps. Both mix corners: the earliest figure is a clock gate's pin or a register at FF, the latest a
register at SS. Measured at SS alone, the port's 5,836 registers behind a clock gate arrive at 376.9
ps on average and its 1,879 other registers at 378.0 ps, so no correction was needed.

Top clocks
----------

In the top's first run (C-04, on the placed partitions' views) the tree builder delayed the top's
register tree with 1,302 buffers, because the port's placed view, made before its tree existed, gave
a clock-tree path of 908 ps. The ``axi_clk`` tree was not delayed at all, so the bridge's crossings
missed hold by 538 ps:

::

   cfg_wdata[3]$_DFF_P_/D  hold slack -538.8 ps, launched on axi_clk at 90 ps, captured on clk at 769 ps

C-05 used views written after the partitions' trees. A chain of 25 ``BUFx4`` at the ``axi_clk`` pin
brought the AXI registers to 778.9 ps against 769.1 ps for the ``clk`` registers, and the top then
needed 1,211 hold buffers and ended at -15.9 ps hold on crossbar-credit inputs and -93.3 ps setup on
port 3's link inputs. Removing the tree builder's delay chain and delaying only the top's free
register tree was tried and dropped: the registers behind the top's clock gates sit on the macro tree
with the partitions, and arrived 500 ps early.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Change
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold buffers
   * - C-01
     - ``ipt_rtab``
     - first tree
     - +90.4
     - +7.5
     - 190
   * - C-01
     - ``ipt_port``
     - first tree
     - -0.6
     - -90.6
     - 1
   * - C-02
     - ``ipt_port``
     - setup margin, hold allowed to cost setup
     - -7.8
     - -14.9
     - 2,941
   * - C-03
     - ``ipt_rtab``
     - stitched chains, SRAM clock buffers, HB delay cells
     - +61.3
     - +7.5
     - 762
   * - C-05
     - ``bonefish_ipt``
     - AXI delay chain
     - -93.3
     - -15.9
     - 1,211

Not checked here: the skew at the partitions' port registers after routing, which the sign-off check
``clocks`` judges, and the top's balance on the partitions' final views.
