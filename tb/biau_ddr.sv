module biau_ddr
  import biau_ref::*;
(
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         ddr_req_valid,
  input  logic [127:0] ddr_req_hdr,
  output logic         ddr_req_credit,
  output logic         ddr_rd_valid,
  output logic [511:0] ddr_rd_data,
  output logic [5:0]   ddr_rd_tag,
  input  logic         ddr_rd_credit,
  input  logic         ddr_wr_valid,
  input  logic [511:0] ddr_wr_data,
  input  logic [63:0]  ddr_wr_mask,
  output logic         ddr_wr_credit
);

  typedef struct packed {
    logic [127:0] header;
    int unsigned  arrived;
  } request_t;

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  mask;
  } beat_t;

  typedef struct packed {
    logic [5:0]   tag;
    logic [511:0] data;
    int unsigned  due;
  } read_t;

  typedef enum logic [1:0] {READ_DATA, CONFLICT_ACK, RELEASE_DONE} answer_t;

  typedef struct packed {
    key_t        owner;
    answer_t     kind;
    int unsigned due;
  } delivery_t;

  localparam int READ_DEPTH = 4;

  // knobs
  int request_depth = 16;
  int write_depth = 16;
  int latency = 40;
  int jitter = 0;
  int rate = 2;
  int read_latency = 0;
  bit hold_credits = 0;
  bit hold_process = 0;
  bit garbage = 0;

  // state
  bit           ready = 0;
  int unsigned  ready_cycle = 0;
  int           unit_requests = 0;
  int           unit_writes = 0;
  int           requests_owed = 0;
  int           writes_owed = 0;
  int           read_credits = 0;
  int unsigned  writes_requested = 0;
  int unsigned  writes_seen = 0;
  int unsigned  reads_returned = 0;
  bit           request_credit_driven = 0;
  bit           write_credit_driven = 0;
  request_t     queue [$];
  beat_t        beats [$];
  read_t        reads [$];
  delivery_t    deliveries [$];
  int unsigned  acks_sent = 0;
  logic [511:0] dram [line_t];

  initial begin
    ddr_req_credit = 1'b0;
    ddr_wr_credit = 1'b0;
    ddr_rd_valid = 1'b0;
    ddr_rd_data = '0;
    ddr_rd_tag = '0;
  end

  function automatic logic [511:0] dram_line(line_t line);
    if (dram.exists(line))
      return dram[line];
    return initial_line(line);
  endfunction

  function automatic int mismatches();
    int count;
    count = 0;
    foreach (dram[l])
      if (dram[l] != memory_line(l)) begin
        if (count < 4)
          $display("INFO: line %h in memory %h, reference %h", l, dram[l], memory_line(l));
        count++;
      end
    foreach (memory[l])
      if (!dram.exists(l) && memory[l] != initial_line(l)) begin
        if (count < 4)
          $display("INFO: line %h never written, reference %h", l, memory[l]);
        count++;
      end
    return count;
  endfunction

  function automatic void adopt_doubtful();
    foreach (doubtful[l])
      memory[l] = dram_line(l);
    doubtful.delete();
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && beats.size() == 0 && reads.size() == 0 && deliveries.size() == 0;
  endfunction

  function automatic bit credits_home();
    return unit_requests + requests_owed == request_depth && unit_writes + writes_owed == write_depth
        && read_credits == READ_DEPTH;
  endfunction

  function automatic int unsigned latency_of_read();
    return read_latency == 0 ? 0 : random_range(read_latency / 2, read_latency);
  endfunction

  // read data to the hosts, each BIConflictAck once the host's earlier reads of its line are answered,
  // and the completion of each release, which a host waits for before its BIRsp
  function automatic void deliver();
    delivery_t kept [$];
    key_t waiting [key_t];
    foreach (deliveries[i]) begin
      delivery_t d;
      d = deliveries[i];
      if (d.due > now || (d.kind != RELEASE_DONE && waiting.exists(d.owner))) begin
        if (d.kind == READ_DATA)
          waiting[d.owner] = d.owner;
        kept.push_back(d);
      end else if (d.kind == CONFLICT_ACK) begin
        conflict_acks[d.owner] = (conflict_acks.exists(d.owner) ? conflict_acks[d.owner] : 0) + 1;
        acks_sent++;
      end else if (d.kind == RELEASE_DONE) begin
        if (host_releases.exists(d.owner) && host_releases[d.owner] > 0)
          host_releases[d.owner]--;
      end else if (reads_unanswered.exists(d.owner) && reads_unanswered[d.owner] > 0) begin
        reads_unanswered[d.owner]--;
      end
    end
    deliveries = kept;
  endfunction

  // perform the head of the queue, in order
  function automatic bit perform_head();
    request_t head;
    beat_t beat;
    line_t line;
    logic [511:0] data;

    head = queue[0];
    line = head.header[55:22];
    case (head.header[3:0])
      ATOMIC_READ: begin
        reads.push_back('{tag: head.header[11:6], data: dram_line(line),
                          due: head.arrived + latency + random_below(jitter + 1)});
      end
      ATOMIC_WRITE: begin
        if (beats.size() == 0)
          return 0;
        beat = beats.pop_front();
        data = dram_line(line);
        for (int b = 0; b < 64; b++)
          if (beat.mask[b])
            data[8*b +: 8] = beat.data[8*b +: 8];
        dram[line] = data;
        writes_owed++;
      end
      MEM_WR_BACK: begin
        dram[line] = writeback_line(head.header[127:56]);
        deliveries.push_back('{owner: key(int'(head.header[5:4]), line), kind: RELEASE_DONE, due: now + 1});
      end
      MEM_CLN_EVCT:
        deliveries.push_back('{owner: key(int'(head.header[5:4]), line), kind: RELEASE_DONE, due: now + 1});
      MEM_RD, MEM_RD_SHARED, MEM_RD_OWN:
        deliveries.push_back('{owner: key(int'(head.header[5:4]), line), kind: READ_DATA, due: now + latency_of_read()});
      BI_CONFLICT:
        deliveries.push_back('{owner: key(int'(head.header[5:4]), line), kind: CONFLICT_ACK, due: now + 1});
      default: ;
    endcase
    void'(queue.pop_front());
    requests_owed++;
    return 1;
  endfunction

  // a core reset ends the interface, but what the front end holds complete is performed
  function automatic void reset_state();
    while (queue.size() != 0 && perform_head())
      ;
    queue.delete();
    beats.delete();
    reads.delete();
    deliveries.delete();
    ready = 0;
    unit_requests = 0;
    unit_writes = 0;
    requests_owed = 0;
    writes_owed = 0;
    read_credits = 0;
    writes_requested = 0;
    writes_seen = 0;
    request_credit_driven = 0;
    write_credit_driven = 0;
  endfunction

  task automatic sample();
    if (ddr_rd_credit) begin
      if (!ready) begin
        ready = 1;
        ready_cycle = now;
        requests_owed += request_depth;
        writes_owed += write_depth;
      end
      read_credits++;
      if (read_credits > READ_DEPTH)
        fail($sformatf("DDR read credit overflow: %0d of %0d", read_credits, READ_DEPTH));
    end

    if (ddr_req_valid) begin
      if (!ready)
        fail("DDR request before the unit returned its credits");
      if (unit_requests <= 0)
        fail($sformatf("DDR request %h without a credit", ddr_req_hdr));
      unit_requests--;
      queue.push_back('{header: ddr_req_hdr, arrived: now});
      if (queue.size() > request_depth)
        fail("DDR request queue overflow");
      if (ddr_req_hdr[3:0] == ATOMIC_WRITE)
        writes_requested++;
      if (!(ddr_req_hdr[3:0] inside {MEM_RD, MEM_RD_SHARED, MEM_RD_OWN, MEM_WR_BACK, MEM_CLN_EVCT,
                                     BI_CONFLICT, ATOMIC_READ, ATOMIC_WRITE}))
        fail($sformatf("DDR request with opcode %h", ddr_req_hdr[3:0]));
    end
    if (request_credit_driven)
      unit_requests++;

    if (ddr_wr_valid) begin
      if (unit_writes <= 0)
        fail("DDR write data without a credit");
      unit_writes--;
      writes_seen++;
      if (writes_seen > writes_requested)
        fail("DDR write data ahead of its write request");
      beats.push_back('{data: ddr_wr_data, mask: ddr_wr_mask});
      if (beats.size() > write_depth)
        fail("DDR write data queue overflow");
    end
    if (write_credit_driven)
      unit_writes++;

    if (unit_requests <= 0)
      last_credit_shortage = now;
  endtask

  task automatic drive();
    int pick;

    if (!hold_process)
      for (int i = 0; i < rate && queue.size() != 0; i++)
        if (!perform_head())
          break;
    deliver();

    if (garbage) begin
      ddr_req_credit <= chance(50);
      ddr_wr_credit <= chance(50);
      ddr_rd_valid <= chance(50);
      ddr_rd_tag <= 6'(random32());
      ddr_rd_data <= {8{random64()}};
      request_credit_driven = 0;
      write_credit_driven = 0;
      return;
    end

    request_credit_driven = ready && !hold_credits && requests_owed > 0;
    if (request_credit_driven)
      requests_owed--;
    write_credit_driven = ready && !hold_credits && writes_owed > 0;
    if (write_credit_driven)
      writes_owed--;
    ddr_req_credit <= request_credit_driven;
    ddr_wr_credit <= write_credit_driven;

    pick = -1;
    if (read_credits > 0)
      foreach (reads[i])
        if (reads[i].due <= now + 1 && (pick < 0 || (jitter != 0 && chance(30))))
          pick = i;
    if (pick >= 0) begin
      ddr_rd_valid <= 1'b1;
      ddr_rd_tag <= reads[pick].tag;
      ddr_rd_data <= reads[pick].data;
      reads.delete(pick);
      read_credits--;
      reads_returned++;
    end else begin
      ddr_rd_valid <= 1'b0;
      ddr_rd_tag <= 6'(random32());
      ddr_rd_data <= {8{random64()}};
    end
  endtask

  task automatic step();
    if (!core_rst_n) begin
      reset_state();
      ddr_req_credit <= garbage ? chance(50) : 1'b0;
      ddr_wr_credit <= garbage ? chance(50) : 1'b0;
      ddr_rd_valid <= garbage ? chance(50) : 1'b0;
      ddr_rd_tag <= 6'(random32());
      ddr_rd_data <= {8{random64()}};
    end else begin
      sample();
      drive();
    end
  endtask

endmodule
