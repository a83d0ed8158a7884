`timescale 1ns / 1ps

module tb_host;

  import tps_pkg::*;

  // CLOCKS AND RESET PINS
  logic clk_fab  = 1'b0;
  logic clk_core = 1'b0;
  logic rst_fab_pin_n  = 1'b0;
  logic rst_core_pin_n = 1'b0;
  logic rst_fab_n;
  logic rst_core_n;

  always #10.0 clk_fab = ~clk_fab;
  always #4.3475 clk_core = ~clk_core;

  localparam real FAB_PERIOD  = 20.0;
  localparam real CORE_PERIOD = 8.695;

  tps_reset_sync u_fab_reset (
    .clk       (clk_fab),
    .rst_n_in  (rst_fab_pin_n),
    .test_mode (1'b0),
    .rst_n_out (rst_fab_n)
  );

  tps_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_pin_n),
    .test_mode (1'b0),
    .rst_n_out (rst_core_n)
  );

  // AHB BUS
  logic        hsel   = 1'b0;
  logic [15:0] haddr  = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize  = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic        data_phase_ours = 1'b0;

  // Another slave owns the bus whenever ours has no data phase, so address
  // phases can reach a slave that is in reset.
  assign hready = data_phase_ours ? hreadyout : 1'b1;

  always @(posedge clk_fab) begin
    if (hready) begin
      data_phase_ours <= hsel & htrans[1];
    end
  end

  // CORE SIDE NETS
  tps_cfg_t     cfg;
  logic         cmd_valid;
  logic         cmd_kind;
  logic         seq_idle;
  logic         evt_valid;
  logic         evt_kind;
  logic [6:0]   stat_entry_count;
  logic [15:0]  stat_frame_max;
  logic [15:0]  stat_demod_max;
  logic         fab_in_reset;
  logic         band_hs_req;
  logic [9:0]   band_hs_addr;
  logic         band_hs_gnt;
  logic         band_hs_rvalid;
  logic [63:0]  band_rdata;
  logic         table_hs_req;
  logic         table_hs_we;
  logic [5:0]   table_hs_addr;
  logic [127:0] table_hs_wdata;
  logic [15:0]  table_hs_wbyte;
  logic         table_hs_gnt;
  logic         table_hs_rvalid;
  logic [127:0] table_rdata;

  tps_host u_dut (
    .clk_fab          (clk_fab),
    .rst_fab_n        (rst_fab_n),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .ahb_hsel         (hsel),
    .ahb_haddr        (haddr),
    .ahb_htrans       (htrans),
    .ahb_hwrite       (hwrite),
    .ahb_hsize        (hsize),
    .ahb_hwdata       (hwdata),
    .ahb_hready       (hready),
    .ahb_hreadyout    (hreadyout),
    .ahb_hresp        (hresp),
    .ahb_hrdata       (hrdata),
    .rst_fab_pin_n    (rst_fab_pin_n),
    .irq              (irq),
    .cfg              (cfg),
    .cmd_valid        (cmd_valid),
    .cmd_kind         (cmd_kind),
    .seq_idle         (seq_idle),
    .evt_valid        (evt_valid),
    .evt_kind         (evt_kind),
    .stat_entry_count (stat_entry_count),
    .stat_frame_max   (stat_frame_max),
    .stat_demod_max   (stat_demod_max),
    .fab_in_reset     (fab_in_reset),
    .band_hs_req      (band_hs_req),
    .band_hs_addr     (band_hs_addr),
    .band_hs_gnt      (band_hs_gnt),
    .band_hs_rvalid   (band_hs_rvalid),
    .band_rdata       (band_rdata),
    .table_hs_req     (table_hs_req),
    .table_hs_we      (table_hs_we),
    .table_hs_addr    (table_hs_addr),
    .table_hs_wdata   (table_hs_wdata),
    .table_hs_wbyte   (table_hs_wbyte),
    .table_hs_gnt     (table_hs_gnt),
    .table_hs_rvalid  (table_hs_rvalid),
    .table_rdata      (table_rdata)
  );

  // RESULTS
  int errors = 0;
  int checks = 0;
  int fault  = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t FAIL %s", $realtime, message);
  endtask

  task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      fail($sformatf("%s: got %08h, expected %08h", what, got, want));
    end
  endtask

  // MEMORY STAND-IN
  // Grants come after a random number of cycles to stand for the stitch and
  // finder clients, and read data is driven only in the rvalid cycle.
  logic [127:0] table_mem [64];
  logic [63:0]  band_mem [1024];
  logic [2:0]   band_pipe;
  logic [2:0]   table_pipe;
  logic [63:0]  band_data_pipe [3];
  logic [127:0] table_data_pipe [3];
  logic         other_client;
  int           deny_percent = 40;

  // Now and then the other clients hold the memory for a long burst, so that
  // a host access can outlast a fabric reset.
  int burst = 0;

  always @(posedge clk_core) begin
    if (burst > 0) begin
      burst--;
      other_client <= 1'b1;
    end else if ($urandom_range(1999) == 0) begin
      burst = 20 + $urandom_range(300);
      other_client <= 1'b1;
    end else begin
      other_client <= ($urandom_range(99) < deny_percent);
    end
  end

  assign band_hs_gnt  = band_hs_req & ~other_client;
  assign table_hs_gnt = table_hs_req & ~other_client;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      band_pipe  <= '0;
      table_pipe <= '0;
    end else begin
      band_pipe  <= {band_pipe[1:0], band_hs_gnt};
      table_pipe <= {table_pipe[1:0], table_hs_gnt & ~table_hs_we};
      band_data_pipe[0]  <= band_mem[band_hs_addr];
      band_data_pipe[1]  <= band_data_pipe[0];
      band_data_pipe[2]  <= band_data_pipe[1];
      table_data_pipe[0] <= table_mem[table_hs_addr];
      table_data_pipe[1] <= table_data_pipe[0];
      table_data_pipe[2] <= table_data_pipe[1];
      if (table_hs_gnt && table_hs_we) begin
        for (int b = 0; b < 16; b++) begin
          if (table_hs_wbyte[b]) begin
            table_mem[table_hs_addr][8*b +: 8] <= table_hs_wdata[8*b +: 8];
          end
        end
      end
    end
  end

  assign band_hs_rvalid  = band_pipe[2];
  assign table_hs_rvalid = table_pipe[2];
  assign band_rdata      = band_pipe[2] ? (band_data_pipe[2] ^ {63'd0, fault[0]}) : {2{$urandom()}};
  assign table_rdata     = table_pipe[2] ? table_data_pipe[2] : {4{$urandom()}};

  // A client must hold its request until granted
  logic [9:0]   band_addr_last;
  logic         band_wait_last = 1'b0;
  logic [5:0]   table_addr_last;
  logic [127:0] table_wdata_last;
  logic [15:0]  table_wbyte_last;
  logic         table_we_last;
  logic         table_wait_last = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core_n && band_wait_last && !band_hs_req) fail("band request withdrawn before grant");
    if (rst_core_n && band_wait_last && band_hs_addr != band_addr_last) fail("band address moved before grant");
    if (rst_core_n && table_wait_last && !table_hs_req) fail("table request withdrawn before grant");
    if (rst_core_n && table_wait_last && {table_hs_addr, table_hs_we, table_hs_wbyte, table_hs_wdata}
        != {table_addr_last, table_we_last, table_wbyte_last, table_wdata_last}) begin
      fail("table request moved before grant");
    end
    band_wait_last   <= rst_core_n & band_hs_req & ~band_hs_gnt;
    band_addr_last   <= band_hs_addr;
    table_wait_last  <= rst_core_n & table_hs_req & ~table_hs_gnt;
    table_addr_last  <= table_hs_addr;
    table_we_last    <= table_hs_we;
    table_wbyte_last <= table_hs_wbyte;
    table_wdata_last <= table_hs_wdata;
  end

  // SEQUENCER STAND-IN
  // Runs each command for a random time, aborts on fab_in_reset and then
  // clears for 64 cycles as the real sequencer does.
  tps_cfg_t expected_cfg;
  int  fab_epoch = 0;
  int  command_epoch = 0;
  int  cmd_count = 0;
  int  evt_count = 0;
  int  evt_taken = 0;
  int  fab_reset_seen = 0;
  int  run_count = 0;
  int  clear_count = 0;
  logic running = 1'b0;
  logic run_kind = 1'b0;
  logic hold_run = 1'b0;

  always @(posedge rst_fab_pin_n) begin
    fab_epoch++;
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      running     <= 1'b0;
      seq_idle    <= 1'b1;
      evt_valid   <= 1'b0;
      clear_count <= 0;
    end else begin
      evt_valid <= 1'b0;
      if (fab_in_reset) begin
        running     <= 1'b0;
        seq_idle    <= 1'b0;
        clear_count <= 64;
      end else if (clear_count > 0) begin
        clear_count <= clear_count - 1;
        seq_idle    <= clear_count == 1;
      end else if (cmd_valid) begin
        cmd_count++;
        if (!seq_idle) fail("command accepted while the sequencer was busy");
        if (!start_pending) fail("false start: command reached the core without a pending START");
        start_pending = 1'b0;
        if (cfg !== expected_cfg) fail($sformatf("cfg %h, expected %h", cfg, expected_cfg));
        command_epoch <= fab_epoch;
        running   <= 1'b1;
        seq_idle  <= 1'b0;
        run_kind  <= cmd_kind;
        run_count <= 40 + $urandom_range(200);
      end else if (running) begin
        if (run_count == 0 && !hold_run) begin
          running   <= 1'b0;
          seq_idle  <= 1'b1;
          evt_valid <= 1'b1;
          evt_kind  <= run_kind;
          evt_count++;
          stat_entry_count <= 7'($urandom_range(64));
          stat_frame_max   <= 16'($urandom());
          stat_demod_max   <= 16'($urandom());
        end else if (run_count != 0) begin
          run_count <= run_count - 1;
        end
      end
    end
  end

  // A START stays pending until the core takes it, the fabric sees the core
  // reset, or the core sees the fabric reset. A fabric reset may still let
  // a START through until fab_in_reset rises, and the run is then aborted.
  logic start_pending = 1'b0;
  int   start_count = 0;

  always @(posedge clk_fab) begin
    if (rst_fab_n && u_dut.u_registers.cmd_start) begin
      start_pending = 1'b1;
      start_count++;
    end
    if (u_dut.u_registers.core_down) start_pending = 1'b0;
  end

  always @(posedge fab_in_reset) begin
    fab_reset_seen++;
    start_pending = 1'b0;
  end

  // An event taken by the fabric must come from a command of its own epoch
  always @(posedge clk_fab) begin
    if (rst_fab_n && u_dut.u_registers.evt_take && u_dut.u_registers.busy) begin
      evt_taken++;
      if (command_epoch != fab_epoch) fail("false event: completion from before a fabric reset");
      if (evt_taken > evt_count) fail("false event: more completions taken than sent");
    end
  end

  // AHB PROTOCOL MONITOR
  logic error_first = 1'b0;
  always @(posedge clk_fab) begin
    if (rst_fab_n && (hreadyout === 1'bx || hresp === 1'bx)) fail("hreadyout or hresp unknown");
    if (data_phase_ours && hresp && hreadyout && !error_first) fail("one-cycle ERROR response");
    if (rst_fab_n && data_phase_ours && error_first && !hresp) fail("ERROR response dropped after its first cycle");
    error_first <= rst_fab_n & data_phase_ours & hresp & ~hreadyout;
    if (data_phase_ours && !rst_fab_n && hreadyout) fail("hreadyout high while the slave is in reset");
  end

  // CORE ACKNOWLEDGE TIME
  realtime ack_rise_time = 0;
  always @(posedge u_dut.u_core.acc_ack) begin
    ack_rise_time = $realtime;
  end

  // AHB MASTER
  // Transfers are pipelined: the next address phase goes out with the current
  // data phase. Signals change at the falling edge and are sampled just before
  // the rising edge.
  localparam int TIMEOUT = 3000;
  logic        q_write [16];
  logic [15:0] q_addr  [16];
  logic [2:0]  q_size  [16];
  logic [31:0] q_wdata [16];
  logic        q_resp  [16];
  logic [31:0] q_rdata [16];
  int          last_waits = 0;

  task automatic run_transfers(input int count);
    int issue = 0;
    int data_index = -1;
    int wait_cycles = 0;
    logic address_out;
    while (issue < count || data_index >= 0) begin
      @(negedge clk_fab);
      address_out = issue < count;
      hsel   = address_out;
      htrans = address_out ? 2'b10 : 2'b00;
      if (address_out) begin
        haddr  = q_addr[issue];
        hwrite = q_write[issue];
        hsize  = q_size[issue];
      end
      if (data_index >= 0) begin
        hwdata = q_wdata[data_index];
      end
      #(FAB_PERIOD / 2 - 0.1);
      if (hready) begin
        if (data_index >= 0) begin
          q_resp[data_index]  = hresp;
          q_rdata[data_index] = hrdata;
        end
        if (data_index >= 0) last_waits = wait_cycles;
        data_index  = address_out ? issue : -1;
        issue       = issue + (address_out ? 1 : 0);
        wait_cycles = 0;
      end else begin
        wait_cycles++;
        if (wait_cycles > TIMEOUT) begin
          fail("hang: hreadyout low for too long");
          $finish;
        end
      end
      @(posedge clk_fab);
    end
    @(negedge clk_fab);
    hsel   = 1'b0;
    htrans = 2'b00;
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data, output logic resp);
    q_write[0] = 1'b0;
    q_addr[0]  = addr;
    q_size[0]  = 3'b010;
    run_transfers(1);
    data = q_rdata[0];
    resp = q_resp[0];
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data, output logic resp);
    q_write[0] = 1'b1;
    q_addr[0]  = addr;
    q_size[0]  = 3'b010;
    q_wdata[0] = data;
    run_transfers(1);
    resp = q_resp[0];
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] want, input logic want_resp);
    logic [31:0] data;
    logic resp;
    ahb_read(addr, data, resp);
    checks++;
    if (resp !== want_resp) fail($sformatf("read %04h: response %0d, expected %0d", addr, resp, want_resp));
    if (!want_resp && data !== want) fail($sformatf("read %04h: got %08h, expected %08h", addr, data, want));
  endtask

  task automatic write_expect(input logic [15:0] addr, input logic [31:0] data, input logic want_resp);
    logic resp;
    ahb_write(addr, data, resp);
    checks++;
    if (resp !== want_resp) fail($sformatf("write %04h: response %0d, expected %0d", addr, resp, want_resp));
  endtask

  task automatic size_expect(input logic [15:0] addr, input logic [2:0] size, input logic write);
    q_write[0] = write;
    q_addr[0]  = addr;
    q_size[0]  = size;
    q_wdata[0] = '0;
    run_transfers(1);
    checks++;
    if (q_resp[0] !== 1'b1) fail($sformatf("size %0d at %04h not answered with ERROR", size, addr));
  endtask

  // REGISTER HELPERS
  localparam logic [15:0] ID          = 16'h0000;
  localparam logic [15:0] COMMAND     = 16'h0004;
  localparam logic [15:0] STATUS      = 16'h0008;
  localparam logic [15:0] IRQ_STATUS  = 16'h000C;
  localparam logic [15:0] IRQ_ENABLE  = 16'h0010;
  localparam logic [15:0] SPAN_CFG    = 16'h0020;
  localparam logic [15:0] SETTLE      = 16'h0024;
  localparam logic [15:0] FINDER_CFG  = 16'h0028;
  localparam logic [15:0] REFINE_CFG  = 16'h002C;
  localparam logic [15:0] LOOP_CFG    = 16'h0030;
  localparam logic [15:0] MEASURE_CFG = 16'h0034;
  localparam logic [15:0] CMA_RADIUS  = 16'h0038;
  localparam logic [15:0] STAT_FRAME  = 16'h0040;
  localparam logic [15:0] STAT_DEMOD  = 16'h0044;

  logic [31:0] reg_value [8:14];

  function automatic tps_cfg_t cfg_from_registers();
    tps_cfg_t c;
    c.span_first  = reg_value[8][3:0];
    c.span_last   = reg_value[8][7:4];
    c.avg_log2    = (reg_value[8][10:8] > 3'd4) ? 3'd4 : reg_value[8][10:8];
    c.settle      = reg_value[9][15:0];
    c.threshold   = reg_value[10][15:0];
    c.min_width   = reg_value[10][23:16];
    c.refine_kbd  = reg_value[11][15:0];
    c.carrier_kp  = reg_value[12][3:0];
    c.carrier_ki  = reg_value[12][7:4];
    c.timing_kp   = reg_value[12][11:8];
    c.timing_ki   = reg_value[12][15:12];
    c.cma_step    = reg_value[12][19:16];
    c.lms_step    = reg_value[12][23:20];
    c.cma_radius  = reg_value[14][15:0];
    c.entry_first = reg_value[13][5:0];
    c.entry_count = reg_value[13][14:8];
    return c;
  endfunction

  task automatic registers_at_reset();
    reg_value[8]  = 32'h0000_04F0;
    reg_value[9]  = 32'h0000_0400;
    reg_value[10] = 32'h0003_0200;
    reg_value[11] = 32'h0000_1F40;
    reg_value[12] = 32'h0022_9393;
    reg_value[13] = 32'h0000_0000;
    reg_value[14] = 32'h0000_0180;
    expected_cfg  = cfg_from_registers();
  endtask

  task automatic wait_fab(input int cycles);
    repeat (cycles) @(posedge clk_fab);
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    logic resp;
    int tries = 0;
    do begin
      ahb_read(STATUS, data, resp);
      tries++;
      if (tries > 200) begin
        fail("core_ready never returned");
        $finish;
      end
    end while (!data[1]);
  endtask

  task automatic wait_not_busy();
    logic [31:0] data;
    logic resp;
    int tries = 0;
    do begin
      ahb_read(STATUS, data, resp);
      tries++;
      if (tries > 2000) begin
        fail("busy never cleared");
        $finish;
      end
    end while (data[0]);
  endtask

  task automatic pulse_fab_reset();
    rst_fab_pin_n = 1'b0;
    #(4 * FAB_PERIOD);
    rst_fab_pin_n = 1'b1;
  endtask

  task automatic pulse_core_reset();
    rst_core_pin_n = 1'b0;
    #(4 * CORE_PERIOD);
    rst_core_pin_n = 1'b1;
  endtask

  task automatic clear_irq();
    logic resp;
    ahb_write(IRQ_STATUS, 32'h7, resp);
  endtask

  // Brings both domains to a known idle point after a reset test
  task automatic recover();
    wait_fab(8);
    wait_core_ready();
    wait_not_busy();
    clear_irq();
    registers_at_reset();
    begin
      logic resp;
      for (int i = 8; i <= 14; i++) begin
        ahb_write(16'(4 * i), reg_value[i], resp);
      end
    end
  endtask

  function automatic logic [31:0] table_word(input int entry, input int word);
    return table_mem[entry][32*word +: 32];
  endfunction

  function automatic logic [31:0] band_word(input int w);
    return w[0] ? band_mem[w >> 1][63:32] : band_mem[w >> 1][31:0];
  endfunction

  // TEST SEQUENCE
  int okay_count;
  int error_count;

  initial begin
    logic [31:0] data;
    logic resp;

    if ($test$plusargs("fault")) fault = 1;
    for (int e = 0; e < 64; e++) table_mem[e] = {$urandom(), $urandom(), $urandom(), $urandom()};
    for (int w = 0; w < 1024; w++) band_mem[w] = {$urandom(), $urandom()};
    registers_at_reset();

    // POWER-UP
    #(3 * FAB_PERIOD + 1.3);
    rst_core_pin_n = 1'b1;
    #(2 * FAB_PERIOD);
    rst_fab_pin_n = 1'b1;
    wait_core_ready();

    // RESET VALUES
    read_expect(ID, 32'h5450_5301, 1'b0);
    read_expect(STATUS, 32'h0000_0002, 1'b0);
    read_expect(IRQ_STATUS, 32'h0, 1'b0);
    read_expect(IRQ_ENABLE, 32'h0, 1'b0);
    for (int i = 8; i <= 14; i++) read_expect(16'(4 * i), reg_value[i], 1'b0);
    read_expect(STAT_FRAME, 32'h0, 1'b0);
    read_expect(STAT_DEMOD, 32'h0, 1'b0);
    expect_equal("irq after reset", {31'd0, irq}, 32'd0);

    // WAIT STATES WITH A FREE MEMORY
    deny_percent = 0;
    read_expect(ID, 32'h5450_5301, 1'b0);
    $display("wait states: register read %0d", last_waits);
    write_expect(COMMAND, 32'h0, 1'b0);
    $display("wait states: COMMAND write %0d", last_waits);
    read_expect(16'h1000, table_word(0, 0), 1'b0);
    $display("wait states: TABLE word 0 read %0d", last_waits);
    read_expect(16'h1004, table_word(0, 1), 1'b0);
    $display("wait states: TABLE snapshot read %0d", last_waits);
    read_expect(16'h1018, table_word(1, 2), 1'b0);
    $display("wait states: TABLE fresh read %0d", last_waits);
    read_expect(16'h8000, band_word(0), 1'b0);
    $display("wait states: SPECTRUM read %0d", last_waits);
    write_expect(16'h1000, table_word(0, 0), 1'b0);
    $display("wait states: TABLE write %0d", last_waits);
    write_expect(ID, 32'h0, 1'b1);
    $display("wait states: ERROR response %0d", last_waits);
    deny_percent = 40;

    // REGISTER WIDTHS
    write_expect(SPAN_CFG, 32'hFFFF_FFFF, 1'b0);
    read_expect(SPAN_CFG, 32'h0000_07FF, 1'b0);
    write_expect(SETTLE, 32'hFFFF_FFFF, 1'b0);
    read_expect(SETTLE, 32'h0000_FFFF, 1'b0);
    write_expect(FINDER_CFG, 32'hFFFF_FFFF, 1'b0);
    read_expect(FINDER_CFG, 32'h00FF_FFFF, 1'b0);
    write_expect(REFINE_CFG, 32'hFFFF_FFFF, 1'b0);
    read_expect(REFINE_CFG, 32'h0000_FFFF, 1'b0);
    write_expect(LOOP_CFG, 32'hFFFF_FFFF, 1'b0);
    read_expect(LOOP_CFG, 32'h00FF_FFFF, 1'b0);
    write_expect(MEASURE_CFG, 32'hFFFF_FFFF, 1'b0);
    read_expect(MEASURE_CFG, 32'h0000_7F3F, 1'b0);
    write_expect(CMA_RADIUS, 32'hFFFF_FFFF, 1'b0);
    read_expect(CMA_RADIUS, 32'h0000_FFFF, 1'b0);
    write_expect(IRQ_ENABLE, 32'hFFFF_FFFF, 1'b0);
    read_expect(IRQ_ENABLE, 32'h0000_0007, 1'b0);
    write_expect(IRQ_ENABLE, 32'h0, 1'b0);
    reg_value[8]  = 32'h0000_06A3;
    reg_value[9]  = 32'h0000_1234;
    reg_value[10] = 32'h0005_0300;
    reg_value[11] = 32'h0000_2710;
    reg_value[12] = 32'h0012_3456;
    reg_value[13] = 32'h0000_0A05;
    reg_value[14] = 32'h0000_3000;
    for (int i = 8; i <= 14; i++) write_expect(16'(4 * i), reg_value[i], 1'b0);
    for (int i = 8; i <= 14; i++) read_expect(16'(4 * i), reg_value[i], 1'b0);
    expected_cfg = cfg_from_registers();

    // BACK-TO-BACK TRANSFERS
    q_write[0] = 1'b1; q_addr[0] = SETTLE;     q_size[0] = 3'b010; q_wdata[0] = 32'h0000_4321;
    q_write[1] = 1'b0; q_addr[1] = SETTLE;     q_size[1] = 3'b010;
    q_write[2] = 1'b0; q_addr[2] = 16'h1010;   q_size[2] = 3'b010;
    q_write[3] = 1'b0; q_addr[3] = 16'h0014;   q_size[3] = 3'b010;
    q_write[4] = 1'b0; q_addr[4] = ID;         q_size[4] = 3'b010;
    q_write[5] = 1'b0; q_addr[5] = 16'h8004;   q_size[5] = 3'b010;
    q_write[6] = 1'b1; q_addr[6] = SETTLE;     q_size[6] = 3'b010; q_wdata[6] = 32'h0000_1234;
    run_transfers(7);
    expect_equal("pipelined write response", {31'd0, q_resp[0]}, 0);
    expect_equal("pipelined read back", q_rdata[1], 32'h0000_4321);
    expect_equal("pipelined table read", q_rdata[2], table_word(1, 0));
    expect_equal("pipelined unmapped response", {31'd0, q_resp[3]}, 1);
    expect_equal("pipelined ID after ERROR", q_rdata[4], 32'h5450_5301);
    expect_equal("pipelined spectrum read", q_rdata[5], band_word(1));
    expect_equal("pipelined last write response", {31'd0, q_resp[6]}, 0);

    // IDLE AND BUSY TRANSFERS
    @(negedge clk_fab);
    hsel = 1'b1; htrans = 2'b00; haddr = 16'h0014;
    @(negedge clk_fab);
    htrans = 2'b01;
    @(negedge clk_fab);
    checks++;
    if (!hreadyout || hresp) fail("IDLE or BUSY transfer not answered OKAY without wait");
    hsel = 1'b0; htrans = 2'b00;
    @(negedge clk_fab);
    checks++;
    if (!hreadyout || hresp) fail("IDLE or BUSY transfer not answered OKAY without wait");

    // ERROR RESPONSES
    write_expect(ID, 32'h0, 1'b1);
    write_expect(STATUS, 32'h0, 1'b1);
    write_expect(STAT_FRAME, 32'h0, 1'b1);
    write_expect(STAT_DEMOD, 32'h0, 1'b1);
    read_expect(COMMAND, 32'h0, 1'b1);
    begin
      logic [15:0] unmapped [12] = '{16'h0014, 16'h0018, 16'h001C, 16'h003C, 16'h0048, 16'h0080,
                                     16'h0FFC, 16'h1400, 16'h2000, 16'h7FFC, 16'hA000, 16'hFFFC};
      foreach (unmapped[i]) begin
        read_expect(unmapped[i], 32'h0, 1'b1);
        write_expect(unmapped[i], 32'h0, 1'b1);
      end
    end
    size_expect(ID, 3'b000, 1'b0);
    size_expect(ID, 3'b001, 1'b0);
    size_expect(SETTLE, 3'b000, 1'b1);
    size_expect(16'h1000, 3'b001, 1'b0);
    size_expect(16'h1004, 3'b011, 1'b1);
    size_expect(16'h8000, 3'b000, 1'b0);
    read_expect(16'h0002, 32'h0, 1'b1);
    write_expect(16'h8000, 32'h0, 1'b1);
    write_expect(COMMAND, 32'h3, 1'b1);
    write_expect(COMMAND, 32'h0, 1'b0);
    read_expect(SETTLE, reg_value[9], 1'b0);
    wait_fab(20);
    expect_equal("commands from value 0 and 3", cmd_count, 0);

    // TABLE AND SPECTRUM
    for (int e = 0; e < 64; e += 9) begin
      for (int w = 0; w < 4; w++) read_expect(16'h1000 + 16'(16 * e + 4 * w), table_word(e, w), 1'b0);
    end
    for (int w = 0; w < 4; w++) begin
      logic [127:0] expected_entry;
      expected_entry = table_mem[3];
      write_expect(16'h1030 + 16'(4 * w), 32'hA5A5_0000 + w, 1'b0);
      expected_entry[32*w +: 32] = 32'hA5A5_0000 + w;
      checks++;
      if (table_mem[3] !== expected_entry) fail($sformatf("table write word %0d: byte enables wrong", w));
    end
    // Words 1 to 3 still come from the snapshot of the last word 0 read
    read_expect(16'h1034, 32'hA5A5_0001, 1'b0);
    read_expect(16'h1030, 32'hA5A5_0000, 1'b0);
    write_expect(16'h1034, 32'h5A5A_0001, 1'b0);
    read_expect(16'h1034, 32'hA5A5_0001, 1'b0);
    read_expect(16'h1030, 32'hA5A5_0000, 1'b0);
    read_expect(16'h1034, 32'h5A5A_0001, 1'b0);
    read_expect(16'h1038, 32'hA5A5_0002, 1'b0);
    read_expect(16'h103C, 32'hA5A5_0003, 1'b0);
    begin
      int spectrum_words [6] = '{0, 1, 2, 1023, 1024, 2047};
      foreach (spectrum_words[i]) begin
        read_expect(16'h8000 + 16'(4 * spectrum_words[i]), band_word(spectrum_words[i]), 1'b0);
      end
    end

    // SNAPSHOT
    begin
      logic [127:0] old_entry;
      read_expect(16'h1050, table_word(5, 0), 1'b0);
      old_entry = table_mem[5];
      table_mem[5] = ~table_mem[5];
      read_expect(16'h1054, old_entry[63:32], 1'b0);
      read_expect(16'h1058, old_entry[95:64], 1'b0);
      read_expect(16'h1068, table_word(6, 2), 1'b0);
      read_expect(16'h105C, old_entry[127:96], 1'b0);
      read_expect(16'h8010, band_word(4), 1'b0);
      read_expect(16'h1054, old_entry[63:32], 1'b0);
      read_expect(16'h1050, table_word(5, 0), 1'b0);
      read_expect(16'h105C, table_word(5, 3), 1'b0);
    end

    // COMMANDS
    write_expect(IRQ_ENABLE, 32'h7, 1'b0);
    reg_value[8] = 32'h0000_06A3;
    write_expect(SPAN_CFG, reg_value[8], 1'b0);
    expected_cfg = cfg_from_registers();
    hold_run = 1'b1;
    write_expect(COMMAND, 32'h1, 1'b0);
    read_expect(STATUS, 32'h0000_0003, 1'b0);
    write_expect(COMMAND, 32'h1, 1'b1);
    write_expect(COMMAND, 32'h0, 1'b1);
    for (int i = 8; i <= 14; i++) write_expect(16'(4 * i), 32'h0, 1'b1);
    write_expect(16'h1000, 32'h0, 1'b1);
    read_expect(16'h1010, table_word(1, 0), 1'b0);
    read_expect(16'h8000, band_word(0), 1'b0);
    write_expect(IRQ_ENABLE, 32'h7, 1'b0);
    read_expect(SPAN_CFG, reg_value[8], 1'b0);
    read_expect(STATUS, 32'h0000_0003, 1'b0);
    hold_run = 1'b0;
    wait_not_busy();
    expect_equal("scan commands", cmd_count, 1);
    expect_equal("scan kind", {31'd0, run_kind}, 0);
    read_expect(IRQ_STATUS, 32'h1, 1'b0);
    wait_fab(2);
    expect_equal("irq after scan", {31'd0, irq}, 1);
    read_expect(STATUS, {17'd0, stat_entry_count, 8'h02}, 1'b0);
    read_expect(STAT_FRAME, {16'd0, stat_frame_max}, 1'b0);
    write_expect(IRQ_STATUS, 32'h6, 1'b0);
    read_expect(IRQ_STATUS, 32'h1, 1'b0);
    write_expect(IRQ_STATUS, 32'h1, 1'b0);
    read_expect(IRQ_STATUS, 32'h0, 1'b0);
    wait_fab(2);
    expect_equal("irq after clear", {31'd0, irq}, 0);
    hold_run = 1'b1;
    write_expect(COMMAND, 32'h2, 1'b0);
    read_expect(STATUS, {17'd0, u_dut.u_registers.scan_entries, 8'h07}, 1'b0);
    hold_run = 1'b0;
    wait_not_busy();
    expect_equal("measure kind", {31'd0, run_kind}, 1);
    read_expect(IRQ_STATUS, 32'h2, 1'b0);
    read_expect(STATUS, {17'd0, u_dut.u_registers.scan_entries, 8'h06}, 1'b0);
    read_expect(STAT_DEMOD, {16'd0, stat_demod_max}, 1'b0);
    write_expect(IRQ_ENABLE, 32'h0, 1'b0);
    wait_fab(2);
    expect_equal("irq masked", {31'd0, irq}, 0);
    clear_irq();
    expect_equal("events", evt_taken, 2);

    // FIRST CYCLE AFTER A FABRIC RESET
    // Address phases in the last reset cycle and the first cycle after it
    for (int last = 0; last < 2; last++) begin
      for (int target = 0; target < 2; target++) begin
        logic [15:0] addr;
        addr = target ? 16'h1020 : ID;
        rst_fab_pin_n = 1'b0;
        #(4 * FAB_PERIOD);
        @(negedge clk_fab);
        rst_fab_pin_n = 1'b1;
        @(posedge clk_fab);
        if (!last) @(posedge rst_fab_n);
        q_write[0] = 1'b0; q_addr[0] = addr; q_size[0] = 3'b010;
        run_transfers(1);
        checks++;
        if (last && q_resp[0] !== 1'b1) fail("address phase in the last fabric reset cycle not answered ERROR");
        if (!last && (q_resp[0] !== 1'b0 || q_rdata[0] !== (target ? table_word(2, 0) : 32'h5450_5301))) begin
          fail("access in the first cycle after a fabric reset not served");
        end
        recover();
      end
    end

    // ADDRESS PHASE WHILE THE FABRIC RESET PIN IS LOW
    rst_fab_pin_n = 1'b0;
    #(1.5 * FAB_PERIOD);
    fork
      begin
        q_write[0] = 1'b1; q_addr[0] = SETTLE; q_size[0] = 3'b010; q_wdata[0] = 32'h5555;
        run_transfers(1);
      end
      begin
        #(2.5 * FAB_PERIOD);
        rst_fab_pin_n = 1'b1;
      end
    join
    checks++;
    if (q_resp[0] !== 1'b1) fail("transfer during fabric reset not answered ERROR");
    read_expect(SETTLE, 32'h0000_0400, 1'b0);
    recover();

    // FIRST CYCLE AFTER A CORE RESET
    write_expect(IRQ_ENABLE, 32'h4, 1'b0);
    rst_core_pin_n = 1'b0;
    #(4 * CORE_PERIOD);
    rst_core_pin_n = 1'b1;
    @(posedge rst_core_n);
    q_write[0] = 1'b0; q_addr[0] = 16'h1040; q_size[0] = 3'b010;
    run_transfers(1);
    checks++;
    if (q_resp[0] === 1'b0 && q_rdata[0] !== table_word(4, 0)) fail("read just after a core reset returned wrong data");
    $display("read in the first cycle after the core reset: %s", q_resp[0] ? "ERROR" : "OKAY");
    wait_core_ready();
    read_expect(IRQ_STATUS, 32'h4, 1'b0);
    expect_equal("irq from aborted", {31'd0, irq}, 1);
    write_expect(IRQ_ENABLE, 32'h0, 1'b0);
    wait_fab(2);
    expect_equal("irq from aborted masked", {31'd0, irq}, 0);
    recover();
    read_expect(IRQ_STATUS, 32'h0, 1'b0);
    write_expect(COMMAND, 32'h1, 1'b0);
    wait_not_busy();
    read_expect(IRQ_STATUS, 32'h1, 1'b0);
    clear_irq();

    // CORE RESET IN EVERY CYCLE OF A READ
    // Steps of 2.9 ns walk the reset across every cycle of both clocks.
    okay_count  = 0;
    error_count = 0;
    for (int step = 0; step < 160; step++) begin
      realtime reset_time;
      int entry;
      logic spectrum;
      entry    = step % 64;
      spectrum = step[0];
      fork
        begin
          q_write[0] = 1'b0;
          q_addr[0]  = spectrum ? 16'h8000 + 16'(8 * step) : 16'h1000 + 16'(16 * entry);
          q_size[0]  = 3'b010;
          run_transfers(1);
        end
        begin
          #(5.0 + 2.9 * step);
          reset_time = $realtime;
          pulse_core_reset();
        end
      join
      checks++;
      if (q_resp[0] === 1'b0) begin
        okay_count++;
        if (q_rdata[0] !== (spectrum ? band_word(2 * step) : table_word(entry, 0))) begin
          fail($sformatf("core reset step %0d: OKAY with wrong data", step));
        end
        if (ack_rise_time > reset_time) fail($sformatf("core reset step %0d: OKAY without an acknowledge", step));
      end else begin
        error_count++;
      end
      wait_core_ready();
      read_expect(IRQ_STATUS, 32'h4, 1'b0);
      clear_irq();
      read_expect(spectrum ? 16'h8004 : 16'h1004 + 16'(16 * entry),
                  spectrum ? band_word(1) : table_word(entry, 1), 1'b0);
    end
    $display("core reset across a read: %0d OKAY, %0d ERROR", okay_count, error_count);
    checks++;
    if (okay_count == 0 || error_count == 0) fail("core reset sweep did not reach both outcomes");

    // FABRIC RESET IN EVERY CYCLE OF A READ OR WRITE
    okay_count  = 0;
    error_count = 0;
    for (int step = 0; step < 160; step++) begin
      int entry;
      int resets_before;
      logic write;
      entry = step % 64;
      write = (step % 3) == 2;
      resets_before = fab_reset_seen;
      if (step % 4 == 1) burst = 250;
      fork
        begin
          q_write[0] = write;
          q_addr[0]  = 16'h1008 + 16'(16 * entry);
          q_size[0]  = 3'b010;
          q_wdata[0] = 32'hC0DE_0000 + step;
          run_transfers(1);
        end
        begin
          #(5.0 + 2.9 * step);
          pulse_fab_reset();
        end
      join
      checks++;
      if (q_resp[0] === 1'b0) begin
        okay_count++;
        if (write && table_word(entry, 2) !== 32'hC0DE_0000 + step) fail("fabric reset: OKAY write did not land");
        if (!write && q_rdata[0] !== table_word(entry, 2)) fail("fabric reset: OKAY read with wrong data");
      end else begin
        error_count++;
      end
      recover();
      if (fab_reset_seen == resets_before) fail("fab_in_reset not raised by a fabric reset");
      read_expect(16'h100C + 16'(16 * entry), table_word(entry, 3), 1'b0);
      checks++;
      begin
        int settle_cycles = 0;
        while ((u_dut.u_core.acc_ack !== 1'b0 || u_dut.u_core.access_state != 0) && settle_cycles < 3000) begin
          @(posedge clk_core);
          settle_cycles++;
        end
        if (settle_cycles >= 3000) begin
          fail("core access side not idle after a fabric reset");
          $display("state %0d ack %b req_sync %b fab_up %b link %b burst %0d cancelled %b table_req %b gnt %b",
                   u_dut.u_core.access_state, u_dut.u_core.acc_ack, u_dut.u_core.acc_req_sync, u_dut.u_core.fab_up,
                   u_dut.u_core.link_up, burst, u_dut.u_core.cancelled, table_hs_req, table_hs_gnt);
        end
      end
    end
    $display("fabric reset across a read or write: %0d OKAY, %0d ERROR", okay_count, error_count);
    checks++;
    if (okay_count == 0 || error_count == 0) fail("fabric reset sweep did not reach both outcomes");

    // RESETS ACROSS THE COMMAND AND EVENT HANDSHAKES
    for (int which = 0; which < 3; which++) begin
      for (int step = 0; step < 140; step++) begin
        int cmds_before;
        cmds_before  = cmd_count;
        fork
          ahb_write(COMMAND, 32'h1 + step[0], resp);
          begin
            #(5.0 + 2.9 * step);
            if (which == 0) pulse_core_reset();
            if (which == 1) pulse_fab_reset();
            if (which == 2) begin
              fork
                pulse_core_reset();
                pulse_fab_reset();
              join
            end
          end
        join
        recover();
        checks++;
        if (cmd_count > cmds_before + 1) fail("one START gave two commands");
        write_expect(COMMAND, 32'h1, 1'b0);
        wait_not_busy();
        read_expect(IRQ_STATUS, 32'h1, 1'b0);
        clear_irq();
      end
    end

    // RESETS ACROSS THE COMPLETION
    for (int which = 0; which < 3; which++) begin
      for (int step = 0; step < 100; step++) begin
        logic [31:0] status;
        write_expect(COMMAND, 32'h1, 1'b0);
        @(posedge evt_valid);
        #(2.9 * step);
        if (which == 0) pulse_core_reset();
        if (which == 1) pulse_fab_reset();
        if (which == 2) begin
          fork
            pulse_core_reset();
            pulse_fab_reset();
          join
        end
        wait_fab(8);
        wait_core_ready();
        ahb_read(STATUS, status, resp);
        checks++;
        if (status[0]) fail("busy left set after a reset across the completion");
        ahb_read(IRQ_STATUS, status, resp);
        if (which == 0 && status[2:0] != 3'b101 && status[2:0] != 3'b100) fail("core reset across the completion: wrong IRQ_STATUS");
        if (which != 0 && status[1:0] != 2'b00) fail("fabric reset across the completion: completion kept");
        recover();
      end
    end

    // RANDOM TRAFFIC WITH RANDOM RESETS
    for (int round = 0; round < 300; round++) begin
      int count;
      count = 1 + $urandom_range(5);
      for (int i = 0; i < count; i++) begin
        int kind;
        kind = $urandom_range(5);
        q_size[i]  = 3'b010;
        q_wdata[i] = $urandom();
        case (kind)
          0: begin q_write[i] = 1'b0; q_addr[i] = 16'h1000 + 16'($urandom_range(255) * 4); end
          1: begin q_write[i] = 1'b0; q_addr[i] = 16'h8000 + 16'($urandom_range(2047) * 4); end
          2: begin q_write[i] = 1'b1; q_addr[i] = 16'h1004 + 16'($urandom_range(63) * 16) + 16'($urandom_range(2) * 4); end
          3: begin q_write[i] = 1'b0; q_addr[i] = 16'($urandom_range(17) * 4); end
          4: begin q_write[i] = 1'b1; q_addr[i] = COMMAND; q_wdata[i] = 32'($urandom_range(2)); end
          default: begin q_write[i] = 1'b1; q_addr[i] = IRQ_STATUS; end
        endcase
      end
      fork
        run_transfers(count);
        begin
          int pick;
          pick = $urandom_range(3);
          #(1.0 * $urandom_range(1500));
          if (pick == 0) pulse_core_reset();
          if (pick == 1) pulse_fab_reset();
          if (pick == 2) begin
            #(1.0 * $urandom_range(60));
            fork
              pulse_core_reset();
              begin
                #(1.0 * $urandom_range(60));
                pulse_fab_reset();
              end
            join
          end
        end
      join
      for (int i = 0; i < count; i++) begin
        if (!q_write[i] && !q_resp[i] && q_addr[i][15:12] == 4'h1) begin
          int e;
          int w;
          e = q_addr[i][9:4];
          w = q_addr[i][3:2];
          checks++;
          if (w == 0 && q_rdata[i] !== table_word(e, 0)) fail("random: table word 0 wrong");
        end
        if (!q_write[i] && !q_resp[i] && q_addr[i][15]) begin
          checks++;
          if (q_rdata[i] !== band_word(q_addr[i][12:2])) fail("random: spectrum word wrong");
        end
      end
      recover();
    end

    // SUMMARY
    wait_fab(10);
    $display("host test: %0d checks, %0d failures, %0d commands, %0d completions sent, %0d taken, %0d fabric resets seen by the core",
             checks, errors, cmd_count, evt_count, evt_taken, fab_reset_seen);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1, "host test failed");
    end
  end

endmodule
