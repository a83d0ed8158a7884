`timescale 1ns/1ps

module tpscan_tb;

  // REGISTER MAP
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_COMMAND     = 16'h0004;
  localparam logic [15:0] REG_STATUS      = 16'h0008;
  localparam logic [15:0] REG_IRQ_STATUS  = 16'h000C;
  localparam logic [15:0] REG_IRQ_ENABLE  = 16'h0010;
  localparam logic [15:0] REG_SPAN_CFG    = 16'h0020;
  localparam logic [15:0] REG_SETTLE      = 16'h0024;
  localparam logic [15:0] REG_FINDER_CFG  = 16'h0028;
  localparam logic [15:0] REG_REFINE_CFG  = 16'h002C;
  localparam logic [15:0] REG_LOOP_CFG    = 16'h0030;
  localparam logic [15:0] REG_MEASURE_CFG = 16'h0034;
  localparam logic [15:0] REG_CMA_RADIUS  = 16'h0038;
  localparam logic [15:0] REG_STAT_FRAME  = 16'h0040;
  localparam logic [15:0] REG_STAT_DEMOD  = 16'h0044;
  localparam logic [15:0] TABLE_BASE      = 16'h1000;
  localparam logic [15:0] SPECTRUM_BASE   = 16'h8000;

  localparam logic [31:0] ID_VALUE = 32'h5450_5301;
  localparam int SCAN = 1;
  localparam int MEASURE = 2;
  localparam int EVENT_SCAN = 0;
  localparam int EVENT_MEASURE = 1;
  localparam int EVENT_ABORTED = 2;

  localparam int FRAME_LIMIT = 6300;
  localparam int DEMOD_LIMIT = 4200;
  localparam int CORE_RESET_CYCLES = 4;  // the specification's minimum lengths
  localparam int FAB_RESET_CYCLES = 4;
  localparam int TABLE_CLEAR_CYCLES = 64;
  localparam int FAB_RELEASE_CYCLES = 4;   // fabric reset synchronizer release

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // Configuration registers with their writable bits and reset values
  localparam int CONFIG_COUNT = 7;
  localparam logic [15:0] CONFIG_ADDR [CONFIG_COUNT] = '{REG_SPAN_CFG, REG_SETTLE, REG_FINDER_CFG,
    REG_REFINE_CFG, REG_LOOP_CFG, REG_MEASURE_CFG, REG_CMA_RADIUS};
  localparam logic [31:0] CONFIG_MASK [CONFIG_COUNT] = '{32'h0000_07FF, 32'h0000_FFFF, 32'h00FF_FFFF,
    32'h0000_FFFF, 32'h00FF_FFFF, 32'h0000_7F3F, 32'h0000_FFFF};
  localparam logic [31:0] CONFIG_RESET [CONFIG_COUNT] = '{32'h0000_04F0, 32'h0000_0400, 32'h0003_0200,
    32'h0000_1F40, 32'h0022_9393, 32'h0000_0000, 32'h0000_0180};

  // CLOCKS AND RESETS
  real core_period = 8.695;
  real fab_period = 20.0;
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.695;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.1;
    forever #(fab_period / 2.0) clk_fab = ~clk_fab;
  end

  // DUT
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic        smp_valid;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic        tune_strobe;
  logic [23:0] tune_word;
  logic [7:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  tpscan dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .tune_strobe   (tune_strobe),
    .tune_word     (tune_word)
  );

  tps_ahb_master ahb (
    .hclk      (clk_fab),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  tps_channelizer channel (
    .clk         (clk_core),
    .tune_strobe (tune_strobe),
    .tune_word   (tune_word),
    .smp_valid   (smp_valid),
    .smp_i       (smp_i),
    .smp_q       (smp_q)
  );

  // BOOKKEEPING
  int     errors = 0;
  int     seed = 1;
  string  test_name = "regs";
  real    watchdog_ns = 2.0e6;
  bit     powered = 0;

  task automatic fail(input string what);
    errors++;
    $error("%s", what);
  endtask

  function automatic int pick(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(posedge clk_fab);
  endtask

  // WATCHDOG
  initial begin
    forever begin
      #10000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // OUTPUT MONITORS
  // Outputs are judged only once both resets have acted after power-up.
  always @(posedge clk_fab) begin
    if (powered && rst_fab_n) begin
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))
        fail($sformatf("ahb_hreadyout %b ahb_hresp %b unknown", ahb_hreadyout, ahb_hresp));
      if ($isunknown(irq))
        fail("irq unknown");
    end
  end

  always @(posedge clk_core) begin
    if (powered && !rst_core_n && tune_strobe !== 1'b0)
      fail($sformatf("tune_strobe %b during core reset", tune_strobe));
  end

  // AHB ACCESS
  // Checked single transfers run in one process, which keeps the compiled
  // bench small. Wait-state bounds: one for fabric registers and refusals,
  // 16 for core-backed accesses while nothing else holds the memories.
  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_VALUE = 2;

  bit          core_idle_bound = 0;
  bit          access_requested = 0;
  logic [15:0] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic [31:0] access_expected;
  logic [31:0] access_mask;
  int          access_kind;
  string       access_name;
  logic [31:0] access_rdata;

  initial begin
    logic error;
    logic done;
    int waits;
    int limit;
    string what;
    forever begin
      wait (access_requested);
      ahb.transfer(access_addr, access_write, 3'd2, access_wdata, access_rdata, error, done);
      what = $sformatf("%s%s 0x%04h", access_name, access_write ? "write" : "read", access_addr);
      if (access_write) what = $sformatf("%s = 0x%08h", what, access_wdata);
      if (!done)
        fail({what, ": no response"});
      else if (access_kind == EXPECT_ERROR && !error)
        fail($sformatf("%s: OKAY (0x%08h), expected ERROR", what, access_rdata));
      else if (access_kind != EXPECT_ERROR && error)
        fail({what, ": ERROR, expected OKAY"});
      else if (access_kind == EXPECT_VALUE && (access_rdata & access_mask) !== (access_expected & access_mask))
        fail($sformatf("%s: 0x%08h, expected 0x%08h under mask 0x%08h", what, access_rdata, access_expected,
                       access_mask));
      waits = ahb.result_waits(0);
      if (error) limit = 2;
      else if (access_addr >= TABLE_BASE) limit = core_idle_bound ? 16 : 1 << 30;
      else limit = 1;
      if (done && waits > limit)
        fail($sformatf("%s: %0d wait states, at most %0d allowed", what, waits, limit));
      access_requested = 0;
    end
  end

  task automatic access(input logic [15:0] addr, input logic write, input logic [31:0] wdata, input int kind,
                        input logic [31:0] expected, input logic [31:0] mask, input string name);
    access_addr = addr;
    access_write = write;
    access_wdata = wdata;
    access_kind = kind;
    access_expected = expected;
    access_mask = mask;
    access_name = (name.len() > 0) ? {name, ": "} : "";
    access_requested = 1;
    wait (!access_requested);
  endtask

  task automatic read_ok(input logic [15:0] addr, output logic [31:0] data);
    access(addr, 1'b0, 32'h0, EXPECT_OKAY, 32'h0, 32'h0, "");
    data = access_rdata;
  endtask

  task automatic write_ok(input logic [15:0] addr, input logic [31:0] data);
    access(addr, 1'b1, data, EXPECT_OKAY, 32'h0, 32'h0, "");
  endtask

  task automatic read_check(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string name);
    access(addr, 1'b0, 32'h0, EXPECT_VALUE, expected, mask, name);
  endtask

  task automatic read_error(input logic [15:0] addr, input string name);
    access(addr, 1'b0, 32'h0, EXPECT_ERROR, 32'h0, 32'h0, name);
  endtask

  task automatic write_error(input logic [15:0] addr, input logic [31:0] data, input string name);
    access(addr, 1'b1, data, EXPECT_ERROR, 32'h0, 32'h0, name);
  endtask

  // TABLE AND SPECTRUM
  function automatic logic [15:0] entry_addr(input int entry, input int word);
    return TABLE_BASE + 16'(16 * entry + 4 * word);
  endfunction

  task automatic read_entry(input int entry, output logic [127:0] value);
    logic [31:0] data;
    for (int w = 0; w < 4; w++) begin
      read_ok(entry_addr(entry, w), data);
      value[32 * w +: 32] = data;
    end
  endtask

  task automatic write_entry(input int entry, input logic [127:0] value);
    for (int w = 0; w < 4; w++) write_ok(entry_addr(entry, w), value[32 * w +: 32]);
  endtask

  task automatic read_band_bin_pair(input int bin, output logic [31:0] data);
    read_ok(SPECTRUM_BASE + 16'(4 * (bin >> 1)), data);
  endtask

  // STATUS AND EVENTS
  task automatic wait_core_ready(input string name);
    logic [31:0] status;
    int polls = 0;
    do begin
      read_ok(REG_STATUS, status);
      polls++;
      if (polls > 40) begin
        fail($sformatf("%s: STATUS.core_ready still 0 after %0d reads (0x%08h)", name, polls, status));
        return;
      end
    end while (status[1] !== 1'b1);
  endtask

  // Polls IRQ_STATUS until the event bit is set, then checks busy is clear.
  task automatic wait_event(input int event_bit, input longint limit_core_cycles, input string name);
    logic [31:0] irq_status;
    logic [31:0] status;
    realtime deadline;
    deadline = $realtime + limit_core_cycles * core_period;
    forever begin
      read_ok(REG_IRQ_STATUS, irq_status);
      if (irq_status[event_bit] === 1'b1) break;
      if ($realtime > deadline) begin
        fail($sformatf("%s: IRQ_STATUS bit %0d not set after %0d clk_core cycles (IRQ_STATUS 0x%08h)", name,
                       event_bit, limit_core_cycles, irq_status));
        return;
      end
      fab_cycles(32);
    end
    read_ok(REG_STATUS, status);
    if (status[0] !== 1'b0)
      fail($sformatf("%s: STATUS.busy still set after the completion event (STATUS 0x%08h)", name, status));
  endtask

  task automatic clear_events();
    write_ok(REG_IRQ_STATUS, 32'h7);
    read_check(REG_IRQ_STATUS, 32'h0, 32'h7, "IRQ_STATUS after clearing");
  endtask

  function automatic longint scan_cycle_limit(input int spans, input int avg_log2, input int settle);
    return longint'(spans) * (settle + 64 + 1400 + (1 << avg_log2) * 8000 + 6000) + 20000;
  endfunction

  // SCAN WITHOUT A CASE
  task automatic configure_scan(input int first, input int last, input int avg_log2, input int settle);
    write_ok(REG_SPAN_CFG, {21'h0, 3'(avg_log2), 4'(last), 4'(first)});
    write_ok(REG_SETTLE, 32'(settle));
    channel.set_holdoff(settle + 64);
  endtask

  task automatic expect_scan_tunes(input int first, input int last);
    if (last < first) last = first;
    for (int k = first; k <= last; k++) channel.expect_tune(24'(4044800 + 307200 * k));
  endtask

  task automatic start_command(input int kind, input string name);
    logic [31:0] status;
    write_ok(REG_COMMAND, 32'(kind));
    read_ok(REG_STATUS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("%s: STATUS.busy not set after the command write (STATUS 0x%08h)", name, status));
  endtask

  task automatic run_noise_scan(input int first, input int last, input int avg_log2, input int settle,
                                input string name);
    configure_scan(first, last, avg_log2, settle);
    expect_scan_tunes(first, last);
    start_command(SCAN, name);
    wait_event(EVENT_SCAN, scan_cycle_limit((last < first) ? 1 : last - first + 1, avg_log2, settle), name);
    if (channel.pending_tunes() != 0)
      fail($sformatf("%s: %0d expected tune strobes did not come", name, channel.pending_tunes()));
    clear_events();
  endtask

  // Reads the table and checks the rules of a completed SCAN that hold for any
  // input: valid entries first, rising centre frequency, and the entry count.
  task automatic check_scan_table(input string name, output int entry_count);
    logic [31:0] status;
    logic [127:0] value;
    logic [23:0] previous;
    int count;
    read_ok(REG_STATUS, status);
    entry_count = int'(status[14:8]);
    count = 0;
    previous = 0;
    for (int e = 0; e < 64; e++) begin
      read_entry(e, value);
      if (value[58]) begin
        if (e != count) fail($sformatf("%s: entry %0d valid after an invalid entry", name, e));
        if (count > 0 && value[23:0] <= previous)
          fail($sformatf("%s: entry %0d centre %0d not above entry %0d centre %0d", name, e, value[23:0],
                         e - 1, previous));
        if (value[57:56] != 2'd0 || value[63:59] != 5'd0)
          fail($sformatf("%s: entry %0d word0 bits [63:56] = 0x%02h after SCAN", name, e, value[63:56]));
        if (value[55:40] < 16'd1000 || value[55:40] > 16'd45000)
          fail($sformatf("%s: entry %0d symbol rate %0d kBd outside 1000..45000", name, e, value[55:40]));
        previous = value[23:0];
        count++;
      end
    end
    if (count != entry_count)
      fail($sformatf("%s: %0d valid entries, STATUS.entry_count %0d", name, count, entry_count));
  endtask

  localparam int RESET_CORE = 0;
  localparam int RESET_FAB = 1;
  localparam int RESET_BOTH = 2;

  // RESET DRIVERS
  // Assertion lands a quarter period after an edge of its own clock, so the
  // stated number of rising edges sees the pin low.
  realtime core_rise = 0;
  realtime fab_rise = 0;
  realtime fab_fall = 0;

  task automatic pulse_core_reset(input int cycles);
    @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b1;
    core_rise = $realtime;
  endtask

  task automatic pulse_fab_reset(input int cycles);
    @(posedge clk_fab);
    #(fab_period / 4.0);
    rst_fab_n = 1'b0;
    fab_fall = $realtime;
    channel.flush_tunes();
    repeat (cycles) begin
      @(posedge clk_fab);
      if (ahb_hresp !== 1'b0 || irq !== 1'b0)
        fail($sformatf("during fabric reset: ahb_hresp %b irq %b, expected both low", ahb_hresp, irq));
    end
    #(fab_period / 4.0);
    rst_fab_n = 1'b1;
    fab_rise = $realtime;
    fab_cycles(FAB_RELEASE_CYCLES);
  endtask

  // Three overlaps at the minimum lengths or longer: core inside a longer
  // fabric reset, core outlasting the fabric reset, and both near together.
  task automatic pulse_both_resets();
    int form;
    form = pick(0, 2);
    fork
      pulse_fab_reset(form == 1 ? FAB_RESET_CYCLES + 8 : FAB_RESET_CYCLES);
      begin
        #(pick(0, 40) * 1.0);
        if (form == 1) #(2.0 * fab_period);
        pulse_core_reset(form == 2 ? CORE_RESET_CYCLES + pick(16, 24) : CORE_RESET_CYCLES + pick(0, 3));
      end
    join
  endtask

  // The clear after a fabric reset runs when the core leaves reset first.
  function automatic int table_clear_expected(input int kind);
    if (kind == RESET_FAB) return 1;
    if (kind == RESET_CORE) return 0;
    if (core_rise + 3.0 * fab_period < fab_rise) return 1;
    if (fab_rise + 3.0 * fab_period < core_rise) return 0;
    return -1;
  endfunction

  // POWER-UP
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    fab_cycles(8);
    powered = 1;
    #(pick(1, 3000) / 100.0);
    if ($urandom % 2) begin
      rst_fab_n = 1'b1;
      core_cycles(pick(0, 5));
      rst_core_n = 1'b1;
    end else begin
      rst_core_n = 1'b1;
      fab_cycles(pick(0, 3));
      rst_fab_n = 1'b1;
    end
    fab_cycles(FAB_RELEASE_CYCLES);
    wait_core_ready("power-up");
    core_cycles(TABLE_CLEAR_CYCLES);
    clear_events();
  endtask

  task automatic check_config_reset(input string name);
    for (int i = 0; i < CONFIG_COUNT; i++) read_check(CONFIG_ADDR[i], CONFIG_RESET[i], 32'hFFFF_FFFF, name);
    read_check(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, name);
  endtask

  // REGS TEST
  function automatic logic [127:0] entry_pattern(input int entry, input int salt);
    logic [127:0] value;
    for (int w = 0; w < 4; w++) value[32 * w +: 32] = 32'h1357_9bdf * (entry + 1) ^ {8'(salt), 8'(w), 16'(entry)};
    return value;
  endfunction

  task automatic test_regs();
    logic [31:0] data;
    logic [127:0] value;
    logic [127:0] prior;
    logic [127:0] after;
    realtime deadline;
    logic [31:0] masks [CONFIG_COUNT + 1];
    logic [15:0] addrs [CONFIG_COUNT + 1];
    logic [15:0] unmapped [$];
    logic [15:0] sized [$];
    int entry_count;
    int measured_entry;
    logic error;
    logic done;

    core_idle_bound = 1;

    // reset values
    read_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    read_check(REG_STATUS, 32'h0000_0002, 32'hFFFF_FFFF, "STATUS after reset");
    read_check(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after reset");
    read_check(REG_STAT_FRAME, 32'h0, 32'hFFFF_FFFF, "STAT_FRAME after reset");
    read_check(REG_STAT_DEMOD, 32'h0, 32'hFFFF_FFFF, "STAT_DEMOD after reset");
    check_config_reset("reset value");
    if (irq !== 1'b0) fail($sformatf("irq %b after reset", irq));

    // writable bits
    for (int i = 0; i < CONFIG_COUNT; i++) begin
      addrs[i] = CONFIG_ADDR[i];
      masks[i] = CONFIG_MASK[i];
    end
    addrs[CONFIG_COUNT] = REG_IRQ_ENABLE;
    masks[CONFIG_COUNT] = 32'h7;
    foreach (addrs[i]) begin
      write_ok(addrs[i], 32'hFFFF_FFFF);
      read_check(addrs[i], masks[i], 32'hFFFF_FFFF, "all ones");
      write_ok(addrs[i], 32'h0);
      read_check(addrs[i], 32'h0, 32'hFFFF_FFFF, "all zeros");
      write_ok(addrs[i], 32'hA5A5_A5A5);
      read_check(addrs[i], 32'hA5A5_A5A5 & masks[i], 32'hFFFF_FFFF, "pattern A5");
      write_ok(addrs[i], 32'h5A5A_5A5A);
      read_check(addrs[i], 32'h5A5A_5A5A & masks[i], 32'hFFFF_FFFF, "pattern 5A");
    end
    for (int i = 0; i < CONFIG_COUNT; i++) write_ok(CONFIG_ADDR[i], CONFIG_RESET[i]);
    write_ok(REG_IRQ_ENABLE, 32'h0);

    // averaging codes 5 to 7 read back as written
    for (int code = 5; code < 8; code++) begin
      write_ok(REG_SPAN_CFG, {21'h0, 3'(code), 8'h21});
      read_check(REG_SPAN_CFG, {21'h0, 3'(code), 8'h21}, 32'hFFFF_FFFF, "SPAN_CFG avg_log2 above 4");
    end
    write_ok(REG_SPAN_CFG, CONFIG_RESET[0]);

    // read-only registers refuse writes
    write_error(REG_ID, 32'h0, "ID write");
    read_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    write_error(REG_STATUS, 32'hFFFF_FFFF, "STATUS write");
    read_check(REG_STATUS, 32'h0000_0002, 32'hFFFF_FFFF, "STATUS after a write");
    write_error(REG_STAT_FRAME, 32'hFFFF_FFFF, "STAT_FRAME write");
    read_check(REG_STAT_FRAME, 32'h0, 32'hFFFF_FFFF, "STAT_FRAME after a write");
    write_error(REG_STAT_DEMOD, 32'hFFFF_FFFF, "STAT_DEMOD write");
    read_check(REG_STAT_DEMOD, 32'h0, 32'hFFFF_FFFF, "STAT_DEMOD after a write");
    read_ok(SPECTRUM_BASE + 16'h0444, data);
    write_error(SPECTRUM_BASE + 16'h0444, ~data, "SPECTRUM write");
    read_check(SPECTRUM_BASE + 16'h0444, data, 32'hFFFF_FFFF, "SPECTRUM after a write");

    // command codes 0 and 3, and no reads of COMMAND
    read_error(REG_COMMAND, "COMMAND read");
    write_ok(REG_COMMAND, 32'h0);
    read_check(REG_STATUS, 32'h0000_0002, 32'hFFFF_FFFF, "STATUS after COMMAND 0");
    write_error(REG_COMMAND, 32'h3, "COMMAND 3");
    read_check(REG_STATUS, 32'h0000_0002, 32'hFFFF_FFFF, "STATUS after COMMAND 3");

    write_entry(3, entry_pattern(3, 1));

    // unmapped addresses
    unmapped = '{16'h0014, 16'h0018, 16'h001C, 16'h003C, 16'h0048, 16'h004C, 16'h0100, 16'h0FFC,
                 16'h1400, 16'h2000, 16'h4000, 16'h7FFC, 16'hA000, 16'hC000, 16'hFFFC};
    foreach (unmapped[i]) begin
      read_error(unmapped[i], "unmapped read");
      write_error(unmapped[i], 32'hFFFF_FFFF, "unmapped write");
    end

    // addresses that are not word aligned
    write_ok(REG_IRQ_ENABLE, 32'h0);
    for (int low = 1; low < 4; low++) begin
      read_error(REG_ID + 16'(low), "unaligned read");
      write_error(REG_SETTLE + 16'(low), 32'hFFFF_FFFF, "unaligned write");
      write_error(REG_IRQ_ENABLE + 16'(low), 32'hFFFF_FFFF, "unaligned write");
      read_error(entry_addr(3, 0) + 16'(low), "unaligned TABLE read");
      write_error(entry_addr(3, 2) + 16'(low), 32'hFFFF_FFFF, "unaligned TABLE write");
      read_error(SPECTRUM_BASE + 16'h0100 + 16'(low), "unaligned SPECTRUM read");
    end
    read_check(REG_SETTLE, CONFIG_RESET[1], 32'hFFFF_FFFF, "SETTLE after unaligned writes");
    read_check(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after unaligned writes");

    // transfers other than 32 bits
    sized = '{REG_ID, REG_SETTLE, REG_IRQ_ENABLE, entry_addr(3, 1), SPECTRUM_BASE + 16'h0100};
    foreach (sized[i]) begin
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        ahb.transfer(sized[i], 1'b0, 3'(size), 32'h0, data, error, done);
        if (!error) fail($sformatf("read 0x%04h with HSIZE %0d got OKAY, expected ERROR", sized[i], size));
        ahb.transfer(sized[i], 1'b1, 3'(size), 32'h0, data, error, done);
        if (!error) fail($sformatf("write 0x%04h with HSIZE %0d got OKAY, expected ERROR", sized[i], size));
      end
    end
    read_check(REG_SETTLE, CONFIG_RESET[1], 32'hFFFF_FFFF, "SETTLE after narrow writes");
    read_check(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after narrow writes");
    read_entry(3, value);
    if (value !== entry_pattern(3, 1))
      fail($sformatf("entry 3 after narrow and unaligned writes: 0x%032h, expected 0x%032h", value, entry_pattern(3, 1)));

    // IDLE, BUSY and unselected transfers
    ahb.clear();
    ahb.push(1'b1, HTRANS_IDLE, 1'b1, 3'd2, REG_SETTLE, 32'h0000_1111);
    ahb.push(1'b1, HTRANS_BUSY, 1'b1, 3'd2, REG_SETTLE, 32'h0000_2222);
    ahb.push(1'b0, HTRANS_NONSEQ, 1'b1, 3'd2, REG_SETTLE, 32'h0000_3333);
    ahb.push(1'b1, HTRANS_IDLE, 1'b1, 3'd0, 16'h0014, 32'h0);
    ahb.push(1'b1, HTRANS_BUSY, 1'b0, 3'd2, 16'hFFFC, 32'h0);
    ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, REG_SETTLE, 32'h0);
    ahb.execute();
    for (int i = 0; i < 5; i++) begin
      if (!ahb.result_done(i) || ahb.result_error(i) || ahb.result_waits(i) != 0)
        fail($sformatf("IDLE/BUSY/unselected transfer %0d: done %0d error %0d waits %0d, expected OKAY zero-wait",
                       i, ahb.result_done(i), ahb.result_error(i), ahb.result_waits(i)));
    end
    if (ahb.result_error(5) || ahb.result_data(5) !== CONFIG_RESET[1])
      fail($sformatf("SETTLE after IDLE/BUSY/unselected writes: 0x%08h error %0d, expected 0x%08h",
                     ahb.result_data(5), ahb.result_error(5), CONFIG_RESET[1]));

    // pipelined write then read of one address
    ahb.clear();
    ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, REG_SETTLE, 32'h0000_1234);
    ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, REG_SETTLE, 32'h0);
    ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, REG_IRQ_ENABLE, 32'h0000_0005);
    ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, REG_IRQ_ENABLE, 32'h0);
    ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, entry_addr(9, 2), 32'hCAFE_F00D);
    ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, entry_addr(9, 0), 32'h0);
    ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, entry_addr(9, 2), 32'h0);
    ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, REG_SETTLE, CONFIG_RESET[1]);
    ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, REG_IRQ_ENABLE, 32'h0);
    ahb.execute();
    for (int i = 0; i < 9; i++)
      if (ahb.result_error(i)) fail($sformatf("pipelined transfer %0d got ERROR", i));
    if (ahb.result_data(1) !== 32'h0000_1234)
      fail($sformatf("SETTLE read right after its write: 0x%08h, expected 0x00001234", ahb.result_data(1)));
    if (ahb.result_data(3) !== 32'h0000_0005)
      fail($sformatf("IRQ_ENABLE read right after its write: 0x%08h, expected 0x00000005", ahb.result_data(3)));
    if (ahb.result_data(6) !== 32'hCAFE_F00D)
      fail($sformatf("entry 9 +8 read right after its write: 0x%08h, expected 0xcafef00d", ahb.result_data(6)));

    // table memory, every word
    for (int e = 0; e < 64; e++) write_entry(e, entry_pattern(e, 2));
    for (int e = 0; e < 64; e++) begin
      read_entry(e, value);
      if (value !== entry_pattern(e, 2))
        fail($sformatf("entry %0d reads 0x%032h, expected 0x%032h", e, value, entry_pattern(e, 2)));
    end

    // snapshot of word 0 read
    read_ok(entry_addr(20, 0), data);
    write_ok(entry_addr(20, 1), 32'h1111_1111);
    write_ok(entry_addr(20, 3), 32'h3333_3333);
    prior = entry_pattern(20, 2);
    read_check(entry_addr(20, 1), prior[63:32], 32'hFFFF_FFFF, "entry 20 +4 from the snapshot");
    read_check(entry_addr(20, 3), prior[127:96], 32'hFFFF_FFFF, "entry 20 +C from the snapshot");
    write_ok(entry_addr(21, 1), 32'h2121_2121);
    read_check(entry_addr(21, 1), 32'h2121_2121, 32'hFFFF_FFFF, "entry 21 +4 without a snapshot");
    read_check(entry_addr(20, 0), prior[31:0], 32'hFFFF_FFFF, "entry 20 +0 again");
    read_check(entry_addr(20, 1), 32'h1111_1111, 32'hFFFF_FFFF, "entry 20 +4 after a new snapshot");
    read_check(entry_addr(20, 3), 32'h3333_3333, 32'hFFFF_FFFF, "entry 20 +C after a new snapshot");

    // spectrum window answers
    read_ok(SPECTRUM_BASE, data);
    read_ok(SPECTRUM_BASE + 16'h1FFC, data);

    core_idle_bound = 0;

    // SCAN of one span, interrupt and status
    write_ok(REG_IRQ_ENABLE, 32'h0);
    configure_scan(6, 1, 1, 200);
    expect_scan_tunes(6, 6);
    start_command(SCAN, "regs SCAN");
    read_check(REG_STATUS, 32'h0000_0003, 32'h0000_0007, "STATUS while SCAN runs");
    wait_event(EVENT_SCAN, scan_cycle_limit(1, 1, 200), "regs SCAN");
    if (channel.pending_tunes() != 0) fail("regs SCAN: span 6 was not tuned");
    read_check(REG_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "IRQ_STATUS after SCAN");
    fab_cycles(2);
    if (irq !== 1'b0) fail("irq high with IRQ_ENABLE 0");
    write_ok(REG_IRQ_ENABLE, 32'h1);
    fab_cycles(2);
    if (irq !== 1'b1) fail("irq low with scan_done set and enabled");
    write_ok(REG_IRQ_STATUS, 32'h6);
    fab_cycles(2);
    if (irq !== 1'b1) fail("irq fell after writing ones to clear bits");
    read_check(REG_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "IRQ_STATUS after clearing other bits");
    write_ok(REG_IRQ_ENABLE, 32'h6);
    fab_cycles(2);
    if (irq !== 1'b0) fail("irq high with scan_done set but not enabled");
    write_ok(REG_IRQ_ENABLE, 32'h1);
    write_ok(REG_IRQ_STATUS, 32'h1);
    fab_cycles(2);
    if (irq !== 1'b0) fail("irq still high after clearing scan_done");
    read_check(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after clearing scan_done");
    check_scan_table("regs SCAN", entry_count);
    read_ok(REG_STAT_FRAME, data);
    if (data[15:0] == 0 || data[15:0] > FRAME_LIMIT)
      fail($sformatf("STAT_FRAME %0d after a two-frame SCAN, expected 1..%0d", data[15:0], FRAME_LIMIT));
    read_check(REG_STATUS, {17'h0, 7'(entry_count), 8'h02}, 32'hFFFF_FFFF, "STATUS after SCAN");

    // MEASURE over all 64 entries: count 0, one entry to measure, one skipped
    for (int e = 0; e < 64; e++) begin
      after = entry_pattern(e, 3);
      after[58] = 1'b0;
      after[59] = 1'b0;
      write_entry(e, after);
    end
    measured_entry = 40;
    value = {64'h0123_4567_89ab_cdef, 6'h0, 1'b1, 2'd0, 16'd30000, 16'd2048, 24'(4044800 + 307200 * 11)};
    write_entry(measured_entry, value);
    prior = {64'h0, 6'h0, 1'b1, 2'd2, 16'd30000, 16'd2048, 24'(4044800 + 307200 * 12)};
    write_entry(measured_entry + 1, prior);
    write_ok(REG_MEASURE_CFG, 32'h0000_0000);
    write_ok(REG_IRQ_ENABLE, 32'h2);
    channel.set_holdoff(200 + 64);
    channel.expect_tune(value[23:0]);
    start_command(MEASURE, "regs MEASURE");
    read_check(REG_STATUS, 32'h0000_0007, 32'h0000_0007, "STATUS while MEASURE runs");
    deadline = $realtime + 400000 * core_period;
    while (irq !== 1'b1 && $realtime < deadline) @(posedge clk_fab);
    if (irq !== 1'b1) fail("regs MEASURE: no irq for measure_done");
    wait_event(EVENT_MEASURE, 1000, "regs MEASURE");
    if (channel.pending_tunes() != 0) fail("regs MEASURE: entry 40 was not tuned");
    read_check(REG_IRQ_STATUS, 32'h2, 32'hFFFF_FFFF, "IRQ_STATUS after MEASURE");
    clear_events();
    read_check(REG_STATUS, {17'h0, 7'(entry_count), 8'h06}, 32'hFFFF_FFFF, "STATUS after MEASURE");
    read_ok(REG_STAT_DEMOD, data);
    if (data[15:0] == 0 || data[15:0] > DEMOD_LIMIT)
      fail($sformatf("STAT_DEMOD %0d after one MEASURE, expected 1..%0d", data[15:0], DEMOD_LIMIT));
    read_entry(measured_entry, after);
    if (after[59] !== 1'b1 || after[58] !== 1'b1 || after[60] !== 1'b0)
      fail($sformatf("entry 40 bits [61:58] = %b after MEASURE, expected measured, valid, not refined",
                     after[61:58]));
    if (after[57:0] !== value[57:0])
      fail($sformatf("entry 40 word0[57:0] changed by MEASURE: 0x%015h, was 0x%015h", after[57:0],
                     value[57:0]));
    read_entry(measured_entry + 1, after);
    if (after !== prior)
      fail($sformatf("skipped entry 41 changed: 0x%032h, was 0x%032h", after, prior));
    for (int e = 0; e < 64; e++) begin
      if (e == measured_entry || e == measured_entry + 1) continue;
      read_ok(entry_addr(e, 1), data);
      if (data[27] !== 1'b0) fail($sformatf("invalid entry %0d marked measured", e));
    end
  endtask

  // BUSY TEST
  // Every write that busy must refuse, then a check that nothing moved.
  // A refused write between two IRQ_STATUS reads, pipelined. The event bit is
  // set in the cycle in which busy clears, so a clear bit in the second read
  // proves that busy held through the write's data phase. When the bit rises
  // in between, the outcome is free and an accepted write is undone.
  int commands_refused = 0;

  task automatic bracketed_write(input int event_bit, input logic [15:0] addr, input logic [31:0] data,
                                 input logic [31:0] prior, input string name, output bit ended);
    logic [31:0] irq_before;
    logic [31:0] irq_after;
    ahb.clear();
    ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, REG_IRQ_STATUS, 32'h0);
    ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, addr, data);
    ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, REG_IRQ_STATUS, 32'h0);
    ahb.execute();
    irq_before = ahb.result_data(0);
    irq_after = ahb.result_data(2);
    ended = irq_after[event_bit] !== 1'b0;
    if (!ahb.result_done(0) || !ahb.result_done(1) || !ahb.result_done(2)) begin
      fail($sformatf("%s: write 0x%04h = 0x%08h: no response", name, addr, data));
    end else if (!ahb.result_error(1)) begin
      if (!ended)
        fail($sformatf("%s: write 0x%04h = 0x%08h: OKAY while busy, expected ERROR", name, addr, data));
      else if (irq_before[event_bit] !== 1'b0)
        fail($sformatf("%s: completion already set before the write to 0x%04h", name, addr));
      else if (addr != REG_COMMAND)
        write_ok(addr, prior);
    end
  endtask

  // COMMAND 1 and 2 are tried only while the command cannot have completed,
  // because an accepted one would start a run. Every SCAN span and MEASURE entry
  // needs more than 1,024 samples after its strobe, so that holds before the
  // strobe and until 512 samples have been played after it.
  function automatic bit surely_busy(input int strobes_at_start);
    return channel.strobe_count == strobes_at_start || (channel.playing && channel.sample_index < 512);
  endfunction

  task automatic busy_attempts(input int round, input int event_bit, input int strobes_at_start,
                               input string name);
    logic [31:0] status;
    logic [31:0] prior [CONFIG_COUNT];
    logic [31:0] table_word;
    logic [31:0] table_word0;
    logic [31:0] irq_status;
    bit ended;
    for (int i = 0; i < CONFIG_COUNT; i++) read_ok(CONFIG_ADDR[i], prior[i]);
    read_ok(entry_addr(round % 64, 2), table_word);
    read_ok(entry_addr(round % 64, 0), table_word0);
    read_ok(REG_STATUS, status);
    if (status[0] !== 1'b1) return;

    if (surely_busy(strobes_at_start)) begin
      write_error(REG_COMMAND, 32'(SCAN), name);
      write_error(REG_COMMAND, 32'(MEASURE), name);
      commands_refused++;
    end
    bracketed_write(event_bit, REG_COMMAND, 32'h0, 32'h0, name, ended);
    for (int i = 0; i < CONFIG_COUNT && !ended; i++)
      bracketed_write(event_bit, CONFIG_ADDR[i], ~prior[i], prior[i], name, ended);
    if (!ended) bracketed_write(event_bit, entry_addr(round % 64, 2), ~table_word, table_word, name, ended);
    if (!ended) bracketed_write(event_bit, entry_addr(round % 64, 0), 32'hFFFF_FFFF, table_word0, name, ended);

    for (int i = 0; i < CONFIG_COUNT; i++)
      read_check(CONFIG_ADDR[i], prior[i], 32'hFFFF_FFFF, {name, ": configuration after refused writes"});
    if (!ended) begin
      ahb.clear();
      ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, REG_STATUS, 32'h0);
      ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, REG_IRQ_STATUS, 32'h0);
      ahb.execute();
      status = ahb.result_data(0);
      irq_status = ahb.result_data(1);
      if (irq_status[event_bit] === 1'b0 && status[0] !== 1'b1)
        fail($sformatf("%s: busy after refused writes: STATUS 0x%08h", name, status));
    end
  endtask

  task automatic read_span_band(input int span, output logic [31:0] words [128]);
    for (int w = 0; w < 128; w++) read_ok(SPECTRUM_BASE + 16'(4 * (128 * span + w)), words[w]);
  endtask

  task automatic test_busy();
    logic [31:0] band_first [128];
    logic [31:0] band_again [128];
    logic [127:0] table_first [64];
    logic [127:0] value;
    logic [127:0] pre;
    logic [127:0] post;
    logic [127:0] reference;
    logic [31:0] status;
    int entry_count;
    int round;
    int polls;
    int seen_pre;
    int seen_post;
    int strobes;
    bit finished;

    // reference SCAN
    run_noise_scan(9, 9, 1, 300, "busy reference SCAN");
    check_scan_table("busy reference SCAN", entry_count);
    read_span_band(9, band_first);
    for (int e = 0; e < 64; e++) read_entry(e, table_first[e]);

    // SCAN again, with refused writes throughout
    write_ok(REG_MEASURE_CFG, {17'h0, 7'd1, 2'b00, 6'd63});
    expect_scan_tunes(9, 9);
    strobes = channel.strobe_count;
    commands_refused = 0;
    start_command(SCAN, "busy SCAN");
    round = 0;
    finished = 0;
    while (!finished) begin
      busy_attempts(round, EVENT_SCAN, strobes, "busy SCAN");
      round++;
      fab_cycles(pick(50, 600));
      read_ok(REG_STATUS, status);
      finished = (status[0] == 1'b0);
      if (round > 400) begin
        fail("busy SCAN: still busy after 400 rounds");
        finished = 1;
      end
    end
    wait_event(EVENT_SCAN, 1000, "busy SCAN");
    clear_events();
    if (round < 3) fail($sformatf("busy SCAN: only %0d rounds of refused writes while busy", round));
    if (commands_refused == 0) fail("busy SCAN: no round refused COMMAND 1 and 2");
    read_span_band(9, band_again);
    for (int w = 0; w < 128; w++)
      if (band_again[w] !== band_first[w])
        fail($sformatf("busy SCAN: band word %0d is 0x%08h, 0x%08h without refused writes", 128 * 9 + w,
                       band_again[w], band_first[w]));
    for (int e = 0; e < 64; e++) begin
      read_entry(e, value);
      if (value[58] !== table_first[e][58] || (value[58] && value[63:0] !== table_first[e][63:0]))
        fail($sformatf("busy SCAN: entry %0d word0 0x%016h, 0x%016h without refused writes", e, value[63:0],
                       table_first[e][63:0]));
    end

    // MEASURE of one written entry, twice
    for (int e = 0; e < 64; e++) begin
      read_ok(entry_addr(e, 1), status);
      if (status[26]) write_ok(entry_addr(e, 1), status & ~32'h0400_0000);
    end
    pre = {32'h1234_5678, 32'h0000_0100, 6'h0, 1'b1, 2'd0, 16'd25000, 16'd1707, 24'(4044800 + 307200 * 7)};
    write_entry(17, pre);
    write_ok(REG_MEASURE_CFG, {17'h0, 7'd1, 2'b00, 6'd17});
    write_ok(REG_SETTLE, 32'd256);
    channel.set_holdoff(256 + 64);
    channel.expect_tune(pre[23:0]);
    start_command(MEASURE, "busy reference MEASURE");
    wait_event(EVENT_MEASURE, 400000, "busy reference MEASURE");
    clear_events();
    read_entry(17, reference);
    if (reference[59] !== 1'b1 || reference[58] !== 1'b1 || reference[57:0] !== pre[57:0])
      fail($sformatf("busy reference MEASURE: entry 17 word0 0x%016h, written 0x%016h", reference[63:0],
                     pre[63:0]));

    // Each poll reads word 0, waits, then reads the rest. A write that lands
    // inside the wait shows as a mix of the entry prior and after MEASURE
    // unless the snapshot holds.
    write_entry(17, pre);
    channel.expect_tune(pre[23:0]);
    strobes = channel.strobe_count;
    commands_refused = 0;
    start_command(MEASURE, "busy MEASURE");
    round = 0;
    polls = 0;
    seen_pre = 0;
    seen_post = 0;
    finished = 0;
    post = 'x;
    while (!finished) begin
      if (round % 4 == 0) busy_attempts(round, EVENT_MEASURE, strobes, "busy MEASURE");
      round++;
      read_ok(entry_addr(17, 0), value[31:0]);
      fab_cycles(pick(20, 120));
      read_ok(entry_addr(17, 1), value[63:32]);
      read_ok(entry_addr(17, 2), value[95:64]);
      read_ok(entry_addr(17, 3), value[127:96]);
      polls++;
      if (value === pre) seen_pre++;
      else if (value[59] === 1'b1 && value[58] === 1'b1 && value[57:0] === pre[57:0]) begin
        if (seen_post == 0) post = value;
        else if (value !== post)
          fail($sformatf("busy MEASURE: entry 17 read 0x%032h after 0x%032h", value, post));
        seen_post++;
      end else
        fail($sformatf("busy MEASURE: entry 17 read 0x%032h mixes two states (before 0x%032h)", value, pre));
      read_ok(REG_STATUS, status);
      finished = (status[0] == 1'b0);
      if (round > 3000) begin
        fail("busy MEASURE: still busy after 3000 polls");
        finished = 1;
      end
    end
    wait_event(EVENT_MEASURE, 1000, "busy MEASURE");
    clear_events();
    read_entry(17, value);
    if (value[63:0] !== reference[63:0])
      fail($sformatf("busy MEASURE: entry 17 word0 0x%016h, 0x%016h without refused writes", value[63:0],
                     reference[63:0]));
    if (seen_post > 0 && value !== post)
      fail($sformatf("busy MEASURE: entry 17 is 0x%032h, polled 0x%032h after its write", value, post));
    if (seen_pre == 0) fail("busy MEASURE: no poll saw the entry before its write");
    if (commands_refused == 0) fail("busy MEASURE: no round refused COMMAND 1 and 2");
    $display("busy MEASURE: %0d polls, %0d before the write, %0d after", polls, seen_pre, seen_post);
  endtask

  // RESET TESTS
  function automatic string reset_name(input int kind);
    case (kind)
      RESET_CORE: return "core reset";
      RESET_FAB:  return "fabric reset";
      default:    return "both resets";
    endcase
  endfunction

  task automatic pulse_reset(input int kind);
    case (kind)
      RESET_CORE: pulse_core_reset(CORE_RESET_CYCLES);
      RESET_FAB:  pulse_fab_reset(FAB_RESET_CYCLES);
      default:    pulse_both_resets();
    endcase
  endtask

  // A strobe already on its way when the reset lands is tolerated.
  task automatic drop_expected_tunes();
    channel.flush_tunes();
    channel.grace_cycles = 40;
  endtask

  // The state a reset must leave behind, checked once the specification's
  // waits have passed.
  task automatic check_after_reset(input int kind, input bit was_busy, input string name);
    logic [31:0] data;
    logic [31:0] irq_status;
    int clear;
    clear = table_clear_expected(kind);
    wait_core_ready(name);
    core_cycles(TABLE_CLEAR_CYCLES);
    read_ok(REG_STATUS, data);
    if (data[1:0] !== 2'b10) fail($sformatf("%s: STATUS 0x%08h, expected core_ready and not busy", name, data));
    read_ok(REG_IRQ_STATUS, irq_status);
    case (kind)
      RESET_CORE:
        if (irq_status[2] !== 1'b1 || (!was_busy && irq_status[1:0] !== 2'b00))
          fail($sformatf("%s: IRQ_STATUS 0x%08h, expected aborted%s", name, irq_status,
                         was_busy ? "" : " alone"));
      RESET_FAB:
        if (irq_status[2:0] !== 3'b000)
          fail($sformatf("%s: IRQ_STATUS 0x%08h, expected 0 after a fabric reset", name, irq_status));
      default:
        if (irq_status[1:0] !== 2'b00)
          fail($sformatf("%s: IRQ_STATUS 0x%08h, expected no completion after a fabric reset", name, irq_status));
    endcase
    if (kind != RESET_CORE) check_config_reset(name);
    if (clear == 1) begin
      for (int e = 0; e < 64; e++) begin
        read_ok(entry_addr(e, 1), data);
        if (data[26] !== 1'b0) fail($sformatf("%s: entry %0d still valid (+4 = 0x%08h)", name, e, data));
      end
    end
    clear_events();
    write_ok(REG_IRQ_ENABLE, 32'h7);
  endtask

  // Quiet period after a reset: no strobe, no event, no busy.
  task automatic check_quiet(input int core_cycle_count, input string name);
    int strobes;
    strobes = channel.strobe_count;
    core_cycles(core_cycle_count);
    if (channel.strobe_count != strobes)
      fail($sformatf("%s: %0d tune strobes with no command", name, channel.strobe_count - strobes));
    read_check(REG_IRQ_STATUS, 32'h0, 32'h7, {name, ": no event with no command"});
    if (irq !== 1'b0) fail($sformatf("%s: irq %b with no event", name, irq));
    read_check(REG_STATUS, 32'h2, 32'h3, {name, ": idle with no command"});
  endtask

  // Background reads while a reset lands: each ends OKAY or ERROR, and the
  // master reports a hang.
  bit traffic_on = 0;
  int traffic_reads = 0;

  task automatic background_traffic();
    logic [31:0] data;
    logic error;
    logic done;
    logic [15:0] addrs [4];
    addrs = '{REG_STATUS, entry_addr(5, 0), SPECTRUM_BASE + 16'h0200, entry_addr(5, 2)};
    while (traffic_on) begin
      ahb.transfer(addrs[traffic_reads % 4], 1'b0, 3'd2, 32'h0, data, error, done);
      traffic_reads++;
      fab_cycles(pick(0, 6));
    end
  endtask

  // Reset in mid-SCAN with reads in flight.
  task automatic reset_during_scan(input int kind, input int delay_cycles, input string name);
    logic [127:0] written;
    for (int e = 0; e < 64; e++) begin
      written = entry_pattern(e, 5);
      written[58] = 1'b1;
      write_entry(e, written);
    end
    write_ok(REG_IRQ_ENABLE, 32'h7);
    configure_scan(2, 3, 0, 100);
    expect_scan_tunes(2, 3);
    start_command(SCAN, name);
    traffic_on = 1;
    fork
      background_traffic();
      begin
        core_cycles(delay_cycles);
        drop_expected_tunes();
        pulse_reset(kind);
        traffic_on = 0;
      end
    join
    check_after_reset(kind, 1'b1, name);
    check_quiet(scan_cycle_limit(2, 0, 100), {name, ", afterwards"});
  endtask

  // Reset in every clk_core cycle of a TABLE or SPECTRUM read handshake. A
  // read that ends OKAY carries the data from prior the reset. One that is
  // waiting when the slave's reset falls is kept and ends with ERROR after it.
  logic [127:0] entry_after;

  task automatic reset_sweep(input int kind, input bit spectrum, input string name);
    logic [31:0] data;
    logic [31:0] expected;
    logic [127:0] written;
    logic [127:0] expected_entry;
    logic [15:0] addr;
    logic error;
    logic done;
    realtime done_time;
    int handshake_cycles;
    int okay_count;
    int error_count;
    int clear;
    string step;

    addr = spectrum ? SPECTRUM_BASE + 16'h0210 : entry_addr(12, 0);
    written = entry_pattern(12, 6);
    written[58] = 1'b1;
    if (!spectrum) write_entry(12, written);
    read_ok(addr, expected);
    handshake_cycles = int'((ahb.result_waits(0) + 2) * fab_period / core_period) + 6;
    okay_count = 0;
    error_count = 0;

    for (int k = 0; k <= handshake_cycles; k++) begin
      step = $sformatf("%s, cycle %0d", name, k);
      if (!spectrum) write_entry(12, written);
      fork
        begin
          ahb.transfer(addr, 1'b0, 3'd2, 32'h0, data, error, done);
          done_time = $realtime;
        end
        begin
          do @(posedge clk_fab); while (!(ahb_hsel && ahb_htrans == HTRANS_NONSEQ && ahb_hready));
          core_cycles(k);
          pulse_reset(kind);
        end
      join

      if (!done) begin
        fail($sformatf("%s: read 0x%04h got no response", step, addr));
      end else if (!error) begin
        okay_count++;
        if (data !== expected)
          fail($sformatf("%s: read 0x%04h ended OKAY with 0x%08h, expected 0x%08h", step, addr, data, expected));
        if (kind != RESET_CORE && done_time > fab_fall)
          fail($sformatf("%s: read ended OKAY after the fabric reset fell", step));
      end else begin
        error_count++;
        if (kind != RESET_CORE && done_time < fab_fall)
          fail($sformatf("%s: read ended with ERROR before the fabric reset fell", step));
        if (kind != RESET_CORE && done_time > fab_fall && done_time < fab_rise + 2.0 * fab_period)
          fail($sformatf("%s: kept read ended before the slave left reset", step));
      end

      clear = table_clear_expected(kind);
      check_after_reset(kind, 1'b0, step);
      if (!spectrum) begin
        // An entry that the clear made invalid has only its valid bit defined
        read_entry(12, entry_after);
        expected_entry = written;
        if (clear == 1 || (clear == -1 && entry_after[58] === 1'b0)) begin
          if (entry_after[58] !== 1'b0)
            fail($sformatf("%s: entry 12 is 0x%032h, expected valid clear", step, entry_after));
        end else if (entry_after !== expected_entry) begin
          fail($sformatf("%s: entry 12 is 0x%032h, expected 0x%032h", step, entry_after, expected_entry));
        end
      end else begin
        read_check(addr, expected, 32'hFFFF_FFFF, {step, ": spectrum word"});
      end
    end
    $display("%s: %0d cycles, %0d OKAY, %0d ERROR", name, handshake_cycles + 1, okay_count, error_count);
    if (okay_count == 0 || error_count == 0)
      fail($sformatf("%s: the sweep did not reach both outcomes (%0d OKAY, %0d ERROR)", name, okay_count,
                     error_count));
  endtask

  // Address phase on the n-th clk_fab edge after a reset pin rises.
  task automatic access_after_release(input int kind, input int edge_number, input logic [15:0] addr,
                                      output logic [31:0] data, output logic error);
    logic done;
    @(posedge clk_fab);
    #(fab_period / 4.0);
    if (kind == RESET_CORE) rst_core_n = 1'b0;
    else begin
      rst_fab_n = 1'b0;
      fab_fall = $realtime;
      channel.flush_tunes();
    end
    repeat (FAB_RESET_CYCLES - 1) @(posedge clk_fab);
    fork
      begin
        repeat (edge_number - 1) @(posedge clk_fab);
        ahb.transfer(addr, 1'b0, 3'd2, 32'h0, data, error, done);
      end
      begin
        @(posedge clk_fab);
        #(fab_period / 4.0);
        if (kind == RESET_CORE) begin
          rst_core_n = 1'b1;
          core_rise = $realtime;
        end else begin
          rst_fab_n = 1'b1;
          fab_rise = $realtime;
        end
      end
    join
    if (!done) fail($sformatf("read 0x%04h on edge %0d after a %s: no response", addr, edge_number,
                              reset_name(kind)));
  endtask

  // MEASURE ACROSS A RESET
  // The noise after a strobe depends on the tune word alone, so every MEASURE of one entry with the same settings
  // gives the same results. A reset in the measure pass of one MEASURE must leave nothing that changes the next.
  localparam int MEASURED_ENTRY = 17;
  localparam int MEASURE_SETTLE = 256;
  localparam int RESET_BEFORE_EVENT = 1000;  // core cycles, inside the summed symbols of the measure pass

  int strobe_age = 0;

  always @(posedge clk_core) strobe_age = (tune_strobe === 1'b1) ? 0 : strobe_age + 1;

  function automatic logic [127:0] measure_entry();
    return {64'h0, 6'h0, 1'b1, 2'd0, 16'd25000, 16'd1707, 24'(4044800 + 307200 * 7)};
  endfunction

  task automatic start_measure(input string name);
    logic [127:0] entry;
    entry = measure_entry();
    write_ok(REG_SETTLE, 32'(MEASURE_SETTLE));
    write_ok(REG_MEASURE_CFG, {17'h0, 7'd1, 2'b00, 6'(MEASURED_ENTRY)});
    write_ok(REG_IRQ_ENABLE, 32'h2);
    write_entry(MEASURED_ENTRY, entry);
    channel.set_holdoff(MEASURE_SETTLE + 64);
    channel.expect_tune(entry[23:0]);
    start_command(MEASURE, name);
  endtask

  // Returns the entry and the core cycles from the strobe to the rise of irq.
  task automatic measure_once(input string name, output logic [127:0] value, output int event_age);
    realtime deadline;
    start_measure(name);
    deadline = $realtime + 400000 * core_period;
    while (irq !== 1'b1 && $realtime < deadline) @(posedge clk_fab);
    event_age = strobe_age;
    wait_event(EVENT_MEASURE, 1000, name);
    clear_events();
    if (channel.pending_tunes() != 0) fail($sformatf("%s: entry %0d was not tuned", name, MEASURED_ENTRY));
    read_entry(MEASURED_ENTRY, value);
    if (value[61:58] !== 4'b0011)
      fail($sformatf("%s: entry %0d bits [61:58] = %b, expected measured and valid", name, MEASURED_ENTRY,
                     value[61:58]));
  endtask

  task automatic reset_during_measure(input int kind, input int offsets, input string name);
    logic [127:0] reference;
    logic [127:0] value;
    int event_age;
    int unused_age;
    int strobes;
    string step;

    measure_once({name, ", reference"}, reference, event_age);
    $display("%s: reference event %0d cycles after the strobe, error sum %0d, signal sum %0d", name, event_age,
             reference[95:64], reference[127:96]);
    if (event_age <= RESET_BEFORE_EVENT) begin
      fail($sformatf("%s: reference MEASURE took only %0d cycles from its strobe", name, event_age));
      return;
    end

    // Adjacent cycles, so that the reset meets both phases of a symbol
    for (int k = 0; k < offsets; k++) begin
      step = $sformatf("%s, %0d cycles before the event", name, RESET_BEFORE_EVENT - k);
      strobes = channel.strobe_count;
      start_measure(step);
      while (channel.strobe_count == strobes) @(posedge clk_core);
      core_cycles(event_age - RESET_BEFORE_EVENT + k);
      if (irq !== 1'b0) fail($sformatf("%s: irq %b before the reset", step, irq));
      drop_expected_tunes();
      pulse_reset(kind);

      // No completion is near, so a core reset sets aborted alone
      check_after_reset(kind, 1'b0, step);
      if (kind != RESET_CORE) begin
        core_cycles(RESET_BEFORE_EVENT + 200);
        read_check(REG_IRQ_STATUS, 32'h0, 32'h7, {step, ": no completion after the fabric reset"});
      end

      measure_once({step, ", again"}, value, unused_age);
      if (value !== reference)
        fail($sformatf("%s: entry %0d is 0x%032h, 0x%032h without the reset", step, MEASURED_ENTRY, value,
                       reference));
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    logic [127:0] written;
    logic error;
    int entry_count;

    // mid-SCAN, minimum length
    reset_during_scan(RESET_CORE, pick(1500, 9000), "core reset in mid-SCAN");
    run_noise_scan(4, 4, 0, 100, "SCAN after core reset");

    // long core reset: core-backed addresses refuse, fabric registers answer
    written = entry_pattern(30, 7);
    write_entry(30, written);
    @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b0;
    fab_cycles(3);
    read_check(REG_STATUS, 32'h0, 32'h3, "STATUS 3 edges into a core reset");
    read_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during core reset");
    read_check(REG_SETTLE, 32'd100, 32'hFFFF_FFFF, "SETTLE during core reset");
    write_ok(REG_SETTLE, 32'd120);
    read_check(REG_SETTLE, 32'd120, 32'hFFFF_FFFF, "SETTLE written during core reset");
    read_error(entry_addr(30, 0), "TABLE read during core reset");
    read_error(entry_addr(30, 3), "TABLE read during core reset");
    write_error(entry_addr(30, 2), 32'h0, "TABLE write during core reset");
    read_error(SPECTRUM_BASE + 16'h0040, "SPECTRUM read during core reset");
    write_error(REG_COMMAND, 32'(SCAN), "COMMAND during core reset");
    read_check(REG_STATUS, 32'h0, 32'h3, "STATUS after COMMAND during core reset");
    read_check(REG_IRQ_STATUS, 32'h4, 32'h7, "IRQ_STATUS during core reset");
    fab_cycles(pick(2, 20));
    rst_core_n = 1'b1;
    core_rise = $realtime;
    fab_cycles(8);
    read_check(REG_STATUS, 32'h2, 32'h3, "STATUS 8 edges after a core reset");
    read_ok(entry_addr(30, 0), data);
    check_after_reset(RESET_CORE, 1'b0, "long core reset");
    read_entry(30, entry_after);
    if (entry_after !== written)
      fail($sformatf("entry 30 after core reset: 0x%032h, expected 0x%032h", entry_after, written));
    read_check(REG_SETTLE, 32'd120, 32'hFFFF_FFFF, "SETTLE kept through a core reset");
    write_ok(REG_SETTLE, 32'd100);

    // access in the first clk_fab cycle after the reset ends
    access_after_release(RESET_CORE, 1, entry_addr(30, 0), data, error);
    if (!error) fail($sformatf("TABLE read on the first edge after a core reset got OKAY (0x%08h)", data));
    check_after_reset(RESET_CORE, 1'b0, "TABLE read on the first edge after a core reset");
    access_after_release(RESET_CORE, 1, REG_SETTLE, data, error);
    if (error || data !== 32'd100)
      fail($sformatf("SETTLE read on the first edge after a core reset: error %0d data 0x%08h", error, data));
    check_after_reset(RESET_CORE, 1'b0, "SETTLE read on the first edge after a core reset");

    // minimum length while idle, and in each cycle of a read handshake
    pulse_core_reset(CORE_RESET_CYCLES);
    check_after_reset(RESET_CORE, 1'b0, "minimum core reset while idle");
    check_quiet(2000, "minimum core reset while idle");
    reset_sweep(RESET_CORE, 1'b0, "core reset during TABLE read");
    reset_sweep(RESET_CORE, 1'b1, "core reset during SPECTRUM read");
    reset_during_measure(RESET_CORE, 2, "core reset in the measure pass");

    // new command after it all
    run_noise_scan(5, 5, 0, 100, "final SCAN");
    check_scan_table("final SCAN", entry_count);
  endtask

  // A TABLE read waits behind the clear that follows a fabric reset, and a
  // second fabric reset lands while it waits. The core must drop that read,
  // so the first SPECTRUM read that the slave serves afterwards returns the
  // band word and not the table word. The sweep moves the second reset across
  // the wait.
  task automatic reset_during_clear_wait(input string name);
    logic [31:0] band_word;
    logic [31:0] data;
    logic [15:0] band_addr;
    logic error;
    logic done;
    int refused;
    int kept;
    string step;

    band_addr = SPECTRUM_BASE + 16'h0810;
    read_ok(band_addr, band_word);
    kept = 0;
    for (int k = 0; k <= 14; k++) begin
      step = $sformatf("%s, second reset %0d cycles in", name, k);
      pulse_fab_reset(FAB_RESET_CYCLES);
      wait_core_ready(step);
      fork
        begin
          ahb.transfer(entry_addr(7, 1), 1'b0, 3'd2, 32'h0, data, error, done);
          if (!done)
            fail($sformatf("%s: TABLE read got no response", step));
          else if (!error && data[26] !== 1'b0)
            fail($sformatf("%s: TABLE read after the clear shows valid (+4 = 0x%08h)", step, data));
          if (error) kept++;
          refused = 0;
          do begin
            ahb.transfer(band_addr, 1'b0, 3'd2, 32'h0, data, error, done);
            if (error) refused++;
          end while (done && error && refused < 40);
          if (!done || error)
            fail($sformatf("%s: SPECTRUM read not served after the reset (%0d refused)", step, refused));
          else if (data !== band_word)
            fail($sformatf("%s: SPECTRUM read 0x%04h returned 0x%08h, expected 0x%08h", step, band_addr, data,
                           band_word));
        end
        begin
          do @(posedge clk_fab); while (!(ahb_hsel && ahb_htrans == HTRANS_NONSEQ && ahb_hready));
          fab_cycles(k);
          pulse_fab_reset(FAB_RESET_CYCLES);
        end
      join
      check_after_reset(RESET_FAB, 1'b0, step);
    end
    $display("%s: 15 steps, %0d TABLE reads kept by the second reset", name, kept);
    if (kept == 0) fail($sformatf("%s: no TABLE read was waiting when the second reset came", name));
  endtask

  task automatic test_reset_fab();
    logic [31:0] data;
    logic error;
    logic done;
    int entry_count;

    // mid-SCAN, minimum length
    reset_during_scan(RESET_FAB, pick(1500, 9000), "fabric reset in mid-SCAN");
    run_noise_scan(4, 4, 0, 100, "SCAN after fabric reset");

    // transfers during a long fabric reset
    @(posedge clk_fab);
    #(fab_period / 4.0);
    rst_fab_n = 1'b0;
    fab_fall = $realtime;
    fab_cycles(3);
    fork
      begin
        ahb.transfer(REG_ID, 1'b0, 3'd2, 32'h0, data, error, done);
        if (!done || !error)
          fail($sformatf("ID read during fabric reset: done %0d error %0d, expected ERROR", done, error));
        if ($realtime < fab_rise + 2.0 * fab_period)
          fail("ID read during fabric reset ended before the slave left reset");
      end
      begin
        fab_rise = 1.0e12;
        fab_cycles(12);
        #(fab_period / 4.0);
        rst_fab_n = 1'b1;
        fab_rise = $realtime;
      end
    join
    fab_cycles(FAB_RELEASE_CYCLES);
    check_after_reset(RESET_FAB, 1'b0, "long fabric reset");

    @(posedge clk_fab);
    #(fab_period / 4.0);
    rst_fab_n = 1'b0;
    fab_fall = $realtime;
    fab_cycles(2);
    fork
      begin
        ahb.transfer(REG_SETTLE, 1'b1, 3'd2, 32'h0000_0777, data, error, done);
        if (!done || !error)
          fail($sformatf("SETTLE write during fabric reset: done %0d error %0d, expected ERROR", done, error));
      end
      begin
        fab_cycles(6);
        #(fab_period / 4.0);
        rst_fab_n = 1'b1;
        fab_rise = $realtime;
      end
    join
    fab_cycles(FAB_RELEASE_CYCLES);
    check_after_reset(RESET_FAB, 1'b0, "fabric reset with a write");

    // accesses on the first three clk_fab edges after the reset ends
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      access_after_release(RESET_FAB, edge_number, REG_ID, data, error);
      if (edge_number < 3 && !error)
        fail($sformatf("ID read on edge %0d after a fabric reset got OKAY, expected ERROR", edge_number));
      if (edge_number == 3 && (error || data !== ID_VALUE))
        fail($sformatf("ID read on edge 3 after a fabric reset: error %0d data 0x%08h, expected OKAY", error,
                       data));
      fab_cycles(FAB_RELEASE_CYCLES);
      check_after_reset(RESET_FAB, 1'b0, $sformatf("ID read on edge %0d after a fabric reset", edge_number));
    end

    // minimum length while idle, and in each cycle of a read handshake
    pulse_fab_reset(FAB_RESET_CYCLES);
    check_after_reset(RESET_FAB, 1'b0, "minimum fabric reset while idle");
    check_quiet(2000, "minimum fabric reset while idle");
    reset_sweep(RESET_FAB, 1'b0, "fabric reset during TABLE read");
    reset_sweep(RESET_FAB, 1'b1, "fabric reset during SPECTRUM read");
    reset_during_clear_wait("fabric reset during a wait for the clear");
    reset_during_measure(RESET_FAB, 1, "fabric reset in the measure pass");

    run_noise_scan(5, 5, 0, 100, "final SCAN");
    check_scan_table("final SCAN", entry_count);
  endtask

  // Random start states: each round starts a SCAN, lets it run a random time
  // and resets one domain or both at the minimum length.
  task automatic test_reset_both();
    int kind;
    int settle;
    int span;
    int entry_count;

    for (int round = 0; round < 6; round++) begin
      kind = (round < 3) ? RESET_BOTH : pick(0, 2);
      settle = pick(40, 300);
      span = pick(0, 15);
      write_ok(REG_IRQ_ENABLE, 32'h7);
      configure_scan(span, span, 0, settle);
      expect_scan_tunes(span, span);
      start_command(SCAN, "random start");
      traffic_on = 1;
      fork
        background_traffic();
        begin
          core_cycles(pick(0, 9000));
          drop_expected_tunes();
          pulse_reset(kind);
          traffic_on = 0;
        end
      join
      check_after_reset(kind, 1'b1, $sformatf("round %0d, %s from a random start", round, reset_name(kind)));
    end
    check_quiet(scan_cycle_limit(1, 0, 300), "after the random rounds");

    reset_sweep(RESET_BOTH, 1'b0, "both resets during TABLE read");

    run_noise_scan(5, 5, 0, 100, "final SCAN");
    check_scan_table("final SCAN", entry_count);
  endtask

  // CASE RUNS
  localparam int MEASURE_FIELDS = 15;
  localparam int HEADER_FIELDS = 12;

  logic [31:0] case_header [HEADER_FIELDS];
  logic [31:0] case_writes [4096];
  logic [15:0] case_band [4096];
  logic [63:0] case_table [64];
  logic [31:0] case_measure [64 * MEASURE_FIELDS];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  // A mirrored case plays the conjugate of its streams, so every carrier sits
  // on the other side of its tune word.
  bit mirror_cases = 0;

  // Word0 of every entry as software last saw or wrote it. A MEASURE follows
  // the case's own writes with no table read in between, so the last host
  // access before it is the one that software made.
  logic [63:0] word0_known [64];

  task automatic read_word0_all();
    for (int e = 0; e < 64; e++) begin
      read_ok(entry_addr(e, 0), word0_known[e][31:0]);
      read_ok(entry_addr(e, 1), word0_known[e][63:32]);
    end
  endtask

  task automatic check_case_scan(input string name, input int band_first, input int band_count,
                                 input int entry_count);
    logic [31:0] data;
    logic [63:0] word0;
    logic [15:0] bin;
    int mismatches;

    read_ok(REG_STATUS, data);
    if (int'(data[14:8]) != entry_count)
      fail($sformatf("%s: STATUS.entry_count %0d, expected %0d", name, data[14:8], entry_count));
    if (data[2] !== 1'b0) fail($sformatf("%s: STATUS 0x%08h says the last command was MEASURE", name, data));

    mismatches = 0;
    for (int b = band_first & ~1; b < band_first + band_count; b += 2) begin
      read_band_bin_pair(b, data);
      for (int half = 0; half < 2; half++) begin
        if (b + half < band_first || b + half >= band_first + band_count) continue;
        bin = data[16 * half +: 16];
        if (bin !== case_band[b + half - band_first]) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("%s: band bin %0d is 0x%04h, expected 0x%04h", name, b + half, bin,
                           case_band[b + half - band_first]));
        end
      end
    end
    if (mismatches > 8) fail($sformatf("%s: %0d band bins differ in all", name, mismatches));

    for (int e = 0; e < 64; e++) begin
      read_ok(entry_addr(e, 0), word0[31:0]);
      read_ok(entry_addr(e, 1), word0[63:32]);
      word0_known[e] = word0;
      if (e < entry_count) begin
        if (word0 !== case_table[e])
          fail($sformatf("%s: entry %0d word0 0x%016h, expected 0x%016h", name, e, word0, case_table[e]));
      end else if (word0[58] !== 1'b0) begin
        fail($sformatf("%s: entry %0d valid beyond the %0d found", name, e, entry_count));
      end
    end

    read_ok(REG_STAT_FRAME, data);
    if (data[15:0] > FRAME_LIMIT)
      fail($sformatf("%s: STAT_FRAME %0d above the specification's %0d", name, data[15:0], FRAME_LIMIT));
    if (test_name == "workload") $display("FIGURE frame_cycles %0d", data[15:0]);
  endtask

  task automatic check_case_measure(input string name, input int measure_count, ref logic [63:0] word0_before [64]);
    logic [31:0] data;
    logic [127:0] value;
    int entry;
    int mer_expected;
    int below;
    int above;
    logic [3:0] flags;
    int centre;
    int centre_tolerance;
    int rate;
    int rate_tolerance;
    real mer;
    int mer_cdb;
    logic [31:0] error_sum;
    logic [31:0] signal_sum;
    logic [23:0] centre_written;
    logic [15:0] rate_written;

    read_check(REG_STATUS, 32'h4, 32'h5, {name, ": STATUS after MEASURE"});
    for (int r = 0; r < measure_count; r++) begin
      entry = int'(case_measure[MEASURE_FIELDS * r]);
      mer_expected = int'(case_measure[MEASURE_FIELDS * r + 1]);
      below = int'(case_measure[MEASURE_FIELDS * r + 2]);
      above = int'(case_measure[MEASURE_FIELDS * r + 3]);
      flags = case_measure[MEASURE_FIELDS * r + 4][3:0];
      centre = int'(case_measure[MEASURE_FIELDS * r + 5]);
      if (mirror_cases) centre = 2 * int'(word0_before[entry][23:0]) - centre;
      centre_tolerance = int'(case_measure[MEASURE_FIELDS * r + 6]);
      rate = int'(case_measure[MEASURE_FIELDS * r + 7]);
      rate_tolerance = int'(case_measure[MEASURE_FIELDS * r + 8]);
      error_sum = case_measure[MEASURE_FIELDS * r + 11];
      signal_sum = case_measure[MEASURE_FIELDS * r + 12];
      centre_written = case_measure[MEASURE_FIELDS * r + 13][23:0];
      rate_written = case_measure[MEASURE_FIELDS * r + 14][15:0];
      read_entry(entry, value);

      if (value[61:58] !== flags)
        fail($sformatf("%s: entry %0d bits [61:58] = %b, expected %b", name, entry, value[61:58], flags));
      if (value[95:64] == 0) begin
        fail($sformatf("%s: entry %0d error sum is zero (signal sum %0d)", name, entry, value[127:96]));
        mer_cdb = -100000;
      end else begin
        mer = 1000.0 * $log10(real'(value[127:96]) / real'(value[95:64]));
        mer_cdb = int'(mer);
      end
      $display("%s: entry %0d MER %0d.%02d dB, expected %0d.%02d dB (-%0d.%02d/+%0d.%02d), flags %b", name, entry,
               mer_cdb / 100, (mer_cdb < 0 ? -mer_cdb : mer_cdb) % 100, mer_expected / 100, mer_expected % 100,
               below / 100, below % 100, above / 100, above % 100, value[61:58]);
      if (mer_cdb < mer_expected - below || mer_cdb > mer_expected + above)
        fail($sformatf("%s: entry %0d MER %0d cdB (signal %0d, error %0d) outside %0d..%0d cdB", name, entry,
                       mer_cdb, value[127:96], value[95:64], mer_expected - below, mer_expected + above));

      if (flags[2]) begin
        if (int'(value[23:0]) < centre - centre_tolerance || int'(value[23:0]) > centre + centre_tolerance)
          fail($sformatf("%s: refined entry %0d centre %0d, expected %0d within %0d", name, entry, value[23:0],
                         centre, centre_tolerance));
        if (int'(value[55:40]) < rate - rate_tolerance || int'(value[55:40]) > rate + rate_tolerance)
          fail($sformatf("%s: refined entry %0d symbol rate %0d kBd, expected %0d within %0d", name, entry,
                         value[55:40], rate, rate_tolerance));
      end else if (value[57:0] !== word0_before[entry][57:0]) begin
        fail($sformatf("%s: entry %0d word0[57:0] changed from 0x%015h to 0x%015h", name, entry,
                       word0_before[entry][57:0], value[57:0]));
      end

      // Bit-accurate results
      // The capture starts on the first sample after the hold-off and after each pause, so the sums, centre and
      // rate follow exactly from the played stream. A mirrored case plays another stream and keeps the bounds.
      if (!mirror_cases) begin
        if (value[95:64] !== error_sum || value[127:96] !== signal_sum)
          fail($sformatf("%s: entry %0d error sum %0d, signal sum %0d, expected %0d and %0d", name, entry,
                         value[95:64], value[127:96], error_sum, signal_sum));
        if (value[23:0] !== centre_written || value[55:40] !== rate_written)
          fail($sformatf("%s: entry %0d centre %0d and rate %0d kBd written, expected %0d and %0d", name, entry,
                         value[23:0], value[55:40], centre_written, rate_written));
      end
    end

    read_ok(REG_STAT_DEMOD, data);
    $display("FIGURE demod_cycles %0d", data[15:0]);
    if (data[15:0] == 0 || data[15:0] > DEMOD_LIMIT)
      fail($sformatf("%s: STAT_DEMOD %0d, expected 1..%0d", name, data[15:0], DEMOD_LIMIT));
  endtask

  task automatic run_case(input string name);
    string dir;
    int tune_count;
    int band_first;
    int band_count;
    int entry_count;
    int measure_count;
    int write_count;
    longint cycle_estimate;
    logic [15:0] addr;
    logic [31:0] data;

    dir = {"tests/cases/", name};
    if (!file_exists({dir, "/case.hex"})) begin
      fail($sformatf("case %s: %s/case.hex cannot be read", name, dir));
      return;
    end
    for (int i = 0; i < HEADER_FIELDS; i++) case_header[i] = 'x;
    $readmemh({dir, "/case.hex"}, case_header);
    if (case_header[0] !== 32'd2) begin
      fail($sformatf("case %s: format %0d, expected 2", name, case_header[0]));
      return;
    end
    tune_count = int'(case_header[1]);
    band_first = int'(case_header[2]);
    band_count = int'(case_header[3]);
    entry_count = int'(case_header[4]);
    measure_count = int'(case_header[5]);
    write_count = int'(case_header[6]);
    cycle_estimate = longint'(case_header[10]);
    $display("case %s: %0d tunes, band %0d+%0d, %0d entries, %0d measured, %0d writes, about %0d cycles", name,
             tune_count, band_first, band_count, entry_count, measure_count, write_count, cycle_estimate);
    if (write_count > 2048 || band_count > 4096 || band_first + band_count > 4096 || entry_count > 64 ||
        measure_count > 64 || $isunknown(case_header[10]) || $isunknown(case_header[11])) begin
      fail($sformatf("case %s: header out of range", name));
      return;
    end

    if (write_count > 0) $readmemh({dir, "/writes.hex"}, case_writes, 0, 2 * write_count - 1);
    if (band_count > 0) $readmemh({dir, "/band.hex"}, case_band, 0, band_count - 1);
    if (entry_count > 0) $readmemh({dir, "/table.hex"}, case_table, 0, entry_count - 1);
    if (measure_count > 0)
      $readmemh({dir, "/measure.hex"}, case_measure, 0, MEASURE_FIELDS * measure_count - 1);

    watchdog_ns = $realtime + real'(3 * cycle_estimate + 200000) * core_period;
    channel.set_pattern(int'(case_header[7]), int'(case_header[8]));
    channel.set_holdoff(int'(case_header[9]));
    channel.set_pause(int'(case_header[11]));
    if (mirror_cases && band_count > 0) begin
      fail($sformatf("case %s: a case with band bins cannot be mirrored", name));
      return;
    end
    channel.load_case(dir, tune_count);
    channel.set_mirror(mirror_cases);
    read_word0_all();

    for (int i = 0; i < write_count; i++) begin
      addr = case_writes[2 * i][15:0];
      data = case_writes[2 * i + 1];
      if (addr == REG_COMMAND && data == 32'(SCAN)) begin
        start_command(SCAN, {name, " SCAN"});
        wait_event(EVENT_SCAN, 2 * cycle_estimate + 100000, {name, " SCAN"});
        check_case_scan({name, " SCAN"}, band_first, band_count, entry_count);
        write_ok(REG_IRQ_STATUS, 32'h1);
      end else if (addr == REG_COMMAND && data == 32'(MEASURE)) begin
        start_command(MEASURE, {name, " MEASURE"});
        wait_event(EVENT_MEASURE, 2 * cycle_estimate + 100000, {name, " MEASURE"});
        check_case_measure({name, " MEASURE"}, measure_count, word0_known);
        write_ok(REG_IRQ_STATUS, 32'h2);
      end else begin
        write_ok(addr, data);
        if (addr >= TABLE_BASE && addr < TABLE_BASE + 16'h0400 && addr[3] == 1'b0)
          word0_known[(addr - TABLE_BASE) >> 4][32 * addr[2] +: 32] = data;
      end
    end

    if (channel.pending_tunes() != 0)
      fail($sformatf("case %s: ended with %0d of %0d tune strobes missing", name, channel.pending_tunes(),
                     tune_count));
  endtask

  task automatic run_cases(input string list);
    string name;
    int first_case;
    if (list.len() == 0) begin
      fail($sformatf("test %s needs +case=NAME", test_name));
      return;
    end
    first_case = 1;
    name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (name.len() > 0) begin
          if (!first_case) power_up();
          run_case(name);
          first_case = 0;
        end
        name = "";
      end else begin
        name = {name, string'(list[i])};
      end
    end
  endtask

  // CORNER TEST
  // The band bins of a noise SCAN are read back and searched again by the
  // finder rules of the specification, so the table can be compared exactly.
  int reference_found = 0;
  int reference_wide_plateau = 0;   // runs whose plateau is a mean over several bins
  int reference_range_edge = 0;     // runs whose windows meet an end of the scanned range
  int reference_window_cut = 0;     // width window bins clipped at 0 and at 3 dB in the same run

  task automatic read_band(input int band_first, input int band_count, ref logic [15:0] band_bins [4096]);
    logic [31:0] data;
    for (int w = band_first / 2; w < (band_first + band_count) / 2; w++) begin
      read_ok(SPECTRUM_BASE + 16'(4 * w), data);
      band_bins[2 * w - band_first] = data[15:0];
      band_bins[2 * w + 1 - band_first] = data[31:16];
    end
  endtask

  function automatic int clamp_index(input int index, input int count);
    if (index < 0) return 0;
    if (index >= count) return count - 1;
    return index;
  endfunction

  function automatic int window_clip(input int value, input int top);
    if (value < 0) return 0;
    if (value > top) return top;
    return value;
  endfunction

  task automatic reference_finder(input int band_first, input int band_count, input logic [31:0] finder_cfg,
                                  ref logic [15:0] band_bins [4096], ref logic [63:0] entries [64],
                                  output int entry_count);
    int smooth [4096];
    int noise_floor;
    int level;
    int run_end;
    int plateau_count;
    int plateau_shift;
    int plateau_first;
    int plateau;
    int run_width;
    int split;
    int weight;
    int rate_area;
    int centre_area;
    int bandwidth;
    int rate;
    int centre16;
    bit cut_low;
    bit cut_high;

    for (int i = 0; i < band_count; i++)
      smooth[i] = (int'(band_bins[clamp_index(i - 1, band_count)]) + 2 * int'(band_bins[i]) +
                   int'(band_bins[clamp_index(i + 1, band_count)]) + 2) >> 2;

    noise_floor = 1 << 30;
    for (int block = 0; block < band_count / 16; block++) begin
      level = 0;
      for (int i = 0; i < 16; i++) level += smooth[16 * block + i];
      if ((level >> 4) < noise_floor) noise_floor = level >> 4;
    end
    level = noise_floor + int'(finder_cfg[15:0]);

    entry_count = 0;
    reference_found = 0;
    for (int i = 0; i < band_count; i++) begin
      if (smooth[i] <= level) continue;
      run_end = i;
      while (run_end + 1 < band_count && smooth[run_end + 1] > level) run_end++;
      if (run_end - i + 1 >= int'(finder_cfg[23:16])) begin
        // Plateau: the largest power of two of bins not above three quarters of the run, in its middle
        run_width = run_end - i + 1;
        plateau_count = 1;
        plateau_shift = 0;
        while (2 * plateau_count <= (run_width >> 1) + (run_width >> 2)) begin
          plateau_count *= 2;
          plateau_shift++;
        end
        plateau_first = ((i + run_end + 1) >> 1) - (plateau_count >> 1);
        plateau = 0;
        for (int k = 0; k < plateau_count; k++) plateau += smooth[plateau_first + k];
        plateau = plateau >> plateau_shift;
        if (plateau_count > 1) reference_wide_plateau++;

        // Width and centre areas over the run and two bins each side inside the range. A run of
        // 16 bins or more takes its width from the smoothed bins.
        split = (i + run_end) >> 1;
        rate_area = 136;
        centre_area = 1024 * split + 32;
        cut_low = 0;
        cut_high = 0;
        if (i < 2 || run_end > band_count - 3) reference_range_edge++;
        for (int b = i - 2; b <= run_end + 2; b++) begin
          if (b < 0 || b >= band_count) continue;
          weight = (run_width >= 16 ? smooth[b] : int'(band_bins[b])) - plateau + 376;
          if (weight < 0) cut_low = 1;
          if (weight > 256) cut_high = 1;
          rate_area += window_clip(weight, 256);
          weight = window_clip(smooth[b] - noise_floor - 256, 512);
          if (b > split) centre_area += weight;
          if (b < split) centre_area -= weight;
        end
        if (cut_low && cut_high) reference_window_cut++;

        centre16 = (centre_area >>> 6) + 16 * band_first;
        bandwidth = rate_area >> 4;
        rate = (bandwidth * 18750) >> 10;
        if (rate >= 1000 && rate <= 46800) begin
          reference_found++;
          if (entry_count < 64) begin
            entries[entry_count] = {6'b000001, 2'd0, 16'(rate > 45000 ? 45000 : rate),
                                    16'(bandwidth > 65535 ? 65535 : bandwidth), 24'(3891600 + 75 * centre16)};
            entry_count++;
          end
        end
      end
      i = run_end;
    end
  endtask

  task automatic check_finder_scan(input int first, input int last, input logic [31:0] finder_cfg,
                                   input string name, inout int most_found);
    logic [15:0] band_bins [4096];
    logic [63:0] expected [64];
    logic [63:0] word0;
    logic [31:0] data;
    int band_first;
    int band_count;
    int entry_count;

    write_ok(REG_FINDER_CFG, finder_cfg);
    run_noise_scan(first, last, 0, 100, name);
    read_check(REG_STAT_FRAME, 32'h0, 32'hFFFF_FFFF, {name, ": STAT_FRAME with one frame a span"});

    band_first = 256 * first;
    band_count = 256 * ((last < first) ? 1 : last - first + 1);
    read_band(band_first, band_count, band_bins);
    reference_finder(band_first, band_count, finder_cfg, band_bins, expected, entry_count);
    $display("%s: FINDER_CFG 0x%08h, %0d carriers by the rules, %0d entries", name, finder_cfg, reference_found,
             entry_count);
    if (reference_found > most_found) most_found = reference_found;

    read_ok(REG_STATUS, data);
    if (int'(data[14:8]) != entry_count)
      fail($sformatf("%s: STATUS.entry_count %0d, expected %0d", name, data[14:8], entry_count));
    for (int e = 0; e < 64; e++) begin
      read_ok(entry_addr(e, 0), word0[31:0]);
      read_ok(entry_addr(e, 1), word0[63:32]);
      if (e < entry_count) begin
        if (word0 !== expected[e])
          fail($sformatf("%s: entry %0d word0 0x%016h, expected 0x%016h", name, e, word0, expected[e]));
      end else if (word0[58] !== 1'b0) begin
        fail($sformatf("%s: entry %0d valid beyond the %0d expected", name, e, entry_count));
      end
    end
  endtask

  // With noise that repeats every 512 samples every frame of a span is the
  // same, so each averaging code gives the one-frame band bins. Code 5 must
  // also take as long as code 4, which shows in the time to the event.
  task automatic check_average_codes(input int span, input string name);
    logic [31:0] band_single [128];
    logic [31:0] band_again [128];
    logic [31:0] data;
    realtime started;
    realtime duration [2];
    int codes [2] = '{4, 5};
    string step;

    run_noise_scan(span, span, 0, 100, {name, ", one frame"});
    read_span_band(span, band_single);
    foreach (codes[c]) begin
      step = $sformatf("%s, avg_log2 %0d", name, codes[c]);
      configure_scan(span, span, codes[c], 100);
      expect_scan_tunes(span, span);
      started = $realtime;
      start_command(SCAN, step);
      wait_event(EVENT_SCAN, scan_cycle_limit(1, 4, 100), step);
      duration[c] = $realtime - started;
      clear_events();
      read_span_band(span, band_again);
      for (int w = 0; w < 128; w++)
        if (band_again[w] !== band_single[w])
          fail($sformatf("%s: band word %0d = 0x%08h, one frame 0x%08h", step, 128 * span + w, band_again[w],
                         band_single[w]));
      read_ok(REG_STAT_FRAME, data);
      if (data[15:0] == 0 || data[15:0] > FRAME_LIMIT)
        fail($sformatf("%s: STAT_FRAME %0d, expected 1..%0d", step, data[15:0], FRAME_LIMIT));
    end
    if (duration[1] > duration[0] + 2000.0 * core_period || duration[1] < duration[0] - 2000.0 * core_period)
      fail($sformatf("%s: SCAN took %0.0f ns at avg_log2 5, %0.0f ns at 4", name, duration[1], duration[0]));
  endtask

  // One sample in 70 cycles stretches a frame beyond 65,535 cycles.
  task automatic check_frame_saturation(input int span, input string name);
    configure_scan(span, span, 1, 100);
    expect_scan_tunes(span, span);
    channel.set_pattern(1, 70);
    start_command(SCAN, name);
    wait_event(EVENT_SCAN, 500000, name);
    clear_events();
    channel.set_pattern(100, 115);
    read_check(REG_STAT_FRAME, 32'h0000_FFFF, 32'hFFFF_FFFF, {name, ": STAT_FRAME saturated"});
  endtask

  task automatic test_corners(input string case_list);
    int most_found;
    channel.set_noise_period(512);

    // Ranges and settings chosen so that the noise reaches every edge rule
    reference_wide_plateau = 0;
    reference_range_edge = 0;
    reference_window_cut = 0;
    check_finder_scan(0, 3, {8'd3, 16'h0010}, "finder, threshold 1/16", most_found);
    check_finder_scan(6, 3, {8'd0, 16'h0000}, "finder, last below first", most_found);
    check_finder_scan(2, 5, {8'd3, 16'h0040}, "finder, threshold 1/4", most_found);
    $display("finder scans: %0d plateaus of several bins, %0d runs at a range end, %0d cut windows, %0d carriers",
             reference_wide_plateau, reference_range_edge, reference_window_cut, most_found);
    if (reference_wide_plateau == 0 || reference_range_edge == 0 || reference_window_cut == 0 || most_found <= 64)
      fail($sformatf("finder scans reach too little: %0d wide plateaus, %0d range ends, %0d cut windows, %0d carriers",
                     reference_wide_plateau, reference_range_edge, reference_window_cut, most_found));

    check_average_codes(7, "averaging codes");
    check_frame_saturation(3, "slow samples");

    channel.set_noise_period(0);
    mirror_cases = 1;
    power_up();
    run_cases(case_list);
  endtask

  // RUN SELECTION
  initial begin
    string case_list;
    if (!$value$plusargs("test=%s", test_name)) test_name = "regs";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("case=%s", case_list)) case_list = "";
    $display("tpscan_tb: test %s, case %s, seed %0d", test_name, case_list, seed);

    case (test_name)
      "regs":                                watchdog_ns = 6.0e6;
      "busy":                                watchdog_ns = 1.2e7;
      "reset_core", "reset_fab", "reset_both": watchdog_ns = 1.5e7;
      "corners":                             watchdog_ns = 2.0e7;
      default:                               watchdog_ns = 2.0e6;
    endcase

    power_up();
    case (test_name)
      "regs":       test_regs();
      "busy":       test_busy();
      "reset_core": test_reset_core();
      "reset_fab":  test_reset_fab();
      "reset_both": test_reset_both();
      "corners":    test_corners(case_list);
      "workload", "scan", "rate_err", "offset", "edge45", "low_rate":
                    run_cases(case_list);
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    fab_cycles(10);
    if (channel.tune_errors != 0 || ahb.protocol_errors != 0 || ahb.hangs != 0)
      fail($sformatf("%0d tune errors, %0d AHB protocol errors, %0d AHB hangs", channel.tune_errors,
                     ahb.protocol_errors, ahb.hangs));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
