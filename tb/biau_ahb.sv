module biau_ahb
  import biau_ref::*;
(
  input  logic        clk_fabric,
  input  logic        fabric_rst_n,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  typedef enum logic [1:0] {
    FREE,
    ADDRESS,
    DATA
  } phase_t;

  // the transfer asked for
  bit          requested = 0;
  bit          done = 0;
  bit          at_release = 0;
  bit          request_write = 0;
  logic [11:0] request_address = '0;
  logic [2:0]  request_size = 3'd2;
  logic [31:0] request_wdata = '0;
  logic [31:0] result_data = '0;
  bit          result_error = 0;
  int          result_waits = 0;
  bit          result_aborted = 0;

  // a read that takes the bus in the cycle after the current transfer ends
  bit          follow_armed = 0;
  bit          following = 0;
  bit          follow_done = 0;
  logic [11:0] follow_address = '0;

  // a pipelined sequence, each address phase overlapping the data phase before it
  typedef struct packed {
    bit          select;
    logic [1:0]  trans;
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] expected;
    logic [31:0] mask;
  } item_t;

  typedef struct packed {
    item_t       item;
    logic [31:0] rdata;
    bit          error;
    int          waits;
  } outcome_t;

  bit          scripted = 0;
  item_t       script [$];
  outcome_t    outcomes [$];
  item_t       address_item = '0;
  item_t       data_item = '0;
  bit          address_on = 0;
  bit          data_on = 0;
  int          data_waits = 0;
  bit          data_error = 0;

  phase_t      phase = FREE;
  logic [31:0] noise = 32'h1234_5678;
  bit          error_first = 0;
  int          wait_count = 0;
  bit          reset_seen = 0;
  bit          check_reset = 0;
  bit [1:0]    released = 2'b00;
  int unsigned accesses = 0;

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  // bus noise has its own generator, so that fabric edges leave the traffic's random numbers alone
  function automatic logic [31:0] next_noise();
    noise = noise * 32'd1664525 + 32'd1013904223;
    return noise;
  endfunction

  task automatic bus_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= IDLE;
    ahb_hwrite <= 1'b0;
    ahb_haddr <= 12'(next_noise());
  endtask

  task automatic address_phase();
    ahb_hsel <= 1'b1;
    ahb_haddr <= request_address;
    ahb_htrans <= NONSEQ;
    ahb_hwrite <= request_write;
    ahb_hsize <= request_size;
    ahb_hwdata <= next_noise();
    wait_count = 0;
    error_first = 0;
    phase = ADDRESS;
  endtask

  task automatic complete(bit aborted);
    result_waits = wait_count;
    result_aborted = aborted;
    if (aborted)
      result_error = 0;
    done = 1;
    follow_done = following;
    following = 0;
    requested = 0;
    at_release = 0;
    phase = FREE;
    if (follow_armed && !aborted) begin
      follow_armed = 0;
      following = 1;
      request_write = 0;
      request_address = follow_address;
      request_size = 3'd2;
      requested = 1;
      address_phase();
    end else begin
      bus_idle();
    end
  endtask

  function automatic item_t idle_item(bit select);
    return '{select: select, trans: IDLE, write: 0, address: 12'(next_noise()), wdata: '0, expected: '0, mask: '0};
  endfunction

  function automatic item_t access_item(bit write, logic [11:0] address, logic [31:0] wdata,
                                        logic [31:0] expected, logic [31:0] mask);
    return '{select: 1, trans: NONSEQ, write: write, address: address, wdata: wdata, expected: expected, mask: mask};
  endfunction

  function automatic bit is_bridge(item_t item);
    return item.select && item.trans == NONSEQ && item.address >= 12'h100;
  endfunction

  function automatic void add_idle(bit select);
    script.push_back(idle_item(select));
  endfunction

  function automatic void add_access(bit write, logic [11:0] address, logic [31:0] wdata, logic [31:0] expected,
                                     logic [31:0] mask);
    script.push_back(access_item(write, address, wdata, expected, mask));
  endfunction

  // fabric registers and IDLE transfers take no wait state, a bridge access holds hreadyout low in its data phase
  function automatic void check_outcomes(int count);
    if (outcomes.size() != count)
      fail($sformatf("AHB sequence of %0d transfers completed %0d", count, outcomes.size()));
    foreach (outcomes[i]) begin
      outcome_t o;
      string kind;
      o = outcomes[i];
      kind = !o.item.select ? "unselected cycle" : (o.item.trans == IDLE ? "IDLE transfer"
             : $sformatf("%s of %h", o.item.write ? "write" : "read", o.item.address));
      if (o.error)
        fail($sformatf("AHB %s in a pipelined sequence answered ERROR", kind));
      else if (is_bridge(o.item) && o.waits == 0)
        fail($sformatf("AHB %s, a bridge access, had hreadyout high in its first data phase cycle", kind));
      else if (!is_bridge(o.item) && o.waits != 0)
        fail($sformatf("AHB %s took %0d wait states in a pipelined sequence", kind, o.waits));
      if (is_bridge(o.item))
        $display("INFO: AHB %s in a pipelined sequence took %0d wait states", kind, o.waits);
      if (o.item.select && o.item.trans == NONSEQ && !o.item.write && ((o.rdata ^ o.item.expected) & o.item.mask) != 0)
        fail($sformatf("AHB %s in a pipelined sequence reads %h, expected %h under mask %h", kind, o.rdata,
                       o.item.expected, o.item.mask));
    end
  endfunction

  function automatic bit script_done();
    return script.size() == 0 && !address_on && !data_on;
  endfunction

  task automatic step_script();
    if (data_on && !ahb_hreadyout) begin
      data_waits++;
      data_error |= ahb_hresp;
      return;
    end
    if (data_on)
      outcomes.push_back('{item: data_item, rdata: ahb_hrdata, error: ahb_hresp || data_error, waits: data_waits});
    data_item = address_item;
    data_on = address_on;
    data_waits = 0;
    data_error = 0;
    ahb_hwdata <= (data_on && data_item.write) ? data_item.wdata : next_noise();
    address_on = script.size() != 0;
    if (address_on) begin
      address_item = script.pop_front();
      ahb_hsel <= address_item.select;
      ahb_htrans <= address_item.trans;
      ahb_haddr <= address_item.address;
      ahb_hwrite <= address_item.write;
      ahb_hsize <= 3'd2;
    end else begin
      bus_idle();
    end
  endtask

  always @(posedge clk_fabric) begin
    if (check_reset && !fabric_rst_n && reset_seen && (!ahb_hreadyout || ahb_hresp))
      fail($sformatf("AHB slave answers hreadyout %b hresp %b during fabric reset", ahb_hreadyout, ahb_hresp));
    reset_seen = !fabric_rst_n;

    // the slave leaves reset two fabric edges after the pin rises, so the bus waits that long too
    // a fabric reset ends the transfer on the bus, unless it waits for the reset to end
    if (!fabric_rst_n || released != 2'b11) begin
      if (phase == DATA || (phase == ADDRESS && !at_release)) begin
        follow_armed = 0;
        complete(1);
      end else if (requested && at_release && phase == FREE) begin
        address_phase();
      end
    end else if (scripted) begin
      step_script();
    end else begin
      case (phase)
        FREE: begin
          if (requested)
            address_phase();
        end
        ADDRESS: begin
          if (ahb_hreadyout) begin
            ahb_hsel <= 1'b0;
            ahb_htrans <= IDLE;
            ahb_hwrite <= 1'b0;
            ahb_haddr <= 12'(next_noise());
            ahb_hwdata <= request_wdata;
            phase = DATA;
          end
        end
        default: begin
          if (!ahb_hreadyout) begin
            wait_count++;
            if (ahb_hresp)
              error_first = 1;
            else if (error_first)
              fail($sformatf("AHB ERROR response at %h dropped hresp in its second cycle", request_address));
          end else begin
            result_data = ahb_hrdata;
            result_error = ahb_hresp;
            if (result_error && !error_first)
              fail($sformatf("AHB ERROR response at %h took one cycle, not two", request_address));
            if (!result_error && error_first)
              fail($sformatf("AHB response at %h raised hresp without completing an ERROR", request_address));
            accesses++;
            complete(0);
          end
        end
      endcase
    end
    released = fabric_rst_n ? {released[0], 1'b1} : 2'b00;
  end

  function automatic bit in_data_phase();
    return phase == DATA;
  endfunction

  task automatic transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output bit error,
                          output int waits, output bit aborted);
    request_write = write;
    request_address = address;
    request_size = size;
    request_wdata = wdata;
    done = 0;
    requested = 1;
    while (!done)
      @(posedge clk_fabric);
    rdata = result_data;
    error = result_error;
    waits = result_waits;
    aborted = result_aborted;
  endtask

  task automatic transfer_then_read(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                    input logic [11:0] next_address, output logic [31:0] rdata,
                                    output bit error, output logic [31:0] next_rdata, output bit next_error);
    int first_waits;
    bit aborted;
    follow_address = next_address;
    follow_done = 0;
    follow_armed = 1;
    transfer(write, address, 3'd2, wdata, rdata, error, first_waits, aborted);
    while (!follow_done)
      @(posedge clk_fabric);
    next_rdata = result_data;
    next_error = result_error;
  endtask

endmodule
