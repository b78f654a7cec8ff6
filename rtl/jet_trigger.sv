module jet_trigger
  import jet_pkg::*;
(
  // lanes
  input  logic [767:0] lane_tower,
  input  logic [15:0] lane_valid,
  input  logic [15:0] lane_sector,
  input  logic [191:0] lane_crossing,

  // candidates
  output logic [47:0] cand_sum,
  output logic [63:0] cand_position,
  output logic cand_valid,
  output logic cand_sector,
  output logic [11:0] cand_crossing,

  // accept and readout
  input  logic trig_accept,
  output logic [63:0] ro_data,
  output logic ro_valid,
  output logic ro_last,
  input  logic ro_ready,

  // axi4-lite slave
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0] s_axi_awprot,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  output logic [1:0] s_axi_bresp,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0] s_axi_arprot,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic axi_phase,

  // clock and resets
  input  logic clk,
  input  logic rst_n,
  input  logic axi_rst_n,

  // test
  input  logic scan_clk,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,
  input  logic mbist_start,
  output logic mbist_done,
  output logic [5:0] mbist_fail
);

  logic clk_core;
  logic axi_clk;
  logic rst_sync_n;
  logic rst_early_n;
  logic axi_rst_sync_n;
  logic axi_reset_n;
  logic core_open;
  logic [2*PHI_COLUMNS*ETA_TOWERS-1:0] tower_mask;
  logic [PARTITIONS*SUM_BITS-1:0] seed_threshold;
  logic [PARTITIONS*GRID_COLUMNS*COLUMN_BITS-1:0] partition_tower;
  logic grid_valid;
  logic grid_sector;
  logic [CROSSING_BITS-1:0] grid_crossing;
  logic alignment_error;
  logic [PARTITIONS-1:0] partition_valid;
  logic [PARTITIONS*LIST_LENGTH*SUM_BITS-1:0] partition_sum;
  logic [PARTITIONS*LIST_LENGTH*POSITION_BITS-1:0] partition_position;
  logic list_valid;
  logic list_sector;
  logic [CROSSING_BITS-1:0] list_crossing;
  logic [LIST_LENGTH*SUM_BITS-1:0] list_sum;
  logic [LIST_LENGTH*POSITION_BITS-1:0] list_position;
  logic unused_scan_in;

  // clocks
  jet_clock_root u_clock_root (
    .clk(clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .rst_sync_n(rst_sync_n),
    .axi_rst_sync_n(axi_rst_sync_n),
    .clk_core(clk_core),
    .axi_clk(axi_clk),
    .axi_phase(axi_phase)
  );

  // resets
  jet_reset_control u_reset_control (
    .clk(clk_core),
    .axi_clk(axi_clk),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .rst_sync_n(rst_sync_n),
    .rst_early_n(rst_early_n),
    .core_open(core_open),
    .axi_rst_sync_n(axi_rst_sync_n),
    .axi_reset_n(axi_reset_n)
  );

  // lanes to masked grid
  jet_input_stage u_input_stage (
    .clk(clk_core),
    .rst_n(rst_sync_n),
    .lane_tower(lane_tower),
    .lane_valid(lane_valid),
    .lane_sector(lane_sector),
    .lane_crossing(lane_crossing),
    .tower_mask(tower_mask),
    .partition_tower(partition_tower),
    .grid_valid(grid_valid),
    .grid_sector(grid_sector),
    .grid_crossing(grid_crossing),
    .alignment_error(alignment_error)
  );

  // partitions
  jet_finder u_finder0 (
    .clk(clk_core),
    .rst_n(rst_sync_n),
    .grid_tower(partition_tower[383:0]),
    .grid_valid(grid_valid),
    .seed_threshold(seed_threshold[5:0]),
    .partition_index(2'd0),
    .cand_sum(partition_sum[47:0]),
    .cand_position(partition_position[63:0]),
    .cand_valid(partition_valid[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  jet_finder u_finder1 (
    .clk(clk_core),
    .rst_n(rst_sync_n),
    .grid_tower(partition_tower[767:384]),
    .grid_valid(grid_valid),
    .seed_threshold(seed_threshold[11:6]),
    .partition_index(2'd1),
    .cand_sum(partition_sum[95:48]),
    .cand_position(partition_position[127:64]),
    .cand_valid(partition_valid[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  jet_finder u_finder2 (
    .clk(clk_core),
    .rst_n(rst_sync_n),
    .grid_tower(partition_tower[1151:768]),
    .grid_valid(grid_valid),
    .seed_threshold(seed_threshold[17:12]),
    .partition_index(2'd2),
    .cand_sum(partition_sum[143:96]),
    .cand_position(partition_position[191:128]),
    .cand_valid(partition_valid[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  jet_finder u_finder3 (
    .clk(clk_core),
    .rst_n(rst_sync_n),
    .grid_tower(partition_tower[1535:1152]),
    .grid_valid(grid_valid),
    .seed_threshold(seed_threshold[23:18]),
    .partition_index(2'd3),
    .cand_sum(partition_sum[191:144]),
    .cand_position(partition_position[255:192]),
    .cand_valid(partition_valid[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // The flow stitches the top's own four chains, so scan_in[19:16] has no load here.
  assign scan_out[19:16] = '0;
  assign unused_scan_in = ^scan_in[19:16];

  // merge and candidate registers
  jet_merge_tree u_merge_tree (
    .clk(clk_core),
    .rst_n(rst_sync_n),
    .rst_early_n(rst_early_n),
    .grid_sector(grid_sector),
    .grid_crossing(grid_crossing),
    .partition_valid(partition_valid),
    .partition_sum(partition_sum),
    .partition_position(partition_position),
    .list_valid(list_valid),
    .list_sector(list_sector),
    .list_crossing(list_crossing),
    .list_sum(list_sum),
    .list_position(list_position)
  );

  assign cand_sum = list_sum;
  assign cand_position = list_position;
  assign cand_valid = list_valid;
  assign cand_sector = list_sector;
  assign cand_crossing = list_crossing;

  // control, latency buffer and readout
  jet_control u_control (
    .clk(clk_core),
    .axi_clk(axi_clk),
    .core_reset_n(rst_sync_n),
    .core_open(core_open),
    .axi_reset_n(axi_reset_n),
    .test_mode(test_mode),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .list_valid(list_valid),
    .list_sector(list_sector),
    .list_crossing(list_crossing),
    .list_sum(list_sum),
    .list_position(list_position),
    .trig_accept(trig_accept),
    .ro_data(ro_data),
    .ro_valid(ro_valid),
    .ro_last(ro_last),
    .ro_ready(ro_ready),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .alignment_error(alignment_error),
    .seed_threshold(seed_threshold),
    .tower_mask(tower_mask)
  );

endmodule
