// ------------------------------------------------------------------
// top_registers.sv   Queue level and flit snapshots of the top
// ------------------------------------------------------------------
module top_registers (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,

  // ring side
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  // queues, core side
  input  logic [7:0]  queue_flit_taken,
  input  logic [7:0]  queue_flit_sent
);

  localparam logic [7:0] ADDR_CONTROL = 8'h03;

  logic         snapshot_write;
  logic         snapshot_start;
  logic         snapshot_request;
  logic         snapshot_busy;
  logic         snapshot_held_reset;
  logic         snapshot_clear;
  logic         snapshot_acknowledge;
  logic         take;
  logic         restart;
  logic [63:0]  snapshot_level;
  logic [63:0]  snapshot_highest;
  logic [255:0] snapshot_flits;
  logic [4:0]   group;
  logic [2:0]   queue;
  logic [31:0]  snapshot_value;

  // snapshot request, ring side
  assign snapshot_write = access_valid & access_write & (access_addr == ADDR_CONTROL) & access_wdata[1];
  assign snapshot_start = snapshot_write & !snapshot_busy;

  handshake_request snapshot_handshake (
    .clk         (ring_clk),
    .rst_n       (ring_rst_n),
    .start       (snapshot_start),
    .acknowledge (snapshot_acknowledge),
    .request     (snapshot_request),
    .busy        (snapshot_busy),
    .complete    (),
    .held_reset  (snapshot_held_reset)
  );

  always_ff @(posedge ring_clk) begin
    if (snapshot_start)
      snapshot_clear <= access_wdata[2];
    else if (snapshot_held_reset)
      snapshot_clear <= 1'b0;
  end

  // snapshot acknowledge, core side
  handshake_acknowledge snapshot_answer (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .request     (snapshot_request),
    .acknowledge (snapshot_acknowledge),
    .take        (take)
  );

  assign restart = take & snapshot_clear;

  for (genvar t = 0; t < 8; t++) begin : queue_count
    logic [7:0] level_seen;
    logic [7:0] level;
    logic [7:0] highest;
    logic [7:0] highest_now;
    logic [7:0] level_held;
    logic [7:0] highest_held;
    logic       highest_clk;
    logic       level_snapshot_clk;

    // The top counts each queue's level itself, a cycle late, from the
    // queue's registered in and out transfers, and adds the transfers of
    // the last edge to give the queue's level of the same cycle. Only
    // the two transfer bits cross the strip, so the queue's own level
    // logic stays beside the queue and its inject port.
    always_ff @(posedge core_clk) begin
      if (!core_rst_n)
        level_seen <= 8'h00;
      else
        level_seen <= level;
    end

    assign level       = level_seen + 8'(queue_flit_taken[t]) - 8'(queue_flit_sent[t]);
    assign highest_now = (level > highest) ? level : highest;

    // flits taken
    snapshot_counter #(.WIDTH(32)) flit_counter (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .increment (queue_flit_taken[t]),
      .take      (take),
      .clear     (snapshot_clear),
      .snapshot  (snapshot_flits[32*t +: 32])
    );

    // highest level
    clock_gate highest_gate (
      .clk         (core_clk),
      .enable      ((level > highest) | restart | !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (highest_clk)
    );

    always_ff @(posedge highest_clk) begin
      if (!core_rst_n)
        highest <= 8'h00;
      else
        highest <= level;
    end

    // level snapshot
    clock_gate level_snapshot_gate (
      .clk         (core_clk),
      .enable      (take | !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (level_snapshot_clk)
    );

    always_ff @(posedge level_snapshot_clk) begin
      if (!core_rst_n) begin
        level_held   <= 8'h00;
        highest_held <= 8'h00;
      end else begin
        level_held   <= level;
        highest_held <= highest_now;
      end
    end

    assign snapshot_level[8*t +: 8]   = level_held;
    assign snapshot_highest[8*t +: 8] = highest_held;
  end

  // register read, snapshots zero while a snapshot is in progress
  assign group = access_addr[7:3];
  assign queue = access_addr[2:0];

  always_comb begin
    snapshot_value = 32'h0;
    if (group == 5'b00001)
      snapshot_value = {16'h0, snapshot_highest[8*queue +: 8], snapshot_level[8*queue +: 8]};
    else if (group == 5'b00010)
      snapshot_value = snapshot_flits[32*queue +: 32];
  end

  always_comb begin
    if (access_addr == ADDR_CONTROL)
      access_rdata = {30'h0, snapshot_busy, 1'b0};
    else if (snapshot_busy)
      access_rdata = 32'h0;
    else
      access_rdata = snapshot_value;
  end

endmodule
