diff --git a/rtl/oqpsk_pkg.sv b/rtl/oqpsk_pkg.sv
index b490c9c..846da4f 100644
--- a/rtl/oqpsk_pkg.sv
+++ b/rtl/oqpsk_pkg.sv
@@ -29,7 +29,7 @@ package oqpsk_pkg;
   localparam logic [7:0] REG_OCCUPANCY2  = 8'h12;
   localparam logic [7:0] REG_LANE_DELAY  = 8'h13;
 
-  localparam logic [31:0] ID_VALUE = 32'h0A5B_0100;
+  localparam logic [31:0] ID_VALUE = 32'h0A5B_0101;
 
   // RING STATUS CODES
   localparam logic [7:0] RING_DONE         = 8'h01;
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index bd49ea6..3c14146 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -244,6 +244,21 @@ module reg_file #(
       event_flags <= (event_flags & ~events_clear) | events;
   end
 
+  // CARRIER LOCK LOSS
+  logic carrier_locked_last;
+  logic carrier_lock_lost;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      carrier_locked_last <= 1'b0;
+      carrier_lock_lost <= 1'b0;
+    end else begin
+      carrier_locked_last <= stat.carrier_locked;
+      carrier_lock_lost <= (carrier_lock_lost & ~(events_clear_write & access_wdata[10]))
+                         | (carrier_locked_last & ~stat.carrier_locked & cfg.run & stat.aligned);
+    end
+  end
+
   // METAL REVISION
   // Each bit of the identity's low byte comes from a tie cell of its own. A metal-only change
   // moves a bit between the cell's LO and HI outputs, so the revision can change without new
@@ -291,6 +306,7 @@ module reg_file #(
         read_value[7:4] = event_flags.lane_fault;
         read_value[8] = event_flags.sample_flagged;
         read_value[9] = event_flags.record_dropped;
+        read_value[10] = carrier_lock_lost;
       end
       REG_CIC: begin
         read_value[4:0] = cfg.cic_decimation;
diff --git a/tb/oqpsk_host.sv b/tb/oqpsk_host.sv
index a36053b..84c3a7f 100644
--- a/tb/oqpsk_host.sv
+++ b/tb/oqpsk_host.sv
@@ -770,13 +770,13 @@ package oqpsk_host;
       reg_read(REG_EVENTS, events);
       if ((events & expected_mask) !== (expected & expected_mask))
         fail($sformatf("%s: EVENTS %h, expected %h under mask %h", what, events, expected, expected_mask));
-      if ((events & ~32'h0000_03F1) != 0)
+      if ((events & ~EVENTS_LISTED) != 0)
         fail($sformatf("%s: EVENTS %h has unlisted bits", what, events));
       reg_write(REG_EVENTS, 32'h0);
       reg_read(REG_EVENTS, after);
       if ((after & events) !== events)
         fail($sformatf("%s: EVENTS write of 0 cleared bits, %h -> %h", what, events, after));
-      reg_write(REG_EVENTS, 32'h0000_03F1);
+      reg_write(REG_EVENTS, EVENTS_LISTED);
     endtask
 
     // Host reaction to "realign needed": clear it and ask the transmitter for alignment.
@@ -1787,7 +1787,7 @@ package oqpsk_host;
 
       // events clear only with ones, and unlisted bits stay 0
       reg_write(REG_EVENTS, 32'hFFFF_FFFF);
-      reg_expect(REG_EVENTS, 32'hFFFF_FC0E, 32'h0, "EVENTS unlisted bits");
+      reg_expect(REG_EVENTS, ~EVENTS_LISTED, 32'h0, "EVENTS unlisted bits");
       audit_registers("registers");
       note($sformatf("longest access %0d ring cycles, answers left %0d to %0d cycles after the last byte",
                      ring_access_cycles, own_delay_min, own_delay_max));
@@ -2008,6 +2008,135 @@ package oqpsk_host;
       ppm_run(-200.0);
     endtask
 
+    // CARRIER LOCK LOSS
+    localparam int LOSS_WAIT_PAIRS = 512;   // host wait after MEASURE done before reading EVENTS[10]
+
+    task lock_lost_expect(input bit expected, input string what);
+      reg_expect(REG_EVENTS, 32'h1 << EV_CARRIER_LOST, 32'(expected) << EV_CARRIER_LOST, what);
+    endtask
+
+    function real pair_ns();
+      return source.period_ns() / 2.0;
+    endfunction
+
+    // A carrier phase step of 30 degrees on live data takes the error average out of the lock
+    // window before the tracking gains pull the loop back, while run and alignment stay up.
+    // Steps of 20, 45 and 90 degrees kept the lock in this bench: a quarter turn is another
+    // lock point, and the detector's mean output is small near 45 degrees. The bit reads 1
+    // from the second core edge after the edge on which STATUS[2] fell, well before the
+    // next access ends. EVENTS is read back to back from the step. A read is performed
+    // between its start and its end, so the bit was set after the start of the last read of
+    // 0 and by the end of the first read of 1, and that later bound must be within the
+    // host's wait.
+    task carrier_step(input real step, input string what);
+      logic [31:0] status;
+      logic [31:0] events;
+      realtime stepped;
+      realtime started;
+      realtime clear_seen;
+      real early;
+      real late;
+      reg_write(REG_EVENTS, 32'h1 << EV_CARRIER_LOST);
+      reg_expect(REG_STATUS, 32'h7, 32'h7, {what, ": locked before the step"});
+      lock_lost_expect(1'b0, {what, ": before the step"});
+      source.set_phase(source.carrier * 180.0 / 3.14159265358979 + step);
+
+      // declaration delay
+      stepped = $realtime;
+      clear_seen = stepped;
+      events = '0;
+      while (!events[EV_CARRIER_LOST] && $realtime < stepped + 2.0 * LOSS_WAIT_PAIRS * pair_ns()) begin
+        started = $realtime;
+        reg_read(REG_EVENTS, events);
+        if (!events[EV_CARRIER_LOST])
+          clear_seen = started;
+      end
+      if (!events[EV_CARRIER_LOST]) begin
+        fail($sformatf("%s: no lock loss declared %0d pairs after the step", what, 2 * LOSS_WAIT_PAIRS));
+        return;
+      end
+      early = (clear_seen - stepped) / pair_ns();
+      late = ($realtime - stepped) / pair_ns();
+      note($sformatf("%s: lock loss declared %0d to %0d pairs (%0.2f to %0.2f us) after the step",
+                     what, int'($floor(early)), int'($ceil(late)), (clear_seen - stepped) / 1000.0,
+                     ($realtime - stepped) / 1000.0));
+      if (late > LOSS_WAIT_PAIRS)
+        fail($sformatf("%s: lock loss declared up to %0d pairs after the step, more than the %0d pairs of the host's wait",
+                       what, int'($ceil(late)), LOSS_WAIT_PAIRS));
+
+      reg_read(REG_STATUS, status);
+      if (status[ST_CARRIER_LOCKED] !== 1'b0 || status[ST_ALIGNED] !== 1'b1)
+        fail($sformatf("%s: STATUS %h after the lock loss, expected aligned and not locked", what, status));
+    endtask
+
+    // A loss that the detector declares after MEASURE done is seen only if the host keeps
+    // run at 1 for its wait. The step comes four fifths of the block's length after the
+    // MEASURE write begins, and a read after it must still see the block busy.
+    task late_loss_block(input int count, input real step, input string what);
+      realtime started;
+      realtime stepped;
+      realtime done_seen;
+      logic [31:0] at_done;
+      logic [31:0] after_wait;
+      reg_write(REG_EVENTS, 32'h1 << EV_CARRIER_LOST);
+      reg_expect(REG_STATUS, 32'h7, 32'h7, {what, ": locked before the block"});
+      started = $realtime;
+      measure_start(count);
+      if ($realtime < started + 0.8 * count * source.period_ns())
+        #(started + 0.8 * count * source.period_ns() - $realtime);
+      source.set_phase(source.carrier * 180.0 / 3.14159265358979 + step);
+      stepped = $realtime;
+      reg_expect(REG_STATUS, 32'h1 << ST_MEASURE_BUSY, 32'h1 << ST_MEASURE_BUSY, {what, ": block busy after the step"});
+      measure_wait(count * source.period_ns() / 1000.0 + 20.0, what);
+      done_seen = $realtime;
+      reg_read(REG_EVENTS, at_done);
+      if ($realtime < done_seen + LOSS_WAIT_PAIRS * pair_ns())
+        #(done_seen + LOSS_WAIT_PAIRS * pair_ns() - $realtime);
+      reg_expect(REG_CONTROL, 32'h1, 32'h1, {what, ": run after the wait"});
+      reg_read(REG_EVENTS, after_wait);
+      note($sformatf("%s: step %0.2f us after the MEASURE write began, done seen %0.2f us after the step, EVENTS[10] read %b at done and %b after %0d more pairs",
+                     what, (stepped - started) / 1000.0, (done_seen - stepped) / 1000.0, at_done[EV_CARRIER_LOST],
+                     after_wait[EV_CARRIER_LOST], LOSS_WAIT_PAIRS));
+      if (at_done[EV_CARRIER_LOST] !== 1'b0)
+        fail($sformatf("%s: EVENTS %h at MEASURE done, loss declared before done was seen", what, at_done));
+      if (after_wait[EV_CARRIER_LOST] !== 1'b1)
+        fail($sformatf("%s: EVENTS %h %0d pairs after MEASURE done, loss not declared", what, after_wait, LOSS_WAIT_PAIRS));
+    endtask
+
+    // Stopped first, so that no later loss can set the bit again.
+    task lock_lost_clear(input string what);
+      set_control(1'b0);
+      reg_write(REG_EVENTS, 32'h0);
+      lock_lost_expect(1'b1, {what, ": after a write of 0"});
+      reg_write(REG_EVENTS, EVENTS_LISTED & ~(32'h1 << EV_CARRIER_LOST));
+      lock_lost_expect(1'b1, {what, ": after clearing the other events"});
+      shadow_carrier = {24'h0, 4'(carrier_ki_shift), 4'(carrier_kp_shift)};
+      reg_check_write(REG_CARRIER, shadow_carrier | (32'h1 << EV_CARRIER_LOST), MASK_CARRIER);
+      lock_lost_expect(1'b1, {what, ": after a write of bit 10 to CARRIER"});
+      reg_write(REG_EVENTS, 32'h1 << EV_CARRIER_LOST);
+      reg_expect(REG_EVENTS, EVENTS_LISTED, 32'h0, {what, ": after a write of 1"});
+    endtask
+
+    // A stop clears the carrier loop two cycles after run falls, when run is already low.
+    task stop_while_locked(input string what);
+      reg_write(REG_EVENTS, 32'h1 << EV_CARRIER_LOST);
+      reg_expect(REG_STATUS, 32'h7, 32'h7, {what, ": locked before the stop"});
+      set_control(1'b0);
+      reg_expect(REG_STATUS, 32'h1 << ST_CARRIER_LOCKED, 32'h0, {what, ": lock after the stop"});
+      lock_lost_expect(1'b0, {what, ": after the stop"});
+    endtask
+
+    // A core reset clears a set EVENTS[10].
+    task lock_lost_reset(input string what);
+      lock_lost_expect(1'b1, {what, ": before the core reset"});
+      core_rst_level = 1'b0;
+      #(200.0);
+      @(posedge pins.core_clk);
+      core_rst_level = 1'b1;
+      repeat (6) @(posedge pins.ring_clk);
+      reg_expect(REG_EVENTS, EVENTS_LISTED, 32'h0, {what, ": after the core reset"});
+    endtask
+
     // CARRIER PHASE AND FREQUENCY
     task carrier_restart(input real phase, input real frequency, input int rotation, input string what);
       set_control(1'b0);
@@ -2030,12 +2159,16 @@ package oqpsk_host;
       plan_rates(1);
       link_up("45 degrees");
       bring_up("45 degrees");
+      lock_lost_expect(1'b0, "45 degrees: after lock");
       capture_check(12'h0F0, 1'b1, "45 degrees capture");
       block_and_sums(400, 1'b1, MODEL_LIMIT, "45 degrees", sums, ok);
+      carrier_step(30.0, "45 degrees, step to 75");
+      lock_lost_clear("45 degrees, step to 75");
 
       carrier_restart(90.0, 0.0, 1, "90 degrees, host rotation 1");
       block_only(1'b1, MODEL_LIMIT, "90 degrees, host rotation 1", ok);
 
+      stop_while_locked("90 degrees, host rotation 1");
       carrier_restart(100.0, 1000.0, 0, "1 kHz from 100 degrees");
       rotation = -1;
       for (int n = 0; n < 3; n++) begin
@@ -2048,9 +2181,12 @@ package oqpsk_host;
         // the next store start, and every ring access, an odd number of core cycles later
         slip_ring_clock();
       end
+      late_loss_block(50, 30.0, "1 kHz, step late in a block");
 
       carrier_restart(20.0, 20000.0, 0, "20 kHz");
       block_only(1'b1, MODEL_LIMIT, "20 kHz", ok);
+      carrier_step(30.0, "20 kHz, 30 degree step");
+      lock_lost_reset("20 kHz, 30 degree step");
     endtask
 
     // OFFSET SKEW
@@ -2238,6 +2374,7 @@ package oqpsk_host;
     endtask
 
     // A lane reset also clears the data path, which ends a running measurement without done.
+    // The carrier lock it ends is not a lock loss, so EVENTS[10] stays clear.
     // The lane sends markers on the three edges after its reset pin rises, the last of
     // them in the first lane cycle after the reset ends, and they must be dropped.
     task lane_reset(input int lane);
@@ -2268,7 +2405,7 @@ package oqpsk_host;
       reg_read(REG_STATUS, status);
       if (status[19:16] != 4'h0 || status[ST_MEASURE_BUSY] !== 1'b0 || status[ST_MEASURE_DONE] !== 1'b0)
         fail($sformatf("%s: STATUS %h after release", what, status));
-      clear_events(32'h0000_03F1, 32'h1, what);
+      clear_events(EVENTS_LISTED, 32'h1, what);
       reg_read(REG_SAMPLES, first);
       if (first == second)
         fail($sformatf("%s: SAMPLES did not move after alignment", what));
@@ -2283,7 +2420,7 @@ package oqpsk_host;
       logic [31:0] status;
       logic [31:0] first;
       logic [31:0] second;
-      reg_write(REG_EVENTS, 32'h0000_03F1);
+      reg_write(REG_EVENTS, EVENTS_LISTED);
       reg_expect(REG_STATUS, 32'h000F_0001, 32'h0000_0001, {what, ": aligned before"});
       @(posedge pins.core_clk);
       lane_glitch_ns[lane] = 3.0;
@@ -2296,7 +2433,7 @@ package oqpsk_host;
         fail($sformatf("%s: STATUS %h, expected alignment dropped and no lane in reset", what, status));
       host_recover(what);
       wait_aligned(20.0, what);
-      reg_write(REG_EVENTS, 32'h0000_03F1);
+      reg_write(REG_EVENTS, EVENTS_LISTED);
       reg_read(REG_SAMPLES, first);
       reg_read(REG_SAMPLES, second);
       if (second == first)
@@ -2484,6 +2621,7 @@ package oqpsk_host;
       lane_skew = '{0, 2, 1, 3};
       wander_span = 50.0;
       start_telemetry(10.0e6, 1, "resets");
+      reg_expect(REG_STATUS, 32'h7, 32'h7, "locked before lane 0 reset");
       for (int lane = 0; lane < 4; lane++)
         lane_reset(lane);
       for (int lane = 0; lane < 4; lane++)
@@ -2525,7 +2663,7 @@ package oqpsk_host;
         reg_expect(REG_STATUS, 32'h1 << ST_ALIGNED, 32'h0, {what, ": alignment dropped"});
         host_recover(what);
         wait_aligned(30.0, what);
-        reg_write(REG_EVENTS, 32'h0000_03F1);
+        reg_write(REG_EVENTS, EVENTS_LISTED);
         capture_check(500, 1'b0, {what, ": after recovery"});
       end
     endtask
@@ -2819,10 +2957,10 @@ package oqpsk_host;
       logic [7:0] status;
       bit hung;
       bit aborted;
-      reg_write(REG_EVENTS, 32'h0000_03F1);
+      reg_write(REG_EVENTS, EVENTS_LISTED);
       reg_expect(REG_STATUS, 32'h000F_0001, 32'h0000_0001, {what, ": aligned before"});
       lane_stop[lane] = 1'b1;
-      ring_access(CMD_WRITE, REG_EVENTS, 32'h0000_03F1, echo, status, hung, aborted);
+      ring_access(CMD_WRITE, REG_EVENTS, EVENTS_LISTED, echo, status, hung, aborted);
       if (hung || aborted || status !== RING_DONE)
         fail($sformatf("%s: clear of EVENTS ended %h (hung %0b)", what, status, hung));
       #(1000.0);
@@ -2847,6 +2985,8 @@ package oqpsk_host;
     localparam int LOCK_SCAN_CYCLES = 16000;
 
     longint run_tick;              // ring tick of the frame that set run
+    longint run_start;             // core cycle at which that frame's byte 0 was driven
+    int     lock_cycles;           // cycles from the run write to the lock on the held pair
 
     task control_write(input bit run);
       shadow_control = {28'h0, 2'(host_rotation), zigbee_mode, run};
@@ -2990,6 +3130,128 @@ package oqpsk_host;
       lock_trial(lock_expected, status);
       if (status[ST_CARRIER_LOCKED] !== 1'b1)
         fail($sformatf("%s: not locked at the model's instant (%0d cycles)", what, lock_expected));
+      lock_cycles = lock_expected;
+      set_control(1'b0);
+    endtask
+
+    // LOCK LOSS AGAINST A CLEARING WRITE
+    // Each trial locks on the held pair (-3, 3) from a run write, and then moves the pair to
+    // (0, 4000) at a fixed core cycle after that write, which takes the error average out of
+    // the window at the first pair that carries it. The loss therefore falls at the same cycle
+    // after the run write in every trial, and an access can be placed on any cycle as in
+    // lock_trial. A write performed in the cycle of the first STATUS read that shows the lock
+    // gone acts in the cycle in which the loss is stored, where the set must win over the
+    // clear. A write one cycle later must clear the bit.
+    localparam int LOSS_DELAY = 128;     // cycles after the lock before the pair moves
+
+    task loss_trial_start();
+      source.held_i = -16'sd3;
+      source.held_q = 16'sd3;
+      control_write(1'b0);
+      control_write(1'b1);
+      run_tick = master_first_in;
+      run_start = frame_start_cycle;
+      fork
+        begin
+          while (core_cycle < run_start + lock_cycles + LOSS_DELAY)
+            @(posedge pins.core_clk);
+          source.held_i = 16'sd0;
+          source.held_q = 16'sd4000;
+        end
+      join_none
+    endtask
+
+    // An access performed the given number of core cycles after the run write.
+    task access_at(input int offset, input logic [3:0] command, input logic [7:0] address,
+                   input logic [31:0] wdata, output logic [31:0] rdata);
+      longint tick = run_tick + offset / 8;
+      logic [7:0] status;
+      bit hung;
+      bit aborted;
+      repeat (offset % 8)
+        slip_ring_clock();
+      while (ring_cycle < tick - 1)
+        @(posedge pins.ring_clk);
+      if (ring_cycle != tick - 1)
+        fail($sformatf("lock loss: access for ring tick %0d asked at tick %0d", tick, ring_cycle));
+      ring_access(command, address, wdata, rdata, status, hung, aborted);
+      if (hung || aborted || status !== RING_DONE)
+        fail($sformatf("lock loss: access to %h at offset %0d ended %h", address, offset, status));
+      if (master_first_in != tick)
+        fail($sformatf("lock loss: access started at ring tick %0d, not %0d", master_first_in, tick));
+      if (offset % 2 == 1)
+        slip_ring_clock();
+    endtask
+
+    task clear_against_loss();
+      string what = "lock loss against a clear";
+      logic [31:0] status;
+      logic [31:0] events;
+      int offset = 0;
+      int low = -1;
+      int high = -1;
+      logic lost_first;
+      logic lost_second;
+
+      // reads back to back from before the pair moves until the lock is seen gone
+      loss_trial_start();
+      while (ring_cycle < run_tick + (lock_cycles + LOSS_DELAY) / 8 - 12)
+        @(posedge pins.ring_clk);
+      while (high < 0 && offset < lock_cycles + LOSS_DELAY + 2000) begin
+        reg_read(REG_STATUS, status);
+        offset = 8 * int'(master_first_in - run_tick);
+        if (status[ST_CARRIER_LOCKED])
+          low = offset;
+        else
+          high = offset;
+      end
+      if (low < 0 || high < 0 || status[ST_ALIGNED] !== 1'b1) begin
+        fail($sformatf("%s: no read before the loss showed the lock, or none after it showed the loss while aligned (STATUS %h)",
+                       what, status));
+        return;
+      end
+      lock_lost_expect(1'b1, {what, ": after the loss"});
+
+      // first STATUS read that shows the lock gone; the detector decides once a pair, every
+      // four cycles, so only offsets lock_cycles + 4n are tried
+      low = lock_cycles + 4 * ((low - lock_cycles) / 4);
+      high = lock_cycles + 4 * ((high - lock_cycles + 3) / 4);
+      while (high - low > 4) begin
+        int middle = low + 4 * ((high - low) / 8);
+        loss_trial_start();
+        access_at(middle, CMD_READ, REG_STATUS, 32'h0, status);
+        if (status[ST_CARRIER_LOCKED])
+          low = middle;
+        else
+          high = middle;
+      end
+      note($sformatf("%s: lock first read gone %0d cycles after the run write", what, high));
+
+      loss_trial_start();
+      access_at(high, CMD_WRITE, REG_EVENTS, 32'h1 << EV_CARRIER_LOST, events);
+      lock_lost_expect(1'b1, $sformatf("%s: clear in the cycle of the set (%0d cycles)", what, high));
+      loss_trial_start();
+      access_at(high + 1, CMD_WRITE, REG_EVENTS, 32'h1 << EV_CARRIER_LOST, events);
+      lock_lost_expect(1'b0, $sformatf("%s: clear one cycle after the set (%0d cycles)", what, high + 1));
+
+      // On the pair grid of the search, STATUS[2] falls on the edge that performs a read at
+      // high - 1, and the bit reads 1 from the second edge after it. Every trial ends in a loss, so the bit is cleared
+      // before each read of EVENTS.
+      loss_trial_start();
+      reg_write(REG_EVENTS, 32'h1 << EV_CARRIER_LOST);
+      access_at(high, CMD_READ, REG_EVENTS, 32'h0, events);
+      lost_first = events[EV_CARRIER_LOST];
+      loss_trial_start();
+      reg_write(REG_EVENTS, 32'h1 << EV_CARRIER_LOST);
+      access_at(high + 1, CMD_READ, REG_EVENTS, 32'h0, events);
+      lost_second = events[EV_CARRIER_LOST];
+      note($sformatf("%s: EVENTS[10] read %b at %0d cycles and %b at %0d", what, lost_first, high, lost_second, high + 1));
+      if (lost_first !== 1'b0)
+        fail($sformatf("%s: EVENTS[10] set at %0d cycles, on the first edge after the lock fell", what, high));
+      if (lost_second !== 1'b1)
+        fail($sformatf("%s: EVENTS[10] clear at %0d cycles, not set by the second edge after the lock fell", what, high + 1));
+      source.held_i = -16'sd3;
+      source.held_q = 16'sd3;
       set_control(1'b0);
     endtask
 
@@ -3158,6 +3420,7 @@ package oqpsk_host;
       held_corner(-8000, 0);
       held_corner(0, 8000);
       lock_instant();
+      clear_against_loss();
       audit_registers("exact");
       cleared_filter_lines();
       store_cut_pair();
diff --git a/tb/oqpsk_model.sv b/tb/oqpsk_model.sv
index af1826f..b0b2eb3 100644
--- a/tb/oqpsk_model.sv
+++ b/tb/oqpsk_model.sv
@@ -26,7 +26,7 @@ package oqpsk_model;
   localparam logic [7:0] REG_OCCUPANCY2 = 8'h12;
   localparam logic [7:0] REG_LANE_DELAY = 8'h13;
 
-  localparam logic [31:0] ID_VALUE = 32'h0A5B_0100;
+  localparam logic [31:0] ID_VALUE = 32'h0A5B_0101;
 
   // STATUS BITS
   localparam int ST_ALIGNED        = 0;
@@ -45,6 +45,8 @@ package oqpsk_model;
   localparam int EV_REALIGN = 0;
   localparam int EV_FLAGGED = 8;
   localparam int EV_DROPPED = 9;
+  localparam int EV_CARRIER_LOST = 10;
+  localparam logic [31:0] EVENTS_LISTED = 32'h0000_07F1;
 
   // RING FRAMES
   localparam int FRAME_BYTES = 7;
