// Segment decode of the row scanner: completed runs of one bank word, with a carry for runs that go on.
module hmm_scan_decode
  import hmm_pkg::*;
#(
  parameter int SLOTS = TABLE_DEPTH
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Word offered by the skid buffer or the capture register
  input  logic                         word_valid,
  input  logic [WORD_WIDTH-1:0]        word,
  input  logic                         room_run,       // the run queue keeps a record free after this one
  input  logic                         room_end,       // the run queue takes a record now
  output logic                         consume,

  // Record of completed runs, to the run queue
  output logic                         push,
  output logic [SLOTS-1:0]             run_valid,
  output logic [SLOTS-1:0][6:0]        run_first,
  output logic [SLOTS-1:0][6:0]        run_last,
  output logic [SLOTS-1:0][10:0]       run_charge,
  output logic                         run_tail,       // the last valid slot is the row's tail
  output logic [7:0]                   tail_count,
  output logic [6:0]                   extra_runs,     // runs of the row folded into the tail
  output logic [ROW_WIDTH-1:0]         row,
  output logic [SEGMENT_WIDTH-1:0]     segment,
  output logic [3:0]                   after,          // scan position once these runs are in
  output logic                         row_end,

  // Scan position of the latest decoded word, for closes while the queue is empty
  output logic [3:0]                   position
);

  localparam int LABEL_WIDTH = 4;

  logic [7:0]  index;
  logic [2:0]  emitted;        // runs of this row sent to the queue
  logic        degraded;       // the rest of the row goes into the tail
  logic        carry_valid;
  logic [6:0]  carry_first;
  logic [10:0] carry_charge;
  logic        tail_valid;
  logic        tail_going;     // the tail's last run goes on into the next word
  logic [6:0]  tail_first;
  logic [6:0]  tail_last;
  logic [7:0]  tail_pixels;
  logic [10:0] tail_charge;
  logic [6:0]  row_extra;

  assign segment = index[2:0];
  assign row = index[7:3];

  // PIXEL MASK
  logic [PIXELS-1:0][3:0] tot;
  logic [PIXELS-1:0]      on;
  logic                   continued;
  logic                   carry_ends;
  logic                   last_segment;

  always_comb begin
    for (int p = 0; p < PIXELS; p++) begin
      tot[p] = word[TOT_WIDTH*p +: TOT_WIDTH];
      on[p] = |tot[p];
    end
    continued = carry_valid && on[0];
    carry_ends = carry_valid && !on[0];
    last_segment = (segment == SEGMENT_WIDTH'(7));
  end

  // RUN LABELS
  // Label n marks the pixels of the n-th completion of the word. A carried run that ends
  // before this word takes label 1 without pixels.
  logic [PIXELS-1:0][LABEL_WIDTH-1:0] label;
  logic [LABEL_WIDTH-1:0]             labels;

  always_comb begin
    labels = LABEL_WIDTH'(carry_ends);
    for (int p = 0; p < PIXELS; p++) begin
      if (on[p] && (p == 0 || !on[(p > 0) ? p - 1 : 0])) begin
        labels = labels + 1'b1;
      end
      label[p] = labels;
    end
  end

  // BUDGET
  // Up to SLOTS runs of a row go to the queue one by one. Further runs, or runs that find the
  // queue short, are folded into one tail run that leaves with the row end, so the scan never
  // waits. At the row end the tail needs a slot of its own.
  logic                   carry_out;
  logic                   has_runs;
  logic                   folds;
  logic [LABEL_WIDTH-1:0] budget;
  logic [LABEL_WIDTH-1:0] keep;

  always_comb begin
    carry_out = on[PIXELS-1] && !last_segment;
    has_runs = (labels != '0) && !(labels == LABEL_WIDTH'(1) && carry_out);
    budget = degraded ? '0 : LABEL_WIDTH'(SLOTS) - LABEL_WIDTH'(emitted);
    if (!degraded && has_runs && !last_segment && !room_run) begin
      budget = '0;
    end
    folds = degraded || (labels > budget);
    keep = budget;
    if (last_segment && folds && keep == LABEL_WIDTH'(SLOTS)) begin
      keep = LABEL_WIDTH'(SLOTS - 1);
    end
  end

  // SLOT SUMS
  // Two neighbouring pixels never belong to two different runs, so sums are formed per pair.
  logic [PIXELS/2-1:0][4:0] pair_sum;
  logic [SLOTS-1:0][7:0]    sum;
  logic [SLOTS-1:0]         found;
  logic [SLOTS-1:0][3:0]    low_pixel;
  logic [SLOTS-1:0][3:0]    high_pixel;
  logic [7:0]               fold_sum;
  logic [4:0]               fold_pixels;
  logic                     fold_found;
  logic [3:0]               fold_low;
  logic [3:0]               fold_high;

  always_comb begin
    for (int i = 0; i < PIXELS / 2; i++) begin
      pair_sum[i] = 5'(tot[2*i]) + 5'(tot[2*i+1]);
    end
    for (int k = 0; k < SLOTS; k++) begin
      sum[k] = 8'd0;
      for (int i = 0; i < PIXELS / 2; i++) begin
        if (label[2*i+1] == LABEL_WIDTH'(k + 1)) begin
          sum[k] = sum[k] + 8'(pair_sum[i]);
        end
      end
      found[k] = 1'b0;
      low_pixel[k] = 4'd0;
      high_pixel[k] = 4'd0;
      for (int p = PIXELS - 1; p >= 0; p--) begin
        if (on[p] && label[p] == LABEL_WIDTH'(k + 1)) begin
          found[k] = 1'b1;
          low_pixel[k] = 4'(p);
        end
      end
      for (int p = 0; p < PIXELS; p++) begin
        if (on[p] && label[p] == LABEL_WIDTH'(k + 1)) begin
          high_pixel[k] = 4'(p);
        end
      end
    end

    fold_sum = 8'd0;
    fold_pixels = 5'd0;
    fold_found = 1'b0;
    fold_low = 4'd0;
    fold_high = 4'd0;
    for (int i = 0; i < PIXELS / 2; i++) begin
      if (label[2*i+1] > keep) begin
        fold_sum = fold_sum + 8'(pair_sum[i]);
      end
    end
    for (int p = PIXELS - 1; p >= 0; p--) begin
      if (on[p] && label[p] > keep) begin
        fold_found = 1'b1;
        fold_low = 4'(p);
        fold_pixels = fold_pixels + 5'd1;
      end
    end
    for (int p = 0; p < PIXELS; p++) begin
      if (on[p] && label[p] > keep) begin
        fold_high = 4'(p);
      end
    end
  end

  // COMPLETED RUNS
  // The run on pixel 15 goes on into the next word, except at the bank edge.
  logic [SLOTS-1:0][6:0]  slot_first;
  logic [SLOTS-1:0][6:0]  slot_last;
  logic [SLOTS-1:0][10:0] slot_charge;
  logic [SLOTS-1:0]       is_tail;
  logic [SLOTS-1:0]       kept;
  logic [SLOTS-1:0]       run_ready;
  logic [LABEL_WIDTH-1:0] tail_label;
  logic                   carry_folds;
  logic [LABEL_WIDTH-1:0] folded_runs;

  always_comb begin
    tail_label = label[PIXELS-1];
    for (int k = 0; k < SLOTS; k++) begin
      kept[k] = LABEL_WIDTH'(k + 1) <= keep;
      is_tail[k] = carry_out && (tail_label == LABEL_WIDTH'(k + 1));
      slot_first[k] = {segment, low_pixel[k]};
      slot_last[k] = {segment, high_pixel[k]};
      slot_charge[k] = 11'(sum[k]);
      if (k == 0 && (continued || carry_ends)) begin
        slot_first[k] = carry_first;
        slot_charge[k] = carry_charge + 11'(sum[k]);
      end
      if (k == 0 && carry_ends) begin
        slot_last[k] = {segment - 3'd1, 4'd15};
      end
      run_ready[k] = (found[k] || (k == 0 && carry_ends)) && !is_tail[k] && kept[k];
    end

    // A carried run that is folded brings its earlier part along.
    carry_folds = carry_valid && (keep == '0);

    // Runs counted as folded: every label past the kept ones, except the continuation of a
    // run that went into the tail in the word before.
    folded_runs = (labels > keep) ? labels - keep : '0;
    if (tail_going && on[0]) begin
      folded_runs = folded_runs - 1'b1;
    end
  end

  // RECORD
  logic                   tail_next_valid;
  logic [6:0]             tail_next_first;
  logic [6:0]             tail_next_last;
  logic [7:0]             tail_next_pixels;
  logic [10:0]            tail_next_charge;
  logic                   needs_push;
  logic                   step;
  logic [LABEL_WIDTH-1:0] ready_count;

  always_comb begin
    tail_next_valid = tail_valid || fold_found || carry_folds;
    tail_next_first = tail_valid ? tail_first : (carry_folds ? carry_first : {segment, fold_low});
    tail_next_last = fold_found ? {segment, fold_high} : (carry_folds && carry_ends ? {segment - 3'd1, 4'd15} : tail_last);
    tail_next_pixels = (tail_valid ? tail_pixels : 8'd0) + 8'(fold_pixels);
    tail_next_charge = (tail_valid ? tail_charge : 11'd0) + 11'(fold_sum) + (carry_folds ? carry_charge : 11'd0);
    if (carry_folds) begin
      tail_next_pixels = tail_next_pixels + 8'({segment, 4'd0} - carry_first);
    end

    ready_count = '0;
    for (int k = 0; k < SLOTS; k++) begin
      ready_count = ready_count + LABEL_WIDTH'(run_ready[k]);
    end

    // The tail takes the slot after the kept runs of the last word.
    run_valid = run_ready;
    run_first = slot_first;
    run_last = slot_last;
    run_charge = slot_charge;
    run_tail = 1'b0;
    tail_count = tail_next_pixels;

    // The first run of the tail keeps a cluster of its own.
    extra_runs = row_extra + 7'(folded_runs) - 7'(!tail_valid && tail_next_valid);
    if (last_segment && tail_next_valid) begin
      for (int k = 0; k < SLOTS; k++) begin
        if (LABEL_WIDTH'(k) == ready_count) begin
          run_valid[k] = 1'b1;
          run_first[k] = tail_next_first;
          run_last[k] = tail_next_last;
          run_charge[k] = tail_next_charge;
        end
      end
      run_tail = 1'b1;
    end

    row_end = last_segment;
    needs_push = (|run_valid) || row_end;
    step = word_valid && (room_end || !needs_push);
    push = step && needs_push;
    consume = step;

    after = 4'(segment) + 4'd1;
    for (int k = 0; k < SLOTS; k++) begin
      if (is_tail[k] && kept[k]) begin
        after = 4'(slot_first[k][6:4]);
      end
    end
    if (tail_next_valid && !last_segment) begin
      after = 4'(tail_next_first[6:4]);
    end
  end

  // DECODE STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
      emitted <= '0;
      degraded <= 1'b0;
      carry_valid <= 1'b0;
      carry_first <= '0;
      carry_charge <= '0;
      tail_valid <= 1'b0;
      tail_going <= 1'b0;
      tail_first <= '0;
      tail_last <= '0;
      tail_pixels <= '0;
      tail_charge <= '0;
      row_extra <= '0;
      position <= '0;
    end else if (step) begin
      index <= index + 8'd1;
      position <= row_end ? 4'd0 : after;
      carry_valid <= 1'b0;
      for (int k = 0; k < SLOTS; k++) begin
        if (is_tail[k] && kept[k]) begin
          carry_valid <= 1'b1;
          carry_first <= slot_first[k];
          carry_charge <= slot_charge[k];
        end
      end
      if (row_end) begin
        emitted <= '0;
        degraded <= 1'b0;
        tail_valid <= 1'b0;
        tail_going <= 1'b0;
        row_extra <= '0;
      end else begin
        emitted <= emitted + 3'(ready_count);
        degraded <= folds;
        tail_valid <= tail_next_valid;
        tail_going <= folds && carry_out;
        tail_first <= tail_next_first;
        tail_last <= tail_next_last;
        tail_pixels <= tail_next_pixels;
        tail_charge <= tail_next_charge;
        row_extra <= extra_runs;
      end
    end
  end

endmodule
