module biau_tb;
  import biau_ref::*;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         m2s_req_valid;
  logic [127:0] m2s_req_hdr;
  logic         m2s_req_credit;
  logic         m2s_rel_credit;
  logic         m2s_birsp_valid;
  logic [63:0]  m2s_birsp_data;
  logic         m2s_birsp_credit;
  logic         s2m_bisnp_valid;
  logic [95:0]  s2m_bisnp_data;
  logic [3:0]   s2m_bisnp_credit;
  logic         atom_req_valid;
  logic [255:0] atom_req_data;
  logic         atom_req_ready;
  logic         atom_cpl_valid;
  logic [255:0] atom_cpl_data;
  logic         atom_cpl_ready;
  logic         ddr_req_valid;
  logic [127:0] ddr_req_hdr;
  logic         ddr_req_credit;
  logic         ddr_rd_valid;
  logic [511:0] ddr_rd_data;
  logic [5:0]   ddr_rd_tag;
  logic         ddr_rd_credit;
  logic         ddr_wr_valid;
  logic [511:0] ddr_wr_data;
  logic [63:0]  ddr_wr_mask;
  logic         ddr_wr_credit;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic         ahb_hready;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  biau dut (.*);

  biau_hosts hosts (.*);
  biau_atomics atomics (.*);
  biau_ddr ddr (.*);
  biau_ahb ahb (.*);

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // clocks
  real core_period = 1.176;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial
    forever #1.25 clk_fabric = ~clk_fabric;

  // the agents take their turns in a fixed order, so that every build draws the same traffic
  always @(posedge clk_core) begin
    now <= now + 1;
    hosts.step();
    atomics.step();
    ddr.step();
    scan_in <= 16'(random32());
  end

  // reset and clear monitor
  bit          armed = 0;
  bit          low_before = 1;
  bit          clearing = 1;
  bit          train_on = 0;
  int unsigned rise_cycle = 0;
  int unsigned clear_end = 0;
  int unsigned ready_edge = 0;
  int unsigned last_ready_high = 0;
  int          train [4] = '{default: 0};
  int          train_length [4] = '{8, 8, 8, 4};
  bit          scan_reported = 0;

  function automatic logic [3:0] credit_outputs();
    return {ddr_rd_credit, m2s_birsp_credit, m2s_rel_credit, m2s_req_credit};
  endfunction

  always @(posedge clk_core) begin
    if (armed) begin
      if (scan_out != 0 && !scan_reported) begin
        fail($sformatf("scan_out is %h in functional operation", scan_out));
        scan_reported = 1;
      end
      if (atom_req_ready)
        last_ready_high = now;

      if (!core_rst_n) begin
        if (low_before && (s2m_bisnp_valid || atom_cpl_valid || ddr_req_valid || ddr_wr_valid
                           || credit_outputs() != 0 || atom_req_ready))
          fail("a valid, credit or ready output is high during core reset");
        clearing = 1;
        train_on = 0;
        ready_edge = 0;
      end else if (clearing) begin
        if (s2m_bisnp_valid || atom_cpl_valid || ddr_req_valid || ddr_wr_valid)
          fail("a valid output is high before the snoop filter clear has finished");
        if (atom_req_ready && ready_edge == 0)
          ready_edge = now;
        if (credit_outputs() != 0) begin
          clearing = 0;
          clear_end = now;
          $display("INFO cycle %0d: initial credits start %0d cycles after core_rst_n rose",
                   now, now - rise_cycle);
          if (now - rise_cycle < 257 || now - rise_cycle > 272)
            fail($sformatf("initial credits start %0d cycles after core_rst_n rose, expected the clear of 256 cycles after a two or three flop release",
                           now - rise_cycle));
          if (credit_outputs() != 4'b1111)
            fail($sformatf("initial credits do not start in one cycle on every output: %b", credit_outputs()));
          train_on = 1;
          for (int c = 0; c < 4; c++)
            train[c] = 0;
        end
      end

      if (!clearing && core_rst_n) begin
        if (ready_edge == 0 && atom_req_ready)
          ready_edge = now;
        if (ready_edge != 0 && clear_end != 0 && (ready_edge + 1 < clear_end || ready_edge > clear_end + 1)) begin
          fail($sformatf("atom_req_ready rose at cycle %0d, credits started at cycle %0d", ready_edge, clear_end));
          clear_end = 0;
        end
        if (ready_edge == 0 && now > clear_end + 1 && clear_end != 0) begin
          fail("atom_req_ready did not rise in the first cycle after the clear");
          clear_end = 0;
        end
      end

      if (train_on) begin
        bit done;
        logic [3:0] credits;
        done = 1;
        credits = credit_outputs();
        for (int c = 0; c < 4; c++) begin
          if (train[c] < train_length[c]) begin
            if (credits[c]) begin
              train[c]++;
            end else begin
              fail($sformatf("initial credit %0d pauses after %0d pulses", c, train[c]));
              train[c] = train_length[c];
            end
            done &= train[c] >= train_length[c];
          end
        end
        if (done)
          train_on = 0;
      end
    end
    low_before = !core_rst_n;
  end

  // watchdog
  int unsigned watchdog = 20000;
  string       test_name = "random";

  always @(posedge clk_core)
    if (now > watchdog) begin
      fail($sformatf("watchdog: %s still running at cycle %0d", test_name, now));
      $display("BENCH FAIL: watchdog");
      $finish;
    end

  // drain and register access run as services, one process each, because verilator compiles a task in full at every call
  bit          drain_request = 0;
  int unsigned drain_limit = 0;
  bit          register_request = 0;
  bit          register_write = 0;
  logic [11:0] register_address = '0;
  logic [2:0]  register_size = '0;
  logic [31:0] register_wdata = '0;
  logic [31:0] register_rdata = '0;
  bit          register_error = 0;

  // snoop filter ways and replacement pointers, for the victim tests
  line_t way_line [logic [12:0]];
  int    victim_pointer [4] = '{default: 0};
  bit    line_pending [line_t];

  // background register traffic
  bit background = 0;
  bit background_done = 1;

  // tests wait on falling edges, so that they never draw random numbers in the agents' time step
  class tests;

    // timing
    static task automatic cycles(int count);
      repeat (count) @(negedge clk_core);
    endtask

    static task automatic release_core_reset();
      #(core_period * 0.41);
      core_rst_n = 1'b1;
      rise_cycle = now;
    endtask

    static task automatic wait_ready();
      int unsigned start;
      start = now;
      while (!(hosts.full_seen && ddr.ready)) begin
        @(negedge clk_core);
        if (now - start > 400) begin
          fail("the unit did not return its credits within 400 cycles of reset");
          finish();
        end
      end
      cycles(24);
    endtask

    static task automatic power_on();
      core_rst_n = 1'b0;
      fabric_rst_n = 1'b0;
      cycles(4);
      armed = 1;
      cycles(8);
      #(core_period * 0.3);
      fabric_rst_n = 1'b1;
      cycles(4);
      release_core_reset();
      wait_ready();
    endtask

    static task automatic drain(int limit);
      drain_limit = limit;
      drain_request = 1;
      while (drain_request)
        @(negedge clk_core);
    endtask

    static task automatic wait_holds(int host, line_t line);
      int unsigned start;
      start = now;
      while (!hosts.holds(host, line)) begin
        @(negedge clk_core);
        if (now - start > 1000) begin
          fail($sformatf("host %0d never came to hold line %h", host, line));
          finish();
        end
      end
    endtask

    static task automatic wait_bisnp(int host, int unsigned seen);
      int unsigned start;
      start = now;
      while (hosts.bisnps_seen[host] == seen && now < start + 300)
        @(negedge clk_core);
      if (hosts.bisnps_seen[host] == seen)
        fail($sformatf("host %0d got no BISnp within 300 cycles", host));
    endtask

    static task automatic acquire(int host, logic [3:0] opcode, line_t line);
      hosts.push_request(host, opcode, line);
      wait_holds(host, line);
    endtask

    static task automatic stop_traffic();
      hosts.random_percent = 0;
      atomics.random_percent = 0;
      hosts.pause = 0;
      for (int h = 0; h < 4; h++) begin
        hosts.hold_answers[h] = 0;
        hosts.hold_credit_return[h] = 0;
      end
      atomics.cpl_hold = 0;
      ddr.hold_credits = 0;
      ddr.hold_process = 0;
    endtask

    // registers
    static task automatic register_access(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] wdata,
                                   output logic [31:0] rdata, output bit error);
      while (register_request)
        @(posedge clk_fabric);
      register_write = write;
      register_address = address;
      register_size = size;
      register_wdata = wdata;
      register_request = 1;
      while (register_request)
        @(posedge clk_fabric);
      rdata = register_rdata;
      error = register_error;
    endtask

    static task automatic read_register(logic [11:0] address, output logic [31:0] data);
      bit error;
      register_access(0, address, 3'd2, '0, data, error);
      if (error)
        fail($sformatf("AHB read of %h answered ERROR", address));
    endtask

    static task automatic write_register(logic [11:0] address, logic [31:0] data);
      logic [31:0] unused;
      bit error;
      register_access(1, address, 3'd2, data, unused, error);
      if (error)
        fail($sformatf("AHB write of %h answered ERROR", address));
    endtask

    static task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask);
      logic [31:0] data;
      read_register(address, data);
      if ((data & mask) != (expected & mask))
        fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
    endtask

    static task automatic expect_error(bit write, logic [11:0] address, logic [2:0] size);
      logic [31:0] data;
      bit error;
      string kind;
      kind = write ? "write" : "read";
      register_access(write, address, size, 32'hA5C3_0000 | 32'(address), data, error);
      if (!error)
        fail($sformatf("AHB %s of %h with size %0d answered OKAY, expected ERROR", kind, address, size));
    endtask

    // the bridge stays busy until the acknowledge of a core access has returned to the fabric side
    static task automatic check_bridge_busy(bit write, logic [11:0] address);
      logic [31:0] data;
      logic [31:0] status;
      bit error;
      bit status_error;
      string kind;
      kind = write ? "write" : "read";
      ahb.transfer_then_read(write, address, 32'd1, REG_STATUS, data, error, status, status_error);
      if (error || status_error) begin
        fail($sformatf("AHB %s of %h, then STATUS, answered ERROR", kind, address));
        return;
      end
      if (status[1:0] != 2'b11)
        fail($sformatf("STATUS reads %h in the transfer right behind a core register %s, expected the bridge busy",
                       status, kind));
      for (int i = 0; i < 8 && status[1]; i++)
        read_register(REG_STATUS, status);
      if (status[1:0] != 2'b01)
        fail($sformatf("STATUS reads %h eight transfers after a core register %s", status, kind));
    endtask

    static task automatic read_params();
      logic [31:0] data;
      read_register(REG_PARAMS, data);
      pending_entries = data[7:0];
      if (data[15:8] != 8'd4 || data[23:16] != 8'd64)
        fail($sformatf("PARAMS reads %h, expected 4 hosts and 64 table entries", data));
      if (pending_entries == 0 || pending_entries > 64)
        fail($sformatf("PARAMS gives %0d pending entries", pending_entries));
      expect_register(REG_ID, 32'hB1A0_0001, '1);
    endtask

    static task automatic check_counters();
      logic [31:0] data;
      cycles(16);
      expect_register(REG_BIRSP_ERRORS, expected_counter[BIRSP_ERRORS], '1);
      expect_register(REG_PROTOCOL_ERRORS, expected_counter[PROTOCOL_ERRORS], '1);
      expect_register(REG_HOST_REQUESTS, expected_counter[HOST_REQUESTS], '1);
      expect_register(REG_ATOMICS, expected_counter[ATOMICS], '1);
      expect_register(REG_BISNPS, expected_counter[BISNPS], '1);
      read_register(REG_EVICTIONS, data);
      $display("INFO: EVICTIONS reads %0d, %0d to %0d expected", data, eviction_floor, eviction_ceiling);
      if (evictions_exact ? data != expected_counter[EVICTIONS]
                          : (data < eviction_floor || data > eviction_ceiling))
        fail($sformatf("EVICTIONS reads %0d, expected %0d to %0d", data,
                       evictions_exact ? expected_counter[EVICTIONS] : eviction_floor,
                       evictions_exact ? expected_counter[EVICTIONS] : eviction_ceiling));
      expect_register(REG_CTRL, 32'(counters_enabled), 32'h1);
    endtask

    static task automatic read_evictions(output int unsigned count);
      logic [31:0] data;
      cycles(16);
      read_register(REG_EVICTIONS, data);
      count = data;
    endtask

    static task automatic check_final();
      int mismatches;
      logic [31:0] data;
      stop_traffic();
      drain(8000);
      cycles(16);
      if (!hosts.credits_home())
        fail($sformatf("credits not all returned to the hosts: request %0d, release %0d, BIRsp %0d",
                       hosts.req_credits, hosts.rel_credits, hosts.birsp_credits));
      if (!ddr.credits_home())
        fail($sformatf("DDR read credits not all returned: %0d of 4", ddr.read_credits));
      mismatches = ddr.mismatches();
      if (mismatches != 0)
        fail($sformatf("%0d memory lines differ from the reference", mismatches));
      check_counters();
      expect_register(REG_PENDING, 32'd0, 32'hFF);

      // the bridge may still finish its handshake after the last response
      for (int i = 0; i < 8; i++) begin
        read_register(REG_STATUS, data);
        if (data[1:0] != 2'b11)
          break;
        repeat (4) @(posedge clk_fabric);
      end
      if (data[1:0] != 2'b01)
        fail($sformatf("STATUS reads %h at rest, expected ready and the bridge idle", data));
    endtask

    static task automatic finish();
      $display("INFO: %0d headers east, %0d BISnps, %0d atomics, %0d BIRsp errors, %0d protocol errors, %0d to %0d evictions, %0d BIConflicts",
               events_seen[HOST_REQUESTS], events_seen[BISNPS], events_seen[ATOMICS], events_seen[BIRSP_ERRORS],
               events_seen[PROTOCOL_ERRORS], eviction_floor, eviction_ceiling, events_seen[CONFLICTS]);
      $display("FIGURE cycles %0d", now);
      $display("FIGURE host_latency_checks %0d", hosts.latency_checked);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $finish;
    endtask

    static task automatic register_background();
      logic [31:0] value;
      logic [31:0] data;
      value = 32'h0BAD_CAFE;
      background_done = 0;
      while (background) begin
        expect_register(REG_ID, 32'hB1A0_0001, '1);
        value = value * 32'd69069 + 32'd1;
        write_register(REG_SCRATCH, value);
        expect_register(REG_SCRATCH, value, '1);
        read_register(REG_PENDING, data);
        if (data[7:0] > pending_entries)
          fail($sformatf("PENDING reads %0d with %0d entries", data[7:0], pending_entries));
        expect_register(REG_STATUS, 32'd1, 32'h1);
        repeat (16) @(posedge clk_fabric);
      end
      background_done = 1;
    endtask

    static task automatic stop_background();
      background = 0;
      while (!background_done)
        @(posedge clk_fabric);
    endtask

    static function automatic void set_pool(int banks, int first_set, int sets, int first_tag, int tags);
      hosts.pool.delete();
      atomics.pool.delete();
      for (int b = 0; b < banks; b++)
        for (int s = 0; s < sets; s++)
          for (int t = 0; t < tags; t++) begin
            hosts.pool.push_back(make_line(b, first_set + s, first_tag + t));
            atomics.pool.push_back(make_line(b, first_set + s, first_tag + t));
          end
    endfunction

    static function automatic real rate_of(int unsigned times [$], int skip);
      int n;
      n = times.size();
      if (n < 2 * skip + 2)
        return 99.0;
      return real'(times[n-1-skip] - times[skip]) / real'(n - 1 - 2 * skip);
    endfunction

    // sustained workload
    static task automatic test_workload();
      int host_reads;
      int atomic_count;
      real host_rate;
      real atomic_rate;

      host_reads = 1200;
      atomic_count = 500;
      watchdog = 8000;
      ddr.latency = 40;
      ddr.request_depth = 16;
      ddr.write_depth = 16;
      power_on();
      read_params();
      $display("FIGURE pending_entries %0d", pending_entries);

      // host reads over the four banks
      hosts.record_times = 1;
      for (int i = 0; i < host_reads; i++)
        hosts.push_request(i % 4, (i % 4 == 3) ? MEM_RD : MEM_RD_SHARED,
                           make_line(i % 4, (i / 4) % 256, 16 + i / 1024));
      drain(host_reads + 400);
      hosts.record_times = 0;
      host_rate = rate_of(hosts.accepted_times, 100);
      $display("FIGURE host_cycles_per_req %0.3f", host_rate);
      if (host_rate > 1.0)
        fail($sformatf("host requests take %0.3f cycles each, the limit is 1.0", host_rate));
      if (hosts.latency_checked < host_reads / 2)
        fail($sformatf("only %0d of %0d host reads met the latency conditions", hosts.latency_checked, host_reads));

      // atomics to lines that no host holds
      atomics.record_times = 1;
      for (int i = 0; i < atomic_count; i++)
        atomics.push(random_atomic(make_line(i % 4, (i / 4) % 256, 4096 + i / 1024), 0));
      drain(atomic_count * 3 + 400);
      atomics.record_times = 0;
      atomic_rate = rate_of(atomics.completion_times, 50);
      $display("FIGURE atomic_cycles_per_op %0.3f", atomic_rate);
      if (atomic_rate > 2.0)
        fail($sformatf("atomics take %0.3f cycles each at %0d pending entries, the limit is 2.0",
                       atomic_rate, pending_entries));

    endtask

    // CAS128 at the full rate of the request channel
    static task automatic test_cas_stream();
      int atomic_count;
      int ready_low;
      real atomic_rate;

      atomic_count = 1400;
      watchdog = 6000;
      ddr.latency = 40;
      ddr.request_depth = 255;
      ddr.write_depth = 255;
      power_on();
      read_params();

      // every credit home before the stream
      while (ddr.requests_owed != 0 || ddr.writes_owed != 0)
        cycles(1);

      // two beats per atomic, each driven in the first cycle that atom_req_ready allows
      atomics.record_times = 1;
      for (int i = 0; i < atomic_count; i++) begin
        atomic_t a;
        a = make_atomic(CAS, 2'd2, make_line(i % 4, (i / 4) % 256, 8192 + i / 1024), 6'(16 * ((i / 4) % 4)));
        if (i % 2 == 0)
          a.compare = operand_at(a, memory_line(line_of(a)));
        atomics.push(a);
      end
      ready_low = 0;
      fork
        while (atomics.to_send.size() != 0) begin
          @(negedge clk_core);
          if (!atom_req_ready)
            ready_low++;
        end
      join_none
      drain(atomic_count * 3 + 400);
      atomics.record_times = 0;
      atomic_rate = rate_of(atomics.completion_times, 200);
      $display("INFO: CAS128 stream at %0.3f cycles per atomic, atom_req_ready low in %0d cycles with beats waiting",
               atomic_rate, ready_low);
      if (atomic_rate > 2.0)
        fail($sformatf("CAS128 atomics take %0.3f cycles each at %0d pending entries, the limit is 2.0",
                       atomic_rate, pending_entries));
    endtask

    // random mix
    static task automatic test_random(int seed);
      int unsigned stop;

      watchdog = 16000;
      ddr.latency = random_range(8, 50);
      ddr.jitter = 20;
      ddr.request_depth = random_range(4, 16);
      ddr.write_depth = random_range(2, 8);
      ddr.rate = random_range(1, 2);
      ddr.read_latency = random_range(0, 24);
      for (int h = 0; h < 4; h++) begin
        hosts.bisnp_depth[h] = random_range(1, 4);
        hosts.answer_min[h] = 0;
        hosts.answer_max[h] = random_range(2, 30);
      end
      power_on();
      read_params();
      if (seed % 2 == 0)
        set_pool(4, 3, 1, 1, 10);
      else
        set_pool(4, 3, 2, 1, 10);
      hosts.random_percent = 10;
      atomics.random_percent = 25;
      atomics.unsupported_percent = 3;
      atomics.ready_percent = 70;
      atomics.gap_percent = 20;
      background = 1;
      fork
        register_background();
      join_none

      stop = now + 3000;
      while (now < stop) begin
        cycles(200);
        case (random_below(4))
          0: begin
            ddr.hold_credits = 1;
            cycles(random_range(10, 60));
            ddr.hold_credits = 0;
          end
          1: begin
            int h;
            h = random_below(4);
            hosts.hold_credit_return[h] = 1;
            cycles(random_range(10, 60));
            hosts.hold_credit_return[h] = 0;
          end
          2: begin
            atomics.cpl_hold = 1;
            cycles(random_range(10, 60));
            atomics.cpl_hold = 0;
          end
          default: begin
            hosts.pause = 1;
            cycles(random_range(5, 20));
            hosts.pause = 0;
          end
        endcase
      end
      stop_background();
    endtask

    // A core reset that falls in the cycle after an event's edge, called at the falling edge behind it, when the
    // event is on its way to the counters: the reset takes the event with it, and every counter reads zero after
    // the release. An atomic's write may be lost with the reset, so its line is taken from memory.
    static task automatic reset_behind_event();
      #(core_period * 0.1);
      core_rst_n = 1'b0;
      clear_counters();
      counters_enabled = 1;
      cycles(5);
      release_core_reset();
      wait_ready();
      ddr.adopt_doubtful();
      check_counters();
    endtask

    // the completion's transfer is the event's edge
    static task automatic reset_after_completion(atomic_t a);
      int unsigned completed;
      int unsigned start;
      completed = atomics.completed_count;
      start = now;
      atomics.push(a);
      while (atomics.completed_count == completed) begin
        @(negedge clk_core);
        if (now - start > 1000) begin
          fail("an atomic did not complete within 1000 cycles");
          finish();
        end
      end
      reset_behind_event();
    endtask

    // the header's first cycle at the east pin; with the unit idle, a shared read that evicts from a full set
    // goes straight to the pin from stage d, so its eviction has the same edge
    static task automatic reset_after_departure(int host, logic [3:0] opcode, line_t line);
      int unsigned start;
      start = now;
      hosts.push_request(host, opcode, line);
      while (!(ddr_req_valid && ddr_req_hdr[3:0] == opcode && ddr_req_hdr[55:22] == line)) begin
        @(negedge clk_core);
        if (now - start > 1000) begin
          fail($sformatf("a request of host %0d for line %h did not leave east within 1000 cycles", host, line));
          finish();
        end
      end
      reset_behind_event();
    endtask

    // the unit samples the header at the edge after the host drives it and drops it at the next edge, which is
    // the event's edge
    static task automatic reset_after_dropped_header(logic [127:0] header);
      int unsigned start;
      start = now;
      hosts.push_header(header);
      while (!m2s_req_valid) begin
        @(negedge clk_core);
        if (now - start > 1000) begin
          fail("an M2S header was not sent within 1000 cycles");
          finish();
        end
      end
      cycles(2);
      reset_behind_event();
    endtask

    // the unit samples the BIRsp at the edge after the host drives it and takes it at the next edge, which is
    // the event's edge when it matches no BISnp
    static task automatic reset_after_stray_response(logic [63:0] data);
      int unsigned start;
      start = now;
      hosts.inject_response(data);
      while (!m2s_birsp_valid) begin
        @(negedge clk_core);
        if (now - start > 1000) begin
          fail("a BIRsp was not sent within 1000 cycles");
          finish();
        end
      end
      cycles(2);
      reset_behind_event();
    endtask

    // core reset alone in mid-traffic
    static task automatic test_core_reset();
      line_t held_line;
      line_t atomic_line;
      int unsigned snoops_before;

      watchdog = now + 9000;
      ddr.latency = 40;
      ddr.jitter = 10;
      atomics.ready_percent = 60;
      power_on();
      read_params();
      write_register(REG_SCRATCH, 32'h5A5A_1234);

      // lines held and released
      set_pool(4, 9, 1, 1, 8);
      hosts.random_percent = 10;
      atomics.random_percent = 20;
      cycles(600);
      hosts.random_percent = 0;
      atomics.random_percent = 0;
      drain(3000);
      hosts.release_everything();
      drain(2000);
      check_counters();

      // traffic that leaves every line unheld
      held_line = hosts.pool[3];
      atomic_line = hosts.pool[5];
      for (int i = 0; i < 24; i++)
        hosts.push_request(i % 4, MEM_RD, hosts.pool[i % hosts.pool.size()]);
      atomics.pool.delete();
      for (int i = 0; i < 32; i++)
        atomics.pool.push_back(make_line(i % 4, 12, 100 + i));
      atomics.random_percent = 40;
      cycles(60);
      for (int i = 0; i < 24; i++)
        hosts.push_request(i % 4, MEM_RD, hosts.pool[i % hosts.pool.size()]);
      cycles(30);
      hosts.pause = 1;
      cycles(12);

      // reset, with garbage on every input until late in the clear
      fork
        begin
          logic [31:0] crossing_data;
          bit crossing_error;
          register_access(0, REG_ATOMICS, 3'd2, '0, crossing_data, crossing_error);
          $display("INFO: a read in the bridge when the core reset came answered %s", crossing_error ? "ERROR" : "OKAY");
        end
      join_none
      while (!ahb.in_data_phase())
        @(negedge clk_core);
      hosts.garbage = 1;
      atomics.garbage = 1;
      ddr.garbage = 1;
      @(negedge clk_core);
      #(core_period * 0.37);
      core_rst_n = 1'b0;
      clear_counters();
      counters_enabled = 1;
      cycles(3);
      expect_register(REG_SCRATCH, 32'h5A5A_1234, '1);
      expect_register(REG_STATUS, 32'd0, 32'h1);
      expect_error(0, REG_CTRL, 3'd2);
      cycles(6);
      release_core_reset();
      atomics.random_percent = 0;
      hosts.pause = 0;
      cycles(60);
      expect_error(0, REG_ATOMICS, 3'd2);
      expect_error(1, REG_CTRL, 3'd2);
      expect_register(REG_STATUS, 32'd0, 32'h1);
      while (now < rise_cycle + 200)
        @(negedge clk_core);
      hosts.garbage = 0;
      atomics.garbage = 0;
      ddr.garbage = 0;
      ddr.adopt_doubtful();

      // the first transfers after the clear, to lines that hosts held before
      hosts.wait_for_full_credits = 1;
      hosts.sent_headers = 0;
      hosts.push_request(0, MEM_RD_SHARED, held_line);
      atomics.push(make_atomic(FETCH_ADD, 2'd1, atomic_line, 6'd8));
      while (!hosts.full_seen)
        cycles(1);
      cycles(4);
      if (hosts.first_send_cycle != hosts.ready_cycle + 8)
        fail($sformatf("bench: first M2S header at cycle %0d, credits began at %0d", hosts.first_send_cycle,
                       hosts.ready_cycle));
      drain(500);
      hosts.wait_for_full_credits = 0;

      // credit pulses seen during the clear must not count
      ddr.hold_process = 1;
      for (int i = 0; i < 24; i++)
        hosts.push_request(i % 4, MEM_RD, make_line(i % 4, 13, 200 + i));
      cycles(120);
      if (ddr.queue.size() != ddr.request_depth)
        fail($sformatf("the unit sent %0d DDR requests against %0d credits after the reset", ddr.queue.size(),
                       ddr.request_depth));
      ddr.hold_process = 0;
      drain(1000);
      for (int i = 0; i < 8; i++)
        acquire(0, MEM_RD_SHARED, make_line(i % 4, 14, 300 + i));
      snoops_before = hosts.bisnps_seen[0];
      hosts.hold_credit_return[0] = 1;
      for (int i = 0; i < 8; i++)
        atomics.push(make_atomic(SWAP, 2'd0, make_line(i % 4, 14, 300 + i), 6'd0));
      cycles(150);
      if (hosts.bisnps_seen[0] - snoops_before != hosts.bisnp_depth[0])
        fail($sformatf("the unit sent %0d BISnps against %0d credits after the reset",
                       hosts.bisnps_seen[0] - snoops_before, hosts.bisnp_depth[0]));
      hosts.hold_credit_return[0] = 0;
      drain(1000);
      expect_register(REG_STATUS, 32'd1, 32'h1);
      expect_register(REG_CTRL, 32'd1, 32'h1);
      expect_register(REG_SCRATCH, 32'h5A5A_1234, '1);
      check_counters();

      // a core reset right behind each counted event
      reset_after_completion(make_atomic(3'd3, 2'd0, make_line(1, 15, 400), 6'd0));
      reset_after_completion(make_atomic(FETCH_ADD, 2'd1, make_line(2, 15, 401), 6'd8));
      reset_after_departure(3, MEM_RD, make_line(3, 15, 402));
      reset_after_stray_response({48'd0, 12'h005, 2'd0, 2'd1});
      reset_after_dropped_header(hosts.header_for(2, 4'h7, make_line(2, 15, 403)));

      // a core reset right behind an eviction; the set holds clean shared lines only, which the hosts may drop
      for (int i = 0; i < 8; i++)
        acquire(i % 4, MEM_RD_SHARED, make_line(0, 16, 500 + i));
      reset_after_departure(1, MEM_RD_SHARED, make_line(0, 16, 508));

      // traffic goes on
      set_pool(4, 9, 1, 1, 8);
      hosts.random_percent = 10;
      atomics.random_percent = 20;
      cycles(600);
    endtask

    // fabric reset alone in mid-traffic
    static task automatic fabric_reset_during(bit write, logic [11:0] address);
      logic [31:0] data;
      bit error;
      int waits;
      bit aborted;
      bit first_done;

      fork
        begin
          logic [31:0] lost_data;
          bit lost_error;
          int lost_waits;
          bit lost_aborted;
          ahb.transfer(write, address, 3'd2, 32'd1, lost_data, lost_error, lost_waits, lost_aborted);
        end
      join_none
      while (!ahb.in_data_phase())
        @(posedge clk_fabric);
      @(posedge clk_fabric);
      #0.9;
      fabric_rst_n = 1'b0;
      ahb.check_reset = 1;
      repeat (3) @(posedge clk_fabric);

      // the address phase waits on the bus, so that the first edge after the slave leaves reset samples it
      first_done = 0;
      ahb.at_release = 1;
      fork
        begin
          if (write)
            ahb.transfer(0, REG_CTRL, 3'd2, '0, data, error, waits, aborted);
          else
            ahb.transfer(1, REG_SCRATCH, 3'd2, 32'h5EED_0001, data, error, waits, aborted);
          first_done = 1;
        end
      join_none
      repeat (3) @(posedge clk_fabric);
      #0.1;
      fabric_rst_n = 1'b1;
      while (!first_done)
        @(posedge clk_fabric);

      if (aborted || error)
        fail($sformatf("the first AHB access after the fabric reset answered %s", aborted ? "nothing" : "ERROR"));
      else if (write && data[0] != 1'b1)
        fail($sformatf("CTRL reads %h in the first access after the fabric reset", data));
      $display("INFO: the first access after the fabric reset took %0d wait states", waits);
      expect_register(REG_SCRATCH, write ? 32'd0 : 32'h5EED_0001, '1);
      expect_register(REG_CTRL, 32'd1, 32'h1);
      expect_register(REG_ID, 32'hB1A0_0001, '1);
      expect_register(REG_STATUS, 32'd1, 32'h1);
    endtask

    static task automatic test_fabric_reset();
      watchdog = 9000;
      ddr.latency = 20;
      ddr.jitter = 10;
      power_on();
      read_params();
      set_pool(4, 17, 1, 1, 9);
      hosts.random_percent = 8;
      atomics.random_percent = 20;
      write_register(REG_SCRATCH, 32'hCAFE_0001);
      cycles(200);
      fabric_reset_during(1, REG_CTRL);
      cycles(200);
      write_register(REG_SCRATCH, 32'hCAFE_0002);
      fabric_reset_during(0, REG_HOST_REQUESTS);
      cycles(200);
    endtask

    // core reset under a bridge read
    static function automatic int unsigned common_divisor(int unsigned a, int unsigned b);
      while (b != 0) begin
        int unsigned rest;
        rest = a % b;
        a = b;
        b = rest;
      end
      return a;
    endfunction

    // A read of CTRL with a read of SCRATCH right behind it. With cut_after of 0 or more, core_rst_n falls at the
    // first clk_core falling edge after data phase edge cut_after, so that the core sees it before the next
    // fabric edge. waits counts the cycles with ahb_hreadyout low.
    static task automatic bridge_read(int cut_after, logic [31:0] scratch, output bit okay, output logic [31:0] data,
                                      output int waits);
      bit ready_seen [$];
      bit resp_seen [$];
      logic [31:0] data_seen [$];
      logic [31:0] first_data;
      logic [31:0] next_data;
      bit first_error;
      bit next_error;
      bit finished;
      string answer;

      finished = 0;
      fork
        begin
          ahb.transfer_then_read(0, REG_CTRL, '0, REG_SCRATCH, first_data, first_error, next_data, next_error);
          finished = 1;
        end
        begin
          while (!ahb.in_data_phase())
            @(negedge clk_fabric);
          while (!finished) begin
            ready_seen.push_back(ahb_hreadyout);
            resp_seen.push_back(ahb_hresp);
            data_seen.push_back(ahb_hrdata);
            @(negedge clk_fabric);
          end
        end
        if (cut_after >= 0) begin
          while (!ahb.in_data_phase())
            @(negedge clk_fabric);
          repeat (cut_after) @(posedge clk_fabric);
          @(negedge clk_core);
          core_rst_n = 1'b0;
        end
      join

      waits = 0;
      while (waits < ready_seen.size() && !ready_seen[waits])
        waits++;
      if (waits >= ready_seen.size()) begin
        fail("a read of CTRL never ended its data phase");
        okay = 0;
        data = '0;
        return;
      end
      okay = !resp_seen[waits];
      data = data_seen[waits];
      answer = okay ? "OKAY" : "ERROR";

      // one response: hresp high only in the two cycles of an ERROR, never on the read behind
      foreach (resp_seen[i])
        if (resp_seen[i] != (!okay && (i == waits - 1 || i == waits))) begin
          fail($sformatf("a read of CTRL answered %s, with ahb_hresp %b in bus cycle %0d of its data phase (%0d wait states)",
                         answer, resp_seen[i], i, waits));
          break;
        end
      if (next_error || next_data != scratch)
        fail($sformatf("the read of SCRATCH right behind a read of CTRL answered %s with %h, expected OKAY with %h",
                       next_error ? "ERROR" : "OKAY", next_data, scratch));
    endtask

    static task automatic test_bridge_reset();
      int unsigned core_ps;
      int unsigned spacing;
      int unsigned first;
      int reference;
      bit okay;
      logic [31:0] data;
      int waits;
      string answer;

      watchdog = 5000;
      power_on();
      read_params();

      // Reads start a whole number of clock beat periods apart (625 core and 294 fabric cycles at 1.176 ns), at
      // least 500 cycles for the reset and the clear, so that each meets the undisturbed read's synchronizer timing.
      core_ps = 2 * int'(core_period * 500.0);
      spacing = 2500 / common_divisor(core_ps, 2500);
      spacing *= (500 + spacing - 1) / spacing;
      first = now + 20;
      reference = 0;

      // undisturbed read, then core_rst_n falling in each of the last three cycles before the response edge
      for (int attempt = 0; attempt < 4; attempt++) begin
        write_register(REG_SCRATCH, 32'h5C0F_0000 + 32'(attempt));
        if (now >= first + attempt * spacing)
          fail($sformatf("bench: bridge read %0d is due at cycle %0d, the unit was ready at %0d", attempt,
                         first + attempt * spacing, now));
        while (now < first + attempt * spacing)
          @(negedge clk_core);
        bridge_read(attempt == 0 ? -1 : reference - attempt, 32'h5C0F_0000 + 32'(attempt), okay, data, waits);
        answer = okay ? $sformatf("OKAY with %h", data) : "ERROR";

        if (attempt == 0) begin
          reference = waits;
          $display("INFO: an undisturbed read of CTRL takes %0d wait states", waits);
          if (!okay || data != 32'd1 || waits < 3) begin
            fail($sformatf("an undisturbed read of CTRL answered %s after %0d wait states", answer, waits));
            return;
          end
          continue;
        end

        // the acknowledge rises in the third cycle before the response edge, so only that cut may find it low
        $display("INFO: core_rst_n falling %0d fabric cycles before the response edge: %s after %0d wait states",
                 attempt, answer, waits);
        if (okay ? (data != 32'd1 || waits != reference) : attempt < 3)
          fail($sformatf("a read of CTRL with core_rst_n falling %0d fabric cycles before the response edge, after the core's acknowledge, answered %s after %0d wait states, expected OKAY with 00000001 after %0d",
                         attempt, answer, waits, reference));
        clear_counters();
        counters_enabled = 1;
        cycles(5);
        release_core_reset();
        wait_ready();
      end
    endtask

    // requests meeting on one line, set, bank and entry
    static task automatic scenario_same_line();
      line_t line;
      for (int gap = 0; gap < 5; gap++) begin
        line = make_line(1, 10, 200 + gap);
        hosts.push_request(0, MEM_RD_SHARED, line);
        cycles(gap);
        hosts.push_request(1, MEM_RD_OWN, line);
        cycles(gap);
        hosts.push_request(2, MEM_RD, line);
        hosts.push_request(3, MEM_RD_SHARED, line);
        drain(1000);
        hosts.release_everything();
        drain(1000);
      end
      for (int k = 0; k < 6; k++) begin
        line = make_line(0, 250, 1000 + k);
        hosts.push_request(0, MEM_RD, line);
        cycles(k);
        hosts.push_request(1, MEM_RD, line);
      end
      drain(1000);
    endtask

    static task automatic scenario_request_and_atomic();
      line_t line;
      for (int offset = -2; offset <= 3; offset++) begin
        line = make_line(2, 22 + offset, 300);
        acquire(1, MEM_RD_SHARED, line);
        if (offset < 0) begin
          atomics.push(make_atomic(FETCH_ADD, 2'd1, line, 6'd16));
          cycles(-offset);
          hosts.push_request(0, MEM_RD_OWN, line);
        end else begin
          hosts.push_request(0, MEM_RD_OWN, line);
          cycles(offset);
          atomics.push(make_atomic(FETCH_ADD, 2'd1, line, 6'd16));
        end
        drain(1000);
        hosts.release_everything();
        drain(1000);
      end
    endtask

    static task automatic scenario_atomic_chain();
      line_t line;
      atomic_t a;
      line = make_line(3, 30, 400);
      for (int i = 0; i < 6; i++)
        atomics.push(make_atomic(FETCH_ADD, 2'd1, line, 6'd8));
      atomics.push(make_atomic(SWAP, 2'd0, line, 6'd12));
      a = make_atomic(CAS, 2'd1, line, 6'd8);
      atomics.push(a);
      atomics.push(make_atomic(CAS, 2'd2, line, 6'd16));
      a = make_atomic(CAS, 2'd2, line, 6'd32);
      a.compare = operand_at(a, memory_line(line));
      atomics.push(a);
      drain(1000);
    endtask

    static task automatic scenario_release_under_snoop();
      line_t line;
      line = make_line(0, 40, 500);
      acquire(1, MEM_RD_OWN, line);
      hosts.make_dirty(1, line);
      hosts.hold_answers[1] = 1;
      atomics.push(make_atomic(FETCH_ADD, 2'd0, line, 6'd4));
      cycles(20);
      hosts.push_request(0, MEM_RD, line);
      hosts.push_request(2, MEM_RD_SHARED, line);
      cycles(10);
      hosts.push_release(1, line);
      cycles(30);
      hosts.hold_answers[1] = 0;
      drain(1000);
      hosts.release_everything();
      drain(1000);
    endtask

    // every way but the victim is pending
    static task automatic scenario_victim_race(int delay);
      line_t lines [9];
      int unsigned evictions_first;
      int unsigned evictions_last;

      for (int i = 0; i < 9; i++)
        lines[i] = make_line(3, 60 + delay, 1 + i);
      for (int i = 0; i < 7; i++)
        hosts.push_request(2, MEM_RD_SHARED, lines[i]);
      acquire(1, MEM_RD_OWN, lines[7]);
      hosts.make_dirty(1, lines[7]);
      for (int i = 0; i < 7; i++)
        wait_holds(2, lines[i]);
      read_evictions(evictions_first);

      hosts.hold_answers[2] = 1;
      for (int i = 0; i < 7; i++)
        hosts.push_request(0, MEM_RD_OWN, lines[i]);
      cycles(40);
      hosts.push_request(3, MEM_RD_SHARED, lines[8]);
      cycles(delay);
      atomics.push(make_atomic(FETCH_ADD, 2'd1, lines[7], 6'd0));
      cycles(1);
      hosts.push_request(0, MEM_RD_OWN, lines[7]);
      cycles(60);
      hosts.hold_answers[2] = 0;
      drain(2000);
      read_evictions(evictions_last);
      if (evictions_last - evictions_first != 2)
        fail($sformatf("victim race %0d: %0d evictions, expected 2", delay, evictions_last - evictions_first));
      hosts.release_everything();
      drain(2000);
    endtask

    static task automatic scenario_all_ways_pending();
      logic [31:0] data;
      line_t lines [9];
      int unsigned evictions_first;
      int unsigned evictions_last;

      line_t other;
      line_t atomic_line;
      line_t released;

      for (int i = 0; i < 9; i++)
        lines[i] = make_line(1, 70, 1 + i);
      other = make_line(2, 71, 1);
      atomic_line = make_line(0, 72, 1);
      released = make_line(3, 73, 1);
      for (int i = 0; i < 8; i++)
        acquire(1, MEM_RD_SHARED, lines[i]);
      acquire(3, MEM_RD_SHARED, released);
      read_evictions(evictions_first);
      hosts.hold_answers[1] = 1;
      for (int i = 0; i < 8; i++)
        hosts.push_request(0, MEM_RD_OWN, lines[i]);
      cycles(40);
      hosts.push_request(2, MEM_RD_SHARED, lines[8]);
      cycles(20);

      // younger traffic while the read retries: another line, the same line, an atomic and a release
      hosts.push_request(3, MEM_RD, other);
      hosts.push_request(3, MEM_RD_SHARED, lines[8]);
      atomics.push(make_atomic(FETCH_ADD, 2'd0, atomic_line, 6'd4));
      hosts.push_release(3, released);
      cycles(40);
      if (reads_of(2, lines[8]) == 0)
        fail("a shared read to a set with every way pending left east before a way was free");
      if (reads_of(3, other) == 0)
        fail($sformatf("a request to line %h, accepted behind a read that retries, went east while the retry waited", other));
      if (reads_of(3, lines[8]) == 0)
        fail($sformatf("a younger request to line %h passed the read of that line that retries", lines[8]));
      if (atomics_waiting_on(atomic_line) == 0)
        fail($sformatf("an atomic to line %h, accepted behind a read that retries, went on while the retry waited", atomic_line));
      if (releases_of(3, released) != 0)
        fail($sformatf("a release of line %h was held while a retry waited", released));
      read_register(REG_PENDING, data);
      if (data[7:0] < 8'd8 || data[7:0] > 8'd9)
        fail($sformatf("PENDING reads %0d with eight reads waiting and one retrying", data[7:0]));
      hosts.hold_answers[1] = 0;
      drain(2000);
      read_evictions(evictions_last);
      if (evictions_last - evictions_first != 1)
        fail($sformatf("all ways pending: %0d evictions, expected 1", evictions_last - evictions_first));
      hosts.release_everything();
      drain(2000);
    endtask

    static task automatic scenario_three_free_entries();
      int count;
      line_t lines [$];
      line_t first;
      line_t second;
      int unsigned evictions_first;
      int unsigned evictions_last;
      int unsigned start;
      logic [31:0] data;

      count = int'(pending_entries) - 3;
      for (int i = 0; i < count; i++)
        lines.push_back(make_line(i % 4, 80 + i / 4, 600));
      foreach (lines[i])
        hosts.push_request(1, MEM_RD_SHARED, lines[i]);
      for (int j = 0; j < 8; j++) begin
        hosts.push_request(2, MEM_RD_SHARED, make_line(1, 120, 1 + j));
        hosts.push_request(2, MEM_RD_SHARED, make_line(2, 121, 1 + j));
      end
      drain(3000);
      read_evictions(evictions_first);

      hosts.hold_answers[1] = 1;
      foreach (lines[i])
        atomics.push(make_atomic(SWAP, 2'd0, lines[i], 6'd0));
      cycles(count + 80);
      read_register(REG_PENDING, data);
      if (data[7:0] != 8'(count))
        fail($sformatf("PENDING reads %0d with %0d atomics waiting on a slow host", data[7:0], count));

      first = make_line(1, 120, 9);
      second = make_line(2, 121, 9);
      hosts.push_request(3, MEM_RD_SHARED, first);
      hosts.push_request(3, MEM_RD_SHARED, second);
      start = now;
      while ((reads_of(3, first) != 0 || reads_of(3, second) != 0) && now < start + 300)
        cycles(1);
      if (reads_of(3, first) != 0 || reads_of(3, second) != 0)
        fail("two evicting reads did not complete with three entries free");
      hosts.hold_answers[1] = 0;
      drain(3000);
      read_evictions(evictions_last);
      if (evictions_last - evictions_first != 2)
        fail($sformatf("three free entries: %0d evictions, expected 2", evictions_last - evictions_first));
      hosts.release_everything();
      drain(3000);
    endtask

    static task automatic scenario_three_bank_stream();
      int count;
      real rate;

      count = 240;
      hosts.accepted_times.delete();
      hosts.record_times = 1;
      for (int i = 0; i < count; i++)
        hosts.push_request(i % 4, MEM_RD_SHARED, make_line(i % 3, 130 + (i / 3) % 100, 700));
      drain(count + 400);
      hosts.record_times = 0;
      rate = rate_of(hosts.accepted_times, 20);
      $display("FIGURE stream3_cycles_per_req %0.3f", rate);
      if (rate > 1.0)
        fail($sformatf("a three-bank stream takes %0.3f cycles per request", rate));
    endtask

    static task automatic scenario_same_set();
      line_t lines [$];

      for (int i = 0; i < 24; i++)
        lines.push_back(make_line(i % 3, 240, 800 + i / 3));
      foreach (lines[i])
        hosts.push_request(i % 4, (i % 2 == 0) ? MEM_RD_SHARED : MEM_RD_OWN, lines[i]);
      for (int i = 0; i < 8; i++) begin
        lines.push_back(make_line(3, 241, 900 + i));
        hosts.push_request((i + 1) % 4, MEM_RD_SHARED, make_line(3, 241, 900 + i));
      end
      lines.push_back(make_line(0, 242, 950));
      hosts.push_request(0, MEM_RD_SHARED, make_line(0, 242, 950));
      hosts.push_request(1, MEM_RD_SHARED, make_line(0, 242, 950));
      hosts.push_request(2, MEM_RD_OWN, make_line(0, 242, 950));
      hosts.push_request(3, MEM_RD_SHARED, make_line(0, 242, 950));
      drain(2000);
      foreach (lines[i])
        atomics.push(make_atomic(FETCH_ADD, 2'd0, lines[i], 6'd60));
      drain(3000);
    endtask

    static task automatic test_meet();
      watchdog = 16000;
      ddr.latency = 12;
      for (int h = 0; h < 4; h++)
        hosts.bisnp_depth[h] = 8;
      power_on();
      read_params();
      scenario_same_line();
      scenario_request_and_atomic();
      scenario_atomic_chain();
      scenario_release_under_snoop();
      for (int delay = 0; delay < 4; delay++)
        scenario_victim_race(delay);
      scenario_all_ways_pending();
      scenario_three_free_entries();
      scenario_three_bank_stream();
      scenario_same_set();
      scenario_exclusive_owner();
      for (int b = 0; b < 4; b++)
        scenario_bank_back_to_back(b);
    endtask

    // every table and queue full
    static task automatic expect_pending(string what);
      logic [31:0] data;
      read_register(REG_PENDING, data);
      $display("INFO cycle %0d: PENDING reads %0d, %s", now, data[7:0], what);
      if (data[7:0] != 8'(pending_entries))
        fail($sformatf("PENDING reads %0d, %s, expected all %0d entries", data[7:0], what, pending_entries));
    endtask

    static task automatic expect_all_done(int unsigned accepted, int unsigned pushed, string what);
      if (atomics.accepted_count - accepted != pushed)
        fail($sformatf("%s: %0d of %0d atomics accepted", what, atomics.accepted_count - accepted, pushed));
      if (atomics.completed_count != atomics.accepted_count)
        fail($sformatf("%s: %0d atomics completed of %0d accepted", what, atomics.completed_count,
                       atomics.accepted_count));
    endtask

    static task automatic test_full();
      int unsigned accepted;
      int unsigned sent;

      watchdog = 12000;
      ddr.request_depth = 8;
      ddr.write_depth = 4;
      ddr.latency = 20;
      power_on();
      read_params();
      for (int i = 0; i < 16; i++) begin
        hosts.push_request(1, MEM_RD_SHARED, make_line(i % 4, 140 + i / 4, 1));
        hosts.push_request(2, MEM_RD_OWN, make_line(i % 4, 150 + i / 4, 2));
      end
      drain(2000);
      for (int i = 0; i < 16; i++)
        hosts.make_dirty(2, make_line(i % 4, 150 + i / 4, 2));

      // atomics alone fill the table, then host requests and releases fill their buffers behind them
      ddr.hold_credits = 1;
      atomics.cpl_hold = 1;
      for (int h = 0; h < 4; h++)
        hosts.hold_credit_return[h] = 1;
      cycles(4);
      accepted = atomics.accepted_count;
      for (int i = 0; i < 100; i++) begin
        line_t line;
        if (i < 16)
          line = make_line(i % 4, 140 + i / 4, 1);
        else if (i < 32)
          line = make_line(i % 4, 150 + (i - 16) / 4, 2);
        else
          line = make_line(i % 4, 160 + i / 4, 3);
        atomics.push(random_atomic(line, 0));
      end
      cycles(300);
      $display("INFO: %0d atomics accepted with every outlet closed", atomics.accepted_count - accepted);
      expect_pending("atomics alone with every outlet closed");
      if (now - last_ready_high < 100)
        fail("atom_req_ready stays high with every table full");

      sent = hosts.sent_headers;
      for (int i = 0; i < 24; i++)
        hosts.push_request(i % 2 == 0 ? 0 : 3, i % 2 == 0 ? MEM_RD_SHARED : MEM_RD,
                           make_line(i % 4, 200 + i / 4, 4));
      for (int i = 0; i < 8; i++)
        hosts.push_release(2, make_line(i % 4, 150 + (i + 8) / 4, 2));
      cycles(100);
      expect_pending("host requests held behind the atomics");
      if (hosts.req_credits != 0)
        fail($sformatf("the hosts still hold %0d request credits with the request buffer held", hosts.req_credits));
      if (hosts.sent_headers - sent < 16)
        fail($sformatf("only %0d of 16 host requests and releases were accepted with the table full",
                       hosts.sent_headers - sent));
      expect_register(REG_STATUS, 32'd1, 32'h1);

      atomics.cpl_hold = 0;
      cycles(100);
      for (int h = 0; h < 4; h++)
        hosts.hold_credit_return[h] = 0;
      cycles(100);
      ddr.hold_credits = 0;
      drain(4000);
      expect_all_done(accepted, 100, "table filled by atomics");

      // requests and atomics to other lines, both heads moving, fill the table while their BISnps wait for credits
      for (int i = 0; i < 24; i++) begin
        hosts.push_request(1, MEM_RD_SHARED, make_line(i % 4, 230 + i / 4, 6));
        hosts.push_request(2, MEM_RD_OWN, make_line(i % 4, 240 + i / 4, 7));
      end
      drain(2000);
      for (int i = 0; i < 24; i += 2)
        hosts.make_dirty(2, make_line(i % 4, 240 + i / 4, 7));
      atomics.cpl_hold = 1;
      hosts.hold_credit_return[1] = 1;
      hosts.hold_credit_return[2] = 1;
      cycles(4);
      accepted = atomics.accepted_count;
      for (int i = 0; i < 24; i++) begin
        hosts.push_request(0, MEM_RD, make_line(i % 4, 240 + i / 4, 7));
        atomics.push(random_atomic(make_line(i % 4, 230 + i / 4, 6), 0));
      end
      cycles(300);
      expect_pending("requests and atomics waiting for BISnp credits");
      hosts.hold_credit_return[1] = 0;
      hosts.hold_credit_return[2] = 0;
      cycles(100);
      atomics.cpl_hold = 0;
      drain(4000);
      expect_all_done(accepted, 24, "table filled by requests and atomics");

      // completions held alone, so that finished atomics wait in the table
      accepted = atomics.accepted_count;
      atomics.cpl_hold = 1;
      for (int i = 0; i < 100; i++)
        atomics.push(random_atomic(make_line(i % 4, 220 + i / 4, 5), 0));
      cycles(400);
      $display("INFO: %0d atomics accepted with only the completion port held", atomics.accepted_count - accepted);
      if (now - last_ready_high < 100)
        fail("atom_req_ready stays high with the completion port held");
      atomics.cpl_hold = 0;
    endtask

    // protocol errors
    static task automatic test_errors();
      line_t line;
      logic [3:0] bad [10] = '{4'h3, 4'h4, 4'h5, 4'h6, 4'h7, 4'hB, 4'hC, 4'hD, 4'hE, 4'hF};
      int unsigned snoops_before;
      logic [11:0] bitag;
      logic [31:0] data;
      atomic_t a;

      watchdog = 10000;
      ddr.latency = 16;
      power_on();
      read_params();

      // bad M2S opcodes among good headers
      foreach (bad[i]) begin
        hosts.push_header(hosts.header_for(i % 4, bad[i], make_line(i % 4, 33, 10 + i)));
        hosts.push_request((i + 1) % 4, MEM_RD, make_line(i % 4, 33, 10 + i));
      end
      drain(1000);
      check_counters();

      // unsupported atomics touch neither memory nor hosts
      line = make_line(1, 34, 77);
      acquire(2, MEM_RD_SHARED, line);
      snoops_before = hosts.bisnps_seen[2];
      for (int op = 3; op < 8; op++)
        atomics.push(make_atomic(3'(op), 2'd0, line, 6'd0));
      atomics.push(make_atomic(FETCH_ADD, 2'd3, line, 6'd0));
      atomics.push(make_atomic(FETCH_ADD, 2'd2, line, 6'd16));
      atomics.push(make_atomic(SWAP, 2'd2, line, 6'd32));
      atomics.push(make_atomic(FETCH_ADD, 2'd0, line, 6'd2));
      atomics.push(make_atomic(SWAP, 2'd1, line, 6'd4));
      atomics.push(make_atomic(CAS, 2'd0, line, 6'd1));
      atomics.push(make_atomic(CAS, 2'd2, line, 6'd8));
      drain(1000);
      if (hosts.bisnps_seen[2] != snoops_before)
        fail("an unsupported atomic sent a BISnp");
      check_counters();

      // BIRsps that match no outstanding BISnp
      line = make_line(2, 44, 88);
      acquire(1, MEM_RD_SHARED, line);
      hosts.hold_answers[1] = 1;
      snoops_before = hosts.bisnps_seen[1];
      atomics.push(make_atomic(FETCH_ADD, 2'd1, line, 6'd8));
      wait_bisnp(1, snoops_before);
      bitag = hosts.outstanding.size() != 0 ? hosts.outstanding[0].bitag : 12'd0;
      hosts.inject_response({48'd0, bitag, 2'd1, 2'd1});
      hosts.inject_response({48'd0, bitag, 2'd2, 2'd1});
      hosts.inject_response({48'd0, bitag, 2'd3, 2'd1});
      hosts.inject_response({48'd0, bitag ^ 12'h040, 2'd0, 2'd1});
      hosts.inject_response({48'd0, bitag, 2'd0, 2'd2});
      hosts.inject_response({48'd0, bitag[11:6], 6'((int'(bitag[5:0]) + 1) % int'(pending_entries)), 2'd0, 2'd1});
      for (int k = 0; k < 12; k++)
        if (k != 6)
          hosts.inject_response({48'd0, bitag ^ 12'(1 << k), 2'd0, 2'd1});
      hosts.inject_response({48'd0, bitag, 2'd0, 2'd0});
      hosts.inject_response({48'd0, bitag, 2'd0, 2'd3});
      cycles(40);
      if (atomics_waiting_on(line) != 1)
        fail("an atomic went on after BIRsps that match no outstanding BISnp");
      hosts.hold_answers[1] = 0;
      drain(1000);
      hosts.inject_response({48'd0, bitag, 2'd0, 2'd1});
      drain(1000);
      check_counters();

      // register errors
      expect_error(0, REG_ID, 3'd0);
      expect_error(0, REG_ID, 3'd1);
      expect_error(0, REG_ID, 3'd3);
      expect_error(0, 12'h002, 3'd2);
      expect_error(0, 12'h106, 3'd2);
      expect_error(0, 12'h010, 3'd2);
      expect_error(0, 12'h0FC, 3'd2);
      expect_error(0, 12'h120, 3'd2);
      expect_error(0, 12'h800, 3'd2);
      expect_error(0, 12'hFFC, 3'd2);
      write_register(REG_SCRATCH, 32'h0BAD_F00D);
      expect_error(1, REG_ID, 3'd2);
      expect_error(1, REG_PARAMS, 3'd2);
      expect_error(1, REG_STATUS, 3'd2);
      expect_error(1, REG_PENDING, 3'd2);
      expect_error(1, REG_SCRATCH, 3'd0);
      expect_error(1, 12'h00E, 3'd2);
      expect_error(1, REG_CTRL, 3'd1);
      expect_register(REG_ID, 32'hB1A0_0001, '1);
      expect_register(REG_PARAMS, {8'd0, 8'd64, 8'd4, 8'(pending_entries)}, 32'h00FF_FFFF);
      expect_register(REG_SCRATCH, 32'h0BAD_F00D, '1);
      expect_register(REG_CTRL, 32'd1, 32'h1);
      expect_register(REG_PENDING, 32'd0, 32'hFF);
      check_bridge_busy(0, REG_HOST_REQUESTS);
      check_bridge_busy(1, REG_CTRL);
      check_bridge_busy(0, REG_PENDING);
      scenario_boundary();

      // counters stopped, then cleared
      write_register(REG_CTRL, 32'd0);
      counters_enabled = 0;
      line = make_line(3, 45, 99);
      acquire(0, MEM_RD_OWN, line);
      atomics.push(make_atomic(SWAP, 2'd1, line, 6'd0));
      hosts.push_header(hosts.header_for(1, 4'h7, line));
      drain(1000);
      check_counters();
      write_register(REG_CTRL, 32'd1);
      counters_enabled = 1;
      foreach (expected_counter[i])
        if (i >= BIRSP_ERRORS && i <= EVICTIONS)
          write_register(12'h100 + 12'(4 * i), 32'hFFFF_FFFF);
      clear_counters();
      check_counters();

      line = make_line(0, 46, 5);
      acquire(3, MEM_RD_OWN, line);
      atomics.push(make_atomic(CAS, 2'd0, line, 6'd0));
      hosts.push_header(hosts.header_for(2, 4'hE, line));
    endtask

    // victim choice
    static function automatic logic [12:0] way_key(line_t line, int way);
      return {line[9:0], 3'(way)};
    endfunction

    static function automatic void forget_line(line_t line);
      for (int w = 0; w < 8; w++)
        if (way_line.exists(way_key(line, w)) && way_line[way_key(line, w)] == line)
          way_line.delete(way_key(line, w));
    endfunction

    static function automatic void place_line(line_t line, output bit evicts, output line_t victim);
      int way;
      evicts = 0;
      victim = '0;
      for (int w = 0; w < 8; w++)
        if (way_line.exists(way_key(line, w)) && way_line[way_key(line, w)] == line)
          return;
      for (int w = 0; w < 8; w++)
        if (!way_line.exists(way_key(line, w))) begin
          way_line[way_key(line, w)] = line;
          return;
        end
      way = victim_pointer[line[1:0]];
      for (int i = 0; i < 8 && line_pending.exists(way_line[way_key(line, way)]); i++)
        way = (way + 1) % 8;
      evicts = 1;
      victim = way_line[way_key(line, way)];
      way_line[way_key(line, way)] = line;
      victim_pointer[line[1:0]] = (way + 1) % 8;
    endfunction

    static task automatic read_and_expect(int host, logic [3:0] opcode, line_t line);
      bit evicts;
      line_t victim;
      logic [3:0] holders;
      logic [3:0] snooped;
      int first;
      int unsigned start;

      place_line(line, evicts, victim);
      holders = evicts ? presence(victim) : 4'd0;
      first = hosts.snoop_log.size();
      hosts.push_request(host, opcode, line);
      start = now;
      while (reads_of(host, line) != 0 && now < start + 300)
        cycles(1);
      if (reads_of(host, line) != 0)
        fail($sformatf("read of line %h by host %0d did not leave east within 300 cycles", line, host));
      cycles(12);

      snooped = '0;
      for (int i = first; i < hosts.snoop_log.size(); i++) begin
        if (!evicts)
          fail($sformatf("read of line %h by host %0d, which fills an invalid way, snooped line %h of host %0d",
                         line, host, hosts.snoop_log[i].line, hosts.snoop_log[i].host));
        else if (hosts.snoop_log[i].line != victim)
          fail($sformatf("read of line %h by host %0d snooped line %h of host %0d, expected victim %h",
                         line, host, hosts.snoop_log[i].line, hosts.snoop_log[i].host, victim));
        else
          snooped[hosts.snoop_log[i].host] = 1'b1;
      end
      if (snooped != holders)
        fail($sformatf("read of line %h by host %0d back-invalidated hosts %b of victim %h, expected %b",
                       line, host, snooped, victim, holders));
    endtask

    static task automatic fill_set(int host, int bank, int set, int first_tag);
      for (int w = 0; w < 8; w++) begin
        bit evicts;
        line_t victim;
        place_line(make_line(bank, set, first_tag + w), evicts, victim);
        if (evicts)
          fail($sformatf("bench: set %0d of bank %0d is not empty", set, bank));
        hosts.push_request(host, MEM_RD_SHARED, make_line(bank, set, first_tag + w));
      end
      drain(1000);
    endtask

    static task automatic evictions_since(int unsigned first, int unsigned expected, string what);
      int unsigned last;
      read_evictions(last);
      if (last - first != expected)
        fail($sformatf("%s: %0d evictions, expected %0d", what, last - first, expected));
    endtask

    // pending lines are passed over, from the pointer upwards
    static task automatic scenario_victim_choice();
      line_t a [8];
      line_t b [7];
      line_t c [3];
      int unsigned evictions_first;

      for (int i = 0; i < 8; i++)
        a[i] = make_line(0, 5, 10 + i);
      for (int i = 0; i < 7; i++)
        b[i] = make_line(0, 5, 30 + i);
      for (int i = 0; i < 3; i++)
        c[i] = make_line(0, 5, 40 + i);
      fill_set(1, 0, 5, 10);
      read_evictions(evictions_first);

      hosts.hold_answers[1] = 1;
      for (int w = 0; w < 6; w += 2) begin
        int unsigned snoops_before;
        snoops_before = hosts.bisnps_seen[1];
        hosts.push_request(0, MEM_RD_OWN, a[w]);
        line_pending[a[w]] = 1;
        wait_bisnp(1, snoops_before);
      end
      for (int i = 0; i < 7; i++)
        read_and_expect(2, MEM_RD_SHARED, b[i]);
      hosts.hold_answers[1] = 0;
      drain(2000);
      line_pending.delete();
      evictions_since(evictions_first, 7, "victims passing over pending ways");

      // invalid ways fill first, lowest first, and leave the pointer alone
      read_evictions(evictions_first);
      hosts.push_release(2, b[2]);
      forget_line(b[2]);
      atomics.push(make_atomic(SWAP, 2'd1, b[3], 6'd8));
      forget_line(b[3]);
      drain(1000);
      for (int i = 0; i < 3; i++)
        read_and_expect(3, MEM_RD_SHARED, c[i]);
      drain(1000);
      evictions_since(evictions_first, 1, "victims after invalid ways");

      hosts.release_everything();
      drain(2000);
      for (int w = 0; w < 8; w++)
        way_line.delete(way_key(a[0], w));
    endtask

    // victims held on a slow host until one entry is left
    static task automatic scenario_victim_entries();
      int victims;
      int sets;
      line_t first_victims [2];
      int unsigned evictions_first;

      victims = int'(pending_entries) - 1;
      sets = (victims + 7) / 8;
      for (int s = 0; s < sets; s++)
        fill_set(1, 1, 20 + s, 1);
      read_evictions(evictions_first);

      hosts.hold_answers[1] = 1;
      for (int k = 0; k < victims; k++) begin
        line_t line;
        line = make_line(1, 20 + k / 8, 100 + k);
        if (k < 2)
          first_victims[k] = way_line[way_key(line, victim_pointer[1])];
        read_and_expect(2, MEM_RD_SHARED, line);
        expect_register(REG_PENDING, 32'(k + 1), 32'hFF);
      end

      // the victims' lines stay pending until their BIRsps
      atomics.push(make_atomic(FETCH_ADD, 2'd0, first_victims[0], 6'd4));
      hosts.push_request(3, MEM_RD, first_victims[1]);
      cycles(80);
      if (atomics_waiting_on(first_victims[0]) != 1)
        fail($sformatf("an atomic to victim line %h went on before the victim's BIRsp", first_victims[0]));
      if (reads_of(3, first_victims[1]) != 1)
        fail($sformatf("a read of victim line %h went east before the victim's BIRsp", first_victims[1]));

      // the newest entries clear first
      hosts.answer_newest_first[1] = 1;
      hosts.hold_answers[1] = 0;
      drain(3000);
      hosts.answer_newest_first[1] = 0;
      evictions_since(evictions_first, victims, "victims held on a slow host");

      hosts.release_everything();
      drain(2000);
      way_line.delete();
    endtask

    static task automatic test_victims();
      watchdog = 12000;
      ddr.latency = 12;
      for (int h = 0; h < 4; h++)
        hosts.bisnp_depth[h] = 32;
      power_on();
      read_params();
      scenario_victim_choice();
      scenario_victim_entries();
    endtask

    // core reset between traffic phases, with every line released first
    static task automatic quiet_core_reset();
      stop_traffic();
      hosts.release_everything();
      drain(2000);
      @(negedge clk_core);
      #(core_period * 0.37);
      core_rst_n = 1'b0;
      clear_counters();
      counters_enabled = 1;
      cycles(5);
      release_core_reset();
      wait_ready();
    endtask

    // BISnp credits count from zero after every core reset, on every host
    static task automatic scenario_bisnp_credits(int first_tag);
      for (int h = 0; h < 4; h++) begin
        line_t lines [6];
        int unsigned snoops_before;
        for (int i = 0; i < 6; i++) begin
          lines[i] = make_line(i % 4, 110 + h, first_tag + i);
          hosts.push_request(h, MEM_RD_SHARED, lines[i]);
        end
        drain(1000);
        hosts.hold_credit_return[h] = 1;
        snoops_before = hosts.bisnps_seen[h];
        foreach (lines[i])
          atomics.push(make_atomic(SWAP, 2'd0, lines[i], 6'd0));
        cycles(150);
        if (hosts.bisnps_seen[h] - snoops_before != hosts.bisnp_depth[h])
          fail($sformatf("the unit sent %0d BISnps to host %0d against %0d credits", hosts.bisnps_seen[h] - snoops_before,
                         h, hosts.bisnp_depth[h]));
        hosts.hold_credit_return[h] = 0;
        drain(1000);
      end
    endtask

    static function automatic int snoop_cycle(int host, line_t line, int first);
      for (int i = first; i < hosts.snoop_log.size(); i++)
        if (hosts.snoop_log[i].host == 2'(host) && hosts.snoop_log[i].line == line)
          return int'(hosts.snoop_log[i].sent);
      return -1;
    endfunction

    static task automatic test_turns();
      watchdog = 16000;
      ddr.latency = 16;
      hosts.bisnp_depth = '{1, 2, 3, 4};
      power_on();
      read_params();
      scenario_bisnp_credits(1);
      for (int offset = -1; offset <= 1; offset++)
        scenario_acceptance(0, offset);

      hosts.bisnp_depth = '{3, 4, 1, 2};
      quiet_core_reset();
      scenario_bisnp_credits(20);
      for (int offset = 1; offset >= -1; offset--)
        scenario_acceptance(1, offset);
      scenario_held_heads();

      hosts.bisnp_depth = '{4, 1, 2, 3};
      quiet_core_reset();
      scenario_acceptance(2, 0);
      scenario_acceptance(2, 2);
      scenario_acceptance(2, -2);
      scenario_bisnp_credits(40);
      for (int round = 0; round < 4; round++)
        scenario_atomic_first(round);
    endtask

    // a writeback waiting for a DDR credit stays ahead of a later atomic's read, at every table index,
    // whether the host sends it before the atomic or in answer to the atomic's BISnp
    static task automatic scenario_writeback_ahead(int count, bit in_answer);
      line_t line;
      line_t blockers [$];
      int spare;
      int unsigned start;

      line = make_line(count % 4, 130 + count, in_answer ? 2 : 1);
      for (int j = 0; j < count; j++) begin
        blockers.push_back(make_line(j % 4, 201 + j / 4, 2 * count + in_answer));
        hosts.push_request(3, MEM_RD_SHARED, blockers[j]);
      end
      hosts.push_request(1, MEM_RD_OWN, line);
      drain(1000);
      hosts.make_dirty(1, line);

      // earlier atomics keep the lower table rows while they wait on a slow host
      hosts.hold_answers[3] = 1;
      foreach (blockers[j])
        atomics.push(make_atomic(FETCH_ADD, 2'd1, blockers[j], 6'd8));
      cycles(count + 20);

      // one request more than the unit has credits for, so that the host side waits at the east arbiter
      ddr.hold_credits = 1;
      cycles(4);
      spare = ddr.unit_requests;
      for (int i = 0; i <= spare; i++)
        hosts.push_request(2, MEM_RD, make_line(i % 4, 200, 50 + i));
      start = now;
      while (ddr.unit_requests != 0 && now < start + 100)
        cycles(1);
      cycles(10);

      if (!in_answer) begin
        hosts.push_release(1, line);
        cycles(12);
      end
      atomics.push(make_atomic(FETCH_ADD, 2'd1, line, 6'd0));
      cycles(40);
      ddr.hold_credits = 0;
      cycles(40);
      hosts.hold_answers[3] = 0;
      drain(2000);
    endtask

    // dense traffic on one bank, so that snoop filter updates wait in the write buffer
    static task automatic scenario_bank_stream(int bank);
      for (int s = 0; s < 8; s++)
        hosts.push_request(1, MEM_RD_SHARED, make_line(bank, 150 + s, 3));
      for (int s = 0; s < 8; s++)
        hosts.push_request(2, MEM_RD_OWN, make_line(bank, 150 + (s + 1) % 8, 3));
      for (int s = 0; s < 8; s++)
        hosts.push_request(3, MEM_RD_SHARED, make_line(bank, 150 + s, 3));
      drain(2000);

      hosts.pool.delete();
      atomics.pool.delete();
      for (int s = 0; s < 8; s++)
        for (int t = 3; t < 6; t++) begin
          hosts.pool.push_back(make_line(bank, 150 + s, t));
          atomics.pool.push_back(make_line(bank, 150 + s, t));
        end
      hosts.random_percent = 40;
      atomics.random_percent = 15;
      cycles(400);
      stop_traffic();
      drain(3000);
      hosts.release_everything();
      drain(2000);
    endtask

    static task automatic test_streams();
      watchdog = now + 20000;
      ddr.latency = 16;
      ddr.request_depth = 6;
      power_on();
      read_params();
      for (int count = 0; count < int'(pending_entries) - 1; count++) begin
        scenario_writeback_ahead(count, 0);
        scenario_writeback_ahead(count, 1);
      end
      for (int b = 0; b < 4; b++)
        scenario_bank_stream(b);
    endtask

    // writeback behind a held request buffer
    static task automatic test_deadlock();
      line_t line;
      int unsigned snoops_before;
      int unsigned start;

      watchdog = 12000;
      ddr.latency = 16;
      power_on();
      read_params();
      for (int variant = 0; variant < 4; variant++)
        scenario_conflict(variant);

      for (int variant = 0; variant < 3; variant++) begin
        line = make_line(1, 50 + variant, 5);
        acquire(1, MEM_RD_OWN, line);
        hosts.make_dirty(1, line);
        hosts.hold_answers[1] = 1;
        snoops_before = hosts.bisnps_seen[1];
        if (variant == 1)
          hosts.push_request(0, MEM_RD_OWN, line);
        else
          atomics.push(make_atomic(FETCH_ADD, 2'd1, line, 6'd24));
        wait_bisnp(1, snoops_before);

        for (int k = 0; k < 12; k++)
          hosts.push_request(k % 3 == 0 ? 0 : (k % 3 == 1 ? 2 : 3), k % 2 == 0 ? MEM_RD : MEM_RD_SHARED, line);
        start = now;
        while (hosts.req_credits != 0 && now < start + 200)
          cycles(1);
        cycles(20);
        if (hosts.req_credits != 0)
          fail($sformatf("deadlock case %0d: the request buffer never filled", variant));

        if (variant == 2) begin
          hosts.push_release(1, line);
          cycles(40);
          if (releases_of(1, line) != 0)
            fail("a writeback was held behind requests waiting on its own line");
        end
        hosts.hold_answers[1] = 0;
        drain(2000);
        hosts.release_everything();
        drain(2000);
      end

      // a modified owner's uncached read behind each op that snoops it
      hosts.dirty_percent = 0;
      watchdog = now + 3000;
      for (int variant = 0; variant < 5; variant++)
        for (int offset = 1; offset <= 2; offset++)
          scenario_owner_read(variant, offset);
    endtask

    // logs
    static function automatic int total_snoops();
      return int'(hosts.bisnps_seen[0] + hosts.bisnps_seen[1] + hosts.bisnps_seen[2] + hosts.bisnps_seen[3]);
    endfunction

    static function automatic logic [3:0] snooped_hosts(line_t line, int first);
      logic [3:0] snooped;
      snooped = '0;
      for (int i = first; i < hosts.snoop_log.size(); i++)
        if (hosts.snoop_log[i].line == line)
          snooped[hosts.snoop_log[i].host] = 1'b1;
      return snooped;
    endfunction

    static function automatic int response_cycle(int host, line_t line, int first);
      for (int i = first; i < hosts.response_log.size(); i++)
        if (hosts.response_log[i].host == 2'(host) && hosts.response_log[i].line == line)
          return int'(hosts.response_log[i].sent);
      return -1;
    endfunction

    static function automatic int east_cycle(int host, line_t line, int first);
      for (int i = first; i < hosts.east_log.size(); i++)
        if (hosts.east_log[i].host == 2'(host) && hosts.east_log[i].line == line && !hosts.east_log[i].opcode[3])
          return int'(hosts.east_log[i].sent);
      return -1;
    endfunction

    static function automatic int atomic_east(line_t line, bit write, int first);
      for (int i = first; i < atomics.east_log.size(); i++)
        if (atomics.east_log[i].line == line && atomics.east_log[i].write == write)
          return int'(atomics.east_log[i].sent);
      return -1;
    endfunction

    static task automatic expect_atomic_snoops(line_t line, logic [3:0] expected, string what);
      int first;
      first = hosts.snoop_log.size();
      atomics.push(make_atomic(FETCH_ADD, 2'd1, line, 6'd8));
      drain(1000);
      if (snooped_hosts(line, first) != expected)
        fail($sformatf("an atomic to line %h %s snooped hosts %b, expected %b", line, what,
                       snooped_hosts(line, first), expected));
    endtask

    // shared and uncached reads of a line that another host holds exclusive
    static task automatic scenario_exclusive_owner();
      line_t line;
      int snoop_first;
      int response_first;
      int east_first;
      int snooped;
      int answered;
      int left;
      int unsigned snoops_first;
      string kind;

      for (int variant = 0; variant < 4; variant++) begin
        kind = variant < 2 ? "shared" : "uncached";
        line = make_line(variant, 44, 10 + variant);
        acquire(0, MEM_RD_OWN, line);
        if (variant % 2 == 0)
          hosts.make_dirty(0, line);
        snoop_first = hosts.snoop_log.size();
        response_first = hosts.response_log.size();
        east_first = hosts.east_log.size();
        hosts.push_request(1, variant < 2 ? MEM_RD_SHARED : MEM_RD, line);
        drain(1000);
        snooped = snoop_cycle(0, line, snoop_first);
        answered = response_cycle(0, line, response_first);
        left = east_cycle(1, line, east_first);
        if (snooped < 0)
          fail($sformatf("%s read by host 1 of line %h, which host 0 holds exclusive, sent host 0 no BISnpInv",
                         kind, line));
        else if (answered < 0 || left <= answered)
          fail($sformatf("%s read by host 1 of line %h went east at cycle %0d, host 0's BIRsp came at %0d",
                         kind, line, left, answered));
        expect_atomic_snoops(line, variant < 2 ? 4'b0010 : 4'b0000, $sformatf("after host 1's %s read", kind));
        hosts.release_everything();
        drain(1000);
      end

      // shared holders are not snooped by an uncached read, nor is an exclusive requester
      line = make_line(1, 45, 20);
      acquire(0, MEM_RD_SHARED, line);
      acquire(2, MEM_RD_SHARED, line);
      snoops_first = total_snoops();
      hosts.push_request(1, MEM_RD, line);
      drain(1000);
      if (total_snoops() != snoops_first)
        fail($sformatf("an uncached read by host 1 of line %h, held shared by hosts 0 and 2, sent a BISnp", line));
      expect_atomic_snoops(line, 4'b0101, "after an uncached read of a shared line");

      line = make_line(2, 45, 21);
      acquire(3, MEM_RD_OWN, line);
      hosts.make_dirty(3, line);
      snoops_first = total_snoops();
      hosts.push_request(3, MEM_RD, line);
      drain(1000);
      if (total_snoops() != snoops_first)
        fail($sformatf("an uncached read by host 3 of line %h, which it holds exclusive, sent a BISnp", line));
      expect_atomic_snoops(line, 4'b1000, "after its owner's uncached read");
      hosts.release_everything();
      drain(1000);
    endtask

    // lookups on consecutive cycles in one bank, each in another set, so that updates meet a full write buffer
    static task automatic scenario_bank_back_to_back(int bank);
      line_t lines [8];
      logic [3:0] holders [8];
      int first;

      for (int s = 0; s < 8; s++)
        lines[s] = make_line(bank, 160 + s, 9);
      for (int round = 0; round < 3; round++) begin
        for (int s = 0; s < 8; s++)
          if ((s + round) % 4 != 3)
            hosts.push_request(round + 1, (round == 2 && s % 3 == 0) ? MEM_RD_OWN : MEM_RD_SHARED, lines[s]);
        drain(1000);
      end
      for (int s = 0; s < 8; s++)
        holders[s] = presence(lines[s]);
      first = hosts.snoop_log.size();
      for (int s = 0; s < 8; s++)
        atomics.push(make_atomic(SWAP, 2'd0, lines[s], 6'(4 * s)));
      drain(2000);
      for (int s = 0; s < 8; s++)
        if (snooped_hosts(lines[s], first) != holders[s])
          fail($sformatf("an atomic to line %h of bank %0d snooped hosts %b, which hold %b", lines[s], bank,
                         snooped_hosts(lines[s], first), holders[s]));
      hosts.release_everything();
      drain(1000);
    endtask

    // a BISnp that meets the host's own read is answered after BIConflict and its acknowledge
    static task automatic scenario_conflict(int variant);
      line_t line;
      int snoop_first;
      int owner_snoops;
      int unsigned conflicts_before;
      int unsigned snoops_before;
      int unsigned start;
      int east_first;
      bit passed;

      line = make_line(variant, 90, 3);
      east_first = hosts.east_log.size();
      snoop_first = hosts.snoop_log.size();
      conflicts_before = hosts.conflicts_sent[0];
      if (variant == 3) begin
        acquire(0, MEM_RD_SHARED, line);
        snoops_before = hosts.bisnps_seen[0];
        atomics.push(make_atomic(FETCH_ADD, 2'd1, line, 6'd16));
        cycles(1);
        hosts.push_request(0, MEM_RD_OWN, line);
      end else begin
        snoops_before = hosts.bisnps_seen[0];
        ddr.hold_process = 1;
        hosts.push_request(0, variant == 1 ? MEM_RD_OWN : MEM_RD_SHARED, line);
        start = now;
        while (reads_of(0, line) != 0 && now < start + 100)
          cycles(1);
        if (variant == 2)
          hosts.push_request(1, MEM_RD_OWN, line);
        else
          atomics.push(make_atomic(FETCH_ADD, 2'd1, line, 6'd16));
      end
      wait_bisnp(0, snoops_before);
      cycles(2);
      if (hosts.conflicts_sent[0] == conflicts_before)
        fail($sformatf("bench: conflict case %0d, host 0 had no read of line %h open when its BISnp came", variant, line));

      // requests held on the line fill the request buffer, and the BIConflict passes them
      for (int k = 0; k < 10; k++)
        hosts.push_request(2 + k % 2, MEM_RD, line);
      passed = 0;
      start = now;
      while (!passed && now < start + 60) begin
        cycles(1);
        for (int i = east_first; i < hosts.east_log.size(); i++)
          if (hosts.east_log[i].opcode == BI_CONFLICT && hosts.east_log[i].host == 2'd0 && hosts.east_log[i].line == line)
            passed = 1;
      end
      if (!passed)
        fail($sformatf("conflict case %0d: host 0's BIConflict for line %h did not go east within 60 cycles", variant, line));
      ddr.hold_process = 0;
      drain(1500);

      // the ownership read held in the unit came after the snoop, so host 0 owns the line again and the
      // uncached reads behind it back-invalidate host 0 once more
      if (variant == 3) begin
        owner_snoops = 0;
        for (int i = snoop_first; i < hosts.snoop_log.size(); i++)
          if (hosts.snoop_log[i].host == 2'd0 && hosts.snoop_log[i].line == line)
            owner_snoops++;
        if (owner_snoops != 2)
          fail($sformatf("conflict case 3: host 0 got %0d BISnps for line %h, expected one for the atomic and one as the owner after its held read",
                         owner_snoops, line));
      end
      hosts.release_everything();
      drain(1000);
    endtask

    static function automatic int writeback_east(int host, line_t line, int first);
      for (int i = first; i < hosts.east_log.size(); i++)
        if (hosts.east_log[i].host == 2'(host) && hosts.east_log[i].line == line && hosts.east_log[i].opcode == MEM_WR_BACK)
          return int'(hosts.east_log[i].sent);
      return -1;
    endfunction

    // a dirty owner's uncached read accepted offset edges after the operation that snoops it
    static task automatic scenario_owner_read(int variant, int offset);
      line_t line;
      line_t newcomer;
      line_t fill [7];
      atomic_t a;
      logic [511:0] written;
      logic [511:0] expected;
      logic [127:0] old_value;
      logic [63:0] mask;
      string kind;
      int snoop_first;
      int response_first;
      int east_first;
      int atomic_first;
      int unsigned conflicts_before;
      int unsigned start;
      int snooping_accepted;
      int read_accepted;
      int snooped;
      int answered;
      int written_back;
      int snooping_left;
      int snooping_done;
      int read_left;
      logic [511:0] snooping_found;
      logic [511:0] read_found;

      kind = variant == 0 ? "a FetchAdd" : variant == 1 ? "host 1's MemRdOwn" : variant == 2 ? "host 1's MemRdShared"
           : variant == 3 ? "host 1's MemRd" : "an eviction";

      // host 0 owns the line modified. For the eviction the line takes way 0 of an empty set in a bank that has
      // had no victim, so that the set's next miss evicts it.
      if (variant < 4) begin
        line = make_line(variant, 180 + variant, offset);
        acquire(0, MEM_RD_OWN, line);
      end else begin
        line = make_line(offset - 1, 190, 1);
        newcomer = make_line(offset - 1, 190, 20);
        acquire(0, MEM_RD_OWN, line);
        for (int i = 0; i < 7; i++) begin
          fill[i] = make_line(offset - 1, 190, 10 + i);
          hosts.push_request(2, MEM_RD_SHARED, fill[i]);
        end
        for (int i = 0; i < 7; i++)
          wait_holds(2, fill[i]);
      end
      hosts.make_dirty(0, line);
      written = writeback_line(host_payload[key(0, line)]);
      expected = written;

      snoop_first = hosts.snoop_log.size();
      response_first = hosts.response_log.size();
      east_first = hosts.east_log.size();
      atomic_first = atomics.east_log.size();
      conflicts_before = hosts.conflicts_sent[0];
      case (variant)
        0: begin
          a = make_atomic(FETCH_ADD, 2'd1, line, 6'd8);
          perform(a, written, old_value, expected, mask);
          atomics.push(a);
        end
        1: hosts.push_request(1, MEM_RD_OWN, line);
        2: hosts.push_request(1, MEM_RD_SHARED, line);
        3: hosts.push_request(1, MEM_RD, line);
        default: hosts.push_request(1, MEM_RD_SHARED, newcomer);
      endcase
      cycles(offset);
      hosts.push_request(0, MEM_RD, line);

      start = now;
      while ((reads_of(0, line) != 0 || unanswered_of(0, line) != 0) && now < start + 400)
        cycles(1);
      if (reads_of(0, line) != 0 || unanswered_of(0, line) != 0) begin
        fail($sformatf("owner read behind %s, offset %0d: host 0's MemRd of line %h, which it holds modified, did not complete within 400 cycles (BISnpInv at %0d, %0d BIConflicts, %0d writebacks in flight, writeback east at %0d, BIRspI at %0d)",
                       kind, offset, line, snoop_cycle(0, line, snoop_first), hosts.conflicts_sent[0] - conflicts_before,
                       writebacks_of(0, line), writeback_east(0, line, east_first), response_cycle(0, line, response_first)));
        finish();
      end
      drain(1000);

      // acceptance edges and the order at the east edge
      snooping_accepted = variant == 0 ? int'(atomics.last_accepted) : -1;
      snooping_left = -1;
      read_accepted = -1;
      read_left = -1;
      for (int i = east_first; i < hosts.east_log.size(); i++) begin
        if (hosts.east_log[i].host == 2'd1 && hosts.east_log[i].line == (variant == 4 ? newcomer : line)) begin
          snooping_accepted = int'(hosts.east_log[i].accepted);
          snooping_left = int'(hosts.east_log[i].sent);
          snooping_found = hosts.east_log[i].found;
        end
        if (hosts.east_log[i].host == 2'd0 && hosts.east_log[i].line == line && hosts.east_log[i].opcode == MEM_RD) begin
          read_accepted = int'(hosts.east_log[i].accepted);
          read_left = int'(hosts.east_log[i].sent);
          read_found = hosts.east_log[i].found;
        end
      end
      written_back = writeback_east(0, line, east_first);
      snooped = snoop_cycle(0, line, snoop_first);
      answered = response_cycle(0, line, response_first);
      if (variant == 0) begin
        snooping_left = atomic_east(line, 0, atomic_first);
        snooping_done = atomic_east(line, 1, atomic_first);
      end else begin
        snooping_done = variant == 4 ? answered : snooping_left;
      end

      if (read_accepted - snooping_accepted != offset)
        fail($sformatf("bench: owner read behind %s, host 0's MemRd accepted at %0d, the snooping operation at %0d, expected %0d apart",
                       kind, read_accepted, snooping_accepted, offset));
      if (hosts.conflicts_sent[0] == conflicts_before)
        fail($sformatf("bench: owner read behind %s, offset %0d, host 0 had no read of line %h open when its BISnp came",
                       kind, offset, line));
      if (snooped < 0 || answered < 0 || written_back < 0)
        fail($sformatf("owner read behind %s, offset %0d: BISnpInv to host 0 at %0d, writeback east at %0d, BIRspI at %0d",
                       kind, offset, snooped, written_back, answered));
      else if (answered <= written_back)
        fail($sformatf("owner read behind %s, offset %0d: host 0 answered at %0d, before its writeback went east at %0d",
                       kind, offset, answered, written_back));
      if (variant != 4 && snooping_left <= written_back)
        fail($sformatf("owner read behind %s, offset %0d: the snooping operation went east at %0d, host 0's writeback at %0d",
                       kind, offset, snooping_left, written_back));
      if (read_left <= snooping_done || read_left <= answered)
        fail($sformatf("owner read behind %s, offset %0d: host 0's MemRd went east at %0d, ahead of the snooping operation (done at %0d) or its own BIRspI (%0d)",
                       kind, offset, read_left, snooping_done, answered));

      // the snooping operation reads the written-back line, and the MemRd the line as that operation left it
      if (variant == 0 && memory_line(line) != expected)
        fail($sformatf("owner read behind %s, offset %0d: the FetchAdd did not apply to host 0's written-back line %h",
                       kind, offset, line));
      if (variant >= 1 && variant <= 3 && snooping_found != written)
        fail($sformatf("owner read behind %s, offset %0d: the snooping operation found line %h without host 0's writeback",
                       kind, offset, line));
      if (read_found != expected)
        fail($sformatf("owner read behind %s, offset %0d: host 0's MemRd found line %h other than as the snooping operation left it",
                       kind, offset, line));
      hosts.release_everything();
      drain(1000);
    endtask


    // a read that retries holds both heads, so that a request and an atomic are offered to stage C together
    static task automatic scenario_acceptance(int round, int offset);
      line_t set_lines [9];
      line_t request_line;
      line_t atomic_line;
      int tag;
      int first;
      int request_snoop;
      int atomic_snoop;
      bit passed;

      tag = 40 * round + 10 * (offset + 2);
      for (int i = 0; i < 9; i++)
        set_lines[i] = make_line(3, 123, tag + i + 1);
      request_line = make_line(0, 124, tag + 1);
      atomic_line = make_line(1, 125, tag + 1);
      for (int i = 0; i < 8; i++)
        hosts.push_request(1, MEM_RD_SHARED, set_lines[i]);
      hosts.push_request(3, MEM_RD_SHARED, request_line);
      hosts.push_request(3, MEM_RD_SHARED, atomic_line);
      drain(1000);

      hosts.hold_answers[1] = 1;
      for (int i = 0; i < 8; i++)
        hosts.push_request(0, MEM_RD_OWN, set_lines[i]);
      cycles(40);
      hosts.push_request(2, MEM_RD_SHARED, set_lines[8]);
      cycles(20);
      first = hosts.snoop_log.size();
      if (offset >= 0) begin
        hosts.push_request(0, MEM_RD_OWN, request_line);
        cycles(offset);
        atomics.push(make_atomic(SWAP, 2'd0, atomic_line, 6'd0));
      end else begin
        atomics.push(make_atomic(SWAP, 2'd0, atomic_line, 6'd0));
        cycles(-offset);
        hosts.push_request(0, MEM_RD_OWN, request_line);
      end
      cycles(30);
      if (int'(atomics.last_accepted) - int'(hosts.last_accepted) != offset)
        fail($sformatf("bench: atomic accepted at %0d, request at %0d, expected %0d apart", atomics.last_accepted,
                       hosts.last_accepted, offset));
      passed = snoop_cycle(3, request_line, first) >= 0 || snoop_cycle(3, atomic_line, first) >= 0;
      if (passed)
        fail($sformatf("round %0d: a request or atomic accepted behind a read that retries was decided while the retry waited",
                       round));
      hosts.hold_answers[1] = 0;
      drain(2000);

      request_snoop = snoop_cycle(3, request_line, first);
      atomic_snoop = snoop_cycle(3, atomic_line, first);
      $display("INFO cycle %0d: acceptance round %0d, atomic accepted %0d cycles after the request, BISnps at %0d and %0d",
               now, round, offset, request_snoop, atomic_snoop);
      // acceptance order, a request and an atomic of one edge counting the request first
      if (request_snoop < 0 || atomic_snoop < 0)
        fail($sformatf("round %0d: no BISnp to host 3 for the request or the atomic", round));
      else if ((offset >= 0) != (request_snoop < atomic_snoop))
        fail($sformatf("round %0d: request and atomic accepted %0d cycles apart entered stage C in the other order (BISnps at %0d and %0d)",
                       round, offset, request_snoop, atomic_snoop));
      hosts.release_everything();
      drain(2000);
    endtask

    // a head held on the conflict table holds the other head too, whatever its line
    static task automatic scenario_held_heads();
      line_t line;
      line_t other;
      int unsigned snoops_before;
      int atomic_first;
      int east_first;
      int written;
      int left;

      for (int variant = 0; variant < 2; variant++) begin
        line = make_line(2, 127, 1 + variant);
        other = make_line(3, 128, 1 + variant);
        acquire(1, MEM_RD_SHARED, line);
        hosts.hold_answers[1] = 1;
        snoops_before = hosts.bisnps_seen[1];
        atomic_first = atomics.east_log.size();
        east_first = hosts.east_log.size();
        atomics.push(make_atomic(SWAP, 2'd1, line, 6'd0));
        wait_bisnp(1, snoops_before);
        cycles(10);
        if (variant == 0) begin
          hosts.push_request(2, MEM_RD, line);
          cycles(10);
          atomics.push(make_atomic(FETCH_ADD, 2'd1, other, 6'd0));
        end else begin
          atomics.push(make_atomic(FETCH_ADD, 2'd1, line, 6'd0));
          cycles(10);
          hosts.push_request(2, MEM_RD, other);
        end
        cycles(60);
        if (variant == 0 && atomics_waiting_on(other) == 0)
          fail($sformatf("an atomic to line %h went on while an earlier host request to line %h was held", other, line));
        if (variant == 1 && reads_of(2, other) == 0)
          fail($sformatf("a host request to line %h went east while an earlier atomic to line %h was held", other, line));
        hosts.hold_answers[1] = 0;
        drain(1000);
        written = atomic_east(line, 1, atomic_first);
        left = variant == 0 ? atomic_east(other, 0, atomic_first) : east_cycle(2, other, east_first);
        if (written < 0 || left <= written)
          fail($sformatf("held heads %0d: line %h went east at cycle %0d, the write that freed line %h at %0d",
                         variant, other, left, line, written));
        hosts.release_everything();
        drain(1000);
      end
    endtask

    // a FetchAdd accepted before host reads of its pending line, in a stream of reads that must not starve it
    static task automatic scenario_atomic_first(int round);
      line_t line;
      int unsigned snoops_before;
      int unsigned fetch_accepted;
      int atomic_first;
      int east_first;
      int written;
      int last;
      int count;

      line = make_line(round, 126, 5 + round);
      acquire(1, MEM_RD_SHARED, line);
      hosts.hold_answers[1] = 1;
      snoops_before = hosts.bisnps_seen[1];
      atomic_first = atomics.east_log.size();
      east_first = hosts.east_log.size();
      atomics.push(make_atomic(SWAP, 2'd1, line, 6'd0));
      wait_bisnp(1, snoops_before);
      for (int k = 0; k < 3; k++)
        hosts.push_request(2 + k % 2, MEM_RD, line);
      cycles(10);
      atomics.push(make_atomic(FETCH_ADD, 2'd1, line, 6'd8));
      cycles(10);
      fetch_accepted = atomics.last_accepted;
      for (int k = 0; k < 3; k++)
        hosts.push_request(2 + k % 2, MEM_RD, line);
      cycles(60);
      hosts.hold_answers[1] = 0;
      for (int k = 0; k < 40; k++) begin
        hosts.push_request(2 + k % 2, MEM_RD, line);
        cycles(2);
      end
      drain(2000);

      // the FetchAdd's write is the second atomic write to the line
      written = -1;
      count = 0;
      for (int i = atomic_first; i < atomics.east_log.size(); i++)
        if (atomics.east_log[i].line == line && atomics.east_log[i].write) begin
          count++;
          if (count == 2)
            written = int'(atomics.east_log[i].sent);
        end
      last = -1;
      for (int i = east_first; i < hosts.east_log.size(); i++)
        if (hosts.east_log[i].line == line && !hosts.east_log[i].opcode[3]) begin
          last = int'(hosts.east_log[i].sent);
          if (hosts.east_log[i].accepted > fetch_accepted && written >= 0 && last < written)
            fail($sformatf("round %0d: host read accepted at %0d went east at %0d, ahead of the write at %0d of a FetchAdd accepted at %0d",
                           round, hosts.east_log[i].accepted, last, written, fetch_accepted));
        end
      $display("INFO cycle %0d: FetchAdd accepted at %0d wrote at %0d, the read stream ended at %0d", now, fetch_accepted,
               written, last);
      if (written < 0 || written > last)
        fail($sformatf("round %0d: a FetchAdd accepted at %0d wrote at cycle %0d, after the stream of reads ended at %0d",
                       round, fetch_accepted, written, last));
    endtask

    // completions with ready toggling every cycle, then pipelined AHB fabric, bridge and IDLE transfers
    static task automatic scenario_boundary();
      int unsigned accepted_before;
      int unsigned completed_before;
      int unsigned start;

      accepted_before = atomics.accepted_count;
      completed_before = atomics.completed_count;
      atomics.ready_toggle = 1;
      for (int i = 0; i < 48; i++)
        atomics.push(random_atomic(make_line(i % 4, 52 + i / 4, 3), 10));
      drain(2000);
      atomics.ready_toggle = 0;
      atomics.cpl_hold = 1;
      for (int i = 0; i < 24; i++)
        atomics.push(random_atomic(make_line(i % 4, 66 + i / 8, 4), 10));
      cycles(150);
      atomics.cpl_hold = 0;
      atomics.ready_toggle = 1;
      drain(2000);
      atomics.ready_toggle = 0;
      if (atomics.completed_count - completed_before != atomics.accepted_count - accepted_before)
        fail($sformatf("%0d completions transferred for %0d atomics with ready toggling",
                       atomics.completed_count - completed_before, atomics.accepted_count - accepted_before));

      write_register(REG_SCRATCH, 32'h1357_9BDF);
      cycles(16);
      ahb.outcomes.delete();
      ahb.add_idle(1);
      ahb.add_access(0, REG_ID, '0, 32'hB1A0_0001, '1);
      ahb.add_access(0, REG_CTRL, '0, 32'd1, 32'h1);
      ahb.add_idle(1);
      ahb.add_access(0, REG_SCRATCH, '0, 32'h1357_9BDF, '1);
      ahb.add_access(1, REG_SCRATCH, 32'h2468_ACE0, '0, '0);
      ahb.add_access(0, REG_SCRATCH, '0, 32'h2468_ACE0, '1);
      ahb.add_access(0, REG_PENDING, '0, 32'd0, 32'hFF);
      ahb.add_idle(1);
      ahb.add_idle(0);
      ahb.add_access(0, REG_PARAMS, '0, {8'd0, 8'd64, 8'd4, 8'(pending_entries)}, 32'h00FF_FFFF);
      ahb.add_access(1, REG_CTRL, 32'd1, '0, '0);
      ahb.add_access(0, REG_CTRL, '0, 32'd1, 32'h1);
      ahb.add_access(0, REG_STATUS, '0, 32'd1, 32'h1);
      ahb.add_idle(1);
      ahb.add_access(0, REG_ATOMICS, '0, expected_counter[ATOMICS], '1);
      ahb.add_idle(1);
      ahb.add_idle(1);
      ahb.add_access(0, REG_ID, '0, 32'hB1A0_0001, '1);
      ahb.scripted = 1;
      start = now;
      while (!ahb.script_done() && now < start + 2000)
        @(posedge clk_fabric);
      ahb.scripted = 0;
      ahb.check_outcomes(19);
    endtask

  endclass

  initial forever begin
    @(posedge clk_core);
    if (drain_request) begin
      int unsigned start;
      start = now;
      while (!(hosts.idle() && atomics.idle() && ddr.idle())) begin
        @(posedge clk_core);
        if (now - start > drain_limit) begin
          fail($sformatf("traffic did not drain within %0d cycles: hosts idle %0d (requests %0d, releases %0d, snoops %0d, BISnps %0d, queued %0d), atomics idle %0d (open %0d), DDR idle %0d, BIConflicts %0d sent and %0d east",
                         drain_limit, hosts.idle(), hosts.requests.size(), hosts.releases.size(), hosts.snoops.size(),
                         hosts.outstanding.size(), hosts.request_fifo.size(), atomics.idle(),
                         atomics.open_atomics(), ddr.idle(),
                         hosts.conflicts_sent[0] + hosts.conflicts_sent[1] + hosts.conflicts_sent[2] + hosts.conflicts_sent[3],
                         events_seen[CONFLICTS]));
          tests::finish();
        end
      end
      repeat (8) @(posedge clk_core);
      drain_request = 0;
    end
  end

  initial forever begin
    @(posedge clk_fabric);
    if (register_request) begin
      int waits;
      bit aborted;
      ahb.transfer(register_write, register_address, register_size, register_wdata, register_rdata,
                   register_error, waits, aborted);
      if (aborted)
        fail($sformatf("AHB access to %h aborted", register_address));
      if (!register_error && register_address < 12'h100 && waits != 0)
        fail($sformatf("AHB access to %h took %0d wait states", register_address, waits));
      register_request = 0;
    end
  end

  initial begin
    int seed;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed * 7919 + test_name.len());
    $display("INFO: test %s, seed %0d", test_name, seed);

    case (test_name)
      "workload": tests::test_workload();
      "random": tests::test_random(seed);
      "core_reset": begin
        tests::test_bridge_reset();
        tests::test_core_reset();
      end
      "fabric_reset": tests::test_fabric_reset();
      "meet": tests::test_meet();
      "full": tests::test_full();
      "errors": tests::test_errors();
      "deadlock": tests::test_deadlock();
      "victims": tests::test_victims();
      "turns": tests::test_turns();
      "streams": begin
        tests::test_cas_stream();
        clear_counters();
        counters_enabled = 1;
        tests::test_streams();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    tests::check_final();
    tests::finish();
  end

endmodule
