// Cosine and sine of a 1024-step phase from a quarter-wave table, two register stages.
module sincos_lut (
  input  logic               clk,
  input  logic [9:0]         phase,     // one turn is 1024 steps
  output logic signed [11:0] cos_out,
  output logic signed [11:0] sin_out
);

  // QUARTER-WAVE TABLE
  // Entry k holds round(2047 * sin((k + 0.5) * 2 pi / 1024)). The half-step offset makes
  // the table mirror exactly about 90 degrees, so no entry of 1.0 is needed and the
  // address of the mirrored quadrant is the complement of the address.
  localparam logic signed [127:0] PI_Q60 = 128'sh3243F6A8885A308D;  // pi with 60 fraction bits
  localparam int ENTRIES = 256;
  localparam int WIDTH = 11;

  function automatic logic [ENTRIES*WIDTH-1:0] quarter_sine();
    logic signed [127:0] angle;
    logic signed [127:0] square;
    logic signed [127:0] term;
    logic signed [127:0] total;
    logic [ENTRIES*WIDTH-1:0] entries;
    entries = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      angle = (PI_Q60 * 128'(2 * k + 1)) >>> 10;
      square = (angle * angle) >>> 60;
      term = angle;
      total = angle;
      for (int n = 1; n < 12; n++) begin
        term = -(((term * square) >>> 60) / 128'((2 * n) * (2 * n + 1)));
        total = total + term;
      end
      entries[k*WIDTH +: WIDTH] = WIDTH'((total * 128'sd2047 + (128'sd1 <<< 59)) >>> 60);
    end
    return entries;
  endfunction

  localparam logic [ENTRIES*WIDTH-1:0] TABLE = quarter_sine();

  // STAGE 1: TABLE READ
  logic [7:0]       address;
  logic [7:0]       mirrored;
  logic [1:0]       quadrant;
  logic [WIDTH-1:0] rising;     // sin of the angle within the quadrant
  logic [WIDTH-1:0] falling;    // cos of the angle within the quadrant

  assign address = phase[7:0];
  assign mirrored = ~phase[7:0];

  always_ff @(posedge clk) begin
    quadrant <= phase[9:8];
    rising <= TABLE[address*WIDTH +: WIDTH];
    falling <= TABLE[mirrored*WIDTH +: WIDTH];
  end

  // STAGE 2: QUADRANT FOLDING
  logic signed [11:0] rising_signed;
  logic signed [11:0] falling_signed;

  assign rising_signed = signed'({1'b0, rising});
  assign falling_signed = signed'({1'b0, falling});

  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0: begin
        cos_out <= falling_signed;
        sin_out <= rising_signed;
      end
      2'd1: begin
        cos_out <= -rising_signed;
        sin_out <= falling_signed;
      end
      2'd2: begin
        cos_out <= -falling_signed;
        sin_out <= -rising_signed;
      end
      default: begin
        cos_out <= rising_signed;
        sin_out <= -falling_signed;
      end
    endcase
  end

endmodule
