// Lookup, window and allocator

module packer_core #(
  parameter int WINDOW_POINTS = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  // L2 copy of the configuration
  input  logic         config_share,
  input  logic [5:0]   config_limit,
  input  logic [11:0]  config_idle,
  input  logic         flush_request,

  // patch in the L0 register
  input  logic         patch_valid,
  input  logic [39:0]  patch_header,
  input  logic [2:0]   patch_count,
  input  logic [127:0] patch_index,
  output logic         stall,

  // placements
  output logic         place_valid,
  output logic [3:0]   place_wave,
  output logic [39:0]  place_header,
  output logic [2:0]   place_count,
  output logic [19:0]  place_lanes,
  output logic [2:0]   place_new_count,
  output logic [4:0]   place_new_base,
  output logic [127:0] place_new_index,

  // closes
  output logic         close_valid,
  output logic [3:0]   close_wave,
  output logic [5:0]   close_lanes,
  output logic [5:0]   close_patches,

  // tags freed by release
  input  logic         free_valid,
  input  logic [3:0]   free_wave,

  output logic [2:0]   event_new_lanes
);

  localparam int SLOTS = WINDOW_POINTS / 4;

  // L2 patch and its lookup results
  logic         l2_valid;
  logic [39:0]  l2_header;
  logic [2:0]   l2_count;
  logic [127:0] l2_index;
  logic [3:0]   l2_mask;
  logic [3:0]   l2_first;
  logic [7:0]   l2_source;
  logic [3:0]   table_hit;
  logic [19:0]  table_lane;
  logic [15:0]  match_last;
  logic [3:0]   hit_last;
  logic [3:0]   hit_old;
  logic [19:0]  lane_old;

  // L3 patch and its decision
  logic         l3_valid;
  logic [127:0] l3_index;
  logic [3:0]   l3_mask;
  logic         share_active;
  logic         place_now;
  logic         close_now;
  logic [19:0]  lanes_now;

  lookup u_lookup (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .advance      (~stall),
    .patch_valid  (patch_valid),
    .patch_header (patch_header),
    .patch_count  (patch_count),
    .patch_index  (patch_index),
    .l2_valid     (l2_valid),
    .l2_header    (l2_header),
    .l2_count     (l2_count),
    .l2_index     (l2_index),
    .l2_mask      (l2_mask),
    .l2_first     (l2_first),
    .l2_source    (l2_source),
    .table_hit    (table_hit),
    .table_lane   (table_lane),
    .place_now    (place_now),
    .l3_index     (l3_index),
    .close_valid  (close_valid),
    .place_wave   (place_wave),
    .place_lanes  (place_lanes)
  );

  window #(.SLOTS(SLOTS)) u_window (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .l2_index     (l2_index),
    .l3_valid     (l3_valid),
    .l3_index     (l3_index),
    .l3_mask      (l3_mask),
    .share_active (share_active),
    .match_last   (match_last),
    .hit_last     (hit_last),
    .hit_old      (hit_old),
    .lane_old     (lane_old),
    .place_now    (place_now),
    .close_now    (close_now),
    .lanes_now    (lanes_now)
  );

  allocator u_allocator (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .config_share    (config_share),
    .config_limit    (config_limit),
    .config_idle     (config_idle),
    .flush_request   (flush_request),
    .l2_valid        (l2_valid),
    .l2_header       (l2_header),
    .l2_count        (l2_count),
    .l2_index        (l2_index),
    .l2_mask         (l2_mask),
    .l2_first        (l2_first),
    .l2_source       (l2_source),
    .table_hit       (table_hit),
    .table_lane      (table_lane),
    .match_last      (match_last),
    .hit_last        (hit_last),
    .hit_old         (hit_old),
    .lane_old        (lane_old),
    .stall           (stall),
    .l3_valid        (l3_valid),
    .l3_index        (l3_index),
    .l3_mask         (l3_mask),
    .share_active    (share_active),
    .place_now       (place_now),
    .close_now       (close_now),
    .lanes_now       (lanes_now),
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

endmodule
