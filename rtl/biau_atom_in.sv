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
  output logic         atom_oldest_valid,
  output logic [3:0]   atom_oldest_stamp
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

  assign transfer = atom_req_valid && atom_req_ready;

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

    biau_clock_gate slot_gate (
      .clk         (clk),
      .enable      (transfer && fill_pointer == 2'(b)),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      value <= second_expected ? atom_req_data[127:0] : atom_req_data[255:128];
      fields <= {atom_req_data[87:48], atom_req_data[41:16], atom_req_data[4:0]};
    end

    assign beat_value[b] = value;
    assign beat_fields[b] = fields;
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
  logic         head_misaligned;
  logic         head_error;
  logic [1:0]   last_slot;
  logic [3:0]   last_stamp;

  assign head_fields = beat_fields[drain_pointer];
  assign head_opcode = head_fields[2:0];
  assign head_size = head_fields[4:3];
  assign head_requester = head_fields[20:5];
  assign head_tag = head_fields[30:21];
  assign head_address = head_fields[70:31];

  assign head_two_beats = head_opcode == 3'd2 && head_size == 2'd2;
  assign head_complete = beat_count != 3'd0 && (!head_two_beats || beat_count >= 3'd2);

  always_comb begin
    case (head_size)
      2'd0: head_misaligned = head_address[1:0] != 2'd0;
      2'd1: head_misaligned = head_address[2:0] != 3'd0;
      2'd2: head_misaligned = head_address[3:0] != 4'd0;
      default: head_misaligned = 1'b1;
    endcase
  end

  assign head_error = head_opcode > 3'd2 || (head_size == 2'd2 && head_opcode != 3'd2) || head_misaligned;

  assign last_slot = drain_pointer + {1'b0, head_two_beats};
  assign last_stamp = arrived && arrived_slot == last_slot ? accepted_requests : beat_stamp[last_slot];

  // atomic behind the head
  logic [1:0] next_slot;
  logic [2:0] next_opcode;
  logic       next_two_beats;
  logic [2:0] head_beats;
  logic       next_complete;
  logic [1:0] next_last_slot;
  logic [3:0] next_stamp;

  assign next_slot = drain_pointer + (head_two_beats ? 2'd2 : 2'd1);
  assign next_opcode = beat_fields[next_slot][2:0];
  assign next_two_beats = next_opcode == 3'd2 && beat_fields[next_slot][4:3] == 2'd2;
  assign head_beats = head_two_beats ? 3'd2 : 3'd1;
  assign next_complete = head_complete && beat_count > head_beats && (!next_two_beats || beat_count > head_beats + 3'd1);
  assign next_last_slot = next_slot + {1'b0, next_two_beats};
  assign next_stamp = arrived && arrived_slot == next_last_slot ? accepted_requests : beat_stamp[next_last_slot];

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
      atom_req_ready <= clear_done && beat_count + {2'd0, atom_req_ready} < 3'(BEATS);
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

  // oldest well-formed atomic not yet taken, which may still wait for its table write
  // a malformed head can wait for a completion slot, so the next complete atomic stands in for it unchecked
  assign atom_oldest_valid = head_valid[0] || (head_complete && !head_error) || (head_error && next_complete);
  assign atom_oldest_stamp = head_valid[0] ? head_stamp[0] : head_error ? next_stamp : last_stamp;

endmodule
