--- a/tb/README.rst
+++ b/tb/README.rst
@@ -13,9 +13,11 @@
 Tests
 =====
 
-Each test is one run (``+test=NAME``). The sign-off runs all twelve at one seed, and ``make
-bench-seeds`` runs them at seeds 1 to 30 from unknown register states and at seeds 1 to 10 from
-random ones.
+Each test is one run (``+test=NAME``), or several tests joined by ``+`` follow one power-on in a
+single run. The sign-off takes at most twelve runs, so the late change's design file joins
+``basic`` and ``latency`` in one run (``+test=basic+latency``) and gives ``sensor_peak`` its own.
+The sign-off runs them at one seed, and ``make bench-seeds`` runs them at seeds 1 to 30 from unknown
+register states and at seeds 1 to 10 from random ones.
 
 ================  ==================================================================================
 Test              What it covers
@@ -32,9 +34,11 @@
 ``events``        event flits and their merging while ``net_out`` has no credit
 ``ring_sensor``   ring registers, errors, BUSY, passing packets, sensor readings
 ``resets``        ``rst_n`` alone and ``ring_rst_n`` alone in mid-traffic, and the first cycle
-                  after each
+                  after each, SENSOR_PEAK after ``ring_rst_n``
 ``workload``      throughput with many warps parked on other queues
 ``latency``       uncontended latency from every core
+``sensor_peak``   SENSOR_PEAK: reads in the cycle of a reading, reads that fail, writes, passing
+                  packets, ``rst_n`` alone, configuration changes in an interval, saturation
 ================  ==================================================================================
 
 Some cases need more than the ports to show a fault:
@@ -52,6 +56,88 @@
   lets them leave while the ring is in reset, and reads EVENT_COUNT in the ring's first cycle out
   of reset. The read must answer OK with every flit counted.
 
+SENSOR_PEAK
+===========
+
+The model (``qu_peak_model``) keeps the largest code and the count of one interval. It takes a run
+of one configuration from the sensor model's codes, ``{cfg_mode, n} ^ cfg_trim`` for the n-th
+reading since enabling, with the run's length taken from SENSOR_CODE once the sensor is stopped.
+Where the configuration changes within an interval, SENSOR_CODE is read every 4 ring cycles, more
+often than readings come, and the model takes each reading as it appears. Every read of
+SENSOR_PEAK in ``sensor_peak`` and in the ``ring_rst_n`` cases of ``resets`` is compared with the
+model.
+
+A read in the cycle of a reading
+  The bench's ring clock and sensor clock are exact, so a reading reaches SENSOR_PEAK every 5 ring
+  cycles at a fixed phase. The sweep sends 60 reads whose headers are 2 to 22 cycles apart
+  (2 + 13i mod 21), so that their effect cycles (n + 2) fall in every phase against the readings.
+  With the sensor in mode 3 and trim 0x1F, the codes fall within each block of 32 readings and the
+  largest is seldom the last. A read that takes effect in cycle e and brings the readings returned
+  so far to t gives first + 5(t - 1) < e <= first + 5t, where first is the cycle in which the run's
+  first reading reached SENSOR_PEAK. We check that:
+
+  - each read returns the largest code of the readings that the counts give it,
+  - the counts of all reads add up to the readings that SENSOR_CODE counted,
+  - the reads leave one value of first, and at least one read took effect in the cycle of a
+    reading (14 of the 60 at seed 1).
+
+  A reading lost or counted twice shifts every later interval, so only the first read that differs
+  is reported, with the number of such reads.
+
+Saturation
+  65,600 readings in mode 0 take 3.28 ms. Meanwhile the test holds ``clk`` low (``clk_stopped``),
+  so only the ring and sensor domains run, and no core-domain access is made. SENSOR_CODE is then
+  polled while mode 1 is written, whose codes lie above every mode 0 code, and the sensor is
+  stopped. The readings before the first poll follow from its code, which repeats every 1,024
+  readings, and from the ring cycles since enabling. The read must return a count of 65,535 and the
+  largest mode 1 code. The run takes 8 to 12 s, and its watchdog is 3.5 ms instead of 60 us.
+
+==================================================  ===============================================
+Rule (Bobolink-QU interface, Sensor peak)           Checked in
+==================================================  ===============================================
+a read of 0x018 answers OK                          ``ring_sensor`` reset values, every
+                                                    ``sensor_peak`` read
+largest code and count since the last OK read       ``sensor_peak``, every read
+reading in the cycle of a clearing read             ``sensor_peak`` sweep
+read answered BUSY or ERROR leaves it               ``sensor_peak``, BUSY 2 and 6 cycles after a
+                                                    CLUSTER_ID read, ERROR for 0x019 to 0x01B
+packet that passes through leaves it                ``sensor_peak``, requests with hop 1, 2 and 63,
+                                                    a response with hop 0
+write answers ERROR and leaves it                   ``ring_sensor`` errors, ``sensor_peak``
+``ring_rst_n`` clears it, first read after it       ``resets``, both ``ring_rst_n`` cases, one read
+                                                    2 cycles after the reset ends
+``rst_n`` alone leaves it, readings go on           ``sensor_peak``
+SENSOR_CFG write does not clear it                  ``sensor_peak``, modes 1, 2 and 1 in one
+                                                    interval
+count saturates, code follows the largest           ``sensor_peak`` saturation
+==================================================  ===============================================
+
+Each fault case ``tests/cases/eco1_NAME.patch`` goes onto the patched copy of ``qu_ring_client``
+and must fail the run below. The first failing check at seed 1 is given.
+
+==============================  ==================================================================
+Fault case                      Run and first failing check
+==============================  ==================================================================
+``peak_update_lost``            ``sensor_peak``, sweep read 3, then the counts add up to 137 of 151
+                                readings
+``peak_update_twice``           ``sensor_peak``, sweep read 3, then the counts add up to 165 of 151
+                                readings
+``peak_busy_read_clears``       ``sensor_peak``, read after the reads answered BUSY
+``peak_error_read_clears``      ``sensor_peak``, read after the unaligned reads answered ERROR
+``peak_write_clears``           ``sensor_peak``, read after the writes answered ERROR
+``peak_write_ok``               ``ring_sensor``, write of 0x018 answered OK
+``peak_read_error``             ``ring_sensor``, read of 0x018 answered ERROR at reset
+``peak_passing_clears``         ``sensor_peak``, read after the packets that passed through
+``peak_core_reset_clears``      ``sensor_peak``, read after ``rst_n`` alone
+``peak_ring_reset_kept``        ``resets``, count above that of SENSOR_CODE after ``ring_rst_n``
+``peak_cfg_write_clears``       ``sensor_peak``, read after the sweep (the write that stops the
+                                sensor clears it)
+``peak_count_wraps``            ``sensor_peak``, saturation read returns a count of 78
+``peak_frozen_at_saturation``   ``sensor_peak``, saturation read returns code 0x3FF
+``peak_signed``                 ``sensor_peak``, sweep read 1 (mode 3 codes are negative)
+``peak_last_code``              ``sensor_peak``, sweep read 3
+==============================  ==================================================================
+
 Mutants that survive
 ====================
 
--- a/tb/qu_bench_pkg.sv
+++ b/tb/qu_bench_pkg.sv
@@ -44,6 +44,7 @@
   localparam logic [11:0] REG_STATUS = 12'h004;
   localparam logic [11:0] REG_SENSOR_CODE = 12'h010;
   localparam logic [11:0] REG_SENSOR_CFG = 12'h014;
+  localparam logic [11:0] REG_SENSOR_PEAK = 12'h018;
   localparam logic [11:0] REG_CLUSTER_ID = 12'h100;
   localparam logic [11:0] REG_PUSH_COUNT = 12'h104;
   localparam logic [11:0] REG_POP_COUNT = 12'h108;
--- a/tb/qu_ref_model.sv
+++ b/tb/qu_ref_model.sv
@@ -287,4 +287,100 @@
 
   endclass
 
+  // SENSOR PEAK
+  localparam int SENSOR_RING_CYCLES = 5;  // ring_clk cycles per sensor reading in the bench
+  localparam int PEAK_COUNT_MAX = 65535;
+
+  // The sensor model's code for its reading n since cfg_enable rose.
+  function automatic logic [11:0] sensor_code(logic [1:0] mode, logic [4:0] trim, int n);
+    return {mode, 10'(n)} ^ {7'd0, trim};
+  endfunction
+
+  // SENSOR_PEAK over the readings of one interval. Readings are added one at a time, as polled from
+  // SENSOR_CODE, or as a run of one configuration given by the places of its readings.
+  //
+  // In a sweep, one run's readings reach SENSOR_PEAK every SENSOR_RING_CYCLES cycles from an unknown
+  // cycle `first`. An OK read that takes effect in cycle e, after which total readings of the run
+  // have been returned, gives first + 5 (total - 1) < e <= first + 5 total. All reads together must
+  // leave a single value of first, and a read with e = first + 5 total met a reading in its own
+  // cycle.
+  class qu_peak_model;
+    logic [11:0] largest;
+    int          count;                 // readings, not saturated
+
+    logic [1:0]  run_mode;
+    logic [4:0]  run_trim;
+    int          run_returned;
+    longint      first_low;
+    longint      first_high;
+    longint      read_effect[$];
+    int          read_total[$];
+
+    function new();
+      clear();
+    endfunction
+
+    function void clear();
+      largest = '0;
+      count = 0;
+    endfunction
+
+    function void add(logic [11:0] code);
+      if (code > largest)
+        largest = code;
+      count++;
+    endfunction
+
+    function void add_run(logic [1:0] mode, logic [4:0] trim, int first, int number);
+      for (int n = first; n < first + number; n++)
+        add(sensor_code(mode, trim, n));
+    endfunction
+
+    function logic [31:0] value();
+      return {16'(count > PEAK_COUNT_MAX ? PEAK_COUNT_MAX : count), 4'd0, largest};
+    endfunction
+
+    // SWEEP
+    function void start_run(logic [1:0] mode, logic [4:0] trim, longint earliest);
+      run_mode = mode;
+      run_trim = trim;
+      run_returned = 0;
+      first_low = earliest;
+      first_high = 64'h7FFF_FFFF_FFFF_FFFF;
+      read_effect.delete();
+      read_total.delete();
+    endfunction
+
+    // The value that an OK read returning `number` readings of the run must hold. While the run goes
+    // on, its next reading is known to come at or after the read's cycle.
+    function logic [31:0] run_read(longint effect, int number, bit running);
+      logic [31:0] expected;
+      clear();
+      add_run(run_mode, run_trim, run_returned, number);
+      expected = value();
+      clear();
+      run_returned += number;
+      if (run_returned > 0 && effect - SENSOR_RING_CYCLES * (run_returned - 1) - 1 < first_high)
+        first_high = effect - SENSOR_RING_CYCLES * (run_returned - 1) - 1;
+      if (running) begin
+        if (effect - SENSOR_RING_CYCLES * run_returned > first_low)
+          first_low = effect - SENSOR_RING_CYCLES * run_returned;
+        read_effect.push_back(effect);
+        read_total.push_back(run_returned);
+      end
+      return expected;
+    endfunction
+
+    function int same_cycle_reads();
+      int hits = 0;
+      if (first_low != first_high)
+        return 0;
+      foreach (read_effect[i])
+        if (read_effect[i] == first_low + SENSOR_RING_CYCLES * read_total[i])
+          hits++;
+      return hits;
+    endfunction
+
+  endclass
+
 endpackage
--- a/tb/qu_tb.sv
+++ b/tb/qu_tb.sv
@@ -16,6 +16,7 @@
   // CLOCKS, RESETS AND PORTS
   real         period_ns = 1.0666;
   logic        clk = 0;
+  bit          clk_stopped = 0;         // core clock held low after its next falling edge
   logic        ring_clk = 0;
   logic        rst_n;
   logic        ring_rst_n;
@@ -210,7 +211,11 @@
   // CLOCKS
   initial begin
     void'($value$plusargs("period_ns=%f", period_ns));
-    forever #(period_ns / 2.0) clk = ~clk;
+    forever begin
+      #(period_ns / 2.0) clk = ~clk;
+      if (!clk && clk_stopped)
+        wait (!clk_stopped);
+    end
   end
 
   // The ring clock starts off the core clock's edges; the two are asynchronous.
@@ -1814,16 +1819,20 @@
     ring_expect(0, REG_STATUS, '0, RING_OK, 32'h0);
     ring_expect(0, REG_SENSOR_CODE, '0, RING_OK, 32'h0);
     ring_expect(0, REG_SENSOR_CFG, '0, RING_OK, 32'h0);
+    ring_expect(0, REG_SENSOR_PEAK, '0, RING_OK, 32'h0);
     ring_expect(0, REG_CLUSTER_ID, '0, RING_OK, 32'h0);
 
     // ERRORS
     ring_expect(0, 12'h008, '0, RING_ERROR);
+    ring_expect(0, 12'h01A, '0, RING_ERROR);
+    ring_expect(0, 12'h01C, '0, RING_ERROR);
     ring_expect(0, 12'h102, '0, RING_ERROR);
     ring_expect(0, 12'h280, '0, RING_ERROR);
     ring_expect(0, 12'hFFC, '0, RING_ERROR);
     ring_expect(1, REG_ID, 32'h0000_1234, RING_ERROR);
     ring_expect(1, REG_PUSH_COUNT, 32'h0000_0055, RING_ERROR);
     ring_expect(1, REG_SENSOR_CODE, 32'h0000_0055, RING_ERROR);
+    ring_expect(1, REG_SENSOR_PEAK, 32'h0000_0055, RING_ERROR);
     ring_expect(0, REG_PUSH_COUNT, '0, RING_OK, 32'h0);
 
     // CLUSTER_ID
@@ -1965,6 +1974,304 @@
       bench_fail($sformatf("SENSOR_CODE %h after enabling again, %0d readings since", value, count));
   endtask
 
+  // TEST sensor_peak
+  qu_peak_model peak = new();
+  logic [31:0]  run_code_before;          // SENSOR_CODE before the current run of readings
+  logic [1:0]   run_mode;
+  logic [4:0]   run_trim;
+
+  function automatic logic [31:0] sensor_cfg_word(bit enable, logic [1:0] mode, logic [4:0] trim);
+    return {24'd0, trim, mode, enable};
+  endfunction
+
+  function automatic void peak_compare(logic [31:0] value, logic [31:0] expected, string what);
+    if (value !== expected)
+      bench_fail($sformatf("%s: SENSOR_PEAK reads %h, expected %h", what, value, expected));
+  endfunction
+
+  // The packet sent in ring cycle at must have been answered OK.
+  task automatic collect_ok(input longint at, output logic [31:0] data, input string what);
+    logic [31:0] out_header;
+    bit          delivered;
+    ring.collect(at, out_header, data, delivered);
+    if (!delivered || out_header[1:0] != RING_OK)
+      bench_fail($sformatf("%s: answered with header %h", what, delivered ? out_header : 32'hx));
+  endtask
+
+  // An OK read of SENSOR_PEAK, which starts a new interval in the model.
+  task automatic peak_expect(logic [31:0] expected, string what);
+    logic [1:0]  status;
+    logic [31:0] value;
+    ring_access(0, REG_SENSOR_PEAK, '0, status, value);
+    if (status !== RING_OK)
+      bench_fail($sformatf("%s: SENSOR_PEAK read answered status %0d", what, status));
+    else
+      peak_compare(value, expected, what);
+    peak.clear();
+  endtask
+
+  // The readings stop within 4 sensor periods of the write, and the last one reaches SENSOR_PEAK
+  // a few ring cycles after its capture.
+  task automatic sensor_stop();
+    ring_write(REG_SENSOR_CFG, 32'h0);
+    #500;
+  endtask
+
+  // A run of one configuration, from the sensor stopped to stopped again. The model takes the
+  // run's readings from the last code, which gives their number while it stays below 1,024.
+  task automatic sensor_run_begin(logic [1:0] mode, logic [4:0] trim);
+    ring_read(REG_SENSOR_CODE, run_code_before);
+    ring_write(REG_SENSOR_CFG, sensor_cfg_word(1, mode, trim));
+    run_mode = mode;
+    run_trim = trim;
+  endtask
+
+  task automatic sensor_run_end();
+    logic [31:0] value;
+    int          readings;
+    sensor_stop();
+    ring_read(REG_SENSOR_CODE, value);
+    readings = int'(value[9:0] ^ 10'(run_trim)) + 1;
+    if (value[11:10] != run_mode || value[23:16] - run_code_before[23:16] != 8'(readings))
+      bench_fail($sformatf("SENSOR_CODE %h after a run of mode %0d and trim %h, %h before it", value,
+                           run_mode, run_trim, run_code_before));
+    peak.add_run(run_mode, run_trim, 0, readings);
+  endtask
+
+  task automatic sensor_run(logic [1:0] mode, logic [4:0] trim, real duration_ns);
+    sensor_run_begin(mode, trim);
+    #(duration_ns);
+    sensor_run_end();
+  endtask
+
+  // SENSOR_CODE is read every 4 ring cycles, more often than readings come, so that the model sees
+  // every reading of the program. The SENSOR_CFG writes go between two reads, write k after read
+  // after_read[k]. The first read's value is returned and its readings are left to the caller.
+  task automatic sensor_polled(input logic [31:0] configs[$], input int after_read[$], input int reads,
+                               output logic [31:0] first_value, output longint first_at);
+    longint      at = ring_free_slot(ring_cycle + 2);
+    logic [31:0] value;
+    logic [7:0]  seen;
+
+    for (int i = 0; i < reads; i++)
+      ring.schedule(ring_header(0, REG_SENSOR_CODE), '0, at + 4 * i);
+    foreach (configs[k])
+      ring.schedule(ring_header(1, REG_SENSOR_CFG), configs[k], at + 4 * after_read[k] + 2);
+    first_at = at;
+    wait (ring_cycle >= at + 4 * reads + 10);
+
+    foreach (configs[k])
+      collect_ok(at + 4 * after_read[k] + 2, value, $sformatf("SENSOR_CFG write %h between polls", configs[k]));
+    for (int i = 0; i < reads; i++) begin
+      collect_ok(at + 4 * i, value, "SENSOR_CODE poll");
+      if (i == 0) begin
+        first_value = value;
+      end else if (value[23:16] == seen + 8'd1) begin
+        peak.add(value[11:0]);
+      end else if (value[23:16] != seen) begin
+        bench_fail($sformatf("SENSOR_CODE count went from %0d to %0d in 4 ring cycles", seen, value[23:16]));
+      end
+      seen = value[23:16];
+    end
+  endtask
+
+  // Reads of SENSOR_PEAK at spacings that walk through every phase of the readings, which come
+  // every 5 ring cycles, so that some reads take effect in the cycle in which a reading arrives.
+  // The counts of all reads must add up to the readings that SENSOR_CODE counted.
+  task automatic peak_sweep();
+    localparam int READS = 60;
+    localparam logic [1:0] MODE = 2'd3;
+    localparam logic [4:0] TRIM = 5'h1F;
+    longint      at[READS + 1];
+    logic [31:0] value;
+    logic [31:0] expected;
+    logic [31:0] code_before;
+    logic [31:0] code_after;
+    int          readings;
+    int          misses = 0;
+
+    // READS SCHEDULED FROM THE ENABLING WRITE ON
+    ring_read(REG_SENSOR_CODE, code_before);
+    at[0] = ring_free_slot(ring_cycle + 2);
+    ring.schedule(ring_header(1, REG_SENSOR_CFG), sensor_cfg_word(1, MODE, TRIM), at[0]);
+    peak.start_run(MODE, TRIM, at[0]);
+    for (int i = 1; i <= READS; i++) begin
+      at[i] = at[i - 1] + (i == 1 ? 30 : 2 + (i * 13) % 21);
+      ring.schedule(ring_header(0, REG_SENSOR_PEAK), '0, at[i]);
+    end
+    wait (ring_cycle >= at[READS] + 10);
+
+    // A reading lost or counted twice shifts every later interval, so only the first read that
+    // differs is reported, and the sums below tell the rest.
+    collect_ok(at[0], value, "SENSOR_CFG write before the sweep");
+    for (int i = 1; i <= READS; i++) begin
+      collect_ok(at[i], value, $sformatf("sweep read %0d", i));
+      expected = peak.run_read(at[i] + 2, value[31:16], 1);
+      if (value !== expected) begin
+        if (misses == 0)
+          peak_compare(value, expected, $sformatf("sweep read %0d", i));
+        misses++;
+      end
+    end
+    if (misses > 1)
+      bench_fail($sformatf("%0d of %0d sweep reads differ from the model", misses, READS));
+
+    // LAST INTERVAL AND THE SUM OF COUNTS
+    sensor_stop();
+    ring_read(REG_SENSOR_CODE, code_after);
+    readings = int'(code_after[9:0] ^ 10'(TRIM)) + 1;
+    if (code_after[11:10] != MODE || code_after[23:16] - code_before[23:16] != 8'(readings))
+      bench_fail($sformatf("SENSOR_CODE %h after the sweep, %h before it", code_after, code_before));
+    at[0] = ring_free_slot(ring_cycle + 2);
+    ring.schedule(ring_header(0, REG_SENSOR_PEAK), '0, at[0]);
+    wait (ring_cycle >= at[0] + 10);
+    collect_ok(at[0], value, "read after the sweep");
+    peak_compare(value, peak.run_read(at[0] + 2, value[31:16], 0), "read after the sweep");
+    if (peak.run_returned != readings)
+      bench_fail($sformatf("SENSOR_PEAK reads returned %0d readings in all, SENSOR_CODE counted %0d",
+                           peak.run_returned, readings));
+
+    // PHASE OF THE READINGS
+    if (peak.first_low > peak.first_high)
+      bench_fail($sformatf("SENSOR_PEAK counts fit no reading every %0d ring cycles (first between %0d and %0d)",
+                           SENSOR_RING_CYCLES, peak.first_low, peak.first_high));
+    else if (peak.first_low != peak.first_high)
+      bench_fail($sformatf("the sweep left the phase of the readings open (first between %0d and %0d)",
+                           peak.first_low, peak.first_high));
+    else if (peak.same_cycle_reads() == 0)
+      bench_fail("no sweep read took effect in the cycle of a reading");
+    $display("sensor_peak sweep: %0d readings, %0d reads, %0d of them in the cycle of a reading", readings,
+             READS, peak.same_cycle_reads());
+    peak.clear();
+  endtask
+
+  // More than 65,535 readings in one interval take 3.3 ms of sensor time. The core clock is stopped
+  // meanwhile, so that only the ring and sensor domains run, and restarted for the read.
+  task automatic peak_saturation();
+    localparam int READINGS = 65_600;
+    logic [1:0]  status;
+    logic [31:0] value;
+    logic [31:0] first_value;
+    longint      enabled;
+    longint      first_at;
+    int          bound;
+    int          earlier;
+
+    // MODE 0 UNTIL THE COUNT SATURATES
+    enabled = ring_free_slot(ring_cycle + 2);
+    ring_access(1, REG_SENSOR_CFG, sensor_cfg_word(1, 2'd0, 5'd0), status, value, enabled);
+    if (status != RING_OK)
+      bench_fail($sformatf("SENSOR_CFG write answered status %0d", status));
+    clk_stopped = 1;
+    #(READINGS * SENSOR_PERIOD_NS);
+
+    // MODE 1 AFTER IT, THEN STOPPED
+    sensor_polled('{sensor_cfg_word(1, 2'd1, 5'd0), 32'h0}, '{3, 14}, 30, first_value, first_at);
+    clk_stopped = 0;
+
+    // Readings up to the first poll follow from its code, which repeats every 1,024 readings, and
+    // from the time since enabling, which bounds their number within a few.
+    bound = int'(first_at - enabled) / SENSOR_RING_CYCLES + 1;
+    earlier = bound - ((bound - int'(first_value[9:0]) - 1) % 1024 + 1024) % 1024;
+    if (bound - earlier > 10 || first_value[11:10] != 0)
+      bench_fail($sformatf("SENSOR_CODE %h after %0d ring cycles of mode 0", first_value, first_at - enabled));
+    peak.add_run(2'd0, 5'd0, 0, earlier);
+    if (peak.count <= PEAK_COUNT_MAX)
+      bench_fail($sformatf("only %0d readings in the saturation interval", peak.count));
+    $display("sensor_peak saturation: %0d readings in one interval", peak.count);
+    wait_cycles(10);
+    peak_expect(peak.value(), "after more than 65,535 readings");
+  endtask
+
+  task automatic run_sensor_peak();
+    logic [31:0] out_header[2];
+    logic [31:0] out_payload[2];
+    bit          delivered[2];
+    logic [31:0] value;
+    longint      at;
+
+    // FIRST READ AFTER RESET
+    // No reading has come since power-on, because the sensor is not enabled.
+    peak_expect(32'h0, "first read after reset");
+
+    // SAME-CYCLE SWEEP
+    peak_sweep();
+    peak_expect(32'h0, "read with no reading since the last");
+
+    // READS ANSWERED BUSY
+    sensor_run(2'd2, 5'h0B, 800.0);
+    at = ring_free_slot(ring_cycle + 2);
+    ring.schedule(ring_header(0, REG_CLUSTER_ID), '0, at);
+    ring.schedule(ring_header(0, REG_SENSOR_PEAK), '0, at + 2);
+    ring.schedule(ring_header(0, REG_SENSOR_PEAK), '0, at + 6);
+    wait (ring_cycle >= at + 16);
+    for (int i = 0; i < 2; i++) begin
+      ring.collect(at + 2 + 4 * i, out_header[i], out_payload[i], delivered[i]);
+      if (!delivered[i] || out_header[i][1:0] != RING_BUSY || out_payload[i] !== 32'h0)
+        bench_fail($sformatf("SENSOR_PEAK read %0d cycles after a core-domain read answered %h %h, expected BUSY",
+                             2 + 4 * i, out_header[i], out_payload[i]));
+    end
+    peak_expect(peak.value(), "after reads answered BUSY");
+
+    // READS ANSWERED ERROR
+    sensor_run(2'd1, 5'h15, 600.0);
+    for (int offset = 1; offset < 4; offset++)
+      ring_expect(0, REG_SENSOR_PEAK + 12'(offset), '0, RING_ERROR);
+    peak_expect(peak.value(), "after unaligned reads answered ERROR");
+
+    // WRITES ANSWER ERROR
+    sensor_run(2'd3, 5'h04, 700.0);
+    ring_expect(1, REG_SENSOR_PEAK, 32'h0, RING_ERROR);
+    ring_expect(1, REG_SENSOR_PEAK, 32'hFFFF_FFFF, RING_ERROR);
+    peak_expect(peak.value(), "after writes answered ERROR");
+
+    // PACKETS THAT PASS THROUGH
+    // Requests for other nodes, and a response with hop count 0 and this node's address.
+    sensor_run(2'd2, 5'h1C, 600.0);
+    ring_packet(ring_header(0, REG_SENSOR_PEAK, 1), '0, ring_free_slot(ring_cycle + 2), out_header[0],
+                out_payload[0], delivered[0]);
+    ring_packet(ring_header(0, REG_SENSOR_PEAK, 63), '0, ring_free_slot(ring_cycle + 2), out_header[1],
+                out_payload[1], delivered[1]);
+    if (!delivered[0] || !delivered[1])
+      bench_fail("SENSOR_PEAK read for another node did not pass");
+    ring_packet(ring_header(1, REG_SENSOR_PEAK, 2), 32'h0, ring_free_slot(ring_cycle + 2), out_header[0],
+                out_payload[0], delivered[0]);
+    ring_packet({1'b1, 1'b0, 6'd0, REG_SENSOR_PEAK, 10'd0, RING_OK}, 32'h0003_0C3A, ring_free_slot(ring_cycle + 2),
+                out_header[1], out_payload[1], delivered[1]);
+    if (!delivered[0] || !delivered[1])
+      bench_fail("SENSOR_PEAK write for another node or response did not pass");
+    peak_expect(peak.value(), "after packets for 0x018 that passed through");
+
+    // RST_N ALONE KEEPS IT
+    sensor_run(2'd1, 5'h0E, 600.0);
+    assert_core_reset();
+    wait_cycles(120);
+    release_core_reset(0);
+    check_initial_credits();
+    peak_expect(peak.value(), "after rst_n alone");
+
+    // READINGS GO ON WHILE RST_N IS LOW
+    sensor_run_begin(2'd2, 5'h19);
+    #300;
+    assert_core_reset();
+    wait_cycles(400);
+    release_core_reset(0);
+    #300;
+    sensor_run_end();
+    check_initial_credits();
+    peak_expect(peak.value(), "readings taken while rst_n was low");
+
+    // SENSOR_CFG WRITES IN ONE INTERVAL
+    // Mode 1, then mode 2 with a trim that makes its codes fall, then mode 1 again. The largest
+    // code is of mode 2, with bit 11 set, and the last one is of mode 1.
+    sensor_polled('{sensor_cfg_word(1, 2'd1, 5'd0), sensor_cfg_word(1, 2'd2, 5'h1F), sensor_cfg_word(1, 2'd1, 5'h03),
+                    32'h0}, '{0, 15, 30, 44}, 60, value, at);
+    peak_expect(peak.value(), "readings of three configurations in one interval");
+
+    // COUNT SATURATES
+    peak_saturation();
+  endtask
+
   // TEST resets
   bit traffic_on;
 
@@ -2040,12 +2347,16 @@
     check_final_events();
   endtask
 
-  task automatic ring_reset_case(real offset_ns, bit counters);
+  // With peak_at_once, SENSOR_PEAK is read two cycles after the reset ends, before any reading can
+  // arrive, and the next read returns the readings since that one.
+  task automatic ring_reset_case(real offset_ns, bit counters, bit peak_at_once);
     logic [31:0] out_header;
     logic [31:0] out_payload;
     bit          delivered;
     logic [1:0]  status;
     logic [31:0] value;
+    logic [31:0] peak_value;
+    logic [31:0] code_after;
     longint      at;
     longint      zero;
 
@@ -2073,9 +2384,16 @@
 
     // FIRST CYCLE AFTER IT
     void'(issue(2, OP_TRY_POP, 9, -1, cycle + 1));
+    if (peak_at_once)
+      ring.schedule(ring_header(0, REG_SENSOR_PEAK), '0, zero + 2);
     ring_packet(ring_header(1, REG_SENSOR_CFG), 32'h9D, zero, out_header, out_payload, delivered);
     if (!delivered || out_header[1:0] != RING_OK)
       bench_fail($sformatf("SENSOR_CFG write in the first ring cycle after reset answered %h", out_header));
+    if (peak_at_once) begin
+      wait (ring_cycle >= zero + 12);
+      collect_ok(zero + 2, peak_value, "SENSOR_PEAK read 2 cycles after a ring reset");
+      peak_compare(peak_value, 32'h0, "2 cycles after a ring reset");
+    end
     ring_expect(0, REG_ID, '0, RING_OK, 32'h5155_0100);
     ring_expect(0, REG_SENSOR_CFG, '0, RING_OK, 32'h9D);
     ring_read(REG_CLUSTER_ID, value);
@@ -2088,6 +2406,23 @@
     if (value[23:16] == 0 || value[11:10] != 2 || ((value[9:0] ^ 10'h13) + 1) != value[23:16])
       bench_fail($sformatf("SENSOR_CODE %h after a ring reset", value));
 
+    // READINGS SINCE THE RESET
+    // SENSOR_CODE before and after the read bounds the readings it must return.
+    at = ring_free_slot(ring_cycle + 2);
+    ring.schedule(ring_header(0, REG_SENSOR_PEAK), '0, at);
+    ring.schedule(ring_header(0, REG_SENSOR_CODE), '0, at + 2);
+    wait (ring_cycle >= at + 12);
+    collect_ok(at, peak_value, "SENSOR_PEAK read after a ring reset");
+    collect_ok(at + 2, code_after, "SENSOR_CODE read after a ring reset");
+    peak.clear();
+    peak.add_run(2'd2, 5'h13, 0, peak_value[31:16]);
+    if (peak_value[31:16] < value[23:16] || peak_value[31:16] > code_after[23:16])
+      bench_fail($sformatf("SENSOR_PEAK reads %h after a ring reset, SENSOR_CODE counted %0d to %0d readings since",
+                           peak_value, value[23:16], code_after[23:16]));
+    else
+      peak_compare(peak_value, peak.value(), "readings since a ring reset");
+    peak.clear();
+
     traffic_on = 0;
     wait_cycles(4);
     release_parked();
@@ -2160,8 +2495,8 @@
     core_reset_case(-16, 0);
 
     // R7 AND S5: RING_RST_N ALONE, AT TWO PHASES AGAINST CLK
-    ring_reset_case(3.1, 1);
-    ring_reset_case(7.77, 0);
+    ring_reset_case(3.1, 1, 0);
+    ring_reset_case(7.77, 0, 1);
 
     // RING_RST_N ALONE WITH EVENT FLITS PENDING
     ring_reset_event_case();
@@ -2256,22 +2591,40 @@
   endtask
 
   // MAIN
+  // A run holds one test, or several joined by "+" (basic+latency) that follow one power-on in turn.
   string test_name;
+  string test_names[$];
+  string current_test;
   event test_start;
   bit test_done;
-  localparam string TESTS[12] = '{"basic", "full_empty", "park_wake", "back_to_back", "ordering", "retry_room",
-                                  "remote", "events", "ring_sensor", "resets", "workload", "latency"};
+  real watchdog_ns = 0.0;
+  localparam string TESTS[13] = '{"basic", "full_empty", "park_wake", "back_to_back", "ordering", "retry_room",
+                                  "remote", "events", "ring_sensor", "resets", "workload", "latency",
+                                  "sensor_peak"};
 
   initial begin
+    int start = 0;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "basic";
-    if (!(test_name inside {TESTS})) begin
-      bench_fail($sformatf("unknown test %s", test_name));
-      $finish;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == "+") begin
+        test_names.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    foreach (test_names[i]) begin
+      if (!(test_names[i] inside {TESTS})) begin
+        bench_fail($sformatf("unknown test %s", test_names[i]));
+        $finish;
+      end
+      watchdog_ns += test_names[i] == "sensor_peak" ? 3_500_000.0 : 60_000.0;
     end
     power_on();
-    -> test_start;
-    wait (test_done);
+    foreach (test_names[i]) begin
+      current_test = test_names[i];
+      test_done = 0;
+      -> test_start;
+      wait (test_done);
+    end
     settle();
     if (board.unanswered() != 0)
       bench_fail($sformatf("%0d requests unanswered at the end", board.unanswered()));
@@ -2286,107 +2639,91 @@
   end
 
   // TEST SELECTION
-  // Each test has its own initial block so that the simulator builds one routine per test and
-  // not one routine with every test inlined into it, which takes far longer to compile.
-  initial begin
-    @(test_start);
-    if (test_name == "basic") begin
+  // Each test has its own process so that the simulator builds one routine per test and not one
+  // routine with every test inlined into it, which takes far longer to compile.
+  always @(test_start)
+    if (current_test == "basic") begin
       run_basic();
       test_done = 1;
     end
-  end
 
-  initial begin
-    @(test_start);
-    if (test_name == "full_empty") begin
+  always @(test_start)
+    if (current_test == "full_empty") begin
       run_full_empty();
       test_done = 1;
     end
-  end
 
-  initial begin
-    @(test_start);
-    if (test_name == "park_wake") begin
+  always @(test_start)
+    if (current_test == "park_wake") begin
       run_park_wake();
       test_done = 1;
     end
-  end
 
-  initial begin
-    @(test_start);
-    if (test_name == "back_to_back") begin
+  always @(test_start)
+    if (current_test == "back_to_back") begin
       run_back_to_back();
       test_done = 1;
     end
-  end
 
-  initial begin
-    @(test_start);
-    if (test_name == "ordering") begin
+  always @(test_start)
+    if (current_test == "ordering") begin
       run_ordering();
       test_done = 1;
     end
-  end
 
-  initial begin
-    @(test_start);
-    if (test_name == "retry_room") begin
+  always @(test_start)
+    if (current_test == "retry_room") begin
       run_retry_room();
       test_done = 1;
     end
-  end
 
-  initial begin
-    @(test_start);
-    if (test_name == "remote") begin
+  always @(test_start)
+    if (current_test == "remote") begin
       run_remote();
       test_done = 1;
     end
-  end
 
-  initial begin
-    @(test_start);
-    if (test_name == "events") begin
+  always @(test_start)
+    if (current_test == "events") begin
       run_events();
       test_done = 1;
     end
-  end
 
-  initial begin
-    @(test_start);
-    if (test_name == "ring_sensor") begin
+  always @(test_start)
+    if (current_test == "ring_sensor") begin
       run_ring_sensor();
       test_done = 1;
     end
-  end
 
-  initial begin
-    @(test_start);
-    if (test_name == "resets") begin
+  always @(test_start)
+    if (current_test == "resets") begin
       run_resets();
       test_done = 1;
     end
-  end
 
-  initial begin
-    @(test_start);
-    if (test_name == "workload") begin
+  always @(test_start)
+    if (current_test == "workload") begin
       run_workload();
       test_done = 1;
     end
-  end
 
-  initial begin
-    @(test_start);
-    if (test_name == "latency") begin
+  always @(test_start)
+    if (current_test == "latency") begin
       run_latency();
       test_done = 1;
     end
-  end
+
+  always @(test_start)
+    if (current_test == "sensor_peak") begin
+      run_sensor_peak();
+      test_done = 1;
+    end
 
   // WATCHDOG
+  // The saturation case of sensor_peak takes 3.3 ms with the core clock stopped.
   initial begin
-    #60us;
+    wait (watchdog_ns > 0);
+    #(watchdog_ns);
     bench_fail("watchdog: the test did not finish");
     $display("BENCH FAIL: watchdog in test %s", test_name);
     $finish;
