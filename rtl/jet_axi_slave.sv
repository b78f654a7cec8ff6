module jet_axi_slave (
  input  logic clk,
  input  logic reset_n,
  input  logic core_open,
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
  output logic write_strobe,
  output logic [9:0] write_index,
  output logic [31:0] write_data,
  output logic [3:0] write_byte_enable,
  output logic [9:0] read_index,
  input  logic [31:0] read_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic [10:0] unused_inputs;
  logic write_exists;
  logic write_writable;
  logic write_core;
  logic read_exists;
  logic read_writable;
  logic read_core;
  logic core_running;
  logic core_served;
  logic write_ready;
  logic write_ok;
  logic write_fire;
  logic read_ready;
  logic read_ok;
  logic read_fire;

  assign unused_inputs = {s_axi_awaddr[1:0], s_axi_araddr[1:0], s_axi_awprot, s_axi_arprot, read_writable};

  // address decode on the word address, {exists, writable, clk domain}
  function automatic logic [2:0] decode(logic [9:0] index);
    logic [2:0] result;
    result = 3'b000;
    case (index)
      10'd0: result = 3'b100;
      10'd1: result = 3'b110;
      10'd2: result = 3'b110;
      10'd4: result = 3'b111;
      10'd5: result = 3'b101;
      10'd6: result = 3'b101;
      10'd7: result = 3'b101;
      10'd8: result = 3'b101;
      10'd9: result = 3'b101;
      default: result = (index[9:4] == 6'b000100) ? 3'b110 : 3'b000;
    endcase
    return result;
  endfunction

  assign {write_exists, write_writable, write_core} = decode(s_axi_awaddr[11:2]);
  assign {read_exists, read_writable, read_core} = decode(s_axi_araddr[11:2]);

  // core reset seen from axi_clk
  // core_open falls two clk edges before the core enters reset, so a ready raised from it completes its handshake
  // while the core still runs. After the release the readies wait for one axi_clk edge more.
  always_ff @(posedge clk) begin
    core_running <= core_open;
  end

  assign core_served = core_running & core_open;

  // write channel
  // AWREADY and WREADY rise one cycle after both valids are seen, so every output comes from a flop.
  // A clk-domain address waits while the core is held in reset.
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign write_fire = write_ready & s_axi_awvalid & s_axi_wvalid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else begin
      write_ready <= !write_ready & !s_axi_bvalid & s_axi_awvalid & s_axi_wvalid & (!write_core | core_served);
      if (write_fire) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= write_ok ? OKAY : SLVERR;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!write_ready) begin
      write_index <= s_axi_awaddr[11:2];
      write_ok <= write_exists & write_writable;
    end
  end

  assign write_strobe = write_fire & write_ok;
  assign write_data = s_axi_wdata;
  assign write_byte_enable = s_axi_wstrb;

  // read channel
  assign s_axi_arready = read_ready;
  assign read_fire = read_ready & s_axi_arvalid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_ready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end else begin
      read_ready <= !read_ready & !s_axi_rvalid & s_axi_arvalid & (!read_core | core_served);
      if (read_fire) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= read_ok ? OKAY : SLVERR;
        s_axi_rdata <= read_ok ? read_data : '0;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!read_ready) begin
      read_index <= s_axi_araddr[11:2];
      read_ok <= read_exists;
    end
  end

endmodule
