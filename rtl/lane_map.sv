// Lane map

module lane_map (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         place_valid,
  input  logic [39:0]  place_header,
  input  logic [2:0]   place_count,
  input  logic [19:0]  place_lanes,
  input  logic         close_valid,
  input  logic         read_valid,
  input  logic [6:0]   read_word,
  output logic [251:0] read_data
);

  logic [62:0]  entry;
  logic [62:0]  staged [3];
  logic [1:0]   fill;
  logic         complete;
  logic         flush;
  logic         store;
  logic [6:0]   word;
  logic [255:0] bank_data [2];
  logic         read_bank;

  // Form the entry, header in bits 39 to 0, lanes in 59 to 40, count in 62 to 60
  assign entry = {place_count, place_lanes, place_header};

  // Store a word when its fourth entry comes or its wave closes
  // A close and a place in one cycle flush the old wave's partial word, and the placed patch
  // starts the next word. The fourth entry goes straight into the write register.
  assign complete = place_valid && !close_valid && fill == 2'd3;
  assign flush = close_valid && fill != 2'd0;
  assign store = complete || flush;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill <= 2'd0;
    end else if (close_valid) begin
      fill <= {1'b0, place_valid};
    end else if (place_valid) begin
      fill <= fill + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word <= 7'd0;
    end else if (store) begin
      word <= word + 7'd1;
    end
  end

  // Stage the first three entries of a word
  for (genvar k = 0; k < 3; k++) begin : g_slot
    logic        slot_load;
    logic        slot_clk;
    logic [62:0] slot_entry;

    if (k == 0) begin : g_first
      assign slot_load = place_valid && (close_valid || fill == 2'd0);
    end else begin : g_later
      assign slot_load = place_valid && !close_valid && fill == 2'(k);
    end

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_entry <= entry;
    end

    assign staged[k] = slot_entry;
  end

  // Alternate banks by the lowest word bit
  // Words are stored at most once a cycle and read at most once a cycle, in running order, so
  // each bank sees a store and a read at most every other cycle. A store that meets a read is
  // written on the next cycle, which the same bank never reads, so one write register a bank
  // is enough.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic         read_hit;
    logic         load;
    logic         pending;
    logic [5:0]   pending_address;
    logic [251:0] pending_data;
    logic         pending_clk;
    logic         bank_enable;
    logic         bank_write;
    logic [5:0]   bank_address;

    assign read_hit = read_valid && read_word[0] == 1'(b);
    assign load = store && word[0] == 1'(b);

    // Hold the word until the port is free
    always_ff @(posedge clk) begin
      if (reset) begin
        pending <= 1'b0;
      end else begin
        pending <= load || (pending && read_hit);
      end
    end

    clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (pending_clk)
    );

    // Slot 3 takes the placed entry, which is only meaningful when the word is complete
    always_ff @(posedge pending_clk) begin
      pending_address <= word[6:1];
      pending_data <= {entry, staged[2], staged[1], staged[0]};
    end

    // Give the read the port first
    assign bank_enable = read_hit || pending;
    assign bank_write = pending && !read_hit;
    assign bank_address = read_hit ? read_word[6:1] : pending_address;

    wide_bank u_lane_map (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (bank_write),
      .address    (bank_address),
      .write_data ({4'd0, pending_data}),
      .read_data  (bank_data[b])
    );
  end

  // Select the bank read on the previous edge
  always_ff @(posedge clk) begin
    read_bank <= read_word[0];
  end

  assign read_data = bank_data[read_bank][251:0];

endmodule
