# -----------------------------------------------------------------------------
# corner_bench.patch
# ECO 1: restart and replay mark corner runs
# -----------------------------------------------------------------------------
--- a/tests/timing_unit_corner_tb.sv
+++ b/tests/timing_unit_corner_tb.sv
@@ -298,9 +298,9 @@
     data = response.data[0];
   endtask
 
-  // Setting the run bit alone leaves the index where the last refill put it
-  // in this RTL, where section 5.2 of the interface specification has it
-  // return to 0. Every restart therefore writes the queue entry first.
+  // Release 1.0 left the index where the last refill put it when the run bit
+  // was set. These runs write the queue entry before each run, so that they
+  // hold on both releases, and the restart runs set the run bit alone.
   task automatic restart(int partition, int cell_number, int bank, int base, int last);
     queue_write(partition, cell_number, bank, base, last);
     queue_run(partition, cell_number, 1);
@@ -979,6 +979,414 @@
   endtask
 
   // ===========================================================================
+  // Restart helpers
+  // ===========================================================================
+
+  // Four entries: A, X and two chained tails, the last unchained. Played from
+  // the first entry they pulse for 4, 20, 5 and 7 cycles, and the cell then
+  // halts.
+  localparam int TAIL_WIDTH [2] = '{5, 7};
+  localparam int ENTRY_WIDTH [4] = '{A_WIDTH, X_WIDTH, TAIL_WIDTH[0], TAIL_WIDTH[1]};
+
+  task automatic load_tails(int bank, int base, int channel);
+    descriptor_write(bank, base + 1, second_of(channel));
+    descriptor_write(bank, base + 2, descriptor(3, TAIL_WIDTH[0], 0, channel, 0, 1));
+    descriptor_write(bank, base + 3, descriptor(3, TAIL_WIDTH[1], 0, channel, 0, 0));
+  endtask
+
+  // Sends a packet gap edges after the stream is ready again, or at the
+  // first ready edge for a gap of 0
+  task automatic send_after_ready(input logic [31:0] words [$], int gap, output int unsigned last_edge);
+    if (gap > 0) begin
+      while (host_cmd_ready !== 1'b1) @(negedge clk);
+      cycles(gap - 1);
+    end
+    send(words, last_edge);
+  endtask
+
+  task automatic queue_read_word(logic [31:0] header, output logic [31:0] data, output int unsigned header_edge);
+    response_t response;
+    command('{header}, response);
+    data        = response.data[0];
+    header_edge = first_accept;
+  endtask
+
+  function automatic string queue_text(logic [31:0] word);
+    return $sformatf("index %0d wrapped %0d run %0d", word[31:24], word[19], word[18]);
+  endfunction
+
+  function automatic bit entry_is(logic [31:0] word, int index, bit wrapped, bit run);
+    return word[31:24] === 8'(index) && word[19] === wrapped && word[18] === run;
+  endfunction
+
+  // ===========================================================================
+  // Test: restart after a discarded refill
+  // ===========================================================================
+
+  // The QUEUE_RUN 0 header moves over the third refill as in the run_clear
+  // run, and the restart header follows at the first ready edge or up to 3
+  // edges later. Four other cells of the partition stream from the same bank
+  // meanwhile. Whether the stop meets the third refill at its issue depends
+  // on the phase of the streams, so the gap of 0 comes three times.
+  localparam int RESTART_STREAMS  = 4;
+  localparam int RESTART_GAPS [6] = '{0, 1, 0, 2, 0, 3};
+  localparam int STREAM_BASE      = 160;
+
+  // The first entry rises 7 or 8 cycles after the run bit is set on an idle
+  // partition, and each stream can be served once ahead of it.
+  localparam int FIRST_RISE_BOUND = 8 + RESTART_STREAMS;
+
+  task automatic test_restart();
+    localparam int PARTITION = 2;
+    localparam int CELL      = 7;
+    localparam int BANK      = 3;
+    localparam int BASE      = 80;
+    localparam int BIT       = 16 * PARTITION + CELL;
+    int unsigned  start;
+    int unsigned  stopped;
+    int unsigned  restarted;
+    response_t    response;
+    pulse_t       list [$];
+    pulse_t       replayed [$];
+    bit           played;
+
+    partition_write(PARTITION, CHANNEL_ENABLE, 16'hFFFF);
+    partition_write(PARTITION, EVENT_ENABLE, 0);
+    load_tails(BANK, BASE, CELL);
+    for (int c = 0; c < RESTART_STREAMS; c++) begin
+      for (int i = 0; i < STREAM_LENGTH; i++)
+        descriptor_write(BANK, STREAM_BASE + c * STREAM_LENGTH + i, descriptor(1 + i % 2, 1 + i, 0, c, 0, 1));
+      restart(PARTITION, c, BANK, STREAM_BASE + c * STREAM_LENGTH, STREAM_LENGTH - 1);
+    end
+
+    $display("offset  gap  stop  restart  pulses after the restart");
+    for (int offset = -6; offset <= 6; offset++) begin
+      foreach (RESTART_GAPS[round]) begin
+        int gap;
+        gap = RESTART_GAPS[round];
+        start = cycle + LEAD;
+        descriptor_write(BANK, BASE, first_of(start, CELL));
+        clear_channels();
+        restart(PARTITION, CELL, BANK, BASE, 3);
+
+        // Stop, then set the run bit alone
+        send_at(start + STOP_NOMINAL + offset, '{queue_header(QUEUE_RUN, PARTITION, CELL)}, stopped);
+        send_after_ready('{queue_header(QUEUE_RUN, PARTITION, CELL) | 32'd1}, gap, restarted);
+        next_response(response);
+        next_response(response);
+        wait_edge(restarted + 150);
+
+        // The run bit is set 3 edges after the header, and nothing of the
+        // stopped sequence rises after that
+        pulses_of(BIT, list);
+        replayed = {};
+        foreach (list[i]) if (list[i].rise > restarted + 3) replayed.push_back(list[i]);
+        $display("%6d  %3d  %4d  %7d %s", offset, gap, stopped - start, restarted - stopped,
+                 describe(replayed, restarted));
+        played = replayed.size() == 4;
+        foreach (replayed[i]) if (i < 4 && replayed[i].width != ENTRY_WIDTH[i]) played = 0;
+        if (!played)
+          fail($sformatf("offset %0d gap %0d: pulses%s after the restart, widths 4 20 5 7 of entries 0 to 3 expected",
+                         offset, gap, describe(replayed, restarted)));
+        else if (replayed[0].rise > restarted + 3 + FIRST_RISE_BOUND)
+          fail($sformatf("offset %0d gap %0d: first entry rose %0d cycles after the restart", offset, gap,
+                         replayed[0].rise - restarted));
+        for (int c = 0; c < RESTART_STREAMS; c++)
+          if (rises[16 * PARTITION + c].size() == 0) fail($sformatf("offset %0d gap %0d: stream of cell %0d stopped",
+                                                                   offset, gap, c));
+        queue_run(PARTITION, CELL, 0);
+      end
+    end
+    for (int c = 0; c < RESTART_STREAMS; c++) queue_run(PARTITION, c, 0);
+  endtask
+
+  // ===========================================================================
+  // Test: restart of a wrapped queue
+  // ===========================================================================
+
+  // A one-entry angle queue wraps at every refill, so after its first pulse
+  // the index is 0 with the wrapped bit set. Restarted there, the first
+  // refill must not be marked as a replay. The mark shows at the ports by the
+  // angle start rule: inside the window the entry fires at once, where a
+  // replay waits for the next engine cycle, and past the window it reports a
+  // missed start, which a replay never does.
+  localparam int WRAP_PERIOD  = 128;
+  localparam int WRAP_WINDOW  = 1024;
+  localparam int WRAP_LEAD    = 150;
+  localparam int WRAP_WIDTH   = 6;
+  localparam int WRAP_ROUNDS  = 3;
+  localparam int STEP_CYCLES  = WRAP_PERIOD / 64;
+
+  // An angle start rises 8 or 9 cycles after the run bit is set, one more
+  // than a time start, because the change of base skips the first compare.
+  localparam int WRAP_RISE_BOUND = 9;
+
+  task automatic test_restart_wrap();
+    localparam int PARTITION = 1;
+    localparam int CELL      = 9;
+    localparam int BANK      = 1;
+    localparam int BASE      = 200;
+    localparam int BIT       = 16 * PARTITION + CELL;
+    logic [31:0]  value;
+    logic [31:0]  entry;
+    int           angle;
+    int           start_angle;
+    int unsigned  first_rise;
+    int unsigned  restarted;
+    int unsigned  read_edge;
+    int           missed;
+    int           starts;
+    response_t    response;
+    pulse_t       replayed [$];
+
+    partition_write(PARTITION, CHANNEL_ENABLE, 16'(1 << CELL));
+    partition_write(PARTITION, ANGLE_WINDOW, WRAP_WINDOW);
+    control_write(GENERATOR_CONTROL, {16'd0, 8'(FILTER_LENGTH), 8'h01});
+    cycles(2 * WRAP_PERIOD);
+    wheel_start(WRAP_PERIOD, 1, 38);
+    do begin
+      cycles(WRAP_PERIOD);
+      control_read(STATUS, value);
+    end while (!value[0] && cycle < 100_000);
+    if (!value[0]) fail("generator did not synchronize");
+
+    for (int round = 0; round < WRAP_ROUNDS; round++) begin
+      // A start a little ahead of the angle, played once from a fresh entry
+      control_read(ANGLE, value);
+      angle       = value[12:0];
+      start_angle = (angle + WRAP_LEAD) % ANGLE_STEPS;
+      descriptor_write(BANK, BASE, descriptor(start_angle, WRAP_WIDTH, 2, CELL, 0, 0));
+      clear_channels();
+      events.delete();
+      restart(PARTITION, CELL, BANK, BASE, 0);
+      while (rises[BIT].size() == 0 && cycle < 100_000) @(negedge clk);
+      if (rises[BIT].size() == 0) begin
+        fail($sformatf("round %0d: the fresh entry never fired", round));
+        break;
+      end
+      first_rise = rises[BIT][0];
+      wait_edge(first_rise + 60);
+
+      // Stopped inside the window: index 0, wrapped
+      queue_run(PARTITION, CELL, 0);
+      queue_read_word(queue_header(QUEUE_READ, PARTITION, CELL), entry, read_edge);
+      if (entry[31:24] !== 0 || entry[19] !== 1'b1 || entry[18] !== 1'b0)
+        fail($sformatf("round %0d: %s when stopped, index 0 wrapped 1 run 0 expected", round, queue_text(entry)));
+
+      // Restarted inside the window: the entry reads unwrapped and fires once
+      clear_channels();
+      events.delete();
+      send('{queue_header(QUEUE_RUN, PARTITION, CELL) | 32'd1}, restarted);
+      send('{queue_header(QUEUE_READ, PARTITION, CELL)}, read_edge);
+      next_response(response);
+      next_response(response);
+      entry = response.data[0];
+      wait_edge(restarted + 150);
+      pulses_of(BIT, replayed);
+      starts = 0;
+      foreach (events[i])
+        if (events[i].word[27:26] == 2'(PARTITION) && events[i].word[20:16] == 5'(CELL) && events[i].word[25:24] == 2'd0)
+          starts++;
+      $display("round %0d: start %0d, read %0d edges after the restart header: %s, pulses%s", round, start_angle,
+               read_edge - restarted, queue_text(entry), describe(replayed, restarted));
+      if (entry[31:24] !== 0 || entry[19] !== 1'b0 || entry[18] !== 1'b1)
+        fail($sformatf("round %0d: %s after the restart, index 0 wrapped 0 run 1 expected", round, queue_text(entry)));
+      if (replayed.size() != 1 || replayed[0].width != WRAP_WIDTH || starts != 1)
+        fail($sformatf("round %0d: restart inside the window gave pulses%s and %0d start events, one pulse expected",
+                       round, describe(replayed, restarted), starts));
+      else if (replayed[0].rise > restarted + 3 + WRAP_RISE_BOUND)
+        fail($sformatf("round %0d: restarted entry rose %0d cycles after the header", round,
+                       replayed[0].rise - restarted));
+
+      // Restarted past the window: a missed start
+      wait_edge(first_rise + STEP_CYCLES * (WRAP_WINDOW + 200));
+      queue_run(PARTITION, CELL, 0);
+      clear_channels();
+      events.delete();
+      send('{queue_header(QUEUE_RUN, PARTITION, CELL) | 32'd1}, restarted);
+      next_response(response);
+      wait_edge(restarted + 150);
+      missed = 0;
+      foreach (events[i])
+        if (events[i].word[27:26] == 2'(PARTITION) && events[i].word[20:16] == 5'(CELL)) begin
+          if (events[i].word[25:24] == 2'd2) missed++;
+          else fail($sformatf("round %0d: event %08x after the restart past the window", round, events[i].word));
+        end
+      $display("round %0d: restart past the window, %0d missed-start events", round, missed);
+      if (missed != 1) fail($sformatf("round %0d: %0d missed-start events after the restart past the window, 1 expected",
+                                      round, missed));
+      if (rises[BIT].size() != 0) fail($sformatf("round %0d: pulse after the restart past the window", round));
+      queue_run(PARTITION, CELL, 0);
+    end
+    wheel_stop();
+  endtask
+
+  // ===========================================================================
+  // Test: run bit writes around the queue entry
+  // ===========================================================================
+
+  // Three entries that pulse and halt leave the index at 1 with the wrapped
+  // bit set, because the cell prefetches the first entry again before it
+  // halts.
+  task automatic play_and_stop(int partition, int cell_number, int bank, int base);
+    restart(partition, cell_number, bank, base, 2);
+    cycles(100);
+    queue_run(partition, cell_number, 0);
+  endtask
+
+  task automatic test_run_set();
+    localparam int PARTITION   = 3;
+    localparam int CELL        = 2;
+    localparam int BANK        = 0;
+    localparam int BASE        = 120;
+    localparam int NEIGHBOUR   = 11;
+    localparam int OTHER_BASE  = 140;
+    localparam int RUNNING     = 6;
+    localparam int RUN_BASE    = 40;
+    localparam int SHARED_BASE = 240;
+    localparam int BIT         = 16 * PARTITION + RUNNING;
+    logic [31:0]  entry;
+    logic [31:0]  stopped_entry;
+    int unsigned  restarted;
+    int unsigned  read_edge;
+    int unsigned  start;
+    int unsigned  last;
+    int unsigned  tail;
+    response_t    response;
+    pulse_t       list [$];
+
+    partition_write(PARTITION, CHANNEL_ENABLE, 16'hFFFF);
+    partition_write(PARTITION, EVENT_ENABLE, 0);
+    for (int i = 0; i < 3; i++) begin
+      descriptor_write(BANK, BASE + i, descriptor(i == 0 ? 0 : 2, 3 + i, 0, CELL, 0, i < 2));
+      descriptor_write(BANK, OTHER_BASE + i, descriptor(i == 0 ? 0 : 2, 3 + i, 0, NEIGHBOUR, 0, i < 2));
+    end
+
+    // QUEUE_READ just before and just after a restart
+    play_and_stop(PARTITION, CELL, BANK, BASE);
+    queue_read_word(queue_header(QUEUE_READ, PARTITION, CELL), stopped_entry, read_edge);
+    $display("stopped: %s", queue_text(stopped_entry));
+    if (stopped_entry[31:24] !== 1 || stopped_entry[19] !== 1'b1 || stopped_entry[18] !== 1'b0)
+      fail($sformatf("stopped queue reads %s, index 1 wrapped 1 run 0 expected", queue_text(stopped_entry)));
+
+    send('{queue_header(QUEUE_READ, PARTITION, CELL)}, read_edge);
+    send('{queue_header(QUEUE_RUN, PARTITION, CELL) | 32'd1}, restarted);
+    next_response(response);
+    entry = response.data[0];
+    next_response(response);
+    $display("read header %0d edges before the restart header: %s", restarted - read_edge, queue_text(entry));
+    if (entry !== stopped_entry) fail($sformatf("read just before the restart: %s", queue_text(entry)));
+    cycles(100);
+    queue_run(PARTITION, CELL, 0);
+
+    for (int gap = 0; gap < 4; gap++) begin
+      send('{queue_header(QUEUE_RUN, PARTITION, CELL) | 32'd1}, restarted);
+      send_after_ready('{queue_header(QUEUE_READ, PARTITION, CELL)}, gap, read_edge);
+      next_response(response);
+      next_response(response);
+      entry = response.data[0];
+      $display("read header %0d edges after the restart header: %s", read_edge - restarted, queue_text(entry));
+      if (entry[31:24] !== (gap == 0 ? 0 : 1) || entry[19] !== 1'b0 || entry[18] !== 1'b1)
+        fail($sformatf("read %0d edges after the restart header: %s, index %0d wrapped 0 run 1 expected",
+                       read_edge - restarted, queue_text(entry), gap == 0 ? 0 : 1));
+      cycles(100);
+      queue_run(PARTITION, CELL, 0);
+    end
+
+    // Writes that are not a restart leave a stopped entry alone: a read with
+    // the ignored header bit 0 set, a second run clear, and the restart of
+    // another cell after a payload word unlike either base
+    play_and_stop(PARTITION, NEIGHBOUR, BANK, OTHER_BASE);
+    for (int i = 0; i < 2; i++) begin
+      queue_read_word(queue_header(QUEUE_READ, PARTITION, CELL) | 32'd1, entry, read_edge);
+      if (entry !== stopped_entry) fail($sformatf("read with header bit 0 set: %s", queue_text(entry)));
+    end
+    queue_run(PARTITION, CELL, 0);
+    queue_read_word(queue_header(QUEUE_READ, PARTITION, CELL), entry, read_edge);
+    if (entry !== stopped_entry) fail($sformatf("stopped queue after a second run clear: %s", queue_text(entry)));
+    control_write(EVENT_DROPS, 32'h0000_00FF);
+    send('{queue_header(QUEUE_RUN, PARTITION, NEIGHBOUR) | 32'd1}, restarted);
+    send('{queue_header(QUEUE_READ, PARTITION, NEIGHBOUR)}, read_edge);
+    next_response(response);
+    next_response(response);
+    entry = response.data[0];
+    if (entry[31:24] !== 0 || entry[19] !== 1'b0 || entry[18] !== 1'b1)
+      fail($sformatf("restarted neighbour reads %s, index 0 wrapped 0 run 1 expected", queue_text(entry)));
+    queue_read_word(queue_header(QUEUE_READ, PARTITION, CELL), entry, read_edge);
+    if (entry !== stopped_entry) fail($sformatf("stopped queue after a neighbour's restart: %s", queue_text(entry)));
+    cycles(100);
+    queue_run(PARTITION, NEIGHBOUR, 0);
+
+    // Every queue, for the restart logic of each cell: QUEUE_RUN 1 while it
+    // runs, two run clears and a read with header bit 0 set, then reads just
+    // before and just after its restart. The last payload word before the
+    // restarts is unlike the queues' base.
+    for (int p = 0; p < PARTITIONS; p++) begin
+      partition_write(p, EVENT_ENABLE, 0);
+      for (int i = 0; i < 3; i++)
+        descriptor_write(p, SHARED_BASE + i, descriptor(i == 0 ? 0 : 2, 3 + i, 0, SPARE_CHANNEL, 0, i < 2));
+      for (int c = 0; c < COMPARE_CELLS; c++) restart(p, c, p, SHARED_BASE, 2);
+    end
+    cycles(200);
+
+    for (int p = 0; p < PARTITIONS; p++) begin
+      for (int c = 0; c < COMPARE_CELLS; c++) begin
+        queue_run(p, c, 1);
+        queue_read_word(queue_header(QUEUE_READ, p, c), entry, read_edge);
+        if (!entry_is(entry, 1, 1, 1))
+          fail($sformatf("queue %0d.%0d reads %s after QUEUE_RUN 1 while running", p, c, queue_text(entry)));
+        queue_run(p, c, 0);
+        queue_run(p, c, 0);
+        queue_read_word(queue_header(QUEUE_READ, p, c) | 32'd1, entry, read_edge);
+        if (!entry_is(entry, 1, 1, 0))
+          fail($sformatf("queue %0d.%0d reads %s after two run clears", p, c, queue_text(entry)));
+      end
+    end
+
+    control_write(EVENT_DROPS, 32'h0000_00FF);
+    for (int p = 0; p < PARTITIONS; p++) begin
+      for (int c = 0; c < COMPARE_CELLS; c++) begin
+        queue_read_word(queue_header(QUEUE_READ, p, c) | 32'd1, entry, read_edge);
+        if (!entry_is(entry, 1, 1, 0))
+          fail($sformatf("stopped queue %0d.%0d reads %s before its restart", p, c, queue_text(entry)));
+        send('{queue_header(QUEUE_RUN, p, c) | 32'd1}, restarted);
+        send('{queue_header(QUEUE_READ, p, c)}, read_edge);
+        next_response(response);
+        next_response(response);
+        entry = response.data[0];
+        if (!entry_is(entry, 0, 0, 1))
+          fail($sformatf("queue %0d.%0d reads %s after its restart, index 0 wrapped 0 run 1 expected", p, c,
+                         queue_text(entry)));
+      end
+    end
+    cycles(200);
+    for (int p = 0; p < PARTITIONS; p++)
+      for (int c = 0; c < COMPARE_CELLS; c++) queue_run(p, c, 0);
+
+    // QUEUE_RUN 1 on a running queue, moved over its third refill, changes
+    // nothing: the four entries pulse as planned
+    load_tails(BANK, RUN_BASE, RUNNING);
+    $display("offset  header  pulses");
+    for (int offset = -6; offset <= 6; offset++) begin
+      start = cycle + LEAD;
+      descriptor_write(BANK, RUN_BASE, first_of(start, RUNNING));
+      clear_channels();
+      restart(PARTITION, RUNNING, BANK, RUN_BASE, 3);
+      send_at(start + STOP_NOMINAL + offset, '{queue_header(QUEUE_RUN, PARTITION, RUNNING) | 32'd1}, last);
+      next_response(response);
+      wait_edge(start + 100);
+      pulses_of(BIT, list);
+      $display("%6d  %6d %s", offset, STOP_NOMINAL + offset, describe(list, start));
+      check_start(list, start, $sformatf("offset %0d", offset));
+      tail = start + X_FALL;
+      if (list.size() != 4 || list[2].rise != tail + 3 || list[2].width != TAIL_WIDTH[0] ||
+          list[3].rise != tail + 3 + TAIL_WIDTH[0] + 3 || list[3].width != TAIL_WIDTH[1])
+        fail($sformatf("offset %0d: pulses%s after QUEUE_RUN 1 on a running queue", offset, describe(list, start)));
+      queue_run(PARTITION, RUNNING, 0);
+    end
+  endtask
+
+  // ===========================================================================
   // Main
   // ===========================================================================
 
@@ -1009,6 +1417,9 @@
       "shared_bank": test_shared_bank();
       "return_bus":  test_return_bus();
       "event_bus":   test_event_bus();
+      "restart":      test_restart();
+      "restart_wrap": test_restart_wrap();
+      "run_set":      test_run_set();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tests/collision_cover.sv
+++ b/tests/collision_cover.sv
@@ -18,12 +18,54 @@
     RESPONSE_FIRST,
     READ_AFTER_WRITE,
     ISSUE_AFTER_WRITE,
+    RESTARTED,
+    RESTARTED_WRAPPED,
+    ADVANCE_AT_RESTART,
+    ADVANCE_NEAR,
+    DISCARD_AT_RESTART,
+    DISCARD_NEAR,
+    READ_AT_RESTART,
+    READ_BEFORE,
+    READ_AFTER,
+    REQUEST_AT_RESTART,
+    REQUEST_NEAR,
+    RUN_SET_ADVANCE,
     POINTS
   } point_t;
 
   int hits [POINTS];
   int attached;
 
+  // Restart distances
+  // The reporter counts falling edges, so that every checker reads the same
+  // count at a rising edge. Each event is stamped with the rising edge at
+  // which it takes effect. The nearest distances are those that the host
+  // interface allows between a restart and each event.
+  localparam int NEVER               = -1_000_000;
+  localparam int ADVANCE_NEAREST     = 6;
+  localparam int DISCARD_NEAREST     = 5;
+  localparam int REQUEST_NEAREST     = 2;
+  localparam int READ_BEFORE_NEAREST = 7;
+  localparam int READ_AFTER_NEAREST  = 1;
+
+  typedef enum int {
+    DISTANCE_ADVANCE,
+    DISTANCE_DISCARD,
+    DISTANCE_REQUEST,
+    DISTANCE_READ_BEFORE,
+    DISTANCE_READ_AFTER,
+    DISTANCES
+  } distance_t;
+
+  int cover_edge;
+  int restart_edge [128] = '{default: NEVER};
+  int read_edge    [128] = '{default: NEVER};
+  int closest      [DISTANCES] = '{default: -NEVER};
+
+  function automatic void note_distance(distance_t kind, int distance);
+    if (distance < closest[kind]) closest[kind] = distance;
+  endfunction
+
   function automatic string row_of(point_t point);
     case (point)
       BANK_SHARED:       return "1";
@@ -37,7 +79,12 @@
       READ_FIRST:        return "8";
       RESPONSE_FIRST:    return "9";
       READ_AFTER_WRITE:  return "10a";
-      default:           return "10b";
+      ISSUE_AFTER_WRITE: return "10b";
+      ADVANCE_AT_RESTART, ADVANCE_NEAR:         return "11";
+      DISCARD_AT_RESTART, DISCARD_NEAR:         return "12";
+      READ_AT_RESTART, READ_BEFORE, READ_AFTER: return "13";
+      REQUEST_AT_RESTART, REQUEST_NEAR:         return "14";
+      default:                                  return "-";
     endcase
   endfunction
 
@@ -54,7 +101,29 @@
       READ_FIRST:        return "read data ahead of a full slot";
       RESPONSE_FIRST:    return "response ahead of waiting events";
       READ_AFTER_WRITE:  return "refill reads the word just written";
-      default:           return "refill issued after its entry write";
+      ISSUE_AFTER_WRITE:  return "refill issued after its entry write";
+      RESTARTED:          return "restart of a stopped queue";
+      RESTARTED_WRAPPED:  return "restart of a wrapped queue";
+      ADVANCE_AT_RESTART: return "index advance at the restart edge";
+      ADVANCE_NEAR:       return $sformatf("index advance %0d edges before", ADVANCE_NEAREST);
+      DISCARD_AT_RESTART: return "discarded refill at the restart edge";
+      DISCARD_NEAR:       return $sformatf("discarded refill %0d edges before", DISCARD_NEAREST);
+      READ_AT_RESTART:    return "QUEUE_READ header at the restart edge";
+      READ_BEFORE:        return $sformatf("QUEUE_READ header %0d edges before", READ_BEFORE_NEAREST);
+      READ_AFTER:         return $sformatf("QUEUE_READ header %0d edge after", READ_AFTER_NEAREST);
+      REQUEST_AT_RESTART: return "cell request at the restart edge";
+      REQUEST_NEAR:       return $sformatf("cell request %0d edges before", REQUEST_NEAREST);
+      default:            return "run set on a running queue at advance";
+    endcase
+  endfunction
+
+  function automatic string distance_text(distance_t kind);
+    case (kind)
+      DISTANCE_ADVANCE:     return "index advance to restart";
+      DISTANCE_DISCARD:     return "discarded refill to restart";
+      DISTANCE_REQUEST:     return "dropped request to restart";
+      DISTANCE_READ_BEFORE: return "QUEUE_READ header to restart";
+      default:              return "restart to QUEUE_READ header";
     endcase
   endfunction
 
@@ -110,12 +179,15 @@
   input logic [3:0]                               refill_enable,
   input logic [3:0][7:0]                          refill_address,
   input logic                                     queue_write,
+  input logic                                     run_write,
+  input logic                                     queue_run,
   input logic [1:0]                               queue_partition,
   input logic [CELL_BITS-1:0]                     queue_cell,
   input logic [PARTITIONS-1:0][COMPARE_CELLS-1:0] advance,
   input logic [PARTITIONS-1:0]                    issued,
   input logic [PARTITIONS-1:0][CELL_BITS-1:0]     issued_cell,
   input logic [PARTITIONS-1:0][COMPARE_CELLS-1:0] run,
+  input logic [PARTITIONS-1:0][COMPARE_CELLS-1:0] wrapped,
   input logic [PARTITIONS-1:0]                    skip,
   input logic [PARTITIONS*REQUEST_BITS-1:0]       request_bus,
   input logic [PARTITIONS*RETURN_BITS-1:0]        return_bus
@@ -135,6 +207,11 @@
   logic [1:0]                           entry_partition;
   logic [CELL_BITS-1:0]                 entry_cell;
 
+  int advance_edge [128] = '{default: NEVER};
+  int discard_edge [128] = '{default: NEVER};
+  int request_edge [128] = '{default: NEVER};
+  int queue;
+
   function automatic logic running(logic [PARTITIONS-1:0][COMPARE_CELLS-1:0] bits, int p,
                                    logic [CELL_BITS-1:0] cell_number);
     return cell_number < COMPARE_CELLS && bits[p][cell_number];
@@ -165,6 +242,42 @@
         hits[READ_AFTER_WRITE]++;
       if (entry_written && entry_cell < COMPARE_CELLS && advance[entry_partition][entry_cell])
         hits[ISSUE_AFTER_WRITE]++;
+
+      // Events that a restart may meet
+      // They are stamped before a restart at the same edge is looked at.
+      for (int p = 0; p < PARTITIONS; p++) begin
+        logic [REQUEST_BITS-1:0] request;
+        request = request_bus[p*REQUEST_BITS +: REQUEST_BITS];
+        for (int c = 0; c < COMPARE_CELLS; c++)
+          if (advance[p][c]) advance_edge[32*p + c] = cover_edge;
+        if (read_valid[p] && !running(run, p, read_cell[p])) discard_edge[32*p + read_cell[p]] = cover_edge;
+        if (request[REQUEST_VALID] && request[REQUEST_KIND +: 2] == REQUEST_REFILL &&
+            !running(run, p, request[REQUEST_CELL +: CELL_BITS]))
+          request_edge[32*p + request[REQUEST_CELL +: CELL_BITS]] = cover_edge;
+      end
+
+      if (run_write && queue_run && queue_cell < COMPARE_CELLS) begin
+        queue = 32*queue_partition + queue_cell;
+        if (!run[queue_partition][queue_cell]) begin
+          hits[RESTARTED]++;
+          if (wrapped[queue_partition][queue_cell]) hits[RESTARTED_WRAPPED]++;
+          restart_edge[queue] = cover_edge;
+          note_distance(DISTANCE_ADVANCE, cover_edge - advance_edge[queue]);
+          note_distance(DISTANCE_DISCARD, cover_edge - discard_edge[queue]);
+          note_distance(DISTANCE_REQUEST, cover_edge - request_edge[queue]);
+          note_distance(DISTANCE_READ_BEFORE, cover_edge - read_edge[queue]);
+          if (advance_edge[queue] == cover_edge) hits[ADVANCE_AT_RESTART]++;
+          if (cover_edge - advance_edge[queue] <= ADVANCE_NEAREST) hits[ADVANCE_NEAR]++;
+          if (discard_edge[queue] == cover_edge) hits[DISCARD_AT_RESTART]++;
+          if (cover_edge - discard_edge[queue] <= DISCARD_NEAREST) hits[DISCARD_NEAR]++;
+          if (request_edge[queue] == cover_edge) hits[REQUEST_AT_RESTART]++;
+          if (cover_edge - request_edge[queue] <= REQUEST_NEAREST) hits[REQUEST_NEAR]++;
+          if (read_edge[queue] == cover_edge) hits[READ_AT_RESTART]++;
+          if (cover_edge - read_edge[queue] <= READ_BEFORE_NEAREST) hits[READ_BEFORE]++;
+        end else if (advance[queue_partition][queue_cell]) begin
+          hits[RUN_SET_ADVANCE]++;
+        end
+      end
     end
   end
 
@@ -219,13 +332,27 @@
   input logic                  clk,
   input logic                  rst_n,
   input logic                  response_taken,
-  input logic [PARTITIONS-1:0] event_waiting
+  input logic [PARTITIONS-1:0] event_waiting,
+  input logic                  command_accepted,
+  input logic [2:0]            state,
+  input logic [31:0]           command_word
 );
 
   initial attached++;
 
+  // A header is taken in the idle state (0). The read samples the table in
+  // the cycle after its header edge.
+  int queue;
+
   always @(posedge clk) begin
     if (rst_n && response_taken && |event_waiting) hits[RESPONSE_FIRST]++;
+    if (rst_n && command_accepted && state == 3'd0 && command_word[31:28] == 4'h4 &&
+        command_word[20:16] < COMPARE_CELLS) begin
+      queue = command_word[22:16];
+      read_edge[queue] = cover_edge;
+      note_distance(DISTANCE_READ_AFTER, cover_edge - restart_edge[queue]);
+      if (cover_edge - restart_edge[queue] <= READ_AFTER_NEAREST) hits[READ_AFTER]++;
+    end
   end
 
 endmodule
@@ -248,6 +375,8 @@
   bit    running;
   int    required [$];
 
+  always @(negedge clk) cover_edge++;
+
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "";
     case (test_name)
@@ -257,6 +386,9 @@
       "run_clear":   required = '{DISCARDED, ON_RETURN_BUS, REQUEST_DROPPED};
       "return_bus":  required = '{CONFIG_SKIP};
       "event_bus":   required = '{READ_FIRST, RESPONSE_FIRST};
+      "restart":      required = '{RESTARTED, ADVANCE_NEAR, DISCARD_NEAR, REQUEST_NEAR};
+      "restart_wrap": required = '{RESTARTED_WRAPPED};
+      "run_set":      required = '{READ_BEFORE, READ_AFTER, RUN_SET_ADVANCE};
       default:       required = '{};
     endcase
   end
@@ -272,6 +404,10 @@
             $display("collision row %-3s  %-38s  %0d hits", row_of(point_t'(point)), text_of(point_t'(point)),
                      hits[point]);
           end
+          for (int kind = 0; kind < DISTANCES; kind++) begin
+            if (closest[kind] != -NEVER)
+              $display("closest %-30s  %0d edges", distance_text(distance_t'(kind)), closest[kind]);
+          end
           foreach (required[i]) begin
             if (hits[required[i]] == 0) begin
               $display("BENCH FAIL: collision row %s (%s) never hit", row_of(point_t'(required[i])),
@@ -314,12 +450,15 @@
   .refill_enable   (refill_enable),
   .refill_address  (refill_address),
   .queue_write     (queue_write),
+  .run_write       (run_write),
+  .queue_run       (queue_run),
   .queue_partition (queue_partition),
   .queue_cell      (queue_cell),
   .advance         (advance),
   .issued          (issued),
   .issued_cell     (issued_cell),
   .run             (run),
+  .wrapped         (wrapped),
   .skip            (skip),
   .request_bus     (request_bus),
   .return_bus      (return_bus)
@@ -333,10 +472,13 @@
 );
 
 bind host_interface host_interface_cover u_collision_cover (
-  .clk            (clk),
-  .rst_n          (rst_n),
-  .response_taken (response_taken),
-  .event_waiting  (event_waiting)
+  .clk              (clk),
+  .rst_n            (rst_n),
+  .response_taken   (response_taken),
+  .event_waiting    (event_waiting),
+  .command_accepted (command_accepted),
+  .state            (state),
+  .command_word     (host_cmd_data)
 );
 
 bind timing_unit collision_cover_report u_collision_cover_report (
