`timescale 1ns/1ps
module scan_shift_tb;
  localparam int  CHAINS = 16;
  localparam real PERIOD = 50.0;
  localparam int  PATTERNS = 2;

  // PINS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [3:0]  lane_clk = '0;
  logic [3:0]  lane_rst_n = '0;                // held low throughout, as a PHY slice without lock does
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;              // held low throughout
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [31:0] result_data;
  wire         result_valid;
  wire         result_last;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;

  oqpsk_analyzer dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lane0_clk      (lane_clk[0]),
    .lane0_rst_n    (lane_rst_n[0]),
    .lane0_data     (8'h00),
    .lane0_ctrl     (1'b0),
    .lane0_valid    (1'b0),
    .lane1_clk      (lane_clk[1]),
    .lane1_rst_n    (lane_rst_n[1]),
    .lane1_data     (8'h00),
    .lane1_ctrl     (1'b0),
    .lane1_valid    (1'b0),
    .lane2_clk      (lane_clk[2]),
    .lane2_rst_n    (lane_rst_n[2]),
    .lane2_data     (8'h00),
    .lane2_ctrl     (1'b0),
    .lane2_valid    (1'b0),
    .lane3_clk      (lane_clk[3]),
    .lane3_rst_n    (lane_rst_n[3]),
    .lane3_data     (8'h00),
    .lane3_ctrl     (1'b0),
    .lane3_valid    (1'b0),
    .result_data    (result_data),
    .result_valid   (result_valid),
    .result_last    (result_last),
    .result_ready   (1'b0),
    .trigger        (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (8'h00),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;
  int flops;

  initial begin
    longest = 0;
    flops = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $display("FAIL scan shift: no length for chain %0d", c);
        $error("missing +length%0d", c);
        $finish;
      end
      longest = length[c] > longest ? length[c] : longest;
      flops += length[c];
    end
  end

  // PATTERN
  // Each chain gets its own 31-bit sequence, and the second pattern starts from other seeds.
  logic [30:0] state [CHAINS];
  logic        sent [CHAINS][$];

  function automatic logic step(ref logic [30:0] value);
    value = {value[29:0], value[30] ^ value[27]};
    return value[0];
  endfunction

  task automatic seed_pattern(int pattern);
    for (int c = 0; c < CHAINS; c++)
      state[c] = 31'h1234567 * (c + 1) + 31'h0ace1 * (pattern + 1) + 31'h1;
  endtask

  // SHIFT
  // The tester drives scan_in 5 ns after the falling edge and strobes scan_out 5 ns before the
  // rising edge. A bit driven before rising edge i leaves a chain of length L in the strobe before
  // rising edge i + L.
  logic seen [CHAINS][$];
  int   wrong [CHAINS];
  int   unknown [CHAINS];
  int   checked [CHAINS];

  always #(PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    int cycles;
    int bits;
    int total_wrong;
    int total_unknown;
    int total_checked;

    #1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;

    bits = longest;
    cycles = PATTERNS * bits + longest;
    for (int i = 0; i < cycles; i++) begin
      @(negedge core_clk);
      if (i % bits == 0 && i < PATTERNS * bits)
        seed_pattern(i / bits);
      #5.0;
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = step(state[c]);
        sent[c].push_back(scan_in[c]);
      end
      #15.0;
      for (int c = 0; c < CHAINS; c++) begin
        automatic int from = i - length[c];
        seen[c].push_back(scan_out[c]);
        if (from >= 0 && from < PATTERNS * bits) begin
          checked[c]++;
          if ($isunknown(scan_out[c]))
            unknown[c]++;
          else if (scan_out[c] !== sent[c][from])
            wrong[c]++;
        end
      end
    end

    // RESULT
    total_wrong = 0;
    total_unknown = 0;
    total_checked = 0;
    for (int c = 0; c < CHAINS; c++) begin
      total_wrong += wrong[c];
      total_unknown += unknown[c];
      total_checked += checked[c];
      if (checked[c] != PATTERNS * bits)
        $display("chain %0d: %0d bits checked of %0d", c, checked[c], PATTERNS * bits);
      if (wrong[c] != 0 || unknown[c] != 0)
        $display("chain %0d: %0d flops, %0d bits wrong and %0d unknown of %0d, %s", c, length[c],
                 wrong[c], unknown[c], checked[c], observed_length(c, cycles));
    end
    $display("scan: %0d chains, %0d flops, %0d patterns of %0d bits, %0d bits checked, %0d wrong, %0d unknown",
             CHAINS, flops, PATTERNS, bits, total_checked, total_wrong, total_unknown);
    if (total_wrong == 0 && total_unknown == 0 && total_checked == CHAINS * PATTERNS * bits) begin
      $display("PASS scan shift");
    end else begin
      $display("FAIL scan shift: %0d bits wrong, %0d unknown", total_wrong, total_unknown);
      $error("scan shift failed");
    end
    $finish;
  end

  // DIAGNOSIS
  // For a failing chain, the delay within 16 cycles of its length at which scan_out repeats scan_in.
  function automatic string observed_length(int c, int cycles);
    for (int delay = length[c] - 16; delay <= length[c] + 16; delay++) begin
      bit match = delay > 0;
      for (int i = delay; i < cycles && i < seen[c].size() && match; i++)
        match = seen[c][i] === sent[c][i - delay];
      if (match)
        return $sformatf("the pattern leaves after %0d cycles", delay);
    end
    return "no delayed copy of the pattern within 16 cycles of that length";
  endfunction

endmodule
