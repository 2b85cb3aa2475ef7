// Control part of the open-cluster table: span compares, merges and allocation, one segment per cycle.
module hmm_scan_table
  import hmm_pkg::*;
#(
  parameter int DEPTH = TABLE_DEPTH,
  localparam int ENTRIES = 2 * DEPTH,
  localparam int RUNS = DEPTH,
  localparam int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Decoded segment
  input  logic                                 step,
  input  logic                                 flush,
  input  logic [ROW_WIDTH-1:0]                 row,
  input  logic [SEGMENT_WIDTH-1:0]             segment,
  input  logic [RUNS-1:0]                      run_valid,
  input  logic [RUNS-1:0][3:0]                 run_first,
  input  logic [RUNS-1:0][3:0]                 run_last,
  input  logic                                 continued,
  input  logic                                 tail,
  input  logic [ENTRIES-1:0]                   busy_entry,      // merge slot still folding

  // Map of this step, registered
  output logic                                 map_step,
  output logic                                 map_flush,
  output logic [ROW_WIDTH-1:0]                 map_row,
  output logic [SEGMENT_WIDTH-1:0]             map_segment,
  output logic [RUNS-1:0]                      map_run_valid,
  output logic [RUNS-1:0][INDEX_WIDTH-1:0]     map_run_target,
  output logic [RUNS-1:0][6:0]                 map_run_first,
  output logic [RUNS-1:0][6:0]                 map_run_last,
  output logic [ENTRIES-1:0]                   map_valid_before,
  output logic [ENTRIES-1:0]                   map_allocate,
  output logic [ENTRIES-1:0]                   map_merge,
  output logic [ENTRIES-1:0][INDEX_WIDTH-1:0]  map_merge_target,
  output logic [ENTRIES-1:0]                   map_close,
  output logic [3:0]                           map_overflow
);

  // ENTRY STATE
  logic [ENTRIES-1:0]       valid;
  logic [ENTRIES-1:0]       reach;          // holds a previous-row hull
  logic [ENTRIES-1:0]       joined;         // holds a current-row hull
  logic [ENTRIES-1:0][6:0]  prev_west;
  logic [ENTRIES-1:0][6:0]  prev_east;
  logic [ENTRIES-1:0][6:0]  cur_west;
  logic [ENTRIES-1:0][6:0]  cur_east;
  logic                     chain_valid;
  logic [INDEX_WIDTH-1:0]   chain_entry;

  // RUN COLUMNS
  logic [RUNS-1:0][6:0] run_west;
  logic [RUNS-1:0][6:0] run_east;

  always_comb begin
    for (int k = 0; k < RUNS; k++) begin
      run_west[k] = {segment, run_first[k]};
      run_east[k] = {segment, run_last[k]};
    end
  end

  // SPAN COMPARES
  // A run [a,b] joins an entry whose previous-row hull is [p,q] when a <= q+1 and b >= p-1.
  logic [ENTRIES-1:0][RUNS-1:0] overlap;
  logic [ENTRIES-1:0]           hit;
  logic [ENTRIES-1:0]           chained;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int k = 0; k < RUNS; k++) begin
        overlap[e][k] = valid[e] && reach[e] && run_valid[k]
                        && ({1'b0, run_west[k]} <= {1'b0, prev_east[e]} + 8'd1)
                        && ({1'b0, run_east[k]} + 8'd1 >= {1'b0, prev_west[e]});
      end
      hit[e] = |overlap[e];
      chained[e] = continued && run_valid[0] && chain_valid && (chain_entry == INDEX_WIDTH'(e));
    end
  end

  // COMPONENTS
  // Runs k and k+1 belong together when one entry overlaps both.
  logic [RUNS-1:0]                link;
  logic [RUNS-1:0][RUNS-1:0]      together;
  logic [RUNS-1:0][ENTRIES-1:0]   members;
  logic [RUNS-1:0]                head;
  logic [RUNS-1:0]                has_member;

  always_comb begin
    for (int k = 0; k < RUNS; k++) begin
      link[k] = 1'b0;
      if (k < RUNS - 1) begin
        for (int e = 0; e < ENTRIES; e++) begin
          link[k] = link[k] || (overlap[e][k] && overlap[e][k+1]);
        end
      end
    end
    for (int k = 0; k < RUNS; k++) begin
      for (int j = 0; j < RUNS; j++) begin
        together[k][j] = run_valid[k] && run_valid[j];
        for (int m = 0; m < RUNS - 1; m++) begin
          if ((m >= k && m < j) || (m >= j && m < k)) begin
            together[k][j] = together[k][j] && link[m];
          end
        end
      end
    end
    for (int k = 0; k < RUNS; k++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        members[k][e] = together[k][0] && chained[e];
        for (int j = 0; j < RUNS; j++) begin
          members[k][e] = members[k][e] || (together[k][j] && overlap[e][j]);
        end
      end
      has_member[k] = |members[k];
      if (k == 0) begin
        head[k] = run_valid[k];
      end else begin
        head[k] = run_valid[k] && !link[k-1];
      end
    end
  end

  // TARGET CHOICE
  // The member whose current-row hull starts furthest west keeps the cluster, so that
  // hull never needs a minimum over members. Members without one follow, by number.
  logic [ENTRIES-1:0][ENTRIES-1:0] precedes;
  logic [ENTRIES-1:0][ENTRIES-1:0] reaches_further;
  logic [RUNS-1:0][ENTRIES-1:0]    target;
  logic [RUNS-1:0][ENTRIES-1:0]    widest;
  logic [RUNS-1:0]                 has_reach;
  logic [RUNS-1:0]                 has_joined;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int f = 0; f < ENTRIES; f++) begin
        if (joined[e] && !joined[f]) begin
          precedes[e][f] = 1'b1;
        end else if (!joined[e] && joined[f]) begin
          precedes[e][f] = 1'b0;
        end else if (joined[e] && joined[f]) begin
          precedes[e][f] = cur_west[e] < cur_west[f];
        end else begin
          precedes[e][f] = e < f;
        end
        reaches_further[e][f] = (prev_east[e] > prev_east[f]) || ((prev_east[e] == prev_east[f]) && (e < f));
      end
    end
    for (int k = 0; k < RUNS; k++) begin
      has_reach[k] = 1'b0;
      has_joined[k] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        target[k][e] = members[k][e];
        widest[k][e] = members[k][e] && reach[e];
        for (int f = 0; f < ENTRIES; f++) begin
          if (f != e) begin
            target[k][e] = target[k][e] && (!members[k][f] || precedes[e][f]);
            widest[k][e] = widest[k][e] && (!(members[k][f] && reach[f]) || reaches_further[e][f]);
          end
        end
        has_reach[k] = has_reach[k] || (members[k][e] && reach[e]);
        has_joined[k] = has_joined[k] || (members[k][e] && joined[e]);
      end
    end
  end

  // CLOSE AND FREE
  logic [ENTRIES-1:0] closing;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] untouched;
  logic [ENTRIES-1:0][3:0] close_segment;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      close_segment[e] = 4'(({1'b0, prev_east[e]} + 8'd1) >> 4);
      if (close_segment[e] > 4'd7) begin
        close_segment[e] = 4'd7;
      end
      closing[e] = valid[e] && reach[e] && !joined[e] && !hit[e] && !chained[e]
                   && ({1'b0, segment} >= close_segment[e]);
      free[e] = (!valid[e] || closing[e]) && !busy_entry[e];
      untouched[e] = valid[e] && !closing[e] && !hit[e] && !chained[e];
    end
  end

  // ALLOCATION
  // The n-th run that joins nothing takes the n-th free entry. Without one it joins
  // the lowest untouched entry, or else the first joined cluster of the segment.
  logic [RUNS-1:0]                need;
  logic [RUNS-1:0][2:0]           rank;
  logic [RUNS-1:0][ENTRIES-1:0]   allocated;
  logic [RUNS-1:0]                overflow;
  logic [ENTRIES-1:0][3:0]        free_before;
  logic [ENTRIES-1:0]             fallback;
  logic [ENTRIES-1:0]             first_target;
  logic                           found;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      free_before[e] = 4'd0;
      for (int f = 0; f < e; f++) begin
        free_before[e] = free_before[e] + 4'(free[f]);
      end
    end
    for (int k = 0; k < RUNS; k++) begin
      need[k] = head[k] && !has_member[k];
      rank[k] = 3'd0;
      for (int j = 0; j < k; j++) begin
        rank[k] = rank[k] + 3'(need[j]);
      end
      for (int e = 0; e < ENTRIES; e++) begin
        allocated[k][e] = need[k] && free[e] && (free_before[e] == 4'(rank[k]));
      end
      overflow[k] = need[k] && !(|allocated[k]);
    end
    fallback = '0;
    found = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (untouched[e] && !found) begin
        fallback[e] = 1'b1;
        found = 1'b1;
      end
    end
    first_target = '0;
    for (int k = RUNS - 1; k >= 0; k--) begin
      if (head[k] && has_member[k]) begin
        first_target = target[k];
      end
    end
    if (!found) begin
      fallback = first_target;
    end
  end

  // RUN TARGETS
  logic [RUNS-1:0][ENTRIES-1:0]   run_target;
  logic [RUNS-1:0][6:0]           component_west;
  logic [RUNS-1:0][6:0]           component_east;

  always_comb begin
    for (int k = 0; k < RUNS; k++) begin
      if (head[k] || k == 0) begin
        if (has_member[k]) begin
          run_target[k] = target[k];
        end else if (overflow[k]) begin
          run_target[k] = fallback;
        end else begin
          run_target[k] = allocated[k];
        end
      end else begin
        run_target[k] = run_target[k-1];
      end
      if (!run_valid[k]) begin
        run_target[k] = '0;
      end
    end
    for (int k = 0; k < RUNS; k++) begin
      component_west[k] = run_west[k];
      component_east[k] = run_east[k];
      for (int j = RUNS - 1; j >= 0; j--) begin
        if (together[k][j] && j <= k) begin
          component_west[k] = run_west[j];
        end
      end
      for (int j = 0; j < RUNS; j++) begin
        if (together[k][j] && j >= k) begin
          component_east[k] = run_east[j];
        end
      end
    end
  end

  // ENTRY MAP
  logic [ENTRIES-1:0]                   is_target;
  logic [ENTRIES-1:0]                   is_member;
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0]  merge_target;
  logic [ENTRIES-1:0][RUNS-1:0]         target_of_run;
  logic [RUNS-1:0][INDEX_WIDTH-1:0]     run_target_index;

  always_comb begin
    for (int k = 0; k < RUNS; k++) begin
      run_target_index[k] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (run_target[k][e]) begin
          run_target_index[k] = INDEX_WIDTH'(e);
        end
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      is_target[e] = 1'b0;
      is_member[e] = 1'b0;
      merge_target[e] = INDEX_WIDTH'(e);
      for (int k = 0; k < RUNS; k++) begin
        target_of_run[e][k] = run_target[k][e];
        is_target[e] = is_target[e] || run_target[k][e];
        if (members[k][e]) begin
          is_member[e] = 1'b1;
          merge_target[e] = run_target_index[k];
        end
      end
    end
  end

  // NEXT STATE
  logic [ENTRIES-1:0]       next_valid;
  logic [ENTRIES-1:0]       next_reach;
  logic [ENTRIES-1:0]       next_joined;
  logic [ENTRIES-1:0][6:0]  next_prev_west;
  logic [ENTRIES-1:0][6:0]  next_prev_east;
  logic [ENTRIES-1:0][6:0]  next_cur_west;
  logic [ENTRIES-1:0][6:0]  next_cur_east;
  logic                     row_end;
  logic                     west_set;
  logic [INDEX_WIDTH-1:0]   chain_target;
  logic [3:0]               overflow_count;

  always_comb begin
    row_end = (segment == SEGMENT_WIDTH'(7));
    west_set = 1'b0;
    chain_target = '0;
    overflow_count = 4'd0;
    next_valid = valid;
    next_reach = reach;
    next_joined = joined;
    next_prev_west = prev_west;
    next_prev_east = prev_east;
    next_cur_west = cur_west;
    next_cur_east = cur_east;
    for (int e = 0; e < ENTRIES; e++) begin
      if (is_target[e]) begin
        next_valid[e] = 1'b1;
        next_joined[e] = 1'b1;
        next_reach[e] = 1'b0;
        west_set = 1'b0;
        for (int k = 0; k < RUNS; k++) begin
          if (run_target[k][e] && (head[k] || k == 0) && !west_set) begin
            west_set = 1'b1;
            if (!(has_member[k] && has_joined[k])) begin
              next_cur_west[e] = component_west[k];
            end
            if (has_member[k] && has_reach[k]) begin
              next_reach[e] = 1'b1;
              for (int f = 0; f < ENTRIES; f++) begin
                if (widest[k][f]) begin
                  next_prev_west[e] = prev_west[f];
                  next_prev_east[e] = prev_east[f];
                end
              end
            end
          end
          if (run_target[k][e]) begin
            next_cur_east[e] = component_east[k];
          end
        end
        // An overflowing run adds to a cluster that keeps its own hulls.
        if (!is_member[e] && valid[e] && !closing[e]) begin
          next_reach[e] = reach[e];
          next_prev_west[e] = prev_west[e];
          next_prev_east[e] = prev_east[e];
          if (joined[e]) begin
            next_cur_west[e] = (cur_west[e] < next_cur_west[e]) ? cur_west[e] : next_cur_west[e];
            next_cur_east[e] = (cur_east[e] > next_cur_east[e]) ? cur_east[e] : next_cur_east[e];
          end
        end
      end else if (is_member[e] || closing[e]) begin
        next_valid[e] = 1'b0;
      end
    end

    // Row end: the current-row hull becomes the previous-row hull.
    if (row_end) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (next_valid[e]) begin
          next_reach[e] = 1'b1;
          next_joined[e] = 1'b0;
          next_prev_west[e] = next_cur_west[e];
          next_prev_east[e] = next_cur_east[e];
        end
      end
    end

    for (int k = 0; k < RUNS; k++) begin
      if (run_valid[k]) begin
        chain_target = run_target_index[k];
      end
      overflow_count = overflow_count + 4'(overflow[k]);
    end
  end

  // STATE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      reach <= '0;
      joined <= '0;
      chain_valid <= 1'b0;
      chain_entry <= '0;
    end else if (flush) begin
      valid <= '0;
      reach <= '0;
      joined <= '0;
      chain_valid <= 1'b0;
    end else if (step) begin
      valid <= next_valid;
      reach <= next_reach;
      joined <= next_joined;
      chain_valid <= tail && !row_end;
      chain_entry <= chain_target;
    end
  end

  // Hull registers are pure datapath, qualified by the valid bits.
  always_ff @(posedge clk) begin
    if (step) begin
      prev_west <= next_prev_west;
      prev_east <= next_prev_east;
      cur_west <= next_cur_west;
      cur_east <= next_cur_east;
    end
  end

  // MAP REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_step <= 1'b0;
      map_flush <= 1'b0;
    end else begin
      map_step <= step;
      map_flush <= flush;
    end
  end

  always_ff @(posedge clk) begin
    if (step || flush) begin
      map_row <= row;
      map_segment <= segment;
      map_run_valid <= step ? run_valid : '0;
      map_run_target <= run_target_index;
      map_run_first <= run_west;
      map_run_last <= run_east;
      map_valid_before <= valid;
      for (int e = 0; e < ENTRIES; e++) begin
        map_allocate[e] <= is_target[e] && !(valid[e] && !closing[e]);
        map_merge[e] <= is_member[e] && !is_target[e];
        map_close[e] <= flush ? valid[e] : closing[e];
      end
      map_merge_target <= merge_target;
      map_overflow <= overflow_count;
    end
  end

endmodule
