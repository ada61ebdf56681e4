Bonefish-IPT integration notes
==============================

Bonefish-IPT is one input tile of the 64-port switch, and the switch places 16 of them. This guide
gives what you need to place the tile, connect its pins, clock, reset, supply and test it, and the
figures that are still open. The behaviour behind the pins is in the specification
(*Bonefish-IPT specification*) and the signals in the interface document (*Bonefish-IPT interface*).

Every figure names the run that made it. L-76 is the port partition's sign-off, L-77 the route
table's, and L-79 the tile's build and whole sign-off run on their views, each of which ended SIGNOFF
PASS (``runs/top_layout.rst``).

Views
-----

``make handoff`` copies the views of the last build and sign-off runs into ``build/handoff/``. It
builds nothing, so you run ``make signoff-build``, the sign-off runs and ``make flat-timing`` first.
On runs L-76, L-77 and L-79 at commit 360d64f it passed with 37 files, given
``HANDOFF_RUNS="ipt_port=L-76 ipt_rtab=L-77 bonefish_ipt=L-79"``.

.. list-table::
   :header-rows: 1

   * - Level
     - Files
     - Taken from
   * - Tile (``bonefish_ipt``)
     - GDS with both partitions merged, DEF, netlist, SPEF at SS, TT and FF
     - the flow's ``6_final.gds`` and ``6_final.def``, the tile's sign-off run for the netlist and SPEF
   * - ``ipt_port``, ``ipt_rtab``
     - LEF, Liberty at SS, TT and FF, netlist, SPEF at SS, TT and FF
     - the flow's ``abstract/``, the partition's sign-off run for the netlist and SPEF
   * - Constraints
     - ``sdc/LEVEL.sdc``, ``sdc/LEVEL_func.sdc``, ``sdc/LEVEL_shift.sdc``, ``flow/budgets.tcl``
     - the commit that built the views
   * - Flat timing
     - ``flat/{func,shift}_{SS,FF}.tsv``, ``flat/boundary_slack.tcl``
     - ``build/checks/flat/``

The netlists are the sign-off runs' exports, without fill, decap and tap cells, so their names match
the SPEF files. ASAP7 has one extraction corner, so the three SPEF files of a level hold the same
parasitics. The partitions' Liberty views and the flat timing reports rest on the kit's SRAM models,
which are typical only, so every SRAM figure at SS and FF in them is an estimate. The GDS holds the
three SRAM masters (``fakeram_256x128``, ``fakeregfile_128x64``, ``fakeram7_256x32``) as empty
cells, because the kit gives them no layout. You must merge the memory layouts before tape-out.

``MANIFEST.tsv`` lists every file with its size, SHA-256, commit, run and source. The flow writes a
commit stamp next to each level's final, GDS and abstract views (``6_final.commit``, ``6_gds.commit``,
``abstract/commit``), and ``make flat-timing`` writes one next to its reports. The stamps are written
by the final, GDS and abstract rules of ``flow/flow.mk`` and by the ``flat-timing`` rule of
``checks/checks.mk``. Neither file is a stage input, so the stamps start no rebuild. The sign-off views take
the commit of the database that the run exported, found by its hash. ``make handoff`` fails, and the
manifest marks the file, when a view is missing or empty, has no stamp, changed after its stamp, was
built with uncommitted edits, or was built at a commit whose ``rtl``, ``designs``, ``flow`` or
``checks`` files differ from those of the tile's GDS. It also fails when the tile's GDS holds only
references to the partitions, or when the tile was built on other partition views than the ones
delivered. The views of L-25 to L-27 were built before the flow wrote stamps, so a hand-off of them
fails until the levels are rebuilt.

Each level's SDC serves both modes, chosen by the Tcl variable ``mode`` (or ``SIGNOFF_MODE``) before
it is read. To time one mode, read ``sdc/LEVEL_func.sdc`` or ``sdc/LEVEL_shift.sdc``, which set the
mode and read the level's SDC. Read them in OpenSTA or OpenROAD with ``build/handoff`` as the working
directory, because the partition SDCs read ``flow/budgets.tcl`` from there, and with the sign-off
tool's ``/opt/signoff/sdc.tcl`` installed, because the budgets count from the mean clock arrival at
the registers (``at_mean_arrival``).

Outline and placement
---------------------

The tile is an L of 407.808 x 312.66 um with its upper-right quarter notched, 95,628 um2 in all (DEF
of L-79). The notch, x 203.904 to 407.808 um and y 156.33 to 312.66 um, is kept free for the
neighbouring tile's column-channel repeaters, and you may use it for them. The four ports are
stacked in the left arm and the route table stands in the lower-right quarter.

The route table covers 8,088 um2 of the 31,775 um2 quarter. The rest, about 23,700 um2, mostly the
114 um wide strip right of x = 292.43 um, holds only the tile's empty rows, fill and decap, because
the ports came out about 1.6 times their estimate and set the outline. The area lies inside the
tile's outline, so you cannot place your own cells there.

Pins
----

Signal pins are on three sides: M4 on the left edge, M5 on the bottom edge under the left arm and
M5 on the top edge of the left arm. The right edge, the notch and the top of the lower-right arm have
none. Connect each pin on its own layer at the edge. The tables below are generated from the DEF
(``make integration-pins PINS_DEF=... PINS_RUN=...``).

.. include:: tile_pins.rst

Clocks
------

The tile has two clocks, both entering as pins. The switch's clock generator divides ``axi_clk``
from ``clk`` with rising edges aligned, and the AXI bridge crosses between them through single
registers on timed paths, with no synchronizer. Deliver both clocks to the tile's pins with their
rising edges aligned. On L-79, ``axi_clk`` may reach its pin up to 30.1 ps before ``clk`` reaches its
own and up to 10.7 ps after it: the bridge's crossing paths then keep non-negative setup slack at SS
and hold slack at SS and FF (``make clock-window``). Skew between the pins beyond that window makes a
crossing fail.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period (func, shift)
     - Mean arrival at the tile's registers, SS / FF (ps)
   * - ``clk``
     - left edge, y = 151.404 um, M4
     - 1.0 ns, 10 ns
     - 618.6 / 375.8 (L-79)
   * - ``axi_clk``
     - top edge, x = 0.492 um, M5
     - 2.0 ns, 10 ns
     - 650.2 / 385.3 (L-79)

The insertion delay that you see at each pin is its mean arrival in the table, 618.6 ps for ``clk``
and 650.2 ps for ``axi_clk`` at SS. Treat each clock pin as a sink with its own delay. Every pin
budget below counts from the tile's mean register arrival on the clock of the pin, so a register of
yours that talks to the tile must be clocked at that mean to keep the full budget.

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous, active low, and each passes a two-stage synchronizer
in its own domain, so assertion needs a running clock. Each acts alone. Hold each pin low for at
least two periods of its clock, so that every synchronizer on it samples it low. Any wider reset
works. Reset any pipeline stage on a link or on the row bus outside the tile with ``rst_n`` too.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - First transfer accepted after it
   * - ``rst_n`` (core)
     - every ``clk`` register. The flowlet tables are cleared, the route tables kept. After a reset
       with feedback traffic, commit the whole route table again.
     - Link: a port returns its first credits only after its flowlet clear (256 cycles after the
       reset reaches it, then ``init_done``) and after software sets ``PORT_CTRL.enable``, so the
       link partner can send its first flit after the first credit return. From the first edge that
       samples the pin high, no link credit and no row-bus flit leaves a port until then, so a
       partner or crossbar that synchronizes ``rst_n`` with two stages of its own keeps nothing
       that the port forgets. Row bus: nothing is sent before the ports' initialization ends, and
       crossbar credits restart at 16 for each VC.
       AXI: the
       readys stay low until the four ports' ``init_done`` is set and at least 8 cycles after the
       reset ends, and accepted accesses are answered with SLVERR until then.
   * - ``axi_rst_n``
     - the AXI front end only, from the first ``axi_clk`` edge that samples the pin low. Core
       traffic goes on.
     - The front end accepts its first access once its synchronizer releases and any register-bus
       access launched before the reset has completed. The readys rise one ``axi_clk`` cycle after
       the matching valid.

The link partners and the crossbar's row buffers must be reset with the core reset, so that credit
state starts consistent on both sides. No run has measured the exact cycle counts from the pins. The
bench's ``core_reset`` and ``axi_reset`` runs check the order of events, not the counts.

Scan
----

The tile has 12 chains on ``scan_in[11:0]`` and ``scan_out[11:0]``. In shift mode ``scan_en`` and
``test_mode`` are 1, both clocks run at 100 MHz, ``scan_en`` selects every scan input and opens every
clock gate, and ``test_mode`` holds every SRAM enable low. Hold both at 0 in functional mode. Every
flip-flop is an ``SDFHx1``, whose output is inverted, so each chain inverts once per flip-flop.

.. list-table:: Chains of the L-79 build (``scan_chains.txt``)
   :header-rows: 1

   * - Chains
     - Clock
     - Path
     - Flip-flops
   * - 0 to 7
     - ``clk``
     - the four ports and the route table in series
     - 4,192, 4,061, 4,266, 4,210, 3,942, 4,034, 4,181, 4,051
   * - 8 to 10
     - ``clk``
     - top logic
     - 365, 364, 365
   * - 11
     - ``axi_clk``
     - AXI front end
     - 97

Chain 2 is the longest, with 4,266 flip-flops, so each pattern takes 4,266 shift cycles, 42.7 us at
100 MHz, before its capture. The chains hold 34,128 flip-flops in all. ``scan_in[7:0]`` enter on
the left edge beside port 0, and the other test pins sit on the left edge in the channel between
ports 2 and 3.

Power
-----

The tile's supply mesh is on M8 and M9, with straps of 1.6 um every 10.8 um on each net, and its
supply pins are the vertical M9 straps: 38 for VDD centred at x = 6.28 to 405.88 um and 38 for VSS
at x = 3.08 to 402.68 um (DEF of L-79). You must feed both nets from above onto these straps with feed
points at most 40 um apart on each net and VSS offset by 20 um, because the tile's IR-drop share was
planned on that spacing.

The static IR-drop limit of 2.5% a rail is shared between the levels: 2.0% for the tile's own grid
and 0.5% in each partition.

.. list-table::
   :header-rows: 1

   * - Level
     - Static IR drop
     - Power in the workload run (mW)
     - Run
   * - Tile top
     - 1.329% (8.38 mV)
     - 131.98 for the whole tile, of which 127.46 in the partitions and SRAMs (estimate)
     - L-79
   * - ``ipt_port``
     - 0.430% (2.71 mV)
     - 26.57 each, 16.87 of it in the SRAMs
     - L-76
   * - ``ipt_rtab``
     - 0.149% (0.94 mV)
     - 21.18, 19.37 of it in the SRAMs
     - L-77

Drop and power are taken at SS (0.63 V), as the specification takes them. The tile's power counts
the partitions through their Liberty views and rests on the typical-only SRAM models, so it is an
estimate. The sum of the top and the port is 1.759% on the worst rail, within 2.5% (``make checks``
on L-79).

Routing and keep-outs
---------------------

The partitions route on M1 to M6 and the tile on M2 to M7, with M8 and M9 for power. You must not
route or place anything inside the tile's outline on M1 to M9, other than your connections to its
signal pins at the edge and to its M9 supply straps. Within the notch you are free. The tile's top
routes over the partitions only on M7, so no wiring of yours may enter over them.

Budgets at the tile pins
------------------------

The budgets come from ``flow/sdc/bonefish_ipt.sdc``. An input delay is the latest arrival after the
clock edge that you may use, and an output delay the time that your receiver needs before the next
edge. The minimum delay is 0 on every pin, and the pins are driven by a ``BUFx4`` and loaded with
10 fF.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Budget (ps)
   * - ``lnkP_rx_*``
     - ``clk``
     - input 450
   * - ``lnkP_cr_*``
     - ``clk``
     - output 400
   * - ``rbP_*``
     - ``clk``
     - output 550
   * - ``xbP_cr_*``, ``egr_cong_lvl``, ``egr_cong_thr``
     - ``clk``
     - input 500
   * - ``s_axi_*``
     - ``axi_clk``
     - input and output 900
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - ``clk`` (``axi_clk`` for chain 11)
     - input 500, with no setup check from ``scan_in`` in functional mode
   * - ``scan_out``
     - ``clk`` (``axi_clk`` for chain 11)
     - output 500 in shift mode, 100 in functional mode
   * - ``rst_n``, ``axi_rst_n``
     - none
     - at most one core cycle to the synchronizer, no hold check

The partitions' own budgets, derived from these, are in ``flow/budgets.tcl``, with each instance's
boundary slack from the flat timing runs before (L-27) and after (L-79) the rebudget. Flat timing
counts the budgets from the register nearest the mean of the top's own registers, as sign-off does.
On L-79 it passes at SS and FF in both modes, with non-negative slack on every interface between
instances, +8.6 ps of hold at FF and +0.3 ps of setup on the port's own selector path inside each
port.

Known misses and open items
---------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Tile sign-off
     - signed off, setup +29.7 ps, hold +9.8 ps, port skew 19.5 ps, IR drop 1.329% at SS and 0
       routing markers
     - L-79
   * - Port partition
     - signed off, setup +0.3 ps, hold +8.4 ps, port skew 26.2 ps, IR drop 0.430% at SS
     - L-76
   * - Route-table partition
     - signed off, setup +18.7 ps, hold +8.1 ps, port skew 20.4 ps, IR drop 0.149% at SS
     - L-77
   * - Flat timing
     - passes, setup +0.3 ps inside each port, hold +8.6 ps, every interface between instances
       non-negative
     - L-79
   * - Clock arrival at the partition boundaries
     - 12.0 ps at SS and 17.0 ps at FF against 30 ps
     - L-79
   * - Partition input hold through the views
     - the views read hold at a partition input about 25 ps better than flat timing, and the tile's
       ECO pads the inputs for it; views without the driving cell are not built
     - L-78, L-79
   * - IR-drop sum
     - 1.759% on the worst rail against 2.5%, at SS
     - L-79
   * - Pin windows and scan hops
     - pins that miss a sliver of a dead gcell column (PR-2), and scan hops between partitions timed at
       1 GHz in functional mode (PR-3)
     - review
   * - Commit stamps
     - the L-25 to L-27 views have none, so ``make handoff`` fails on them
     - L-25 to L-27
   * - SRAM layout
     - the three SRAM masters are empty cells in the GDS
     - every run
