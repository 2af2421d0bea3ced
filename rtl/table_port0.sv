// Port-0 register stage of a routing table, placed beside the SRAM's AXI-side pins.
module table_port0 (
  input  logic        i_clk,
  input  logic        i_rst_n,

  // ACCESS FROM THE REGISTER FILE
  input  logic        i_request,               // one-cycle pulse, only while idle
  input  logic        i_write,
  input  logic [8:0]  i_address,
  input  logic [31:0] i_data,
  input  logic [3:0]  i_mask,
  output logic        o_done,                  // one-cycle pulse
  output logic [31:0] o_read_data,

  // SRAM PORT 0
  output logic        o_csb0,
  output logic        o_web0,
  output logic [3:0]  o_wmask0,
  output logic [8:0]  o_addr0,
  output logic [31:0] o_din0,
  input  logic [31:0] i_dout0
);

  logic go;
  logic write;
  logic read_in_flight;

  // ACCESS REGISTERS
  always_ff @(posedge i_clk) begin
    if (i_request) begin
      o_addr0 <= i_address;
      o_din0 <= i_data;
      o_wmask0 <= i_mask;
    end
  end

  // CONTROL
  // The access goes to the SRAM in the cycle after the request and is never deferred. The
  // table's lookup side holds a lookup of the written entry back for that cycle.
  always_ff @(posedge i_clk or negedge i_rst_n) begin
    if (!i_rst_n) begin
      go <= 1'b0;
      write <= 1'b0;
      read_in_flight <= 1'b0;
      o_done <= 1'b0;
    end else begin
      go <= i_request;
      if (i_request) begin
        write <= i_write;
      end
      read_in_flight <= go && !write;
      o_done <= (go && write) || read_in_flight;
    end
  end

  assign o_csb0 = !go;
  assign o_web0 = !write;

  // READ DATA
  // The SRAM drives dout0 after the falling edge and lets it go unknown after the next rising
  // edge, so it is taken at that edge and held here.
  always_ff @(posedge i_clk) begin
    if (read_in_flight) begin
      o_read_data <= i_dout0;
    end
  end

endmodule
