// 802.15.4 chip despreader with packet header search and lock-phase resolution.
module chip_despreader (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       clear,
  input  logic       enable,
  input  logic       dec_valid,
  input  logic       dec_rail,
  input  logic       dec_bit,
  output logic       sym_valid,
  output logic [3:0] sym,
  output logic [5:0] sym_score,
  output logic [1:0] rotation_fix,     // quarter turns to add to the rotation, with rotation_valid
  output logic       rotation_valid,
  output logic       label_flip,
  output logic       synced
);

  // CHIP SEQUENCES
  // Symbol 0 as listed in the symbol-to-chip mapping of IEEE Std 802.15.4 (O-QPSK PHY),
  // chip c0 first. Symbols 1 to 7 are symbol 0 delayed by 4 chips each, and symbols 8 to
  // 15 are 0 to 7 with odd chips inverted.
  localparam logic [31:0] SYMBOL0_LISTED = 32'b11011001110000110101001000101110;

  function automatic logic [7:0][31:0] base_sequences();
    logic [7:0][31:0] sequences;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 32; i++) begin
        sequences[k][i] = SYMBOL0_LISTED[31 - ((i - 4 * k + 32) % 32)];
      end
    end
    return sequences;
  endfunction

  localparam logic [7:0][31:0] SEQUENCE = base_sequences();

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;
    for (int i = 0; i < 8; i++) begin
      pairs[i] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = 3'(pairs[2*i]) + 3'(pairs[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = 4'(quads[2*i]) + 4'(quads[2*i+1]);
    end
    return 5'(octets[0]) + 5'(octets[1]);
  endfunction

  // CHIP WINDOW
  // Bit i of the window is chip i of a symbol ending at the newest chip. Rails alternate,
  // so the oldest chip of 32 is on the other rail than the newest one.
  logic        chip_valid;
  logic [31:0] window;
  logic        first_rail;
  logic        window_at_clear;
  logic        window_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_valid <= 1'b0;
    end else if (clear || !enable) begin
      chip_valid <= 1'b0;
    end else begin
      chip_valid <= dec_valid;
    end
  end

  // Clear or a disabled despreader opens the gate only until the window holds the clear value,
  // because reloading that value changes nothing. The test must match the clear branch below.
  assign window_at_clear = window == '0 && !first_rail;

  // Reset opens the gate too. A simulation that starts in reset sees no falling reset edge, and
  // the gated flops would never take their reset values. The registers keep their own load
  // condition, because the gate then opens beyond it.
  clock_gate u_window_clock_gate (.clk(clk), .enable(((clear | ~enable) & ~window_at_clear) | dec_valid | ~rst_n), .scan_en(scan_en), .gclk(window_clock));

  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      first_rail <= 1'b0;
    end else if (clear || !enable) begin
      window <= '0;
      first_rail <= 1'b0;
    end else if (dec_valid) begin
      window <= {dec_bit, window[31:1]};
      first_rail <= !dec_rail;
    end
  end

  // CORRELATION STAGE 1: EVEN AND ODD CHIP MATCHES
  logic             match_valid;
  logic             match_first_rail;
  logic [7:0][4:0]  even_matches;
  logic [7:0][4:0]  odd_matches;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else if (clear || !enable) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= chip_valid;
    end
  end

  logic [7:0][4:0] even_count;
  logic [7:0][4:0] odd_count;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [31:0] agree;
      logic [15:0] agree_even;
      logic [15:0] agree_odd;
      agree = ~(window ^ SEQUENCE[k]);
      for (int i = 0; i < 16; i++) begin
        agree_even[i] = agree[2*i];
        agree_odd[i] = agree[2*i+1];
      end
      even_count[k] = count_ones(agree_even);
      odd_count[k] = count_ones(agree_odd);
    end
  end

  always_ff @(posedge clk) begin
    match_first_rail <= first_rail;
    even_matches <= even_count;
    odd_matches <= odd_count;
  end

  // CORRELATION STAGE 2: SCORES OF ALL 16 SEQUENCES
  logic             score_valid;
  logic             score_first_rail;
  logic [15:0][5:0] score;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
    end else if (clear || !enable) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= match_valid;
    end
  end

  always_ff @(posedge clk) begin
    score_first_rail <= match_first_rail;
    for (int k = 0; k < 8; k++) begin
      score[k] <= 6'(even_matches[k]) + 6'(odd_matches[k]);
      score[k+8] <= 6'(even_matches[k]) + 6'd16 - 6'(odd_matches[k]);
    end
  end

  // PREAMBLE CLASSES
  // A window is a preamble hit when it matches one of four patterns in at least 28 of 32
  // chips: sequence 0 (0 degrees), inverted sequence 0 (180), sequence 8 (90) and inverted
  // sequence 8 (270). The 0 and 180 degree hits need chip c0 on rail 0, the 90 and 270
  // degree hits need it on rail 1. Other offsets of a preamble score at most 20.
  localparam logic [5:0] HIT_SCORE = 6'd28;
  localparam logic [5:0] HIT_INVERTED = 6'd4;

  logic [3:0] class_hit;   // one bit per quarter turn
  logic       any_hit;
  logic [1:0] hit_class;

  assign class_hit[0] = !score_first_rail && (score[0] >= HIT_SCORE);
  assign class_hit[1] = score_first_rail && (score[8] >= HIT_SCORE);
  assign class_hit[2] = !score_first_rail && (score[0] <= HIT_INVERTED);
  assign class_hit[3] = score_first_rail && (score[8] <= HIT_INVERTED);
  assign any_hit = |class_hit;

  always_comb begin
    hit_class = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (class_hit[c]) begin
        hit_class = 2'(c);
      end
    end
  end

  // HEADER SEARCH
  // Five hits of one class at 32-chip spacing resolve the lock phase and a candidate symbol
  // boundary. More hits may follow, and the first window on that boundary that misses must be
  // the SFD (symbol 7, then symbol A, as the class shows them). The search runs in sync too,
  // so that the next header moves the boundary. A candidate left over from the payload fails
  // within three symbols of the next preamble, so five of its eight symbols remain.
  typedef enum logic [1:0] {SEARCH, PREAMBLE, DELIMITER} header_state_t;

  localparam logic [2:0] HITS_TO_RESOLVE = 3'd5;

  header_state_t state;
  logic [1:0]    found_class;
  logic [2:0]    hit_count;
  logic [2:0]    header_errors;   // chips in error from the last hit on
  logic [4:0]    frame_count;
  logic          frame_boundary;
  logic          header_found;

  // HEADER ERRORS
  // The last preamble symbol and the SFD together may hold two chips in error. Runs of the
  // payload symbols 1 or 7 followed by the right symbols differ from a header four chips off
  // the boundary in only four chips, so a looser bound would sync on payload, and two errors
  // in those chips pass it, which the five hits keep out.
  localparam logic [5:0] HEADER_ERRORS = 6'd2;

  logic [5:0] preamble_score;
  logic [5:0] first_sfd_score;
  logic [5:0] second_sfd_score;
  logic [5:0] preamble_errors;
  logic [5:0] first_sfd_errors;
  logic [5:0] second_sfd_errors;
  logic [5:0] first_sfd_total;
  logic [5:0] second_sfd_total;

  assign preamble_score = found_class[0] ? score[8] : score[0];
  assign first_sfd_score = found_class[0] ? score[15] : score[7];
  assign second_sfd_score = found_class[0] ? score[2] : score[10];
  assign preamble_errors = found_class[1] ? preamble_score : 6'd32 - preamble_score;
  assign first_sfd_errors = found_class[1] ? first_sfd_score : 6'd32 - first_sfd_score;
  assign second_sfd_errors = found_class[1] ? second_sfd_score : 6'd32 - second_sfd_score;
  assign first_sfd_total = first_sfd_errors + 6'(header_errors);
  assign second_sfd_total = second_sfd_errors + 6'(header_errors);

  // HEADER STATE
  assign frame_boundary = score_valid && (frame_count == 5'd31);
  assign header_found = frame_boundary && (state == DELIMITER) && (second_sfd_total <= HEADER_ERRORS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEARCH;
      found_class <= 2'd0;
      hit_count <= 3'd0;
      header_errors <= 3'd0;
      frame_count <= 5'd0;
    end else if (clear || !enable) begin
      state <= SEARCH;
      found_class <= 2'd0;
      hit_count <= 3'd0;
      header_errors <= 3'd0;
      frame_count <= 5'd0;
    end else begin
      if (score_valid) begin
        frame_count <= frame_count + 5'd1;
      end
      case (state)
        SEARCH: begin
          if (score_valid && any_hit) begin
            state <= PREAMBLE;
            found_class <= hit_class;
            hit_count <= 3'd1;
            frame_count <= 5'd0;
          end
        end
        PREAMBLE: begin
          if (frame_boundary) begin
            if (class_hit[found_class]) begin
              header_errors <= 3'(preamble_errors);
              if (hit_count != HITS_TO_RESOLVE) begin
                hit_count <= hit_count + 3'd1;
              end
            end else if (hit_count == HITS_TO_RESOLVE && first_sfd_total <= HEADER_ERRORS) begin
              state <= DELIMITER;
              header_errors <= 3'(first_sfd_total);
            end else begin
              state <= SEARCH;
            end
          end
        end
        default: begin
          if (frame_boundary) begin
            state <= SEARCH;
          end
        end
      endcase
    end
  end

  // SYMBOL FRAMING
  // A header found sets the symbol boundary and sync, and adds the found class to the
  // rotation. A header on the current boundary at 0 degrees changes nothing.
  logic [4:0] symbol_count;
  logic       boundary;
  logic       lose_sync;

  assign boundary = score_valid && (symbol_count == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      symbol_count <= 5'd0;
      rotation_fix <= 2'd0;
      rotation_valid <= 1'b0;
      label_flip <= 1'b0;
    end else if (clear || !enable) begin
      synced <= 1'b0;
      symbol_count <= 5'd0;
      rotation_fix <= 2'd0;
      rotation_valid <= 1'b0;
      label_flip <= 1'b0;
    end else begin
      rotation_valid <= 1'b0;
      label_flip <= 1'b0;
      if (score_valid) begin
        symbol_count <= symbol_count + 5'd1;
      end
      if (header_found) begin
        synced <= 1'b1;
        symbol_count <= 5'd0;
        rotation_fix <= found_class;
        rotation_valid <= 1'b1;
        label_flip <= found_class[0];
      end else if (lose_sync) begin
        synced <= 1'b0;
      end
    end
  end

  // SYMBOL DECISION STAGE 1: BEST OF FOUR, FOUR TIMES
  // Ties go to the lower symbol number.
  logic            quarter_valid;
  logic [3:0][5:0] quarter_score;
  logic [3:0][3:0] quarter_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_valid <= 1'b0;
    end else if (clear || !enable) begin
      quarter_valid <= 1'b0;
    end else begin
      quarter_valid <= boundary && synced;
    end
  end

  logic [3:0][5:0] best_score;
  logic [3:0][3:0] best_symbol;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [5:0] low_score;
      logic [5:0] high_score;
      logic [3:0] low_symbol;
      logic [3:0] high_symbol;
      low_score = score[4*g];
      low_symbol = 4'(4 * g);
      if (score[4*g+1] > low_score) begin
        low_score = score[4*g+1];
        low_symbol = 4'(4 * g + 1);
      end
      high_score = score[4*g+2];
      high_symbol = 4'(4 * g + 2);
      if (score[4*g+3] > high_score) begin
        high_score = score[4*g+3];
        high_symbol = 4'(4 * g + 3);
      end
      if (high_score > low_score) begin
        best_score[g] = high_score;
        best_symbol[g] = high_symbol;
      end else begin
        best_score[g] = low_score;
        best_symbol[g] = low_symbol;
      end
    end
  end

  always_ff @(posedge clk) begin
    quarter_score <= best_score;
    quarter_symbol <= best_symbol;
  end

  // SYMBOL DECISION STAGE 2: BEST OF ALL
  logic [5:0] low_half_score;
  logic [5:0] high_half_score;
  logic [3:0] low_half_symbol;
  logic [3:0] high_half_symbol;

  assign low_half_score = (quarter_score[1] > quarter_score[0]) ? quarter_score[1] : quarter_score[0];
  assign low_half_symbol = (quarter_score[1] > quarter_score[0]) ? quarter_symbol[1] : quarter_symbol[0];
  assign high_half_score = (quarter_score[3] > quarter_score[2]) ? quarter_score[3] : quarter_score[2];
  assign high_half_symbol = (quarter_score[3] > quarter_score[2]) ? quarter_symbol[3] : quarter_symbol[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
    end else if (clear || !enable) begin
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= quarter_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (high_half_score > low_half_score) begin
      sym_score <= high_half_score;
      sym <= high_half_symbol;
    end else begin
      sym_score <= low_half_score;
      sym <= low_half_symbol;
    end
  end

  // SYNC LOSS
  // Sync is dropped after two symbols in a row that score below 24 of 32.
  localparam logic [5:0] KEEP_SCORE = 6'd24;

  logic weak_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weak_symbol <= 1'b0;
    end else if (clear || !enable || !synced) begin
      weak_symbol <= 1'b0;
    end else if (sym_valid) begin
      weak_symbol <= sym_score < KEEP_SCORE;
    end
  end

  assign lose_sync = sym_valid && weak_symbol && (sym_score < KEEP_SCORE);

endmodule
