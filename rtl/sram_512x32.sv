module sram_512x32 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  // port 0 only writes, so its read data is left open
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(clk),
    .csb0(~write_enable),
    .web0(1'b0),
    .wmask0(4'b1111),
    .addr0(write_address),
    .din0(write_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout0(),
    /* verilator lint_on PINCONNECTEMPTY */
    .clk1(clk),
    .csb1(~read_enable),
    .addr1(read_address),
    .dout1(read_data)
  );

endmodule
