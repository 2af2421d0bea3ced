module spike_fabric_tb;

  import phy_model_pkg::*;

  // SIZES
  localparam int CORES           = 16;
  localparam int SLOTS           = 4096;   // eight tables of 512 entries, slot = table * 512 + entry
  localparam int LANE_RECORDS    = 2048;
  localparam int CRC_CASES       = 128;
  localparam int PRBS_WORDS      = 256;
  localparam int PRBS_PERIOD     = 127;
  localparam int SCRIPT_ENTRIES  = 2048;
  localparam int SCRIPT_FIRES    = 4096;
  localparam int SCRIPT_EXPECT   = 8192;
  localparam int SCRIPT_COUNTERS = 64;
  localparam int TIMED_EDGES     = 600;
  localparam int MESH_ENTRIES    = 512;
  localparam int MESH_FIRES      = 4096;
  localparam int MESH_PACKETS    = 4096;
  localparam int MESH_EXPECT     = 8192;

  // VECTOR FILES
  localparam string CASES                 = "tests/cases/";
  localparam string TABLE_FILE            = "tests/cases/bench_table.hex";
  localparam string TABLE_EXPECT_FILE     = "tests/cases/bench_table_expect.hex";
  localparam string ALTERNATE_FILE        = "tests/cases/bench_alternate.hex";
  localparam string ALTERNATE_EXPECT_FILE = "tests/cases/bench_alternate_expect.hex";
  localparam string LANE_FILE             = "tests/cases/bench_lane_in.hex";
  localparam string CRC_FILE              = "tests/cases/crc_cases.hex";
  localparam string PRBS_FILE             = "tests/cases/prbs_bytes.hex";
  localparam string TIMED_FILE            = "tests/cases/bench_timed.hex";
  localparam string TIMED_START_FILE      = "tests/cases/bench_timed_start.hex";
  localparam string MESH_TABLE_FILE       = "tests/cases/bench_mesh_table.hex";
  localparam string MESH_FIRES_FILE       = "tests/cases/bench_mesh_fires.hex";
  localparam string MESH_LANE_FILE        = "tests/cases/bench_mesh_lane_in.hex";
  localparam string MESH_EXPECT_FILE      = "tests/cases/bench_mesh_expect.hex";

  // NEURON RANGES OF THE BENCH IMAGE
  localparam int LOCAL_FIRST     = 0;      // deliveries in the firing router, every 16th off chip
  localparam int ROUTE_FIRST     = 32;     // 32 + k: delivery at north core 2k of router k
  localparam int ROUTE_NORTH     = 36;
  localparam int ROUTE_SOUTH     = 37;
  localparam int ROUTE_WEST      = 38;
  localparam int ROUTE_EAST      = 39;
  localparam int ROUTE_LAST      = 43;
  localparam int MULTICAST_FIRST = 48;
  localparam int MULTICAST_LAST  = 59;
  localparam int OPPOSING        = 64;
  localparam int STARVE_WEST     = 72;     // to deliveries 0 and 1 of the next router east
  localparam int STARVE_EAST     = 73;     // to delivery 0 of the next router west
  localparam int STARVE_INJECT   = 74;     // to delivery 1 of the firing router
  localparam int RANDOM_FIRST    = 80;
  localparam int RANDOM_LAST     = 95;
  localparam int TICK_FIRST      = 112;    // delays 0, 1 and 15, near and far
  localparam int TICK_LAST       = 118;
  localparam int CONFLICT        = 120;    // the alternate image holds the second entry
  localparam int UNUSED_ENTRY    = 121;    // enable 0
  localparam int MIXED_FIRST     = 128;    // every fourth one to lane 1
  localparam int MIXED_LAST      = 159;
  localparam int PAIR_LOCAL      = 176;    // 176 + c: delivery at core c of the firing router
  localparam int PAIR_EAST       = 180;    // the same at the router east
  localparam int PAIR_WEST       = 184;    // the same at the router west
  localparam int PAIR_LAST       = 187;

  // LANE RECORD GROUPS
  localparam int GROUP_LANES   = 1;
  localparam int GROUP_FRAMING = 2;
  localparam int GROUP_FILL    = 3;
  localparam int GROUP_PAIRS   = 4;

  // ROUTER INPUTS, IN PRIORITY ORDER
  localparam int INPUT_NORTH  = 0;
  localparam int INPUT_SOUTH  = 1;
  localparam int INPUT_EAST   = 2;
  localparam int INPUT_WEST   = 3;
  localparam int INPUT_INJECT = 4;

  // REGISTER MAP
  localparam logic [15:0] CTRL         = 16'h4000;
  localparam logic [15:0] STATUS       = 16'h4004;
  localparam logic [15:0] TICK_NOW     = 16'h4008;
  localparam logic [15:0] TICK_COUNT   = 16'h400C;
  localparam logic [15:0] INJECTED     = 16'h4010;
  localparam logic [15:0] DROPPED      = 16'h4020;
  localparam logic [15:0] SPLIT_DROP_N = 16'h4030;
  localparam logic [15:0] SPLIT_DROP_S = 16'h4034;
  localparam logic [15:0] CRC_ERRORS   = 16'h4040;
  localparam logic [15:0] RX_DROPPED   = 16'h4050;
  localparam logic [15:0] TX_DROPPED   = 16'h4060;
  localparam logic [15:0] PRBS_ERRORS  = 16'h4070;
  localparam logic [1:0]  OKAY         = 2'b00;
  localparam logic [1:0]  SLVERR       = 2'b10;

  // SPECIFIED TIMING
  localparam int LOCAL_LATENCY     = 5;    // fire handshake E0 to delivery handshake E5 + 2k
  localparam int HOP_CYCLES        = 2;
  localparam int LATENCY_LIMIT     = 12;
  localparam int MERGED_LANE       = 4;    // output buffer load to PHY capture, lanes 0 to 2
  localparam int DIRECT_LANE       = 2;    // lane 3
  localparam int LANE_LIMIT        = 5;
  localparam int MINIMUM_RESET     = 4;    // core cycles
  localparam int ACLK_RESTART      = 4;    // first o_aclk edge at R4
  localparam int TICK_TO_LOOKUP    = 3;    // a fire at E0 >= pulse edge + 3 is stamped with the new tick
  localparam int AXI_RESPONSE      = 5;    // clk_axi cycles from the request to bvalid or rvalid
  localparam int STARVATION_BOUND  = 100;  // fire to delivery of the starved multicast
  localparam int ERRORS_PER_FLIP   = 3;    // a wrong bit enters three checks of s(n+7) = s(n+1) xor s(n)
  localparam int TICK_COUNT_CARRY  = 1 << 17;

  // BENCH TIMING
  localparam real DRIVE_DELAY = 1.0;       // inputs change this long after a rising edge
  localparam int  TICK_SETTLE = 8;         // cycles after a tick pulse before a fire is stamped for sure
  localparam int  AXI_TIMEOUT = 64;        // clk_axi cycles

  // READY POLICIES
  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER  = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_EVEN   = 3;
  localparam int READY_ODD    = 4;

  // LANE DECODER STATES
  localparam int LANE_IDLE   = 0;
  localparam int LANE_PACKET = 1;
  localparam int LANE_PRBS   = 2;

  // RUN STATE
  real         period = 12.5;
  string       test_name = "";
  int unsigned random_state = 32'h2545_F491;
  int          errors = 0;
  int unsigned cycle = 0;
  int unsigned watchdog_limit = 400000;

  // CLOCK, RESET, TICK AND SCAN
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        tick = 1'b0;
  logic        aclk;
  logic [3:0]  scan_out;

  // CORE PORTS
  logic        fire_valid [CORES];
  logic [7:0]  fire_index [CORES];
  logic        fire_ready [CORES];
  logic        deliver_valid [CORES];
  logic [7:0]  deliver_axon [CORES];
  logic [3:0]  deliver_tick [CORES];
  logic        deliver_ready [CORES];

  // AXI MASTER PORTS
  logic        axi_awvalid = 1'b0;
  logic [15:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bready = 1'b0;
  logic        axi_arvalid = 1'b0;
  logic [15:0] axi_araddr = '0;
  logic        axi_rready = 1'b0;
  logic        axi_awready;
  logic        axi_wready;
  logic        axi_bvalid;
  logic [1:0]  axi_bresp;
  logic        axi_arready;
  logic        axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  // LANE PINS
  logic [3:0]  lane_txp;
  logic [3:0]  lane_txn;

  // DESIGN
  spike_fabric dut (
    .i_clk(clk),
    .i_rst_n(rst_n),
    .o_aclk(aclk),
    .i_tick(tick),
    .i_scan_en(1'b0),
    .i_test_mode(1'b0),
    .i_scan_in(4'h0),
    .o_scan_out(scan_out),
    .i_core_n0_fire_valid(fire_valid[0]),
    .i_core_n0_fire_index(fire_index[0]),
    .o_core_n0_fire_ready(fire_ready[0]),
    .o_core_n0_deliver_valid(deliver_valid[0]),
    .o_core_n0_deliver_axon(deliver_axon[0]),
    .o_core_n0_deliver_tick(deliver_tick[0]),
    .i_core_n0_deliver_ready(deliver_ready[0]),
    .i_core_n1_fire_valid(fire_valid[1]),
    .i_core_n1_fire_index(fire_index[1]),
    .o_core_n1_fire_ready(fire_ready[1]),
    .o_core_n1_deliver_valid(deliver_valid[1]),
    .o_core_n1_deliver_axon(deliver_axon[1]),
    .o_core_n1_deliver_tick(deliver_tick[1]),
    .i_core_n1_deliver_ready(deliver_ready[1]),
    .i_core_n2_fire_valid(fire_valid[2]),
    .i_core_n2_fire_index(fire_index[2]),
    .o_core_n2_fire_ready(fire_ready[2]),
    .o_core_n2_deliver_valid(deliver_valid[2]),
    .o_core_n2_deliver_axon(deliver_axon[2]),
    .o_core_n2_deliver_tick(deliver_tick[2]),
    .i_core_n2_deliver_ready(deliver_ready[2]),
    .i_core_n3_fire_valid(fire_valid[3]),
    .i_core_n3_fire_index(fire_index[3]),
    .o_core_n3_fire_ready(fire_ready[3]),
    .o_core_n3_deliver_valid(deliver_valid[3]),
    .o_core_n3_deliver_axon(deliver_axon[3]),
    .o_core_n3_deliver_tick(deliver_tick[3]),
    .i_core_n3_deliver_ready(deliver_ready[3]),
    .i_core_n4_fire_valid(fire_valid[4]),
    .i_core_n4_fire_index(fire_index[4]),
    .o_core_n4_fire_ready(fire_ready[4]),
    .o_core_n4_deliver_valid(deliver_valid[4]),
    .o_core_n4_deliver_axon(deliver_axon[4]),
    .o_core_n4_deliver_tick(deliver_tick[4]),
    .i_core_n4_deliver_ready(deliver_ready[4]),
    .i_core_n5_fire_valid(fire_valid[5]),
    .i_core_n5_fire_index(fire_index[5]),
    .o_core_n5_fire_ready(fire_ready[5]),
    .o_core_n5_deliver_valid(deliver_valid[5]),
    .o_core_n5_deliver_axon(deliver_axon[5]),
    .o_core_n5_deliver_tick(deliver_tick[5]),
    .i_core_n5_deliver_ready(deliver_ready[5]),
    .i_core_n6_fire_valid(fire_valid[6]),
    .i_core_n6_fire_index(fire_index[6]),
    .o_core_n6_fire_ready(fire_ready[6]),
    .o_core_n6_deliver_valid(deliver_valid[6]),
    .o_core_n6_deliver_axon(deliver_axon[6]),
    .o_core_n6_deliver_tick(deliver_tick[6]),
    .i_core_n6_deliver_ready(deliver_ready[6]),
    .i_core_n7_fire_valid(fire_valid[7]),
    .i_core_n7_fire_index(fire_index[7]),
    .o_core_n7_fire_ready(fire_ready[7]),
    .o_core_n7_deliver_valid(deliver_valid[7]),
    .o_core_n7_deliver_axon(deliver_axon[7]),
    .o_core_n7_deliver_tick(deliver_tick[7]),
    .i_core_n7_deliver_ready(deliver_ready[7]),
    .i_core_s0_fire_valid(fire_valid[8]),
    .i_core_s0_fire_index(fire_index[8]),
    .o_core_s0_fire_ready(fire_ready[8]),
    .o_core_s0_deliver_valid(deliver_valid[8]),
    .o_core_s0_deliver_axon(deliver_axon[8]),
    .o_core_s0_deliver_tick(deliver_tick[8]),
    .i_core_s0_deliver_ready(deliver_ready[8]),
    .i_core_s1_fire_valid(fire_valid[9]),
    .i_core_s1_fire_index(fire_index[9]),
    .o_core_s1_fire_ready(fire_ready[9]),
    .o_core_s1_deliver_valid(deliver_valid[9]),
    .o_core_s1_deliver_axon(deliver_axon[9]),
    .o_core_s1_deliver_tick(deliver_tick[9]),
    .i_core_s1_deliver_ready(deliver_ready[9]),
    .i_core_s2_fire_valid(fire_valid[10]),
    .i_core_s2_fire_index(fire_index[10]),
    .o_core_s2_fire_ready(fire_ready[10]),
    .o_core_s2_deliver_valid(deliver_valid[10]),
    .o_core_s2_deliver_axon(deliver_axon[10]),
    .o_core_s2_deliver_tick(deliver_tick[10]),
    .i_core_s2_deliver_ready(deliver_ready[10]),
    .i_core_s3_fire_valid(fire_valid[11]),
    .i_core_s3_fire_index(fire_index[11]),
    .o_core_s3_fire_ready(fire_ready[11]),
    .o_core_s3_deliver_valid(deliver_valid[11]),
    .o_core_s3_deliver_axon(deliver_axon[11]),
    .o_core_s3_deliver_tick(deliver_tick[11]),
    .i_core_s3_deliver_ready(deliver_ready[11]),
    .i_core_s4_fire_valid(fire_valid[12]),
    .i_core_s4_fire_index(fire_index[12]),
    .o_core_s4_fire_ready(fire_ready[12]),
    .o_core_s4_deliver_valid(deliver_valid[12]),
    .o_core_s4_deliver_axon(deliver_axon[12]),
    .o_core_s4_deliver_tick(deliver_tick[12]),
    .i_core_s4_deliver_ready(deliver_ready[12]),
    .i_core_s5_fire_valid(fire_valid[13]),
    .i_core_s5_fire_index(fire_index[13]),
    .o_core_s5_fire_ready(fire_ready[13]),
    .o_core_s5_deliver_valid(deliver_valid[13]),
    .o_core_s5_deliver_axon(deliver_axon[13]),
    .o_core_s5_deliver_tick(deliver_tick[13]),
    .i_core_s5_deliver_ready(deliver_ready[13]),
    .i_core_s6_fire_valid(fire_valid[14]),
    .i_core_s6_fire_index(fire_index[14]),
    .o_core_s6_fire_ready(fire_ready[14]),
    .o_core_s6_deliver_valid(deliver_valid[14]),
    .o_core_s6_deliver_axon(deliver_axon[14]),
    .o_core_s6_deliver_tick(deliver_tick[14]),
    .i_core_s6_deliver_ready(deliver_ready[14]),
    .i_core_s7_fire_valid(fire_valid[15]),
    .i_core_s7_fire_index(fire_index[15]),
    .o_core_s7_fire_ready(fire_ready[15]),
    .o_core_s7_deliver_valid(deliver_valid[15]),
    .o_core_s7_deliver_axon(deliver_axon[15]),
    .o_core_s7_deliver_tick(deliver_tick[15]),
    .i_core_s7_deliver_ready(deliver_ready[15]),
    .i_axi_awvalid(axi_awvalid),
    .o_axi_awready(axi_awready),
    .i_axi_awaddr(axi_awaddr),
    .i_axi_wvalid(axi_wvalid),
    .o_axi_wready(axi_wready),
    .i_axi_wdata(axi_wdata),
    .i_axi_wstrb(axi_wstrb),
    .o_axi_bvalid(axi_bvalid),
    .i_axi_bready(axi_bready),
    .o_axi_bresp(axi_bresp),
    .i_axi_arvalid(axi_arvalid),
    .o_axi_arready(axi_arready),
    .i_axi_araddr(axi_araddr),
    .o_axi_rvalid(axi_rvalid),
    .i_axi_rready(axi_rready),
    .o_axi_rdata(axi_rdata),
    .o_axi_rresp(axi_rresp),
    .o_lane0_txp(lane_txp[0]),
    .o_lane0_txn(lane_txn[0]),
    .i_lane0_rxp(1'b0),
    .i_lane0_rxn(1'b1),
    .o_lane1_txp(lane_txp[1]),
    .o_lane1_txn(lane_txn[1]),
    .i_lane1_rxp(1'b0),
    .i_lane1_rxn(1'b1),
    .o_lane2_txp(lane_txp[2]),
    .o_lane2_txn(lane_txn[2]),
    .i_lane2_rxp(1'b0),
    .i_lane2_rxn(1'b1),
    .o_lane3_txp(lane_txp[3]),
    .o_lane3_txn(lane_txn[3]),
    .i_lane3_rxp(1'b0),
    .i_lane3_rxn(1'b1)
  );

  // VECTORS FROM THE REFERENCE MODEL
  logic [31:0]  image [SLOTS];
  logic [95:0]  image_expect [SLOTS];
  logic [31:0]  alternate [SLOTS];
  logic [95:0]  alternate_expect [SLOTS];
  logic [135:0] lane_records [LANE_RECORDS];
  logic [39:0]  crc_cases [CRC_CASES];
  logic [7:0]   prbs_words_model [PRBS_WORDS];
  logic [47:0]  script_table [SCRIPT_ENTRIES];
  logic [15:0]  script_fires [SCRIPT_FIRES];
  logic [39:0]  script_expect [SCRIPT_EXPECT];
  logic [47:0]  script_counters [SCRIPT_COUNTERS];
  logic [31:0]  script_latency [SCRIPT_EXPECT];
  logic [383:0] timed [TIMED_EDGES];
  logic [31:0]  timed_start [1];
  logic [47:0]  mesh_table [MESH_ENTRIES];
  logic [23:0]  mesh_fires [MESH_FIRES];
  logic [47:0]  mesh_lanes [MESH_PACKETS];
  logic [79:0]  mesh_expect [MESH_EXPECT];

  // TABLE CONTENTS AS WRITTEN
  logic [31:0]  shadow_entry [SLOTS];
  logic [95:0]  shadow_expect [SLOTS];
  bit           shadow_valid [SLOTS];

  // SCOREBOARD
  int           expected_deliveries [CORES][4096];   // by {axon, tick}
  int           outstanding = 0;
  int           lane_expected [bit [33:0]];          // by {lane, packet}
  int           lane_outstanding = 0;
  int           expected_injected [4];
  int           expected_dropped [4];
  int           expected_split_dropped [2];
  int           expected_crc_errors [4];
  int           expected_rx_dropped [4];
  int           expected_tx_dropped [4];

  // CORE PORT STATE
  int           fire_queue [CORES][$];
  int           fire_gap_percent [CORES];
  bit           fire_pending [CORES];
  bit           fire_taken [CORES];
  bit           fire_manual [CORES];
  int           ready_mode [CORES];
  int           ready_percent [CORES];
  bit           deliver_taken [CORES];
  bit           deliver_waiting [CORES];
  bit           deliver_manual [CORES];
  logic         sampled_valid [CORES];
  logic [7:0]   sampled_axon [CORES];
  logic [3:0]   sampled_tick [CORES];
  bit           inject_enabled [4];
  bit           lockstep = 1'b0;             // the lockstep run drives the core ports itself

  // EVENT RECORDS
  int unsigned  fires_total = 0;
  int unsigned  deliveries_total = 0;
  int unsigned  fire_count [CORES];
  int unsigned  delivery_count [CORES];
  int unsigned  last_fire_cycle [CORES];
  int unsigned  last_delivery_cycle [CORES];
  bit           log_events = 1'b0;
  int unsigned  fire_log_cycle [CORES][$];
  int unsigned  delivery_log_cycle [CORES][$];
  logic [7:0]   delivery_log_axon [CORES][$];
  logic [3:0]   delivery_log_tick [CORES][$];

  // TICKS
  int           tick_pulses = 0;
  int unsigned  last_tick_cycle = 0;
  int unsigned  tick_pulse_cycles [$];     // edge after which i_tick rose
  bit           tick_strict = 1'b1;
  int unsigned  last_any_fire_cycle = 0;

  // LANE DECODERS
  int           lane_state [4];
  logic [7:0]   lane_bytes [4][5];
  int           lane_count [4];
  int unsigned  lane_start_cycle [4];
  bit           lane_prbs [4];             // PRBS mode as last written to CTRL
  int           prbs_position [4];
  int unsigned  prbs_words [4];
  int unsigned  lane_packets [4];
  int unsigned  last_lane_cycle [4];
  bit           hold_in_reset = 1'b1;
  bit           hold_racing = 1'b0;
  bit           lane_flush = 1'b0;
  bit           lanes_unchecked = 1'b0;   // the model's scripted runs list no off-chip packets

  // RESET STATE
  bit           reset_active = 1'b1;       // from assertion to R2, the second edge after release
  int           release_edges = 0;
  realtime      reset_assert_time = 0.0;
  realtime      first_release_edge = -1.0;
  bit           restart_pending = 1'b0;
  int           reset_generation = 0;

  // AXI STATE
  logic         seen_awready;
  logic         seen_wready;
  logic         seen_bvalid;
  logic [1:0]   seen_bresp;
  logic         seen_arready;
  logic         seen_rvalid;
  logic [31:0]  seen_rdata;
  logic [1:0]   seen_rresp;
  int           response_ready_percent = 100;
  int           write_skew = 0;            // clk_axi cycles by which W trails AW (negative: AW trails)
  int           accesses_open = 0;
  int           aw_count = 0;
  int           w_count = 0;
  int           b_count = 0;
  int           ar_count = 0;
  int           r_count = 0;
  bit           b_waiting = 1'b0;
  logic [1:0]   b_waiting_resp;
  bit           r_waiting = 1'b0;
  logic [31:0]  r_waiting_data;
  logic [1:0]   r_waiting_resp;

  // O_ACLK WAVEFORM
  realtime      aclk_rise_time = -1.0;
  realtime      aclk_fall_time = -1.0;
  int           aclk_rises = 0;

  // ================================================================
  // HELPERS
  // ================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors == 40)
      $display("ERROR further errors are counted, not printed");
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic string core_name(int g);
    return $sformatf("%s%0d", g < 8 ? "n" : "s", g % 8);
  endfunction

  function automatic int router_of(int g);
    return (g % 8) / 2;
  endfunction

  function automatic int slot_of(int g, int index);
    return (router_of(g) * 2 + g / 8) * 512 + (g % 2) * 256 + index;
  endfunction

  function automatic int saturate(int value);
    return value > 16'hFFFF ? 16'hFFFF : value;
  endfunction

  function automatic logic [7:0] crc8(logic [31:0] packet);
    logic [7:0] crc;
    crc = 8'hFF;
    for (int b = 0; b < 4; b++) begin
      crc ^= packet[8 * b +: 8];
      for (int i = 0; i < 8; i++)
        crc = crc[7] ? {crc[6:0], 1'b0} ^ 8'h07 : {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic bit mapped(logic [15:0] address);
    if (address < 16'h4000)
      return 1'b1;
    if (address == CTRL || address == STATUS || address == TICK_NOW || address == TICK_COUNT)
      return 1'b1;
    if (address >= INJECTED && address <= SPLIT_DROP_S)
      return 1'b1;
    if (address >= CRC_ERRORS && address <= PRBS_ERRORS + 16'hC)
      return 1'b1;
    return 1'b0;
  endfunction

  // A release that meets a rising edge of i_clk lies in the synchronizer's recovery window, where
  // the specification lets reset end one edge later. The bench moves such a release a sixteenth
  // of a period later instead.
  function automatic bit on_edge(realtime at);
    real position;
    position = (at - period / 2.0) / period;
    position = position - $floor(position);
    return position < 0.0001 || position > 0.9999;
  endfunction

  function automatic logic [15:0] table_address(int slot);
    return 16'((slot / 512) * 2048 + (slot % 512) * 4);
  endfunction

  // ================================================================
  // CLOCK
  // ================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    if (cycle > watchdog_limit) begin
      $display("ERROR %0.3f ns: watchdog, the run %s passed %0d cycles", $realtime, test_name, watchdog_limit);
      $display("BENCH FAIL");
      $finish;
    end

  // ================================================================
  // RESET
  // ================================================================

  always @(negedge rst_n) begin
    reset_active = 1'b1;
    release_edges = 0;
    restart_pending = 1'b0;
    reset_assert_time = $realtime;
    reset_generation++;
    on_reset();
  end

  always @(posedge rst_n) begin
    restart_pending = 1'b1;
    first_release_edge = -1.0;
  end

  // Everything in flight is lost, and the tables are undefined after a reset. Lane words held
  // before the reset still arrive, so the lane expectations go with the first word held in it.
  function automatic void on_reset();
    for (int g = 0; g < CORES; g++) begin
      for (int key = 0; key < 4096; key++)
        expected_deliveries[g][key] = 0;
      fire_taken[g] = 1'b0;
      deliver_taken[g] = 1'b0;
      deliver_waiting[g] = 1'b0;
    end
    outstanding = 0;
    lane_flush = 1'b1;
    for (int i = 0; i < 4; i++) begin
      expected_injected[i] = 0;
      expected_dropped[i] = 0;
      expected_crc_errors[i] = 0;
      expected_rx_dropped[i] = 0;
      expected_tx_dropped[i] = 0;
      inject_enabled[i] = 1'b0;
      lane_prbs[i] = 1'b0;
      receive_words[i].delete();
    end
    expected_split_dropped[0] = 0;
    expected_split_dropped[1] = 0;
    for (int slot = 0; slot < SLOTS; slot++)
      shadow_valid[slot] = 1'b0;
    tick_pulses = 0;
    tick_pulse_cycles.delete();

    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    b_waiting = 1'b0;
    r_waiting = 1'b0;
  endfunction

  // ================================================================
  // CORE PORT ENGINE
  // ================================================================

  // Outputs are sampled at the falling edge, so that a transfer at a rising edge is decided by
  // the values that the flops saw before it. Inputs change DRIVE_DELAY after the rising edge.
  initial begin : ENGINE
    for (int g = 0; g < CORES; g++) begin
      fire_valid[g] = 1'b0;
      fire_index[g] = 8'h00;
      deliver_ready[g] = 1'b1;
      fire_gap_percent[g] = 0;
      fire_pending[g] = 1'b0;
      fire_taken[g] = 1'b0;
      fire_manual[g] = 1'b0;
      ready_mode[g] = READY_ALWAYS;
      ready_percent[g] = 100;
      deliver_taken[g] = 1'b0;
      deliver_waiting[g] = 1'b0;
      deliver_manual[g] = 1'b0;
      sampled_valid[g] = 1'b0;
      sampled_axon[g] = 8'h00;
      sampled_tick[g] = 4'h0;
      fire_count[g] = 0;
      delivery_count[g] = 0;
      last_fire_cycle[g] = 0;
      last_delivery_cycle[g] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      lane_state[i] = LANE_IDLE;
      lane_count[i] = 0;
      lane_prbs[i] = 1'b0;
      prbs_position[i] = 0;
      prbs_words[i] = 0;
      lane_packets[i] = 0;
      last_lane_cycle[i] = 0;
      inject_enabled[i] = 1'b0;
    end
    clear_lanes();
    forever begin
      @(negedge clk);
      sample_ports();
      @(posedge clk);
      cycle++;
      if (rst_n) begin
        release_edges++;
        if (release_edges == 1)
          first_release_edge = $realtime;
        if (release_edges == 2)
          reset_active = 1'b0;
      end
      account_edge();
      #(DRIVE_DELAY);
      drive_ports();
    end
  end

  function automatic void sample_ports();
    bit in_reset;
    in_reset = !rst_n || reset_active;
    for (int g = 0; g < CORES; g++) begin
      if (!in_reset) begin
        if ($isunknown(fire_ready[g]) || $isunknown(deliver_valid[g]))
          fail($sformatf("core %s: fire ready %b or deliver valid %b unknown", core_name(g), fire_ready[g], deliver_valid[g]));
        if (deliver_waiting[g] && !(deliver_valid[g] === 1'b1 && deliver_axon[g] === sampled_axon[g] && deliver_tick[g] === sampled_tick[g]))
          fail($sformatf("core %s: delivery withdrawn or changed before it was taken (valid %b axon %02h tick %0h, offered axon %02h tick %0h)",
                         core_name(g), deliver_valid[g], deliver_axon[g], deliver_tick[g], sampled_axon[g], sampled_tick[g]));
      end
      sampled_valid[g] = deliver_valid[g];
      sampled_axon[g] = deliver_axon[g];
      sampled_tick[g] = deliver_tick[g];
      fire_taken[g] = fire_valid[g] && fire_ready[g] === 1'b1;
      deliver_taken[g] = deliver_valid[g] === 1'b1 && deliver_ready[g];
    end

    for (int lane = 0; lane < 4; lane++)
      if (lane_txp[lane] !== ~lane_txn[lane])
        fail($sformatf("lane %0d: transmit pins txp %b and txn %b are not a differential pair", lane, lane_txp[lane], lane_txn[lane]));

    seen_awready = axi_awready;
    seen_wready = axi_wready;
    seen_bvalid = axi_bvalid;
    seen_bresp = axi_bresp;
    seen_arready = axi_arready;
    seen_rvalid = axi_rvalid;
    seen_rdata = axi_rdata;
    seen_rresp = axi_rresp;

    for (int lane = 0; lane < 4; lane++)
      while (transmit_words[lane].size() > 0)
        decode_word(lane, transmit_words[lane].pop_front(), hold_in_reset, hold_racing);
  endfunction

  // Checks of reset are made a moment after the falling edge, because a reset asserted at that
  // very edge races the sampling there. The PHY model holds its word at the falling edge too, so
  // a word held as reset falls may be either the old one or idle.
  always @(negedge clk) begin
    #(0.1);
    hold_in_reset = !rst_n || reset_active;
    hold_racing = hold_in_reset && $realtime - reset_assert_time < 0.15;
    if ((!rst_n || reset_active || release_edges <= 2) && $realtime - reset_assert_time > 0.15)
      check_quiet();
  end

  // No port accepts or offers a transfer while the logic behind it is in reset, and logic acts
  // only from R3, the third edge after release.
  function automatic void check_quiet();
    for (int g = 0; g < CORES; g++) begin
      if (fire_ready[g] !== 1'b0)
        fail($sformatf("core %s: fire ready is %b during reset", core_name(g), fire_ready[g]));
      if (deliver_valid[g] !== 1'b0)
        fail($sformatf("core %s: deliver valid is %b during reset", core_name(g), deliver_valid[g]));
    end
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
      fail($sformatf("AXI ready during reset: awready %b wready %b arready %b", axi_awready, axi_wready, axi_arready));
    if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
      fail($sformatf("AXI response during reset: bvalid %b rvalid %b", axi_bvalid, axi_rvalid));
  endfunction

  function automatic void account_edge();
    for (int g = 0; g < CORES; g++) begin
      if (fire_taken[g]) begin
        fire_pending[g] = 1'b0;
        register_fire(g, int'(fire_index[g]));
      end
      if (deliver_taken[g])
        check_delivery(g, sampled_axon[g], sampled_tick[g]);
      deliver_waiting[g] = sampled_valid[g] === 1'b1 && !deliver_ready[g] && !reset_active;
    end
  endfunction

  // A core holds its fire until it is taken, as the transfer rules ask of the cores.
  function automatic void drive_ports();
    if (lockstep)
      return;
    for (int g = 0; g < CORES; g++) begin
      if (!fire_pending[g]) begin
        if (fire_queue[g].size() > 0 && random_below(100) >= fire_gap_percent[g]) begin
          fire_valid[g] = 1'b1;
          fire_index[g] = 8'(fire_queue[g].pop_front());
          fire_pending[g] = 1'b1;
        end
        else begin
          fire_valid[g] = 1'b0;
          fire_index[g] = 8'(random_next());
        end
      end
      case (ready_mode[g])
        READY_NEVER:  deliver_ready[g] = 1'b0;
        READY_RANDOM: deliver_ready[g] = random_below(100) < ready_percent[g];
        READY_EVEN:   deliver_ready[g] = cycle % 2 == 0;
        READY_ODD:    deliver_ready[g] = cycle % 2 == 1;
        default:      deliver_ready[g] = 1'b1;
      endcase
    end
  endfunction

  // ================================================================
  // SCOREBOARD
  // ================================================================

  // A record holds what the model expects from one fire or one received packet:
  // [95:64] off-chip packet, [63:48] delivery cores (bit g), [47:40] axon, [39:36] tick
  // (a fire's effective delay, or a received packet's tick), [35] off chip, [33:32] its lane,
  // [31] dropped by a router, [29:28] that router, [27] dropped by the split, [24] south split.
  function automatic void expect_record(logic [95:0] record, logic [3:0] tick_value, bit from_fire);
    logic [31:0] packet;
    int lane;
    for (int g = 0; g < CORES; g++)
      if (record[48 + g]) begin
        expected_deliveries[g][{record[47:40], tick_value}]++;
        outstanding++;
      end
    if (record[35]) begin
      lane = int'(record[33:32]);
      packet = record[95:64];
      if (from_fire)
        packet[11:8] = tick_value;
      if (lane_prbs[lane])
        expected_tx_dropped[lane]++;
      else begin
        lane_expected[{2'(lane), packet}]++;
        lane_outstanding++;
      end
    end
    if (record[31])
      expected_dropped[record[29:28]]++;
    if (record[27])
      expected_split_dropped[record[24]]++;
  endfunction

  function automatic void register_fire(int g, int index);
    int r;
    int slot;
    r = router_of(g);
    slot = slot_of(g, index);
    last_fire_cycle[g] = cycle;
    last_any_fire_cycle = cycle;
    fire_count[g]++;
    fires_total++;
    if (log_events)
      fire_log_cycle[g].push_back(cycle);
    if (!inject_enabled[r])
      fail($sformatf("core %s: fire of neuron %0d taken while router %0d's inject enable is 0", core_name(g), index, r));
    if (tick_strict && tick_pulse_cycles.size() > 0 && cycle - last_tick_cycle < TICK_SETTLE)
      fail($sformatf("bench: core %s fired %0d cycles after a tick pulse", core_name(g), cycle - last_tick_cycle));
    if (fire_manual[g])
      return;
    if (!shadow_valid[slot]) begin
      fail($sformatf("core %s: fire of neuron %0d taken, but its table entry was not written since reset", core_name(g), index));
      return;
    end
    if (shadow_entry[slot][0])
      expected_injected[r]++;
    expect_record(shadow_expect[slot], 4'(tick_pulses + int'(shadow_expect[slot][39:36])), 1'b1);
  endfunction

  function automatic void check_delivery(int g, logic [7:0] axon, logic [3:0] tick_value);
    delivery_count[g]++;
    deliveries_total++;
    last_delivery_cycle[g] = cycle;
    if (log_events) begin
      delivery_log_cycle[g].push_back(cycle);
      delivery_log_axon[g].push_back(axon);
      delivery_log_tick[g].push_back(tick_value);
    end
    if (deliver_manual[g])
      return;
    if ($isunknown({axon, tick_value}))
      fail($sformatf("core %s: delivery with unknown axon %02h or tick %0h", core_name(g), axon, tick_value));
    else if (expected_deliveries[g][{axon, tick_value}] == 0)
      fail($sformatf("core %s: unexpected delivery, axon %02h tick %0h", core_name(g), axon, tick_value));
    else begin
      expected_deliveries[g][{axon, tick_value}]--;
      outstanding--;
    end
  endfunction

  function automatic void report_missing();
    int shown;
    shown = 0;
    for (int g = 0; g < CORES; g++)
      for (int key = 0; key < 4096; key++)
        if (expected_deliveries[g][key] != 0 && shown < 12) begin
          fail($sformatf("core %s: %0d deliveries of axon %02h tick %0h never arrived",
                         core_name(g), expected_deliveries[g][key], key[11:4], key[3:0]));
          shown++;
        end
    foreach (lane_expected[key])
      if (lane_expected[key] != 0 && shown < 24) begin
        fail($sformatf("lane %0d: %0d packets %08h never sent", key[33:32], lane_expected[key], key[31:0]));
        shown++;
      end
  endfunction

  function automatic void clear_expectations();
    for (int g = 0; g < CORES; g++)
      for (int key = 0; key < 4096; key++)
        expected_deliveries[g][key] = 0;
    lane_expected.delete();
    outstanding = 0;
    lane_outstanding = 0;
  endfunction

  // ================================================================
  // LANE DECODERS
  // ================================================================

  function automatic void start_packet(int lane, logic [7:0] word);
    lane_state[lane] = LANE_PACKET;
    lane_bytes[lane][0] = word;
    lane_count[lane] = 1;
    lane_start_cycle[lane] = cycle;
  endfunction

  // A lane enters PRBS mode from idle or after a whole packet, and the generator restarts
  // there, so the first PRBS word is the first word of the model's sequence, which is no start.
  // Until the mode takes effect the lane may still start packets. PRBS7 never sends eight zero
  // bits, so an idle word marks the return to packets.
  function automatic void decode_word(int lane, logic [7:0] word, bit in_reset, bit racing);
    if (in_reset) begin
      if (lane_flush) begin
        lane_expected.delete();
        lane_outstanding = 0;
        lane_flush = 1'b0;
      end
      if (word !== 8'h00 && !racing)
        fail($sformatf("lane %0d: word %02h sent during reset", lane, word));
      lane_state[lane] = LANE_IDLE;
      return;
    end
    if ($isunknown(word)) begin
      fail($sformatf("lane %0d: unknown word %02h", lane, word));
      return;
    end
    case (lane_state[lane])
      LANE_PACKET: begin
        lane_bytes[lane][lane_count[lane]] = word;
        lane_count[lane]++;
        if (lane_count[lane] == 5)
          finish_packet(lane);
      end
      LANE_PRBS: begin
        if (word == 8'h00) begin
          if (lane_prbs[lane])
            fail($sformatf("lane %0d: idle word inside the PRBS stream", lane));
          lane_state[lane] = LANE_IDLE;
        end
        else if (word == prbs_words_model[prbs_position[lane]]) begin
          prbs_position[lane] = (prbs_position[lane] + 1) % PRBS_PERIOD;
          prbs_words[lane]++;
        end
        else if (!lane_prbs[lane] && word[2:0] == 3'b001)
          start_packet(lane, word);
        else begin
          fail($sformatf("lane %0d: PRBS word %02h, the model sends %02h", lane, word, prbs_words_model[prbs_position[lane]]));
          prbs_position[lane] = (prbs_position[lane] + 1) % PRBS_PERIOD;
        end
      end
      default: begin
        if (word == 8'h00)
          return;
        if (lane_prbs[lane] && word == prbs_words_model[0]) begin
          lane_state[lane] = LANE_PRBS;
          prbs_position[lane] = 1;
          prbs_words[lane]++;
        end
        else if (lane_prbs[lane] && word[2:0] != 3'b001)
          fail($sformatf("lane %0d: PRBS mode starts with %02h, the model starts with %02h", lane, word, prbs_words_model[0]));
        else if (word[2:0] == 3'b001)
          start_packet(lane, word);
        else
          fail($sformatf("lane %0d: word %02h outside a packet is neither idle nor a start", lane, word));
      end
    endcase
  endfunction

  function automatic void finish_packet(int lane);
    logic [31:0] packet;
    bit [33:0] key;
    lane_state[lane] = LANE_IDLE;
    packet = {lane_bytes[lane][3], lane_bytes[lane][2], lane_bytes[lane][1], lane_bytes[lane][0]};
    if (lane_bytes[lane][4] != crc8(packet))
      fail($sformatf("lane %0d: packet %08h sent with CRC %02h, expected %02h", lane, packet, lane_bytes[lane][4], crc8(packet)));
    lane_packets[lane]++;
    last_lane_cycle[lane] = lane_start_cycle[lane];
    key = {2'(lane), packet};
    if (lanes_unchecked)
      $display("bench: lane %0d sent %08h in a scripted run", lane, packet);
    else if (lane_expected.exists(key) && lane_expected[key] > 0) begin
      lane_expected[key]--;
      lane_outstanding--;
    end
    else
      fail($sformatf("lane %0d: unexpected packet %08h", lane, packet));
  endfunction

  // ================================================================
  // LANE STIMULUS
  // ================================================================

  function automatic void push_idle(int lane, int words);
    for (int i = 0; i < words; i++)
      receive_words[lane].push_back(8'h00);
  endfunction

  function automatic void push_packet(int lane, logic [31:0] packet);
    for (int b = 0; b < 4; b++)
      receive_words[lane].push_back(packet[8 * b +: 8]);
    receive_words[lane].push_back(crc8(packet));
  endfunction

  function automatic void send_record(int index);
    int lane;
    lane = int'(lane_records[index][129:128]);
    push_packet(lane, lane_records[index][127:96]);
    expect_record(lane_records[index][95:0], lane_records[index][39:36], 1'b0);
  endfunction

  function automatic bit in_group(int index, int group, int lane);
    return lane_records[index][135:132] == 4'(group) && (lane < 0 || lane_records[index][129:128] == 2'(lane));
  endfunction

  // ================================================================
  // AXI MASTER
  // ================================================================

  // The master runs on o_aclk and decides each handshake from the outputs sampled at the
  // falling edge of i_clk before the o_aclk edge. Reset clears it at once; an access in
  // flight is then abandoned, since it gets no response.
  always @(negedge rst_n) begin
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  end

  function automatic logic respond();
    return random_below(100) < response_ready_percent;
  endfunction

  // Address and data carry noise while their valid is low, so that a slave that takes them at
  // the wrong time is seen.
  function automatic void write_buses(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    axi_awaddr = axi_awvalid ? address : 16'(random_next());
    axi_wdata = axi_wvalid ? data : random_next();
    axi_wstrb = axi_wvalid ? strobe : 4'(random_next());
  endfunction

  task automatic write_access(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              output logic [1:0] response, output bit done);
    int generation;
    int edges;
    int issued;
    bit address_taken;
    bit data_taken;
    bit shared;
    generation = reset_generation;
    done = 1'b0;
    response = 2'bxx;
    address_taken = 1'b0;
    data_taken = 1'b0;
    shared = 1'b0;
    edges = 0;
    issued = -1;
    @(posedge aclk or negedge rst_n);
    #(DRIVE_DELAY);
    if (generation != reset_generation)
      return;
    accesses_open++;
    axi_awvalid = write_skew >= 0;
    axi_wvalid = write_skew <= 0;
    write_buses(address, data, strobe);
    axi_bready = respond();
    forever begin
      @(posedge aclk or negedge rst_n);
      if (generation != reset_generation)
        return;
      edges++;
      shared |= accesses_open > 1;
      if (axi_awvalid && seen_awready === 1'b1)
        address_taken = 1'b1;
      if (axi_wvalid && seen_wready === 1'b1)
        data_taken = 1'b1;
      if (address_taken && data_taken && issued < 0)
        issued = edges;
      if (axi_bready && seen_bvalid === 1'b1) begin
        response = seen_bresp;
        done = 1'b1;
      end
      #(DRIVE_DELAY);
      if (generation != reset_generation)
        return;
      axi_awvalid = !address_taken && (write_skew >= 0 || edges >= -write_skew);
      axi_wvalid = !data_taken && (write_skew <= 0 || edges >= write_skew);
      write_buses(address, data, strobe);
      if (done) begin
        axi_bready = 1'b0;
        accesses_open--;
        return;
      end
      axi_bready = respond();
      if (issued >= 0 && seen_bvalid !== 1'b1 && edges - issued > AXI_RESPONSE && !shared && response_ready_percent == 100)
        fail($sformatf("AXI write to %04h: no bvalid within %0d clk_axi cycles of the request", address, AXI_RESPONSE));
      if (edges > AXI_TIMEOUT) begin
        fail($sformatf("AXI write of %08h to %04h: no response in %0d clk_axi cycles", data, address, AXI_TIMEOUT));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b0;
        accesses_open--;
        return;
      end
    end
  endtask

  task automatic read_access(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                             output bit done);
    int generation;
    int edges;
    int issued;
    bit address_taken;
    bit shared;
    generation = reset_generation;
    done = 1'b0;
    data = 'x;
    response = 2'bxx;
    address_taken = 1'b0;
    shared = 1'b0;
    edges = 0;
    issued = -1;
    @(posedge aclk or negedge rst_n);
    #(DRIVE_DELAY);
    if (generation != reset_generation)
      return;
    accesses_open++;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = respond();
    forever begin
      @(posedge aclk or negedge rst_n);
      if (generation != reset_generation)
        return;
      edges++;
      shared |= accesses_open > 1;
      if (axi_arvalid && seen_arready === 1'b1)
        address_taken = 1'b1;
      if (address_taken && issued < 0)
        issued = edges;
      if (axi_rready && seen_rvalid === 1'b1) begin
        data = seen_rdata;
        response = seen_rresp;
        done = 1'b1;
      end
      #(DRIVE_DELAY);
      if (generation != reset_generation)
        return;
      if (address_taken) begin
        axi_arvalid = 1'b0;
        axi_araddr = 16'(random_next());
      end
      if (done) begin
        axi_rready = 1'b0;
        accesses_open--;
        return;
      end
      axi_rready = respond();
      if (issued >= 0 && seen_rvalid !== 1'b1 && edges - issued > AXI_RESPONSE && !shared && response_ready_percent == 100)
        fail($sformatf("AXI read of %04h: no rvalid within %0d clk_axi cycles of the request", address, AXI_RESPONSE));
      if (edges > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %04h: no response in %0d clk_axi cycles", address, AXI_TIMEOUT));
        axi_arvalid = 1'b0;
        axi_rready = 1'b0;
        accesses_open--;
        return;
      end
    end
  endtask

  // Each channel has one process that runs its accesses, so that the access code exists once
  // in the compiled bench. Tests post a request and wait for it to be served.
  int           write_posted = 0;
  int           write_served = 0;
  logic [15:0]  write_address;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  logic [1:0]   write_response;
  bit           write_done;
  int           read_posted = 0;
  int           read_served = 0;
  logic [15:0]  read_address;
  logic [31:0]  read_data;
  logic [1:0]   read_response;
  bit           read_done;

  initial begin : WRITE_CHANNEL
    forever begin
      wait (write_posted != write_served);
      write_access(write_address, write_data, write_strobe, write_response, write_done);
      write_served++;
    end
  end

  initial begin : READ_CHANNEL
    forever begin
      wait (read_posted != read_served);
      read_access(read_address, read_data, read_response, read_done);
      read_served++;
    end
  end

  function automatic void post_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    if (write_posted != write_served)
      fail("bench: two writes posted at once");
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_posted++;
  endfunction

  function automatic void post_read(logic [15:0] address);
    if (read_posted != read_served)
      fail("bench: two reads posted at once");
    read_address = address;
    read_posted++;
  endfunction

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit done);
    post_write(address, data, strobe);
    wait (write_served == write_posted);
    response = write_response;
    done = write_done;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit done);
    post_read(address);
    wait (read_served == read_posted);
    data = read_data;
    response = read_response;
    done = read_done;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit done;
    axi_write(address, data, strobe, response, done);
    if (done && response !== OKAY)
      fail($sformatf("AXI write of %08h to %04h answered %b, expected OKAY", data, address, response));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit done;
    axi_read(address, data, response, done);
    if (done && response !== OKAY)
      fail($sformatf("AXI read of %04h answered %b, expected OKAY", address, response));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s (%04h) reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic table_write(input int slot, input logic [31:0] entry, input logic [95:0] record);
    shadow_valid[slot] = 1'b0;
    write_register(table_address(slot), entry);
    shadow_entry[slot] = entry;
    shadow_expect[slot] = record;
    shadow_valid[slot] = 1'b1;
  endtask

  // Beliefs widen before the write and narrow after its response, so that a fire taken in
  // between is never blamed on the design.
  task automatic set_control(input logic [3:0] inject, input logic [3:0] prbs);
    for (int i = 0; i < 4; i++) begin
      if (inject[i])
        inject_enabled[i] = 1'b1;
      lane_prbs[i] = prbs[i];
    end
    write_register(CTRL, {20'h0, prbs, 4'h0, inject});
    for (int i = 0; i < 4; i++)
      if (!inject[i])
        inject_enabled[i] = 1'b0;
  endtask

  // AXI PROTOCOL MONITOR
  always @(posedge aclk) begin
    if (!reset_active) begin
      if (b_waiting && !(seen_bvalid === 1'b1 && seen_bresp === b_waiting_resp))
        fail("AXI write response withdrawn or changed before it was taken");
      if (r_waiting && !(seen_rvalid === 1'b1 && seen_rdata === r_waiting_data && seen_rresp === r_waiting_resp))
        fail("AXI read response withdrawn or changed before it was taken");
      if ($isunknown({seen_awready, seen_wready, seen_bvalid, seen_arready, seen_rvalid}))
        fail("AXI handshake output unknown after reset");
      if (seen_bvalid === 1'b1 && axi_bready) begin
        if (b_count >= aw_count || b_count >= w_count)
          fail("AXI write response with no write open");
        b_count++;
      end
      if (seen_rvalid === 1'b1 && axi_rready) begin
        if (r_count >= ar_count)
          fail("AXI read response with no read open");
        r_count++;
      end
      if (axi_awvalid && seen_awready === 1'b1)
        aw_count++;
      if (axi_wvalid && seen_wready === 1'b1)
        w_count++;
      if (axi_arvalid && seen_arready === 1'b1)
        ar_count++;
      b_waiting = seen_bvalid === 1'b1 && !axi_bready;
      b_waiting_resp = seen_bresp;
      r_waiting = seen_rvalid === 1'b1 && !axi_rready;
      r_waiting_data = seen_rdata;
      r_waiting_resp = seen_rresp;
    end
  end

  // O_ACLK MONITOR
  // Reset may still let one pulse start at either of the first two core edges after its
  // assertion, since the gate's enable flop samples reset at clk. After release the first
  // rising edge of o_aclk is R4.
  always @(posedge aclk) begin
    if (aclk_fall_time >= 0.0 && $realtime - aclk_fall_time < period / 2.0 - 0.001)
      fail($sformatf("o_aclk low for only %0.3f ns", $realtime - aclk_fall_time));
    if ((!rst_n || reset_active) && $realtime - reset_assert_time > 2.0 * period + 0.001)
      fail("o_aclk pulses during reset");
    if (rst_n && restart_pending) begin
      if (first_release_edge < 0.0 || $rtoi(($realtime - first_release_edge) / period + 0.5) + 1 != ACLK_RESTART)
        fail($sformatf("o_aclk restarts %0.3f ns after R1, expected at R%0d", $realtime - first_release_edge, ACLK_RESTART));
      restart_pending = 1'b0;
    end
    aclk_rise_time = $realtime;
    aclk_rises++;
  end

  always @(negedge aclk) begin
    if (aclk_rise_time >= 0.0 && $realtime - aclk_rise_time < period / 2.0 - 0.001)
      fail($sformatf("o_aclk pulse of only %0.3f ns, shorter than half a core period", $realtime - aclk_rise_time));
    aclk_fall_time = $realtime;
  end

  // ================================================================
  // TEST STEPS
  // ================================================================

  task automatic step(input int cycles = 1);
    repeat (cycles)
      @(posedge clk);
    #(DRIVE_DELAY / 2.0);
  endtask

  task automatic power_on();
    #(DRIVE_DELAY / 2.0);
    rst_n = 1'b0;
    step(8);
    #(period / 4.0);
    rst_n = 1'b1;
    while (reset_active)
      step();
    step(4);
  endtask

  task automatic require_file(input string name);
    int file;
    file = $fopen(name, "r");
    if (file == 0) begin
      $display("ERROR vector file %s is missing; the bench runs from the project's root", name);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(file);
  endtask

  task automatic load_vectors();
    require_file(TABLE_FILE);
    require_file(TABLE_EXPECT_FILE);
    require_file(ALTERNATE_FILE);
    require_file(ALTERNATE_EXPECT_FILE);
    require_file(LANE_FILE);
    require_file(CRC_FILE);
    require_file(PRBS_FILE);
    for (int slot = 0; slot < SLOTS; slot++) begin
      image[slot] = '1;
      image_expect[slot] = '1;
      alternate[slot] = '1;
      alternate_expect[slot] = '1;
    end
    for (int i = 0; i < LANE_RECORDS; i++)
      lane_records[i] = '0;
    for (int i = 0; i < CRC_CASES; i++)
      crc_cases[i] = '1;
    for (int i = 0; i < PRBS_WORDS; i++)
      prbs_words_model[i] = '1;
    $readmemh(TABLE_FILE, image);
    $readmemh(TABLE_EXPECT_FILE, image_expect);
    $readmemh(ALTERNATE_FILE, alternate);
    $readmemh(ALTERNATE_EXPECT_FILE, alternate_expect);
    $readmemh(LANE_FILE, lane_records);
    $readmemh(CRC_FILE, crc_cases);
    $readmemh(PRBS_FILE, prbs_words_model);
    if (&image[SLOTS - 1] || &image_expect[SLOTS - 1] || &alternate_expect[SLOTS - 1] || &crc_cases[CRC_CASES - 1]
        || &prbs_words_model[PRBS_WORDS - 1])
      fail("a vector file is shorter than the bench expects");

    // The bench's CRC and the model's PRBS period
    for (int i = 0; i < CRC_CASES; i++)
      if (crc8(crc_cases[i][39:8]) !== crc_cases[i][7:0])
        fail($sformatf("bench CRC of %08h is %02h, the model gives %02h", crc_cases[i][39:8], crc8(crc_cases[i][39:8]), crc_cases[i][7:0]));
    for (int i = PRBS_PERIOD; i < PRBS_WORDS; i++)
      if (prbs_words_model[i] !== prbs_words_model[i - PRBS_PERIOD])
        fail("the model's PRBS words do not repeat every 127 words");
  endtask

  // A scripted run of the model: its table, its fire lists, its deliveries and its counters.
  task automatic load_script(input string name);
    for (int i = 0; i < SCRIPT_ENTRIES; i++)
      script_table[i] = '1;
    for (int i = 0; i < SCRIPT_FIRES; i++)
      script_fires[i] = '1;
    for (int i = 0; i < SCRIPT_EXPECT; i++) begin
      script_expect[i] = '1;
      script_latency[i] = '1;
    end
    for (int i = 0; i < SCRIPT_COUNTERS; i++)
      script_counters[i] = '1;
    require_file({CASES, name, "_table.hex"});
    require_file({CASES, name, "_fires.hex"});
    require_file({CASES, name, "_expect.hex"});
    require_file({CASES, name, "_counters.hex"});
    $readmemh({CASES, name, "_table.hex"}, script_table);
    $readmemh({CASES, name, "_fires.hex"}, script_fires);
    $readmemh({CASES, name, "_expect.hex"}, script_expect);
    $readmemh({CASES, name, "_counters.hex"}, script_counters);
    if (name == "directed") begin
      require_file({CASES, name, "_latency.hex"});
      $readmemh({CASES, name, "_latency.hex"}, script_latency);
    end
  endtask

  task automatic write_script_tables();
    for (int i = 0; i < SCRIPT_ENTRIES && ~&script_table[i]; i++) begin
      shadow_valid[script_table[i][47:34]] = 1'b0;
      write_register(script_table[i][47:32], script_table[i][31:0]);
    end
  endtask

  // The model's expectations for the whole script, repeated as often as its fire lists are.
  function automatic void expect_script(int repeats);
    for (int i = 0; i < SCRIPT_EXPECT && ~&script_expect[i]; i++) begin
      expected_deliveries[script_expect[i][39:32]][{script_expect[i][31:24], script_expect[i][19:16]}] += repeats * int'(script_expect[i][15:0]);
      outstanding += repeats * int'(script_expect[i][15:0]);
    end
    for (int i = 0; i < SCRIPT_COUNTERS && ~&script_counters[i]; i++)
      expect_counter(script_counters[i][47:32], repeats * int'(script_counters[i][31:0]));
  endfunction

  function automatic void expect_counter(logic [15:0] address, int value);
    if (address >= INJECTED && address < DROPPED)
      expected_injected[(address - INJECTED) / 4] += value;
    else if (address >= DROPPED && address < SPLIT_DROP_N)
      expected_dropped[(address - DROPPED) / 4] += value;
    else if (address == SPLIT_DROP_N || address == SPLIT_DROP_S)
      expected_split_dropped[(address - SPLIT_DROP_N) / 4] += value;
    else if (address >= CRC_ERRORS && address < RX_DROPPED)
      expected_crc_errors[(address - CRC_ERRORS) / 4] += value;
    else if (address >= RX_DROPPED && address < TX_DROPPED)
      expected_rx_dropped[(address - RX_DROPPED) / 4] += value;
    else if (address >= TX_DROPPED && address < PRBS_ERRORS)
      expected_tx_dropped[(address - TX_DROPPED) / 4] += value;
    else if (value != 0)
      fail($sformatf("bench: the model counts %0d at %04h", value, address));
  endfunction

  function automatic void queue_script_fires(int repeats);
    for (int n = 0; n < repeats; n++)
      for (int i = 0; i < SCRIPT_FIRES && ~&script_fires[i]; i++)
        fire_queue[script_fires[i][15:8]].push_back(int'(script_fires[i][7:0]));
  endfunction

  // In a scripted run the expectations come whole from the model's files, not fire by fire.
  function automatic void scripted(bit on);
    for (int g = 0; g < CORES; g++)
      fire_manual[g] = on;
    lanes_unchecked = on;
  endfunction

  task automatic load_tables(input int first, input int last);
    for (int g = 0; g < CORES; g++)
      for (int index = first; index <= last; index++)
        table_write(slot_of(g, index), image[slot_of(g, index)], image_expect[slot_of(g, index)]);
  endtask

  task automatic stop_fires();
    for (int g = 0; g < CORES; g++)
      fire_queue[g].delete();
  endtask

  function automatic bit traffic_busy();
    if (outstanding != 0 || lane_outstanding != 0)
      return 1'b1;
    for (int g = 0; g < CORES; g++)
      if (fire_queue[g].size() > 0 || fire_pending[g])
        return 1'b1;
    for (int lane = 0; lane < 4; lane++)
      if (receive_words[lane].size() > 0 || lane_state[lane] == LANE_PACKET)
        return 1'b1;
    return 1'b0;
  endfunction

  // Draining runs in a process of its own, like the AXI channels, to keep one copy of it.
  int           drain_posted = 0;
  int           drain_served = 0;
  int           drain_limit;
  string        drain_what;

  initial begin : DRAIN
    int quiet;
    int waited;
    forever begin
      wait (drain_posted != drain_served);
      quiet = 0;
      waited = 0;
      while (quiet < 40 && waited <= drain_limit) begin
        step();
        waited++;
        quiet = traffic_busy() ? 0 : quiet + 1;
      end
      if (waited > drain_limit) begin
        fail($sformatf("%s: traffic still open after %0d cycles (%0d deliveries, %0d lane packets missing)",
                       drain_what, drain_limit, outstanding, lane_outstanding));
        report_missing();
        clear_expectations();
        stop_fires();
      end
      drain_served++;
    end
  end

  task automatic drain(input int limit, input string what);
    drain_limit = limit;
    drain_what = what;
    drain_posted++;
    wait (drain_served == drain_posted);
  endtask

  function automatic int expected_counter(logic [15:0] address);
    int i;
    i = int'(address[3:2]);
    case (address[15:4])
      INJECTED[15:4]:    return saturate(expected_injected[i]);
      DROPPED[15:4]:     return saturate(expected_dropped[i]);
      CRC_ERRORS[15:4]:  return saturate(expected_crc_errors[i]);
      RX_DROPPED[15:4]:  return saturate(expected_rx_dropped[i]);
      TX_DROPPED[15:4]:  return saturate(expected_tx_dropped[i]);
      default:           return saturate(expected_split_dropped[i]);
    endcase
  endfunction

  task automatic check_counters(input string what);
    logic [15:0] address;
    for (int n = 0; n < 22; n++) begin
      address = n < 20 ? INJECTED + 16'(16 * (n / 4 + (n >= 8 ? 1 : 0)) + 4 * (n % 4)) : SPLIT_DROP_N + 16'(4 * (n - 20));
      expect_register(address, 32'(expected_counter(address)), $sformatf("%s: counter %04h", what, address));
    end
  endtask

  task automatic tick_pulse(input int high_cycles);
    @(posedge clk);
    #(DRIVE_DELAY);
    if (tick_strict && fires_total > 0 && cycle - last_any_fire_cycle < 5)
      fail("bench: tick pulse too close to a fire");
    tick = 1'b1;
    tick_pulses++;
    last_tick_cycle = cycle;
    tick_pulse_cycles.push_back(cycle);
    repeat (high_cycles)
      @(posedge clk);
    #(DRIVE_DELAY);
    tick = 1'b0;
  endtask

  task automatic wait_deliveries(input int g, input int unsigned count, input int limit, input string what);
    int waited;
    waited = 0;
    while (delivery_count[g] < count) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: no delivery at core %s within %0d cycles", what, core_name(g), limit));
        return;
      end
    end
  endtask

  task automatic wait_lane(input int lane, input int unsigned count, input int limit, input string what);
    int waited;
    waited = 0;
    while (lane_packets[lane] < count) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: no packet on lane %0d within %0d cycles", what, lane, limit));
        return;
      end
    end
  endtask

  task automatic wait_fires_taken(input int limit);
    int waited;
    bit busy;
    waited = 0;
    busy = 1'b1;
    while (busy && waited <= limit) begin
      busy = 1'b0;
      for (int g = 0; g < CORES; g++)
        busy |= fire_queue[g].size() > 0 || fire_pending[g];
      step();
      waited++;
    end
    if (busy)
      fail($sformatf("fires still waiting after %0d cycles", limit));
  endtask

  // One fire with no other traffic: the cycles from its fire handshake to its delivery handshake.
  task automatic fire_alone(input int g, input int index, input int destination, output int latency);
    int unsigned previous;
    previous = delivery_count[destination];
    fire_queue[g].push_back(index);
    wait_deliveries(destination, previous + 1, 60, $sformatf("core %s neuron %0d", core_name(g), index));
    latency = int'(last_delivery_cycle[destination] - last_fire_cycle[g]);
    drain(200, "single fire");
  endtask

  function automatic void clear_logs();
    for (int g = 0; g < CORES; g++) begin
      fire_log_cycle[g].delete();
      delivery_log_cycle[g].delete();
      delivery_log_axon[g].delete();
      delivery_log_tick[g].delete();
    end
  endfunction

  // ================================================================
  // RUN: WORKLOAD
  // ================================================================

  // The model's workload table keeps every delivery in the firing router, so that no router
  // loses an allocation cycle to transit traffic. Its fire lists run four times over.
  task automatic run_workload();
    localparam int REPEATS = 4;
    localparam int WARM_UP = 100;
    localparam int WINDOW = 1500;
    int unsigned first_fires;
    int unsigned router_first [4];
    realtime window_start;
    real rate;

    load_script("workload");
    write_script_tables();
    set_control(4'hF, 4'h0);
    scripted(1'b1);
    expect_script(REPEATS);
    queue_script_fires(REPEATS);

    step(WARM_UP);
    first_fires = fires_total;
    for (int r = 0; r < 4; r++)
      router_first[r] = fire_count[2 * r] + fire_count[2 * r + 1] + fire_count[8 + 2 * r] + fire_count[9 + 2 * r];
    window_start = $realtime;
    step(WINDOW);
    rate = real'(fires_total - first_fires) * 1000.0 / (real'(WINDOW) * period);
    for (int r = 0; r < 4; r++)
      $display("workload: router %0d took %0d fires in %0d cycles", r,
               fire_count[2 * r] + fire_count[2 * r + 1] + fire_count[8 + 2 * r] + fire_count[9 + 2 * r] - router_first[r], WINDOW);
    $display("FIGURE spike_rate_msps %0.1f", rate);
    $display("FIGURE workload_start_ns %0.1f", window_start);
    $display("FIGURE workload_end_ns %0.1f", $realtime);

    drain(3000, "workload");
    scripted(1'b0);
    check_counters("workload");

    run_one_side();
  endtask

  // ================================================================
  // LOCKSTEP WITH THE MODEL
  // ================================================================

  // The model's random run, edge by edge: inputs as the model took them, and every core output
  // compared after each edge. The run starts from reset with only table and register writes
  // before it. Those leave every arbiter where reset put it except the router pointers, which
  // step once per idle cycle, so the first edge is chosen to agree with the model's count of
  // edges modulo the five router inputs.
  function automatic void drive_line(logic [383:0] line);
    for (int g = 0; g < CORES; g++) begin
      fire_valid[g] = line[368 + g];
      deliver_ready[g] = line[352 + g];
      fire_index[g] = line[224 + 8 * g +: 8];
    end
  endfunction

  task automatic run_lockstep();
    logic [383:0] line;
    int active;
    int mismatches;
    int unsigned delivered;

    require_file(TIMED_FILE);
    require_file(TIMED_START_FILE);
    for (int j = 0; j < TIMED_EDGES; j++)
      timed[j] = '1;
    $readmemh(TIMED_FILE, timed);
    $readmemh(TIMED_START_FILE, timed_start);
    if (&timed[TIMED_EDGES - 1])
      fail("the lockstep vectors are shorter than the bench expects");
    load_tables(ROUTE_FIRST, ROUTE_LAST);
    load_tables(MULTICAST_FIRST, MULTICAST_LAST);
    load_tables(STARVE_WEST, STARVE_INJECT);
    set_control(4'hF, 4'h0);
    scripted(1'b1);
    for (int g = 0; g < CORES; g++)
      deliver_manual[g] = 1'b1;

    do begin
      step();
      active = int'(release_edges) - 2;
    end while (active % 5 != int'(timed_start[0]) % 5);
    lockstep = 1'b1;
    mismatches = 0;
    #(DRIVE_DELAY / 2.0);
    drive_line(timed[0]);
    for (int j = 0; j < TIMED_EDGES; j++) begin
      line = timed[j];
      @(posedge clk);
      #(DRIVE_DELAY);
      if (j + 1 < TIMED_EDGES)
        drive_line(timed[j + 1]);
      @(negedge clk);
      #(0.2);
      for (int g = 0; g < CORES; g++) begin
        if (fire_ready[g] !== line[208 + g] || deliver_valid[g] !== line[192 + g]
            || line[192 + g] && {deliver_axon[g], deliver_tick[g]} !== line[12 * g +: 12]) begin
          if (mismatches < 10)
            fail($sformatf("lockstep edge %0d, core %s: fire ready %b deliver %b %02h %0h, the model gives %b %b %02h %0h", j, core_name(g),
                           fire_ready[g], deliver_valid[g], deliver_axon[g], deliver_tick[g], line[208 + g], line[192 + g],
                           line[8 + 12 * g +: 8], line[12 * g +: 4]));
          mismatches++;
        end
      end
    end
    step();
    if (mismatches > 0)
      fail($sformatf("lockstep: %0d mismatches with the model in %0d edges", mismatches, TIMED_EDGES));
    // What is still in flight drains unchecked
    lockstep = 1'b0;
    for (int g = 0; g < CORES; g++)
      fire_pending[g] = 1'b0;
    do begin
      delivered = deliveries_total;
      step(40);
    end while (deliveries_total != delivered);
    for (int g = 0; g < CORES; g++)
      deliver_manual[g] = 1'b0;
    scripted(1'b0);

    // The lockstep run's counts are the model's concern, not the scoreboard's
    for (int address = 16'h4010; address < 16'h4080; address += 4)
      if (mapped(16'(address)))
        write_register(16'(address), 32'h0);
  endtask

  // ================================================================
  // RUN: LATENCY
  // ================================================================

  // Lane latency is counted from the edge that loads the packet into the router's output
  // buffer (T0) to the PHY's capture of the first word. Mesh ports and delivery ports leave
  // from the same kind of output buffer, and a waiting core takes a delivery at the edge after
  // the load, so for a packet fired at router r and sent off chip by r itself
  //   lane latency = (capture of word 0) - (fire handshake) - (fire to local delivery at r - 1),
  // where the fire to local delivery time is measured first in this run.
  task automatic run_latency();
    int local_latency [4];
    int east_latency [4];
    int west_latency [4];
    int south_local [4];
    int south_east [4];
    int south_west [4];
    int north_worst;
    int south_worst;
    int lane_latency;
    int worst_lane;
    int worst_core;
    int hop;
    int index;
    int unsigned fire_cycle;
    int unsigned previous;

    run_lockstep();

    // The model's directed fires, one at a time, each delivery at the model's cycle
    load_script("directed");
    write_script_tables();
    set_control(4'hF, 4'h0);
    scripted(1'b1);
    expect_script(1);
    log_events = 1'b1;
    clear_logs();
    for (int n = 0; n < SCRIPT_FIRES && ~&script_fires[n]; n++) begin
      fire_queue[script_fires[n][15:8]].push_back(int'(script_fires[n][7:0]));
      wait_fires_taken(20);
      fire_cycle = last_fire_cycle[script_fires[n][15:8]];
      step(31);
      for (int i = 0; i < SCRIPT_EXPECT && ~&script_latency[i]; i++)
        if (script_latency[i][31:16] == 16'(n)) begin
          bit found;
          found = 1'b0;
          foreach (delivery_log_cycle[script_latency[i][15:8]][k])
            found |= delivery_log_cycle[script_latency[i][15:8]][k] == fire_cycle + script_latency[i][7:0];
          if (!found)
            fail($sformatf("directed fire %0d from core %s: no delivery at core %s %0d cycles after the fire, as the model gives",
                           n, core_name(script_fires[n][15:8]), core_name(script_latency[i][15:8]), script_latency[i][7:0]));
        end
    end
    drain(200, "directed fires");
    scripted(1'b0);
    log_events = 1'b0;
    check_counters("directed fires");

    // Local delivery at each router, eastward from router 0 and westward from router 3
    load_tables(ROUTE_FIRST, ROUTE_LAST);
    for (int r = 0; r < 4; r++) begin
      fire_alone(2 * r, ROUTE_FIRST + r, 2 * r, local_latency[r]);
      if (local_latency[r] != LOCAL_LATENCY)
        fail($sformatf("router %0d: fire to local delivery takes %0d cycles, expected %0d", r, local_latency[r], LOCAL_LATENCY));
    end
    for (int k = 0; k < 4; k++) begin
      fire_alone(0, ROUTE_FIRST + k, 2 * k, east_latency[k]);
      fire_alone(6, ROUTE_FIRST + k, 2 * k, west_latency[k]);
      $display("latency: router 0 to router %0d %0d cycles, router 3 to router %0d %0d cycles", k, east_latency[k], k, west_latency[k]);
      if (east_latency[k] != LOCAL_LATENCY + HOP_CYCLES * k || west_latency[k] != LOCAL_LATENCY + HOP_CYCLES * (3 - k))
        fail($sformatf("delivery at router %0d after %0d and %0d cycles, expected %0d and %0d", k, east_latency[k], west_latency[k],
                       LOCAL_LATENCY + HOP_CYCLES * k, LOCAL_LATENCY + HOP_CYCLES * (3 - k)));
    end

    // The same from south cores, whose entries reach the merge from the south lookup side
    for (int r = 0; r < 4; r++) begin
      fire_alone(8 + 2 * r, ROUTE_FIRST + r, 2 * r, south_local[r]);
      if (south_local[r] != LOCAL_LATENCY)
        fail($sformatf("router %0d: fire from core %s to local delivery takes %0d cycles, expected %0d", r, core_name(8 + 2 * r),
                       south_local[r], LOCAL_LATENCY));
    end
    for (int k = 0; k < 4; k++) begin
      fire_alone(8, ROUTE_FIRST + k, 2 * k, south_east[k]);
      fire_alone(14, ROUTE_FIRST + k, 2 * k, south_west[k]);
      $display("latency: core s0 to router %0d %0d cycles, core s6 to router %0d %0d cycles", k, south_east[k], k, south_west[k]);
      if (south_east[k] != LOCAL_LATENCY + HOP_CYCLES * k || south_west[k] != LOCAL_LATENCY + HOP_CYCLES * (3 - k))
        fail($sformatf("delivery at router %0d from a south core after %0d and %0d cycles, expected %0d and %0d", k, south_east[k],
                       south_west[k], LOCAL_LATENCY + HOP_CYCLES * k, LOCAL_LATENCY + HOP_CYCLES * (3 - k)));
    end

    hop = 0;
    for (int k = 0; k < 3; k++) begin
      if (east_latency[k + 1] - east_latency[k] > hop)
        hop = east_latency[k + 1] - east_latency[k];
      if (west_latency[k] - west_latency[k + 1] > hop)
        hop = west_latency[k] - west_latency[k + 1];
      if (south_east[k + 1] - south_east[k] > hop)
        hop = south_east[k + 1] - south_east[k];
      if (south_west[k] - south_west[k + 1] > hop)
        hop = south_west[k] - south_west[k + 1];
    end
    north_worst = east_latency[3] > west_latency[0] ? east_latency[3] : west_latency[0];
    south_worst = south_east[3] > south_west[0] ? south_east[3] : south_west[0];
    worst_core = north_worst > south_worst ? north_worst : south_worst;
    $display("latency: far core %0d cycles from a north core, %0d cycles from a south core", north_worst, south_worst);
    if (worst_core > LATENCY_LIMIT)
      fail($sformatf("far-core latency %0d cycles, limit %0d", worst_core, LATENCY_LIMIT));
    $display("FIGURE core_latency_cycles %0d", worst_core);
    $display("FIGURE hop_cycles %0d", hop);

    // Router port to the first lane word, on every lane and from every column
    worst_lane = 0;
    for (int n = 0; n < 10; n++) begin
      int lane;
      int g;
      lane = n < 4 ? 1 : n < 8 ? 2 : n == 8 ? 0 : 3;
      g = n < 8 ? 2 * (n % 4) : n == 8 ? 0 : 6;
      index = lane == 1 ? ROUTE_NORTH : lane == 2 ? ROUTE_SOUTH : lane == 0 ? ROUTE_WEST : ROUTE_EAST;
      previous = lane_packets[lane];
      fire_queue[g].push_back(index);
      wait_lane(lane, previous + 1, 60, $sformatf("lane %0d from core %s", lane, core_name(g)));
      lane_latency = int'(last_lane_cycle[lane] - last_fire_cycle[g]) - (local_latency[router_of(g)] - 1);
      $display("latency: router %0d port to lane %0d, %0d cycles", router_of(g), lane, lane_latency);
      if (lane_latency != (lane == 3 ? DIRECT_LANE : MERGED_LANE))
        fail($sformatf("router %0d to lane %0d takes %0d cycles, expected %0d", router_of(g), lane, lane_latency,
                       lane == 3 ? DIRECT_LANE : MERGED_LANE));
      if (lane_latency > worst_lane)
        worst_lane = lane_latency;
      drain(200, "lane latency");
    end
    if (worst_lane > LANE_LIMIT)
      fail($sformatf("router port to PHY takes %0d cycles, limit %0d", worst_lane, LANE_LIMIT));
    $display("FIGURE lane_latency_cycles %0d", worst_lane);

    run_pairs();

    // A lone core fires at every edge
    log_events = 1'b1;
    clear_logs();
    for (int n = 0; n < 24; n++)
      fire_queue[0].push_back(ROUTE_FIRST);
    drain(400, "lone core");
    if (fire_log_cycle[0].size() != 24)
      fail($sformatf("lone core n0: %0d of 24 fires taken", fire_log_cycle[0].size()));
    for (int n = 1; n < fire_log_cycle[0].size(); n++)
      if (fire_log_cycle[0][n] != fire_log_cycle[0][n - 1] + 1)
        fail($sformatf("lone core n0: fire %0d taken %0d cycles after the one before", n, fire_log_cycle[0][n] - fire_log_cycle[0][n - 1]));
    log_events = 1'b0;
    check_counters("latency");
  endtask

  // ================================================================
  // PAIRS AT ONE ROUTER
  // ================================================================

  int           pair_records [4][4][4];      // received packet by lane, column and core
  int           pair_span [4][5][4];         // send to delivery alone, by router, input and core

  function automatic int router_core(int r, int c);
    return (c / 2) * 8 + 2 * r + c % 2;
  endfunction

  // A fire of router r reaches its inject input and a fire of its neighbour its W or E input.
  // Received packets reach N and S, W of router 0 and E of router 3.
  function automatic void send_to_input(int r, int port, int c);
    case (port)
      INPUT_INJECT:
        fire_queue[2 * r].push_back(PAIR_LOCAL + c);
      INPUT_WEST:
        if (r > 0)
          fire_queue[2 * r - 2].push_back(PAIR_EAST + c);
        else
          send_record(pair_records[0][0][c]);
      INPUT_EAST:
        if (r < 3)
          fire_queue[2 * r + 2].push_back(PAIR_WEST + c);
        else
          send_record(pair_records[3][3][c]);
      default:
        send_record(pair_records[port + 1][r][c]);
    endcase
  endfunction

  task automatic load_pairs();
    int lane;
    int column;
    int c;
    for (int l = 0; l < 4; l++)
      for (int r = 0; r < 4; r++)
        for (int k = 0; k < 4; k++)
          pair_records[l][r][k] = -1;
    for (int i = 0; i < LANE_RECORDS; i++)
      if (in_group(i, GROUP_PAIRS, -1)) begin
        lane = int'(lane_records[i][129:128]);
        column = lane == 0 ? 0 : lane == 3 ? 3 : int'(lane_records[i][127:124]);
        c = lane_records[i][117] ? 1 : lane_records[i][118] ? 2 : lane_records[i][119] ? 3 : 0;
        pair_records[lane][column][c] = i;
      end
    for (int l = 0; l < 4; l++)
      for (int r = 0; r < 4; r++)
        for (int k = 0; k < 4; k++)
          if (pair_records[l][r][k] < 0 && (l == 1 || l == 2 || r == (l == 0 ? 0 : 3)))
            fail($sformatf("pairs: no received packet for lane %0d, router %0d, core %0d", l, r, k));
    for (int r = 0; r < 4; r++)
      for (int index = PAIR_LOCAL; index <= PAIR_LAST; index++)
        table_write(slot_of(2 * r, index), image[slot_of(2 * r, index)], image_expect[slot_of(2 * r, index)]);
  endtask

  task automatic pair_alone(input int r, input int port, input int c);
    int unsigned start;
    int core;
    core = router_core(r, c);
    clear_logs();
    start = cycle;
    send_to_input(r, port, c);
    while (delivery_log_cycle[core].size() == 0 && cycle - start < 60)
      step();
    if (delivery_log_cycle[core].size() == 0) begin
      fail($sformatf("pairs: router %0d input %0d: no delivery at core %s", r, port, core_name(core)));
      pair_span[r][port][c] = 30;
    end
    else
      pair_span[r][port][c] = int'(delivery_log_cycle[core][0] - start);
    step(4);
  endtask

  // Both packets reach router r at the same edge. For different cores each keeps the span it
  // has alone. For one core they leave in consecutive cycles, the first at the common span.
  task automatic pair_meet(input int r, input int a, input int ca, input int b, input int cb, input int phase);
    int unsigned start;
    int span;
    int core_a;
    int core_b;
    string what;
    span = pair_span[r][a][ca] > pair_span[r][b][cb] ? pair_span[r][a][ca] : pair_span[r][b][cb];
    core_a = router_core(r, ca);
    core_b = router_core(r, cb);
    while (cycle % 5 != phase)
      step();
    clear_logs();
    start = cycle;
    for (int n = 0; n < span + 4; n++) begin
      if (n == span - pair_span[r][a][ca])
        send_to_input(r, a, ca);
      if (n == span - pair_span[r][b][cb])
        send_to_input(r, b, cb);
      step();
    end
    what = $sformatf("pairs: router %0d, inputs %0d and %0d meeting at phase %0d", r, a, b, phase);
    if (ca != cb) begin
      if (delivery_log_cycle[core_a].size() != 1 || delivery_log_cycle[core_a][0] != start + span
          || delivery_log_cycle[core_b].size() != 1 || delivery_log_cycle[core_b][0] != start + span)
        fail($sformatf("%s: deliveries at core %s at %s and at core %s at %s, expected both at %0d as alone", what,
                       core_name(core_a), delivery_offsets(core_a, start), core_name(core_b), delivery_offsets(core_b, start), span));
    end
    else if (delivery_log_cycle[core_a].size() != 2 || delivery_log_cycle[core_a][0] != start + span
             || delivery_log_cycle[core_a][1] != start + span + 1)
      fail($sformatf("%s: deliveries at core %s at %s, expected at %0d and %0d", what, core_name(core_a),
                     delivery_offsets(core_a, start), span, span + 1));
  endtask

  function automatic string delivery_offsets(int g, int unsigned start);
    string text;
    text = "cycles {";
    foreach (delivery_log_cycle[g][n])
      text = {text, $sformatf(" %0d", delivery_log_cycle[g][n] - start)};
    return {text, " }"};
  endfunction

  // Every two inputs of every router meet at each of the five phases of the priority pointer,
  // once on different cores and once on the same core. The pointer moves in every cycle, since
  // no head ever waits at it here, so the cycle count modulo five sets its phase.
  task automatic run_pairs();
    int pairs;
    int apart;
    int other;
    int shared;
    load_pairs();
    log_events = 1'b1;
    for (int r = 0; r < 4; r++)
      for (int port = 0; port < 5; port++)
        for (int c = 0; c < 4; c++)
          pair_alone(r, port, c);
    pairs = 0;
    for (int r = 0; r < 4; r++)
      for (int a = 0; a < 5; a++)
        for (int b = a + 1; b < 5; b++) begin
          apart = (a + r) % 4;
          other = (apart + 1 + (a + b) % 3) % 4;
          shared = (a + b + r) % 4;
          for (int phase = 0; phase < 5; phase++)
            pair_meet(r, a, apart, b, other, phase);
          for (int phase = 0; phase < 5; phase++)
            pair_meet(r, a, shared, b, shared, phase);
          pairs++;
        end
    drain(200, "pairs");
    log_events = 1'b0;
    $display("latency: %0d pairs of inputs met at each pointer phase", pairs);
  endtask

  // ================================================================
  // RUN: BACKPRESSURE
  // ================================================================

  task automatic random_readies(input int cycles);
    for (int n = 0; n < cycles; n++) begin
      if (n % 300 == 0)
        for (int g = 0; g < CORES; g++) begin
          ready_percent[g] = 10 + random_below(85);
          fire_gap_percent[g] = random_below(60);
          ready_mode[g] = n % 1500 == 900 ? READY_NEVER : READY_RANDOM;
        end
      step();
      if (!traffic_busy())
        break;
    end
    for (int g = 0; g < CORES; g++) begin
      ready_mode[g] = READY_ALWAYS;
      fire_gap_percent[g] = 0;
    end
  endtask

  task automatic run_backpressure();
    int stalled_cycles [CORES];
    // The model's mixed run, with random readies
    load_script("mixed");
    write_script_tables();
    set_control(4'hF, 4'h0);
    scripted(1'b1);
    expect_script(1);
    queue_script_fires(1);
    random_readies(12000);
    drain(4000, "mixed");
    scripted(1'b0);
    check_counters("mixed");

    // Random entries with lanes and chains
    load_tables(RANDOM_FIRST, RANDOM_LAST);
    for (int g = 0; g < CORES; g++)
      for (int n = 0; n < 40; n++)
        fire_queue[g].push_back(RANDOM_FIRST + random_below(RANDOM_LAST - RANDOM_FIRST + 1));
    random_readies(8000);
    drain(4000, "random entries");

    // Fires already buffered are still injected after the inject enable falls. Every core fires
    // towards its router's core n(2r), which takes nothing, one fire at a time while its fire
    // ready is 1, until ready has stayed 0 for 50 cycles with both buffer entries full.
    load_tables(ROUTE_FIRST, ROUTE_FIRST + 3);
    for (int g = 0; g < CORES; g++) begin
      ready_mode[g] = READY_NEVER;
      stalled_cycles[g] = 0;
    end
    for (int n = 0; n < 800; n++) begin
      bit filling;
      filling = 1'b0;
      for (int g = 0; g < CORES; g++) begin
        stalled_cycles[g] = fire_ready[g] === 1'b1 || fire_pending[g] ? 0 : stalled_cycles[g] + 1;
        if (stalled_cycles[g] <= 50)
          filling = 1'b1;
        if (fire_ready[g] === 1'b1 && !fire_pending[g] && fire_queue[g].size() == 0)
          fire_queue[g].push_back(ROUTE_FIRST + router_of(g));
      end
      if (!filling)
        break;
      step();
    end
    set_control(4'h0, 4'h0);
    for (int g = 0; g < CORES; g++) begin
      if (stalled_cycles[g] <= 50)
        fail($sformatf("backpressure: core %s never stalled with its router blocked", core_name(g)));
      ready_mode[g] = READY_ALWAYS;
    end
    drain(4000, "buffered fires after the inject enable fell");
    check_counters("backpressure");

    run_inject_enable();
  endtask

  // ================================================================
  // RUN: MULTICAST
  // ================================================================

  task automatic run_multicast();
    int west_axon;
    int worst;
    int found;
    bit stalled;

    // Bitmaps and chains, one neuron at a time from all cores, then mixed
    load_tables(MULTICAST_FIRST, MULTICAST_LAST);
    load_tables(OPPOSING, OPPOSING);
    load_tables(STARVE_WEST, STARVE_INJECT);
    set_control(4'hF, 4'h0);
    for (int index = MULTICAST_FIRST; index <= MULTICAST_LAST; index++) begin
      for (int g = 0; g < CORES; g++)
        fire_queue[g].push_back(index);
      drain(600, $sformatf("multicast neuron %0d", index));
    end
    for (int g = 0; g < CORES; g++)
      for (int n = 0; n < 8; n++)
        fire_queue[g].push_back(MULTICAST_FIRST + random_below(MULTICAST_LAST - MULTICAST_FIRST + 1));
    drain(3000, "multicast mix");
    check_counters("multicast");

    // Opposing chains at full load, with a watchdog on every router's delivery 0. Random gaps
    // and readies break the lockstep that a regular pattern settles into, which would never
    // bring both routers' pointers to the deadlocking inputs together.
    for (int g = 0; g < CORES; g++) begin
      for (int n = 0; n < 400; n++)
        fire_queue[g].push_back(OPPOSING);
      fire_gap_percent[g] = random_below(50);
      ready_mode[g] = READY_RANDOM;
      ready_percent[g] = 60 + random_below(40);
    end
    stalled = 1'b0;
    step(100);
    for (int n = 0; n < 1200 && !stalled; n++) begin
      step();
      for (int r = 0; r < 4; r++)
        if (!stalled && cycle - last_delivery_cycle[2 * r] > 200) begin
          fail($sformatf("opposing chains: no delivery at core %s for 200 cycles, the fabric stalled", core_name(2 * r)));
          stalled = 1'b1;
        end
    end
    stop_fires();
    for (int g = 0; g < CORES; g++) begin
      fire_gap_percent[g] = 0;
      ready_mode[g] = READY_ALWAYS;
    end
    drain(8000, "opposing chains");
    check_counters("opposing chains");

    // Router 1's W input wants deliveries 0 and 1 while E and inject traffic refill them, and
    // cores n2 and n3 take deliveries on alternate cycles
    log_events = 1'b1;
    clear_logs();
    ready_mode[2] = READY_EVEN;
    ready_mode[3] = READY_ODD;
    for (int n = 0; n < 700; n++) begin
      foreach (fire_queue[g])
        if (router_of(g) == 2)
          fire_queue[g].push_back(STARVE_EAST);
        else if (router_of(g) == 1)
          fire_queue[g].push_back(STARVE_INJECT);
    end
    step(100);
    for (int n = 0; n < 16; n++) begin
      fire_queue[0].push_back(STARVE_WEST);
      step(60);
    end
    stop_fires();
    ready_mode[2] = READY_ALWAYS;
    ready_mode[3] = READY_ALWAYS;
    drain(8000, "starvation");
    west_axon = int'(image[slot_of(0, STARVE_WEST)][19:12]);
    worst = 0;
    for (int core = 2; core <= 3; core++) begin
      found = 0;
      for (int n = 0; n < delivery_log_cycle[core].size(); n++)
        if (delivery_log_axon[core][n] == 8'(west_axon)) begin
          if (found < fire_log_cycle[0].size()) begin
            if (int'(delivery_log_cycle[core][n] - fire_log_cycle[0][found]) > worst)
              worst = int'(delivery_log_cycle[core][n] - fire_log_cycle[0][found]);
            if (delivery_log_cycle[core][n] - fire_log_cycle[0][found] > STARVATION_BOUND)
              fail($sformatf("starvation: W packet %0d reached core %s %0d cycles after its fire, bound %0d",
                             found, core_name(core), delivery_log_cycle[core][n] - fire_log_cycle[0][found], STARVATION_BOUND));
          end
          found++;
        end
      if (found != fire_log_cycle[0].size())
        fail($sformatf("starvation: %0d W packets fired, %0d delivered at core %s", fire_log_cycle[0].size(), found, core_name(core)));
    end
    $display("multicast: the pointed W multicast was delivered within %0d cycles of its fire", worst);
    log_events = 1'b0;
    check_counters("starvation");
  endtask

  // ================================================================
  // RUN: LANES
  // ================================================================

  task automatic run_lanes();
    int sent;
    int unsigned first_fires [CORES];

    // Out on every lane, from every column
    load_tables(ROUTE_FIRST, ROUTE_LAST);
    set_control(4'hF, 4'h0);
    for (int index = ROUTE_NORTH; index <= ROUTE_LAST; index++) begin
      for (int g = 0; g < CORES; g++)
        fire_queue[g].push_back(index);
      drain(1500, $sformatf("off chip, neuron %0d", index));
    end
    for (int lane = 0; lane < 4; lane++)
      $display("lanes: %0d packets sent on lane %0d", lane_packets[lane], lane);

    // In on every lane, through the split and the west slices, while every core fires local
    // traffic that competes for the same delivery outputs
    load_tables(LOCAL_FIRST, LOCAL_FIRST + 14);
    for (int g = 0; g < CORES; g++)
      for (int n = 0; n < 300; n++)
        fire_queue[g].push_back(LOCAL_FIRST + random_below(15));
    sent = 0;
    for (int i = 0; i < LANE_RECORDS; i++)
      if (in_group(i, GROUP_LANES, -1)) begin
        send_record(i);
        push_idle(int'(lane_records[i][129:128]), random_below(4));
        sent++;
      end
    if (sent == 0)
      fail("lanes: the vectors hold no received packets");
    drain(3000, "lanes in");
    $display("lanes: %0d packets received", sent);
    check_counters("lanes");

    // Lane 1 in PRBS mode under full traffic: it drops and counts, everything else flows
    load_tables(MIXED_FIRST, MIXED_LAST);
    receive_source[1] = RECEIVE_LOOPBACK;
    set_control(4'hF, 4'h2);
    step(50);
    for (int g = 0; g < CORES; g++) begin
      first_fires[g] = fire_count[g];
      for (int n = 0; n < 400; n++)
        fire_queue[g].push_back(MIXED_FIRST + (n + 5 * g) % (MIXED_LAST - MIXED_FIRST + 1));
    end
    for (int n = 0; n < 10; n++) begin
      step(100);
      for (int g = 0; g < CORES; g++) begin
        if (fire_count[g] == first_fires[g] && (fire_queue[g].size() > 0 || fire_pending[g]))
          fail($sformatf("lanes: core %s took no fire for 100 cycles with lane 1 in PRBS mode", core_name(g)));
        first_fires[g] = fire_count[g];
      end
    end
    stop_fires();
    drain(4000, "PRBS under traffic");
    if (expected_tx_dropped[1] == 0)
      fail("lanes: no packet went to lane 1 under traffic");
    if (prbs_words[1] < 500)
      fail($sformatf("lanes: lane 1 sent only %0d PRBS words under traffic", prbs_words[1]));
    $display("lanes: lane 1 dropped %0d packets in PRBS mode", expected_tx_dropped[1]);
    check_counters("PRBS under traffic");
  endtask

  // ================================================================
  // RUN: FRAMING
  // ================================================================

  task automatic run_framing();
    int records [4][$];
    int fill [4][$];
    int lane;
    int destination [4];
    int delivered;
    int dropped;
    logic [31:0] data;
    logic [31:0] left;
    logic [31:0] count;

    set_control(4'h0, 4'h0);
    for (int i = 0; i < LANE_RECORDS; i++)
      for (int l = 0; l < 4; l++) begin
        if (in_group(i, GROUP_FRAMING, l))
          records[l].push_back(i);
        if (in_group(i, GROUP_FILL, l))
          fill[l].push_back(i);
      end

    for (lane = 0; lane < 4; lane++) begin
      if (records[lane].size() < 16) begin
        fail($sformatf("framing: lane %0d has %0d framing vectors, 16 needed", lane, records[lane].size()));
        continue;
      end

      // Back to back, then idle gaps of 1, 2, 3 and 7 words
      for (int n = 0; n < 4; n++)
        send_record(records[lane][n]);
      push_idle(lane, 1);
      send_record(records[lane][4]);
      push_idle(lane, 2);
      send_record(records[lane][5]);
      push_idle(lane, 3);
      send_record(records[lane][6]);
      push_idle(lane, 7);
      send_record(records[lane][7]);

      // A corrupted data word, then a good packet right behind it
      data = lane_records[records[lane][8]][127:96];
      receive_words[lane].push_back(data[7:0]);
      receive_words[lane].push_back(data[15:8]);
      receive_words[lane].push_back(data[23:16] ^ 8'h10);
      receive_words[lane].push_back(data[31:24]);
      receive_words[lane].push_back(crc8(data));
      expected_crc_errors[lane]++;
      send_record(records[lane][9]);

      // A corrupted CRC word
      push_idle(lane, 2);
      data = lane_records[records[lane][10]][127:96];
      for (int b = 0; b < 4; b++)
        receive_words[lane].push_back(data[8 * b +: 8]);
      receive_words[lane].push_back(crc8(data) ^ 8'h80);
      expected_crc_errors[lane]++;
      send_record(records[lane][11]);

      // A lost data word: the frame takes the next packet's start word, fails its CRC, and the
      // search resumes one word after the failed start, where it finds that start again
      push_idle(lane, 3);
      data = lane_records[records[lane][12]][127:96];
      left = {crc8(data), data[23:0]};
      if (crc8(left) == lane_records[records[lane][13]][103:96])
        fail("framing: bench vector passes its CRC after the lost word");
      receive_words[lane].push_back(data[7:0]);
      receive_words[lane].push_back(data[15:8]);
      receive_words[lane].push_back(data[23:16]);
      receive_words[lane].push_back(crc8(data));
      expected_crc_errors[lane]++;
      send_record(records[lane][13]);

      // A lost start word leaves four words that are not starts
      push_idle(lane, 1);
      data = lane_records[records[lane][14]][127:96];
      for (int b = 1; b < 4; b++)
        receive_words[lane].push_back(data[8 * b +: 8]);
      receive_words[lane].push_back(crc8(data));
      send_record(records[lane][15]);
    end
    drain(3000, "framing");
    check_counters("framing");

    // A full receive FIFO drops and counts. In round c each lane feeds its own core of router c,
    // which takes nothing, so that every input FIFO on the way fills. The packets that get
    // through are the oldest ones, in order.
    log_events = 1'b1;
    for (int round = 0; round < 4; round++) begin
      for (lane = 0; lane < 4; lane++) begin
        fill[lane].delete();
        for (int i = 0; i < LANE_RECORDS; i++)
          if (in_group(i, GROUP_FILL, lane) && lane_records[i][131:130] == 2'(round))
            fill[lane].push_back(i);
        destination[lane] = -1;
        for (int g = 0; g < CORES; g++)
          if (fill[lane].size() > 0 && lane_records[fill[lane][0]][48 + g])
            destination[lane] = g;
        if (destination[lane] < 0) begin
          fail($sformatf("framing: lane %0d has no FIFO fill vectors for round %0d", lane, round));
          return;
        end
        deliver_manual[destination[lane]] = 1'b1;
        ready_mode[destination[lane]] = READY_NEVER;
      end
      clear_logs();
      for (lane = 0; lane < 4; lane++)
        for (int n = 0; n < fill[lane].size(); n++)
          push_packet(lane, lane_records[fill[lane][n]][127:96]);
      drain(2000, "FIFO fill");
      step(40);
      for (lane = 0; lane < 4; lane++) begin
        read_register(RX_DROPPED + 16'(4 * lane), count);
        dropped = int'(count) - expected_rx_dropped[lane];
        expected_rx_dropped[lane] = int'(count);
        ready_mode[destination[lane]] = READY_ALWAYS;
        step(300);
        delivered = delivery_log_axon[destination[lane]].size();
        if (dropped <= 0)
          fail($sformatf("framing: lane %0d dropped nothing with core %s blocked", lane, core_name(destination[lane])));
        if (delivered + dropped != fill[lane].size())
          fail($sformatf("framing: lane %0d, %0d packets sent to core %s, %0d delivered and %0d counted as dropped",
                         lane, fill[lane].size(), core_name(destination[lane]), delivered, dropped));
        for (int n = 0; n < delivered && n < fill[lane].size(); n++)
          if (delivery_log_axon[destination[lane]][n] != lane_records[fill[lane][n]][47:40])
            fail($sformatf("framing: lane %0d delivery %0d at core %s has axon %02h, expected %02h", lane, n,
                           core_name(destination[lane]), delivery_log_axon[destination[lane]][n], lane_records[fill[lane][n]][47:40]));
        $display("framing: lane %0d to core %s kept %0d packets and dropped %0d", lane, core_name(destination[lane]), delivered, dropped);
        deliver_manual[destination[lane]] = 1'b0;
      end
    end
    log_events = 1'b0;
    check_counters("FIFO fill");
  endtask

  // ================================================================
  // RUN: PRBS
  // ================================================================

  task automatic read_prbs(input int lane, output int count, output bit locked);
    logic [31:0] data;
    read_register(PRBS_ERRORS + 16'(4 * lane), data);
    count = int'(data);
    read_register(STATUS, data);
    locked = data[lane];
  endtask

  task automatic run_prbs();
    int count;
    bit locked;
    logic [31:0] data;

    // Clean PRBS on every lane, looped back, cleared once locked
    for (int lane = 0; lane < 4; lane++)
      receive_source[lane] = RECEIVE_LOOPBACK;
    set_control(4'h0, 4'hF);
    step(40);
    for (int lane = 0; lane < 4; lane++) begin
      read_prbs(lane, count, locked);
      if (!locked)
        fail($sformatf("prbs: clean lane %0d has no lock 40 cycles after the mode change", lane));
      $display("prbs: lane %0d counted %0d errors while its mode changed", lane, count);
      write_register(PRBS_ERRORS + 16'(4 * lane), 32'h0);
    end
    step(200);
    for (int lane = 0; lane < 4; lane++) begin
      read_prbs(lane, count, locked);
      if (count != 0 || !locked)
        fail($sformatf("prbs: clean lane %0d counts %0d errors, lock %b", lane, count, locked));
      if (prbs_words[lane] < 100)
        fail($sformatf("prbs: lane %0d sent only %0d PRBS words", lane, prbs_words[lane]));
    end

    // Injected bit errors, each a 0 turned into 1 so that no zero run changes
    for (int n = 0; n < 5; n++) begin
      flip_requests[2]++;
      step(30);
    end
    read_prbs(2, count, locked);
    if (count != ERRORS_PER_FLIP * flips_done[2] || flips_done[2] != 5)
      fail($sformatf("prbs: %0d bit errors injected on lane 2, %0d counted, expected %0d", flips_done[2], count, ERRORS_PER_FLIP * flips_done[2]));
    if (!locked)
      fail("prbs: lane 2 did not lock again after the bit errors");

    // Stuck lanes never lock
    receive_source[1] = RECEIVE_STUCK_0;
    receive_source[0] = RECEIVE_STUCK_1;
    step(20);
    write_register(PRBS_ERRORS + 16'h0, 32'h0);
    write_register(PRBS_ERRORS + 16'h4, 32'h0);
    for (int n = 0; n < 4; n++) begin
      step(50);
      read_register(STATUS, data);
      if (data[1:0] != 2'b00)
        fail($sformatf("prbs: stuck lanes report lock %b", data[1:0]));
    end
    read_prbs(1, count, locked);
    if (count == 0)
      fail("prbs: lane 1 stuck at 0 counts no errors");
    $display("prbs: stuck at 0 gave %0d errors", count);
    read_prbs(0, count, locked);
    if (count == 0)
      fail("prbs: lane 0 stuck at 1 counts no errors");
    $display("prbs: stuck at 1 gave %0d errors", count);

    // Eight errors per cycle saturate the counter in 8192 cycles
    step(8400);
    read_prbs(0, count, locked);
    if (count != 16'hFFFF)
      fail($sformatf("prbs: lane 0 stuck at 1 for 8600 cycles counts %0d, expected 65535", count));

    // Back to clean lanes, mode change and clear
    receive_source[0] = RECEIVE_LOOPBACK;
    receive_source[1] = RECEIVE_LOOPBACK;
    step(20);
    write_register(PRBS_ERRORS + 16'h0, 32'h0);
    write_register(PRBS_ERRORS + 16'h4, 32'h0);
    step(50);
    for (int lane = 0; lane < 2; lane++) begin
      read_prbs(lane, count, locked);
      if (count != 0 || !locked)
        fail($sformatf("prbs: lane %0d after recovery counts %0d errors, lock %b", lane, count, locked));
    end

    // Out of PRBS mode, with the receivers idle first; packets flow on every lane again
    for (int lane = 0; lane < 4; lane++)
      receive_source[lane] = RECEIVE_QUEUE;
    step(20);
    set_control(4'h0, 4'h0);
    step(20);
    read_register(STATUS, data);
    if (data[3:0] != 4'h0)
      fail($sformatf("prbs: STATUS %01h after the mode was left", data[3:0]));
    load_tables(ROUTE_NORTH, ROUTE_EAST);
    set_control(4'hF, 4'h0);
    for (int index = ROUTE_NORTH; index <= ROUTE_EAST; index++)
      for (int g = 0; g < CORES; g++)
        fire_queue[g].push_back(index);
    drain(2000, "after PRBS");
    for (int lane = 0; lane < 4; lane++)
      for (int i = 0; i < LANE_RECORDS; i++)
        if (in_group(i, GROUP_LANES, lane)) begin
          send_record(i);
          break;
        end
    drain(1000, "received after PRBS");

    // The mode is set while lane 1 sends a burst: the packet on the wire goes out whole, the
    // PRBS words follow, and the packets that reach the lane after the change are dropped
    for (int g = 0; g < CORES; g++)
      fire_queue[g].push_back(ROUTE_NORTH);
    for (int n = 0; n < 100 && lane_state[1] != LANE_PACKET; n++)
      step();
    lane_prbs[1] = 1'b1;
    write_register(CTRL, 32'h0000_020F);
    wait_fires_taken(100);
    step(200);
    read_register(TX_DROPPED + 16'h4, data);
    count = 0;
    foreach (lane_expected[key])
      if (key[33:32] == 2'd1) begin
        count += lane_expected[key];
        lane_expected[key] = 0;
      end
    lane_outstanding -= count;
    expected_tx_dropped[1] += count;
    $display("prbs: %0d of %0d packets of a burst dropped after the mode change", count, CORES);
    if (count == 0 || count == CORES || data != 32'(count))
      fail($sformatf("prbs: %0d packets not sent after the mode change, %0d counted in TX_DROPPED[1]", count, data));
    if (prbs_words[1] == 0 || lane_state[1] != LANE_PRBS)
      fail("prbs: lane 1 sends no PRBS after the mode change during a burst");
    set_control(4'hF, 4'h0);
    step(20);
    check_counters("prbs");
  endtask

  // ================================================================
  // RUN: AXI
  // ================================================================

  task automatic write_expect_response(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    bit done;
    axi_write(address, data, 4'hF, response, done);
    if (done && response !== expected)
      fail($sformatf("AXI write to %04h answered %b, expected %b", address, response, expected));
  endtask

  task automatic read_expect_response(input logic [15:0] address, input logic [1:0] expected, output logic [31:0] data);
    logic [1:0] response;
    bit done;
    axi_read(address, data, response, done);
    if (done && response !== expected)
      fail($sformatf("AXI read of %04h answered %b, expected %b", address, response, expected));
  endtask

  // Both requests start on the same o_aclk edge, and the write must act first.
  task automatic write_and_read(input logic [15:0] address, input logic [31:0] data, input logic [31:0] expected, input string what);
    post_write(address, data, 4'hF);
    post_read(address);
    wait (write_served == write_posted && read_served == read_posted);
    if (write_response !== OKAY || read_response !== OKAY)
      fail($sformatf("%s: write and read together answered %b and %b", what, write_response, read_response));
    if (read_data !== expected)
      fail($sformatf("%s: the read started with the write returns %08h, expected %08h (write first)", what, read_data, expected));
  endtask

  // A core fires one neuron at every edge while its entry is rewritten. Every lookup returns
  // the old or the new entry whole, no old one after a new one, and every lookup that reaches
  // the table after the edge at which bvalid rose returns the new one.
  task automatic conflict_case(input int g, input int destination);
    int slot;
    int unsigned response_cycle;
    bit seen_new;
    int allowed_old;
    int old_seen;
    logic [7:0] old_axon;
    logic [7:0] new_axon;
    logic [3:0] tick_value;

    slot = slot_of(g, CONFLICT);
    table_write(slot, image[slot], image_expect[slot]);
    old_axon = image_expect[slot][47:40];
    new_axon = alternate_expect[slot][47:40];
    tick_value = 4'(tick_pulses + int'(image_expect[slot][39:36]));
    if (old_axon == new_axon || alternate_expect[slot][63:48] != image_expect[slot][63:48] || image_expect[slot][63:48] != 16'(1 << destination))
      fail("axi: the conflict vectors must reach one core with two axons");
    log_events = 1'b1;
    clear_logs();
    fire_manual[g] = 1'b1;
    deliver_manual[destination] = 1'b1;
    for (int n = 0; n < 160; n++)
      fire_queue[g].push_back(CONFLICT);
    step(40);
    write_register(table_address(slot), alternate[slot]);
    response_cycle = cycle;
    shadow_entry[slot] = alternate[slot];
    shadow_expect[slot] = alternate_expect[slot];
    drain(1000, "table conflict");
    fire_manual[g] = 1'b0;
    deliver_manual[destination] = 1'b0;
    expected_injected[router_of(g)] += fire_log_cycle[g].size();

    // bvalid rose two core edges before the response handshake; a fire at E0 looks up at E1
    allowed_old = 0;
    foreach (fire_log_cycle[g][n])
      if (fire_log_cycle[g][n] + 3 <= response_cycle)
        allowed_old++;
    if (delivery_log_axon[destination].size() != fire_log_cycle[g].size())
      fail($sformatf("axi: %0d fires of neuron %0d during the table write, %0d deliveries",
                     fire_log_cycle[g].size(), CONFLICT, delivery_log_axon[destination].size()));
    seen_new = 1'b0;
    old_seen = 0;
    foreach (delivery_log_axon[destination][n]) begin
      if (delivery_log_tick[destination][n] != tick_value)
        fail($sformatf("axi: delivery %0d during the table write has tick %0h, expected %0h", n, delivery_log_tick[destination][n], tick_value));
      if (delivery_log_axon[destination][n] == new_axon)
        seen_new = 1'b1;
      else if (delivery_log_axon[destination][n] == old_axon) begin
        old_seen++;
        if (seen_new)
          fail($sformatf("axi: lookup %0d returned the old entry after the new one", n));
      end
      else
        fail($sformatf("axi: delivery %0d during the table write has axon %02h, neither old %02h nor new %02h",
                       n, delivery_log_axon[destination][n], old_axon, new_axon));
    end
    if (old_seen > allowed_old || old_seen == 0 || !seen_new)
      fail($sformatf("axi: %0d lookups returned the old entry, %0d fired before the write's bvalid", old_seen, allowed_old));
    $display("axi: core %s, %0d lookups old and %0d new around the table write", core_name(g), old_seen,
             delivery_log_axon[destination].size() - old_seen);
    log_events = 1'b0;
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] first_word;
    logic [31:0] second_word;
    logic [31:0] merged;
    logic [3:0] strobe;
    int slot;
    int entries [6];
    logic [15:0] far [6];

    // Every register reads 0 after reset
    for (int address = 16'h4000; address < 16'h4080; address += 4)
      if (mapped(16'(address)))
        expect_register(16'(address), 32'h0, "register after reset");

    // Unmapped addresses answer SLVERR, read 0 and change nothing
    for (int address = 16'h4000; address < 16'h4100; address += 4)
      if (!mapped(16'(address))) begin
        read_expect_response(16'(address), SLVERR, data);
        if (data !== 32'h0)
          fail($sformatf("unmapped read of %04h returns %08h, expected 0", address, data));
        write_expect_response(16'(address), 32'hFFFF_FFFF, SLVERR);
      end
    far = '{16'h4100, 16'h4FFC, 16'h5000, 16'h7FFF, 16'h8000, 16'hFFFC};
    foreach (far[i]) begin
      read_expect_response(far[i], SLVERR, data);
      write_expect_response(far[i], 32'hFFFF_FFFF, SLVERR);
    end
    expect_register(CTRL, 32'h0, "CTRL after unmapped writes");

    // CTRL: unlisted bits read 0, byte strobes, address bits 1:0 ignored, AW and W apart
    for (int lane = 0; lane < 4; lane++)
      lane_prbs[lane] = 1'b1;
    write_register(CTRL, 32'hFFFF_FFFF);
    expect_register(CTRL, 32'h0000_0F0F, "CTRL after writing all ones");
    for (int lane = 0; lane < 4; lane++)
      lane_prbs[lane] = 1'b0;
    write_register(CTRL, 32'h0000_0000, 4'b0010);
    expect_register(CTRL | 16'h3, 32'h0000_000F, "CTRL after clearing byte 1");
    write_register(CTRL | 16'h2, 32'h0000_0F00, 4'b0001);
    expect_register(CTRL | 16'h1, 32'h0000_0000, "CTRL after clearing byte 0");
    write_skew = 2;
    write_register(CTRL, 32'h0000_0003);
    expect_register(CTRL, 32'h0000_0003, "CTRL written with W two cycles after AW");
    write_skew = -3;
    write_register(CTRL, 32'h0000_000C);
    expect_register(CTRL, 32'h0000_000C, "CTRL written with AW three cycles after W");
    write_skew = 0;
    write_register(CTRL, 32'h0000_0000);
    step(20);

    // Read-only registers ignore writes
    write_register(STATUS, 32'hFFFF_FFFF);
    write_register(TICK_NOW, 32'hFFFF_FFFF);
    write_register(TICK_COUNT, 32'hFFFF_FFFF);
    expect_register(STATUS, 32'h0, "STATUS after a write");
    expect_register(TICK_NOW, 32'h0, "TICK_NOW after a write");
    expect_register(TICK_COUNT, 32'h0, "TICK_COUNT after a write");

    // Tables: every table, both ends and the middle, with byte strobes
    entries = '{0, 1, 255, 256, 510, 511};
    for (int t = 0; t < 8; t++)
      foreach (entries[i]) begin
        slot = t * 512 + entries[i];
        first_word = random_next();
        second_word = random_next();
        strobe = 4'(random_below(15) + 1);
        write_register(table_address(slot), first_word);
        expect_register(table_address(slot), first_word, $sformatf("table %0d entry %0d", t, entries[i]));
        write_register(table_address(slot), second_word, strobe);
        for (int b = 0; b < 4; b++)
          merged[8 * b +: 8] = strobe[b] ? second_word[8 * b +: 8] : first_word[8 * b +: 8];
        expect_register(table_address(slot), merged, $sformatf("table %0d entry %0d after a write with strobes %b", t, entries[i], strobe));
      end

    // The same with slow response handshakes
    response_ready_percent = 30;
    for (int n = 0; n < 16; n++) begin
      slot = random_below(SLOTS);
      first_word = random_next();
      write_register(table_address(slot), first_word);
      expect_register(table_address(slot), first_word, "table entry with slow handshakes");
    end
    write_register(CTRL, 32'h0000_0005);
    expect_register(CTRL, 32'h0000_0005, "CTRL with slow handshakes");
    write_register(CTRL, 32'h0000_0000);
    response_ready_percent = 100;

    // Counters count, and clear on a write of any data
    load_tables(CONFLICT, UNUSED_ENTRY);
    set_control(4'hF, 4'h0);
    for (int g = 0; g < CORES; g++) begin
      for (int n = 0; n < 3; n++)
        fire_queue[g].push_back(UNUSED_ENTRY);
      for (int n = 0; n < 2; n++)
        fire_queue[g].push_back(CONFLICT);
    end
    drain(500, "counters");
    check_counters("AXI counters");
    for (int i = 0; i < 4; i++) begin
      write_register(INJECTED + 16'(4 * i), 32'hFFFF_FFFF);
      write_register(DROPPED + 16'(4 * i), 32'h1234_5678, 4'(i));
      expected_injected[i] = 0;
      expected_dropped[i] = 0;
    end
    check_counters("AXI counters after clearing");

    // Write and read started together
    write_and_read(CTRL, 32'h0000_000A, 32'h0000_000A, "CTRL");
    set_control(4'hF, 4'h0);
    write_and_read(table_address(7 * 512 + 300), 32'hCAFE_F00D, 32'hCAFE_F00D, "table 7 entry 300");
    for (int n = 0; n < 3; n++)
      fire_queue[0].push_back(UNUSED_ENTRY);
    drain(200, "counter before write and read");
    write_and_read(DROPPED, 32'h0, 32'h0, "DROPPED[0]");
    expected_dropped[0] = 0;

    // A table write while a core fires the same neuron at every edge
    conflict_case(0, 0);
    conflict_case(9, 8);
    check_counters("table conflict");

    run_disabled_entries();
    run_write_offsets();
  endtask

  // ================================================================
  // RUN: TICK
  // ================================================================

  task automatic expect_tick(input int count, input string what);
    expect_register(TICK_NOW, 32'(count % 16), $sformatf("TICK_NOW %s", what));
    expect_register(TICK_COUNT, 32'(count), $sformatf("TICK_COUNT %s", what));
  endtask

  task automatic run_tick();
    int expected;
    int fires;
    int taken;
    int old_tick;

    // Pulse lengths: each rising edge counts once
    tick_pulse(1);
    step(10);
    expect_tick(1, "after a one-cycle pulse");
    tick_pulse(2);
    step(10);
    expect_tick(2, "after a two-cycle pulse");
    tick_pulse(5);
    step(10);
    expect_tick(3, "after a five-cycle pulse");
    tick_pulse(1);
    tick_pulse(1);
    step(10);
    expect_tick(5, "after pulses one cycle apart");
    for (int n = 0; n < 12; n++)
      tick_pulse(1 + n % 2);
    step(10);
    expect_tick(17, "after tick_now wraps");

    // Delays 0, 1 and 15 near and far, with tick pulses in flight
    load_tables(TICK_FIRST, TICK_LAST);
    set_control(4'hF, 4'h0);
    for (int round = 0; round < 4; round++) begin
      for (int index = TICK_FIRST; index <= TICK_LAST; index++) begin
        fire_queue[0].push_back(index);
        fire_queue[15].push_back(index);
        wait_fires_taken(20);
        step(4);
        tick_pulse(1);
        step(1);
        tick_pulse(2);
        step(TICK_SETTLE);
        drain(300, "tick in flight");
      end
      for (int n = 0; n < 1 + round * 5; n++)
        tick_pulse(1);
      step(TICK_SETTLE);
    end
    expect_tick(tick_pulses, "after the delay rounds");
    check_counters("tick");

    // Ticks at any time while a lone core fires at every edge: a fire at E0 looks up at E1 and
    // takes the new tick when its pulse rose TICK_TO_LOOKUP edges before E0 or before
    tick_strict = 1'b0;
    log_events = 1'b1;
    clear_logs();
    fire_manual[0] = 1'b1;
    deliver_manual[0] = 1'b1;
    for (int n = 0; n < 300; n++)
      fire_queue[0].push_back(TICK_FIRST);
    for (int n = 0; n < 20; n++) begin
      step(3 + random_below(12));
      tick_pulse(1 + random_below(2));
    end
    drain(600, "ticks at any time");
    fires = fire_log_cycle[0].size();
    expected_injected[0] += fires;
    if (delivery_log_tick[0].size() != fires)
      fail($sformatf("tick: %0d fires, %0d deliveries", fires, delivery_log_tick[0].size()));
    for (int n = 0; n < fires && n < delivery_log_tick[0].size(); n++) begin
      expected = 1;
      foreach (tick_pulse_cycles[p])
        if (tick_pulse_cycles[p] + TICK_TO_LOOKUP <= fire_log_cycle[0][n])
          expected++;
      if (delivery_log_tick[0][n] != 4'(expected))
        fail($sformatf("tick: fire %0d at cycle %0d delivered with tick %0h, expected %0h", n, fire_log_cycle[0][n],
                       delivery_log_tick[0][n], 4'(expected)));
    end

    // A tick while looked-up entries wait for the router does not change them. With its
    // delivery blocked, the core's fire buffer holds two fires that are not looked up yet.
    clear_logs();
    ready_mode[0] = READY_NEVER;
    for (int n = 0; n < 60; n++)
      fire_queue[0].push_back(TICK_FIRST);
    step(120);
    taken = fire_log_cycle[0].size();
    if (fire_ready[0] !== 1'b0)
      fail("tick: fire ready still 1 with the core's deliveries blocked");
    old_tick = 1 + tick_pulses;
    tick_pulse(1);
    step(TICK_SETTLE);
    stop_fires();
    ready_mode[0] = READY_ALWAYS;
    drain(600, "tick while entries wait");
    fires = fire_log_cycle[0].size();
    expected_injected[0] += fires;
    fire_manual[0] = 1'b0;
    deliver_manual[0] = 1'b0;
    if (delivery_log_tick[0].size() != fires)
      fail($sformatf("tick: %0d fires, %0d deliveries", fires, delivery_log_tick[0].size()));
    for (int n = 0; n < fires && n < delivery_log_tick[0].size(); n++)
      if (delivery_log_tick[0][n] != 4'(n < taken - 2 ? old_tick : old_tick + 1))
        fail($sformatf("tick: entry %0d looked up %s the tick delivered with tick %0h, expected %0h", n,
                       n < taken - 2 ? "before" : "after", delivery_log_tick[0][n], 4'(n < taken - 2 ? old_tick : old_tick + 1)));
    log_events = 1'b0;
    tick_strict = 1'b1;
    step(TICK_SETTLE);
    expect_tick(tick_pulses, "at the end");
    check_counters("ticks at any time");

    // TICK_COUNT past bit 16, at the fastest legal tick rate: one edge high, one edge low
    while (tick_pulses < TICK_COUNT_CARRY) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      tick = 1'b1;
      @(posedge clk);
      #(DRIVE_DELAY);
      tick = 1'b0;
      tick_pulses++;
    end
    step(TICK_SETTLE);
    expect_tick(tick_pulses, "after 2^17 ticks");
  endtask

  // ================================================================
  // RUN: RESET
  // ================================================================

  task automatic run_reset();
    int record;
    int unsigned count;

    record = -1;
    for (int i = 0; i < LANE_RECORDS; i++)
      if (record < 0 && in_group(i, GROUP_LANES, 3) && lane_records[i][63:48] != 0)
        record = i;
    if (record < 0) begin
      fail("reset: no received packet with a delivery in the vectors");
      return;
    end

    for (int round = 0; round < 3; round++) begin
      load_tables(LOCAL_FIRST, LOCAL_FIRST + 15);
      set_control(4'hF, 4'h0);

      // Traffic on every port
      for (int g = 0; g < CORES; g++) begin
        for (int n = 0; n < 400; n++)
          fire_queue[g].push_back(LOCAL_FIRST + random_below(16));
        ready_mode[g] = READY_RANDOM;
        ready_percent[g] = 60;
      end
      for (int i = 0; i < LANE_RECORDS; i++)
        if (in_group(i, GROUP_FRAMING, -1))
          send_record(i);
      step(150 + 37 * round);

      // A reset of the minimum length at a phase that moves each round, with AXI busy, then an
      // access on every port in the first cycle after it: an AXI write at the first o_aclk
      // edge, a received word sampled at R3 and a tick high at R3
      post_write(table_address(5), 32'h1111_0000 + 32'(round), 4'hF);
      post_read(TICK_COUNT);
      step(1 + round);
      #(period * (0.15 + 0.3 * round));
      rst_n = 1'b0;
      #(period * MINIMUM_RESET);
      rst_n = 1'b1;
      stop_fires();
      wait (write_served == write_posted && read_served == read_posted);
      post_write(table_address(5), 32'h2222_0000 + 32'(round), 4'hF);
      @(posedge clk);
      #(DRIVE_DELAY);
      send_record(record);
      @(posedge clk);
      #(DRIVE_DELAY);
      tick = 1'b1;
      tick_pulses = 1;
      last_tick_cycle = cycle;
      tick_pulse_cycles.push_back(cycle);
      @(posedge clk);
      #(DRIVE_DELAY);
      tick = 1'b0;
      wait (write_served == write_posted);
      if (!write_done || write_response !== OKAY)
        fail($sformatf("reset: AXI write in the first cycle after reset answered %b, done %b", write_response, write_done));
      expect_register(table_address(5), 32'h2222_0000 + 32'(round), "table entry written in the first AXI cycle after reset");
      for (int g = 0; g < CORES; g++)
        ready_mode[g] = READY_ALWAYS;
      expect_register(CTRL, 32'h0, "CTRL after reset");
      step(TICK_SETTLE);
      expect_tick(1, "after a pulse at R3");

      // Fires held through reset wait for the inject enable, so only the received packet drains
      for (int n = 0; n < 200 && (outstanding != 0 || lane_outstanding != 0); n++)
        step();
      if (outstanding != 0 || lane_outstanding != 0) begin
        fail("reset: the packet received right after reset was not delivered");
        report_missing();
        clear_expectations();
      end
      check_counters("after reset");

      // Tables are rewritten, then traffic runs as before
      load_tables(LOCAL_FIRST, LOCAL_FIRST + 15);
      set_control(4'hF, 4'h0);
      count = fires_total;
      for (int g = 0; g < CORES; g++)
        for (int n = 0; n < 40; n++)
          fire_queue[g].push_back(LOCAL_FIRST + random_below(16));
      drain(3000, "traffic after reset");
      if (fires_total - count < 16 * 40)
        fail("reset: fires lost after the tables were rewritten");
      check_counters("traffic after reset");
      set_control(4'h0, 4'h0);
    end

    run_reset_credits();
  endtask

  // ================================================================
  // RUN: MESH
  // ================================================================

  // Every input of every router takes traffic at once, so that pairs of inputs meet on one
  // output in the same cycle. The model lists each round's fires, received packets and held
  // cores, and what the round must deliver, frame and count. Contents are compared as multisets
  // per port, because the model differs from the design in a few timings.
  task automatic load_mesh();
    require_file(MESH_TABLE_FILE);
    require_file(MESH_FIRES_FILE);
    require_file(MESH_LANE_FILE);
    require_file(MESH_EXPECT_FILE);
    for (int i = 0; i < MESH_ENTRIES; i++)
      mesh_table[i] = '1;
    for (int i = 0; i < MESH_FIRES; i++)
      mesh_fires[i] = '1;
    for (int i = 0; i < MESH_PACKETS; i++)
      mesh_lanes[i] = '1;
    for (int i = 0; i < MESH_EXPECT; i++)
      mesh_expect[i] = '1;
    $readmemh(MESH_TABLE_FILE, mesh_table);
    $readmemh(MESH_FIRES_FILE, mesh_fires);
    $readmemh(MESH_LANE_FILE, mesh_lanes);
    $readmemh(MESH_EXPECT_FILE, mesh_expect);
    if (&mesh_table[0] || &mesh_fires[0] || &mesh_lanes[0] || &mesh_expect[0])
      fail("mesh: a vector file is empty");
  endtask

  // Returns the number of lines of the round, so that a round without expectations is seen.
  function automatic int expect_mesh(int round, ref int hold_first [CORES], ref int hold_cycles [CORES],
                                     ref int pair_lines [$]);
    int lines;
    lines = 0;
    for (int i = 0; i < MESH_EXPECT && ~&mesh_expect[i]; i++) begin
      logic [15:0] port;
      logic [31:0] value;
      int count;
      if (mesh_expect[i][79:72] != 8'(round))
        continue;
      lines++;
      port = mesh_expect[i][63:48];
      value = mesh_expect[i][47:16];
      count = int'(mesh_expect[i][15:0]);
      case (mesh_expect[i][71:64])
        8'h01: begin
          expected_deliveries[port][value[11:0]] += count;
          outstanding += count;
        end
        8'h02: begin
          lane_expected[{port[1:0], value}] += count;
          lane_outstanding += count;
        end
        8'h03: expect_counter(port, count);
        8'h04: begin
          hold_first[port] = int'(value[31:16]);
          hold_cycles[port] = int'(value[15:0]);
        end
        8'h05: pair_lines.push_back(i);
        default: fail($sformatf("mesh: unknown expectation line %020h", mesh_expect[i]));
      endcase
    end
    return lines;
  endfunction

  // Two packets reach two inputs of one router together and want different outputs, so neither
  // may hold up the other. The measured packet of a kind must see the same latency in every pair,
  // at every offset from the other packet and at every phase of the priority pointer. The pointer
  // moves in every cycle while the fabric is idle, so the cycle count modulo five sets its phase.
  task automatic mesh_pairs(int round, int pair_lines [$]);
    logic [31:0] packets [4][$];
    logic [79:0] line;
    int          core;
    int          measured;
    int          other;
    int          offset;
    int          reference;
    int          latency;
    int unsigned previous;
    int unsigned pushed;

    for (int i = 0; i < MESH_PACKETS && ~&mesh_lanes[i]; i++)
      if (mesh_lanes[i][47:40] == 8'(round))
        packets[mesh_lanes[i][33:32]].push_back(mesh_lanes[i][31:0]);

    foreach (pair_lines[k]) begin
      line = mesh_expect[pair_lines[k]];
      core = int'(line[63:48]);
      measured = int'(line[47:40]);
      other = int'(line[39:32]);
      reference = -1;
      for (int n = 0; n < int'(line[15:0]); n++) begin
        if (packets[measured].size() == 0 || packets[other].size() == 0) begin
          fail("mesh: the paired round holds fewer packets than its pairs");
          return;
        end
        offset = int'($signed(line[31:24])) + n / 5;
        while (cycle % 5 != n % 5)
          step();
        previous = delivery_count[core];
        if (offset < 0) begin
          push_packet(measured, packets[measured].pop_front());
          pushed = cycle;
          step(-offset);
          push_packet(other, packets[other].pop_front());
        end
        else begin
          push_packet(other, packets[other].pop_front());
          step(offset);
          push_packet(measured, packets[measured].pop_front());
          pushed = cycle;
        end
        wait_deliveries(core, previous + 1, 200, $sformatf("mesh pair %0d of kind %0d", n, k));
        latency = int'(last_delivery_cycle[core] - pushed);
        if (reference < 0)
          reference = latency;
        else if (latency != reference)
          fail($sformatf("mesh pair %0d of kind %0d: core %s took its packet %0d cycles after it was sent, %0d in the first pair",
                         n, k, core_name(core), latency, reference));
        step(40);
      end
      $display("mesh: %0d pairs of kind %0d, core %s took every measured packet %0d cycles after it was sent",
               int'(line[15:0]), k, core_name(core), reference);
    end
  endtask

  task automatic run_mesh();
    int pair_lines [$];
    int hold_first [CORES];
    int hold_cycles [CORES];
    int hold_end;
    int sent;

    load_mesh();
    for (int i = 0; i < MESH_ENTRIES && ~&mesh_table[i]; i++)
      write_register(mesh_table[i][47:32], mesh_table[i][31:0]);
    set_control(4'hF, 4'h0);
    for (int g = 0; g < CORES; g++)
      fire_manual[g] = 1'b1;

    for (int round = 0; round < 256; round++) begin
      for (int g = 0; g < CORES; g++) begin
        hold_first[g] = 0;
        hold_cycles[g] = 0;
      end
      pair_lines.delete();
      if (expect_mesh(round, hold_first, hold_cycles, pair_lines) == 0)
        break;
      if (pair_lines.size() > 0) begin
        mesh_pairs(round, pair_lines);
        drain(3000, "mesh pairs");
        continue;
      end

      // Stimulus of the round
      for (int i = 0; i < MESH_FIRES && ~&mesh_fires[i]; i++)
        if (mesh_fires[i][23:16] == 8'(round))
          fire_queue[mesh_fires[i][15:8]].push_back(int'(mesh_fires[i][7:0]));
      sent = 0;
      for (int i = 0; i < MESH_PACKETS && ~&mesh_lanes[i]; i++)
        if (mesh_lanes[i][47:40] == 8'(round)) begin
          push_packet(int'(mesh_lanes[i][33:32]), mesh_lanes[i][31:0]);
          sent++;
        end
      hold_end = 0;
      for (int g = 0; g < CORES; g++)
        if (hold_first[g] + hold_cycles[g] > hold_end)
          hold_end = hold_first[g] + hold_cycles[g];

      // Random readies, and the held cores take nothing for their stretch
      for (int n = 0; n < 8000; n++) begin
        if (n % 64 == 0)
          for (int g = 0; g < CORES; g++)
            ready_percent[g] = 20 + random_below(81);
        for (int g = 0; g < CORES; g++)
          ready_mode[g] = n >= hold_first[g] && n < hold_first[g] + hold_cycles[g] ? READY_NEVER : READY_RANDOM;
        step();
        if (n > hold_end && !traffic_busy())
          break;
      end
      for (int g = 0; g < CORES; g++)
        ready_mode[g] = READY_ALWAYS;
      drain(3000, $sformatf("mesh round %0d", round));
      $display("mesh: round %0d done at cycle %0d, %0d received packets", round, cycle, sent);
    end

    for (int g = 0; g < CORES; g++)
      fire_manual[g] = 1'b0;
    check_counters("mesh");
  endtask

  // ================================================================
  // RUN: RESET PHASE
  // ================================================================

  task automatic run_reset_phase();
    int previous;
    realtime offset;

    for (int k = 0; k < 80; k++) begin
      // A write and a read in flight; reset lands k / 16 o_aclk cycles in, at phase k % 16
      offset = real'(k / 16) * 2.0 * period + real'(k % 16) * period / 8.0;
      post_write(k % 2 ? CTRL : table_address(k), 32'h0000_0003, 4'hF);
      post_read(k % 3 ? TICK_COUNT : table_address(k));
      @(posedge aclk);
      #(offset);
      rst_n = 1'b0;
      #(period * MINIMUM_RESET);
      if (on_edge($realtime))
        #(period / 16.0);
      rst_n = 1'b1;
      wait (write_served == write_posted && read_served == read_posted);
      post_write(CTRL, 32'(k % 16), 4'hF);
      while (release_edges < 4)
        @(posedge clk);
      @(negedge clk);
      #(0.2);
      if (axi_awready !== 1'b1 || axi_wready !== 1'b1 || axi_arready !== 1'b1)
        fail($sformatf("reset %0d: AXI readies %b %b %b after R4, expected 1", k, axi_awready, axi_wready, axi_arready));
      wait (write_served == write_posted);
      if (!write_done || write_response !== OKAY)
        fail($sformatf("reset %0d: AXI write in the first cycle after reset answered %b, done %b", k, write_response, write_done));
      expect_register(CTRL, 32'(k % 16), $sformatf("CTRL written in the first AXI cycle after reset %0d", k));
      while (release_edges < 5)
        step();
      previous = aclk_rises;
      step(8);
      if (aclk_rises == previous)
        fail($sformatf("reset %0d: o_aclk did not run after reset", k));
      write_register(CTRL, 32'h0);
    end
  endtask

  // ================================================================
  // INJECTION BY SIDE
  // ================================================================

  localparam int INJECT_CREDITS = 4;       // Q, per lookup side

  function automatic int side_core(int r, int side, int core);
    return 8 * side + 2 * r + core;
  endfunction

  // The listed cores fire local traffic as fast as they can. Returns the fires that each core
  // took in a window that starts once the queues and credits have settled.
  task automatic firing_rates(input bit [CORES-1:0] firing, input int window, output int taken [CORES]);
    int unsigned first [CORES];
    for (int g = 0; g < CORES; g++)
      if (firing[g])
        for (int n = 0; n < window + 100; n++)
          fire_queue[g].push_back(LOCAL_FIRST + random_below(15));
    step(40);
    for (int g = 0; g < CORES; g++)
      first[g] = fire_count[g];
    step(window);
    for (int g = 0; g < CORES; g++)
      taken[g] = int'(fire_count[g] - first[g]);
    stop_fires();
    drain(3000, "firing rates");
  endtask

  // Each side alone must make one lookup per cycle per router, so its two cores share the
  // router's whole inject rate. A side that granted on its counter alone would make 4 in 5.
  task automatic side_rates(input int side, input int window, input string what, output real worst);
    int taken [CORES];
    int fires;
    worst = 2.0;
    firing_rates(side == 0 ? 16'h00FF : 16'hFF00, window, taken);
    for (int r = 0; r < 4; r++) begin
      fires = taken[side_core(r, side, 0)] + taken[side_core(r, side, 1)];
      $display("%s: router %0d, %s cores alone, %0d fires looked up in %0d cycles (%0d and %0d)", what, r,
               side == 0 ? "north" : "south", fires, window, taken[side_core(r, side, 0)], taken[side_core(r, side, 1)]);
      if (fires != window)
        fail($sformatf("%s: router %0d took %0d fires from its %s cores in %0d cycles, expected one per cycle", what, r, fires,
                       side == 0 ? "north" : "south", window));
      for (int core = 0; core < 2; core++)
        if (taken[side_core(r, side, core)] < window / 2 - 1)
          fail($sformatf("%s: core %s took %0d fires in %0d cycles, expected half the side's", what,
                         core_name(side_core(r, side, core)), taken[side_core(r, side, core)], window));
      if (real'(fires) / real'(window) < worst)
        worst = real'(fires) / real'(window);
    end
  endtask

  // With all sixteen cores firing, the merge alternates the sides and each side its cores.
  task automatic quarter_rates(input int window, input string what);
    int taken [CORES];
    firing_rates(16'hFFFF, window, taken);
    for (int r = 0; r < 4; r++)
      for (int local_core = 0; local_core < 4; local_core++) begin
        int g;
        g = side_core(r, local_core / 2, local_core % 2);
        if (taken[g] < window / 4 - 1 || taken[g] > window / 4 + 1)
          fail($sformatf("%s: core %s took %0d fires in %0d cycles with all cores firing, expected a quarter of them",
                         what, core_name(g), taken[g], window));
      end
  endtask

  // RUN STEP: ONE SIDE (in the workload run)
  task automatic run_one_side();
    localparam int WINDOW = 200;
    real worst;
    load_tables(LOCAL_FIRST, LOCAL_FIRST + 14);
    set_control(4'hF, 4'h0);
    side_rates(0, WINDOW, "one side", worst);
    $display("FIGURE north_lookups_per_cycle %0.3f", worst);
    side_rates(1, WINDOW, "one side", worst);
    $display("FIGURE south_lookups_per_cycle %0.3f", worst);
    check_counters("one side");
  endtask

  // RUN STEP: DISABLED ENTRIES (in the axi run)
  // Each entry with enable 0 spends a credit. The side must return it itself, so Q + 1 of them
  // in a row and then a valid fire must still get through on every side.
  task automatic run_disabled_entries();
    int unsigned previous;
    int destination;
    int first;
    load_tables(UNUSED_ENTRY, UNUSED_ENTRY);
    load_tables(ROUTE_FIRST, ROUTE_FIRST + 3);
    set_control(4'hF, 4'h0);
    for (int g = 0; g < CORES; g++) begin
      destination = 2 * router_of(g);
      for (int n = 0; n <= INJECT_CREDITS; n++)
        fire_queue[g].push_back(UNUSED_ENTRY);
      fire_queue[g].push_back(ROUTE_FIRST + router_of(g));
      previous = delivery_count[destination];
      wait_deliveries(destination, previous + 1, 60,
                      $sformatf("disabled entries: core %s after %0d fires of entries with enable 0", core_name(g), INJECT_CREDITS + 1));
      drain(200, "disabled entries");
    end

    // Both cores of a side together, and the valid fire from the other core
    for (int t = 0; t < 8; t++) begin
      first = side_core(t / 2, t % 2, 0);
      destination = 2 * (t / 2);
      for (int n = 0; n <= INJECT_CREDITS; n++) begin
        fire_queue[first].push_back(UNUSED_ENTRY);
        fire_queue[first + 1].push_back(UNUSED_ENTRY);
      end
      fire_queue[first + 1].push_back(ROUTE_FIRST + t / 2);
      previous = delivery_count[destination];
      wait_deliveries(destination, previous + 1, 60,
                      $sformatf("disabled entries: cores %s and %s together", core_name(first), core_name(first + 1)));
      drain(200, "disabled entries on both cores");
    end
    check_counters("disabled entries");
  endtask

  // RUN STEP: WRITE OFFSETS (in the axi run)
  // One core fires a neuron at every edge while its entry is rewritten, with the stream started
  // at each offset from a write whose timing is fixed by the o_aclk phase. The lookup that meets
  // the write waits one cycle and reads the new entry, so the deliveries are old entries, then
  // one gap of a cycle, then new entries.
  task automatic write_offsets_case(input int g);
    localparam int FIRES = 24;
    localparam int OFFSETS = 16;
    localparam int WRITE_EDGE = 8;
    int slot;
    int destination;
    int unsigned response_cycle;
    int allowed_old;
    int olds;
    int news;
    int gaps;
    int gap_at;
    int met;
    int step_cycles;
    logic [7:0] old_axon;
    logic [7:0] new_axon;
    logic [3:0] tick_value;

    slot = slot_of(g, CONFLICT);
    destination = g >= 8 ? 8 + 2 * router_of(g) : 2 * router_of(g);
    old_axon = image_expect[slot][47:40];
    new_axon = alternate_expect[slot][47:40];
    tick_value = 4'(tick_pulses + int'(image_expect[slot][39:36]));
    if (old_axon == new_axon || image_expect[slot][63:48] != 16'(1 << destination) || alternate_expect[slot][63:48] != 16'(1 << destination))
      fail("write offsets: the conflict vectors must reach one core with two axons");
    met = 0;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      table_write(slot, image[slot], image_expect[slot]);
      step(10);
      log_events = 1'b1;
      clear_logs();
      fire_manual[g] = 1'b1;
      deliver_manual[destination] = 1'b1;
      response_cycle = 0;
      @(posedge aclk);
      #(DRIVE_DELAY / 2.0);
      for (int n = 0; n < WRITE_EDGE + OFFSETS; n++) begin
        if (n == offset)
          for (int f = 0; f < FIRES; f++)
            fire_queue[g].push_back(CONFLICT);
        if (n == WRITE_EDGE)
          post_write(table_address(slot), alternate[slot], 4'hF);
        step();
        if (n > WRITE_EDGE && response_cycle == 0 && write_served == write_posted)
          response_cycle = cycle;
      end
      wait (write_served == write_posted);
      if (response_cycle == 0)
        response_cycle = cycle;
      if (!write_done || write_response !== OKAY)
        fail($sformatf("write offsets: table write answered %b, done %b", write_response, write_done));
      shadow_entry[slot] = alternate[slot];
      shadow_expect[slot] = alternate_expect[slot];
      drain(400, "write offsets");
      fire_manual[g] = 1'b0;
      deliver_manual[destination] = 1'b0;
      expected_injected[router_of(g)] += fire_log_cycle[g].size();
      log_events = 1'b0;

      allowed_old = 0;
      foreach (fire_log_cycle[g][n])
        if (fire_log_cycle[g][n] + 3 <= response_cycle)
          allowed_old++;
      if (fire_log_cycle[g].size() != FIRES || delivery_log_axon[destination].size() != FIRES) begin
        fail($sformatf("write offsets: core %s offset %0d, %0d fires taken and %0d delivered, expected %0d", core_name(g), offset,
                       fire_log_cycle[g].size(), delivery_log_axon[destination].size(), FIRES));
        continue;
      end
      olds = 0;
      news = 0;
      gaps = 0;
      gap_at = -1;
      foreach (delivery_log_axon[destination][n]) begin
        if (delivery_log_tick[destination][n] != tick_value)
          fail($sformatf("write offsets: delivery %0d has tick %0h, expected %0h", n, delivery_log_tick[destination][n], tick_value));
        if (delivery_log_axon[destination][n] == new_axon)
          news++;
        else if (delivery_log_axon[destination][n] == old_axon) begin
          olds++;
          if (news > 0)
            fail($sformatf("write offsets: core %s offset %0d, delivery %0d has the old entry after a new one", core_name(g), offset, n));
        end
        else
          fail($sformatf("write offsets: core %s offset %0d, delivery %0d has axon %02h, neither old %02h nor new %02h",
                         core_name(g), offset, n, delivery_log_axon[destination][n], old_axon, new_axon));
        if (n > 0) begin
          step_cycles = int'(delivery_log_cycle[destination][n] - delivery_log_cycle[destination][n - 1]);
          if (step_cycles == 2) begin
            gaps++;
            gap_at = n;
          end
          else if (step_cycles != 1)
            fail($sformatf("write offsets: core %s offset %0d, deliveries %0d and %0d are %0d cycles apart", core_name(g), offset,
                           n - 1, n, step_cycles));
        end
      end
      if (news == 0)
        fail($sformatf("write offsets: core %s offset %0d, no lookup after the write read the new entry", core_name(g), offset));
      if (olds > allowed_old)
        fail($sformatf("write offsets: core %s offset %0d, %0d lookups read the old entry, %0d fired before the write's bvalid",
                       core_name(g), offset, olds, allowed_old));
      if (olds > 0 && (gaps != 1 || gap_at != olds))
        fail($sformatf("write offsets: core %s offset %0d, %0d old and %0d new entries with %0d gaps (last before delivery %0d); the lookup that meets the write must wait one cycle and read the new entry",
                       core_name(g), offset, olds, news, gaps, gap_at));
      if (olds == 0 && gaps != 0)
        fail($sformatf("write offsets: core %s offset %0d, a gap in a stream that read only the new entry", core_name(g), offset));
      if (gaps > 0)
        met++;
      $display("write offsets: core %s, stream %0d edges after the o_aclk edge, %0d old, %0d new, %0s", core_name(g), offset,
               olds, news, gaps > 0 ? "one lookup held back a cycle" : "no lookup met the write");
    end
    if (met < 3)
      fail($sformatf("write offsets: core %s, only %0d offsets put the write inside the stream", core_name(g), met));
  endtask

  task automatic run_write_offsets();
    set_control(4'hF, 4'h0);
    write_offsets_case(2);
    write_offsets_case(13);
    check_counters("write offsets");
  endtask

  // RUN STEP: RESET WITH CREDITS IN FLIGHT (in the reset run)
  // Deliveries taken now and then back the inject inputs up into the merge queues while credits
  // are on their way back. After a reset every side must again have exactly Q credits: one
  // missing shows as a side that cannot make a lookup per cycle alone, one too many as a queue
  // overrun that loses an entry.
  // The second round fires only entries that request no output, so every router drops a
  // packet in every cycle when the reset comes, and no drop may be counted after it.
  task automatic run_reset_credits();
    localparam int WINDOW = 120;
    localparam int REQUESTS_NOTHING = MULTICAST_FIRST + 8;
    real worst;
    for (int round = 0; round < 2; round++) begin
      load_tables(LOCAL_FIRST, LOCAL_FIRST + 14);
      load_tables(REQUESTS_NOTHING, REQUESTS_NOTHING);
      set_control(4'hF, 4'h0);
      for (int g = 0; g < CORES; g++) begin
        for (int n = 0; n < 400; n++)
          fire_queue[g].push_back(round == 0 ? LOCAL_FIRST + random_below(15) : REQUESTS_NOTHING);
        ready_mode[g] = READY_RANDOM;
        ready_percent[g] = 20 + 15 * round;
      end
      step(120 + round);
      #(period * (0.2 + 0.15 * round));
      rst_n = 1'b0;
      #(period * MINIMUM_RESET);
      rst_n = 1'b1;
      stop_fires();
      for (int g = 0; g < CORES; g++)
        ready_mode[g] = READY_ALWAYS;
      while (reset_active)
        step();
      step(4);
      check_counters($sformatf("counters right after reset %0d", round));

      load_tables(LOCAL_FIRST, LOCAL_FIRST + 14);
      load_tables(REQUESTS_NOTHING, REQUESTS_NOTHING);
      set_control(4'hF, 4'h0);
      side_rates(0, WINDOW, $sformatf("credits after reset %0d", round), worst);
      side_rates(1, WINDOW, $sformatf("credits after reset %0d", round), worst);
      quarter_rates(WINDOW, $sformatf("credits after reset %0d", round));

      // Slow deliveries fill the queues, which then hold Q entries per side and never more
      for (int g = 0; g < CORES; g++) begin
        for (int n = 0; n < 40; n++)
          fire_queue[g].push_back(LOCAL_FIRST + random_below(15));
        ready_mode[g] = READY_RANDOM;
        ready_percent[g] = 25;
      end
      wait_fires_taken(3000);
      for (int g = 0; g < CORES; g++)
        ready_mode[g] = READY_ALWAYS;
      drain(3000, $sformatf("slow deliveries after reset %0d", round));
      check_counters($sformatf("credits after reset %0d", round));
      set_control(4'h0, 4'h0);
    end
  endtask

  // RUN STEP: INJECT ENABLE (in the backpressure run)
  // The enables go off and on under traffic whose deliveries are slow, so entries wait in the
  // fire buffers, the merge queues and the inject inputs. Fire ready falls on a disabled router,
  // and what was taken is still delivered.
  task automatic run_inject_enable();
    int unsigned taken_before [CORES];
    logic [3:0] enable;
    load_tables(LOCAL_FIRST, LOCAL_FIRST + 14);
    set_control(4'hF, 4'h0);
    for (int g = 0; g < CORES; g++) begin
      for (int n = 0; n < 600; n++)
        fire_queue[g].push_back(LOCAL_FIRST + random_below(15));
      ready_mode[g] = READY_RANDOM;
      ready_percent[g] = 30;
    end
    step(150);
    for (int n = 0; n < 8; n++) begin
      enable = n < 4 ? ~(4'h1 << n) : n == 4 ? 4'h5 : n == 5 ? 4'hA : 4'h0;
      set_control(enable, 4'h0);
      step(2);
      for (int g = 0; g < CORES; g++) begin
        if (!enable[router_of(g)] && fire_ready[g] !== 1'b0)
          fail($sformatf("inject enable: core %s has fire ready %b with router %0d's enable cleared", core_name(g), fire_ready[g], router_of(g)));
        taken_before[g] = fire_count[g];
      end
      step(60 + random_below(40));
      for (int g = 0; g < CORES; g++)
        if (enable[router_of(g)] && fire_count[g] == taken_before[g] && fire_queue[g].size() > 0)
          fail($sformatf("inject enable: core %s took no fire while its router's enable was set", core_name(g)));
      set_control(4'hF, 4'h0);
      for (int g = 0; g < CORES; g++)
        taken_before[g] = fire_count[g];
      step(60);
      for (int g = 0; g < CORES; g++)
        if (fire_count[g] == taken_before[g] && fire_queue[g].size() > 0)
          fail($sformatf("inject enable: core %s took no fire after its router's enable was set again", core_name(g)));
    end

    // Everything taken before the enables fell drains with every enable cleared
    set_control(4'h0, 4'h0);
    for (int n = 0; n < 4000 && outstanding != 0; n++)
      step();
    if (outstanding != 0) begin
      fail($sformatf("inject enable: %0d deliveries of fires taken before the enables fell never arrived", outstanding));
      report_missing();
      clear_expectations();
    end
    for (int g = 0; g < CORES; g++)
      ready_mode[g] = READY_ALWAYS;
    set_control(4'hF, 4'h0);
    stop_fires();
    drain(4000, "inject enable");
    check_counters("inject enable");
  endtask

  // ================================================================
  // MAIN
  // ================================================================

  // Each run is its own process, so that the compiled bench holds each run's code once.
  // The sign-off list holds the first twelve. The steps after them also run inside the run that
  // names them in its last lines, and can be run alone while working.
  localparam string RUNS [17] = '{"workload", "latency", "backpressure", "multicast", "lanes", "framing", "prbs", "axi",
                                  "tick", "reset", "reset_phase", "mesh", "one_side", "disabled_entries", "write_offsets",
                                  "reset_credits", "inject_enable"};
  int           run_started = 0;
  bit           run_finished = 1'b0;

  initial begin : MAIN
    int unsigned seed;
    void'($value$plusargs("period_ns=%f", period));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      random_state = seed == 0 ? 32'h2545_F491 : seed;
    $display("bench: run %s, core clock %0.3f ns", test_name, period);
    load_vectors();
    power_on();
    foreach (RUNS[n])
      if (test_name == RUNS[n])
        run_started = n + 1;
    if (run_started == 0)
      fail($sformatf("unknown run %s", test_name));
    else
      wait (run_finished);

    step(20);
    if (outstanding != 0 || lane_outstanding != 0)
      report_missing();
    $display("bench: %0d fires, %0d deliveries, %0d cycles, %0d errors", fires_total, deliveries_total, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin : RUN_WORKLOAD
    wait (run_started == 1);
    run_workload();
    run_finished = 1'b1;
  end

  initial begin : RUN_LATENCY
    wait (run_started == 2);
    run_latency();
    run_finished = 1'b1;
  end

  initial begin : RUN_BACKPRESSURE
    wait (run_started == 3);
    run_backpressure();
    run_finished = 1'b1;
  end

  initial begin : RUN_MULTICAST
    wait (run_started == 4);
    run_multicast();
    run_finished = 1'b1;
  end

  initial begin : RUN_LANES
    wait (run_started == 5);
    run_lanes();
    run_finished = 1'b1;
  end

  initial begin : RUN_FRAMING
    wait (run_started == 6);
    run_framing();
    run_finished = 1'b1;
  end

  initial begin : RUN_PRBS
    wait (run_started == 7);
    run_prbs();
    run_finished = 1'b1;
  end

  initial begin : RUN_AXI
    wait (run_started == 8);
    run_axi();
    run_finished = 1'b1;
  end

  initial begin : RUN_TICK
    wait (run_started == 9);
    run_tick();
    run_finished = 1'b1;
  end

  initial begin : RUN_RESET
    wait (run_started == 10);
    run_reset();
    run_finished = 1'b1;
  end

  initial begin : RUN_RESET_PHASE
    wait (run_started == 11);
    run_reset_phase();
    run_finished = 1'b1;
  end

  initial begin : RUN_MESH
    wait (run_started == 12);
    run_mesh();
    run_finished = 1'b1;
  end

  initial begin : RUN_ONE_SIDE
    wait (run_started == 13);
    run_one_side();
    run_finished = 1'b1;
  end

  initial begin : RUN_DISABLED_ENTRIES
    wait (run_started == 14);
    run_disabled_entries();
    run_finished = 1'b1;
  end

  initial begin : RUN_WRITE_OFFSETS
    wait (run_started == 15);
    run_write_offsets();
    run_finished = 1'b1;
  end

  initial begin : RUN_RESET_CREDITS
    wait (run_started == 16);
    run_reset_credits();
    run_finished = 1'b1;
  end

  initial begin : RUN_INJECT_ENABLE
    wait (run_started == 17);
    run_inject_enable();
    run_finished = 1'b1;
  end

endmodule
