// Slot-table lookup

module lookup (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         advance,

  // patch in the L0 register
  input  logic         patch_valid,
  input  logic [39:0]  patch_header,
  input  logic [2:0]   patch_count,
  input  logic [127:0] patch_index,

  // patch at L2 with its table result
  output logic         l2_valid,
  output logic [39:0]  l2_header,
  output logic [2:0]   l2_count,
  output logic [127:0] l2_index,
  output logic [3:0]   l2_mask,
  output logic [3:0]   l2_first,
  output logic [7:0]   l2_source,
  output logic [3:0]   table_hit,
  output logic [19:0]  table_lane,

  // placement at L3 and table write at L4
  input  logic         place_now,
  input  logic [127:0] l3_index,
  input  logic         close_valid,
  input  logic [3:0]   place_wave,
  input  logic [19:0]  place_lanes
);

  // fold the indices and compare the pairs in L0
  logic [7:0]  fold_bank;
  logic [27:0] fold_set;
  logic [5:0]  fold_equal;
  logic [3:0]  fold_mask;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fold_bank[2*k]     = patch_index[32*k];
      fold_bank[2*k + 1] = ^patch_index[32*k + 4 +: 9];
      fold_set[7*k +: 7] = patch_index[32*k + 1 +: 7] ^ patch_index[32*k + 8 +: 7] ^ patch_index[32*k + 15 +: 7] ^ patch_index[32*k + 22 +: 7];
      fold_mask[k]       = 3'(k) < patch_count;
    end
  end

  // pairs in the order 01, 02, 12, 03, 13, 23
  assign fold_equal[0] = patch_index[31:0]   == patch_index[63:32];
  assign fold_equal[1] = patch_index[31:0]   == patch_index[95:64];
  assign fold_equal[2] = patch_index[63:32]  == patch_index[95:64];
  assign fold_equal[3] = patch_index[31:0]   == patch_index[127:96];
  assign fold_equal[4] = patch_index[63:32]  == patch_index[127:96];
  assign fold_equal[5] = patch_index[95:64]  == patch_index[127:96];

  // load the L1 register
  logic         l1_valid;
  logic         l1_clk;
  logic [39:0]  l1_header;
  logic [2:0]   l1_count;
  logic [127:0] l1_index;
  logic [3:0]   l1_mask;
  logic [7:0]   l1_bank;
  logic [27:0]  l1_set;
  logic [5:0]   l1_equal;

  clock_gate u_l1_gate (
    .clk         (clk),
    .enable      (advance & patch_valid),
    .test_enable (test_enable),
    .gated_clk   (l1_clk)
  );

  always_ff @(posedge l1_clk) begin
    l1_header <= patch_header;
    l1_count  <= patch_count;
    l1_index  <= patch_index;
    l1_mask   <= fold_mask;
    l1_bank   <= fold_bank;
    l1_set    <= fold_set;
    l1_equal  <= fold_equal;
  end

  // find the first occurrence of each index
  logic [3:0] first;
  logic [7:0] source;
  logic [3:0] duplicate [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      duplicate[k] = 4'd0;
    end
    duplicate[1][0] = l1_equal[0];
    duplicate[2][0] = l1_equal[1];
    duplicate[2][1] = l1_equal[2];
    duplicate[3][0] = l1_equal[3];
    duplicate[3][1] = l1_equal[4];
    duplicate[3][2] = l1_equal[5];
    for (int k = 0; k < 4; k++) begin
      first[k] = l1_mask[k] & ~|duplicate[k];
      source[2*k +: 2] = 2'(k);
      for (int j = k - 1; j >= 0; j--) begin
        if (duplicate[k][j]) begin
          source[2*k +: 2] = 2'(j);
        end
      end
    end
  end

  // give each bank to its lowest first occurrence
  logic [3:0] owner;
  logic [3:0] bank_owned;
  logic [7:0] bank_point;
  logic [27:0] read_set;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      owner[k] = first[k];
      for (int j = 0; j < k; j++) begin
        if (first[j] && l1_bank[2*j +: 2] == l1_bank[2*k +: 2]) begin
          owner[k] = 1'b0;
        end
      end
    end
    for (int b = 0; b < 4; b++) begin
      bank_owned[b]       = 1'b0;
      bank_point[2*b +: 2] = 2'd0;
      for (int k = 0; k < 4; k++) begin
        if (owner[k] && l1_bank[2*k +: 2] == 2'(b)) begin
          bank_owned[b]        = 1'b1;
          bank_point[2*b +: 2] = 2'(k);
        end
      end
      read_set[7*b +: 7] = l1_set[7*bank_point[2*b +: 2] +: 7];
    end
  end

  // keep the owners of L3 and L4 to kill stale reads
  logic [3:0]  l3_owned;
  logic [27:0] l3_set;
  logic [7:0]  l3_point;
  logic [3:0]  l4_write;
  logic [27:0] l4_set;
  logic [7:0]  l4_point;
  logic [127:0] l4_index;

  // The macro returns the old word on the edge that writes it, so a read
  // misses the writes of the patches in L2, L3 and L4 at its edge. Those are
  // among the last three placed, so a point they wrote into the open wave is
  // still in the window, which takes precedence. A hit on such an address is
  // therefore killed rather than forwarded. L3 and L4 are compared in L1, and
  // the patch that then sits in L3 is compared in L2.
  logic [3:0] kill_early;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      kill_early[b] = (l4_write[b] & (l4_set[7*b +: 7] == read_set[7*b +: 7]))
                    | (l3_owned[b] & (l3_set[7*b +: 7] == read_set[7*b +: 7]));
    end
  end

  // slot-table banks, read only when the patch moves on so that a held
  // patch keeps its word on the macro outputs
  logic [63:0] read_word [4];
  logic [63:0] write_word [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    slot_bank u_slot_table (
      .clk           (clk),
      .read_enable   (advance & l1_valid & bank_owned[b]),
      .read_address  (read_set[7*b +: 7]),
      .read_data     (read_word[b]),
      .write_enable  (l4_write[b]),
      .write_address (l4_set[7*b +: 7]),
      .write_data    (write_word[b])
    );
  end

  // load the L2 register
  logic        l2_clk;
  logic [3:0]  l2_owner;
  logic [7:0]  l2_bank;
  logic [3:0]  l2_owned;
  logic [7:0]  l2_point;
  logic [27:0] l2_set;
  logic [3:0]  l2_kill_early;

  clock_gate u_l2_gate (
    .clk         (clk),
    .enable      (advance & l1_valid),
    .test_enable (test_enable),
    .gated_clk   (l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    l2_header     <= l1_header;
    l2_count      <= l1_count;
    l2_index      <= l1_index;
    l2_mask       <= l1_mask;
    l2_first      <= first;
    l2_source     <= source;
    l2_owner      <= owner;
    l2_bank       <= l1_bank;
    l2_owned      <= bank_owned;
    l2_point      <= bank_point;
    l2_set        <= read_set;
    l2_kill_early <= kill_early;
  end

  // Set the valid bits with the macro write and clear them in the cycle after
  // a close. L2 masks them with close_valid to cover that cycle.
  logic [127:0] table_valid [4];
  logic [3:0]   valid_clk;

  for (genvar b = 0; b < 4; b++) begin : g_valid
    clock_gate u_valid_gate (
      .clk         (clk),
      .enable      (reset | close_valid | l4_write[b]),
      .test_enable (test_enable),
      .gated_clk   (valid_clk[b])
    );

    logic [127:0] valid;

    always_ff @(posedge valid_clk[b]) begin
      if (reset) begin
        valid <= '0;
      end else begin
        for (int s = 0; s < 128; s++) begin
          valid[s] <= (valid[s] & ~close_valid) | (l4_write[b] & (l4_set[7*b +: 7] == 7'(s)));
        end
      end
    end

    assign table_valid[b] = valid;
  end

  // compare tags in L2
  logic [3:0] bank_hit;
  logic [3:0] kill;
  logic [3:0] tag_equal;
  logic [3:0] entry_valid;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      tag_equal[b]   = read_word[b][31:0] == l2_index[32*l2_point[2*b +: 2] +: 32];
      entry_valid[b] = table_valid[b][l2_set[7*b +: 7]];
      kill[b]        = l2_kill_early[b] | (l3_owned[b] & (l3_set[7*b +: 7] == l2_set[7*b +: 7]));
      bank_hit[b]    = l2_owned[b] & tag_equal[b] & entry_valid[b] & ~close_valid & ~kill[b];
    end
    for (int k = 0; k < 4; k++) begin
      table_hit[k]         = l2_owner[k] & bank_hit[l2_bank[2*k +: 2]];
      table_lane[5*k +: 5] = read_word[l2_bank[2*k +: 2]][40:36];
    end
  end

  // hold the owners through L3
  logic l3_clk;

  clock_gate u_l3_gate (
    .clk         (clk),
    .enable      (advance & l2_valid),
    .test_enable (test_enable),
    .gated_clk   (l3_clk)
  );

  always_ff @(posedge l3_clk) begin
    l3_set   <= l2_set;
    l3_point <= l2_point;
  end

  // register the table write
  logic l4_clk;

  clock_gate u_l4_gate (
    .clk         (clk),
    .enable      (place_now),
    .test_enable (test_enable),
    .gated_clk   (l4_clk)
  );

  always_ff @(posedge l4_clk) begin
    l4_set   <= l3_set;
    l4_point <= l3_point;
    for (int b = 0; b < 4; b++) begin
      l4_index[32*b +: 32] <= l3_index[32*l3_point[2*b +: 2] +: 32];
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_word[b] = {23'd0, place_lanes[5*l4_point[2*b +: 2] +: 5], place_wave, l4_index[32*b +: 32]};
    end
  end

  // advance the stage valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      l1_valid <= 1'b0;
      l2_valid <= 1'b0;
      l3_owned <= 4'd0;
      l4_write <= 4'd0;
    end else begin
      if (advance) begin
        l1_valid <= patch_valid;
        l2_valid <= l1_valid;
        l3_owned <= l2_valid ? l2_owned : 4'd0;
      end
      l4_write <= place_now ? l3_owned : 4'd0;
    end
  end

  // check that a hit names the tag of the last placement
  always_ff @(posedge clk) begin
    if (!reset && l2_valid) begin
      for (int b = 0; b < 4; b++) begin
        if (bank_hit[b]) begin
          assert (read_word[b][35:32] == place_wave);
        end
      end
    end
  end

endmodule
