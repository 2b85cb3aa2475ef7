// Segment decode of the row scanner: nonzero mask, runs and their pixel count and charge.
module hmm_scan_decode
  import hmm_pkg::*;
#(
  parameter int RUNS = TABLE_DEPTH
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               load,
  input  logic [WORD_WIDTH-1:0]              word,
  input  logic [ROW_WIDTH-1:0]               row,
  input  logic [SEGMENT_WIDTH-1:0]           segment,

  output logic [ROW_WIDTH-1:0]               dec_row,
  output logic [SEGMENT_WIDTH-1:0]           dec_segment,
  output logic [RUNS-1:0]                    dec_run_valid,
  output logic [RUNS-1:0][3:0]               dec_run_first,
  output logic [RUNS-1:0][3:0]               dec_run_last,
  output logic [RUNS-1:0][4:0]               dec_run_count,
  output logic [RUNS-1:0][7:0]               dec_run_charge,
  output logic                               dec_continued,   // run 0 goes on from the previous segment
  output logic                               dec_tail,        // last run reaches pixel 15
  output logic [3:0]                         dec_extra,       // runs beyond RUNS, folded into the last
  output logic                               nonzero
);

  localparam int RUN_INDEX_WIDTH = (RUNS > 1) ? $clog2(RUNS) : 1;

  logic [PIXELS-1:0]                   pixel_on;
  logic [PIXELS-1:0]                   run_start;
  logic [PIXELS-1:0][4:0]              starts_so_far;
  logic [PIXELS-1:0][RUN_INDEX_WIDTH-1:0] run_index;
  logic [RUNS-1:0][PIXELS-1:0]         run_pixels;
  logic                                previous_tail;

  logic [RUNS-1:0]                     run_valid;
  logic [RUNS-1:0][3:0]                run_first;
  logic [RUNS-1:0][3:0]                run_last;
  logic [RUNS-1:0][4:0]                run_count;
  logic [RUNS-1:0][7:0]                run_charge;
  logic [3:0]                          extra;
  logic                                decode_clk;

  // PIXEL MASK AND RUN STARTS
  always_comb begin
    for (int p = 0; p < PIXELS; p++) begin
      pixel_on[p] = |word[TOT_WIDTH*p +: TOT_WIDTH];
    end
    for (int p = 0; p < PIXELS; p++) begin
      if (p == 0) begin
        run_start[p] = pixel_on[p];
      end else begin
        run_start[p] = pixel_on[p] && !pixel_on[p-1];
      end
    end
  end

  assign nonzero = |pixel_on;

  // RUN INDEX PER PIXEL
  // Runs past the last slot share it, so their pixels are never dropped.
  always_comb begin
    for (int p = 0; p < PIXELS; p++) begin
      starts_so_far[p] = 5'd0;
      for (int q = 0; q <= p; q++) begin
        starts_so_far[p] = starts_so_far[p] + 5'(run_start[q]);
      end
      if (starts_so_far[p] == 5'd0) begin
        run_index[p] = '0;
      end else if (starts_so_far[p] > 5'(RUNS)) begin
        run_index[p] = RUN_INDEX_WIDTH'(RUNS - 1);
      end else begin
        run_index[p] = RUN_INDEX_WIDTH'(starts_so_far[p] - 5'd1);
      end
    end
    for (int k = 0; k < RUNS; k++) begin
      for (int p = 0; p < PIXELS; p++) begin
        run_pixels[k][p] = pixel_on[p] && (run_index[p] == RUN_INDEX_WIDTH'(k));
      end
    end
    if (starts_so_far[PIXELS-1] > 5'(RUNS)) begin
      extra = 4'(starts_so_far[PIXELS-1] - 5'(RUNS));
    end else begin
      extra = 4'd0;
    end
  end

  // RUN SPANS AND SUMS
  always_comb begin
    for (int k = 0; k < RUNS; k++) begin
      run_valid[k] = |run_pixels[k];
      run_first[k] = 4'd0;
      run_last[k] = 4'd0;
      run_count[k] = 5'd0;
      run_charge[k] = 8'd0;
      for (int p = PIXELS - 1; p >= 0; p--) begin
        if (run_pixels[k][p]) begin
          run_first[k] = 4'(p);
        end
      end
      for (int p = 0; p < PIXELS; p++) begin
        if (run_pixels[k][p]) begin
          run_last[k] = 4'(p);
        end
      end
      for (int p = 0; p < PIXELS; p++) begin
        run_count[k] = run_count[k] + 5'(run_pixels[k][p]);
        if (run_pixels[k][p]) begin
          run_charge[k] = run_charge[k] + 8'(word[TOT_WIDTH*p +: TOT_WIDTH]);
        end
      end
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
