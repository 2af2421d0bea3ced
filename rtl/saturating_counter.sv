// 16-bit event counter that saturates at its maximum and clears on a register write.
module saturating_counter (
  input  logic        i_clk,
  input  logic        i_rst_n,
  input  logic        i_clear,
  input  logic [3:0]  i_increment,
  output logic [15:0] o_value
);

  logic [16:0] sum;

  assign sum = {1'b0, o_value} + 17'(i_increment);

  // A clear keeps the events of its own cycle, so none is lost. The clear selects at the
  // register's input, after the adder, so that the register write's decode does not run the
  // adder's carry chain.
  always_ff @(posedge i_clk or negedge i_rst_n) begin
    if (!i_rst_n) begin
      o_value <= '0;
    end else if (i_clear) begin
      o_value <= 16'(i_increment);
    end else if (sum[16]) begin
      o_value <= '1;
    end else begin
      o_value <= sum[15:0];
    end
  end

endmodule
