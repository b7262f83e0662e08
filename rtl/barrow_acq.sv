// Barrow-ACQ cell-acquisition engine, top level.
module barrow_acq #(
  parameter int LANES = 5
) (
  input  logic        clk_core,
  input  logic        clk_apb,
  input  logic        clk_sleep,
  input  logic        clk_scan,
  input  logic        rst_core_n,
  input  logic        rst_apb_n,
  input  logic        rst_sleep_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // scan_in is read only once the chains are stitched
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out,
  input  logic [11:0] fe_i,
  input  logic [11:0] fe_q,
  input  logic        fe_valid,
  output logic [5:0]  fe_gain,
  output logic        dm_peak_valid,
  input  logic        dm_peak_ready,
  output logic [31:0] dm_peak_data,
  input  logic        dm_pilot_valid,
  output logic        dm_pilot_ready,
  input  logic [31:0] dm_pilot_data,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic [9:0]  slp_temp,
  input  logic        slp_req,
  output logic [19:0] slp_trim,
  output logic        slp_ack
);

  // CLOCKS AND RESETS
  logic core_clk;
  logic core_root_clk;
  logic core_open;
  logic apb_clk;
  logic sleep_clk;
  logic core_rst_n;
  logic apb_rst_n;
  logic sleep_rst_n;

  // sleep and wake
  logic run;
  logic ready;
  logic parked;
  logic seq_idle;
  logic fll_quiet;
  logic park_req;
  logic woken;
  logic sleep_ready;

  // APB and core links
  logic        cmd_req;
  logic        cmd_link;
  logic [23:0] cmd_data;
  logic        cmd_ack;
  logic        cmd_arm;
  logic        cmd_echo;
  logic        sts_req;
  logic        sts_link;
  logic [64:0] sts_data;
  logic        sts_ack;
  logic        sts_arm;
  logic        sts_echo;

  // sleep links
  logic        trim_req;
  logic        trim_link;
  logic [20:0] trim_data;
  logic        trim_ack;
  logic        trim_arm;
  logic        trim_echo;
  logic        rld_req;
  logic        rld_link;
  logic [20:0] rld_data;
  logic        rld_ack;
  logic        rld_arm;
  logic        rld_echo;
  logic        snp_req;
  logic        snp_link;
  logic [30:0] snp_data;
  logic        snp_ack;
  logic        snp_arm;
  logic        snp_echo;
  logic        slo_req;
  logic        slo_link;
  logic [15:0] slo_data;
  logic        slo_ack;
  logic        slo_arm;
  logic        slo_echo;

  // run control
  logic [3:0]  cfg_ki;
  logic [3:0]  cfg_kp;
  logic        run_start;
  logic        run_active;
  logic [4:0]  run_captures;
  logic [5:0]  run_gain;
  logic        run_agc;
  logic [2:0]  run_shift;
  logic [2:0]  run_tag;
  logic        cap_done;
  logic        pass_start;
  logic        pass_first;
  logic        pass_halve;
  logic [4:0]  pass_exp;
  logic        pass_final;
  logic        pass_done;
  logic        pass_over;
  logic [31:0] peak_word;
  logic [23:0] peak_sum;
  logic        peak_taken;

  // capture memories
  logic        mf_rd_en;
  logic [1:0]  mf_rd_sel;
  logic [8:0]  mf_rd_addr;
  logic [2:0]  cap_csb;
  logic [2:0]  cap_web;
  logic [26:0] cap_addr;
  logic [31:0] cap_din;
  logic [95:0] cap_dout;

  // broadcast and metrics
  logic             bc_valid;
  logic             bc_plus;
  logic [79:0]      bc_seg;
  logic             bc_first;
  logic             bc_last;
  logic [LANES-1:0] lane_done;
  logic [LANES-1:0] lane_over;
  logic [LANES-1:0] lane_met_valid;
  logic [LANES-1:0][10:0] lane_met_cell;
  logic [LANES*10-1:0] met_values;

  // SCAN
  // The chains are stitched after placement, so the output stays low until then.
  assign scan_out = 8'h00;

  // CLOCK CONTROL
  acq_clkctl u_clkctl (
    .clk_core    (clk_core),
    .clk_apb     (clk_apb),
    .clk_sleep   (clk_sleep),
    .clk_scan    (clk_scan),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .rst_core_n  (rst_core_n),
    .rst_apb_n   (rst_apb_n),
    .rst_sleep_n (rst_sleep_n),
    .core_clk    (core_clk),
    .core_root_clk (core_root_clk),
    .core_open   (core_open),
    .apb_clk     (apb_clk),
    .sleep_clk   (sleep_clk),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .sleep_rst_n (sleep_rst_n),
    .run         (run),
    .ready       (ready),
    .parked      (parked),
    .seq_idle    (seq_idle),
    .fll_quiet   (fll_quiet),
    .park_req    (park_req),
    .woken       (woken),
    .sleep_ready (sleep_ready)
  );

  // APB DOMAIN
  acq_apb #(.LANES(LANES)) u_apb (
    .clk         (apb_clk),
    .rst_n       (apb_rst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .rst_core_n  (rst_core_n),
    .rst_sleep_n (rst_sleep_n),
    .test_mode   (test_mode),
    .cmd_req_o   (cmd_req),
    .cmd_link_o  (cmd_link),
    .cmd_data_o  (cmd_data),
    .cmd_ack_i   (cmd_ack),
    .cmd_arm_i  (cmd_arm),
    .cmd_echo_i  (cmd_echo),
    .sts_req_i   (sts_req),
    .sts_link_i  (sts_link),
    .sts_data_i  (sts_data),
    .sts_ack_o   (sts_ack),
    .sts_arm_o  (sts_arm),
    .sts_echo_o  (sts_echo),
    .snp_req_i   (snp_req),
    .snp_link_i  (snp_link),
    .snp_data_i  (snp_data),
    .snp_ack_o   (snp_ack),
    .snp_arm_o  (snp_arm),
    .snp_echo_o  (snp_echo),
    .slo_req_o   (slo_req),
    .slo_link_o  (slo_link),
    .slo_data_o  (slo_data),
    .slo_ack_i   (slo_ack),
    .slo_arm_i  (slo_arm),
    .slo_echo_i  (slo_echo)
  );

  // SLEEP DOMAIN
  acq_sleep u_sleep (
    .clk         (sleep_clk),
    .rst_n       (sleep_rst_n),
    .slp_temp    (slp_temp),
    .slp_req     (slp_req),
    .slp_trim    (slp_trim),
    .slp_ack     (slp_ack),
    .run         (run),
    .ready       (ready),
    .parked      (parked),
    .trim_req_i  (trim_req),
    .trim_link_i (trim_link),
    .trim_data_i (trim_data),
    .trim_ack_o  (trim_ack),
    .trim_arm_o (trim_arm),
    .trim_echo_o (trim_echo),
    .rld_req_o   (rld_req),
    .rld_link_o  (rld_link),
    .rld_data_o  (rld_data),
    .rld_ack_i   (rld_ack),
    .rld_arm_i  (rld_arm),
    .rld_echo_i  (rld_echo),
    .snp_req_o   (snp_req),
    .snp_link_o  (snp_link),
    .snp_data_o  (snp_data),
    .snp_ack_i   (snp_ack),
    .snp_arm_i  (snp_arm),
    .snp_echo_i  (snp_echo),
    .slo_req_i   (slo_req),
    .slo_link_i  (slo_link),
    .slo_data_i  (slo_data),
    .slo_ack_o   (slo_ack),
    .slo_arm_o  (slo_arm),
    .slo_echo_o  (slo_echo)
  );

  // CORE DOMAIN
  acq_seq u_seq (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .cmd_req_i    (cmd_req),
    .cmd_link_i   (cmd_link),
    .cmd_data_i   (cmd_data),
    .cmd_ack_o    (cmd_ack),
    .cmd_arm_o   (cmd_arm),
    .cmd_echo_o   (cmd_echo),
    .sts_req_o    (sts_req),
    .sts_link_o   (sts_link),
    .sts_data_o   (sts_data),
    .sts_ack_i    (sts_ack),
    .sts_arm_i   (sts_arm),
    .sts_echo_i   (sts_echo),
    .cfg_ki       (cfg_ki),
    .cfg_kp       (cfg_kp),
    .park_req     (park_req),
    .idle         (seq_idle),
    .run_start    (run_start),
    .run_active   (run_active),
    .run_captures (run_captures),
    .run_gain     (run_gain),
    .run_agc      (run_agc),
    .cap_done     (cap_done),
    .pass_start   (pass_start),
    .pass_first   (pass_first),
    .pass_halve   (pass_halve),
    .pass_exp     (pass_exp),
    .pass_final   (pass_final),
    .run_shift    (run_shift),
    .pass_done    (pass_done),
    .pass_over    (pass_over),
    .peak_word    (peak_word),
    .peak_sum     (peak_sum),
    .peak_taken   (peak_taken),
    .run_tag      (run_tag)
  );

  acq_intake u_intake (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .fe_i         (fe_i),
    .fe_q         (fe_q),
    .fe_valid     (fe_valid),
    .fe_gain      (fe_gain),
    .run_start    (run_start),
    .run_active   (run_active),
    .run_captures (run_captures),
    .run_gain     (run_gain),
    .run_agc      (run_agc),
    .cap_done     (cap_done),
    .mf_rd_en     (mf_rd_en),
    .mf_rd_sel    (mf_rd_sel),
    .mf_rd_addr   (mf_rd_addr),
    .cap_csb      (cap_csb),
    .cap_web      (cap_web),
    .cap_addr     (cap_addr),
    .cap_din      (cap_din)
  );

  acq_sram u_cap0 (
    .clk   (core_clk),
    .csb   (cap_csb[0]),
    .web   (cap_web[0]),
    .wmask (4'hf),
    .addr  (cap_addr[8:0]),
    .din   (cap_din),
    .dout  (cap_dout[31:0])
  );

  acq_sram u_cap1 (
    .clk   (core_clk),
    .csb   (cap_csb[1]),
    .web   (cap_web[1]),
    .wmask (4'hf),
    .addr  (cap_addr[17:9]),
    .din   (cap_din),
    .dout  (cap_dout[63:32])
  );

  acq_sram u_cap2 (
    .clk   (core_clk),
    .csb   (cap_csb[2]),
    .web   (cap_web[2]),
    .wmask (4'hf),
    .addr  (cap_addr[26:18]),
    .din   (cap_din),
    .dout  (cap_dout[95:64])
  );

  acq_mf u_mf (
    .clk        (core_clk),
    .root_clk   (core_root_clk),
    .clk_open   (core_open),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .pass_start (pass_start),
    .cap_dout   (cap_dout),
    .mf_rd_en   (mf_rd_en),
    .mf_rd_sel  (mf_rd_sel),
    .mf_rd_addr (mf_rd_addr),
    .bc_valid   (bc_valid),
    .bc_plus    (bc_plus),
    .bc_seg     (bc_seg),
    .bc_first   (bc_first),
    .bc_last    (bc_last)
  );

  // BIN LANES
  // Each lane's registers and macro take a sleep gate of their own, with the same enable as the clock
  // controller's, so that each gated tree spans one lane and not the whole core.
  for (genvar b = 0; b < LANES; b++) begin : u_lane
    logic        lane_clk;
    logic        ram_csb;
    logic        ram_web;
    logic [8:0]  ram_addr;
    logic [31:0] ram_din;
    logic [31:0] ram_dout;

    acq_icg u_sleep_gate (
      .clk     (core_root_clk),
      .en      (core_open),
      .test_en (scan_en),
      .gclk    (lane_clk)
    );

    acq_lane #(.LANES(LANES), .BIN(b)) u_logic (
      .clk        (lane_clk),
      .root_clk   (core_root_clk),
      .clk_open   (core_open),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .bc_valid   (bc_valid),
      .bc_plus    (bc_plus),
      .bc_seg     (bc_seg),
      .bc_first   (bc_first),
      .bc_last    (bc_last),
      .run_shift  (run_shift),
      .pass_start (pass_start),
      .pass_first (pass_first),
      .pass_halve (pass_halve),
      .pass_exp   (pass_exp),
      .ram_csb    (ram_csb),
      .ram_web    (ram_web),
      .ram_addr   (ram_addr),
      .ram_din    (ram_din),
      .ram_dout   (ram_dout),
      .met_valid  (lane_met_valid[b]),
      .met_cell   (lane_met_cell[b]),
      .met_value  (met_values[10*b+9:10*b]),
      .over       (lane_over[b]),
      .done       (lane_done[b])
    );

    lockstep: assert property (@(posedge core_clk) disable iff (!core_rst_n) (lane_done[b] == lane_done[0]) && (lane_met_valid[b] == lane_met_valid[0]) && (!lane_met_valid[0] || (lane_met_cell[b] == lane_met_cell[0])));

    acq_sram u_ram (
      .clk   (lane_clk),
      .csb   (ram_csb),
      .web   (ram_web),
      .wmask (4'hf),
      .addr  (ram_addr),
      .din   (ram_din),
      .dout  (ram_dout)
    );
  end

  // lanes run in lockstep, so lane 0 speaks for all
  assign pass_done = lane_done[0];
  assign pass_over = |lane_over;

  // PEAK AND FLL
  acq_peak #(.LANES(LANES)) u_peak (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .pass_start    (pass_start),
    .pass_final    (pass_final),
    .pass_exp      (pass_exp),
    .run_tag       (run_tag),
    .met_valid     (lane_met_valid[0]),
    .met_cell      (lane_met_cell[0]),
    .met_values    (met_values),
    .dm_peak_ready (dm_peak_ready),
    .dm_peak_valid (dm_peak_valid),
    .dm_peak_data  (dm_peak_data),
    .peak_word     (peak_word),
    .peak_sum      (peak_sum),
    .peak_taken    (peak_taken)
  );

  acq_fll u_fll (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .dm_pilot_valid (dm_pilot_valid),
    .dm_pilot_data  (dm_pilot_data),
    .dm_pilot_ready (dm_pilot_ready),
    .cfg_ki         (cfg_ki),
    .cfg_kp         (cfg_kp),
    .park_req       (park_req),
    .woken          (woken),
    .sleep_ready    (sleep_ready),
    .quiet          (fll_quiet),
    .trim_req_o     (trim_req),
    .trim_link_o    (trim_link),
    .trim_data_o    (trim_data),
    .trim_ack_i     (trim_ack),
    .trim_arm_i    (trim_arm),
    .trim_echo_i    (trim_echo),
    .rld_req_i      (rld_req),
    .rld_link_i     (rld_link),
    .rld_data_i     (rld_data),
    .rld_ack_o      (rld_ack),
    .rld_arm_o     (rld_arm),
    .rld_echo_o     (rld_echo)
  );

endmodule
