// Group accumulators of the edge merger: registers with three read ports and two write buses.
module hmm_merge_groups #(
  parameter int GROUPS = 40,
  parameter int WIDTH = 49
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [GROUPS-1:0] select,        // one-hot read select, from a register
  input  logic [GROUPS-1:0] drop_select,   // one-hot or zero, from a register
  input  logic [GROUPS-1:0] third_select,  // one-hot or zero, from a register
  input  logic [GROUPS-1:0] write_select,  // one-hot, from a register
  input  logic              write,
  input  logic [WIDTH-1:0]  write_data,
  input  logic [GROUPS-1:0] second_select, // one-hot, from a register, never equal to write_select
  input  logic              second_write,
  input  logic [WIDTH-1:0]  second_data,
  output logic [WIDTH-1:0]  read_data,
  output logic [WIDTH-1:0]  drop_data,
  output logic [WIDTH-1:0]  third_data
);

  logic [GROUPS-1:0][WIDTH-1:0] store;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic             group_clk;
    logic             take_second;
    logic [WIDTH-1:0] acc_q;

    assign take_second = second_select[g] && second_write;

    hmm_clock_gate u_gate (
      .clk        (clk),
      .enable     ((write_select[g] && write) || take_second),
      .test_enable(scan_en),
      .gated_clk  (group_clk)
    );

    always_ff @(posedge group_clk) begin
      acc_q <= take_second ? second_data : write_data;
    end

    assign store[g] = acc_q;
  end

  always_comb begin
    read_data = '0;
    drop_data = '0;
    third_data = '0;
    for (int g = 0; g < GROUPS; g++) begin
      read_data = read_data | (store[g] & {WIDTH{select[g]}});
      drop_data = drop_data | (store[g] & {WIDTH{drop_select[g]}});
      third_data = third_data | (store[g] & {WIDTH{third_select[g]}});
    end
  end

endmodule
