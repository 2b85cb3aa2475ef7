// APB3 register slave with the configuration and status crossings to the core clock.
module hmm_apb_regs
  import hmm_pkg::*;
(
  // APB
  input  logic        pclk,
  input  logic        presetn,                   // synchronized APB reset
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CORE
  input  logic        clk,
  input  logic        rst_n,                     // synchronized core reset
  input  logic        init_done,
  output logic        cfg_loaded,
  output logic        links_enable,

  // STATUS EVENTS
  input  logic        stat_trailer,
  input  logic        stat_mismatch,
  input  logic        stat_discarded,
  input  logic [7:0]  stat_overflow,
  input  logic        stat_stall
);

  localparam int SNAPSHOT_WIDTH = 64;

  // CROSSING SIGNALS
  logic                      cfg_req;
  logic                      cfg_ack;
  logic                      cfg_hold;
  logic                      cfg_pull;
  logic                      snap_req;
  logic                      snap_ack;
  logic [SNAPSHOT_WIDTH-1:0] snapshot;

  // PCLK DOMAIN SYNCHRONIZERS
  logic cfg_ack_p;
  logic cfg_pull_p;
  logic snap_ack_p;
  logic core_ready_p;

  hmm_sync u_cfg_ack_sync (
    .clk  (pclk),
    .rst_n(presetn),
    .d    (cfg_ack),
    .q    (cfg_ack_p)
  );

  hmm_sync u_cfg_pull_sync (
    .clk  (pclk),
    .rst_n(presetn),
    .d    (cfg_pull),
    .q    (cfg_pull_p)
  );

  hmm_sync u_snap_ack_sync (
    .clk  (pclk),
    .rst_n(presetn),
    .d    (snap_ack),
    .q    (snap_ack_p)
  );

  // Reset to ready, so that a status read in the first cycle after an APB
  // reset waits for the core instead of failing. It fails two cycles later
  // if the core is in fact in reset.
  hmm_sync #(
    .RESET_VALUE(1'b1)
  ) u_core_ready_sync (
    .clk  (pclk),
    .rst_n(presetn),
    .d    (cfg_loaded),
    .q    (core_ready_p)
  );

  // ADDRESS DECODE
  logic start;
  logic hit_id;
  logic hit_ctrl;
  logic hit_status;
  logic hit_threshold;
  logic hit_any;

  assign hit_id = (apb_paddr == ADDR_ID);
  assign hit_ctrl = (apb_paddr == ADDR_CTRL);
  assign hit_status = (apb_paddr == ADDR_TRIGGERS) || (apb_paddr == ADDR_ERRORS) || (apb_paddr == ADDR_STALLS);
  assign hit_threshold = (apb_paddr[11:6] == 6'd1) && (apb_paddr[1:0] == 2'd0);
  assign hit_any = hit_id || hit_ctrl || hit_status || hit_threshold;

  // ACCESS CONTROL
  // A transfer starts in the first selected cycle, so that one whose setup
  // phase fell into the APB reset still completes. A configuration write
  // starts only once the core has acknowledged the last transfer, so the
  // core takes every written value in order. It does not wait while the
  // core is in reset or loading, because the load then takes the last value.
  logic        waiting;                          // status read waits for its snapshot
  logic [1:0]  status_select;
  logic        ctrl_links_enable;
  logic        cfg_pending;
  logic        cfg_write;
  logic        cfg_busy;
  logic        snap_return;
  logic        snap_error;
  logic        read_load;
  logic [31:0] read_value;
  logic        prdata_clk;

  assign cfg_write = apb_pwrite && hit_ctrl;
  assign cfg_busy = core_ready_p && (cfg_pending || (cfg_req && !cfg_ack_p));
  assign start = apb_psel && !waiting && !apb_pready && !(cfg_write && cfg_busy);
  assign snap_return = waiting && snap_req && snap_ack_p;
  assign snap_error = waiting && !snap_return && !core_ready_p;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      waiting <= 1'b0;
      status_select <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      ctrl_links_enable <= 1'b1;
      snap_req <= 1'b0;
    end else begin
      if (apb_psel && apb_penable) begin
        apb_pready <= 1'b0;
        apb_pslverr <= 1'b0;
      end

      if (start) begin
        if (hit_status && !apb_pwrite && core_ready_p) begin
          waiting <= 1'b1;
          status_select <= apb_paddr[3:2];
        end else begin
          apb_pready <= 1'b1;
          apb_pslverr <= !hit_any || (hit_status && !apb_pwrite);
        end

        if (hit_ctrl && apb_pwrite) begin
          ctrl_links_enable <= apb_pwdata[0];
        end
      end

      if (waiting && !snap_req && !snap_ack_p && core_ready_p) begin
        snap_req <= 1'b1;
      end

      if (snap_return || snap_error) begin
        waiting <= 1'b0;
        snap_req <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= snap_error;
      end
    end
  end

  // READ DATA
  always_comb begin
    read_value = '0;
    if (snap_return) begin
      case (status_select)
        2'd2: read_value = {16'd0, snapshot[15:0]};
        2'd3: read_value = {8'd0, snapshot[39:16]};
        default: read_value = {8'd0, snapshot[63:40]};
      endcase
    end else if (hit_id) begin
      read_value = ID_VALUE;
    end else if (hit_ctrl) begin
      read_value = {31'd0, ctrl_links_enable};
    end
  end

  assign read_load = (start && !apb_pwrite) || snap_return;

  hmm_clock_gate u_prdata_gate (
    .clk        (pclk),
    .enable     (read_load),
    .test_enable(scan_en),
    .gated_clk  (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    apb_prdata <= read_value;
  end

  // CONFIGURATION SEND
  // The holding register has no reset, so an APB reset never changes it
  // while the core may still be sampling it.
  logic cfg_send;

  assign cfg_send = !cfg_req && !cfg_ack_p && (cfg_pending || cfg_pull_p);

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      cfg_req <= 1'b0;
      cfg_pending <= 1'b1;
    end else begin
      if (cfg_send) begin
        cfg_req <= 1'b1;
      end else if (cfg_req && cfg_ack_p) begin
        cfg_req <= 1'b0;
      end

      if (start && cfg_write) begin
        cfg_pending <= 1'b1;
      end else if (cfg_send) begin
        cfg_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (cfg_send) begin
      cfg_hold <= ctrl_links_enable;
    end
  end

  // CLK DOMAIN SYNCHRONIZERS
  logic cfg_req_c;
  logic snap_req_c;

  hmm_sync u_cfg_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (cfg_req),
    .q    (cfg_req_c)
  );

  hmm_sync u_snap_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (snap_req),
    .q    (snap_req_c)
  );

  // CONFIGURATION RECEIVE
  // After the initial clear the core asks for the whole configuration and
  // opens the links only once a transfer has arrived.
  logic cfg_take;

  assign cfg_take = cfg_req_c && !cfg_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_pull <= 1'b0;
      cfg_loaded <= 1'b0;
      links_enable <= 1'b1;
    end else begin
      if (cfg_take) begin
        cfg_ack <= 1'b1;
        links_enable <= cfg_hold;
      end else if (!cfg_req_c && cfg_ack) begin
        cfg_ack <= 1'b0;
      end

      if (cfg_take && cfg_pull) begin
        cfg_loaded <= 1'b1;
      end

      cfg_pull <= init_done && !cfg_loaded && !(cfg_take && cfg_pull);
    end
  end

  // STATUS COUNTERS
  logic [15:0] triggers;
  logic [7:0]  mismatches;
  logic [7:0]  discards;
  logic [7:0]  overflows;
  logic [23:0] stalls;
  logic [8:0]  overflow_sum;

  assign overflow_sum = overflows + stat_overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      triggers <= '0;
      mismatches <= '0;
      discards <= '0;
      overflows <= '0;
      stalls <= '0;
    end else begin
      if (stat_trailer) begin
        triggers <= triggers + 1'b1;
      end

      if (stat_trailer && stat_mismatch && (mismatches != '1)) begin
        mismatches <= mismatches + 1'b1;
      end

      if (stat_trailer && stat_discarded && (discards != '1)) begin
        discards <= discards + 1'b1;
      end

      if (stat_trailer) begin
        overflows <= overflow_sum[8] ? 8'hFF : overflow_sum[7:0];
      end

      if (stat_stall && (stalls != '1)) begin
        stalls <= stalls + 1'b1;
      end
    end
  end

  // STATUS SNAPSHOT
  logic snap_take;
  logic snapshot_clk;

  assign snap_take = snap_req_c && !snap_ack && cfg_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_ack <= 1'b0;
    end else begin
      if (snap_take) begin
        snap_ack <= 1'b1;
      end else if (!snap_req_c && snap_ack) begin
        snap_ack <= 1'b0;
      end
    end
  end

  hmm_clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (snap_take),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= {stalls, overflows, discards, mismatches, triggers};
  end

endmodule
