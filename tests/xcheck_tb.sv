// Four-state check that no control output of the block is unknown once reset has acted.
`timescale 1ns/1ps
module xcheck_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #4.158 clk = ~clk;
  always #25 pclk = ~pclk;

  logic [7:0]  top_ready;
  logic [7:0]  bottom_ready;
  logic        m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  hmm_top dut (
    .top_valid      ('0),
    .top_last       ('0),
    .top_tag        ('0),
    .top_row        ('0),
    .top_segment    ('0),
    .top_tot        ('0),
    .top_ready      (top_ready),
    .bottom_valid   ('0),
    .bottom_last    ('0),
    .bottom_tag     ('0),
    .bottom_row     ('0),
    .bottom_segment ('0),
    .bottom_tot     ('0),
    .bottom_ready   (bottom_ready),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('0),
    .apb_pwdata     ('0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // CONTROL OUTPUTS
  logic [19:0] control;
  assign control = {top_ready, bottom_ready, m_axis_tvalid, m_axis_tlast, apb_pready, apb_pslverr};

  int unknown = 0;
  int checked = 0;

  // Both resets are held for 4 pclk periods, then the outputs are sampled on every clk edge.
  initial begin
    repeat (200) @(posedge clk);
    @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (1200) begin
      @(negedge clk);
      checked++;
      if ($isunknown(control) || $isunknown(scan_out)) begin
        unknown++;
        if (unknown <= 5)
          $display("XCHECK unknown control output at %0t: %b", $time, control);
      end
    end
    if (unknown == 0)
      $display("XCHECK PASS %0d cycles, no unknown control output", checked);
    else
      $error("XCHECK FAIL %0d of %0d cycles with an unknown control output", unknown, checked);
    $finish;
  end

  // Control outputs must also be known while the resets are asserted.
  initial begin
    repeat (8) @(posedge pclk);
    if ($isunknown({top_ready, bottom_ready, m_axis_tvalid, apb_pready, apb_pslverr}))
      $error("XCHECK FAIL control output unknown during reset");
  end

endmodule
