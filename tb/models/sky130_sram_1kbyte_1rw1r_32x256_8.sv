`timescale 1ns/1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  inout vccd1,
  inout vssd1,
`endif
  input clk0,
  input csb0,
  input web0,
  input [3:0] wmask0,
  input [7:0] addr0,
  input [31:0] din0,
  output logic [31:0] dout0,
  input clk1,
  input csb1,
  input [7:0] addr1,
  output logic [31:0] dout1
);

  localparam int WORDS = 256;
  localparam real READ_DELAY = 3.0;
  localparam real HOLD_DELAY = 1.0;

  // planted fault, selected by +ram_fault=INSTANCE: one cell stuck at 1, or with +ram_fault_port=1 one bit of
  // port 1's read data stuck at 0 at that address
  localparam int FAULT_ADDRESS = 37;
  localparam int FAULT_BIT = 11;

  logic [31:0] memory [WORDS];
  logic select0;
  logic write0;
  logic [3:0] mask0;
  logic [7:0] address0;
  logic [31:0] data0;
  logic select1;
  logic [7:0] address1;
  bit fault;
  int fault_port;
  logic [31:0] read_data1;

  function automatic bit names_instance(string path, string name);
    int length;
    length = name.len();
    if (length == 0) begin
      return 1'b0;
    end
    for (int start = 0; start + length <= path.len(); start++) begin
      if (path.substr(start, start + length - 1) == name) begin
        if ((start == 0 || path[start-1] == ".") && (start + length == path.len() || path[start+length] == ".")) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // random contents at power-up, so that a read of an unwritten word shows
  initial begin : power_up
    string name;
    fault = 1'b0;
    fault_port = 0;
    if ($value$plusargs("ram_fault=%s", name)) begin
      fault = names_instance($sformatf("%m"), name);
    end
    void'($value$plusargs("ram_fault_port=%d", fault_port));
    for (int address = 0; address < WORDS; address++) begin
      memory[address] = $urandom;
    end
    if (fault && fault_port == 0) begin
      memory[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      $display("sram model %m: cell %0d bit %0d stuck at 1", FAULT_ADDRESS, FAULT_BIT);
    end
    if (fault && fault_port == 1) begin
      $display("sram model %m: port 1 read data bit %0d stuck at 0 at address %0d", FAULT_BIT, FAULT_ADDRESS);
    end
  end

  // inputs registered on the rising edge, outputs undefined from the hold time until the next read
  always @(posedge clk0) begin
    select0 <= !csb0;
    write0 <= !web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
    dout0 <= #(HOLD_DELAY) $urandom;
  end

  always @(posedge clk1) begin
    select1 <= !csb1;
    address1 <= addr1;
    dout1 <= #(HOLD_DELAY) $urandom;
  end

  // write and read at the falling edge
  always @(negedge clk0) begin
    if (select0 && write0) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (mask0[byte_index]) begin
          memory[address0][8*byte_index +: 8] = data0[8*byte_index +: 8];
        end
      end
      if (fault && fault_port == 0 && address0 == FAULT_ADDRESS) begin
        memory[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      end
    end
    if (select0 && !write0) begin
      dout0 <= #(READ_DELAY) memory[address0];
    end
  end

  always @(negedge clk1) begin
    if (select1) begin
      read_data1 = memory[address1];
      if (fault && fault_port == 1 && address1 == FAULT_ADDRESS) begin
        read_data1[FAULT_BIT] = 1'b0;
      end

      // a read of the word that port 0 writes in the same cycle returns no defined data
      if (select0 && write0 && address0 == address1) begin
        read_data1 = $urandom;
      end
      dout1 <= #(READ_DELAY) read_data1;
    end
  end

endmodule
