// Bergelmir-WP wave packer

module bergelmir_wp #(
  parameter int WINDOW_POINTS = 48
) (
  // west: intake and wave-done
  input  logic         vf_valid,
  output logic         vf_ready,
  input  logic [127:0] vf_index,
  input  logic [39:0]  vf_header,
  input  logic         wd_valid,
  input  logic [3:0]   wd_wave,

  // north: wave beats
  output logic         sl_valid,
  input  logic         sl_ready,
  output logic [255:0] sl_data,
  output logic [3:0]   sl_wave,
  output logic [1:0]   sl_beat,
  output logic [5:0]   sl_lanes,

  // east: patch records
  output logic         ts_valid,
  output logic [191:0] ts_record,

  // south: configuration port
  input  logic         cfg_clk,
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

  // south: clock, reset and scan
  input  logic         l2_clk,
  input  logic         l2_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // L2 reset synchronizer and configuration reset in the L2 domain
  logic l2_reset;
  logic cfg_reset_l2;

  reset_sync u_l2_reset_sync (
    .clk        (l2_clk),
    .reset_in_n (l2_rst_n),
    .scan_mode  (scan_mode),
    .reset      (l2_reset)
  );

  // register the configuration reset on its own clock before it crosses
  logic cfg_reset_q;

  always_ff @(posedge cfg_clk) begin
    cfg_reset_q <= ~ahb_hresetn;
  end

  bit_sync #(.RESET_VALUE(1'b1)) u_cfg_reset_sync (
    .clk     (l2_clk),
    .reset   (1'b0),
    .data_in (cfg_reset_q),
    .data_out(cfg_reset_l2)
  );

  // L2 copy of the configuration
  logic        config_ready;
  logic        config_share;
  logic [5:0]  config_limit;
  logic [11:0] config_idle;
  logic        flush_request;

  // configuration link
  logic        link_request;
  logic [20:0] link_word;
  logic        link_acknowledge;
  logic        snapshot_taken;
  logic [191:0] snapshot_counters;

  // counter events
  logic        event_patch;
  logic [2:0]  event_points;
  logic        event_malformed;
  logic [2:0]  event_new_lanes;
  logic        event_bad_done;

  // pipeline between intake and lookup (L0)
  logic         patch_valid;
  logic [39:0]  patch_header;
  logic [2:0]   patch_count;
  logic [127:0] patch_index;
  logic [9:0]   patch_number;
  logic         stall;

  // index-list write and read ports
  logic         index_write_valid;
  logic [9:0]   index_write_number;
  logic [127:0] index_write_data;
  logic         index_read_valid;
  logic [9:0]   index_read_number;
  logic [127:0] index_read_data;

  // placements and closes from the allocator
  logic         place_valid;
  logic [3:0]   place_wave;
  logic [39:0]  place_header;
  logic [2:0]   place_count;
  logic [19:0]  place_lanes;
  logic [2:0]   place_new_count;
  logic [4:0]   place_new_base;
  logic [127:0] place_new_index;
  logic         close_valid;
  logic [3:0]   close_wave;
  logic [5:0]   close_lanes;
  logic [5:0]   close_patches;

  // wave tags
  logic         issue_valid;
  logic [3:0]   issue_wave;
  logic         free_valid;
  logic [3:0]   free_wave;

  // lane-map read port
  logic         map_read_valid;
  logic [6:0]   map_read_word;
  logic [251:0] map_read_data;

  // registered handshake outputs before reset gating
  logic vf_ready_q;
  logic sl_valid_q;
  logic ts_valid_q;

  intake u_intake (
    .clk                (l2_clk),
    .reset              (l2_reset),
    .test_enable        (scan_en),
    .config_ready       (config_ready),
    .vf_valid           (vf_valid),
    .vf_ready_q         (vf_ready_q),
    .vf_index           (vf_index),
    .vf_header          (vf_header),
    .stall              (stall),
    .patch_valid        (patch_valid),
    .patch_header       (patch_header),
    .patch_count        (patch_count),
    .patch_index        (patch_index),
    .patch_number       (patch_number),
    .index_write_valid  (index_write_valid),
    .index_write_number (index_write_number),
    .index_write_data   (index_write_data),
    .event_patch        (event_patch),
    .event_points       (event_points),
    .event_malformed    (event_malformed)
  );

  packer_core #(.WINDOW_POINTS(WINDOW_POINTS)) u_core (
    .clk             (l2_clk),
    .reset           (l2_reset),
    .test_enable     (scan_en),
    .config_share    (config_share),
    .config_limit    (config_limit),
    .config_idle     (config_idle),
    .flush_request   (flush_request),
    .patch_valid     (patch_valid),
    .patch_header    (patch_header),
    .patch_count     (patch_count),
    .patch_index     (patch_index),
    .stall           (stall),
    .place_valid     (place_valid),
    .place_wave      (place_wave),
    .place_header    (place_header),
    .place_count     (place_count),
    .place_lanes     (place_lanes),
    .place_new_count (place_new_count),
    .place_new_base  (place_new_base),
    .place_new_index (place_new_index),
    .close_valid     (close_valid),
    .close_wave      (close_wave),
    .close_lanes     (close_lanes),
    .close_patches   (close_patches),
    .free_valid      (free_valid),
    .free_wave       (free_wave),
    .event_new_lanes (event_new_lanes)
  );

  index_list u_index_list (
    .clk          (l2_clk),
    .reset        (l2_reset),
    .test_enable  (scan_en),
    .write_valid  (index_write_valid),
    .write_number (index_write_number),
    .write_data   (index_write_data),
    .read_valid   (index_read_valid),
    .read_number  (index_read_number),
    .read_data    (index_read_data)
  );

  wave_builder u_wave_builder (
    .clk             (l2_clk),
    .reset           (l2_reset),
    .test_enable     (scan_en),
    .place_valid     (place_valid),
    .place_wave      (place_wave),
    .place_new_count (place_new_count),
    .place_new_base  (place_new_base),
    .place_new_index (place_new_index),
    .close_valid     (close_valid),
    .close_wave      (close_wave),
    .close_lanes     (close_lanes),
    .sl_valid_q      (sl_valid_q),
    .sl_ready        (sl_ready),
    .sl_data         (sl_data),
    .sl_wave         (sl_wave),
    .sl_beat         (sl_beat),
    .sl_lanes        (sl_lanes),
    .issue_valid     (issue_valid),
    .issue_wave      (issue_wave)
  );

  lane_map u_lane_map (
    .clk           (l2_clk),
    .reset         (l2_reset),
    .test_enable   (scan_en),
    .place_valid   (place_valid),
    .place_header  (place_header),
    .place_count   (place_count),
    .place_lanes   (place_lanes),
    .close_valid   (close_valid),
    .read_valid    (map_read_valid),
    .read_word     (map_read_word),
    .read_data     (map_read_data)
  );

  release_unit u_release (
    .clk               (l2_clk),
    .reset             (l2_reset),
    .test_enable       (scan_en),
    .wd_valid          (wd_valid),
    .wd_wave           (wd_wave),
    .close_valid       (close_valid),
    .close_wave        (close_wave),
    .close_patches     (close_patches),
    .issue_valid       (issue_valid),
    .issue_wave        (issue_wave),
    .map_read_valid    (map_read_valid),
    .map_read_word     (map_read_word),
    .map_read_data     (map_read_data),
    .index_read_valid  (index_read_valid),
    .index_read_number (index_read_number),
    .index_read_data   (index_read_data),
    .ts_valid_q        (ts_valid_q),
    .ts_record         (ts_record),
    .free_valid        (free_valid),
    .free_wave         (free_wave),
    .event_bad_done    (event_bad_done)
  );

  config_unit u_config (
    .cfg_clk           (cfg_clk),
    .test_enable       (scan_en),
    .ahb_hresetn       (ahb_hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .link_request      (link_request),
    .link_word         (link_word),
    .link_acknowledge  (link_acknowledge),
    .snapshot_taken    (snapshot_taken),
    .snapshot_counters (snapshot_counters)
  );

  config_l2 u_config_l2 (
    .clk               (l2_clk),
    .reset             (l2_reset),
    .cfg_reset         (cfg_reset_l2),
    .test_enable       (scan_en),
    .link_request      (link_request),
    .link_word         (link_word),
    .link_acknowledge  (link_acknowledge),
    .snapshot_taken    (snapshot_taken),
    .snapshot_counters (snapshot_counters),
    .config_ready      (config_ready),
    .config_share      (config_share),
    .config_limit      (config_limit),
    .config_idle       (config_idle),
    .flush_request     (flush_request),
    .event_patch       (event_patch),
    .event_points      (event_points),
    .event_malformed   (event_malformed),
    .event_new_lanes   (event_new_lanes),
    .event_wave        (close_valid),
    .event_bad_done    (event_bad_done)
  );

  // handshake outputs fall as soon as the L2 reset is asserted
  assign vf_ready = vf_ready_q & ~l2_reset;
  assign sl_valid = sl_valid_q & ~l2_reset;
  assign ts_valid = ts_valid_q & ~l2_reset;

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
