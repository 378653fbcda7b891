// ------------------------------------------------------------------
// overflow_queue_tb.sv   Overflow queue driven from a case file
// ------------------------------------------------------------------
module overflow_queue_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [87:0] in_flit;
  logic        in_valid;
  logic        in_ready;
  logic [87:0] out_flit;
  logic        out_valid;
  logic        out_ready;
  logic [7:0]  level;
  logic        flit_taken;

  // The early ready clear is exercised by the complex testbench.
  overflow_queue dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ready_rst_n (rst_n),
    .scan_en     (1'b0),
    .in_flit     (in_flit),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .out_flit    (out_flit),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .level       (level),
    .flit_taken  (flit_taken),
    .flit_sent   ()
  );

  always #500 clk = ~clk;

  initial begin
    string case_path;
    string trace_path;
    string line;
    int    case_file;
    int    trace_file;
    int    cycles;
    logic [3:0]  r, v, o;
    logic [87:0] f;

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

    rst_n = 1'b0;
    in_flit = '0;
    in_valid = 1'b0;
    out_ready = 1'b0;
    cycles = 0;

    // outputs are registers, so they are sampled after the inputs change
    repeat (2) @(negedge clk);
    while ($fgets(line, case_file) != 0) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%h %h %h %h", r, v, f, o) != 4) begin
        $fatal(1, "bad case line: %s", line);
      end
      rst_n = r[0];
      in_valid = v[0];
      in_flit = f;
      out_ready = o[0];
      #1;
      $fwrite(trace_file, "c %h %h %h %h %h\n", in_ready, out_valid, out_flit, level, flit_taken);
      @(negedge clk);
      cycles++;
    end
    $fclose(trace_file);
    $display("overflow_queue_tb: %0d cycles", cycles);
    $finish;
  end

endmodule
