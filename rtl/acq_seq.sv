// Run sequencer: commands, captures and passes, metric exponent and status words.
module acq_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_req_i,
  input  logic        cmd_link_i,
  input  logic [23:0] cmd_data_i,
  output logic        cmd_ack_o,
  output logic        cmd_arm_o,
  output logic        cmd_echo_o,
  output logic        sts_req_o,
  output logic        sts_link_o,
  output logic [64:0] sts_data_o,
  input  logic        sts_ack_i,
  input  logic        sts_arm_i,
  input  logic        sts_echo_i,
  output logic [3:0]  cfg_ki,
  output logic [3:0]  cfg_kp,
  input  logic        park_req,
  output logic        idle,
  output logic        run_start,
  output logic        run_active,
  output logic [4:0]  run_captures,
  output logic [5:0]  run_gain,
  output logic        run_agc,
  input  logic        cap_done,
  output logic        pass_start,
  output logic        pass_first,
  output logic        pass_halve,
  output logic [4:0]  pass_exp,
  output logic        pass_final,
  output logic [2:0]  run_shift,
  input  logic        pass_done,
  input  logic        pass_over,
  input  logic [31:0] peak_word,
  input  logic [23:0] peak_sum,
  input  logic        peak_taken,
  output logic [2:0]  run_tag
);

  import acq_pkg::*;

  // COMMAND RECEIVER
  // A START word waits in the link until the core is idle and not parking.
  command_t command;
  logic     command_valid;
  logic     accept;
  logic     start;

  assign accept  = !cmd_data_i[$bits(cfg_t)] || (idle && !park_req);
  assign start   = command_valid && command.start;

  acq_xfer_rx #(.WIDTH(24)) u_command (
    .clk    (clk),
    .rst_n  (rst_n),
    .req_i  (cmd_req_i),
    .link_i (cmd_link_i),
    .data_i (cmd_data_i),
    .ack_o  (cmd_ack_o),
    .arm_o (cmd_arm_o),
    .echo_o (cmd_echo_o),
    .accept (accept),
    .valid  (command_valid),
    .word   (command)
  );

  logic [3:0] ki_q;
  logic [3:0] kp_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ki_q <= CFG_RESET.ki;
      kp_q <= CFG_RESET.kp;
    end else if (command_valid) begin
      ki_q <= command.cfg.ki;
      kp_q <= command.cfg.kp;
    end
  end

  assign cfg_ki = ki_q;
  assign cfg_kp = kp_q;

  // RUN STATE
  typedef enum logic [1:0] {
    CAPTURE,
    PASS,
    HANDOFF
  } phase_t;

  logic       run_q;
  logic       start_q;
  phase_t     phase_q;
  logic       pass_start_q;
  logic [4:0] captures_q;
  logic [2:0] shift_q;
  logic       agc_q;
  logic [4:0] capture_q;
  logic [4:0] exp_q;
  logic       halve_q;
  logic [2:0] tag_q;
  logic       final_pass;

  assign final_pass = (capture_q == captures_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q        <= 1'b0;
      start_q      <= 1'b0;
      phase_q      <= CAPTURE;
      pass_start_q <= 1'b0;
      captures_q   <= CFG_RESET.captures;
      shift_q      <= CFG_RESET.shift;
      agc_q        <= CFG_RESET.agc;
      capture_q    <= '0;
      exp_q        <= '0;
      halve_q      <= 1'b0;
      tag_q        <= '0;
    end else begin
      start_q      <= start;
      pass_start_q <= 1'b0;
      if (start) begin
        run_q      <= 1'b1;
        phase_q    <= CAPTURE;
        captures_q <= command.cfg.captures;
        shift_q    <= command.cfg.shift;
        agc_q      <= command.cfg.agc;
        capture_q  <= '0;
        exp_q      <= '0;
        halve_q    <= 1'b0;
      end else if (run_q) begin
        case (phase_q)
          CAPTURE: begin
            if (cap_done) begin
              phase_q      <= PASS;
              pass_start_q <= 1'b1;
            end
          end
          PASS: begin
            if (pass_done) begin
              if (final_pass) begin
                phase_q <= HANDOFF;
              end else begin
                phase_q   <= CAPTURE;
                capture_q <= capture_q + 5'd1;
                halve_q   <= pass_over;
                if (pass_over) begin
                  exp_q <= exp_q + 5'd1;
                end
              end
            end
          end
          default: begin
            if (peak_taken) begin
              run_q <= 1'b0;
              tag_q <= tag_q + 3'd1;
            end
          end
        endcase
      end
    end
  end

  // The start taken this cycle already counts as a run, so the clock gate cannot close under it.
  assign idle         = !run_q && !start;
  assign run_start    = start_q;
  assign run_active   = run_q;
  assign run_captures = captures_q;
  assign run_gain     = command.cfg.gain;
  assign run_agc      = agc_q;
  assign run_shift    = shift_q;
  assign run_tag      = tag_q;
  assign pass_start   = pass_start_q;
  assign pass_first   = (capture_q == 5'd0);
  assign pass_halve   = halve_q;
  assign pass_exp     = exp_q;
  assign pass_final   = final_pass;

  // STATUS SENDER
  // A word is sent whenever the status differs from the last word acknowledged, and once after reset.
  status_t status;
  status_t sent_q;
  logic    fresh_q;
  logic    status_done;

  assign status = '{busy: run_q, tag: tag_q, capture: capture_q, peak: peak_word, metric_sum: peak_sum};

  acq_xfer_tx #(.WIDTH(65)) u_status (
    .clk    (clk),
    .rst_n  (rst_n),
    .send   (fresh_q || (status != sent_q)),
    .word   (status),
    .done   (status_done),
    .data_o (sts_data_o),
    .req_o  (sts_req_o),
    .link_o (sts_link_o),
    .ack_i  (sts_ack_i),
    .arm_i (sts_arm_i),
    .echo_i (sts_echo_i)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_q <= 1'b1;
    end else if (status_done) begin
      fresh_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_done) begin
      sent_q <= status_t'(sts_data_o);
    end
  end

endmodule
