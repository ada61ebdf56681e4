Port timing at placement (P-03)
===============================

P-02 left the port partition 186.6 ps short at placement. The worst paths all started at a register
that fans out widely in the cycle in which it changes, so each fix registers a copy once more or
moves work a cycle earlier, without changing what the pins see:

- The flowlet unit registers each departure (``wb_valid``, ``wb_slot``) before it closes the record
  and pushes the write-back queue. A record stays open one cycle longer, so the open set has no gap,
  and ``wb_ready`` counts the held departure as a queue entry.
- The credit logic keeps a room register (``HQ_DEPTH`` less the credits outstanding), so the
  head-queue bound becomes one compare, and each counter's next value is formed both ways in advance.
- The receiver's ``rx_shared`` and ``rx_head`` flops, which drove 64 slot registers and started the
  credit paths, are split into separate copies for the buffer and for the credit and framing logic.
- The scheduler's decision store and the flowlet unit's open records are written a cycle later from a
  held copy of the decision, which counts as decided (and open) meanwhile.
- The buffer's fetch arbiter keeps its round-robin mask in a register.

The runs were made on 2026-12-21 with ``make place-ipt_port`` in a separate output folder. The flow
took the scan stage between runs 4 and 5, so only rows of the same flow compare.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - RTL
     - Cells (flip-flops)
     - Area (um2)
     - WNS (ps)
     - TNS (ns)
   * - 0
     - without scan
     - as in P-02
     - 37,717 (7,657)
     - 6,393
     - -186.6
     - -54.76
   * - 1
     - without scan
     - departure, credit, rx and decision-store changes
     - 37,748 (7,697)
     - 6,286
     - -26.4
     - -0.87
   * - 3
     - without scan
     - all changes
     - 37,847 (7,715)
     - 6,329
     - -18.9
     - -0.44
   * - 0'
     - with scan
     - as in P-02
     - 37,717 (7,657)
     - 7,084
     - -209.5
     - -73.10
   * - 6
     - with scan
     - all changes (commit 88f4a03)
     - 37,847 (7,715)
     - 7,014
     - -32.7
     - -1.62

The worst paths left are the selector's first stage (``u_select.one_total``, -32.7 ps), the fetch
into the scheduler's per-VC queue (-31.7 ps, which moves by about 30 ps from one placement to the
next) and ``dec_dest`` (-8.8 ps). A bypass that writes a departure straight to the SRAM when the
write-back queue is empty gave back the bench's earlier figures exactly (127.82 Gb/s) but cost
timing (-46.0 ps in run 4), so it was left out. The workload figure is 127.77 Gb/s on the final RTL.
Hold, clock tree and routing were not run.
