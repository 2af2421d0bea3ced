// Lookup side of one routing table: the fire buffers of its two cores, their round robin, the
// credit counter, the table's conflict compare and the read register. It sits beside the table's
// read port, so that its one-cycle loop (head valid, grant, stall, pop) stays in its band.
module lookup_side #(
  parameter int CREDITS = 4                   // Q, the length of the south side's credit loop
) (
  input  logic            i_clk,
  input  logic            i_rst_n,
  input  logic            i_enable,            // inject enable of this router
  input  logic [3:0]      i_tick_now,

  // CORES
  // Index 0 is the side's even core (2r), 1 its odd core (2r+1).
  input  logic [1:0]      i_fire_valid,
  input  logic [1:0][7:0] i_fire_index,
  output logic [1:0]      o_fire_ready,

  // COPY OF THE PORT-0 ACCESS
  // Loaded from the register file's request at the same edge as the table's port-0 stage.
  input  logic            i_access_request,
  input  logic            i_access_write,
  input  logic [8:0]      i_access_address,

  // TABLE PORT 1
  output logic            o_csb1,
  output logic [8:0]      o_addr1,
  input  logic [31:0]     i_dout1,

  // INJECT MERGE
  output logic            o_entry_valid,
  output logic [31:0]     o_entry,
  input  logic            i_credit,            // from the merge's return flop of this side

  // EVENTS
  output logic            o_discarded
);

  localparam int COUNT_BITS = $clog2(CREDITS + 1);

  logic [1:0]            head_valid;
  logic [1:0][7:0]       head_index;
  logic [1:0]            pop;
  logic                  pointer;
  logic                  grant;
  logic                  candidate;
  logic                  available;
  logic                  stall;
  logic                  issue;
  logic [COUNT_BITS-1:0] credits;
  logic                  credit_landing;
  logic                  copy_write;
  logic [8:0]            copy_address;
  logic                  landing;
  logic [3:0]            column_tick;
  logic [3:0]            stamp;
  logic [3:0]            delay;

  // E0: FIRE BUFFERS
  for (genvar core = 0; core < 2; core++) begin : g_core
    fire_buffer u_fire_buffer (
      .i_clk        (i_clk),
      .i_rst_n      (i_rst_n),
      .i_enable     (i_enable),
      .i_valid      (i_fire_valid[core]),
      .i_index      (i_fire_index[core]),
      .o_ready      (o_fire_ready[core]),
      .o_head_valid (head_valid[core]),
      .o_head_index (head_index[core]),
      .i_pop        (pop[core])
    );
  end

  // E0 TO E1: ROUND ROBIN
  assign grant = head_valid[pointer] ? pointer : !pointer;
  assign candidate = |head_valid;

  // E0 TO E1: CONFLICT COMPARE
  // Port 0 writes its address in the cycle after the request, so the copy holds that write for
  // exactly the cycle in which it reaches the SRAM. A lookup of the same entry waits for it.
  always_ff @(posedge i_clk or negedge i_rst_n) begin
    if (!i_rst_n) begin
      copy_write <= 1'b0;
    end else begin
      copy_write <= i_access_request && i_access_write;
    end
  end

  // The address loads on write requests only, not on every request as in the port-0 stage, so
  // that synthesis cannot merge the two registers and the copy stays in the side.
  always_ff @(posedge i_clk) begin
    if (i_access_request && i_access_write) begin
      copy_address <= i_access_address;
    end
  end

  assign o_addr1 = {grant, head_index[grant]};
  assign stall = copy_write && (copy_address == o_addr1);

  // E0 TO E1: LOOKUP ISSUE
  // A lookup goes out only with a credit, so its entry always has a place in the merge's queue.
  // A credit in the landing flop can be spent in the cycle in which it lands.
  assign available = (credits != '0) || credit_landing;
  assign issue = candidate && available && !stall;
  assign o_csb1 = !issue;
  assign pop[0] = issue && !grant;
  assign pop[1] = issue && grant;

  always_ff @(posedge i_clk or negedge i_rst_n) begin
    if (!i_rst_n) begin
      pointer <= 1'b0;
      credits <= COUNT_BITS'(CREDITS);
      credit_landing <= 1'b0;
      landing <= 1'b0;
    end else begin
      if (issue) begin
        pointer <= !grant;
      end
      credits <= credits + COUNT_BITS'(credit_landing) + COUNT_BITS'(o_discarded)
                 - COUNT_BITS'(issue);
      credit_landing <= i_credit;
      landing <= issue;
    end
  end

  // TICK
  // The column's tick register, then the stamp taken in the lookup cycle, so a tick while the
  // entry waits in the merge does not move the delivery tick. Synthesis merges the equal column
  // tick registers of all sides into one.
  always_ff @(posedge i_clk or negedge i_rst_n) begin
    if (!i_rst_n) begin
      column_tick <= '0;
    end else begin
      column_tick <= i_tick_now;
    end
  end

  always_ff @(posedge i_clk) begin
    if (issue) begin
      stamp <= column_tick;
    end
  end

  // E2: READ REGISTER
  // The entry is taken at the rising edge after the read, because dout1 is unknown from just
  // after that edge. A delay of 0 counts as 1, so a delivery tick never trails tick_now by a
  // whole wrap. Reserved bits go out as zero and enable as one, because the link framing needs
  // bits 2:0 = 001. An entry not in use is dropped here, counted, and its credit kept.
  assign delay = (i_dout1[11:8] == 4'd0) ? 4'd1 : i_dout1[11:8];

  always_ff @(posedge i_clk or negedge i_rst_n) begin
    if (!i_rst_n) begin
      o_entry_valid <= 1'b0;
      o_discarded <= 1'b0;
    end else begin
      o_entry_valid <= landing && i_dout1[0];
      o_discarded <= landing && !i_dout1[0];
    end
  end

  always_ff @(posedge i_clk) begin
    if (landing) begin
      o_entry <= {i_dout1[31:12], 4'(stamp + delay), i_dout1[7:3], 3'b001};
    end
  end

endmodule
