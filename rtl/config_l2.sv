// Configuration copy and event counters on the L2 clock

module config_l2 (
  input  logic         clk,
  input  logic         reset,
  input  logic         cfg_reset,
  input  logic         test_enable,

  // configuration link from the configuration side
  input  logic         link_request,
  input  logic [20:0]  link_word,
  output logic         link_acknowledge,
  output logic         snapshot_taken,
  output logic [191:0] snapshot_counters,

  // configuration copy
  output logic         config_ready,
  output logic         config_share,
  output logic [5:0]   config_limit,
  output logic [11:0]  config_idle,
  output logic         flush_request,

  // counter events
  input  logic         event_patch,
  input  logic [2:0]   event_points,
  input  logic         event_malformed,
  input  logic [2:0]   event_new_lanes,
  input  logic         event_wave,
  input  logic         event_bad_done
);

  // Split the link word
  logic        word_flush;
  logic        word_snapshot;
  logic        word_share;
  logic [5:0]  word_limit;
  logic [11:0] word_idle;

  assign word_flush = link_word[20];
  assign word_snapshot = link_word[19];
  assign word_share = link_word[18];
  assign word_limit = link_word[17:12];
  assign word_idle = link_word[11:0];

  // Run the link handshake
  logic request_sync;
  logic drop_requests;
  logic take;
  logic act;
  logic reload;
  logic load;
  logic snapshot_load;

  bit_sync u_request_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (link_request),
    .data_out (request_sync)
  );

  // Keep the handshake running through an L2 reset without acting on the
  // rounds, so that the round in flight at release is at most one round old.
  // The word is held while the request or the acknowledge is high, so the
  // word of a round acknowledged during the reset can be reloaded at once.
  assign take = request_sync & ~link_acknowledge & ~cfg_reset;
  assign act = take & ~reset;
  assign reload = ~config_ready & link_acknowledge & ~reset & ~cfg_reset;
  assign load = act | reload;
  assign snapshot_load = act & word_snapshot & ~drop_requests;

  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      link_acknowledge <= 1'b0;
    end else if (take) begin
      link_acknowledge <= 1'b1;
    end else if (~request_sync) begin
      link_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      snapshot_taken <= 1'b0;
    end else if (take) begin
      snapshot_taken <= word_snapshot & ~drop_requests & ~reset;
    end
  end

  // Drop the requests of the rounds up to the first one taken after an L2 reset
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_requests <= 1'b1;
    end else if (cfg_reset | load) begin
      drop_requests <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      config_ready <= 1'b0;
    end else if (cfg_reset | load) begin
      config_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_request <= 1'b0;
    end else begin
      flush_request <= act & word_flush & ~drop_requests;
    end
  end

  // Load the configuration copy
  logic copy_clk;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (load | cfg_reset),
    .test_enable (test_enable),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (cfg_reset) begin
      config_share <= 1'b1;
      config_limit <= 6'd32;
      config_idle <= 12'd64;
    end else begin
      config_share <= word_share;
      config_limit <= word_limit;
      config_idle <= word_idle;
    end
  end

  // Register the events
  logic [5:0][2:0] increment;

  always_ff @(posedge clk) begin
    if (reset) begin
      increment <= '0;
    end else begin
      increment[0] <= {2'd0, event_patch};
      increment[1] <= event_points;
      increment[2] <= event_new_lanes;
      increment[3] <= {2'd0, event_wave};
      increment[4] <= {2'd0, event_malformed};
      increment[5] <= {2'd0, event_bad_done};
    end
  end

  // Count the events
  logic [5:0][31:0] counters;

  for (genvar k = 0; k < 6; k++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      ((increment[k] != 3'd0) | reset),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        count <= 32'd0;
      end else begin
        count <= count + {29'd0, increment[k]};
      end
    end

    assign counters[k] = count;
  end

  // Take the snapshot
  logic snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_counters <= counters;
  end

endmodule
