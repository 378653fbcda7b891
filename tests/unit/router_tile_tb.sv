// ------------------------------------------------------------------
// router_tile_tb.sv   Router tile driven from a case file
// ------------------------------------------------------------------
module router_tile_tb;

  localparam logic [95:0] IDLE_A = 96'h06A5A5A5_A5A5A5A5_A5A5A5A5;
  localparam logic [95:0] IDLE_B = 96'hF95A5A5A_5A5A5A5A_5A5A5A5A;
  localparam int RING_TIMEOUT    = 200;
  localparam int READY_LIMIT     = 400;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [95:0] in_word [6];
  logic [5:0]  in_valid;
  logic [5:0]  in_down;
  logic [95:0] out_word [6];
  logic [5:0]  out_valid;
  logic [5:0]  out_down;
  logic [87:0] inject_flit;
  logic        inject_valid;
  logic        inject_ready;
  logic [87:0] eject_flit;
  logic        eject_valid;
  logic        eject_ready;
  logic        ring_in_valid;
  logic        ring_in_write;
  logic [3:0]  ring_in_hop;
  logic [7:0]  ring_in_addr;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic [3:0]  ring_out_hop;
  logic [7:0]  ring_out_addr;
  logic [31:0] ring_out_data;
  logic [8:0]  scan_out;

  router_tile dut (
    .core_clk               (core_clk),
    .ring_clk               (ring_clk),
    .core_rst_n             (core_rst_n),
    .ring_rst_n             (ring_rst_n),
    .scan_en                (1'b0),
    .scan_in                (9'd0),
    .scan_out               (scan_out),
    .x_near_in_word         (in_word[0]),
    .x_near_in_valid        (in_valid[0]),
    .x_near_in_down         (in_down[0]),
    .x_near_out_word        (out_word[0]),
    .x_near_out_valid       (out_valid[0]),
    .x_near_out_down        (out_down[0]),
    .x_far_in_word          (in_word[1]),
    .x_far_in_valid         (in_valid[1]),
    .x_far_in_down          (in_down[1]),
    .x_far_out_word         (out_word[1]),
    .x_far_out_valid        (out_valid[1]),
    .x_far_out_down         (out_down[1]),
    .y_near_in_word         (in_word[2]),
    .y_near_in_valid        (in_valid[2]),
    .y_near_in_down         (in_down[2]),
    .y_near_out_word        (out_word[2]),
    .y_near_out_valid       (out_valid[2]),
    .y_near_out_down        (out_down[2]),
    .y_far_in_word          (in_word[3]),
    .y_far_in_valid         (in_valid[3]),
    .y_far_in_down          (in_down[3]),
    .y_far_out_word         (out_word[3]),
    .y_far_out_valid        (out_valid[3]),
    .y_far_out_down         (out_down[3]),
    .z_near_in_word         (in_word[4]),
    .z_near_in_valid        (in_valid[4]),
    .z_near_in_down         (in_down[4]),
    .z_near_out_word        (out_word[4]),
    .z_near_out_valid       (out_valid[4]),
    .z_near_out_down        (out_down[4]),
    .z_far_in_word          (in_word[5]),
    .z_far_in_valid         (in_valid[5]),
    .z_far_in_down          (in_down[5]),
    .z_far_out_word         (out_word[5]),
    .z_far_out_valid        (out_valid[5]),
    .z_far_out_down         (out_down[5]),
    .inject_flit            (inject_flit),
    .inject_valid           (inject_valid),
    .inject_ready           (inject_ready),
    .eject_flit             (eject_flit),
    .eject_valid            (eject_valid),
    .eject_ready            (eject_ready),
    .ring_in_valid          (ring_in_valid),
    .ring_in_write          (ring_in_write),
    .ring_in_hop            (ring_in_hop),
    .ring_in_addr           (ring_in_addr),
    .ring_in_data           (ring_in_data),
    .ring_out_valid         (ring_out_valid),
    .ring_out_write         (ring_out_write),
    .ring_out_hop           (ring_out_hop),
    .ring_out_addr          (ring_out_addr),
    .ring_out_data          (ring_out_data)
  );

  // The ring clock is a little off ten core periods, so the two clocks
  // drift against each other as asynchronous clocks do.
  always #500 core_clk = ~core_clk;
  always #4987 ring_clk = ~ring_clk;

  int          trace_file;
  int          core_edges;
  logic [5:0]  idle_phase;
  logic        configured;
  logic        finished;
  logic [11:0] coord;
  logic [7:0]  link_enable;
  logic [11:0] error_limit;
  int          start_cycle;
  int          rows;
  int          ring_edges = 0;
  logic        recording = 1'b0;
  logic        ring_idle = 1'b1;

  typedef struct {
    logic        poll;
    logic        write;
    logic [3:0]  hop;
    logic [7:0]  address;
    logic [31:0] data;
  } ring_packet_t;

  ring_packet_t ring_queue [$];

  // core cycles out of reset
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_edges <= 0;
    end else begin
      core_edges <= core_edges + 1;
    end
  end

  task automatic write_outputs(input string prefix);
    $fwrite(trace_file, "%s", prefix);
    for (int lane = 0; lane < 6; lane++) begin
      $fwrite(trace_file, " %h %h %h", out_word[lane], out_valid[lane], out_down[lane]);
    end
    $fwrite(trace_file, " %h %h %h", eject_valid, eject_flit, inject_ready);
    // The crossings give the copy edges a free latency, so they are read
    // inside the tile and bounded by the comparison.
    $fwrite(trace_file, " %h %h\n", dut.control.config_side.take, dut.control.counters.take);
  endtask

  // ring packets of the case, in and out
  always @(posedge ring_clk) begin
    if (recording && ring_in_valid) begin
      $fwrite(trace_file, "q %h %h %h %h %h %h\n", rows, ring_edges, ring_in_write, ring_in_hop,
              ring_in_addr, ring_in_data);
    end
    ring_edges <= ring_edges + 1;
  end

  always @(negedge ring_clk) begin
    if (recording && ring_out_valid) begin
      $fwrite(trace_file, "r %h %h %h %h %h %h\n", rows, ring_edges - 1, ring_out_write,
              ring_out_hop, ring_out_addr, ring_out_data);
    end
  end

  task automatic drive_idle();
    for (int lane = 0; lane < 6; lane++) begin
      in_word[lane]  = idle_phase[lane] ? IDLE_B : IDLE_A;
      in_valid[lane] = 1'b0;
      in_down[lane]  = 1'b0;
    end
    idle_phase   = ~idle_phase;
    inject_valid = 1'b0;
    eject_ready  = 1'b1;
  endtask

  task automatic ring_access(input logic write, input logic [7:0] address,
                             input logic [31:0] data, output logic [31:0] result);
    int waited;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_hop   = 4'd0;
    ring_in_addr  = address;
    ring_in_data  = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    waited = 0;
    while (!(ring_out_valid && ring_out_hop == 4'd15 && ring_out_addr == address)) begin
      @(negedge ring_clk);
      waited++;
      if (waited > RING_TIMEOUT) begin
        $fatal(1, "ring packet to %h never came back", address);
      end
    end
    result = ring_out_data;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] result);
    ring_access(1'b0, address, 32'd0, result);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ring_access(1'b1, address, data, ignored);
  endtask

  // CONTROL until no apply or snapshot is in progress and the core is ready
  task automatic ring_poll();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      ring_read(8'h03, value);
      polls++;
      if (polls > READY_LIMIT) begin
        $fatal(1, "CONTROL stays at %h", value);
      end
    end while (value[0] || value[1] || !value[4]);
  endtask

  // ring side: configuration, then counts
  initial begin
    logic [31:0] value;
    int polls;

    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_hop   = '0;
    ring_in_addr  = '0;
    ring_in_data  = '0;
    configured    = 1'b0;
    wait (ring_rst_n && core_rst_n);

    // full copy after the core reset
    polls = 0;
    do begin
      ring_read(8'h03, value);
      polls++;
      if (polls > READY_LIMIT) begin
        $fatal(1, "CORE_READY never set, CONTROL %h", value);
      end
    end while (!value[4] || value[0]);

    ring_write(8'h00, {20'd0, coord});
    ring_write(8'h01, {24'd0, link_enable});
    ring_write(8'h02, {20'd0, error_limit});
    ring_write(8'h03, 32'h1);
    polls = 0;
    do begin
      ring_read(8'h03, value);
      polls++;
      if (polls > READY_LIMIT) begin
        $fatal(1, "apply never finished, CONTROL %h", value);
      end
    end while (value[0]);
    if (value[3]) begin
      $fatal(1, "configuration write dropped, CONTROL %h", value);
    end
    ring_read(8'h00, value);
    if (value[11:0] != coord) begin
      $fatal(1, "COORD reads %h, written %h", value, coord);
    end

    // links settle on idle words
    repeat (40) @(negedge ring_clk);
    ring_read(8'h04, value);
    $fwrite(trace_file, "linkstate %h\n", value);
    configured = 1'b1;

    // packets of the case, one per ring cycle at most
    while (!finished) begin
      ring_packet_t packet;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_idle     = ring_queue.size() == 0;
      if (!ring_idle) begin
        packet = ring_queue.pop_front();
        if (packet.poll) begin
          ring_poll();
        end else begin
          ring_in_valid = 1'b1;
          ring_in_write = packet.write;
          ring_in_hop   = packet.hop;
          ring_in_addr  = packet.address;
          ring_in_data  = packet.data;
        end
      end
    end
    ring_in_valid = 1'b0;
    ring_write(8'h03, 32'h2);
    polls = 0;
    do begin
      ring_read(8'h03, value);
      polls++;
      if (polls > READY_LIMIT) begin
        $fatal(1, "snapshot never finished, CONTROL %h", value);
      end
    end while (value[1]);
    for (int address = 0; address < 8'h22; address++) begin
      if (address == 8'h04 || (address >= 8'h08 && address < 8'h0E) ||
          (address >= 8'h10 && address < 8'h16) || (address >= 8'h18 && address < 8'h1E) ||
          address == 8'h1E || address == 8'h1F || address == 8'h21) begin
        ring_read(address[7:0], value);
        $fwrite(trace_file, "reg %h %h\n", address[7:0], value);
      end
    end
    $fclose(trace_file);
    $display("router_tile_tb: done");
    $finish;
  end

  // core side: bring-up, case, then idle
  initial begin
    string case_path;
    string trace_path;
    string line;
    string keyword;
    int    case_file;
    int    cycles;
    logic [3:0]  v [6];
    logic [3:0]  d [6];
    logic [95:0] w [6];
    logic [3:0]  iv, er;
    logic [87:0] flit;
    ring_packet_t packet;
    logic [31:0] value;

    if (!$value$plusargs("case=%s", case_path) || !$value$plusargs("trace=%s", trace_path)) begin
      $fatal(1, "usage: +case=FILE +trace=FILE");
    end
    case_file = $fopen(case_path, "r");
    if (case_file == 0) begin
      $fatal(1, "cannot open %s", case_path);
    end
    trace_file = $fopen(trace_path, "w");
    if (trace_file == 0) begin
      $fatal(1, "cannot open %s", trace_path);
    end

    // configuration line
    start_cycle = 0;
    while (start_cycle == 0 && $fgets(line, case_file) != 0) begin
      if ($sscanf(line, "%s %h %h %h %h", keyword, coord, link_enable, error_limit, start_cycle) == 5
          && keyword == "config") begin
        break;
      end
      start_cycle = 0;
    end
    if (start_cycle == 0) begin
      $fatal(1, "no config line in %s", case_path);
    end

    finished    = 1'b0;
    idle_phase  = '0;
    inject_flit = '0;
    drive_idle();

    // resets
    repeat (3) @(negedge ring_clk);
    @(negedge core_clk);
    ring_rst_n = 1'b1;
    repeat (20) begin
      @(negedge core_clk);
      drive_idle();
      write_outputs("b 0");
    end
    core_rst_n = 1'b1;

    while (core_edges < start_cycle) begin
      @(negedge core_clk);
      drive_idle();
      write_outputs("b 1");
    end
    if (!configured) begin
      $fatal(1, "configuration not finished by core cycle %0d", start_cycle);
    end

    cycles = 0;
    rows = 0;
    recording = 1'b1;
    while ($fgets(line, case_file) != 0) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end

      // core reset and ring packets, ahead of the cycle that follows
      if (line[0] == "r" || line[0] == "p") begin
        void'($sscanf(line, "%s", keyword));
        packet = '{poll: 1'b0, write: 1'b0, hop: 4'd0, address: 8'd0, data: 32'd0};
        if (keyword == "reset" && $sscanf(line, "%s %h", keyword, value) == 2) begin
          core_rst_n = value[0];
        end else if (keyword == "ring" && $sscanf(line, "%s %h %h %h %h", keyword, packet.write,
                                                  packet.hop, packet.address, packet.data) == 5) begin
          ring_queue.push_back(packet);
        end else if (keyword == "poll") begin
          packet.poll = 1'b1;
          ring_queue.push_back(packet);
        end else begin
          $fatal(1, "bad case line: %s", line);
        end
        continue;
      end
      if ($sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                  w[0], v[0], d[0], w[1], v[1], d[1], w[2], v[2], d[2],
                  w[3], v[3], d[3], w[4], v[4], d[4], w[5], v[5], d[5], iv, flit, er) != 21) begin
        $fatal(1, "bad case line: %s", line);
      end
      for (int lane = 0; lane < 6; lane++) begin
        in_word[lane]  = w[lane];
        in_valid[lane] = v[lane][0];
        in_down[lane]  = d[lane][0];
      end
      inject_valid = iv[0];
      inject_flit  = flit;
      eject_ready  = er[0];
      @(negedge core_clk);
      write_outputs("c");
      cycles++;
      rows++;
    end
    if (ring_queue.size() != 0 || !ring_idle || !core_rst_n) begin
      $fatal(1, "case ends with ring packets waiting or the core in reset");
    end
    recording = 1'b0;
    $display("router_tile_tb: %0d cycles compared", cycles);

    finished = 1'b1;
    forever begin
      drive_idle();
      @(negedge core_clk);
      write_outputs("e");
    end
  end

endmodule
