module biau #(
  parameter int PENDING_ENTRIES = 26
) (
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         m2s_req_valid,
  input  logic [127:0] m2s_req_hdr,
  output logic         m2s_req_credit,
  output logic         m2s_rel_credit,

  input  logic         m2s_birsp_valid,
  input  logic [63:0]  m2s_birsp_data,
  output logic         m2s_birsp_credit,

  output logic         s2m_bisnp_valid,
  output logic [95:0]  s2m_bisnp_data,
  input  logic [3:0]   s2m_bisnp_credit,

  input  logic         atom_req_valid,
  input  logic [255:0] atom_req_data,
  output logic         atom_req_ready,

  output logic         atom_cpl_valid,
  output logic [255:0] atom_cpl_data,
  input  logic         atom_cpl_ready,

  output logic         ddr_req_valid,
  output logic [127:0] ddr_req_hdr,
  input  logic         ddr_req_credit,

  input  logic         ddr_rd_valid,
  input  logic [511:0] ddr_rd_data,
  input  logic [5:0]   ddr_rd_tag,
  output logic         ddr_rd_credit,

  output logic         ddr_wr_valid,
  output logic [511:0] ddr_wr_data,
  output logic [63:0]  ddr_wr_mask,
  input  logic         ddr_wr_credit,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);


  logic core_rst;
  logic fabric_rst;

  logic clear_done;
  logic atom_take;
  logic atom_go_valid;
  logic [5:0] atom_go_index;
  logic [5:0] atom_go_entry;
  logic host_d_valid;
  logic [127:0] host_d_hdr;
  logic host_d_has_entry;
  logic [5:0] host_d_entry;
  logic host_bi_valid;
  logic [127:0] host_bi_hdr;
  logic [5:0] host_bi_entry;
  logic host_bi_ready;
  logic evt_bisnp;
  logic evt_birsp_error;
  logic evt_m2s_error;
  logic evt_eviction;
  logic [7:0] pending_count;
  logic atom_head_valid;
  logic [5:0] atom_head_index;
  logic [33:0] atom_head_line;
  logic atom_oldest_hold_valid;
  logic [3:0] atom_oldest_hold_stamp;
  logic atom_oldest_take_valid;
  logic [3:0] atom_oldest_take_stamp;
  logic atom_arrival_oldest;
  logic east_host_room;
  logic retire_valid;
  logic [5:0] retire_entry;

  logic request_valid;
  logic [127:0] request_hdr;
  logic request_take;
  logic [3:0] request_stamp;
  logic [3:0] request_stamp_taken;
  logic request_arrival;
  logic [3:0] accepted_requests;
  logic release_valid;
  logic [127:0] release_hdr;
  logic release_take;
  logic birsp_valid;
  logic [15:0] birsp_data;
  logic birsp_take;
  logic [33:0] match_line;
  logic match;
  logic room_for_one;
  logic room_for_two;
  logic allocate;
  logic allocate_atomic;
  logic allocate_reserve;
  logic [5:0] allocate_entry;
  logic [9:0] pending_set;
  logic [7:0] pending_ways;
  logic victim_allocate;
  logic [33:0] victim_line;
  logic [5:0] victim_entry;
  logic reserve_return;
  logic [5:0] decide_entry;
  logic retry_free;
  logic way_write;
  logic [2:0] way;
  logic payload_write;
  logic [93:0] payload;
  logic bi_start;
  logic [5:0] bi_entry;
  logic [3:0] bi_hosts;
  logic atom_direct_valid;
  logic [5:0] atom_direct_index;
  logic [5:0] atom_direct_entry;
  logic bi_retire_valid;
  logic [5:0] bi_retire_entry;
  logic [5:0] birsp_entry;
  logic [1:0] birsp_kind;
  logic birsp_generation;
  logic [127:0] birsp_hdr;
  logic [5:0] bisnp_entry;
  logic [33:0] bisnp_line;
  logic bisnp_generation;

  logic table_write_valid;
  logic [255:0] table_write_beat0;
  logic [127:0] table_write_beat1;
  logic table_write_two_beats;
  logic table_write_ready;
  logic [5:0] table_write_index;
  logic unsupported_valid;
  logic [1:0] unsupported_size;
  logic [15:0] unsupported_requester;
  logic [9:0] unsupported_tag;
  logic unsupported_ready;
  logic [255:0] read_beat0;
  logic [127:0] read_beat1;
  logic [5:0] read_entry;
  logic [5:0] lookup_index;
  logic [33:0] lookup_line;
  logic alu_start;
  logic [5:0] alu_start_index;
  logic [511:0] alu_start_data;
  logic completion_space;
  logic result_valid;
  logic [5:0] result_index;
  logic [5:0] result_entry;
  logic [33:0] result_line;
  logic [511:0] result_data;
  logic [63:0] result_mask;
  logic [1:0] result_size;
  logic [15:0] result_requester;
  logic [9:0] result_tag;
  logic [127:0] result_old;
  logic evt_host_request;
  logic evt_atomic_done;
  logic evt_atomic_unsupported;

  logic access_start;
  logic access_write;
  logic [2:0] access_select;
  logic access_write_value;
  logic access_done;
  logic access_error;
  logic [31:0] access_read_data;
  logic bridge_idle;
  logic core_ready;

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // reset synchronizers
  biau_sync #(
    .RESET_SYNC(1'b1)
  ) core_reset_sync (
    .clk(clk_core),
    .data_in(core_rst_n),
    .data_out(core_rst)
  );

  biau_sync #(
    .RESET_SYNC(1'b1)
  ) fabric_reset_sync (
    .clk(clk_fabric),
    .data_in(fabric_rst_n),
    .data_out(fabric_rst)
  );

  // coherence pipeline
  biau_m2s_in m2s_in (
    .clk(clk_core),
    .rst(core_rst),
    .scan_en(scan_en),
    .clear_done(clear_done),
    .m2s_req_valid(m2s_req_valid),
    .m2s_req_hdr(m2s_req_hdr),
    .m2s_req_credit(m2s_req_credit),
    .m2s_rel_credit(m2s_rel_credit),
    .m2s_birsp_valid(m2s_birsp_valid),
    .m2s_birsp_data(m2s_birsp_data),
    .m2s_birsp_credit(m2s_birsp_credit),
    .request_valid(request_valid),
    .request_hdr(request_hdr),
    .request_take(request_take),
    .request_stamp(request_stamp),
    .request_stamp_taken(request_stamp_taken),
    .request_arrival(request_arrival),
    .accepted_requests(accepted_requests),
    .release_valid(release_valid),
    .release_hdr(release_hdr),
    .release_take(release_take),
    .birsp_valid(birsp_valid),
    .birsp_data(birsp_data),
    .birsp_take(birsp_take),
    .evt_m2s_error(evt_m2s_error)
  );

  biau_conflict #(
    .PENDING_ENTRIES(PENDING_ENTRIES)
  ) conflict (
    .clk(clk_core),
    .rst(core_rst),
    .scan_en(scan_en),
    .match_line(match_line),
    .match(match),
    .room_for_one(room_for_one),
    .room_for_two(room_for_two),
    .allocate(allocate),
    .allocate_atomic(allocate_atomic),
    .allocate_reserve(allocate_reserve),
    .allocate_entry(allocate_entry),
    .pending_set(pending_set),
    .pending_ways(pending_ways),
    .victim_allocate(victim_allocate),
    .victim_line(victim_line),
    .victim_entry(victim_entry),
    .reserve_return(reserve_return),
    .decide_entry(decide_entry),
    .retry_free(retry_free),
    .way_write(way_write),
    .way(way),
    .payload_write(payload_write),
    .payload(payload),
    .retire_valid(retire_valid),
    .retire_entry(retire_entry),
    .bi_retire_valid(bi_retire_valid),
    .bi_retire_entry(bi_retire_entry),
    .birsp_entry(birsp_entry),
    .birsp_kind(birsp_kind),
    .birsp_generation(birsp_generation),
    .birsp_hdr(birsp_hdr),
    .bisnp_entry(bisnp_entry),
    .bisnp_line(bisnp_line),
    .bisnp_generation(bisnp_generation),
    .pending_count(pending_count)
  );

  biau_sf sf (
    .clk(clk_core),
    .rst(core_rst),
    .scan_en(scan_en),
    .clear_done(clear_done),
    .request_valid(request_valid),
    .request_hdr(request_hdr),
    .request_stamp(request_stamp),
    .request_stamp_taken(request_stamp_taken),
    .request_arrival(request_arrival),
    .accepted_requests(accepted_requests),
    .request_take(request_take),
    .release_valid(release_valid),
    .release_hdr(release_hdr),
    .release_take(release_take),
    .atom_head_valid(atom_head_valid),
    .atom_head_index(atom_head_index),
    .atom_head_line(atom_head_line),
    .atom_take(atom_take),
    .atom_oldest_hold_valid(atom_oldest_hold_valid),
    .atom_oldest_hold_stamp(atom_oldest_hold_stamp),
    .atom_oldest_take_valid(atom_oldest_take_valid),
    .atom_oldest_take_stamp(atom_oldest_take_stamp),
    .atom_arrival_oldest(atom_arrival_oldest),
    .east_host_room(east_host_room),
    .match_line(match_line),
    .match(match),
    .room_for_one(room_for_one),
    .room_for_two(room_for_two),
    .allocate(allocate),
    .allocate_atomic(allocate_atomic),
    .allocate_reserve(allocate_reserve),
    .allocate_entry(allocate_entry),
    .pending_set(pending_set),
    .pending_ways(pending_ways),
    .victim_allocate(victim_allocate),
    .victim_line(victim_line),
    .victim_entry(victim_entry),
    .reserve_return(reserve_return),
    .decide_entry(decide_entry),
    .retry_free(retry_free),
    .way_write(way_write),
    .way(way),
    .payload_write(payload_write),
    .payload(payload),
    .bi_start(bi_start),
    .bi_entry(bi_entry),
    .bi_hosts(bi_hosts),
    .atom_direct_valid(atom_direct_valid),
    .atom_direct_index(atom_direct_index),
    .atom_direct_entry(atom_direct_entry),
    .host_d_valid(host_d_valid),
    .host_d_hdr(host_d_hdr),
    .host_d_has_entry(host_d_has_entry),
    .host_d_entry(host_d_entry),
    .evt_eviction(evt_eviction)
  );

  biau_bi #(
    .PENDING_ENTRIES(PENDING_ENTRIES)
  ) bi (
    .clk(clk_core),
    .rst(core_rst),
    .scan_en(scan_en),
    .clear_done(clear_done),
    .birsp_valid(birsp_valid),
    .birsp_data(birsp_data),
    .birsp_take(birsp_take),
    .birsp_entry(birsp_entry),
    .birsp_kind(birsp_kind),
    .birsp_generation(birsp_generation),
    .birsp_hdr(birsp_hdr),
    .bi_start(bi_start),
    .bi_entry(bi_entry),
    .bi_hosts(bi_hosts),
    .atom_direct_valid(atom_direct_valid),
    .atom_direct_index(atom_direct_index),
    .atom_direct_entry(atom_direct_entry),
    .bisnp_entry(bisnp_entry),
    .bisnp_line(bisnp_line),
    .bisnp_generation(bisnp_generation),
    .s2m_bisnp_valid(s2m_bisnp_valid),
    .s2m_bisnp_data(s2m_bisnp_data),
    .s2m_bisnp_credit(s2m_bisnp_credit),
    .atom_go_valid(atom_go_valid),
    .atom_go_index(atom_go_index),
    .atom_go_entry(atom_go_entry),
    .host_bi_valid(host_bi_valid),
    .host_bi_hdr(host_bi_hdr),
    .host_bi_entry(host_bi_entry),
    .host_bi_ready(host_bi_ready),
    .bi_retire_valid(bi_retire_valid),
    .bi_retire_entry(bi_retire_entry),
    .evt_bisnp(evt_bisnp),
    .evt_birsp_error(evt_birsp_error)
  );

  // atomic path and east edge
  biau_atom_in atom_in (
    .clk(clk_core),
    .rst(core_rst),
    .scan_en(scan_en),
    .clear_done(clear_done),
    .atom_req_valid(atom_req_valid),
    .atom_req_data(atom_req_data),
    .atom_req_ready(atom_req_ready),
    .table_write_valid(table_write_valid),
    .table_write_beat0(table_write_beat0),
    .table_write_beat1(table_write_beat1),
    .table_write_two_beats(table_write_two_beats),
    .table_write_ready(table_write_ready),
    .table_write_index(table_write_index),
    .unsupported_valid(unsupported_valid),
    .unsupported_size(unsupported_size),
    .unsupported_requester(unsupported_requester),
    .unsupported_tag(unsupported_tag),
    .unsupported_ready(unsupported_ready),
    .atom_head_valid(atom_head_valid),
    .atom_head_index(atom_head_index),
    .atom_head_line(atom_head_line),
    .atom_take(atom_take),
    .accepted_requests(accepted_requests),
    .atom_oldest_hold_valid(atom_oldest_hold_valid),
    .atom_oldest_hold_stamp(atom_oldest_hold_stamp),
    .atom_oldest_take_valid(atom_oldest_take_valid),
    .atom_oldest_take_stamp(atom_oldest_take_stamp),
    .atom_arrival_oldest(atom_arrival_oldest)
  );

  biau_pat pat (
    .clk(clk_core),
    .rst(core_rst),
    .scan_en(scan_en),
    .write_valid(table_write_valid),
    .write_beat0(table_write_beat0),
    .write_beat1(table_write_beat1),
    .write_two_beats(table_write_two_beats),
    .write_ready(table_write_ready),
    .write_index(table_write_index),
    .read_valid(alu_start),
    .read_index(alu_start_index),
    .read_beat0(read_beat0),
    .read_beat1(read_beat1),
    .read_entry(read_entry),
    .go_valid(atom_go_valid),
    .go_index(atom_go_index),
    .go_entry(atom_go_entry),
    .lookup_index(lookup_index),
    .lookup_line(lookup_line),
    .free_valid(result_valid),
    .free_index(result_index)
  );

  biau_alu alu (
    .clk(clk_core),
    .rst(core_rst),
    .scan_en(scan_en),
    .start(alu_start),
    .start_index(alu_start_index),
    .start_entry(read_entry),
    .start_data(alu_start_data),
    .beat0(read_beat0),
    .beat1(read_beat1),
    .result_valid(result_valid),
    .result_index(result_index),
    .result_entry(result_entry),
    .result_line(result_line),
    .result_data(result_data),
    .result_mask(result_mask),
    .result_size(result_size),
    .result_requester(result_requester),
    .result_tag(result_tag),
    .result_old(result_old)
  );

  biau_east east (
    .clk(clk_core),
    .rst(core_rst),
    .scan_en(scan_en),
    .clear_done(clear_done),
    .host_d_valid(host_d_valid),
    .host_d_hdr(host_d_hdr),
    .host_d_has_entry(host_d_has_entry),
    .host_d_entry(host_d_entry),
    .host_bi_valid(host_bi_valid),
    .host_bi_hdr(host_bi_hdr),
    .host_bi_entry(host_bi_entry),
    .host_bi_ready(host_bi_ready),
    .east_host_room(east_host_room),
    .retire_valid(retire_valid),
    .retire_entry(retire_entry),
    .atom_go_valid(atom_go_valid),
    .atom_go_index(atom_go_index),
    .lookup_index(lookup_index),
    .lookup_line(lookup_line),
    .alu_start(alu_start),
    .alu_start_index(alu_start_index),
    .alu_start_data(alu_start_data),
    .completion_space(completion_space),
    .result_valid(result_valid),
    .result_index(result_index),
    .result_entry(result_entry),
    .result_line(result_line),
    .result_data(result_data),
    .result_mask(result_mask),
    .ddr_req_valid(ddr_req_valid),
    .ddr_req_hdr(ddr_req_hdr),
    .ddr_req_credit(ddr_req_credit),
    .ddr_rd_valid(ddr_rd_valid),
    .ddr_rd_data(ddr_rd_data),
    .ddr_rd_tag(ddr_rd_tag),
    .ddr_rd_credit(ddr_rd_credit),
    .ddr_wr_valid(ddr_wr_valid),
    .ddr_wr_data(ddr_wr_data),
    .ddr_wr_mask(ddr_wr_mask),
    .ddr_wr_credit(ddr_wr_credit),
    .evt_host_request(evt_host_request)
  );

  biau_cpl cpl (
    .clk(clk_core),
    .rst(core_rst),
    .scan_en(scan_en),
    .alu_start(alu_start),
    .completion_space(completion_space),
    .unsupported_valid(unsupported_valid),
    .unsupported_size(unsupported_size),
    .unsupported_requester(unsupported_requester),
    .unsupported_tag(unsupported_tag),
    .unsupported_ready(unsupported_ready),
    .result_valid(result_valid),
    .result_size(result_size),
    .result_requester(result_requester),
    .result_tag(result_tag),
    .result_old(result_old),
    .atom_cpl_valid(atom_cpl_valid),
    .atom_cpl_data(atom_cpl_data),
    .atom_cpl_ready(atom_cpl_ready),
    .evt_atomic_done(evt_atomic_done),
    .evt_atomic_unsupported(evt_atomic_unsupported)
  );

  // registers
  biau_csr #(
    .PENDING_ENTRIES(PENDING_ENTRIES)
  ) csr (
    .clk_fabric(clk_fabric),
    .rst_fabric(fabric_rst),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .access_start(access_start),
    .access_write(access_write),
    .access_select(access_select),
    .access_write_value(access_write_value),
    .access_done(access_done),
    .access_error(access_error),
    .access_read_data(access_read_data),
    .bridge_idle(bridge_idle),
    .core_ready(core_ready)
  );

  biau_csr_bridge csr_bridge (
    .clk_fabric(clk_fabric),
    .rst_fabric(fabric_rst),
    .access_start(access_start),
    .access_write(access_write),
    .access_select(access_select),
    .access_write_value(access_write_value),
    .access_done(access_done),
    .access_error(access_error),
    .access_read_data(access_read_data),
    .bridge_idle(bridge_idle),
    .core_ready(core_ready),
    .clk(clk_core),
    .rst(core_rst),
    .scan_en(scan_en),
    .clear_done(clear_done),
    .evt_bisnp(evt_bisnp),
    .evt_birsp_error(evt_birsp_error),
    .evt_m2s_error(evt_m2s_error),
    .evt_eviction(evt_eviction),
    .evt_host_request(evt_host_request),
    .evt_atomic_done(evt_atomic_done),
    .evt_atomic_unsupported(evt_atomic_unsupported),
    .pending_count(pending_count)
  );
endmodule
