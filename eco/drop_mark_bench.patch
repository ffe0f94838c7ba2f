--- a/tb/README.rst
+++ b/tb/README.rst
@@ -102,6 +102,13 @@
 are checked against the model at each snapshot. Events of windows that end
 within 2 us before a core reset may be lost with it and are not required.
 
+Bit 7 of an event word, the drop mark, is judged apart from the other fields.
+It must be clear on every event but the one that the queue drops case below
+expects to carry it. While the stream is stalled no event leaves the chip, so
+from the start of that case a slot also counts as certainly free 2 us after
+its window ends. The fitter frees it once its job has read the window, and the
+case never brings the fitter more than one new window per lane and frame.
+
 Model case
 ----------
 
@@ -131,6 +138,35 @@
 ``MEM_WRITES``, ``EVENTS_DROPPED`` and the fitter lengths). A case file that is
 missing, unreadable or out of its format fails the run.
 
+Queue drops
+-----------
+
+With ``+queue_drops`` the ``collision`` run goes on after its own checks with
+two stalls of the event stream, each begun with the queue and the formatter
+empty. In both, every lane fires on each of its 16 safe tones once every 24
+frames, which keeps 16 windows capturing on each lane and brings about two
+results per microsecond.
+
+The first stall holds ``evt_ready`` low until 262 results have been fitted,
+reads ``EVENTS_DROPPED`` and then resets the core with the host still away, so
+the mark is pending when the reset falls. The results that the queue held are
+lost with the reset and are not required. Before the reset the clock of lane
+1, which no other run stops, is stopped until the reset, and ``DROPOUTS`` of
+that lane must count the stop. After the rejoin, whose probe events
+must arrive without the mark, the second stall lasts until 264 results have
+been fitted, and the host returns while four more arrive.
+
+With the stream stalled the queue and the formatter hold 258 results
+(specification, *Event queue and formatter*). An event that never arrives
+counts as dropped if its window ended during a stall that the host ended, or
+up to 2 us after it. The 259th event received after the start of such a stall
+must carry the mark. ``EVENTS_DROPPED`` must equal the events dropped before
+the reading, and in a stall that is still on, the results fitted since it
+began beyond the 258 held. The case fails when a stall that the host ended
+dropped nothing, when a word is in flight as a stall begins, and when the run
+before it has already run the model (``workload``, ``backpressure``,
+``stress``) or leaves a lane disabled.
+
 Other checks
 ------------
 
@@ -172,6 +208,8 @@
 * When the host returns from a stall, the events fitted before it leave one
   per cycle, less one cycle for each result written into the queue while they
   drain.
+* ``EVENTS_DROPPED`` reads 0 and bit 7 of every event is clear, but in the
+  queue drops case. ``ALIGN_FAILS`` never exceeds ``ALIGN_ATTEMPTS``.
 * A watchdog ends every run.
 
 Runs
@@ -248,6 +286,7 @@
        first pulse whose retrigger comes later on lane 0. Then fires after a
        dropped trigger (dropped again, kept alone in the first free slot,
        kept alone after a second drop, and too late to be a retrigger).
+       With ``+queue_drops``, the two stalls of *Queue drops* follow.
      - R8, S6
    * - ``stress``
      - Lane 0 with random phases, lane 1 with Poisson arrivals, at 2,000
@@ -324,8 +363,9 @@
 ``+seed=N`` changes the stimulus. ``randstart`` is meant to run with the
 simulator's random start state (``+verilator+rand+reset+2``). The sign-off
 command runs each run with one seed. ``make bench-seeds`` runs all twelve
-with seeds 2 to 5 in the project's simulator, where ``randstart`` starts
-from unknown values instead of a random state, and fails if any run fails.
+with the sign-off list's plusargs and seeds 2 to 5 in the project's
+simulator, where ``randstart`` starts from unknown values instead of a random
+state, and fails if any run fails.
 All 48 runs passed when the target was added. Three plusargs
 help diagnosis: ``+verbose`` prints the join-frame search,
 ``+dump=LANE,TONE`` traces one pixel through the model, and ``+bracket=N``
@@ -335,9 +375,10 @@
 ``model_case`` reads the case from the path given by ``+case=``, by default
 ``tests/cases/model_pulses.hex`` from the project's root, where the sign-off
 command starts every run. The sign-off list may hold at most twelve runs, so
-there the case follows ``midcapture``. With ``+model_case`` any run powers the
-chip up again once its own checks are done and then plays the case. The run's
-lane delays are kept, because the sources are still running.
+there the case follows ``midcapture`` and the queue drops follow
+``collision``. With ``+model_case`` any run powers the chip up again once its
+own checks are done and then plays the case. The run's lane delays are kept,
+because the sources are still running.
 
 Limits
 ------
@@ -419,12 +460,38 @@
 prints the number of cycles with two or more results, fails when there is
 none, and ends with ``BENCH PASS`` or with ``CHECK FAILED`` lines, ``BENCH
 FAIL`` and a non-zero exit, also at its own timeout.
-With two fitters, seed 1, 756 cycles carry two results; with three, 792
-carry two or more and 381 all three. A stall keeps 258 results, the queue's
-256 entries and two words in the formatter, and the bench allows 256 to
-260. It fails on each of six mutants of the queue made for the purpose
-(fitter order swapped within a cycle, the second of two results lost, the
-sent counter counting valid words, ready ignored, the sent counter kept
-through a reset, drops not counted). Results closer than 12 cycles from one
-fitter are not driven, since no fitter delivers them.
+
+The fitters' words have bit 7 set in some results, and the queue must replace
+it with the drop mark. Because the stream keeps the queue's order, a result
+that never arrives while drops are allowed was dropped, and a word must carry
+the mark exactly when results were dropped after the word before it. A reset
+clears a pending mark. Four parts allow drops.
+
+* A stalled queue one result short of full receives two results in one cycle
+  (and with three fitters also three). The first is kept, the others are
+  dropped, and only the next word carries the mark.
+* At the full boundary the host reads a little slower than the fitters
+  deliver. One cycle of ready is stepped across a cycle in which every fitter
+  delivers, and then random ready, a regular toggle and short stalls take
+  turns. The bench takes the merge buffer to pass one result a cycle and fails
+  unless it sees ten drop runs ended by a write, a write after two or more
+  drops, a drop followed by a write in the next cycle, and a write and a drop
+  of two results from one cycle.
+* The long stall above leaves its mark for the first word of the traffic
+  after it.
+* Results are dropped with the host stalled and the queue is reset before any
+  later write. No word after the reset may carry the mark.
+
+With two fitters, seed 1, 1,114 cycles carry two results, and the full
+boundary shows 121 drop runs, 24 of them of two or more drops, 2 drops
+followed by a write in the next cycle and 14 writes and drops from one cycle.
+With three, 1,093 cycles carry two or more results and 597 all three, and the
+boundary shows 138, 35, 2 and 21. A stall keeps 258 results, the queue's 256
+entries and two words in the formatter, and the bench allows 256 to 260. It
+fails on each of six mutants of the queue made for the purpose (fitter order
+swapped within a cycle, the second of two results lost, the sent counter
+counting valid words, ready ignored, the sent counter kept through a reset,
+drops not counted) and on four of the drop mark (stuck at 0, stuck at 1, not
+cleared by a write, not cleared by reset). Results closer than 12 cycles from
+one fitter are not driven, since no fitter delivers them.
 
--- a/tb/pep_event_sink.sv
+++ b/tb/pep_event_sink.sv
@@ -12,6 +12,7 @@
   localparam int ALWAYS = 0;
   localparam int RANDOM = 1;
   localparam int STALLS = 2;
+  localparam int HOLD = 3;
 
   int mode = ALWAYS;
   int ready_percent = 50;
@@ -92,6 +93,7 @@
         phase_left--;
         ready = !stalled;
       end
+      HOLD: ready = 0;
       default: ready = 1;
     endcase
   end
--- a/tb/pep_tb_pkg.sv
+++ b/tb/pep_tb_pkg.sv
@@ -19,6 +19,13 @@
   localparam real FREE_MARGIN = 50.0;
   // events of windows that end this close to a core reset may be lost with it
   localparam real CORE_RESET_REACH = 2000.0;
+  // results that the event queue and the formatter hold with the stream stalled
+  localparam int QUEUE_HOLD = 258;
+  // while the stream stalls no event leaves, so a slot is taken as free this long after its window
+  // ends; the fitter releases it after its job, and the stall runs keep the fitter far from busy
+  localparam real SLOT_RELEASE = 2000.0;
+  // a result whose window ends this soon after the host returns may still find the queue full
+  localparam real STALL_REACH = 2000.0;
 
   // time of word 0 on a lane with no delay
   real start_time = 2000.0;
@@ -291,6 +298,7 @@
     bit uncertain;
     bit optional;
     bit fitted;
+    bit queue_dropped;
     int g;
     bit g_filed;
     longint unsigned event_word;
@@ -310,6 +318,7 @@
       uncertain = 0;
       optional = 0;
       fitted = 0;
+      queue_dropped = 0;
       g = 0;
       g_filed = 0;
       event_word = 0;
@@ -332,6 +341,9 @@
     return value;
   endfunction
 
+  // bit 7 of an event, set on the first event written into the queue after results were dropped
+  localparam longint unsigned DROP_MARK = 64'h80;
+
   function automatic string event_text(longint unsigned value);
     logic [23:0] energy = value[34:11];
     return $sformatf("lane %0d tone %0d frame %0d energy %0d retrig %0d pdrop %0d sat %0d low 0x%02h",
@@ -379,6 +391,16 @@
     int outcome;
   } fire_t;
 
+  // a stretch with evt_ready low, from an idle stream; it ends when the host returns or at a core reset
+  typedef struct {
+    real start_ns;
+    real end_ns;
+    int first_index;
+    int epoch;
+    bit reset_end;
+    int dropped;
+  } stall_t;
+
   localparam int TAKEN = 0;
   localparam int DROP_THIRD = 1;
   localparam int DROP_SLOT = 2;
@@ -625,6 +647,8 @@
     int by_tone[longint][$];
     bit evaluated;
     bit verbose = 0;
+    stall_t stalls[$];
+    real release_from = 1.0e18;
 
     function new();
       core_epoch = 0;
@@ -665,9 +689,21 @@
 
     // a core reset ends the chip's frame count and every event in flight
     function void begin_core_epoch(real time_ns);
+      real cut = time_ns;
+      // a reset during a stall also clears every result that the queue held
+      foreach (stalls[i])
+        if (stalls[i].epoch == core_epoch && stalls[i].end_ns < 0.0) begin
+          stalls[i].end_ns = time_ns;
+          stalls[i].reset_end = 1;
+          cut = stalls[i].start_ns;
+        end
+      if (cut < time_ns)
+        foreach (episodes[i])
+          if (episodes[i].core_epoch == core_epoch && episodes[i].core_cut > cut)
+            episodes[i].core_cut = cut;
       for (int k = 0; k < LANES; k++)
         if (open[k] != null) begin
-          open[k].core_cut = time_ns;
+          open[k].core_cut = cut;
           close_episode(k, time_ns, time_ns + 60.0);
         end
       core_epoch++;
@@ -730,6 +766,31 @@
         end
     endfunction
 
+    // evt_ready falls with the queue and the formatter empty
+    function void begin_stall(real time_ns);
+      stall_t s;
+      s.start_ns = time_ns;
+      s.end_ns = -1.0;
+      s.first_index = received.size();
+      s.epoch = core_epoch;
+      s.reset_end = 0;
+      s.dropped = 0;
+      stalls.push_back(s);
+    endfunction
+
+    function void end_stall(real time_ns);
+      stalls[stalls.size() - 1].end_ns = time_ns;
+    endfunction
+
+    // a stall that the host ended, in which a missing event was dropped at the full queue
+    function int stall_of(int epoch, real done_ns);
+      foreach (stalls[i])
+        if (stalls[i].epoch == epoch && !stalls[i].reset_end && stalls[i].end_ns >= 0.0 &&
+            done_ns >= stalls[i].start_ns && done_ns <= stalls[i].end_ns + STALL_REACH)
+          return i;
+      return -1;
+    endfunction
+
     function void record_reading(int node, int address, int value, real time_ns);
       reading_t r;
       r.node = node;
@@ -846,6 +907,8 @@
           int index = lookup(e.core_epoch, h.lane, h.tone, h.frame - offset);
           if (index >= 0 && received[index].time_ns + FREE_MARGIN < ts)
             freed = 1;
+          if (h.done_time >= release_from && ts > h.done_time + SLOT_RELEASE)
+            freed = 1;
         end
         if (!freed) begin
           high++;
@@ -999,8 +1062,9 @@
       end
     endfunction
 
+    // the drop mark is judged apart, by check_marks
     function bit payload_equal(longint unsigned a, longint unsigned b);
-      return (a & ~FRAME_FIELD) == (b & ~FRAME_FIELD);
+      return (a & ~FRAME_FIELD & ~DROP_MARK) == (b & ~FRAME_FIELD & ~DROP_MARK);
     endfunction
 
     function bit payload_matches(window win, longint unsigned word);
@@ -1131,6 +1195,11 @@
         index = lookup(e.core_epoch, win.lane, win.tone, chip);
         if (index < 0 && win.optional)
           continue;
+        if (index < 0 && stall_of(e.core_epoch, win.done_time) >= 0) begin
+          win.queue_dropped = 1;
+          stalls[stall_of(e.core_epoch, win.done_time)].dropped++;
+          continue;
+        end
         if (index < 0) begin
           e.mismatches++;
           fail($sformatf("missing event (%s): lane %0d tone %0d bench frame %0d chip frame %0d, expected %s",
@@ -1178,9 +1247,62 @@
         if (received[i].matched < 0)
           fail($sformatf("unexpected event at %0t: %s", received[i].time_ns, event_text(received[i].word)));
       check_offsets();
+      check_marks();
       evaluated = 1;
     endfunction
 
+    // After a stall from an idle stream that dropped results, the first result written once the host
+    // is back follows the QUEUE_HOLD results held, and only it carries the mark. Every other event
+    // has bit 7 clear, also after a reset that fell while dropped results left the mark pending.
+    function void check_marks();
+      bit marked[int];
+      foreach (stalls[i]) begin
+        int index = stalls[i].first_index + QUEUE_HOLD;
+        if (stalls[i].reset_end)
+          continue;
+        if (stalls[i].dropped == 0) begin
+          fail($sformatf("the stall at %0t dropped no event", stalls[i].start_ns));
+          continue;
+        end
+        if (index >= received.size() || received[index].epoch != stalls[i].epoch) begin
+          fail($sformatf("no event arrived after the %0d held by the stall at %0t", QUEUE_HOLD,
+                         stalls[i].start_ns));
+          continue;
+        end
+        marked[index] = 1;
+        note($sformatf("stall at %0t: %0d events dropped, %0d held, the mark on %s", stalls[i].start_ns,
+                       stalls[i].dropped, QUEUE_HOLD, event_text(received[index].word)));
+      end
+      foreach (received[i])
+        if (received[i].word[7] != marked.exists(i))
+          fail($sformatf("event at %0t has bit 7 %0d, expected %0d: %s", received[i].time_ns,
+                         received[i].word[7], marked.exists(i), event_text(received[i].word)));
+    endfunction
+
+    // results dropped at the full queue by a reading at limit: the missing events of the stalls that
+    // the host ended, and in a stall still on, the results beyond those held
+    function int dropped_expected(real limit, int epoch);
+      int n = 0;
+      foreach (stalls[i]) begin
+        int results = 0;
+        if (stalls[i].epoch != epoch || stalls[i].start_ns >= limit)
+          continue;
+        if (!stalls[i].reset_end && stalls[i].end_ns >= 0.0 && stalls[i].end_ns < limit) begin
+          n += stalls[i].dropped;
+          continue;
+        end
+        foreach (episodes[j])
+          if (episodes[j].core_epoch == epoch)
+            foreach (episodes[j].windows[k])
+              if (episodes[j].windows[k].fitted && episodes[j].windows[k].done_time >= stalls[i].start_ns &&
+                  episodes[j].windows[k].done_time < limit)
+                results++;
+        if (results > QUEUE_HOLD)
+          n += results - QUEUE_HOLD;
+      end
+      return n;
+    endfunction
+
     // every lane of one set leaves on the same frame index
     function void check_offsets();
       int offset_of[int];
@@ -1250,7 +1372,7 @@
               n++;
           return n;
         end
-        TOP_EVENTS_DROPPED: return 0;
+        TOP_EVENTS_DROPPED: return dropped_expected(limit, epoch);
         default: ;
       endcase
       foreach (episodes[i]) begin
--- a/tb/tb_dipper_pep.sv
+++ b/tb/tb_dipper_pep.sv
@@ -212,8 +212,15 @@
   // the model case brings its own expected events and counters, so the bench's model stays out
   bit board_checks = 1;
   bit case_after = 0;
+  bit drops_after = 0;
 
   task automatic finish_run();
+    if (drops_after) begin
+      if (board.evaluated)
+        fail($sformatf("+queue_drops cannot follow %s, whose model has run", test_name));
+      else
+        test_queue_drops();
+    end
     if (board_checks) begin
       if (!board.evaluated) begin
         board.finish($realtime);
@@ -829,8 +836,12 @@
     if (ring_refused_known && values[TOP_RING_REFUSED - TOP_JOBS_ISOLATED] != expected_ring_refused[0])
       fail($sformatf("top RING_REFUSED %0d, expected %0d", values[TOP_RING_REFUSED - TOP_JOBS_ISOLATED],
                      expected_ring_refused[0]));
-    if (values[TOP_EVENTS_DROPPED - TOP_JOBS_ISOLATED] != 0)
+    // after a stall the model judges the count
+    if (board.stalls.size() == 0 && values[TOP_EVENTS_DROPPED - TOP_JOBS_ISOLATED] != 0)
       fail($sformatf("EVENTS_DROPPED %0d", values[TOP_EVENTS_DROPPED - TOP_JOBS_ISOLATED]));
+    if (values[TOP_ALIGN_FAILS - TOP_JOBS_ISOLATED] > values[TOP_ALIGN_ATTEMPTS - TOP_JOBS_ISOLATED])
+      fail($sformatf("ALIGN_FAILS %0d above ALIGN_ATTEMPTS %0d", values[TOP_ALIGN_FAILS - TOP_JOBS_ISOLATED],
+                     values[TOP_ALIGN_ATTEMPTS - TOP_JOBS_ISOLATED]));
   endtask
 
   // fitter statistics against the specification's job lengths
@@ -2778,6 +2789,97 @@
     end
   endtask
 
+  // stalls that fill the event queue
+
+  // Every safe tone of every lane fires 24 frames after its last trigger, with the tones of a lane
+  // spread over those frames, so each lane keeps 16 windows capturing and the fitter meets at most one
+  // new window per lane and frame. With probe_frame set, tones 1 to 5 wait until their probe windows
+  // have ended. The end times of the planned windows come back in order.
+  task automatic plan_stall_windows(int start, int windows, int probe_frame, ref real done[$]);
+    int tones[$];
+    int planned = 0;
+    for (int t = 0; t < TONES; t++)
+      if (safe_tone(t))
+        tones.push_back(t);
+    for (int round = 0; planned < windows; round++)
+      foreach (tones[i])
+        for (int k = 0; k < LANES && planned < windows; k++) begin
+          int frame = start + 24 * round + i * 3 / 2;
+          if (probe_frame >= 0 && tones[i] >= 1 && tones[i] <= 5 && frame < probe_frame + tones[i] + 24)
+            continue;
+          add_pulse(k, tones[i], frame, random_range(6000, 12000));
+          done.push_back(tone_time(k, frame + SAMPLES - 2, tones[i]));
+          planned++;
+        end
+    done.sort();
+  endtask
+
+  // evt_ready falls with no word in flight, so the queue and the formatter start empty
+  task automatic stall_stream(string label);
+    evt_ready_mode(3);
+    board.begin_stall($realtime);
+    core_cycles(4);
+    if (evt_valid !== 1'b0)
+      fail($sformatf("%s: a word was in flight when the stall began", label));
+  endtask
+
+  // +queue_drops: a stall whose drops are followed by a core reset with the host still away, then,
+  // after the rejoin, a stall that the host ends while results still arrive
+  task automatic test_queue_drops();
+    real done[$];
+    int first;
+    int dropped;
+    int value;
+    real t;
+
+    watchdog_ns = $realtime + 1.0e6;
+    for (int k = 0; k < LANES; k++)
+      if (!lane_enabled[k]) begin
+        fail($sformatf("+queue_drops needs every lane running after %s", test_name));
+        return;
+      end
+    note("queue drops: stall, then a core reset");
+    board.release_from = $realtime;
+    stall_stream("stall before the reset");
+    plan_stall_windows(current_frame(latest_lane()) + 2, QUEUE_HOLD + 4, -1, done);
+    wait_until(done[done.size() - 1] + 2000.0);
+    read_one(0, TOP_EVENTS_DROPPED, dropped);
+    note($sformatf("EVENTS_DROPPED %0d before the reset", dropped));
+
+    // lane 1 starves with its clock stopped until the reset, since no other run stops it
+    wait_quiet($realtime);
+    t = $realtime;
+    set_lane_running(1, 0);
+    board.close_episode(1, t, t, 1);
+    dropouts_expected[1]++;
+    wait_ns(1500.0);
+    read_one(2, LANE_DROPOUTS, value);
+    if (value != dropouts_expected[1])
+      fail($sformatf("lane 1 DROPOUTS %0d with its clock stopped, expected %0d", value, dropouts_expected[1]));
+
+    wait_quiet($realtime);
+    t = $realtime;
+    core_reset_begin();
+    set_lane_running(1, 1);
+    wait_until(t + 200.0);
+    evt_ready_mode(0);
+    core_reset_end();
+    for (int k = 0; k < LANES; k++)
+      open_with_probes(k, $realtime, "after the stall reset");
+
+    note("queue drops: stall ended by the host");
+    first = latest_first_lo();
+    done.delete();
+    plan_stall_windows(first + 7, QUEUE_HOLD + 10, first, done);
+    wait_until(tone_time(latest_lane(), first + 28, 0));
+    stall_stream("stall ended by the host");
+    wait_until(done[QUEUE_HOLD + 5] + 500.0);
+    evt_ready_mode(0);
+    board.end_stall($realtime);
+    wait_until(done[done.size() - 1] + 2000.0);
+    final_checks(4'hf, 0);
+  endtask
+
   // run selection
 
   initial begin
@@ -2792,6 +2894,8 @@
       board_verbose = 1;
     if ($test$plusargs("model_case"))
       case_after = 1;
+    if ($test$plusargs("queue_drops"))
+      drops_after = 1;
     if ($value$plusargs("dump=%s", text))
       void'($sscanf(text, "%d,%d", trace_lane, trace_tone));
     seed_random(seed);
--- a/tb/tb_pep_event_queue.sv
+++ b/tb/tb_pep_event_queue.sv
@@ -15,6 +15,9 @@
   // a stalled host may find a few words in the formatter's skid buffer beyond the queue
   localparam int FORMATTER_ALLOWANCE = 4;
 
+  // bit 7 of a word written into the queue, set after a drop; a fitter's own bit 7 is replaced
+  localparam logic [63:0] DROP_MARK = 64'h80;
+
   logic                       clk = 1'b0;
   logic                       rst_n = 1'b0;
   logic [FITTERS-1:0]         result_valid = '0;
@@ -88,6 +91,29 @@
   // fill run
   bit     in_fill = 1'b0;
   longint fill_accepted = 0;
+  int     held = 0;
+
+  // drop marks: results that never arrive while drops are allowed were dropped, because the
+  // stream keeps the queue's order, so the next word to arrive must carry the mark
+  localparam int KEPT = 1;
+  localparam int DROPPED = 2;
+  bit     drops_allowed = 1'b0;
+  bit     mark_pending = 1'b0;
+  longint marks_received = 0;
+  longint skipped = 0;
+  int     fate[longint];
+  longint delivered_cycle[longint];
+
+  // the merge buffer passes one result a cycle in fitter order, so each result leaves its head, into
+  // the queue or dropped, one cycle after the result before it at the earliest
+  longint leave_cycle[longint];
+  longint last_leave = 0;
+
+  // what the full boundary showed
+  int drop_runs = 0;
+  int drops_then_write = 0;
+  int drop_then_write = 0;
+  int write_then_drop = 0;
 
   // results
   longint      serial = 0;
@@ -105,6 +131,14 @@
     return {valid ? 4'hA : 4'h5, 4'(fitter), 24'(number), 32'(cycle)};
   endfunction
 
+  function automatic longint serial_of(logic [63:0] word);
+    return longint'(word[55:32]);
+  endfunction
+
+  function automatic bit same_result(logic [63:0] a, logic [63:0] b);
+    return ((a ^ b) & ~DROP_MARK) == 64'd0;
+  endfunction
+
   // checks on the state after the last rising edge
   task automatic observe();
     longint sent = longint'(events_sent);
@@ -149,7 +183,7 @@
     // dropped counter
     if (dropped < previous_dropped)
       fail($sformatf("events_dropped went back from %0d to %0d", previous_dropped, dropped));
-    if (!in_fill && dropped != dropped_accounted)
+    if (!in_fill && !drops_allowed && dropped != dropped_accounted)
       fail($sformatf("events_dropped %0d where %0d results met a full queue", dropped, dropped_accounted));
     if (in_fill && fill_accepted < QUEUE_DEPTH && dropped != dropped_accounted)
       fail($sformatf("events_dropped %0d with only %0d results in a queue of %0d",
@@ -162,13 +196,14 @@
   // the word on the port transfers at the coming edge
   task automatic receive(logic [63:0] word);
     int position = -1;
+    bit mark;
 
     words_received++;
     transfers++;
     last_transfer_cycle = cycle + 1;
 
     foreach (expected[i]) begin
-      if (expected[i] == word) begin
+      if (same_result(expected[i], word)) begin
         position = i;
         break;
       end
@@ -178,13 +213,40 @@
       fail($sformatf("word 0x%016h was never delivered, was dropped or came twice", word));
       return;
     end
-    if (position > 0)
+    if (position > 0 && !drops_allowed)
       fail($sformatf("word 0x%016h arrived ahead of 0x%016h and %0d more", word, expected[0],
                      position - 1));
-    for (int i = 0; i <= position; i++)
+
+    // results passed over were dropped since the word before
+    mark = mark_pending || position > 0;
+    if (word[7] !== mark)
+      fail($sformatf("word 0x%016h has bit 7 %0b, expected %0b (%0d results passed over, %0s)", word,
+                     word[7], mark, position, mark_pending ? "drops since the last word" : "no drop pending"));
+    if (word[7] === 1'b1)
+      marks_received++;
+    mark_pending = 1'b0;
+    for (int i = 0; i < position; i++) begin
+      fate[serial_of(expected[0])] = DROPPED;
       void'(expected.pop_front());
+    end
+    skipped += position;
+    fate[serial_of(expected[0])] = KEPT;
+    void'(expected.pop_front());
   endtask
 
+  // results still waiting once the host has drained the queue were dropped after the last write
+  function automatic void settle_drops();
+    if (expected.size() > 0)
+      mark_pending = 1'b1;
+    foreach (expected[i])
+      fate[serial_of(expected[i])] = DROPPED;
+    skipped += expected.size();
+    dropped_total += skipped;
+    dropped_accounted += skipped;
+    skipped = 0;
+    expected.delete();
+  endfunction
+
   // one core cycle: check the port, then drive the next results, ready and reset at the falling edge
   task automatic step(logic [FITTERS-1:0] deliver, bit ready_value, bit reset_value);
     int count = 0;
@@ -209,6 +271,8 @@
     if (rst_n && !reset_value) begin
       results_lost_to_reset += expected.size();
       expected.delete();
+      mark_pending = 1'b0;
+      last_leave = 0;
       accepted = 0;
       transfers = 0;
       dropped_accounted = 0;
@@ -231,6 +295,9 @@
         result_word[fitter] = result_of(fitter, serial, 1'b1);
         count++;
         results_total++;
+        delivered_cycle[serial] = cycle;
+        last_leave = last_leave > cycle ? last_leave + 1 : cycle + 1;
+        leave_cycle[serial] = last_leave;
         if (reset_value) begin
           expected.push_back(result_word[fitter]);
           accepted++;
@@ -253,7 +320,7 @@
     if (reset_value && FITTERS > 1 && count == FITTERS)
       all_fitter_cycles++;
 
-    if (!in_fill && reset_value && expected.size() > waiting_max)
+    if (!in_fill && !drops_allowed && reset_value && expected.size() > waiting_max)
       waiting_max = expected.size();
 
     evt_ready = ready_value;
@@ -307,18 +374,38 @@
     end
   endtask
 
-  // ready high and no results until every result has left and the port is quiet
+  // ready high and no results until every result has left and the port is quiet; while drops are
+  // allowed, the results left behind were dropped
   task automatic drain(int limit);
     int quiet = 0;
-    for (int n = 0; n < limit && quiet < 12; n++) begin
+    for (int n = 0; n < limit && quiet < 16; n++) begin
       step('0, 1'b1, 1'b1);
-      quiet = (expected.size() == 0 && cycle - last_transfer_cycle > 4) ? quiet + 1 : 0;
+      quiet = ((expected.size() == 0 || drops_allowed) && cycle - last_transfer_cycle > 4) ? quiet + 1 : 0;
+    end
+    if (drops_allowed) begin
+      settle_drops();
+      return;
     end
     if (expected.size() != 0)
       fail($sformatf("%0d results never arrived, the first 0x%016h", expected.size(), expected[0]));
     expected.delete();
   endtask
 
+  // the lowest eligible fitter alone
+  function automatic logic [FITTERS-1:0] one_fitter();
+    logic [FITTERS-1:0] free = eligible();
+    return free & -free;
+  endfunction
+
+  // settled drop counter against the results that never arrived
+  task automatic check_dropped(string label);
+    repeat (4)
+      step('0, 1'b1, 1'b1);
+    if (longint'(events_dropped) != dropped_accounted)
+      fail($sformatf("%s: events_dropped %0d where %0d results never arrived", label, events_dropped,
+                     dropped_accounted));
+  endtask
+
   // hold ready low until results are dropped, then drain and check what was kept
   task automatic fill();
     longint transfers_before;
@@ -389,6 +476,8 @@
 
     dropped_total += dropped;
     dropped_accounted += dropped;
+    held = int'(kept);
+    mark_pending = expected.size() > 0;
     expected.delete();
     in_fill = 1'b0;
     repeat (8)
@@ -470,6 +559,165 @@
       fail($sformatf("%0d words after the reset where every fitter delivered one", transfers));
   endtask
 
+  // a stalled queue one result short of full, then several results in one cycle: the first is
+  // kept, the others are dropped, and only the next result written carries the mark
+  task automatic one_from_full(int together);
+    logic [FITTERS-1:0] group = FITTERS'((1 << together) - 1);
+    longint first;
+    longint marks_before;
+    int delivered = 0;
+
+    drain(2000);
+    drops_allowed = 1'b1;
+    repeat (RESULT_SPACING)
+      step('0, 1'b0, 1'b1);
+    while (delivered < held - 1) begin
+      logic [FITTERS-1:0] single = one_fitter();
+      step(single, 1'b0, 1'b1);
+      delivered += $countones(single);
+    end
+    while ((eligible() & group) != group)
+      step('0, 1'b0, 1'b1);
+    step(group, 1'b0, 1'b1);
+    first = serial - together + 1;
+    repeat (20)
+      step('0, 1'b0, 1'b1);
+    if (longint'(events_dropped) - dropped_accounted != together - 1)
+      fail($sformatf("%0d results in one cycle one short of full: events_dropped rose by %0d", together,
+                     longint'(events_dropped) - dropped_accounted));
+
+    drain(2000);
+    drops_allowed = 1'b0;
+    if (fate[first] != KEPT)
+      fail($sformatf("first of %0d results one short of full was not kept", together));
+    for (longint s = first + 1; s < first + together; s++)
+      if (fate[s] != DROPPED)
+        fail($sformatf("result %0d of %0d in one cycle one short of full was kept", s - first + 1, together));
+    check_dropped("one short of full");
+
+    // the next result carries the mark and the one after it does not
+    marks_before = marks_received;
+    for (int n = 0; n < 2; n++) begin
+      while (eligible() == '0)
+        step('0, 1'b1, 1'b1);
+      step(one_fitter(), 1'b1, 1'b1);
+    end
+    drain(200);
+    if (marks_received - marks_before != 1)
+      fail($sformatf("%0d marks after %0d drops", marks_received - marks_before, together - 1));
+    $display("[%0t] one short of full: %0d results in one cycle, %0d dropped, one mark after them",
+             $realtime, together, together - 1);
+  endtask
+
+  // the host reads a little slower than the fitters deliver, so the full queue drops and writes in
+  // turn; the ready pattern changes every 200 cycles between random, a regular toggle and a stall
+  task automatic boundary(int cycles);
+    int ready_percent = FITTERS > 2 ? 18 : 12;
+    int pattern = 0;
+    longint first;
+    longint last;
+    longint marks_before = marks_received;
+    int run = 0;
+
+    drain(2000);
+    drops_allowed = 1'b1;
+    first = serial + 1;
+    while (expected.size() < held + 2 * FITTERS)
+      step(eligible(), 1'b0, 1'b1);
+
+    // one cycle of ready stepped across the cycle in which every fitter delivers, so that a read
+    // frees one entry before, between or after their results leave the merge buffer
+    for (int offset = -4; offset <= 4; offset++) begin
+      while (eligible() != all_fitters())
+        step('0, 1'b0, 1'b1);
+      for (int n = -6; n <= 6; n++)
+        step(n == 0 ? all_fitters() : '0, n == offset, 1'b1);
+    end
+
+    for (int n = 0; n < cycles; n++) begin
+      logic [FITTERS-1:0] deliver = eligible();
+      bit ready_value;
+      if (n % 200 == 0)
+        pattern = random_below(3);
+      case (pattern)
+        0: ready_value = random_below(100) < ready_percent;
+        1: ready_value = n % (FITTERS > 2 ? 5 : 8) == 0;
+        default: ready_value = n % 200 >= 150 && n % 4 == 0;
+      endcase
+      if (random_below(100) < 15)
+        deliver[random_below(FITTERS)] = 1'b0;
+      step(deliver, ready_value, 1'b1);
+    end
+    last = serial;
+    drain(4000);
+    drops_allowed = 1'b0;
+    check_dropped("boundary");
+
+    for (longint s = first; s <= last; s++) begin
+      if (fate[s] == DROPPED) begin
+        run++;
+        continue;
+      end
+      if (run > 0) begin
+        drop_runs++;
+        if (run > 1)
+          drops_then_write++;
+        if (leave_cycle[s] == leave_cycle[s - 1] + 1)
+          drop_then_write++;
+      end
+      run = 0;
+      if (s < last && fate[s + 1] == DROPPED && delivered_cycle[s + 1] == delivered_cycle[s])
+        write_then_drop++;
+    end
+    $display("[%0t] boundary: results %0d, marks %0d, drop runs ended by a write %0d, of them after two or more drops %0d, a drop and a write in the next cycle %0d, a write and a drop from one cycle %0d",
+             $realtime, last - first + 1, marks_received - marks_before, drop_runs, drops_then_write,
+             drop_then_write, write_then_drop);
+    if (drop_runs < 10)
+      fail($sformatf("only %0d drop runs ended by a write at the full boundary", drop_runs));
+    if (drops_then_write == 0)
+      fail("no write after two or more drops");
+    if (drop_then_write == 0)
+      fail("no drop followed by a write in the next cycle");
+    if (FITTERS > 1 && write_then_drop == 0)
+      fail("no write followed by a drop in the next cycle");
+  endtask
+
+  // drops at the full queue and a reset before any later write: no word after the reset is marked
+  task automatic drop_then_reset();
+    longint dropped_seen;
+    longint marks_before;
+
+    drain(2000);
+    drops_allowed = 1'b1;
+    repeat (RESULT_SPACING)
+      step('0, 1'b0, 1'b1);
+    while (expected.size() < held + 2 * FITTERS)
+      step(eligible(), 1'b0, 1'b1);
+    repeat (20)
+      step('0, 1'b0, 1'b1);
+    dropped_seen = longint'(events_dropped) - dropped_accounted;
+    if (dropped_seen != expected.size() - held)
+      fail($sformatf("events_dropped rose by %0d with %0d results and %0d held", dropped_seen,
+                     expected.size(), held));
+    dropped_total += dropped_seen;
+
+    // the host is still stalled, so nothing was written after the last drop
+    repeat (4)
+      step('0, 1'b0, 1'b0);
+    drops_allowed = 1'b0;
+    while (eligible() != all_fitters())
+      step('0, 1'b1, 1'b0);
+    marks_before = marks_received;
+    step(all_fitters(), 1'b1, 1'b1);
+    drain(200);
+    if (transfers != FITTERS)
+      fail($sformatf("%0d words after the reset where every fitter delivered one", transfers));
+    if (marks_received != marks_before)
+      fail("a word after the reset carries the mark of drops before it");
+    $display("[%0t] drop then reset: %0d dropped with no later write, %0d words after the reset unmarked",
+             $realtime, dropped_seen, transfers);
+  endtask
+
   initial begin
     int unsigned seed;
 
@@ -500,11 +748,22 @@
     random_traffic(3000);
     drain(2000);
 
+    one_from_full(2);
+    if (FITTERS > 2)
+      one_from_full(FITTERS);
+    boundary(4000);
+    random_traffic(500);
+    drop_then_reset();
+    random_traffic(500);
+    drain(2000);
+
     $display("results %0d, words received %0d, dropped at the full queue %0d, lost to reset %0d, offered during reset %0d",
              results_total, words_received, dropped_total, results_lost_to_reset, results_in_reset);
     $display("cycles with two or more results %0d, with all %0d fitters %0d, most results waiting %0d",
              multiple_cycles, FITTERS, all_fitter_cycles, waiting_max);
     $display("events_sent %0d, events_dropped %0d since the last reset", events_sent, events_dropped);
+    $display("results with the drop mark %0d; at the full boundary %0d drop runs, %0d of two or more, %0d drops with a write in the next cycle, %0d writes with a drop from one cycle",
+             marks_received, drop_runs, drops_then_write, drop_then_write, write_then_drop);
 
     if (multiple_cycles == 0)
       fail("no cycle with two or more results");
