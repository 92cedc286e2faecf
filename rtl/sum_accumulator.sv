// Pair of signed accumulators sharing one adder, with the carry between halves registered.
module sum_accumulator #(
  parameter int WIDTH = 48,
  parameter int VALUE_WIDTH = 32
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          clear,
  input  logic                          add,
  input  logic                          bank,
  input  logic                          negate,
  input  logic signed [VALUE_WIDTH-1:0] value,
  output logic signed [WIDTH-1:0]       total [2]    // exact one cycle after the last add
);

  localparam int LOW = WIDTH / 2;
  localparam int HIGH = WIDTH - LOW;

  // The lower half adds in the cycle of the add and the upper half takes the carry in the
  // next one. Adds must be at least two cycles apart, so the adders are free for the carry.
  logic [WIDTH-1:0] addend;
  logic [LOW-1:0]   low [2];
  logic [HIGH-1:0]  high [2];
  logic             carry;
  logic             carry_bank;
  logic             high_bank;
  logic [LOW:0]     low_sum;
  logic [HIGH-1:0]  high_sum;

  assign addend = add ? (WIDTH'(value) ^ {WIDTH{negate}}) : '0;
  assign high_bank = add ? bank : carry_bank;
  assign low_sum = {1'b0, low[bank]} + {1'b0, addend[LOW-1:0]} + (LOW + 1)'(add && negate);
  assign high_sum = high[high_bank] + addend[WIDTH-1:LOW] + HIGH'(carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low <= '{default: '0};
      high <= '{default: '0};
      carry <= 1'b0;
      carry_bank <= 1'b0;
    end else if (clear) begin
      low <= '{default: '0};
      high <= '{default: '0};
      carry <= 1'b0;
      carry_bank <= 1'b0;
    end else begin
      if (add) begin
        low[bank] <= low_sum[LOW-1:0];
      end
      high[high_bank] <= high_sum;
      carry <= add && low_sum[LOW];
      carry_bank <= bank;
    end
  end

  assign total[0] = {high[0], low[0]};
  assign total[1] = {high[1], low[1]};

  // ADD SPACING
  always @(posedge clk) begin
    if ($past(add)) begin
      adds_apart: assert (!add);
    end
  end

endmodule
