// ------------------------------------------------------------------
// network_complex_tb.sv   Self-checking testbench of the network complex
// ------------------------------------------------------------------
`timescale 1ns/1ps

module network_complex_tb;

  // ------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------
  localparam int TILES   = 8;
  localparam int LINKS   = 24;
  localparam int LANES   = 6;
  localparam int RECORDS = 1 << 19;

  localparam logic [95:0] IDLE_A_WORD  = 96'h06A5A5A5_A5A5A5A5_A5A5A5A5;
  localparam logic [95:0] IDLE_B_WORD  = 96'hF95A5A5A_5A5A5A5A_5A5A5A5A;
  localparam logic [95:0] DOWN_WORD    = 96'h1BCCCCCC_33333333_CCCCCCCC;
  localparam logic [7:0]  CHECK_INVERT = 8'h3E;

  // receive classes
  localparam int RX_NONE = 0;
  localparam int RX_FLIT = 1;
  localparam int RX_IDLE = 2;
  localparam int RX_DOWN = 3;

  // flit record states
  localparam int PENDING = 1;
  localparam int LIVE    = 2;
  localparam int DONE    = 3;
  localparam int DROPPED = 4;
  localparam int LOST    = 5;
  localparam int OUTSIDE = 6;

  // far end states of the bench
  localparam int PEER_ACTIVE    = 0;
  localparam int PEER_RETURNING = 1;
  localparam int PEER_REMOTE    = 2;
  localparam int PEER_DOWN      = 3;

  // The bench end waits this long in ACTIVE before its first flit, because
  // the far end counts received idle words a few pipeline stages later.
  localparam int PEER_MARGIN = 8;

  // cycles that a fault applies to
  localparam int ON_EVERY  = 0;
  localparam int ON_FLIT   = 1;
  localparam int ON_IDLE   = 2;
  localparam int ON_IDLE_A = 3;
  localparam int ON_IDLE_B = 4;

  // traffic profiles
  localparam int MIXED       = 0;
  localparam int OWN_TILE    = 1;
  localparam int THROUGH     = 2;
  localparam int DEFLECT     = 3;
  localparam int VIRUS_LOCAL = 4;
  localparam int FIXED       = 5;

  // exit ports beyond the 24 far links
  localparam int EXIT_EJECT    = 100;
  localparam int EXIT_EXTERNAL = 200;

  // tile registers
  localparam int COORD_ADDR       = 8'h00;
  localparam int LINK_ENABLE_ADDR = 8'h01;
  localparam int ERROR_LIMIT_ADDR = 8'h02;
  localparam int CONTROL_ADDR     = 8'h03;
  localparam int LINK_STATE_ADDR  = 8'h04;
  localparam int ERRORS_ADDR      = 8'h08;
  localparam int DISCARDS_ADDR    = 8'h10;
  localparam int LINK_FLITS_ADDR  = 8'h18;
  localparam int EJECT_FLITS_ADDR = 8'h1E;
  localparam int INJECT_FLITS_ADDR= 8'h1F;
  localparam int CYCLES_ADDR      = 8'h20;
  localparam int MAX_AGE_ADDR     = 8'h21;

  // top registers
  localparam int TOP_TARGET        = 8;
  localparam int QUEUE_LEVEL_ADDR  = 8'h08;
  localparam int QUEUE_FLITS_ADDR  = 8'h10;

  // CONTROL bits
  localparam int APPLY      = 32'h01;
  localparam int SNAPSHOT   = 32'h02;
  localparam int CLEAR      = 32'h04;
  localparam int DROPPED_BIT= 32'h08;
  localparam int CORE_READY = 32'h10;

  localparam logic [11:0] DEFLECT_DEST = 12'h600;
  localparam logic [9:0]  DEFLECT_AGE  = 10'h0AA;

  localparam logic [47:0] LFSR_SEED      = 48'hA5A5_5A5A_C3C3;
  localparam int          QUEUE_CAPACITY = 131;

  localparam int WATCHDOG_CYCLES = 150000;
  localparam int COPY_CYCLES     = 12;

  // The release is sampled at the next edge and reaches the tiles at the
  // fourth edge after it. WAIT then holds 16 cycles, and the transmitter
  // follows the state three cycles later.
  localparam int HOLD_RELEASE_CYCLES = 1 + 3 + 16 + 3;

  // ------------------------------------------------------------------
  // Clocks, resets and ports
  // ------------------------------------------------------------------
  real   core_period_ns;
  real   ring_period_ns;
  string test_name;
  int    seed;

  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  int   cycle;
  int   ring_cycle;

  logic                   scan_en;
  logic [76:0]            scan_in;
  wire  [76:0]            scan_out;

  logic [LINKS-1:0][95:0] far_in_word;
  logic [LINKS-1:0]       far_in_valid;
  logic [LINKS-1:0]       far_in_down;
  wire  [LINKS-1:0][95:0] far_out_word;
  wire  [LINKS-1:0]       far_out_valid;
  wire  [LINKS-1:0]       far_out_down;

  logic [TILES-1:0][87:0] ni_inject_flit;
  logic [TILES-1:0]       ni_inject_valid;
  wire  [TILES-1:0]       ni_inject_ready;
  wire  [TILES-1:0][87:0] ni_eject_flit;
  wire  [TILES-1:0]       ni_eject_valid;
  logic [TILES-1:0]       ni_eject_ready;

  logic        ring_cmd_valid;
  wire         ring_cmd_ready;
  logic        ring_cmd_write;
  logic [3:0]  ring_cmd_target;
  logic [7:0]  ring_cmd_addr;
  logic [31:0] ring_cmd_wdata;
  wire         ring_rsp_valid;
  wire  [31:0] ring_rsp_rdata;


  // ------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------
  int errors;

  // loop bounds held in variables, so that loops are not unrolled
  int tile_count;
  int link_count;
  int lane_count;
  int dimension_count;
  int two;
  int four;
  bit bench_on;
  bit ring_checks_on;
  bit traffic_on;
  bit saturation_fails;
  bit full_check;

  // block geometry
  logic [3:0]  tile_x    [TILES];
  logic [3:0]  tile_y    [TILES];
  logic [3:0]  tile_z    [TILES];
  logic [11:0] tile_dest [TILES];

  // link code
  logic [7:0]  code_column [88];
  logic [87:0] code_row    [8];
  int          column_bit  [256];

  // every two-bit error pattern of a link word
  localparam int PAIRS = 96 * 95 / 2;
  int          pair_low    [PAIRS];
  int          pair_high   [PAIRS];

  // flit records, indexed by the identity carried in the payload
  int          next_id;
  int          live_count;
  int          record_state     [RECORDS];
  logic [87:0] record_flit      [RECORDS];
  int          record_time      [RECORDS];
  int          record_kind      [RECORDS];
  int          record_source    [RECORDS];
  int          record_due       [RECORDS];
  bit          record_exact     [RECORDS];
  bit          record_may_lose  [RECORDS];
  bit          record_in_reset  [RECORDS];
  bit          record_reflect   [RECORDS];
  int          record_wire_age  [RECORDS];
  int          record_exit_time [RECORDS];
  int          record_exit_port [RECORDS];
  int          record_exit_age  [RECORDS];
  int          record_hops      [RECORDS];

  // bench ends of the far links
  int   peer_state          [LINKS];
  int   peer_down_run       [LINKS];
  int   peer_idle_run       [LINKS];
  int   peer_idle_sent      [LINKS];
  int   peer_idle_received  [LINKS];
  int   peer_active_cycles  [LINKS];
  bit   peer_seen_idle      [LINKS];
  bit   peer_next_idle_b    [LINKS];
  bit   peer_hold_down      [LINKS];
  int   peer_idle_burst     [LINKS];
  bit   monitor_idle_b      [LINKS];
  bit   monitor_after_down  [LINKS];
  int   monitor_idle_run    [LINKS];
  bit   far_polarity        [LINKS];
  int   directed_far        [LINKS][$];

  // lanes of each tile that the bench has left active
  logic [5:0] tile_active [TILES];

  // fault injection on the far inputs
  bit          fault_on      [LINKS];
  int          fault_cycles  [LINKS];
  int          fault_when    [LINKS];
  int          fault_period  [LINKS];
  int          fault_start   [LINKS];
  logic [95:0] fault_xor     [LINKS];
  logic [95:0] fault_set     [LINKS];
  logic [95:0] fault_word    [LINKS];
  bit          fault_replace [LINKS];
  bit          fault_sweep   [LINKS];
  int          sweep_next    [LINKS];
  int          fault_valid   [LINKS];
  int          fault_down    [LINKS];
  int          fault_ce      [LINKS];
  int          fault_ue      [LINKS];

  // traffic
  int          far_rate    [LINKS];
  int          far_profile [LINKS];
  int          ni_rate     [TILES];
  int          ni_profile  [TILES];
  logic [11:0] ni_fixed_dest [TILES];
  int          ni_present  [TILES];
  bit          ni_polarity [TILES];
  int          ni_directed [TILES][$];
  int          eject_mode  [TILES];
  bit          eject_hold  [TILES];
  logic [87:0] eject_held  [TILES];

  // counts since the last core reset
  int count_far_out  [LINKS];
  int count_accepted [TILES];
  int count_ejected  [TILES];
  int expect_ce      [LINKS];
  int expect_ue      [LINKS];
  bit errors_exact   [LINKS];
  int error_floor    [LINKS];
  int count_entered;
  int count_left;
  int count_dropped;
  int count_created;
  int last_exit_cycle;
  int highest_far_age;
  int highest_age;
  int left_from_ni [TILES];
  int ni_held      [TILES];
  bit ni_opened    [TILES];
  int forced_age;
  bit ring_reset_window;

  // resets sampled at the last four edges of their clocks, newest in bit 0
  logic [3:0]       core_reset_samples = '0;
  logic [3:0]       ring_reset_samples = '0;
  logic [TILES-1:0] inject_open_before_reset;
  bit               command_open_before_reset;

  // core reset tracking
  bit core_reset_pending;
  logic [TILES-1:0] copy_waiting;
  bit core_reset_acted;
  int core_reset_start;
  int core_release_cycle;
  int ring_reset_cycles;

  // ring driver
  typedef struct packed {
    logic        write;
    logic [3:0]  target;
    logic [7:0]  addr;
    logic [31:0] data;
    logic [15:0] tag;
  } ring_command_t;

  typedef struct packed {
    logic [31:0] due;
    logic        write;
    logic [3:0]  target;
    logic [31:0] data;
    logic [15:0] tag;
    logic        optional;
  } ring_expect_t;

  ring_command_t ring_queue    [$];
  ring_expect_t  ring_expected [$];
  ring_command_t ring_current;
  bit            ring_current_valid;
  int            ring_tag_next;
  int            ring_taken_cycle [65536];
  logic [31:0]   ring_result      [65536];
  bit            ring_done        [65536];

  // register values read back
  logic [31:0] tile_value [TILES];
  logic [31:0] snap_errors      [TILES][LANES];
  logic [31:0] snap_discards    [TILES][LANES];
  logic [31:0] snap_link_flits  [TILES][LANES];
  logic [31:0] snap_eject       [TILES];
  logic [31:0] snap_inject      [TILES];
  logic [31:0] snap_cycles      [TILES];
  logic [31:0] snap_max_age     [TILES];
  logic [31:0] snap_queue_level [TILES];
  logic [31:0] snap_queue_flits [TILES];


  // ------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------
  network_complex dut (
    .core_clk           (core_clk),
    .ring_clk           (ring_clk),
    .core_rst_n         (core_rst_n),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),

    .link_0_x_in_word   (far_in_word[0]),
    .link_0_x_in_valid  (far_in_valid[0]),
    .link_0_x_in_down   (far_in_down[0]),
    .link_0_x_out_word  (far_out_word[0]),
    .link_0_x_out_valid (far_out_valid[0]),
    .link_0_x_out_down  (far_out_down[0]),
    .link_0_y_in_word   (far_in_word[1]),
    .link_0_y_in_valid  (far_in_valid[1]),
    .link_0_y_in_down   (far_in_down[1]),
    .link_0_y_out_word  (far_out_word[1]),
    .link_0_y_out_valid (far_out_valid[1]),
    .link_0_y_out_down  (far_out_down[1]),
    .link_0_z_in_word   (far_in_word[2]),
    .link_0_z_in_valid  (far_in_valid[2]),
    .link_0_z_in_down   (far_in_down[2]),
    .link_0_z_out_word  (far_out_word[2]),
    .link_0_z_out_valid (far_out_valid[2]),
    .link_0_z_out_down  (far_out_down[2]),
    .ni_0_inject_flit   (ni_inject_flit[0]),
    .ni_0_inject_valid  (ni_inject_valid[0]),
    .ni_0_inject_ready  (ni_inject_ready[0]),
    .ni_0_eject_flit    (ni_eject_flit[0]),
    .ni_0_eject_valid   (ni_eject_valid[0]),
    .ni_0_eject_ready   (ni_eject_ready[0]),

    .link_1_x_in_word   (far_in_word[3]),
    .link_1_x_in_valid  (far_in_valid[3]),
    .link_1_x_in_down   (far_in_down[3]),
    .link_1_x_out_word  (far_out_word[3]),
    .link_1_x_out_valid (far_out_valid[3]),
    .link_1_x_out_down  (far_out_down[3]),
    .link_1_y_in_word   (far_in_word[4]),
    .link_1_y_in_valid  (far_in_valid[4]),
    .link_1_y_in_down   (far_in_down[4]),
    .link_1_y_out_word  (far_out_word[4]),
    .link_1_y_out_valid (far_out_valid[4]),
    .link_1_y_out_down  (far_out_down[4]),
    .link_1_z_in_word   (far_in_word[5]),
    .link_1_z_in_valid  (far_in_valid[5]),
    .link_1_z_in_down   (far_in_down[5]),
    .link_1_z_out_word  (far_out_word[5]),
    .link_1_z_out_valid (far_out_valid[5]),
    .link_1_z_out_down  (far_out_down[5]),
    .ni_1_inject_flit   (ni_inject_flit[1]),
    .ni_1_inject_valid  (ni_inject_valid[1]),
    .ni_1_inject_ready  (ni_inject_ready[1]),
    .ni_1_eject_flit    (ni_eject_flit[1]),
    .ni_1_eject_valid   (ni_eject_valid[1]),
    .ni_1_eject_ready   (ni_eject_ready[1]),

    .link_2_x_in_word   (far_in_word[6]),
    .link_2_x_in_valid  (far_in_valid[6]),
    .link_2_x_in_down   (far_in_down[6]),
    .link_2_x_out_word  (far_out_word[6]),
    .link_2_x_out_valid (far_out_valid[6]),
    .link_2_x_out_down  (far_out_down[6]),
    .link_2_y_in_word   (far_in_word[7]),
    .link_2_y_in_valid  (far_in_valid[7]),
    .link_2_y_in_down   (far_in_down[7]),
    .link_2_y_out_word  (far_out_word[7]),
    .link_2_y_out_valid (far_out_valid[7]),
    .link_2_y_out_down  (far_out_down[7]),
    .link_2_z_in_word   (far_in_word[8]),
    .link_2_z_in_valid  (far_in_valid[8]),
    .link_2_z_in_down   (far_in_down[8]),
    .link_2_z_out_word  (far_out_word[8]),
    .link_2_z_out_valid (far_out_valid[8]),
    .link_2_z_out_down  (far_out_down[8]),
    .ni_2_inject_flit   (ni_inject_flit[2]),
    .ni_2_inject_valid  (ni_inject_valid[2]),
    .ni_2_inject_ready  (ni_inject_ready[2]),
    .ni_2_eject_flit    (ni_eject_flit[2]),
    .ni_2_eject_valid   (ni_eject_valid[2]),
    .ni_2_eject_ready   (ni_eject_ready[2]),

    .link_3_x_in_word   (far_in_word[9]),
    .link_3_x_in_valid  (far_in_valid[9]),
    .link_3_x_in_down   (far_in_down[9]),
    .link_3_x_out_word  (far_out_word[9]),
    .link_3_x_out_valid (far_out_valid[9]),
    .link_3_x_out_down  (far_out_down[9]),
    .link_3_y_in_word   (far_in_word[10]),
    .link_3_y_in_valid  (far_in_valid[10]),
    .link_3_y_in_down   (far_in_down[10]),
    .link_3_y_out_word  (far_out_word[10]),
    .link_3_y_out_valid (far_out_valid[10]),
    .link_3_y_out_down  (far_out_down[10]),
    .link_3_z_in_word   (far_in_word[11]),
    .link_3_z_in_valid  (far_in_valid[11]),
    .link_3_z_in_down   (far_in_down[11]),
    .link_3_z_out_word  (far_out_word[11]),
    .link_3_z_out_valid (far_out_valid[11]),
    .link_3_z_out_down  (far_out_down[11]),
    .ni_3_inject_flit   (ni_inject_flit[3]),
    .ni_3_inject_valid  (ni_inject_valid[3]),
    .ni_3_inject_ready  (ni_inject_ready[3]),
    .ni_3_eject_flit    (ni_eject_flit[3]),
    .ni_3_eject_valid   (ni_eject_valid[3]),
    .ni_3_eject_ready   (ni_eject_ready[3]),

    .link_4_x_in_word   (far_in_word[12]),
    .link_4_x_in_valid  (far_in_valid[12]),
    .link_4_x_in_down   (far_in_down[12]),
    .link_4_x_out_word  (far_out_word[12]),
    .link_4_x_out_valid (far_out_valid[12]),
    .link_4_x_out_down  (far_out_down[12]),
    .link_4_y_in_word   (far_in_word[13]),
    .link_4_y_in_valid  (far_in_valid[13]),
    .link_4_y_in_down   (far_in_down[13]),
    .link_4_y_out_word  (far_out_word[13]),
    .link_4_y_out_valid (far_out_valid[13]),
    .link_4_y_out_down  (far_out_down[13]),
    .link_4_z_in_word   (far_in_word[14]),
    .link_4_z_in_valid  (far_in_valid[14]),
    .link_4_z_in_down   (far_in_down[14]),
    .link_4_z_out_word  (far_out_word[14]),
    .link_4_z_out_valid (far_out_valid[14]),
    .link_4_z_out_down  (far_out_down[14]),
    .ni_4_inject_flit   (ni_inject_flit[4]),
    .ni_4_inject_valid  (ni_inject_valid[4]),
    .ni_4_inject_ready  (ni_inject_ready[4]),
    .ni_4_eject_flit    (ni_eject_flit[4]),
    .ni_4_eject_valid   (ni_eject_valid[4]),
    .ni_4_eject_ready   (ni_eject_ready[4]),

    .link_5_x_in_word   (far_in_word[15]),
    .link_5_x_in_valid  (far_in_valid[15]),
    .link_5_x_in_down   (far_in_down[15]),
    .link_5_x_out_word  (far_out_word[15]),
    .link_5_x_out_valid (far_out_valid[15]),
    .link_5_x_out_down  (far_out_down[15]),
    .link_5_y_in_word   (far_in_word[16]),
    .link_5_y_in_valid  (far_in_valid[16]),
    .link_5_y_in_down   (far_in_down[16]),
    .link_5_y_out_word  (far_out_word[16]),
    .link_5_y_out_valid (far_out_valid[16]),
    .link_5_y_out_down  (far_out_down[16]),
    .link_5_z_in_word   (far_in_word[17]),
    .link_5_z_in_valid  (far_in_valid[17]),
    .link_5_z_in_down   (far_in_down[17]),
    .link_5_z_out_word  (far_out_word[17]),
    .link_5_z_out_valid (far_out_valid[17]),
    .link_5_z_out_down  (far_out_down[17]),
    .ni_5_inject_flit   (ni_inject_flit[5]),
    .ni_5_inject_valid  (ni_inject_valid[5]),
    .ni_5_inject_ready  (ni_inject_ready[5]),
    .ni_5_eject_flit    (ni_eject_flit[5]),
    .ni_5_eject_valid   (ni_eject_valid[5]),
    .ni_5_eject_ready   (ni_eject_ready[5]),

    .link_6_x_in_word   (far_in_word[18]),
    .link_6_x_in_valid  (far_in_valid[18]),
    .link_6_x_in_down   (far_in_down[18]),
    .link_6_x_out_word  (far_out_word[18]),
    .link_6_x_out_valid (far_out_valid[18]),
    .link_6_x_out_down  (far_out_down[18]),
    .link_6_y_in_word   (far_in_word[19]),
    .link_6_y_in_valid  (far_in_valid[19]),
    .link_6_y_in_down   (far_in_down[19]),
    .link_6_y_out_word  (far_out_word[19]),
    .link_6_y_out_valid (far_out_valid[19]),
    .link_6_y_out_down  (far_out_down[19]),
    .link_6_z_in_word   (far_in_word[20]),
    .link_6_z_in_valid  (far_in_valid[20]),
    .link_6_z_in_down   (far_in_down[20]),
    .link_6_z_out_word  (far_out_word[20]),
    .link_6_z_out_valid (far_out_valid[20]),
    .link_6_z_out_down  (far_out_down[20]),
    .ni_6_inject_flit   (ni_inject_flit[6]),
    .ni_6_inject_valid  (ni_inject_valid[6]),
    .ni_6_inject_ready  (ni_inject_ready[6]),
    .ni_6_eject_flit    (ni_eject_flit[6]),
    .ni_6_eject_valid   (ni_eject_valid[6]),
    .ni_6_eject_ready   (ni_eject_ready[6]),

    .link_7_x_in_word   (far_in_word[21]),
    .link_7_x_in_valid  (far_in_valid[21]),
    .link_7_x_in_down   (far_in_down[21]),
    .link_7_x_out_word  (far_out_word[21]),
    .link_7_x_out_valid (far_out_valid[21]),
    .link_7_x_out_down  (far_out_down[21]),
    .link_7_y_in_word   (far_in_word[22]),
    .link_7_y_in_valid  (far_in_valid[22]),
    .link_7_y_in_down   (far_in_down[22]),
    .link_7_y_out_word  (far_out_word[22]),
    .link_7_y_out_valid (far_out_valid[22]),
    .link_7_y_out_down  (far_out_down[22]),
    .link_7_z_in_word   (far_in_word[23]),
    .link_7_z_in_valid  (far_in_valid[23]),
    .link_7_z_in_down   (far_in_down[23]),
    .link_7_z_out_word  (far_out_word[23]),
    .link_7_z_out_valid (far_out_valid[23]),
    .link_7_z_out_down  (far_out_down[23]),
    .ni_7_inject_flit   (ni_inject_flit[7]),
    .ni_7_inject_valid  (ni_inject_valid[7]),
    .ni_7_inject_ready  (ni_inject_ready[7]),
    .ni_7_eject_flit    (ni_eject_flit[7]),
    .ni_7_eject_valid   (ni_eject_valid[7]),
    .ni_7_eject_ready   (ni_eject_ready[7]),

    .ring_cmd_valid     (ring_cmd_valid),
    .ring_cmd_ready     (ring_cmd_ready),
    .ring_cmd_write     (ring_cmd_write),
    .ring_cmd_target    (ring_cmd_target),
    .ring_cmd_addr      (ring_cmd_addr),
    .ring_cmd_wdata     (ring_cmd_wdata),
    .ring_rsp_valid     (ring_rsp_valid),
    .ring_rsp_rdata     (ring_rsp_rdata)
  );

  // ------------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------------
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 8) begin
      $display("BENCH FAIL stopped after %0d failures", errors);
      $finish;
    end
  endfunction

  // ------------------------------------------------------------------
  // Link code
  // ------------------------------------------------------------------
  function automatic void build_code();
    int n;
    n = 0;
    for (int a = 0; a < 8; a++)
      for (int b = a + 1; b < 8; b++)
        for (int c = b + 1; c < 8; c++) begin
          code_column[n] = 8'(1 << a) | 8'(1 << b) | 8'(1 << c);
          n++;
        end
    for (int a = 0; a < 8; a++)
      for (int b = a + 1; b < 8; b++)
        for (int c = b + 1; c < 8; c++)
          for (int d = c + 1; d < 8; d++)
            for (int e = d + 1; e < 8; e++)
              if (n < 88) begin
                code_column[n] = 8'(1 << a) | 8'(1 << b) | 8'(1 << c) | 8'(1 << d) | 8'(1 << e);
                n++;
              end

    for (int s = 0; s < 256; s++)
      column_bit[s] = -1;
    for (int j = 0; j < 8; j++)
      code_row[j] = '0;
    for (int i = 0; i < 88; i++) begin
      column_bit[code_column[i]] = i;
      for (int j = 0; j < 8; j++)
        code_row[j][i] = code_column[i][j];
    end

    if (code_column[0] != 8'h07 || code_column[5] != 8'h83 || code_column[6] != 8'h0D ||
        code_column[87] != 8'hB9)
      fail("bench code columns differ from the listed ones");

    n = 0;
    for (int low = 0; low < 96; low++)
      for (int high = low + 1; high < 96; high++) begin
        pair_low[n] = low;
        pair_high[n] = high;
        n++;
      end
  endfunction

  function automatic logic [95:0] pair_mask(int pair);
    logic [95:0] one;
    one = 96'h1;
    return (one << pair_low[pair]) | (one << pair_high[pair]);
  endfunction

  function automatic logic [7:0] check_of(logic [87:0] data);
    logic [7:0] check;
    for (int j = 0; j < 8; j++)
      check[j] = ^(data & code_row[j]);
    return check ^ CHECK_INVERT;
  endfunction

  function automatic logic [95:0] encode(logic [87:0] flit);
    return {check_of(flit), flit};
  endfunction

  function automatic logic [7:0] syndrome(logic [95:0] word);
    return check_of(word[87:0]) ^ word[95:88];
  endfunction

  function automatic bit near(logic [95:0] word, logic [95:0] reference);
    return $countones(word ^ reference) <= 1;
  endfunction

  // receive rules of the link, one row per class
  function automatic void classify(input logic [95:0] word, input logic valid, input logic down,
                                   output int kind, output int ce, output int ue,
                                   output logic [87:0] flit);
    logic [7:0] s;
    bit clean;
    bit corrected;
    s = syndrome(word);
    clean = s == 0;
    corrected = !clean && (column_bit[s] >= 0 || $countones(s) == 1);
    flit = word[87:0];
    if (!clean && column_bit[s] >= 0)
      flit[column_bit[s]] = ~flit[column_bit[s]];
    kind = RX_NONE;
    ce = 0;
    ue = 0;
    if (down && near(word, DOWN_WORD)) begin
      kind = RX_DOWN;
      ce = word != DOWN_WORD;
    end else if (!down && word == DOWN_WORD) begin
      ce = 1;
    end else if (valid && (clean || corrected)) begin
      kind = RX_FLIT;
      ce = corrected || down;
    end else if (valid && (word == IDLE_A_WORD || word == IDLE_B_WORD)) begin
      ce = 1;
    end else if (valid) begin
      ue = 1;
    end else if (near(word, IDLE_A_WORD) || near(word, IDLE_B_WORD)) begin
      kind = RX_IDLE;
      ce = (word != IDLE_A_WORD && word != IDLE_B_WORD) || down;
    end else if (clean) begin
      kind = RX_FLIT;
      ce = 1;
    end else begin
      ue = 1;
    end
  endfunction

  // ------------------------------------------------------------------
  // Flits and geometry
  // ------------------------------------------------------------------
  function automatic logic [63:0] payload_of(int id, bit polarity);
    logic [63:0] base;
    base = {1'b0, id[30:0], 1'b1, ~id[30:0]};
    return polarity ? ~base : base;
  endfunction

  function automatic int id_of(logic [63:0] payload);
    int id;
    id = payload[63] ? int'(payload[30:0]) : int'(payload[62:32]);
    if (payload_of(id, payload[63]) != payload)
      return -1;
    return id;
  endfunction

  function automatic logic [87:0] make_flit(int id, bit polarity, logic [11:0] dest, int age, logic [1:0] kind);
    return {kind, 10'(age), dest, payload_of(id, polarity)};
  endfunction

  function automatic int coord_of(int t, int d);
    return d == 0 ? int'(tile_x[t]) : d == 1 ? int'(tile_y[t]) : int'(tile_z[t]);
  endfunction

  // direction of the near link of tile t in dimension d: +1 or -1
  function automatic int near_sign(int t, int d);
    return coord_of(t, d) % 2 == 0 ? 1 : -1;
  endfunction

  function automatic logic [11:0] dest_of(int x, int y, int z);
    return {4'(x), 4'(y), 4'(z)};
  endfunction

  function automatic int tile_at(int x, int y, int z);
    for (int t = 0; t < tile_count; t++)
      if (tile_x[t] == 4'(x) && tile_y[t] == 4'(y) && tile_z[t] == 4'(z))
        return t;
    return -1;
  endfunction

  function automatic int near_tile(int t, int d);
    int c [3];
    c[0] = tile_x[t];
    c[1] = tile_y[t];
    c[2] = tile_z[t];
    c[d] = (c[d] + near_sign(t, d)) & 15;
    return tile_at(c[0], c[1], c[2]);
  endfunction

  // tile at the other end of the near link of tile t in dimension d, as wired
  function automatic int near_partner(int t, int d);
    case (d)
      0:       return t ^ 1;
      1:       return t < 4 ? 3 - t : 11 - t;
      default: return 7 - t;
    endcase
  endfunction

  // a destination beyond the block, reached through the near link of dimension d
  function automatic logic [11:0] through_dest(int t, int d);
    int c [3];
    c[0] = tile_x[t];
    c[1] = tile_y[t];
    c[2] = tile_z[t];
    c[d] = (c[d] + near_sign(t, d) * int'($urandom_range(2, 7)) + 16) & 15;
    return dest_of(c[0], c[1], c[2]);
  endfunction

  function automatic logic [11:0] random_block_dest(int avoid);
    int t;
    do t = $urandom_range(0, TILES - 1); while (t == avoid);
    return tile_dest[t];
  endfunction

  // lane of the plus output of tile t in dimension d
  function automatic int plus_lane(int t, int d);
    return coord_of(t, d) % 2 == 0 ? 2 * d : 2 * d + 1;
  endfunction

  function automatic int lowest_lane(logic [5:0] lanes);
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane])
        return lane;
    return -1;
  endfunction

  // Output lane that the switch of tile t gives a flit alone in the tile,
  // arrived on lane arrival. The ejection buffer is -1, and no output -2.
  function automatic int lone_output(int t, int arrival, logic [11:0] dest);
    logic [5:0] raw;
    logic [5:0] productive;
    logic [5:0] first;
    logic [5:0] second;
    logic [5:0] plus_lanes;
    logic [5:0] choice;
    logic [5:0] group;
    int own;
    int target;
    int distance;
    int dimension;
    bit plus_group;
    if (dest == tile_dest[t])
      return -1;

    // productive outputs, before and after the retired links
    raw = '0;
    plus_lanes = '0;
    for (int d = 0; d < dimension_count; d++) begin
      own = coord_of(t, d);
      target = d == 0 ? int'(dest[11:8]) : d == 1 ? int'(dest[7:4]) : int'(dest[3:0]);
      distance = (target - own + 16) & 15;
      plus_lanes[plus_lane(t, d)] = 1;
      if (distance >= 1 && distance <= 8)
        raw[plus_lane(t, d)] = 1;
      if (distance >= 8)
        raw[plus_lane(t, d) ^ 1] = 1;
    end
    productive = raw & tile_active[t];

    // first and second choice
    first = productive;
    if ((productive & ~(6'h1 << arrival)) != 0)
      first = productive & ~(6'h1 << arrival);
    second = '0;
    if (productive == 0 && raw != 0)
      for (int d = 0; d < dimension_count; d++)
        if (raw[2 * d +: 2] == 0)
          second[2 * d +: 2] = tile_active[t][2 * d +: 2];

    // level one
    dimension = arrival / 2;
    if (tile_active[t][2 * dimension +: 2] == 2'b11) begin
      choice = first != 0 ? first : second;
      plus_group = choice == 0 || (choice & plus_lanes) != 0;
    end else
      plus_group = plus_lanes[arrival];
    group = (plus_group ? plus_lanes : ~plus_lanes) & tile_active[t];

    // level two
    if (group == 0)
      return -2;
    if ((first & group) != 0)
      return lowest_lane(first & group);
    if ((second & group) != 0)
      return lowest_lane(second & group);
    return lowest_lane(group);
  endfunction

  // exit port and router count of a flit alone in the block
  function automatic void lone_path(int link, logic [11:0] dest, output int port, output int routers);
    int t;
    int arrival;
    int lane;
    t = link / 3;
    arrival = 2 * (link % 3) + 1;
    port = -1;
    for (routers = 1; routers <= 12; routers++) begin
      lane = lone_output(t, arrival, dest);
      if (lane < -1)
        return;
      if (lane < 0) begin
        port = EXIT_EJECT + t;
        return;
      end
      if (lane % 2 == 1) begin
        port = 3 * t + lane / 2;
        return;
      end
      t = near_partner(t, lane / 2);
      arrival = lane;
    end
  endfunction

  function automatic void block_coordinates(int x, int y, int z);
    for (int t = 0; t < tile_count; t++) begin
      tile_x[t] = 4'(x + ((t == 1 || t == 2 || t == 5 || t == 6) ? 1 : 0));
      tile_y[t] = 4'(y + ((t >= 2 && t <= 5) ? 1 : 0));
      tile_z[t] = 4'(z + (t >= 4 ? 1 : 0));
      tile_dest[t] = dest_of(tile_x[t], tile_y[t], tile_z[t]);
    end
  endfunction

  // lowest age that k routers can give; ages from 511 on rise one hop in 128
  function automatic int age_low(int age_in, int k);
    int ceiling;
    ceiling = age_in > 511 ? age_in : 511;
    return age_in + k < ceiling ? age_in + k : ceiling;
  endfunction

  function automatic int age_high(int age_in, int k);
    return age_in + k < 1023 ? age_in + k : 1023;
  endfunction

  function automatic int allocate(logic [87:0] flit, int kind, int source);
    int id;
    id = next_id;
    if (id >= RECORDS) begin
      fail("bench record table full");
      return 0;
    end
    next_id++;
    record_state[id] = PENDING;
    record_flit[id] = flit;
    record_kind[id] = kind;
    record_source[id] = source;
    record_due[id] = 0;
    record_exact[id] = 0;
    record_reflect[id] = 0;
    record_in_reset[id] = 0;
    record_wire_age[id] = int'(flit[85:76]);
    record_exit_port[id] = -1;
    return id;
  endfunction

  function automatic int new_far_flit(int link);
    int t;
    int d;
    int id;
    bit polarity;
    logic [11:0] dest;
    int age;
    logic [1:0] kind;
    t = link / 3;
    d = link % 3;
    id = next_id;
    polarity = 1'($urandom);
    age = $urandom_range(0, 300);
    kind = 2'($urandom);
    if (forced_age >= 0)
      age = forced_age;
    case (far_profile[link])
      OWN_TILE:
        dest = tile_dest[t];
      THROUGH:
        dest = through_dest(t, d);
      DEFLECT, VIRUS_LOCAL: begin
        far_polarity[link] = !far_polarity[link];
        polarity = far_polarity[link];
        dest = far_profile[link] == VIRUS_LOCAL ? tile_dest[t] :
               polarity ? ~DEFLECT_DEST : DEFLECT_DEST;
        age = polarity ? int'(~DEFLECT_AGE) : int'(DEFLECT_AGE);
        kind = polarity ? 2'b10 : 2'b01;
      end
      default:
        dest = $urandom_range(0, 99) < 40 ? random_block_dest(-1) : 12'($urandom);
    endcase
    return allocate(make_flit(id, polarity, dest, age, kind), 0, link);
  endfunction

  function automatic int new_ni_flit(int t);
    int id;
    bit polarity;
    logic [11:0] dest;
    int age;
    logic [1:0] kind;
    id = next_id;
    polarity = 1'($urandom);
    age = $urandom_range(0, 1023);
    kind = 2'($urandom);
    case (ni_profile[t])
      THROUGH:
        dest = through_dest(t, 0);
      DEFLECT: begin
        ni_polarity[t] = !ni_polarity[t];
        polarity = ni_polarity[t];
        dest = polarity ? ~DEFLECT_DEST : DEFLECT_DEST;
        age = polarity ? int'(~DEFLECT_AGE) : int'(DEFLECT_AGE);
        kind = polarity ? 2'b10 : 2'b01;
      end
      FIXED:
        dest = ni_fixed_dest[t];
      default:
        do
          dest = $urandom_range(0, 99) < 40 ? random_block_dest(t) : 12'($urandom);
        while (dest == tile_dest[t]);
    endcase
    return allocate(make_flit(id, polarity, dest, age, kind), 1, t);
  endfunction


  // ------------------------------------------------------------------
  // Scoreboard
  // ------------------------------------------------------------------
  function automatic void enter_flit(int id);
    if (record_state[id] == OUTSIDE) begin
      record_state[id] = LIVE;
      return;
    end
    record_time[id] = cycle;
    record_may_lose[id] = core_reset_pending;
    count_entered++;
    if (core_reset_acted && !core_rst_n) begin
      record_state[id] = LOST;
      return;
    end
    record_state[id] = LIVE;
    live_count++;
  endfunction

  function automatic string port_name(int port);
    if (port < LINKS)
      return $sformatf("link_%0d_%s_out", port / 3, port % 3 == 0 ? "x" : port % 3 == 1 ? "y" : "z");
    return $sformatf("ni_%0d_eject", port - EXIT_EJECT);
  endfunction

  // route of a lone flit through the routers outside the block
  function automatic void route_outside(int id, int link, int age);
    int node [3];
    int dest [3];
    int travel_dim;
    int travel_sign;
    int hops;
    int best_lane;
    int best_dim;
    int best_sign;
    int distance;
    int t;
    int entry;
    t = link / 3;
    travel_dim = link % 3;
    travel_sign = -near_sign(t, travel_dim);
    node[0] = tile_x[t];
    node[1] = tile_y[t];
    node[2] = tile_z[t];
    dest[0] = record_flit[id][75:72];
    dest[1] = record_flit[id][71:68];
    dest[2] = record_flit[id][67:64];
    for (hops = 1; hops < 20; hops++) begin
      node[travel_dim] = (node[travel_dim] + travel_sign + 16) & 15;

      // delivered outside
      if (node[0] == dest[0] && node[1] == dest[1] && node[2] == dest[2]) begin
        record_state[id] = DONE;
        record_exit_port[id] = EXIT_EXTERNAL;
        record_exit_time[id] = cycle + 5 * (hops - 1) + 1;
        record_hops[id] = (cycle - record_time[id]) / 5 + hops;
        record_exit_age[id] = age + hops;
        return;
      end

      // back into the block
      entry = tile_at(node[0], node[1], node[2]);
      if (entry >= 0) begin
        record_state[id] = OUTSIDE;
        record_due[id] = cycle + 5 * (hops - 1);
        record_exact[id] = 1;
        record_wire_age[id] = age + hops - 1;
        push_directed(3 * entry + travel_dim, id);
        return;
      end

      // productive output of the outside router, lowest lane first
      best_lane = 99;
      best_dim = 0;
      best_sign = 1;
      for (int pass = 0; pass < two && best_lane == 99; pass++)
        for (int d = 0; d < dimension_count; d++)
          for (int s = -1; s <= 1; s += 2) begin
            int lane;
            distance = (dest[d] - node[d] + 16) & 15;
            if (distance == 0)
              continue;
            if (s == 1 && distance > 8)
              continue;
            if (s == -1 && distance < 8)
              continue;
            if (pass == 0 && d == travel_dim && s == -travel_sign)
              continue;
            lane = 2 * d + (((s == 1) == (node[d] % 2 == 0)) ? 0 : 1);
            if (lane < best_lane) begin
              best_lane = lane;
              best_dim = d;
              best_sign = s;
            end
          end
      travel_dim = best_dim;
      travel_sign = best_sign;
    end
    fail("bench route outside the block did not end");
  endfunction

  // A push or pop on an element of an array of queues, indexed by a
  // function argument, is built by Verilator 5.046 on an empty copy and
  // loses the entries already waiting. The queue is therefore copied whole.
  function automatic void push_directed(int link, int id);
    int waiting [$];
    waiting = directed_far[link];
    waiting.push_back(id);
    directed_far[link] = waiting;
  endfunction

  function automatic void pop_directed(int link);
    int waiting [$];
    waiting = directed_far[link];
    void'(waiting.pop_front());
    directed_far[link] = waiting;
  endfunction

  function automatic void flit_exit(logic [87:0] flit, int port);
    int id;
    int latency;
    int age;
    int age_in;
    int k;
    logic [87:0] expected;
    id = id_of(flit[63:0]);
    if (id < 0 || id >= next_id) begin
      count_created++;
      fail($sformatf("a flit that never entered left on %s (%h)", port_name(port), flit));
      return;
    end
    if (record_state[id] != LIVE) begin
      case (record_state[id])
        DONE:    fail($sformatf("flit %0d left a second time on %s", id, port_name(port)));
        DROPPED: fail($sformatf("flit %0d with an uncorrectable error left on %s", id, port_name(port)));
        LOST:    fail($sformatf("flit %0d from before the core reset left on %s", id, port_name(port)));
        default: fail($sformatf("flit %0d left on %s before it entered", id, port_name(port)));
      endcase
      return;
    end

    expected = record_flit[id];
    if (flit[87:86] != expected[87:86] || flit[75:0] != expected[75:0])
      fail($sformatf("flit %0d changed on its way to %s: sent %h, got %h", id, port_name(port), expected, flit));

    latency = cycle - record_time[id];
    age = flit[85:76];
    age_in = expected[85:76];
    if (record_kind[id] == 0) begin
      k = latency / 5;
      if (port < LINKS && (latency < 5 || latency % 5 != 0))
        fail($sformatf("flit %0d took %0d cycles to %s, not a multiple of five", id, latency, port_name(port)));
      else if (port >= LINKS && latency < 5)
        fail($sformatf("flit %0d ejected after %0d cycles", id, latency));
      else if (age < age_low(age_in, port < LINKS ? k : 1) || age > age_high(age_in, k))
        fail($sformatf("flit %0d entered with age %0d and left on %s with age %0d after %0d cycles",
                       id, age_in, port_name(port), age, latency));
    end else begin
      if (latency < 5 * age + 2 || (port >= LINKS && age < 1))
        fail($sformatf("injected flit %0d left on %s with age %0d after %0d cycles", id, port_name(port), age, latency));
    end

    if (port >= EXIT_EJECT && flit[75:64] != tile_dest[port - EXIT_EJECT])
      fail($sformatf("flit %0d for %h ejected at tile %0d", id, flit[75:64], port - EXIT_EJECT));

    record_state[id] = DONE;
    record_exit_time[id] = cycle;
    record_exit_port[id] = port;
    record_exit_age[id] = age;
    record_hops[id] = latency / 5;
    live_count--;
    count_left++;
    last_exit_cycle = cycle;
    if (record_kind[id] == 1) begin
      left_from_ni[record_source[id]]++;
      ni_held[record_source[id]]--;
    end
    if (age > highest_age)
      highest_age = age;
    if (port < LINKS && age > highest_far_age)
      highest_far_age = age;
    if (age == 1023 && saturation_fails)
      fail($sformatf("flit %0d left on %s with a saturated age", id, port_name(port)));

    // a flit outside the block stays counted as live until it is delivered
    if (record_reflect[id] && port < LINKS) begin
      live_count++;
      count_left--;
      route_outside(id, port, age);
      if (record_state[id] == DONE) begin
        live_count--;
        count_left++;
      end
    end
  endfunction

  // a core reset loses every flit held in the complex
  function automatic void core_reset_acts();
    for (int id = 0; id < next_id; id++)
      if (record_state[id] == LIVE && record_may_lose[id]) begin
        record_state[id] = LOST;
        live_count--;
      end
    for (int link = 0; link < link_count; link++) begin
      count_far_out[link] = 0;
      expect_ce[link] = 0;
      expect_ue[link] = 0;
      monitor_idle_b[link] = 0;
      highest_far_age = 0;
    end
    for (int t = 0; t < tile_count; t++) begin
      count_accepted[t] = 0;
      count_ejected[t] = 0;
      eject_hold[t] = 0;
      ni_held[t] = 0;
    end
  endfunction

  // ------------------------------------------------------------------
  // Far link outputs
  // ------------------------------------------------------------------
  function automatic void receive_far(int link);
    logic [95:0] word;
    int kind;
    word = far_out_word[link];
    kind = RX_NONE;
    if (far_out_valid[link] && far_out_down[link])
      fail($sformatf("%s has valid and down together", port_name(link)));
    else if (far_out_down[link]) begin
      if (word != DOWN_WORD)
        fail($sformatf("%s sends down with word %h", port_name(link), word));
      kind = RX_DOWN;
    end else if (far_out_valid[link]) begin
      if (syndrome(word) != 0)
        fail($sformatf("%s sends a flit word with syndrome %h", port_name(link), syndrome(word)));
      kind = RX_FLIT;
    end else if (word == IDLE_A_WORD || word == IDLE_B_WORD) begin
      if (word != (monitor_idle_b[link] ? IDLE_B_WORD : IDLE_A_WORD))
        fail($sformatf("%s sends idle words out of turn", port_name(link)));
      monitor_idle_b[link] = word == IDLE_A_WORD;
      kind = RX_IDLE;
    end else
      fail($sformatf("%s sends %h, neither flit, idle nor down", port_name(link), word));

    // idle words of a returning end
    if (kind == RX_DOWN) begin
      monitor_after_down[link] = 1;
      monitor_idle_run[link] = 0;
    end else if (kind == RX_IDLE)
      monitor_idle_run[link]++;
    if (kind == RX_FLIT && monitor_after_down[link]) begin
      if (monitor_idle_run[link] < 4)
        fail($sformatf("%s sends a flit after %0d idle words since its last down word", port_name(link),
                       monitor_idle_run[link]));
      monitor_after_down[link] = 0;
    end

    if (kind == RX_FLIT) begin
      count_far_out[link]++;
      // a far end in its own reset loses what it receives, as a real one would
      if (peer_state[link] == PEER_REMOTE || peer_state[link] == PEER_RETURNING)
        fail($sformatf("%s sends a flit to a far end that is not active", port_name(link)));
      flit_exit(word[87:0], link);
    end

    // far end state
    case (peer_state[link])
      PEER_ACTIVE: begin
        peer_down_run[link] = kind == RX_DOWN ? peer_down_run[link] + 1 : 0;
        if (peer_down_run[link] >= 4) begin
          peer_state[link] = PEER_REMOTE;
          peer_idle_run[link] = 0;
        end
      end
      PEER_REMOTE: begin
        peer_idle_run[link] = kind == RX_IDLE ? peer_idle_run[link] + 1 : 0;
        if (peer_idle_run[link] >= 16)
          enter_returning(link);
      end
      PEER_RETURNING: begin
        if (kind == RX_IDLE) begin
          peer_seen_idle[link] = 1;
          peer_idle_received[link]++;
          peer_down_run[link] = 0;
        end else if (kind == RX_DOWN && peer_seen_idle[link]) begin
          peer_down_run[link]++;
          if (peer_down_run[link] >= 4) begin
            peer_state[link] = PEER_REMOTE;
            peer_idle_run[link] = 0;
          end
        end
        if (peer_state[link] == PEER_RETURNING && peer_idle_sent[link] >= 4 && peer_idle_received[link] >= 4) begin
          peer_state[link] = PEER_ACTIVE;
          peer_active_cycles[link] = 0;
          peer_down_run[link] = 0;
        end
      end
      default:
        if (!peer_hold_down[link])
          enter_returning(link);
    endcase
  endfunction

  function automatic void enter_returning(int link);
    peer_state[link] = PEER_RETURNING;
    peer_idle_sent[link] = 0;
    peer_idle_received[link] = 0;
    peer_seen_idle[link] = 0;
    peer_down_run[link] = 0;
  endfunction

  // ------------------------------------------------------------------
  // Far link inputs
  // ------------------------------------------------------------------
  function automatic logic [95:0] next_idle(int link);
    logic [95:0] word;
    word = peer_next_idle_b[link] ? IDLE_B_WORD : IDLE_A_WORD;
    peer_next_idle_b[link] = !peer_next_idle_b[link];
    return word;
  endfunction

  function automatic int next_far_flit(int link);
    int id;
    if (directed_far[link].size() > 0) begin
      id = directed_far[link][0];
      if (record_due[id] <= cycle) begin
        pop_directed(link);
        return id;
      end
      if (record_exact[id])
        return -1;
    end
    if (traffic_on && far_rate[link] > 0 && int'($urandom_range(0, 99)) < far_rate[link])
      return new_far_flit(link);
    return -1;
  endfunction

  function automatic void send_far(int link);
    logic [95:0] word;
    logic        valid;
    logic        down;
    logic [87:0] wire_flit;
    logic [87:0] flit;
    int id;
    int kind;
    int ce;
    int ue;
    bit applies;
    id = -1;
    valid = 0;
    down = 0;
    applies = 0;
    wire_flit = '0;

    if (directed_far[link].size() > 0 && record_exact[directed_far[link][0]] &&
        record_due[directed_far[link][0]] < cycle)
      fail($sformatf("bench could not send flit %0d on link %0d in its cycle", directed_far[link][0], link));

    case (peer_state[link])
      PEER_ACTIVE: begin
        peer_active_cycles[link]++;
        if (peer_active_cycles[link] > PEER_MARGIN)
          id = next_far_flit(link);
        if (id >= 0) begin
          wire_flit = record_flit[id];
          wire_flit[85:76] = 10'(record_wire_age[id]);
          word = encode(wire_flit);
          valid = 1;
        end else
          word = next_idle(link);
      end
      PEER_RETURNING: begin
        word = next_idle(link);
        peer_idle_sent[link]++;
      end
      default:
        if (peer_idle_burst[link] > 0) begin
          word = next_idle(link);
          peer_idle_burst[link]--;
        end else begin
          word = DOWN_WORD;
          down = 1;
        end
    endcase

    // fault injection
    if (fault_on[link]) begin
      case (fault_when[link])
        ON_FLIT:   applies = valid;
        ON_IDLE:   applies = !valid && !down;
        ON_IDLE_A: applies = !valid && !down && word == IDLE_A_WORD;
        ON_IDLE_B: applies = !valid && !down && word == IDLE_B_WORD;
        default:   applies = 1;
      endcase
      if (fault_period[link] > 1 && (cycle - fault_start[link]) % fault_period[link] != 0)
        applies = 0;
      if (applies) begin
        if (fault_sweep[link]) begin
          fault_xor[link] = pair_mask(sweep_next[link]);
          sweep_next[link] += link_count;
        end
        if (fault_replace[link])
          word = fault_word[link];
        word = (word ^ fault_xor[link]) | fault_set[link];
        if (fault_valid[link] >= 0)
          valid = 1'(fault_valid[link]);
        if (fault_down[link] >= 0)
          down = 1'(fault_down[link]);
        if (fault_cycles[link] > 0) begin
          fault_cycles[link]--;
          if (fault_cycles[link] == 0)
            fault_on[link] = 0;
        end
      end
    end

    classify(word, valid, down, kind, ce, ue, flit);

    // A two-bit error on a fixed word is held to what the code promises,
    // an uncorrectable error and no flit. The rules are checked against
    // this in fixed_word_pairs.
    if (applies && fault_sweep[link]) begin
      kind = RX_NONE;
      ce = 0;
      ue = 1;
    end

    if (applies) begin
      fault_ce[link] += ce;
      fault_ue[link] += ue;
    end
    expect_ce[link] += ce;
    expect_ue[link] += ue;
    if (id >= 0) begin
      if (kind == RX_FLIT && flit == wire_flit)
        enter_flit(id);
      else if (kind == RX_FLIT)
        fail($sformatf("bench fault on link %0d turns flit %0d into another flit", link, id));
      else begin
        record_state[id] = DROPPED;
        count_entered++;
        count_dropped++;
      end
    end else if (kind == RX_FLIT)
      fail($sformatf("bench fault on link %0d turns an idle or down cycle into a flit", link));

    far_in_word[link] = word;
    far_in_valid[link] = valid;
    far_in_down[link] = down;
  endfunction

  // ------------------------------------------------------------------
  // Network interfaces
  // ------------------------------------------------------------------
  function automatic void send_inject(int t);
    int id;
    if (ni_present[t] < 0) begin
      if (ni_directed[t].size() > 0)
        ni_present[t] = ni_directed[t].pop_front();
      else if (traffic_on && ni_rate[t] > 0 && int'($urandom_range(0, 99)) < ni_rate[t])
        ni_present[t] = new_ni_flit(t);
    end
    id = ni_present[t];
    ni_inject_valid[t] = id >= 0;
    if (id >= 0) begin
      ni_inject_flit[t] = record_flit[id];
      if (ni_inject_ready[t] && bench_on) begin
        enter_flit(id);
        // A flit taken at an edge that resets the queue is excused by no
        // reset, so its loss fails the run.
        if (!core_reset_samples[3]) begin
          if (record_state[id] == LOST)
            live_count++;
          record_state[id] = LIVE;
          record_may_lose[id] = 0;
          record_in_reset[id] = 1;
        end
        if (record_state[id] == LIVE)
          ni_held[t]++;
        count_accepted[t]++;
        ni_present[t] = -1;
      end
    end
  endfunction

  // A queue holds no more than the flits of its port still in the complex,
  // so below its capacity it must be ready once it has opened after reset.
  function automatic void watch_inject_ready(int t);
    if (!core_rst_n || core_reset_pending)
      ni_opened[t] = 0;
    else if (ni_inject_ready[t])
      ni_opened[t] = 1;
    else if (ni_opened[t] && ni_held[t] < QUEUE_CAPACITY)
      fail($sformatf("ni_%0d_inject_ready low with %0d flits of the port in the complex", t, ni_held[t]));
  endfunction

  function automatic void receive_eject(int t);
    bit ready;
    case (eject_mode[t])
      1:       ready = 0;
      2:       ready = $urandom_range(0, 99) < 60;
      default: ready = 1;
    endcase
    if (core_reset_pending || (core_reset_acted && !core_rst_n))
      eject_hold[t] = 0;
    if (eject_hold[t] && (!ni_eject_valid[t] || ni_eject_flit[t] != eject_held[t]))
      fail($sformatf("ni_%0d_eject dropped or changed a flit before the transfer", t));
    if (ni_eject_valid[t] && ready) begin
      count_ejected[t]++;
      flit_exit(ni_eject_flit[t], EXIT_EJECT + t);
    end
    eject_hold[t] = ni_eject_valid[t] && !ready;
    eject_held[t] = ni_eject_flit[t];
    ni_eject_ready[t] = ready;
  endfunction

  // ------------------------------------------------------------------
  // Core reset at the ports
  // ------------------------------------------------------------------
  function automatic void watch_core_reset();
    if (core_reset_pending && &far_out_down) begin
      core_reset_pending = 0;
      core_reset_acted = 1;
      core_reset_acts();
    end else if (core_reset_pending && cycle - core_reset_start > 24)
      fail("core reset did not act on the link outputs within 24 cycles");

    if (core_reset_acted && (!core_rst_n || cycle <= core_release_cycle + 2)) begin
      if (|ni_inject_ready)
        fail($sformatf("ni inject ready %b during core reset", ni_inject_ready));
      if (|ni_eject_valid)
        fail($sformatf("ni eject valid %b during core reset", ni_eject_valid));
      if (!(&far_out_down))
        fail($sformatf("link outputs not all down during core reset (%h)", far_out_down));
    end

    // The reset takes effect at the fourth edge and the request for the
    // full copy needs two ring edges to cross, so no queue is ready sooner.
    // A tile with an apply request already waiting takes it as the copy.
    if (core_reset_acted && core_rst_n && cycle <= core_release_cycle + COPY_CYCLES && |(ni_inject_ready & ~copy_waiting))
      fail($sformatf("ni inject ready %b %0d cycles after the core reset, before the configuration copy",
                     ni_inject_ready, cycle - core_release_cycle));
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    core_reset_samples <= {core_reset_samples[2:0], core_rst_n};
  end

  always @(negedge core_clk) begin
    if (bench_on) begin
      for (int link = 0; link < link_count; link++)
        receive_far(link);
      for (int t = 0; t < tile_count; t++) begin
        receive_eject(t);
        watch_inject_ready(t);
      end
      watch_core_reset();
    end
    for (int link = 0; link < link_count; link++)
      send_far(link);
    for (int t = 0; t < tile_count; t++)
      send_inject(t);

    // transfers at the edge before the reset reaches the queues
    if (core_reset_samples[3:2] == 2'b10)
      inject_open_before_reset = ni_inject_valid & ni_inject_ready;
  end

  // ------------------------------------------------------------------
  // Readies at reset
  // ------------------------------------------------------------------
  // A reset sampled at an edge reaches the logic at the fourth edge after
  // it, and from that edge on no port may take a transfer.
  inject_closed_in_reset: assert property (@(posedge core_clk)
      $past(core_rst_n, 4) || (ni_inject_valid & ni_inject_ready) == '0)
    else fail($sformatf("ni inject took flits %b at an edge that resets the queues",
                        $sampled(ni_inject_valid & ni_inject_ready)));

  command_closed_in_reset: assert property (@(posedge ring_clk)
      $past(ring_rst_n, 4) || !(ring_cmd_valid && ring_cmd_ready))
    else fail("ring_cmd_ready took a command at an edge that resets the master");


  // ------------------------------------------------------------------
  // Register ring driver
  // ------------------------------------------------------------------
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    ring_reset_samples <= {ring_reset_samples[2:0], ring_rst_n};
  end

  always @(negedge ring_clk) begin
    ring_expect_t expect_entry;

    // responses
    if (ring_checks_on) begin
      while (ring_expected.size() > 0 && int'(ring_expected[0].due) < ring_cycle) begin
        expect_entry = ring_expected.pop_front();
        if (!expect_entry.optional)
          fail($sformatf("ring command %0d got no response", expect_entry.tag));
      end
      if (ring_expected.size() > 0 && int'(ring_expected[0].due) == ring_cycle) begin
        expect_entry = ring_expected.pop_front();
        if (!ring_rsp_valid) begin
          if (!expect_entry.optional)
            fail($sformatf("ring response %0d missing ten ring cycles after its command", expect_entry.tag));
        end else begin
          if (expect_entry.write && expect_entry.target < 9 && ring_rsp_rdata != expect_entry.data)
            fail($sformatf("ring write response %h, written %h", ring_rsp_rdata, expect_entry.data));
          if (expect_entry.write && expect_entry.target >= 9 && ring_rsp_rdata != 0 &&
              ring_rsp_rdata != expect_entry.data)
            fail($sformatf("ring write to target %0d answered %h", expect_entry.target, ring_rsp_rdata));
          if (!expect_entry.write && expect_entry.target >= 9 && ring_rsp_rdata != 0)
            fail($sformatf("ring read of target %0d returned %h", expect_entry.target, ring_rsp_rdata));
          ring_result[expect_entry.tag] = ring_rsp_rdata;
          ring_done[expect_entry.tag] = 1;
        end
      end else if (ring_rsp_valid)
        fail("ring response without a command");
    end

    // ring reset at the ports
    ring_reset_cycles = ring_rst_n ? 0 : ring_reset_cycles + 1;
    if (ring_checks_on && ring_reset_cycles > 8 && (ring_cmd_ready || ring_rsp_valid))
      fail("ring port active during ring reset");

    // commands
    if (!ring_current_valid && ring_queue.size() > 0) begin
      ring_current = ring_queue.pop_front();
      ring_current_valid = 1;
    end
    ring_cmd_valid = ring_current_valid;
    ring_cmd_write = ring_current.write;
    ring_cmd_target = ring_current.target;
    ring_cmd_addr = ring_current.addr;
    ring_cmd_wdata = ring_current.data;
    if (ring_current_valid && ring_cmd_ready && ring_checks_on) begin
      expect_entry.due = 32'(ring_cycle + 11);
      expect_entry.write = ring_current.write;
      expect_entry.target = ring_current.target;
      expect_entry.data = ring_current.data;
      expect_entry.tag = ring_current.tag;
      // A command taken at an edge that resets the master must still be
      // answered, so that taking it fails the run.
      expect_entry.optional = ring_reset_window && ring_reset_samples[3];
      ring_expected.push_back(expect_entry);
      ring_taken_cycle[ring_current.tag] = ring_cycle + 1;
      ring_current_valid = 0;
    end

    // transfer at the edge before the reset reaches the master
    if (ring_reset_samples[3:2] == 2'b10)
      command_open_before_reset = ring_cmd_valid && ring_cmd_ready;
  end

  task automatic ring_issue(bit write, int target, int addr, logic [31:0] data, output int tag);
    ring_command_t command;
    tag = ring_tag_next & 16'hFFFF;
    ring_tag_next++;
    ring_done[tag] = 0;
    ring_taken_cycle[tag] = -1;
    command.write = write;
    command.target = 4'(target);
    command.addr = 8'(addr);
    command.data = data;
    command.tag = 16'(tag);
    ring_queue.push_back(command);
  endtask

  task automatic ring_wait(int tag, output logic [31:0] result);
    int waited;
    waited = 0;
    while (!ring_done[tag]) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 600) begin
        fail($sformatf("ring command %0d timed out", tag));
        result = 0;
        return;
      end
    end
    result = ring_result[tag];
  endtask

  task automatic ring_write(int target, int addr, logic [31:0] data);
    int tag;
    logic [31:0] result;
    ring_issue(1, target, addr, data, tag);
    ring_wait(tag, result);
  endtask

  task automatic ring_read(int target, int addr, output logic [31:0] result);
    int tag;
    ring_issue(0, target, addr, 0, tag);
    ring_wait(tag, result);
  endtask

  // the same register of every tile, read in one pass round the ring
  task automatic read_tiles_steps(int addr);
    int tags [TILES];
    for (int t = 0; t < tile_count; t++)
      ring_issue(0, t, addr, 0, tags[t]);
    for (int t = 0; t < tile_count; t++)
      ring_wait(tags[t], tile_value[t]);
  endtask

  task automatic write_tiles_steps(int addr, logic [31:0] data);
    int tags [TILES];
    logic [31:0] result;
    for (int t = 0; t < tile_count; t++)
      ring_issue(1, t, addr, data, tags[t]);
    for (int t = 0; t < tile_count; t++)
      ring_wait(tags[t], result);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  // ------------------------------------------------------------------
  // Configuration and status over the ring
  // ------------------------------------------------------------------
  task automatic wait_control_clear_steps(int target, logic [31:0] mask, string what);
    logic [31:0] value;
    for (int round = 0; round < 40; round++) begin
      ring_read(target, CONTROL_ADDR, value);
      if ((value & mask) == 0)
        return;
    end
    fail($sformatf("%s of target %0d never finished (CONTROL %h)", what, target, value));
  endtask

  task automatic apply_tile_steps(int t);
    logic [31:0] value;
    int tag;
    ring_issue(1, t, CONTROL_ADDR, APPLY, tag);
    for (int round = 0; round < 40; round++) begin
      ring_read(t, CONTROL_ADDR, value);
      if (!value[0]) begin
        if (value & DROPPED_BIT)
          fail($sformatf("tile %0d dropped a configuration write", t));
        return;
      end
    end
    fail($sformatf("apply of tile %0d never finished", t));
  endtask

  task automatic apply_all_steps();
    write_tiles_steps(CONTROL_ADDR, APPLY);
    for (int round = 0; round < 40; round++) begin
      bit busy;
      read_tiles_steps(CONTROL_ADDR);
      busy = 0;
      for (int t = 0; t < tile_count; t++)
        busy |= tile_value[t][0];
      if (!busy) begin
        for (int t = 0; t < tile_count; t++)
          if (tile_value[t] & DROPPED_BIT)
            fail($sformatf("tile %0d dropped a configuration write", t));
        return;
      end
    end
    fail("apply never finished");
  endtask

  task automatic wait_core_ready_steps();
    for (int round = 0; round < 60; round++) begin
      bit ready;
      read_tiles_steps(CONTROL_ADDR);
      ready = 1;
      for (int t = 0; t < tile_count; t++)
        ready &= tile_value[t][4] && !tile_value[t][0];
      if (ready)
        return;
    end
    fail("CORE_READY never rose on every tile with no apply in progress");
  endtask

  // expected LINK_STATE of one tile: active, local and remote lane masks
  task automatic wait_link_state_steps(int t, logic [5:0] active, logic [5:0] local_mask, logic [5:0] remote, int rounds);
    logic [31:0] value;
    logic [31:0] expected;
    expected = {10'b0, remote, 2'b0, local_mask, 2'b0, active};
    for (int round = 0; round < rounds; round++) begin
      ring_read(t, LINK_STATE_ADDR, value);
      if ((value & 32'h003F3F3F) == expected)
        return;
    end
    fail($sformatf("tile %0d LINK_STATE %h, expected %h", t, value, expected));
  endtask

  task automatic wait_all_active_steps();
    for (int round = 0; round < 80; round++) begin
      bit active;
      read_tiles_steps(LINK_STATE_ADDR);
      active = 1;
      for (int t = 0; t < tile_count; t++)
        active &= (tile_value[t] & 32'h003F3F3F) == 32'h3F;
      for (int link = 0; link < link_count; link++)
        active &= peer_state[link] == PEER_ACTIVE;
      if (active)
        return;
    end
    for (int t = 0; t < tile_count; t++)
      $display("tile %0d LINK_STATE %h", t, tile_value[t]);
    fail("links did not all become active");
  endtask

  task automatic wait_peer(int link, int state, int limit);
    for (int i = 0; i < limit; i++) begin
      if (peer_state[link] == state)
        return;
      wait_cycles(1);
    end
    fail($sformatf("bench end of link %0d never reached state %0d", link, state));
  endtask

  task automatic snapshot_all_steps(bit clear);
    int tags [TILES + 1];
    logic [31:0] result;
    bit busy;
    for (int t = 0; t <= tile_count; t++)
      ring_issue(1, t, CONTROL_ADDR, clear ? SNAPSHOT | CLEAR : SNAPSHOT, tags[t]);
    for (int round = 0; round < 40; round++) begin
      for (int t = 0; t <= tile_count; t++)
        ring_issue(0, t, CONTROL_ADDR, 0, tags[t]);
      busy = 0;
      for (int t = 0; t <= tile_count; t++) begin
        ring_wait(tags[t], result);
        busy |= result[1];
      end
      if (!busy)
        return;
    end
    fail("snapshot never finished");
  endtask

  // link and ejection counts and cycles, for rates
  task automatic read_rates_steps();
    int tags [TILES][8];
    for (int t = 0; t < tile_count; t++) begin
      for (int lane = 0; lane < lane_count; lane++)
        ring_issue(0, t, LINK_FLITS_ADDR + lane, 0, tags[t][lane]);
      ring_issue(0, t, EJECT_FLITS_ADDR, 0, tags[t][6]);
      ring_issue(0, t, CYCLES_ADDR, 0, tags[t][7]);
    end
    for (int t = 0; t < tile_count; t++) begin
      for (int lane = 0; lane < lane_count; lane++)
        ring_wait(tags[t][lane], snap_link_flits[t][lane]);
      ring_wait(tags[t][6], snap_eject[t]);
      ring_wait(tags[t][7], snap_cycles[t]);
    end
  endtask

  // injection, queue counts and highest ages
  task automatic read_queues_steps();
    int tags [TILES][4];
    for (int t = 0; t < tile_count; t++) begin
      ring_issue(0, t, INJECT_FLITS_ADDR, 0, tags[t][0]);
      ring_issue(0, t, MAX_AGE_ADDR, 0, tags[t][1]);
      ring_issue(0, TOP_TARGET, QUEUE_FLITS_ADDR + t, 0, tags[t][2]);
      ring_issue(0, TOP_TARGET, QUEUE_LEVEL_ADDR + t, 0, tags[t][3]);
    end
    for (int t = 0; t < tile_count; t++) begin
      ring_wait(tags[t][0], snap_inject[t]);
      ring_wait(tags[t][1], snap_max_age[t]);
      ring_wait(tags[t][2], snap_queue_flits[t]);
      ring_wait(tags[t][3], snap_queue_level[t]);
    end
  endtask

  // everything the end of a run compares; the error and discard counts
  // only when asked, because they take most of the ring time
  task automatic read_counts_steps(bit full);
    int tags [TILES][16];
    for (int t = 0; t < tile_count; t++) begin
      for (int d = 0; d < dimension_count; d++)
        ring_issue(0, t, LINK_FLITS_ADDR + 2 * d + 1, 0, tags[t][d]);
      ring_issue(0, t, EJECT_FLITS_ADDR, 0, tags[t][3]);
      if (full)
        for (int lane = 0; lane < lane_count; lane++) begin
          ring_issue(0, t, ERRORS_ADDR + lane, 0, tags[t][4 + lane]);
          ring_issue(0, t, DISCARDS_ADDR + lane, 0, tags[t][10 + lane]);
        end
    end
    read_queues_steps();
    for (int t = 0; t < tile_count; t++) begin
      for (int d = 0; d < dimension_count; d++)
        ring_wait(tags[t][d], snap_link_flits[t][2 * d + 1]);
      ring_wait(tags[t][3], snap_eject[t]);
      for (int lane = 0; lane < lane_count; lane++) begin
        snap_errors[t][lane] = 0;
        snap_discards[t][lane] = 0;
        if (full) begin
          ring_wait(tags[t][4 + lane], snap_errors[t][lane]);
          ring_wait(tags[t][10 + lane], snap_discards[t][lane]);
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Ring procedures
  // ------------------------------------------------------------------
  // Long ring sequences run in one process and are requested through a
  // procedure number, so that their code is built once and not at every
  // call.
  localparam int DO_READ_TILES    = 1;
  localparam int DO_CONTROL_CLEAR = 2;
  localparam int DO_APPLY_TILE    = 3;
  localparam int DO_APPLY_ALL     = 4;
  localparam int DO_CORE_READY    = 5;
  localparam int DO_LINK_STATE    = 6;
  localparam int DO_ALL_ACTIVE    = 7;
  localparam int DO_SNAPSHOT      = 8;
  localparam int DO_READ_RATES    = 9;
  localparam int DO_READ_COUNTS   = 10;
  localparam int DO_READ_QUEUES   = 11;

  int    procedure;
  int    procedure_arguments [5];
  string procedure_text;

  task automatic call(int which, int first = 0, int second = 0, int third = 0, int fourth = 0, int fifth = 0);
    procedure_arguments[0] = first;
    procedure_arguments[1] = second;
    procedure_arguments[2] = third;
    procedure_arguments[3] = fourth;
    procedure_arguments[4] = fifth;
    procedure = which;
    wait (procedure == 0);
  endtask

  initial forever begin
    wait (procedure != 0);
    case (procedure)
      DO_READ_TILES:    read_tiles_steps(procedure_arguments[0]);
      DO_CONTROL_CLEAR: wait_control_clear_steps(procedure_arguments[0], procedure_arguments[1], procedure_text);
      DO_APPLY_TILE:    apply_tile_steps(procedure_arguments[0]);
      DO_APPLY_ALL:     apply_all_steps();
      DO_CORE_READY:    wait_core_ready_steps();
      DO_LINK_STATE:    wait_link_state_steps(procedure_arguments[0], 6'(procedure_arguments[1]),
                                              6'(procedure_arguments[2]), 6'(procedure_arguments[3]),
                                              procedure_arguments[4]);
      DO_ALL_ACTIVE:    wait_all_active_steps();
      DO_SNAPSHOT:      snapshot_all_steps(procedure_arguments[0] != 0);
      DO_READ_RATES:    read_rates_steps();
      DO_READ_COUNTS:   read_counts_steps(procedure_arguments[0] != 0);
      DO_READ_QUEUES:   read_queues_steps();
      default:          fail("unknown ring procedure");
    endcase
    procedure = 0;
  end

  task automatic read_tiles(int addr);
    call(DO_READ_TILES, addr);
  endtask

  task automatic wait_control_clear(int target, logic [31:0] mask, string what);
    procedure_text = what;
    call(DO_CONTROL_CLEAR, target, int'(mask));
  endtask

  task automatic apply_tile(int t);
    call(DO_APPLY_TILE, t);
  endtask

  task automatic apply_all();
    call(DO_APPLY_ALL);
  endtask

  task automatic wait_core_ready();
    call(DO_CORE_READY);
  endtask

  task automatic wait_link_state(int t, logic [5:0] active, logic [5:0] local_mask, logic [5:0] remote, int rounds);
    call(DO_LINK_STATE, t, int'(active), int'(local_mask), int'(remote), rounds);
  endtask

  task automatic wait_all_active();
    call(DO_ALL_ACTIVE);
  endtask

  task automatic snapshot_all(bit clear);
    call(DO_SNAPSHOT, int'(clear));
  endtask

  task automatic read_rates();
    call(DO_READ_RATES);
  endtask

  task automatic read_counts(bit full);
    call(DO_READ_COUNTS, int'(full));
  endtask

  task automatic read_queues();
    call(DO_READ_QUEUES);
  endtask

  // ------------------------------------------------------------------
  // Run steps shared by the tests
  // ------------------------------------------------------------------
  task automatic start_up(logic [31:0] error_limit);
    // both resets are low from time zero
    wait_cycles(30);
    bench_on = 1;
    core_reset_pending = 1;
    core_reset_start = cycle;
    wait_cycles(50);
    if (!core_reset_acted)
      fail("core reset did not act");
    ring_checks_on = 1;
    wait_cycles(30);

    @(posedge ring_clk);
    #(ring_period_ns * 0.3);
    ring_rst_n = 1;
    #(core_period_ns * 3.6);
    core_rst_n = 1;
    core_release_cycle = cycle;

    for (int i = 0; i < 100 && !ring_cmd_ready; i++)
      @(posedge ring_clk);
    if (!ring_cmd_ready)
      fail("ring_cmd_ready never rose after reset");
    for (int i = 0; i < 600 && !(&ni_inject_ready); i++)
      wait_cycles(1);
    if (!(&ni_inject_ready))
      fail("ni inject ready did not rise after reset");
    read_tiles(CONTROL_ADDR);
    begin
      bit settled;
      settled = 1;
      for (int t = 0; t < tile_count; t++) begin
        if (!tile_value[t][4])
          fail($sformatf("ni_%0d_inject_ready rose before CORE_READY (CONTROL %h)", t, tile_value[t]));
        settled &= !tile_value[t][0];
      end
      if (!settled)
        wait_core_ready();
    end

    // coordinates from the block base (2, 4, 6)
    for (int t = 0; t < tile_count; t++) begin
      int tag;
      ring_issue(1, t, COORD_ADDR, {20'b0, tile_z[t], tile_y[t], tile_x[t]}, tag);
      if (error_limit != 0)
        ring_issue(1, t, ERROR_LIMIT_ADDR, error_limit, tag);
    end
    apply_all();
    wait_peers_active(600);
    wait_all_active();
    $display("bench: complex configured and every link active at cycle %0d", cycle);
  endtask

  task automatic wait_peers_active(int limit);
    bit active;
    for (int i = 0; i < limit; i++) begin
      active = 1;
      for (int link = 0; link < link_count; link++)
        active &= peer_state[link] == PEER_ACTIVE;
      if (active)
        return;
      wait_cycles(1);
    end
  endtask

  task automatic set_traffic(int profile, int far_percent, int ni_percent);
    for (int link = 0; link < link_count; link++) begin
      far_profile[link] = profile;
      far_rate[link] = far_percent;
    end
    for (int t = 0; t < tile_count; t++) begin
      ni_profile[t] = profile;
      ni_rate[t] = ni_percent;
    end
  endtask

  task automatic drain();
    bit busy;
    traffic_on = 0;
    for (int i = 0; i < 200; i++) begin
      wait_cycles(20);
      busy = 0;
      for (int t = 0; t < tile_count; t++)
        busy |= ni_present[t] >= 0 || ni_directed[t].size() > 0;
      for (int link = 0; link < link_count; link++)
        busy |= directed_far[link].size() > 0;
      if (!busy && live_count == 0)
        return;
      if (!busy && cycle - last_exit_cycle > 400)
        return;
    end
    fail("traffic did not drain");
  endtask

  task automatic reset_counts();
    for (int link = 0; link < link_count; link++) begin
      count_far_out[link] = 0;
      expect_ce[link] = 0;
      expect_ue[link] = 0;
    end
    for (int t = 0; t < tile_count; t++) begin
      count_accepted[t] = 0;
      count_ejected[t] = 0;
    end
    highest_far_age = 0;
  endtask

  // counters read over the ring against what the bench saw at the ports
  task automatic check_counts(int lost, bit take_snapshot);
    int discards;
    int highest_register;
    if (take_snapshot)
      snapshot_all(0);
    read_counts(full_check);
    discards = 0;
    highest_register = 0;
    for (int t = 0; t < tile_count; t++) begin
      for (int lane = 0; lane < lane_count; lane++)
        discards += snap_discards[t][lane];
      if (snap_eject[t] != count_ejected[t])
        fail($sformatf("tile %0d EJECT_FLITS %0d, bench saw %0d ejected", t, snap_eject[t], count_ejected[t]));
      if (snap_inject[t] != count_accepted[t])
        fail($sformatf("tile %0d INJECT_FLITS %0d, bench gave %0d", t, snap_inject[t], count_accepted[t]));
      if (snap_queue_flits[t] != count_accepted[t])
        fail($sformatf("QUEUE_FLITS_%0d %0d, bench gave %0d", t, snap_queue_flits[t], count_accepted[t]));
      if (snap_queue_level[t][7:0] != 0)
        fail($sformatf("queue %0d holds %0d flits after the drain", t, snap_queue_level[t][7:0]));
      for (int d = 0; d < dimension_count; d++) begin
        int link;
        int ce;
        int ue;
        link = 3 * t + d;
        if (snap_link_flits[t][2 * d + 1] != count_far_out[link])
          fail($sformatf("tile %0d LINK_FLITS_%0d %0d, bench saw %0d", t, 2 * d + 1,
                         snap_link_flits[t][2 * d + 1], count_far_out[link]));
        ce = expect_ce[link] > 65535 ? 65535 : expect_ce[link];
        ue = expect_ue[link] > 65535 ? 65535 : expect_ue[link];
        if (!full_check)
          continue;
        if (errors_exact[link] && (snap_errors[t][2 * d + 1] != {16'(ue), 16'(ce)}))
          fail($sformatf("tile %0d ERRORS_%0d CE %0d UE %0d, expected CE %0d UE %0d", t, 2 * d + 1,
                         snap_errors[t][2 * d + 1][15:0], snap_errors[t][2 * d + 1][31:16], ce, ue));
        if (!errors_exact[link] && snap_errors[t][2 * d + 1][15:0] + snap_errors[t][2 * d + 1][31:16] < error_floor[link])
          fail($sformatf("tile %0d ERRORS_%0d CE %0d UE %0d, expected at least %0d together", t, 2 * d + 1,
                         snap_errors[t][2 * d + 1][15:0], snap_errors[t][2 * d + 1][31:16], error_floor[link]));
        if (snap_errors[t][2 * d] != 0)
          fail($sformatf("tile %0d ERRORS_%0d %h on a near link", t, 2 * d, snap_errors[t][2 * d]));
      end
      if (snap_max_age[t][9:0] > highest_register)
        highest_register = snap_max_age[t][9:0];
    end
    if (lost != discards)
      fail($sformatf("%0d flits lost, DISCARDS counts %0d%s", lost, discards, full_check ? "" : " (not read)"));
    if (highest_register < highest_far_age)
      fail($sformatf("MAX_AGE %0d below the age %0d seen on a link output", highest_register, highest_far_age));
    if (saturation_fails && highest_register == 1023)
      fail("a flit reached the saturated age");
    $display("bench: highest age %0d in MAX_AGE, %0d at the ports, %0d flits discarded by retired ends",
             highest_register, highest_age, discards);
  endtask

  task automatic finish_run();
    int lost;
    drain();
    lost = 0;
    for (int id = 0; id < next_id; id++)
      if (record_state[id] == LIVE || record_state[id] == OUTSIDE) begin
        if (lost < 4)
          $display("bench: flit %0d from %s %0d entered at cycle %0d and never left (%h)", id,
                   record_kind[id] == 0 ? "link" : "ni", record_source[id], record_time[id], record_flit[id]);
        lost++;
      end
    check_counts(lost, 1);
    $display("bench: %0d flits entered, %0d left, %0d dropped with uncorrectable errors, %0d lost, %0d created",
             count_entered, count_left, count_dropped, lost, count_created);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", errors);
    $finish;
  endtask

  // core reset at an instant that is not on a clock edge
  task automatic core_reset_assert();
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    for (int id = 0; id < next_id; id++)
      if (record_state[id] == LIVE && !record_in_reset[id])
        record_may_lose[id] = 1;
    core_reset_pending = 1;
    core_reset_acted = 0;
    core_reset_start = cycle;
    core_rst_n = 0;
  endtask

  // release just ahead of a ring edge, so the ring command and the
  // injection below land in the first cycle of each clock after reset
  task automatic core_reset_release(int target, int addr);
    int tag;
    @(posedge ring_clk);
    #(ring_period_ns * 0.45);
    for (int t = 0; t < tile_count; t++)
      if (ni_present[t] < 0 && ni_directed[t].size() == 0)
        ni_directed[t].push_back(new_ni_flit(t));
    core_rst_n = 1;
    core_release_cycle = cycle;
    ring_issue(0, target, addr, 0, tag);
  endtask

  task automatic ring_reset_pulse(int ring_cycles, int target, int addr, output int tag);
    @(posedge ring_clk);
    #(ring_period_ns * 0.6);
    for (int i = 0; i < ring_expected.size(); i++)
      ring_expected[i].optional = 1;
    ring_reset_window = 1;
    ring_rst_n = 0;
    repeat (ring_cycles) @(posedge ring_clk);
    #(ring_period_ns * 0.45);
    ring_rst_n = 1;
    ring_reset_window = 0;
    ring_issue(0, target, addr, 0, tag);
  endtask

  function automatic void send_lone(int link, logic [11:0] dest, int age, bit reflect, int due, output int id);
    id = allocate(make_flit(next_id, 1'($urandom), dest, age, 2'($urandom)), 0, link);
    record_reflect[id] = reflect;
    record_due[id] = due;
    record_exact[id] = due > 0;
    push_directed(link, id);
  endfunction

  task automatic wait_done(int id, int limit);
    for (int i = 0; i < limit; i++) begin
      if (record_state[id] == DONE || record_state[id] == DROPPED)
        return;
      wait_cycles(1);
    end
    fail($sformatf("flit %0d not delivered within %0d cycles", id, limit));
  endtask

  // a lone flit on an idle complex, with its exit, latency and age known
  task automatic lone_flit(int link, logic [11:0] dest, int port, int routers);
    int id;
    int age;
    age = $urandom_range(0, 400);
    send_lone(link, dest, age, 0, 0, id);
    wait_done(id, 200);
    if (record_exit_port[id] != port || record_exit_time[id] - record_time[id] != 5 * routers ||
        record_exit_age[id] != age + routers)
      fail($sformatf("lone flit for %h from link %0d left on %s after %0d cycles with age %0d, expected %s after %0d with age %0d",
                     dest, link, port_name(record_exit_port[id]), record_exit_time[id] - record_time[id],
                     record_exit_age[id], port_name(port), 5 * routers, age + routers));
    wait_cycles(4);
  endtask

  // a lone flit on the path that the bench works out
  task automatic routed_flit(int link, logic [11:0] dest);
    int port;
    int routers;
    lone_path(link, dest, port, routers);
    if (port < 0)
      fail($sformatf("bench finds no path from link %0d to %h", link, dest));
    else
      lone_flit(link, dest, port, routers);
  endtask

  // a lone flit in front of a retired link, with the bench routing it outside
  task automatic detour_flit(int link, logic [11:0] dest);
    int id;
    int age;
    int direct;
    direct = 1;
    for (int d = 0; d < dimension_count; d++) begin
      int distance;
      distance = ((d == 0 ? int'(dest[11:8]) : d == 1 ? int'(dest[7:4]) : int'(dest[3:0])) - coord_of(link / 3, d) + 16) & 15;
      direct += distance > 8 ? 16 - distance : distance;
    end
    age = $urandom_range(0, 300);
    send_lone(link, dest, age, 1, 0, id);
    wait_done(id, 400);
    $display("bench: detour from link %0d to %h took %0d routers (direct %0d), left on %s", link, dest,
             record_hops[id], direct, record_exit_port[id] == EXIT_EXTERNAL ? "the outside" : port_name(record_exit_port[id]));
    if (record_hops[id] <= direct)
      fail($sformatf("flit from link %0d to %h took the direct path through a retired link", link, dest));
    if (record_hops[id] > direct + 2)
      fail($sformatf("detour from link %0d to %h took %0d routers, bound %0d", link, dest, record_hops[id], direct + 2));
    if (record_exit_port[id] != EXIT_EXTERNAL &&
        (record_exit_time[id] - record_time[id] != 5 * record_hops[id] || record_exit_age[id] != age + record_hops[id]))
      fail($sformatf("detour flit %0d latency %0d age %0d for %0d routers", id,
                     record_exit_time[id] - record_time[id], record_exit_age[id], record_hops[id]));
    wait_cycles(4);
  endtask


  // ------------------------------------------------------------------
  // Sustained workload
  // ------------------------------------------------------------------
  // Flits from the x far inputs are for the tile itself, flits from the
  // y and z far inputs cross the block in their own dimension, and every
  // injected flit crosses it in x. Every port then has its own flit in
  // every cycle, so the figure measures the complex and not contention.
  task automatic test_sustained();
    logic [31:0] first_flits [TILES];
    logic [31:0] first_cycles [TILES];
    real total;
    for (int link = 0; link < link_count; link++) begin
      far_profile[link] = link % 3 == 0 ? OWN_TILE : THROUGH;
      far_rate[link] = 100;
    end
    for (int t = 0; t < tile_count; t++) begin
      ni_profile[t] = THROUGH;
      ni_rate[t] = 100;
    end
    traffic_on = 1;
    wait_cycles(200);

    snapshot_all(0);
    $display("FIGURE window_from_ns %0d", int'($realtime));
    read_rates();
    for (int t = 0; t < tile_count; t++) begin
      first_flits[t] = snap_eject[t];
      for (int lane = 0; lane < lane_count; lane++)
        first_flits[t] += snap_link_flits[t][lane];
      first_cycles[t] = snap_cycles[t];
    end
    wait_cycles(600);
    snapshot_all(0);
    $display("FIGURE window_to_ns %0d", int'($realtime));
    read_rates();

    total = 0.0;
    for (int t = 0; t < tile_count; t++) begin
      logic [31:0] flits;
      logic [31:0] cycles;
      flits = snap_eject[t];
      for (int lane = 0; lane < lane_count; lane++)
        flits += snap_link_flits[t][lane];
      flits -= first_flits[t];
      cycles = snap_cycles[t] - first_cycles[t];
      if (cycles == 0) begin
        fail($sformatf("tile %0d CYCLES did not advance", t));
        cycles = 1;
      end
      $display("bench: tile %0d moved %0d flits in %0d cycles, %.3f per cycle", t, flits, cycles,
               real'(flits) / real'(cycles));
      total += real'(flits) / real'(cycles);
    end
    $display("FIGURE flits_per_tile_cycle %.3f", total / TILES);
  endtask

  // ------------------------------------------------------------------
  // Power virus
  // ------------------------------------------------------------------
  // Every flit alternates with its complement, and all of them want the
  // same three outputs, so most are deflected. The queues fill while no
  // flit ejects, and then every tile ejects, injects and has its queue
  // written and read in every cycle.
  task automatic test_virus();
    logic [31:0] first_eject [TILES];
    logic [31:0] first_inject [TILES];
    logic [31:0] first_queue [TILES];
    logic [31:0] first_cycles [TILES];
    logic [31:0] first_lanes [TILES][LANES];
    int full_run;
    int fill_start;
    set_traffic(DEFLECT, 100, 100);
    traffic_on = 1;

    // fill the queues
    fill_start = cycle;
    full_run = 0;
    for (int i = 0; i < 1500 && full_run < 8; i++) begin
      wait_cycles(1);
      full_run = |ni_inject_ready ? 0 : full_run + 1;
    end
    if (full_run < 8)
      fail($sformatf("queues not full after 1500 cycles (ready %b)", ni_inject_ready));
    $display("bench: every queue full after %0d cycles", cycle - fill_start);

    for (int t = 0; t < tile_count; t++)
      far_profile[3 * t] = VIRUS_LOCAL;
    wait_cycles(100);

    snapshot_all(0);
    $display("FIGURE window_from_ns %0d", int'($realtime));
    read_rates();
    read_queues();
    for (int t = 0; t < tile_count; t++) begin
      first_eject[t] = snap_eject[t];
      first_inject[t] = snap_inject[t];
      first_queue[t] = snap_queue_flits[t];
      first_cycles[t] = snap_cycles[t];
      for (int lane = 0; lane < lane_count; lane++)
        first_lanes[t][lane] = snap_link_flits[t][lane];
    end
    wait_cycles(400);
    snapshot_all(0);
    $display("FIGURE window_to_ns %0d", int'($realtime));
    read_rates();
    read_queues();

    for (int t = 0; t < tile_count; t++) begin
      real cycles;
      real eject_rate;
      real inject_rate;
      real queue_rate;
      real lane_rate;
      cycles = real'(snap_cycles[t] - first_cycles[t]);
      eject_rate = real'(snap_eject[t] - first_eject[t]) / cycles;
      inject_rate = real'(snap_inject[t] - first_inject[t]) / cycles;
      queue_rate = real'(snap_queue_flits[t] - first_queue[t]) / cycles;
      $display("bench: tile %0d ejects %.3f, injects %.3f, queue written %.3f per cycle", t, eject_rate,
               inject_rate, queue_rate);
      if (eject_rate < 0.95 || inject_rate < 0.95 || queue_rate < 0.9)
        fail($sformatf("tile %0d does not eject, inject and write its queue in every cycle", t));
      for (int lane = 0; lane < lane_count; lane++) begin
        lane_rate = real'(snap_link_flits[t][lane] - first_lanes[t][lane]) / cycles;
        if (lane_rate < 0.95)
          fail($sformatf("tile %0d lane %0d carries %.3f flits per cycle", t, lane, lane_rate));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Link errors
  // ------------------------------------------------------------------
  localparam int ERROR_CASES = 21;
  localparam int CASE_IDLE_A = 13;
  localparam int CASE_IDLE_B = 14;
  localparam int CASE_PAIRS  = 21;
  localparam int FIXED_WORDS = 5;

  int    case_ce   [LINKS];
  int    case_ue   [LINKS];
  string case_text [LINKS];
  int    idle_bit;
  int    pair_word;

  // words sent by an active or retired end, and by a dead link layer or
  // one in reset
  function automatic logic [95:0] fixed_word(int which);
    case (which)
      0:       return IDLE_A_WORD;
      1:       return IDLE_B_WORD;
      2:       return DOWN_WORD;
      3:       return '0;
      default: return '1;
    endcase
  endfunction

  function automatic string fixed_name(int which);
    case (which)
      0:       return "IDLE_A";
      1:       return "IDLE_B";
      2:       return "DOWN";
      3:       return "the all-zero word";
      default: return "the all-one word";
    endcase
  endfunction

  function automatic void fault_defaults(int link);
    fault_when[link] = ON_IDLE;
    fault_xor[link] = '0;
    fault_set[link] = '0;
    fault_replace[link] = 0;
    fault_sweep[link] = 0;
    fault_word[link] = '0;
    fault_valid[link] = -1;
    fault_down[link] = -1;
    fault_cycles[link] = 1;
    fault_period[link] = 0;
    fault_start[link] = cycle;
    fault_ce[link] = 0;
    fault_ue[link] = 0;
  endfunction

  // one row of the receive classification, with bit positions that move
  // from link to link
  function automatic void error_case(int number, int link);
    logic [95:0] one;
    int ce;
    int ue;
    string text;
    one = 96'h1;
    fault_defaults(link);
    ce = 1;
    ue = 0;
    case (number)
      0: begin
        fault_when[link] = ON_FLIT;
        fault_xor[link] = one << ((5 * link + 3) % 64);
        text = "one data bit of a flit";
      end
      1: begin
        fault_when[link] = ON_FLIT;
        fault_xor[link] = one << (64 + link % 24);
        text = "one header bit of a flit";
      end
      2: begin
        fault_when[link] = ON_FLIT;
        fault_xor[link] = one << (88 + link % 8);
        text = "one check bit of a flit";
      end
      3: begin
        fault_when[link] = ON_FLIT;
        fault_xor[link] = (one << link) | (one << (link + 40));
        ce = 0;
        ue = 1;
        text = "two data bits of a flit";
      end
      4: begin
        fault_when[link] = ON_FLIT;
        fault_xor[link] = (one << (88 + link % 8)) | (one << (88 + (link + 3) % 8));
        ce = 0;
        ue = 1;
        text = "two check bits of a flit";
      end
      5: begin
        fault_when[link] = ON_FLIT;
        fault_xor[link] = one << ((3 * link) % 88);
        fault_valid[link] = 0;
        ce = 0;
        ue = 1;
        text = "a corrected flit with valid 0";
      end
      6: begin
        fault_valid[link] = 1;
        text = "valid 1 on an idle word";
      end
      7: begin
        fault_when[link] = ON_FLIT;
        fault_valid[link] = 0;
        text = "valid 0 on a flit";
      end
      8: begin
        fault_when[link] = ON_FLIT;
        fault_down[link] = 1;
        text = "down 1 on a flit";
      end
      9: begin
        fault_down[link] = 1;
        text = "down 1 on an idle word";
      end
      10: begin
        fault_replace[link] = 1;
        fault_word[link] = DOWN_WORD;
        fault_xor[link] = one << ((7 + 4 * link) % 96);
        fault_down[link] = 1;
        text = "a near down word with down 1";
      end
      11: begin
        fault_replace[link] = 1;
        fault_word[link] = DOWN_WORD;
        text = "the down word with down 0";
      end
      12: begin
        fault_replace[link] = 1;
        fault_word[link] = DOWN_WORD;
        fault_xor[link] = one << ((11 + 4 * link) % 96);
        ce = 0;
        ue = 1;
        text = "a near down word with down 0";
      end
      CASE_IDLE_A: begin
        fault_when[link] = ON_IDLE_A;
        fault_xor[link] = one << ((idle_bit + 4 * link) % 96);
        text = "one bit of IDLE_A";
      end
      CASE_IDLE_B: begin
        fault_when[link] = ON_IDLE_B;
        fault_xor[link] = one << ((idle_bit + 29 + 4 * link) % 96);
        text = "one bit of IDLE_B";
      end
      15: begin
        fault_xor[link] = (one << (2 * link + 1)) | (one << (2 * link + 2));
        ce = 0;
        ue = 1;
        text = "two bits of an idle word";
      end
      16: begin
        fault_replace[link] = 1;
        ce = 0;
        ue = 1;
        text = "an all-zero word";
      end
      17: begin
        fault_replace[link] = 1;
        fault_valid[link] = 1;
        ce = 0;
        ue = 1;
        text = "an all-zero word with valid 1";
      end
      18: begin
        fault_replace[link] = 1;
        fault_word[link] = '1;
        ce = 0;
        ue = 1;
        text = "an all-one word";
      end
      19: begin
        fault_down[link] = 1;
        fault_cycles[link] = 4;
        ce = 4;
        text = "four cycles of down with idle words";
      end
      // every link takes its share of all two-bit patterns, one a cycle
      CASE_PAIRS: begin
        fault_when[link] = pair_word == 0 ? ON_IDLE_A : pair_word == 1 ? ON_IDLE_B : ON_IDLE;
        fault_replace[link] = pair_word >= 2;
        fault_word[link] = fixed_word(pair_word);
        fault_valid[link] = 0;
        fault_down[link] = pair_word == 2;
        fault_sweep[link] = 1;
        sweep_next[link] = link;
        fault_cycles[link] = (PAIRS - link + link_count - 1) / link_count;
        ce = 0;
        ue = fault_cycles[link];
        text = $sformatf("two bits of %s", fixed_name(pair_word));
      end
      default: begin
        fault_replace[link] = 1;
        fault_word[link] = DOWN_WORD;
        fault_down[link] = 1;
        fault_cycles[link] = 3;
        ce = 0;
        text = "three down cycles";
      end
    endcase
    case_ce[link] = ce;
    case_ue[link] = ue;
    case_text[link] = text;
  endfunction

  // one case on every far link at once
  task automatic error_case_all(int number);
    bit busy;
    for (int link = 0; link < link_count; link++) begin
      error_case(number, link);
      fault_on[link] = 1;
    end
    busy = 1;
    for (int i = 0; i < 2000 && busy; i++) begin
      wait_cycles(1);
      busy = 0;
      for (int link = 0; link < link_count; link++)
        busy |= fault_on[link];
    end
    for (int link = 0; link < link_count; link++) begin
      if (fault_on[link]) begin
        fault_on[link] = 0;
        fail($sformatf("bench could not place %s on link %0d", case_text[link], link));
      end else if (fault_ce[link] != case_ce[link] || fault_ue[link] != case_ue[link])
        fail($sformatf("bench case %s gives CE %0d UE %0d on link %0d, meant %0d %0d", case_text[link],
                       fault_ce[link], fault_ue[link], link, case_ce[link], case_ue[link]));
    end
    wait_cycles(12);
  endtask

  task automatic test_errors();
    int tag;
    set_traffic(MIXED, 25, 15);
    traffic_on = 1;
    wait_cycles(100);

    idle_bit = 33;
    for (int number = 0; number < ERROR_CASES; number++)
      error_case_all(number);

    // every bit of both idle words on every link
    for (idle_bit = 0; idle_bit < 96; idle_bit++) begin
      error_case_all(CASE_IDLE_A);
      error_case_all(CASE_IDLE_B);
    end

    // Every two-bit error on every fixed word, first through the receive
    // rules and then on the links. The errors come in most cycles, so
    // THRESHOLD 0 and DECAY 0 keep every lane active meanwhile.
    fixed_word_pairs();
    for (int t = 0; t < tile_count; t++)
      ring_issue(1, t, ERROR_LIMIT_ADDR, 32'h000, tag);
    apply_all();
    for (pair_word = 0; pair_word < FIXED_WORDS; pair_word++)
      error_case_all(CASE_PAIRS);
    for (int t = 0; t < tile_count; t++)
      ring_issue(1, t, ERROR_LIMIT_ADDR, 32'h210, tag);
    apply_all();

    wait_cycles(50);
    wait_all_active();
  endtask

  // A SEC-DED code detects every two-bit error, and a dead link layer
  // creates no flit.
  task automatic fixed_word_pairs();
    int kind;
    int ce;
    int ue;
    logic [87:0] flit;
    int flits;
    int others;
    for (int which = 0; which < FIXED_WORDS; which++) begin
      flits = 0;
      others = 0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        classify(fixed_word(which) ^ pair_mask(pair), 0, which == 2, kind, ce, ue, flit);
        if (kind == RX_FLIT)
          flits++;
        else if (kind != RX_NONE || ce != 0 || ue != 1)
          others++;
      end
      if (flits + others > 0)
        fail($sformatf("of %0d two-bit errors on %s, %0d give a flit and %0d no UE", PAIRS,
                       fixed_name(which), flits, others));
    end
  endtask

  // ------------------------------------------------------------------
  // Permanent faults
  // ------------------------------------------------------------------
  task automatic retired_by_fault(int link, int start, string what);
    for (int i = 0; i < 600 && !far_out_down[link]; i++)
      wait_cycles(1);
    if (!far_out_down[link])
      fail($sformatf("%s did not retire link %0d", what, link));
    else
      $display("bench: %s retired link %0d after %0d cycles", what, link, cycle - start);
  endtask

  task automatic test_faults();
    int start;
    int links [4];
    links = '{0, 4, 8, 13};

    // only the link with a stuck valid 0 carries flits
    far_profile[8] = MIXED;
    far_rate[8] = 50;
    traffic_on = 1;
    wait_cycles(50);

    foreach (links[i]) begin
      errors_exact[links[i]] = 0;
      error_floor[links[i]] = 16;
      fault_when[links[i]] = 0;
      fault_xor[links[i]] = '0;
      fault_set[links[i]] = '0;
      fault_replace[links[i]] = 0;
      fault_word[links[i]] = '0;
      fault_valid[links[i]] = -1;
      fault_down[links[i]] = -1;
      fault_cycles[links[i]] = -1;
    end
    fault_set[0] = 96'h1 << 17;
    fault_valid[4] = 1;
    fault_valid[8] = 0;
    fault_replace[13] = 1;
    fault_valid[13] = 0;
    fault_down[13] = 0;
    start = cycle;
    foreach (links[i])
      fault_on[links[i]] = 1;

    retired_by_fault(0, start, "a data wire stuck at 1 on an idle link");
    retired_by_fault(4, start, "valid stuck at 1 on an idle link");
    retired_by_fault(8, start, "valid stuck at 0 under traffic");
    retired_by_fault(13, start, "an all-zero dead link");
    wait_link_state(0, 6'h3D, 6'h02, 6'h00, 20);
    wait_link_state(1, 6'h37, 6'h08, 6'h00, 20);
    wait_link_state(2, 6'h1F, 6'h20, 6'h00, 20);
    wait_link_state(4, 6'h37, 6'h08, 6'h00, 20);
    wait_cycles(50);

    // repair and return
    foreach (links[i])
      fault_on[links[i]] = 0;
    wait_cycles(20);
    foreach (links[i])
      ring_write(links[i] / 3, LINK_ENABLE_ADDR, 32'h3F);
    apply_all();
    wait_all_active();

    set_traffic(MIXED, 20, 10);
    traffic_on = 1;
    wait_cycles(200);
    if (count_far_out[0] == 0)
      fail("no flit left on link_0_x_out after its return");

    decay_check();
  endtask

  // Each tile gets its own DECAY, so that every bit is 0 on some tile and
  // 1 on another. An error every 1.5 decay periods never lifts the level
  // above 1, and an error every 0.75 periods lifts it by one in three
  // periods. A slower decay therefore retires the first link, and a faster
  // one spares the second.
  task automatic decay_check();
    int decay [TILES];
    int retired_at [LINKS];
    int links [2];
    int window;
    decay = '{8, 7, 6, 5, 1, 2, 4, 3};
    traffic_on = 0;
    drain();

    for (int t = 0; t < tile_count; t++) begin
      int tag;
      ring_issue(1, t, ERROR_LIMIT_ADDR, {20'b0, 4'(decay[t]), 8'd3}, tag);
    end
    apply_all();

    // steady errors on y_far, rising errors on z_far
    window = 0;
    for (int t = 0; t < tile_count; t++) begin
      links = '{3 * t + 1, 3 * t + 2};
      foreach (links[i]) begin
        fault_defaults(links[i]);
        fault_xor[links[i]] = 96'h1 << ((17 + 5 * links[i]) % 96);
        fault_cycles[links[i]] = -1;
        retired_at[links[i]] = -1;
      end
      fault_period[links[0]] = decay[t] == 0 ? 1 : 3 << (decay[t] - 1);
      fault_period[links[1]] = decay[t] == 1 ? 1 : 3 << (decay[t] - 2);
      foreach (links[i])
        fault_on[links[i]] = 1;
      if (32 << decay[t] > window)
        window = 32 << decay[t];
    end

    for (int i = 0; i < window; i++) begin
      wait_cycles(1);
      for (int link = 0; link < link_count; link++)
        if (link % 3 != 0 && retired_at[link] < 0 && far_out_down[link])
          retired_at[link] = i;
    end
    for (int link = 0; link < link_count; link++)
      if (link % 3 != 0)
        fault_on[link] = 0;

    for (int t = 0; t < tile_count; t++) begin
      $display("bench: DECAY %0d on tile %0d, errors every %0d cycles retire after %0d, every %0d cycles after %0d",
               decay[t], t, fault_period[3 * t + 1], retired_at[3 * t + 1], fault_period[3 * t + 2],
               retired_at[3 * t + 2]);
      if (retired_at[3 * t + 1] >= 0)
        fail($sformatf("DECAY %0d: an error every %0d cycles retired %s", decay[t], fault_period[3 * t + 1],
                       port_name(3 * t + 1)));
      if (retired_at[3 * t + 2] < 0)
        fail($sformatf("DECAY %0d: an error every %0d cycles did not retire %s", decay[t], fault_period[3 * t + 2],
                       port_name(3 * t + 2)));
    end

    // return
    wait_cycles(20);
    for (int t = 0; t < tile_count; t++) begin
      int tag;
      ring_issue(1, t, LINK_ENABLE_ADDR, 32'h3F, tag);
    end
    apply_all();
    wait_all_active();
  endtask


  // ------------------------------------------------------------------
  // Retirement and return of links
  // ------------------------------------------------------------------
  task automatic expect_link_down(int link, int cycles);
    for (int i = 0; i < cycles; i++) begin
      if (!far_out_down[link] || far_out_word[link] != DOWN_WORD) begin
        fail($sformatf("%s not down while retired", port_name(link)));
        return;
      end
      wait_cycles(1);
    end
  endtask

  task automatic expect_link_idle(int link, int cycles);
    for (int i = 0; i < cycles; i++) begin
      if (far_out_down[link] || far_out_valid[link] ||
          (far_out_word[link] != IDLE_A_WORD && far_out_word[link] != IDLE_B_WORD)) begin
        fail($sformatf("%s does not send idle words while returning", port_name(link)));
        return;
      end
      wait_cycles(1);
    end
  endtask

  // an enable write and apply on one tile, with no lane remotely retired after it
  task automatic change_enable(int t, logic [5:0] enables, logic [5:0] active, logic [5:0] local_mask);
    ring_write(t, LINK_ENABLE_ADDR, {26'b0, enables});
    apply_tile(t);
    wait_link_state(t, active, local_mask, 6'h00, 20);
  endtask

  task automatic test_retire();
    int flits_before;
    set_traffic(MIXED, 30, 20);
    traffic_on = 1;
    wait_cycles(200);

    // far link retired by its enable, returned by a write
    ring_write(2, LINK_ENABLE_ADDR, 32'h37);
    apply_tile(2);
    wait_peer(7, PEER_REMOTE, 200);
    wait_link_state(2, 6'h37, 6'h08, 6'h00, 20);
    expect_link_down(7, 50);
    ring_write(2, LINK_ENABLE_ADDR, 32'h3F);
    apply_tile(2);
    wait_peer(7, PEER_ACTIVE, 400);
    wait_link_state(2, 6'h3F, 6'h00, 6'h00, 20);
    flits_before = count_far_out[7];
    wait_cycles(100);
    if (count_far_out[7] == flits_before)
      fail("no flit on link_2_y_out after its return");

    // far end goes through its own core reset
    peer_state[17] = PEER_DOWN;
    peer_hold_down[17] = 1;
    wait_link_state(5, 6'h1F, 6'h00, 6'h20, 20);
    expect_link_down(17, 40);

    // disabled while remotely retired
    change_enable(5, 6'h1F, 6'h1F, 6'h20);
    expect_link_down(17, 20);

    // Enabled again while the far end still sends DOWN. The end returns
    // and counts no down cycle before its first idle cycle.
    change_enable(5, 6'h3F, 6'h1F, 6'h00);
    expect_link_idle(17, 60);
    wait_link_state(5, 6'h1F, 6'h00, 6'h00, 1);

    // disabled while returning, then enabled again
    change_enable(5, 6'h1F, 6'h1F, 6'h20);
    expect_link_down(17, 20);
    change_enable(5, 6'h3F, 6'h1F, 6'h00);
    expect_link_idle(17, 20);

    // two idle words from the far end and then DOWN again
    peer_idle_burst[17] = 2;
    wait_link_state(5, 6'h1F, 6'h00, 6'h20, 20);
    expect_link_down(17, 20);

    peer_next_idle_b[17] = 0;
    peer_hold_down[17] = 0;
    wait_peer(17, PEER_ACTIVE, 400);
    wait_link_state(5, 6'h3F, 6'h00, 6'h00, 20);

    // near link between tiles 1 and 0
    ring_write(1, LINK_ENABLE_ADDR, 32'h3E);
    apply_tile(1);
    wait_link_state(1, 6'h3E, 6'h01, 6'h00, 20);
    wait_link_state(0, 6'h3E, 6'h00, 6'h01, 20);
    wait_cycles(50);
    ring_write(1, LINK_ENABLE_ADDR, 32'h3F);
    apply_tile(1);
    wait_link_state(1, 6'h3F, 6'h00, 6'h00, 20);
    wait_link_state(0, 6'h3F, 6'h00, 6'h00, 20);

    // near z link retired from the north end
    ring_write(5, LINK_ENABLE_ADDR, 32'h2F);
    apply_tile(5);
    wait_link_state(5, 6'h2F, 6'h10, 6'h00, 20);
    wait_link_state(2, 6'h2F, 6'h00, 6'h10, 20);
    wait_cycles(50);
    ring_write(5, LINK_ENABLE_ADDR, 32'h3F);
    apply_tile(5);
    wait_all_active();
    wait_cycles(100);

    // every near link from each end, under heavy traffic
    set_traffic(MIXED, 70, 50);
    near_retire(0);
    near_retire(1);
    set_traffic(MIXED, 30, 20);
    far_ends_down();
    wait_cycles(100);
  endtask

  // Every far end goes through its own core reset at once, so every far
  // lane retires remotely and answers with DOWN.
  task automatic far_ends_down();
    for (int link = 0; link < link_count; link++) begin
      peer_state[link] = PEER_DOWN;
      peer_hold_down[link] = 1;
    end
    for (int t = 0; t < tile_count; t++)
      wait_link_state(t, 6'h15, 6'h00, 6'h2A, 20);
    for (int link = 0; link < link_count; link++)
      if (!far_out_down[link] || far_out_word[link] != DOWN_WORD)
        fail($sformatf("%s not down with its far end down", port_name(link)));

    for (int link = 0; link < link_count; link++) begin
      peer_next_idle_b[link] = 0;
      peer_hold_down[link] = 0;
    end
    wait_all_active();
  endtask

  // Every tile of one parity retires its three near links, so each near
  // link has one end LOCAL and the other REMOTE. The enables are written
  // after an apply of COORD alone. Flits are lost only as the links
  // retire, so the DISCARD counts must not move while they return.
  task automatic near_retire(bit odd);
    logic [31:0] discards_before [TILES][LANES];
    int tag;
    for (int t = 0; t < tile_count; t++)
      if (even_tile(t) != odd)
        ring_issue(1, t, COORD_ADDR, {20'b0, tile_z[t], tile_y[t], tile_x[t]}, tag);
    apply_all();
    snapshot_all(0);
    for (int d = 0; d < dimension_count; d++) begin
      read_tiles(DISCARDS_ADDR + 2 * d);
      for (int t = 0; t < tile_count; t++)
        discards_before[t][2 * d] = tile_value[t];
    end

    for (int t = 0; t < tile_count; t++)
      if (even_tile(t) != odd)
        ring_issue(1, t, LINK_ENABLE_ADDR, 32'h2A, tag);
    apply_all();
    for (int t = 0; t < tile_count; t++)
      wait_link_state(t, 6'h2A, even_tile(t) != odd ? 6'h15 : 6'h00, even_tile(t) != odd ? 6'h00 : 6'h15, 20);
    wait_cycles(50);

    // the snapshot registers keep their copies while the retirements discard flits
    for (int d = 0; d < dimension_count; d++) begin
      read_tiles(DISCARDS_ADDR + 2 * d);
      for (int t = 0; t < tile_count; t++)
        if (tile_value[t] != discards_before[t][2 * d])
          fail($sformatf("tile %0d DISCARDS_%0d went from %0d to %0d with no snapshot", t, 2 * d,
                         discards_before[t][2 * d], tile_value[t]));
    end

    snapshot_all(0);
    for (int lane = 0; lane < lane_count; lane++) begin
      read_tiles(DISCARDS_ADDR + lane);
      for (int t = 0; t < tile_count; t++)
        discards_before[t][lane] = tile_value[t];
    end

    for (int t = 0; t < tile_count; t++)
      if (even_tile(t) != odd)
        ring_issue(1, t, LINK_ENABLE_ADDR, 32'h3F, tag);
    apply_all();
    wait_all_active();
    wait_cycles(200);

    snapshot_all(0);
    for (int lane = 0; lane < lane_count; lane++) begin
      read_tiles(DISCARDS_ADDR + lane);
      for (int t = 0; t < tile_count; t++)
        if (tile_value[t] != discards_before[t][lane])
          fail($sformatf("tile %0d DISCARDS_%0d went from %0d to %0d as the near links returned", t, lane,
                         discards_before[t][lane], tile_value[t]));
    end
  endtask

  // ------------------------------------------------------------------
  // Routes, latency and detours
  // ------------------------------------------------------------------
  task automatic test_routes();
    int tiles [2];
    tiles = '{0, 5};

    // lone flits from every far input of two opposite tiles
    foreach (tiles[i]) begin
      int t;
      int opposite;
      t = tiles[i];
      opposite = tile_at(tile_x[t] ^ 1, tile_y[t] ^ 1, tile_z[t] ^ 1);
      for (int d = 0; d < dimension_count; d++) begin
        int link;
        link = 3 * t + d;
        lone_flit(link, tile_dest[t], EXIT_EJECT + t, 1);
        lone_flit(link, tile_dest[opposite], EXIT_EJECT + opposite, 4);
        if (t != 0)
          continue;
        for (int d2 = 0; d2 < dimension_count; d2++) begin
          int c [3];
          int n;
          n = near_tile(t, d2);
          lone_flit(link, tile_dest[n], EXIT_EJECT + n, 2);
          lone_flit(link, through_dest(t, d2), 3 * n + d2, 2);
          if (d2 != d) begin
            c[0] = tile_x[t];
            c[1] = tile_y[t];
            c[2] = tile_z[t];
            c[d2] = (c[d2] - near_sign(t, d2) * int'($urandom_range(1, 7)) + 16) & 15;
            lone_flit(link, dest_of(c[0], c[1], c[2]), 3 * t + d2, 1);
          end
        end
      end
    end

    // lone injected flits
    begin
      int id;
      id = allocate(make_flit(next_id, 0, tile_dest[4], 77, 2'b01), 1, 3);
      ni_directed[3].push_back(id);
      wait_done(id, 200);
      if (record_exit_port[id] != EXIT_EJECT + 4 || record_exit_age[id] != 1)
        fail($sformatf("flit injected at tile 3 for tile 4 left on %s with age %0d",
                       port_name(record_exit_port[id]), record_exit_age[id]));
      id = allocate(make_flit(next_id, 1, through_dest(6, 0), 500, 2'b10), 1, 6);
      ni_directed[6].push_back(id);
      wait_done(id, 200);
      if (record_exit_port[id] != 3 * near_tile(6, 0) || record_exit_age[id] != 1)
        fail($sformatf("flit injected at tile 6 left on %s with age %0d",
                       port_name(record_exit_port[id]), record_exit_age[id]));
    end

    // one retired near link in each dimension, lone flits round it
    for (int d = 0; d < dimension_count; d++) begin
      int n;
      logic [5:0] lanes;
      n = near_tile(0, d);
      lanes = 6'h3F & ~(6'h1 << (2 * d));
      ring_write(0, LINK_ENABLE_ADDR, {26'b0, lanes});
      apply_tile(0);
      wait_cycles(40);
      for (int d2 = 0; d2 < dimension_count; d2++) begin
        detour_flit(d2, tile_dest[n]);
        detour_flit(3 * n + d2, tile_dest[0]);
      end
      detour_flit((d + 1) % 3, through_dest(0, d));
      ring_write(0, LINK_ENABLE_ADDR, 32'h3F);
      apply_tile(0);
      wait_all_active();
    end

    // one retired far link
    ring_write(0, LINK_ENABLE_ADDR, 32'h3D);
    apply_tile(0);
    wait_peer(0, PEER_REMOTE, 200);
    detour_flit(1, dest_of(1, 4, 6));
    detour_flit(2, dest_of(1, 4, 6));
    detour_flit(5, dest_of(1, 4, 6));
    ring_write(0, LINK_ENABLE_ADDR, 32'h3F);
    apply_tile(0);
    wait_all_active();

    // distance 8 at every tile in every dimension, from every far input
    for (int t = 0; t < tile_count; t++)
      for (int d = 0; d < dimension_count; d++)
        for (int source = 0; source < dimension_count; source++)
          routed_flit(3 * t + source, dest_moved(t, d, 8));

    // Route compute is defined from the tile's own coordinate alone, so
    // distance 8 is also tried from every own coordinate. Odd bases give
    // COORD values outside the parity rule of the block, which the lone
    // flits still route by.
    for (int base = 0; base < 16; base++) begin
      place_block(base);
      for (int t = 0; t < tile_count; t++)
        for (int d = 0; d < dimension_count; d++)
          routed_flit(3 * t + (d + 1) % 3, dest_moved(t, d, 8));
    end
    place_block(-1);

    // one retired link at a time: every near link, then every far link
    for (int t = 0; t < tile_count; t++)
      for (int d = 0; d < dimension_count; d++)
        if (even_tile(t))
          retired_routes(t, 2 * d);
    for (int t = 0; t < tile_count; t++)
      for (int d = 0; d < dimension_count; d++)
        retired_routes(t, 2 * d + 1);
  endtask

  // the block at base (b, b, b), or at its own base for -1
  task automatic place_block(int base);
    int tag;
    if (base < 0)
      block_coordinates(2, 4, 6);
    else
      block_coordinates(base, base, base);
    for (int t = 0; t < tile_count; t++)
      ring_issue(1, t, COORD_ADDR, {20'b0, tile_z[t], tile_y[t], tile_x[t]}, tag);
    apply_all();
  endtask

  function automatic logic [11:0] dest_moved(int t, int d, int distance);
    int c [3];
    c[0] = tile_x[t];
    c[1] = tile_y[t];
    c[2] = tile_z[t];
    c[d] = (c[d] + distance) & 15;
    return dest_of(c[0], c[1], c[2]);
  endfunction

  function automatic bit even_tile(int t);
    return (tile_x[t] + tile_y[t] + tile_z[t]) % 2 == 0;
  endfunction

  // lone flits from the far inputs of both ends of one retired link
  task automatic retired_routes(int t, int lane);
    int ends [2];
    int n;
    n = lane % 2 == 0 ? near_tile(t, lane / 2) : -1;
    ends = '{t, n};
    ring_write(t, LINK_ENABLE_ADDR, 32'h3F & ~(32'h1 << lane));
    apply_tile(t);
    tile_active[t][lane] = 0;
    wait_link_state(t, tile_active[t], 6'h1 << lane, 6'h00, 20);
    if (n >= 0) begin
      tile_active[n][lane] = 0;
      wait_link_state(n, tile_active[n], 6'h00, 6'h1 << lane, 20);
    end
    wait_cycles(20);

    foreach (ends[i]) begin
      int u;
      u = ends[i];
      if (u < 0)
        continue;
      for (int source = 0; source < dimension_count; source++) begin
        if (!tile_active[u][2 * source + 1])
          continue;
        for (int v = 0; v < tile_count; v++)
          if (v != u)
            routed_flit(3 * u + source, tile_dest[v]);
        for (int d = 0; d < dimension_count; d++) begin
          routed_flit(3 * u + source, dest_moved(u, d, $urandom_range(2, 7)));
          routed_flit(3 * u + source, dest_moved(u, d, $urandom_range(9, 14)));
        end
      end
    end

    ring_write(t, LINK_ENABLE_ADDR, 32'h3F);
    apply_tile(t);
    tile_active[t] = 6'h3F;
    if (n >= 0)
      tile_active[n] = 6'h3F;
    wait_all_active();
  endtask

  // ------------------------------------------------------------------
  // Age priority and saturation
  // ------------------------------------------------------------------
  // Two flits reach tile 0 on one edge and want only x_near. The winner
  // reaches tile 1 in two routers, the loser is deflected.
  task automatic contest(logic [11:0] dest_first, int age_first, logic [11:0] dest_second, int age_second,
                         bit first_wins);
    int first;
    int second;
    int winner;
    int loser;
    int due;
    due = cycle + 4;
    send_lone(0, dest_first, age_first, 0, due, first);
    send_lone(1, dest_second, age_second, 0, due, second);
    wait_done(first, 400);
    wait_done(second, 400);
    winner = first_wins ? first : second;
    loser = first_wins ? second : first;
    if (record_time[first] != record_time[second])
      fail("contest flits did not enter on one edge");
    if (record_exit_time[winner] - record_time[winner] != 10)
      fail($sformatf("flit for %h with age %0d lost to flit for %h with age %0d",
                     record_flit[winner][75:64], record_flit[winner][85:76],
                     record_flit[loser][75:64], record_flit[loser][85:76]));
    if (record_exit_time[loser] - record_time[loser] <= 10)
      fail($sformatf("flit for %h with age %0d was not deflected", record_flit[loser][75:64],
                     record_flit[loser][85:76]));
    $display("bench: contest %h/%0d against %h/%0d, loser took %0d cycles", record_flit[winner][75:64],
             record_flit[winner][85:76], record_flit[loser][75:64], record_flit[loser][85:76],
             record_exit_time[loser] - record_time[loser]);
    wait_cycles(10);
  endtask

  task automatic test_ages();
    logic [11:0] near_dest;
    logic [11:0] beyond;
    near_dest = tile_dest[1];
    beyond = through_dest(0, 0);

    for (int i = 0; i < four; i++) begin
      logic [11:0] first_dest;
      logic [11:0] second_dest;
      first_dest = i == 0 || i == 2 ? near_dest : beyond;
      second_dest = i == 0 || i == 2 ? beyond : near_dest;
      contest(first_dest, i < 2 ? 1023 : i == 2 ? 200 : 300, second_dest, i < 2 ? 1023 : i == 2 ? 300 : 200,
              i == 0 || i == 3);
    end

    lfsr_ages();

    // saturated and slowly ageing traffic
    forced_age = 1023;
    set_traffic(MIXED, 20, 0);
    traffic_on = 1;
    wait_cycles(150);
    forced_age = 700;
    wait_cycles(150);
    forced_age = -1;
    drain();
    snapshot_all(0);
    read_queues();
    for (int t = 0; t < two; t++)
      if (snap_max_age[t][9:0] != 1023)
        fail($sformatf("tile %0d MAX_AGE %0d after saturated flits", t, snap_max_age[t][9:0]));

    max_age_rounds();
  endtask

  function automatic logic [47:0] lfsr_step(logic [47:0] state);
    return {state[46:0], state[47] ^ state[46] ^ state[20] ^ state[19]};
  endfunction

  // The LFSR holds its reset value in the first cycle after the core
  // reset, which ends at the fifth edge after the release, and route
  // compute uses it in the cycle after the flit's DEC edge. A flit driven
  // in bench cycle c therefore meets the state c - release - 2 steps on.
  function automatic logic [47:0] lfsr_for_flit(int sent);
    logic [47:0] state;
    state = LFSR_SEED;
    for (int i = 0; i < sent - core_release_cycle - 2; i++)
      state = lfsr_step(state);
    return state;
  endfunction

  // An age of 600 rises only when the lane's seven LFSR bits are zero.
  // Every far input gets one flit in a cycle that meets a zero field and
  // one in the cycle after, each ejected at its own tile.
  task automatic lfsr_ages();
    int ids [TILES][2];
    int expected [2];
    int due;
    int lane;
    logic [47:0] state;
    for (int d = 0; d < dimension_count; d++) begin
      lane = 2 * d + 1;
      due = cycle + 20;
      state = lfsr_for_flit(due);
      while (state[7 * lane +: 7] != 0) begin
        state = lfsr_step(state);
        due++;
      end
      state = lfsr_step(state);
      expected[0] = 601;
      expected[1] = state[7 * lane +: 7] == 0 ? 601 : 600;

      for (int t = 0; t < tile_count; t++)
        for (int i = 0; i < two; i++)
          send_lone(3 * t + d, tile_dest[t], 600, 0, due + i, ids[t][i]);
      for (int t = 0; t < tile_count; t++)
        for (int i = 0; i < two; i++) begin
          wait_done(ids[t][i], 400);
          if (record_exit_port[ids[t][i]] != EXIT_EJECT + t || record_exit_age[ids[t][i]] != expected[i])
            fail($sformatf("flit aged 600 on lane %0d of tile %0d in cycle %0d left on %s with age %0d, expected %0d",
                           lane, t, due + i, port_name(record_exit_port[ids[t][i]]),
                           record_exit_age[ids[t][i]], expected[i]));
        end
      wait_cycles(4);
    end
  endtask

  task automatic check_max_age(int expected, string what);
    snapshot_all(1);
    read_tiles(MAX_AGE_ADDR);
    for (int t = 0; t < tile_count; t++)
      if (tile_value[t] != 32'(expected))
        fail($sformatf("tile %0d MAX_AGE %0d after %s, expected %0d", t, tile_value[t], what, expected));
  endtask

  // Each round gives every tile an age with one bit set and then that age
  // less one, so a wrong compare of any bit keeps the second or neither.
  // Ages from 511 on rise at random, so the top bit is seen with 511 and
  // then 1023.
  task automatic max_age_rounds();
    int ids [TILES][2];
    int ages [2];
    int count;
    int expected;
    snapshot_all(1);
    for (int number = 0; number < 10; number++) begin
      count = number == 0 ? 1 : 2;
      ages[0] = number == 9 ? 511 : 1 << number;
      ages[1] = number == 9 ? 1023 : (1 << number) - 1;
      expected = number == 9 ? 1023 : 1 << number;

      for (int t = 0; t < tile_count; t++)
        for (int i = 0; i < count; i++)
          send_lone(3 * t, tile_dest[t], ages[i] == 1023 ? 1023 : ages[i] - 1, 0, 0, ids[t][i]);
      for (int t = 0; t < tile_count; t++)
        for (int i = 0; i < count; i++)
          wait_done(ids[t][i], 200);
      wait_cycles(4);
      check_max_age(expected, $sformatf("%0d flits with outgoing ages %0d and %0d", count, ages[0], ages[1]));
    end

    // The highest age is taken from every input lane in turn. A flit
    // for a near lane enters at the far end of that near link, and its
    // age there is one lower.
    for (int lane = 0; lane < lane_count; lane++) begin
      int d;
      expected = 100 + 20 * lane;
      d = lane / 2;
      for (int t = 0; t < tile_count; t++)
        if (lane % 2 == 1)
          send_lone(3 * t + d, tile_dest[t], expected - 1, 0, 0, ids[t][0]);
        else
          send_lone(3 * near_partner(t, d) + d, tile_dest[t], expected - 2, 0, 0, ids[t][0]);
      for (int t = 0; t < tile_count; t++)
        wait_done(ids[t][0], 200);
      wait_cycles(4);
      check_max_age(expected, $sformatf("a flit on lane %0d with outgoing age %0d", lane, expected));
    end
    reset_counts();
  endtask


  // ------------------------------------------------------------------
  // Core reset alone
  // ------------------------------------------------------------------
  task automatic test_core_reset();
    logic [31:0] value;
    logic [31:0] control;
    int tag;
    set_traffic(MIXED, 40, 40);
    for (int t = 0; t < tile_count; t += 2)
      eject_mode[t] = 2;
    traffic_on = 1;
    wait_cycles(200);

    // in mid-traffic, with the ring running during the reset
    core_reset_assert();
    wait_cycles(20);
    ring_read(2, CONTROL_ADDR, value);
    if (value & CORE_READY)
      fail("CORE_READY set during core reset");
    ring_read(2, COORD_ADDR, value);
    if (value != {20'b0, tile_z[2], tile_y[2], tile_x[2]})
      fail($sformatf("COORD of tile 2 reads %h during core reset", value));
    core_reset_release(4, CONTROL_ADDR);
    ring_issue(1, 4, ERROR_LIMIT_ADDR, 32'hA11, tag);
    wait_core_ready();
    wait_all_active();
    ring_read(4, CONTROL_ADDR, control);
    ring_read(4, ERROR_LIMIT_ADDR, value);
    if (value != ((control & DROPPED_BIT) ? 32'hA10 : 32'hA11))
      fail($sformatf("ERROR_LIMIT of tile 4 reads %h with CONTROL %h after a write in the first cycle", value, control));
    apply_tile(4);
    wait_cycles(200);

    // in mid-apply
    core_reset_in_apply(32'hA12, 8);
    wait_core_ready();
    wait_control_clear(6, APPLY, "apply cut by a core reset");
    wait_all_active();
    ring_read(6, ERROR_LIMIT_ADDR, value);
    if (value != 32'hA12)
      fail($sformatf("ERROR_LIMIT of tile 6 reads %h after an apply cut by a core reset", value));
    wait_cycles(200);

    // an apply that reaches the tile during a core reset
    copy_waiting = 8'h40;
    core_reset_in_apply(32'hA10, 4);
    wait_hold_end(6);
    copy_waiting = '0;
    wait_core_ready();
    wait_control_clear(6, APPLY, "apply during a core reset");
    wait_all_active();
    wait_cycles(200);

    near_wait(0);
    near_wait(1);
    inject_across_resets();
    errors_in_wait();
  endtask

  // Errors received in WAIT count, and the return from WAIT keeps the
  // level, so every far link retires locally as it leaves WAIT. Only the
  // applied enable that ends LOCAL clears the level and brings it back.
  // DECAY 15 keeps the level for the whole case.
  task automatic errors_in_wait();
    int tag;
    set_traffic(MIXED, 20, 10);
    for (int t = 0; t < tile_count; t++)
      ring_issue(1, t, ERROR_LIMIT_ADDR, 32'hF04, tag);
    apply_all();
    core_reset_assert();
    wait_cycles(60);
    core_reset_release(5, LINK_STATE_ADDR);

    // The tiles leave reset at the fifth edge after the release and stay
    // in WAIT for 16 cycles, so eight errors from the seventh edge on are
    // all received in WAIT.
    wait_cycles(6);
    for (int link = 0; link < link_count; link++) begin
      fault_defaults(link);
      fault_when[link] = ON_EVERY;
      fault_xor[link] = 96'h1 << ((13 + 5 * link) % 96);
      fault_cycles[link] = 8;
      fault_on[link] = 1;
    end
    wait_core_ready();
    for (int t = 0; t < tile_count; t++)
      wait_link_state(t, 6'h15, 6'h2A, 6'h00, 20);
    for (int link = 0; link < link_count; link++)
      if (fault_on[link]) begin
        fault_on[link] = 0;
        fail($sformatf("bench could not place eight errors on link %0d", link));
      end

    for (int t = 0; t < tile_count; t++)
      ring_issue(1, t, LINK_ENABLE_ADDR, 32'h3F, tag);
    apply_all();
    wait_all_active();
    wait_cycles(100);
  endtask

  // Every queue is offered a new flit in every cycle across several core
  // resets, so a ready still 1 at the edge that resets the queues would
  // take a flit there. The queues must be open one edge earlier, or the
  // case tests nothing.
  task automatic inject_across_resets();
    set_traffic(MIXED, 10, 100);
    for (int t = 0; t < tile_count; t++) begin
      ni_profile[t] = THROUGH;
      eject_mode[t] = 0;
    end
    wait_cycles(100);
    for (int round = 0; round < 4; round++) begin
      inject_open_before_reset = '0;
      core_reset_assert();
      wait_cycles(10 + 5 * round);
      if (inject_open_before_reset != '1)
        fail($sformatf("queues %b open one edge before core reset %0d, all expected",
                       inject_open_before_reset, round));
      core_reset_release(round, CONTROL_ADDR);
      wait_core_ready();
      wait_all_active();
      wait_cycles(100);
    end
  endtask

  // ERROR_LIMIT apply on tile 6, cut by a core reset
  task automatic core_reset_in_apply(logic [31:0] error_limit, int ring_cycles);
    int tag;
    ring_issue(1, 6, ERROR_LIMIT_ADDR, error_limit, tag);
    ring_issue(1, 6, CONTROL_ADDR, APPLY, tag);
    for (int i = 0; i < 100 && ring_taken_cycle[tag] < 0; i++)
      @(posedge ring_clk);
    while (ring_cycle < ring_taken_cycle[tag] + ring_cycles)
      @(posedge ring_clk);
    core_reset_assert();
    wait_cycles(80);
    core_reset_release(6, CONTROL_ADDR);
  endtask

  // The request left high by the apply is taken as the full copy a
  // few cycles after the reset, so the far links of the tile leave WAIT
  // exactly when the 16-cycle hold ends.
  task automatic wait_hold_end(int t);
    int left [3];
    for (int d = 0; d < dimension_count; d++)
      left[d] = -1;
    for (int i = 0; i < 100; i++) begin
      @(negedge core_clk);
      for (int d = 0; d < dimension_count; d++)
        if (left[d] < 0 && !far_out_down[3 * t + d])
          left[d] = cycle - core_release_cycle;
    end
    for (int d = 0; d < dimension_count; d++) begin
      $display("bench: %s sends its first idle word %0d cycles after the core reset", port_name(3 * t + d), left[d]);
      if (left[d] < HOLD_RELEASE_CYCLES)
        fail($sformatf("%s left WAIT %0d cycles after the core reset, before the 16-cycle hold ended",
                       port_name(3 * t + d), left[d]));
    end
  endtask

  // Tiles of one parity keep their near links disabled across a core
  // reset. The other ends leave WAIT for RETURNING, receive only down
  // words and therefore stay there.
  task automatic near_wait(bit odd);
    int tag;
    for (int t = 0; t < tile_count; t++)
      if (even_tile(t) != odd)
        ring_issue(1, t, LINK_ENABLE_ADDR, 32'h2A, tag);
    apply_all();
    for (int t = 0; t < tile_count; t++)
      wait_link_state(t, 6'h2A, even_tile(t) != odd ? 6'h15 : 6'h00, even_tile(t) != odd ? 6'h00 : 6'h15, 20);

    core_reset_assert();
    wait_cycles(60);
    core_reset_release(odd ? 1 : 0, CONTROL_ADDR);
    wait_core_ready();
    wait_peers_active(600);
    for (int round = 0; round < two; round++) begin
      wait_cycles(300);
      for (int t = 0; t < tile_count; t++)
        wait_link_state(t, 6'h2A, even_tile(t) != odd ? 6'h15 : 6'h00, 6'h00, 1);
    end

    for (int t = 0; t < tile_count; t++)
      if (even_tile(t) != odd)
        ring_issue(1, t, LINK_ENABLE_ADDR, 32'h3F, tag);
    apply_all();
    wait_all_active();
    wait_cycles(200);
  endtask

  // ------------------------------------------------------------------
  // Ring reset alone
  // ------------------------------------------------------------------
  task automatic test_ring_reset();
    logic [31:0] value;
    int tag;
    int first;
    set_traffic(MIXED, 40, 40);
    traffic_on = 1;
    wait_cycles(200);

    // z_far retired on every tile, so that the applied enable is not the default
    for (int t = 0; t < tile_count; t++)
      ring_issue(1, t, LINK_ENABLE_ADDR, 32'h1F, tag);
    apply_all();
    for (int t = 0; t < tile_count; t++)
      wait_link_state(t, 6'h1F, 6'h20, 6'h00, 20);

    // shadows and written flags away from their defaults
    for (int t = 0; t < tile_count; t++) begin
      ring_issue(1, t, COORD_ADDR, 32'hABC, tag);
      ring_issue(1, t, LINK_ENABLE_ADDR, 32'h00, tag);
      ring_issue(1, t, ERROR_LIMIT_ADDR, 32'h301, tag);
    end
    ring_wait(tag, value);

    // in mid-traffic, with reads in flight
    for (int t = 4; t < TILES; t++)
      ring_issue(0, t, COORD_ADDR, 0, tag);
    repeat (3) @(posedge ring_clk);
    ring_reset_pulse(6, 3, COORD_ADDR, first);
    ring_wait(first, value);
    if (value != 0)
      fail($sformatf("COORD of tile 3 reads %h after a ring reset", value));
    for (int pass = 0; pass < two; pass++)
      for (int addr = COORD_ADDR; addr <= CONTROL_ADDR; addr++) begin
        read_tiles(addr);
        for (int t = 0; t < tile_count; t++)
          if (tile_value[t] != (addr == COORD_ADDR ? 32'h0 : register_default(t, addr)))
            fail($sformatf("register %h of tile %0d reads %h after a ring reset", addr, t, tile_value[t]));
      end
    wait_cycles(100);

    // One field applied after the ring reset, the others must stay. The
    // COORD shadow is now 0, so a copy of it would misroute the traffic.
    for (int t = 0; t < tile_count; t++)
      ring_issue(1, t, ERROR_LIMIT_ADDR, 32'hA40, tag);
    apply_all();
    wait_cycles(200);
    for (int t = 0; t < tile_count; t++)
      wait_link_state(t, 6'h1F, 6'h20, 6'h00, 2);

    // the enable alone
    for (int t = 0; t < tile_count; t++)
      ring_issue(1, t, LINK_ENABLE_ADDR, 32'h3F, tag);
    apply_all();
    wait_all_active();
    wait_cycles(200);

    // in mid-apply
    ring_issue(1, 6, COORD_ADDR, {20'b0, tile_z[6], tile_y[6], tile_x[6]}, tag);
    ring_issue(1, 6, CONTROL_ADDR, APPLY, tag);
    for (int i = 0; i < 100 && ring_taken_cycle[tag] < 0; i++)
      @(posedge ring_clk);
    while (ring_cycle < ring_taken_cycle[tag] + 8)
      @(posedge ring_clk);
    ring_reset_pulse(5, 6, CONTROL_ADDR, first);
    ring_wait(first, value);
    wait_control_clear(6, APPLY, "apply after a ring reset");
    wait_cycles(100);

    // The ERROR_LIMIT shadow is the default again, with THRESHOLD 16. An
    // apply of the enable alone must keep THRESHOLD 64, so a burst of 24
    // errors on every far link retires none of them.
    for (int t = 0; t < tile_count; t++)
      ring_issue(1, t, LINK_ENABLE_ADDR, 32'h3F, tag);
    apply_all();
    for (int link = 0; link < link_count; link++) begin
      fault_defaults(link);
      fault_replace[link] = 1;
      fault_cycles[link] = 24;
      fault_on[link] = 1;
    end
    wait_cycles(150);
    for (int link = 0; link < link_count; link++)
      if (fault_on[link]) begin
        fault_on[link] = 0;
        fail($sformatf("bench could not place 24 errors on link %0d", link));
      end
    wait_cycles(20);
    for (int t = 0; t < tile_count; t++)
      wait_link_state(t, 6'h3F, 6'h00, 6'h00, 2);
    ring_write(6, ERROR_LIMIT_ADDR, 32'hA33);
    apply_tile(6);
    wait_all_active();
    wait_cycles(200);

    commands_across_resets();
  endtask

  // Commands wait at the port in every ring cycle across several ring
  // resets, so a ready still 1 at the edge that resets the master would
  // take a command there. The port must be open one edge earlier, or the
  // case tests nothing.
  task automatic commands_across_resets();
    logic [31:0] value;
    int tag;
    for (int round = 0; round < 3; round++) begin
      for (int pass = 0; pass < two; pass++)
        for (int t = 0; t < tile_count; t++)
          ring_issue(0, t, COORD_ADDR, 0, tag);
      command_open_before_reset = 0;
      repeat (2) @(posedge ring_clk);
      ring_reset_pulse(4 + round, round, COORD_ADDR, tag);
      if (!command_open_before_reset)
        fail($sformatf("ring command port closed one edge before ring reset %0d", round));
      ring_wait(tag, value);
    end
  endtask

  // ------------------------------------------------------------------
  // Overflow queue full and drained
  // ------------------------------------------------------------------
  task automatic test_queue();
    int low_run;
    int backlog;
    int gaps;
    int last_exit;
    int active_cycle;
    logic [31:0] value;
    for (int t = 0; t < tile_count; t++) begin
      ni_profile[t] = FIXED;
      ni_fixed_dest[t] = dest_moved(t, 0, near_sign(t, 0) > 0 ? 14 : 2);
    end

    // no active link, so nothing can be injected
    for (int t = 0; t < tile_count; t++) begin
      int tag;
      ring_issue(1, t, LINK_ENABLE_ADDR, 32'h00, tag);
    end
    apply_all();
    for (int t = 0; t < tile_count; t++)
      wait_link_state(t, 6'h00, 6'h3F, 6'h00, 20);

    // Every queue is held at its own level, with many bits set. The tile
    // takes two flits first, which wait for a lane.
    ring_write(TOP_TARGET, CONTROL_ADDR, SNAPSHOT | CLEAR);
    wait_control_clear(TOP_TARGET, SNAPSHOT, "top snapshot");
    for (int t = 0; t < tile_count; t++)
      repeat (2) ni_directed[t].push_back(new_ni_flit(t));
    wait_cycles(40);
    for (int t = 0; t < tile_count; t++)
      repeat (37 + t) ni_directed[t].push_back(new_ni_flit(t));
    wait_cycles(120);
    ring_write(TOP_TARGET, CONTROL_ADDR, SNAPSHOT);
    wait_control_clear(TOP_TARGET, SNAPSHOT, "top snapshot");
    for (int t = 0; t < tile_count; t++) begin
      ring_read(TOP_TARGET, QUEUE_LEVEL_ADDR + t, value);
      if (value != {16'b0, 8'(37 + t), 8'(37 + t)})
        fail($sformatf("QUEUE_LEVEL_%0d %h after %0d flits with two waiting in the tile, expected level and highest %0d",
                       t, value, 39 + t, 37 + t));
    end

    // queue 0 full
    ni_rate[0] = 100;
    traffic_on = 1;
    low_run = 0;
    for (int i = 0; i < 500; i++) begin
      wait_cycles(1);
      low_run = ni_inject_ready[0] ? 0 : low_run + 1;
    end
    $display("bench: queue 0 took %0d flits, ready low for %0d cycles", count_accepted[0], low_run);
    if (low_run < 100)
      fail("ni_0_inject_ready did not stay low with the queue full");
    if (count_accepted[0] < 128 || count_accepted[0] > 133)
      fail($sformatf("queue 0 took %0d flits with nothing injected", count_accepted[0]));
    for (int t = 1; t < tile_count; t++)
      if (count_accepted[t] != 39 + t)
        fail($sformatf("queue %0d took %0d flits, given %0d", t, count_accepted[t], 39 + t));
    ring_write(TOP_TARGET, CONTROL_ADDR, SNAPSHOT);
    wait_control_clear(TOP_TARGET, SNAPSHOT, "top snapshot");
    ring_read(TOP_TARGET, QUEUE_LEVEL_ADDR, value);
    $display("bench: QUEUE_LEVEL_0 %h", value);
    if (value[7:0] < 128 || value[7:0] > 131 || value[15:8] < value[7:0])
      fail($sformatf("QUEUE_LEVEL_0 %h with the queue full", value));

    // drain while the network interface keeps sending
    ni_rate[0] = 60;
    for (int t = 0; t < tile_count; t++) begin
      int tag;
      ring_issue(1, t, LINK_ENABLE_ADDR, 32'h3F, tag);
    end
    apply_all();
    wait_all_active();
    active_cycle = cycle;
    gaps = 0;
    for (int i = 0; i < 3000; i++) begin
      wait_cycles(1);
      if (i == 400)
        ni_rate[0] = 0;
      backlog = count_accepted[0] - left_from_ni[0];
      if (cycle > active_cycle + 10 && backlog >= 8 && !far_out_valid[0])
        gaps++;
      if (i > 400 && backlog == 0 && ni_present[0] < 0)
        break;
    end
    if (gaps > 0)
      fail($sformatf("link_0_x_out idle in %0d cycles while queue 0 held flits", gaps));

    // order of injection, seen on the only productive output
    last_exit = -1;
    for (int id = 0; id < next_id; id++)
      if (record_kind[id] == 1 && record_state[id] == DONE && record_exit_port[id] == 0 && record_exit_age[id] == 0) begin
        if (record_exit_time[id] <= last_exit)
          fail($sformatf("flit %0d from ni_0 left out of order", id));
        last_exit = record_exit_time[id];
      end
  endtask

  // ------------------------------------------------------------------
  // Stalled ejection
  // ------------------------------------------------------------------
  task automatic test_eject_stall();
    int delivered;
    int held;
    logic [31:0] written;
    logic [31:0] value;
    set_traffic(MIXED, 20, 15);
    for (int d = 0; d < dimension_count; d++) begin
      far_profile[6 + d] = OWN_TILE;
      far_rate[6 + d] = 30;
    end
    for (int t = 0; t < tile_count; t++)
      eject_mode[t] = t == 2 ? 1 : 2;
    traffic_on = 1;
    wait_cycles(200);
    delivered = count_ejected[2];

    ring_write(2, CONTROL_ADDR, SNAPSHOT);
    wait_control_clear(2, SNAPSHOT, "snapshot");
    ring_read(2, EJECT_FLITS_ADDR, written);
    held = written - delivered;
    wait_cycles(100);
    ring_write(2, CONTROL_ADDR, SNAPSHOT);
    wait_control_clear(2, SNAPSHOT, "snapshot");
    ring_read(2, EJECT_FLITS_ADDR, value);
    $display("bench: tile 2 holds %0d ejected flits with ni_2_eject_ready low", held);
    if (value != written)
      fail($sformatf("tile 2 wrote %0d more flits into a full ejection buffer", value - written));
    if (held < 6 || held > 19)
      fail($sformatf("tile 2 holds %0d ejected flits, outside the depths allowed", held));
    if (count_ejected[2] != delivered)
      fail("ni_2_eject transferred with ready low");

    eject_mode[2] = 0;
    wait_cycles(150);
  endtask

  // read and write registers as configured by start_up
  function automatic logic [31:0] register_default(int t, int addr);
    case (addr)
      COORD_ADDR:       return {20'b0, tile_z[t], tile_y[t], tile_x[t]};
      LINK_ENABLE_ADDR: return 32'h3F;
      ERROR_LIMIT_ADDR: return 32'hA10;
      default:          return CORE_READY;
    endcase
  endfunction

  // a snapshot register of each target that is never 0 after its snapshot
  function automatic int snapshot_probe(int target);
    return target == TOP_TARGET ? QUEUE_FLITS_ADDR + 2 : CYCLES_ADDR;
  endfunction

  // ------------------------------------------------------------------
  // Ring accesses during traffic
  // ------------------------------------------------------------------
  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] control;
    logic [31:0] cycles_first;
    int ring_first;
    int tag;
    int tags [4];
    int during [TILES + 1];
    int status [TILES + 1];
    set_traffic(MIXED, 40, 30);
    traffic_on = 1;
    wait_cycles(100);

    // targets and addresses with nothing behind them
    for (int target = 9; target < 16; target++) begin
      ring_issue(0, target, CONTROL_ADDR, 0, tag);
      ring_issue(1, target, COORD_ADDR, 32'h5A5, tag);
    end
    ring_write(2, 8'h30, 32'hFFFF_FFFF);
    foreach (tags[i])
      ring_issue(0, 2, i == 0 ? 8'h05 : i == 1 ? 8'h30 : i == 2 ? 8'h22 : 8'hFF, 0, tags[i]);
    foreach (tags[i]) begin
      ring_wait(tags[i], value);
      if (value != 0)
        fail($sformatf("unused address of tile 2 reads %h", value));
    end

    // read and write registers, each read twice
    for (int pass = 0; pass < two; pass++)
      for (int addr = COORD_ADDR; addr <= CONTROL_ADDR; addr++) begin
        read_tiles(addr);
        for (int t = 0; t < tile_count; t++)
          if (tile_value[t] != register_default(t, addr))
            fail($sformatf("register %h of tile %0d reads %h in read %0d, expected %h", addr, t, tile_value[t],
                           pass + 1, register_default(t, addr)));
      end
    ring_write(5, ERROR_LIMIT_ADDR, 32'hFFFF_FA18);
    ring_read(5, ERROR_LIMIT_ADDR, value);
    if (value != 32'hA18)
      fail($sformatf("ERROR_LIMIT of tile 5 reads %h after a write of FFFFFA18", value));
    apply_tile(5);
    ring_write(5, CYCLES_ADDR, 32'h1234_5678);

    // a write during an apply
    ring_issue(1, 5, ERROR_LIMIT_ADDR, 32'hA19, tag);
    ring_issue(1, 5, CONTROL_ADDR, APPLY, tag);
    ring_issue(1, 5, ERROR_LIMIT_ADDR, 32'hA1A, tag);
    ring_wait(tag, value);
    wait_control_clear(5, APPLY, "apply");
    ring_read(5, CONTROL_ADDR, control);
    ring_read(5, ERROR_LIMIT_ADDR, value);
    $display("bench: write during an apply %s", (control & DROPPED_BIT) ? "dropped" : "taken");
    if (value != ((control & DROPPED_BIT) ? 32'hA19 : 32'hA1A))
      fail($sformatf("ERROR_LIMIT of tile 5 reads %h with CONTROL %h", value, control));
    apply_tile(5);

    // cycle count between two snapshots
    ring_issue(1, 0, CONTROL_ADDR, SNAPSHOT, tag);
    ring_wait(tag, value);
    ring_first = ring_taken_cycle[tag];
    wait_control_clear(0, SNAPSHOT, "snapshot");
    ring_read(0, CYCLES_ADDR, cycles_first);
    wait_cycles(300);
    ring_issue(1, 0, CONTROL_ADDR, SNAPSHOT, tag);
    ring_wait(tag, value);
    wait_control_clear(0, SNAPSHOT, "snapshot");
    ring_read(0, CYCLES_ADDR, value);
    begin
      real expected;
      expected = real'(ring_taken_cycle[tag] - ring_first) * ring_period_ns / core_period_ns;
      $display("bench: CYCLES advanced %0d over %.0f core cycles", value - cycles_first, expected);
      if (real'(value - cycles_first) < expected - 40.0 || real'(value - cycles_first) > expected + 40.0)
        fail($sformatf("CYCLES advanced %0d between snapshots %.0f core cycles apart", value - cycles_first, expected));
    end

    // A snapshot register read right behind the SNAPSHOT write reads 0.
    // The CONTROL read behind it shows that the snapshot was still running.
    for (int target = 0; target <= tile_count; target++) begin
      ring_issue(1, target, CONTROL_ADDR, SNAPSHOT, tag);
      ring_issue(0, target, snapshot_probe(target), 0, during[target]);
      ring_issue(0, target, CONTROL_ADDR, 0, status[target]);
    end
    for (int target = 0; target <= tile_count; target++) begin
      ring_wait(during[target], value);
      ring_wait(status[target], control);
      if (!control[1])
        fail($sformatf("snapshot of target %0d over before the next ring command", target));
      else if (value != 0)
        fail($sformatf("register %h of target %0d reads %h during its snapshot", snapshot_probe(target), target, value));
    end
    for (int round = 0; round < 40 && control[1]; round++) begin
      for (int target = 0; target <= tile_count; target++)
        ring_issue(0, target, CONTROL_ADDR, 0, status[target]);
      control = 0;
      for (int target = 0; target <= tile_count; target++) begin
        ring_wait(status[target], value);
        control |= value;
      end
    end
    if (control[1])
      fail("snapshot never finished");
    for (int target = 0; target <= tile_count; target++)
      ring_issue(0, target, snapshot_probe(target), 0, during[target]);
    for (int target = 0; target <= tile_count; target++) begin
      ring_wait(during[target], value);
      if (value == 0)
        fail($sformatf("register %h of target %0d reads 0 after its snapshot", snapshot_probe(target), target));
    end

    // counts against the bench, then cleared
    drain();
    snapshot_all(1);
    full_check = 0;
    check_counts(0, 0);
    full_check = 1;
    for (int t = 0; t < tile_count; t++)
      if (snap_queue_level[t][15:8] == 0 && count_accepted[t] != 0)
        fail($sformatf("QUEUE_LEVEL_%0d shows no highest level", t));
    reset_counts();
    traffic_on = 1;
    wait_cycles(300);
  endtask


  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------
  initial begin
    core_clk = 0;
    ring_clk = 0;
    core_rst_n = 0;
    ring_rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    ring_cmd_valid = 0;
    ring_cmd_write = 0;
    ring_cmd_target = '0;
    ring_cmd_addr = '0;
    ring_cmd_wdata = '0;
    ni_inject_valid = '0;
    ni_inject_flit = '0;
    ni_eject_ready = '1;
    tile_count = TILES;
    link_count = LINKS;
    lane_count = LANES;
    dimension_count = 3;
    two = 2;
    four = 4;
    far_in_valid = '0;
    far_in_down = '1;
    for (int link = 0; link < link_count; link++)
      far_in_word[link] = DOWN_WORD;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "sustained";
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    ring_period_ns = core_period_ns * 10.07;
    void'($urandom(seed));

    // block of tiles at base (2, 4, 6)
    block_coordinates(2, 4, 6);
    for (int t = 0; t < tile_count; t++) begin
      tile_active[t] = 6'h3F;
      ni_present[t] = -1;
    end
    build_code();
    forced_age = -1;
    copy_waiting = '0;
    for (int link = 0; link < link_count; link++) begin
      enter_returning(link);
      errors_exact[link] = 1;
      fault_valid[link] = -1;
      fault_down[link] = -1;
    end

    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(ring_period_ns * 0.37);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(core_period_ns * WATCHDOG_CYCLES);
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    $display("bench: test %s, core clock %.3f ns, ring clock %.3f ns", test_name, core_period_ns, ring_period_ns);
    saturation_fails = test_name == "sustained" || test_name == "virus";
    full_check = test_name == "errors" || test_name == "faults" || test_name == "retire" ||
                 test_name == "core_reset" || test_name == "ring_reset" || test_name == "ring";
    start_up(test_name == "errors" || test_name == "faults" ? 32'h210 : 0);
    case (test_name)
      "sustained":   test_sustained();
      "virus":       test_virus();
      "errors":      test_errors();
      "faults":      test_faults();
      "retire":      test_retire();
      "routes":      test_routes();
      "ages":        test_ages();
      "core_reset":  test_core_reset();
      "ring_reset":  test_ring_reset();
      "queue":       test_queue();
      "eject_stall": test_eject_stall();
      "ring":        test_ring();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
