// Fixed-priority access to the transponder table: control first, host last.
module tps_table_arbiter (
  input  logic         clk,
  input  logic         rst_n,

  // CLIENTS
  input  logic         sq_req,
  input  logic         sq_we,
  input  logic [5:0]   sq_addr,
  input  logic [127:0] sq_wdata,
  input  logic [15:0]  sq_wbyte,
  output logic         sq_gnt,
  output logic         sq_rvalid,
  input  logic         hs_req,
  input  logic         hs_we,
  input  logic [5:0]   hs_addr,
  input  logic [127:0] hs_wdata,
  input  logic [15:0]  hs_wbyte,
  output logic         hs_gnt,
  output logic         hs_rvalid,
  output logic [127:0] rdata,

  // MEMORIES
  output logic         ram_en,
  output logic         ram_we,
  output logic [5:0]   ram_addr,
  output logic [127:0] ram_wdata,
  output logic [15:0]  ram_wbyte,
  input  logic [63:0]  ram0_rdata,
  input  logic [63:0]  ram1_rdata
);

  // GRANT
  assign sq_gnt = sq_req;
  assign hs_gnt = hs_req & ~sq_req;

  assign ram_en    = sq_req | hs_req;
  assign ram_we    = sq_req ? sq_we    : hs_we;
  assign ram_addr  = sq_req ? sq_addr  : hs_addr;
  assign ram_wdata = sq_req ? sq_wdata : hs_wdata;
  assign ram_wbyte = sq_req ? sq_wbyte : hs_wbyte;

  // READ RETURN
  logic [2:0] sq_pipe;
  logic [2:0] hs_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sq_pipe <= '0;
      hs_pipe <= '0;
    end else begin
      sq_pipe <= {sq_pipe[1:0], sq_gnt & ~sq_we};
      hs_pipe <= {hs_pipe[1:0], hs_gnt & ~hs_we};
    end
  end

  assign sq_rvalid = sq_pipe[2];
  assign hs_rvalid = hs_pipe[2];
  assign rdata     = {ram1_rdata, ram0_rdata};

endmodule
