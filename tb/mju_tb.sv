// =============================================================================
// mju_tb.sv - self-checking testbench of the merge join unit
// =============================================================================

`timescale 1ns/1ps

module mju_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam logic [63:0] KEY_MAX      = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam int          RING_LATENCY = 7;
  localparam int          CONFIG_WAIT  = 64;
  localparam int          HISTORY      = 1024;
  localparam int          RING_HISTORY = 4096;
  localparam int          RESET_STAGES = 4;
  localparam int          SERIALS      = 65536;
  localparam real         RING_NS      = 4.0;

  localparam int NODE_TOP    = 0;
  localparam int NODE_INGEST = 1;

  localparam int REG_ID          = 0;
  localparam int REG_BEATS       = 1;
  localparam int REG_HITS        = 2;
  localparam int REG_JOINS       = 3;
  localparam int REG_CONTROL     = 1;
  localparam int REG_BEFORE      = 2;
  localparam int REG_AFTER       = 3;
  localparam int REG_OUTER_DROPS = 4;
  localparam int REG_INNER_DROPS = 5;
  localparam int REG_OVERFLOWS   = 6;
  localparam int REG_STATUS      = 7;
  localparam int REG_PASSES      = 1;
  localparam int REG_SLICE_HITS  = 2;
  localparam int REG_SLOTS       = 3;

  localparam bit BAND = 1'b0;
  localparam bit ASOF = 1'b1;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic         outer_valid   = 1'b0;
  wire          outer_ready;
  logic         outer_last    = 1'b0;
  logic [63:0]  outer_key     = '0;
  logic [63:0]  outer_payload = '0;
  logic         inner_valid   = 1'b0;
  wire          inner_ready;
  logic         inner_last    = 1'b0;
  logic [63:0]  inner_key     = '0;
  logic [63:0]  inner_payload = '0;
  wire          pair_valid;
  logic         pair_ready    = 1'b0;
  wire          pair_hit;
  wire          pair_last;
  wire  [255:0] pair_data;
  logic         ring_clk      = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data  = '0;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  logic         scan_en       = 1'b0;
  logic [23:0]  scan_in       = '0;
  wire  [23:0]  scan_out;

  mju dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .outer_valid    (outer_valid),
    .outer_ready    (outer_ready),
    .outer_last     (outer_last),
    .outer_key      (outer_key),
    .outer_payload  (outer_payload),
    .inner_valid    (inner_valid),
    .inner_ready    (inner_ready),
    .inner_last     (inner_last),
    .inner_key      (inner_key),
    .inner_payload  (inner_payload),
    .pair_valid     (pair_valid),
    .pair_ready     (pair_ready),
    .pair_hit       (pair_hit),
    .pair_last      (pair_last),
    .pair_data      (pair_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real    period_ns  = 0.889;
  longint cycle      = 0;
  longint ring_cycle = 0;

  initial begin : core_clock
    int  period_ps;
    real high_ns;
    real low_ns;

    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The ring clock starts 1.37 ns late so its edges drift across the core
  // clock instead of meeting it at a fixed phase.
  initial begin : ring_clock
    #1.37;
    forever begin
      ring_clk = 1'b1;
      #(RING_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_NS / 2.0);
    end
  end

  always @(posedge clk) cycle = cycle + 1;
  always @(posedge ring_clk) ring_cycle = ring_cycle + 1;

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic longint below(input longint limit);
    if (limit <= 0)
      return 0;
    return longint'(random64() % 64'(limit));
  endfunction

  function automatic bit chance(input int percent);
    return below(100) < percent;
  endfunction

  function automatic longint between(input longint low, input longint high);
    return low + below(high - low + 1);
  endfunction

  // ===========================================================================
  // Reporting
  // ===========================================================================

  string test_name = "workload";
  int    errors    = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors > 25)
      return;
    $display("BENCH FAIL [%s] cycle %0d ring %0d: %s", test_name, cycle, ring_cycle, message);
    if (errors == 25) begin
      $display("BENCH FAIL [%s] stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL [%s] %0d errors", test_name, errors);
    $finish;
  endfunction

  // ===========================================================================
  // Reference model
  // ===========================================================================

  typedef struct packed {
    logic [31:0] serial;
    logic        last;
    logic [63:0] key;
    logic [63:0] payload;
  } record_t;

  typedef struct packed {
    logic [31:0]  serial;
    logic         first;
    logic         last;
    logic         hit;
    logic [255:0] data;
  } beat_t;

  record_t outer_queue[$];
  record_t inner_queue[$];
  record_t new_outer[$];
  record_t new_inner[$];
  beat_t   expected[$];

  int      lanes         = 4;
  int      outer_serial  = 0;
  longint  joins_modeled = 0;

  // expected counters since the last core reset
  longint     want_outer_drops = 0;
  longint     want_inner_drops = 0;
  longint     want_overflows   = 0;
  logic [2:0] want_status      = '0;
  longint     want_passes      = 0;
  bit         count_passes     = 1'b0;
  longint     want_band_hits   = 0;
  longint     want_asof_hits   = 0;
  longint     want_asof_passes = 0;
  longint     seen_beats       = 0;
  longint     seen_hits        = 0;
  longint     seen_joins       = 0;

  // figures of the last modeled join
  int         last_outer_drops = 0;
  int         last_inner_drops = 0;
  int         last_overflows   = 0;
  int         last_beats       = 0;

  function automatic void add_record(input bit outer, input logic [63:0] key,
                                     input logic [63:0] payload, input bit last);
    record_t record;

    record.serial = '0;
    record.last = last;
    record.key = key;
    record.payload = payload;
    if (outer)
      new_outer.push_back(record);
    else
      new_inner.push_back(record);
  endfunction

  // Sorted stream with repeated keys. A disordered record is placed below
  // the last accepted key, so it is dropped and the stream goes on from there.
  function automatic void stream_body(input bit outer, input int count, input logic [63:0] start,
                                      input logic [63:0] max_step, input int disorder_percent);
    logic [63:0] accepted;
    logic [63:0] step;
    logic [63:0] key;
    logic [63:0] spread;
    bit          any;

    accepted = start;
    any = 1'b0;
    for (int i = 0; i < count; i++) begin
      if (any && accepted > 0 && chance(disorder_percent)) begin
        spread = (accepted < 64) ? accepted : 64;
        add_record(outer, accepted - 1 - (random64() % spread), random64(), i == count - 1);
      end
      else begin
        if (!any)
          key = start;
        else begin
          step = (max_step == KEY_MAX) ? random64() : random64() % (max_step + 1);
          key = (KEY_MAX - accepted < step) ? KEY_MAX : accepted + step;
        end
        add_record(outer, key, random64(), i == count - 1);
        accepted = key;
        any = 1'b1;
      end
    end
  endfunction

  function automatic logic [63:0] lower_bound(input logic [63:0] key, input logic [63:0] lookback);
    return (key < lookback) ? 64'd0 : key - lookback;
  endfunction

  function automatic logic [63:0] upper_bound(input bit mode, input logic [63:0] key,
                                              input logic [63:0] lookahead);
    if (mode == ASOF)
      return key;
    return (KEY_MAX - key < lookahead) ? KEY_MAX : key + lookahead;
  endfunction

  // Models one join from new_outer and new_inner, queues its records for the
  // drivers and its beats for the monitor, and clears both lists.
  function automatic void model_join(input bit mode, input logic [63:0] lookback,
                                     input logic [63:0] lookahead);
    record_t     outer_accepted[$];
    record_t     inner_accepted[$];
    logic [63:0] window_key[$];
    logic [63:0] window_payload[$];
    logic [63:0] previous;
    logic [63:0] inner_previous;
    logic [63:0] lower;
    logic [63:0] upper;
    logic [31:0] last_serial;
    beat_t       beat;
    int          capacity;
    int          banks;
    int          next_inner;
    int          low;
    int          high;
    int          middle;
    int          hits;
    int          overflows;
    int          beats;
    int          outer_drops;
    int          inner_drops;

    if (new_outer.size() == 0 || new_inner.size() == 0) begin
      fail("bench error: a join needs at least one record on each stream");
      return;
    end
    if (!new_outer[new_outer.size() - 1].last || !new_inner[new_inner.size() - 1].last)
      fail("bench error: a stream must end with last");

    banks = 4 * lanes;
    capacity = 256 * banks;

    // streams and order check
    outer_drops = 0;
    inner_drops = 0;
    foreach (new_outer[i]) begin
      new_outer[i].serial = 32'(outer_serial % SERIALS);
      outer_serial++;
      outer_queue.push_back(new_outer[i]);
      if (outer_accepted.size() > 0 && new_outer[i].key < previous)
        outer_drops++;
      else begin
        outer_accepted.push_back(new_outer[i]);
        previous = new_outer[i].key;
      end
    end
    last_serial = new_outer[new_outer.size() - 1].serial;
    foreach (new_inner[i]) begin
      inner_queue.push_back(new_inner[i]);
      if (inner_accepted.size() > 0 && new_inner[i].key < inner_previous)
        inner_drops++;
      else begin
        inner_accepted.push_back(new_inner[i]);
        inner_previous = new_inner[i].key;
      end
    end

    // window and passes
    next_inner = 0;
    overflows = 0;
    beats = 0;
    foreach (outer_accepted[n]) begin
      lower = lower_bound(outer_accepted[n].key, lookback);
      upper = upper_bound(mode, outer_accepted[n].key, lookahead);

      // insertions
      while (next_inner < inner_accepted.size() && inner_accepted[next_inner].key <= upper) begin
        if (inner_accepted[next_inner].key >= lower) begin
          if (window_key.size() == capacity) begin
            if (mode == ASOF) begin
              void'(window_key.pop_front());
              void'(window_payload.pop_front());
            end
            else begin
              count_passes = 1'b1;
              while (window_key.size() > 0 && window_key[0] < lower) begin
                void'(window_key.pop_front());
                void'(window_payload.pop_front());
              end
              if (window_key.size() == capacity) begin
                void'(window_key.pop_front());
                void'(window_payload.pop_front());
                overflows++;
              end
            end
          end
          window_key.push_back(inner_accepted[next_inner].key);
          window_payload.push_back(inner_accepted[next_inner].payload);
        end
        next_inner++;
      end

      // pass
      beat.serial = outer_accepted[n].serial;
      beat.last = 1'b0;
      if (mode == BAND) begin
        low = 0;
        high = window_key.size();
        while (low < high) begin
          middle = (low + high) / 2;
          if (window_key[middle] < lower)
            low = middle + 1;
          else
            high = middle;
        end
        hits = 0;
        for (int p = low; p < window_key.size() && window_key[p] <= upper; p++) begin
          beat.first = (hits == 0);
          beat.hit = 1'b1;
          beat.data = {outer_accepted[n].key, outer_accepted[n].payload, window_key[p], window_payload[p]};
          expected.push_back(beat);
          hits++;
        end
        beats += hits;
        want_band_hits += hits;
      end
      else begin
        while (window_key.size() > banks) begin
          void'(window_key.pop_front());
          void'(window_payload.pop_front());
        end
        beat.first = 1'b1;
        if (window_key.size() > 0 && window_key[window_key.size() - 1] >= lower) begin
          beat.hit = 1'b1;
          beat.data = {outer_accepted[n].key, outer_accepted[n].payload,
                       window_key[window_key.size() - 1], window_payload[window_payload.size() - 1]};
          want_asof_hits++;
        end
        else begin
          beat.hit = 1'b0;
          beat.data = {outer_accepted[n].key, outer_accepted[n].payload, 128'd0};
        end
        expected.push_back(beat);
        beats++;
        want_asof_passes++;
      end
      want_passes++;
    end

    // end of join
    beat.serial = last_serial;
    beat.first = 1'b0;
    beat.last = 1'b1;
    beat.hit = 1'b0;
    beat.data = '0;
    expected.push_back(beat);
    beats++;

    // counters
    want_outer_drops += outer_drops;
    want_inner_drops += inner_drops;
    want_overflows += overflows;
    if (outer_drops > 0)
      want_status[0] = 1'b1;
    if (inner_drops > 0)
      want_status[1] = 1'b1;
    if (overflows > 0)
      want_status[2] = 1'b1;
    last_outer_drops = outer_drops;
    last_inner_drops = inner_drops;
    last_overflows = overflows;
    last_beats = beats;
    joins_modeled++;

    new_outer.delete();
    new_inner.delete();
  endfunction

  function automatic void clear_join_figures();
    last_outer_drops = 0;
    last_inner_drops = 0;
    last_overflows = 0;
    last_beats = 0;
  endfunction

  // ===========================================================================
  // Stream drivers
  // ===========================================================================

  int     outer_gap_percent = 0;
  int     inner_gap_percent = 0;
  bit     outer_fire        = 1'b0;
  bit     inner_fire        = 1'b0;
  bit     outer_flush       = 1'b0;
  bit     outer_hold        = 1'b0;
  bit     inner_hold        = 1'b0;
  bit     inner_flush       = 1'b0;
  longint accept_edge[SERIALS] = '{default: 0};
  longint first_accept_edge    = -1;
  longint last_accept_edge     = -1;
  longint first_inner_edge     = -1;
  longint last_inner_edge      = -1;

  // Records change only at the falling edge, and a record offered is held
  // until it is taken. The transfer decided here happens at the next rising
  // edge, because the ready outputs come from flip-flops.
  always @(negedge clk) begin : outer_driver
    if (outer_fire && outer_queue.size() > 0) begin
      accept_edge[outer_queue[0].serial % SERIALS] = cycle;
      if (first_accept_edge < 0)
        first_accept_edge = cycle;
      last_accept_edge = cycle;
      void'(outer_queue.pop_front());
    end
    if (outer_flush) begin
      outer_valid = 1'b0;
      outer_flush = 1'b0;
    end
    if (!(outer_valid && !outer_fire)) begin
      if (outer_queue.size() > 0 && !outer_hold && !chance(outer_gap_percent)) begin
        outer_valid = 1'b1;
        outer_last = outer_queue[0].last;
        outer_key = outer_queue[0].key;
        outer_payload = outer_queue[0].payload;
      end
      else begin
        outer_valid = 1'b0;
        outer_last = random64() & 1;
        outer_key = random64();
        outer_payload = random64();
      end
    end
    outer_fire = outer_valid && outer_ready;
  end

  always @(negedge clk) begin : inner_driver
    if (inner_fire && inner_queue.size() > 0) begin
      if (first_inner_edge < 0)
        first_inner_edge = cycle;
      last_inner_edge = cycle;
      void'(inner_queue.pop_front());
    end
    if (inner_flush) begin
      inner_valid = 1'b0;
      inner_flush = 1'b0;
    end
    if (!(inner_valid && !inner_fire)) begin
      if (inner_queue.size() > 0 && !inner_hold && !chance(inner_gap_percent)) begin
        inner_valid = 1'b1;
        inner_last = inner_queue[0].last;
        inner_key = inner_queue[0].key;
        inner_payload = inner_queue[0].payload;
      end
      else begin
        inner_valid = 1'b0;
        inner_last = random64() & 1;
        inner_key = random64();
        inner_payload = random64();
      end
    end
    inner_fire = inner_valid && inner_ready;
  end

  function automatic void set_gaps(input int outer_percent, input int inner_percent);
    outer_gap_percent = outer_percent;
    inner_gap_percent = inner_percent;
  endfunction

  // ===========================================================================
  // Result monitor
  // ===========================================================================

  int           ready_percent   = 100;
  bit           ready_stretches = 1'b0;
  int           stretch_max     = 40;
  int           stretch_left    = 0;
  bit           stretch_value   = 1'b1;
  bit           pair_hold       = 1'b0;
  bit           core_in_reset   = 1'b0;
  bit           measure_latency = 1'b0;
  longint       worst_latency   = 0;
  longint       beats_checked   = 0;
  longint       first_pair_edge = -1;
  longint       last_pair_edge  = -1;
  bit           held_valid      = 1'b0;
  bit           monitor_on      = 1'b0;
  bit           held_hit        = 1'b0;
  bit           held_last       = 1'b0;
  logic [255:0] held_data       = '0;

  function automatic string beat_text(input bit last, input bit hit, input logic [255:0] data);
    return $sformatf("last=%0b hit=%0b outer key %0d payload %h, inner key %0d payload %h",
                     last, hit, data[255:192], data[191:128], data[127:64], data[63:0]);
  endfunction

  function automatic void check_beat();
    beat_t want;

    seen_beats++;
    if (pair_hit) begin
      seen_hits++;
      if (first_pair_edge < 0)
        first_pair_edge = cycle + 1;
      last_pair_edge = cycle + 1;
    end
    if (pair_last)
      seen_joins++;
    if (expected.size() == 0) begin
      fail({"unexpected beat: ", beat_text(pair_last, pair_hit, pair_data)});
      return;
    end
    want = expected.pop_front();
    if (pair_last !== want.last || pair_hit !== want.hit || pair_data !== want.data)
      fail($sformatf("beat %0d (outer record %0d) differs: expected %s, seen %s", beats_checked,
                     want.serial, beat_text(want.last, want.hit, want.data),
                     beat_text(pair_last, pair_hit, pair_data)));
    beats_checked++;
  endfunction

  always @(negedge clk) begin : result_monitor
    longint latency;

    // ready for the coming edge
    if (pair_hold)
      pair_ready = 1'b0;
    else if (ready_stretches) begin
      if (stretch_left == 0) begin
        stretch_value = !stretch_value;
        stretch_left = int'(between(1, stretch_max));
      end
      stretch_left--;
      pair_ready = stretch_value;
    end
    else
      pair_ready = chance(ready_percent);

    // Outputs mean nothing until the first reset has reached every flip-flop.
    if (monitor_on) begin

      // held beat
      if (held_valid && !core_in_reset) begin
        if (!pair_valid)
          fail("pair_valid fell while pair_ready was low");
        else if (pair_hit !== held_hit || pair_last !== held_last || pair_data !== held_data)
          fail("pair_hit, pair_last or pair_data changed while pair_ready was low");
      end

      // first pair latency
      if (measure_latency && pair_valid && !held_valid && expected.size() > 0 && expected[0].first) begin
        latency = cycle - accept_edge[expected[0].serial % SERIALS];
        if (latency > worst_latency)
          worst_latency = latency;
      end

      if (pair_valid && pair_ready)
        check_beat();
    end

    held_valid = monitor_on && pair_valid && !pair_ready;
    held_hit = pair_hit;
    held_last = pair_last;
    held_data = pair_data;
  end

  function automatic void set_ready(input int percent);
    ready_stretches = 1'b0;
    ready_percent = percent;
  endfunction

  function automatic void set_stretches(input int longest);
    ready_stretches = 1'b1;
    stretch_max = longest;
  endfunction

  function automatic bit unit_idle();
    return expected.size() == 0 && outer_queue.size() == 0 && inner_queue.size() == 0
           && !outer_valid && !inner_valid;
  endfunction

  task automatic idle_body(input longint limit);
    longint start;

    start = cycle;
    while (!unit_idle()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("no progress for %0d cycles: %0d beats outstanding, %0d outer and %0d inner records not taken%s",
                       limit, expected.size(), outer_queue.size(), inner_queue.size(),
                       expected.size() > 0 ? {", next ", beat_text(expected[0].last, expected[0].hit, expected[0].data)} : ""));
        finish_run();
      end
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic join_body(input bit mode, input logic [63:0] lookback, input logic [63:0] lookahead);
    clear_join_figures();
    model_join(mode, lookback, lookahead);
    idle_body(4000 + 8 * longint'(last_beats) + 8 * longint'(outer_queue.size() + inner_queue.size()));
  endtask

  // ===========================================================================
  // Control ring
  // ===========================================================================

  typedef struct packed {
    logic [63:0] when;
    logic        valid;
    logic [7:0]  data;
  } ring_byte_t;

  ring_byte_t  ring_tx[$];
  longint      ring_tx_log[$];
  ring_byte_t  ring_request[$];
  ring_byte_t  ring_reply[$];
  longint      ring_stamps[$];
  bit          ring_busy      = 1'b0;
  bit          ring_check_on  = 1'b0;
  longint      ring_ready_cycle = 0;
  longint      ring_last_out  = 0;
  bit          ring_sent_valid  [RING_HISTORY] = '{default: 1'b0};
  bit          ring_sent_expect [RING_HISTORY] = '{default: 1'b0};
  logic [7:0]  ring_sent_data   [RING_HISTORY] = '{default: 8'd0};
  bit          ring_seen_valid  [RING_HISTORY] = '{default: 1'b0};
  logic [7:0]  ring_seen_data   [RING_HISTORY] = '{default: 8'd0};

  // batched register accesses
  bit          batch_write[$];
  int          batch_node[$];
  int          batch_register[$];
  logic [63:0] batch_data[$];
  logic [63:0] batch_result[$];

  always @(negedge ring_clk) begin : ring_driver
    ring_byte_t next;

    next = '0;
    if (ring_tx.size() > 0 && longint'(ring_tx[0].when) <= ring_cycle) begin
      next = ring_tx.pop_front();
      ring_tx_log.push_back(ring_cycle);
    end
    ring_in_valid = next.valid;
    ring_in_data = next.valid ? next.data : 8'(random64());
    ring_sent_valid[ring_cycle % RING_HISTORY] = next.valid;
    ring_sent_expect[ring_cycle % RING_HISTORY] = next.valid && ring_check_on;
    ring_sent_data[ring_cycle % RING_HISTORY] = next.data;
  end

  always @(negedge ring_clk) begin : ring_monitor
    int back;

    ring_seen_valid[ring_cycle % RING_HISTORY] = ring_out_valid;
    ring_seen_data[ring_cycle % RING_HISTORY] = ring_out_data;
    back = int'((ring_cycle - RING_LATENCY) % RING_HISTORY);
    if (ring_check_on && ring_cycle >= RING_LATENCY) begin
      if (ring_out_valid && !ring_sent_valid[back])
        fail("ring_out_valid with no byte on ring_in 7 ring cycles earlier");
      if (!ring_out_valid && ring_sent_expect[back])
        fail("ring byte lost: nothing on ring_out 7 ring cycles after it entered");
    end
  end

  // Queue sizes are polled, because a wait on a method call is not
  // re-evaluated by every simulator.
  task automatic wait_ring_log(input int count);
    while (ring_tx_log.size() < count)
      @(negedge ring_clk);
  endtask

  task automatic wait_ring_drained();
    while (ring_tx.size() > 0)
      @(negedge ring_clk);
  endtask

  task automatic wait_outer_below(input int count);
    while (outer_queue.size() >= count)
      @(negedge clk);
  endtask

  // Queues ring_request for the driver and returns once every byte is out.
  task automatic ring_send(input longint start);
    int     count;
    longint when;

    wait (!ring_busy);
    ring_busy = 1'b1;
    count = ring_request.size();
    ring_tx_log.delete();
    when = start;
    if (when < ring_ready_cycle)
      when = ring_ready_cycle;
    foreach (ring_request[i]) begin
      ring_request[i].when = 64'(when);
      ring_tx.push_back(ring_request[i]);
    end
    wait_ring_log(count);
    ring_stamps = ring_tx_log;
  endtask

  // Collects what left ring_out exactly RING_LATENCY cycles after each byte.
  task automatic ring_collect();
    longint last;

    last = ring_stamps[ring_stamps.size() - 1];
    wait (ring_cycle >= last + RING_LATENCY + 1);
    ring_reply.delete();
    foreach (ring_stamps[i]) begin
      ring_byte_t seen;
      seen.when = '0;
      seen.valid = ring_seen_valid[(ring_stamps[i] + RING_LATENCY) % RING_HISTORY];
      seen.data = ring_seen_data[(ring_stamps[i] + RING_LATENCY) % RING_HISTORY];
      ring_reply.push_back(seen);
    end
    ring_last_out = last + RING_LATENCY;
    ring_busy = 1'b0;
  endtask

  task automatic ring_transfer();
    ring_send(0);
    ring_collect();
  endtask

  function automatic void push_byte(input bit valid, input logic [7:0] data);
    ring_byte_t entry;

    entry.when = '0;
    entry.valid = valid;
    entry.data = data;
    ring_request.push_back(entry);
  endfunction

  function automatic logic [7:0] frame_head(input bit write, input int node, input int register);
    return {write, 3'(node), 4'(register)};
  endfunction

  function automatic void push_frame(input bit write, input int node, input int register,
                                     input logic [63:0] data, input logic [7:0] tail);
    push_byte(1'b1, frame_head(write, node, register));
    for (int i = 0; i < 8; i++)
      push_byte(1'b1, data[8 * i +: 8]);
    push_byte(1'b1, tail);
  endfunction

  function automatic void batch_read(input int node, input int register);
    batch_write.push_back(1'b0);
    batch_node.push_back(node);
    batch_register.push_back(register);
    batch_data.push_back(random64());
  endfunction

  function automatic void batch_store(input int node, input int register, input logic [63:0] value);
    batch_write.push_back(1'b1);
    batch_node.push_back(node);
    batch_register.push_back(register);
    batch_data.push_back(value);
  endfunction

  // Checks one returned frame: the head and the tail bits pass on, the
  // addressed node sets the acknowledge bit, and only a read of a present node
  // replaces the data bytes.
  function automatic logic [63:0] check_frame(input int index, input bit write, input int node,
                                              input int register, input logic [63:0] data,
                                              input logic [7:0] tail);
    logic [63:0] value;
    logic [7:0]  head;
    bit          present;
    string       name;

    present = (node <= 5);
    head = frame_head(write, node, register);
    name = $sformatf("%s of node %0d register %0d", write ? "write" : "read", node, register);
    value = '0;
    for (int i = 0; i < 10; i++)
      if (!ring_reply[10 * index + i].valid) begin
        fail($sformatf("%s: byte %0d missing on ring_out 7 ring cycles after it entered", name, i));
        return '0;
      end
    if (ring_reply[10 * index].data !== head)
      fail($sformatf("%s: head byte returned as %h", name, ring_reply[10 * index].data));
    for (int i = 0; i < 8; i++)
      value[8 * i +: 8] = ring_reply[10 * index + 1 + i].data;
    if ((write || !present) && value !== data)
      fail($sformatf("%s: data bytes changed from %h to %h", name, data, value));
    if (ring_reply[10 * index + 9].data[7:1] !== tail[7:1])
      fail($sformatf("%s: tail bits 7:1 changed from %h to %h", name, tail, ring_reply[10 * index + 9].data));
    if (ring_reply[10 * index + 9].data[0] !== (present ? 1'b1 : tail[0]))
      fail($sformatf("%s: acknowledge bit %0b", name, ring_reply[10 * index + 9].data[0]));
    return value;
  endfunction

  task automatic batch_body();
    logic [7:0] tails[$];

    ring_request.delete();
    foreach (batch_node[i]) begin
      tails.push_back({7'(random64()), 1'b0});
      push_frame(batch_write[i], batch_node[i], batch_register[i], batch_data[i], tails[i]);
    end
    ring_transfer();
    batch_result.delete();
    foreach (batch_node[i])
      batch_result.push_back(check_frame(i, batch_write[i], batch_node[i], batch_register[i],
                                         batch_data[i], tails[i]));
    batch_write.delete();
    batch_node.delete();
    batch_register.delete();
    batch_data.delete();
  endtask

  task automatic ring_read(input int node, input int register, output logic [63:0] value);
    batch_read(node, register);
    batch_run();
    value = batch_result[0];
  endtask

  task automatic ring_write(input int node, input int register, input logic [63:0] value);
    batch_store(node, register, value);
    batch_run();
  endtask

  task automatic expect_body(input int node, input int register, input logic [63:0] want,
                             input string name);
    logic [63:0] value;

    batch_read(node, register);
    batch_body();
    value = batch_result[0];
    if (value !== want)
      fail($sformatf("%s (node %0d register %0d) reads %0d (%h), expected %0d (%h)",
                     name, node, register, value, value, want, want));
  endtask

  // ===========================================================================
  // Configuration
  // ===========================================================================

  bit          cfg_mode   = ASOF;
  bit          cfg_enable = 1'b1;
  logic [63:0] cfg_before = KEY_MAX;
  logic [63:0] cfg_after  = '0;

  task automatic wait_ring(input longint count);
    longint start;

    start = ring_cycle;
    wait (ring_cycle >= start + count);
  endtask

  // A configuration is in force for a join offered 64 ring cycles after the
  // last byte of its frames left ring_out.
  task automatic wait_config();
    wait (ring_cycle >= ring_last_out + CONFIG_WAIT + 1);
    @(negedge clk);
  endtask

  task automatic configure_body(input bit mode, input bit enable, input logic [63:0] lookback,
                                input logic [63:0] lookahead);
    batch_store(NODE_INGEST, REG_BEFORE, lookback);
    batch_store(NODE_INGEST, REG_AFTER, lookahead);
    batch_store(NODE_INGEST, REG_CONTROL, {62'd0, enable, mode});
    batch_body();
    cfg_mode = mode;
    cfg_enable = enable;
    cfg_before = lookback;
    cfg_after = lookahead;
    wait_config();
  endtask

  function automatic void reset_config_state();
    cfg_mode = ASOF;
    cfg_enable = 1'b1;
    cfg_before = KEY_MAX;
    cfg_after = '0;
  endfunction

  task automatic join_now();
    run_join(cfg_mode, cfg_before, cfg_after);
  endtask

  // ===========================================================================
  // Counters
  // ===========================================================================

  function automatic logic [63:0] saturated(input longint value);
    return (value > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : 64'(value);
  endfunction

  task automatic settle_counters();
    wait_idle(20000);
    wait_ring(CONFIG_WAIT + 2);
  endtask

  task automatic counters_body();
    longint slice_hits;
    longint low;
    longint high;
    string  names[$];
    logic [63:0] wants[$];

    idle_body(20000);
    wait_ring(CONFIG_WAIT + 2);

    batch_read(NODE_TOP, REG_BEATS);
    names.push_back("BEATS");
    wants.push_back(saturated(seen_beats));
    batch_read(NODE_TOP, REG_HITS);
    names.push_back("HITS");
    wants.push_back(saturated(seen_hits));
    batch_read(NODE_TOP, REG_JOINS);
    names.push_back("JOINS");
    wants.push_back(saturated(seen_joins));
    batch_read(NODE_INGEST, REG_OUTER_DROPS);
    names.push_back("OUTER_DROPS");
    wants.push_back(saturated(want_outer_drops));
    batch_read(NODE_INGEST, REG_INNER_DROPS);
    names.push_back("INNER_DROPS");
    wants.push_back(saturated(want_inner_drops));
    batch_read(NODE_INGEST, REG_OVERFLOWS);
    names.push_back("OVERFLOWS");
    wants.push_back(saturated(want_overflows));
    batch_read(NODE_INGEST, REG_STATUS);
    names.push_back("STATUS");
    wants.push_back(64'(want_status));
    for (int k = 0; k < 4; k++) begin
      batch_read(2 + k, REG_PASSES);
      batch_read(2 + k, REG_SLICE_HITS);
    end
    batch_body();

    foreach (names[i])
      if (batch_result[i] !== wants[i])
        fail($sformatf("%s reads %0d, expected %0d", names[i], batch_result[i], wants[i]));

    slice_hits = 0;
    for (int k = 0; k < 4; k++) begin
      logic [63:0] passes;
      logic [63:0] hits;
      passes = batch_result[7 + 2 * k];
      hits = batch_result[8 + 2 * k];
      if (count_passes ? passes < saturated(want_passes) : passes != saturated(want_passes))
        fail($sformatf("PASSES of slice %0d reads %0d, expected %s%0d", k, passes,
                       count_passes ? "at least " : "", want_passes));
      if (hits[63:32] != 0)
        fail($sformatf("HITS of slice %0d has bits above 31 set: %h", k, hits));
      slice_hits += longint'(hits);
    end

    // An as-of pass sends at most one hit word from each slice.
    low = want_band_hits + want_asof_hits;
    high = want_band_hits + 4 * want_asof_passes;
    if (slice_hits < low || slice_hits > high)
      fail($sformatf("slice HITS sum to %0d, expected %0d to %0d", slice_hits, low, high));
  endtask

  task automatic read_slots(output longint total);
    total = 0;
    for (int k = 0; k < 4; k++)
      batch_read(2 + k, REG_SLOTS);
    batch_run();
    foreach (batch_result[k])
      total += longint'(batch_result[k]);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  bit          history_outer_ready [HISTORY]      = '{default: 1'b0};
  bit          history_inner_ready [HISTORY]      = '{default: 1'b0};
  bit          history_pair_valid  [HISTORY]      = '{default: 1'b0};
  bit          history_ring_valid  [RING_HISTORY] = '{default: 1'b0};
  bit          window_pending       = 1'b0;
  longint      window_fall          = 0;
  longint      window_rise          = 0;
  int          window_length        = 0;
  bit          staged               = 1'b0;
  bit          staged_mode          = 1'b0;
  logic [63:0] staged_before        = '0;
  logic [63:0] staged_after         = '0;
  int          ring_reset_delay     = -1;
  longint      ring_reset_release   = 0;
  bit          ring_recheck_pending = 1'b0;
  longint      ring_recheck_at      = 0;

  always @(negedge clk) begin : reset_history
    history_outer_ready[cycle % HISTORY] = outer_ready;
    history_inner_ready[cycle % HISTORY] = inner_ready;
    history_pair_valid[cycle % HISTORY] = pair_valid;
    if (core_in_reset && window_pending && cycle >= window_rise + 12)
      core_in_reset = 1'b0;
    if (window_pending && cycle >= window_rise + 40) begin
      window_pending = 1'b0;
      check_low_window("outer_ready", 0);
      check_low_window("inner_ready", 1);
      check_low_window("pair_valid", 2);
    end
  end

  always @(negedge ring_clk) begin : ring_history
    history_ring_valid[ring_cycle % RING_HISTORY] = ring_out_valid;
    if (ring_recheck_pending && ring_cycle >= ring_recheck_at) begin
      ring_recheck_pending = 1'b0;
      ring_check_on = 1'b1;
    end
  end

  function automatic bit history_bit(input int port, input longint edge_index);
    case (port)
      0:       return history_outer_ready[edge_index % HISTORY];
      1:       return history_inner_ready[edge_index % HISTORY];
      default: return history_pair_valid[edge_index % HISTORY];
    endcase
  endfunction

  // Samples are the values seen after each rising edge. A reset reaches the
  // logic behind a port through four flip-flops, so with rst_n first seen low
  // at edge f and high at edge r, that logic is in reset for edges f + 4 to
  // r + 3. The port must present 0 at every one of those edges, and a ready
  // must present 1 at edge r + 4, where the first transfer is taken.
  function automatic void check_low_window(input string name, input int port);
    for (longint e = window_fall + RESET_STAGES - 1; e <= window_rise + RESET_STAGES - 2; e++)
      if (history_bit(port, e)) begin
        fail($sformatf("%s is 1 at rising edge %0d after rst_n was first seen low (reset of %0d cycles), while the logic behind it is in reset",
                       name, e + 1 - window_fall, window_length));
        break;
      end
    if (port < 2 && cfg_enable && !history_bit(port, window_rise + RESET_STAGES - 1))
      fail($sformatf("%s is 0 at the fifth rising edge after rst_n rose, where a transfer must be taken", name));
  endfunction

  function automatic void flush_core();
    outer_queue.delete();
    inner_queue.delete();
    expected.delete();
    outer_flush = 1'b1;
    inner_flush = 1'b1;
    outer_fire = 1'b0;
    inner_fire = 1'b0;
    want_outer_drops = 0;
    want_inner_drops = 0;
    want_overflows = 0;
    want_status = '0;
    want_passes = 0;
    count_passes = 1'b0;
    want_band_hits = 0;
    want_asof_hits = 0;
    want_asof_passes = 0;
    seen_beats = 0;
    seen_hits = 0;
    seen_joins = 0;
  endfunction

  // The join placed in new_outer and new_inner is submitted in the last reset
  // cycle, so its records are offered from the first cycle after the reset.
  function automatic void stage_join(input bit mode, input logic [63:0] lookback,
                                     input logic [63:0] lookahead);
    staged = 1'b1;
    staged_mode = mode;
    staged_before = lookback;
    staged_after = lookahead;
  endfunction

  task automatic core_reset(input int length);
    longint fall;

    if (window_pending)
      wait (!window_pending);
    @(negedge clk);
    core_in_reset = 1'b1;
    rst_n = 1'b0;
    fall = cycle + 1;
    repeat (length - 1) @(negedge clk);
    flush_core();
    if (staged) begin
      staged = 1'b0;
      clear_join_figures();
      submit_join(staged_mode, staged_before, staged_after);
    end
    @(negedge clk);
    rst_n = 1'b1;
    window_fall = fall;
    window_rise = cycle + 1;
    window_length = length;
    window_pending = 1'b1;
  endtask

  // Ring reset from the next falling ring edge. Byte checks pause until the
  // ring has been out of reset long enough to pass a byte through. With
  // with_frame set, ring_request is queued during the reset for the first
  // ring cycle that passes bytes again (the caller holds ring_busy).
  task automatic ring_reset(input int length, input bit with_frame = 1'b0);
    @(negedge ring_clk);
    ring_check_on = 1'b0;
    ring_recheck_pending = 1'b0;
    ring_rst_n = 1'b0;
    if (with_frame) begin
      ring_tx_log.delete();
      foreach (ring_request[i]) begin
        ring_request[i].when = 64'(ring_cycle + length + ring_reset_delay);
        ring_tx.push_back(ring_request[i]);
      end
    end
    repeat (length) @(negedge ring_clk);
    ring_release();
  endtask

  // Called at a falling ring edge
  function automatic void ring_release();
    ring_rst_n = 1'b1;
    ring_reset_release = ring_cycle;
    ring_ready_cycle = ring_cycle + (ring_reset_delay < 0 ? 16 : ring_reset_delay);
    ring_recheck_at = ring_ready_cycle + RING_LATENCY + 2;
    ring_recheck_pending = 1'b1;
    reset_config_state();
  endfunction

  // The design's assertions are guarded by its synchronized resets, which
  // hold arbitrary values after a random start. They stay off until the first
  // resets have passed their four flip-flops and reached every register.
  initial $assertoff;

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring(12);
    @(negedge clk);
    $asserton;
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_ring(20);
    ring_check_on = 1'b1;
    monitor_on = 1'b1;
    read_lanes();
  endtask

  task automatic read_lanes();
    logic [63:0] value;

    ring_read(NODE_TOP, REG_ID, value);
    if (value[63:16] != 0 || value[7:0] != 0 || value[15:8] < 3 || value[15:8] > 6) begin
      fail($sformatf("ID of the top node reads %h, expected LANES 3 to 6 in bits 15:8 and address 0", value));
      finish_run();
    end
    lanes = int'(value[15:8]);
  endtask

  // ===========================================================================
  // Services
  // ===========================================================================

  // The model, ring batches, idle waits and counter checks run in this one
  // process and are called through small wrappers, so that each large body is
  // compiled once instead of at every call site.
  localparam int SERVICE_MODEL     = 1;
  localparam int SERVICE_RING      = 2;
  localparam int SERVICE_IDLE      = 3;
  localparam int SERVICE_COUNTERS  = 4;
  localparam int SERVICE_CONFIGURE = 5;
  localparam int SERVICE_EXPECT    = 6;
  localparam int SERVICE_STREAM    = 7;
  localparam int SERVICE_JOIN      = 8;

  int          service           = 0;
  bit          service_mode      = 1'b0;
  bit          service_flag      = 1'b0;
  logic [63:0] service_lookback  = '0;
  logic [63:0] service_lookahead = '0;
  longint      service_limit     = 0;
  int          service_node      = 0;
  int          service_register  = 0;
  int          service_count     = 0;
  string       service_name      = "";

  initial forever begin : service_process
    wait (service != 0);
    case (service)
      SERVICE_MODEL:     model_join(service_mode, service_lookback, service_lookahead);
      SERVICE_RING:      batch_body();
      SERVICE_IDLE:      idle_body(service_limit);
      SERVICE_COUNTERS:  counters_body();
      SERVICE_CONFIGURE: configure_body(service_mode, service_flag, service_lookback, service_lookahead);
      SERVICE_EXPECT:    expect_body(service_node, service_register, service_lookback, service_name);
      SERVICE_STREAM:    stream_body(service_flag, service_count, service_lookback, service_lookahead,
                                     service_register);
      SERVICE_JOIN:      join_body(service_mode, service_lookback, service_lookahead);
      default:           fail("bench error: unknown service");
    endcase
    service = 0;
  end

  // Only the test process calls services, one at a time.
  task automatic call_service(input int code);
    service = code;
    wait (service == 0);
  endtask

  task automatic submit_join(input bit mode, input logic [63:0] lookback, input logic [63:0] lookahead);
    service_mode = mode;
    service_lookback = lookback;
    service_lookahead = lookahead;
    call_service(SERVICE_MODEL);
  endtask

  task automatic run_join(input bit mode, input logic [63:0] lookback, input logic [63:0] lookahead);
    service_mode = mode;
    service_lookback = lookback;
    service_lookahead = lookahead;
    call_service(SERVICE_JOIN);
  endtask

  task automatic configure(input bit mode, input bit enable, input logic [63:0] lookback,
                           input logic [63:0] lookahead);
    service_mode = mode;
    service_flag = enable;
    service_lookback = lookback;
    service_lookahead = lookahead;
    call_service(SERVICE_CONFIGURE);
  endtask

  task automatic expect_register(input int node, input int register, input logic [63:0] want,
                                 input string name);
    service_node = node;
    service_register = register;
    service_lookback = want;
    service_name = name;
    call_service(SERVICE_EXPECT);
  endtask

  task automatic make_stream(input bit outer, input int count, input logic [63:0] start,
                             input logic [63:0] max_step, input int disorder_percent);
    service_flag = outer;
    service_count = count;
    service_lookback = start;
    service_lookahead = max_step;
    service_register = disorder_percent;
    call_service(SERVICE_STREAM);
  endtask

  task automatic batch_run();
    call_service(SERVICE_RING);
  endtask

  task automatic wait_idle(input longint limit);
    service_limit = limit;
    call_service(SERVICE_IDLE);
  endtask

  task automatic check_counters();
    call_service(SERVICE_COUNTERS);
  endtask

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  longint cycle_limit = 400000;

  initial begin : watchdog
    wait (cycle >= cycle_limit);
    fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
    finish_run();
  end

  // ===========================================================================
  // Test: sustained as-of workload
  // ===========================================================================

  task automatic workload_phase(input logic [63:0] lookback, input int count, output real rate);
    longint slots_before;
    longint slots_after;
    longint span;

    configure(ASOF, 1'b1, lookback, 0);
    read_slots(slots_before);
    set_gaps(0, 0);
    set_ready(100);

    for (int i = 0; i < count; i++)
      add_record(1'b1, 64'(i), random64(), i == count - 1);
    for (int i = 0; i < count; i++)
      add_record(1'b0, 64'(i), random64(), i == count - 1);
    first_accept_edge = -1;
    measure_latency = 1'b1;
    run_join(ASOF, lookback, 0);
    measure_latency = 1'b0;

    settle_counters();
    read_slots(slots_after);
    span = last_accept_edge - first_accept_edge + 1;
    rate = real'(slots_after - slots_before) / real'(lanes * span);
    $display("workload before=%0d: %0d records, %0d slots over %0d cycles, compare rate %.4f",
             lookback, count, slots_after - slots_before, span, rate);
    if (rate < 3.96)
      fail($sformatf("compare rate %.4f with before = %0d is below 3.96", rate, lookback));
  endtask

  task automatic test_workload();
    real rate;
    real main_rate;

    cycle_limit = 60000;

    // 16 live records: the figure
    workload_phase(15, 4000, main_rate);

    // 15 and 32 in range
    workload_phase(14, 1200, rate);
    workload_phase(31, 1200, rate);

    check_counters();
    $display("FIGURE compare_rate %.4f", main_rate);
    $display("FIGURE first_pair_cycles %0d", worst_latency);
    if (worst_latency > 20)
      fail($sformatf("first pair latency %0d cycles exceeds 20", worst_latency));
  endtask

  // ===========================================================================
  // Test: random joins
  // ===========================================================================

  function automatic logic [63:0] random_offset();
    case (below(6))
      0:       return below(4);
      1:       return between(4, 40);
      2:       return between(40, 600);
      3:       return KEY_MAX;
      4:       return KEY_MAX - below(1000);
      default: return between(0, 16);
    endcase
  endfunction

  function automatic logic [63:0] random_start();
    case (below(5))
      0:       return 0;
      1:       return below(50);
      2:       return KEY_MAX - below(4000);
      3:       return random64() >> 1;
      default: return between(1000, 100000);
    endcase
  endfunction

  function automatic logic [63:0] plus(input logic [63:0] key, input logic [63:0] offset);
    return (KEY_MAX - key < offset) ? KEY_MAX : key + offset;
  endfunction

  // One random join: streams over the same key range with random density.
  // A wide band pairs most records with most others, so its outer stream is
  // kept short.
  task automatic random_streams(input bit mode, input logic [63:0] lookback,
                                input logic [63:0] lookahead, input int disorder_percent);
    logic [63:0] start;
    logic [63:0] outer_step;
    logic [63:0] inner_step;
    int          outer_count;

    start = random_start();
    outer_step = below(4) == 0 ? between(0, 40) : between(0, 6);
    inner_step = below(4) == 0 ? between(0, 40) : between(0, 4);
    outer_count = int'(between(1, 90));
    if (mode == BAND && (lookback > 40 || lookahead > 40))
      outer_count = int'(between(1, 8));
    make_stream(1'b1, outer_count, plus(start, below(20)), outer_step, disorder_percent);
    make_stream(1'b0, int'(between(1, 160)), start, inner_step, disorder_percent);
  endtask

  task automatic test_random(input int joins, input int disorder_percent);
    bit          mode;
    logic [63:0] lookback;
    logic [63:0] lookahead;

    cycle_limit = 150000;
    for (int j = 0; j < joins; j++) begin
      mode = chance(50);
      lookback = random_offset();
      lookahead = random_offset();
      if (mode == BAND && lookback > 2000 && lookahead > 2000)
        lookahead = below(30);
      configure(mode, 1'b1, lookback, lookahead);
      set_gaps(int'(below(60)), int'(below(60)));
      set_ready(int'(between(40, 100)));

      // back-to-back joins of one configuration
      for (int k = 0; k < 1 + int'(below(3)); k++) begin
        random_streams(mode, lookback, lookahead, chance(30) ? disorder_percent : 0);
        clear_join_figures();
        submit_join(mode, lookback, lookahead);
      end
      wait_idle(60000);
    end
    set_ready(100);
    check_counters();
  endtask

  // ===========================================================================
  // Test: stalls and back-pressure
  // ===========================================================================

  // Outer record i pairs with the inner records at window positions q and
  // q + 1 of its join, and q moves on by one or, at double_percent, by two.
  // Only uniform joins (0% or 100%) are held to one pair a cycle.
  task automatic band_neighbours(input int count, input int double_percent);
    longint hits;
    longint span;
    longint idle;
    real    rate;
    int     position;

    position = 0;
    for (int i = 0; i < count; i++) begin
      if (i > 0)
        position += chance(double_percent) ? 2 : 1;
      add_record(1'b1, 64'(10 * position + 10), random64(), i == count - 1);
    end
    for (int p = 0; p <= position + 1; p++)
      add_record(1'b0, 64'(10 * p), random64(), p == position + 1);

    hits = seen_hits;
    first_pair_edge = -1;
    join_now();
    hits = seen_hits - hits;
    span = last_pair_edge - first_pair_edge + 1;
    idle = span - hits;
    rate = real'(hits) / real'(span);
    $display("band of neighbouring pairs, %0d%% double steps: %0d pairs over %0d cycles, %0d idle, %.4f pairs a cycle",
             double_percent, hits, span, idle, rate);
    if (hits != 2 * count)
      fail($sformatf("bench error: %0d pairs counted, expected %0d", hits, 2 * count));
    if (rate < 0.97)
      fail($sformatf("band join of neighbouring pairs gave %.4f pairs a cycle, below 0.97", rate));
    if (idle != 0)
      fail($sformatf("band join of neighbouring pairs left the east port idle for %0d cycles between its first and last pair",
                     idle));
  endtask

  // Outer record i pairs with the width inner records at window positions
  // step * i to step * i + width - 1 (BEFORE = 10 * (width - 1), AFTER = 0),
  // so every outer record needs step new inner records and its pairs move
  // evenly through the slices. Each such join is held to one pair a cycle.
  task automatic band_steps(input int count, input int width, input int step);
    longint hits;
    longint span;
    longint idle;
    real    rate;

    configure(BAND, 1'b1, 64'(10 * (width - 1)), 0);
    for (int i = 0; i < count; i++)
      add_record(1'b1, 64'(10 * (step * i + width - 1)), random64(), i == count - 1);
    for (int p = 0; p < step * (count - 1) + width; p++)
      add_record(1'b0, 64'(10 * p), random64(), p == step * (count - 1) + width - 1);

    hits = seen_hits;
    first_pair_edge = -1;
    join_now();
    hits = seen_hits - hits;
    span = last_pair_edge - first_pair_edge + 1;
    idle = span - hits;
    rate = real'(hits) / real'(span);
    $display("band of %0d pairs an outer record, %0d new inner records each: %0d pairs over %0d cycles, %0d idle, %.4f pairs a cycle",
             width, step, hits, span, idle, rate);
    if (hits != longint'(width) * count)
      fail($sformatf("bench error: %0d pairs counted, expected %0d", hits, width * count));
    if (idle != 0)
      fail($sformatf("band join of %0d pairs an outer record stepping by %0d left the east port idle for %0d cycles between its first and last pair",
                     width, step, idle));
  endtask

  int step_widths[] = '{2, 3, 5, 9, 16, 33, 200};

  task automatic test_stalls();
    longint span;

    cycle_limit = 60000;

    // random stretches under a dense band
    configure(BAND, 1'b1, 10, 12);
    set_gaps(10, 10);
    set_stretches(30);
    make_stream(1'b1, 120, 500, 2, 0);
    make_stream(1'b0, 220, 490, 1, 0);
    join_now();

    // one long stall with every lane hit
    set_gaps(0, 0);
    set_ready(100);
    make_stream(1'b1, 90, 1000, 1, 0);
    make_stream(1'b0, 200, 980, 1, 0);
    clear_join_figures();
    submit_join(BAND, 10, 12);
    wait_outer_below(85);
    pair_hold = 1'b1;
    repeat (1000) @(negedge clk);
    pair_hold = 1'b0;
    wait_idle(20000);

    // one stream arrives 300 cycles before the other, in both orders
    for (int first = 0; first < 2; first++) begin
      /*verilator unroll_disable*/
      configure(first == 0 ? BAND : ASOF, 1'b1, 6, 4);
      set_gaps(0, 0);
      set_ready(90);
      outer_hold = (first == 0);
      inner_hold = (first == 1);
      make_stream(1'b1, 120, 300, 3, 0);
      make_stream(1'b0, 200, 290, 2, 0);
      clear_join_figures();
      submit_join(cfg_mode, cfg_before, cfg_after);
      repeat (300) @(negedge clk);
      outer_hold = 1'b0;
      inner_hold = 1'b0;
      wait_idle(20000);
    end
    set_ready(100);

    // 300 outer records against a held output fill the outer store
    configure(ASOF, 1'b1, 20, 0);
    set_gaps(0, 0);
    for (int i = 0; i < 300; i++)
      add_record(1'b1, 64'(3 * i + 2), random64(), i == 299);
    for (int i = 0; i < 400; i++)
      add_record(1'b0, 64'(2 * i), random64(), i == 399);
    clear_join_figures();
    pair_hold = 1'b1;
    submit_join(ASOF, 20, 0);
    repeat (700) @(negedge clk);
    if (outer_queue.size() == 0)
      fail("all 300 outer records were taken while pair_ready stayed low");
    pair_hold = 1'b0;
    wait_idle(20000);

    // random ready under as-of
    set_gaps(20, 5);
    set_ready(55);
    make_stream(1'b1, 150, 77, 3, 0);
    make_stream(1'b0, 200, 70, 2, 0);
    join_now();

    // full rate afterwards shows the credits came back
    set_gaps(0, 0);
    set_ready(100);
    for (int i = 0; i < 400; i++)
      add_record(1'b1, 64'(2 * i + 1), random64(), i == 399);
    for (int i = 0; i < 400; i++)
      add_record(1'b0, 64'(2 * i), random64(), i == 399);
    first_accept_edge = -1;
    join_now();
    span = last_accept_edge - first_accept_edge + 1;
    $display("after the stalls: 400 as-of records entered in %0d cycles", span);
    if (span > 440)
      fail($sformatf("400 as-of records after the stalls took %0d cycles to enter", span));

    // Every outer record pairs with two inner records in neighbouring window
    // positions, so the east port must carry one pair a cycle
    configure(BAND, 1'b1, 10, 0);
    band_neighbours(3000, 0);

    // Joins of different lengths, some stepping by two positions, move the
    // last hits across the slices and across every entry of each top FIFO
    for (int k = 0; k < 24; k++)
      band_neighbours(100 + 5 * k, (k % 3 == 1) ? 100 : 0);

    // Steady steps of two and three positions with 7 to 16 pairs an outer
    // record keep the match word FIFOs of the top emptied every cycle, and
    // so do steps of one to four positions, no more than the pairs, with 2 to
    // 200 pairs
    cycle_limit = cycle + 120000;
    band_steps(750, 7, 2);
    band_steps(750, 8, 2);
    band_steps(750, 8, 3);
    band_steps(400, 16, 2);
    band_steps(400, 16, 3);
    foreach (step_widths[w])
      for (int step = 1; step <= 4 && step <= step_widths[w]; step++)
        band_steps(step_widths[w] > 40 ? 12 : 60, step_widths[w], step);
    check_counters();
  endtask

  // ===========================================================================
  // Test: out-of-order keys
  // ===========================================================================

  task automatic dr7_case(input bit mode, input bit outer_bad, input bit inner_bad);
    add_record(1'b1, 10, random64(), 1'b0);
    add_record(1'b1, 20, random64(), 1'b0);
    add_record(1'b1, outer_bad ? 15 : 30, random64(), 1'b1);
    add_record(1'b0, 5, random64(), 1'b0);
    add_record(1'b0, 12, random64(), 1'b0);
    add_record(1'b0, 18, random64(), 1'b0);
    add_record(1'b0, 25, random64(), 1'b0);
    add_record(1'b0, inner_bad ? 11 : 28, random64(), 1'b1);
    run_join(mode, cfg_before, cfg_after);
    if (last_outer_drops != int'(outer_bad) || last_inner_drops != int'(inner_bad))
      fail("bench error: a last record out of order was modeled with the wrong drop count");

    // the next join starts below the last keys and loses nothing
    add_record(1'b1, 1, random64(), 1'b0);
    add_record(1'b1, 2, random64(), 1'b0);
    add_record(1'b1, 3, random64(), 1'b1);
    add_record(1'b0, 0, random64(), 1'b0);
    add_record(1'b0, 2, random64(), 1'b0);
    add_record(1'b0, 3, random64(), 1'b1);
    run_join(mode, cfg_before, cfg_after);
    check_counters();
  endtask

  task automatic test_order();
    cycle_limit = 80000;

    // drops on one stream, then the other, then both
    configure(BAND, 1'b1, 3, 5);
    set_gaps(20, 20);
    set_ready(80);
    make_stream(1'b1, 80, 100, 4, 12);
    make_stream(1'b0, 120, 95, 3, 0);
    join_now();
    check_counters();
    make_stream(1'b1, 80, 100, 4, 0);
    make_stream(1'b0, 120, 95, 3, 12);
    join_now();
    make_stream(1'b1, 80, 100, 4, 10);
    make_stream(1'b0, 120, 95, 3, 10);
    join_now();
    check_counters();

    // last record out of order
    for (int m = 0; m < 2; m++) begin
      /*verilator unroll_disable*/
      configure(m == 0 ? BAND : ASOF, 1'b1, m == 0 ? 3 : 10, m == 0 ? 4 : 0);
      dr7_case(cfg_mode, 1'b1, 1'b0);
      dr7_case(cfg_mode, 1'b0, 1'b1);
      dr7_case(cfg_mode, 1'b1, 1'b1);
    end

    // as-of with disorder on both streams
    make_stream(1'b1, 100, 1000, 5, 10);
    make_stream(1'b0, 150, 990, 4, 10);
    join_now();
    check_counters();

    // core reset clears every counter and flag
    core_reset(8);
    check_counters();
    make_stream(1'b1, 20, 50, 3, 0);
    make_stream(1'b0, 30, 45, 3, 0);
    join_now();
    check_counters();
  endtask

  // ===========================================================================
  // Test: full window and long passes
  // ===========================================================================

  task automatic test_window();
    longint      span;
    longint      slots_before;
    longint      slots_after;
    logic [63:0] passes_before[$];

    cycle_limit = 120000;
    set_gaps(0, 0);
    set_ready(100);

    // Band reaching 5001 records ahead, then a jump past the whole window
    // with 4096 new records. Nothing is evicted before the window is full, so
    // each outer record needs exactly one count-only pass: the first frees
    // nothing and the second frees the whole window.
    configure(BAND, 1'b1, 0, 5000);
    for (int k = 0; k < 4; k++)
      batch_read(2 + k, REG_PASSES);
    batch_run();
    passes_before = batch_result;
    add_record(1'b1, 0, random64(), 1'b0);
    add_record(1'b1, 9000, random64(), 1'b1);
    for (int i = 0; i < 13096; i++)
      add_record(1'b0, 64'(i), random64(), i == 13095);
    join_now();
    if (last_overflows == 0)
      fail("bench error: the full band window was modeled without an overflow");
    settle_counters();
    for (int k = 0; k < 4; k++)
      batch_read(2 + k, REG_PASSES);
    batch_run();
    foreach (batch_result[k])
      if (batch_result[k] - passes_before[k] != 4)
        fail($sformatf("slice %0d counted %0d passes for two outer records that each fill the band window, expected 4",
                       k, batch_result[k] - passes_before[k]));
    check_counters();

    // plain as-of over more records than the window holds
    configure(ASOF, 1'b1, KEY_MAX, 0);
    for (int i = 0; i < 8; i++)
      add_record(1'b1, 64'(4992 + i), random64(), i == 7);
    for (int i = 0; i < 5000; i++)
      add_record(1'b0, 64'(i), random64(), i == 4999);
    join_now();

    // Plain as-of with one new inner record per outer record, at full rate.
    // Its 66000 outer records also carry the sequence numbers past 65535.
    for (int i = 0; i < 66000; i++)
      add_record(1'b1, 64'(2 * i + 1), random64(), i == 65999);
    for (int i = 0; i < 66000; i++)
      add_record(1'b0, 64'(2 * i), random64(), i == 65999);
    first_accept_edge = -1;
    join_now();
    span = last_accept_edge - first_accept_edge + 1;
    $display("plain as-of: 66000 outer records entered in %0d cycles", span);
    if (span > 66100)
      fail($sformatf("plain as-of with one inner record per outer record took %0d cycles for 66000 records", span));

    // A band of one key sliding by one key a pass keeps at most the matching
    // entry and one not yet evicted live, because the recent key store evicts
    // one entry a cycle. With the insertion that is three bank slots a pass.
    configure(BAND, 1'b1, 0, 0);
    read_slots(slots_before);
    for (int i = 0; i < 1000; i++)
      add_record(1'b1, 64'(i), random64(), i == 999);
    for (int i = 0; i < 1000; i++)
      add_record(1'b0, 64'(i), random64(), i == 999);
    join_now();
    settle_counters();
    read_slots(slots_after);
    $display("band sliding by one key: %0d slots over 1000 passes", slots_after - slots_before);
    if (slots_after - slots_before > 3000)
      fail($sformatf("a band sliding by one key a pass used %0d bank slots in 1000 passes, more than 3 a pass",
                     slots_after - slots_before));

    // outer key jump with more than 32 live records
    configure(BAND, 1'b1, 40, 0);
    for (int i = 0; i <= 1000; i++)
      add_record(1'b0, 64'(i), random64(), 1'b0);
    for (int key = 1001; key < 100000; key += 97)
      add_record(1'b0, 64'(key), random64(), 1'b0);
    for (int i = 0; i <= 60; i++)
      add_record(1'b0, 64'(100000 + i), random64(), i == 60);
    add_record(1'b1, 960, random64(), 1'b0);
    add_record(1'b1, 980, random64(), 1'b0);
    add_record(1'b1, 1000, random64(), 1'b0);
    add_record(1'b1, 100000, random64(), 1'b0);
    add_record(1'b1, 100020, random64(), 1'b0);
    add_record(1'b1, 100040, random64(), 1'b1);
    join_now();

    // full band window under back-pressure
    configure(BAND, 1'b1, 0, 4500);
    set_ready(70);
    set_gaps(0, 10);
    add_record(1'b1, 10, random64(), 1'b0);
    add_record(1'b1, 4700, random64(), 1'b1);
    for (int i = 0; i < 4800; i++)
      add_record(1'b0, 64'(i), random64(), i == 4799);
    join_now();
    check_counters();
  endtask

  // ===========================================================================
  // Test: window positions, equal keys and busy banks
  // ===========================================================================

  // Runs of m equal keys behind 17 - m filler records, so that consecutive
  // runs start one bank later each time.
  task automatic equal_runs(input bit mode);
    logic [63:0] key;
    int          m;
    bit          last;

    key = 100;
    for (int group = 0; group < 128; group++) begin
      m = 2 + group / 16;
      last = (group == 127);
      for (int f = 0; f < 17 - m; f++)
        add_record(1'b0, key, random64(), 1'b0);
      add_record(1'b1, key, random64(), 1'b0);
      key += 10;
      for (int r = 0; r < m; r++)
        add_record(1'b0, key, random64(), last && r == m - 1);
      add_record(1'b1, key, random64(), last);
      key += 10;
    end
    run_join(mode, 0, 0);
  endtask

  task automatic test_positions();
    int capacity;

    cycle_limit = 80000;
    set_gaps(0, 0);
    set_ready(100);

    // equal keys in window order
    configure(BAND, 1'b1, 0, 0);
    equal_runs(BAND);
    configure(ASOF, 1'b1, 0, 0);
    equal_runs(ASOF);

    // lower bound rising by one a pass over 40 live records
    configure(BAND, 1'b1, 39, 0);
    for (int i = 0; i < 120; i++)
      add_record(1'b0, 64'(i), random64(), i == 119);
    for (int i = 39; i < 120; i++)
      add_record(1'b1, 64'(i), random64(), i == 119);
    join_now();

    // A pass over 397 stale entries runs while 20 insertions for the next
    // outer record wait. Each join adds 417 positions, one more than a
    // multiple of 16, so the 16 joins start that pass at every bank index.
    configure(BAND, 1'b1, 0, 400);
    for (int alignment = 0; alignment < 16; alignment++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 397; i++)
        add_record(1'b0, 64'(i), random64(), 1'b0);
      for (int i = 0; i < 20; i++)
        add_record(1'b0, 64'(1000 + i), random64(), i == 19);
      add_record(1'b1, 0, random64(), 1'b0);
      add_record(1'b1, 500, random64(), 1'b0);
      add_record(1'b1, 1000, random64(), 1'b1);
      join_now();
    end
    check_counters();

    // A count-only pass takes no credit, so it reads every bank in every
    // cycle. The dead count of the pass before it returns meanwhile and frees
    // room, and each insertion behind it waits in its bank's write register.
    // The insertion after B of them finds its bank's register still full and
    // is held until the count-only pass ends. A core reset and a join of B / 2
    // records start the pass at bank index B / 2, so that half of the banks
    // are read one row above the step's base row.
    capacity = 1024 * lanes;
    configure(BAND, 1'b1, 0, capacity - 1);
    core_reset(8);
    add_record(1'b1, 0, random64(), 1'b1);
    for (int i = 0; i < 2 * lanes; i++)
      add_record(1'b0, 64'(i), random64(), i == 2 * lanes - 1);
    join_now();
    for (int i = 0; i < capacity; i++)
      add_record(1'b0, 64'(i), random64(), 1'b0);
    for (int i = 0; i < 96; i++)
      add_record(1'b0, 64'(3 * capacity + i), random64(), 1'b0);
    add_record(1'b0, 64'(4 * capacity), random64(), 1'b1);
    add_record(1'b1, 0, random64(), 1'b0);
    add_record(1'b1, 64'(capacity - 96), random64(), 1'b0);
    add_record(1'b1, 64'(2 * capacity + 96), random64(), 1'b1);
    join_now();
    if (last_overflows != 0)
      fail("bench error: the held insertions were modeled with an overflow");
    check_counters();

    // Short windows of keys whose high bits alternate, or are all set, so
    // that every key bit is 1 in some join and 0 in another. Every inner
    // record is in turn the oldest one in range of an outer record, with
    // the window's lower bound just below it.
    wide_keys(64'hAAAA_AAAA_AAAA_0000);
    wide_keys(64'h5555_5555_5555_0000);
    wide_keys(KEY_MAX - 64'd6000);
    check_counters();
  endtask

  task automatic wide_keys(input logic [63:0] base);
    for (int m = 0; m < 2; m++) begin
      /*verilator unroll_disable*/
      configure(m == 0 ? ASOF : BAND, 1'b1, 25, m == 0 ? 0 : 5);
      for (int i = 0; i < 150; i++)
        add_record(1'b1, base + 64'(10 * i + 7), random64(), i == 149);
      for (int i = 0; i < 300; i++)
        add_record(1'b0, base + 64'(10 * i), random64(), i == 299);
      join_now();
    end
  endtask

  // ===========================================================================
  // Test: directed cases
  // ===========================================================================

  logic [271:0] case_words [0:131071];

  // Runs one join of a directed case. Its beats come from the file, and the
  // bench's own model of the same join must agree with them.
  task automatic case_join(input bit mode, input logic [63:0] lookback, input logic [63:0] lookahead,
                           input int case_number, ref logic [257:0] file_beats[$]);
    int first;

    if (mode != cfg_mode || lookback != cfg_before || lookahead != cfg_after || !cfg_enable)
      configure(mode, 1'b1, lookback, lookahead);
    first = expected.size();
    clear_join_figures();
    submit_join(mode, lookback, lookahead);
    if (expected.size() - first != file_beats.size())
      fail($sformatf("case %0d: the bench model gives %0d beats, directed.mem %0d",
                     case_number, expected.size() - first, file_beats.size()));
    for (int i = 0; i < file_beats.size() && first + i < expected.size(); i++)
      if ({expected[first + i].last, expected[first + i].hit, expected[first + i].data} !== file_beats[i]) begin
        fail($sformatf("case %0d: the bench model and directed.mem differ at beat %0d", case_number, i));
        break;
      end
    while (expected.size() > first)
      void'(expected.pop_back());
    foreach (file_beats[i]) begin
      beat_t beat;
      beat.serial = 32'(case_number);
      beat.first = 1'b0;
      beat.last = file_beats[i][257];
      beat.hit = file_beats[i][256];
      beat.data = file_beats[i][255:0];
      expected.push_back(beat);
    end
    file_beats.delete();
    wait_idle(20000 + 8 * longint'(last_beats) + 8 * longint'(outer_queue.size() + inner_queue.size()));
  endtask

  task automatic test_cases();
    int           fd;
    int           index;
    int           case_number;
    int           cases_run;
    bit           join_open;
    bit           mode;
    logic [63:0]  lookback;
    logic [63:0]  lookahead;
    logic [7:0]   tag;
    logic [7:0]   flags;
    logic [255:0] data;
    logic [257:0] file_beats[$];
    logic [63:0]  wants[$];

    cycle_limit = 400000;
    fd = $fopen("tests/cases/directed.mem", "r");
    if (fd == 0) begin
      fail("tests/cases/directed.mem cannot be opened, so no directed case ran");
      return;
    end
    $fclose(fd);
    foreach (case_words[i])
      case_words[i] = {8'h EE, 264'd0};
    $readmemh("tests/cases/directed.mem", case_words);

    index = 0;
    cases_run = 0;
    case_number = -1;
    join_open = 1'b0;
    forever begin
      if (index > 131071) begin
        fail("directed.mem has no end word");
        return;
      end
      tag = case_words[index][271:264];
      flags = case_words[index][263:256];
      data = case_words[index][255:0];

      // a join ends at its first word after the beats
      if (join_open && tag != 8'h04) begin
        case_join(mode, lookback, lookahead, case_number, file_beats);
        join_open = 1'b0;
      end

      case (tag)
        8'h00: begin
          case_number = int'(data[15:0]);
          set_gaps(0, 0);
          set_ready(100);
          core_reset(8);
          cases_run++;
        end
        8'h01: begin
          mode = flags[0];
          lookback = data[127:64];
          lookahead = data[63:0];
        end
        8'h02:   add_record(1'b1, data[127:64], data[63:0], flags[0]);
        8'h03:   add_record(1'b0, data[127:64], data[63:0], flags[0]);
        8'h04: begin
          file_beats.push_back({flags[0], flags[1], data});
          join_open = 1'b1;
        end
        8'h05: begin
          settle_counters();
          batch_read(NODE_INGEST, REG_OUTER_DROPS);
          batch_read(NODE_INGEST, REG_INNER_DROPS);
          batch_read(NODE_INGEST, REG_OVERFLOWS);
          batch_read(NODE_INGEST, REG_STATUS);
          batch_run();
          wants = '{64'(data[127:96]), 64'(data[95:64]), 64'(data[63:32]), 64'(data[31:0])};
          foreach (wants[i])
            if (batch_result[i] !== wants[i])
              fail($sformatf("case %0d: %s reads %0d, expected %0d", case_number,
                             i == 0 ? "OUTER_DROPS" : i == 1 ? "INNER_DROPS" : i == 2 ? "OVERFLOWS" : "STATUS",
                             batch_result[i], wants[i]));
          check_counters();
        end
        8'hFF: begin
          $display("ran %0d directed cases", cases_run);
          if (cases_run == 0)
            fail("directed.mem holds no case");
          return;
        end
        default: begin
          fail($sformatf("directed.mem word %0d has unknown tag %h", index, tag));
          return;
        end
      endcase
      index++;
    end
  endtask

  // ===========================================================================
  // Test: each reset alone
  // ===========================================================================

  // Node 7 is absent, so a byte stream whose every byte reads as a node 7
  // head passes the ring unchanged whatever its framing.
  function automatic logic [7:0] probe_byte(input int index);
    return {1'(index >> 4), 3'b111, 4'(index)};
  endfunction

  // Streams probe bytes through a ring reset and finds the first byte after
  // the release that the ring passes on.
  task automatic ring_probe_reset(input int length);
    longint release_cycle;
    longint last_sent;
    longint start;
    int     first_after;
    int     last_before;
    int     count;

    wait (!ring_busy);
    ring_busy = 1'b1;
    count = 40;
    start = ring_cycle + 2;
    ring_tx_log.delete();
    for (int i = 0; i < count; i++) begin
      ring_byte_t entry;
      entry.when = 64'(start);
      entry.valid = 1'b1;
      entry.data = probe_byte(i);
      ring_tx.push_back(entry);
    end
    wait_ring_log(10);
    ring_reset(length);
    release_cycle = ring_reset_release;
    wait_ring_log(count);
    last_sent = ring_tx_log[count - 1];
    wait (ring_cycle >= last_sent + RING_LATENCY + 1);

    first_after = -1;
    last_before = -1;
    for (int i = 0; i < count; i++) begin
      longint sent;
      longint out;
      sent = ring_tx_log[i];
      out = sent + RING_LATENCY;
      if (ring_seen_valid[out % RING_HISTORY]) begin
        if (ring_seen_data[out % RING_HISTORY] !== probe_byte(i))
          fail($sformatf("probe byte %0d returned as %h", i, ring_seen_data[out % RING_HISTORY]));
        if (sent < release_cycle)
          last_before = i;
        else if (first_after < 0)
          first_after = i;
      end
      else if (first_after >= 0)
        fail($sformatf("probe byte %0d lost after the ring left reset", i));
    end
    if (first_after < 0) begin
      fail("no ring byte passed after the ring reset");
      ring_busy = 1'b0;
      return;
    end
    ring_reset_delay = int'(ring_tx_log[first_after] - release_cycle);
    $display("ring reset: first byte passed %0d ring cycles after ring_rst_n rose", ring_reset_delay);
    if (ring_reset_delay != RESET_STAGES)
      fail($sformatf("the first ring byte taken after the ring reset was sent %0d cycles after ring_rst_n rose, expected %0d",
                     ring_reset_delay, RESET_STAGES));
    for (longint c = release_cycle - length + 13; c < ring_tx_log[first_after] + RING_LATENCY; c++)
      if (history_ring_valid[c % RING_HISTORY])
        fail($sformatf("ring_out_valid high in ring cycle %0d, during the ring reset", c));
    ring_busy = 1'b0;
  endtask

  // A read in the first ring cycle that passes bytes after the reset.
  task automatic ring_reset_then_read(input int length);
    logic [63:0] value;
    logic [7:0]  tail;

    wait (!ring_busy);
    ring_busy = 1'b1;
    ring_request.delete();
    tail = {7'(random64()), 1'b0};
    push_frame(1'b0, NODE_INGEST, REG_CONTROL, random64(), tail);
    ring_reset(length, 1'b1);
    wait_ring_log(10);
    ring_stamps = ring_tx_log;
    if (ring_stamps[0] != ring_reset_release + ring_reset_delay)
      fail("bench error: first frame after the ring reset left late");
    ring_collect();
    value = check_frame(0, 1'b0, NODE_INGEST, REG_CONTROL, '0, tail);
    if (value !== 64'd3)
      fail($sformatf("CONTROL reads %h in the first ring cycle after reset, expected 3", value));
  endtask

  task automatic check_reset_config();
    logic [63:0] wants[$];

    batch_read(NODE_INGEST, REG_CONTROL);
    wants.push_back(3);
    batch_read(NODE_INGEST, REG_BEFORE);
    wants.push_back(KEY_MAX);
    batch_read(NODE_INGEST, REG_AFTER);
    wants.push_back(0);
    for (int node = 0; node < 6; node++) begin
      /*verilator unroll_disable*/
      batch_read(node, REG_ID);
      wants.push_back(64'((lanes << 8) | node));
    end
    batch_run();
    foreach (wants[i])
      if (batch_result[i] !== wants[i])
        fail($sformatf("register read %0d after ring reset returns %h, expected %h (CONTROL, BEFORE, AFTER, then ID of nodes 0 to 5)",
                       i, batch_result[i], wants[i]));
  endtask

  // Reset from a quiet unit that holds a beat, so that outer_ready,
  // inner_ready and pair_valid are 1 only until the reset reaches them. All
  // partitions enter reset in the same cycle, so all three must fall together.
  task automatic aligned_reset();
    longint drop[3];

    set_gaps(0, 0);
    pair_hold = 1'b1;
    for (int i = 0; i < 40; i++)
      add_record(1'b1, 64'(2 * i + 1), random64(), i == 39);
    for (int i = 0; i < 40; i++)
      add_record(1'b0, 64'(2 * i), random64(), i == 39);
    clear_join_figures();
    submit_join(ASOF, KEY_MAX, 0);
    wait_outer_below(25);
    set_gaps(100, 100);
    repeat (40) @(negedge clk);

    make_stream(1'b1, 20, 50, 3, 0);
    make_stream(1'b0, 30, 40, 2, 0);
    stage_join(ASOF, KEY_MAX, 0);
    set_gaps(0, 0);
    core_reset(8);
    pair_hold = 1'b0;
    wait (!window_pending);

    for (int port = 0; port < 3; port++) begin
      if (!history_bit(port, window_fall - 1))
        fail($sformatf("bench setup: port %0d (outer_ready, inner_ready, pair_valid) was 0 before the aligned reset",
                       port));
      drop[port] = -1;
      for (longint e = window_fall; e <= window_fall + 12; e++)
        if (!history_bit(port, e)) begin
          drop[port] = e - window_fall;
          break;
        end
    end
    $display("aligned core reset: outer_ready, inner_ready and pair_valid fell %0d, %0d and %0d cycles after rst_n",
             drop[0], drop[1], drop[2]);
    if (drop[0] != drop[1] || drop[1] != drop[2])
      fail($sformatf("outer_ready, inner_ready and pair_valid fell %0d, %0d and %0d cycles into one core reset",
                     drop[0], drop[1], drop[2]));
    wait_idle(5000);
  endtask

  task automatic test_resets();
    int offsets[$];

    cycle_limit = 150000;

    // core reset alone in mid-traffic, the next join offered through the reset
    offsets = '{0, 1, 2, 3, 4, 5, 6, 7, 30, 77};
    foreach (offsets[i]) begin
      set_gaps(int'(below(30)), int'(below(30)));
      set_ready(int'(between(50, 100)));
      make_stream(1'b1, 60, 1000, 3, 0);
      make_stream(1'b0, 90, 995, 2, 0);
      clear_join_figures();
      submit_join(ASOF, KEY_MAX, 0);
      wait_outer_below(60);
      repeat (offsets[i]) @(negedge clk);
      make_stream(1'b1, 30, 20, 4, 0);
      make_stream(1'b0, 40, 10, 3, 0);
      stage_join(ASOF, KEY_MAX, 0);
      core_reset(8 + (i % 3 == 2 ? int'(below(20)) : 0));
      wait_idle(10000);
      if (i % 3 == 0)
        check_counters();
    end

    aligned_reset();
    aligned_reset();

    // A ring write stays in force across a core reset, so the join offered
    // through the reset must run with the band configuration.
    configure(BAND, 1'b1, 6, 9);
    for (int i = 0; i < 3; i++) begin
      /*verilator unroll_disable*/
      set_gaps(int'(below(30)), int'(below(30)));
      make_stream(1'b1, 60, 300, 3, 0);
      make_stream(1'b0, 90, 290, 2, 0);
      clear_join_figures();
      submit_join(BAND, 6, 9);
      repeat (between(10, 150)) @(negedge clk);
      make_stream(1'b1, 40, 300, 3, 0);
      make_stream(1'b0, 60, 290, 2, 0);
      stage_join(BAND, 6, 9);
      core_reset(8);
      wait_idle(4000);
      expect_register(NODE_INGEST, REG_BEFORE, 6, "BEFORE after core reset");
    end
    check_counters();

    // ring reset alone: the probe finds when the ring takes bytes again
    ring_probe_reset(8);
    check_reset_config();
    wait_config();

    // ring reset in a write frame, during a band join
    configure(BAND, 1'b1, 5, 5);
    set_gaps(30, 30);
    set_ready(70);
    make_stream(1'b1, 150, 200, 3, 0);
    make_stream(1'b0, 200, 195, 2, 0);
    clear_join_figures();
    submit_join(BAND, 5, 5);
    repeat (60) @(negedge clk);
    wait (!ring_busy);
    ring_busy = 1'b1;
    ring_request.delete();
    push_frame(1'b1, NODE_INGEST, REG_BEFORE, 64'd12345, 8'h00);
    ring_tx_log.delete();
    foreach (ring_request[i])
      ring_tx.push_back(ring_request[i]);
    wait_ring_log(5);
    ring_busy = 1'b0;
    ring_reset(8);
    wait_ring_drained();
    check_reset_config();
    wait_idle(30000);
    check_counters();

    // ring reset during a join, then a read in its first cycle
    configure(BAND, 1'b1, 4, 7);
    for (int i = 0; i < 3; i++) begin
      /*verilator unroll_disable*/
      make_stream(1'b1, 120, 500, 3, 0);
      make_stream(1'b0, 160, 495, 2, 0);
      clear_join_figures();
      submit_join(BAND, 4, 7);
      repeat (between(20, 120)) @(negedge clk);
      ring_reset_then_read(8 + (i == 2 ? 5 : 0));
      wait_idle(30000);

      // the next join takes the reset configuration
      wait_config();
      make_stream(1'b1, 50, 700, 3, 0);
      make_stream(1'b0, 70, 690, 2, 0);
      join_now();
      configure(BAND, 1'b1, 4, 7);
    end
    check_counters();
  endtask

  // ===========================================================================
  // Test: resets together and across the configuration crossing
  // ===========================================================================

  task automatic random_traffic();
    configure(chance(50), 1'b1, random_offset(), below(20));
    set_gaps(int'(below(50)), int'(below(50)));
    set_ready(int'(between(30, 100)));
    make_stream(1'b1, 80, 400, 4, 5);
    make_stream(1'b0, 120, 390, 3, 5);
    clear_join_figures();
    submit_join(cfg_mode, cfg_before, cfg_after);
    repeat (between(0, 200)) @(negedge clk);
  endtask

  task automatic both_resets();
    bit frame;

    frame = chance(60);
    if (frame) begin
      wait (!ring_busy);
      ring_busy = 1'b1;
      ring_request.delete();
      push_frame(chance(50), int'(below(8)), int'(below(16)), random64(), 8'h00);
      ring_tx_log.delete();
      foreach (ring_request[i])
        ring_tx.push_back(ring_request[i]);
      wait_ring_log(int'(below(10)));
    end
    fork
      core_reset(8);
      begin
        #(real'(below(1000)) / 1000.0);
        ring_reset(8);
      end
    join
    if (frame) begin
      wait_ring_drained();
      wait_ring(RING_LATENCY + 2);
      ring_busy = 1'b0;
    end
  endtask

  // Writes a configuration in three frames and returns when the ingest node
  // takes the last byte of the CONTROL frame.
  task automatic write_config_raw(input bit mode, input logic [63:0] lookback, input logic [63:0] lookahead);
    longint taken;

    ring_request.delete();
    push_frame(1'b1, NODE_INGEST, REG_BEFORE, lookback, 8'h00);
    push_frame(1'b1, NODE_INGEST, REG_AFTER, lookahead, 8'h00);
    push_frame(1'b1, NODE_INGEST, REG_CONTROL, {62'd0, 1'b1, mode}, 8'h00);
    ring_send(0);
    taken = ring_stamps[ring_stamps.size() - 1] + 2;
    wait (ring_cycle >= taken);
  endtask

  task automatic small_join(input bit mode, input logic [63:0] lookback, input logic [63:0] lookahead);
    make_stream(1'b1, 12, 200, 3, 0);
    make_stream(1'b0, 18, 195, 2, 0);
    run_join(mode, lookback, lookahead);
  endtask

  // ===========================================================================
  // Handshake timing of the ring crossings
  // ===========================================================================

  // Edge times of ring_clk by ring cycle, and the edges that took records
  // out of order
  real         ring_rise_ns [RING_HISTORY] = '{default: 0.0};
  longint      ring_rises = 0;
  bit          drop_watch = 1'b0;
  real         outer_drop_ns[$];
  real         inner_drop_ns[$];
  bit          outer_open = 1'b0;
  bit          inner_open = 1'b0;
  logic [63:0] outer_top_key = '0;
  logic [63:0] inner_top_key = '0;

  always @(posedge ring_clk) begin : ring_edge_times
    ring_rises++;
    ring_rise_ns[ring_rises % RING_HISTORY] = $realtime;
  end

  always @(posedge clk) begin : drop_monitor
    if (drop_watch && outer_valid && outer_ready) begin
      if (outer_open && outer_key < outer_top_key)
        outer_drop_ns.push_back($realtime);
      else
        outer_top_key = outer_key;
      outer_open = !outer_last;
    end
    if (drop_watch && inner_valid && inner_ready) begin
      if (inner_open && inner_key < inner_top_key)
        inner_drop_ns.push_back($realtime);
      else
        inner_top_key = inner_key;
      inner_open = !inner_last;
    end
  end

  function automatic longint drops_by(input bit outer, input real limit_ns);
    longint count;

    count = 0;
    if (outer) begin
      foreach (outer_drop_ns[i])
        if (outer_drop_ns[i] <= limit_ns)
          count++;
    end
    else begin
      foreach (inner_drop_ns[i])
        if (inner_drop_ns[i] <= limit_ns)
          count++;
    end
    return count;
  endfunction

  // The status copy that a read returns was held from its request, at least
  // two ring cycles before its capture, and the ingest takes it at the third
  // ring edge after byte 0 is offered on ring_in. A read therefore counts no
  // record taken after the last ring edge before byte 0 was offered, and it
  // counts every record taken 64 ring cycles before that edge.
  task automatic status_copy_age();
    logic [63:0] base[2];

    settle_counters();
    batch_read(NODE_INGEST, REG_OUTER_DROPS);
    batch_read(NODE_INGEST, REG_INNER_DROPS);
    batch_run();
    base[0] = batch_result[0];
    base[1] = batch_result[1];

    outer_drop_ns.delete();
    inner_drop_ns.delete();
    outer_open = 1'b0;
    inner_open = 1'b0;
    drop_watch = 1'b1;

    // one kept record on each stream, then a drop in nearly every cycle
    set_gaps(0, 0);
    set_ready(100);
    add_record(1'b1, 1000, random64(), 1'b0);
    add_record(1'b0, 1000, random64(), 1'b0);
    for (int i = 0; i < 3000; i++) begin
      add_record(1'b1, 64'(999 - below(8)), random64(), i == 2999);
      add_record(1'b0, 64'(999 - below(8)), random64(), i == 2999);
    end
    clear_join_figures();
    submit_join(cfg_mode, cfg_before, cfg_after);

    for (int i = 0; i < 70; i++)
      batch_read(NODE_INGEST, i % 2 == 0 ? REG_OUTER_DROPS : REG_INNER_DROPS);
    batch_run();
    wait_idle(20000);
    drop_watch = 1'b0;
    if (outer_drop_ns.size() != 3000 || inner_drop_ns.size() != 3000)
      fail($sformatf("bench error: %0d outer and %0d inner drops seen, expected 3000 each",
                     outer_drop_ns.size(), inner_drop_ns.size()));

    foreach (batch_result[i]) begin
      longint sent;
      longint low;
      longint high;
      sent = ring_stamps[10 * i];
      low = longint'(base[i % 2]) + drops_by(i % 2 == 0, ring_rise_ns[(sent - 64) % RING_HISTORY]);
      high = longint'(base[i % 2]) + drops_by(i % 2 == 0, ring_rise_ns[sent % RING_HISTORY]);
      if (longint'(batch_result[i]) < low || longint'(batch_result[i]) > high)
        fail($sformatf("%s read %0d with byte 0 in ring cycle %0d returns %0d, expected %0d to %0d from the records taken",
                       i % 2 == 0 ? "OUTER_DROPS" : "INNER_DROPS", i, sent, batch_result[i], low, high));
    end
  endtask

  // A core reset drops the status request, and the core side waits 31 cycles
  // from the fifth edge after rst_n rises before it raises the next one. Every
  // read whose value is taken before two ring cycles after that returns the
  // copy from before the reset. Reads from 64 ring cycles after the reset
  // return the cleared counters.
  task automatic status_copy_reset(input int delay);
    logic [63:0] kept;
    real         rise_ns;
    real         request_ns;

    settle_counters();
    ring_read(NODE_INGEST, REG_OUTER_DROPS, kept);
    if (kept == 0)
      fail("bench error: no outer record dropped before the reset");
    for (int i = 0; i < 14; i++)
      batch_read(NODE_INGEST, REG_OUTER_DROPS);
    fork
      batch_run();
      begin
        wait_ring(delay);
        repeat (below(5)) @(negedge clk);
        core_reset(8);
        @(posedge clk);
        rise_ns = $realtime;
      end
    join
    request_ns = rise_ns + (RESET_STAGES + 31) * period_ns;

    foreach (batch_result[i]) begin
      longint sent;
      sent = ring_stamps[10 * i];
      if (ring_rise_ns[(sent + 2) % RING_HISTORY] < request_ns + 2.0 * RING_NS && batch_result[i] !== kept)
        fail($sformatf("OUTER_DROPS read %0d returns %0d %0.1f ns after the core reset, before the first request of the status handshake could be captured (%0d before the reset)",
                       i, batch_result[i], ring_rise_ns[(sent + 2) % RING_HISTORY] - rise_ns, kept));
      if (ring_rise_ns[sent % RING_HISTORY] >= rise_ns + 64.0 * RING_NS && batch_result[i] !== 0)
        fail($sformatf("OUTER_DROPS read %0d returns %0d 64 ring cycles after the core reset, expected 0",
                       i, batch_result[i]));
    end
  endtask

  // The configuration handshake repeats without pause. With the core clock
  // more than three times as fast as ring_clk, a loop takes six ring cycles:
  // two for each synchronizer of the acknowledge and one each to lower and to
  // raise the request, while the core side answers within one ring cycle. A
  // write is therefore in the core copy seven ring cycles after byte 9 leaves
  // the ingest's node, well inside the 64 cycles of the datasheet, and a join
  // offered then runs with it.
  task automatic config_loop();
    logic [63:0] lookahead;
    longint      taken;

    if (3.0 * period_ns >= RING_NS) begin
      fail("bench error: the loop of the configuration handshake needs a core clock over three times as fast as ring_clk");
      return;
    end
    configure(BAND, 1'b1, 0, 0);
    set_gaps(0, 0);
    set_ready(100);
    for (int i = 0; i < 40; i++) begin
      /*verilator unroll_disable*/
      lookahead = (i % 2 == 0) ? 3 : 0;
      ring_request.delete();
      push_frame(1'b1, NODE_INGEST, REG_AFTER, lookahead, 8'h00);
      ring_send(0);
      taken = ring_stamps[9] + 3;
      wait (ring_cycle >= taken + 7);
      @(negedge clk);
      add_record(1'b1, 100, random64(), 1'b1);
      for (int k = 0; k < 4; k++)
        add_record(1'b0, 64'(100 + k), random64(), k == 3);
      cfg_after = lookahead;
      clear_join_figures();
      submit_join(BAND, 0, lookahead);
      ring_collect();
      void'(check_frame(0, 1'b1, NODE_INGEST, REG_AFTER, lookahead, 8'h00));
      wait_idle(2000);
      wait_ring(i % 11);
    end
  endtask

  task automatic test_crossing();
    bit          mode;
    logic [63:0] lookback;
    logic [63:0] lookahead;

    cycle_limit = 150000;
    set_gaps(0, 0);
    set_ready(100);

    // both resets at their minimum length from random states
    for (int i = 0; i < 4; i++) begin
      /*verilator unroll_disable*/
      random_traffic();
      both_resets();
      wait_idle(2000);
      check_reset_config();
      wait_config();
      set_gaps(0, 0);
      set_ready(100);
      small_join(ASOF, KEY_MAX, 0);
      check_counters();
    end

    // core reset in each core cycle after the write
    for (int i = 0; i < 40; i++) begin
      /*verilator unroll_disable*/
      mode = i % 2;
      lookback = between(1, 9);
      lookahead = below(6);
      write_config_raw(mode, lookback, lookahead);
      repeat (i) @(negedge clk);
      core_reset(8);
      ring_collect();
      for (int f = 0; f < 3; f++)
        void'(check_frame(f, 1'b1, NODE_INGEST, f == 2 ? REG_CONTROL : REG_BEFORE + f,
                          f == 0 ? lookback : f == 1 ? lookahead : {62'd0, 1'b1, mode}, 8'h00));
      wait_ring(CONFIG_WAIT + 1);
      @(negedge clk);
      small_join(mode, lookback, lookahead);
    end
    check_counters();

    // ring reset in each ring cycle after the write
    for (int i = 0; i < 12; i++) begin
      /*verilator unroll_disable*/
      mode = BAND;
      write_config_raw(mode, between(1, 9), below(6));
      repeat (i) @(negedge ring_clk);
      ring_reset(8);
      wait_ring_drained();
      wait_ring(RING_LATENCY + 2);
      ring_busy = 1'b0;
      wait_ring(4);
      expect_register(NODE_INGEST, REG_CONTROL, 3, "CONTROL after ring reset");
      wait_config();
      small_join(ASOF, KEY_MAX, 0);
    end
    check_counters();

    // age of the status copy, in traffic and across core resets
    status_copy_age();
    for (int i = 0; i < 12; i++) begin
      /*verilator unroll_disable*/
      make_stream(1'b1, 30, 100, 3, 30);
      make_stream(1'b0, 40, 95, 2, 0);
      join_now();
      status_copy_reset(20 + i);
    end
    check_counters();

    // configuration writes in force within one handshake loop
    config_loop();
    check_counters();
  endtask

  // ===========================================================================
  // Test: both resets asserted together
  // ===========================================================================

  real ring_low_ns = 0.0;

  // ring_rst_n falls with rst_n, in the same instant, and rises at the first
  // falling ring edge at least low_ns later. The test process goes on when
  // rst_n rises and waits for ring_rst_n itself.
  task automatic resets_together(input real low_ns);
    ring_low_ns = low_ns;
    fork
      begin
        @(negedge rst_n);
        ring_rst_n = 1'b0;
        ring_check_on = 1'b0;
        ring_recheck_pending = 1'b0;
        reset_config_state();
        #(ring_low_ns);
        @(negedge ring_clk);
        ring_release();
      end
    join_none
    core_reset(8);
  endtask

  // The join offered through the reset fits both stream buffers, so each
  // port must take its records one a cycle from the fifth rising edge after
  // rst_n rose.
  function automatic void check_intake(input int outer_count, input int inner_count);
    longint fifth;

    fifth = window_rise + RESET_STAGES;
    if (first_accept_edge != fifth || last_accept_edge - first_accept_edge + 1 != outer_count)
      fail($sformatf("%0d outer records were taken from rising edge %0d to %0d after rst_n rose, expected 5 to %0d",
                     outer_count, first_accept_edge - window_rise + 1, last_accept_edge - window_rise + 1,
                     outer_count + RESET_STAGES));
    if (first_inner_edge != fifth || last_inner_edge - first_inner_edge + 1 != inner_count)
      fail($sformatf("%0d inner records were taken from rising edge %0d to %0d after rst_n rose, expected 5 to %0d",
                     inner_count, first_inner_edge - window_rise + 1, last_inner_edge - window_rise + 1,
                     inner_count + RESET_STAGES));
  endfunction

  function automatic void clear_intake();
    first_accept_edge = -1;
    first_inner_edge = -1;
  endfunction

  task automatic intake_streams(input int outer_count, input int inner_count);
    make_stream(1'b1, outer_count, 1000, 3, 0);
    make_stream(1'b0, inner_count, 995, 5, 0);
    clear_intake();
  endtask

  // Power-up with both resets low from time 0 and each released at its
  // minimum length. The core leaves reset while the ring side still holds
  // the state that the power-up left, and a join is offered from the first
  // cycle after rst_n rises.
  task automatic power_up_together();
    intake_streams(100, 60);
    fork
      begin
        #(8.0 * RING_NS);
        @(negedge ring_clk);
        ring_release();
      end
    join_none
    repeat (7) @(negedge clk);
    clear_join_figures();
    submit_join(ASOF, KEY_MAX, 0);
    @(negedge clk);
    $asserton;
    core_in_reset = 1'b1;
    monitor_on = 1'b1;
    rst_n = 1'b1;
    window_fall = 1;
    window_rise = cycle + 1;
    window_length = 8;
    window_pending = 1'b1;
    wait (ring_rst_n);
    read_lanes();
  endtask

  // With ENABLE = 0 in force, the ring side of the configuration handshake
  // holds it when both resets fall. The ring registers return to ENABLE = 1,
  // so the join offered through the resets must not stall.
  task automatic together_disabled(input int offset);
    configure(BAND, 1'b0, between(5, 40), between(1, 9));
    @(negedge ring_clk);
    repeat (offset) @(negedge clk);
    intake_streams(100, 60);
    stage_join(ASOF, KEY_MAX, 0);
    resets_together(8.0 * RING_NS);
    wait_idle(5000);
    check_intake(100, 60);
    wait (ring_rst_n);
  endtask

  // A band configuration in force, or just written and still in the
  // handshake, is lost with the ring registers. The join reaches the bound
  // unit after the hold and before the ring reset ends, so it must run with
  // the core's reset copy.
  task automatic together_long(input int index);
    logic [63:0] lookback;
    logic [63:0] lookahead;

    lookback = between(5, 40);
    lookahead = between(1, 9);
    if (index % 2 == 0) begin
      configure(BAND, 1'b1, lookback, lookahead);
      @(negedge ring_clk);
      repeat ((9 * index) % 28) @(negedge clk);
    end
    else begin
      write_config_raw(BAND, lookback, lookahead);
      repeat (index) @(negedge ring_clk);
      repeat ((5 * index) % 9) @(negedge clk);
    end
    intake_streams(100, 60);
    stage_join(ASOF, KEY_MAX, 0);
    resets_together(1000.0 + 500.0 * index);
    wait_idle(5000);
    check_intake(100, 60);
    if (ring_rst_n)
      fail("bench setup: the join offered through both resets ended after the ring reset");
    wait (ring_rst_n);
    if (index % 2 == 1) begin
      wait_ring(RING_LATENCY + 2);
      ring_busy = 1'b0;
    end
  endtask

  // Band mode with BEFORE = 16 and AFTER = 5 in force, then a ring reset of
  // 1 us. Joins offered during it and in the 40 ring cycles after it must
  // all run as plain as-of joins.
  task automatic together_band(input int index);
    longint release_cycle;
    int     joins;

    configure(BAND, 1'b1, 16, 5);
    @(negedge ring_clk);
    repeat (7 * index) @(negedge clk);
    intake_streams(30, 50);
    stage_join(ASOF, KEY_MAX, 0);
    resets_together(1000.0);
    wait_idle(5000);
    check_intake(30, 50);
    if (ring_rst_n)
      fail("bench setup: the join offered through both resets ended after the ring reset");

    wait (ring_rst_n);
    release_cycle = ring_reset_release;
    joins = 0;
    while (ring_cycle <= release_cycle + 40) begin
      make_stream(1'b1, 8, 200, 3, 0);
      make_stream(1'b0, 12, 195, 2, 0);
      run_join(ASOF, KEY_MAX, 0);
      joins++;
    end
    if (joins < 4)
      fail($sformatf("bench setup: only %0d joins in the 40 ring cycles after the ring reset", joins));
    check_reset_config();
  endtask

  task automatic test_together();
    cycle_limit = 150000;
    set_gaps(0, 0);
    set_ready(100);

    // power-up join
    wait_idle(5000);
    check_intake(100, 60);

    // ENABLE = 0 held, resets stepped over 28 core cycles
    for (int i = 0; i < 14; i++) begin
      /*verilator unroll_disable*/
      together_disabled(2 * i);
    end
    check_counters();

    // ring reset of 1 to 2.5 us
    for (int i = 0; i < 4; i++) begin
      /*verilator unroll_disable*/
      together_long(i);
    end

    // joins after the ring reset
    for (int i = 0; i < 4; i++) begin
      /*verilator unroll_disable*/
      together_band(i);
    end
    check_counters();
  endtask

  // ===========================================================================
  // Test: ring registers
  // ===========================================================================

  // The first join is longer than the outer store, so with the output held
  // its last records wait in the stream buffer, and the first record of the
  // next join follows them directly through the bound unit.
  task automatic mode_switch(input bit first_mode);
    logic [63:0] first_lookback;
    logic [63:0] first_lookahead;
    logic [63:0] second_lookback;
    logic [63:0] second_lookahead;

    first_lookback = (first_mode == ASOF) ? 40 : 4;
    first_lookahead = (first_mode == ASOF) ? 0 : 1;
    second_lookback = (first_mode == ASOF) ? 3 : 30;
    second_lookahead = (first_mode == ASOF) ? 2 : 0;
    configure(first_mode, 1'b1, first_lookback, first_lookahead);
    set_gaps(0, 0);
    pair_hold = 1'b1;
    make_stream(1'b1, 200, 100, 2, 0);
    make_stream(1'b0, 300, 95, 2, 0);
    clear_join_figures();
    submit_join(first_mode, first_lookback, first_lookahead);
    wait_outer_below(200);
    repeat (40) @(negedge clk);
    configure(!first_mode, 1'b1, second_lookback, second_lookahead);
    make_stream(1'b1, 30, 120, 2, 0);
    make_stream(1'b0, 40, 110, 2, 0);
    clear_join_figures();
    submit_join(!first_mode, second_lookback, second_lookahead);
    repeat (200) @(negedge clk);
    if (outer_queue.size() <= 30)
      fail("bench setup: the first join of a mode switch did not back up into the stream buffer");
    pair_hold = 1'b0;
    wait_idle(20000);
  endtask

  // The first join runs at one record a cycle on both streams, the next
  // configuration is written during it, and the next join's records follow
  // its last records without a gap, so they meet the bound unit back to back.
  task automatic stream_switch(input bit first_mode);
    configure(first_mode, 1'b1, 8, 0);
    set_gaps(0, 0);
    set_ready(100);
    for (int i = 0; i < 600; i++)
      add_record(1'b1, 64'(i), random64(), i == 599);
    for (int i = 0; i < 600; i++)
      add_record(1'b0, 64'(i), random64(), i == 599);
    clear_join_figures();
    submit_join(first_mode, 8, 0);
    wait_outer_below(560);
    configure(!first_mode, 1'b1, 3, 2);
    if (outer_queue.size() < 50 || inner_queue.size() < 50)
      fail("bench setup: the first join ended before the next configuration was in force");
    for (int i = 0; i < 40; i++)
      add_record(1'b1, 64'(50 + 3 * i), random64(), i == 39);
    for (int i = 0; i < 60; i++)
      add_record(1'b0, 64'(49 + 2 * i), random64(), i == 59);
    clear_join_figures();
    submit_join(!first_mode, 3, 2);
    wait_idle(20000);
  endtask

  task automatic test_ring();
    logic [63:0] kept_values[$];
    logic [63:0] before_value;
    int          read_only_node[$];
    int          read_only_register[$];

    cycle_limit = 120000;

    // identity of every node, back to back
    for (int node = 0; node < 6; node++)
      batch_read(node, REG_ID);
    batch_run();
    foreach (batch_result[node])
      if (batch_result[node] !== 64'((lanes << 8) | node))
        fail($sformatf("ID of node %0d reads %h", node, batch_result[node]));

    // absent nodes pass frames unchanged and unacknowledged
    batch_read(6, REG_ID);
    batch_read(7, 3);
    batch_store(6, 1, random64());
    batch_store(7, 15, random64());
    batch_run();

    // reset values
    check_reset_config();

    // read-write registers
    for (int i = 0; i < 6; i++) begin
      logic [63:0] control;
      logic [63:0] lookback;
      logic [63:0] lookahead;
      /*verilator unroll_disable*/
      control = below(4);
      lookback = random64();
      lookahead = (i == 0) ? KEY_MAX : random64();
      batch_store(NODE_INGEST, REG_CONTROL, control);
      batch_store(NODE_INGEST, REG_BEFORE, lookback);
      batch_store(NODE_INGEST, REG_AFTER, lookahead);
      batch_read(NODE_INGEST, REG_CONTROL);
      batch_read(NODE_INGEST, REG_BEFORE);
      batch_read(NODE_INGEST, REG_AFTER);
      batch_run();
      if (batch_result[3] !== control || batch_result[4] !== lookback || batch_result[5] !== lookahead)
        fail($sformatf("CONTROL, BEFORE, AFTER read back %h %h %h after writing %h %h %h",
                       batch_result[3], batch_result[4], batch_result[5], control, lookback, lookahead));
    end
    configure(ASOF, 1'b1, KEY_MAX, 0);

    // a short join so that the counters are not all zero
    set_gaps(10, 10);
    set_ready(80);
    make_stream(1'b1, 30, 40, 3, 10);
    make_stream(1'b0, 40, 35, 2, 10);
    join_now();
    settle_counters();

    // read-only registers ignore writes
    for (int node = 0; node < 6; node++) begin
      /*verilator unroll_disable*/
      read_only_node.push_back(node);
      read_only_register.push_back(REG_ID);
    end
    for (int r = 1; r <= 3; r++) begin
      read_only_node.push_back(NODE_TOP);
      read_only_register.push_back(r);
    end
    for (int r = 4; r <= 7; r++) begin
      read_only_node.push_back(NODE_INGEST);
      read_only_register.push_back(r);
    end
    for (int k = 0; k < 4; k++)
      for (int r = 1; r <= 3; r++) begin
        read_only_node.push_back(2 + k);
        read_only_register.push_back(r);
      end
    foreach (read_only_node[i])
      batch_read(read_only_node[i], read_only_register[i]);
    batch_run();
    kept_values = batch_result;
    foreach (read_only_node[i])
      batch_store(read_only_node[i], read_only_register[i], random64());
    batch_run();
    wait_ring(CONFIG_WAIT + 2);
    foreach (read_only_node[i])
      batch_read(read_only_node[i], read_only_register[i]);
    batch_run();
    foreach (read_only_node[i])
      if (batch_result[i] !== kept_values[i])
        fail($sformatf("read-only register %0d of node %0d changed from %h to %h on a write",
                       read_only_register[i], read_only_node[i], kept_values[i], batch_result[i]));
    check_counters();

    // unused registers read zero, written or not
    for (int node = 0; node < 6; node++) begin
      /*verilator unroll_disable*/
      for (int r = (node == NODE_INGEST ? 8 : 4); r < 16; r++) begin
        /*verilator unroll_disable*/
        batch_store(node, r, random64());
        batch_read(node, r);
      end
    end
    batch_run();
    foreach (batch_result[i])
      if (i % 2 == 1 && batch_result[i] !== 0)
        fail($sformatf("unused register read %0d returned %h", i / 2, batch_result[i]));

    // cut frames are ignored, and the next frame counts from its own head
    ring_write(NODE_INGEST, REG_BEFORE, 64'd777);
    for (int cut = 1; cut <= 9; cut += 4) begin
      /*verilator unroll_disable*/
      ring_request.delete();
      push_byte(1'b1, frame_head(1'b1, NODE_INGEST, REG_BEFORE));
      for (int i = 1; i < cut; i++)
        push_byte(1'b1, 8'h55);
      push_byte(1'b0, 8'h00);
      push_frame(1'b1, NODE_INGEST, REG_AFTER, 64'(cut), 8'h00);
      ring_transfer();
      for (int i = 0; i < cut; i++)
        if (!ring_reply[i].valid || ring_reply[i].data !== (i == 0 ? frame_head(1'b1, NODE_INGEST, REG_BEFORE) : 8'h55))
          fail($sformatf("byte %0d of a frame cut after %0d bytes did not pass unchanged", i, cut));
      if (ring_reply[cut].valid)
        fail("ring_out_valid high for a gap in the frame");
      expect_register(NODE_INGEST, REG_BEFORE, 777, "BEFORE after a cut frame");
      expect_register(NODE_INGEST, REG_AFTER, cut, "AFTER written right after a cut frame");
    end

    // back-to-back writes and reads, with acknowledge bits already set
    ring_request.delete();
    push_frame(1'b1, NODE_INGEST, REG_AFTER, 64'd42, 8'h01);
    push_frame(1'b0, NODE_INGEST, REG_AFTER, 64'd0, 8'hFF);
    push_frame(1'b0, 7, REG_AFTER, 64'd9, 8'h01);
    ring_transfer();
    if (!ring_reply[19].data[0] || ring_reply[19].data[7:1] !== 7'h7F)
      fail("tail byte of a read frame changed");
    before_value = 0;
    for (int i = 0; i < 8; i++)
      before_value[8 * i +: 8] = ring_reply[11 + i].data;
    if (before_value !== 42)
      fail($sformatf("AFTER read right behind its write returns %0d", before_value));
    if (!ring_reply[29].data[0])
      fail("acknowledge bit sent as 1 came back 0 from an absent node");
    configure(ASOF, 1'b1, KEY_MAX, 0);

    // ENABLE low holds both readies low
    configure(ASOF, 1'b0, KEY_MAX, 0);
    set_gaps(0, 0);
    set_ready(100);
    make_stream(1'b1, 20, 60, 3, 0);
    make_stream(1'b0, 30, 50, 2, 0);
    clear_join_figures();
    submit_join(ASOF, KEY_MAX, 0);
    repeat (300) begin
      @(negedge clk);
      if (outer_ready || inner_ready) begin
        fail("a ready output is high while ENABLE is 0");
        break;
      end
    end
    configure(ASOF, 1'b1, KEY_MAX, 0);
    wait_idle(5000);

    // ENABLE low in the middle of a join pauses it
    make_stream(1'b1, 200, 60, 3, 0);
    make_stream(1'b0, 300, 50, 2, 0);
    clear_join_figures();
    submit_join(ASOF, KEY_MAX, 0);
    wait_outer_below(150);
    configure(ASOF, 1'b0, KEY_MAX, 0);
    if (outer_ready || inner_ready)
      fail("a ready output is high 64 ring cycles after ENABLE was written 0");
    configure(ASOF, 1'b1, KEY_MAX, 0);
    wait_idle(10000);

    // mode switch with the previous join still in the match buffers
    mode_switch(ASOF);
    mode_switch(BAND);
    stream_switch(ASOF);
    stream_switch(BAND);
    set_ready(100);
    check_counters();
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================

  // Each test runs in a process of its own, which keeps every process small
  // enough to compile quickly.
  localparam int TEST_NONE      = 0;
  localparam int TEST_WORKLOAD  = 1;
  localparam int TEST_RANDOM    = 2;
  localparam int TEST_STALLS    = 3;
  localparam int TEST_ORDER     = 4;
  localparam int TEST_WINDOW    = 5;
  localparam int TEST_POSITIONS = 6;
  localparam int TEST_CASES     = 7;
  localparam int TEST_RESETS    = 8;
  localparam int TEST_CROSSING  = 9;
  localparam int TEST_RING      = 10;
  localparam int TEST_TOGETHER  = 11;

  int test_code = TEST_NONE;
  bit test_done = 1'b0;

  initial begin : run
    int seed;

    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    if (test_name == "together")
      power_up_together();
    else
      power_up();

    case (test_name)
      "workload":  test_code = TEST_WORKLOAD;
      "random":    test_code = TEST_RANDOM;
      "stalls":    test_code = TEST_STALLS;
      "order":     test_code = TEST_ORDER;
      "window":    test_code = TEST_WINDOW;
      "positions": test_code = TEST_POSITIONS;
      "cases":     test_code = TEST_CASES;
      "resets":    test_code = TEST_RESETS;
      "crossing":  test_code = TEST_CROSSING;
      "ring":      test_code = TEST_RING;
      "together":  test_code = TEST_TOGETHER;
      default: begin
        fail({"unknown test ", test_name});
        finish_run();
      end
    endcase
    wait (test_done);

    repeat (20) @(negedge clk);
    if (expected.size() != 0)
      fail($sformatf("%0d beats never arrived", expected.size()));
    $display("checked %0d beats in %0d joins over %0d cycles", beats_checked, joins_modeled, cycle);
    finish_run();
  end

  initial begin : run_workload
    wait (test_code == TEST_WORKLOAD);
    test_workload();
    test_done = 1'b1;
  end

  initial begin : run_random
    wait (test_code == TEST_RANDOM);
    test_random(16, 8);
    test_done = 1'b1;
  end

  initial begin : run_stalls
    wait (test_code == TEST_STALLS);
    test_stalls();
    test_done = 1'b1;
  end

  initial begin : run_order
    wait (test_code == TEST_ORDER);
    test_order();
    test_done = 1'b1;
  end

  initial begin : run_window
    wait (test_code == TEST_WINDOW);
    test_window();
    test_done = 1'b1;
  end

  initial begin : run_positions
    wait (test_code == TEST_POSITIONS);
    test_positions();
    test_done = 1'b1;
  end

  initial begin : run_cases
    wait (test_code == TEST_CASES);
    test_cases();
    test_done = 1'b1;
  end

  initial begin : run_resets
    wait (test_code == TEST_RESETS);
    test_resets();
    test_done = 1'b1;
  end

  initial begin : run_crossing
    wait (test_code == TEST_CROSSING);
    test_crossing();
    test_done = 1'b1;
  end

  initial begin : run_ring
    wait (test_code == TEST_RING);
    test_ring();
    test_done = 1'b1;
  end

  initial begin : run_together
    wait (test_code == TEST_TOGETHER);
    test_together();
    test_done = 1'b1;
  end

endmodule
