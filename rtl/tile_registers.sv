module tile_registers
  import noc_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  logic                                    cfg_valid,
  input  logic                                    cfg_write,
  input  logic [7:0]                              cfg_addr,
  // only the low bits reach a register, the rest of the word is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                             cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]                             cfg_rdata,

  input  logic [PORTS-1:0][COUNT_WIDTH-1:0]       inflight,
  input  logic [PORTS-1:0]                        forwarding,
  input  logic [INGRESS_LANES-1:0][COUNT_WIDTH-1:0] credit_count,
  input  logic [INGRESS_LANES-1:0]                ingress_holds,
  input  logic                                    orphan_event,
  input  logic                                    stray_event,

  output logic [PORTS-1:0]                        select_enable,
  output logic [PORTS-1:0][SELECT_WIDTH-1:0]      select_index,
  output logic [PORTS-1:0]                        selected,
  output logic [INGRESS_LANES-1:0][COUNT_WIDTH-1:0] preload,
  output logic [INGRESS_LANES-1:0]                preload_load
);

  localparam logic [7:0] OFFSET_SELECT = 8'h00;
  localparam logic [7:0] OFFSET_PRELOAD = 8'h20;
  localparam logic [7:0] OFFSET_INFLIGHT = 8'h40;
  localparam logic [7:0] OFFSET_CREDIT = 8'h60;
  localparam logic [7:0] OFFSET_ERROR = 8'h70;
  localparam logic [7:0] OFFSET_INGRESS = 8'h71;
  localparam logic [7:0] OFFSET_PARAMS = 8'h7F;

  logic                    request_valid;
  logic                    request_write;
  logic [7:0]              request_addr;
  logic [COUNT_WIDTH-1:0]  request_data;

  logic [SELECT_WIDTH-1:0] lane;
  logic                    ingress_lane;
  logic                    is_select;
  logic                    is_preload;
  logic                    is_inflight;
  logic                    is_credit;
  logic                    is_error;
  logic                    is_ingress;
  logic                    is_params;

  logic [SELECT_SPAN-1:0]                  enable_span;
  logic [SELECT_SPAN-1:0][SELECT_WIDTH-1:0] index_span;
  logic [SELECT_SPAN-1:0]                  selected_span;
  logic [SELECT_SPAN-1:0][COUNT_WIDTH-1:0]  inflight_span;
  logic [SELECT_SPAN-1:0]                  forwarding_span;

  logic                    current_enable;
  logic [SELECT_WIDTH-1:0] current_index;
  logic                    new_enable;
  logic [SELECT_WIDTH-1:0] new_index;
  logic                    no_input;
  logic                    conflict;
  logic                    busy;
  logic                    preload_blocked;
  logic                    select_write;
  logic                    preload_write;
  logic [1:0]              error_clear;
  logic [1:0]              error;

  logic [COUNT_WIDTH-1:0]  write_result;
  logic [COUNT_WIDTH-1:0]  response;
  logic [COUNT_WIDTH-1:0]  read_value;

  // request captured at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_addr <= '0;
      request_data <= '0;
    end else begin
      request_valid <= cfg_valid;
      request_write <= cfg_write;
      request_addr <= cfg_addr;
      request_data <= cfg_wdata[COUNT_WIDTH-1:0];
    end
  end

  // address decode
  assign lane = request_addr[SELECT_WIDTH-1:0];
  assign ingress_lane = request_addr[0];
  assign is_select = request_addr[7:5] == OFFSET_SELECT[7:5] && lane < SELECT_WIDTH'(PORTS);
  assign is_preload = request_addr[7:1] == OFFSET_PRELOAD[7:1];
  assign is_inflight = request_addr[7:5] == OFFSET_INFLIGHT[7:5] && lane < SELECT_WIDTH'(PORTS);
  assign is_credit = request_addr[7:1] == OFFSET_CREDIT[7:1];
  assign is_error = request_addr == OFFSET_ERROR;
  assign is_ingress = request_addr == OFFSET_INGRESS;
  assign is_params = request_addr == OFFSET_PARAMS;

  // select write judged against the current registers, lanes past the last one read zero
  assign enable_span = SELECT_SPAN'(select_enable);
  assign selected_span = SELECT_SPAN'(selected);

  always_comb begin
    index_span = '0;
    index_span[PORTS-1:0] = select_index;
    inflight_span = '0;
    inflight_span[PORTS-1:0] = inflight;
  end

  assign current_enable = enable_span[lane];
  assign current_index = index_span[lane];
  assign new_enable = request_data[SELECT_WIDTH];
  assign new_index = request_data[SELECT_WIDTH-1:0];

  assign no_input = new_enable && new_index >= SELECT_WIDTH'(PORTS);
  assign conflict = new_enable && selected_span[new_index] && !(current_enable && current_index == new_index);
  // a word that passes in the judging cycle counts too, or its credit would come back to the new select
  assign forwarding_span = SELECT_SPAN'(forwarding);
  assign busy = current_enable && (!new_enable || new_index != current_index) && (inflight_span[lane] != '0 || forwarding_span[lane]);
  assign preload_blocked = selected[INGRESS_BASE + int'(ingress_lane)];

  always_comb begin
    if (is_select) begin
      if (no_input) begin
        write_result = COUNT_WIDTH'(RESULT_NO_INPUT);
      end else if (conflict) begin
        write_result = COUNT_WIDTH'(RESULT_CONFLICT);
      end else if (busy) begin
        write_result = COUNT_WIDTH'(RESULT_BUSY);
      end else begin
        write_result = COUNT_WIDTH'(RESULT_OK);
      end
    end else if (is_preload) begin
      write_result = preload_blocked ? COUNT_WIDTH'(RESULT_SELECTED) : COUNT_WIDTH'(RESULT_OK);
    end else if (is_error) begin
      write_result = COUNT_WIDTH'(RESULT_OK);
    end else if (is_inflight || is_credit || is_ingress || is_params) begin
      write_result = COUNT_WIDTH'(RESULT_READ_ONLY);
    end else begin
      write_result = COUNT_WIDTH'(RESULT_UNMAPPED);
    end
  end

  always_comb begin
    read_value = '0;
    if (is_select) begin
      read_value[SELECT_WIDTH:0] = {current_enable, current_index};
    end else if (is_preload) begin
      read_value = preload[ingress_lane];
    end else if (is_inflight) begin
      read_value = inflight_span[lane];
    end else if (is_credit) begin
      read_value = credit_count[ingress_lane];
    end else if (is_error) begin
      read_value[1:0] = error;
    end else if (is_ingress) begin
      read_value[INGRESS_LANES-1:0] = ingress_holds;
    end else if (is_params) begin
      read_value[3:0] = 4'(LANES);
    end
  end

  // no register or result code reaches past the count width
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response <= '0;
    end else if (request_valid) begin
      response <= request_write ? write_result : read_value;
    end
  end

  assign cfg_rdata = 16'(response);

  // register updates
  assign select_write = request_valid && request_write && is_select && !no_input && !conflict && !busy;
  assign preload_write = request_valid && request_write && is_preload && !preload_blocked;
  assign error_clear = request_valid && request_write && is_error ? request_data[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_enable <= '0;
      select_index <= '0;
    end else if (select_write) begin
      for (int o = 0; o < PORTS; o++) begin
        if (lane == SELECT_WIDTH'(o)) begin
          select_enable[o] <= new_enable;
          select_index[o] <= new_enable ? new_index : '0;
        end
      end
    end
  end

  // the old input is released before the new one is taken, so rewriting a lane with its own input keeps it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected <= '0;
    end else if (select_write) begin
      for (int i = 0; i < PORTS; i++) begin
        if (new_enable && new_index == SELECT_WIDTH'(i)) begin
          selected[i] <= 1'b1;
        end else if (current_enable && current_index == SELECT_WIDTH'(i)) begin
          selected[i] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < INGRESS_LANES; k++) begin
      preload_load[k] = select_write && new_enable && new_index == SELECT_WIDTH'(INGRESS_BASE + k)
                        && !(current_enable && current_index == new_index);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preload <= '0;
    end else if (preload_write) begin
      preload[ingress_lane] <= request_data;
    end
  end

  // sticky errors, a new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= (error & ~error_clear) | {stray_event, orphan_event};
    end
  end

endmodule
