// Sending end of a four-phase clock-domain transfer with a link level.
module acq_xfer_tx #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             send,
  input  logic [WIDTH-1:0] word,
  output logic             done,
  output logic [WIDTH-1:0] data_o,
  output logic             req_o,
  output logic             link_o,
  input  logic             ack_i,
  input  logic             arm_i,
  input  logic             echo_i
);

  // link states: DOWN 0000, UP 1000, IDLE 1100, BUSY 1110, WAIT 1101 as {link, open, req, wait}
  logic             link_q;
  logic             open_q;
  logic             req_q;
  logic             wait_q;
  logic [WIDTH-1:0] data_q;
  logic             ack_sync;
  logic             echo_sync;
  logic             arm_sync;
  logic             lost;
  logic             load;

  // SYNCHRONIZERS
  // Both start at 1, so the link waits for a real low from the receiver.
  acq_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_i),
    .q     (ack_sync)
  );

  acq_sync #(.RESET_VALUE(1'b1)) u_echo_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (echo_i),
    .q     (echo_sync)
  );

  // The receiver is armed once it has sampled the request low after its reset.
  acq_sync #(.RESET_VALUE(1'b0)) u_arm_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (arm_i),
    .q     (arm_sync)
  );

  // LINK AND HANDSHAKE
  assign lost = open_q && !(echo_sync && arm_sync);
  assign load = open_q && echo_sync && arm_sync && !req_q && !wait_q && send;
  assign done = req_q && echo_sync && arm_sync && ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_q <= 1'b0;
      open_q <= 1'b0;
      req_q  <= 1'b0;
      wait_q <= 1'b0;
    end else if (lost) begin
      link_q <= 1'b0;
      open_q <= 1'b0;
      req_q  <= 1'b0;
      wait_q <= 1'b0;
    end else if (!link_q) begin
      link_q <= !echo_sync && arm_sync;
    end else if (!open_q) begin
      open_q <= echo_sync && arm_sync && !ack_sync;
    end else if (load) begin
      req_q <= 1'b1;
    end else if (done) begin
      req_q  <= 1'b0;
      wait_q <= 1'b1;
    end else if (wait_q && !ack_sync) begin
      wait_q <= 1'b0;
    end
  end

  // launch register, never reset
  always_ff @(posedge clk) begin
    if (load) begin
      data_q <= word;
    end
  end

  assign data_o = data_q;
  assign req_o  = req_q;
  assign link_o = link_q;

  // PROTOCOL CHECKS
  /* verilator lint_off SYNCASYNCNET */
  request_on_link: assert property (@(posedge clk) disable iff (!rst_n) !req_q || (link_q && open_q));
  one_phase: assert property (@(posedge clk) disable iff (!rst_n) !(req_q && wait_q));
  data_held: assert property (@(posedge clk) disable iff (!rst_n) !(req_q && $past(req_q)) || (data_q === $past(data_q)));
  data_with_load: assert property (@(posedge clk) disable iff (!rst_n) (data_q === $past(data_q)) || $past(load));

  /* verilator lint_on SYNCASYNCNET */

endmodule
