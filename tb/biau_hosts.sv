module biau_hosts
  import biau_ref::*;
(
  input  logic         clk_core,
  input  logic         core_rst_n,
  output logic         m2s_req_valid,
  output logic [127:0] m2s_req_hdr,
  input  logic         m2s_req_credit,
  input  logic         m2s_rel_credit,
  output logic         m2s_birsp_valid,
  output logic [63:0]  m2s_birsp_data,
  input  logic         m2s_birsp_credit,
  input  logic         s2m_bisnp_valid,
  input  logic [95:0]  s2m_bisnp_data,
  output logic [3:0]   s2m_bisnp_credit,
  input  logic         ddr_req_valid,
  input  logic [127:0] ddr_req_hdr
);

  typedef struct packed {
    logic [127:0] header;
    int unsigned  accepted;
    bit           qualified;
    bit           dropped;
  } record_t;

  typedef struct packed {
    logic [1:0]  host;
    logic [11:0] bitag;
    line_t       line;
    int unsigned due;
    bit          started;
    bit          conflict;
    bit          acked;
  } snoop_t;

  typedef struct packed {
    logic [63:0] data;
    bit          good;
  } response_t;

  typedef struct packed {
    logic [1:0]  host;
    logic [11:0] bitag;
    line_t       line;
    int unsigned sent;
  } outstanding_t;

  typedef struct packed {
    logic [1:0]  host;
    logic [11:0] bitag;
    line_t       line;
    int unsigned sent;
  } logged_t;

  typedef struct packed {
    logic [1:0]   host;
    logic [3:0]   opcode;
    line_t        line;
    int unsigned  accepted;
    int unsigned  sent;
    logic [511:0] found;
  } departure_t;

  localparam int M2S_DEPTH = 8;

  // knobs
  int    random_percent = 0;
  int    dirty_percent = 50;
  int    fifo_limit = 12;
  int    answer_min [4] = '{default: 0};
  int    answer_max [4] = '{default: 4};
  bit    hold_answers [4] = '{default: 0};
  bit    hold_credit_return [4] = '{default: 0};
  bit    answer_newest_first [4] = '{default: 0};
  int    bisnp_depth [4] = '{default: 4};
  bit    wait_for_full_credits = 0;
  bit    garbage = 0;
  bit    pause = 0;
  bit    record_times = 0;
  line_t pool [$];

  // state
  bit           ready = 0;
  bit           full_seen = 0;
  int unsigned  ready_cycle = 0;
  int unsigned  first_send_cycle = 0;
  int           req_credits = 0;
  int           rel_credits = 0;
  int           birsp_credits = 0;
  int           unit_credits [4] = '{default: 0};
  int           return_credits [4] = '{default: 0};
  int unsigned  bisnps_seen [4] = '{default: 0};
  int unsigned  last_bisnp = 0;
  int unsigned  last_accepted = 0;
  int unsigned  latency_checked = 0;
  int unsigned  next_tag = 0;
  int unsigned  sent_headers = 0;
  bit           driven_valid = 0;
  bit           driven_garbage = 0;
  bit           driven_dropped = 0;
  logic [127:0] driven_header = '0;
  bit           response_valid = 0;
  bit           response_garbage = 0;
  response_t    response_driven = '0;

  record_t      request_fifo [$];
  record_t      release_fifo [$];
  record_t      requests [$];
  record_t      releases [$];
  record_t      recent [$];
  snoop_t       snoops [$];
  response_t    responses [$];
  outstanding_t outstanding [$];
  logged_t      snoop_log [$];
  logged_t      response_log [$];
  departure_t   east_log [$];
  bit           read_kinds [key_t][$];
  int unsigned  conflicts_sent [4] = '{default: 0};
  int unsigned  accepted_times [$];
  int unsigned  batch_seen [logic [45:0]];

  initial begin
    m2s_req_valid = 1'b0;
    m2s_req_hdr = '0;
    m2s_birsp_valid = 1'b0;
    m2s_birsp_data = '0;
    s2m_bisnp_credit = '0;
  end

  function automatic line_t line_of_header(logic [127:0] header);
    return header[55:22];
  endfunction

  function automatic bit bad_opcode(logic [3:0] opcode);
    return !(opcode inside {MEM_RD, MEM_RD_SHARED, MEM_RD_OWN, MEM_WR_BACK, MEM_CLN_EVCT, BI_CONFLICT});
  endfunction

  // commands from the test
  function automatic logic [127:0] header_for(int host, logic [3:0] opcode, line_t line);
    logic [127:0] header;
    header = {random64(), random64()};
    header[3:0] = opcode;
    header[5:4] = 2'(host);
    header[21:6] = 16'(next_tag);
    header[55:22] = line;
    next_tag++;
    return header;
  endfunction

  function automatic void push_header(logic [127:0] header);
    record_t command;
    command = '{header: header, accepted: 0, qualified: 0, dropped: bad_opcode(header[3:0])};
    if (header[3])
      release_fifo.push_back(command);
    else
      request_fifo.push_back(command);
  endfunction

  function automatic void push_request(int host, logic [3:0] opcode, line_t line);
    key_t k;
    k = key(host, line);
    if (opcode inside {MEM_RD_SHARED, MEM_RD_OWN} && host_dirty.exists(k) && host_dirty[k])
      fail($sformatf("bench: host %0d sends a shared or ownership read of line %h, which it holds dirty", host, line));
    if (!bad_opcode(opcode) && !opcode[3]) begin
      host_reads[k] = reads_of(host, line) + 1;
      read_kinds[k].push_back(opcode != MEM_RD);
    end
    push_header(header_for(host, opcode, line));
  endfunction

  // reads sent and not yet answered
  function automatic int reads_open(int host, line_t line);
    int open;
    open = reads_of(host, line) + unanswered_of(host, line);
    foreach (requests[i])
      if (requests[i].header[5:4] == 2'(host) && line_of_header(requests[i].header) == line)
        open--;
    return open;
  endfunction

  // a shared or ownership read of the line holds back every release of it, an uncached read none
  // reads of one host and line are answered in order, so the answered ones are the oldest
  function automatic bit release_held(int host, line_t line);
    key_t k;
    bit held;
    k = key(host, line);
    held = 0;
    if (!read_kinds.exists(k))
      return 0;
    while (read_kinds[k].size() > reads_open(host, line))
      void'(read_kinds[k].pop_front());
    for (int i = 0; i < read_kinds[k].size(); i++)
      held |= read_kinds[k][i];
    return held;
  endfunction

  function automatic void push_release(int host, line_t line);
    logic [127:0] header;
    key_t k;
    k = key(host, line);
    if (state_of(host, line) == 2'd0)
      return;
    if (release_held(host, line))
      fail($sformatf("bench: host %0d releases line %h with its own shared or ownership read of it outstanding", host, line));
    if (host_dirty.exists(k) && host_dirty[k]) begin
      header = header_for(host, MEM_WR_BACK, line);
      header[127:56] = host_payload[k];
      host_writebacks[k] = writebacks_of(host, line) + 1;
    end else begin
      header = header_for(host, MEM_CLN_EVCT, line);
    end
    host_state[k] = 2'd0;
    host_dirty[k] = 1'b0;
    host_releases[k] = releases_of(host, line) + 1;
    push_header(header);
  endfunction

  // reads of the line that reached the front end are answered before the BIConflictAck, and a read still held
  // in the unit comes after the snoop, so the host keeps its data and holds the line again when it leaves east
  function automatic void push_conflict(int host, line_t line);
    push_header(header_for(host, BI_CONFLICT, line));
    conflicts_sent[host]++;
  endfunction

  function automatic void release_everything();
    foreach (host_state[k])
      if (host_state[k] != 2'd0)
        push_release(int'(k[35:34]), k[33:0]);
  endfunction

  function automatic void make_dirty(int host, line_t line);
    key_t k;
    k = key(host, line);
    if (state_of(host, line) != 2'd2 || reads_of(host, line) != 0 || unanswered_of(host, line) != 0)
      return;
    host_dirty[k] = 1'b1;
    host_payload[k] = {8'(random32()), random64()};
  endfunction

  function automatic void inject_response(logic [63:0] data);
    responses.push_back('{data: data, good: 1'b0});
  endfunction

  function automatic bit holds(int host, line_t line);
    return state_of(host, line) != 2'd0 && reads_of(host, line) == 0 && unanswered_of(host, line) == 0;
  endfunction

  function automatic bit answering(int host, line_t line);
    foreach (snoops[i])
      if (snoops[i].host == 2'(host) && snoops[i].line == line)
        return 1;
    return 0;
  endfunction

  function automatic bit outstanding_on(line_t line);
    foreach (outstanding[i])
      if (outstanding[i].line == line)
        return 1;
    return 0;
  endfunction

  function automatic bit in_flight(line_t line);
    foreach (requests[i])
      if (line_of_header(requests[i].header) == line)
        return 1;
    foreach (request_fifo[i])
      if (line_of_header(request_fifo[i].header) == line)
        return 1;
    return 0;
  endfunction

  function automatic bit idle();
    return request_fifo.size() == 0 && release_fifo.size() == 0 && requests.size() == 0
        && releases.size() == 0 && snoops.size() == 0 && responses.size() == 0
        && outstanding.size() == 0 && !response_valid && !driven_valid;
  endfunction

  function automatic bit credits_home();
    bit home;
    home = req_credits == M2S_DEPTH && rel_credits == M2S_DEPTH && birsp_credits == M2S_DEPTH;
    for (int h = 0; h < 4; h++)
      home &= unit_credits[h] + return_credits[h] == bisnp_depth[h];
    return home;
  endfunction

  // latency conditions that the ports show
  function automatic bit needs_no_snoop(int host, logic [3:0] opcode, line_t line);
    for (int g = 0; g < 4; g++) begin
      if (g == host)
        continue;
      if (releases_of(g, line) != 0 || reads_of(g, line) != 0)
        return 0;
      if (opcode == MEM_RD_OWN && state_of(g, line) != 2'd0)
        return 0;
      if (opcode inside {MEM_RD, MEM_RD_SHARED} && state_of(g, line) == 2'd2)
        return 0;
    end
    return 1;
  endfunction

  function automatic int set_occupancy(line_t line);
    int count;
    logic [3:0] seen [line_t];
    count = 0;
    foreach (host_state[k])
      if (k[9:0] == line[9:0] && k[33:0] != line && (host_state[k] != 2'd0))
        seen[k[33:0]] = 4'd1;
    foreach (host_reads[k])
      if (k[9:0] == line[9:0] && k[33:0] != line && host_reads[k] != 0)
        seen[k[33:0]] = 4'd1;
    return seen.num();
  endfunction

  function automatic bit qualifies(logic [127:0] header, int unsigned accepted);
    line_t line;
    line = line_of_header(header);
    if (header[3] || bad_opcode(header[3:0]))
      return 0;
    if (!needs_no_snoop(int'(header[5:4]), header[3:0], line))
      return 0;
    if (header[3:0] != MEM_RD && set_occupancy(line) >= 6)
      return 0;
    if (outstanding.size() != 0 || snoops.size() != 0 || responses.size() != 0)
      return 0;
    foreach (requests[i])
      if (requests[i].accepted + 3 < accepted || !requests[i].qualified)
        return 0;
    if (releases.size() != 0)
      return 0;
    foreach (recent[i])
      if (recent[i].accepted + 3 >= accepted
          && (!recent[i].qualified || line_of_header(recent[i].header) % 4 == line % 4))
        return 0;
    return 1;
  endfunction

  function automatic bit quiet_since(int unsigned accepted);
    return last_atomic_activity + 2 < accepted && last_credit_shortage + 2 < accepted
        && last_bisnp + 12 < accepted && outstanding.size() == 0;
  endfunction

  // core reset discards every transfer and credit on both sides
  function automatic void reset_state();
    ready = 0;
    full_seen = 0;
    req_credits = 0;
    rel_credits = 0;
    birsp_credits = 0;
    for (int h = 0; h < 4; h++) begin
      unit_credits[h] = 0;
      return_credits[h] = 0;
    end
    request_fifo.delete();
    release_fifo.delete();
    requests.delete();
    releases.delete();
    recent.delete();
    snoops.delete();
    responses.delete();
    outstanding.delete();
    read_kinds.delete();
    driven_valid = 0;
    driven_garbage = 0;
    response_valid = 0;
    response_garbage = 0;
    forget_hosts();
  endfunction

  // credits from the unit
  task automatic sample_credits();
    if (!ready && (m2s_req_credit || m2s_rel_credit || m2s_birsp_credit)) begin
      ready = 1;
      ready_cycle = now;
      for (int h = 0; h < 4; h++)
        return_credits[h] = bisnp_depth[h];
    end
    if (m2s_req_credit)
      req_credits++;
    if (m2s_rel_credit)
      rel_credits++;
    if (m2s_birsp_credit)
      birsp_credits++;
    if (req_credits > M2S_DEPTH || rel_credits > M2S_DEPTH || birsp_credits > M2S_DEPTH)
      fail($sformatf("M2S credit overflow: request %0d, release %0d, BIRsp %0d of %0d",
                     req_credits, rel_credits, birsp_credits, M2S_DEPTH));
    if (ready && !full_seen && req_credits == M2S_DEPTH && rel_credits == M2S_DEPTH
        && birsp_credits == M2S_DEPTH)
      full_seen = 1;
  endtask

  // what the unit sampled at this edge
  task automatic sample_acceptance();
    record_t record;
    line_t line;

    if (driven_valid && !driven_garbage) begin
      record = '{header: driven_header, accepted: now, qualified: 0, dropped: driven_dropped};
      line = line_of_header(driven_header);
      if (driven_dropped) begin
        count_event(PROTOCOL_ERRORS);
      end else begin
        record.qualified = qualifies(driven_header, now);
        if (driven_header[3]) begin
          releases.push_back(record);
        end else begin
          requests.push_back(record);
          reads_unanswered[key(int'(driven_header[5:4]), line)] = unanswered_of(int'(driven_header[5:4]), line) + 1;
          request_stamps.push_back('{line: line, accepted: now});
        end
      end
      recent.push_back(record);
      if (record_times && !driven_header[3])
        accepted_times.push_back(now);
      if (!driven_header[3])
        last_accepted = now;
      if (sent_headers == 0)
        first_send_cycle = now;
      sent_headers++;
    end
    while (recent.size() != 0 && recent[0].accepted + 8 < now)
      void'(recent.pop_front());

    if (response_valid && !response_garbage) begin
      if (response_driven.good) begin
        int found;
        found = -1;
        foreach (outstanding[i])
          if (found < 0 && outstanding[i].host == response_driven.data[1:0]
              && outstanding[i].bitag == response_driven.data[15:4])
            found = i;
        if (found < 0) begin
          fail($sformatf("bench: BIRsp %h matches no BISnp", response_driven.data[15:0]));
        end else begin
          response_log.push_back('{host: outstanding[found].host, bitag: outstanding[found].bitag,
                                   line: outstanding[found].line, sent: now});
          outstanding.delete(found);
        end
      end else begin
        count_event(BIRSP_ERRORS);
      end
    end
  endtask

  task automatic sample_bisnp();
    int h;
    logic [11:0] bitag;
    line_t line;
    key_t k;
    logic [45:0] batch;
    bit explained;

    if (!s2m_bisnp_valid)
      return;
    h = int'(s2m_bisnp_data[1:0]);
    bitag = s2m_bisnp_data[15:4];
    line = s2m_bisnp_data[49:16];
    k = key(h, line);
    if (s2m_bisnp_data[3:2] != 2'd1 || s2m_bisnp_data[15:11] != 0 || s2m_bisnp_data[95:50] != 0)
      fail($sformatf("BISnp format: %h", s2m_bisnp_data));
    if (int'(bitag[5:0]) >= pending_entries)
      fail($sformatf("BISnp entry index %0d beyond %0d entries", bitag[5:0], pending_entries));
    if (!ready)
      fail("BISnp before the unit returned its credits");
    if (unit_credits[h] <= 0)
      fail($sformatf("BISnp to host %0d without a credit", h));
    else
      unit_credits[h]--;
    if (!host_snoopable.exists(k) || !host_snoopable[k])
      fail($sformatf("BISnp to host %0d for line %h, which it has not held since its last BISnp", h, line));
    host_snoopable[k] = 1'b0;
    foreach (outstanding[i])
      if (outstanding[i].host == 2'(h) && outstanding[i].bitag == bitag)
        fail($sformatf("second BISnp to host %0d with BITag %h outstanding", h, bitag));
    outstanding.push_back('{host: 2'(h), bitag: bitag, line: line, sent: now});
    snoop_log.push_back('{host: 2'(h), bitag: bitag, line: line, sent: now});
    snoops.push_back('{host: 2'(h), bitag: bitag, line: line, started: 0, conflict: unanswered_of(h, line) != 0,
                       acked: 0, due: now + random_range(answer_min[h], answer_max[h])});
    if (unanswered_of(h, line) != 0)
      push_conflict(h, line);
    count_event(BISNPS);
    bisnps_seen[h]++;
    last_bisnp = now;

    // evictions: a snoop that no waiting atomic or other host's read of the line explains
    explained = atomics_waiting_on(line) != 0;
    foreach (requests[i])
      if (line_of_header(requests[i].header) == line && requests[i].header[5:4] != 2'(h)
          && (requests[i].header[3:0] == MEM_RD_OWN || requests[i].header[3:0] == MEM_RD_SHARED
              || (requests[i].header[3:0] == MEM_RD && state_of(h, line) == 2'd2)))
        explained = 1;
    batch = {bitag, line};
    if (counters_enabled) begin
      if (!batch_seen.exists(batch) || batch_seen[batch] + 16 < now) begin
        bit recent_batch;
        recent_batch = 0;
        foreach (outstanding[i])
          if (outstanding[i].bitag == bitag && outstanding[i].line == line && outstanding[i].sent != now)
            recent_batch = 1;
        if (!recent_batch)
          eviction_ceiling++;
      end
      if (!explained && (!batch_seen.exists(batch) || batch_seen[batch] + 2000 < now))
        eviction_floor++;
    end
    batch_seen[batch] = now;
  endtask

  // east edge
  task automatic leave_east(record_t record);
    int host;
    logic [3:0] opcode;
    line_t line;
    key_t k;

    host = int'(record.header[5:4]);
    opcode = record.header[3:0];
    line = line_of_header(record.header);
    k = key(host, line);
    east_log.push_back('{host: 2'(host), opcode: opcode, line: line, accepted: record.accepted, sent: now,
                         found: memory_line(line)});
    count_event(HOST_REQUESTS);
    if (opcode == BI_CONFLICT) begin
      count_event(CONFLICTS);
      return;
    end

    // the release stays in flight until the front end reports it complete
    if (opcode == MEM_WR_BACK || opcode == MEM_CLN_EVCT) begin
      if (opcode == MEM_WR_BACK) begin
        host_writebacks[k] = writebacks_of(host, line) - 1;
        memory[line] = writeback_line(record.header[127:56]);
      end
      return;
    end

    host_reads[k] = reads_of(host, line) - 1;
    if (outstanding_on(line))
      fail($sformatf("host %0d opcode %h for line %h left east with a BISnp of that line outstanding",
                     host, opcode, line));
    if (atomics_open_on(line) != 0)
      fail($sformatf("host %0d opcode %h for line %h left east between an atomic's read and write",
                     host, opcode, line));
    for (int g = 0; g < 4; g++) begin
      if (g == host)
        continue;
      if (writebacks_of(g, line) != 0)
        fail($sformatf("host %0d opcode %h for line %h left east ahead of host %0d's writeback",
                       host, opcode, line, g));
      if (opcode == MEM_RD_OWN && state_of(g, line) != 2'd0)
        fail($sformatf("ownership read by host %0d of line %h left east while host %0d holds it",
                       host, line, g));
      if (opcode inside {MEM_RD, MEM_RD_SHARED} && state_of(g, line) == 2'd2)
        fail($sformatf("%s read by host %0d of line %h left east while host %0d holds it exclusive",
                       opcode == MEM_RD ? "uncached" : "shared", host, line, g));
    end
    if (opcode == MEM_RD)
      return;
    host_snoopable[k] = 1'b1;
    if (opcode == MEM_RD_OWN) begin
      host_state[k] = 2'd2;
      host_dirty[k] = 1'b0;
      if (chance(dirty_percent))
        make_dirty(host, line);
    end else if (state_of(host, line) == 2'd0) begin
      host_state[k] = 2'd1;
    end
  endtask

  task automatic sample_east();
    logic [3:0] opcode;
    line_t line;
    int found;

    if (!ddr_req_valid)
      return;
    opcode = ddr_req_hdr[3:0];
    line = line_of_header(ddr_req_hdr);

    if (opcode == ATOMIC_READ) begin
      for (int h = 0; h < 4; h++) begin
        if (state_of(h, line) != 2'd0)
          fail($sformatf("atomic read of line %h left east while host %0d holds it", line, h));
        if (writebacks_of(h, line) != 0)
          fail($sformatf("atomic read of line %h left east ahead of host %0d's writeback", line, h));
      end
      if (outstanding_on(line))
        fail($sformatf("atomic read of line %h left east with a BISnp of that line outstanding", line));
      return;
    end
    if (opcode == ATOMIC_WRITE || bad_opcode(opcode))
      return;

    found = -1;
    if (opcode[3]) begin
      foreach (releases[i])
        if (found < 0 && releases[i].header == ddr_req_hdr)
          found = i;
      if (found < 0) begin
        fail($sformatf("release header %h left east but was not sent, or was changed", ddr_req_hdr));
        return;
      end
      for (int i = 0; i < found; i++)
        if (line_of_header(releases[i].header) == line)
          fail($sformatf("release %h left east ahead of an earlier release of its line", ddr_req_hdr));
        else if (opcode == BI_CONFLICT || releases[i].header[3:0] == BI_CONFLICT)
          fail($sformatf("header %h left east ahead of %h, which left the release buffer earlier",
                         ddr_req_hdr, releases[i].header));
      leave_east(releases[found]);
      releases.delete(found);
      return;
    end

    foreach (requests[i])
      if (found < 0 && requests[i].header == ddr_req_hdr)
        found = i;
    if (found < 0) begin
      fail($sformatf("request header %h left east but was not sent, or was changed", ddr_req_hdr));
      return;
    end
    for (int i = 0; i < found; i++)
      if (line_of_header(requests[i].header) == line)
        fail($sformatf("request %h left east ahead of an earlier request to its line", ddr_req_hdr));
    foreach (atomic_stamps[i])
      if (atomic_stamps[i].line == line && atomic_stamps[i].accepted < requests[found].accepted)
        fail($sformatf("request %h accepted at %0d left east before the write of an atomic to its line accepted at %0d",
                       ddr_req_hdr, requests[found].accepted, atomic_stamps[i].accepted));
    drop_request_stamp(requests[found].accepted);
    if (requests[found].qualified && quiet_since(requests[found].accepted)) begin
      latency_checked++;
      if (now != requests[found].accepted + 4)
        fail($sformatf("request %h accepted at %0d was at the east pin in cycle %0d, not 3",
                       ddr_req_hdr, requests[found].accepted, now - 1 - requests[found].accepted));
    end
    leave_east(requests[found]);
    requests.delete(found);
  endtask

  task automatic check_latency();
    foreach (requests[i]) begin
      if (!requests[i].qualified || !quiet_since(requests[i].accepted))
        continue;
      if (now == requests[i].accepted + 4)
        fail($sformatf("request %h accepted at %0d was not at the east pin in cycle 3",
                       requests[i].header, requests[i].accepted));
      if (now == requests[i].accepted + 7)
        fail($sformatf("request %h accepted at %0d was not at the east pin within six cycles",
                       requests[i].header, requests[i].accepted));
    end
  endtask

  // random commands
  task automatic generate_random();
    line_t line;
    int choice;

    if (random_percent == 0 || pool.size() == 0)
      return;
    for (int h = 0; h < 4; h++) begin
      if (!chance(random_percent) || request_fifo.size() + release_fifo.size() >= fifo_limit)
        continue;
      line = pool[random_below(pool.size())];
      choice = random_below(100);
      if (answering(h, line)) begin
        continue;
      end else if (reads_of(h, line) != 0 || unanswered_of(h, line) != 0 || releases_of(h, line) != 0) begin
        if (choice < 30 && state_of(h, line) != 2'd2)
          push_request(h, MEM_RD, line);
        else if (choice >= 80 && releases_of(h, line) == 0 && !release_held(h, line))
          push_release(h, line);
      end else if (state_of(h, line) == 2'd0) begin
        if (choice < 20)
          push_request(h, MEM_RD, line);
        else if (choice < 65)
          push_request(h, MEM_RD_SHARED, line);
        else
          push_request(h, MEM_RD_OWN, line);
      end else if (state_of(h, line) == 2'd1) begin
        if (choice < 30)
          push_release(h, line);
        else if (choice < 50)
          push_request(h, MEM_RD_OWN, line);
        else
          push_request(h, MEM_RD, line);
      end else begin
        if (choice < 40)
          push_release(h, line);
        else if (choice < 60)
          make_dirty(h, line);
        else
          push_request(h, MEM_RD, line);
      end
    end
  endtask

  // hosts answer their BISnps in order, or newest first, a dirty owner writing back first
  // a BIRsp waits until the front end has completed every release of the line, because the unit may send
  // the snooping request east in the next cycle
  task automatic work_snoops();
    for (int h = 0; h < 4; h++) begin
      int first;
      key_t k;
      line_t line;

      first = -1;
      foreach (snoops[i])
        if ((first < 0 || answer_newest_first[h]) && snoops[i].host == 2'(h))
          first = i;
      if (first < 0 || hold_answers[h] || now < snoops[first].due)
        continue;
      line = snoops[first].line;
      k = key(h, line);
      if (snoops[first].conflict && !snoops[first].acked) begin
        if (!conflict_acks.exists(k) || conflict_acks[k] == 0)
          continue;
        conflict_acks[k]--;
        snoops[first].acked = 1;
      end
      if (!snoops[first].started) begin
        if (state_of(h, line) == 2'd2 && host_dirty.exists(k) && host_dirty[k]) begin
          if (release_held(h, line))
            continue;
          push_release(h, line);
        end
        host_state[k] = 2'd0;
        host_dirty[k] = 1'b0;
        snoops[first].started = 1;
      end
      if (releases_of(h, line) == 0) begin
        responses.push_back('{data: {48'd0, snoops[first].bitag, 2'd0, 2'(h)}, good: 1'b1});
        snoops.delete(first);
        return_credits[h]++;
      end
    end
  endtask

  // drive the next cycle
  task automatic drive();
    record_t command;
    bit sending;

    driven_valid = 0;
    driven_garbage = 0;
    if (garbage) begin
      driven_valid = chance(50);
      driven_garbage = 1;
      driven_header = {random64(), random64()};
    end else if (ready && !pause && (full_seen || !wait_for_full_credits)) begin
      sending = 0;
      if (release_fifo.size() != 0 && rel_credits > 0) begin
        command = release_fifo.pop_front();
        rel_credits--;
        sending = 1;
      end else if (request_fifo.size() != 0 && req_credits > 0) begin
        command = request_fifo.pop_front();
        req_credits--;
        sending = 1;
      end
      if (sending) begin
        driven_valid = 1;
        driven_header = command.header;
        driven_dropped = command.dropped;
      end
    end
    if (!driven_valid && !garbage)
      driven_header = {random64(), random64()};
    m2s_req_valid <= driven_valid;
    m2s_req_hdr <= driven_header;

    response_valid = 0;
    response_garbage = 0;
    if (garbage) begin
      response_valid = chance(50);
      response_garbage = 1;
      response_driven = '{data: random64(), good: 1'b0};
    end else if (ready && responses.size() != 0 && birsp_credits > 0) begin
      response_driven = responses.pop_front();
      response_valid = 1;
      birsp_credits--;
    end else begin
      response_driven = '{data: random64(), good: 1'b0};
    end
    m2s_birsp_valid <= response_valid;
    m2s_birsp_data <= response_driven.data;

    for (int h = 0; h < 4; h++) begin
      if (garbage) begin
        s2m_bisnp_credit[h] <= chance(50);
      end else if (ready && return_credits[h] > 0 && !hold_credit_return[h]) begin
        s2m_bisnp_credit[h] <= 1'b1;
        return_credits[h]--;
        unit_credits[h]++;
      end else begin
        s2m_bisnp_credit[h] <= 1'b0;
      end
    end
  endtask

  task automatic step();
    if (!core_rst_n) begin
      reset_state();
      m2s_req_valid <= garbage ? chance(50) : 1'b0;
      m2s_req_hdr <= {random64(), random64()};
      m2s_birsp_valid <= garbage ? chance(50) : 1'b0;
      m2s_birsp_data <= random64();
      s2m_bisnp_credit <= garbage ? 4'(random32()) : 4'd0;
    end else begin
      sample_credits();
      sample_east();
      sample_acceptance();
      sample_bisnp();
      check_latency();
      generate_random();
      work_snoops();
      drive();
    end
  endtask

endmodule
