Route-table partition to GDS (L-01, L-02)
=========================================

The route-table partition went through the whole flow twice, with ``make gds-ipt_rtab
abstract-ipt_rtab ABSTRACT_STAGE=6_final THREADS=4 ROUTE_THREADS=8``, and each time through a whole
``signoff run signoff/ipt_rtab.toml``. Detailed routing ended with no violation in both runs (in
L-02 after seven iterations, from 3,535 markers), and the deck found nothing beyond the markers that
stock blocks also show (16,435 in 12 rules in L-01, not judged).

L-01 (commit bb9b69a)
---------------------

Setup and hold passed (+20.8 ps at SS, +5.4 ps at FF), as did DRC, LVS, IR drop (0.22%) and the
clock checks. Four checks failed:

::

   FAIL  electrical   slew/func/SS: 19 pins over; worst _5020_/A2 0.3266 ns (at most 0.32)
   FAIL  gatesim      synth/test=workload: ipt_port_buf.sv:292: Assertion failed in ipt_tb.dut.u_port0.u_buf
   FAIL  mutants      control: 60 % (at least 70), 12 of 20 caught
   ERROR record       runs/signoff.csv has no row for ipt_rtab

The slews come from global-route estimates that fall short of extraction, so repair after global
routing now keeps 10% margins on slew and load. The gate-level runs start every flip-flop at random
or at one, and the buffer's assertion fired in the cycles before the port's reset arrived, so every
RTL assertion now waits for a reset it has seen. The route-table mutants that survived pointed at
stimulus that the bench lacked (distinct feedback records on all channels at once, commits and
read-backs that meet them), which the ``rtab`` run now has.

L-02 (commit 25c23b6)
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - L-01
     - L-02
   * - Setup slack at SS (ps)
     - +20.8
     - +19.8
   * - Hold slack at FF (ps)
     - +5.4
     - -0.27
   * - Pins over the slew limit
     - 19 to 41
     - 0
   * - Placed cells (with clock, hold and fill cells)
     - 7,047
     - 6,914
   * - IR drop, worst rail
     - 0.22%
     - 0.23%
   * - Control mutants caught
     - 12 of 20
     - 17 of 20

Two checks still failed in L-02. Hold misses by 0.27 ps at FF on two write-data pins of a table
SRAM, which hold repair had met with its 8 ps margin on global-route parasitics. The gate-level
``rtab`` run compared an entry that was never written with zero, which only the RTL's SRAM model
gives; the bench now compares it with its own earlier read-back, and ``signoff run --only
lock,design,bench,gatesim`` passes on commit f08cfc5. The hold miss stands in ``signoff/pending``.

A third whole run on the L-02 layout, with the bench of commit 4a63194, ended ``SIGNOFF OPEN
ipt_rtab (not signed off): 26 passed; open: slack``: every check passed, gate-level simulation
included (16 of 16), except the listed hold miss. Its figures are the rows of ``runs/signoff.csv``.

Not done: an ECO hold repair on the routed database.

L-05 and L-06 (flow of commits d075277 to 136810d)
--------------------------------------------------

The route table was rebuilt with the port's new hold settings. With a hold margin of 14 ps (L-05), the
tree stage inserted 996 hold buffers, many of them ``HB4xp67`` cells on input-pin paths, and
legalizing the later repairs moved cells up to 28 um among the rows near the left-edge pins, which
bank 0 shuts off for most of the edge's height. An ``HB4xp67`` on ``lkq1_valid`` then drove 22 um of
wire at a 556 ps slew, and setup at global route fell from +5.4 ps, as repaired, to -238 ps:

::

   hold2844/Y (HB4xp67_ASAP7_75t_R)   556.2 slew   298.8 delay
   g_bank[1].u_bank.lookup_valid_q$_SDFF_PN0_/D   -238.2 (VIOLATED)

L-06 repairs hold at the tree without breaking setup, with 8 ps of margin in this partition: 574 hold
buffers at the tree and 68 at global route, +1.4 ps of setup at global route, and routing clean after
five iterations from 2,917 markers. The whole sign-off run ended ``SIGNOFF OPEN ipt_rtab (not signed
off): 26 passed; open: slack``.

.. list-table::
   :header-rows: 1

   * - Figure
     - L-02
     - L-06
   * - Setup slack at SS (ps)
     - +19.8
     - +14.4
   * - Hold slack at FF (ps)
     - -0.27 (2 endpoints)
     - -0.50 (1 endpoint, ``addr_in[3]`` of bank 3)
   * - IR drop, worst rail
     - 0.23%
     - 0.23%
   * - Port register skew, SS (ps, limit 50)
     - -
     - 21.1
   * - Mutants caught, all and control
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20
   * - Line and branch coverage
     - -
     - 99.0%, 98.8%

Two ECO forms were tried on the L-06 routing, whose own extraction read +20.6 ps of setup and -2.1 ps
of hold at FF on 41 endpoints. An incremental route in a fresh session, after 18 hold buffers, reported
congestion and left 706 nets broken at the detailed router's connectivity check. Routing every net again
from fresh guides, with only the new cells legalized, repaired the hold but took setup to -27.8 ps and
put eight pins over the slew limit. Neither is in the flow, and the listed hold miss stands.

The stages up to routing ran through make at commit 98b5697. The final views, the GDS and the
abstracts were then written by the same scripts at commit 136810d, run directly, because the ECO stage
had been taken out of the flow again in between. The sign-off run read the RTL and bench of main at
commit 37e4f70 or later, which have not changed since.

L-09 (flow of commit 3c23bfa)
-----------------------------

L-09 collapses the gated clock trees (21 trees, 83 buffers removed, 12 left) and repairs hold with the
common 8 ps margin. The tree came out at +48.5 ps of setup, routing was clean, and global route gave
+27.8 ps of setup and +8.0 ps of hold. The flow's own extraction read +21.9 and +0.1 ps. The whole
sign-off run ended ``SIGNOFF PASS ipt_rtab`` with 27 checks passed, and its figures are the rows of
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - L-06
     - L-09
   * - Setup slack at SS (ps)
     - +14.4
     - +22.8
   * - Hold slack at FF (ps)
     - -0.50
     - +0.075
   * - Wire length (um)
     - 85,864
     - 83,579
   * - Power (mW)
     - 21.55
     - 21.55

The two hold rows of L-06 were taken out of ``signoff/pending``. A rebuild from synthesis on another
machine at commit a9b1251, whose scripts are the same, repeated the tree, global-route and extracted
figures exactly. The sign-off run itself was not repeated on that rebuild. A third rebuild from
synthesis at commit 395e0b6 repeated them again, and its whole sign-off run ended ``SIGNOFF PASS
ipt_rtab`` with the same 27 checks and the same figures (setup +22.8 ps, hold +0.075 ps).

L-15 (flow of commit c3d8e9e)
-----------------------------

The scan chains now keep the registers behind each clock gate together (``runs/port_layout.rst``),
which gave the route table chains of 90 to 276 flip-flops where they had been near 194. Its first
whole sign-off run on that build failed the electrical check on one pin, ``_5473_/A`` at 323.5 ps of
slew at SS against 320, so its design repairs at global route now aim 20% under the slew limit in
place of 10%. The rebuild at c3d8e9e ended ``SIGNOFF PASS ipt_rtab`` with 27 checks passed:

::

   setup_slack_ns=0.029669 hold_slack_ns=0.000517 wire_length_um=85366 power_mw=21.556
   SIGNOFF PASS ipt_rtab: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Hold at FF is still the thinnest figure, at +0.5 ps.

L-24 and L-26 (flow of commits c8dbd12 and d32fa39)
---------------------------------------------------

The route table was rebuilt from synthesis on a new machine at c8dbd12 (L-24). Its tree and routing
had changed since L-15 with the port's tree and router fixes, and synthesis now maps register arrays
first. The whole sign-off run ended ``SIGNOFF FAIL`` with 25 checks passed:

::

   FAIL  slack     output_setup/func/SS: -0.006975 ns (at least 0), lkr0_entry[96]$_DFF_P_/QN to lkr0_entry[96]
   FAIL  gatesim   synth/test=*: fails from seed1: bonefish_ipt.sv:678: Assertion failed in ipt_tb.dut.g_round_trip[3]
   FAIL  record    setup_slack_ns: -0.006975, recorded as 0.029669 (within 0.02)

The entry output had +0.9 ps at global route and -9.8 ps after extraction in the flow. Its scan
flip-flop's QN drives the output inverter, the next scan input and 17 fF of wire. The route table now
keeps a 15 ps setup margin at global route and uses the ECO stage on its routed database. The ECO
changed 22 cells and rerouted 21 nets, and the router ended with 0 markers.

The gate-level failure came from the bench's round-trip check, not from the netlist. With seed 1, the
port's reset register powered up low for one cycle and high after it, before the pin's reset had
passed the reset stages. The check armed on that cycle, and the route table's own reset register,
which had powered up high, let a random read flag through as a response. The check now arms only on a
reset held for four cycles (commit e3c820f). Seeds 2 and 3 and the all-ones start had passed, and the
routed netlist had passed with seed 1, because the simulator draws each flip-flop's start value from
its name. The check is not synthesized, so every netlist is unchanged.

The rebuild at d32fa39, with the check fixed at e3c820f, ended ``SIGNOFF PASS ipt_rtab`` with 28 checks
passed (L-26):

::

   setup_slack_ns=0.03578 hold_slack_ns=0.007805 wire_length_um=86728 power_mw=21.582
   SIGNOFF PASS ipt_rtab: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - L-24
     - L-26
   * - Setup at SS (ps)
     - -7.0
     - +35.8
   * - Hold (ps)
     - +3.9
     - +7.8
   * - Port skew (ps)
     - not read
     - 20.8
   * - Wire length (um)
     - 86,633
     - 86,728

L-28 (flow of commit ae8764c, on the revised budgets)
-----------------------------------------------------

The route table was rebuilt from its floorplan on the one rebudget, which gives its lookup, feedback,
register-bus and scan inputs a hold budget of 50 ps in place of 0. The flow's extracted report after
the ECO stage read +15.8 ps setup and +7.9 ps hold. The whole sign-off run passed 28 checks and
failed only ``record``, because the bench now prints three figures that ``runs/signoff.csv`` does not
hold. A second run with ``--record`` wrote them and ended ``SIGNOFF PASS ipt_rtab: 28 passed`` (L-28r).

::

   PASS  slack        36 of 36 items passed
   FAIL  record       3 figures are not in runs/signoff.csv (--record writes them): bench_buffer_flits_window_end, bench_buffer_flits_window_start, bench_rowbus_idle_ready_cycles
   SIGNOFF FAIL ipt_rtab (not signed off): 28 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Figure
     - L-26 (first budgets)
     - L-28 (revised)
   * - Setup at SS (ps)
     - +35.8
     - +23.0
   * - Hold (ps)
     - +7.8
     - +7.9
   * - Hold buffers (``HB*`` cells)
     - 428
     - 313
   * - Cells, cell area (um2)
     - 6,825, 1,056.3
     - 6,718, 1,045.3
   * - Port register skew (ps)
     - 20.8
     - 21.8
   * - Wire length (um)
     - 86,728
     - 86,031

The hold budget took 115 hold buffers off the inputs. Setup inside the partition fell by 12.8 ps,
which was not read path by path, and it still passes.

L-30 (flow of commit c15c645, rebuilt on a new machine)
-------------------------------------------------------

The route table was rebuilt from synthesis on a new machine, with the budget values now hashed into
every stage and the ECO stage's edits in a file of their own, neither of which changes its scripts'
effect. The whole sign-off run ended ``SIGNOFF PASS ipt_rtab: 29 passed``, and its record check
matched every figure of L-28:

::

   setup_slack_ns=0.023004 hold_slack_ns=0.007912 wire_length_um=86031 power_mw=21.582 die_area_um2=8088.1
   SIGNOFF PASS ipt_rtab: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO stage ran again after the top's layer range in it changed (commit feafca3), which the route
table does not take, so its database and views were written again for the tile.

L-46 (clean build at commit 7e2108c)
------------------------------------

The route table was rebuilt from synthesis by the same ``make signoff`` as L-45. Its whole sign-off
run passed 28 checks and failed the record on three bench figures, since its rows held the old RTL's
workload figures:

::

   FAIL  record
           fail bench_buffer_flits_window_end: 11, recorded as 22 (within 0.44)
           fail bench_buffer_flits_window_start: 11, recorded as 16 (within 0.32)
           fail bench_rowbus_idle_ready_cycles: 0, recorded as 9 (within 0.18)

A run with ``--record`` on the same build ended ``SIGNOFF PASS ipt_rtab: 28 passed`` and rewrote its
rows, and ``signoff run --release`` then ended ``SIGNOFF PASS ipt_rtab: 29 passed``. Setup is
+23.0 ps, hold +7.9 ps, port skew 21.8 ps and IR drop 0.149%, as on L-40.

L-49 (clean build at commit f7802ee)
------------------------------------

This build reads the constraints for the built tree after the parasitics, so that the reference
register of each port budget is the one nearest the extracted mean (see the Timing method section of
the plan). The route table came out with more setup slack, +29.3 ps against +23.0 ps, and hold at
+8.2 ps, but its whole sign-off run failed on slew:

::

   electrical/slew/func/SS: fail: 41 pins over; worst u_update.record_q[12]$_DFF_P_/SE 0.36 ns (at most 0.32)

A hold buffer (``hold2444``) sits on the scan-enable net and drives 41 SE pins at 360 ps. The ECO's
report of the extracted database showed the same 41 pins, and its slew repair left them, because it
ran with ``scan_en`` held at 0, which carries no slew. The tile's stages already freed the test
controls for their slew repairs since L-21. The partitions' route and ECO stages now do the same, and
the ECO repairs slew once more after its hold buffers.

L-51 (route table from routing, at commit ec63530)
--------------------------------------------------

L-49's database was taken from the tree stage and routed again with that change, in a copy of the
build folder. The ECO's extracted report showed no pin over the slew limit, and the final stage read
setup +18.7 ps and hold +8.1 ps. The whole sign-off run on the copy, with its own output folder,
passed with the same setup and hold, no pin over the slew limit, port skew 20.4 ps and IR drop
0.150%. The lock check did not apply to the copy, which sits outside the project's checkout.

::

   SIGNOFF PASS ipt_rtab: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

L-54 (clean build, at commit 40aeac0)
-------------------------------------

The route table was rebuilt from synthesis with the test controls freed for every slew repair after
the tree. The whole sign-off run gave SIGNOFF PASS with 29 checks, at setup +18.7 ps, hold +8.1 ps,
port skew 20.4 ps and IR drop 0.150%, with no pin over the slew limit. Setup and hold are as on L-51, now
from a clean build.

``signoff run --release`` with its own ``--out`` on the same build, with the pending list of commit
61b9090, also gave SIGNOFF PASS with 29 checks.

L-61 (clean build, at commit 74be1cb)
-------------------------------------

The route table's RTL did not change, but it was rebuilt from synthesis with the rest of the tile,
and its sign-off configuration now takes power and static IR drop at SS, where the specification
takes them. The grid is as before. The whole sign-off run, with ``--record``, gave SIGNOFF PASS:

::

   SIGNOFF PASS ipt_rtab: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - L-54 (typical corner for power)
     - L-61 (SS for power)
   * - Setup at SS
     - +18.7 ps
     - +18.7 ps
   * - Hold at FF
     - +8.1 ps
     - +8.1 ps
   * - Port skew
     - 20.4 ps
     - 20.4 ps
   * - Static IR drop
     - 0.150% of 0.70 V
     - 0.149% of 0.63 V (0.94 mV), against 0.5%
   * - Power in the workload run
     - 21.58 mW
     - 21.18 mW, 19.37 of it in the SRAMs

L-68 (route stage and ECO again, at commit 3a76028)
---------------------------------------------------

Commit 3a76028 changed the route stage (a fanout limit that only the port takes) and the ECO's setup
repair (sizing alone), so the route table ran both again on L-61's tree. Synthesis gave the same
netlist, the route stage the same figures (+17.6 ps of setup, +8.2 ps of hold at global route), and
the ECO had no setup to repair. The whole sign-off run, with ``--record``, gave SIGNOFF PASS with 28
checks and every figure of L-61: setup +18.7 ps, hold +8.1 ps, port skew 20.4 ps, IR drop 0.149% at
SS and 21.18 mW in the workload run.

L-72 (sign-off at commit 1329cbf)
---------------------------------

No stage input of the route table changed after commit 3a76028. The whole sign-off run at commit
1329cbf, with ``--record``, on L-68's database gave SIGNOFF PASS with 28 checks and every figure of
L-68. The final stage and the views were then run again by hand, with their input records removed,
only to stamp them with this commit, and came out byte for byte as before.

::

   SIGNOFF PASS ipt_rtab: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

L-77 (sign-off at commit 2ed526c)
---------------------------------

No stage input of the route table changed after commit 3a76028. The whole sign-off run, with
``--record``, on L-68's database gave SIGNOFF PASS with 28 checks and every figure of L-72 (setup
+18.7 ps, hold +8.1 ps). The final stage and the views were run again with their input records
removed, only to stamp them with commit 2d97d4b, and came out byte for byte as before.

::

   SIGNOFF PASS ipt_rtab: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
