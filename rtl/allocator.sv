// Slot allocator

module allocator (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  // L2 copy of the configuration
  input  logic         config_share,
  input  logic [5:0]   config_limit,
  input  logic [11:0]  config_idle,
  input  logic         flush_request,

  // patch at L2 with its lookup results
  input  logic         l2_valid,
  input  logic [39:0]  l2_header,
  input  logic [2:0]   l2_count,
  input  logic [127:0] l2_index,
  input  logic [3:0]   l2_mask,
  input  logic [3:0]   l2_first,
  input  logic [7:0]   l2_source,
  input  logic [3:0]   table_hit,
  input  logic [19:0]  table_lane,
  input  logic [15:0]  match_last,
  input  logic [3:0]   hit_last,
  input  logic [3:0]   hit_old,
  input  logic [19:0]  lane_old,

  // L3 state and decision
  output logic         stall,
  output logic         l3_valid,
  output logic [127:0] l3_index,
  output logic [3:0]   l3_mask,
  output logic         share_active,
  output logic         place_now,
  output logic         close_now,
  output logic [19:0]  lanes_now,

  // placements
  output logic         place_valid,
  output logic [3:0]   place_wave,
  output logic [39:0]  place_header,
  output logic [2:0]   place_count,
  output logic [19:0]  place_lanes,
  output logic [2:0]   place_new_count,
  output logic [4:0]   place_new_base,
  output logic [127:0] place_new_index,

  // closes
  output logic         close_valid,
  output logic [3:0]   close_wave,
  output logic [5:0]   close_lanes,
  output logic [5:0]   close_patches,

  // tags freed by release
  input  logic         free_valid,
  input  logic [3:0]   free_wave,

  output logic [2:0]   event_new_lanes
);

  // load the L3 register
  logic        l3_clk;
  logic        l3_closed;
  logic [39:0] l3_header;
  logic [2:0]  l3_count;
  logic [3:0]  l3_first;
  logic [7:0]  l3_source;
  logic [3:0]  l3_hit_last;
  logic [3:0]  l3_hit_old;
  logic [3:0]  l3_hit_open;
  logic [15:0] l3_match_last;
  logic [19:0] l3_lane_old;
  logic [19:0] l3_table_lane;
  logic        advance;

  assign advance = ~stall;

  clock_gate u_l3_gate (
    .clk         (clk),
    .enable      (advance & l2_valid),
    .test_enable (test_enable),
    .gated_clk   (l3_clk)
  );

  // merge the hits that hold while no close comes in between
  always_ff @(posedge l3_clk) begin
    l3_header      <= l2_header;
    l3_count       <= l2_count;
    l3_index       <= l2_index;
    l3_mask        <= l2_mask;
    l3_first       <= l2_first;
    l3_source      <= l2_source;
    l3_hit_last    <= hit_last;
    l3_hit_old     <= hit_old;
    l3_hit_open    <= hit_last | hit_old | table_hit;
    l3_match_last  <= match_last;
    l3_lane_old    <= lane_old;
    l3_table_lane  <= table_lane;
  end

  // wave state
  logic        wave_open;
  logic [5:0]  lane_pointer;
  logic [5:0]  patches;
  logic        at_limit;
  logic [3:0]  next_tag;
  logic [3:0]  open_tag;
  logic [4:0]  waves_held;
  logic [5:0]  active_limit;
  logic [11:0] active_idle;
  logic [11:0] idle_count;

  assign open_tag = next_tag - 4'd1;

  // After a close on the edge that brought the patch in, only the previous
  // patch is in the open wave, because it opened that wave.
  logic [3:0] hit;
  logic [3:0] window_hit;
  logic [3:0] miss;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      hit[k]        = l3_closed ? l3_hit_last[k] : l3_hit_open[k];
      window_hit[k] = l3_hit_last[k] | (~l3_closed & l3_hit_old[k]);
      miss[k]       = l3_mask[k] & (~share_active | (l3_first[k] & ~hit[k]));
    end
  end

  // test the fit against the lanes left and the patch limit
  logic [4:1] misses_at_least;
  logic [4:1] lanes_left;
  logic       fits;

  assign misses_at_least[1] = |miss;
  assign misses_at_least[2] = (miss[0] & miss[1]) | (miss[0] & miss[2]) | (miss[0] & miss[3])
                            | (miss[1] & miss[2]) | (miss[1] & miss[3]) | (miss[2] & miss[3]);
  assign misses_at_least[3] = (miss[0] & miss[1] & miss[2]) | (miss[0] & miss[1] & miss[3])
                            | (miss[0] & miss[2] & miss[3]) | (miss[1] & miss[2] & miss[3]);
  assign misses_at_least[4] = &miss;

  always_comb begin
    for (int n = 1; n <= 4; n++) begin
      lanes_left[n] = lane_pointer <= 6'(32 - n);
    end
  end

  assign fits = ~at_limit & ~|(misses_at_least & ~lanes_left);

  // place or close
  logic new_wave;
  logic idle_cycle;
  logic idle_expire;

  assign idle_cycle  = wave_open & ~l3_valid;
  assign idle_expire = idle_cycle & (active_idle != 12'd0) & (idle_count + 12'd1 == active_idle);
  assign place_now   = l3_valid & ~stall;
  assign new_wave    = ~wave_open | flush_request | ~fits;
  assign close_now   = wave_open & (flush_request | (place_now & ~fits) | idle_expire);

  // assign lanes in the open wave
  logic [1:0] prefix [4];
  logic [4:0] own_lane [4];
  logic [4:0] hit_lane [4];
  logic [4:0] last_lane [4];
  logic [4:0] window_lane [4];
  logic [4:0] current_lane [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      prefix[k] = 2'd0;
      for (int j = 0; j < k; j++) begin
        prefix[k] = prefix[k] + 2'(miss[j]);
      end
      last_lane[k] = 5'd0;
      for (int j = 0; j < 4; j++) begin
        last_lane[k] = last_lane[k] | ({5{l3_match_last[4*k + j]}} & place_lanes[5*j +: 5]);
      end
      window_lane[k] = last_lane[k] | (l3_closed ? 5'd0 : l3_lane_old[5*k +: 5]);
      hit_lane[k] = window_hit[k] ? window_lane[k] : l3_table_lane[5*k +: 5];
      own_lane[k] = (share_active & hit[k]) ? hit_lane[k] : lane_pointer[4:0] + 5'(prefix[k]);
    end
    for (int k = 0; k < 4; k++) begin
      current_lane[k] = share_active ? own_lane[l3_source[2*k +: 2]] : own_lane[k];
    end
  end

  // assign lanes in a new wave under the configuration it will take
  logic [3:0] fresh_mask;
  logic [1:0] fresh_rank [4];
  logic [4:0] fresh_lane [4];
  logic [2:0] fresh_count;
  logic [2:0] current_count;

  always_comb begin
    fresh_mask = config_share ? l3_first : l3_mask;
    for (int k = 0; k < 4; k++) begin
      fresh_rank[k] = 2'd0;
      for (int j = 0; j < k; j++) begin
        fresh_rank[k] = fresh_rank[k] + 2'(l3_first[j]);
      end
    end
    for (int k = 0; k < 4; k++) begin
      fresh_lane[k] = config_share ? 5'(fresh_rank[l3_source[2*k +: 2]]) : 5'(k);
    end
    fresh_count   = 3'(fresh_mask[0]) + 3'(fresh_mask[1]) + 3'(fresh_mask[2]) + 3'(fresh_mask[3]);
    current_count = 3'(miss[0]) + 3'(miss[1]) + 3'(miss[2]) + 3'(miss[3]);
  end

  // select the placement
  logic [3:0]   new_mask;
  logic [2:0]   new_count;
  logic [1:0]   new_rank [4];
  logic [127:0] new_index;

  always_comb begin
    new_mask  = new_wave ? fresh_mask : miss;
    new_count = new_wave ? fresh_count : current_count;
    for (int k = 0; k < 4; k++) begin
      lanes_now[5*k +: 5] = l3_mask[k] ? (new_wave ? fresh_lane[k] : current_lane[k]) : 5'd0;
      new_rank[k] = new_wave ? (config_share ? fresh_rank[k] : 2'(k)) : prefix[k];
    end
    for (int j = 0; j < 4; j++) begin
      new_index[32*j +: 32] = 32'd0;
      for (int k = j; k < 4; k++) begin
        new_index[32*j +: 32] = new_index[32*j +: 32] | ({32{new_mask[k] & (new_rank[k] == 2'(j))}} & l3_index[32*k +: 32]);
      end
    end
  end

  // register the placement
  logic place_clk;

  clock_gate u_place_gate (
    .clk         (clk),
    .enable      (place_now),
    .test_enable (test_enable),
    .gated_clk   (place_clk)
  );

  always_ff @(posedge place_clk) begin
    place_wave      <= new_wave ? next_tag : open_tag;
    place_header    <= l3_header;
    place_count     <= l3_count;
    place_lanes     <= lanes_now;
    place_new_count <= new_count;
    place_new_base  <= new_wave ? 5'd0 : lane_pointer[4:0];
    place_new_index <= new_index;
  end

  assign event_new_lanes = place_valid ? place_new_count : 3'd0;

  // register the close
  logic close_clk;

  clock_gate u_close_gate (
    .clk         (clk),
    .enable      (close_now),
    .test_enable (test_enable),
    .gated_clk   (close_clk)
  );

  always_ff @(posedge close_clk) begin
    close_wave    <= open_tag;
    close_lanes   <= lane_pointer;
    close_patches <= patches;
  end

  // take the configuration when a wave opens
  logic open_now;
  logic config_clk;

  assign open_now = place_now & new_wave;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (open_now),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    active_limit <= config_limit;
    active_idle  <= config_idle;
  end

  // stall while all 16 tags are held, since release frees them in order
  logic       l3_valid_next;
  logic [4:0] waves_kept;
  logic       full_if_open;
  logic       full_if_kept;

  assign l3_valid_next = stall | l2_valid;
  assign waves_kept    = waves_held - 5'(free_valid);
  assign full_if_kept  = waves_kept == 5'd16;
  assign full_if_open  = waves_kept == 5'd15;

  always_ff @(posedge clk) begin
    if (reset) begin
      l3_valid     <= 1'b0;
      l3_closed    <= 1'b0;
      stall        <= 1'b0;
      wave_open    <= 1'b0;
      lane_pointer <= 6'd0;
      patches      <= 6'd0;
      at_limit     <= 1'b0;
      next_tag     <= 4'd0;
      waves_held   <= 5'd0;
      share_active <= 1'b0;
      idle_count   <= 12'd0;
      place_valid  <= 1'b0;
      close_valid  <= 1'b0;
    end else begin
      if (advance) begin
        l3_valid  <= l2_valid;
        l3_closed <= close_now;
      end
      stall       <= l3_valid_next & (open_now ? full_if_open : full_if_kept);
      wave_open   <= place_now | (wave_open & ~close_now);
      waves_held  <= waves_kept + 5'(open_now);
      idle_count  <= (idle_cycle & ~close_now) ? idle_count + 12'd1 : 12'd0;
      place_valid <= place_now;
      close_valid <= close_now;
      if (open_now) begin
        lane_pointer <= 6'(fresh_count);
        patches      <= 6'd1;
        at_limit     <= config_limit <= 6'd1;
        next_tag     <= next_tag + 4'd1;
        share_active <= config_share;
      end else if (place_now) begin
        lane_pointer <= lane_pointer + 6'(current_count);
        patches      <= patches + 6'd1;
        at_limit     <= patches + 6'd1 >= active_limit;
      end else if (close_now) begin
        lane_pointer <= 6'd0;
        patches      <= 6'd0;
        at_limit     <= 1'b0;
      end
    end
  end

  // check that the previous patch and older entries agree on a lane
  always_ff @(posedge clk) begin
    if (!reset && place_now && share_active && wave_open && !l3_closed) begin
      for (int k = 0; k < 4; k++) begin
        if (l3_hit_last[k] && l3_hit_old[k]) begin
          assert (last_lane[k] == l3_lane_old[5*k +: 5]);
        end
      end
    end
  end

  // check that release frees tags in order
  always_ff @(posedge clk) begin
    if (!reset && free_valid) begin
      assert (waves_held != 5'd0);
      assert (free_wave == next_tag - waves_held[3:0]);
    end
  end

endmodule
