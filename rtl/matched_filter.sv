// Polyphase matched filter that halves the sample rate.
module matched_filter #(
  parameter int MACS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    clear,
  input  logic [4*MACS-1:0][15:0] coef,        // Q1.15, tap k weighs the sample k inputs back
  input  logic                    in_valid,
  input  logic signed [15:0]      in,
  output logic                    out_valid,
  output logic signed [15:0]      out
);

  localparam int LINE = 2 * MACS;
  localparam int ACC_WIDTH = 34;
  localparam int LEVELS = $clog2(MACS);
  localparam int PADDED = 1 << LEVELS;
  localparam int SUM_WIDTH = ACC_WIDTH + LEVELS;
  localparam logic signed [SUM_WIDTH-16:0] OUT_MAX = 32767;
  localparam logic signed [SUM_WIDTH-16:0] OUT_MIN = -32768;

  // DELAY LINES
  // Samples alternate between the odd line and the even line, and every
  // even sample starts one output (odd_line[0] is one input older than
  // even_line[0]).
  logic signed [15:0] odd_line [LINE];
  logic signed [15:0] even_line [LINE];
  logic               pair_second;
  logic               odd_line_at_clear;
  logic               even_line_at_clear;
  logic               odd_line_clock;
  logic               even_line_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pair_second <= 1'b0;
    else if (clear)
      pair_second <= 1'b0;
    else if (in_valid)
      pair_second <= !pair_second;
  end

  // Clear opens a gate only until its registers hold the clear value, because reloading that
  // value changes nothing. Each test must match the clear branch of its registers.
  always_comb begin
    odd_line_at_clear = 1'b1;
    even_line_at_clear = 1'b1;
    for (int k = 0; k < LINE; k++) begin
      if (odd_line[k] != '0)
        odd_line_at_clear = 1'b0;
      if (even_line[k] != '0)
        even_line_at_clear = 1'b0;
    end
  end

  clock_gate u_odd_line_clock_gate (.clk(clk), .enable((clear && !odd_line_at_clear) || (in_valid && !pair_second)), .scan_en(scan_en), .gclk(odd_line_clock));

  always_ff @(posedge odd_line_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < LINE; k++)
        odd_line[k] <= '0;
    end else if (clear) begin
      for (int k = 0; k < LINE; k++)
        odd_line[k] <= '0;
    end else begin
      odd_line[0] <= in;
      for (int k = 1; k < LINE; k++)
        odd_line[k] <= odd_line[k-1];
    end
  end

  clock_gate u_even_line_clock_gate (.clk(clk), .enable((clear && !even_line_at_clear) || (in_valid && pair_second)), .scan_en(scan_en), .gclk(even_line_clock));

  always_ff @(posedge even_line_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < LINE; k++)
        even_line[k] <= '0;
    end else if (clear) begin
      for (int k = 0; k < LINE; k++)
        even_line[k] <= '0;
    end else begin
      even_line[0] <= in;
      for (int k = 1; k < LINE; k++)
        even_line[k] <= even_line[k-1];
    end
  end

  // TAP SEQUENCE
  // The odd taps go first: the next odd sample can shift the odd line two
  // cycles after the start, and the next even sample no earlier than four.
  logic [3:0] slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot <= '0;
    else if (clear)
      slot <= '0;
    else
      slot <= {slot[2:0], in_valid && pair_second};
  end

  a_sample_spacing: assert property (@(posedge clk) !(in_valid && (slot[0] || (pair_second && |slot[2:1]))));

  // MULTIPLY-ACCUMULATE UNITS
  // Unit j owns taps 4j to 4j+3. Tags are shared because all units run in step.
  logic op_valid;
  logic op_first;
  logic op_last;
  logic part_valid;
  logic part_first;
  logic part_last;
  logic acc_done;
  logic accumulator_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_first <= 1'b0;
      op_last <= 1'b0;
      part_valid <= 1'b0;
      part_first <= 1'b0;
      part_last <= 1'b0;
      acc_done <= 1'b0;
    end else if (clear) begin
      op_valid <= 1'b0;
      op_first <= 1'b0;
      op_last <= 1'b0;
      part_valid <= 1'b0;
      part_first <= 1'b0;
      part_last <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      op_valid <= |slot;
      op_first <= slot[0];
      op_last <= slot[3];
      part_valid <= op_valid;
      part_first <= op_first;
      part_last <= op_last;
      acc_done <= part_valid && part_last;
    end
  end

  logic signed [SUM_WIDTH-1:0] leaf [PADDED];

  clock_gate u_accumulator_clock_gate (.clk(clk), .enable(part_valid), .scan_en(scan_en), .gclk(accumulator_clock));

  for (genvar j = 0; j < PADDED; j++) begin : mac
    if (j < MACS) begin : unit
      logic signed [15:0]          sample;
      logic signed [15:0]          weight;
      logic signed [24:0]          part_low;    // sample x weight[7:0]
      logic signed [23:0]          part_high;   // sample x weight[15:8]
      logic signed [ACC_WIDTH-1:0] acc;
      logic signed [ACC_WIDTH-1:0] acc_base;

      // operand select, zero between outputs
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          sample <= '0;
          weight <= '0;
        end else begin
          unique case (1'b1)
            slot[0]: begin
              sample <= odd_line[2*j];
              weight <= coef[4*j+1];
            end
            slot[1]: begin
              sample <= odd_line[2*j+1];
              weight <= coef[4*j+3];
            end
            slot[2]: begin
              sample <= even_line[2*j];
              weight <= coef[4*j];
            end
            slot[3]: begin
              sample <= even_line[2*j+1];
              weight <= coef[4*j+2];
            end
            default: begin
              sample <= '0;
              weight <= '0;
            end
          endcase
        end
      end

      // two-stage multiply, the second stage adding into the accumulator
      assign acc_base = part_first ? '0 : acc;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          part_low <= '0;
          part_high <= '0;
        end else begin
          part_low <= sample * $signed({1'b0, weight[7:0]});
          part_high <= sample * $signed(weight[15:8]);
        end
      end

      always_ff @(posedge accumulator_clock or negedge rst_n) begin
        if (!rst_n)
          acc <= '0;
        else
          acc <= acc_base + (ACC_WIDTH'(part_high) <<< 8) + ACC_WIDTH'(part_low);
      end

      assign leaf[j] = SUM_WIDTH'(acc);
    end else begin : pad
      assign leaf[j] = '0;
    end
  end

  // ADDER TREE
  // A level that adds a padding leaf reduces to a register, and a node of
  // two padding leaves is constant and removed in synthesis.
  logic signed [SUM_WIDTH-1:0] node [LEVELS][PADDED/2];
  logic [LEVELS-1:0]           node_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      node_valid <= '0;
    else if (clear)
      node_valid <= '0;
    else
      node_valid <= {node_valid[LEVELS-2:0], acc_done};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LEVELS; l++)
        for (int i = 0; i < PADDED / 2; i++)
          node[l][i] <= '0;
    end else begin
      for (int i = 0; i < PADDED / 2; i++)
        node[0][i] <= leaf[2*i] + leaf[2*i+1];
      for (int l = 1; l < LEVELS; l++)
        for (int i = 0; i < (PADDED >> (l + 1)); i++)
          node[l][i] <= node[l-1][2*i] + node[l-1][2*i+1];
    end
  end

  // ROUNDING AND SATURATION
  logic signed [SUM_WIDTH-16:0] rounded;
  logic                         rounded_valid;
  logic                         output_at_clear;
  logic                         output_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded <= '0;
      rounded_valid <= 1'b0;
    end else begin
      rounded <= node[LEVELS-1][0][SUM_WIDTH-1:15] + (SUM_WIDTH-15)'(node[LEVELS-1][0][14]);
      rounded_valid <= node_valid[LEVELS-1] && !clear;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (clear)
      out_valid <= 1'b0;
    else
      out_valid <= rounded_valid;
  end

  // output cleared
  assign output_at_clear = out == '0;

  clock_gate u_output_clock_gate (.clk(clk), .enable((clear && !output_at_clear) || rounded_valid), .scan_en(scan_en), .gclk(output_clock));

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n)
      out <= '0;
    else if (clear)
      out <= '0;
    else if (rounded > OUT_MAX)
      out <= 16'sh7fff;
    else if (rounded < OUT_MIN)
      out <= -16'sh8000;
    else
      out <= rounded[15:0];
  end

endmodule
