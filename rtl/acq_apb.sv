// APB4 register slave with the command, status, snapshot and slope links.
module acq_apb
  import acq_pkg::*;
#(
  parameter int LANES = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // reserved CONFIG bits and the fourth byte strobe are never read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        rst_core_n,
  input  logic        rst_sleep_n,
  input  logic        test_mode,
  output logic        cmd_req_o,
  output logic        cmd_link_o,
  output logic [23:0] cmd_data_o,
  input  logic        cmd_ack_i,
  input  logic        cmd_arm_i,
  input  logic        cmd_echo_i,
  input  logic        sts_req_i,
  input  logic        sts_link_i,
  input  logic [64:0] sts_data_i,
  output logic        sts_ack_o,
  output logic        sts_arm_o,
  output logic        sts_echo_o,
  input  logic        snp_req_i,
  input  logic        snp_link_i,
  input  logic [30:0] snp_data_i,
  output logic        snp_ack_o,
  output logic        snp_arm_o,
  output logic        snp_echo_o,
  output logic        slo_req_o,
  output logic        slo_link_o,
  output logic [15:0] slo_data_o,
  input  logic        slo_ack_i,
  input  logic        slo_arm_i,
  input  logic        slo_echo_i
);

  localparam logic [31:0] ID_VALUE = {16'h4241, 8'h01, 8'(LANES)};

  cfg_t        config_q;
  logic        start_pending_q;
  logic        config_current_q;  // core holds the CONFIG value in the launch register
  logic [15:0] slope_q;
  logic        slope_pending_q;
  logic        status_seen_q;
  logic        snapshot_seen_q;
  logic [31:0] rdata_q;
  logic        ready_q;
  logic        error_q;
  logic        needs_core_q;   // START in this access
  logic        needs_sleep_q;  // SLOPE, TRIM or TEMP in this access

  logic        core_up;
  logic        sleep_up;
  logic        core_in_reset;
  logic        sleep_in_reset;
  logic [3:0]  index;
  logic        mapped;
  logic        read_only;
  logic        start;
  logic        error;
  logic        slope_hold;
  logic        decide;
  logic        finish;
  logic        write;
  logic [31:0] rdata;
  command_t    launched;
  logic        command_done;
  logic        status_arrived;
  status_t     status_word;
  status_t     status;
  logic        snapshot_arrived;
  snapshot_t   snapshot_word;
  snapshot_t   snapshot;
  logic        slope_done;

  // PARTNER RESET FLAGS
  acq_rst_sync u_core_flag (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_up)
  );

  acq_rst_sync u_sleep_flag (
    .clk       (clk),
    .rst_n     (rst_sleep_n),
    .test_mode (test_mode),
    .rst_n_out (sleep_up)
  );

  assign core_in_reset  = !core_up;
  assign sleep_in_reset = !sleep_up;

  // ADDRESS DECODE
  assign index     = apb_paddr[5:2];
  assign mapped    = (apb_paddr[1:0] == 2'd0) && (apb_paddr[11:6] == 6'd0) && (index <= 4'd8);
  assign read_only = (index == 4'd0) || (index >= 4'd3 && index <= 4'd7);
  assign start     = (index == 4'd2) && apb_pwdata[0];

  always_comb begin
    error = !mapped || apb_pprot[2];
    if (apb_pwrite) begin
      if (!apb_pprot[0] || read_only) begin
        error = 1'b1;
      end
      if ((index == 4'd2 || index == 4'd8) && apb_pprot[1]) begin
        error = 1'b1;
      end
      if (start && (start_pending_q || core_in_reset)) begin
        error = 1'b1;
      end
      if (index == 4'd8 && sleep_in_reset) begin
        error = 1'b1;
      end
    end else begin
      if (index == 4'd8) begin
        error = 1'b1;
      end
      if ((index == 4'd6 || index == 4'd7) && sleep_in_reset) begin
        error = 1'b1;
      end
    end
  end

  // READ DATA
  assign status   = status_seen_q ? status_word : '0;
  assign snapshot = snapshot_seen_q ? snapshot_word : '{valid: 1'b0, trim: TRIM_RESET, temp: 10'd0};

  always_comb begin
    case (index)
      4'd0: rdata = ID_VALUE;
      4'd1: rdata = {8'd0, config_q.kp, config_q.ki, 1'b0, config_q.gain, config_q.agc, config_q.shift, config_q.captures};
      4'd2: rdata = {31'd0, start_pending_q};
      4'd3: rdata = {19'd0, snapshot.valid, status.capture, status.tag, sleep_in_reset, core_in_reset, status.busy, start_pending_q};
      4'd4: rdata = status.peak;
      4'd5: rdata = {8'd0, status.metric_sum};
      4'd6: rdata = {11'd0, snapshot.valid, snapshot.trim};
      4'd7: rdata = {22'd0, snapshot.temp};
      default: rdata = '0;
    endcase
  end

  // RESPONSE
  // The answer is registered in the setup phase, because the port budgets leave no time for a path from input to output.
  assign slope_hold = apb_pwrite && (index == 4'd8) && !error && slope_pending_q && !slope_done;
  assign decide     = apb_psel && (!apb_penable || !ready_q);
  assign finish     = apb_psel && apb_penable && ready_q;
  assign write      = finish && apb_pwrite && !apb_pslverr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q       <= 1'b1;
      error_q       <= 1'b0;
      needs_core_q  <= 1'b0;
      needs_sleep_q <= 1'b0;
    end else if (decide) begin
      ready_q       <= !slope_hold;
      error_q       <= error;
      needs_core_q  <= apb_pwrite && start;
      needs_sleep_q <= (index == 4'd8) || (!apb_pwrite && (index == 4'd6 || index == 4'd7));
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      rdata_q <= rdata;
    end
  end

  assign apb_prdata  = rdata_q;
  assign apb_pready  = ready_q;
  // A partner reset that starts after the setup phase still fails the access, since its flag is set
  // asynchronously and the access phase looks at it again.
  assign apb_pslverr = error_q || (needs_core_q && core_in_reset) || (needs_sleep_q && sleep_in_reset);

  // CONFIG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_q <= CFG_RESET;
    end else if (write && index == 4'd1) begin
      if (apb_pstrb[0]) begin
        config_q.captures <= apb_pwdata[4:0];
        config_q.shift    <= apb_pwdata[7:5];
      end
      if (apb_pstrb[1]) begin
        config_q.agc  <= apb_pwdata[8];
        config_q.gain <= apb_pwdata[14:9];
      end
      if (apb_pstrb[2]) begin
        config_q.ki <= apb_pwdata[19:16];
        config_q.kp <= apb_pwdata[23:20];
      end
    end
  end

  // COMMAND LINK
  // A START word carries the current CONFIG, and CONFIG alone is resent whenever the core may have lost it.
  assign launched = command_t'(cmd_data_o);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending_q  <= 1'b0;
      config_current_q <= 1'b0;
    end else begin
      if (write && start) begin
        start_pending_q <= 1'b1;
      end else if (command_done && launched.start) begin
        start_pending_q <= 1'b0;
      end
      if (!cmd_link_o || core_in_reset) begin
        config_current_q <= 1'b0;
      end else if (command_done) begin
        config_current_q <= 1'b1;
      end
    end
  end

  acq_xfer_tx #(.WIDTH(24)) u_command (
    .clk    (clk),
    .rst_n  (rst_n),
    .send   (start_pending_q || !config_current_q || (launched.cfg != config_q)),
    .word   ({start_pending_q, config_q}),
    .done   (command_done),
    .data_o (cmd_data_o),
    .req_o  (cmd_req_o),
    .link_o (cmd_link_o),
    .ack_i  (cmd_ack_i),
    .arm_i (cmd_arm_i),
    .echo_i (cmd_echo_i)
  );

  // STATUS AND SNAPSHOT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_seen_q   <= 1'b0;
      snapshot_seen_q <= 1'b0;
    end else begin
      if (status_arrived) begin
        status_seen_q <= 1'b1;
      end
      if (snapshot_arrived) begin
        snapshot_seen_q <= 1'b1;
      end
    end
  end

  acq_xfer_rx #(.WIDTH(65)) u_status (
    .clk    (clk),
    .rst_n  (rst_n),
    .req_i  (sts_req_i),
    .link_i (sts_link_i),
    .data_i (sts_data_i),
    .ack_o  (sts_ack_o),
    .arm_o (sts_arm_o),
    .echo_o (sts_echo_o),
    .accept (1'b1),
    .valid  (status_arrived),
    .word   (status_word)
  );

  acq_xfer_rx #(.WIDTH(31)) u_snapshot (
    .clk    (clk),
    .rst_n  (rst_n),
    .req_i  (snp_req_i),
    .link_i (snp_link_i),
    .data_i (snp_data_i),
    .ack_o  (snp_ack_o),
    .arm_o (snp_arm_o),
    .echo_o (snp_echo_o),
    .accept (1'b1),
    .valid  (snapshot_arrived),
    .word   (snapshot_word)
  );

  // SLOPE LINK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_pending_q <= 1'b0;
    end else if (write && index == 4'd8) begin
      slope_pending_q <= 1'b1;
    end else if (slope_done) begin
      slope_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write && index == 4'd8) begin
      slope_q <= {apb_pwdata[19:16], apb_pwdata[11:0]};
    end
  end

  acq_xfer_tx #(.WIDTH(16)) u_slope (
    .clk    (clk),
    .rst_n  (rst_n),
    .send   (slope_pending_q),
    .word   (slope_q),
    .done   (slope_done),
    .data_o (slo_data_o),
    .req_o  (slo_req_o),
    .link_o (slo_link_o),
    .ack_i  (slo_ack_i),
    .arm_i (slo_arm_i),
    .echo_i (slo_echo_i)
  );

endmodule
