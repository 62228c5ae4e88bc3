--- a/tb/unit/peqt_access_tb.sv
+++ b/tb/unit/peqt_access_tb.sv
@@ -1,6 +1,12 @@
 // ----------------------------------------------------------------------------
 // peqt_access_tb.sv    Tap bank access through the register handshake
 // ----------------------------------------------------------------------------
+// Metal revisions' copy (eco/m1/bench.patch): compounding's previous-tap read
+// waits for the whole of a clear whose first word is granted in the cycle of
+// its request, so clear_then_previous expects 12 unit words at d = 0 and 12
+// cycles of wait beside another bank's clear, and the case
+// grant_meets_compounding shows that compounding finishes and its result is
+// written when a clear's first grant meets its request.
 
 `timescale 1ns / 1ps
 
@@ -17,10 +23,10 @@
 
 `ifdef ECO_REVISION
   localparam bit    ECO      = 1'b1;
-  localparam string REVISION = "ECO";
+  localparam string REVISION = "ECO-m1";
 `else
   localparam bit    ECO      = 1'b0;
-  localparam string REVISION = "base";
+  localparam string REVISION = "base-m1";
 `endif
 
   // ==========================================================================
@@ -525,6 +531,17 @@
     end
   endfunction
 
+  // Every beat that leaves the result port, for grant_meets_compounding
+  logic [63:0] result_beats[$];
+  logic        result_beat_last[$];
+
+  always @(posedge core_clk) begin
+    if (core_reset_n && result_valid && result_ready) begin
+      result_beats.push_back(result_data);
+      result_beat_last.push_back(result_last);
+    end
+  end
+
   // ==========================================================================
   // Fabric clock monitor
   // ==========================================================================
@@ -1172,21 +1189,20 @@
               $sformatf("d = %0d: compounding read word %0d as %h, not unit", distance, word, words[word]));
       end
     end else if (distance == 0) begin
-      check(accept == arrival && first_grant == arrival && trace[arrival].clear_word == 0,
-            "d = 0: clear word 0 and compounding not in the same cycle");
-      check(words[0] == 64'd0, "d = 0: compounding did not read word 0 cleared");
-      for (int word = 1; word < WORDS; word++) begin
-        check(words[word] == old[word],
-              $sformatf("d = 0: compounding read word %0d as %h, not the old word", word, words[word]));
+      // Metal revisions: the request meets the clear's first grant and waits
+      // for the whole clear, 12 cycles, then reads 12 unit words
+      check(first_grant == arrival && trace[arrival].clear_word == 0,
+            "d = 0: clear word 0 not granted in the cycle of compounding's request");
+      check(accept == arrival + WORDS && accept == last_grant + 1,
+            $sformatf("d = 0: compounding accepted %0d cycles after the clear's first grant, not 12 (the cycle after its last)",
+                      accept - arrival));
+      for (int word = 0; word < WORDS; word++) begin
+        check(at(arrival + word, T_CLEAR_GRANT) && trace[arrival + word].clear_word == 4'(word),
+              $sformatf("d = 0: clear word %0d not granted in q+%0d", word, word));
       end
-      for (int c = arrival + 1; c <= arrival + WORDS; c++) begin
-        check(at(c, T_PREVIOUS_ACTIVE) && trace[c].clear_word == 1 && !at(c, T_CLEAR_GRANT),
-              $sformatf("d = 0: clear moved in cycle %0d of compounding's read", c - arrival));
-      end
-      for (int word = 1; word < WORDS; word++) begin
-        check(at(arrival + 12 + word, T_CLEAR_GRANT) && trace[arrival + 12 + word].clear_word == 4'(word),
-              $sformatf("d = 0: clear word %0d not granted %0d cycles after compounding's last word",
-                        word, word));
+      for (int word = 0; word < WORDS; word++) begin
+        check(words[word] == unit_word(word),
+              $sformatf("d = 0: compounding read word %0d as %h, not unit", word, words[word]));
       end
     end else begin
       check(accept == raised, "d > 0: compounding not accepted in the cycle of its request");
@@ -1243,7 +1259,9 @@
     join
     wait_quiet();
     check(first(T_CLEAR_GRANT, start, cycle) == arrival, "clear of a free bank not granted at once");
-    check(accept == arrival + 12 && accept - raised <= 11,
+    // Metal revisions: a request in the clear's first-grant cycle (q+0)
+    // waits 12 cycles, one more than the base's and the ECO's 11
+    check(accept == arrival + 12 && accept - raised == 12 - after,
           $sformatf("compounding raised in q+%0d beside another bank's clear accepted in q+%0d, not q+12",
                     after, accept - arrival));
     for (int word = 0; word < WORDS; word++) begin
@@ -1275,9 +1293,253 @@
     for (int index = 0; index < 7; index++) begin
       check(reached[index] > 0, $sformatf("d = %0d never reached in %0d trials", index - 3, attempts));
     end
+    other_bank_trial(0);
     other_bank_trial(1);
     other_bank_trial(1 + int'(random_below(10)));
     other_bank_trial(11);
+    preempted_trial();
+  endtask
+
+  // Metal revisions: with the clear's grant gated, the test of clear_word
+  // still matters in one cycle, that of a preemption, where clear_word is
+  // part-way and clear_grant is low. A clear of slot 27 (bank 3) has written
+  // 11 words when write-back offers word 0 of slot 31 on its bank, and
+  // compounding's request for slot 22 (bank 2) rises in that cycle, q+11. It
+  // is refused there and accepted in q+12, with clear_word back at 0. The
+  // trial holds in every revision.
+  task automatic preempted_trial();
+    logic [63:0] old[WORDS];
+    logic [63:0] words[WORDS];
+    logic [63:0] result[WORDS];
+    int          accepted[WORDS];
+    int          start;
+    int          raised;
+    int          accept;
+    int          arrival;
+
+    fill_slot(COMPOUND_SLOT);
+    wait_quiet();
+    old = store_model[COMPOUND_SLOT];
+    random_words(result);
+    transfers.delete();
+    add_transfer(1'b1, ADDR_SLOT_CLEAR, 32'(OTHER_SLOT));
+    result_ready = 1'b1;
+    start        = begin_trial();
+    fork
+      run_transfers();
+      begin
+        do begin
+          @(negedge core_clk);
+        end while (!slot_clear_valid);
+        arrival = cycle;
+        fork
+          begin
+            to_cycle(arrival + 10);
+            write_back(OTHER_SLOT + 4, result, 1, accepted);
+          end
+          begin
+            to_cycle(arrival + 11);
+            raise_previous(COMPOUND_SLOT, raised);
+            finish_previous(words, accept);
+          end
+        join
+      end
+    join
+    wait_quiet();
+    check(at(arrival + 11, T_CLEAR_PREEMPTED) && trace[arrival + 11].clear_word == 4'(WORDS - 1)
+          && raised == arrival + 11,
+          "preemption: compounding's request not raised in the cycle of the clear's preemption, q+11");
+    check(accept == arrival + 12 && trace[accept].clear_word == 0,
+          $sformatf("preemption: compounding raised in q+11 accepted in q+%0d, not q+12 with the clear back at word 0",
+                    accept - arrival));
+    for (int word = 0; word < WORDS; word++) begin
+      check(words[word] == old[word],
+            $sformatf("preemption: compounding read word %0d as %h, not the old word", word, words[word]));
+    end
+    check_unit_slot(OTHER_SLOT, "preemption");
+  endtask
+
+  // ==========================================================================
+  // Case grant_meets_compounding
+  // ==========================================================================
+
+  localparam int MEET_BOUND = 40;
+
+  typedef enum int {MEET_SAME_SLOT, MEET_SAME_BANK, MEET_OTHER_BANK} meet_kind_t;
+
+  // A compounding read raised in this cycle, whose wait is bounded: the
+  // request stays up until it is accepted, as compounding's own register
+  // holds it, and a request not accepted within MEET_BOUND cycles is a hang.
+  // It is then dropped, so that the bench goes on. accepted is 0 on a hang.
+  task automatic bounded_previous(input int slot, input string what, output logic [63:0] words[WORDS],
+                                  output int raised, output int accept, output bit accepted);
+    raise_previous(slot, raised);
+    accepted = 1'b0;
+    accept   = -1;
+    for (int wait_cycles = 0; wait_cycles <= MEET_BOUND; wait_cycles++) begin
+      @(negedge core_clk);
+      if (at(cycle - 1, T_PREVIOUS_ACCEPT)) begin
+        accepted = 1'b1;
+        accept   = cycle - 1;
+        break;
+      end
+    end
+    if (!accepted) begin
+      fail($sformatf("%s: compounding of slot %0d not accepted within %0d cycles of its request (hang)",
+                     what, slot, MEET_BOUND));
+      previous_request = 1'b0;
+      for (int word = 0; word < WORDS; word++) begin
+        words[word] = 'x;
+      end
+      return;
+    end
+    previous_request = 1'b0;
+    previous_slot    = 8'(random32());
+    previous_beats.delete();
+    previous_beat_cycles.delete();
+    for (int wait_cycles = 0; previous_beats.size() < WORDS && wait_cycles < MEET_BOUND; wait_cycles++) begin
+      @(negedge core_clk);
+    end
+    check(previous_beats.size() == WORDS,
+          $sformatf("%s: compounding of slot %0d accepted in cycle %0d returned %0d beats, not 12", what, slot,
+                    accept, previous_beats.size()));
+    if (previous_beats.size() < WORDS) begin
+      accepted = 1'b0;
+      return;
+    end
+    check(previous_beat_cycles[WORDS - 1] == previous_beat_cycles[0] + WORDS - 1,
+          $sformatf("%s: compounding read accepted in cycle %0d is not 12 consecutive beats", what, accept));
+    for (int word = 0; word < WORDS; word++) begin
+      words[word] = previous_beats[word];
+    end
+  endtask
+
+  // A clear's first grant meets compounding's request for slot 22: a clear
+  // of slot 22 itself, of slot 26 in the same bank, or of slot 27 in another
+  // bank. Compounding waits the whole clear, 12 cycles, reads its slot, and
+  // its result, 12 new words, is written back to slot 22, leaves the result
+  // port and is read back.
+  task automatic meet_trial(input meet_kind_t kind);
+    logic [63:0] old[WORDS];
+    logic [63:0] words[WORDS];
+    logic [63:0] result[WORDS];
+    logic [63:0] later[WORDS];
+    logic [63:0] expected;
+    int          accepted_words[WORDS];
+    int          cleared;
+    int          start;
+    int          raised;
+    int          accept;
+    int          later_raised;
+    int          later_accept;
+    int          arrival;
+    int          first_grant;
+    int          last_grant;
+    int          beats_before;
+    bit          accepted;
+    bit          later_accepted;
+    string       what;
+
+    what    = kind == MEET_SAME_SLOT ? "same slot" : kind == MEET_SAME_BANK ? "same bank" : "other bank";
+    cleared = kind == MEET_SAME_SLOT ? COMPOUND_SLOT : kind == MEET_SAME_BANK ? CLEAR_SLOT : OTHER_SLOT;
+    fill_slot(COMPOUND_SLOT);
+    if (kind != MEET_SAME_SLOT) begin
+      fill_slot(cleared);
+    end
+    wait_quiet();
+    old = store_model[COMPOUND_SLOT];
+    transfers.delete();
+    add_transfer(1'b1, ADDR_SLOT_CLEAR, 32'(cleared));
+    start = begin_trial();
+
+    fork
+      run_transfers();
+      begin
+        // The request rises in the cycle in which the clear reaches the
+        // tap store, which is that of its first grant on a free bank
+        do begin
+          @(negedge core_clk);
+        end while (!slot_clear_valid);
+        arrival = cycle;
+        bounded_previous(COMPOUND_SLOT, what, words, raised, accept, accepted);
+      end
+    join
+    wait_quiet();
+
+    first_grant = first(T_CLEAR_GRANT, start, cycle);
+    last_grant  = -1;
+    for (int c = arrival; c <= arrival + 100; c++) begin
+      if (at(c, T_CLEAR_GRANT) && trace[c].clear_word == 4'(WORDS - 1)) begin
+        last_grant = c;
+      end
+    end
+    check(transfers[0].done && !transfers[0].resp, $sformatf("%s: SLOT_CLEAR write did not end OKAY", what));
+    check(first_grant == arrival && raised == arrival && trace[arrival].clear_word == 0,
+          $sformatf("%s: compounding's request not raised in the cycle of the clear's first grant", what));
+    check(last_grant == arrival + WORDS - 1,
+          $sformatf("%s: the clear's last word granted in q+%0d, not q+11", what, last_grant - arrival));
+    if (accepted) begin
+      check(accept == arrival + WORDS,
+            $sformatf("%s: compounding raised in the clear's first-grant cycle accepted in q+%0d, not q+12",
+                      what, accept - arrival));
+      for (int word = 0; word < WORDS; word++) begin
+        expected = kind == MEET_SAME_SLOT ? unit_word(word) : old[word];
+        check(words[word] == expected,
+              $sformatf("%s: compounding read word %0d as %h, not the %s word", what, word, words[word],
+                        kind == MEET_SAME_SLOT ? "unit" : "old"));
+      end
+    end
+
+    // The result of the compounding step is written back to its slot, leaves
+    // the result port and is there for the next read
+    random_words(result);
+    result_ready = 1'b1;
+    beats_before = result_beats.size();
+    write_back(COMPOUND_SLOT, result, 1, accepted_words);
+    check(accepted_words[WORDS - 1] == accepted_words[0] + WORDS - 1,
+          $sformatf("%s: result write-back after compounding not accepted in 12 cycles", what));
+    wait_quiet();
+    check(result_beats.size() == beats_before + WORDS,
+          $sformatf("%s: %0d result beats left the result port, not 12", what, result_beats.size() - beats_before));
+    if (result_beats.size() == beats_before + WORDS) begin
+      for (int word = 0; word < WORDS; word++) begin
+        check(result_beats[beats_before + word] == result[word]
+              && result_beat_last[beats_before + word] == (word == WORDS - 1),
+              $sformatf("%s: result beat %0d is %h, written %h", what, word, result_beats[beats_before + word],
+                        result[word]));
+      end
+    end
+    @(negedge core_clk);
+    bounded_previous(COMPOUND_SLOT, {what, ", read back"}, later, later_raised, later_accept, later_accepted);
+    if (later_accepted) begin
+      for (int word = 0; word < WORDS; word++) begin
+        check(later[word] == result[word],
+              $sformatf("%s: written result word %0d reads back %h, not %h", what, word, later[word],
+                        result[word]));
+      end
+    end
+    wait_quiet();
+    if (kind != MEET_SAME_SLOT) begin
+      @(negedge core_clk);
+      bounded_previous(cleared, {what, ", cleared slot"}, later, later_raised, later_accept, later_accepted);
+      if (later_accepted) begin
+        for (int word = 0; word < WORDS; word++) begin
+          check(later[word] == unit_word(word),
+                $sformatf("%s: word %0d of the cleared slot %0d reads %h, not the unit word", what, word,
+                          cleared, later[word]));
+        end
+      end
+      wait_quiet();
+    end
+    $display("grant_meets_compounding: %s, clear of slot %0d granted q+0 to q+%0d, compounding of slot 22 accepted in q+%0d, read \"%s\", result written and read back",
+             what, cleared, last_grant - arrival, accepted ? accept - arrival : -1, word_pattern(words, old));
+  endtask
+
+  task automatic case_grant_meets_compounding();
+    case_name = "grant_meets_compounding";
+    meet_trial(MEET_SAME_SLOT);
+    meet_trial(MEET_SAME_BANK);
+    meet_trial(MEET_OTHER_BANK);
   endtask
 
   // ==========================================================================
@@ -1851,6 +2113,9 @@
     if (selected == "all" || selected == "clear_then_previous") begin
       case_clear_then_previous();
     end
+    if (selected == "all" || selected == "grant_meets_compounding") begin
+      case_grant_meets_compounding();
+    end
     if (selected == "all" || selected == "abandoned_read") begin
       case_abandoned_read();
     end
