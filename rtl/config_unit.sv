// Configuration registers and AHB-Lite slave

module config_unit (
  input  logic         cfg_clk,
  input  logic         test_enable,

  // AHB-Lite slave
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // configuration link to the L2 side
  output logic         link_request,
  output logic [20:0]  link_word,
  input  logic         link_acknowledge,
  input  logic         snapshot_taken,
  input  logic [191:0] snapshot_counters
);

  localparam logic [31:0] IDENTIFIER = 32'h4257_0001;

  // Name the register word indices
  localparam logic [3:0] INDEX_ID          = 4'd0;
  localparam logic [3:0] INDEX_CONTROL     = 4'd1;
  localparam logic [3:0] INDEX_PATCH_LIMIT = 4'd2;
  localparam logic [3:0] INDEX_IDLE_CLOSE  = 4'd3;
  localparam logic [3:0] INDEX_COMMAND     = 4'd4;
  localparam logic [3:0] INDEX_STATUS      = 4'd5;
  localparam logic [3:0] INDEX_PATCHES     = 4'd8;
  localparam logic [3:0] INDEX_POINTS      = 4'd9;
  localparam logic [3:0] INDEX_LANES       = 4'd10;
  localparam logic [3:0] INDEX_WAVES       = 4'd11;
  localparam logic [3:0] INDEX_MALFORMED   = 4'd12;
  localparam logic [3:0] INDEX_BAD_DONES   = 4'd13;

  logic reset;
  assign reset = ~ahb_hresetn;

  // registers
  logic         share;
  logic [5:0]   patch_limit;
  logic [11:0]  idle_close;
  logic         snapshot_busy;
  logic         snapshot_valid;
  logic         flush_busy;
  logic [191:0] counters;

  // Decode the address phase
  logic       transfer;
  logic [3:0] index;
  logic       mapped;
  logic       read_only;
  logic       request_error;
  logic       unused_htrans;

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign index = ahb_haddr[5:2];
  assign unused_htrans = ahb_htrans[0];

  always_comb begin
    case (index)
      INDEX_ID, INDEX_STATUS, INDEX_PATCHES, INDEX_POINTS, INDEX_LANES,
      INDEX_WAVES, INDEX_MALFORMED, INDEX_BAD_DONES: begin
        mapped = 1'b1;
        read_only = 1'b1;
      end
      INDEX_CONTROL, INDEX_PATCH_LIMIT, INDEX_IDLE_CLOSE, INDEX_COMMAND: begin
        mapped = 1'b1;
        read_only = 1'b0;
      end
      default: begin
        mapped = 1'b0;
        read_only = 1'b0;
      end
    endcase
  end

  assign request_error = (ahb_hsize != 3'd2)
                       | (ahb_haddr[1:0] != 2'd0)
                       | (ahb_haddr[11:6] != 6'd0)
                       | ~mapped
                       | (ahb_hwrite & read_only);

  // The response registers double as the transfer state: 0/0 is the wait
  // state and 0/1 the first ERROR cycle.
  logic wait_state;
  logic error_first;

  assign wait_state = ~ahb_hreadyout & ~ahb_hresp;
  assign error_first = ~ahb_hreadyout & ahb_hresp;

  // Check the data phase
  logic [3:0] access_index;
  logic       access_write;
  logic       access_error;
  logic       value_error;
  logic       finish_error;
  logic       write_enable;
  logic       read_enable;

  always_comb begin
    case (access_index)
      INDEX_PATCH_LIMIT: value_error = (ahb_hwdata > 32'd32) | (ahb_hwdata == 32'd0);
      INDEX_IDLE_CLOSE:  value_error = (ahb_hwdata > 32'd4095);
      default:           value_error = 1'b0;
    endcase
  end

  assign finish_error = access_error | (access_write & value_error);
  assign write_enable = wait_state & access_write & ~finish_error;
  assign read_enable = wait_state & ~access_write & ~finish_error;

  // Drive the response
  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (wait_state) begin
      ahb_hreadyout <= ~finish_error;
      ahb_hresp <= finish_error;
    end else if (error_first) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b1;
    end else if (transfer) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end
  end

  // capture the address phase
  always_ff @(posedge cfg_clk) begin
    if (transfer & ahb_hreadyout) begin
      access_index <= index;
      access_write <= ahb_hwrite;
      access_error <= request_error;
    end
  end

  // Write the registers
  logic flush_write;
  logic snapshot_write;

  assign flush_write = write_enable & (access_index == INDEX_COMMAND) & ahb_hwdata[0];
  assign snapshot_write = write_enable & (access_index == INDEX_COMMAND) & ahb_hwdata[1];

  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      share <= 1'b1;
      patch_limit <= 6'd32;
      idle_close <= 12'd64;
    end else if (write_enable) begin
      case (access_index)
        INDEX_CONTROL:     share <= ahb_hwdata[0];
        INDEX_PATCH_LIMIT: patch_limit <= ahb_hwdata[5:0];
        INDEX_IDLE_CLOSE:  idle_close <= ahb_hwdata[11:0];
        default:           ;
      endcase
    end
  end

  // Select the read data
  logic [31:0] read_data;

  always_comb begin
    case (access_index)
      INDEX_ID:          read_data = IDENTIFIER;
      INDEX_CONTROL:     read_data = {31'd0, share};
      INDEX_PATCH_LIMIT: read_data = {26'd0, patch_limit};
      INDEX_IDLE_CLOSE:  read_data = {20'd0, idle_close};
      INDEX_STATUS:      read_data = {29'd0, flush_busy, snapshot_valid, snapshot_busy};
      INDEX_PATCHES:     read_data = counters[31:0];
      INDEX_POINTS:      read_data = counters[63:32];
      INDEX_LANES:       read_data = counters[95:64];
      INDEX_WAVES:       read_data = counters[127:96];
      INDEX_MALFORMED:   read_data = counters[159:128];
      INDEX_BAD_DONES:   read_data = counters[191:160];
      default:           read_data = 32'd0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      ahb_hrdata <= 32'd0;
    end else if (read_enable) begin
      ahb_hrdata <= read_data;
    end
  end

  // Run the link handshake
  logic acknowledge_sync;
  logic [1:0] settle_count;
  logic round_start;
  logic round_done;
  logic flush_done;
  logic snapshot_done;
  logic counters_load;

  bit_sync u_acknowledge_sync (
    .clk      (cfg_clk),
    .reset    (1'b0),
    .data_in  (link_acknowledge),
    .data_out (acknowledge_sync)
  );

  assign round_start = ~link_request & ~acknowledge_sync & (settle_count == 2'd0);
  assign round_done = link_request & acknowledge_sync;
  assign flush_done = round_done & link_word[20];
  assign snapshot_done = round_done & link_word[19];
  assign counters_load = snapshot_done & snapshot_taken;

  // Hold off the first round after a reset for three cycles. The reset can
  // drop the request while the L2 side is still taking it, and the hold-off
  // lets that round's acknowledge fall and clear the synchronizer before a
  // new request is raised.
  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      settle_count <= 2'd3;
    end else if (settle_count != 2'd0) begin
      settle_count <= settle_count - 2'd1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      link_request <= 1'b0;
    end else if (round_start) begin
      link_request <= 1'b1;
    end else if (round_done) begin
      link_request <= 1'b0;
    end
  end

  // Keep the word through a reset, because the L2 side may still be sampling
  // it under an acknowledge raised before the reset.
  always_ff @(posedge cfg_clk) begin
    if (~reset & round_start) begin
      link_word <= {flush_busy, snapshot_busy, share, patch_limit, idle_close};
    end
  end

  // Track the requests
  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      flush_busy <= 1'b0;
    end else if (flush_write & ~flush_busy) begin
      flush_busy <= 1'b1;
    end else if (flush_done) begin
      flush_busy <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      snapshot_busy <= 1'b0;
      snapshot_valid <= 1'b0;
    end else if (snapshot_write & ~snapshot_busy) begin
      snapshot_busy <= 1'b1;
      snapshot_valid <= 1'b0;
    end else if (snapshot_done) begin
      snapshot_busy <= 1'b0;
      snapshot_valid <= snapshot_taken;
    end
  end

  // Copy the counters
  logic counter_clk;

  clock_gate u_counter_gate (
    .clk         (cfg_clk),
    .enable      (counters_load | reset),
    .test_enable (test_enable),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (reset) begin
      counters <= '0;
    end else begin
      counters <= snapshot_counters;
    end
  end

endmodule
