// Two-item input buffer of the edge merger for the report stream of one scanner.
module hmm_merge_input
  import hmm_pkg::*;
#(
  parameter int DEPTH = TABLE_DEPTH,
  parameter int REPORT_WIDTH = 128,
  parameter int ITEM_WIDTH = 55
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    report_valid,
  output logic                    report_ready,
  input  logic [REPORT_WIDTH-1:0] report_data,

  output logic                    head_valid,
  output logic [ITEM_WIDTH-1:0]   head,
  input  logic                    pop,
  output logic                    full
);

  localparam int ENTRIES = 2 * DEPTH;
  localparam int INDEX_WIDTH = $clog2(ENTRIES);

  localparam logic [1:0] KIND_PARTIAL = 2'd0;

  // REPACKING
  // Only the fields that the merger uses are kept. Partial: kind, closing row, entry, linked
  // flag, cluster, row-31 direct and edge flags, and the merged entries that hold a boundary
  // record. Row end: kind, row, west owner, east owner,
  // overflow runs, destination map.
  logic [ITEM_WIDTH-1:0] item;

  always_comb begin
    item = '0;
    item[1:0] = report_data[1:0];
    if (report_data[1:0] == KIND_PARTIAL) begin
      item[6:2] = report_data[10:6];
      item[7 +: INDEX_WIDTH] = report_data[2 +: INDEX_WIDTH];
      item[7 + INDEX_WIDTH] = report_data[11];
      item[8 + INDEX_WIDTH +: 43] = report_data[54:12];
      item[51 + INDEX_WIDTH +: 3] = report_data[73:71];
      item[54 + INDEX_WIDTH +: ENTRIES] = report_data[74 +: ENTRIES];
    end else begin
      item[6:2] = report_data[6:2];
      item[7] = report_data[24];
      item[8 +: INDEX_WIDTH] = report_data[25 +: INDEX_WIDTH];
      item[8 + INDEX_WIDTH] = report_data[29];
      item[9 + INDEX_WIDTH +: INDEX_WIDTH] = report_data[30 +: INDEX_WIDTH];
      item[9 + 2 * INDEX_WIDTH +: 7] = report_data[40:34];
      for (int e = 0; e < ENTRIES; e++) begin
        item[16 + 2 * INDEX_WIDTH + (INDEX_WIDTH + 1) * e] = report_data[48 + 5 * e + 4];
        item[17 + 2 * INDEX_WIDTH + (INDEX_WIDTH + 1) * e +: INDEX_WIDTH] = report_data[48 + 5 * e +: INDEX_WIDTH];
      end
    end
  end

  // BUFFER
  // The ready is registered, so it is high only while a second item still fits.
  logic [1:0]            count;
  logic [1:0]            next_count;
  logic                  push;
  logic                  load_first;
  logic                  load_second;
  logic [ITEM_WIDTH-1:0] second;
  logic                  first_clk;
  logic                  second_clk;

  assign push = report_valid && report_ready;
  assign next_count = count + 2'(push) - 2'(pop);
  assign load_first = (push && (count == 2'd0 || (count == 2'd1 && pop))) || (pop && count == 2'd2);
  assign load_second = push && (count == 2'd2 || (count == 2'd1 && !pop));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      report_ready <= 1'b0;
    end else begin
      count <= next_count;
      report_ready <= (next_count != 2'd2);
    end
  end

  hmm_clock_gate u_first_gate (
    .clk        (clk),
    .enable     (load_first),
    .test_enable(scan_en),
    .gated_clk  (first_clk)
  );

  hmm_clock_gate u_second_gate (
    .clk        (clk),
    .enable     (load_second),
    .test_enable(scan_en),
    .gated_clk  (second_clk)
  );

  always_ff @(posedge first_clk) begin
    if (count == 2'd2) begin
      head <= second;
    end else begin
      head <= item;
    end
  end

  always_ff @(posedge second_clk) begin
    second <= item;
  end

  assign head_valid = (count != 2'd0);
  assign full = (count == 2'd2);

  // A push into a full buffer would lose an item.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && count == 2'd2 && !pop));
    end
  end

endmodule
