// Pixel-module hit-map merger and re-clusterer.
module hmm_top
  import hmm_pkg::*;
(
  // TOP-ROW LINKS
  input  logic [7:0]   top_valid,
  input  logic [7:0]   top_last,
  input  logic [39:0]  top_tag,
  input  logic [31:0]  top_row,
  input  logic [23:0]  top_segment,
  input  logic [511:0] top_tot,
  output logic [7:0]   top_ready,

  // BOTTOM-ROW LINKS
  input  logic [7:0]   bottom_valid,
  input  logic [7:0]   bottom_last,
  input  logic [39:0]  bottom_tag,
  input  logic [31:0]  bottom_row,
  input  logic [23:0]  bottom_segment,
  input  logic [511:0] bottom_tot,
  output logic [7:0]   bottom_ready,

  // CLUSTER OUTPUT
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // CLOCKS, RESETS AND TEST
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int REPORT_WIDTH = 128;

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  hmm_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(core_rst_n)
  );

  hmm_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst_sync_n(apb_rst_n)
  );

  // The chains are stitched into the netlist after synthesis.
  assign scan_out = '0;

  // SEQUENCER SIGNALS
  logic                       open;
  logic                       tag_known;
  logic [TAG_WIDTH-1:0]       fill_tag;
  logic                       fill_half;
  logic                       advance;
  logic [LINKS-1:0]           link_done;
  logic [LINKS-1:0]           candidate;
  logic [LINKS*TAG_WIDTH-1:0] candidate_tag;
  logic [LINKS-1:0]           mismatch;
  logic [LINKS-1:0]           discarded;
  logic                       start;
  logic                       start_half;
  logic                       trigger_valid;
  trigger_t                   trigger;

  // COLUMN SIGNALS
  logic [COLUMNS-1:0]              init_done;
  logic [COLUMNS-1:0]              scan_done;
  logic [COLUMNS-1:0]              stalled;
  logic [COLUMNS-1:0]              report_valid;
  logic [COLUMNS-1:0]              report_ready;
  logic [COLUMNS*REPORT_WIDTH-1:0] report_data;
  logic                            hold;

  // COLUMNS
  for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
    logic                  top_request;
    logic [ADDR_WIDTH-1:0] top_addr;
    logic [WORD_WIDTH-1:0] top_data;
    logic                  top_grant;
    logic                  bottom_request;
    logic [ADDR_WIDTH-1:0] bottom_addr;
    logic [WORD_WIDTH-1:0] bottom_data;
    logic                  bottom_grant;
    logic                  clr_valid;
    logic [ADDR_WIDTH-1:0] clr_addr;
    logic                  wr_en;
    logic [ADDR_WIDTH-1:0] wr_addr;
    logic [WORD_WIDTH-1:0] wr_data;
    logic                  rd_en;
    logic [ADDR_WIDTH-1:0] rd_addr;
    logic [WORD_WIDTH-1:0] rd_data;

    hmm_input_stage #(
      .BOTTOM(1'b0)
    ) u_input_top (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .link_valid   (top_valid[column]),
      .link_last    (top_last[column]),
      .link_tag     (top_tag[TAG_WIDTH*column +: TAG_WIDTH]),
      .link_row     (top_row[CHIP_ROW_WIDTH*column +: CHIP_ROW_WIDTH]),
      .link_segment (top_segment[SEGMENT_WIDTH*column +: SEGMENT_WIDTH]),
      .link_tot     (top_tot[WORD_WIDTH*column +: WORD_WIDTH]),
      .link_ready   (top_ready[column]),
      .open         (open),
      .tag_known    (tag_known),
      .fill_tag     (fill_tag),
      .fill_half    (fill_half),
      .advance      (advance),
      .done         (link_done[column]),
      .candidate    (candidate[column]),
      .candidate_tag(candidate_tag[TAG_WIDTH*column +: TAG_WIDTH]),
      .mismatch     (mismatch[column]),
      .discarded    (discarded[column]),
      .wr_request   (top_request),
      .wr_addr      (top_addr),
      .wr_data      (top_data),
      .wr_grant     (top_grant)
    );

    hmm_input_stage #(
      .BOTTOM(1'b1)
    ) u_input_bottom (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .link_valid   (bottom_valid[column]),
      .link_last    (bottom_last[column]),
      .link_tag     (bottom_tag[TAG_WIDTH*column +: TAG_WIDTH]),
      .link_row     (bottom_row[CHIP_ROW_WIDTH*column +: CHIP_ROW_WIDTH]),
      .link_segment (bottom_segment[SEGMENT_WIDTH*column +: SEGMENT_WIDTH]),
      .link_tot     (bottom_tot[WORD_WIDTH*column +: WORD_WIDTH]),
      .link_ready   (bottom_ready[column]),
      .open         (open),
      .tag_known    (tag_known),
      .fill_tag     (fill_tag),
      .fill_half    (fill_half),
      .advance      (advance),
      .done         (link_done[COLUMNS+column]),
      .candidate    (candidate[COLUMNS+column]),
      .candidate_tag(candidate_tag[TAG_WIDTH*(COLUMNS+column) +: TAG_WIDTH]),
      .mismatch     (mismatch[COLUMNS+column]),
      .discarded    (discarded[COLUMNS+column]),
      .wr_request   (bottom_request),
      .wr_addr      (bottom_addr),
      .wr_data      (bottom_data),
      .wr_grant     (bottom_grant)
    );

    hmm_bank_writer u_writer (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .clr_valid     (clr_valid),
      .clr_addr      (clr_addr),
      .top_request   (top_request),
      .top_addr      (top_addr),
      .top_data      (top_data),
      .top_grant     (top_grant),
      .bottom_request(bottom_request),
      .bottom_addr   (bottom_addr),
      .bottom_data   (bottom_data),
      .bottom_grant  (bottom_grant),
      .init_done     (init_done[column]),
      .wr_en         (wr_en),
      .wr_addr       (wr_addr),
      .wr_data       (wr_data)
    );

    hmm_sram_bank u_bank (
      .clk    (clk),
      .rst_n  (core_rst_n),
      .scan_en(scan_en),
      .wr_en  (wr_en),
      .wr_addr(wr_addr),
      .wr_data(wr_data),
      .rd_en  (rd_en),
      .rd_addr(rd_addr),
      .rd_data(rd_data)
    );

    hmm_row_scanner #(
      .COLUMN(column)
    ) u_scanner (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .start       (start),
      .start_half  (start_half),
      .busy        (),
      .done        (scan_done[column]),
      .rd_en       (rd_en),
      .rd_addr     (rd_addr),
      .rd_data     (rd_data),
      .clr_valid   (clr_valid),
      .clr_addr    (clr_addr),
      .report_valid(report_valid[column]),
      .report_ready(report_ready[column]),
      .report_data (report_data[REPORT_WIDTH*column +: REPORT_WIDTH]),
      .hold        (hold),
      .stalled     (stalled[column])
    );
  end

  // TRIGGER SEQUENCER
  logic cfg_loaded;
  logic links_enable;
  logic trailer_sent;

  hmm_trigger_sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .init_done    (&init_done),
    .cfg_loaded   (cfg_loaded),
    .links_enable (links_enable),
    .open         (open),
    .link_done    (link_done),
    .candidate    (candidate),
    .candidate_tag(candidate_tag),
    .mismatch     (mismatch),
    .discarded    (discarded),
    .tag_known    (tag_known),
    .fill_tag     (fill_tag),
    .fill_half    (fill_half),
    .advance      (advance),
    .scan_done    (scan_done),
    .start        (start),
    .start_half   (start_half),
    .trigger_valid(trigger_valid),
    .trigger      (trigger),
    .trailer_sent (trailer_sent)
  );

  // EDGE MERGER
  logic       stat_mismatch;
  logic       stat_discarded;
  logic [7:0] stat_overflow;

  hmm_edge_merger u_merger (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .trigger_valid (trigger_valid),
    .trigger       (trigger),
    .report_valid  (report_valid),
    .report_ready  (report_ready),
    .report_data   (report_data),
    .hold          (hold),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .stat_trailer  (trailer_sent),
    .stat_mismatch (stat_mismatch),
    .stat_discarded(stat_discarded),
    .stat_overflow (stat_overflow)
  );

  // REGISTERS
  hmm_apb_regs u_apb (
    .pclk          (pclk),
    .presetn       (apb_rst_n),
    .scan_en       (scan_en),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .init_done     (&init_done),
    .cfg_loaded    (cfg_loaded),
    .links_enable  (links_enable),
    .stat_trailer  (trailer_sent),
    .stat_mismatch (stat_mismatch),
    .stat_discarded(stat_discarded),
    .stat_overflow (stat_overflow),
    .stat_stall    (stalled[0])
  );

endmodule
