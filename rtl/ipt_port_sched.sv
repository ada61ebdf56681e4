// Row-bus scheduler
module ipt_port_sched
  import ipt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         dec_valid,
  input  logic [6:0]   dec_slot,
  input  logic [5:0]   dec_dest,
  input  logic         dec_discard,
  input  logic         dec_nonmin,

  input  logic         write_valid,
  input  logic [6:0]   write_slot,
  input  logic [2:0]   write_vc,
  input  logic         write_head,
  input  logic         write_tail,
  input  logic         write_pool,
  output logic [7:0]   back_full,
  input  logic         close_valid,
  input  logic [2:0]   close_vc,
  input  logic [7:0]   fetch_pending,

  output logic [7:0]   fetch_room_next,
  input  logic [7:0]   fetch_grant,
  input  logic [6:0]   fetch_slot,
  input  logic [BUF_DEPTH/8-1:0] fetch_group,
  input  logic [7:0]   fetch_offset,
  input  logic         fetch_head,
  input  logic         fetch_tail,
  input  logic         fetch_pool,

  output logic         read_valid,
  output logic [6:0]   read_slot,
  input  logic [127:0] read_flit,

  output logic         free_valid,
  output logic [6:0]   free_slot,
  output logic [2:0]   free_vc,
  output logic         free_pool,
  output logic         release_valid,
  output logic [6:0]   release_slot,
  output logic         release_pool,

  input  logic         xbc_cr_valid,
  input  logic [2:0]   xbc_cr_vc,

  output logic         rbo_valid,
  output logic         rbo_head,
  output logic         rbo_tail,
  output logic [2:0]   rbo_vc,
  output logic [5:0]   rbo_dest,
  output logic [127:0] rbo_flit,

  output logic         wb_valid,
  output logic [6:0]   wb_slot,
  input  logic         wb_ready,

  output logic         ev_tx_flit
);

  typedef struct packed {
    logic [6:0] slot;
    logic       head;
    logic       tail;
    logic       pool;
    logic       decided;
    logic [5:0] dest;
    logic       nonmin;
    logic       discard;
  } entry_t;

  logic [BUF_DEPTH-1:0] decided;
  logic [7:0]           decision [BUF_DEPTH];
  logic [BUF_DEPTH-1:0] decision_hit;
  logic [BUF_DEPTH-1:0] write_hit;

  entry_t               fetched;
  logic [7:0]           stored_decision;
  logic                 stored_decided;
  logic [BUF_DEPTH-1:0] fetch_select;
  logic                 xbc_valid_in;
  logic [2:0]           xbc_vc_in;

  logic [7:0]           eligible;
  logic [7:0]           grant;
  logic [7:0]           grant_last;
  logic [7:0]           grant_above;
  logic [7:0]           grant_upper;
  logic                 grant_any;
  logic [2:0]           grant_vc;
  entry_t               offer [NUM_VC];
  logic [5:0]           offer_dest [NUM_VC];
  logic [6:0]           offer_active_slot [NUM_VC];
  logic [6:0]           offer_packet_slot [NUM_VC];
  logic [7:0]           offer_active_pool;
  logic [7:0]           offer_discard;
  entry_t               chosen;
  logic                 chosen_discard;
  logic [5:0]           chosen_dest;
  logic [6:0]           chosen_active_slot;
  logic [6:0]           chosen_packet_slot;
  logic                 chosen_active_pool;
  logic                 send;
  logic                 rbo_mark;

  // Decode a slot number in two halves
  function automatic logic [127:0] slot_decode(input logic [6:0] slot);
    logic [15:0] upper;
    logic [7:0] lower;
    upper = 16'd1 << slot[6:3];
    lower = 8'd1 << slot[2:0];
    for (int s = 0; s < 128; s++) begin
      slot_decode[s] = upper[s/8] & lower[s%8];
    end
  endfunction

  // Hold the decision for one cycle before storing it
  // The per-slot store would load the decision registers with every slot, and they also feed
  // the grant. The store is written a cycle later from this copy, which the fetch forwards.
  logic       held_valid;
  logic [6:0] held_slot;
  logic [5:0] held_dest;
  logic       held_nonmin;
  logic       held_discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    held_slot <= dec_slot;
    held_dest <= dec_dest;
    held_nonmin <= dec_nonmin;
    held_discard <= dec_discard;
  end

  // Store decisions by head slot
  assign decision_hit = {BUF_DEPTH{held_valid}} & BUF_DEPTH'(slot_decode(held_slot));
  assign write_hit = {BUF_DEPTH{write_valid}} & BUF_DEPTH'(slot_decode(write_slot));

  for (genvar s = 0; s < BUF_DEPTH; s++) begin : g_slot
    logic decision_clk;
    logic [7:0] decision_bits;

    ipt_clock_gate u_decision_gate (
      .clk       (clk),
      .enable    (decision_hit[s]),
      .scan_en   (scan_en),
      .gated_clk (decision_clk)
    );

    always_ff @(posedge decision_clk) begin
      decision_bits <= {held_dest, held_nonmin, held_discard};
    end

    assign decision[s] = decision_bits;
  end

  // Clear the decided mark when the slot is written again
  always_ff @(posedge clk) begin
    for (int s = 0; s < BUF_DEPTH; s++) begin
      decided[s] <= decision_hit[s] | (decided[s] & ~write_hit[s]);
    end
  end

  // Build the fetched entry

  // Read the stored decision with a decoded AND-OR
  always_comb begin
    for (int s = 0; s < BUF_DEPTH; s++) begin
      fetch_select[s] = fetch_group[s/8] & fetch_offset[s%8];
    end
    stored_decided = |(fetch_select & decided);
    stored_decision = 8'd0;
    for (int s = 0; s < BUF_DEPTH; s++) begin
      stored_decision = stored_decision | ({8{fetch_select[s]}} & decision[s]);
    end
  end

  // Forward a decision not yet in the store
  // The forwarded bits are chosen from the slot compares alone, so the slower store read
  // passes a single multiplexer. The compares use the decoded fetch slot, which comes
  // earlier than its binary form.
  logic [BUF_DEPTH/8-1:0] live_group;
  logic [BUF_DEPTH/8-1:0] held_group;
  logic [7:0]             live_offset;
  logic [7:0]             held_offset;
  logic                   live_hit;
  logic                   held_hit;
  logic [7:0]             forward_decision;

  assign live_group = (BUF_DEPTH/8)'(16'd1 << dec_slot[6:3]);
  assign held_group = (BUF_DEPTH/8)'(16'd1 << held_slot[6:3]);
  assign live_offset = 8'd1 << dec_slot[2:0];
  assign held_offset = 8'd1 << held_slot[2:0];
  assign live_hit = dec_valid & (|(fetch_group & live_group)) & (|(fetch_offset & live_offset));
  assign held_hit = held_valid & (|(fetch_group & held_group)) & (|(fetch_offset & held_offset));
  assign forward_decision = live_hit ? {dec_dest, dec_nonmin, dec_discard} : {held_dest, held_nonmin, held_discard};

  always_comb begin
    fetched.slot = fetch_slot;
    fetched.head = fetch_head;
    fetched.tail = fetch_tail;
    fetched.pool = fetch_pool;
    fetched.decided = live_hit | held_hit | stored_decided;
    if (live_hit | held_hit) begin
      {fetched.dest, fetched.nonmin, fetched.discard} = forward_decision;
    end else begin
      {fetched.dest, fetched.nonmin, fetched.discard} = stored_decision;
    end
  end

  // Keep the next two flits of every VC
  // Each VC keeps its next two flits in registers, so one VC can send every
  // cycle without a list lookup on the grant path. A fetched flit is also held
  // for one cycle in a shared stage register, which then stands in for the back
  // register of its VC. The back register is loaded a cycle later from there,
  // so the fetched record, at the end of the fetch path, drives only the front
  // registers and the stage. The stand-in matters only while the back register
  // is marked present, so it can follow every fetch.
  entry_t     staged;
  logic [7:0] staged_back;
  entry_t     direct_entry;
  logic [7:0] direct;

  // Take an arriving flit straight into the registers
  // A flit whose VC has nothing listed and a free back register skips the list, so the fetch,
  // which has no spare cycle at line rate, only serves VCs with a backlog.
  always_comb begin
    direct_entry = '0;
    direct_entry.slot = write_slot;
    direct_entry.head = write_head;
    direct_entry.tail = write_tail;
    direct_entry.pool = write_pool;
  end

  always_ff @(posedge clk) begin
    staged <= fetched;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_back <= 8'd0;
    end else begin
      staged_back <= fetch_grant;
    end
  end

  for (genvar v = 0; v < NUM_VC; v++) begin : g_vc
    entry_t     front;
    entry_t     back;
    entry_t     back_stored;
    entry_t     front_now;
    entry_t     front_next;
    entry_t     back_next;
    logic       front_present;
    logic       back_present;
    logic       front_present_next;
    logic       back_present_next;
    logic       fetch_here;
    logic       close_here;
    logic       discard_now;
    logic [6:0] active_slot;
    logic       active_pool;
    logic [5:0] active_dest;
    logic       active_discard;
    logic [4:0] xb_credits;

    assign fetch_here = fetch_grant[v];
    assign direct[v] = write_valid & (write_vc == 3'(v)) & ~fetch_pending[v] & ~back_present;
    assign back_full[v] = back_present;
    assign close_here = close_valid & (close_vc == 3'(v)) & ~fetch_pending[v];
    assign back = staged_back[v] ? staged : back_stored;

    // Apply a decision to the queued heads
    always_comb begin
      front_now = front;
      back_next = back;
      if (dec_valid & front.head & ~front.decided & (dec_slot == front.slot)) begin
        front_now.decided = 1'b1;
        front_now.dest = dec_dest;
        front_now.nonmin = dec_nonmin;
        front_now.discard = dec_discard;
      end
      if (dec_valid & back.head & ~back.decided & (dec_slot == back.slot)) begin
        back_next.decided = 1'b1;
        back_next.dest = dec_dest;
        back_next.nonmin = dec_nonmin;
        back_next.discard = dec_discard;
      end
      front_next = front_now;

      // Close the last queued flit when it is no longer in the list
      if (close_here & back_present) begin
        back_next.tail = 1'b1;
      end
      if (close_here & ~back_present) begin
        front_next.tail = 1'b1;
      end
      if (direct[v]) begin
        back_next = direct_entry;
      end
    end

    // Check whether the front flit may leave
    always_comb begin
      if (front.head) begin
        discard_now = front_now.discard;
      end else begin
        discard_now = active_discard;
      end
      eligible[v] = front_present;
      if (front.head & ~front_now.decided) begin
        eligible[v] = 1'b0;
      end
      if (~front.tail & ~back_present & ~fetch_pending[v]) begin
        eligible[v] = 1'b0;
      end
      if (~discard_now & (xb_credits == 5'd0)) begin
        eligible[v] = 1'b0;
      end
      if (front.tail & ~wb_ready) begin
        eligible[v] = 1'b0;
      end
    end

    // Offer the front flit to the grant
    assign offer[v] = grant[v] ? front_now : '0;
    assign offer_discard[v] = grant[v] & discard_now;
    assign offer_dest[v] = grant[v] ? (front.head ? front_now.dest : active_dest) : 6'd0;
    assign offer_active_slot[v] = grant[v] ? active_slot : 7'd0;
    assign offer_packet_slot[v] = grant[v] ? (front.head ? front.slot : active_slot) : 7'd0;
    assign offer_active_pool[v] = grant[v] & active_pool;

    // Remember the packet in progress
    always_ff @(posedge clk) begin
      if (grant[v] & front.head) begin
        active_slot <= front.slot;
        active_pool <= front.pool;
        active_dest <= front_now.dest;
        active_discard <= front_now.discard;
      end
    end

    // Count crossbar credits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        xb_credits <= 5'(XB_CREDITS);
      end else begin
        xb_credits <= xb_credits - 5'(grant[v] & send) + 5'(xbc_valid_in & (xbc_vc_in == 3'(v)));
      end
    end

    // Shift the queue and insert the fetched flit
    // The buffer registers its fetch request from the room left after this cycle.
    always_comb begin
      front_present_next = front_present;
      back_present_next = back_present;
      if (grant[v]) begin
        front_present_next = back_present | fetch_here | direct[v];
        back_present_next = 1'b0;
      end else if (fetch_here | direct[v]) begin
        front_present_next = 1'b1;
        back_present_next = front_present;
      end
    end

    assign fetch_room_next[v] = ~back_present_next;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        front_present <= 1'b0;
        back_present <= 1'b0;
      end else begin
        front_present <= front_present_next;
        back_present <= back_present_next;
      end
    end

    // An arriving flit reaches the front through the back's path, which is free whenever it
    // may come straight in, so the fetched record still passes a single multiplexer.
    always_ff @(posedge clk) begin
      if ((grant[v] & back_present) | ((grant[v] | ~front_present) & direct[v])) begin
        front <= back_next;
      end else if ((grant[v] | ~front_present) & fetch_here) begin
        front <= fetched;
      end else begin
        front <= front_next;
      end
      back_stored <= back_next;
    end
  end

  // Grant one VC, round robin
  always_comb begin
    grant_above = ~(grant_last | (grant_last - 8'd1));
    grant_upper = eligible & grant_above;
    if (|grant_upper) begin
      grant = grant_upper & ~(grant_upper - 8'd1);
    end else begin
      grant = eligible & ~(eligible - 8'd1);
    end
    grant_any = |eligible;
  end

  // Select the granted flit
  always_comb begin
    grant_vc = 3'd0;
    chosen = '0;
    chosen_dest = 6'd0;
    chosen_active_slot = 7'd0;
    chosen_packet_slot = 7'd0;
    for (int v = 0; v < NUM_VC; v++) begin
      grant_vc = grant_vc | ({3{grant[v]}} & 3'(v));
      chosen = chosen | offer[v];
      chosen_dest = chosen_dest | offer_dest[v];
      chosen_active_slot = chosen_active_slot | offer_active_slot[v];
      chosen_packet_slot = chosen_packet_slot | offer_packet_slot[v];
    end
    chosen_discard = |offer_discard;
    chosen_active_pool = |offer_active_pool;
    send = grant_any & ~chosen_discard;
  end

  // Read the flit, or drop it when the packet is discarded
  assign read_valid = send;
  assign read_slot = chosen.slot;

  // Hand the finished packet to the write-back queue
  // The pulse comes in the grant cycle so that wb_ready covers exactly this tail.
  assign wb_valid = grant_any & chosen.tail;
  assign wb_slot = chosen_packet_slot;

  // Register the row-bus controls with the read address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rbo_valid <= 1'b0;
      rbo_head <= 1'b0;
      rbo_tail <= 1'b0;
      rbo_vc <= 3'd0;
      rbo_dest <= 6'd0;
      rbo_mark <= 1'b0;
      grant_last <= 8'd1;
    end else begin
      rbo_valid <= send;
      rbo_head <= chosen.head;
      rbo_tail <= chosen.tail;
      rbo_vc <= grant_vc;
      rbo_dest <= chosen_dest;
      rbo_mark <= send & chosen.head & chosen.nonmin;
      if (grant_any) begin
        grant_last <= grant;
      end
    end
  end

  // Mark a nonminimal head on the read data
  assign rbo_flit = read_flit | {118'd0, rbo_mark, 9'd0};
  assign ev_tx_flit = rbo_valid;

  // Free the slot, and the head slot once the tail leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      free_valid <= grant_any & (chosen.tail | ~chosen.head);
      release_valid <= grant_any & chosen.tail & ~chosen.head;
    end
  end

  always_ff @(posedge clk) begin
    free_slot <= chosen.slot;
    free_vc <= grant_vc;
    free_pool <= chosen.pool;
    release_slot <= chosen_active_slot;
    release_pool <= chosen_active_pool;
  end

  // Register the crossbar credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbc_valid_in <= 1'b0;
      xbc_vc_in <= 3'd0;
    end else begin
      xbc_valid_in <= xbc_cr_valid;
      xbc_vc_in <= xbc_cr_vc;
    end
  end

endmodule
