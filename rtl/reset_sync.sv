module reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic synchronized;

  sync_2ff #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .clear(1'b0),
    .d(rst_n_in),
    .q(synchronized)
  );

  // the tester drives every reset straight from its pin in scan mode
  assign rst_n_out = scan_mode ? rst_n_in : synchronized;

endmodule
