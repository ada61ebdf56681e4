Bonefish-IPT interface
======================

This document gives what you see at the tile's ports, at the partitions' ports and in the registers:
the signals, the head-flit fields, the route-table entry, the register map, and the outcome wherever
two requests can meet on one address or resource. The behaviour behind them is in the specification
(*Bonefish-IPT specification*).

Tile ports
----------

All link, row-bus, crossbar and congestion ports are on ``clk``, and the AXI4-Lite ports on
``axi_clk``. ``P`` stands for the port number, 0 to 3. Input delays are the latest arrival after the
clock edge, and output delays the time that the receiver needs before the next edge.

.. csv-table::
   :header: "Port", "Direction", "Width", "Clock", "Budget", "Edge"

   "``lnkP_rx_valid``", "in", "1", "clk", "input 450 ps", "bottom"
   "``lnkP_rx_flit``", "in", "128", "clk", "input 450 ps", "bottom"
   "``lnkP_rx_vc``", "in", "3", "clk", "input 450 ps", "bottom"
   "``lnkP_rx_head``, ``lnkP_rx_tail``", "in", "1 each", "clk", "input 450 ps", "bottom"
   "``lnkP_rx_shared``", "in", "1", "clk", "input 450 ps", "bottom"
   "``lnkP_cr_valid``", "out", "1", "clk", "output 400 ps", "bottom"
   "``lnkP_cr_vc``", "out", "3", "clk", "output 400 ps", "bottom"
   "``lnkP_cr_shared``", "out", "1", "clk", "output 400 ps", "bottom"
   "``rbP_valid``, ``rbP_head``, ``rbP_tail``", "out", "1 each", "clk", "output 550 ps", "left"
   "``rbP_flit``", "out", "128", "clk", "output 550 ps", "left"
   "``rbP_vc``", "out", "3", "clk", "output 550 ps", "left"
   "``rbP_dest``", "out", "6", "clk", "output 550 ps", "left"
   "``xbP_cr_valid``", "in", "1", "clk", "input 500 ps", "left"
   "``xbP_cr_vc``", "in", "3", "clk", "input 500 ps", "left"
   "``egr_cong_lvl``", "in", "192", "clk", "input 500 ps", "top of left arm"
   "``egr_cong_thr``", "in", "64", "clk", "input 500 ps", "top of left arm"
   "``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``", "both", "16-bit address, 32-bit data", "axi_clk", "input and output 900 ps", "top of left arm"
   "``s_axi_ar*``, ``s_axi_r*``", "both", "16-bit address, 32-bit data", "axi_clk", "input and output 900 ps", "top of left arm"
   "``clk``, ``rst_n``", "in", "1 each", "", "asynchronous reset", "left, near mid-height"
   "``axi_clk``, ``axi_rst_n``", "in", "1 each", "", "asynchronous reset", "top"
   "``scan_en``, ``test_mode``", "in", "1 each", "", "shift mode", "left"
   "``scan_in``, ``scan_out``", "in, out", "12", "", "shift mode", "left"

The AXI4-Lite port has the signals ``awvalid``, ``awready``, ``awaddr[15:0]``, ``awprot[2:0]``,
``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``, ``bready``, ``bresp[1:0]``,
``arvalid``, ``arready``, ``araddr[15:0]``, ``arprot[2:0]``, ``rvalid``, ``rready``, ``rdata[31:0]``
and ``rresp[1:0]``, each with the prefix ``s_axi_``. ``awprot`` and ``arprot`` are ignored.

A flit on the link is taken when ``lnkP_rx_valid`` is 1, with its VC, its head and tail marks, and
the pool that the link partner spent on it (``lnkP_rx_shared`` = 1 for the shared pool). A credit
return is a one-cycle ``lnkP_cr_valid`` with the VC and the pool that it refills. The row bus carries
one flit a cycle with its VC, its marks and, on every flit, the output port (``rbP_dest``) of its
packet. A crossbar credit is a one-cycle ``xbP_cr_valid`` for one flit of VC ``xbP_cr_vc``.

Entry ``i`` of ``egr_cong_lvl`` is bits [3i+2:3i], the congestion level of egress port ``i``, and
bit ``i`` of ``egr_cong_thr`` marks that port as throttled.

The row bus repeats each flit as it was received, except bit 9 of a head flit, which is set when
the packet leaves on a nonminimal candidate.

Head flit
---------

.. csv-table::
   :header: "Bits", "Field"

   "[7:0]", "route index: the route-table entry of the remote group or local switch"
   "[8]", "packet type: 0 data, 1 congestion feedback"
   "[9]", "minimal-only mark"
   "[15:10]", "reserved, passed through"
   "[63:16]", "flow fields, hashed into the flowlet index"
   "[127:64]", "payload, passed through"

A feedback packet carries its record in its head flit: the route index in bits [7:0], the port in
bits [21:16] and the new weight in bits [26:24]. Its other flits are consumed and discarded.

The flowlet index is the CRC-8 of the 48 flow bits, with the polynomial x\ :sup:`8` + x\ :sup:`2` +
x + 1, an initial value of 0, no reflection and no final inversion, taken from bit 63 down to bit
16, and then XORed with ``HASH_SEED``.

Route-table entry
-----------------

.. csv-table::
   :header: "Bits", "Field"

   "[10k+9]", "candidate k valid, k = 0 to 11"
   "[10k+8:10k+3]", "candidate k port"
   "[10k+2:10k]", "candidate k weight"
   "[127:120]", "reserved, stored and read back, not used"

Candidates 0 to 3 are minimal and 4 to 11 nonminimal.

Partition ports
---------------

Every partition port that carries data or control is registered inside the partition at its edge,
with these exceptions:

- ``rbo_flit`` leaves the port partition straight from the buffer SRAMs, through one OR gate on
  bit 9 that adds the minimal-only mark to the head of a packet that leaves on a nonminimal
  candidate.
- ``clk`` is the clock, and ``scan_en`` and ``test_mode`` are static test controls that also reach
  the clock gates and SRAM enables directly.
- ``scan_in`` and ``scan_out`` are the ends of the scan chains.

.. csv-table:: Port partition ``ipt_port``
   :header: "Port", "Direction", "Width", "Meaning"

   "``clk``", "in", "1", "core clock"
   "``rst_n``", "in", "1", "core reset, synchronous, active low"
   "``scan_en``, ``test_mode``", "in", "1 each", "test controls"
   "``scan_in``, ``scan_out``", "in, out", "8", "scan chains"
   "``lnk_rx_valid``, ``lnk_rx_flit``, ``lnk_rx_vc``, ``lnk_rx_head``, ``lnk_rx_tail``, ``lnk_rx_shared``", "in", "1, 128, 3, 1, 1, 1", "link flit from the tile pins"
   "``lnk_cr_valid``, ``lnk_cr_vc``, ``lnk_cr_shared``", "out", "1, 3, 1", "link credit to the tile pins"
   "``rbo_valid``, ``rbo_head``, ``rbo_tail``, ``rbo_vc``, ``rbo_dest``", "out", "1, 1, 1, 3, 6", "row-bus control"
   "``rbo_flit``", "out", "128", "row-bus flit, from the buffer SRAMs"
   "``xbc_cr_valid``, ``xbc_cr_vc``", "in", "1, 3", "crossbar credit"
   "``lkq_valid``, ``lkq_index``", "out", "1, 8", "lookup request"
   "``lkr_valid``, ``lkr_entry``", "in", "1, 128", "lookup response"
   "``fbk_valid``, ``fbk_record``", "out", "1, 17", "feedback record {weight, port, index}"
   "``fbk_credit``", "in", "1", "one feedback credit returned"
   "``cgb_valid``, ``cgb_group``, ``cgb_level``", "in", "1, 3, 24", "congestion broadcast: entry j is egress port 8 x group + j, bits [3j+2:3j]"
   "``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``", "in", "1, 1, 10, 32", "register request, ``cfg_addr`` is the byte offset bits [11:2]"
   "``cfg_ack``, ``cfg_rdata``", "out", "1, 32", "register response, one ``cfg_ack`` for each ``cfg_req``"
   "``init_done``", "out", "1", "flowlet table cleared after the core reset"

.. csv-table:: Route-table partition ``ipt_rtab``
   :header: "Port", "Direction", "Width", "Meaning"

   "``clk``, ``rst_n``, ``scan_en``, ``test_mode``", "in", "1 each", "as in the port partition"
   "``scan_in``, ``scan_out``", "in, out", "8", "scan chains"
   "``lkqP_valid``, ``lkqP_index``", "in", "1, 8", "lookup request of port P"
   "``lkrP_valid``, ``lkrP_entry``", "out", "1, 128", "lookup response to port P"
   "``fbkP_valid``, ``fbkP_record``", "in", "1, 17", "feedback record of port P"
   "``fbkP_credit``", "out", "1", "feedback credit to port P"
   "``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``", "in, out", "as above", "register bus"

Lookup responses come back in request order, and a port accepts each one by its valid bit.

Registers
---------

The AXI4-Lite port addresses 32-bit registers at word-aligned byte addresses. Bits [15:12] of the
address select the region.

.. csv-table::
   :header: "Address bits [15:12]", "Region", "Response"

   "0", "top registers", "OKAY"
   "1 to 4", "port 0 to port 3", "OKAY"
   "8", "route table", "OKAY"
   "any other", "none", "DECERR (3) whatever the ``wstrb``, read data 0, write ignored"

An offset that no register uses inside a region reads 0 and ignores writes, with OKAY. Bits outside
a register's fields read 0 and ignore writes. A write inside a region with ``wstrb`` other than 4'hF
is ignored and answered with OKAY. While the core is in reset every accepted access is answered with
SLVERR (2).

.. csv-table:: Top registers (region 0)
   :header: "Offset", "Name", "Access", "Reset", "Fields"

   "0x000", "``TILE_ID``", "RO", "0x1B0F0001", "design and revision code"
   "0x004", "``PORT_DISABLE_LO``", "RW", "0", "bit i disables egress port i"
   "0x008", "``PORT_DISABLE_HI``", "RW", "0", "bit i disables egress port 32 + i"
   "0x00C", "``SCRATCH``", "RW", "0", "free for software"

.. csv-table:: Port registers (region 1 + P)
   :header: "Offset", "Name", "Access", "Reset", "Fields"

   "0x000", "``PORT_CTRL``", "RW", "0", "[0] enable"
   "0x004", "``STATUS``", "RO", "0", "[0] init_done, [1] enable"
   "0x008", "``FLOWLET_TIMEOUT``", "RW", "0x20", "[14:0] timeout in ticks"
   "0x00C", "``FLOWLET_PRESCALE``", "RW", "0", "[15:0] cycles per tick minus 1"
   "0x010", "``SELECT_CTRL``", "RW", "4", "[3:0] ``NM_BIAS``, the nonminimal score factor in quarters"
   "0x014", "``LFSR_SEED``", "RW", "0xACE1", "[15:0] a write loads the LFSR, and 0 loads 1. The register reads back the value written, so 0 reads 0."
   "0x018", "``HASH_SEED``", "RW", "0", "[7:0] XORed into the flowlet index"
   "0x020", "``RX_FLITS``", "RO", "0", "flits buffered or consumed (feedback flits and framing drops). A flit dropped without a credit is not counted."
   "0x024", "``RX_PACKETS``", "RO", "0", "data heads accepted"
   "0x028", "``DROP_NOCREDIT``", "RO", "0", "flits dropped without a credit"
   "0x02C", "``DROP_FRAMING``", "RO", "0", "framing errors"
   "0x030", "``FBK_FORWARDED``", "RO", "0", "feedback records sent to the route table"
   "0x034", "``FBK_DROPS``", "RO", "0", "feedback records dropped without a credit"
   "0x038", "``ROUTE_DROPS``", "RO", "0", "packets discarded with no candidate allowed"
   "0x03C", "``DECISIONS``", "RO", "0", "route decisions of data packets"
   "0x040", "``FLOWLET_HITS``", "RO", "0", "decisions that found their flowlet young"
   "0x044", "``TX_FLITS``", "RO", "0", "flits sent on the row bus"

The counters are 32 bits wide, wrap, and are cleared only by the core reset.

.. csv-table:: Route-table registers (region 8)
   :header: "Offset", "Name", "Access", "Reset", "Fields"

   "0x000", "``TBL_INDEX``", "RW", "0", "[7:0] entry for staging and read-back"
   "0x004", "``TBL_READ``", "WO", "", "a write reads entry ``TBL_INDEX`` of bank 0 into ``TBL_RD0`` to ``TBL_RD3``"
   "0x008", "``TBL_STATUS``", "RO", "0", "[0] busy: a commit or read-back is pending"
   "0x00C", "``FBK_APPLIED``", "RO", "0", "feedback records applied"
   "0x010 to 0x01C", "``TBL_DATA0`` to ``TBL_DATA3``", "RW", "0", "staged entry, ``TBL_DATA0`` holds bits [31:0]; a write of ``TBL_DATA3`` commits the entry to all four banks"
   "0x020 to 0x02C", "``TBL_RD0`` to ``TBL_RD3``", "RO", "0", "entry read back"

You must wait for ``TBL_STATUS.busy`` to read 0 before the next commit or read-back. A write of
``TBL_READ`` while busy is ignored. A write of ``TBL_DATA3`` while busy is ignored whole, and
``TBL_DATA3`` keeps its value. A write of ``TBL_INDEX`` or ``TBL_DATA0`` to ``TBL_DATA2`` while busy
is held (its AXI response waits) until busy clears, so a commit always uses the words present when
``TBL_DATA3`` was written. A read of ``TBL_READ`` returns 0. Software commits and read-backs enter
the update engine's queue ahead of the feedback records that are still waiting in their channel
queues.

To bring a port up after a core reset, program the route-table entries that it will use, wait for
``STATUS.init_done``, and set ``PORT_CTRL.enable``. The port then returns its first credits.
Clearing ``PORT_CTRL.enable`` holds every link credit return. Flits sent on credits already
returned are still taken and forwarded, and setting the enable again resumes the returns.

Requests that meet
------------------

.. csv-table::
   :header: "Requests", "Outcome"

   "A lookup and a commit or feedback write to the same entry", "The lookup returns the old or the new entry, never a mixture. The order is free."
   "A feedback record and a software commit to the same entry", "The engine applies them in the order in which they reach it. A commit replaces the whole entry, so a feedback update that comes first is lost, and one that comes after changes the committed weights."
   "Two feedback records for one entry", "Applied one after the other, in the engine's round-robin order over the ports."
   "An AXI read and write pending in the same cycle", "One access at a time. The kind that was not served last goes first. After an AXI reset, the read goes first. A core reset leaves the order as it was."
   "Two data packets of different flows on one flowlet index", "The first to decide after the entry expires sets the stored port and slot. Each later packet while the entry is young keeps them and goes, in this order of preference, to the stored slot if it may use that candidate and it names the stored port, to its lowest allowed candidate that names the stored port, to the stored slot if allowed, or to its lowest allowed candidate."
   "Two packets of one flowlet index in the pipeline at once", "The later one takes the earlier one's port and slot at its decision."
   "Credit returns due in one cycle", "One return a cycle. The others wait, and the order between them is free."
   "A flowlet write-back and a flowlet read in one cycle", "The read goes first. The write-back waits for the next free cycle, and its value is forwarded to any packet that reads the index meanwhile."
