// Port registers
module ipt_port_csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:2] cfg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        init_done,
  output logic        cfg_enable,
  output logic [14:0] cfg_timeout,
  output logic [15:0] cfg_prescale,
  output logic [3:0]  cfg_nm_bias,
  output logic [15:0] cfg_lfsr_seed,
  output logic        cfg_lfsr_load,
  output logic [7:0]  cfg_hash_seed,

  input  logic        ev_rx_flit,
  input  logic        ev_rx_packet,
  input  logic        ev_drop_nocredit,
  input  logic        ev_drop_framing,
  input  logic        ev_fbk_forwarded,
  input  logic        ev_fbk_drop,
  input  logic        ev_route_drop,
  input  logic        ev_decision,
  input  logic        ev_flowlet_hit,
  input  logic        ev_tx_flit
);

  localparam int COUNTERS = 10;

  logic        request_clk;
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [15:0] request_data;
  logic        write_strobe;
  logic        write_control;
  logic        write_timeout;
  logic        write_prescale;
  logic        write_bias;
  logic        write_seed;
  logic        write_hash;
  logic        in_reset;

  logic        timeout_clk;
  logic        prescale_clk;
  logic        bias_clk;
  logic        seed_clk;
  logic        hash_clk;
  logic        read_clk;
  logic [31:0] read_value;

  logic [COUNTERS-1:0] event_in;
  logic [COUNTERS-1:0] event_reg;
  logic [31:0]         count [COUNTERS];

  // Register the request
  ipt_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (cfg_req),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= cfg_write;
    request_address <= cfg_addr;
    request_data <= cfg_wdata[15:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  // Decode the writes
  assign in_reset = ~rst_n;
  assign write_strobe = request & request_write;

  assign write_control = write_strobe & (request_address == 10'd0);
  assign write_timeout = write_strobe & (request_address == 10'd2);
  assign write_prescale = write_strobe & (request_address == 10'd3);
  assign write_bias = write_strobe & (request_address == 10'd4);
  assign write_seed = write_strobe & (request_address == 10'd5);
  assign write_hash = write_strobe & (request_address == 10'd6);

  // Hold the control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_lfsr_load <= 1'b0;
    end else begin
      if (write_control) begin
        cfg_enable <= request_data[0];
      end
      cfg_lfsr_load <= write_seed;
    end
  end

  ipt_clock_gate u_timeout_gate (
    .clk       (clk),
    .enable    (write_timeout | in_reset),
    .scan_en   (scan_en),
    .gated_clk (timeout_clk)
  );

  always_ff @(posedge timeout_clk) begin
    if (!rst_n) begin
      cfg_timeout <= 15'h0020;
    end else begin
      cfg_timeout <= request_data[14:0];
    end
  end

  ipt_clock_gate u_prescale_gate (
    .clk       (clk),
    .enable    (write_prescale | in_reset),
    .scan_en   (scan_en),
    .gated_clk (prescale_clk)
  );

  always_ff @(posedge prescale_clk) begin
    if (!rst_n) begin
      cfg_prescale <= 16'd0;
    end else begin
      cfg_prescale <= request_data[15:0];
    end
  end

  ipt_clock_gate u_bias_gate (
    .clk       (clk),
    .enable    (write_bias | in_reset),
    .scan_en   (scan_en),
    .gated_clk (bias_clk)
  );

  always_ff @(posedge bias_clk) begin
    if (!rst_n) begin
      cfg_nm_bias <= 4'd4;
    end else begin
      cfg_nm_bias <= request_data[3:0];
    end
  end

  ipt_clock_gate u_seed_gate (
    .clk       (clk),
    .enable    (write_seed | in_reset),
    .scan_en   (scan_en),
    .gated_clk (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    if (!rst_n) begin
      cfg_lfsr_seed <= 16'hACE1;
    end else begin
      cfg_lfsr_seed <= request_data[15:0];
    end
  end

  ipt_clock_gate u_hash_gate (
    .clk       (clk),
    .enable    (write_hash | in_reset),
    .scan_en   (scan_en),
    .gated_clk (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    if (!rst_n) begin
      cfg_hash_seed <= 8'd0;
    end else begin
      cfg_hash_seed <= request_data[7:0];
    end
  end

  // Count events, one cycle after they occur
  assign event_in = {ev_tx_flit, ev_flowlet_hit, ev_decision, ev_route_drop, ev_fbk_drop,
                     ev_fbk_forwarded, ev_drop_framing, ev_drop_nocredit, ev_rx_packet, ev_rx_flit};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_reg <= '0;
    end else begin
      event_reg <= event_in;
    end
  end

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic count_clk;
    logic [31:0] count_bits;

    ipt_clock_gate u_count_gate (
      .clk       (clk),
      .enable    (event_reg[c] | in_reset),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count_bits <= 32'd0;
      end else begin
        count_bits <= count_bits + 32'd1;
      end
    end

    assign count[c] = count_bits;
  end

  // Select the read data
  always_comb begin
    read_value = 32'd0;
    case (request_address)
      10'd0:   read_value = {31'd0, cfg_enable};
      10'd1:   read_value = {30'd0, cfg_enable, init_done};
      10'd2:   read_value = {17'd0, cfg_timeout};
      10'd3:   read_value = {16'd0, cfg_prescale};
      10'd4:   read_value = {28'd0, cfg_nm_bias};
      10'd5:   read_value = {16'd0, cfg_lfsr_seed};
      10'd6:   read_value = {24'd0, cfg_hash_seed};
      10'd8:   read_value = count[0];
      10'd9:   read_value = count[1];
      10'd10:  read_value = count[2];
      10'd11:  read_value = count[3];
      10'd12:  read_value = count[4];
      10'd13:  read_value = count[5];
      10'd14:  read_value = count[6];
      10'd15:  read_value = count[7];
      10'd16:  read_value = count[8];
      10'd17:  read_value = count[9];
      default: read_value = 32'd0;
    endcase
    if (request_write) begin
      read_value = 32'd0;
    end
  end

  // Answer every request one cycle after it is registered
  ipt_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (request | in_reset),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
    end else begin
      cfg_rdata <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= request;
    end
  end

endmodule
