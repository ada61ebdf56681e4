// Route-table partition
module ipt_rtab (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         lkq0_valid,
  input  logic [7:0]   lkq0_index,
  input  logic         lkq1_valid,
  input  logic [7:0]   lkq1_index,
  input  logic         lkq2_valid,
  input  logic [7:0]   lkq2_index,
  input  logic         lkq3_valid,
  input  logic [7:0]   lkq3_index,
  output logic         lkr0_valid,
  output logic [127:0] lkr0_entry,
  output logic         lkr1_valid,
  output logic [127:0] lkr1_entry,
  output logic         lkr2_valid,
  output logic [127:0] lkr2_entry,
  output logic         lkr3_valid,
  output logic [127:0] lkr3_entry,
  input  logic         fbk0_valid,
  input  logic [16:0]  fbk0_record,
  output logic         fbk0_credit,
  input  logic         fbk1_valid,
  input  logic [16:0]  fbk1_record,
  output logic         fbk1_credit,
  input  logic         fbk2_valid,
  input  logic [16:0]  fbk2_record,
  output logic         fbk2_credit,
  input  logic         fbk3_valid,
  input  logic [16:0]  fbk3_record,
  output logic         fbk3_credit,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [11:2]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  logic                reset_n_q;
  logic [3:0]          lookup_valid;
  logic [3:0][7:0]     lookup_index;
  logic [3:0]          response_valid;
  logic [3:0][127:0]   response_entry;
  logic [3:0]          feedback_credit;
  logic [3:0]          access_request;
  logic                access_write;
  logic [7:0]          access_index;
  logic [127:0]        access_entry;
  logic [3:0]          access_grant;
  logic                software_request;
  logic                software_read;
  logic [7:0]          software_index;
  logic [127:0]        staged_entry;
  logic                software_taken;
  logic                software_done;
  logic                read_load;
  logic                feedback_applied;
  logic [7:0]          unused_scan_in;

  // Leave the chains to the flow
  assign scan_out = '0;
  assign unused_scan_in = scan_in;

  // Register the reset once more for fanout
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Gather the per-port pins
  assign lookup_valid = {lkq3_valid, lkq2_valid, lkq1_valid, lkq0_valid};
  assign lookup_index = {lkq3_index, lkq2_index, lkq1_index, lkq0_index};
  assign {lkr3_valid, lkr2_valid, lkr1_valid, lkr0_valid} = response_valid;
  assign lkr0_entry = response_entry[0];
  assign lkr1_entry = response_entry[1];
  assign lkr2_entry = response_entry[2];
  assign lkr3_entry = response_entry[3];
  assign {fbk3_credit, fbk2_credit, fbk1_credit, fbk0_credit} = feedback_credit;

  // One table replica per port
  for (genvar p = 0; p < 4; p++) begin : g_bank
    ipt_rtab_bank u_bank (
      .clk(clk),
      .rst_n(reset_n_q),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .lookup_valid(lookup_valid[p]),
      .lookup_index(lookup_index[p]),
      .response_valid(response_valid[p]),
      .response_entry(response_entry[p]),
      .access_request(access_request[p]),
      .access_write(access_write),
      .access_index(access_index),
      .access_entry(access_entry),
      .access_grant(access_grant[p])
    );
  end

  ipt_rtab_update u_update (
    .clk(clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .feedback_valid({fbk3_valid, fbk2_valid, fbk1_valid, fbk0_valid}),
    .feedback_record({fbk3_record, fbk2_record, fbk1_record, fbk0_record}),
    .feedback_credit(feedback_credit),
    .software_request(software_request),
    .software_read(software_read),
    .software_index(software_index),
    .staged_entry(staged_entry),
    .software_taken(software_taken),
    .software_done(software_done),
    .read_load(read_load),
    .feedback_applied(feedback_applied),
    .access_request(access_request),
    .access_write(access_write),
    .access_index(access_index),
    .access_entry(access_entry),
    .access_grant(access_grant),
    .bank_entry(response_entry[0])
  );

  ipt_rtab_csr u_csr (
    .clk(clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .software_request(software_request),
    .software_read(software_read),
    .software_index(software_index),
    .staged_entry(staged_entry),
    .software_taken(software_taken),
    .software_done(software_done),
    .read_load(read_load),
    .feedback_applied(feedback_applied),
    .bank_entry(response_entry[0])
  );

endmodule
