`timescale 1ns/1ps

module jet_trigger_tb;

  import jet_reference_pkg::*;

  // register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] LATENCY_ADDRESS = 12'h004;
  localparam logic [11:0] THRESHOLD_ADDRESS = 12'h008;
  localparam logic [11:0] MBIST_CONTROL_ADDRESS = 12'h010;
  localparam logic [11:0] MBIST_STATUS_ADDRESS = 12'h014;
  localparam logic [11:0] TAKEN_ADDRESS = 12'h018;
  localparam logic [11:0] DROPPED_ADDRESS = 12'h01C;
  localparam logic [11:0] DISCARDED_ADDRESS = 12'h020;
  localparam logic [11:0] ALIGNMENT_ADDRESS = 12'h024;
  localparam logic [11:0] MASK_ADDRESS = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4A455431;
  localparam int DEFAULT_LATENCY = 100;
  localparam logic [31:0] DEFAULT_THRESHOLDS = 32'h04040404;
  localparam logic [31:0] THRESHOLD_FIELDS = 32'h3F3F3F3F;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int HISTORY = 16384;
  localparam int LIST_LATENCY = 17;
  localparam int MARCH_CYCLES = 5120;
  localparam int MBIST_CYCLES = 5127;
  localparam int MBIST_LIMIT = 6000;
  localparam int NEVER = 1 << 30;

  typedef enum int {IGNORED, DROPPED, MERGED, TAKEN, MAYBE, UNSURE, ANY} outcome_t;
  typedef enum int {READY_LOW, READY_HIGH, READY_RANDOM, READY_BUDGET} ready_mode_t;
  typedef enum int {MBIST_IDLE, MBIST_ACTIVE, MBIST_DONE} mbist_state_t;

  typedef struct {
    logic [991:0] lanes;
    logic [127:0] entry;
    bit alignment;
    int case_index;
  } grid_item_t;

  // a crossing that may be read from either of two bases carries the second one's words as well
  typedef struct {
    int accept_edge;
    int base;
    logic [63:0] words [4];
    bit maybe;
    bit either;
    int other_base;
    logic [63:0] other_words [4];
  } crossing_t;

  typedef struct {
    int accept_edge;
    outcome_t expected;
  } accept_request_t;

  // one configuration write or axi reset, word 0 to 15 a mask word, 16 the thresholds, -1 every word
  typedef struct {
    int edge_number;
    int word;
    logic [511:0] mask_before;
    logic [31:0] thresholds_before;
    logic [511:0] mask_after;
    logic [31:0] thresholds_after;
  } config_event_t;

  // design ports
  logic clk;
  logic [767:0] lane_tower;
  logic [15:0] lane_valid;
  logic [15:0] lane_sector;
  logic [191:0] lane_crossing;
  logic [47:0] cand_sum;
  logic [63:0] cand_position;
  logic cand_valid;
  logic cand_sector;
  logic [11:0] cand_crossing;
  logic trig_accept;
  logic [63:0] ro_data;
  logic ro_valid;
  logic ro_last;
  logic ro_ready;
  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic axi_phase;
  logic rst_n;
  logic axi_rst_n;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic mbist_start;
  logic mbist_done;
  logic [5:0] mbist_fail;

  jet_trigger dut (
    .lane_tower(lane_tower),
    .lane_valid(lane_valid),
    .lane_sector(lane_sector),
    .lane_crossing(lane_crossing),
    .cand_sum(cand_sum),
    .cand_position(cand_position),
    .cand_valid(cand_valid),
    .cand_sector(cand_sector),
    .cand_crossing(cand_crossing),
    .trig_accept(trig_accept),
    .ro_data(ro_data),
    .ro_valid(ro_valid),
    .ro_last(ro_last),
    .ro_ready(ro_ready),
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
    .axi_phase(axi_phase),
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // run settings
  string test_name = "workload";
  string case_directory = "tests/cases";
  real period_ns = 12.475;
  real drive_delay = 1.0;
  real sample_delay = 9.0;
  int max_edges = 40000;
  int error_limit = 1;
  bit verbose = 1'b0;
  int errors = 0;
  bit finished = 1'b0;
  int edge_count = 0;
  logic [5:0] expected_fail_bits = '0;

  // test vectors
  string case_names [9] = '{"workload", "seam", "plateau", "masks", "threshold", "ties", "invalid_lanes", "alignment",
                            "ties_high"};
  localparam int WORKLOAD = 0;
  localparam int CASES = 9;
  logic [991:0] case_grids [CASES][$];
  logic [127:0] case_lists [CASES][$];
  bit case_alignment [CASES][$];
  logic [31:0] case_config [CASES][18];

  // pin and grid history by edge
  bit core_pin_at [HISTORY];
  bit axi_pin_at [HISTORY];
  bit phase_at [HISTORY];
  int grid_edge [HISTORY];
  bit grid_has_lane [HISTORY];
  bit grid_sector [HISTORY];
  bit grid_alignment [HISTORY];
  bit grid_entry_known [HISTORY];
  logic [127:0] grid_entry [HISTORY];
  logic [991:0] grid_lanes [HISTORY];
  int list_seen_grid [HISTORY];
  logic [127:0] list_seen [HISTORY];

  // configuration as the bench wrote it
  logic [511:0] config_mask = '0;
  logic [31:0] config_thresholds = DEFAULT_THRESHOLDS;
  int config_latency = DEFAULT_LATENCY;
  int config_change_edges [$];
  config_event_t config_events [$];
  int config_reset_edges [$];
  int latency_change_edge = -NEVER;
  int accept_hold = 0;

  // traffic settings
  grid_item_t grid_queue [$];
  int stream_case = -1;
  int stream_position = 0;
  int idle_percent = 0;
  int first_stream_edge = -1;
  int last_alignment_grid_edge = -NEVER;
  bit accept_random = 1'b0;
  int accept_percent = 8;
  bit accept_every_crossing = 1'b0;
  accept_request_t accept_requests [$];
  int last_accept_edge = -NEVER;
  int accepts_issued = 0;
  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 80;
  int ready_budget = 0;

  // accept and readout model
  crossing_t readout_expected [$];
  int readout_word_index = 0;
  logic [63:0] readout_buffer [4];
  bit maybe_mode = 1'b0;
  bit head_visible = 1'b0;
  bit kept_optional = 1'b0;
  int maybe_taken = 0;
  int maybe_dropped = 0;
  int model_taken = 0;
  int model_dropped = 0;
  int model_discarded = 0;
  int model_alignment = 0;
  bit last_taken_valid = 1'b0;
  int last_taken_base = 0;
  int taken_edges [$];
  int taken_through [HISTORY];
  int dropped_through [HISTORY];
  int fill_start_grid = NEVER;
  bit fill_after_mbist = 1'b0;
  int beats_total = 0;
  int beat_first_edge = -1;
  int beat_last_edge = -1;
  int crossing_first_beat_edge = -1;
  int first_word_delay_min = NEVER;
  int window_accept_edge = -NEVER;
  int either_choice = 0;

  // mbist model
  mbist_state_t mbist_state = MBIST_IDLE;
  int mbist_start_high = 0;
  int mbist_reference_edge = 0;
  bit mbist_exact = 1'b0;
  int mbist_done_edge = -NEVER;
  int mbist_cycles = -1;
  int mbist_runs = 0;
  int mbist_start_last = 0;

  // monitor state
  bit monitors_on = 1'b0;
  int candidate_check_start = NEVER;
  int lists_checked = 0;
  int lists_in_write_window = 0;
  int lists_open = 0;
  int lists_valid = 0;
  int first_valid_list_edge = -1;
  int last_valid_list_edge = -1;
  logic [31:0] previous_axi_outputs;
  logic [3:0] previous_write_response = '0;
  logic [35:0] previous_read_response = '0;
  logic [66:0] previous_readout;
  bit previous_mbist_done = 1'b0;

  int core_release_edge = 0;
  int core_assert_edge = -NEVER;

  // axi master state
  int axi_write_edge = -1;
  int axi_read_edge = -1;
  int axi_write_request_edge = -1;
  int axi_read_request_edge = -1;
  logic [11:0] master_awaddr;
  logic [2:0] master_awprot;
  logic master_awvalid = 1'b0;
  logic [31:0] master_wdata;
  logic [3:0] master_wstrb;
  logic master_wvalid = 1'b0;
  logic master_bready = 1'b0;
  logic [11:0] master_araddr;
  logic [2:0] master_arprot;
  logic master_arvalid = 1'b0;
  logic master_rready = 1'b0;
  bit write_pending = 1'b0;
  bit write_outstanding = 1'b0;
  bit read_outstanding = 1'b0;
  bit response_check = 1'b1;
  bit write_request_check = 1'b0;
  bit read_request_check = 1'b0;
  logic [11:0] write_request_address;
  logic [31:0] write_request_data;
  logic [3:0] write_request_strobe;
  int write_request_bready_delay;
  int write_request_timeout;
  int write_request_w_delay;
  int write_request_aw_delay;
  logic [1:0] write_result_response;
  bit write_result_aborted;
  bit read_pending = 1'b0;
  logic [11:0] read_request_address;
  int read_request_rready_delay;
  int read_request_timeout;
  logic [31:0] read_result_data;
  logic [1:0] read_result_response;
  bit read_result_aborted;

  // error reporting
  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors in test %s)", errors, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  task automatic fail(string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("ERROR cycle %0d: %s", edge_count, message);
    if (errors >= error_limit) begin
      finish_run();
    end
  endtask

  function automatic int slot(int edge_number);
    return ((edge_number % HISTORY) + HISTORY) % HISTORY;
  endfunction

  function automatic int saturate(int value);
    return value > 65535 ? 65535 : value;
  endfunction

  function automatic bit core_pin(int edge_number);
    return edge_number < 1 ? 1'b0 : core_pin_at[slot(edge_number)];
  endfunction

  function automatic bit axi_pin(int edge_number);
    return edge_number < 1 ? 1'b0 : axi_pin_at[slot(edge_number)];
  endfunction

  // the core reset after an edge follows the pin as sampled three edges earlier
  function automatic bit core_running(int edge_number);
    return core_pin(edge_number - 3);
  endfunction

  // lanes and accepts are taken from the fourth edge after the pin is sampled high
  function automatic bit core_taken(int edge_number);
    return core_pin(edge_number - 4);
  endfunction

  // the synchronized AXI reset after an edge follows the pin as sampled one edge earlier
  function automatic bit axi_synchronized(int edge_number);
    return axi_pin(edge_number - 1);
  endfunction

  // axi_clk edges as axi_phase marks them
  function automatic bit axi_edge(int edge_number);
    return phase_at[slot(edge_number - 1)];
  endfunction

  // both resets asserted after the edge
  function automatic bit phase_cleared(int edge_number);
    return !core_running(edge_number) && !axi_synchronized(edge_number);
  endfunction

  // The AXI slave takes the synchronized reset at the next axi_clk edge, one or two edges later. While the phase is
  // cleared, axi_phase marks no axi_clk edge, so the edge between the two is either.
  // 1: running after the edge, 0: in reset, 2: either
  function automatic int axi_slave_state(int edge_number);
    if (axi_synchronized(edge_number - 1) == axi_synchronized(edge_number - 2) || axi_edge(edge_number)) begin
      return int'(axi_synchronized(edge_number - 1));
    end
    if (phase_cleared(edge_number - 1)) begin
      return 2;
    end
    return int'(axi_synchronized(edge_number - 2));
  endfunction

  // A ready seen at edge h rose at the axi_clk edge before it, and the slave answers from the axi_clk edge after its
  // release, so it ran from edge h-4 on.
  function automatic bit axi_answering(int handshake_edge);
    for (int edge_number = handshake_edge - 4; edge_number < handshake_edge; edge_number++) begin
      if (axi_slave_state(edge_number) == 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A clk register's ready rises at an axi_clk edge up to edge E+1 of a falling rst_n, and from the second axi_clk
  // edge after the core reset ends, which is edge E+6 or E+7 of a rising one. A handshake at edge h therefore needs
  // rst_n sampled high from edge h-8 to edge h-4.
  function automatic bit clk_register_ready(int handshake_edge);
    for (int edge_number = handshake_edge - 8; edge_number <= handshake_edge - 4; edge_number++) begin
      if (!core_pin(edge_number)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // time base
  task automatic next_drive();
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) begin
      next_drive();
    end
  endtask

  task automatic wait_until_edge(int edge_number);
    while (edge_count < edge_number) begin
      next_drive();
    end
  endtask

  // an axi cycle: the clk cycle that ends on an axi_clk edge
  task automatic next_axi_drive();
    int guard;
    guard = 0;
    do begin
      next_drive();
      guard++;
      if (guard > 64) begin
        fail("axi_phase stayed low for 64 cycles");
        return;
      end
    end while (!axi_phase);
  endtask

  task automatic to_sample_point();
    #(sample_delay - drive_delay);
  endtask

  // vectors
  function automatic int read_hex(string path, ref logic [991:0] values [$]);
    int handle;
    string line;
    logic [991:0] value;
    values = {};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("ERROR: cannot read %s", path);
      return 0;
    end
    while ($fgets(line, handle) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h", value) == 1) begin
        values.push_back(value);
      end
    end
    $fclose(handle);
    return values.size();
  endfunction

  function automatic void load_case(int index);
    string prefix;
    logic [991:0] values [$];
    int grids;

    prefix = {case_directory, "/", case_names[index]};
    grids = read_hex({prefix, ".grids.hex"}, values);
    foreach (values[i]) begin
      case_grids[index].push_back(values[i]);
    end
    if (read_hex({prefix, ".lists.hex"}, values) != grids) begin
      errors++;
    end
    foreach (values[i]) begin
      case_lists[index].push_back(values[i][127:0]);
    end
    if (read_hex({prefix, ".alignment.hex"}, values) != grids) begin
      errors++;
    end
    foreach (values[i]) begin
      case_alignment[index].push_back(values[i][0]);
    end
    if (read_hex({prefix, ".config.hex"}, values) != 18) begin
      errors++;
    end
    foreach (values[i]) begin
      if (i < 18) begin
        case_config[index][i] = values[i][31:0];
      end
    end
    if (grids == 0 || errors > 0) begin
      $display("ERROR: case %s is incomplete (%0d grids, %0d lists, %0d alignment flags)", case_names[index], grids,
               case_lists[index].size(), case_alignment[index].size());
      errors++;
    end
  endfunction

  function automatic logic [511:0] case_mask(int index);
    logic [511:0] mask;
    for (int word = 0; word < 16; word++) begin
      mask[32*word +: 32] = case_config[index][word];
    end
    return mask;
  endfunction

  function automatic bit config_matches_case(int index);
    return config_mask == case_mask(index) && config_thresholds == (case_config[index][16] & THRESHOLD_FIELDS);
  endfunction

  function automatic int clamp_latency(logic [31:0] value);
    if (value < 32'd24) begin
      return 24;
    end
    if (value > 32'd500) begin
      return 500;
    end
    return int'(value);
  endfunction

  function automatic void note_config_change(int edge_number, int word, logic [511:0] mask_before,
                                            logic [31:0] thresholds_before);
    config_event_t change;
    if (verbose) begin
      $display("configuration write at edge %0d", edge_number);
    end
    if (word >= 0) begin
      config_change_edges.push_back(edge_number);
    end
    while (config_change_edges.size() > 0 && config_change_edges[0] < edge_number - 200) begin
      void'(config_change_edges.pop_front());
    end
    change.edge_number = edge_number;
    change.word = word;
    change.mask_before = mask_before;
    change.thresholds_before = thresholds_before;
    change.mask_after = config_mask;
    change.thresholds_after = config_thresholds;
    config_events.push_back(change);
    while (config_events.size() > 0 && config_events[0].edge_number < edge_number - 200) begin
      void'(config_events.pop_front());
    end
  endfunction

  // A grid sampled from four edges before to two edges after the handshake edge of a configuration write may see the
  // old or the new value of that word, so its list is checked against each choice. For the defaults after axi_rst_n
  // no first grid is given, so the grids from eight before the reset to nine after it are left open.
  function automatic bit config_changed_near(int grid);
    foreach (config_change_edges[i]) begin
      if (config_change_edges[i] >= grid - 2 && config_change_edges[i] <= grid + 4) begin
        return 1'b1;
      end
    end
    foreach (config_reset_edges[i]) begin
      if (config_reset_edges[i] >= grid - 9 && config_reset_edges[i] <= grid + 8) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // 1: the list matches one choice of old or new value for each word written in the window, 0: it matches none,
  // 2: left open (an axi reset near the grid, or too many choices)
  function automatic int write_window_match(int grid, logic [127:0] seen);
    int first;
    int sector;
    int total;
    int rest;
    int word;
    logic [991:0] lanes;
    logic [511:0] mask;
    logic [31:0] thresholds;
    logic [31:0] options [17][8];
    int option_count [17];
    int words [$];

    foreach (config_reset_edges[i]) begin
      if (config_reset_edges[i] >= grid - 9 && config_reset_edges[i] <= grid + 8) begin
        return 2;
      end
    end
    lanes = grid_lanes[slot(grid)];
    if (reference_lane(lanes) < 0) begin
      return seen == '0 ? 1 : 0;
    end
    sector = int'(lanes[784 + reference_lane(lanes)]);

    // the configuration before the window, then the choices for each word of the grid's sector
    first = -1;
    foreach (config_events[i]) begin
      if (config_events[i].edge_number >= grid - 2) begin
        first = i;
        break;
      end
    end
    if (first < 0) begin
      return 2;
    end
    mask = config_events[first].mask_before;
    thresholds = config_events[first].thresholds_before;
    foreach (option_count[w]) begin
      option_count[w] = 0;
    end
    for (int i = first; i < config_events.size() && config_events[i].edge_number <= grid + 4; i++) begin
      word = config_events[i].word;
      if (word < 0) begin
        return 2;
      end
      if (word == 16 || word / 8 == sector) begin
        if (option_count[word] == 0) begin
          options[word][0] = word == 16 ? thresholds : mask[32*word +: 32];
          option_count[word] = 1;
          words.push_back(word);
        end
        if (option_count[word] == 8) begin
          return 2;
        end
        options[word][option_count[word]] = word == 16 ? config_events[i].thresholds_after
                                                          : config_events[i].mask_after[32*word +: 32];
        option_count[word]++;
      end
    end
    total = 1;
    foreach (words[j]) begin
      total *= option_count[words[j]];
    end
    if (total > 32) begin
      return 2;
    end

    for (int choice = 0; choice < total; choice++) begin
      rest = choice;
      foreach (words[j]) begin
        word = words[j];
        if (word == 16) begin
          thresholds = options[word][rest % option_count[word]];
        end else begin
          mask[32*word +: 32] = options[word][rest % option_count[word]];
        end
        rest /= option_count[word];
      end
      if (list_entry(lanes, mask, thresholds) === seen) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // lane driver
  function automatic grid_item_t idle_item();
    grid_item_t item;
    item.lanes = '0;
    for (int word = 0; word < 31; word++) begin
      item.lanes[32*word +: 32] = $urandom;
    end
    item.lanes[783:768] = '0;
    item.entry = '0;
    item.alignment = 1'b0;
    item.case_index = -1;
    return item;
  endfunction

  function automatic grid_item_t case_item(int index, int position);
    grid_item_t item;
    item.lanes = case_grids[index][position];
    item.entry = case_lists[index][position];
    item.alignment = case_alignment[index][position];
    item.case_index = index;
    return item;
  endfunction

  function automatic void record_grid(int edge_number, grid_item_t item);
    int index;
    bit has_lane;
    index = slot(edge_number);
    has_lane = |item.lanes[783:768];
    grid_edge[index] = edge_number;
    grid_lanes[index] = item.lanes;
    grid_has_lane[index] = has_lane;
    grid_alignment[index] = item.alignment;
    grid_sector[index] = 1'b0;
    grid_entry[index] = '0;
    grid_entry_known[index] = 1'b1;
    if (has_lane) begin
      grid_sector[index] = item.lanes[784 + reference_lane(item.lanes)];
      if (item.case_index >= 0 && config_matches_case(item.case_index)) begin
        grid_entry[index] = item.entry;
      end else begin
        grid_entry[index] = list_entry(item.lanes, config_mask, config_thresholds);
      end
    end
    if (item.alignment) begin
      last_alignment_grid_edge = edge_number;
      if (core_taken(edge_number)) begin
        model_alignment = saturate(model_alignment + 1);
      end
    end
  endfunction

  task automatic drive_grid();
    grid_item_t item;
    int edge_number;
    edge_number = edge_count + 1;
    if (grid_queue.size() > 0) begin
      item = grid_queue.pop_front();
    end else if (stream_case >= 0 && $urandom_range(99) >= idle_percent) begin
      item = case_item(stream_case, stream_position);
      stream_position = (stream_position + 1) % case_grids[stream_case].size();
    end else begin
      item = idle_item();
    end
    if (item.case_index >= 0 && first_stream_edge < 0) begin
      first_stream_edge = edge_number;
    end
    lane_tower = item.lanes[767:0];
    lane_valid = item.lanes[783:768];
    lane_sector = item.lanes[799:784];
    lane_crossing = item.lanes[991:800];
    record_grid(edge_number, item);
  endtask

  initial begin : lane_driver
    grid_item_t item;
    item = idle_item();
    lane_tower = item.lanes[767:0];
    lane_valid = '0;
    lane_sector = item.lanes[799:784];
    lane_crossing = item.lanes[991:800];
    forever begin
      next_drive();
      drive_grid();
    end
  end

  // accept model
  function automatic bit grid_known(int grid);
    int index;
    index = slot(grid);
    return grid >= 1 && grid_edge[index] == grid && grid_entry_known[index] && !config_changed_near(grid);
  endfunction

  // 1: written since the fill count began, 0: not written, 2: too close to the boundary to say
  // After a test the count starts with the first list written after mbist_done rises. The list of grid D-17 is the
  // first whose write data follows that edge, and the list of grid D-18 is presented on it, so its entry may count
  // either way.
  function automatic int base_written(int base);
    if (fill_after_mbist) begin
      if (base >= mbist_done_edge - 17) begin
        return 1;
      end
      if (base <= mbist_done_edge - 19) begin
        return 0;
      end
      return 2;
    end
    return base >= fill_start_grid ? 1 : 0;
  endfunction

  function automatic int recent_takes(int accept_edge);
    int count;
    count = 0;
    foreach (taken_edges[i]) begin
      if (taken_edges[i] >= accept_edge - 24) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int outstanding_words();
    return 4 * readout_expected.size() - readout_word_index;
  endfunction

  function automatic outcome_t decide_for_base(int accept_edge, int base);
    int written;
    // an accept 512 grids later names the same address, which by then holds a newer grid
    if (last_taken_valid && base == last_taken_base) begin
      return MERGED;
    end
    written = base_written(base);
    if (written == 0) begin
      return DROPPED;
    end
    if (written == 2) begin
      return UNSURE;
    end
    if (!grid_known(base) || !grid_known(base + 1)) begin
      return UNSURE;
    end
    if (maybe_mode) begin
      return MAYBE;
    end
    if (outstanding_words() > 256) begin
      return DROPPED;
    end
    if (outstanding_words() > 252 || recent_takes(accept_edge) > 2) begin
      return UNSURE;
    end
    return TAKEN;
  endfunction

  function automatic outcome_t predict_accept(int accept_edge, output int base);
    int grid;
    int index;
    int written;
    outcome_t first;
    outcome_t second;
    base = 0;
    if (!core_taken(accept_edge)) begin
      return IGNORED;
    end
    // From the start cycle an accept is dropped, by the MBIST rule while the test runs and after it by the
    // fill-count rule. The model leaves this state at the sample after mbist_done rises, so an accept predicted here
    // names a grid at least 24 edges older, buffered before the end.
    if (mbist_state == MBIST_ACTIVE) begin
      return accept_edge >= mbist_start_last ? DROPPED : UNSURE;
    end
    if (accept_hold > 0 || accept_edge - latency_change_edge < 8) begin
      return UNSURE;
    end
    grid = accept_edge - config_latency;
    index = slot(grid);

    // The sector history knows the sector only of entries written since the fill count began. A selected entry
    // that may or may not count is dropped either way when its pair base would not count.
    written = base_written(grid);
    if (written != 0) begin
      if (grid_edge[index] != grid) begin
        return UNSURE;
      end
      base = grid_sector[index] ? grid - 1 : grid;
      first = decide_for_base(accept_edge, base);
      if (written == 2 && first != DROPPED) begin
        return UNSURE;
      end
      return first;
    end
    first = decide_for_base(accept_edge, grid);
    second = decide_for_base(accept_edge, grid - 1);
    if (first == second && first != TAKEN && first != MAYBE) begin
      return first;
    end
    return UNSURE;
  endfunction

  function automatic crossing_t crossing_of(int accept_edge, int base);
    crossing_t crossing;
    logic [127:0] first;
    logic [127:0] second;
    first = grid_entry[slot(base)];
    second = grid_entry[slot(base + 1)];
    crossing.accept_edge = accept_edge;
    crossing.base = base;
    crossing.words[0] = first[63:0];
    crossing.words[1] = first[127:64];
    crossing.words[2] = second[63:0];
    crossing.words[3] = second[127:64];
    crossing.maybe = 1'b0;
    crossing.either = 1'b0;
    crossing.other_base = base;
    crossing.other_words = crossing.words;
    return crossing;
  endfunction

  function automatic void apply_accept(int accept_edge, outcome_t outcome, int base);
    crossing_t crossing;
    if (verbose) begin
      $display("accept at edge %0d: grid %0d, %s, base %0d", accept_edge, accept_edge - config_latency, outcome.name(),
               base);
    end
    last_accept_edge = accept_edge;
    accepts_issued++;
    case (outcome)
      DROPPED: begin
        model_dropped = saturate(model_dropped + 1);
      end
      TAKEN: begin
        model_taken = saturate(model_taken + 1);
        last_taken_valid = 1'b1;
        last_taken_base = base;
        taken_edges.push_back(accept_edge);
        while (taken_edges.size() > 8) begin
          void'(taken_edges.pop_front());
        end
        readout_expected.push_back(crossing_of(accept_edge, base));
      end
      MAYBE: begin
        crossing = crossing_of(accept_edge, base);
        crossing.maybe = 1'b1;
        readout_expected.push_back(crossing);
      end
      default: begin
      end
    endcase
  endfunction

  task automatic drive_accept();
    int accept_edge;
    int base;
    bit issue;
    outcome_t outcome;
    accept_request_t request;
    accept_edge = edge_count + 1;
    issue = 1'b0;
    outcome = UNSURE;

    // the counters change two edges after the accept is sampled
    taken_through[slot(edge_count)] = model_taken;
    dropped_through[slot(edge_count)] = model_dropped;
    while (accept_requests.size() > 0 && accept_requests[0].accept_edge < accept_edge) begin
      fail($sformatf("bench: directed accept for edge %0d was missed", accept_requests[0].accept_edge));
      void'(accept_requests.pop_front());
    end
    if (accept_edge == window_accept_edge) begin
      issue = 1'b1;
      last_accept_edge = accept_edge;
      accepts_issued++;
    end else if (accept_requests.size() > 0 && accept_requests[0].accept_edge == accept_edge) begin
      request = accept_requests.pop_front();
      outcome = predict_accept(accept_edge, base);
      if (outcome == UNSURE) begin
        fail($sformatf("bench: directed accept at edge %0d has no predictable outcome", accept_edge));
      end else if (request.expected != ANY && outcome != request.expected) begin
        fail($sformatf("bench: directed accept at edge %0d is %s by the rules, the test meant %s", accept_edge,
                       outcome.name(), request.expected.name()));
      end
      issue = 1'b1;
    end else if (accept_every_crossing) begin
      outcome = predict_accept(accept_edge, base);
      if (grid_edge[slot(accept_edge - config_latency)] == accept_edge - config_latency
          && !grid_sector[slot(accept_edge - config_latency)] && outcome != UNSURE) begin
        issue = 1'b1;
      end
    end else if (accept_random) begin
      if ($urandom_range(99) < accept_percent || (last_accept_edge == accept_edge - 1 && $urandom_range(99) < 40)) begin
        outcome = predict_accept(accept_edge, base);
        issue = outcome != UNSURE && (outcome != MAYBE || maybe_mode);
      end
    end
    trig_accept = issue;
    if (issue && outcome != UNSURE) begin
      apply_accept(accept_edge, outcome, base);
    end
  endtask

  initial begin : accept_driver
    trig_accept = 1'b0;
    forever begin
      next_drive();
      drive_accept();
    end
  end

  task automatic request_accept(int accept_edge, outcome_t expected);
    accept_request_t request;
    request.accept_edge = accept_edge;
    request.expected = expected;
    accept_requests.push_back(request);
    accept_requests.sort(item) with (item.accept_edge);
  endtask

  // first accept edge from earliest whose selected grid has the given sector
  function automatic int accept_edge_for_sector(int earliest, bit sector);
    for (int accept_edge = earliest; accept_edge < earliest + 64; accept_edge++) begin
      int grid;
      grid = accept_edge - config_latency;
      if (grid_edge[slot(grid)] == grid && grid_has_lane[slot(grid)] && grid_sector[slot(grid)] == sector) begin
        return accept_edge;
      end
    end
    return -1;
  endfunction

  // readout receiver
  initial begin : ready_driver
    ro_ready = 1'b0;
    forever begin
      next_drive();
      case (ready_mode)
        READY_LOW: ro_ready = 1'b0;
        READY_HIGH: ro_ready = 1'b1;
        READY_RANDOM: ro_ready = $urandom_range(99) < ready_percent;
        READY_BUDGET: begin
          ro_ready = ready_budget > 0;
          if (ro_ready && ro_valid) begin
            ready_budget--;
          end
        end
        default: ro_ready = 1'b0;
      endcase
    end
  end

  // mbist model
  function automatic void mbist_started(int start_edge);
    crossing_t kept;
    if (mbist_state == MBIST_ACTIVE || !core_running(edge_count)) begin
      return;
    end
    if (maybe_mode) begin
      $display("ERROR: bench started MBIST with unresolved accepts");
      errors++;
    end

    // The output queue keeps the crossing that it is sending, the rest is discarded. A crossing of which no word has
    // been seen at the ports may be on its way into the queue or not yet, so it is kept or discarded.
    kept_optional = 1'b0;
    if (readout_expected.size() > 0) begin
      kept = readout_expected[0];
      model_discarded = saturate(model_discarded + readout_expected.size() - 1);
      readout_expected = {};
      readout_expected.push_back(kept);
      kept_optional = readout_word_index == 0 && !head_visible;
    end
    mbist_state = MBIST_ACTIVE;
    mbist_start_high = start_edge + 3;
    mbist_reference_edge = start_edge;
    mbist_start_last = start_edge;
    mbist_exact = 1'b1;
    taken_edges = {};
  endfunction

  // an optional kept crossing that has not shown at the ports by the end of the hand-over was discarded
  function automatic void resolve_kept_crossing();
    if (kept_optional && readout_expected.size() > 0 && !head_visible) begin
      void'(readout_expected.pop_front());
      model_discarded = saturate(model_discarded + 1);
    end
    kept_optional = 1'b0;
  endfunction

  // register model
  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    value = old_value;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      if (strobe[byte_index]) begin
        value[8*byte_index +: 8] = data[8*byte_index +: 8];
      end
    end
    return value;
  endfunction

  function automatic bit is_mask_address(logic [11:0] address);
    return address >= MASK_ADDRESS && address < MASK_ADDRESS + 12'h040 && address[1:0] == 2'b00;
  endfunction

  function automatic bit is_core_address(logic [11:0] address);
    return address >= MBIST_CONTROL_ADDRESS && address <= ALIGNMENT_ADDRESS && address[1:0] == 2'b00;
  endfunction

  function automatic bit is_writable(logic [11:0] address);
    return address == LATENCY_ADDRESS || address == THRESHOLD_ADDRESS || address == MBIST_CONTROL_ADDRESS
        || is_mask_address(address);
  endfunction

  function automatic bit is_mapped(logic [11:0] address);
    return address == ID_ADDRESS || is_writable(address) || is_core_address(address);
  endfunction

  function automatic bit mbist_running();
    return mbist_state == MBIST_ACTIVE;
  endfunction

  // a read returns a clk register from the cycle before its handshake edge, so the accept counters as they stood after
  // the edge three before it
  function automatic logic [31:0] expected_register_at(logic [11:0] address, int read_edge);
    if (address == TAKEN_ADDRESS) begin
      return 32'(taken_through[slot(read_edge - 3)]);
    end
    if (address == DROPPED_ADDRESS) begin
      return 32'(dropped_through[slot(read_edge - 3)]);
    end
    return expected_register(address);
  endfunction

  function automatic logic [31:0] expected_register(logic [11:0] address);
    case (address)
      ID_ADDRESS: return ID_VALUE;
      LATENCY_ADDRESS: return 32'(config_latency);
      THRESHOLD_ADDRESS: return config_thresholds;
      MBIST_CONTROL_ADDRESS: return {31'b0, mbist_running()};
      MBIST_STATUS_ADDRESS: return {22'b0, mbist_running(), mbist_state == MBIST_DONE, 2'b0,
                                    mbist_state == MBIST_DONE ? expected_fail_bits : 6'b0};
      TAKEN_ADDRESS: return 32'(model_taken);
      DROPPED_ADDRESS: return 32'(model_dropped);
      DISCARDED_ADDRESS: return 32'(model_discarded);
      ALIGNMENT_ADDRESS: return 32'(model_alignment);
      default: begin
        if (is_mask_address(address)) begin
          return config_mask[32*((address - MASK_ADDRESS) >> 2) +: 32];
        end
        return 32'b0;
      end
    endcase
  endfunction

  function automatic void register_written(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int edge_number);
    logic [31:0] value;
    logic [511:0] mask_before;
    logic [31:0] thresholds_before;
    if (address == LATENCY_ADDRESS) begin
      value = merge_bytes(32'(config_latency), data, strobe);
      config_latency = clamp_latency(value);
      latency_change_edge = edge_number;
    end else if (address == THRESHOLD_ADDRESS) begin
      mask_before = config_mask;
      thresholds_before = config_thresholds;
      config_thresholds = merge_bytes(config_thresholds, data, strobe) & THRESHOLD_FIELDS;
      note_config_change(edge_number, 16, mask_before, thresholds_before);
    end else if (is_mask_address(address)) begin
      mask_before = config_mask;
      thresholds_before = config_thresholds;
      value = merge_bytes(config_mask[32*((address - MASK_ADDRESS) >> 2) +: 32], data, strobe);
      config_mask[32*((address - MASK_ADDRESS) >> 2) +: 32] = value;
      note_config_change(edge_number, int'((address - MASK_ADDRESS) >> 2), mask_before, thresholds_before);
    end else if (address == MBIST_CONTROL_ADDRESS && strobe[0] && data[0]) begin
      mbist_started(edge_number);
    end
  endfunction

  function automatic void config_defaults(int edge_number);
    logic [511:0] mask_before;
    logic [31:0] thresholds_before;
    mask_before = config_mask;
    thresholds_before = config_thresholds;
    config_mask = '0;
    config_thresholds = DEFAULT_THRESHOLDS;
    config_latency = DEFAULT_LATENCY;
    note_config_change(edge_number, -1, mask_before, thresholds_before);
    latency_change_edge = edge_number + 6;
    config_reset_edges.push_back(edge_number);
    while (config_reset_edges.size() > 0 && config_reset_edges[0] < edge_number - 200) begin
      void'(config_reset_edges.pop_front());
    end
  endfunction

  // axi master, launching and sampling on the axi_clk edges that axi_phase marks
  task automatic axi_idle_write();
    master_awvalid = 1'b0;
    master_wvalid = 1'b0;
    master_awaddr = 12'($urandom);
    master_wdata = $urandom;
    master_wstrb = 4'($urandom);
    master_awprot = 3'($urandom);
  endtask

  task automatic axi_idle_read();
    master_arvalid = 1'b0;
    master_araddr = 12'($urandom);
    master_arprot = 3'($urandom);
  endtask

  // the master's outputs hold only through the cycle that ends on its own edge, as a 12.5 ns input delay gives,
  // and carry random values in the other cycle
  initial begin : axi_pins
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    forever begin
      @(posedge clk);
      #(drive_delay + 0.05 * period_ns);
      if (axi_phase) begin
        s_axi_awaddr = master_awaddr;
        s_axi_awprot = master_awprot;
        s_axi_awvalid = master_awvalid;
        s_axi_wdata = master_wdata;
        s_axi_wstrb = master_wstrb;
        s_axi_wvalid = master_wvalid;
        s_axi_bready = master_bready;
        s_axi_araddr = master_araddr;
        s_axi_arprot = master_arprot;
        s_axi_arvalid = master_arvalid;
        s_axi_rready = master_rready;
      end else begin
        {s_axi_awaddr, s_axi_awprot, s_axi_awvalid, s_axi_wvalid, s_axi_bready} = 18'($urandom);
        {s_axi_araddr, s_axi_arprot, s_axi_arvalid, s_axi_rready} = 17'($urandom);
        s_axi_wdata = $urandom;
        s_axi_wstrb = 4'($urandom);
      end
    end
  end

  // one process for each channel pair, so that a write and a read can run in the same cycles
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit aborted, input int bready_delay = 0,
                           input int timeout = 40, input int w_delay = 0, input int aw_delay = 0);
    wait (!write_pending);
    write_request_address = address;
    write_request_data = data;
    write_request_strobe = strobe;
    write_request_bready_delay = bready_delay;
    write_request_timeout = timeout;
    write_request_w_delay = w_delay;
    write_request_aw_delay = aw_delay;
    write_pending = 1'b1;
    wait (!write_pending);
    response = write_result_response;
    aborted = write_result_aborted;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit aborted, input int rready_delay = 0, input int timeout = 40);
    wait (!read_pending);
    read_request_address = address;
    read_request_rready_delay = rready_delay;
    read_request_timeout = timeout;
    read_pending = 1'b1;
    wait (!read_pending);
    data = read_result_data;
    response = read_result_response;
    aborted = read_result_aborted;
  endtask

  initial begin : axi_write_agent
    forever begin
      wait (write_pending);
      write_transfer(write_request_address, write_request_data, write_request_strobe, write_result_response,
                     write_result_aborted, write_request_bready_delay, write_request_timeout, write_request_w_delay,
                     write_request_aw_delay);
      if (write_request_check && !write_result_aborted) begin
        check_write_response(write_request_address, write_request_data, write_result_response);
        if (errors >= error_limit) begin
          finish_run();
        end
      end
      write_request_check = 1'b0;
      write_outstanding = 1'b0;
      write_pending = 1'b0;
    end
  end

  initial begin : axi_read_agent
    forever begin
      wait (read_pending);
      read_transfer(read_request_address, read_result_data, read_result_response, read_result_aborted,
                    read_request_rready_delay, read_request_timeout);
      if (read_request_check && !read_result_aborted) begin
        check_read_data(read_request_address, read_result_data, read_result_response);
        if (errors >= error_limit) begin
          finish_run();
        end
      end
      read_request_check = 1'b0;
      read_outstanding = 1'b0;
      read_pending = 1'b0;
    end
  end

  task automatic write_transfer(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [1:0] response, output bit aborted, input int bready_delay,
                                input int timeout, input int w_delay, input int aw_delay);
    int cycles;
    int handshake_edge;
    bit address_sent;
    bit data_sent;
    bit accepted;
    logic [1:0] held_response;

    aborted = 1'b0;
    response = 2'bxx;
    next_axi_drive();
    cycles = 0;
    accepted = 1'b0;
    axi_write_request_edge = edge_count + 1 + 2 * (aw_delay > w_delay ? aw_delay : w_delay);
    while (!accepted) begin
      address_sent = cycles >= aw_delay;
      data_sent = cycles >= w_delay;
      if (address_sent) begin
        master_awaddr = address;
        master_awvalid = 1'b1;
      end
      if (data_sent) begin
        master_wdata = data;
        master_wstrb = strobe;
        master_wvalid = 1'b1;
      end
      master_bready = bready_delay == 0;
      to_sample_point();
      if (!axi_rst_n) begin
        aborted = 1'b1;
      end else if (s_axi_awready != s_axi_wready) begin
        fail($sformatf("write to %03h: AWREADY %0d and WREADY %0d differ", address, s_axi_awready, s_axi_wready));
      end else if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid)) begin
        fail($sformatf("write to %03h taken with AWVALID %0d WVALID %0d", address, s_axi_awvalid, s_axi_wvalid));
      end else if (s_axi_awready) begin
        accepted = 1'b1;
        write_outstanding = 1'b1;
        handshake_edge = edge_count + 1;
        axi_write_edge = handshake_edge;
        if (!axi_answering(handshake_edge)) begin
          fail($sformatf("write to %03h accepted at edge %0d while the AXI reset was asserted", address, handshake_edge));
        end
        if (is_writable(address)) begin
          register_written(address, data, strobe, handshake_edge);
        end
      end
      if (aborted) begin
        break;
      end
      cycles++;
      if (!accepted && cycles > timeout) begin
        fail($sformatf("write to %03h not accepted in %0d AXI cycles", address, timeout));
        aborted = 1'b1;
        break;
      end
      next_axi_drive();
    end
    axi_idle_write();
    if (aborted) begin
      master_bready = 1'b0;
      return;
    end

    // response in the next cycle, held until BREADY
    cycles = 0;
    forever begin
      master_bready = cycles >= bready_delay;
      to_sample_point();
      if (!axi_rst_n) begin
        aborted = 1'b1;
        break;
      end
      if (cycles == 0 && !s_axi_bvalid) begin
        fail($sformatf("write to %03h: BVALID not high in the cycle after the handshake", address));
      end
      if (cycles > 0 && s_axi_bvalid && s_axi_bresp !== held_response) begin
        fail($sformatf("write to %03h: BRESP changed from %0d to %0d while BVALID held", address, held_response,
                       s_axi_bresp));
      end
      held_response = s_axi_bresp;
      if (s_axi_bvalid && s_axi_bready) begin
        response = s_axi_bresp;
        break;
      end
      cycles++;
      if (cycles > timeout + bready_delay) begin
        fail($sformatf("write to %03h: no BVALID", address));
        aborted = 1'b1;
        break;
      end
      next_axi_drive();
    end
    next_axi_drive();
    master_bready = 1'b0;
  endtask

  task automatic read_transfer(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                               output bit aborted, input int rready_delay, input int timeout);
    int cycles;
    int handshake_edge;
    bit accepted;
    logic [33:0] held;

    aborted = 1'b0;
    data = 'x;
    response = 2'bxx;
    next_axi_drive();
    cycles = 0;
    accepted = 1'b0;
    axi_read_request_edge = edge_count + 1;
    while (!accepted) begin
      master_araddr = address;
      master_arvalid = 1'b1;
      master_rready = rready_delay == 0;
      to_sample_point();
      if (!axi_rst_n) begin
        aborted = 1'b1;
        break;
      end
      if (s_axi_arready) begin
        accepted = 1'b1;
        read_outstanding = 1'b1;
        handshake_edge = edge_count + 1;
        axi_read_edge = handshake_edge;
        if (!axi_answering(handshake_edge)) begin
          fail($sformatf("read of %03h accepted at edge %0d while the AXI reset was asserted", address, handshake_edge));
        end
        break;
      end
      cycles++;
      if (cycles > timeout) begin
        fail($sformatf("read of %03h not accepted in %0d AXI cycles", address, timeout));
        aborted = 1'b1;
        break;
      end
      next_axi_drive();
    end
    next_axi_drive();
    axi_idle_read();
    if (aborted) begin
      master_rready = 1'b0;
      return;
    end

    cycles = 0;
    forever begin
      master_rready = cycles >= rready_delay;
      to_sample_point();
      if (!axi_rst_n) begin
        aborted = 1'b1;
        break;
      end
      if (cycles == 0 && !s_axi_rvalid) begin
        fail($sformatf("read of %03h: RVALID not high in the cycle after ARREADY", address));
      end
      if (cycles > 0 && s_axi_rvalid && {s_axi_rresp, s_axi_rdata} !== held) begin
        fail($sformatf("read of %03h: RDATA/RRESP changed from %h to %h while RVALID held", address, held,
                       {s_axi_rresp, s_axi_rdata}));
      end
      held = {s_axi_rresp, s_axi_rdata};
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        break;
      end
      cycles++;
      if (cycles > timeout + rready_delay) begin
        fail($sformatf("read of %03h: no RVALID", address));
        aborted = 1'b1;
        break;
      end
      next_axi_drive();
    end
    next_axi_drive();
    master_rready = 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit aborted;
    write_request_check = 1'b1;
    axi_write(address, data, strobe, response, aborted);
  endtask

  task automatic check_register(logic [11:0] address, int timeout = 40);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    read_request_check = 1'b1;
    axi_read(address, data, response, aborted, 0, timeout);
  endtask

  function automatic void check_write_response(logic [11:0] address, logic [31:0] data, logic [1:0] response);
    logic [1:0] expected;
    expected = is_writable(address) ? OKAY : SLVERR;
    if (response !== expected) begin
      $display("ERROR cycle %0d: write of %08h to %03h: BRESP %0d, expected %0d", edge_count, data, address, response,
               expected);
      errors++;
    end
  endfunction

  function automatic void check_read_data(logic [11:0] address, logic [31:0] data, logic [1:0] response);
    logic [31:0] expected;
    logic [1:0] expected_response;
    expected = expected_register_at(address, axi_read_edge);
    expected_response = is_mapped(address) ? OKAY : SLVERR;
    if (data !== expected || response !== expected_response) begin
      $display("ERROR cycle %0d: read of %03h: %08h response %0d, expected %08h response %0d", edge_count, address, data,
               response, expected, expected_response);
      errors++;
    end
  endfunction

  task automatic write_config_case(int index);
    for (int word = 0; word < 16; word++) begin
      write_register(MASK_ADDRESS + 12'(4*word), case_config[index][word]);
    end
    write_register(THRESHOLD_ADDRESS, case_config[index][16]);
    accept_hold++;
    write_register(LATENCY_ADDRESS, case_config[index][17]);
    accept_hold--;
  endtask

  task automatic check_config();
    check_register(LATENCY_ADDRESS);
    check_register(THRESHOLD_ADDRESS);
    for (int word = 0; word < 16; word++) begin
      check_register(MASK_ADDRESS + 12'(4*word));
    end
  endtask

  task automatic write_latency(int value);
    accept_hold++;
    write_register(LATENCY_ADDRESS, 32'(value));
    accept_hold--;
    check_register(LATENCY_ADDRESS);
  endtask

  // counters, read once no accept or alignment error is in flight
  task automatic check_counters();
    bit saved;
    saved = accept_random;
    accept_random = 1'b0;
    while (edge_count - last_accept_edge < 12 || accept_requests.size() > 0) begin
      next_drive();
    end
    check_register(TAKEN_ADDRESS);
    check_register(DROPPED_ADDRESS);
    check_register(DISCARDED_ADDRESS);
    while (edge_count - last_alignment_grid_edge < 12 || alignment_ahead(16)) begin
      next_drive();
    end
    check_register(ALIGNMENT_ADDRESS);
    accept_random = saved;
  endtask

  // an alignment error among the next grids would change the counter while it is read
  function automatic bit alignment_ahead(int count);
    for (int i = 0; i < count; i++) begin
      if (i < grid_queue.size()) begin
        if (grid_queue[i].alignment) begin
          return 1'b1;
        end
      end else if (stream_case >= 0) begin
        if (case_alignment[stream_case][(stream_position + i - grid_queue.size()) % case_grids[stream_case].size()]) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_readout_idle(int timeout = 3000);
    int start;
    start = edge_count;
    while (readout_expected.size() > 0 || ro_valid) begin
      next_drive();
      if (edge_count - start > timeout) begin
        fail($sformatf("readout did not finish: %0d crossings still expected, word %0d", readout_expected.size(),
                       readout_word_index));
        return;
      end
    end
  endtask

  task automatic wait_mbist_done(int timeout = 7000);
    int start;
    start = edge_count;
    while (mbist_state == MBIST_ACTIVE) begin
      next_drive();
      if (edge_count - start > timeout) begin
        fail($sformatf("mbist_done did not rise within %0d cycles of edge %0d", timeout, start));
        return;
      end
    end
  endtask

  // resets
  function automatic void core_reset_flush();
    readout_expected = {};
    readout_word_index = 0;
    model_taken = 0;
    model_dropped = 0;
    model_discarded = 0;
    model_alignment = 0;
    last_taken_valid = 1'b0;
    taken_edges = {};
    fill_after_mbist = 1'b0;
    mbist_state = MBIST_IDLE;
    maybe_mode = 1'b0;
    head_visible = 1'b0;
    kept_optional = 1'b0;
  endfunction

  task automatic assert_axi_reset();
    axi_rst_n = 1'b0;
    config_defaults(edge_count + 1);
  endtask

  task automatic pulse_resets(bit core, bit axi, int cycles);
    next_drive();
    if (core) begin
      rst_n = 1'b0;
      core_assert_edge = edge_count + 1;
    end
    if (axi) begin
      assert_axi_reset();
    end
    wait_cycles(cycles);
    if (core) begin
      rst_n = 1'b1;
      core_release_edge = edge_count + 1;
    end
    if (axi) begin
      axi_rst_n = 1'b1;
    end
  endtask

  task automatic start_run(bit settle = 1'b1);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    mbist_start = 1'b0;
    master_bready = 1'b0;
    master_rready = 1'b0;
    axi_idle_write();
    axi_idle_read();
    config_defaults(0);

    // A netlist starts with its synchronizers, the core reset stages and the phase register unknown, so the monitors
    // wait until the reset has passed all of them.
    wait_cycles(6);
    monitors_on = 1'b1;
    candidate_check_start = edge_count;
    wait_cycles(6);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_release_edge = edge_count + 1;
    if (settle) begin
      wait_cycles(4);
    end
  endtask

  // monitors, all at the sample point in a fixed order
  task automatic check_candidates(int sample_edge);
    int grid;
    int index;
    bit killed;
    logic [127:0] expected;
    logic [127:0] seen;
    grid = sample_edge - LIST_LATENCY;
    if (grid < candidate_check_start) begin
      return;
    end
    index = slot(grid);
    if (grid_edge[index] != grid) begin
      return;
    end
    seen = '0;
    for (int i = 0; i < 8; i++) begin
      seen[14*i +: 14] = {cand_sum[6*i +: 6], cand_position[8*i +: 8]};
    end
    seen[123:112] = cand_crossing;
    seen[124] = cand_sector;
    seen[125] = cand_valid;
    list_seen_grid[index] = grid;
    list_seen[index] = seen;
    if (cand_valid) begin
      lists_valid++;
      if (first_valid_list_edge < 0) begin
        first_valid_list_edge = sample_edge;
      end
      last_valid_list_edge = sample_edge;
    end

    // Lists of grids sampled in reset are empty and invalid, and so are lists caught in flight by a reset. The list
    // launched at the edge after which the core is in reset is invalid, with its candidates free. The sector and
    // crossing of all these are the grid's or zero.
    if (!core_taken(grid)) begin
      if (cand_valid || seen[111:0] != '0) begin
        fail($sformatf("list of grid %0d (sampled under rst_n): valid %0d candidates %h, expected an invalid empty list",
                       grid, cand_valid, seen[111:0]));
      end
      check_invalid_header(grid, seen);
      return;
    end
    killed = 1'b0;
    for (int edge_number = grid; edge_number < sample_edge; edge_number++) begin
      if (!core_running(edge_number)) begin
        killed = 1'b1;
      end
    end
    if (killed) begin
      if (cand_valid || seen[111:0] != '0) begin
        fail($sformatf("list of grid %0d at edge %0d, rst_n asserted on its way: valid %0d candidates %h, %s", grid,
                       sample_edge, cand_valid, seen[111:0], "expected an invalid empty list"));
      end
      check_invalid_header(grid, seen);
      return;
    end
    if (!core_running(sample_edge)) begin
      if (cand_valid) begin
        fail($sformatf("list of grid %0d at edge %0d, as the core enters reset: valid 1, expected an invalid list", grid,
                       sample_edge));
      end
      check_invalid_header(grid, seen);
      return;
    end
    expected = grid_entry[index];
    if (grid_entry_known[index] && !config_changed_near(grid)) begin
      if (seen !== expected) begin
        fail($sformatf("list of grid %0d at edge %0d: %h, expected %h", grid, sample_edge, seen, expected));
      end
      lists_checked++;
    end else if (seen[125:112] !== expected[125:112]) begin
      fail($sformatf("list of grid %0d: valid %0d sector %0d crossing %0d, expected %0d %0d %0d", grid, seen[125],
                     seen[124], seen[123:112], expected[125], expected[124], expected[123:112]));
    end else begin
      case (write_window_match(grid, seen))
        0: fail($sformatf("list of grid %0d at edge %0d, sampled near a configuration write: %h, %s", grid, sample_edge,
                          seen, "which matches neither the old nor the new value of each word written"));
        1: lists_in_write_window++;
        default: lists_open++;
      endcase
    end
  endtask

  task automatic check_invalid_header(int grid, logic [127:0] seen);
    logic [12:0] header;
    header = grid_entry[slot(grid)][124:112];
    if (seen[124:112] !== 13'b0 && seen[124:112] !== header) begin
      fail($sformatf("invalid list of grid %0d: sector %0d crossing %0d, expected the grid's %0d %0d or zero", grid,
                     seen[124], seen[123:112], header[12], header[11:0]));
    end
  endtask

  // the first word of an accept sampled at edge t transfers at edge t+11 at the earliest
  task automatic check_first_word(int accept_edge, int beat_edge);
    if (beat_edge - accept_edge < first_word_delay_min) begin
      first_word_delay_min = beat_edge - accept_edge;
    end
    if (beat_edge < accept_edge + 11) begin
      fail($sformatf("first word of the crossing accepted at edge %0d transferred at edge %0d, %0d cycles after it",
                     accept_edge, beat_edge, beat_edge - accept_edge));
    end
  endtask

  // a crossing read out while the taken accepts are not known: the first accept in order whose words match
  function automatic bit resolve_maybe_crossing(logic [63:0] words [4], output int accept_edge);
    int match;
    match = -1;
    accept_edge = -1;
    foreach (readout_expected[i]) begin
      if (readout_expected[i].words == words) begin
        match = i;
        break;
      end
      if (!readout_expected[i].maybe) begin
        break;
      end
    end
    if (match < 0) begin
      return 1'b0;
    end
    for (int i = 0; i < match; i++) begin
      void'(readout_expected.pop_front());
      maybe_dropped++;
    end
    last_taken_valid = 1'b1;
    last_taken_base = readout_expected[0].base;
    accept_edge = readout_expected[0].accept_edge;
    void'(readout_expected.pop_front());
    maybe_taken++;
    return 1'b1;
  endfunction

  task automatic handle_beat(int beat_edge);
    crossing_t head;
    int matched_edge;
    beats_total++;
    if (beat_first_edge < 0) begin
      beat_first_edge = beat_edge;
    end
    beat_last_edge = beat_edge;
    if (readout_expected.size() == 0) begin
      fail($sformatf("readout word %h (last %0d) at edge %0d with no crossing expected", ro_data, ro_last, beat_edge));
      return;
    end
    head = readout_expected[0];
    if (readout_word_index == 0) begin
      crossing_first_beat_edge = beat_edge;
      if (!head.maybe) begin
        check_first_word(head.accept_edge, beat_edge);
      end
    end
    if (ro_last != (readout_word_index == 3)) begin
      fail($sformatf("ro_last %0d on word %0d of the crossing accepted at edge %0d", ro_last, readout_word_index,
                     head.accept_edge));
    end
    if (head.either) begin
      readout_buffer[readout_word_index] = ro_data;
      readout_word_index++;
      if (readout_word_index == 4) begin
        readout_word_index = 0;
        head_visible = 1'b0;
        void'(readout_expected.pop_front());
        either_choice = 0;
        if (readout_buffer == head.words) begin
          either_choice = 1;
          last_taken_base = head.base;
        end else if (readout_buffer == head.other_words) begin
          either_choice = 2;
          last_taken_base = head.other_base;
        end else begin
          fail($sformatf("readout crossing %h %h %h %h of the accept at edge %0d is neither base %0d nor base %0d",
                         readout_buffer[0], readout_buffer[1], readout_buffer[2], readout_buffer[3], head.accept_edge,
                         head.base, head.other_base));
        end
        last_taken_valid = 1'b1;
      end
      return;
    end
    if (head.maybe) begin
      readout_buffer[readout_word_index] = ro_data;
      readout_word_index++;
      if (readout_word_index == 4) begin
        readout_word_index = 0;
        head_visible = 1'b0;
        if (!resolve_maybe_crossing(readout_buffer, matched_edge)) begin
          fail($sformatf("readout crossing %h %h %h %h matches no accept in order (lost or repeated)", readout_buffer[0],
                         readout_buffer[1], readout_buffer[2], readout_buffer[3]));
        end else begin
          check_first_word(matched_edge, crossing_first_beat_edge);
        end
      end
      return;
    end
    if (ro_data !== head.words[readout_word_index]) begin
      fail($sformatf("readout word %0d of the crossing accepted at edge %0d (base grid %0d): %h, expected %h",
                     readout_word_index, head.accept_edge, head.base, ro_data, head.words[readout_word_index]));
    end
    readout_word_index++;
    if (readout_word_index == 4) begin
      readout_word_index = 0;
      head_visible = 1'b0;
      void'(readout_expected.pop_front());
    end
  endtask

  task automatic check_readout(int sample_edge);
    logic [66:0] now;
    now = {ro_valid, ro_ready, ro_last, ro_data};
    if (!core_running(sample_edge)) begin
      if (ro_valid) begin
        fail("ro_valid high under rst_n");
      end
      previous_readout = now;
      return;
    end
    if (core_running(sample_edge - 1) && previous_readout[66] && !previous_readout[65]) begin
      if (!ro_valid) begin
        fail($sformatf("ro_valid fell without a handshake (word %h)", previous_readout[63:0]));
      end else if ({ro_last, ro_data} !== previous_readout[64:0]) begin
        fail($sformatf("ro_data/ro_last changed while stalled: %0d %h, before %0d %h", ro_last, ro_data,
                       previous_readout[64], previous_readout[63:0]));
      end
    end
    if (mbist_state == MBIST_ACTIVE && readout_expected.size() == 0 && sample_edge >= mbist_start_high + 10
        && ro_valid) begin
      fail("ro_valid high during MBIST after the kept crossing");
    end
    if (ro_valid && readout_expected.size() > 0) begin
      head_visible = 1'b1;
      kept_optional = 1'b0;
    end
    if (ro_valid && ro_ready) begin
      handle_beat(sample_edge + 1);
    end
    previous_readout = now;
  endtask

  task automatic check_axi_outputs(int sample_edge);
    logic [31:0] now;
    now = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp,
           s_axi_rdata[22:0]};
    if (now !== previous_axi_outputs && !axi_edge(sample_edge) && !phase_cleared(sample_edge - 1)) begin
      fail($sformatf("AXI outputs changed after edge %0d, which is not an axi_clk edge", sample_edge));
    end
    previous_axi_outputs = now;

    // a response waiting for its ready holds until the slave takes the AXI reset
    if (axi_edge(sample_edge) && axi_slave_state(sample_edge) == 1) begin
      if (previous_write_response[3:2] == 2'b10
          && {s_axi_bvalid, s_axi_bresp} !== {1'b1, previous_write_response[1:0]}) begin
        fail($sformatf("BVALID %0d BRESP %0d after edge %0d, with BRESP %0d waiting for BREADY", s_axi_bvalid,
                       s_axi_bresp, sample_edge, previous_write_response[1:0]));
      end
      if (previous_read_response[35:34] == 2'b10
          && {s_axi_rvalid, s_axi_rresp, s_axi_rdata} !== {1'b1, previous_read_response[33:0]}) begin
        fail($sformatf("RVALID %0d RRESP/RDATA %h after edge %0d, with %h waiting for RREADY", s_axi_rvalid,
                       {s_axi_rresp, s_axi_rdata}, sample_edge, previous_read_response[33:0]));
      end
    end
    previous_write_response = {s_axi_bvalid, s_axi_bready, s_axi_bresp};
    previous_read_response = {s_axi_rvalid, s_axi_rready, s_axi_rresp, s_axi_rdata};

    // a response needs a transfer of the master's, which the master drops once it sees axi_rst_n
    if (response_check && axi_phase && axi_pin(sample_edge + 1) && axi_slave_state(sample_edge) == 1) begin
      if (s_axi_bvalid && !write_outstanding) begin
        fail("BVALID high with no write outstanding");
      end
      if (s_axi_rvalid && !read_outstanding) begin
        fail("RVALID high with no read outstanding");
      end
    end

    if (axi_slave_state(sample_edge) == 0 && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready
                                              || s_axi_rvalid)) begin
      fail($sformatf("AXI ready or valid high under axi_rst_n: awready %0d wready %0d bvalid %0d arready %0d rvalid %0d",
                     s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
    end

    if (axi_phase && !clk_register_ready(sample_edge + 1)) begin
      if (s_axi_awvalid && s_axi_wvalid && is_core_address(s_axi_awaddr) && (s_axi_awready || s_axi_wready)) begin
        fail($sformatf("write to clk register %03h ready for edge %0d under rst_n", s_axi_awaddr, sample_edge + 1));
      end
      if (s_axi_arvalid && is_core_address(s_axi_araddr) && s_axi_arready) begin
        fail($sformatf("read of clk register %03h ready for edge %0d under rst_n", s_axi_araddr, sample_edge + 1));
      end
    end
  endtask

  task automatic check_phase(int sample_edge);
    bit both_held;
    bit one_running;
    both_held = 1'b1;
    one_running = 1'b1;
    for (int edge_number = sample_edge - 2; edge_number <= sample_edge; edge_number++) begin
      if (!phase_cleared(edge_number)) begin
        both_held = 1'b0;
      end
    end
    for (int edge_number = sample_edge - 3; edge_number <= sample_edge; edge_number++) begin
      if (phase_cleared(edge_number)) begin
        one_running = 1'b0;
      end
    end
    if (both_held && axi_phase) begin
      fail("axi_phase high while both resets are asserted");
    end
    if (one_running && axi_phase == phase_at[slot(sample_edge - 1)]) begin
      fail($sformatf("axi_phase did not toggle at edge %0d (stays %0d)", sample_edge, axi_phase));
    end
  endtask

  task automatic check_mbist(int sample_edge);
    if (!core_running(sample_edge)) begin
      if (mbist_done || mbist_fail != 0) begin
        fail($sformatf("mbist_done %0d mbist_fail %b under rst_n", mbist_done, mbist_fail));
      end
      previous_mbist_done = mbist_done;
      return;
    end
    if (mbist_done && !previous_mbist_done) begin
      if (mbist_state != MBIST_ACTIVE) begin
        fail("mbist_done rose without a test running");
      end else begin
        mbist_cycles = sample_edge - mbist_reference_edge;
        mbist_runs++;
        mbist_done_edge = sample_edge;
        $display("mbist test %0d done after %0d cycles, fail bits %b", mbist_runs, mbist_cycles, mbist_fail);
        if (mbist_cycles < MARCH_CYCLES || mbist_cycles >= MBIST_LIMIT) begin
          fail($sformatf("MBIST took %0d cycles, expected %0d to %0d", mbist_cycles, MARCH_CYCLES, MBIST_LIMIT - 1));
        end
        if (mbist_exact && mbist_cycles != MBIST_CYCLES) begin
          fail($sformatf("MBIST took %0d cycles from its start cycle, expected %0d", mbist_cycles, MBIST_CYCLES));
        end
        if (mbist_fail !== expected_fail_bits) begin
          fail($sformatf("mbist_fail %b at done, expected %b", mbist_fail, expected_fail_bits));
        end
        resolve_kept_crossing();
        mbist_state = MBIST_DONE;
        fill_after_mbist = 1'b1;
      end
    end else if (mbist_state == MBIST_ACTIVE && sample_edge >= mbist_start_high + 2 && mbist_done) begin
      fail("mbist_done still high after a start");
    end else if (mbist_state == MBIST_DONE && (!mbist_done || mbist_fail !== expected_fail_bits)) begin
      fail($sformatf("mbist_done %0d mbist_fail %b did not hold after the test", mbist_done, mbist_fail));
    end else if (mbist_state == MBIST_IDLE && (mbist_done || mbist_fail != 0)) begin
      fail($sformatf("mbist_done %0d mbist_fail %b with no test run", mbist_done, mbist_fail));
    end
    previous_mbist_done = mbist_done;
  endtask

  task automatic sample_cycle();
    int sample_edge;
    sample_edge = edge_count;
    core_pin_at[slot(sample_edge + 1)] = rst_n;
    axi_pin_at[slot(sample_edge + 1)] = axi_rst_n;
    phase_at[slot(sample_edge)] = axi_phase;

    // the model follows the synchronized core reset
    if (!core_running(sample_edge)) begin
      core_reset_flush();
      for (int edge_number = sample_edge - 2; edge_number <= sample_edge; edge_number++) begin
        taken_through[slot(edge_number)] = 0;
        dropped_through[slot(edge_number)] = 0;
      end
    end
    if (rst_n && !core_pin(sample_edge)) begin
      fill_start_grid = sample_edge + 5;
      if (verbose) begin
        $display("rst_n released before edge %0d, first grid taken %0d", sample_edge + 1, fill_start_grid);
      end
    end

    if (monitors_on) begin
      check_phase(sample_edge);
      check_axi_outputs(sample_edge);
      check_candidates(sample_edge);
      check_readout(sample_edge);
      check_mbist(sample_edge);
    end
    if (sample_edge > max_edges) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_edges));
      finish_run();
    end
  endtask

  initial begin : sampler
    forever begin
      @(posedge clk);
      #(sample_delay);
      sample_cycle();
    end
  end

  initial begin : clock
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      edge_count++;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // scenarios
  task automatic section(string name);
    $display("-- %s (cycle %0d)", name, edge_count);
  endtask

  task automatic begin_stream(int index);
    stream_case = index;
    stream_position = 0;
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    axi_read(address, data, response, aborted);
    if (!aborted && (data !== expected || response !== OKAY)) begin
      fail($sformatf("%s: read of %03h gave %0d (response %0d), expected %0d", what, address, data, response, expected));
    end
  endtask

  task automatic wait_beats(int count, int timeout = 2000);
    int target;
    int start;
    target = beats_total + count;
    start = edge_count;
    while (beats_total < target) begin
      next_drive();
      if (edge_count - start > timeout) begin
        fail($sformatf("only %0d of %0d readout words arrived", count - (target - beats_total), count));
        return;
      end
    end
  endtask

  // accepts on the next crossings, with the sector of the selected grid chosen
  task automatic accept_sector(bit sector, outcome_t expected, output int accept_edge);
    accept_edge = accept_edge_for_sector(edge_count + 4, sector);
    if (accept_edge < 0) begin
      fail("bench: no grid of the wanted sector to accept");
      return;
    end
    request_accept(accept_edge, expected);
  endtask

  task automatic start_mbist_by_register();
    accept_hold++;
    write_register(MBIST_CONTROL_ADDRESS, 32'h1);
    accept_hold--;
  endtask

  // counter reads while accepts go on, each against the count from the cycle before its handshake
  task automatic read_counters_in_traffic(int cycles);
    int stop;
    stop = edge_count + cycles;
    while (edge_count < stop) begin
      check_register($urandom_range(1) == 0 ? TAKEN_ADDRESS : DROPPED_ADDRESS);
      wait_cycles($urandom_range(2, 30));
    end
  endtask

  task automatic run_workload();
    int latency;
    int window;
    real rate;
    start_run();
    section("workload configuration");
    write_config_case(WORKLOAD);
    check_config();
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    first_stream_edge = -1;
    first_valid_list_edge = -1;
    lists_valid = 0;
    begin_stream(WORKLOAD);
    wait_cycles(40);

    section("sustained grids with accepts and readout");
    accept_random = 1'b1;
    accept_percent = 8;
    read_counters_in_traffic(case_grids[WORKLOAD].size());
    accept_random = 1'b0;
    wait_cycles(30);
    ready_mode = READY_HIGH;
    wait_readout_idle();
    check_counters();
    check_config();

    latency = first_valid_list_edge - first_stream_edge;
    window = last_valid_list_edge - first_valid_list_edge + 1;
    rate = real'(lists_valid) / real'(window);
    $display("workload: %0d lists checked in full, %0d valid lists over %0d cycles", lists_checked, lists_valid, window);
    $display("workload: %0d accepts issued, %0d taken, %0d readout words", accepts_issued, model_taken, beats_total);
    $display("workload: first word of a crossing at the earliest %0d cycles after its accept", first_word_delay_min);
    $display("FIGURE grids_per_cycle %0.3f", rate);
    $display("FIGURE latency_cycles %0d", latency);
    if (latency != LIST_LATENCY) begin
      fail($sformatf("first list appeared %0d cycles after its grid, the specification gives %0d", latency, LIST_LATENCY));
    end
    if (lists_valid != window) begin
      fail($sformatf("%0d valid lists in %0d cycles of a grid every cycle", lists_valid, window));
    end
    if (model_taken < 100) begin
      fail($sformatf("only %0d accepts taken in the workload", model_taken));
    end
  endtask

  // every lane valid, with one sector and crossing, towers indexed by 16 phi + eta
  // The loops run over whole grids rather than phi and eta, so that Verilator does not unroll them.
  function automatic grid_item_t aligned_item(int tower [256]);
    grid_item_t item;
    item = idle_item();
    for (int position = 0; position < 256; position++) begin
      item.lanes[3*position +: 3] = 3'(tower[position]);
    end
    item.lanes[783:768] = '1;
    item.lanes[799:784] = {16{item.lanes[784]}};
    item.lanes[991:812] = {15{item.lanes[811:800]}};
    return item;
  endfunction

  // Rows of 4, 2 and 4 over three columns give partial window sums of 18 over two rows and 30 at the centre, and a
  // row of 6 gives 18 along eta 0. They are placed at every position, so every window sum and every compare across a
  // partition boundary sees sums above 16.
  task automatic window_sum_grids();
    int tower [256];
    int phi;
    int eta;
    int rows [3] = '{4, 2, 4};
    for (int centre = 0; centre < 272; centre++) begin
      for (int position = 0; position < 256; position++) begin
        tower[position] = 0;
      end
      phi = centre % 16;
      eta = centre / 16;
      for (int column = phi + 15; column <= phi + 17; column++) begin
        if (eta < 16) begin
          for (int row = 0; row < 3; row++) begin
            if (eta + row >= 1 && eta + row <= 16) begin
              tower[16 * (column % 16) + eta + row - 1] = rows[row];
            end
          end
        end else begin
          tower[16 * (column % 16)] = 6;
        end
      end
      grid_queue.push_back(aligned_item(tower));
    end
  endtask

  // Each lane in turn is the lowest valid one. Variants 0 to 3 make every higher lane valid and different from it,
  // variants 4 to 7 one higher lane, variants 8 and 9 only lane 15, variant 10 none, and in variant 11 it is the only
  // valid lane. A lane differs in its whole crossing, its sector, one crossing bit, or sector and crossing.
  task automatic reference_lane_grids();
    grid_item_t item;
    int reference;
    int variant;
    int other;
    int kind;
    int flipped;
    bit valid;
    bit differs;
    logic sector;
    logic [11:0] crossing;
    for (int grid = 0; grid < 192; grid++) begin
      reference = grid / 12;
      variant = grid % 12;
      item = idle_item();
      sector = 1'($urandom);
      crossing = 12'($urandom);
      other = reference < 15 ? $urandom_range(reference + 1, 15) : 15;
      kind = variant < 8 ? variant % 4 : 2 * (variant % 2);
      for (int lane = reference; lane < 16; lane++) begin
        valid = lane == reference || variant < 4 || (variant >= 8 && variant <= 10) || lane == other;
        differs = lane != reference && (variant < 4 || (variant < 8 && lane == other) || (variant < 10 && lane == 15));
        if (variant == 11 && lane != reference) begin
          valid = 1'b0;
        end
        item.lanes[768 + lane] = valid;
        item.lanes[784 + lane] = sector;
        item.lanes[800 + 12*lane +: 12] = crossing;
        if (differs) begin
          case (kind)
            0: item.lanes[800 + 12*lane +: 12] = ~crossing;
            1: item.lanes[784 + lane] = ~sector;
            2: begin
              flipped = 800 + 12*lane + $urandom_range(11);
              item.lanes[flipped] = !item.lanes[flipped];
            end
            default: begin
              item.lanes[784 + lane] = ~sector;
              item.lanes[800 + 12*lane +: 12] = ~crossing;
            end
          endcase
        end
      end
      item.alignment = alignment_error(item.lanes);
      grid_queue.push_back(item);
    end
  endtask

  task automatic drain_grid_queue();
    while (grid_queue.size() > 0) begin
      next_drive();
    end
    wait_cycles(LIST_LATENCY + 12);
  endtask

  // all lanes valid with one header, a tower of 7 at each position (16 phi + eta)
  function automatic grid_item_t tower_item(int positions [4], bit sector, logic [11:0] crossing);
    int tower [256];
    grid_item_t item;
    foreach (tower[i]) begin
      tower[i] = 0;
    end
    foreach (positions[i]) begin
      tower[positions[i]] = 7;
    end
    item = aligned_item(tower);
    item.lanes[799:784] = {16{sector}};
    item.lanes[991:800] = {16{crossing}};
    return item;
  endfunction

  // Grids sampled before H-4 must give the old list and grids sampled after H+2 the new one, where H is the write's
  // handshake edge, and each grid in between one of the two. With every_grid set, every grid of the stream is one
  // whose list the write changes, so both boundaries are tested whatever H turns out to be.
  task automatic write_window(string what, logic [11:0] address, logic [31:0] value, grid_item_t items [4],
                              bit every_grid);
    int write_edge;
    int index;
    bit known;
    string pattern;
    logic [511:0] mask_before;
    logic [31:0] thresholds_before;
    logic [127:0] old_list;
    logic [127:0] new_list;
    logic [127:0] seen;

    mask_before = config_mask;
    thresholds_before = config_thresholds;
    for (int i = 0; i < 48; i++) begin
      grid_queue.push_back(items[i % 4]);
    end
    wait_cycles(16);
    write_register(address, value);
    write_edge = axi_write_edge;
    drain_grid_queue();

    pattern = "";
    for (int grid = write_edge - 8; grid <= write_edge + 6; grid++) begin
      index = slot(grid);
      known = 1'b0;
      foreach (items[i]) begin
        if (grid_lanes[index] === items[i].lanes) begin
          known = 1'b1;
        end
      end
      if (grid_edge[index] != grid || !known || list_seen_grid[index] != grid) begin
        fail($sformatf("bench: grid %0d around the %s write is not one of its grids, or gave no list", grid, what));
        return;
      end
      old_list = list_entry(grid_lanes[index], mask_before, thresholds_before);
      new_list = list_entry(grid_lanes[index], config_mask, config_thresholds);
      seen = list_seen[index];
      if (old_list === new_list) begin
        pattern = {pattern, "-"};
        if (every_grid) begin
          fail($sformatf("bench: the %s write does not change the list of grid %0d", what, grid));
        end else if (seen !== old_list) begin
          fail($sformatf("list of grid %0d, which the %s write at edge %0d does not concern: %h, expected %h", grid,
                         what, write_edge, seen, old_list));
        end
        continue;
      end
      pattern = {pattern, seen === old_list ? "o" : seen === new_list ? "n" : "x"};
      if (grid < write_edge - 4 && seen !== old_list) begin
        fail($sformatf("list of grid %0d, sampled %0d edges before the %s write at edge %0d: %h, expected the old %h",
                       grid, write_edge - grid, what, write_edge, seen, old_list));
      end else if (grid > write_edge + 2 && seen !== new_list) begin
        fail($sformatf("list of grid %0d, sampled %0d edges after the %s write at edge %0d: %h, expected the new %h",
                       grid, grid - write_edge, what, write_edge, seen, new_list));
      end else if (seen !== old_list && seen !== new_list) begin
        fail($sformatf("list of grid %0d, within the window of the %s write at edge %0d: %h, neither the old %h %s %h",
                       grid, what, write_edge, seen, old_list, "nor the new", new_list));
      end
    end
    $display("%s written at edge %0d: grids from %0d to %0d gave %s (o old, n new, - not concerned)", what, write_edge,
             write_edge - 8, write_edge + 6, pattern);
  endtask

  task automatic write_windows();
    grid_item_t items [4];
    int partitions [4] = '{16 + 5, 80 + 9, 144 + 3, 208 + 12};
    int column_pair [4];

    for (int word = 0; word < 16; word++) begin
      write_register(MASK_ADDRESS + 12'(4*word), 32'h0);
    end
    write_register(THRESHOLD_ADDRESS, DEFAULT_THRESHOLDS);
    wait_cycles(12);

    // one tower of 7 per partition, a candidate of sum 7 in each against thresholds of 4 and 8
    for (int i = 0; i < 4; i++) begin
      items[i] = tower_item(partitions, 1'(i), 12'(1024 + i / 2));
    end
    write_window("SEED_THRESHOLD", THRESHOLD_ADDRESS, 32'h0808_0808, items, 1'b1);
    write_window("SEED_THRESHOLD", THRESHOLD_ADDRESS, DEFAULT_THRESHOLDS, items, 1'b1);

    // word 2 of each sector covers phi 4 and 5, with a tower in each of its bytes
    column_pair = '{64 + 2, 64 + 13, 80 + 6, 80 + 10};
    for (int sector = 0; sector < 2; sector++) begin
      for (int i = 0; i < 4; i++) begin
        items[i] = tower_item(column_pair, 1'(sector), 12'(2048 + i));
      end
      write_window($sformatf("MASK_SECTOR%0d word 2", sector), MASK_ADDRESS + 12'(32*sector + 8), 32'hFFFF_FFFF, items,
                   1'b1);
      for (int i = 0; i < 4; i++) begin
        items[i] = tower_item(column_pair, 1'(i), 12'(2056 + i / 2));
      end
      write_window($sformatf("MASK_SECTOR%0d word 2", sector), MASK_ADDRESS + 12'(32*sector + 8), 32'h0, items, 1'b0);
    end
  endtask

  task automatic run_datapath();
    logic [127:0] entry;
    int checked_before;
    int window_before;
    start_run();
    section("vectors against the bench's reading of the rules");
    for (int index = 1; index < CASES; index++) begin
      foreach (case_grids[index][position]) begin
        entry = list_entry(case_grids[index][position], case_mask(index), case_config[index][16]);
        if (entry !== case_lists[index][position]
            || alignment_error(case_grids[index][position]) !== case_alignment[index][position]) begin
          fail($sformatf("case %s grid %0d: lists.hex %h alignment %0d, the rules give %h alignment %0d", case_names[index],
                         position, case_lists[index][position], case_alignment[index][position], entry,
                         alignment_error(case_grids[index][position])));
        end
      end
    end

    for (int index = 1; index < CASES; index++) begin
      section($sformatf("case %s, %0d grids", case_names[index], case_grids[index].size()));
      write_config_case(index);
      check_config();
      wait_cycles(12);
      foreach (case_grids[index][position]) begin
        grid_queue.push_back(case_item(index, position));
      end
      while (grid_queue.size() > 0) begin
        next_drive();
      end
      wait_cycles(LIST_LATENCY + 12);
      check_register(ALIGNMENT_ADDRESS);
    end
    check_counters();

    section("each lane as the reference lane, masks differing by sector");
    for (int word = 0; word < 16; word++) begin
      write_register(MASK_ADDRESS + 12'(4*word), $urandom & $urandom);
    end
    wait_cycles(12);
    reference_lane_grids();
    drain_grid_queue();
    if (model_alignment <= 128) begin
      fail($sformatf("bench: only %0d alignment errors, too few for the count to pass 128", model_alignment));
    end
    check_register(ALIGNMENT_ADDRESS);

    section("window sums above 16 at every position");
    for (int word = 0; word < 16; word++) begin
      write_register(MASK_ADDRESS + 12'(4*word), 32'h0);
    end
    write_register(THRESHOLD_ADDRESS, DEFAULT_THRESHOLDS);
    wait_cycles(12);
    window_sum_grids();
    drain_grid_queue();

    section("configuration written while grids stream");
    write_config_case(WORKLOAD);
    begin_stream(WORKLOAD);
    wait_cycles(LIST_LATENCY + 4);
    checked_before = lists_checked;
    window_before = lists_in_write_window;
    for (int round = 0; round < 30; round++) begin
      if (round % 3 == 0) begin
        write_register(THRESHOLD_ADDRESS, $urandom & 32'h0707_0707);
      end else begin
        write_register(MASK_ADDRESS + 12'(4 * $urandom_range(15)), $urandom & $urandom & $urandom);
      end
      wait_cycles($urandom_range(0, 6));
    end
    wait_cycles(LIST_LATENCY + 4);
    stream_case = -1;
    $display("datapath: %0d lists checked in full around configuration writes, %0d within their windows, %0d left open",
             lists_checked - checked_before, lists_in_write_window - window_before, lists_open);
    if (lists_checked - checked_before < 60 || lists_in_write_window - window_before < 60) begin
      fail("bench: too few lists checked around configuration writes");
    end

    section("grids around a write of the thresholds and of one mask word of each sector");
    write_windows();
    $display("datapath: %0d lists checked in full", lists_checked);
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [11:0] address;
    logic [1:0] response;
    logic [1:0] read_response;
    bit aborted;
    bit read_aborted;
    bit met;
    int release_edge;
    int handshake_edge;
    int expected_edge;
    int latencies [10] = '{0, 1, 23, 24, 25, 100, 499, 500, 501, 511};
    logic [11:0] unmapped [12] = '{12'h00C, 12'h028, 12'h02C, 12'h040, 12'h0FC, 12'h140, 12'h144, 12'h200, 12'h504,
                                   12'h7FC, 12'h904, 12'hFFC};
    logic [11:0] read_only [7] = '{ID_ADDRESS, MBIST_STATUS_ADDRESS, TAKEN_ADDRESS, DROPPED_ADDRESS, DISCARDED_ADDRESS,
                                   ALIGNMENT_ADDRESS, ID_ADDRESS};
    logic [11:0] pair_addresses [3] = '{THRESHOLD_ADDRESS, MASK_ADDRESS + 12'h014, LATENCY_ADDRESS};

    start_run();
    section("reset values");
    check_register(ID_ADDRESS);
    check_config();
    check_register(MBIST_CONTROL_ADDRESS);
    check_register(MBIST_STATUS_ADDRESS);
    check_counters();

    section("read-write registers");
    for (int round = 0; round < 2; round++) begin
      write_register(THRESHOLD_ADDRESS, $urandom);
      for (int word = 0; word < 16; word++) begin
        write_register(MASK_ADDRESS + 12'(4*word), $urandom);
      end
      check_config();
    end

    section("byte strobes");
    for (int round = 0; round < 16; round++) begin
      address = round % 4 == 0 ? THRESHOLD_ADDRESS : MASK_ADDRESS + 12'(4 * $urandom_range(15));
      write_register(address, $urandom, 4'(round));
      check_register(address);
    end

    section("byte strobes on every mask word and the thresholds");
    for (int word = 0; word <= 16; word++) begin
      address = word < 16 ? MASK_ADDRESS + 12'(4*word) : THRESHOLD_ADDRESS;
      write_register(address, $urandom, 4'b0101);
      check_register(address);
      write_register(address, $urandom, 4'b1010);
      check_register(address);
    end
    write_latency(356);
    write_register(LATENCY_ADDRESS, 32'h0000_0005, 4'b0001);
    check_register(LATENCY_ADDRESS);
    write_register(LATENCY_ADDRESS, 32'h0000_0000, 4'b0010);
    check_register(LATENCY_ADDRESS);
    write_register(LATENCY_ADDRESS, 32'h0000_0100, 4'b0010);
    check_register(LATENCY_ADDRESS);
    write_register(LATENCY_ADDRESS, 32'h0000_0000, 4'b1100);
    check_register(LATENCY_ADDRESS);

    // the merged word is clamped as a whole, so set bits above bit 8 clamp to the top
    write_latency(DEFAULT_LATENCY);
    write_register(LATENCY_ADDRESS, 32'hFFFF_0000, 4'b1100);
    read_expect(LATENCY_ADDRESS, 32'd500, "0xFFFF0000 with strobes 1100 over 100");
    write_latency(DEFAULT_LATENCY);
    write_register(LATENCY_ADDRESS, 32'h0000_0300, 4'b0010);
    read_expect(LATENCY_ADDRESS, 32'd500, "0x300 with strobes 0010 over 100");
    write_latency(DEFAULT_LATENCY);
    write_register(LATENCY_ADDRESS, 32'h8000_0000, 4'b1000);
    read_expect(LATENCY_ADDRESS, 32'd500, "0x80000000 with strobes 1000 over 100");
    write_register(LATENCY_ADDRESS, 32'h0000_0010, 4'b1111);
    read_expect(LATENCY_ADDRESS, 32'd24, "0x10 with all strobes");
    write_register(LATENCY_ADDRESS, 32'h0000_01F4, 4'b0011);
    read_expect(LATENCY_ADDRESS, 32'd500, "500 with strobes 0011");
    write_register(LATENCY_ADDRESS, 32'h0000_01F5, 4'b0001);
    read_expect(LATENCY_ADDRESS, 32'd500, "0xF5 with strobe 0001 over 500");
    write_register(LATENCY_ADDRESS, 32'h0000_0017, 4'b0011);
    read_expect(LATENCY_ADDRESS, 32'd24, "23 with strobes 0011");

    section("accept latency clamped to 24..500");
    foreach (latencies[i]) begin
      write_latency(latencies[i]);
    end
    write_latency(DEFAULT_LATENCY);

    section("unmapped and read-only addresses");
    foreach (unmapped[i]) begin
      check_register(unmapped[i]);
      write_register(unmapped[i], $urandom);
    end
    foreach (read_only[i]) begin
      write_register(read_only[i], $urandom);
      check_register(read_only[i]);
    end
    check_config();
    check_counters();

    section("write and read of one register in one cycle");
    foreach (pair_addresses[i]) begin
      met = 1'b0;
      for (int delay = 0; delay < 4 && !met; delay++) begin
        old_value = expected_register(pair_addresses[i]);
        value = pair_addresses[i] == LATENCY_ADDRESS ? 32'($urandom_range(30, 480)) : $urandom;
        axi_write_edge = -1;
        axi_read_edge = -2;
        fork
          begin
            if (pair_addresses[i] == LATENCY_ADDRESS) begin
              accept_hold++;
            end
            axi_write(pair_addresses[i], value, 4'hF, response, aborted);
          end
          begin
            repeat (delay) begin
              next_axi_drive();
            end
            axi_read(pair_addresses[i], data, read_response, read_aborted);
          end
        join
        if (pair_addresses[i] == LATENCY_ADDRESS) begin
          accept_hold--;
        end
        if (response !== OKAY || read_response !== OKAY) begin
          fail($sformatf("write and read of %03h: responses %0d and %0d", pair_addresses[i], response, read_response));
        end
        if (axi_write_edge == axi_read_edge) begin
          met = 1'b1;
          $display("write and read of %03h accepted together at edge %0d", pair_addresses[i], axi_write_edge);
          if (data !== old_value) begin
            fail($sformatf("write %08h and read of %03h in one cycle: read %08h, expected the old value %08h", value,
                           pair_addresses[i], data, old_value));
          end
        end
        check_register(pair_addresses[i]);
      end
      if (!met) begin
        fail($sformatf("a write and a read of %03h were never accepted in the same cycle", pair_addresses[i]));
      end
    end

    section("address and data in different cycles");
    value = $urandom;
    axi_write(MASK_ADDRESS + 12'h020, value, 4'hF, response, aborted, 0, 40, 3, 0);
    check_register(MASK_ADDRESS + 12'h020);
    value = $urandom;
    axi_write(MASK_ADDRESS + 12'h024, value, 4'hF, response, aborted, 0, 40, 0, 3);
    check_register(MASK_ADDRESS + 12'h024);

    section("responses held until ready");
    axi_write(THRESHOLD_ADDRESS, $urandom, 4'hF, response, aborted, 5);
    axi_read(MASK_ADDRESS + 12'h024, data, response, aborted, 5);
    if (data !== expected_register(MASK_ADDRESS + 12'h024)) begin
      fail($sformatf("delayed read of %03h gave %08h", MASK_ADDRESS + 12'h024, data));
    end

    section("one read and one write outstanding");
    check_outstanding();

    section("clk registers under rst_n");
    next_drive();
    rst_n = 1'b0;
    core_assert_edge = edge_count + 1;
    wait_cycles(6);
    check_register(ID_ADDRESS);
    check_register(THRESHOLD_ADDRESS);
    fork
      begin
        accept_hold++;
        axi_write(MBIST_CONTROL_ADDRESS, 32'h1, 4'hF, response, aborted, 0, 60);
        accept_hold--;
        if (response !== OKAY) begin
          fail($sformatf("MBIST_CONTROL write held over rst_n: response %0d", response));
        end
      end
      begin
        wait_cycles(40);
        rst_n = 1'b1;
        core_release_edge = edge_count + 1;
      end
    join
    check_reset_edge(MBIST_CONTROL_ADDRESS, axi_write_request_edge, axi_write_edge);
    wait_cycles(10);
    check_register(MBIST_STATUS_ADDRESS);
    check_register(MBIST_CONTROL_ADDRESS);
    if (mbist_state != MBIST_ACTIVE) begin
      fail("the MBIST start written under rst_n was lost");
    end
    pulse_resets(1'b1, 1'b0, 8);
    wait_cycles(4);
    check_register(MBIST_STATUS_ADDRESS);

    section("clk registers in the first cycle after rst_n");
    pulse_resets(1'b1, 1'b0, 10);
    check_register(MBIST_STATUS_ADDRESS, 12);
    pulse_resets(1'b1, 1'b0, 10);
    write_register(MBIST_CONTROL_ADDRESS, 32'h0);
    check_register(TAKEN_ADDRESS, 12);

    section("readies under axi_rst_n, a read waiting across its release");
    response_check = 1'b0;
    next_axi_drive();
    master_awaddr = THRESHOLD_ADDRESS;
    master_wdata = 32'h3F3F3F3F;
    master_wstrb = 4'hF;
    master_awvalid = 1'b1;
    master_wvalid = 1'b1;
    master_araddr = ID_ADDRESS;
    master_arvalid = 1'b1;
    master_bready = 1'b1;
    master_rready = 1'b1;
    assert_axi_reset();
    wait_cycles(14);
    axi_idle_write();
    master_bready = 1'b0;
    axi_rst_n = 1'b1;
    release_edge = edge_count + 1;

    // The read of ID stays requested across the release. The slave takes the release at the first axi_clk edge after
    // edge E+1 and answers from the next one, so the handshake comes two axi_clk edges after the release.
    handshake_edge = -1;
    next_axi_drive();
    for (int cycle = 0; cycle < 12 && handshake_edge < 0; cycle++) begin
      to_sample_point();
      if (s_axi_arready) begin
        handshake_edge = edge_count + 1;
      end
      next_axi_drive();
    end
    axi_idle_read();
    to_sample_point();
    if (handshake_edge < 0) begin
      fail("a read waiting across the release of axi_rst_n was not taken");
    end else if (!s_axi_rvalid || s_axi_rdata !== ID_VALUE || s_axi_rresp !== OKAY) begin
      fail($sformatf("read of ID taken at edge %0d after axi_rst_n: RVALID %0d RDATA %08h RRESP %0d", handshake_edge,
                     s_axi_rvalid, s_axi_rdata, s_axi_rresp));
    end
    expected_edge = (axi_edge(release_edge + 2) ? release_edge + 2 : release_edge + 3) + 4;
    if (handshake_edge >= 0 && handshake_edge != expected_edge) begin
      fail($sformatf("read of ID waiting across axi_rst_n (first high at edge %0d) taken at edge %0d, expected %0d",
                     release_edge, handshake_edge, expected_edge));
    end
    next_axi_drive();
    master_rready = 1'b0;
    response_check = 1'b1;
    check_register(THRESHOLD_ADDRESS, 12);
    check_config();
    check_register(ID_ADDRESS);
  endtask

  task automatic check_outstanding();
    int cycles;
    logic [31:0] expected;
    logic [31:0] value;
    bit second_accepted;

    // a second read while the first response waits for RREADY
    response_check = 1'b0;
    expected = expected_register(MASK_ADDRESS + 12'h004);
    next_axi_drive();
    master_araddr = MASK_ADDRESS + 12'h004;
    master_arvalid = 1'b1;
    master_rready = 1'b0;
    cycles = 0;
    to_sample_point();
    while (!s_axi_arready) begin
      cycles++;
      if (cycles > 40) begin
        fail("read not accepted");
        return;
      end
      next_axi_drive();
      to_sample_point();
    end
    next_axi_drive();
    master_araddr = ID_ADDRESS;
    for (int i = 0; i < 6; i++) begin
      to_sample_point();
      if (!s_axi_rvalid) begin
        fail("RVALID not held while RREADY is low");
      end
      if (s_axi_arready) begin
        fail("a second read was accepted while the first response waited");
      end
      next_axi_drive();
    end
    master_rready = 1'b1;
    to_sample_point();
    if (!s_axi_rvalid || s_axi_rdata !== expected) begin
      fail($sformatf("held read response %0d %08h, expected %08h", s_axi_rvalid, s_axi_rdata, expected));
    end
    second_accepted = s_axi_arready;
    cycles = 0;
    while (!second_accepted) begin
      next_axi_drive();
      to_sample_point();
      second_accepted = s_axi_arready;
      cycles++;
      if (cycles > 40) begin
        fail("second read not accepted after the first completed");
        return;
      end
    end
    next_axi_drive();
    axi_idle_read();
    to_sample_point();
    if (!s_axi_rvalid || s_axi_rdata !== ID_VALUE) begin
      fail($sformatf("second read response %0d %08h, expected %08h", s_axi_rvalid, s_axi_rdata, ID_VALUE));
    end
    next_axi_drive();
    master_rready = 1'b0;

    // a second write while the first response waits for BREADY
    value = $urandom;
    next_axi_drive();
    master_awaddr = MASK_ADDRESS + 12'h008;
    master_wdata = value;
    master_wstrb = 4'hF;
    master_awvalid = 1'b1;
    master_wvalid = 1'b1;
    master_bready = 1'b0;
    cycles = 0;
    to_sample_point();
    while (!(s_axi_awready && s_axi_wready)) begin
      cycles++;
      if (cycles > 40) begin
        fail("write not accepted");
        return;
      end
      next_axi_drive();
      to_sample_point();
    end
    register_written(MASK_ADDRESS + 12'h008, value, 4'hF, edge_count + 1);
    value = $urandom;
    next_axi_drive();
    master_awaddr = MASK_ADDRESS + 12'h00C;
    master_wdata = value;
    for (int i = 0; i < 6; i++) begin
      to_sample_point();
      if (!s_axi_bvalid) begin
        fail("BVALID not held while BREADY is low");
      end
      if (s_axi_awready || s_axi_wready) begin
        fail("a second write was accepted while the first response waited");
      end
      next_axi_drive();
    end
    master_bready = 1'b1;
    to_sample_point();
    if (!s_axi_bvalid || s_axi_bresp !== OKAY) begin
      fail($sformatf("held write response %0d %0d", s_axi_bvalid, s_axi_bresp));
    end
    second_accepted = s_axi_awready && s_axi_wready;
    cycles = 0;
    while (!second_accepted) begin
      next_axi_drive();
      to_sample_point();
      second_accepted = s_axi_awready && s_axi_wready;
      cycles++;
      if (cycles > 40) begin
        fail("second write not accepted after the first completed");
        return;
      end
    end
    register_written(MASK_ADDRESS + 12'h00C, value, 4'hF, edge_count + 1);
    next_axi_drive();
    axi_idle_write();
    to_sample_point();
    if (!s_axi_bvalid) begin
      fail("no response to the second write");
    end
    next_axi_drive();
    master_bready = 1'b0;
    response_check = 1'b1;
    check_register(MASK_ADDRESS + 12'h008);
    check_register(MASK_ADDRESS + 12'h00C);
  endtask

  // An access to a clk register as rst_n falls completes by edge E+3 and is served normally. Otherwise its ready
  // waits for the second axi_clk edge after the core reset ends, which is edge E+6 or E+7 of the rising rst_n, and
  // the handshake comes at the next axi_clk edge.
  task automatic check_reset_edge(logic [11:0] address, int request_edge, int handshake_edge);
    int held_edge;
    if (handshake_edge <= core_assert_edge + 3) begin
      return;
    end
    held_edge = axi_edge(core_release_edge + 8) ? core_release_edge + 8 : core_release_edge + 9;
    if (handshake_edge < held_edge) begin
      fail($sformatf("access to %03h taken at edge %0d, rst_n first low at edge %0d and high at %0d: %s %0d", address,
                     handshake_edge, core_assert_edge, core_release_edge, "expected by E+3 or at", held_edge));
    end else if (handshake_edge > held_edge && request_edge < held_edge - 1) begin
      fail($sformatf("access to %03h requested at edge %0d taken at %0d, rst_n first high at %0d: expected at %0d",
                     address, request_edge, handshake_edge, core_release_edge, held_edge));
    end
  endtask

  task automatic check_reset_read(logic [11:0] address, logic [31:0] value_earlier, logic [31:0] data,
                                  logic [1:0] response, bit aborted, int handshake_edge);
    if (verbose) begin
      $display("read of %03h around rst_n: handshake at edge %0d, rst_n low at %0d, high at %0d, %0d response %0d",
               address, handshake_edge, core_assert_edge, core_release_edge, data, response);
    end
    if (aborted) begin
      fail($sformatf("read of %03h around rst_n did not complete", address));
      return;
    end
    if (handshake_edge <= core_assert_edge + 3) begin
      if (data !== value_earlier || response !== OKAY) begin
        fail($sformatf("read of %03h at edge %0d, rst_n first low at %0d: %0d response %0d, expected %0d with OKAY",
                       address, handshake_edge, core_assert_edge, data, response, value_earlier));
      end
    end else if (data !== 32'h0 || response !== OKAY) begin
      fail($sformatf("read of %03h at edge %0d, rst_n first high at %0d: %0d response %0d, expected 0 with OKAY",
                     address, handshake_edge, core_release_edge, data, response));
    end
    check_reset_edge(address, axi_read_request_edge, handshake_edge);
  endtask

  task automatic check_reset_write(logic [1:0] response, bit aborted, int handshake_edge);
    if (verbose) begin
      $display("write of MBIST_CONTROL around rst_n: handshake at edge %0d, rst_n low at %0d, high at %0d, response %0d",
               handshake_edge, core_assert_edge, core_release_edge, response);
    end
    if (aborted) begin
      fail("write of MBIST_CONTROL around rst_n did not complete");
      return;
    end
    if (response !== OKAY) begin
      fail($sformatf("write of MBIST_CONTROL at edge %0d, rst_n first low at %0d: response %0d, expected OKAY",
                     handshake_edge, core_assert_edge, response));
    end
    check_reset_edge(MBIST_CONTROL_ADDRESS, axi_write_request_edge, handshake_edge);
  endtask

  // A read of ACCEPTS_TAKEN and a write of 0 to MBIST_CONTROL, with their valids first sampled at the axi_clk edge A
  // and rst_n first sampled low at an edge E from A+4 to A-3, so that E is an axi_clk edge or lies between two, and
  // the release at either phase. Every grid is idle, so an accept after the fill count begins is always taken and the
  // count read before a reset is never zero.
  task automatic accesses_as_core_reset_falls();
    int valid_edge;
    int fall_edge;
    int release_edge;
    int accept_edge;
    int handshake_edge;
    int request_edge;
    bit last_edge_met [2][2];
    string names [2] = '{"read of ACCEPTS_TAKEN", "write of MBIST_CONTROL"};
    string outcomes;
    logic [31:0] value_earlier;
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;

    accept_random = 1'b0;
    stream_case = -1;
    ready_mode = READY_HIGH;
    wait_cycles(LIST_LATENCY + 4);
    wait_readout_idle();
    foreach (last_edge_met[kind, phase]) begin
      last_edge_met[kind][phase] = 1'b0;
    end
    for (int kind = 0; kind < 2; kind++) begin
      outcomes = "";
      for (int offset = -4; offset <= 3; offset++) begin
        for (int late = 0; late < 2; late++) begin
          if (kind == 0 && model_taken == 0) begin
            accept_edge = fill_start_grid + config_latency + 2;
            if (accept_edge < edge_count + 4) begin
              accept_edge = edge_count + 4;
            end
            request_accept(accept_edge, TAKEN);
            wait_until_edge(accept_edge + 12);
            wait_readout_idle();
          end
          value_earlier = 32'(model_taken);

          next_axi_drive();
          valid_edge = edge_count + 5;
          fall_edge = valid_edge - offset;
          release_edge = fall_edge + 9 + late;
          fork
            begin
              wait_until_edge(valid_edge - 3);
              if (kind == 0) begin
                axi_read(TAKEN_ADDRESS, data, response, aborted, 0, 60);
              end else begin
                axi_write(MBIST_CONTROL_ADDRESS, 32'h0, 4'hF, response, aborted, 0, 60);
              end
            end
            begin
              wait_until_edge(fall_edge - 1);
              rst_n = 1'b0;
              core_assert_edge = fall_edge;
              wait_until_edge(release_edge - 1);
              rst_n = 1'b1;
              core_release_edge = release_edge;
            end
          join

          request_edge = kind == 0 ? axi_read_request_edge : axi_write_request_edge;
          handshake_edge = kind == 0 ? axi_read_edge : axi_write_edge;
          if (request_edge != valid_edge) begin
            fail($sformatf("bench: valids of the %s first sampled at edge %0d, meant for %0d", names[kind], request_edge,
                           valid_edge));
          end
          if (kind == 0) begin
            check_reset_read(TAKEN_ADDRESS, value_earlier, data, response, aborted, handshake_edge);
          end else begin
            check_reset_write(response, aborted, handshake_edge);
          end

          // the last axi_clk edge up to E+3
          if (!aborted && handshake_edge == fall_edge + (axi_edge(fall_edge) ? 2 : 3)) begin
            last_edge_met[kind][axi_edge(fall_edge)] = 1'b1;
          end
          outcomes = {outcomes, handshake_edge <= fall_edge + 3 ? "c" : "h"};
          wait_cycles(4);
        end
      end
      $display("%s with rst_n first low from 4 edges after its valids to 3 before, each at two release phases: %s %s",
               names[kind], outcomes, "(c completed by E+3, h held)");
    end
    foreach (last_edge_met[kind, phase]) begin
      if (!last_edge_met[kind][phase]) begin
        fail($sformatf("bench: no %s completed at edge E+%0d with E %s", names[kind], phase ? 2 : 3,
                       phase ? "an axi_clk edge" : "between two"));
      end
    end
    check_register(MBIST_CONTROL_ADDRESS);
    check_register(MBIST_STATUS_ADDRESS);
    check_counters();
    begin_stream(WORKLOAD);
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] value_earlier;
    logic [11:0] address;
    logic [1:0] response;
    bit aborted;
    int release_edge;
    int accept_edge;

    start_run();
    write_config_case(WORKLOAD);
    begin_stream(WORKLOAD);
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    accept_random = 1'b1;
    accept_percent = 6;
    wait_cycles(600);

    section("clk register accesses as the core reset takes effect");
    accesses_as_core_reset_falls();
    ready_mode = READY_RANDOM;
    accept_random = 1'b1;
    wait_cycles(300);

    section("rst_n alone in mid-traffic");
    for (int round = 0; round < 2; round++) begin
      fork
        begin
          pulse_resets(1'b1, 1'b0, round == 0 ? 8 : 13);
          release_edge = core_release_edge;
          request_accept(release_edge + 1, IGNORED);
          request_accept(release_edge + 3, IGNORED);
          request_accept(release_edge + 4, DROPPED);
          request_accept(release_edge + 40, DROPPED);
          request_accept(release_edge + config_latency, DROPPED);
          check_register(TAKEN_ADDRESS, 12);
        end
        if (round == 1) begin
          check_register(THRESHOLD_ADDRESS);
        end
      join
      wait_until_edge(release_edge + config_latency + 2);
      wait_cycles(300);
      check_config();
      check_counters();
    end

    section("axi_rst_n alone in mid-traffic");
    pulse_resets(1'b0, 1'b1, 8);
    check_register(THRESHOLD_ADDRESS, 12);
    check_config();
    wait_cycles(300);
    check_counters();
    write_config_case(WORKLOAD);
    wait_cycles(100);

    section("both resets at their minimum length from random states");
    for (int round = 0; round < 4; round++) begin
      ready_mode = round % 2 == 0 ? READY_RANDOM : READY_LOW;
      wait_cycles($urandom_range(40, 160));
      if (round == 2) begin
        accept_random = 1'b0;
        ready_mode = READY_RANDOM;
        wait_readout_idle();
        start_mbist_by_register();
        wait_cycles($urandom_range(20, 200));
      end
      accept_random = 1'b1;
      fork
        pulse_resets(1'b1, 1'b1, 8);
      join
      check_register(MBIST_STATUS_ADDRESS, 12);
      check_config();
      check_counters();
      ready_mode = READY_RANDOM;
      write_config_case(WORKLOAD);
      wait_cycles(200);
    end

    section("overlapping resets");
    for (int round = 0; round < 2; round++) begin
      next_drive();
      if (round == 0) begin
        rst_n = 1'b0;
      end else begin
        assert_axi_reset();
      end
      wait_cycles(4);
      if (round == 0) begin
        assert_axi_reset();
      end else begin
        rst_n = 1'b0;
      end
      wait_cycles(8);
      if (round == 0) begin
        rst_n = 1'b1;
      end else begin
        axi_rst_n = 1'b1;
      end
      wait_cycles(4);
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
      check_register(MBIST_STATUS_ADDRESS, 12);
      check_config();
      check_counters();
      write_config_case(WORKLOAD);
      wait_cycles(150);
    end

    section("axi_rst_n in each cycle of a transfer");
    accept_random = 1'b0;
    for (int offset = 0; offset < 12; offset++) begin
      fork
        axi_write(MASK_ADDRESS + 12'h00C, $urandom, 4'hF, response, aborted, 2);
        begin
          wait_cycles(offset);
          pulse_resets(1'b0, 1'b1, 8);
        end
      join
      check_register(MASK_ADDRESS + 12'h00C, 12);
    end
    for (int offset = 0; offset < 12; offset++) begin
      fork
        axi_read(TAKEN_ADDRESS, data, response, aborted, 2);
        begin
          wait_cycles(offset);
          pulse_resets(1'b0, 1'b1, 8);
        end
      join
      if (!aborted && (data !== 32'(model_taken) || response !== OKAY)) begin
        fail($sformatf("read of ACCEPTS_TAKEN around axi_rst_n: %0d response %0d, expected %0d", data, response,
                       model_taken));
      end
      check_register(TAKEN_ADDRESS, 12);
    end
    write_config_case(WORKLOAD);

    section("rst_n in each cycle of a transfer");
    for (int offset = -6; offset < 10; offset++) begin
      address = offset % 2 == 0 ? TAKEN_ADDRESS : DROPPED_ADDRESS;
      value_earlier = expected_register(address);
      if (value_earlier == 0) begin
        fail($sformatf("bench: %03h reads zero before rst_n, so the old value and zero look alike", address));
      end
      fork
        begin
          wait_cycles(offset < 0 ? -offset : 0);
          axi_read(address, data, response, aborted, 2, 60);
        end
        begin
          wait_cycles(offset > 0 ? offset : 0);
          pulse_resets(1'b1, 1'b0, 8);
          release_edge = core_release_edge;
        end
      join
      check_reset_read(address, value_earlier, data, response, aborted, axi_read_edge);

      // one accept on a grid from before the reset, so that ACCEPTS_DROPPED is not left at zero
      request_accept((edge_count > release_edge ? edge_count : release_edge) + 4, DROPPED);
      accept_random = 1'b1;
      wait_cycles(250);
      accept_random = 1'b0;
      wait_cycles(12);
    end
    for (int offset = -6; offset < 10; offset++) begin
      fork
        begin
          wait_cycles(offset < 0 ? -offset : 0);
          accept_hold++;
          axi_write(MBIST_CONTROL_ADDRESS, 32'h1, 4'hF, response, aborted, 2, 60);
          accept_hold--;
        end
        begin
          wait_cycles(offset > 0 ? offset : 0);
          pulse_resets(1'b1, 1'b0, 8);
        end
      join
      check_reset_write(response, aborted, axi_write_edge);
      wait_cycles(10);
      check_register(MBIST_STATUS_ADDRESS);
      if (mbist_state == MBIST_ACTIVE) begin
        pulse_resets(1'b1, 1'b0, 8);
        check_register(MBIST_STATUS_ADDRESS, 12);
      end
    end

    section("rst_n during MBIST");
    wait_readout_idle();
    start_mbist_by_register();
    wait_cycles(1500);
    pulse_resets(1'b1, 1'b0, 8);
    check_register(MBIST_STATUS_ADDRESS, 12);
    wait_cycles(config_latency + 20);
    accept_sector(1'b0, TAKEN, accept_edge);
    accept_random = 1'b1;
    wait_cycles(400);
    accept_random = 1'b0;
    ready_mode = READY_HIGH;
    wait_readout_idle();
    check_counters();
  endtask

  task automatic run_phase();
    string names [3] = '{"rst_n", "axi_rst_n", "both resets"};
    start_run();
    begin_stream(WORKLOAD);
    write_config_case(WORKLOAD);
    for (int which = 0; which < 3; which++) begin
      for (int phase = 0; phase < 2; phase++) begin
        section($sformatf("%s released with axi_phase %0d", names[which], phase));
        next_drive();
        if (which != 1) begin
          rst_n = 1'b0;
        end
        if (which != 0) begin
          assert_axi_reset();
        end
        wait_cycles(12);
        if (which == 0) begin
          check_register(THRESHOLD_ADDRESS);
        end
        do begin
          next_drive();
        end while (which == 2 ? edge_count % 2 != phase : axi_phase != phase);
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        write_register(THRESHOLD_ADDRESS, $urandom);
        check_register(THRESHOLD_ADDRESS);
        check_register(MBIST_STATUS_ADDRESS);
        check_register(ID_ADDRESS);
        check_config();
        wait_cycles(30);
      end
    end

    for (int phase = 0; phase < 2; phase++) begin
      section($sformatf("rst_n released first, axi_rst_n later with axi_phase %0d", phase));
      next_drive();
      rst_n = 1'b0;
      assert_axi_reset();
      wait_cycles(10);
      rst_n = 1'b1;
      wait_cycles(9);
      do begin
        next_drive();
      end while (axi_phase != phase);
      axi_rst_n = 1'b1;
      write_register(THRESHOLD_ADDRESS, $urandom);
      check_register(THRESHOLD_ADDRESS);
      check_register(MBIST_STATUS_ADDRESS);
      wait_cycles(30);
    end

    section("long resets of one domain");
    next_drive();
    rst_n = 1'b0;
    wait_cycles(60);
    check_register(ID_ADDRESS);
    rst_n = 1'b1;
    wait_cycles(10);
    assert_axi_reset();
    wait_cycles(60);
    axi_rst_n = 1'b1;
    check_config();
    check_counters();
  endtask

  // pair base of a selected grid that the rules take, or -1
  function automatic int taken_base_of(int grid);
    int base;
    if (grid_edge[slot(grid)] != grid || !grid_has_lane[slot(grid)]) begin
      return -1;
    end
    base = grid_sector[slot(grid)] ? grid - 1 : grid;
    if (base_written(base) != 1 || !grid_known(base) || !grid_known(base + 1)
        || (last_taken_valid && base == last_taken_base)) begin
      return -1;
    end
    return base;
  endfunction

  // An accept sampled before H-4 selects its grid by the old latency and one sampled after H+2 by the new, where H
  // is the handshake edge of the latency write. One accept is placed at each offset from H-7 to H+5, with the readout
  // idle so that both choices are taken. Its crossing is entered once H is known, which is well before its first word.
  task automatic latency_window();
    int latencies [2] = '{100, 164};
    bit covered [13];
    string choices [13];
    string summary;
    int target;
    int offset;
    int lag;
    int accept_edge;
    int write_edge;
    int old_latency;
    int new_latency;
    int old_base;
    int new_base;
    bit written;
    crossing_t crossing;
    crossing_t other;

    ready_mode = READY_HIGH;
    write_latency(latencies[0]);
    lag = axi_write_edge - axi_write_request_edge;
    foreach (covered[i]) begin
      covered[i] = 1'b0;
      choices[i] = "?";
    end
    for (int attempt = 0; attempt < 39; attempt++) begin
      target = attempt % 13 - 7;
      if (covered[target + 7]) begin
        continue;
      end
      wait_readout_idle();
      wait_cycles(8);
      old_latency = config_latency;
      new_latency = old_latency == latencies[0] ? latencies[1] : latencies[0];
      // the write's handshake falls on an axi_clk edge, which follows a cycle with axi_phase high
      accept_edge = edge_count + 24;
      if (!phase_at[slot(accept_edge - target - 1)]) begin
        accept_edge++;
      end
      old_base = taken_base_of(accept_edge - old_latency);
      new_base = taken_base_of(accept_edge - new_latency);
      if (old_base < 0 || new_base < 0) begin
        accept_edge += 2;
        old_base = taken_base_of(accept_edge - old_latency);
        new_base = taken_base_of(accept_edge - new_latency);
      end
      if (old_base < 0 || new_base < 0) begin
        fail($sformatf("bench: no accept at edge %0d that both latencies take", accept_edge));
        return;
      end
      window_accept_edge = accept_edge;
      wait_until_edge(accept_edge - target - 3 - lag);
      axi_write_edge = -1;
      written = 1'b0;
      fork
        begin
          accept_hold++;
          write_register(LATENCY_ADDRESS, 32'(new_latency));
          accept_hold--;
          written = 1'b1;
        end
      join_none
      while (axi_write_edge < 0) begin
        @(posedge clk);
      end
      write_edge = axi_write_edge;
      offset = accept_edge - write_edge;
      if (verbose) begin
        $display("latency write at edge %0d for an accept at edge %0d, %0d edges from it (meant %0d)", write_edge,
                 accept_edge, offset, target);
      end

      crossing = crossing_of(accept_edge, old_base);
      other = crossing_of(accept_edge, new_base);
      if (offset > 2) begin
        crossing = other;
      end else if (offset >= -4) begin
        crossing.either = 1'b1;
        crossing.other_base = new_base;
        crossing.other_words = other.words;
      end
      readout_expected.push_back(crossing);
      model_taken = saturate(model_taken + 1);
      if (!crossing.either) begin
        last_taken_valid = 1'b1;
        last_taken_base = crossing.base;
      end
      while (!written) begin
        @(posedge clk);
      end
      wait_until_edge(accept_edge + 30);
      wait_readout_idle();

      if (offset >= -7 && offset <= 5 && !covered[offset + 7]) begin
        covered[offset + 7] = 1'b1;
        if (crossing.either) begin
          choices[offset + 7] = either_choice == 1 ? "o" : either_choice == 2 ? "n" : "x";
        end else begin
          choices[offset + 7] = offset < -4 ? "O" : "N";
        end
      end
    end
    window_accept_edge = -NEVER;

    summary = "";
    foreach (covered[i]) begin
      summary = {summary, choices[i]};
      if (!covered[i]) begin
        fail($sformatf("bench: no accept placed %0d edges from a latency write", i - 7));
      end
    end
    $display("accepts from H-7 to H+5 around latency writes selected by %s (O, N old or new as required, o, n either)",
             summary);
    write_latency(DEFAULT_LATENCY);
    wait_cycles(30);
    check_counters();
  endtask

  // Grids with every lane invalid carry sector bits of one and a crossing number on their lanes. Their lists and
  // their buffer entries hold sector and crossing zero, and an accept that selects one takes it as a sector 0 base.
  task automatic invalid_grid_accepts();
    grid_item_t items [$];
    grid_item_t item;
    bit accepted [$];
    bit invalid [$];
    int found [$];
    int spacer [4] = '{16 + 5, 96 + 9, 160 + 3, 224 + 12};
    int crossing;
    int checked;
    int taken_before;
    int accept_edge;

    crossing = 3000;
    ready_mode = READY_HIGH;
    wait_readout_idle();
    for (int group = 0; group < 4; group++) begin
      for (int i = 0; i < 16; i++) begin
        items.push_back(tower_item(spacer, 1'(i), 12'(crossing + i / 2)));
        accepted.push_back(1'b0);
        invalid.push_back(1'b0);
      end
      crossing += 8;

      // a valid sector 0 grid with an invalid partner, an invalid base of a valid sector 1 grid, two invalid grids
      for (int i = 0; i < 2; i++) begin
        if ((group == 0 && i == 0) || (group == 1 && i == 1)) begin
          items.push_back(tower_item(spacer, 1'(i), 12'(crossing)));
          invalid.push_back(1'b0);
        end else begin
          item = idle_item();
          item.lanes[799:784] = '1;
          item.lanes[991:800] = {16{12'($urandom_range(1, 4095))}};
          items.push_back(item);
          invalid.push_back(1'b1);
        end
        accepted.push_back(group < 3);
      end
      crossing++;
    end
    taken_before = model_taken;
    foreach (items[i]) begin
      grid_queue.push_back(items[i]);
    end
    while (grid_queue.size() > 0) begin
      next_drive();
    end

    foreach (items[i]) begin
      found.push_back(-1);
      for (int grid = edge_count + 1; grid > edge_count - 120; grid--) begin
        if (grid_edge[slot(grid)] == grid && grid_lanes[slot(grid)] === items[i].lanes) begin
          found[i] = grid;
          break;
        end
      end
      if (found[i] < 0) begin
        fail($sformatf("bench: grid %0d of the invalid grid sequence was not driven", i));
        return;
      end
      if (accepted[i]) begin
        accept_edge = found[i] + config_latency;
        if (accept_edge <= edge_count + 2) begin
          fail("bench: accepts on the invalid grid sequence come too late");
          return;
        end
        request_accept(accept_edge, ANY);
      end
    end
    wait_cycles(LIST_LATENCY + 4);

    checked = 0;
    foreach (items[i]) begin
      if (invalid[i]) begin
        if (list_seen_grid[slot(found[i])] != found[i]) begin
          fail($sformatf("bench: no list seen for invalid grid %0d", found[i]));
        end else if (list_seen[slot(found[i])] !== '0) begin
          fail($sformatf("list of grid %0d with every lane invalid: valid %0d sector %0d crossing %0d candidates %h, %s",
                         found[i], list_seen[slot(found[i])][125], list_seen[slot(found[i])][124],
                         list_seen[slot(found[i])][123:112], list_seen[slot(found[i])][111:0], "expected all zeros"));
        end
        checked++;
      end
    end
    wait_until_edge(found[found.size() - 1] + config_latency + 30);
    wait_readout_idle();
    check_counters();
    $display("accepts: %0d invalid grids checked at the candidate ports, %0d crossings with invalid entries read out",
             checked, model_taken - taken_before);
    if (checked != 6 || model_taken - taken_before != 5) begin
      fail("bench: the invalid grid sequence did not run as planned");
    end
  endtask

  task automatic run_accepts();
    int release_edge;
    int accept_edge;
    int taken_before;
    int dropped_before;
    int issued_before;
    int issued;
    int latencies [5] = '{24, 500, 10, 511, 77};

    section("accepts in the first cycles after the power-up reset");
    start_run(1'b0);
    release_edge = core_release_edge;
    begin_stream(WORKLOAD);
    request_accept(release_edge + 1, IGNORED);
    request_accept(release_edge + 3, IGNORED);
    request_accept(release_edge + 4, DROPPED);
    request_accept(release_edge + 5, DROPPED);
    request_accept(release_edge + 17, DROPPED);
    request_accept(release_edge + 60, DROPPED);
    request_accept(release_edge + config_latency - 1, DROPPED);
    request_accept(release_edge + config_latency, DROPPED);
    wait_cycles(2);
    write_config_case(WORKLOAD);
    wait_until_edge(release_edge + config_latency + 2);
    check_counters();
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    accept_random = 1'b1;
    wait_cycles(300);

    section("accepts in the first cycles after rst_n in mid-traffic");
    pulse_resets(1'b1, 1'b0, 8);
    release_edge = core_release_edge;
    request_accept(release_edge + 1, IGNORED);
    request_accept(release_edge + 3, IGNORED);
    request_accept(release_edge + 4, DROPPED);
    request_accept(release_edge + 5, DROPPED);
    request_accept(release_edge + 10, DROPPED);
    request_accept(release_edge + 50, DROPPED);
    request_accept(release_edge + config_latency - 1, DROPPED);
    request_accept(release_edge + config_latency, DROPPED);
    request_accept(release_edge + config_latency + 1, DROPPED);
    request_accept(release_edge + config_latency + 2, DROPPED);
    request_accept(release_edge + config_latency + 3, DROPPED);
    request_accept(release_edge + config_latency + 4, ANY);
    request_accept(release_edge + config_latency + 5, ANY);
    accept_random = 1'b0;
    wait_until_edge(release_edge + config_latency + 6);
    ready_mode = READY_HIGH;
    wait_readout_idle();
    check_counters();

    section("accepts on either sector of a crossing and on both");
    accept_crossing_patterns();

    section("two accepts 512 cycles apart on one buffer address");
    accepts_on_one_address();

    section("counters read one to four edges after an accept");
    counter_timing();

    section("accept latency at its limits and clamped");
    foreach (latencies[i]) begin
      write_latency(latencies[i]);
      wait_cycles(30);
      accept_crossing_patterns();
    end
    write_latency(DEFAULT_LATENCY);
    wait_cycles(30);

    section("accepts around a write of the accept latency");
    latency_window();

    section("accepts on grids with every lane invalid");
    invalid_grid_accepts();

    section("FIFO filled with ro_ready low, an accept on every crossing");
    wait_readout_idle();
    ready_mode = READY_LOW;
    wait_cycles(10);
    taken_before = model_taken;
    dropped_before = model_dropped;
    issued_before = accepts_issued;
    maybe_mode = 1'b1;
    maybe_taken = 0;
    maybe_dropped = 0;
    accept_every_crossing = 1'b1;
    wait_cycles(400);
    accept_every_crossing = 1'b0;
    wait_cycles(60);
    issued = accepts_issued - issued_before;
    read_expect(TAKEN_ADDRESS, 32'(saturate(taken_before + 65)), "ACCEPTS_TAKEN with the FIFO full");
    read_expect(DROPPED_ADDRESS, 32'(saturate(dropped_before + issued - 65)), "ACCEPTS_DROPPED with the FIFO full");
    if (!ro_valid) begin
      fail("ro_valid low with 65 crossings waiting");
    end

    section("three crossings drained, accepts go on");
    ready_budget = 12;
    ready_mode = READY_BUDGET;
    accept_every_crossing = 1'b1;
    wait_cycles(120);
    accept_every_crossing = 1'b0;
    wait_cycles(60);
    issued = accepts_issued - issued_before;
    read_expect(TAKEN_ADDRESS, 32'(saturate(taken_before + 68)), "ACCEPTS_TAKEN after three crossings left");
    read_expect(DROPPED_ADDRESS, 32'(saturate(dropped_before + issued - 68)), "ACCEPTS_DROPPED after three crossings left");

    section("FIFO drained at one word a cycle");
    beat_first_edge = -1;
    ready_mode = READY_HIGH;
    wait_beats(260);
    if (beat_last_edge - beat_first_edge != 259) begin
      fail($sformatf("260 words from a full FIFO took %0d cycles", beat_last_edge - beat_first_edge + 1));
    end
    wait_cycles(20);
    if (ro_valid) begin
      fail("more words than 68 crossings");
    end
    if (maybe_taken != 68) begin
      fail($sformatf("%0d crossings read out, 68 taken", maybe_taken));
    end
    maybe_dropped += readout_expected.size();
    readout_expected = {};
    readout_word_index = 0;
    maybe_mode = 1'b0;
    model_taken = saturate(taken_before + maybe_taken);
    model_dropped = saturate(dropped_before + issued - maybe_taken);
    check_counters();

    $display("accepts: first word of a crossing at the earliest %0d cycles after its accept", first_word_delay_min);

    section("traffic after the FIFO was full");
    ready_mode = READY_RANDOM;
    accept_random = 1'b1;
    wait_cycles(300);
    accept_random = 1'b0;
    ready_mode = READY_HIGH;
    wait_readout_idle();
    check_counters();
  endtask

  // the second accept names the same address as the first, rewritten since with a newer grid, so it is a new crossing
  task automatic accepts_on_one_address();
    int accept_edge;
    int grid;
    ready_mode = READY_HIGH;
    accept_sector(1'b0, TAKEN, accept_edge);
    grid = accept_edge - config_latency;
    wait_until_edge(accept_edge + 500);
    if (!last_taken_valid || last_taken_base != grid) begin
      fail($sformatf("bench: grid %0d is not the last taken base", grid));
    end
    if (grid_edge[slot(grid + 512)] != grid + 512 || !grid_has_lane[slot(grid + 512)]
        || grid_sector[slot(grid + 512)]) begin
      fail($sformatf("bench: grid %0d is not a valid sector 0 grid", grid + 512));
    end
    request_accept(accept_edge + 512, TAKEN);
    wait_until_edge(accept_edge + 540);
    wait_readout_idle();
    check_counters();
  endtask

  // ACCEPTS_TAKEN counts an accept two edges after it is sampled, and a read returns the count from the cycle before
  // its handshake edge
  task automatic counter_timing();
    int accept_edge;
    int read_edge;
    int lag;
    int taken_before;
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    ready_mode = READY_HIGH;
    for (int delay = 1; delay <= 4; delay++) begin
      wait_cycles(30);
      check_register(ID_ADDRESS);
      lag = axi_read_edge - axi_read_request_edge;
      while (!axi_phase) begin
        next_drive();
      end
      read_edge = edge_count + 13 + lag;
      accept_edge = read_edge - delay;
      request_accept(accept_edge, TAKEN);
      taken_before = model_taken;
      wait_until_edge(edge_count + 11);
      read_request_check = 1'b1;
      axi_read(TAKEN_ADDRESS, data, response, aborted);
      if (axi_read_edge != read_edge) begin
        fail($sformatf("bench: read of ACCEPTS_TAKEN taken at edge %0d, meant for %0d", axi_read_edge, read_edge));
      end
      if (data !== 32'(saturate(taken_before + (delay >= 3 ? 1 : 0)))) begin
        fail($sformatf("ACCEPTS_TAKEN read at edge %0d, %0d edges after an accept: %0d, expected %0d", read_edge, delay,
                       data, saturate(taken_before + (delay >= 3 ? 1 : 0))));
      end
      wait_readout_idle();
    end
    check_counters();
  endtask

  task automatic accept_crossing_patterns();
    int accept_edge;
    ready_mode = READY_HIGH;
    accept_sector(1'b0, TAKEN, accept_edge);
    wait_until_edge(accept_edge + 30);
    accept_sector(1'b1, TAKEN, accept_edge);
    wait_until_edge(accept_edge + 30);
    accept_sector(1'b0, TAKEN, accept_edge);
    request_accept(accept_edge + 1, MERGED);
    wait_until_edge(accept_edge + 30);
    accept_sector(1'b1, TAKEN, accept_edge);
    request_accept(accept_edge + 1, TAKEN);
    wait_until_edge(accept_edge + 30);
    accept_sector(1'b0, TAKEN, accept_edge);
    request_accept(accept_edge + 1, MERGED);
    request_accept(accept_edge + 2, TAKEN);
    request_accept(accept_edge + 3, MERGED);
    wait_until_edge(accept_edge + 30);
    wait_readout_idle();
    check_counters();
  endtask

  // Accepts on every grid from D-26 to D-8 of a test that ended at edge D, until two are taken. Bases up to D-19 were
  // written before the end and are dropped, bases from D-17 on are taken, and base D-18 is left out. The accepts are
  // only requested here.
  task automatic accepts_after_test();
    int base;
    int taken;
    int last_base;
    int first_edge;
    int last_edge;
    string outcomes;

    taken = 0;
    last_base = -NEVER;
    outcomes = "";
    first_edge = mbist_done_edge - 26 + config_latency;
    last_edge = first_edge;
    if (mbist_state != MBIST_DONE || first_edge <= edge_count + 1) begin
      fail("bench: accepts after the test are planned too late");
      return;
    end
    for (int grid = mbist_done_edge - 26; grid <= mbist_done_edge - 8 && taken < 2; grid++) begin
      if (grid_edge[slot(grid)] != grid || !grid_has_lane[slot(grid)]) begin
        fail($sformatf("bench: grid %0d after the test is not a valid grid", grid));
        return;
      end
      base = grid_sector[slot(grid)] ? grid - 1 : grid;
      last_edge = grid + config_latency;
      if (base == mbist_done_edge - 18) begin
        outcomes = {outcomes, "?"};
      end else if (base < mbist_done_edge - 18) begin
        request_accept(grid + config_latency, DROPPED);
        outcomes = {outcomes, "d"};
      end else if (base == last_base) begin
        request_accept(grid + config_latency, MERGED);
        outcomes = {outcomes, "m"};
      end else begin
        request_accept(grid + config_latency, TAKEN);
        outcomes = {outcomes, "t"};
        last_base = base;
        taken++;
      end
    end
    $display("accepts on grids from %0d to %0d after the test ending at edge %0d: %s", mbist_done_edge - 26,
             last_edge - config_latency, mbist_done_edge, outcomes);
  endtask

  // The accept in the cycle before the start cycle is decided before the test and taken, and its crossing is still
  // queued at the start, so it is discarded and counted. Nothing is read out until after the test.
  task automatic accept_before_start();
    int accept_edge;
    int start_edge;
    int beats_before;
    ready_mode = READY_HIGH;
    wait_readout_idle();
    wait_cycles(20);
    beats_before = beats_total;
    accept_sector(1'b0, TAKEN, accept_edge);
    start_edge = accept_edge + 1;
    request_accept(start_edge, DROPPED);
    request_accept(start_edge + 1, DROPPED);

    // the pin is sampled high first at the accept's edge; the model starts once the accept has been predicted
    wait_until_edge(start_edge - 2);
    mbist_start = 1'b1;
    #(period_ns / 4.0);
    mbist_started(start_edge);
    if (readout_expected.size() != 1 || readout_expected[0].accept_edge != accept_edge) begin
      fail($sformatf("bench: the accept at edge %0d is not the one crossing held at the start", accept_edge));
      return;
    end
    void'(readout_expected.pop_front());
    model_discarded = saturate(model_discarded + 1);
    kept_optional = 1'b0;
    wait_cycles(40);
    mbist_start = 1'b0;
    wait_mbist_done();
    if (beats_total != beats_before) begin
      fail($sformatf("%0d words read out after an accept in the cycle before the start", beats_total - beats_before));
    end
    accepts_after_test();
    wait_cycles(config_latency);
    wait_readout_idle();
    check_counters();
  endtask

  task automatic run_mbist();
    int accept_edge;
    int release_edge;
    int pin_edge;
    int end_edge;
    int write_lag;
    start_run();
    write_config_case(WORKLOAD);
    begin_stream(WORKLOAD);
    ready_mode = READY_HIGH;
    accept_random = 1'b1;
    wait_cycles(500);
    accept_random = 1'b0;
    wait_readout_idle();
    wait_cycles(30);

    section("MBIST started by register");
    start_mbist_by_register();
    wait_cycles(20);
    check_register(MBIST_STATUS_ADDRESS);
    check_register(MBIST_CONTROL_ADDRESS);
    accept_random = 1'b1;
    accept_percent = 3;
    wait_cycles(1000);
    section("a start during the test is ignored");
    write_register(MBIST_CONTROL_ADDRESS, 32'h1);
    accept_random = 1'b0;
    wait_mbist_done();
    $display("FIGURE mbist_cycles %0d", mbist_cycles);

    section("accepts after the test");
    request_accept(edge_count + 4, DROPPED);
    request_accept(edge_count + 40, DROPPED);
    accepts_after_test();
    check_register(MBIST_STATUS_ADDRESS);
    check_register(MBIST_CONTROL_ADDRESS);
    accept_edge = accept_edge_for_sector(mbist_done_edge + config_latency + 8, 1'b0);
    request_accept(accept_edge, TAKEN);
    wait_until_edge(accept_edge + 40);
    wait_readout_idle();
    check_counters();
    accept_random = 1'b1;
    accept_percent = 8;
    wait_cycles(400);
    accept_random = 1'b0;
    wait_readout_idle();
    check_counters();

    section("writes that start no test");
    write_register(MBIST_CONTROL_ADDRESS, 32'h0);
    write_register(MBIST_CONTROL_ADDRESS, 32'h1, 4'b1110);
    write_register(MBIST_CONTROL_ADDRESS, 32'hFFFF_FFFE);
    write_register(MBIST_CONTROL_ADDRESS, 32'hFFFF_FFFF, 4'b0000);
    wait_cycles(20);
    check_register(MBIST_STATUS_ADDRESS);
    check_register(MBIST_CONTROL_ADDRESS);

    section("MBIST started by pin and register in one cycle");
    accept_hold++;
    fork
      write_register(MBIST_CONTROL_ADDRESS, 32'h1);
      begin
        next_axi_drive();
        mbist_start = 1'b1;
        pin_edge = edge_count + 1;
      end
    join
    mbist_start_high = pin_edge + 4 > mbist_start_high ? pin_edge + 4 : mbist_start_high;
    mbist_reference_edge = pin_edge + 1 < mbist_reference_edge ? pin_edge + 1 : mbist_reference_edge;
    mbist_start_last = pin_edge + 1 > mbist_start_last ? pin_edge + 1 : mbist_start_last;
    mbist_exact = 1'b0;
    accept_hold--;
    wait_cycles(40);
    mbist_start = 1'b0;
    check_register(MBIST_STATUS_ADDRESS);
    wait_mbist_done();

    section("MBIST started by pin, accepts at its start and end");
    wait_cycles(50);
    write_register(MBIST_CONTROL_ADDRESS, 32'h0);
    write_lag = axi_write_edge - axi_write_request_edge;

    // The pin edge is chosen so that the edge before the end of the test is an axi_clk edge. It is an axi_clk edge
    // itself only when the test length is even.
    do begin
      next_drive();
    end while (axi_phase != (MBIST_CYCLES % 2 == 0));
    mbist_start = 1'b1;
    pin_edge = edge_count + 1;
    mbist_started(pin_edge + 1);
    end_edge = pin_edge + 1 + MBIST_CYCLES;
    for (int offset = 0; offset < 3; offset++) begin
      request_accept(pin_edge + 1 + offset, DROPPED);
    end
    for (int offset = -3; offset <= 3; offset++) begin
      request_accept(end_edge + offset, DROPPED);
    end
    wait_cycles(38);
    mbist_start = 1'b0;
    check_register(MBIST_STATUS_ADDRESS);
    accept_random = 1'b1;
    wait_until_edge(end_edge - 200);
    accept_random = 1'b0;

    section("a start written in the last cycle of the test is ignored");
    wait_until_edge(end_edge - 3 - write_lag);
    write_register(MBIST_CONTROL_ADDRESS, 32'h1);
    if (axi_write_edge != end_edge - 1) begin
      fail($sformatf("bench: MBIST_CONTROL written at edge %0d, meant for %0d", axi_write_edge, end_edge - 1));
    end
    wait_mbist_done();
    accepts_after_test();
    check_register(MBIST_STATUS_ADDRESS);
    check_register(MBIST_CONTROL_ADDRESS);
    wait_readout_idle();
    check_counters();

    section("an accept in the cycle before the start cycle, accepts on the first grids written after the test");
    accept_before_start();

    section("a start pin edge under rst_n is ignored");
    next_drive();
    rst_n = 1'b0;
    wait_cycles(3);
    mbist_start = 1'b1;
    wait_cycles(8);
    rst_n = 1'b1;
    core_release_edge = edge_count + 1;
    wait_cycles(60);
    check_register(MBIST_STATUS_ADDRESS);
    mbist_start = 1'b0;
    wait_cycles(10);
    check_register(MBIST_STATUS_ADDRESS);
    check_counters();

    // with rst_n first high at edge E, the pin is ignored when high at E+2 and starts a test from E+3 on
    section("a start pin first sampled high two and three edges after rst_n");
    for (int delay = 2; delay <= 3; delay++) begin
      pulse_resets(1'b1, 1'b0, 8);
      release_edge = core_release_edge;
      wait_until_edge(release_edge + delay - 1);
      mbist_start = 1'b1;
      wait_until_edge(release_edge + 3);
      if (delay == 3) begin
        mbist_started(release_edge + 4);
      end
      wait_cycles(20);
      check_register(MBIST_STATUS_ADDRESS);
      check_register(MBIST_CONTROL_ADDRESS);
      mbist_start = 1'b0;
      wait_mbist_done();
      check_register(MBIST_STATUS_ADDRESS);
    end
  endtask

  task automatic run_mbist_fault();
    start_run();
    if (expected_fail_bits == 0) begin
      fail("the mbist_fault test needs +ram_fault=INSTANCE");
    end
    write_config_case(WORKLOAD);
    begin_stream(WORKLOAD);
    wait_cycles(40);
    for (int round = 0; round < 2; round++) begin
      section($sformatf("MBIST with a planted fault, test %0d", round + 1));
      start_mbist_by_register();
      wait_cycles(20);
      check_register(MBIST_STATUS_ADDRESS);
      wait_mbist_done();
      check_register(MBIST_STATUS_ADDRESS);
    end
    section("fail bits cleared by rst_n");
    pulse_resets(1'b1, 1'b0, 8);
    check_register(MBIST_STATUS_ADDRESS, 12);
  endtask

  // stall the receiver after some words, queue more crossings, then start MBIST
  task automatic stalled_mbist(int words_before, int resume_after, int queued = 3);
    int accept_edge;
    ready_budget = words_before;
    ready_mode = READY_BUDGET;
    accept_sector(1'b0, TAKEN, accept_edge);
    wait_until_edge(accept_edge + 10);
    accept_sector(1'b0, TAKEN, accept_edge);
    wait_beats(words_before);
    for (int i = 0; i < queued; i++) begin
      wait_until_edge(accept_edge + 10);
      accept_sector(1'b1, TAKEN, accept_edge);
    end
    wait_until_edge(accept_edge + 40);
    start_mbist_by_register();
    accept_random = 1'b1;
    accept_percent = 3;
    if (resume_after >= 0) begin
      wait_cycles(resume_after);
      ready_mode = READY_HIGH;
    end
    wait_mbist_done();
    accept_random = 1'b0;
    ready_mode = READY_HIGH;
    wait_readout_idle();
    wait_cycles(20);
    check_counters();
    wait_cycles(config_latency + 20);
  endtask

  // Each test is ended by rst_n soon after its hand-over, so that a start costs about 150 cycles. The crossing must
  // reach the receiver whole or not at all, and accepts from the start cycle on are dropped.
  task automatic starts_after_accept();
    int accept_edge;
    int start_edge;
    int beats_before;
    string outcomes;
    outcomes = "";
    write_latency(24);
    ready_mode = READY_HIGH;
    wait_cycles(40);
    for (int delay = 2; delay <= 16; delay++) begin
      wait_readout_idle();
      beats_before = beats_total;
      accept_sector(1'b0, TAKEN, accept_edge);
      start_edge = accept_edge + delay;
      request_accept(start_edge, DROPPED);
      request_accept(start_edge + 1, DROPPED);
      request_accept(start_edge + 4, DROPPED);

      // the pin is sampled high first at the edge before the start cycle
      wait_until_edge(start_edge - 2);
      mbist_start = 1'b1;
      mbist_started(start_edge);
      wait_until_edge(start_edge + 40);
      resolve_kept_crossing();
      if (readout_expected.size() > 0) begin
        fail($sformatf("MBIST started %0d cycles after an accept: the kept crossing is incomplete, %0d words seen",
                       delay, readout_word_index));
      end
      outcomes = {outcomes, beats_total > beats_before ? " kept" : " discarded"};
      check_counters();
      mbist_start = 1'b0;
      pulse_resets(1'b1, 1'b0, 8);
      wait_cycles(config_latency + 20);
    end
    $display("readout: crossings at delays 2 to 16:%s", outcomes);
    write_latency(DEFAULT_LATENCY);
  endtask

  task automatic run_readout();
    start_run();
    write_config_case(WORKLOAD);
    begin_stream(WORKLOAD);
    ready_mode = READY_HIGH;
    wait_cycles(150);
    section("MBIST start in mid-crossing with the receiver stalled to the end");
    stalled_mbist(6, -1);
    section("MBIST start in mid-crossing, the receiver returns during the test");
    stalled_mbist(5, 300);
    section("MBIST start between crossings with the receiver stalled, 40 crossings discarded");
    stalled_mbist(4, 100, 40);
    section("MBIST start from 2 to 16 cycles after an accept");
    starts_after_accept();
    section("accepts after the tests");
    ready_mode = READY_RANDOM;
    accept_random = 1'b1;
    accept_percent = 8;
    wait_cycles(300);
    accept_random = 1'b0;
    ready_mode = READY_HIGH;
    wait_readout_idle();
    check_counters();
  endtask

  task automatic run_protocol();
    int latency;
    start_run();
    write_config_case(WORKLOAD);
    latency = $urandom_range(24, 500);
    write_latency(latency);
    idle_percent = 10;
    begin_stream(WORKLOAD);
    wait_cycles(latency + 20);
    section($sformatf("random receiver, accept latency %0d", latency));
    accept_random = 1'b1;
    accept_percent = 12;
    for (int block = 0; block < 40; block++) begin
      case ($urandom_range(3))
        0: ready_mode = READY_HIGH;
        1: ready_mode = READY_LOW;
        default: begin
          ready_mode = READY_RANDOM;
          ready_percent = $urandom_range(20, 90);
        end
      endcase
      read_counters_in_traffic($urandom_range(20, 150));
    end
    accept_random = 1'b0;
    ready_mode = READY_HIGH;
    wait_readout_idle();
    check_counters();
    $display("protocol: %0d accepts issued, %0d taken, %0d readout words", accepts_issued, model_taken, beats_total);
  endtask

  initial begin : main
    int seed;
    string fault_name;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_directory));
    void'($value$plusargs("error_limit=%d", error_limit));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      drive_delay = period_ns * 0.08;
      sample_delay = period_ns * 0.75;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($value$plusargs("ram_fault=%s", fault_name)) begin
      for (int j = 0; j < 4; j++) begin
        if (fault_name == $sformatf("u_latency_ram%0d", j)) begin
          expected_fail_bits[j] = 1'b1;
        end
      end
      for (int j = 0; j < 2; j++) begin
        if (fault_name == $sformatf("u_readout_ram%0d", j)) begin
          expected_fail_bits[4+j] = 1'b1;
        end
      end
      if (expected_fail_bits == 0) begin
        fail($sformatf("+ram_fault=%s names no macro", fault_name));
      end
    end
    foreach (grid_edge[i]) begin
      grid_edge[i] = -1;
      core_pin_at[i] = 1'b0;
      axi_pin_at[i] = 1'b0;
      phase_at[i] = 1'b0;
    end
    for (int index = 0; index < CASES; index++) begin
      load_case(index);
    end
    if (errors > 0) begin
      fail("test vectors missing");
    end
    $display("test %s, clk period %0.3f ns", test_name, period_ns);

    case (test_name)
      "workload": run_workload();
      "datapath": run_datapath();
      "axi": run_axi();
      "resets": run_resets();
      "phase": run_phase();
      "accepts": run_accepts();
      "mbist": run_mbist();
      "mbist_fault": run_mbist_fault();
      "readout": run_readout();
      "protocol": run_protocol();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
