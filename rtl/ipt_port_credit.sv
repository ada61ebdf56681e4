// Link credits
module ipt_port_credit
  import ipt_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       cfg_enable,
  input  logic       init_done,
  input  logic [5:0] hq_count,

  input  logic [2:0] flit_vc,
  input  logic       flit_pool,
  output logic       credit_ok,
  input  logic       receive_valid,
  input  logic       consume_valid,

  input  logic       free_valid,
  input  logic [2:0] free_vc,
  input  logic       free_pool,
  input  logic       release_valid,
  input  logic       release_pool,

  output logic       lnk_cr_valid,
  output logic [2:0] lnk_cr_vc,
  output logic       lnk_cr_shared
);

  localparam int SHARED_CREDITS = BUF_DEPTH - NUM_VC * PRIVATE_CREDITS;

  logic [1:0] private_outstanding [NUM_VC];
  logic [6:0] shared_outstanding;
  logic [6:0] queue_room;
  logic [1:0] private_pending [NUM_VC];
  logic [6:0] shared_pending [NUM_VC];
  logic [2:0] shared_last;
  logic [8:0] return_last;

  logic [8:0] return_request;
  logic [8:0] return_above;
  logic [8:0] return_upper;
  logic [8:0] return_pick;
  logic       return_allowed;
  logic       return_any;
  logic [2:0] grant_vc;
  logic [7:0] shared_request;
  logic [7:0] shared_above;
  logic [7:0] shared_upper;
  logic [7:0] shared_pick;
  logic [2:0] shared_vc;

  logic [7:0] receive_private;
  logic       receive_shared;
  logic [7:0] consume_private;
  logic [7:0] free_private;
  logic [7:0] release_private;
  logic [7:0] consume_shared_vc;
  logic [7:0] free_shared_vc;
  logic [7:0] release_shared_vc;

  // Check the pool the flit claims
  always_comb begin
    if (flit_pool) begin
      credit_ok = shared_outstanding != 7'd0;
    end else begin
      credit_ok = private_outstanding[flit_vc] != 2'd0;
    end
  end

  // Sort the events by VC and pool
  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      receive_private[v] = receive_valid & ~flit_pool & (flit_vc == 3'(v));
      consume_private[v] = consume_valid & ~flit_pool & (flit_vc == 3'(v));
      free_private[v] = free_valid & ~free_pool & (free_vc == 3'(v));
      release_private[v] = release_valid & ~release_pool & (free_vc == 3'(v));
      consume_shared_vc[v] = consume_valid & flit_pool & (flit_vc == 3'(v));
      free_shared_vc[v] = free_valid & free_pool & (free_vc == 3'(v));
      release_shared_vc[v] = release_valid & release_pool & (free_vc == 3'(v));
    end
    receive_shared = receive_valid & flit_pool;
  end

  // Hold returns that would overfill the head queue
  // The room register holds HQ_DEPTH less the credits outstanding, so the late head count
  // meets a compare and no adder.
  assign return_allowed = cfg_enable & init_done & (7'(hq_count) < queue_room);

  // Pick one pending return, round robin
  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      return_request[v] = private_pending[v] != 2'd0;
    end
    return_request[8] = |shared_request;
    return_above = ~(return_last | (return_last - 9'd1));
    return_upper = return_request & return_above;
    if (|return_upper) begin
      return_pick = return_upper & ~(return_upper - 9'd1);
    end else begin
      return_pick = return_request & ~(return_request - 9'd1);
    end
    grant_vc = 3'd0;
    for (int v = 0; v < NUM_VC; v++) begin
      grant_vc = grant_vc | ({3{return_pick[v]}} & 3'(v));
    end
  end

  // Pick the VC of the shared return, round robin
  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      shared_request[v] = shared_pending[v] != 7'd0;
      shared_above[v] = 3'(v) > shared_last;
    end
    shared_upper = shared_request & shared_above;
    if (|shared_upper) begin
      shared_pick = shared_upper & ~(shared_upper - 8'd1);
    end else begin
      shared_pick = shared_request & ~(shared_request - 8'd1);
    end
    shared_vc = 3'd0;
    for (int v = 0; v < NUM_VC; v++) begin
      shared_vc = shared_vc | ({3{shared_pick[v]}} & 3'(v));
    end
  end

  assign return_any = return_allowed & (|return_request);

  // Drive the return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_cr_valid <= 1'b0;
      lnk_cr_vc <= 3'd0;
      lnk_cr_shared <= 1'b0;
      return_last <= 9'd1;
      shared_last <= 3'd7;
    end else begin
      lnk_cr_valid <= return_any;
      lnk_cr_shared <= return_allowed & return_pick[8];
      if (!return_allowed) begin
        lnk_cr_vc <= 3'd0;
      end else if (return_pick[8]) begin
        lnk_cr_vc <= shared_vc;
      end else begin
        lnk_cr_vc <= grant_vc;
      end
      if (return_any) begin
        return_last <= return_pick;
      end
      if (return_any & return_pick[8]) begin
        shared_last <= shared_vc;
      end
    end
  end

  // Form each count with and without the return
  // The return is known last in the cycle, so it only selects between two finished sums.
  logic [1:0] private_kept     [NUM_VC];
  logic [1:0] private_returned [NUM_VC];
  logic [1:0] waiting_kept     [NUM_VC];
  logic [1:0] waiting_returned [NUM_VC];
  logic [6:0] shared_kept;
  logic [6:0] shared_returned;
  logic [6:0] pool_kept        [NUM_VC];
  logic [6:0] pool_returned    [NUM_VC];
  logic [6:0] room_kept;
  logic [6:0] room_returned;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      private_kept[v] = private_outstanding[v] - 2'(receive_private[v]);
      private_returned[v] = private_outstanding[v] + 2'(return_pick[v]) - 2'(receive_private[v]);
      waiting_kept[v] = private_pending[v] + 2'(consume_private[v]) + 2'(free_private[v]) + 2'(release_private[v]);
      waiting_returned[v] = waiting_kept[v] - 2'(return_pick[v]);
      pool_kept[v] = shared_pending[v] + 7'(consume_shared_vc[v]) + 7'(free_shared_vc[v]) + 7'(release_shared_vc[v]);
      pool_returned[v] = pool_kept[v] - 7'(return_pick[8] & shared_pick[v]);
    end
    shared_kept = shared_outstanding - 7'(receive_shared);
    shared_returned = shared_outstanding + 7'(return_pick[8]) - 7'(receive_shared);
    room_kept = queue_room + 7'(receive_valid);
    room_returned = room_kept - 7'(|return_request);
  end

  // Count credits granted and not yet used
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < NUM_VC; v++) begin
        private_outstanding[v] <= 2'd0;
      end
      shared_outstanding <= 7'd0;
      queue_room <= 7'(HQ_DEPTH);
    end else if (return_allowed) begin
      for (int v = 0; v < NUM_VC; v++) begin
        private_outstanding[v] <= private_returned[v];
      end
      shared_outstanding <= shared_returned;
      queue_room <= room_returned;
    end else begin
      for (int v = 0; v < NUM_VC; v++) begin
        private_outstanding[v] <= private_kept[v];
      end
      shared_outstanding <= shared_kept;
      queue_room <= room_kept;
    end
  end

  // Count credits waiting to go back
  // Shared returns wait per VC, so each goes back with the VC of its own slot. The initial shared
  // credits go back with VC 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < NUM_VC; v++) begin
        private_pending[v] <= 2'(PRIVATE_CREDITS);
        shared_pending[v] <= (v == 0) ? 7'(SHARED_CREDITS) : 7'd0;
      end
    end else if (return_allowed) begin
      for (int v = 0; v < NUM_VC; v++) begin
        private_pending[v] <= waiting_returned[v];
        shared_pending[v] <= pool_returned[v];
      end
    end else begin
      for (int v = 0; v < NUM_VC; v++) begin
        private_pending[v] <= waiting_kept[v];
        shared_pending[v] <= pool_kept[v];
      end
    end
  end

endmodule
