// Bergelmir-WP top-level testbench

`timescale 1ns/1ps

module bergelmir_wp_tb;
  import packer_model_pkg::*;

  // register map
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CONTROL     = 12'h004;
  localparam logic [11:0] ADDR_PATCH_LIMIT = 12'h008;
  localparam logic [11:0] ADDR_IDLE_CLOSE  = 12'h00C;
  localparam logic [11:0] ADDR_COMMAND     = 12'h010;
  localparam logic [11:0] ADDR_STATUS      = 12'h014;
  localparam logic [11:0] ADDR_PATCHES     = 12'h020;
  localparam logic [11:0] ADDR_POINTS      = 12'h024;
  localparam logic [11:0] ADDR_LANES       = 12'h028;
  localparam logic [11:0] ADDR_WAVES       = 12'h02C;
  localparam logic [11:0] ADDR_MALFORMED   = 12'h030;
  localparam logic [11:0] ADDR_BAD_DONES   = 12'h034;
  localparam logic [31:0] ID_VALUE         = 32'h4257_0001;

  // A register write lands on the L2 side within 62 ns, which is 56 edges
  // after the L2 edge that precedes the write; one more edge covers sampling.
  localparam int LINK_CYCLES = 57;

  // Without stalls a patch reaches the allocation stage well within this many
  // edges of its west-port edge. Only the check that a flush must close the
  // open wave relies on it.
  localparam int PIPE_BOUND = 40;

  localparam int REPORT_LIMIT = 8;

  // The index list holds a patch in the word of its arrival number modulo 1024.
  // A word can be read twice with no write between only if patch n + 1024 is
  // taken before patch n is released, so every run fails at 1024 patches
  // between intake and release.
  localparam int INDEX_LIST_PATCHES = 1024;

  // A point leaves the window once this many patches have been placed after
  // it, so only the slot table can share it from then on. These loop bounds
  // are variables because Verilator unrolls loops with constant bounds, and
  // the table steps would then build very slowly.
  int window_reach = WINDOW_PATCHES;
  int table_waves = TABLE_ENTRIES / 32;
  int chunk_count = 13;
  int wave_lanes = WAVE_LANES;

  // A register write whose wait state ends this many edges or more before
  // the synchronizer releases is in the reloaded copy (31 ns and one edge).
  localparam int RELOAD_CYCLES = 29;

  // clocks and ports

  real  l2_period = 1.111;
  logic l2_clk = 1'b0;
  logic cfg_clk = 1'b0;

  // split the period on the 1 ps grid so that it adds up exactly
  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", l2_period));
    high = $floor(l2_period * 500.0) / 1000.0;
    forever begin
      #(high) l2_clk = 1'b1;
      #(l2_period - high) l2_clk = 1'b0;
    end
  end

  // cfg_clk can be held low from the test, and it restarts on its own grid
  bit     cfg_clock_run = 1;
  longint cfg_restart_cycle = -1;

  initial begin
    #0.37;
    forever begin
      #2.0;
      if (cfg_clock_run || cfg_clk) cfg_clk = ~cfg_clk;
    end
  end

  logic         vf_valid = 1'b0;
  logic         vf_ready;
  logic [127:0] vf_index = '0;
  logic [39:0]  vf_header = '0;
  logic         wd_valid = 1'b0;
  logic [3:0]   wd_wave = '0;
  logic         sl_valid;
  logic         sl_ready = 1'b0;
  logic [255:0] sl_data;
  logic [3:0]   sl_wave;
  logic [1:0]   sl_beat;
  logic [5:0]   sl_lanes;
  logic         ts_valid;
  logic [191:0] ts_record;
  logic         ahb_hresetn = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         l2_rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  bergelmir_wp dut (
    .vf_valid      (vf_valid),
    .vf_ready      (vf_ready),
    .vf_index      (vf_index),
    .vf_header     (vf_header),
    .wd_valid      (wd_valid),
    .wd_wave       (wd_wave),
    .sl_valid      (sl_valid),
    .sl_ready      (sl_ready),
    .sl_data       (sl_data),
    .sl_wave       (sl_wave),
    .sl_beat       (sl_beat),
    .sl_lanes      (sl_lanes),
    .ts_valid      (ts_valid),
    .ts_record     (ts_record),
    .cfg_clk       (cfg_clk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .l2_clk        (l2_clk),
    .l2_rst_n      (l2_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // random numbers and reporting

  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  longint cycle = 0;
  int     errors = 0;
  bit     trace_records = 0;
  string  test_name = "workload";

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0.3f ns, L2 cycle %0d: %s", $realtime, cycle, text);
    if (errors >= REPORT_LIMIT) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void step(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  // shared L2-side state

  typedef enum { READY_ALWAYS, READY_PERIODIC, READY_RANDOM, READY_NEVER } ready_mode_t;
  typedef enum { DONE_IN_ORDER, DONE_ANY_ORDER, DONE_HOLD } done_mode_t;

  typedef struct {
    int     tag;
    longint beat3;
    longint done;
    longint due;
    bit     done_sent;
    int     records;
  } release_t;

  typedef struct {
    longint at_cycle;
    config_t value;
  } config_event_t;

  typedef struct {
    longint at_cycle;
    int     id;
    bit     required;
  } flush_event_t;

  // bench copy of the reset synchronizer
  bit     sync_first = 0;
  bit     sync_second = 0;
  bit     l2_in_reset = 1;
  longint release_edge = -1;
  bit     ready_seen = 0;
  int     ready_delay = -1;
  bit     ready_first_take = 0;

  // test controls
  bit          strict = 0;
  int          epoch = 0;
  ready_mode_t ready_mode = READY_ALWAYS;
  int          ready_percent = 70;
  done_mode_t  done_mode = DONE_IN_ORDER;
  int          done_latency_low = 2;
  int          done_latency_high = 6;
  int          bad_done_requests = 0;
  int          duplicate_done_requests = 0;
  bit          stale_dones = 0;
  int          scripted_dones [$];
  int          vf_bubble_percent = 0;
  int          early_done_percent = 0;
  int          early_dones = 0;

  // intake
  patch_t      send_queue [$];
  int          send_delay [$];
  bit          offering = 0;
  patch_t      offer;
  longint      last_take = -1000;
  int          patch_number = 0;
  patch_t      taken [$];
  longint      arrival_log [$];
  longint      patches_total = 0;
  longint      points_total = 0;
  longint      malformed_total = 0;
  int          in_flight = 0;
  int          in_flight_peak = 0;

  // north port
  int          beat_count = 0;
  int          next_beat_tag = 0;
  wave_t       current_wave;
  longint      current_beat0 = 0;
  bit          north_hold = 0;
  logic [255:0] held_data;
  logic [3:0]  held_wave;
  logic [1:0]  held_beat;
  logic [5:0]  held_lanes;
  wave_t       observed_waves [$];
  longint      observed_beat0 [$];
  longint      beat3_log [$];
  longint      north_stall_cycles = 0;

  // release and wave-dones
  bit          outstanding [16];
  release_t    release_queue [$];
  bit          releasing = 0;
  longint      last_record_edge = -1;
  longint      previous_last_record = -1;
  longint      bad_dones_total = 0;
  int          worst_latency = 0;
  int          latency_count [8];
  longint      records_total = 0;
  int          model_broken = 0;
  int          config_choices = 0;

  // configuration seen from the L2 side
  config_event_t config_history [$];
  flush_event_t  flushes [$];
  int            flush_id = 0;

  // model hypotheses
  packer_model hypotheses [$];

  // counters and intake stalls seen by tests
  logic [31:0] last_counters [6];
  int          ready_low_run = 0;

  // wave tags of the records, in patch order, while a test logs them
  bit          log_record_tags = 0;
  int          record_tags [$];

  // lookup decisions of the model since the last report
  longint      decided_mark [DECISION_KINDS];
  longint      decided_step [DECISION_KINDS];

  // configuration registers as the bench expects them
  bit          reg_share = 1;
  int          reg_limit = 32;
  int          reg_idle = 64;

  function automatic config_t register_config();
    config_t c;
    c.share = reg_share;
    c.limit = reg_limit;
    c.idle = reg_idle;
    return c;
  endfunction

  initial begin
    packer_model first = new();
    config_history.push_back('{at_cycle: -1000000, value: '{share: 1, limit: 32, idle: 64}});
    hypotheses.push_back(first);
  end

  // drop everything in flight on an L2 reset
  function automatic void drop_l2_state();
    packer_model fresh = new();
    hypotheses.delete();
    hypotheses.push_back(fresh);
    model_broken = 0;
    taken.delete();
    observed_waves.delete();
    observed_beat0.delete();
    release_queue.delete();
    releasing = 0;
    previous_last_record = -1;
    last_record_edge = -1;
    foreach (outstanding[t]) outstanding[t] = 0;
    beat_count = 0;
    next_beat_tag = 0;
    north_hold = 0;
    patches_total = 0;
    points_total = 0;
    malformed_total = 0;
    in_flight = 0;
    bad_dones_total = 0;
    flushes.delete();
    scripted_dones.delete();
    ready_seen = 0;
    last_take = -1000;
    foreach (decided_mark[k]) decided_mark[k] = 0;
    epoch++;
  endfunction

  // Keep the configurations that the reloaded copy may hold: the last write
  // that ended RELOAD_CYCLES before the release, and every later one. Flushes
  // from before that point were carried by rounds that the L2 side dropped,
  // and later ones may still ride the first round after the release.
  function automatic void settle_after_release(longint released);
    int            base = 0;
    config_event_t kept [$];
    flush_event_t  late [$];
    foreach (config_history[k]) if (config_history[k].at_cycle <= released - RELOAD_CYCLES) base = k;
    for (int k = base; k < config_history.size(); k++) kept.push_back(config_history[k]);
    config_history = kept;
    foreach (flushes[i]) begin
      if (flushes[i].at_cycle > released - RELOAD_CYCLES) begin
        flushes[i].required = 0;
        late.push_back(flushes[i]);
      end
    end
    flushes = late;
  endfunction

  // L2 reset assertion

  always @(negedge l2_rst_n) begin
    sync_first = 0;
    sync_second = 0;
    drop_l2_state();
    #0.05;
    if (vf_ready !== 1'b0 || sl_valid !== 1'b0 || ts_valid !== 1'b0)
      fail($sformatf("handshake outputs not 0 right after l2_rst_n fell (vf_ready %b sl_valid %b ts_valid %b)",
                     vf_ready, sl_valid, ts_valid));
  end

  // model checking

  function automatic string wave_problems(wave_t expected, int index);
    wave_t seen;
    if (index >= observed_waves.size())
      return $sformatf("wave %0d of the model (tag %0d) was never sent", index, expected.tag);
    seen = observed_waves[index];
    if (seen.tag != expected.tag)
      return $sformatf("wave %0d sent with tag %0d, model tag %0d", index, seen.tag, expected.tag);
    if (seen.lanes != expected.lanes)
      return $sformatf("wave tag %0d sent with %0d lanes, model %0d", seen.tag, seen.lanes, expected.lanes);
    for (int i = 0; i < WAVE_LANES; i++) begin
      if (seen.lane_index[i] !== expected.lane_index[i])
        return $sformatf("wave tag %0d lane %0d holds %h, model %h", seen.tag, i,
                         seen.lane_index[i], expected.lane_index[i]);
    end
    return "";
  endfunction

  function automatic string record_text(logic [191:0] record);
    string text = $sformatf("header %h tag %0d lanes", record[39:0], record[43:40]);
    for (int k = 0; k < 4; k++) text = {text, $sformatf(" %0d", record[44 + 5 * k +: 5])};
    text = {text, " index"};
    for (int k = 0; k < 4; k++) text = {text, $sformatf(" %h", record[64 + 32 * k +: 32])};
    return text;
  endfunction

  function automatic void config_candidates(longint first_arrival, longint bound, ref config_t list [$]);
    list.delete();
    for (int k = 0; k < config_history.size(); k++) begin
      longint earliest = config_history[k].at_cycle;
      longint latest = (k + 1 < config_history.size()) ? config_history[k + 1].at_cycle + LINK_CYCLES : 64'h7FFF_FFFF_FFFF;
      bit known = 0;
      if (earliest > bound || latest < first_arrival + 1) continue;
      foreach (list[i]) if (list[i] == config_history[k].value) known = 1;
      if (!known) list.push_back(config_history[k].value);
    end
  endfunction

  // a close between two patches that the fit test does not explain
  function automatic string close_problems(packer_model h, patch_t p);
    longint gap = p.arrival - h.last_arrival;
    longint bound;
    if (h.cfg.idle != 0 && gap >= h.cfg.idle + 1) return "";
    bound = (h.waves_closed < observed_beat0.size()) ? observed_beat0[h.waves_closed] : cycle;
    foreach (flushes[i]) begin
      bit used = 0;
      foreach (h.flush_used[j]) if (h.flush_used[j] == flushes[i].id) used = 1;
      if (!used && flushes[i].at_cycle <= bound && flushes[i].at_cycle + LINK_CYCLES >= h.last_arrival + 1) begin
        h.flush_used.push_back(flushes[i].id);
        return "";
      end
    end
    return $sformatf("wave tag %0d closed before patch %0d with no cause (fit test passes, gap %0d, idle close %0d, no flush in reach)",
                     h.tag, p.number, gap, h.cfg.idle);
  endfunction

  // a patch that stays in the open wave
  function automatic string stay_problems(packer_model h, patch_t p);
    longint gap = p.arrival - h.last_arrival;
    if (!h.fits(p))
      return $sformatf("patch %0d should close wave tag %0d (lanes %0d, patches %0d, %s)",
                       p.number, h.tag, h.pointer, h.patches, config_text(h.cfg));
    if (p.epoch >= 0 && p.epoch == h.last_epoch && h.cfg.idle != 0 && gap >= h.cfg.idle + 1)
      return $sformatf("no idle close before patch %0d after a gap of %0d cycles (idle close %0d)",
                       p.number, gap, h.cfg.idle);
    foreach (flushes[i]) begin
      if (flushes[i].required && p.epoch >= 0 && p.epoch == h.wave_first_epoch &&
          h.wave_first_arrival + PIPE_BOUND <= flushes[i].at_cycle && p.arrival >= flushes[i].at_cycle + LINK_CYCLES)
        return $sformatf("flush at cycle %0d did not close wave tag %0d before patch %0d",
                         flushes[i].at_cycle, h.tag, p.number);
    end
    return "";
  endfunction

  function automatic void keep_unique(ref packer_model list [$]);
    packer_model unique_list [$];
    string seen [$];
    foreach (list[i]) begin
      string s = list[i].signature();
      bit known = 0;
      foreach (seen[j]) if (seen[j] == s) known = 1;
      if (!known) begin
        seen.push_back(s);
        unique_list.push_back(list[i]);
      end
    end
    list = unique_list;
  endfunction

  function automatic void check_record(logic [191:0] record);
    patch_t p;
    packer_model next [$];
    string reasons [$];
    int tag = int'(record[43:40]);

    if (taken.size() == 0) begin
      fail($sformatf("record with no patch waiting for it: %s", record_text(record)));
      return;
    end
    p = taken.pop_front();
    records_total++;
    if (log_record_tags) record_tags.push_back(tag);

    // fields that do not depend on lanes
    if (record[39:0] !== p.header)
      fail($sformatf("record of patch %0d has header %h, sent %h", p.number, record[39:0], p.header));
    for (int k = 0; k < 4; k++) begin
      logic [31:0] expected = (k < p.count) ? p.index[k] : '0;
      if (record[64 + 32 * k +: 32] !== expected)
        fail($sformatf("record of patch %0d has index %h for point %0d, expected %h", p.number,
                       record[64 + 32 * k +: 32], k, expected));
      if (k >= p.count && record[44 + 5 * k +: 5] !== '0)
        fail($sformatf("record of patch %0d has a lane for unused point %0d", p.number, k));
    end
    if (model_broken) return;

    foreach (hypotheses[i]) begin
      packer_model h = hypotheses[i];
      string why = "";
      config_t candidates [$];
      longint bound;

      if (h.open && tag == h.tag && !h.wave_checked) begin
        why = stay_problems(h, p);
        if (why == "") begin
          logic [191:0] expected = h.place(p);
          if (expected !== record)
            why = $sformatf("patch %0d record %s, model %s (%s)", p.number, record_text(record),
                            record_text(expected), config_text(h.cfg));
          else next.push_back(h);
        end
        if (why != "") reasons.push_back(why);
        continue;
      end

      if (h.open) begin
        if (tag == h.tag)
          why = $sformatf("patch %0d recorded in wave tag %0d after that wave's records ended", p.number, tag);
        else if (h.fits(p))
          why = close_problems(h, p);
        if (why == "") begin
          bit checked = h.wave_checked;
          wave_t w = h.close_wave();
          if (!checked) why = wave_problems(w, int'(h.waves_closed) - 1);
        end
      end
      if (why == "" && tag != h.next_tag)
        why = $sformatf("patch %0d opens a wave with tag %0d, expected tag %0d", p.number, tag, h.next_tag);
      if (why == "" && h.waves_closed >= observed_beat0.size())
        why = $sformatf("patch %0d recorded in wave tag %0d, which was not sent", p.number, tag);
      if (why != "") begin
        reasons.push_back(why);
        continue;
      end

      // open the wave under every configuration it may have seen
      bound = observed_beat0[h.waves_closed];
      config_candidates(p.arrival, bound, candidates);
      if (candidates.size() > 1) config_choices++;
      foreach (candidates[c]) begin
        packer_model trial = h.copy();
        logic [191:0] expected;
        trial.open_wave(candidates[c]);
        expected = trial.place(p);
        if (expected === record) next.push_back(trial);
        else reasons.push_back($sformatf("patch %0d record %s, model %s (new wave, %s)", p.number,
                                         record_text(record), record_text(expected), config_text(candidates[c])));
      end
      if (candidates.size() == 0) reasons.push_back("no configuration in reach");
    end

    keep_unique(next);
    if (next.size() == 0) begin
      fail($sformatf("model: %s", reasons.size() ? reasons[0] : "no hypothesis"));
      for (int r = 1; r < reasons.size() && r < 4; r++) $display("       other hypothesis: %s", reasons[r]);
      model_broken = 1;
      return;
    end
    if (next.size() > 16) begin
      fail("model: more than 16 open hypotheses");
      model_broken = 1;
      return;
    end
    hypotheses = next;
    if (trace_records)
      $display("[%0d] patch %0d: %s; model wave tag %0d lanes %0d patches %0d, %0d hypotheses", cycle, p.number,
               record_text(record), hypotheses[0].tag, hypotheses[0].pointer, hypotheses[0].patches, hypotheses.size());
  endfunction

  // the last record of a wave: its content is final
  function automatic void wave_records_ended(int tag);
    packer_model next [$];
    string reasons [$];
    if (model_broken) return;
    foreach (hypotheses[i]) begin
      packer_model h = hypotheses[i];
      string why = "";
      if (!h.open || h.tag != tag) why = $sformatf("records of wave tag %0d ended, model wave differs", tag);
      else if (!h.wave_checked) why = wave_problems(h.current_wave(), int'(h.waves_closed));
      if (why == "") begin
        h.wave_checked = 1;
        next.push_back(h);
      end else reasons.push_back(why);
    end
    if (next.size() == 0) begin
      fail($sformatf("model: %s", reasons[0]));
      model_broken = 1;
      return;
    end
    hypotheses = next;
  endfunction

  // L2 edge: monitors first, then drivers

  function automatic patch_t fill_patch(patch_t p);
    p.count = point_count(p.header);
    p.malformed = is_malformed(p.header);
    return p;
  endfunction

  function automatic bit wave_in_flight(int tag);
    return beat_count > 0 && current_wave.tag == tag;
  endfunction

  function automatic int pick_bad_tag(bit next_ready);
    int choices [$];
    for (int t = 0; t < 16; t++) begin
      if (outstanding[t]) continue;
      if (wave_in_flight(t) && next_ready) continue;
      choices.push_back(t);
    end
    if (choices.size() == 0) return -1;
    return choices[random_range(0, choices.size() - 1)];
  endfunction

  int last_good_done = -1;

  always @(posedge l2_clk) begin
    automatic bit          s_vf_ready = vf_ready;
    automatic bit          s_sl_valid = sl_valid;
    automatic logic [255:0] s_sl_data = sl_data;
    automatic logic [3:0]  s_sl_wave = sl_wave;
    automatic logic [1:0]  s_sl_beat = sl_beat;
    automatic logic [5:0]  s_sl_lanes = sl_lanes;
    automatic bit          s_ts_valid = ts_valid;
    automatic logic [191:0] s_ts_record = ts_record;
    bit          next_ready;
    bit          next_in_reset;

    cycle++;

    // advance the synchronizer copy, which scan mode bypasses
    if (scan_mode) begin
      if (l2_in_reset && l2_rst_n) begin
        release_edge = cycle - 1;
        settle_after_release(release_edge);
      end
      l2_in_reset = !l2_rst_n;
      sync_first = l2_rst_n;
      sync_second = l2_rst_n;
    end else begin
      l2_in_reset = !sync_second;
      if (!l2_rst_n) begin
        sync_first = 0;
        sync_second = 0;
      end else begin
        if (sync_first && !sync_second) begin
          release_edge = cycle;
          settle_after_release(release_edge);
        end
        sync_second = sync_first;
        sync_first = 1;
      end
    end

    if (l2_in_reset) begin
      if (s_vf_ready !== 1'b0 || s_sl_valid !== 1'b0 || s_ts_valid !== 1'b0)
        fail("handshake output high while the L2 logic is in reset");
      north_hold = 0;
    end else begin

      // west port
      if (s_vf_ready === 1'b1 && !ready_seen) begin
        ready_seen = 1;
        ready_delay = int'(cycle - 1 - release_edge);
        ready_first_take = vf_valid;
        if (vf_valid) $display("[%0d] vf_ready rose %0d cycles after the synchronizer released, patch taken on that edge",
                               cycle, ready_delay);
        else $display("[%0d] vf_ready rose %0d cycles after the synchronizer released", cycle, ready_delay);
        if (cfg_restart_cycle > release_edge) begin
          automatic int after_restart = int'(cycle - 1 - cfg_restart_cycle);
          $display("[%0d] vf_ready rose %0d cycles after the first cfg_clk edge of the restart", cycle, after_restart);
          if (after_restart > 24) fail($sformatf("vf_ready rose %0d cycles after cfg_clk restarted, limit 24", after_restart));
        end else if (ready_delay > 24) begin
          fail($sformatf("vf_ready rose %0d cycles after the synchronizer released, limit 24", ready_delay));
        end
      end
      if (ready_seen && s_vf_ready !== 1'b1) ready_low_run++;
      else ready_low_run = 0;
      if (ready_seen && s_vf_ready !== 1'b1) begin
        if (strict) fail("vf_ready low with no back-pressure in this phase");
        epoch++;
      end
      if (s_vf_ready === 1'b1 && vf_valid) begin
        automatic patch_t p = offer;
        p.arrival = cycle;
        p.number = patch_number++;
        p.epoch = strict ? epoch : -1;
        taken.push_back(p);
        arrival_log.push_back(cycle);
        patches_total++;
        points_total += p.count;
        malformed_total += p.malformed;
        in_flight++;
        offering = 0;
        last_take = cycle;
      end

      // north port
      if (north_hold) begin
        if (s_sl_valid !== 1'b1 || s_sl_data !== held_data || s_sl_wave !== held_wave ||
            s_sl_beat !== held_beat || s_sl_lanes !== held_lanes)
          fail("wave beat changed while sl_ready was 0");
      end
      if (s_sl_valid === 1'b1 && (s_sl_lanes == 0 || s_sl_lanes > 32))
        fail($sformatf("sl_lanes %0d out of range", s_sl_lanes));
      if (s_sl_valid === 1'b1 && sl_ready) begin
        if (s_sl_beat != beat_count[1:0])
          fail($sformatf("beat %0d sent, expected beat %0d", s_sl_beat, beat_count));
        if (beat_count == 0) begin
          if (s_sl_wave != next_beat_tag[3:0])
            fail($sformatf("wave tag %0d sent, expected tag %0d", s_sl_wave, next_beat_tag));
          current_wave.tag = int'(s_sl_wave);
          current_wave.lanes = int'(s_sl_lanes);
          current_wave.lane_index = '0;
          current_beat0 = cycle;
        end else if (int'(s_sl_wave) != current_wave.tag || int'(s_sl_lanes) != current_wave.lanes)
          fail("sl_wave or sl_lanes changed within a wave");
        for (int j = 0; j < 8; j++) current_wave.lane_index[8 * beat_count + j] = s_sl_data[32 * j +: 32];
        beat_count++;
        if (beat_count == 4) begin
          automatic release_t entry;
          automatic longint due = cycle + random_range(done_latency_low, done_latency_high);
          if (done_mode == DONE_IN_ORDER && release_queue.size() > 0 && release_queue[$].due >= due)
            due = release_queue[$].due + 1;
          beat_count = 0;
          next_beat_tag = (current_wave.tag + 1) % 16;
          observed_waves.push_back(current_wave);
          observed_beat0.push_back(current_beat0);
          beat3_log.push_back(cycle);
          outstanding[current_wave.tag] = 1;
          entry = '{tag: current_wave.tag, beat3: cycle, done: -1, due: due, done_sent: 0, records: 0};
          release_queue.push_back(entry);
          if (release_queue.size() > 16) fail("more than 16 waves between opening and release");
        end
      end
      if (s_sl_valid === 1'b1 && !sl_ready) north_stall_cycles++;
      north_hold = (s_sl_valid === 1'b1) && !sl_ready;
      held_data = s_sl_data;
      held_wave = s_sl_wave;
      held_beat = s_sl_beat;
      held_lanes = s_sl_lanes;

      // east port
      if (s_ts_valid === 1'b1) begin
        automatic longint driven = cycle - 1;
        automatic int tag = int'(s_ts_record[43:40]);
        if (releasing && tag != release_queue[0].tag) begin
          releasing = 0;
          previous_last_record = last_record_edge;
          wave_records_ended(release_queue[0].tag);
          void'(release_queue.pop_front());
        end
        if (!releasing) begin
          if (release_queue.size() == 0) fail($sformatf("record for wave tag %0d with no wave sent", tag));
          else if (release_queue[0].tag != tag)
            fail($sformatf("record for wave tag %0d, but wave tag %0d was closed first", tag, release_queue[0].tag));
          else if (release_queue[0].done < 0)
            fail($sformatf("record for wave tag %0d before its wave-done", tag));
          else begin
            automatic longint done = release_queue[0].done;
            automatic longint start = (previous_last_record > done) ? previous_last_record : done;
            automatic int latency = int'(driven - start);
            if (latency > worst_latency) worst_latency = latency;
            if (latency >= 0 && latency < 8) latency_count[latency]++;
            if (latency < 1 || latency > 3)
              fail($sformatf("wave tag %0d first record %0d edges after edge S, allowed 1 to 3", tag, latency));
            else if ((previous_last_record < 0 || done >= previous_last_record + 3) && latency != 3)
              fail($sformatf("wave tag %0d released from idle with latency %0d, expected 3", tag, latency));
            else if (previous_last_record >= 0 && done <= previous_last_record - 3 && latency != 1)
              fail($sformatf("wave tag %0d done 3 edges ahead, latency %0d, expected 1", tag, latency));
          end
          releasing = 1;
        end
        last_record_edge = driven;
        if (release_queue.size() > 0) release_queue[0].records++;
        in_flight--;
        check_record(s_ts_record);
      end else if (releasing) begin
        releasing = 0;
        previous_last_record = last_record_edge;
        wave_records_ended(release_queue[0].tag);
        void'(release_queue.pop_front());
      end

      // patches between intake and release
      if (in_flight >= INDEX_LIST_PATCHES && in_flight_peak < INDEX_LIST_PATCHES)
        fail($sformatf("%0d patches between intake and release, the index list holds %0d", in_flight,
                       INDEX_LIST_PATCHES));
      if (in_flight > in_flight_peak) in_flight_peak = in_flight;

      // wave-dones
      if (wd_valid) begin
        automatic int tag = int'(wd_wave);
        if (outstanding[tag]) begin
          outstanding[tag] = 0;
          foreach (release_queue[i]) begin
            if (release_queue[i].tag == tag && release_queue[i].done < 0) release_queue[i].done = cycle;
          end
        end else bad_dones_total++;
      end
    end

    // shader-launch ready for the next edge
    case (ready_mode)
      READY_ALWAYS:   next_ready = 1;
      READY_PERIODIC: next_ready = ((cycle + 1) % 64) >= 8;
      READY_NEVER:    next_ready = 0;
      default:        next_ready = chance(ready_percent);
    endcase
    sl_ready <= next_ready;

    // vertex fetch
    if (!offering && send_queue.size() > 0 && cycle + 1 - last_take >= send_delay[0]) begin
      offer = fill_patch(send_queue.pop_front());
      void'(send_delay.pop_front());
      offering = 1;
    end
    if (offering && !(vf_bubble_percent > 0 && chance(vf_bubble_percent))) begin
      vf_valid <= 1'b1;
      vf_index <= offer.index;
      vf_header <= offer.header;
    end else begin
      vf_valid <= 1'b0;
      vf_index <= {random32(), random32(), random32(), random32()};
      vf_header <= {random32(), random32()};
    end

    // shader-launch wave-dones
    next_in_reset = !l2_rst_n || !sync_second;
    wd_valid <= 1'b0;
    wd_wave <= random32() % 16;
    if (stale_dones && next_in_reset) begin
      wd_valid <= 1'b1;
    end else if (!next_in_reset && ready_seen) begin
      automatic int choice = -1;
      // a held beat 3 is taken on the next edge, and a done on that edge counts
      if (early_done_percent > 0 && north_hold && beat_count == 3 && next_ready && chance(early_done_percent)) begin
        choice = current_wave.tag;
        early_dones++;
      end else if (duplicate_done_requests > 0 && last_good_done >= 0 && !outstanding[last_good_done] &&
          !wave_in_flight(last_good_done)) begin
        choice = last_good_done;
        duplicate_done_requests--;
        last_good_done = -1;
      end else if (bad_done_requests > 0 && chance(20)) begin
        choice = pick_bad_tag(next_ready);
        if (choice >= 0) bad_done_requests--;
      end else if (scripted_dones.size() > 0) begin
        choice = scripted_dones.pop_front();
      end else if (done_mode != DONE_HOLD) begin
        automatic int ready_list [$];
        foreach (release_queue[i]) begin
          if (!release_queue[i].done_sent && release_queue[i].done < 0) begin
            if (release_queue[i].due <= cycle + 1) ready_list.push_back(i);
            if (done_mode == DONE_IN_ORDER) break;
          end
        end
        if (ready_list.size() > 0) begin
          automatic int pick = ready_list[(done_mode == DONE_ANY_ORDER) ? random_range(0, ready_list.size() - 1) : 0];
          choice = release_queue[pick].tag;
        end
      end
      if (choice >= 0) begin
        wd_valid <= 1'b1;
        wd_wave <= choice[3:0];
        foreach (release_queue[i]) begin
          if (release_queue[i].tag == choice && release_queue[i].done < 0) begin
            release_queue[i].done_sent = 1;
            last_good_done = choice;
          end
        end
      end
    end

    scan_in <= random32();
  end

  // AHB-Lite master

  typedef struct {
    bit          select;
    logic [1:0]  trans;
    logic [11:0] address;
    bit          write;
    logic [2:0]  size;
    logic [31:0] data;
    int          other_waits;
    bit          reset_after_address;
    int          id;
  } ahb_op_t;

  typedef struct {
    int          id;
    bit          error;
    bit          dropped;
    logic [31:0] data;
  } ahb_result_t;

  ahb_op_t     ahb_ops [$];
  ahb_result_t ahb_results [$];
  int          ahb_next_id = 1;
  bit          bus_address_valid = 0;
  ahb_op_t     bus_address_op;
  bit          bus_data_valid = 0;
  ahb_op_t     bus_data_op;
  int          other_waits_left = 0;
  logic        hready_from_ours = 1'b0;
  logic        other_ready = 1'b1;
  bit          ahb_reset_request = 0;
  bit          ahb_release_request = 0;
  longint      ahb_reset_edge_count = 0;

  assign ahb_hready = hready_from_ours ? ahb_hreadyout : other_ready;

  function automatic void push_result(ahb_op_t op, bit error, bit dropped, logic [31:0] data);
    ahb_results.push_back('{id: op.id, error: error, dropped: dropped, data: data});
  endfunction

  always @(posedge cfg_clk) begin
    automatic bit ready_now = ahb_hready;

    if (!ahb_hresetn) begin
      // the slave ignores the bus during reset
      if (bus_data_valid) push_result(bus_data_op, 0, bus_data_op.select, '0);
      if (bus_address_valid) push_result(bus_address_op, 0, bus_address_op.select, '0);
      bus_data_valid = 0;
      bus_address_valid = 0;
      hready_from_ours <= 1'b0;
    end else if (ready_now) begin
      if (bus_data_valid) begin
        if (bus_data_op.select) push_result(bus_data_op, ahb_hresp, 0, ahb_hrdata);
        else push_result(bus_data_op, 0, 0, '0);
        bus_data_valid = 0;
      end
      if (bus_address_valid) begin
        if (bus_address_op.trans[1]) begin
          bus_data_valid = 1;
          bus_data_op = bus_address_op;
          other_waits_left = bus_address_op.other_waits;
        end else push_result(bus_address_op, 0, 0, '0);
        hready_from_ours <= bus_address_op.select;
        if (bus_address_op.reset_after_address) ahb_hresetn <= 1'b0;
        bus_address_valid = 0;
      end else hready_from_ours <= ahb_hsel;
    end

    // reset requests act on this edge
    if (ahb_reset_request) begin
      ahb_hresetn <= 1'b0;
      ahb_reset_request = 0;
    end
    if (ahb_release_request) begin
      ahb_hresetn <= 1'b1;
      ahb_release_request = 0;
    end

    // present the next address phase
    if (!bus_address_valid && (ready_now || !ahb_hresetn) && !(bus_data_valid && !ready_now)) begin
      if (ahb_ops.size() > 0) begin
        bus_address_op = ahb_ops.pop_front();
        bus_address_valid = 1;
      end
    end
    if (bus_address_valid) begin
      ahb_hsel <= bus_address_op.select;
      ahb_haddr <= bus_address_op.address;
      ahb_htrans <= bus_address_op.trans;
      ahb_hwrite <= bus_address_op.write;
      ahb_hsize <= bus_address_op.size;
    end else if (ready_now || !ahb_hresetn) begin
      ahb_hsel <= chance(30);
      ahb_haddr <= random32();
      ahb_htrans <= 2'b00;
      ahb_hwrite <= random32();
      ahb_hsize <= random32();
    end
    ahb_hwdata <= (bus_data_valid && bus_data_op.write) ? bus_data_op.data : random32();

    // another slave's wait states
    if (bus_data_valid && !bus_data_op.select && other_waits_left > 0) begin
      other_ready <= 1'b0;
      other_waits_left--;
    end else other_ready <= 1'b1;
  end

  // AHB-Lite slave checker and register model

  typedef enum { PHASE_NONE, PHASE_WAIT, PHASE_OKAY, PHASE_ERROR_FIRST, PHASE_ERROR_SECOND } ahb_phase_t;

  ahb_phase_t  phase = PHASE_NONE;
  logic [11:0] phase_address;
  bit          phase_write;
  logic [2:0]  phase_size;
  bit          monitor_in_reset = 0;
  int          snapshot_requests = 0;
  int          ahb_transfers_checked = 0;

  function automatic bit mapped(logic [11:0] address);
    case (address)
      ADDR_ID, ADDR_CONTROL, ADDR_PATCH_LIMIT, ADDR_IDLE_CLOSE, ADDR_COMMAND, ADDR_STATUS,
      ADDR_PATCHES, ADDR_POINTS, ADDR_LANES, ADDR_WAVES, ADDR_MALFORMED, ADDR_BAD_DONES: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic bit read_only(logic [11:0] address);
    return mapped(address) && !(address == ADDR_CONTROL || address == ADDR_PATCH_LIMIT ||
                                address == ADDR_IDLE_CLOSE || address == ADDR_COMMAND);
  endfunction

  function automatic bit transfer_error(logic [11:0] address, bit write, logic [2:0] size, logic [31:0] data);
    if (size != 3'd2 || address[1:0] != 2'b00 || !mapped(address)) return 1;
    if (write && read_only(address)) return 1;
    if (write && address == ADDR_PATCH_LIMIT && (data < 1 || data > 32)) return 1;
    if (write && address == ADDR_IDLE_CLOSE && data > 4095) return 1;
    return 0;
  endfunction

  function automatic void note_config_write();
    config_history.push_back('{at_cycle: cycle, value: register_config()});
  endfunction

  always @(posedge cfg_clk) begin
    automatic bit   ready_out = ahb_hreadyout;
    automatic bit   response = ahb_hresp;
    automatic logic [31:0] read_data = ahb_hrdata;

    if (!ahb_hresetn) begin
      if (monitor_in_reset && (ready_out !== 1'b1 || response !== 1'b0))
        fail("ahb_hreadyout must be 1 and ahb_hresp 0 while ahb_hresetn is 0");
      if (!monitor_in_reset) begin
        reg_share = 1;
        reg_limit = 32;
        reg_idle = 64;
        note_config_write();
        foreach (flushes[i]) if (flushes[i].at_cycle + LINK_CYCLES >= cycle) flushes[i].required = 0;
        ahb_reset_edge_count++;
      end
      monitor_in_reset = 1;
      phase = PHASE_NONE;
    end else begin
      monitor_in_reset = 0;
      case (phase)
        PHASE_NONE: begin
          if (ready_out !== 1'b1 || response !== 1'b0)
            fail($sformatf("AHB slave not idle (hreadyout %b hresp %b) with no transfer", ready_out, response));
        end
        PHASE_WAIT: begin
          automatic bit error = transfer_error(phase_address, phase_write, phase_size, ahb_hwdata);
          if (ready_out !== 1'b0 || response !== 1'b0)
            fail($sformatf("AHB wait state missing at %h (hreadyout %b hresp %b)", phase_address, ready_out, response));
          if (phase_write && !error) begin
            case (phase_address)
              ADDR_CONTROL: begin
                reg_share = ahb_hwdata[0];
                note_config_write();
              end
              ADDR_PATCH_LIMIT: begin
                reg_limit = int'(ahb_hwdata);
                note_config_write();
              end
              ADDR_IDLE_CLOSE: begin
                reg_idle = int'(ahb_hwdata);
                note_config_write();
              end
              ADDR_COMMAND: begin
                if (ahb_hwdata[0]) flushes.push_back('{at_cycle: cycle, id: flush_id++, required: ready_seen});
                if (ahb_hwdata[1]) snapshot_requests++;
              end
              default: ;
            endcase
          end
          phase = error ? PHASE_ERROR_FIRST : PHASE_OKAY;
        end
        PHASE_OKAY: begin
          if (ready_out !== 1'b1 || response !== 1'b0)
            fail($sformatf("AHB OKAY response expected at %h (hreadyout %b hresp %b)", phase_address, ready_out, response));
          if (!phase_write) begin
            automatic logic [31:0] expected = '0;
            automatic bit known = 1;
            case (phase_address)
              ADDR_ID:          expected = ID_VALUE;
              ADDR_CONTROL:     expected = {31'b0, reg_share};
              ADDR_PATCH_LIMIT: expected = reg_limit;
              ADDR_IDLE_CLOSE:  expected = reg_idle;
              ADDR_COMMAND:     expected = '0;
              default:          known = 0;
            endcase
            if (known && read_data !== expected)
              fail($sformatf("AHB read of %h returned %h, expected %h", phase_address, read_data, expected));
            if (phase_address == ADDR_STATUS && read_data[31:3] !== '0)
              fail($sformatf("STATUS reserved bits set: %h", read_data));
          end
          ahb_transfers_checked++;
          phase = PHASE_NONE;
        end
        PHASE_ERROR_FIRST: begin
          if (ready_out !== 1'b0 || response !== 1'b1)
            fail($sformatf("AHB ERROR first cycle expected at %h (hreadyout %b hresp %b)", phase_address, ready_out, response));
          phase = PHASE_ERROR_SECOND;
        end
        PHASE_ERROR_SECOND: begin
          if (ready_out !== 1'b1 || response !== 1'b1)
            fail($sformatf("AHB ERROR second cycle expected at %h (hreadyout %b hresp %b)", phase_address, ready_out, response));
          ahb_transfers_checked++;
          phase = PHASE_NONE;
        end
      endcase
      if (phase == PHASE_NONE && ahb_hsel && ahb_hready && ahb_htrans[1]) begin
        phase = PHASE_WAIT;
        phase_address = ahb_haddr;
        phase_write = ahb_hwrite;
        phase_size = ahb_hsize;
      end
    end
  end

  // AHB-Lite transfers from tests

  function automatic ahb_op_t word_op(logic [11:0] address, bit write, logic [31:0] data);
    ahb_op_t op;
    op.select = 1;
    op.trans = chance(25) ? 2'b11 : 2'b10;
    op.address = address;
    op.write = write;
    op.size = 3'd2;
    op.data = data;
    op.other_waits = 0;
    op.reset_after_address = 0;
    op.id = ahb_next_id++;
    return op;
  endfunction

  task automatic ahb_wait_result(int id, output ahb_result_t result);
    int limit = 400;
    forever begin
      foreach (ahb_results[i]) begin
        if (ahb_results[i].id == id) begin
          result = ahb_results[i];
          ahb_results.delete(i);
          return;
        end
      end
      @(posedge cfg_clk);
      limit--;
      if (limit == 0) begin
        fail("AHB transfer never completed");
        result = '{id: id, error: 1, dropped: 1, data: '0};
        return;
      end
    end
  endtask

  task automatic ahb_issue(ahb_op_t op, output ahb_result_t result);
    ahb_ops.push_back(op);
    ahb_wait_result(op.id, result);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
    ahb_result_t result;
    ahb_issue(word_op(address, 1, data), result);
    if (!result.dropped && result.error != expect_error)
      fail($sformatf("AHB write of %h to %h: response %s, expected %s", data, address,
                     result.error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    ahb_result_t result;
    ahb_issue(word_op(address, 0, '0), result);
    if (!result.dropped && result.error != expect_error)
      fail($sformatf("AHB read of %h: response %s, expected %s", address,
                     result.error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    data = result.data;
  endtask

  // write and read back-to-back, the read's address phase during the write's data phase
  task automatic ahb_write_read(logic [11:0] write_address, logic [31:0] data, logic [11:0] read_address,
                                output logic [31:0] read_data, input bit expect_error = 0);
    ahb_op_t     write_op = word_op(write_address, 1, data);
    ahb_op_t     read_op = word_op(read_address, 0, '0);
    ahb_result_t result;
    ahb_ops.push_back(write_op);
    ahb_ops.push_back(read_op);
    ahb_wait_result(write_op.id, result);
    if (result.error != expect_error) fail($sformatf("AHB write of %h to %h: unexpected response", data, write_address));
    ahb_wait_result(read_op.id, result);
    if (result.error) fail($sformatf("AHB read of %h: unexpected ERROR", read_address));
    read_data = result.data;
  endtask

  task automatic set_config(bit share, int limit, int idle);
    ahb_write(ADDR_CONTROL, {31'b0, share});
    ahb_write(ADDR_PATCH_LIMIT, limit);
    ahb_write(ADDR_IDLE_CLOSE, idle);
  endtask

  task automatic request_flush();
    ahb_write(ADDR_COMMAND, 32'h1);
  endtask

  // stimulus helpers

  logic [31:0] unique_next = 32'h1000;

  function automatic logic [31:0] unique_index();
    logic [31:0] x = unique_next * 32'h2545_F491;
    unique_next++;
    return x ^ (x >> 15);
  endfunction

  function automatic logic [31:0] with_bank(logic [31:0] x, int bank);
    x[0] = bank[0];
    x[4] = bank[1] ^ (^x[12:5]);
    return x;
  endfunction

  function automatic logic [31:0] index_at(int address);
    logic [31:0] x = random32();
    int          bank = address / 128;
    int          set = address % 128;
    x = with_bank(x, bank);
    x[28:22] = x[28:22] ^ 7'(table_set(x) ^ set);
    return x;
  endfunction

  function automatic patch_t make_patch(int count, logic [31:0] a, logic [31:0] b = '0,
                                        logic [31:0] c = '0, logic [31:0] d = '0);
    patch_t p;
    p.header = {random32(), random32()};
    p.header[2:0] = count[2:0];
    p.index = {d, c, b, a};
    if (count < 4) p.index[3] = random32();
    if (count < 3) p.index[2] = random32();
    if (count < 2) p.index[1] = random32();
    p.count = point_count(p.header);
    p.malformed = is_malformed(p.header);
    p.arrival = 0;
    p.number = 0;
    p.epoch = -1;
    return p;
  endfunction

  function automatic patch_t distinct_patch(int count);
    return make_patch(count, unique_index(), unique_index(), unique_index(), unique_index());
  endfunction

  function automatic patch_t pool_patch(ref logic [31:0] pool [$], input int count);
    return make_patch(count, pool[random_range(0, pool.size() - 1)], pool[random_range(0, pool.size() - 1)],
                      pool[random_range(0, pool.size() - 1)], pool[random_range(0, pool.size() - 1)]);
  endfunction

  task automatic send(patch_t p, int delay = 1);
    send_queue.push_back(p);
    send_delay.push_back(delay);
  endtask

  task automatic l2_cycles(int n);
    repeat (n) @(posedge l2_clk);
  endtask

  task automatic cfg_cycles(int n);
    repeat (n) @(posedge cfg_clk);
  endtask

  task automatic wait_sent();
    while (send_queue.size() > 0 || offering) @(posedge l2_clk);
  endtask

  task automatic wait_ready(int limit = 200);
    while (!ready_seen && limit > 0) begin
      @(posedge l2_clk);
      limit--;
    end
    if (!ready_seen) fail("vf_ready never rose");
  endtask

  // wait until every taken patch has its record
  task automatic wait_quiet(int limit = 4000);
    int calm = 0;
    wait_sent();
    while (limit > 0 && calm < 12) begin
      @(posedge l2_clk);
      limit--;
      if (taken.size() == 0 && release_queue.size() == 0 && !releasing && beat_count == 0) calm++;
      else calm = 0;
    end
    if (limit == 0)
      fail($sformatf("traffic did not drain: %0d patches without records, %0d waves unreleased",
                     taken.size(), release_queue.size()));
  endtask

  // close the last wave whatever idle time it was opened with, then drain
  task automatic drain();
    wait_sent();
    l2_cycles(LINK_CYCLES + 10);
    request_flush();
    wait_quiet();
  endtask

  // compare the model with what was sent once everything has drained
  function automatic void check_waves_matched();
    int matched;
    if (model_broken || hypotheses.size() == 0) return;
    matched = int'(hypotheses[0].waves_closed) + ((hypotheses[0].open && hypotheses[0].wave_checked) ? 1 : 0);
    if (matched != observed_waves.size())
      fail($sformatf("%0d waves sent, the model explains %0d", observed_waves.size(), matched));
  endfunction

  task automatic read_status(output logic [31:0] status);
    ahb_read(ADDR_STATUS, status);
  endtask

  // take a snapshot and compare the six counters
  task automatic check_counters(string label);
    logic [31:0] status;
    logic [31:0] value;
    longint      lanes = (hypotheses.size() > 0) ? hypotheses[0].lanes_placed : 0;
    longint      expected [6];
    logic [11:0] address [6] = '{ADDR_PATCHES, ADDR_POINTS, ADDR_LANES, ADDR_WAVES, ADDR_MALFORMED, ADDR_BAD_DONES};
    string       name [6] = '{"PATCHES", "POINTS", "LANES", "WAVES", "MALFORMED", "BAD_DONES"};
    int          polls = 0;

    check_waves_matched();
    expected = '{patches_total, points_total, lanes, longint'(observed_waves.size()), malformed_total, bad_dones_total};
    ahb_write_read(ADDR_COMMAND, 32'h2, ADDR_STATUS, status);
    if (status[0] !== 1'b1 || status[1] !== 1'b0)
      fail($sformatf("STATUS right after a snapshot request is %h, expected busy and not valid", status));
    do begin
      read_status(status);
      polls++;
    end while (status[0] === 1'b1 && polls < 40);
    if (status[0] !== 1'b0 || status[1] !== 1'b1)
      fail($sformatf("snapshot did not complete: STATUS %h after %0d reads", status, polls));
    for (int i = 0; i < 6; i++) begin
      ahb_read(address[i], value);
      if (value !== expected[i][31:0] && !(i == 2 && model_broken))
        fail($sformatf("%s: counter %s is %0d, expected %0d", label, name[i], value, expected[i]));
      last_counters[i] = value;
    end
    $display("[%0d] %s: counters PATCHES %0d POINTS %0d LANES %0d WAVES %0d MALFORMED %0d BAD_DONES %0d", cycle,
             label, last_counters[0], last_counters[1], last_counters[2], last_counters[3], last_counters[4],
             last_counters[5]);
  endtask

  // resets

  task automatic l2_reset_assert(real phase);
    @(posedge l2_clk);
    #(phase * l2_period);
    l2_rst_n = 1'b0;
  endtask

  task automatic l2_reset_release(real phase);
    @(posedge l2_clk);
    #(phase * l2_period);
    l2_rst_n = 1'b1;
  endtask

  task automatic ahb_reset_assert();
    ahb_reset_request = 1;
    while (ahb_reset_request) @(posedge cfg_clk);
  endtask

  // release the AHB-Lite reset with a transfer in the first cycle after it
  task automatic ahb_reset_release_with(ahb_op_t op, output ahb_result_t result);
    ahb_ops.push_back(op);
    ahb_release_request = 1;
    ahb_wait_result(op.id, result);
  endtask

  task automatic ahb_reset_release();
    ahb_release_request = 1;
    while (ahb_release_request) @(posedge cfg_clk);
  endtask

  // tests

  task automatic set_strict(bit value);
    strict = value;
    epoch++;
  endtask

  task automatic pause_traffic(int cycles);
    wait_sent();
    l2_cycles(cycles);
  endtask

  function automatic logic [31:0] filler_index(logic [31:0] avoid);
    logic [31:0] x;
    do x = unique_index(); while (table_address(x) == table_address(avoid));
    return x;
  endfunction

  function automatic void make_pool(ref logic [31:0] pool [$], input int size);
    pool.delete();
    repeat (size) pool.push_back(unique_index());
  endfunction

  task automatic report_latency(string label);
    $display("[%0d] %s: release latency after edge S: worst so far %0d, d=1 %0d times, d=2 %0d, d=3 %0d, d=4 %0d, d=5 %0d",
             cycle, label, worst_latency, latency_count[1], latency_count[2], latency_count[3], latency_count[4],
             latency_count[5]);
    foreach (latency_count[i]) latency_count[i] = 0;
  endtask

  task automatic wait_outstanding(int count, int limit = 3000);
    int seen;
    do begin
      @(posedge l2_clk);
      limit--;
      seen = 0;
      foreach (outstanding[t]) seen += outstanding[t];
    end while (seen < count && limit > 0);
    if (limit == 0) fail($sformatf("only %0d waves outstanding, expected %0d", seen, count));
  endtask

  function automatic int outstanding_count();
    int seen = 0;
    foreach (outstanding[t]) seen += outstanding[t];
    return seen;
  endfunction

  // outstanding tags in closing order
  function automatic void outstanding_tags(ref int tags [$]);
    tags.delete();
    foreach (release_queue[i]) if (release_queue[i].done < 0 && !release_queue[i].done_sent) tags.push_back(release_queue[i].tag);
  endfunction

  task automatic test_workload();
    int          total = 3000;
    int          first = 100;
    int          last = total - 100;
    int          wave_first = 20;
    int          wave_last;
    real         points_per_cycle;
    real         cycles_per_wave;
    real         share_rate;

    ready_mode = READY_ALWAYS;
    done_mode = DONE_IN_ORDER;
    done_latency_low = 2;
    done_latency_high = 6;
    wait_ready();
    set_strict(1);

    step("3000 patches of four distinct points at full rate");
    for (int i = 0; i < total; i++) send(distinct_patch(4));
    wait_sent();
    step("all patches taken, waiting for the last records");
    wait_quiet();
    set_strict(0);

    points_per_cycle = 4.0 * (last - first) / real'(arrival_log[last] - arrival_log[first]);
    wave_last = beat3_log.size() - 20;
    cycles_per_wave = real'(beat3_log[wave_last] - beat3_log[wave_first]) / (wave_last - wave_first);
    check_counters("workload");
    share_rate = 1.0 - real'(last_counters[2]) / real'(last_counters[1]);
    report_latency("workload");
    if (points_per_cycle < 4.0) fail($sformatf("intake rate %0.3f points per cycle, expected 4", points_per_cycle));
    if (cycles_per_wave > 8.0) fail($sformatf("%0.3f cycles per wave, expected 8", cycles_per_wave));
    if (last_counters[2] != last_counters[1]) fail("distinct points were shared");
    $display("FIGURE points_per_cycle %0.3f", points_per_cycle);
    $display("FIGURE cycles_per_wave %0.3f", cycles_per_wave);
    $display("FIGURE done_to_record_cycles %0d", worst_latency);
    $display("FIGURE share_rate %0.4f", share_rate);
  endtask

  // lookup decisions

  // print how the model placed each point since the last report
  task automatic report_decisions(string label);
    string text = "";
    wait_quiet();
    if (hypotheses.size() == 0 || model_broken) begin
      $display("[%0d] %s: lookups not counted, the model stopped", cycle, label);
      return;
    end
    for (int k = 0; k < DECISION_KINDS; k++) begin
      decided_step[k] = hypotheses[0].decided[k] - decided_mark[k];
      decided_mark[k] = hypotheses[0].decided[k];
      if (decided_step[k] != 0) text = {text, $sformatf(", %s %0d", decision_name(k), decided_step[k])};
    end
    $display("[%0d] %s: lookups decided by%s", cycle, label, text.len() > 0 ? text.substr(1, text.len() - 1) : " nothing");
  endtask

  // fail a step whose traffic no longer reaches the intended lookup path
  function automatic void require_decisions(string label, int kind, longint minimum);
    if (model_broken) return;
    if (decided_step[kind] < minimum)
      fail($sformatf("%s: %0d lookups of kind '%s', the step needs at least %0d", label, decided_step[kind],
                     decision_name(kind), minimum));
  endfunction

  function automatic patch_t patch_of(logic [31:0] list [$]);
    logic [31:0] slot [4];
    foreach (slot[k]) slot[k] = (k < list.size()) ? list[k] : random32();
    return make_patch(list.size(), slot[0], slot[1], slot[2], slot[3]);
  endfunction

  function automatic void shuffle_points(ref logic [31:0] list [$]);
    for (int i = list.size() - 1; i > 0; i--) begin
      int j = random_range(0, i);
      logic [31:0] keep = list[i];
      list[i] = list[j];
      list[j] = keep;
    end
  endfunction

  // Thirteen patches place the points, then each is recalled thirteen patches
  // after it was last seen. The window no longer holds it by then, so every
  // recall is decided by the slot table. Thirty-two patches fill the wave.
  int full_chunks [13] = '{4, 4, 4, 4, 4, 2, 2, 2, 2, 1, 1, 1, 1};

  task automatic send_table_wave(logic [31:0] points [$], int sizes [13], bit shuffle, int first_delay);
    int          first [13];
    logic [31:0] list [$];
    int          chunk;

    // find where each chunk starts, since Verilator mixes up arrays of queues
    first[0] = 0;
    for (int j = 1; j < chunk_count; j++) first[j] = first[j - 1] + sizes[j - 1];

    for (int k = 0; k < 2 * window_reach + 8; k++) begin
      chunk = k % (window_reach + 1);
      list.delete();
      for (int i = 0; i < sizes[chunk]; i++) list.push_back(points[first[chunk] + i]);
      if (k > window_reach) begin
        if (shuffle) shuffle_points(list);
        if (list.size() < 4 && chance(30)) list.insert(random_range(0, list.size()), list[random_range(0, list.size() - 1)]);
      end
      send(patch_of(list), k == 0 ? first_delay : 1);
    end
  endtask

  // 32 points on distinct slot-table entries, banks differing inside each chunk
  function automatic void spread_points(ref logic [31:0] points [$], input int first_set);
    points.delete();
    for (int i = 0; i < wave_lanes; i++) points.push_back(index_at((i % 4) * 128 + (first_set + i / 4) % 128));
  endfunction

  task automatic test_sharing();
    logic [31:0] base;
    logic [31:0] pool [$];
    logic [31:0] bank_pool [$];
    logic [31:0] stream [$];
    logic [31:0] points [$];
    logic [31:0] previous [$];
    int          pitches [10] = '{16, 17, 24, 32, 48, 64, 100, 128, 200, 256};
    int          loser_chunks [13] = '{4, 4, 4, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1};
    logic [31:0] points_before;
    logic [31:0] lanes_before;
    real         grid_share;
    int          missing;

    ready_mode = READY_ALWAYS;
    done_mode = DONE_IN_ORDER;
    done_latency_low = 2;
    done_latency_high = 8;
    wait_ready();
    $display("[%0d] sharing: window of %0d patches; table steps recall points %0d patches or more after they were placed",
             cycle, WINDOW_PATCHES, window_reach + 1);
    ahb_write(ADDR_IDLE_CLOSE, 24);
    l2_cycles(80);
    set_strict(1);

    step("quad strip of pitch 2 (review R1)");
    base = random32() & 32'h0FFF_FF00;
    for (int k = 0; k < 60; k++) send(make_patch(4, base + 2 * k, base + 2 * k + 1, base + 2 * k + 2, base + 2 * k + 3));
    pause_traffic(40);
    report_decisions("strip of pitch 2");

    step("quad strip of pitch 3 (review R1)");
    base = random32() & 32'h0FFF_FF00;
    for (int k = 0; k < 60; k++) send(make_patch(4, base + 3 * k, base + 3 * k + 1, base + 3 * k + 2, base + 3 * k + 3));
    pause_traffic(40);
    report_decisions("strip of pitch 3");
    check_counters("strips");
    points_before = last_counters[1];
    lanes_before = last_counters[2];

    step("regular grids with row pitches 16 to 256");
    foreach (pitches[i]) begin
      int columns = (pitches[i] - 1 < 48) ? pitches[i] - 1 : 48;
      base = random32() & 32'h0FFF_F000;
      for (int row = 0; row < 3; row++)
        for (int column = 0; column < columns; column++) begin
          logic [31:0] x = base + row * pitches[i] + column;
          send(make_patch(4, x, x + 1, x + pitches[i], x + pitches[i] + 1));
        end
    end
    pause_traffic(40);
    report_decisions("grids");
    check_counters("grids");
    grid_share = 1.0 - real'(last_counters[2] - lanes_before) / real'(last_counters[1] - points_before);
    $display("FIGURE grid_share_rate %0.4f", grid_share);

    step("random patches with heavy reuse");
    make_pool(pool, 40);
    for (int i = 0; i < 400; i++) send(pool_patch(pool, random_range(1, 4)), chance(10) ? random_range(2, 6) : 1);
    pause_traffic(40);
    report_decisions("heavy reuse");

    step("patches that conflict on slot-table banks, losers held by the window");
    // entry 10b to 10b+9 of the pool is in bank b
    for (int i = 0; i < 40; i++) bank_pool.push_back(with_bank(unique_index(), i / 10));
    for (int i = 0; i < 300; i++) begin
      int first_bank = random_range(0, 3);
      int second_bank = chance(50) ? first_bank : random_range(0, 3);
      logic [31:0] a = bank_pool[10 * first_bank + random_range(0, 9)];
      logic [31:0] b = bank_pool[10 * second_bank + random_range(0, 9)];
      logic [31:0] c = bank_pool[10 * first_bank + random_range(0, 9)];
      logic [31:0] d = bank_pool[10 * second_bank + random_range(0, 9)];
      send(make_patch(random_range(2, 4), a, b, c, d));
    end
    pause_traffic(40);
    report_decisions("bank conflicts in the window");

    step("bank losers recalled after the window lost them, so only owners find the table");
    for (int wave = 0; wave < 8; wave++) begin
      int banks [2];
      points.delete();
      for (int i = 0; i < wave_lanes; i++) begin
        if (i % 4 == 0) begin
          banks[0] = random_range(0, 3);
          banks[1] = chance(30) ? banks[0] : random_range(0, 3);
        end
        points.push_back(with_bank(unique_index(), banks[chance(50)]));
      end
      send_table_wave(points, loser_chunks, 1, 30);
    end
    pause_traffic(40);
    report_decisions("bank losers on the table path");
    require_decisions("bank losers on the table path", BY_TABLE, 20);
    require_decisions("bank losers on the table path", NEW_LOSER, 10);

    step("same-hash eviction one to five patches ahead of a lookup (review R3)");
    for (int distance = 1; distance <= 5; distance++) begin
      for (int variant = 0; variant < 3; variant++) begin
        logic [31:0] x = unique_index();
        logic [31:0] y = chance(50) ? x ^ 32'h4000_0000 : x ^ 32'h0000_8002;
        send(make_patch(1, x), 30);
        repeat (window_reach) send(make_patch(1, filler_index(x)));
        // variant 0 evicts x, variant 1 writes nothing there, variant 2 loses the bank to another point
        if (variant == 0) send(make_patch(1, y));
        else if (variant == 1) send(make_patch(1, filler_index(x)));
        else begin
          logic [31:0] z;
          do z = with_bank(unique_index(), table_bank(y)); while (table_address(z) == table_address(x));
          send(make_patch(2, z, y));
        end
        repeat (distance - 1) send(make_patch(1, filler_index(x)));
        send(make_patch(1, x));
      end
    end
    pause_traffic(40);
    report_decisions("evictions");
    require_decisions("evictions", BY_TABLE, 10);
    require_decisions("evictions", NEW_EVICTED, 5);

    step("every slot-table entry written and then hit through the table, two crossbar orders");
    wait_quiet();
    foreach (hypotheses[i]) for (int a = 0; a < TABLE_ENTRIES; a++) hypotheses[i].table_hit_seen[a] = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int wave = 0; wave < table_waves; wave++) begin
        points.delete();
        for (int i = 0; i < wave_lanes; i++) points.push_back(index_at(((i + wave + pass) % 4) * 128 + 8 * wave + i / 4));
        send_table_wave(points, full_chunks, pass, wave == 0 ? 30 : 1);
      end
    end
    pause_traffic(40);
    report_decisions("table sweep");
    require_decisions("table sweep", BY_TABLE, 2 * 16 * 54);
    if (!model_broken) begin
      missing = 0;
      for (int a = 0; a < TABLE_ENTRIES; a++) missing += !hypotheses[0].table_hit_seen[a];
      $display("[%0d] table sweep: %0d of %0d entries hit through the table", cycle, TABLE_ENTRIES - missing, TABLE_ENTRIES);
      if (missing != 0) fail($sformatf("table sweep: %0d slot-table entries never hit through the table", missing));
    end

    step("stale entries right behind a fit close, table hits right behind and well after it (review R2)");
    for (int behind = 0; behind < 3; behind++) begin
      spread_points(previous, 32 * behind);
      send_table_wave(previous, full_chunks, 0, 30);
      // the next wave's first patch closes the full wave, and an old point follows it closely
      spread_points(points, 32 * behind + 16);
      points[4 * behind] = previous[0];
      send_table_wave(points, full_chunks, 1, 1);
    end
    pause_traffic(40);
    report_decisions("fit closes");
    require_decisions("fit closes", NEW_STALE, 3);
    require_decisions("fit closes", BY_TABLE, 6 * 54);

    step("idle close at 24 against gaps of 23 to 26, then table hits behind it (review R2)");
    for (int gap = 23; gap <= 26; gap++) begin
      logic [31:0] x = unique_index();
      send(make_patch(1, x), 30);
      repeat (window_reach) send(make_patch(1, filler_index(x)));
      send(make_patch(1, x), gap);
      send(make_patch(2, filler_index(x), x));
      repeat (window_reach) send(make_patch(1, filler_index(x)));
      send(make_patch(1, x));
      // a table wave opened right behind the idle close, or by a fit close inside the idle time
      spread_points(points, random_range(0, 127));
      send_table_wave(points, full_chunks, 1, gap);
    end
    pause_traffic(40);
    report_decisions("idle closes");
    require_decisions("idle closes", NEW_STALE, 2);
    require_decisions("idle closes", BY_TABLE, 200);

    step("table hits in a stream with flushes, idle close off (review R2)");
    ahb_write(ADDR_IDLE_CLOSE, 0);
    l2_cycles(LINK_CYCLES + 10);
    stream.delete();
    for (int i = 0; i < 320; i++) stream.push_back(index_at((i % 4) * 128 + (i / 4) % 128));
    for (int i = 0; i < 320; i++) begin
      if (i <= window_reach) send(make_patch(1, stream[i]));
      else send(make_patch(2, stream[i - window_reach - 1], stream[i]));
      // stop the stream for a flush, then resume it
      if (i == 100) begin
        wait_sent();
        l2_cycles(10);
        request_flush();
        l2_cycles(LINK_CYCLES + 10);
      end
    end
    repeat (3) begin
      l2_cycles(random_range(5, 30));
      request_flush();
    end
    drain();
    report_decisions("stream with flushes");
    require_decisions("stream with flushes", NEW_STALE, 10);
    require_decisions("stream with flushes", BY_TABLE, 50);
    ahb_write(ADDR_IDLE_CLOSE, 24);
    l2_cycles(LINK_CYCLES + 10);
    check_counters("sharing");
    set_strict(0);
  endtask

  task automatic test_backpressure();
    logic [31:0] pool [$];
    int          first;
    int          last;
    int          tags [$];
    real         rate;
    int          sent_before;

    ready_mode = READY_PERIODIC;
    done_mode = DONE_IN_ORDER;
    done_latency_low = 2;
    done_latency_high = 6;
    wait_ready();
    set_strict(1);

    step("shader launch not ready 8 of every 64 cycles at full rate");
    first = arrival_log.size() + 50;
    for (int i = 0; i < 1200; i++) send(distinct_patch(4));
    wait_sent();
    last = arrival_log.size() - 50;
    rate = 4.0 * (last - first) / real'(arrival_log[last] - arrival_log[first]);
    $display("[%0d] throughput with periodic shader-launch stalls: %0.3f points per cycle, %0d stalled beats",
             cycle, rate, north_stall_cycles);
    if (rate < 4.0) fail($sformatf("periodic stalls lowered the intake rate to %0.3f points per cycle", rate));
    wait_quiet();
    set_strict(0);

    step("random shader-launch stalls with shared points");
    ready_mode = READY_RANDOM;
    ready_percent = 55;
    done_mode = DONE_ANY_ORDER;
    done_latency_high = 20;
    vf_bubble_percent = 10;
    make_pool(pool, 30);
    for (int i = 0; i < 500; i++) send(pool_patch(pool, random_range(1, 4)));
    wait_quiet();
    vf_bubble_percent = 0;

    step("wave tags used up with wave-dones held back");
    ready_mode = READY_ALWAYS;
    done_mode = DONE_HOLD;
    sent_before = observed_waves.size();
    for (int i = 0; i < 200; i++) send(distinct_patch(4));
    while (ready_low_run < 64 && send_queue.size() > 0) @(posedge l2_clk);
    l2_cycles(100);
    $display("[%0d] intake stalled with %0d waves outstanding, %0d patches waiting to be offered", cycle,
             outstanding_count(), send_queue.size());
    if (ready_low_run < 64) fail("intake did not stall with every wave tag in use");
    if (outstanding_count() != 15)
      fail($sformatf("%0d waves outstanding when intake stalled, expected 15 with the 16th open", outstanding_count()));
    done_mode = DONE_ANY_ORDER;
    done_latency_low = 1;
    done_latency_high = 4;
    wait_quiet();
    step("intake resumed and every record arrived");

    step("wave tags used up with patch limit 2 and random stalls");
    ahb_write(ADDR_PATCH_LIMIT, 2);
    l2_cycles(80);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    done_mode = DONE_HOLD;
    for (int i = 0; i < 80; i++) send(distinct_patch(random_range(1, 4)));
    wait_outstanding(15);
    l2_cycles(100);
    if (outstanding_count() != 15) fail($sformatf("%0d waves outstanding, expected 15", outstanding_count()));
    outstanding_tags(tags);
    while (tags.size() > 0) begin
      int pick = random_range(0, tags.size() - 1);
      scripted_dones.push_back(tags[pick]);
      tags.delete(pick);
    end
    done_mode = DONE_IN_ORDER;
    wait_quiet();
    ahb_write(ADDR_PATCH_LIMIT, 32);
    ready_mode = READY_ALWAYS;
    l2_cycles(80);

    // One-point patches fill every wave to 32 patches. With the sixteenth tag open no next tag
    // is free, so that wave keeps its first patch and the next one waits at allocation.
    step("intake filled to capacity with shader launch never ready");
    ready_mode = READY_NEVER;
    for (int i = 0; i < 600; i++) send(distinct_patch(1));
    while (ready_low_run < 200 && send_queue.size() > 0) @(posedge l2_clk);
    l2_cycles(200);
    $display("[%0d] intake stalled with %0d patches between intake and release, %0d waiting to be offered",
             cycle, in_flight, send_queue.size());
    if (ready_low_run < 200) fail("intake did not stall with shader launch never ready");
    if (in_flight < 15 * 32 + 1)
      fail($sformatf("%0d patches between intake and release at capacity, expected 15 waves of 32 and more", in_flight));
    ready_mode = READY_ALWAYS;
    wait_quiet();
    step("shader launch ready again and every record arrived");
    check_counters("backpressure");
  endtask

  task automatic held_waves(int waves, int patches_per_wave, bit reverse, bit spread, int extra = 0);
    int tags [$];
    done_mode = DONE_HOLD;
    for (int i = 0; i < waves * patches_per_wave + extra; i++) send(distinct_patch(32 / patches_per_wave < 4 ? 32 / patches_per_wave : 4));
    wait_outstanding(waves);
    l2_cycles(10);
    outstanding_tags(tags);
    if (reverse) tags.reverse();
    foreach (tags[i]) begin
      scripted_dones.push_back(tags[i]);
      if (spread) repeat (random_range(0, 3)) scripted_dones.push_back(-1);
    end
    if (extra > 0) done_mode = DONE_IN_ORDER;
    wait_quiet();
    done_mode = DONE_IN_ORDER;
  endtask

  task automatic test_dones();
    logic [31:0] pool [$];

    ready_mode = READY_ALWAYS;
    done_latency_low = 1;
    done_latency_high = 4;
    wait_ready();

    step("six waves, wave-dones back to back in closing order");
    held_waves(6, 8, 0, 0);
    report_latency("back to back");

    step("six waves, wave-dones back to back in reverse order");
    held_waves(6, 8, 1, 0);
    report_latency("reverse order");

    step("six waves, wave-dones in reverse order with gaps");
    held_waves(6, 8, 1, 1);
    report_latency("reverse order with gaps");

    step("random order and latency");
    done_mode = DONE_ANY_ORDER;
    done_latency_high = 40;
    make_pool(pool, 60);
    for (int i = 0; i < 400; i++) send(pool_patch(pool, random_range(1, 4)));
    wait_quiet();
    report_latency("random order");

    step("wave-done on the edge that takes beat 3, with shader-launch stalls");
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    done_mode = DONE_IN_ORDER;
    early_done_percent = 100;
    early_dones = 0;
    for (int i = 0; i < 300; i++) send(distinct_patch(random_range(1, 4)));
    wait_quiet();
    early_done_percent = 0;
    ready_mode = READY_ALWAYS;
    $display("[%0d] %0d wave-dones taken on the edge that took their wave's beat 3", cycle, early_dones);
    if (early_dones < 5) fail($sformatf("only %0d wave-dones on the edge of beat 3, the step needs 5", early_dones));
    report_latency("dones on the edge of beat 3");

    step("bad wave-dones: tags not outstanding and duplicates");
    done_mode = DONE_IN_ORDER;
    done_latency_high = 6;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    bad_done_requests = 30;
    duplicate_done_requests = 10;
    for (int i = 0; i < 300; i++) send(distinct_patch(random_range(1, 4)));
    wait_sent();
    while ((bad_done_requests > 0 || duplicate_done_requests > 0) && release_queue.size() > 0) @(posedge l2_clk);
    wait_quiet();
    bad_done_requests = 0;
    duplicate_done_requests = 0;
    ready_mode = READY_ALWAYS;

    step("patch limit 1, wave-dones in consecutive cycles");
    ahb_write(ADDR_PATCH_LIMIT, 1);
    l2_cycles(80);
    held_waves(12, 1, 0, 0);
    report_latency("patch limit 1 in order");
    held_waves(12, 1, 1, 0);
    report_latency("patch limit 1 reverse order");

    // The patches behind the held waves wait at the west port, so new one-patch waves close and
    // store lane-map words in the cycles in which the release reads them back to back.
    step("patch limit 1, every wave tag in use, wave-dones back to back while new waves close");
    held_waves(15, 1, 0, 0, 40);
    report_latency("patch limit 1 with closes during the release");
    ahb_write(ADDR_PATCH_LIMIT, 32);
    l2_cycles(80);
    check_counters("dones");
  endtask

  task automatic test_errors();
    logic [31:0] pool [$];

    ready_mode = READY_ALWAYS;
    done_mode = DONE_IN_ORDER;
    done_latency_low = 1;
    done_latency_high = 10;
    wait_ready();

    step("malformed point counts 0, 5, 6 and 7 among valid patches");
    make_pool(pool, 50);
    for (int i = 0; i < 300; i++) begin
      patch_t p = pool_patch(pool, 1);
      p.header[2:0] = random32();
      send(p);
    end
    bad_done_requests = 25;
    duplicate_done_requests = 5;
    wait_sent();
    while ((bad_done_requests > 0 || duplicate_done_requests > 0) && release_queue.size() > 0) @(posedge l2_clk);
    wait_quiet();
    check_counters("malformed and bad wave-dones");

    step("every malformed count in a row, then bad dones alone");
    for (int raw = 0; raw < 8; raw++) begin
      patch_t p = distinct_patch(4);
      p.header[2:0] = raw;
      send(p);
    end
    wait_quiet();
    bad_done_requests = 8;
    while (bad_done_requests > 0) @(posedge l2_clk);
    l2_cycles(10);
    check_counters("second snapshot");
  endtask

  task automatic test_closes();
    logic [31:0] pool [$];
    int          delays [9] = '{1, 1, 1, 2, 5, 8, 9, 10, 30};
    logic [31:0] status;
    int          polls;

    ready_mode = READY_ALWAYS;
    done_mode = DONE_IN_ORDER;
    done_latency_low = 1;
    done_latency_high = 6;
    wait_ready();

    step("no wave without traffic, and a flush with no open wave (review R9)");
    l2_cycles(300);
    request_flush();
    l2_cycles(150);
    if (observed_waves.size() != 0) fail("a wave was sent with no patch taken");

    step("idle close at 8 cycles, gaps around the limit");
    ahb_write(ADDR_IDLE_CLOSE, 8);
    l2_cycles(80);
    set_strict(1);
    make_pool(pool, 40);
    for (int i = 0; i < 120; i++) send(pool_patch(pool, random_range(1, 4)), delays[random_range(0, 8)]);
    pause_traffic(20);

    step("idle close at 1 cycle");
    ahb_write(ADDR_IDLE_CLOSE, 1);
    l2_cycles(80);
    for (int burst = 0; burst < 12; burst++) begin
      send(pool_patch(pool, random_range(1, 4)), random_range(2, 4));
      repeat (5) send(pool_patch(pool, random_range(1, 4)));
    end
    pause_traffic(20);

    step("idle close at 100 cycles, gaps of 99 to 102");
    ahb_write(ADDR_IDLE_CLOSE, 100);
    l2_cycles(80);
    for (int gap = 99; gap <= 102; gap++) begin
      repeat (3) send(pool_patch(pool, random_range(1, 4)));
      send(pool_patch(pool, random_range(1, 4)), gap);
    end
    pause_traffic(120);

    step("idle close disabled, long gaps, then a flush");
    ahb_write(ADDR_IDLE_CLOSE, 0);
    l2_cycles(80);
    for (int i = 0; i < 4; i++) send(pool_patch(pool, random_range(1, 4)), 150);
    pause_traffic(60);
    request_flush();
    l2_cycles(100);
    wait_quiet();

    step("flush in mid-traffic, twice merged, and its busy flag");
    for (int i = 0; i < 300; i++) send(pool_patch(pool, random_range(1, 4)));
    l2_cycles(random_range(40, 80));
    request_flush();
    l2_cycles(random_range(60, 90));
    ahb_write_read(ADDR_COMMAND, 32'h1, ADDR_STATUS, status);
    if (status[2] !== 1'b1) fail($sformatf("FLUSH_BUSY not set right after a flush request: STATUS %h", status));
    ahb_write(ADDR_COMMAND, 32'h1);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[2] === 1'b1 && polls < 40);
    if (status[2] !== 1'b0) fail("FLUSH_BUSY never fell");
    ahb_write_read(ADDR_COMMAND, 32'h0, ADDR_STATUS, status);
    if (status[2] !== 1'b0 || status[0] !== 1'b0) fail($sformatf("writing 0 to COMMAND set STATUS %h", status));
    wait_sent();
    request_flush();
    l2_cycles(100);
    wait_quiet();
    set_strict(0);

    step("patch limit, sharing enable and idle time changed in mid-traffic (review R6)");
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    for (int i = 0; i < 1500; i++) send(pool_patch(pool, random_range(1, 4)), chance(4) ? random_range(2, 40) : 1);
    while (send_queue.size() > 0) begin
      l2_cycles(random_range(100, 250));
      case (random_range(0, 3))
        0: ahb_write(ADDR_PATCH_LIMIT, random_range(1, 32));
        1: ahb_write(ADDR_CONTROL, !reg_share);
        2: ahb_write(ADDR_IDLE_CLOSE, random_range(0, 40));
        default: request_flush();
      endcase
    end
    wait_sent();
    set_config(1, 32, 64);
    drain();
    ready_mode = READY_ALWAYS;
    check_counters("closes");
  endtask

  task automatic traffic_burst(ref logic [31:0] pool [$], input int count);
    for (int i = 0; i < count; i++) send(pool_patch(pool, random_range(1, 4)));
  endtask

  task automatic keep_offer_pending(ref logic [31:0] pool [$]);
    if (send_queue.size() == 0 && !offering) send(pool_patch(pool, random_range(1, 4)));
  endtask

  task automatic test_resets();
    logic [31:0] pool [$];
    logic [31:0] value;
    logic [31:0] status;
    ahb_op_t     op;
    ahb_result_t result;
    int          polls;
    int          limit = random_range(3, 7);

    ready_mode = READY_RANDOM;
    ready_percent = 80;
    done_mode = DONE_ANY_ORDER;
    done_latency_low = 1;
    done_latency_high = 12;
    wait_ready();
    make_pool(pool, 30);

    step($sformatf("L2 reset in mid-traffic with patch limit %0d kept across it", limit));
    set_config(1, limit, 30);
    l2_cycles(80);
    traffic_burst(pool, 500);
    l2_cycles(random_range(150, 300));
    stale_dones = 1;
    l2_reset_assert(0.1 + 0.8 * (random32() % 100) / 100.0);
    l2_cycles(random_range(2, 12));
    keep_offer_pending(pool);
    l2_reset_release(0.1 + 0.8 * (random32() % 100) / 100.0);
    wait_ready();
    if (!ready_first_take) fail("no patch offered when vf_ready first rose");
    l2_cycles(3);
    stale_dones = 0;
    wait_quiet();
    check_counters("after the L2 reset");

    step("second L2 reset with wave-dones held");
    done_mode = DONE_HOLD;
    traffic_burst(pool, 300);
    l2_cycles(random_range(100, 200));
    stale_dones = 1;
    l2_reset_assert(0.1 + 0.8 * (random32() % 100) / 100.0);
    l2_cycles(random_range(1, 5));
    keep_offer_pending(pool);
    l2_reset_release(0.1 + 0.8 * (random32() % 100) / 100.0);
    done_mode = DONE_ANY_ORDER;
    wait_ready();
    l2_cycles(3);
    stale_dones = 0;
    wait_quiet();
    check_counters("after the second L2 reset");

    step("scan mode: l2_rst_n reaches the L2 logic without the synchronizer");
    ready_mode = READY_ALWAYS;
    done_mode = DONE_ANY_ORDER;
    scan_mode = 1'b1;
    traffic_burst(pool, 200);
    l2_cycles(random_range(60, 120));
    l2_reset_assert(0.1 + 0.8 * (random32() % 100) / 100.0);
    l2_cycles(random_range(2, 6));
    keep_offer_pending(pool);
    l2_reset_release(0.1 + 0.8 * (random32() % 100) / 100.0);
    wait_ready();
    traffic_burst(pool, 100);
    wait_quiet();
    check_counters("scan mode");
    scan_mode = 1'b0;

    step("AHB-Lite reset in mid-traffic, a write in its wait state, a transfer in the first cycle after it");
    set_config(0, 6, 20);
    ready_mode = READY_RANDOM;
    traffic_burst(pool, 600);
    l2_cycles(random_range(100, 200));
    op = word_op(ADDR_PATCH_LIMIT, 1, 9);
    op.reset_after_address = 1;
    ahb_issue(op, result);
    if (!result.dropped) fail("write cut by ahb_hresetn was not dropped");
    cfg_cycles(random_range(2, 6));
    ahb_write(ADDR_CONTROL, 32'h0);
    ahb_read(ADDR_IDLE_CLOSE, value);
    ahb_reset_release_with(word_op(ADDR_PATCH_LIMIT, 1, 11), result);
    if (result.error || result.dropped) fail("the transfer in the first cycle after ahb_hresetn rose was not served");
    ahb_read(ADDR_PATCH_LIMIT, value);
    if (value !== 32'd11) fail($sformatf("PATCH_LIMIT reads %0d after the reset and a write of 11", value));
    ahb_read(ADDR_CONTROL, value);
    ahb_read(ADDR_IDLE_CLOSE, value);
    wait_quiet();
    check_counters("after the AHB-Lite reset");

    step("overlapping resets: AHB-Lite first, L2 released last");
    traffic_burst(pool, 200);
    l2_cycles(100);
    ahb_reset_assert();
    l2_reset_assert(0.3);
    cfg_cycles(3);
    ahb_reset_release();
    keep_offer_pending(pool);
    l2_reset_release(0.6);
    wait_ready();
    $display("[%0d] overlap, AHB-Lite reset first: vf_ready %0d cycles after the synchronizer released", cycle, ready_delay);
    wait_quiet();

    step("overlapping resets: L2 first, L2 released inside the AHB-Lite reset (review R7)");
    ahb_write(ADDR_PATCH_LIMIT, 4);
    traffic_burst(pool, 200);
    l2_cycles(100);
    l2_reset_assert(0.7);
    cfg_cycles(2);
    ahb_reset_assert();
    cfg_cycles(2);
    keep_offer_pending(pool);
    l2_reset_release(0.2);
    wait_ready();
    $display("[%0d] overlap, L2 released inside the AHB-Lite reset: vf_ready %0d cycles after the synchronizer released",
             cycle, ready_delay);
    l2_cycles(200);
    ahb_reset_release_with(word_op(ADDR_IDLE_CLOSE, 0, 0), result);
    if (result.error || result.dropped || result.data !== 32'd64)
      fail($sformatf("first read after ahb_hresetn rose: error %0d data %0d", result.error, result.data));
    wait_quiet();

    step("overlapping resets: AHB-Lite reset inside an L2 reset");
    traffic_burst(pool, 200);
    l2_cycles(100);
    l2_reset_assert(0.4);
    cfg_cycles(2);
    ahb_reset_assert();
    cfg_cycles(3);
    ahb_reset_release();
    cfg_cycles(2);
    keep_offer_pending(pool);
    l2_reset_release(0.9);
    wait_ready();
    $display("[%0d] overlap, AHB-Lite reset inside the L2 reset: vf_ready %0d cycles after the synchronizer released",
             cycle, ready_delay);
    wait_quiet();
    check_counters("after the overlapping resets");
  endtask

  task automatic test_requests();
    logic [31:0] pool [$];
    logic [31:0] status;
    int          polls;
    int          waited;

    ready_mode = READY_ALWAYS;
    done_mode = DONE_IN_ORDER;
    done_latency_low = 1;
    done_latency_high = 6;
    wait_ready();
    make_pool(pool, 40);

    step("configuration written during an L2 reset applies from the first patch after it");
    set_config(1, 3, 30);
    l2_cycles(80);
    traffic_burst(pool, 100);
    l2_cycles(50);
    l2_reset_assert(0.5);
    set_config(0, 7, 12);
    l2_cycles(60);
    keep_offer_pending(pool);
    l2_reset_release(0.3);
    wait_ready();
    traffic_burst(pool, 100);
    wait_quiet();
    check_counters("after the configuration change during the reset");

    step("flush requested during an L2 reset is dropped");
    ahb_write(ADDR_IDLE_CLOSE, 0);
    l2_cycles(80);
    traffic_burst(pool, 100);
    l2_cycles(50);
    l2_reset_assert(0.5);
    request_flush();
    l2_cycles(60);
    keep_offer_pending(pool);
    l2_reset_release(0.3);
    wait_ready();
    set_strict(1);
    traffic_burst(pool, 300);
    wait_sent();
    set_strict(0);
    request_flush();
    wait_quiet();
    check_counters("after the dropped flush");

    step("snapshot requested during an L2 reset is dropped, at four points in the reset");
    for (int attempt = 0; attempt < 4; attempt++) begin
      l2_reset_assert(0.5);
      l2_cycles(1 + 17 * attempt);
      ahb_write(ADDR_COMMAND, 32'h2);
      read_status(status);
      $display("[%0d] STATUS %h right after the request, during the L2 reset", cycle, status);
      l2_cycles(80 - 17 * attempt);
      l2_reset_release(0.3);
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (status[0] === 1'b1 && polls < 60);
      $display("[%0d] STATUS %h after the L2 reset and %0d reads", cycle, status, polls);
      if (status[0] !== 1'b0 || status[1] !== 1'b0)
        fail($sformatf("snapshot requested during an L2 reset ended with STATUS %h, expected not busy and not valid", status));
      wait_ready();
      traffic_burst(pool, 20);
      drain();
    end
    check_counters("after the dropped snapshots");

    step("register writes 0 to 60 cycles before the release: in the copy, or within the link time when late");
    for (int attempt = 0; attempt < 6; attempt++) begin
      int     lead = 10 * attempt;
      longint written;
      l2_reset_assert(0.5);
      l2_cycles(20);
      ahb_write(ADDR_PATCH_LIMIT, random_range(2, 9));
      written = cycle;
      l2_cycles(lead);
      l2_reset_release(0.3);
      wait_ready();
      $display("[%0d] PATCH_LIMIT written %0d cycles before the synchronizer released, %0d configurations in reach",
               cycle, release_edge - written, config_history.size());
      traffic_burst(pool, 40);
      drain();
    end
    check_counters("after the writes near the release");

    step("cfg_clk held low across an L2 reset, stopped at eight points of a configuration round");
    waited = 0;
    for (int point = 0; point < 8; point++) begin
      int limit_value = 2 + point;
      l2_reset_assert(0.5);
      // written during the reset, so only a copy taken after the release holds it
      set_config(point % 2, limit_value, 30 + point);
      l2_cycles(LINK_CYCLES + 10);
      cfg_cycles(point);
      cfg_clock_run = 0;
      wait (cfg_clk == 1'b0);
      keep_offer_pending(pool);
      l2_reset_release(0.3);
      polls = 0;
      repeat (200) begin
        @(posedge l2_clk);
        if (vf_ready === 1'b0) polls++;
      end
      if (ready_seen) begin
        $display("[%0d] cfg_clk stopped at point %0d: vf_ready rose %0d cycles after the release, from the round left on the link",
                 cycle, point, ready_delay);
      end else begin
        waited++;
        $display("[%0d] cfg_clk stopped at point %0d: vf_ready low for the 200 cycles after the release", cycle, point);
      end
      cfg_clock_run = 1;
      @(posedge cfg_clk);
      if (!ready_seen) cfg_restart_cycle = cycle;
      wait_ready(60);
      traffic_burst(pool, 12);
      wait_sent();
      l2_cycles(LINK_CYCLES);
      request_flush();
      wait_quiet();
      if (!model_broken && hypotheses.size() > 0) begin
        $display("[%0d] waves after the release were opened with %s", cycle, config_text(hypotheses[0].cfg));
        if (hypotheses[0].cfg.share != point % 2 || hypotheses[0].cfg.limit != limit_value || hypotheses[0].cfg.idle != 30 + point)
          fail("the waves after the release did not use the configuration written during the reset");
      end
    end
    $display("[%0d] vf_ready waited for the restarted cfg_clk at %0d of 8 stop points", cycle, waited);

    step("snapshot in mid-traffic: the six counters are copied at one edge and then held");
    begin
      logic [11:0] address [6] = '{ADDR_PATCHES, ADDR_POINTS, ADDR_LANES, ADDR_WAVES, ADDR_MALFORMED, ADDR_BAD_DONES};
      logic [31:0] first [6];
      logic [31:0] second [6];
      longint      patches_before;
      longint      points_before;
      longint      patches_after;
      for (int i = 0; i < 900; i++) send(distinct_patch(4));
      l2_cycles(100);
      patches_before = patches_total;
      points_before = points_total;
      ahb_write(ADDR_COMMAND, 32'h2);
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (status[0] === 1'b1 && polls < 40);
      patches_after = patches_total;
      if (status[1:0] !== 2'b10) fail($sformatf("snapshot in mid-traffic ended with STATUS %h", status));
      for (int i = 0; i < 6; i++) ahb_read(address[i], first[i]);
      l2_cycles(60);
      for (int i = 0; i < 6; i++) ahb_read(address[i], second[i]);
      $display("[%0d] snapshot between %0d and %0d patches: PATCHES %0d POINTS %0d LANES %0d WAVES %0d", cycle,
               patches_before, patches_after, first[0], first[1], first[2], first[3]);
      for (int i = 0; i < 6; i++)
        if (second[i] !== first[i]) fail($sformatf("counter %h changed from %0d to %0d with no new snapshot", address[i], first[i], second[i]));
      if (first[0] < patches_before || first[0] > patches_after)
        fail($sformatf("PATCHES %0d outside the %0d to %0d taken while the snapshot was in flight", first[0], patches_before, patches_after));
      else if (longint'(first[1]) - points_before != 4 * (longint'(first[0]) - patches_before))
        fail($sformatf("POINTS %0d and PATCHES %0d were not copied at one edge", first[1], first[0]));
      wait_quiet();
    end
    set_config(1, 32, 64);
    l2_cycles(LINK_CYCLES + 10);

    // A flush and a snapshot written together ride one round and act on one edge, so the copy
    // holds no lane placed after the flush cycle. With one-point patches of the stream that bound
    // is the number of patches up to the end of the wave cut short, plus the one opening the next.
    step("flush and snapshot in one write in a steady stream: LANES holds nothing placed after the flush");
    begin
      int          sizes [$];
      logic [31:0] copied;
      longint      lanes_before;
      int          split;
      int          known = 0;
      for (int attempt = 0; attempt < 4; attempt++) begin
        lanes_before = (hypotheses.size() > 0) ? hypotheses[0].lanes_placed : 0;
        record_tags.delete();
        log_record_tags = 1;
        for (int i = 0; i < 160; i++) send(distinct_patch(1));
        l2_cycles(random_range(10, 40));
        ahb_write(ADDR_COMMAND, 32'h3);
        polls = 0;
        do begin
          read_status(status);
          polls++;
        end while (status[0] === 1'b1 && polls < 40);
        if (status[1:0] !== 2'b10) fail($sformatf("snapshot with a flush ended with STATUS %h", status));
        ahb_read(ADDR_LANES, copied);
        drain();
        log_record_tags = 0;

        // find the wave that the flush cut short; the drain closes the last one
        sizes.delete();
        foreach (record_tags[i]) begin
          if (i == 0 || record_tags[i] != record_tags[i - 1]) sizes.push_back(1);
          else sizes[sizes.size() - 1]++;
        end
        split = -1;
        for (int w = 0, total = 0; w + 1 < sizes.size() && split < 0; w++) begin
          total += sizes[w];
          if (sizes[w] < 32) split = total;
        end
        if (split < 0) begin
          $display("[%0d] attempt %0d: the flush fell on a full wave, so the split is not known", cycle, attempt);
          continue;
        end
        if (model_broken) continue;
        known++;
        $display("[%0d] attempt %0d: the flush split the stream after %0d patches, the copy holds %0d of its lanes",
                 cycle, attempt, split, longint'(copied) - lanes_before);
        if (longint'(copied) - lanes_before > split + 1)
          fail($sformatf("snapshot holds %0d lanes of the stream, but only %0d were placed up to the flush",
                         longint'(copied) - lanes_before, split + 1));
      end
      if (known < 2) fail($sformatf("only %0d of 4 flushes split a wave", known));
    end

    check_counters("after the stopped configuration clock");
  endtask

  task automatic check_read(logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected) fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  task automatic test_ahb();
    logic [11:0] unmapped [8] = '{12'h018, 12'h01C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] unaligned [7] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h00A, 12'h00D};
    logic [11:0] read_only_list [8] = '{ADDR_ID, ADDR_STATUS, ADDR_PATCHES, ADDR_POINTS, ADDR_LANES, ADDR_WAVES,
                                        ADDR_MALFORMED, ADDR_BAD_DONES};
    logic [31:0] value;
    logic [31:0] status;
    ahb_op_t     op;
    ahb_result_t result;
    ahb_op_t     batch [$];
    int          polls;

    ready_mode = READY_ALWAYS;
    done_mode = DONE_IN_ORDER;
    wait_ready();

    step("reset values");
    check_read(ADDR_ID, ID_VALUE);
    check_read(ADDR_CONTROL, 32'h1);
    check_read(ADDR_PATCH_LIMIT, 32'd32);
    check_read(ADDR_IDLE_CLOSE, 32'd64);
    check_read(ADDR_COMMAND, 32'h0);
    check_read(ADDR_STATUS, 32'h0);
    foreach (read_only_list[i]) if (i >= 2) check_read(read_only_list[i], 32'h0);

    step("writes and reads of every register, reserved bits and field limits");
    ahb_write(ADDR_CONTROL, 32'h0);
    ahb_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    ahb_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    ahb_write(ADDR_CONTROL, 32'h1);
    ahb_write(ADDR_PATCH_LIMIT, 1);
    ahb_write(ADDR_PATCH_LIMIT, 32);
    ahb_write(ADDR_PATCH_LIMIT, 17);
    ahb_write(ADDR_PATCH_LIMIT, 0, 1);
    ahb_write(ADDR_PATCH_LIMIT, 33, 1);
    ahb_write(ADDR_PATCH_LIMIT, 63, 1);
    ahb_write(ADDR_PATCH_LIMIT, 64, 1);
    ahb_write(ADDR_PATCH_LIMIT, 32'h8000_0011, 1);
    check_read(ADDR_PATCH_LIMIT, 32'd17);
    ahb_write(ADDR_IDLE_CLOSE, 0);
    ahb_write(ADDR_IDLE_CLOSE, 4095);
    ahb_write(ADDR_IDLE_CLOSE, 4096, 1);
    ahb_write(ADDR_IDLE_CLOSE, 32'hFFFF_FFFF, 1);
    ahb_write(ADDR_IDLE_CLOSE, 32'h0001_0005, 1);
    check_read(ADDR_IDLE_CLOSE, 32'd4095);
    ahb_write(ADDR_IDLE_CLOSE, 77);
    ahb_write(ADDR_COMMAND, 32'h0);
    ahb_write(ADDR_COMMAND, 32'hFFFF_FFF8);
    check_read(ADDR_COMMAND, 32'h0);
    check_read(ADDR_STATUS, 32'h0);
    foreach (read_only_list[i]) ahb_write(read_only_list[i], random32(), 1);
    check_read(ADDR_ID, ID_VALUE);

    step("unmapped, unaligned and narrow transfers get ERROR");
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], random32(), 1);
      ahb_read(unmapped[i], value, 1);
    end
    foreach (unaligned[i]) begin
      ahb_write(unaligned[i], 32'd5, 1);
      ahb_read(unaligned[i], value, 1);
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      op = word_op(ADDR_PATCH_LIMIT, 1, 5);
      op.size = size;
      ahb_issue(op, result);
      if (!result.error) fail($sformatf("write with hsize %0d not refused", size));
      op = word_op(ADDR_CONTROL, 0, 0);
      op.size = size;
      ahb_issue(op, result);
      if (!result.error) fail($sformatf("read with hsize %0d not refused", size));
    end
    check_read(ADDR_PATCH_LIMIT, 32'd17);

    step("read right behind a write to the same register");
    ahb_write_read(ADDR_CONTROL, 32'h0, ADDR_CONTROL, value);
    if (value !== 32'h0) fail($sformatf("CONTROL right behind a write of 0 reads %h", value));
    ahb_write_read(ADDR_PATCH_LIMIT, 32'd9, ADDR_PATCH_LIMIT, value);
    if (value !== 32'd9) fail($sformatf("PATCH_LIMIT right behind a write of 9 reads %0d", value));
    ahb_write_read(ADDR_IDLE_CLOSE, 32'd1234, ADDR_IDLE_CLOSE, value);
    if (value !== 32'd1234) fail($sformatf("IDLE_CLOSE right behind a write of 1234 reads %0d", value));
    ahb_write_read(ADDR_PATCH_LIMIT, 32'd40, ADDR_PATCH_LIMIT, value, 1);
    if (value !== 32'd9) fail($sformatf("PATCH_LIMIT right behind a refused write reads %0d", value));

    step("pipelined mix of transfers, IDLE and BUSY cycles, other slaves");
    for (int i = 0; i < 60; i++) begin
      int kind = random_range(0, 9);
      logic [11:0] address;
      case (random_range(0, 5))
        0: address = unmapped[random_range(0, 7)];
        1: address = unaligned[random_range(0, 6)];
        2: address = read_only_list[random_range(0, 7)];
        default: address = 12'h004 * random_range(1, 4);
      endcase
      op = word_op(address, chance(50), chance(50) ? random_range(0, 40) : random32());
      if (address == ADDR_COMMAND) op.data[1:0] = 2'b00;
      if (kind == 0) op.trans = 2'b00;
      if (kind == 1) op.trans = 2'b01;
      if (kind == 2) begin
        op.select = 0;
        op.other_waits = random_range(0, 3);
      end
      if (kind == 3) op.size = random_range(0, 7);
      batch.push_back(op);
    end
    foreach (batch[i]) ahb_ops.push_back(batch[i]);
    foreach (batch[i]) ahb_wait_result(batch[i].id, result);
    cfg_cycles(4);
    check_read(ADDR_CONTROL, {31'b0, reg_share});
    check_read(ADDR_PATCH_LIMIT, reg_limit);

    step("transfer held off by another slave's wait states");
    for (int waits = 0; waits < 4; waits++) begin
      op = word_op(ADDR_IDLE_CLOSE, 0, 0);
      op.select = 0;
      op.other_waits = waits;
      ahb_ops.push_back(op);
      op = word_op(ADDR_IDLE_CLOSE, 1, 100 + waits);
      ahb_ops.push_back(op);
      op = word_op(ADDR_IDLE_CLOSE, 0, 0);
      ahb_issue(op, result);
      if (result.data !== 100 + waits) fail($sformatf("IDLE_CLOSE reads %0d after a write behind another slave", result.data));
    end

    step("snapshot busy and valid, merged snapshot, flush busy");
    set_config(1, 32, 64);
    l2_cycles(80);
    for (int i = 0; i < 24; i++) send(distinct_patch(random_range(1, 4)));
    wait_sent();
    l2_cycles(40);
    request_flush();
    wait_quiet();
    check_counters("counters");
    // a merged request may find the first snapshot finished, so only the end state is fixed
    ahb_ops.push_back(word_op(ADDR_COMMAND, 1, 32'h2));
    ahb_write_read(ADDR_COMMAND, 32'h2, ADDR_STATUS, status);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[0] === 1'b1 && polls < 40);
    if (status[1:0] !== 2'b10) fail($sformatf("merged snapshot ended with STATUS %h", status));
    check_read(ADDR_PATCHES, last_counters[0]);
    ahb_write_read(ADDR_COMMAND, 32'h1, ADDR_STATUS, status);
    if (status[2] !== 1'b1) fail($sformatf("FLUSH_BUSY not set right after a flush request: STATUS %h", status));
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[2] === 1'b1 && polls < 40);
    if (status[2] !== 1'b0) fail("FLUSH_BUSY never fell");

    step("AHB-Lite reset returns every register to its reset value");
    set_config(0, 3, 500);
    ahb_reset_assert();
    cfg_cycles(2);
    op = word_op(ADDR_CONTROL, 1, 0);
    ahb_issue(op, result);
    if (!result.dropped) fail("a write during ahb_hresetn was not ignored");
    cfg_cycles(2);
    ahb_reset_release_with(word_op(ADDR_CONTROL, 0, 0), result);
    if (result.error || result.dropped || result.data !== 32'h1)
      fail($sformatf("first read after ahb_hresetn rose: error %0d dropped %0d data %h", result.error, result.dropped, result.data));
    check_read(ADDR_PATCH_LIMIT, 32'd32);
    check_read(ADDR_IDLE_CLOSE, 32'd64);
    check_read(ADDR_STATUS, 32'h0);
    foreach (read_only_list[i]) if (i >= 2) check_read(read_only_list[i], 32'h0);
    l2_cycles(80);
    for (int i = 0; i < 24; i++) send(distinct_patch(random_range(1, 4)));
    wait_quiet();
  endtask

  task automatic test_random();
    logic [31:0] pool [$];
    ready_mode = READY_ALWAYS;
    wait_ready();
    for (int round = 0; round < 10; round++) begin
      int kind = random_range(0, 4);
      int count = random_range(100, 400);
      ready_mode = ready_mode_t'(random_range(0, 2));
      ready_percent = random_range(30, 95);
      done_mode = chance(50) ? DONE_IN_ORDER : DONE_ANY_ORDER;
      done_latency_low = random_range(1, 4);
      done_latency_high = done_latency_low + random_range(0, 40);
      vf_bubble_percent = chance(30) ? random_range(5, 30) : 0;
      bad_done_requests += random_range(0, 4);
      duplicate_done_requests += random_range(0, 2);
      make_pool(pool, random_range(8, 80));
      step($sformatf("round %0d: %0d patches of kind %0d", round, count, kind));
      for (int i = 0; i < count; i++) begin
        patch_t p;
        case (kind)
          0: p = distinct_patch(random_range(1, 4));
          1: p = pool_patch(pool, random_range(1, 4));
          2: begin
            p = pool_patch(pool, 1);
            p.header[2:0] = random32();
          end
          3: p = make_patch(random_range(1, 4), with_bank(pool[random_range(0, pool.size() - 1)], 0),
                            with_bank(pool[random_range(0, pool.size() - 1)], 0),
                            pool[random_range(0, pool.size() - 1)], pool[random_range(0, pool.size() - 1)]);
          default: p = distinct_patch(4);
        endcase
        send(p, chance(5) ? random_range(2, 90) : 1);
      end
      repeat (random_range(1, 3)) begin
        l2_cycles(random_range(30, 200));
        case (random_range(0, 4))
          0: ahb_write(ADDR_PATCH_LIMIT, random_range(1, 32));
          1: ahb_write(ADDR_CONTROL, random32());
          2: ahb_write(ADDR_IDLE_CLOSE, chance(20) ? 0 : random_range(1, 120));
          3: request_flush();
          default: begin
            int value = random_range(0, 40);
            ahb_write(ADDR_PATCH_LIMIT, value, value < 1 || value > 32);
          end
        endcase
      end
      wait_sent();
    end
    ahb_write(ADDR_IDLE_CLOSE, 16);
    ready_mode = READY_ALWAYS;
    done_mode = DONE_IN_ORDER;
    bad_done_requests = 0;
    duplicate_done_requests = 0;
    vf_bubble_percent = 0;
    drain();
    check_counters("random");
  endtask

  // run control

  initial begin
    real watchdog_us = 150.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("ERROR watchdog: test %s still running after %0.1f us", test_name, watchdog_us);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    int     seed = 1;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace_records = $test$plusargs("trace");
    random_state = random_state ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    repeat (4) void'(random32());
    unique_next = 32'h1000 + random32() % 32'h0100_0000;
    $display("bench: test %s, seed %0d, l2_clk period %0.3f ns", test_name, seed, l2_period);

    // power-on reset of both domains
    #0.2;
    l2_rst_n = 1'b0;
    cfg_cycles(4);
    ahb_reset_release();
    cfg_cycles(2);
    l2_reset_release(0.4);

    case (test_name)
      "workload":     $display("bench: checks intake rate, wave rate and release latency at full rate (R4)");
      "sharing":      $display("bench: checks lanes against the model: strips (R1), table hits after fit, idle and flush closes (R2), evictions ahead of a lookup (R3), table sweep, bank losers");
      "backpressure": $display("bench: checks shader-launch stalls, tags used up and intake stalls");
      "dones":        $display("bench: checks wave-done order, dones on the beat-3 edge, bad dones, release latency (R4) and malformed headers");
      "closes":       $display("bench: checks idle close, flush and configuration changes in mid-traffic (R6, R9)");
      "resets":       $display("bench: checks each reset alone in mid-traffic, overlapping resets, stale wave-dones (R5, R7, R8)");
      "requests":     $display("bench: checks the reloaded configuration, dropped flushes and snapshots, cfg_clk stopped across an L2 reset (R5, R7)");
      "ahb":          $display("bench: checks the register map, responses, read after write and the AHB-Lite reset (R5)");
      "random":       $display("bench: checks mixed traffic, stalls and register changes against the model (R2, R6)");
      default: ;
    endcase

    case (test_name)
      "workload":     test_workload();
      "sharing":      test_sharing();
      "backpressure": test_backpressure();
      "dones": begin
        test_dones();
        test_errors();
      end
      "requests":     test_requests();
      "closes":       test_closes();
      "resets":       test_resets();
      "ahb":          test_ahb();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    check_waves_matched();
    $display("bench: %0d patches recorded, %0d waves sent, %0d AHB transfers checked, worst release latency %0d",
             records_total, observed_waves.size(), ahb_transfers_checked, worst_latency);
    $display("bench: %0d wave openings had more than one configuration in reach", config_choices);
    $display("bench: at most %0d patches between intake and release, the index list holds %0d", in_flight_peak,
             INDEX_LIST_PATCHES);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  end

endmodule
