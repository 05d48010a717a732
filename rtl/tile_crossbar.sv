module tile_crossbar
  import noc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic [PORTS-1:0]                     rx_valid,
  input  logic [PORTS-1:0][WORD_WIDTH-1:0]     rx_data,
  output logic [PORTS-1:0]                     rx_credit,

  output logic [PORTS-1:0]                     tx_valid,
  output logic [PORTS-1:0][WORD_WIDTH-1:0]     tx_data,
  input  logic [PORTS-1:0]                     tx_credit,

  input  logic [PORTS-1:0]                     select_enable,
  input  logic [PORTS-1:0][SELECT_WIDTH-1:0]   select_index,
  input  logic [PORTS-1:0]                     selected,

  output logic [PORTS-1:0][COUNT_WIDTH-1:0]    inflight,
  output logic [PORTS-1:0]                     forwarding,
  output logic [INGRESS_LANES-1:0]             ingress_word,
  output logic                                 orphan_event,
  output logic                                 stray_event
);

  logic [PORTS-1:0]                       input_valid;
  logic [PORTS-1:0][WORD_WIDTH-1:0]       input_data;
  logic [SELECT_SPAN-1:0]                 valid_span;
  logic [SELECT_SPAN-1:0][WORD_WIDTH-1:0] data_span;
  logic [PORTS-1:0]                       output_next;
  logic [PORTS-1:0]                       credit_in;
  logic [PORTS-1:0]                       credit_accepted;
  logic [PORTS-1:0]                       credit_stray;
  logic [PORTS-1:0]                       orphan;
  logic [PORTS-1:0]                       credit_return;
  logic [PORTS-1:0][COUNT_WIDTH-1:0]      inflight_up;
  logic [PORTS-1:0][COUNT_WIDTH-1:0]      inflight_down;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= '0;
      input_data <= '0;
    end else begin
      input_valid <= rx_valid;
      input_data <= rx_data;
    end
  end

  assign ingress_word = input_valid[PORTS-1:INGRESS_BASE];

  // switch and output registers, indexes past the last input read zero
  assign valid_span = SELECT_SPAN'(input_valid);

  always_comb begin
    data_span = '0;
    data_span[PORTS-1:0] = input_data;
  end

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      output_next[o] = select_enable[o] && valid_span[select_index[o]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= '0;
    end else begin
      tx_valid <= output_next;
    end
  end

  for (genvar o = 0; o < PORTS; o++) begin : g_output
    logic                  lane_clk;
    logic [WORD_WIDTH-1:0] lane_data;

    // the gate stays open during reset so that the data register clears
    clock_gate u_gate (
      .clk(clk),
      .enable(output_next[o] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (!rst_n) begin
        lane_data <= '0;
      end else begin
        lane_data <= data_span[select_index[o]];
      end
    end

    assign tx_data[o] = lane_data;
  end

  // credits from the output lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= '0;
    end else begin
      credit_in <= tx_credit;
    end
  end

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      credit_accepted[o] = credit_in[o] && select_enable[o] && inflight[o] != '0;
      credit_stray[o] = credit_in[o] && !credit_accepted[o];
    end
  end

  // words are counted from the output register, a cycle after the switch, to keep the adder off the mux path;
  // the count one up and one down are formed beside the zero test, which only selects between them
  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      inflight_up[o] = inflight[o] + COUNT_WIDTH'(1);
      inflight_down[o] = inflight[o] - COUNT_WIDTH'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= '0;
    end else begin
      for (int o = 0; o < PORTS; o++) begin
        if (tx_valid[o] && !credit_accepted[o]) begin
          inflight[o] <= inflight_up[o];
        end else if (!tx_valid[o] && credit_accepted[o]) begin
          inflight[o] <= inflight_down[o];
        end
      end
    end
  end

  // credits back to the inputs, orphans return theirs through the same register
  assign orphan = input_valid & ~selected;

  always_comb begin
    credit_return = orphan;
    for (int o = 0; o < PORTS; o++) begin
      for (int i = 0; i < PORTS; i++) begin
        if (credit_accepted[o] && select_index[o] == SELECT_WIDTH'(i)) begin
          credit_return[i] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_credit <= '0;
    end else begin
      rx_credit <= credit_return;
    end
  end

  // words not yet counted, for the busy rule
  assign forwarding = output_next | tx_valid;
  assign orphan_event = |orphan;
  assign stray_event = |credit_stray;

endmodule
