`timescale 1ns/1ps

package pep_tb_pkg;

  localparam int LANES = 4;
  localparam int TONES = 128;
  localparam int PIXELS = LANES * TONES;
  localparam int SAMPLES = 24;
  localparam int SLOTS = 16;
  localparam int TEMPLATE_TAPS = 64;
  localparam int SHAPES = 2;
  localparam int SHAPE_LENGTH = 48;
  localparam real LANE_PERIOD = 10.0;
  localparam real FRAME_PERIOD = LANE_PERIOD * TONES;

  // a completed window holds its slot for at least this many words
  localparam int HOLD_AFTER_DONE = 8;
  // a slot is taken as free this long after its event left the chip
  localparam real FREE_MARGIN = 50.0;
  // events of windows that end this close to a core reset may be lost with it
  localparam real CORE_RESET_REACH = 2000.0;
  // results that the event queue and the formatter hold with the stream stalled
  localparam int QUEUE_HOLD = 258;
  // while the stream stalls no event leaves, so a slot is taken as free this long after its window
  // ends; the fitter releases it after its job, and the stall runs keep the fitter far from busy
  localparam real SLOT_RELEASE = 2000.0;
  // a result whose window ends this soon after the host returns may still find the queue full
  localparam real STALL_REACH = 2000.0;

  // time of word 0 on a lane with no delay
  real start_time = 2000.0;

  int error_count = 0;
  int trace_lane = -1;
  int trace_tone = -1;
  int errors_shown = 0;
  string first_error = "";

  function automatic void fail(string message);
    error_count++;
    if (first_error == "")
      first_error = message;
    if (errors_shown < 40) begin
      errors_shown++;
      $display("[%0t] CHECK FAILED: %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $realtime, message);
  endfunction

  // arithmetic

  function automatic longint saturate(longint value, int bits);
    longint high = (64'sd1 <<< (bits - 1)) - 1;
    longint low = -(64'sd1 <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic bit overflows(longint value, int bits);
    return saturate(value, bits) != value;
  endfunction

  function automatic int sat16(longint value);
    return int'(saturate(value, 16));
  endfunction

  function automatic int sign16(longint value);
    logic [15:0] bits = value[15:0];
    return int'($signed(bits));
  endfunction

  function automatic int unsigned mix(int unsigned value);
    value ^= value >> 16;
    value *= 32'h7feb352d;
    value ^= value >> 15;
    value *= 32'h846ca68b;
    value ^= value >> 16;
    return value;
  endfunction

  // random numbers from the run seed
  int unsigned random_state = 32'h1234_5678;

  function automatic void seed_random(int unsigned seed);
    random_state = mix(seed ^ 32'h9e37_79b9);
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return mix(random_state);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * (real'(random_word()) / 4294967296.0);
  endfunction

  // pulse shapes in Q15, instant rise and a slower rise

  int shape_table[SHAPES][SHAPE_LENGTH];

  function automatic void build_shapes();
    for (int k = 0; k < SHAPE_LENGTH; k++) begin
      shape_table[0][k] = int'(32767.0 * $exp(-real'(k) / 4.0));
      if (k == 0)
        shape_table[1][k] = 16384;
      else
        shape_table[1][k] = int'(32767.0 * $exp(-real'(k - 1) / 5.0));
    end
  endfunction

  typedef struct {
    int frame;
    int amplitude;
    int shape;
  } pulse_t;

  // channelizer of one lane

  class lane_plan;
    int lane;
    real delay;
    int base[TONES];
    int noise_low;
    int noise_high;
    int unsigned seed;
    pulse_t pulses[TONES][$];
    int pulse_count;
    // words given outright, by word number, in place of the tone's base, noise and pulses
    int replaced[longint];

    function new(int lane_index);
      lane = lane_index;
      delay = 0.0;
      noise_low = 0;
      noise_high = 0;
      seed = 32'h5eed_0000 + lane_index;
      pulse_count = 0;
      for (int t = 0; t < TONES; t++)
        base[t] = 0;
    endfunction

    function void add_pulse(int tone, int frame, int amplitude, int shape = 0);
      pulse_t pulse;
      if (sample_time(longint'(frame) * TONES + tone) < $realtime + 20.0)
        fail($sformatf("lane %0d tone %0d frame %0d planned after it was sent", lane, tone, frame));
      pulse.frame = frame;
      pulse.amplitude = amplitude;
      pulse.shape = shape;
      pulses[tone].push_back(pulse);
      pulse_count++;
    endfunction

    function int noise(longint w);
      int unsigned hash = mix(seed ^ mix(int'(w[31:0]) ^ 32'h2545_f491));
      int span = noise_high - noise_low + 1;
      if (span <= 1)
        return noise_low;
      return noise_low + int'(hash % span);
    endfunction

    function int word(longint w);
      int tone;
      int frame;
      longint value;
      if (w < 0)
        return 0;
      if (replaced.exists(w))
        return replaced[w];
      tone = int'(w % TONES);
      frame = int'(w / TONES);
      value = base[tone] + noise(w);
      foreach (pulses[tone][i]) begin
        int k = frame - pulses[tone][i].frame;
        if (k >= 0 && k < SHAPE_LENGTH)
          value += (longint'(pulses[tone][i].amplitude) * shape_table[pulses[tone][i].shape][k]) >>> 15;
      end
      return sat16(value);
    endfunction

    function bit mark(longint w);
      return w >= 0 && (w % TONES) == 0;
    endfunction

    // the lane clock edge that samples word w
    function real sample_time(longint w);
      return start_time + delay + real'(w) * LANE_PERIOD;
    endfunction

    // last word sampled at or before time t
    function longint word_at(real t);
      real offset = (t - start_time - delay) / LANE_PERIOD;
      longint w = longint'($floor(offset));
      return w;
    endfunction

    // first frame whose mark is sampled at or after time t
    function int frame_after(real t);
      longint w = word_at(t) + 1;
      if (w < 0)
        w = 0;
      return int'((w + TONES - 1) / TONES);
    endfunction
  endclass

  lane_plan plan[LANES];

  // memory contents as the bench knows them

  class memory_image;
    int coef[PIXELS][SAMPLES];
    int coef_alt[PIXELS][SAMPLES];
    bit has_alt[PIXELS];
    bit loaded[PIXELS];
    int tau[LANES][TEMPLATE_TAPS];
    bit tau_loaded[LANES];

    function new();
      for (int p = 0; p < PIXELS; p++) begin
        has_alt[p] = 0;
        loaded[p] = 0;
        for (int i = 0; i < SAMPLES; i++) begin
          coef[p][i] = 0;
          coef_alt[p][i] = 0;
        end
      end
      for (int k = 0; k < LANES; k++) begin
        tau_loaded[k] = 0;
        for (int i = 0; i < TEMPLATE_TAPS; i++)
          tau[k][i] = 0;
      end
    endfunction

    function memory_image copy();
      memory_image other = new();
      other.coef = coef;
      other.coef_alt = coef_alt;
      other.has_alt = has_alt;
      other.loaded = loaded;
      other.tau = tau;
      other.tau_loaded = tau_loaded;
      return other;
    endfunction

    function void apply_coef_word(int pixel, int macro, longint unsigned value);
      for (int k = 0; k < 4; k++)
        coef[pixel][4 * macro + k] = sign16(value >> (16 * k));
    endfunction

    // a write whose outcome is either the old or the new word
    function void apply_coef_word_maybe(int pixel, int macro, longint unsigned value);
      coef_alt[pixel] = coef[pixel];
      has_alt[pixel] = 1;
      for (int k = 0; k < 4; k++)
        coef_alt[pixel][4 * macro + k] = sign16(value >> (16 * k));
    endfunction
  endclass

  // pixel state as written by the host

  typedef struct {
    int baseline;
    int threshold;
  } pixel_t;

  typedef struct {
    int shift;
    int slope_threshold;
    int holdoff;
  } lane_config_t;

  // windows and events

  class window;
    int lane;
    int tone;
    longint fire_word;
    int frame;
    int samples[SAMPLES];
    int fill;
    bit retrigger;
    int offset;
    window partner;
    window follower;
    longint done_word;
    bit aborted;
    bit uncertain;
    bit optional;
    bit fitted;
    bit queue_dropped;
    int g;
    bit g_filed;
    longint unsigned event_word;
    longint unsigned event_alt;
    bit has_alt;
    int received_index;
    real done_time;

    function new();
      fill = 0;
      retrigger = 0;
      offset = 0;
      partner = null;
      follower = null;
      done_word = -1;
      aborted = 0;
      uncertain = 0;
      optional = 0;
      fitted = 0;
      queue_dropped = 0;
      g = 0;
      g_filed = 0;
      event_word = 0;
      event_alt = 0;
      has_alt = 0;
      received_index = -1;
    endfunction
  endclass

  function automatic longint unsigned event_word(int lane, int tone, int frame, int energy,
                                                 bit retrigger, bit partner_dropped, bit saturated);
    longint unsigned value = 0;
    value[63:62] = lane[1:0];
    value[61:55] = tone[6:0];
    value[54:35] = frame[19:0];
    value[34:11] = energy[23:0];
    value[10] = retrigger;
    value[9] = partner_dropped;
    value[8] = saturated;
    return value;
  endfunction

  // bit 7 of an event, set on the first event written into the queue after results were dropped
  localparam longint unsigned DROP_MARK = 64'h80;

  function automatic string event_text(longint unsigned value);
    logic [23:0] energy = value[34:11];
    return $sformatf("lane %0d tone %0d frame %0d energy %0d retrig %0d pdrop %0d sat %0d low 0x%02h",
                     value[63:62], value[61:55], value[54:35], $signed(energy),
                     value[10], value[9], value[8], value[7:0]);
  endfunction

  // fit of one window against one coefficient set
  function automatic void fit(int x[SAMPLES], int c[SAMPLES], bit retrigger, bit has_partner,
                              int g_partner, int offset, int tau[TEMPLATE_TAPS],
                              output int energy, output int g, output bit saturated);
    longint acc = 0;
    longint scaled;
    int y;
    saturated = 0;
    for (int i = 0; i < SAMPLES; i++) begin
      if (retrigger && has_partner) begin
        longint product = longint'(g_partner) * tau[i + offset];
        longint diff = longint'(x[i]) - (product >>> 7);
        if (overflows(diff, 16))
          saturated = 1;
        y = sat16(diff);
      end else begin
        y = x[i];
      end
      acc += longint'(c[i]) * y;
    end
    energy = int'(acc >>> 15);
    g = energy >>> 8;
  endfunction

  localparam longint unsigned FRAME_FIELD = 64'h007f_fff8_0000_0000;

  typedef struct {
    longint unsigned word;
    real time_ns;
    longint cycle;
    int epoch;
    int matched;
  } received_t;

  typedef struct {
    real time_ns;
    bit retrigger;
    int outcome;
  } fire_t;

  // a stretch with evt_ready low, from an idle stream; it ends when the host returns or at a core reset
  typedef struct {
    real start_ns;
    real end_ns;
    int first_index;
    int epoch;
    bit reset_end;
    int dropped;
  } stall_t;

  localparam int TAKEN = 0;
  localparam int DROP_THIRD = 1;
  localparam int DROP_SLOT = 2;
  localparam int UNCERTAIN_TAKEN = 3;
  localparam int UNCERTAIN_DROPPED = 4;

  // one stretch of a lane in RUN, from its join to its exit

  class episode;
    int lane;
    int index;
    int set_epoch;
    int core_epoch;
    int first_lo;
    int first_hi;
    longint exit_lo;
    longint exit_hi;
    bit open_end;
    real open_time;
    real exit_time;
    real core_cut;
    bit rewrite;
    pixel_t pixels[TONES];
    lane_config_t config_now;
    memory_image memory;
    string label;

    int first;
    int offset;
    bit offset_known;
    int score;
    int mismatches;
    fire_t fires[$];
    window windows[$];
    int aborts;
    int max_occupancy;
    int uncertain;
    bit plan_error;
    string plan_text;

    function new(int lane_index);
      lane = lane_index;
      open_end = 1;
      rewrite = 0;
      first = -1;
      offset = 0;
      offset_known = 0;
      score = 0;
      mismatches = 0;
      aborts = 0;
      max_occupancy = 0;
      uncertain = 0;
      plan_error = 0;
      plan_text = "";
      label = "";
      exit_lo = 0;
      exit_hi = 0;
      exit_time = 0.0;
      core_cut = 1.0e18;
    endfunction

    function void clear_results();
      fires.delete();
      windows.delete();
      aborts = 0;
      max_occupancy = 0;
      uncertain = 0;
      plan_error = 0;
      plan_text = "";
    endfunction

    function int count_fires(real limit, int kind);
      int n = 0;
      foreach (fires[i]) begin
        if (fires[i].time_ns >= limit)
          continue;
        case (kind)
          0: n++;
          1: n += fires[i].retrigger;
          2: n += fires[i].outcome == DROP_THIRD || fires[i].outcome == DROP_SLOT ||
                  fires[i].outcome == UNCERTAIN_DROPPED;
          3: n += fires[i].outcome == UNCERTAIN_TAKEN || fires[i].outcome == UNCERTAIN_DROPPED;
          default: ;
        endcase
      end
      return n;
    endfunction
  endclass

  // trigger pipeline and slot manager state of one lane

  class lane_model;
    int lane;
    longint baseline[TONES];
    int threshold[TONES];
    int last[TONES];
    bit last_valid[TONES];
    int since[TONES];
    bit dropped[TONES];
    int capturing[TONES];
    bit doubtful[TONES];
    window slot_a[TONES];
    window slot_b[TONES];
    window holders[$];
    lane_config_t cfg;

    function new(int lane_index);
      lane = lane_index;
      cfg.shift = 4;
      cfg.slope_threshold = 0;
      cfg.holdoff = 0;
      for (int t = 0; t < TONES; t++) begin
        baseline[t] = 0;
        threshold[t] = 0;
        last[t] = 0;
        last_valid[t] = 0;
        since[t] = 63;
        dropped[t] = 0;
        capturing[t] = 0;
        doubtful[t] = 0;
        slot_a[t] = null;
        slot_b[t] = null;
      end
    endfunction

    function lane_model copy();
      lane_model other = new(lane);
      other.baseline = baseline;
      other.threshold = threshold;
      other.last = last;
      other.last_valid = last_valid;
      other.since = since;
      other.dropped = dropped;
      other.capturing = capturing;
      other.doubtful = doubtful;
      other.cfg = cfg;
      return other;
    endfunction

    function void write_pixels(pixel_t pixels[TONES]);
      for (int t = 0; t < TONES; t++) begin
        baseline[t] = longint'(pixels[t].baseline) <<< 8;
        threshold[t] = pixels[t].threshold;
        last[t] = 0;
        since[t] = 63;
        dropped[t] = 0;
        doubtful[t] = 0;
      end
    endfunction

    function void sweep();
      for (int t = 0; t < TONES; t++) begin
        last_valid[t] = 0;
        since[t] = 63;
        dropped[t] = 0;
        capturing[t] = 0;
        slot_a[t] = null;
        slot_b[t] = null;
      end
      holders.delete();
    endfunction
  endclass

  // register addresses

  localparam int REG_ID = 16'h0000;
  localparam int REG_CONTROL = 16'h0001;
  localparam int REG_SLOPE = 16'h0002;
  localparam int REG_HOLDOFF = 16'h0003;
  localparam int REG_SNAPSHOT = 16'h0004;
  localparam int REG_PIXEL_ADDR = 16'h0005;
  localparam int REG_PIXEL_DATA = 16'h0006;
  localparam int REG_MEM_ADDR = 16'h0005;
  localparam int REG_MEM_DATA_LO = 16'h0006;
  localparam int REG_MEM_DATA_HI = 16'h0007;

  localparam int LANE_WORDS = 16'h0010;
  localparam int LANE_FRAMES = 16'h0011;
  localparam int LANE_TRIGGERS = 16'h0012;
  localparam int LANE_RETRIGGERS = 16'h0013;
  localparam int LANE_PULSES_DROPPED = 16'h0014;
  localparam int LANE_OVERFLOWS = 16'h0015;
  localparam int LANE_ALIGN_ERRORS = 16'h0016;
  localparam int LANE_DROPOUTS = 16'h0017;
  localparam int LANE_STATE = 16'h0018;
  localparam int LANE_SLOTS_FREE = 16'h0019;
  localparam int LANE_MEM_WRITES = 16'h001a;
  localparam int LANE_MEM_REFUSED = 16'h001b;
  localparam int LANE_RING_REFUSED = 16'h001c;

  localparam int TOP_JOBS_ISOLATED = 16'h0010;
  localparam int TOP_JOBS_RETRIG = 16'h0011;
  localparam int TOP_FIT_CYCLES_MAX = 16'h0012;
  localparam int TOP_RETRIG_CYCLES_MAX = 16'h0013;
  localparam int TOP_PAIR_CYCLES_MAX = 16'h0014;
  localparam int TOP_EVENTS_SENT = 16'h0015;
  localparam int TOP_EVENTS_DROPPED = 16'h0016;
  localparam int TOP_WINDOWS_ABORTED = 16'h0017;
  localparam int TOP_PARTNER_DROPPED = 16'h0018;
  localparam int TOP_ALIGN_ATTEMPTS = 16'h0019;
  localparam int TOP_ALIGN_FAILS = 16'h001a;
  localparam int TOP_FRAME_INDEX = 16'h001b;
  localparam int TOP_STATUS = 16'h001c;
  localparam int TOP_MEM_WRITES = 16'h001d;
  localparam int TOP_MEM_REFUSED = 16'h001e;
  localparam int TOP_RING_REFUSED = 16'h001f;

  localparam int STATE_OFF = 0;
  localparam int STATE_SWEEP = 1;
  localparam int STATE_HUNT = 2;
  localparam int STATE_AT_FRAME = 3;
  localparam int STATE_RUN = 4;

  // a counter value read over the ring, checked once the model has run

  typedef struct {
    int node;
    int address;
    int value;
    real time_ns;
    int epoch;
  } reading_t;

  // reference model and event matching

  class scoreboard;
    received_t received[$];
    real epoch_start[$];
    int core_epoch;
    int set_epoch;
    episode episodes[$];
    episode open[LANES];
    lane_model state[LANES];
    memory_image memory;
    int memory_version;
    int shared_version;
    memory_image shared_memory;
    pixel_t pixels[LANES][TONES];
    bit pixels_dirty[LANES];
    lane_config_t config_now[LANES];
    reading_t readings[$];
    int events_in_epoch[$];
    int by_key[longint];
    int by_tone[longint][$];
    bit evaluated;
    bit verbose = 0;
    stall_t stalls[$];
    real release_from = 1.0e18;

    function new();
      core_epoch = 0;
      set_epoch = 0;
      epoch_start.push_back(0.0);
      memory = new();
      memory_version = 0;
      shared_version = -1;
      shared_memory = null;
      evaluated = 0;
      for (int k = 0; k < LANES; k++) begin
        state[k] = new(k);
        open[k] = null;
        pixels_dirty[k] = 0;
        config_now[k].shift = 4;
        config_now[k].slope_threshold = 0;
        config_now[k].holdoff = 0;
        for (int t = 0; t < TONES; t++) begin
          pixels[k][t].baseline = 0;
          pixels[k][t].threshold = 0;
        end
      end
    endfunction

    function void memory_changed();
      memory_version++;
    endfunction

    function void add_event(longint unsigned word, real time_ns, longint cycle);
      received_t item;
      item.word = word;
      item.time_ns = time_ns;
      item.cycle = cycle;
      item.epoch = core_epoch;
      item.matched = -1;
      received.push_back(item);
    endfunction

    // a core reset ends the chip's frame count and every event in flight
    function void begin_core_epoch(real time_ns);
      real cut = time_ns;
      // a reset during a stall also clears every result that the queue held
      foreach (stalls[i])
        if (stalls[i].epoch == core_epoch && stalls[i].end_ns < 0.0) begin
          stalls[i].end_ns = time_ns;
          stalls[i].reset_end = 1;
          cut = stalls[i].start_ns;
        end
      if (cut < time_ns)
        foreach (episodes[i])
          if (episodes[i].core_epoch == core_epoch && episodes[i].core_cut > cut)
            episodes[i].core_cut = cut;
      for (int k = 0; k < LANES; k++)
        if (open[k] != null) begin
          open[k].core_cut = cut;
          close_episode(k, time_ns, time_ns + 60.0);
        end
      core_epoch++;
      epoch_start.push_back(time_ns);
      set_epoch++;
    endfunction

    function void begin_set_epoch();
      set_epoch++;
    endfunction

    // the lane may join from this time on
    function episode open_episode(int lane, real time_ns, string label = "", real lead = 1000.0);
      episode e = new(lane);
      if (open[lane] != null)
        close_episode(lane, time_ns, time_ns + 60.0);
      e.index = episodes.size();
      e.set_epoch = set_epoch;
      e.core_epoch = core_epoch;
      e.first_lo = plan[lane].frame_after(time_ns + lead);
      e.first_hi = e.first_lo + 4;
      e.open_time = time_ns;
      e.config_now = config_now[lane];
      e.label = label;
      if (pixels_dirty[lane]) begin
        e.rewrite = 1;
        e.pixels = pixels[lane];
        pixels_dirty[lane] = 0;
      end
      if (shared_version != memory_version) begin
        shared_memory = memory.copy();
        shared_version = memory_version;
      end
      e.memory = shared_memory;
      episodes.push_back(e);
      open[lane] = e;
      return e;
    endfunction

    // the lane leaves RUN between time_lo and time_hi; a stopped clock (stopped = 1)
    // leaves at most a few words of the last ones sent unread
    function void close_episode(int lane, real time_lo, real time_hi, bit stopped = 0);
      episode e = open[lane];
      if (e == null)
        return;
      e.open_end = 0;
      e.exit_time = time_hi;
      e.exit_lo = plan[lane].word_at(time_lo) - (stopped ? 8 : 72);
      e.exit_hi = plan[lane].word_at(time_hi);
      open[lane] = null;
    endfunction

    // the lane leaves RUN by time_hi, and the words after word_lo may never have been popped
    function void close_episode_after(int lane, longint word_lo, real time_hi);
      episode e = open[lane];
      if (e == null)
        return;
      e.open_end = 0;
      e.exit_time = time_hi;
      e.exit_lo = word_lo;
      e.exit_hi = plan[lane].word_at(time_hi);
      open[lane] = null;
    endfunction

    function void finish(real time_ns);
      for (int k = 0; k < LANES; k++)
        if (open[k] != null) begin
          open[k].exit_lo = plan[k].word_at(time_ns) - 80;
          open[k].exit_hi = open[k].exit_lo;
          open[k].exit_time = time_ns;
          open[k] = null;
        end
    endfunction

    // evt_ready falls with the queue and the formatter empty
    function void begin_stall(real time_ns);
      stall_t s;
      s.start_ns = time_ns;
      s.end_ns = -1.0;
      s.first_index = received.size();
      s.epoch = core_epoch;
      s.reset_end = 0;
      s.dropped = 0;
      stalls.push_back(s);
    endfunction

    function void end_stall(real time_ns);
      stalls[stalls.size() - 1].end_ns = time_ns;
    endfunction

    // a stall that the host ended, in which a missing event was dropped at the full queue
    function int stall_of(int epoch, real done_ns);
      foreach (stalls[i])
        if (stalls[i].epoch == epoch && !stalls[i].reset_end && stalls[i].end_ns >= 0.0 &&
            done_ns >= stalls[i].start_ns && done_ns <= stalls[i].end_ns + STALL_REACH)
          return i;
      return -1;
    endfunction

    function void record_reading(int node, int address, int value, real time_ns);
      reading_t r;
      r.node = node;
      r.address = address;
      r.value = value;
      r.time_ns = time_ns;
      r.epoch = core_epoch;
      readings.push_back(r);
    endfunction

    // lookups into the received events

    function longint key(int epoch, int lane, int tone, int frame);
      return (longint'(epoch) << 40) | (longint'(lane) << 36) | (longint'(tone) << 28) |
             longint'(frame & 32'hfffff);
    endfunction

    function longint tone_key(int epoch, int lane, int tone);
      return (longint'(epoch) << 40) | (longint'(lane) << 36) | (longint'(tone) << 28);
    endfunction

    function void build_index();
      by_key.delete();
      by_tone.delete();
      foreach (received[i]) begin
        logic [63:0] word = received[i].word;
        int lane = word[63:62];
        int tone = word[61:55];
        int frame = word[54:35];
        longint k = key(received[i].epoch, lane, tone, frame);
        if (by_key.exists(k))
          fail($sformatf("duplicate event at %0t: %s (first at %0t)", received[i].time_ns,
                         event_text(received[i].word), received[by_key[k]].time_ns));
        else
          by_key[k] = i;
        by_tone[tone_key(received[i].epoch, lane, tone)].push_back(i);
      end
    endfunction

    function int lookup(int epoch, int lane, int tone, int frame);
      longint k = key(epoch, lane, tone, frame);
      if (by_key.exists(k))
        return by_key[k];
      return -1;
    endfunction

    // fit at the end of a window
    function void complete(episode e, window win);
      int pixel = win.lane * TONES + win.tone;
      int energy;
      int g;
      bit saturated;
      bit has_partner;
      int g_partner = 0;
      int c[SAMPLES];
      int tau[TEMPLATE_TAPS];
      has_partner = 0;
      if (win.retrigger && win.partner != null && !win.partner.aborted && win.partner.g_filed) begin
        has_partner = 1;
        g_partner = win.partner.g;
      end
      if (!e.memory.loaded[pixel] && !e.plan_error) begin
        e.plan_error = 1;
        e.plan_text = $sformatf("lane %0d tone %0d fires but has no coefficients", win.lane, win.tone);
      end
      if (win.retrigger && !e.memory.tau_loaded[win.lane] && !e.plan_error) begin
        e.plan_error = 1;
        e.plan_text = $sformatf("lane %0d retriggers but has no template", win.lane);
      end
      c = e.memory.coef[pixel];
      tau = e.memory.tau[win.lane];
      fit(win.samples, c, win.retrigger, has_partner, g_partner, win.offset, tau, energy, g, saturated);
      win.g = g;
      win.g_filed = 1;
      win.fitted = 1;
      win.event_word = event_word(win.lane, win.tone, 0, energy, win.retrigger,
                                  win.retrigger && !has_partner, saturated);
      if (e.memory.has_alt[pixel]) begin
        int energy_alt;
        int g_alt;
        bit saturated_alt;
        c = e.memory.coef_alt[pixel];
        fit(win.samples, c, win.retrigger, has_partner, g_partner, win.offset, tau,
            energy_alt, g_alt, saturated_alt);
        win.has_alt = 1;
        win.event_alt = event_word(win.lane, win.tone, 0, energy_alt, win.retrigger,
                                   win.retrigger && !has_partner, saturated_alt);
        if (win.follower != null && g_alt != g && !e.plan_error) begin
          e.plan_error = 1;
          e.plan_text = $sformatf("lane %0d tone %0d pairs on a pixel of uncertain coefficients",
                                  win.lane, win.tone);
        end
      end
    endfunction

    // does the slot manager find a free slot for a trigger at word w
    function int decide(lane_model m, episode e, longint w, real ts, int tone, int frame,
                        int mode, int offset);
      int low = 0;
      int high = 0;
      window keep[$];
      foreach (m.holders[i]) begin
        window h = m.holders[i];
        bit freed = 0;
        if (h.done_word < 0 || w - h.done_word <= HOLD_AFTER_DONE) begin
          low++;
          high++;
          keep.push_back(h);
          continue;
        end
        if (mode == 0) begin
          freed = 1;
        end else begin
          int index = lookup(e.core_epoch, h.lane, h.tone, h.frame - offset);
          if (index >= 0 && received[index].time_ns + FREE_MARGIN < ts)
            freed = 1;
          if (h.done_time >= release_from && ts > h.done_time + SLOT_RELEASE)
            freed = 1;
        end
        if (!freed) begin
          high++;
          keep.push_back(h);
        end
      end
      m.holders = keep;
      if (high > e.max_occupancy)
        e.max_occupancy = high;
      if (high < SLOTS)
        return TAKEN;
      if (low >= SLOTS)
        return DROP_SLOT;
      e.uncertain++;
      if (mode == 0)
        return UNCERTAIN_TAKEN;
      if (lookup(e.core_epoch, m.lane, tone, frame - offset) >= 0)
        return UNCERTAIN_TAKEN;
      return UNCERTAIN_DROPPED;
    endfunction

    // one word through the trigger pipeline and the slot manager
    function void step(lane_model m, episode e, longint w, int mode, int offset);
      int t = int'(w % TONES);
      int frame = int'(w / TONES);
      int p = plan[m.lane].word(w);
      real ts = plan[m.lane].sample_time(w);
      longint b = m.baseline[t];
      longint bs = b >>> 8;
      int x = sat16(longint'(p) - bs);
      int x0 = sat16(longint'(m.last[t]) - bs);
      int slope = p - m.last[t];
      bit quiet = m.since[t] >= m.cfg.holdoff;
      bit armed = m.last_valid[t] && quiet;
      bit fire = armed && x > m.threshold[t] && slope > m.cfg.slope_threshold;
      int open_windows = m.capturing[t];
      bit after_drop = open_windows == 0 && m.dropped[t] && m.since[t] <= 21;
      window first = m.slot_a[t];
      int fill_before = first != null ? first.fill : 0;
      bit ambiguous = w > e.exit_lo;
      int shift = m.cfg.shift == 0 ? 1 : m.cfg.shift;

      if (m.lane == trace_lane && t == trace_tone && mode == 1)
        note($sformatf("trace frame %0d p %0d baseline %0d x %0d slope %0d armed %0d since %0d dropped %0d capturing %0d fire %0d",
                       frame, p, b, x, slope, armed, m.since[t], m.dropped[t], open_windows, fire));
      if (m.slot_a[t] != null) begin
        m.slot_a[t].samples[m.slot_a[t].fill] = x;
        m.slot_a[t].fill++;
      end
      if (m.slot_b[t] != null) begin
        m.slot_b[t].samples[m.slot_b[t].fill] = x;
        m.slot_b[t].fill++;
      end
      if (m.slot_a[t] != null && m.slot_a[t].fill == SAMPLES) begin
        m.slot_a[t].done_word = w;
        m.slot_a[t].done_time = ts;
        // a core reset clears the fitters and the event queue
        m.slot_a[t].optional = ts > e.core_cut - CORE_RESET_REACH;
        complete(e, m.slot_a[t]);
        m.slot_a[t] = m.slot_b[t];
        m.slot_b[t] = null;
        m.capturing[t]--;
        if (ambiguous && !e.open_end && !e.plan_error) begin
          e.plan_error = 1;
          e.plan_text = $sformatf("window of tone %0d ends at word %0d, inside the exit range", t, w);
        end
      end

      if (fire) begin
        fire_t record;
        record.time_ns = ts;
        record.retrigger = open_windows > 0 || after_drop;
        if (m.doubtful[t] && !e.plan_error) begin
          e.plan_error = 1;
          e.plan_text = $sformatf("tone %0d fires after an exit that left its baseline open", t);
        end
        if (ambiguous && !e.open_end && !e.plan_error) begin
          e.plan_error = 1;
          e.plan_text = $sformatf("tone %0d fires at word %0d, inside the exit range", t, w);
        end
        if (open_windows == 2)
          record.outcome = DROP_THIRD;
        else
          record.outcome = decide(m, e, w, ts, t, frame, mode, offset);
        if (record.outcome == TAKEN || record.outcome == UNCERTAIN_TAKEN) begin
          window win = new();
          win.lane = m.lane;
          win.tone = t;
          win.fire_word = w;
          win.frame = frame;
          win.samples[0] = x0;
          win.samples[1] = x;
          win.fill = 2;
          win.uncertain = record.outcome == UNCERTAIN_TAKEN;
          if (open_windows == 1) begin
            win.retrigger = 1;
            win.offset = fill_before - 1;
            win.partner = first;
            first.follower = win;
          end else if (after_drop) begin
            win.retrigger = 1;
            win.offset = m.since[t] + 1;
          end
          if (m.slot_a[t] == null)
            m.slot_a[t] = win;
          else
            m.slot_b[t] = win;
          m.capturing[t]++;
          m.holders.push_back(win);
          e.windows.push_back(win);
        end
        e.fires.push_back(record);
        m.dropped[t] = record.outcome != TAKEN && record.outcome != UNCERTAIN_TAKEN;
      end

      if (!fire && open_windows == 0 && quiet) begin
        longint update = ((longint'(p) <<< 8) - b) >>> shift;
        m.baseline[t] = b + update;
        if (ambiguous && !e.open_end && update != 0)
          m.doubtful[t] = 1;
      end
      if (fire)
        m.since[t] = 0;
      else if (m.since[t] < 63)
        m.since[t]++;
      m.last[t] = p;
      m.last_valid[t] = 1;
    endfunction

    // runs an episode from frame first; leaves the state after it in m
    function void run(lane_model m, episode e, int first, int mode, int offset);
      longint stop = e.exit_hi;
      e.clear_results();
      if (e.rewrite)
        m.write_pixels(e.pixels);
      m.cfg = e.config_now;
      m.sweep();
      for (longint w = longint'(first) * TONES; w <= stop; w++)
        step(m, e, w, mode, offset);
      if (!e.open_end) begin
        for (int t = 0; t < TONES; t++) begin
          if (m.slot_a[t] != null) begin
            m.slot_a[t].aborted = 1;
            e.aborts++;
          end
          if (m.slot_b[t] != null) begin
            m.slot_b[t].aborted = 1;
            e.aborts++;
          end
        end
      end
    endfunction

    // the drop mark is judged apart, by check_marks
    function bit payload_equal(longint unsigned a, longint unsigned b);
      return (a & ~FRAME_FIELD & ~DROP_MARK) == (b & ~FRAME_FIELD & ~DROP_MARK);
    endfunction

    function bit payload_matches(window win, longint unsigned word);
      return payload_equal(win.event_word, word) || (win.has_alt && payload_equal(win.event_alt, word));
    endfunction

    // most common difference between bench frames and chip frames
    function bit find_offset(episode e, output int offset);
      int votes[int];
      int best = 0;
      offset = 0;
      foreach (e.windows[i]) begin
        window win = e.windows[i];
        longint k;
        if (!win.fitted)
          continue;
        k = tone_key(e.core_epoch, win.lane, win.tone);
        if (!by_tone.exists(k))
          continue;
        foreach (by_tone[k][j]) begin
          int index = by_tone[k][j];
          logic [63:0] word = received[index].word;
          int diff;
          if (!payload_matches(win, received[index].word))
            continue;
          diff = win.frame - int'(word[54:35]);
          if (votes.exists(diff))
            votes[diff]++;
          else
            votes[diff] = 1;
        end
      end
      foreach (votes[d])
        if (votes[d] > best) begin
          best = votes[d];
          offset = d;
        end
      return best > 0;
    endfunction

    function int score(episode e, int offset);
      int n = 0;
      foreach (e.windows[i]) begin
        window win = e.windows[i];
        int index;
        if (!win.fitted)
          continue;
        index = lookup(e.core_epoch, win.lane, win.tone, win.frame - offset);
        if (index >= 0 && payload_matches(win, received[index].word))
          n++;
        else if (!win.optional)
          n -= 2;
      end
      return n;
    endfunction

    // candidates are scored on the first frames only, then the best one runs in full
    function void solve_episode(episode e);
      int best_score = -1000000;
      int best_first = e.first_lo;
      int best_offset = 0;
      bit best_known = 0;
      longint full_stop = e.exit_hi;
      lane_model trial;
      for (int j = e.first_lo; j <= e.first_hi; j++) begin
        int offset;
        bit known;
        int s;
        longint prefix = longint'(e.first_hi + 64) * TONES;
        trial = state[e.lane].copy();
        if (prefix < full_stop)
          e.exit_hi = prefix;
        run(trial, e, j, 0, 0);
        e.exit_hi = full_stop;
        known = find_offset(e, offset);
        s = known ? score(e, offset) : -999999;
        if (verbose)
          note($sformatf("episode %0d lane %0d (%s): first %0d offset %0d known %0d score %0d windows %0d",
                         e.index, e.lane, e.label, j, offset, known, s, e.windows.size()));
        if (s > best_score) begin
          best_score = s;
          best_first = j;
          best_offset = offset;
          best_known = known;
        end
      end
      // with no event to place it, the join frame must not matter to what follows
      if (best_score == -999999) begin
        lane_model reference = null;
        int reference_fires = 0;
        for (int j = e.first_lo; j <= e.first_hi; j++) begin
          trial = state[e.lane].copy();
          run(trial, e, j, 1, 0);
          if (reference == null) begin
            reference = trial;
            reference_fires = e.fires.size();
          end else if (trial.baseline != reference.baseline || e.fires.size() != reference_fires) begin
            e.plan_error = 1;
            e.plan_text = "an episode without events leaves the pixel state open";
          end
        end
      end
      if (!e.plan_error || best_score != -999999)
        run(state[e.lane], e, best_first, 1, best_offset);
      else begin
        string text = e.plan_text;
        run(state[e.lane], e, best_first, 1, best_offset);
        e.plan_error = 1;
        e.plan_text = text;
      end
      if (!best_known)
        best_known = find_offset(e, best_offset);
      e.first = best_first;
      e.offset = best_offset;
      e.offset_known = best_known;
      e.score = best_score;
    endfunction

    // every expected event against what arrived
    function void match_episode(episode e);
      foreach (e.windows[i]) begin
        window win = e.windows[i];
        int index;
        int chip;
        if (!win.fitted)
          continue;
        chip = win.frame - e.offset;
        index = lookup(e.core_epoch, win.lane, win.tone, chip);
        if (index < 0 && win.optional)
          continue;
        if (index < 0 && stall_of(e.core_epoch, win.done_time) >= 0) begin
          win.queue_dropped = 1;
          stalls[stall_of(e.core_epoch, win.done_time)].dropped++;
          continue;
        end
        if (index < 0) begin
          e.mismatches++;
          fail($sformatf("missing event (%s): lane %0d tone %0d bench frame %0d chip frame %0d, expected %s",
                         e.label, win.lane, win.tone, win.frame, chip,
                         event_text(win.event_word | (longint'(chip & 32'hfffff) << 35))));
          continue;
        end
        if (received[index].matched >= 0) begin
          e.mismatches++;
          fail($sformatf("event matched twice: %s", event_text(received[index].word)));
          continue;
        end
        received[index].matched = e.index;
        win.received_index = index;
        if (!payload_matches(win, received[index].word)) begin
          e.mismatches++;
          fail($sformatf("wrong event (%s) at %0t: got %s, expected %s%s", e.label,
                         received[index].time_ns, event_text(received[index].word),
                         event_text(win.event_word | (longint'(chip & 32'hfffff) << 35)),
                         win.has_alt ? $sformatf(" or energy of %s", event_text(win.event_alt)) : ""));
        end
      end
      foreach (e.windows[i]) begin
        window win = e.windows[i];
        if (win.retrigger && win.partner != null && win.received_index >= 0 &&
            win.partner.received_index >= 0 && win.partner.received_index > win.received_index) begin
          fail($sformatf("retrigger event of lane %0d tone %0d frame %0d left before its first pulse",
                         win.lane, win.tone, win.frame));
        end
      end
    endfunction

    // runs the model over every episode and matches the events
    function void evaluate();
      int lanes_seen[int];
      build_index();
      foreach (episodes[i]) begin
        episode e = episodes[i];
        solve_episode(e);
        if (e.plan_error)
          fail($sformatf("stimulus plan (%s): %s", e.label, e.plan_text));
        match_episode(e);
      end
      foreach (received[i])
        if (received[i].matched < 0)
          fail($sformatf("unexpected event at %0t: %s", received[i].time_ns, event_text(received[i].word)));
      check_offsets();
      check_marks();
      evaluated = 1;
    endfunction

    // After a stall from an idle stream that dropped results, the first result written once the host
    // is back follows the QUEUE_HOLD results held, and only it carries the mark. Every other event
    // has bit 7 clear, also after a reset that fell while dropped results left the mark pending.
    function void check_marks();
      bit marked[int];
      foreach (stalls[i]) begin
        int index = stalls[i].first_index + QUEUE_HOLD;
        if (stalls[i].reset_end)
          continue;
        if (stalls[i].dropped == 0) begin
          fail($sformatf("the stall at %0t dropped no event", stalls[i].start_ns));
          continue;
        end
        if (index >= received.size() || received[index].epoch != stalls[i].epoch) begin
          fail($sformatf("no event arrived after the %0d held by the stall at %0t", QUEUE_HOLD,
                         stalls[i].start_ns));
          continue;
        end
        marked[index] = 1;
        note($sformatf("stall at %0t: %0d events dropped, %0d held, the mark on %s", stalls[i].start_ns,
                       stalls[i].dropped, QUEUE_HOLD, event_text(received[index].word)));
      end
      foreach (received[i])
        if (received[i].word[7] != marked.exists(i))
          fail($sformatf("event at %0t has bit 7 %0d, expected %0d: %s", received[i].time_ns,
                         received[i].word[7], marked.exists(i), event_text(received[i].word)));
    endfunction

    // results dropped at the full queue by a reading at limit: the missing events of the stalls that
    // the host ended, and in a stall still on, the results beyond those held
    function int dropped_expected(real limit, int epoch);
      int n = 0;
      foreach (stalls[i]) begin
        int results = 0;
        if (stalls[i].epoch != epoch || stalls[i].start_ns >= limit)
          continue;
        if (!stalls[i].reset_end && stalls[i].end_ns >= 0.0 && stalls[i].end_ns < limit) begin
          n += stalls[i].dropped;
          continue;
        end
        foreach (episodes[j])
          if (episodes[j].core_epoch == epoch)
            foreach (episodes[j].windows[k])
              if (episodes[j].windows[k].fitted && episodes[j].windows[k].done_time >= stalls[i].start_ns &&
                  episodes[j].windows[k].done_time < limit)
                results++;
        if (results > QUEUE_HOLD)
          n += results - QUEUE_HOLD;
      end
      return n;
    endfunction

    // every lane of one set leaves on the same frame index
    function void check_offsets();
      int offset_of[int];
      int first_of[int];
      int epoch_of[int];
      bit set_blind[int];
      foreach (episodes[i]) begin
        episode e = episodes[i];
        if (!e.offset_known) begin
          set_blind[e.set_epoch] = 1;
          continue;
        end
        if (offset_of.exists(e.set_epoch)) begin
          if (offset_of[e.set_epoch] != e.offset)
            fail($sformatf("lane %0d (%s) leaves on frame index %0d frames from the set's",
                           e.lane, e.label, offset_of[e.set_epoch] - e.offset));
          if (e.first < first_of[e.set_epoch])
            first_of[e.set_epoch] = e.first;
        end else begin
          offset_of[e.set_epoch] = e.offset;
          first_of[e.set_epoch] = e.first;
          epoch_of[e.set_epoch] = e.core_epoch;
        end
      end
      // the first set after a core reset starts at frame index 0, when every member's join is known
      foreach (offset_of[s]) begin
        bit first_in_epoch = !set_blind.exists(s);
        foreach (offset_of[r])
          if (r < s && epoch_of[r] == epoch_of[s])
            first_in_epoch = 0;
        if (first_in_epoch && offset_of[s] != first_of[s])
          fail($sformatf("first set of core epoch %0d starts at frame index %0d, not 0",
                         epoch_of[s], first_of[s] - offset_of[s]));
      end
    endfunction

    // expected counter values at a reading, from the model

    function int lane_expected(int lane, int address, real limit, int epoch, output bit known);
      int n = 0;
      known = 1;
      foreach (episodes[i]) begin
        episode e = episodes[i];
        if (e.lane != lane || e.core_epoch != epoch)
          continue;
        case (address)
          LANE_TRIGGERS: n += e.count_fires(limit, 0);
          LANE_RETRIGGERS: n += e.count_fires(limit, 1);
          LANE_PULSES_DROPPED: begin
            n += e.count_fires(limit, 2);
            if (!e.open_end && e.exit_time < limit)
              n += e.aborts;
          end
          default: known = 0;
        endcase
      end
      return n;
    endfunction

    function int top_expected(int address, real limit, int epoch, output bit known);
      int n = 0;
      known = 1;
      case (address)
        TOP_EVENTS_SENT: begin
          foreach (received[i])
            if (received[i].epoch == epoch && received[i].time_ns < limit)
              n++;
          return n;
        end
        TOP_EVENTS_DROPPED: return dropped_expected(limit, epoch);
        default: ;
      endcase
      foreach (episodes[i]) begin
        episode e = episodes[i];
        if (e.core_epoch != epoch)
          continue;
        foreach (e.windows[j]) begin
          window win = e.windows[j];
          if (!win.fitted || win.done_time >= limit)
            continue;
          case (address)
            TOP_JOBS_ISOLATED: n += !win.retrigger;
            TOP_JOBS_RETRIG: n += win.retrigger;
            TOP_PARTNER_DROPPED: n += win.event_word[9];
            default: ;
          endcase
        end
        if (address == TOP_WINDOWS_ABORTED && !e.open_end && e.exit_time < limit)
          n += e.aborts;
      end
      if (address != TOP_JOBS_ISOLATED && address != TOP_JOBS_RETRIG &&
          address != TOP_PARTNER_DROPPED && address != TOP_WINDOWS_ABORTED)
        known = 0;
      return n;
    endfunction

    function void check_readings();
      foreach (readings[i]) begin
        reading_t r = readings[i];
        bit known;
        int expected;
        if (r.node == 0)
          expected = top_expected(r.address, r.time_ns, r.epoch, known);
        else
          expected = lane_expected(r.node - 1, r.address, r.time_ns, r.epoch, known);
        if (known && expected != r.value)
          fail($sformatf("node %0d register 0x%02h read %0d at %0t, model gives %0d",
                         r.node, r.address, r.value, r.time_ns, expected));
      end
    endfunction

    function int uncertain_count();
      int n = 0;
      foreach (episodes[i])
        n += episodes[i].uncertain;
      return n;
    endfunction

  endclass

  scoreboard board;

  // directed case of the reference model, read from its hex file

  localparam int CASE_FRAMES = 8'h01;
  localparam int CASE_LANES = 8'h10;
  localparam int CASE_PIXELS = 8'h20;
  localparam int CASE_MEMORY = 8'h30;
  localparam int CASE_WORDS = 8'h40;
  localparam int CASE_EVENTS = 8'h50;
  localparam int CASE_COUNTERS = 8'h60;
  localparam int CASE_END = 8'hff;

  typedef struct {
    int lane;
    int frame;
    int tone;
    int phase;
  } case_word_t;

  typedef struct {
    int node;
    int address;
    int value;
  } case_counter_t;

  class model_case;
    int frames;
    lane_config_t lanes[LANES];
    int idle[LANES][TONES];
    int pixel_data[LANES][TONES];
    int memory_address[$];
    longint unsigned memory_data[$];
    case_word_t words[$];
    longint unsigned events[$];
    case_counter_t counters[$];
    string problem;

    logic [63:0] entries[$];
    int line_of[$];

    function bit error(string text);
      if (problem == "")
        problem = text;
      return 0;
    endfunction

    function bit hex_word(string text, output logic [63:0] value);
      value = '0;
      if (text.len() != 16)
        return 0;
      for (int i = 0; i < 16; i++) begin
        byte c = text.getc(i);
        int digit;
        if (c >= "0" && c <= "9")
          digit = c - "0";
        else if (c >= "a" && c <= "f")
          digit = c - "a" + 10;
        else if (c >= "A" && c <= "F")
          digit = c - "A" + 10;
        else
          return 0;
        value = (value << 4) | 64'(digit);
      end
      return 1;
    endfunction

    function bit read_lines(string path);
      int fd = $fopen(path, "r");
      string line;
      int number = 0;
      if (fd == 0)
        return error($sformatf("case file %s cannot be opened", path));
      while ($fgets(line, fd) > 0) begin
        int stop = line.len();
        int start = 0;
        string text;
        logic [63:0] value;
        number++;
        // comment and blanks off
        for (int i = 0; i + 1 < line.len(); i++)
          if (line.getc(i) == "/" && line.getc(i + 1) == "/") begin
            stop = i;
            break;
          end
        while (stop > 0 && line.getc(stop - 1) inside {" ", "\t", "\n", "\r"})
          stop--;
        while (start < stop && line.getc(start) inside {" ", "\t"})
          start++;
        if (start == stop)
          continue;
        text = line.substr(start, stop - 1);
        if (!hex_word(text, value)) begin
          $fclose(fd);
          return error($sformatf("%s line %0d: '%s' is not 16 hex digits", path, number, text));
        end
        entries.push_back(value);
        line_of.push_back(number);
      end
      $fclose(fd);
      if (entries.size() == 0)
        return error($sformatf("case file %s holds no words", path));
      return 1;
    endfunction

    function bit read(string path);
      bit seen[int];
      bit lane_seen[LANES];
      bit pixel_seen[LANES][TONES];
      int position = 0;
      problem = "";
      entries.delete();
      line_of.delete();
      if (!read_lines(path))
        return 0;
      frames = -1;
      for (int k = 0; k < LANES; k++) begin
        lane_seen[k] = 0;
        for (int t = 0; t < TONES; t++)
          pixel_seen[k][t] = 0;
      end

      // sections, each a header and its entries
      forever begin
        logic [63:0] header;
        int tag;
        int count;
        int size;
        if (position >= entries.size())
          return error($sformatf("%s: no end section", path));
        header = entries[position];
        tag = header[63:56];
        count = header[31:0];
        size = tag == CASE_MEMORY ? 2 * count : count;
        if (seen.exists(tag))
          return error($sformatf("%s line %0d: section 0x%02h appears twice", path, line_of[position], tag));
        seen[tag] = 1;
        if (tag == CASE_END) begin
          if (count != 0 || position + 1 != entries.size())
            return error($sformatf("%s line %0d: words after the end section", path, line_of[position]));
          break;
        end
        if (count < 0 || count > entries.size() || position + 1 + size > entries.size())
          return error($sformatf("%s line %0d: section 0x%02h runs past the end of the file", path,
                                 line_of[position], tag));
        for (int i = 0; i < size; i++) begin
          logic [63:0] entry = entries[position + 1 + i];
          int where = line_of[position + 1 + i];
          case (tag)
            CASE_FRAMES: begin
              if (count != 1 || entry[15:0] == 0)
                return error($sformatf("%s line %0d: case section must hold one frame count", path, where));
              frames = entry[15:0];
            end
            CASE_LANES: begin
              int lane = entry[63:60];
              if (count != LANES || lane >= LANES || lane_seen[lane])
                return error($sformatf("%s line %0d: lane entry out of place", path, where));
              lane_seen[lane] = 1;
              lanes[lane].shift = entry[43:40];
              lanes[lane].holdoff = entry[37:32];
              lanes[lane].slope_threshold = sign16(entry[15:0]);
            end
            CASE_PIXELS: begin
              int lane = entry[63:60];
              int tone = entry[54:48];
              if (count != PIXELS || lane >= LANES || pixel_seen[lane][tone])
                return error($sformatf("%s line %0d: pixel entry out of place", path, where));
              pixel_seen[lane][tone] = 1;
              idle[lane][tone] = sign16(entry[47:32]);
              pixel_data[lane][tone] = entry[31:0];
            end
            CASE_MEMORY: begin
              if (i % 2 == 0)
                memory_address.push_back(entry[31:0]);
              else
                memory_data.push_back(entry);
            end
            CASE_WORDS: begin
              case_word_t word;
              word.lane = entry[63:60];
              word.frame = entry[59:40];
              word.tone = entry[38:32];
              word.phase = sign16(entry[15:0]);
              if (word.lane >= LANES || frames < 0 || word.frame >= frames)
                return error($sformatf("%s line %0d: word outside the case's lanes and frames", path, where));
              words.push_back(word);
            end
            CASE_EVENTS: begin
              if (entry[7:0] != 0)
                return error($sformatf("%s line %0d: event word with bits 7:0 set", path, where));
              events.push_back(entry);
            end
            CASE_COUNTERS: begin
              case_counter_t counter;
              counter.node = entry[63:60];
              counter.address = entry[47:32];
              counter.value = entry[31:0];
              if (counter.node > LANES)
                return error($sformatf("%s line %0d: counter of node %0d", path, where, counter.node));
              counters.push_back(counter);
            end
            default:
              return error($sformatf("%s line %0d: unknown section 0x%02h", path, line_of[position], tag));
          endcase
        end
        position += 1 + size;
      end

      if (frames <= 0)
        return error($sformatf("%s: no frame count", path));
      foreach (lane_seen[k])
        if (!lane_seen[k])
          return error($sformatf("%s: lane %0d has no set-up", path, k));
      foreach (pixel_seen[k, t])
        if (!pixel_seen[k][t])
          return error($sformatf("%s: lane %0d tone %0d has no pixel entry", path, k, t));
      if (!seen.exists(CASE_FRAMES) || !seen.exists(CASE_MEMORY) || !seen.exists(CASE_WORDS) ||
          !seen.exists(CASE_EVENTS) || !seen.exists(CASE_COUNTERS))
        return error($sformatf("%s: a section is missing", path));
      return 1;
    endfunction
  endclass

endpackage
