// Tile X check
module ipt_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 24;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int ROUTE_INDEX = 7;
  localparam int PACKETS_PER_PORT = 4;

  // Clocks, resets and test pins
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;

  // Link, row-bus and crossbar pins, one element per port
  logic [3:0] lnk_rx_valid = '0;
  logic [3:0][127:0] lnk_rx_flit = '0;
  logic [3:0][2:0] lnk_rx_vc = '0;
  logic [3:0] lnk_rx_head = '0;
  logic [3:0] lnk_rx_tail = '0;
  logic [3:0] lnk_rx_shared = '0;
  wire [3:0] lnk_cr_valid;
  wire [3:0][2:0] lnk_cr_vc;
  wire [3:0] lnk_cr_shared;
  wire [3:0] rb_valid;
  wire [3:0] rb_head;
  wire [3:0] rb_tail;
  wire [3:0][127:0] rb_flit;
  wire [3:0][2:0] rb_vc;
  wire [3:0][5:0] rb_dest;
  logic [3:0] xb_cr_valid = '0;
  logic [3:0][2:0] xb_cr_vc = '0;
  logic [191:0] egr_cong_lvl = '0;
  logic [63:0] egr_cong_thr = '0;

  // AXI4-Lite pins
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  bonefish_ipt dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lnk0_rx_valid(lnk_rx_valid[0]),
    .lnk0_rx_flit(lnk_rx_flit[0]),
    .lnk0_rx_vc(lnk_rx_vc[0]),
    .lnk0_rx_head(lnk_rx_head[0]),
    .lnk0_rx_tail(lnk_rx_tail[0]),
    .lnk0_rx_shared(lnk_rx_shared[0]),
    .lnk0_cr_valid(lnk_cr_valid[0]),
    .lnk0_cr_vc(lnk_cr_vc[0]),
    .lnk0_cr_shared(lnk_cr_shared[0]),
    .rb0_valid(rb_valid[0]),
    .rb0_head(rb_head[0]),
    .rb0_tail(rb_tail[0]),
    .rb0_flit(rb_flit[0]),
    .rb0_vc(rb_vc[0]),
    .rb0_dest(rb_dest[0]),
    .xb0_cr_valid(xb_cr_valid[0]),
    .xb0_cr_vc(xb_cr_vc[0]),
    .lnk1_rx_valid(lnk_rx_valid[1]),
    .lnk1_rx_flit(lnk_rx_flit[1]),
    .lnk1_rx_vc(lnk_rx_vc[1]),
    .lnk1_rx_head(lnk_rx_head[1]),
    .lnk1_rx_tail(lnk_rx_tail[1]),
    .lnk1_rx_shared(lnk_rx_shared[1]),
    .lnk1_cr_valid(lnk_cr_valid[1]),
    .lnk1_cr_vc(lnk_cr_vc[1]),
    .lnk1_cr_shared(lnk_cr_shared[1]),
    .rb1_valid(rb_valid[1]),
    .rb1_head(rb_head[1]),
    .rb1_tail(rb_tail[1]),
    .rb1_flit(rb_flit[1]),
    .rb1_vc(rb_vc[1]),
    .rb1_dest(rb_dest[1]),
    .xb1_cr_valid(xb_cr_valid[1]),
    .xb1_cr_vc(xb_cr_vc[1]),
    .lnk2_rx_valid(lnk_rx_valid[2]),
    .lnk2_rx_flit(lnk_rx_flit[2]),
    .lnk2_rx_vc(lnk_rx_vc[2]),
    .lnk2_rx_head(lnk_rx_head[2]),
    .lnk2_rx_tail(lnk_rx_tail[2]),
    .lnk2_rx_shared(lnk_rx_shared[2]),
    .lnk2_cr_valid(lnk_cr_valid[2]),
    .lnk2_cr_vc(lnk_cr_vc[2]),
    .lnk2_cr_shared(lnk_cr_shared[2]),
    .rb2_valid(rb_valid[2]),
    .rb2_head(rb_head[2]),
    .rb2_tail(rb_tail[2]),
    .rb2_flit(rb_flit[2]),
    .rb2_vc(rb_vc[2]),
    .rb2_dest(rb_dest[2]),
    .xb2_cr_valid(xb_cr_valid[2]),
    .xb2_cr_vc(xb_cr_vc[2]),
    .lnk3_rx_valid(lnk_rx_valid[3]),
    .lnk3_rx_flit(lnk_rx_flit[3]),
    .lnk3_rx_vc(lnk_rx_vc[3]),
    .lnk3_rx_head(lnk_rx_head[3]),
    .lnk3_rx_tail(lnk_rx_tail[3]),
    .lnk3_rx_shared(lnk_rx_shared[3]),
    .lnk3_cr_valid(lnk_cr_valid[3]),
    .lnk3_cr_vc(lnk_cr_vc[3]),
    .lnk3_cr_shared(lnk_cr_shared[3]),
    .rb3_valid(rb_valid[3]),
    .rb3_head(rb_head[3]),
    .rb3_tail(rb_tail[3]),
    .rb3_flit(rb_flit[3]),
    .rb3_vc(rb_vc[3]),
    .rb3_dest(rb_dest[3]),
    .xb3_cr_valid(xb_cr_valid[3]),
    .xb3_cr_vc(xb_cr_vc[3]),
    .egr_cong_lvl(egr_cong_lvl),
    .egr_cong_thr(egr_cong_thr),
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
    .s_axi_rresp(s_axi_rresp)
  );

  // Generate both clocks from one time base, rising edges aligned
  always #0.5 clk = ~clk;
  always #1.0 axi_clk = ~axi_clk;

  // Run state
  int cycle = 0;
  bit checking = 0;
  int unknown_count = 0;
  int checked_cycles = 0;
  int credits_seen [4];
  int private_credits [4][8];
  int flits_out [4];
  int failures = 0;
  bit idle_unknown = 0;

  function automatic void flag(string what, int port);
    unknown_count++;
    if (unknown_count <= 40) begin
      if (port >= 0)
        $display("XCHECK cycle %0d: %s of port %0d is X or Z", cycle, what, port);
      else
        $display("XCHECK cycle %0d: %s is X or Z", cycle, what);
    end
  endfunction

  function automatic void error(string text);
    failures++;
    $display("XCHECK cycle %0d: %s", cycle, text);
  endfunction

  // Check every control output in the middle of each cycle once the resets have ended
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      for (int p = 0; p < 4; p++) begin
        if ((^lnk_cr_valid[p]) === 1'bx) flag("lnk_cr_valid", p);
        if ((^lnk_cr_vc[p]) === 1'bx) flag("lnk_cr_vc", p);
        if ((^lnk_cr_shared[p]) === 1'bx) flag("lnk_cr_shared", p);
        if ((^rb_valid[p]) === 1'bx) flag("rb_valid", p);
        if ((^rb_head[p]) === 1'bx) flag("rb_head", p);
        if ((^rb_tail[p]) === 1'bx) flag("rb_tail", p);
        if ((^rb_vc[p]) === 1'bx) flag("rb_vc", p);
        if ((^rb_dest[p]) === 1'bx) flag("rb_dest", p);
        if (rb_valid[p] === 1'b1 && (^rb_flit[p]) === 1'bx) flag("rb_flit while rb_valid", p);
      end
      if ((^s_axi_awready) === 1'bx) flag("s_axi_awready", -1);
      if ((^s_axi_wready) === 1'bx) flag("s_axi_wready", -1);
      if ((^s_axi_bvalid) === 1'bx) flag("s_axi_bvalid", -1);
      if ((^s_axi_bresp) === 1'bx) flag("s_axi_bresp", -1);
      if ((^s_axi_arready) === 1'bx) flag("s_axi_arready", -1);
      if ((^s_axi_rvalid) === 1'bx) flag("s_axi_rvalid", -1);
      if ((^s_axi_rresp) === 1'bx) flag("s_axi_rresp", -1);
      if (s_axi_rvalid === 1'b1 && (^s_axi_rdata) === 1'bx) flag("s_axi_rdata while s_axi_rvalid", -1);
      if ((^scan_out) === 1'bx) flag("scan_out", -1);
    end
  end

  // Count credits and row-bus flits, and return each crossbar credit at once
  always @(posedge clk) begin
    cycle = cycle + 1;
    for (int p = 0; p < 4; p++) begin
      if (checking && lnk_cr_valid[p] === 1'b1) begin
        credits_seen[p]++;
        if (lnk_cr_shared[p] === 1'b0 && (^lnk_cr_vc[p]) !== 1'bx)
          private_credits[p][lnk_cr_vc[p]]++;
      end
      if (checking && rb_valid[p] === 1'b1) begin
        flits_out[p]++;
        xb_cr_valid[p] <= 1'b1;
        xb_cr_vc[p] <= rb_vc[p];
      end
      else begin
        xb_cr_valid[p] <= 1'b0;
        xb_cr_vc[p] <= idle_unknown ? 3'bx : 3'b0;
      end
    end
    if (cycle == WATCHDOG_CYCLES) begin
      $display("XCHECK watchdog expired at cycle %0d", cycle);
      $display("XCHECK FAIL");
      $finish_and_return(2);
    end
  end

  // Drive the AXI master a quarter period after the rising edge
  task automatic settle();
    #0.5;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int waited = 0;
    @(posedge axi_clk);
    settle();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_awready !== 1'b1 && waited < 400);
    settle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    idle_axi();
    s_axi_bready = 1'b1;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_bvalid !== 1'b1 && waited < 800);
    if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== 2'b00)
      error($sformatf("write of %h to %h not answered OKAY (bvalid %b bresp %b)", data, address, s_axi_bvalid, s_axi_bresp));
    settle();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int waited = 0;
    @(posedge axi_clk);
    settle();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < 400);
    settle();
    s_axi_arvalid = 1'b0;
    idle_axi();
    s_axi_rready = 1'b1;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < 800);
    data = s_axi_rdata;
    if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== 2'b00)
      error($sformatf("read of %h not answered OKAY (rvalid %b rresp %b)", address, s_axi_rvalid, s_axi_rresp));
    settle();
    s_axi_rready = 1'b0;
  endtask

  // Drive the idle data pins to 0, or to X with +idle_unknown
  task automatic idle_link(input int p);
    lnk_rx_valid[p] = 1'b0;
    lnk_rx_head[p] = idle_unknown ? 1'bx : 1'b0;
    lnk_rx_tail[p] = idle_unknown ? 1'bx : 1'b0;
    lnk_rx_shared[p] = idle_unknown ? 1'bx : 1'b0;
    lnk_rx_vc[p] = idle_unknown ? 3'bx : 3'b0;
    lnk_rx_flit[p] = idle_unknown ? 128'bx : 128'b0;
  endtask

  task automatic idle_axi();
    s_axi_awaddr = idle_unknown ? 16'bx : 16'b0;
    s_axi_wdata = idle_unknown ? 32'bx : 32'b0;
    s_axi_wstrb = idle_unknown ? 4'bx : 4'b0;
    s_axi_araddr = idle_unknown ? 16'bx : 16'b0;
  endtask

  // Send one flit on a port's link in the next cycle
  task automatic send_flit(input int p, input int vc, input bit head, input bit tail, input logic [127:0] data);
    @(posedge clk);
    #0.25;
    lnk_rx_valid[p] = 1'b1;
    lnk_rx_vc[p] = 3'(vc);
    lnk_rx_head[p] = head;
    lnk_rx_tail[p] = tail;
    lnk_rx_shared[p] = 1'b0;
    lnk_rx_flit[p] = data;
    @(posedge clk);
    #0.25;
    idle_link(p);
  endtask

  // Packets of one to three flits on the first VCs, and one feedback packet
  task automatic port_burst(input int p);
    for (int k = 0; k < PACKETS_PER_PORT; k++) begin
      int length = 1 + k % 3;
      logic [127:0] head = {32'(100 * p + k), 32'h0, 16'(k * 977 + p), 32'h5A5A_0000 + 32'(k), 8'h00, 8'(ROUTE_INDEX)};
      for (int f = 0; f < length; f++)
        send_flit(p, k, f == 0, f == length - 1, (f == 0) ? head : {32'(100 * p + k), 96'(f)});
    end
    send_flit(p, PACKETS_PER_PORT, 1'b1, 1'b1, {96'h0, 16'h0305, 8'h01, 8'(ROUTE_INDEX)});
  endtask

  initial begin
    logic [31:0] data;
    int expected_flits;
    int waited;
    for (int p = 0; p < 4; p++) begin
      credits_seen[p] = 0;
      flits_out[p] = 0;
      for (int v = 0; v < 8; v++)
        private_credits[p][v] = 0;
    end
    idle_unknown = $test$plusargs("idle_unknown");
    for (int p = 0; p < 4; p++)
      idle_link(p);
    idle_axi();
    $display("XCHECK start: both resets low, link, crossbar and AXI inputs idle, idle data %0s", idle_unknown ? "unknown" : "zero");

    // Hold both resets with the clocks running
    repeat (RESET_CYCLES) @(posedge clk);
    #0.25;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    @(posedge clk);
    checking = 1;
    $display("XCHECK cycle %0d: resets released, checking the control outputs every cycle", cycle);

    // Program one route-table entry, then bring the ports up
    axi_read(16'h0000, data);
    $display("XCHECK cycle %0d: TILE_ID reads %h", cycle, data);
    axi_write(16'h8000, 32'(ROUTE_INDEX));
    axi_write(16'h8010, {12'd0, 1'b1, 6'd9, 3'd3, 1'b1, 6'd5, 3'd7});
    axi_write(16'h8014, 32'h0);
    axi_write(16'h8018, 32'h0);
    axi_write(16'h801C, 32'h0);
    waited = 0;
    do begin
      axi_read(16'h8008, data);
      waited++;
    end while (data[0] !== 1'b0 && waited < 50);
    $display("XCHECK cycle %0d: route-table entry %0d committed", cycle, ROUTE_INDEX);
    for (int p = 0; p < 4; p++) begin
      waited = 0;
      do begin
        axi_read(16'(32'h1000 * (p + 1) + 4), data);
        waited++;
      end while (data[0] !== 1'b1 && waited < 200);
      if (data[0] !== 1'b1)
        error($sformatf("port %0d STATUS.init_done stays %b", p, data[0]));
      axi_write(16'(32'h1000 * (p + 1)), 32'h1);
    end
    $display("XCHECK cycle %0d: ports initialized and enabled", cycle);

    // Wait for the first credits, then send a short burst on every port
    waited = 0;
    while ((credits_seen[0] < 56 || credits_seen[1] < 56 || credits_seen[2] < 56 || credits_seen[3] < 56) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    $display("XCHECK cycle %0d: credits returned %0d %0d %0d %0d", cycle, credits_seen[0], credits_seen[1], credits_seen[2], credits_seen[3]);
    for (int p = 0; p < 4; p++)
      for (int v = 0; v < PACKETS_PER_PORT + 1; v++)
        if (private_credits[p][v] < 3)
          error($sformatf("port %0d holds %0d private credits of vc %0d, too few for the burst", p, private_credits[p][v], v));
    fork
      port_burst(0);
      port_burst(1);
      port_burst(2);
      port_burst(3);
    join
    expected_flits = 0;
    for (int k = 0; k < PACKETS_PER_PORT; k++)
      expected_flits += 1 + k % 3;
    waited = 0;
    while ((flits_out[0] < expected_flits || flits_out[1] < expected_flits || flits_out[2] < expected_flits || flits_out[3] < expected_flits) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    $display("XCHECK cycle %0d: row-bus flits %0d %0d %0d %0d of %0d per port", cycle, flits_out[0], flits_out[1], flits_out[2], flits_out[3], expected_flits);
    for (int p = 0; p < 4; p++)
      if (flits_out[p] != expected_flits)
        error($sformatf("port %0d sent %0d row-bus flits, expected %0d", p, flits_out[p], expected_flits));
    axi_read(16'h1020, data);
    $display("XCHECK cycle %0d: port 0 RX_FLITS reads %0d", cycle, data);
    repeat (100) @(posedge clk);

    // Verdict
    $display("XCHECK cycle %0d: %0d cycles checked, %0d unknown control values, %0d other errors", cycle, checked_cycles, unknown_count, failures);
    if (unknown_count == 0 && failures == 0 && checked_cycles > 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL");
    $finish_and_return(1);
  end

endmodule
