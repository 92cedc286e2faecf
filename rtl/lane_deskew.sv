// Marker search, per-lane delay and I/Q sample assembly for the four lanes.
module lane_deskew (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0][9:0] word,             // {valid, ctrl, data} per lane
  input  logic [3:0]      word_valid,
  input  logic [3:0]      running,
  input  logic [3:0]      lane_reset,
  input  logic [3:0]      lane_fault,
  input  logic            realign,
  output logic [3:0]      lane_restart,
  output logic [15:0]     sample_i,
  output logic [15:0]     sample_q,
  output logic            sample_valid,
  output logic            sample_flag,
  output logic            aligned,
  output logic            realign_needed,
  output logic [3:0][3:0] lane_delay
);

  localparam int DEPTH = 12;
  localparam logic [3:0] WINDOW = 4'd12;

  function automatic logic is_marker(input logic [9:0] value);
    return value[9] && value[8] && value[7:0] == oqpsk_pkg::K28_3;
  endfunction

  typedef enum logic [1:0] {
    SEARCH,
    LOCKED,
    CONFIRMED,
    DATA
  } align_state_t;

  align_state_t state;
  logic         slot;
  logic         lost;

  assign slot = &word_valid;
  assign lost = |(lane_fault | lane_reset) || !(&running);
  assign aligned = state == CONFIRMED || state == DATA;

  // DELAY LINES
  logic [3:0][DEPTH-1:0][9:0] history;
  logic [3:0][DEPTH:0][9:0]   taps;
  logic [3:0][9:0]            delayed;
  logic                       delayed_valid;
  logic                       history_clock;
  logic                       delayed_clock;

  // The four lines share one gate because running lanes deliver their words in the same sample slot.
  clock_gate u_history_clock_gate (.clk(clk), .enable(|word_valid), .scan_en(scan_en), .gclk(history_clock));

  always_ff @(posedge history_clock) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (word_valid[lane])
        history[lane] <= {history[lane][DEPTH-2:0], word[lane]};
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      taps[lane] = {history[lane], word[lane]};
  end

  // Words taken at the slot that sets the delays still used the old ones,
  // so they are not checked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      delayed_valid <= 1'b0;
    else
      delayed_valid <= slot && state != SEARCH;
  end

  clock_gate u_delayed_clock_gate (.clk(clk), .enable(slot), .scan_en(scan_en), .gclk(delayed_clock));

  always_ff @(posedge delayed_clock or negedge rst_n) begin
    if (!rst_n) begin
      delayed <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++)
        delayed[lane] <= taps[lane][lane_delay[lane]];
    end
  end

  // MARKER SEARCH
  logic            window_open;
  logic [3:0]      window_count;
  logic [3:0]      found;
  logic [3:0][3:0] offset;
  logic [3:0]      marker_now;
  logic [3:0]      count_now;
  logic [3:0]      found_now;
  logic [3:0][3:0] offset_now;
  logic            search_step;
  logic            window_late;
  logic            lock;
  logic            advance;
  logic            search_clock;

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      marker_now[lane] = is_marker(word[lane]);
  end

  assign search_step = state == SEARCH && slot && !lost && !realign;
  assign count_now = window_open ? window_count + 4'd1 : 4'd0;
  assign found_now = (window_open ? found : 4'b0000) | marker_now;
  assign window_late = window_open && count_now > WINDOW;
  assign lock = search_step && !window_late && &found_now;
  assign advance = search_step && !window_late && !lock && (window_open || |marker_now);

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      offset_now[lane] = (window_open && found[lane]) ? offset[lane] : count_now;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      found <= '0;
    end else if (state != SEARCH || lost || realign) begin
      window_open <= 1'b0;
      found <= '0;
    end else if (search_step) begin
      if (window_late || lock) begin
        window_open <= 1'b0;
        found <= '0;
      end else if (window_open || |marker_now) begin
        window_open <= 1'b1;
        found <= found_now;
      end
    end
  end

  clock_gate u_search_clock_gate (.clk(clk), .enable(advance), .scan_en(scan_en), .gclk(search_clock));

  always_ff @(posedge search_clock or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
      offset <= '0;
    end else begin
      window_count <= count_now;
      offset <= offset_now;
    end
  end

  // ALIGNMENT CHECKS
  logic [3:0] delayed_marker;
  logic [3:0] delayed_control;
  logic [3:0] delayed_decoded;
  logic       check;
  logic       mismatch;
  logic       unconfirmed_end;
  logic       data_start;
  logic       data_control;
  logic       emit;
  logic       drop;
  logic       lane_delay_clock;
  logic       sample_clock;

  // A word that failed decoding passes as a flagged sample, whatever its control bit.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      delayed_marker[lane] = is_marker(delayed[lane]);
      delayed_control[lane] = delayed[lane][9] && delayed[lane][8];
      delayed_decoded[lane] = delayed[lane][9];
    end
  end

  assign check = delayed_valid && !lost && !realign;
  assign mismatch = check && (state == LOCKED || state == CONFIRMED) && |delayed_marker && !(&delayed_marker);
  assign unconfirmed_end = check && state == LOCKED && !(|delayed_control);
  assign data_start = check && state == CONFIRMED && !(|delayed_control);
  assign data_control = check && state == DATA && |delayed_control;
  assign emit = data_start || (check && state == DATA && !(|delayed_control));
  assign drop = state != SEARCH && !realign && (lost || mismatch || unconfirmed_end || data_control);

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEARCH;
    end else if (realign || drop) begin
      state <= SEARCH;
    end else if (lock) begin
      state <= LOCKED;
    end else if (check && state == LOCKED && &delayed_marker) begin
      state <= CONFIRMED;
    end else if (data_start) begin
      state <= DATA;
    end
  end

  // Lock is only raised in SEARCH without realign, where drop is low, so it is the whole load condition.
  clock_gate u_lane_delay_clock_gate (.clk(clk), .enable(lock), .scan_en(scan_en), .gclk(lane_delay_clock));

  always_ff @(posedge lane_delay_clock or negedge rst_n) begin
    if (!rst_n) begin
      lane_delay <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++)
        lane_delay[lane] <= count_now - offset_now[lane];
    end
  end

  // OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      realign_needed <= 1'b0;
      lane_restart <= '0;
      sample_valid <= 1'b0;
      sample_flag <= 1'b0;
    end else begin
      realign_needed <= drop || (state == SEARCH && |lane_fault);
      lane_restart <= drop ? (lane_fault | lane_reset) : 4'b0000;
      sample_valid <= emit;
      sample_flag <= emit && !(&delayed_decoded);
    end
  end

  clock_gate u_sample_clock_gate (.clk(clk), .enable(emit), .scan_en(scan_en), .gclk(sample_clock));

  always_ff @(posedge sample_clock or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_i <= {delayed[0][7:0], delayed[1][7:0]};
      sample_q <= {delayed[2][7:0], delayed[3][7:0]};
    end
  end

endmodule
