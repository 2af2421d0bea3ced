// Inject merge of one router: a queue per lookup side, a round robin between the two side heads
// and the credit return flops. It sits in the north band beside the router's inject pins.
module inject_merge #(
  parameter int CREDITS = 4                   // Q, the queue length per side
) (
  input  logic            i_clk,
  input  logic            i_rst_n,

  // LOOKUP SIDES
  // Index 0 is the north side, 1 the south side.
  input  logic [1:0]      i_entry_valid,
  input  logic [1:0][31:0] i_entry,
  output logic [1:0]      o_credit,            // one per entry of that side taken by the router

  // ROUTER INJECT INPUT
  output logic            o_inject_valid,
  output logic [31:0]     o_inject_data,
  input  logic            i_inject_ready,

  // EVENTS
  output logic            o_injected
);

  localparam int COUNT_BITS = $clog2(CREDITS + 1);
  localparam int INDEX_BITS = $clog2(CREDITS);

  logic [1:0]                   queued;        // queue not empty
  logic [1:0]                   head_valid;
  logic [1:0][31:0]             head;
  logic [1:0]                   take;          // the router takes this side's head
  logic [1:0]                   push;
  logic [1:0]                   queue_pop;
  logic                         pointer;
  logic                         grant;
  logic                         accept;
  logic [1:0][COUNT_BITS-1:0]   count;
  logic [1:0][INDEX_BITS-1:0]   read_index;
  logic [1:0][INDEX_BITS-1:0]   write_index;
  logic [31:0]                  storage [2][CREDITS];

  // SIDE HEADS
  // An empty queue lets the arriving entry through in its own cycle.
  for (genvar side = 0; side < 2; side++) begin : g_side
    assign queued[side] = count[side] != '0;
    assign head_valid[side] = queued[side] || i_entry_valid[side];
    assign head[side] = queued[side] ? storage[side][read_index[side]] : i_entry[side];
    assign take[side] = accept && (grant == side[0]);
    assign queue_pop[side] = take[side] && queued[side];
    assign push[side] = i_entry_valid[side] && !(take[side] && !queued[side]);

    always_ff @(posedge i_clk or negedge i_rst_n) begin
      if (!i_rst_n) begin
        count[side] <= '0;
        read_index[side] <= '0;
        write_index[side] <= '0;
        o_credit[side] <= 1'b0;
      end else begin
        count[side] <= count[side] + COUNT_BITS'(push[side]) - COUNT_BITS'(queue_pop[side]);
        if (queue_pop[side]) begin
          read_index[side] <= (read_index[side] == INDEX_BITS'(CREDITS - 1)) ? '0
                              : read_index[side] + 1'b1;
        end
        if (push[side]) begin
          write_index[side] <= (write_index[side] == INDEX_BITS'(CREDITS - 1)) ? '0
                               : write_index[side] + 1'b1;
        end
        o_credit[side] <= take[side];
      end
    end

    always_ff @(posedge i_clk) begin
      if (push[side]) begin
        storage[side][write_index[side]] <= i_entry[side];
      end
    end
  end

  // ROUND ROBIN INTO THE ROUTER
  // The pointer moves to the other side after each transfer, so two busy sides alternate.
  assign grant = head_valid[pointer] ? pointer : !pointer;
  assign o_inject_valid = |head_valid;
  assign o_inject_data = head[grant];
  assign accept = o_inject_valid && i_inject_ready;

  always_ff @(posedge i_clk or negedge i_rst_n) begin
    if (!i_rst_n) begin
      pointer <= 1'b0;
      o_injected <= 1'b0;
    end else begin
      if (accept) begin
        pointer <= !grant;
      end
      o_injected <= accept;
    end
  end

endmodule
