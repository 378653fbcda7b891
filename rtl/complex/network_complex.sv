// ------------------------------------------------------------------
// network_complex.sv   Eight router tiles, queues, ring master and spine
// ------------------------------------------------------------------
module network_complex
  import router_pkg::*;
(
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic [76:0] scan_in,
  output logic [76:0] scan_out,

  // tile 0
  input  logic [95:0] link_0_x_in_word,
  input  logic        link_0_x_in_valid,
  input  logic        link_0_x_in_down,
  output logic [95:0] link_0_x_out_word,
  output logic        link_0_x_out_valid,
  output logic        link_0_x_out_down,
  input  logic [95:0] link_0_y_in_word,
  input  logic        link_0_y_in_valid,
  input  logic        link_0_y_in_down,
  output logic [95:0] link_0_y_out_word,
  output logic        link_0_y_out_valid,
  output logic        link_0_y_out_down,
  input  logic [95:0] link_0_z_in_word,
  input  logic        link_0_z_in_valid,
  input  logic        link_0_z_in_down,
  output logic [95:0] link_0_z_out_word,
  output logic        link_0_z_out_valid,
  output logic        link_0_z_out_down,
  input  logic [87:0] ni_0_inject_flit,
  input  logic        ni_0_inject_valid,
  output logic        ni_0_inject_ready,
  output logic [87:0] ni_0_eject_flit,
  output logic        ni_0_eject_valid,
  input  logic        ni_0_eject_ready,

  // tile 1
  input  logic [95:0] link_1_x_in_word,
  input  logic        link_1_x_in_valid,
  input  logic        link_1_x_in_down,
  output logic [95:0] link_1_x_out_word,
  output logic        link_1_x_out_valid,
  output logic        link_1_x_out_down,
  input  logic [95:0] link_1_y_in_word,
  input  logic        link_1_y_in_valid,
  input  logic        link_1_y_in_down,
  output logic [95:0] link_1_y_out_word,
  output logic        link_1_y_out_valid,
  output logic        link_1_y_out_down,
  input  logic [95:0] link_1_z_in_word,
  input  logic        link_1_z_in_valid,
  input  logic        link_1_z_in_down,
  output logic [95:0] link_1_z_out_word,
  output logic        link_1_z_out_valid,
  output logic        link_1_z_out_down,
  input  logic [87:0] ni_1_inject_flit,
  input  logic        ni_1_inject_valid,
  output logic        ni_1_inject_ready,
  output logic [87:0] ni_1_eject_flit,
  output logic        ni_1_eject_valid,
  input  logic        ni_1_eject_ready,

  // tile 2
  input  logic [95:0] link_2_x_in_word,
  input  logic        link_2_x_in_valid,
  input  logic        link_2_x_in_down,
  output logic [95:0] link_2_x_out_word,
  output logic        link_2_x_out_valid,
  output logic        link_2_x_out_down,
  input  logic [95:0] link_2_y_in_word,
  input  logic        link_2_y_in_valid,
  input  logic        link_2_y_in_down,
  output logic [95:0] link_2_y_out_word,
  output logic        link_2_y_out_valid,
  output logic        link_2_y_out_down,
  input  logic [95:0] link_2_z_in_word,
  input  logic        link_2_z_in_valid,
  input  logic        link_2_z_in_down,
  output logic [95:0] link_2_z_out_word,
  output logic        link_2_z_out_valid,
  output logic        link_2_z_out_down,
  input  logic [87:0] ni_2_inject_flit,
  input  logic        ni_2_inject_valid,
  output logic        ni_2_inject_ready,
  output logic [87:0] ni_2_eject_flit,
  output logic        ni_2_eject_valid,
  input  logic        ni_2_eject_ready,

  // tile 3
  input  logic [95:0] link_3_x_in_word,
  input  logic        link_3_x_in_valid,
  input  logic        link_3_x_in_down,
  output logic [95:0] link_3_x_out_word,
  output logic        link_3_x_out_valid,
  output logic        link_3_x_out_down,
  input  logic [95:0] link_3_y_in_word,
  input  logic        link_3_y_in_valid,
  input  logic        link_3_y_in_down,
  output logic [95:0] link_3_y_out_word,
  output logic        link_3_y_out_valid,
  output logic        link_3_y_out_down,
  input  logic [95:0] link_3_z_in_word,
  input  logic        link_3_z_in_valid,
  input  logic        link_3_z_in_down,
  output logic [95:0] link_3_z_out_word,
  output logic        link_3_z_out_valid,
  output logic        link_3_z_out_down,
  input  logic [87:0] ni_3_inject_flit,
  input  logic        ni_3_inject_valid,
  output logic        ni_3_inject_ready,
  output logic [87:0] ni_3_eject_flit,
  output logic        ni_3_eject_valid,
  input  logic        ni_3_eject_ready,

  // tile 4
  input  logic [95:0] link_4_x_in_word,
  input  logic        link_4_x_in_valid,
  input  logic        link_4_x_in_down,
  output logic [95:0] link_4_x_out_word,
  output logic        link_4_x_out_valid,
  output logic        link_4_x_out_down,
  input  logic [95:0] link_4_y_in_word,
  input  logic        link_4_y_in_valid,
  input  logic        link_4_y_in_down,
  output logic [95:0] link_4_y_out_word,
  output logic        link_4_y_out_valid,
  output logic        link_4_y_out_down,
  input  logic [95:0] link_4_z_in_word,
  input  logic        link_4_z_in_valid,
  input  logic        link_4_z_in_down,
  output logic [95:0] link_4_z_out_word,
  output logic        link_4_z_out_valid,
  output logic        link_4_z_out_down,
  input  logic [87:0] ni_4_inject_flit,
  input  logic        ni_4_inject_valid,
  output logic        ni_4_inject_ready,
  output logic [87:0] ni_4_eject_flit,
  output logic        ni_4_eject_valid,
  input  logic        ni_4_eject_ready,

  // tile 5
  input  logic [95:0] link_5_x_in_word,
  input  logic        link_5_x_in_valid,
  input  logic        link_5_x_in_down,
  output logic [95:0] link_5_x_out_word,
  output logic        link_5_x_out_valid,
  output logic        link_5_x_out_down,
  input  logic [95:0] link_5_y_in_word,
  input  logic        link_5_y_in_valid,
  input  logic        link_5_y_in_down,
  output logic [95:0] link_5_y_out_word,
  output logic        link_5_y_out_valid,
  output logic        link_5_y_out_down,
  input  logic [95:0] link_5_z_in_word,
  input  logic        link_5_z_in_valid,
  input  logic        link_5_z_in_down,
  output logic [95:0] link_5_z_out_word,
  output logic        link_5_z_out_valid,
  output logic        link_5_z_out_down,
  input  logic [87:0] ni_5_inject_flit,
  input  logic        ni_5_inject_valid,
  output logic        ni_5_inject_ready,
  output logic [87:0] ni_5_eject_flit,
  output logic        ni_5_eject_valid,
  input  logic        ni_5_eject_ready,

  // tile 6
  input  logic [95:0] link_6_x_in_word,
  input  logic        link_6_x_in_valid,
  input  logic        link_6_x_in_down,
  output logic [95:0] link_6_x_out_word,
  output logic        link_6_x_out_valid,
  output logic        link_6_x_out_down,
  input  logic [95:0] link_6_y_in_word,
  input  logic        link_6_y_in_valid,
  input  logic        link_6_y_in_down,
  output logic [95:0] link_6_y_out_word,
  output logic        link_6_y_out_valid,
  output logic        link_6_y_out_down,
  input  logic [95:0] link_6_z_in_word,
  input  logic        link_6_z_in_valid,
  input  logic        link_6_z_in_down,
  output logic [95:0] link_6_z_out_word,
  output logic        link_6_z_out_valid,
  output logic        link_6_z_out_down,
  input  logic [87:0] ni_6_inject_flit,
  input  logic        ni_6_inject_valid,
  output logic        ni_6_inject_ready,
  output logic [87:0] ni_6_eject_flit,
  output logic        ni_6_eject_valid,
  input  logic        ni_6_eject_ready,

  // tile 7
  input  logic [95:0] link_7_x_in_word,
  input  logic        link_7_x_in_valid,
  input  logic        link_7_x_in_down,
  output logic [95:0] link_7_x_out_word,
  output logic        link_7_x_out_valid,
  output logic        link_7_x_out_down,
  input  logic [95:0] link_7_y_in_word,
  input  logic        link_7_y_in_valid,
  input  logic        link_7_y_in_down,
  output logic [95:0] link_7_y_out_word,
  output logic        link_7_y_out_valid,
  output logic        link_7_y_out_down,
  input  logic [95:0] link_7_z_in_word,
  input  logic        link_7_z_in_valid,
  input  logic        link_7_z_in_down,
  output logic [95:0] link_7_z_out_word,
  output logic        link_7_z_out_valid,
  output logic        link_7_z_out_down,
  input  logic [87:0] ni_7_inject_flit,
  input  logic        ni_7_inject_valid,
  output logic        ni_7_inject_ready,
  output logic [87:0] ni_7_eject_flit,
  output logic        ni_7_eject_valid,
  input  logic        ni_7_eject_ready,

  // register ring
  input  logic        ring_cmd_valid,
  output logic        ring_cmd_ready,
  input  logic        ring_cmd_write,
  input  logic [3:0]  ring_cmd_target,
  input  logic [7:0]  ring_cmd_addr,
  input  logic [31:0] ring_cmd_wdata,
  output logic        ring_rsp_valid,
  output logic [31:0] ring_rsp_rdata
);

  localparam int TILES = 8;

  // per tile, dimension index 0 x, 1 y, 2 z
  logic [95:0]          far_in_word    [TILES][3];
  logic [2:0]           far_in_valid   [TILES];
  logic [2:0]           far_in_down    [TILES];
  logic [95:0]          far_out_word   [TILES][3];
  logic [2:0]           far_out_valid  [TILES];
  logic [2:0]           far_out_down   [TILES];
  logic [95:0]          near_out_word  [TILES][3];
  logic [2:0]           near_out_valid [TILES];
  logic [2:0]           near_out_down  [TILES];

  logic [FLIT_BITS-1:0] ni_inject_flit [TILES];
  logic [TILES-1:0]     ni_inject_valid;
  logic [TILES-1:0]     ni_inject_ready;
  logic [FLIT_BITS-1:0] ni_eject_flit  [TILES];
  logic [TILES-1:0]     ni_eject_valid;
  logic [TILES-1:0]     ni_eject_ready;

  logic [FLIT_BITS-1:0] inject_flit    [TILES];
  logic [TILES-1:0]     inject_valid;
  logic [TILES-1:0]     inject_ready;
  logic [FLIT_BITS-1:0] eject_flit     [TILES];
  logic [TILES-1:0]     eject_valid;
  logic [TILES-1:0]     eject_ready;

  logic [TILES-1:0]     queue_flit_taken;
  logic [TILES-1:0]     queue_flit_sent;

  // ring segment i enters tile i, segment TILES returns to the master
  logic [TILES:0]       ring_valid;
  logic [TILES:0]       ring_write;
  logic [3:0]           ring_hop       [TILES+1];
  logic [7:0]           ring_addr      [TILES+1];
  logic [31:0]          ring_data      [TILES+1];

  logic                 top_valid;
  logic                 top_write;
  logic [7:0]           top_addr;
  logic [31:0]          top_wdata;
  logic [31:0]          top_rdata;

  logic [2*TILES:0]     core_reset_n;
  logic [2*TILES:0]     core_early_n;
  logic [TILES:0]       ring_reset_n;
  logic [TILES:0]       ring_early_n;

  // tile 0 ports
  assign far_in_word[0][0]      = link_0_x_in_word;
  assign far_in_valid[0][0]     = link_0_x_in_valid;
  assign far_in_down[0][0]      = link_0_x_in_down;
  assign link_0_x_out_word      = far_out_word[0][0];
  assign link_0_x_out_valid     = far_out_valid[0][0];
  assign link_0_x_out_down      = far_out_down[0][0];
  assign far_in_word[0][1]      = link_0_y_in_word;
  assign far_in_valid[0][1]     = link_0_y_in_valid;
  assign far_in_down[0][1]      = link_0_y_in_down;
  assign link_0_y_out_word      = far_out_word[0][1];
  assign link_0_y_out_valid     = far_out_valid[0][1];
  assign link_0_y_out_down      = far_out_down[0][1];
  assign far_in_word[0][2]      = link_0_z_in_word;
  assign far_in_valid[0][2]     = link_0_z_in_valid;
  assign far_in_down[0][2]      = link_0_z_in_down;
  assign link_0_z_out_word      = far_out_word[0][2];
  assign link_0_z_out_valid     = far_out_valid[0][2];
  assign link_0_z_out_down      = far_out_down[0][2];
  assign ni_inject_flit[0]      = ni_0_inject_flit;
  assign ni_inject_valid[0]     = ni_0_inject_valid;
  assign ni_0_inject_ready      = ni_inject_ready[0];
  assign ni_0_eject_flit        = ni_eject_flit[0];
  assign ni_0_eject_valid       = ni_eject_valid[0];
  assign ni_eject_ready[0]      = ni_0_eject_ready;

  // tile 1 ports
  assign far_in_word[1][0]      = link_1_x_in_word;
  assign far_in_valid[1][0]     = link_1_x_in_valid;
  assign far_in_down[1][0]      = link_1_x_in_down;
  assign link_1_x_out_word      = far_out_word[1][0];
  assign link_1_x_out_valid     = far_out_valid[1][0];
  assign link_1_x_out_down      = far_out_down[1][0];
  assign far_in_word[1][1]      = link_1_y_in_word;
  assign far_in_valid[1][1]     = link_1_y_in_valid;
  assign far_in_down[1][1]      = link_1_y_in_down;
  assign link_1_y_out_word      = far_out_word[1][1];
  assign link_1_y_out_valid     = far_out_valid[1][1];
  assign link_1_y_out_down      = far_out_down[1][1];
  assign far_in_word[1][2]      = link_1_z_in_word;
  assign far_in_valid[1][2]     = link_1_z_in_valid;
  assign far_in_down[1][2]      = link_1_z_in_down;
  assign link_1_z_out_word      = far_out_word[1][2];
  assign link_1_z_out_valid     = far_out_valid[1][2];
  assign link_1_z_out_down      = far_out_down[1][2];
  assign ni_inject_flit[1]      = ni_1_inject_flit;
  assign ni_inject_valid[1]     = ni_1_inject_valid;
  assign ni_1_inject_ready      = ni_inject_ready[1];
  assign ni_1_eject_flit        = ni_eject_flit[1];
  assign ni_1_eject_valid       = ni_eject_valid[1];
  assign ni_eject_ready[1]      = ni_1_eject_ready;

  // tile 2 ports
  assign far_in_word[2][0]      = link_2_x_in_word;
  assign far_in_valid[2][0]     = link_2_x_in_valid;
  assign far_in_down[2][0]      = link_2_x_in_down;
  assign link_2_x_out_word      = far_out_word[2][0];
  assign link_2_x_out_valid     = far_out_valid[2][0];
  assign link_2_x_out_down      = far_out_down[2][0];
  assign far_in_word[2][1]      = link_2_y_in_word;
  assign far_in_valid[2][1]     = link_2_y_in_valid;
  assign far_in_down[2][1]      = link_2_y_in_down;
  assign link_2_y_out_word      = far_out_word[2][1];
  assign link_2_y_out_valid     = far_out_valid[2][1];
  assign link_2_y_out_down      = far_out_down[2][1];
  assign far_in_word[2][2]      = link_2_z_in_word;
  assign far_in_valid[2][2]     = link_2_z_in_valid;
  assign far_in_down[2][2]      = link_2_z_in_down;
  assign link_2_z_out_word      = far_out_word[2][2];
  assign link_2_z_out_valid     = far_out_valid[2][2];
  assign link_2_z_out_down      = far_out_down[2][2];
  assign ni_inject_flit[2]      = ni_2_inject_flit;
  assign ni_inject_valid[2]     = ni_2_inject_valid;
  assign ni_2_inject_ready      = ni_inject_ready[2];
  assign ni_2_eject_flit        = ni_eject_flit[2];
  assign ni_2_eject_valid       = ni_eject_valid[2];
  assign ni_eject_ready[2]      = ni_2_eject_ready;

  // tile 3 ports
  assign far_in_word[3][0]      = link_3_x_in_word;
  assign far_in_valid[3][0]     = link_3_x_in_valid;
  assign far_in_down[3][0]      = link_3_x_in_down;
  assign link_3_x_out_word      = far_out_word[3][0];
  assign link_3_x_out_valid     = far_out_valid[3][0];
  assign link_3_x_out_down      = far_out_down[3][0];
  assign far_in_word[3][1]      = link_3_y_in_word;
  assign far_in_valid[3][1]     = link_3_y_in_valid;
  assign far_in_down[3][1]      = link_3_y_in_down;
  assign link_3_y_out_word      = far_out_word[3][1];
  assign link_3_y_out_valid     = far_out_valid[3][1];
  assign link_3_y_out_down      = far_out_down[3][1];
  assign far_in_word[3][2]      = link_3_z_in_word;
  assign far_in_valid[3][2]     = link_3_z_in_valid;
  assign far_in_down[3][2]      = link_3_z_in_down;
  assign link_3_z_out_word      = far_out_word[3][2];
  assign link_3_z_out_valid     = far_out_valid[3][2];
  assign link_3_z_out_down      = far_out_down[3][2];
  assign ni_inject_flit[3]      = ni_3_inject_flit;
  assign ni_inject_valid[3]     = ni_3_inject_valid;
  assign ni_3_inject_ready      = ni_inject_ready[3];
  assign ni_3_eject_flit        = ni_eject_flit[3];
  assign ni_3_eject_valid       = ni_eject_valid[3];
  assign ni_eject_ready[3]      = ni_3_eject_ready;

  // tile 4 ports
  assign far_in_word[4][0]      = link_4_x_in_word;
  assign far_in_valid[4][0]     = link_4_x_in_valid;
  assign far_in_down[4][0]      = link_4_x_in_down;
  assign link_4_x_out_word      = far_out_word[4][0];
  assign link_4_x_out_valid     = far_out_valid[4][0];
  assign link_4_x_out_down      = far_out_down[4][0];
  assign far_in_word[4][1]      = link_4_y_in_word;
  assign far_in_valid[4][1]     = link_4_y_in_valid;
  assign far_in_down[4][1]      = link_4_y_in_down;
  assign link_4_y_out_word      = far_out_word[4][1];
  assign link_4_y_out_valid     = far_out_valid[4][1];
  assign link_4_y_out_down      = far_out_down[4][1];
  assign far_in_word[4][2]      = link_4_z_in_word;
  assign far_in_valid[4][2]     = link_4_z_in_valid;
  assign far_in_down[4][2]      = link_4_z_in_down;
  assign link_4_z_out_word      = far_out_word[4][2];
  assign link_4_z_out_valid     = far_out_valid[4][2];
  assign link_4_z_out_down      = far_out_down[4][2];
  assign ni_inject_flit[4]      = ni_4_inject_flit;
  assign ni_inject_valid[4]     = ni_4_inject_valid;
  assign ni_4_inject_ready      = ni_inject_ready[4];
  assign ni_4_eject_flit        = ni_eject_flit[4];
  assign ni_4_eject_valid       = ni_eject_valid[4];
  assign ni_eject_ready[4]      = ni_4_eject_ready;

  // tile 5 ports
  assign far_in_word[5][0]      = link_5_x_in_word;
  assign far_in_valid[5][0]     = link_5_x_in_valid;
  assign far_in_down[5][0]      = link_5_x_in_down;
  assign link_5_x_out_word      = far_out_word[5][0];
  assign link_5_x_out_valid     = far_out_valid[5][0];
  assign link_5_x_out_down      = far_out_down[5][0];
  assign far_in_word[5][1]      = link_5_y_in_word;
  assign far_in_valid[5][1]     = link_5_y_in_valid;
  assign far_in_down[5][1]      = link_5_y_in_down;
  assign link_5_y_out_word      = far_out_word[5][1];
  assign link_5_y_out_valid     = far_out_valid[5][1];
  assign link_5_y_out_down      = far_out_down[5][1];
  assign far_in_word[5][2]      = link_5_z_in_word;
  assign far_in_valid[5][2]     = link_5_z_in_valid;
  assign far_in_down[5][2]      = link_5_z_in_down;
  assign link_5_z_out_word      = far_out_word[5][2];
  assign link_5_z_out_valid     = far_out_valid[5][2];
  assign link_5_z_out_down      = far_out_down[5][2];
  assign ni_inject_flit[5]      = ni_5_inject_flit;
  assign ni_inject_valid[5]     = ni_5_inject_valid;
  assign ni_5_inject_ready      = ni_inject_ready[5];
  assign ni_5_eject_flit        = ni_eject_flit[5];
  assign ni_5_eject_valid       = ni_eject_valid[5];
  assign ni_eject_ready[5]      = ni_5_eject_ready;

  // tile 6 ports
  assign far_in_word[6][0]      = link_6_x_in_word;
  assign far_in_valid[6][0]     = link_6_x_in_valid;
  assign far_in_down[6][0]      = link_6_x_in_down;
  assign link_6_x_out_word      = far_out_word[6][0];
  assign link_6_x_out_valid     = far_out_valid[6][0];
  assign link_6_x_out_down      = far_out_down[6][0];
  assign far_in_word[6][1]      = link_6_y_in_word;
  assign far_in_valid[6][1]     = link_6_y_in_valid;
  assign far_in_down[6][1]      = link_6_y_in_down;
  assign link_6_y_out_word      = far_out_word[6][1];
  assign link_6_y_out_valid     = far_out_valid[6][1];
  assign link_6_y_out_down      = far_out_down[6][1];
  assign far_in_word[6][2]      = link_6_z_in_word;
  assign far_in_valid[6][2]     = link_6_z_in_valid;
  assign far_in_down[6][2]      = link_6_z_in_down;
  assign link_6_z_out_word      = far_out_word[6][2];
  assign link_6_z_out_valid     = far_out_valid[6][2];
  assign link_6_z_out_down      = far_out_down[6][2];
  assign ni_inject_flit[6]      = ni_6_inject_flit;
  assign ni_inject_valid[6]     = ni_6_inject_valid;
  assign ni_6_inject_ready      = ni_inject_ready[6];
  assign ni_6_eject_flit        = ni_eject_flit[6];
  assign ni_6_eject_valid       = ni_eject_valid[6];
  assign ni_eject_ready[6]      = ni_6_eject_ready;

  // tile 7 ports
  assign far_in_word[7][0]      = link_7_x_in_word;
  assign far_in_valid[7][0]     = link_7_x_in_valid;
  assign far_in_down[7][0]      = link_7_x_in_down;
  assign link_7_x_out_word      = far_out_word[7][0];
  assign link_7_x_out_valid     = far_out_valid[7][0];
  assign link_7_x_out_down      = far_out_down[7][0];
  assign far_in_word[7][1]      = link_7_y_in_word;
  assign far_in_valid[7][1]     = link_7_y_in_valid;
  assign far_in_down[7][1]      = link_7_y_in_down;
  assign link_7_y_out_word      = far_out_word[7][1];
  assign link_7_y_out_valid     = far_out_valid[7][1];
  assign link_7_y_out_down      = far_out_down[7][1];
  assign far_in_word[7][2]      = link_7_z_in_word;
  assign far_in_valid[7][2]     = link_7_z_in_valid;
  assign far_in_down[7][2]      = link_7_z_in_down;
  assign link_7_z_out_word      = far_out_word[7][2];
  assign link_7_z_out_valid     = far_out_valid[7][2];
  assign link_7_z_out_down      = far_out_down[7][2];
  assign ni_inject_flit[7]      = ni_7_inject_flit;
  assign ni_inject_valid[7]     = ni_7_inject_valid;
  assign ni_7_inject_ready      = ni_inject_ready[7];
  assign ni_7_eject_flit        = ni_eject_flit[7];
  assign ni_7_eject_valid       = ni_eject_valid[7];
  assign ni_eject_ready[7]      = ni_7_eject_ready;

  // resets
  // Core reset targets 0 to 7 are the tiles, 8 to 15 the queue and eject
  // stage of each tile, and 16 the top registers. Ring reset target 8 is
  // the master and the top registers.
  reset_pipeline #(
    .TARGETS (2 * TILES + 1)
  ) core_reset (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_n),
    .early_out_n (core_early_n)
  );

  reset_pipeline #(
    .TARGETS (TILES + 1)
  ) ring_reset (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .reset_out_n (ring_reset_n),
    .early_out_n (ring_early_n)
  );

  // tiles
  for (genvar t = 0; t < TILES; t++) begin : tile
    localparam int X_PARTNER = t ^ 1;
    localparam int Y_PARTNER = t ^ 3;
    localparam int Z_PARTNER = TILES - 1 - t;

    router_tile router (
      .core_clk         (core_clk),
      .ring_clk         (ring_clk),
      .core_rst_n       (core_reset_n[t]),
      .ring_rst_n       (ring_reset_n[t]),
      .scan_en          (scan_en),
      .scan_in          (scan_in[9*t +: 9]),
      .scan_out         (scan_out[9*t +: 9]),
      .x_near_in_word   (near_out_word[X_PARTNER][0]),
      .x_near_in_valid  (near_out_valid[X_PARTNER][0]),
      .x_near_in_down   (near_out_down[X_PARTNER][0]),
      .x_near_out_word  (near_out_word[t][0]),
      .x_near_out_valid (near_out_valid[t][0]),
      .x_near_out_down  (near_out_down[t][0]),
      .x_far_in_word    (far_in_word[t][0]),
      .x_far_in_valid   (far_in_valid[t][0]),
      .x_far_in_down    (far_in_down[t][0]),
      .x_far_out_word   (far_out_word[t][0]),
      .x_far_out_valid  (far_out_valid[t][0]),
      .x_far_out_down   (far_out_down[t][0]),
      .y_near_in_word   (near_out_word[Y_PARTNER][1]),
      .y_near_in_valid  (near_out_valid[Y_PARTNER][1]),
      .y_near_in_down   (near_out_down[Y_PARTNER][1]),
      .y_near_out_word  (near_out_word[t][1]),
      .y_near_out_valid (near_out_valid[t][1]),
      .y_near_out_down  (near_out_down[t][1]),
      .y_far_in_word    (far_in_word[t][1]),
      .y_far_in_valid   (far_in_valid[t][1]),
      .y_far_in_down    (far_in_down[t][1]),
      .y_far_out_word   (far_out_word[t][1]),
      .y_far_out_valid  (far_out_valid[t][1]),
      .y_far_out_down   (far_out_down[t][1]),
      .z_near_in_word   (near_out_word[Z_PARTNER][2]),
      .z_near_in_valid  (near_out_valid[Z_PARTNER][2]),
      .z_near_in_down   (near_out_down[Z_PARTNER][2]),
      .z_near_out_word  (near_out_word[t][2]),
      .z_near_out_valid (near_out_valid[t][2]),
      .z_near_out_down  (near_out_down[t][2]),
      .z_far_in_word    (far_in_word[t][2]),
      .z_far_in_valid   (far_in_valid[t][2]),
      .z_far_in_down    (far_in_down[t][2]),
      .z_far_out_word   (far_out_word[t][2]),
      .z_far_out_valid  (far_out_valid[t][2]),
      .z_far_out_down   (far_out_down[t][2]),
      .inject_flit      (inject_flit[t]),
      .inject_valid     (inject_valid[t]),
      .inject_ready     (inject_ready[t]),
      .eject_flit       (eject_flit[t]),
      .eject_valid      (eject_valid[t]),
      .eject_ready      (eject_ready[t]),
      .ring_in_valid    (ring_valid[t]),
      .ring_in_write    (ring_write[t]),
      .ring_in_hop      (ring_hop[t]),
      .ring_in_addr     (ring_addr[t]),
      .ring_in_data     (ring_data[t]),
      .ring_out_valid   (ring_valid[t+1]),
      .ring_out_write   (ring_write[t+1]),
      .ring_out_hop     (ring_hop[t+1]),
      .ring_out_addr    (ring_addr[t+1]),
      .ring_out_data    (ring_data[t+1])
    );

    overflow_queue queue (
      .clk         (core_clk),
      .rst_n       (core_reset_n[TILES+t]),
      .ready_rst_n (core_early_n[TILES+t]),
      .scan_en     (scan_en),
      .in_flit     (ni_inject_flit[t]),
      .in_valid    (ni_inject_valid[t]),
      .in_ready    (ni_inject_ready[t]),
      .out_flit    (inject_flit[t]),
      .out_valid   (inject_valid[t]),
      .out_ready   (inject_ready[t]),
      .level       (),
      .flit_taken  (queue_flit_taken[t]),
      .flit_sent   (queue_flit_sent[t])
    );

    eject_stage eject (
      .clk       (core_clk),
      .rst_n     (core_reset_n[TILES+t]),
      .in_flit   (eject_flit[t]),
      .in_valid  (eject_valid[t]),
      .in_ready  (eject_ready[t]),
      .out_flit  (ni_eject_flit[t]),
      .out_valid (ni_eject_valid[t]),
      .out_ready (ni_eject_ready[t])
    );
  end

  // ring master and top registers
  ring_master master (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n[TILES]),
    .ready_rst_n    (ring_early_n[TILES]),
    .cmd_valid      (ring_cmd_valid),
    .cmd_ready      (ring_cmd_ready),
    .cmd_write      (ring_cmd_write),
    .cmd_target     (ring_cmd_target),
    .cmd_addr       (ring_cmd_addr),
    .cmd_wdata      (ring_cmd_wdata),
    .rsp_valid      (ring_rsp_valid),
    .rsp_rdata      (ring_rsp_rdata),
    .ring_out_valid (ring_valid[0]),
    .ring_out_write (ring_write[0]),
    .ring_out_hop   (ring_hop[0]),
    .ring_out_addr  (ring_addr[0]),
    .ring_out_data  (ring_data[0]),
    .ring_in_valid  (ring_valid[TILES]),
    .ring_in_write  (ring_write[TILES]),
    .ring_in_hop    (ring_hop[TILES]),
    .ring_in_addr   (ring_addr[TILES]),
    .ring_in_data   (ring_data[TILES]),
    .top_valid      (top_valid),
    .top_write      (top_write),
    .top_addr       (top_addr),
    .top_wdata      (top_wdata),
    .top_rdata      (top_rdata)
  );

  top_registers registers (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_reset_n[2*TILES]),
    .ring_rst_n       (ring_reset_n[TILES]),
    .scan_en          (scan_en),
    .access_valid     (top_valid),
    .access_write     (top_write),
    .access_addr      (top_addr),
    .access_wdata     (top_wdata),
    .access_rdata     (top_rdata),
    .queue_flit_taken (queue_flit_taken),
    .queue_flit_sent  (queue_flit_sent)
  );

  // top chains are stitched after placement
  assign scan_out[76:72] = '0;

endmodule
