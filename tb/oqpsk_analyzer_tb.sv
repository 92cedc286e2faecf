`timescale 1ns/1ps
module oqpsk_analyzer_tb;
  import oqpsk_host::*;

  oqpsk_pins pins ();
  analyzer_host host;

  // DESIGN
  oqpsk_analyzer dut (
    .core_clk       (pins.core_clk),
    .core_rst_n     (pins.core_rst_n),
    .lane0_clk      (pins.lane_clk[0]),
    .lane0_rst_n    (pins.lane_rst_n[0]),
    .lane0_data     (pins.lane_data[0]),
    .lane0_ctrl     (pins.lane_ctrl[0]),
    .lane0_valid    (pins.lane_valid[0]),
    .lane1_clk      (pins.lane_clk[1]),
    .lane1_rst_n    (pins.lane_rst_n[1]),
    .lane1_data     (pins.lane_data[1]),
    .lane1_ctrl     (pins.lane_ctrl[1]),
    .lane1_valid    (pins.lane_valid[1]),
    .lane2_clk      (pins.lane_clk[2]),
    .lane2_rst_n    (pins.lane_rst_n[2]),
    .lane2_data     (pins.lane_data[2]),
    .lane2_ctrl     (pins.lane_ctrl[2]),
    .lane2_valid    (pins.lane_valid[2]),
    .lane3_clk      (pins.lane_clk[3]),
    .lane3_rst_n    (pins.lane_rst_n[3]),
    .lane3_data     (pins.lane_data[3]),
    .lane3_ctrl     (pins.lane_ctrl[3]),
    .lane3_valid    (pins.lane_valid[3]),
    .result_data    (pins.result_data),
    .result_valid   (pins.result_valid),
    .result_last    (pins.result_last),
    .result_ready   (pins.result_ready),
    .trigger        (pins.trigger),
    .ring_clk       (pins.ring_clk),
    .ring_rst_n     (pins.ring_rst_n),
    .ring_in_data   (pins.ring_in_data),
    .ring_in_valid  (pins.ring_in_valid),
    .ring_out_data  (pins.ring_out_data),
    .ring_out_valid (pins.ring_out_valid),
    .test_mode      (pins.test_mode),
    .scan_en        (pins.scan_en),
    .scan_in        (pins.scan_in),
    .scan_out       (pins.scan_out)
  );

  // CLOCKS
  // The ring clock is exactly eight core periods, and its edges fall 3.1 ns after core edges.
  // The ring clock is asynchronous to the core, so the host can ask for one low phase to
  // last a core period longer, which moves every later ring edge by an odd number of core
  // cycles.
  real core_period = 12.5;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    host = new(pins);
    host.core_period = core_period;
  end

  initial begin
    pins.core_clk = 1'b0;
    #0.5;
    forever begin
      #(core_period / 2.0);
      pins.core_clk = ~pins.core_clk;
    end
  end

  initial begin
    pins.ring_clk = 1'b0;
    #3.6;
    forever begin
      #(core_period * 4.0);
      if (pins.ring_clk === 1'b0 && host.ring_slip) begin
        #(core_period);
        host.ring_slip = 1'b0;
      end
      pins.ring_clk = ~pins.ring_clk;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane
    initial begin
      pins.lane_clk[k] = 1'b0;
      #(1.0 + host.lane_start[k]);
      forever begin
        real period;
        period = host.lane_period(k);
        if (host.lane_held(k)) begin
          #(period);
        end else begin
          #(period / 2.0);
          pins.lane_clk[k] = 1'b1;
          #(period / 2.0);
          pins.lane_clk[k] = 1'b0;
        end
      end
    end

    initial begin
      pins.lane_data[k] = 8'h00;
      pins.lane_ctrl[k] = 1'b1;
      pins.lane_valid[k] = 1'b0;
    end

    always @(negedge pins.lane_clk[k]) begin
      logic [9:0] word;
      word = host.lane_tick(k);
      pins.lane_valid[k] = word[9];
      pins.lane_ctrl[k] = word[8];
      pins.lane_data[k] = word[7:0];
    end
  end

  // RESULT STREAM AND RING
  // Every input changes and every output is sampled on the falling edge of its clock, so
  // that no clock buffer or mux in the design can race the bench.
  initial begin
    pins.result_ready = 1'b1;
    pins.ring_in_valid = 1'b0;
    pins.ring_in_data = 8'h00;
  end

  always @(negedge pins.core_clk)
    pins.result_ready = host.core_tick();

  always @(negedge pins.ring_clk) begin
    logic [8:0] drive;
    drive = host.ring_tick();
    pins.ring_in_valid = drive[8];
    pins.ring_in_data = drive[7:0];
  end

  // RESETS, TEST PINS AND TRIGGER
  task automatic apply_levels();
    pins.core_rst_n = host.core_rst_level;
    pins.ring_rst_n = host.ring_rst_level;
    pins.lane_rst_n = host.lane_rst_level;
    pins.test_mode = host.test_mode_level;
    pins.trigger = host.trigger_level;
  endtask

  // The levels change 1 ns after the falling edge, after the checks of that edge have
  // sampled the pins. The simulator cannot see that the checks read these pins, so the
  // delay rather than statement order keeps them apart.
  initial begin
    pins.scan_en = 1'b0;
    pins.scan_in = 16'h0;
    #0.3;
    apply_levels();
  end

  // A lane reset glitch asked for by the host starts 1.5 ns after the falling edge and
  // ends before the next rising edge, so no core clock edge can sample it.
  always @(negedge pins.core_clk) begin
    #1.0;
    apply_levels();
    for (int k = 0; k < 4; k++) begin
      if (host.lane_glitch_ns[k] > 0.0) begin
        #0.5;
        pins.lane_rst_n[k] = 1'b0;
        #(host.lane_glitch_ns[k]);
        pins.lane_rst_n[k] = host.lane_rst_level[k];
        host.lane_glitch_ns[k] = 0.0;
      end
    end
  end

  // TEST
  initial begin
    #0.2;
    host.run();
  end

  // WATCHDOG
  real limit_us = 4000.0;

  initial begin
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    host.fail($sformatf("watchdog: test %s still running after %0.1f us", host.test_name, limit_us));
    host.finish_run();
  end

endmodule
