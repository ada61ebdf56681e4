// Route-table registers
module ipt_rtab_csr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [11:2]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic         software_request,
  output logic         software_read,
  output logic [7:0]   software_index,
  output logic [127:0] staged_entry,
  input  logic         software_taken,
  input  logic         software_done,
  input  logic         read_load,
  input  logic         feedback_applied,
  input  logic [127:0] bank_entry
);

  localparam logic [9:0] TBL_INDEX = 10'h000;
  localparam logic [9:0] TBL_READ = 10'h001;
  localparam logic [9:0] TBL_STATUS = 10'h002;
  localparam logic [9:0] FBK_APPLIED = 10'h003;
  localparam logic [9:0] TBL_DATA0 = 10'h004;
  localparam logic [9:0] TBL_DATA3 = 10'h007;
  localparam logic [9:0] TBL_RD0 = 10'h008;

  logic             request_q;
  logic             write_q;
  logic [11:2]      addr_q;
  logic [31:0]      wdata_q;
  logic             input_clk;
  logic             waiting_q;
  logic             access;
  logic             staging_write;
  logic             stall;
  logic             perform;
  logic             write_now;
  logic             start;
  logic             busy_q;
  logic [7:0]       index_q;
  logic [3:0][31:0] data_q;
  logic [3:0][31:0] read_back_q;
  logic [31:0]      applied_q;
  logic             read_clk;
  logic [31:0]      read_value;

  // Register the bus at the partition edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end
    else begin
      request_q <= cfg_req;
    end
  end

  ipt_clock_gate u_input_gate (
    .clk(clk),
    .enable(cfg_req),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    write_q <= cfg_write;
    addr_q <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  // Hold staging and index writes while an operation is pending, so that the
  // engine commits exactly the words and index given with TBL_DATA3
  assign access = request_q | waiting_q;
  assign staging_write = addr_q == TBL_INDEX || (addr_q >= TBL_DATA0 && addr_q < TBL_DATA3);
  assign stall = access & write_q & staging_write & busy_q;
  assign perform = access & ~stall;
  assign write_now = perform & write_q;

  // Start a commit or read only when idle
  assign start = write_now & ~busy_q & (addr_q == TBL_READ || addr_q == TBL_DATA3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= 1'b0;
      cfg_ack <= 1'b0;
      busy_q <= 1'b0;
      software_request <= 1'b0;
      software_read <= 1'b0;
    end
    else begin
      waiting_q <= stall;
      cfg_ack <= perform;
      if (start) begin
        busy_q <= 1'b1;
        software_request <= 1'b1;
        software_read <= addr_q == TBL_READ;
      end
      else begin
        if (software_done) begin
          busy_q <= 1'b0;
        end
        if (software_taken) begin
          software_request <= 1'b0;
        end
      end
    end
  end

  // Index and staging words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_q <= '0;
    end
    else if (write_now && addr_q == TBL_INDEX) begin
      index_q <= wdata_q[7:0];
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_data
    logic        data_clk;
    logic        data_write;
    logic [31:0] word_q;

    if (w == 3) begin : g_commit
      assign data_write = start & addr_q == TBL_DATA3;
    end
    else begin : g_stage
      assign data_write = write_now & addr_q == TBL_DATA0 + 10'(w);
    end

    ipt_clock_gate u_data_gate (
      .clk(clk),
      .enable(data_write | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!rst_n) begin
        word_q <= '0;
      end
      else begin
        word_q <= wdata_q;
      end
    end

    assign data_q[w] = word_q;
  end

  assign software_index = index_q;
  assign staged_entry = data_q;

  // Read-back words
  ipt_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_load | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_back_q <= '0;
    end
    else begin
      read_back_q <= bank_entry;
    end
  end

  // Count applied feedback records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      applied_q <= '0;
    end
    else if (feedback_applied) begin
      applied_q <= applied_q + 32'd1;
    end
  end

  // Select read data
  always_comb begin
    read_value = '0;
    case (addr_q)
      TBL_INDEX: read_value = {24'd0, index_q};
      TBL_STATUS: read_value = {31'd0, busy_q};
      FBK_APPLIED: read_value = applied_q;
      TBL_DATA0: read_value = data_q[0];
      TBL_DATA0 + 10'd1: read_value = data_q[1];
      TBL_DATA0 + 10'd2: read_value = data_q[2];
      TBL_DATA3: read_value = data_q[3];
      TBL_RD0: read_value = read_back_q[0];
      TBL_RD0 + 10'd1: read_value = read_back_q[1];
      TBL_RD0 + 10'd2: read_value = read_back_q[2];
      TBL_RD0 + 10'd3: read_value = read_back_q[3];
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= read_value;
  end

endmodule
