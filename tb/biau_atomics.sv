module biau_atomics
  import biau_ref::*;
(
  input  logic         clk_core,
  input  logic         core_rst_n,
  output logic         atom_req_valid,
  output logic [255:0] atom_req_data,
  input  logic         atom_req_ready,
  input  logic         atom_cpl_valid,
  input  logic [255:0] atom_cpl_data,
  output logic         atom_cpl_ready,
  input  logic         ddr_req_valid,
  input  logic [127:0] ddr_req_hdr,
  input  logic         ddr_wr_valid,
  input  logic [511:0] ddr_wr_data,
  input  logic [63:0]  ddr_wr_mask
);

  typedef struct packed {
    atomic_t      request;
    int unsigned  accepted;
    bit           error;
    bit           read;
    bit           written;
    bit           data_seen;
    bit           completed;
    logic [5:0]   index;
    logic [127:0] old_value;
    logic [511:0] new_line;
    logic [63:0]  mask;
  } flight_t;

  typedef struct packed {
    line_t       line;
    bit          write;
    int unsigned sent;
  } departure_t;

  // knobs
  int    random_percent = 0;
  int    unsupported_percent = 0;
  int    gap_percent = 0;
  int    ready_percent = 100;
  bit    cpl_hold = 0;
  bit    ready_toggle = 0;
  bit    garbage = 0;
  bit    record_times = 0;
  line_t pool [$];

  // state
  atomic_t      to_send [$];
  flight_t      flights [int];
  int           order [$];
  int           by_index [64];
  int           write_queue [$];
  int           by_key [logic [25:0]];
  int unsigned  serial = 0;
  int unsigned  accepted_count = 0;
  int unsigned  completed_count = 0;
  int unsigned  last_accepted = 0;
  int unsigned  completion_times [$];
  departure_t   east_log [$];
  bit           driven_valid = 0;
  bit           driven_second = 0;
  bit           cpl_ready_driven = 0;
  bit           held_valid = 0;
  logic [255:0] held_data = '0;

  initial begin
    atom_req_valid = 1'b0;
    atom_req_data = '0;
    atom_cpl_ready = 1'b0;
    for (int i = 0; i < 64; i++)
      by_index[i] = -1;
  end

  function automatic void push(atomic_t a);
    a.tag = 10'(serial);
    a.requester = {6'(random32()), 10'(serial >> 10)};
    serial++;
    to_send.push_back(a);
  endfunction

  function automatic bit idle();
    return to_send.size() == 0 && flights.num() == 0 && !driven_valid;
  endfunction

  function automatic int open_atomics();
    return flights.num();
  endfunction

  // a core reset may drop an atomic's write, so its line is taken from memory afterwards
  function automatic void reset_state();
    foreach (flights[s])
      if (!flights[s].error && !flights[s].data_seen)
        doubtful[line_of(flights[s].request)] = 1'b1;
    to_send.delete();
    flights.delete();
    order.delete();
    write_queue.delete();
    by_key.delete();
    atomic_stamps.delete();
    atomic_waiting.delete();
    atomic_open.delete();
    for (int i = 0; i < 64; i++)
      by_index[i] = -1;
    driven_valid = 0;
    driven_second = 0;
    held_valid = 0;
  endfunction

  function automatic void accept(atomic_t a);
    flight_t f;
    int s;
    line_t line;

    f = '0;
    f.request = a;
    f.accepted = now;
    f.error = unsupported(a);
    s = accepted_count;
    flights[s] = f;
    last_accepted = now;
    order.push_back(s);
    if (by_key.exists({a.requester, a.tag}))
      fail($sformatf("bench: requester %h tag %h reused", a.requester, a.tag));
    by_key[{a.requester, a.tag}] = s;
    accepted_count++;
    if (!f.error) begin
      line = line_of(a);
      atomic_waiting[line] = atomics_waiting_on(line) + 1;
      atomic_stamps.push_back('{line: line, accepted: now});
    end
  endfunction

  task automatic sample_request();
    if (!(driven_valid && atom_req_ready))
      return;
    if (is_cas128(to_send[0]) && !driven_second) begin
      driven_second = 1;
      return;
    end
    driven_second = 0;
    accept(to_send.pop_front());
  endtask

  task automatic sample_east();
    logic [5:0] index;
    line_t line;
    int found;
    flight_t f;

    if (!ddr_req_valid || !(ddr_req_hdr[3:0] inside {ATOMIC_READ, ATOMIC_WRITE}))
      return;
    index = ddr_req_hdr[11:6];
    line = ddr_req_hdr[55:22];
    if (ddr_req_hdr[5:4] != 0 || ddr_req_hdr[21:12] != 0 || ddr_req_hdr[127:56] != 0)
      fail($sformatf("atomic DDR header has nonzero reserved bits: %h", ddr_req_hdr));

    if (ddr_req_hdr[3:0] == ATOMIC_READ) begin
      found = -1;
      foreach (order[i])
        if (found < 0 && !flights[order[i]].error && !flights[order[i]].read
            && line_of(flights[order[i]].request) == line)
          found = order[i];
      if (found < 0) begin
        fail($sformatf("atomic read of line %h with no atomic to that line waiting", line));
        return;
      end
      if (by_index[index] >= 0)
        fail($sformatf("atomic read with table index %0d, which an earlier atomic still uses", index));
      by_index[index] = found;
      f = flights[found];
      foreach (request_stamps[i])
        if (request_stamps[i].line == line && request_stamps[i].accepted <= f.accepted)
          fail($sformatf("atomic read of line %h, accepted at %0d, left east ahead of a host request accepted at %0d",
                         line, f.accepted, request_stamps[i].accepted));
      east_log.push_back('{line: line, write: 0, sent: now});
      f.index = index;
      f.read = 1;
      perform(f.request, memory_line(line), f.old_value, f.new_line, f.mask);
      flights[found] = f;
      memory[line] = f.new_line;
      atomic_waiting[line] = atomics_waiting_on(line) - 1;
      atomic_open[line] = atomics_open_on(line) + 1;
      return;
    end

    found = by_index[index];
    if (found < 0 || !flights.exists(found)) begin
      fail($sformatf("atomic write with table index %0d, which no atomic read used", index));
      return;
    end
    if (line_of(flights[found].request) != line)
      fail($sformatf("atomic write with index %0d for line %h, its read was for line %h",
                     index, line, line_of(flights[found].request)));
    flights[found].written = 1;
    by_index[index] = -1;
    drop_atomic_stamp(flights[found].accepted);
    east_log.push_back('{line: line, write: 1, sent: now});
    write_queue.push_back(found);
    atomic_open[line_of(flights[found].request)] = atomics_open_on(line_of(flights[found].request)) - 1;
  endtask

  task automatic sample_write_data();
    int s;
    flight_t f;

    if (!ddr_wr_valid)
      return;
    if (write_queue.size() == 0) begin
      fail("DDR write data without an atomic write request");
      return;
    end
    s = write_queue.pop_front();
    f = flights[s];
    flights[s].data_seen = 1;
    if (ddr_wr_mask != f.mask) begin
      fail($sformatf("atomic write mask %h, expected %h (address %h, opcode %0d, size %0d)",
                     ddr_wr_mask, f.mask, f.request.address, f.request.opcode, f.request.size));
      return;
    end
    for (int b = 0; b < 64; b++)
      if (ddr_wr_data[8*b +: 8] != f.new_line[8*b +: 8]) begin
        fail($sformatf("atomic write byte %0d %s is %h, expected %h (address %h, opcode %0d, size %0d)",
                       b, f.mask[b] ? "under the mask" : "outside the mask", ddr_wr_data[8*b +: 8],
                       f.new_line[8*b +: 8], f.request.address, f.request.opcode, f.request.size));
        break;
      end
  endtask

  task automatic sample_completion();
    logic [25:0] k;
    int s;
    logic [255:0] expected;

    if (held_valid && (!atom_cpl_valid || atom_cpl_data != held_data))
      fail("completion beat changed or dropped before it transferred");
    held_valid = atom_cpl_valid && !cpl_ready_driven;
    held_data = atom_cpl_data;
    if (!(atom_cpl_valid && cpl_ready_driven))
      return;

    k = {atom_cpl_data[31:16], atom_cpl_data[41:32]};
    if (!by_key.exists(k)) begin
      fail($sformatf("completion for requester %h tag %h, which has no atomic outstanding",
                     atom_cpl_data[31:16], atom_cpl_data[41:32]));
      return;
    end
    s = by_key[k];
    by_key.delete(k);
    if (flights[s].error) begin
      expected = completion(flights[s].request, 1, '0);
      count_event(PROTOCOL_ERRORS);
    end else begin
      if (!flights[s].read) begin
        fail($sformatf("completion for atomic at %h before its DDR read", flights[s].request.address));
        return;
      end
      foreach (order[i])
        if (order[i] < s && !flights[order[i]].error && !flights[order[i]].completed
            && line_of(flights[order[i]].request) == line_of(flights[s].request)) begin
          fail($sformatf("atomic to line %h completed ahead of an earlier atomic to that line",
                         line_of(flights[s].request)));
          break;
        end
      expected = completion(flights[s].request, 0, flights[s].old_value);
      count_event(ATOMICS);
    end
    if (atom_cpl_data != expected)
      fail($sformatf("completion %h, expected %h (address %h, opcode %0d, size %0d)",
                     atom_cpl_data, expected, flights[s].request.address,
                     flights[s].request.opcode, flights[s].request.size));
    flights[s].completed = 1;
    completed_count++;
    if (record_times)
      completion_times.push_back(now);
  endtask

  task automatic retire();
    for (int i = order.size() - 1; i >= 0; i--) begin
      flight_t f;
      f = flights[order[i]];
      if (f.completed && (f.error || (f.written && f.data_seen))) begin
        flights.delete(order[i]);
        order.delete(i);
      end
    end
  endtask

  task automatic drive();
    atomic_t a;

    if (random_percent != 0 && pool.size() != 0 && to_send.size() < 4 && chance(random_percent))
      push(random_atomic(pool[random_below(pool.size())], unsupported_percent));

    if (garbage) begin
      atom_req_valid <= chance(50);
      atom_req_data <= {random64(), random64(), random64(), random64()};
      driven_valid = 0;
      driven_second = 0;
      cpl_ready_driven = 0;
      atom_cpl_ready <= chance(50);
      return;
    end

    if (!driven_valid || atom_req_ready)
      driven_valid = to_send.size() != 0 && (driven_second || !chance(gap_percent));
    if (driven_valid) begin
      a = to_send[0];
      atom_req_data <= driven_second ? second_beat(a) : first_beat(a);
    end else begin
      atom_req_data <= {random64(), random64(), random64(), random64()};
    end
    atom_req_valid <= driven_valid;

    if (ready_toggle)
      cpl_ready_driven = !cpl_ready_driven;
    else
      cpl_ready_driven = !cpl_hold && chance(ready_percent);
    atom_cpl_ready <= cpl_ready_driven;

    if (to_send.size() != 0 || flights.num() != 0)
      last_atomic_activity = now;
  endtask

  task automatic step();
    if (!core_rst_n) begin
      reset_state();
      atom_req_valid <= garbage ? chance(50) : 1'b0;
      atom_req_data <= {random64(), random64(), random64(), random64()};
      cpl_ready_driven = garbage ? chance(50) : 1'b0;
      atom_cpl_ready <= cpl_ready_driven;
    end else begin
      sample_request();
      sample_east();
      sample_write_data();
      sample_completion();
      retire();
      drive();
    end
  endtask

endmodule
