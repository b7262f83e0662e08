// Front-end intake: decimation by eight, capture writes and gain control.
module acq_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] fe_i,
  input  logic [11:0] fe_q,
  input  logic        fe_valid,
  output logic [5:0]  fe_gain,
  input  logic        run_start,
  input  logic        run_active,
  input  logic [4:0]  run_captures,
  input  logic [5:0]  run_gain,
  input  logic        run_agc,
  output logic        cap_done,
  input  logic        mf_rd_en,
  input  logic [1:0]  mf_rd_sel,
  input  logic [8:0]  mf_rd_addr,
  output logic [2:0]  cap_csb,
  output logic [2:0]  cap_web,
  output logic [26:0] cap_addr,
  output logic [31:0] cap_din
);

  import acq_pkg::*;

  localparam int CAPTURE_SAMPLES = 3072;
  localparam int PERIOD_SAMPLES  = 4800;

  // PORT REGISTERS
  logic [11:0] fe_i_q;
  logic [11:0] fe_q_q;
  logic        fe_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_valid_q <= 1'b0;
    end else begin
      fe_valid_q <= fe_valid;
    end
  end

  always_ff @(posedge clk) begin
    fe_i_q <= fe_i;
    fe_q_q <= fe_q;
  end

  // DECIMATION
  // Sample t = 0 is the one on the port in the cycle of run_start.
  logic               take;
  logic [2:0]         phase_q;
  logic signed [14:0] acc_i_q;
  logic signed [14:0] acc_q_q;
  logic signed [14:0] sum_i;
  logic signed [14:0] sum_q;
  logic               produce;

  assign take    = run_active && fe_valid_q && !run_start;
  assign produce = take && (phase_q == 3'd7);
  assign sum_i   = (phase_q == 3'd0 ? 15'sd0 : acc_i_q) + 15'($signed(fe_i_q));
  assign sum_q   = (phase_q == 3'd0 ? 15'sd0 : acc_q_q) + 15'($signed(fe_q_q));

  always_ff @(posedge clk) begin
    if (take) begin
      acc_i_q <= sum_i;
      acc_q_q <= sum_q;
    end
  end

  // Samples are {Q, I}, so the newest and the one before form a capture word.
  logic [15:0] sample_q;
  logic [15:0] before_q;

  always_ff @(posedge clk) begin
    if (produce) begin
      sample_q <= {sum_q[14:7], sum_i[14:7]};
      before_q <= sample_q;
    end
  end

  // CAPTURE WINDOW
  logic [12:0] index_q;     // next decimated sample within the period
  logic [4:0]  capture_q;
  logic        more_q;      // captures still to take
  logic        in_window;
  logic        stored_q;
  logic        end_q;
  logic        write_q;
  logic [1:0]  write_sel_q;
  logic [8:0]  write_addr_q;
  logic        done_q;

  assign in_window = more_q && (index_q < 13'(CAPTURE_SAMPLES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q      <= '0;
      index_q      <= '0;
      capture_q    <= '0;
      more_q       <= 1'b0;
      stored_q     <= 1'b0;
      end_q        <= 1'b0;
      write_q      <= 1'b0;
      write_sel_q  <= '0;
      write_addr_q <= '0;
      done_q       <= 1'b0;
    end else begin
      stored_q <= produce && in_window;
      end_q    <= produce && in_window && (index_q == 13'(CAPTURE_SAMPLES - 1));
      write_q  <= produce && in_window && index_q[0];
      done_q   <= end_q;
      if (run_start) begin
        phase_q      <= '0;
        index_q      <= '0;
        capture_q    <= '0;
        more_q       <= 1'b1;
        write_sel_q  <= '0;
        write_addr_q <= '0;
      end else begin
        if (take) begin
          phase_q <= phase_q + 3'd1;
        end
        if (produce) begin
          index_q <= (index_q == 13'(PERIOD_SAMPLES - 1)) ? 13'd0 : index_q + 13'd1;
        end
        if (write_q) begin
          if (write_sel_q == 2'd2) begin
            write_sel_q  <= '0;
            write_addr_q <= write_addr_q + 9'd1;
          end else begin
            write_sel_q <= write_sel_q + 2'd1;
          end
        end
        if (end_q) begin
          capture_q <= capture_q + 5'd1;
          if (capture_q == run_captures) begin
            more_q <= 1'b0;
          end
        end
      end
    end
  end

  // GAIN CONTROL
  // Only the thresholds of the peak matter, so two flags stand in for the running maximum.
  logic signed [7:0] last_i;
  logic signed [7:0] last_q;
  logic              loud;
  logic              heard;
  logic              loud_q;
  logic              heard_q;
  logic [5:0]        gain_q;

  assign last_i = $signed(sample_q[7:0]);
  assign last_q = $signed(sample_q[15:8]);
  assign loud   = (last_i >= 8'sd96) || (last_i <= -8'sd96) || (last_q >= 8'sd96) || (last_q <= -8'sd96);
  assign heard  = (last_i >= 8'sd32) || (last_i <= -8'sd32) || (last_q >= 8'sd32) || (last_q <= -8'sd32);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loud_q  <= 1'b0;
      heard_q <= 1'b0;
      gain_q  <= CFG_RESET.gain;
    end else if (run_start) begin
      loud_q  <= 1'b0;
      heard_q <= 1'b0;
      gain_q  <= run_gain;
    end else if (end_q) begin
      loud_q  <= 1'b0;
      heard_q <= 1'b0;
      if (run_agc) begin
        if ((loud_q || loud) && (gain_q != 6'd0)) begin
          gain_q <= gain_q - 6'd1;
        end else if (!(heard_q || heard) && (gain_q != 6'd63)) begin
          gain_q <= gain_q + 6'd1;
        end
      end
    end else if (stored_q) begin
      loud_q  <= loud_q || loud;
      heard_q <= heard_q || heard;
    end
  end

  assign fe_gain  = gain_q;
  assign cap_done = done_q;

  // MACRO PORTS
  // Reads and writes never meet, since a pass ends long before the next capture starts.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      cap_csb[i]        = !((write_q && (write_sel_q == 2'(i))) || (mf_rd_en && (mf_rd_sel == 2'(i))));
      cap_web[i]        = !(write_q && (write_sel_q == 2'(i)));
      cap_addr[9*i +: 9] = write_q ? write_addr_q : mf_rd_addr;
    end
  end

  assign cap_din = {sample_q, before_q};

endmodule
