// AXI4-Lite register bridge
module ipt_axil_bridge (
  input  logic            axi_clk,
  input  logic            axi_rst_n,
  input  logic            s_axi_awvalid,
  output logic            s_axi_awready,
  input  logic [15:0]     s_axi_awaddr,
  input  logic [2:0]      s_axi_awprot,
  input  logic            s_axi_wvalid,
  output logic            s_axi_wready,
  input  logic [31:0]     s_axi_wdata,
  input  logic [3:0]      s_axi_wstrb,
  output logic            s_axi_bvalid,
  input  logic            s_axi_bready,
  output logic [1:0]      s_axi_bresp,
  input  logic            s_axi_arvalid,
  output logic            s_axi_arready,
  input  logic [15:0]     s_axi_araddr,
  input  logic [2:0]      s_axi_arprot,
  output logic            s_axi_rvalid,
  input  logic            s_axi_rready,
  output logic [31:0]     s_axi_rdata,
  output logic [1:0]      s_axi_rresp,
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            core_init_done,
  output logic [5:0]      cfg_req,
  output logic            cfg_write,
  output logic [11:2]     cfg_addr,
  output logic [31:0]     cfg_wdata,
  input  logic [5:0]      cfg_ack,
  input  logic [5:0][31:0] cfg_rdata
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  typedef enum logic [2:0] {
    WAIT_CORE,
    IDLE,
    OFFER_READ,
    OFFER_WRITE,
    ISSUE,
    RESPOND_READ,
    RESPOND_WRITE
  } state_t;

  state_t          state_q;
  logic            req_valid_q;
  logic            req_tag_q;
  logic            req_write_q;
  logic [5:0]      req_target_q;
  logic [11:2]     req_addr_q;
  logic [31:0]     req_wdata_q;
  logic [5:0]      read_target;
  logic [5:0]      write_target;
  logic [9:0]      unused_bits;
  logic [2:0]      ready_count_q;
  logic            core_ready_q;
  logic            read_pending;
  logic            write_pending;
  logic            write_last_q;
  logic            busy_q;
  logic            tag_q;
  logic            launch;
  logic            complete;
  logic            launch_clk;
  logic            done_clk;
  logic [31:0]     ack_data;
  logic [31:0]     done_data_q;
  logic            core_done;

  assign unused_bits = {s_axi_awprot, s_axi_arprot, s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // Decode the region into a register-bus target
  function automatic logic [5:0] region_target(input logic [3:0] region);
    logic [5:0] target;
    target = '0;
    case (region)
      4'd0: target = 6'b000001;
      4'd1: target = 6'b000010;
      4'd2: target = 6'b000100;
      4'd3: target = 6'b001000;
      4'd4: target = 6'b010000;
      4'd8: target = 6'b100000;
      default: target = '0;
    endcase
    return target;
  endfunction

  assign read_target = region_target(s_axi_araddr[15:12]);
  assign write_target = region_target(s_axi_awaddr[15:12]);

  // Clock crossings. axi_clk is clk divided by two with rising edges aligned,
  // so every crossing is a plain register-to-register path that STA times
  // from its launch edge to the next capture edge, no exception applied.
  // The axi_clk registers req_valid_q, req_tag_q and the request fields read
  // by the core change only on axi_clk edges, so each value holds for a full
  // axi_clk period. The fields then stay fixed from ISSUE until the response
  // is registered, well after the core has copied them.
  // The clk registers busy_q, tag_q and done_data_q read by the AXI side
  // change only at a launch or a completion, and then hold until the AXI side
  // has taken the completion and issued again, which is longer than one
  // axi_clk period. core_ready_q stays low for at least four clk cycles after
  // a core reset, so at least two axi_clk edges see it.
  // A ready raised on the axi_clk edge before core_ready_q falls still
  // completes its handshake, and that access is answered SLVERR.
  assign core_done = ~busy_q & (tag_q == req_tag_q);

  // AXI front end. Each access takes the inverse of the core's last tag when
  // it issues, so neither a completion left over from before an AXI reset nor
  // the cleared tag after a core reset can match it.
  // After an AXI reset nothing is accepted until busy_q reads clear.
  // When a read and a write are both waiting, the kind not served last goes
  // first. A write needs AW and W together, so a W always arrives with its AW.
  assign read_pending = s_axi_arvalid;
  assign write_pending = s_axi_awvalid & s_axi_wvalid;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      state_q <= WAIT_CORE;
      req_valid_q <= 1'b0;
      req_tag_q <= 1'b0;
      write_last_q <= 1'b1;
      s_axi_arready <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end
    else begin
      case (state_q)
        WAIT_CORE: begin
          if (core_ready_q && !busy_q) begin
            state_q <= IDLE;
          end
        end
        IDLE: begin
          if (!core_ready_q || busy_q) begin
            state_q <= WAIT_CORE;
          end
          else if (read_pending && (write_last_q || !write_pending)) begin
            s_axi_arready <= 1'b1;
            write_last_q <= 1'b0;
            state_q <= OFFER_READ;
          end
          else if (write_pending) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            write_last_q <= 1'b1;
            state_q <= OFFER_WRITE;
          end
        end
        OFFER_READ: begin
          s_axi_arready <= 1'b0;
          if (!core_ready_q || read_target == '0) begin
            s_axi_rvalid <= 1'b1;
            state_q <= RESPOND_READ;
          end
          else begin
            req_valid_q <= 1'b1;
            req_tag_q <= ~tag_q;
            state_q <= ISSUE;
          end
        end
        OFFER_WRITE: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          if (!core_ready_q || write_target == '0 || s_axi_wstrb != 4'hF) begin
            s_axi_bvalid <= 1'b1;
            state_q <= RESPOND_WRITE;
          end
          else begin
            req_valid_q <= 1'b1;
            req_tag_q <= ~tag_q;
            state_q <= ISSUE;
          end
        end
        ISSUE: begin
          if (!core_ready_q || core_done) begin
            req_valid_q <= 1'b0;
            if (req_write_q) begin
              s_axi_bvalid <= 1'b1;
              state_q <= RESPOND_WRITE;
            end
            else begin
              s_axi_rvalid <= 1'b1;
              state_q <= RESPOND_READ;
            end
          end
        end
        RESPOND_READ: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state_q <= IDLE;
          end
        end
        RESPOND_WRITE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= WAIT_CORE;
        end
      endcase
    end
  end

  // Capture the accepted request
  always_ff @(posedge axi_clk) begin
    if (state_q == OFFER_READ) begin
      req_write_q <= 1'b0;
      req_target_q <= read_target;
      req_addr_q <= s_axi_araddr[11:2];
    end
    else if (state_q == OFFER_WRITE) begin
      req_write_q <= 1'b1;
      req_target_q <= write_target;
      req_addr_q <= s_axi_awaddr[11:2];
      req_wdata_q <= s_axi_wdata;
    end
  end

  // Build the responses
  always_ff @(posedge axi_clk) begin
    if (state_q == OFFER_READ) begin
      s_axi_rdata <= '0;
    end
    else if (state_q == ISSUE && !req_write_q) begin
      s_axi_rdata <= core_ready_q ? done_data_q : '0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_rresp <= OKAY;
    end
    else if (state_q == OFFER_READ) begin
      s_axi_rresp <= core_ready_q ? DECERR : SLVERR;
    end
    else if (state_q == ISSUE && !req_write_q) begin
      s_axi_rresp <= core_ready_q ? OKAY : SLVERR;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_bresp <= OKAY;
    end
    else if (state_q == OFFER_WRITE) begin
      if (!core_ready_q) begin
        s_axi_bresp <= SLVERR;
      end
      else if (write_target == '0) begin
        s_axi_bresp <= DECERR;
      end
      else begin
        s_axi_bresp <= OKAY;
      end
    end
    else if (state_q == ISSUE) begin
      s_axi_bresp <= core_ready_q ? OKAY : SLVERR;
    end
  end

  // Hold the AXI side off until the core has left reset and every port has
  // cleared its flowlet table
  // The count outlasts the four cycles from core_rst_n through the port
  // resets to core_init_done, so a short core reset cannot pass a stale flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_count_q <= '0;
      core_ready_q <= 1'b0;
    end
    else begin
      if (ready_count_q != 3'd7) begin
        ready_count_q <= ready_count_q + 3'd1;
      end
      core_ready_q <= (ready_count_q == 3'd7) & core_init_done;
    end
  end

  // Launch one register-bus access at a time
  assign launch = core_ready_q & ~busy_q & req_valid_q & (req_tag_q != tag_q);
  assign complete = busy_q & (cfg_ack != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      tag_q <= 1'b0;
      cfg_req <= '0;
    end
    else begin
      cfg_req <= launch ? req_target_q : '0;
      if (launch) begin
        busy_q <= 1'b1;
        tag_q <= req_tag_q;
      end
      else if (complete) begin
        busy_q <= 1'b0;
      end
    end
  end

  ipt_clock_gate u_launch_gate (
    .clk(clk),
    .enable(launch),
    .scan_en(scan_en),
    .gated_clk(launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    cfg_write <= req_write_q;
    cfg_addr <= req_addr_q;
    cfg_wdata <= req_wdata_q;
  end

  // Keep the data of the acknowledging target
  always_comb begin
    ack_data = '0;
    for (int t = 0; t < 6; t++) begin
      ack_data = ack_data | (cfg_rdata[t] & {32{cfg_ack[t]}});
    end
  end

  ipt_clock_gate u_done_gate (
    .clk(clk),
    .enable(complete),
    .scan_en(scan_en),
    .gated_clk(done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_data_q <= ack_data;
  end

endmodule
