module biau_atom_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         clear_done,

  input  logic         atom_req_valid,
  input  logic [255:0] atom_req_data,
  output logic         atom_req_ready,

  output logic         table_write_valid,
  output logic [255:0] table_write_beat0,
  output logic [127:0] table_write_beat1,
  output logic         table_write_two_beats,
  input  logic         table_write_ready,
  input  logic [5:0]   table_write_index,

  output logic         unsupported_valid,
  output logic [1:0]   unsupported_size,
  output logic [15:0]  unsupported_requester,
  output logic [9:0]   unsupported_tag,
  input  logic         unsupported_ready,

  output logic         atom_head_valid,
  output logic [5:0]   atom_head_index,
  output logic [33:0]  atom_head_line,
  input  logic         atom_take,

  input  logic [3:0]   accepted_requests,
  output logic         atom_oldest_hold_valid,
  output logic [3:0]   atom_oldest_hold_stamp,
  output logic         atom_oldest_take_valid,
  output logic [3:0]   atom_oldest_take_stamp,
  output logic         atom_arrival_oldest
);

  localparam int BEATS = 4;
  localparam int HEADS = 4;

  // beat buffer
  logic         transfer;
  logic         second_expected;
  logic [1:0]   fill_pointer;
  logic [1:0]   drain_pointer;
  logic [2:0]   beat_count;
  logic [127:0] beat_value [BEATS];
  logic [70:0]  beat_fields [BEATS];
  logic [BEATS-1:0] slot_two_beats;
  logic [BEATS-1:0] slot_error;
  logic         data_two_beats;
  logic         data_misaligned;
  logic         data_error;

  assign transfer = atom_req_valid && atom_req_ready;

  // checks decoded at the write, valid only in a slot that holds a first beat
  assign data_two_beats = atom_req_data[2:0] == 3'd2 && atom_req_data[4:3] == 2'd2;

  always_comb begin
    case (atom_req_data[4:3])
      2'd0: data_misaligned = atom_req_data[49:48] != 2'd0;
      2'd1: data_misaligned = atom_req_data[50:48] != 3'd0;
      2'd2: data_misaligned = atom_req_data[51:48] != 4'd0;
      default: data_misaligned = 1'b1;
    endcase
  end

  assign data_error = atom_req_data[2:0] > 3'd2 || (atom_req_data[4:3] == 2'd2 && atom_req_data[2:0] != 3'd2) || data_misaligned;

  // the second beat of a cas128 keeps its swap value in the slot's value field
  always_ff @(posedge clk) begin
    if (rst) begin
      second_expected <= 1'b0;
    end else if (transfer) begin
      second_expected <= !second_expected && atom_req_data[2:0] == 3'd2 && atom_req_data[4:3] == 2'd2;
    end
  end

  for (genvar b = 0; b < BEATS; b++) begin : beat_slot
    logic         slot_clock;
    logic [127:0] value;
    logic [70:0]  fields;
    logic         two_beats;
    logic         error;

    biau_clock_gate slot_gate (
      .clk         (clk),
      .enable      (transfer && fill_pointer == 2'(b)),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      value <= second_expected ? atom_req_data[127:0] : atom_req_data[255:128];
      fields <= {atom_req_data[87:48], atom_req_data[41:16], atom_req_data[4:0]};
      two_beats <= data_two_beats;
      error <= data_error;
    end

    assign beat_value[b] = value;
    assign beat_fields[b] = fields;
    assign slot_two_beats[b] = two_beats;
    assign slot_error[b] = error;
  end

  // acceptance stamps
  logic       arrived;
  logic [1:0] arrived_slot;
  logic [3:0] beat_stamp [BEATS];

  always_ff @(posedge clk) begin
    if (rst) begin
      arrived <= 1'b0;
    end else begin
      arrived <= transfer;
    end
  end

  // the count of requests accepted up to the beat's own edge is complete one cycle later
  always_ff @(posedge clk) begin
    arrived_slot <= fill_pointer;
    if (arrived) begin
      beat_stamp[arrived_slot] <= accepted_requests;
    end
  end

  // head decode
  logic [70:0]  head_fields;
  logic [2:0]   head_opcode;
  logic [1:0]   head_size;
  logic [15:0]  head_requester;
  logic [9:0]   head_tag;
  logic [39:0]  head_address;
  logic         head_two_beats;
  logic         head_complete;
  logic         head_error;
  logic [2:0]   head_beats;
  logic [1:0]   last_slot;
  logic [3:0]   last_stamp;
  logic [15:0]  stamp_now;

  assign head_fields = beat_fields[drain_pointer];
  assign head_opcode = head_fields[2:0];
  assign head_size = head_fields[4:3];
  assign head_requester = head_fields[20:5];
  assign head_tag = head_fields[30:21];
  assign head_address = head_fields[70:31];

  assign head_two_beats = slot_two_beats[drain_pointer];
  assign head_error = slot_error[drain_pointer];
  assign head_beats = head_two_beats ? 3'd2 : 3'd1;
  assign head_complete = beat_count != 3'd0 && (!head_two_beats || beat_count >= 3'd2);

  // slot stamps as they stand after this edge
  for (genvar b = 0; b < BEATS; b++) begin : stamp_slot
    assign stamp_now[4 * b +: 4] = arrived && arrived_slot == 2'(b) ? accepted_requests : beat_stamp[b];
  end

  assign last_slot = drain_pointer + {1'b0, head_two_beats};
  assign last_stamp = stamp_now[4 * last_slot +: 4];

  // table write or unsupported completion
  logic         head_space;
  logic         head_push;
  logic         pop;
  logic [2:0]   pop_count;

  assign unsupported_valid = head_complete && head_error;
  assign unsupported_size = head_size;
  assign unsupported_requester = head_requester;
  assign unsupported_tag = head_tag;

  assign table_write_valid = head_complete && !head_error && head_space;
  assign table_write_two_beats = head_two_beats;
  assign table_write_beat0 = {beat_value[drain_pointer], 40'd0, head_address, 6'd0, head_tag, head_requester, 11'd0, head_size, head_opcode};
  assign table_write_beat1 = beat_value[drain_pointer + 2'd1];

  assign head_push = table_write_valid && table_write_ready;
  assign pop = head_push || (unsupported_valid && unsupported_ready);
  assign pop_count = !pop ? 3'd0 : head_two_beats ? 3'd2 : 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_pointer <= 2'd0;
      drain_pointer <= 2'd0;
      beat_count <= 3'd0;
      atom_req_ready <= 1'b0;
    end else begin
      fill_pointer <= fill_pointer + {1'b0, transfer};
      drain_pointer <= drain_pointer + pop_count[1:0];
      beat_count <= beat_count + {2'd0, transfer} - pop_count;
      atom_req_ready <= clear_done && beat_count + {2'd0, transfer} - pop_count < 3'(BEATS);
    end
  end

  // head queue, entry 0 is offered to stage c
  logic [HEADS-1:0] head_valid;
  logic [HEADS-1:0] shifted_valid;
  logic [HEADS-1:0] push_here;
  logic [HEADS-1:0] head_load;
  logic             take;
  logic [5:0]       head_index [HEADS];
  logic [33:0]      head_line [HEADS];
  logic [3:0]       head_stamp [HEADS];

  assign take = atom_take && head_valid[0];
  assign head_space = !head_valid[HEADS-1];

  always_comb begin
    for (int k = 0; k < HEADS; k++) begin
      if (k == HEADS - 1) begin
        shifted_valid[k] = take ? 1'b0 : head_valid[k];
      end else begin
        shifted_valid[k] = take ? head_valid[k+1] : head_valid[k];
      end
    end

    for (int k = 0; k < HEADS; k++) begin
      if (k == 0) begin
        push_here[k] = head_push && !shifted_valid[k];
      end else begin
        push_here[k] = head_push && !shifted_valid[k] && shifted_valid[k-1];
      end
    end

    for (int k = 0; k < HEADS; k++) begin
      if (k == HEADS - 1) begin
        head_load[k] = push_here[k];
      end else begin
        head_load[k] = push_here[k] || (take && head_valid[k+1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= '0;
    end else begin
      head_valid <= shifted_valid | push_here;
    end
  end

  for (genvar k = 0; k < HEADS; k++) begin : head_entry
    logic        entry_clock;
    logic [5:0]  index;
    logic [33:0] line;
    logic [3:0]  stamp;

    biau_clock_gate entry_gate (
      .clk         (clk),
      .enable      (head_load[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    if (k == HEADS - 1) begin : last
      always_ff @(posedge entry_clock) begin
        index <= table_write_index;
        line <= head_address[39:6];
        stamp <= last_stamp;
      end
    end else begin : inner
      always_ff @(posedge entry_clock) begin
        index <= push_here[k] ? table_write_index : head_index[k+1];
        line <= push_here[k] ? head_address[39:6] : head_line[k+1];
        stamp <= push_here[k] ? last_stamp : head_stamp[k+1];
      end
    end

    assign head_index[k] = index;
    assign head_line[k] = line;
    assign head_stamp[k] = stamp;
  end

  assign atom_head_valid = head_valid[0];
  assign atom_head_index = head_index[0];
  assign atom_head_line = head_line[0];

  // oldest well-formed atomic after this edge, for the order registers of stage c
  // a malformed head can wait for a completion slot, so the next complete atomic stands in for it unchecked
  typedef struct packed {
    logic       valid;
    logic [3:0] stamp;
    logic       arrival_first;
    logic       arrival_single;
    logic       arrival_any;
  } oldest_t;

  function automatic oldest_t buffer_oldest(input logic [1:0] drain, input logic [2:0] count, input logic [BEATS-1:0] two,
                                            input logic [BEATS-1:0] error, input logic [15:0] stamps);
    oldest_t    result;
    logic       first_two;
    logic       first_error;
    logic       first_complete;
    logic [2:0] first_beats;
    logic [1:0] first_last;
    logic [1:0] second_slot;
    logic       second_two;
    logic       second_complete;
    logic [1:0] second_last;

    first_two = two[drain];
    first_error = error[drain];
    first_beats = first_two ? 3'd2 : 3'd1;
    first_complete = count != 3'd0 && (!first_two || count >= 3'd2);
    first_last = drain + {1'b0, first_two};
    second_slot = drain + first_beats[1:0];
    second_two = two[second_slot];
    second_complete = first_complete && count > first_beats && (!second_two || count > first_beats + 3'd1);
    second_last = second_slot + {1'b0, second_two};

    result.valid = (first_complete && !first_error) || (first_error && second_complete);
    result.stamp = first_error ? stamps[4 * second_last +: 4] : stamps[4 * first_last +: 4];

    // what a beat written at this edge completes, it lands at position count
    result.arrival_first = count == 3'd0;
    result.arrival_single = first_error && count == first_beats;
    result.arrival_any = (count == 3'd1 && first_two && !first_error) || (first_error && second_two && count == first_beats + 3'd1);
    return result;
  endfunction

  // both pop outcomes are looked up, so the pop only selects
  oldest_t stay;
  oldest_t advance;
  oldest_t ahead;

  assign stay = buffer_oldest(drain_pointer, beat_count, slot_two_beats, slot_error, stamp_now);
  assign advance = buffer_oldest(drain_pointer + head_beats[1:0], beat_count - head_beats, slot_two_beats, slot_error, stamp_now);
  assign ahead = pop ? advance : stay;

  assign atom_oldest_hold_valid = head_valid[0] || head_push || ahead.valid;
  assign atom_oldest_hold_stamp = head_valid[0] ? head_stamp[0] : head_push ? last_stamp : ahead.stamp;
  assign atom_oldest_take_valid = head_valid[1] || head_push || ahead.valid;
  assign atom_oldest_take_stamp = head_valid[1] ? head_stamp[1] : head_push ? last_stamp : ahead.stamp;

  // an atomic completed by the beat of the last edge has no stamp yet, so stage c takes the count directly
  logic arrival_first;
  logic arrival_single;
  logic arrival_any;
  logic arrived_two_beats;
  logic arrived_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_first <= 1'b0;
      arrival_single <= 1'b0;
      arrival_any <= 1'b0;
    end else begin
      arrival_first <= ahead.arrival_first;
      arrival_single <= ahead.arrival_single;
      arrival_any <= ahead.arrival_any;
    end
  end

  assign arrived_two_beats = slot_two_beats[arrived_slot];
  assign arrived_error = slot_error[arrived_slot];
  assign atom_arrival_oldest = arrived && !head_valid[0]
                            && (arrival_any || (arrival_single && !arrived_two_beats) || (arrival_first && !arrived_two_beats && !arrived_error));

endmodule
