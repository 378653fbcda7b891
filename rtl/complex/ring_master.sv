// ------------------------------------------------------------------
// ring_master.sv   Register ring master and response port
// ------------------------------------------------------------------
module ring_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready_rst_n,

  // command and response
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [3:0]  cmd_target,
  input  logic [7:0]  cmd_addr,
  input  logic [31:0] cmd_wdata,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,

  // ring, to tile 0 and from tile 7
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic [3:0]  ring_out_hop,
  output logic [7:0]  ring_out_addr,
  output logic [31:0] ring_out_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic [3:0]  ring_in_hop,
  input  logic [7:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,

  // top registers
  output logic        top_valid,
  output logic        top_write,
  output logic [7:0]  top_addr,
  output logic [31:0] top_wdata,
  input  logic [31:0] top_rdata
);

  logic        return_valid;
  logic        return_write;
  logic [3:0]  return_hop;
  logic [7:0]  return_addr;
  logic [31:0] return_data;
  logic        tile_target;
  logic        top_target;

  // command register
  // Ready falls one edge before the master's reset, so that no command
  // is taken at the edge that resets it.
  always_ff @(posedge clk) begin
    if (!rst_n || !ready_rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_hop   <= 4'd0;
      ring_out_addr  <= 8'h00;
      ring_out_data  <= 32'h0;
    end else begin
      ring_out_valid <= cmd_valid & cmd_ready;
      ring_out_write <= cmd_write;
      ring_out_hop   <= cmd_target;
      ring_out_addr  <= cmd_addr;
      ring_out_data  <= cmd_wdata;
    end
  end

  // A response leaves ten edges after its command: the command register,
  // eight tiles, the return register and the response register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_write <= 1'b0;
      return_hop   <= 4'd0;
      return_addr  <= 8'h00;
      return_data  <= 32'h0;
    end else begin
      return_valid <= ring_in_valid;
      return_write <= ring_in_write;
      return_hop   <= ring_in_hop;
      return_addr  <= ring_in_addr;
      return_data  <= ring_in_data;
    end
  end

  // Eight tiles take a tile target from hop 0..7 to 8..15 and a higher
  // target from hop 8..15 to 0..7, so hop 0 on return is target 8.
  assign tile_target = return_hop[3];
  assign top_target  = (return_hop == 4'd0);

  // top register access
  assign top_valid = return_valid & top_target;
  assign top_write = return_write;
  assign top_addr  = return_addr;
  assign top_wdata = return_data;

  // response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_rdata <= 32'h0;
    end else begin
      rsp_valid <= return_valid;
      if (tile_target | (top_target & return_write))
        rsp_rdata <= return_data;
      else if (top_target)
        rsp_rdata <= top_rdata;
      else
        rsp_rdata <= 32'h0;
    end
  end

endmodule
