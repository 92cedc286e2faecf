// Host registers in the core domain, reached from the ring node through a request handshake.
module reg_file #(
  parameter int MF_TAPS = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic                       ring_rst_pin_n,
  input  logic                       req,
  input  logic                       req_write,
  input  logic [7:0]                 req_addr,
  input  logic [31:0]                req_wdata,
  output logic                       ack,
  output logic [31:0]                ack_rdata,
  output logic [7:0]                 ack_status,
  output logic                       core_ready,
  output oqpsk_pkg::cfg_t            cfg,
  output oqpsk_pkg::cmd_t            cmd,
  output logic [MF_TAPS-1:0][15:0]   mf_coef,
  input  oqpsk_pkg::stat_t           stat,
  input  oqpsk_pkg::event_t          events
);

  import oqpsk_pkg::*;

  localparam logic [4:0] PASS_TAP = 5'(MF_TAPS / 2 - 1);

  // CROSSINGS
  logic req_seen;
  logic ring_out_of_reset;
  logic ring_in_reset;

  sync_bits #(.WIDTH(1), .STAGES(2)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  sync_bits #(.WIDTH(1), .STAGES(2)) u_ring_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_rst_pin_n),
    .q     (ring_out_of_reset)
  );

  assign ring_in_reset = ~ring_out_of_reset & ~test_mode;

  // HANDSHAKE
  // After a core reset the core waits 32 cycles before it trusts the request
  // synchronizer and raises core_ready. A request still raised then is answered
  // "not accepted" and never performed, because it may be a request from before
  // the reset. The ring node takes an answer raised before the reset, and drops
  // req, within two ring periods of the reset's fall, and the refusal samples req
  // no earlier than 387.5 ns after it, so it never rewrites ack_status while the
  // node takes that answer.
  logic [4:0]  settle_count;
  logic        settled;
  logic        access_pending;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        take;
  logic        refuse;
  logic        perform;
  logic [31:0] read_value;
  logic        known;

  assign take = core_ready & req_seen & ~ack & ~access_pending & ~ring_in_reset;
  assign refuse = ~core_ready & settled & req_seen & ~ring_in_reset;
  assign perform = access_pending & ~ring_in_reset;
  assign settled = &settle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      settle_count <= 5'd0;
    else if (!settled)
      settle_count <= settle_count + 5'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      ack <= 1'b0;
      access_pending <= 1'b0;
      access_write <= 1'b0;
      access_addr <= 8'd0;
      access_wdata <= 32'd0;
    end else begin
      if (settled)
        core_ready <= 1'b1;

      if (ring_in_reset) begin
        ack <= 1'b0;
        access_pending <= 1'b0;
      end else if (refuse) begin
        ack <= 1'b1;
      end else if (take) begin
        access_pending <= 1'b1;
        access_write <= req_write;
        access_addr <= req_addr;
        access_wdata <= req_wdata;
      end else if (perform) begin
        access_pending <= 1'b0;
        ack <= 1'b1;
      end else if (ack && !req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // ANSWER FIELDS
  // No reset: the ring node takes these only behind ack, and a core reset arriving while it takes
  // them would clear the flops at different times and hand it a mixed answer.
  always_ff @(posedge clk) begin
    if (!ring_in_reset && refuse) begin
      ack_status <= RING_NOT_ACCEPTED;
    end else if (!ring_in_reset && !refuse && !take && perform) begin
      ack_status <= known ? RING_DONE : RING_BAD_ADDRESS;
      ack_rdata <= read_value;
    end
  end

  // REGISTERS
  logic       write_hit;
  logic [4:0] coef_addr;
  event_t     event_flags;
  logic       configuration_clock;
  logic       configuration_clock_enable;
  logic       coefficient_clock;
  logic       coefficient_clock_enable;

  assign write_hit = perform & access_write;

  // Reset opens the gates too. A simulation that starts in reset sees no falling reset edge, and
  // the gated flops would never take their reset values. The registers keep their own load
  // condition, because the gate then opens beyond it.
  assign configuration_clock_enable = write_hit | ~rst_n;
  assign coefficient_clock_enable = (write_hit & (access_addr == REG_COEF_DATA)) | ~rst_n;

  clock_gate u_configuration_clock_gate (.clk(clk), .enable(configuration_clock_enable), .scan_en(scan_en), .gclk(configuration_clock));
  clock_gate u_coefficient_clock_gate (.clk(clk), .enable(coefficient_clock_enable), .scan_en(scan_en), .gclk(coefficient_clock));

  always_ff @(posedge configuration_clock or negedge rst_n) begin
    if (!rst_n) begin
      cfg.run <= 1'b0;
      cfg.standard <= 1'b0;
      cfg.rotation <= 2'd0;
      cfg.cic_decimation <= 5'd1;
      cfg.cic_shift <= 5'd0;
      cfg.timing_step <= 16'd16384;
      cfg.timing_kp_shift <= 4'd4;
      cfg.timing_ki_shift <= 4'd10;
      cfg.carrier_kp_shift <= 4'd3;
      cfg.carrier_ki_shift <= 4'd8;
      cfg.capture_pretrigger <= 11'd1024;
      cfg.measure_symbols <= 16'd256;
      cfg.ref_c0 <= 16'h4000;
      cfg.ref_c1 <= 16'h0000;
      cfg.ref_c3 <= 16'h0000;
      cfg.readout_record <= 2'd0;
      coef_addr <= 5'd0;
    end else if (write_hit) begin
      case (access_addr)
        REG_CONTROL: begin
          cfg.run <= access_wdata[0];
          cfg.standard <= access_wdata[1];
          cfg.rotation <= access_wdata[3:2];
        end
        REG_CIC: begin
          cfg.cic_decimation <= access_wdata[4:0];
          cfg.cic_shift <= access_wdata[12:8];
        end
        REG_TIMING: begin
          cfg.timing_step <= access_wdata[15:0];
          cfg.timing_kp_shift <= access_wdata[19:16];
          cfg.timing_ki_shift <= access_wdata[23:20];
        end
        REG_CARRIER: begin
          cfg.carrier_kp_shift <= access_wdata[3:0];
          cfg.carrier_ki_shift <= access_wdata[7:4];
        end
        REG_COEF_ADDR: begin
          coef_addr <= access_wdata[4:0];
        end
        REG_COEF_DATA: begin
          coef_addr <= coef_addr + 5'd1;
        end
        REG_CAPTURE: begin
          cfg.capture_pretrigger <= access_wdata[10:0];
        end
        REG_MEASURE: begin
          cfg.measure_symbols <= access_wdata[15:0];
        end
        REG_REF_TAPS0: begin
          cfg.ref_c0 <= access_wdata[15:0];
          cfg.ref_c1 <= access_wdata[31:16];
        end
        REG_REF_TAPS1: begin
          cfg.ref_c3 <= access_wdata[15:0];
        end
        REG_READOUT: begin
          cfg.readout_record <= access_wdata[1:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Taps beyond MF_TAPS are not stored, but the index still advances.
  always_ff @(posedge coefficient_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < MF_TAPS; tap++)
        mf_coef[tap] <= (5'(tap) == PASS_TAP) ? 16'h7FFF : 16'h0000;
    end else if (write_hit && access_addr == REG_COEF_DATA) begin
      for (int tap = 0; tap < MF_TAPS; tap++)
        if (5'(tap) == coef_addr)
          mf_coef[tap] <= access_wdata[15:0];
    end
  end

  // COMMANDS
  // Each command bit is a single-cycle pulse on the edge after the write,
  // together with any field written by the same access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd <= '0;
    end else begin
      cmd.realign <= write_hit & (access_addr == REG_CONTROL) & access_wdata[8];
      cmd.capture_arm <= write_hit & (access_addr == REG_CAPTURE) & access_wdata[16];
      cmd.capture_soft_trigger <= write_hit & (access_addr == REG_CAPTURE) & access_wdata[17];
      cmd.measure_start <= write_hit & (access_addr == REG_MEASURE) & access_wdata[16];
      cmd.store_start <= write_hit & (access_addr == REG_STORE) & access_wdata[16];
      cmd.readout_request <= write_hit & (access_addr == REG_READOUT) & access_wdata[16];
      cmd.occupancy_clear <= write_hit & (access_addr == REG_OCCUPANCY);
    end
  end

  // EVENTS
  // A pulse in the cycle of a clearing write is kept.
  logic   events_clear_write;
  event_t events_clear;

  assign events_clear_write = write_hit & (access_addr == REG_EVENTS);
  assign events_clear.realign_needed = events_clear_write & access_wdata[0];
  assign events_clear.lane_fault = {4{events_clear_write}} & access_wdata[7:4];
  assign events_clear.sample_flagged = events_clear_write & access_wdata[8];
  assign events_clear.record_dropped = events_clear_write & access_wdata[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      event_flags <= '0;
    else
      event_flags <= (event_flags & ~events_clear) | events;
  end

  // CARRIER LOCK LOSS
  logic carrier_locked_last;
  logic carrier_lock_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_locked_last <= 1'b0;
      carrier_lock_lost <= 1'b0;
    end else begin
      carrier_locked_last <= stat.carrier_locked;
      carrier_lock_lost <= (carrier_lock_lost & ~(events_clear_write & access_wdata[10]))
                         | (carrier_locked_last & ~stat.carrier_locked & cfg.run & stat.aligned);
    end
  end

  // METAL REVISION
  // Each bit of the identity's low byte comes from a tie cell of its own. A metal-only change
  // moves a bit between the cell's LO and HI outputs, so the revision can change without new
  // base layers.
  logic [7:0] revision;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    logic tie_high;
    logic tie_low;

    sky130_fd_sc_hd__conb_1 u_tie (.HI(tie_high), .LO(tie_low));
    assign revision[bit_index] = ID_VALUE[bit_index] ? tie_high : tie_low;
  end

  // READ DATA
  always_comb begin
    known = 1'b1;
    read_value = 32'd0;
    case (access_addr)
      REG_ID: begin
        read_value = {ID_VALUE[31:8], revision};
      end
      REG_CONTROL: begin
        read_value[0] = cfg.run;
        read_value[1] = cfg.standard;
        read_value[3:2] = cfg.rotation;
      end
      REG_STATUS: begin
        read_value[0] = stat.aligned;
        read_value[1] = stat.timing_locked;
        read_value[2] = stat.carrier_locked;
        read_value[3] = stat.despreader_synced;
        read_value[5:4] = stat.rotation_found;
        read_value[6] = stat.capture_busy;
        read_value[7] = stat.capture_done;
        read_value[8] = stat.measure_busy;
        read_value[9] = stat.measure_done;
        read_value[10] = stat.store_busy;
        read_value[11] = stat.store_done;
        read_value[12] = stat.readout_busy;
        read_value[19:16] = stat.lanes_in_reset;
      end
      REG_EVENTS: begin
        read_value[0] = event_flags.realign_needed;
        read_value[7:4] = event_flags.lane_fault;
        read_value[8] = event_flags.sample_flagged;
        read_value[9] = event_flags.record_dropped;
        read_value[10] = carrier_lock_lost;
      end
      REG_CIC: begin
        read_value[4:0] = cfg.cic_decimation;
        read_value[12:8] = cfg.cic_shift;
      end
      REG_TIMING: begin
        read_value[15:0] = cfg.timing_step;
        read_value[19:16] = cfg.timing_kp_shift;
        read_value[23:20] = cfg.timing_ki_shift;
      end
      REG_CARRIER: begin
        read_value[3:0] = cfg.carrier_kp_shift;
        read_value[7:4] = cfg.carrier_ki_shift;
      end
      REG_COEF_ADDR: begin
        read_value[4:0] = coef_addr;
      end
      REG_COEF_DATA: begin
      end
      REG_CAPTURE: begin
        read_value[10:0] = cfg.capture_pretrigger;
      end
      REG_MEASURE: begin
        read_value[15:0] = cfg.measure_symbols;
      end
      REG_REF_TAPS0: begin
        read_value[15:0] = cfg.ref_c0;
        read_value[31:16] = cfg.ref_c1;
      end
      REG_REF_TAPS1: begin
        read_value[15:0] = cfg.ref_c3;
      end
      REG_STORE: begin
      end
      REG_READOUT: begin
        read_value[1:0] = cfg.readout_record;
      end
      REG_SAMPLES: begin
        read_value = stat.samples;
      end
      REG_OCCUPANCY: begin
        read_value[4:0] = stat.occupancy_min[0];
        read_value[12:8] = stat.occupancy_max[0];
        read_value[20:16] = stat.occupancy_min[1];
        read_value[28:24] = stat.occupancy_max[1];
      end
      REG_OCCUPANCY2: begin
        read_value[4:0] = stat.occupancy_min[2];
        read_value[12:8] = stat.occupancy_max[2];
        read_value[20:16] = stat.occupancy_min[3];
        read_value[28:24] = stat.occupancy_max[3];
      end
      REG_LANE_DELAY: begin
        read_value[15:0] = stat.lane_delay;
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

endmodule
