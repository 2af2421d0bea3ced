// Top level of the spike router fabric.
module spike_fabric (
  input  logic        i_clk,
  input  logic        i_rst_n,
  output logic        o_aclk,
  input  logic        i_tick,
  input  logic        i_scan_en,
  input  logic        i_test_mode,
  input  logic [3:0]  i_scan_in,
  output logic [3:0]  o_scan_out,

  // NORTH CORES
  input  logic        i_core_n0_fire_valid,
  input  logic [7:0]  i_core_n0_fire_index,
  output logic        o_core_n0_fire_ready,
  output logic        o_core_n0_deliver_valid,
  output logic [7:0]  o_core_n0_deliver_axon,
  output logic [3:0]  o_core_n0_deliver_tick,
  input  logic        i_core_n0_deliver_ready,
  input  logic        i_core_n1_fire_valid,
  input  logic [7:0]  i_core_n1_fire_index,
  output logic        o_core_n1_fire_ready,
  output logic        o_core_n1_deliver_valid,
  output logic [7:0]  o_core_n1_deliver_axon,
  output logic [3:0]  o_core_n1_deliver_tick,
  input  logic        i_core_n1_deliver_ready,
  input  logic        i_core_n2_fire_valid,
  input  logic [7:0]  i_core_n2_fire_index,
  output logic        o_core_n2_fire_ready,
  output logic        o_core_n2_deliver_valid,
  output logic [7:0]  o_core_n2_deliver_axon,
  output logic [3:0]  o_core_n2_deliver_tick,
  input  logic        i_core_n2_deliver_ready,
  input  logic        i_core_n3_fire_valid,
  input  logic [7:0]  i_core_n3_fire_index,
  output logic        o_core_n3_fire_ready,
  output logic        o_core_n3_deliver_valid,
  output logic [7:0]  o_core_n3_deliver_axon,
  output logic [3:0]  o_core_n3_deliver_tick,
  input  logic        i_core_n3_deliver_ready,
  input  logic        i_core_n4_fire_valid,
  input  logic [7:0]  i_core_n4_fire_index,
  output logic        o_core_n4_fire_ready,
  output logic        o_core_n4_deliver_valid,
  output logic [7:0]  o_core_n4_deliver_axon,
  output logic [3:0]  o_core_n4_deliver_tick,
  input  logic        i_core_n4_deliver_ready,
  input  logic        i_core_n5_fire_valid,
  input  logic [7:0]  i_core_n5_fire_index,
  output logic        o_core_n5_fire_ready,
  output logic        o_core_n5_deliver_valid,
  output logic [7:0]  o_core_n5_deliver_axon,
  output logic [3:0]  o_core_n5_deliver_tick,
  input  logic        i_core_n5_deliver_ready,
  input  logic        i_core_n6_fire_valid,
  input  logic [7:0]  i_core_n6_fire_index,
  output logic        o_core_n6_fire_ready,
  output logic        o_core_n6_deliver_valid,
  output logic [7:0]  o_core_n6_deliver_axon,
  output logic [3:0]  o_core_n6_deliver_tick,
  input  logic        i_core_n6_deliver_ready,
  input  logic        i_core_n7_fire_valid,
  input  logic [7:0]  i_core_n7_fire_index,
  output logic        o_core_n7_fire_ready,
  output logic        o_core_n7_deliver_valid,
  output logic [7:0]  o_core_n7_deliver_axon,
  output logic [3:0]  o_core_n7_deliver_tick,
  input  logic        i_core_n7_deliver_ready,

  // SOUTH CORES
  input  logic        i_core_s0_fire_valid,
  input  logic [7:0]  i_core_s0_fire_index,
  output logic        o_core_s0_fire_ready,
  output logic        o_core_s0_deliver_valid,
  output logic [7:0]  o_core_s0_deliver_axon,
  output logic [3:0]  o_core_s0_deliver_tick,
  input  logic        i_core_s0_deliver_ready,
  input  logic        i_core_s1_fire_valid,
  input  logic [7:0]  i_core_s1_fire_index,
  output logic        o_core_s1_fire_ready,
  output logic        o_core_s1_deliver_valid,
  output logic [7:0]  o_core_s1_deliver_axon,
  output logic [3:0]  o_core_s1_deliver_tick,
  input  logic        i_core_s1_deliver_ready,
  input  logic        i_core_s2_fire_valid,
  input  logic [7:0]  i_core_s2_fire_index,
  output logic        o_core_s2_fire_ready,
  output logic        o_core_s2_deliver_valid,
  output logic [7:0]  o_core_s2_deliver_axon,
  output logic [3:0]  o_core_s2_deliver_tick,
  input  logic        i_core_s2_deliver_ready,
  input  logic        i_core_s3_fire_valid,
  input  logic [7:0]  i_core_s3_fire_index,
  output logic        o_core_s3_fire_ready,
  output logic        o_core_s3_deliver_valid,
  output logic [7:0]  o_core_s3_deliver_axon,
  output logic [3:0]  o_core_s3_deliver_tick,
  input  logic        i_core_s3_deliver_ready,
  input  logic        i_core_s4_fire_valid,
  input  logic [7:0]  i_core_s4_fire_index,
  output logic        o_core_s4_fire_ready,
  output logic        o_core_s4_deliver_valid,
  output logic [7:0]  o_core_s4_deliver_axon,
  output logic [3:0]  o_core_s4_deliver_tick,
  input  logic        i_core_s4_deliver_ready,
  input  logic        i_core_s5_fire_valid,
  input  logic [7:0]  i_core_s5_fire_index,
  output logic        o_core_s5_fire_ready,
  output logic        o_core_s5_deliver_valid,
  output logic [7:0]  o_core_s5_deliver_axon,
  output logic [3:0]  o_core_s5_deliver_tick,
  input  logic        i_core_s5_deliver_ready,
  input  logic        i_core_s6_fire_valid,
  input  logic [7:0]  i_core_s6_fire_index,
  output logic        o_core_s6_fire_ready,
  output logic        o_core_s6_deliver_valid,
  output logic [7:0]  o_core_s6_deliver_axon,
  output logic [3:0]  o_core_s6_deliver_tick,
  input  logic        i_core_s6_deliver_ready,
  input  logic        i_core_s7_fire_valid,
  input  logic [7:0]  i_core_s7_fire_index,
  output logic        o_core_s7_fire_ready,
  output logic        o_core_s7_deliver_valid,
  output logic [7:0]  o_core_s7_deliver_axon,
  output logic [3:0]  o_core_s7_deliver_tick,
  input  logic        i_core_s7_deliver_ready,

  // AXI4-LITE
  input  logic        i_axi_awvalid,
  output logic        o_axi_awready,
  input  logic [15:0] i_axi_awaddr,
  input  logic        i_axi_wvalid,
  output logic        o_axi_wready,
  input  logic [31:0] i_axi_wdata,
  input  logic [3:0]  i_axi_wstrb,
  output logic        o_axi_bvalid,
  input  logic        i_axi_bready,
  output logic [1:0]  o_axi_bresp,
  input  logic        i_axi_arvalid,
  output logic        o_axi_arready,
  input  logic [15:0] i_axi_araddr,
  output logic        o_axi_rvalid,
  input  logic        i_axi_rready,
  output logic [31:0] o_axi_rdata,
  output logic [1:0]  o_axi_rresp,

  // LANE PINS
  output logic        o_lane0_txp,
  output logic        o_lane0_txn,
  input  logic        i_lane0_rxp,
  input  logic        i_lane0_rxn,
  output logic        o_lane1_txp,
  output logic        o_lane1_txn,
  input  logic        i_lane1_rxp,
  input  logic        i_lane1_rxn,
  output logic        o_lane2_txp,
  output logic        o_lane2_txn,
  input  logic        i_lane2_rxp,
  input  logic        i_lane2_rxn,
  output logic        o_lane3_txp,
  output logic        o_lane3_txn,
  input  logic        i_lane3_rxp,
  input  logic        i_lane3_rxn
);

  // CLOCK AND RESET
  // The AXI clock's phase flop takes the synchronized reset synchronously, every other flop
  // asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  logic                  rst_n_sync;
  /* verilator lint_on SYNCASYNCNET */
  logic                  clk_axi;
  logic                  axi_phase;

  // TICK
  logic [3:0]            tick_now;
  logic [31:0]           tick_count;

  // CONTROL AND EVENTS
  logic [3:0]            inject_enable;
  logic [3:0]            prbs_mode;
  logic [3:0]            prbs_lock;
  logic [3:0]            injected;
  logic [3:0][1:0]       discarded;           // north and south side of each router
  logic [3:0]            router_dropped;
  logic [1:0]            split_dropped;
  logic [3:0]            crc_error;
  logic [3:0]            rx_dropped;
  logic [3:0]            tx_dropped;
  logic [3:0][3:0]       prbs_errors;

  // AXI REQUESTS
  logic                  request;
  logic                  request_write;
  logic [13:0]           request_address;
  logic [31:0]           request_data;
  logic [3:0]            request_strobe;
  logic                  response;
  logic                  response_error;
  logic [31:0]           response_data;

  // TABLES
  // Table t belongs to router t/2, north side for even t.
  logic [7:0]            table_request;
  logic                  table_write;
  logic [8:0]            table_address;
  logic [31:0]           table_write_data;
  logic [3:0]            table_mask;
  logic [7:0]            table_done;
  logic [7:0][31:0]      table_read_data;
  logic [7:0]            table_csb1;
  logic [7:0][8:0]       table_addr1;
  logic [7:0][31:0]      table_dout1;

  // LOOKUP SIDES AND INJECT MERGES
  // Side t is the lookup side of table t. Q credits per side (specification, Injection).
  localparam int INJECT_CREDITS = 4;
  logic [7:0]            side_entry_valid;
  logic [7:0][31:0]      side_entry;
  logic [7:0]            side_credit;

  // ROUTER INJECT INPUTS
  logic [3:0]            inject_valid;
  logic [3:0][31:0]      inject_data;
  logic [3:0]            inject_ready;

  // MESH BETWEEN NEIGHBOURS
  // Index r joins router r and router r+1.
  logic [2:0]            eastward_valid;
  logic [2:0][31:0]      eastward_data;
  logic [2:0]            eastward_ready;
  logic [2:0]            westward_valid;
  logic [2:0][31:0]      westward_data;
  logic [2:0]            westward_ready;

  // EDGE PORTS OF THE ROUTERS
  logic [3:0]            north_out_valid;
  logic [3:0][31:0]      north_out_data;
  logic [3:0]            north_out_ready;
  logic [3:0]            north_in_valid;
  logic [3:0][31:0]      north_in_data;
  logic [3:0]            north_in_ready;
  logic [3:0]            south_out_valid;
  logic [3:0][31:0]      south_out_data;
  logic [3:0]            south_out_ready;
  logic [3:0]            south_in_valid;
  logic [3:0][31:0]      south_in_data;
  logic [3:0]            south_in_ready;

  // MERGE TREES
  // Index 0 is the leaf of routers 0 and 1, index 1 the leaf of routers 2 and 3.
  logic [1:0]            north_leaf_valid;
  logic [1:0][31:0]      north_leaf_data;
  logic [1:0]            north_leaf_ready;
  logic [1:0]            south_leaf_valid;
  logic [1:0][31:0]      south_leaf_data;
  logic [1:0]            south_leaf_ready;

  // WEST LINK SLICES
  // Outbound, index 0 leaves router 0 and index 1 joins the two slices. Inbound, index 0 joins
  // the two slices and index 1 enters router 0.
  logic [1:0]            west_link_tx_valid;
  logic [1:0][31:0]      west_link_tx_data;
  logic [1:0]            west_link_tx_ready;
  logic [1:0]            west_link_rx_valid;
  logic [1:0][31:0]      west_link_rx_data;
  logic [1:0]            west_link_rx_ready;

  // LANES
  // Lane 0 is the west link, 1 the north merge, 2 the south merge and 3 the east link.
  logic [3:0]            lane_tx_valid;
  logic [3:0][31:0]      lane_tx_data;
  logic [3:0]            lane_tx_ready;
  logic [3:0]            lane_rx_valid;
  logic [3:0][31:0]      lane_rx_data;
  logic [3:0]            lane_rx_ready;
  logic [3:0][7:0]       phy_tx_data;
  logic [3:0][7:0]       phy_rx_data;

  // SCAN
  logic [4:0][3:0]       scan_chain;

  // RESET SYNCHRONIZER
  reset_sync u_reset_sync (
    .i_clk       (i_clk),
    .i_rst_n     (i_rst_n),
    .i_test_mode (i_test_mode),
    .o_rst_n     (rst_n_sync)
  );

  // AXI CLOCK
  axi_clock u_axi_clock (
    .i_clk     (i_clk),
    .i_rst_n   (rst_n_sync),
    .i_scan_en (i_scan_en),
    .o_phase   (axi_phase),
    .o_clk_axi (clk_axi)
  );

  assign o_aclk = clk_axi;

  // TICK CONTROL
  tick_control u_tick_control (
    .i_clk        (i_clk),
    .i_rst_n      (rst_n_sync),
    .i_tick       (i_tick),
    .o_tick_now   (tick_now),
    .o_tick_count (tick_count)
  );

  // AXI SLAVE
  axi_slave u_axi_slave (
    .i_clk_axi         (clk_axi),
    .i_rst_n           (rst_n_sync),
    .i_axi_awvalid     (i_axi_awvalid),
    .o_axi_awready     (o_axi_awready),
    .i_axi_awaddr      (i_axi_awaddr),
    .i_axi_wvalid      (i_axi_wvalid),
    .o_axi_wready      (o_axi_wready),
    .i_axi_wdata       (i_axi_wdata),
    .i_axi_wstrb       (i_axi_wstrb),
    .o_axi_bvalid      (o_axi_bvalid),
    .i_axi_bready      (i_axi_bready),
    .o_axi_bresp       (o_axi_bresp),
    .i_axi_arvalid     (i_axi_arvalid),
    .o_axi_arready     (o_axi_arready),
    .i_axi_araddr      (i_axi_araddr),
    .o_axi_rvalid      (o_axi_rvalid),
    .i_axi_rready      (i_axi_rready),
    .o_axi_rdata       (o_axi_rdata),
    .o_axi_rresp       (o_axi_rresp),
    .o_request         (request),
    .o_request_write   (request_write),
    .o_request_address (request_address),
    .o_request_data    (request_data),
    .o_request_strobe  (request_strobe),
    .i_response        (response),
    .i_response_error  (response_error),
    .i_response_data   (response_data)
  );

  // REGISTER FILE
  register_file u_register_file (
    .i_clk             (i_clk),
    .i_rst_n           (rst_n_sync),
    .i_axi_phase       (axi_phase),
    .i_request         (request),
    .i_request_write   (request_write),
    .i_request_address (request_address),
    .i_request_data    (request_data),
    .i_request_strobe  (request_strobe),
    .o_response        (response),
    .o_response_error  (response_error),
    .o_response_data   (response_data),
    .o_table_request   (table_request),
    .o_table_write     (table_write),
    .o_table_address   (table_address),
    .o_table_data      (table_write_data),
    .o_table_mask      (table_mask),
    .i_table_done      (table_done),
    .i_table_data      (table_read_data),
    .o_inject_enable   (inject_enable),
    .o_prbs_mode       (prbs_mode),
    .i_prbs_lock       (prbs_lock),
    .i_tick_now        (tick_now),
    .i_tick_count      (tick_count),
    .i_injected        (injected),
    .i_discarded       (discarded),
    .i_router_dropped  (router_dropped),
    .i_split_dropped   (split_dropped),
    .i_crc_error       (crc_error),
    .i_rx_dropped      (rx_dropped),
    .i_tx_dropped      (tx_dropped),
    .i_prbs_errors     (prbs_errors)
  );

  // ROUTING TABLES
  table_memory u_table0 (
    .i_clk            (i_clk),
    .i_rst_n          (rst_n_sync),
    .i_access_request (table_request[0]),
    .i_access_write   (table_write),
    .i_access_address (table_address),
    .i_access_data    (table_write_data),
    .i_access_mask    (table_mask),
    .o_access_done    (table_done[0]),
    .o_access_data    (table_read_data[0]),
    .i_csb1           (table_csb1[0]),
    .i_addr1          (table_addr1[0]),
    .o_dout1          (table_dout1[0])
  );

  table_memory u_table1 (
    .i_clk            (i_clk),
    .i_rst_n          (rst_n_sync),
    .i_access_request (table_request[1]),
    .i_access_write   (table_write),
    .i_access_address (table_address),
    .i_access_data    (table_write_data),
    .i_access_mask    (table_mask),
    .o_access_done    (table_done[1]),
    .o_access_data    (table_read_data[1]),
    .i_csb1           (table_csb1[1]),
    .i_addr1          (table_addr1[1]),
    .o_dout1          (table_dout1[1])
  );

  table_memory u_table2 (
    .i_clk            (i_clk),
    .i_rst_n          (rst_n_sync),
    .i_access_request (table_request[2]),
    .i_access_write   (table_write),
    .i_access_address (table_address),
    .i_access_data    (table_write_data),
    .i_access_mask    (table_mask),
    .o_access_done    (table_done[2]),
    .o_access_data    (table_read_data[2]),
    .i_csb1           (table_csb1[2]),
    .i_addr1          (table_addr1[2]),
    .o_dout1          (table_dout1[2])
  );

  table_memory u_table3 (
    .i_clk            (i_clk),
    .i_rst_n          (rst_n_sync),
    .i_access_request (table_request[3]),
    .i_access_write   (table_write),
    .i_access_address (table_address),
    .i_access_data    (table_write_data),
    .i_access_mask    (table_mask),
    .o_access_done    (table_done[3]),
    .o_access_data    (table_read_data[3]),
    .i_csb1           (table_csb1[3]),
    .i_addr1          (table_addr1[3]),
    .o_dout1          (table_dout1[3])
  );

  table_memory u_table4 (
    .i_clk            (i_clk),
    .i_rst_n          (rst_n_sync),
    .i_access_request (table_request[4]),
    .i_access_write   (table_write),
    .i_access_address (table_address),
    .i_access_data    (table_write_data),
    .i_access_mask    (table_mask),
    .o_access_done    (table_done[4]),
    .o_access_data    (table_read_data[4]),
    .i_csb1           (table_csb1[4]),
    .i_addr1          (table_addr1[4]),
    .o_dout1          (table_dout1[4])
  );

  table_memory u_table5 (
    .i_clk            (i_clk),
    .i_rst_n          (rst_n_sync),
    .i_access_request (table_request[5]),
    .i_access_write   (table_write),
    .i_access_address (table_address),
    .i_access_data    (table_write_data),
    .i_access_mask    (table_mask),
    .o_access_done    (table_done[5]),
    .o_access_data    (table_read_data[5]),
    .i_csb1           (table_csb1[5]),
    .i_addr1          (table_addr1[5]),
    .o_dout1          (table_dout1[5])
  );

  table_memory u_table6 (
    .i_clk            (i_clk),
    .i_rst_n          (rst_n_sync),
    .i_access_request (table_request[6]),
    .i_access_write   (table_write),
    .i_access_address (table_address),
    .i_access_data    (table_write_data),
    .i_access_mask    (table_mask),
    .o_access_done    (table_done[6]),
    .o_access_data    (table_read_data[6]),
    .i_csb1           (table_csb1[6]),
    .i_addr1          (table_addr1[6]),
    .o_dout1          (table_dout1[6])
  );

  table_memory u_table7 (
    .i_clk            (i_clk),
    .i_rst_n          (rst_n_sync),
    .i_access_request (table_request[7]),
    .i_access_write   (table_write),
    .i_access_address (table_address),
    .i_access_data    (table_write_data),
    .i_access_mask    (table_mask),
    .o_access_done    (table_done[7]),
    .o_access_data    (table_read_data[7]),
    .i_csb1           (table_csb1[7]),
    .i_addr1          (table_addr1[7]),
    .o_dout1          (table_dout1[7])
  );

  // LOOKUP SIDES
  // Side t serves table t: the north side of router t/2 for even t, the south side for odd t.
  lookup_side #(
    .CREDITS (INJECT_CREDITS)
  ) u_lookup0 (
    .i_clk            (i_clk),
    .i_rst_n          (rst_n_sync),
    .i_enable         (inject_enable[0]),
    .i_tick_now       (tick_now),
    .i_fire_valid     ({i_core_n1_fire_valid, i_core_n0_fire_valid}),
    .i_fire_index     ({i_core_n1_fire_index, i_core_n0_fire_index}),
    .o_fire_ready     ({o_core_n1_fire_ready, o_core_n0_fire_ready}),
    .i_access_request (table_request[0]),
    .i_access_write   (table_write),
    .i_access_address (table_address),
    .o_csb1           (table_csb1[0]),
    .o_addr1          (table_addr1[0]),
    .i_dout1          (table_dout1[0]),
    .o_entry_valid    (side_entry_valid[0]),
    .o_entry          (side_entry[0]),
    .i_credit         (side_credit[0]),
    .o_discarded      (discarded[0][0])
  );

  lookup_side #(
    .CREDITS (INJECT_CREDITS)
  ) u_lookup1 (
    .i_clk            (i_clk),
    .i_rst_n          (rst_n_sync),
    .i_enable         (inject_enable[0]),
    .i_tick_now       (tick_now),
    .i_fire_valid     ({i_core_s1_fire_valid, i_core_s0_fire_valid}),
    .i_fire_index     ({i_core_s1_fire_index, i_core_s0_fire_index}),
    .o_fire_ready     ({o_core_s1_fire_ready, o_core_s0_fire_ready}),
    .i_access_request (table_request[1]),
    .i_access_write   (table_write),
    .i_access_address (table_address),
    .o_csb1           (table_csb1[1]),
    .o_addr1          (table_addr1[1]),
    .i_dout1          (table_dout1[1]),
    .o_entry_valid    (side_entry_valid[1]),
    .o_entry          (side_entry[1]),
    .i_credit         (side_credit[1]),
    .o_discarded      (discarded[0][1])
  );

  lookup_side #(
    .CREDITS (INJECT_CREDITS)
  ) u_lookup2 (
    .i_clk            (i_clk),
    .i_rst_n          (rst_n_sync),
    .i_enable         (inject_enable[1]),
    .i_tick_now       (tick_now),
    .i_fire_valid     ({i_core_n3_fire_valid, i_core_n2_fire_valid}),
    .i_fire_index     ({i_core_n3_fire_index, i_core_n2_fire_index}),
    .o_fire_ready     ({o_core_n3_fire_ready, o_core_n2_fire_ready}),
    .i_access_request (table_request[2]),
    .i_access_write   (table_write),
    .i_access_address (table_address),
    .o_csb1           (table_csb1[2]),
    .o_addr1          (table_addr1[2]),
    .i_dout1          (table_dout1[2]),
    .o_entry_valid    (side_entry_valid[2]),
    .o_entry          (side_entry[2]),
    .i_credit         (side_credit[2]),
    .o_discarded      (discarded[1][0])
  );

  lookup_side #(
    .CREDITS (INJECT_CREDITS)
  ) u_lookup3 (
    .i_clk            (i_clk),
    .i_rst_n          (rst_n_sync),
    .i_enable         (inject_enable[1]),
    .i_tick_now       (tick_now),
    .i_fire_valid     ({i_core_s3_fire_valid, i_core_s2_fire_valid}),
    .i_fire_index     ({i_core_s3_fire_index, i_core_s2_fire_index}),
    .o_fire_ready     ({o_core_s3_fire_ready, o_core_s2_fire_ready}),
    .i_access_request (table_request[3]),
    .i_access_write   (table_write),
    .i_access_address (table_address),
    .o_csb1           (table_csb1[3]),
    .o_addr1          (table_addr1[3]),
    .i_dout1          (table_dout1[3]),
    .o_entry_valid    (side_entry_valid[3]),
    .o_entry          (side_entry[3]),
    .i_credit         (side_credit[3]),
    .o_discarded      (discarded[1][1])
  );

  lookup_side #(
    .CREDITS (INJECT_CREDITS)
  ) u_lookup4 (
    .i_clk            (i_clk),
    .i_rst_n          (rst_n_sync),
    .i_enable         (inject_enable[2]),
    .i_tick_now       (tick_now),
    .i_fire_valid     ({i_core_n5_fire_valid, i_core_n4_fire_valid}),
    .i_fire_index     ({i_core_n5_fire_index, i_core_n4_fire_index}),
    .o_fire_ready     ({o_core_n5_fire_ready, o_core_n4_fire_ready}),
    .i_access_request (table_request[4]),
    .i_access_write   (table_write),
    .i_access_address (table_address),
    .o_csb1           (table_csb1[4]),
    .o_addr1          (table_addr1[4]),
    .i_dout1          (table_dout1[4]),
    .o_entry_valid    (side_entry_valid[4]),
    .o_entry          (side_entry[4]),
    .i_credit         (side_credit[4]),
    .o_discarded      (discarded[2][0])
  );

  lookup_side #(
    .CREDITS (INJECT_CREDITS)
  ) u_lookup5 (
    .i_clk            (i_clk),
    .i_rst_n          (rst_n_sync),
    .i_enable         (inject_enable[2]),
    .i_tick_now       (tick_now),
    .i_fire_valid     ({i_core_s5_fire_valid, i_core_s4_fire_valid}),
    .i_fire_index     ({i_core_s5_fire_index, i_core_s4_fire_index}),
    .o_fire_ready     ({o_core_s5_fire_ready, o_core_s4_fire_ready}),
    .i_access_request (table_request[5]),
    .i_access_write   (table_write),
    .i_access_address (table_address),
    .o_csb1           (table_csb1[5]),
    .o_addr1          (table_addr1[5]),
    .i_dout1          (table_dout1[5]),
    .o_entry_valid    (side_entry_valid[5]),
    .o_entry          (side_entry[5]),
    .i_credit         (side_credit[5]),
    .o_discarded      (discarded[2][1])
  );

  lookup_side #(
    .CREDITS (INJECT_CREDITS)
  ) u_lookup6 (
    .i_clk            (i_clk),
    .i_rst_n          (rst_n_sync),
    .i_enable         (inject_enable[3]),
    .i_tick_now       (tick_now),
    .i_fire_valid     ({i_core_n7_fire_valid, i_core_n6_fire_valid}),
    .i_fire_index     ({i_core_n7_fire_index, i_core_n6_fire_index}),
    .o_fire_ready     ({o_core_n7_fire_ready, o_core_n6_fire_ready}),
    .i_access_request (table_request[6]),
    .i_access_write   (table_write),
    .i_access_address (table_address),
    .o_csb1           (table_csb1[6]),
    .o_addr1          (table_addr1[6]),
    .i_dout1          (table_dout1[6]),
    .o_entry_valid    (side_entry_valid[6]),
    .o_entry          (side_entry[6]),
    .i_credit         (side_credit[6]),
    .o_discarded      (discarded[3][0])
  );

  lookup_side #(
    .CREDITS (INJECT_CREDITS)
  ) u_lookup7 (
    .i_clk            (i_clk),
    .i_rst_n          (rst_n_sync),
    .i_enable         (inject_enable[3]),
    .i_tick_now       (tick_now),
    .i_fire_valid     ({i_core_s7_fire_valid, i_core_s6_fire_valid}),
    .i_fire_index     ({i_core_s7_fire_index, i_core_s6_fire_index}),
    .o_fire_ready     ({o_core_s7_fire_ready, o_core_s6_fire_ready}),
    .i_access_request (table_request[7]),
    .i_access_write   (table_write),
    .i_access_address (table_address),
    .o_csb1           (table_csb1[7]),
    .o_addr1          (table_addr1[7]),
    .i_dout1          (table_dout1[7]),
    .o_entry_valid    (side_entry_valid[7]),
    .o_entry          (side_entry[7]),
    .i_credit         (side_credit[7]),
    .o_discarded      (discarded[3][1])
  );

  // INJECT MERGES
  // Merge r takes the entries of sides 2r (north) and 2r+1 (south) into router r.
  inject_merge #(
    .CREDITS (INJECT_CREDITS)
  ) u_inject0 (
    .i_clk            (i_clk),
    .i_rst_n          (rst_n_sync),
    .i_entry_valid    (side_entry_valid[1:0]),
    .i_entry          (side_entry[1:0]),
    .o_credit         (side_credit[1:0]),
    .o_inject_valid   (inject_valid[0]),
    .o_inject_data    (inject_data[0]),
    .i_inject_ready   (inject_ready[0]),
    .o_injected       (injected[0])
  );

  inject_merge #(
    .CREDITS (INJECT_CREDITS)
  ) u_inject1 (
    .i_clk            (i_clk),
    .i_rst_n          (rst_n_sync),
    .i_entry_valid    (side_entry_valid[3:2]),
    .i_entry          (side_entry[3:2]),
    .o_credit         (side_credit[3:2]),
    .o_inject_valid   (inject_valid[1]),
    .o_inject_data    (inject_data[1]),
    .i_inject_ready   (inject_ready[1]),
    .o_injected       (injected[1])
  );

  inject_merge #(
    .CREDITS (INJECT_CREDITS)
  ) u_inject2 (
    .i_clk            (i_clk),
    .i_rst_n          (rst_n_sync),
    .i_entry_valid    (side_entry_valid[5:4]),
    .i_entry          (side_entry[5:4]),
    .o_credit         (side_credit[5:4]),
    .o_inject_valid   (inject_valid[2]),
    .o_inject_data    (inject_data[2]),
    .i_inject_ready   (inject_ready[2]),
    .o_injected       (injected[2])
  );

  inject_merge #(
    .CREDITS (INJECT_CREDITS)
  ) u_inject3 (
    .i_clk            (i_clk),
    .i_rst_n          (rst_n_sync),
    .i_entry_valid    (side_entry_valid[7:6]),
    .i_entry          (side_entry[7:6]),
    .o_credit         (side_credit[7:6]),
    .o_inject_valid   (inject_valid[3]),
    .o_inject_data    (inject_data[3]),
    .i_inject_ready   (inject_ready[3]),
    .o_injected       (injected[3])
  );

  // ROUTERS
  // Scan chain k runs through u_router0 to u_router3 in order. The top's own flops are stitched
  // in front of u_router0 after placement.
  assign scan_chain[0] = i_scan_in;
  assign o_scan_out = scan_chain[4];

  spike_router u_router0 (
    .i_clk             (i_clk),
    .i_rst_n           (rst_n_sync),
    .i_scan_en         (i_scan_en),
    .i_test_mode       (i_test_mode),
    .i_scan_in         (scan_chain[0]),
    .o_scan_out        (scan_chain[1]),
    .i_north_in_valid  (north_in_valid[0]),
    .i_north_in_data   (north_in_data[0]),
    .o_north_in_ready  (north_in_ready[0]),
    .i_south_in_valid  (south_in_valid[0]),
    .i_south_in_data   (south_in_data[0]),
    .o_south_in_ready  (south_in_ready[0]),
    .i_east_in_valid   (westward_valid[0]),
    .i_east_in_data    (westward_data[0]),
    .o_east_in_ready   (westward_ready[0]),
    .i_west_in_valid   (west_link_rx_valid[1]),
    .i_west_in_data    (west_link_rx_data[1]),
    .o_west_in_ready   (west_link_rx_ready[1]),
    .i_inject_in_valid (inject_valid[0]),
    .i_inject_in_data  (inject_data[0]),
    .o_inject_in_ready (inject_ready[0]),
    .o_north_out_valid (north_out_valid[0]),
    .o_north_out_data  (north_out_data[0]),
    .i_north_out_ready (north_out_ready[0]),
    .o_south_out_valid (south_out_valid[0]),
    .o_south_out_data  (south_out_data[0]),
    .i_south_out_ready (south_out_ready[0]),
    .o_east_out_valid  (eastward_valid[0]),
    .o_east_out_data   (eastward_data[0]),
    .i_east_out_ready  (eastward_ready[0]),
    .o_west_out_valid  (west_link_tx_valid[0]),
    .o_west_out_data   (west_link_tx_data[0]),
    .i_west_out_ready  (west_link_tx_ready[0]),
    .o_deliver0_valid  (o_core_n0_deliver_valid),
    .o_deliver0_axon   (o_core_n0_deliver_axon),
    .o_deliver0_tick   (o_core_n0_deliver_tick),
    .i_deliver0_ready  (i_core_n0_deliver_ready),
    .o_deliver1_valid  (o_core_n1_deliver_valid),
    .o_deliver1_axon   (o_core_n1_deliver_axon),
    .o_deliver1_tick   (o_core_n1_deliver_tick),
    .i_deliver1_ready  (i_core_n1_deliver_ready),
    .o_deliver2_valid  (o_core_s0_deliver_valid),
    .o_deliver2_axon   (o_core_s0_deliver_axon),
    .o_deliver2_tick   (o_core_s0_deliver_tick),
    .i_deliver2_ready  (i_core_s0_deliver_ready),
    .o_deliver3_valid  (o_core_s1_deliver_valid),
    .o_deliver3_axon   (o_core_s1_deliver_axon),
    .o_deliver3_tick   (o_core_s1_deliver_tick),
    .i_deliver3_ready  (i_core_s1_deliver_ready),
    .o_drop_valid      (router_dropped[0])
  );

  spike_router u_router1 (
    .i_clk             (i_clk),
    .i_rst_n           (rst_n_sync),
    .i_scan_en         (i_scan_en),
    .i_test_mode       (i_test_mode),
    .i_scan_in         (scan_chain[1]),
    .o_scan_out        (scan_chain[2]),
    .i_north_in_valid  (north_in_valid[1]),
    .i_north_in_data   (north_in_data[1]),
    .o_north_in_ready  (north_in_ready[1]),
    .i_south_in_valid  (south_in_valid[1]),
    .i_south_in_data   (south_in_data[1]),
    .o_south_in_ready  (south_in_ready[1]),
    .i_east_in_valid   (westward_valid[1]),
    .i_east_in_data    (westward_data[1]),
    .o_east_in_ready   (westward_ready[1]),
    .i_west_in_valid   (eastward_valid[0]),
    .i_west_in_data    (eastward_data[0]),
    .o_west_in_ready   (eastward_ready[0]),
    .i_inject_in_valid (inject_valid[1]),
    .i_inject_in_data  (inject_data[1]),
    .o_inject_in_ready (inject_ready[1]),
    .o_north_out_valid (north_out_valid[1]),
    .o_north_out_data  (north_out_data[1]),
    .i_north_out_ready (north_out_ready[1]),
    .o_south_out_valid (south_out_valid[1]),
    .o_south_out_data  (south_out_data[1]),
    .i_south_out_ready (south_out_ready[1]),
    .o_east_out_valid  (eastward_valid[1]),
    .o_east_out_data   (eastward_data[1]),
    .i_east_out_ready  (eastward_ready[1]),
    .o_west_out_valid  (westward_valid[0]),
    .o_west_out_data   (westward_data[0]),
    .i_west_out_ready  (westward_ready[0]),
    .o_deliver0_valid  (o_core_n2_deliver_valid),
    .o_deliver0_axon   (o_core_n2_deliver_axon),
    .o_deliver0_tick   (o_core_n2_deliver_tick),
    .i_deliver0_ready  (i_core_n2_deliver_ready),
    .o_deliver1_valid  (o_core_n3_deliver_valid),
    .o_deliver1_axon   (o_core_n3_deliver_axon),
    .o_deliver1_tick   (o_core_n3_deliver_tick),
    .i_deliver1_ready  (i_core_n3_deliver_ready),
    .o_deliver2_valid  (o_core_s2_deliver_valid),
    .o_deliver2_axon   (o_core_s2_deliver_axon),
    .o_deliver2_tick   (o_core_s2_deliver_tick),
    .i_deliver2_ready  (i_core_s2_deliver_ready),
    .o_deliver3_valid  (o_core_s3_deliver_valid),
    .o_deliver3_axon   (o_core_s3_deliver_axon),
    .o_deliver3_tick   (o_core_s3_deliver_tick),
    .i_deliver3_ready  (i_core_s3_deliver_ready),
    .o_drop_valid      (router_dropped[1])
  );

  spike_router u_router2 (
    .i_clk             (i_clk),
    .i_rst_n           (rst_n_sync),
    .i_scan_en         (i_scan_en),
    .i_test_mode       (i_test_mode),
    .i_scan_in         (scan_chain[2]),
    .o_scan_out        (scan_chain[3]),
    .i_north_in_valid  (north_in_valid[2]),
    .i_north_in_data   (north_in_data[2]),
    .o_north_in_ready  (north_in_ready[2]),
    .i_south_in_valid  (south_in_valid[2]),
    .i_south_in_data   (south_in_data[2]),
    .o_south_in_ready  (south_in_ready[2]),
    .i_east_in_valid   (westward_valid[2]),
    .i_east_in_data    (westward_data[2]),
    .o_east_in_ready   (westward_ready[2]),
    .i_west_in_valid   (eastward_valid[1]),
    .i_west_in_data    (eastward_data[1]),
    .o_west_in_ready   (eastward_ready[1]),
    .i_inject_in_valid (inject_valid[2]),
    .i_inject_in_data  (inject_data[2]),
    .o_inject_in_ready (inject_ready[2]),
    .o_north_out_valid (north_out_valid[2]),
    .o_north_out_data  (north_out_data[2]),
    .i_north_out_ready (north_out_ready[2]),
    .o_south_out_valid (south_out_valid[2]),
    .o_south_out_data  (south_out_data[2]),
    .i_south_out_ready (south_out_ready[2]),
    .o_east_out_valid  (eastward_valid[2]),
    .o_east_out_data   (eastward_data[2]),
    .i_east_out_ready  (eastward_ready[2]),
    .o_west_out_valid  (westward_valid[1]),
    .o_west_out_data   (westward_data[1]),
    .i_west_out_ready  (westward_ready[1]),
    .o_deliver0_valid  (o_core_n4_deliver_valid),
    .o_deliver0_axon   (o_core_n4_deliver_axon),
    .o_deliver0_tick   (o_core_n4_deliver_tick),
    .i_deliver0_ready  (i_core_n4_deliver_ready),
    .o_deliver1_valid  (o_core_n5_deliver_valid),
    .o_deliver1_axon   (o_core_n5_deliver_axon),
    .o_deliver1_tick   (o_core_n5_deliver_tick),
    .i_deliver1_ready  (i_core_n5_deliver_ready),
    .o_deliver2_valid  (o_core_s4_deliver_valid),
    .o_deliver2_axon   (o_core_s4_deliver_axon),
    .o_deliver2_tick   (o_core_s4_deliver_tick),
    .i_deliver2_ready  (i_core_s4_deliver_ready),
    .o_deliver3_valid  (o_core_s5_deliver_valid),
    .o_deliver3_axon   (o_core_s5_deliver_axon),
    .o_deliver3_tick   (o_core_s5_deliver_tick),
    .i_deliver3_ready  (i_core_s5_deliver_ready),
    .o_drop_valid      (router_dropped[2])
  );

  spike_router u_router3 (
    .i_clk             (i_clk),
    .i_rst_n           (rst_n_sync),
    .i_scan_en         (i_scan_en),
    .i_test_mode       (i_test_mode),
    .i_scan_in         (scan_chain[3]),
    .o_scan_out        (scan_chain[4]),
    .i_north_in_valid  (north_in_valid[3]),
    .i_north_in_data   (north_in_data[3]),
    .o_north_in_ready  (north_in_ready[3]),
    .i_south_in_valid  (south_in_valid[3]),
    .i_south_in_data   (south_in_data[3]),
    .o_south_in_ready  (south_in_ready[3]),
    .i_east_in_valid   (lane_rx_valid[3]),
    .i_east_in_data    (lane_rx_data[3]),
    .o_east_in_ready   (lane_rx_ready[3]),
    .i_west_in_valid   (eastward_valid[2]),
    .i_west_in_data    (eastward_data[2]),
    .o_west_in_ready   (eastward_ready[2]),
    .i_inject_in_valid (inject_valid[3]),
    .i_inject_in_data  (inject_data[3]),
    .o_inject_in_ready (inject_ready[3]),
    .o_north_out_valid (north_out_valid[3]),
    .o_north_out_data  (north_out_data[3]),
    .i_north_out_ready (north_out_ready[3]),
    .o_south_out_valid (south_out_valid[3]),
    .o_south_out_data  (south_out_data[3]),
    .i_south_out_ready (south_out_ready[3]),
    .o_east_out_valid  (lane_tx_valid[3]),
    .o_east_out_data   (lane_tx_data[3]),
    .i_east_out_ready  (lane_tx_ready[3]),
    .o_west_out_valid  (westward_valid[2]),
    .o_west_out_data   (westward_data[2]),
    .i_west_out_ready  (westward_ready[2]),
    .o_deliver0_valid  (o_core_n6_deliver_valid),
    .o_deliver0_axon   (o_core_n6_deliver_axon),
    .o_deliver0_tick   (o_core_n6_deliver_tick),
    .i_deliver0_ready  (i_core_n6_deliver_ready),
    .o_deliver1_valid  (o_core_n7_deliver_valid),
    .o_deliver1_axon   (o_core_n7_deliver_axon),
    .o_deliver1_tick   (o_core_n7_deliver_tick),
    .i_deliver1_ready  (i_core_n7_deliver_ready),
    .o_deliver2_valid  (o_core_s6_deliver_valid),
    .o_deliver2_axon   (o_core_s6_deliver_axon),
    .o_deliver2_tick   (o_core_s6_deliver_tick),
    .i_deliver2_ready  (i_core_s6_deliver_ready),
    .o_deliver3_valid  (o_core_s7_deliver_valid),
    .o_deliver3_axon   (o_core_s7_deliver_axon),
    .o_deliver3_tick   (o_core_s7_deliver_tick),
    .i_deliver3_ready  (i_core_s7_deliver_ready),
    .o_drop_valid      (router_dropped[3])
  );

  // NORTH MERGE TREE
  // The leaves write the source column into dx. The root sits at the boundary of routers 2 and 3.
  merge_slice #(
    .WRITE_COLUMN (1'b1),
    .WEST_COLUMN  (0),
    .EAST_COLUMN  (1)
  ) u_north_merge_leaf0 (
    .i_clk        (i_clk),
    .i_rst_n      (rst_n_sync),
    .i_west_valid (north_out_valid[0]),
    .i_west_data  (north_out_data[0]),
    .o_west_ready (north_out_ready[0]),
    .i_east_valid (north_out_valid[1]),
    .i_east_data  (north_out_data[1]),
    .o_east_ready (north_out_ready[1]),
    .o_valid      (north_leaf_valid[0]),
    .o_data       (north_leaf_data[0]),
    .i_ready      (north_leaf_ready[0])
  );

  merge_slice #(
    .WRITE_COLUMN (1'b1),
    .WEST_COLUMN  (2),
    .EAST_COLUMN  (3)
  ) u_north_merge_leaf1 (
    .i_clk        (i_clk),
    .i_rst_n      (rst_n_sync),
    .i_west_valid (north_out_valid[2]),
    .i_west_data  (north_out_data[2]),
    .o_west_ready (north_out_ready[2]),
    .i_east_valid (north_out_valid[3]),
    .i_east_data  (north_out_data[3]),
    .o_east_ready (north_out_ready[3]),
    .o_valid      (north_leaf_valid[1]),
    .o_data       (north_leaf_data[1]),
    .i_ready      (north_leaf_ready[1])
  );

  merge_slice #(
    .WRITE_COLUMN (1'b0)
  ) u_north_merge_root (
    .i_clk        (i_clk),
    .i_rst_n      (rst_n_sync),
    .i_west_valid (north_leaf_valid[0]),
    .i_west_data  (north_leaf_data[0]),
    .o_west_ready (north_leaf_ready[0]),
    .i_east_valid (north_leaf_valid[1]),
    .i_east_data  (north_leaf_data[1]),
    .o_east_ready (north_leaf_ready[1]),
    .o_valid      (lane_tx_valid[1]),
    .o_data       (lane_tx_data[1]),
    .i_ready      (lane_tx_ready[1])
  );

  // SOUTH MERGE TREE
  merge_slice #(
    .WRITE_COLUMN (1'b1),
    .WEST_COLUMN  (0),
    .EAST_COLUMN  (1)
  ) u_south_merge_leaf0 (
    .i_clk        (i_clk),
    .i_rst_n      (rst_n_sync),
    .i_west_valid (south_out_valid[0]),
    .i_west_data  (south_out_data[0]),
    .o_west_ready (south_out_ready[0]),
    .i_east_valid (south_out_valid[1]),
    .i_east_data  (south_out_data[1]),
    .o_east_ready (south_out_ready[1]),
    .o_valid      (south_leaf_valid[0]),
    .o_data       (south_leaf_data[0]),
    .i_ready      (south_leaf_ready[0])
  );

  merge_slice #(
    .WRITE_COLUMN (1'b1),
    .WEST_COLUMN  (2),
    .EAST_COLUMN  (3)
  ) u_south_merge_leaf1 (
    .i_clk        (i_clk),
    .i_rst_n      (rst_n_sync),
    .i_west_valid (south_out_valid[2]),
    .i_west_data  (south_out_data[2]),
    .o_west_ready (south_out_ready[2]),
    .i_east_valid (south_out_valid[3]),
    .i_east_data  (south_out_data[3]),
    .o_east_ready (south_out_ready[3]),
    .o_valid      (south_leaf_valid[1]),
    .o_data       (south_leaf_data[1]),
    .i_ready      (south_leaf_ready[1])
  );

  merge_slice #(
    .WRITE_COLUMN (1'b0)
  ) u_south_merge_root (
    .i_clk        (i_clk),
    .i_rst_n      (rst_n_sync),
    .i_west_valid (south_leaf_valid[0]),
    .i_west_data  (south_leaf_data[0]),
    .o_west_ready (south_leaf_ready[0]),
    .i_east_valid (south_leaf_valid[1]),
    .i_east_data  (south_leaf_data[1]),
    .o_east_ready (south_leaf_ready[1]),
    .o_valid      (lane_tx_valid[2]),
    .o_data       (lane_tx_data[2]),
    .i_ready      (lane_tx_ready[2])
  );

  // SPLITS
  split_unit u_north_split (
    .i_clk     (i_clk),
    .i_rst_n   (rst_n_sync),
    .i_valid   (lane_rx_valid[1]),
    .i_data    (lane_rx_data[1]),
    .o_ready   (lane_rx_ready[1]),
    .o_valid   (north_in_valid),
    .o_data    (north_in_data),
    .i_ready   (north_in_ready),
    .o_dropped (split_dropped[0])
  );

  split_unit u_south_split (
    .i_clk     (i_clk),
    .i_rst_n   (rst_n_sync),
    .i_valid   (lane_rx_valid[2]),
    .i_data    (lane_rx_data[2]),
    .o_ready   (lane_rx_ready[2]),
    .o_valid   (south_in_valid),
    .o_data    (south_in_data),
    .i_ready   (south_in_ready),
    .o_dropped (split_dropped[1])
  );

  // WEST LINK
  // Two registered slices in each direction carry the link of router 0 to the PHY corner.
  link_slice u_west_tx_slice0 (
    .i_clk   (i_clk),
    .i_rst_n (rst_n_sync),
    .i_valid (west_link_tx_valid[0]),
    .i_data  (west_link_tx_data[0]),
    .o_ready (west_link_tx_ready[0]),
    .o_valid (west_link_tx_valid[1]),
    .o_data  (west_link_tx_data[1]),
    .i_ready (west_link_tx_ready[1])
  );

  link_slice u_west_tx_slice1 (
    .i_clk   (i_clk),
    .i_rst_n (rst_n_sync),
    .i_valid (west_link_tx_valid[1]),
    .i_data  (west_link_tx_data[1]),
    .o_ready (west_link_tx_ready[1]),
    .o_valid (lane_tx_valid[0]),
    .o_data  (lane_tx_data[0]),
    .i_ready (lane_tx_ready[0])
  );

  link_slice u_west_rx_slice0 (
    .i_clk   (i_clk),
    .i_rst_n (rst_n_sync),
    .i_valid (lane_rx_valid[0]),
    .i_data  (lane_rx_data[0]),
    .o_ready (lane_rx_ready[0]),
    .o_valid (west_link_rx_valid[0]),
    .o_data  (west_link_rx_data[0]),
    .i_ready (west_link_rx_ready[0])
  );

  link_slice u_west_rx_slice1 (
    .i_clk   (i_clk),
    .i_rst_n (rst_n_sync),
    .i_valid (west_link_rx_valid[0]),
    .i_data  (west_link_rx_data[0]),
    .o_ready (west_link_rx_ready[0]),
    .o_valid (west_link_rx_valid[1]),
    .o_data  (west_link_rx_data[1]),
    .i_ready (west_link_rx_ready[1])
  );

  // LANES
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    link_lane u_lane (
      .i_clk          (i_clk),
      .i_rst_n        (rst_n_sync),
      .i_prbs_mode    (prbs_mode[lane]),
      .i_tx_valid     (lane_tx_valid[lane]),
      .i_tx_data      (lane_tx_data[lane]),
      .o_tx_ready     (lane_tx_ready[lane]),
      .o_phy_tx_data  (phy_tx_data[lane]),
      .i_phy_rx_data  (phy_rx_data[lane]),
      .o_rx_valid     (lane_rx_valid[lane]),
      .o_rx_data      (lane_rx_data[lane]),
      .i_rx_ready     (lane_rx_ready[lane]),
      .o_tx_dropped   (tx_dropped[lane]),
      .o_crc_error    (crc_error[lane]),
      .o_rx_dropped   (rx_dropped[lane]),
      .o_prbs_errors  (prbs_errors[lane]),
      .o_prbs_lock    (prbs_lock[lane])
    );
  end

  // LINK PHY
  link_phy u_phy (
    .clk       (i_clk),
    .tx_data_0 (phy_tx_data[0]),
    .tx_data_1 (phy_tx_data[1]),
    .tx_data_2 (phy_tx_data[2]),
    .tx_data_3 (phy_tx_data[3]),
    .rx_data_0 (phy_rx_data[0]),
    .rx_data_1 (phy_rx_data[1]),
    .rx_data_2 (phy_rx_data[2]),
    .rx_data_3 (phy_rx_data[3]),
    .txp_0     (o_lane0_txp),
    .txn_0     (o_lane0_txn),
    .txp_1     (o_lane1_txp),
    .txn_1     (o_lane1_txn),
    .txp_2     (o_lane2_txp),
    .txn_2     (o_lane2_txn),
    .txp_3     (o_lane3_txp),
    .txn_3     (o_lane3_txn),
    .rxp_0     (i_lane0_rxp),
    .rxn_0     (i_lane0_rxn),
    .rxp_1     (i_lane1_rxp),
    .rxn_1     (i_lane1_rxn),
    .rxp_2     (i_lane2_rxp),
    .rxn_2     (i_lane2_rxn),
    .rxp_3     (i_lane3_rxp),
    .rxn_3     (i_lane3_rxn)
  );

endmodule
