module biau_sf (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         clear_done,
  input  logic         request_valid,
  input  logic [127:0] request_hdr,
  input  logic [3:0]   request_stamp,
  input  logic [3:0]   request_stamp_taken,
  input  logic         request_arrival,
  input  logic [3:0]   accepted_requests,
  output logic         request_take,
  input  logic         release_valid,
  input  logic [127:0] release_hdr,
  output logic         release_take,
  input  logic         atom_head_valid,
  input  logic [5:0]   atom_head_index,
  input  logic [33:0]  atom_head_line,
  output logic         atom_take,
  input  logic         atom_oldest_hold_valid,
  input  logic [3:0]   atom_oldest_hold_stamp,
  input  logic         atom_oldest_take_valid,
  input  logic [3:0]   atom_oldest_take_stamp,
  input  logic         atom_arrival_oldest,
  input  logic         east_host_room,
  output logic [33:0]  match_line,
  input  logic         match,
  input  logic         room_for_one,
  input  logic         room_for_two,
  output logic         allocate,
  output logic         allocate_atomic,
  output logic         allocate_reserve,
  input  logic [5:0]   allocate_entry,
  output logic [9:0]   pending_set,
  input  logic [7:0]   pending_ways,
  output logic         victim_allocate,
  output logic [33:0]  victim_line,
  input  logic [5:0]   victim_entry,
  output logic         reserve_return,
  output logic [5:0]   decide_entry,
  output logic         retry_free,
  output logic         way_write,
  output logic [2:0]   way,
  output logic         payload_write,
  output logic [93:0]  payload,
  output logic         bi_start,
  output logic [5:0]   bi_entry,
  output logic [3:0]   bi_hosts,
  output logic         atom_direct_valid,
  output logic [5:0]   atom_direct_index,
  output logic [5:0]   atom_direct_entry,
  output logic         host_d_valid,
  output logic [127:0] host_d_hdr,
  output logic         host_d_has_entry,
  output logic [5:0]   host_d_entry,
  output logic         evt_eviction
);

  localparam logic [1:0] STATE_INVALID = 2'd0;
  localparam logic [1:0] STATE_SHARED = 2'd1;
  localparam logic [1:0] STATE_EXCLUSIVE = 2'd2;

  // clear after reset
  logic [7:0] clear_set;
  logic       clear_active;

  assign clear_active = !clear_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_set <= 8'd0;
      clear_done <= 1'b0;
    end else if (clear_active) begin
      clear_set <= clear_set + 8'd1;
      if (clear_set == 8'd255) begin
        clear_done <= 1'b1;
      end
    end
  end

  // pipeline registers
  logic         l_valid;
  logic         l_release;
  logic         l_atomic;
  logic         l_retry;
  logic [127:0] l_hdr;
  logic [5:0]   l_entry;
  logic         d_valid;
  logic         d_release;
  logic         d_atomic;
  logic         d_retry;
  logic [127:0] d_hdr;
  logic [5:0]   d_entry;
  logic [255:0] d_row;
  logic [7:0]   d_hit;
  logic [7:0]   d_pending;
  logic         u_valid;
  logic [1:0]   u_bank;
  logic [7:0]   u_set;
  logic [255:0] u_row;

  logic [3:0]   bank_blocked;
  logic [255:0] bank_row [4];

  // retry queue
  logic         retry_push;
  logic         retry_pop;
  logic [1:0]   retry_count;
  logic [1:0]   retry_write;
  logic [1:0]   retry_read;
  logic         retry_valid;
  logic         retry_waiting;
  logic [127:0] retry_slot [3];

  // a retry taken again still waits until it leaves d without a further retry
  assign retry_valid = retry_count != 2'd0;
  assign retry_waiting = retry_valid || l_retry || d_retry;

  always_ff @(posedge clk) begin
    if (rst) begin
      retry_count <= 2'd0;
      retry_write <= 2'd0;
      retry_read <= 2'd0;
    end else begin
      retry_count <= retry_count + {1'b0, retry_push} - {1'b0, retry_pop};
      if (retry_push) begin
        retry_write <= retry_write == 2'd2 ? 2'd0 : retry_write + 2'd1;
      end
      if (retry_pop) begin
        retry_read <= retry_read == 2'd2 ? 2'd0 : retry_read + 2'd1;
      end
    end
  end

  for (genvar s = 0; s < 3; s++) begin : retry_entry
    logic         slot_clock;
    logic [127:0] value;

    biau_clock_gate slot_gate (
      .clk         (clk),
      .enable      (retry_push && retry_write == 2'(s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      value <= d_hdr;
    end

    assign retry_slot[s] = value;
  end

  // stage c, acceptance order of the request and atomic heads
  // The order is registered one cycle ahead, for each outcome of this cycle's takes, and the takes only
  // select. An atomic completed by the beat of the last edge is compared with the request count directly.
  logic [3:0] hold_difference;
  logic [3:0] atom_taken_difference;
  logic [3:0] request_taken_difference;
  logic [3:0] arrival_hold_difference;
  logic [3:0] arrival_taken_difference;
  logic [3:0] arrival_hold_late;
  logic [3:0] arrival_taken_late;
  logic       order_valid;
  logic       order_request_earlier;
  logic       arrival_earlier [2];
  logic       atomic_first;

  // equal stamps put the atomic first, because a request's stamp counts only the requests before it
  assign hold_difference = request_stamp - atom_oldest_hold_stamp;
  assign atom_taken_difference = request_stamp - atom_oldest_take_stamp;
  assign request_taken_difference = request_stamp_taken - atom_oldest_hold_stamp;
  assign arrival_hold_difference = request_stamp - accepted_requests;
  assign arrival_taken_difference = request_stamp_taken - accepted_requests;
  assign arrival_hold_late = arrival_hold_difference - 4'd1;
  assign arrival_taken_late = arrival_taken_difference - 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      order_valid <= 1'b0;
      order_request_earlier <= 1'b0;
      arrival_earlier[0] <= 1'b0;
      arrival_earlier[1] <= 1'b0;
    end else begin
      order_valid <= atom_take ? atom_oldest_take_valid : atom_oldest_hold_valid;
      order_request_earlier <= atom_take ? atom_taken_difference[3] : request_take ? request_taken_difference[3] : hold_difference[3];
      arrival_earlier[0] <= request_take ? arrival_taken_difference[3] : arrival_hold_difference[3];
      arrival_earlier[1] <= request_take ? arrival_taken_late[3] : arrival_hold_late[3];
    end
  end

  assign atomic_first = (order_valid && !(request_valid && order_request_earlier))
                     || (atom_arrival_oldest && !(request_valid && arrival_earlier[request_arrival]));

  // stage c, candidate for the conflict match
  logic         use_atomic;
  logic         candidate_valid;
  logic [127:0] candidate_hdr;
  logic [127:0] atomic_hdr;
  logic [3:0]   candidate_opcode;
  logic         candidate_reserve;

  assign atomic_hdr = {72'd0, atom_head_line, 10'd0, atom_head_index, 6'd0};
  assign use_atomic = !retry_waiting && atom_head_valid && atomic_first;
  assign candidate_valid = retry_valid || (!retry_waiting && (atomic_first ? atom_head_valid : request_valid));

  always_comb begin
    if (retry_valid) begin
      candidate_hdr = retry_slot[retry_read];
    end else if (use_atomic) begin
      candidate_hdr = atomic_hdr;
    end else begin
      candidate_hdr = request_hdr;
    end
  end

  assign candidate_opcode = candidate_hdr[3:0];
  assign candidate_reserve = !use_atomic && (candidate_opcode == 4'h1 || candidate_opcode == 4'h2);
  assign match_line = candidate_hdr[55:22];

  // same bank and set in l or d
  logic release_interlock;
  logic candidate_interlock;

  assign release_interlock = (l_valid && l_hdr[31:22] == release_hdr[31:22]) || (d_valid && d_hdr[31:22] == release_hdr[31:22]);
  assign candidate_interlock = (l_valid && l_hdr[31:22] == candidate_hdr[31:22]) || (d_valid && d_hdr[31:22] == candidate_hdr[31:22]);

  // take decisions
  logic release_ok;
  logic candidate_ready;
  logic candidate_take;

  assign release_ok = clear_done && release_valid && east_host_room && !release_interlock && !bank_blocked[release_hdr[23:22]];

  assign candidate_ready = clear_done && candidate_valid && !candidate_interlock && !bank_blocked[candidate_hdr[23:22]] && (use_atomic || east_host_room) && (candidate_reserve ? room_for_two : room_for_one);

  assign candidate_take = candidate_ready && !match && !release_ok;

  assign release_take = release_ok;
  assign request_take = candidate_take && !retry_valid && !use_atomic;
  assign atom_take = candidate_take && use_atomic;
  assign retry_pop = candidate_take && retry_valid;
  assign allocate = candidate_take;
  assign allocate_atomic = use_atomic;
  assign allocate_reserve = candidate_reserve;

  // the read is issued before the conflict match is known
  logic       lookup;
  logic [1:0] lookup_bank;
  logic [7:0] lookup_set;

  assign lookup = release_ok || candidate_ready;
  assign lookup_bank = release_ok ? release_hdr[23:22] : candidate_hdr[23:22];
  assign lookup_set = release_ok ? release_hdr[31:24] : candidate_hdr[31:24];

  always_ff @(posedge clk) begin
    if (rst) begin
      l_valid <= 1'b0;
      l_retry <= 1'b0;
    end else begin
      l_valid <= release_ok || candidate_take;
      l_retry <= retry_pop;
    end
  end

  always_ff @(posedge clk) begin
    l_release <= release_ok;
    l_atomic <= !release_ok && use_atomic;
    l_hdr <= release_ok ? release_hdr : candidate_hdr;
    l_entry <= allocate_entry;
  end

  // banks
  for (genvar b = 0; b < 4; b++) begin : bank
    biau_sf_bank snoop_bank (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .clear_active (clear_active),
      .clear_set    (clear_set),
      .lookup       (lookup && lookup_bank == 2'(b)),
      .lookup_set   (lookup_set),
      .update       (u_valid && u_bank == 2'(b)),
      .update_set   (u_set),
      .update_row   (u_row),
      .forward_set  (l_hdr[31:24]),
      .row          (bank_row[b]),
      .blocked      (bank_blocked[b])
    );
  end

  // stage l, tag compare
  logic [255:0] l_row;
  logic [7:0]   l_hit;

  assign l_row = bank_row[l_hdr[23:22]];
  assign pending_set = l_hdr[31:22];

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      l_hit[w] = l_row[32 * w + 28 +: 2] != STATE_INVALID && l_row[32 * w +: 24] == l_hdr[55:32];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
      d_retry <= 1'b0;
    end else begin
      d_valid <= l_valid;
      d_retry <= l_retry;
    end
  end

  always_ff @(posedge clk) begin
    d_release <= l_release;
    d_atomic <= l_atomic;
    d_hdr <= l_hdr;
    d_entry <= l_entry;
    d_row <= l_row;
    d_hit <= l_hit;
    d_pending <= pending_ways;
  end

  // stage d, request class
  logic [3:0] d_opcode;
  logic       d_uncached;
  logic       d_conflict;
  logic       d_shared;
  logic       d_own;
  logic       d_installs;
  logic [1:0] d_bank;
  logic [3:0] requester;

  assign d_opcode = d_hdr[3:0];
  assign d_uncached = !d_atomic && !d_release && d_opcode == 4'h0;
  assign d_conflict = d_release && d_opcode == 4'hA;
  assign d_shared = !d_atomic && !d_release && d_opcode == 4'h1;
  assign d_own = !d_atomic && !d_release && d_opcode == 4'h2;
  assign d_installs = d_shared || d_own;
  assign d_bank = d_hdr[23:22];
  assign requester = 4'b0001 << d_hdr[5:4];

  // way fields
  logic [23:0] way_tag [8];
  logic [3:0]  way_presence [8];
  logic [1:0]  way_state [8];
  logic [7:0]  way_invalid;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      way_tag[w] = d_row[32 * w +: 24];
      way_presence[w] = d_row[32 * w + 24 +: 4];
      way_state[w] = d_row[32 * w + 28 +: 2];
      way_invalid[w] = way_state[w] == STATE_INVALID;
    end
  end

  // hit way
  logic       hit;
  logic [2:0] hit_way;
  logic [3:0] hit_presence;
  logic [1:0] hit_state;

  assign hit = |d_hit;

  always_comb begin
    hit_way = 3'd0;
    hit_presence = 4'd0;
    hit_state = STATE_INVALID;
    for (int w = 0; w < 8; w++) begin
      if (d_hit[w]) begin
        hit_way = 3'(w);
        hit_presence = way_presence[w];
        hit_state = way_state[w];
      end
    end
  end

  // install way, else victim
  logic       free_found;
  logic [2:0] free_way;
  logic [2:0] victim_pointer [4];
  logic       victim_found;
  logic [2:0] victim_way;
  logic [2:0] search_way;

  always_comb begin
    free_found = 1'b0;
    free_way = 3'd0;
    for (int w = 0; w < 8; w++) begin
      if (way_invalid[w] && !free_found) begin
        free_found = 1'b1;
        free_way = 3'(w);
      end
    end
  end

  always_comb begin
    victim_found = 1'b0;
    victim_way = 3'd0;
    search_way = 3'd0;
    for (int k = 0; k < 8; k++) begin
      search_way = victim_pointer[d_bank] + 3'(k);
      if (!d_pending[search_way] && !victim_found) begin
        victim_found = 1'b1;
        victim_way = search_way;
      end
    end
  end

  logic miss_install;
  logic evict;
  logic retry;

  assign miss_install = d_installs && !hit;
  assign evict = miss_install && !free_found && victim_found;
  assign retry = miss_install && !free_found && !victim_found;

  // back-invalidate of the line itself
  logic [3:0] others;
  logic [3:0] own_hosts;
  logic       own_bi;

  assign others = hit_presence & ~requester;

  always_comb begin
    own_hosts = 4'd0;
    if (hit) begin
      if (d_atomic) begin
        own_hosts = hit_presence;
      end else if (d_own) begin
        own_hosts = others;
      end else if ((d_shared || d_uncached) && hit_state == STATE_EXCLUSIVE) begin
        own_hosts = others;
      end
    end
  end

  assign own_bi = own_hosts != 4'd0;

  // new way value
  logic [3:0]  new_presence;
  logic [1:0]  new_state;
  logic [2:0]  target_way;
  logic        row_write;
  logic [31:0] new_word;
  logic [255:0] new_row;

  always_comb begin
    new_presence = requester;
    new_state = STATE_EXCLUSIVE;
    if (d_release) begin
      new_presence = hit_presence & ~requester;
      new_state = new_presence == 4'd0 ? STATE_INVALID : hit_state;
    end else if (d_atomic || d_uncached) begin
      new_presence = 4'd0;
      new_state = STATE_INVALID;
    end else if (d_shared) begin
      new_presence = own_bi ? requester : hit_presence | requester;
      new_state = STATE_SHARED;
    end
  end

  assign target_way = hit ? hit_way : free_found ? free_way : victim_way;
  assign new_word = {2'b00, new_state, new_presence, d_hdr[55:32]};
  // a biconflict looks up its row but never writes it
  assign row_write = d_valid && ((d_installs && !retry) || ((d_release || d_atomic) && !d_conflict && hit) || (d_uncached && own_bi));

  always_comb begin
    new_row = d_row;
    for (int w = 0; w < 8; w++) begin
      if (target_way == w) begin
        new_row[32 * w +: 32] = new_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= row_write;
    end
  end

  always_ff @(posedge clk) begin
    u_bank <= d_bank;
    u_set <= d_hdr[31:24];
    u_row <= new_row;
  end

  // victim pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 4; b++) begin
        victim_pointer[b] <= 3'd0;
      end
    end else if (d_valid && evict) begin
      victim_pointer[d_bank] <= victim_way + 3'd1;
    end
  end

  // conflict table updates
  assign decide_entry = d_entry;
  assign victim_allocate = d_valid && evict;
  assign victim_line = {way_tag[victim_way], d_hdr[31:22]};
  assign reserve_return = d_valid && d_installs;
  assign retry_free = d_valid && retry;
  assign retry_push = d_valid && retry;
  assign way_write = d_valid && !d_release && !retry && (hit || miss_install);
  assign way = target_way;
  assign payload_write = d_valid && own_bi;
  assign payload = {d_hdr[127:56], d_hdr[21:0]};

  // back-invalidate start
  assign bi_start = d_valid && (own_bi || evict);
  assign bi_entry = own_bi ? d_entry : victim_entry;
  assign bi_hosts = own_bi ? own_hosts : way_presence[victim_way];

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_eviction <= 1'b0;
    end else begin
      evt_eviction <= d_valid && evict;
    end
  end

  // east and atomic release
  assign host_d_valid = d_valid && (d_release || ((d_uncached || d_installs) && !retry && !own_bi));
  assign host_d_hdr = d_hdr;
  assign host_d_has_entry = !d_release;
  assign host_d_entry = d_entry;

  assign atom_direct_valid = d_valid && d_atomic && !own_bi;
  assign atom_direct_index = d_hdr[11:6];
  assign atom_direct_entry = d_entry;

endmodule
