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
  localparam int GROUP_WIDTH = (RUNS > 1) ? $clog2(RUNS) : 1;
  localparam int SUMS_WIDTH = 38;
  localparam int SKID_DEPTH = 3;

  // Report kinds
  localparam logic [1:0] KIND_PARTIAL = 2'd0;
  localparam logic [1:0] KIND_ROW_END = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  // READ ADDRESS
  logic                  active;
  logic                  half;
  logic [8:0]            issue_index;
  logic                  hold_q;
  logic                  issue;
  logic                  flight1_valid;
  logic                  flight2_valid;
  logic [ADDR_WIDTH-1:0] flight1_addr;
  logic [ADDR_WIDTH-1:0] flight2_addr;
  logic                  done_pending;

  assign issue = active && !hold_q && !issue_index[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      half <= 1'b0;
      issue_index <= '0;
      hold_q <= 1'b0;
      rd_en <= 1'b0;
      rd_addr <= '0;
      flight1_valid <= 1'b0;
      flight2_valid <= 1'b0;
      flight1_addr <= '0;
      flight2_addr <= '0;
      clr_valid <= 1'b0;
      clr_addr <= '0;
      done_pending <= 1'b0;
      done <= 1'b0;
      stalled <= 1'b0;
    end else begin
      hold_q <= hold;
      stalled <= active && hold_q;
      rd_en <= issue;
      if (issue) begin
        rd_addr <= {half, issue_index[7:0]};
        issue_index <= issue_index + 9'd1;
      end
      flight1_valid <= rd_en;
      flight1_addr <= rd_addr;
      flight2_valid <= flight1_valid;
      flight2_addr <= flight1_addr;

      // Every word read is cleared as it arrives, so clears never wait for the table.
      clr_valid <= flight2_valid && (|rd_data);
      if (flight2_valid) begin
        clr_addr <= flight2_addr;
      end

      done_pending <= flight2_valid && (flight2_addr[7:0] == 8'd255);
      done <= done_pending;
      if (done_pending) begin
        active <= 1'b0;
      end
      if (start && !active) begin
        active <= 1'b1;
        half <= start_half;
        issue_index <= '0;
      end
    end
  end

  assign busy = active;

  // SKID BUFFER
  // Hold stops reads and steps in the same cycle, with four words still on their way:
  // one waits in the decode register and three here.
  logic                              dec_valid;
  logic                              step;
  logic                              take;
  logic                              load;
  logic [1:0]                        skid_count;
  logic [1:0]                        skid_read;
  logic [1:0]                        skid_write;
  logic                              skid_push;
  logic [SKID_DEPTH-1:0]             skid_clk;
  logic [SKID_DEPTH-1:0][WORD_WIDTH-1:0] skid_word;
  logic [SKID_DEPTH-1:0][7:0]        skid_index;
  logic [WORD_WIDTH-1:0]             load_word;
  logic [7:0]                        load_index;

  assign step = dec_valid && !hold_q;
  assign take = !dec_valid || step;
  assign load = take && ((skid_count != 2'd0) || flight2_valid);
  assign skid_push = flight2_valid && ((skid_count != 2'd0) || !take);
  assign load_word = (skid_count != 2'd0) ? skid_word[skid_read] : rd_data;
  assign load_index = (skid_count != 2'd0) ? skid_index[skid_read] : flight2_addr[7:0];

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    hmm_clock_gate u_skid_gate (
      .clk        (clk),
      .enable     (skid_push && (skid_write == 2'(i))),
      .test_enable(scan_en),
      .gated_clk  (skid_clk[i])
    );

    logic [WORD_WIDTH-1:0] word_q;
    logic [7:0]            index_q;

    always_ff @(posedge skid_clk[i]) begin
      word_q <= rd_data;
      index_q <= flight2_addr[7:0];
    end

    assign skid_word[i] = word_q;
    assign skid_index[i] = index_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      skid_count <= '0;
      skid_read <= '0;
      skid_write <= '0;
    end else begin
      if (load) begin
        dec_valid <= 1'b1;
      end else if (step) begin
        dec_valid <= 1'b0;
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(load && (skid_count != 2'd0));
      if (skid_push) begin
        skid_write <= (skid_write == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_write + 2'd1;
      end
      if (load && (skid_count != 2'd0)) begin
        skid_read <= (skid_read == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_read + 2'd1;
      end
    end
  end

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
    .word          (load_word),
    .row           (load_index[7:3]),
    .segment       (load_index[2:0]),
    .dec_row       (dec_row),
    .dec_segment   (dec_segment),
    .dec_run_valid (dec_run_valid),
    .dec_run_first (dec_run_first),
    .dec_run_last  (dec_run_last),
    .dec_run_count (dec_run_count),
    .dec_run_charge(dec_run_charge),
    .dec_continued (dec_continued),
    .dec_tail      (dec_tail),
    .dec_extra     (dec_extra)
  );

  // TABLE CONTROL
  logic                                 finishing;
  logic [ENTRIES-1:0]                   close_now;
  logic [ENTRIES-1:0]                   final_now;
  logic [ENTRIES-1:0]                   slot_busy;
  logic [ENTRIES-1:0]                   fold_into;
  logic                                 map_step;
  logic [ROW_WIDTH-1:0]                 map_row;
  logic [SEGMENT_WIDTH-1:0]             map_segment;
  logic [ENTRIES-1:0]                   map_valid_before;
  logic [ENTRIES-1:0]                   map_add;
  logic [ENTRIES-1:0]                   map_fresh;
  logic [ENTRIES-1:0][GROUP_WIDTH-1:0]  map_group;
  logic [ENTRIES-1:0]                   map_merge;
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0]  map_merge_target;
  logic [ENTRIES-1:0]                   map_close;
  logic [ENTRIES-1:0]                   map_final;
  logic [RUNS-1:0][4:0]                 map_group_count;
  logic [RUNS-1:0][7:0]                 map_group_charge;
  logic [RUNS-1:0][6:0]                 map_group_west;
  logic [RUNS-1:0][6:0]                 map_group_east;
  logic                                 map_west_valid;
  logic [INDEX_WIDTH-1:0]               map_west_entry;
  logic                                 map_east_valid;
  logic [INDEX_WIDTH-1:0]               map_east_entry;
  logic [3:0]                           map_overflow;
  logic                                 map_stray;
  logic [GROUP_WIDTH-1:0]               map_stray_group;

  hmm_scan_table #(
    .DEPTH(DEPTH)
  ) u_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .step            (step),
    .row             (dec_row),
    .segment         (dec_segment),
    .run_valid       (dec_run_valid),
    .run_first       (dec_run_first),
    .run_last        (dec_run_last),
    .run_count       (dec_run_count),
    .run_charge      (dec_run_charge),
    .continued       (dec_continued),
    .tail            (dec_tail),
    .extra           (dec_extra),
    .slot_busy       (slot_busy),
    .fold_into       (fold_into),
    .finishing       (finishing),
    .close_now       (close_now),
    .final_now       (final_now),
    .map_step        (map_step),
    .map_row         (map_row),
    .map_segment     (map_segment),
    .map_valid_before(map_valid_before),
    .map_add         (map_add),
    .map_fresh       (map_fresh),
    .map_group       (map_group),
    .map_merge       (map_merge),
    .map_merge_target(map_merge_target),
    .map_close       (map_close),
    .map_final       (map_final),
    .map_group_count (map_group_count),
    .map_group_charge(map_group_charge),
    .map_group_west  (map_group_west),
    .map_group_east  (map_group_east),
    .map_west_valid  (map_west_valid),
    .map_west_entry  (map_west_entry),
    .map_east_valid  (map_east_valid),
    .map_east_entry  (map_east_entry),
    .map_overflow    (map_overflow),
    .map_stray       (map_stray),
    .map_stray_group (map_stray_group)
  );

  // ACCUMULATORS
  logic [1:0]                 wait_markers;
  logic [1:0]                 wait_markers_map;
  logic                       marker_sent;
  logic [ENTRIES:0]           send_slot;
  logic [ENTRIES:0]           slot_ready;
  logic [SUMS_WIDTH-1:0]      slot_sums;
  logic                       slot_final;
  logic [ENTRIES-1:0]         touch_west;
  logic [ENTRIES-1:0]         touch_east;

  hmm_scan_accumulator #(
    .DEPTH(DEPTH)
  ) u_accumulator (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .close_now       (close_now),
    .map_row         (map_row),
    .map_add         (map_add),
    .map_fresh       (map_fresh),
    .map_group       (map_group),
    .map_merge       (map_merge),
    .map_merge_target(map_merge_target),
    .map_group_count (map_group_count),
    .map_group_charge(map_group_charge),
    .map_group_west  (map_group_west),
    .map_group_east  (map_group_east),
    .final_now       (final_now),
    .map_stray       (map_stray),
    .map_stray_group (map_stray_group),
    .wait_markers    (wait_markers),
    .wait_markers_map(wait_markers_map),
    .marker_sent     (marker_sent),
    .send_slot       (send_slot),
    .slot_ready      (slot_ready),
    .slot_sums       (slot_sums),
    .slot_final      (slot_final),
    .slot_busy       (slot_busy),
    .fold_into       (fold_into),
    .touch_west      (touch_west),
    .touch_east      (touch_east)
  );

  // ROW MAP AND EDGE OWNERS
  // For the merger: where each entry that was open at the start of the row ended up,
  // and which entries hold bank columns 0 and 127 in this row.
  logic [ENTRIES-1:0]                  dest_valid;
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0] dest_entry;
  logic [ENTRIES-1:0]                  next_dest_valid;
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0] next_dest_entry;
  logic                                west_valid;
  logic [INDEX_WIDTH-1:0]              west_entry;
  logic                                next_west_valid;
  logic [INDEX_WIDTH-1:0]              next_west_entry;
  logic [ENTRIES-1:0]                  linked_start;
  logic [ENTRIES-1:0]                  linked_now;
  logic                                linked_merge;
  logic [6:0]                          row_overflow;
  logic [6:0]                          next_row_overflow;
  logic                                row_start;
  logic                                row_finish;
  logic [ENTRIES-1:0]                  step_close;

  always_comb begin
    row_start = (map_segment == SEGMENT_WIDTH'(0));
    row_finish = (map_segment == SEGMENT_WIDTH'(7));
    step_close = map_close & ~map_final;
    for (int e = 0; e < ENTRIES; e++) begin
      linked_now[e] = ((COLUMN > 0) && touch_west[e]) || ((COLUMN < COLUMNS - 1) && touch_east[e]);
      if (row_start) begin
        next_dest_valid[e] = map_valid_before[e];
        next_dest_entry[e] = INDEX_WIDTH'(e);
      end else begin
        next_dest_valid[e] = dest_valid[e];
        next_dest_entry[e] = dest_entry[e];
      end
      if (step_close[next_dest_entry[e]]) begin
        next_dest_valid[e] = 1'b0;
      end else if (map_merge[next_dest_entry[e]]) begin
        next_dest_entry[e] = map_merge_target[next_dest_entry[e]];
      end
    end

    if (row_start) begin
      next_west_valid = map_west_valid;
      next_west_entry = map_west_entry;
    end else begin
      next_west_valid = west_valid;
      next_west_entry = west_entry;
      if (map_merge[west_entry]) begin
        next_west_entry = map_merge_target[west_entry];
      end
    end

    next_row_overflow = (row_start ? 7'd0 : row_overflow) + 7'(map_overflow);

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
      dest_valid <= '0;
      dest_entry <= '0;
      west_valid <= 1'b0;
      west_entry <= '0;
      row_overflow <= '0;
      linked_start <= '0;
    end else if (map_step) begin
      dest_valid <= next_dest_valid;
      dest_entry <= next_dest_entry;
      west_valid <= next_west_valid;
      west_entry <= next_west_entry;
      row_overflow <= next_row_overflow;
      if (row_start) begin
        linked_start <= map_valid_before & linked_now;
      end
    end
  end

  // MARKERS
  // A row end or the end marker is sent only after every partial closed before it.
  logic                     row_end_pending;
  logic [ROW_WIDTH-1:0]     row_end_row;
  logic [87:0]              row_end_body;
  logic                     end_pending;
  logic                     end_first;
  logic                     end_armed;
  logic                     push_row_end;
  logic                     push_end;
  logic [1:0]               markers;
  logic                     end_next;

  assign push_row_end = map_step && row_finish;
  assign push_end = end_armed && !finishing && !(|final_now);
  assign markers = 2'(row_end_pending) + 2'(end_pending);
  assign end_next = end_pending && (end_first || !row_end_pending);

  // REPORT SELECT
  // Closes are captured a cycle before the map is applied, so a row end or end marker
  // pushed in the same cycle is already ahead of them.
  logic                     report_take;
  logic                     send_partial;
  logic                     send_marker;
  logic [INDEX_WIDTH-1:0]   send_entry;
  logic [ROW_WIDTH-1:0]     send_row;
  logic [ROW_WIDTH-1:0]     send_south;
  logic                     send_linked;
  logic [REPORT_WIDTH-1:0]  next_report;

  assign report_take = !report_valid || report_ready;
  assign wait_markers = markers - 2'(marker_sent) + 2'(push_row_end) + 2'(push_end);
  assign wait_markers_map = markers - 2'(marker_sent);

  always_comb begin
    send_slot = '0;
    send_entry = '0;
    for (int e = ENTRIES; e >= 0; e--) begin
      if (slot_ready[e]) begin
        send_slot = '0;
        send_slot[e] = report_take;
        send_entry = (e == ENTRIES) ? '0 : INDEX_WIDTH'(e);
      end
    end
    send_partial = |send_slot;
    send_marker = report_take && !send_partial && (markers != 2'd0);
    marker_sent = send_marker;

    send_row = slot_final ? ROW_WIDTH'(31) : (row_end_pending ? row_end_row : map_row);
    send_south = slot_final ? ROW_WIDTH'(31) : send_row - ROW_WIDTH'(1);
    send_linked = !send_slot[ENTRIES]
                  && (((COLUMN > 0) && (slot_sums[32:26] == 7'd0))
                      || ((COLUMN < COLUMNS - 1) && (slot_sums[25:19] == 7'd127)));

    next_report = '0;
    if (send_partial) begin
      next_report[1:0] = KIND_PARTIAL;
      next_report[5:2] = 4'(send_entry);
      next_report[10:6] = send_row;
      next_report[11] = send_linked;
      next_report[54:50] = slot_sums[37:33];
      next_report[49:45] = send_south;
      next_report[44:12] = slot_sums[32:0];
    end else if (!end_next) begin
      next_report[1:0] = KIND_ROW_END;
      next_report[6:2] = row_end_row;
      next_report[24 +: 88] = row_end_body;
    end else begin
      next_report[1:0] = KIND_END;
    end
  end

  // REPORT REGISTER
  logic report_clk;
  logic report_load;

  assign report_load = send_partial || send_marker;

  hmm_clock_gate u_report_gate (
    .clk        (clk),
    .enable     (report_load),
    .test_enable(scan_en),
    .gated_clk  (report_clk)
  );

  always_ff @(posedge report_clk) begin
    report_data <= next_report;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      row_end_pending <= 1'b0;
      row_end_row <= '0;
      row_end_body <= '0;
      end_pending <= 1'b0;
      end_first <= 1'b0;
      end_armed <= 1'b0;
    end else begin
      if (report_take) begin
        report_valid <= report_load;
      end
      if (send_marker) begin
        if (end_next) begin
          end_pending <= 1'b0;
        end else begin
          row_end_pending <= 1'b0;
        end
      end
      if (push_row_end) begin
        row_end_pending <= 1'b1;
        row_end_row <= map_row;
        row_end_body <= '0;
        row_end_body[0] <= next_west_valid;
        row_end_body[4:1] <= 4'(next_west_entry);
        row_end_body[5] <= map_east_valid;
        row_end_body[9:6] <= 4'(map_east_entry);
        row_end_body[16:10] <= next_row_overflow;
        row_end_body[17] <= linked_merge;
        for (int e = 0; e < ENTRIES; e++) begin
          row_end_body[24 + 5 * e +: 5] <= {next_dest_valid[e], 4'(next_dest_entry[e])};
        end
        end_first <= end_pending && !(send_marker && end_next);
      end
      if (map_step && row_finish && map_row == ROW_WIDTH'(31)) begin
        end_armed <= 1'b1;
      end
      if (push_end) begin
        end_pending <= 1'b1;
        end_first <= 1'b0;
        end_armed <= 1'b0;
      end
    end
  end

  // Each marker kind is pending at most once.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push_row_end && row_end_pending && !(send_marker && !end_next)));
      assert (!(push_end && end_pending && !(send_marker && end_next)));
      assert (!(skid_push && skid_count == 2'(SKID_DEPTH) && !(load && skid_count != 2'd0)));
    end
  end

endmodule
