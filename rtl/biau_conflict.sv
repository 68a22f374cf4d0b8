module biau_conflict #(
  parameter int PENDING_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [33:0]  match_line,
  output logic         match,
  output logic         room_for_one,
  output logic         room_for_two,
  input  logic         allocate,
  input  logic         allocate_atomic,
  input  logic         allocate_reserve,
  output logic [5:0]   allocate_entry,
  input  logic [9:0]   pending_set,
  output logic [7:0]   pending_ways,
  input  logic         victim_allocate,
  input  logic [33:0]  victim_line,
  output logic [5:0]   victim_entry,
  input  logic         reserve_return,
  input  logic [5:0]   decide_entry,
  input  logic         retry_free,
  input  logic         way_write,
  input  logic [2:0]   way,
  input  logic         payload_write,
  input  logic [93:0]  payload,
  input  logic         retire_valid,
  input  logic [5:0]   retire_entry,
  input  logic         bi_retire_valid,
  input  logic [5:0]   bi_retire_entry,
  input  logic [5:0]   birsp_entry,
  output logic [1:0]   birsp_kind,
  output logic         birsp_generation,
  output logic [127:0] birsp_hdr,
  input  logic [5:0]   bisnp_entry,
  output logic [33:0]  bisnp_line,
  output logic         bisnp_generation,
  output logic [7:0]   pending_count
);

  localparam int N = PENDING_ENTRIES;
  localparam logic [1:0] KIND_HOST = 2'd0;
  localparam logic [1:0] KIND_ATOMIC = 2'd1;
  localparam logic [1:0] KIND_EVICTION = 2'd2;

  logic [N-1:0] valid;
  logic [N-1:0] generation;
  logic [N-1:0] way_valid;
  logic [1:0]   kind [N];
  logic [2:0]   way_index [N];
  logic [33:0]  line [N];
  logic [93:0]  payload_store [N];

  // free entry choice
  logic       low_found;
  logic       high_found;
  logic [5:0] low_free;
  logic [5:0] high_free;

  always_comb begin
    low_found = 1'b0;
    low_free = 6'd0;
    for (int e = 0; e < N; e++) begin
      if (!valid[e] && !low_found) begin
        low_found = 1'b1;
        low_free = 6'(e);
      end
    end
  end

  always_comb begin
    high_found = 1'b0;
    high_free = 6'd0;
    for (int e = N - 1; e >= 0; e--) begin
      if (!valid[e] && !high_found) begin
        high_found = 1'b1;
        high_free = 6'(e);
      end
    end
  end

  assign allocate_entry = low_free;
  assign victim_entry = high_free;

  // retirements this cycle
  logic [N-1:0] retiring;
  logic [N-1:0] freeing;
  logic [N-1:0] taking;
  logic [N-1:0] victim_taking;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      retiring[e] = (retire_valid && retire_entry == 6'(e)) || (bi_retire_valid && bi_retire_entry == 6'(e));
      freeing[e] = retiring[e] || (retry_free && decide_entry == 6'(e));
      taking[e] = allocate && low_free == 6'(e);
      victim_taking[e] = victim_allocate && high_free == 6'(e);
    end
  end

  // match
  logic [N-1:0] line_hit;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      line_hit[e] = valid[e] && !retiring[e] && line[e] == match_line;
    end
  end

  assign match = |line_hit || (victim_allocate && victim_line == match_line);

  // free entries against reserves
  logic [6:0] used;
  logic [6:0] free;
  logic [1:0] reserves;

  always_comb begin
    used = 7'd0;
    for (int e = 0; e < N; e++) begin
      used = used + {6'd0, valid[e]};
    end
  end

  assign free = 7'(N) - used;
  assign room_for_one = free > {5'd0, reserves};
  assign room_for_two = free > {5'd0, reserves} + 7'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserves <= 2'd0;
      pending_count <= 8'd0;
    end else begin
      reserves <= reserves + {1'b0, allocate && allocate_reserve} - {1'b0, reserve_return};
      pending_count <= {1'b0, used};
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      generation <= '0;
      way_valid <= '0;
    end else begin
      for (int e = 0; e < N; e++) begin
        if (taking[e] || victim_taking[e]) begin
          valid[e] <= 1'b1;
          generation[e] <= !generation[e];
          way_valid[e] <= 1'b0;
        end else begin
          if (freeing[e]) begin
            valid[e] <= 1'b0;
          end
          if (way_write && decide_entry == 6'(e)) begin
            way_valid[e] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (taking[e]) begin
        kind[e] <= allocate_atomic ? KIND_ATOMIC : KIND_HOST;
      end
      if (victim_taking[e]) begin
        kind[e] <= KIND_EVICTION;
      end
      if (way_write && decide_entry == 6'(e)) begin
        way_index[e] <= way;
      end
    end
  end

  // wide fields behind clock gates
  // The line gate of the lowest free entry opens whether or not the candidate
  // is allocated, so that its enable does not wait for the conflict match and
  // the take decision. A free entry's line is read only behind its valid bit
  // (match, pending ways) or through the tracker's read ports for entries that
  // it holds, and an allocation writes the line at the edge that sets valid,
  // as before; what a free entry holds is never used.
  logic [N-1:0] line_capture;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      line_capture[e] = (low_found && low_free == 6'(e)) || victim_taking[e];
    end
  end

  for (genvar e = 0; e < N; e++) begin : entry
    logic        line_clock;
    logic        payload_clock;
    logic [33:0] line_value;
    logic [93:0] payload_value;

    biau_clock_gate line_gate (
      .clk         (clk),
      .enable      (line_capture[e]),
      .test_enable (scan_en),
      .gated_clk   (line_clock)
    );

    always_ff @(posedge line_clock) begin
      line_value <= victim_taking[e] ? victim_line : match_line;
    end

    biau_clock_gate payload_gate (
      .clk         (clk),
      .enable      (payload_write && decide_entry == 6'(e)),
      .test_enable (scan_en),
      .gated_clk   (payload_clock)
    );

    always_ff @(posedge payload_clock) begin
      payload_value <= payload;
    end

    assign line[e] = line_value;
    assign payload_store[e] = payload_value;
  end

  // pending ways of the set in stage l
  always_comb begin
    pending_ways = 8'd0;
    for (int e = 0; e < N; e++) begin
      if (valid[e] && way_valid[e] && line[e][9:0] == pending_set) begin
        pending_ways[way_index[e]] = 1'b1;
      end
    end
  end

  // read ports for the back-invalidate tracker
  always_comb begin
    birsp_kind = KIND_HOST;
    birsp_generation = 1'b0;
    birsp_hdr = '0;
    for (int e = 0; e < N; e++) begin
      if (birsp_entry == 6'(e)) begin
        birsp_kind = kind[e];
        birsp_generation = generation[e];
        birsp_hdr = {payload_store[e][93:22], line[e], payload_store[e][21:0]};
      end
    end
  end

  always_comb begin
    bisnp_line = '0;
    bisnp_generation = 1'b0;
    for (int e = 0; e < N; e++) begin
      if (bisnp_entry == 6'(e)) begin
        bisnp_line = line[e];
        bisnp_generation = generation[e];
      end
    end
  end

endmodule
