Workload rate
=============

The workload run of the top bench measured 127.77 Gb/s on the slowest port against the goal of at
least 128, and 2.004 cycles a decision against at most 2. Three changes were tried in copies of the
RTL, with a bench probe that counted credit returns, partner stalls and row-bus idle cycles in the
measurement window (cycles 2820 to 7800), and a fourth was withdrawn after its review. The fifth,
which takes arriving flits straight into the scheduler's flit registers, meets both goals and is in
the repository.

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

Fourth attempt: ready VCs first in the fill
-------------------------------------------

A cycle trace of the workload run was taken on the design as built, with a copy of the bench that
prints each port's scheduler, fill and link state in every cycle from 2800 to 7900 (the copy is not in
the repository). Each idle row-bus cycle from 2830 to 7800 was classed by what the port held. In
none of them was the port without a decided flit, so the decision path never left the row bus idle.
Of the 23 idle cycles over the four ports, 20 had a decided flit in the buffer whose VC's registers
were empty, because the fill had served other VCs; 4 of these also had the write-back queue full
(``wb_ready`` low, a tail held), and 3 further cycles had only the full queue. In the cycles read
one by one, the scheduler had sent the heads of several VCs in a row and left their tails in the
buffer, and the fill had spent the following cycles on VCs that were empty or whose front head waited
for its decision.

The change is in ``ipt_port_sched`` and ``ipt_port_buf``. The fill serves ready VCs first: a VC whose
front flit may leave, or whose registers are empty inside a packet that has begun on the row bus (one
flip-flop a VC). The mask comes from the scheduler's next state without the fetched record, and the
buffer registers the chosen request a cycle ahead, so the fetch path gains no level.

A row-bus round robin by packet (after a flit that is not a tail, the same VC first in the next cycle)
was also tried. It cleared the write-back queue's holds in the trace but did not raise the slowest
port, and the ``flowlet`` run failed with it, because that run requires a short packet to leave before
a 24-flit packet of another VC, which the specified flit-level round robin gives. It was taken out
again (commit 49e4fea had it).

.. list-table:: Workload run, trace copy of the bench (seed 1)
   :header-rows: 1

   * - RTL
     - Slowest port (Gb/s)
     - Cycles a decision
     - Idle row-bus cycles with a decided flit held
   * - as built
     - 127.770
     - 2.004
     - 23
   * - whole packets alone
     - 127.668
     - 2.005
     - 38
   * - fill first to VCs that are empty or whose front may leave
     - 127.854
     - 2.002
     - 17
   * - the same with whole packets
     - 127.854
     - 2.002
     - 19
   * - fill first to VCs whose front may leave or whose packet has begun (kept)
     - 127.872
     - 2.002
     - 19
   * - the same with whole packets (commit 49e4fea, fails the ``flowlet`` run)
     - 127.872
     - 2.002
     - 16

With the kept change no link stalled in the window, and the write-back queue held no tail. The goals
are still missed: the remaining idle cycles all have a decided flit in the buffer and empty
registers on its VC, because the fill, at one flit a cycle, has no spare cycle at line rate, and a
VC whose next flit is a decided head behind a finished packet is not in the ready mask (its decision
state is not known without reading the decided mark at the list's front). The steps not taken for
lack of time are a ready bit for the head at each list front (a second, registered read of the
decided marks), and a bypass that puts an arriving flit straight into an empty VC's registers, which
would give the fill a second path. The crossbar credit, the credit-return rules and the flowlet unit
are unchanged, so neither Rumur model changes.

Size: ``make THREADS=2 synth-ipt_port scan-ipt_port`` gives 6,287.3 um2 of cells and 7,797 flip-flops
on commit 739b2b1 and 6,268.8 um2 and 7,805 flip-flops on commit 49e4fea (synthesis before the scan
swap; both scan stages swapped every flip-flop). The eight flip-flops are the per-VC packet marks; the
cell area fell by 18.5 um2, within synthesis noise. The kept RTL differs from 49e4fea only by the
round-robin pointer's input and was not synthesized again. Timing was not run.

Review and withdrawal
~~~~~~~~~~~~~~~~~~~~~

The changed plan was given to a reviewer who had only the requirements and the plan. It showed that a
VC whose registers are empty at a packet boundary is never ready, even with its next head decided,
so while other VCs keep a backlog of ready flits the fill never serves it. One flit a cycle is filled
and one sent, so ready VCs with room never run out: in the reviewer's cycle model such a VC sent no
flit in 2,000 cycles with three to eight busy VCs. The bench passed, because no run holds that
traffic. The same review found that a discarded packet is not "begun on the row bus" in the text (the
RTL's mark is set on the discard's grant too) and that the text did not say which VCs the fill may
pick. The findings are FR-1 to FR-6 in the review table.

The change was taken out again, so the RTL is the frozen design (127.77 Gb/s, 2.004 cycles a
decision, 9 idle cycles with a sendable flit). A ready-first fill needs a bound on how long a VC with
room and flits can be passed over, for example a second round-robin turn that advances only in fixed
cycles, and a bench run with that traffic, before it can be tried again.

Fifth attempt: flits straight into the flit registers
-----------------------------------------------------

The trace of the fourth attempt showed that the fetch, at one flit a cycle, had no spare cycle at line
rate, and that most idle cycles had a decided flit in the buffer and empty registers on its VC. The
change gives the registers a second way in. A flit whose VC has nothing listed and a free back
register goes from the link input register straight into the registers, in the cycle in which it is
written to the SRAMs, and is not listed. The fetch then serves only VCs with a backlog. The fetch and
the grant keep the round robins of the frozen design, so no VC is ranked by readiness, and the bound
in the plan's Scheduler section (granted within 16 cycles) follows from the two round robins. The
case of FR-2, a head arriving into an empty VC while seven others are busy, now goes straight to
that VC's registers.

The change is in ``ipt_port_sched``, ``ipt_port_buf`` and their wiring in ``ipt_port`` (commit
6fccde7). The arriving record (slot, head, tail and pool marks) comes from registers, and the choice
of the new path uses only registered state and ``write_valid``. The record reaches the front register
through the back register's input, which is free whenever a flit may come straight in, so the fetched
record still passes one multiplexer before the front register. The buffer lists a flit only when its
VC has flits listed or a full back register (``back_full``), which adds one gate to the append and no
path from the grant. The credit-return rules and the flowlet unit are unchanged, so neither Rumur
model changes, and ``make model`` was not run (Rumur is not installed on the machine used). The double free at a tail's departure and the write-back queue's hold, causes found
earlier, remain, but with the row bus at line rate no link partner stalled and no tail was held while
a flit could be sent.

.. list-table:: Workload run, seed 1
   :header-rows: 1

   * - RTL and configuration
     - Window
     - Slowest port (Gb/s)
     - Cycles a decision
     - Idle cycles with a sendable flit
     - Buffer flits at start and end
     - Partner stalls over the run
   * - frozen design, ``bonefish_ipt``
     - all channels
     - 127.770
     - 2.004
     - 9
     - 16 and 22
     - 9, 7, 9, 11
   * - frozen design, ``bonefish_ipt``
     - one channel
     - 128.000
     - 2.000
     - 0
     - 13 and 13
     -
   * - commit 6fccde7, ``bonefish_ipt``
     - all channels
     - 128.000
     - 2.000
     - 0
     - 11 and 11
     - 0, 0, 0, 0
   * - commit 6fccde7, ``bonefish_ipt``
     - one channel
     - 128.000
     - 2.000
     - 0
     - 11 and 11
     -
   * - commit 6fccde7, ``ipt_port``
     - both
     - 128.000
     - 2.000
     - 0
     - 11 and 11
     - 0, 0, 0, 0

The buffer figures are the bench's, for the port with the largest rise in the window. Every port of
the changed RTL sent 5,000 flits in 5,000 cycles in the first window and 2,500 in 2,500 in the
second. Isolated heads still take 11 cycles on both clock parities. All eight bench runs of that commit pass with
the configurations of the top, the port and the route table (``signoff run ... --only
design,bench``), and the workload run's length fell from 11,819 to 11,783 cycles.

The same workload run with ``+verilator+seed+`` 2 to 9 gave 128.000 Gb/s, 2.000 cycles a decision,
no idle cycle with a sendable flit and no partner stall for every seed. The frozen design gave
127.741 to 127.872 Gb/s, 2.002 to 2.004 cycles a decision and 5 to 10 idle cycles on those seeds.

A copy of the bench with other traffic in the first window (not in the repository) compared the two
designs further, with seeds 1 to 3 for the first two kinds of traffic and seed 1 for the third.

.. list-table:: Copy of the bench, first window
   :header-rows: 1

   * - Traffic
     - Frozen design (Gb/s, idle cycles)
     - Commit 6fccde7 (Gb/s, idle cycles)
   * - packets of 2 to 8 flits on all eight VCs
     - 126.26 to 126.78, 47 to 69
     - 128.000, 0
   * - 8-flit packets on VCs 0 to 6, one packet in ten a 2-flit packet on VC 7
     - 126.30 to 126.36, 64 to 65
     - 128.000, 0
   * - one packet in four a single flit, the others 2 or 3 flits
     - 126.38, 65
     - 126.50, 59

With long packets the changed design sent a flit in every cycle and no link partner stalled. The
third kind of traffic is below the two flits a packet that line rate needs. In 40 of port 0's 46 idle
cycles with a sendable flit the write-back queue was full and held the tails, because write-backs
and head issues together then want nearly every cycle of the flowlet SRAM. The bench counts such a
hold as an idle cycle, since it does not model the queue.

The top's mutants and coverage (``--only lock,design,bench,mutants,coverage``) pass. 27 of 30
mutants are caught (bar 85%) and 19 of 20 in control logic (bar 70%), and coverage reaches 99.7% of
lines and 99.6% of branches. The four survivors lie outside the changed lines (a clock-gate pin, the
hash seed, the feedback term of ``close_valid`` and the flowlet's ``flow_pop`` condition).

.. list-table:: ``make THREADS=4 synth-ipt_port``
   :header-rows: 1

   * - RTL
     - Area with the SRAM macros (um2)
     - Flip-flops
   * - frozen design (commit 032c1e3)
     - 6,287.3
     - 7,797
   * - commit 6fccde7
     - 6,321.5
     - 7,797

The change adds no flip-flop and 34.2 um2 of cells (0.5%). OpenSTA on the two synthesized netlists
(SS libraries, ideal clocks, no wires) gives the fetch path to the front registers 163.8 ps of slack
before and 134.7 ps after. The fetch path to the list pointers, whose data the change does not
touch, lost as much (158.8 to 130.9 ps), so the difference comes from the mapping of the shared part
of the path and not from the front register's input. The grant's path to the SRAM read address went
from 126.0 to 144.4 ps. The port's layout on the changed RTL is L-42 and L-43 (``runs/port_layout.rst``).

A reviewer with only the requirements and the changed plan worked cycle models of the text (SR-1 to
SR-7 in the review table). Its serious cases rested on readings that the text left open, such as a
fetch that moves its flit a cycle after choosing it, and the RTL does not do so. The text now says
when the fetch's set is taken and how decisions and closes reach a flit in flight. One case holds (SR-4):
a VC left empty with flits listed waits for the fetch while other VCs take it, and the row bus can
idle. The bench's ``fairness`` run (seven backlogged VCs and a late head into an empty eighth, FR-2)
shows it. On commit 6fccde7 with that run added, every late head reached the row bus within its bound
(worst 39 cycles against 46 to 47), but the row bus idled in 119 to 124 cycles a port, 485 in all,
while a flit could be sent. The frozen design read 481 in the same run. That run prints the count as a
miss and does not fail on it, since it cannot tell such a cycle from a write-back hold, which it does
not model. A copy of the RTL whose grant took the lowest-numbered VC that may send failed the run
with 22 MISMATCH lines (VC 7 starved, and two late heads past their bound). The goals, measured by
``workload``, are met; work conservation under a backlog of
several VCs is not, and ``signoff/pending`` lists it.
