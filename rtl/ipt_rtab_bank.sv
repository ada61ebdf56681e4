// Route-table bank
module ipt_rtab_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         lookup_valid,
  input  logic [7:0]   lookup_index,
  output logic         response_valid,
  output logic [127:0] response_entry,
  input  logic         access_request,
  input  logic         access_write,
  input  logic [7:0]   access_index,
  input  logic [127:0] access_entry,
  output logic         access_grant
);

  logic         lookup_valid_q;
  logic [7:0]   lookup_index_q;
  logic         lookup_read_q;
  logic         any_read_q;
  logic         sram_enable;
  logic [7:0]   sram_address;
  logic [127:0] sram_read_data;
  logic         entry_clk;

  // Register the request at the partition edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
    end
    else begin
      lookup_valid_q <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_index_q <= lookup_index;
  end

  // Give the update engine every cycle without a lookup
  assign access_grant = access_request & ~lookup_valid_q;
  assign sram_enable = lookup_valid_q | access_request;
  assign sram_address = lookup_valid_q ? lookup_index_q : access_index;

  ipt_sram_256x128 u_sram (
    .clk(clk),
    .test_mode(test_mode),
    .enable(sram_enable),
    .write_enable(access_grant & access_write),
    .address(sram_address),
    .write_data(access_entry),
    .read_data(sram_read_data)
  );

  // Track which cycles carry read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_read_q <= 1'b0;
      any_read_q <= 1'b0;
      response_valid <= 1'b0;
    end
    else begin
      lookup_read_q <= lookup_valid_q;
      any_read_q <= lookup_valid_q | (access_grant & ~access_write);
      response_valid <= lookup_read_q;
    end
  end

  // Register the entry at the partition output
  ipt_clock_gate u_entry_gate (
    .clk(clk),
    .enable(any_read_q),
    .scan_en(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    response_entry <= sram_read_data;
  end

endmodule
