// Receiving end of a four-phase clock-domain transfer with a link level.
module acq_xfer_rx #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             req_i,
  input  logic             link_i,
  input  logic [WIDTH-1:0] data_i,
  output logic             ack_o,
  output logic             arm_o,
  output logic             echo_o,
  input  logic             accept,
  output logic             valid,
  output logic [WIDTH-1:0] word
);

  logic             req_sync;
  logic             link_sync;
  logic             armed_q;
  logic             ack_q;
  logic             valid_q;
  logic [WIDTH-1:0] data_q;
  logic             take;

  // SYNCHRONIZERS
  // The request starts at 1, so only a low sampled after reset arms the receiver.
  acq_sync #(.RESET_VALUE(1'b1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_i),
    .q     (req_sync)
  );

  // The link starts at 1 too, so an echo low always reports a sampled low link.
  acq_sync #(.RESET_VALUE(1'b1)) u_link_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_i),
    .q     (link_sync)
  );

  // ARMING
  // A request already high when this end leaves reset may belong to a word the
  // sender has given up, so nothing is taken before a low request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else if (!req_sync) begin
      armed_q <= 1'b1;
    end
  end

  // HANDSHAKE
  assign take = req_sync && link_sync && armed_q && !ack_q && accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q   <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      valid_q <= take;
      if (take) begin
        ack_q <= 1'b1;
      end else if (!req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // capture register, never reset
  always_ff @(posedge clk) begin
    if (take) begin
      data_q <= data_i;
    end
  end

  assign ack_o  = ack_q;
  assign echo_o = link_sync;
  assign arm_o  = armed_q;
  assign valid  = valid_q;
  assign word   = data_q;

  // PROTOCOL CHECKS
  /* verilator lint_off SYNCASYNCNET */
  // A request seen on a live link must carry settled data, or a word could be taken mixed.
  settled_data: assert property (@(posedge clk) disable iff (!rst_n) !(armed_q && $past(armed_q) && req_sync && link_sync && $past(req_sync) && $past(link_sync)) || (data_i === $past(data_i)));
  ack_with_take: assert property (@(posedge clk) disable iff (!rst_n) !(ack_q && !$past(ack_q)) || valid_q);
  word_held: assert property (@(posedge clk) disable iff (!rst_n) (data_q === $past(data_q)) || $past(take));

  /* verilator lint_on SYNCASYNCNET */

endmodule
