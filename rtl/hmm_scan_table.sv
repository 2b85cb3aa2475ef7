// Control part of the open-cluster table: hulls, joins, merge map and allocation, one segment per step.
module hmm_scan_table
  import hmm_pkg::*;
#(
  parameter int DEPTH = TABLE_DEPTH,
  localparam int ENTRIES = 2 * DEPTH,
  localparam int RUNS = DEPTH,
  localparam int INDEX_WIDTH = $clog2(ENTRIES),
  localparam int GROUP_WIDTH = (RUNS > 1) ? $clog2(RUNS) : 1
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Decoded segment
  input  logic                                 step,
  input  logic [ROW_WIDTH-1:0]                 row,
  input  logic [SEGMENT_WIDTH-1:0]             segment,
  input  logic [RUNS-1:0]                      run_valid,
  input  logic [RUNS-1:0][3:0]                 run_first,
  input  logic [RUNS-1:0][3:0]                 run_last,
  input  logic [RUNS-1:0][4:0]                 run_count,
  input  logic [RUNS-1:0][7:0]                 run_charge,
  input  logic                                 continued,
  input  logic                                 tail,
  input  logic [3:0]                           extra,

  // Accumulator side
  input  logic [ENTRIES-1:0]                   slot_busy,       // retired data not yet drained
  input  logic [ENTRIES-1:0]                   fold_into,       // merged data still to be added
  output logic                                 finishing,       // scan end, entries still closing
  output logic [ENTRIES-1:0]                   close_now,       // entries closing in this cycle
  output logic [ENTRIES-1:0]                   final_now,       // of which closed by the end of the scan

  // Map of this step, registered
  output logic                                 map_step,
  output logic [ROW_WIDTH-1:0]                 map_row,
  output logic [SEGMENT_WIDTH-1:0]             map_segment,
  output logic [ENTRIES-1:0]                   map_valid_before,
  output logic [ENTRIES-1:0]                   map_add,
  output logic [ENTRIES-1:0]                   map_fresh,
  output logic [ENTRIES-1:0][GROUP_WIDTH-1:0]  map_group,
  output logic [ENTRIES-1:0]                   map_merge,
  output logic [ENTRIES-1:0][INDEX_WIDTH-1:0]  map_merge_target,
  output logic [ENTRIES-1:0]                   map_close,
  output logic [ENTRIES-1:0]                   map_final,
  output logic [RUNS-1:0][4:0]                 map_group_count,
  output logic [RUNS-1:0][7:0]                 map_group_charge,
  output logic [RUNS-1:0][6:0]                 map_group_west,
  output logic [RUNS-1:0][6:0]                 map_group_east,
  output logic                                 map_west_valid,
  output logic [INDEX_WIDTH-1:0]               map_west_entry,
  output logic                                 map_east_valid,
  output logic [INDEX_WIDTH-1:0]               map_east_entry,
  output logic [3:0]                           map_overflow,
  output logic                                 map_stray,       // spilled runs with no entry at all
  output logic [GROUP_WIDTH-1:0]               map_stray_group
);

  // ENTRY STATE
  // Hulls are kept widened by one column, so a run [a,b] joins when a <= high and b >= low.
  logic [ENTRIES-1:0]       valid;
  logic [ENTRIES-1:0]       reach;           // previous-row hull still open to joins
  logic [ENTRIES-1:0]       joined;          // holds a current-row hull
  logic [ENTRIES-1:0]       final_pending;
  logic [ENTRIES-1:0][6:0]  low;
  logic [ENTRIES-1:0][6:0]  high;
  logic [ENTRIES-1:0][6:0]  cur_low;
  logic [ENTRIES-1:0][6:0]  cur_high;
  logic                     chain_valid;
  logic [INDEX_WIDTH-1:0]   chain_entry;

  assign finishing = |final_pending;

  // RUN COLUMNS
  logic [RUNS-1:0][6:0] run_west;
  logic [RUNS-1:0][6:0] run_east;
  logic [RUNS-1:0][6:0] run_low;
  logic [RUNS-1:0][6:0] run_high;

  always_comb begin
    for (int k = 0; k < RUNS; k++) begin
      run_west[k] = {segment, run_first[k]};
      run_east[k] = {segment, run_last[k]};
      run_low[k] = (run_west[k] == 7'd0) ? 7'd0 : run_west[k] - 7'd1;
      run_high[k] = (run_east[k] == 7'd127) ? 7'd127 : run_east[k] + 7'd1;
    end
  end

  // SPAN COMPARES
  logic [ENTRIES-1:0]           live;
  logic [ENTRIES-1:0][RUNS-1:0] below_high;
  logic [ENTRIES-1:0][RUNS-1:0] above_low;
  logic [ENTRIES-1:0][RUNS-1:0] overlap;
  logic [ENTRIES-1:0]           beyond;        // hull reaches past this segment
  logic [RUNS-1:0]              link;
  logic [RUNS-1:0]              head;

  // The segment part of each bound is compared once per entry, the pixel part per run.
  logic [ENTRIES-1:0] high_here;
  logic [ENTRIES-1:0] low_here;
  logic [ENTRIES-1:0] low_before;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      live[e] = valid[e] && reach[e];
      beyond[e] = high[e][6:4] > segment;
      high_here[e] = high[e][6:4] == segment;
      low_here[e] = low[e][6:4] == segment;
      low_before[e] = low[e][6:4] < segment;
      for (int k = 0; k < RUNS; k++) begin
        below_high[e][k] = beyond[e] || (high_here[e] && (run_first[k] <= high[e][3:0]));
        above_low[e][k] = low_before[e] || (low_here[e] && (run_last[k] >= low[e][3:0]));
        overlap[e][k] = live[e] && run_valid[k] && below_high[e][k] && above_low[e][k];
      end
    end

    // Runs k and k+1 share a group when one hull overlaps both.
    for (int k = 0; k < RUNS; k++) begin
      link[k] = 1'b0;
      if (k < RUNS - 1) begin
        for (int e = 0; e < ENTRIES; e++) begin
          link[k] = link[k] || (live[e] && above_low[e][k] && below_high[e][(k < RUNS - 1) ? k + 1 : k]);
        end
        link[k] = link[k] && run_valid[(k < RUNS - 1) ? k + 1 : k];
      end
      head[k] = run_valid[k] && ((k == 0) || !link[(k > 0) ? k - 1 : 0]);
    end
  end

  // GROUPS
  // A group is a contiguous set of runs named by its first run.
  logic [RUNS-1:0][RUNS-1:0] group_of;        // [run][group]
  logic [RUNS-1:0][RUNS-1:0] last_of;         // [group][run]
  logic [RUNS-1:0]           last_run;

  always_comb begin
    for (int k = 0; k < RUNS; k++) begin
      if (k == 0 || !link[(k > 0) ? k - 1 : 0]) begin
        group_of[k] = RUNS'(1) << k;
      end else begin
        group_of[k] = group_of[(k > 0) ? k - 1 : 0];
      end
    end
    for (int h = 0; h < RUNS; h++) begin
      for (int k = 0; k < RUNS; k++) begin
        last_of[h][k] = group_of[k][h] && run_valid[k] && ((k == RUNS - 1) || !link[k]);
      end
    end
    for (int k = 0; k < RUNS; k++) begin
      last_run[k] = run_valid[k] && ((k == RUNS - 1) || !run_valid[(k < RUNS - 1) ? k + 1 : k]);
    end
  end

  // MEMBERS AND TARGETS
  // The target is the member that already holds a current-row hull, which is then the
  // westmost one; else the chained entry; else the lowest member.
  logic [ENTRIES-1:0]           chain_hit;
  logic [ENTRIES-1:0][RUNS-1:0] member_overlap;
  logic [ENTRIES-1:0][RUNS-1:0] member;
  logic [ENTRIES-1:0]           is_member;
  logic [RUNS-1:0]              has_member;
  logic [ENTRIES-1:0][RUNS-1:0] joined_pick;
  logic [RUNS-1:0]              has_joined;
  logic                         has_chain;
  logic [ENTRIES-1:0][RUNS-1:0] lowest_pick;
  logic [ENTRIES-1:0][RUNS-1:0] pick;
  logic [ENTRIES-1:0]           is_target;
  logic [ENTRIES-1:0]           merged;
  logic [RUNS-1:0][INDEX_WIDTH-1:0] pick_index;
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0] merge_target;
  logic [RUNS-1:0]              stretches;
  logic [RUNS-1:0][6:0]         stretch_high;

  always_comb begin
    has_chain = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      chain_hit[e] = continued && run_valid[0] && chain_valid && (chain_entry == INDEX_WIDTH'(e));
      has_chain = has_chain || chain_hit[e];
      for (int h = 0; h < RUNS; h++) begin
        member_overlap[e][h] = 1'b0;
        for (int k = 0; k < RUNS; k++) begin
          member_overlap[e][h] = member_overlap[e][h] || (overlap[e][k] && group_of[k][h]);
        end
        member[e][h] = member_overlap[e][h] || ((h == 0) && chain_hit[e]);
        joined_pick[e][h] = member_overlap[e][h] && joined[e];
      end
      is_member[e] = |member[e];
    end

    for (int h = 0; h < RUNS; h++) begin
      has_member[h] = 1'b0;
      has_joined[h] = 1'b0;
      stretches[h] = 1'b0;
      stretch_high[h] = 7'd0;
      for (int e = 0; e < ENTRIES; e++) begin
        has_member[h] = has_member[h] || member[e][h];
        has_joined[h] = has_joined[h] || joined_pick[e][h];
        lowest_pick[e][h] = member[e][h];
        for (int f = 0; f < e; f++) begin
          lowest_pick[e][h] = lowest_pick[e][h] && !member[f][h];
        end
        // At most one member hull reaches past this segment.
        if (member_overlap[e][h] && beyond[e]) begin
          stretches[h] = 1'b1;
          stretch_high[h] = stretch_high[h] | high[e];
        end
      end
    end

    for (int e = 0; e < ENTRIES; e++) begin
      for (int h = 0; h < RUNS; h++) begin
        if (has_joined[h]) begin
          pick[e][h] = joined_pick[e][h];
        end else if (h == 0 && has_chain) begin
          pick[e][h] = chain_hit[e];
        end else begin
          pick[e][h] = lowest_pick[e][h];
        end
      end
      is_target[e] = |pick[e];
      merged[e] = is_member[e] && !is_target[e];
    end

    for (int h = 0; h < RUNS; h++) begin
      pick_index[h] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (pick[e][h]) begin
          pick_index[h] = pick_index[h] | INDEX_WIDTH'(e);
        end
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      merge_target[e] = '0;
      for (int h = 0; h < RUNS; h++) begin
        if (member[e][h]) begin
          merge_target[e] = merge_target[e] | pick_index[h];
        end
      end
    end
  end

  // CLOSE
  // An entry closes only when no sums are being added to it in this cycle, which
  // matters beyond the table bound only. At the end of the scan an entry closes once its
  // last sums and folds are in.
  logic [ENTRIES-1:0] closing;
  logic [ENTRIES-1:0] final_close;
  logic [ENTRIES-1:0] final_ready;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      closing[e] = step && valid[e] && reach[e] && !joined[e] && !is_member[e] && !beyond[e]
                   && !map_add[e] && !map_fresh[e];
      final_close[e] = final_ready[e] && !fold_into[e] && !slot_busy[e];
    end
  end

  assign close_now = closing | final_close;
  assign final_now = final_close;

  // ALLOCATION
  // The n-th group without members takes the n-th free entry. The n-th free entry is
  // found from registers alone, ahead of the compares.
  logic [ENTRIES-1:0]           free;
  logic [ENTRIES-1:0][3:0]      free_below;
  logic [RUNS-1:0][ENTRIES-1:0] nth_free;
  logic [3:0]                   free_total;
  logic [RUNS-1:0]              need;
  logic [RUNS-1:0][2:0]         need_rank;
  logic [ENTRIES-1:0][RUNS-1:0] grant;
  logic [RUNS-1:0]              spill;
  logic [RUNS-1:0][INDEX_WIDTH-1:0] grant_index;
  logic [RUNS-1:0][INDEX_WIDTH-1:0] nth_index;

  always_comb begin
    free_total = 4'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      free[e] = !valid[e] && !final_pending[e];
      free_below[e] = free_total;
      free_total = free_total + 4'(free[e]);
    end
    for (int n = 0; n < RUNS; n++) begin
      nth_index[n] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        nth_free[n][e] = free[e] && (free_below[e] == 4'(n));
        if (nth_free[n][e]) begin
          nth_index[n] = nth_index[n] | INDEX_WIDTH'(e);
        end
      end
    end
    for (int h = 0; h < RUNS; h++) begin
      need[h] = head[h] && !has_member[h];
      need_rank[h] = 3'd0;
      for (int j = 0; j < h; j++) begin
        need_rank[h] = need_rank[h] + 3'(need[j]);
      end
      spill[h] = need[h] && (4'(need_rank[h]) >= free_total);
      grant_index[h] = nth_index[need_rank[h][GROUP_WIDTH-1:0]];
      for (int e = 0; e < ENTRIES; e++) begin
        grant[e][h] = need[h] && !spill[h] && nth_free[need_rank[h][GROUP_WIDTH-1:0]][e];
      end
    end
  end

  // OVERFLOW
  // Beyond the table bound, every run without an entry adds to one spill entry: the
  // lowest entry left untouched by this step, or else the lowest retiring entry, which
  // is then started afresh.
  logic [ENTRIES-1:0]       untouched;
  logic [ENTRIES-1:0]       retiring;
  logic [ENTRIES-1:0]       spill_join;
  logic [ENTRIES-1:0]       spill_reuse;
  logic                     any_spill;
  logic                     found_untouched;
  logic                     found_retiring;
  logic [INDEX_WIDTH-1:0]   spill_index;

  always_comb begin
    any_spill = |spill;
    found_untouched = 1'b0;
    found_retiring = 1'b0;
    spill_join = '0;
    spill_reuse = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      untouched[e] = valid[e] && !is_member[e] && !closing[e];
      retiring[e] = closing[e] || merged[e];
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (untouched[e] && !found_untouched) begin
        spill_join[e] = any_spill;
        found_untouched = 1'b1;
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (retiring[e] && !found_retiring && !found_untouched) begin
        spill_reuse[e] = any_spill;
        found_retiring = 1'b1;
      end
    end
    spill_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (spill_join[e] || spill_reuse[e]) begin
        spill_index = spill_index | INDEX_WIDTH'(e);
      end
    end
  end

  // GROUP ENTRIES AND SUMS
  // Sums over every run range are formed from the decode register while the compares
  // run, then picked by the group ends. The spilled runs use the slot of the first one.
  logic [RUNS-1:0]                  first_spill;
  logic [RUNS-1:0][INDEX_WIDTH-1:0] group_entry;
  logic [RUNS-1:0]                  group_home;
  logic [RUNS-1:0][4:0]             group_count;
  logic [RUNS-1:0][7:0]             group_charge;
  logic [RUNS-1:0][6:0]             group_west;
  logic [RUNS-1:0][6:0]             group_east;
  logic [RUNS-1:0][6:0]             group_high;
  logic [4:0]                       range_count;
  logic [7:0]                       range_charge;
  logic [4:0]                       spill_count;
  logic [7:0]                       spill_charge;
  logic [6:0]                       spill_west;
  logic [6:0]                       spill_east;
  logic                             spill_seen;
  logic                             last_home;
  logic [INDEX_WIDTH-1:0]           last_entry;
  logic                             absorb;
  logic                             stray;
  logic [RUNS-1:0]                  absorb_group;
  logic [GROUP_WIDTH-1:0]           stray_group;
  logic [3:0]                       overflow_count;

  always_comb begin
    for (int h = 0; h < RUNS; h++) begin
      first_spill[h] = spill[h];
      for (int j = 0; j < h; j++) begin
        first_spill[h] = first_spill[h] && !spill[j];
      end
    end

    spill_count = 5'd0;
    spill_charge = 8'd0;
    spill_west = 7'd0;
    spill_east = 7'd0;
    spill_seen = 1'b0;
    overflow_count = extra;
    for (int h = 0; h < RUNS; h++) begin
      if (spill[h]) begin
        spill_count = spill_count + run_count[h];
        spill_charge = spill_charge + run_charge[h];
        if (!spill_seen) begin
          spill_west = run_west[h];
        end
        spill_east = run_east[h];
        spill_seen = 1'b1;
        overflow_count = overflow_count + 4'd1;
      end
    end

    absorb = any_spill && !found_untouched && !found_retiring;
    stray = 1'b0;
    stray_group = '0;
    for (int h = 0; h < RUNS; h++) begin
      group_home[h] = has_member[h] || (need[h] && !spill[h]);
      stray = stray || group_home[h];
      if (first_spill[h]) begin
        stray_group = GROUP_WIDTH'(h);
      end
    end
    stray = absorb && !stray;
    for (int h = 0; h < RUNS; h++) begin
      group_entry[h] = has_member[h] ? pick_index[h] : grant_index[h];
      group_count[h] = '0;
      group_charge[h] = '0;
      group_east[h] = '0;
      group_high[h] = '0;
      range_count = '0;
      range_charge = '0;
      for (int m = h; m < RUNS; m++) begin
        range_count = range_count + run_count[m];
        range_charge = range_charge + run_charge[m];
        if (last_of[h][m]) begin
          group_count[h] = group_count[h] | range_count;
          group_charge[h] = group_charge[h] | range_charge;
          group_east[h] = group_east[h] | run_east[m];
          group_high[h] = group_high[h] | run_high[m];
        end
      end
      group_west[h] = run_west[h];
      if (first_spill[h] && (!absorb || stray)) begin
        group_count[h] = spill_count;
        group_charge[h] = spill_charge;
        group_west[h] = spill_west;
        group_east[h] = spill_east;
      end
    end

    // With no entry left to spill into, the spilled sums ride on the first group that
    // has an entry, or else leave as a record of their own. Only entries still closing
    // from the scan before can leave no entry at all.
    for (int h = 0; h < RUNS; h++) begin
      absorb_group[h] = absorb && group_home[h];
      for (int j = 0; j < h; j++) begin
        absorb_group[h] = absorb_group[h] && !group_home[j];
      end
      if (absorb_group[h]) begin
        group_count[h] = group_count[h] + spill_count;
        group_charge[h] = group_charge[h] + spill_charge;
      end
    end

    // A spilled last run leaves no chain and no east owner.
    last_entry = '0;
    last_home = 1'b0;
    for (int k = 0; k < RUNS; k++) begin
      if (last_run[k]) begin
        for (int h = 0; h < RUNS; h++) begin
          if (group_of[k][h]) begin
            last_entry = group_entry[h];
            last_home = group_home[h];
          end
        end
      end
    end
  end

  // NEXT STATE
  // Each group writes its hulls into its target entry. A spill entry that holds no
  // current-row hull takes the hulls of the first spilled run.
  logic [ENTRIES-1:0]       next_valid;
  logic [ENTRIES-1:0]       next_reach;
  logic [ENTRIES-1:0]       next_joined;
  logic [ENTRIES-1:0][RUNS-1:0] takes;
  logic [ENTRIES-1:0]       writes;
  logic [ENTRIES-1:0]       keep_west;
  logic [ENTRIES-1:0]       row_done;
  logic [ENTRIES-1:0][6:0]  take_low;
  logic [ENTRIES-1:0][6:0]  take_high;
  logic [ENTRIES-1:0][6:0]  take_stretch;
  logic [ENTRIES-1:0]       take_reach;
  logic                     row_end;

  always_comb begin
    row_end = (segment == SEGMENT_WIDTH'(7));
    for (int e = 0; e < ENTRIES; e++) begin
      take_low[e] = '0;
      take_high[e] = '0;
      take_stretch[e] = '0;
      take_reach[e] = 1'b0;
      for (int h = 0; h < RUNS; h++) begin
        takes[e][h] = pick[e][h] || grant[e][h]
                      || ((spill_reuse[e] || (spill_join[e] && !joined[e])) && first_spill[h]);
        if (takes[e][h]) begin
          take_low[e] = take_low[e] | run_low[h];
          take_high[e] = take_high[e] | group_high[h];
          take_stretch[e] = take_stretch[e] | stretch_high[h];
          take_reach[e] = take_reach[e] | stretches[h];
        end
      end
      writes[e] = |takes[e];
      keep_west[e] = is_target[e] && joined[e];

      next_valid[e] = writes[e] || (valid[e] && !merged[e] && !closing[e]);
      next_joined[e] = writes[e] || (joined[e] && next_valid[e]);
      next_reach[e] = writes[e] ? take_reach[e] : (reach[e] && next_valid[e]);

      // Row end: the current-row hull becomes the previous-row hull.
      row_done[e] = 1'b0;
      if (row_end) begin
        next_reach[e] = next_valid[e] && (row != ROW_WIDTH'(31));
        next_joined[e] = 1'b0;
        row_done[e] = next_valid[e] && (row == ROW_WIDTH'(31));
        next_valid[e] = next_valid[e] && (row != ROW_WIDTH'(31));
      end
    end
  end

  // STATE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      reach <= '0;
      joined <= '0;
      final_pending <= '0;
      final_ready <= '0;
      chain_valid <= 1'b0;
      chain_entry <= '0;
    end else begin
      final_pending <= final_pending & ~final_close;
      final_ready <= final_pending & ~final_close;
      if (step) begin
        valid <= next_valid;
        reach <= next_reach;
        joined <= next_joined;
        final_pending <= (final_pending & ~final_close) | row_done;
        chain_valid <= tail && last_home && (segment != SEGMENT_WIDTH'(7));
        chain_entry <= last_entry;
      end
    end
  end

  // Hulls are datapath, qualified by the valid bits.
  always_ff @(posedge clk) begin
    if (step) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (writes[e] && !keep_west[e]) begin
          cur_low[e] <= take_low[e];
        end
        if (writes[e]) begin
          cur_high[e] <= take_high[e];
        end
        if (row_end) begin
          low[e] <= (writes[e] && !keep_west[e]) ? take_low[e] : cur_low[e];
          high[e] <= writes[e] ? take_high[e] : cur_high[e];
        end else if (writes[e]) begin
          low[e] <= '0;
          high[e] <= take_stretch[e];
        end
      end
    end
  end

  // MAP REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_step <= 1'b0;
      map_add <= '0;
      map_fresh <= '0;
      map_merge <= '0;
      map_close <= '0;
      map_final <= '0;
      map_west_valid <= 1'b0;
      map_east_valid <= 1'b0;
      map_overflow <= '0;
      map_stray <= 1'b0;
    end else begin
      map_step <= step;
      map_close <= closing | final_close;
      map_final <= final_close;
      if (step) begin
        map_add <= is_target | spill_join;
        for (int e = 0; e < ENTRIES; e++) begin
          map_fresh[e] <= (|grant[e]) || spill_reuse[e];
        end
        map_merge <= merged;
        map_west_valid <= (segment == '0) && run_valid[0] && (run_first[0] == 4'd0) && group_home[0];
        map_east_valid <= (segment == SEGMENT_WIDTH'(7)) && tail && last_home;
        map_overflow <= overflow_count;
        map_stray <= stray;
      end else begin
        map_add <= '0;
        map_fresh <= '0;
        map_merge <= '0;
        map_west_valid <= 1'b0;
        map_east_valid <= 1'b0;
        map_overflow <= '0;
        map_stray <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      map_row <= row;
      map_segment <= segment;
      map_valid_before <= valid;
      for (int e = 0; e < ENTRIES; e++) begin
        map_group[e] <= '0;
        for (int h = 0; h < RUNS; h++) begin
          if (pick[e][h] || grant[e][h] || ((spill_join[e] || spill_reuse[e]) && first_spill[h])) begin
            map_group[e] <= GROUP_WIDTH'(h);
          end
        end
      end
      map_merge_target <= merge_target;
      map_stray_group <= stray_group;
      map_group_count <= group_count;
      map_group_charge <= group_charge;
      map_group_east <= group_east;
      map_west_entry <= group_entry[0];
      map_east_entry <= last_entry;
      map_group_west <= group_west;
    end
  end

  // A group has exactly one target, and a retiring entry never holds undrained data.
  logic [RUNS-1:0][ENTRIES-1:0] pick_column;

  always_comb begin
    for (int h = 0; h < RUNS; h++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        pick_column[h][e] = pick[e][h];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && step) begin
      for (int h = 0; h < RUNS; h++) begin
        assert ($onehot0(pick_column[h]));
      end
      assert ((closing & slot_busy) == '0);
      assert ((merged & slot_busy) == '0);
    end
  end

endmodule
