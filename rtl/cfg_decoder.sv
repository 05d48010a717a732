module cfg_decoder
  import noc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_mode,

  input  logic                                port_rst_n,
  input  logic                                request_toggle,
  input  logic                                request_write,
  input  logic [15:0]                         request_address,
  input  logic [15:0]                         request_data,
  output logic                                acknowledge_toggle,
  output logic [15:0]                         response_data,

  output logic [3:0]                          tile_valid,
  output logic                                tile_write,
  output logic [7:0]                          tile_address,
  output logic [15:0]                         tile_data,
  input  logic [3:0][15:0]                    tile_rdata,

  input  logic [7:0][COUNT_WIDTH-1:0]         buffer_level,
  input  logic [7:0]                          buffer_overflow,
  input  logic [7:0][COUNT_WIDTH-1:0]         buffer_pending,
  output logic [7:0]                          overflow_clear
);

  localparam logic [15:0] BLOCK_PARAMS = {8'd0, 4'd4, 4'(LANES)};

  logic                    port_ready;
  logic                    handshake_rst_n;
  logic                    request_seen;
  logic                    busy;
  logic                    start;
  logic [2:0]              phase;

  logic                    access_write;
  logic [15:0]             access_address;
  logic                    tile_hit;
  logic [1:0]              tile_index;
  logic                    buffer_hit;
  logic [2:0]              buffer_index;
  logic                    level_hit;
  logic                    status_hit;
  logic                    pending_hit;
  logic                    params_hit;
  logic [15:0]             block_value;

  // port reset seen from this side
  reset_sync u_port_reset (
    .clk(clk),
    .scan_mode(scan_mode),
    .rst_n_in(port_rst_n),
    .rst_n_out(port_ready)
  );

  assign handshake_rst_n = rst_n & port_ready;

  sync_2ff #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .clear(~handshake_rst_n),
    .d(request_toggle),
    .q(request_seen)
  );

  // access sequence
  assign start = ~busy & handshake_rst_n & (request_seen != acknowledge_toggle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= '0;
    end else begin
      busy <= start | (busy & ~phase[2]);
      phase <= {phase[1:0], start};
    end
  end

  // the toggle clears one cycle after rst_n falls, so the port always sees the reset first
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (phase[2]) begin
      acknowledge_toggle <= ~acknowledge_toggle;
    end
  end

  // the request fields stay still while the toggle is unanswered
  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= request_write;
      access_address <= request_address;
      tile_data <= request_data;
    end
  end

  assign tile_write = access_write;
  assign tile_address = access_address[7:0];

  // tile access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        tile_valid[t] <= start & (request_address[15:10] == '0) & (request_address[9:8] == 2'(t));
      end
    end
  end

  // address decode
  assign tile_hit = access_address[15:10] == '0;
  assign tile_index = access_address[9:8];
  assign buffer_hit = (access_address[15:8] == 8'h10) & ~access_address[7];
  assign buffer_index = access_address[6:4];
  assign level_hit = buffer_hit & (access_address[3:0] == 4'h0);
  assign status_hit = buffer_hit & (access_address[3:0] == 4'h1);
  assign pending_hit = buffer_hit & (access_address[3:0] == 4'h2);
  assign params_hit = access_address == 16'h10FF;

  // status clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_clear <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        overflow_clear[b] <= phase[0] & access_write & status_hit & tile_data[0] & (buffer_index == 3'(b));
      end
    end
  end

  // block registers
  always_comb begin
    block_value = '0;
    if (access_write) begin
      if (status_hit) begin
        block_value = RESULT_OK;
      end else if (level_hit || pending_hit || params_hit) begin
        block_value = RESULT_READ_ONLY;
      end else begin
        block_value = RESULT_UNMAPPED;
      end
    end else if (level_hit) begin
      block_value = 16'(buffer_level[buffer_index]);
    end else if (status_hit) begin
      block_value = 16'(buffer_overflow[buffer_index]);
    end else if (pending_hit) begin
      block_value = 16'(buffer_pending[buffer_index]);
    end else if (params_hit) begin
      block_value = BLOCK_PARAMS;
    end
  end

  // answer
  // There is no reset here, so an answer that was already signalled survives a network reset
  // that follows it. A block answer is loaded one cycle ahead of a tile's.
  always_ff @(posedge clk) begin
    if (phase[1] && !tile_hit) begin
      response_data <= block_value;
    end else if (phase[2] && tile_hit) begin
      response_data <= tile_rdata[tile_index];
    end
  end

endmodule
