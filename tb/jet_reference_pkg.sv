package jet_reference_pkg;

  import jet_pkg::*;

  typedef logic [991:0] lanes_t;
  typedef logic [127:0] entry_t;

  function automatic int reference_lane(lanes_t lanes);
    for (int phi = 0; phi < 16; phi++) begin
      if (lanes[768+phi]) begin
        return phi;
      end
    end
    return -1;
  endfunction

  function automatic logic alignment_error(lanes_t lanes);
    int reference;
    logic [15:0] valid;
    logic [15:0] sector;
    logic [191:0] crossing;
    valid = lanes[783:768];
    sector = lanes[799:784];
    crossing = lanes[991:800];
    reference = -1;
    for (int phi = 15; phi >= 0; phi--) begin
      if (valid[phi]) begin
        reference = phi;
      end
    end
    if (reference < 0) begin
      return 1'b0;
    end
    for (int phi = 0; phi < 16; phi++) begin
      if (valid[phi] && (sector[phi] != sector[reference] || crossing[12*phi +: 12] != crossing[12*reference +: 12])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [13:0] candidate_key(logic [13:0] candidate);
    return {candidate[13:8], ~candidate[7:0]};
  endfunction

  // list entry of one grid under a configuration: {valid, sector, crossing, eight candidates}
  // the loops run over whole grids and the grid is unpacked once, to keep the simulation model small
  function automatic entry_t list_entry(lanes_t lanes, logic [511:0] tower_mask, logic [31:0] thresholds);
    int reference;
    logic sector;
    logic [15:0] valid;
    logic [767:0] counts;
    logic [255:0] mask;
    int tower [16][16];
    int window [16][18];
    logic [13:0] block_candidate [64];
    logic [13:0] best;
    int best_index;
    entry_t entry;

    entry = '0;
    valid = lanes[783:768];
    counts = lanes[767:0];
    reference = -1;
    for (int phi = 15; phi >= 0; phi--) begin
      if (valid[phi]) begin
        reference = phi;
      end
    end
    if (reference < 0) begin
      return entry;
    end
    sector = lanes[784 + reference];
    mask = sector ? tower_mask[511:256] : tower_mask[255:0];

    // masked towers
    for (int position = 0; position < 256; position++) begin
      int phi;
      int eta;
      phi = position / 16;
      eta = position % 16;
      tower[phi][eta] = 0;
      if (valid[phi] && !mask[position]) begin
        tower[phi][eta] = int'(counts[3*position +: 3]);
      end
    end

    // window sums, eta shifted by one so that rows 0 and 17 are the zero border
    for (int position = 0; position < 288; position++) begin
      int phi;
      int row;
      int sum;
      phi = position / 18;
      row = position % 18;
      sum = 0;
      if (row >= 1 && row <= 16) begin
        for (int neighbour = 0; neighbour < 9; neighbour++) begin
          int eta;
          eta = row - 1 + neighbour % 3 - 1;
          if (eta >= 0 && eta < 16) begin
            sum += tower[(phi + neighbour / 3 + 15) % 16][eta];
          end
        end
      end
      window[phi][row] = sum;
    end

    // local maxima over threshold, one per 2x2 block (block b = 16 k + 8 pb + m)
    for (int block = 0; block < 64; block++) begin
      block_candidate[block] = '0;
    end
    for (int position = 0; position < 256; position++) begin
      int phi;
      int eta;
      int left;
      int right;
      int value;
      int block;
      logic maximum;
      phi = position / 16;
      eta = position % 16;
      left = (phi + 15) % 16;
      right = (phi + 1) % 16;
      value = window[phi][eta+1];
      maximum = value > window[left][eta] && value > window[left][eta+1] && value > window[left][eta+2]
          && value > window[phi][eta] && value >= window[right][eta] && value >= window[right][eta+1]
          && value >= window[right][eta+2] && value >= window[phi][eta+2];
      block = 16 * (phi / 4) + 8 * ((phi % 4) / 2) + eta / 2;
      if (maximum && value > int'(thresholds[8*(phi/4) +: 6])) begin
        block_candidate[block] = {6'(value), 4'(phi), 4'(eta)};
      end
    end

    // pair reduction ahead of a smaller sort, blocks 2j and 2j+1 of each partition
    for (int pair = 0; pair < 4 * (16 - CANDIDATES); pair++) begin
      int first;
      first = 16 * (pair / (16 - CANDIDATES)) + 2 * (pair % (16 - CANDIDATES));
      if (candidate_key(block_candidate[first+1]) > candidate_key(block_candidate[first])) begin
        block_candidate[first] = block_candidate[first+1];
      end
      block_candidate[first+1] = '0;
    end

    // best eight of the whole grid
    for (int step = 0; step < 8 * 64; step++) begin
      int n;
      n = step % 64;
      if (n == 0) begin
        best_index = 0;
      end else if (candidate_key(block_candidate[n]) > candidate_key(block_candidate[best_index])) begin
        best_index = n;
      end
      if (n == 63) begin
        best = block_candidate[best_index];
        if (best[13:8] != 0) begin
          entry[14*(step/64) +: 14] = best;
        end
        block_candidate[best_index] = '0;
      end
    end

    entry[123:112] = lanes[800 + 12*reference +: 12];
    entry[124] = sector;
    entry[125] = 1'b1;
    return entry;
  endfunction

endpackage
