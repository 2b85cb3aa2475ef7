// Accumulator part of the open-cluster table: box, pixel count and charge per entry, one shared update per cycle.
module hmm_scan_accumulator
  import hmm_pkg::*;
#(
  parameter int DEPTH = TABLE_DEPTH,
  localparam int ENTRIES = 2 * DEPTH,
  localparam int INDEX_WIDTH = $clog2(ENTRIES),
  localparam int SUMS_WIDTH = 38
) (
  input  logic                         clk,
  input  logic                         scan_en,

  // Run step of the previous cycle
  input  logic                         op_run,
  input  logic [INDEX_WIDTH-1:0]       op_target,
  input  logic                         op_fresh,
  input  logic [ROW_WIDTH-1:0]         op_north,
  input  logic [6:0]                   op_west,
  input  logic [6:0]                   op_east,
  input  logic [7:0]                   op_count,
  input  logic [10:0]                  op_charge,

  // Merge fold
  input  logic                         fold_valid,
  input  logic [INDEX_WIDTH-1:0]       fold_source,
  input  logic [ENTRIES-1:0]           fold_root,      // one-hot

  // Report read, the combined sums of a root and its merged entries
  input  logic [ENTRIES-1:0]           read_mask,
  output logic [SUMS_WIDTH-1:0]        read_sums
);

  // South is not kept: a cluster closed in row r ends in row r-1, or in row 31 at the end.
  typedef struct packed {
    logic [4:0]  north;
    logic [6:0]  west;
    logic [6:0]  east;
    logic [6:0]  count;
    logic [11:0] charge;
  } sums_t;

  sums_t [ENTRIES-1:0] sums;

  // SHARED UPDATE
  logic [ENTRIES-1:0]     write_entry;
  sums_t                  base;
  sums_t                  operand;
  sums_t                  result;
  logic [7:0]             count_sum;
  logic [12:0]            charge_sum;

  always_comb begin
    base = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      write_entry[e] = op_run ? (op_target == INDEX_WIDTH'(e)) : fold_root[e];
      if (write_entry[e]) begin
        base = base | sums[e];
      end
    end
    if (op_run) begin
      operand.north = op_north;
      operand.west = op_west;
      operand.east = op_east;
      operand.count = op_count[7] ? 7'd127 : op_count[6:0];
      operand.charge = 12'(op_charge);
    end else begin
      operand = sums[fold_source];
    end

    count_sum = 8'(base.count) + 8'(operand.count);
    charge_sum = 13'(base.charge) + 13'(operand.charge);
    result.north = (operand.north < base.north) ? operand.north : base.north;
    result.west = (operand.west < base.west) ? operand.west : base.west;
    result.east = (operand.east > base.east) ? operand.east : base.east;
    result.count = count_sum[7] ? 7'd127 : count_sum[6:0];
    result.charge = charge_sum[12] ? 12'd4095 : charge_sum[11:0];
    if (op_run && op_fresh) begin
      result = operand;
    end
  end

  // ENTRY REGISTERS
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic  sums_clk;
    sums_t sums_q;

    hmm_clock_gate u_sums_gate (
      .clk        (clk),
      .enable     ((op_run || fold_valid) && write_entry[e]),
      .test_enable(scan_en),
      .gated_clk  (sums_clk)
    );

    always_ff @(posedge sums_clk) begin
      sums_q <= result;
    end

    assign sums[e] = sums_q;
  end

  // REPORT READ
  // A root is reported without waiting for its folds, so the report read combines every
  // entry of the mask in a tree. The tree lies off the update loop.
  localparam int LEVELS = $clog2(ENTRIES);

  function automatic sums_t combine(sums_t a, sums_t b);
    sums_t       total;
    logic [7:0]  count_total;
    logic [12:0] charge_total;
    count_total = 8'(a.count) + 8'(b.count);
    charge_total = 13'(a.charge) + 13'(b.charge);
    total.north = (a.north < b.north) ? a.north : b.north;
    total.west = (a.west < b.west) ? a.west : b.west;
    total.east = (a.east > b.east) ? a.east : b.east;
    total.count = count_total[7] ? 7'd127 : count_total[6:0];
    total.charge = charge_total[12] ? 12'd4095 : charge_total[11:0];
    return total;
  endfunction

  localparam sums_t NO_SUMS = '{north: 5'd31, west: 7'd127, east: 7'd0, count: 7'd0, charge: 12'd0};

  sums_t [LEVELS:0][ENTRIES-1:0] level;

  always_comb begin
    level = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      level[0][e] = read_mask[e] ? sums[e] : NO_SUMS;
    end
    for (int l = 0; l < LEVELS; l++) begin
      for (int i = 0; i < (ENTRIES >> (l + 1)); i++) begin
        level[l+1][i] = combine(level[l][2*i], level[l][2*i+1]);
      end
    end
  end

  assign read_sums = level[LEVELS][0];

endmodule
