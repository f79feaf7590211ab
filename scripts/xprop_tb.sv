// Four-state reset testbench

`timescale 1ns/1ps

module xprop_tb;

  logic         l2_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         l2_rst_n = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic         vf_valid = 1'b0;
  logic [127:0] vf_index = '0;
  logic [39:0]  vf_header = '0;
  logic         wd_valid = 1'b0;
  logic [3:0]   wd_wave = '0;
  logic         sl_ready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;

  logic         vf_ready;
  logic         sl_valid;
  logic [255:0] sl_data;
  logic [3:0]   sl_wave;
  logic [1:0]   sl_beat;
  logic [5:0]   sl_lanes;
  logic         ts_valid;
  logic [191:0] ts_record;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [15:0]  scan_out;

  bergelmir_wp dut (
    .vf_valid      (vf_valid),
    .vf_ready      (vf_ready),
    .vf_index      (vf_index),
    .vf_header     (vf_header),
    .wd_valid      (wd_valid),
    .wd_wave       (wd_wave),
    .sl_valid      (sl_valid),
    .sl_ready      (sl_ready),
    .sl_data       (sl_data),
    .sl_wave       (sl_wave),
    .sl_beat       (sl_beat),
    .sl_lanes      (sl_lanes),
    .ts_valid      (ts_valid),
    .ts_record     (ts_record),
    .cfg_clk       (cfg_clk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .l2_clk        (l2_clk),
    .l2_rst_n      (l2_rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'b0),
    .scan_out      (scan_out)
  );

  // The only slave on its bus
  assign ahb_hready = ahb_hreadyout;

  // Run the clocks unrelated: 1.111 ns and 4 ns, offset by 0.3 ns
  always #0.5555 l2_clk = ~l2_clk;

  initial begin
    #0.3;
    forever #2 cfg_clk = ~cfg_clk;
  end

  // Watch the outputs from the third edge of each clock in reset
  int  l2_cycle = 0;
  int  cfg_cycle = 0;
  int  samples = 0;
  int  unknown = 0;
  bit  l2_watch = 0;
  bit  cfg_watch = 0;
  bit  data_phase = 0;

  task automatic judge(input string name, input logic known);
    samples++;
    if (!known) begin
      unknown++;
      if (unknown <= 20) begin
        $display("xprop: %s unknown at %0.3f ns", name, $realtime);
      end
    end
  endtask

  always @(negedge l2_clk) begin
    l2_cycle++;
    if (l2_cycle == 3) begin
      l2_watch = 1;
    end
    if (l2_watch) begin
      judge("vf_ready", (^vf_ready) !== 1'bx);
      judge("sl_valid", (^sl_valid) !== 1'bx);
      judge("ts_valid", (^ts_valid) !== 1'bx);
      if (sl_valid === 1'b1) begin
        judge("sl_data", (^sl_data) !== 1'bx);
        judge("sl_wave, sl_beat, sl_lanes", (^{sl_wave, sl_beat, sl_lanes}) !== 1'bx);
      end
      if (ts_valid === 1'b1) begin
        judge("ts_record", (^ts_record) !== 1'bx);
      end
    end
  end

  always @(negedge cfg_clk) begin
    cfg_cycle++;
    if (cfg_cycle == 3) begin
      cfg_watch = 1;
    end
    if (cfg_watch) begin
      judge("ahb_hreadyout", (^ahb_hreadyout) !== 1'bx);
      judge("ahb_hresp", (^ahb_hresp) !== 1'bx);
      if (data_phase && ahb_hreadyout === 1'b1) begin
        judge("ahb_hrdata", (^ahb_hrdata) !== 1'bx);
      end
    end
  end

  // Read one register over AHB-Lite
  task automatic read_register(input logic [11:0] address);
    @(negedge cfg_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    @(posedge cfg_clk);
    data_phase = 1;
    @(negedge cfg_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    for (int wait_cycle = 0; wait_cycle < 8 && ahb_hreadyout !== 1'b1; wait_cycle++) begin
      @(negedge cfg_clk);
    end
    @(posedge cfg_clk);
    data_phase = 0;
    $display("xprop: read 0x%03h gives 0x%08h", address, ahb_hrdata);
  endtask

  // Wait for an L2 output, at most a number of cycles
  `define AWAIT(NAME, SIGNAL, LIMIT) \
    for (int cycle = 0; cycle < LIMIT && SIGNAL !== 1'b1; cycle++) begin \
      @(negedge l2_clk); \
    end \
    if (SIGNAL !== 1'b1) begin \
      $display("xprop: MISSING %s within %0d L2 cycles", NAME, LIMIT); \
    end else begin \
      $display("xprop: %s at %0.3f ns", NAME, $realtime); \
    end

  logic [3:0] wave;

  initial begin
    // Hold both resets for eight configuration cycles
    // ahb_hresetn is released just after a cfg_clk edge, and l2_rst_n between L2 edges.
    repeat (8) @(posedge cfg_clk);
    #0.2 ahb_hresetn = 1'b1;
    #0.37 l2_rst_n = 1'b1;
    $display("xprop: resets released at %0.3f ns", $realtime);

    // Read every register
    for (int address = 'h000; address <= 'h034; address += 4) begin
      if (address != 'h018 && address != 'h01c) begin
        read_register(address);
      end
    end

    // Offer one patch of four points once vf_ready has risen
    `AWAIT("vf_ready", vf_ready, 64)
    @(negedge l2_clk);
    vf_valid = 1'b1;
    vf_index = {32'd13, 32'd12, 32'd11, 32'd10};
    vf_header = {37'h0_0000_0ab5, 3'd4};
    @(posedge l2_clk);
    while (vf_ready !== 1'b1) begin
      @(posedge l2_clk);
    end
    #0.1 vf_valid = 1'b0;
    vf_index = '0;
    vf_header = '0;

    // Take the wave after its idle close, then return its done
    `AWAIT("sl_valid", sl_valid, 200)
    wave = sl_wave;
    repeat (8) @(negedge l2_clk);
    wd_valid = 1'b1;
    wd_wave = wave;
    @(negedge l2_clk);
    wd_valid = 1'b0;
    wd_wave = '0;
    `AWAIT("ts_valid", ts_valid, 32)

    repeat (16) @(negedge l2_clk);
    $display("xprop: done, %0d samples, %0d unknown", samples, unknown);
    $finish;
  end

  initial begin
    #20000;
    $display("xprop: MISSING end of stimulus by 20 us");
    $finish;
  end

endmodule
