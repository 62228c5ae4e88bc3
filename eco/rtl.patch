diff --git a/rtl/peqt_tap_arbiter.sv b/rtl/peqt_tap_arbiter.sv
index 36db598..b3d977b 100644
--- a/rtl/peqt_tap_arbiter.sv
+++ b/rtl/peqt_tap_arbiter.sv
@@ -3,6 +3,8 @@
 // ----------------------------------------------------------------------------
 
 module peqt_tap_arbiter (
+  input  logic       clk,
+  input  logic       rst_n,
   input  logic       init_busy,
 
   input  logic       previous_active,
@@ -58,22 +60,55 @@ module peqt_tap_arbiter (
   logic [3:0] writeback_grants;
   logic [3:0] clear_grants;
   logic [3:0] tap_grants;
+  logic [3:0] tap_priorities;
 
   // A previous-tap read is only taken once initialization is over, so it
   // needs no init term. The write-back grant leaves out writeback_valid so
   // that writeback_ready never depends on writeback_valid.
-  assign writeback_grants = writeback_target & ~previous_requests & {4{~init_busy}};
+  assign writeback_grants = writeback_target
+                          & ~previous_requests
+                          & {4{~init_busy}}
+                          & ~tap_priorities;
 
   assign clear_grants = clear_requests
                       & ~previous_requests
                       & ~writeback_claims
                       & {4{~init_busy}};
 
-  assign tap_grants = tap_requests
-                    & ~previous_requests
-                    & ~writeback_claims
-                    & ~clear_requests
-                    & {4{~init_busy}};
+  assign tap_grants = (tap_requests
+                     & ~previous_requests
+                     & ~writeback_claims
+                     & ~clear_requests
+                     & {4{~init_busy}})
+                    | tap_priorities;
+
+  // ==========================================================================
+  // Tap read against a write-back hold
+  // ==========================================================================
+
+  logic [1:0] tap_wait;
+  logic       tap_held;
+  logic       tap_priority;
+
+  // A tap read that has waited two cycles on a write-back hold takes the
+  // bank for one cycle and write-back stalls. Compounding still comes first,
+  // because its reads have no stall path.
+  assign tap_held     = |(tap_requests & writeback_claims);
+  assign tap_priority = (tap_wait == 2'd2)
+                      & ~init_busy
+                      & |(tap_requests & writeback_claims & ~previous_requests);
+
+  assign tap_priorities = {4{tap_priority}} & tap_requests;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tap_wait <= '0;
+    end else if (!tap_request || tap_grant) begin
+      tap_wait <= '0;
+    end else if (tap_held && tap_wait != 2'd2) begin
+      tap_wait <= tap_wait + 2'd1;
+    end
+  end
 
   // ==========================================================================
   // Bank enable and address select
diff --git a/rtl/peqt_tapstore.sv b/rtl/peqt_tapstore.sv
index ba58093..2a2fcac 100644
--- a/rtl/peqt_tapstore.sv
+++ b/rtl/peqt_tapstore.sv
@@ -224,6 +224,8 @@ module peqt_tapstore
   // ==========================================================================
 
   peqt_tap_arbiter u_arbiter (
+    .clk              (clk),
+    .rst_n            (rst_n),
     .init_busy        (init_busy),
     .previous_active  (previous_active),
     .previous_bank    (previous_slot_held[1:0]),
diff --git a/tb/unit/peqt_tap_arbiter_tb.sv b/tb/unit/peqt_tap_arbiter_tb.sv
new file mode 100644
index 0000000..316358a
--- /dev/null
+++ b/tb/unit/peqt_tap_arbiter_tb.sv
@@ -0,0 +1,414 @@
+// ----------------------------------------------------------------------------
+// peqt_tap_arbiter_tb.sv    Tap arbiter against a cycle reference
+// ----------------------------------------------------------------------------
+
+`timescale 1ns / 1ps
+
+module peqt_tap_arbiter_tb;
+
+  localparam real PERIOD_NS = 8.474;
+  localparam int  CYCLES    = 200000;
+
+  // ==========================================================================
+  // Clock, reset and random numbers
+  // ==========================================================================
+
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+
+  always #(PERIOD_NS / 2.0) clk = ~clk;
+
+  int unsigned random_state = 32'h2468_ACE1;
+
+  function automatic int unsigned random32();
+    random_state ^= random_state << 13;
+    random_state ^= random_state >> 17;
+    random_state ^= random_state << 5;
+    return random_state;
+  endfunction
+
+  function automatic logic chance(input int percent);
+    return int'(random32() % 100) < percent;
+  endfunction
+
+  // ==========================================================================
+  // Design under test
+  // ==========================================================================
+
+  logic       init_busy = 1'b1;
+  logic       previous_active = 1'b0;
+  logic [1:0] previous_bank = '0;
+  logic       writeback_valid = 1'b0;
+  logic       writeback_hold = 1'b0;
+  logic [1:0] writeback_bank = '0;
+  logic       clear_request = 1'b0;
+  logic [1:0] clear_bank = '0;
+  logic       tap_request = 1'b0;
+  logic [1:0] tap_bank = '0;
+
+  logic [3:0] bank_enable;
+  logic [3:0] bank_write;
+  logic [3:0] select_previous;
+  logic [3:0] select_writeback;
+  logic [3:0] select_clear;
+  logic [3:0] select_tap;
+  logic       writeback_grant;
+  logic       clear_grant;
+  logic       clear_preempted;
+  logic       tap_grant;
+
+  peqt_tap_arbiter dut (
+    .clk              (clk),
+    .rst_n            (rst_n),
+    .init_busy        (init_busy),
+    .previous_active  (previous_active),
+    .previous_bank    (previous_bank),
+    .writeback_valid  (writeback_valid),
+    .writeback_hold   (writeback_hold),
+    .writeback_bank   (writeback_bank),
+    .clear_request    (clear_request),
+    .clear_bank       (clear_bank),
+    .tap_request      (tap_request),
+    .tap_bank         (tap_bank),
+    .bank_enable      (bank_enable),
+    .bank_write       (bank_write),
+    .select_previous  (select_previous),
+    .select_writeback (select_writeback),
+    .select_clear     (select_clear),
+    .select_tap       (select_tap),
+    .writeback_grant  (writeback_grant),
+    .clear_grant      (clear_grant),
+    .clear_preempted  (clear_preempted),
+    .tap_grant        (tap_grant)
+  );
+
+  // ==========================================================================
+  // Reference
+  // ==========================================================================
+
+  typedef struct packed {
+    logic [3:0] bank_enable;
+    logic [3:0] bank_write;
+    logic [3:0] select_previous;
+    logic [3:0] select_writeback;
+    logic [3:0] select_clear;
+    logic [3:0] select_tap;
+    logic       writeback_grant;
+    logic       clear_grant;
+    logic       clear_preempted;
+    logic       tap_grant;
+  } grants_t;
+
+  int      expected_wait;
+  logic    expected_held;
+  logic    expected_priority;
+  logic    previous_wants;
+  grants_t expected;
+  grants_t actual;
+
+  function automatic logic [3:0] decode(input logic valid, input logic [1:0] bank);
+    return valid ? 4'(1 << bank) : 4'b0000;
+  endfunction
+
+  // The base arbiter's outputs with the forced tap read laid over them
+  function automatic grants_t reference(input int wait_cycles, output logic held,
+                                        output logic forced_read, output logic previous_blocks);
+    grants_t    result;
+    logic [3:0] previous_requests;
+    logic [3:0] writeback_claims;
+    logic [3:0] clear_requests;
+    logic [3:0] tap_requests;
+    logic [3:0] writeback_grants;
+    logic [3:0] clear_grants;
+    logic [3:0] tap_grants;
+    logic [3:0] forced;
+
+    previous_requests = decode(previous_active, previous_bank);
+    writeback_claims  = decode(writeback_valid | writeback_hold, writeback_bank);
+    clear_requests    = decode(clear_request, clear_bank);
+    tap_requests      = decode(tap_request, tap_bank);
+
+    writeback_grants = init_busy ? 4'b0000 : decode(1'b1, writeback_bank) & ~previous_requests;
+    clear_grants     = init_busy ? 4'b0000 : clear_requests & ~previous_requests & ~writeback_claims;
+    tap_grants       = init_busy ? 4'b0000
+                     : tap_requests & ~previous_requests & ~writeback_claims & ~clear_requests;
+
+    result.select_previous  = previous_requests;
+    result.select_writeback = writeback_grants & decode(writeback_valid, writeback_bank);
+    result.select_clear     = clear_grants;
+    result.select_tap       = tap_grants;
+    result.bank_write       = {4{init_busy}} | result.select_writeback | result.select_clear;
+    result.bank_enable      = result.bank_write | result.select_previous | result.select_tap;
+    result.writeback_grant  = |writeback_grants;
+    result.clear_grant      = |clear_grants;
+    result.clear_preempted  = |(clear_requests & writeback_claims);
+    result.tap_grant        = |tap_grants;
+
+    held            = |(tap_requests & writeback_claims);
+    previous_blocks = |(tap_requests & writeback_claims & previous_requests);
+    forced_read     = wait_cycles == 2 && !init_busy && held && !previous_blocks;
+    forced          = forced_read ? tap_requests : 4'b0000;
+
+    result.bank_enable      = result.bank_enable | forced;
+    result.bank_write       = result.bank_write & ~forced;
+    result.select_writeback = result.select_writeback & ~forced;
+    result.select_tap       = result.select_tap | forced;
+    result.writeback_grant  = result.writeback_grant & ~forced_read;
+    result.tap_grant        = result.tap_grant | forced_read;
+    return result;
+  endfunction
+
+  // ==========================================================================
+  // Requesters
+  // ==========================================================================
+
+  // Each requester behaves as its side of the tap store does: compounding
+  // reads 12 cycles from one bank, write-back holds its bank from the first
+  // accepted word to the twelfth, a clear restarts when preempted, and a tap
+  // read holds its request until granted. A new tap read may follow a grant
+  // at once, which the tap store never does, so that the counter's clear on
+  // a grant is seen at the ports.
+
+  int   previous_left;
+  int   writeback_word;
+  logic writeback_busy;
+  logic result_space;
+  int   clear_left;
+  int   tap_gap;
+  int   writeback_gap_percent;
+  int   space_percent;
+
+  // Compounding starts only after initialization, and the others may
+  // already wait during it
+  task automatic drive_requests();
+    if (!init_busy && previous_left == 0 && chance(4)) begin
+      previous_left = 12;
+      previous_bank = 2'(random32());
+    end
+    previous_active = previous_left != 0;
+    if (previous_left != 0) begin
+      previous_left--;
+    end
+
+    if (!writeback_busy && chance(6)) begin
+      writeback_busy = 1'b1;
+      writeback_bank = 2'(random32());
+    end
+    writeback_valid = writeback_busy && !chance(writeback_gap_percent);
+    writeback_hold  = writeback_word != 0;
+    result_space    = chance(space_percent);
+
+    if (!clear_request && chance(2)) begin
+      clear_request = 1'b1;
+      clear_bank    = 2'(random32());
+      clear_left    = 12;
+    end
+
+    if (!tap_request) begin
+      if (tap_gap > 0) begin
+        tap_gap--;
+      end else if (chance(25)) begin
+        tap_request = 1'b1;
+        tap_bank    = chance(60) ? writeback_bank : 2'(random32());
+      end
+    end
+  endtask
+
+  // Requester state after the grants of this cycle
+  task automatic take_grants();
+    if (writeback_valid && writeback_grant && result_space) begin
+      writeback_word = (writeback_word == 11) ? 0 : writeback_word + 1;
+      if (writeback_word == 0) begin
+        writeback_busy = 1'b0;
+      end
+    end
+    if (clear_request) begin
+      if (clear_grant) begin
+        clear_left--;
+        if (clear_left == 0) begin
+          clear_request = 1'b0;
+        end
+      end else if (clear_preempted) begin
+        clear_left = 12;
+      end
+    end
+    if (tap_request && tap_grant) begin
+      if (chance(20)) begin
+        tap_bank = chance(60) ? writeback_bank : 2'(random32());
+      end else begin
+        tap_request = 1'b0;
+        tap_gap     = int'(random32() % 4);
+      end
+    end
+  endtask
+
+  // ==========================================================================
+  // Checks at the clock edge
+  // ==========================================================================
+
+  int   errors;
+  int   cycle;
+  int   forced_grants;
+  int   stalled_words;
+  int   deferred_cycles;
+  int   deferred_grants;
+  int   plain_grants;
+  int   held_reads;
+  int   init_waits;
+  logic deferred;
+
+  // Age of the current read and whether write-back held it in every cycle
+  int   read_age;
+  logic read_held;
+  logic read_blocked;
+
+  task automatic fail(input string message);
+    errors++;
+    if (errors <= 20) begin
+      $display("%0t ERROR cycle %0d: %s", $time, cycle, message);
+    end
+  endtask
+
+  always @(posedge clk) begin
+    if (rst_n) begin
+      expected = reference(expected_wait, expected_held, expected_priority, previous_wants);
+      actual   = {bank_enable, bank_write, select_previous, select_writeback, select_clear, select_tap,
+                  writeback_grant, clear_grant, clear_preempted, tap_grant};
+      if (actual !== expected) begin
+        fail($sformatf("outputs %h, expected %h (wait %0d)", actual, expected, expected_wait));
+      end
+
+      // Latency of a read that write-back holds
+      if (tap_request) begin
+        read_held    = read_held & expected_held;
+        read_blocked = read_blocked | previous_wants | init_busy;
+        if (tap_grant && read_held && !read_blocked && read_age != 2) begin
+          fail($sformatf("read held by write-back granted in its cycle %0d, not its third", read_age + 1));
+        end
+        if (!tap_grant && read_held && !read_blocked && read_age == 2) begin
+          fail("read held by write-back not granted in its third cycle");
+        end
+        if (tap_grant && expected_held && writeback_grant) begin
+          fail("write-back not stalled in the cycle of a forced read");
+        end
+      end
+
+      // Coverage of the forced read
+      if (expected_priority) begin
+        forced_grants++;
+        stalled_words += int'(writeback_valid && result_space);
+        deferred_grants += int'(deferred);
+        deferred = 1'b0;
+      end else if (tap_request && tap_grant) begin
+        plain_grants++;
+        deferred = 1'b0;
+      end
+      if (init_busy && expected_wait == 2 && expected_held) begin
+        init_waits++;
+      end
+      if (tap_request && expected_wait == 2 && previous_wants) begin
+        deferred_cycles++;
+        deferred = 1'b1;
+      end
+
+      // Reference wait counter
+      if (!tap_request || tap_grant) begin
+        expected_wait = 0;
+      end else if (expected_held && expected_wait != 2) begin
+        expected_wait++;
+      end
+
+      if (tap_request && !tap_grant) begin
+        read_age++;
+      end else begin
+        held_reads += int'(tap_request && read_held && read_age >= 2);
+        read_age     = 0;
+        read_held    = 1'b1;
+        read_blocked = 1'b0;
+      end
+
+      take_grants();
+    end
+    cycle++;
+  end
+
+  always @(negedge clk) begin
+    if (rst_n) begin
+      drive_requests();
+    end
+  end
+
+  // ==========================================================================
+  // Main sequence
+  // ==========================================================================
+
+  task automatic reset_and_init(input int cycles);
+    rst_n           = 1'b0;
+    init_busy       = 1'b1;
+    previous_active = 1'b0;
+    previous_left   = 0;
+    writeback_valid = 1'b0;
+    writeback_hold  = 1'b0;
+    writeback_busy  = 1'b0;
+    writeback_word  = 0;
+    clear_request   = 1'b0;
+    tap_gap         = 0;
+    expected_wait   = 0;
+    read_age        = 0;
+    read_held       = 1'b1;
+    read_blocked    = 1'b0;
+    deferred        = 1'b0;
+    repeat (3) @(posedge clk);
+    @(negedge clk);
+    rst_n = 1'b1;
+
+    // A tap read raised during initialization waits for its end
+    tap_request = 1'b1;
+    tap_bank    = 2'(random32());
+    repeat (cycles) @(posedge clk);
+    @(negedge clk);
+    init_busy = 1'b0;
+  endtask
+
+  initial begin
+    int unsigned seed;
+    if ($value$plusargs("seed=%d", seed)) begin
+      random_state = seed * 32'h9E37_79B9 + 32'h2468_ACE1;
+    end
+    errors          = 0;
+    cycle           = 0;
+    forced_grants   = 0;
+    stalled_words   = 0;
+    deferred_cycles = 0;
+    deferred_grants = 0;
+    plain_grants    = 0;
+    held_reads      = 0;
+
+    // Phases of steady, stalled and mixed result port, each after a core
+    // reset with requests waiting through initialization
+    writeback_gap_percent = 20;
+    init_waits            = 0;
+    for (int phase = 0; phase < 24; phase++) begin
+      space_percent = (phase % 3 == 0) ? 90 : (phase % 3 == 1) ? 10 : 50;
+      reset_and_init(int'(random32() % 40) + 5);
+      repeat (CYCLES / 24) @(posedge clk);
+      @(negedge clk);
+    end
+
+    $display("%0d cycles: %0d forced grants (%0d stalling a word), %0d plain grants, %0d held reads",
+             cycle, forced_grants, stalled_words, plain_grants, held_reads);
+    $display("%0d cycles deferred to compounding, %0d deferred grants forced, %0d cycles held at 2 in initialization",
+             deferred_cycles, deferred_grants, init_waits);
+    if (forced_grants < 1000 || stalled_words < 100 || deferred_cycles < 50 || deferred_grants < 10
+        || init_waits < 10) begin
+      fail("too few forced or deferred reads to judge");
+    end
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL: %0d errors", errors);
+    end
+    $finish;
+  end
+
+endmodule
