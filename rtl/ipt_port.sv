// Port partition
module ipt_port
  import ipt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out,

  input  logic         lnk_rx_valid,
  input  logic [127:0] lnk_rx_flit,
  input  logic [2:0]   lnk_rx_vc,
  input  logic         lnk_rx_head,
  input  logic         lnk_rx_tail,
  input  logic         lnk_rx_shared,
  output logic         lnk_cr_valid,
  output logic [2:0]   lnk_cr_vc,
  output logic         lnk_cr_shared,

  output logic         rbo_valid,
  output logic         rbo_head,
  output logic         rbo_tail,
  output logic [2:0]   rbo_vc,
  output logic [5:0]   rbo_dest,
  output logic [127:0] rbo_flit,
  input  logic         xbc_cr_valid,
  input  logic [2:0]   xbc_cr_vc,

  output logic         lkq_valid,
  output logic [7:0]   lkq_index,
  input  logic         lkr_valid,
  input  logic [127:0] lkr_entry,

  output logic         fbk_valid,
  output logic [16:0]  fbk_record,
  input  logic         fbk_credit,

  input  logic         cgb_valid,
  input  logic [2:0]   cgb_group,
  input  logic [23:0]  cgb_level,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [11:2]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  output logic         init_done
);

  // Data path to decision path
  logic         hd_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]  hd_info;
  logic [2:0]   hd_vc;
  // verilator lint_on UNUSEDSIGNAL
  logic [6:0]   hd_slot;
  logic         wb_valid;
  logic [6:0]   wb_slot;
  logic         cfg_enable;
  logic [14:0]  cfg_timeout;
  logic [15:0]  cfg_prescale;
  logic [3:0]   cfg_nm_bias;
  logic [15:0]  cfg_lfsr_seed;
  logic         cfg_lfsr_load;
  logic [7:0]   cfg_hash_seed;

  // Decision path to data path
  logic [5:0]   hq_count;
  logic         wb_ready;
  logic         dec_valid;
  logic [6:0]   dec_slot;
  logic [5:0]   dec_dest;
  logic         dec_discard;
  logic         dec_nonmin;
  logic         ev_decision;
  logic         ev_flowlet_hit;
  logic         ev_route_drop;

  // Data path internal wires
  logic         datapath_reset_n;
  logic         decision_reset_n;
  logic [2:0]   flit_vc;
  logic         flit_pool;
  logic         credit_ok;
  logic         receive_valid;
  logic         consume_valid;
  logic         write_valid;
  logic         write_head;
  logic         write_tail;
  logic         write_pool;
  logic [127:0] write_flit;
  logic [6:0]   write_slot;
  logic [7:0]   back_full;
  logic         close_valid;
  logic [7:0]   fetch_room_next;
  logic [7:0]   fetch_grant;
  logic [6:0]   fetch_slot;
  logic [BUF_DEPTH/8-1:0] fetch_group;
  logic [7:0]   fetch_offset;
  logic         fetch_head;
  logic         fetch_tail;
  logic         fetch_pool;
  logic [7:0]   fetch_pending;
  logic         read_valid;
  logic [6:0]   read_slot;
  logic [127:0] read_flit;
  logic         free_valid;
  logic [6:0]   free_slot;
  logic [2:0]   free_vc;
  logic         free_pool;
  logic         release_valid;
  logic [6:0]   release_slot;
  logic         release_pool;
  logic         ev_rx_flit;
  logic         ev_rx_packet;
  logic         ev_drop_nocredit;
  logic         ev_drop_framing;
  logic         ev_fbk_forwarded;
  logic         ev_fbk_drop;
  logic         ev_tx_flit;

  // Register the reset once for each half of the partition
  always_ff @(posedge clk) begin
    datapath_reset_n <= rst_n;
    decision_reset_n <= rst_n;
  end

  // Leave the scan chains to the flow
  assign scan_out = 8'd0;

  ipt_port_rx u_rx (
    .clk              (clk),
    .rst_n            (datapath_reset_n),
    .scan_en          (scan_en),
    .lnk_rx_valid     (lnk_rx_valid),
    .lnk_rx_flit      (lnk_rx_flit),
    .lnk_rx_vc        (lnk_rx_vc),
    .lnk_rx_head      (lnk_rx_head),
    .lnk_rx_tail      (lnk_rx_tail),
    .lnk_rx_shared    (lnk_rx_shared),
    .flit_vc          (flit_vc),
    .flit_pool        (flit_pool),
    .credit_ok        (credit_ok),
    .receive_valid    (receive_valid),
    .consume_valid    (consume_valid),
    .write_valid      (write_valid),
    .write_head       (write_head),
    .write_tail       (write_tail),
    .write_pool       (write_pool),
    .write_flit       (write_flit),
    .write_slot       (write_slot),
    .close_valid      (close_valid),
    .hd_valid         (hd_valid),
    .hd_info          (hd_info),
    .hd_vc            (hd_vc),
    .hd_slot          (hd_slot),
    .fbk_valid        (fbk_valid),
    .fbk_record       (fbk_record),
    .fbk_credit       (fbk_credit),
    .ev_rx_flit       (ev_rx_flit),
    .ev_rx_packet     (ev_rx_packet),
    .ev_drop_nocredit (ev_drop_nocredit),
    .ev_drop_framing  (ev_drop_framing),
    .ev_fbk_forwarded (ev_fbk_forwarded),
    .ev_fbk_drop      (ev_fbk_drop)
  );

  ipt_port_credit u_credit (
    .clk           (clk),
    .rst_n         (datapath_reset_n),
    .cfg_enable    (cfg_enable),
    .init_done     (init_done),
    .hq_count      (hq_count),
    .flit_vc       (flit_vc),
    .flit_pool     (flit_pool),
    .credit_ok     (credit_ok),
    .receive_valid (receive_valid),
    .consume_valid (consume_valid),
    .free_valid    (free_valid),
    .free_vc       (free_vc),
    .free_pool     (free_pool),
    .release_valid (release_valid),
    .release_pool  (release_pool),
    .lnk_cr_valid  (lnk_cr_valid),
    .lnk_cr_vc     (lnk_cr_vc),
    .lnk_cr_shared (lnk_cr_shared)
  );

  ipt_port_buf u_buf (
    .clk             (clk),
    .rst_n           (datapath_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .write_valid     (write_valid),
    .write_vc        (flit_vc),
    .write_head      (write_head),
    .write_tail      (write_tail),
    .write_pool      (write_pool),
    .write_flit      (write_flit),
    .write_slot      (write_slot),
    .close_valid     (close_valid),
    .close_vc        (flit_vc),
    .back_full       (back_full),
    .fetch_room_next (fetch_room_next),
    .fetch_grant     (fetch_grant),
    .fetch_slot      (fetch_slot),
    .fetch_group     (fetch_group),
    .fetch_offset    (fetch_offset),
    .fetch_head      (fetch_head),
    .fetch_tail      (fetch_tail),
    .fetch_pool      (fetch_pool),
    .fetch_pending   (fetch_pending),
    .read_valid      (read_valid),
    .read_slot       (read_slot),
    .read_flit       (read_flit),
    .free_valid      (free_valid),
    .free_slot       (free_slot),
    .release_valid   (release_valid),
    .release_slot    (release_slot)
  );

  ipt_port_sched u_sched (
    .clk             (clk),
    .rst_n           (datapath_reset_n),
    .scan_en         (scan_en),
    .dec_valid       (dec_valid),
    .dec_slot        (dec_slot),
    .dec_dest        (dec_dest),
    .dec_discard     (dec_discard),
    .dec_nonmin      (dec_nonmin),
    .write_valid     (write_valid),
    .write_slot      (write_slot),
    .write_vc        (flit_vc),
    .write_head      (write_head),
    .write_tail      (write_tail),
    .write_pool      (write_pool),
    .back_full       (back_full),
    .close_valid     (close_valid),
    .close_vc        (flit_vc),
    .fetch_pending   (fetch_pending),
    .fetch_room_next (fetch_room_next),
    .fetch_grant     (fetch_grant),
    .fetch_slot      (fetch_slot),
    .fetch_group     (fetch_group),
    .fetch_offset    (fetch_offset),
    .fetch_head      (fetch_head),
    .fetch_tail      (fetch_tail),
    .fetch_pool      (fetch_pool),
    .read_valid      (read_valid),
    .read_slot       (read_slot),
    .read_flit       (read_flit),
    .free_valid      (free_valid),
    .free_slot       (free_slot),
    .free_vc         (free_vc),
    .free_pool       (free_pool),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .release_pool    (release_pool),
    .xbc_cr_valid    (xbc_cr_valid),
    .xbc_cr_vc       (xbc_cr_vc),
    .rbo_valid       (rbo_valid),
    .rbo_head        (rbo_head),
    .rbo_tail        (rbo_tail),
    .rbo_vc          (rbo_vc),
    .rbo_dest        (rbo_dest),
    .rbo_flit        (rbo_flit),
    .wb_valid        (wb_valid),
    .wb_slot         (wb_slot),
    .wb_ready        (wb_ready),
    .ev_tx_flit      (ev_tx_flit)
  );

  ipt_port_csr u_csr (
    .clk              (clk),
    .rst_n            (datapath_reset_n),
    .scan_en          (scan_en),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .init_done        (init_done),
    .cfg_enable       (cfg_enable),
    .cfg_timeout      (cfg_timeout),
    .cfg_prescale     (cfg_prescale),
    .cfg_nm_bias      (cfg_nm_bias),
    .cfg_lfsr_seed    (cfg_lfsr_seed),
    .cfg_lfsr_load    (cfg_lfsr_load),
    .cfg_hash_seed    (cfg_hash_seed),
    .ev_rx_flit       (ev_rx_flit),
    .ev_rx_packet     (ev_rx_packet),
    .ev_drop_nocredit (ev_drop_nocredit),
    .ev_drop_framing  (ev_drop_framing),
    .ev_fbk_forwarded (ev_fbk_forwarded),
    .ev_fbk_drop      (ev_fbk_drop),
    .ev_route_drop    (ev_route_drop),
    .ev_decision      (ev_decision),
    .ev_flowlet_hit   (ev_flowlet_hit),
    .ev_tx_flit       (ev_tx_flit)
  );

  // Decision path internal wires
  logic [7:0]   hash_flow;
  logic [15:0]  tick_time;
  logic         lookup_ready;
  logic         flowlet_ready;
  logic         issue_valid;
  logic [7:0]   issue_route;
  logic [7:0]   issue_flow;
  logic         issue_mark;
  logic [6:0]   issue_slot;
  logic [15:0]  issue_time;
  logic         resp_valid;
  logic [127:0] resp_entry;
  logic         resp_mark;
  logic [6:0]   resp_slot;
  logic         flow_pop;
  logic         flow_young;
  logic [5:0]   flow_port;
  logic [3:0]   flow_slot;
  logic         dec_writeback;
  logic [5:0]   dec_flow_port;
  logic [3:0]   dec_flow_slot;

  ipt_port_hash u_hash (
    .flow       (hd_info[63:16]),
    .seed       (cfg_hash_seed),
    .flow_index (hash_flow)
  );

  ipt_port_headq u_headq (
    .clk           (clk),
    .rst_n         (decision_reset_n),
    .scan_en       (scan_en),
    .hd_valid      (hd_valid),
    .hd_route      (hd_info[7:0]),
    .hd_mark       (hd_info[9]),
    .hd_slot       (hd_slot),
    .hd_flow       (hash_flow),
    .tick_time     (tick_time),
    .lookup_ready  (lookup_ready),
    .flowlet_ready (flowlet_ready),
    .issue_valid   (issue_valid),
    .issue_route   (issue_route),
    .issue_flow    (issue_flow),
    .issue_mark    (issue_mark),
    .issue_slot    (issue_slot),
    .issue_time    (issue_time),
    .hq_count      (hq_count)
  );

  ipt_port_lookup u_lookup (
    .clk          (clk),
    .rst_n        (decision_reset_n),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid),
    .issue_route  (issue_route),
    .issue_mark   (issue_mark),
    .issue_slot   (issue_slot),
    .lookup_ready (lookup_ready),
    .lkq_valid    (lkq_valid),
    .lkq_index    (lkq_index),
    .lkr_valid    (lkr_valid),
    .lkr_entry    (lkr_entry),
    .resp_valid   (resp_valid),
    .resp_entry   (resp_entry),
    .resp_mark    (resp_mark),
    .resp_slot    (resp_slot)
  );

  ipt_port_flowlet u_flowlet (
    .clk           (clk),
    .rst_n         (decision_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .cfg_timeout   (cfg_timeout),
    .cfg_prescale  (cfg_prescale),
    .tick_time     (tick_time),
    .init_done     (init_done),
    .issue_valid   (issue_valid),
    .issue_flow    (issue_flow),
    .issue_time    (issue_time),
    .flowlet_ready (flowlet_ready),
    .flow_pop      (flow_pop),
    .flow_young    (flow_young),
    .flow_port     (flow_port),
    .flow_slot     (flow_slot),
    .dec_valid     (dec_valid),
    .dec_slot      (dec_slot),
    .dec_writeback (dec_writeback),
    .dec_flow_port (dec_flow_port),
    .dec_flow_slot (dec_flow_slot),
    .wb_valid      (wb_valid),
    .wb_slot       (wb_slot),
    .wb_ready      (wb_ready)
  );

  ipt_port_select u_select (
    .clk            (clk),
    .rst_n          (decision_reset_n),
    .scan_en        (scan_en),
    .cgb_valid      (cgb_valid),
    .cgb_group      (cgb_group),
    .cgb_level      (cgb_level),
    .cfg_nm_bias    (cfg_nm_bias),
    .cfg_lfsr_seed  (cfg_lfsr_seed),
    .cfg_lfsr_load  (cfg_lfsr_load),
    .resp_valid     (resp_valid),
    .resp_entry     (resp_entry),
    .resp_mark      (resp_mark),
    .resp_slot      (resp_slot),
    .flow_pop       (flow_pop),
    .flow_young     (flow_young),
    .flow_port      (flow_port),
    .flow_slot      (flow_slot),
    .dec_valid      (dec_valid),
    .dec_slot       (dec_slot),
    .dec_dest       (dec_dest),
    .dec_discard    (dec_discard),
    .dec_nonmin     (dec_nonmin),
    .dec_writeback  (dec_writeback),
    .dec_flow_port  (dec_flow_port),
    .dec_flow_slot  (dec_flow_slot),
    .ev_decision    (ev_decision),
    .ev_flowlet_hit (ev_flowlet_hit),
    .ev_route_drop  (ev_route_drop)
  );

endmodule
