// Port A writer of one bank: initial clear, scanner clears and link records.
module hmm_bank_writer
  import hmm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // SCANNER CLEAR
  input  logic                  clr_valid,
  input  logic [ADDR_WIDTH-1:0] clr_addr,

  // LINK RECORDS
  input  logic                  top_request,
  input  logic [ADDR_WIDTH-1:0] top_addr,
  input  logic [WORD_WIDTH-1:0] top_data,
  output logic                  top_grant,
  input  logic                  bottom_request,
  input  logic [ADDR_WIDTH-1:0] bottom_addr,
  input  logic [WORD_WIDTH-1:0] bottom_data,
  output logic                  bottom_grant,

  // STATUS
  output logic                  init_done,

  // PORT A
  output logic                  wr_en,
  output logic [ADDR_WIDTH-1:0] wr_addr,
  output logic [WORD_WIDTH-1:0] wr_data
);

  logic                  initializing;
  logic [ADDR_WIDTH-1:0] init_addr;
  logic                  bottom_last;            // bottom link had the last grant
  logic                  write;
  logic                  data_clk;

  // ARBITRATION
  // A clear is never delayed, because the scanner holds no queue for it.
  logic link_turn;

  assign link_turn = !initializing && !clr_valid;
  assign top_grant = link_turn && top_request && (!bottom_request || bottom_last);
  assign bottom_grant = link_turn && bottom_request && (!top_request || !bottom_last);
  assign write = initializing || clr_valid || top_grant || bottom_grant;

  // INITIAL CLEAR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initializing <= 1'b1;
      init_addr <= '0;
      bottom_last <= 1'b0;
    end else begin
      if (initializing) begin
        init_addr <= init_addr + 1'b1;
      end

      if (initializing && (init_addr == '1)) begin
        initializing <= 1'b0;
      end

      if (top_grant) begin
        bottom_last <= 1'b0;
      end else if (bottom_grant) begin
        bottom_last <= 1'b1;
      end
    end
  end

  assign init_done = !initializing;

  // PORT A REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= write;
    end
  end

  hmm_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (write),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (initializing) begin
      wr_addr <= init_addr;
      wr_data <= '0;
    end else if (clr_valid) begin
      wr_addr <= clr_addr;
      wr_data <= '0;
    end else if (top_grant) begin
      wr_addr <= top_addr;
      wr_data <= top_data;
    end else begin
      wr_addr <= bottom_addr;
      wr_data <= bottom_data;
    end
  end

endmodule
