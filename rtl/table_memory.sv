// Routing table: its SRAM and the AXI-side port-0 stage. Port 1 belongs to the table's lookup
// side, which holds the read register and the conflict stall (specification, Table port conflict).
module table_memory (
  input  logic        i_clk,
  input  logic        i_rst_n,

  // AXI SIDE
  input  logic        i_access_request,
  input  logic        i_access_write,
  input  logic [8:0]  i_access_address,
  input  logic [31:0] i_access_data,
  input  logic [3:0]  i_access_mask,
  output logic        o_access_done,
  output logic [31:0] o_access_data,

  // LOOKUP SIDE
  input  logic        i_csb1,
  input  logic [8:0]  i_addr1,
  output logic [31:0] o_dout1
);

  logic        csb0;
  logic        web0;
  logic [3:0]  wmask0;
  logic [8:0]  addr0;
  logic [31:0] din0;
  logic [31:0] dout0;

  // PORT-0 STAGE
  table_port0 u_port0 (
    .i_clk       (i_clk),
    .i_rst_n     (i_rst_n),
    .i_request   (i_access_request),
    .i_write     (i_access_write),
    .i_address   (i_access_address),
    .i_data      (i_access_data),
    .i_mask      (i_access_mask),
    .o_done      (o_access_done),
    .o_read_data (o_access_data),
    .o_csb0      (csb0),
    .o_web0      (web0),
    .o_wmask0    (wmask0),
    .o_addr0     (addr0),
    .o_din0      (din0),
    .i_dout0     (dout0)
  );

  // SRAM
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (i_clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (i_clk),
    .csb1   (i_csb1),
    .addr1  (i_addr1),
    .dout1  (o_dout1)
  );

  // CHECKS
  // The SRAM has no defined result when port 0 writes the word that port 1 reads.
  assert property (@(posedge i_clk) disable iff (!i_rst_n)
    !(!csb0 && !web0 && !i_csb1 && (addr0 == i_addr1)));

endmodule
