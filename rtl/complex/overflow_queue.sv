// ------------------------------------------------------------------
// overflow_queue.sv   Injection overflow queue with SRAM and prefetch
// ------------------------------------------------------------------
module overflow_queue
  import router_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ready_rst_n,
  input  logic                 scan_en,
  input  logic [FLIT_BITS-1:0] in_flit,
  input  logic                 in_valid,
  output logic                 in_ready,
  output logic [FLIT_BITS-1:0] out_flit,
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [7:0]           level,
  output logic                 flit_taken,
  output logic                 flit_sent
);

  localparam int RAM_DEPTH      = 128;
  localparam int PREFETCH_DEPTH = 3;
  localparam int CAPACITY       = RAM_DEPTH + PREFETCH_DEPTH;

  logic                 online;
  logic [7:0]           level_next;
  logic                 held_valid;
  logic [FLIT_BITS-1:0] held_flit;
  logic [6:0]           write_pointer;
  logic [6:0]           read_pointer;
  logic [7:0]           ram_count;
  logic                 read_pending;
  logic [FLIT_BITS-1:0] ram_read_data;
  logic [2:0]           prefetch_valid;
  logic [FLIT_BITS-1:0] prefetch_flit [PREFETCH_DEPTH];

  logic                 in_fire;
  logic                 out_fire;
  logic                 ram_empty;
  logic                 prefetch_reserved;
  logic                 prefetch_room;
  logic                 bypass;
  logic                 ram_write;
  logic                 ram_read;
  logic                 push;
  logic [FLIT_BITS-1:0] push_flit;
  logic [2:0]           valid_after_pop;
  logic [2:0]           push_slot;
  logic [2:0]           shift_slot;
  logic [2:0]           load_slot;
  logic [2:0]           slot_clk;
  logic [FLIT_BITS-1:0] slot_next [PREFETCH_DEPTH];
  logic                 at_capacity;
  logic                 below_capacity;
  logic                 ready_next;

  assign in_fire  = in_valid & in_ready;
  assign out_fire = out_valid & out_ready;

  // input register
  always_ff @(posedge clk) begin
    held_flit <= in_flit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= in_fire;
    end
  end

  assign flit_taken = held_valid;

  // write, bypass and read decision
  // A prefetch slot counts as taken from the edge that issues its read,
  // and the bypass waits for an empty SRAM with no read in flight, so a
  // bypassed flit never overtakes a flit still in the SRAM and a read
  // never meets a write of the same address.
  assign ram_empty         = (ram_count == 8'd0);
  assign prefetch_reserved = prefetch_valid[2] | (prefetch_valid[1] & read_pending);
  assign prefetch_room     = !prefetch_reserved | out_fire;
  assign bypass            = held_valid & ram_empty & !read_pending & prefetch_room;
  assign ram_write         = held_valid & !bypass;
  assign ram_read          = !ram_empty & prefetch_room;

  queue_ram storage (
    .clk           (clk),
    .read_enable   (ram_read),
    .read_address  (read_pointer),
    .read_data     (ram_read_data),
    .write_enable  (ram_write),
    .write_address (write_pointer),
    .write_data    (held_flit)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      ram_count     <= '0;
      read_pending  <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 7'(ram_write);
      read_pointer  <= read_pointer + 7'(ram_read);
      ram_count     <= ram_count + 8'(ram_write) - 8'(ram_read);
      read_pending  <= ram_read;
    end
  end

  // prefetch FIFO, head in slot 0
  assign push      = bypass | read_pending;
  assign push_flit = read_pending ? ram_read_data : held_flit;

  assign valid_after_pop = out_fire ? {1'b0, prefetch_valid[2:1]} : prefetch_valid;
  assign push_slot       = {3{push}} & ~valid_after_pop & {valid_after_pop[1:0], 1'b1};
  assign shift_slot      = {1'b0, {2{out_fire}} & prefetch_valid[2:1]};
  assign load_slot       = push_slot | shift_slot;

  assign slot_next[0] = shift_slot[0] ? prefetch_flit[1] : push_flit;
  assign slot_next[1] = shift_slot[1] ? prefetch_flit[2] : push_flit;
  assign slot_next[2] = push_flit;

  for (genvar i = 0; i < PREFETCH_DEPTH; i++) begin : slot
    logic [FLIT_BITS-1:0] entry;

    clock_gate gate (
      .clk         (clk),
      .enable      (load_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    always_ff @(posedge slot_clk[i]) begin
      entry <= slot_next[i];
    end

    assign prefetch_flit[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_valid <= '0;
    end else begin
      prefetch_valid <= valid_after_pop | push_slot;
    end
  end

  assign out_valid = prefetch_valid[0];
  assign out_flit  = prefetch_flit[0];

  // level and ready
  // Ready is registered from the level after this edge, so the flag
  // drops exactly when the queue will hold CAPACITY flits. The tile's
  // inject_ready stays 0 until its configuration copy arrives, and the
  // first 1 seen on it after reset opens the queue.
  assign at_capacity    = (level == 8'(CAPACITY));
  assign below_capacity = (level == 8'(CAPACITY - 1));
  assign level_next     = level + 8'(in_fire) - 8'(out_fire);
  assign ready_next     = (online | out_ready)
                        & (out_fire | !(at_capacity | (below_capacity & in_fire)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      online <= 1'b0;
    end else begin
      online <= online | out_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= '0;
    end else begin
      level <= level_next;
    end
  end

  // A flit leaves, for the top's copy of the level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_sent <= 1'b0;
    end else begin
      flit_sent <= out_fire;
    end
  end

  // Ready falls one edge before the queue's reset, so that no flit is
  // taken at the edge that resets the queue.
  always_ff @(posedge clk) begin
    if (!rst_n || !ready_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next;
    end
  end

endmodule
