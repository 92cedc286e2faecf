`timescale 1ns/1ps
module fourstate_tb;
  import oqpsk_pkg::*;

  // PINS
  logic            core_clk = 1'b0;
  logic            core_rst_n = 1'b0;
  logic [3:0]      lane_clk = '0;
  logic [3:0]      lane_rst_n = '0;
  logic [3:0][7:0] lane_data = '0;
  logic [3:0]      lane_ctrl = '0;
  logic [3:0]      lane_valid = '0;
  logic            ring_clk = 1'b0;
  logic            ring_rst_n = 1'b0;
  logic [7:0]      ring_in_data = '0;
  logic            ring_in_valid = 1'b0;
  logic            result_ready = 1'b0;
  wire  [31:0]     result_data;
  wire             result_valid;
  wire             result_last;
  wire  [7:0]      ring_out_data;
  wire             ring_out_valid;
  wire  [15:0]     scan_out;

  oqpsk_analyzer dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lane0_clk      (lane_clk[0]),
    .lane0_rst_n    (lane_rst_n[0]),
    .lane0_data     (lane_data[0]),
    .lane0_ctrl     (lane_ctrl[0]),
    .lane0_valid    (lane_valid[0]),
    .lane1_clk      (lane_clk[1]),
    .lane1_rst_n    (lane_rst_n[1]),
    .lane1_data     (lane_data[1]),
    .lane1_ctrl     (lane_ctrl[1]),
    .lane1_valid    (lane_valid[1]),
    .lane2_clk      (lane_clk[2]),
    .lane2_rst_n    (lane_rst_n[2]),
    .lane2_data     (lane_data[2]),
    .lane2_ctrl     (lane_ctrl[2]),
    .lane2_valid    (lane_valid[2]),
    .lane3_clk      (lane_clk[3]),
    .lane3_rst_n    (lane_rst_n[3]),
    .lane3_data     (lane_data[3]),
    .lane3_ctrl     (lane_ctrl[3]),
    .lane3_valid    (lane_valid[3]),
    .result_data    (result_data),
    .result_valid   (result_valid),
    .result_last    (result_last),
    .result_ready   (result_ready),
    .trigger        (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // The lane clocks are a little apart in period and phase, as recovered clocks are.
  always #6.25 core_clk = ~core_clk;
  always #50.0 ring_clk = ~ring_clk;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    initial begin
      #(3.0 + 4.1 * k);
      forever #(12.5 + 0.01 * k) lane_clk[k] = ~lane_clk[k];
    end

    // The alignment sequence after each reset of the lane or the core, then random bytes.
    int words;

    always @(posedge lane_clk[k] or negedge lane_rst_n[k] or negedge core_rst_n) begin
      if (!lane_rst_n[k] || !core_rst_n) begin
        words <= 0;
        lane_valid[k] <= 1'b1;
        lane_ctrl[k] <= 1'b1;
        lane_data[k] <= K28_0;
      end else begin
        words <= words + 1;
        lane_valid[k] <= 1'b1;
        lane_ctrl[k] <= words < 6 * 32;
        lane_data[k] <= words >= 6 * 32 ? 8'($urandom) : (words % 32 == 31 ? K28_3 : K28_0);
      end
    end
  end

  always @(posedge core_clk)
    result_ready <= $urandom_range(0, 3) != 0;

  // RING FRAMES
  task automatic send_frame(logic [7:0] head, logic [7:0] address, logic [31:0] data);
    logic [7:0] bytes [7] = '{head, address, data[31:24], data[23:16], data[15:8], data[7:0], 8'h00};
    foreach (bytes[n]) begin
      @(posedge ring_clk);
      #1.0;
      ring_in_valid = 1'b1;
      ring_in_data = bytes[n];
    end
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    repeat (24) @(posedge ring_clk);
  endtask

  task automatic traffic();
    send_frame({4'h1, 4'd2}, REG_READOUT, {15'd0, 1'b1, 14'd0, RECORD_SUMS});
    send_frame({4'h2, 4'd1}, REG_ID, 32'h0000_0000);
    send_frame({4'h1, 4'd1}, REG_ID, 32'h0000_0000);
  endtask

  // SAMPLES
  // Every control output is sampled in the middle of each core cycle from the end of the first
  // reset on, and each data bus whenever its valid is high.
  bit sampling = 1'b0;
  int samples;
  int unknown;
  int result_words;
  int result_unknown;
  int ring_bytes;
  int ring_unknown;
  int first_report = 5;

  always @(negedge core_clk) begin
    if (sampling) begin
      logic [18:0] control;
      control = {result_valid, result_last, ring_out_valid, scan_out};
      samples++;
      if ($isunknown(control)) begin
        unknown += $countbits(control, 1'bx, 1'bz);
        if (first_report > 0) begin
          first_report--;
          $display("fourstate: at %0.1f ns result_valid %b result_last %b ring_out_valid %b scan_out %b",
                   $realtime, result_valid, result_last, ring_out_valid, scan_out);
        end
      end
      if (result_valid === 1'b1) begin
        result_words++;
        if ($isunknown(result_data))
          result_unknown++;
      end
      if (ring_out_valid === 1'b1) begin
        ring_bytes++;
        if ($isunknown(ring_out_data))
          ring_unknown++;
      end
    end
  end

  // RESETS
  // All resets at once, then in mid-traffic the core, each lane and the ring alone.
  initial begin
    #400.0;
    sampling = 1'b1;
    core_rst_n = 1'b1;
    #20.0;
    lane_rst_n = 4'hF;
    #80.0;
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    traffic();

    // The core reset falls a few words into a record, or 5 us after the request if none comes.
    fork
      send_frame({4'h1, 4'd2}, REG_READOUT, {15'd0, 1'b1, 14'd0, RECORD_SUMS});
      begin
        fork
          wait (result_valid === 1'b1);
          #5000.0;
        join_any
        disable fork;
        repeat (7) @(posedge core_clk);
        #3.0 core_rst_n = 1'b0;
        #60.0 core_rst_n = 1'b1;
      end
    join
    traffic();

    for (int k = 0; k < 4; k++) begin
      #(97.0 + 31.0 * k) lane_rst_n[k] = 1'b0;
      #(40.0) lane_rst_n[k] = 1'b1;
    end
    traffic();

    fork
      send_frame({4'h1, 4'd1}, REG_ID, 32'h0000_0000);
      begin
        repeat (3) @(posedge ring_clk);
        #17.0 ring_rst_n = 1'b0;
        #230.0 ring_rst_n = 1'b1;
      end
    join
    repeat (6) @(posedge ring_clk);
    traffic();

    sampling = 1'b0;
    report("");
  end

  initial begin
    #200_000.0;
    report("the run was still going at 200 us");
  end

  // RESULT
  function automatic void report(string stopped);
    $display("fourstate: %0d samples of 19 control outputs, %0d unknown values; %0d result_data samples with valid high, %0d unknown; %0d ring_out_data samples with valid high, %0d unknown",
             samples, unknown, result_words, result_unknown, ring_bytes, ring_unknown);
    if (stopped != "") begin
      $display("FAIL four-state reset: %s", stopped);
      $error("four-state reset check incomplete");
    end else if (unknown != 0 || result_unknown != 0 || ring_unknown != 0) begin
      $display("FAIL four-state reset: %0d unknown samples", unknown + result_unknown + ring_unknown);
      $error("four-state reset check failed");
    end else if (result_words == 0 || ring_bytes == 0) begin
      $display("FAIL four-state reset: no %s was seen with its valid high, so its data went unchecked",
               result_words == 0 ? "result word" : "ring byte");
      $error("four-state reset check incomplete");
    end else begin
      $display("PASS four-state reset");
    end
    $finish;
  endfunction

endmodule
