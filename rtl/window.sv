// Recent-point window

module window #(
  parameter int SLOTS = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  // patch at L2 and the patch placed at the end of this cycle
  input  logic [127:0] l2_index,
  input  logic         l3_valid,
  input  logic [127:0] l3_index,
  input  logic [3:0]   l3_mask,
  input  logic         share_active,

  // matches as the window will stand when the L2 patch reaches L3
  output logic [15:0]  match_last,
  output logic [3:0]   hit_last,
  output logic [3:0]   hit_old,
  output logic [19:0]  lane_old,

  // write at the end of L3
  input  logic         place_now,
  input  logic         close_now,
  input  logic [19:0]  lanes_now
);

  localparam int PointerWidth = $clog2(SLOTS);

  logic [127:0]            slot_index [SLOTS];
  logic [19:0]             slot_lanes [SLOTS];
  logic [3:0]              slot_mask  [SLOTS];
  logic [SLOTS-1:0]        slot_valid;
  logic [PointerWidth-1:0] write_pointer;
  logic [SLOTS-1:0]        slot_write;
  logic [SLOTS-1:0]        slot_clk;

  // write all four points of the placed patch into the oldest slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign slot_write[s] = place_now & (write_pointer == PointerWidth'(s));

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write[s]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk[s])
    );

    logic [127:0] index;
    logic [19:0]  lanes;
    logic [3:0]   mask;

    always_ff @(posedge slot_clk[s]) begin
      index <= l3_index;
      lanes <= lanes_now;
      mask  <= l3_mask;
    end

    assign slot_index[s] = index;
    assign slot_lanes[s] = lanes;
    assign slot_mask[s]  = mask;
  end

  // empty the window at a close, keeping the patch that opens the next wave
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid    <= '0;
      write_pointer <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_valid[s] <= slot_write[s] | (slot_valid[s] & ~close_now);
      end
      if (place_now) begin
        write_pointer <= (write_pointer == PointerWidth'(SLOTS - 1)) ? '0 : write_pointer + 1'b1;
      end
    end
  end

  // compare with the patch now in L3
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        match_last[4*k + j] = l3_valid & l3_mask[j] & (l2_index[32*k +: 32] == l3_index[32*j +: 32]);
      end
      hit_last[k] = |match_last[4*k +: 4];
    end
  end

  // compare with the older entries, leaving out the slot that L3 overwrites
  logic [SLOTS-1:0] slot_live;
  logic             match_old [4][SLOTS][4];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_live[s] = slot_valid[s] & ~(l3_valid & (write_pointer == PointerWidth'(s)));
    end
    for (int k = 0; k < 4; k++) begin
      hit_old[k]         = 1'b0;
      lane_old[5*k +: 5] = 5'd0;
      for (int s = 0; s < SLOTS; s++) begin
        for (int j = 0; j < 4; j++) begin
          match_old[k][s][j] = slot_live[s] & slot_mask[s][j] & (l2_index[32*k +: 32] == slot_index[s][32*j +: 32]);
          hit_old[k]         = hit_old[k] | match_old[k][s][j];
          lane_old[5*k +: 5] = lane_old[5*k +: 5] | ({5{match_old[k][s][j]}} & slot_lanes[s][5*j +: 5]);
        end
      end
    end
  end

  // With sharing on, the entries of one index in the open wave all hold one
  // lane, so the OR of the matching lanes above is the newest entry's lane.
  // Check that here.
  always_ff @(posedge clk) begin
    if (!reset && share_active) begin
      for (int k = 0; k < 4; k++) begin
        for (int s = 0; s < SLOTS; s++) begin
          for (int j = 0; j < 4; j++) begin
            if (match_old[k][s][j]) begin
              assert (slot_lanes[s][5*j +: 5] == lane_old[5*k +: 5]);
            end
          end
        end
      end
    end
  end

endmodule
