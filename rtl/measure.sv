// Least-squares sums of the derotated rails against a reference rebuilt from the decisions.
module measure (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               start,
  input  logic [15:0]        symbols,
  input  logic signed [15:0] ref_c1,      // reference half a symbol from a decision
  input  logic signed [15:0] ref_c3,      // reference one and a half symbols away
  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic               in_label,
  input  logic               dec_valid,
  input  logic               dec_rail,
  input  logic               dec_bit,
  output logic               busy,
  output logic               done,
  input  logic [4:0]         sum_index,
  output logic [63:0]        sum_data,
  output logic [4:0]         sum_count
);

  // SAMPLE LINE AND DECISION HISTORY
  // The decision of a sample arrives with it or one cycle later. A sample is taken up
  // once the decision three samples after it is in, because the mid-sample reference of
  // the other rail needs the decisions three samples either side.
  logic signed [15:0] line_i [4];
  logic signed [15:0] line_q [4];
  logic [3:0]         line_label;
  logic [3:0]         history [2];    // per rail, newest decision in bit 0
  logic               decision_seen;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      line_i[0] <= in_i;
      line_q[0] <= in_q;
      for (int k = 1; k < 4; k++) begin
        line_i[k] <= line_i[k-1];
        line_q[k] <= line_q[k-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_label <= '0;
      history[0] <= '0;
      history[1] <= '0;
      decision_seen <= 1'b0;
    end else if (clear) begin
      line_label <= '0;
      history[0] <= '0;
      history[1] <= '0;
      decision_seen <= 1'b0;
    end else begin
      if (in_valid) begin
        line_label <= {line_label[2:0], in_label};
      end
      if (dec_valid) begin
        history[dec_rail] <= {history[dec_rail][2:0], dec_bit};
      end
      decision_seen <= dec_valid;
    end
  end

  // CONTROL
  // After start the line and the history are refilled by eight decisions, because the
  // clock may have been gated. The sums then start at a label 0 sample and take
  // 2 x symbols samples, so each rail gets exactly `symbols` on-time samples.
  typedef enum logic [1:0] {IDLE, FILL, ACTIVE, DRAIN} measure_state_t;

  localparam logic [2:0] DRAIN_CYCLES = 3'd7;

  measure_state_t state;
  logic [2:0]     fill_count;
  logic           filled;
  logic [16:0]    remaining;
  logic [2:0]     drain_count;
  logic           take;
  logic           sums_clear;
  logic           abort;

  assign filled = (fill_count == 3'd7);
  assign take = decision_seen
             && !start
             && (remaining != '0)
             && ((state == ACTIVE) || ((state == FILL) && filled && !line_label[3]));
  // A data-path clear only aborts a measurement in progress, so finished sums stay
  // readable while the data path is stopped or realigning.
  assign abort = clear && (state != IDLE);
  assign sums_clear = abort || start;

  // A start also drops the pairs still in the pipeline, because a pair taken in the
  // last cycles before it, or in the drain, would otherwise reach the cleared sums.
  logic flush;

  assign flush = clear || start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      fill_count <= '0;
      remaining <= '0;
      drain_count <= '0;
      done <= 1'b0;
    end else if (abort) begin
      state <= IDLE;
      fill_count <= '0;
      remaining <= '0;
      drain_count <= '0;
      done <= 1'b0;
    end else if (start) begin
      state <= FILL;
      fill_count <= '0;
      remaining <= {symbols, 1'b0};
      drain_count <= '0;
      done <= 1'b0;
    end else begin
      if (take) begin
        remaining <= remaining - 17'd1;
      end
      case (state)
        FILL: begin
          if (remaining == '0) begin
            state <= DRAIN;
          end else if (take) begin
            state <= ACTIVE;
          end else if (decision_seen && !filled) begin
            fill_count <= fill_count + 3'd1;
          end
        end
        ACTIVE: begin
          if (remaining == '0) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_count == DRAIN_CYCLES) begin
            state <= IDLE;
            done <= 1'b1;
          end else begin
            drain_count <= drain_count + 3'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  // STAGE 0: SELECT RAILS, REFERENCE TERMS
  // The on-time rail of a sample is the rail of its label. For the other rail the sample
  // is a mid sample between its decisions d(k) and d(k+1), one sample either side.
  // Its reference is c1 (d(k) + d(k+1)) + c3 (d(k-1) + d(k+2)), and its slope term is
  // e = (d(k+1) - d(k)) / 2, with d = +1 or -1.
  logic               label_now;
  logic               ontime_decision;
  logic [3:0]         mid_history;
  logic signed [16:0] c1_double;
  logic signed [16:0] c3_double;

  assign label_now = line_label[3];
  assign ontime_decision = history[label_now][1];
  assign mid_history = history[!label_now];
  assign c1_double = 17'(ref_c1) <<< 1;
  assign c3_double = 17'(ref_c3) <<< 1;

  logic               stage0_take;
  logic               stage0_label;
  logic signed [15:0] stage0_ontime;
  logic signed [15:0] stage0_mid;
  logic               stage0_decision;
  logic signed [16:0] stage0_near;
  logic signed [16:0] stage0_far;
  logic               stage0_slope;      // e is not zero
  logic               stage0_falling;    // e is -1

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_take <= 1'b0;
    end else if (flush) begin
      stage0_take <= 1'b0;
    end else begin
      stage0_take <= take;
    end
  end

  always_ff @(posedge clk) begin
    stage0_label <= label_now;
    stage0_ontime <= label_now ? line_q[3] : line_i[3];
    stage0_mid <= label_now ? line_i[3] : line_q[3];
    stage0_decision <= ontime_decision;
    if (mid_history[1] != mid_history[2]) begin
      stage0_near <= '0;
    end else if (mid_history[1]) begin
      stage0_near <= c1_double;
    end else begin
      stage0_near <= -c1_double;
    end
    if (mid_history[0] != mid_history[3]) begin
      stage0_far <= '0;
    end else if (mid_history[0]) begin
      stage0_far <= c3_double;
    end else begin
      stage0_far <= -c3_double;
    end
    stage0_slope <= mid_history[1] != mid_history[2];
    stage0_falling <= !mid_history[1];
  end

  // STAGE 1: REFERENCE
  // The reference saturates at 16 bits. The host keeps 2 (|c1| + |c3|) below 1.0.
  logic signed [17:0] reference_sum;

  assign reference_sum = 18'(stage0_near) + 18'(stage0_far);

  logic               stage1_take;
  logic               stage1_label;
  logic signed [15:0] stage1_ontime;
  logic signed [15:0] stage1_mid;
  logic               stage1_decision;
  logic signed [15:0] stage1_reference;
  logic               stage1_slope;
  logic               stage1_falling;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_take <= 1'b0;
    end else if (flush) begin
      stage1_take <= 1'b0;
    end else begin
      stage1_take <= stage0_take;
    end
  end

  always_ff @(posedge clk) begin
    stage1_label <= stage0_label;
    stage1_ontime <= stage0_ontime;
    stage1_mid <= stage0_mid;
    stage1_decision <= stage0_decision;
    if (reference_sum > 18'sd32767) begin
      stage1_reference <= 16'sh7FFF;
    end else if (reference_sum < -18'sd32768) begin
      stage1_reference <= 16'sh8000;
    end else begin
      stage1_reference <= 16'(reference_sum);
    end
    stage1_slope <= stage0_slope;
    stage1_falling <= stage0_falling;
  end

  // STAGES 2 AND 3: PRODUCTS
  // Each 16 x 16 product is built from the upper and lower byte of its second factor in
  // stage 2, and the two parts are joined in stage 3. Multiplier 0 forms y * reference
  // for a sample and y * y one cycle later, which is free because samples are at least
  // two cycles apart. Multiplier 1 forms reference * reference.
  logic               square_slot;     // multiplier 0 takes y * y this cycle
  logic signed [15:0] held_ontime;
  logic signed [15:0] factor_a [2];
  logic signed [15:0] factor_b [2];

  assign factor_a[0] = square_slot ? held_ontime : stage1_ontime;
  assign factor_b[0] = square_slot ? held_ontime : stage1_reference;
  assign factor_a[1] = stage1_reference;
  assign factor_b[1] = stage1_reference;

  logic signed [23:0] upper_part [2];
  logic signed [24:0] lower_part [2];
  logic signed [31:0] product [2];
  logic               stage2_label;
  logic               stage3_label;
  logic               stage4_label;

  always_ff @(posedge clk) begin
    held_ontime <= stage1_ontime;
    for (int p = 0; p < 2; p++) begin
      upper_part[p] <= 24'(factor_a[p]) * 24'(signed'(factor_b[p][15:8]));
      lower_part[p] <= 25'(factor_a[p]) * 25'(signed'({1'b0, factor_b[p][7:0]}));
    end
    stage2_label <= stage1_label;
    for (int p = 0; p < 2; p++) begin
      product[p] <= (32'(upper_part[p]) <<< 8) + 32'(lower_part[p]);
    end
    stage3_label <= stage2_label;
    stage4_label <= stage3_label;
  end

  logic stage2_take;
  logic stage3_take;
  logic stage4_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_slot <= 1'b0;
      stage2_take <= 1'b0;
      stage3_take <= 1'b0;
      stage4_take <= 1'b0;
    end else if (flush) begin
      square_slot <= 1'b0;
      stage2_take <= 1'b0;
      stage3_take <= 1'b0;
      stage4_take <= 1'b0;
    end else begin
      square_slot <= stage1_take;
      stage2_take <= stage1_take;
      stage3_take <= stage2_take;
      stage4_take <= stage3_take;
    end
  end

  // SUMS
  // Bank r of each accumulator holds a sum of rail r (0 = I, 1 = Q). On-time sums take
  // the samples with label r and mid sums the samples with the other label.
  logic [17:0]        sample_total;
  logic signed [31:0] y_decision [2];
  logic signed [47:0] y_reference [2];
  logic signed [31:0] decision_reference [2];
  logic signed [47:0] reference_square [2];
  logic signed [47:0] y_square [2];
  logic signed [31:0] y_slope [2];
  logic signed [31:0] reference_slope [2];
  logic [17:0]        slope_total [2];
  logic               mid_add;

  assign mid_add = stage1_take && stage1_slope;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_total <= '0;
      slope_total <= '{default: '0};
    end else if (sums_clear) begin
      sample_total <= '0;
      slope_total <= '{default: '0};
    end else begin
      if (stage1_take) begin
        sample_total <= sample_total + 18'd1;
      end
      if (mid_add) begin
        slope_total[!stage1_label] <= slope_total[!stage1_label] + 18'd1;
      end
    end
  end

  sum_accumulator #(.WIDTH(32), .VALUE_WIDTH(16)) u_y_decision (
    .clk(clk), .rst_n(rst_n), .clear(sums_clear),
    .add(stage1_take), .bank(stage1_label), .negate(!stage1_decision), .value(stage1_ontime),
    .total(y_decision)
  );

  sum_accumulator #(.WIDTH(32), .VALUE_WIDTH(16)) u_decision_reference (
    .clk(clk), .rst_n(rst_n), .clear(sums_clear),
    .add(stage1_take), .bank(stage1_label), .negate(!stage1_decision), .value(stage1_reference),
    .total(decision_reference)
  );

  sum_accumulator #(.WIDTH(32), .VALUE_WIDTH(16)) u_y_slope (
    .clk(clk), .rst_n(rst_n), .clear(sums_clear),
    .add(mid_add), .bank(!stage1_label), .negate(stage1_falling), .value(stage1_mid),
    .total(y_slope)
  );

  sum_accumulator #(.WIDTH(32), .VALUE_WIDTH(16)) u_reference_slope (
    .clk(clk), .rst_n(rst_n), .clear(sums_clear),
    .add(mid_add), .bank(!stage1_label), .negate(stage1_falling), .value(stage1_reference),
    .total(reference_slope)
  );

  sum_accumulator #(.WIDTH(48), .VALUE_WIDTH(32)) u_y_reference (
    .clk(clk), .rst_n(rst_n), .clear(sums_clear),
    .add(stage3_take), .bank(stage3_label), .negate(1'b0), .value(product[0]),
    .total(y_reference)
  );

  sum_accumulator #(.WIDTH(48), .VALUE_WIDTH(32)) u_reference_square (
    .clk(clk), .rst_n(rst_n), .clear(sums_clear),
    .add(stage3_take), .bank(stage3_label), .negate(1'b0), .value(product[1]),
    .total(reference_square)
  );

  sum_accumulator #(.WIDTH(48), .VALUE_WIDTH(32)) u_y_square (
    .clk(clk), .rst_n(rst_n), .clear(sums_clear),
    .add(stage4_take), .bank(stage4_label), .negate(1'b0), .value(product[0]),
    .total(y_square)
  );

  // READOUT
  // No sum is wider than 48 bits, so the register holds 48 and the port repeats the sign.
  localparam logic [4:0] SUMS = 5'd17;

  logic signed [47:0] selected_sum;

  assign sum_count = SUMS;

  always_ff @(posedge clk) begin
    case (sum_index)
      5'd0:    selected_sum <= 48'(sample_total);
      5'd1:    selected_sum <= 48'(y_decision[0]);
      5'd2:    selected_sum <= y_reference[0];
      5'd3:    selected_sum <= 48'(decision_reference[0]);
      5'd4:    selected_sum <= reference_square[0];
      5'd5:    selected_sum <= y_square[0];
      5'd6:    selected_sum <= 48'(y_slope[0]);
      5'd7:    selected_sum <= 48'(reference_slope[0]);
      5'd8:    selected_sum <= 48'(slope_total[0]);
      5'd9:    selected_sum <= 48'(y_decision[1]);
      5'd10:   selected_sum <= y_reference[1];
      5'd11:   selected_sum <= 48'(decision_reference[1]);
      5'd12:   selected_sum <= reference_square[1];
      5'd13:   selected_sum <= y_square[1];
      5'd14:   selected_sum <= 48'(y_slope[1]);
      5'd15:   selected_sum <= 48'(reference_slope[1]);
      5'd16:   selected_sum <= 48'(slope_total[1]);
      default: selected_sum <= '0;
    endcase
  end

  assign sum_data = 64'(selected_sum);

endmodule
