// Host group: AHB-Lite slave, registers and the crossings to the core.
module tps_host (
  input  logic               clk_fab,
  input  logic               rst_fab_n,
  input  logic               clk_core,
  input  logic               rst_core_n,

  // AHB-LITE
  input  logic               ahb_hsel,
  input  logic [15:0]        ahb_haddr,
  input  logic [1:0]         ahb_htrans,
  input  logic               ahb_hwrite,
  input  logic [2:0]         ahb_hsize,
  input  logic [31:0]        ahb_hwdata,
  input  logic               ahb_hready,
  output logic               ahb_hreadyout,
  output logic               ahb_hresp,
  output logic [31:0]        ahb_hrdata,
  input  logic               rst_fab_pin_n,
  output logic               irq,

  // CORE SIDE
  output tps_pkg::tps_cfg_t  cfg,
  output logic               cmd_valid,
  output logic               cmd_kind,
  input  logic               seq_idle,
  input  logic               evt_valid,
  input  logic               evt_kind,
  input  logic [6:0]         stat_entry_count,
  input  logic [15:0]        stat_frame_max,
  input  logic [15:0]        stat_demod_max,
  output logic               fab_in_reset,
  output logic               band_hs_req,
  output logic [9:0]         band_hs_addr,
  input  logic               band_hs_gnt,
  input  logic               band_hs_rvalid,
  input  logic [63:0]        band_rdata,
  output logic               table_hs_req,
  output logic               table_hs_we,
  output logic [5:0]         table_hs_addr,
  output logic [127:0]       table_hs_wdata,
  output logic [15:0]        table_hs_wbyte,
  input  logic               table_hs_gnt,
  input  logic               table_hs_rvalid,
  input  logic [127:0]       table_rdata
);

  // FABRIC TO SLAVE
  logic        reg_write;
  logic [5:0]  reg_index;
  logic [23:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        cmd_start;
  logic        cmd_start_kind;
  logic        busy;
  logic        cmd_ready;
  logic        link_up;
  logic        core_down;

  // CROSSING NETS
  tps_pkg::tps_cfg_t cfg_held;
  logic        cmd_req;
  logic        cmd_req_kind;
  logic        cmd_ack;
  logic        evt_req;
  logic        evt_req_kind;
  logic        evt_ack;
  logic        acc_req;
  logic        acc_band;
  logic        acc_we;
  logic [9:0]  acc_addr;
  logic [1:0]  acc_word;
  logic        acc_snap_load;
  logic        acc_snap_use;
  logic [31:0] acc_wdata;
  logic        acc_ack;
  logic [31:0] acc_rdata;

  // The slave needs no raw reset pin, because its address-phase record
  // settles on the bus handshake alone.
  logic unused_pin;

  assign unused_pin = rst_fab_pin_n;

  tps_ahb_slave u_slave (
    .clk            (clk_fab),
    .rst_n          (rst_fab_n),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hreadyout      (ahb_hreadyout),
    .hresp          (ahb_hresp),
    .hrdata         (ahb_hrdata),
    .reg_write      (reg_write),
    .reg_index      (reg_index),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .cmd_start      (cmd_start),
    .cmd_start_kind (cmd_start_kind),
    .busy           (busy),
    .cmd_ready      (cmd_ready),
    .link_up        (link_up),
    .core_down      (core_down),
    .acc_req        (acc_req),
    .acc_band       (acc_band),
    .acc_we         (acc_we),
    .acc_addr       (acc_addr),
    .acc_word       (acc_word),
    .acc_snap_load  (acc_snap_load),
    .acc_snap_use   (acc_snap_use),
    .acc_wdata      (acc_wdata),
    .acc_ack        (acc_ack),
    .acc_rdata      (acc_rdata)
  );

  tps_registers u_registers (
    .clk              (clk_fab),
    .rst_n            (rst_fab_n),
    .reg_write        (reg_write),
    .reg_index        (reg_index),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .cmd_start        (cmd_start),
    .cmd_start_kind   (cmd_start_kind),
    .busy             (busy),
    .cmd_ready        (cmd_ready),
    .link_up          (link_up),
    .core_down        (core_down),
    .core_rst_n       (rst_core_n),
    .cfg_held         (cfg_held),
    .cmd_req          (cmd_req),
    .cmd_kind         (cmd_req_kind),
    .cmd_ack          (cmd_ack),
    .evt_req          (evt_req),
    .evt_kind         (evt_req_kind),
    .stat_entry_count (stat_entry_count),
    .stat_frame_max   (stat_frame_max),
    .stat_demod_max   (stat_demod_max),
    .evt_ack          (evt_ack),
    .irq              (irq)
  );

  tps_handshake_core u_core (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .fab_rst_n       (rst_fab_n),
    .cmd_req         (cmd_req),
    .cmd_req_kind    (cmd_req_kind),
    .cfg_held        (cfg_held),
    .cmd_ack         (cmd_ack),
    .cfg             (cfg),
    .cmd_valid       (cmd_valid),
    .cmd_kind        (cmd_kind),
    .seq_idle        (seq_idle),
    .evt_valid       (evt_valid),
    .evt_kind        (evt_kind),
    .evt_req         (evt_req),
    .evt_req_kind    (evt_req_kind),
    .evt_ack         (evt_ack),
    .acc_req         (acc_req),
    .acc_band        (acc_band),
    .acc_we          (acc_we),
    .acc_addr        (acc_addr),
    .acc_word        (acc_word),
    .acc_snap_load   (acc_snap_load),
    .acc_snap_use    (acc_snap_use),
    .acc_wdata       (acc_wdata),
    .acc_ack         (acc_ack),
    .acc_rdata       (acc_rdata),
    .fab_in_reset    (fab_in_reset),
    .band_hs_req     (band_hs_req),
    .band_hs_addr    (band_hs_addr),
    .band_hs_gnt     (band_hs_gnt),
    .band_hs_rvalid  (band_hs_rvalid),
    .band_rdata      (band_rdata),
    .table_hs_req    (table_hs_req),
    .table_hs_we     (table_hs_we),
    .table_hs_addr   (table_hs_addr),
    .table_hs_wdata  (table_hs_wdata),
    .table_hs_wbyte  (table_hs_wbyte),
    .table_hs_gnt    (table_hs_gnt),
    .table_hs_rvalid (table_hs_rvalid),
    .table_rdata     (table_rdata)
  );

endmodule
