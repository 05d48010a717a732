module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [512];

  logic       select0;
  logic       write0;
  logic [3:0] mask0;
  logic [8:0] address0;
  logic [31:0] data0;
  logic       select1;
  logic [8:0] address1;

  // inputs registered at the rising edge
  always @(posedge clk0) begin
    select0 <= !csb0;
    write0 <= !web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
  end

  always @(posedge clk1) begin
    select1 <= !csb1;
    address1 <= addr1;
  end

  // read data is unknown from just after the edge until it is driven
  always @(posedge clk0) begin
    if (!csb0 && web0) dout0 <= #1ns 'x;
  end

  always @(posedge clk1) begin
    if (!csb1) dout1 <= #1ns 'x;
  end

  // write and read at the falling edge
  always @(negedge clk0) begin
    if (select0 && write0) begin
      for (int i = 0; i < 4; i++) begin
        if (mask0[i]) memory[address0][8*i+:8] <= data0[8*i+:8];
      end
    end
  end

  always @(negedge clk0) begin
    if (select0 && !write0) dout0 <= #3ns memory[address0];
  end

  always @(negedge clk1) begin
    if (select1) dout1 <= #3ns memory[address1];
  end

endmodule
