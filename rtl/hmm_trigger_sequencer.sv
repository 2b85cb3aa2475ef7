// Trigger sequencer: fill tag, half ownership and the start of each scan.
module hmm_trigger_sequencer
  import hmm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // CONFIGURATION AND INITIAL CLEAR
  input  logic                       init_done,
  input  logic                       cfg_loaded,
  input  logic                       links_enable,
  output logic                       open,

  // INPUT STAGES
  input  logic [LINKS-1:0]           link_done,
  input  logic [LINKS-1:0]           candidate,
  input  logic [LINKS*TAG_WIDTH-1:0] candidate_tag,
  input  logic [LINKS-1:0]           mismatch,
  input  logic [LINKS-1:0]           discarded,
  output logic                       tag_known,
  output logic [TAG_WIDTH-1:0]       fill_tag,
  output logic                       fill_half,
  output logic                       advance,

  // SCANNERS
  input  logic [COLUMNS-1:0]         scan_done,
  output logic                       start,
  output logic                       start_half,

  // MERGER
  output logic                       trigger_valid,
  output trigger_t                   trigger,
  input  logic                       trailer_sent
);

  logic [LINKS-1:0] done_q;
  logic             complete_q;
  logic             complete_delay;
  logic             scan_busy;
  logic [COLUMNS-1:0] scan_ended;                // scanners done with the current scan
  logic             all_ended;
  logic [1:0]       outstanding;                 // started triggers whose trailer is not taken
  logic             mismatch_seen;
  logic             discarded_seen;
  logic             run;
  logic             go;
  logic             advance_delay;

  // FIRST TAG AFTER RESET
  // The choice is registered once before it sets the fill tag. The offering
  // record stays at the head of its link until the tag is known.
  logic [TAG_WIDTH-1:0] first_tag;
  logic [TAG_WIDTH-1:0] first_tag_q;
  logic                 first_seen;

  always_comb begin
    first_tag = '0;
    for (int link = LINKS - 1; link >= 0; link--) begin
      if (candidate[link]) begin
        first_tag = candidate_tag[TAG_WIDTH*link +: TAG_WIDTH];
      end
    end
  end

  // TRIGGER COMPLETION
  // The first read of a scan lands eight edges after the edge E that accepts
  // the completing record: done at E+1, done_q at E+2, complete_q at E+3,
  // complete_delay at E+4 and go at E+5. The scanner samples start at E+6
  // and reads two edges later. The done bits are masked until the input
  // stages have cleared them after an advance.
  // A scanner that waited on its own dense rows finishes later than the others, so each
  // scanner's done is kept until the last one arrives.
  assign all_ended = &(scan_ended | scan_done);
  assign go = complete_delay && (!scan_busy || all_ended) && (outstanding != 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= '0;
      complete_q <= 1'b0;
      complete_delay <= 1'b0;
    end else begin
      if (go || advance || advance_delay) begin
        done_q <= '0;
      end else begin
        done_q <= link_done;
      end
      complete_q <= !go && (&done_q);
      complete_delay <= !go && complete_q;
    end
  end

  // FILL AND SCAN STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_seen <= 1'b0;
      first_tag_q <= '0;
      tag_known <= 1'b0;
      fill_tag <= '0;
      fill_half <= 1'b0;
      advance <= 1'b0;
      advance_delay <= 1'b0;
      scan_busy <= 1'b0;
      scan_ended <= '0;
      start <= 1'b0;
      start_half <= 1'b0;
      outstanding <= '0;
      mismatch_seen <= 1'b0;
      discarded_seen <= 1'b0;
      trigger <= '0;
    end else begin
      first_seen <= |candidate;
      first_tag_q <= first_tag;

      if (!tag_known && first_seen) begin
        tag_known <= 1'b1;
        fill_tag <= first_tag_q;
      end else if (go) begin
        fill_tag <= fill_tag + 1'b1;
      end

      if (go) begin
        fill_half <= !fill_half;
        start_half <= fill_half;
        trigger.tag <= fill_tag;
        trigger.mismatch <= mismatch_seen;
        trigger.discarded <= discarded_seen;
      end

      advance <= go;
      advance_delay <= advance;
      start <= go;

      if (go) begin
        scan_busy <= 1'b1;
        scan_ended <= '0;
      end else if (all_ended) begin
        scan_busy <= 1'b0;
        scan_ended <= '0;
      end else begin
        scan_ended <= scan_ended | scan_done;
      end

      if (go && !trailer_sent) begin
        outstanding <= outstanding + 1'b1;
      end else if (!go && trailer_sent) begin
        outstanding <= outstanding - 1'b1;
      end

      if (go) begin
        mismatch_seen <= 1'b0;
        discarded_seen <= 1'b0;
      end else begin
        mismatch_seen <= mismatch_seen || (|mismatch);
        discarded_seen <= discarded_seen || (|discarded);
      end
    end
  end

  assign trigger_valid = start;

  // LINK HOLD
  // links_enable is taken when all links are done for the fill tag, in the
  // first cycle of complete_q, because go can wait long for a free half.
  logic completed;

  assign completed = complete_q && !complete_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      open <= 1'b0;
    end else begin
      if (completed || !run) begin
        run <= links_enable;
      end
      open <= init_done && cfg_loaded && run;
    end
  end

endmodule
