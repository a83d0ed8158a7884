// Fixed-priority access to the band spectrum memories: stitch, then finder, then host.
module tps_band_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  // CLIENTS
  input  logic        st_req,
  input  logic [9:0]  st_addr,
  input  logic [63:0] st_wdata,
  output logic        st_gnt,
  input  logic        fd_req,
  input  logic [9:0]  fd_addr,
  output logic        fd_gnt,
  output logic        fd_rvalid,
  input  logic        hs_req,
  input  logic [9:0]  hs_addr,
  output logic        hs_gnt,
  output logic        hs_rvalid,
  output logic [63:0] rdata,

  // MEMORIES
  output logic [1:0]  ram_en,
  output logic        ram_we,
  output logic [8:0]  ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram0_rdata,
  input  logic [63:0] ram1_rdata
);

  logic [9:0] addr;

  // GRANT
  assign st_gnt = st_req;
  assign fd_gnt = fd_req & ~st_req;
  assign hs_gnt = hs_req & ~st_req & ~fd_req;

  always_comb begin
    if (st_req) begin
      addr = st_addr;
    end else if (fd_req) begin
      addr = fd_addr;
    end else begin
      addr = hs_addr;
    end
  end

  assign ram_en    = {2{st_req | fd_req | hs_req}} & {addr[9], ~addr[9]};
  assign ram_we    = st_req;
  assign ram_addr  = addr[8:0];
  assign ram_wdata = st_wdata;

  // READ RETURN
  // Grant, pin register, macro and read register make three cycles
  logic [2:0] fd_pipe;
  logic [2:0] hs_pipe;
  logic [2:0] bank_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fd_pipe <= '0;
      hs_pipe <= '0;
    end else begin
      fd_pipe <= {fd_pipe[1:0], fd_gnt};
      hs_pipe <= {hs_pipe[1:0], hs_gnt};
    end
  end

  always_ff @(posedge clk) begin
    bank_pipe <= {bank_pipe[1:0], addr[9]};
  end

  assign fd_rvalid = fd_pipe[2];
  assign hs_rvalid = hs_pipe[2];
  assign rdata     = bank_pipe[2] ? ram1_rdata : ram0_rdata;

endmodule
