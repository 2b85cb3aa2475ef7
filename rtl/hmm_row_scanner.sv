// Row scanner of one bank: reads the hit map, builds clusters and clears the words it reads.
module hmm_row_scanner
  import hmm_pkg::*;
#(
  parameter int COLUMN = 0,
  parameter int DEPTH = TABLE_DEPTH,
  parameter int REPORT_WIDTH = 128
) (
  // Clock, reset, test
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Scan control from the sequencer
  input  logic                    start,
  input  logic                    start_half,
  output logic                    busy,
  output logic                    done,

  // Bank read port
  output logic                    rd_en,
  output logic [ADDR_WIDTH-1:0]   rd_addr,
  input  logic [WORD_WIDTH-1:0]   rd_data,

  // Clear request to the bank writer
  output logic                    clr_valid,
  output logic [ADDR_WIDTH-1:0]   clr_addr,

  // Report stream to the merger
  output logic                    report_valid,
  input  logic                    report_ready,
  output logic [REPORT_WIDTH-1:0] report_data,

  // Back-pressure from the merger and stall status
  input  logic                    hold,
  output logic                    stalled
);

  localparam int ENTRIES = 2 * DEPTH;
  localparam int RUNS = DEPTH;
  localparam int INDEX_WIDTH = $clog2(ENTRIES);
  localparam int SCAN_WORDS = 256;

  // Report kinds
  localparam logic [1:0] KIND_PARTIAL = 2'd0;
  localparam logic [1:0] KIND_ROW_END = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  // Accumulator fields
  typedef struct packed {
    logic [4:0]  north;
    logic [4:0]  south;
    logic [6:0]  west;
    logic [6:0]  east;
    logic [6:0]  count;
    logic [11:0] charge;
  } cluster_t;

  function automatic cluster_t combine(cluster_t a, cluster_t b);
    cluster_t result;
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

  // READ ADDRESS
  // A word that arrives while decode is full is dropped and read again later, so a
  // hold needs no skid storage. Clears are issued only for words taken by decode.
  logic       active;
  logic       half;
  logic [8:0] issue_index;
  logic [8:0] accept_index;
  logic       hold_q;
  logic       flight1_valid;
  logic       flight2_valid;
  logic [7:0] flight1_index;
  logic [7:0] flight2_index;
  logic       dec_valid;
  logic       step;
  logic       load;
  logic       rewind;
  logic       issue;
  logic       decode_nonzero;
  logic       done_pending;

  assign load = flight2_valid && (flight2_index == accept_index[7:0]) && !accept_index[8]
                && (!dec_valid || step);
  assign rewind = flight2_valid && (flight2_index == accept_index[7:0]) && !accept_index[8] && !load;
  assign issue = active && !hold_q && !issue_index[8] && !rewind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      half <= 1'b0;
      issue_index <= '0;
      accept_index <= '0;
      hold_q <= 1'b0;
      rd_en <= 1'b0;
      rd_addr <= '0;
      flight1_valid <= 1'b0;
      flight2_valid <= 1'b0;
      flight1_index <= '0;
      flight2_index <= '0;
      clr_valid <= 1'b0;
      clr_addr <= '0;
      done_pending <= 1'b0;
      done <= 1'b0;
      stalled <= 1'b0;
    end else begin
      hold_q <= hold;
      stalled <= active && hold_q;
      flight1_valid <= rd_en;
      flight1_index <= rd_addr[7:0];
      flight2_valid <= flight1_valid;
      flight2_index <= flight1_index;
      rd_en <= issue;
      if (issue) begin
        rd_addr <= {half, issue_index[7:0]};
      end

      if (start && !active) begin
        active <= 1'b1;
        half <= start_half;
        issue_index <= '0;
        accept_index <= '0;
      end else begin
        if (rewind) begin
          issue_index <= accept_index;
        end else if (issue) begin
          issue_index <= issue_index + 9'd1;
        end
        if (load) begin
          accept_index <= accept_index + 9'd1;
        end
      end

      clr_valid <= load && decode_nonzero;
      if (load) begin
        clr_addr <= {half, flight2_index};
      end

      done_pending <= active && load && (accept_index == 9'(SCAN_WORDS - 1));
      done <= done_pending;
      if (done_pending) begin
        active <= 1'b0;
      end
    end
  end

  assign busy = active;

  // DECODE
  logic [ROW_WIDTH-1:0]     dec_row;
  logic [SEGMENT_WIDTH-1:0] dec_segment;
  logic [RUNS-1:0]          dec_run_valid;
  logic [RUNS-1:0][3:0]     dec_run_first;
  logic [RUNS-1:0][3:0]     dec_run_last;
  logic [RUNS-1:0][4:0]     dec_run_count;
  logic [RUNS-1:0][7:0]     dec_run_charge;
  logic                     dec_continued;
  logic                     dec_tail;
  logic [3:0]               dec_extra;

  hmm_scan_decode #(
    .RUNS(RUNS)
  ) u_decode (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .load          (load),
    .word          (rd_data),
    .row           (flight2_index[7:3]),
    .segment       (flight2_index[2:0]),
    .dec_row       (dec_row),
    .dec_segment   (dec_segment),
    .dec_run_valid (dec_run_valid),
    .dec_run_first (dec_run_first),
    .dec_run_last  (dec_run_last),
    .dec_run_count (dec_run_count),
    .dec_run_charge(dec_run_charge),
    .dec_continued (dec_continued),
    .dec_tail      (dec_tail),
    .dec_extra     (dec_extra),
    .nonzero       (decode_nonzero)
  );

  // TABLE CONTROL
  // After the last segment the table waits until its merge and close slots are empty,
  // then closes every entry in one flush step.
  logic                                 flush;
  logic                                 flush_wait;
  logic [ENTRIES-1:0]                   closed_pending;
  logic [ENTRIES-1:0]                   merge_pending;
  logic                                 map_step;
  logic                                 map_flush;
  logic [ROW_WIDTH-1:0]                 map_row;
  logic [SEGMENT_WIDTH-1:0]             map_segment;
  logic [RUNS-1:0]                      map_run_valid;
  logic [RUNS-1:0][INDEX_WIDTH-1:0]     map_run_target;
  logic [RUNS-1:0][6:0]                 map_run_first;
  logic [RUNS-1:0][6:0]                 map_run_last;
  logic [ENTRIES-1:0]                   map_valid_before;
  logic [ENTRIES-1:0]                   map_allocate;
  logic [ENTRIES-1:0]                   map_merge;
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0]  map_merge_target;
  logic [ENTRIES-1:0]                   map_close;
  logic [3:0]                           map_overflow;
  logic [RUNS-1:0][4:0]                 map_run_count;
  logic [RUNS-1:0][7:0]                 map_run_charge;
  logic [3:0]                           map_extra;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      flush_wait <= 1'b0;
    end else begin
      if (load) begin
        dec_valid <= 1'b1;
      end else if (step) begin
        dec_valid <= 1'b0;
      end
      if (step && dec_row == ROW_WIDTH'(31) && dec_segment == SEGMENT_WIDTH'(7)) begin
        flush_wait <= 1'b1;
      end else if (flush) begin
        flush_wait <= 1'b0;
      end
    end
  end

  assign step = dec_valid && !hold_q && !flush_wait;
  assign flush = flush_wait && !hold_q && !(map_step && (|map_merge || |map_close)) && !(|merge_pending) && !(|closed_pending);

  hmm_scan_table #(
    .DEPTH(DEPTH)
  ) u_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .step            (step),
    .flush           (flush),
    .row             (dec_row),
    .segment         (dec_segment),
    .run_valid       (dec_run_valid),
    .run_first       (dec_run_first),
    .run_last        (dec_run_last),
    .continued       (dec_continued),
    .tail            (dec_tail),
    .busy_entry      (merge_pending),
    .map_step        (map_step),
    .map_flush       (map_flush),
    .map_row         (map_row),
    .map_segment     (map_segment),
    .map_run_valid   (map_run_valid),
    .map_run_target  (map_run_target),
    .map_run_first   (map_run_first),
    .map_run_last    (map_run_last),
    .map_valid_before(map_valid_before),
    .map_allocate    (map_allocate),
    .map_merge       (map_merge),
    .map_merge_target(map_merge_target),
    .map_close       (map_close),
    .map_overflow    (map_overflow)
  );

  always_ff @(posedge clk) begin
    if (step) begin
      map_run_count <= dec_run_count;
      map_run_charge <= dec_run_charge;
      map_extra <= dec_extra;
    end
  end

  // ACCUMULATORS
  cluster_t               cluster [ENTRIES];
  cluster_t [ENTRIES-1:0] run_sum;
  logic     [ENTRIES-1:0] run_sum_valid;
  cluster_t [ENTRIES-1:0] operand;
  logic     [ENTRIES-1:0] operand_valid;
  cluster_t [ENTRIES-1:0] next_cluster;
  logic     [ENTRIES-1:0] cluster_enable;
  logic     [ENTRIES-1:0] cluster_clk;
  logic                   map_active;

  assign map_active = map_step || map_flush;

  // Runs of this step, summed per target entry
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      run_sum[i] = '0;
      run_sum[i].north = map_row;
      run_sum[i].south = map_row;
      run_sum_valid[i] = 1'b0;
      for (int k = RUNS - 1; k >= 0; k--) begin
        if (map_step && map_run_valid[k] && map_run_target[k] == INDEX_WIDTH'(i)) begin
          run_sum[i].west = map_run_first[k];
        end
      end
      for (int k = 0; k < RUNS; k++) begin
        if (map_step && map_run_valid[k] && map_run_target[k] == INDEX_WIDTH'(i)) begin
          run_sum_valid[i] = 1'b1;
          run_sum[i].east = map_run_last[k];
          run_sum[i].count = run_sum[i].count + 7'(map_run_count[k]);
          run_sum[i].charge = run_sum[i].charge + 12'(map_run_charge[k]);
        end
      end
    end
  end

  // FOLD OF MERGED ENTRIES
  // A merged-away entry parks its sums in its merge slot, and one slot per cycle is
  // added into its surviving entry, oldest first. The entry is not reused until then.
  cluster_t                                merge_slot [ENTRIES];
  logic     [ENTRIES-1:0][INDEX_WIDTH-1:0] merge_root;
  logic     [ENTRIES-1:0][INDEX_WIDTH-1:0] next_root;
  logic     [ENTRIES-1:0][3:0]             merge_age;
  logic     [ENTRIES-1:0]                  fold_eligible;
  logic     [ENTRIES-1:0]                  fold_pick;
  logic                                    fold_active;
  logic     [INDEX_WIDTH-1:0]              fold_source;
  logic     [INDEX_WIDTH-1:0]              fold_root;
  cluster_t                                fold_operand;
  logic     [ENTRIES-1:0]                  merge_clk;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      next_root[j] = merge_root[j];
      if (map_active && map_merge[merge_root[j]]) begin
        next_root[j] = map_merge_target[merge_root[j]];
      end
      fold_eligible[j] = merge_pending[j]
                         && !(map_active && (map_merge[merge_root[j]] || map_close[merge_root[j]]));
    end
    for (int j = 0; j < ENTRIES; j++) begin
      fold_pick[j] = fold_eligible[j];
      for (int f = 0; f < ENTRIES; f++) begin
        if (f != j && fold_eligible[f]) begin
          if (merge_age[f] > merge_age[j] || (merge_age[f] == merge_age[j] && f < j)) begin
            fold_pick[j] = 1'b0;
          end
        end
      end
    end
    fold_active = |fold_pick;
    fold_source = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (fold_pick[j]) begin
        fold_source = INDEX_WIDTH'(j);
      end
    end
    fold_root = merge_root[fold_source];
    if (run_sum_valid[fold_root]) begin
      fold_operand = combine(merge_slot[fold_source], run_sum[fold_root]);
    end else begin
      fold_operand = merge_slot[fold_source];
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (fold_active && fold_root == INDEX_WIDTH'(i)) begin
        operand[i] = fold_operand;
        operand_valid[i] = 1'b1;
      end else begin
        operand[i] = run_sum[i];
        operand_valid[i] = run_sum_valid[i];
      end
      if (map_step && map_allocate[i]) begin
        next_cluster[i] = run_sum[i];
        cluster_enable[i] = 1'b1;
      end else begin
        next_cluster[i] = combine(cluster[i], operand[i]);
        cluster_enable[i] = operand_valid[i];
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    hmm_clock_gate u_cluster_gate (
      .clk        (clk),
      .enable     (cluster_enable[i]),
      .test_enable(scan_en),
      .gated_clk  (cluster_clk[i])
    );

    cluster_t cluster_q;

    always_ff @(posedge cluster_clk[i]) begin
      cluster_q <= next_cluster[i];
    end

    assign cluster[i] = cluster_q;

    hmm_clock_gate u_merge_gate (
      .clk        (clk),
      .enable     (map_step && map_merge[i]),
      .test_enable(scan_en),
      .gated_clk  (merge_clk[i])
    );

    cluster_t merge_q;

    always_ff @(posedge merge_clk[i]) begin
      merge_q <= cluster[i];
    end

    assign merge_slot[i] = merge_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_pending <= '0;
      merge_root <= '0;
      merge_age <= '0;
    end else begin
      for (int j = 0; j < ENTRIES; j++) begin
        merge_root[j] <= next_root[j];
        if (merge_pending[j] && merge_age[j] != 4'd15) begin
          merge_age[j] <= merge_age[j] + 4'd1;
        end
        if (fold_pick[j]) begin
          merge_pending[j] <= 1'b0;
        end
        if (map_step && map_merge[j]) begin
          merge_pending[j] <= 1'b1;
          merge_root[j] <= map_merge_target[j];
          merge_age[j] <= 4'd0;
        end
      end
    end
  end

  // ROW MAP AND EDGE OWNERS
  // For the merger: where each entry that was open at the start of the row ended up,
  // and which entries hold bank columns 0 and 127 in this row.
  logic [ENTRIES-1:0]                  dest_valid;
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0] dest_entry;
  logic [ENTRIES-1:0]                  next_dest_valid;
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0] next_dest_entry;
  logic                                west_valid;
  logic [INDEX_WIDTH-1:0]              west_entry;
  logic                                east_valid;
  logic [INDEX_WIDTH-1:0]              east_entry;
  logic                                next_west_valid;
  logic [INDEX_WIDTH-1:0]              next_west_entry;
  logic                                next_east_valid;
  logic [INDEX_WIDTH-1:0]              next_east_entry;
  logic [ENTRIES-1:0]                  linked_start;
  logic                                linked_merge;
  logic [6:0]                          row_overflow;
  logic [6:0]                          next_row_overflow;
  logic                                row_start;
  logic                                row_finish;
  logic                                last_valid;
  logic [6:0]                          last_column;
  logic [INDEX_WIDTH-1:0]              last_target;

  always_comb begin
    row_start = (map_segment == SEGMENT_WIDTH'(0));
    row_finish = (map_segment == SEGMENT_WIDTH'(7));
    for (int e = 0; e < ENTRIES; e++) begin
      if (row_start) begin
        next_dest_valid[e] = map_valid_before[e];
        next_dest_entry[e] = INDEX_WIDTH'(e);
      end else begin
        next_dest_valid[e] = dest_valid[e];
        next_dest_entry[e] = dest_entry[e];
      end
      if (map_close[next_dest_entry[e]]) begin
        next_dest_valid[e] = 1'b0;
      end else if (map_merge[next_dest_entry[e]]) begin
        next_dest_entry[e] = map_merge_target[next_dest_entry[e]];
      end
    end

    if (row_start) begin
      next_west_valid = map_run_valid[0] && (map_run_first[0] == 7'd0);
      next_west_entry = map_run_target[0];
    end else begin
      next_west_valid = west_valid;
      next_west_entry = west_entry;
      if (map_merge[west_entry]) begin
        next_west_entry = map_merge_target[west_entry];
      end
    end

    last_valid = 1'b0;
    last_column = '0;
    last_target = '0;
    for (int k = 0; k < RUNS; k++) begin
      if (map_run_valid[k]) begin
        last_valid = 1'b1;
        last_column = map_run_last[k];
        last_target = map_run_target[k];
      end
    end
    next_east_valid = row_finish && last_valid && (last_column == 7'd127);
    next_east_entry = last_target;

    next_row_overflow = (row_start ? 7'd0 : row_overflow) + 7'(map_overflow) + 7'(map_extra);

    // Two entries that already touch a boundary ended up in one cluster.
    linked_merge = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int f = e + 1; f < ENTRIES; f++) begin
        if (linked_start[e] && linked_start[f] && next_dest_valid[e] && next_dest_valid[f]
            && next_dest_entry[e] == next_dest_entry[f]) begin
          linked_merge = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      linked_start <= '0;
    end else if (map_step && row_start) begin
      for (int e = 0; e < ENTRIES; e++) begin
        linked_start[e] <= map_valid_before[e]
                           && (((COLUMN > 0) && (cluster[e].west == 7'd0))
                               || ((COLUMN < COLUMNS - 1) && (cluster[e].east == 7'd127)));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dest_valid <= '0;
      dest_entry <= '0;
      west_valid <= 1'b0;
      west_entry <= '0;
      east_valid <= 1'b0;
      east_entry <= '0;
      row_overflow <= '0;
    end else if (map_step) begin
      dest_valid <= next_dest_valid;
      dest_entry <= next_dest_entry;
      west_valid <= next_west_valid;
      west_entry <= next_west_entry;
      east_valid <= next_east_valid;
      east_entry <= next_east_entry;
      row_overflow <= next_row_overflow;
    end
  end

  // CLOSED CLUSTERS AND ROW ENDS
  // A closed entry is copied into its own slot, so the entry is free at once.
  cluster_t                                closed_slot [ENTRIES];
  logic                                    closed_final [ENTRIES];
  logic                                    closed_epoch [ENTRIES];
  logic     [ROW_WIDTH-1:0]                closed_row [ENTRIES];
  logic     [ENTRIES-1:0]                  closed_clk;
  logic                                    epoch;
  logic                                    out_epoch;
  logic                                    row_end_pending;
  logic                                    row_end_epoch;
  logic     [ROW_WIDTH-1:0]                row_end_row;
  logic     [103:0]                        row_end_body;
  logic                                    end_pending;
  logic                                    end_epoch;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_closed
    hmm_clock_gate u_closed_gate (
      .clk        (clk),
      .enable     (map_active && map_close[i]),
      .test_enable(scan_en),
      .gated_clk  (closed_clk[i])
    );

    cluster_t               slot_q;
    logic [ROW_WIDTH-1:0]   row_q;
    logic                   final_q;
    logic                   epoch_q;

    always_ff @(posedge closed_clk[i]) begin
      slot_q <= cluster[i];
      row_q <= map_row;
      final_q <= map_flush;
      epoch_q <= epoch;
    end

    assign closed_slot[i] = slot_q;
    assign closed_row[i] = row_q;
    assign closed_final[i] = final_q;
    assign closed_epoch[i] = epoch_q;
  end

  // EMISSION ORDER
  // Within one trigger: partials of a row, its row end, then the partials closed by the
  // flush, then the end marker.
  logic [ENTRIES-1:0]       partial_ready;
  logic [ENTRIES-1:0]       final_ready;
  logic                     send_partial;
  logic                     send_row_end;
  logic                     send_final;
  logic                     send_end;
  logic [INDEX_WIDTH-1:0]   send_entry;
  logic                     report_take;
  cluster_t                 send_cluster;
  logic                     send_linked;
  logic [REPORT_WIDTH-1:0]  next_report;

  assign report_take = !report_valid || report_ready;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      partial_ready[i] = closed_pending[i] && !closed_final[i] && (closed_epoch[i] == out_epoch)
                         && !(row_end_pending && closed_row[i] > row_end_row);
      final_ready[i] = closed_pending[i] && closed_final[i] && (closed_epoch[i] == out_epoch);
    end
    send_partial = |partial_ready;
    send_row_end = !send_partial && row_end_pending && (row_end_epoch == out_epoch);
    send_final = !send_partial && !send_row_end && (|final_ready);
    send_end = !send_partial && !send_row_end && !send_final && end_pending && (end_epoch == out_epoch);
    send_entry = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (send_partial ? partial_ready[i] : final_ready[i]) begin
        send_entry = INDEX_WIDTH'(i);
      end
    end
    send_cluster = closed_slot[send_entry];
    send_linked = ((COLUMN > 0) && (send_cluster.west == 7'd0))
                  || ((COLUMN < COLUMNS - 1) && (send_cluster.east == 7'd127));

    next_report = '0;
    if (send_partial || send_final) begin
      next_report[1:0] = KIND_PARTIAL;
      next_report[5:2] = 4'(send_entry);
      next_report[10:6] = closed_row[send_entry];
      next_report[11] = send_linked;
      next_report[54:12] = send_cluster;
    end else if (send_row_end) begin
      next_report[1:0] = KIND_ROW_END;
      next_report[6:2] = row_end_row;
      next_report[REPORT_WIDTH-1:24] = (REPORT_WIDTH - 24)'(row_end_body);
    end else begin
      next_report[1:0] = KIND_END;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_pending <= '0;
      epoch <= 1'b0;
      out_epoch <= 1'b0;
      row_end_pending <= 1'b0;
      row_end_epoch <= 1'b0;
      row_end_row <= '0;
      row_end_body <= '0;
      end_pending <= 1'b0;
      end_epoch <= 1'b0;
      report_valid <= 1'b0;
      report_data <= '0;
    end else begin
      // Capture
      for (int i = 0; i < ENTRIES; i++) begin
        if (map_active && map_close[i]) begin
          closed_pending[i] <= 1'b1;
        end
      end
      if (map_step && row_finish) begin
        row_end_pending <= 1'b1;
        row_end_epoch <= epoch;
        row_end_row <= map_row;
        row_end_body <= '0;
        row_end_body[0] <= next_west_valid;
        row_end_body[4:1] <= 4'(next_west_entry);
        row_end_body[5] <= next_east_valid;
        row_end_body[9:6] <= 4'(next_east_entry);
        row_end_body[16:10] <= next_row_overflow;
        row_end_body[17] <= linked_merge;
        for (int e = 0; e < ENTRIES; e++) begin
          row_end_body[24 + 5 * e +: 5] <= {next_dest_valid[e], 4'(next_dest_entry[e])};
        end
      end
      if (map_flush) begin
        end_pending <= 1'b1;
        end_epoch <= epoch;
        epoch <= !epoch;
      end

      // Send
      if (report_take) begin
        report_valid <= send_partial || send_row_end || send_final || send_end;
        report_data <= next_report;
        if (send_partial || send_final) begin
          closed_pending[send_entry] <= 1'b0;
        end
        if (send_row_end) begin
          row_end_pending <= 1'b0;
        end
        if (send_end) begin
          end_pending <= 1'b0;
          out_epoch <= !out_epoch;
        end
      end
    end
  end

  // A slot must have been sent before its entry closes again.
  always_ff @(posedge clk) begin
    if (rst_n && map_active) begin
      assert ((map_close & closed_pending) == '0);
      assert (!(map_step && row_finish && row_end_pending && !(report_take && send_row_end)));
      assert ((map_merge & merge_pending) == '0);
    end
  end

endmodule
