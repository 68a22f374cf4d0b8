module biau_csr_bridge (
  input  logic        clk_fabric,
  input  logic        rst_fabric,
  input  logic        access_start,
  input  logic        access_write,
  input  logic [2:0]  access_select,
  input  logic        access_write_value,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_read_data,
  output logic        bridge_idle,
  output logic        core_ready,

  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear_done,
  input  logic        evt_bisnp,
  input  logic        evt_birsp_error,
  input  logic        evt_m2s_error,
  input  logic        evt_eviction,
  input  logic        evt_host_request,
  input  logic        evt_atomic_done,
  input  logic        evt_atomic_unsupported,
  input  logic [7:0]  pending_count
);

  localparam int COUNTERS = 6;

  // core side
  logic        request_core;
  logic        fabric_active_core;
  logic        acknowledge;
  logic        core_active;
  logic        perform;
  logic        response_clock;
  logic        ctrl_enable;
  logic [31:0] response_data;
  logic [31:0] counter [COUNTERS];
  logic [31:0] read_value;

  // fabric side
  logic        request;
  logic        acknowledge_fabric;
  logic        fabric_active;
  logic        held_write;
  logic [2:0]  held_select;
  logic        held_value;

  assign bridge_idle = !request && !acknowledge_fabric;
  assign access_done = request && acknowledge_fabric;

  always_ff @(posedge clk_fabric) begin
    if (rst_fabric) begin
      request <= 1'b0;
      fabric_active <= 1'b0;
    end else begin
      fabric_active <= 1'b1;
      if (access_start) begin
        request <= 1'b1;
      end else if (access_done) begin
        request <= 1'b0;
      end
    end
  end

  // held until the core acknowledges, and left alone by a fabric reset so that the core never sees a half-written request
  always_ff @(posedge clk_fabric) begin
    if (access_start) begin
      held_write <= access_write;
      held_select <= access_select;
      held_value <= access_write_value;
    end
  end

  // crossings
  biau_sync acknowledge_sync (
    .clk      (clk_fabric),
    .data_in  (acknowledge),
    .data_out (acknowledge_fabric)
  );

  biau_sync core_ready_sync (
    .clk      (clk_fabric),
    .data_in  (core_active),
    .data_out (core_ready)
  );

  biau_sync request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_core)
  );

  biau_sync fabric_active_sync (
    .clk      (clk),
    .data_in  (fabric_active),
    .data_out (fabric_active_core)
  );

  assign perform = request_core && !acknowledge && fabric_active_core && clear_done;

  // A request met during the core reset is acknowledged at once with an error. The read data and error flag
  // change only at the edge at which the acknowledge rises, and stay as they are while it stands, also
  // through a core reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_active <= 1'b0;
      if (!acknowledge) begin
        acknowledge <= request_core;
        access_error <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end else begin
      core_active <= clear_done;
      if (request_core && !acknowledge) begin
        acknowledge <= 1'b1;
        access_error <= !perform;
      end else if (!request_core && acknowledge) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_comb begin
    case (held_select)
      3'd0: read_value = {31'd0, ctrl_enable};
      3'd7: read_value = {24'd0, pending_count};
      default: read_value = counter[held_select - 3'd1];
    endcase
  end

  biau_clock_gate response_gate (
    .clk         (clk),
    .enable      ((rst && !acknowledge) || (perform && !held_write)),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (rst) begin
      response_data <= 32'd0;
    end else begin
      response_data <= read_value;
    end
  end

  assign access_read_data = response_data;

  // control and counters
  logic [1:0] increment [COUNTERS];

  assign increment[0] = {1'b0, evt_birsp_error};
  assign increment[1] = {1'b0, evt_m2s_error} + {1'b0, evt_atomic_unsupported};
  assign increment[2] = {1'b0, evt_host_request};
  assign increment[3] = {1'b0, evt_atomic_done};
  assign increment[4] = {1'b0, evt_bisnp};
  assign increment[5] = {1'b0, evt_eviction};

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_enable <= 1'b1;
    end else if (perform && held_write && held_select == 3'd0) begin
      ctrl_enable <= held_value;
    end
  end

  // a write clears the counter, also in a cycle with an event
  for (genvar c = 0; c < COUNTERS; c++) begin : count
    logic        counter_clock;
    logic        clear;
    logic [31:0] value;

    assign clear = perform && held_write && held_select == 3'(c + 1);

    biau_clock_gate counter_gate (
      .clk         (clk),
      .enable      (rst || clear || (ctrl_enable && increment[c] != 2'd0)),
      .test_enable (scan_en),
      .gated_clk   (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (rst || clear) begin
        value <= 32'd0;
      end else begin
        value <= value + {30'd0, increment[c]};
      end
    end

    assign counter[c] = value;
  end

endmodule
