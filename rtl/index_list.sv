// Index list

module index_list (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         write_valid,
  input  logic [9:0]   write_number,
  input  logic [127:0] write_data,
  input  logic         read_valid,
  input  logic [9:0]   read_number,
  output logic [127:0] read_data
);

  logic [127:0] bank_data [4];
  logic [1:0]   read_bank;

  // A write that meets a read waits one cycle in its bank's write register. Writes and reads
  // each come for consecutive numbers at most once a cycle, so neither touches a bank again
  // within four cycles, and the parked write always finds its bank free in the next cycle.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic         read_hit;
    logic         write_hit;
    logic         park;
    logic         held_valid;
    logic [7:0]   held_address;
    logic [127:0] held_data;
    logic         held_clk;
    logic         bank_enable;
    logic         bank_write;
    logic [7:0]   bank_address;
    logic [127:0] bank_write_data;

    // Decode the bank
    assign read_hit = read_valid && read_number[1:0] == 2'(b);
    assign write_hit = write_valid && write_number[1:0] == 2'(b);
    assign park = read_hit && write_hit;

    // Park a colliding write
    always_ff @(posedge clk) begin
      if (reset) begin
        held_valid <= 1'b0;
      end else begin
        held_valid <= park;
      end
    end

    clock_gate u_held_gate (
      .clk         (clk),
      .enable      (park),
      .test_enable (test_enable),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_address <= write_number[9:2];
      held_data <= write_data;
    end

    // Give the read the port first
    assign bank_enable = read_hit || write_hit || held_valid;
    assign bank_write = !read_hit && (write_hit || held_valid);
    assign bank_address = read_hit ? read_number[9:2] : held_valid ? held_address : write_number[9:2];
    assign bank_write_data = held_valid ? held_data : write_data;

    index_bank u_index_list (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (bank_write_data),
      .read_data  (bank_data[b])
    );
  end

  // Select the bank read on the previous edge
  always_ff @(posedge clk) begin
    read_bank <= read_number[1:0];
  end

  assign read_data = bank_data[read_bank];

endmodule
