// Segment decode of the row scanner: runs of nonzero pixels with their columns, pixel count and charge.
module hmm_scan_decode
  import hmm_pkg::*;
#(
  parameter int RUNS = TABLE_DEPTH
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         load,
  input  logic [WORD_WIDTH-1:0]        word,
  input  logic [ROW_WIDTH-1:0]         row,
  input  logic [SEGMENT_WIDTH-1:0]     segment,

  output logic [ROW_WIDTH-1:0]         dec_row,
  output logic [SEGMENT_WIDTH-1:0]     dec_segment,
  output logic [RUNS-1:0]              dec_run_valid,
  output logic [RUNS-1:0][3:0]         dec_run_first,
  output logic [RUNS-1:0][3:0]         dec_run_last,
  output logic [RUNS-1:0][4:0]         dec_run_count,
  output logic [RUNS-1:0][7:0]         dec_run_charge,
  output logic                         dec_continued,   // run 0 goes on from the previous segment
  output logic                         dec_tail,        // the last run reaches pixel 15
  output logic [3:0]                   dec_extra        // runs beyond RUNS, folded into the last
);

  logic [PIXELS-1:0]             pixel_on;
  logic [PIXELS-1:0]             run_start;
  logic [PIXELS-1:0]             run_end;
  logic [RUNS-1:0][PIXELS-1:0]   run_pixels;
  logic [RUNS-1:0]               run_valid;
  logic [RUNS-1:0][3:0]          run_first;
  logic [RUNS-1:0][3:0]          run_last;
  logic [RUNS-1:0][4:0]          run_count;
  logic [RUNS-1:0][7:0]          run_charge;
  logic [3:0]                    start_total;
  logic [3:0]                    extra;
  logic                          previous_tail;
  logic                          decode_clk;

  // PIXEL MASK
  always_comb begin
    for (int p = 0; p < PIXELS; p++) begin
      pixel_on[p] = |word[TOT_WIDTH*p +: TOT_WIDTH];
    end
    for (int p = 0; p < PIXELS; p++) begin
      run_start[p] = pixel_on[p] && ((p == 0) || !pixel_on[(p > 0) ? p - 1 : 0]);
      run_end[p] = pixel_on[p] && ((p == PIXELS - 1) || !pixel_on[(p < PIXELS - 1) ? p + 1 : p]);
    end
  end

  // RUN BOUNDS
  // Run k starts at the k-th start bit and cannot begin before pixel 2k. The last run
  // slot reaches to the last end bit, so runs beyond it share its slot.
  logic [3:0] starts_seen;
  logic [3:0] ends_seen;

  always_comb begin
    start_total = 4'd0;
    for (int k = 0; k < RUNS; k++) begin
      run_valid[k] = 1'b0;
      run_first[k] = 4'd0;
      run_last[k] = 4'd0;
    end
    starts_seen = 4'd0;
    ends_seen = 4'd0;
    for (int p = 0; p < PIXELS; p++) begin
      for (int k = 0; k < RUNS; k++) begin
        if (run_start[p] && starts_seen == 4'(k)) begin
          run_valid[k] = 1'b1;
          run_first[k] = 4'(p);
        end
        if (run_end[p] && (ends_seen == 4'(k) || (k == RUNS - 1 && ends_seen >= 4'(k)))) begin
          run_last[k] = 4'(p);
        end
      end
      starts_seen = starts_seen + 4'(run_start[p]);
      ends_seen = ends_seen + 4'(run_end[p]);
    end
    start_total = starts_seen;
    extra = (start_total > 4'(RUNS)) ? start_total - 4'(RUNS) : 4'd0;
  end

  // RUN SUMS
  always_comb begin
    for (int k = 0; k < RUNS; k++) begin
      run_count[k] = 5'(run_last[k]) - 5'(run_first[k]) + 5'(run_valid[k]);
      run_charge[k] = 8'd0;
      for (int p = 0; p < PIXELS; p++) begin
        run_pixels[k][p] = (p >= 2 * k) && run_valid[k] && (4'(p) >= run_first[k]) && (4'(p) <= run_last[k]);
        if (run_pixels[k][p]) begin
          run_charge[k] = run_charge[k] + 8'(word[TOT_WIDTH*p +: TOT_WIDTH]);
        end
      end
    end

    // The shared last slot may span gaps, so count its pixels instead.
    run_count[RUNS-1] = 5'd0;
    for (int p = 2 * (RUNS - 1); p < PIXELS; p++) begin
      run_count[RUNS-1] = run_count[RUNS-1] + 5'(run_pixels[RUNS-1][p] && pixel_on[p]);
    end
  end

  // CONTINUATION ACROSS SEGMENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_tail <= 1'b0;
    end else if (load) begin
      previous_tail <= pixel_on[PIXELS-1] && (segment != SEGMENT_WIDTH'(7));
    end
  end

  // DECODE REGISTER
  hmm_clock_gate u_decode_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    dec_row <= row;
    dec_segment <= segment;
    dec_run_valid <= run_valid;
    dec_run_first <= run_first;
    dec_run_last <= run_last;
    dec_run_count <= run_count;
    dec_run_charge <= run_charge;
    dec_continued <= previous_tail && (segment != '0) && pixel_on[0];
    dec_tail <= pixel_on[PIXELS-1];
    dec_extra <= extra;
  end

endmodule
