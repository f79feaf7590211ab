// Patch intake

module intake (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         config_ready,

  // west port
  input  logic         vf_valid,
  output logic         vf_ready_q,
  input  logic [127:0] vf_index,
  input  logic [39:0]  vf_header,

  // L0 register
  input  logic         stall,
  output logic         patch_valid,
  output logic [39:0]  patch_header,
  output logic [2:0]   patch_count,
  output logic [127:0] patch_index,
  output logic [9:0]   patch_number,

  // index-list write
  output logic         index_write_valid,
  output logic [9:0]   index_write_number,
  output logic [127:0] index_write_data,

  // counter events
  output logic         event_patch,
  output logic [2:0]   event_points,
  output logic         event_malformed
);

  // hold up to two patches behind the registered ready
  logic [127:0] entry_index [2];
  logic [39:0]  entry_header [2];
  logic [1:0]   fill;
  logic         write_slot;
  logic         read_slot;
  logic         take;
  logic         load;
  logic [1:0]   fill_next;
  logic [1:0]   entry_clk;

  assign take = vf_valid & vf_ready_q;
  assign load = ~stall & (fill != 2'd0);

  always_comb begin
    fill_next = fill;
    if (take && !load) begin
      fill_next = fill + 2'd1;
    end else if (load && !take) begin
      fill_next = fill - 2'd1;
    end
  end

  // gate each entry on its own write
  for (genvar e = 0; e < 2; e++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (take & (write_slot == 1'(e))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[e])
    );

    logic [127:0] index;
    logic [39:0]  header;

    always_ff @(posedge entry_clk[e]) begin
      index  <= vf_index;
      header <= vf_header;
    end

    assign entry_index[e]  = index;
    assign entry_header[e] = header;
  end

  // lower ready once both entries will be full
  always_ff @(posedge clk) begin
    if (reset) begin
      fill       <= 2'd0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      vf_ready_q <= 1'b0;
    end else begin
      fill       <= fill_next;
      write_slot <= write_slot ^ take;
      read_slot  <= read_slot ^ load;
      vf_ready_q <= config_ready & (fill_next != 2'd2);
    end
  end

  // decode the head entry
  logic [39:0]  head_header;
  logic [127:0] head_index;
  logic [2:0]   head_raw_count;
  logic         head_malformed;
  logic [2:0]   head_count;
  logic [127:0] head_masked;

  assign head_header    = entry_header[read_slot];
  assign head_index     = entry_index[read_slot];
  assign head_raw_count = head_header[2:0];
  assign head_malformed = (head_raw_count == 3'd0) | (head_raw_count > 3'd4);
  assign head_count     = head_malformed ? 3'd4 : head_raw_count;

  // zero the points at and above the count
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      head_masked[32*k +: 32] = (3'(k) < head_count) ? head_index[32*k +: 32] : 32'd0;
    end
  end

  // load the L0 register
  logic       l0_clk;
  logic [9:0] arrival_number;

  clock_gate u_l0_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (l0_clk)
  );

  always_ff @(posedge l0_clk) begin
    patch_header <= head_header;
    patch_count  <= head_count;
    patch_index  <= head_masked;
    patch_number <= arrival_number;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      patch_valid       <= 1'b0;
      arrival_number    <= 10'd0;
      index_write_valid <= 1'b0;
    end else begin
      if (!stall) begin
        patch_valid <= load;
      end
      arrival_number    <= arrival_number + 10'(load);
      index_write_valid <= load;
    end
  end

  // write the index list from the L0 register in the cycle after the load
  assign index_write_number = patch_number;
  assign index_write_data   = patch_index;

  // count every patch taken at the west port
  logic [2:0] taken_count;
  logic       taken_malformed;

  assign taken_malformed = (vf_header[2:0] == 3'd0) | (vf_header[2:0] > 3'd4);
  assign taken_count     = taken_malformed ? 3'd4 : vf_header[2:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      event_patch     <= 1'b0;
      event_points    <= 3'd0;
      event_malformed <= 1'b0;
    end else begin
      event_patch     <= take;
      event_points    <= take ? taken_count : 3'd0;
      event_malformed <= take & taken_malformed;
    end
  end

endmodule
