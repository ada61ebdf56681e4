Buffer depth and mapping script (S-01, P-01)
============================================

The first synthesis of ``ipt_port`` with the flow's script (SS Liberty, RVT first, LVT allowed) was
run at three buffer depths on 2026-12-21, on the RTL of commit 782f68c with ``BUF_DEPTH`` changed in
a copy for 96 and 128.

.. list-table::
   :header-rows: 1

   * - ``BUF_DEPTH``
     - Cells
     - Flip-flops
     - Cell area (um2)
   * - 128
     - 45,164
     - 10,316
     - 6,679
   * - 96
     - 41,803
     - 9,068
     - 6,041
   * - 64
     - 37,714
     - 7,657
     - 5,289

Every depth is above the estimate of 24,000 cells, so ``BUF_DEPTH`` is set to 64, the nearest. The
flip-flops that remain hold per-packet state (head-queue descriptors, open-packet records, decisions
kept by head slot), which does not scale with the depth alone.

The placed port was then compared with two ABC scripts (P-01). Yosys's default script for an 800 ps
target gave WNS -313 ps and TNS -103 ns at placement. One added delay-oriented round (``&syn2``,
``&if -g``, ``&synch2``) gave -187 ps and -55 ns for 3.7% more cell area, and three rounds gave
-263 ps already before placement. The flow keeps the single added round. Neither run reached global
routing, and hold was not analysed.
