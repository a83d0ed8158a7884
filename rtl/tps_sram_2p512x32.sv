// Two-port 512 x 32 memory with registered pins, reading on port A and writing on port B.
module tps_sram_2p512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,  // three cycles after rd_en
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data
);

  // PIN REGISTERS
  logic        read_pin;
  logic [8:0]  read_addr_pin;
  logic        write_pin;
  logic [8:0]  write_addr_pin;
  logic [31:0] write_data_pin;
  logic [31:0] read_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pin  <= 1'b0;
      write_pin <= 1'b0;
    end else begin
      read_pin  <= rd_en;
      write_pin <= wr_en;
    end
  end

  always_ff @(posedge clk) begin
    read_addr_pin  <= rd_addr;
    write_addr_pin <= wr_addr;
    write_data_pin <= wr_data;
  end

  // Read data goes straight into a register because the macro's clock-to-output takes most of the period
  always_ff @(posedge clk) begin
    rd_data <= read_dout;
  end

  // MACRO
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_pin),
    .A_WEN       (1'b0),
    .A_REN       (read_pin),
    .A_ADDR      (read_addr_pin),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_pin),
    .B_WEN       (write_pin),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr_pin),
    .B_DIN       (write_data_pin),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
