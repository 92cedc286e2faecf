// Elastic buffer of one lane, written on the lane clock and read on the core clock.
module lane_rx (
  input  logic       lane_clk,
  input  logic       lane_rst_n,
  input  logic       lane_rst_pin_n,
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       core_rst_pin_n,
  input  logic       test_mode,
  input  logic [7:0] lane_data,
  input  logic       lane_ctrl,
  input  logic       lane_valid,
  input  logic       sample_en,
  input  logic       restart,
  input  logic       occ_clear,
  output logic [9:0] word,            // {valid, ctrl, data}
  output logic       word_valid,
  output logic       running,
  output logic       fault,
  output logic       in_reset,
  output logic [4:0] occ_min,
  output logic [4:0] occ_max
);

  localparam logic [4:0] START_LEVEL = 5'd7;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int i = 3; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // CROSSING REGISTERS
  // Each of these leaves its domain straight from a flop, with no logic
  // before the first synchronizer stage on the other side.
  logic       flush;                  // core: write side must hold at zero
  logic       clear_toggle;           // core: occupancy clear request
  logic [4:0] read_gray;              // core
  logic       acknowledge;            // lane: flush seen, write side held at zero
  logic       stopped;                // lane: write side stopped by itself (full or lane reset)
  logic [4:0] write_gray;             // lane
  logic [4:0] peak_gray;              // lane: occupancy record, one step per lane clock
  logic [9:0] buffer [16];            // lane, read by the core behind the write pointer

  // LANE DOMAIN SYNCHRONIZERS
  logic       core_pin_seen;
  logic       flush_seen;
  logic       clear_seen;
  logic [4:0] read_gray_seen;
  logic       core_down;

  sync_bits u_core_pin_sync (
    .clk   (lane_clk),
    .rst_n (lane_rst_n),
    .d     (core_rst_pin_n),
    .q     (core_pin_seen)
  );

  sync_bits u_flush_sync (
    .clk   (lane_clk),
    .rst_n (lane_rst_n),
    .d     (flush),
    .q     (flush_seen)
  );

  sync_bits u_clear_sync (
    .clk   (lane_clk),
    .rst_n (lane_rst_n),
    .d     (clear_toggle),
    .q     (clear_seen)
  );

  sync_bits #(.WIDTH(5)) u_read_ptr_sync (
    .clk   (lane_clk),
    .rst_n (lane_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  assign core_down = !core_pin_seen && !test_mode;

  // LANE DOMAIN WRITE SIDE
  logic [9:0] lane_word;
  logic       held;
  logic [4:0] write_ptr;
  logic [4:0] write_level;
  logic       write_now;

  always_ff @(posedge lane_clk) begin
    lane_word <= {lane_valid, lane_ctrl, lane_data};
  end

  assign write_level = write_ptr - from_gray(read_gray_seen);
  assign write_now = !core_down && !flush_seen && !acknowledge && !held && !write_level[4];

  // The write side leaves the held state only after a full flush cycle
  // (flush seen high, then low), so the read pointer is known to be zero.
  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      held <= 1'b1;
      acknowledge <= 1'b0;
      stopped <= 1'b1;
      write_ptr <= '0;
      write_gray <= '0;
    end else if (core_down) begin
      held <= 1'b1;
      acknowledge <= 1'b0;
      stopped <= 1'b0;
      write_ptr <= '0;
      write_gray <= '0;
    end else if (flush_seen) begin
      held <= 1'b1;
      acknowledge <= 1'b1;
      stopped <= 1'b0;
      write_ptr <= '0;
      write_gray <= '0;
    end else if (acknowledge) begin
      held <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!held && write_level[4]) begin
      held <= 1'b1;
      stopped <= 1'b1;
    end else if (write_now) begin
      write_ptr <= write_ptr + 5'd1;
      write_gray <= to_gray(write_ptr + 5'd1);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (write_now)
      buffer[write_ptr[3:0]] <= lane_word;
  end

  // LANE DOMAIN OCCUPANCY RECORD
  logic       clear_last;
  logic [4:0] peak;
  logic [4:0] peak_report;
  logic [4:0] peak_report_next;

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n)
      clear_last <= 1'b0;
    else
      clear_last <= clear_seen;
  end

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n)
      peak <= '0;
    else if (core_down || flush_seen || clear_seen != clear_last)
      peak <= '0;
    else if (!held && write_level > peak)
      peak <= write_level;
  end

  // The crossing copy follows the record one step per lane clock, so its
  // Gray code never changes in more than one bit between core samples.
  assign peak_report = from_gray(peak_gray);

  always_comb begin
    if (peak_report < peak)
      peak_report_next = peak_report + 5'd1;
    else if (peak_report > peak)
      peak_report_next = peak_report - 5'd1;
    else
      peak_report_next = peak_report;
  end

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n)
      peak_gray <= '0;
    else
      peak_gray <= to_gray(peak_report_next);
  end

  // CORE DOMAIN SYNCHRONIZERS
  logic       lane_pin_seen;
  logic       acknowledge_seen;
  logic       stopped_seen;
  logic [4:0] write_gray_seen;
  logic [4:0] peak_gray_seen;
  logic       lane_down;

  sync_bits u_lane_pin_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (lane_rst_pin_n),
    .q     (lane_pin_seen)
  );

  sync_bits u_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  sync_bits u_stopped_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (stopped),
    .q     (stopped_seen)
  );

  sync_bits #(.WIDTH(5)) u_write_ptr_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  sync_bits #(.WIDTH(5)) u_peak_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (peak_gray),
    .q     (peak_gray_seen)
  );

  assign lane_down = !lane_pin_seen && !test_mode;
  assign in_reset = lane_down;

  // CORE DOMAIN LANE STATE
  // One more register behind each synchronizer. An asynchronous lane reset
  // moves these buses and the lane pin level together, and this keeps the
  // pin level at least one core cycle ahead of any half-changed pointer.
  logic [4:0] write_ptr_core;
  logic       acknowledge_core;
  logic       stopped_core;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_ptr_core <= '0;
      acknowledge_core <= 1'b0;
      stopped_core <= 1'b1;
      occ_max <= '0;
    end else if (lane_down) begin
      write_ptr_core <= '0;
      acknowledge_core <= 1'b0;
      stopped_core <= 1'b1;
      occ_max <= '0;
    end else begin
      write_ptr_core <= from_gray(write_gray_seen);
      acknowledge_core <= acknowledge_seen;
      stopped_core <= stopped_seen;
      occ_max <= from_gray(peak_gray_seen);
    end
  end

  // CORE DOMAIN READ SIDE
  typedef enum logic [1:0] {
    RESTART,
    RELEASE,
    FILL,
    RUN
  } read_state_t;

  read_state_t state;
  logic [4:0]  read_ptr;
  logic [4:0]  read_level;
  logic        empty;
  logic        failed;
  logic        read_now;
  logic        drop;

  assign read_level = write_ptr_core - read_ptr;
  assign empty = read_level == 5'd0;
  assign failed = (state == FILL || state == RUN) && (stopped_core || (state == RUN && sample_en && empty));

  // A restart while the handshake is releasing has nothing left to drop, and
  // repeating the flush then could leave the two sides out of step.
  assign drop = lane_down || failed || (restart && state != RELEASE);
  assign read_now = state == RUN && sample_en && !drop;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= RESTART;
      flush <= 1'b1;
      read_ptr <= '0;
      read_gray <= '0;
    end else if (drop) begin
      state <= RESTART;
      flush <= 1'b1;
      read_ptr <= '0;
      read_gray <= '0;
    end else begin
      case (state)
        RESTART: begin
          if (acknowledge_core && !stopped_core) begin
            state <= RELEASE;
            flush <= 1'b0;
          end
        end
        RELEASE: begin
          if (!acknowledge_core)
            state <= FILL;
        end
        FILL: begin
          if (read_level >= START_LEVEL)
            state <= RUN;
        end
        RUN: begin
          if (read_now) begin
            read_ptr <= read_ptr + 5'd1;
            read_gray <= to_gray(read_ptr + 5'd1);
          end
        end
      endcase
    end
  end

  assign running = state == RUN;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word <= '0;
      word_valid <= 1'b0;
      fault <= 1'b0;
    end else begin
      word_valid <= read_now;
      fault <= failed && !lane_down;
      if (read_now)
        word <= buffer[read_ptr[3:0]];
    end
  end

  // CORE DOMAIN OCCUPANCY RECORD
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      clear_toggle <= 1'b0;
    else if (occ_clear)
      clear_toggle <= !clear_toggle;
  end

  // All ones means no read since the record was restarted.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      occ_min <= '1;
    else if (lane_down || occ_clear || state == RESTART)
      occ_min <= '1;
    else if (read_now && read_level < occ_min)
      occ_min <= read_level;
  end

endmodule
