// Shared types of the Barrow-ACQ units and their crossing words.
package acq_pkg;

  // CONFIG register, without its unused bits
  typedef struct packed {
    logic [3:0] kp;        // CONFIG[23:20]
    logic [3:0] ki;        // CONFIG[19:16]
    logic [5:0] gain;      // CONFIG[14:9]
    logic       agc;       // CONFIG[8]
    logic [2:0] shift;     // CONFIG[7:5]
    logic [4:0] captures;  // CONFIG[4:0], N - 1
  } cfg_t;

  localparam cfg_t CFG_RESET = '{kp: 4'd2, ki: 4'd4, gain: 6'd40, agc: 1'b0, shift: 3'd4, captures: 5'd1};

  // APB to core
  typedef struct packed {
    logic start;
    cfg_t cfg;
  } command_t;

  // core to APB
  typedef struct packed {
    logic        busy;
    logic [2:0]  tag;
    logic [4:0]  capture;
    logic [31:0] peak;
    logic [23:0] metric_sum;
  } status_t;

  // core to sleep
  typedef struct packed {
    logic        request;  // 1: ask for the reload word, 0: trim update
    logic [19:0] trim;
  } trim_t;

  // sleep to core
  typedef struct packed {
    logic        valid;
    logic [19:0] trim;
  } reload_t;

  // sleep to APB
  typedef struct packed {
    logic        valid;
    logic [19:0] trim;
    logic [9:0]  temp;
  } snapshot_t;

  // APB to sleep
  typedef struct packed {
    logic [3:0]  index;
    logic [11:0] slope;
  } slope_t;

  localparam logic [19:0] TRIM_RESET = 20'h80000;

endpackage
