// Link receive
module ipt_port_rx
  import ipt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         lnk_rx_valid,
  input  logic [127:0] lnk_rx_flit,
  input  logic [2:0]   lnk_rx_vc,
  input  logic         lnk_rx_head,
  input  logic         lnk_rx_tail,
  input  logic         lnk_rx_shared,

  output logic [2:0]   flit_vc,
  output logic         flit_pool,
  input  logic         credit_ok,
  output logic         receive_valid,
  output logic         consume_valid,

  output logic         write_valid,
  output logic         write_head,
  output logic         write_tail,
  output logic         write_pool,
  output logic [127:0] write_flit,
  input  logic [6:0]   write_slot,
  output logic         close_valid,

  output logic         hd_valid,
  output logic [63:0]  hd_info,
  output logic [2:0]   hd_vc,
  output logic [6:0]   hd_slot,

  output logic         fbk_valid,
  output logic [16:0]  fbk_record,
  input  logic         fbk_credit,

  output logic         ev_rx_flit,
  output logic         ev_rx_packet,
  output logic         ev_drop_nocredit,
  output logic         ev_drop_framing,
  output logic         ev_fbk_forwarded,
  output logic         ev_fbk_drop
);

  logic         link_clk;
  logic         rx_valid;
  logic [127:0] rx_flit;
  logic [2:0]   rx_vc;
  logic         rx_head;
  logic         rx_tail;
  logic         rx_shared;
  logic         rx_claim;
  logic         rx_opening;

  logic [7:0]   vc_open;
  logic [7:0]   vc_feedback;
  logic         open_now;
  logic         feedback_now;
  logic         feedback_type;
  logic         accept;
  logic         head_on_open;
  logic         orphan;
  logic         feedback_head;
  logic         feedback_flit;

  logic         record_clk;
  logic         fbk_credit_in;
  logic [2:0]   fbk_credits;
  logic         fbk_send;

  // Register the link, flit bits only when valid
  ipt_clock_gate u_link_gate (
    .clk       (clk),
    .enable    (lnk_rx_valid),
    .scan_en   (scan_en),
    .gated_clk (link_clk)
  );

  always_ff @(posedge link_clk) begin
    rx_flit <= lnk_rx_flit;
    rx_vc <= lnk_rx_vc;
    rx_head <= lnk_rx_head;
    rx_tail <= lnk_rx_tail;
    rx_shared <= lnk_rx_shared;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= lnk_rx_valid;
    end
  end

  // Copy the pool claim and the head mark for the checks
  // The buffer's per-slot bits load rx_shared and rx_head heavily, so the credit check and the
  // framing get their own flops, which hold the marks of a valid flit only.
  always_ff @(posedge clk) begin
    rx_claim <= lnk_rx_valid & lnk_rx_shared;
    rx_opening <= lnk_rx_valid & lnk_rx_head;
  end

  // Check the credit
  assign flit_vc = rx_vc;
  assign flit_pool = rx_claim;
  assign accept = rx_valid & credit_ok;
  assign receive_valid = accept;

  // Classify against the VC framing state
  assign open_now = vc_open[rx_vc];
  assign feedback_now = vc_feedback[rx_vc];
  assign feedback_type = rx_flit[8];
  assign head_on_open = accept & rx_opening & open_now;
  assign orphan = accept & ~rx_opening & ~open_now;
  assign feedback_head = accept & rx_opening & feedback_type;
  assign feedback_flit = feedback_head | (accept & ~rx_opening & open_now & feedback_now);

  assign write_valid = accept & ((rx_opening & ~feedback_type) | (~rx_opening & open_now & ~feedback_now));
  assign write_head = rx_head;
  assign write_tail = rx_tail;
  assign write_pool = rx_shared;
  assign write_flit = rx_flit;
  assign close_valid = head_on_open & ~feedback_now;
  assign consume_valid = orphan | feedback_flit;

  // Update the framing state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vc_open <= 8'd0;
      vc_feedback <= 8'd0;
    end else if (accept) begin
      if (rx_opening) begin
        vc_open[rx_vc] <= ~rx_tail;
        vc_feedback[rx_vc] <= feedback_type;
      end else if (rx_tail) begin
        vc_open[rx_vc] <= 1'b0;
      end
    end
  end

  // Announce data heads to the decision path
  assign hd_valid = accept & rx_opening & ~feedback_type;
  assign hd_info = rx_flit[63:0];
  assign hd_vc = rx_vc;
  assign hd_slot = write_slot;

  // Forward feedback records while credits last
  assign fbk_send = feedback_head & (fbk_credits != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fbk_credit_in <= 1'b0;
      fbk_credits <= 3'(FBK_CREDITS);
      fbk_valid <= 1'b0;
    end else begin
      fbk_credit_in <= fbk_credit;
      fbk_credits <= fbk_credits - 3'(fbk_send) + 3'(fbk_credit_in);
      fbk_valid <= fbk_send;
    end
  end

  ipt_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (fbk_send),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    fbk_record <= {rx_flit[26:24], rx_flit[21:16], rx_flit[7:0]};
  end

  // Report counter events
  assign ev_rx_flit = accept;
  assign ev_rx_packet = hd_valid;
  assign ev_drop_nocredit = rx_valid & ~credit_ok;
  assign ev_drop_framing = head_on_open | orphan;
  assign ev_fbk_forwarded = fbk_send;
  assign ev_fbk_drop = feedback_head & ~fbk_send;

endmodule
