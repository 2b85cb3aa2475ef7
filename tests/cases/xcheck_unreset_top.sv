// Faulty top for the four-state check: the ready register has no reset.
module hmm_top (
  input  logic [7:0]   top_valid,
  input  logic [7:0]   top_last,
  input  logic [39:0]  top_tag,
  input  logic [31:0]  top_row,
  input  logic [23:0]  top_segment,
  input  logic [511:0] top_tot,
  output logic [7:0]   top_ready,
  input  logic [7:0]   bottom_valid,
  input  logic [7:0]   bottom_last,
  input  logic [39:0]  bottom_tag,
  input  logic [31:0]  bottom_row,
  input  logic [23:0]  bottom_segment,
  input  logic [511:0] bottom_tot,
  output logic [7:0]   bottom_ready,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic [7:0] ready_q;

  always_ff @(posedge clk)
    ready_q <= ready_q | top_valid;

  assign top_ready = ready_q;
  assign bottom_ready = '0;
  assign m_axis_tvalid = 1'b0;
  assign m_axis_tdata = '0;
  assign m_axis_tlast = 1'b0;
  assign apb_prdata = '0;
  assign apb_pready = 1'b1;
  assign apb_pslverr = 1'b0;
  assign scan_out = '0;

endmodule
