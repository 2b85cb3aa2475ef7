// Accumulator part of the open-cluster table: box, pixel count and charge per entry, retired-data slots and the merge fold.
module hmm_scan_accumulator
  import hmm_pkg::*;
#(
  parameter int DEPTH = TABLE_DEPTH,
  localparam int ENTRIES = 2 * DEPTH,
  localparam int RUNS = DEPTH,
  localparam int INDEX_WIDTH = $clog2(ENTRIES),
  localparam int GROUP_WIDTH = (RUNS > 1) ? $clog2(RUNS) : 1,
  localparam int SUMS_WIDTH = 38
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Map from the control part
  input  logic [ENTRIES-1:0]                   close_now,
  input  logic [ROW_WIDTH-1:0]                 map_row,
  input  logic [ENTRIES-1:0]                   map_add,
  input  logic [ENTRIES-1:0]                   map_fresh,
  input  logic [ENTRIES-1:0][GROUP_WIDTH-1:0]  map_group,
  input  logic [ENTRIES-1:0]                   map_merge,
  input  logic [ENTRIES-1:0][INDEX_WIDTH-1:0]  map_merge_target,
  input  logic [RUNS-1:0][4:0]                 map_group_count,
  input  logic [RUNS-1:0][7:0]                 map_group_charge,
  input  logic [RUNS-1:0][6:0]                 map_group_west,
  input  logic [RUNS-1:0][6:0]                 map_group_east,
  input  logic [ENTRIES-1:0]                   final_now,       // closes at the end of the scan
  input  logic                                 map_stray,
  input  logic [GROUP_WIDTH-1:0]               map_stray_group,

  // Report side
  input  logic [1:0]                           wait_markers,    // markers ahead of a close captured now
  input  logic [1:0]                           wait_markers_map,
  input  logic                                 marker_sent,
  input  logic [ENTRIES:0]                     send_slot,
  output logic [ENTRIES:0]                     slot_ready,      // close slots that may be sent now, stray on top
  output logic [SUMS_WIDTH-1:0]                slot_sums,
  output logic                                 slot_final,

  // Control side
  output logic [ENTRIES-1:0]                   slot_busy,
  output logic [ENTRIES-1:0]                   fold_into,
  output logic [ENTRIES-1:0]                   touch_west,
  output logic [ENTRIES-1:0]                   touch_east
);

  // South is not kept: a cluster closed in row r ends in row r-1, or in row 31 at the end.
  typedef struct packed {
    logic [4:0]  north;
    logic [6:0]  west;
    logic [6:0]  east;
    logic [6:0]  count;
    logic [11:0] charge;
  } sums_t;

  // OPERANDS
  logic [ENTRIES-1:0][4:0] operand_count;
  logic [ENTRIES-1:0][7:0] operand_charge;
  logic [ENTRIES-1:0][6:0] operand_west;
  logic [ENTRIES-1:0][6:0] operand_east;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      operand_count[e] = map_group_count[map_group[e]];
      operand_charge[e] = map_group_charge[map_group[e]];
      operand_west[e] = map_group_west[map_group[e]];
      operand_east[e] = map_group_east[map_group[e]];
    end
  end

  // SLOTS
  // A closed or merged entry leaves its sums in its own slot, so the entry can be taken
  // again at once. A closing entry has had no sums for at least one step, so its slot is
  // loaded from the control decision a cycle before the map is applied.
  sums_t [ENTRIES-1:0]                    sums;
  sums_t [ENTRIES-1:0]                    slot;
  logic  [ENTRIES-1:0]                    slot_merge;
  logic  [ENTRIES-1:0][INDEX_WIDTH-1:0]   slot_root;
  logic  [ENTRIES-1:0]                    slot_close;
  logic  [ENTRIES-1:0]                    slot_last;
  logic  [ENTRIES-1:0][1:0]               slot_wait;
  logic  [ENTRIES-1:0]                    slot_load;

  assign slot_busy = slot_merge | slot_close;
  assign slot_load = map_merge | close_now;

  // FOLD
  // One merged slot per cycle is added into its root together with the root's own
  // group operand, so every entry has a single adder. The slot to fold is chosen a
  // cycle ahead and skipped if its root is merged away in the meantime.
  logic                                fold_valid;
  logic [INDEX_WIDTH-1:0]              fold_source;
  logic [INDEX_WIDTH-1:0]              fold_root;
  logic                                fold_active;
  logic [ENTRIES-1:0]                  fold_pick;
  logic [ENTRIES-1:0]                  next_merge;
  logic                                next_fold_valid;
  logic [INDEX_WIDTH-1:0]              next_fold_source;
  logic [INDEX_WIDTH-1:0]              next_fold_root;
  sums_t                               fold_slot;
  sums_t                               fold_base;
  sums_t                               fold_result;
  logic [8:0]                          fold_count;
  logic [13:0]                         fold_charge;
  logic [6:0]                          fold_west;
  logic [6:0]                          fold_east;
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0] next_root;

  always_comb begin
    fold_active = fold_valid && !map_merge[fold_root];
    fold_pick = '0;
    fold_pick[fold_source] = fold_active;
    fold_into = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      next_root[j] = map_merge[slot_root[j]] ? map_merge_target[slot_root[j]] : slot_root[j];
      next_merge[j] = (slot_merge[j] && !fold_pick[j]) || map_merge[j];
      if (map_merge[j]) begin
        next_root[j] = map_merge_target[j];
      end
      if (slot_merge[j]) begin
        fold_into[slot_root[j]] = 1'b1;
      end
      if (map_merge[j]) begin
        fold_into[map_merge_target[j]] = 1'b1;
      end
    end
    next_fold_valid = |next_merge;
    next_fold_source = '0;
    for (int j = ENTRIES - 1; j >= 0; j--) begin
      if (next_merge[j]) begin
        next_fold_source = INDEX_WIDTH'(j);
      end
    end
    next_fold_root = next_root[next_fold_source];

    fold_slot = slot[fold_source];
    fold_base = sums[fold_root];
    fold_count = 9'(fold_base.count) + 9'(fold_slot.count);
    fold_charge = 14'(fold_base.charge) + 14'(fold_slot.charge);
    fold_west = (fold_slot.west < fold_base.west) ? fold_slot.west : fold_base.west;
    fold_east = (fold_slot.east > fold_base.east) ? fold_slot.east : fold_base.east;
    if (map_add[fold_root]) begin
      fold_count = fold_count + 9'(operand_count[fold_root]);
      fold_charge = fold_charge + 14'(operand_charge[fold_root]);
      fold_west = (operand_west[fold_root] < fold_west) ? operand_west[fold_root] : fold_west;
      fold_east = (operand_east[fold_root] > fold_east) ? operand_east[fold_root] : fold_east;
    end
    fold_result.north = (fold_slot.north < fold_base.north) ? fold_slot.north : fold_base.north;
    fold_result.west = fold_west;
    fold_result.east = fold_east;
    fold_result.count = (fold_count > 9'd127) ? 7'd127 : fold_count[6:0];
    fold_result.charge = (fold_charge > 14'd4095) ? 12'd4095 : fold_charge[11:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
      fold_source <= '0;
      fold_root <= '0;
    end else begin
      fold_valid <= next_fold_valid;
      fold_source <= next_fold_source;
      fold_root <= next_fold_root;
    end
  end

  // ENTRY UPDATE
  sums_t [ENTRIES-1:0] next_sums;
  logic  [ENTRIES-1:0] sums_enable;
  logic  [ENTRIES-1:0] sums_clk;
  logic  [ENTRIES-1:0] slot_clk;
  logic  [ENTRIES-1:0] fold_here;
  logic  [ENTRIES-1:0][7:0]  add_count;
  logic  [ENTRIES-1:0][12:0] add_charge;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      fold_here[e] = fold_active && (fold_root == INDEX_WIDTH'(e));
      add_count[e] = (map_fresh[e] ? 8'd0 : 8'(sums[e].count)) + 8'(operand_count[e]);
      add_charge[e] = (map_fresh[e] ? 13'd0 : 13'(sums[e].charge)) + 13'(operand_charge[e]);
      next_sums[e].north = map_fresh[e] ? map_row : sums[e].north;
      next_sums[e].west = (map_fresh[e] || operand_west[e] < sums[e].west) ? operand_west[e] : sums[e].west;
      next_sums[e].east = (map_fresh[e] || operand_east[e] > sums[e].east) ? operand_east[e] : sums[e].east;
      next_sums[e].count = add_count[e][7] ? 7'd127 : add_count[e][6:0];
      next_sums[e].charge = add_charge[e][12] ? 12'd4095 : add_charge[e][11:0];
      if (fold_here[e]) begin
        next_sums[e] = fold_result;
      end
      sums_enable[e] = map_fresh[e] || map_add[e] || fold_here[e];
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    hmm_clock_gate u_sums_gate (
      .clk        (clk),
      .enable     (sums_enable[e]),
      .test_enable(scan_en),
      .gated_clk  (sums_clk[e])
    );

    sums_t sums_q;

    always_ff @(posedge sums_clk[e]) begin
      sums_q <= next_sums[e];
    end

    assign sums[e] = sums_q;

    hmm_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (slot_load[e]),
      .test_enable(scan_en),
      .gated_clk  (slot_clk[e])
    );

    sums_t slot_q;

    always_ff @(posedge slot_clk[e]) begin
      slot_q <= sums[e];
    end

    assign slot[e] = slot_q;
  end

  // EDGE CONTACTS
  // Kept per entry and passed on at once when entries merge, ahead of the fold.
  logic [ENTRIES-1:0] next_touch_west;
  logic [ENTRIES-1:0] next_touch_east;

  always_comb begin
    next_touch_west = touch_west;
    next_touch_east = touch_east;
    for (int e = 0; e < ENTRIES; e++) begin
      if (map_fresh[e]) begin
        next_touch_west[e] = (operand_west[e] == 7'd0);
        next_touch_east[e] = (operand_east[e] == 7'd127);
      end else if (map_add[e]) begin
        next_touch_west[e] = touch_west[e] || (operand_west[e] == 7'd0);
        next_touch_east[e] = touch_east[e] || (operand_east[e] == 7'd127);
      end
    end
    for (int j = 0; j < ENTRIES; j++) begin
      if (map_merge[j]) begin
        next_touch_west[map_merge_target[j]] = next_touch_west[map_merge_target[j]] || touch_west[j];
        next_touch_east[map_merge_target[j]] = next_touch_east[map_merge_target[j]] || touch_east[j];
      end
    end
  end

  // SLOT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_merge <= '0;
      slot_root <= '0;
      slot_close <= '0;
      slot_last <= '0;
      slot_wait <= '0;
      touch_west <= '0;
      touch_east <= '0;
    end else begin
      touch_west <= next_touch_west;
      touch_east <= next_touch_east;
      for (int j = 0; j < ENTRIES; j++) begin
        slot_root[j] <= next_root[j];
        slot_merge[j] <= next_merge[j];
        if (send_slot[j]) begin
          slot_close[j] <= 1'b0;
        end
        if (marker_sent && slot_wait[j] != 2'd0) begin
          slot_wait[j] <= slot_wait[j] - 2'd1;
        end
        if (close_now[j]) begin
          slot_close[j] <= 1'b1;
          slot_last[j] <= final_now[j];
          slot_wait[j] <= wait_markers;
        end
      end
    end
  end

  // STRAY SLOT
  // Spilled runs that found no entry at all leave after the row end of their row.
  sums_t      stray;
  logic       stray_pending;
  logic       stray_last;
  logic [1:0] stray_wait;

  // A second stray before the first has left is added to it and waits for its own row end.
  logic        stray_join;
  logic [7:0]  stray_count;
  logic [12:0] stray_charge;
  logic [6:0]  stray_west;
  logic [6:0]  stray_east;

  always_comb begin
    stray_join = stray_pending && !send_slot[ENTRIES];
    stray_count = 8'(map_group_count[map_stray_group]) + (stray_join ? 8'(stray.count) : 8'd0);
    stray_charge = 13'(map_group_charge[map_stray_group]) + (stray_join ? 13'(stray.charge) : 13'd0);
    stray_west = map_group_west[map_stray_group];
    stray_east = map_group_east[map_stray_group];
    if (stray_join && stray.west < stray_west) begin
      stray_west = stray.west;
    end
    if (stray_join && stray.east > stray_east) begin
      stray_east = stray.east;
    end
  end

  always_ff @(posedge clk) begin
    if (map_stray) begin
      stray.north <= stray_join ? stray.north : map_row;
      stray.west <= stray_west;
      stray.east <= stray_east;
      stray.count <= stray_count[7] ? 7'd127 : stray_count[6:0];
      stray.charge <= stray_charge[12] ? 12'd4095 : stray_charge[11:0];
      stray_last <= (map_row == ROW_WIDTH'(31));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stray_pending <= 1'b0;
      stray_wait <= '0;
    end else begin
      if (send_slot[ENTRIES]) begin
        stray_pending <= 1'b0;
      end
      if (marker_sent && stray_wait != 2'd0) begin
        stray_wait <= stray_wait - 2'd1;
      end
      if (map_stray) begin
        stray_pending <= 1'b1;
        stray_wait <= wait_markers_map + 2'd1;
      end
    end
  end

  // SLOT READ
  always_comb begin
    slot_ready[ENTRIES] = stray_pending && (stray_wait == 2'd0);
    slot_sums = send_slot[ENTRIES] ? stray : '0;
    slot_final = send_slot[ENTRIES] && stray_last;
    for (int j = 0; j < ENTRIES; j++) begin
      slot_ready[j] = slot_close[j] && (slot_wait[j] == 2'd0);
      if (send_slot[j]) begin
        slot_sums = slot_sums | slot[j];
        slot_final = slot_final | slot_last[j];
      end
    end
  end

  // A root never retires while a fold into it is waiting, and a slot is never overwritten.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((slot_load & slot_busy & ~fold_pick & ~send_slot[ENTRIES-1:0]) == '0);
      assert ((close_now & fold_into) == '0);
    end
  end

endmodule
