// Control, status and counter registers, and table access, on the core clock.
module register_file (
  input  logic             i_clk,
  input  logic             i_rst_n,
  input  logic             i_axi_phase,        // high in a cycle that ends on a clk_axi edge

  // REQUEST FROM THE AXI SLAVE
  input  logic             i_request,
  input  logic             i_request_write,
  input  logic [13:0]      i_request_address,  // byte address bits 15:2
  input  logic [31:0]      i_request_data,
  input  logic [3:0]       i_request_strobe,
  output logic             o_response,
  output logic             o_response_error,
  output logic [31:0]      o_response_data,

  // TABLES
  output logic [7:0]       o_table_request,
  output logic             o_table_write,
  output logic [8:0]       o_table_address,
  output logic [31:0]      o_table_data,
  output logic [3:0]       o_table_mask,
  input  logic [7:0]       i_table_done,
  input  logic [7:0][31:0] i_table_data,

  // CONTROL
  output logic [3:0]       o_inject_enable,
  output logic [3:0]       o_prbs_mode,

  // STATUS
  input  logic [3:0]       i_prbs_lock,
  input  logic [3:0]       i_tick_now,
  input  logic [31:0]      i_tick_count,

  // EVENTS
  input  logic [3:0]       i_injected,
  input  logic [3:0][1:0]  i_discarded,        // north and south lookup side
  input  logic [3:0]       i_router_dropped,
  input  logic [1:0]       i_split_dropped,    // north, south
  input  logic [3:0]       i_crc_error,
  input  logic [3:0]       i_rx_dropped,
  input  logic [3:0]       i_tx_dropped,
  input  logic [3:0][3:0]  i_prbs_errors
);

  localparam int WORDS = 32;
  localparam logic [7:0] REGISTER_PAGE = 8'h40;

  // Word index within the register page (byte address bits 6:2)
  localparam int WORD_CTRL = 0;
  localparam int WORD_STATUS = 1;
  localparam int WORD_TICK_NOW = 2;
  localparam int WORD_TICK_COUNT = 3;
  localparam int WORD_INJECTED = 4;
  localparam int WORD_DROPPED = 8;
  localparam int WORD_SPLIT_DROP = 12;
  localparam int WORD_CRC_ERRORS = 16;
  localparam int WORD_RX_DROPPED = 20;
  localparam int WORD_TX_DROPPED = 24;
  localparam int WORD_PRBS_ERRORS = 28;

  logic                   act;
  logic                   table_access;
  logic                   register_access;
  logic [4:0]             word;
  logic [2:0]             table_index;
  logic [WORDS-1:0][15:0] count;
  logic                   counter_clear;
  logic [31:0]            read_data;
  logic                   mapped;
  logic                   complete;
  logic [31:0]            complete_data;

  // CROSSING FROM CLK_AXI
  // The AXI slave runs on the gated clock, whose edges fall on every other clk edge, so both
  // sides are timed as one synchronous design and no synchronizer is needed. A request flop of
  // the slave is high for one clk_axi cycle, which spans two clk edges. The phase flop is low in
  // the first of those clk cycles, so the request acts at exactly one clk edge, the one in the
  // middle of the AXI cycle.
  assign act = i_request && !i_axi_phase;
  assign table_access = i_request_address[13:12] == 2'b00;
  assign register_access = (i_request_address[13:6] == REGISTER_PAGE) && !i_request_address[5];
  assign word = i_request_address[4:0];
  assign table_index = i_request_address[11:9];

  // TABLE ACCESS
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      o_table_request[t] = act && table_access && (table_index == 3'(t));
    end
  end

  assign o_table_write = i_request_write;
  assign o_table_address = i_request_address[8:0];
  assign o_table_data = i_request_data;
  assign o_table_mask = i_request_strobe;

  // COUNTERS
  // A write of any data clears a counter.
  assign counter_clear = act && register_access && i_request_write;

  for (genvar r = 0; r < 4; r++) begin : g_router
    saturating_counter u_injected (
      .i_clk       (i_clk),
      .i_rst_n     (i_rst_n),
      .i_clear     (counter_clear && (word == 5'(WORD_INJECTED + r))),
      .i_increment (4'(i_injected[r])),
      .o_value     (count[WORD_INJECTED + r])
    );

    saturating_counter u_dropped (
      .i_clk       (i_clk),
      .i_rst_n     (i_rst_n),
      .i_clear     (counter_clear && (word == 5'(WORD_DROPPED + r))),
      .i_increment (4'(i_discarded[r][0]) + 4'(i_discarded[r][1]) + 4'(i_router_dropped[r])),
      .o_value     (count[WORD_DROPPED + r])
    );
  end

  for (genvar side = 0; side < 2; side++) begin : g_split
    saturating_counter u_split_drop (
      .i_clk       (i_clk),
      .i_rst_n     (i_rst_n),
      .i_clear     (counter_clear && (word == 5'(WORD_SPLIT_DROP + side))),
      .i_increment (4'(i_split_dropped[side])),
      .o_value     (count[WORD_SPLIT_DROP + side])
    );
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    saturating_counter u_crc_errors (
      .i_clk       (i_clk),
      .i_rst_n     (i_rst_n),
      .i_clear     (counter_clear && (word == 5'(WORD_CRC_ERRORS + lane))),
      .i_increment (4'(i_crc_error[lane])),
      .o_value     (count[WORD_CRC_ERRORS + lane])
    );

    saturating_counter u_rx_dropped (
      .i_clk       (i_clk),
      .i_rst_n     (i_rst_n),
      .i_clear     (counter_clear && (word == 5'(WORD_RX_DROPPED + lane))),
      .i_increment (4'(i_rx_dropped[lane])),
      .o_value     (count[WORD_RX_DROPPED + lane])
    );

    saturating_counter u_tx_dropped (
      .i_clk       (i_clk),
      .i_rst_n     (i_rst_n),
      .i_clear     (counter_clear && (word == 5'(WORD_TX_DROPPED + lane))),
      .i_increment (4'(i_tx_dropped[lane])),
      .o_value     (count[WORD_TX_DROPPED + lane])
    );

    saturating_counter u_prbs_errors (
      .i_clk       (i_clk),
      .i_rst_n     (i_rst_n),
      .i_clear     (counter_clear && (word == 5'(WORD_PRBS_ERRORS + lane))),
      .i_increment (i_prbs_errors[lane]),
      .o_value     (count[WORD_PRBS_ERRORS + lane])
    );
  end

  // Words without a counter read as zero
  assign count[WORD_CTRL] = '0;
  assign count[WORD_STATUS] = '0;
  assign count[WORD_TICK_NOW] = '0;
  assign count[WORD_TICK_COUNT] = '0;
  assign count[WORD_SPLIT_DROP + 2] = '0;
  assign count[WORD_SPLIT_DROP + 3] = '0;

  // CONTROL REGISTER
  always_ff @(posedge i_clk or negedge i_rst_n) begin
    if (!i_rst_n) begin
      o_inject_enable <= '0;
      o_prbs_mode <= '0;
    end else if (act && register_access && i_request_write && (word == 5'(WORD_CTRL))) begin
      if (i_request_strobe[0]) begin
        o_inject_enable <= i_request_data[3:0];
      end
      if (i_request_strobe[1]) begin
        o_prbs_mode <= i_request_data[11:8];
      end
    end
  end

  // READ MUX
  // Every word of the page has a register except the two after the split counters.
  always_comb begin
    mapped = (word != 5'(WORD_SPLIT_DROP + 2)) && (word != 5'(WORD_SPLIT_DROP + 3));
    read_data = 32'(count[word]);
    case (word)
      5'(WORD_CTRL): begin
        read_data = {20'd0, o_prbs_mode, 4'd0, o_inject_enable};
      end
      5'(WORD_STATUS): begin
        read_data = {28'd0, i_prbs_lock};
      end
      5'(WORD_TICK_NOW): begin
        read_data = {28'd0, i_tick_now};
      end
      5'(WORD_TICK_COUNT): begin
        read_data = i_tick_count;
      end
      default: begin
      end
    endcase

    if (!register_access) begin
      mapped = 1'b0;
    end
    if (!mapped) begin
      read_data = '0;
    end
  end

  // RESPONSE
  // A table answers after its SRAM access, anywhere in the AXI cycle. The response flop is
  // therefore held until the next clk_axi edge has taken it, and falls at that edge.
  assign complete = (act && !table_access) || (i_table_done != '0);
  assign complete_data = table_access ? i_table_data[table_index] : read_data;

  always_ff @(posedge i_clk or negedge i_rst_n) begin
    if (!i_rst_n) begin
      o_response <= 1'b0;
      o_response_error <= 1'b0;
      o_response_data <= '0;
    end else if (complete) begin
      o_response <= 1'b1;
      o_response_error <= !table_access && !mapped;
      o_response_data <= i_request_write ? 32'd0 : complete_data;
    end else if (i_axi_phase) begin
      o_response <= 1'b0;
    end
  end

endmodule
