// Output queue of the edge merger with two write ports.
module hmm_merge_queue #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 50
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Port 1 is written only together with port 0 and lies behind it in the queue.
  input  logic             push_first,
  input  logic [WIDTH-1:0] data_first,
  input  logic             push_second,
  input  logic [WIDTH-1:0] data_second,
  output logic [$clog2(DEPTH):0] count,

  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  input  logic             pop
);

  localparam int COUNT_WIDTH = $clog2(DEPTH) + 1;

  // POINTERS
  // One-hot write and read pointers keep the entry enables and the read multiplexer flat.
  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push_first && push_second) begin
        write_pointer <= {write_pointer[DEPTH-3:0], write_pointer[DEPTH-1:DEPTH-2]};
      end else if (push_first) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count <= count + COUNT_WIDTH'(push_first) + COUNT_WIDTH'(push_second) - COUNT_WIDTH'(pop);
    end
  end

  // ENTRIES
  // Even and odd entries each take one write bus, so an entry needs no input multiplexer.
  logic [1:0][WIDTH-1:0]           bus;
  logic [DEPTH-1:0][WIDTH-1:0]     entry;
  logic [DEPTH-1:0]                entry_enable;
  logic [DEPTH-1:0]                entry_clk;
  logic                            first_odd;

  assign first_odd = |(write_pointer & {(DEPTH / 2){2'b10}});
  assign bus[0] = first_odd ? data_second : data_first;
  assign bus[1] = first_odd ? data_first : data_second;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    assign entry_enable[k] = (push_first && write_pointer[k])
                             || (push_second && write_pointer[(k + DEPTH - 1) % DEPTH]);

    hmm_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_enable[k]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[k])
    );

    logic [WIDTH-1:0] entry_q;

    always_ff @(posedge entry_clk[k]) begin
      entry_q <= bus[k % 2];
    end

    assign entry[k] = entry_q;
  end

  // HEAD
  always_comb begin
    head = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head = head | (entry[k] & {WIDTH{read_pointer[k]}});
    end
  end

  assign head_valid = (count != '0);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push_second || push_first);
      assert (32'(count) + 32'(push_first) + 32'(push_second) <= 32'(DEPTH) + 32'(pop));
      assert (!pop || count != '0);
    end
  end

endmodule
