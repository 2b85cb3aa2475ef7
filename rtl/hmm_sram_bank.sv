// One 64-bit bank of two dual-port macros with its read capture register.
module hmm_sram_bank
  import hmm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  wr_en,
  input  logic [ADDR_WIDTH-1:0] wr_addr,
  input  logic [WORD_WIDTH-1:0] wr_data,
  input  logic                  rd_en,
  input  logic [ADDR_WIDTH-1:0] rd_addr,
  output logic [WORD_WIDTH-1:0] rd_data
);

  localparam int HALF_WIDTH = WORD_WIDTH / 2;

  logic                  write_enable;
  logic                  read_enable;
  logic [HALF_WIDTH-1:0] dout_lo;
  logic [HALF_WIDTH-1:0] dout_hi;
  logic                  read_issued;
  logic                  capture_clk;
  logic [WORD_WIDTH-1:0] rd_data_q;

  // Both ports stay idle while the scan chains shift.
  assign write_enable = wr_en && !scan_en;
  assign read_enable = rd_en && !scan_en;

  // MACROS
  RM_IHPSG13_2P_512x32_c2_bm_bist u_ram_lo (
    .A_CLK      (clk),
    .A_MEN      (write_enable),
    .A_WEN      (write_enable),
    .A_REN      (1'b0),
    .A_ADDR     (wr_addr),
    .A_DIN      (wr_data[HALF_WIDTH-1:0]),
    .A_DLY      (1'b1),
    .A_DOUT     (),
    .A_BM       ({HALF_WIDTH{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR({ADDR_WIDTH{1'b0}}),
    .A_BIST_DIN ({HALF_WIDTH{1'b0}}),
    .A_BIST_BM  ({HALF_WIDTH{1'b0}}),
    .B_CLK      (clk),
    .B_MEN      (read_enable),
    .B_WEN      (1'b0),
    .B_REN      (read_enable),
    .B_ADDR     (rd_addr),
    .B_DIN      ({HALF_WIDTH{1'b0}}),
    .B_DLY      (1'b1),
    .B_DOUT     (dout_lo),
    .B_BM       ({HALF_WIDTH{1'b1}}),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR({ADDR_WIDTH{1'b0}}),
    .B_BIST_DIN ({HALF_WIDTH{1'b0}}),
    .B_BIST_BM  ({HALF_WIDTH{1'b0}})
  );

  RM_IHPSG13_2P_512x32_c2_bm_bist u_ram_hi (
    .A_CLK      (clk),
    .A_MEN      (write_enable),
    .A_WEN      (write_enable),
    .A_REN      (1'b0),
    .A_ADDR     (wr_addr),
    .A_DIN      (wr_data[WORD_WIDTH-1:HALF_WIDTH]),
    .A_DLY      (1'b1),
    .A_DOUT     (),
    .A_BM       ({HALF_WIDTH{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR({ADDR_WIDTH{1'b0}}),
    .A_BIST_DIN ({HALF_WIDTH{1'b0}}),
    .A_BIST_BM  ({HALF_WIDTH{1'b0}}),
    .B_CLK      (clk),
    .B_MEN      (read_enable),
    .B_WEN      (1'b0),
    .B_REN      (read_enable),
    .B_ADDR     (rd_addr),
    .B_DIN      ({HALF_WIDTH{1'b0}}),
    .B_DLY      (1'b1),
    .B_DOUT     (dout_hi),
    .B_BM       ({HALF_WIDTH{1'b1}}),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR({ADDR_WIDTH{1'b0}}),
    .B_BIST_DIN ({HALF_WIDTH{1'b0}}),
    .B_BIST_BM  ({HALF_WIDTH{1'b0}})
  );

  // READ CAPTURE
  // No logic may sit between B_DOUT and this register, because the macro's
  // clock-to-output takes most of the period at the slow corner.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read_enable;
    end
  end

  hmm_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (read_issued),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rd_data_q <= {dout_hi, dout_lo};
  end

  assign rd_data = rd_data_q;

  // Port A only writes the other half or words already read.
  always_ff @(posedge clk) begin
    if (read_enable && write_enable) begin
      assert (rd_addr != wr_addr);
    end
  end

endmodule
