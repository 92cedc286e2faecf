// Shared constants and register fields of the O-QPSK analyzer.
package oqpsk_pkg;

  // SCAN
  localparam int SCAN_CHAINS = 16;

  // LANE ALIGNMENT CHARACTERS
  localparam logic [7:0] K28_3 = 8'h7C;   // marker, last word of a multiframe
  localparam logic [7:0] K28_0 = 8'h1C;   // alignment filler

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CONTROL     = 8'h01;
  localparam logic [7:0] REG_STATUS      = 8'h02;
  localparam logic [7:0] REG_EVENTS      = 8'h03;
  localparam logic [7:0] REG_CIC         = 8'h04;
  localparam logic [7:0] REG_TIMING      = 8'h05;
  localparam logic [7:0] REG_CARRIER     = 8'h06;
  localparam logic [7:0] REG_COEF_ADDR   = 8'h07;
  localparam logic [7:0] REG_COEF_DATA   = 8'h08;
  localparam logic [7:0] REG_CAPTURE     = 8'h09;
  localparam logic [7:0] REG_MEASURE     = 8'h0A;
  localparam logic [7:0] REG_REF_TAPS0   = 8'h0B;
  localparam logic [7:0] REG_REF_TAPS1   = 8'h0C;
  localparam logic [7:0] REG_STORE       = 8'h0D;
  localparam logic [7:0] REG_READOUT     = 8'h0E;
  localparam logic [7:0] REG_SAMPLES     = 8'h10;
  localparam logic [7:0] REG_OCCUPANCY   = 8'h11;
  localparam logic [7:0] REG_OCCUPANCY2  = 8'h12;
  localparam logic [7:0] REG_LANE_DELAY  = 8'h13;

  localparam logic [31:0] ID_VALUE = 32'h0A5B_0200;

  // RING STATUS CODES
  localparam logic [7:0] RING_DONE         = 8'h01;
  localparam logic [7:0] RING_NOT_ACCEPTED = 8'h02;
  localparam logic [7:0] RING_BAD_ADDRESS  = 8'h03;

  // RESULT RECORDS
  localparam logic [1:0] RECORD_SUMS      = 2'd0;
  localparam logic [1:0] RECORD_CAPTURE   = 2'd1;
  localparam logic [1:0] RECORD_SYMBOLS   = 2'd2;
  localparam logic [1:0] RECORD_DECISIONS = 2'd3;
  localparam logic [7:0] RECORD_MARK      = 8'hA5;

  // CONTROL FIELDS SEEN BY THE DATA PATH
  typedef struct packed {
    logic        run;
    logic        standard;           // 1 = 802.15.4, 0 = telemetry
    logic [1:0]  rotation;           // host quarter turns
    logic [4:0]  cic_decimation;
    logic [4:0]  cic_shift;
    logic [15:0] timing_step;        // Q2.14
    logic [3:0]  timing_kp_shift;
    logic [3:0]  timing_ki_shift;
    logic [3:0]  carrier_kp_shift;
    logic [3:0]  carrier_ki_shift;
    logic [10:0] capture_pretrigger;
    logic [15:0] measure_symbols;
    logic [15:0] ref_c0;
    logic [15:0] ref_c1;
    logic [15:0] ref_c3;
    logic [1:0]  readout_record;
  } cfg_t;

  // ONE-CYCLE COMMANDS FROM THE REGISTER FILE
  typedef struct packed {
    logic realign;
    logic capture_arm;
    logic capture_soft_trigger;
    logic measure_start;
    logic store_start;
    logic readout_request;
    logic occupancy_clear;
  } cmd_t;

  // STATUS INTO THE REGISTER FILE
  typedef struct packed {
    logic             aligned;
    logic             timing_locked;
    logic             carrier_locked;
    logic             despreader_synced;
    logic [1:0]       rotation_found;
    logic             capture_busy;
    logic             capture_done;
    logic             measure_busy;
    logic             measure_done;
    logic             store_busy;
    logic             store_done;
    logic             readout_busy;
    logic [3:0]       lanes_in_reset;
    logic [31:0]      samples;
    logic [3:0][4:0]  occupancy_min;
    logic [3:0][4:0]  occupancy_max;
    logic [3:0][3:0]  lane_delay;
  } stat_t;

  // EVENTS LATCHED IN THE REGISTER FILE
  typedef struct packed {
    logic       realign_needed;
    logic [3:0] lane_fault;
    logic       sample_flagged;
    logic       record_dropped;
  } event_t;

endpackage
