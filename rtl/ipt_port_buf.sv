// Shared flit buffer
module ipt_port_buf
  import ipt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         write_valid,
  input  logic [2:0]   write_vc,
  input  logic         write_head,
  input  logic         write_tail,
  input  logic         write_pool,
  input  logic [127:0] write_flit,
  output logic [6:0]   write_slot,

  input  logic         close_valid,
  input  logic [2:0]   close_vc,

  input  logic [7:0]   back_full,
  input  logic [7:0]   fetch_room_next,
  output logic [7:0]   fetch_grant,
  output logic [6:0]   fetch_slot,
  output logic [BUF_DEPTH/8-1:0] fetch_group,
  output logic [7:0]   fetch_offset,
  output logic         fetch_head,
  output logic         fetch_tail,
  output logic         fetch_pool,
  output logic [7:0]   fetch_pending,

  input  logic         read_valid,
  input  logic [6:0]   read_slot,
  output logic [127:0] read_flit,

  input  logic         free_valid,
  input  logic [6:0]   free_slot,
  input  logic         release_valid,
  input  logic [6:0]   release_slot
);

  localparam int GROUPS = BUF_DEPTH / 8;
  localparam int SEATS = 2 * NUM_VC;

  logic [BUF_DEPTH-1:0] free_map;
  logic                 spare_valid;
  logic [6:0]           spare_slot;
  logic [GROUPS-1:0]    group_any;
  logic [2:0]           group_first [GROUPS];
  logic [3:0]           first_group;
  logic [6:0]           first_slot;
  logic                 first_found;
  logic                 take_spare;
  logic [BUF_DEPTH-1:0] take_hit;
  logic [BUF_DEPTH-1:0] free_hit;
  logic [BUF_DEPTH-1:0] release_hit;

  logic [BUF_DEPTH-1:0] head_mark;
  logic [BUF_DEPTH-1:0] tail_mark;
  logic [BUF_DEPTH-1:0] pool_mark;
  logic [6:0]           link [BUF_DEPTH];
  logic [BUF_DEPTH-1:0] write_hit;
  logic [BUF_DEPTH-1:0] link_hit;
  logic [BUF_DEPTH-1:0] close_hit;

  logic [6:0]           last_slot [NUM_VC];
  logic [6:0]           fetch_pointer [NUM_VC];
  logic [7:0]           append;
  logic [7:0]           pending_next;
  logic [7:0]           request_next;
  logic [7:0]           above_next;
  logic [7:0]           fetch_request;
  logic [7:0]           fetch_upper;
  logic [7:0]           fetch_above;
  logic                 fetch_valid;
  logic [2:0]           fetch_vc;
  logic [7:0]           select_request;
  logic [7:0]           select_upper;
  logic [GROUPS-1:0]    pointer_group [NUM_VC];
  logic [7:0]           pointer_offset [NUM_VC];
  logic [SEATS-1:0]     tree_any;
  logic [GROUPS+7:0]    tree_hot [SEATS];
  logic [7:0]           at_last;
  logic                 fetch_at_last;
  logic [6:0]           fetch_link;
  logic [BUF_DEPTH-1:0] fetch_select;
  logic [6:0]           link_target;
  logic [6:0]           close_target;
  logic                 close_listed;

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

  // Find the lowest free slot, eight slots per group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |free_map[8*g +: 8];
      group_first[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (free_map[8*g+i]) begin
          group_first[g] = 3'(i);
        end
      end
    end
    first_group = 4'd0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = 4'(g);
      end
    end
    first_found = |group_any;
    first_slot = {first_group, group_first[first_group[$clog2(GROUPS)-1:0]]};
  end

  // Keep one free slot ready for the next write
  assign take_spare = ~spare_valid | write_valid;
  assign write_slot = spare_slot;

  assign take_hit = {BUF_DEPTH{take_spare & first_found}} & BUF_DEPTH'(slot_decode(first_slot));
  assign free_hit = {BUF_DEPTH{free_valid}} & BUF_DEPTH'(slot_decode(free_slot));
  assign release_hit = {BUF_DEPTH{release_valid}} & BUF_DEPTH'(slot_decode(release_slot));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      spare_valid <= 1'b0;
      spare_slot <= 7'd0;
    end else begin
      free_map <= (free_map & ~take_hit) | free_hit | release_hit;
      if (take_spare) begin
        spare_valid <= first_found;
        spare_slot <= first_slot;
      end
    end
  end

  // Store the flit halves in the two macros
  ipt_sram_128x64_2p u_sram_low (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read_valid),
    .read_address  (read_slot),
    .read_data     (read_flit[63:0]),
    .write_enable  (write_valid),
    .write_address (spare_slot),
    .write_data    (write_flit[63:0])
  );

  ipt_sram_128x64_2p u_sram_high (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read_valid),
    .read_address  (read_slot),
    .read_data     (read_flit[127:64]),
    .write_enable  (write_valid),
    .write_address (spare_slot),
    .write_data    (write_flit[127:64])
  );

  // Decode the per-slot record updates
  // A link is written only while the VC still has unfetched flits. Otherwise
  // the last slot may already be free and reused by another VC.
  assign link_target = last_slot[write_vc];
  assign close_target = last_slot[close_vc];
  assign close_listed = close_valid & fetch_pending[close_vc];

  assign write_hit = {BUF_DEPTH{write_valid}} & BUF_DEPTH'(slot_decode(spare_slot));
  assign link_hit = {BUF_DEPTH{write_valid & fetch_pending[write_vc]}} & BUF_DEPTH'(slot_decode(link_target));
  assign close_hit = {BUF_DEPTH{close_listed}} & BUF_DEPTH'(slot_decode(close_target));

  // Store marks and links per slot
  for (genvar s = 0; s < BUF_DEPTH; s++) begin : g_slot
    logic mark_clk;
    logic link_clk;
    logic head_bit;
    logic pool_bit;
    logic [6:0] link_bits;

    ipt_clock_gate u_mark_gate (
      .clk       (clk),
      .enable    (write_hit[s]),
      .scan_en   (scan_en),
      .gated_clk (mark_clk)
    );

    always_ff @(posedge mark_clk) begin
      head_bit <= write_head;
      pool_bit <= write_pool;
    end

    ipt_clock_gate u_link_gate (
      .clk       (clk),
      .enable    (link_hit[s]),
      .scan_en   (scan_en),
      .gated_clk (link_clk)
    );

    always_ff @(posedge link_clk) begin
      link_bits <= spare_slot;
    end

    assign head_mark[s] = head_bit;
    assign pool_mark[s] = pool_bit;
    assign link[s] = link_bits;
  end

  // Set the tail mark on write or on a framing close
  always_ff @(posedge clk) begin
    for (int s = 0; s < BUF_DEPTH; s++) begin
      if (write_hit[s]) begin
        tail_mark[s] <= write_tail;
      end else if (close_hit[s]) begin
        tail_mark[s] <= 1'b1;
      end
    end
  end

  // Pick the VC to fetch, round robin
  // The request and the part of it above the last grant are registered a cycle ahead.
  function automatic logic [7:0] first_set(input logic [7:0] bits);
    first_set = bits & ~(bits - 8'd1);
  endfunction

  always_comb begin
    if (|fetch_upper) begin
      fetch_grant = first_set(fetch_upper);
    end else begin
      fetch_grant = first_set(fetch_request);
    end
    fetch_valid = |fetch_request;
    fetch_vc = 3'd0;
    for (int v = 0; v < NUM_VC; v++) begin
      at_last[v] = fetch_pointer[v] == last_slot[v];
      fetch_vc = fetch_vc | ({3{fetch_grant[v]}} & 3'(v));
    end
    fetch_at_last = |(fetch_grant & at_last);
  end

  // Select the fetched slot with a tree of two-way choices
  // The seats are the VCs above the last grant followed by all VCs, and every node takes its
  // left child when that child has a request. This gives the same VC as the grant, but the
  // decoded pointers pass only four multiplexers, with selects from a second copy of the
  // request registers, which shortens the fetch path through the record read.
  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      pointer_group[v] = GROUPS'(16'd1 << fetch_pointer[v][6:3]);
      pointer_offset[v] = 8'd1 << fetch_pointer[v][2:0];
    end
    for (int k = 0; k < SEATS; k++) begin
      tree_any[k] = (k < NUM_VC) ? select_upper[k % NUM_VC] : select_request[k % NUM_VC];
      tree_hot[k] = {pointer_group[k % NUM_VC], pointer_offset[k % NUM_VC]};
    end
    for (int level = 1; level <= $clog2(SEATS); level++) begin
      for (int n = 0; n < SEATS / 2; n++) begin
        if (n < (SEATS >> level)) begin
          tree_hot[n] = tree_any[2*n] ? tree_hot[2*n] : tree_hot[2*n+1];
          tree_any[n] = tree_any[2*n] | tree_any[2*n+1];
        end
      end
    end
    {fetch_group, fetch_offset} = tree_hot[0];
    fetch_slot = 7'd0;
    for (int g = 0; g < GROUPS; g++) begin
      fetch_slot[6:3] = fetch_slot[6:3] | ({4{fetch_group[g]}} & 4'(g));
    end
    for (int i = 0; i < 8; i++) begin
      fetch_slot[2:0] = fetch_slot[2:0] | ({3{fetch_offset[i]}} & 3'(i));
    end
  end

  // Read the fetched slot's record
  // A decoded AND-OR read is used instead of a mux tree because it maps to
  // far fewer cells for 128 entries.
  always_comb begin
    for (int s = 0; s < BUF_DEPTH; s++) begin
      fetch_select[s] = fetch_group[s/8] & fetch_offset[s%8];
    end
    fetch_head = |(fetch_select & head_mark);
    fetch_pool = |(fetch_select & pool_mark);
    fetch_tail = |(fetch_select & tail_mark);
    fetch_tail = fetch_tail | (close_valid & (close_vc == fetch_vc) & fetch_at_last);
    fetch_link = 7'd0;
    for (int s = 0; s < BUF_DEPTH; s++) begin
      fetch_link = fetch_link | ({7{fetch_select[s]}} & link[s]);
    end
  end

  // Advance the per-VC lists
  // A flit for a VC with nothing listed and a free back register goes straight to the
  // scheduler and is not listed.
  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      append[v] = write_valid & (write_vc == 3'(v)) & (fetch_pending[v] | back_full[v]);
    end
  end

  // Prepare the next cycle's fetch request
  always_comb begin
    pending_next = (fetch_pending & ~(fetch_grant & at_last)) | append;
    request_next = pending_next & fetch_room_next;
    above_next = fetch_valid ? ~(fetch_grant | (fetch_grant - 8'd1)) : fetch_above;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pending <= 8'd0;
      fetch_request <= 8'd0;
      fetch_upper <= 8'd0;
      fetch_above <= 8'hFE;
    end else begin
      fetch_pending <= pending_next;
      fetch_request <= request_next;
      fetch_upper <= request_next & above_next;
      fetch_above <= above_next;
    end
  end

  // Copy the request for the slot selection
  // The copies split the fan-out of the request registers at the start of the fetch path,
  // and the attribute keeps synthesis from merging them back. They need no reset, because
  // the selected slot is used only with a grant.
  (* keep *)
  always_ff @(posedge clk) begin
    select_request <= request_next;
    select_upper <= request_next & above_next;
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VC; v++) begin
      if (append[v]) begin
        last_slot[v] <= spare_slot;
      end
      if (fetch_grant[v] & ~fetch_at_last) begin
        fetch_pointer[v] <= fetch_link;
      end else if (append[v] & (fetch_grant[v] | ~fetch_pending[v])) begin
        fetch_pointer[v] <= spare_slot;
      end
    end
  end

`ifndef SYNTHESIS
  // Arm the check at the first reset, because the state before it is arbitrary
  // verilator lint_off PROCASSINIT
  logic check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
    end
  end
  // verilator lint_on PROCASSINIT

  // Check that credits leave a free slot for every write
  always_ff @(posedge clk) begin
    if (check_armed & rst_n & write_valid) begin
      assert (spare_valid);
    end
  end
`endif

endmodule
