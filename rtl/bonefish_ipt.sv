// Input tile top
module bonefish_ipt #(
  parameter int LOOKUP_HOP_STAGES = 0
) (
  input  logic         lnk0_rx_valid,
  input  logic [127:0] lnk0_rx_flit,
  input  logic [2:0]   lnk0_rx_vc,
  input  logic         lnk0_rx_head,
  input  logic         lnk0_rx_tail,
  input  logic         lnk0_rx_shared,
  output logic         lnk0_cr_valid,
  output logic [2:0]   lnk0_cr_vc,
  output logic         lnk0_cr_shared,
  output logic         rb0_valid,
  output logic         rb0_head,
  output logic         rb0_tail,
  output logic [127:0] rb0_flit,
  output logic [2:0]   rb0_vc,
  output logic [5:0]   rb0_dest,
  input  logic         xb0_cr_valid,
  input  logic [2:0]   xb0_cr_vc,
  input  logic         lnk1_rx_valid,
  input  logic [127:0] lnk1_rx_flit,
  input  logic [2:0]   lnk1_rx_vc,
  input  logic         lnk1_rx_head,
  input  logic         lnk1_rx_tail,
  input  logic         lnk1_rx_shared,
  output logic         lnk1_cr_valid,
  output logic [2:0]   lnk1_cr_vc,
  output logic         lnk1_cr_shared,
  output logic         rb1_valid,
  output logic         rb1_head,
  output logic         rb1_tail,
  output logic [127:0] rb1_flit,
  output logic [2:0]   rb1_vc,
  output logic [5:0]   rb1_dest,
  input  logic         xb1_cr_valid,
  input  logic [2:0]   xb1_cr_vc,
  input  logic         lnk2_rx_valid,
  input  logic [127:0] lnk2_rx_flit,
  input  logic [2:0]   lnk2_rx_vc,
  input  logic         lnk2_rx_head,
  input  logic         lnk2_rx_tail,
  input  logic         lnk2_rx_shared,
  output logic         lnk2_cr_valid,
  output logic [2:0]   lnk2_cr_vc,
  output logic         lnk2_cr_shared,
  output logic         rb2_valid,
  output logic         rb2_head,
  output logic         rb2_tail,
  output logic [127:0] rb2_flit,
  output logic [2:0]   rb2_vc,
  output logic [5:0]   rb2_dest,
  input  logic         xb2_cr_valid,
  input  logic [2:0]   xb2_cr_vc,
  input  logic         lnk3_rx_valid,
  input  logic [127:0] lnk3_rx_flit,
  input  logic [2:0]   lnk3_rx_vc,
  input  logic         lnk3_rx_head,
  input  logic         lnk3_rx_tail,
  input  logic         lnk3_rx_shared,
  output logic         lnk3_cr_valid,
  output logic [2:0]   lnk3_cr_vc,
  output logic         lnk3_cr_shared,
  output logic         rb3_valid,
  output logic         rb3_head,
  output logic         rb3_tail,
  output logic [127:0] rb3_flit,
  output logic [2:0]   rb3_vc,
  output logic [5:0]   rb3_dest,
  input  logic         xb3_cr_valid,
  input  logic [2:0]   xb3_cr_vc,
  input  logic [191:0] egr_cong_lvl,
  input  logic [63:0]  egr_cong_thr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  localparam logic [31:0] TILE_ID_VALUE = 32'h1B0F0001;
  localparam logic [9:0] TILE_ID = 10'h000;
  localparam logic [9:0] PORT_DISABLE_LO = 10'h001;
  localparam logic [9:0] PORT_DISABLE_HI = 10'h002;
  localparam logic [9:0] SCRATCH = 10'h003;

  logic                core_rst_n;
  logic                axi_reset_n;
  (* keep *) logic     port0_rst_n_q;
  (* keep *) logic     port1_rst_n_q;
  (* keep *) logic     port2_rst_n_q;
  (* keep *) logic     port3_rst_n_q;
  (* keep *) logic     rtab_rst_n_q;
  (* keep *) logic     port0_inner_rst_n_q;
  (* keep *) logic     port1_inner_rst_n_q;
  (* keep *) logic     port2_inner_rst_n_q;
  (* keep *) logic     port3_inner_rst_n_q;
  logic                axi_front_rst_n;
  logic [3:0]          port_rst_n;
  logic [3:0]          port_inner_rst_n;
  logic [3:0]          port_live;
  logic [3:0]          port_cr_valid;
  logic [3:0]          port_cr_shared;
  logic [3:0]          port_init_done;
  logic                init_done_q;
  logic [4:0][7:0]     chain;
  logic [7:0]          unused_rtab_scan;
  logic [3:0]          unused_scan_in;
  logic [3:0]          rbo_valid;
  logic [3:0]          rbo_head;
  logic [3:0]          rbo_tail;
  logic [3:0][2:0]     rbo_vc;
  logic [3:0][5:0]     rbo_dest;
  logic [3:0][127:0]   rbo_flit;
  logic [3:0]          xbc_cr_valid;
  logic [3:0][2:0]     xbc_cr_vc;
  logic [3:0]          port_lkq_valid;
  logic [3:0][7:0]     port_lkq_index;
  logic [3:0]          port_lkr_valid;
  logic [3:0][127:0]   port_lkr_entry;
  logic [3:0]          rtab_lkq_valid;
  logic [3:0][7:0]     rtab_lkq_index;
  logic [3:0]          rtab_lkr_valid;
  logic [3:0][127:0]   rtab_lkr_entry;
  logic [3:0]          fbk_valid;
  logic [3:0][16:0]    fbk_record;
  logic [3:0]          fbk_credit;
  logic                cgb_valid;
  logic [2:0]          cgb_group;
  logic [23:0]         cgb_level;
  logic [5:0]          cfg_req;
  logic                cfg_write;
  logic [11:2]         cfg_addr;
  logic [31:0]         cfg_wdata;
  logic [5:0]          cfg_ack;
  logic [5:0][31:0]    cfg_rdata;
  logic [31:0]         port_disable_lo_q;
  logic [31:0]         port_disable_hi_q;
  logic [31:0]         scratch_q;
  logic [31:0]         top_read_value;
  logic                top_ack_q;
  logic [31:0]         top_rdata_q;

  // Synchronize both resets
  ipt_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(core_rst_n)
  );

  ipt_reset_sync u_axi_reset (
    .clk(axi_clk),
    .rst_n_in(axi_rst_n),
    .rst_n_out(axi_reset_n)
  );

  // Clear the AXI front end from the first edge that samples the pin low
  // Through the synchronizer alone the front end would run two more edges into the reset, complete an
  // access that the master has withdrawn, and raise its response after the pin rises.
  assign axi_front_rst_n = axi_rst_n & axi_reset_n;

  // Register the core reset once per partition
  // Keep the five equal registers apart, because synthesis would merge them
  // and each one must be placed next to its own partition. The attribute on
  // the block marks the flops, the one on each declaration only the net.
  (* keep *)
  always_ff @(posedge clk) begin
    port0_rst_n_q <= core_rst_n;
    port1_rst_n_q <= core_rst_n;
    port2_rst_n_q <= core_rst_n;
    port3_rst_n_q <= core_rst_n;
    rtab_rst_n_q <= core_rst_n;
  end

  assign port_rst_n = {port3_rst_n_q, port2_rst_n_q, port1_rst_n_q, port0_rst_n_q};

  // Follow each port's own reset register
  // These copies stand in the top for the register inside the port, so the top knows when the
  // port's registers and the route table's have cleared. Both partitions sit two stages behind
  // core_rst_n.
  (* keep *)
  always_ff @(posedge clk) begin
    port0_inner_rst_n_q <= port0_rst_n_q;
    port1_inner_rst_n_q <= port1_rst_n_q;
    port2_inner_rst_n_q <= port2_rst_n_q;
    port3_inner_rst_n_q <= port3_rst_n_q;
  end

  assign port_inner_rst_n = {port3_inner_rst_n_q, port2_inner_rst_n_q, port1_inner_rst_n_q, port0_inner_rst_n_q};

  // Hold each port's link credits and row bus until the port has cleared
  // A port clears at the third edge after core_rst_n falls, while a link partner or the crossbar that
  // synchronizes the same pin leaves its reset about two edges after the pin rises. After a short
  // pulse the port would still return credits and send flits in that gap, which the partner keeps
  // and the port then forgets. The row-bus stages, the lookup hops and the round-trip check reset on
  // the same term, so nothing from before a port's reset outlives it.
  assign port_live = {4{core_rst_n}} & port_rst_n & port_inner_rst_n;

  // Leave the chains to the flow
  assign chain[0] = scan_in[7:0];
  assign unused_scan_in = scan_in[11:8];
  assign scan_out = '0;

  // Port partitions
  ipt_port u_port0 (
    .clk(clk),
    .rst_n(port_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(chain[0]),
    .scan_out(chain[1]),
    .lnk_rx_valid(lnk0_rx_valid),
    .lnk_rx_flit(lnk0_rx_flit),
    .lnk_rx_vc(lnk0_rx_vc),
    .lnk_rx_head(lnk0_rx_head),
    .lnk_rx_tail(lnk0_rx_tail),
    .lnk_rx_shared(lnk0_rx_shared),
    .lnk_cr_valid(port_cr_valid[0]),
    .lnk_cr_vc(lnk0_cr_vc),
    .lnk_cr_shared(port_cr_shared[0]),
    .rbo_valid(rbo_valid[0]),
    .rbo_head(rbo_head[0]),
    .rbo_tail(rbo_tail[0]),
    .rbo_vc(rbo_vc[0]),
    .rbo_dest(rbo_dest[0]),
    .rbo_flit(rbo_flit[0]),
    .xbc_cr_valid(xbc_cr_valid[0]),
    .xbc_cr_vc(xbc_cr_vc[0]),
    .lkq_valid(port_lkq_valid[0]),
    .lkq_index(port_lkq_index[0]),
    .lkr_valid(port_lkr_valid[0]),
    .lkr_entry(port_lkr_entry[0]),
    .fbk_valid(fbk_valid[0]),
    .fbk_record(fbk_record[0]),
    .fbk_credit(fbk_credit[0]),
    .cgb_valid(cgb_valid),
    .cgb_group(cgb_group),
    .cgb_level(cgb_level),
    .cfg_req(cfg_req[1]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[1]),
    .cfg_rdata(cfg_rdata[1]),
    .init_done(port_init_done[0])
  );
  ipt_port u_port1 (
    .clk(clk),
    .rst_n(port_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(chain[1]),
    .scan_out(chain[2]),
    .lnk_rx_valid(lnk1_rx_valid),
    .lnk_rx_flit(lnk1_rx_flit),
    .lnk_rx_vc(lnk1_rx_vc),
    .lnk_rx_head(lnk1_rx_head),
    .lnk_rx_tail(lnk1_rx_tail),
    .lnk_rx_shared(lnk1_rx_shared),
    .lnk_cr_valid(port_cr_valid[1]),
    .lnk_cr_vc(lnk1_cr_vc),
    .lnk_cr_shared(port_cr_shared[1]),
    .rbo_valid(rbo_valid[1]),
    .rbo_head(rbo_head[1]),
    .rbo_tail(rbo_tail[1]),
    .rbo_vc(rbo_vc[1]),
    .rbo_dest(rbo_dest[1]),
    .rbo_flit(rbo_flit[1]),
    .xbc_cr_valid(xbc_cr_valid[1]),
    .xbc_cr_vc(xbc_cr_vc[1]),
    .lkq_valid(port_lkq_valid[1]),
    .lkq_index(port_lkq_index[1]),
    .lkr_valid(port_lkr_valid[1]),
    .lkr_entry(port_lkr_entry[1]),
    .fbk_valid(fbk_valid[1]),
    .fbk_record(fbk_record[1]),
    .fbk_credit(fbk_credit[1]),
    .cgb_valid(cgb_valid),
    .cgb_group(cgb_group),
    .cgb_level(cgb_level),
    .cfg_req(cfg_req[2]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[2]),
    .cfg_rdata(cfg_rdata[2]),
    .init_done(port_init_done[1])
  );
  ipt_port u_port2 (
    .clk(clk),
    .rst_n(port_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(chain[2]),
    .scan_out(chain[3]),
    .lnk_rx_valid(lnk2_rx_valid),
    .lnk_rx_flit(lnk2_rx_flit),
    .lnk_rx_vc(lnk2_rx_vc),
    .lnk_rx_head(lnk2_rx_head),
    .lnk_rx_tail(lnk2_rx_tail),
    .lnk_rx_shared(lnk2_rx_shared),
    .lnk_cr_valid(port_cr_valid[2]),
    .lnk_cr_vc(lnk2_cr_vc),
    .lnk_cr_shared(port_cr_shared[2]),
    .rbo_valid(rbo_valid[2]),
    .rbo_head(rbo_head[2]),
    .rbo_tail(rbo_tail[2]),
    .rbo_vc(rbo_vc[2]),
    .rbo_dest(rbo_dest[2]),
    .rbo_flit(rbo_flit[2]),
    .xbc_cr_valid(xbc_cr_valid[2]),
    .xbc_cr_vc(xbc_cr_vc[2]),
    .lkq_valid(port_lkq_valid[2]),
    .lkq_index(port_lkq_index[2]),
    .lkr_valid(port_lkr_valid[2]),
    .lkr_entry(port_lkr_entry[2]),
    .fbk_valid(fbk_valid[2]),
    .fbk_record(fbk_record[2]),
    .fbk_credit(fbk_credit[2]),
    .cgb_valid(cgb_valid),
    .cgb_group(cgb_group),
    .cgb_level(cgb_level),
    .cfg_req(cfg_req[3]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[3]),
    .cfg_rdata(cfg_rdata[3]),
    .init_done(port_init_done[2])
  );
  ipt_port u_port3 (
    .clk(clk),
    .rst_n(port_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(chain[3]),
    .scan_out(chain[4]),
    .lnk_rx_valid(lnk3_rx_valid),
    .lnk_rx_flit(lnk3_rx_flit),
    .lnk_rx_vc(lnk3_rx_vc),
    .lnk_rx_head(lnk3_rx_head),
    .lnk_rx_tail(lnk3_rx_tail),
    .lnk_rx_shared(lnk3_rx_shared),
    .lnk_cr_valid(port_cr_valid[3]),
    .lnk_cr_vc(lnk3_cr_vc),
    .lnk_cr_shared(port_cr_shared[3]),
    .rbo_valid(rbo_valid[3]),
    .rbo_head(rbo_head[3]),
    .rbo_tail(rbo_tail[3]),
    .rbo_vc(rbo_vc[3]),
    .rbo_dest(rbo_dest[3]),
    .rbo_flit(rbo_flit[3]),
    .xbc_cr_valid(xbc_cr_valid[3]),
    .xbc_cr_vc(xbc_cr_vc[3]),
    .lkq_valid(port_lkq_valid[3]),
    .lkq_index(port_lkq_index[3]),
    .lkr_valid(port_lkr_valid[3]),
    .lkr_entry(port_lkr_entry[3]),
    .fbk_valid(fbk_valid[3]),
    .fbk_record(fbk_record[3]),
    .fbk_credit(fbk_credit[3]),
    .cgb_valid(cgb_valid),
    .cgb_group(cgb_group),
    .cgb_level(cgb_level),
    .cfg_req(cfg_req[4]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[4]),
    .cfg_rdata(cfg_rdata[4]),
    .init_done(port_init_done[3])
  );

  // Route-table partition
  ipt_rtab u_rtab (
    .clk(clk),
    .rst_n(rtab_rst_n_q),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(chain[4]),
    .scan_out(unused_rtab_scan),
    .lkq0_valid(rtab_lkq_valid[0]),
    .lkq0_index(rtab_lkq_index[0]),
    .lkq1_valid(rtab_lkq_valid[1]),
    .lkq1_index(rtab_lkq_index[1]),
    .lkq2_valid(rtab_lkq_valid[2]),
    .lkq2_index(rtab_lkq_index[2]),
    .lkq3_valid(rtab_lkq_valid[3]),
    .lkq3_index(rtab_lkq_index[3]),
    .lkr0_valid(rtab_lkr_valid[0]),
    .lkr0_entry(rtab_lkr_entry[0]),
    .lkr1_valid(rtab_lkr_valid[1]),
    .lkr1_entry(rtab_lkr_entry[1]),
    .lkr2_valid(rtab_lkr_valid[2]),
    .lkr2_entry(rtab_lkr_entry[2]),
    .lkr3_valid(rtab_lkr_valid[3]),
    .lkr3_entry(rtab_lkr_entry[3]),
    .fbk0_valid(fbk_valid[0]),
    .fbk0_record(fbk_record[0]),
    .fbk0_credit(fbk_credit[0]),
    .fbk1_valid(fbk_valid[1]),
    .fbk1_record(fbk_record[1]),
    .fbk1_credit(fbk_credit[1]),
    .fbk2_valid(fbk_valid[2]),
    .fbk2_record(fbk_record[2]),
    .fbk2_credit(fbk_credit[2]),
    .fbk3_valid(fbk_valid[3]),
    .fbk3_record(fbk_record[3]),
    .fbk3_credit(fbk_credit[3]),
    .cfg_req(cfg_req[5]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[5]),
    .cfg_rdata(cfg_rdata[5])
  );

  // Gate the link credit returns
  assign lnk0_cr_valid = port_cr_valid[0] & port_live[0];
  assign lnk1_cr_valid = port_cr_valid[1] & port_live[1];
  assign lnk2_cr_valid = port_cr_valid[2] & port_live[2];
  assign lnk3_cr_valid = port_cr_valid[3] & port_live[3];
  assign lnk0_cr_shared = port_cr_shared[0] & port_live[0];
  assign lnk1_cr_shared = port_cr_shared[1] & port_live[1];
  assign lnk2_cr_shared = port_cr_shared[2] & port_live[2];
  assign lnk3_cr_shared = port_cr_shared[3] & port_live[3];

  // Lookup path between the partitions
  for (genvar p = 0; p < 4; p++) begin : g_hop
    if (LOOKUP_HOP_STAGES == 1) begin : g_stage
      logic entry_clk;

      always_ff @(posedge clk) begin
        if (!port_live[p]) begin
          rtab_lkq_valid[p] <= 1'b0;
          port_lkr_valid[p] <= 1'b0;
        end
        else begin
          rtab_lkq_valid[p] <= port_lkq_valid[p];
          port_lkr_valid[p] <= rtab_lkr_valid[p];
        end
      end

      always_ff @(posedge clk) begin
        rtab_lkq_index[p] <= port_lkq_index[p];
      end

      ipt_clock_gate u_entry_gate (
        .clk(clk),
        .enable(rtab_lkr_valid[p]),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        port_lkr_entry[p] <= rtab_lkr_entry[p];
      end
    end
    else begin : g_wire
      assign rtab_lkq_valid[p] = port_lkq_valid[p];
      assign rtab_lkq_index[p] = port_lkq_index[p];
      assign port_lkr_valid[p] = rtab_lkr_valid[p];
      assign port_lkr_entry[p] = rtab_lkr_entry[p];
    end
  end

  // Row-bus stages
  ipt_rowbus_stage u_rowbus0 (
    .clk(clk),
    .rst_n(port_live[0]),
    .scan_en(scan_en),
    .rbo_valid(rbo_valid[0]),
    .rbo_head(rbo_head[0]),
    .rbo_tail(rbo_tail[0]),
    .rbo_vc(rbo_vc[0]),
    .rbo_dest(rbo_dest[0]),
    .rbo_flit(rbo_flit[0]),
    .rb_valid(rb0_valid),
    .rb_head(rb0_head),
    .rb_tail(rb0_tail),
    .rb_vc(rb0_vc),
    .rb_dest(rb0_dest),
    .rb_flit(rb0_flit),
    .xb_cr_valid(xb0_cr_valid),
    .xb_cr_vc(xb0_cr_vc),
    .xbc_cr_valid(xbc_cr_valid[0]),
    .xbc_cr_vc(xbc_cr_vc[0])
  );
  ipt_rowbus_stage u_rowbus1 (
    .clk(clk),
    .rst_n(port_live[1]),
    .scan_en(scan_en),
    .rbo_valid(rbo_valid[1]),
    .rbo_head(rbo_head[1]),
    .rbo_tail(rbo_tail[1]),
    .rbo_vc(rbo_vc[1]),
    .rbo_dest(rbo_dest[1]),
    .rbo_flit(rbo_flit[1]),
    .rb_valid(rb1_valid),
    .rb_head(rb1_head),
    .rb_tail(rb1_tail),
    .rb_vc(rb1_vc),
    .rb_dest(rb1_dest),
    .rb_flit(rb1_flit),
    .xb_cr_valid(xb1_cr_valid),
    .xb_cr_vc(xb1_cr_vc),
    .xbc_cr_valid(xbc_cr_valid[1]),
    .xbc_cr_vc(xbc_cr_vc[1])
  );
  ipt_rowbus_stage u_rowbus2 (
    .clk(clk),
    .rst_n(port_live[2]),
    .scan_en(scan_en),
    .rbo_valid(rbo_valid[2]),
    .rbo_head(rbo_head[2]),
    .rbo_tail(rbo_tail[2]),
    .rbo_vc(rbo_vc[2]),
    .rbo_dest(rbo_dest[2]),
    .rbo_flit(rbo_flit[2]),
    .rb_valid(rb2_valid),
    .rb_head(rb2_head),
    .rb_tail(rb2_tail),
    .rb_vc(rb2_vc),
    .rb_dest(rb2_dest),
    .rb_flit(rb2_flit),
    .xb_cr_valid(xb2_cr_valid),
    .xb_cr_vc(xb2_cr_vc),
    .xbc_cr_valid(xbc_cr_valid[2]),
    .xbc_cr_vc(xbc_cr_vc[2])
  );
  ipt_rowbus_stage u_rowbus3 (
    .clk(clk),
    .rst_n(port_live[3]),
    .scan_en(scan_en),
    .rbo_valid(rbo_valid[3]),
    .rbo_head(rbo_head[3]),
    .rbo_tail(rbo_tail[3]),
    .rbo_vc(rbo_vc[3]),
    .rbo_dest(rbo_dest[3]),
    .rbo_flit(rbo_flit[3]),
    .rb_valid(rb3_valid),
    .rb_head(rb3_head),
    .rb_tail(rb3_tail),
    .rb_vc(rb3_vc),
    .rb_dest(rb3_dest),
    .rb_flit(rb3_flit),
    .xb_cr_valid(xb3_cr_valid),
    .xb_cr_vc(xb3_cr_vc),
    .xbc_cr_valid(xbc_cr_valid[3]),
    .xbc_cr_vc(xbc_cr_vc[3])
  );

  // Congestion broadcast
  ipt_cong_dist u_cong_dist (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .egr_cong_lvl(egr_cong_lvl),
    .egr_cong_thr(egr_cong_thr),
    .port_disable({port_disable_hi_q, port_disable_lo_q}),
    .cgb_valid(cgb_valid),
    .cgb_group(cgb_group),
    .cgb_level(cgb_level)
  );

  // Combine the port init flags
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_done_q <= 1'b0;
    end
    else begin
      init_done_q <= &port_init_done;
    end
  end

  // Register bus master
  ipt_axil_bridge u_bridge (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_front_rst_n),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .core_init_done(init_done_q),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // Top registers
  for (genvar r = 0; r < 3; r++) begin : g_register
    logic        register_clk;
    logic        register_write;
    logic [31:0] register_q;

    assign register_write = cfg_req[0] & cfg_write & (cfg_addr == PORT_DISABLE_LO + 10'(r));

    ipt_clock_gate u_register_gate (
      .clk(clk),
      .enable(register_write | ~core_rst_n),
      .scan_en(scan_en),
      .gated_clk(register_clk)
    );

    always_ff @(posedge register_clk) begin
      if (!core_rst_n) begin
        register_q <= '0;
      end
      else begin
        register_q <= cfg_wdata;
      end
    end
  end

  assign port_disable_lo_q = g_register[0].register_q;
  assign port_disable_hi_q = g_register[1].register_q;
  assign scratch_q = g_register[2].register_q;

  always_comb begin
    case (cfg_addr)
      TILE_ID: top_read_value = TILE_ID_VALUE;
      PORT_DISABLE_LO: top_read_value = port_disable_lo_q;
      PORT_DISABLE_HI: top_read_value = port_disable_hi_q;
      SCRATCH: top_read_value = scratch_q;
      default: top_read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      top_ack_q <= 1'b0;
    end
    else begin
      top_ack_q <= cfg_req[0];
    end
  end

  always_ff @(posedge clk) begin
    top_rdata_q <= top_read_value;
  end

  assign cfg_ack[0] = top_ack_q;
  assign cfg_rdata[0] = top_rdata_q;

  // Check the lookup round trip at every port
  for (genvar p = 0; p < 4; p++) begin : g_round_trip
    logic [2:0] outstanding_q;
    logic [3:0] history_q;
    logic [2:0] recent;

    always_ff @(posedge clk) begin
      if (!port_live[p]) begin
        outstanding_q <= '0;
        history_q <= '0;
      end
      else begin
        outstanding_q <= outstanding_q + 3'(port_lkq_valid[p]) - 3'(port_lkr_valid[p]);
        history_q <= {history_q[2:0], port_lkq_valid[p]};
      end
    end

    assign recent = 3'(history_q[0]) + 3'(history_q[1]) + 3'(history_q[2]) + 3'(history_q[3]);

`ifndef SYNTHESIS
    // Arm the check at the first reset that has passed every stage
    // The reset registers power up with arbitrary values, so the first cycles are left out.
    // verilator lint_off PROCASSINIT
    logic [2:0] clocked_q = 3'b000;
    logic check_armed = 1'b0;

    always_ff @(posedge clk) begin
      clocked_q <= {clocked_q[1:0], 1'b1};
      if (clocked_q[2] && !port_inner_rst_n[p]) begin
        check_armed <= 1'b1;
      end
    end
    // verilator lint_on PROCASSINIT

    // A request still open after five cycles would be registered in the
    // port more than six cycles after it left
    always_ff @(posedge clk) begin
      if (check_armed & port_live[p]) begin
        assert (outstanding_q - 3'(port_lkr_valid[p]) <= recent);
        assert (!(port_lkr_valid[p] && outstanding_q == 3'd0));
      end
    end
`endif
  end

endmodule
