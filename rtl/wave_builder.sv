// Wave builder

module wave_builder (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         place_valid,
  input  logic [3:0]   place_wave,
  input  logic [2:0]   place_new_count,
  input  logic [4:0]   place_new_base,
  input  logic [127:0] place_new_index,
  input  logic         close_valid,
  input  logic [3:0]   close_wave,
  input  logic [5:0]   close_lanes,
  output logic         sl_valid_q,
  input  logic         sl_ready,
  output logic [255:0] sl_data,
  output logic [3:0]   sl_wave,
  output logic [1:0]   sl_beat,
  output logic [5:0]   sl_lanes,
  output logic         issue_valid,
  output logic [3:0]   issue_wave
);

  // staging
  logic [2:0]   offset;
  logic [3:0]   reach;
  logic         complete;
  logic         flush;
  logic         retire;
  logic         current;
  logic         target;
  logic [31:0]  staged [2][8];

  // wave-buffer port
  logic         write_pending;
  logic         write_buffer;
  logic [5:0]   write_address;
  logic         buffer_enable;
  logic [5:0]   buffer_address;
  logic [255:0] buffer_write_data;
  logic [255:0] buffer_read_data;

  // closed waves
  logic [15:0]  closed;
  logic [5:0]   lanes [16];

  // reads
  logic [3:0]   read_wave;
  logic [1:0]   read_beat;
  logic [5:0]   read_lanes;
  logic         read_last;
  logic         read_go;
  logic         landing;

  // read-ahead buffer
  logic [255:0] ahead [4];
  logic [2:0]   ahead_count;
  logic [1:0]   ahead_write;
  logic [1:0]   ahead_read;
  logic         ahead_empty;
  logic         ahead_full;
  logic         push;
  logic         pop;
  logic         bypass;

  // output
  logic [3:0]   out_wave;
  logic [1:0]   out_beat;
  logic [5:0]   out_lanes;
  logic         out_real;
  logic         out_load;
  logic [255:0] out_source;
  logic [255:0] out_data;
  logic         out_clk;

  // Place new lanes in the current beat and the one after it
  // A close flushes the current beat first, so a patch placed in the same cycle starts the
  // other buffer. A retired buffer is written on the next edge and may be refilled from that
  // edge on, so two buffers are enough.
  assign offset = place_new_base[2:0];
  assign reach = {1'b0, offset} + {1'b0, place_new_count};
  assign complete = place_valid && reach > 4'd7;
  assign flush = close_valid && close_lanes[2:0] != 3'd0;
  assign retire = complete || flush;
  assign target = current ^ flush;

  always_ff @(posedge clk) begin
    if (reset) begin
      current <= 1'b0;
    end else begin
      current <= current ^ retire;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic [3:0] distance;
    logic [2:0] point;
    logic       takes;
    logic       wraps;

    assign distance = 4'(s) - {1'b0, offset};
    assign point = distance[2:0];
    assign wraps = distance[3];
    assign takes = place_valid && point < place_new_count;

    for (genvar b = 0; b < 2; b++) begin : g_buffer
      logic        slot_load;
      logic        slot_clk;
      logic [31:0] slot_index;

      assign slot_load = takes && (wraps ? target != 1'(b) : target == 1'(b));

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_load),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_index <= place_new_index[32*point[1:0] +: 32];
      end

      assign staged[b][s] = slot_index;
    end
  end

  // Write a retired beat on the next edge
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= retire;
    end
  end

  always_ff @(posedge clk) begin
    write_buffer <= current;
    write_address <= flush ? {close_wave, close_lanes[4:3]} : {place_wave, place_new_base[4:3]};
  end

  // Share the port, writes first
  assign buffer_enable = write_pending || read_go;
  assign buffer_address = write_pending ? write_address : {read_wave, read_beat};

  for (genvar s = 0; s < 8; s++) begin : g_lane
    assign buffer_write_data[32*s +: 32] = staged[write_buffer][s];
  end

  wide_bank u_wave_buffer (
    .clk        (clk),
    .enable     (buffer_enable),
    .write      (write_pending),
    .address    (buffer_address),
    .write_data (buffer_write_data),
    .read_data  (buffer_read_data)
  );

  // Record closed waves by tag
  for (genvar w = 0; w < 16; w++) begin : g_wave
    always_ff @(posedge clk) begin
      if (close_valid && close_wave == 4'(w)) begin
        lanes[w] <= close_lanes;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        closed[w] <= 1'b0;
      end else if (close_valid && close_wave == 4'(w)) begin
        closed[w] <= 1'b1;
      end else if (read_go && read_last && read_wave == 4'(w)) begin
        closed[w] <= 1'b0;
      end
    end
  end

  // Read written beats of closed waves in closing order
  // Beats wholly at or above the lane count were never written and are not read.
  assign read_lanes = lanes[read_wave];
  assign read_last = {1'b0, read_beat, 3'd0} + 6'd8 >= read_lanes;
  assign read_go = !write_pending && closed[read_wave] && (!ahead_full || pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_wave <= 4'd0;
      read_beat <= 2'd0;
    end else if (read_go) begin
      if (read_last) begin
        read_wave <= read_wave + 4'd1;
        read_beat <= 2'd0;
      end else begin
        read_beat <= read_beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      landing <= 1'b0;
    end else begin
      landing <= read_go;
    end
  end

  // Keep read data ahead of the north port
  // A beat landing with the buffer empty goes straight to the output register. The read
  // decision counts a pop in the same cycle, so the first ready cycle after a stall still
  // reads, and an eight-cycle stall fills the four entries without losing a port cycle.
  assign ahead_empty = ahead_count == 3'd0;
  assign ahead_full = ahead_count == 3'd4 || (ahead_count == 3'd3 && landing);
  assign pop = out_load && out_real && !ahead_empty;
  assign bypass = out_load && out_real && ahead_empty;
  assign push = landing && !bypass;

  always_ff @(posedge clk) begin
    if (reset) begin
      ahead_count <= 3'd0;
      ahead_write <= 2'd0;
      ahead_read <= 2'd0;
    end else begin
      ahead_count <= ahead_count + 3'(push) - 3'(pop);
      ahead_write <= ahead_write + 2'(push);
      ahead_read <= ahead_read + 2'(pop);
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_ahead
    logic         entry_load;
    logic         entry_clk;
    logic [255:0] entry_data;

    assign entry_load = push && ahead_write == 2'(e);

    clock_gate u_ahead_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= buffer_read_data;
    end

    assign ahead[e] = entry_data;
  end

  // Send beats 0 to 3 of each wave in closing order
  // Beats beyond the written ones need no data, because every lane in them is masked.
  assign out_lanes = lanes[out_wave];
  assign out_real = out_beat == 2'd0 || {1'b0, out_beat, 3'd0} < out_lanes;
  assign out_load = (!sl_valid_q || sl_ready) && (!out_real || !ahead_empty || landing);
  assign out_source = ahead_empty ? buffer_read_data : ahead[ahead_read];

  // Mask lanes at or above the lane count
  for (genvar i = 0; i < 8; i++) begin : g_mask
    logic lane_used;

    assign lane_used = {1'b0, out_beat, 3'(i)} < out_lanes;
    assign out_data[32*i +: 32] = lane_used ? out_source[32*i +: 32] : 32'd0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_wave <= 4'd0;
      out_beat <= 2'd0;
    end else if (out_load) begin
      out_beat <= out_beat + 2'd1;
      if (out_beat == 2'd3) begin
        out_wave <= out_wave + 4'd1;
      end
    end
  end

  // Drive the north port
  always_ff @(posedge clk) begin
    if (reset) begin
      sl_valid_q <= 1'b0;
    end else begin
      sl_valid_q <= out_load || (sl_valid_q && !sl_ready);
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    sl_data <= out_data;
    sl_wave <= out_wave;
    sl_beat <= out_beat;
    sl_lanes <= out_lanes;
  end

  // Issue a wave when its beat 3 is taken
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= sl_valid_q && sl_ready && sl_beat == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    issue_wave <= sl_wave;
  end

endmodule
