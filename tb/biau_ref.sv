package biau_ref;

  typedef logic [33:0] line_t;
  typedef logic [35:0] key_t;

  typedef struct packed {
    logic [2:0]   opcode;
    logic [1:0]   size;
    logic [15:0]  requester;
    logic [9:0]   tag;
    logic [39:0]  address;
    logic [127:0] compare;
    logic [127:0] operand;
    logic [127:0] noise;
  } atomic_t;

  localparam logic [3:0] MEM_RD = 4'h0;
  localparam logic [3:0] MEM_RD_SHARED = 4'h1;
  localparam logic [3:0] MEM_RD_OWN = 4'h2;
  localparam logic [3:0] MEM_WR_BACK = 4'h8;
  localparam logic [3:0] MEM_CLN_EVCT = 4'h9;
  localparam logic [3:0] BI_CONFLICT = 4'hA;
  localparam logic [3:0] ATOMIC_READ = 4'hC;
  localparam logic [3:0] ATOMIC_WRITE = 4'hD;

  localparam logic [2:0] FETCH_ADD = 3'd0;
  localparam logic [2:0] SWAP = 3'd1;
  localparam logic [2:0] CAS = 3'd2;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PARAMS = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_SCRATCH = 12'h00C;
  localparam logic [11:0] REG_CTRL = 12'h100;
  localparam logic [11:0] REG_BIRSP_ERRORS = 12'h104;
  localparam logic [11:0] REG_PROTOCOL_ERRORS = 12'h108;
  localparam logic [11:0] REG_HOST_REQUESTS = 12'h10C;
  localparam logic [11:0] REG_ATOMICS = 12'h110;
  localparam logic [11:0] REG_BISNPS = 12'h114;
  localparam logic [11:0] REG_EVICTIONS = 12'h118;
  localparam logic [11:0] REG_PENDING = 12'h11C;

  localparam int BIRSP_ERRORS = 1;
  localparam int PROTOCOL_ERRORS = 2;
  localparam int HOST_REQUESTS = 3;
  localparam int ATOMICS = 4;
  localparam int BISNPS = 5;
  localparam int EVICTIONS = 6;
  localparam int CONFLICTS = 7;

  // run state
  int unsigned now = 0;
  int unsigned errors = 0;
  int unsigned pending_entries = 32;

  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("ERROR cycle %0d (%0.3f ns): %s", now, $realtime, message);
    if (errors == 60)
      $display("ERROR cycle %0d: further errors not printed", now);
  endfunction

  // random numbers
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0)
      return 0;
    return random32() % limit;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // line addresses and data
  function automatic line_t make_line(int bank, int set, int tag);
    return {24'(tag), 8'(set), 2'(bank)};
  endfunction

  function automatic key_t key(int host, line_t line);
    return {2'(host), line};
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [511:0] initial_line(line_t line);
    logic [511:0] data;
    for (int k = 0; k < 8; k++)
      data[64*k +: 64] = mix64({27'd0, line, 3'(k)});
    return data;
  endfunction

  function automatic logic [511:0] writeback_line(logic [71:0] payload);
    logic [511:0] data;
    for (int k = 0; k < 8; k++)
      data[64*k +: 64] = mix64(payload[63:0] ^ {payload[71:64], 53'd0, 3'(k)});
    return data;
  endfunction

  // memory image
  logic [511:0] memory [line_t];

  function automatic logic [511:0] memory_line(line_t line);
    if (memory.exists(line))
      return memory[line];
    return initial_line(line);
  endfunction

  // snoop filter truth, as the hosts see it
  logic [1:0]  host_state [key_t];
  bit          host_dirty [key_t];
  logic [71:0] host_payload [key_t];
  bit          host_snoopable [key_t];
  int          host_reads [key_t];
  int          host_releases [key_t];
  int          host_writebacks [key_t];
  int          atomic_waiting [line_t];
  int          atomic_open [line_t];
  bit          doubtful [line_t];

  // host reads that the front end has not answered yet, and its BIConflictAcks
  int          reads_unanswered [key_t];
  int          conflict_acks [key_t];

  // acceptance edges of host requests and atomics still open, for the order on one line
  typedef struct packed {
    line_t       line;
    int unsigned accepted;
  } stamp_t;

  stamp_t      request_stamps [$];
  stamp_t      atomic_stamps [$];

  function automatic int unanswered_of(int host, line_t line);
    key_t k = key(host, line);
    return reads_unanswered.exists(k) ? reads_unanswered[k] : 0;
  endfunction

  function automatic void drop_request_stamp(int unsigned accepted);
    foreach (request_stamps[i])
      if (request_stamps[i].accepted == accepted) begin
        request_stamps.delete(i);
        return;
      end
  endfunction

  function automatic void drop_atomic_stamp(int unsigned accepted);
    foreach (atomic_stamps[i])
      if (atomic_stamps[i].accepted == accepted) begin
        atomic_stamps.delete(i);
        return;
      end
  endfunction

  function automatic logic [1:0] state_of(int host, line_t line);
    key_t k = key(host, line);
    return host_state.exists(k) ? host_state[k] : 2'd0;
  endfunction

  function automatic int reads_of(int host, line_t line);
    key_t k = key(host, line);
    return host_reads.exists(k) ? host_reads[k] : 0;
  endfunction

  function automatic int releases_of(int host, line_t line);
    key_t k = key(host, line);
    return host_releases.exists(k) ? host_releases[k] : 0;
  endfunction

  function automatic int writebacks_of(int host, line_t line);
    key_t k = key(host, line);
    return host_writebacks.exists(k) ? host_writebacks[k] : 0;
  endfunction

  function automatic int atomics_waiting_on(line_t line);
    return atomic_waiting.exists(line) ? atomic_waiting[line] : 0;
  endfunction

  function automatic int atomics_open_on(line_t line);
    return atomic_open.exists(line) ? atomic_open[line] : 0;
  endfunction

  function automatic logic [3:0] presence(line_t line);
    logic [3:0] mask;
    for (int h = 0; h < 4; h++)
      mask[h] = state_of(h, line) != 0;
    return mask;
  endfunction

  function automatic void forget_hosts();
    host_state.delete();
    host_dirty.delete();
    host_payload.delete();
    host_snoopable.delete();
    host_reads.delete();
    host_releases.delete();
    host_writebacks.delete();
    reads_unanswered.delete();
    conflict_acks.delete();
    request_stamps.delete();
  endfunction

  // activity seen by the latency assertion
  int unsigned last_atomic_activity = 0;
  int unsigned last_credit_shortage = 0;

  // register values
  bit          counters_enabled = 1;
  int unsigned expected_counter [8] = '{default: 0};
  int unsigned eviction_floor = 0;
  int unsigned eviction_ceiling = 0;
  bit          evictions_exact = 0;

  int unsigned events_seen [8] = '{default: 0};

  function automatic void count_event(int index);
    events_seen[index]++;
    if (counters_enabled)
      expected_counter[index]++;
  endfunction

  function automatic void clear_counters();
    for (int i = 0; i < 8; i++)
      expected_counter[i] = 0;
    eviction_floor = 0;
    eviction_ceiling = 0;
  endfunction

  // atomics
  function automatic int unsigned atomic_bytes(logic [1:0] size);
    return 4 << size;
  endfunction

  function automatic bit is_cas128(atomic_t a);
    return a.opcode == CAS && a.size == 2'd2;
  endfunction

  function automatic bit unsupported(atomic_t a);
    if (a.opcode > CAS)
      return 1;
    if (a.size == 2'd3)
      return 1;
    if (a.size == 2'd2 && a.opcode != CAS)
      return 1;
    return (a.address & 40'(atomic_bytes(a.size) - 1)) != 0;
  endfunction

  function automatic line_t line_of(atomic_t a);
    return a.address[39:6];
  endfunction

  function automatic logic [255:0] first_beat(atomic_t a);
    logic [255:0] beat;
    beat = {a.noise, a.noise};
    beat[2:0] = a.opcode;
    beat[4:3] = a.size;
    beat[31:16] = a.requester;
    beat[41:32] = a.tag;
    beat[87:48] = a.address;
    if (is_cas128(a)) begin
      beat[255:128] = a.compare;
    end else begin
      beat[191:128] = a.compare[63:0];
      beat[255:192] = a.operand[63:0];
    end
    return beat;
  endfunction

  function automatic logic [255:0] second_beat(atomic_t a);
    return {a.noise, a.operand};
  endfunction

  function automatic logic [127:0] size_mask(logic [1:0] size);
    case (size)
      2'd0: return 128'hFFFF_FFFF;
      2'd1: return 128'hFFFF_FFFF_FFFF_FFFF;
      default: return '1;
    endcase
  endfunction

  function automatic logic [127:0] operand_at(atomic_t a, logic [511:0] line);
    logic [511:0] shifted;
    shifted = line >> (8 * a.address[5:0]);
    return shifted[127:0] & size_mask(a.size);
  endfunction

  function automatic void perform(atomic_t a, logic [511:0] line, output logic [127:0] old_value,
                                  output logic [511:0] new_line, output logic [63:0] mask);
    logic [127:0] value;
    int unsigned bytes;
    int unsigned offset;

    bytes = atomic_bytes(a.size);
    offset = a.address[5:0];
    old_value = operand_at(a, line);
    new_line = line;
    mask = '0;
    case (a.opcode)
      FETCH_ADD: value = (old_value + a.operand) & size_mask(a.size);
      SWAP: value = a.operand & size_mask(a.size);
      default: value = a.operand & size_mask(a.size);
    endcase
    if (a.opcode == CAS && old_value != (a.compare & size_mask(a.size)))
      return;
    for (int b = 0; b < bytes; b++) begin
      new_line[8*(offset+b) +: 8] = value[8*b +: 8];
      mask[offset+b] = 1'b1;
    end
  endfunction

  function automatic logic [255:0] completion(atomic_t a, bit error, logic [127:0] old_value);
    logic [255:0] beat;
    beat = '0;
    beat[2:0] = error ? 3'd1 : 3'd0;
    beat[4:3] = a.size;
    beat[31:16] = a.requester;
    beat[41:32] = a.tag;
    beat[255:128] = error ? 128'd0 : old_value;
    return beat;
  endfunction

  function automatic atomic_t make_atomic(logic [2:0] opcode, logic [1:0] size, line_t line, logic [5:0] offset);
    atomic_t a;
    a.opcode = opcode;
    a.size = size;
    a.requester = 16'(random32());
    a.tag = 10'(random32());
    a.address = {line, offset};
    a.compare = {random64(), random64()};
    a.operand = {random64(), random64()};
    a.noise = {random64(), random64()};
    return a;
  endfunction

  // about half the compares match memory
  function automatic atomic_t random_atomic(line_t line, int unsupported_percent);
    atomic_t a;
    logic [2:0] opcode;
    logic [1:0] size;
    logic [5:0] offset;

    opcode = chance(35) ? FETCH_ADD : (chance(40) ? SWAP : CAS);
    size = chance(50) ? 2'd0 : 2'd1;
    if (opcode == CAS && chance(30))
      size = 2'd2;
    offset = 6'(random32()) & ~6'(atomic_bytes(size) - 1);
    a = make_atomic(opcode, size, line, offset);
    if (opcode == CAS && chance(50))
      a.compare = operand_at(a, memory_line(line)) | (a.compare & ~size_mask(size));
    if (chance(unsupported_percent)) begin
      case (random_below(4))
        0: a.opcode = 3'(random_range(3, 7));
        1: a.size = 2'd3;
        2: begin
          a.size = 2'd2;
          a.opcode = chance(50) ? FETCH_ADD : SWAP;
          a.address[3:0] = 4'd0;
        end
        default: a.address[1:0] = 2'(random_range(1, 3));
      endcase
    end
    return a;
  endfunction

endpackage
