// Shift test of every scan chain of the layout netlist, against the chain lengths traced from the layout.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 20.0;  // 25 MHz shift clock

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) pclk = ~pclk;

  hmm_top dut (
    .top_valid      ('0),
    .top_last       ('0),
    .top_tag        ('0),
    .top_row        ('0),
    .top_segment    ('0),
    .top_tot        ('0),
    .top_ready      (),
    .bottom_valid   ('0),
    .bottom_last    ('0),
    .bottom_tag     ('0),
    .bottom_row     ('0),
    .bottom_segment ('0),
    .bottom_tot     ('0),
    .bottom_ready   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b1),
    .m_axis_tdata   (),
    .m_axis_tlast   (),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('0),
    .apb_pwdata     ('0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .clk            (clk),
    .rst_n          (1'b1),
    .pclk           (pclk),
    .presetn        (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHAIN LIST
  int length [CHAINS];
  bit inverted [CHAINS];
  bit listed [CHAINS];

  task automatic read_chains(input string path);
    int file;
    string line;
    int chain;
    int chain_length;
    int chain_inverted;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the chain list %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d length %d inverted %d", chain, chain_length, chain_inverted) == 3) begin
        length[chain] = chain_length;
        inverted[chain] = chain_inverted[0];
        listed[chain] = 1'b1;
      end
    end
    $fclose(file);
  endtask

  // SHIFT
  // Bit e of a random pattern of L+1 bits enters a chain of length L at edge
  // e, and bit e-L+1 must leave it after edge e. A chain that is cut, closed
  // into a loop or longer or shorter than traced breaks the pattern.
  initial begin
    string path;
    int longest;
    int seed;
    int errors;
    int checked;
    bit pattern [CHAINS][$];

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain list given (+chains=FILE)");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_chains(path);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        $fatal(1, "chain %0d is missing from %s", chain, path);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      pattern[chain].push_back(1'b0);
      for (int bit_index = 1; bit_index <= length[chain] + 1; bit_index++) begin
        pattern[chain].push_back(1'($urandom(seed + 1000 * chain + bit_index)));
      end
    end

    errors = 0;
    checked = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][1];
    end
    for (int edge_count = 1; edge_count <= 2 * longest + 1; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int out_index;
        bit expected;
        out_index = edge_count - length[chain] + 1;
        if (out_index >= 1 && out_index <= length[chain] + 1) begin
          expected = pattern[chain][out_index] ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            if (errors < 10) begin
              $display("chain %0d: bit %0d came out as %b after edge %0d, expected %b",
                       chain, out_index, scan_out[chain], edge_count, expected);
            end
            errors++;
          end
          checked++;
        end
        scan_in[chain] = (edge_count < length[chain] + 1) ? pattern[chain][edge_count + 1] : 1'b0;
      end
    end

    if (errors > 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d bits wrong", errors, checked);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits checked", CHAINS, checked);
    end
    $finish;
  end

endmodule
