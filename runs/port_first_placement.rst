First placement of the port partition (P-02)
============================================

``make place-ipt_port`` on a clean checkout of commit d8439d0 (2026-12-21, four threads) placed the
port partition of 37,717 cells on a core of 165.67 x 68.04 um at 54% starting utilization. Global
placement ended at 59.7%, and the legal placement reports 57% with the SRAMs. Timing at SS with ideal
clocks and the project's constraints:

.. code-block:: text

   Placement: legal
   Design area 6393 um^2 57% utilization.
   worst slack max -186.6
   tns max -54391.7

The worst paths start at the decision registers (``dec_valid``, ``dec_slot``) and end in the flowlet
unit's write-back queue and open-record registers (``u_flowlet.queue_slot``, ``queue_flow``,
``record_open``), through about 20 cells and two high-fanout buffers. The decision fans out to
every record and queue entry in the cycle in which it is made. Paths in the scheduler and the credit
logic follow. This is a fault of the RTL's structure, not of the floorplan: the picture shows the cells
spread evenly, with the buffer SRAMs at the left edge and the flowlet SRAM near the right.

The fix is in the RTL, and the record of P-03 (Port timing at placement) gives it. Global routing of an earlier, larger netlist (42,500 cells) of the
same partition had no overflow at 27% usage, and its slack after global-route parasitics was
-433.9 ps. Hold, clock tree and routing were not run.
