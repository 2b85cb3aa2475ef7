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
  input  logic                         room,           // the run queue takes a record now
  output logic                         consume,

  // Record of completed runs, to the run queue
  output logic                         push,
  output logic [SLOTS-1:0]             run_valid,
  output logic [SLOTS-1:0][6:0]        run_first,
  output logic [SLOTS-1:0][6:0]        run_last,
  output logic [SLOTS-1:0][10:0]       run_charge,
  output logic [ROW_WIDTH-1:0]         row,
  output logic [SEGMENT_WIDTH-1:0]     segment,
  output logic [3:0]                   after,          // scan position once these runs are in
  output logic                         row_end,

  // Scan position of the latest decoded word, for closes while the queue is empty
  output logic [3:0]                   position,

  // Hit pixels of the offered word, for the table's pixel check
  output logic [PIXELS-1:0]            pixels
);

  localparam int LABEL_WIDTH = 4;

  logic [7:0]             index;
  logic [LABEL_WIDTH-1:0] part_base;      // first label of the record being written, less one
  logic                   carry_valid;
  logic [6:0]             carry_first;
  logic [10:0]            carry_charge;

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

  assign pixels = on;

  // RUN LABELS
  // Label n marks the pixels of the n-th completion of the word. A carried run that ends
  // before this word takes label 1 without pixels. A word has at most nine labels.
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

  // RECORD SPLIT
  // A record takes SLOTS completions. A word with more is written over several cycles, and
  // the scan waits for it on the skid buffer's credit.
  logic                   carry_out;
  logic [LABEL_WIDTH-1:0] completions;
  logic                   more;

  always_comb begin
    carry_out = on[PIXELS-1] && !last_segment;
    completions = labels - LABEL_WIDTH'(carry_out);
    more = completions > part_base + LABEL_WIDTH'(SLOTS);
  end

  // SLOT SUMS
  // Two neighbouring pixels never belong to two different runs, so sums are formed per pair.
  // Each slot compares the labels with its own label number, which comes from registers.
  logic [PIXELS/2-1:0][4:0]           pair_sum;
  logic [SLOTS-1:0][LABEL_WIDTH-1:0]  slot_label;
  logic [SLOTS-1:0][7:0]              sum;
  logic [SLOTS-1:0]                   found;
  logic [SLOTS-1:0][3:0]              low_pixel;
  logic [SLOTS-1:0][3:0]              high_pixel;
  logic [LABEL_WIDTH-1:0]             out_label;
  logic [7:0]                         out_sum;
  logic [3:0]                         out_low;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_label[k] = part_base + LABEL_WIDTH'(k + 1);
    end
    for (int i = 0; i < PIXELS / 2; i++) begin
      pair_sum[i] = 5'(tot[2*i]) + 5'(tot[2*i+1]);
    end
    for (int k = 0; k < SLOTS; k++) begin
      sum[k] = 8'd0;
      for (int i = 0; i < PIXELS / 2; i++) begin
        if (label[2*i+1] == slot_label[k]) begin
          sum[k] = sum[k] + 8'(pair_sum[i]);
        end
      end
      found[k] = 1'b0;
      low_pixel[k] = 4'd0;
      high_pixel[k] = 4'd0;
      for (int p = PIXELS - 1; p >= 0; p--) begin
        if (on[p] && label[p] == slot_label[k]) begin
          found[k] = 1'b1;
          low_pixel[k] = 4'(p);
        end
      end
      for (int p = 0; p < PIXELS; p++) begin
        if (on[p] && label[p] == slot_label[k]) begin
          high_pixel[k] = 4'(p);
        end
      end
    end

    // The run on pixel 15, which goes on into the next word
    out_label = label[PIXELS-1];
    out_sum = 8'd0;
    out_low = 4'd0;
    for (int i = 0; i < PIXELS / 2; i++) begin
      if (label[2*i+1] == out_label) begin
        out_sum = out_sum + 8'(pair_sum[i]);
      end
    end
    for (int p = PIXELS - 1; p >= 0; p--) begin
      if (on[p] && label[p] == out_label) begin
        out_low = 4'(p);
      end
    end
  end

  // COMPLETED RUNS
  // The first record of a word closes or continues the carried run in slot 0.
  logic [SLOTS-1:0][6:0]  slot_first;
  logic [SLOTS-1:0][6:0]  slot_last;
  logic [SLOTS-1:0][10:0] slot_charge;
  logic                   first_part;
  logic [6:0]             out_first;
  logic [10:0]            out_charge;

  always_comb begin
    first_part = (part_base == '0);
    for (int k = 0; k < SLOTS; k++) begin
      slot_first[k] = {segment, low_pixel[k]};
      slot_last[k] = {segment, high_pixel[k]};
      slot_charge[k] = 11'(sum[k]);
      if (k == 0 && first_part && (continued || carry_ends)) begin
        slot_first[k] = carry_first;
        slot_charge[k] = carry_charge + 11'(sum[k]);
      end
      if (k == 0 && first_part && carry_ends) begin
        slot_last[k] = {segment - 3'd1, 4'd15};
      end
      run_valid[k] = (found[k] || (k == 0 && first_part && carry_ends))
                     && (slot_label[k] <= completions);
    end

    out_first = {segment, out_low};
    out_charge = 11'(out_sum);
    if (continued && out_label == LABEL_WIDTH'(1)) begin
      out_first = carry_first;
      out_charge = carry_charge + 11'(out_sum);
    end
  end

  // RECORD
  logic needs_push;
  logic step;

  always_comb begin
    run_first = slot_first;
    run_last = slot_last;
    run_charge = slot_charge;
    row_end = last_segment && !more;
    needs_push = (|run_valid) || row_end;
    step = word_valid && (room || !needs_push);
    push = step && needs_push;
    consume = step && !more;

    // Later records of the word start in this segment. A run that goes on holds the
    // position at its first column.
    after = 4'(segment) + 4'd1;
    if (more) begin
      after = 4'(segment);
    end else if (carry_out) begin
      after = 4'(out_first[6:4]);
    end
  end

  // DECODE STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
      part_base <= '0;
      carry_valid <= 1'b0;
      carry_first <= '0;
      carry_charge <= '0;
      position <= '0;
    end else if (step) begin
      if (more) begin
        part_base <= part_base + LABEL_WIDTH'(SLOTS);
      end else begin
        part_base <= '0;
        index <= index + 8'd1;
        position <= row_end ? 4'd0 : after;
        carry_valid <= carry_out;
        carry_first <= out_first;
        carry_charge <= out_charge;
      end
    end
  end

endmodule
