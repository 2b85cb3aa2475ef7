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
  localparam int INDEX_WIDTH = $clog2(ENTRIES);
  localparam int SLOTS = DEPTH;
  localparam int RECORDS = 6;
  localparam int SUMS_WIDTH = 38;
  localparam int SKID_DEPTH = 3;

  // Report kinds
  localparam logic [1:0] KIND_PARTIAL = 2'd0;
  localparam logic [1:0] KIND_ROW_END = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  // READ ADDRESS
  // A read is issued only while every word not yet decoded still fits the skid buffer,
  // so a decode that waits for the run queue holds the scan without losing a word.
  // The merger's hold stops the scan at the read that the eight scanners reach together
  // (paced_index). A scanner that fell behind on its own keeps reading up to that point,
  // because the merger may be waiting for its row end.
  logic                  active;
  logic                  half;
  logic [8:0]            issue_index;
  logic [8:0]            paced_index;
  logic                  hold_q;
  logic                  behind;
  logic                  issue;
  logic                  credit;
  logic [2:0]            pending;
  logic                  consume;
  logic                  flight1_valid;
  logic                  flight2_valid;
  logic [ADDR_WIDTH-1:0] flight1_addr;
  logic [ADDR_WIDTH-1:0] flight2_addr;
  logic                  done_pending;

  assign credit = (pending + 3'd1 - 3'(consume)) <= 3'(SKID_DEPTH);
  assign behind = issue_index != paced_index;
  assign issue = active && (!hold_q || behind) && credit && !issue_index[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      half <= 1'b0;
      issue_index <= '0;
      paced_index <= '0;
      hold_q <= 1'b0;
      pending <= '0;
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
      stalled <= active && (hold_q || (!credit && !issue_index[8]));
      if (active && !hold_q && !paced_index[8]) begin
        paced_index <= paced_index + 9'd1;
      end
      pending <= pending + 3'(issue) - 3'(consume);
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
        paced_index <= '0;
      end
    end
  end

  assign busy = active;

  // SKID BUFFER
  // Words wait here while the decode is busy with an earlier word or the run queue is full.
  // The oldest word always sits in entry 0, so the decode sees a register or the read data.
  logic                                  skid_push;
  logic                                  skid_pop;
  logic [1:0]                            skid_count;
  logic [1:0]                            skid_write;
  logic [SKID_DEPTH-1:0][WORD_WIDTH-1:0] skid_word;
  logic                                  skid_any;         // skid_count is not zero
  logic                                  word_valid;
  logic                                  decode_valid;
  logic [WORD_WIDTH-1:0]                 word;

  assign word_valid = skid_any || flight2_valid;
  assign decode_valid = word_valid && (!hold_q || behind || issue_index[8]);
  assign word = skid_any ? skid_word[0] : rd_data;
  assign skid_push = flight2_valid && (skid_any || !consume);
  assign skid_pop = consume && skid_any;
  assign skid_write = skid_count - 2'(skid_pop);

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    logic                  skid_clk;
    logic                  shift;
    logic [WORD_WIDTH-1:0] word_q;

    assign shift = skid_pop && (2'(i + 1) < skid_count);

    hmm_clock_gate u_skid_gate (
      .clk        (clk),
      .enable     (shift || (skid_push && skid_write == 2'(i))),
      .test_enable(scan_en),
      .gated_clk  (skid_clk)
    );

    if (i < SKID_DEPTH - 1) begin : g_next
      always_ff @(posedge skid_clk) begin
        word_q <= shift ? skid_word[i+1] : rd_data;
      end
    end else begin : g_last
      always_ff @(posedge skid_clk) begin
        word_q <= rd_data;
      end
    end

    assign skid_word[i] = word_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_any <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      skid_any <= (skid_count + 2'(skid_push) - 2'(skid_pop)) != 2'd0;
    end
  end

  // DECODE
  // The decode waits while the merger holds the scan, so the words still on their way
  // stay in the skid buffer and the run queue does not fill behind a blocked report.
  // A scanner that fell behind, or has issued its last read, decodes on, because the
  // merger may be waiting for its row end. Once caught up, it has no more undecoded words
  // than a scanner that stopped at paced_index.
  logic                         room;
  logic                         push;
  logic [SLOTS-1:0]             run_valid;
  logic [SLOTS-1:0][6:0]        run_first;
  logic [SLOTS-1:0][6:0]        run_last;
  logic [SLOTS-1:0][10:0]       run_charge;
  logic [ROW_WIDTH-1:0]         run_row;
  logic [SEGMENT_WIDTH-1:0]     run_segment;
  logic [3:0]                   run_after;
  logic                         run_row_end;
  logic [3:0]                   idle_position;
  logic [PIXELS-1:0]            word_pixels;

  hmm_scan_decode #(
    .SLOTS(SLOTS)
  ) u_decode (
    .clk       (clk),
    .rst_n     (rst_n),
    .word_valid(decode_valid),
    .word      (word),
    .room      (room),
    .consume   (consume),
    .push      (push),
    .run_valid (run_valid),
    .run_first (run_first),
    .run_last  (run_last),
    .run_charge(run_charge),
    .row       (run_row),
    .segment   (run_segment),
    .after     (run_after),
    .row_end   (run_row_end),
    .position  (idle_position),
    .pixels    (word_pixels)
  );

  // RUN QUEUE
  logic                 queue_empty;
  logic                 item_valid;
  logic                 item_row_end;
  logic [6:0]           item_first;
  logic [6:0]           item_last;
  logic [10:0]          item_charge;
  logic [7:0]           item_count;
  logic [3:0]           item_position;
  logic [ROW_WIDTH-1:0] item_row;
  logic                 take;

  hmm_scan_queue #(
    .SLOTS  (SLOTS),
    .RECORDS(RECORDS)
  ) u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (push),
    .push_valid   (run_valid),
    .push_first   (run_first),
    .push_last    (run_last),
    .push_charge  (run_charge),
    .push_row     (run_row),
    .push_segment (run_segment),
    .push_after   (run_after),
    .push_row_end (run_row_end),
    .room         (room),
    .empty        (queue_empty),
    .item_valid   (item_valid),
    .item_row_end (item_row_end),
    .item_first   (item_first),
    .item_last    (item_last),
    .item_charge  (item_charge),
    .item_count   (item_count),
    .item_position(item_position),
    .item_row     (item_row),
    .take         (take)
  );

  // TABLE
  logic                   op_run;
  logic [INDEX_WIDTH-1:0] op_target;
  logic                   op_fresh;
  logic [ROW_WIDTH-1:0]   op_north;
  logic [6:0]             op_west;
  logic [6:0]             op_east;
  logic [7:0]             op_count;
  logic [10:0]            op_charge;
  logic                   fold_valid;
  logic [INDEX_WIDTH-1:0] fold_source;
  logic [ENTRIES-1:0]     fold_root;
  logic                   partial_valid;
  logic [INDEX_WIDTH-1:0] partial_entry;
  logic [ROW_WIDTH-1:0]   partial_row;
  logic                   partial_final;
  logic                   partial_current;
  logic                   partial_direct;
  logic                   partial_west;
  logic                   partial_east;
  logic [ENTRIES-1:0]     partial_members;
  logic [ENTRIES-1:0]     partial_carried;
  logic                   marker_ready;
  logic                   marker_end;
  logic [ROW_WIDTH-1:0]   marker_row;
  logic [63:0]            marker_body;
  logic                   partial_taken;
  logic                   marker_taken;

  hmm_scan_table #(
    .DEPTH (DEPTH),
    .COLUMN(COLUMN)
  ) u_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .item_valid   (item_valid),
    .item_row_end (item_row_end),
    .item_first   (item_first),
    .item_last    (item_last),
    .item_charge  (item_charge),
    .item_count   (item_count),
    .item_position(item_position),
    .item_row     (item_row),
    .idle_position(idle_position),
    .take         (take),
    .op_run       (op_run),
    .op_target    (op_target),
    .op_fresh     (op_fresh),
    .op_north     (op_north),
    .op_west      (op_west),
    .op_east      (op_east),
    .op_count     (op_count),
    .op_charge    (op_charge),
    .fold_valid   (fold_valid),
    .fold_source  (fold_source),
    .fold_root    (fold_root),
    .partial_valid(partial_valid),
    .partial_entry(partial_entry),
    .partial_row  (partial_row),
    .partial_final(partial_final),
    .partial_current(partial_current),
    .partial_direct(partial_direct),
    .partial_west (partial_west),
    .partial_east (partial_east),
    .partial_members(partial_members),
    .partial_carried(partial_carried),
    .marker_ready (marker_ready),
    .marker_end   (marker_end),
    .marker_row   (marker_row),
    .marker_body  (marker_body),
    .partial_taken(partial_taken),
    .marker_taken (marker_taken),
    .word_taken   (consume),
    .word_pixels  (word_pixels),
    .word_row     (run_row),
    .word_segment (run_segment)
  );

  // ACCUMULATOR
  logic [SUMS_WIDTH-1:0] read_sums;

  hmm_scan_accumulator #(
    .DEPTH(DEPTH)
  ) u_accumulator (
    .clk        (clk),
    .scan_en    (scan_en),
    .op_run     (op_run),
    .op_target  (op_target),
    .op_fresh   (op_fresh),
    .op_north   (op_north),
    .op_west    (op_west),
    .op_east    (op_east),
    .op_count   (op_count),
    .op_charge  (op_charge),
    .fold_valid (fold_valid),
    .fold_source(fold_source),
    .fold_root  (fold_root),
    .read_mask  (partial_members),
    .read_sums  (read_sums)
  );

  // REPORT SELECT
  // Sums are {north, west, east, count, charge}.
  logic                    report_take;
  logic                    report_load;
  logic [ROW_WIDTH-1:0]    send_south;
  logic                    send_linked;
  logic [REPORT_WIDTH-1:0] next_report;

  assign report_take = !report_valid || report_ready;
  assign partial_taken = report_take && partial_valid;
  assign marker_taken = report_take && !partial_valid && marker_ready;
  assign report_load = partial_taken || marker_taken;

  always_comb begin
    send_south = partial_row - ROW_WIDTH'(1);
    if (partial_final || partial_current) begin
      send_south = partial_final ? ROW_WIDTH'(31) : partial_row;
    end
    send_linked = ((COLUMN > 0) && (read_sums[32:26] == 7'd0))
                  || ((COLUMN < COLUMNS - 1) && (read_sums[25:19] == 7'd127));

    next_report = '0;
    if (partial_valid) begin
      next_report[1:0] = KIND_PARTIAL;
      next_report[5:2] = 4'(partial_entry);
      next_report[10:6] = partial_row;
      next_report[11] = send_linked;
      next_report[54:50] = read_sums[37:33];
      next_report[49:45] = send_south;
      next_report[44:12] = read_sums[32:0];
      next_report[71] = partial_direct;
      next_report[72] = partial_west;
      next_report[73] = partial_east;
      next_report[74 +: ENTRIES] = partial_carried;
    end else if (!marker_end) begin
      next_report[1:0] = KIND_ROW_END;
      next_report[6:2] = marker_row;
      next_report[24 +: 64] = marker_body;
    end else begin
      next_report[1:0] = KIND_END;
    end
  end

  // REPORT REGISTER
  logic report_clk;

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
    end else if (report_take) begin
      report_valid <= report_load;
    end
  end

  // The skid buffer never overflows, and no word is taken that is not there.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(skid_push && skid_count == 2'(SKID_DEPTH) && !skid_pop));
      assert (!(consume && !decode_valid));
    end
  end

endmodule
