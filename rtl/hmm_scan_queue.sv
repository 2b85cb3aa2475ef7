// Run queue of the row scanner: records of completed runs, handed to the table one run at a time.
module hmm_scan_queue
  import hmm_pkg::*;
#(
  parameter int SLOTS = TABLE_DEPTH,
  parameter int RECORDS = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Records from the decode
  input  logic                         push,
  input  logic [SLOTS-1:0]             push_valid,
  input  logic [SLOTS-1:0][6:0]        push_first,
  input  logic [SLOTS-1:0][6:0]        push_last,
  input  logic [SLOTS-1:0][10:0]       push_charge,
  input  logic [ROW_WIDTH-1:0]         push_row,
  input  logic [SEGMENT_WIDTH-1:0]     push_segment,
  input  logic [3:0]                   push_after,
  input  logic                         push_row_end,
  output logic                         room,
  output logic                         empty,

  // Head item to the table
  output logic                         item_valid,
  output logic                         item_row_end,
  output logic [6:0]                   item_first,
  output logic [6:0]                   item_last,
  output logic [10:0]                  item_charge,
  output logic [7:0]                   item_count,
  output logic [3:0]                   item_position,
  output logic [ROW_WIDTH-1:0]         item_row,
  input  logic                         take
);

  localparam int POINTER_WIDTH = (RECORDS > 1) ? $clog2(RECORDS) : 1;

  // RECORD STORAGE
  logic [RECORDS-1:0][SLOTS-1:0]          slot_valid;
  logic [RECORDS-1:0]                     row_end_flag;
  logic [RECORDS-1:0][SLOTS-1:0][6:0]     first;
  logic [RECORDS-1:0][SLOTS-1:0][6:0]     last;
  logic [RECORDS-1:0][SLOTS-1:0][10:0]    charge;
  logic [RECORDS-1:0][ROW_WIDTH-1:0]      row;
  logic [RECORDS-1:0][SEGMENT_WIDTH-1:0]  segment;
  logic [RECORDS-1:0][3:0]                after;
  logic [POINTER_WIDTH-1:0]               head;
  logic [POINTER_WIDTH-1:0]               tail;
  logic [POINTER_WIDTH:0]                 count;

  assign room = (count != (POINTER_WIDTH + 1)'(RECORDS));
  assign empty = (count == '0);

  for (genvar i = 0; i < RECORDS; i++) begin : g_record
    logic record_clk;

    hmm_clock_gate u_record_gate (
      .clk        (clk),
      .enable     (push && tail == POINTER_WIDTH'(i)),
      .test_enable(scan_en),
      .gated_clk  (record_clk)
    );

    logic [SLOTS-1:0][6:0]     first_q;
    logic [SLOTS-1:0][6:0]     last_q;
    logic [SLOTS-1:0][10:0]    charge_q;
    logic [ROW_WIDTH-1:0]      row_q;
    logic [SEGMENT_WIDTH-1:0]  segment_q;
    logic [3:0]                after_q;
    logic                      row_end_q;

    always_ff @(posedge record_clk) begin
      first_q <= push_first;
      last_q <= push_last;
      charge_q <= push_charge;
      row_q <= push_row;
      segment_q <= push_segment;
      after_q <= push_after;
      row_end_q <= push_row_end;
    end

    assign first[i] = first_q;
    assign last[i] = last_q;
    assign charge[i] = charge_q;
    assign row[i] = row_q;
    assign segment[i] = segment_q;
    assign after[i] = after_q;
    assign row_end_flag[i] = row_end_q;
  end

  // HEAD RECORD
  // The head record is copied into a register of its own, so the table sees it straight from
  // flops. A record pushed into an empty queue, or behind a head that leaves now, is written
  // there directly.
  logic [POINTER_WIDTH-1:0] following;
  logic                     pop;
  logic                     load_stored;
  logic                     load_pushed;
  logic                     head_clk;
  logic [SLOTS-1:0]         head_valid;
  logic [SLOTS-1:0][6:0]    head_first;
  logic [SLOTS-1:0][6:0]    head_last;
  logic [SLOTS-1:0][10:0]   head_charge;
  logic [ROW_WIDTH-1:0]     head_row;
  logic [SEGMENT_WIDTH-1:0] head_segment;
  logic [3:0]               head_after;
  logic                     head_row_end;

  assign following = (head == POINTER_WIDTH'(RECORDS - 1)) ? '0 : head + 1'b1;
  assign load_stored = pop && (count > (POINTER_WIDTH + 1)'(1));
  assign load_pushed = push && (empty || (pop && count == (POINTER_WIDTH + 1)'(1)));

  hmm_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (load_stored || load_pushed),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (load_pushed) begin
      head_first <= push_first;
      head_last <= push_last;
      head_charge <= push_charge;
      head_row <= push_row;
      head_segment <= push_segment;
      head_after <= push_after;
      head_row_end <= push_row_end;
    end else begin
      head_first <= first[following];
      head_last <= last[following];
      head_charge <= charge[following];
      head_row <= row[following];
      head_segment <= segment[following];
      head_after <= after[following];
      head_row_end <= row_end_flag[following];
    end
  end

  // HEAD ITEM
  // Runs leave in column order, then the row end. The last run carries the position after it.
  logic [SLOTS-1:0] pick;
  logic [SLOTS-1:0] rest;
  logic             has_run;

  always_comb begin
    has_run = |head_valid;
    pick = head_valid & (~head_valid + SLOTS'(1));
    rest = head_valid & ~pick;
    item_valid = !empty;
    item_row_end = !has_run;
    item_row = head_row;
    item_first = '0;
    item_last = '0;
    item_charge = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (pick[k]) begin
        item_first = head_first[k];
        item_last = head_last[k];
        item_charge = head_charge[k];
      end
    end
    item_position = (rest == '0) ? head_after : 4'(head_segment);
    item_count = 8'(item_last) - 8'(item_first) + 8'd1;
  end

  // POINTERS
  assign pop = take && (!has_run || (rest == '0 && !head_row_end));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      head_valid <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        slot_valid[tail] <= push_valid;
        tail <= (tail == POINTER_WIDTH'(RECORDS - 1)) ? '0 : tail + 1'b1;
      end
      if (load_pushed) begin
        head_valid <= push_valid;
      end else if (load_stored) begin
        head_valid <= slot_valid[following];
      end else if (take) begin
        head_valid <= rest;
      end
      if (pop) begin
        head <= following;
      end
      count <= count + (POINTER_WIDTH + 1)'(push) - (POINTER_WIDTH + 1)'(pop);
    end
  end

  // A record is never written over, and the table takes only what is there.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !room));
      assert (!(take && empty));
    end
  end

endmodule
