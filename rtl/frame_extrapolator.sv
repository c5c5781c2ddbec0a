// Frame extrapolator top: units, SRAM wrappers and the eight lane tiles
module frame_extrapolator #(
  parameter int SEGMENT_TEXELS = 16
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  output logic          axi_rd_arvalid,
  input  logic          axi_rd_arready,
  output logic [39:0]   axi_rd_araddr,
  output logic [7:0]    axi_rd_arlen,
  output logic [2:0]    axi_rd_arsize,
  output logic [1:0]    axi_rd_arburst,
  input  logic          axi_rd_rvalid,
  output logic          axi_rd_rready,
  input  logic [511:0]  axi_rd_rdata,
  input  logic [1:0]    axi_rd_rresp,
  input  logic          axi_rd_rlast,

  output logic          axi_wr_awvalid,
  input  logic          axi_wr_awready,
  output logic [39:0]   axi_wr_awaddr,
  output logic [7:0]    axi_wr_awlen,
  output logic [2:0]    axi_wr_awsize,
  output logic [1:0]    axi_wr_awburst,
  output logic          axi_wr_wvalid,
  input  logic          axi_wr_wready,
  output logic [255:0]  axi_wr_wdata,
  output logic [31:0]   axi_wr_wstrb,
  output logic          axi_wr_wlast,
  input  logic          axi_wr_bvalid,
  output logic          axi_wr_bready,
  input  logic [1:0]    axi_wr_bresp,

  input  logic          dc_frame_start,
  input  logic          dc_pose_latch,

  input  logic          ring_in_valid,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [31:0]   ring_out_data,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [8*fx_pkg::TILE_SCAN_CHAINS+fx_pkg::TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [8*fx_pkg::TILE_SCAN_CHAINS+fx_pkg::TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int LANES = fx_pkg::LANES;
  localparam int TILE_CHAINS = fx_pkg::TILE_SCAN_CHAINS;

  // Resets
  // The core synchronizer feeds only the local reset stages: the west and
  // east ends here, one per band column below, and one inside every tile.
  // Each stage resets its own region, so all regions leave reset together.
  // The ring synchronizer stands beside the ring node, its only load.
  logic       core_rst_n_sync;
  logic       ring_rst_n_sync;
  logic       west_rst_n;
  logic       east_rst_n;
  logic [3:0] column_rst_n;

  fx_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_n_sync  (core_rst_n_sync)
  );

  fx_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst_n_sync  (ring_rst_n_sync)
  );

  fx_reset_stage u_west_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n_sync),
    .rst_n    (west_rst_n)
  );

  fx_reset_stage u_east_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n_sync),
    .rst_n    (east_rst_n)
  );

  // AXI port reset
  // The NoC side shares core_rst_n, and AXI needs our valids low as soon as
  // it is asserted. The units only reach reset two or three edges after the
  // pin falls, so a synchronizer of our own beside the ports holds the
  // valids and readies low from the fall. It releases before the units leave
  // reset, while their outputs are still low.
  logic axi_rst_n;

  fx_reset_sync u_axi_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_n_sync  (axi_rst_n)
  );

  // Register ring and configuration
  logic         frame_start;
  logic         frame_active;
  logic [39:0]  shadow_src_depth_base;
  logic [39:0]  shadow_src_color_base;
  logic [39:0]  shadow_dst_base;
  logic [23:0]  shadow_src_depth_pitch;
  logic [23:0]  shadow_src_color_pitch;
  logic [23:0]  shadow_dst_pitch;
  logic [7:0]   shadow_tiles_x;
  logic [7:0]   shadow_tiles_y;
  logic [13:0]  shadow_x_min;
  logic [13:0]  shadow_x_max;
  logic [13:0]  shadow_y_min;
  logic [13:0]  shadow_y_max;
  logic [287:0] shadow_pose;
  logic [15:0]  shadow_dx0;
  logic [15:0]  shadow_dxc;
  logic [15:0]  shadow_dxr;
  logic [15:0]  shadow_dy0;
  logic [15:0]  shadow_dyc;
  logic [15:0]  shadow_dyr;
  logic         commit_request;
  logic         commit_acknowledge;
  logic         ring_alive;
  logic         core_alive;
  logic         configured;
  logic         latched_valid;
  logic         status_start_ignored;
  logic         status_read_error;
  logic         status_write_error;
  logic         start_ignored_event;
  logic         read_error_event;
  logic         write_error_event;
  logic [39:0]  committed_src_depth_base;
  logic [39:0]  committed_src_color_base;
  logic [39:0]  committed_dst_base;
  logic [23:0]  committed_src_depth_pitch;
  logic [23:0]  committed_src_color_pitch;
  logic [23:0]  committed_dst_pitch;
  logic [7:0]   committed_tiles_x;
  logic [7:0]   committed_tiles_y;
  logic [13:0]  committed_x_min;
  logic [13:0]  committed_x_max;
  logic [13:0]  committed_y_min;
  logic [13:0]  committed_y_max;
  logic [287:0] latched_pose;
  logic [15:0]  latched_dx0;
  logic [15:0]  latched_dxc;
  logic [15:0]  latched_dxr;
  logic [15:0]  latched_dy0;
  logic [15:0]  latched_dyc;
  logic [15:0]  latched_dyr;

  fx_ring_node u_ring_node (
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_rst_n_sync),
    .scan_en                (scan_en),
    .ring_in_valid          (ring_in_valid),
    .ring_in_data           (ring_in_data),
    .ring_out_valid         (ring_out_valid),
    .ring_out_data          (ring_out_data),
    .shadow_src_depth_base  (shadow_src_depth_base),
    .shadow_src_color_base  (shadow_src_color_base),
    .shadow_dst_base        (shadow_dst_base),
    .shadow_src_depth_pitch (shadow_src_depth_pitch),
    .shadow_src_color_pitch (shadow_src_color_pitch),
    .shadow_dst_pitch       (shadow_dst_pitch),
    .shadow_tiles_x         (shadow_tiles_x),
    .shadow_tiles_y         (shadow_tiles_y),
    .shadow_x_min           (shadow_x_min),
    .shadow_x_max           (shadow_x_max),
    .shadow_y_min           (shadow_y_min),
    .shadow_y_max           (shadow_y_max),
    .shadow_pose            (shadow_pose),
    .shadow_dx0             (shadow_dx0),
    .shadow_dxc             (shadow_dxc),
    .shadow_dxr             (shadow_dxr),
    .shadow_dy0             (shadow_dy0),
    .shadow_dyc             (shadow_dyc),
    .shadow_dyr             (shadow_dyr),
    .commit_request         (commit_request),
    .commit_acknowledge     (commit_acknowledge),
    .ring_alive             (ring_alive),
    .core_alive             (core_alive),
    .status_configured      (configured),
    .status_busy            (frame_active),
    .status_latched         (latched_valid),
    .status_start_ignored   (status_start_ignored),
    .status_read_error      (status_read_error),
    .status_write_error     (status_write_error)
  );

  fx_config_core u_config_core (
    .core_clk                  (core_clk),
    .core_rst_n                (west_rst_n),
    .scan_en                   (scan_en),
    .commit_request            (commit_request),
    .commit_acknowledge        (commit_acknowledge),
    .ring_alive                (ring_alive),
    .core_alive                (core_alive),
    .shadow_src_depth_base     (shadow_src_depth_base),
    .shadow_src_color_base     (shadow_src_color_base),
    .shadow_dst_base           (shadow_dst_base),
    .shadow_src_depth_pitch    (shadow_src_depth_pitch),
    .shadow_src_color_pitch    (shadow_src_color_pitch),
    .shadow_dst_pitch          (shadow_dst_pitch),
    .shadow_tiles_x            (shadow_tiles_x),
    .shadow_tiles_y            (shadow_tiles_y),
    .shadow_x_min              (shadow_x_min),
    .shadow_x_max              (shadow_x_max),
    .shadow_y_min              (shadow_y_min),
    .shadow_y_max              (shadow_y_max),
    .shadow_pose               (shadow_pose),
    .shadow_dx0                (shadow_dx0),
    .shadow_dxc                (shadow_dxc),
    .shadow_dxr                (shadow_dxr),
    .shadow_dy0                (shadow_dy0),
    .shadow_dyc                (shadow_dyc),
    .shadow_dyr                (shadow_dyr),
    .dc_pose_latch             (dc_pose_latch),
    .start_ignored_event       (start_ignored_event),
    .read_error_event          (read_error_event),
    .write_error_event         (write_error_event),
    .configured                (configured),
    .latched_valid             (latched_valid),
    .status_start_ignored      (status_start_ignored),
    .status_read_error         (status_read_error),
    .status_write_error        (status_write_error),
    .committed_src_depth_base  (committed_src_depth_base),
    .committed_src_color_base  (committed_src_color_base),
    .committed_dst_base        (committed_dst_base),
    .committed_src_depth_pitch (committed_src_depth_pitch),
    .committed_src_color_pitch (committed_src_color_pitch),
    .committed_dst_pitch       (committed_dst_pitch),
    .committed_tiles_x         (committed_tiles_x),
    .committed_tiles_y         (committed_tiles_y),
    .committed_x_min           (committed_x_min),
    .committed_x_max           (committed_x_max),
    .committed_y_min           (committed_y_min),
    .committed_y_max           (committed_y_max),
    .latched_pose              (latched_pose),
    .latched_dx0               (latched_dx0),
    .latched_dxc               (latched_dxc),
    .latched_dxr               (latched_dxr),
    .latched_dy0               (latched_dy0),
    .latched_dyc               (latched_dyc),
    .latched_dyr               (latched_dyr)
  );

  // Frame control
  logic [7:0]   tiles_x;
  logic [7:0]   tiles_y;
  logic [39:0]  src_depth_base;
  logic [39:0]  src_color_base;
  logic [39:0]  dst_base;
  logic [23:0]  src_depth_pitch;
  logic [23:0]  src_color_pitch;
  logic [23:0]  dst_pitch;
  logic [13:0]  x_min;
  logic [13:0]  x_max;
  logic [13:0]  y_min;
  logic [13:0]  y_max;
  logic [15:0]  dx0;
  logic [15:0]  dxc;
  logic [15:0]  dxr;
  logic [15:0]  dy0;
  logic [15:0]  dyc;
  logic [15:0]  dyr;
  logic         pose_valid;
  logic [3:0]   pose_index;
  logic [23:0]  pose_value;
  logic [4:0]       chain_pose_valid;
  logic [4:0][3:0]  chain_pose_index;
  logic [4:0][23:0] chain_pose_value;
  logic [7:0]   bank_cleared;
  logic         buffers_cleared;
  logic [15:0]  depth_count;
  logic [15:0]  color_count;
  logic [15:0]  release_count;
  logic [15:0]  splat_count;
  logic [15:0]  clear_count;
  logic [15:0]  gather_count;
  logic [15:0]  write_count;

  assign buffers_cleared = &bank_cleared;

  fx_frame_ctrl u_frame_ctrl (
    .core_clk                  (core_clk),
    .core_rst_n                (east_rst_n),
    .strobe_rst_n              (west_rst_n),
    .scan_en                   (scan_en),
    .dc_frame_start            (dc_frame_start),
    .configured                (configured),
    .latched_valid             (latched_valid),
    .buffers_cleared           (buffers_cleared),
    .write_count               (write_count),
    .committed_src_depth_base  (committed_src_depth_base),
    .committed_src_color_base  (committed_src_color_base),
    .committed_dst_base        (committed_dst_base),
    .committed_src_depth_pitch (committed_src_depth_pitch),
    .committed_src_color_pitch (committed_src_color_pitch),
    .committed_dst_pitch       (committed_dst_pitch),
    .committed_tiles_x         (committed_tiles_x),
    .committed_tiles_y         (committed_tiles_y),
    .committed_x_min           (committed_x_min),
    .committed_x_max           (committed_x_max),
    .committed_y_min           (committed_y_min),
    .committed_y_max           (committed_y_max),
    .latched_pose              (latched_pose),
    .latched_dx0               (latched_dx0),
    .latched_dxc               (latched_dxc),
    .latched_dxr               (latched_dxr),
    .latched_dy0               (latched_dy0),
    .latched_dyc               (latched_dyc),
    .latched_dyr               (latched_dyr),
    .frame_start               (frame_start),
    .frame_active              (frame_active),
    .start_ignored_event       (start_ignored_event),
    .tiles_x                   (tiles_x),
    .tiles_y                   (tiles_y),
    .src_depth_base            (src_depth_base),
    .src_color_base            (src_color_base),
    .dst_base                  (dst_base),
    .src_depth_pitch           (src_depth_pitch),
    .src_color_pitch           (src_color_pitch),
    .dst_pitch                 (dst_pitch),
    .x_min                     (x_min),
    .x_max                     (x_max),
    .y_min                     (y_min),
    .y_max                     (y_max),
    .dx0                       (dx0),
    .dxc                       (dxc),
    .dxr                       (dxr),
    .dy0                       (dy0),
    .dyc                       (dyc),
    .dyr                       (dyr),
    .pose_valid                (pose_valid),
    .pose_index                (pose_index),
    .pose_value                (pose_value)
  );

  // Read feeder
  logic [6:0]    depth_lead;
  logic          depth_write_valid;
  logic          depth_write_ram;
  logic [7:0]    depth_write_address;
  logic          depth_write_last;
  logic [127:0]  depth_write_data;
  logic          depth_write_accept;
  logic          color_write_valid;
  logic [3:0]    color_write_enable;
  logic [23:0]   color_write_address;
  logic [1023:0] color_write_data;

  logic          read_arvalid;
  logic          read_rready;

  fx_read_feeder u_read_feeder (
    .core_clk            (core_clk),
    .core_rst_n          (east_rst_n),
    .scan_en             (scan_en),
    .frame_start         (frame_start),
    .frame_active        (frame_active),
    .tiles_x             (tiles_x),
    .tiles_y             (tiles_y),
    .src_depth_base      (src_depth_base),
    .src_color_base      (src_color_base),
    .src_depth_pitch     (src_depth_pitch),
    .src_color_pitch     (src_color_pitch),
    .x_min               (x_min),
    .x_max               (x_max),
    .y_min               (y_min),
    .y_max               (y_max),
    .dx0                 (dx0),
    .dxc                 (dxc),
    .dxr                 (dxr),
    .dy0                 (dy0),
    .dyc                 (dyc),
    .dyr                 (dyr),
    .release_count       (release_count),
    .gather_count        (gather_count),
    .depth_count         (depth_count),
    .color_count         (color_count),
    .depth_lead          (depth_lead),
    .depth_write_valid   (depth_write_valid),
    .depth_write_ram     (depth_write_ram),
    .depth_write_address (depth_write_address),
    .depth_write_last    (depth_write_last),
    .depth_write_data    (depth_write_data),
    .depth_write_accept  (depth_write_accept),
    .color_write_valid   (color_write_valid),
    .color_write_enable  (color_write_enable),
    .color_write_address (color_write_address),
    .color_write_data    (color_write_data),
    .read_error_event    (read_error_event),
    .axi_rd_arvalid      (read_arvalid),
    .axi_rd_arready      (axi_rd_arready),
    .axi_rd_araddr       (axi_rd_araddr),
    .axi_rd_arlen        (axi_rd_arlen),
    .axi_rd_arsize       (axi_rd_arsize),
    .axi_rd_arburst      (axi_rd_arburst),
    .axi_rd_rvalid       (axi_rd_rvalid),
    .axi_rd_rready       (read_rready),
    .axi_rd_rdata        (axi_rd_rdata),
    .axi_rd_rresp        (axi_rd_rresp),
    .axi_rd_rlast        (axi_rd_rlast)
  );

  // Depth window SRAMs
  logic [1:0]   depth_ram_enable;
  logic [1:0]   depth_ram_write;
  logic [15:0]  depth_ram_address;
  logic [255:0] depth_ram_read_data;

  for (genvar ram = 0; ram < 2; ram++) begin : g_depth_ram
    fx_depth_ram u_depth_ram (
      .clk        (core_clk),
      .enable     (depth_ram_enable[ram]),
      .write      (depth_ram_write[ram]),
      .address    (depth_ram_address[8*ram +: 8]),
      .write_data (depth_write_data),
      .read_data  (depth_ram_read_data[128*ram +: 128])
    );
  end

  // Splat issue
  logic [7:0]   lane_low;
  logic         hold;
  logic [7:0]   win_valid_lane;
  logic [13:0]  win_x;
  logic [13:0]  win_y;
  logic [7:0]   win_tx;
  logic [7:0]   win_ty;
  logic [7:0]   sample_valid_lane;
  logic         sample_first;
  logic         sample_last;
  logic         sample_set;
  logic [127:0] sample_depth;

  fx_splat_issue u_splat_issue (
    .core_clk            (core_clk),
    .core_rst_n          (east_rst_n),
    .scan_en             (scan_en),
    .frame_start         (frame_start),
    .frame_active        (frame_active),
    .pose_valid          (pose_valid),
    .tiles_x             (tiles_x),
    .tiles_y             (tiles_y),
    .x_min               (x_min),
    .x_max               (x_max),
    .y_min               (y_min),
    .y_max               (y_max),
    .dx0                 (dx0),
    .dxc                 (dxc),
    .dxr                 (dxr),
    .dy0                 (dy0),
    .dyc                 (dyc),
    .dyr                 (dyr),
    .depth_count         (depth_count),
    .gather_count        (clear_count),
    .depth_lead          (depth_lead),
    .release_count       (release_count),
    .depth_write_valid   (depth_write_valid),
    .depth_write_ram     (depth_write_ram),
    .depth_write_address (depth_write_address),
    .depth_write_last    (depth_write_last),
    .depth_write_accept  (depth_write_accept),
    .depth_ram_enable    (depth_ram_enable),
    .depth_ram_write     (depth_ram_write),
    .depth_ram_address   (depth_ram_address),
    .depth_ram_read_data (depth_ram_read_data),
    .lane_low            (lane_low),
    .hold                (hold),
    .win_valid_lane      (win_valid_lane),
    .win_x               (win_x),
    .win_y               (win_y),
    .win_tx              (win_tx),
    .win_ty              (win_ty),
    .sample_valid_lane   (sample_valid_lane),
    .sample_first        (sample_first),
    .sample_last         (sample_last),
    .sample_set          (sample_set),
    .sample_depth        (sample_depth)
  );

  // Band columns: reset stage and pose register
  // The pose runs west from frame control, one column a cycle, so the lanes
  // of column c take it 4 - c cycles after frame control sends it. Entry 4
  // of the chain is frame control's own bus.
  assign chain_pose_valid[4] = pose_valid;
  assign chain_pose_index[4] = pose_index;
  assign chain_pose_value[4] = pose_value;

  for (genvar column = 0; column < 4; column++) begin : g_column
    fx_reset_stage u_column_reset (
      .clk      (core_clk),
      .rst_n_in (core_rst_n_sync),
      .rst_n    (column_rst_n[column])
    );

    fx_pose_stage u_pose_stage (
      .core_clk   (core_clk),
      .core_rst_n (column_rst_n[column]),
      .in_valid   (chain_pose_valid[column+1]),
      .in_index   (chain_pose_index[column+1]),
      .in_value   (chain_pose_value[column+1]),
      .pose_valid (chain_pose_valid[column]),
      .pose_index (chain_pose_index[column]),
      .pose_value (chain_pose_value[column])
    );
  end

  // Crossbar
  logic [7:0]   splat_valid;
  logic [71:0]  splat_pixel;
  logic [383:0] splat_entry;
  logic [7:0]   splat_set;
  logic [7:0]   splat_end;
  logic [7:0]   request_valid;
  logic [47:0]  request_address;
  logic [383:0] request_entry;
  logic [7:0]   request_set;

  fx_crossbar u_crossbar (
    .core_clk        (core_clk),
    .core_rst_n      (east_rst_n),
    .column_rst_n    (column_rst_n),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .frame_active    (frame_active),
    .splat_valid     (splat_valid),
    .splat_pixel     (splat_pixel),
    .splat_entry     (splat_entry),
    .splat_set       (splat_set),
    .splat_end       (splat_end[6]),
    .lane_low        (lane_low),
    .request_valid   (request_valid),
    .request_address (request_address),
    .request_entry   (request_entry),
    .request_set     (request_set),
    .splat_count     (splat_count)
  );

  // Splat banks and their buffers
  logic         bank_read;
  logic [5:0]   bank_read_address;
  logic         bank_read_set;
  logic [391:0] bank_entry;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [1:0]   ram_read_enable;
    logic [11:0]  ram_read_address;
    logic [127:0] ram_read_data;
    logic [1:0]   ram_write_enable;
    logic [11:0]  ram_write_address;
    logic [127:0] ram_write_data;

    fx_splat_bank u_splat_bank (
      .core_clk          (core_clk),
      .core_rst_n        (column_rst_n[bank/2]),
      .scan_en           (scan_en),
      .frame_active      (frame_active),
      .request_valid     (request_valid[bank]),
      .request_address   (request_address[6*bank +: 6]),
      .request_entry     (request_entry[48*bank +: 48]),
      .request_set       (request_set[bank]),
      .gather_read       (bank_read),
      .gather_address    (bank_read_address),
      .gather_set        (bank_read_set),
      .gather_entry      (bank_entry[49*bank +: 49]),
      .cleared           (bank_cleared[bank]),
      .ram_read_enable   (ram_read_enable),
      .ram_read_address  (ram_read_address),
      .ram_read_data     (ram_read_data),
      .ram_write_enable  (ram_write_enable),
      .ram_write_address (ram_write_address),
      .ram_write_data    (ram_write_data)
    );

    for (genvar set = 0; set < 2; set++) begin : g_set
      fx_splat_ram u_splat_ram (
        .clk           (core_clk),
        .read_enable   (ram_read_enable[set]),
        .read_address  (ram_read_address[6*set +: 6]),
        .read_data     (ram_read_data[64*set +: 64]),
        .write_enable  (ram_write_enable[set]),
        .write_address (ram_write_address[6*set +: 6]),
        .write_data    (ram_write_data[64*set +: 64])
      );
    end
  end

  // Gather sequencer and color window SRAMs
  logic [7:0]    gather_valid_lane;
  logic [2:0]    gather_group;
  logic [1:0]    gather_k;
  logic          gather_top;
  logic [391:0]  gather_entry;
  logic [399:0]  gather_left;
  logic [7:0]    fp_valid;
  logic [7:0]    fp_need;
  logic [39:0]   fp_v;
  logic [47:0]   fp_u;
  logic          seg_valid;
  logic          seg_last;
  logic [2:0]    seg_group;
  logic [4:0]    seg_v;
  logic [1:0]    seg_b;
  logic [1023:0] seg_texels;
  logic          band_seg_valid;
  logic          band_seg_last;
  logic [2:0]    band_seg_group;
  logic [4:0]    band_seg_v;
  logic [1:0]    band_seg_b;
  logic [1023:0] band_seg_texels;
  logic [7:0]    pix_valid;
  logic [255:0]  pix_rgba;
  logic          beat_valid;
  logic [255:0]  beat_data;
  logic          beat_credit_return;
  logic [3:0]    color_ram_enable;
  logic [3:0]    color_ram_write;
  logic [23:0]   color_ram_address;
  logic [1023:0] color_ram_write_data;
  logic [1023:0] color_ram_read_data;

  fx_gather_seq u_gather_seq (
    .core_clk             (core_clk),
    .core_rst_n           (east_rst_n),
    .scan_en              (scan_en),
    .frame_start          (frame_start),
    .frame_active         (frame_active),
    .tiles_x              (tiles_x),
    .splat_count          (splat_count),
    .color_count          (color_count),
    .clear_count          (clear_count),
    .gather_count         (gather_count),
    .bank_read            (bank_read),
    .bank_read_address    (bank_read_address),
    .bank_read_set        (bank_read_set),
    .bank_entry           (bank_entry),
    .gather_valid_lane    (gather_valid_lane),
    .gather_group         (gather_group),
    .gather_k             (gather_k),
    .gather_top           (gather_top),
    .gather_entry         (gather_entry),
    .gather_left          (gather_left),
    .fp_valid             (fp_valid),
    .fp_need              (fp_need),
    .fp_v                 (fp_v),
    .fp_u                 (fp_u),
    .seg_valid            (seg_valid),
    .seg_last             (seg_last),
    .seg_group            (seg_group),
    .seg_v                (seg_v),
    .seg_b                (seg_b),
    .seg_texels           (seg_texels),
    .pix_valid            (pix_valid),
    .pix_rgba             (pix_rgba),
    .beat_valid           (beat_valid),
    .beat_data            (beat_data),
    .beat_credit_return   (beat_credit_return),
    .color_write_valid    (color_write_valid),
    .color_write_enable   (color_write_enable),
    .color_write_address  (color_write_address),
    .color_write_data     (color_write_data),
    .color_ram_enable     (color_ram_enable),
    .color_ram_write      (color_ram_write),
    .color_ram_address    (color_ram_address),
    .color_ram_write_data (color_ram_write_data),
    .color_ram_read_data  (color_ram_read_data)
  );

  // Segment broadcast, registered again in the band for the west lanes
  fx_segment_stage #(
    .WIDTH (1024)
  ) u_segment_stage (
    .core_clk   (core_clk),
    .core_rst_n (column_rst_n[1]),
    .scan_en    (scan_en),
    .in_valid   (seg_valid),
    .in_last    (seg_last),
    .in_group   (seg_group),
    .in_v       (seg_v),
    .in_b       (seg_b),
    .in_texels  (seg_texels),
    .seg_valid  (band_seg_valid),
    .seg_last   (band_seg_last),
    .seg_group  (band_seg_group),
    .seg_v      (band_seg_v),
    .seg_b      (band_seg_b),
    .seg_texels (band_seg_texels)
  );

  for (genvar ram = 0; ram < 4; ram++) begin : g_color_ram
    fx_color_ram u_color_ram (
      .clk        (core_clk),
      .enable     (color_ram_enable[ram]),
      .write      (color_ram_write[ram]),
      .address    (color_ram_address[6*ram +: 6]),
      .write_data (color_ram_write_data[256*ram +: 256]),
      .read_data  (color_ram_read_data[256*ram +: 256])
    );
  end

  // Write path
  logic write_awvalid;
  logic write_wvalid;
  logic write_bready;

  fx_write_path u_write_path (
    .core_clk           (core_clk),
    .core_rst_n         (east_rst_n),
    .scan_en            (scan_en),
    .frame_start        (frame_start),
    .tiles_x            (tiles_x),
    .dst_base           (dst_base),
    .dst_pitch          (dst_pitch),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_credit_return (beat_credit_return),
    .write_count        (write_count),
    .write_error_event  (write_error_event),
    .axi_wr_awvalid     (write_awvalid),
    .axi_wr_awready     (axi_wr_awready),
    .axi_wr_awaddr      (axi_wr_awaddr),
    .axi_wr_awlen       (axi_wr_awlen),
    .axi_wr_awsize      (axi_wr_awsize),
    .axi_wr_awburst     (axi_wr_awburst),
    .axi_wr_wvalid      (write_wvalid),
    .axi_wr_wready      (axi_wr_wready),
    .axi_wr_wdata       (axi_wr_wdata),
    .axi_wr_wstrb       (axi_wr_wstrb),
    .axi_wr_wlast       (axi_wr_wlast),
    .axi_wr_bvalid      (axi_wr_bvalid),
    .axi_wr_bready      (write_bready),
    .axi_wr_bresp       (axi_wr_bresp)
  );

  // AXI handshakes held low from the reset pin
  assign axi_rd_arvalid = read_arvalid && axi_rst_n;
  assign axi_rd_rready  = read_rready && axi_rst_n;
  assign axi_wr_awvalid = write_awvalid && axi_rst_n;
  assign axi_wr_wvalid  = write_wvalid && axi_rst_n;
  assign axi_wr_bready  = write_bready && axi_rst_n;

  // Lane tiles
  // The lanes of tile columns 0 and 1 (lanes 0 to 3) take each segment from
  // the band's register, and those of columns 2 and 3 straight from the
  // broadcast register a cycle earlier, on the same wires that run on to the
  // band's register, so that the east half of the band carries the bus once.
  // The east lanes' pixels are registered once, and all lanes answer
  // together. Each lane takes win_valid, sample_valid and gather_valid from
  // copies of its own in the splat issue and the gather sequencer.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic          lane_seg_valid;
    logic          lane_seg_last;
    logic [2:0]    lane_seg_group;
    logic [4:0]    lane_seg_v;
    logic [1:0]    lane_seg_b;
    logic [1023:0] lane_seg_texels;
    logic          lane_pix_valid;
    logic [31:0]   lane_pix_rgba;

    if (lane < LANES / 2) begin : g_west
      assign lane_seg_valid = band_seg_valid;
      assign lane_seg_last = band_seg_last;
      assign lane_seg_group = band_seg_group;
      assign lane_seg_v = band_seg_v;
      assign lane_seg_b = band_seg_b;
      assign lane_seg_texels = band_seg_texels;
      assign pix_valid[lane] = lane_pix_valid;
      assign pix_rgba[32*lane +: 32] = lane_pix_rgba;
    end else begin : g_east
      logic        pix_valid_held;
      logic [31:0] pix_rgba_held;

      assign lane_seg_valid = seg_valid;
      assign lane_seg_last = seg_last;
      assign lane_seg_group = seg_group;
      assign lane_seg_v = seg_v;
      assign lane_seg_b = seg_b;
      assign lane_seg_texels = seg_texels;

      always_ff @(posedge core_clk) begin
        if (!column_rst_n[lane/2]) begin
          pix_valid_held <= 1'b0;
        end else begin
          pix_valid_held <= lane_pix_valid;
        end
      end

      always_ff @(posedge core_clk) begin
        if (lane_pix_valid) begin
          pix_rgba_held <= lane_pix_rgba;
        end
      end

      assign pix_valid[lane] = pix_valid_held;
      assign pix_rgba[32*lane +: 32] = pix_rgba_held;
    end

    lane_tile u_lane_tile (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n_sync),
      .scan_en      (scan_en),
      .scan_in      (scan_in[TILE_CHAINS*lane +: TILE_CHAINS]),
      .scan_out     (scan_out[TILE_CHAINS*lane +: TILE_CHAINS]),
      .lane_index   (3'(lane)),
      .pose_valid   (chain_pose_valid[lane/2]),
      .pose_index   (chain_pose_index[lane/2]),
      .pose_value   (chain_pose_value[lane/2]),
      .win_valid    (win_valid_lane[lane]),
      .win_x        (win_x),
      .win_y        (win_y),
      .win_tx       (win_tx),
      .win_ty       (win_ty),
      .sample_valid (sample_valid_lane[lane]),
      .sample_first (sample_first),
      .sample_last  (sample_last),
      .sample_set   (sample_set),
      .sample_depth (sample_depth[16*lane +: 16]),
      .hold         (hold),
      .splat_valid  (splat_valid[lane]),
      .splat_pixel  (splat_pixel[9*lane +: 9]),
      .splat_entry  (splat_entry[48*lane +: 48]),
      .splat_set    (splat_set[lane]),
      .splat_end    (splat_end[lane]),
      .gather_valid (gather_valid_lane[lane]),
      .gather_group (gather_group),
      .gather_k     (gather_k),
      .gather_top   (gather_top),
      .gather_entry ({gather_entry[49*lane + 32 +: 17], gather_entry[49*lane +: 21]}),
      .gather_left  (gather_left[50*lane +: 50]),
      .fp_valid     (fp_valid[lane]),
      .fp_need      (fp_need[lane]),
      .fp_v         (fp_v[5*lane +: 5]),
      .fp_u         (fp_u[6*lane +: 6]),
      .seg_valid    (lane_seg_valid),
      .seg_last     (lane_seg_last),
      .seg_group    (lane_seg_group),
      .seg_v        (lane_seg_v),
      .seg_b        (lane_seg_b),
      .seg_texels   (lane_seg_texels[64*SEGMENT_TEXELS-1:0]),
      .pix_valid    (lane_pix_valid),
      .pix_rgba     (lane_pix_rgba)
    );
  end

  // The top's own chains are stitched by the flow
  assign scan_out[8*TILE_CHAINS +: fx_pkg::TOP_SCAN_CHAINS] = '0;

  // All lanes end a window in the same cycle
  // The check waits for the reset pin as well as the east end's stage, so
  // that the edges before the reset has reached the stages are never judged.
  always_ff @(posedge core_clk) begin
    if (core_rst_n && east_rst_n) begin
      assert (splat_end == 8'h00 || splat_end == 8'hFF);
    end
  end

endmodule
