// Single-port 512 x 64 memory with registered pins and whole-word writes.
module tps_sram_1p512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata  // three cycles after a read
);

  // PIN REGISTERS
  logic        enable_pin;
  logic        write_pin;
  logic        read_pin;
  logic [8:0]  addr_pin;
  logic [63:0] data_pin;
  logic [63:0] dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_pin <= 1'b0;
      write_pin  <= 1'b0;
      read_pin   <= 1'b0;
    end else begin
      enable_pin <= en;
      write_pin  <= en & we;
      read_pin   <= en & ~we;
    end
  end

  always_ff @(posedge clk) begin
    addr_pin <= addr;
    data_pin <= wdata;
  end

  // Read data goes straight into a register because the macro's clock-to-output takes most of the period
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

  // MACRO
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable_pin),
    .A_WEN       (write_pin),
    .A_REN       (read_pin),
    .A_ADDR      (addr_pin),
    .A_DIN       (data_pin),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
