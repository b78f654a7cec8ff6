package jet_pkg;

  // sizing
  parameter int CANDIDATES = 8;

  // grid geometry
  parameter int PHI_COLUMNS = 16;
  parameter int ETA_TOWERS = 16;
  parameter int TOWER_BITS = 3;
  parameter int COLUMN_BITS = ETA_TOWERS * TOWER_BITS;
  parameter int PARTITIONS = 4;
  parameter int PARTITION_COLUMNS = 4;
  parameter int HALO_COLUMNS = 2;
  parameter int GRID_COLUMNS = PARTITION_COLUMNS + 2 * HALO_COLUMNS;

  // candidate lists
  parameter int SUM_BITS = 6;
  parameter int POSITION_BITS = 8;
  parameter int CANDIDATE_BITS = SUM_BITS + POSITION_BITS;
  parameter int LIST_LENGTH = 8;
  parameter int BLOCKS = 16;
  parameter int CROSSING_BITS = 12;

  typedef struct packed {
    logic [SUM_BITS-1:0] sum;
    logic [POSITION_BITS-1:0] position;
  } candidate_t;

  // sort key: larger is better, a tie on sum goes to the lower position
  function automatic logic [CANDIDATE_BITS-1:0] sort_key(candidate_t value);
    return {value.sum, ~value.position};
  endfunction

endpackage
