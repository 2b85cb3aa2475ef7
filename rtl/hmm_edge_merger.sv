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
  localparam int SLOTS = COLUMNS * ENTRIES;
  // A group with no open member is finished at the row end that leaves it so. At a row
  // end every open entry belongs to a row that keeps the bound, so at most DEPTH entries
  // per bank carry a group, plus one held for each side of a boundary from the last row.
  localparam int GROUPS = COLUMNS * DEPTH + 2 * COLUMNS;
  localparam int GROUP_WIDTH = $clog2(GROUPS);
  localparam int ITEM_WIDTH = 48 + 5 * ENTRIES;
  localparam int INPUT_DEPTH = 2;
  localparam int QUEUE_WIDTH = $clog2(QUEUE_DEPTH);

  localparam logic [1:0] KIND_PARTIAL = 2'd0;
  localparam logic [1:0] KIND_ROW_END = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  typedef struct packed {
    logic [4:0] north;
    logic [4:0] south;
    logic [9:0] west;
    logic [9:0] east;
    logic [6:0] count;
    logic [11:0] charge;
  } group_t;

  localparam group_t EMPTY_GROUP = '{north: 5'd31, south: 5'd0, west: 10'd1023, east: 10'd0,
                                     count: 7'd0, charge: 12'd0};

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

  function automatic logic [63:0] cluster_record(group_t g, logic [TAG_WIDTH-1:0] tag);
    logic [63:0] result;
    logic [9:0]  width;
    logic [4:0]  height;
    width = g.east - g.west;
    height = g.south - g.north;
    result = '0;
    result[4:0] = tag;
    result[14:5] = g.west;
    result[19:15] = g.north;
    result[24:20] = (width > 10'd31) ? 5'd31 : width[4:0];
    result[29:25] = height;
    result[36:30] = g.count;
    result[48:37] = g.charge;
    return result;
  endfunction

  // INPUT BUFFERS
  // Two items per scanner, with a registered ready that is high while one more fits.
  logic [COLUMNS-1:0][INPUT_DEPTH-1:0][ITEM_WIDTH-1:0] input_item;
  logic [COLUMNS-1:0][1:0]                             input_count;
  logic [COLUMNS-1:0]                                  head_valid;
  logic [COLUMNS-1:0][ITEM_WIDTH-1:0]                  head;
  logic [COLUMNS-1:0]                                  pop;
  logic [COLUMNS-1:0]                                  push;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      push[c] = report_valid[c] && report_ready[c];
      head_valid[c] = (input_count[c] != 2'd0);
      head[c] = input_item[c][0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_count <= '0;
      report_ready <= '0;
    end else begin
      for (int c = 0; c < COLUMNS; c++) begin
        input_count[c] <= input_count[c] + 2'(push[c]) - 2'(pop[c]);
        report_ready[c] <= (input_count[c] + 2'(push[c]) - 2'(pop[c])) < 2'(INPUT_DEPTH);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (pop[c]) begin
        input_item[c][0] <= input_item[c][1];
      end
      if (push[c]) begin
        if (input_count[c] == 2'd0 || (input_count[c] == 2'd1 && pop[c])) begin
          input_item[c][0] <= report_data[REPORT_WIDTH*c +: ITEM_WIDTH];
        end else begin
          input_item[c][1] <= report_data[REPORT_WIDTH*c +: ITEM_WIDTH];
        end
      end
    end
  end

  // Fields of the heads
  logic [COLUMNS-1:0][1:0]             head_kind;
  logic [COLUMNS-1:0][INDEX_WIDTH-1:0] head_entry;
  logic [COLUMNS-1:0]                  head_linked;
  group_t [COLUMNS-1:0]                head_group;
  logic [COLUMNS-1:0]                  head_west_valid;
  logic [COLUMNS-1:0][INDEX_WIDTH-1:0] head_west_entry;
  logic [COLUMNS-1:0]                  head_east_valid;
  logic [COLUMNS-1:0][INDEX_WIDTH-1:0] head_east_entry;
  logic [COLUMNS-1:0][6:0]             head_overflow;
  logic [COLUMNS-1:0]                  head_linked_merge;
  logic [COLUMNS-1:0][ENTRIES-1:0]                  head_dest_valid;
  logic [COLUMNS-1:0][ENTRIES-1:0][INDEX_WIDTH-1:0] head_dest_entry;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      head_kind[c] = head[c][1:0];
      head_entry[c] = head[c][2 +: INDEX_WIDTH];
      head_linked[c] = head[c][11];
      head_group[c].north = head[c][54:50];
      head_group[c].south = head[c][49:45];
      head_group[c].west = 10'(c * 128) + 10'(head[c][44:38]);
      head_group[c].east = 10'(c * 128) + 10'(head[c][37:31]);
      head_group[c].count = head[c][30:24];
      head_group[c].charge = head[c][23:12];
      head_west_valid[c] = head[c][24];
      head_west_entry[c] = head[c][25 +: INDEX_WIDTH];
      head_east_valid[c] = head[c][29];
      head_east_entry[c] = head[c][30 +: INDEX_WIDTH];
      head_overflow[c] = head[c][40:34];
      head_linked_merge[c] = head[c][41];
      for (int e = 0; e < ENTRIES; e++) begin
        head_dest_valid[c][e] = head[c][48 + 5 * e + 4];
        head_dest_entry[c][e] = head[c][48 + 5 * e +: INDEX_WIDTH];
      end
    end
  end

  // GROUP STATE
  logic [COLUMNS-1:0][ENTRIES-1:0]                  slot_valid;
  logic [COLUMNS-1:0][ENTRIES-1:0][GROUP_WIDTH-1:0] slot_group;
  logic [COLUMNS-1:0]                               east_prev_valid;
  logic [COLUMNS-1:0][GROUP_WIDTH-1:0]              east_prev_group;
  logic [COLUMNS-1:0]                               west_prev_valid;
  logic [COLUMNS-1:0][GROUP_WIDTH-1:0]              west_prev_group;
  logic [GROUPS-1:0]                                group_valid;
  logic [GROUPS-1:0]                                group_touched;
  group_t                                           group_acc [GROUPS];

  // ENGINE
  // Items are taken in scan order: the partials of a row, then the row end of all eight
  // scanners together, then the next row. Records therefore leave in closing-row order.
  typedef enum logic [3:0] {
    RUN,
    MAP_SERIAL,
    MAP_APPLY,
    BOUNDARY,
    CHECK,
    FINISH_ALL,
    TRAILER,
    UNION_READ,
    UNION_WRITE
  } state_t;

  state_t                   state;
  state_t                   union_return;
  logic [2:0]               map_column;
  logic [INDEX_WIDTH-1:0]   map_entry;
  logic [2:0]               boundary;
  logic [GROUP_WIDTH-1:0]   union_keep;
  logic [GROUP_WIDTH-1:0]   union_drop;
  group_t                   union_buffer;
  logic [9:0]               record_count;
  logic [7:0]               overflow_count;

  // Trigger descriptors
  trigger_t [1:0]           trigger_store;
  logic [1:0]               trigger_count;
  trigger_t                 current;

  assign current = trigger_store[0];

  // Output queue
  logic [QUEUE_DEPTH-1:0][64:0] queue;
  logic [QUEUE_WIDTH:0]         queue_count;
  logic                         queue_push;
  logic [64:0]                  queue_in;
  logic                         queue_pop;

  // Group read port and comparisons
  logic [GROUP_WIDTH-1:0]   read_index;
  group_t                   read_group;
  logic [GROUP_WIDTH-1:0]   compare_group;
  logic                     group_open;
  logic [GROUPS-1:0]        free_group;
  logic [GROUP_WIDTH-1:0]   first_free;
  logic                     any_free;
  logic [GROUP_WIDTH-1:0]   first_touched;
  logic                     any_touched;
  logic [GROUP_WIDTH-1:0]   first_group;

  assign read_group = group_acc[read_index];

  // The searches over all groups are registered and checked again before use, because
  // an unregistered search lies in front of the group read port.
  logic [GROUP_WIDTH-1:0]   free_index;
  logic                     free_ready;
  logic [GROUP_WIDTH-1:0]   touched_index;
  logic                     touched_ready;
  logic [GROUP_WIDTH-1:0]   group_index;
  logic                     group_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_index <= '0;
      touched_index <= '0;
      group_index <= '0;
    end else begin
      free_index <= first_free;
      touched_index <= first_touched;
      group_index <= first_group;
    end
  end

  assign free_ready = any_free && !group_valid[free_index];
  assign touched_ready = group_touched[touched_index] && group_valid[touched_index];
  assign group_ready = group_valid[group_index];

  always_comb begin
    group_open = 1'b0;
    for (int c = 0; c < COLUMNS; c++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (slot_valid[c][e] && slot_group[c][e] == compare_group) begin
          group_open = 1'b1;
        end
      end
    end
    free_group = ~group_valid;
    first_free = '0;
    any_free = 1'b0;
    first_touched = '0;
    any_touched = 1'b0;
    first_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (free_group[g]) begin
        first_free = GROUP_WIDTH'(g);
        any_free = 1'b1;
      end
      if (group_touched[g] && group_valid[g]) begin
        first_touched = GROUP_WIDTH'(g);
        any_touched = 1'b1;
      end
      if (group_valid[g]) begin
        first_group = GROUP_WIDTH'(g);
      end
    end
  end

  // Head selection
  logic [COLUMNS-1:0] partial_head;
  logic [2:0]         partial_column;
  logic               any_partial;
  logic               all_row_end;
  logic               all_end;

  always_comb begin
    any_partial = 1'b0;
    partial_column = '0;
    all_row_end = 1'b1;
    all_end = 1'b1;
    for (int c = COLUMNS - 1; c >= 0; c--) begin
      partial_head[c] = head_valid[c] && head_kind[c] == KIND_PARTIAL;
      if (partial_head[c]) begin
        any_partial = 1'b1;
        partial_column = 3'(c);
      end
      if (!(head_valid[c] && head_kind[c] == KIND_ROW_END)) begin
        all_row_end = 1'b0;
      end
      if (!(head_valid[c] && head_kind[c] == KIND_END)) begin
        all_end = 1'b0;
      end
    end
  end

  // Map of one scanner: the first source with a group wins.
  logic [ENTRIES-1:0]                  map_new_valid;
  logic [ENTRIES-1:0][GROUP_WIDTH-1:0] map_new_group;
  logic                                map_winner_valid;
  logic [GROUP_WIDTH-1:0]              map_winner_group;
  logic [COLUMNS-1:0]                  column_has_slot;
  logic [2:0]                          next_map_column;
  logic                                more_map_columns;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      map_new_valid[i] = 1'b0;
      map_new_group[i] = '0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (slot_valid[map_column][e] && head_dest_valid[map_column][e]
            && head_dest_entry[map_column][e] == INDEX_WIDTH'(i)) begin
          map_new_valid[i] = 1'b1;
          map_new_group[i] = slot_group[map_column][e];
        end
      end
    end
    map_winner_valid = 1'b0;
    map_winner_group = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (INDEX_WIDTH'(e) < map_entry && slot_valid[map_column][e] && head_dest_valid[map_column][e]
          && head_dest_entry[map_column][e] == head_dest_entry[map_column][map_entry]) begin
        map_winner_valid = 1'b1;
        map_winner_group = slot_group[map_column][e];
      end
    end
    for (int c = 0; c < COLUMNS; c++) begin
      column_has_slot[c] = (|slot_valid[c]) || head_linked_merge[c];
    end
    more_map_columns = 1'b0;
    next_map_column = '0;
    for (int c = COLUMNS - 1; c >= 0; c--) begin
      if (3'(c) > map_column && column_has_slot[c]) begin
        more_map_columns = 1'b1;
        next_map_column = 3'(c);
      end
    end
  end

  // Boundary b joins bank b column 127 and bank b+1 column 0.
  logic                   east_now;
  logic                   west_now;
  logic [INDEX_WIDTH-1:0] east_slot;
  logic [INDEX_WIDTH-1:0] west_slot;
  logic [3:0]             candidate_valid;
  logic [3:0][GROUP_WIDTH-1:0] candidate_group;
  logic                   conflict;
  logic [GROUP_WIDTH-1:0] conflict_keep;
  logic [GROUP_WIDTH-1:0] conflict_drop;
  logic                   have_group;
  logic [GROUP_WIDTH-1:0] chosen_group;
  logic [COLUMNS-2:0]     boundary_busy;
  logic [2:0]             next_boundary;
  logic                   more_boundaries;
  logic [2:0]             first_boundary;
  logic                   any_boundary;

  always_comb begin
    east_now = head_east_valid[boundary];
    east_slot = head_east_entry[boundary];
    west_now = head_west_valid[3'(boundary + 3'd1)];
    west_slot = head_west_entry[3'(boundary + 3'd1)];
    candidate_valid[0] = east_now && slot_valid[boundary][east_slot];
    candidate_group[0] = slot_group[boundary][east_slot];
    candidate_valid[1] = west_now && slot_valid[3'(boundary + 3'd1)][west_slot];
    candidate_group[1] = slot_group[3'(boundary + 3'd1)][west_slot];
    candidate_valid[2] = east_now && west_prev_valid[3'(boundary + 3'd1)];
    candidate_group[2] = west_prev_group[3'(boundary + 3'd1)];
    candidate_valid[3] = west_now && east_prev_valid[boundary];
    candidate_group[3] = east_prev_group[boundary];
    have_group = 1'b0;
    chosen_group = '0;
    for (int j = 3; j >= 0; j--) begin
      if (candidate_valid[j]) begin
        have_group = 1'b1;
        chosen_group = candidate_group[j];
      end
    end
    conflict = 1'b0;
    conflict_keep = chosen_group;
    conflict_drop = chosen_group;
    for (int j = 0; j < 4; j++) begin
      if (candidate_valid[j] && candidate_group[j] != chosen_group) begin
        conflict = 1'b1;
        conflict_drop = candidate_group[j];
      end
    end
    for (int b = 0; b < COLUMNS - 1; b++) begin
      boundary_busy[b] = head_east_valid[b] || head_west_valid[b+1];
    end
    more_boundaries = 1'b0;
    next_boundary = '0;
    any_boundary = 1'b0;
    first_boundary = '0;
    for (int b = COLUMNS - 2; b >= 0; b--) begin
      if (3'(b) > boundary && boundary_busy[b]) begin
        more_boundaries = 1'b1;
        next_boundary = 3'(b);
      end
      if (boundary_busy[b]) begin
        any_boundary = 1'b1;
        first_boundary = 3'(b);
      end
    end
  end

  // Read port address
  always_comb begin
    read_index = touched_index;
    compare_group = touched_index;
    case (state)
      RUN: begin
        read_index = slot_group[partial_column][head_entry[partial_column]];
      end
      UNION_READ: begin
        read_index = union_drop;
        compare_group = union_drop;
      end
      UNION_WRITE: begin
        read_index = union_keep;
        compare_group = union_drop;
      end
      FINISH_ALL: begin
        read_index = group_index;
      end
      default: begin
      end
    endcase
  end

  // Engine sequence
  logic [TAG_WIDTH-1:0] tag;
  logic [6:0]           row_overflow_sum;

  assign tag = current.tag;

  always_comb begin
    row_overflow_sum = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      row_overflow_sum = row_overflow_sum + head_overflow[c];
    end
  end

  logic queue_room;
  logic input_full;
  logic quiet_row_end;

  // A row end with no group, no owner and no waiting group takes one cycle.
  assign quiet_row_end = !(|column_has_slot) && !any_boundary && !any_touched;
  assign queue_room = (queue_count < (QUEUE_WIDTH + 1)'(QUEUE_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RUN;
      union_return <= RUN;
      map_column <= '0;
      map_entry <= '0;
      boundary <= '0;
      union_keep <= '0;
      union_drop <= '0;
      slot_valid <= '0;
      slot_group <= '0;
      east_prev_valid <= '0;
      east_prev_group <= '0;
      west_prev_valid <= '0;
      west_prev_group <= '0;
      group_valid <= '0;
      group_touched <= '0;
      record_count <= '0;
      overflow_count <= '0;
    end else begin
      case (state)
        RUN: begin
          if (any_partial) begin
            if (head_linked[partial_column] && slot_valid[partial_column][head_entry[partial_column]]) begin
              group_touched[read_index] <= 1'b1;
            end else if (queue_room) begin
              record_count <= (record_count == 10'd1023) ? record_count : record_count + 10'd1;
              if (head_linked[partial_column]) begin
                overflow_count <= (overflow_count == 8'd255) ? overflow_count : overflow_count + 8'd1;
              end
            end
          end else if (all_row_end && trigger_count != 2'd0) begin
            overflow_count <= ((9'(overflow_count) + 9'(row_overflow_sum)) > 9'd255) ? 8'd255
                              : overflow_count + 8'(row_overflow_sum);
            map_column <= '0;
            map_entry <= '0;
            if (quiet_row_end) begin
              east_prev_valid <= '0;
              west_prev_valid <= '0;
            end else begin
              state <= head_linked_merge[0] ? MAP_SERIAL : MAP_APPLY;
            end
          end else if (all_end && trigger_count != 2'd0) begin
            state <= FINISH_ALL;
          end
        end

        // Several entries with groups merged inside one scanner: unite their groups first.
        MAP_SERIAL: begin
          if (slot_valid[map_column][map_entry] && head_dest_valid[map_column][map_entry]
              && map_winner_valid && map_winner_group != slot_group[map_column][map_entry]) begin
            union_keep <= map_winner_group;
            union_drop <= slot_group[map_column][map_entry];
            union_return <= MAP_SERIAL;
            state <= UNION_READ;
          end else if (map_entry == INDEX_WIDTH'(ENTRIES - 1)) begin
            state <= MAP_APPLY;
          end else begin
            map_entry <= map_entry + 1'b1;
          end
        end

        MAP_APPLY: begin
          slot_valid[map_column] <= map_new_valid;
          slot_group[map_column] <= map_new_group;
          map_entry <= '0;
          if (more_map_columns) begin
            map_column <= next_map_column;
            state <= head_linked_merge[next_map_column] ? MAP_SERIAL : MAP_APPLY;
          end else begin
            boundary <= first_boundary;
            state <= any_boundary ? BOUNDARY : CHECK;
          end
        end

        BOUNDARY: begin
          if (conflict) begin
            union_keep <= conflict_keep;
            union_drop <= conflict_drop;
            union_return <= BOUNDARY;
            state <= UNION_READ;
          end else if (have_group || free_ready) begin
            if (!have_group) begin
              group_valid[free_index] <= 1'b1;
              group_touched[free_index] <= 1'b0;
            end
            if (east_now) begin
              slot_valid[boundary][east_slot] <= 1'b1;
              slot_group[boundary][east_slot] <= have_group ? chosen_group : free_index;
            end
            if (west_now) begin
              slot_valid[3'(boundary + 3'd1)][west_slot] <= 1'b1;
              slot_group[3'(boundary + 3'd1)][west_slot] <= have_group ? chosen_group : free_index;
            end
            if (more_boundaries) begin
              boundary <= next_boundary;
            end else begin
              state <= CHECK;
            end
          end else if (!any_free) begin
            // No group left: the owners stay without one and leave as split records.
            if (more_boundaries) begin
              boundary <= next_boundary;
            end else begin
              state <= CHECK;
            end
          end
        end

        CHECK: begin
          if (touched_ready) begin
            if (group_open) begin
              group_touched[touched_index] <= 1'b0;
            end else if (queue_room) begin
              group_touched[touched_index] <= 1'b0;
              group_valid[touched_index] <= 1'b0;
              record_count <= (record_count == 10'd1023) ? record_count : record_count + 10'd1;
            end
          end else if (!any_touched) begin
            // Row end done: keep this row's owners for the diagonal joins of the next row.
            for (int c = 0; c < COLUMNS; c++) begin
              east_prev_valid[c] <= head_east_valid[c] && slot_valid[c][head_east_entry[c]] && (c < COLUMNS - 1);
              east_prev_group[c] <= slot_group[c][head_east_entry[c]];
              west_prev_valid[c] <= head_west_valid[c] && slot_valid[c][head_west_entry[c]] && (c > 0);
              west_prev_group[c] <= slot_group[c][head_west_entry[c]];
            end
            state <= RUN;
          end
        end

        FINISH_ALL: begin
          if (|group_valid) begin
            if (group_ready && queue_room) begin
              group_valid[group_index] <= 1'b0;
              group_touched[group_index] <= 1'b0;
              record_count <= (record_count == 10'd1023) ? record_count : record_count + 10'd1;
            end
          end else begin
            state <= TRAILER;
          end
        end

        TRAILER: begin
          if (queue_room) begin
            record_count <= '0;
            overflow_count <= '0;
            slot_valid <= '0;
            east_prev_valid <= '0;
            west_prev_valid <= '0;
            state <= RUN;
          end
        end

        UNION_READ: begin
          state <= UNION_WRITE;
        end

        UNION_WRITE: begin
          group_valid[union_drop] <= 1'b0;
          group_touched[union_drop] <= 1'b0;
          if (group_touched[union_drop]) begin
            group_touched[union_keep] <= 1'b1;
          end
          for (int c = 0; c < COLUMNS; c++) begin
            for (int e = 0; e < ENTRIES; e++) begin
              if (slot_group[c][e] == union_drop) begin
                slot_group[c][e] <= union_keep;
              end
            end
            if (east_prev_group[c] == union_drop) begin
              east_prev_group[c] <= union_keep;
            end
            if (west_prev_group[c] == union_drop) begin
              west_prev_group[c] <= union_keep;
            end
          end
          state <= union_return;
        end

        default: begin
          state <= RUN;
        end
      endcase
    end
  end

  // Pops of the input buffers
  always_comb begin
    pop = '0;
    if (state == RUN && any_partial) begin
      if ((head_linked[partial_column] && slot_valid[partial_column][head_entry[partial_column]]) || queue_room) begin
        pop[partial_column] = 1'b1;
      end
    end
    if (state == CHECK && !touched_ready && !any_touched) begin
      pop = '1;
    end
    if (state == RUN && !any_partial && all_row_end && trigger_count != 2'd0 && quiet_row_end) begin
      pop = '1;
    end
    if (state == TRAILER && queue_room) begin
      pop = '1;
    end
  end

  // Group writes
  group_t group_write;
  logic   group_write_enable;
  logic [GROUP_WIDTH-1:0] group_write_index;

  always_comb begin
    group_write_enable = 1'b0;
    group_write_index = read_index;
    group_write = combine(read_group, head_group[partial_column]);
    if (state == RUN && any_partial && head_linked[partial_column]
        && slot_valid[partial_column][head_entry[partial_column]]) begin
      group_write_enable = 1'b1;
    end
    if (state == BOUNDARY && !conflict && !have_group && free_ready) begin
      group_write_enable = 1'b1;
      group_write_index = free_index;
      group_write = EMPTY_GROUP;
    end
    if (state == UNION_WRITE) begin
      group_write_enable = 1'b1;
      group_write = combine(read_group, union_buffer);
    end
  end

  always_ff @(posedge clk) begin
    if (state == UNION_READ) begin
      union_buffer <= read_group;
    end
  end

  logic [GROUPS-1:0] group_clk;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    group_t acc_q;

    hmm_clock_gate u_group_gate (
      .clk        (clk),
      .enable     (group_write_enable && group_write_index == GROUP_WIDTH'(g)),
      .test_enable(scan_en),
      .gated_clk  (group_clk[g])
    );

    always_ff @(posedge group_clk[g]) begin
      acc_q <= group_write;
    end

    assign group_acc[g] = acc_q;
  end

  // Records into the queue
  logic [63:0] trailer_word;

  always_comb begin
    trailer_word = '0;
    trailer_word[4:0] = current.tag;
    trailer_word[14:5] = record_count;
    trailer_word[19:15] = (overflow_count > 8'd31) ? 5'd31 : overflow_count[4:0];
    trailer_word[20] = current.mismatch;
    trailer_word[21] = current.discarded;
    trailer_word[22] = (overflow_count != 8'd0);

    queue_push = 1'b0;
    queue_in = {1'b0, cluster_record(read_group, tag)};
    if (state == RUN && any_partial && queue_room
        && !(head_linked[partial_column] && slot_valid[partial_column][head_entry[partial_column]])) begin
      queue_push = 1'b1;
      queue_in = {1'b0, cluster_record(head_group[partial_column], tag)};
    end
    if (state == CHECK && touched_ready && !group_open && queue_room) begin
      queue_push = 1'b1;
    end
    if (state == FINISH_ALL && group_ready && queue_room) begin
      queue_push = 1'b1;
    end
    if (state == TRAILER && queue_room) begin
      queue_push = 1'b1;
      queue_in = {1'b1, trailer_word};
    end
  end

  // Trigger descriptors and trailer statistics
  logic [1:0][7:0] trailer_overflow;
  logic [1:0]      trailer_overflow_count;
  logic            trigger_pop;

  assign trigger_pop = (state == TRAILER) && queue_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_store <= '0;
      trigger_count <= '0;
      trailer_overflow <= '0;
      trailer_overflow_count <= '0;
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

      if (trigger_pop) begin
        trailer_overflow[trailer_overflow_count[0]] <= overflow_count;
        trailer_overflow_count <= trailer_overflow_count + 2'd1;
        if (stat_trailer) begin
          trailer_overflow[0] <= trailer_overflow[1];
          trailer_overflow[trailer_overflow_count[0] - 1'b1] <= overflow_count;
          trailer_overflow_count <= trailer_overflow_count;
        end
      end else if (stat_trailer) begin
        trailer_overflow[0] <= trailer_overflow[1];
        trailer_overflow_count <= trailer_overflow_count - 2'd1;
      end
    end
  end

  // OUTPUT QUEUE AND REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      m_axis_tvalid <= 1'b0;
      hold <= 1'b0;
      stat_trailer <= 1'b0;
      stat_mismatch <= 1'b0;
      stat_discarded <= 1'b0;
      stat_overflow <= '0;
    end else begin
      queue_count <= queue_count + (QUEUE_WIDTH + 1)'(queue_push) - (QUEUE_WIDTH + 1)'(queue_pop);
      if (queue_pop) begin
        m_axis_tvalid <= 1'b1;
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end
      hold <= (queue_count >= (QUEUE_WIDTH + 1)'(QUEUE_DEPTH - 4)) || (input_full && |(report_valid & ~report_ready));
      stat_trailer <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
      stat_mismatch <= m_axis_tdata[20];
      stat_discarded <= m_axis_tdata[21];
      stat_overflow <= trailer_overflow[0];
    end
  end

  assign queue_pop = (queue_count != '0) && (!m_axis_tvalid || m_axis_tready);

  always_comb begin
    input_full = 1'b0;
    for (int c = 0; c < COLUMNS; c++) begin
      input_full = input_full || (input_count[c] == 2'(INPUT_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      for (int q = 0; q < QUEUE_DEPTH - 1; q++) begin
        queue[q] <= queue[q+1];
      end
    end
    if (queue_push) begin
      queue[queue_count - (QUEUE_WIDTH + 1)'(queue_pop)] <= queue_in;
    end
    if (queue_pop) begin
      {m_axis_tlast, m_axis_tdata} <= queue[0];
    end
  end

endmodule
