module cfg_port
  import noc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  // every register takes its write data from the lower half
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        network_rst_n,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [15:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic [15:0] response_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAITING,
    RELEASE
  } state_t;

  state_t state;
  logic   in_reset;
  logic   network_ready;
  logic   handshake_rst_n;
  logic   acknowledge_seen;
  logic   start;

  // network reset seen from this side
  reset_sync u_network_reset (
    .clk(clk),
    .scan_mode(scan_mode),
    .rst_n_in(network_rst_n),
    .rst_n_out(network_ready)
  );

  assign handshake_rst_n = rst_n & network_ready;

  sync_2ff #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(clk),
    .clear(~handshake_rst_n),
    .d(acknowledge_toggle),
    .q(acknowledge_seen)
  );

  // request
  assign start = (state == IDLE) & cfg_req & network_ready;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      request_toggle <= 1'b0;
    end else if (start) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      request_write <= cfg_write;
      request_address <= cfg_addr;
      request_data <= cfg_wdata[15:0];
    end
  end

  // acknowledge
  // A request held high through the whole reset waits for cfg_req low, so it is never taken twice.
  // Once cfg_req is seen low in any reset cycle the port leaves reset idle, because the requester
  // may raise it again while the synchronized reset is still asserted.
  // The network reset is checked first because it also clears the acknowledge toggle.
  always_ff @(posedge clk) begin
    in_reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (!cfg_req) begin
        state <= IDLE;
      end else if (!in_reset || state != IDLE) begin
        state <= RELEASE;
      end
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAITING;
          end
        end
        WAITING: begin
          if (!network_ready) begin
            state <= RELEASE;
            cfg_ack <= 1'b1;
            cfg_rdata <= RESULT_ABORTED;
          end else if (acknowledge_seen == request_toggle) begin
            state <= RELEASE;
            cfg_ack <= 1'b1;
            cfg_rdata <= {16'd0, response_data};
          end
        end
        default: begin
          if (!cfg_req) begin
            state <= IDLE;
            cfg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
