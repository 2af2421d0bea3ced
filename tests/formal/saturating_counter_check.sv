// Proof harness for saturating_counter: a shadow register follows the counter's specification
// (clear keeps the cycle's events; otherwise add and hold at 16'hffff), and the proof asserts
// that the counter equals it in every cycle after reset.
module saturating_counter_check (
  input logic       i_clk,
  input logic       i_rst_n,
  input logic       i_clear,
  input logic [3:0] i_increment
);

  logic [15:0] value;
  logic [15:0] expected;
  logic [16:0] total;

  saturating_counter u_counter (
    .i_clk       (i_clk),
    .i_rst_n     (i_rst_n),
    .i_clear     (i_clear),
    .i_increment (i_increment),
    .o_value     (value)
  );

  assign total = (i_clear ? 17'd0 : {1'b0, expected}) + {13'd0, i_increment};

  always_ff @(posedge i_clk or negedge i_rst_n) begin
    if (!i_rst_n) begin
      expected <= '0;
    end else begin
      expected <= (total > 17'hffff) ? 16'hffff : total[15:0];
    end
  end

  always_comb begin
    assert (value == expected);
  end

endmodule
