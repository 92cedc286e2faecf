`timescale 1ns/1ps
package oqpsk_host;
  import oqpsk_model::*;

  // REGISTER FIELD MASKS
  localparam logic [31:0] MASK_CONTROL  = 32'h0000_000F;
  localparam logic [31:0] MASK_CIC      = 32'h0000_1F1F;
  localparam logic [31:0] MASK_TIMING   = 32'h00FF_FFFF;
  localparam logic [31:0] MASK_CARRIER  = 32'h0000_00FF;
  localparam logic [31:0] MASK_COEF_ADR = 32'h0000_001F;
  localparam logic [31:0] MASK_CAPTURE  = 32'h0000_07FF;
  localparam logic [31:0] MASK_MEASURE  = 32'h0000_FFFF;
  localparam logic [31:0] MASK_TAPS0    = 32'hFFFF_FFFF;
  localparam logic [31:0] MASK_TAPS1    = 32'h0000_FFFF;
  localparam logic [31:0] MASK_READOUT  = 32'h0000_0003;
  localparam int          RING_WAIT     = 60;
  localparam int          READY_EDGES   = 34;     // core_clk edges from the core reset's rise to core ready
  localparam real         EVM_LIMIT     = 0.12;   // clean signals measure 6 to 8% in the telemetry runs
  // The bank has 4 x MF_MACS taps, 12 to 24 over the parameter's range, and a write at or
  // above that index is not stored. The bench designs 12 taps and writes 0 to the other 20
  // indices, so the filter is the same whatever MF_MACS the design was built with.
  localparam int          BANK_TAPS     = 12;
  localparam int          COEF_INDICES  = 32;
  // Rms distance of a stored block from the model, over the peak; the worst sample may be
  // four times as far. With the bank modelled exactly, telemetry blocks measure 0.5 to 2.4%
  // and 802.15.4 blocks, tracked with the acquisition gains, 0.3 to 0.6%.
  localparam real         MODEL_LIMIT        = 0.06;
  localparam real         MODEL_LIMIT_ZIGBEE = 0.12;

  typedef logic [8:0] burst_t [$];
  typedef logic [7:0] byte_list_t [$];

  class analyzer_host;
    virtual oqpsk_pins pins;

    // LOOP SETTINGS
    // Timing gains, carrier gains for acquisition and then for tracking.
    int timing_kp_shift  = 6;
    int timing_ki_shift  = 12;
    int carrier_kp_shift = 5;
    int carrier_ki_shift = 4;
    int track_kp_shift   = 9;
    int track_ki_shift   = 12;

    // PIN LEVELS
    // The bench module applies these to the pins on every falling core clock edge, so the
    // class never writes a pin itself.
    logic       core_rst_level;
    logic       ring_rst_level;
    logic [3:0] lane_rst_level;
    logic       test_mode_level;
    logic       trigger_level;
    real        lane_glitch_ns [4];    // a lane reset pulse of this width, once
    bit         ring_slip;             // one ring low phase a core period longer, once

    // RUN CONTROL
    string  test_name;
    int     seed;
    bit     keep_going;
    bit     verbose;
    real    core_period;
    int     failures;
    longint core_cycle;
    longint ring_cycle;

    function new(virtual oqpsk_pins pin_set);
      pins = pin_set;
      failures = 0;
      core_cycle = 0;
      ring_cycle = 0;
      seed = 1;
      core_period = 12.5;
      ready_rng = new(32'h5EED_0001);
      ring_rng = new(32'h5EED_0002);
      lane_start = '{1.7, 9.3, 14.1, 21.9};
      wander_span = 0.0;
      wander_step = 0.2;
      host_rotation = 0;
      register_accesses = 0;
      ring_access_cycles = 0;
      ring_multi = 1'b0;
      ring_slip = 1'b0;
      own_delay_max = 0;
      own_delay_min = 99;
      capture_latency_known = 1'b0;
      ready_mode = 0;
      ready_spacing = 10;
      records_requested = 0;
      records_received = 0;
      stall_left = 0;
      stalled_cycles = 0;
      stream_checks = 1'b0;
      ring_checks = 1'b0;
      ring_in_flight = 1'b0;
      ring_reset_seen = 1'b0;
      held = 1'b0;
      frame_go = 1'b0;
      frame_done = 1'b0;
      master_state = 0;
      for (int k = 0; k < 4; k++) begin
        lane_phase[k] = 0.0;
        lane_dir[k] = (k % 2 == 0) ? 1 : -1;
        lane_drift[k] = 0.0;
        lane_period_min[k] = 25.0;
        lane_period_max[k] = 25.0;
        lane_word[k] = 0;
        lane_edges[k] = 0;
        lane_skew[k] = 0;
        drop_valid[k] = 1'b0;
        lane_markers[k] = 0;
        lane_stop[k] = 1'b0;
        lane_glitch_ns[k] = 0.0;
      end
      clear_shadow();
      build_sine_table();
    endfunction

    // FAILURES
    function void finish_run();
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d checks failed in test %s", failures, test_name);
      $finish;
    endfunction

    function void fail(string message);
      failures++;
      $display("BENCH FAIL: %s (%0.3f us, core cycle %0d)", message, $realtime / 1000.0, core_cycle);
      if (!keep_going || failures >= 40)
        finish_run();
    endfunction

    function void note(string message);
      $display("[%0.3f us] %s", $realtime / 1000.0, message);
    endfunction

    // LANE CLOCKS
    // Each lane's phase walks at 0.2 ns a word (periods of 24.8 and 25.2 ns) between the
    // limits +/- wander_span around its phase when its buffer started, so the lanes stay
    // locked to half the core clock on average. lane_drift forces a lasting offset.
    real lane_start [4];
    real lane_phase [4];
    int  lane_dir   [4];
    real lane_drift [4];
    real wander_span;
    real wander_step;
    real lane_period_min [4];
    real lane_period_max [4];

    function real lane_period(int k);
      real period = 25.0;
      if (lane_drift[k] != 0.0) begin
        period = 25.0 * (1.0 - lane_drift[k]);
      end else if (wander_span > 0.0) begin
        if (lane_dir[k] > 0 && lane_phase[k] + wander_step > wander_span + 1e-6)
          lane_dir[k] = -1;
        else if (lane_dir[k] < 0 && lane_phase[k] - wander_step < -wander_span - 1e-6)
          lane_dir[k] = 1;
        lane_phase[k] += lane_dir[k] * wander_step;
        period = 25.0 - lane_dir[k] * wander_step;
      end
      if (period < lane_period_min[k])
        lane_period_min[k] = period;
      if (period > lane_period_max[k])
        lane_period_max[k] = period;
      return period;
    endfunction

    // A stopped lane clock misses whole periods while the transmitter goes on, so the
    // words of those periods are lost and the lane keeps its place in the stream.
    bit lane_stop [4];

    function bit lane_held(int k);
      if (lane_stop[k])
        lane_word[k]++;
      return lane_stop[k];
    endfunction

    function void restart_wander(real span);
      wander_span = span;
      for (int k = 0; k < 4; k++)
        lane_phase[k] = 0.0;
    endfunction

    // LANE TRANSMITTER
    // Lane k sends stream word (its word count - lane_skew[k]) on each of its clock edges,
    // returned as {valid, ctrl, data}.
    oqpsk_source     source;
    lane_transmitter tx;
    int     lane_skew [4];
    bit     drop_valid [4];
    int     lane_markers [4];         // markers to send in place of the next words
    longint lane_word [4];
    longint lane_edges [4];

    function logic [9:0] lane_tick(int k);
      stream_word_t word;
      logic [9:0] out;
      lane_edges[k]++;
      if (tx == null)
        return {1'b0, 1'b1, 8'h00};
      word = tx.word(lane_word[k] - lane_skew[k]);
      out = {!drop_valid[k], word.ctrl[k] | drop_valid[k], tx.lane_byte(word, k)};
      if (lane_markers[k] > 0) begin
        out = {1'b1, 1'b1, K28_3};
        lane_markers[k]--;
      end
      drop_valid[k] = 1'b0;
      lane_word[k]++;
      return out;
    endfunction

    // RESULT STREAM SINK
    // Once valid is up it must hold with the same word until taken. A word outside a
    // requested record, or any valid during core reset, is an error. Returns the next
    // result_ready.
    int          ready_mode;          // 0 always ready, 1 random, 2 long stalls, 3 sparse
    int          ready_spacing;       // mean cycles per ready cycle in mode 3
    prng         ready_rng;
    int          records_requested;
    int          records_received;
    logic [31:0] record_words [$];
    logic [31:0] last_record [$];
    longint      presented_cycle;     // core cycle in which the word on the pins first showed
    longint      record_word_cycles [$];
    longint      last_record_cycles [$];
    bit          stream_checks;
    bit          held;
    logic [31:0] held_data;
    logic        held_last;
    int          stall_left;
    longint      stalled_cycles;
    longint      record_first_cycle;
    longint      record_cycles;       // from the header to the last word

    // Called on each falling edge of core_clk: chooses result_ready for the coming rising
    // edge, then checks and takes the word that moves at that edge.
    function logic core_tick();
      logic ready;
      core_cycle++;
      case (ready_mode)
        1: ready = ready_rng.next_bit();
        2: begin
          if (stall_left > 0) begin
            stall_left--;
            ready = 1'b0;
          end else begin
            ready = 1'b1;
            if (ready_rng.below(48) == 0)
              stall_left = 1 + ready_rng.below(60);
          end
        end
        3: ready = (ready_rng.below(ready_spacing) == 0);
        default: ready = 1'b1;
      endcase

      if (stream_checks) begin
        if (pins.core_rst_n !== 1'b1) begin
          if (pins.result_valid !== 1'b0)
            fail("result_valid not low during core reset");
          held = 1'b0;
          record_words.delete();
          record_word_cycles.delete();
          records_requested = records_received;
        end else begin
          if (pins.result_valid !== 1'b0 && pins.result_valid !== 1'b1)
            fail("result_valid unknown");
          if (held && (pins.result_valid !== 1'b1 || pins.result_data !== held_data || pins.result_last !== held_last))
            fail($sformatf("result word changed under back-pressure: %h/%0b -> %b %h/%0b",
                           held_data, held_last, pins.result_valid, pins.result_data, pins.result_last));
          if (pins.result_valid === 1'b1 && records_received >= records_requested)
            fail($sformatf("result word %h with no record requested", pins.result_data));
          if (pins.result_valid === 1'b1 && !ready)
            stalled_cycles++;
          if (pins.result_valid === 1'b1 && !held)
            presented_cycle = core_cycle;
          if (pins.result_valid === 1'b1 && ready) begin
            if (record_words.size() == 0)
              record_first_cycle = core_cycle;
            record_words.push_back(pins.result_data);
            record_word_cycles.push_back(presented_cycle);
            if (pins.result_last === 1'b1) begin
              last_record = record_words;
              last_record_cycles = record_word_cycles;
              record_cycles = core_cycle - record_first_cycle + 1;
              record_words.delete();
              record_word_cycles.delete();
              records_received++;
            end
          end
          held = (pins.result_valid === 1'b1) && !ready;
          held_data = pins.result_data;
          held_last = pins.result_last;
        end
      end
      return ready;
    endfunction

    // RING MONITOR AND MASTER
    // Bytes must leave in one burst of seven, and only while a frame is in flight. The
    // master sends one burst at a time and, for a frame, waits for it to come round.
    // Between bursts the data pins carry noise with valid low, which the node must ignore.
    logic [7:0] ring_received [$];
    longint     ring_received_cycle [$];
    bit         ring_multi;           // several frames may come back, with gaps
    longint     ring_first_out;
    longint     ring_last_out;
    bit         ring_in_flight;
    bit         ring_reset_seen;
    bit         ring_checks;
    prng        ring_rng;
    int         ring_access_cycles;   // longest access seen, first byte in to last byte out
    int         own_delay_max;        // ring cycles from the last byte in to the first byte out
    int         own_delay_min;

    burst_t     burst;                // {valid, byte} per ring cycle
    bit         burst_answered;       // wait for a frame to come round
    logic [7:0] frame_back [FRAME_BYTES];
    bit         frame_go;
    bit         frame_done;
    bit         frame_hung;
    bit         frame_aborted;
    int         frame_first_delay;
    int         frame_last_delay;
    longint     frame_start_cycle;    // core cycle at which byte 0 was driven
    int         master_state;         // 0 idle, 1 send, 2 wait, 3 finish
    int         master_index;
    int         master_waited;
    longint     master_first_in;

    function logic [8:0] ring_tick();
      logic [8:0] drive;
      ring_cycle++;
      if (ring_checks) begin
        if (pins.ring_rst_n !== 1'b1) begin
          if (pins.ring_out_valid !== 1'b0)
            fail("ring_out_valid not low during ring reset");
          ring_reset_seen = 1'b1;
        end else if (pins.ring_out_valid === 1'b1) begin
          if (!ring_in_flight)
            fail($sformatf("ring byte %h with no frame in flight", pins.ring_out_data));
          if (!ring_multi && ring_received.size() > 0 && ring_last_out != ring_cycle - 1)
            fail("ring output frame not on consecutive cycles");
          if (ring_received.size() == 0)
            ring_first_out = ring_cycle;
          ring_last_out = ring_cycle;
          ring_received.push_back(pins.ring_out_data);
          ring_received_cycle.push_back(ring_cycle);
        end else if (pins.ring_out_valid !== 1'b0) begin
          fail("ring_out_valid unknown");
        end
      end

      drive = {1'b0, 8'(ring_rng.next())};
      case (master_state)
        0: if (frame_go) begin
          frame_go = 1'b0;
          ring_received.delete();
          ring_received_cycle.delete();
          ring_reset_seen = 1'b0;
          ring_in_flight = 1'b1;
          frame_hung = 1'b0;
          frame_aborted = 1'b0;
          master_first_in = ring_cycle;
          frame_start_cycle = core_cycle;
          master_index = 0;
          master_state = 1;
        end
        1: ;
        2: begin
          if (ring_reset_seen) begin
            frame_aborted = 1'b1;
            master_state = 3;
          end else if (ring_received.size() >= FRAME_BYTES) begin
            for (int n = 0; n < FRAME_BYTES; n++)
              frame_back[n] = ring_received[n];
            frame_first_delay = int'(ring_first_out - master_first_in);
            frame_last_delay = int'(ring_first_out - (master_first_in + FRAME_BYTES - 1));
            if (int'(ring_last_out - master_first_in) > ring_access_cycles)
              ring_access_cycles = int'(ring_last_out - master_first_in);
            master_state = 3;
          end else if (master_waited >= RING_WAIT) begin
            frame_hung = 1'b1;
            master_state = 3;
          end else begin
            master_waited++;
          end
        end
        default: begin
          if (ring_received.size() > FRAME_BYTES && !ring_reset_seen)
            fail($sformatf("ring returned %0d bytes for one frame", ring_received.size()));
          ring_in_flight = 1'b0;
          frame_done = 1'b1;
          master_state = 0;
        end
      endcase
      if (master_state == 1) begin
        if (master_index < burst.size()) begin
          drive = burst[master_index];
          master_index++;
        end else if (burst_answered) begin
          master_waited = 0;
          master_state = 2;
        end else begin
          frame_done = 1'b1;
          master_state = 0;
        end
      end
      return drive;
    endfunction

    // Moves the ring clock by one core period against the core clock, between frames.
    task slip_ring_clock();
      ring_slip = 1'b1;
      while (ring_slip)
        @(posedge pins.ring_clk);
    endtask

    task wait_frame();
      while (!frame_done)
        #(4.0 * core_period);
    endtask

    task ring_frame(input logic [7:0] frame [FRAME_BYTES], output logic [7:0] answer [FRAME_BYTES],
                    output bit hung, output bit aborted, output int first_delay, output int last_delay);
      burst.delete();
      for (int n = 0; n < FRAME_BYTES; n++)
        burst.push_back({1'b1, frame[n]});
      burst_answered = 1'b1;
      frame_done = 1'b0;
      frame_go = 1'b1;
      wait_frame();
      answer = frame_back;
      hung = frame_hung;
      aborted = frame_aborted;
      first_delay = frame_first_delay;
      last_delay = frame_last_delay;
    endtask

    // Bursts of any length, with gaps where valid is 0, and no wait for an answer.
    task ring_burst(input burst_t entries);
      burst = entries;
      burst_answered = 1'b0;
      frame_done = 1'b0;
      frame_go = 1'b1;
      wait_frame();
    endtask

    task ring_access(input logic [3:0] command, input logic [7:0] address, input logic [31:0] wdata,
                               output logic [31:0] rdata, output logic [7:0] status, output bit hung,
                               output bit aborted);
      logic [7:0] frame [FRAME_BYTES];
      logic [7:0] answer [FRAME_BYTES];
      int first_delay;
      int last_delay;
      frame = '{{4'h1, command}, address, wdata[31:24], wdata[23:16], wdata[15:8], wdata[7:0], 8'h00};
      ring_frame(frame, answer, hung, aborted, first_delay, last_delay);
      rdata = 32'hx;
      status = 8'hx;
      if (hung || aborted)
        return;
      if (answer[0] !== frame[0] || answer[1] !== frame[1])
        fail($sformatf("ring answer header %h %h for %h %h", answer[0], answer[1], frame[0], frame[1]));
      rdata = {answer[2], answer[3], answer[4], answer[5]};
      status = answer[6];
      if (last_delay > own_delay_max)
        own_delay_max = last_delay;
      if (last_delay < own_delay_min)
        own_delay_min = last_delay;
      if (status != RING_NOT_ACCEPTED && last_delay != 6)
        fail($sformatf("access to %h answered %0d ring cycles after its last byte", address, last_delay));
      if (command == CMD_WRITE && rdata !== wdata)
        fail($sformatf("write to %h came back with data %h, sent %h", address, rdata, wdata));
    endtask

    // A frame for another node passes unchanged two ring cycles later.
    task ring_passthrough(input logic [3:0] node);
      logic [7:0] frame [FRAME_BYTES];
      logic [7:0] answer [FRAME_BYTES];
      bit hung;
      bit aborted;
      int first_delay;
      int last_delay;
      for (int n = 0; n < FRAME_BYTES; n++)
        frame[n] = 8'(ring_rng.next());
      frame[0][7:4] = node;
      ring_frame(frame, answer, hung, aborted, first_delay, last_delay);
      if (hung || aborted) begin
        fail($sformatf("frame for node %h did not pass", node));
        return;
      end
      for (int n = 0; n < FRAME_BYTES; n++)
        if (answer[n] !== frame[n])
          fail($sformatf("frame for node %h byte %0d changed: %h -> %h", node, n, frame[n], answer[n]));
      if (first_delay != 2)
        fail($sformatf("frame for node %h forwarded after %0d ring cycles", node, first_delay));
    endtask

    function burst_t valid_bytes(byte_list_t bytes);
      burst_t entries;
      foreach (bytes[n])
        entries.push_back({1'b1, bytes[n]});
      return entries;
    endfunction

    // A burst that must come back as nothing at all.
    task ring_expect_silence(input burst_t entries, input string what);
      ring_received.delete();
      ring_reset_seen = 1'b0;
      ring_in_flight = 1'b1;
      ring_burst(entries);
      repeat (RING_WAIT) @(posedge pins.ring_clk);
      if (ring_received.size() != 0)
        fail($sformatf("%s: %0d bytes came back", what, ring_received.size()));
      ring_in_flight = 1'b0;
    endtask

    // REGISTER ACCESS
    int register_accesses;

    task reg_read(input logic [7:0] address, output logic [31:0] data);
      logic [7:0] status;
      bit hung;
      bit aborted;
      ring_access(CMD_READ, address, 32'h0, data, status, hung, aborted);
      register_accesses++;
      if (hung)
        fail($sformatf("read of %h hung", address));
      else if (aborted)
        fail($sformatf("read of %h cut by a ring reset", address));
      else if (status !== RING_DONE)
        fail($sformatf("read of %h ended with status %h", address, status));
    endtask

    task reg_write(input logic [7:0] address, input logic [31:0] data);
      logic [31:0] echo;
      logic [7:0]  status;
      bit hung;
      bit aborted;
      ring_access(CMD_WRITE, address, data, echo, status, hung, aborted);
      register_accesses++;
      if (hung)
        fail($sformatf("write of %h hung", address));
      else if (aborted)
        fail($sformatf("write of %h cut by a ring reset", address));
      else if (status !== RING_DONE)
        fail($sformatf("write of %h ended with status %h", address, status));
    endtask

    task reg_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                              input string what);
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) !== (value & mask))
        fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
    endtask

    // Unlisted bits read 0, so a read-back must equal the written value under the field mask
    // in all 32 bits.
    task reg_check_write(input logic [7:0] address, input logic [31:0] data, input logic [31:0] mask);
      reg_write(address, data);
      reg_expect(address, 32'hFFFF_FFFF, data & mask, "read-back");
    endtask

    // REGISTER SHADOW

    logic [31:0] shadow_control;
    logic [31:0] shadow_cic;
    logic [31:0] shadow_timing;
    logic [31:0] shadow_carrier;
    logic [31:0] shadow_capture;
    logic [31:0] shadow_measure;
    logic [31:0] shadow_taps0;
    logic [31:0] shadow_taps1;
    logic [31:0] shadow_readout;

    function void clear_shadow();
      shadow_control = 32'h0000_0000;
      shadow_cic = 32'h0000_0001;
      shadow_timing = 32'h00A4_4000;
      shadow_carrier = 32'h0000_0083;
      shadow_capture = 32'h0000_0400;
      shadow_measure = 32'h0000_0100;
      shadow_taps0 = 32'h0000_4000;
      shadow_taps1 = 32'h0000_0000;
      shadow_readout = 32'h0000_0000;
    endfunction

    task audit_registers(input string what);
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, what);
      reg_expect(REG_CONTROL, 32'hFFFF_FFFF, shadow_control & MASK_CONTROL, what);
      reg_expect(REG_CIC, 32'hFFFF_FFFF, shadow_cic & MASK_CIC, what);
      reg_expect(REG_TIMING, 32'hFFFF_FFFF, shadow_timing & MASK_TIMING, what);
      reg_expect(REG_CARRIER, 32'hFFFF_FFFF, shadow_carrier & MASK_CARRIER, what);
      reg_expect(REG_CAPTURE, 32'hFFFF_FFFF, shadow_capture & MASK_CAPTURE, what);
      reg_expect(REG_MEASURE, 32'hFFFF_FFFF, shadow_measure & MASK_MEASURE, what);
      reg_expect(REG_REF_TAPS0, 32'hFFFF_FFFF, shadow_taps0 & MASK_TAPS0, what);
      reg_expect(REG_REF_TAPS1, 32'hFFFF_FFFF, shadow_taps1 & MASK_TAPS1, what);
      reg_expect(REG_STORE, 32'hFFFF_FFFF, 32'h0, what);
      reg_expect(REG_READOUT, 32'hFFFF_FFFF, shadow_readout & MASK_READOUT, what);
      reg_expect(REG_COEF_DATA, 32'hFFFF_FFFF, 32'h0, what);
    endtask

    // Reset values of every register, and no busy or done in STATUS. LANE_DELAY and
    // EVENTS are 0 until the transmitter has sent its alignment sequence.
    task check_reset_values(input string what);
      clear_shadow();
      audit_registers(what);
      reg_expect(REG_COEF_ADDR, 32'hFFFF_FFFF, 32'h0, what);
      reg_expect(REG_STATUS, 32'hFFF0_FFFE, 32'h0, what);
      reg_expect(REG_EVENTS, 32'hFFFF_FF0F, 32'h0, what);
      reg_expect(REG_LANE_DELAY, 32'hFFFF_FFFF, 32'h0, what);
      reg_expect(REG_SAMPLES, 32'hFFFF_FFFF, 32'h0, what);
    endtask

    // RESETS
    // The transmitter starts the alignment sequence once every lane has seen four edges
    // after the release, the earliest the interface allows after a core reset.
    task alignment_after_core_release();
      longint start [4];
      for (int k = 0; k < 4; k++)
        start[k] = lane_edges[k];
      for (int k = 0; k < 4; k++)
        while (lane_edges[k] < start[k] + 4)
          @(posedge pins.lane_clk[k]);
      tx.request_alignment();
    endtask

    task link_start();
      core_rst_level = 1'b0;
      lane_rst_level = 4'h0;
      ring_rst_level = 1'b0;
      test_mode_level = 1'b0;
      #300;
      stream_checks = 1'b1;
      ring_checks = 1'b1;
      @(negedge pins.ring_clk);
      #0.1;
      ring_rst_level = 1'b1;
      @(negedge pins.lane_clk[2]);
      #0.1;
      lane_rst_level = 4'hF;
      @(posedge pins.core_clk);
      core_rst_level = 1'b1;
      clear_shadow();
      restart_wander(wander_span);
      repeat (10) @(posedge pins.ring_clk);
    endtask

    // The node serves frames from the tenth ring edge after the releases; the transmitter
    // sends its alignment sequence only after the reset values have been read.
    task link_up(input string what);
      link_start();
      check_reset_values({what, ": after link start"});
      alignment_after_core_release();
    endtask

    // Acquisition gains until lock, then the tracking gains, written while running.
    task bring_up(input string what);
      configure(1'b1);
      wait_aligned(40.0, what);
      wait_locked(200.0, what);
      track(what);
    endtask

    task acquire();
      shadow_carrier = {24'h0, 4'(carrier_ki_shift), 4'(carrier_kp_shift)};
      reg_check_write(REG_CARRIER, shadow_carrier, MASK_CARRIER);
    endtask

    task track(input string what);
      shadow_carrier = {24'h0, 4'(track_ki_shift), 4'(track_kp_shift)};
      reg_check_write(REG_CARRIER, shadow_carrier, MASK_CARRIER);
      wait_locked(20.0, {what, ", tracking"});
    endtask

    // SIGNAL SET-UP
    int  cic_decimation;
    int  cic_shift;
    real mf_per_symbol;            // filter input samples per rail symbol
    logic signed [15:0] coef [];
    bit  zigbee_mode;
    int  host_rotation;
    chain_response chain;
    logic signed [15:0] ref_c0;
    logic signed [15:0] ref_c1;
    logic signed [15:0] ref_c3;

    function void make_source(bit zigbee, real symbol_rate, int unsigned source_seed);
      zigbee_mode = zigbee;
      source = new(zigbee, source_seed);
      source.symbol_rate = symbol_rate;
      tx = new(source);
    endfunction

    // CIC decimation and shift, taps for the filter, and the reference taps from the
    // resulting chain. The CIC shift brings its gain D^4 down to at most 1.
    // A shift or tap count given here replaces the recommended one, and the filter's peak
    // response is filter_gain.
    function void plan_rates(int decimation, int shift = -1, int taps = BANK_TAPS, real filter_gain = 1.0);
      real per_symbol = 40.0e6 / source.symbol_rate;
      real gain = 1.0;
      cic_decimation = decimation;
      for (int n = 0; n < 4; n++)
        gain = gain * decimation;
      cic_shift = (decimation <= 1) ? 0 : int'($ceil($ln(gain) / $ln(2.0) - 1e-9));
      if (shift >= 0)
        cic_shift = shift;
      mf_per_symbol = per_symbol / decimation;
      matched_taps(zigbee_mode, mf_per_symbol, taps, filter_gain, 0.35, coef);
      chain = new(zigbee_mode, per_symbol, decimation, cic_shift, coef);
      ref_c0 = chain.tap(0.0);
      ref_c1 = chain.tap(0.5);
      ref_c3 = zigbee_mode ? 16'sd0 : chain.tap(1.5);
    endfunction

    function logic [15:0] timing_step();
      return 16'(round_real(16384.0 * 4.0 / mf_per_symbol));
    endfunction

    task set_control(input bit run, input bit realign = 1'b0);
      shadow_control = {28'h0, 2'(host_rotation), zigbee_mode, run};
      if (realign)
        reg_write(REG_CONTROL, shadow_control | 32'h100);
      else
        reg_check_write(REG_CONTROL, shadow_control, MASK_CONTROL);
    endtask

    task load_coefficients();
      reg_check_write(REG_COEF_ADDR, 32'h0, MASK_COEF_ADR);
      for (int n = 0; n < COEF_INDICES; n++)
        reg_write(REG_COEF_DATA, {16'h0, (n < coef.size()) ? coef[n] : 16'h0});
      reg_expect(REG_COEF_ADDR, 32'hFFFF_FFFF, 32'(COEF_INDICES % 32), "coefficient address after load");
    endtask

    task configure(input bit run);
      shadow_cic = {19'h0, 5'(cic_shift), 3'h0, 5'(cic_decimation)};
      shadow_timing = {8'h0, 4'(timing_ki_shift), 4'(timing_kp_shift), timing_step()};
      shadow_carrier = {24'h0, 4'(carrier_ki_shift), 4'(carrier_kp_shift)};
      shadow_taps0 = {ref_c1, ref_c0};
      shadow_taps1 = {16'h0, ref_c3};
      reg_check_write(REG_CIC, shadow_cic, MASK_CIC);
      reg_check_write(REG_TIMING, shadow_timing, MASK_TIMING);
      reg_check_write(REG_CARRIER, shadow_carrier, MASK_CARRIER);
      reg_check_write(REG_REF_TAPS0, shadow_taps0, MASK_TAPS0);
      reg_check_write(REG_REF_TAPS1, shadow_taps1, MASK_TAPS1);
      load_coefficients();
      set_control(run);
    endtask

    // STATUS AND EVENTS
    task wait_status(input logic [31:0] mask, input logic [31:0] value, input real timeout_us,
                               input string what, output logic [31:0] status);
      realtime limit = $realtime + timeout_us * 1000.0;
      reg_read(REG_STATUS, status);
      while ((status & mask) !== (value & mask)) begin
        if ($realtime > limit) begin
          fail($sformatf("%s: STATUS %h after %0.1f us", what, status, timeout_us));
          return;
        end
        reg_read(REG_STATUS, status);
      end
    endtask

    task wait_aligned(input real timeout_us, input string what);
      logic [31:0] status;
      wait_status(32'h1 << ST_ALIGNED, 32'h1 << ST_ALIGNED, timeout_us, {what, ": alignment"}, status);
    endtask

    // The timeout is at least 2,000 symbols, for the lower rates.
    task wait_locked(input real timeout_us, input string what);
      logic [31:0] status;
      logic [31:0] mask = (32'h1 << ST_ALIGNED) | (32'h1 << ST_TIMING_LOCKED) | (32'h1 << ST_CARRIER_LOCKED);
      real symbols_us = 2000.0 * source.period_ns() / 1000.0;
      wait_status(mask, mask, (timeout_us > symbols_us) ? timeout_us : symbols_us, {what, ": lock"}, status);
    endtask

    // W1C: a write of 0 leaves every bit, a write of 1 clears it.
    task clear_events(input logic [31:0] expected_mask, input logic [31:0] expected, input string what);
      logic [31:0] events;
      logic [31:0] after;
      reg_read(REG_EVENTS, events);
      if ((events & expected_mask) !== (expected & expected_mask))
        fail($sformatf("%s: EVENTS %h, expected %h under mask %h", what, events, expected, expected_mask));
      if ((events & ~EVENTS_LISTED) != 0)
        fail($sformatf("%s: EVENTS %h has unlisted bits", what, events));
      reg_write(REG_EVENTS, 32'h0);
      reg_read(REG_EVENTS, after);
      if ((after & events) !== events)
        fail($sformatf("%s: EVENTS write of 0 cleared bits, %h -> %h", what, events, after));
      reg_write(REG_EVENTS, EVENTS_LISTED);
    endtask

    // Host reaction to "realign needed": clear it and ask the transmitter for alignment.
    task host_recover(input string what);
      logic [31:0] events;
      reg_read(REG_EVENTS, events);
      if (!events[EV_REALIGN])
        fail($sformatf("%s: EVENTS %h without realign needed", what, events));
      reg_write(REG_EVENTS, events);
      tx.request_alignment();
    endtask

    // RECORDS
    task request_record(input int record, output bit ok, input real timeout_us = 300.0);
      realtime limit;
      int received = records_received;
      records_requested++;
      shadow_readout = 32'(record);
      reg_write(REG_READOUT, {15'h0, 1'b1, 14'h0, 2'(record)});
      limit = $realtime + timeout_us * 1000.0;
      while (records_received == received && $realtime < limit)
        #(8.0 * core_period);
      ok = (records_received != received);
      if (!ok) begin
        fail($sformatf("record %0d did not arrive within %0.1f us", record, timeout_us));
        records_requested = records_received;
      end else if (ready_mode == 0) begin
        // with result_ready held high a record moves at its stated rate
        int per_word = (record == RECORD_SUMS) ? 2 : (record == RECORD_DECISIONS) ? 4 : 1;
        if (record_cycles > per_word * last_record.size() + 4)
          fail($sformatf("record %0d of %0d words took %0d cycles", record, last_record.size(), record_cycles));
      end
    endtask

    function bit check_header(int record, int expected_length);
      logic [31:0] header;
      if (last_record.size() == 0) begin
        fail($sformatf("record %0d empty", record));
        return 0;
      end
      header = last_record[0];
      if (header !== record_header(record, expected_length)) begin
        fail($sformatf("record %0d header %h, expected %h", record, header, record_header(record, expected_length)));
        return 0;
      end
      if (last_record.size() != expected_length + 1) begin
        fail($sformatf("record %0d has %0d words after its header", record, last_record.size() - 1));
        return 0;
      end
      return 1;
    endfunction

    // A request that must be refused: EVENTS[9] rises and nothing is sent.
    task request_dropped(input int record, input string what);
      logic [31:0] events;
      int received = records_received;
      reg_write(REG_EVENTS, 32'h1 << EV_DROPPED);
      reg_write(REG_READOUT, {15'h0, 1'b1, 14'h0, 2'(record)});
      shadow_readout = 32'(record);
      reg_read(REG_EVENTS, events);
      if (!events[EV_DROPPED])
        fail($sformatf("%s: refused request did not set EVENTS[9] (%h)", what, events));
      reg_write(REG_EVENTS, 32'h1 << EV_DROPPED);
      if (records_received != received)
        fail($sformatf("%s: a refused request sent a record", what));
    endtask

    // Once done, the sums change only at the next start, so a second read gives the same.
    task check_sums_steady(input longint sums [SUM_COUNT], input string what);
      longint again [SUM_COUNT];
      bit ok;
      read_sums(again, ok);
      if (ok)
        for (int n = 0; n < SUM_COUNT; n++)
          if (again[n] != sums[n])
            fail($sformatf("%s: sum %0d read %0d, then %0d", what, n, sums[n], again[n]));
    endtask

    task read_sums(output longint sums [SUM_COUNT], output bit ok);
      request_record(RECORD_SUMS, ok);
      if (!ok)
        return;
      ok = check_header(RECORD_SUMS, 2 * SUM_COUNT);
      if (!ok)
        return;
      for (int n = 0; n < SUM_COUNT; n++)
        sums[n] = {last_record[2 * n + 1], last_record[2 * n + 2]};
    endtask

    // CAPTURE
    // The record must equal 2,048 consecutive transmitted samples, and the pins.trigger sample
    // must sit at index pretrigger with a constant latency from the pin while aligned.
    int capture_latency;           // source samples from the pins.trigger pin to the pins.trigger sample
    bit capture_latency_known;

    int capture_start;             // source sample of the record's first word

    // With zero_tail, the record may end in zeros from the point where a new arm restarted
    // the capture; at least one sample and at least one zero are then required.
    task capture_read_check(input int pretrigger, input longint trigger_sample, input string what,
                            input bit zero_tail = 1'b0);
      bit ok;
      request_record(RECORD_CAPTURE, ok);
      if (ok)
        check_capture_words(pretrigger, trigger_sample, what, zero_tail);
    endtask

    function void check_capture_words(int pretrigger, longint trigger_sample, string what, bit zero_tail);
      int start;
      int length = CAPTURE_WORDS;
      logic [31:0] first;
      if (!check_header(RECORD_CAPTURE, CAPTURE_WORDS))
        return;
      if (zero_tail) begin
        while (length > 0 && last_record[length] == 32'h0)
          length--;
        if (length == 0 || length == CAPTURE_WORDS)
          fail($sformatf("%s: %0d samples before the zero tail", what, length));
      end
      // The preamble repeats every 16 us, so a record can match the sent samples at several
      // places. With a pin trigger only the places within the latency window are tried;
      // otherwise the place with the longest matching run is taken.
      first = last_record[1];
      start = -1;
      begin
        int best = -1;
        int low = 0;
        int high = tx.sent_i.size() - length;
        if (trigger_sample >= 0) begin
          low = int'(trigger_sample) - pretrigger - 48;
          high = int'(trigger_sample) - pretrigger - 4;
          if (low < 0)
            low = 0;
          if (high > tx.sent_i.size() - length)
            high = tx.sent_i.size() - length;
        end
        for (int m = high; m >= low && best < length; m--) begin
          int run = 0;
          while (run < length && {tx.sent_i[m + run], tx.sent_q[m + run]} === last_record[run + 1])
            run++;
          if (run > best) begin
            best = run;
            start = m;
          end
        end
        if (best <= 0)
          start = -1;
      end
      capture_start = start;
      if (start < 0) begin
        fail($sformatf("%s: first captured sample %h was not among those sent", what, first));
        return;
      end
      for (int n = 0; n < length; n++) begin
        logic [31:0] expected = {tx.sent_i[start + n], tx.sent_q[start + n]};
        if (last_record[n + 1] !== expected) begin
          fail($sformatf("%s: captured sample %0d is %h, sent %h (record starts at sample %0d)",
                         what, n, last_record[n + 1], expected, start));
          return;
        end
      end
      if (trigger_sample >= 0) begin
        int latency = int'(trigger_sample - (start + pretrigger));
        if (latency < 4 || latency > 48)
          fail($sformatf("%s: trigger sample %0d samples before the pin's", what, latency));
        else if (capture_latency_known && (latency < capture_latency - 1 || latency > capture_latency + 1))
          fail($sformatf("%s: trigger latency %0d samples, earlier %0d", what, latency, capture_latency));
        if (!capture_latency_known) begin
          capture_latency = latency;
          capture_latency_known = 1'b1;
        end
        if (verbose)
          note($sformatf("%s: trigger sample %0d samples before the pin's", what, latency));
      end
    endfunction

    task wait_capture_done(input real timeout_us, input string what);
      logic [31:0] status;
      wait_status((32'h1 << ST_CAPTURE_BUSY) | (32'h1 << ST_CAPTURE_DONE), 32'h1 << ST_CAPTURE_DONE, timeout_us,
                  {what, ": capture done"}, status);
    endtask

    task capture_arm(input int pretrigger);
      shadow_capture = 32'(pretrigger);
      reg_write(REG_CAPTURE, {15'h0, 1'b1, 5'h0, 11'(pretrigger)});
    endtask

    task pulse_trigger(output longint trigger_sample);
      @(posedge pins.core_clk);
      trigger_level = 1'b1;
      trigger_sample = tx.source.count;
      repeat (4) @(posedge pins.core_clk);
      trigger_level = 1'b0;
      repeat (2) @(posedge pins.core_clk);
    endtask

    task capture_check(input int pretrigger, input bit pin_trigger, input string what);
      logic [31:0] status;
      longint trigger_sample = -1;
      capture_arm(pretrigger);
      reg_expect(REG_CAPTURE, 32'hFFFF_FFFF, 32'(pretrigger), {what, ": capture count"});
      reg_expect(REG_STATUS, (32'h1 << ST_CAPTURE_BUSY) | (32'h1 << ST_CAPTURE_DONE),
                 32'h1 << ST_CAPTURE_BUSY, {what, ": capture armed"});
      #((2 * pretrigger + 16) * core_period);
      if (pin_trigger)
        pulse_trigger(trigger_sample);
      else
        reg_write(REG_CAPTURE, {14'h0, 1'b1, 1'b0, 5'h0, 11'(pretrigger)});
      wait_status((32'h1 << ST_CAPTURE_BUSY) | (32'h1 << ST_CAPTURE_DONE), 32'h1 << ST_CAPTURE_DONE, 150.0,
                  {what, ": capture done"}, status);
      capture_read_check(pretrigger, trigger_sample, what);
    endtask

    // THROUGHPUT
    // The ring clock is eight core cycles, so both SAMPLES reads sample the counter at the
    // same latency after their first byte, and the core cycles between the first bytes are
    // those between the two samples.
    task measure_throughput(input real window_us);
      logic [31:0] first;
      logic [31:0] last;
      longint cycles;
      longint start_cycle;
      reg_read(REG_SAMPLES, first);
      start_cycle = frame_start_cycle;
      #(window_us * 1000.0);
      reg_read(REG_SAMPLES, last);
      cycles = frame_start_cycle - start_cycle;
      if (last == first) begin
        fail("SAMPLES did not advance");
        return;
      end
      $display("FIGURE cycles_per_sample %0.4f", real'(cycles) / real'(last - first));
      note($sformatf("throughput window of %0d core cycles, %0d samples", cycles, last - first));
    endtask

    // SYMBOL BLOCK
    // Stored decisions must match the transmitted bits through one of the four lock
    // rotations, with one symbol offset over the whole block. Rotations 1 and 3 swap the
    // rails and move the instants by half a symbol.
    symbol_block block;
    int  block_offset;
    int  block_rotation;             // decision mapping, see tx_bit
    longint store_sample;          // source samples sent when the store start returned

    // Mapping m: bit 2 swaps the rails (Q of symbol k on I, I of symbol k+1 on Q, instants
    // half a symbol later), bit 1 inverts the I decisions and bit 0 the Q decisions.
    // Rotations by 0, 90, 180 and 270 degrees are mappings 0, 6, 3 and 5; the others come
    // with a label slip of half a symbol.
    function int tx_bit(int mapping, bit q_rail, int index);
      int position = index;
      bit value;
      if (mapping[2] && q_rail)
        position++;
      if (position < 0 || position >= source.i_bits.size())
        return -1;
      value = (q_rail ^ mapping[2]) ? source.q_bits[position] : source.i_bits[position];
      return value ^ (q_rail ? mapping[0] : mapping[1]);
    endfunction

    // Quarter turns the host adds to take a rotation mapping back to 0, -1 for the others.
    function int quarter_turns(int mapping);
      case (mapping)
        0: return 0;
        6: return 1;
        3: return 2;
        5: return 3;
        default: return -1;
      endcase
    endfunction

    function bit align_block(int skip, bit any_rotation, string what);
      int best_errors = STORE_SYMBOLS * 2 + 1;
      int best_offset = 0;
      int best_mapping = 0;
      int last_symbol = source.i_bits.size() - 2;
      for (int mapping = 0; mapping < 8; mapping++) begin
        if (!any_rotation && mapping != 0)
          continue;
        for (int offset = last_symbol - STORE_SYMBOLS; offset > last_symbol - STORE_SYMBOLS - 6000 && offset > -skip;
             offset--) begin
          int errors = 0;
          for (int k = skip; k < STORE_SYMBOLS && errors < best_errors && errors < 40; k++) begin
            if (tx_bit(mapping, 0, k + offset) != int'(block.decision[k][0]))
              errors++;
            if (tx_bit(mapping, 1, k + offset) != int'(block.decision[k][1]))
              errors++;
          end
          if (errors < best_errors) begin
            best_errors = errors;
            best_offset = offset;
            best_mapping = mapping;
          end
          if (best_errors == 0)
            break;
        end
        if (best_errors == 0)
          break;
      end
      block_offset = best_offset;
      block_rotation = best_mapping;
      if (best_errors != 0) begin
        fail($sformatf("%s: decisions match no transmitted stretch (best %0d errors at symbol %0d, mapping %0d)",
                       what, best_errors, best_offset, best_mapping));
        return 0;
      end
      if (verbose)
        note($sformatf("%s: block starts at transmitted symbol %0d, mapping %0d", what, best_offset, best_mapping));
      return 1;
    endfunction

    task store_start();
      reg_write(REG_STORE, 32'h1 << 16);
      store_sample = tx.source.count;
    endtask

    task store_read(output bit ok, input string what);
      logic [31:0] status;
      wait_status((32'h1 << ST_STORE_BUSY) | (32'h1 << ST_STORE_DONE), 32'h1 << ST_STORE_DONE,
                  STORE_SYMBOLS * source.period_ns() / 1000.0 + 60.0, {what, ": store done"}, status);
      request_record(RECORD_SYMBOLS, ok);
      if (!ok || !check_header(RECORD_SYMBOLS, 2 * STORE_SYMBOLS)) begin
        ok = 0;
        return;
      end
      block = new();
      for (int k = 0; k < STORE_SYMBOLS; k++) begin
        {block.i_on[k], block.i_mid[k]} = last_record[2 * k + 1];
        {block.q_on[k], block.q_mid[k]} = last_record[2 * k + 2];
      end
      request_record(RECORD_DECISIONS, ok);
      if (!ok || !check_header(RECORD_DECISIONS, STORE_SYMBOLS / 2)) begin
        ok = 0;
        return;
      end
      for (int k = 0; k < STORE_SYMBOLS; k++) begin
        block.decision[k] = last_record[k / 4 + 1][8 * (k % 4) +: 8];
        block.despread[k] = last_record[(k + STORE_SYMBOLS) / 4 + 1][8 * (k % 4) +: 8];
      end
    endtask

    // Decision bytes: bit 0 is the sign of the I on-time sample and bit 1 that of Q, the
    // other bits are 0. In telemetry the despread bytes are all 0.
    function void check_decision_bytes(string what);
      int errors = 0;
      for (int k = 0; k < STORE_SYMBOLS && errors < 4; k++) begin
        logic [7:0] expected = {6'h0, !block.q_on[k][15], !block.i_on[k][15]};
        if (block.decision[k] !== expected) begin
          fail($sformatf("%s: symbol %0d decision byte %h, on-time samples %0d and %0d", what, k,
                         block.decision[k], block.i_on[k], block.q_on[k]));
          errors++;
        end
        if ((zigbee_mode && block.despread[k][7:5] !== 3'h0) || (!zigbee_mode && block.despread[k] !== 8'h0)) begin
          fail($sformatf("%s: symbol %0d despread byte %h", what, k, block.despread[k]));
          errors++;
        end
      end
    endfunction

    // The store begins with the next label-0 pair after its start, so the first stored
    // symbol is one that was in flight when the start arrived.
    function void check_block_position(string what);
      real sent_symbol = (store_sample * 1.0e9 / source.sample_rate - source.start_ns) / source.period_ns();
      real lag = sent_symbol - block_offset;
      real limit = 16.0 + 48.0 / (40.0e6 / source.symbol_rate);
      if (lag < -1.0 || lag > limit)
        fail($sformatf("%s: block starts %0.1f symbols behind the transmitter at the store start", what, lag));
      if (verbose)
        note($sformatf("%s: block starts %0.1f symbols behind the transmitter", what, lag));
    endfunction

    // SAMPLE MODEL
    // Expected rail samples from the transmitted samples through the bit-accurate CIC and
    // filter models, then cubic Lagrange interpolation at the transmitted symbol instants.
    // Decimation phases are unknown at the ports, so every phase is tried with a common
    // timing offset, and the complex gain (or its conjugate) and a complex constant are
    // fitted. The loops' own jitter is not modelled, and at two samples a symbol an on-time
    // sample moves by about 20% for half a sample of timing error, so the limits are on the
    // rms residual and on four times it for the worst sample, on the worst eighth of the
    // block fitted alone, and on the constant, which the chain's rounding keeps near 0.
    real model_residual;           // worst residual over the peak
    real model_rms;
    real model_offset;             // complex offset of the block, LSBs
    real model_shift;              // timing offset of the block, filter input samples
    real segment_rms;              // worst rms residual of the eighths of the block, over the peak
    // Limits on the worst eighth and on the offset, over the peak. The loops' own jitter sets
    // them: 0.5 to 2.3% and up to 0.11% in telemetry, up to 0.6% and 0.03% in 802.15.4 with
    // its acquisition gains. The weak-signal block tightens them.
    real eighth_limit = 0.09;
    real offset_limit = 0.005;

    function real lagrange(real y0, real y1, real y2, real y3, real mu);
      return y0 * (-mu * (mu - 1.0) * (mu - 2.0) / 6.0)
           + y1 * ((mu + 1.0) * (mu - 1.0) * (mu - 2.0) / 2.0)
           + y2 * (-(mu + 1.0) * mu * (mu - 2.0) / 2.0)
           + y3 * ((mu + 1.0) * mu * (mu - 1.0) / 6.0);
    endfunction

    // Filter outputs for one pair of decimation phases; out_time is in source samples.
    function void model_chain(bit q_rail, int first_sample, int last_sample, int cic_phase,
                                        int mf_phase, output real values [$], output real times [$]);
      cic_model cic = new(cic_decimation, cic_shift);
      fir_model fir = new(coef);
      int cic_count = 0;
      real delay = 2.0 * (cic_decimation - 1) + (coef.size() - 1) / 2.0 * cic_decimation;
      values.delete();
      times.delete();
      if (cic_decimation > 1)
        cic.phase = (cic_decimation - cic_phase) % cic_decimation;
      fir.phase = mf_phase;
      for (int m = first_sample; m <= last_sample; m++) begin
        logic signed [15:0] c;
        logic signed [15:0] z;
        if (cic.push(q_rail ? tx.sent_q[m] : tx.sent_i[m], c)) begin
          if (fir.push(c, z)) begin
            values.push_back(real'(z));
            times.push_back(real'(m) - delay);
          end
        end
      end
    endfunction

    real model_value [2][$];       // filter outputs of the model, I and Q
    real model_time [2][$];        // their times in source samples

    function real interpolate(int rail, real t);
      real step;
      int  n;
      real mu;
      if (model_time[rail].size() < 8)
        return 0.0;
      step = model_time[rail][1] - model_time[rail][0];
      n = int'($floor((t - model_time[rail][0]) / step));
      mu = (t - model_time[rail][0]) / step - n;
      if (n < 1 || n + 2 >= model_value[rail].size())
        return 0.0;
      return lagrange(model_value[rail][n - 1], model_value[rail][n], model_value[rail][n + 1],
                      model_value[rail][n + 2], mu);
    endfunction

    // The model is built from the sent samples, which carry the carrier offset; the loop
    // takes that out, so the model is turned back by the offset's phase at each instant.
    function void add_model_point(real t, inout real mi [$], inout real mq [$]);
      real i_value = interpolate(0, t);
      real q_value = interpolate(1, t);
      real angle = -2.0 * 3.14159265358979 * source.freq_hz * t / source.sample_rate;
      mi.push_back(i_value * $cos(angle) - q_value * $sin(angle));
      mq.push_back(i_value * $sin(angle) + q_value * $cos(angle));
    endfunction

    // One fit of the model to the stored block: the complex gain (or the gain of the
    // conjugate) and a complex constant, at one timing offset and one pair of decimation
    // phases. The constant is the block's offset in output LSBs, which the chain's rounding
    // keeps near zero.
    typedef struct {
      real error;
      real shift;
      real residual;
      real rms;
      int  worst_index;
      real gain;
      real dc_re;
      real dc_im;
      int  cic;
      int  mf;
    } block_fit_t;

    function block_fit_t fit_block(real half, real shift, real period, int cic_phase, int mf_phase,
                                   int k_first = 0, int k_last = STORE_SYMBOLS);
      block_fit_t best;
      real mi [$];
      real mq [$];
      real si [$];
      real sq [$];
      best.error = 1.0e30;
      for (int k = k_first; k < k_last; k++) begin
        real t0 = source.symbol_sample(block_offset + k) + (half + shift * cic_decimation / period) * period;
        real t1 = t0 + 0.5 * period;
        if (k > 0) begin
          add_model_point(t0, mi, mq);
          si.push_back(real'(block.i_on[k]));
          sq.push_back(real'(block.q_mid[k - 1]));
        end
        add_model_point(t1, mi, mq);
        si.push_back(real'(block.i_mid[k]));
        sq.push_back(real'(block.q_on[k]));
      end
      for (int conjugate = 0; conjugate < 2; conjugate++) begin
        real sign = conjugate ? -1.0 : 1.0;
        real m_re = 0.0;
        real m_im = 0.0;
        real s_re = 0.0;
        real s_im = 0.0;
        real num_re = 0.0;
        real num_im = 0.0;
        real power = 0.0;
        real error = 0.0;
        real worst = 0.0;
        int  worst_index = 0;
        real w_re;
        real w_im;
        real count = real'(mi.size());
        foreach (mi[n]) begin
          m_re += mi[n];
          m_im += sign * mq[n];
          s_re += si[n];
          s_im += sq[n];
        end
        m_re /= count;
        m_im /= count;
        s_re /= count;
        s_im /= count;
        foreach (mi[n]) begin
          real x_re = mi[n] - m_re;
          real x_im = sign * mq[n] - m_im;
          real y_re = si[n] - s_re;
          real y_im = sq[n] - s_im;
          num_re += y_re * x_re + y_im * x_im;
          num_im += y_im * x_re - y_re * x_im;
          power += x_re * x_re + x_im * x_im;
        end
        w_re = num_re / power;
        w_im = num_im / power;
        foreach (mi[n]) begin
          real x_re = mi[n] - m_re;
          real x_im = sign * mq[n] - m_im;
          real e_re = (si[n] - s_re) - (w_re * x_re - w_im * x_im);
          real e_im = (sq[n] - s_im) - (w_re * x_im + w_im * x_re);
          error += e_re * e_re + e_im * e_im;
          if (magnitude(e_re) > worst || magnitude(e_im) > worst) begin
            worst = (magnitude(e_re) > magnitude(e_im)) ? magnitude(e_re) : magnitude(e_im);
            worst_index = n;
          end
        end
        if (error < best.error) begin
          best.error = error;
          best.shift = shift;
          best.residual = worst;
          best.rms = $sqrt(error / (2 * mi.size()));
          best.worst_index = worst_index;
          best.gain = $sqrt(w_re * w_re + w_im * w_im);
          best.dc_re = s_re - (w_re * m_re - w_im * m_im);
          best.dc_im = s_im - (w_re * m_im + w_im * m_re);
          best.cic = cic_phase;
          best.mf = mf_phase;
        end
      end
      return best;
    endfunction

    // Decimation phases and the timing offset are searched on grids, and the offset is then
    // refined by a golden-section search.
    task check_block_samples(input real tolerance, input string what);
      block_fit_t best;
      int  first_sample;
      int  last_sample;
      real half = block_rotation[2] ? 0.5 : 0.0;
      real period = 40.0e6 / source.symbol_rate / (1.0 + source.rate_ppm * 1.0e-6);
      real scale;
      real offset;
      best.error = 1.0e30;
      first_sample = int'(source.symbol_sample(block_offset) + half * period) - 200 - 40 * cic_decimation;
      if (first_sample < 0)
        first_sample = 0;
      last_sample = int'(source.symbol_sample(block_offset + STORE_SYMBOLS + 4)) + 200;
      if (first_sample < 0 || last_sample >= tx.sent_i.size()) begin
        fail($sformatf("%s: block lies outside the sent samples", what));
        return;
      end
      // the first pair of phases on the whole grid, then every pair on a grid of 1.5 either
      // side of that best and a golden-section search around its own best grid point
      for (int pass = 0; pass < 2; pass++) begin
        real centre = best.shift;
        for (int cic_phase = 0; cic_phase < ((cic_decimation > 1) ? cic_decimation : 1); cic_phase++) begin
          for (int mf_phase = 0; mf_phase < 2; mf_phase++) begin
            block_fit_t pair;
            real low;
            real high;
            real a;
            real b;
            block_fit_t fa;
            block_fit_t fb;
            if (pass == 0 && (cic_phase != 0 || mf_phase != 0))
              continue;
            pair.error = 1.0e30;
            model_chain(0, first_sample, last_sample, cic_phase, mf_phase, model_value[0], model_time[0]);
            model_chain(1, first_sample, last_sample, cic_phase, mf_phase, model_value[1], model_time[1]);
            for (real shift = (pass == 0) ? -3.0 : centre - 1.5; shift <= ((pass == 0) ? 3.0 : centre + 1.5) + 1e-9;
                 shift += 0.25) begin
              block_fit_t f = fit_block(half, shift, period, cic_phase, mf_phase);
              if (f.error < pair.error)
                pair = f;
            end
            if (pass == 0) begin
              best = pair;
              continue;
            end
            low = pair.shift - 0.25;
            high = pair.shift + 0.25;
            a = high - 0.618034 * (high - low);
            b = low + 0.618034 * (high - low);
            fa = fit_block(half, a, period, cic_phase, mf_phase);
            fb = fit_block(half, b, period, cic_phase, mf_phase);
            for (int step = 0; step < 16; step++) begin
              if (fa.error < fb.error) begin
                high = b;
                b = a;
                fb = fa;
                a = high - 0.618034 * (high - low);
                fa = fit_block(half, a, period, cic_phase, mf_phase);
              end else begin
                low = a;
                a = b;
                fa = fb;
                b = low + 0.618034 * (high - low);
                fb = fit_block(half, b, period, cic_phase, mf_phase);
              end
            end
            if (fa.error < pair.error)
              pair = fa;
            if (fb.error < pair.error)
              pair = fb;
            if (pass == 1 && (pair.error < best.error || (cic_phase == 0 && mf_phase == 0)))
              best = pair;
          end
        end
      end
      model_chain(0, first_sample, last_sample, best.cic, best.mf, model_value[0], model_time[0]);
      model_chain(1, first_sample, last_sample, best.cic, best.mf, model_value[1], model_time[1]);
      scale = best.gain * source.amplitude * chain.peak;
      // The loops wander slowly over a block, so each eighth of it is also fitted alone,
      // with its own timing offset, gain and constant.
      segment_rms = 0.0;
      for (int segment = 0; segment < 8; segment++) begin
        int k_first = segment * STORE_SYMBOLS / 8;
        int k_last = k_first + STORE_SYMBOLS / 8;
        real low = best.shift - 0.25;
        real high = best.shift + 0.25;
        real a = high - 0.618034 * (high - low);
        real b = low + 0.618034 * (high - low);
        block_fit_t fa = fit_block(half, a, period, best.cic, best.mf, k_first, k_last);
        block_fit_t fb = fit_block(half, b, period, best.cic, best.mf, k_first, k_last);
        block_fit_t fs;
        for (int step = 0; step < 18; step++) begin
          if (fa.error < fb.error) begin
            high = b;
            b = a;
            fb = fa;
            a = high - 0.618034 * (high - low);
            fa = fit_block(half, a, period, best.cic, best.mf, k_first, k_last);
          end else begin
            low = a;
            a = b;
            fa = fb;
            b = low + 0.618034 * (high - low);
            fb = fit_block(half, b, period, best.cic, best.mf, k_first, k_last);
          end
        end
        fs = (fa.error < fb.error) ? fa : fb;
        if (fs.rms / scale > segment_rms)
          segment_rms = fs.rms / scale;
        if (verbose)
          note($sformatf("  symbols %0d to %0d: shift %0.3f, residual %0.3f%% rms, gain %0.4f, offset %0.1f %0.1f",
                         k_first, k_last - 1, fs.shift, 100.0 * fs.rms / scale, fs.gain, fs.dc_re, fs.dc_im));
      end
      model_residual = best.residual / scale;
      model_rms = best.rms / scale;
      offset = $sqrt(best.dc_re * best.dc_re + best.dc_im * best.dc_im);
      model_offset = offset;
      model_shift = best.shift;
      note($sformatf("%s: samples against the model: gain %0.4f, residual %0.3f%% rms, worst %0.2f%% of the peak at symbol %0d, offset %0.2f LSB = %0.3f%%, eighths at most %0.3f%% rms (phases %0d/%0d, shift %0.3f)",
                     what, best.gain, 100.0 * model_rms, 100.0 * model_residual, 1 + best.worst_index / 2, offset,
                     100.0 * offset / scale, 100.0 * segment_rms, best.cic, best.mf, best.shift));
      if (model_rms > tolerance || model_residual > 4.0 * tolerance)
        fail($sformatf("%s: rail samples %0.2f%% rms and at worst %0.2f%% of the peak from the model, limits %0.2f%% and %0.2f%%",
                       what, 100.0 * model_rms, 100.0 * model_residual, 100.0 * tolerance, 400.0 * tolerance));
      if (segment_rms > eighth_limit)
        fail($sformatf("%s: an eighth of the block is %0.2f%% rms from the model, limit %0.2f%%", what,
                       100.0 * segment_rms, 100.0 * eighth_limit));
      if (offset / scale > offset_limit)
        fail($sformatf("%s: rail samples offset by %0.2f LSB (%0.2f, %0.2f), %0.3f%% of the peak, from the model, limit %0.3f%%",
                       what, offset, best.dc_re, best.dc_im, 100.0 * offset / scale, 100.0 * offset_limit));
      if (best.gain < 0.85 || best.gain > 1.05)
        fail($sformatf("%s: rail sample gain %0.4f against the model", what, best.gain));
    endtask

    // SUMS
    // With the measurement inside a stored block, all 23 sums follow exactly from the
    // stored samples and decisions. The window's first symbol is found by search.
    int sums_first;

    function bit check_sums_exact(longint sums [SUM_COUNT], int count, string what);
      longint expected [SUM_COUNT];
      int best_mismatch = SUM_COUNT + 1;
      int best_first = -1;
      for (int first = 2; first + count + 2 < STORE_SYMBOLS; first++) begin
        int mismatch = 0;
        block_sums(block, first, count, ref_c1, ref_c3, expected);
        for (int n = 0; n < SUM_COUNT; n++)
          if (expected[n] != sums[n])
            mismatch++;
        if (mismatch < best_mismatch) begin
          best_mismatch = mismatch;
          best_first = first;
        end
        if (mismatch == 0)
          break;
      end
      sums_first = best_first;
      if (best_mismatch != 0) begin
        block_sums(block, best_first, count, ref_c1, ref_c3, expected);
        for (int n = 0; n < SUM_COUNT; n++)
          if (expected[n] != sums[n])
            $display("  sum %0d: record %0d, from the block %0d", n, sums[n], expected[n]);
        fail($sformatf("%s: %0d of the %0d sums differ from the stored block (closest from symbol %0d)",
                       what, best_mismatch, SUM_COUNT, best_first));
        return 0;
      end
      if (verbose)
        note($sformatf("%s: sums equal the stored block from symbol %0d", what, best_first));
      return 1;
    endfunction

    task measure_start(input int count);
      shadow_measure = 32'(count);
      reg_write(REG_MEASURE, {15'h0, 1'b1, 16'(count)});
    endtask

    task measure_wait(input real timeout_us, input string what);
      logic [31:0] status;
      wait_status((32'h1 << ST_MEASURE_BUSY) | (32'h1 << ST_MEASURE_DONE), 32'h1 << ST_MEASURE_DONE, timeout_us,
                  {what, ": measure done"}, status);
    endtask

    // The pulse's slope s comes from the chain model, the rail symbol period in ns.
    function solution_t host_solve(longint sums [SUM_COUNT], string what);
      solution_t answer;
      real period = source.period_ns();
      real slope = -2.0 * period * chain.slope_per_ns(0.5, period);
      answer = solve_sums(sums, real'(ref_c0), slope, period);
      note($sformatf("%s: offset skew %0.3f ns, gain imbalance %0.3f dB, quadrature skew %0.3f deg, EVM %0.2f%% (s %0.4f)",
                     what, answer.offset_skew_ns, answer.gain_imbalance_db, answer.quadrature_rad * 180.0 / 3.14159265358979,
                     100.0 * answer.evm, slope));
      return answer;
    endfunction

    // One stored block with a measurement inside it: decisions, samples and exact sums.
    task block_and_sums(input int count, input bit any_rotation, input real tolerance,
                        input string what, output longint sums [SUM_COUNT], output bit ok);
      bit sums_ok;
      store_start();
      measure_start(count);
      measure_wait(count * source.period_ns() / 1000.0 + 80.0, what);
      read_sums(sums, sums_ok);
      if (sums_ok && sums[0] != 2 * count)
        fail($sformatf("%s: sums count %0d pairs, started with %0d symbols", what, sums[0], count));
      if (sums_ok)
        check_sums_steady(sums, what);
      store_read(ok, what);
      if (!ok)
        return;
      check_decision_bytes(what);
      ok = align_block(0, any_rotation, what);
      if (!ok)
        return;
      check_block_position(what);
      if (tolerance > 0.0)
        check_block_samples(tolerance, what);
      ok = sums_ok && check_sums_exact(sums, count, what);
    endtask

    task block_only(input bit any_rotation, input real tolerance, input string what, output bit ok);
      store_start();
      store_read(ok, what);
      if (!ok)
        return;
      check_decision_bytes(what);
      ok = align_block(0, any_rotation, what);
      if (!ok)
        return;
      check_block_position(what);
      if (tolerance > 0.0)
        check_block_samples(tolerance, what);
    endtask

    // TELEMETRY START
    task start_telemetry(input real symbol_rate, input int decimation, input string what);
      make_source(0, symbol_rate, seed);
      plan_rates(decimation);
      link_up(what);
      bring_up(what);
      clear_events(32'h0000_03F0, 32'h0, {what, ": after lock"});
    endtask

    // TESTS
    // A burst that must come back as one answer of seven bytes, the first seven performed.
    task ring_expect_answer(input burst_t entries, input logic [7:0] status, input string what);
      ring_received.delete();
      ring_reset_seen = 1'b0;
      ring_in_flight = 1'b1;
      ring_burst(entries);
      repeat (RING_WAIT) @(posedge pins.ring_clk);
      if (ring_received.size() != FRAME_BYTES)
        fail($sformatf("%s: %0d bytes came back", what, ring_received.size()));
      else if (ring_received[0] !== entries[0][7:0] || ring_received[1] !== entries[1][7:0] || ring_received[6] !== status)
        fail($sformatf("%s: answer %h %h .. %h", what, ring_received[0], ring_received[1], ring_received[6]));
      ring_in_flight = 1'b0;
    endtask

    // A burst that must pass unchanged, two ring cycles later.
    task ring_expect_passed(input burst_t entries, input string what);
      ring_received.delete();
      ring_reset_seen = 1'b0;
      ring_in_flight = 1'b1;
      ring_burst(entries);
      repeat (RING_WAIT) @(posedge pins.ring_clk);
      if (ring_received.size() != entries.size())
        fail($sformatf("%s: %0d of %0d bytes came back", what, ring_received.size(), entries.size()));
      else
        foreach (ring_received[n])
          if (ring_received[n] !== entries[n][7:0])
            fail($sformatf("%s: byte %0d changed from %h to %h", what, n, entries[n][7:0], ring_received[n]));
      ring_in_flight = 1'b0;
    endtask

    // Two frames for this node, the second sent a given number of idle cycles after the
    // first's last byte. The second is dropped while the node holds or answers the first,
    // then refused with 8'h02 and passed on with two cycles of delay while the handshake
    // finishes, and then performed; each outcome is checked in full, including what it
    // left in the register.
    task back_to_back(input int gap, inout int outcome);
      burst_t entries;
      logic [31:0] first_value = 32'h0000_0050 + 32'(gap);
      logic [31:0] second_value = 32'h0000_00A0 + 32'(gap);
      logic [7:0] second [FRAME_BYTES];
      int answers [$];
      int this_outcome;
      second = '{{4'h1, CMD_WRITE}, REG_CARRIER, 8'h00, 8'h00, 8'h00, second_value[7:0], 8'h00};
      entries = valid_bytes('{{4'h1, CMD_WRITE}, REG_CARRIER, 8'h00, 8'h00, 8'h00, first_value[7:0], 8'h00});
      repeat (gap)
        entries.push_back({1'b0, 8'(ring_rng.next())});
      foreach (second[n])
        entries.push_back({1'b1, second[n]});
      ring_multi = 1'b1;
      ring_received.delete();
      ring_received_cycle.delete();
      ring_reset_seen = 1'b0;
      ring_in_flight = 1'b1;
      ring_burst(entries);
      repeat (RING_WAIT) @(posedge pins.ring_clk);
      ring_in_flight = 1'b0;
      ring_multi = 1'b0;

      // split what came back into bursts
      foreach (ring_received[n])
        if (n == 0 || ring_received_cycle[n] != ring_received_cycle[n - 1] + 1)
          answers.push_back(n);
      if (answers.size() < 1 || answers.size() > 2 || ring_received.size() != FRAME_BYTES * answers.size()) begin
        fail($sformatf("frames %0d idle cycles apart: %0d bytes in %0d bursts came back", gap, ring_received.size(),
                       answers.size()));
        return;
      end
      if (ring_received[0] !== {4'h1, CMD_WRITE} || ring_received[5] !== first_value[7:0] || ring_received[6] !== RING_DONE)
        fail($sformatf("frames %0d idle cycles apart: first answer %h .. %h %h", gap, ring_received[0], ring_received[5],
                       ring_received[6]));
      if (answers.size() == 1) begin
        this_outcome = 0;
      end else if (ring_received[FRAME_BYTES + 6] === RING_NOT_ACCEPTED) begin
        this_outcome = 1;
        for (int n = 0; n < FRAME_BYTES - 1; n++)
          if (ring_received[FRAME_BYTES + n] !== second[n])
            fail($sformatf("frames %0d idle cycles apart: refused frame byte %0d changed", gap, n));
      end else if (ring_received[FRAME_BYTES + 6] === RING_DONE) begin
        this_outcome = 2;
      end else begin
        fail($sformatf("frames %0d idle cycles apart: second answer status %h", gap, ring_received[FRAME_BYTES + 6]));
        return;
      end
      if (this_outcome < outcome)
        fail($sformatf("frames %0d idle cycles apart: outcome %0d after %0d with a shorter gap", gap, this_outcome, outcome));
      outcome = this_outcome;
      shadow_carrier = (this_outcome == 2) ? second_value : first_value;
      reg_expect(REG_CARRIER, 32'hFFFF_FFFF, shadow_carrier, $sformatf("frames %0d idle cycles apart", gap));
      if (verbose)
        note($sformatf("frames %0d idle cycles apart: outcome %0d", gap, this_outcome));
    endtask

    task test_registers();
      logic [31:0] data;
      logic [31:0] echo;
      logic [7:0] status;
      logic [7:0] frame [FRAME_BYTES];
      logic [7:0] answer [FRAME_BYTES];
      burst_t entries;
      bit hung;
      bit aborted;
      int first_delay;
      int last_delay;

      make_source(0, 10.0e6, seed);
      plan_rates(1);
      link_up("registers");

      // unknown addresses return their data bytes as received, and do nothing
      ring_access(CMD_READ, 8'h3F, 32'h5A5A_1234, data, status, hung, aborted);
      if (hung || status !== RING_BAD_ADDRESS || data !== 32'h5A5A_1234)
        fail($sformatf("read of unknown address: status %h data %h", status, data));
      ring_access(CMD_WRITE, 8'hF0, 32'h1234_5678, data, status, hung, aborted);
      if (hung || status !== RING_BAD_ADDRESS)
        fail($sformatf("write to unknown address ended %h", status));
      for (int address = 8'h14; address < 8'h20; address += 5) begin
        ring_access(CMD_READ, 8'(address), 32'h0, data, status, hung, aborted);
        if (hung || status !== RING_BAD_ADDRESS)
          fail($sformatf("read of unknown address %h ended %h", address, status));
      end
      ring_access(CMD_READ, 8'h0F, 32'h0, data, status, hung, aborted);
      if (hung || status !== RING_BAD_ADDRESS)
        fail($sformatf("read of unknown address 0f ended %h", status));

      // other commands for this node pass unchanged and do nothing
      for (int command = 0; command < 16; command += 3) begin
        frame = '{{4'h1, 4'(command)}, REG_CIC, 8'h00, 8'h00, 8'h05, 8'h05, 8'h00};
        ring_frame(frame, answer, hung, aborted, first_delay, last_delay);
        if (hung || answer != frame || first_delay != 2)
          fail($sformatf("command %0d for this node: answer status %h after %0d cycles (hung %0b)", command,
                         answer[6], first_delay, hung));
      end
      reg_expect(REG_CIC, 32'hFFFF_FFFF, shadow_cic, "other commands wrote");

      // read-only registers ignore writes
      reg_write(REG_ID, 32'hFFFF_FFFF);
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after write");
      reg_write(REG_SAMPLES, 32'hFFFF_0000);
      reg_expect(REG_SAMPLES, 32'hFFFF_FFFF, 32'h0, "SAMPLES after write, run low");
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_write(REG_LANE_DELAY, 32'hFFFF_FFFF);
      reg_write(REG_OCCUPANCY2, 32'hFFFF_FFFF);
      reg_write(REG_OCCUPANCY, 32'hFFFF_FFFF);
      reg_expect(REG_STATUS, 32'h0000_FFFE, 32'h0, "STATUS after write");

      // frames for other nodes pass whatever their length; short ones for this node drop
      for (int n = 0; n < 4; n++)
        ring_passthrough(4'(2 + n * 4));
      entries = valid_bytes('{8'h22, REG_CIC, 8'h00, 8'h00, 8'h03, 8'h03, 8'h00, 8'h9C});
      ring_expect_passed(entries, "eight-byte burst for another node");
      entries = valid_bytes('{8'h32, REG_CIC, 8'h00});
      ring_expect_passed(entries, "three-byte burst for another node");
      entries = valid_bytes('{8'h12, REG_CIC, 8'h00, 8'h00, 8'h02, 8'h02});
      ring_expect_silence(entries, "six-byte burst");
      reg_expect(REG_CIC, 32'hFFFF_FFFF, shadow_cic, "six-byte burst wrote");
      entries = valid_bytes('{8'h12, REG_CIC, 8'h00, 8'h00, 8'h03, 8'h03, 8'h00, 8'h00});
      ring_expect_answer(entries, RING_DONE, "eight-byte burst");
      shadow_cic = 32'h0000_0303;
      reg_expect(REG_CIC, 32'hFFFF_FFFF, shadow_cic, "eight-byte burst");

      // a frame arriving while the node holds one for itself is dropped
      ring_received.delete();
      ring_in_flight = 1'b1;
      entries = valid_bytes('{{4'h1, CMD_WRITE}, REG_CARRIER, 8'h00, 8'h00, 8'h00, 8'h21, 8'h00});
      entries.push_back(9'h0);
      entries = {entries, valid_bytes('{{4'h2, CMD_WRITE}, REG_CARRIER, 8'h00, 8'h00, 8'h00, 8'h43, 8'h00})};
      ring_burst(entries);
      repeat (RING_WAIT) @(posedge pins.ring_clk);
      if (ring_received.size() != FRAME_BYTES || ring_received[0] !== {4'h1, CMD_WRITE} || ring_received[6] !== RING_DONE)
        fail($sformatf("two frames in flight: %0d bytes came back", ring_received.size()));
      ring_in_flight = 1'b0;
      shadow_carrier = 32'h21;
      reg_expect(REG_CARRIER, 32'hFFFF_FFFF, 32'h21, "first of two frames");

      // frames back to back, from overlapping the first answer to well after it
      begin
        int outcome = 0;
        for (int gap = 8; gap <= 20; gap++)
          back_to_back(gap, outcome);
        if (outcome != 2)
          fail("frames 20 idle cycles apart: the second was not performed");
      end

      // every read-write field, several random values
      for (int n = 0; n < 6; n++) begin
        shadow_cic = ring_rng.next();
        reg_check_write(REG_CIC, shadow_cic, MASK_CIC);
        shadow_timing = ring_rng.next();
        reg_check_write(REG_TIMING, shadow_timing, MASK_TIMING);
        shadow_carrier = ring_rng.next();
        reg_check_write(REG_CARRIER, shadow_carrier, MASK_CARRIER);
        shadow_taps0 = ring_rng.next();
        reg_check_write(REG_REF_TAPS0, shadow_taps0, MASK_TAPS0);
        shadow_taps1 = ring_rng.next();
        reg_check_write(REG_REF_TAPS1, shadow_taps1, MASK_TAPS1);
        shadow_control = ring_rng.next() & 32'hFFFF_FEFE;
        reg_check_write(REG_CONTROL, shadow_control, MASK_CONTROL);
        shadow_capture = ring_rng.next() & 32'hFFFC_FFFF;
        reg_check_write(REG_CAPTURE, shadow_capture, MASK_CAPTURE);
        shadow_measure = ring_rng.next() & 32'hFFFE_FFFF;
        reg_check_write(REG_MEASURE, shadow_measure, MASK_MEASURE);
        shadow_readout = ring_rng.next() & 32'hFFFE_FFFF;
        reg_check_write(REG_READOUT, shadow_readout, MASK_READOUT);
        reg_check_write(REG_COEF_ADDR, ring_rng.next(), MASK_COEF_ADR);
        reg_check_write(REG_STORE, ring_rng.next() & 32'hFFFE_FFFF, 32'h0);
      end
      shadow_control = 0;
      reg_check_write(REG_CONTROL, 0, MASK_CONTROL);

      // coefficient address wraps at 32, and COEF_DATA reads 0
      reg_check_write(REG_COEF_ADDR, 32'd30, MASK_COEF_ADR);
      for (int n = 0; n < 3; n++)
        reg_write(REG_COEF_DATA, 32'h0000_1111 * (n + 1));
      reg_expect(REG_COEF_ADDR, 32'hFFFF_FFFF, 32'd1, "coefficient address after wrap");
      reg_expect(REG_COEF_DATA, 32'hFFFF_FFFF, 32'h0, "COEF_DATA read");

      // events clear only with ones, and unlisted bits stay 0
      reg_write(REG_EVENTS, 32'hFFFF_FFFF);
      reg_expect(REG_EVENTS, ~EVENTS_LISTED, 32'h0, "EVENTS unlisted bits");
      audit_registers("registers");
      note($sformatf("longest access %0d ring cycles, answers left %0d to %0d cycles after the last byte",
                     ring_access_cycles, own_delay_min, own_delay_max));
      if (ring_access_cycles != 18)
        fail($sformatf("the longest answered access took %0d ring cycles, not 18", ring_access_cycles));
    endtask

    task test_workload();
      longint sums [SUM_COUNT];
      bit ok;
      bit sums_ok;
      solution_t fit;
      longint trigger_sample;
      logic [31:0] status;

      start_telemetry(10.0e6, 1, "workload");

      // every unit busy through the window
      store_start();
      measure_start(400);
      capture_arm(1000);
      measure_throughput(40.0);
      pulse_trigger(trigger_sample);
      measure_wait(80.0, "workload");
      read_sums(sums, sums_ok);
      store_read(ok, "workload");
      if (ok) begin
        check_decision_bytes("workload");
        ok = align_block(0, 1'b1, "workload");
      end
      if (ok) begin
        check_block_position("workload");
        check_block_samples(MODEL_LIMIT, "workload");
        if (sums_ok && check_sums_exact(sums, 400, "workload")) begin
          fit = host_solve(sums, "workload");
          if (magnitude(fit.offset_skew_ns) > 1.0)
            fail($sformatf("workload: offset skew %0.3f ns with none sent", fit.offset_skew_ns));
          if (fit.evm > EVM_LIMIT)
            fail($sformatf("workload: EVM %0.2f%%", 100.0 * fit.evm));
        end
      end
      wait_status((32'h1 << ST_CAPTURE_BUSY) | (32'h1 << ST_CAPTURE_DONE), 32'h1 << ST_CAPTURE_DONE, 100.0,
                  "workload: capture done", status);
      capture_read_check(1000, trigger_sample, "workload capture");
      audit_registers("workload");
    endtask

    // 802.15.4
    // Three payload symbols in four are sent as chips that tie two sequences for the best
    // score, which must go to the lower number (model, add_tie).
    // Chips alternate I and Q from c0 on I, so a despread symbol ends with the Q chip of
    // every sixteenth rail symbol. It is filed with the first rail symbol whose Q decision
    // follows its arrival, a fixed number of rail symbols after its last chip.
    task check_despread(input string what);
      int flags = 0;
      int errors = 0;
      int lag = -1;
      for (int k = 0; k < STORE_SYMBOLS && errors < 4; k++) begin
        int rail_symbol = k + block_offset;
        if (block.despread[k][4] === 1'b1) begin
          int ended = rail_symbol - ((rail_symbol + 1) % 16);
          int this_lag = rail_symbol - ended;
          flags++;
          if (lag < 0)
            lag = this_lag;
          if (this_lag != lag || lag > 2) begin
            fail($sformatf("%s: despread symbol filed %0d rail symbols after its last chip, earlier %0d", what,
                           this_lag, lag));
            errors++;
          end else if (block.despread[k][3:0] !== 4'(source.packet_symbols[ended / 16])) begin
            fail($sformatf("%s: despread symbol %h, sent %h (symbol %0d of the stream)", what, block.despread[k][3:0],
                           source.packet_symbols[ended / 16], ended / 16));
            errors++;
          end
        end else if (block.despread[k] !== 8'h0) begin
          fail($sformatf("%s: rail symbol %0d despread byte %h without a symbol", what, k, block.despread[k]));
          errors++;
        end else if (lag >= 0 && (rail_symbol - lag) % 16 == 15) begin
          fail($sformatf("%s: no despread symbol filed with rail symbol %0d", what, k));
          errors++;
        end
      end
      if (flags < STORE_SYMBOLS / 16 - 2)
        fail($sformatf("%s: only %0d despread symbols in a block of %0d rail symbols", what, flags, STORE_SYMBOLS));
      note($sformatf("%s: %0d despread symbols checked, filed %0d rail symbols after their last chip", what, flags, lag));
    endtask

    // A run of payload symbol k (1 to 7) mimics a preamble 4k chips off the symbol boundary.
    // Sync drops in a quiet gap that ends where such a payload begins, so the search meets
    // the payload before the next header. Sync must wait for that header's SFD, and the block
    // that follows checks the symbols of the next packet. Its payload begins the same way and
    // goes on with a run of six equal symbols and symbols that come within four chips of a
    // header off the boundary, so that the lookalike reaches the SFD test with five hits.
    task payload_after_gap(input int head [$], input int close [$], input string what);
      localparam real GAP_US = 40.0;
      logic [31:0] status;
      real rail_samples = source.period_ns() * source.sample_rate / 1.0e9;
      int payload;
      int header;
      // The gap starts within three random symbols after the cut, so after every sample made.
      payload = source.cut() + 3;
      for (int n = 0; n < 3; n++)
        source.add_symbol(source.rng.below(16));
      foreach (head[n])
        source.add_symbol(head[n]);
      header = payload + head.size();
      source.payload_head = {head, close};
      source.add_packet();
      source.payload_head.delete();
      source.noise_rms = 20.0;
      source.quiet_end = longint'(source.symbol_sample(16 * payload) - rail_samples / 2.0);
      source.quiet_first = source.quiet_end - longint'(GAP_US * source.sample_rate / 1.0e6);
      while (source.count < longint'(source.symbol_sample(16 * (header + 5))))
        #(8.0 * core_period);
      reg_read(REG_STATUS, status);
      if (status[ST_SYNCED])
        fail($sformatf("%s: despreader synced after a gap, before the SFD that follows payload %p", what, head));
      while (source.count < longint'(source.symbol_sample(16 * (header + 10))))
        #(8.0 * core_period);
      wait_status(32'h1 << ST_SYNCED, 32'h1 << ST_SYNCED, 20.0, {what, ": despreader sync after the SFD"}, status);
    endtask

    task zigbee_phase(input real phase, input int rotation, input bit first, input int head [$], input int close [$],
                      input string what);
      logic [31:0] status;
      longint sums [SUM_COUNT];
      bit ok;
      host_rotation = rotation;
      if (first) begin
        make_source(1, 1.0e6, seed);
        source.tie_symbols = 1'b1;
        source.set_phase(phase);
        lane_skew = (phase == 0.0) ? '{1, 5, 8, 0} : '{7, 0, 2, 8};
        plan_rates(5);
        link_up(what);
        configure(1'b1);
        wait_aligned(40.0, what);
        capture_check((phase == 0.0) ? 12'h1E1 : 12'h61E, 1'b1, {what, " capture"});
      end else begin
        set_control(1'b0);
        source.set_phase(phase);
        acquire();
        set_control(1'b1);
      end
      // The loop may lock at any quarter turn, so the rotation found is not known beforehand;
      // the chips must come out true after it, which the block checks.
      wait_status(32'h1 << ST_SYNCED, 32'h1 << ST_SYNCED, 800.0, {what, ": despreader sync"}, status);
      if (head.size() > 0)
        payload_after_gap(head, close, what);
      wait_locked(400.0, what);
      #(50.0 * source.period_ns());
      reg_read(REG_STATUS, status);
      note($sformatf("%s: rotation found %0d", what, status[5:4]));
      block_and_sums(200, 1'b0, MODEL_LIMIT_ZIGBEE, what, sums, ok);
      if (ok) begin
        check_despread(what);
        check_strobe_centre(what);
      end
    endtask

    // At the step of 0.5 the nominal spacing is two filter samples, and the loop must be
    // free to lengthen it as well as shorten it. The model fit of the block gives the
    // on-time strobes' offset from the pulse centre, which must stay within a quarter of a
    // filter input sample (1/32 of a rail symbol at D = 5).
    task check_strobe_centre(input string what);
      if (magnitude(model_shift) > 0.25)
        fail($sformatf("%s: on-time strobes %0.3f filter input samples off the pulse centre", what, model_shift));
    endtask

    task test_zigbee(input real first_phase, input real second_phase, input int second_rotation, input int head [$],
                     input int close [$]);
      int none [$];
      zigbee_phase(first_phase, 0, 1'b1, none, none, $sformatf("802.15.4 at %0.0f degrees", first_phase));
      zigbee_phase(second_phase, second_rotation, 1'b0, head, close,
                   $sformatf("802.15.4 at %0.0f degrees, host rotation %0d", second_phase, second_rotation));
    endtask

    // LOW RATE
    task test_lowrate();
      longint sums [SUM_COUNT];
      bit ok;
      solution_t fit;
      lane_skew = '{3, 7, 0, 8};
      start_telemetry(2.5e6, 4, "2.5 Msym/s");
      capture_check(12'h2AA, 1'b1, "2.5 Msym/s capture");
      block_and_sums(300, 1'b1, MODEL_LIMIT, "2.5 Msym/s", sums, ok);
      if (ok) begin
        fit = host_solve(sums, "2.5 Msym/s");
        if (fit.evm > EVM_LIMIT)
          fail($sformatf("2.5 Msym/s: EVM %0.2f%%", 100.0 * fit.evm));
      end
      weak_signal();
      slow_transmitter();
    endtask

    // WEAK SIGNAL
    // The transmitter moves to 5 Msym/s at 1/64 of the amplitude, 36 dB down. The CIC
    // decimates by 2 with a shift of 0, its full gain of 16, and a four-tap filter in taps 0
    // to 3 with a peak response of 3 brings the on-time samples back to about 6,000.
    task weak_signal();
      string what = "5 Msym/s at 36 dB down";
      bit ok;
      set_control(1'b0);
      source.symbol_rate = 5.0e6;
      source.amplitude = 125.0;
      plan_rates(2, 0, 4, 3.0);
      note($sformatf("%s: taps %0d %0d %0d %0d", what, coef[0], coef[1], coef[2], coef[3]));
      configure(1'b1);
      wait_locked(200.0, what);
      track(what);
      // Tracking at 5 Msym/s leaves eighths within 0.8% of the model and an offset below
      // 0.12% of the peak.
      eighth_limit = 0.015;
      offset_limit = 0.003;
      block_only(1'b1, MODEL_LIMIT, what, ok);
      eighth_limit = 0.09;
      offset_limit = 0.005;
    endtask

    // STEP 0.5 WITH A SLOW TRANSMITTER
    // At 5 Msym/s with the CIC bypassed the filter sees 8 samples a symbol, so the step is 0.5
    // and the nominal spacing is exactly 2.0 filter samples. A transmitter 500 ppm slow needs a
    // longer spacing for as long as it runs, which the loop must give it.
    task slow_transmitter();
      string what = "5 Msym/s, 500 ppm slow, step 0.5";
      bit ok;
      set_control(1'b0);
      source.symbol_rate = 5.0e6;
      source.amplitude = 8000.0;
      plan_rates(1);
      source.symbol_rate = 5.0e6 * (1.0 - 500.0e-6);
      configure(1'b1);
      wait_locked(200.0, what);
      track(what);
      block_only(1'b1, MODEL_LIMIT, what, ok);
    endtask

    // SYMBOL RATE ERROR
    // An extra or missing interpolant falls where the symbol instants cross a filter output
    // instant, once every 1 / (4 ppm) symbols at 4 samples a symbol. The filter's decimation
    // phase is unknown, so both candidate crossings, half that apart, get a stored block.
    task ppm_run(input real ppm);
      string what = $sformatf("%0.0f ppm", ppm);
      real period;
      real delay = (BANK_TAPS - 1) / 2.0;
      int crossings [2];
      bit ok;
      make_source(0, 10.0e6, seed + 7);
      source.rate_ppm = ppm;
      lane_skew = (ppm > 0) ? '{8, 4, 0, 6} : '{0, 6, 8, 3};
      plan_rates(1);
      link_up(what);
      bring_up(what);
      capture_check((ppm > 0) ? 12'h30F : 12'h4C3, 1'b1, {what, " capture"});
      period = 4.0 / (1.0 + ppm * 1.0e-6);
      for (int phase = 0; phase < 2; phase++) begin
        int j = int'(source.count / period) + 300;
        real position = (source.symbol_sample(j) + delay - phase) / 2.0;
        real frac = position - $floor(position);
        while (1) begin
          real next = (source.symbol_sample(j + 1) + delay - phase) / 2.0;
          real next_frac = next - $floor(next);
          if ((ppm > 0 && next_frac > frac) || (ppm < 0 && next_frac < frac))
            break;
          frac = next_frac;
          j++;
        end
        crossings[phase] = j + 1;
      end
      if (crossings[1] < crossings[0]) begin
        int swap = crossings[0];
        crossings[0] = crossings[1];
        crossings[1] = swap;
      end
      for (int n = 0; n < 2; n++) begin
        longint target = longint'(source.symbol_sample(crossings[n] - 240));
        while (source.count < target)
          #(8.0 * core_period);
        block_only(1'b1, MODEL_LIMIT, $sformatf("%s, block around symbol %0d", what, crossings[n]), ok);
        if (ok && (crossings[n] < block_offset + 20 || crossings[n] > block_offset + STORE_SYMBOLS - 20))
          fail($sformatf("%s: block %0d..%0d misses the crossing at symbol %0d", what, block_offset,
                         block_offset + STORE_SYMBOLS - 1, crossings[n]));
      end
    endtask

    task test_ppm();
      ppm_run(200.0);
      ppm_run(-200.0);
    endtask

    // CARRIER LOCK LOSS
    localparam int LOSS_WAIT_PAIRS = 512;   // host wait after MEASURE done before reading EVENTS[10]

    task lock_lost_expect(input bit expected, input string what);
      reg_expect(REG_EVENTS, 32'h1 << EV_CARRIER_LOST, 32'(expected) << EV_CARRIER_LOST, what);
    endtask

    function real pair_ns();
      return source.period_ns() / 2.0;
    endfunction

    // A carrier phase step of 30 degrees on live data takes the error average out of the lock
    // window before the tracking gains pull the loop back, while run and alignment stay up.
    // Steps of 20, 45 and 90 degrees kept the lock in this bench: a quarter turn is another
    // lock point, and the detector's mean output is small near 45 degrees. The bit reads 1
    // from the second core edge after the edge on which STATUS[2] fell, well before the
    // next access ends. EVENTS is read back to back from the step. A read is performed
    // between its start and its end, so the bit was set after the start of the last read of
    // 0 and by the end of the first read of 1, and that later bound must be within the
    // host's wait.
    // With bounded 1 the loss must be declared within the host's wait. Otherwise the step may
    // leave the lock held, which the specification allows, and the step is then repeated once
    // so that a loss follows for the checks after it, with its lag noted but not bounded.
    task carrier_step(input real step, input bit bounded, input string what);
      logic [31:0] status;
      logic [31:0] events;
      realtime stepped;
      realtime started;
      realtime clear_seen;
      real early;
      real late;
      reg_write(REG_EVENTS, 32'h1 << EV_CARRIER_LOST);
      reg_expect(REG_STATUS, 32'h7, 32'h7, {what, ": locked before the step"});
      lock_lost_expect(1'b0, {what, ": before the step"});
      source.set_phase(source.carrier * 180.0 / 3.14159265358979 + step);

      // declaration delay
      stepped = $realtime;
      clear_seen = stepped;
      events = '0;
      while (!events[EV_CARRIER_LOST] && $realtime < stepped + 2.0 * LOSS_WAIT_PAIRS * pair_ns()) begin
        started = $realtime;
        reg_read(REG_EVENTS, events);
        if (!events[EV_CARRIER_LOST])
          clear_seen = started;
      end
      if (!events[EV_CARRIER_LOST] && !bounded) begin
        reg_expect(REG_STATUS, 32'h7, 32'h7, {what, ": lock held with no loss declared"});
        note($sformatf("%s: no lock loss %0d pairs after the step, stepped again", what, 2 * LOSS_WAIT_PAIRS));
        source.set_phase(source.carrier * 180.0 / 3.14159265358979 + step);
        stepped = $realtime;
        clear_seen = stepped;
        while (!events[EV_CARRIER_LOST] && $realtime < stepped + 4.0 * LOSS_WAIT_PAIRS * pair_ns()) begin
          started = $realtime;
          reg_read(REG_EVENTS, events);
          if (!events[EV_CARRIER_LOST])
            clear_seen = started;
        end
      end
      if (!events[EV_CARRIER_LOST]) begin
        fail($sformatf("%s: no lock loss declared after the step", what));
        return;
      end
      early = (clear_seen - stepped) / pair_ns();
      late = ($realtime - stepped) / pair_ns();
      note($sformatf("%s: lock loss declared %0d to %0d pairs (%0.2f to %0.2f us) after the step",
                     what, int'($floor(early)), int'($ceil(late)), (clear_seen - stepped) / 1000.0,
                     ($realtime - stepped) / 1000.0));
      if (bounded && late > LOSS_WAIT_PAIRS)
        fail($sformatf("%s: lock loss declared up to %0d pairs after the step, more than the %0d pairs of the host's wait",
                       what, int'($ceil(late)), LOSS_WAIT_PAIRS));

      reg_read(REG_STATUS, status);
      if (status[ST_CARRIER_LOCKED] !== 1'b0 || status[ST_ALIGNED] !== 1'b1)
        fail($sformatf("%s: STATUS %h after the lock loss, expected aligned and not locked", what, status));
    endtask

    // A loss that the detector declares after MEASURE done is seen only if the host keeps
    // run at 1 for its wait. The step comes four fifths of the block's length after the
    // MEASURE write begins, and a read after it must still see the block busy.
    task late_loss_block(input int count, input real step, input string what);
      realtime started;
      realtime stepped;
      realtime done_seen;
      logic [31:0] at_done;
      logic [31:0] after_wait;
      reg_write(REG_EVENTS, 32'h1 << EV_CARRIER_LOST);
      reg_expect(REG_STATUS, 32'h7, 32'h7, {what, ": locked before the block"});
      started = $realtime;
      measure_start(count);
      if ($realtime < started + 0.8 * count * source.period_ns())
        #(started + 0.8 * count * source.period_ns() - $realtime);
      source.set_phase(source.carrier * 180.0 / 3.14159265358979 + step);
      stepped = $realtime;
      reg_expect(REG_STATUS, 32'h1 << ST_MEASURE_BUSY, 32'h1 << ST_MEASURE_BUSY, {what, ": block busy after the step"});
      measure_wait(count * source.period_ns() / 1000.0 + 20.0, what);
      done_seen = $realtime;
      reg_read(REG_EVENTS, at_done);
      if ($realtime < done_seen + LOSS_WAIT_PAIRS * pair_ns())
        #(done_seen + LOSS_WAIT_PAIRS * pair_ns() - $realtime);
      reg_expect(REG_CONTROL, 32'h1, 32'h1, {what, ": run after the wait"});
      reg_read(REG_EVENTS, after_wait);
      note($sformatf("%s: step %0.2f us after the MEASURE write began, done seen %0.2f us after the step, EVENTS[10] read %b at done and %b after %0d more pairs",
                     what, (stepped - started) / 1000.0, (done_seen - stepped) / 1000.0, at_done[EV_CARRIER_LOST],
                     after_wait[EV_CARRIER_LOST], LOSS_WAIT_PAIRS));
      if (at_done[EV_CARRIER_LOST] !== 1'b0)
        fail($sformatf("%s: EVENTS %h at MEASURE done, loss declared before done was seen", what, at_done));
      if (after_wait[EV_CARRIER_LOST] !== 1'b1)
        fail($sformatf("%s: EVENTS %h %0d pairs after MEASURE done, loss not declared", what, after_wait, LOSS_WAIT_PAIRS));
    endtask

    // Stopped first, so that no later loss can set the bit again.
    task lock_lost_clear(input string what);
      set_control(1'b0);
      reg_write(REG_EVENTS, 32'h0);
      lock_lost_expect(1'b1, {what, ": after a write of 0"});
      reg_write(REG_EVENTS, EVENTS_LISTED & ~(32'h1 << EV_CARRIER_LOST));
      lock_lost_expect(1'b1, {what, ": after clearing the other events"});
      shadow_carrier = {24'h0, 4'(carrier_ki_shift), 4'(carrier_kp_shift)};
      reg_check_write(REG_CARRIER, shadow_carrier | (32'h1 << EV_CARRIER_LOST), MASK_CARRIER);
      lock_lost_expect(1'b1, {what, ": after a write of bit 10 to CARRIER"});
      reg_write(REG_EVENTS, 32'h1 << EV_CARRIER_LOST);
      reg_expect(REG_EVENTS, EVENTS_LISTED, 32'h0, {what, ": after a write of 1"});
    endtask

    // A stop clears the carrier loop two cycles after run falls, when run is already low.
    task stop_while_locked(input string what);
      reg_write(REG_EVENTS, 32'h1 << EV_CARRIER_LOST);
      reg_expect(REG_STATUS, 32'h7, 32'h7, {what, ": locked before the stop"});
      set_control(1'b0);
      reg_expect(REG_STATUS, 32'h1 << ST_CARRIER_LOCKED, 32'h0, {what, ": lock after the stop"});
      lock_lost_expect(1'b0, {what, ": after the stop"});
    endtask

    // A core reset clears a set EVENTS[10].
    task lock_lost_reset(input string what);
      lock_lost_expect(1'b1, {what, ": before the core reset"});
      core_rst_level = 1'b0;
      #(200.0);
      @(posedge pins.core_clk);
      core_rst_level = 1'b1;
      repeat (10) @(posedge pins.ring_clk);
      reg_expect(REG_EVENTS, EVENTS_LISTED, 32'h0, {what, ": after the core reset"});
    endtask

    // CARRIER PHASE AND FREQUENCY
    task carrier_restart(input real phase, input real frequency, input int rotation, input string what);
      set_control(1'b0);
      source.set_phase(phase);
      source.freq_hz = frequency;
      host_rotation = rotation;
      acquire();
      set_control(1'b1);
      wait_locked(200.0, what);
      track(what);
    endtask

    task test_carrier();
      longint sums [SUM_COUNT];
      bit ok;
      int rotation;
      make_source(0, 10.0e6, seed + 3);
      source.set_phase(45.0);
      lane_skew = '{2, 8, 5, 0};
      plan_rates(1);
      link_up("45 degrees");
      bring_up("45 degrees");
      lock_lost_expect(1'b0, "45 degrees: after lock");
      capture_check(12'h0F0, 1'b1, "45 degrees capture");
      block_and_sums(400, 1'b1, MODEL_LIMIT, "45 degrees", sums, ok);
      carrier_step(30.0, 1'b1, "45 degrees, step to 75");
      lock_lost_clear("45 degrees, step to 75");

      carrier_restart(90.0, 0.0, 1, "90 degrees, host rotation 1");
      block_only(1'b1, MODEL_LIMIT, "90 degrees, host rotation 1", ok);

      stop_while_locked("90 degrees, host rotation 1");
      carrier_restart(100.0, 1000.0, 0, "1 kHz from 100 degrees");
      rotation = -1;
      for (int n = 0; n < 3; n++) begin
        string what = $sformatf("1 kHz, block %0d at %0.0f degrees", n, source.carrier * 180.0 / 3.14159265358979);
        block_only(1'b1, MODEL_LIMIT, what, ok);
        if (ok && rotation >= 0 && block_rotation != rotation)
          fail($sformatf("%s: lock rotation moved from %0d to %0d", what, rotation, block_rotation));
        rotation = block_rotation;
        #(40000);
        // the next store start, and every ring access, an odd number of core cycles later
        slip_ring_clock();
      end
      late_loss_block(50, 30.0, "1 kHz, step late in a block");

      carrier_restart(20.0, 20000.0, 0, "20 kHz");
      block_only(1'b1, MODEL_LIMIT, "20 kHz", ok);
      carrier_step(30.0, 1'b0, "20 kHz, 30 degree step");
      lock_lost_reset("20 kHz, 30 degree step");
    endtask

    // CARRIER ACQUISITION
    // One telemetry signal at 10 Msym/s with a carrier offset, acquired with CARRIER 4, 2 unless
    // the plusargs give other shifts. A try is timed from the start of the CONTROL write that
    // sets run to the end of the first STATUS read with aligned, timing lock and carrier lock.
    // A try that runs out of time is followed by a clear and one more try, as the host would do.
    // The run is a measurement, so a try without lock is reported and is not a failure.
    real acquisition_offset_khz = 300.0;
    real acquisition_noise = 0.0;           // rms LSB on each rail
    real acquisition_time_us = 3000.0;      // per try

    task acquisition_try(output bit locked, output real lock_us, output logic [31:0] seen);
      logic [31:0] status;
      logic [31:0] mask = (32'h1 << ST_ALIGNED) | (32'h1 << ST_TIMING_LOCKED) | (32'h1 << ST_CARRIER_LOCKED);
      realtime started;
      set_control(1'b0);
      started = $realtime;
      set_control(1'b1);
      seen = '0;
      do begin
        reg_read(REG_STATUS, status);
        seen |= status;
        locked = ((status & mask) == mask);
      end while (!locked && $realtime < started + acquisition_time_us * 1000.0);
      lock_us = ($realtime - started) / 1000.0;
    endtask

    function string lock_seen(logic [31:0] seen);
      return $sformatf("timing lock %0s, carrier lock %0s", seen[ST_TIMING_LOCKED] ? "seen" : "never seen",
                       seen[ST_CARRIER_LOCKED] ? "seen" : "never seen");
    endfunction

    task test_acquisition();
      string what;
      string outcome;
      bit locked;
      real lock_us;
      logic [31:0] seen;
      longint sums [SUM_COUNT];
      bit ok;
      solution_t fit;
      void'($value$plusargs("offset_khz=%f", acquisition_offset_khz));
      void'($value$plusargs("noise=%f", acquisition_noise));
      void'($value$plusargs("lock_us=%f", acquisition_time_us));
      if (!$test$plusargs("carrier_kp="))
        carrier_kp_shift = 4;
      if (!$test$plusargs("carrier_ki="))
        carrier_ki_shift = 2;
      what = $sformatf("offset %0.1f kHz, noise %0.1f LSB, seed %0d", acquisition_offset_khz, acquisition_noise, seed);
      make_source(0, 10.0e6, seed);
      source.freq_hz = acquisition_offset_khz * 1000.0;
      source.noise_rms = acquisition_noise;
      plan_rates(1);
      link_up(what);
      configure(1'b0);
      wait_aligned(40.0, what);

      // first try, then one more after a clear
      acquisition_try(locked, lock_us, seen);
      if (locked) begin
        outcome = $sformatf("lock after %0.1f us", lock_us);
      end else begin
        outcome = $sformatf("no lock within %0.1f us (%s)", acquisition_time_us, lock_seen(seen));
        acquisition_try(locked, lock_us, seen);
        if (locked)
          outcome = $sformatf("%s, lock %0.1f us after a clear and a new start", outcome, lock_us);
        else
          outcome = $sformatf("%s, none in %0.1f us after a clear and a new start (%s)", outcome, acquisition_time_us,
                              lock_seen(seen));
      end
      $display("ACQUISITION %s, CARRIER %0d, %0d: %s", what, carrier_kp_shift, carrier_ki_shift, outcome);
      if (!locked)
        return;

      // tracking gains and one solved block
      track(what);
      block_and_sums(400, 1'b1, 0.0, what, sums, ok);
      if (ok) begin
        fit = host_solve(sums, what);
        $display("ACQUISITION EVM %0.2f%% over 400 symbols after lock, CARRIER %0d, %0d", 100.0 * fit.evm,
                 track_kp_shift, track_ki_shift);
      end
    endtask

    // OFFSET SKEW
    // Q is sent 5 ns late with gain and quadrature errors. From the sums of 8,000 symbols
    // the host solve must return the skew within 0.5 ns, the gain imbalance within 0.1 dB
    // and the quadrature skew within 0.5 degrees.
    task test_skew();
      longint sums [SUM_COUNT];
      bit ok;
      solution_t fit;
      real imbalance;
      make_source(0, 10.0e6, seed + 5);
      source.q_delay_ns = 5.0;
      source.gain_i = 1.03;
      source.gain_q = 0.97;
      source.quadrature_deg = 1.0;
      imbalance = 20.0 * $log10(source.gain_q / source.gain_i);
      lane_skew = '{8, 1, 6, 0};
      plan_rates(1);
      link_up("skew");
      bring_up("skew");
      capture_check(12'h555, 1'b1, "skew capture");
      block_and_sums(480, 1'b1, MODEL_LIMIT, "skew", sums, ok);
      if (!ok)
        return;

      // the host takes the lock's quarter turns out with CONTROL, as it would from its frame
      // sync; an odd change also flips the timing labels, and the decisions must then be true
      if (quarter_turns(block_rotation) < 0) begin
        fail($sformatf("skew: lock with decision mapping %0d, not a rotation", block_rotation));
        return;
      end
      if (quarter_turns(block_rotation) != 0) begin
        host_rotation = (host_rotation + quarter_turns(block_rotation)) % 4;
        set_control(1'b1);
        wait_locked(100.0, "skew, rotation set by the host");
        block_only(1'b0, MODEL_LIMIT, "skew, rotation set by the host", ok);
        if (!ok)
          return;
      end
      measure_start(8000);
      measure_wait(900.0, "skew, 8000 symbols");
      read_sums(sums, ok);
      if (!ok)
        return;
      if (sums[0] != 16000)
        fail($sformatf("skew: sums count %0d pairs for 8000 symbols", sums[0]));
      fit = host_solve(sums, "skew, 8000 symbols");
      if (magnitude(fit.offset_skew_ns - source.q_delay_ns) > 0.5)
        fail($sformatf("skew: solved offset skew %0.3f ns, sent %0.3f ns", fit.offset_skew_ns, source.q_delay_ns));
      if (magnitude(fit.gain_imbalance_db - imbalance) > 0.1)
        fail($sformatf("skew: solved gain imbalance %0.3f dB, sent %0.3f dB", fit.gain_imbalance_db, imbalance));
      if (magnitude(fit.quadrature_rad * 180.0 / 3.14159265358979 - source.quadrature_deg) > 0.5)
        fail($sformatf("skew: solved quadrature skew %0.3f deg, sent %0.3f deg",
                       fit.quadrature_rad * 180.0 / 3.14159265358979, source.quadrature_deg));
    endtask

    // DESKEW
    // 8 words of skew at the pins and full wander. Each buffer's occupancy records must
    // leave 2 entries spare at each end. Then the search is restarted at every offset of a
    // multiframe inside a long alignment sequence, and must find the same delays.
    task read_occupancy(output int low [4], output int high [4]);
      logic [31:0] first;
      logic [31:0] second;
      reg_read(REG_OCCUPANCY, first);
      reg_read(REG_OCCUPANCY2, second);
      low = '{int'(first[4:0]), int'(first[20:16]), int'(second[4:0]), int'(second[20:16])};
      high = '{int'(first[12:8]), int'(first[28:24]), int'(second[12:8]), int'(second[28:24])};
      if ((first & 32'hE0E0_E0E0) != 0 || (second & 32'hE0E0_E0E0) != 0)
        fail($sformatf("OCCUPANCY %h %h has unlisted bits", first, second));
    endtask

    // With full wander the records must also spread by at least min_spread.
    task check_occupancy(input string what, input int min_spread = 0);
      int low [4];
      int high [4];
      read_occupancy(low, high);
      for (int k = 0; k < 4; k++) begin
        note($sformatf("%s: lane %0d occupancy %0d to %0d", what, k, low[k], high[k]));
        if (low[k] < 2 || high[k] > 14)
          fail($sformatf("%s: lane %0d occupancy %0d to %0d leaves less than 2 spare", what, k, low[k], high[k]));
        if (low[k] > 9 || high[k] < 7 || high[k] - low[k] < min_spread)
          fail($sformatf("%s: lane %0d occupancy records %0d to %0d around a start at 8", what, k, low[k], high[k]));
      end
    endtask

    task read_delays(output logic [15:0] delays);
      logic [31:0] data;
      reg_read(REG_LANE_DELAY, data);
      delays = data[15:0];
      if (data[31:16] != 0)
        fail($sformatf("LANE_DELAY %h has unlisted bits", data));
    endtask

    task test_deskew();
      logic [15:0] delays;
      logic [15:0] again;
      logic [31:0] status;
      lane_skew = '{0, 8, 3, 5};
      wander_span = 50.0;
      start_telemetry(10.0e6, 1, "deskew");
      check_occupancy("since the start");
      reg_write(REG_OCCUPANCY, 32'h0);
      #(60000);
      check_occupancy("over two wander periods", 3);

      // The wander stops and every lane is slowed for two words, then the records restart.
      // Each maximum must drop by the two words, and each side sees the other's pointer up
      // to 3 words late, so at most 4 words of spread remain.
      begin
        int low [4];
        int high [4];
        int old_low [4];
        int old_high [4];
        read_occupancy(old_low, old_high);
        wander_span = 0.0;
        for (int k = 0; k < 4; k++)
          lane_drift[k] = -0.008;
        #(6250.0);
        for (int k = 0; k < 4; k++)
          lane_drift[k] = 0.0;
        reg_write(REG_OCCUPANCY, 32'h0);
        #(3000.0);
        read_occupancy(low, high);
        for (int k = 0; k < 4; k++)
          if (high[k] - low[k] > 4 || high[k] > old_high[k] - 2 || low[k] > high[k])
            fail($sformatf("lane %0d occupancy records %0d to %0d after a restart two words lower, %0d to %0d before",
                           k, low[k], high[k], old_low[k], old_high[k]));
        for (int k = 0; k < 4; k++)
          lane_drift[k] = 0.008;
        #(6250.0);
        for (int k = 0; k < 4; k++)
          lane_drift[k] = 0.0;
        wander_span = 50.0;
      end
      read_delays(delays);
      for (int k = 0; k < 4; k++) begin
        int value = delays[4 * k +: 4];
        note($sformatf("lane %0d: %0d words of skew at the pins, delay %0d", k, lane_skew[k], value));
        if (value > 12)
          fail($sformatf("lane %0d delay %0d", k, value));
        for (int j = 0; j < 4; j++) begin
          int spread = (value + lane_skew[k]) - (int'(delays[4 * j +: 4]) + lane_skew[j]);
          if (spread < -2 || spread > 2)
            fail($sformatf("lanes %0d and %0d: delays %0d and %0d for pin skews %0d and %0d", k, j, value,
                           delays[4 * j +: 4], lane_skew[k], lane_skew[j]));
        end
      end
      capture_check(300, 1'b1, "deskew capture");

      tx.multiframes = 6;
      for (int offset = 0; offset < MULTIFRAME; offset++) begin
        string what = $sformatf("search restarted, offset %0d", offset);
        @(posedge pins.ring_clk);
        fork
          begin
            repeat (offset) @(posedge pins.lane_clk[0]);
            tx.request_alignment();
          end
          begin
            repeat (8) @(posedge pins.ring_clk);
            set_control(1'b1, 1'b1);
          end
        join
        #(6 * MULTIFRAME * 25.0);
        wait_aligned(10.0, what);
        read_delays(again);
        if (again !== delays)
          fail($sformatf("%s: delays %h, first alignment %h", what, again, delays));
        clear_events(32'h0000_03F1, 32'h1, what);
        if (offset % 11 == 5)
          capture_check(0, 1'b0, what);
      end
      tx.multiframes = 4;
      check_occupancy("after the restarts");
    endtask


    // RESETS
    // Each reset alone in mid-traffic, with an access in the first cycles after it ends.
    task wait_lane_edges(input int lane, input int count);
      longint start = lane_edges[lane];
      while (lane_edges[lane] < start + count)
        @(posedge pins.lane_clk[lane]);
    endtask

    // A lane reset also clears the data path, which ends a running measurement without done.
    // The carrier lock it ends is not a lock loss, so EVENTS[10] stays clear.
    // The lane sends markers on the three edges after its reset pin rises, the last of
    // them in the first lane cycle after the reset ends, and they must be dropped.
    task lane_reset(input int lane);
      string what = $sformatf("lane %0d reset", lane);
      logic [31:0] status;
      logic [31:0] first;
      logic [31:0] second;
      measure_start(20000);
      #(real'(ring_rng.below(25)));
      lane_rst_level[lane] = 1'b0;
      reg_read(REG_STATUS, status);
      if (status[16 + lane] !== 1'b1 || status[19:16] != (4'h1 << lane))
        fail($sformatf("%s: STATUS %h does not show the lane in reset", what, status));
      if (status[ST_ALIGNED] !== 1'b0)
        fail($sformatf("%s: STATUS %h still aligned", what, status));
      reg_read(REG_SAMPLES, first);
      reg_read(REG_SAMPLES, second);
      if (second != first)
        fail($sformatf("%s: SAMPLES moved from %0d to %0d while the lane was in reset", what, first, second));
      @(posedge pins.lane_clk[lane]);
      #0.1;
      lane_rst_level[lane] = 1'b1;
      lane_markers[lane] = 3;
      lane_phase[lane] = 0.0;
      wait_lane_edges(lane, 4);
      tx.request_alignment();
      wait_aligned(20.0, what);
      reg_read(REG_STATUS, status);
      if (status[19:16] != 4'h0 || status[ST_MEASURE_BUSY] !== 1'b0 || status[ST_MEASURE_DONE] !== 1'b0)
        fail($sformatf("%s: STATUS %h after release", what, status));
      clear_events(EVENTS_LISTED, 32'h1, what);
      reg_read(REG_SAMPLES, first);
      if (first == second)
        fail($sformatf("%s: SAMPLES did not move after alignment", what));
    endtask

    // A lane reset pulse of 3 ns between two rising core edges cannot be seen by the
    // core, but resets the lane's write side at once: the lane reports a fault, alignment
    // drops with realign needed, and after the host's recovery samples flow again.
    task lane_glitch(input int lane);
      string what = $sformatf("lane %0d reset pulse of 3 ns", lane);
      logic [31:0] events;
      logic [31:0] status;
      logic [31:0] first;
      logic [31:0] second;
      reg_write(REG_EVENTS, EVENTS_LISTED);
      reg_expect(REG_STATUS, 32'h000F_0001, 32'h0000_0001, {what, ": aligned before"});
      @(posedge pins.core_clk);
      lane_glitch_ns[lane] = 3.0;
      #(2000.0);
      reg_read(REG_EVENTS, events);
      if (events[4 + lane] !== 1'b1 || events[EV_REALIGN] !== 1'b1 || (events & 32'h0000_00F0) != (32'h10 << lane))
        fail($sformatf("%s: EVENTS %h, expected the lane's fault and realign needed", what, events));
      reg_read(REG_STATUS, status);
      if (status[ST_ALIGNED] !== 1'b0 || status[19:16] != 4'h0)
        fail($sformatf("%s: STATUS %h, expected alignment dropped and no lane in reset", what, status));
      host_recover(what);
      wait_aligned(20.0, what);
      reg_write(REG_EVENTS, EVENTS_LISTED);
      reg_read(REG_SAMPLES, first);
      reg_read(REG_SAMPLES, second);
      if (second == first)
        fail($sformatf("%s: SAMPLES did not move after recovery", what));
      clear_events(32'h0000_03F1, 32'h0, {what, ": after recovery"});
    endtask

    // Starts a frame so that its byte 0 is sampled at the given rising ring edge after
    // the call, which is made just after a rising edge. Bytes are driven on falling edges.
    task frame_at_edge(input int edge_number, input logic [7:0] frame [FRAME_BYTES],
                       output logic [7:0] answer [FRAME_BYTES], output bit hung, output bit aborted);
      int first_delay;
      int last_delay;
      repeat (edge_number - 1) @(posedge pins.ring_clk);
      #1.0;
      ring_frame(frame, answer, hung, aborted, first_delay, last_delay);
    endtask

    task ring_reset_alone();
      string what = "ring reset";
      logic [31:0] data;
      logic [31:0] echo;
      logic [7:0] status;
      logic [7:0] frame [FRAME_BYTES];
      logic [7:0] answer [FRAME_BYTES];
      bit hung;
      bit aborted;
      logic [31:0] samples;
      burst_t entries;
      shadow_taps1 = 32'h0000_1357;
      reg_check_write(REG_REF_TAPS1, shadow_taps1, MASK_TAPS1);
      reg_read(REG_SAMPLES, samples);

      // a write cut by the ring reset while it waits for its answer
      fork
        ring_access(CMD_WRITE, REG_REF_TAPS1, 32'h0000_2468, echo, status, hung, aborted);
        begin
          #(9 * 8 * core_period);
          ring_rst_level = 1'b0;
        end
      join
      if (!aborted)
        fail($sformatf("%s: the cut access ended with status %h", what, status));
      #(3 * 8 * core_period);
      @(posedge pins.ring_clk);
      #10.0;
      ring_rst_level = 1'b1;

      // bytes at the first three edges after the release are ignored, so this frame drops
      entries = valid_bytes('{{4'h1, CMD_WRITE}, REG_REF_TAPS0, 8'h11, 8'h22, 8'h33, 8'h44, 8'h00});
      ring_expect_silence(entries, {what, ": frame from the first edge after release"});
      reg_read(REG_REF_TAPS1, data);
      if (data !== 32'h0000_1357 && data !== 32'h0000_2468)
        fail($sformatf("%s: REF_TAPS1 %h after a cut write", what, data));
      shadow_taps1 = data;
      audit_registers(what);
      reg_read(REG_SAMPLES, data);
      if (data == samples)
        fail($sformatf("%s: SAMPLES stopped", what));
      reg_expect(REG_STATUS, 32'h1 << ST_ALIGNED, 32'h1 << ST_ALIGNED, {what, ": alignment kept"});

      // a second ring reset alone: the first frame with byte 0 at edge 4 is served
      ring_rst_level = 1'b0;
      #(4 * 8 * core_period);
      @(posedge pins.ring_clk);
      #10.0;
      ring_rst_level = 1'b1;
      frame = '{{4'h1, CMD_READ}, REG_REF_TAPS1, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
      frame_at_edge(4, frame, answer, hung, aborted);
      if (hung || aborted || answer[6] !== RING_DONE || {answer[2], answer[3], answer[4], answer[5]} !== shadow_taps1)
        fail($sformatf("%s: frame with byte 0 at edge 4 ended %h, data %h (hung %0b)", what, answer[6],
                       {answer[2], answer[3], answer[4], answer[5]}, hung));
    endtask

    // A core reset in the middle of a record and of a ring access. Accesses end "not
    // accepted" while it lasts, and frames for other nodes pass. The release comes release_ns
    // after a rising ring edge, and the access after it is judged by the ring edge R that
    // first samples core ready, which rises at the 34th core_clk edge after core_rst_n.
    // Frames before edge R + 4 end "not accepted", one at R + 4 is performed only when no
    // access was waiting through the reset, and every one from R + 5 on is performed with
    // reset values.
    task core_reset_alone(input int first_edge, input real release_ns, input bit waiting);
      string what = $sformatf("core reset, %0s, release %0.0f ns after a ring edge, first access at ring edge %0d",
                              waiting ? "access waiting" : "no access waiting", release_ns, first_edge);
      int ring_edges;
      int ready_edge;
      logic [7:0] expected;
      logic [31:0] data;
      logic [7:0] status;
      logic [7:0] frame [FRAME_BYTES];
      logic [7:0] answer [FRAME_BYTES];
      bit hung;
      bit aborted;
      bit ok;
      longint sums [SUM_COUNT];
      ready_mode = 2;
      records_requested++;
      reg_write(REG_READOUT, {15'h0, 1'b1, 14'h0, 2'(RECORD_CAPTURE)});
      #(2000.0);
      if (waiting) begin
        fork
          ring_access(CMD_READ, REG_CIC, 32'h0, data, status, hung, aborted);
          begin
            #(7 * 8 * core_period + 2.0);
            core_rst_level = 1'b0;
          end
        join
        if (hung || aborted || status !== RING_NOT_ACCEPTED)
          fail($sformatf("%s: access meeting the reset ended %h (hung %0b)", what, status, hung));
      end else begin
        core_rst_level = 1'b0;
      end
      begin
        int first_delay;
        int last_delay;
        frame = '{{4'h1, CMD_WRITE}, REG_CIC, 8'h00, 8'h00, 8'h01, 8'h01, 8'h00};
        ring_frame(frame, answer, hung, aborted, first_delay, last_delay);
        if (hung || aborted || answer[6] !== RING_NOT_ACCEPTED || first_delay != 2 || answer[0:5] != frame[0:5])
          fail($sformatf("%s: access during the reset ended %h after %0d cycles (hung %0b)", what, answer[6],
                         first_delay, hung));
      end
      ring_passthrough(4'h7);
      ready_mode = 0;

      @(posedge pins.ring_clk);
      #(release_ns);
      core_rst_level = 1'b1;
      ring_edges = 0;
      ready_edge = 0;
      fork
        forever begin
          @(posedge pins.ring_clk);
          ring_edges++;
        end
        begin
          @(posedge pins.core_rst_n);
          repeat (READY_EDGES) @(posedge pins.core_clk);
          @(posedge pins.ring_clk);
          #0.1;
          ready_edge = ring_edges;
        end
      join_none
      frame = '{{4'h1, CMD_READ}, REG_TIMING, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
      frame_at_edge(first_edge, frame, answer, hung, aborted);
      disable fork;
      expected = (first_edge > ready_edge + 4 || (first_edge == ready_edge + 4 && !waiting)) ? RING_DONE
                                                                                           : RING_NOT_ACCEPTED;
      if (ready_edge < 1 || hung || aborted || answer[6] !== expected)
        fail($sformatf("%s: ended %h, expected %h with core ready first sampled at ring edge %0d (hung %0b)", what,
                       answer[6], expected, ready_edge, hung));
      else if (expected == RING_DONE && {answer[2], answer[3], answer[4], answer[5]} !== 32'h00A4_4000)
        fail($sformatf("%s: read TIMING %h", what, {answer[2], answer[3], answer[4], answer[5]}));
      if (verbose)
        note($sformatf("%s: ended %h, core ready first sampled at ring edge %0d", what, answer[6], ready_edge));
      check_reset_values(what);
      read_sums(sums, ok);
      if (ok)
        for (int n = 0; n < SUM_COUNT; n++)
          if (sums[n] != 0)
            fail($sformatf("%s: sum %0d is %0d before any measurement", what, n, sums[n]));
      alignment_after_core_release();
    endtask

    // A read that the core has performed and whose acknowledge the node's synchronizer has
    // taken, cut by a core reset of one core period before the node takes the answer. It
    // ends done with the register's value or "not accepted" with the bytes as sent, and the
    // register reads its reset value afterwards. Byte 6 is sampled at ring edge 7 after the
    // start, the core performs about 41 ns after edge 8, edge 9 takes ack into the node's
    // synchronizer, and the reset falls 23 ns after edge 9.
    task performed_read_meets_reset();
      string what = "ring read performed before a short core reset";
      logic [31:0] data;
      logic [7:0] status;
      bit hung;
      bit aborted;
      reg_write(REG_REF_TAPS1, 32'h0000_5A3C);
      @(posedge pins.ring_clk);
      #1.0;
      fork
        ring_access(CMD_READ, REG_REF_TAPS1, 32'h0, data, status, hung, aborted);
        begin
          #(915.0);
          core_rst_level = 1'b0;
          @(negedge pins.core_clk);
          #2.0;
          core_rst_level = 1'b1;
          repeat (10) @(posedge pins.ring_clk);
        end
      join
      if (hung || aborted)
        fail($sformatf("%s: hung %0b, cut %0b", what, hung, aborted));
      else if (!(status === RING_DONE && data === 32'h0000_5A3C) && !(status === RING_NOT_ACCEPTED && data === 32'h0))
        fail($sformatf("%s: ended %h with data %h", what, status, data));
      if (verbose)
        note($sformatf("%s: ended %h", what, status));
      clear_shadow();
      reg_expect(REG_REF_TAPS1, 32'hFFFF_FFFF, 32'h0, {what, ": after the reset"});
    endtask

    // Test mode alone for a while, with the lane resets held, then functional again.
    task test_mode_pass();
      wait_aligned(20.0, "before test mode");
      core_rst_level = 1'b0;
      #(200.0);
      test_mode_level = 1'b1;
      lane_rst_level = 4'h0;
      #(1000.0);
      lane_rst_level = 4'hF;
      test_mode_level = 1'b0;
      #(200.0);
      @(posedge pins.core_clk);
      core_rst_level = 1'b1;
      repeat (10) @(posedge pins.ring_clk);
      check_reset_values("after test mode");
      alignment_after_core_release();
    endtask

    task test_resets();
      longint sums [SUM_COUNT];
      bit ok;
      lane_skew = '{0, 2, 1, 3};
      wander_span = 50.0;
      start_telemetry(10.0e6, 1, "resets");
      reg_expect(REG_STATUS, 32'h7, 32'h7, "locked before lane 0 reset");
      for (int lane = 0; lane < 4; lane++)
        lane_reset(lane);
      for (int lane = 0; lane < 4; lane++)
        lane_glitch(lane);
      capture_check(100, 1'b1, "after lane resets");
      ring_reset_alone();
      core_reset_alone(1, 10.0, 1'b1);
      performed_read_meets_reset();
      core_reset_alone(9, 10.0, 1'b1);
      core_reset_alone(9, 10.0, 1'b0);
      core_reset_alone(11, 80.0, 1'b1);
      test_mode_pass();
      configure(1'b1);
      wait_aligned(40.0, "after core resets");
      wait_locked(200.0, "after core resets");
      block_and_sums(300, 1'b1, MODEL_LIMIT, "after core resets", sums, ok);
      capture_check(2047, 1'b0, "after core resets");
    endtask

    // A buffer forced full and then empty by a lasting 1% frequency offset on one lane,
    // which must be the latest lane by 8 words so that the skew stays within 8 words. Each
    // time the lane faults, alignment drops with realign needed, and after the host's
    // recovery the capture equals the sent samples.
    task lane_overflow(input int lane);
      logic [31:0] events;
      for (int direction = 0; direction < 2; direction++) begin
        string what = $sformatf("lane %0d %s", lane, direction ? "empty" : "full");
        realtime limit = $realtime + 80000.0;
        lane_drift[lane] = direction ? -0.0099 : 0.0099;
        events = 0;
        while (!events[4 + lane] && $realtime < limit)
          reg_read(REG_EVENTS, events);
        lane_drift[lane] = 0.0;
        if (!events[4 + lane]) begin
          fail($sformatf("%s: no lane fault after 80 us (EVENTS %h)", what, events));
          continue;
        end
        if (events[EV_REALIGN] !== 1'b1 || (events & 32'h0000_00F0) != (32'h10 << lane))
          fail($sformatf("%s: EVENTS %h", what, events));
        reg_expect(REG_STATUS, 32'h1 << ST_ALIGNED, 32'h0, {what, ": alignment dropped"});
        host_recover(what);
        wait_aligned(30.0, what);
        reg_write(REG_EVENTS, EVENTS_LISTED);
        capture_check(500, 1'b0, {what, ": after recovery"});
      end
    endtask

    // UNITS RESTARTED DURING THEIR RECORDS
    // A capture armed together with a soft trigger puts at word 0 the sample presented in
    // the arm cycle, or the next one, whatever P is. Its place is compared in core cycles:
    // twice the record's first source sample less the core cycle of the write's first ring
    // byte, which is fixed while the lanes run at exactly two core cycles a word.
    task capture_soft_arm(input int pretrigger, output longint write_cycle);
      shadow_capture = 32'(pretrigger);
      reg_write(REG_CAPTURE, {14'h0, 1'b1, 1'b1, 5'h0, 11'(pretrigger)});
      write_cycle = frame_start_cycle;
    endtask

    // The record is requested with result_ready high about one cycle in spacing, and its unit
    // is started again once words_in payload words have moved (a soft-triggered arm with P 0
    // for the capture). The unit must be done again before payload word done_by has moved,
    // so that the rest of the record would carry its new contents. Every payload word first
    // presented after the write's answer, up to result_last, must be 0. Returns the payload
    // words that moved before the start was written and the core cycle of its write.
    task restarted_record(input int record, input int words_in, input int spacing, input int done_by,
                          input string what, output int words_before, output longint write_cycle);
      int received = records_received;
      int words_after;
      int checked = 0;
      longint answer_cycle;
      int length = (record == RECORD_CAPTURE) ? CAPTURE_WORDS
                 : (record == RECORD_SYMBOLS) ? 2 * STORE_SYMBOLS : STORE_SYMBOLS / 2;
      int mode = ready_mode;
      logic [31:0] status;
      ready_spacing = spacing;
      ready_mode = 3;
      records_requested++;
      shadow_readout = 32'(record);
      reg_write(REG_READOUT, {15'h0, 1'b1, 14'h0, 2'(record)});
      while (record_words.size() < words_in + 1 && records_received == received)
        #(core_period);
      words_before = record_words.size() - 1;
      if (record == RECORD_CAPTURE) begin
        capture_soft_arm(0, write_cycle);
        answer_cycle = core_cycle;
        words_after = record_words.size() - 1;
        wait_capture_done(80.0, what);
      end else begin
        store_start();
        answer_cycle = core_cycle;
        write_cycle = frame_start_cycle;
        words_after = record_words.size() - 1;
        wait_status((32'h1 << ST_STORE_BUSY) | (32'h1 << ST_STORE_DONE), 32'h1 << ST_STORE_DONE,
                    STORE_SYMBOLS * source.period_ns() / 1000.0 + 30.0, {what, ": store done"}, status);
      end
      if (records_received != received || record_words.size() > done_by)
        fail($sformatf("%s: the restarted unit was done only after %0d words", what, record_words.size() - 1));
      ready_mode = 0;
      while (records_received == received)
        #(8.0 * core_period);
      ready_mode = mode;
      if (!check_header(record, length))
        return;
      for (int n = words_before; n < length; n++) begin
        if (last_record_cycles[n + 1] <= answer_cycle)
          continue;
        checked++;
        if (last_record[n + 1] !== 32'h0) begin
          fail($sformatf("%s: payload word %0d is %h, %0d words after the start was written (words %0d to %0d before it)",
                         what, n, last_record[n + 1], n - words_after, words_before, words_after));
          return;
        end
      end
      if (checked < length - words_after - 1)
        fail($sformatf("%s: only %0d payload words were presented after the start's answer", what, checked));
    endtask

    // Capture at one phase of the ring clock against the sample strobe: a capture with P 1 is
    // read with the arm of one with P 0 inside its record, and then the second is read.
    // Returns the place of word 0 with P 1.
    task capture_restart(input string what, output longint first_place);
      longint first_cycle;
      longint second_cycle;
      int words_before;
      int mode = ready_mode;
      bit ok;
      capture_soft_arm(1, first_cycle);
      wait_capture_done(80.0, {what, ": P 1"});
      restarted_record(RECORD_CAPTURE, 100, 10, CAPTURE_WORDS - 16, {what, ": arm during the capture record"},
                       words_before, second_cycle);
      if (words_before < 16) begin
        fail($sformatf("%s: %0d words before the arm", what, words_before));
        return;
      end
      // the words before the arm are P 1's first samples
      for (int n = words_before + 1; n <= CAPTURE_WORDS; n++)
        last_record[n] = 32'h0;
      check_capture_words(1, -1, {what, ": P 1"}, 1'b1);
      first_place = 2 * longint'(capture_start) - first_cycle;
      ready_mode = 0;
      request_record(RECORD_CAPTURE, ok);
      ready_mode = mode;
      if (!ok)
        return;
      check_capture_words(0, -1, {what, ": P 0"}, 1'b0);
      note($sformatf("%s: word 0 at place %0d with P 1 and %0d with P 0", what, first_place,
                     2 * longint'(capture_start) - second_cycle));
      if (2 * longint'(capture_start) - second_cycle != first_place)
        fail($sformatf("%s: word 0 with P 0 sits %0d core cycles later than with P 1", what,
                       2 * longint'(capture_start) - second_cycle - first_place));
    endtask

    // Both record kinds of the store, each restarted by a store start during it. The symbol
    // words before the start are those of the block read last. In telemetry the despread half
    // of the decisions record is 0, so the store must be done again within its first half.
    task store_restart();
      int words_before;
      longint write_cycle;
      logic [31:0] expected [$];
      for (int k = 0; k < STORE_SYMBOLS; k++) begin
        expected.push_back({block.i_on[k], block.i_mid[k]});
        expected.push_back({block.q_on[k], block.q_mid[k]});
      end
      restarted_record(RECORD_SYMBOLS, 50, 10, 2 * STORE_SYMBOLS - 16, "store start during the symbols record",
                       words_before, write_cycle);
      for (int n = 0; n < words_before; n++)
        if (last_record[n + 1] !== expected[n]) begin
          fail($sformatf("store start during the symbols record: word %0d before the start is %h, stored %h",
                         n, last_record[n + 1], expected[n]));
          break;
        end
      restarted_record(RECORD_DECISIONS, 8, 64, STORE_SYMBOLS / 4 - 16, "store start during the decisions record",
                       words_before, write_cycle);
      begin
        int stored = 0;
        for (int n = 1; n <= words_before; n++)
          if (last_record[n] != 32'h0)
            stored++;
        if (stored == 0)
          fail($sformatf("store start during the decisions record: the %0d words before the start are 0",
                         words_before));
      end
    endtask

    // MEASUREMENT RESTART
    // At 10 Msym/s a pair is taken every 4 cycles and a ring tick is one symbol, so an
    // access placed by whole ticks and slips lands on an exact cycle after a start, and the
    // pairs keep their cycles from trial to trial. Done of the measurement that is cut is
    // first read at offset D. It rises 10 cycles after the last pair is taken and a command
    // acts one cycle after its write, so a restart written k cycles before D acts 11 - k
    // cycles after that pair. 9 to 7 cycles before D is in the drain with the pair in the
    // product stages, and 34 and 30 cycles before D is one cycle after a pair of each label.
    localparam int RESTART_FIRST = 28;           // symbols of the measurement that is cut
    localparam int RESTART_DONE_LOW = 256;       // D lies between these offsets
    localparam int RESTART_DONE_HIGH = 288;
    localparam int RESTART_TRIALS = 5;
    localparam int RESTART_BEFORE_DONE [RESTART_TRIALS] = '{34, 30, 9, 8, 7};
    localparam int RESTART_SYMBOLS [RESTART_TRIALS] = '{20, 23, 20, 21, 22};
    localparam int RESTART_BLOCK_FIRST [2] = '{0, 3};  // trials in each stored block
    localparam int RESTART_BLOCK_END [2] = '{3, RESTART_TRIALS};

    // An access performed the given number of core cycles after the last start's write,
    // after which the ring slips back to its phase modulo 8 cycles.
    task access_after_start(input int offset, input logic [3:0] command, input logic [7:0] address,
                            input logic [31:0] wdata, output logic [31:0] rdata);
      longint tick = master_first_in + offset / 8;
      longint start_cycle = frame_start_cycle;
      logic [7:0] status;
      bit hung;
      bit aborted;
      repeat (offset % 8)
        slip_ring_clock();
      while (ring_cycle < tick - 1)
        @(posedge pins.ring_clk);
      ring_access(command, address, wdata, rdata, status, hung, aborted);
      register_accesses++;
      if (hung || aborted || status !== RING_DONE)
        fail($sformatf("measurement restart: access to %h at offset %0d ended %h", address, offset, status));
      if (frame_start_cycle - start_cycle != offset)
        fail($sformatf("measurement restart: access placed %0d cycles after the start, not %0d",
                       frame_start_cycle - start_cycle, offset));
      repeat ((8 - offset % 8) % 8)
        slip_ring_clock();
    endtask

    // Starts the measurement that is cut and reads STATUS at the offset.
    task cut_done_at(input int offset, output bit done_seen);
      logic [31:0] status;
      measure_start(RESTART_FIRST);
      access_after_start(offset, CMD_READ, REG_STATUS, 32'h0, status);
      if (status[ST_MEASURE_DONE] === status[ST_MEASURE_BUSY])
        fail($sformatf("measurement restart: STATUS %h %0d cycles after a start of %0d symbols", status, offset,
                       RESTART_FIRST));
      done_seen = (status[ST_MEASURE_DONE] === 1'b1);
    endtask

    task measure_restarts();
      longint sums [RESTART_TRIALS][SUM_COUNT];
      bit     sums_ok [RESTART_TRIALS];
      longint restart_cycle [RESTART_TRIALS];
      longint store_cycle;
      logic [31:0] echo;
      int ready_saved = ready_mode;
      int low = RESTART_DONE_LOW;
      int high = RESTART_DONE_HIGH;
      int done_offset;
      bit done_seen;
      bit ok;
      ready_mode = 0;

      // done instant D
      while (high - low > 1) begin
        int middle = (low + high) / 2;
        cut_done_at(middle, done_seen);
        if (done_seen)
          high = middle;
        else
          low = middle;
      end
      done_offset = high;
      if (done_offset == RESTART_DONE_LOW + 1 || done_offset == RESTART_DONE_HIGH) begin
        fail($sformatf("measurement restart: done of %0d symbols first read at offset %0d, outside %0d to %0d",
                       RESTART_FIRST, done_offset, RESTART_DONE_LOW + 1, RESTART_DONE_HIGH - 1));
        return;
      end
      note($sformatf("measurement restart: done of %0d symbols first read %0d cycles after the start", RESTART_FIRST,
                     done_offset));

      // restarts, each group inside one stored block
      for (int block = 0; block < 2; block++) begin
        store_start();
        store_cycle = frame_start_cycle;
        for (int trial = RESTART_BLOCK_FIRST[block]; trial < RESTART_BLOCK_END[block]; trial++) begin
          measure_start(RESTART_FIRST);
          shadow_measure = 32'(RESTART_SYMBOLS[trial]);
          access_after_start(done_offset - RESTART_BEFORE_DONE[trial], CMD_WRITE, REG_MEASURE,
                             {15'h0, 1'b1, 16'(RESTART_SYMBOLS[trial])}, echo);
          restart_cycle[trial] = frame_start_cycle;
          measure_wait(20.0, "measurement restart");
          read_sums(sums[trial], sums_ok[trial]);
        end

        // the done instant again, so the pairs kept their cycles through the trials
        if (block == 1) begin
          cut_done_at(done_offset - 1, done_seen);
          if (done_seen)
            fail($sformatf("measurement restart: done read %0d cycles after the start, first read at %0d before",
                           done_offset - 1, done_offset));
          cut_done_at(done_offset, done_seen);
          if (!done_seen)
            fail($sformatf("measurement restart: done not read %0d cycles after the start, as before", done_offset));
        end

        store_read(ok, "measurement restart");
        if (!ok || !align_block(0, 1'b1, "measurement restart")) begin
          ready_mode = ready_saved;
          return;
        end

        // The first pair after the fill arrives 15 to 23 cycles after the restart, and the
        // window's first symbol counts the label 0 samples from the store start up to it, so
        // it lies 1 to 3 symbols after the restart's place in the block.
        for (int trial = RESTART_BLOCK_FIRST[block]; trial < RESTART_BLOCK_END[block]; trial++) begin
          string what = $sformatf("measurement restarted %0d cycles before done of a start of %0d symbols",
                                  RESTART_BEFORE_DONE[trial], RESTART_FIRST);
          int count = RESTART_SYMBOLS[trial];
          real lag;
          if (!sums_ok[trial])
            continue;
          if (sums[trial][0] != 2 * count)
            fail($sformatf("%s: sum 0 is %0d, restarted with %0d symbols", what, sums[trial][0], count));
          if (!check_sums_exact(sums[trial], count, what))
            continue;
          lag = real'(sums_first) - real'(restart_cycle[trial] - store_cycle) / 8.0;
          if (lag < 1.0 || lag >= 3.0)
            fail($sformatf("%s: sums from symbol %0d of the block, %0.3f symbols after the restart", what,
                           sums_first, lag));
        end
      end
      ready_mode = ready_saved;
    endtask

    // RESULT STREAM, CAPTURE AND HOST REQUESTS
    task test_stream();
      longint sums [SUM_COUNT];
      longint trigger_sample;
      longint first_place;
      longint second_place;
      longint arm_sample;
      logic [31:0] status;
      logic [31:0] events;
      bit ok;
      int received;
      lane_skew = '{6, 0, 8, 2};
      start_telemetry(10.0e6, 1, "stream");
      ready_mode = 1;

      // both ends of the pre-trigger range and counts with alternating bits, each against the
      // latency from the pin found first; a trigger before the count is written is held
      capture_check(0, 1'b1, "pre-trigger 0");
      capture_check(12'h555, 1'b1, "pre-trigger 0x555");
      capture_check(12'h2AA, 1'b1, "pre-trigger 0x2aa");
      arm_sample = tx.source.count;
      capture_arm(2047);
      pulse_trigger(trigger_sample);
      #(20000.0);
      reg_expect(REG_STATUS, (32'h1 << ST_CAPTURE_BUSY) | (32'h1 << ST_CAPTURE_DONE), 32'h1 << ST_CAPTURE_BUSY,
                 "early trigger held");
      wait_capture_done(60.0, "early trigger held");
      capture_read_check(2047, -1, "pre-trigger 2047, trigger held");
      if (capture_start < arm_sample - capture_latency - 4 || capture_start > tx.source.count)
        fail($sformatf("pre-trigger 2047: record starts at sample %0d, arm written at sample %0d", capture_start, arm_sample));

      // a level already high at arm is not an edge
      @(posedge pins.core_clk);
      trigger_level = 1'b1;
      capture_arm(0);
      #(20000.0);
      reg_expect(REG_STATUS, (32'h1 << ST_CAPTURE_BUSY) | (32'h1 << ST_CAPTURE_DONE), 32'h1 << ST_CAPTURE_BUSY,
                 "high level at arm");
      @(posedge pins.core_clk);
      trigger_level = 1'b0;
      repeat (3) @(posedge pins.core_clk);
      pulse_trigger(trigger_sample);
      wait_capture_done(60.0, "edge after a high level");
      capture_read_check(0, trigger_sample, "edge after a high level");

      // an arm while busy restarts with its count, a count written alone does not, and a
      // capture record request while busy is refused
      capture_arm(100);
      capture_arm(500);
      reg_write(REG_CAPTURE, 32'd700);
      shadow_capture = 32'd700;
      reg_expect(REG_CAPTURE, 32'hFFFF_FFFF, 32'd700, "count written while busy");
      request_dropped(RECORD_CAPTURE, "capture record while capture busy");
      #(15000.0);
      pulse_trigger(trigger_sample);
      wait_capture_done(60.0, "re-armed capture");
      capture_read_check(500, trigger_sample, "re-armed with 500");

      // a request while the readout is busy is refused; an arm while the capture record
      // is sent restarts the capture and zeros the rest of the record
      ready_mode = 2;
      received = records_received;
      records_requested++;
      shadow_readout = RECORD_CAPTURE;
      reg_write(REG_READOUT, {15'h0, 1'b1, 14'h0, 2'(RECORD_CAPTURE)});
      request_dropped(RECORD_SUMS, "sums while the readout is busy");
      capture_arm(10);
      while (records_received == received)
        #(100.0);
      ready_mode = 1;
      check_capture_words(0, -1, "arm during the capture record", 1'b1);
      reg_expect(REG_STATUS, 32'h1 << ST_CAPTURE_BUSY, 32'h1 << ST_CAPTURE_BUSY, "capture restarted by the arm");
      reg_write(REG_CAPTURE, {14'h0, 1'b1, 1'b0, 5'h0, 11'd10});
      wait_capture_done(60.0, "soft trigger");
      capture_read_check(10, -1, "soft trigger");
      note($sformatf("%0d cycles of back-pressure so far", stalled_cycles));

      // at both phases of the sample strobe against the ring clock, an arm during the capture
      // record zeros its rest, and a soft-triggered arm puts the arm cycle's sample at word 0
      capture_restart("first ring phase", first_place);
      slip_ring_clock();
      capture_restart("second ring phase", second_place);
      slip_ring_clock();
      if (second_place - first_place != 1 && second_place - first_place != -1)
        fail($sformatf("the ring slip moved word 0 by %0d core cycles, not to the other sample phase",
                       second_place - first_place));

      // a measurement start while busy restarts it, a count of 0 ends at once, and a start
      // with run low does nothing
      measure_start(3000);
      #(5000.0);
      measure_start(5);
      measure_wait(20.0, "restarted measurement");
      read_sums(sums, ok);
      if (ok && sums[0] != 10)
        fail($sformatf("measurement restarted with 5 symbols counts %0d pairs", sums[0]));
      measure_restarts();
      measure_start(0);
      measure_wait(10.0, "measurement of 0");
      read_sums(sums, ok);
      if (ok)
        for (int n = 0; n < SUM_COUNT; n++)
          if (sums[n] != 0)
            fail($sformatf("measurement of 0 symbols: sum %0d is %0d", n, sums[n]));
      measure_start(5);
      measure_wait(20.0, "measurement before run low");
      read_sums(sums, ok);
      set_control(1'b0);
      if (ok)
        check_sums_steady(sums, "finished sums read with run low");
      measure_start(50);
      reg_expect(REG_STATUS, 32'h1 << ST_MEASURE_BUSY, 32'h0, "measurement start with run low");
      read_sums(sums, ok);
      if (ok)
        for (int n = 0; n < SUM_COUNT; n++)
          if (sums[n] != 0)
            fail($sformatf("sums with run low: sum %0d is %0d", n, sums[n]));

      // loop settings changed with run low, reference taps changed while running, and a
      // store restarted by a second start
      timing_ki_shift = timing_ki_shift + 1;
      shadow_timing = {8'h0, 4'(timing_ki_shift), 4'(timing_kp_shift), timing_step()};
      reg_check_write(REG_TIMING, shadow_timing, MASK_TIMING);
      acquire();
      set_control(1'b1);
      wait_locked(200.0, "new loop settings");
      track("new loop settings");
      ref_c1 = 16'sd9000;
      ref_c3 = -16'sd3500;
      shadow_taps0 = {ref_c1, ref_c0};
      shadow_taps1 = {16'h0, ref_c3};
      reg_check_write(REG_REF_TAPS0, shadow_taps0, MASK_TAPS0);
      reg_check_write(REG_REF_TAPS1, shadow_taps1, MASK_TAPS1);
      store_start();
      #(10000.0);
      ready_mode = 2;
      block_and_sums(300, 1'b1, MODEL_LIMIT, "store restarted, new reference taps", sums, ok);
      ready_mode = 1;
      if (ok)
        store_restart();

      // a lane word with valid low (and ctrl high) is data: kept, flagged, alignment held
      clear_events(32'h0000_03F1, 32'h0, "before valid low");
      capture_arm(1000);
      #(30000.0);
      drop_valid[2] = 1'b1;
      #(2000.0);
      reg_write(REG_CAPTURE, {14'h0, 1'b1, 1'b0, 5'h0, 11'd1000});
      wait_capture_done(100.0, "valid low");
      capture_read_check(1000, -1, "valid low");
      clear_events(32'h0000_03F1, 32'h1 << EV_FLAGGED, "valid low");
      reg_expect(REG_STATUS, 32'h1 << ST_ALIGNED, 32'h1 << ST_ALIGNED, "valid low: alignment kept");

      // buffers forced full and then empty by a lasting 1% frequency offset on lane 2, the
      // latest lane, so that the skew stays within 8 words
      lane_overflow(2);
      ready_mode = 0;
      audit_registers("stream");
    endtask

    // DEROTATED PAIRS
    // The derotator gives round((I cos + Q sin) / 2048) and round((Q cos - I sin) / 2048),
    // saturated, with the lookup's entries round(2047 sin((k + 0.5) 2 pi / 1024)). Its phase
    // is the carrier loop's own, so each pair may take any address of the turn, searched
    // outward from the address of the pair before.
    longint sine_table [1024];

    function void build_sine_table();
      for (int address = 0; address < 1024; address++)
        sine_table[address] = round_real(2047.0 * $sin((real'(address) + 0.5) * 2.0 * 3.14159265358979 / 1024.0));
    endfunction

    // Nearest rounding, with a tie allowed either way.
    function bit rounds_to(logic signed [15:0] out, longint x);
      longint nearest = (x + 1024) >>> 11;
      if (x[10:0] == 11'd1024 && longint'(out) == nearest - 1)
        return 1;
      return out == saturate16(nearest);
    endfunction

    function bit derotates_to(logic signed [15:0] out_i, logic signed [15:0] out_q, longint in_i, longint in_q,
                              int address);
      longint c = sine_table[(address + 256) % 1024];
      longint s = sine_table[address];
      return rounds_to(out_i, in_i * c + in_q * s) && rounds_to(out_q, in_q * c - in_i * s);
    endfunction

    // Equal rails give the derotator a pair (y, y) for some whole y.
    function bit derotates_equal(logic signed [15:0] out_i, logic signed [15:0] out_q, int address);
      longint c = sine_table[(address + 256) % 1024];
      longint s = sine_table[address];
      longint plus = c + s;
      longint minus = c - s;
      longint estimate = round_real(2048.0 * real'(longint'(out_i) * plus + longint'(out_q) * minus)
                                    / real'(plus * plus + minus * minus));
      for (longint y = estimate - 1; y <= estimate + 1; y++)
        if (rounds_to(out_i, y * plus) && rounds_to(out_q, y * minus))
          return 1;
      return 0;
    endfunction

    // Label 0 is the I on-time sample of symbol k with the Q mid sample filed with symbol
    // k - 1, and label 1 is the I mid and Q on-time samples of symbol k.
    function void block_pairs(output logic signed [15:0] pair_i [$], output logic signed [15:0] pair_q [$]);
      pair_i.delete();
      pair_q.delete();
      for (int k = 0; k < STORE_SYMBOLS; k++) begin
        if (k > 0) begin
          pair_i.push_back(block.i_on[k]);
          pair_q.push_back(block.q_mid[k - 1]);
        end
        pair_i.push_back(block.i_mid[k]);
        pair_q.push_back(block.q_on[k]);
      end
    endfunction

    // Every stored pair must be the exact derotation of (in_i, in_q), or with equal set, of
    // (y, y) for some y.
    function void check_pairs(bit equal, longint in_i, longint in_q, string what);
      logic signed [15:0] pair_i [$];
      logic signed [15:0] pair_q [$];
      int address = 0;
      int misses = 0;
      block_pairs(pair_i, pair_q);
      foreach (pair_i[n]) begin
        bit found = 1'b0;
        for (int step = 0; step < 1024 && !found; step++) begin
          int candidate = (address + ((step % 2 == 1) ? (step + 1) / 2 : 1024 - step / 2)) % 1024;
          if (equal ? derotates_equal(pair_i[n], pair_q[n], candidate)
                    : derotates_to(pair_i[n], pair_q[n], in_i, in_q, candidate)) begin
            found = 1'b1;
            address = candidate;
          end
        end
        if (!found) begin
          misses++;
          if (misses <= 4)
            fail($sformatf("%s: pair %0d (%0d, %0d) is no derotation of %s", what, n, pair_i[n], pair_q[n],
                           equal ? "equal rails" : $sformatf("(%0d, %0d)", in_i, in_q)));
        end
      end
      note($sformatf("%s: %0d of %0d pairs are exact derotations", what, pair_i.size() - misses, pair_i.size()));
    endfunction

    // Filter output for a held input through the bit-accurate CIC and filter models.
    function longint held_output(logic signed [15:0] value);
      cic_model cic = new(cic_decimation, cic_shift);
      fir_model fir = new(coef);
      logic signed [15:0] c;
      logic signed [15:0] z = 0;
      for (int n = 0; n < 64 * (cic_decimation + 1) + 4 * coef.size(); n++)
        if (cic.push(value, c))
          void'(fir.push(c, z));
      return longint'(z);
    endfunction

    // EXACT DATA PATH
    // Equal rails pass the same units with the same requests, so the derotator must see equal
    // samples. The NCO step is 0.8% slow, so the interval mu sweeps its whole range.
    task equal_rails();
      string what = "equal rails";
      bit ok;
      shadow_timing = {8'h0, 4'(timing_ki_shift), 4'(timing_kp_shift), timing_step() - 16'h0080};
      reg_check_write(REG_TIMING, shadow_timing, MASK_TIMING);
      #(20000.0);
      store_start();
      store_read(ok, what);
      if (!ok)
        return;
      check_decision_bytes(what);
      check_pairs(1'b1, 0, 0, what);
    endtask

    // Held samples that drive the CIC past full scale: with its shift of 0 at decimation 2
    // and a single tap of 0x7FFF, each rail's filter output is fixed by the saturation.
    task held_corner(input logic signed [15:0] in_i, input logic signed [15:0] in_q);
      string what = $sformatf("held samples (%0d, %0d)", in_i, in_q);
      bit ok;
      set_control(1'b0);
      source.held = 1'b1;
      source.held_i = in_i;
      source.held_q = in_q;
      set_control(1'b1);
      #(20000.0);
      store_start();
      store_read(ok, what);
      if (!ok)
        return;
      check_decision_bytes(what);
      check_pairs(1'b0, held_output(in_i), held_output(in_q), what);
    endtask

    // A lane clock that stops empties its buffer, and the lane reports one fault. The
    // restart then waits for the lane's acknowledge, so a clear of EVENTS performed while
    // the clock is still stopped must leave no new event. The clear's frame starts as the
    // clock stops and is performed after its byte 6, at least 600 ns later, by which time
    // a buffer of at most 16 words has run empty.
    task lane_stop_check(input int lane);
      string what = $sformatf("lane %0d clock stopped", lane);
      logic [31:0] events;
      logic [31:0] echo;
      logic [7:0] status;
      bit hung;
      bit aborted;
      reg_write(REG_EVENTS, EVENTS_LISTED);
      reg_expect(REG_STATUS, 32'h000F_0001, 32'h0000_0001, {what, ": aligned before"});
      lane_stop[lane] = 1'b1;
      ring_access(CMD_WRITE, REG_EVENTS, EVENTS_LISTED, echo, status, hung, aborted);
      if (hung || aborted || status !== RING_DONE)
        fail($sformatf("%s: clear of EVENTS ended %h (hung %0b)", what, status, hung));
      #(1000.0);
      reg_read(REG_EVENTS, events);
      if (events != 0)
        fail($sformatf("%s: EVENTS %h after a clear performed once the buffer had run empty", what, events));
      reg_expect(REG_STATUS, 32'h1 << ST_ALIGNED, 32'h0, {what, ": alignment dropped"});
      lane_stop[lane] = 1'b0;
      tx.request_alignment();
      wait_aligned(30.0, what);
      clear_events(32'h0000_03F1, 32'h0, {what, ": after recovery"});
    endtask

    // CARRIER LOCK INSTANT
    // A held pair of (-3, 3) gives on-time samples of one magnitude and opposite signs, so
    // a magnitude that depends on the sign shows as a deviation, which the lock window
    // allows only up to 3/8 of the mean magnitude. With the CIC in bypass, one tap of
    // 0x7FFF and the TIMING step at 1.0, a pair leaves the derotator every 4 cycles, and the
    // largest CARRIER shifts keep the phase within one lookup step. Every trial starts the
    // store while the data path is cleared and then sets run, so the lock detector and the
    // block both begin at the first pair after the clear.
    localparam int LOCK_SCAN_CYCLES = 16000;

    longint run_tick;              // ring tick of the frame that set run
    longint run_start;             // core cycle at which that frame's byte 0 was driven
    int     lock_cycles;           // cycles from the run write to the lock on the held pair

    task control_write(input bit run);
      shadow_control = {28'h0, 2'(host_rotation), zigbee_mode, run};
      reg_write(REG_CONTROL, shadow_control);
    endtask

    // A read whose byte 0 is driven at the given ring tick. Accesses are performed a fixed
    // number of core cycles after the ring edge that samples their byte 6, so a read
    // started k ticks after the run write is performed 8k core cycles after it.
    task status_at(input longint tick, output logic [31:0] status);
      while (ring_cycle < tick - 1)
        @(posedge pins.ring_clk);
      if (ring_cycle != tick - 1)
        fail($sformatf("lock instant: read for ring tick %0d asked at tick %0d", tick, ring_cycle));
      reg_read(REG_STATUS, status);
      if (master_first_in != tick)
        fail($sformatf("lock instant: read started at ring tick %0d, not %0d", master_first_in, tick));
    endtask

    task lock_trial_start();
      control_write(1'b0);
      store_start();
      control_write(1'b1);
      run_tick = master_first_in;
    endtask

    // STATUS as read in the core cycle the given number of cycles after the run write was
    // performed. Each slip of the ring clock moves the read one core cycle later; an odd
    // count gets one more afterwards, so that later writes keep the cycle parity.
    task lock_trial(input int offset, output logic [31:0] status);
      lock_trial_start();
      repeat (offset % 8)
        slip_ring_clock();
      status_at(run_tick + offset / 8, status);
      if (offset % 2 == 1)
        slip_ring_clock();
    endtask

    // The first offset in (low, high] at which the STATUS bit reads 1, where it reads 0 at
    // low and 1 at high.
    task lock_search(input int bit_index, input int low, input int high, output int first);
      logic [31:0] status;
      while (high - low > 1) begin
        int middle = (low + high) / 2;
        lock_trial(middle, status);
        if (status[bit_index])
          high = middle;
        else
          low = middle;
      end
      first = high;
    endtask

    task lock_instant();
      string what = "carrier lock instant";
      logic [31:0] status;
      int done_low = -1;
      int done_high = -1;
      int lock_low = -1;
      int lock_high = -1;
      int done_first;
      int offset;
      int lock_pair;
      int lock_expected;
      bit ok;
      carrier_lock_model lock = new();
      logic signed [15:0] held_i;
      logic signed [15:0] held_q;

      set_control(1'b0);
      cic_decimation = 1;
      cic_shift = 0;
      shadow_cic = 32'h0000_0001;
      reg_check_write(REG_CIC, shadow_cic, MASK_CIC);
      shadow_timing = {8'h0, 4'(timing_ki_shift), 4'(timing_kp_shift), 16'h4000};
      reg_check_write(REG_TIMING, shadow_timing, MASK_TIMING);
      shadow_carrier = 32'h0000_00FF;
      reg_check_write(REG_CARRIER, shadow_carrier, MASK_CARRIER);
      source.held_i = -16'sd3;
      source.held_q = 16'sd3;

      // reads back to back from the run write until store done and lock are both seen
      lock_trial_start();
      offset = 0;
      while (offset < LOCK_SCAN_CYCLES && (done_high < 0 || lock_high < 0)) begin
        reg_read(REG_STATUS, status);
        offset = 8 * int'(master_first_in - run_tick);
        if (status[ST_STORE_DONE] && done_high < 0)
          done_high = offset;
        else if (!status[ST_STORE_DONE])
          done_low = offset;
        if (status[ST_CARRIER_LOCKED] && lock_high < 0)
          lock_high = offset;
        else if (!status[ST_CARRIER_LOCKED])
          lock_low = offset;
      end
      if (done_high < 0 || lock_high < 0 || done_low < 0 || lock_low < 0) begin
        fail($sformatf("%s: within %0d cycles of the run write, store done %0s and carrier lock %0s", what,
                       LOCK_SCAN_CYCLES, (done_high < 0) ? "never read 1" : "read 1",
                       (lock_high < 0) ? "never read 1" : "read 1"));
        return;
      end

      // the model runs on the stored pairs; pair 0's Q sample is not stored, and lies
      // before the zero pair 1, so it is taken as 0
      store_read(ok, what);
      if (!ok)
        return;
      held_i = block.i_on[1];
      held_q = block.q_mid[0];
      for (int k = 0; k < STORE_SYMBOLS; k++) begin
        void'(lock.push(block.i_on[k], (k == 0) ? 16'sd0 : block.q_mid[k - 1], 1'b0));
        void'(lock.push(block.i_mid[k], block.q_on[k], 1'b1));
        if (k > 0 && (block.i_on[k] !== held_i || block.q_mid[k - 1] !== held_q || block.i_mid[k] !== held_i
                      || block.q_on[k] !== held_q))
          fail($sformatf("%s: stored pairs (%0d, %0d) and (%0d, %0d) of symbol %0d are not the held pair (%0d, %0d)",
                         what, block.i_on[k], block.q_mid[k - 1], block.i_mid[k], block.q_on[k], k, held_i, held_q));
      end
      while (lock.first_lock < 0 && lock.pairs < 4 * STORE_SYMBOLS)
        void'(lock.push(held_i, held_q, lock.pairs % 2 == 1));
      lock_pair = lock.first_lock;
      if (lock_pair < 0) begin
        fail($sformatf("%s: the model does not lock on the held pair (%0d, %0d)", what, held_i, held_q));
        return;
      end

      // store done in the third cycle after pair 1024 leaves the derotator, lock in the fifth
      // after its own pair
      lock_search(ST_STORE_DONE, done_low, done_high, done_first);
      lock_expected = done_first + 4 * (lock_pair - 2 * STORE_SYMBOLS) + 2;
      note($sformatf("%s: held pair (%0d, %0d), store done %0d cycles after the run write, model locks at pair %0d, expected %0d cycles after the run write",
                     what, held_i, held_q, done_first, lock_pair, lock_expected));
      if (lock_expected <= lock_low || lock_expected > lock_high) begin
        fail($sformatf("%s: lock read between %0d and %0d cycles after the run write, model %0d", what, lock_low,
                       lock_high, lock_expected));
        return;
      end
      lock_trial(lock_expected - 1, status);
      if (status[ST_CARRIER_LOCKED] !== 1'b0)
        fail($sformatf("%s: locked one cycle before the model's instant (%0d cycles)", what, lock_expected - 1));
      lock_trial(lock_expected, status);
      if (status[ST_CARRIER_LOCKED] !== 1'b1)
        fail($sformatf("%s: not locked at the model's instant (%0d cycles)", what, lock_expected));
      lock_cycles = lock_expected;
      set_control(1'b0);
    endtask

    // LOCK LOSS AGAINST A CLEARING WRITE
    // Each trial locks on the held pair (-3, 3) from a run write, and then moves the pair to
    // (0, 4000) at a fixed core cycle after that write, which takes the error average out of
    // the window at the first pair that carries it. The loss therefore falls at the same cycle
    // after the run write in every trial, and an access can be placed on any cycle as in
    // lock_trial. A write performed in the cycle of the first STATUS read that shows the lock
    // gone acts in the cycle in which the loss is stored, where the set must win over the
    // clear. A write one cycle later must clear the bit.
    localparam int LOSS_DELAY = 128;     // cycles after the lock before the pair moves

    task loss_trial_start();
      source.held_i = -16'sd3;
      source.held_q = 16'sd3;
      control_write(1'b0);
      control_write(1'b1);
      run_tick = master_first_in;
      run_start = frame_start_cycle;
      fork
        begin
          while (core_cycle < run_start + lock_cycles + LOSS_DELAY)
            @(posedge pins.core_clk);
          source.held_i = 16'sd0;
          source.held_q = 16'sd4000;
        end
      join_none
    endtask

    // An access performed the given number of core cycles after the run write.
    task access_at(input int offset, input logic [3:0] command, input logic [7:0] address,
                   input logic [31:0] wdata, output logic [31:0] rdata);
      longint tick = run_tick + offset / 8;
      logic [7:0] status;
      bit hung;
      bit aborted;
      repeat (offset % 8)
        slip_ring_clock();
      while (ring_cycle < tick - 1)
        @(posedge pins.ring_clk);
      if (ring_cycle != tick - 1)
        fail($sformatf("lock loss: access for ring tick %0d asked at tick %0d", tick, ring_cycle));
      ring_access(command, address, wdata, rdata, status, hung, aborted);
      if (hung || aborted || status !== RING_DONE)
        fail($sformatf("lock loss: access to %h at offset %0d ended %h", address, offset, status));
      if (master_first_in != tick)
        fail($sformatf("lock loss: access started at ring tick %0d, not %0d", master_first_in, tick));
      if (offset % 2 == 1)
        slip_ring_clock();
    endtask

    task clear_against_loss();
      string what = "lock loss against a clear";
      logic [31:0] status;
      logic [31:0] events;
      int offset = 0;
      int low = -1;
      int high = -1;
      logic lost_first;
      logic lost_second;

      // reads back to back from before the pair moves until the lock is seen gone
      loss_trial_start();
      while (ring_cycle < run_tick + (lock_cycles + LOSS_DELAY) / 8 - 12)
        @(posedge pins.ring_clk);
      while (high < 0 && offset < lock_cycles + LOSS_DELAY + 2000) begin
        reg_read(REG_STATUS, status);
        offset = 8 * int'(master_first_in - run_tick);
        if (status[ST_CARRIER_LOCKED])
          low = offset;
        else
          high = offset;
      end
      if (low < 0 || high < 0 || status[ST_ALIGNED] !== 1'b1) begin
        fail($sformatf("%s: no read before the loss showed the lock, or none after it showed the loss while aligned (STATUS %h)",
                       what, status));
        return;
      end
      lock_lost_expect(1'b1, {what, ": after the loss"});

      // first STATUS read that shows the lock gone; the detector decides once a pair, every
      // four cycles, so only offsets lock_cycles + 4n are tried
      low = lock_cycles + 4 * ((low - lock_cycles) / 4);
      high = lock_cycles + 4 * ((high - lock_cycles + 3) / 4);
      while (high - low > 4) begin
        int middle = low + 4 * ((high - low) / 8);
        loss_trial_start();
        access_at(middle, CMD_READ, REG_STATUS, 32'h0, status);
        if (status[ST_CARRIER_LOCKED])
          low = middle;
        else
          high = middle;
      end
      note($sformatf("%s: lock first read gone %0d cycles after the run write", what, high));

      loss_trial_start();
      access_at(high, CMD_WRITE, REG_EVENTS, 32'h1 << EV_CARRIER_LOST, events);
      lock_lost_expect(1'b1, $sformatf("%s: clear in the cycle of the set (%0d cycles)", what, high));
      loss_trial_start();
      access_at(high + 1, CMD_WRITE, REG_EVENTS, 32'h1 << EV_CARRIER_LOST, events);
      lock_lost_expect(1'b0, $sformatf("%s: clear one cycle after the set (%0d cycles)", what, high + 1));

      // On the pair grid of the search, STATUS[2] falls on the edge that performs a read at
      // high - 1, and the bit reads 1 from the second edge after it. Every trial ends in a loss, so the bit is cleared
      // before each read of EVENTS.
      loss_trial_start();
      reg_write(REG_EVENTS, 32'h1 << EV_CARRIER_LOST);
      access_at(high, CMD_READ, REG_EVENTS, 32'h0, events);
      lost_first = events[EV_CARRIER_LOST];
      loss_trial_start();
      reg_write(REG_EVENTS, 32'h1 << EV_CARRIER_LOST);
      access_at(high + 1, CMD_READ, REG_EVENTS, 32'h0, events);
      lost_second = events[EV_CARRIER_LOST];
      note($sformatf("%s: EVENTS[10] read %b at %0d cycles and %b at %0d", what, lost_first, high, lost_second, high + 1));
      if (lost_first !== 1'b0)
        fail($sformatf("%s: EVENTS[10] set at %0d cycles, on the first edge after the lock fell", what, high));
      if (lost_second !== 1'b1)
        fail($sformatf("%s: EVENTS[10] clear at %0d cycles, not set by the second edge after the lock fell", what, high + 1));
      source.held_i = -16'sd3;
      source.held_q = 16'sd3;
      set_control(1'b0);
    endtask

    // FILTER LINES AFTER A CLEAR
    // A data-path clear empties both delay lines of the filter. With the even taps alone set,
    // a held input of 0 after the clear must store a block of zeros whatever the lines held.
    // A full line would not show a clear that looks at the oldest entry alone, so the input
    // before the clear is two samples in every 12, which leaves one nonzero sample in the
    // even line. Four clears, at two places of the pattern 4 samples apart and at both core
    // cycles of a sample, put it in entries 1 to 4 at least once with no even sample arriving
    // in the clear's first cycle, which reloads the line anyway.
    localparam int FILL_TICKS = 12;

    task cleared_filter_lines();
      string what;
      logic [31:0] status;
      bit ok;
      set_control(1'b0);
      coef = new[BANK_TAPS];
      for (int n = 0; n < BANK_TAPS; n++)
        coef[n] = (n % 2 == 0) ? 16'sh1000 : 16'sh0000;
      load_coefficients();
      for (int trial = 0; trial < 4; trial++) begin
        int shift = 4 * (trial % 2);
        int nonzero = 0;
        what = $sformatf("filter lines after a clear, trial %0d", trial);
        if (trial == 2)
          slip_ring_clock();
        source.held_i = 16'sd8000;
        source.held_q = -16'sd8000;
        source.held_period = 12;
        set_control(1'b1);
        @(posedge pins.ring_clk);
        source.held_phase = int'((tx.source.count + 4 * FILL_TICKS + shift) % 12);
        repeat (FILL_TICKS)
          @(posedge pins.ring_clk);
        set_control(1'b0);

        source.held_i = 16'sd0;
        source.held_q = 16'sd0;
        source.held_period = 0;
        #(1000.0);
        store_start();
        set_control(1'b1);
        wait_status((32'h1 << ST_STORE_BUSY) | (32'h1 << ST_STORE_DONE), 32'h1 << ST_STORE_DONE, 120.0,
                    {what, ": store done"}, status);
        request_record(RECORD_SYMBOLS, ok);
        if (!ok || !check_header(RECORD_SYMBOLS, 2 * STORE_SYMBOLS))
          return;
        for (int n = 1; n <= 2 * STORE_SYMBOLS; n++) begin
          if (last_record[n] != 32'h0) begin
            nonzero++;
            if (nonzero <= 4)
              fail($sformatf("%s: rail %s word %0d is %h from a held 0", what, (n % 2 == 1) ? "I" : "Q", (n - 1) / 2,
                             last_record[n]));
          end
        end
        note($sformatf("%s: %0d of %0d stored words are 0", what, 2 * STORE_SYMBOLS - nonzero, 2 * STORE_SYMBOLS));
        set_control(1'b0);
      end
      slip_ring_clock();
    endtask

    // STORE CUT BY A CORE RESET
    // SRAM contents are kept through a core reset, so a block cut short keeps what the store
    // wrote. The I word of a symbol is written at its label-1 pair and the Q word at the next
    // label-0 pair. With a held pair every 4 cycles, two resets 4 cycles apart after the run
    // write fall once after an I word whose Q word is still due, and once after both. Each
    // trial starts from a core release at the same ring phase, so the pairs keep their cycles.
    localparam int CUT_TICKS = 130;

    task core_reset_pulse();
      core_rst_level = 1'b0;
      repeat (16) @(posedge pins.core_clk);
      @(posedge pins.ring_clk);
      #10.0;
      core_rst_level = 1'b1;
      clear_shadow();
      repeat (12) @(posedge pins.ring_clk);
    endtask

    // Index of the last word of one rail that holds the trial's value, with every word from
    // index 2 to it holding that value.
    function int last_new_word(bit q_rail, string what);
      logic [31:0] value = last_record[2 * 2 + 1 + q_rail];
      int last = -1;
      if (value[31:16] == 16'h0 || value[31:16] != value[15:0]) begin
        fail($sformatf("%s: rail %s word 2 is %h", what, q_rail ? "Q" : "I", value));
        return -1;
      end
      for (int k = 2; k < STORE_SYMBOLS; k++)
        if (last_record[2 * k + 1 + q_rail] == value)
          last = k;
      for (int k = 2; k <= last; k++)
        if (last_record[2 * k + 1 + q_rail] != value) begin
          fail($sformatf("%s: rail %s word %0d is %h inside the written words %h", what, q_rail ? "Q" : "I", k,
                         last_record[2 * k + 1 + q_rail], value));
          return -1;
        end
      return last;
    endfunction

    task store_cut(input int delay_cycles, input logic signed [15:0] held_i, input logic signed [15:0] held_q,
                   output int q_behind);
      string what = $sformatf("store cut %0d cycles after run tick %0d", delay_cycles, CUT_TICKS);
      int last_i;
      int last_q;
      bit ok;
      q_behind = -1;
      source.held_i = held_i;
      source.held_q = held_q;
      alignment_after_core_release();
      wait_aligned(40.0, what);
      lock_trial_start();
      while (ring_cycle < run_tick + CUT_TICKS)
        @(posedge pins.ring_clk);
      repeat (delay_cycles) @(posedge pins.core_clk);
      core_reset_pulse();
      request_record(RECORD_SYMBOLS, ok);
      if (!ok || !check_header(RECORD_SYMBOLS, 2 * STORE_SYMBOLS))
        return;
      last_i = last_new_word(1'b0, what);
      last_q = last_new_word(1'b1, what);
      if (last_i < 0 || last_q < 0)
        return;
      q_behind = last_i - last_q;
      note($sformatf("%s: I words written to %0d, Q words to %0d", what, last_i, last_q));
    endtask

    task store_cut_pair();
      int q_behind [2];
      core_reset_pulse();
      store_cut(0, 16'sd5, -16'sd5, q_behind[0]);
      store_cut(4, -16'sd7, 16'sd7, q_behind[1]);
      if (!((q_behind[0] == 0 && q_behind[1] == 1) || (q_behind[0] == 1 && q_behind[1] == 0)))
        fail($sformatf("store cut by a core reset: the Q rail ends %0d and %0d words behind the I rail, expected 0 and 1 in some order",
                       q_behind[0], q_behind[1]));
      alignment_after_core_release();
      wait_aligned(40.0, "store cut by a core reset");
    endtask

    task test_exact();
      make_source(0, 10.0e6, seed + 11);
      source.same_rails = 1'b1;
      lane_skew = '{4, 0, 7, 2};
      plan_rates(1);
      link_up("exact");
      configure(1'b1);
      wait_aligned(40.0, "exact");
      equal_rails();

      for (int round = 0; round < 3; round++)
        for (int lane = 0; lane < 4; lane++)
          lane_stop_check(lane);

      set_control(1'b0);
      cic_decimation = 2;
      cic_shift = 0;
      coef = new[1];
      coef[0] = 16'sh7FFF;
      shadow_cic = {19'h0, 5'(cic_shift), 3'h0, 5'(cic_decimation)};
      reg_check_write(REG_CIC, shadow_cic, MASK_CIC);
      load_coefficients();
      held_corner(0, -8000);
      held_corner(8000, 0);
      held_corner(-8000, 0);
      held_corner(0, 8000);
      lock_instant();
      clear_against_loss();
      audit_registers("exact");
      cleared_filter_lines();
      store_cut_pair();
    endtask

    // RUN
    task run();
      core_rst_level = 1'b0;
      lane_rst_level = 4'h0;
      ring_rst_level = 1'b0;
      test_mode_level = 1'b0;
      trigger_level = 1'b0;
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("period_ns=%f", core_period));
      void'($value$plusargs("timing_kp=%d", timing_kp_shift));
      void'($value$plusargs("timing_ki=%d", timing_ki_shift));
      void'($value$plusargs("carrier_kp=%d", carrier_kp_shift));
      void'($value$plusargs("carrier_ki=%d", carrier_ki_shift));
      void'($value$plusargs("track_kp=%d", track_kp_shift));
      void'($value$plusargs("track_ki=%d", track_ki_shift));
      keep_going = $test$plusargs("keep_going");
      verbose = $test$plusargs("verbose");
      if (chip_table_errors() != 0)
        fail("802.15.4 chip table is not self-consistent");
      note($sformatf("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period));
      case (test_name)
        "registers":      test_registers();
        "workload":       test_workload();
        "zigbee":         test_zigbee(0.0, 180.0, 0, '{1, 1, 1, 1, 1, 3, 5, 12, 2, 6}, '{1, 1, 1, 1, 1, 1, 0, 11, 10});
        "zigbee_quarter": test_zigbee(90.0, 270.0, 1, '{3, 3, 3, 3, 3, 1, 5, 12, 2, 6}, '{7, 7, 7, 7, 7, 7, 6, 9});
        "resets":         test_resets();
        "stream":         test_stream();
        "lowrate":        test_lowrate();
        "ppm":            test_ppm();
        "carrier":        test_carrier();
        "skew":           test_skew();
        "deskew":         test_deskew();
        "exact":          test_exact();
        "acquisition":    test_acquisition();
        default:          fail($sformatf("unknown test %s", test_name));
      endcase
      note($sformatf("%0d register accesses, %0d records", register_accesses, records_received));
      for (int k = 0; k < 4; k++)
        note($sformatf("lane %0d clock periods %0.2f to %0.2f ns", k, lane_period_min[k], lane_period_max[k]));
      finish_run();
    endtask
  endclass

endpackage
