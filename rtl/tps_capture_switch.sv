// Routes the capture writer and the demodulator reader to the two halves of the ping-pong buffer.
module tps_capture_switch (
  input  logic        clk,

  // CAPTURE WRITER
  input  logic        cap_wr_en,
  input  logic        cap_wr_half,
  input  logic [9:0]  cap_wr_addr,
  input  logic [63:0] cap_wr_data,

  // DEMODULATOR READER
  input  logic        dem_rd_en,
  input  logic        dem_half,
  input  logic [9:0]  dem_rd_addr,
  output logic [63:0] dem_rd_data,

  // MEMORIES, index = 2 * half + address bit 9
  output logic [3:0]  ram_en,
  output logic [3:0]  ram_we,
  output logic [3:0][8:0]  ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [3:0][63:0] ram_rdata
);

  always_comb begin
    for (int ram = 0; ram < 4; ram++) begin
      if (cap_wr_en && {cap_wr_half, cap_wr_addr[9]} == 2'(ram)) begin
        ram_en[ram]   = 1'b1;
        ram_we[ram]   = 1'b1;
        ram_addr[ram] = cap_wr_addr[8:0];
      end else begin
        ram_en[ram]   = dem_rd_en && {dem_half, dem_rd_addr[9]} == 2'(ram);
        ram_we[ram]   = 1'b0;
        ram_addr[ram] = dem_rd_addr[8:0];
      end
    end
  end

  assign ram_wdata = cap_wr_data;

  // READ RETURN
  logic [2:0][1:0] select_pipe;

  always_ff @(posedge clk) begin
    select_pipe <= {select_pipe[1:0], {dem_half, dem_rd_addr[9]}};
  end

  assign dem_rd_data = ram_rdata[select_pipe[2]];

endmodule
