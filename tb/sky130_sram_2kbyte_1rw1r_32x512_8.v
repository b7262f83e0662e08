// Model of the kit's 512x32 SRAM, with read data after the falling edge and a check of the port-0 rate.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output reg [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output reg [31:0] dout1
);

  reg [31:0] mem [0:511];

  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [8:0]  addr0_q;
  reg [31:0] din0_q;
  reg        csb1_q;
  reg [8:0]  addr1_q;

  // INPUT REGISTERS
  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
  end

  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
  end

  // PORT 0 ACCESS
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      if (wmask0_q[0]) mem[addr0_q][7:0]   <= din0_q[7:0];
      if (wmask0_q[1]) mem[addr0_q][15:8]  <= din0_q[15:8];
      if (wmask0_q[2]) mem[addr0_q][23:16] <= din0_q[23:16];
      if (wmask0_q[3]) mem[addr0_q][31:24] <= din0_q[31:24];
    end
    if (!csb0_q && web0_q)
      dout0 <= mem[addr0_q];
  end

  // PORT 0 RATE
  // In a pass each macro takes one read and one write every twelve cycles, and capture writes come
  // further apart. Only the system bench, whose runs name a test, holds the macros to this, because
  // the scan bench shifts the select registers at will. The first three faults of a macro are reported.
  reg     rate_check;
  integer read_gap;
  integer write_gap;
  integer rate_faults;

  initial begin
    rate_check  = $test$plusargs("test=");
    read_gap    = 12;
    write_gap   = 12;
    rate_faults = 0;
  end

  always @(negedge clk0) begin
    if (read_gap < 12) read_gap = read_gap + 1;
    if (write_gap < 12) write_gap = write_gap + 1;
    if (rate_check && csb0_q === 1'b0 && web0_q === 1'b1) begin
      if (read_gap < 12 && rate_faults < 3) begin
        $error("%m: read only %0d cycle(s) after the one before", read_gap);
        rate_faults = rate_faults + 1;
      end
      read_gap = 0;
    end
    if (rate_check && csb0_q === 1'b0 && web0_q === 1'b0) begin
      if (write_gap < 12 && rate_faults < 3) begin
        $error("%m: write only %0d cycle(s) after the one before", write_gap);
        rate_faults = rate_faults + 1;
      end
      write_gap = 0;
    end
  end

  // PORT 1 ACCESS
  always @(negedge clk1) begin
    if (!csb1_q)
      dout1 <= mem[addr1_q];
  end

endmodule
