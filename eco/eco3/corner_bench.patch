# -----------------------------------------------------------------------------
# corner_bench.patch
# ECO 3: sync_lost corner runs and the stall loss in bit 3
# -----------------------------------------------------------------------------
--- a/tests/timing_unit_corner_tb.sv
+++ b/tests/timing_unit_corner_tb.sv
@@ -28,9 +28,13 @@
 
   // Control and partition registers
   localparam int GENERATOR_CONTROL = 8'h00;
+  localparam int PRESCALE          = 8'h01;
+  localparam int ANGLE_OFFSET      = 8'h02;
   localparam int STATUS            = 8'h03;
   localparam int TOOTH_PERIOD      = 8'h04;
   localparam int ANGLE             = 8'h05;
+  localparam int TIME_0            = 8'h06;
+  localparam int TIME_1            = 8'h07;
   localparam int EVENT_DROPS       = 8'h08;
   localparam int CHANNEL_ENABLE    = 8'h00;
   localparam int CHANNEL_POLARITY  = 8'h01;
@@ -325,6 +329,19 @@
   int          wheel_count;
   int unsigned last_crank_sample;
 
+  // Planned teeth and cam pulses, by the edge at which each rise is sampled,
+  // for the runs that need a loss of synchronization at a chosen edge
+  localparam int PLAN_PULSE = 8;
+
+  bit          plan_on;
+  int unsigned crank_plan [$];
+  int unsigned cam_plan [$];
+
+  function automatic bit planned_high(ref int unsigned plan [$], input int unsigned sample);
+    while (plan.size() > 0 && plan[0] + PLAN_PULSE <= sample) void'(plan.pop_front());
+    return plan.size() > 0 && plan[0] <= sample;
+  endfunction
+
   always @(negedge clk) begin
     if (wheel_on) begin
       crank_in  = wheel_position <= 57 && wheel_count < wheel_period / 2;
@@ -337,6 +354,9 @@
           wheel_revolution ^= 1;
         end
       end
+    end else if (plan_on) begin
+      crank_in  = planned_high(crank_plan, cycle + 1);
+      cam_in[0] = planned_high(cam_plan, cycle + 1);
     end
   end
 
@@ -410,7 +430,8 @@
     // Shortly before the timeout: still synchronized, angle held
     wait_edge(stall_edge - 300);
     control_read(STATUS, value);
-    if (value[1:0] !== 2'b01) fail($sformatf("STATUS %08x before the timeout, synchronized expected", value));
+    if (value[1:0] !== 2'b01 || value[3] !== 1'b0)
+      fail($sformatf("STATUS %08x before the timeout, synchronized with no loss expected", value));
     control_read(ANGLE, angle_before);
     if (angle_before[12:0] !== HELD_ANGLE)
       fail($sformatf("ANGLE %0d before the timeout, %0d expected", angle_before[12:0], HELD_ANGLE));
@@ -419,8 +440,8 @@
     wait_edge(stall_edge + 50);
     control_read(STATUS, value);
     $display("STATUS after the timeout: %08x", value);
-    if (value[1:0] !== 2'b10) fail($sformatf("STATUS %08x after the timeout, stalled and not synchronized expected",
-                                             value));
+    if (value[1:0] !== 2'b10 || value[3] !== 1'b1)
+      fail($sformatf("STATUS %08x after the timeout, stalled, not synchronized and sync_lost expected", value));
     control_read(ANGLE, value);
     if (value !== angle_before) fail($sformatf("ANGLE moved from %08x to %08x in the stall", angle_before, value));
     if (falls[0].size() != 1 || falls[0][0] != fall_expected)
@@ -443,7 +464,8 @@
     wheel_start(STALL_PERIOD, 1, 38);
     cycles(TOOTH_FLAG_DELAY + 2);
     control_read(STATUS, value);
-    if (value[1:0] !== 2'b00) fail($sformatf("STATUS %08x after the next tooth, neither flag expected", value));
+    if (value[1:0] !== 2'b00 || value[3] !== 1'b0)
+      fail($sformatf("STATUS %08x after the next tooth, neither flag and sync_lost cleared expected", value));
     control_read(TOOTH_PERIOD, value);
     if (value !== 32'h00FF_FFFF)
       fail($sformatf("TOOTH_PERIOD %08x after the stall, the saturated count 00ffffff expected", value));
@@ -1387,6 +1409,268 @@
   endtask
 
   // ===========================================================================
+  // ECO 3 helpers
+  // ===========================================================================
+
+  // Fast teeth and the shortest filter. Bit 0 of STATUS falls at the edge at
+  // which the tooth-edge flag of the losing tooth is set, the sample edge
+  // plus the filter length plus 2, and a STATUS read finishes 3 edges after
+  // its header while the response buffer is empty.
+  localparam int SYNC_PERIOD   = 24;
+  localparam int SYNC_FILTER   = 1;
+  localparam int SYNC_DELAY    = SYNC_FILTER + 2;
+  localparam int READ_FINISH   = 3;
+  localparam int SYNC_PAUSE    = 3 * SYNC_PERIOD;
+  localparam int UNLISTED [3]  = '{8'h09, 8'h83, 8'hFF};
+
+  // STATUS fields that are defined whatever the generator state: bit 0
+  // synchronized, bit 1 stalled and bit 3 sync_lost
+  localparam logic [31:0] FLAG_BITS = 32'h0000_000B;
+
+  int unsigned last_tooth;
+
+  function automatic int unsigned next_tooth();
+    return cycle + 10 > last_tooth + SYNC_PAUSE ? cycle + 10 : last_tooth + SYNC_PAUSE;
+  endfunction
+
+  function automatic void plan_tooth(int unsigned sample);
+    crank_plan.push_back(sample);
+    last_tooth = sample;
+  endfunction
+
+  // Three teeth one period apart, a cam pulse and a gap of three periods:
+  // tooth 0 at the returned edge. From a paused synchronized generator the
+  // first tooth is a gap after another tooth and loses synchronization.
+  function automatic int unsigned plan_sync(int unsigned first);
+    plan_tooth(first);
+    plan_tooth(first + SYNC_PERIOD);
+    plan_tooth(first + 2 * SYNC_PERIOD);
+    cam_plan.push_back(first + 3 * SYNC_PERIOD);
+    plan_tooth(first + 5 * SYNC_PERIOD);
+    return last_tooth;
+  endfunction
+
+  // A paused generator at tooth 0 loses synchronization at the tooth sampled
+  // at edge loss (rule 4). With regain, a normal tooth, a cam pulse and a gap
+  // give tooth 0 again (rule 1) at the returned edge.
+  function automatic int unsigned plan_loss(int unsigned loss, bit regain);
+    plan_tooth(loss);
+    if (regain) begin
+      plan_tooth(loss + SYNC_PERIOD);
+      cam_plan.push_back(loss + 2 * SYNC_PERIOD);
+      plan_tooth(loss + 4 * SYNC_PERIOD);
+    end
+    return last_tooth;
+  endfunction
+
+  task automatic plan_start();
+    crank_plan.delete();
+    cam_plan.delete();
+    last_tooth = 0;
+    plan_on    = 1;
+    control_write(GENERATOR_CONTROL, {16'd0, 8'(SYNC_FILTER), 8'h01});
+  endtask
+
+  task automatic status_read(output logic [31:0] value, output int unsigned finish);
+    control_read(STATUS, value);
+    finish = first_accept + READ_FINISH;
+  endtask
+
+  // Exact STATUS word
+  task automatic expect_status(logic [31:0] expected, string when);
+    logic [31:0]  value;
+    int unsigned  finish;
+    status_read(value, finish);
+    if (value !== expected) fail($sformatf("%s: STATUS %08x, %08x expected", when, value, expected));
+  endtask
+
+  // STATUS flags alone, for a generator that is not synchronized
+  task automatic expect_flags(bit lost, string when);
+    logic [31:0]  value;
+    int unsigned  finish;
+    status_read(value, finish);
+    if ((value & FLAG_BITS) !== (lost ? 32'h8 : 32'h0))
+      fail($sformatf("%s: STATUS %08x, not synchronized, not stalled and sync_lost %0d expected", when, value, lost));
+  endtask
+
+  task automatic expect_register(int address, logic [31:0] expected, string when);
+    logic [31:0] value;
+    control_read(address, value);
+    if (value !== expected)
+      fail($sformatf("%s: control register 0x%02x reads %08x, %08x expected", when, address, value, expected));
+  endtask
+
+  // ===========================================================================
+  // Test: sticky loss of synchronization
+  // ===========================================================================
+
+  task automatic test_sync_lost();
+    logic [31:0]  value;
+    logic [63:0]  descriptor_value;
+    response_t    response;
+    int unsigned  tooth_0;
+    int unsigned  loss;
+
+    // First command after reset
+    expect_status(32'h0000_0000, "first command after reset");
+
+    // Synchronized, no loss yet
+    plan_start();
+    tooth_0 = plan_sync(next_tooth());
+    wait_edge(tooth_0 + SYNC_DELAY + 2);
+    expect_status(32'h0000_0001, "first synchronization");
+
+    // Lost by rule 4 and found again by rule 1 before the next read: bit 0
+    // reads 1 throughout, and only bit 3 shows the loss
+    tooth_0 = plan_loss(next_tooth(), 1);
+    wait_edge(tooth_0 + SYNC_DELAY + 2);
+    expect_status(32'h0000_0009, "loss regained before the read");
+    expect_status(32'h0000_0001, "read after the read that showed the loss");
+
+    // Every other register with the flag set reads as before ECO 3 and leaves
+    // the flag. The generator waits at tooth 0, its angle held at the last
+    // step, 63, and TOOTH_PERIOD holds the gap period divided by 3.
+    tooth_0 = plan_loss(next_tooth(), 1);
+    wait_edge(tooth_0 + SYNC_DELAY + 2 + 2 * STEPS_PER_TOOTH);
+    control_read(TIME_0, value);
+    if (value !== first_accept) fail($sformatf("TIME_0 reads %0d, %0d expected", value, first_accept));
+    control_read(TIME_1, value);
+    if (value !== first_accept) fail($sformatf("TIME_1 reads %0d, %0d expected", value, first_accept));
+    expect_register(GENERATOR_CONTROL, {16'd0, 8'(SYNC_FILTER), 8'h01}, "flag set");
+    expect_register(TOOTH_PERIOD, SYNC_PERIOD, "flag set");
+    expect_register(ANGLE, {3'd0, 13'd63, 3'd0, 13'd63}, "flag set");
+    expect_register(EVENT_DROPS, 0, "flag set");
+    foreach (UNLISTED[i]) expect_register(UNLISTED[i], 0, "flag set");
+    control_write(PRESCALE, 32'hFFFF_00A8);
+    expect_register(PRESCALE, 32'h0000_00A8, "flag set");
+    control_write(ANGLE_OFFSET, 32'hFFFF_E008);
+    expect_register(ANGLE_OFFSET, 32'h0000_0008, "flag set");
+    expect_register(ANGLE, {3'd0, 13'd71, 3'd0, 13'd63}, "flag set, offset 8");
+    control_write(STATUS, 32'hFFFF_FFFF);
+    control_write(UNLISTED[1], 32'hFFFF_FFFF);
+
+    // Other commands whose header ends in 0x03
+    descriptor_write(0, STATUS, KNOWN_WORD);
+    descriptor_read(0, STATUS, descriptor_value);
+    if (descriptor_value !== KNOWN_WORD) fail($sformatf("descriptor word reads %016x", descriptor_value));
+    partition_write(0, ANGLE_WINDOW, 16'h0003);
+    partition_write(0, ANGLE_WINDOW, 16'h0008);
+
+    // Header bits 27:8 are ignored, so this is a STATUS read
+    command('{{CONTROL_READ, 20'hABCDE, 8'(STATUS)}}, response);
+    if (response.data[0] !== 32'h0000_0009)
+      fail($sformatf("after reads of every other register and writes to STATUS: STATUS %08x, 00000009 expected",
+                     response.data[0]));
+    expect_status(32'h0000_0001, "second read after the other registers");
+    control_write(PRESCALE, 0);
+    control_write(ANGLE_OFFSET, 0);
+
+    // Two losses between two reads show as one
+    tooth_0 = plan_loss(next_tooth(), 1);
+    tooth_0 = plan_loss(next_tooth(), 1);
+    wait_edge(tooth_0 + SYNC_DELAY + 2);
+    expect_status(32'h0000_0009, "two losses between reads");
+    expect_status(32'h0000_0001, "read after two losses");
+
+    // Reads while not synchronized: the first shows the loss, the next not
+    loss = plan_loss(next_tooth(), 0);
+    wait_edge(loss + SYNC_DELAY + 5);
+    expect_flags(1, "first read after a loss that lasts");
+    expect_flags(0, "second read after a loss that lasts");
+    tooth_0 = plan_sync(next_tooth());
+    wait_edge(tooth_0 + SYNC_DELAY + 2);
+    expect_status(32'h0000_0001, "synchronized again, which sets nothing");
+
+    // Loss by clearing the enable
+    control_write(GENERATOR_CONTROL, {16'd0, 8'(SYNC_FILTER), 8'h00});
+    cycles(5);
+    expect_flags(1, "first read after the enable was cleared");
+    expect_flags(0, "second read after the enable was cleared");
+
+    // A reset clears the flag, and a STATUS read as the first command after
+    // it reads 0
+    plan_start();
+    tooth_0 = plan_sync(next_tooth());
+    loss = plan_loss(tooth_0 + SYNC_PAUSE, 0);
+    wait_edge(loss + SYNC_DELAY + 5);
+    $display("%0d cycles before the reset", cycle);
+    plan_on  = 0;
+    crank_in = 1'b0;
+    cam_in   = 2'b00;
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (3) @(posedge clk);
+    @(negedge clk);
+    rst_n = 1'b1;
+    wait_edge(5);
+    expect_status(32'h0000_0000, "first command after a reset with the flag set");
+    expect_status(32'h0000_0000, "second command after a reset with the flag set");
+  endtask
+
+  // ===========================================================================
+  // Test: loss of synchronization at and around the read edge
+  // ===========================================================================
+
+  // The STATUS read's header moves from 3 edges before to 3 after the
+  // sample edge of the losing tooth, so that the read finishes from 3 edges
+  // before the fall to 3 after it. A second read follows at once, and a
+  // third after the generator is synchronized again.
+  localparam int EDGE_OFFSETS = 3;
+
+  task automatic test_sync_lost_edges();
+    logic [31:0]  first_value;
+    logic [31:0]  second_value;
+    logic [31:0]  expected;
+    int unsigned  first_finish;
+    int unsigned  second_finish;
+    int unsigned  tooth_0;
+    int unsigned  loss;
+    int unsigned  fall;
+    int unsigned  last;
+    response_t    response;
+    bit           early;
+
+    plan_start();
+    tooth_0 = plan_sync(next_tooth());
+    wait_edge(tooth_0 + SYNC_DELAY + 2);
+    expect_status(32'h0000_0001, "first synchronization");
+
+    $display("offset  read edge  fall edge  first read  second read");
+    for (int offset = -EDGE_OFFSETS; offset <= EDGE_OFFSETS; offset++) begin
+      loss    = next_tooth();
+      fall    = loss + SYNC_DELAY;
+      tooth_0 = plan_loss(loss, 1);
+      send_at(fall + offset - READ_FINISH, '{{CONTROL_READ, 20'd0, 8'(STATUS)}}, last);
+      next_response(response);
+      first_value  = response.data[0];
+      first_finish = first_accept + READ_FINISH;
+      status_read(second_value, second_finish);
+      $display("%6d  %9d  %9d  %08x    %08x", offset, first_finish, fall, first_value, second_value);
+      if (second_finish + 1 >= tooth_0 + SYNC_DELAY) fail($sformatf("offset %0d: second read too late", offset));
+
+      // A read that finishes at the fall or before it sees bit 0 still set
+      // and no loss, and the flag is set for the next read. One after the
+      // fall sees the loss and clears it.
+      early = first_finish <= fall;
+      if (early) begin
+        if (first_value !== 32'h0000_0001)
+          fail($sformatf("offset %0d: read at edge %0d, fall at %0d: STATUS %08x, 00000001 expected", offset,
+                         first_finish, fall, first_value));
+      end else if ((first_value & FLAG_BITS) !== 32'h8) begin
+        fail($sformatf("offset %0d: read at edge %0d, fall at %0d: STATUS %08x, not synchronized and sync_lost expected",
+                       offset, first_finish, fall, first_value));
+      end
+      expected = early ? 32'h8 : 32'h0;
+      if ((second_value & FLAG_BITS) !== expected)
+        fail($sformatf("offset %0d: second read STATUS %08x, bit 0 clear and sync_lost %0d expected", offset,
+                       second_value, early));
+
+      wait_edge(tooth_0 + SYNC_DELAY + 2);
+      expect_status(32'h0000_0001, $sformatf("offset %0d, synchronized again", offset));
+    end
+  endtask
+
+  // ===========================================================================
   // Main
   // ===========================================================================
 
@@ -1420,6 +1704,8 @@
       "restart":      test_restart();
       "restart_wrap": test_restart_wrap();
       "run_set":      test_run_set();
+      "sync_lost":       test_sync_lost();
+      "sync_lost_edges": test_sync_lost_edges();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
