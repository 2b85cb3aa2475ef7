// Control part of the open-cluster table: one run per step against every previous-row hull, closes, merges and markers.
module hmm_scan_table
  import hmm_pkg::*;
#(
  parameter int DEPTH = TABLE_DEPTH,
  parameter int COLUMN = 0,
  localparam int ENTRIES = 2 * DEPTH,
  localparam int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Head item of the run queue
  input  logic                         item_valid,
  input  logic                         item_row_end,
  input  logic [6:0]                   item_first,
  input  logic [6:0]                   item_last,
  input  logic [10:0]                  item_charge,
  input  logic [7:0]                   item_count,
  input  logic [3:0]                   item_position,
  input  logic [ROW_WIDTH-1:0]         item_row,
  input  logic [3:0]                   idle_position,
  output logic                         take,

  // Accumulator operation, registered
  output logic                         op_run,
  output logic [INDEX_WIDTH-1:0]       op_target,
  output logic                         op_fresh,
  output logic [ROW_WIDTH-1:0]         op_north,
  output logic [6:0]                   op_west,
  output logic [6:0]                   op_east,
  output logic [7:0]                   op_count,
  output logic [10:0]                  op_charge,

  // Merge fold in a cycle without a run
  output logic                         fold_valid,
  output logic [INDEX_WIDTH-1:0]       fold_source,
  output logic [ENTRIES-1:0]           fold_root,      // one-hot

  // Reports
  output logic                         partial_valid,
  output logic [INDEX_WIDTH-1:0]       partial_entry,
  output logic [ROW_WIDTH-1:0]         partial_row,
  output logic                         partial_final,
  output logic                         partial_current,  // the cluster ends in the reported row
  output logic                         partial_direct,   // row-31 cluster without boundary records
  output logic                         partial_west,     // owns bank column 0 first in row 31
  output logic                         partial_east,     // owns bank column 127 first in row 31
  output logic [ENTRIES-1:0]           partial_members,  // entries summed into the report
  output logic [ENTRIES-1:0]           partial_carried,  // merged entries that hold a boundary record
  output logic                         marker_ready,
  output logic                         marker_end,
  output logic [ROW_WIDTH-1:0]         marker_row,
  output logic [63:0]                  marker_body,
  input  logic                         partial_taken,
  input  logic                         marker_taken,

  // Word that the decode consumes, for the pixel check
  input  logic                         word_taken,
  input  logic [PIXELS-1:0]            word_pixels,
  input  logic [ROW_WIDTH-1:0]         word_row,
  input  logic [SEGMENT_WIDTH-1:0]     word_segment
);

  // ENTRY STATE
  // Hulls are kept widened by one column, so a run [a,b] joins when a <= high and b >= low.
  // An entry merged into another stays comparable until the row ends and passes its joins on
  // to its root, so the root never needs the union of the previous-row hulls.
  logic [ENTRIES-1:0]                  valid;
  logic [ENTRIES-1:0]                  reach;          // previous-row hull open to joins
  logic [ENTRIES-1:0]                  joined;         // holds a current-row hull
  logic [ENTRIES-1:0]                  merged;
  logic [ENTRIES-1:0]                  fold_pending;
  logic [ENTRIES-1:0]                  closed;
  logic [ENTRIES-1:0]                  early;          // reported ahead of its close
  logic [ENTRIES-1:0]                  epoch;
  logic [ENTRIES-1:0]                  start_open;     // open when the row started
  logic [ENTRIES-1:0]                  linked_start;
  logic [ENTRIES-1:0]                  touch_west;
  logic [ENTRIES-1:0]                  touch_east;
  logic [ENTRIES-1:0]                  west_before;    // owned column 0 in the previous row
  logic [ENTRIES-1:0]                  east_before;    // owned column 127 in the previous row
  logic [ENTRIES-1:0]                  close_current;  // closed with a run in the current row
  logic [ENTRIES-1:0]                  close_direct;
  logic [ENTRIES-1:0]                  close_west;
  logic [ENTRIES-1:0]                  close_east;
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0] root;
  logic [ENTRIES-1:0][6:0]             low;
  logic [ENTRIES-1:0][6:0]             high;
  logic [ENTRIES-1:0][6:0]             cur_low;
  logic [ENTRIES-1:0][6:0]             cur_high;

  // MARKER AND ROW STATE
  logic                   load_epoch;
  logic                   sent_epoch;
  logic                   marker_valid;
  logic                   marker_end_q;
  logic [ROW_WIDTH-1:0]   marker_row_q;
  logic                   end_wait;
  logic                   west_valid;
  logic [INDEX_WIDTH-1:0] west_entry;
  logic                   east_valid;
  logic [INDEX_WIDTH-1:0] east_entry;
  logic [6:0]             row_overflow;
  logic                   overflow_last;  // overflow run of the previous cycle, not yet counted
  logic                   in_last_row;

  // ITEM KIND
  logic run_item;
  logic end_item;
  logic [3:0] position;

  always_comb begin
    run_item = item_valid && !item_row_end && !end_wait;
    end_item = item_valid && item_row_end && !end_wait;
    if (end_wait || end_item) begin
      position = 4'd0;
    end else if (run_item) begin
      position = item_position;
    end else begin
      position = idle_position;
    end
  end

  // SPAN COMPARES
  logic [ENTRIES-1:0] root_entry;
  logic [ENTRIES-1:0] open_previous;
  logic [ENTRIES-1:0] overlap;
  logic [ENTRIES-1:0] touched;         // roots whose group the run joins
  logic               any_join;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      root_entry[e] = valid[e] && !merged[e] && !closed[e];
      open_previous[e] = root_entry[e] && reach[e] && !joined[e];
      overlap[e] = run_item && valid[e] && reach[e] && (item_first <= high[e]) && (item_last >= low[e]);
    end
    for (int g = 0; g < ENTRIES; g++) begin
      touched[g] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (overlap[e] && root[e] == INDEX_WIDTH'(g)) begin
          touched[g] = 1'b1;
        end
      end
    end
    any_join = |touched;
  end

  // REPORTS AHEAD OF THE CLOSE
  // A run joins an entry exactly when one of its pixels lies inside the widened previous-row hull.
  // Once the decode has taken every word under the hull and none had a pixel there, the cluster is
  // complete, even while runs west of it wait in the run queue or a run carried on east of it holds
  // the scan position back. Such an entry is reported at once, but it stays in use until
  // the scan position closes it, and is then released without a second report. The table therefore
  // fills and folds exactly as with closes by position alone. Boundary entries of row 31 keep the
  // ordering of the row-31 closes and are left out.
  logic [ENTRIES-1:0] pixel_clear;     // no pixel of the table's row under the hull

  // CLOSES BY POSITION
  // An entry closes once no later run can reach its previous-row hull.
  logic [ENTRIES-1:0] passed;
  logic [ENTRIES-1:0] position_close;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      passed[e] = open_previous[e] && ({1'b0, high[e][6:4]} < position);
      position_close[e] = passed[e] && !touched[e];
    end
  end

  // ROW 31 CLOSES
  // No row follows row 31, so an entry with a run in it closes like an entry of the previous
  // row, or at once when it started in row 31. Every entry is reported ahead of the row end. A
  // bank edge that an entry owns first in row 31 is flagged, and the merger unites it with the
  // group beyond. A direct cluster, whose entries all had no boundary record at the row start,
  // is placed by its own edge flags. An entry that merged closes like any other once no run can
  // reach it or its merged entries, and names the merged entries that hold a boundary record, so
  // that the merger finds their records.
  logic [ENTRIES-1:0] members;
  logic [ENTRIES-1:0] member_record;   // merged an entry that holds a boundary record
  logic [ENTRIES-1:0] carried;
  logic [ENTRIES-1:0] direct;
  logic [ENTRIES-1:0] linked;
  logic [ENTRIES-1:0] west_owner;
  logic [ENTRIES-1:0] east_owner;
  logic [ENTRIES-1:0] last_passed;
  logic [ENTRIES-1:0] last_close;
  logic [ENTRIES-1:0] members_passed;  // no merged entry can take a later run
  logic [ENTRIES-1:0][ENTRIES-1:0] member_carried;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      members[e] = 1'b0;
      member_record[e] = 1'b0;
      members_passed[e] = 1'b1;
      for (int f = 0; f < ENTRIES; f++) begin
        member_carried[e][f] = 1'b0;
        if (f != e && valid[f] && merged[f] && root[f] == INDEX_WIDTH'(e)) begin
          members[e] = 1'b1;
          if (linked_start[f]) begin
            member_record[e] = 1'b1;
            member_carried[e][f] = 1'b1;
          end
          // A merged entry's previous-row hull can still take a run, which joins the root.
          if (reach[f] && !({1'b0, high[f][6:4]} < position)) begin
            members_passed[e] = 1'b0;
          end
        end
      end
      carried[e] = (start_open[e] && linked_start[e]) || member_record[e];
      linked[e] = ((COLUMN > 0) && touch_west[e]) || ((COLUMN < COLUMNS - 1) && touch_east[e]);
      direct[e] = linked[e] && !carried[e];
      west_owner[e] = (COLUMN > 0) && west_valid && (root[west_entry] == INDEX_WIDTH'(e));
      east_owner[e] = (COLUMN < COLUMNS - 1) && east_valid && (root[east_entry] == INDEX_WIDTH'(e));
      last_passed[e] = in_last_row && root_entry[e] && joined[e] && members_passed[e]
                       && (!start_open[e] || ({1'b0, high[e][6:4]} < position));
      last_close[e] = last_passed[e] && !touched[e];
    end
  end

  // TARGET
  // The lowest joined root, else the lowest free entry. With every entry open and nothing
  // about to be released, the run joins the lowest root and counts as an overflow run.
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] pick_join;
  logic [ENTRIES-1:0] pick_free;
  logic [ENTRIES-1:0] pick_root;
  logic [ENTRIES-1:0] target;
  logic               have_free;
  logic               releasing;
  logic               stall_run;
  logic               run_go;
  logic               allocate;
  logic               overflow_run;
  logic [INDEX_WIDTH-1:0] target_index;

  always_comb begin
    free = ~valid;
    have_free = |free;
    pick_join = touched & (~touched + ENTRIES'(1));
    pick_free = free & (~free + ENTRIES'(1));
    pick_root = root_entry & (~root_entry + ENTRIES'(1));
    // A run that waits joins nothing, so the closes are counted here before the joins.
    releasing = (|closed) || (|fold_pending) || (|passed) || (|last_passed);
    stall_run = run_item && !any_join && !have_free && releasing;
    run_go = run_item && !stall_run;
    // An entry reported ahead of its close cannot take a folded run. The run is written into it as
    // a new cluster instead, and it still counts as an overflow run. That holds also for the entry
    // whose report is taken in this cycle, because the report reads the sums before the run lands.
    allocate = !any_join && (have_free || (|(pick_root & early))
                             || (partial_taken && (|(pick_root & report_pick))));
    overflow_run = run_go && !any_join && !have_free;
    if (any_join) begin
      target = pick_join;
    end else if (have_free) begin
      target = pick_free;
    end else begin
      target = pick_root;
    end
    target_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (target[e]) begin
        target_index = target_index | INDEX_WIDTH'(e);
      end
    end
  end

  // CURRENT-ROW HULL OF THE TARGET
  // Runs arrive west to east, so the east end is always the run's own. The order of the
  // current-row lows is formed from registers ahead of the joins, so that the late group
  // mask only has to pick its lowest member.
  logic [6:0]                      run_low;
  logic [6:0]                      run_high;
  logic [6:0]                      new_low;
  logic [ENTRIES-1:0]              group;
  logic [ENTRIES-1:0]              low_member;
  logic [ENTRIES-1:0]              below_run;
  logic [ENTRIES-1:0][ENTRIES-1:0] lower;
  logic [ENTRIES-1:0]              lowest;
  logic                            new_touch_west;
  logic                            new_touch_east;

  always_comb begin
    run_low = (item_first == 7'd0) ? 7'd0 : item_first - 7'd1;
    run_high = (item_last == 7'd127) ? 7'd127 : item_last + 7'd1;
    for (int g = 0; g < ENTRIES; g++) begin
      below_run[g] = joined[g] && (cur_low[g] < run_low);
      for (int h = 0; h < ENTRIES; h++) begin
        lower[g][h] = (cur_low[g] < cur_low[h]) || ((cur_low[g] == cur_low[h]) && (g < h));
      end
    end

    group = (touched | target) & valid;
    low_member = group & below_run;
    new_low = '0;
    for (int g = 0; g < ENTRIES; g++) begin
      lowest[g] = low_member[g];
      for (int h = 0; h < ENTRIES; h++) begin
        if (h != g && low_member[h] && !lower[g][h]) begin
          lowest[g] = 1'b0;
        end
      end
      if (lowest[g]) begin
        new_low = new_low | cur_low[g];
      end
    end
    if (low_member == '0) begin
      new_low = run_low;
    end

    new_touch_west = (item_first == 7'd0);
    new_touch_east = (item_last == 7'd127);
    // An entry reported ahead of its close is a target only as a new cluster.
    for (int g = 0; g < ENTRIES; g++) begin
      if (group[g] && !early[g] && !(partial_taken && report_pick[g])) begin
        new_touch_west = new_touch_west || touch_west[g];
        new_touch_east = new_touch_east || touch_east[g];
      end
    end
  end

  // ROW END
  logic               end_go;
  logic               last_row;
  logic [ENTRIES-1:0] end_close;
  logic [ENTRIES-1:0] final_close;
  logic [ENTRIES-1:0] dest_valid;
  logic               linked_merge;
  logic               end_marker;
  logic               marker_bypass;

  always_comb begin
    end_go = end_item && !marker_valid;
    last_row = (item_row == ROW_WIDTH'(31));
    for (int e = 0; e < ENTRIES; e++) begin
      end_close[e] = end_go && open_previous[e];
      final_close[e] = end_go && last_row && root_entry[e] && joined[e];
      dest_valid[e] = start_open[e] && !end_close[e];
    end
    linked_merge = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int f = e + 1; f < ENTRIES; f++) begin
        if (linked_start[e] && linked_start[f] && dest_valid[e] && dest_valid[f] && root[e] == root[f]) begin
          linked_merge = 1'b1;
        end
      end
    end
    end_marker = end_wait && !marker_valid;
    // A row end that closes nothing and finds no report waiting goes straight to the report
    // register, a cycle ahead of the marker register.
    marker_bypass = end_go && !last_row && !in_last_row && !(|end_close) && !partial_valid;
  end

  assign take = run_go || end_go;

  // FOLD
  // A merged entry's sums are added into its root in a cycle where the accumulator has no run.
  logic [ENTRIES-1:0] fold_pick;

  always_comb begin
    fold_pick = fold_pending & (~fold_pending + ENTRIES'(1));
    fold_valid = !op_run && (|fold_pending);
    fold_source = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (fold_pick[e]) begin
        fold_source = fold_source | INDEX_WIDTH'(e);
      end
    end
    for (int g = 0; g < ENTRIES; g++) begin
      fold_root[g] = 1'b0;
      for (int f = 0; f < ENTRIES; f++) begin
        if (fold_pick[f] && root[f] == INDEX_WIDTH'(g)) begin
          fold_root[g] = 1'b1;
        end
      end
    end
  end

  // REPORT SELECT
  // Closed entries leave before the marker that follows them. A root whose merged entries are
  // still waiting for their fold leaves at once with their sums added in the report read. Closed
  // entries go ahead of complete ones, whose closing read is usually the later.
  logic [ENTRIES-1:0] complete;        // open entry that no run of the row can reach
  logic [ENTRIES-1:0] closed_ready;
  logic [ENTRIES-1:0] complete_ready;
  logic [ENTRIES-1:0] report_pick;
  logic               waiting;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      complete[e] = open_previous[e] && pixel_clear[e] && !early[e] && (!linked[e] || !in_last_row);
      closed_ready[e] = closed[e] && !early[e] && (epoch[e] == sent_epoch);
      complete_ready[e] = complete[e] && (load_epoch == sent_epoch);
    end
    // Boundary entries go first, because their groups take a step more in the merger.
    waiting = |closed_ready;
    if ((closed_ready & linked) != '0) begin
      report_pick = closed_ready & linked & (~(closed_ready & linked) + ENTRIES'(1));
    end else if (waiting) begin
      report_pick = closed_ready & (~closed_ready + ENTRIES'(1));
    end else begin
      report_pick = complete_ready & (~complete_ready + ENTRIES'(1));
    end
    partial_valid = waiting || (|complete_ready);
    partial_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (report_pick[e]) begin
        partial_entry = partial_entry | INDEX_WIDTH'(e);
      end
    end
    for (int f = 0; f < ENTRIES; f++) begin
      partial_members[f] = report_pick[f] || (fold_pending[f] && root[f] == partial_entry);
    end
    marker_ready = (marker_valid && !waiting) || marker_bypass;
  end

  // RECORD-HOLDING MEMBERS OF ROW 31
  // The row end clears the start flags before a root that closes there is reported, so the
  // members that hold a boundary record are kept per root from its close on.
  logic [ENTRIES-1:0][ENTRIES-1:0] carried_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carried_q <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (last_close[e] || (end_go && !closed[e])) begin
          carried_q[e] <= (last_close[e] || last_row) ? member_carried[e] : '0;
        end
      end
    end
  end

  assign partial_carried = (closed[partial_entry] && close_current[partial_entry])
                           ? carried_q[partial_entry] : '0;

  // RELEASE OF MERGED ENTRIES
  // The merged entries of a reported root are released a cycle after the report, which keeps
  // the report select off the table loop. A fold in that cycle lands in the released root and
  // is overwritten when the entry is allocated again.
  logic                   taken_valid;
  logic [INDEX_WIDTH-1:0] taken_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
      taken_entry <= '0;
    end else begin
      taken_valid <= partial_taken;
      taken_entry <= partial_entry;
    end
  end

  // NEXT STATE
  logic [ENTRIES-1:0]                  next_valid;
  logic [ENTRIES-1:0]                  next_reach;
  logic [ENTRIES-1:0]                  next_joined;
  logic [ENTRIES-1:0]                  next_merged;
  logic [ENTRIES-1:0]                  next_fold_pending;
  logic [ENTRIES-1:0]                  next_closed;
  logic [ENTRIES-1:0]                  next_early;
  logic [ENTRIES-1:0]                  next_epoch;
  logic [ENTRIES-1:0]                  next_start_open;
  logic [ENTRIES-1:0]                  next_linked_start;
  logic [ENTRIES-1:0]                  next_touch_west;
  logic [ENTRIES-1:0]                  next_touch_east;
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0] next_root;
  logic [ENTRIES-1:0]                  next_west_before;
  logic [ENTRIES-1:0]                  next_east_before;
  logic [ENTRIES-1:0]                  next_close_current;
  logic [ENTRIES-1:0]                  next_close_direct;
  logic [ENTRIES-1:0]                  next_close_west;
  logic [ENTRIES-1:0]                  next_close_east;
  logic [ENTRIES-1:0]                  write_current;
  logic [ENTRIES-1:0]                  write_previous;

  always_comb begin
    next_valid = valid;
    next_reach = reach;
    next_joined = joined;
    next_merged = merged;
    next_fold_pending = fold_pending;
    next_closed = closed;
    next_early = early;
    next_epoch = epoch;
    next_start_open = start_open;
    next_linked_start = linked_start;
    next_touch_west = touch_west;
    next_touch_east = touch_east;
    next_west_before = west_before;
    next_east_before = east_before;
    next_close_current = close_current;
    next_close_direct = close_direct;
    next_close_west = close_west;
    next_close_east = close_east;
    next_root = root;
    write_current = '0;
    write_previous = '0;

    for (int e = 0; e < ENTRIES; e++) begin
      // Closes before the row end's marker
      if (position_close[e] || end_close[e]) begin
        next_closed[e] = 1'b1;
        next_epoch[e] = load_epoch;
        next_reach[e] = 1'b0;
        next_start_open[e] = 1'b0;
        next_close_current[e] = 1'b0;
        next_close_direct[e] = 1'b0;
        next_close_west[e] = 1'b0;
        next_close_east[e] = 1'b0;
      end
      if (last_close[e]) begin
        next_closed[e] = 1'b1;
        next_epoch[e] = load_epoch;
        next_reach[e] = 1'b0;
        next_joined[e] = 1'b0;
        next_start_open[e] = 1'b0;
        next_close_current[e] = 1'b1;
        next_close_direct[e] = direct[e];
        next_close_west[e] = west_owner[e] && !west_before[e];
        next_close_east[e] = east_owner[e] && !east_before[e];
      end

      // Run step: groups that the run joins all take the target as root
      if (run_go) begin
        if (valid[e] && touched[root[e]]) begin
          next_root[e] = target_index;
        end
        if (touched[e] && !target[e]) begin
          next_merged[e] = 1'b1;
          next_fold_pending[e] = 1'b1;
          next_joined[e] = 1'b0;
        end
        if (target[e]) begin
          next_valid[e] = 1'b1;
          next_joined[e] = 1'b1;
          next_root[e] = INDEX_WIDTH'(e);
          next_touch_west[e] = new_touch_west;
          next_touch_east[e] = new_touch_east;
          write_current[e] = 1'b1;
          if (allocate) begin
            next_reach[e] = 1'b0;
            next_merged[e] = 1'b0;
            next_early[e] = 1'b0;
            next_start_open[e] = 1'b0;
            next_west_before[e] = 1'b0;
            next_east_before[e] = 1'b0;
          end
        end
      end

      // Row end: current-row hulls become previous-row hulls, or close at the last row
      if (end_go) begin
        next_linked_start[e] = 1'b0;
        if (root_entry[e] && joined[e]) begin
          next_joined[e] = 1'b0;
          if (last_row) begin
            next_closed[e] = 1'b1;
            next_epoch[e] = load_epoch;
            next_reach[e] = 1'b0;
            next_start_open[e] = 1'b0;
            next_close_current[e] = 1'b1;
            next_close_direct[e] = direct[e];
            next_close_west[e] = west_owner[e] && !west_before[e];
            next_close_east[e] = east_owner[e] && !east_before[e];
          end else begin
            next_reach[e] = 1'b1;
            next_start_open[e] = 1'b1;
            next_linked_start[e] = linked[e];
            next_west_before[e] = west_owner[e];
            next_east_before[e] = east_owner[e];
            write_previous[e] = 1'b1;
          end
        end
        if (merged[e]) begin
          next_reach[e] = 1'b0;
          next_start_open[e] = 1'b0;
        end
      end

      // Fold and report release the entry
      if (fold_valid && fold_pick[e]) begin
        next_fold_pending[e] = 1'b0;
      end
      // In row 31 a merged entry keeps its reach until the row end. It is released with its
      // reported root, because a run placed in the freed root entry would count it as a member.
      if (taken_valid && root[e] == taken_entry) begin
        next_fold_pending[e] = 1'b0;
        if (merged[e]) begin
          next_reach[e] = 1'b0;
        end
      end
      if (partial_taken && report_pick[e]) begin
        if (closed[e]) begin
          next_valid[e] = 1'b0;
          next_closed[e] = 1'b0;
        end else if (!(run_go && allocate && target[e])) begin
          next_early[e] = 1'b1;
        end
      end
      if (closed[e] && early[e]) begin
        next_valid[e] = 1'b0;
        next_closed[e] = 1'b0;
        next_early[e] = 1'b0;
      end
      if (next_merged[e] && !next_reach[e] && !next_fold_pending[e]) begin
        next_valid[e] = 1'b0;
        next_merged[e] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      reach <= '0;
      joined <= '0;
      merged <= '0;
      fold_pending <= '0;
      closed <= '0;
      early <= '0;
      epoch <= '0;
      start_open <= '0;
      linked_start <= '0;
      touch_west <= '0;
      touch_east <= '0;
      west_before <= '0;
      east_before <= '0;
      close_current <= '0;
      close_direct <= '0;
      close_west <= '0;
      close_east <= '0;
      root <= '0;
    end else begin
      valid <= next_valid;
      reach <= next_reach;
      joined <= next_joined;
      merged <= next_merged;
      fold_pending <= next_fold_pending;
      closed <= next_closed;
      early <= next_early;
      epoch <= next_epoch;
      start_open <= next_start_open;
      linked_start <= next_linked_start;
      touch_west <= next_touch_west;
      touch_east <= next_touch_east;
      west_before <= next_west_before;
      east_before <= next_east_before;
      close_current <= next_close_current;
      close_direct <= next_close_direct;
      close_west <= next_close_west;
      close_east <= next_close_east;
      root <= next_root;
    end
  end

  // PIXEL FLAGS
  // A word is checked in the cycle after the decode takes it, against the previous-row hulls of the
  // table's row. A word of the next row, taken while the row end before it still waits behind queued
  // runs, is checked against the current-row hulls instead, which become its previous-row hulls at
  // that row end. A queued run can still widen or allocate such a hull after the check, so an entry
  // that a run writes over a segment already checked is flagged as hit, from the registered
  // operation, and closes by position. Whether the checked segments cover a hull is registered from
  // the next state of the checks, which keeps the compares off the report select.
  logic                    check_valid;
  logic [PIXELS-1:0]       check_pixels;
  logic [ROW_WIDTH-1:0]    check_row;
  logic [2:0]              check_segment;
  logic                    check_sound;
  logic                    check_level;     // word of the table's row
  logic                    check_ahead;     // word of the row after it
  logic [6:0]              hull_low;
  logic [6:0]              hull_high;
  logic [ENTRIES-1:0]      rewritten;       // current-row hull written by the last run
  logic [ENTRIES-1:0]      hit_stale;       // rewritten over a segment of hit_row already checked
  logic [ENTRIES-1:0]      done_stale;
  logic [3:0]              from_pixel;
  logic [3:0]              to_pixel;
  logic [PIXELS-1:0]       in_hull;
  logic [ENTRIES-1:0]      word_hit;
  logic                    row_start;
  logic [ENTRIES-1:0]      row_hit;
  logic [3:0]              row_from;
  logic [ROW_WIDTH-1:0]    table_row;
  logic [ROW_WIDTH-1:0]    hit_row;         // row of the words checked so far
  logic [3:0]              hit_segments;    // segments of hit_row checked
  logic [3:0]              hit_from;        // first segment of the sound stretch up to hit_segments
  logic [ENTRIES-1:0]      hit;             // a pixel of hit_row under the hull
  logic [ROW_WIDTH-1:0]    done_row;        // last row with every segment checked
  logic [3:0]              done_from;
  logic [ENTRIES-1:0]      done_hit;
  logic [ROW_WIDTH-1:0]    next_table_row;
  logic [ROW_WIDTH-1:0]    next_hit_row;
  logic [3:0]              next_hit_segments;
  logic [3:0]              next_hit_from;
  logic [ENTRIES-1:0]      next_hit;
  logic [ROW_WIDTH-1:0]    next_done_row;
  logic [3:0]              next_done_from;
  logic [ENTRIES-1:0]      next_done_hit;
  logic                    next_use_done;
  logic [ENTRIES-1:0]      next_covered;
  logic                    use_done;        // the table's row is done_row
  logic [2:0]              cover_low;
  logic [2:0]              cover_high;
  logic [ENTRIES-1:0]      covered;         // every segment under the hull checked and sound

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_pixels <= '0;
      check_row <= '0;
      check_segment <= '0;
      check_level <= 1'b0;
      check_ahead <= 1'b0;
    end else begin
      check_valid <= word_taken;
      if (word_taken) begin
        check_pixels <= word_pixels;
        check_row <= word_row;
        check_segment <= word_segment;
        check_level <= (word_row == next_table_row);
        check_ahead <= (word_row == ROW_WIDTH'(next_table_row + 1'b1)) && (next_table_row != ROW_WIDTH'(31));
      end
    end
  end

  always_comb begin
    check_sound = check_level || check_ahead;
    for (int e = 0; e < ENTRIES; e++) begin
      hull_low = check_ahead ? cur_low[e] : low[e];
      hull_high = check_ahead ? cur_high[e] : high[e];
      from_pixel = (hull_low[6:4] == check_segment) ? hull_low[3:0] : 4'd0;
      to_pixel = (hull_high[6:4] == check_segment) ? hull_high[3:0] : 4'd15;
      for (int p = 0; p < PIXELS; p++) begin
        in_hull[p] = (4'(p) >= from_pixel) && (4'(p) <= to_pixel);
      end
      word_hit[e] = (hull_low[6:4] <= check_segment) && (hull_high[6:4] >= check_segment)
                    && (|(check_pixels & in_hull)) && (joined[e] || !check_ahead);
      rewritten[e] = op_run && (op_target == INDEX_WIDTH'(e));
    end

    row_start = (check_segment == '0);
    row_hit = row_start ? '0 : hit;
    row_from = row_start ? 4'd0 : hit_from;
    if (check_sound) begin
      row_hit = row_hit | word_hit;
    end else begin
      row_from = 4'(check_segment) + 4'd1;
    end

    next_table_row = end_go ? ROW_WIDTH'(item_row + 1'b1) : table_row;
    next_hit_row = hit_row;
    next_hit_segments = hit_segments;
    next_hit_from = hit_from;
    next_hit = hit;
    next_done_row = done_row;
    next_done_from = done_from;
    next_done_hit = done_hit;
    if (check_valid && check_segment == 3'd7) begin
      next_done_row = check_row;
      next_done_from = row_from;
      next_done_hit = row_hit;
      next_hit_row = ROW_WIDTH'(check_row + 1'b1);
      next_hit_segments = '0;
    end else if (check_valid) begin
      next_hit_row = check_row;
      next_hit_segments = 4'(check_segment) + 4'd1;
      next_hit_from = row_from;
      next_hit = row_hit;
    end

    // Runs behind the checks
    for (int e = 0; e < ENTRIES; e++) begin
      hit_stale[e] = rewritten[e] && (hit_row == ROW_WIDTH'(op_north + 1'b1))
                     && ({1'b0, cur_low[e][6:4]} < hit_segments);
      done_stale[e] = rewritten[e] && (done_row == ROW_WIDTH'(op_north + 1'b1));
    end
    next_hit = next_hit | hit_stale;
    if (check_valid && check_segment == 3'd7) begin
      next_done_hit = next_done_hit | hit_stale;
    end else begin
      next_done_hit = next_done_hit | done_stale;
    end

    // At the row end the current-row hulls become the previous-row hulls of the next row, whose
    // words may already have been checked against them.
    next_use_done = (next_hit_row != next_table_row);
    for (int e = 0; e < ENTRIES; e++) begin
      cover_low = end_go ? cur_low[e][6:4] : low[e][6:4];
      cover_high = end_go ? cur_high[e][6:4] : high[e][6:4];
      if (next_use_done) begin
        next_covered[e] = (next_done_row == next_table_row) && ({1'b0, cover_low} >= next_done_from);
      end else begin
        next_covered[e] = ({1'b0, cover_low} >= next_hit_from) && ({1'b0, cover_high} < next_hit_segments);
      end
      if (end_go && !(root_entry[e] && joined[e] && !last_row)) begin
        next_covered[e] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_row <= '0;
      hit_row <= '0;
      hit_segments <= '0;
      hit_from <= '0;
      hit <= '0;
      done_row <= '0;
      done_from <= 4'd8;
      done_hit <= '0;
      use_done <= 1'b0;
      covered <= '0;
    end else begin
      table_row <= next_table_row;
      hit_row <= next_hit_row;
      hit_segments <= next_hit_segments;
      hit_from <= next_hit_from;
      hit <= next_hit;
      done_row <= next_done_row;
      done_from <= next_done_from;
      done_hit <= next_done_hit;
      use_done <= next_use_done;
      covered <= next_covered;
    end
  end

  assign pixel_clear = covered & ~(use_done ? done_hit : hit);

  // HULL REGISTERS
  for (genvar e = 0; e < ENTRIES; e++) begin : g_hull
    logic hull_clk;

    hmm_clock_gate u_hull_gate (
      .clk        (clk),
      .enable     (write_current[e] || write_previous[e]),
      .test_enable(scan_en),
      .gated_clk  (hull_clk)
    );

    logic [6:0] low_q;
    logic [6:0] high_q;
    logic [6:0] cur_low_q;
    logic [6:0] cur_high_q;

    always_ff @(posedge hull_clk) begin
      if (write_current[e]) begin
        cur_low_q <= new_low;
        cur_high_q <= run_high;
      end
      if (write_previous[e]) begin
        low_q <= cur_low_q;
        high_q <= cur_high_q;
      end
    end

    assign low[e] = low_q;
    assign high[e] = high_q;
    assign cur_low[e] = cur_low_q;
    assign cur_high[e] = cur_high_q;
  end

  // ROW STATE AND MARKER
  logic [ROW_WIDTH-1:0] report_row;
  logic                 report_final;
  logic                 marker_clk;

  assign partial_row = report_row;
  assign partial_final = report_final;
  // A report ahead of the close carries the flags of a close by position, which are all clear.
  assign partial_current = closed[partial_entry] && close_current[partial_entry];
  assign partial_direct = closed[partial_entry] && close_direct[partial_entry];
  assign partial_west = closed[partial_entry] && close_west[partial_entry];
  assign partial_east = closed[partial_entry] && close_east[partial_entry];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_epoch <= 1'b0;
      sent_epoch <= 1'b0;
      marker_valid <= 1'b0;
      marker_end_q <= 1'b0;
      marker_row_q <= '0;
      end_wait <= 1'b0;
      west_valid <= 1'b0;
      west_entry <= '0;
      east_valid <= 1'b0;
      east_entry <= '0;
      row_overflow <= '0;
      overflow_last <= 1'b0;
      in_last_row <= 1'b0;
      report_row <= '0;
      report_final <= 1'b0;
    end else begin
      // A row-31 owner that closes early leaves the owners of the row end report.
      if (|(last_close & west_owner)) begin
        west_valid <= 1'b0;
      end
      if (|(last_close & east_owner)) begin
        east_valid <= 1'b0;
      end
      if (run_go) begin
        if (item_first == 7'd0) begin
          west_valid <= 1'b1;
          west_entry <= target_index;
        end
        if (item_last == 7'd127) begin
          east_valid <= 1'b1;
          east_entry <= target_index;
        end
      end
      // The count lags the run by a cycle to keep its carry chain off the table loop.
      overflow_last <= overflow_run;
      if (overflow_last && row_overflow != 7'd127) begin
        row_overflow <= row_overflow + 7'd1;
      end
      if (marker_taken) begin
        marker_valid <= 1'b0;
        sent_epoch <= !sent_epoch;
        if (marker_end) begin
          report_row <= '0;
          report_final <= 1'b0;
        end else if (marker_row == ROW_WIDTH'(31)) begin
          report_final <= 1'b1;
        end else begin
          report_row <= marker_row + 1'b1;
        end
      end
      if (end_go) begin
        marker_valid <= !marker_taken;
        marker_end_q <= 1'b0;
        marker_row_q <= item_row;
        load_epoch <= !load_epoch;
        west_valid <= 1'b0;
        east_valid <= 1'b0;
        row_overflow <= '0;
        end_wait <= last_row;
        in_last_row <= (item_row == ROW_WIDTH'(30));
      end
      if (end_marker) begin
        marker_valid <= 1'b1;
        marker_end_q <= 1'b1;
        load_epoch <= !load_epoch;
        end_wait <= 1'b0;
      end
    end
  end

  // Row end body: owners of columns 0 and 127, overflow runs, and where each entry open at the
  // start of the row ended up. At row 31 the owners are left out, because each was reported
  // ahead and either owned the same column in row 30, where the merger joins through that
  // owner, or placed the edge itself with its flags.
  logic west_reported;
  logic east_reported;

  assign west_reported = west_valid && !last_row;
  assign east_reported = east_valid && !last_row;

  hmm_clock_gate u_marker_gate (
    .clk        (clk),
    .enable     (end_go),
    .test_enable(scan_en),
    .gated_clk  (marker_clk)
  );

  logic [63:0] end_body;
  logic [63:0] marker_body_q;

  always_comb begin
    end_body = '0;
    end_body[0] = west_reported;
    end_body[4:1] = 4'(root[west_entry]);
    end_body[5] = east_reported;
    end_body[9:6] = 4'(root[east_entry]);
    end_body[16:10] = (overflow_last && row_overflow != 7'd127) ? row_overflow + 7'd1 : row_overflow;
    end_body[17] = linked_merge;
    for (int e = 0; e < ENTRIES; e++) begin
      end_body[24 + 5 * e +: 5] = {dest_valid[e], 4'(root[e])};
    end
  end

  always_ff @(posedge marker_clk) begin
    marker_body_q <= end_body;
  end

  // Marker outputs, from the marker register or from the row end that bypasses it
  assign marker_end = marker_valid && marker_end_q;
  assign marker_row = marker_valid ? marker_row_q : item_row;
  assign marker_body = marker_valid ? marker_body_q : end_body;

  // OPERATION REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_run <= 1'b0;
    end else begin
      op_run <= run_go;
    end
  end

  logic op_clk;

  hmm_clock_gate u_op_gate (
    .clk        (clk),
    .enable     (run_go),
    .test_enable(scan_en),
    .gated_clk  (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_target <= target_index;
    op_fresh <= allocate;
    op_north <= item_row;
    op_west <= item_first;
    op_east <= item_last;
    op_count <= item_count;
    op_charge <= item_charge;
  end

  // A marker is loaded only into a free marker register, and a partial is taken only when offered.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(partial_taken && !partial_valid));
      assert (!(marker_taken && !marker_ready));
      assert (!(run_go && !any_join && !have_free && (root_entry == '0)));
    end
  end

endmodule
