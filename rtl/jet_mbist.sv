module jet_mbist (
  input  logic clk,
  input  logic reset_n,
  input  logic start_pin,
  input  logic start_request,
  input  logic [5:0] collar_error,
  output logic start,
  output logic busy,
  output logic select_set,
  output logic select_clear,
  output logic finish,
  output logic test_read,
  output logic test_write,
  output logic [8:0] test_address,
  output logic test_data,
  output logic compare_full,
  output logic compare_lower,
  output logic compare_expect,
  output logic done,
  output logic [5:0] fail
);

  localparam logic [1:0] HANDOVER_CYCLES = 2'd2;
  localparam logic [1:0] FLUSH_CYCLES = 2'd2;
  localparam logic [8:0] TOP_ADDRESS = 9'd511;

  logic pin_synchronized;
  logic pin_previous;
  logic request_seen;
  logic handing_over;
  logic running;
  logic flushing;
  logic [1:0] wait_count;
  logic [2:0] element;
  logic step;
  logic single_step;
  logic last_step;
  logic descending;
  logic next_descending;
  logic last_address;
  logic read_value;

  // start from the pin or from the register
  // The register pulse lasts one axi_clk cycle, two clk cycles, so its first clk cycle is the start.
  jet_synchronizer #(
    .STAGES(2),
    .WIDTH(1)
  ) u_start_synchronizer (
    .clk(clk),
    .data_in(start_pin),
    .data_out(pin_synchronized)
  );

  // The pin edge detector resets to high, so a pin held high through a reset does not start a test.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pin_previous <= 1'b1;
      request_seen <= 1'b0;
    end else begin
      pin_previous <= pin_synchronized;
      request_seen <= start_request;
    end
  end

  assign start = ((pin_synchronized & !pin_previous) | (start_request & !request_seen)) & !busy;

  // march c- elements
  // 0: w0 up, 1: r0 w1 up, 2: r1 w0 up, 3: r0 w1 down, 4: r1 w0 down, 5: r0 up
  assign single_step = (element == 3'd0) | (element == 3'd5);
  assign last_step = single_step | step;
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign last_address = descending ? (test_address == 9'd0) : (test_address == TOP_ADDRESS);
  assign read_value = (element == 3'd2) | (element == 3'd4);

  assign test_write = running & ((element == 3'd0) | (!single_step & step));
  assign test_read = running & ((element == 3'd5) | (!single_step & !step));
  assign test_data = (element == 3'd1) | (element == 3'd3);

  // sequence
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      handing_over <= 1'b0;
      running <= 1'b0;
      flushing <= 1'b0;
      wait_count <= '0;
      element <= '0;
      step <= 1'b0;
      test_address <= '0;
      done <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      handing_over <= 1'b1;
      wait_count <= HANDOVER_CYCLES;
      done <= 1'b0;
    end else if (handing_over) begin
      if (wait_count == 2'd0) begin
        handing_over <= 1'b0;
        running <= 1'b1;
        element <= '0;
        step <= 1'b0;
        test_address <= '0;
      end else begin
        wait_count <= wait_count - 2'd1;
      end
    end else if (running) begin
      if (!last_step) begin
        step <= 1'b1;
      end else begin
        step <= 1'b0;
        if (!last_address) begin
          test_address <= descending ? test_address - 9'd1 : test_address + 9'd1;
        end else if (element == 3'd5) begin
          running <= 1'b0;
          flushing <= 1'b1;
          wait_count <= FLUSH_CYCLES;
        end else begin
          element <= element + 3'd1;
          test_address <= next_descending ? TOP_ADDRESS : 9'd0;
        end
      end
    end else if (flushing) begin
      if (wait_count == 2'd0) begin
        flushing <= 1'b0;
        busy <= 1'b0;
        done <= 1'b1;
      end else begin
        wait_count <= wait_count - 2'd1;
      end
    end
  end

  // Each collar holds its own select register and takes these two, so that no register drives the muxes of all six
  // macros along the SRAM column.
  assign select_set = !start & handing_over & (wait_count == 2'd0);
  assign select_clear = !start & !handing_over & !running & flushing & (wait_count == 2'd0);

  assign finish = flushing & (wait_count == 2'd0);

  // compare enables, one edge after the read
  // Each collar registers them again beside its capture registers and keeps its own error flag, so a read reaches
  // the fail flags at the fourth edge after it, and the flush takes two cycles.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      compare_full <= 1'b0;
      compare_lower <= 1'b0;
    end else begin
      compare_full <= test_read;
      compare_lower <= test_read & !test_address[8];
    end
  end

  always_ff @(posedge clk) begin
    compare_expect <= read_value;
  end

  // results, sticky until the next start
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fail <= '0;
    end else if (start) begin
      fail <= '0;
    end else begin
      fail <= fail | collar_error;
    end
  end

endmodule
