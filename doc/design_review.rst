Bonefish-IPT design review
==========================

The plan was reviewed before design work began, from the requirements and the plan alone, by working
concrete cases through it and keeping only the faults that a case could show. The plan was fixed, and
each change of the architecture since then has had the same kind of review. The tables give the failing case, its severity, the fix or the reason for none, and the
bench run, test or flow run that covers it. Bench runs are named by their ``+test`` argument.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Eight VCs send interleaved heads, or one VC sends a burst of single-flit packets. Heads arrive
       every cycle and decisions leave every two cycles, so about 12 heads have nowhere to wait. The
       flowlet SRAM is read every cycle, a write-back never finds a free cycle, and the table banks
       give the update engine no free cycle.
     - serious
     - The head queue keeps head descriptors in arrival order and issues one every two cycles.
       Flowlet reads and write-backs alternate. Credit returns are held back so that outstanding
       credits plus queued heads stay within the queue depth.
     - ``burst``, flowlet model
   * - DR-2
     - Credits granted per VC cannot be taken back. VC 0 streams and stops, then VC 1 streams alone.
       At depth 64 VC 1 gets 17 to 26 slots against a loop of about 35, which is 62 to 95 Gb/s.
     - serious
     - Two credit pools: a private reserve for each VC and one shared pool. The flit and the credit
       return each carry a pool mark.
     - ``workload`` (phase with one VC alone), credit model
   * - DR-3
     - Flows to different destinations share a flowlet index. The second flow takes the first flow's
       port, which its own route entry does not list or which is nonminimal for a minimal-only
       packet.
     - serious
     - The entry keeps the port and its candidate slot, and each packet applies the stored values to
       its own route entry.
     - ``flowlet``
   * - DR-4
     - The last-seen time was stamped at the head. A flow sends long packets on busy VCs, each packet
       spans more than the timeout, and every head finds its entry expired.
     - serious
     - Each packet writes its entry back once, after its tail, with the time of the tail. A head
       that matches a packet not yet written back takes that packet's result.
     - ``flowlet``, flowlet model
   * - DR-5
     - The weighted choice is 35 to 45 cells deep and does not fit one cycle at SS. A third selector
       stage plus the rebudget lever made arrival to row bus 14 cycles against 13.
     - serious
     - Three selector stages from the start. Buffer read data leaves the port unregistered and is
       registered once, in the top's row-bus stage. Nominal latency stays 11.
     - placed timing of ``ipt_port``, ``workload`` figure ``rowbus_latency_cycles``
   * - DR-6
     - A core reset alone clears a queued AXI write and BVALID never rises. An AXI reset alone during
       a slow core access lets a new read collide with the busy register bus or take the old data.
     - serious
     - During a core reset the AXI front end answers accepted accesses with SLVERR and keeps its
       readys low. After an AXI reset alone it waits for the core side to go idle (see R-2).
     - ``core_reset``, ``axi_reset``
   * - DR-7
     - After reset the port granted credits once the flowlet clear ended, before software had
       programmed the route tables, and packets were routed from unwritten entries.
     - serious
     - A per-port enable register, reset to 0, gates the first credits.
     - ``core_reset``
   * - DR-8
     - A core reset in mid-traffic while the link partner and crossbar keep their state. The port's
       crossbar credits return to full while flits are still in the crossbar, and a dropped tail
       splices the next packet onto the open one.
     - serious
     - The link partners and the crossbar row buffers are reset with the tile's core reset. A
       framing error closes the open packet, with no splicing and no stalled VC.
     - ``core_reset``, ``framing``
   * - DR-9
     - A port of 100 x 61 um at 54% leaves too little area a cell, and at 70 um the four ports and
       channels no longer fit the arm with room for the link pin buffers.
     - serious
     - Partition and tile sizes are derived from the first synthesis's cell area at 54%, with a strip
       under port 0 for the pin buffers.
     - floorplan check in CI
   * - DR-10
     - The feedback ready was registered on both sides, so up to four records a channel were in flight
       when the queue filled, and lost records were counted nowhere.
     - minor
     - The feedback channel is credit-based, and the port counts each record that it drops for lack of
       a credit.
     - ``rtab``
   * - DR-11
     - Software writes a 128-bit entry as four 32-bit words, and a lookup between them sees a mixture.
     - minor
     - Register writes stage the four words and commit the entry to all banks at once.
     - ``rtab``
   * - DR-12
     - A congestion change at the pins reaches a port's table after up to 11 edges, not the 9 stated.
     - minor
     - The specification states 11.
     - ``select``
   * - DR-13
     - The default macro halo of 10 um does not fit the flowlet macro in a port or four table macros in
       a row.
     - minor
     - Halos of at most 5 um in the route-table partition and 8 um in the port, pins facing their
       logic, room for hold buffers at the pins.
     - floorplan check in CI
   * - DR-14
     - The rebudget lever guarded a lookup hop that already fits, while the selector had no spare
       cycle.
     - minor
     - Resolved by DR-5. The lever stays for the lookup hop.
     - flat timing of the assembled tile (not yet run)

Second review of the plan
-------------------------

These cases were found by reading the plan. Each is now a directed test.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - Time spent in the head queue counted as a flow gap. With 20 heads queued and a timeout of 32,
       a packet that followed its flow's previous packet by 12 cycles was issued 52 cycles after that
       packet's stamp and took a new path.
     - serious
     - The head descriptor carries the arrival time, and the age is taken from it. A stored time later
       than the arrival counts as young.
     - ``flowlet``
   * - SR-2
     - A flow changed path while its earlier packet still waited in the buffer, because the entry was
       stamped when the tail arrived. Both packets then left back to back for different ports.
     - serious
     - The write-back is made when the tail leaves the port, with that time, and every decided packet
       that has not written back keeps its index young.
     - ``flowlet``, flowlet model
   * - SR-3
     - Flows that share an index took each other's port when a hit wrote back, or forwarded, the port
       that the packet itself used.
     - serious
     - A hit forwards and writes back the stored port and slot unchanged, and every packet applies the
       candidate rule to its own route entry.
     - ``flowlet``
   * - SR-4
     - A late write-back of a packet that waited long in the head queue moved the last-seen time
       backwards, and the next packet of a long flow changed path.
     - serious
     - Write-backs happen at departure in time order, so the time never moves backwards.
     - ``flowlet``, flowlet model

Review of the changed plan
--------------------------

The plan changed for the second review's fixes. The changed plan was reviewed in the same way, from
the requirements and the changed plan alone.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - With two private credits, a packet of three or more flits stops for good behind a VC that holds
       the whole shared pool. The moving packet needs its head slot, flit k, which waits for flit k+1,
       and a slot for flit k+1.
     - serious
     - Three private credits per VC, and a head-queue depth of 56 so that one VC alone still has the
       credits for line rate.
     - ``framing`` (VC progress behind a full shared pool), credit model
   * - R-2
     - The one-bit access tag of the AXI bridge fails after a reset of either domain alone: after an
       AXI reset the old completion matches the reset tag, and after a core reset every completion
       mismatches.
     - serious
     - No tag. After its own reset the AXI front end drops every completion and accepts nothing until
       the core side is idle.
     - ``axi_reset``
   * - R-3
     - A port listed both as a minimal and a nonminimal candidate let packets of one flowlet leave with
       different minimal-only marks.
     - serious
     - A young packet tries the stored slot first.
     - ``flowlet``
   * - R-4
     - A discarded packet that was not young entered the open set with no port or slot.
     - minor
     - Such a packet never enters the open set and writes nothing back.
     - ``select``
   * - R-5
     - The bridge had no way to see that the ports' initialization had not ended.
     - minor
     - Each port drives ``init_done``, and the top combines the four.
     - ``core_reset``
   * - R-6
     - A core reset in the middle of a four-bank write leaves the replicas different.
     - minor
     - None in hardware. The specification says that such an entry must be committed again.
     - specification only
   * - R-7
     - Serving reads first let a stream of reads starve a pending write.
     - minor
     - The bridge alternates when both are pending.
     - ``axi_reset``

Review of the measured plan
---------------------------

After the first synthesis and placement the plan took the measured sizes, the floorplan that they
gave and the bridge's tag scheme. It was reviewed in the same way, from the requirements, the
specification and the interface document alone.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MR-1
     - The tile's notch was 93.26 x 177.66 um of a 274.05 x 312.66 um die, not its upper-right
       quarter, so ports 2 and 3 stood in the area that the switch keeps for the neighbouring tile's
       repeaters.
     - serious
     - The die is twice the left arm wide and the notch is exactly its upper-right quarter.
     - floorplan check of the top (quarter notch)
   * - MR-2
     - An AXI reset between a register-bus access and the handover of its completion could leave the
       core side holding a completion that the front end never takes, so the busy flag never clears.
     - none
     - None needed. The busy flag clears when the partition acknowledges the access, whatever the
       front end is doing, and the front end looks at a completion only for an access that it has
       issued since its reset. The specification now says so. The case does not fail.
     - ``axi_reset``, and a sweep of reset phases in a unit test of the bridge that is not kept in
       the repository
   * - MR-3
     - A core reset of one or two cycles could let the core side take a request that the front end
       had already answered with SLVERR, and send it to a port still in reset.
     - none
     - None needed. The core side launches an access only while it is ready, and it stays not ready
       for at least 8 cycles after the reset and then until every port's ``init_done`` is set again,
       so the front end has answered SLVERR and dropped the request before. The case does not fail.
     - ``core_reset``, and a sweep of reset widths of 1 to 8 cycles in a unit test of the bridge that
       is not kept in the repository
   * - MR-4
     - The interface gave no path for the minimal-only mark onto the row bus, since ``rbo_flit``
       comes straight from the SRAMs and the head is not rewritten.
     - minor
     - The interface names the OR gate on bit 9 as a second exception to registered ports.
     - ``flowlet``, ``select`` (bit 9 on nonminimal heads)
   * - MR-5
     - A route-table halo of 5 um, which the plan allowed, leaves no rows in the channels between the
       facing macros.
     - minor
     - The halo is 1.08 um, and the specification says why.
     - floorplan check
   * - MR-6
     - The channel between the ports and the route table came out at 11.88 um, not the 5.4 um stated.
     - minor
     - The route table is placed 5.4 um from the left arm.
     - floorplan check of the top (channels)
   * - MR-7
     - Software could change ``TBL_INDEX`` or a data word while a commit waited in the engine's queue.
     - minor
     - None needed in the RTL: such a write is held until busy clears. The interface now says so.
     - ``rtab``
   * - MR-8
     - After a core reset during a feedback update, software cannot tell which entry differs between
       the banks.
     - minor
     - Software commits the whole table again after a core reset with feedback traffic.
     - specification only
   * - MR-9
     - The interface stated a looser young-packet order than the specification, so a testbench written
       from it would accept either minimal-only mark.
     - minor
     - The interface gives the same four steps.
     - ``flowlet``
   * - MR-10
     - The credit model has one private slot a VC, so it cannot show the deadlock that three private
       slots avoid.
     - minor
     - Not fixed yet. The model stays as it is and the gap is listed.
     - open
   * - MR-11
     - The kit's SRAM models OR writes into the old word, so a simulation with them clears nothing.
     - serious for simulation
     - The project simulates with its own models in ``rtl/macros``, and the specification names them.
     - every bench run

Review of the pin, clock and hold changes
-----------------------------------------

The plan then spread the port's top and bottom pins clear of the tile's M7 straps, delayed each
partition's clock pin to the top's mean, raised the hold margins and reordered the repair after global
routing, gave ``scan_out`` a functional budget and retimed the buffer fetch path. These changes were
reviewed from the requirements and the specification, with the power grid stage and the fetch RTL read
where a case needed them. Rows of severity none are cases that were worked through and do not fail.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - The pin keep-out covers only the M7 straps. The power grid stage also gives the top's own rows,
       in the channels and in the strip under port 0, the partitions' M5 straps (0.12 um pairs every
       2.7 um from 1.38 um in the die). In port coordinates they stand at 0.30 to 0.612 um plus
       multiples of 2.7 um and run up to the port's edges, and an M5 pin on those edges can only be
       reached end-on from outside. The pin pitch of 0.882 um is close to a third of 2.7 um, so every
       third pin comes back to the same phase. By this arithmetic 32 of the 140 bottom pins and 22 of
       the 106 top pins overlap a strap column, and 47 and 36 lie within the 0.072 um wide-metal
       spacing of one. For example the seventh bottom pin (a ``lnk_rx_vc`` bit) stands at 22.14 um in
       the port, 28.62 um in the die, inside the VSS strap at 28.572 to 28.692 um. At four sites that
       is over 200 pins that the top's detailed router cannot reach. The route-table partition's top
       pins face the same straps, at about 0.5 um plus multiples of 2.7 um in its own coordinates.
     - serious
     - The top's core grid now stops short of each partition's top and bottom edges: the partition
       grid has a halo of 0.54 um there and the tile's rows are cut to match, so no cell loses its
       rails. Under port 0 the M5 straps end 0.80 um below its edge (0.26 um before), which leaves
       each pin an M5 stub and a via to M6, and the pin pitch stays as it is. Keeping the strap
       columns out of the pin spread instead would cut the link pitch to about 0.72 um, about 2.4
       crossing nets for each free M7 gcell column over port 0 against the capacity of 3 that run
       G-03 showed.
     - power grid stage of the tile (strap ends read from the database), and the tile's detailed
       route on interim views (run L-07), which ended with no marker
   * - PR-2
     - The windows take the pair and one 0.57 um gcell on each side, which assumes that only the
       columns a pair touches lose their M7 capacity. Run G-03 reported the column at x 67.26 um with
       capacity 0. It ends at 67.83 um and does not touch the pair that starts at 67.88 um, but it
       lies within the 0.072 um wide-metal spacing of it. That pair's window starts at 67.31 um in the
       die (60.83 um in the port), so 0.05 um of a column without capacity lies outside the window.
       The pairs at 78.68, 100.28 and 111.08 um leave slivers of 0.02, 0.022 and 0.052 um the same
       way. No pin of the present spread lands in one, but another pin count can put one there.
     - minor
     - Derive each window from the die's gcell grid at the port's site and exclude every column that
       the pair, grown by 0.072 um, touches. Only the four windows named change, each by at most
       0.052 um.
     - open
   * - PR-3
     - In the functional mode setup is skipped only from the tile's ``scan_in`` pins. The hops between
       partitions carry nothing in that mode either, yet they are timed at 1 GHz into the next
       flip-flop's scan input, which has a setup check that no condition disables. The chains run from
       port 3 into the route-table partition. From port 3's left edge (x 6.48 um, y 230.58 to
       300.78 um) to the route table's left edge (x 200.66 um, y 31.32 to 122.04 um) is at least
       303 um, about 272 ps at 0.8 ps/um plus 30 ps. The partition scan ports take the lookup figure
       of 591 ps in the budget file, which leaves the wire 182 ps, so two partitions that each meet
       their budget miss the hop by about 90 ps.
     - minor
     - At the top, skip setup through the partitions' ``scan_in`` pins in the functional mode, with
       the written reason given for the tile's ``scan_in``, and keep the hold check.
     - open
   * - PR-4
     - The clock delay ahead of each partition's pin (about 80 ps) moves that much hold slack from
       paths leaving a partition to paths entering it. A top register that launches into a port, such
       as the row-bus stage's crossbar credit about 20 um from the port, now clocks within about 10 ps
       of the port's mean. The port closed its inputs for a launch at its own mean with no delay and a
       14 ps margin, so flat timing still has the top register's clock-to-output and wire beyond that,
       and the top's hold repair sees the rest through the abstracts. The rule that registers at ports
       stand near the mean applies at each level on its own, and the balance by means is what lets the
       link and row-bus budgets, which count from the mean at each level, hold in flat timing.
     - none
     - None needed.
     - flat timing of the assembled tile at FF (not yet run)
   * - PR-5
     - The buffer SRAM inputs need about 74 ps of hold at FF (50 ps hold time, 10 ps uncertainty and
       the 14 ps margin). Without the HB cells after global routing, plain buffers rebuild it, about
       seven ``BUFx2`` a pin, on branches with most of a cycle of setup slack. The setup repair ahead
       of them removes buffers only on failing setup paths, and the hold repair delays only the loads
       that need it, so a net shared with the flow hash keeps its setup.
     - none
     - None needed.
     - hold at FF in each partition's sign-off
   * - PR-6
     - In the functional mode nothing samples ``scan_out``, and the shift mode keeps 500 ps of its
       10 ns. The chains end in the route-table partition, whose left edge is at least 304 um from the
       ``scan_out`` pins, not the 250 um that the specification gives. The partition's 409 ps, about
       273 ps of wire, 100 ps and 30 ps of uncertainty make 812 ps, so the budget closes with room and
       hides no path that anything reads. Hold keeps its minimum of 0 ps in both modes.
     - none
     - None needed for timing. The specification's distance now reads about 300 um.
     - functional and shift timing of the top
   * - PR-7
     - The farthest flit pin stands about 165 um from the buffer SRAMs' pins at the port's left edge.
       Each flit bit goes straight into the link input register, which can stand next to its pin and
       keeps the input path short within the roughly 270 ps that the 684 ps budget leaves. The spread
       lengthens the register-to-SRAM write path instead, which has a full cycle for about 200 um of
       wire (about 190 ps).
     - none
     - None needed.
     - placed timing of ``ipt_port``
   * - PR-8
     - VC 2 has its front flit and no back flit and is fetched in cycle t without a row-bus grant.
       Before, the fetched record went into its back register at t+1. Now the shared stage holds it
       and stands in for the back register at t+1, and the VC's own back register takes it with any
       decision or close of t+1 at t+2. The request for t+1 was registered from the room left after
       cycle t, so VC 2 cannot be fetched again while the stage stands in, and it equals the request
       that was formed combinationally before. The unreset copies of the request are used only with a
       grant, which a core reset clears.
     - none
     - None needed.
     - ``burst``, ``framing``, ``core_reset``, ``workload``

Review of the clock-tree changes
--------------------------------

The plan then collapsed the trees below small clock gates in every level, split the tile's far-spread
leaf nets, delayed the tile's early port registers and raised the tile's hold margin to 30 ps. These
changes were reviewed from the requirements and the changed plan only. No case was run for the review.
Where a later run answers a row, the row names it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - A collapsed gate's registers lose the whole depth below the first buffer, not one level. A
       port register behind a small gate can then clock tens of picoseconds ahead of the partition's
       mean, which costs setup where it captures and hold where it launches, and can break the port
       skew limit of 50 ps at every port site.
     - serious
     - Open. Timing repair sees the change. The partitions' whole sign-off runs judge the port skew.
     - sign-off clocks check of each partition
   * - CR-2
     - The collapse chose by register count only. Forty-eight registers over 60 to 100 um on one
       buffer give long leaf wires and clock slew over 60 ps after routing.
     - serious
     - Fixed: a gate collapses only when its registers lie within 45 um (half perimeter). The
       scheduler's wide slot gates, collapsed first, overflowed one gcell at global route.
     - port global route after the fix, sign-off clock slew
   * - CR-3
     - The tile's split gives no buffer to the registers in the driver's own grid cell, so they clock
       one ``BUFx4`` ahead of the rest of the net. One ``BUFx4`` may take any number of registers,
       and the leaf buffer still drives the whole span to the new buffers.
     - moderate
     - Open. The port-register step corrects early port registers. Clock slew is judged at sign-off.
     - tile sign-off clocks check
   * - CR-4
     - If the partitions' clock pins and the ``axi_clk`` chain were aligned before the split and the
       port-register delays, the top's mean would move away from them afterwards.
     - none
     - None needed. The tile's own steps run right after the tree, ahead of both alignments, and
       leave partition clock pins out of the split.
     - tree stage of the tile (order of steps)
   * - CR-5
     - The port-register step moves only early registers, at SS only. A register 55 ps after the
       mean, or a branch of buffers that scales differently at FF, still fails the port skew limit.
     - moderate
     - Open. The stage reports the earliest register in each round. Late registers are not moved.
     - tile sign-off clocks check at each corner
   * - CR-6
     - The partitions' clock pins are aligned to within 10 ps of the top, and the route table keeps
       only 8 ps of hold margin. A route-table output that launches early into the nearest port,
       which may clock late, can miss hold at FF across the boundary.
     - moderate
     - Open. Flat timing reports boundary hold at FF for every instance.
     - flat timing
   * - CR-7
     - The tile's 30 ps margin rests on the drift of one run (L-07), before the split and delay
       buffers added clock path that the two ends of a path do not share.
     - moderate
     - Open. The extracted hold of the next tile run shows whether 30 ps is enough.
     - tile sign-off slack check
   * - CR-8
     - Hold buffers from the collapse skew and the port's 14 ps margin may refill the dense tiles
       that the collapse cleared.
     - moderate
     - Open. Judged by the port's detailed routing.
     - port detailed route
   * - CR-9
     - ``remove_buffers`` can decline a buffer and leave mixed depths under one gate, a dummy load
       left in place loads the resized buffer, and an SRAM clock buffer inside a collapsed tree could
       be removed.
     - minor
     - Partly fixed. The buffers are passed as an explicit list (an empty list would strip every
       buffer, so it is never passed), and SRAM clock buffers are left out. Declined buffers stay
       and are counted (12 in each partition in run L-09, mostly dummy loads).
     - tree stage log of each level

Review of the tile's leaf moves, pin and margin changes
-------------------------------------------------------

The plan then moved far clock leaf drivers to their registers, put the port chains' scan inputs beside
port 0, gave the tile's repairs at global route a 60 ps setup margin and 25% of slew and load, and added a
last hold round ahead of detailed routing. These changes were reviewed from the requirements and the
changed plan only. No case was run for the review. Where a later run answers a row, the row names it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - A parent buffer drives two leaves, and only one leaf driver is moved. The parent's net gains up
       to about 140 um of wire, so the parent's slew and the untouched sibling's arrival both grow.
     - serious
     - Open. A move should stand only where the parent's net still meets 60 ps, else the parent gets a
       buffer of its own.
     - tree stage report of clock slew on every net a move touched, sign-off clocks check
   * - RV-2
     - Leaves behind ``repair_clock_nets`` repeaters are moved at any distance, which can hand the
       repeater's output back the long wire it was put there to break, and the repeater is not run again.
     - serious
     - Open. The move is taken only where the driver has no other load than registers; the distance
       test and a second ``repair_clock_nets`` are not in the flow.
     - sign-off clocks check (L-13: 18 clock pins over 60 ps at TT)
   * - RV-3
     - A split buffer far from its driver adds a stage at the end of a long wire, and the balancing step
       delays early port registers but never late ones, so a late register stays over the 50 ps skew
       limit and pulls the mean up.
     - serious
     - Fixed for L-35. Leaves whose registers lie within 50 um have their driver moved instead of split
       (L-13), late registers move to on-time leaves or up the tree, and the ECO feeds a late buffer
       from an earlier tap. Sign-off read 41.7 ps of port skew on L-35.
     - sign-off port skew (L-12: 76 ps, L-13: 60 ps, L-32: 59.0 ps, L-35: 41.7 ps)
   * - RV-4
     - A leaf with registers in the left strip and in a channel can have its centroid over a partition,
       and the legalizer then puts the moved driver on a free site that may be as far from the registers
       as before. Distance and slew are not checked again after legalization.
     - minor
     - Open.
     - tree stage report of each moved driver's legalized distance
   * - RV-5
     - The last hold round spends setup slack down to zero with no setup repair after it, while the
       tile lost 51 ps from global route to extraction in L-10, so a padded input can end far below zero.
     - serious
     - Partly fixed. L-13 showed it (-17.2 ps at global route, -20.0 ps in sign-off) together with four
       pins over the slew limit. The round is now followed by a design repair and a setup repair to zero
       margin, and L-14 then passed setup (+15.5 ps) and hold (+6.3 ps) in sign-off on interim views.
       Paths where both margins can't be met are not yet listed.
     - flat extracted timing, sign-off slack check (L-13, L-14)
   * - RV-6
     - The 60 ps setup margin and the 25% slew and load margins apply to every path and net, though they
       come from one path group. Short paths are upsized or moved to SLVT for a loss they never see,
       which counts against the 28% SLVT limit and takes back hold.
     - minor
     - Open. The margins are not derived per path group. The SLVT share is measured by the project's
       own check once every level has final netlists.
     - own SLVT check, run record of global-route against extracted slack by path group
   * - RV-7
     - The route-table and top chains' scan pins stay in the channel between ports 2 and 3, so the route
       table's chains cross to the elbow along the corridor that carries the lookup and feedback buses,
       and the 100 ps functional budget on ``scan_out`` was argued from a crossing of about 300 um.
     - minor
     - Open. The route table's scan pins could move to the bottom edge under the lower-right quarter.
     - scan shift simulation, flat timing of ``scan_in`` and ``scan_out`` in both modes
   * - RV-8
     - The partition clock pins and the ``axi_clk`` chain are matched to the mean at the top's registers,
       and the leaf moves and balancing change that mean. Matched first, the mismatch goes into the port
       budgets.
     - minor
     - None needed in the flow, where the matching follows the moves and the balancing. The plan's
       clock-tree section gives that order.
     - tree stage log of each level


Review of the scan order by clock gate and the dummy-load move
---------------------------------------------------------------

The plan then kept the flip-flops behind each clock gate together on the scan chains and let the
tile move a far leaf driver together with the tree builder's dummy loads. These changes were reviewed
from the requirements and the changed plan only. No case was run for the review. Where a later run
answers a row, the row names it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-9
     - If the shortening reversed single flip-flops, a run from the middle of one gate's unit into the
       next would interleave the two gates and give three shift paths between their subtrees in place
       of one.
     - serious
     - None needed in the stage, which reverses whole units and turns each gate's unit as a whole. The
       plan now says so. No check in the stage or the floorplan check tests that each gate's flip-flops
       are contiguous on the stitched chains.
     - count of shift hold buffers in the port after the tree
   * - RV-10
     - A chain must take a whole unit, so gates with many flip-flops leave the route table's chains at
       90 to 276 flip-flops. A cut inside a unit would add no shift path between subtrees, so the
       spread costs tester time for nothing.
     - minor
     - Open. The cut could fall inside a unit, though never between a synchronizer's two stages.
     - chain lengths in ``scan_chains.txt``
   * - RV-11
     - At the top, chain N runs through chain N of the four ports and of the route table, so a long
       port chain counts four times, and a long route-table chain with the same index adds to it.
     - minor
     - Open. The top's chain lengths are to be recorded with its run.
     - the top's ``scan_chains.txt``
   * - RV-12
     - The plan did not say which unit an ungated flip-flop belongs to. Taken as one unit behind the
       root, all of a clock's ungated flip-flops would fall on one chain.
     - minor
     - Fixed in the plan text. Each ungated flip-flop is a unit of its own, as the stage already did.
     - scan stage log
   * - RV-13
     - A gate with more than 48 registers, or spread over more than 45 um, keeps its multi-level tree.
       Its unit still crosses between leaf buffers, so it gains little from the grouping and gives most
       of the extra scan wire and the uneven chain lengths.
     - minor
     - Open. Only gates whose trees are collapsed could be grouped.
     - scan wire estimate and shift hold buffers in the port, grouped and ungrouped
   * - RV-14
     - Every hop leaves ``QN``, which also drives logic. A hop out of a wide unit can span 100 um, which
       loads a functional net at SS. The port's placed setup went from -52.1 to -58.2 ps with the change.
     - minor
     - Partly fixed. At the top it happened (run L-16): a hop out of a gated unit in the top strip
       went on a 300 um detour at global route and left its path 812 ps late, so the top keeps plain
       curve order. In the partitions a buffer beside the launching flip-flop on long hops would hide
       the load, and it is not done.
     - setup at the port's placement and after routing, top global route (L-16, L-17)
   * - RV-15
     - A moved leaf driver hands its long wire to its parent net, and no slew check or clock-net
       repair runs on the parent after the move. Two such children on opposite sides could give the
       parent 140 um of wire.
     - serious
     - Open, as RV-1. Sign-off's clock slew check on the tile shows it.
     - sign-off clock check of the tile
   * - RV-16
     - If the dummy loads counted as sinks at the old position, the spread would read over 50 um and the
       leaf would be split rather than moved.
     - minor
     - None needed. Dummy loads are left out of the spread and the centroid.
     - tree stage log of the tile


Review of the late port registers at the tile and the port's ECO stage
----------------------------------------------------------------------

The plan then moved the tile's late port registers to on-time leaves, placed and sized the delay
buffers of the early ones by their count, and added an ECO stage on the port's routed database. These
changes were reviewed from the requirements and the changed plan only. No case was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-17
     - The plan said only that the receiving register must be ungated. A gated late register moved to
       an ungated leaf would load on every cycle.
     - serious
     - Fixed in the plan text. The step moves only ungated registers, as the script already did.
     - tile tree stage, sign-off ``rtl`` and ``equiv`` at the tile
   * - RV-18
     - Within 40 um of the left strip the on-time registers sit on a few leaves, and at six to a leaf
       some late row-bus registers find no place and stay late.
     - serious
     - Fixed for L-35. The ECO now feeds a buffer whose latest port register is over 40 ps late from
       an earlier ungated tap. On L-35 no buffer needed it, and sign-off read 41.7 ps of port skew, the
       latest registers being congestion registers behind their gate, not row-bus ones.
     - sign-off port skew at the tile
   * - RV-19
     - A moved register can lie 70 um from its new leaf driver, which gave 156 ps of clock slew at TT
       in run L-14, and six added pins delay the leaf's own registers. The moves are not timed again.
     - minor
     - Open. The stage times the tree again only for the early-register rounds that follow.
     - sign-off clock slew and port skew at the tile
   * - RV-20
     - With fill in every free site, the ECO's new and resized cells could only be legalized over
       fill or by moving kept cells, and diodes need sites too.
     - serious
     - None needed in the script, which takes the fill out first, legalizes only new and resized
       cells, and fills again before routing. The plan now says so.
     - ``check_placement`` in the ECO stage, sign-off placement and DRC of the port
   * - RV-21
     - The ECO repairs on extracted parasitics and then reroutes the changed nets around kept wiring,
       so setup repaired to zero can come back negative.
     - minor
     - Open. The final stage extracts again and the sign-off run judges it, but there is one round.
     - sign-off setup and hold of the port
   * - RV-22
     - A cell swapped to another threshold voltage counted as changed, so a flip-flop's clock net would
       be taken up and routed again after hold was repaired.
     - minor
     - Fixed. A swap that keeps the cell and its place keeps its nets' wires.
     - ECO stage log
   * - RV-23
     - Without ``scan_en`` and ``test_mode`` released, the ECO's hold repair would miss the shift
       paths that sign-off times in the shift mode.
     - minor
     - None needed in the script, which releases them for hold repair. The plan now says so.
     - sign-off hold in the shift mode of the port
   * - RV-24
     - The full router failed to clear the markers with every net free to move, and the ECO routes the
       marked nets around fixed neighbours, so markers can remain.
     - serious
     - Open. The markers left after the ECO are counted in its record.
     - ECO marker file, sign-off routing, DRC and LVS of the port


Review of the tile's M8 bar, scan-enable repair and second balance, and the route table's ECO
-------------------------------------------------------------------------------------------

The plan then barred M8 to the tile's detailed router, released the test controls for the tile's last
slew repair, balanced the tile's port registers again on the global routes, and gave the route table
a setup margin and the ECO stage. These changes were reviewed from the requirements and the changed
plan only. No case was run for the review. Where a finding is answered from the flow scripts, the
answer says so.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-25
     - The cause of the M8 pieces is unknown. A net that needed M8 to pass an M7 strap pair or reach a
       pin would end open or as a marker once M8 is barred, and a routing step after the bar is removed
       could put pieces back.
     - serious
     - Open. The bar stays until the end of the route stage, which holds every detailed-routing step of
       the tile (the tile's ECO stage copies the database). A script count of M8 wires is not written.
     - router markers, sign-off routing (top layer), LVS and DRC of the tile
   * - RV-26
     - The partitions' scan-enable nets are also repaired only at placement, with the test controls held
       at 0 in every later repair, so their slew is never repaired after the tree.
     - serious
     - Open. Both partitions pass sign-off slew today. The partitions' flows were not changed, to keep
       their signed-off results.
     - sign-off electrical of each partition
   * - RV-27
     - The shift mode holds ``scan_en`` at 1, so a slew figure on the scan-enable pins cannot come from a
       mode that holds it, and sign-off may never see that net's slew.
     - minor
     - The plan now names sign-off as the source of the 496 ps figure, as its electrical check reported
       it. Why sign-off times that net was not read.
     - sign-off electrical of the tile
   * - RV-28
     - If the case analysis stays released for the setup repair after the slew repair, shift paths at
       1 GHz join the functional repair.
     - minor
     - Does not hold. The flow sets the case analysis again right after the slew repair.
     - routing stage script of the tile
   * - RV-29
     - The move rule takes any ungated register within 10 ps of the mean, so once the ``axi_clk`` chain
       has matched the bridge's registers, a late ``clk`` port register could move onto an ``axi_clk``
       leaf. A late register with no target nearby stays late.
     - serious
     - The first part does not hold. The flow takes the targets from the ``clk`` registers only. The
       second holds, and the step prints how many registers it moved but not the ones left late.
     - sign-off crossings and port skew of the tile
   * - RV-30
     - Balancing moves the mean of the top's port registers, but the partition clock-pin and ``axi_clk``
       matchings are not repeated, so the levels' means can drift apart by more than 10 ps.
     - serious
     - Partly fixed. The route table, which drifted furthest (48 ps on L-32), is aimed 30 ps early at the
       tree stage. On L-35 the boundary check read 29.0 ps at FF and 38.1 ps at SS, where port 2's
       first scan registers clock late against port 1's, and flat timing passed.
     - own clock check at the partition boundaries, flat timing
   * - RV-31
     - The top might be built on route-table views from before its ECO stage.
     - serious
     - Does not hold. The views are written from the final database, which the final stage reads from
       the ECO stage's output, and the top's stages depend on them.
     - flow dependencies
   * - RV-32
     - The route table's ECO repairs hold last, in rows crowded with hold buffers, and nothing repairs
       setup after it.
     - minor
     - Open. The ECO log's slack after the repair and the sign-off run show the result.
     - ECO log, sign-off slack of the route table

Review of the ready-first fill
------------------------------

A change of the Scheduler section let the buffer fill serve ready VCs first, to raise the workload
rate. A reviewer with only the requirements and the changed plan worked cases through it in a cycle
model. The change was withdrawn after these findings, so the fill is the frozen design's round robin
over the VCs that have flits and room. The rate record is ``runs/workload_rate.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FR-1
     - A VC inside an open packet whose next flit is late is ready with nothing to fetch, takes every
       fill, and keeps the fallback to the other VCs from running.
     - serious
     - Does not hold for the RTL that was tried, which ranked only VCs with flits and room, but the text
       did not say so. Withdrawn with the change.
     - none
   * - FR-2
     - A VC whose registers are empty at a packet boundary is never ready, even with its next head
       decided. With two or more other VCs backlogged, one flit filled and one sent each cycle keep a
       ready VC with room in every cycle, and the VC sent no flit in 2,000 model cycles.
     - serious
     - Holds for the RTL that was tried, and no bench run had that traffic. Change withdrawn. The
       direct path keeps both round robins, and the plan bounds the wait. The ``fairness`` run has
       seven busy VCs and a head arriving into an empty eighth, and every late head met its bound
       on commit 6fccde7.
     - ``fairness``
   * - FR-3
     - A discarded packet never begins on the row bus, so by the text its VC is not ready again and its
       remaining flits are neither fetched nor freed under a backlog.
     - serious
     - The RTL set its mark on every grant of the VC, a discard's included, which no run checked.
       Withdrawn with the change.
     - none
   * - FR-4
     - A framing close sets the tail mark in the buffer slot, but not on a copy already in a flit
       register or landing there, so the last flit could leave without a tail and the closing head follow
       it.
     - minor
     - The scheduler takes the close (``close_valid``, ``close_vc``) and marks its own copy in the
       frozen design. The plan's Framing section now states it.
     - ``framing``
   * - FR-5
     - Ready-first is not work-conserving. A VC with a tail and an undecided head behind it can take the
       fill from a VC whose sendable flit is still in the buffer, and the row bus idles a cycle.
     - minor
     - Holds. It is one of the causes left in the rate record.
     - ``workload`` (``rowbus_idle_ready_cycles``)
   * - FR-6
     - The text did not say whether the record that is landing counts against a VC's room, or whether a
       VC may be filled two cycles running, and one reading loses a flit while another halves one VC's
       rate.
     - minor
     - Withdrawn with the change.
     - none

Review of the port-register balance and the clock-gate swap
-----------------------------------------------------------

The Clock trees section changed the top's port-register balance to sign-off's mean and set of port
registers, with clock-gate moves and moves one level up the tree, and the Routing section added the
port's SLVT clock-gate swap and the top's ECO. A reviewer with only the requirements and the changed
plan looked for cases that break them. The fixes named below were made in the flow and the plan before
the tile was built on them.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CB-1
     - The mean of every register would count the ``axi_clk`` registers, which clock hundreds of ps
       early until their chain is added after the balance.
     - fault
     - Does not hold for the flow, which takes the mean of the ``clk`` registers only. The plan now says
       so.
     - tree stage log
   * - CB-2
     - Moving a large late group lowers the mean, so registers that were 13 to 25 ps late end more than
       25 ps late.
     - weakness
     - The mean is computed again in every round, as the plan now states. The rounds stop at four.
     - sign-off ``clocks``
   * - CB-3
     - A moved register can sit 70 um from its new leaf's driver, which spreads the leaf past the split
       rule's 50 um and raises its clock slew.
     - weakness
     - Open. The leaf's spread and slew with the moved pins are not judged.
     - sign-off ``clocks``
   * - CB-4
     - Registers moved to a leaf that turns late can move back in the next round.
     - weakness
     - Open for leaf moves, whose limit of six a leaf counts within a round. A trial on the port's tree
       database with a 5 ps threshold moved 8 to 10 registers in every later round. Moves up count over
       all rounds.
     - tree stage log
   * - CB-5
     - A gate move sized for its latest register can pull its other port registers more than 50 ps
       ahead of the mean.
     - fault
     - A gate move now stands only if no port register behind the gate then clocks more than the floor
       ahead of the mean (50 ps after the tree, 25 ps later).
     - sign-off ``clocks``
   * - CB-6
     - A leaf driver moved up onto a repeater's input restores the long net that the repeater split, and
       several moves can load one parent net.
     - fault
     - A move up now needs a buffer as the parent net's driver, within 50 um of the pin, and a parent
       net takes at most two such pins over all rounds. Each move up is timed again on the placement
       estimate and undone unless its registers gain 5 ps and the parent's other loads lose at most
       5 ps. The parent net's slew at TT is not judged.
     - sign-off ``clocks``
   * - CB-7
     - A move up that saves more than 55 ps is refused at 25 ps, so a late register with no near leaf
       stays late.
     - fault
     - The floor is 50 ps after the tree, where delay buffers follow, and 25 ps on the global routes and
       in the ECO.
     - tree stage log
   * - CB-8
     - Registers moved in the top's ECO launch earlier into their loads and scan successors, and the
       plan named no hold repair there.
     - fault
     - Does not hold for the flow, whose ECO repairs slew, setup and hold after the level's edits with
       the test controls released. The plan now says so.
     - ECO log, sign-off ``timing``
   * - CB-9
     - Moves on the global routes shift the top's mean after the partition and ``axi_clk`` chains were
       matched to it.
     - weakness
     - Open, and it held. On L-32 the clock check at the partition boundaries read 48.2 ps at FF
       against 30, with the route table late against ports 2 and 3 and the top. With the route table
       aimed 30 ps early (CB-16), L-35 read 29.0 ps at FF and 38.1 ps at SS.
     - ``check-clock-boundary``
   * - CB-10
     - The top's ECO routed with M2 to M7, where the global router takes M7 as blocked over every
       partition, so nets that cross one had no route.
     - fault
     - The ECO's global routes now take in M8 with no capacity, as the route stage's do, and the
       detailed router is then held to M7.
     - ECO log, sign-off ``routing``
   * - CB-11
     - At a 25 ps gain the swap would leave the L-29 enable at about -1.6 ps, and hold repair after the
       swap is not judged against it again.
     - weakness
     - On the tree stage's estimate the swap gained 43 ps and on the routed database 29 ps. After the
       ECO's repair the enable was not among the worst endpoints, and sign-off of L-31 passed setup by
       3.0 ps.
     - final stage log, sign-off ``timing``
   * - CB-12
     - The SLVT gate's clock output is faster, so the link registers clock earlier and the link data
       inputs lose as much setup.
     - weakness
     - Held. The capture setup behind the gate went from -28.8 to -40.9 ps on the routed database, and
       the ECO's repair recovered it. Sign-off of L-31 read 34.7 ps of port skew. A buffer ahead of the
       gate would also have cost the launch paths 3 ps and the link hold 5 ps, so it was not added.
     - sign-off ``timing``, ``clocks``
   * - CB-13
     - The top's registers that drive partition pins are not port registers of the top, so a late one is
       first seen in flat timing.
     - weakness
     - Open. Flat timing reports each partition's boundary slack, and on L-35 every boundary passed,
       the least being +23.4 ps setup on port 3's link credits and +6.9 ps hold on its row-bus outputs.
     - ``flat-timing``
   * - CB-14
     - The first stage of a reset synchronizer is a port register, and a move can part it from the second
       stage's leaf.
     - text fault
     - Open. Hold repair covers the pair, and crossings judges the synchronizer.
     - sign-off ``crossings``
   * - CB-15
     - The plan left the gate move's radius, tolerance and limit and the round counts of each stage
       unstated.
     - text fault
     - The plan now states them: 40 um, 10 ps and six a leaf for every move, four rounds in each stage.
     - none

Review of the top's slew limit, hold pad, late-leaf feed and route-table clock aim
--------------------------------------------------------------------------------

The Clock trees and Routing sections added a 150 ps slew limit for the top's design repairs, a hold
margin on the top registers behind partition outputs, an ECO step that feeds late clock leaves from
earlier taps, and an aim for the route table's clock pin 30 ps before the top's mean. A reviewer with
only the requirements and the changed plan looked for cases that break them. The first version set the
hold margin as a 30 ps hold uncertainty on those registers and kept the chain's 10 ps stopping window.
Rows marked fixed were changed in the flow and the plan before the next build. The others are judged
by that build.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CB-16
     - The route table stood 4.7 ps ahead of the top on L-32, and with the chain's 10 ps window it could
       land 20 ps ahead of a 30 ps aim, which leaves it 33 ps after the top's registers.
     - fault
     - Partly fixed. The chain now stops once the gap to the aim is under half the last step. The first
       step, which drives the pin's load, reads about 40 ps on the estimate, so on L-35 the ports
       stopped 11 to 21 ps before the top's mean, and the route table 4.6 ps before its aim.
     - ``check-clock-boundary``
   * - CB-17
     - The L-32 error was the same at SS and FF, and a ``BUFx4`` step is worth less at FF, so the FF side
       may stay near 30 ps.
     - weakness
     - Held in part. The aim is chosen at SS on the placement estimate. L-35 read 29.0 ps at FF and
       38.1 ps at SS, the route table 31.3 ps before port 3's registers at SS.
     - ``check-clock-boundary``
   * - CB-18
     - An earlier route table costs setup on the request and feedback hops from port 3 and hold on the
       responses into ports 0 and 1.
     - weakness
     - Does not hold. Flat timing of L-35 read at least +347 ps setup on the requests, +335 ps on
       feedback and +76.7 ps hold on the responses at every port.
     - ``flat-timing``
   * - CB-19
     - A hold uncertainty on the capture registers reaches their scan inputs, about 600 shift hops,
       where a 30 ps hold target stalled on L-32.
     - fault
     - Fixed. The ECO now pads only the data pins behind partition outputs with ``BUFx2`` cells, up to
       20 ps of hold where setup has 100 ps to spare. On L-32's routed tile that took seven registers.
     - ECO log, ``flat-timing``
   * - CB-20
     - No margin covers paths that end at partition inputs, including the route table's responses,
       which the new aim launches earlier.
     - weakness
     - Open. Flat timing of L-35 read at least +13.0 ps hold at FF on every partition input group (port
       0's link inputs) and +76.7 ps on the responses.
     - ``flat-timing``
   * - CB-21
     - The row-bus flit bits come from SRAM read data, whose FF figures rest on typical-only Liberty, so
       their hold is an estimate that no margin bounds.
     - weakness
     - Open, and stated with the other SRAM estimates in the integration notes.
     - none
   * - CB-22
     - The ports were closed with a ``BUFx4`` at each input, and 150 ps at a pin still costs their first
       buffer 25 to 35 ps, which port 3's link and lookup inputs may not have in flat timing.
     - weakness
     - Does not hold for L-35. With the worst partition input at 128.7 ps, flat timing read +39.3 ps
       setup on port 3's link inputs (-17.6 ps on L-32) and passed at every site.
     - ``flat-timing``
   * - CB-23
     - The slew round after the last hold repair must fix most partition inputs on paths with no setup
       slack left, in the crowded channels.
     - fault
     - Does not hold for the flow, whose design repairs after placement, after the tree and twice on the
       global routes all keep the 150 ps limit, so the last round starts near it.
     - route stage log
   * - CB-24
     - If the ECO keeps only the kit's limit, a partition input that extraction puts at 250 ps passes.
     - fault
     - Does not hold for the flow, whose ECO reads the same floorplan file and repairs against 150 ps on
       the extracted parasitics. On L-35 the worst partition input read 128.7 ps at SS.
     - ECO log
   * - CB-25
     - The trial left the latest port register at +35 ps against the +10 ps aim.
     - text fault
     - The +35 ps register was a row-bus 3 register that the step does not touch. The fed registers read
       at most +29 ps. The plan now says so.
     - sign-off ``clocks``
   * - CB-26
     - A buffer qualified only when every port register below it was over 40 ps late, and other
       registers below it move earlier unchecked, as do their scan successors.
     - fault
     - Fixed for the first part: the latest port register now qualifies a buffer, with no port register
       allowed more than 25 ps ahead after the move. The other registers' paths, scan hops included,
       go to the ECO's setup and hold repairs that follow.
     - ECO log, sign-off ``timing``
   * - CB-27
     - A tap could be a net that feeds a partition's clock-pin chain or an ``axi_clk`` net.
     - fault
     - Fixed for the chains: a net that feeds one is no tap. The walk starts at the ``clk`` pin, so
       ``axi_clk`` nets are never taps.
     - ECO log
   * - CB-28
     - A cap of 20 router iterations rests on one marker, and the ECO now places more cells.
     - weakness
     - Held on L-35, which ended with two markers at repeaters 0.14 um from port 1's right edge. The ECO
       now keeps its new cells 1.08 um off the partitions' side edges while it legalizes them.
     - sign-off ``routing``

Review of the partition clock aims and the side-edge halo
---------------------------------------------------------

The Clock trees and Floorplan sections then aimed each partition's clock pin at the top's mean plus
an offset per instance, taken from L-38's boundary offsets, kept a chain buffer only where it brings
the mean nearer the aim, and stopped the top's rows 1.08 um from the partitions' side edges. A
reviewer with only the requirements and the changed plan looked for cases that break them. The
first version had no trim after the whole ``BUFx4`` steps and aimed port 3 at -19 ps.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AR-1
     - Port 3 landed 11 ps short of the top's mean behind one ``BUFx4``, and a chain only adds delay,
       so an aim of -19 ps cannot be reached and the route table stays 31 ps or more before port 3.
     - fault
     - Fixed. The stage now tries one more buffer and sizes the two buffers nearest the pin
       (``BUFx4`` to ``BUFx12f`` at the pin, ``BUFx2`` to ``BUFx8`` ahead), and port 3 is aimed at
       -11 ps, its L-38 landing. On L-41 every partition landed within 1.1 ps of its aim.
     - tree stage log
   * - AR-2
     - Two chains each 5 ps off in opposite directions take a 22.9 ps crossing past 30 ps.
     - fault
     - Fixed in part. The trim lands within 1.1 ps on the estimate. On L-41 the boundary check read
       34.9 ps at SS and 27.6 ps at FF. The misses are the ports' scan-hop registers, 13 to 20 ps late
       inside their ports, and the route table is within 15.1 ps of every neighbour.
     - ``check-clock-boundary``
   * - AR-3
     - The step values were given without a run, and each shift was counted in full at FF although
       the chains are sized at SS.
     - weakness
     - Fixed. The steps were measured on L-38's tree database (about 60 ps for the pin's driver, 26 ps
       for a further ``BUFx4``, 8 to 45 ps for the sized pairs), and the aims count each shift at 0.6
       of its size at FF.
     - tree stage log
   * - AR-4
     - The aims are not in the port budgets, so port 3's link inputs, which the aim clocks 19 ps early,
       lose that much of a budget that was already spent in full.
     - fault
     - Held in part. Port 3 is aimed at -11 ps, where it landed on L-35 and L-38. Flat timing of L-41
       read +14.1 ps setup on port 3's link inputs (+39.3 ps on L-38) and at least +11.4 ps hold on
       every interface, so the aims cost margin but no miss.
     - ``flat-timing``
   * - AR-5
     - A port register 35 ps ahead of its partition's mean passes the port's skew check, yet is 54 ps
       ahead of the tile's mean behind a -19 ps aim.
     - weakness
     - Open. The partitions' registers are judged at their own level and by flat timing, not by the
       tile's port skew check, which sees only the top's registers.
     - ``flat-timing``
   * - AR-6
     - The change doubled the rows' distance from the top and bottom edges from 0.54 to 1.08 um.
     - text fault
     - Does not hold. The rows already stopped 1.08 um from those edges, and the plan's 0.54 um
       belongs to the lower grid. The text now says so.
     - none
   * - AR-7
     - The landings were not given, and the outline's area was stated twice with different figures.
     - text fault
     - Fixed. The landings are in a table, and the outline is 95,325 um2 as the floorplan log of L-38
       gives it.
     - none

Review of the scheduler's direct path
-------------------------------------

The Scheduler section then let a flit whose VC has nothing listed and a free back register go from
the link input register straight into the scheduler's flit registers, so that the fetch serves only
VCs with a backlog. A reviewer with only the requirements and the changed plan worked cycle models of
the text. Its traces rest on readings that the text left open, and the RTL was read against each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - With the fetch's request registered a cycle ahead of the move, two registers overflow behind a
       front that cannot leave, or, with a fetch in flight counted as a full place, one VC alone runs
       at two flits in three cycles.
     - text fault
     - Does not hold for the RTL, whose request set is registered from the next state of the lists and
       registers and whose chosen record enters the registers in the cycle it is chosen. The text now
       says so.
     - ``workload`` (one VC at 128.000 Gb/s), ``burst``
   * - SR-2
     - A link flit can go the direct path while the VC's last listed flit is still on its way, and take
       the front ahead of it.
     - text fault
     - Does not hold for the RTL, where the last listed flit counts as listed until the end of the
       cycle it is fetched in, so the link flit is appended. The text now says so.
     - bench scoreboard, every run
   * - SR-3
     - A decision or close for a head that is being fetched would miss it.
     - text fault
     - Does not hold for the RTL, whose decided and tail marks are kept by slot and reach the record
       being fetched as well as the registers. The text now says so.
     - ``framing``, ``workload``
   * - SR-4
     - With VCs whose fronts cannot leave taking the fetch in turn, a VC left empty waits while its next
       flit could leave, and the row bus idles.
     - minor
     - Holds, and the text now states it. ``workload`` counts no such cycle, but the ``fairness`` run,
       with seven backlogged VCs, counts 485 over the four ports (481 on the frozen design). A fetch
       that ranks VCs by readiness was withdrawn once (FR-2). Open.
     - ``fairness`` (``fairness_idle_ready_cycles``)
   * - SR-5
     - The fetch bound is one cycle short if the move comes a cycle after the choice.
     - text fault
     - Does not hold for the RTL, as SR-1. The bullet now says when the flit can be granted.
     - none
   * - SR-6
     - "A flit holds its slot until it leaves" and "a head slot until its tail leaves" read as two
       releases of a one-flit packet's slot.
     - text fault
     - Fixed in the text. The RTL frees a head's slot once, when the tail leaves.
     - ``core_reset``
   * - SR-7
     - The sizes predate the change.
     - minor
     - Synthesis of the port gave 6,321.5 um2 and 7,797 flip-flops against 6,287.3 um2 and 7,797 before,
       so the outline stands.
     - synthesis

Review of the clock aims from L-41
----------------------------------

The Clock trees section then moved the partition clock aims by the shifts that bring L-41's measured
boundary offsets to 21.0 ps. A reviewer with only the requirements, the changed plan, L-41's clock
check tables and the script that chose the shifts recomputed the offsets and looked for cases that
break them. The tile was already building on these aims, so the rows are judged by that build.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CA-1
     - The method predicted 23.7 ps for L-41, which measured 34.8 ps. The same 11.1 ps miss on the new
       prediction gives 32.1 ps, and the script's own 90th percentile at 8 ps of landing error is
       29.9 ps. The route table against port 3 moved 28 ps against its prediction from L-38 to L-41.
     - fault
     - Holds. L-47 read 31.7 ps at SS, the route table before port 3. Ports 0 to 2 and the route table
       moved within 1.5 ps of their shifts, but port 3's boundary mean came out 24.0 ps later than on
       L-41 for a 7 ps shift, so the estimate-to-routed correction of port 3's chain changed by 17 ps.
       Open.
     - ``check-clock-boundary``
   * - CA-2
     - The four ports share one netlist, so a rebuilt port moves all its scan-in registers at once. A
       common move of 13.2 ps at SS, or 12.1 ps at FF, takes a hop offset past 30 ps, and 6.3 ps does
       with L-41's 6.9 ps pair miss added. The independent error in the script cannot show this.
     - fault
     - Open. The sum of about 33 ps over a hop's two directions comes from the port's tree, where the
       scan-in registers clock 19.7 ps and the scan-out registers about 13 ps after the boundary mean.
       Balancing those 16 registers to the mean inside the port, or ending the chains on registers
       that clock early, would remove most of it. On L-47 the rebuilt port moved the other way: the
       three hop sums fell from about 33 to 22.7 to 23.2 ps, and the worst hop offset was 25.1 ps.
       A probe on L-39's port found that the boundary mean is pulled early by 120 lookup response
       registers behind one clock gate, and that chain ends picked after the tree among registers
       within 3 ps of the mean would bring the sums near zero, at the cost of hold repair on the new
       scan-in hops. Not built.
     - ``check-clock-boundary``
   * - CA-3
     - The 21.0 ps is the FF figure of the route table against the top's registers, which does not
       scale with the tree (-27.6 ps at FF against -21.8 ps at SS), and the plan gave only SS.
     - text fault
     - Fixed in the text, which gives both corners and names the binding pair.
     - ``check-clock-boundary``
   * - CA-4
     - The shifts were added to L-41's aims, not to its landings as the text said, and port 3 was kept
       from moving earlier without a reason. Recomputed on the landings the worst is 21.2 ps at FF.
     - text fault
     - Fixed in the text, which now says that the aims move and why port 3 was bounded. Without the
       bound the worst would be 19.8 ps.
     - none

Review of the L-47 aims, the constraint reading and the ECO marker passes
-------------------------------------------------------------------------

After L-47 the Clock trees section moved the aims again, the Timing method section had every stage that
times the built tree read the SDC again once the parasitics are in, and the Routing section added
marker passes to the ECO. A reviewer with only the requirements, the changed plan and the diffs of
the plan and flow looked for cases that break the three changes. The build at commit f7802ee (runs
L-48 to L-50) has the first form of the marker passes, which kept every pass. Rows CA-11 to CA-14 were
fixed after it started.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CA-5
     - Port 3 takes the largest shift (-18 ps) from the model that missed it by 17 ps on L-47. The
       same miss again puts the route table 36.7 ps before port 3.
     - fault
     - Open. Port 3's chain moved 14 ps from the estimate to extraction on L-47 and 35 ps on L-41,
       where the other chains moved alike on both builds. The chain hangs on the same leaf buffer
       about 140 um from its split buffer in both, and that wire and buffer took 102 ps at SS on
       L-47. Holding the top's clock routes to the layers of the estimate, or aiming from an extracted
       correction, would address the cause. Neither is built. On L-50 port 3 came out like the other
       ports (31 to 37 ps), and port 3 clocked 15.9 ps after the route table. The route table's aim
       was too early for any chain, so its pin hung on a tree net with no buffer, came out 78 ps
       earlier than the estimate, and clocked 45.5 ps before port 0 at SS. On L-55, with a buffer at
       every pin and the aims from L-50, the check passed at 27.0 ps at SS and 12.6 ps at FF. The
       margin stays open under CA-15.
     - ``check-clock-boundary``
   * - CA-6
     - The shift moves every port 3 interface, and the plan quoted only two. The link credit output
       still needs about 10.5 ps after the shift, and the lookup responses lose 12 ps.
     - text fault
     - Fixed in the text, which gives both. On L-47's flat timing the smallest port 3 setup slacks
       were 57.9 ps on the link inputs and 157.8 ps on the lookup responses.
     - ``check-flat-timing``
   * - CA-7
     - The tree stage picks the reference register before its balancing moves and chain buffers, and
       the ECO before its register moves, so the mean can move after the pick.
     - fault
     - Open. A second read would replace delays that carry a reference pin, which the sign-off helper
       warns can crash OpenSTA. The ECO moved no register on L-47, and the final stage and sign-off
       pick again on the final database.
     - none
   * - CA-8
     - Reading the SDC again after the floorplan file would undo any setting that both make.
     - none
     - Holds for these files. The SDCs set no slew limit, reading again clears no exception, and the
       floorplan files do not read ``::clock_tree_built``.
     - none
   * - CA-9
     - An SDC delay given with ``-add_delay`` would stay beside the one with the reference pin.
     - none
     - Holds. No SDC uses ``-add_delay``, and L-47's final database read in the new order gave
       sign-off's -28.5 ps on ``lnk3_cr_shared``, where a leftover ideal-clock delay would have read
       about 580 ps worse.
     - none
   * - CA-10
     - The pick relies on the clocks being propagated when the SDC is read.
     - none
     - Holds. The SDCs propagate the clocks once the tree is built, and the helper does so itself
       ahead of measuring. The chosen register is not printed.
     - none
   * - CA-11
     - A pass that leaves more markers overwrote the better result.
     - fault
     - Fixed. A pass writes under names of its own and replaces the result only with fewer markers.
     - none
   * - CA-12
     - A pass that stops after the marker report is written leaves a new report beside the old
       database, and a pass that meets DRT-1231 is not retried.
     - fault
     - Fixed for the files. A stopped pass is dropped whole. DRT-1231 in a pass still ends the passes.
     - none
   * - CA-13
     - Markers between an obstruction and a power net name no signal net, and the log then read
       zero nets while markers remained.
     - fault
     - Partly fixed. The passes count markers and say when none names a signal net. Taking up the
       signal nets inside such a marker's box is not built.
     - none
   * - CA-14
     - A bus name might match no net without a word, and a long list in one environment variable can
       exceed the system's limit.
     - fault
     - Fixed. The router session tries the name with and without escapes and stops when neither
       matches, and the passes hand the names over in a file.
     - none


Review of the partition pin buffers, the L-50 aims and the link gate delay
--------------------------------------------------------------------------

After L-50 and L-52 the Clock trees section gave every partition pin a buffer of its own, tapped
higher in the tree while it lands after its aim, moved the aims by the shifts that
``flow/scripts/clock_aims.py`` finds on L-50's clock check, and had the port's ECO delay the clock of
a gate whose enable still misses after the SLVT swap. A reviewer with only the requirements, the
changed plan and the diffs of the plan and flow looked for cases that break the three changes. The
build at commit 40aeac0 (runs L-53 to L-55) has the changes as reviewed. The flat figures quoted in
the fixes come from L-50's flat timing at commit f7802ee.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CA-15
     - The model has read low on every build (23.7 ps against 34.8 on L-41, 22.1 against 45.5 on
       L-50), so 29.0 ps against the check's 30 ps leaves less than the scatter. The change also
       rebuilds the route table's clock path, so L-50's correction no longer fits it.
     - fault
     - Fixed. The ECO trims each chain on the extracted parasitics, so no correction of the estimate
       is fitted, and L-79 read 12.0 ps at SS and 17.0 ps at FF.
     - ``check-clock-boundary``
   * - CA-16
     - Ports 0 to 2 clocking 27, 22 and 10 ps earlier take that much from the link enable's setup in
       flat timing, which the partition closes only to its 10 ps margin.
     - none
     - Holds by L-50's flat timing, where the link inputs of ports 0 to 2 had 162.4, 116.1 and
       59.4 ps of setup at SS at the instance boundary. The tile's link budget is looser than the
       port's.
     - ``check-flat-timing``
   * - CA-17
     - The gate buffer takes hold from the 140 link registers (13.5 ps at FF on L-52) and from the
       enable pin.
     - none
     - Holds. The ECO's hold repair follows the edit at the port's 14 ps margin and buffers the
       registers' own input branches, whose setup at SS was 55 ps. The enable's hold has the 186 ps
       by which the gate clocks ahead of the reference register. In L-50's flat timing port 0's link
       hold at FF was 3.7 ps, and its 30 ps earlier aim gives about 18 ps back at FF.
     - ``check-flat-timing``
   * - CA-18
     - The tap loop has none of the leaf moves' guards (distance, pins per net, an undo rule), and a
       tap adds wire to an upper net whose other loads include chains already trimmed, which are not
       timed again.
     - fault
     - Open. On L-50's database the route table tapped one level up (net ``net10129``) and landed
       0.2 ps from its aim, and port 3 tapped one level and landed 0.3 ps from it. A final report of
       every landing after the last chain is not built.
     - none
   * - CA-19
     - With the removal rule, a mandatory first buffer that lands late could be taken out again, and
       the sizing step could resize a shared tree buffer ahead of a one-buffer chain.
     - none
     - Holds in the code. The removal applies from the second buffer on, and the sizing takes only
       buffers named after the partition's chain. The plan's sentence on keeping buffers was
       corrected.
     - none
   * - CA-20
     - The ECO buffer sits on the routed leaf clock net, whose wires are taken up with all its other
       loads, and is chosen on estimated parasitics for the two changed nets.
     - fault
     - Open. The net keeps its non-default rule in the database, and sign-off reads the result. A
       tree-stage edit would avoid the reroute but would be judged on the placement estimate, which
       was 24 ps off on this enable (L-29).
     - ``signoff slack``
   * - CA-21
     - The link registers launch later by the buffer's delay, which their outgoing paths lose.
     - none
     - Holds. The ECO's setup repair to its 10 ps margin runs after the edit and times those paths
       with the buffer in place.
     - ``signoff slack``
   * - CA-22
     - Earlier ports take hold from their lookup requests into the route table and setup from its
       responses.
     - none
     - Holds by L-50's flat timing, where the lookup requests had at least 46.0 ps of hold at FF and
       the responses at least 106.1 ps of setup at SS, against shifts of at most 27 ps at SS.
     - ``check-flat-timing``
   * - CA-23
     - The buffer list is not in delay order, and when none clears the margin the slowest is kept
       with only a message.
     - none
     - Holds for the order, which runs from the SLVT ``BUFx2`` (fastest) to LVT and ``BUFx3``, so
       the first that clears is the least delay that does. A gate that no cell mends keeps the last
       and is printed, and sign-off judges it.
     - ``signoff slack``
   * - CA-24
     - The plan said the pin moves while the aim lies less than 45 ps after its arrival, where the
       code moves the buffer's input while the buffered landing is after the aim, and a code comment
       said the tree nets keep their load.
     - text fault
     - Fixed in the plan and in the next change of the flow's comment.
     - none
   * - CA-25
     - Scan shift through the delayed gate, which ``scan_en`` holds open.
     - none
     - Holds. The link registers stay one scan unit, the hop into it loses the buffer's FF delay,
       and the ECO repairs hold with the test controls released.
     - ``scan-shift``

Review of the M7 strip at the partitions' side edges
----------------------------------------------------

After L-55 the Routing section had the top's ECO block M7 in a strip at each partition's side edges.
A reviewer with only the requirements, the changed plan and the diff looked for cases that break the
change. No clean build has the strip yet. The trial pair L-57 and L-58 ran the same ECO on a copy of
L-50's routed tile, with and without the strip.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ES-1
     - Route-stage M7 wires and VIA67 in the strip that the ECO does not take up now overlap a
       blockage.
     - fault
     - Open. L-57 left no marker, so the router either found none or rerouted them, and the count
       was not printed. Building the strip in the route stage ahead of pin access would remove the
       case.
     - ``signoff routing``
   * - ES-2
     - The same via hazard exists at the ports' top and bottom edges, where M7 must cross, and the
       control run also left M4 end-of-line and M5 short markers at the right edges.
     - fault
     - Open. L-57 left no marker of any type on the tile, but a V6 blockage band around all four
       edges, which would take no M7 track, was not tried.
     - ``signoff routing``
   * - ES-3
     - L-50's own ECO left 3 markers, and the control L-58 left 16 on the same database, so one pair
       does not isolate the strip.
     - fault
     - Partly answered. The ECO changed between L-50 and L-58 (freed test controls, marker passes)
       and made other edits (219 cells), so the pair compares the current ECO with and without the
       strip. The pair was not repeated on L-55's tile.
     - none
   * - ES-4
     - The trial reports markers only, where the strip takes M7 tracks from the lookup responses'
       channel.
     - text fault
     - Open. L-57 and L-58 were not timed after their ECO route, and no wire length or slew at the
       lookup pins was compared.
     - none
   * - ES-5
     - A VIA67 onto an M6 pin shape within 0.3 um of a side edge is now barred, and a pin could lose
       its only access point.
     - fault
     - Open. No DRT-1231 stop was seen in L-57. A check of access points after the strip is not
       built.
     - none
   * - ES-6
     - The blockages stay in the final database and the tile's DEF.
     - text fault
     - Open. They are routing blockages with no shapes, so the GDS is not changed. Deleting them
       after the last marker pass is not built.
     - none
   * - ES-7
     - The loop prints nothing, so a name list that matched no partition would make no strip
       without a word.
     - fault
     - Fixed after L-57. The ECO prints the count of strips (ten on the tile) and stops when it
       makes none.
     - none
   * - ES-8
     - The plan does not derive 0.3 um and 0.1 um from the via's enclosure and the spacing rules.
     - text fault
     - Open. The bounds were set from the markers' positions (0.18 um inside the edge) with some
       room, not from the rules.
     - none

Review of the reset, AXI reset and shared-return changes
---------------------------------------------------------

The plan then held each port quiet through its reset stages, cleared the AXI front end from the pin
and the synchronizer together, and gave shared returns a waiting count for each VC. A reviewer with
only the requirements, the changed specification and its diff looked for cases that break the change.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RS-1
     - ``axi_rst_n`` falls inside the setup window of an ``axi_clk`` edge and rises a period later.
       Some front-end registers clear at that edge and some do not, and the synchronizer's first
       stage can miss the pulse, so no full reset follows.
     - fault
     - Fixed in the plan: the pin must stay low for two ``axi_clk`` periods, so that one edge samples
       it low everywhere, and its rise is masked by the synchronizer. Clearing the front end from the
       synchronizer alone was rejected, because the front end then runs two edges into the reset,
       completes an access that the master withdrew and raises its response after a short pulse.
     - ``axi_reset``
   * - RS-2
     - ``rst_n`` low for less than a period: the tile's synchronizer and a partner's can disagree, so
       one side keeps credits that the other forgets.
     - fault
     - Fixed in the plan and the integration notes: ``rst_n`` must stay low for two ``clk`` periods,
       so that every synchronizer on it samples it low.
     - none, a rule of the switch
   * - RS-3
     - The order among the pending return counters is not stated, so a fixed priority could starve a
       VC's last private credit.
     - text fault
     - Fixed in the plan. The RTL picks round robin over the eight private counters and the shared
       pool, and round robin among the shared VCs, so a private return waits at most 8 others and a
       shared one at most 71.
     - ``burst``
   * - RS-4
     - The text does not say whether the initial credits are granted once a reset or on every rise
       of ``PORT_CTRL.enable``.
     - text fault
     - Fixed in the plan: they are the reset value of the waiting counts, granted once after each
       core reset, and the enable only gates returns.
     - ``core_reset``
   * - RS-5
     - With hop stages, a feedback record from before a reset could reach the route table after it.
     - none
     - Holds. The feedback path has no hop stage, and both partitions clear at the same edge.
     - none
   * - RS-6
     - The AND on ``lnkP_cr_valid`` and ``lnkP_cr_shared`` adds a gate to an output that missed by
       28.5 ps in an earlier sign-off (L-47).
     - fault
     - Judged by sign-off on L-62, which times the tile outputs with the gate in place.
     - ``signoff slack``
   * - RS-7
     - A credit in a pipeline stage outside the tile when the reset falls reaches the partner after it
       leaves its reset.
     - text fault
     - Fixed in the plan and the integration notes: such stages must be reset with ``rst_n``. The
       bench's credit loop outside the tile is cleared with its partner model.
     - ``short_reset``, ``core_reset``
   * - RS-8
     - The text said the port clears two edges after the synchronizer's output falls, where it clears
       at the third. The top's copy of the port's reset register matches its depth only by
       construction, and nothing catches a stage added inside the port.
     - text fault
     - The count is fixed in the plan. The depth is open, with no assertion tying the copy to the
       port's register.
     - ``short_reset``, ``core_reset``
   * - RS-9
     - A core reset clears the bridge's busy flag while a partition still acknowledges the access.
     - none
     - Holds. The core side takes an acknowledge only while busy, and the next access carries the
       other tag.
     - ``core_reset``
   * - RS-10
     - The safe procedure for ``HASH_SEED``, ``FLOWLET_TIMEOUT`` and ``FLOWLET_PRESCALE`` counts on a
       drained port, but credits that the partner holds survive a cleared enable and no register
       shows them.
     - text fault
     - Open. Draining means that the partner has stopped sending, which the tile cannot see.
     - none
   * - RS-11
     - "While it is asserted" reads from the pin, but the tile sees the reset two edges later, and
       ``lnkP_cr_vc`` is not held.
     - text fault
     - Partly fixed: the plan now counts from the synchronizer's output and the first edge that
       samples the pin high. The VC field is a don't-care while the valid is low.
     - none
   * - RS-12
     - The round-trip check and the hop registers are not defined in the specification.
     - text fault
     - Open.
     - none
   * - RS-13
     - Whether a feedback head dropped without a credit sends its record or returns a credit is not
       stated.
     - text fault
     - Open.
     - none
   * - RS-14
     - What the partner does with ``lnkP_cr_vc`` on a shared return is not stated.
     - text fault
     - Open. The interface returns the VC, and the partner's use of it is outside the tile.
     - none
   * - RS-15
     - The LFSR's reset value and a seed of 0 are not given.
     - none
     - Holds. The interface document gives that 0 loads 1.
     - ``select``
   * - RS-16
     - A register with a synchronous reset behind a clock gate clears only if the gate opens.
     - none
     - Holds. The row-bus stage's valid, marks, VC and destination and the hop valids run on the
       free clock, and only data registers without reset are gated.
     - none
   * - RS-17
     - The age test's offset of 3 cycles is not derived from the new time references.
     - text fault
     - Open.
     - ``flowlet``

Review of the L-73 clock aims
-----------------------------

L-73 failed the clock boundary check, and the plan moved the partitions' clock aims by the shifts
that the aim model found on that check. A reviewer with only the requirements, the changed plan and
its diff worked cases through the new aims with L-73's boundary slack.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AIM-1
     - The model's offsets recomputed from L-73's quoted pairs at SS: the route table against port 3
       9.4 ps, against the top 10.4 ps, port 0 against port 3 3 ps.
     - none
     - Holds as far as the quoted pairs reach. The FF pairs were not recomputed.
     - ``check-clock-boundary``
   * - AIM-2
     - The model has missed by more than its margin before: 18.0 ps predicted and 31.7 ps read on
       L-47, 22.1 and 45.5 ps on L-50, and the same aims read 27.1 ps on L-62 and 61.4 ps on L-73.
       L-50's miss added to 13.0 ps gives 36.4 ps.
     - fault
     - Fixed. The ECO trims each chain to its aim on the extracted parasitics, and the aims are set
       on the extraction (review rows TRIM-1 to TRIM-12). The model put the aims' worst pair at
       13.4 ps, and L-79 read 12.0 ps at SS and 17.0 ps at FF.
     - ``check-clock-boundary``
   * - AIM-3
     - Port 0's link inputs lose about 22 ps of hold at FF, from 15.8 ps to about -6 ps.
     - fault
     - The plan now gives the SS loss too. At SS they had 52.2 ps, so about 16 ps remain. At FF the
       tile's hold repairs after the tree, at global route and in the ECO pad them to the tile's
       10 ps margin through the port's timing view.
     - ``check-flat-timing``
   * - AIM-4
     - Port 0's scan inputs fall from 17.0 to about -5 ps of hold at FF, and port 1's link inputs
       keep about 8 ps there, under the tile's 10 ps margin.
     - minor
     - The plan now names port 1. Both are padded by the same repairs.
     - ``check-flat-timing``
   * - AIM-5
     - The route table's register bus had 53.9 ps of setup at SS. A path leaving the route table
       keeps about 3 ps after the 51 ps shift. The 65.1 ps scan hop between port 3 and the route
       table is named without its direction.
     - fault
     - The plan now gives the register bus's loss. The tile's setup repairs see the route table's
       later clock through its view. The scan hop runs from port 3 into the route table, because
       the chains pass the ports first, so it gains.
     - ``check-flat-timing``
   * - AIM-6
     - Lookup requests and feedback into the route table, responses and credits back to the ports,
       the link credit outputs, port 3's link inputs and the row-bus and crossbar credit interfaces
       after the shifts.
     - none
     - Hold. Each keeps at least 58.8 ps of hold or 65.5 ps of setup, and the row-bus interfaces
       only gain hold.
     - ``check-flat-timing``
   * - AIM-7
     - A partition moving as a whole, and the FF scale of 0.6.
     - none
     - Hold. Each partition has one clock pin, and a scale of 0.5 or 0.7 moves the route table's FF
       offset by about 5 ps.
     - ``check-clock-boundary``

Review of the L-74 clock aims
-----------------------------

L-74 read 29.9 ps at SS and 41.0 ps at FF on its route stage, and the plan moved the aims again, by
measured gains. A reviewer with only the requirements, the changed plan and its diff worked cases
through the new aims with L-74's check and L-73's boundary slack.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AIM-8
     - The shifts applied to L-74's check with port gains of 1.1 at SS and 0.7 at FF: 19.6 and
       20.2 ps at SS and 20.1 and 8.4 ps at FF, for route-table gains of 1.0 and 1.6.
     - none
     - Holds on the model.
     - ``check-clock-boundary``
   * - AIM-9
     - The plan said that the route table is aimed 27 ps later than on L-73, but it moved 82.0 ps at
       SS on L-74, so it lands 44 to 58 ps later, and its register bus keeps -4.1 to +10.3 ps of
       setup at SS on a path that leaves it.
     - fault
     - Fixed in the plan text. The tile's setup repairs see the path through the route table's view,
       and sign-off and flat timing judge it.
     - ``check-flat-timing``
   * - AIM-10
     - Port 0's link and scan inputs fall to between about +2 and -9 ps of hold at FF.
     - minor
     - The tile's hold repairs pad them. The link inputs have about 121 ps of setup to give.
     - ``check-flat-timing``
   * - AIM-11
     - Port 1's link inputs, port 2's link and register inputs, lookups, feedback, credits and scan
       hops after the shifts.
     - none
     - Hold, with at least 6 ps of hold at FF on port 1's link inputs and at least 52 ps elsewhere.
     - ``check-flat-timing``
   * - AIM-12
     - Port 3 moved 6 to 10 ps against the route table for a 1 ps shift from L-73 to L-74. A 10 ps
       miss the other way takes the binding pair at SS to 29.6 ps.
     - fault
     - Fixed by the ECO's trim, which lands each partition on the extraction whatever its gain from
       the estimate. On L-79 every partition landed within 0.8 ps of its aim.
     - ``check-clock-boundary``
   * - AIM-13
     - The route table's gain of 1.6 came from its chain changing tree net. The new aim lies between
       L-73's, where the chain moved up three nets, and L-74's, where it stayed. If it moves up again
       and takes back L-74's extra 31 ps, the worst pair reads 37.0 ps.
     - fault
     - Fixed by the ECO's trim. On L-78 the route table's chain moved up two nets and landed 0.3 ps
       from its aim on the route stage's extraction, so the trim kept it.
     - ``check-clock-boundary``
   * - AIM-14
     - The plan gave the route table 27 to 41 ps after the ports at FF, but port 0's pair reads
       21.9 ps.
     - minor
     - Fixed in the plan text.
     - none
   * - AIM-15
     - The budget file holds L-73's boundary slack, which the new aims move by up to 58 ps.
     - minor
     - The slack is data that no constraint reads, and it is written again from the flat timing of
       the tile that signs off on these aims.
     - ``check-flat-timing``

Review of the ECO clock trim
----------------------------

The tile's ECO now trims each partition's clock chain to its aim on the route stage's extracted
parasitics, and the aims are set on the extraction. A reviewer with only the requirements, the changed
plan and the trim's code worked cases through it, with cell delays from the kit's Liberty files and
OpenSTA's handling of parasitics read in its source. The fixes were tried on L-75's routed database.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - TRIM-1
     - The trim never sized the chain's first buffer, so a chain that lands late could not come
       earlier than that buffer alone (a lone ``BUFx4`` at the pin, 17 ps late, stays so).
     - fault
     - Fixed. When no build lands within 3 ps, the first buffer is sized ``BUFx6f`` to ``BUFx12f``
       as well. With the route table aimed 12 ps before what its chain allowed, it landed within
       0.1 ps. The tree stage does not leave delay for the trim to remove.
     - ``check-clock-boundary``
   * - TRIM-2
     - The first buffer's output net kept its extracted parasitics in every build, and a load joined
       to it is left out of them, so a build that hangs the pin on the first buffer reads about 30 ps
       early.
     - fault
     - Fixed. Every build gives the first buffer a new output net. On L-75 the trim's choices did
       not change.
     - ``check-clock-boundary``
   * - TRIM-3
     - One bias for the whole chain was added to builds with more or fewer nets, and a chain of one
       buffer got none. Legalizing the new cells can add a few microns of wire.
     - minor
     - Fixed in part. The bias is taken a net (0.5 to 0.6 ps on L-75) and counted by each build's
       nets. The legalized wire is not timed before routing.
     - ``check-clock-boundary``
   * - TRIM-4
     - The ECO's later clock moves change the top's mean after the trim, and the port-register
       balancing may take a net that feeds a chain as a leaf.
     - minor
     - Open. The balancing lives in the floorplan file, which every tile stage reads. The boundary
       check on the signed-off tile judges the landings.
     - ``check-clock-boundary``
   * - TRIM-5
     - The trim lands means over all registers, but the check compares boundary registers with the
       registers across each boundary. The aims fit that relation once, on L-75's route stage.
     - fault
     - Open. Trimming to the check's own figure needs each partition's boundary-register means in its
       abstract, which is not built. A rebuild with another placement needs the aims set again from
       its check.
     - ``check-clock-boundary``
   * - TRIM-6
     - The stage went on whatever the trim's gap, and nothing reads the landing after the ECO's route.
     - fault
     - Fixed in part. A trim that leaves a partition more than 10 ps off its aim stops the stage, as it
       did on L-75's database with the route table aimed at -80 ps (22.9 ps off). The landing after
       routing is read only by the boundary check.
     - ``check-clock-boundary``
   * - TRIM-7
     - The partition's mean was measured behind a ``BUFx4``, and a ``BUFx16f`` at the pin clocks it
       about 6 ps earlier than the trim's sum says.
     - minor
     - Fixed in part. The pin's driver is ``BUFx6f`` to ``BUFx12f``, the sizes of the chains whose
       landings set the aims.
     - ``check-clock-boundary``
   * - TRIM-8
     - FF is not trimmed, and the wire part of an SS error stays at FF (about 5 ps for a 24 ps error
       that is half wire).
     - minor
     - Open. L-75 read 9.5 ps at FF against 30 ps.
     - ``check-clock-boundary``
   * - TRIM-9
     - A routed chain of more than four buffers after the first could not be built again.
     - minor
     - Fixed. Lengths run to the routed chain's length where it is longer.
     - none
   * - TRIM-10
     - The plan's scan-hop sums did not follow from its per-port figures.
     - minor
     - Fixed in the plan and the floorplan file, from L-75's check (19.9 to 20.5 ps a hop at SS,
       8.2 to 8.4 ps at FF).
     - none
   * - TRIM-11
     - With one new buffer, the buffer ahead of the pin's driver is the first buffer, which the trim
       does not size, and the cell lists hold LVT names only.
     - minor
     - Fixed in the plan text. The tree stage builds its chains from LVT cells.
     - none
   * - TRIM-12
     - The plan mixed L-75's figures into the rule, without the draw model.
     - minor
     - Fixed. The plan gives the aims, the rule with its draws and FF ratio, and the run record
       gives L-75's landings and shifts.
     - none
