// Release unit

module release_unit (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         wd_valid,
  input  logic [3:0]   wd_wave,
  input  logic         close_valid,
  input  logic [3:0]   close_wave,
  input  logic [5:0]   close_patches,
  input  logic         issue_valid,
  input  logic [3:0]   issue_wave,
  output logic         map_read_valid,
  output logic [6:0]   map_read_word,
  input  logic [251:0] map_read_data,
  output logic         index_read_valid,
  output logic [9:0]   index_read_number,
  input  logic [127:0] index_read_data,
  output logic         ts_valid_q,
  output logic [191:0] ts_record,
  output logic         free_valid,
  output logic [3:0]   free_wave,
  output logic         event_bad_done
);

  // wave-done port
  logic         done_valid;
  logic [3:0]   done_wave;
  logic         done_good;

  // wave state by tag
  logic [15:0]  outstanding;
  logic [15:0]  released;
  logic [5:0]   patches [16];

  // walk
  logic [3:0]   walk_wave;
  logic [4:0]   walk_patch;
  logic [9:0]   walk_number;
  logic [6:0]   walk_word;
  logic [5:0]   walk_count;
  logic         walk_go;
  logic         walk_last;

  // read stage
  logic [3:0]   read_wave;
  logic [1:0]   read_slot;
  logic         read_last;

  // record stage
  logic         record_valid;
  logic [3:0]   record_wave;
  logic [1:0]   record_slot;
  logic         record_last;
  logic [59:0]  held [1:3];
  logic [59:0]  fresh;
  logic [59:0]  entry;
  logic         held_clk;
  logic         record_clk;
  logic [11:0]  unused_counts;

  // Take wave-dones at the port
  // The reset clears these, so dones during the reset and its synchronizer tail are dropped.
  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= wd_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_wave <= wd_wave;
  end

  // Check the done against the outstanding waves
  // An issue seen in the same cycle counts, since the wave is outstanding from the edge that
  // takes its beat 3.
  assign done_good = done_valid && (outstanding[done_wave] || (issue_valid && issue_wave == done_wave));

  always_ff @(posedge clk) begin
    if (reset) begin
      event_bad_done <= 1'b0;
    end else begin
      event_bad_done <= done_valid && !done_good;
    end
  end

  // Track each tag from issue to release
  for (genvar w = 0; w < 16; w++) begin : g_wave
    logic issue_hit;
    logic done_hit;
    logic walk_end;

    assign issue_hit = issue_valid && issue_wave == 4'(w);
    assign done_hit = done_good && done_wave == 4'(w);
    assign walk_end = walk_go && walk_last && walk_wave == 4'(w);

    always_ff @(posedge clk) begin
      if (reset) begin
        outstanding[w] <= 1'b0;
        released[w] <= 1'b0;
      end else begin
        outstanding[w] <= (outstanding[w] || issue_hit) && !done_hit;
        released[w] <= (released[w] || done_hit) && !walk_end;
      end
    end

    always_ff @(posedge clk) begin
      if (close_valid && close_wave == 4'(w)) begin
        patches[w] <= close_patches;
      end
    end
  end

  // Walk released waves in closing order, one patch a cycle
  // Patches take consecutive arrival numbers, and each wave starts a fresh lane-map word.
  assign walk_go = released[walk_wave] || (done_good && done_wave == walk_wave);
  assign walk_count = patches[walk_wave];
  assign walk_last = {1'b0, walk_patch} + 6'd1 == walk_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_wave <= 4'd0;
      walk_patch <= 5'd0;
      walk_number <= 10'd0;
      walk_word <= 7'd0;
    end else if (walk_go) begin
      walk_number <= walk_number + 10'd1;
      if (walk_last) begin
        walk_wave <= walk_wave + 4'd1;
        walk_patch <= 5'd0;
        walk_word <= walk_word + 7'd1;
      end else begin
        walk_patch <= walk_patch + 5'd1;
        if (walk_patch[1:0] == 2'd3) begin
          walk_word <= walk_word + 7'd1;
        end
      end
    end
  end

  // Read the index list for every patch and the lane map for the first of each word
  always_ff @(posedge clk) begin
    if (reset) begin
      index_read_valid <= 1'b0;
      map_read_valid <= 1'b0;
    end else begin
      index_read_valid <= walk_go;
      map_read_valid <= walk_go && walk_patch[1:0] == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    index_read_number <= walk_number;
    map_read_word <= walk_word;
    read_wave <= walk_wave;
    read_slot <= walk_patch[1:0];
    read_last <= walk_last;
  end

  // Follow the reads to the record stage
  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= index_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    record_wave <= read_wave;
    record_slot <= read_slot;
    record_last <= read_last;
  end

  // Keep entries 1 to 3 of a fresh lane-map word for the patches that follow
  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (record_valid && record_slot == 2'd0),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  for (genvar k = 1; k < 4; k++) begin : g_held
    always_ff @(posedge held_clk) begin
      held[k] <= map_read_data[63*k +: 60];
    end
  end

  // Assemble the record
  // Lanes and indices at or above the count are already zero in the lane map and index list,
  // so the count fields are not used.
  assign unused_counts = {map_read_data[251:249], map_read_data[188:186], map_read_data[125:123], map_read_data[62:60]};

  assign fresh = map_read_data[59:0];

  always_comb begin
    case (record_slot)
      2'd1: entry = held[1];
      2'd2: entry = held[2];
      2'd3: entry = held[3];
      default: entry = fresh;
    endcase
  end

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_valid),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    ts_record <= {index_read_data, entry[59:40], record_wave, entry[39:0]};
  end

  // Drive the record and free the tag with the wave's last one
  always_ff @(posedge clk) begin
    if (reset) begin
      ts_valid_q <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      ts_valid_q <= record_valid;
      free_valid <= record_valid && record_last;
    end
  end

  always_ff @(posedge clk) begin
    free_wave <= record_wave;
  end

endmodule
