// Edge merger: joins partial clusters across the chip-column boundaries and sends the records.
module hmm_edge_merger
  import hmm_pkg::*;
#(
  parameter int DEPTH = TABLE_DEPTH,
  parameter int QUEUE_DEPTH = OUTPUT_DEPTH,
  parameter int REPORT_WIDTH = 128
) (
  // Clock, reset, test
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Trigger descriptor from the sequencer, with the scan start
  input  logic                            trigger_valid,
  input  trigger_t                        trigger,

  // Report streams from the eight scanners
  input  logic [COLUMNS-1:0]              report_valid,
  output logic [COLUMNS-1:0]              report_ready,
  input  logic [COLUMNS*REPORT_WIDTH-1:0] report_data,

  // Back-pressure to every scanner
  output logic                            hold,

  // Cluster output
  output logic                            m_axis_tvalid,
  input  logic                            m_axis_tready,
  output logic [63:0]                     m_axis_tdata,
  output logic                            m_axis_tlast,

  // Status, valid with stat_trailer
  output logic                            stat_trailer,
  output logic                            stat_mismatch,
  output logic                            stat_discarded,
  output logic [7:0]                      stat_overflow
);

  localparam int ENTRIES = 2 * DEPTH;
  localparam int INDEX_WIDTH = $clog2(ENTRIES);
  localparam int BOUNDARIES = COLUMNS - 1;
  // Boundary entries a scanner holds at a row end within the table bound: every entry open
  // at a row end has a run in that row. Beyond the bound an owner without a record is left out.
  localparam int RECORDS = DEPTH;
  // Groups open at a row end, one per open entry, plus room for the new groups of one row
  // end while the finished ones are still being sent.
  localparam int GROUPS = COLUMNS * DEPTH + COLUMNS;
  localparam int GROUP_WIDTH = $clog2(GROUPS);
  localparam int PARTIAL_WIDTH = 54 + INDEX_WIDTH + ENTRIES;
  localparam int ROW_END_WIDTH = 16 + 2 * INDEX_WIDTH + ENTRIES * (INDEX_WIDTH + 1);
  localparam int ITEM_WIDTH = (PARTIAL_WIDTH > ROW_END_WIDTH) ? PARTIAL_WIDTH : ROW_END_WIDTH;
  localparam int BODY_WIDTH = 44;
  localparam int QUEUE_WIDTH = 1 + TAG_WIDTH + BODY_WIDTH;
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH) + 1;
  localparam int HOLD_AFTER = 8;                     // cycles a scanner may wait at its row end
  localparam int HOLD_BUSY = 16;                     // cycles it may wait behind a partial
  localparam int HOLD_ROOM = 2;                      // free queue places that raise hold under back-pressure
  localparam int DEST_BASE = 16 + 2 * INDEX_WIDTH;

  localparam logic [1:0] KIND_PARTIAL = 2'd0;
  localparam logic [1:0] KIND_ROW_END = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  typedef struct packed {
    logic [4:0]  north;
    logic [4:0]  south;
    logic [9:0]  west;
    logic [9:0]  east;
    logic [6:0]  count;
    logic [11:0] charge;
  } group_t;

  localparam group_t EMPTY_GROUP = '{north: 5'd31, south: 5'd0, west: 10'd1023, east: 10'd0,
                                     count: 7'd0, charge: 12'd0};

  typedef enum logic [2:0] {
    OP_NONE,
    OP_ACCUMULATE,
    OP_EMIT,
    OP_PASS,
    OP_TRAILER,
    OP_WATCH
  } operation_t;

  function automatic group_t combine(group_t a, group_t b);
    group_t result;
    logic [7:0]  count_sum;
    logic [12:0] charge_sum;
    result.north = (a.north < b.north) ? a.north : b.north;
    result.south = (a.south > b.south) ? a.south : b.south;
    result.west = (a.west < b.west) ? a.west : b.west;
    result.east = (a.east > b.east) ? a.east : b.east;
    count_sum = {1'b0, a.count} + {1'b0, b.count};
    charge_sum = {1'b0, a.charge} + {1'b0, b.charge};
    result.count = count_sum[7] ? 7'd127 : count_sum[6:0];
    result.charge = charge_sum[12] ? 12'd4095 : charge_sum[11:0];
    return result;
  endfunction

  // Record bits [48:5] of the output word
  function automatic logic [BODY_WIDTH-1:0] record_body(group_t g);
    logic [BODY_WIDTH-1:0] body;
    logic [9:0]            width;
    width = g.east - g.west;
    body = '0;
    body[9:0] = g.west;
    body[14:10] = g.north;
    body[19:15] = (width > 10'd31) ? 5'd31 : width[4:0];
    body[24:20] = g.south - g.north;
    body[31:25] = g.count;
    body[43:32] = g.charge;
    return body;
  endfunction

  // Record bits of a partial inside one bank
  function automatic logic [BODY_WIDTH-1:0] partial_body(logic [42:0] cluster, logic [2:0] column);
    logic [BODY_WIDTH-1:0] body;
    logic [6:0]            width;
    width = cluster[25:19] - cluster[32:26];
    body = '0;
    body[9:0] = {column, cluster[32:26]};
    body[14:10] = cluster[42:38];
    body[19:15] = (width > 7'd31) ? 5'd31 : width[4:0];
    body[24:20] = cluster[37:33] - cluster[42:38];
    body[31:25] = cluster[18:12];
    body[43:32] = cluster[11:0];
    return body;
  endfunction

  // Lowest set bit, through a prefix OR of logarithmic depth
  function automatic logic [GROUPS-1:0] first_one(logic [GROUPS-1:0] vector);
    logic [GROUPS-1:0] below;
    below = vector;
    for (int shift = 1; shift < GROUPS; shift = 2 * shift) begin
      below = below | (below << shift);
    end
    return vector & ~(below << 1);
  endfunction

  function automatic logic [GROUPS-1:0] decode(logic [GROUP_WIDTH-1:0] index);
    logic [GROUPS-1:0] result;
    result = '0;
    for (int g = 0; g < GROUPS; g++) begin
      result[g] = (index == GROUP_WIDTH'(g));
    end
    return result;
  endfunction

  // INPUT BUFFERS
  logic [COLUMNS-1:0]                 head_valid;
  logic [COLUMNS-1:0][ITEM_WIDTH-1:0] head;
  logic [COLUMNS-1:0]                 pop;
  logic [COLUMNS-1:0]                 input_full;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_input
    hmm_merge_input #(
      .DEPTH       (DEPTH),
      .REPORT_WIDTH(REPORT_WIDTH),
      .ITEM_WIDTH  (ITEM_WIDTH)
    ) u_input (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .report_valid(report_valid[c]),
      .report_ready(report_ready[c]),
      .report_data (report_data[REPORT_WIDTH*c +: REPORT_WIDTH]),
      .head_valid  (head_valid[c]),
      .head        (head[c]),
      .pop         (pop[c]),
      .full        (input_full[c])
    );
  end

  // HEAD FIELDS
  logic [COLUMNS-1:0][1:0]                         head_kind;
  logic [COLUMNS-1:0][ROW_WIDTH-1:0]               head_row;
  logic [COLUMNS-1:0][INDEX_WIDTH-1:0]             head_entry;
  logic [COLUMNS-1:0]                              head_linked;
  logic [COLUMNS-1:0][42:0]                        head_cluster;
  logic [COLUMNS-1:0]                              head_direct;
  logic [COLUMNS-1:0]                              head_west_side;
  logic [COLUMNS-1:0]                              head_east_side;
  logic [COLUMNS-1:0][ENTRIES-1:0]                 head_carried;
  logic [COLUMNS-1:0]                              west_on;
  logic [COLUMNS-1:0][INDEX_WIDTH-1:0]             west_entry;
  logic [COLUMNS-1:0]                              east_on;
  logic [COLUMNS-1:0][INDEX_WIDTH-1:0]             east_entry;
  logic [COLUMNS-1:0][6:0]                         row_overflow;
  logic [COLUMNS-1:0][ENTRIES-1:0]                 dest_valid;
  logic [COLUMNS-1:0][ENTRIES-1:0][INDEX_WIDTH-1:0] dest_entry;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      head_kind[c] = head[c][1:0];
      head_row[c] = head[c][6:2];
      head_entry[c] = head[c][7 +: INDEX_WIDTH];
      head_linked[c] = head[c][7 + INDEX_WIDTH];
      head_cluster[c] = head[c][8 + INDEX_WIDTH +: 43];
      head_direct[c] = head[c][51 + INDEX_WIDTH];
      head_west_side[c] = (c > 0) && head[c][52 + INDEX_WIDTH];
      head_east_side[c] = (c < COLUMNS - 1) && head[c][53 + INDEX_WIDTH];
      head_carried[c] = head[c][54 + INDEX_WIDTH +: ENTRIES];
      // The module edges join nothing.
      west_on[c] = (c > 0) && head[c][7];
      west_entry[c] = head[c][8 +: INDEX_WIDTH];
      east_on[c] = (c < COLUMNS - 1) && head[c][8 + INDEX_WIDTH];
      east_entry[c] = head[c][9 + INDEX_WIDTH +: INDEX_WIDTH];
      row_overflow[c] = head[c][9 + 2 * INDEX_WIDTH +: 7];
      for (int e = 0; e < ENTRIES; e++) begin
        dest_valid[c][e] = head[c][DEST_BASE + (INDEX_WIDTH + 1) * e];
        dest_entry[c][e] = head[c][DEST_BASE + 1 + (INDEX_WIDTH + 1) * e +: INDEX_WIDTH];
      end
    end
  end

  logic all_row_end;
  logic all_end;
  logic [COLUMNS-1:0] linked_head;
  logic [COLUMNS-1:0] direct_head;
  logic [COLUMNS-1:0] last_end_head;   // the row end of row 31

  always_comb begin
    all_row_end = 1'b1;
    all_end = 1'b1;
    for (int c = 0; c < COLUMNS; c++) begin
      if (!(head_valid[c] && head_kind[c] == KIND_ROW_END)) begin
        all_row_end = 1'b0;
      end
      if (!(head_valid[c] && head_kind[c] == KIND_END)) begin
        all_end = 1'b0;
      end
      linked_head[c] = head_valid[c] && head_kind[c] == KIND_PARTIAL && head_linked[c] && !head_direct[c];
      direct_head[c] = head_valid[c] && head_kind[c] == KIND_PARTIAL && head_linked[c] && head_direct[c];
      last_end_head[c] = head_valid[c] && head_kind[c] == KIND_ROW_END && head_row[c] == ROW_WIDTH'(31);
    end
  end

  // TRIGGER DESCRIPTORS
  trigger_t [1:0] trigger_store;
  logic [1:0]     trigger_count;
  trigger_t       current;
  logic           trigger_pop;

  assign current = trigger_store[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_store <= '0;
      trigger_count <= '0;
    end else begin
      if (trigger_pop) begin
        trigger_store[0] <= trigger_store[1];
        trigger_count <= trigger_count - 2'd1;
        if (trigger_valid) begin
          trigger_store[trigger_count - 2'd1] <= trigger;
          trigger_count <= trigger_count;
        end
      end else if (trigger_valid && trigger_count != 2'd2) begin
        trigger_store[trigger_count[0]] <= trigger;
        trigger_count <= trigger_count + 2'd1;
      end
    end
  end

  // GROUP DATAPATH
  // The operation register holds a one-hot group select, so that every group's write
  // enable comes straight from a flop.
  operation_t        op;
  logic              op_emit;        // the accumulate also sends the group
  logic              watch_request;  // a watched group may finish and keeps a queue place
  logic              watch_send;     // a watched group finishes and is sent
  logic              fuse;
  logic [GROUPS-1:0] late_finish;
  logic [GROUPS-1:0] op_select;
  logic [GROUPS-1:0] op_drop;        // group folded into the accumulate and freed
  logic [GROUPS-1:0] op_third;       // a second group dropped by a union, on the third read path
  logic [GROUPS-1:0] third_select;
  group_t            op_operand;
  group_t            read_raw;
  group_t            read_value;
  group_t            drop_raw;
  group_t            drop_value;
  group_t            third_raw;
  group_t            third_value;
  group_t            result;
  group_t            emit_group;
  logic              op_second;      // second accumulate path in use
  logic              op_second_emit;
  logic [GROUPS-1:0] op_second_select;
  group_t            op_second_operand;
  group_t            second_value;
  group_t            second_result;
  logic              second_fuse;
  logic [GROUPS-1:0] alive;
  logic [GROUPS-1:0] fresh;
  logic [GROUPS-1:0] candidate;
  // A group that an accumulate marks to finish is held for a cycle in a mark of its own, which
  // keeps the accumulate's decision off the 40 marks. Every read sees the mark at once.
  logic                   mark_linked;
  logic [GROUP_WIDTH-1:0] mark_linked_group;
  logic                   mark_second;
  logic [GROUP_WIDTH-1:0] mark_second_group;
  logic [GROUPS-1:0]      marked;
  logic [GROUPS-1:0]      marked_raw;
  logic                   pend_unite;      // a union of the last cycle, applied to the marks now
  logic [GROUP_WIDTH-1:0] pend_keep;
  logic [GROUP_WIDTH-1:0] pend_drop;
  logic                   pend_third;      // the union of the last cycle dropped a second group
  logic [GROUP_WIDTH-1:0] pend_third_group;
  logic                   pend_fold;       // a group folded in the last cycle
  logic [GROUP_WIDTH-1:0] pend_fold_group;
  logic                   pend_fold_third; // a third group folded in the last cycle
  logic [GROUP_WIDTH-1:0] pend_fold_third_group;
  logic [GROUPS-1:0] finishing;

  // The sum is written one cycle later from registers, which keeps the write bus of all
  // groups off the adder path. A read of that group in between takes the pending sum.
  logic              write_pending;
  logic [GROUPS-1:0] write_select;
  group_t            write_data;
  logic              second_pending;
  logic [GROUPS-1:0] second_select;
  group_t            second_data;
  group_t            stored;
  group_t            stored_drop;
  group_t            stored_third;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_select <= '0;
      second_pending <= 1'b0;
      second_select <= '0;
    end else begin
      write_pending <= op == OP_ACCUMULATE && !fuse;
      write_select <= op_select;
      second_pending <= op_second && !second_fuse;
      second_select <= op_second_select;
    end
  end

  always_ff @(posedge clk) begin
    if (op == OP_ACCUMULATE) begin
      write_data <= result;
    end
    if (op_second) begin
      second_data <= second_result;
    end
  end

  hmm_merge_groups #(
    .GROUPS(GROUPS),
    .WIDTH ($bits(group_t))
  ) u_groups (
    .clk       (clk),
    .scan_en   (scan_en),
    .select    (op_select),
    .drop_select(op_drop),
    .third_select(third_select),
    .write_select(write_select),
    .write     (write_pending),
    .write_data(write_data),
    .second_select(second_select),
    .second_write(second_pending),
    .second_data(second_data),
    .read_data (stored),
    .drop_data (stored_drop),
    .third_data(stored_third)
  );

  // The second path reads on the third path. A union that drops two groups and a pick that folds
  // two, the other users of that path, never come with a second accumulate, while a fold of one
  // group on the drop path can.
  assign third_select = op_third | op_second_select;

  // A read of a group whose sum is still being written takes the pending sum.
  always_comb begin
    read_raw = stored;
    if (write_pending && (write_select & op_select) != '0) begin
      read_raw = write_data;
    end else if (second_pending && (second_select & op_select) != '0) begin
      read_raw = second_data;
    end
    drop_raw = stored_drop;
    if (write_pending && (write_select & op_drop) != '0) begin
      drop_raw = write_data;
    end else if (second_pending && (second_select & op_drop) != '0) begin
      drop_raw = second_data;
    end
    third_raw = stored_third;
    if (write_pending && (write_select & third_select) != '0) begin
      third_raw = write_data;
    end else if (second_pending && (second_select & third_select) != '0) begin
      third_raw = second_data;
    end
  end

  // A group taken as a spare has no content yet and reads as empty.
  assign read_value = |(fresh & op_select) ? EMPTY_GROUP : read_raw;
  assign drop_value = (op_drop == '0 || |(fresh & op_drop)) ? EMPTY_GROUP : drop_raw;
  assign second_value = |(fresh & op_second_select) ? EMPTY_GROUP : third_raw;
  // The third path is empty unless a union or a pick drops a group on it. Four terms are summed
  // in two balanced stages, so the stored group adds no stage.
  assign third_value = (op_third == '0 || |(fresh & op_third)) ? EMPTY_GROUP : third_raw;
  assign result = combine(combine(read_value, drop_value), combine(third_value, op_operand));
  assign second_result = combine(second_value, op_second_operand);
  assign emit_group = fuse ? result : ((op == OP_PASS) ? op_operand : read_value);

  // OUTPUT QUEUE PORTS
  logic [COUNT_WIDTH-1:0] queue_count;
  logic [COUNT_WIDTH-1:0] queue_room;
  logic                   group_request;
  logic                   group_push;
  logic                   second_request;
  logic                   second_group_push;
  logic [QUEUE_WIDTH-1:0] second_entry;
  logic                   op_stall;
  logic [QUEUE_WIDTH-1:0] group_entry;
  logic [9:0]             record_count;
  logic [7:0]             overflow_count;
  logic [BODY_WIDTH-1:0]  trailer_body;

  assign queue_room = COUNT_WIDTH'(QUEUE_DEPTH) - queue_count;

  always_comb begin
    trailer_body = '0;
    trailer_body[9:0] = record_count;
    trailer_body[14:10] = (overflow_count > 8'd31) ? 5'd31 : overflow_count[4:0];
    trailer_body[15] = current.mismatch;
    trailer_body[16] = current.discarded;
    trailer_body[17] = (overflow_count != 8'd0);
    trailer_body[25:18] = overflow_count;
    // A possible send with the accumulate keeps its queue place, whether or not the row end
    // decides the group in this cycle. It never stalls, because it is only made with room.
    group_request = op == OP_EMIT || op == OP_PASS || op == OP_TRAILER
                    || (op == OP_ACCUMULATE && (op_emit || (marked & op_select) != '0))
                    || watch_request;
    group_push = (op == OP_EMIT || op == OP_PASS || op == OP_TRAILER || fuse || watch_send) && queue_room != '0;
    op_stall = (op == OP_EMIT || op == OP_PASS || op == OP_TRAILER) && queue_room == '0;
    if (op == OP_TRAILER) begin
      group_entry = {1'b1, current.tag, trailer_body};
    end else begin
      group_entry = {1'b0, current.tag, record_body(emit_group)};
    end
    // The second path sends only with its own accumulate, behind the first.
    second_request = op_second && op_second_emit;
    second_group_push = second_fuse;
    second_entry = {1'b0, current.tag, record_body(second_result)};
  end

  assign second_fuse = op_second && op_second_emit
                       && queue_room >= (group_push ? COUNT_WIDTH'(2) : COUNT_WIDTH'(1));

  // PARTIAL SELECTION
  // Per cycle one linked partial goes to the group engine and up to two interior records go
  // to the queue. An interior partial may leave once every group that finishes in an
  // earlier row is queued (the released row).
  logic [5:0]         released;
  logic               engine_free;
  logic [COLUMNS-1:0] interior_ok;
  logic [1:0]         capacity;
  logic [COLUMNS-1:0] pick_first;
  logic [COLUMNS-1:0] pick_second;
  logic               first_linked;
  logic               first_interior;
  logic               second_interior;
  logic [COLUMNS-1:0] first_candidates;
  logic [COLUMNS-1:0] waiting;
  logic [COLUMNS-1:0] linked_pick;
  logic [COLUMNS-1:0] placing_heads;
  logic [COLUMNS-1:0] carried_heads;
  group_t             first_group;
  logic [42:0]        first_cluster;
  logic [42:0]        second_cluster;
  logic [2:0]         first_column;
  logic [2:0]         second_column;
  logic [BODY_WIDTH-1:0] first_body;
  logic [BODY_WIDTH-1:0] second_body;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= input_full & report_valid & ~pop;
    end
  end

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      interior_ok[c] = head_valid[c] && head_kind[c] == KIND_PARTIAL && !head_linked[c]
                       && {1'b0, head_row[c]} <= released;
    end
    if (group_request && second_request) begin
      capacity = 2'd0;
    end else if (group_request || second_request) begin
      capacity = (queue_room >= COUNT_WIDTH'(2)) ? 2'd1 : 2'd0;
    end else if (queue_room >= COUNT_WIDTH'(2)) begin
      capacity = 2'd2;
    end else begin
      capacity = (queue_room != '0) ? 2'd1 : 2'd0;
    end
    // A linked partial goes to the group engine whenever it is free. Interior records take
    // the lowest and the highest eligible scanner, those that wait behind a full buffer
    // first.
    // A head that places a new edge is taken only as the pick, so it goes first and the other
    // heads of its group are gathered with it.
    // A head that names merged entries goes next, since only the pick folds a second group.
    placing_heads = linked_head & ((head_west_side | head_east_side));
    for (int c = 0; c < COLUMNS; c++) begin
      carried_heads[c] = linked_head[c] && head_carried[c] != '0;
    end
    if (placing_heads != '0) begin
      linked_pick = placing_heads & ~(placing_heads - COLUMNS'(1));
    end else if (carried_heads != '0) begin
      linked_pick = carried_heads & ~(carried_heads - COLUMNS'(1));
    end else begin
      linked_pick = linked_head & ~(linked_head - COLUMNS'(1));
    end
    first_linked = engine_free && linked_head != '0;
    first_candidates = interior_ok;
    if ((interior_ok & waiting) != '0) begin
      first_candidates = interior_ok & waiting;
    end
    pick_first = '0;
    pick_second = '0;
    if (capacity != 2'd0) begin
      pick_first = first_candidates & ~(first_candidates - COLUMNS'(1));
    end
    if (capacity == 2'd2) begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (first_candidates[c]) begin
          pick_second = '0;
          pick_second[c] = 1'b1;
        end
      end
      pick_second = pick_second & ~pick_first;
    end
    first_interior = |pick_first;
    second_interior = |pick_second;
    // The picks are one-hot. Each cluster is selected first and converted after the selection.
    first_cluster = '0;
    second_cluster = '0;
    first_column = '0;
    second_column = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      first_cluster = first_cluster | (head_cluster[c] & {43{pick_first[c]}});
      second_cluster = second_cluster | (head_cluster[c] & {43{pick_second[c]}});
      first_column = first_column | (3'(c) & {3{pick_first[c]}});
      second_column = second_column | (3'(c) & {3{pick_second[c]}});
    end
    first_body = partial_body(first_cluster, first_column);
    second_body = partial_body(second_cluster, second_column);
  end

  // BOUNDARY RECORDS
  // Per scanner, the entries that carry a group: the entry number as of the start of the
  // current row and the group. At most one record names an entry.
  logic [COLUMNS-1:0][RECORDS-1:0]                  record_valid;
  logic [COLUMNS-1:0][RECORDS-1:0][INDEX_WIDTH-1:0] record_entry;
  logic [COLUMNS-1:0][RECORDS-1:0][GROUP_WIDTH-1:0] record_group;
  logic [COLUMNS-1:0]                               east_prev_valid;
  logic [COLUMNS-1:0][GROUP_WIDTH-1:0]              east_prev_group;
  logic [COLUMNS-1:0]                               west_prev_valid;
  logic [COLUMNS-1:0][GROUP_WIDTH-1:0]              west_prev_group;
  // Entry of each previous-row owner, and whether its partial has been taken in this row
  logic [COLUMNS-1:0][INDEX_WIDTH-1:0]              east_prev_entry;
  logic [COLUMNS-1:0][INDEX_WIDTH-1:0]              west_prev_entry;
  logic [COLUMNS-1:0]                               east_gone;
  logic [COLUMNS-1:0]                               west_gone;

  // LINKED PARTIALS
  // The lowest linked head picks the group, and every other linked head whose record names
  // the same group is summed into the same accumulate. A row-31 head that became an edge
  // owner is taken only as the pick, because its edge must first be united with the group
  // placed beyond it and then placed itself, as a direct partial places its edges.
  logic [COLUMNS-1:0][RECORDS-1:0]     head_match;
  logic [COLUMNS-1:0]                  head_new_edge;
  logic [COLUMNS-1:0]                  head_found;
  logic [COLUMNS-1:0][GROUP_WIDTH-1:0] head_group;
  logic [COLUMNS-1:0][RECORDS-1:0]     head_first;   // the first matching record
  logic [COLUMNS-1:0][RECORDS-1:0]     head_differs; // a matching record of another group
  logic [COLUMNS-1:0][RECORDS-1:0]     head_other_pick;
  logic [COLUMNS-1:0][RECORDS-1:0]     head_third;
  logic [COLUMNS-1:0][RECORDS-1:0][RECORDS-1:0] record_same;  // two records of a scanner name one group
  logic [COLUMNS-1:0]                  head_split;   // records of two groups, to be united first
  logic [COLUMNS-1:0][GROUP_WIDTH-1:0] head_other;
  logic [COLUMNS-1:0]                  head_multi;   // records of three or more groups
  logic [COLUMNS-1:0]                  head_three;   // exactly three groups, the third in one record
  logic [COLUMNS-1:0][RECORDS-1:0]     head_third_pick;
  logic [COLUMNS-1:0][GROUP_WIDTH-1:0] head_third_group; // a third group, united with the second
  logic                                fold;         // a second group is folded into the accumulate
  logic [GROUP_WIDTH-1:0]              fold_group;
  logic                                fold_third;   // a third group is folded on the third read path
  logic [GROUP_WIDTH-1:0]              fold_third_group;
  logic [COLUMNS-1:0]                  head_pair;    // the head's records name the group and the fold
  logic [COLUMNS-1:0][COLUMNS-1:0]     same_gg;      // two heads' groups are equal
  logic [COLUMNS-1:0][COLUMNS-1:0]     same_go;      // a head's group is another head's second group
  logic [COLUMNS-1:0][COLUMNS-1:0]     same_oo;
  logic [COLUMNS-1:0]                  group_is_linked;
  logic [COLUMNS-1:0]                  group_is_fold;
  logic [COLUMNS-1:0]                  other_is_linked;
  logic [COLUMNS-1:0]                  other_is_fold;
  logic [COLUMNS-1:0]                  gather;
  logic [COLUMNS-1:0]                  names_other;  // a record beside the head's names the group
  logic [COLUMNS-1:0]                  names_head;   // a record under the head names the group
  logic [COLUMNS-1:0][RECORDS-1:0]     linked_match;
  logic                                linked_found;
  logic [GROUP_WIDTH-1:0]              linked_group;
  logic                                linked_last;
  logic                                linked_open;      // a row-31 owner of the pick's groups faces an open side
  logic [BOUNDARIES-1:0]               east_owned;
  logic [BOUNDARIES-1:0]               west_owned;
  logic [BOUNDARIES-1:0]               east_far_known;
  logic [BOUNDARIES-1:0]               west_far_known;
  logic                                linked_placing;   // the pick places a new edge
  logic                                linked_conflict;  // a different group beyond that edge
  logic [GROUP_WIDTH-1:0]              linked_beyond;
  logic                                linked_third;     // the union also drops a third group
  logic [GROUP_WIDTH-1:0]              linked_third_group;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      for (int k = 0; k < RECORDS; k++) begin
        for (int j = 0; j < RECORDS; j++) begin
          record_same[c][k][j] = record_group[c][k] == record_group[c][j];
        end
      end
    end
    // A row-31 root also names its merged entries that hold a record.
    for (int c = 0; c < COLUMNS; c++) begin
      head_found[c] = 1'b0;
      head_group[c] = '0;
      head_split[c] = 1'b0;
      head_other[c] = '0;
      for (int k = 0; k < RECORDS; k++) begin
        head_match[c][k] = record_valid[c][k]
                           && (record_entry[c][k] == head_entry[c] || head_carried[c][record_entry[c][k]]);
      end
      // The first matching record gives the group. The records' own group comparisons need no
      // match, so a second group under the head is found without comparing the selected group.
      for (int k = 0; k < RECORDS; k++) begin
        head_first[c][k] = head_match[c][k];
        for (int j = 0; j < k; j++) begin
          if (head_match[c][j]) begin
            head_first[c][k] = 1'b0;
          end
        end
        head_found[c] = head_found[c] | head_match[c][k];
        head_group[c] = head_group[c] | (record_group[c][k] & {GROUP_WIDTH{head_first[c][k]}});
      end
      for (int k = 0; k < RECORDS; k++) begin
        head_differs[c][k] = head_match[c][k];
        for (int j = 0; j < RECORDS; j++) begin
          if (head_first[c][j] && record_same[c][j][k]) begin
            head_differs[c][k] = 1'b0;
          end
        end
      end
      for (int k = 0; k < RECORDS; k++) begin
        head_other_pick[c][k] = head_differs[c][k];
        for (int j = k + 1; j < RECORDS; j++) begin
          if (head_differs[c][j]) begin
            head_other_pick[c][k] = 1'b0;
          end
        end
        head_split[c] = head_split[c] | head_differs[c][k];
        head_other[c] = head_other[c] | (record_group[c][k] & {GROUP_WIDTH{head_other_pick[c][k]}});
      end
      // A third group is a record that differs from both.
      head_multi[c] = 1'b0;
      for (int k = 0; k < RECORDS; k++) begin
        head_third[c][k] = head_differs[c][k];
        for (int j = 0; j < RECORDS; j++) begin
          if (head_other_pick[c][j] && record_same[c][j][k]) begin
            head_third[c][k] = 1'b0;
          end
        end
        head_multi[c] = head_multi[c] | head_third[c][k];
      end
      head_three[c] = head_multi[c] && (head_third[c] & (head_third[c] - RECORDS'(1))) == '0;
      // The lowest record of a third group gives the group that a union drops with the second.
      head_third_group[c] = '0;
      for (int k = 0; k < RECORDS; k++) begin
        head_third_pick[c][k] = head_third[c][k];
        for (int j = 0; j < k; j++) begin
          if (head_third[c][j]) begin
            head_third_pick[c][k] = 1'b0;
          end
        end
        head_third_group[c] = head_third_group[c] | (record_group[c][k] & {GROUP_WIDTH{head_third_pick[c][k]}});
      end
    end
    linked_found = |(linked_pick & head_found);
    linked_group = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      linked_group = linked_group | (head_group[c] & {GROUP_WIDTH{linked_pick[c]}});
    end
    // A pick whose records name two groups folds the second one into the accumulate, which reads
    // it on the drop path.
    for (int c = 0; c < COLUMNS; c++) begin
      head_new_edge[c] = head_west_side[c] || head_east_side[c];
    end
    // With exactly three groups the third one is folded as well, on the third read path.
    fold = 1'b0;
    fold_group = '0;
    fold_third = 1'b0;
    fold_third_group = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (linked_pick[c] && head_split[c] && (!head_multi[c] || head_three[c])) begin
        fold = 1'b1;
        fold_group = head_other[c];
      end
      if (linked_pick[c] && head_three[c]) begin
        fold_third = 1'b1;
        fold_third_group = head_third_group[c];
      end
    end
    // The heads' groups are compared pairwise, and the pick then selects the comparisons, so the
    // gather does not wait for the picked group.
    for (int c = 0; c < COLUMNS; c++) begin
      for (int d = 0; d < COLUMNS; d++) begin
        same_gg[c][d] = head_group[c] == head_group[d];
        same_go[c][d] = head_group[c] == head_other[d];
        same_oo[c][d] = head_other[c] == head_other[d];
      end
    end
    for (int c = 0; c < COLUMNS; c++) begin
      group_is_linked[c] = |(linked_pick & same_gg[c]);
      group_is_fold[c] = fold && |(linked_pick & same_go[c]);
      other_is_fold[c] = fold && |(linked_pick & same_oo[c]);
      other_is_linked[c] = 1'b0;
      for (int d = 0; d < COLUMNS; d++) begin
        if (linked_pick[d] && same_go[d][c]) begin
          other_is_linked[c] = 1'b1;
        end
      end
    end
    for (int c = 0; c < COLUMNS; c++) begin
      head_pair[c] = head_split[c] && !head_multi[c]
                     && ((group_is_linked[c] && other_is_fold[c]) || (group_is_fold[c] && other_is_linked[c]));
      gather[c] = linked_pick[c]
                  || (linked_found && linked_head[c] && !head_new_edge[c] && head_found[c]
                      && ((!head_split[c] && (group_is_linked[c] || group_is_fold[c])) || head_pair[c]));
      for (int k = 0; k < RECORDS; k++) begin
        linked_match[c][k] = gather[c] && head_match[c][k];
      end
    end
    // No other entry holds the group, so it is complete unless a previous owner joins it. The
    // records under each head are judged apart from the others, so that the gather comes last.
    linked_last = 1'b1;
    for (int c = 0; c < COLUMNS; c++) begin
      names_other[c] = 1'b0;
      names_head[c] = 1'b0;
      for (int k = 0; k < RECORDS; k++) begin
        if (record_valid[c][k]
            && (record_group[c][k] == linked_group || (fold && record_group[c][k] == fold_group)
                || (fold_third && record_group[c][k] == fold_third_group))) begin
          if (head_match[c][k]) begin
            names_head[c] = 1'b1;
          end else begin
            names_other[c] = 1'b1;
          end
        end
      end
      if (names_other[c] || (names_head[c] && !gather[c])) begin
        linked_last = 1'b0;
      end
    end
    // An owner placed in row 31 can be joined from the far side until that side is known: placed,
    // or closed, since a side whose row-30 owner has closed takes no new owner. The owners are
    // those placed earlier, the pick's new edges and the edges of a chain taken with the pick.
    linked_open = 1'b0;
    for (int b = 0; b < BOUNDARIES; b++) begin
      east_owned[b] = (east_prev_valid[b] && east_placed[b]
                       && (east_prev_group[b] == linked_group || (fold && east_prev_group[b] == fold_group)
                           || (fold_third && east_prev_group[b] == fold_third_group)))
                      || (linked_pick[b] && head_east_side[b]) || (chain_pick && lowest_chain[b] && direct_east[b]);
      west_owned[b] = (west_prev_valid[b+1] && west_placed[b+1]
                       && (west_prev_group[b+1] == linked_group || (fold && west_prev_group[b+1] == fold_group)
                           || (fold_third && west_prev_group[b+1] == fold_third_group)))
                      || (linked_pick[b+1] && head_west_side[b+1]) || (chain_pick && lowest_chain[b+1] && direct_west[b+1]);
      east_far_known[b] = west_placed[b+1] || west_gone_pick[b+1];
      west_far_known[b] = east_placed[b] || east_gone_pick[b];
      if ((east_owned[b] && !east_far_known[b]) || (west_owned[b] && !west_far_known[b])) begin
        linked_open = 1'b1;
      end
    end

    // New edge of the pick. Records of two groups under the pick are united first.
    linked_placing = linked_found && |(linked_pick & head_new_edge);
    // Records of four groups, or of a third group in two records, under the pick are united in one
    // step: the second and the third group are dropped into the first, and a fourth is then folded
    // with the accumulate.
    linked_conflict = 1'b0;
    linked_beyond = '0;
    linked_third = 1'b0;
    linked_third_group = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (linked_pick[c] && head_multi[c] && !head_three[c]) begin
        linked_conflict = 1'b1;
        linked_beyond = head_other[c];
        linked_third = 1'b1;
        linked_third_group = head_third_group[c];
      end
    end
    for (int c = 1; c < COLUMNS; c++) begin
      if (linked_found && linked_pick[c] && head_west_side[c] && east_prev_valid[c-1]
          && east_prev_group[c-1] != linked_group && !(fold && east_prev_group[c-1] == fold_group)
          && !(fold_third && east_prev_group[c-1] == fold_third_group)) begin
        linked_conflict = 1'b1;
        linked_beyond = east_prev_group[c-1];
        linked_third = 1'b0;
      end
    end
    for (int c = 0; c < COLUMNS - 1; c++) begin
      if (linked_found && linked_pick[c] && head_east_side[c] && west_prev_valid[c+1]
          && west_prev_group[c+1] != linked_group && !(fold && west_prev_group[c+1] == fold_group)
          && !(fold_third && west_prev_group[c+1] == fold_third_group) && !linked_conflict) begin
        linked_conflict = 1'b1;
        linked_beyond = west_prev_group[c+1];
      end
    end
  end

  // SECOND ACCUMULATE
  // The lowest linked head of another group is accumulated on the second path, on its own.
  logic [COLUMNS-1:0]              second_candidates;
  logic [COLUMNS-1:0]              second_pick;
  logic                            second_take;
  logic [GROUP_WIDTH-1:0]          second_group;
  logic [ROW_WIDTH-1:0]            second_row;
  logic                            second_last;
  logic                            second_referenced;
  group_t                          second_part;
  logic [COLUMNS-1:0]              taken_now;
  logic [COLUMNS-1:0]              east_gone_now;
  logic [COLUMNS-1:0]              west_gone_now;
  logic [COLUMNS-1:0]              east_gone_pick;
  logic [COLUMNS-1:0]              west_gone_pick;
  logic [ROW_WIDTH-1:0]            linked_row;
  logic                            linked_reach;
  logic                            second_reach;
  logic                            linked_waits;
  logic                            second_waits;

  // A previous-row owner on boundary b can be joined only from the other side of b. Once the
  // owner on that side has closed, no run of this row touches the column beside the boundary.
  function automatic logic reachable(logic [GROUP_WIDTH-1:0] name, logic [COLUMNS-1:0] east_closed,
                                     logic [COLUMNS-1:0] west_closed);
    logic found;
    found = 1'b0;
    for (int b = 0; b < BOUNDARIES; b++) begin
      if (east_prev_valid[b] && east_prev_group[b] == name && !west_closed[b+1]) begin
        found = 1'b1;
      end
      if (west_prev_valid[b+1] && west_prev_group[b+1] == name && !east_closed[b]) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      second_candidates[c] = linked_head[c] && head_found[c] && !head_new_edge[c] && !gather[c] && !head_split[c]
                             && !group_is_linked[c] && !group_is_fold[c];
    end
    second_pick = second_candidates & ~(second_candidates - COLUMNS'(1));
    // A third fold holds the third read path, which the second path also reads.
    second_take = linked_take && linked_found && !linked_placing && !fold_third && second_candidates != '0;
    second_group = '0;
    second_row = '0;
    second_part = EMPTY_GROUP;
    for (int c = 0; c < COLUMNS; c++) begin
      if (second_pick[c]) begin
        second_group = head_group[c];
        second_row = head_row[c];
        second_part.north = head_cluster[c][42:38];
        second_part.south = head_cluster[c][37:33];
        second_part.west = {3'(c), head_cluster[c][32:26]};
        second_part.east = {3'(c), head_cluster[c][25:19]};
        second_part.count = head_cluster[c][18:12];
        second_part.charge = head_cluster[c][11:0];
      end
    end
    second_last = 1'b1;
    for (int c = 0; c < COLUMNS; c++) begin
      for (int k = 0; k < RECORDS; k++) begin
        if (record_valid[c][k] && !(second_pick[c] && head_match[c][k]) && record_group[c][k] == second_group) begin
          second_last = 1'b0;
        end
      end
    end
    second_referenced = 1'b0;
    for (int c = 0; c < COLUMNS; c++) begin
      if ((east_prev_valid[c] && east_placed[c] && east_prev_group[c] == second_group)
          || (west_prev_valid[c] && west_placed[c] && west_prev_group[c] == second_group)) begin
        second_referenced = 1'b1;
      end
    end

    // Owners closing now count as closed for both paths, also when a row-31 root names the owner
    // among its merged entries. A bank whose row end is at its head without an owner of that
    // column has closed the side as well.
    // Only a take reads these, so the take itself is not waited for.
    taken_now = gather | (second_pick & {COLUMNS{linked_found && !linked_placing}});
    for (int c = 0; c < COLUMNS; c++) begin
      east_gone_now[c] = (east_prev_valid[c]
                          && (east_gone[c]
                              || (taken_now[c] && (head_entry[c] == east_prev_entry[c]
                                                   || head_carried[c][east_prev_entry[c]]))))
                         || (head_valid[c] && head_kind[c] == KIND_ROW_END && !east_on[c]);
      west_gone_now[c] = (west_prev_valid[c]
                          && (west_gone[c]
                              || (taken_now[c] && (head_entry[c] == west_prev_entry[c]
                                                   || head_carried[c][west_prev_entry[c]]))))
                         || (head_valid[c] && head_kind[c] == KIND_ROW_END && !west_on[c]);
    end
    // A row-31 edge that the pick or a chain taken with it owns closes that side of its bank.
    for (int c = 0; c < COLUMNS; c++) begin
      east_gone_pick[c] = east_gone_now[c] || (linked_pick[c] && head_east_side[c])
                          || (chain_pick && lowest_chain[c] && direct_east[c]);
      west_gone_pick[c] = west_gone_now[c] || (linked_pick[c] && head_west_side[c])
                          || (chain_pick && lowest_chain[c] && direct_west[c]);
    end
    linked_reach = reachable(linked_group, east_gone_pick, west_gone_pick)
                   || (fold && reachable(fold_group, east_gone_pick, west_gone_pick))
                   || (fold_third && reachable(fold_third_group, east_gone_pick, west_gone_pick));
    second_reach = reachable(second_group, east_gone_now, west_gone_now);

    // In row 31 a run beside a row-30 owner joins that owner's entry, so a far side whose row-30
    // owner has closed is settled as in every other row. An owner placed in row 31 has no such
    // entry on its far side, and its group waits for the end of the scan.
    linked_row = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      linked_row = linked_row | (head_row[c] & {ROW_WIDTH{linked_pick[c]}});
    end
    linked_waits = linked_reach || (linked_row == ROW_WIDTH'(31) && linked_open);
    second_waits = second_reach || (second_row == ROW_WIDTH'(31) && second_referenced);
  end

  // DIRECT PARTIALS
  // A chain without a group beyond it takes the lowest spare.
  logic [BOUNDARIES-1:0]                  spare_valid;
  logic [BOUNDARIES-1:0][GROUP_WIDTH-1:0] spare_group;
  logic [BOUNDARIES-1:0]                  direct_spare;
  logic [GROUP_WIDTH-1:0] direct_spare_group;
  logic [GROUPS-1:0]      spare_alive;

  always_comb begin
    spare_alive = '0;
    for (int b = 0; b < BOUNDARIES; b++) begin
      if (spare_valid[b]) begin
        spare_alive = spare_alive | decode(spare_group[b]);
      end
    end
    direct_spare = spare_valid & ~(spare_valid - BOUNDARIES'(1));
    direct_spare_group = '0;
    for (int b = 0; b < BOUNDARIES; b++) begin
      direct_spare_group = direct_spare_group | (spare_group[b] & {GROUP_WIDTH{direct_spare[b]}});
    end
  end

  // A direct partial of row 31 names no record and is placed by its own edge flags. The lowest
  // direct head and every direct head joined to it along row 31 form a chain that is taken in
  // one accumulate. The chain joins the group placed beyond its outer edges, and each edge that
  // it owns is placed in the previous-owner registers, where a later partial or the boundary
  // step of row 31 finds it. Two different groups beyond the chain are united first.
  logic [COLUMNS-1:0]     direct_west;
  logic [COLUMNS-1:0]     direct_east;
  logic [COLUMNS-1:0]     direct_pick;
  logic [COLUMNS-1:0]     direct_known;    // direct heads whose far sides are all known
  logic [COLUMNS-1:0]     west_beyond;     // the side beyond bank column 0 is placed or closed
  logic [COLUMNS-1:0]     east_beyond;
  logic [COLUMNS-1:0]     known_pick;
  logic [COLUMNS-1:0]     lowest_pick;
  logic [COLUMNS-1:0]     lowest_chain;
  logic [COLUMNS-1:0]     chain;
  logic [COLUMNS-1:0]     collect;
  logic                   outer_west_valid;
  logic [GROUP_WIDTH-1:0] outer_west_group;
  logic                   outer_east_valid;
  logic [GROUP_WIDTH-1:0] outer_east_group;
  logic                   pick_west_valid; // groups beyond the lowest chain, for a take with the pick
  logic [GROUP_WIDTH-1:0] pick_west_group;
  logic                   pick_east_valid;
  logic [GROUP_WIDTH-1:0] pick_east_group;
  logic                   direct_conflict;
  logic [GROUP_WIDTH-1:0] direct_group;
  logic                   direct_ready;
  logic                   direct_take;
  logic                   direct_last;
  logic                   direct_unnamed;  // no record names the chain's group
  logic                   chain_pick;      // the chain meets only the pick's group beyond it
  logic                   chain_with_pick; // the chain is summed into the pick's accumulate
  logic [COLUMNS-1:0]     west_placed;     // row-31 owner of column 0 placed by a direct partial
  logic [COLUMNS-1:0]     east_placed;
  logic [COLUMNS-1:0]     west_known;
  logic [COLUMNS-1:0]     east_known;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      direct_west[c] = direct_head[c] && head_west_side[c];
      direct_east[c] = direct_head[c] && head_east_side[c];
    end
    lowest_pick = direct_head & ~(direct_head - COLUMNS'(1));
    lowest_chain = lowest_pick;
    for (int c = 1; c < COLUMNS; c++) begin
      if (lowest_chain[c-1] && direct_east[c-1] && direct_west[c]) begin
        lowest_chain[c] = 1'b1;
      end
    end
    pick_west_valid = 1'b0;
    pick_west_group = '0;
    pick_east_valid = 1'b0;
    pick_east_group = '0;
    for (int c = 1; c < COLUMNS; c++) begin
      if (lowest_pick[c] && direct_west[c] && east_prev_valid[c-1]) begin
        pick_west_valid = 1'b1;
        pick_west_group = east_prev_group[c-1];
      end
    end
    for (int c = 0; c < COLUMNS - 1; c++) begin
      if (lowest_chain[c] && !lowest_chain[c+1] && direct_east[c] && west_prev_valid[c+1]) begin
        pick_east_valid = 1'b1;
        pick_east_group = west_prev_group[c+1];
      end
    end

    // Without a linked head, a direct head whose far sides are already placed or closed in row 31
    // goes first, because its group can leave with its accumulate. Such a head joins no other
    // direct head, so it is a chain of its own. The chain taken with the pick stays the lowest,
    // which keeps this choice off the pick's gather.
    west_beyond = '1;
    east_beyond = '1;
    for (int c = 1; c < COLUMNS; c++) begin
      west_beyond[c] = east_placed[c-1] || (last_end_head[c-1] && !east_on[c-1]);
      east_beyond[c-1] = west_placed[c] || (last_end_head[c] && !west_on[c]);
    end
    direct_known = direct_head & (west_beyond | ~direct_west) & (east_beyond | ~direct_east);
    known_pick = direct_known & ~(direct_known - COLUMNS'(1));
    direct_pick = (direct_known != '0) ? known_pick : lowest_pick;
    chain = (direct_known != '0) ? known_pick : lowest_chain;

    outer_west_valid = 1'b0;
    outer_west_group = '0;
    outer_east_valid = 1'b0;
    outer_east_group = '0;
    for (int c = 1; c < COLUMNS; c++) begin
      if (direct_pick[c] && direct_west[c] && east_prev_valid[c-1]) begin
        outer_west_valid = 1'b1;
        outer_west_group = east_prev_group[c-1];
      end
    end
    for (int c = 0; c < COLUMNS - 1; c++) begin
      if (chain[c] && !chain[c+1] && direct_east[c] && west_prev_valid[c+1]) begin
        outer_east_valid = 1'b1;
        outer_east_group = west_prev_group[c+1];
      end
    end
    direct_conflict = outer_west_valid && outer_east_valid && outer_west_group != outer_east_group;
    if (outer_west_valid) begin
      direct_group = outer_west_group;
    end else if (outer_east_valid) begin
      direct_group = outer_east_group;
    end else begin
      direct_group = direct_spare_group;
    end
    direct_ready = engine_free && linked_head == '0 && direct_head != '0;
    // A chain beyond which only the pick's group lies is taken with the pick, and its edges are
    // placed with the pick's.
    chain_pick = linked_found && !fold && direct_head != '0 && (pick_west_valid || pick_east_valid)
                 && (!pick_west_valid || pick_west_group == linked_group)
                 && (!pick_east_valid || pick_east_group == linked_group);
    chain_with_pick = linked_take && chain_pick;
    collect = gather | ((linked_head == '0) ? chain : (lowest_chain & {COLUMNS{chain_pick}}));
    // Two different groups beyond the chain are united by the chain's own accumulate, which
    // reads both and frees the east one.
    direct_take = direct_ready && (outer_west_valid || outer_east_valid || spare_valid != '0);

    // The group is complete when no record names it and every boundary next to one of its
    // owners is known on the far side: placed, at a module edge, or a row end of row 31
    // without an owner for the boundary step.
    for (int c = 0; c < COLUMNS; c++) begin
      west_known[c] = (c == 0) || west_placed[c] || (chain[c] && direct_west[c])
                      || (last_end_head[c] && !west_on[c]);
      east_known[c] = (c == COLUMNS - 1) || east_placed[c] || (chain[c] && direct_east[c])
                      || (last_end_head[c] && !east_on[c]);
    end
    direct_unnamed = 1'b1;
    for (int c = 0; c < COLUMNS; c++) begin
      for (int k = 0; k < RECORDS; k++) begin
        if (record_valid[c][k] && (record_group[c][k] == direct_group
                                   || (direct_conflict && record_group[c][k] == outer_east_group))) begin
          direct_unnamed = 1'b0;
        end
      end
    end
    direct_last = direct_unnamed;
    for (int c = 0; c < COLUMNS - 1; c++) begin
      if (((chain[c] && direct_east[c])
           || (east_prev_valid[c] && (east_prev_group[c] == direct_group
                                      || (direct_conflict && east_prev_group[c] == outer_east_group))))
          && !west_known[c+1]) begin
        direct_last = 1'b0;
      end
      if (((chain[c+1] && direct_west[c+1])
           || (west_prev_valid[c+1] && (west_prev_group[c+1] == direct_group
                                        || (direct_conflict && west_prev_group[c+1] == outer_east_group))))
          && !east_known[c]) begin
        direct_last = 1'b0;
      end
    end
  end

  // Sum of the gathered partials over the eight heads. The heads lie in column order, so the west
  // end is that of the lowest collected head and the east end that of the highest. Counts and
  // charges are summed at once and saturated once, which gives the pairwise saturating sums,
  // since no term is negative.
  logic [COLUMNS-1:0][4:0] part_north;
  logic [COLUMNS-1:0][4:0] part_south;
  logic [3:0][4:0]         pair_north;
  logic [3:0][4:0]         pair_south;
  logic [1:0][4:0]         quad_north;
  logic [1:0][4:0]         quad_south;
  logic [9:0]              count_total;
  logic [14:0]             charge_total;

  always_comb begin
    count_total = '0;
    charge_total = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      part_north[c] = collect[c] ? head_cluster[c][42:38] : 5'd31;
      part_south[c] = collect[c] ? head_cluster[c][37:33] : 5'd0;
      count_total = count_total + (collect[c] ? 10'(head_cluster[c][18:12]) : 10'd0);
      charge_total = charge_total + (collect[c] ? 15'(head_cluster[c][11:0]) : 15'd0);
    end
    for (int i = 0; i < 4; i++) begin
      pair_north[i] = (part_north[2*i] < part_north[2*i+1]) ? part_north[2*i] : part_north[2*i+1];
      pair_south[i] = (part_south[2*i] > part_south[2*i+1]) ? part_south[2*i] : part_south[2*i+1];
    end
    for (int i = 0; i < 2; i++) begin
      quad_north[i] = (pair_north[2*i] < pair_north[2*i+1]) ? pair_north[2*i] : pair_north[2*i+1];
      quad_south[i] = (pair_south[2*i] > pair_south[2*i+1]) ? pair_south[2*i] : pair_south[2*i+1];
    end
    first_group = EMPTY_GROUP;
    first_group.north = (quad_north[0] < quad_north[1]) ? quad_north[0] : quad_north[1];
    first_group.south = (quad_south[0] > quad_south[1]) ? quad_south[0] : quad_south[1];
    for (int c = COLUMNS - 1; c >= 0; c--) begin
      if (collect[c]) begin
        first_group.west = {3'(c), head_cluster[c][32:26]};
      end
    end
    for (int c = 0; c < COLUMNS; c++) begin
      if (collect[c]) begin
        first_group.east = {3'(c), head_cluster[c][25:19]};
      end
    end
    first_group.count = (count_total > 10'd127) ? 7'd127 : count_total[6:0];
    first_group.charge = (charge_total > 15'd4095) ? 12'd4095 : charge_total[11:0];
  end

  // ROW END: RECORD MAP
  // Every record follows the destination map of its scanner. Records whose entries merged
  // keep the lowest one; if their groups differ, the groups are united first.
  logic [COLUMNS-1:0][RECORDS-1:0]                  map_valid;
  logic [COLUMNS-1:0][RECORDS-1:0][INDEX_WIDTH-1:0] map_entry;
  logic [COLUMNS-1:0][RECORDS-1:0]                  duplicate;
  logic [COLUMNS-1:0]                               clash;
  logic [COLUMNS-1:0][GROUP_WIDTH-1:0]              clash_keep;
  logic [COLUMNS-1:0][GROUP_WIDTH-1:0]              clash_drop;
  logic [BOUNDARIES-1:0]                            active;
  logic [9:0]                                       overflow_sum;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      clash[c] = 1'b0;
      clash_keep[c] = '0;
      clash_drop[c] = '0;
      for (int k = 0; k < RECORDS; k++) begin
        map_valid[c][k] = record_valid[c][k] && dest_valid[c][record_entry[c][k]];
        map_entry[c][k] = dest_entry[c][record_entry[c][k]];
      end
      for (int k = 0; k < RECORDS; k++) begin
        duplicate[c][k] = 1'b0;
        for (int j = 0; j < k; j++) begin
          if (map_valid[c][j] && map_valid[c][k] && map_entry[c][j] == map_entry[c][k]) begin
            duplicate[c][k] = 1'b1;
            if (record_group[c][j] != record_group[c][k]) begin
              clash[c] = 1'b1;
              clash_keep[c] = record_group[c][j];
              clash_drop[c] = record_group[c][k];
            end
          end
        end
      end
    end
    for (int b = 0; b < BOUNDARIES; b++) begin
      active[b] = east_on[b] || west_on[b+1];
    end
    overflow_sum = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      overflow_sum = overflow_sum + 10'(row_overflow[c]);
    end
  end

  // ROW END: BOUNDARIES
  // The owners of columns 0 and 127 are latched when the row ends are taken. Every pending
  // boundary whose owners and previous owners meet at most one group is settled in one step.
  // A boundary that meets two groups, or whose owner without a record also owns the next
  // pending boundary, is settled alone, lowest first.
  logic [COLUMNS-1:0]                     west_latched;
  logic [COLUMNS-1:0][INDEX_WIDTH-1:0]    west_latched_entry;
  logic [COLUMNS-1:0]                     east_latched;
  logic [COLUMNS-1:0][INDEX_WIDTH-1:0]    east_latched_entry;
  logic [BOUNDARIES-1:0]                  pending;

  // Owner records and free records per bank
  logic [COLUMNS-1:0]                     west_hit;
  logic [COLUMNS-1:0][GROUP_WIDTH-1:0]    west_name;
  logic [COLUMNS-1:0]                     east_hit;
  logic [COLUMNS-1:0][GROUP_WIDTH-1:0]    east_name;
  logic [COLUMNS-1:0][RECORDS-1:0]        west_slot;
  logic [COLUMNS-1:0][RECORDS-1:0]        east_slot;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      logic [RECORDS-1:0] open_records;
      logic [RECORDS-1:0] first_open;
      logic [RECORDS-1:0] other_open;
      west_hit[c] = 1'b0;
      west_name[c] = '0;
      east_hit[c] = 1'b0;
      east_name[c] = '0;
      for (int k = 0; k < RECORDS; k++) begin
        if (record_valid[c][k] && record_entry[c][k] == west_latched_entry[c]) begin
          west_hit[c] = 1'b1;
          west_name[c] = west_name[c] | record_group[c][k];
        end
        if (record_valid[c][k] && record_entry[c][k] == east_latched_entry[c]) begin
          east_hit[c] = 1'b1;
          east_name[c] = east_name[c] | record_group[c][k];
        end
      end
      // The owner of column 0 takes the lowest free record and the owner of column 127 the next.
      open_records = ~record_valid[c];
      first_open = open_records & ~(open_records - RECORDS'(1));
      other_open = open_records & ~first_open;
      west_slot[c] = first_open;
      if (west_latched[c] && !west_hit[c]) begin
        east_slot[c] = other_open & ~(other_open - RECORDS'(1));
      end else begin
        east_slot[c] = first_open;
      end
    end
  end

  // Per boundary: owners on both sides (bank b east, bank b + 1 west)
  logic [BOUNDARIES-1:0]                  east_owner;
  logic [BOUNDARIES-1:0]                  west_owner;
  logic [BOUNDARIES-1:0]                  east_new;
  logic [BOUNDARIES-1:0]                  west_new;
  logic [BOUNDARIES-1:0]                  named;
  logic [BOUNDARIES-1:0][GROUP_WIDTH-1:0] chosen;
  logic [BOUNDARIES-1:0]                  conflict;
  logic [BOUNDARIES-1:0][GROUP_WIDTH-1:0] conflict_group;
  logic [BOUNDARIES-1:0]                  need_spare;
  logic [BOUNDARIES-1:0][GROUP_WIDTH-1:0] resolved;
  logic [BOUNDARIES-1:0]                  shared;
  logic [BOUNDARIES-1:0]                  together;
  logic [BOUNDARIES-1:0]                  alone;
  logic [BOUNDARIES-1:0]                  alone_pick;
  logic [BOUNDARIES-1:0]                  settle_now;
  logic                                   boundary_union;
  logic [GROUP_WIDTH-1:0]                 boundary_keep;
  logic [GROUP_WIDTH-1:0]                 boundary_drop;

  always_comb begin
    for (int b = 0; b < BOUNDARIES; b++) begin
      logic [3:0]                  join_valid;
      logic [3:0][GROUP_WIDTH-1:0] join_group;
      // Without a free record the owner is left out, and its partial leaves as overflow.
      east_owner[b] = east_latched[b] && (east_hit[b] || east_slot[b] != '0);
      west_owner[b] = west_latched[b+1] && (west_hit[b+1] || west_slot[b+1] != '0);
      east_new[b] = east_owner[b] && !east_hit[b];
      west_new[b] = west_owner[b] && !west_hit[b+1];

      // Groups that meet here: the owners on both sides and, across one row, the previous
      // owner of the other side.
      join_valid[0] = east_owner[b] && east_hit[b];
      join_group[0] = east_name[b];
      join_valid[1] = west_owner[b] && west_hit[b+1];
      join_group[1] = west_name[b+1];
      join_valid[2] = east_owner[b] && west_prev_valid[b+1];
      join_group[2] = west_prev_group[b+1];
      join_valid[3] = west_owner[b] && east_prev_valid[b];
      join_group[3] = east_prev_group[b];
      named[b] = |join_valid;
      chosen[b] = '0;
      for (int j = 3; j >= 0; j--) begin
        if (join_valid[j]) begin
          chosen[b] = join_group[j];
        end
      end
      conflict[b] = 1'b0;
      conflict_group[b] = '0;
      for (int j = 0; j < 4; j++) begin
        if (join_valid[j] && join_group[j] != chosen[b]) begin
          conflict[b] = 1'b1;
          conflict_group[b] = join_group[j];
        end
      end
      need_spare[b] = (east_owner[b] || west_owner[b]) && !named[b];
      resolved[b] = named[b] ? chosen[b] : spare_group[b];

      shared[b] = 1'b0;
      if (b > 0) begin
        if (east_new[b] && west_latched[b] && west_latched_entry[b] == east_latched_entry[b] && pending[b-1]) begin
          shared[b] = 1'b1;
        end
      end
      if (b < BOUNDARIES - 1) begin
        if (west_new[b] && east_latched[b+1] && east_latched_entry[b+1] == west_latched_entry[b+1]
            && pending[b+1]) begin
          shared[b] = 1'b1;
        end
      end
      together[b] = pending[b] && !conflict[b] && !shared[b] && !(need_spare[b] && !spare_valid[b]);
    end

    alone = pending & ~together;
    alone_pick = alone & ~(alone - BOUNDARIES'(1));
    boundary_union = (alone_pick & conflict) != '0;
    boundary_keep = '0;
    boundary_drop = '0;
    for (int b = 0; b < BOUNDARIES; b++) begin
      if (alone_pick[b]) begin
        boundary_keep = chosen[b];
        boundary_drop = conflict_group[b];
      end
    end
  end


  // ENGINE
  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_BOUNDARY,
    MODE_SETTLE,
    MODE_FINAL
  } mode_t;

  mode_t                   mode;
  logic                    union_phase;
  logic [GROUP_WIDTH-1:0]  union_keep;
  logic [GROUP_WIDTH-1:0]  union_drop;
  logic                    release_pending;
  logic [5:0]              pending_row;
  logic [5:0]              step_row;
  logic                    any_finishing;
  logic                    scan_decided;
  logic                    engine_ready;
  logic                    map_step;
  logic                    map_apply;
  logic                    boundary_step;
  logic                    decide;
  logic [5:0]              decide_row;
  logic [GROUPS-1:0]       finish_now;
  logic [GROUPS-1:0]       emit_pool;
  logic [GROUPS-1:0]       emit_pick;
  logic [GROUPS-1:0]       candidate_pick;
  logic [GROUPS-1:0]       finishing_pick;
  logic                    end_mark;
  logic                    trailer_load;
  logic                    trailer_done;
  logic                    linked_take;
  logic                    linked_union;
  logic                    unite;
  logic [GROUP_WIDTH-1:0]  unite_keep;
  logic [GROUP_WIDTH-1:0]  unite_drop;
  logic                    unite_third;
  logic                    refill;
  logic [BOUNDARIES-1:0]   refill_slot;
  logic [GROUP_WIDTH-1:0]  free_index;
  logic                    free_found;
  logic [GROUPS-1:0]       alive_base;
  logic [GROUPS-1:0]       reach_mask;     // groups that an owner of the current row can still join
  logic [GROUPS-1:0]       freed;          // groups marked to finish that nothing can reach any more
  logic [GROUPS-1:0]       freed_rest;     // freed groups not sent by the operation in flight
  logic [GROUPS-1:0]       sent_select;    // group that the operation in flight sends if it finishes
  logic                    reach_emit;     // a freed group is read and sent next
  logic                    watch_arm;
  logic [COLUMNS-1:0]      east_closed;
  logic [COLUMNS-1:0]      west_closed;

  // A group marked to finish waits only for the far sides of its owners, so it leaves as soon as
  // they have closed or are placed, ahead of the row end.
  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      east_closed[c] = (east_prev_valid[c] && east_gone[c])
                       || (head_valid[c] && head_kind[c] == KIND_ROW_END && !east_on[c]);
      west_closed[c] = (west_prev_valid[c] && west_gone[c])
                       || (head_valid[c] && head_kind[c] == KIND_ROW_END && !west_on[c]);
    end
    reach_mask = '0;
    for (int b = 0; b < BOUNDARIES; b++) begin
      if (east_prev_valid[b] && !west_closed[b+1] && !west_placed[b+1]) begin
        reach_mask = reach_mask | decode(east_prev_group[b]);
      end
      if (west_prev_valid[b+1] && !east_closed[b] && !east_placed[b]) begin
        reach_mask = reach_mask | decode(west_prev_group[b+1]);
      end
    end
    // The row end heads show the closed sides until the map step, which leaves the marks to the
    // decision when no boundary is pending. The names of a chain's union move a cycle late, and a
    // row end's boundary steps change the owners, so neither is judged.
    freed = (mode == MODE_IDLE && !union_phase && !(all_row_end && active == '0)) ? (marked & ~reach_mask) : '0;
  end

  assign any_finishing = |finishing;
  assign scan_decided = released == 6'd32 || (release_pending && pending_row == 6'd32);
  assign engine_ready = !op_stall && !any_finishing && !union_phase;
  assign engine_free = engine_ready && mode == MODE_IDLE;
  assign map_step = engine_free && all_row_end;
  assign map_apply = map_step && !(|clash);
  assign boundary_step = engine_ready && mode == MODE_BOUNDARY;
  assign settle_now = (boundary_step && !boundary_union)
                      ? (together | (alone_pick & ~(need_spare & ~spare_valid))) : '0;
  assign decide = (map_apply && !(|active)) || (engine_ready && mode == MODE_SETTLE);
  assign decide_row = map_apply ? 6'(head_row[0]) + 6'd1 : step_row;
  // A group that finishes in the cycle of its last accumulate is sent with the sum, which
  // saves the separate read. This holds for a decision and for a marked group whose far sides
  // close in that cycle. Without room in the queue it is sent later as usual.
  assign fuse = op == OP_ACCUMULATE && queue_room != '0
                && (op_emit || (decide && (marked & op_select) != '0) || (freed & op_select) != '0);
  // A marked group that is still open after its accumulate is read once more in the next cycle
  // when the engine has nothing else to issue, and leaves then if it finishes.
  assign watch_send = op == OP_WATCH && queue_room != '0
                      && ((decide && (marked & op_select) != '0) || (freed & op_select) != '0);
  assign watch_request = op == OP_WATCH && (((all_row_end || mode == MODE_SETTLE) && (marked & op_select) != '0)
                                            || (freed & op_select) != '0);
  // The group being accumulated is sent with its sum whenever a decision falls in this cycle.
  always_comb begin
    marked_raw = candidate | (mark_linked ? decode(mark_linked_group) : '0)
                 | (mark_second ? decode(mark_second_group) : '0);
    marked = marked_raw;
    if (pend_fold) begin
      marked[pend_fold_group] = 1'b0;
    end
    if (pend_fold_third) begin
      marked[pend_fold_third_group] = 1'b0;
    end
    if (pend_unite) begin
      marked[pend_keep] = marked_raw[pend_keep] && marked_raw[pend_drop]
                          && (!pend_third || marked_raw[pend_third_group]);
      marked[pend_drop] = 1'b0;
      if (pend_third) begin
        marked[pend_third_group] = 1'b0;
      end
    end
  end
  assign sent_select = ((op == OP_ACCUMULATE || op == OP_WATCH) && queue_room != '0) ? op_select : '0;
  assign finish_now = marked & ~sent_select;
  assign late_finish = ((op == OP_ACCUMULATE && op_emit && !fuse) ? op_select : '0)
                       | ((op_second && op_second_emit && !second_fuse) ? op_second_select : '0);
  // A freed group is read by an emit of its own when the engine is idle. Linked and direct heads
  // go first, and the others wait in their marks.
  assign freed_rest = freed & ~sent_select;
  assign reach_emit = engine_free && linked_head == '0 && !direct_take && !unite && !all_end && freed_rest != '0;
  assign watch_arm = op == OP_ACCUMULATE && !fuse && (marked & op_select) != '0;
  assign candidate_pick = first_one(finish_now);
  // A freed group is emitted only while nothing is finishing, so the two share one pick.
  assign finishing_pick = first_one(any_finishing ? finishing : freed_rest);
  assign emit_pool = decide ? finish_now : finishing;
  assign emit_pick = decide ? candidate_pick : finishing_pick;
  assign end_mark = engine_free && all_end && trigger_count != 2'd0 && op != OP_ACCUMULATE;
  // The counters take a push a cycle late, so the trailer waits for the last record.
  assign trailer_load = engine_ready && mode == MODE_FINAL && op != OP_TRAILER && op != OP_EMIT && op != OP_PASS
                        && op != OP_ACCUMULATE && op != OP_WATCH;
  assign trailer_done = op == OP_TRAILER && group_push;
  assign linked_take = first_linked && !linked_conflict;
  assign linked_union = first_linked && linked_conflict;
  assign unite = linked_union || (map_step && |clash) || (boundary_step && boundary_union);
  assign unite_third = linked_union && linked_third;

  always_comb begin
    unite_keep = linked_group;
    unite_drop = linked_beyond;
    if (map_step) begin
      for (int c = COLUMNS - 1; c >= 0; c--) begin
        if (clash[c]) begin
          unite_keep = clash_keep[c];
          unite_drop = clash_drop[c];
        end
      end
    end else if (boundary_step) begin
      unite_keep = boundary_keep;
      unite_drop = boundary_drop;
    end
  end
  assign trigger_pop = trailer_done;
  assign alive_base = (((op == OP_EMIT && !op_stall) || fuse || watch_send) ? (alive & ~op_select) : alive)
                      & ~(second_fuse ? op_second_select : '0);

  always_comb begin
    pop = pick_first | pick_second | (collect & {COLUMNS{linked_take}}) | (second_pick & {COLUMNS{second_take}})
          | (chain & {COLUMNS{direct_take}});
    if (map_apply || trailer_done) begin
      pop = '1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op <= OP_NONE;
      op_emit <= 1'b0;
      op_select <= '0;
      op_drop <= '0;
      op_third <= '0;
      mode <= MODE_IDLE;
      union_phase <= 1'b0;
      union_keep <= '0;
      union_drop <= '0;
      release_pending <= 1'b0;
      pending_row <= '0;
      step_row <= '0;
      released <= 6'd1;
      alive <= '0;
      fresh <= '0;
      candidate <= '0;
      mark_linked <= 1'b0;
      mark_linked_group <= '0;
      mark_second <= 1'b0;
      mark_second_group <= '0;
      pend_unite <= 1'b0;
      pend_keep <= '0;
      pend_drop <= '0;
      pend_third <= 1'b0;
      pend_third_group <= '0;
      pend_fold <= 1'b0;
      pend_fold_group <= '0;
      pend_fold_third <= 1'b0;
      pend_fold_third_group <= '0;
      finishing <= '0;
      record_valid <= '0;
      record_entry <= '0;
      record_group <= '0;
      east_prev_valid <= '0;
      east_prev_group <= '0;
      west_prev_valid <= '0;
      west_prev_group <= '0;
      west_latched <= '0;
      west_latched_entry <= '0;
      east_latched <= '0;
      east_latched_entry <= '0;
      west_placed <= '0;
      east_placed <= '0;
      pending <= '0;
      spare_valid <= '0;
      spare_group <= '0;
      east_prev_entry <= '0;
      west_prev_entry <= '0;
      east_gone <= '0;
      west_gone <= '0;
      op_second <= 1'b0;
      op_second_emit <= 1'b0;
      op_second_select <= '0;
    end else begin
      // The marks of the last cycle join the others; every later write of this block overrides.
      candidate <= marked;
      mark_linked <= 1'b0;
      mark_second <= 1'b0;
      pend_unite <= 1'b0;
      pend_third <= 1'b0;
      pend_fold <= 1'b0;
      pend_fold_third <= 1'b0;
      // Results of the operation in flight
      if (op == OP_ACCUMULATE) begin
        fresh <= fresh & ~op_select & ~(op_second ? op_second_select : '0);
      end
      alive <= alive_base;
      if (!op_stall) begin
        op <= OP_NONE;
        op_emit <= 1'b0;
        op_select <= '0;
        op_drop <= '0;
        op_third <= '0;
        op_second <= 1'b0;
        op_second_emit <= 1'b0;
        op_second_select <= '0;
      end
      // Every other operation issued in this cycle overrides the watch.
      if (watch_arm) begin
        op <= OP_WATCH;
        op_select <= op_select;
      end
      if (reach_emit) begin
        op <= OP_EMIT;
        op_select <= finishing_pick;
      end
      if (late_finish != '0) begin
        finishing <= finishing | late_finish;
      end

      // The released row moves on once the groups of the decision have all been issued.
      if (release_pending && !any_finishing) begin
        released <= pending_row;
        release_pending <= 1'b0;
      end

      // Finished groups leave first, so that the next row's records can follow them.
      if (!op_stall && (any_finishing || decide)) begin
        if (emit_pool != '0) begin
          op <= OP_EMIT;
          op_select <= emit_pick;
        end
        if (decide) begin
          finishing <= (finish_now & ~candidate_pick) | late_finish;
        end else begin
          finishing <= (finishing & ~finishing_pick) | late_finish;
        end
        // A decision that finishes no group releases the row at once.
        if (decide) begin
          candidate <= '0;
          if (finish_now == '0 && late_finish == '0) begin
            released <= decide_row;
          end else begin
            release_pending <= 1'b1;
            pending_row <= decide_row;
          end
        end
      end

      if (!op_stall && !any_finishing && union_phase) begin
        // Second half of a chain's union: its accumulate has already read both groups.
        union_phase <= 1'b0;
        alive[union_drop] <= 1'b0;
        fresh[union_drop] <= 1'b0;
        candidate[union_drop] <= 1'b0;
        for (int c = 0; c < COLUMNS; c++) begin
          for (int k = 0; k < RECORDS; k++) begin
            if (record_group[c][k] == union_drop) begin
              record_group[c][k] <= union_keep;
            end
          end
          if (east_prev_group[c] == union_drop) begin
            east_prev_group[c] <= union_keep;
          end
          if (west_prev_group[c] == union_drop) begin
            west_prev_group[c] <= union_keep;
          end
        end
      end

      // One-cycle union: both groups are read by the accumulate through the two read paths,
      // and every name of the dropped group is moved now, so the next step sees one group.
      if (unite) begin
        op <= OP_ACCUMULATE;
        op_select <= decode(unite_keep);
        op_drop <= decode(unite_drop);
        alive[unite_drop] <= 1'b0;
        pend_unite <= 1'b1;
        pend_keep <= unite_keep;
        pend_drop <= unite_drop;
        for (int c = 0; c < COLUMNS; c++) begin
          for (int k = 0; k < RECORDS; k++) begin
            if (record_group[c][k] == unite_drop) begin
              record_group[c][k] <= unite_keep;
            end
          end
          if (east_prev_group[c] == unite_drop) begin
            east_prev_group[c] <= unite_keep;
          end
          if (west_prev_group[c] == unite_drop) begin
            west_prev_group[c] <= unite_keep;
          end
        end
      end
      // A union under a pick with records of three or more groups drops a third group as well,
      // read on the third path, and moves its names too.
      if (unite_third) begin
        op_third <= decode(linked_third_group);
        alive[linked_third_group] <= 1'b0;
        pend_third <= 1'b1;
        pend_third_group <= linked_third_group;
        for (int c = 0; c < COLUMNS; c++) begin
          for (int k = 0; k < RECORDS; k++) begin
            if (record_group[c][k] == linked_third_group) begin
              record_group[c][k] <= unite_keep;
            end
          end
          if (east_prev_group[c] == linked_third_group) begin
            east_prev_group[c] <= unite_keep;
          end
          if (west_prev_group[c] == linked_third_group) begin
            west_prev_group[c] <= unite_keep;
          end
        end
      end

      if (map_apply) begin
        for (int c = 0; c < COLUMNS; c++) begin
          for (int k = 0; k < RECORDS; k++) begin
            record_valid[c][k] <= map_valid[c][k] && !duplicate[c][k];
            record_entry[c][k] <= map_entry[c][k];
          end
        end
        west_latched <= west_on;
        west_latched_entry <= west_entry;
        east_latched <= east_on;
        east_latched_entry <= east_entry;
        pending <= active;
        step_row <= 6'(head_row[0]) + 6'd1;
        east_gone <= '0;
        west_gone <= '0;
        for (int b = 0; b < BOUNDARIES; b++) begin
          if (!active[b]) begin
            east_prev_valid[b] <= 1'b0;
            west_prev_valid[b+1] <= 1'b0;
          end
        end
        if (|active) begin
          mode <= MODE_BOUNDARY;
        end
      end

      for (int b = 0; b < BOUNDARIES; b++) begin
        if (settle_now[b]) begin
          for (int k = 0; k < RECORDS; k++) begin
            if (east_new[b] && east_slot[b][k]) begin
              record_valid[b][k] <= 1'b1;
              record_entry[b][k] <= east_latched_entry[b];
              record_group[b][k] <= resolved[b];
            end
            if (west_new[b] && west_slot[b+1][k]) begin
              record_valid[b+1][k] <= 1'b1;
              record_entry[b+1][k] <= west_latched_entry[b+1];
              record_group[b+1][k] <= resolved[b];
            end
          end
          east_prev_valid[b] <= east_owner[b];
          east_prev_group[b] <= resolved[b];
          east_prev_entry[b] <= east_latched_entry[b];
          west_prev_valid[b+1] <= west_owner[b];
          west_prev_group[b+1] <= resolved[b];
          west_prev_entry[b+1] <= west_latched_entry[b+1];
          candidate[resolved[b]] <= 1'b0;
          if (need_spare[b]) begin
            spare_valid[b] <= 1'b0;
          end
        end
      end
      if (boundary_step && !boundary_union) begin
        pending <= pending & ~settle_now;
        if ((pending & ~settle_now) == '0) begin
          mode <= MODE_SETTLE;
        end
      end

      if (engine_ready && mode == MODE_SETTLE) begin
        mode <= MODE_IDLE;
      end

      if (end_mark) begin
        // End of the scan: every group left finishes. Empty groups are given back, but the
        // spares stay alive for the first row end of the next trigger.
        finishing <= alive_base & ~fresh;
        alive <= (alive_base & ~fresh) | spare_alive;
        mode <= MODE_FINAL;
      end

      if (trailer_load) begin
        op <= OP_TRAILER;
      end

      if (linked_take) begin
        if (linked_found) begin
          op <= OP_ACCUMULATE;
          op_select <= decode(linked_group);
          // The folded group is read on the drop path, and its names move to the kept group now.
          if (fold) begin
            op_drop <= decode(fold_group);
            alive[fold_group] <= 1'b0;
            pend_fold <= 1'b1;
            pend_fold_group <= fold_group;
            for (int c = 0; c < COLUMNS; c++) begin
              for (int k = 0; k < RECORDS; k++) begin
                if (record_group[c][k] == fold_group) begin
                  record_group[c][k] <= linked_group;
                end
              end
              if (east_prev_group[c] == fold_group) begin
                east_prev_group[c] <= linked_group;
              end
              if (west_prev_group[c] == fold_group) begin
                west_prev_group[c] <= linked_group;
              end
            end
          end
          if (fold_third) begin
            op_third <= decode(fold_third_group);
            alive[fold_third_group] <= 1'b0;
            pend_fold_third <= 1'b1;
            pend_fold_third_group <= fold_third_group;
            for (int c = 0; c < COLUMNS; c++) begin
              for (int k = 0; k < RECORDS; k++) begin
                if (record_group[c][k] == fold_third_group) begin
                  record_group[c][k] <= linked_group;
                end
              end
              if (east_prev_group[c] == fold_third_group) begin
                east_prev_group[c] <= linked_group;
              end
              if (west_prev_group[c] == fold_third_group) begin
                west_prev_group[c] <= linked_group;
              end
            end
          end
          for (int c = 0; c < COLUMNS; c++) begin
            for (int k = 0; k < RECORDS; k++) begin
              if (linked_match[c][k]) begin
                record_valid[c][k] <= 1'b0;
              end
            end
          end
          // A group that no owner of this row can reach finishes at once. Once the last row
          // end is decided nothing can reach it, even before the released row moves on.
          if (linked_last && linked_waits && !scan_decided) begin
            mark_linked <= 1'b1;
            mark_linked_group <= linked_group;
          end
          if (linked_last && !(linked_waits && !scan_decided)) begin
            op_emit <= 1'b1;
          end
          east_gone <= east_gone_now;
          west_gone <= west_gone_now;
          for (int c = 0; c < COLUMNS; c++) begin
            if (linked_pick[c] && head_west_side[c]) begin
              west_prev_valid[c] <= 1'b1;
              west_prev_group[c] <= linked_group;
              west_placed[c] <= 1'b1;
            end
            if (linked_pick[c] && head_east_side[c]) begin
              east_prev_valid[c] <= 1'b1;
              east_prev_group[c] <= linked_group;
              east_placed[c] <= 1'b1;
            end
            if (chain_with_pick && lowest_chain[c] && direct_west[c]) begin
              west_prev_valid[c] <= 1'b1;
              west_prev_group[c] <= linked_group;
              west_placed[c] <= 1'b1;
            end
            if (chain_with_pick && lowest_chain[c] && direct_east[c]) begin
              east_prev_valid[c] <= 1'b1;
              east_prev_group[c] <= linked_group;
              east_placed[c] <= 1'b1;
            end
          end
        end else begin
          op <= OP_PASS;
        end
      end

      if (second_take) begin
        op_second <= 1'b1;
        op_second_select <= decode(second_group);
        for (int c = 0; c < COLUMNS; c++) begin
          for (int k = 0; k < RECORDS; k++) begin
            if (second_pick[c] && head_match[c][k]) begin
              record_valid[c][k] <= 1'b0;
            end
          end
        end
        if (second_last && second_waits && !scan_decided) begin
          mark_second <= 1'b1;
          mark_second_group <= second_group;
        end
        if (second_last && !(second_waits && !scan_decided)) begin
          op_second_emit <= 1'b1;
        end
      end

      // The names of the east group are moved in the union's second half, which holds the
      // engine for that cycle.
      if (direct_take && direct_conflict) begin
        op_drop <= decode(outer_east_group);
        union_phase <= 1'b1;
        union_keep <= outer_west_group;
        union_drop <= outer_east_group;
      end

      if (direct_take) begin
        op <= OP_ACCUMULATE;
        op_select <= decode(direct_group);
        op_emit <= direct_last;
        // A group that waits only for a far side finishes with the row end of row 31. Every
        // owner still open there is settled by a boundary step, which clears the mark.
        candidate[direct_group] <= direct_unnamed && !direct_last;
        for (int c = 0; c < COLUMNS; c++) begin
          if (chain[c] && direct_west[c]) begin
            west_prev_valid[c] <= 1'b1;
            west_prev_group[c] <= direct_group;
            west_placed[c] <= 1'b1;
          end
          if (chain[c] && direct_east[c]) begin
            east_prev_valid[c] <= 1'b1;
            east_prev_group[c] <= direct_group;
            east_placed[c] <= 1'b1;
          end
        end
      end

      // Spare groups, taken alive and empty so that they never count as free. A boundary step
      // takes only the spares of the boundaries it settles.
      if (direct_take && !outer_west_valid && !outer_east_valid) begin
        spare_valid <= spare_valid & ~direct_spare;
      end
      if (refill) begin
        for (int b = 0; b < BOUNDARIES; b++) begin
          if (refill_slot[b]) begin
            spare_valid[b] <= 1'b1;
            spare_group[b] <= free_index;
          end
        end
        alive[free_index] <= 1'b1;
        fresh[free_index] <= 1'b1;
      end

      // Groups marked to finish that nothing can reach any more leave ahead of the row end.
      for (int g = 0; g < GROUPS; g++) begin
        if ((reach_emit && finishing_pick[g]) || ((fuse || watch_send) && op_select[g])) begin
          candidate[g] <= 1'b0;
        end
      end

      // Next trigger
      if (trailer_done) begin
        mode <= MODE_IDLE;
        released <= 6'd1;
        release_pending <= 1'b0;
        candidate <= '0;
        record_valid <= '0;
        east_prev_valid <= '0;
        west_prev_valid <= '0;
        west_placed <= '0;
        east_placed <= '0;
      end
    end
  end

  // Operand of the next operation
  always_ff @(posedge clk) begin
    if (!op_stall) begin
      if (linked_take || direct_take) begin
        op_operand <= first_group;
      end else begin
        op_operand <= EMPTY_GROUP;
      end
    end
    if (second_take) begin
      op_second_operand <= second_part;
    end
  end

  // FREE GROUPS
  logic [GROUPS-1:0] free_vector;
  logic [GROUPS-1:0] free_first;

  assign refill_slot = ~spare_valid & (spare_valid + BOUNDARIES'(1));
  assign refill = spare_valid != '1 && free_found && mode != MODE_FINAL && !all_end;

  // The group taken by this cycle's refill is still free in alive, so it is masked out of the
  // next registered index.
  always_comb begin
    free_vector = ~alive & ~(refill ? decode(free_index) : '0);
    free_first = first_one(free_vector);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_index <= '0;
      free_found <= 1'b0;
    end else begin
      free_found <= |free_first;
      free_index <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (free_first[g]) begin
          free_index <= GROUP_WIDTH'(g);
        end
      end
    end
  end

  // COUNTERS
  logic [1:0] pushes;
  logic       first_push;
  logic       second_push;

  assign first_push = first_interior;
  assign second_push = second_interior;
  assign pushes = 2'(group_push && op != OP_TRAILER) + 2'(second_group_push) + 2'(first_push) + 2'(second_push);

  logic [9:0] row_overflow_sum;
  logic [1:0] pushes_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count <= '0;
      overflow_count <= '0;
      row_overflow_sum <= '0;
      pushes_late <= '0;
    end else begin
      logic [10:0] count_next;
      logic [10:0] overflow_next;
      count_next = (trailer_done ? 11'd0 : 11'(record_count)) + 11'(pushes_late);
      pushes_late <= pushes;
      record_count <= (count_next > 11'd1023) ? 10'd1023 : count_next[9:0];
      overflow_next = (trailer_done ? 11'd0 : 11'(overflow_count))
                      + 11'(row_overflow_sum)
                      + 11'(op == OP_PASS && group_push);
      row_overflow_sum <= map_apply ? overflow_sum : 10'd0;
      overflow_count <= (overflow_next > 11'd255) ? 8'd255 : overflow_next[7:0];
    end
  end

  // OUTPUT QUEUE
  logic [QUEUE_WIDTH-1:0] port_first;
  logic [QUEUE_WIDTH-1:0] port_second;
  logic                   push_first;
  logic                   push_second;
  logic                   queue_valid;
  logic [QUEUE_WIDTH-1:0] queue_head;
  logic                   queue_pop;
  logic [QUEUE_WIDTH-1:0] interior_first;
  logic [QUEUE_WIDTH-1:0] interior_second;

  always_comb begin
    interior_first = {1'b0, current.tag, first_body};
    interior_second = {1'b0, current.tag, second_body};
    if (group_push && second_group_push) begin
      port_first = group_entry;
      port_second = second_entry;
      push_first = 1'b1;
      push_second = 1'b1;
    end else if (group_push) begin
      port_first = group_entry;
      port_second = interior_first;
      push_first = 1'b1;
      push_second = first_push;
    end else if (second_group_push) begin
      port_first = second_entry;
      port_second = interior_first;
      push_first = 1'b1;
      push_second = first_push;
    end else begin
      port_first = interior_first;
      port_second = interior_second;
      push_first = first_push;
      push_second = second_push;
    end
  end

  // An empty queue is passed by, straight into the output register.
  logic                   out_load;
  logic                   bypass;
  logic                   queue_push_first;
  logic                   queue_push_second;
  logic [QUEUE_WIDTH-1:0] queue_data_first;
  logic [QUEUE_WIDTH-1:0] out_next;

  assign out_load = !m_axis_tvalid || m_axis_tready;
  assign bypass = out_load && !queue_valid && push_first;
  assign queue_pop = out_load && queue_valid;
  assign queue_push_first = bypass ? push_second : push_first;
  assign queue_push_second = !bypass && push_second;
  assign queue_data_first = bypass ? port_second : port_first;
  assign out_next = queue_valid ? queue_head : port_first;

  hmm_merge_queue #(
    .DEPTH(QUEUE_DEPTH),
    .WIDTH(QUEUE_WIDTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push_first (queue_push_first),
    .data_first (queue_data_first),
    .push_second(queue_push_second),
    .data_second(port_second),
    .count      (queue_count),
    .head_valid (queue_valid),
    .head       (queue_head),
    .pop        (queue_pop)
  );

  // BACK-PRESSURE
  // A scanner keeps its reports while the input buffer is full, so a burst holds the scan
  // only when a scanner has waited for some cycles in a row. A scanner whose row end is at
  // the head waits for a slower scanner, and the hold keeps the others from running ahead.
  // A scanner behind a partial waits for the accumulates, which catch up within the next
  // rows, so it waits longer before the hold. A full queue holds the scan, and the records
  // still on their way wait in the input buffers. While the output is stalled the hold
  // comes HOLD_ROOM places early, so that those records do not block the scanners.
  logic [COLUMNS-1:0][3:0] blocked;
  logic [COLUMNS-1:0]      blocked_long;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocked <= '0;
    end else begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (!(report_valid[c] && !report_ready[c])) begin
          blocked[c] <= '0;
        end else if (!blocked_long[c]) begin
          blocked[c] <= blocked[c] + 4'd1;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (head_valid[c] && head_kind[c] == KIND_ROW_END) begin
        blocked_long[c] = report_valid[c] && !report_ready[c] && blocked[c] >= 4'(HOLD_AFTER - 1);
      end else begin
        blocked_long[c] = report_valid[c] && !report_ready[c] && blocked[c] >= 4'(HOLD_BUSY - 1);
      end
    end
  end

  // OUTPUT REGISTER
  logic       out_clk;
  logic [7:0] out_overflow;

  hmm_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (queue_pop || bypass),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  // The last bit is reset, so that it is known while tvalid is low.
  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
    end else begin
      m_axis_tlast <= out_next[QUEUE_WIDTH-1];
    end
  end

  always_ff @(posedge out_clk) begin
    m_axis_tdata[4:0] <= out_next[BODY_WIDTH +: TAG_WIDTH];
    if (out_next[QUEUE_WIDTH-1]) begin
      m_axis_tdata[48:5] <= {26'd0, out_next[17:0]};
    end else begin
      m_axis_tdata[48:5] <= out_next[BODY_WIDTH-1:0];
    end
    out_overflow <= out_next[25:18];
  end

  assign m_axis_tdata[63:49] = '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      hold <= 1'b0;
      stat_trailer <= 1'b0;
      stat_mismatch <= 1'b0;
      stat_discarded <= 1'b0;
      stat_overflow <= '0;
    end else begin
      if (queue_pop || bypass) begin
        m_axis_tvalid <= 1'b1;
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end
      hold <= |blocked_long || queue_room == '0 || (!m_axis_tready && queue_room <= COUNT_WIDTH'(HOLD_ROOM));
      stat_trailer <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
      stat_mismatch <= m_axis_tdata[20];
      stat_discarded <= m_axis_tdata[21];
      stat_overflow <= out_overflow;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int c = 1; c < COLUMNS; c++) begin
        assert (!all_row_end || head_row[c] == head_row[0]);
      end
      assert (!(op == OP_ACCUMULATE && !(|(alive & op_select))));
      assert (!(trigger_valid && trigger_count == 2'd2 && !trigger_pop));
      assert (!(op == OP_EMIT && !(|(alive & op_select))));
      assert (!(op_second && (op != OP_ACCUMULATE || !(|(alive & op_second_select)) || (op_second_select & op_select) != '0)));
      assert (!(op_second && (op_third != '0 || (op_second_select & op_drop) != '0)));
    end
  end

endmodule
