module jet_control (
  input  logic clk,
  input  logic axi_clk,
  input  logic core_reset_n,
  input  logic core_open,
  input  logic axi_reset_n,
  input  logic test_mode,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0] s_axi_awprot,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  output logic [1:0] s_axi_bresp,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0] s_axi_arprot,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  input  logic list_valid,
  input  logic list_sector,
  input  logic [11:0] list_crossing,
  input  logic [47:0] list_sum,
  input  logic [63:0] list_position,
  input  logic trig_accept,
  output logic [63:0] ro_data,
  output logic ro_valid,
  output logic ro_last,
  input  logic ro_ready,
  input  logic mbist_start,
  output logic mbist_done,
  output logic [5:0] mbist_fail,
  input  logic alignment_error,
  output logic [23:0] seed_threshold,
  output logic [511:0] tower_mask
);

  logic write_strobe;
  logic [9:0] write_index;
  logic [31:0] write_data;
  logic [3:0] write_byte_enable;
  logic [9:0] read_index;
  logic [31:0] read_data;
  logic [8:0] accept_latency;
  logic start_request;
  logic [15:0] accepts_taken_count;
  logic [15:0] accepts_dropped_count;
  logic [15:0] crossings_discarded_count;
  logic [15:0] alignment_error_count;

  logic test_start;
  logic test_busy;
  logic test_select_set;
  logic test_select_clear;
  logic test_finish;
  logic test_read;
  logic test_write;
  logic [8:0] test_address;
  logic test_data;
  logic compare_full;
  logic compare_lower;
  logic compare_expect;
  logic [5:0] collar_error;
  logic mbist_active;

  logic latency_write_enable;
  logic [8:0] write_pointer;
  logic [127:0] entry_data;
  logic [9:0] fill_count;
  logic [8:0] lookup_address;
  logic lookup_sector;
  logic queue_valid;
  logic [8:0] queue_base;
  logic queue_valid_next;
  logic [8:0] queue_base_next;
  logic queue_pop;
  logic accept_taken;
  logic accept_dropped;
  logic taken_count_pulse;
  logic dropped_count_pulse;
  logic [6:0] discard_count;
  logic latency_read_enable;
  logic [8:0] latency_read_address;
  logic [127:0] latency_read_data;
  logic fifo_write_enable;
  logic [63:0] fifo_write_data;
  logic fifo_write_last;
  logic [7:0] fifo_write_address;
  logic fifo_read_enable;
  logic [7:0] fifo_read_address;
  logic fifo_read_available;
  logic fifo_read_last;
  logic [63:0] fifo_read_data;
  logic last_beat;
  logic readout_kept;

  // axi4-lite slave and configuration, axi_clk
  jet_axi_slave u_axi_slave (
    .clk(axi_clk),
    .reset_n(axi_reset_n),
    .core_open(core_open),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .write_strobe(write_strobe),
    .write_index(write_index),
    .write_data(write_data),
    .write_byte_enable(write_byte_enable),
    .read_index(read_index),
    .read_data(read_data)
  );

  jet_registers u_registers (
    .clk(axi_clk),
    .reset_n(axi_reset_n),
    .test_mode(test_mode),
    .write_strobe(write_strobe),
    .write_index(write_index),
    .write_data(write_data),
    .write_byte_enable(write_byte_enable),
    .read_index(read_index),
    .read_data(read_data),
    .mbist_running(test_busy),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .accepts_taken(accepts_taken_count),
    .accepts_dropped(accepts_dropped_count),
    .crossings_discarded(crossings_discarded_count),
    .alignment_errors(alignment_error_count),
    .accept_latency(accept_latency),
    .seed_threshold(seed_threshold),
    .tower_mask(tower_mask),
    .start_request(start_request)
  );

  // march c- controller
  jet_mbist u_mbist (
    .clk(clk),
    .reset_n(core_reset_n),
    .start_pin(mbist_start),
    .start_request(start_request),
    .collar_error(collar_error),
    .start(test_start),
    .busy(test_busy),
    .select_set(test_select_set),
    .select_clear(test_select_clear),
    .finish(test_finish),
    .test_read(test_read),
    .test_write(test_write),
    .test_address(test_address),
    .test_data(test_data),
    .compare_full(compare_full),
    .compare_lower(compare_lower),
    .compare_expect(compare_expect),
    .done(mbist_done),
    .fail(mbist_fail)
  );

  assign mbist_active = test_busy | test_start;

  // latency buffer write side and sector history
  jet_latency_buffer u_latency_buffer (
    .clk(clk),
    .reset_n(core_reset_n),
    .mbist_active(mbist_active),
    .list_valid(list_valid),
    .list_sector(list_sector),
    .list_crossing(list_crossing),
    .list_sum(list_sum),
    .list_position(list_position),
    .lookup_address(lookup_address),
    .lookup_sector(lookup_sector),
    .write_enable(latency_write_enable),
    .write_pointer(write_pointer),
    .write_data(entry_data),
    .fill_count(fill_count)
  );

  // accept checks, queue and reservation
  jet_accept_queue u_accept_queue (
    .clk(clk),
    .reset_n(core_reset_n),
    .trig_accept(trig_accept),
    .accept_latency(accept_latency),
    .write_pointer(write_pointer),
    .fill_count(fill_count),
    .lookup_address(lookup_address),
    .lookup_sector(lookup_sector),
    .mbist_active(mbist_active),
    .mbist_start(test_start),
    .queue_pop(queue_pop),
    .queue_valid(queue_valid),
    .queue_base(queue_base),
    .queue_valid_next(queue_valid_next),
    .queue_base_next(queue_base_next),
    .word_read(fifo_read_enable),
    .fifo_clear(test_finish),
    .last_beat(last_beat),
    .readout_kept(readout_kept),
    .accept_taken(accept_taken),
    .accept_dropped(accept_dropped),
    .discard_count(discard_count)
  );

  // latency buffer to readout fifo
  jet_fifo_writer u_fifo_writer (
    .clk(clk),
    .reset_n(core_reset_n),
    .stop(mbist_active),
    .queue_valid(queue_valid),
    .queue_base(queue_base),
    .queue_valid_next(queue_valid_next),
    .queue_base_next(queue_base_next),
    .queue_pop(queue_pop),
    .read_enable(latency_read_enable),
    .read_address(latency_read_address),
    .read_data(latency_read_data),
    .write_enable(fifo_write_enable),
    .write_data(fifo_write_data),
    .write_last(fifo_write_last)
  );

  jet_readout_fifo u_readout_fifo (
    .clk(clk),
    .reset_n(core_reset_n),
    .clear(test_finish),
    .write_enable(fifo_write_enable),
    .write_last(fifo_write_last),
    .write_address(fifo_write_address),
    .read_enable(fifo_read_enable),
    .read_address(fifo_read_address),
    .read_available(fifo_read_available),
    .read_last(fifo_read_last)
  );

  jet_output_queue u_output_queue (
    .clk(clk),
    .reset_n(core_reset_n),
    .mbist_busy(test_busy),
    .mbist_start(test_start),
    .read_available(fifo_read_available),
    .read_last(fifo_read_last),
    .read_enable(fifo_read_enable),
    .read_data(fifo_read_data),
    .ro_ready(ro_ready),
    .ro_data(ro_data),
    .ro_valid(ro_valid),
    .ro_last(ro_last),
    .last_beat(last_beat),
    .readout_kept(readout_kept)
  );

  // latency buffer macros, bits 32j+31:32j of an entry in macro j
  jet_sram_512x32 u_latency_ram0 (
    .clk(clk),
    .reset_n(core_reset_n),
    .mbist_select_set(test_select_set),
    .mbist_select_clear(test_select_clear),
    .write_enable(latency_write_enable),
    .write_address(write_pointer),
    .write_data(entry_data[31:0]),
    .read_enable(latency_read_enable),
    .read_address(latency_read_address),
    .mbist_read(test_read),
    .mbist_write(test_write),
    .mbist_address(test_address),
    .mbist_data(test_data),
    .mbist_compare(compare_full),
    .mbist_expect(compare_expect),
    .read_data(latency_read_data[31:0]),
    .mbist_error(collar_error[0])
  );

  jet_sram_512x32 u_latency_ram1 (
    .clk(clk),
    .reset_n(core_reset_n),
    .mbist_select_set(test_select_set),
    .mbist_select_clear(test_select_clear),
    .write_enable(latency_write_enable),
    .write_address(write_pointer),
    .write_data(entry_data[63:32]),
    .read_enable(latency_read_enable),
    .read_address(latency_read_address),
    .mbist_read(test_read),
    .mbist_write(test_write),
    .mbist_address(test_address),
    .mbist_data(test_data),
    .mbist_compare(compare_full),
    .mbist_expect(compare_expect),
    .read_data(latency_read_data[63:32]),
    .mbist_error(collar_error[1])
  );

  jet_sram_512x32 u_latency_ram2 (
    .clk(clk),
    .reset_n(core_reset_n),
    .mbist_select_set(test_select_set),
    .mbist_select_clear(test_select_clear),
    .write_enable(latency_write_enable),
    .write_address(write_pointer),
    .write_data(entry_data[95:64]),
    .read_enable(latency_read_enable),
    .read_address(latency_read_address),
    .mbist_read(test_read),
    .mbist_write(test_write),
    .mbist_address(test_address),
    .mbist_data(test_data),
    .mbist_compare(compare_full),
    .mbist_expect(compare_expect),
    .read_data(latency_read_data[95:64]),
    .mbist_error(collar_error[2])
  );

  jet_sram_512x32 u_latency_ram3 (
    .clk(clk),
    .reset_n(core_reset_n),
    .mbist_select_set(test_select_set),
    .mbist_select_clear(test_select_clear),
    .write_enable(latency_write_enable),
    .write_address(write_pointer),
    .write_data(entry_data[127:96]),
    .read_enable(latency_read_enable),
    .read_address(latency_read_address),
    .mbist_read(test_read),
    .mbist_write(test_write),
    .mbist_address(test_address),
    .mbist_data(test_data),
    .mbist_compare(compare_full),
    .mbist_expect(compare_expect),
    .read_data(latency_read_data[127:96]),
    .mbist_error(collar_error[3])
  );

  // readout fifo macros, word bits 31:0 and 63:32
  jet_sram_256x32 u_readout_ram0 (
    .clk(clk),
    .reset_n(core_reset_n),
    .mbist_select_set(test_select_set),
    .mbist_select_clear(test_select_clear),
    .write_enable(fifo_write_enable),
    .write_address(fifo_write_address),
    .write_data(fifo_write_data[31:0]),
    .read_enable(fifo_read_enable),
    .read_address(fifo_read_address),
    .mbist_read(test_read),
    .mbist_write(test_write),
    .mbist_address(test_address),
    .mbist_data(test_data),
    .mbist_compare(compare_lower),
    .mbist_expect(compare_expect),
    .read_data(fifo_read_data[31:0]),
    .mbist_error(collar_error[4])
  );

  jet_sram_256x32 u_readout_ram1 (
    .clk(clk),
    .reset_n(core_reset_n),
    .mbist_select_set(test_select_set),
    .mbist_select_clear(test_select_clear),
    .write_enable(fifo_write_enable),
    .write_address(fifo_write_address),
    .write_data(fifo_write_data[63:32]),
    .read_enable(fifo_read_enable),
    .read_address(fifo_read_address),
    .mbist_read(test_read),
    .mbist_write(test_write),
    .mbist_address(test_address),
    .mbist_data(test_data),
    .mbist_compare(compare_lower),
    .mbist_expect(compare_expect),
    .read_data(fifo_read_data[63:32]),
    .mbist_error(collar_error[5])
  );

  // status counters
  // The accept outcome is registered once more here, so the check and the counter adders get a cycle each.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      taken_count_pulse <= 1'b0;
      dropped_count_pulse <= 1'b0;
    end else begin
      taken_count_pulse <= accept_taken;
      dropped_count_pulse <= accept_dropped;
    end
  end

  jet_status_counter #(
    .INCREMENT_BITS(1)
  ) u_taken_counter (
    .clk(clk),
    .reset_n(core_reset_n),
    .increment(taken_count_pulse),
    .count(accepts_taken_count)
  );

  jet_status_counter #(
    .INCREMENT_BITS(1)
  ) u_dropped_counter (
    .clk(clk),
    .reset_n(core_reset_n),
    .increment(dropped_count_pulse),
    .count(accepts_dropped_count)
  );

  jet_status_counter #(
    .INCREMENT_BITS(7)
  ) u_discarded_counter (
    .clk(clk),
    .reset_n(core_reset_n),
    .increment(discard_count),
    .count(crossings_discarded_count)
  );

  jet_status_counter #(
    .INCREMENT_BITS(1)
  ) u_alignment_counter (
    .clk(clk),
    .reset_n(core_reset_n),
    .increment(alignment_error),
    .count(alignment_error_count)
  );

endmodule
