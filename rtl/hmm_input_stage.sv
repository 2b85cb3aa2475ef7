// Link input stage: pin registers, mapping to module coordinates and trigger assignment.
module hmm_input_stage
  import hmm_pkg::*;
#(
  parameter bit BOTTOM = 1'b0                    // chip mounted rotated by 180 degrees
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // LINK
  input  logic                      link_valid,
  input  logic                      link_last,
  input  logic [TAG_WIDTH-1:0]      link_tag,
  input  logic [CHIP_ROW_WIDTH-1:0] link_row,
  input  logic [SEGMENT_WIDTH-1:0]  link_segment,
  input  logic [WORD_WIDTH-1:0]     link_tot,
  output logic                      link_ready,

  // SEQUENCER
  input  logic                      open,
  input  logic                      tag_known,
  input  logic [TAG_WIDTH-1:0]      fill_tag,
  input  logic                      fill_half,
  input  logic                      advance,
  output logic                      done,
  output logic                      candidate,
  output logic [TAG_WIDTH-1:0]      candidate_tag,
  output logic                      mismatch,
  output logic                      discarded,

  // WRITER
  output logic                      wr_request,
  output logic [ADDR_WIDTH-1:0]     wr_addr,
  output logic [WORD_WIDTH-1:0]     wr_data,
  input  logic                      wr_grant
);

  typedef struct packed {
    logic valid;
    logic last;
    logic [TAG_WIDTH-1:0] tag;
    logic [CHIP_ROW_WIDTH-1:0] row;
    logic [SEGMENT_WIDTH-1:0] segment;
    logic [WORD_WIDTH-1:0] tot;
  } entry_t;

  logic       ready_q;
  logic       slot;                              // entry loaded in the next ready cycle
  logic [1:0] loaded;                            // entry written since its last pop
  logic [1:0] entry_clk;
  entry_t     entry [2];
  logic [1:0] occupied;
  logic       head;                              // selects the record fields
  logic       head_control;                      // copy of head for the grant loop
  entry_t     head_entry;
  logic       head_valid;
  logic       discarding;

  // SEQUENCER STATE COPIES
  // Local copies keep the broadcast from the sequencer out of the one-cycle
  // loop through the writer's grant. Records wait one more cycle at a new tag.
  logic                 known_q;
  logic [TAG_WIDTH-1:0] fill_tag_q;
  logic                 fill_half_q;
  logic                 advance_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      known_q <= 1'b0;
      fill_tag_q <= '0;
      fill_half_q <= 1'b0;
      advance_q <= 1'b0;
    end else begin
      known_q <= tag_known;
      fill_tag_q <= fill_tag;
      fill_half_q <= fill_half;
      advance_q <= advance;
    end
  end

  // PIN REGISTERS
  // Both entries load straight from the pins in turn, so no logic sits
  // between a port and its register and ready can come from a flop.
  for (genvar index = 0; index < 2; index++) begin : gen_entry
    entry_t stored;

    hmm_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (ready_q && (slot == 1'(index))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      stored <= {link_valid, link_last, link_tag, link_row, link_segment, link_tot};
    end

    assign entry[index] = stored;
    assign occupied[index] = loaded[index] && stored.valid;
  end

  // HEAD RECORD
  // The head is the older occupied entry. It is kept in a flop, loaded from
  // the entry state computed for ready, so that the wide mux starts early.
  // The copy serves the classification and pop logic, away from the mux load.
  assign head_entry = entry[head];
  assign head_valid = |occupied;

  // MAPPING
  logic [ROW_WIDTH-1:0]     module_row;
  logic [SEGMENT_WIDTH-1:0] module_segment;
  logic [WORD_WIDTH-1:0]    module_tot;

  if (BOTTOM) begin : gen_rotated
    assign module_row = {1'b1, ~head_entry.row};
    assign module_segment = ~head_entry.segment;
    for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : gen_pixel
      assign module_tot[TOT_WIDTH*pixel +: TOT_WIDTH] = head_entry.tot[TOT_WIDTH*(PIXELS-1-pixel) +: TOT_WIDTH];
    end
  end else begin : gen_upright
    assign module_row = {1'b0, head_entry.row};
    assign module_segment = head_entry.segment;
    assign module_tot = head_entry.tot;
  end

  // CLASSIFICATION
  // Each entry is classified on its own and the head only selects the
  // result, which keeps the entry mux out of the grant loop.
  logic [1:0] entry_nonzero;
  logic [1:0] entry_equal;
  logic [1:0] entry_older;
  logic       nonzero;
  logic       equal;
  logic       older;
  logic       newer;
  logic       classify;
  logic       pop;

  for (genvar index = 0; index < 2; index++) begin : gen_class
    logic [TAG_WIDTH-1:0] tag_delta;

    assign tag_delta = entry[index].tag - fill_tag_q;
    assign entry_nonzero[index] = |entry[index].tot;
    assign entry_equal[index] = (tag_delta == '0);
    assign entry_older[index] = tag_delta[TAG_WIDTH-1];
  end

  assign nonzero = entry_nonzero[head_control];
  assign equal = entry_equal[head_control];
  assign older = entry_older[head_control];
  assign newer = !equal && !older;

  assign classify = head_valid && known_q && !discarding && !done && !advance_q;

  assign wr_request = classify && equal && nonzero;
  assign wr_addr = {fill_half_q, module_row, module_segment};
  assign wr_data = module_tot;

  assign pop = (head_valid && discarding)
            || (classify && older)
            || (classify && equal && !nonzero)
            || (wr_request && wr_grant);

  assign candidate = head_valid && !discarding && !known_q;
  assign candidate_tag = head_entry.tag;

  // ENTRY STATE AND READY
  logic next_slot;
  logic target_busy;

  assign next_slot = slot ^ ready_q;
  assign target_busy = occupied[next_slot] && !(pop && (head_control == next_slot));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      slot <= 1'b0;
      head <= 1'b1;
      head_control <= 1'b1;
      loaded <= 2'b00;
    end else begin
      ready_q <= open && !target_busy;
      slot <= next_slot;
      head <= target_busy ? next_slot : !next_slot;
      head_control <= target_busy ? next_slot : !next_slot;
      for (int index = 0; index < 2; index++) begin
        if (ready_q && (slot == 1'(index))) begin
          loaded[index] <= 1'b1;
        end else if (pop && (head_control == 1'(index))) begin
          loaded[index] <= 1'b0;
        end
      end
    end
  end

  assign link_ready = ready_q;

  // TRIGGER STATE
  // After a core reset every record up to and including the first last is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding <= 1'b1;
      done <= 1'b0;
      mismatch <= 1'b0;
      discarded <= 1'b0;
    end else begin
      if (head_valid && discarding && head_entry.last) begin
        discarding <= 1'b0;
      end

      if (advance_q) begin
        done <= 1'b0;
      end else if (classify && newer) begin
        done <= 1'b1;
      end else if (pop && classify && equal && head_entry.last) begin
        done <= 1'b1;
      end

      mismatch <= classify && newer;
      discarded <= classify && older;
    end
  end

endmodule
