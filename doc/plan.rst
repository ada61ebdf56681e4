Bonefish-IPT specification
==========================

Bonefish-IPT is the input-port tile of a 64-port dragonfly switch. The switch holds 16 tiles of
four ports each. On each of its four links the tile takes one 128-bit flit per cycle, chooses an
output port for every packet, keeps the flits in a shared buffer by virtual channel (VC) and sends
them on its four row buses toward the crossbar. It is built in ASAP7 for a 1.0 GHz core clock.

The ports, head-flit fields, register map and ordering rules are in the interface document
(*Bonefish-IPT interface*). This document gives the behaviour, the pipeline, the floorplan, the clocking and
the derivation of the main sizes.

Levels and units
----------------

The tile is built as two hardened partition types under a top.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - SRAM macros
   * - Port partition
     - ``ipt_port``
     - ``u_port0`` to ``u_port3``
     - 2 x ``fakeregfile_128x64``, 1 x ``fakeram7_256x32``
   * - Route-table partition
     - ``ipt_rtab``
     - ``u_rtab``
     - 4 x ``fakeram_256x128``
   * - Top
     - ``bonefish_ipt``
     -
     - none

The port partition is one netlist and one abstract, placed four times. Its units are the link
receiver (``ipt_port_rx``), the flow hash (``ipt_port_hash``), the head queue
(``ipt_port_headq``), the flowlet table (``ipt_port_flowlet``), the lookup interface
(``ipt_port_lookup``), the path selector (``ipt_port_select``), the flit buffer (``ipt_port_buf``),
the link credit logic (``ipt_port_credit``), the scheduler (``ipt_port_sched``) and the registers
(``ipt_port_csr``). The route-table partition holds four table banks (``ipt_rtab_bank``), one replica
for each port, and the update engine (``ipt_rtab_update``). The top holds the AXI4-Lite bridge
(``ipt_axil_bridge``), the egress congestion distribution (``ipt_cong_dist``), four row-bus output
stages (``ipt_rowbus_stage``) and the reset synchronizers (``ipt_reset_sync``).

The kit's Verilog models of the SRAMs OR each write into the old word, and its model of
``fakeregfile_128x64`` has the ports of a single-port memory, unlike its Liberty and LEF. Simulation
therefore uses the project's own behavioural models in ``rtl/macros``, with the kit's pin names, in
which a write replaces the word. The kit's SRAM Liberty files are typical only (0.7 V, 25 C), so every
SRAM timing figure at SS and FF is an estimate.

SRAMs, clock gates and synchronizers sit behind wrappers: ``ipt_sram_128x64_2p``,
``ipt_sram_256x32``, ``ipt_sram_256x128``, ``ipt_clock_gate`` (an ``ICGx1_ASAP7_75t_R`` whose test
enable is ``scan_en``), ``ipt_sync`` (two stages) and ``ipt_reset_sync``. Shared sizes are in the
package ``ipt_pkg``.

.. list-table:: Main figures
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``NUM_VC``
     - 8
     - virtual channels on each link
   * - ``BUF_DEPTH``
     - 64 to 128
     - flit slots in a port's buffer (the sizing parameter, see `Sizes`_)
   * - ``PRIVATE_CREDITS``
     - 3
     - private reserve of each VC
   * - ``HQ_DEPTH``
     - 56
     - head-queue entries
   * - ``XB_CREDITS``
     - 16
     - crossbar credits of each VC after reset
   * - ``FBK_CREDITS``
     - 4
     - feedback credits of each port after reset
   * - ``TIME_BITS``
     - 16
     - width of the flowlet time in prescaler ticks

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``clk``
     - 1.0 ns
     - everything except the AXI4-Lite front end
   * - ``axi_clk``
     - 2.0 ns
     - AXI4-Lite front end of ``ipt_axil_bridge``

The switch clock generator divides ``axi_clk`` from ``clk`` with rising edges aligned. Both enter
the tile as ports, so the AXI pins are timed against the clock that they use. The clocks are
related, and the bridge crosses between them through single registers on timed paths, with no
synchronizer. The tile has no asynchronous clock.

No ASAP7 scan flip-flop has an asynchronous reset, so every flip-flop has a synchronous reset or
none. ``rst_n`` and ``axi_rst_n`` are asynchronous inputs. Each passes through a two-stage
``ipt_reset_sync`` in its own domain, and assertion therefore needs a running clock. The
synchronized core reset is registered once more for each partition instance in the top, and that
register drives the partition's ``rst_n`` pin. Each partition registers its pin once more, so its
registers clear at the third edge after the synchronizer's output falls, two edges after the top's
registers. ``rst_n`` must stay low for at least two ``clk`` periods, so that every synchronizer on it,
the link partners' and the crossbar's included, samples it low at some edge.

Each reset acts alone.

Core reset
   Clears every ``clk`` register. While it is asserted, and until the port's initialization ends,
   no link credit is returned and no row-bus flit is sent. After reset each port clears its
   flowlet table in 256 cycles and then sets ``STATUS.init_done`` and its ``init_done`` output. It returns its first link credits
   only when ``PORT_CTRL.enable`` is also 1. The enable resets to 0, so software sets it after the
   route tables are programmed, and again after every core reset. SRAM contents other than the
   flowlet table are kept. The link partners and the crossbar's row buffers are reset together with
   the core reset, so credit state starts consistent on both sides of every link. A partner or
   crossbar that takes ``rst_n`` through two stages of its own leaves its reset before a port has
   cleared, so the top keeps each port quiet from the synchronizer's output until the port's own
   reset register has passed the reset. The top follows that register with a copy of its own, and
   while the synchronizer's output, the port's pin register or the copy is low, it holds
   ``lnkP_cr_valid``, ``lnkP_cr_shared`` and ``rbP_valid`` low and keeps the port's row-bus stage,
   its lookup hop registers and its round-trip check in reset. From the first edge that samples the
   pin high until the port's initialization ends, the port therefore sends nothing on its link
   credits or row bus, whatever the width of the reset, and no lookup response from before the
   reset reaches it. A pipeline stage on a link or on the row bus outside the tile must be reset with
   the core reset as well, or a credit or flit in it outlives the reset. Every RW register resets,
   so software programs them again with the enables. A route-table entry whose four-bank
   write was under way when the reset asserted can differ between banks. Software cannot see which
   entry a feedback update was writing, so after a core reset with feedback traffic it commits the
   whole table again.

AXI view of a core reset
   The top registers the AND of the four ports' ``init_done`` outputs. While the core is in reset,
   or that AND is 0, the AXI front end answers every access that it has already accepted with
   SLVERR (read data zero) and keeps ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low.
   The core side launches an access only while it is ready. It stays not ready for at least 8 cycles
   after the reset ends, which must outlast the 4 cycles that the ports' ``init_done`` takes to fall,
   so any reset of at least two ``clk`` periods works. A partition that adds reset stages
   must keep this margin.

AXI reset
   Clears only the AXI front end, and core traffic goes on. The front end is cleared by the AND of
   the pin and the synchronizer's output, so it stops at the first edge that samples the pin low and
   stays cleared until the synchronizer releases it. The pin must stay low for at least two
   ``axi_clk`` periods, so that at least one edge samples it low in the synchronizer and in every
   front-end register alike. The rise is never sampled by the front end, because the synchronizer's
   output is still low then. The core side of the bridge keeps a busy
   flag and a one-bit access tag, which only the core reset clears. The busy flag is set when an
   access is launched on the register bus and cleared when the partition acknowledges it, whatever
   the front end is doing. Each access is issued with the
   inverse of the core side's current tag, and the front end takes only a completion that carries
   the tag of its own access. After its own reset the front end accepts nothing until the busy flag
   is clear, so a completion from before the reset is never taken for a new access.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clocks
     - Held inputs
   * - ``func``
     - ``clk`` 1.0 ns, ``axi_clk`` 2.0 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - both 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

``test_mode`` holds every SRAM enable low. ``scan_en`` selects the scan inputs of the flip-flops and
opens every clock gate.

Data flow and pipeline
----------------------

The table counts register edges after a flit is on the link pins, with no contention.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Work
   * - 1
     - ``ipt_port_rx``
     - link input register, credit check, VC framing
   * - 2
     - ``ipt_port_headq``, ``ipt_port_buf``
     - head issued (an empty queue passes it straight through), lookup request register, flowlet
       SRAM address from the flow hash, flit written to the buffer SRAMs
   * - 3
     - ``ipt_rtab``, ``ipt_port_flowlet``
     - request registered in the route-table partition, flowlet entry read
   * - 4
     - ``ipt_rtab_bank``, ``ipt_port_flowlet``
     - table SRAM read, flowlet age compared with the timeout
   * - 5
     - ``ipt_rtab``
     - entry registered at the partition output
   * - 6
     - ``ipt_port_lookup``
     - response registered in the port
   * - 7
     - ``ipt_port_select``
     - congestion level of each candidate, scores
   * - 8
     - ``ipt_port_select``
     - prefix sums, scaled random number
   * - 9
     - ``ipt_port_select``, ``ipt_port_flowlet``
     - choice, flowlet rule, route decision
   * - 10
     - ``ipt_port_sched``
     - VC arbitration with crossbar credits, buffer SRAM read address
   * - 11
     - ``ipt_rowbus_stage``
     - buffer read data registered in the top and driven to the left-edge pins

The lookup round trip is 4 cycles (edge 2 to edge 6), against a limit of 6. Arrival to row bus is
11 cycles, against a limit of 13. The two spare cycles are kept for one rebudget: if flat timing shows
that the far port's hop to or from the route-table partition does not fit one cycle, the top parameter
``LOOKUP_HOP_STAGES`` adds one register in each direction for every port, so the four ports keep one
latency and one constraint set. The port accepts a response by its valid bit, in request order, and
never assumes a fixed latency. The selector has three stages because the weighted choice does not fit
one cycle at SS. The buffer SRAMs stand at the port's left edge, so that their read data reaches the
top's row-bus register within the cycle.

A port makes at most one route decision every two cycles. Line rate needs packets of two flits or
more. A stream of single-flit packets runs at half rate, held back by credits.

Buffer and link credits
-----------------------

Each port keeps ``BUF_DEPTH`` flits in two ``ipt_sram_128x64_2p`` macros, 64 bits of each flit in
each, with one write and one read every cycle. The free list, the per-VC linked lists, the head and
tail marks and the pool marks are in flip-flops. The macros stay 128 x 64 whatever the depth. A flit's
slot is freed when it leaves, whether or not it was listed, except a head's slot, which is freed once,
when its packet's tail leaves.

Credits use two pools, so that an idle VC strands no more than its reserve. Each VC has a private
reserve of three slots, and the rest of the buffer (``BUF_DEPTH`` - 24 slots) is one shared pool.
Three is the least that lets a VC move on its own. A moving packet holds its head slot, a flit that
waits for its successor (see `Framing`_) and the slot for that successor, so with two private slots a
packet of three flits or more can stop behind a VC that holds the whole shared pool. The
link partner spends a private credit of the flit's VC first and a shared credit otherwise, and marks
the pool in ``lnkP_rx_shared``. The port counts the credits that it has granted and not yet seen
used, per VC for the reserve and once for the shared pool. A flit whose pool has no such credit is
dropped and counted in ``DROP_NOCREDIT``.

A slot remembers the pool and VC of its flit. When the slot is freed, one credit of that pool is
returned with that VC (``lnkP_cr_vc``). A flit that is consumed without being buffered (a feedback
flit, or a flit dropped for framing) returns its credit at once. At most one credit is returned a
cycle, and pending returns wait in counters, one for each pool and VC. A return is picked round robin
over the eight private counters and the shared pool, and the shared pool picks its VC round robin
too. A private return therefore goes back within 9 returns and a shared one within 72. The initial
shared credits are returned with VC 0, once after each core reset. A return is held back while the credits outstanding plus
the heads not yet issued would exceed ``HQ_DEPTH`` with it, so the head queue can never overflow. A
head counts from the cycle in which its credit stops being outstanding, including the cycle that it
spends in the link input register.

One VC alone reaches line rate from the shared pool. A credit is outstanding for about 25 cycles
(the return register, up to 24 cycles outside the tile and the link input register), so one VC needs
about 25 credits outstanding. The other seven VCs hold their 21 private credits, and the head-queue
bound leaves the busy VC 56 - 21 - H outstanding, where H is the number of heads not yet issued, so
35 with the queue empty. Once received, a flit holds its slot for about 10 cycles when it leaves at
once, which takes about 10 of the 40 shared slots at depth 64 (104 at depth 128). Line rate therefore
does not depend on the depth.

Framing
-------

Each VC is either closed or inside a packet. A head opens a packet, and a flit with both marks is a
packet of one flit. A flit dropped without a credit leaves its VC's framing state unchanged. The
port repairs a broken packet stream as follows, so that no packet is spliced onto another and no VC
stalls for good.

- A head on an open VC closes the open packet. The tail mark is set on its last buffered flit, and
  the head starts a new packet. ``DROP_FRAMING`` counts one.
- A flit that is not a head on a closed VC is dropped, and its credit is returned.
  ``DROP_FRAMING`` counts one.

The scheduler never sends a flit that is not a tail until the next flit of its packet is in the
buffer. The last buffered flit of an open packet has therefore not left, and its tail mark can still be
set. This costs no bandwidth, because the next flit arrives in the following cycle at line rate. When
that flit is no longer listed (see `Scheduler`_), the close sets the tail mark on its copy in the
scheduler's flit registers, or on the record that the fetch is moving there.

Flowlet table
-------------

A flow changes path only after a gap longer than a programmable timeout, so that it never reorders.
A flow is the packets with the same flow fields, route index and minimal-only mark. A route-table
commit that removes the stored port from an entry can move a young flow. Each port hashes the flow
fields of a head flit into an 8-bit flowlet index and keeps, for each of the 256 indices, an entry
in a ``fakeram7_256x32`` behind ``ipt_sram_256x32``: a valid bit, the chosen port, the candidate
slot that it came from, and the last-seen time in ticks of a programmable prescaler. The tick count
restarts at 0 with the prescaler at the core reset.

A head's arrival time is the tick count in the cycle after the edge that samples it (edge 1 in the
pipeline table), and its descriptor in the head queue carries that time. The flowlet entry is read
when the head is issued, and a write to that index between the read and the decision is forwarded
into the read value. At the decision the entry is young in either of these cases:

- An open packet has the same index. A packet is open from its decision until its write-back is done.
  All open packets of one index carry the same port and slot, and the new packet takes them.
- The entry is valid and its age, the arrival time minus the entry's time modulo 2\ :sup:`16`, is
  less than ``FLOWLET_TIMEOUT``. An age of 2\ :sup:`15` or more means that the entry was written after
  the head arrived, and counts as young.

A young packet chooses its candidate in this order:

#. the stored slot, if the packet may use that candidate and it names the stored port
#. the lowest-numbered candidate that it may use and that names the stored port
#. the stored slot, if the packet may use that candidate
#. the lowest-numbered candidate that it may use

The first step keeps a flowlet on one candidate, and so on one minimal-only mark, where a port is
listed both as a minimal and a nonminimal candidate. The packet keeps the stored port and slot
unchanged for the table in every case, so two flows that share an index each keep one path and
entries need no tag. A packet that is discarded without being young never becomes open and writes
nothing back. A packet
that is not young makes the weighted choice, and its port and slot become the flowlet's.

Every data packet writes its entry back once, when its tail leaves the port, with the tick count in
the cycle of the tail's grant (the cycle that ends at edge 10 when the tail meets no contention).
Departures happen in time order, so the time never moves backwards, and the timeout starts when the
last tail of the flowlet has left. Write-backs wait in a queue and use the SRAM cycles that reads
leave free. The head queue issues at most one head every two cycles, so at least every other
cycle is free. While the queue is full the scheduler holds the next tail.

A packet's identity is the buffer slot of its head flit. That slot is freed only after the tail has
left, so the open-packet records can be kept by head slot. The record is cleared when the tail leaves,
and the write-back queue keeps its own copy of the index, port, slot and time, because the head slot
can be taken by a new packet before the write-back is done.

Timeout and time width
   The time is 16 bits and the timeout 15 bits. An entry that has not been written for between
   2\ :sup:`15` and 2\ :sup:`16` ticks reads as young. Such a flow keeps its old path, which can
   never reorder it. The half-range test is right only while a head's decision comes less than
   2\ :sup:`15` ticks after its arrival. The head queue and the pipeline bound that wait to about
   2 x 56 + 9 cycles.

   Change ``HASH_SEED``, ``FLOWLET_TIMEOUT`` and ``FLOWLET_PRESCALE`` only while the port is
   disabled and drained, and set ``PORT_CTRL.enable`` again no sooner than one timeout, at the old
   settings, after its last packet left. A flow whose last packet left just before the change can
   otherwise take a new path at once, because its index moves or its entry now reads as expired,
   and overtake its own earlier packets downstream.

Path selection
--------------

A route-table entry lists 12 candidates, four minimal and eight nonminimal, each with a valid bit, a
6-bit port and a 3-bit weight. The selector looks up each candidate's congestion level (0 to 7) in the
port's 64-entry table. A port that is disabled by the ``PORT_DISABLE`` registers, or throttled by its
``egr_cong_thr`` bit, has level 7, which counts as fully congested, as in the beltway routing paper
(Traffic- and Thermal-aware Adaptive Beltway Routing, section III.A).

A candidate may be used when it is valid and either minimal or the packet has no minimal-only mark.
Its score is 0 if it may not be used. Otherwise a minimal candidate scores weight x (7 - level), from
0 to 49, and a nonminimal candidate scores weight x (7 - level) x ``NM_BIAS`` / 4, rounded down, where
``NM_BIAS`` resets to 4.

With S the sum of the scores and r the 16-bit LFSR value, the threshold is T = (r x S) / 2\ :sup:`16`,
rounded down. The choice is the lowest candidate whose prefix sum of scores is greater than T. The
LFSR has the taps x\ :sup:`16` + x\ :sup:`14` + x\ :sup:`13` + x\ :sup:`11` + 1 in
right-shifting Galois form (mask 0xB400). It steps once for every data-packet decision, and r is the
value before the step of that decision.

- When S is 0 and some candidate may be used, the lowest-numbered such candidate is chosen.
- When no candidate may be used, the packet is discarded. Its flits are freed without being sent, their
  credits are returned, and ``ROUTE_DROPS`` counts one. The packet still counts as a decision in
  ``DECISIONS``, and in ``FLOWLET_HITS`` when young, and steps the LFSR.

A packet that leaves on a nonminimal candidate has the minimal-only mark (bit 9 of the head flit) set
on the row bus.

Scheduler
---------

Per VC, packets leave in arrival order. A VC may send when its oldest packet has its decision, its
next flit may leave under the framing rule, and it holds a crossbar credit. A packet being discarded
needs no crossbar credit. Among such VCs the scheduler grants one round-robin in every cycle, and the
granted slot addresses the buffer SRAMs in the same cycle, so flits of different VCs may interleave on
the row bus. Each VC has a crossbar credit counter that starts at ``XB_CREDITS`` after core reset and
is refilled by ``xbP_cr_valid``.

The grant looks only at flit registers, two for each VC, so that one VC can send in every cycle
without walking its list on the grant path. A VC's flits wait in these places, in order.

.. list-table::
   :header-rows: 1

   * - Place
     - Holds
     - Loaded from
   * - front register
     - the next flit to leave, with its slot, marks and, for a head, its decision
     - the back register, the fetch or the link input register
   * - back register
     - the flit after it
     - the fetch or the link input register
   * - list in the buffer
     - the later flits, in arrival order
     - the link input register

A flit whose VC has nothing listed and a free back register goes from the link input register straight
into the registers, in the cycle in which it is written to the SRAMs, and is not listed. Any other
flit is appended to its VC's list. The fetch moves one listed flit a cycle into the registers,
round-robin over the VCs that have flits listed and a free back register. The set of such VCs is
registered from the next state of the lists and registers, so it is exact in the cycle in which it is
used, and the chosen flit's record enters the registers in that same cycle. A VC's last listed flit
counts as listed until the end of the cycle in which it is fetched, so a link flit for that VC in that
cycle is appended and can never pass it. Decisions and tail marks are kept by slot. A decision or a
close reaches a flit wherever it is in that cycle: in the list, in the record being fetched, or in the
registers, so an isolated head leaves in its decision cycle.

Flits reach the registers without the fetch whenever their VC has no backlog, so the fetch, at one
flit a cycle, serves only VCs with a backlog. The row bus idles only when no front register holds a
flit that may leave, or when the granted flit belongs to a discarded packet. A VC whose registers have
run empty while it still has flits listed waits for the fetch, and the row bus can idle meanwhile
while that VC's next flit could leave, because the fetch serves the VCs in turn whether or not their
front flit can leave. Both round robins bound that wait:

- A VC that has flits listed and a free back register at the start of a cycle is fetched in that
  cycle or one of the next 7, and the flit can be granted from the next cycle on.
- A VC whose front flit may leave is granted in that cycle or one of the next 7, as long as the flit
  may still leave.

A flit that may leave and is first in its VC is therefore granted within 16 cycles, even while the
other seven VCs send at line rate. One VC alone is fetched and granted in every cycle.

Feedback and route-table updates
--------------------------------

A feedback packet (head flit bit 8) is not buffered. Its record goes to the route-table partition on
``fbk_*`` when the port holds a feedback credit, and is dropped and counted in ``FBK_DROPS``
otherwise, so the link never stalls on feedback. The record is sent when the head flit is taken,
whatever follows it. The packet's link credits are returned either way. Each port starts with four
feedback credits.

In the route-table partition each channel has a four-entry input queue. The update engine takes
records round-robin and returns a feedback credit for each. It runs one read-modify-write at a time:
it reads the entry from bank 0 in a cycle with no lookup, replaces the weight of every candidate that
names the record's port, and writes the entry to the four banks, each in its own next free cycle.
Register writes stage the four 32-bit words of an entry and commit them through the same engine, so a
lookup never sees a half-written entry.

Congestion distribution
-----------------------

``ipt_cong_dist`` registers ``egr_cong_lvl`` (64 x 3 bits) and ``egr_cong_thr`` (64 bits), sets level
7 for disabled and throttled ports, and broadcasts eight entries a cycle to all four ports. A change
at the pins reaches a port's table within 11 edges: the input register, the eight-cycle sweep, the
two boundary registers and the table write.

Register access
---------------

``ipt_axil_bridge`` takes one AXI4-Lite access at a time, a write once both its address and its data
are valid. The next access is accepted after the handshake of the previous response. When a read
and a write wait together, the kind that was not served last goes first, so neither can starve the
other. The core side sends the access on the register bus (``cfg_*``) to the one partition that
the address selects and holds the completion until the ``axi_clk`` side has taken it, so no one-cycle
pulse crosses into the slower clock. The readys are registered, so they rise one ``axi_clk`` cycle
after the matching valid.

Floorplan
---------

The top routes over partitions only on M7, which runs vertically. M8 and M9 carry power. Horizontal
top-level wiring therefore needs channels, and the floorplan keeps it short.

- The tile is an L-shaped outline with its upper-right quarter notched for the neighbouring tile's
  column-channel repeaters.
- The four port partitions are stacked in the left arm, all in R0, with channels of at most 12 um.
  Each port's row-bus stage sits in a strip of top logic along the left edge beside it, so each row bus
  runs straight to the left-edge pins.
- The link pins are on the bottom edge under the left arm. The four ports' bits are interleaved two
  M7 pitches apart, so each bus rises on M7 over the ports below it to its own port's bottom-edge pins.
  A tile pin that would fall under a pair of M7 straps moves to the nearest free slot. Repeaters sit in
  the channels, and a strip under port 0 holds the pin buffers.
- The route-table partition sits in the lower-right quarter. Ports 0 and 1 face its left edge across
  a channel. Ports 2 and 3, past the elbow, are reached up the right side of the left arm, and port 3 is
  the farthest.
- The AXI bridge, the congestion distribution and the reset synchronizers sit at the top of the left
  arm, under their pins.
- The port chains' scan inputs (``scan_in[7:0]``, which enter port 0) are on the left edge beside
  port 0, and the other test pins in the channel between ports 2 and 3.
- In the port partition the link pins are on the bottom edge, the row bus and crossbar credits on the
  left, lookup and feedback on the right, and congestion and register bus on top. The bottom and top
  pins are spread in bit order, the link pins from 14 um to 2 um short of the right edge and the
  configuration pins from 14 um to 141 um, short of the flowlet SRAM. Because the four ports' pins
  stand at the same x, a narrow slot would put the nets of three or four ports into one M7 gcell
  column at the tile. Neither side has a pin under the tile's M7 straps, whose gcell columns have no
  vertical capacity: the windows start 6.83 um into the port and are 2.868 um wide every 10.8 um (the
  strap pair and one gcell on each side). The buffer SRAMs
  stand at the left edge and the flowlet SRAM near the right. All macro pins are on the macro's left
  edge (M4), so each macro is oriented to face its pins toward its logic, with a halo of at most 8 um
  and room at the pins for the hold buffers that the macros' 50 ps hold time needs.
- In the route-table partition the four table macros stand on the bottom edge as two facing pairs,
  with halos of at most 5 um, so that each bank's pins face its own logic.
- Partitions route on M1 to M6 with their power pins on M6. The top routes to M7, and its M8 and M9
  mesh feeds the partitions' M6 pins through M7. The top's lower grid stops 0.54 um short of each
  partition's top and bottom edges, so its M5 straps leave room for a stub to every M5 pin there. The
  top's rows stop 1.08 um short of each partition on all four sides, because a cell placed against a
  side edge put its pin wires within M4 and M6 spacing of the partition's obstruction (runs L-32 to
  L-38).

Sizes
-----

The figures below come from the flow's synthesis at SS with RVT and LVT cells (``make synth-LEVEL``)
and its placement (``make place-LEVEL``), on the RTL of the first full netlist. Cell counts include
the clock gates and exclude the SRAMs.

.. list-table:: Port partition size against buffer depth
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

``BUF_DEPTH`` is set to 64, the value within its range of 64 to 128 that brings the port nearest its
estimate of 24,000 cells. It still comes out at about 1.6 times the estimate. Most of the flip-flops
hold per-packet state that the flowlet rule and the scheduler need: 2,203 in the head queue (56
descriptors with their arrival times), 1,803 in the flowlet unit (open-packet records and the
write-back queue), 1,045 in the scheduler (decisions kept by head slot), 898 in the selector and 811
in the buffer's lists. The route-table partition has 4,541 cells (704 um2) and the top 3,178 cells
(497 um2) of its own, both far below their estimates of 19,000 and 10,000, because their storage is
in SRAM. The tile holds about 158,600 cells as synthesized, against the 125,000 estimated.

The flow replaces every flip-flop by its scan twin (``SDFHx1``) before the floorplan, so the outlines
below are sized on the scan netlist. On commit fb486dc the port has 37,847 cells with 7,715
flip-flops, 5,901.3 um2 of cells after the swap, and the route table 816.9 um2.

Port partition
   The cells need 5,901.3 / 0.54 = 10,928 um2 of rows at 54%. The SRAM keep-outs with their halos add
   1,466.8 um2, for a core of 12,395 um2. The two buffer SRAMs stand one above the other at the left
   edge, which sets the core height to 68.04 um (252 rows), and the width follows as 182.30 um. With
   the rail margins the partition is 184.46 x 70.20 um. The buffer SRAMs are mirrored (MY) so that
   their pins face the logic, and the flowlet SRAM (R0) stands near the right edge under the lookup
   pins.

Route-table partition
   The cells need 816.9 / 0.54 = 1,512.8 um2 of rows. The four table SRAMs stand on the bottom edge as
   two facing pairs (MY, R0, MY, R0), so that every bank's pins face its own logic, and each pair
   shares a channel of 9.50 um. The halo is 1.08 um on every side, because a halo of more than about
   1.4 um on the pin side would leave the channels too narrow for the cells at 54%. A band of rows
   runs above them. The core is 86.99 x 88.56 um and the partition 89.15 x 90.72 um. The plan's single
   row of R0 macros would have left bank 0's logic on the side away from its pins.

Tile
   The left arm is the 5.4 um row-bus strip, a port and a 10.8 um channel wide, and it is a 2.7 um
   strip for the link pin buffers, four ports, three 5.4 um channels and a 10.8 um region at the top
   for the bridge and the congestion distribution high. The die is twice the arm wide, so that its
   notch is exactly the upper-right quarter that the switch keeps for the neighbouring tile's
   repeaters: 407.81 x 312.66 um with a notch of 203.90 x 156.33 um, 95,629 um2 in all (run L-62). The
   route-table partition stands in the lower-right quarter at (203.90, 31.34), 10.8 um right of
   ports 0 and 1 and level with the channel between them, and ports 2 and 3 reach it down the channel
   along the arm's right side. The lookup and feedback buses of three ports run down that channel, and
   at 5.4 um they overflowed it in global routing, so it is 10.8 um, within the limit of 12 um. Most
   of the lower-right quarter is empty rows, because the ports came out larger than estimated.

Port budgets
   ``flow/budgets.tcl`` holds the partition port budgets. A repeated top-level route at SS costs 0.65
   to 0.9 ps/um with BUFx4 to BUFx8 every 100 to 150 um, so the budgets use 0.8 ps/um plus 30 ps for
   the driver and the receiving pin. At the worst site the link route is 255 um, the lookup route
   190 um, the register bus 300 um and the row bus 20 um. A top register at the far end takes 90 ps.

   .. list-table::
      :header-rows: 1

      * - Interface
        - Port delay (ps)
        - Derivation
      * - ``lnk_rx`` in
        - 684
        - 450 at the tile pins plus 234 of wire
      * - ``lnk_cr`` out
        - 634
        - 400 at the tile pins plus 234 of wire
      * - ``rbo`` out, ``xbc`` in
        - 136
        - 46 of wire plus 90 for the row-bus register
      * - ``lkq``, ``lkr``, ``fbk``
        - 591
        - 1,000 less an equal share of the 182 ps wire left to the route-table partition
      * - ``cfg``, ``cgb``, ``rst_n``, test
        - 360
        - 270 of wire plus 90 for the top register

Power grid
   IR drop is taken at SS (0.63 V), so a partition may drop 3.15 mV and the top 12.6 mV. The
   partitions have M1 and M2 rails, M5 straps of 0.12 um at a 2.7 um pitch and M6 straps of 0.288 um,
   at 2.7 um in the port and 5.4 um in the route table, with their supply pins on M6. At the kit's
   5.4 um M5 pitch the route-table partition dropped 1.06% next to the SRAM pins, and at 2.7 um 0.29%.
   At SS the port drops 0.430% (2.71 mV) and the route table 0.149% (0.94 mV). The port's worst node
   is the rail of the clock buffers beside its buffer SRAMs. The top has M7 straps of 0.544 um at
   10.8 um and M8 and M9 straps of 1.6 um at 10.8 um. For about 119 mW over the 69,116 um2 of an earlier outline,
   the M8 and M9 mesh, with an effective sheet resistance of 2.7 ohm a square for the straps of one
   net, drops about 6.0 mV with feed points every 40 um on each net, 9.7 mV at 50 um and 14.5 mV at
   60 um, so the feed points are 40 um apart, VSS offset by 20 um. These top figures are estimates from
   a model of the mesh, made before the outline grew to 95,325 um2. The sign-off run of L-38 read a
   static drop of 1.45% at the tile.

Power
-----

The static IR-drop limit of 2.5% per rail is shared between the levels, because their drops add:
2.0% for the top and 0.5% for each partition. For the analysis each ``fakeram_256x128`` draws
2.0 mW, each ``fakeregfile_128x64`` 1.2 mW and each ``fakeram7_256x32`` 0.6 mW.

Clock trees
-----------

Each partition builds its own tree on ``clk``, with ``BUFx12f`` at the root and ``BUFx4`` to
``BUFx12f`` below, and clock wires estimated on M5 (about 19 ohm/um, against the platform's 51). The
tree builder balances the clock gates and the flip-flops as two trees, and in both partitions the
registers behind a gate and the others arrive within a few picoseconds of each other on average. The
SRAM clock pins are taken off the clock net before the tree is built, because the builder would put
them on a tree of their own, and each SRAM is then hung on a new clock buffer that takes the input of
the leaf buffer of the nearest flip-flop on its old net. The SRAM clock then has the flip-flops' depth
without loading their leaf net.

The builder left one of the port's 343 clock gates with its clock pin unconnected (run L-19), so the
stage joins any such gate to the clock net of the nearest gate before it goes on.

The builder gives every gated net at least two levels of ``BUFx12f`` and balances them with dummy
loads. In the port, 250 of its 343 gates clock 2 to 10 registers each, and their trees made the clock
buffers a fifth of the cell area in the densest tiles, where detailed routing did not converge (run
L-08). The tree below a gate with at most 48 registers within 45 um (half perimeter of their bounding
box) is therefore collapsed to its first buffer, resized to ``BUFx4`` up to 12 registers, ``BUFx8`` up
to 24 and ``BUFx12f`` above, and moved to the registers' centroid. Wider gates keep their trees. The
scheduler's slots spread their registers over 60 to 100 um, and without the width limit their single
buffers, all near one centroid, overflowed one gcell twelve times over at global route. Those registers then clock one buffer level earlier than the builder balanced
them, which timing repair sees. A buffer that ``remove_buffers`` declines, mostly a dummy load, stays.
Every net below a gate is then routed at the default width and spacing. The builder gives each gated
net's root its double-spacing rule, which in the port put 700 such nets, most of them leaves, into a
third of the router's markers, and its iterations took 26 to 52 minutes (run L-15).

The top's registers are sparse, and the builder's leaf buffers there drove registers up to 140 um apart,
which after routing gave 121 ps of clock slew against 60 (run L-07). The top therefore splits each
leaf net whose registers spread over more than 50 um: the registers of each 30 um grid cell other than
the driver's get a ``BUFx4`` of their own, fed from the leaf driver's input so that it stands beside the
driver and keeps the leaf's depth. Fed from the leaf net, each such buffer added a stage at the far end
of a long wire, and on the L-32 tree database the congestion, register-bus and row-bus registers on them
clocked 45 to 54 ps after sign-off's mean. A leaf whose registers lie closer together but more than
50 um from its driver, with the driver counted in the spread, gets its driver moved to their centroid
instead, and so does every leaf behind the repeaters that ``repair_clock_nets`` puts on long clock nets,
provided the driver has no other load than the builder's dummy loads, which move with it, since
they balance its delay by their input capacitance. Left behind, they kept two such drivers in place,
and their registers, 70 um off, had 156 ps of clock slew at TT (run L-14). Such leaves had up to 141 ps of slew at TT (run L-11), and split
buffers there put their registers 76 ps after the mean of the port registers (run L-12), since each
adds a stage at the far end of a long wire. Its port registers on ``clk`` are then brought to the mean
that sign-off takes, that of every register of the top on ``clk``, each midway between its early and
late latency at the slow corner, computed again in each round. The port registers are also sign-off's,
the first registers behind the data inputs and the last ones ahead of the outputs, through any logic,
with ``scan_en`` and ``test_mode`` left out because both modes hold them constant. Run L-27 balanced
only the registers next to a port, through up to three buffers, against their own mean, which lay
40 ps after sign-off's, and its congestion registers behind their clock gates ended 64 ps late. A port
register more than 25 ps after the mean moves to the leaf net of the nearest ungated register within
40 um that lands it within 10 ps of the mean, at most six to a leaf. Behind a clock gate, the gate's
clock pin moves instead, to a leaf that clocks earlier by the delay from the gate to its latest port
register. Where no such leaf is near, the pin moves one level up the tree, onto the input net of its
leaf's driver, or that driver moves up when every register on its leaf is late, so that the parent net
takes one load where it would take many. A move up needs the parent net's driver within 50 um of the
pin, and a parent net takes at most two such pins over all rounds. The parent net must be a
buffer's, since an ``ICGx1`` output loaded so reached 318 ps of slew in a trial. Each move up is timed
again and undone unless its registers clock at least 5 ps earlier and the parent net's other loads at
most 5 ps later, and moves up are made only on the placement estimate after the tree. No move may
bring a port register below the pin more than 50 ps ahead of the mean after the tree, where delay
buffers follow, or more than 25 ps on the global routes and in the ECO, where none do. These moves run
in up to four rounds. Split
buffers on a repeater's leaf had put the row-bus 0 registers 93 ps after the mean (run L-17). A
register more than 20 ps ahead of the mean then gets a delay buffer in front, shared by the early registers of its leaf net, in up to five rounds. The
buffer stands at their centroid and is sized by their count as a collapsed gate's buffer is, since one
``BUFx4`` at one end of 31 congestion registers gave them 65 ps of clock slew at TT (run L-17). In
run L-07 the row-bus input registers clocked 61 ps ahead of that mean, against the 50 ps that
sign-off allows. These steps are the top's own and live in its floorplan file, which the tree stage
calls after the tree is built.

At the top the partitions' clock pins are sinks whose insertion delay the tree builder reads from
the partitions' slow timing views (``max_clock_tree_path``), and it delays the top's own register
tree to match. That puts the top's registers about 80 ps after the mean arrival inside the
partitions, while the port budgets count from the mean at each level. Each partition's abstract
therefore records its registers' mean clock arrival from its clock pin
(``abstract/NAME_ss_clock.txt``), and the top puts ``BUFx4`` cells ahead of each partition's clock pin
and keeps each buffer after the pin's own only where it brings that mean nearer its aim, which is the mean at the top's
registers plus an offset per partition. ``axi_clk`` enters on its own pin, and its tree would reach the bridge's registers
several hundred picoseconds before the ``clk`` registers that they exchange data with, so the flow
puts a chain of ``BUFx4`` at the ``axi_clk`` pin until the mean arrival at the ``axi_clk`` registers is
within 10 ps of the mean at the ``clk`` registers. Both matchings follow the leaf moves, splits and
port-register delays, so they start from the means that those steps leave.

Each aim is the mean clock arrival at a partition's registers less the mean at the top's own
registers, at SS on the extracted parasitics. The tree stage lands each partition at its aim on the
placement estimate, but from the estimate to extraction a landing moves by tens of picoseconds, by a
different amount in each build, with the tree net that the partition's chain hangs on. The tile's ECO
therefore trims every chain again on the route stage's extracted parasitics, as described below, and
the clock check at the partition boundaries judges the routed tile.

Each port's eight scan-hop registers clock about 10 ps after its own boundary mean at SS and 4 ps at
FF, so the two directions of one hop between two ports sum to about 20 ps at SS and 8 ps at FF
whatever the aims are, and the aims can only share that out. The aims are set from the boundary check
of a routed tile whose extracted landings are known. ``flow/scripts/clock_aims.py`` moves every
register of a partition by that partition's shift at SS and by 0.6 of it at FF, where the tree's
delays are about that much shorter. It picks the shifts whose worst pair, in nine of ten draws with
every landing moved at random by up to 4 ps either way, is smallest. The aims are the landings moved
by those shifts, rounded to whole picoseconds. The current aims come from L-75's route stage, and the
run record of the tile's layout gives its landings and shifts. The model put their worst pair at
13.4 ps.

.. list-table:: Clock pin aims against the top's mean, extracted, at SS
   :header-rows: 1

   * - Instance
     - Aim (ps)
     - Landing, L-79 final stage (ps)
   * - ``u_port0``
     - -2
     - -1.2
   * - ``u_port1``
     - +5
     - +4.2
   * - ``u_port2``
     - +2
     - +2.2
   * - ``u_port3``
     - +3
     - +3.0
   * - ``u_rtab``
     - -22
     - -21.9

The tile built on these aims (L-79) reads 12.0 ps at SS and 17.0 ps at FF in the clock check at the
partition boundaries, against the 30 ps that it allows.

Every partition pin keeps a buffer of its own, since the partition's mean was measured behind one.
On L-50 the route table's aim lay before the arrival of the tree net that its pin hung on, so the pin
got no buffer. Its SRAM write data then read -6.0 ps of hold at FF in flat timing, against +8.2 ps for
the route table alone. The pin's own ``BUFx4`` is placed first, and while it lands the registers after
the aim its input moves to the input net of the tree driver above, up to four levels, before the
chain is built. The buffer that
drives the pin takes about 60 ps and each further ``BUFx4`` about 26 ps on the
estimate. After the whole steps, the stage tries the chain as it stands and with one more buffer, and
sizes the two buffers nearest the pin (``BUFx4`` to ``BUFx12f`` at the pin, ``BUFx2`` to ``BUFx8``
ahead of it) to the pair that lands nearest the aim.

The tile's ECO starts by trimming each chain on the route stage's extracted parasitics, before its
other edits. It keeps the chain's first buffer and the tree net that feeds it as routed, so the tree's
other loads keep their wires, and builds the rest again: from none to four ``BUFx4`` after the first
buffer (more where the routed chain had more), with the pin's driver sized ``BUFx6f`` to ``BUFx12f``
and the buffer ahead of it ``BUFx2`` to ``BUFx12`` when that is not the first buffer. The pin's driver
stays within those sizes because the slew at the pin moves the partition's registers, and the aims
were set on chains with such drivers. Every build gives the first buffer a new output net, so each
chain net is timed without parasitics, since a load joined to a net with extracted parasitics is left
out of them. Such a net, a few microns long, reads about 0.5 ps early, and the routed chain built again
and timed the same way gives that bias a net, which is added to each build by its count of nets. The
build that lands nearest the aim is kept. The first buffer is sized too (``BUFx6f`` to ``BUFx12f``)
only when no build lands within 3 ps, because its new size takes up the tree net that feeds it. A
chain within 1.5 ps of its aim is kept as routed, and a trim that leaves a partition more than 10 ps
off its aim stops the stage. The new chain nets are routed in the ECO's detailed route with its other
edits.

The SDC is read again once the tree is built, so the port budgets count from the mean clock arrival
at the registers. Setup is then repaired at SS and hold at SS and FF together, with a hold margin of
14 ps in the port, 8 ps in the route table and 10 ps at the top. The port keeps more than the route
table, because flat timing sees hold inside a partition a few picoseconds worse than the partition
alone; at 14 ps the route table's hold buffers crowded the rows near its left-edge pins (run L-06).
The top's hold went from -0.6 ps at global route to -25.6 ps extracted (run L-07), before the ECO
stage existed, and it kept 30 ps until L-32, whose repair on the global routes then added 330 buffers
in 20 minutes and stood still at +9.2 ps on one scan input. Its ECO stage repairs hold on the
extracted parasitics, so the earlier repairs keep 10 ps. Hold repair may use the kit's ``HB1xp67`` to ``HB4xp67`` delay cells, which the platform bars
with the other fractional-drive cells. ``scan_en`` and ``test_mode`` are released for hold repair, so
the shift paths from each flip-flop's output to the next scan input are repaired too. At the top the
flow alone drops hold checks from those two ports, since sign-off holds them constant in each mode,
and hold repair on the tree of L-32 spent 2,150 iterations on one row-bus register's scan-enable pin
at -95 ps and then stalled on the global routes.

At the top the port's timing view gave its row-bus outputs a clock-to-output 13.5 ps longer at FF
than the flat netlist did (port 2's ``rbo_tail`` on L-32), so the tile passed hold at +3.9 ps while
flat timing read -3.7 ps on port 2's row-bus outputs and -0.6 ps on port 1's. The top's ECO therefore
puts a ``BUFx2`` ahead of the data pin of every register behind a partition output that has less than
20 ps of hold slack and more than 100 ps of setup slack, up to three, until it has 20 ps. On L-32's
routed tile that took seven registers and eight buffers. A hold uncertainty on those registers would
have reached their scan inputs too, about 600 shift hops, where a 30 ps hold target stalled on L-32.

The partitions' timing views are written from their own constraints, which put a ``BUFx4`` driving
cell on every input, and ``write_timing_model`` counts that cell into each input's arcs. The tile
therefore reads hold at a partition input about 25 ps better than flat timing does: on L-78 port 0's
link inputs read 18.9 to 32.1 ps of hold at FF through the view and -2.7 to +1.5 ps flat. The top's
ECO puts a ``BUFx2`` ahead of every partition data input that has less than 35 ps of hold and more
than 100 ps of setup, up to three, until it has 35 ps. Views written without the driving cell would
make the allowance unnecessary, and they are not built.

Routing
-------

The partitions route signals on M2 to M6 and the top on M2 to M7, with the clock from M4 up. The
global router keeps half of M2, 40% of M3 and a quarter of the other layers free for pin access.
After global routing, setup is repaired, then hold with plain buffers only, then setup again without
removing buffers. The top's setup repairs keep a 60 ps margin there, because port 3's link credit
outputs lost 51 ps from the global-route estimate to extraction (run L-10), and its design repairs keep
25% of slew and load where the partitions keep 10%. Since the setup repairs run last and take back hold
on inputs whose registers clock early at SS and late at FF, the top repairs hold once more ahead of
detailed routing, spending setup slack down to zero, and then repairs slew and any negative setup,
since that round alone left setup at -17.2 ps and four pins over the slew limit (run L-13). That slew
repair runs with ``scan_en`` and ``test_mode`` released, because held at 0 they carry no slew, and the
scan-enable net reached 496 ps at 58 row-bus registers in sign-off (run L-21). Ahead of that
hold round, late port registers move again to on-time leaves by the tree stage's rule, judged on the
global routes, because registers that the placement estimate put within 25 ps of the mean came out
up to 89 ps late after routing (run L-21). Early registers get no delay buffers there, since an
estimate after inserting them on the global routes stopped with EST-0104.

The top's design repairs hold every pin to 150 ps of slew, partition pins included, in the flow only;
sign-off keeps the kit's 320 ps. The partitions were closed with a ``BUFx4`` driving each input, and
a partition pin has no slew limit of its own in its timing view, so on L-32 the top left 1,012 of the
1,571 partition input pins above 100 ps at SS and 406 above 200 ps, up to 542 ps on port 3's link
inputs and 493 ps on its lookup responses. Flat timing read -17.6 ps on port 3's link inputs, 125 ps of
it in the first buffer inside the port behind that slew, where the timing view gave +50.8 ps.

The route table keeps a 15 ps setup margin at global route, because its entry outputs lost about
11 ps to extraction (run L-24).

In hold repair after global routing, the delay cells stay barred at every level, because one ``HB4xp67`` (227 ps) on a net that
also fed the flow hash cost the port 137 ps of setup. Fill and decap
cells go into the rows before detailed routing, so the router sees them, and the final database is
written before parasitic extraction, which would drop the router's patches.

The port's detailed routing stops after iteration 20 at the latest, and an ECO stage then works on
the routed database. It extracts the database in a session of its own, reads
those parasitics at SS and FF, takes out the fill, and repairs slew, setup and hold, then slew again
for the nets that took hold buffers. Slew and hold are repaired with ``scan_en`` and ``test_mode``
released, as in the tree stage, because held at 0 the scan-enable net carries no slew: on L-49 a hold
buffer on the route table's scan-enable net drove 41 SE pins at 360 ps, which the repair never saw.
The route stage's slew repairs release them too. The port's ECO repairs setup to a 10 ps margin,
because on L-48 its repair ended at +0.2 ps on the estimate and extraction read -6.0 ps after the
hold buffers and the reroute. Global route estimates missed a
``BUFx24`` that drives 135 selector inputs of the head queue in a 17 x 10 um box: extracted, its far
pins had 409 ps of slew and setup fell from -2.8 to -107.9 ps (run L-15). Only new and resized cells
are legalized. The wires of every net on a changed cell and of every net that the router's last
markers name are taken up, except where a cell only changed its threshold voltage and kept its
pins. The changed nets get global routes incrementally, the fill goes back, and the detailed router
routes the nets around the kept wiring, with antennas checked and repaired after it. The detailed
route runs in a session of its own on the edited database. When the router stops with DRT-1231 on a
pin without an access point, the net of that pin is taken up too and a new session starts from the
edited database, because a second route in the stopped session stayed at 232 markers on the tile
(run L-47). When markers remain after that, every net that they name is taken up and routed again in a
new session from the routed database, twice at most, because the router keeps a kept wire fixed. On a
copy of L-47's routed tile the ECO route ended with eight markers, all on one rerouted net shorted
against port 1's edge and the kept wire of a port pin's net. Each pass writes a database and marker
report of its own, and it replaces the earlier result only when it leaves fewer markers. A pass that
stops, or that leaves as many markers or more, is dropped and ends the passes, and markers that name
no signal net start none. The final stage extracts the result again.

In the port the link's valid input reaches the enable of the link register's clock gate. The gate sits
at a leaf and clocks about 120 ps before the mean, and the RVT gate needs 60 ps of enable setup at SS,
so with the revised link budget that enable read -26.6 ps after extraction (run L-29). The port's ECO
therefore first swaps every clock gate whose enable has less than 10 ps of setup slack to the SLVT cell
of its size, which needs 35 ps and keeps the footprint and wiring. After the swap the enable path is
the input buffer alone, and the gate still clocks 186 ps before the register that the budget counts
from, so L-52 read -0.2 ps there in sign-off. A gate whose enable still has less than 10 ps after the
swap therefore gets a buffer ahead of its clock pin, the fastest of ``BUFx2`` (SLVT, RVT, LVT) and
``BUFx3`` that clears the margin. The buffer moves the gate's 140 link registers with it. Their link
inputs had 55 ps of setup at SS and 13.5 ps of hold at FF on L-52, and the ECO's hold repair, which
follows the edit, restores the hold margin on the registers' own input branches.

At the top the ECO first blocks M7 in a strip from 0.3 um inside each partition's side edges to
0.1 um outside them. The lookup responses run up the ports' right edges, and without the strip the
ECO's router took M7 just inside an edge and dropped to M6 there, with the via's M6 pad in the port's
obstruction (3 markers on L-50, 4 on L-55). On L-50's routed tile the same ECO left 16 such markers
without the strip (L-58) and none with it (L-57).

At the top the ECO takes up every signal net that the router put on M8 and routes it again, and moves
late port registers to leaves by the tree stage's rule, judged on the extracted parasitics. Ahead of
those moves, a clock buffer whose latest port register clocks more than 40 ps after the mean takes
its input from the latest ungated clock net on ``clk`` whose driver stands within 40 um, that feeds no
partition's clock-pin chain and that is at least 20 ps early enough, through ``BUFx4`` delay buffers beside it, added one at a time until its input arrives
within 5 ps of the time that puts its latest port register 10 ps after the mean, and only where no
port register below it then clocks more than 25 ps ahead. On L-32 the row-bus 0 destination registers,
at the bottom-left corner on split buffers fed over about 100 um from their level-4 buffer, clocked
53 to 59 ps after the mean, where the tree stage's estimate had them within 34 ps. No on-time leaf was
within 40 um, resizing the split buffers or their parents moved them by at most 1 ps, and the only
ungated nets nearby were the tree builder's delay chains, 120 to 260 ps earlier. A trial of the step on
L-32's routed tile fed five buffers through 28 delay buffers, and their registers then read at most
+29 ps, with the latest port register elsewhere at +35 ps (the row-bus 3 registers). The tap's net is
unextracted after the move, so the trial reads a few picoseconds early. It moves no
pin up the tree there, because on the routed tile such a move takes up whole upper nets of the tree,
and a trial on L-27 stood at 1,047 router markers after one iteration. The repairs of slew, setup and
hold that follow are the partitions', with ``scan_en`` and ``test_mode`` released for hold. Its global
routes take in M8 with no capacity, as the route stage's do, and the detailed router is then held to
M7. Its detailed router gets 20 iterations, since after 10 it left one M4 spacing marker
on L-32. On L-32, L-35 and L-38 the router left one or two spacing markers between a partition's obstruction
and the pin wires of a buffer 0.14 um from its side edge, so the top's rows now stop 1.08 um from
every partition edge.

The global router takes the top layer of its range as blocked over a macro whose obstruction covers
the layer under it, because a net there could not change direction. At the top that would close M7
over every partition, and no net could reach a port past another. The top's global route therefore
includes M8 with its whole capacity taken away, so no route is put on it. The detailed router still
put short pieces of 15 to 30 nets on M8 when given M2 to M7 (runs L-18 to L-27). It reads the design
and its layers once, at the pin access ahead of the global route, which needs M8 in its range to reach
the partition pins, so a routing obstruction on M8 set after that never reached it. The top's ECO
stage routes those nets again in a session whose router starts with M2 to M7.

Timing method
-------------

Each partition is closed against one set of port budgets, kept in the budget file
``flow/budgets.tcl``, which the partition SDCs read. The first values come from the floorplan's wire
lengths. The assembled tile is then timed flat in OpenSTA with every level's final netlist and
extracted parasitics, at SS and FF, and the budgets are revised once from that run. The flat run
counts the tile's port budgets from the register nearest the mean clock arrival of the top's own
registers, because sign-off reads the partitions as macros and leaves their registers out of that
mean. The budget file
keeps the first values, the revised values and each instance's boundary slack. After the revision
the same port-partition constraints must hold at all four sites.

Port budgets count from the register whose clock arrival is nearest the mean at the registers, and
the SDC picks that register when it is read. Every stage that times the built tree (the tree stage
after the tree, routing, the ECO and the final stage) therefore loads its database with the
ideal-clock constraints, which name no register, and reads the SDC again once the parasitics are
estimated or extracted, and then gives the parasitics again, since a load set after them is timed
wrongly until they are. Read ahead of the parasitics, the pick in L-47's tile was a register 42 ps
after the extracted mean, so the flow timed every tile output 42 ps looser than sign-off: port 3's
link credit output read +13.7 ps in the final stage and -28.5 ps in sign-off, and -28.5 ps again when
the final database was read in the new order.

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV derates, 30 ps setup
and 10 ps hold uncertainty. At most 28% of the cells may be SLVT.

The SDCs hold no multicycle path. Besides the case analysis of the two modes, only the top has
exceptions: ``rst_n`` and ``axi_rst_n`` are bounded to one core cycle up to their synchronizers (and
``axi_rst_n`` also to the AXI front end) and have no hold check, because they are asynchronous, and in the functional mode no setup is checked
from ``scan_in``, because ``scan_en`` holds every scan flip-flop on its functional input. Every bench
run drives random values on ``scan_in`` with ``scan_en`` low, which shows that no result depends on
it. The scan ports have no budget in the specification. At the top, ``scan_in`` and ``scan_out`` take
500 ps in the shift mode, and ``scan_out`` 100 ps in the functional mode, where nothing reads it and a
chain that ends in a partition crosses about 300 um of the tile to its pin.

Verification
------------

Two Murphi models run under ``make model`` (Rumur, about 2.5 minutes together). The credit model has
two VCs, four slots (one private slot a VC and a shared pool of two), a head queue of two and up to
two flits and two returns in flight, and fires events one at a time, so every order within a cycle is
covered. It checks that no buffer or head queue overflows, that no flit is taken without a credit,
that credits of both pools are conserved, per-VC order, clean framing at the crossbar, and that the
port can always return to idle and each VC alone can use the whole shared pool. It found that a head
was counted nowhere in the cycle between its credit check and the head queue, which let one return
too many through. The bound now counts that head. The flowlet model runs the pipeline cycle by cycle
from the link register to the decision, with the head queue, the single-port SRAM schedule, the
write-back queue, the open records and the forwarding, for two flows on one index with a 5-bit time
and a timeout of two ticks. It checks that a flow never changes port while an earlier packet of it is
in the port or left less than a timeout before its head arrived, that a hit never replaces the stored
port or slot, that the time never moves backwards and that no write-back is lost. It found that a head
slot can be taken by a new packet before the old packet's write-back is done, which is why the
write-back queue keeps its own copy. The models leave out the enable gating, body flits on a closed
VC, route-table rewrites, the table clear and more than one flowlet index.

The top-level testbench (``tb/ipt_tb.sv``) has ten runs, each named by its ``+test`` argument.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - all four ports, all eight VCs, two-flit packets, crossbar credits returned at once, a 24-cycle
       credit loop outside the tile, then one VC alone; prints ``port_gbps``,
       ``cycles_per_decision`` and ``rowbus_latency_cycles``, and requires exactly 11 cycles for an
       isolated head on either clock parity; in each measurement window it counts the cycles in which
       a port's row bus idles while a flit may be sent (``rowbus_idle_ready_cycles``, which must be
       0 and is reported as a miss) and requires that no port's buffer grows
       (``buffer_flits_window_start`` and ``buffer_flits_window_end``)
   * - ``burst``
     - single-flit bursts on every VC, order and flowlet paths, a head that waits behind 45 others,
       the head queue held at its bound with a credit loop of one cycle outside the tile, and a buffer
       filled to its last slot with crossbar credits held, which must account for all 64 slots and each
       idle VC's three private credits, and shared returns of several VCs waiting at once
   * - ``flowlet``
     - flows that share an index, long packets on busy VCs, a flow held in the buffer past its timeout,
       write-back order, a packet whose tail arrives long after its head, so that its head slot
       could be given to another packet before its write-back, and the age test on every port (see
       below)
   * - ``rtab``
     - entry commits during lookups, feedback records and their credits, feedback overload and its
       drop counter, staging writes held while a commit waits behind feedback
   * - ``select``
     - scores, bias, disabled and throttled ports, the fallbacks, the LFSR sequence after a seed write,
       the congestion lag
   * - ``framing``
     - every framing error, with no splicing and no stalled VC, and a discarded packet followed by a
       packet on the same flowlet index
   * - ``core_reset``
     - a core reset alone in mid-traffic, credits only after the enable, an AXI access and a link flit
       in the first cycle after the reset ends, core resets that meet a read or a write at each
       step of its handshake, and one-cycle core resets around the departure of a packet's tail
   * - ``axi_reset``
     - an AXI reset alone in mid-access with core traffic running, and an access right after it; AXI
       resets of one to three edges 0 to 4 cycles after an accepted write or read; and resets of one
       to five edges that withdraw a write offered with ``s_axi_awready`` and ``s_axi_wready`` high,
       after which ``SCRATCH`` must keep its value
   * - ``fairness``
     - on every port seven VCs kept backlogged with two-flit and then eight-flit packets while the eighth,
       empty with all its crossbar credits back, takes a two-flit and then an eight-flit packet, each
       VC late in turn; the late head must reach the row bus within 13 + Q + 7 cycles of its link
       sample, where Q is its wait in the head queue at one issue every two cycles and 7 the
       round-robin wait; prints ``fairness_late_wait_cycles`` and, as a reported miss, the cycles in
       which the row bus idles while a flit may be sent (``fairness_idle_ready_cycles``)
   * - ``short_reset``
     - core resets of one, two and three edges under packets of 4 to 12 flits and under single-flit
       packets on all four ports, each followed by a restart whose traffic must arrive whole

``make bench-hop`` builds the same bench with ``LOOKUP_HOP_STAGES`` = 1 and assertions on, and runs
``short_reset`` and ``core_reset``. The signoff bench may not override a parameter, so this build
runs beside it, in CI.

The age test in ``flowlet`` uses route-table entry 26, whose fresh choice is port 5, and entry 27,
whose fresh choice is port 9 and whose young choice for a stored port 5 is port 5. A writer on entry
26 stores port 5 in an unused flowlet entry as it leaves, and a probe of the same flow on entry 27
arrives a set gap after that departure, so the probe's port shows how the entry was judged. With a
prescaler of 0 a tick is one cycle, and the age is the gap plus a fixed pipeline offset. On every
port the gap is swept from 10 cycles below to 2 cycles above timeouts of 31, 50 and 63 ticks. Each
sweep must turn from young to old once, and the first old gap must lie at the same distance below
the timeout in all twelve sweeps (3 cycles in this design). With a prescaler of 3 and a timeout of
20 ticks, a gap that is less than 19 whole ticks of age must find the entry young and one of 20
ticks or more old. Two more probes reach the upper bits of the age. One arrives before its writer's
tail leaves and waits behind 24 heads, so the entry is stamped after its arrival and must count as
young. The other is young and has a gap that spans time 2\ :sup:`14`, so the age subtraction borrows
through the upper bits.

In ``core_reset`` the first packet after a reset, twelve flits long, takes buffer slots from 0 on.
A one-cycle reset of the pin then falls at each of seven cycles around its tail's departure, from 2
to 8 cycles after the tail is sampled on the link, and the head of the next packet must leave
whole. A head slot that a reset should take back but that is freed once more shows as a packet
whose head is overwritten by its next flit.

The bench models the link partners and the crossbar with two-stage reset synchronizers of their own
on ``rst_n``. At an edge where its synchronizer holds a model in reset, the model forgets every credit
and flit that it samples, and the reference model is cleared with it. At every other edge the bench
compares credits, the head-queue bound and the row bus, so no window follows a reset and a reset can
be as short as one edge. From the first edge that samples the pin high, no port may return a link
credit or send a row-bus flit for 256 cycles. An AXI response fails the run unless a matching
handshake has taken place since the last edge that sampled ``axi_rst_n`` low. A shared credit return
must match a freed shared slot of its own VC, and the initial shared pool is returned with VC 0.

The sign-off tool's mutants (one bit of an operator, condition, constant or register, inverted or
stuck, or a lost reset) are drawn over the whole RTL and run against these runs. On commit 346f0da
with the ten runs described here, ``signoff run signoff/bonefish_ipt.toml --only
lock,design,bench,mutants,coverage -j 4`` caught 27 of the 30 drawn over all modules and 19 of the 20
drawn in control logic. The survivors change nothing that the pins or the registers can show:

- A clock inverted at the gate of the link register of buffer slot 30 in port 0. The register then
  loads the same value half a cycle early. A link is read only by a fetch that is not at the last
  slot of its VC, and that never happens in the cycle in which the link is written.
- Bit 5 of the hash seed inverted where port 0 hashes. Every index moves by the same XOR, so the
  256 flowlet entries are relabelled and the same flows share an index. No register shows an
  index, and the table is cleared after every reset.
- The framing close forced on a head that meets an open feedback packet (port 1). Before a
  feedback head opens a VC, the last data flit of that VC already carries a tail mark, its own or
  one set by the close that the feedback head makes, so the second close sets a mark that is set.
- The index of the decided packet loaded in the cycles without a pop instead of the pop cycle
  (port 1). Pops are at least two cycles apart, because heads issue at most every other cycle into
  a lookup of fixed latency, and the oldest packet's index is registered from the cycle before its
  pop on, so the value read in the cycle after the pop is the same.

The three other mutants that survived the bench of commit bb9b69a were applied by hand to a copy of
the RTL, one at a time, and each was caught by the run named below, while the unchanged copy passed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - How it shows
   * - prescaler compare inverted (port 1)
     - ``flowlet``
     - with a prescaler of 0 the time stops, so no sweep finds an old entry
   * - a carry of the age test stuck at 1 (port 2)
     - ``flowlet``
     - each of the 59 carries that reach the young decision was tried alone and caught, and the
       other 39 reach no output
   * - lost reset of the head-slot release (port 2)
     - ``core_reset``
     - a reset in the cycle that grants the tail frees slot 0 again, and the next packet's head is
       overwritten

The route-table partition has a draw of its own over ``ipt_rtab``, run through the tile with the same
eight runs. The bench catches all 30 mutants drawn over its modules and 17 of the 20 drawn in control
logic. The three control survivors change no result that the interface fixes at the tile's pins and
registers. The first changes the reset value of the feedback round-robin pointer, so after a core
reset another port is served first when records from several ports arrive together. The second clears
``TBL_STATUS.busy`` one cycle after a request that finds the engine idle after a software operation,
before the new operation is done, but the next register access reaches the partition at least 11
cycles after the request, when the operation has finished. It also clears busy when a queued
read-back leaves the queue, 2 or 3 cycles before the words are loaded, and one cycle late after a
commit that waited behind feedback. Both only move the end of an operation by a few cycles, and the
interface sets no latency for the update engine. The third loads bank 2's output register in cycles
without a lookup, and the port takes that register only with the response valid.

In every run the bench counts, for each port and cycle, the credits outstanding and the data heads
not yet issued, and fails when their sum exceeds ``HQ_DEPTH``. A credit is outstanding from the edge
that loads the return register until its flit is sampled into the link input register. A head counts
from that sample, and it is taken as issued as early as the head queue allows, so the count of heads
is never above the true one.

``workload`` defines the figures. ``port_gbps`` is the lowest row-bus rate over the four ports in a
window of steady traffic, at 128 bits a cycle and 1 GHz. ``cycles_per_decision`` is the highest mean
interval between row-bus heads over the ports in the same window. ``rowbus_latency_cycles`` is the
number of clock edges from the edge that samples an isolated head on the link pins to the edge at
which it is valid on the row bus.

``rowbus_idle_ready_cycles`` is the highest count, over the ports and the two windows, of cycles in
which the row bus is idle while the front flit of some VC may be sent. The bench judges that from
the pins alone, with leads taken from an isolated two-flit packet. A head may leave 10 cycles after
its issue, which is its link sample plus one, or two cycles after the port's previous head if that is
later. A flit may leave 11 cycles after its own sample, and a flit that is not a tail 10 cycles after
the next flit of its packet (or the head that closes the packet) is sampled. Its VC must hold a
crossbar credit, and a returned credit is counted from 12 cycles after the tile samples it. The bench does not model a write-back queue that
holds a tail, so such a hold counts as an idle cycle. The buffer occupancy of a port is the number of
data flits taken into the buffer less those sent on the row bus, with the flits of a discarded packet
taken as freed on arrival. It may rise by at most 11 flits over a window, since a flit stays in the
port for at least 11 cycles. ``buffer_flits_window_start`` and ``buffer_flits_window_end`` give
the port and window with the largest rise.

X check
   ``make xcheck`` simulates the tile with four-state values in Icarus Verilog, with the bench
   ``tb/ipt_xcheck_tb.sv``. Both resets are held for 24 cycles with the link, crossbar and AXI inputs
   idle. The bench then reads ``TILE_ID``, programs one route-table entry, enables the four ports and
   sends four data packets and one feedback packet on each. From the release of the resets on, the
   outputs below must be 0 or 1 at every falling edge of ``clk``. The run is made twice, with the
   idle data inputs at 0 and at X. ``make xcheck-case`` applies ``tests/cases/unreset_bvalid.sed``,
   which removes the reset of ``s_axi_bvalid``, to a copy of the RTL and requires the check to fail.

   .. list-table::
      :header-rows: 1

      * - Outputs
        - Checked
      * - ``lnkP_cr_valid``, ``lnkP_cr_vc``, ``lnkP_cr_shared``
        - every cycle
      * - ``rbP_valid``, ``rbP_head``, ``rbP_tail``, ``rbP_vc``, ``rbP_dest``
        - every cycle
      * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_bresp``, ``s_axi_arready``,
          ``s_axi_rvalid``, ``s_axi_rresp``, ``scan_out``
        - every cycle
      * - ``rbP_flit``, ``s_axi_rdata``
        - while ``rbP_valid`` or ``s_axi_rvalid`` is 1

Scan
----

Each partition has eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, declared in its RTL with
the outputs tied low and stitched by the flow. At the top, chains 0 to 7 run through the four ports
and the route-table partition in series. Chains 8 to 10 hold the top's own ``clk`` flip-flops and
chain 11 the ``axi_clk`` flip-flops, so no chain mixes clocks. No chain ends on a synchronizer's
first stage.

The chains are stitched by the stage ``flow/scripts/scan_stitch.tcl`` between global and detailed
placement. It orders the flip-flops of each clock along a Hilbert curve over the die, cuts the order
into chains of nearly equal length, shortens each chain by reversing crossing runs, and starts it near
its ``scan_in`` pin. In a partition the flip-flops behind one clock gate stay together as one unit, placed on the
curve at their centroid and in curve order inside. A flip-flop on an ungated clock is a unit of its
own, and so is a synchronizer pair. The shortening reverses whole units and turns each gate's unit as a
whole, so a unit is never split. The grouping is kept because each gate has a clock subtree of its own, and a
shift path from one gate's flip-flops to another's carries the skew between the subtrees, which in
the port took about 3,400 hold buffers in curve order alone (run L-09). The price is longer scan
wiring (about 43 mm in the port against 11 mm, by the stage's estimate) and chains of less even
length where gates hold many flip-flops (90 to 276 in the route table). The top keeps plain curve
order, since its gated flip-flops lie far apart in the narrow strips and channels, and one hop out of
such a unit took a short net on a 300 um detour at global route (run L-16). A reset synchronizer's first stage is kept immediately ahead of its second stage, so
its output reaches only the flip-flop that it already drives. ``SDFHx1`` has only an inverted output,
so each hop inverts, and the stage writes each chain's length and inversion parity to
``scan_chains.txt``. The floorplan check traces every chain from ``scan_in`` to ``scan_out`` through
buffers, and ``make scan-shift-LEVEL`` flushes a pattern through every chain of the netlist in
Verilator, with the partitions' own netlists inside the top.
