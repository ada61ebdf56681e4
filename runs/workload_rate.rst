Workload rate
=============

The workload run of the top bench measures 127.77 Gb/s on the slowest port against the goal of at
least 128, and 2.004 cycles a decision against at most 2. Three changes were tried in copies of the
RTL, with a bench probe that counted credit returns, partner stalls and row-bus idle cycles in the
measurement window (cycles 2820 to 7800). None of them is in the repository, and the two misses stay
in ``signoff/pending``.

Cause
-----

Each two-flit packet freed two slots in the cycle its tail left (the tail's slot and the head slot,
which the port holds until the tail has gone), 2,485 to 2,489 times in 4,979 cycles. At one credit
return a cycle, pending returns averaged 4.1 to 4.4 and peaked at 7 or 8 a port, and the link partner
stalled 7 to 11 times a port over the run. The head-queue hold-back never acted.

That is not the whole loss. Ports 0 and 1 kept their links at full rate in the window and still
measured 127.85 and 127.90. At line rate every unit behind the link runs at exactly 100%, so each
idle row-bus cycle is lost for good. A cycle trace showed two further causes: the buffer fills the
scheduler's per-VC flit registers one flit a cycle, round-robin over the VCs, and often spends that
cycle on a VC whose front head is still undecided; and the write-back queue, whose drain rate equals
the packet rate for two-flit packets, sometimes holds a tail.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Change
     - Slowest port (Gb/s)
     - Cycles a decision
     - Note
   * - none (commit 07d06fe)
     - 127.77
     - 2.004
     - the design as built
   * - head slot freed with the head, flowlet records moved to the VC when the head leaves
     - 127.66
     - 2.005
     - pending returns at most 1, link never idle in the window
   * - the same, with the buffer fill given first to VCs that are empty or whose front is ready
     - 127.85
     - 2.002
     - all bench runs pass once one buffer-accounting check is changed
   * - the same, with the successor of a sending packet fetched first and a write-back queue of 8
     - 127.92
     - 2.001
     - best figure

The first change alters the architecture (what a head slot identifies, and how the flowlet unit keeps
open packets), adds about 150 flip-flops to the flowlet unit and lengthens the buffer's fetch path,
which is already the port's longest (about 25 cell levels, run L-03). It was not taken, because it
does not reach the goals and would have needed its own review, Murphi model and timing run before
the first full layout pass.

Two further steps were seen but not tried: letting the fetch see whether an empty VC's next head is
decided, and merging queued write-backs of the same flowlet index.
