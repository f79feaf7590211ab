// Bergelmir-WP reference model

package packer_model_pkg;

  localparam int WAVE_LANES     = 32;
  localparam int WINDOW_PATCHES = 12;
  localparam int TABLE_ENTRIES  = 512;
  localparam int TAGS           = 16;

  // how a point got its lane, counted per hypothesis
  typedef enum int {
    BY_DUPLICATE,
    BY_WINDOW,
    BY_TABLE,
    NEW_POINT,
    NEW_LOSER,
    NEW_EVICTED,
    NEW_STALE,
    NEW_UNSHARED,
    DECISION_KINDS
  } decision_t;

  function automatic string decision_name(int kind);
    case (kind)
      BY_DUPLICATE: return "duplicate";
      BY_WINDOW:    return "window";
      BY_TABLE:     return "table";
      NEW_POINT:    return "new";
      NEW_LOSER:    return "bank loser";
      NEW_EVICTED:  return "evicted";
      NEW_STALE:    return "stale entry";
      default:      return "sharing off";
    endcase
  endfunction

  typedef struct {
    logic [39:0] header;
    logic [3:0][31:0] index;
    int          count;
    bit          malformed;
    longint      arrival;
    int          number;
    int          epoch;
  } patch_t;

  typedef struct {
    bit share;
    int limit;
    int idle;
  } config_t;

  typedef struct {
    int          tag;
    int          lanes;
    logic [WAVE_LANES-1:0][31:0] lane_index;
  } wave_t;

  // decode the point count, malformed counts take four points
  function automatic int point_count(logic [39:0] header);
    int raw = int'(header[2:0]);
    return (raw >= 1 && raw <= 4) ? raw : 4;
  endfunction

  function automatic bit is_malformed(logic [39:0] header);
    int raw = int'(header[2:0]);
    return !(raw >= 1 && raw <= 4);
  endfunction

  // slot-table bank and set of one index
  function automatic int table_bank(logic [31:0] x);
    return int'({^x[12:4], x[0]});
  endfunction

  function automatic int table_set(logic [31:0] x);
    logic [6:0] set = x[7:1] ^ x[14:8] ^ x[21:15] ^ x[28:22];
    return int'(set);
  endfunction

  function automatic int table_address(logic [31:0] x);
    return table_bank(x) * 128 + table_set(x);
  endfunction

  // assemble a patch record
  function automatic logic [191:0] make_record(patch_t p, int tag, int lane [4]);
    logic [191:0] record = '0;
    record[39:0]  = p.header;
    record[43:40] = tag[3:0];
    for (int k = 0; k < p.count; k++) begin
      record[44 + 5 * k +: 5]  = lane[k][4:0];
      record[64 + 32 * k +: 32] = p.index[k];
    end
    return record;
  endfunction

  function automatic string config_text(config_t c);
    return $sformatf("share %0d limit %0d idle %0d", c.share, c.limit, c.idle);
  endfunction

  // One hypothesis of the packer state. Closes other than the fit test are
  // applied by the caller from what it observes.
  class packer_model;

    // open wave
    bit          open;
    int          tag;
    int          pointer;
    int          patches;
    config_t     cfg;
    logic [WAVE_LANES-1:0][31:0] lane_index;
    int          next_tag;

    // window of the last twelve patches
    bit          window_valid [WINDOW_PATCHES][4];
    logic [31:0] window_index [WINDOW_PATCHES][4];
    int          window_lane  [WINDOW_PATCHES][4];
    int          window_next;

    // slot table
    bit          table_valid [TABLE_ENTRIES];
    logic [31:0] table_index [TABLE_ENTRIES];
    int          table_wave  [TABLE_ENTRIES];
    int          table_lane  [TABLE_ENTRIES];

    // totals since reset
    longint      lanes_placed;
    longint      waves_closed;
    longint      decided [DECISION_KINDS];
    bit          table_hit_seen [TABLE_ENTRIES];

    // bench bookkeeping
    bit          wave_checked;
    longint      last_arrival;
    int          last_epoch;
    longint      wave_first_arrival;
    int          wave_first_epoch;
    int          flush_used [$];
    string       note;

    function new();
      reset();
    endfunction

    function void reset();
      open = 0;
      tag = 0;
      pointer = 0;
      patches = 0;
      cfg = '{share: 1, limit: 32, idle: 64};
      next_tag = 0;
      lanes_placed = 0;
      waves_closed = 0;
      foreach (decided[k]) decided[k] = 0;
      foreach (table_hit_seen[a]) table_hit_seen[a] = 0;
      wave_checked = 0;
      last_arrival = -1;
      last_epoch = -1;
      wave_first_arrival = -1;
      wave_first_epoch = -1;
      flush_used.delete();
      note = "";
      clear_lookup();
    endfunction

    function void clear_lookup();
      lane_index = '0;
      for (int i = 0; i < WINDOW_PATCHES; i++)
        for (int s = 0; s < 4; s++) window_valid[i][s] = 0;
      window_next = 0;
      for (int a = 0; a < TABLE_ENTRIES; a++) table_valid[a] = 0;
    endfunction

    function packer_model copy();
      packer_model other = new();
      other.open = open;
      other.tag = tag;
      other.pointer = pointer;
      other.patches = patches;
      other.cfg = cfg;
      other.lane_index = lane_index;
      other.next_tag = next_tag;
      other.window_valid = window_valid;
      other.window_index = window_index;
      other.window_lane = window_lane;
      other.window_next = window_next;
      other.table_valid = table_valid;
      other.table_index = table_index;
      other.table_wave = table_wave;
      other.table_lane = table_lane;
      other.lanes_placed = lanes_placed;
      other.waves_closed = waves_closed;
      other.decided = decided;
      other.table_hit_seen = table_hit_seen;
      other.wave_checked = wave_checked;
      other.last_arrival = last_arrival;
      other.last_epoch = last_epoch;
      other.wave_first_arrival = wave_first_arrival;
      other.wave_first_epoch = wave_first_epoch;
      other.flush_used = flush_used;
      other.note = note;
      return other;
    endfunction

    // a point of the open wave that rules 1 to 3 did not find
    function int miss_kind(logic [31:0] x, bit is_owner);
      int  a = table_address(x);
      bit  placed = 0;
      if (!cfg.share) return NEW_UNSHARED;
      for (int i = 0; i < pointer; i++) if (lane_index[i] == x) placed = 1;
      if (!is_owner) return placed ? NEW_LOSER : NEW_POINT;
      if (table_index[a] == x) return NEW_STALE;
      return placed ? NEW_EVICTED : NEW_POINT;
    endfunction

    // find lanes without changing state (rules 1 to 4 and the owner rule)
    function void lookup(input patch_t p, output int lane [4], output int fresh, output bit owner [4],
                         output int kind [4]);
      int  next = pointer;
      int  first_equal [4];
      bit  [3:0] bank_taken = '0;

      fresh = 0;
      for (int k = 0; k < 4; k++) begin
        lane[k] = 0;
        owner[k] = 0;
        kind[k] = NEW_POINT;
        first_equal[k] = -1;
      end

      // mark duplicates and bank owners
      for (int k = 0; k < p.count; k++) begin
        for (int j = 0; j < k; j++) begin
          if (first_equal[k] < 0 && p.index[j] == p.index[k]) first_equal[k] = j;
        end
        if (first_equal[k] < 0 && !bank_taken[table_bank(p.index[k])]) begin
          owner[k] = 1;
          bank_taken[table_bank(p.index[k])] = 1;
        end
      end

      for (int k = 0; k < p.count; k++) begin
        bit found = 0;
        logic [31:0] x = p.index[k];

        if (cfg.share && first_equal[k] >= 0) begin
          lane[k] = lane[first_equal[k]];
          kind[k] = BY_DUPLICATE;
          found = 1;
        end

        // search the window from the newest patch
        if (cfg.share && !found) begin
          for (int age = 1; age <= WINDOW_PATCHES && !found; age++) begin
            int slot = (window_next - age + WINDOW_PATCHES) % WINDOW_PATCHES;
            for (int s = 0; s < 4 && !found; s++) begin
              if (window_valid[slot][s] && window_index[slot][s] == x) begin
                lane[k] = window_lane[slot][s];
                kind[k] = BY_WINDOW;
                found = 1;
              end
            end
          end
        end

        if (cfg.share && !found && owner[k]) begin
          int a = table_address(x);
          if (table_valid[a] && table_index[a] == x && table_wave[a] == tag) begin
            lane[k] = table_lane[a];
            kind[k] = BY_TABLE;
            found = 1;
          end
        end

        if (!found) begin
          kind[k] = miss_kind(x, owner[k]);
          lane[k] = next;
          next++;
          fresh++;
        end
      end
    endfunction

    // rule 6 against the open wave
    function bit fits(patch_t p);
      int lane [4];
      int fresh;
      bit owner [4];
      int kind [4];
      if (!open) return 0;
      if (patches >= cfg.limit) return 0;
      lookup(p, lane, fresh, owner, kind);
      return pointer + fresh <= WAVE_LANES;
    endfunction

    function wave_t close_wave();
      wave_t w;
      w.tag = tag;
      w.lanes = pointer;
      w.lane_index = lane_index;
      open = 0;
      pointer = 0;
      patches = 0;
      wave_checked = 0;
      waves_closed++;
      clear_lookup();
      return w;
    endfunction

    function wave_t current_wave();
      wave_t w;
      w.tag = tag;
      w.lanes = pointer;
      w.lane_index = lane_index;
      return w;
    endfunction

    function void open_wave(config_t c);
      open = 1;
      tag = next_tag;
      next_tag = (next_tag + 1) % TAGS;
      pointer = 0;
      patches = 0;
      cfg = c;
      wave_checked = 0;
      clear_lookup();
    endfunction

    // place a patch in the open wave and return its record
    function logic [191:0] place(patch_t p);
      int lane [4];
      int fresh;
      bit owner [4];
      int kind [4];

      lookup(p, lane, fresh, owner, kind);
      for (int k = 0; k < p.count; k++) begin
        decided[kind[k]]++;
        if (kind[k] == BY_TABLE) table_hit_seen[table_address(p.index[k])] = 1;
      end
      if (patches == 0) begin
        wave_first_arrival = p.arrival;
        wave_first_epoch = p.epoch;
      end
      for (int k = 0; k < p.count; k++) begin
        if (lane[k] >= pointer) lane_index[lane[k]] = p.index[k];
      end
      pointer += fresh;
      patches++;
      lanes_placed += fresh;
      last_arrival = p.arrival;
      last_epoch = p.epoch;

      // write the window slots and the owners' table entries
      for (int s = 0; s < 4; s++) begin
        window_valid[window_next][s] = (s < p.count);
        window_index[window_next][s] = p.index[s];
        window_lane[window_next][s]  = lane[s];
      end
      window_next = (window_next + 1) % WINDOW_PATCHES;
      for (int k = 0; k < p.count; k++) begin
        if (owner[k]) begin
          int a = table_address(p.index[k]);
          table_valid[a] = 1;
          table_index[a] = p.index[k];
          table_wave[a]  = tag;
          table_lane[a]  = lane[k];
        end
      end
      return make_record(p, tag, lane);
    endfunction

    function string signature();
      logic [31:0] lanes_hash = '0;
      string text;
      for (int i = 0; i < WAVE_LANES; i++) lanes_hash = {lanes_hash[30:0], lanes_hash[31]} ^ lane_index[i];
      text = $sformatf("%0d/%0d/%0d/%0d/%s/%0d/%0d/%0d/%0d/%h", open, tag, pointer, patches,
                       config_text(cfg), next_tag, lanes_placed, waves_closed, wave_checked, lanes_hash);
      foreach (flush_used[i]) text = {text, $sformatf(",%0d", flush_used[i])};
      return text;
    endfunction

  endclass

endpackage
