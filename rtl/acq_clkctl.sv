// Clock roots, reset synchronizers and the core sleep gate.
module acq_clkctl (
  input  logic clk_core,
  input  logic clk_apb,
  input  logic clk_sleep,
  input  logic clk_scan,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_core_n,
  input  logic rst_apb_n,
  input  logic rst_sleep_n,
  output logic core_clk,
  output logic core_root_clk,  // ungated core root, for gates that fold in the sleep stop
  output logic core_open,      // the sleep gate's enable
  output logic apb_clk,
  output logic sleep_clk,
  output logic core_rst_n,
  output logic apb_rst_n,
  output logic sleep_rst_n,
  input  logic run,
  input  logic ready,
  output logic parked,
  input  logic seq_idle,
  input  logic fll_quiet,
  output logic park_req,
  output logic woken,
  output logic sleep_ready
);

  logic root_clk;
  logic run_sync;
  logic closed_q;  // gate closed, also the parked level
  logic drain_q;   // core asked to park
  logic woken_q;

  // CLOCK ROOTS
  acq_clkmux u_core_mux (
    .clk_func (clk_core),
    .clk_test (clk_scan),
    .sel      (test_mode),
    .clk      (root_clk)
  );

  acq_clkmux u_apb_mux (
    .clk_func (clk_apb),
    .clk_test (clk_scan),
    .sel      (test_mode),
    .clk      (apb_clk)
  );

  acq_clkmux u_sleep_mux (
    .clk_func (clk_sleep),
    .clk_test (clk_scan),
    .sel      (test_mode),
    .clk      (sleep_clk)
  );

  // RESETS
  acq_rst_sync u_core_rst (
    .clk       (root_clk),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  acq_rst_sync u_apb_rst (
    .clk       (apb_clk),
    .rst_n     (rst_apb_n),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  acq_rst_sync u_sleep_rst (
    .clk       (sleep_clk),
    .rst_n     (rst_sleep_n),
    .test_mode (test_mode),
    .rst_n_out (sleep_rst_n)
  );

  // SLEEP LEVELS
  acq_sync #(.RESET_VALUE(1'b0)) u_run_sync (
    .clk   (root_clk),
    .rst_n (core_rst_n),
    .d     (run),
    .q     (run_sync)
  );

  acq_sync #(.RESET_VALUE(1'b0)) u_ready_sync (
    .clk   (root_clk),
    .rst_n (core_rst_n),
    .d     (ready),
    .q     (sleep_ready)
  );

  // PARK MACHINE
  // The state holds while the sleep unit rebuilds, so its reset never moves the gate.
  always_ff @(posedge root_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      closed_q <= 1'b1;
      drain_q  <= 1'b0;
      woken_q  <= 1'b0;
    end else begin
      woken_q <= sleep_ready && closed_q && run_sync;
      if (sleep_ready) begin
        if (closed_q) begin
          closed_q <= !run_sync;
        end else if (!drain_q) begin
          drain_q <= !run_sync;
        end else if (run_sync) begin
          drain_q <= 1'b0;
        end else if (seq_idle && fll_quiet) begin
          drain_q  <= 1'b0;
          closed_q <= 1'b1;
        end
      end
    end
  end

  // CORE GATE
  assign core_root_clk = root_clk;
  assign core_open     = !closed_q;

  acq_icg u_sleep_gate (
    .clk     (root_clk),
    .en      (core_open),
    .test_en (scan_en),
    .gclk    (core_clk)
  );

  assign parked   = closed_q;
  assign park_req = drain_q || closed_q;
  assign woken    = woken_q;

endmodule
