// ==========================================================================
//  mte_bench_pkg.sv : stimulus, checks and runs of the top-level testbench
// ==========================================================================

package mte_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import mte_model_pkg::*;
  import mte_stimulus_pkg::*;

  typedef struct {
    bit [31:0] word;
    bit [11:0] offset;
    int        gap;
  } beat_t;

  // ------------------------------------------------------------------------
  //  State shared between the bench processes
  // ------------------------------------------------------------------------
  // Kept out of mte_bench on purpose: Verilator drops a store to a member
  // of the calling object when another store to it follows a call that
  // waits, so flags that other processes watch would be lost there.
  class mte_bench_state;
    longint cycle;
    int     failures;
    int     checks;
    bit     checks_on;
    bit     bus_jitter;
    bit     stream_junk;
    longint core_reset_at;
    longint axi_reset_at;
    longint disabled_at;
    longint counters_block_from;
    longint counters_block_until;
    longint counters_open_from;
    bit     write_waiting_response;
    bit     read_waiting_data;
    bit     poll_enable;
    bit     poll_idle;
    bit [15:0] poll_seen;
    int     results_checked;
    int     results_skipped;
    longint words_accepted;
    longint words_lost_in_reset;
    bit     traffic_on;
    beat_t  stream_queue [$];
    longint stream_from;
    int     write_ticket;
    int     write_serving;
    int     read_ticket;
    int     read_serving;
    longint irq_rose_at;
    longint irq_fell_at;

    function new();
      cycle = 0;
      failures = 0;
      checks = 0;
      checks_on = 0;
      bus_jitter = 0;
      stream_junk = 0;
      core_reset_at = -1;
      axi_reset_at = -1;
      disabled_at = -1;
      counters_block_from = -1;
      counters_block_until = -1;
      counters_open_from = 0;
      write_waiting_response = 0;
      read_waiting_data = 0;
      poll_enable = 0;
      poll_idle = 1;
      poll_seen = 0;
      results_checked = 0;
      results_skipped = 0;
      words_accepted = 0;
      words_lost_in_reset = 0;
      traffic_on = 0;
      stream_from = 0;
      write_ticket = 0;
      write_serving = 0;
      read_ticket = 0;
      read_serving = 0;
      irq_rose_at = -1;
      irq_fell_at = -1;
    endfunction
  endclass

  // ------------------------------------------------------------------------
  //  Fixed latencies at the macro pins
  // ------------------------------------------------------------------------
  // A pass-0 hit of segment i reads its bin on its bank at a fixed edge
  // after the pass's buffer read of word 0 and writes it two edges later.
  typedef struct {
    int      record;
    int      bank;
    int      bin;
    int      segment;
    int      lane_hold;
    int      dispatch;
    realtime pass_at;
    realtime read_due;
    bit      read_seen;
    realtime read_at;
  } increment_t;

  class mte_path_state;
    mte_record  records [$];
    int         lane_holds [$];
    int         passes_started;
    bit         paused;
    increment_t due [$];
    mte_check_pkg::port_event_t reads [$];
    int         passes;
    int         increments;
    int         direct;
    int         writeback_max;
    int         read_max;
    int         write_max;

    function new();
      passes_started = 0;
      paused = 0;
      passes = 0;
      increments = 0;
      direct = 0;
      writeback_max = -1;
      read_max = -1;
      write_max = -1;
    endfunction

    function void flush();
      records.delete();
      lane_holds.delete();
      due.delete();
      reads.delete();
      passes_started = 0;
    endfunction
  endclass

  // ------------------------------------------------------------------------
  //  Testbench
  // ------------------------------------------------------------------------
  class mte_bench;

    // ========================================================================
    //  Settings
    // ========================================================================
    localparam int BUS_TIMEOUT     = 4000;
    localparam int RESET_CYCLES    = 16;
    localparam int FAILURES_SHOWN  = 60;
    localparam int EXPECT_ANY      = -1;
    localparam int WATCHDOG_CYCLES = 400000;
    localparam int PROBE_DISTANCE     = 12;
    localparam int PROBE_WORDS        = 24;
    localparam int PROBE_CLEAR_OFFSET = 3300;

    // Edges of the fixed-latency paths: buffer read to lane input register,
    // lane output register to counter read and to counter write
    localparam int SEGMENT_EDGES    = 4;
    localparam int HIT_READ_EDGES   = 3;
    localparam int HIT_WRITE_EDGES  = 5;
    localparam int WRITEBACK_EDGES  = 1;
    localparam int READ_HISTORY     = 64;

    real       period_ns;
    realtime   drive_delay;
    string     test_name;
    int        seed;
    realtime   watchdog_ns;

    mte_model  model;
    mte_random random;
    mte_random stream_random;
    mte_random bus_random;
    mte_random traffic_random;

    virtual mte_bench_if pins;
    mte_bench_state state;
    mte_path_state  paths;

    // ========================================================================
    //  Reporting
    // ========================================================================
    function void fail(string message);
      state.failures++;
      if (state.failures <= FAILURES_SHOWN)
        $display("FAIL  %10.1f ns  %s", $realtime, message);
    endfunction

    function void check(bit condition, string message);
      state.checks++;
      if (condition)
        $display("ok    %s", message);
      else
        fail(message);
    endfunction

    // silent on success, for checks repeated in bulk
    function void expect_true(bit condition, string message);
      state.checks++;
      if (!condition)
        fail(message);
    endfunction

    function void info(string message);
      $display("      %s", message);
    endfunction

    // a conditional of string type, so that short words are not padded
    function string choose(bit condition, string when_true, string when_false);
      return condition ? when_true : when_false;
    endfunction

    task finish_run();
      report_paths();
      mte_check_pkg::end_of_run();
      mte_check_pkg::print_figures();
      expect_true(mte_check_pkg::binding_known(), $sformatf("port checkers: %s", mte_check_pkg::binding()));
      $display("      %0d checks, %0d failures, %0d clk_core cycles", state.checks, state.failures, state.cycle);
      if (state.failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

    task abort_run(string message);
      fail(message);
      $display("      %0d checks, %0d failures, %0d clk_core cycles", state.checks, state.failures, state.cycle);
      $display("BENCH FAIL");
      $finish;
    endtask

    // ========================================================================
    //  Clocks and time
    // ========================================================================
    // Inputs change a quarter period after a rising edge, and outputs are
    // sampled at the falling edge before the edge that acts on them.
    task core_edge();
      @(posedge pins.clk_core);
      #(drive_delay);
    endtask

    task core_cycles(int count);
      repeat (count)
        core_edge();
    endtask

    task axi_edge();
      @(posedge pins.clk_axi);
      #(drive_delay);
    endtask

    task axi_sample();
      @(negedge pins.clk_core);
      if (pins.clk_axi)
        @(negedge pins.clk_core);
    endtask

    task watchdog();
      #(watchdog_ns);
      abort_run($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    endtask

    // ========================================================================
    //  AXI4-Lite master
    // ========================================================================
    // Each channel serves its callers in arrival order, so that a busy
    // loop cannot starve the result poller.
    task take_write_channel();
      int ticket;
      ticket = state.write_ticket;
      state.write_ticket++;
      while (state.write_serving != ticket)
        @(posedge pins.clk_core);
    endtask

    task take_read_channel();
      int ticket;
      ticket = state.read_ticket;
      state.read_ticket++;
      while (state.read_serving != ticket)
        @(posedge pins.clk_core);
    endtask

    task idle_write_channels();
      pins.axi_awvalid = 0;
      pins.axi_wvalid = 0;
      pins.axi_bready = 0;
      pins.axi_awaddr = state.bus_jitter ? 14'(bus_random.next()) : 14'h0;
      pins.axi_wdata = state.bus_jitter ? bus_random.next() : 32'h0;
      pins.axi_wstrb = state.bus_jitter ? 4'(bus_random.next()) : 4'h0;
      pins.axi_awprot = 3'h0;
    endtask

    task idle_read_channels();
      pins.axi_arvalid = 0;
      pins.axi_rready = 0;
      pins.axi_araddr = state.bus_jitter ? 14'(bus_random.next()) : 14'h0;
      pins.axi_arprot = 3'h0;
    endtask

    task bus_timeout(string what, bit [13:0] address);
      abort_run($sformatf("AXI %s at 0x%04h got no handshake in %0d clk_axi cycles", what, address, BUS_TIMEOUT));
    endtask

    // One write. lost is set when rst_axi_n falls before the response, and
    // issued_at is the first clk_core edge that can see the request.
    task axi_write(input bit [13:0] address, input bit [31:0] data, input bit [3:0] strobe,
                   output bit [1:0] response, output bit lost, output longint issued_at);
      int address_delay;
      int data_delay;
      int response_delay;
      int steps;
      bit address_done;
      bit data_done;
      bit address_taken;
      bit data_taken;
      bit response_taken;

      take_write_channel();
      while (pins.rst_axi_n !== 1'b1)
        axi_edge();
      response = RESP_SLVERR;
      lost = 0;

      address_delay = 0;
      data_delay = 0;
      response_delay = 0;
      if (state.bus_jitter) begin
        address_delay = bus_random.chance(25) ? bus_random.range(1, 2) : 0;
        data_delay = bus_random.chance(25) ? bus_random.range(1, 2) : 0;
        response_delay = bus_random.chance(25) ? bus_random.range(1, 3) : 0;
      end

      // address and data
      axi_edge();
      issued_at = state.cycle + 1;
      address_done = 0;
      data_done = 0;
      steps = 0;
      while (!(address_done && data_done)) begin
        if (!address_done && steps >= address_delay) begin
          pins.axi_awvalid = 1;
          pins.axi_awaddr = address;
          pins.axi_awprot = 3'(steps);
        end
        if (!data_done && steps >= data_delay) begin
          pins.axi_wvalid = 1;
          pins.axi_wdata = data;
          pins.axi_wstrb = strobe;
        end
        axi_sample();
        address_taken = pins.axi_awvalid && pins.axi_awready === 1'b1;
        data_taken = pins.axi_wvalid && pins.axi_wready === 1'b1;
        if (pins.rst_axi_n !== 1'b1) begin
          idle_write_channels();
          lost = 1;
          state.write_serving++;
          return;
        end
        axi_edge();
        if (address_taken) begin
          pins.axi_awvalid = 0;
          address_done = 1;
          if (state.bus_jitter)
            pins.axi_awaddr = 14'(bus_random.next());
        end
        if (data_taken) begin
          pins.axi_wvalid = 0;
          data_done = 1;
          if (state.bus_jitter)
            pins.axi_wdata = bus_random.next();
        end
        steps++;
        if (steps > BUS_TIMEOUT)
          bus_timeout("write", address);
      end

      // response
      state.write_waiting_response = 1;
      steps = 0;
      response_taken = 0;
      pins.axi_bready = (response_delay == 0);
      while (!response_taken) begin
        axi_sample();
        if (pins.rst_axi_n !== 1'b1) begin
          idle_write_channels();
          lost = 1;
          state.write_waiting_response = 0;
          state.write_serving++;
          return;
        end
        if (pins.axi_bvalid === 1'b1 && pins.axi_bready) begin
          response_taken = 1;
          response = pins.axi_bresp;
          expect_true(!$isunknown(pins.axi_bresp), $sformatf("write 0x%04h: BRESP is unknown", address));
        end
        axi_edge();
        steps++;
        pins.axi_bready = !response_taken && steps >= response_delay;
        if (steps > BUS_TIMEOUT)
          bus_timeout("write response", address);
      end
      state.write_waiting_response = 0;
      state.write_serving++;
    endtask

    task axi_read(input bit [13:0] address, output bit [31:0] data, output bit [1:0] response,
                  output bit lost);
      int address_delay;
      int ready_delay;
      int steps;
      bit address_taken;
      bit data_taken;

      take_read_channel();
      while (pins.rst_axi_n !== 1'b1)
        axi_edge();
      response = RESP_SLVERR;
      data = 32'h0;
      lost = 0;

      address_delay = 0;
      ready_delay = 0;
      if (state.bus_jitter) begin
        address_delay = bus_random.chance(25) ? bus_random.range(1, 2) : 0;
        ready_delay = bus_random.chance(25) ? bus_random.range(1, 3) : 0;
      end

      // address
      axi_edge();
      steps = 0;
      address_taken = 0;
      while (!address_taken) begin
        if (steps >= address_delay) begin
          pins.axi_arvalid = 1;
          pins.axi_araddr = address;
          pins.axi_arprot = 3'(steps);
        end
        axi_sample();
        address_taken = pins.axi_arvalid && pins.axi_arready === 1'b1;
        if (pins.rst_axi_n !== 1'b1) begin
          idle_read_channels();
          lost = 1;
          state.read_serving++;
          return;
        end
        axi_edge();
        if (address_taken) begin
          pins.axi_arvalid = 0;
          if (state.bus_jitter)
            pins.axi_araddr = 14'(bus_random.next());
        end
        steps++;
        if (steps > BUS_TIMEOUT)
          bus_timeout("read", address);
      end

      // data
      state.read_waiting_data = 1;
      steps = 0;
      data_taken = 0;
      pins.axi_rready = (ready_delay == 0);
      while (!data_taken) begin
        axi_sample();
        if (pins.rst_axi_n !== 1'b1) begin
          idle_read_channels();
          lost = 1;
          state.read_waiting_data = 0;
          state.read_serving++;
          return;
        end
        if (pins.axi_rvalid === 1'b1 && pins.axi_rready) begin
          data_taken = 1;
          data = pins.axi_rdata;
          response = pins.axi_rresp;
          expect_true(!$isunknown(pins.axi_rresp), $sformatf("read 0x%04h: RRESP is unknown", address));
          expect_true(!$isunknown(pins.axi_rdata), $sformatf("read 0x%04h: RDATA is unknown", address));
        end
        axi_edge();
        steps++;
        pins.axi_rready = !data_taken && steps >= ready_delay;
        if (steps > BUS_TIMEOUT)
          bus_timeout("read data", address);
      end
      state.read_waiting_data = 0;
      state.read_serving++;
    endtask

    // ------------------------------------------------------------------------
    //  AXI protocol monitor
    // ------------------------------------------------------------------------
    // A response with no access waiting for it is an access executed twice
    // or a spurious one; a response must hold until it is taken.
    task bus_monitor();
      bit [1:0]  held_bresp;
      bit        held_bvalid;
      bit [33:0] held_read;
      bit        held_rvalid;
      held_bvalid = 0;
      held_rvalid = 0;
      forever begin
        axi_sample();
        if (state.checks_on && pins.rst_axi_n === 1'b1 && state.axi_reset_at < 0) begin
          if (pins.axi_bvalid === 1'b1 && !state.write_waiting_response)
            fail("BVALID with no write waiting for a response");
          if (pins.axi_rvalid === 1'b1 && !state.read_waiting_data)
            fail("RVALID with no read waiting for data");
          if (held_bvalid && pins.axi_bvalid !== 1'b1)
            fail("BVALID fell before BREADY");
          if (held_bvalid && pins.axi_bvalid === 1'b1 && pins.axi_bresp !== held_bresp)
            fail("BRESP changed while BVALID waited");
          if (held_rvalid && pins.axi_rvalid !== 1'b1)
            fail("RVALID fell before RREADY");
          if (held_rvalid && pins.axi_rvalid === 1'b1 && {pins.axi_rresp, pins.axi_rdata} !== held_read)
            fail("RDATA or RRESP changed while RVALID waited");
          held_bvalid = pins.axi_bvalid === 1'b1 && !pins.axi_bready;
          held_bresp = pins.axi_bresp;
          held_rvalid = pins.axi_rvalid === 1'b1 && !pins.axi_rready;
          held_read = {pins.axi_rresp, pins.axi_rdata};
        end else begin
          held_bvalid = 0;
          held_rvalid = 0;
        end
      end
    endtask

    // ------------------------------------------------------------------------
    //  Register access through the model
    // ------------------------------------------------------------------------
    // Write with an expected response (EXPECT_ANY to take what comes); the
    // model follows the response that the engine gave.
    task bus_write(input bit [13:0] address, input bit [31:0] data, input bit [3:0] strobe,
                   input int expected, output bit [1:0] response);
      bit lost;
      longint issued_at;

      // the engine may take words before the response of an enabling write
      if (decode(address) == SPACE_CTRL && strobe[0] && data[CTRL_ENABLE])
        state.disabled_at = -1;

      axi_write(address, data, strobe, response, lost, issued_at);
      if (lost) begin
        fail($sformatf("write 0x%04h lost without an AXI reset", address));
        return;
      end
      if (expected != EXPECT_ANY)
        expect_true(response == 2'(expected),
                    $sformatf("write 0x%04h = 0x%08h: response %0d, expected %0d", address, data, response, expected));
      if (model.apply_write(address, data, strobe, response, issued_at))
        counters_block(state.cycle);
      if (decode(address) == SPACE_CTRL) begin
        if (!model.ctrl[CTRL_ENABLE] && state.disabled_at < 0)
          state.disabled_at = state.cycle;
        if (model.ctrl[CTRL_ENABLE])
          state.disabled_at = -1;
      end
    endtask

    task write_register(bit [13:0] address, bit [31:0] data);
      bit [1:0] response;
      bus_write(address, data, 4'hF, RESP_OKAY, response);
    endtask

    task write_expect(bit [13:0] address, bit [31:0] data, bit [3:0] strobe, int expected, string label);
      bit [1:0] response;
      bus_write(address, data, strobe, EXPECT_ANY, response);
      check(response == 2'(expected), $sformatf("%s: response %s", label, choose(response == RESP_OKAY, "OKAY", "SLVERR")));
    endtask

    task read_register(input bit [13:0] address, output bit [31:0] data);
      bit [1:0] response;
      bit lost;
      axi_read(address, data, response, lost);
      expect_true(!lost && response == RESP_OKAY, $sformatf("read 0x%04h: response %0d, expected OKAY", address, response));
    endtask

    task check_register(bit [13:0] address, bit [31:0] expected, string label);
      bit [31:0] data;
      read_register(address, data);
      check(data === expected, $sformatf("%s = 0x%08h (expected 0x%08h)", label, data, expected));
    endtask

    // Reads a register whose value the model knows.
    task check_known(bit [13:0] address, bit quiet);
      bit [31:0] data;
      bit [31:0] expected;
      bit [1:0] response;
      bit [1:0] expected_response;
      bit known;
      bit lost;
      string label;
      expected = model.read_value(address, expected_response, known);
      axi_read(address, data, response, lost);
      if (lost || !known)
        return;
      label = $sformatf("read 0x%04h = 0x%08h, response %0d (expected 0x%08h, %0d)",
                        address, data, response, expected, expected_response);
      if (quiet)
        expect_true(data === expected && response == expected_response, label);
      else
        check(data === expected && response == expected_response, label);
    endtask

    // A write that keeps its issue cycle, for timing what it causes
    task write_at(input bit [13:0] address, input bit [31:0] data, output longint issued_at);
      bit [1:0] response;
      bit lost;
      axi_write(address, data, 4'hF, response, lost, issued_at);
      expect_true(!lost && response == RESP_OKAY,
                  $sformatf("write 0x%04h = 0x%08h: response %0d, expected OKAY", address, data, response));
      void'(model.apply_write(address, data, 4'hF, response, issued_at));
    endtask

    // Cycles from a write's issue to the irq edge that it must cause, or -1
    task irq_edge_after(input bit [13:0] address, input bit [31:0] data, input bit rise, output int cycles);
      longint issued_at;
      longint edge_at;
      expect_true(pins.irq === !rise, $sformatf("irq %b before the write 0x%04h = 0x%08h", pins.irq, address, data));
      write_at(address, data, issued_at);
      core_cycles(8);
      edge_at = rise ? state.irq_rose_at : state.irq_fell_at;
      cycles = (edge_at >= issued_at) ? int'(edge_at - issued_at) : -1;
      expect_true(pins.irq === rise, $sformatf("irq %b after the write 0x%04h = 0x%08h", pins.irq, address, data));
    endtask

    // ------------------------------------------------------------------------
    //  Counter reads
    // ------------------------------------------------------------------------
    function void counters_block(longint from);
      state.counters_block_from = from;
      state.counters_block_until = from + 480;
      state.counters_open_from = from + 640;
    endfunction

    // Reads one bin and checks it against the model: every increment of a
    // finished record must be there, and none beyond the closed records.
    task read_counter(input int region, input int bin, output bit [31:0] value, output bit okay);
      bit [31:0] low;
      bit [31:0] high;
      bit [1:0] response;
      bit lost;
      longint issued;
      issued = state.cycle;
      low = model.count_done[region][bin];
      axi_read(counter_address(region, bin), value, response, lost);
      high = model.count_closed[region][bin];
      okay = 0;
      if (lost)
        return;
      if (issued >= state.counters_block_from && state.cycle <= state.counters_block_until) begin
        expect_true(response == RESP_SLVERR && value == 0,
                    $sformatf("COUNT%0d[%0d] during a clear: response %0d data 0x%08h, expected SLVERR and 0",
                              region, bin, response, value));
        return;
      end
      if (issued >= state.counters_open_from)
        expect_true(response == RESP_OKAY, $sformatf("COUNT%0d[%0d]: response %0d, expected OKAY", region, bin, response));
      if (response != RESP_OKAY)
        return;
      okay = 1;
      expect_true(value >= low && value <= high,
                  $sformatf("COUNT%0d[%0d] = %0d, expected %0d to %0d", region, bin, value, low, high));
    endtask

    // Every bin of the three banks against the model, which must be settled.
    task check_all_counters(string label);
      int mismatches;
      for (int k = 0; k < REGIONS; k++) begin
        for (int b = 0; b < BINS; b++) begin
          bit [31:0] value;
          bit [1:0] response;
          bit lost;
          axi_read(counter_address(k, b), value, response, lost);
          state.checks++;
          if (lost || response != RESP_OKAY || value !== model.count_closed[k][b]) begin
            mismatches++;
            if (mismatches <= 8)
              fail($sformatf("%s: COUNT%0d[%0d] = 0x%08h response %0d, model 0x%08h",
                             label, k, b, value, response, model.count_closed[k][b]));
          end
        end
      end
      check(mismatches == 0, $sformatf("%s: %0d of 1536 counter bins differ from the model", label, mismatches));
    endtask

    task check_bins(int bin_list [$], string label);
      int mismatches;
      foreach (bin_list[i]) begin
        for (int k = 0; k < REGIONS; k++) begin
          bit [31:0] value;
          bit [1:0] response;
          bit lost;
          axi_read(counter_address(k, bin_list[i]), value, response, lost);
          state.checks++;
          if (lost || response != RESP_OKAY || value !== model.count_closed[k][bin_list[i]]) begin
            mismatches++;
            if (mismatches <= 8)
              fail($sformatf("%s: COUNT%0d[%0d] = 0x%08h response %0d, model 0x%08h",
                             label, k, bin_list[i], value, response, model.count_closed[k][bin_list[i]]));
          end
        end
      end
      check(mismatches == 0, $sformatf("%s: %0d bins x 3 banks, %0d differ", label, bin_list.size(), mismatches));
    endtask

    // ========================================================================
    //  Sample stream
    // ========================================================================

    task push_words(bit [31:0] words [$], int offset, int gap);
      foreach (words[i]) begin
        beat_t beat;
        beat.word = words[i];
        beat.offset = 12'(offset);
        beat.gap = gap;
        state.stream_queue.push_back(beat);
      end
    endtask

    task push_samples(int samples [$], int offset, int gap);
      bit [31:0] words [$];
      pack_record(samples, words);
      push_words(words, offset, gap);
    endtask

    task stream_driver();
      bit presenting;
      int gap_left;
      presenting = 0;
      gap_left = -1;
      forever begin
        @(negedge pins.clk_core);
        if (presenting && pins.smp_ready === 1'b1) begin
          if (state.stream_queue.size() > 0)
            void'(state.stream_queue.pop_front());
          presenting = 0;
          gap_left = -1;
        end
        core_edge();
        if (!presenting && state.stream_queue.size() > 0 && state.cycle >= state.stream_from) begin
          if (gap_left < 0)
            gap_left = state.stream_queue[0].gap;
          if (gap_left > 0)
            gap_left--;
          else
            presenting = 1;
        end
        if (presenting && state.stream_queue.size() == 0)
          presenting = 0;
        pins.smp_valid = presenting;
        if (presenting) begin
          pins.smp_data = state.stream_queue[0].word;
          pins.smp_offset = state.stream_queue[0].offset;
          if (state.stream_junk && !state.stream_queue[0].word[WORD_FIRST])
            pins.smp_offset = 12'(stream_random.next());
        end else if (state.stream_junk) begin
          pins.smp_data = stream_random.next();
          pins.smp_offset = 12'(stream_random.next());
        end
      end
    endtask

    // Accepted words go to the model; words taken while rst_core_n is low
    // are lost with the reset.
    task stream_monitor();
      forever begin
        @(negedge pins.clk_core);
        if (state.checks_on && pins.smp_valid === 1'b1 && pins.smp_ready === 1'b1) begin
          state.words_accepted++;
          if (pins.rst_core_n === 1'b1) begin
            mte_record closed;
            closed = model.accept(pins.smp_data, pins.smp_offset, state.cycle + 1);
            if (closed != null && closed.segment_count > 0) begin
              paths.records.push_back(closed);
              paths.lane_holds.push_back(lane_cycles(model.mask().edges()));
            end
          end else begin
            state.words_lost_in_reset++;
          end
        end
      end
    endtask

    // ========================================================================
    //  Output rules
    // ========================================================================
    // smp_ready and irq must be 0 once a core reset has reached the flops,
    // smp_ready 0 once ENABLE is off, and the AXI slave quiet in its reset.
    task output_monitor();
      forever begin
        @(negedge pins.clk_core);
        if (state.checks_on) begin
          if ($isunknown(pins.smp_ready))
            fail("smp_ready is unknown");
          if ($isunknown(pins.irq))
            fail("irq is unknown");
          if (state.core_reset_at >= 0 && state.cycle - state.core_reset_at >= 4) begin
            if (pins.smp_ready !== 1'b0)
              fail("smp_ready high while the core is in reset");
            if (pins.irq !== 1'b0)
              fail("irq high while the core is in reset");
          end
          if (state.disabled_at >= 0 && state.cycle - state.disabled_at >= 4 && pins.smp_ready !== 1'b0)
            fail("smp_ready high while CTRL.ENABLE is 0");
          if (state.cycle >= state.counters_block_from + 4 && state.cycle <= state.counters_block_until &&
              pins.smp_ready !== 1'b0)
            fail("smp_ready high during a counter clear");
          if (state.axi_reset_at >= 0 && state.cycle - state.axi_reset_at >= 8) begin
            if ({pins.axi_awready, pins.axi_wready, pins.axi_bvalid, pins.axi_arready, pins.axi_rvalid} !== 5'b0)
              fail("AXI ready or valid high while the AXI slave is in reset");
          end
          if (pins.rst_axi_n === 1'b1 && state.axi_reset_at < 0 &&
              $isunknown({pins.axi_awready, pins.axi_wready, pins.axi_bvalid, pins.axi_arready, pins.axi_rvalid}))
            fail("AXI ready or valid is unknown");
        end
      end
    endtask

    // Cycle of each irq edge, for timing the interrupt terms against each other
    task irq_monitor();
      logic previous;
      previous = 1'b0;
      forever begin
        @(negedge pins.clk_core);
        if (pins.irq === 1'b1 && previous !== 1'b1)
          state.irq_rose_at = state.cycle;
        if (pins.irq === 1'b0 && previous === 1'b1)
          state.irq_fell_at = state.cycle;
        previous = pins.irq;
      end
    endtask

    // ========================================================================
    //  Fixed latencies at the macro pins
    // ========================================================================
    // The SRAM model reports every buffer read, counter read and counter
    // write. Each buffer read of word 0 starts a pass of the oldest closed
    // record, eight passes a record. Segment i of a pass is dispatched
    // floor(i / 4) x max(N, 4) + i mod 4 cycles after the first, so a pass-0
    // hit of it reads its bin that many edges plus SEGMENT_EDGES, N + 4 and
    // HIT_READ_EDGES after word 0 is read. Counter reads of the bus and the
    // writes of a clear match no hit and are passed over.
    function int edges_between(realtime from, realtime to);
      return int'((to - from) / period_ns);
    endfunction

    function bit same_edge(realtime first, realtime second);
      return (first > second ? first - second : second - first) < 0.25 * period_ns;
    endfunction

    function string hit_name(increment_t entry);
      return $sformatf("bank %0d bin %0d, pass-0 hit of segment %0d of record %0d (N = %0d, dispatched %0d cycles after the first)",
                       entry.bank, entry.bin, entry.segment, entry.record, entry.lane_hold, entry.dispatch);
    endfunction

    function int read_edges(increment_t entry);
      return entry.dispatch + SEGMENT_EDGES + entry.lane_hold + 4 + HIT_READ_EDGES;
    endfunction

    // latest counter read of the hit's bin after its pass started and before a time
    function bit read_before(increment_t entry, realtime limit, output realtime at);
      bit found;
      found = 0;
      foreach (paths.reads[i])
        if (paths.reads[i].unit == entry.bank && paths.reads[i].address == entry.bin &&
            paths.reads[i].at > entry.pass_at && paths.reads[i].at < limit - 0.5 * period_ns) begin
          found = 1;
          at = paths.reads[i].at;
        end
      return found;
    endfunction

    function void pass_start(int buffer, realtime at);
      mte_record record;
      int hold;
      if (paths.records.size() == 0) begin
        fail($sformatf("pass_start: buffer %0d read word 0 with no closed record waiting", buffer));
        return;
      end
      record = paths.records[0];
      hold = paths.lane_holds[0];
      if (paths.passes_started == 0) begin
        paths.passes++;
        for (int i = 0; i < record.segment_count; i++) begin
          if (record.segment_hits[i] == 3'b000)
            continue;
          for (int k = 0; k < REGIONS; k++) begin
            increment_t entry;
            if (!record.segment_hits[i][k])
              continue;
            entry.record = record.serial;
            entry.bank = k;
            entry.bin = (record.offset + i) >> 3;
            entry.segment = i;
            entry.lane_hold = hold;
            entry.dispatch = (i / LANES) * ((hold > LANES) ? hold : LANES) + i % LANES;
            entry.pass_at = at;
            entry.read_due = at + read_edges(entry) * period_ns;
            entry.read_seen = 0;
            paths.due.push_back(entry);
          end
        end
      end
      paths.passes_started++;
      if (paths.passes_started == PASSES) begin
        void'(paths.records.pop_front());
        void'(paths.lane_holds.pop_front());
        paths.passes_started = 0;
      end
    endfunction

    function void counter_read(int bank, int bin, realtime at);
      mte_check_pkg::port_event_t entry;
      foreach (paths.due[i]) begin
        if (paths.due[i].read_due > at + 0.5 * period_ns)
          break;
        if (paths.due[i].bank == bank && paths.due[i].bin == bin && !paths.due[i].read_seen &&
            same_edge(paths.due[i].read_due, at)) begin
          paths.due[i].read_seen = 1;
          paths.due[i].read_at = at;
          break;
        end
      end
      entry.kind = mte_check_pkg::COUNTER_READ;
      entry.unit = bank;
      entry.address = bin;
      entry.at = at;
      paths.reads.push_back(entry);
      if (paths.reads.size() > READ_HISTORY)
        void'(paths.reads.pop_front());
    endfunction

    function void counter_write(int bank, int bin, realtime at);
      increment_t entry;
      realtime read_at;
      int index;
      int cycles;

      // the write two edges after the read of a hit
      index = -1;
      foreach (paths.due[i]) begin
        if (paths.due[i].read_due > at)
          break;
        if (paths.due[i].bank == bank && paths.due[i].bin == bin && paths.due[i].read_seen &&
            same_edge(paths.due[i].read_at + (WRITEBACK_EDGES + 1) * period_ns, at)) begin
          index = i;
          break;
        end
      end
      if (index >= 0) begin
        entry = paths.due[index];
        paths.due.delete(index);
        paths.increments++;
        cycles = edges_between(entry.read_at, at) - 1;
        if (cycles > paths.writeback_max)
          paths.writeback_max = cycles;
        if (entry.dispatch == entry.segment)
          paths.direct++;
        cycles = edges_between(entry.pass_at, entry.read_at) - entry.dispatch - (entry.lane_hold + 4);
        if (cycles > paths.read_max)
          paths.read_max = cycles;
        cycles = edges_between(entry.pass_at, at) - entry.dispatch - (entry.lane_hold + 4);
        if (cycles > paths.write_max)
          paths.write_max = cycles;
        return;
      end

      // otherwise the oldest hit of this bin whose read was due, if any
      foreach (paths.due[i]) begin
        if (paths.due[i].read_due > at)
          break;
        if (paths.due[i].bank == bank && paths.due[i].bin == bin) begin
          index = i;
          break;
        end
      end
      if (index < 0)
        return;
      entry = paths.due[index];
      paths.due.delete(index);
      if (entry.read_seen) begin
        read_at = entry.read_at;
      end else if (read_before(entry, at, read_at)) begin
        fail($sformatf("count_read: %s read at edge %0d after its pass's word-0 read, expected at %0d",
                       hit_name(entry), edges_between(entry.pass_at, read_at), read_edges(entry)));
      end else begin
        fail($sformatf("write_read: %s written with no read of it since its pass started", hit_name(entry)));
        return;
      end
      cycles = edges_between(read_at, at) - 1;
      if (cycles != WRITEBACK_EDGES)
        fail($sformatf("writeback: %s: read data register to write took %0d edges, must be %0d",
                       hit_name(entry), cycles, WRITEBACK_EDGES));
    endfunction

    // hits whose read or write did not come
    function void path_overdue(realtime now);
      int i;
      i = 0;
      while (i < paths.due.size()) begin
        increment_t entry;
        realtime read_at;
        entry = paths.due[i];
        if (entry.read_due > now)
          break;
        if (!entry.read_seen && now - entry.read_due > 8.5 * period_ns) begin
          paths.due.delete(i);
          if (read_before(entry, now, read_at))
            fail($sformatf("count_read: %s read at edge %0d after its pass's word-0 read, expected at %0d, and not written",
                           hit_name(entry), edges_between(entry.pass_at, read_at), read_edges(entry)));
          else
            fail($sformatf("count_read: %s not read at edge %0d after its pass's word-0 read, nor written",
                           hit_name(entry), read_edges(entry)));
          continue;
        end
        if (entry.read_seen && now - entry.read_at > (HIT_WRITE_EDGES + 0.5) * period_ns) begin
          paths.due.delete(i);
          fail($sformatf("writeback: %s not written within %0d edges of its read", hit_name(entry), HIT_WRITE_EDGES));
          continue;
        end
        i++;
      end
    endfunction

    function void path_events();
      while (mte_check_pkg::port_events.size() > 0) begin
        mte_check_pkg::port_event_t entry;
        entry = mte_check_pkg::port_events.pop_front();
        if (paths.paused)
          continue;
        case (entry.kind)
          mte_check_pkg::BUFFER_READ:
            if (entry.address == 0)
              pass_start(entry.unit, entry.at);
          mte_check_pkg::COUNTER_READ:
            counter_read(entry.unit, entry.address, entry.at);
          default:
            counter_write(entry.unit, entry.address, entry.at);
        endcase
      end
      if (!paths.paused)
        path_overdue($realtime);
    endfunction

    task path_monitor();
      forever begin
        @(negedge pins.clk_core);
        path_events();
      end
    endtask

    // Each increment gives the segment and hit paths together: the edges
    // from word 0's buffer read to the counter read or write, less the
    // segment's dispatch cycle in the pass and the lane's N + 4 edges.
    function void report_paths();
      if (paths.increments > 0) begin
        $display("FIGURE writeback_cycles %0d", paths.writeback_max);
        $display("FIGURE segment_and_hit_read_cycles %0d", paths.read_max);
        $display("FIGURE segment_and_hit_path_cycles %0d", paths.write_max);
      end
      info($sformatf("macro pins: pass 0 of %0d records, %0d counter increments on time, %0d of them for segments that waited for no lane",
                     paths.passes, paths.increments, paths.direct));
      expect_true(paths.increments > 0, "macro pins: no counter increment measured in this run");
    endfunction

    // ========================================================================
    //  Result poller
    // ========================================================================
    // Software's view of the engine: RESULT is read every few cycles, and
    // each step of RESULT.RECORDS is matched to the next closed record.
    task poller();
      forever begin
        state.poll_idle = 1;
        core_cycles(12);
        if (state.poll_enable) begin
          bit [31:0] result;
          bit [31:0] last_record;
          bit [1:0] response;
          bit lost;
          int steps;
          state.poll_idle = 0;
          axi_read(ADDR_RESULT, result, response, lost);
          steps = int'(result[31:16] - state.poll_seen);
          if (state.poll_enable && !lost && response == RESP_OKAY && steps != 0) begin
            mte_record record;
            if (steps > model.pending.size()) begin
              fail($sformatf("RESULT.RECORDS went from %0d to %0d with %0d records closed",
                             state.poll_seen, result[31:16], model.pending.size()));
              steps = model.pending.size();
            end
            for (int i = 0; i < steps; i++) begin
              record = model.pending.pop_front();
              model.finish(record);
            end
            state.poll_seen = result[31:16];
            if (steps > 1)
              state.results_skipped += steps - 1;
            if (record != null) begin
              state.results_checked++;
              expect_true(result[7:0] == record.scale && result[8],
                          $sformatf("record %0d (offset %0d, %0d words): RESULT 0x%08h, model SCALE 0x%02h",
                                    record.serial, record.offset, record.words.size(), result, record.scale));
              info($sformatf("record %0d: offset %4d, %3d words, %4d segments, SCALE 0x%02h",
                             record.serial, record.offset, record.words.size(), record.segment_count, result[7:0]));
              if (steps == 1) begin
                axi_read(ADDR_LAST_RECORD, last_record, response, lost);
                if (!lost && state.poll_enable)
                  expect_true(response == RESP_OKAY && last_record == model.last_record_word(),
                              $sformatf("record %0d: LAST_RECORD 0x%08h, model 0x%08h",
                                        record.serial, last_record, model.last_record_word()));
              end
            end
          end
        end
      end
    endtask

    task pause_poller();
      state.poll_enable = 0;
      while (!state.poll_idle)
        core_edge();
    endtask

    task resume_poller();
      state.poll_seen = model.records_finished;
      state.poll_enable = 1;
    endtask

    // ========================================================================
    //  Engine control
    // ========================================================================
    task wait_clear_done();
      bit [31:0] status;
      bit [1:0] response;
      bit lost;
      longint start;
      start = state.cycle;
      do begin
        axi_read(ADDR_STATUS, status, response, lost);
        if (state.cycle - start > 3000)
          abort_run("STATUS.CLEARING did not fall within 3000 cycles");
      end while (lost || response != RESP_OKAY || status[STATUS_CLEARING]);
    endtask

    // stream drained and every closed record reported
    task wait_records(int limit);
      longint start;
      start = state.cycle;
      while (state.stream_queue.size() > 0 || model.pending.size() > 0) begin
        core_cycles(16);
        if (state.cycle - start > limit) begin
          fail($sformatf("records not finished after %0d cycles: %0d words queued, %0d records pending",
                         limit, state.stream_queue.size(), model.pending.size()));
          return;
        end
      end
      core_cycles(40);
    endtask

    task wait_idle();
      bit [31:0] status;
      longint start;
      start = state.cycle;
      do begin
        read_register(ADDR_STATUS, status);
        if (state.cycle - start > 200000)
          abort_run("STATUS.IDLE did not rise");
      end while (!status[STATUS_IDLE] || status[STATUS_CLEARING]);
    endtask

    task load_mask(mte_mask mask);
      write_register(ADDR_MASK_SIZE, 32'(mask.vertex_count));
      for (int i = 0; i < VERTICES; i++)
        write_register(ADDR_VERTEX + 14'(4 * i), mask.vertex_word(i));
      for (int k = 0; k < REGIONS; k++)
        write_register(ADDR_CENTRE + 14'(4 * k), mask.centre_word(k));
    endtask

    // disable, let stored records finish, and load a mask
    task change_mask(mte_mask mask, bit [31:0] control);
      wait_records(400000);
      write_register(ADDR_CTRL, 32'h0);
      wait_records(400000);
      wait_idle();
      load_mask(mask);
      write_register(ADDR_CTRL, control);
    endtask

    // A lane holds a segment for N cycles and the former gives one segment
    // a cycle, so a counted pass of S segments dispatches its last within
    // max(S - 1, N * ceil((S - 1) / 4)) cycles of its first. Over all passes
    // that is max(1, N / 4) cycles a segment, plus N cycles a pass.
    task check_throughput(string label, output real figure);
      bit [31:0] perf_cycles;
      bit [31:0] perf_segments;
      int lane_hold;
      longint allowed;
      lane_hold = lane_cycles(model.mask().edges());
      read_register(ADDR_PERF_CYCLES, perf_cycles);
      read_register(ADDR_PERF_SEGMENTS, perf_segments);
      allowed = (longint'(perf_segments) * ((lane_hold > LANES) ? lane_hold : LANES) + LANES - 1) / LANES +
                longint'(lane_hold) * model.perf_passes_high;
      figure = (perf_segments != 0) ? real'(perf_cycles) / real'(perf_segments) : 0.0;
      check(perf_segments >= model.perf_segments_low && perf_segments <= model.perf_segments_high,
            $sformatf("%s: PERF_SEGMENTS %0d within %0d to %0d", label, perf_segments,
                      model.perf_segments_low, model.perf_segments_high));
      check(perf_cycles >= perf_segments && perf_cycles <= allowed,
            $sformatf("%s: PERF_CYCLES %0d, %0.4f cycles a segment; at most %0d with N = %0d",
                      label, perf_cycles, figure, allowed, lane_hold));
    endtask

    task check_status_registers(string label);
      bit [31:0] data;
      read_register(ADDR_ERRORS, data);
      check(data == model.errors_word(), $sformatf("%s: ERRORS 0x%08h, model 0x%08h", label, data, model.errors_word()));
      read_register(ADDR_RESULT, data);
      check(data == model.result_word(), $sformatf("%s: RESULT 0x%08h, model 0x%08h", label, data, model.result_word()));
      read_register(ADDR_LAST_RECORD, data);
      check(data == model.last_record_word(),
            $sformatf("%s: LAST_RECORD 0x%08h, model 0x%08h", label, data, model.last_record_word()));
    endtask

    task check_irq(string label);
      bit [31:0] data;
      core_cycles(4);
      read_register(ADDR_IRQ_STATUS, data);
      check(data == model.irq_status_word(),
            $sformatf("%s: IRQ_STATUS 0x%08h, model 0x%08h", label, data, model.irq_status_word()));
      check(pins.irq === model.irq_expected(), $sformatf("%s: irq %b, expected %b", label, pins.irq, model.irq_expected()));
    endtask

    // ========================================================================
    //  Resets
    // ========================================================================
    task begin_reset(bit core, bit axi);
      if (core) begin
        pins.rst_core_n = 0;
        state.core_reset_at = state.cycle;
        model.reset();
        paths.flush();
        paths.paused = 1;
        state.disabled_at = -1;
        state.counters_block_from = state.cycle;
        state.counters_block_until = state.cycle + 1000000;
      end
      if (axi) begin
        pins.rst_axi_n = 0;
        state.axi_reset_at = state.cycle;
      end
    endtask

    task end_reset(bit core, bit axi);
      if (core) begin
        pins.rst_core_n = 1;
        state.core_reset_at = -1;
        paths.paused = 0;
        counters_block(state.cycle);
        state.disabled_at = state.cycle;
      end
      if (axi) begin
        pins.rst_axi_n = 1;
        state.axi_reset_at = -1;
      end
    endtask

    task power_on();
      pins.rst_core_n = 0;
      pins.rst_axi_n = 0;
      repeat (20)
        @(posedge pins.clk_core);
      #(drive_delay);
      pins.rst_core_n = 1;
      pins.rst_axi_n = 1;
      counters_block(state.cycle);
      state.disabled_at = state.cycle;
      core_cycles(4);
      state.checks_on = 1;
      mte_check_pkg::events_on = 1;
      wait_clear_done();
      resume_poller();
    endtask

    // ========================================================================
    //  Run 1: workload
    // ========================================================================
    task test_workload();
      real figure;
      int samples [$];

      info("sustained eye-diagram workload, 16-edge mask, five 512-word records back to back");
      load_mask(workload_mask());
      write_register(ADDR_COMMAND, 32'h1 << COMMAND_PERF_CLEAR);
      write_register(ADDR_CTRL, (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_IRQ_DONE_EN));

      for (int r = 0; r < 5; r++) begin
        int offset;
        offset = 1280 + random.range(-48, 48);
        eye_samples(random, offset, 3 * RECORD_WORDS, random.range(0, 3), samples);
        push_samples(samples, offset, 0);
      end
      wait_records(400000);

      check(state.results_checked + state.results_skipped == 5, $sformatf("five records finished, %0d results checked", state.results_checked));
      check_status_registers("workload");
      check_irq("workload");

      check_throughput("workload", figure);
      $display("FIGURE cycles_per_segment %0.4f", figure);

      // Lane checkers are bound only in the extra bench, and the top's
      // mutant builds flatten the lanes, so only some builds measure here
      if (mte_check_pkg::ports_visible())
        check(mte_check_pkg::all_measured(), "segment and hit latencies at the lane ports measured");
      else
        info("latencies at the lane ports not measured: no lane checker bound");

      check_all_counters("workload");
    endtask

    // ========================================================================
    //  Run 2: geometry
    // ========================================================================
    // One-word records at an offset of 7 modulo 8, so that each of the two
    // segments sits alone in its bin. Expected regions are worked by hand.
    task geometry_case(string name, int offset, int y0, int y1, int y2,
                       bit [2:0] first_regions, bit [2:0] second_regions);
      int samples [$];
      mte_record record;
      int bin_list [$];
      samples = '{y0, y1, y2};
      push_samples(samples, offset, 0);
      wait_records(20000);
      record = model.live[model.live.size() - 1];
      if (record.segment_count > 0)
        check(record.segment_hits[0] == first_regions,
              $sformatf("model, %s: segment (%0d,%0d)-(%0d,%0d) hits %03b, by hand %03b",
                        name, offset, y0, offset + 1, y1, record.segment_hits[0], first_regions));
      if (record.segment_count > 1)
        check(record.segment_hits[1] == second_regions,
              $sformatf("model, %s: segment (%0d,%0d)-(%0d,%0d) hits %03b, by hand %03b",
                        name, offset + 1, y1, offset + 2, y2, record.segment_hits[1], second_regions));
      bin_list.push_back(offset >> 3);
      if (offset + 1 <= SCREEN_LAST)
        bin_list.push_back((offset + 1) >> 3);
      check_bins(bin_list, $sformatf("engine, %s", name));
    endtask

    task geometry_record(string name, int offset, int samples [$], int expected_scale);
      mte_record record;
      push_samples(samples, offset, 0);
      wait_records(200000);
      record = model.live[model.live.size() - 1];
      if (expected_scale >= 0)
        check(record.scale == 8'(expected_scale),
              $sformatf("model, %s: SCALE 0x%02h, by hand 0x%02h", name, record.scale, expected_scale));
      check_status_registers(name);
    endtask

    task test_geometry();
      int samples [$];
      int bin_list [$];
      bit [31:0] control;
      real figure;
      mte_record record;
      control = 32'h1 << CTRL_ENABLE;

      // square, rectangle, right-edge rectangle
      info("mask 0: square (1000..1200, 400..600), rectangle (1800..2300, 500..700), x >= 4000");
      change_mask(geometry_mask(0), control);
      geometry_case("crossing with both endpoints outside", 1095, 300, 700, 700, 3'b001, 3'b000);
      geometry_case("touching the vertex (1000,400)", 999, 300, 400, 300, 3'b001, 3'b001);
      geometry_case("passing the vertex (1200,600) outside", 1199, 700, 601, 601, 3'b000, 3'b000);
      geometry_case("endpoints inside", 1103, 500, 510, 510, 3'b001, 3'b001);
      geometry_case("endpoint on the bottom edge", 1111, 300, 400, 300, 3'b001, 3'b001);
      geometry_case("flat on the bottom edge", 1119, 400, 400, 400, 3'b001, 3'b001);
      geometry_case("flat on the bottom edge's line, outside", 1399, 400, 400, 400, 3'b000, 3'b000);
      geometry_case("flat on the line of edge (2300,700)-(1800,700), outside", 1399, 700, 700, 700, 3'b000, 3'b000);
      geometry_case("flat on that line, reaching the vertex (1800,700)", 1799, 700, 700, 700, 3'b010, 3'b010);
      geometry_case("flat on that line, short of the vertex", 1791, 700, 700, 700, 3'b000, 3'b000);
      geometry_case("flat on the top edge, inside", 2047, 700, 700, 700, 3'b010, 3'b010);
      write_register(ADDR_COMMAND, 32'h1 << COMMAND_PERF_CLEAR);
      geometry_case("screen edge, bins 510 and 511", 4087, 500, 500, 500, 3'b100, 3'b100);
      geometry_case("screen edge, x0 = 4094 issued, 4095 dropped", 4094, 500, 500, 500, 3'b100, 3'b100);

      samples = '{500, 500, 500, 500, 500, 500};
      geometry_record("screen edge, offset 4090, five segments", 4090, samples, -1);
      record = model.live[model.live.size() - 1];
      check(record.segment_count == 5, $sformatf("model: offset 4090, two words: %0d segments, by hand 5", record.segment_count));
      samples = '{500, 500, 500};
      geometry_record("screen edge, offset 4093", 4093, samples, -1);
      record = model.live[model.live.size() - 1];
      check(record.segment_count == 2, $sformatf("model: offset 4093: %0d segments, by hand 2", record.segment_count));
      geometry_record("screen edge, offset 4095, no segment", 4095, samples, 8'hFF);
      record = model.live[model.live.size() - 1];
      check(record.segment_count == 0, $sformatf("model: offset 4095: %0d segments, by hand 0", record.segment_count));
      bin_list = '{510, 511};
      check_bins(bin_list, "screen edge bins");
      check_throughput("passes cut by the screen edge", figure);
      check(model.count_closed[2][510] == 1 && model.count_closed[2][511] == 9,
            $sformatf("by hand: COUNT2[510] = 1 and COUNT2[511] = 9, model %0d and %0d",
                      model.count_closed[2][510], model.count_closed[2][511]));

      // point, line, triangle and an ignored fourth polygon
      info("mask 1: point (504,500), line (600..700, 300), triangle, ignored fourth polygon");
      change_mask(geometry_mask(1), control);
      geometry_case("through the one-vertex polygon", 503, 400, 500, 600, 3'b001, 3'b001);
      geometry_case("crossing the two-vertex polygon", 639, 200, 400, 400, 3'b010, 3'b000);
      geometry_case("inside the triangle", 847, 250, 250, 250, 3'b100, 3'b100);
      geometry_case("clear of every region", 1503, 500, 500, 500, 3'b000, 3'b000);

      // saturation at s near 2
      info("mask 2: vertices that saturate at s near 2");
      change_mask(geometry_mask(2), control);
      samples.delete();
      for (int i = 0; i < 768; i++)
        samples.push_back((i % 64) * 16);
      geometry_record("saturated vertices, sawtooth over x 0..767", 0, samples, 8'hFF);
      bin_list.delete();
      for (int b = 0; b < 96; b += 8)
        bin_list.push_back(b);
      check_bins(bin_list, "saturation bins");

      // non-convex case
      info("mask 3: non-convex case, centre (2000,500), samples at y = 445 from x = 2040 to 2159");
      change_mask(geometry_mask(3), control);
      samples.delete();
      for (int i = 0; i < 120; i++)
        samples.push_back(445);
      geometry_record("non-convex", 2040, samples, -1);
      record = model.live[model.live.size() - 1];
      check(record.scale >= 8'h2E && record.scale <= 8'h32,
            $sformatf("model, non-convex: SCALE 0x%02h = %0.4f, near 0.38", record.scale, real'(record.scale) / 128.0));
      check(record.hits[0][255] == 8 && record.hits[0][269] == 7,
            $sformatf("model, non-convex: pass-0 hits in bins 255 and 269 are %0d and %0d, by hand 8 and 7",
                      record.hits[0][255], record.hits[0][269]));
      bin_list.delete();
      for (int b = 255; b <= 269; b++)
        bin_list.push_back(b);
      check_bins(bin_list, "non-convex bins");

      // floor below s = 1
      info("mask 4: floor rounding of V - C = -1 below s = 1");
      change_mask(geometry_mask(4), control);
      samples.delete();
      for (int i = 0; i < 261; i++)
        samples.push_back(500);
      geometry_record("floor rounding", 1990, samples, 8'h7F);

      // no vertices
      info("mask 5: NV = 0");
      change_mask(geometry_mask(5), control);
      samples = '{0, 1023, 0, 1023, 0, 1023};
      geometry_record("empty mask", 2000, samples, 8'hFF);

      check_all_counters("geometry");
    endtask

    // ========================================================================
    //  Run 3: counters
    // ========================================================================
    task check_pattern_bins(int pattern_bins [5], int records, string label);
      // by hand: four hits in a pattern bin on its own line, eight in the last
      for (int k = 0; k < REGIONS; k++) begin
        check(model.count_closed[k][pattern_bins[k]] == 32'(4 * records),
              $sformatf("%s, by hand: bank %0d bin %0d holds %0d, expected %0d",
                        label, k, pattern_bins[k], model.count_closed[k][pattern_bins[k]], 4 * records));
        check(model.count_closed[k][pattern_bins[3]] == 32'(4 * records),
              $sformatf("%s, by hand: bank %0d bin %0d holds %0d, expected %0d",
                        label, k, pattern_bins[3], model.count_closed[k][pattern_bins[3]], 4 * records));
        check(model.count_closed[k][pattern_bins[4]] == 32'(8 * records),
              $sformatf("%s, by hand: bank %0d bin %0d holds %0d, expected %0d",
                        label, k, pattern_bins[4], model.count_closed[k][pattern_bins[4]], 8 * records));
      end
    endtask

    task test_counters();
      int samples [$];
      int pattern_bins [5];
      int bin_list [$];
      bit [31:0] control;
      bit [31:0] value;
      bit okay;
      int mid_increment;
      int reads;
      real figure;
      bit [31:0] previous [REGIONS][BINS];

      control = 32'h1 << CTRL_ENABLE;

      // spacing at one segment a cycle
      info("hits 1, 2 and 3 segments apart on one bin per bank; line mask, E = 6, one segment a cycle");
      load_mask(line_mask(0));
      write_register(ADDR_CTRL, control);
      counter_pattern(40, samples, pattern_bins);
      push_samples(samples, 8 * 40, 0);
      push_samples(samples, 8 * 40, 0);
      wait_records(40000);
      check_throughput("E = 6", figure);
      check_pattern_bins(pattern_bins, 2, "E = 6");
      for (int i = 0; i < 14; i++)
        bin_list.push_back(40 + i);
      check_bins(bin_list, "spacing at E = 6");

      // spacing at one segment in two
      info("the same records on collinear lines, E = 16");
      change_mask(line_mask(1), control);
      write_register(ADDR_COMMAND, 32'h1 << COMMAND_PERF_CLEAR);
      push_samples(samples, 8 * 40, 0);
      wait_records(40000);
      check_throughput("E = 16", figure);
      check_pattern_bins(pattern_bins, 3, "E = 16");
      check_bins(bin_list, "spacing at E = 16");

      // requested clear and saturation
      info("clear to 0xFFFFFFFA, then count past 0xFFFFFFFF");
      change_mask(line_mask(0), control);
      write_register(ADDR_CLEAR_VALUE, 32'hFFFF_FFFA);
      write_expect(ADDR_COMMAND, 32'h1 << COMMAND_CLEAR, 4'hF, RESP_OKAY, "COMMAND.CLEAR while idle");
      read_counter(1, 7, value, okay);
      check(!okay, "counter read during the clear ends with SLVERR");
      read_register(ADDR_STATUS, value);
      check(value[STATUS_CLEARING], $sformatf("STATUS.CLEARING set during the clear (STATUS 0x%08h)", value));
      wait_clear_done();
      push_samples(samples, 8 * 40, 0);
      wait_records(40000);
      check(model.count_closed[0][pattern_bins[0]] == 32'hFFFF_FFFE,
            "by hand: four hits on 0xFFFFFFFA give 0xFFFFFFFE");
      check(model.count_closed[0][pattern_bins[4]] == 32'hFFFF_FFFF,
            "by hand: eight hits on 0xFFFFFFFA saturate");
      push_samples(samples, 8 * 40, 0);
      wait_records(40000);
      check(model.count_closed[0][pattern_bins[0]] == 32'hFFFF_FFFF,
            "by hand: eight hits on 0xFFFFFFFA saturate across records");
      check_all_counters("saturation");

      // reads against increments
      info("AXI reads of bins being incremented in pass 0");
      write_register(ADDR_CLEAR_VALUE, 32'h0);
      write_register(ADDR_COMMAND, 32'h1 << COMMAND_CLEAR);
      wait_clear_done();
      for (int k = 0; k < REGIONS; k++)
        for (int b = 0; b < BINS; b++)
          previous[k][b] = 0;
      samples.delete();
      for (int i = 0; i < 3 * RECORD_WORDS; i++)
        samples.push_back((i % 2) ? 1000 : 20);
      for (int r = 0; r < 4; r++)
        push_samples(samples, 0, 0);
      mid_increment = 0;
      reads = 0;
      begin
        int bin;
        int region;
        bin = 0;
        region = 0;
        while (state.stream_queue.size() > 0 || model.pending.size() > 0) begin
          read_counter(region, bin, value, okay);
          reads++;
          if (okay) begin
            expect_true(value >= previous[region][bin],
                        $sformatf("COUNT%0d[%0d] went back from %0d to %0d", region, bin, previous[region][bin], value));
            previous[region][bin] = value;
            if (value % 8 != 0)
              mid_increment++;
          end

          // a bin that no record reaches, so that data of another read shows
          read_counter((region + 1) % REGIONS, 192 + (reads % 320), value, okay);
          region = (region + 1) % REGIONS;
          bin = (bin + 1) % 192;
        end
      end
      info($sformatf("%0d counter reads during the records, %0d caught a bin between increments", reads, mid_increment));
      check(mid_increment > 0, "some reads returned a bin part way through its eight increments");
      wait_records(100000);
      check_all_counters("reads against increments");
    endtask

    // ========================================================================
    //  Run 4: framing
    // ========================================================================
    task push_raw(bit [31:0] word, int offset);
      bit [31:0] words [$];
      words.push_back(word);
      push_words(words, offset, 0);
    endtask

    function bit [31:0] sample_word(int y, bit first, bit last);
      bit [31:0] word;
      word = {last, first, 10'(y), 10'(y + 1), 10'(y + 2)};
      return word;
    endfunction

    task test_framing();
      bit [31:0] words [$];
      int samples [$];
      bit [31:0] control;

      control = (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_IRQ_ERROR_EN);
      load_mask(geometry_mask(0));
      write_register(ADDR_CTRL, control);

      info("three orphan words after enable");
      for (int i = 0; i < 3; i++)
        push_raw(sample_word(500, 0, 0), 0);
      wait_records(2000);
      check_register(ADDR_ERRORS, model.errors_word(), "ERRORS after three orphans");
      check_irq("orphans");
      write_register(ADDR_IRQ_STATUS, 32'h2);
      check_irq("ERROR cleared by W1C");

      info("record restarted by FIRST, then closed");
      for (int i = 0; i < 4; i++)
        push_raw(sample_word(500, i == 0, 0), 1100);
      push_raw(sample_word(450, 1, 0), 1200);
      push_raw(sample_word(460, 0, 0), 1300);
      push_raw(sample_word(470, 0, 1), 1400);
      wait_records(20000);
      check_status_registers("restart");
      check(model.last_words == 3, "by hand: the restarted record holds three words");

      info("repeated LAST and missing FIRST");
      push_raw(sample_word(500, 1, 1), 1000);
      push_raw(sample_word(500, 0, 1), 1000);
      push_raw(sample_word(500, 0, 0), 1000);
      wait_records(20000);
      check_status_registers("repeated LAST");

      info("single-word record and smp_offset taken only with FIRST");
      state.stream_junk = 1;
      push_raw(sample_word(510, 1, 0), 1050);
      push_raw(sample_word(520, 0, 0), 3000);
      push_raw(sample_word(530, 0, 1), 200);
      push_raw(sample_word(540, 1, 1), 1190);
      wait_records(20000);
      state.stream_junk = 0;
      check_status_registers("offset with FIRST");

      info("512-word record with LAST, then a 513-word record");
      samples.delete();
      for (int i = 0; i < 3 * RECORD_WORDS; i++)
        samples.push_back(100 + (i % 700));
      pack_record(samples, words);
      push_words(words, 100, 0);
      words[RECORD_WORDS - 1][WORD_LAST] = 0;
      push_words(words, 200, 0);
      push_raw(sample_word(500, 0, 1), 0);
      wait_records(200000);
      check_status_registers("513 words");
      check(model.overflow == 1 && model.last_words == 512, "by hand: one overflow, record of 512 words");

      info("orphan and restart counts saturate at 255");
      for (int i = 0; i < 300; i++)
        push_raw(sample_word(500, 0, 0), 0);
      for (int i = 0; i < 260; i++)
        push_raw(sample_word(500, 1, 0), 1000);
      push_raw(sample_word(500, 0, 1), 1000);
      wait_records(40000);
      check_status_registers("saturated errors");
      check(model.orphan == 255 && model.restart == 255, "by hand: ORPHAN and RESTART at 255");
      check_irq("saturated errors");

      info("ENABLE cleared with an open record, then set again");
      push_raw(sample_word(500, 1, 0), 1000);
      push_raw(sample_word(500, 0, 0), 1000);
      wait_records(2000);
      write_register(ADDR_CTRL, 32'h0);
      core_cycles(8);
      write_register(ADDR_CTRL, control);
      push_raw(sample_word(500, 0, 1), 1000);
      push_raw(sample_word(500, 1, 1), 1000);
      wait_records(20000);
      check_status_registers("open record dropped on disable");

      info("COMMAND.ERRORS_CLEAR");
      write_register(ADDR_COMMAND, 32'h1 << COMMAND_ERRORS_CLEAR);
      check_register(ADDR_ERRORS, 32'h0, "ERRORS after ERRORS_CLEAR");
      write_register(ADDR_IRQ_STATUS, 32'h3);
      check_irq("W1C of both bits");

      check_all_counters("framing");

      test_overflow_flag();
    endtask

    // ------------------------------------------------------------------------
    //  IRQ_STATUS.OVERFLOW
    // ------------------------------------------------------------------------
    // Records at offset 4095 give no segment, so their passes are short
    task push_full_record(int count, bit last);
      bit [31:0] words [$];
      for (int i = 0; i < count; i++)
        words.push_back(sample_word(500, i == 0, last && i == count - 1));
      push_words(words, SCREEN_LAST, 0);
    endtask

    function longint last_closed_at();
      return model.live[model.live.size() - 1].closed_at;
    endfunction

    // Cycles from the word that closes a record at 512 words to the rise of
    // irq, with irq low before and one enable set
    task overflow_to_irq(string label, output int cycles);
      longint rose_before;
      int overflows;
      rose_before = state.irq_rose_at;
      overflows = model.overflow;
      push_full_record(RECORD_WORDS, 0);
      wait_records(20000);
      cycles = (state.irq_rose_at != rose_before) ? int'(state.irq_rose_at - last_closed_at()) : -1;
      check(model.overflow == overflows + ((overflows < 255) ? 1 : 0) && cycles >= 0,
            $sformatf("%s: irq rose %0d cycles after the 512th word was taken", label, cycles));
    endtask

    task test_overflow_flag();
      bit [31:0] control;
      int error_event;
      int overflow_event;
      int saturated_event;
      int enable_rise [3];
      int enable_fall [3];
      int clear_fall [3];
      int stays_up;
      string names [3];
      names = '{"DONE", "ERROR", "OVERFLOW"};

      info("OVERFLOW kept by a W1C of DONE and ERROR, cleared by a W1C of bit 2");
      check_irq("OVERFLOW after the 513-word record");
      write_register(ADDR_IRQ_STATUS, 32'h1 << IRQ_OVERFLOW);
      check_irq("W1C of OVERFLOW");

      info("no OVERFLOW from orphan words, a restart or a 512-word record with LAST");
      control = (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_IRQ_OVERFLOW_EN);
      write_register(ADDR_CTRL, control);
      push_raw(sample_word(500, 0, 0), 0);
      push_raw(sample_word(500, 0, 0), 0);
      wait_records(2000);
      check_irq("orphan words with IRQ_OVERFLOW_EN");
      write_register(ADDR_IRQ_STATUS, 32'h1 << IRQ_ERROR);
      push_raw(sample_word(500, 1, 0), 1000);
      push_raw(sample_word(500, 1, 0), 1000);
      push_raw(sample_word(500, 0, 1), 1000);
      wait_records(20000);
      check_irq("restart with IRQ_OVERFLOW_EN");
      write_register(ADDR_IRQ_STATUS, 32'h7);
      push_full_record(RECORD_WORDS, 1);
      wait_records(20000);
      check_irq("512 words with LAST and IRQ_OVERFLOW_EN");
      check(model.last_words == RECORD_WORDS && !model.irq_overflow && !model.irq_error,
            "by hand: a 512-word record closed by LAST, no error");
      write_register(ADDR_IRQ_STATUS, 32'h7);

      // The overflow sets ERROR and OVERFLOW in one cycle, so both terms
      // must raise irq after the same number of cycles.
      info("irq on ERROR alone, then on OVERFLOW alone, from one kind of event");
      write_register(ADDR_CTRL, (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_IRQ_ERROR_EN));
      overflow_to_irq("ERROR term", error_event);
      check_irq("overflow with IRQ_ERROR_EN alone");
      write_register(ADDR_CTRL, 32'h1 << CTRL_ENABLE);
      write_register(ADDR_IRQ_STATUS, 32'h7);
      write_register(ADDR_CTRL, control);
      check_irq("IRQ_OVERFLOW_EN with IRQ_STATUS clear");
      overflow_to_irq("OVERFLOW term", overflow_event);
      check_irq("overflow with IRQ_OVERFLOW_EN alone");
      check(overflow_event == error_event,
            $sformatf("irq rose %0d cycles after the 512th word on OVERFLOW, %0d on ERROR", overflow_event, error_event));

      // Bus reads of the poller would delay the writes that are timed
      info("enables and W1C of each term timed against the others");
      pause_poller();
      check_irq("DONE, ERROR and OVERFLOW set, only IRQ_OVERFLOW_EN");
      irq_edge_after(ADDR_CTRL, 32'h1 << CTRL_ENABLE, 0, enable_fall[2]);
      for (int term = 0; term < 2; term++) begin
        irq_edge_after(ADDR_CTRL, (32'h1 << CTRL_ENABLE) | (32'h1 << (CTRL_IRQ_DONE_EN + term)), 1, enable_rise[term]);
        irq_edge_after(ADDR_CTRL, 32'h1 << CTRL_ENABLE, 0, enable_fall[term]);
      end
      irq_edge_after(ADDR_CTRL, control, 1, enable_rise[2]);
      for (int term = 0; term < 3; term++) begin
        write_register(ADDR_CTRL, (32'h1 << CTRL_ENABLE) | (32'h1 << (CTRL_IRQ_DONE_EN + term)));
        core_cycles(8);
        irq_edge_after(ADDR_IRQ_STATUS, 32'h1 << term, 0, clear_fall[term]);
      end
      for (int term = 0; term < 3; term++)
        info($sformatf("%-8s enable to irq rise %0d, enable off to fall %0d, W1C to fall %0d cycles",
                       names[term], enable_rise[term], enable_fall[term], clear_fall[term]));
      check(enable_rise[2] == enable_rise[0] && enable_rise[2] == enable_rise[1] && enable_rise[2] > 0,
            $sformatf("CTRL write to irq rise: OVERFLOW %0d, DONE %0d, ERROR %0d cycles",
                      enable_rise[2], enable_rise[0], enable_rise[1]));
      check(enable_fall[2] == enable_fall[0] && enable_fall[2] == enable_fall[1] && enable_fall[2] > 0,
            $sformatf("CTRL write to irq fall: OVERFLOW %0d, DONE %0d, ERROR %0d cycles",
                      enable_fall[2], enable_fall[0], enable_fall[1]));
      check(clear_fall[2] == clear_fall[0] && clear_fall[2] == clear_fall[1] && clear_fall[2] > 0,
            $sformatf("W1C to irq fall: OVERFLOW %0d, DONE %0d, ERROR %0d cycles",
                      clear_fall[2], clear_fall[0], clear_fall[1]));
      resume_poller();
      check_irq("every bit cleared by its own W1C");

      info("ERROR and OVERFLOW both enabled, one cleared and then the other, in both orders");
      write_register(ADDR_CTRL, control | (32'h1 << CTRL_IRQ_ERROR_EN));
      for (int order = 0; order < 2; order++) begin
        int first;
        int second;
        int fall;
        longint fell_before;
        first = order ? IRQ_OVERFLOW : IRQ_ERROR;
        second = order ? IRQ_ERROR : IRQ_OVERFLOW;
        overflow_to_irq($sformatf("both terms, order %0d", order), stays_up);
        write_register(ADDR_IRQ_STATUS, 32'h1 << IRQ_DONE);
        pause_poller();
        fell_before = state.irq_fell_at;
        write_register(ADDR_IRQ_STATUS, 32'h1 << first);
        core_cycles(16);
        check(pins.irq === 1'b1 && state.irq_fell_at == fell_before,
              $sformatf("%s cleared, %s set: irq %b, %s", names[first], names[second], pins.irq,
                        choose(state.irq_fell_at == fell_before, "held", "fell on the way")));
        irq_edge_after(ADDR_IRQ_STATUS, 32'h1 << second, 0, fall);
        check(fall == clear_fall[1],
              $sformatf("%s cleared last: irq fell %0d cycles after the W1C, %0d for one term", names[second], fall, clear_fall[1]));
        resume_poller();
        check_irq($sformatf("%s then %s cleared", names[first], names[second]));
      end

      test_overflow_clear_sweep(control, overflow_event, clear_fall[2]);

      info("OVERFLOW with ERRORS.OVERFLOW saturated at 255");
      write_register(ADDR_CTRL, 32'h1 << CTRL_ENABLE);
      while (model.overflow < 255) begin
        int records;
        records = 255 - model.overflow;
        repeat (records)
          push_full_record(RECORD_WORDS, 0);
        wait_records(600 * records + 20000);
      end
      check_status_registers("ERRORS.OVERFLOW at 255");
      write_register(ADDR_IRQ_STATUS, 32'h7);
      write_register(ADDR_CTRL, control);
      check_irq("IRQ_STATUS cleared with ERRORS.OVERFLOW at 255");
      overflow_to_irq("OVERFLOW term, count saturated", saturated_event);
      check_status_registers("overflow with ERRORS.OVERFLOW saturated");
      check_irq("overflow with ERRORS.OVERFLOW saturated");
      check(model.overflow == 255 && saturated_event == overflow_event,
            $sformatf("by hand: ERRORS.OVERFLOW stays 255, irq rose %0d cycles after the 512th word", saturated_event));
      write_register(ADDR_IRQ_STATUS, 32'h7);
      check_irq("W1C after the saturated overflow");
    endtask

    // The W1C of OVERFLOW is swept across the cycle in which a record closes
    // at 512 words. The event cycle and the write's cycle are both known from
    // the irq edges that they cause on their own, so that each point is
    // predicted exactly: a clear before or in the cycle of the event leaves
    // the bit set, a later one clears it.
    task test_overflow_clear_sweep(bit [31:0] control, int event_cycles, int clear_cycles);
      int failures_before;
      int outcomes [3];
      failures_before = state.failures;
      outcomes = '{0, 0, 0};
      info($sformatf("W1C of OVERFLOW swept across the overflow; irq follows the event by %0d and the W1C by %0d cycles",
                     event_cycles, clear_cycles));
      write_register(ADDR_CTRL, control);
      for (int delay = 0; delay < 10; delay++) begin
        longint issued_at;
        longint set_at;
        longint clear_at;
        longint rose_before;
        bit held;
        bit [31:0] data;
        string label;

        push_full_record(RECORD_WORDS - 1, 0);
        while (state.stream_queue.size() > 0)
          core_edge();
        wait_records(20000);
        pause_poller();
        rose_before = state.irq_rose_at;
        fork
          write_at(ADDR_IRQ_STATUS, 32'h1 << IRQ_OVERFLOW, issued_at);
          begin
            core_cycles(delay);
            push_raw(sample_word(500, 0, 0), SCREEN_LAST);
          end
        join
        core_cycles(16);
        set_at = last_closed_at() + event_cycles;
        clear_at = issued_at + clear_cycles;
        held = clear_at <= set_at;
        outcomes[(clear_at < set_at) ? 0 : ((clear_at == set_at) ? 1 : 2)]++;
        label = $sformatf("W1C at overflow %s %0d", choose(clear_at < set_at, "-", "+"),
                          (clear_at > set_at) ? clear_at - set_at : set_at - clear_at);
        expect_true(state.irq_rose_at != rose_before && state.irq_rose_at == set_at,
                    $sformatf("%s: irq rose at cycle %0d, expected %0d", label, state.irq_rose_at, set_at));
        if (held)
          expect_true(pins.irq === 1'b1 && state.irq_fell_at < set_at,
                      $sformatf("%s: irq %b, fell at cycle %0d; OVERFLOW must stay set", label, pins.irq, state.irq_fell_at));
        else
          expect_true(pins.irq === 1'b0 && state.irq_fell_at == clear_at,
                      $sformatf("%s: irq %b, fell at cycle %0d, expected %0d", label, pins.irq, state.irq_fell_at, clear_at));
        read_register(ADDR_IRQ_STATUS, data);
        expect_true(data[IRQ_OVERFLOW] == held && data[IRQ_ERROR],
                    $sformatf("%s: IRQ_STATUS 0x%08h, OVERFLOW must be %0d and ERROR 1", label, data, held));
        model.irq_overflow = held;
        resume_poller();
        write_register(ADDR_IRQ_STATUS, 32'h7);
      end
      wait_records(20000);
      check_irq("after the sweep");
      check(state.failures == failures_before && outcomes[0] > 0 && outcomes[1] > 0 && outcomes[2] > 0,
            $sformatf("W1C of OVERFLOW before the overflow %0d times, in its cycle %0d, after it %0d; every point as predicted",
                      outcomes[0], outcomes[1], outcomes[2]));
    endtask

    // ========================================================================
    //  Run 5: registers
    // ========================================================================
    task test_registers();
      bit [31:0] data;
      bit [31:0] status;
      bit [1:0] response;
      int samples [$];
      bit [13:0] unmapped [$];
      bit [13:0] read_only [$];
      mte_mask mask;

      info("values after reset");
      check_register(ADDR_ID, ID_VALUE, "ID");
      check_register(ADDR_ID + 14'h3, ID_VALUE, "ID read with address bits 1:0 set");
      check_register(ADDR_CTRL, 32'h0, "CTRL");
      check_register(ADDR_COMMAND, 32'h0, "COMMAND reads zero");
      check_register(ADDR_STATUS, 32'h1, "STATUS, idle");
      check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS");
      check_register(ADDR_MASK_SIZE, 32'h0, "MASK_SIZE");
      check_register(ADDR_RESULT, 32'h0, "RESULT");
      check_register(ADDR_ERRORS, 32'h0, "ERRORS");
      check_register(ADDR_PERF_CYCLES, 32'h0, "PERF_CYCLES");
      check_register(ADDR_PERF_SEGMENTS, 32'h0, "PERF_SEGMENTS");
      check_register(ADDR_LAST_RECORD, 32'h0, "LAST_RECORD");
      check_register(ADDR_CLEAR_VALUE, 32'h0, "CLEAR_VALUE");
      for (int i = 0; i < VERTICES; i++)
        check_known(ADDR_VERTEX + 14'(4 * i), 1);
      for (int k = 0; k < REGIONS; k++)
        check_known(ADDR_CENTRE + 14'(4 * k), 1);
      check_register(counter_address(2, 511), 32'h0, "COUNT2[511] after the reset clear");

      info("fields, unused bits and strobes");
      write_register(ADDR_CTRL, 32'hFFFF_FFF8);
      check_register(ADDR_CTRL, 32'h8, "CTRL keeps IRQ_OVERFLOW_EN and ignores bits 31:4");
      write_register(ADDR_CTRL, 32'h6);
      check_register(ADDR_CTRL, 32'h6, "CTRL interrupt enables");
      write_register(ADDR_CTRL, 32'h0);
      write_register(ADDR_CLEAR_VALUE, 32'h1234_5678);
      bus_write(ADDR_CLEAR_VALUE, 32'hAABB_CCDD, 4'b0101, RESP_OKAY, response);
      check_register(ADDR_CLEAR_VALUE, 32'h12BB_56DD, "CLEAR_VALUE after a write with strobes 0101");
      bus_write(ADDR_CLEAR_VALUE + 14'h2, 32'h0, 4'b0000, RESP_OKAY, response);
      check_register(ADDR_CLEAR_VALUE, 32'h12BB_56DD, "CLEAR_VALUE after a write with no strobe");
      write_register(ADDR_VERTEX + 14'd12, 32'hFFFF_FFFF);
      check_register(ADDR_VERTEX + 14'd12, 32'h8FFF_3FFF, "VERTEX 3 holds X, Y and LAST only");
      write_register(ADDR_CENTRE + 14'd8, 32'hFFFF_FFFF);
      check_register(ADDR_CENTRE + 14'd8, 32'h0FFF_3FFF, "CENTRE 2 holds X and Y only");
      write_register(ADDR_MASK_SIZE, 32'd16);
      write_expect(ADDR_MASK_SIZE, 32'd17, 4'hF, RESP_SLVERR, "MASK_SIZE of 17");
      write_expect(ADDR_MASK_SIZE, 32'd31, 4'hF, RESP_SLVERR, "MASK_SIZE of 31");
      check_register(ADDR_MASK_SIZE, 32'd16, "MASK_SIZE unchanged after refused writes");

      info("a read and a write of one register at once, order free");
      for (int delay = 0; delay < 4; delay++) begin
        bit [31:0] old_value;
        bit [31:0] new_value;
        bit [31:0] read_data;
        bit [1:0] read_response;
        bit lost;
        old_value = model.clear_value;
        new_value = 32'hCAFE_0000 | 32'(delay);
        fork
          bus_write(ADDR_CLEAR_VALUE, new_value, 4'hF, RESP_OKAY, response);
          begin
            repeat (delay)
              core_edge();
            axi_read(ADDR_CLEAR_VALUE, read_data, read_response, lost);
          end
        join
        check(read_response == RESP_OKAY && (read_data == old_value || read_data == new_value),
              $sformatf("read %0d cycles after a write: 0x%08h, old 0x%08h or new 0x%08h",
                        delay, read_data, old_value, new_value));
        check_register(ADDR_CLEAR_VALUE, new_value, "CLEAR_VALUE after both");
      end

      info("read-only registers and counters");
      read_only = '{ADDR_ID, ADDR_STATUS, ADDR_RESULT, ADDR_ERRORS, ADDR_PERF_CYCLES, ADDR_PERF_SEGMENTS,
                    ADDR_LAST_RECORD, counter_address(0, 5), counter_address(1, 511), counter_address(2, 0)};
      foreach (read_only[i])
        write_expect(read_only[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, $sformatf("write to read-only 0x%04h", read_only[i]));
      check_register(ADDR_ID, ID_VALUE, "ID unchanged");
      check_register(ADDR_RESULT, 32'h0, "RESULT unchanged");
      check_register(ADDR_ERRORS, 32'h0, "ERRORS unchanged");
      check_register(counter_address(0, 5), 32'h0, "COUNT0[5] unchanged");
      check_register(counter_address(1, 511), 32'h0, "COUNT1[511] unchanged");

      info("unmapped addresses");
      unmapped = '{14'h0030, 14'h00FC, 14'h0140, 14'h017C, 14'h018C, 14'h01FC, 14'h0200, 14'h0FFC, 14'h2800, 14'h3FFC};
      foreach (unmapped[i]) begin
        bit lost;
        axi_read(unmapped[i], data, response, lost);
        check(response == RESP_SLVERR && data == 0,
              $sformatf("read of unmapped 0x%04h: response %0d, data 0x%08h", unmapped[i], response, data));
        write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, $sformatf("write to unmapped 0x%04h", unmapped[i]));
      end
      check_known(ADDR_CTRL, 0);
      check_known(ADDR_CLEAR_VALUE, 0);
      check_known(ADDR_MASK_SIZE, 0);
      for (int i = 0; i < VERTICES; i++)
        check_known(ADDR_VERTEX + 14'(4 * i), 1);
      for (int k = 0; k < REGIONS; k++)
        check_known(ADDR_CENTRE + 14'(4 * k), 1);

      info("mask writes while enabled");
      mask = line_mask(0);
      load_mask(mask);
      write_register(ADDR_CTRL, 32'h1 << CTRL_ENABLE);
      write_expect(ADDR_VERTEX, 32'h0, 4'hF, RESP_SLVERR, "VERTEX 0 write while enabled");
      write_expect(ADDR_CENTRE + 14'd4, 32'h0, 4'hF, RESP_SLVERR, "CENTRE 1 write while enabled");
      write_expect(ADDR_MASK_SIZE, 32'd3, 4'hF, RESP_SLVERR, "MASK_SIZE write while enabled");
      check_known(ADDR_VERTEX, 0);
      check_known(ADDR_CENTRE + 14'd4, 0);
      check_known(ADDR_MASK_SIZE, 0);

      info("DONE interrupt, enable and W1C");
      samples = '{100, 900, 100, 900, 100, 900};
      push_samples(samples, 800, 0);
      wait_records(20000);
      check_irq("DONE without its enable");
      write_register(ADDR_CTRL, (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_IRQ_DONE_EN));
      check_irq("DONE with IRQ_DONE_EN");
      write_register(ADDR_IRQ_STATUS, 32'h0);
      check_irq("W1C of zero");
      write_register(ADDR_IRQ_STATUS, 32'h1);
      check_irq("W1C of DONE");
      info("ERROR interrupt");
      push_raw(sample_word(300, 0, 0), 0);
      wait_records(2000);
      check_irq("ERROR without its enable");
      write_register(ADDR_CTRL, (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_IRQ_ERROR_EN));
      check_irq("ERROR with IRQ_ERROR_EN");
      write_register(ADDR_IRQ_STATUS, 32'h3);
      check_irq("W1C of both");

      info("COMMAND.CLEAR while clearing and while busy");
      write_register(ADDR_CLEAR_VALUE, 32'h0000_0100);
      write_expect(ADDR_COMMAND, 32'h1 << COMMAND_CLEAR, 4'hF, RESP_OKAY, "COMMAND.CLEAR while idle");
      write_expect(ADDR_COMMAND, 32'h1 << COMMAND_CLEAR, 4'hF, RESP_SLVERR, "COMMAND.CLEAR while clearing");
      read_register(ADDR_STATUS, status);
      check(status[STATUS_CLEARING] && !pins.smp_ready, $sformatf("STATUS 0x%08h shows CLEARING, smp_ready %b", status, pins.smp_ready));
      wait_clear_done();
      samples.delete();
      for (int i = 0; i < 3 * RECORD_WORDS; i++)
        samples.push_back((i % 3 == 0) ? 900 : 100);
      push_samples(samples, 0, 0);
      push_raw(sample_word(300, 0, 0), 0);
      while (model.pending.size() == 0)
        core_edge();
      core_cycles(20);
      write_expect(ADDR_COMMAND, (32'h1 << COMMAND_CLEAR) | (32'h1 << COMMAND_ERRORS_CLEAR), 4'hF, RESP_SLVERR,
                   "COMMAND.CLEAR with ERRORS_CLEAR while busy");
      check_register(ADDR_ERRORS, 32'h0, "ERRORS_CLEAR carried out beside the refused clear");
      wait_records(100000);
      check_all_counters("no clear while busy");
      read_register(ADDR_PERF_SEGMENTS, data);
      check(data != 0, $sformatf("PERF_SEGMENTS %0d after a full record", data));
      write_register(ADDR_COMMAND, 32'h1 << COMMAND_PERF_CLEAR);
      check_register(ADDR_PERF_CYCLES, 32'h0, "PERF_CYCLES after PERF_CLEAR");
      check_register(ADDR_PERF_SEGMENTS, 32'h0, "PERF_SEGMENTS after PERF_CLEAR");

      test_disable_with_records();
      test_clear_against_record();
      test_overflow_registers();
    endtask

    task test_overflow_registers();
      bit [1:0] response;

      info("revision of release 1.6 and CTRL.IRQ_OVERFLOW_EN of release 1.5");
      check_register(ADDR_ID, ID_VALUE, "ID, revision 0x04");
      wait_records(20000);
      write_register(ADDR_CTRL, 32'h1 << CTRL_IRQ_OVERFLOW_EN);
      check_register(ADDR_CTRL, 32'h8, "CTRL.IRQ_OVERFLOW_EN alone");
      write_register(ADDR_CTRL, 32'hFFFF_FFF7);
      check_register(ADDR_CTRL, 32'h7, "CTRL bit 3 written to 0, bits 31:4 ignored");
      write_register(ADDR_CTRL, 32'hFFFF_FFFF);
      check_register(ADDR_CTRL, 32'hF, "CTRL with every bit written");
      bus_write(ADDR_CTRL, 32'h0, 4'b1110, RESP_OKAY, response);
      check_register(ADDR_CTRL, 32'hF, "CTRL after a write of zero without strobe 0");
      bus_write(ADDR_CTRL, 32'hFFFF_FFF1, 4'b0001, RESP_OKAY, response);
      check_register(ADDR_CTRL, 32'h1, "CTRL after a write of 0x1 with strobe 0 alone");
      write_register(ADDR_CTRL, (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_IRQ_OVERFLOW_EN));
      write_register(ADDR_IRQ_STATUS, 32'h7);
      check_irq("IRQ_OVERFLOW_EN with IRQ_STATUS clear");

      info("IRQ_STATUS.OVERFLOW against strobes and unused bits");
      push_full_record(RECORD_WORDS, 0);
      wait_records(20000);
      check_irq("a record closed at 512 words");
      bus_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 4'b1110, RESP_OKAY, response);
      check_irq("W1C of every bit without strobe 0");
      write_register(ADDR_IRQ_STATUS, 32'hFFFF_FFF8);
      check_irq("W1C of bits 31:3");
      write_register(ADDR_IRQ_STATUS, 32'h3);
      check_irq("W1C of DONE and ERROR");
      write_register(ADDR_IRQ_STATUS, 32'h1 << IRQ_OVERFLOW);
      check_irq("W1C of OVERFLOW");
      check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after the W1C of every bit");
    endtask

    // Disable with one record in its passes, one stored and one open.
    task test_disable_with_records();
      int samples [$];
      bit [31:0] status;
      int finished_before;
      int stored_at_disable;

      info("ENABLE cleared with a record in its passes, one stored and one open");
      change_mask(workload_mask(), 32'h1 << CTRL_ENABLE);
      for (int r = 0; r < 2; r++) begin
        eye_samples(random, 1300, 3 * RECORD_WORDS, 2, samples);
        push_samples(samples, 1300, 0);
      end
      eye_samples(random, 1300, 3 * 100, 0, samples);
      begin
        bit [31:0] words [$];
        pack_record(samples, words);
        words[words.size() - 1][WORD_LAST] = 0;
        push_words(words, 1300, 0);
      end

      // the third record opens only once the first has left its buffer
      while (state.stream_queue.size() > 0)
        core_edge();
      core_cycles(4);
      check(model.in_record && model.open_record.words.size() == 100 && model.pending.size() >= 1,
            $sformatf("record open with %0d words, %0d closed records waiting",
                      model.in_record ? model.open_record.words.size() : 0, model.pending.size()));
      read_register(ADDR_STATUS, status);
      check(status[STATUS_FILLING] && status[STATUS_BUSY] && status[5:4] != 0 && !status[STATUS_IDLE],
            $sformatf("STATUS 0x%08h: filling, busy, records stored, not idle", status));
      finished_before = model.records_finished;
      stored_at_disable = model.pending.size();
      write_register(ADDR_CTRL, 32'h0);
      read_register(ADDR_STATUS, status);
      check(!status[STATUS_IDLE] && !status[STATUS_FILLING],
            $sformatf("STATUS 0x%08h: open record dropped, not idle while records remain", status));
      write_expect(ADDR_VERTEX, 32'h0, 4'hF, RESP_SLVERR, "VERTEX 0 write while disabled but not idle");
      wait_records(200000);
      wait_idle();
      read_register(ADDR_STATUS, status);
      check(status[5:0] == 6'h01, $sformatf("STATUS 0x%08h: idle, nothing stored, nothing filling", status));
      check(model.records_finished == finished_before + stored_at_disable,
            $sformatf("%0d of %0d stored records finished with the old mask",
                      model.records_finished - finished_before, stored_at_disable));
      check_status_registers("disable with records");
      write_expect(ADDR_VERTEX, model.vertex_register[0], 4'hF, RESP_OKAY, "VERTEX 0 write once idle");

      info("new mask, a record after enable");
      load_mask(geometry_mask(0));
      write_register(ADDR_CTRL, 32'h1 << CTRL_ENABLE);
      samples = '{500, 500, 500, 500, 500, 500};
      push_samples(samples, 1100, 0);
      wait_records(20000);
      check_status_registers("record after enable");
    endtask

    // A clear request swept across the cycle in which a record closes.
    task test_clear_against_record();
      int okay_count;
      int error_count;
      int samples [$];
      int bin_list [$];

      info("COMMAND.CLEAR swept across the cycle of a record's last word");
      change_mask(line_mask(0), 32'h1 << CTRL_ENABLE);
      okay_count = 0;
      error_count = 0;
      samples = '{100, 900, 100, 900, 100, 900};
      for (int k = 0; k < 16; k++) begin
        bit [1:0] response;
        write_register(ADDR_CLEAR_VALUE, 32'h100 * (k + 1));
        fork
          bus_write(ADDR_COMMAND, 32'h1 << COMMAND_CLEAR, 4'hF, EXPECT_ANY, response);
          begin
            core_cycles(k);
            push_samples(samples, 8 * 300 + 7, 0);
          end
        join
        if (response == RESP_OKAY)
          okay_count++;
        else
          error_count++;
        wait_records(20000);
        wait_idle();
        bin_list = '{300, 301};
        check_bins(bin_list, $sformatf("last word %0d cycles after the clear request, clear %s", k,
                                   choose(response == RESP_OKAY, "taken", "refused")));
      end
      check(okay_count > 0 && error_count > 0,
            $sformatf("the sweep saw %0d clears taken and %0d refused", okay_count, error_count));
      check_all_counters("clear against record");
    endtask

    // ========================================================================
    //  Runs 6 and 7: resets in mid-traffic
    // ========================================================================
    task check_reset_mask(string label);
      check_register(ADDR_CTRL, 32'h0, $sformatf("%s: CTRL", label));
      check_register(ADDR_MASK_SIZE, 32'h0, $sformatf("%s: MASK_SIZE", label));
      check_register(ADDR_VERTEX + 14'd20, 32'h0, $sformatf("%s: VERTEX 5", label));
      check_register(ADDR_CENTRE, 32'h0, $sformatf("%s: CENTRE 0", label));
    endtask

    task check_reset_results(string label);
      check_register(ADDR_IRQ_STATUS, 32'h0, $sformatf("%s: IRQ_STATUS", label));
      check_register(ADDR_RESULT, 32'h0, $sformatf("%s: RESULT", label));
      check_register(ADDR_ERRORS, 32'h0, $sformatf("%s: ERRORS", label));
      check_register(ADDR_PERF_CYCLES, 32'h0, $sformatf("%s: PERF_CYCLES", label));
      check_register(ADDR_PERF_SEGMENTS, 32'h0, $sformatf("%s: PERF_SEGMENTS", label));
      check_register(ADDR_LAST_RECORD, 32'h0, $sformatf("%s: LAST_RECORD", label));
    endtask

    task check_reset_values(string label);
      check_reset_mask(label);
      check_reset_results(label);
      check_register(ADDR_STATUS, 32'h1, $sformatf("%s: STATUS", label));
    endtask

    task test_reset_core();
      int samples [$];
      bit [31:0] control;
      bit [31:0] read_data;
      bit [31:0] id_data;
      bit [31:0] count_data;
      bit [1:0] write_response;
      bit [1:0] read_response;
      bit [1:0] id_response;
      bit [1:0] count_response;
      bit [1:0] late_response;
      bit write_lost;
      bit read_lost;
      bit lost;
      longint issued_at;
      bit [31:0] low;
      bit [31:0] high;
      bit [31:0] words [$];
      beat_t tail_beats [$];
      longint released_at;

      control = (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_IRQ_DONE_EN) | (32'h1 << CTRL_IRQ_ERROR_EN);
      load_mask(workload_mask());
      write_register(ADDR_CLEAR_VALUE, 32'h55);
      write_register(ADDR_CTRL, control);
      for (int r = 0; r < 2; r++) begin
        eye_samples(random, 1280, 3 * RECORD_WORDS, 3, samples);
        push_samples(samples, 1280, 0);
      end

      info("core reset with a record in its passes, one open at word 200, and accesses in flight");
      while (!(model.in_record && model.open_record.words.size() >= 200))
        core_edge();
      low = model.count_done[0][200];
      high = model.count_closed[0][200];
      pause_poller();
      fork
        axi_write(ADDR_CLEAR_VALUE, 32'hAAAA, 4'hF, write_response, write_lost, issued_at);
        axi_read(counter_address(0, 200), read_data, read_response, read_lost);
        begin
          axi_edge();
          axi_edge();
          core_edge();
          begin_reset(1, 0);
          info($sformatf("rst_core_n low at cycle %0d", state.cycle));
        end
      join
      check(!write_lost && (write_response == RESP_OKAY || write_response == RESP_SLVERR),
            $sformatf("write in flight at the reset ended with response %0d", write_response));
      check(!read_lost && ((read_response == RESP_SLVERR && read_data == 0) ||
                           (read_response == RESP_OKAY && read_data >= low && read_data <= high)),
            $sformatf("counter read in flight ended with response %0d, data %0d (bounds %0d to %0d)",
                      read_response, read_data, low, high));

      while (state.cycle - state.core_reset_at < 6)
        core_edge();
      axi_read(ADDR_ID, id_data, id_response, lost);
      check(id_response == RESP_SLVERR && id_data == 0,
            $sformatf("ID read during core reset: response %0d, data 0x%08h", id_response, id_data));
      axi_write(ADDR_CLEAR_VALUE, 32'h77, 4'hF, late_response, lost, issued_at);
      check(late_response == RESP_SLVERR, $sformatf("write during core reset: response %0d", late_response));
      while (state.cycle - state.core_reset_at < RESET_CYCLES)
        core_edge();

      // first cycle after the reset
      end_reset(1, 0);
      released_at = state.cycle;
      info($sformatf("rst_core_n high at cycle %0d", state.cycle));
      fork
        axi_read(counter_address(1, 3), count_data, count_response, lost);
        axi_write(ADDR_CLEAR_VALUE, 32'h1234, 4'hF, write_response, lost, issued_at);
      join
      axi_read(ADDR_ID, id_data, id_response, lost);
      check(count_response == RESP_SLVERR && count_data == 0,
            $sformatf("counter read in the first cycle after the reset: response %0d, data 0x%08h",
                      count_response, count_data));
      check(id_response == RESP_OKAY && id_data == ID_VALUE,
            $sformatf("ID read after the reset: response %0d, data 0x%08h", id_response, id_data));
      info($sformatf("CLEAR_VALUE write in the first cycle after the reset: response %0d", write_response));
      if (write_response == RESP_OKAY)
        model.clear_value = 32'h1234;
      read_register(ADDR_STATUS, read_data);
      check(read_data[STATUS_CLEARING], $sformatf("STATUS 0x%08h shows the reset clear", read_data));
      check_register(ADDR_CLEAR_VALUE, model.clear_value, "CLEAR_VALUE: the write executed at most once, after the reset");
      write_register(ADDR_CLEAR_VALUE, 32'h0);

      // mask and ENABLE written during the reset clear
      info("mask and CTRL.ENABLE written during the reset clear, a record offered before smp_ready rises");
      check_reset_mask("after core reset");
      load_mask(workload_mask());
      write_register(ADDR_CTRL, control);
      read_register(ADDR_STATUS, read_data);
      check(read_data[STATUS_CLEARING] && pins.smp_ready === 1'b0,
            $sformatf("mask and ENABLE written by cycle %0d after the reset, within the clear (STATUS 0x%08h)",
                      state.cycle - released_at, read_data));
      check_reset_results("after core reset");

      // The cut record's tail waits behind a new record, whose first word
      // is on the pins from before smp_ready rises.
      tail_beats = state.stream_queue;
      state.stream_queue.delete();
      eye_samples(random, 1300, 3 * 64, 2, samples);
      pack_record(samples, words);
      push_words(words, 1300, 0);
      do
        @(negedge pins.clk_core);
      while (pins.smp_ready !== 1'b1);
      check(pins.smp_valid === 1'b1 && pins.smp_data === words[0],
            $sformatf("record's first word offered in the first cycle of smp_ready, %0d cycles after the reset",
                      state.cycle - released_at));
      wait_clear_done();
      check(state.words_lost_in_reset <= 4, $sformatf("%0d words taken after rst_core_n fell", state.words_lost_in_reset));
      resume_poller();
      wait_records(100000);
      check_status_registers("first record after core reset");
      check_all_counters("reset clear and the first record after it");

      info("the cut record's tail arrives without FIRST, then two full records");
      foreach (tail_beats[i])
        state.stream_queue.push_back(tail_beats[i]);
      for (int r = 0; r < 2; r++) begin
        eye_samples(random, 1300, 3 * RECORD_WORDS, 3, samples);
        push_samples(samples, 1300, 0);
      end
      wait_records(400000);
      check(model.orphan == ((tail_beats.size() > 255) ? 255 : tail_beats.size()),
            $sformatf("model: %0d tail words counted as orphans (ORPHAN %0d)", tail_beats.size(), model.orphan));
      check_status_registers("after core reset");
      check_irq("after core reset");
      check_all_counters("records after core reset");

      test_reset_core_overflow();
    endtask

    // Core resets alone, each with OVERFLOW set, irq high and a record
    // streaming. The first read is started at cycles either side of the
    // release of rst_core_n, so that one of them is the first access that
    // the register block serves after its reset.
    task test_reset_core_overflow();
      int samples [$];
      bit [31:0] control;
      int served;
      int refused;
      int first_served;
      bit order_kept;

      info("core reset alone with OVERFLOW set, irq high and a record streaming; first read swept across the release");
      control = (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_IRQ_OVERFLOW_EN);
      served = 0;
      refused = 0;
      first_served = RESET_CYCLES;
      order_kept = 1;
      for (int delay = -6; delay <= 3; delay++) begin
        bit [31:0] status;
        bit [31:0] control_read;
        bit [1:0] response;
        bit lost;
        bit irq_before;
        string label;

        write_register(ADDR_CTRL, control);
        write_register(ADDR_IRQ_STATUS, 32'h7);
        push_full_record(RECORD_WORDS, 0);
        eye_samples(random, 1300, 3 * 200, 2, samples);
        push_samples(samples, 1300, 0);
        while (!(model.irq_overflow && model.in_record && model.open_record.words.size() >= 40))
          core_edge();
        pause_poller();
        irq_before = pins.irq;
        core_edge();
        begin_reset(1, 0);
        fork
          begin
            core_cycles(RESET_CYCLES);
            end_reset(1, 0);
          end
          begin
            core_cycles(RESET_CYCLES + delay);
            axi_read(ADDR_IRQ_STATUS, status, response, lost);
          end
        join
        state.stream_queue.delete();
        read_register(ADDR_CTRL, control_read);

        label = $sformatf("IRQ_STATUS read started at release %s %0d", choose(delay < 0, "-", "+"), (delay < 0) ? -delay : delay);
        check(irq_before === 1'b1 && !lost && status == 32'h0 && (response == RESP_OKAY || response == RESP_SLVERR) &&
              control_read == 32'h0 && pins.irq === 1'b0,
              $sformatf("%s: %s, 0x%08h; CTRL then 0x%08h; irq %b before the reset, %b after",
                        label, choose(response == RESP_OKAY, "OKAY", "SLVERR"), status, control_read, irq_before, pins.irq));
        if (response == RESP_OKAY) begin
          served++;
          if (delay < first_served)
            first_served = delay;
        end else begin
          refused++;
          if (served > 0)
            order_kept = 0;
        end
        wait_clear_done();
        resume_poller();
        check_irq($sformatf("after the core reset, read at release %s %0d", choose(delay < 0, "-", "+"),
                            (delay < 0) ? -delay : delay));
      end
      check(order_kept && served > 0 && refused > 0,
            $sformatf("first reads after the core reset: %0d ended with SLVERR, then %0d served, from release %s %0d on",
                      refused, served, choose(first_served < 0, "-", "+"), (first_served < 0) ? -first_served : first_served));
    endtask

    task test_reset_axi();
      int samples [$];
      bit [31:0] control;
      bit [31:0] read_data;
      bit [31:0] value;
      bit [1:0] write_response;
      bit [1:0] read_response;
      bit write_lost;
      bit read_lost;
      bit lost;
      longint issued_at;
      longint accepted_before;
      bit [1:0] response;
      bit [31:0] words [$];

      control = (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_IRQ_DONE_EN);
      load_mask(workload_mask());
      write_register(ADDR_CLEAR_VALUE, 32'h1111_1111);
      write_register(ADDR_CTRL, control);
      for (int r = 0; r < 3; r++) begin
        eye_samples(random, 1280, 3 * RECORD_WORDS, 3, samples);
        push_samples(samples, 1280, 0);
      end

      info("AXI reset with records streaming, a pass running and accesses in flight");
      while (!(model.in_record && model.open_record.words.size() >= 100 && model.pending.size() > 0))
        core_edge();
      fork
        axi_write(ADDR_CLEAR_VALUE, 32'h2222_2222, 4'hF, write_response, write_lost, issued_at);
        axi_read(counter_address(0, 170), read_data, read_response, read_lost);
        begin
          axi_edge();
          core_edge();
          accepted_before = state.words_accepted;
          begin_reset(0, 1);
          info($sformatf("rst_axi_n low at cycle %0d", state.cycle));
        end
      join
      info($sformatf("write in flight %s, read in flight %s", choose(write_lost, "lost", "completed"),
                     choose(read_lost, "lost", "completed")));
      while (state.cycle - state.axi_reset_at < RESET_CYCLES)
        core_edge();
      check(state.words_accepted > accepted_before, $sformatf("%0d stream words taken during the AXI reset",
                                                        state.words_accepted - accepted_before));

      // first clk_axi cycle after the reset
      end_reset(0, 1);
      info($sformatf("rst_axi_n high at cycle %0d", state.cycle));
      axi_read(ADDR_CLEAR_VALUE, value, response, lost);
      if (!write_lost)
        check(response == RESP_OKAY && write_response == RESP_OKAY && value == 32'h2222_2222,
              $sformatf("first read after the AXI reset: CLEAR_VALUE 0x%08h after a completed write", value));
      else
        check(response == RESP_OKAY && (value == 32'h1111_1111 || value == 32'h2222_2222),
              $sformatf("first read after the AXI reset: CLEAR_VALUE 0x%08h, old or new after a lost write", value));
      model.clear_value = value;
      write_register(ADDR_CLEAR_VALUE, 32'h3333_3333);
      check_register(ADDR_CLEAR_VALUE, 32'h3333_3333, "CLEAR_VALUE written once after the reset, no replay");
      core_cycles(50);
      check_register(ADDR_CLEAR_VALUE, 32'h3333_3333, "CLEAR_VALUE still holds 50 cycles later");
      check_known(ADDR_CTRL, 0);
      check_known(ADDR_MASK_SIZE, 0);

      wait_records(400000);
      check(model.records_finished == 3, $sformatf("%0d records finished across the AXI reset", model.records_finished));
      check_status_registers("after AXI reset");
      check_irq("after AXI reset");

      // The stream is held until the cycle that releases rst_axi_n, so that
      // the record's first word meets the release.
      info("AXI reset during a pass with no record open, a record's first word offered as it ends");
      eye_samples(random, 1280, 3 * RECORD_WORDS, 3, samples);
      push_samples(samples, 1280, 0);
      while (state.stream_queue.size() > 0 || model.pending.size() == 0)
        core_edge();
      core_cycles(40);
      read_register(ADDR_STATUS, value);
      check(value[STATUS_BUSY] && !value[STATUS_FILLING] && pins.smp_ready === 1'b1,
            $sformatf("STATUS 0x%08h: a pass running and no record open, smp_ready %b", value, pins.smp_ready));
      core_edge();
      begin_reset(0, 1);
      state.stream_from = state.cycle + RESET_CYCLES;
      eye_samples(random, 1300, 3 * 64, 2, samples);
      pack_record(samples, words);
      push_words(words, 1300, 0);
      while (state.cycle < state.stream_from)
        core_edge();
      end_reset(0, 1);
      @(negedge pins.clk_core);
      check(pins.rst_axi_n === 1'b1 && pins.smp_valid === 1'b1 && pins.smp_ready === 1'b1 && pins.smp_data === words[0],
            "record's first word taken in the first clk_core cycle after rst_axi_n rose");
      read_register(ADDR_STATUS, value);
      check(value[STATUS_BUSY] && value[STATUS_FILLING],
            $sformatf("STATUS 0x%08h after the AXI reset: the pass still running, the record open", value));
      wait_records(400000);
      check(model.records_finished == 5, $sformatf("%0d records finished after the second AXI reset", model.records_finished));
      check_status_registers("record begun as the AXI reset ended");
      check_irq("record begun as the AXI reset ended");
      check_all_counters("core undisturbed by the AXI resets");

      test_reset_axi_overflow();
    endtask

    // AXI reset alone with OVERFLOW and IRQ_OVERFLOW_EN set, irq high,
    // records streaming, and a CTRL write and an IRQ_STATUS read in flight.
    // Only the new term is enabled, so that a lost bit or enable also shows
    // on irq. The W1C and the overflow are timed before and after the reset,
    // which must move neither edge of irq.
    task test_reset_axi_overflow();
      int samples [$];
      bit [31:0] control;
      bit [31:0] status;
      bit [31:0] flight_status;
      bit [31:0] control_read;
      bit [1:0] write_response;
      bit [1:0] read_response;
      bit [1:0] status_response;
      bit [1:0] control_response;
      bit write_lost;
      bit read_lost;
      bit lost;
      bit irq_before;
      bit irq_held;
      longint issued_at;
      longint accepted_before;
      longint fell_before;
      int event_before;
      int event_after;
      int clear_before;
      int clear_after;

      info("AXI reset alone with OVERFLOW and IRQ_OVERFLOW_EN set, irq high and records streaming");
      control = (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_IRQ_OVERFLOW_EN);
      write_register(ADDR_CTRL, control);
      write_register(ADDR_IRQ_STATUS, 32'h7);
      check_irq("IRQ_OVERFLOW_EN alone with IRQ_STATUS clear");

      // edges of irq before the reset
      overflow_to_irq("OVERFLOW term before the AXI reset", event_before);
      pause_poller();
      irq_edge_after(ADDR_IRQ_STATUS, 32'h1 << IRQ_OVERFLOW, 0, clear_before);
      resume_poller();
      check_irq("W1C of OVERFLOW before the AXI reset");

      // overflow, then records in their passes and one open
      push_full_record(RECORD_WORDS, 0);
      for (int r = 0; r < 2; r++) begin
        eye_samples(random, 1280, 3 * RECORD_WORDS, 3, samples);
        push_samples(samples, 1280, 0);
      end
      while (!(model.irq_overflow && model.in_record && model.open_record.words.size() >= 100 &&
               model.pending.size() > 0))
        core_edge();
      pause_poller();
      irq_before = pins.irq;
      fell_before = state.irq_fell_at;

      fork
        axi_write(ADDR_CTRL, control, 4'hF, write_response, write_lost, issued_at);
        axi_read(ADDR_IRQ_STATUS, flight_status, read_response, read_lost);
        begin
          axi_edge();
          core_edge();
          accepted_before = state.words_accepted;
          begin_reset(0, 1);
          info($sformatf("rst_axi_n low at cycle %0d", state.cycle));
        end
      join
      info($sformatf("CTRL write in flight %s, IRQ_STATUS read in flight %s", choose(write_lost, "lost", "completed"),
                     choose(read_lost, "lost", "completed")));
      if (!write_lost)
        check(write_response == RESP_OKAY, $sformatf("CTRL write completed across the AXI reset: response %0d", write_response));
      if (!read_lost)
        check(read_response == RESP_OKAY && flight_status[IRQ_OVERFLOW],
              $sformatf("IRQ_STATUS read completed across the AXI reset: response %0d, 0x%08h", read_response, flight_status));
      irq_held = 1;
      while (state.cycle - state.axi_reset_at < RESET_CYCLES) begin
        core_edge();
        irq_held &= pins.irq === 1'b1;
      end
      check(state.words_accepted > accepted_before, $sformatf("%0d stream words taken during the AXI reset",
                                                        state.words_accepted - accepted_before));

      // first clk_axi cycle after the reset
      end_reset(0, 1);
      info($sformatf("rst_axi_n high at cycle %0d", state.cycle));
      axi_read(ADDR_IRQ_STATUS, status, status_response, lost);
      axi_read(ADDR_CTRL, control_read, control_response, lost);
      check(status_response == RESP_OKAY && status[IRQ_OVERFLOW] && status[IRQ_ERROR],
            $sformatf("first read after the AXI reset: IRQ_STATUS 0x%08h, response %0d; OVERFLOW and ERROR must stay set",
                      status, status_response));
      check(control_response == RESP_OKAY && control_read == control,
            $sformatf("CTRL after the AXI reset: 0x%08h, response %0d (expected 0x%08h)",
                      control_read, control_response, control));
      resume_poller();
      check(irq_before === 1'b1 && irq_held && pins.irq === 1'b1 && state.irq_fell_at == fell_before,
            $sformatf("irq %b before the AXI reset, %s through it, %b after it", irq_before,
                      choose(irq_held && state.irq_fell_at == fell_before, "held", "fell"), pins.irq));

      wait_records(400000);
      check_status_registers("records across the AXI reset with OVERFLOW set");
      check_irq("OVERFLOW kept by the AXI reset");

      // edges of irq after the reset
      pause_poller();
      irq_edge_after(ADDR_IRQ_STATUS, 32'h1 << IRQ_OVERFLOW, 0, clear_after);
      resume_poller();
      check_irq("W1C of OVERFLOW after the AXI reset");
      check(clear_after == clear_before && clear_after > 0,
            $sformatf("W1C of OVERFLOW to irq fall: %0d cycles after the AXI reset, %0d before it", clear_after, clear_before));
      overflow_to_irq("OVERFLOW term after the AXI reset", event_after);
      check(event_after == event_before,
            $sformatf("512th word to irq rise: %0d cycles after the AXI reset, %0d before it", event_after, event_before));
      write_register(ADDR_IRQ_STATUS, 32'h7);
      check_irq("IRQ_STATUS cleared after the AXI reset");
      check_all_counters("records across the AXI reset with OVERFLOW set");
    endtask

    // ========================================================================
    //  Run 8: reset sweep
    // ========================================================================
    // random mask, records and register traffic, then a reset of the given
    // kind at its minimum length
    task traffic_then_reset(bit core, bit axi);
      int samples [$];
      bit [31:0] control;
      int records;
      string kind;
      kind = choose(core && axi, "both resets", choose(core, "core reset", "AXI reset"));
      info($sformatf("%s at 16 cycles from random traffic", kind));

      change_mask(random_mask(random), 32'h0);
      control = (32'h1 << CTRL_ENABLE) | 32'(random.range(0, 3) << 1);
      write_register(ADDR_CTRL, control);
      records = random.range(3, 5);
      for (int r = 0; r < records; r++) begin
        int offset;
        offset = random.range(0, 4000);
        random_samples(random, 3 * random.range(10, 200), random.range(0, 1023), samples);
        push_samples(samples, offset, random.range(0, 1));
      end
      repeat (random.range(50, 2000)) begin
        if (random.chance(5))
          check_known(ADDR_CLEAR_VALUE, 1);
        core_edge();
      end

      if (core)
        pause_poller();
      core_edge();
      begin_reset(core, axi);
      core_cycles(RESET_CYCLES);
      end_reset(core, axi);
      if (core) begin
        wait_clear_done();
        check_reset_values(kind);
        resume_poller();
        bins_after_reset(kind);
        state.stream_queue.delete();
        load_mask(random_mask(random));
        write_register(ADDR_CTRL, control);
        random_samples(random, 3 * 50, random.range(0, 1023), samples);
        push_samples(samples, random.range(0, 3000), 0);
      end
      wait_records(400000);
      check_status_registers(kind);
      check_all_counters(kind);
    endtask

    task bins_after_reset(string label);
      int bin_list [$];
      for (int i = 0; i < 8; i++)
        bin_list.push_back(random.range(0, BINS - 1));
      check_bins(bin_list, $sformatf("%s: counters cleared", label));
    endtask

    // Known register image for the sweep
    task load_sweep_image();
      for (int i = 0; i < VERTICES; i++)
        write_register(ADDR_VERTEX + 14'(4 * i), 32'h8000_0000 | (32'(i + 1) << 16) | 32'(100 * i + 7));
      write_register(ADDR_MASK_SIZE, 32'd9);
      write_register(ADDR_CLEAR_VALUE, 32'h0BAD_F00D);
    endtask

    task check_sweep_image(string label, int skip_vertex);
      int differences;
      differences = 0;
      for (int i = 0; i < VERTICES; i++) begin
        bit [31:0] data;
        if (i == skip_vertex)
          continue;
        read_register(ADDR_VERTEX + 14'(4 * i), data);
        if (data != model.vertex_register[i]) begin
          differences++;
          fail($sformatf("%s: VERTEX %0d = 0x%08h, expected 0x%08h", label, i, data, model.vertex_register[i]));
        end
      end
      begin
        bit [31:0] data;
        read_register(ADDR_MASK_SIZE, data);
        if (data != model.mask_size)
          differences++;
        read_register(ADDR_CLEAR_VALUE, data);
        if (data != model.clear_value)
          differences++;
        read_register(ADDR_CTRL, data);
        if (data != model.ctrl)
          differences++;
      end
      expect_true(differences == 0, $sformatf("%s: %0d registers changed", label, differences));
    endtask

    // One access with a reset asserted offset cycles after it starts
    // (before it, for a negative offset). outcomes counts the access in
    // flight as lost, OKAY or SLVERR, and writes that landed.
    task sweep_point(bit core, bit axi, bit write, int offset, ref int outcomes [4]);
      bit [31:0] target_value;
      bit [31:0] old_value;
      bit [31:0] data;
      bit [31:0] new_value;
      bit [1:0] response;
      bit lost;
      longint issued_at;
      string label;

      label = $sformatf("%s %s, reset at %0d", choose(core && axi, "both", choose(core, "core", "axi")),
                        choose(write, "write", "read"), offset);
      old_value = model.vertex_register[5];
      target_value = 32'h8000_0000 | (32'(offset + 50) << 16) | 32'(1000 + 10 * offset + (write ? 1 : 2));
      if (core)
        pause_poller();

      fork
        begin
          if (offset < 0)
            core_cycles(-offset);
          if (write)
            axi_write(ADDR_VERTEX + 14'd20, target_value, 4'hF, response, lost, issued_at);
          else
            axi_read(ADDR_VERTEX + 14'd20, data, response, lost);
        end
        begin
          axi_edge();
          if (offset > 0)
            core_cycles(offset);
          begin_reset(core, axi);
          core_cycles(RESET_CYCLES);
          end_reset(core, axi);
        end
      join

      outcomes[lost ? 0 : (response == RESP_OKAY ? 1 : 2)]++;
      if (core && !lost) begin
        if (write)
          expect_true(response == RESP_OKAY || response == RESP_SLVERR,
                      $sformatf("%s: write in flight ended with response %0d", label, response));
        else
          expect_true((response == RESP_OKAY && data == old_value) || (response == RESP_SLVERR && data == 0),
                      $sformatf("%s: read in flight ended with response %0d, data 0x%08h (held 0x%08h)",
                                label, response, data, old_value));
      end
      if (!core && !lost && !write)
        expect_true(response == RESP_OKAY && data == old_value,
                    $sformatf("%s: read completed before the reset with response %0d, data 0x%08h",
                              label, response, data));

      // the first cycle after the reset: a read of the target
      axi_read(ADDR_VERTEX + 14'd20, new_value, response, lost);
      if (!core) begin
        // AXI reset alone: the core keeps its registers
        expect_true(response == RESP_OKAY, $sformatf("%s: first read after the reset: response %0d", label, response));
        if (write)
          expect_true(new_value == old_value || new_value == target_value,
                      $sformatf("%s: VERTEX 5 = 0x%08h, expected old 0x%08h or new 0x%08h",
                                label, new_value, old_value, target_value));
        else
          expect_true(new_value == old_value, $sformatf("%s: VERTEX 5 = 0x%08h, expected 0x%08h", label, new_value, old_value));
        if (write && new_value == target_value)
          outcomes[3]++;
        model.vertex_register[5] = new_value;
        check_sweep_image(label, 5);
      end else begin
        // core reset: SLVERR or OKAY, and the write never lands after the reset
        expect_true(response == RESP_SLVERR || response == RESP_OKAY,
                    $sformatf("%s: first read after the reset: response %0d", label, response));
        if (response == RESP_OKAY)
          expect_true(new_value == 0, $sformatf("%s: VERTEX 5 = 0x%08h after the core reset", label, new_value));
        wait_clear_done();
        read_register(ADDR_VERTEX + 14'd20, new_value);
        expect_true(new_value == 0, $sformatf("%s: VERTEX 5 = 0x%08h, not cleared or written after the reset",
                                              label, new_value));
        check_sweep_image(label, -1);
        resume_poller();
      end

      // a later write lands once and stays
      write_register(ADDR_VERTEX + 14'd20, target_value ^ 32'h0000_3FFF);
      core_cycles(30);
      check_known(ADDR_VERTEX + 14'd20, 1);
      if (core)
        load_sweep_image();
    endtask

    task test_reset_sweep();
      int outcomes [4];
      bit [31:0] data;
      longint start;
      int write_length;
      int read_length;
      int span;

      traffic_then_reset(1, 0);
      traffic_then_reset(0, 1);
      traffic_then_reset(1, 1);

      info("reset swept over the cycles of one access");
      write_register(ADDR_CTRL, 32'h0);
      wait_records(400000);
      wait_idle();
      load_sweep_image();
      start = state.cycle;
      write_register(ADDR_VERTEX + 14'd20, model.vertex_register[5]);
      write_length = int'(state.cycle - start);
      start = state.cycle;
      read_register(ADDR_VERTEX + 14'd20, data);
      read_length = int'(state.cycle - start);
      span = (write_length > read_length ? write_length : read_length) + 2;
      info($sformatf("a write takes %0d and a read %0d clk_core cycles; the reset is asserted up to %0d cycles in",
                     write_length, read_length, span));

      for (int kind = 0; kind < 3; kind++) begin
        bit core;
        bit axi;
        core = (kind != 0);
        axi = (kind != 1);
        for (int write = 0; write < 2; write++) begin
          int failures_before;
          int first;
          failures_before = state.failures;
          for (int k = 0; k < 4; k++)
            outcomes[k] = 0;

          // an access cannot start while the AXI slave is held in reset
          first = axi ? 0 : -2;
          for (int offset = first; offset <= span; offset++)
            sweep_point(core, axi, write[0], offset, outcomes);
          check(state.failures == failures_before,
                $sformatf("%s against a %s, asserted at %0d to %0d: %0d lost, %0d OKAY, %0d SLVERR, %0d landed",
                          choose(kind == 0, "AXI reset", choose(kind == 1, "core reset", "both resets")),
                          choose(write[0], "write", "read"), first, span, outcomes[0], outcomes[1], outcomes[2], outcomes[3]));
        end
      end
    endtask

    // ========================================================================
    //  Runs 9 and 10: random
    // ========================================================================

    // concurrent random register traffic while records stream
    task random_traffic();
      while (state.traffic_on) begin
        int choice;
        bit [1:0] response;
        bit [31:0] value;
        bit okay;
        choice = traffic_random.range(0, 99);
        if (choice < 30) begin
          check_known(ADDR_VERTEX + 14'(4 * traffic_random.range(0, 18)), 1);
        end else if (choice < 50) begin
          read_counter(traffic_random.range(0, 2), traffic_random.range(0, BINS - 1), value, okay);
        end else if (choice < 60) begin
          bit [13:0] address;
          address = 14'(traffic_random.next());
          if (decode(address) != SPACE_COUNTER)
            check_known(address, 1);
        end else if (choice < 70) begin
          bus_write(ADDR_CLEAR_VALUE, traffic_random.next() & 32'h0000_FFFF, 4'(traffic_random.next()), RESP_OKAY, response);
        end else if (choice < 78) begin
          bus_write(ADDR_VERTEX + 14'(4 * traffic_random.range(0, 15)), traffic_random.next(), 4'hF, RESP_SLVERR, response);
        end else if (choice < 84) begin
          bit [13:0] address;
          bit [31:0] data;
          bit [3:0] strobe;
          space_t space;

          // any address but those whose effect races the traffic
          address = 14'(traffic_random.next());
          data = traffic_random.next();
          strobe = 4'(traffic_random.next());
          space = decode(address);
          if (space != SPACE_CTRL && space != SPACE_COMMAND && space != SPACE_IRQ_STATUS)
            bus_write(address, data, strobe, model.write_response(address, data, strobe, 0, 0), response);
        end else if (choice < 90) begin
          bus_write(ADDR_CTRL, (32'h1 << CTRL_ENABLE) | 32'(traffic_random.range(0, 3) << 1), 4'hF, RESP_OKAY, response);
        end else if (choice < 93) begin
          bus_write(ADDR_COMMAND, (32'h1 << COMMAND_CLEAR) | (32'h1 << COMMAND_PERF_CLEAR), 4'hF, EXPECT_ANY, response);
        end else begin
          core_cycles(traffic_random.range(1, 40));
        end
      end
    endtask

    // Records of random length and framing faults; most of them start near
    // a vertex of the mask so that the edges are crossed at every scale.
    task random_records(int count, mte_mask mask);
      int samples [$];
      for (int r = 0; r < count; r++) begin
        int words;
        int offset;
        int gap;
        int start;
        bit [31:0] record_words [$];
        int choice;

        choice = random.range(0, 99);
        words = (choice < 70) ? random.range(1, 48) : ((choice < 95) ? random.range(49, 200) : random.range(500, 513));
        offset = random.range(0, 3600);
        start = random.range(0, 1023);
        if (random.chance(60) && mask.vertex_count > 0) begin
          int vertex;
          vertex = random.range(0, mask.vertex_count - 1);
          offset = mask.x[vertex] - random.range(0, 3 * words);
          start = mask.y[vertex] + random.range(-60, 60);
        end
        if (random.chance(15))
          offset = random.range(3900, 4095);
        if (offset < 0)
          offset = 0;
        if (offset > SCREEN_LAST)
          offset = SCREEN_LAST;
        gap = random.chance(50) ? 0 : random.range(0, 3);
        if (random.chance(30))
          eye_samples(random, offset, 3 * words, random.range(0, 2), samples);
        else
          random_samples(random, 3 * words, start, samples);
        pack_record(samples, record_words);
        if (words > RECORD_WORDS)
          record_words[RECORD_WORDS - 1][WORD_LAST] = 0;

        // framing faults
        if (random.chance(8))
          record_words[0][WORD_FIRST] = 0;
        if (random.chance(8) && record_words.size() > 2)
          record_words[record_words.size() / 2][WORD_FIRST] = 1;
        if (random.chance(6))
          record_words[record_words.size() - 1][WORD_LAST] = 0;
        if (random.chance(6))
          record_words.push_back(sample_word(random.range(0, 1000), 0, 1));
        if (random.chance(6))
          for (int i = random.range(1, 4); i > 0; i--)
            record_words.push_front(sample_word(random.range(0, 1000), 0, 0));
        push_words(record_words, offset, gap);
      end
    endtask

    task test_random();
      int episodes;
      bit [31:0] control;
      int bin_list [$];
      state.bus_jitter = 1;
      state.stream_junk = 1;
      episodes = 5;
      for (int episode = 0; episode < episodes; episode++) begin
        mte_mask mask;
        mask = random_mask(random);
        info($sformatf("episode %0d: NV %0d, %0d edges", episode, mask.vertex_count, mask.edges()));

        // quiet changes while disabled and idle
        wait_records(400000);
        write_register(ADDR_CTRL, 32'h0);
        wait_records(400000);
        wait_idle();
        load_mask(mask);
        if (random.chance(50)) begin
          write_register(ADDR_CLEAR_VALUE, random.chance(70) ? 32'h0 : random.next() & 32'h00FF_FFFF);
          write_register(ADDR_COMMAND, 32'h1 << COMMAND_CLEAR);
        end
        if (random.chance(40))
          write_register(ADDR_COMMAND, 32'h1 << COMMAND_ERRORS_CLEAR);
        write_register(ADDR_IRQ_STATUS, 32'h3);
        control = (32'h1 << CTRL_ENABLE) | 32'(random.range(0, 3) << 1);
        write_register(ADDR_CTRL, control);

        // records with register traffic alongside
        random_records(random.range(3, 7), mask);
        state.traffic_on = 1;
        fork
          random_traffic();
          random_traffic();
          begin
            wait_records(400000);
            state.traffic_on = 0;
          end
        join
        wait_records(400000);
        wait_idle();
        check_status_registers($sformatf("episode %0d", episode));
        check_irq($sformatf("episode %0d", episode));
        bin_list.delete();
        for (int i = 0; i < 24; i++)
          bin_list.push_back(random.range(0, BINS - 1));
        check_bins(bin_list, $sformatf("episode %0d", episode));
      end
      check_all_counters("random");
    endtask

    // ========================================================================
    //  Run 11: edges
    // ========================================================================
    task push_trace(mte_mask mask, int from, int to, int offset, int count, int pattern [$]);
      int samples [$];
      line_trace(mask.x[from], mask.y[from], mask.x[to], mask.y[to], offset, count, pattern, samples);
      push_samples(samples, offset, 0);
    endtask

    // Far end of edge j of region k
    function int edge_end(mte_mask mask, int k, int j);
      return mask.region_first[k] + ((j + 1) % mask.region_size[k]);
    endfunction

    // Traces across and beside the middle of every edge. A period of three
    // samples gives each lane both crossing directions.
    task winding_traces(mte_mask mask);
      int patterns [5][$];
      patterns = '{'{30, -30, -30}, '{-30, 30, 30}, '{30}, '{-30}, '{20, -20}};
      for (int k = 0; k < REGIONS; k++) begin
        int edges;

        // the second copy of a triangle lies on the first
        edges = (mask.region_size[k] == 6) ? 3 : mask.region_size[k];
        for (int j = 0; j < edges; j++) begin
          int from;
          int to;
          int middle;
          from = mask.region_first[k] + j;
          to = edge_end(mask, k, j);
          middle = (mask.x[from] + mask.x[to]) / 2;
          foreach (patterns[p])
            push_trace(mask, from, to, middle - 30, 60, patterns[p]);
        end
      end
    endtask

    // Flat records at every seventh level and at the ends of each box, so
    // that the endpoints on the line of each vertical edge lie outside its
    // box by many distances, and on its ends.
    task level_traces(mte_mask mask);
      int levels [$];
      int samples [$];
      for (int level = 0; level < 1024; level += 7)
        levels.push_back(level);
      for (int k = 0; k < REGIONS; k++) begin
        int first;
        first = mask.region_first[k];
        levels.push_back(mask.y[first] - 1);
        levels.push_back(mask.y[first]);
        levels.push_back(mask.y[first + 2]);
        levels.push_back(mask.y[first + 2] + 1);
      end
      foreach (levels[n]) begin
        int offset;
        offset = mask.x[0] - 4 - (n % 4);
        samples.delete();
        for (int i = 0; i < 36; i++)
          samples.push_back(levels[n]);
        push_samples(samples, offset, 0);
      end
    endtask

    // Records along random edges of a random mask: beside, across or on the
    // edge's line, and flat past the ends of vertical edges.
    task edge_records(mte_mask mask, int count);
      int made;
      int tries;
      made = 0;
      tries = 0;
      while (made < count && tries < 20 * count) begin
        int k;
        int j;
        int from;
        int to;
        int low;
        int high;
        int offset;
        int length;
        int distance;
        int pattern [$];
        int samples [$];
        tries++;
        k = random.range(0, REGIONS - 1);
        if (mask.region_size[k] < 2)
          continue;
        j = random.range(0, mask.region_size[k] - 1);
        from = mask.region_first[k] + j;
        to = edge_end(mask, k, j);
        distance = random.chance(20) ? 0 : random.range(1, 40);

        // vertical edge: a level just past either end
        if (mask.x[from] == mask.x[to]) begin
          int level;
          if (mask.x[from] < 1 || mask.x[from] > SCREEN_LAST - 1)
            continue;
          level = random.chance(50) ? mask.y[from] : mask.y[to];
          level += random.chance(50) ? distance : -distance;
          if (level < 0 || level > 1023)
            continue;
          offset = mask.x[from] - random.range(1, 20);
          if (offset < 0)
            offset = 0;
          samples.delete();
          for (int i = 0; i < 40; i++)
            samples.push_back(level);
          push_samples(samples, offset, 0);
          made++;
          continue;
        end

        low = (mask.x[from] < mask.x[to]) ? mask.x[from] : mask.x[to];
        high = (mask.x[from] < mask.x[to]) ? mask.x[to] : mask.x[from];
        if (low < 0)
          low = 0;
        if (high > SCREEN_LAST - 1)
          high = SCREEN_LAST - 1;
        if (low > high)
          continue;
        offset = random.range(low, high);
        length = random.range(10, 90);
        case (random.range(0, 3))
          0: pattern = '{distance};
          1: pattern = '{-distance};
          2: pattern = '{distance, -distance, -distance};
          default: pattern = '{-distance, distance, distance};
        endcase
        push_trace(mask, from, to, offset, length, pattern);
        made++;
      end
    endtask

    // Traces beside and across the closing edge of every region, or through
    // a one-vertex region along the line towards its left.
    task closing_traces(mte_mask mask);
      int patterns [3][$];
      patterns = '{'{15}, '{-15}, '{15, -15, -15}};
      for (int k = 0; k < REGIONS; k++) begin
        int from;
        int to;
        int middle;
        if (mask.region_size[k] == 0)
          continue;
        from = mask.region_first[k] + mask.region_size[k] - 1;
        to = mask.region_first[k];
        if (from == to) begin
          push_trace(mask, from, to, mask.x[from] - 40, 38, '{30, -30, -30});
          continue;
        end
        middle = (mask.x[from] + mask.x[to]) / 2;
        foreach (patterns[p])
          push_trace(mask, from, to, middle - 20, 40, patterns[p]);
      end
    endtask

    // One record along the middle of each edge: nine samples beside it on
    // either side, nine crossing it in both directions and nine on its line.
    // Nine samples give each lane two segments of every section.
    task probe_edges(mte_mask mask);
      int pattern [$];
      for (int i = 0; i < 36; i++)
        case (i / 9)
          0: pattern.push_back(PROBE_DISTANCE);
          1: pattern.push_back(-PROBE_DISTANCE);
          2: pattern.push_back((i % 3 == 0) ? PROBE_DISTANCE : -PROBE_DISTANCE);
          default: pattern.push_back(0);
        endcase
      for (int k = 0; k < REGIONS; k++)
        for (int j = 0; j < mask.region_size[k]; j++) begin
          int from;
          int to;
          int offset;
          from = mask.region_first[k] + j;
          to = edge_end(mask, k, j);
          offset = (mask.x[from] + mask.x[to]) / 2 - 18;
          if (offset < 0)
            offset = 0;
          if (offset > SCREEN_LAST - 36)
            offset = SCREEN_LAST - 36;
          push_trace(mask, from, to, offset, 36, pattern);
        end
    endtask

    // Flat records clear of the mask at every scale, so that all eight
    // passes of each count, sent back to back. With one segment a cycle from
    // the former and a lane taking segment i + 4 no earlier than N edges after
    // segment i, the last of S segments is dispatched (S - 1) / 4 * max(N, 4)
    // + (S - 1) % 4 cycles after the first. Records of 2 and 4 segments need
    // only the lanes that are free when a pass starts, and one of 5 waits for
    // the first of them again.
    function int dispatch_span(int segments, int lane_hold);
      return ((segments - 1) / LANES) * ((lane_hold > LANES) ? lane_hold : LANES) + (segments - 1) % LANES;
    endfunction

    task check_exact_throughput(string label);
      int probes [5][2];
      int lane_hold;
      longint expected_cycles;
      longint expected_segments;
      string spans;
      bit [31:0] perf_cycles;
      bit [31:0] perf_segments;

      // words and offset of each record
      probes = '{'{PROBE_WORDS, PROBE_CLEAR_OFFSET}, '{1, PROBE_CLEAR_OFFSET}, '{2, SCREEN_LAST - 4},
                 '{2, PROBE_CLEAR_OFFSET}, '{3, PROBE_CLEAR_OFFSET}};
      lane_hold = lane_cycles(model.mask().edges());
      write_register(ADDR_COMMAND, 32'h1 << COMMAND_PERF_CLEAR);
      expected_cycles = 0;
      expected_segments = 0;
      spans = "";
      foreach (probes[r]) begin
        int samples [$];
        int segments;
        samples.delete();
        for (int i = 0; i < 3 * probes[r][0]; i++)
          samples.push_back(10);
        push_samples(samples, probes[r][1], 0);
        segments = 3 * probes[r][0] - 1;
        if (segments > SCREEN_LAST - probes[r][1])
          segments = SCREEN_LAST - probes[r][1];
        expected_cycles += PASSES * dispatch_span(segments, lane_hold);
        expected_segments += PASSES * (segments - 1);
        spans = {spans, $sformatf(" %0d for %0d", dispatch_span(segments, lane_hold), segments)};
      end
      wait_records(40000);
      read_register(ADDR_PERF_SEGMENTS, perf_segments);
      read_register(ADDR_PERF_CYCLES, perf_cycles);
      check(perf_segments == expected_segments,
            $sformatf("%s, N = %0d: PERF_SEGMENTS %0d, exactly %0d", label, lane_hold, perf_segments, expected_segments));
      check(perf_cycles == expected_cycles,
            $sformatf("%s, N = %0d: PERF_CYCLES %0d, exactly %0d over five records back to back, spans of%s cycles, E = %0d",
                      label, lane_hold, perf_cycles, expected_cycles, spans, model.mask().edges()));
    endtask

    task test_edges();
      bit [31:0] control;
      int probe_sizes [12][4];
      control = 32'h1 << CTRL_ENABLE;

      info("triangles traced twice, crossings into a twice-wound inside; diamond with a slanted closing edge");
      change_mask(winding_mask(), control);
      winding_traces(winding_mask());
      wait_records(400000);
      check_status_registers("winding");

      info("rectangles at x = 2000, 2010, 2020: flat records past the ends of their vertical edges");
      change_mask(box_mask(), control);
      level_traces(box_mask());
      wait_records(400000);
      check_status_registers("levels");

      for (int episode = 0; episode < 3; episode++) begin
        mte_mask mask;
        mask = random_mask(random);
        info($sformatf("random mask %0d: NV %0d, %0d edges, records along its edges", episode,
                       mask.vertex_count, mask.edges()));
        change_mask(mask, control);
        edge_records(mask, 12);
        wait_records(400000);
        check_status_registers($sformatf("random mask %0d", episode));
      end

      // probe masks of 16, 13, 12 and 11 vertices, E = 1 to 7, then 16 again
      probe_sizes = '{'{5, 5, 6, 0}, '{4, 4, 5, 0}, '{6, 3, 3, 0}, '{4, 4, 3, 0}, '{1, 0, 0, 0}, '{2, 0, 0, 0},
                      '{3, 0, 0, 0}, '{2, 2, 0, 0}, '{2, 3, 0, 0}, '{3, 3, 0, 0}, '{3, 2, 2, 0}, '{6, 5, 5, 0}};
      foreach (probe_sizes[n]) begin
        mte_mask mask;
        string label;
        mask = polygon_mask(probe_sizes[n], n % 2);
        label = $sformatf("probe %0d/%0d/%0d", probe_sizes[n][0], probe_sizes[n][1], probe_sizes[n][2]);
        info($sformatf("%s: NV %0d, every edge probed beside, across and on its line", label, mask.vertex_count));
        change_mask(mask, control);
        probe_edges(mask);
        wait_records(400000);
        check_status_registers(label);
        check_exact_throughput(label);
      end
      check_all_counters("edges");
    endtask

    // ========================================================================
    //  Run 12: closing edges
    // ========================================================================
    // Flat and crossing records over an ignored fourth polygon
    task ignored_traces(mte_mask mask);
      int first;
      int samples [$];
      first = mask.region_first[REGIONS - 1] + mask.region_size[REGIONS - 1];
      if (first >= mask.vertex_count)
        return;
      samples.delete();
      for (int i = 0; i < 80; i++)
        samples.push_back(500);
      push_samples(samples, 3460, 0);
      if (mask.vertex_count - first > 1)
        push_trace(mask, first, first + 1, (mask.x[first] + mask.x[first + 1]) / 2 - 20, 40, '{20, -20, -20});
    endtask

    task closing_mask(int sizes [4], bit last_flag);
      mte_mask mask;
      mask = polygon_mask(sizes, last_flag);
      change_mask(mask, 32'h1 << CTRL_ENABLE);
      closing_traces(mask);
      ignored_traces(mask);
    endtask

    task test_closing();
      int sizes [4];

      info("regions 1 and 2 starting at every slot: records beside their closing edges");
      begin
        int starts [17][2];
        starts = '{'{1, 2}, '{1, 3}, '{2, 4}, '{3, 5}, '{2, 6}, '{4, 7}, '{4, 8}, '{5, 9}, '{6, 10},
                   '{7, 11}, '{8, 12}, '{9, 13}, '{10, 14}, '{11, 15}, '{12, 14}, '{13, 15}, '{14, 15}};
        foreach (starts[n]) begin
          sizes[0] = starts[n][0];
          sizes[1] = starts[n][1] - starts[n][0];
          sizes[2] = (VERTICES - starts[n][1] < 4) ? VERTICES - starts[n][1] : 4;
          sizes[3] = 0;
          closing_mask(sizes, n % 2);
        end
      end
      wait_records(400000);
      check_status_registers("regions at every slot");

      info("NV = 1 to 16 with no LAST on vertex NV - 1");
      for (int count = 1; count <= VERTICES; count++) begin
        int last;
        int rest;
        last = (count < 3) ? count : 3;
        rest = count - last;
        if (rest == 0)
          sizes = '{count, 0, 0, 0};
        else if (rest == 1)
          sizes = '{1, last, 0, 0};
        else
          sizes = '{(rest + 1) / 2, rest / 2, last, 0};
        closing_mask(sizes, 0);
      end
      wait_records(400000);
      check_status_registers("no LAST at NV - 1");

      info("a fourth polygon, to be ignored, from every slot 3 to 15");
      for (int start = 3; start < VERTICES; start++) begin
        sizes[0] = (start + 2) / 3;
        sizes[1] = (start + 1) / 3;
        sizes[2] = start / 3;
        sizes[3] = VERTICES - start;
        closing_mask(sizes, start % 2);
      end
      wait_records(400000);
      check_status_registers("fourth polygon");
      check_all_counters("closing edges");
    endtask

    // ======================================================================
    //  Run control
    // ======================================================================
    function new(virtual mte_bench_if bench_pins);
      pins = bench_pins;
      state = new();
      paths = new();
    endfunction

    task cycle_counter();
      forever begin
        @(posedge pins.clk_core);
        state.cycle++;
      end
    endtask

    task run();
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 11.111;
      drive_delay = period_ns / 4.0;
      watchdog_ns = WATCHDOG_CYCLES * period_ns;

      model = new();
      random = new(seed);
      stream_random = new(seed + 101);
      bus_random = new(seed + 202);
      traffic_random = new(seed + 303);

      pins.rst_core_n = 0;
      pins.rst_axi_n = 0;
      pins.smp_valid = 0;
      pins.smp_data = 0;
      pins.smp_offset = 0;
      idle_write_channels();
      idle_read_channels();

      $display("      run %s, seed %0d, clk_core %0.3f ns", test_name, seed, period_ns);
      fork
        cycle_counter();
        stream_driver();
        stream_monitor();
        output_monitor();
        irq_monitor();
        bus_monitor();
        poller();
        path_monitor();
        watchdog();
      join_none

      power_on();
      case (test_name)
        "workload":    test_workload();
        "geometry":    test_geometry();
        "counters":    test_counters();
        "framing":     test_framing();
        "registers":   test_registers();
        "reset_core":  test_reset_core();
        "reset_axi":   test_reset_axi();
        "reset_sweep": test_reset_sweep();
        "random":      test_random();
        "edges":       test_edges();
        "closing":     test_closing();
        default:       fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

endpackage
