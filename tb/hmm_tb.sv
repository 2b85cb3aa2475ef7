`timescale 1ns / 1ps

module hmm_tb;
  import hmm_model_pkg::*;
  import hmm_stimulus_pkg::*;
  import hmm_model_cases_pkg::*;

  // Runs per bank row of the sustained rate. Kept equal to the RTL's TABLE_DEPTH by hand, because
  // netlist runs have no RTL package to import.
  localparam int TABLE_DEPTH = 4;
  localparam real PCLK_PERIOD = 50.0;
  localparam int CORE_RESET_CYCLES = 19;       // 150 ns covers 16 clk and 3 pclk cycles
  localparam int APB_RESET_CYCLES = 3;         // 150 ns covers 3 pclk and 4 clk cycles
  localparam int CLEAR_CYCLES = 512;
  localparam int READY_LIMIT = 600;

  // CLOCKS AND RESETS
  real clk_period;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // LINKS
  logic [7:0] top_valid;
  logic [7:0] top_last;
  logic [39:0] top_tag;
  logic [31:0] top_row;
  logic [23:0] top_segment;
  logic [511:0] top_tot;
  logic [7:0] top_ready;
  logic [7:0] bottom_valid;
  logic [7:0] bottom_last;
  logic [39:0] bottom_tag;
  logic [31:0] bottom_row;
  logic [23:0] bottom_segment;
  logic [511:0] bottom_tot;
  logic [7:0] bottom_ready;

  // CLUSTER OUTPUT
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;

  // APB
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // TEST PORTS
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  hmm_top dut (
    .top_valid(top_valid),
    .top_last(top_last),
    .top_tag(top_tag),
    .top_row(top_row),
    .top_segment(top_segment),
    .top_tot(top_tot),
    .top_ready(top_ready),
    .bottom_valid(bottom_valid),
    .bottom_last(bottom_last),
    .bottom_tag(bottom_tag),
    .bottom_row(bottom_row),
    .bottom_segment(bottom_segment),
    .bottom_tot(bottom_tot),
    .bottom_ready(bottom_ready),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  string test_name;
  int seed;
  bit verbose;
  hmm_random random;
  hmm_maps maps;
  hmm_records records;
  hmm_assigner assigner;
  hmm_scoreboard scoreboard;

  longint cycle;
  longint cycle_limit;
  bit running;
  bit core_judged;                             // rst_n has acted, so outputs are judged
  bit apb_judged;
  int core_low_samples;
  bit core_in_reset;
  longint core_release_cycle;

  link_record_t link_queue [LINKS][$];
  link_record_t link_current [LINKS];
  bit link_busy [LINKS];
  bit link_taken [LINKS];
  int link_idle [LINKS];
  bit link_junk;                               // random fields while valid is low
  longint links_accepted;
  int link_accepted [LINKS];

  int tready_percent;
  bit tready_block;
  bit apb_abort;                               // the master is reset with the APB side
  bit apb_aborted;
  bit apb_start_now;                           // setup phase in the current pclk cycle
  bit output_pending;
  bit [63:0] output_data;
  bit output_last;
  bit output_previous_valid;
  bit output_previous_taken;
  bit [63:0] output_words[$];                  // cluster records taken since a case cleared it

  // CHECKS
  function automatic void fail(string message);
    scoreboard.fail(message);
  endfunction

  function automatic bit link_ready(int link);
    return (link < 8) ? top_ready[link] === 1'b1 : bottom_ready[link - 8] === 1'b1;
  endfunction

  function automatic int ready_count();
    int count;
    count = 0;
    for (int link = 0; link < LINKS; link++) if (link_ready(link)) count++;
    return count;
  endfunction

  // LINK DRIVERS
  function automatic void drive_link(int link, bit valid);
    link_record_t record;
    int chip;
    record = link_current[link];
    chip = link % 8;
    if (!valid && link_junk) begin
      record.last = random.chance(50);
      record.tag = random.range(0, 31);
      record.row = random.range(0, 15);
      record.segment = random.range(0, 7);
      record.tot = random.word();
    end
    if (link < 8) begin
      top_valid[chip] = valid;
      if (valid || link_junk) begin
        top_last[chip] = record.last;
        top_tag[5 * chip +: 5] = record.tag;
        top_row[4 * chip +: 4] = record.row;
        top_segment[3 * chip +: 3] = record.segment;
        top_tot[64 * chip +: 64] = record.tot;
      end
    end else begin
      bottom_valid[chip] = valid;
      if (valid || link_junk) begin
        bottom_last[chip] = record.last;
        bottom_tag[5 * chip +: 5] = record.tag;
        bottom_row[4 * chip +: 4] = record.row;
        bottom_segment[3 * chip +: 3] = record.segment;
        bottom_tot[64 * chip +: 64] = record.tot;
      end
    end
  endfunction

  // Records are offered half a cycle ahead of the edge, and ready is known then because it comes
  // from a register, so the transfer at the next edge is decided here.
  function automatic void step_links();
    for (int link = 0; link < LINKS; link++) begin
      bit valid;
      if (link_taken[link]) begin
        link_busy[link] = 0;
        link_taken[link] = 0;
      end
      if (!link_busy[link] && link_queue[link].size() > 0) begin
        link_current[link] = link_queue[link].pop_front();
        link_busy[link] = 1;
        link_idle[link] = link_current[link].gap;
      end
      valid = 0;
      if (link_busy[link]) begin
        if (link_idle[link] > 0) link_idle[link]--;
        else valid = 1;
      end
      if (valid && link_ready(link) && rst_n === 1'b1) begin
        assigner.accept(link, link_current[link], cycle + 1);
        link_taken[link] = 1;
        links_accepted++;
        link_accepted[link]++;
      end
      drive_link(link, valid);
    end
  endfunction

  // OUTPUT MONITOR
  function automatic void step_output();
    bit valid;
    bit ready;
    valid = (m_axis_tvalid === 1'b1);
    if (rst_n !== 1'b1) begin
      output_pending = 0;
      output_previous_valid = 0;
      output_previous_taken = 0;
      return;
    end
    if (output_pending && (!valid || m_axis_tdata !== output_data || m_axis_tlast !== output_last))
      fail($sformatf("m_axis word %h changed while tready was low", output_data));
    ready = !tready_block && random.chance(tready_percent);
    m_axis_tready = ready;
    // A word that follows one taken at this edge also rises on a free output, and the edge at which
    // the earlier word was taken counts in its allowance.
    if (valid && (!output_previous_valid || output_previous_taken)) scoreboard.launch(m_axis_tdata, m_axis_tlast, cycle);
    if (valid) scoreboard.output_busy(cycle + 1);
    if (valid && ready) begin
      if (verbose)
        $display("cycle %0d: word %h last %0d closing row %0d", cycle + 1, m_axis_tdata, m_axis_tlast,
                 word_close_row(m_axis_tdata));
      scoreboard.record(m_axis_tdata, m_axis_tlast, cycle + 1);
      if (!m_axis_tlast) output_words.push_back(m_axis_tdata);
      output_pending = 0;
    end else begin
      output_pending = valid;
    end
    output_previous_taken = valid && ready;
    output_data = m_axis_tdata;
    output_last = m_axis_tlast;
    output_previous_valid = valid;
  endfunction

  // CORE CLOCK STEP
  function automatic void step_core();
    if (rst_n !== 1'b1) begin
      core_low_samples++;
      if (core_low_samples >= 2) core_judged = 1;
      if (!core_in_reset) begin
        core_in_reset = 1;
        assigner.reset();
        scoreboard.reset();
      end
    end else begin
      if (core_in_reset) begin
        core_in_reset = 0;
        core_release_cycle = cycle;
      end
      core_low_samples = 0;
    end

    if (core_judged) begin
      if ($isunknown({top_ready, bottom_ready, m_axis_tvalid}))
        fail($sformatf("unknown link ready or tvalid in cycle %0d", cycle));
      if (rst_n !== 1'b1) begin
        if (ready_count() != 0) fail("a link is ready during the core reset");
        if (m_axis_tvalid !== 1'b0) fail("tvalid is high during the core reset");
      end else if (cycle - core_release_cycle < CLEAR_CYCLES && ready_count() != 0) begin
        fail($sformatf("a link is ready %0d cycles after the core reset, before the banks are cleared",
                       cycle - core_release_cycle));
      end
      step_links();
      step_output();
      scoreboard.take(assigner);
    end

    if (cycle >= cycle_limit && running) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", cycle));
      finish_run();
    end
  endfunction

  initial begin
    clk_period = 8.316;
    if ($value$plusargs("period_ns=%f", clk_period)) begin
    end
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // RUN CONTROL
  function automatic void finish_run();
    running = 0;
    $display("run %s: %0d cycles, %0d link records taken, %0d cluster records and %0d trailers since the last core reset",
             test_name, cycle, links_accepted, scoreboard.records_total, scoreboard.trailers.size());
    if (scoreboard.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed, first: %s", scoreboard.errors, scoreboard.first_error);
    end
    $finish;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Asserts presetn at once, wherever pclk stands, for the given number of pclk periods.
  task automatic apb_reset_now(int length);
    presetn = 1'b0;
    #(length * PCLK_PERIOD);
    presetn = 1'b1;
  endtask

  task automatic apb_reset(int length);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (length) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // Waits until every link is ready, and fails after the limit.
  task automatic wait_links_ready(int limit, string what);
    int waited;
    waited = 0;
    @(negedge clk);
    #1;
    while (ready_count() != LINKS && waited < limit) begin
      @(negedge clk);
      #1;
      waited++;
    end
    if (ready_count() != LINKS) fail($sformatf("links not ready %0d cycles after %s", limit, what));
  endtask

  function automatic bit links_idle();
    for (int link = 0; link < LINKS; link++)
      if (link_queue[link].size() > 0 || link_busy[link]) return 0;
    return 1;
  endfunction

  // Waits until every queued record is taken and every complete trigger is sent.
  task automatic wait_drained(int limit, string what);
    int waited;
    waited = 0;
    while (!(links_idle() && scoreboard.expected.size() == 0 && assigner.completed.size() == 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!links_idle()) fail($sformatf("%s: link records not taken after %0d cycles", what, limit));
    else if (scoreboard.expected.size() != 0)
      fail($sformatf("%s: trigger %0d not sent after %0d cycles", what, scoreboard.expected[0].tag, limit));
    @(negedge clk);
  endtask

  task automatic wait_trailers(int count, int limit, string what);
    int waited;
    waited = 0;
    while (scoreboard.trailers.size() < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (scoreboard.trailers.size() < count)
      fail($sformatf("%s: %0d trailers after %0d cycles, expected %0d", what, scoreboard.trailers.size(), limit, count));
  endtask

  // STIMULUS
  function automatic void send_flush(bit [4:0] tag);
    for (int link = 0; link < LINKS; link++) begin
      link_record_t record;
      record = records.make(tag, 0, 0, 64'h0);
      record.last = 1;
      link_queue[link].push_back(record);
    end
  endfunction

  function automatic void send_map(hmm_hitmap map, bit [4:0] tag);
    for (int link = 0; link < LINKS; link++) records.build(map, link, tag, link_queue[link]);
  endfunction

  function automatic hmm_trigger analysed(hmm_hitmap map);
    hmm_trigger trigger;
    trigger = new(5'd0);
    trigger.map.copy_from(map);
    trigger.analyse(TABLE_DEPTH);
    return trigger;
  endfunction

  // Fails when a map meant for the sustained rate breaks one of its conditions.
  function automatic void require_conditions(hmm_hitmap map, string what);
    hmm_trigger trigger;
    trigger = analysed(map);
    if (!trigger.within_conditions)
      fail($sformatf("bench: %s map beyond the conditions (%0d clusters, %0d words, %0d runs)", what,
                     trigger.records.size(), trigger.max_bank_words, trigger.max_row_runs));
  endfunction

  function automatic void require_bound(hmm_hitmap map, string what);
    hmm_trigger trigger;
    trigger = analysed(map);
    if (!trigger.bound_ok) fail($sformatf("bench: %s map beyond the table bound", what));
  endfunction

  function automatic hmm_hitmap new_map();
    hmm_hitmap map;
    map = new();
    return map;
  endfunction

  // APB MASTER
  // Drives 1 ns after the falling edge and samples 1 ns before the rising edge.
  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] write_data, output bit [31:0] read_data,
                            output bit error, output int waits);
    apb_aborted = 0;
    read_data = '0;
    error = 0;
    if (!apb_start_now) @(negedge pclk);
    apb_start_now = 0;
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #(PCLK_PERIOD / 2.0 - 2.0);
      if (apb_abort && presetn !== 1'b1) begin
        apb_aborted = 1;
        break;
      end
      if (apb_judged && $isunknown(apb_pready)) fail($sformatf("unknown pready at address %h", address));
      if (apb_pready === 1'b1) begin
        if (presetn !== 1'b1) fail($sformatf("APB access to %h ends during presetn", address));
        break;
      end
      waits++;
      if (waits > 200) begin
        fail($sformatf("APB access to %h not ended after 200 wait states", address));
        break;
      end
      @(negedge pclk);
      #1;
    end
    if (apb_aborted) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      return;
    end
    read_data = apb_prdata;
    error = (apb_pslverr === 1'b1);
    if ($isunknown(apb_pslverr) || (!write && !error && $isunknown(apb_prdata)))
      fail($sformatf("unknown pslverr or prdata at address %h", address));
    @(negedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data, output bit error, output int waits);
    apb_access(0, address, 32'h0, data, error, waits);
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data, output bit error, output int waits);
    bit [31:0] unused;
    apb_access(1, address, data, unused, error, waits);
  endtask

  // Reads a register and checks its value, error and wait states.
  task automatic apb_expect(bit [11:0] address, bit [31:0] value, bit [31:0] mask, bit error_expected,
                            int waits_min, int waits_max, string what);
    bit [31:0] data;
    bit error;
    int waits;
    apb_read(address, data, error, waits);
    if (error != error_expected) fail($sformatf("%s: pslverr %0d at %h", what, error, address));
    if ((data & mask) != (value & mask)) fail($sformatf("%s: read %h at %h, expected %h", what, data, address, value & mask));
    if (waits < waits_min || waits > waits_max)
      fail($sformatf("%s: %0d wait states at %h, expected %0d to %0d", what, waits, address, waits_min, waits_max));
  endtask

  task automatic apb_store(bit [11:0] address, bit [31:0] value, bit error_expected, string what);
    bit error;
    int waits;
    apb_write(address, value, error, waits);
    if (error != error_expected) fail($sformatf("%s: pslverr %0d on the write to %h", what, error, address));
  endtask

  // START
  task automatic start_run(longint limit);
    cycle_limit = cycle + limit;
    tready_percent = 100;
    tready_block = 0;
    link_junk = 0;
    records.plain();

    // Both resets at their minimum length from the random start state.
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    apb_judged = 1;
    wait_links_ready(READY_LIMIT, "the first reset");
  endtask

  // TESTS
  // REGISTER MAP
  localparam bit [11:0] ADDRESS_ID = 12'h000;
  localparam bit [11:0] ADDRESS_CTRL = 12'h004;
  localparam bit [11:0] ADDRESS_TRIGGERS = 12'h008;
  localparam bit [11:0] ADDRESS_ERRORS = 12'h00C;
  localparam bit [11:0] ADDRESS_STALLS = 12'h010;
  localparam bit [11:0] ADDRESS_THRESHOLD = 12'h040;
  localparam bit [31:0] ID_VALUE = 32'h484D_4D01;

  task automatic apb_value(bit [11:0] address, output bit [31:0] data);
    bit error;
    int waits;
    apb_read(address, data, error, waits);
    if (error) fail($sformatf("pslverr on the read of %h", address));
  endtask

  // Trailer counts and error counters agree with the trailers seen since the last core reset.
  task automatic check_counters(string what);
    bit [31:0] value;
    int mismatches;
    int discards;
    int overflows;
    apb_value(ADDRESS_TRIGGERS, value);
    if (value[15:0] != 16'(scoreboard.trailers.size()))
      fail($sformatf("%s: TRIGGERS %0d, %0d trailers sent", what, value[15:0], scoreboard.trailers.size()));
    mismatches = (scoreboard.mismatch_trailers > 255) ? 255 : scoreboard.mismatch_trailers;
    discards = (scoreboard.discarded_trailers > 255) ? 255 : scoreboard.discarded_trailers;
    overflows = (scoreboard.overflow_runs > 255) ? 255 : scoreboard.overflow_runs;
    apb_value(ADDRESS_ERRORS, value);
    if (value[31:24] != 0 || value[7:0] != 8'(mismatches) || value[15:8] != 8'(discards) || value[23:16] != 8'(overflows))
      fail($sformatf("%s: ERRORS %h, expected %0d mismatch, %0d discarded and %0d overflow", what, value,
                     mismatches, discards, overflows));
  endtask

  task automatic check_stalls(bit expected, string what);
    bit [31:0] value;
    apb_value(ADDRESS_STALLS, value);
    if (value[31:24] != 0) fail($sformatf("%s: STALLS %h has reserved bits set", what, value));
    if (expected && value == 0) fail($sformatf("%s: STALLS is zero although the scan was held", what));
  endtask

  // Holds back the record that completes the trigger until every other record is written.
  task automatic send_isolated(hmm_hitmap map, bit [4:0] tag);
    link_record_t held[$];
    link_record_t final_record;
    wait_drained(3000, "before a latency trigger");
    wait_cycles(40);
    for (int link = 1; link < LINKS; link++) records.build(map, link, tag, link_queue[link]);
    records.build(map, 0, tag, held);
    final_record = held.pop_back();
    foreach (held[index]) link_queue[0].push_back(held[index]);
    while (!links_idle()) @(negedge clk);
    wait_cycles(30);
    final_record.measure = 1;
    final_record.gap = 0;
    link_queue[0].push_back(final_record);
    wait_drained(2000, "latency trigger");
  endtask

  function automatic bit [63:0] trailer_of(int index);
    if (index < scoreboard.trailers.size()) return scoreboard.trailers[index];
    return '0;
  endfunction

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    bit [4:0] tag;
    int stream;
    int first;
    longint span;
    int period;
    bit [31:0] value;
    start_run(40000);
    send_flush(5'd31);
    tag = 5'd0;

    // Triggers offered back to back, each within the three conditions of the sustained rate.
    stream = 20;
    for (int index = 0; index < stream; index++) begin
      hmm_hitmap map;
      map = new_map();
      case (index)
        4: maps.table_bound(map);
        7: maps.bunched_within(map);
        10: maps.waiting_groups(map);
        13: maps.full_output(map);
        16: begin
          maps.heavy_bank(map, 5, MAX_BANK_WORDS);
          maps.workload(map, 20);
        end
        default: maps.workload(map, random.range(30, 90));
      endcase
      require_conditions(map, $sformatf("stream %0d", index));
      send_map(map, tag);
      tag++;
    end
    wait_drained(stream * 600, "sustained stream");

    first = 2;
    if (scoreboard.trailer_cycles.size() == stream) begin
      span = scoreboard.trailer_cycles[stream - 1] - scoreboard.trailer_cycles[first];
      if (verbose) foreach (scoreboard.trailer_cycles[index]) $display("trailer %0d at cycle %0d", index, scoreboard.trailer_cycles[index]);
      period = int'((span + stream - first - 2) / (stream - first - 1));
      // The rate and latency goals are judged from the printed figures by sign-off, so a miss is reported here
      // and does not stop the functional checks of this run.
      $display("FIGURE cycles_per_trigger %0d", period);
      if (period > 264) $display("GOAL MISSED %0d cycles per trigger at the sustained rate, more than 264", period);
    end else begin
      fail($sformatf("%0d trailers in the sustained stream, expected %0d", scoreboard.trailer_cycles.size(), stream));
    end

    // Isolated triggers that start at S = E + 8, with the output free.
    for (int variant = 0; variant < 4; variant++) begin
      hmm_hitmap map;
      map = new_map();
      maps.isolated(map, variant);
      require_conditions(map, "latency");
      send_isolated(map, tag);
      tag++;
    end
    // The figure is each record's latency less its allowance, so that it stands against the bound of 8.
    $display("FIGURE record_latency_cycles %0d", scoreboard.over_allowance_worst);
    $display("record latency from the closing read with no allowance taken off: %0d cycles", scoreboard.latency_worst);
    $display("record latency from the read after the hull's east end: %0d cycles", scoreboard.hull_latency_worst);
    if (scoreboard.latency_samples < 20)
      fail($sformatf("only %0d records measured for latency", scoreboard.latency_samples));
    if (scoreboard.over_allowance_worst > 8)
      $display("GOAL MISSED a record left %0d cycles after its closing read beyond its allowance",
               scoreboard.over_allowance_worst);

    check_counters("workload");
    check_stalls(0, "workload");
    apb_value(ADDRESS_STALLS, value);
    $display("scan stall cycles in the workload: %0d", value);
  endtask

  // LATENCY BOUND
  // One isolated trigger per row of the latency table. Every record of the trigger must reach a free
  // output within 8 cycles of its closing read, the last read of row min(south + 1, 31), plus one
  // cycle for each edge after that read, up to its own rise, at which an earlier word was at the
  // output. The figure from the read after the hull's east end is printed beside it with no bound,
  // because it shows how early an interior record leaves.
  int latency_misses;
  string latency_missed;

  // Index of the measured record that comes closest to its bound, or -1 when none was measured. Of
  // records equally close, the one with the least allowance is taken.
  function automatic int binding_record(int held = 0);
    int found;
    found = -1;
    foreach (scoreboard.measured_latency[index]) begin
      int margin;
      int best;
      margin = scoreboard.measured_latency[index] - held - scoreboard.measured_allowance[index];
      if (found >= 0) best = scoreboard.measured_latency[found] - held - scoreboard.measured_allowance[found];
      if (found < 0 || margin > best || (margin == best && scoreboard.measured_latency[index] < scoreboard.measured_latency[found]))
        found = index;
    end
    return found;
  endfunction

  function automatic void clear_measured();
    scoreboard.measured_data.delete();
    scoreboard.measured_latency.delete();
    scoreboard.measured_allowance.delete();
    scoreboard.measured_hull_latency.delete();
  endfunction

  task automatic latency_case(string name, hmm_hitmap map, ref bit [4:0] tag, input int bound = 8);
    hmm_trigger trigger;
    int worst;
    int allowance;
    int hull_worst;
    int binding;
    bit [31:0] stalls_before;
    bit [31:0] stalls_after;
    trigger = analysed(map);
    if (trigger.overflow_certain || trigger.merger_fold) fail($sformatf("bench: latency case %s folds runs", name));
    clear_measured();
    apb_value(ADDRESS_STALLS, stalls_before);
    send_isolated(map, tag);
    tag++;

    // The closing read is taken at its nominal edge, which holds only while the scan never waits.
    apb_value(ADDRESS_STALLS, stalls_after);
    if (stalls_after != stalls_before)
      fail($sformatf("latency case %s: the scan was held for %0d cycles", name, stalls_after - stalls_before));
    worst = 0;
    allowance = 0;
    hull_worst = 0;
    binding = binding_record();
    if (binding >= 0) begin
      worst = scoreboard.measured_latency[binding];
      allowance = scoreboard.measured_allowance[binding];
    end
    foreach (scoreboard.measured_hull_latency[index])
      if (index == 0 || scoreboard.measured_hull_latency[index] > hull_worst)
        hull_worst = scoreboard.measured_hull_latency[index];
    $display("latency case %s: %0d records, %0d measured, worst %0d cycles from the row read (bound %0d with allowance %0d), %0d from the hull's next segment",
             name, trigger.records.size(), scoreboard.measured_data.size(), worst, bound + allowance, allowance,
             hull_worst);
    if (scoreboard.measured_data.size() != trigger.records.size())
      fail($sformatf("latency case %s: %0d of %0d records measured", name, scoreboard.measured_data.size(),
                     trigger.records.size()));
    if (worst > bound + allowance) begin
      fail($sformatf("latency case %s: a record left %0d cycles after its closing read, bound %0d with allowance %0d",
                     name, worst, bound + allowance, allowance));
      latency_misses++;
      latency_missed = {latency_missed, " ", name};
    end
  endtask

  `include "hmm_row31_cases.svh"
  `include "hmm_interior_cases.svh"
  `include "hmm_early_cases.svh"
  `include "hmm_row_end_cases.svh"
  `include "hmm_rate_cases.svh"
  `include "hmm_merger_cases.svh"
  `include "hmm_repair_cases.svh"
  `include "hmm_far_side_cases.svh"

  task automatic test_latency();
    bit [4:0] tag;
    hmm_hitmap map;
    start_run(20000);
    send_flush(5'd15);
    tag = 5'd16;
    // The end of the configuration load reaches pclk through a two-flop synchronizer.
    repeat (4) @(posedge pclk);
    latency_misses = 0;
    latency_missed = "";

    // Interior records in three banks, closing in segments 0, 2 and 7 of the next row.
    map = new_map();
    map.set_pixel(4, BANK_COLUMNS * 2 + 9, random.range(1, 15));
    map.set_pixel(9, BANK_COLUMNS * 5 + 44, random.range(1, 15));
    map.set_pixel(9, BANK_COLUMNS * 5 + 45, random.range(1, 15));
    map.set_pixel(10, BANK_COLUMNS * 5 + 46, random.range(1, 15));
    map.set_pixel(17, BANK_COLUMNS * 6 + 120, random.range(1, 15));
    latency_case("interior", map, tag);

    // Groups across a boundary that finish at a row end, and a lone boundary pixel.
    map = new_map();
    map.set_pixel(6, BANK_COLUMNS * 2 - 1, random.range(1, 15));
    map.set_pixel(7, BANK_COLUMNS * 2, random.range(1, 15));
    map.set_pixel(13, BANK_COLUMNS * 5, random.range(1, 15));
    map.set_pixel(13, BANK_COLUMNS * 5 - 1, random.range(1, 15));
    map.set_pixel(20, BANK_COLUMNS * 7 - 1, random.range(1, 15));
    latency_case("row end group", map, tag);

    // A single pixel in row 31, closed by the end-of-scan flush.
    map = new_map();
    map.set_pixel(31, BANK_COLUMNS * 4 + 70, random.range(1, 15));
    latency_case("flush single pixel", map, tag);

    // Four partials of one scanner joined through the western neighbour, all closed by the flush.
    map = new_map();
    maps.partials_at_scan_end(map, 3);
    latency_case("flush group of four partials", map, tag);

    // Two pixels across a boundary in row 31 alone.
    map = new_map();
    map.set_pixel(31, BANK_COLUMNS * 6 - 1, random.range(1, 15));
    map.set_pixel(31, BANK_COLUMNS * 6, random.range(1, 15));
    latency_case("flush pair across a boundary", map, tag);

    // The largest group that the tables allow, a bar along row 31 that merges TABLE_DEPTH prongs in
    // every bank.
    map = new_map();
    maps.row31_bar(map);
    latency_case("flush largest group", map, tag);

    // The largest group whose partials all close as the scan passes them, TABLE_DEPTH partials in
    // each of seven banks.
    map = new_map();
    maps.flush_group(map);
    latency_case("flush group of passed partials", map, tag);

    row31_cases(tag);

    check_counters("latency");
    if (latency_misses > 0) $error("latency bound missed in %0d cases:%s", latency_misses, latency_missed);
  endtask

  // BOUNDARIES
  task automatic test_boundaries();
    bit [4:0] tag;
    start_run(30000);
    link_junk = 1;
    send_flush(5'd7);
    tag = 5'd8;
    records.shuffle_percent = 20;
    records.zero_percent = 10;
    records.replace_percent = 10;

    for (int index = 0; index < 20; index++) begin
      hmm_hitmap map;
      map = new_map();
      if (index >= 17) tready_percent = 60;
      case (index)
        0: maps.segment_diagonals(map);
        1: maps.boundary_contacts(map);
        2: maps.neighbour_joins(map);
        3: maps.gaps_and_edges(map);
        4: maps.waiting_groups(map);
        5: maps.table_bound(map);
        6: begin
          maps.partials_at_scan_end(map, 2);
          maps.partials_at_scan_end(map, 5);
          maps.random_clusters(map, 60, 30, TABLE_DEPTH, MAX_BANK_WORDS);
        end
        14: maps.combs(map, 0);
        15: maps.staircases(map);
        16: maps.combs(map, 4);
        17: maps.blobs(map, 80, TABLE_DEPTH);
        18: begin
          maps.combs(map, 0);
          maps.blobs(map, 40, TABLE_DEPTH);
        end
        19: begin
          maps.staircases(map);
          maps.blobs(map, 40, TABLE_DEPTH);
        end
        default: begin
          maps.boundary_clusters(map, TABLE_DEPTH, MAX_BANK_WORDS);
          maps.random_clusters(map, random.range(60, 160), 40, TABLE_DEPTH, MAX_BANK_WORDS);
        end
      endcase
      require_bound(map, $sformatf("boundary case %0d", index));
      send_map(map, tag);
      tag++;
    end
    wait_drained(20 * 800, "boundary cases");
    if (scoreboard.trailers.size() != 20) fail($sformatf("%0d trailers, expected 20", scoreboard.trailers.size()));
    check_counters("boundaries");
  endtask

  // BACK-PRESSURE
  task automatic test_backpressure();
    bit [4:0] tag;
    int trailers_before;
    start_run(40000);
    link_junk = 1;
    records.gap_percent = 20;
    records.gap_max = 4;
    records.shuffle_percent = 10;
    send_flush(5'd0);
    tag = 5'd1;

    // Random tready.
    tready_percent = 50;
    for (int index = 0; index < 6; index++) begin
      hmm_hitmap map;
      map = new_map();
      case (index)
        2: maps.full_output(map);
        4: maps.bunched_within(map);
        default: maps.workload(map, random.range(40, 90));
      endcase
      send_map(map, tag);
      tag++;
    end
    wait_drained(8000, "random tready");

    // A long tready-low period holds the scan and then the links.
    tready_block = 1;
    trailers_before = scoreboard.trailers.size();
    for (int index = 0; index < 4; index++) begin
      hmm_hitmap map;
      map = new_map();
      if (index == 1) maps.full_output(map);
      else maps.workload(map, random.range(40, 90));
      send_map(map, tag);
      tag++;
    end
    wait_cycles(2500);
    if (links_idle()) fail("the links took every record while the output was held");
    if (scoreboard.trailers.size() != trailers_before) fail("a trailer was sent while tready was low");
    tready_block = 0;
    tready_percent = 80;
    wait_cycles(40);
    tready_block = 1;
    wait_cycles(600);
    tready_block = 0;
    wait_drained(8000, "after the tready-low period");
    if (scoreboard.trailers.size() != 10) fail($sformatf("%0d trailers, expected 10", scoreboard.trailers.size()));
    check_counters("back-pressure");
    check_stalls(1, "back-pressure");
  endtask

  // BEYOND THE CONDITIONS
  task automatic test_beyond();
    bit [4:0] tag;
    hmm_hitmap map;
    start_run(40000);
    link_junk = 1;
    send_flush(5'd3);
    tag = 5'd4;

    // More than 120 words in one bank.
    map = new_map();
    maps.bank_overload(map, 3);
    send_map(map, tag);
    tag++;

    // A full table met by a segment of eight runs, twice, with back-pressure in the same trigger.
    tready_percent = 60;
    map = new_map();
    maps.table_overflow(map, 1, 10);
    maps.table_overflow(map, 6, 20);
    send_map(map, tag);
    tag++;

    // More than 263 clusters, then closings bunched beyond 8k + 16, then a trigger within all.
    map = new_map();
    maps.many_clusters(map);
    send_map(map, tag);
    tag++;
    map = new_map();
    maps.bunched_beyond(map);
    send_map(map, tag);
    tag++;
    map = new_map();
    maps.workload(map, 50);
    send_map(map, tag);
    tag++;

    // A fifth run at the east end of a bank row is the tail run, which counts no overflow.
    map = new_map();
    maps.row_end_tails(map);
    send_map(map, tag);
    tag++;

    wait_drained(12000, "beyond the conditions");
    if (scoreboard.trailers.size() != 6) begin
      fail($sformatf("%0d trailers, expected 6", scoreboard.trailers.size()));
    end else begin
      if (int'(trailer_of(1)[19:15]) != ((4 * TABLE_DEPTH > 31) ? 31 : 4 * TABLE_DEPTH))
        fail($sformatf("%0d overflow runs counted against two full tables, expected %0d", trailer_of(1)[19:15],
                       4 * TABLE_DEPTH));
      if (trailer_of(2)[14:5] != 320) fail($sformatf("%0d records of 320 clusters", trailer_of(2)[14:5]));
      if (trailer_of(3)[14:5] != 160) fail($sformatf("%0d records of 160 bunched clusters", trailer_of(3)[14:5]));
      for (int index = 0; index < 6; index++)
        if (index != 1 && trailer_of(index)[22:15] != 0) fail($sformatf("trailer %0d has overflow", index));
    end
    check_counters("beyond");
    check_stalls(1, "beyond");
  endtask

  // FULL TABLES AND LINKED MERGES
  task automatic test_tables();
    bit [4:0] tag;
    start_run(30000);
    send_flush(5'd11);
    tag = 5'd12;
    for (int index = 0; index < 8; index++) begin
      hmm_hitmap map;
      map = new_map();
      tready_percent = (index >= 5) ? 50 : 100;
      case (index % 4)
        0: maps.full_tables(map, 0, index);
        1: maps.full_tables(map, 5, index);
        2: begin
          maps.linked_arms(map, 1, index / 4);
          maps.linked_arms(map, 16, index / 4 + 2);
        end
        default: begin
          maps.linked_arms(map, 2, index / 4 + 1);
          maps.linked_arms(map, 17, index / 4 + 3);
        end
      endcase
      require_bound(map, $sformatf("table case %0d", index));
      send_map(map, tag);
      tag++;
    end

    // A run that finds every entry in use waits while the scan position releases one.
    begin
      hmm_hitmap map;
      map = new_map();
      maps.position_release(map, 3);
      maps.position_release(map, 12);
      maps.position_release(map, 24);
      send_map(map, tag);
      tag++;
    end
    wait_drained(9 * 1000, "table cases");
    if (scoreboard.trailers.size() != 9) fail($sformatf("%0d trailers, expected 9", scoreboard.trailers.size()));
    check_counters("tables");
  endtask

  // STALLS AT THE TABLE
  // Rows of twice TABLE_DEPTH runs are clustered exactly while the scan waits, and a row beyond the
  // table is folded and counted.
  task automatic test_stalls();
    bit [4:0] tag;
    hmm_hitmap map;
    int expected_overflow;
    int placed;
    int fold_triggers;
    start_run(20000);
    link_junk = 1;
    send_flush(5'd21);
    tag = 5'd22;

    map = new_map();
    maps.table_rows_spread(map);
    send_map(map, tag);
    tag++;

    map = new_map();
    maps.table_rows_segment(map);
    send_map(map, tag);
    tag++;

    map = new_map();
    maps.table_rows_beyond(map);
    expected_overflow = analysed(map).table_overflow_runs;
    send_map(map, tag);
    tag++;

    // A merged cluster closes early while a fold into it waits behind a run in every cycle, for
    // every pair of a target entry and a merged entry at least two above it (but entries 0 and 7).
    placed = 0;
    for (int target = 0; target < 2 * TABLE_DEPTH - 1; target++)
      for (int last = target + 2; last < 2 * TABLE_DEPTH; last++) begin
        bit long_first;
        long_first = (last == 2 * TABLE_DEPTH - 1);
        if (long_first && target == 0) continue;
        if (placed % 6 == 0) map = new_map();
        maps.late_folds(map, 1 + 5 * (placed % 6), long_first ? target - 1 : target, last - target, long_first);
        placed++;
        if (placed % 6 == 0) begin
          send_map(map, tag);
          tag++;
        end
      end
    if (placed % 6 != 0) begin
      send_map(map, tag);
      tag++;
    end
    fold_triggers = (placed + 5) / 6;

    // A run that waits for the scan position of its own word.
    map = new_map();
    maps.segment_release(map, 4, 0);
    maps.segment_release(map, 12, 3);
    maps.segment_release(map, 20, 5);
    send_map(map, tag);
    tag++;

    wait_drained(4000 + 1000 * fold_triggers, "stall cases");
    if (scoreboard.trailers.size() != 4 + fold_triggers) begin
      fail($sformatf("%0d trailers, expected %0d", scoreboard.trailers.size(), 4 + fold_triggers));
    end else begin
      if (trailer_of(0)[22:15] != 0) fail("a row of 2 x TABLE_DEPTH runs under an empty row was folded");
      if (trailer_of(1)[22:15] != 0) fail("a row of 2 x TABLE_DEPTH runs in one segment was folded");
      if (int'(trailer_of(2)[19:15]) != expected_overflow || !trailer_of(2)[22])
        fail($sformatf("%0d overflow runs counted beyond the table, expected %0d", trailer_of(2)[19:15],
                       expected_overflow));
      for (int index = 3; index < 3 + fold_triggers; index++)
        if (trailer_of(index)[22:15] != 0) fail("runs folded behind a merge");
      if (trailer_of(3 + fold_triggers)[22:15] != 0) fail("a run folded while the scan position released an entry");
    end
    check_counters("stalls");
    check_stalls(1, "stalls");
  endtask

  // TRIGGERS AND TAGS
  function automatic void send_links(hmm_hitmap map, bit [4:0] tag, int skip_link);
    for (int link = 0; link < LINKS; link++)
      if (link != skip_link) records.build(map, link, tag, link_queue[link]);
  endfunction

  function automatic void build_list(hmm_hitmap map, int link, bit [4:0] tag, ref link_record_t list[$]);
    list.delete();
    records.build(map, link, tag, list);
  endfunction

  function automatic void push_list(int link, link_record_t list[$]);
    foreach (list[index]) link_queue[link].push_back(list[index]);
  endfunction

  // Places hits on a chip so that its link sends several records.
  function automatic void chip_hits(hmm_hitmap map, int link, int count);
    for (int index = 0; index < count; index++) begin
      int row;
      int column;
      row = (link < 8) ? 2 * index : 31 - 2 * index;
      column = BANK_COLUMNS * (link % 8) + 16 * (index % 8) + 3;
      map.set_pixel(row, column, 1 + index);
    end
  endfunction

  task automatic test_triggers();
    hmm_hitmap map;
    link_record_t list[$];
    link_record_t record;
    bit [4:0] tag;
    int expect_mismatch[$];
    int expect_discarded[$];
    start_run(40000);
    link_junk = 1;
    send_flush(5'd0);

    // 1: plain.
    map = new_map();
    maps.workload(map, 30);
    send_map(map, 5'd1);

    // 2: link 3 loses its last, so trigger 2 ends on its first record of trigger 3.
    map = new_map();
    maps.workload(map, 30);
    chip_hits(map, 3, 4);
    for (int link = 0; link < LINKS; link++) begin
      build_list(map, link, 5'd2, list);
      if (link == 3) list[list.size() - 1].last = 0;
      push_list(link, list);
    end
    expect_mismatch.push_back(2);
    map = new_map();
    maps.workload(map, 30);
    send_map(map, 5'd3);

    // 4: link 6 repeats its last in mid-trigger, and its later records of trigger 4 are dropped during 5.
    map = new_map();
    maps.workload(map, 20);
    chip_hits(map, 6, 6);
    for (int link = 0; link < LINKS; link++) begin
      build_list(map, link, 5'd4, list);
      if (link == 6) list[2].last = 1;
      push_list(link, list);
    end
    map = new_map();
    maps.workload(map, 20);
    send_map(map, 5'd5);
    expect_discarded.push_back(5);

    // 6: link 9 sends a record of trigger 3 in mid-trigger.
    map = new_map();
    maps.workload(map, 20);
    chip_hits(map, 9, 4);
    for (int link = 0; link < LINKS; link++) begin
      build_list(map, link, 5'd6, list);
      if (link == 9) begin
        record = list[1];
        record.tag = 5'd3;
        record.tot = 64'hFFFF_0000_FFFF_0000;
        list.insert(1, record);
      end
      push_list(link, list);
    end
    expect_discarded.push_back(6);

    // 7 and 8: link 12 skips both and sends trigger 9, so both end by a newer tag.
    for (int step = 7; step <= 9; step++) begin
      map = new_map();
      maps.workload(map, 20);
      chip_hits(map, 12, 3);
      send_links(map, 5'(step), (step < 9) ? 12 : -1);
    end
    expect_mismatch.push_back(7);
    expect_mismatch.push_back(8);

    // 10: link 1 sends a record of trigger 10 after its last, which is dropped during 11.
    map = new_map();
    maps.workload(map, 20);
    chip_hits(map, 1, 3);
    for (int link = 0; link < LINKS; link++) begin
      build_list(map, link, 5'd10, list);
      if (link == 1) begin
        record = list[0];
        record.last = 0;
        record.tot = 64'h1234_5678_9ABC_DEF1;
        list.push_back(record);
      end
      push_list(link, list);
    end
    expect_discarded.push_back(11);

    // 11: every segment sent twice and all-zero records after real ones.
    records.replace_percent = 100;
    records.zero_percent = 60;
    records.shuffle_percent = 30;
    map = new_map();
    maps.workload(map, 60);
    send_map(map, 5'd11);
    records.plain();

    // 12 with mostly all-zero records, 13 with no hits at all.
    records.zero_percent = 100;
    map = new_map();
    chip_hits(map, 4, 2);
    send_map(map, 5'd12);
    records.plain();
    map = new_map();
    send_map(map, 5'd13);

    // 14 to 33: sparse triggers through the tag wrap.
    for (int step = 14; step <= 33; step++) begin
      map = new_map();
      maps.random_clusters(map, random.range(0, 6), 30, TABLE_DEPTH, MAX_BANK_WORDS);
      send_map(map, 5'(step));
    end

    // 34: every link skips it, so it ends with no records and the mismatch flag.
    map = new_map();
    maps.workload(map, 20);
    send_map(map, 5'(35));
    expect_mismatch.push_back(34);

    // 36: every link loses its last and sends trigger 37 right behind, so that an input stage holds
    // a record of each trigger at once.
    map = new_map();
    maps.workload(map, 20);
    for (int link = 0; link < LINKS; link++) begin
      chip_hits(map, link, 3);
      build_list(map, link, 5'(36), list);
      list[list.size() - 1].last = 0;
      push_list(link, list);
    end
    expect_mismatch.push_back(36);
    map = new_map();
    for (int link = 0; link < LINKS; link++) chip_hits(map, link, 4);
    send_map(map, 5'(37));

    wait_drained(30000, "trigger and tag cases");
    if (scoreboard.trailers.size() != 37) fail($sformatf("%0d trailers, expected 37", scoreboard.trailers.size()));
    foreach (expect_mismatch[index])
      if (!trailer_of(expect_mismatch[index] - 1)[20])
        fail($sformatf("trigger %0d has no mismatch flag", expect_mismatch[index]));
    foreach (expect_discarded[index])
      if (!trailer_of(expect_discarded[index] - 1)[21])
        fail($sformatf("trigger %0d has no discarded flag", expect_discarded[index]));
    if (trailer_of(33)[14:5] != 0) fail("trigger 34 sent records although every link skipped it");
    check_counters("triggers");
  endtask

  // RESETS
  task automatic apb_reset_then_read(bit [11:0] address, bit [31:0] value, string what);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    apb_start_now = 1;
    apb_expect(address, value, 32'hFFFF_FFFF, 0, 0, 200, what);
  endtask

  function automatic void send_traffic(int count, ref bit [4:0] tag);
    for (int index = 0; index < count; index++) begin
      hmm_hitmap map;
      map = new_map();
      maps.workload(map, random.range(30, 80));
      send_map(map, tag);
      tag++;
    end
  endfunction

  // Sends a trigger and checks that the links are held after it, or free, as links_enable says.
  // The trigger is sent 60 cycles after the last CTRL write, so that the value has reached the core
  // before the trigger boundary.
  task automatic check_links_enable(bit enabled, bit [4:0] tag, string what);
    hmm_hitmap map;
    int trailers_before;
    int waited;
    wait_cycles(60);
    map = new_map();
    maps.workload(map, 10);
    trailers_before = scoreboard.trailers.size();
    send_map(map, tag);
    waited = 0;
    while (scoreboard.trailers.size() == trailers_before && waited < 1500) begin
      @(negedge clk);
      waited++;
    end
    if (enabled && scoreboard.trailers.size() == trailers_before) fail($sformatf("%s: no trailer with the links enabled", what));
    wait_cycles(60);
    #1;
    if (enabled && ready_count() != LINKS) fail($sformatf("%s: links held with links_enable 1", what));
    if (!enabled && ready_count() != 0) fail($sformatf("%s: links ready with links_enable 0", what));
  endtask

  task automatic test_resets();
    int first_links[$] = '{15, 8, 0, 7, 11};
    bit [4:0] tag;
    bit [31:0] value;
    bit error;
    int waits;
    int waited;
    start_run(60000);
    link_junk = 1;
    send_flush(5'd20);
    tag = 5'd21;

    // CORE RESET IN MID-TRAFFIC
    // Link 5 is slow and link 0 fast, so that the links stand at different points of a trigger.
    records.gap_percent = 30;
    records.gap_max = 3;
    send_traffic(6, tag);
    for (int index = 0; index < link_queue[5].size(); index++) link_queue[5][index].gap = 5;
    for (int index = 0; index < link_queue[0].size(); index++) link_queue[0][index].gap = 0;
    wait_trailers(2, 4000, "before the core reset");
    wait_cycles(60);
    core_reset(CORE_RESET_CYCLES);
    waited = 0;
    while (ready_count() == 0 && waited < READY_LIMIT) begin
      @(negedge clk);
      #1;
      waited++;
    end
    if (ready_count() == 0) fail("no link ready 600 cycles after the core reset in mid-traffic");
    wait_drained(8000, "after the core reset in mid-traffic");
    records.plain();
    check_counters("after the core reset");

    // APB RESET ALONE IN MID-TRANSFER
    // The core keeps running, the write is lost and CTRL returns to its reset value.
    send_traffic(3, tag);
    wait_cycles(100);
    apb_abort = 1;
    fork
      apb_write(ADDRESS_CTRL, 32'h0, error, waits);
      begin
        wait (apb_penable === 1'b1);
        #5;
        apb_reset_now(APB_RESET_CYCLES);
      end
    join
    apb_abort = 0;
    if (!apb_aborted) fail("the CTRL write was not in progress when presetn fell");
    apb_expect(ADDRESS_CTRL, 32'h1, 32'hFFFF_FFFF, 0, 0, 4, "CTRL after presetn in mid-transfer");
    wait_drained(6000, "after presetn in mid-transfer");
    check_counters("after presetn");

    // A CTRL write of 0 whose transfer to the core is in flight when presetn falls.
    // CTRL is read in the first pclk cycle after presetn ends.
    apb_store(ADDRESS_CTRL, 32'h0, 0, "CTRL write before presetn");
    apb_reset_then_read(ADDRESS_CTRL, 32'h1, "CTRL in the first cycle after presetn during its transfer");
    send_traffic(2, tag);
    wait_drained(4000, "links after presetn during a CTRL transfer");

    // BOTH RESETS TOGETHER IN MID-TRAFFIC
    // ID is read in the first pclk cycle after presetn ends.
    send_traffic(3, tag);
    wait_trailers(scoreboard.trailers.size() + 1, 3000, "before both resets");
    fork
      core_reset(CORE_RESET_CYCLES);
      apb_reset_then_read(ADDRESS_ID, ID_VALUE, "ID in the first cycle after both resets");
    join
    apb_expect(ADDRESS_CTRL, 32'h1, 32'hFFFF_FFFF, 0, 0, 4, "CTRL after both resets");
    wait_drained(8000, "after both resets");
    check_counters("after both resets");

    // CORE REGISTERS DURING AND JUST AFTER THE CORE RESET
    fork
      core_reset(60);
      begin
        wait_cycles(8);
        apb_expect(ADDRESS_TRIGGERS, 32'h0, 32'hFFFF_FFFF, 1, 0, 4, "TRIGGERS during the core reset");
        apb_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, 0, 0, 0, "ID during the core reset");
        apb_expect(ADDRESS_CTRL, 32'h1, 32'hFFFF_FFFF, 0, 0, 0, "CTRL during the core reset");
      end
    join
    apb_expect(ADDRESS_ERRORS, 32'h0, 32'hFFFF_FFFF, 1, 0, 4, "ERRORS in the first cycle after the core reset");
    wait_links_ready(READY_LIMIT, "a core reset of 60 cycles");
    // The end of the configuration load reaches pclk through a two-flop synchronizer.
    repeat (4) @(posedge pclk);
    apb_expect(ADDRESS_TRIGGERS, 32'h0, 32'hFFFF_FFFF, 0, 1, 4, "TRIGGERS after the core reset");
    send_flush(tag - 5'd1);
    send_traffic(1, tag);
    wait_drained(3000, "after the core reset");

    // WRITES DURING EACH RESET ALONE
    // A write during rst_n ends at once and is loaded by the core after its reset.
    fork
      core_reset(CORE_RESET_CYCLES + 20);
      begin
        wait_cycles(2);
        apb_store(ADDRESS_CTRL, 32'h0, 0, "CTRL write during the core reset");
      end
    join
    wait_cycles(READY_LIMIT);
    apb_expect(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF, 0, 0, 4, "CTRL written during the core reset");
    send_flush(tag - 5'd1);
    check_links_enable(0, tag, "CTRL 0 written during the core reset");
    tag++;
    apb_store(ADDRESS_CTRL, 32'h1, 0, "CTRL release");
    wait_drained(3000, "after the release of the links");

    // A write during presetn waits until the APB side is out of reset.
    fork
      apb_reset(APB_RESET_CYCLES + 2);
      begin
        #(PCLK_PERIOD);
        apb_write(ADDRESS_CTRL, 32'h0, error, waits);
        if (error) fail("pslverr on a CTRL write held through presetn");
      end
    join
    apb_expect(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF, 0, 0, 4, "CTRL written during presetn");
    check_links_enable(0, tag, "CTRL 0 written during presetn");
    tag++;
    apb_store(ADDRESS_CTRL, 32'h1, 0, "CTRL release");
    wait_drained(3000, "after the release of the links");
    check_counters("end of the reset cases");

    // FIRST TAG AFTER A CORE RESET
    // One link offers its first record after the discard six cycles ahead of the others, so that
    // the fill tag can only come from that link.
    foreach (first_links[index]) begin
      first_tag_case(first_links[index], -1, 5'(7 * index + 9));
      check_counters($sformatf("first tag from link %0d", first_links[index]));
    end

    // Two links offer their first records in one cycle with different tags. The lower link number
    // sets the fill tag, and the other link's newer tag ends that trigger with the mismatch flag.
    first_tag_case(6, 13, 5'd26);
    if (!trailer_of(0)[20]) fail("first tag from two links: no mismatch flag on the first trigger");
    check_counters("first tag from two links");

    link_order_case(5'd28);
    check_counters("link order after a core reset");
  endtask

  // LINK ORDER AFTER A CORE RESET
  // Only the bottom links write before the reset, so every writer last granted its bottom link.
  // After the reset both links of a column offer the same number of records from the same cycle,
  // and the bottom link must be written first, so the top link never gets ahead of it.
  task automatic link_order_case(bit [4:0] tag);
    hmm_hitmap map;
    int top_base [8];
    int bottom_base [8];
    bit ahead [8];
    int waited;
    wait_drained(4000, "before the link order case");
    records.plain();
    map = new_map();
    for (int link = 8; link < LINKS; link++) chip_hits(map, link, 6);
    send_map(map, tag);
    wait_drained(4000, "bottom links before the core reset");

    core_reset(CORE_RESET_CYCLES);
    wait_links_ready(READY_LIMIT, "the core reset of the link order case");
    for (int chip = 0; chip < 8; chip++) begin
      top_base[chip] = link_accepted[chip];
      bottom_base[chip] = link_accepted[8 + chip];
      ahead[chip] = 0;
    end
    send_flush(tag);
    map = new_map();
    for (int link = 0; link < LINKS; link++) chip_hits(map, link, 8);
    send_map(map, tag + 5'd1);
    waited = 0;
    while (!links_idle() && waited < 2000) begin
      @(negedge clk);
      #1;
      waited++;
      for (int chip = 0; chip < 8; chip++)
        if (!ahead[chip] && link_accepted[chip] - top_base[chip] > link_accepted[8 + chip] - bottom_base[chip]) begin
          ahead[chip] = 1;
          fail($sformatf("top link %0d was written ahead of bottom link %0d after the core reset", chip, 8 + chip));
        end
    end
    wait_drained(4000, "link order case");
    if (scoreboard.trailers.size() != 1 || trailer_of(0)[4:0] != tag + 5'd1)
      fail($sformatf("link order case: %0d trailers, expected 1 with tag %0d", scoreboard.trailers.size(), tag + 5'd1));
  endtask

  task automatic first_tag_case(int first, int newer, bit [4:0] tag);
    hmm_hitmap map;
    link_record_t list[$];
    wait_drained(4000, "before a first-tag case");
    core_reset(CORE_RESET_CYCLES);
    wait_links_ready(READY_LIMIT, "the core reset of a first-tag case");
    send_flush(tag - 5'd1);
    map = new_map();
    maps.workload(map, 20);
    for (int link = 0; link < LINKS; link++) begin
      build_list(map, link, tag, list);
      if (link != first && link != newer) list[0].gap = 6;
      if (link != newer) push_list(link, list);
    end
    map = new_map();
    maps.workload(map, 20);
    send_map(map, tag + 5'd1);
    wait_drained(4000, "first-tag case");
    if (scoreboard.trailers.size() != 2 || trailer_of(0)[4:0] != tag)
      fail($sformatf("first tag from link %0d: %0d trailers, the first with tag %0d, expected 2 from tag %0d", first,
                     scoreboard.trailers.size(), trailer_of(0)[4:0], tag));
  endtask

  // RESETS IN EACH CYCLE OF A CONFIGURATION TRANSFER
  task automatic test_config_resets();
    bit [4:0] tag;
    bit error;
    int waits;
    start_run(80000);
    link_junk = 1;
    send_flush(5'd10);
    tag = 5'd11;

    // rst_n falls at each clk cycle from the access phase of a CTRL write to its acknowledge.
    for (int offset = 0; offset < 24; offset++) begin
      bit value;
      value = offset % 2;
      if (value) begin
        apb_store(ADDRESS_CTRL, 32'h0, 0, "CTRL hold");
        check_links_enable(0, tag, "links held before the core reset");
        tag++;
      end
      fork
        apb_write(ADDRESS_CTRL, 32'(value), error, waits);
        begin
          wait (apb_penable === 1'b1);
          repeat (offset) @(negedge clk);
          core_reset(CORE_RESET_CYCLES);
        end
      join
      wait_cycles(READY_LIMIT);
      apb_expect(ADDRESS_CTRL, 32'(value), 32'hFFFF_FFFF, 0, 0, 4, $sformatf("CTRL after rst_n at offset %0d", offset));
      send_flush(tag - 5'd1);
      check_links_enable(value, tag, $sformatf("rst_n at offset %0d of a CTRL transfer", offset));
      tag++;
      if (!value) apb_store(ADDRESS_CTRL, 32'h1, 0, "CTRL release");
      wait_drained(3000, "after a core reset in a CTRL transfer");
    end

    // presetn falls in each half pclk cycle of a CTRL write of 0 while the core holds 0, and the
    // core must take the resent reset value 1.
    for (int offset = 0; offset < 10; offset++) begin
      apb_store(ADDRESS_CTRL, 32'h0, 0, "CTRL hold");
      check_links_enable(0, tag, "links held before presetn");
      tag++;
      apb_abort = 1;
      fork
        apb_write(ADDRESS_CTRL, 32'h0, error, waits);
        begin
          wait (apb_penable === 1'b1);
          #(5 + offset * PCLK_PERIOD / 2.0);
          apb_reset_now(APB_RESET_CYCLES);
        end
      join
      apb_abort = 0;
      apb_expect(ADDRESS_CTRL, 32'h1, 32'hFFFF_FFFF, 0, 0, 4, $sformatf("CTRL after presetn at offset %0d", offset));
      wait_drained(3000, $sformatf("links after presetn at offset %0d", offset));
      check_links_enable(1, tag, $sformatf("presetn at offset %0d of a CTRL transfer", offset));
      tag++;
    end
    check_counters("end of the configuration resets");
  endtask

  // APB REGISTERS
  task automatic test_apb();
    bit [4:0] tag;
    bit [11:0] unmapped[$];
    hmm_hitmap map;
    link_record_t list[$];
    int trailers_before;
    start_run(40000);

    // RESET VALUES
    apb_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, 0, 0, 0, "ID");
    apb_expect(ADDRESS_CTRL, 32'h1, 32'hFFFF_FFFF, 0, 0, 0, "CTRL reset value");
    apb_expect(ADDRESS_TRIGGERS, 32'h0, 32'hFFFF_FFFF, 0, 1, 4, "TRIGGERS reset value");
    apb_expect(ADDRESS_ERRORS, 32'h0, 32'hFFFF_FFFF, 0, 1, 4, "ERRORS reset value");
    apb_expect(ADDRESS_STALLS, 32'h0, 32'hFFFF_FFFF, 0, 1, 4, "STALLS reset value");
    for (int index = 0; index < 16; index++)
      apb_expect(ADDRESS_THRESHOLD + 12'(4 * index), 32'h0, 32'hFFFF_FFFF, 0, 0, 0, "THRESHOLD");

    // WRITES AND READ-BACK
    apb_store(ADDRESS_CTRL, 32'hFFFF_FFFF, 0, "CTRL all ones");
    apb_expect(ADDRESS_CTRL, 32'h1, 32'hFFFF_FFFF, 0, 0, 0, "CTRL reserved bits");
    apb_store(ADDRESS_CTRL, 32'hFFFF_FFFE, 0, "CTRL zero");
    apb_expect(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF, 0, 0, 0, "CTRL read-back 0");
    apb_store(ADDRESS_CTRL, 32'h1, 0, "CTRL one");
    apb_expect(ADDRESS_CTRL, 32'h1, 32'hFFFF_FFFF, 0, 0, 0, "CTRL read-back 1");
    apb_store(ADDRESS_THRESHOLD + 12'hC, 32'hF, 0, "THRESHOLD3 write");
    apb_expect(ADDRESS_THRESHOLD + 12'hC, 32'h0, 32'hFFFF_FFFF, 0, 0, 0, "THRESHOLD3 ignores writes");
    apb_store(ADDRESS_ID, 32'h0, 0, "ID write");
    apb_store(ADDRESS_TRIGGERS, 32'h5, 0, "TRIGGERS write");
    apb_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, 0, 0, 0, "ID after a write");
    apb_expect(ADDRESS_TRIGGERS, 32'h0, 32'hFFFF_FFFF, 0, 1, 4, "TRIGGERS after a write");

    // UNMAPPED ADDRESSES
    unmapped = '{12'h014, 12'h018, 12'h03C, 12'h080, 12'h0FC, 12'h100, 12'h804, 12'hFFC, 12'h001, 12'h002, 12'h005,
                 12'h00B, 12'h041};
    foreach (unmapped[index]) begin
      apb_expect(unmapped[index], 32'h0, 32'h0, 1, 0, 0, "unmapped read");
      apb_store(unmapped[index], 32'h0, 1, "unmapped write");
    end
    apb_expect(ADDRESS_CTRL, 32'h1, 32'hFFFF_FFFF, 0, 0, 0, "CTRL after unmapped writes");

    // COUNTERS
    send_flush(5'd0);
    tag = 5'd1;
    for (int index = 0; index < 3; index++) begin
      map = new_map();
      maps.workload(map, 40);
      if (index == 1) begin
        for (int link = 0; link < LINKS; link++) begin
          build_list(map, link, tag, list);
          if (link == 2) list[list.size() - 1].last = 0;
          push_list(link, list);
        end
      end else begin
        send_map(map, tag);
      end
      tag++;
    end
    wait_drained(4000, "counter traffic");
    check_counters("counters");

    // LINKS_ENABLE
    // Cleared while trigger 4 is filled: 4 completes and is sent, then the links are held.
    trailers_before = scoreboard.trailers.size();
    for (int index = 0; index < 4; index++) begin
      map = new_map();
      maps.workload(map, 40);
      send_map(map, tag);
      tag++;
    end
    while (assigner.fill.tag != 5'd4 || !assigner.fill_valid) @(negedge clk);
    apb_store(ADDRESS_CTRL, 32'h0, 0, "links_enable 0");
    wait_cycles(2500);
    #1;
    if (ready_count() != 0) fail("links ready 2500 cycles after links_enable 0");
    if (links_idle()) fail("every trigger was taken after links_enable 0");
    if (scoreboard.trailers.size() < trailers_before + 1) fail("the trigger being filled was not sent after links_enable 0");
    if (scoreboard.trailers.size() > trailers_before + 2) fail("more than one trigger completed after links_enable 0");
    apb_store(ADDRESS_CTRL, 32'h1, 0, "links_enable 1");
    wait_drained(5000, "after links_enable 1");

    // Two CTRL writes back to back end on the second value.
    apb_store(ADDRESS_CTRL, 32'h0, 0, "first of two writes");
    apb_store(ADDRESS_CTRL, 32'h1, 0, "second of two writes");
    check_links_enable(1, tag, "after two CTRL writes");
    tag++;
    check_counters("APB");
  endtask

  initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    apb_abort = 0;
    apb_aborted = 0;
    apb_start_now = 0;
    m_axis_tready = 1'b0;
    top_valid = 8'h0;
    bottom_valid = 8'h0;
    top_last = 8'h0;
    bottom_last = 8'h0;
    top_tag = '0;
    bottom_tag = '0;
    top_row = '0;
    bottom_row = '0;
    top_segment = '0;
    bottom_segment = '0;
    top_tot = '0;
    bottom_tot = '0;

    cycle = 0;
    cycle_limit = 100000;
    running = 1;
    core_judged = 0;
    apb_judged = 0;
    core_low_samples = 0;
    core_in_reset = 0;
    core_release_cycle = 0;
    links_accepted = 0;
    tready_percent = 100;
    tready_block = 0;
    output_pending = 0;
    output_data = '0;
    output_last = 0;
    output_previous_valid = 0;
    output_previous_taken = 0;
    link_junk = 0;
    for (int link = 0; link < LINKS; link++) begin
      link_busy[link] = 0;
      link_taken[link] = 0;
      link_idle[link] = 0;
      link_accepted[link] = 0;
      link_queue[link].delete();
    end

    test_name = "workload";
    if ($value$plusargs("test=%s", test_name)) begin
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    verbose = $test$plusargs("verbose");
    random = new(seed);
    maps = new(random, TABLE_DEPTH);
    records = new(random);
    assigner = new();
    scoreboard = new(TABLE_DEPTH);
    scoreboard.verbose = verbose;

    begin
      hmm_model_cases cases;
      cases = new();
      if (cases.run() != 0) fail("reference model fails its own cases");
    end

    fork
      forever begin
        @(negedge clk);
        #0.5;
        cycle++;
        step_core();
      end
    join_none

    // A run may list several tests, which then follow one another from the same seed, each from
    // both resets.
    begin
      string tests[$];
      int first;
      first = 0;
      for (int index = 0; index <= test_name.len(); index++)
        if (index == test_name.len() || test_name[index] == ",") begin
          tests.push_back(test_name.substr(first, index - 1));
          first = index + 1;
        end
      foreach (tests[index]) begin
        random = new(seed);
        maps = new(random, TABLE_DEPTH);
        records = new(random);
        case (tests[index])
          "workload": test_workload();
          "latency": test_latency();
          "interior": test_interior();
          "early": test_early();
          "row_end": test_row_end();
          "boundary_rate": test_boundary_rate();
          "merger": test_merger();
          "boundaries": test_boundaries();
          "backpressure": test_backpressure();
          "beyond": test_beyond();
          "tables": test_tables();
          "stalls": test_stalls();
          "triggers": test_triggers();
          "resets": test_resets();
          "config_resets": test_config_resets();
          "apb": test_apb();
          "repairs": test_repairs();
          "repair_latency": test_repair_latency();
          "far_side_latency": test_far_side_latency();
          "window_rate": test_window_rate();
          default: fail($sformatf("unknown test %s", tests[index]));
        endcase
        if (index < tests.size() - 1) wait_drained(4000, $sformatf("end of test %s", tests[index]));
      end
    end
    wait_cycles(20);
    finish_run();
  end

endmodule
