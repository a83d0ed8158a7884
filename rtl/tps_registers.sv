// Fabric-side registers, command and completion handshakes, and the interrupt.
module tps_registers (
  input  logic               clk,
  input  logic               rst_n,

  // SLAVE PORT
  input  logic               reg_write,
  input  logic [5:0]         reg_index,     // byte offset / 4
  input  logic [23:0]        reg_wdata,
  output logic [31:0]        reg_rdata,
  input  logic               cmd_start,
  input  logic               cmd_start_kind,
  output logic               busy,
  output logic               cmd_ready,
  output logic               link_up,
  output logic               core_down,

  // CORE CROSSING
  input  logic               core_rst_n,    // synchronised core reset, still in clk_core
  output tps_pkg::tps_cfg_t  cfg_held,
  output logic               cmd_req,
  output logic               cmd_kind,
  input  logic               cmd_ack,
  input  logic               evt_req,
  input  logic               evt_kind,
  input  logic [6:0]         stat_entry_count,
  input  logic [15:0]        stat_frame_max,
  input  logic [15:0]        stat_demod_max,
  output logic               evt_ack,

  output logic               irq
);

  localparam logic [31:0] ID_VALUE = 32'h5450_5301;

  // REGISTER STATE
  logic [3:0]  span_first;
  logic [3:0]  span_last;
  logic [2:0]  avg_log2;
  logic [15:0] settle;
  logic [15:0] threshold;
  logic [7:0]  min_width;
  logic [15:0] refine_kbd;
  logic [23:0] loop_cfg;
  logic [5:0]  entry_first;
  logic [6:0]  entry_count;
  logic [15:0] cma_radius;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic        last_measure;
  logic [6:0]  scan_entries;
  logic [15:0] frame_max;
  logic [15:0] demod_max;

  // LINK STATE
  logic       core_up;
  logic       core_up_seen;
  logic [1:0] fab_settle;
  logic [1:0] link_count;
  logic       cmd_ack_sync;
  logic       evt_req_sync;
  logic       core_aborted;
  logic       evt_take;

  tps_sync #(.WIDTH(3)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({core_rst_n, cmd_ack, evt_req}),
    .q     ({core_up, cmd_ack_sync, evt_req_sync})
  );

  // The synchronisers read zero for two cycles after our own reset, so the core
  // is reported down only once they carry its real state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fab_settle   <= '0;
      core_up_seen <= 1'b0;
      link_count   <= '0;
    end else begin
      fab_settle   <= {fab_settle[0], 1'b1};
      core_up_seen <= core_up;
      if (!core_up) begin
        link_count <= '0;
      end else if (link_count != 2'd3) begin
        link_count <= link_count + 2'd1;
      end
    end
  end

  assign core_down    = fab_settle[1] & ~core_up;
  assign link_up      = link_count == 2'd3;
  assign core_aborted = core_up_seen & ~core_up;

  // COMMAND SOURCE
  assign cmd_ready = link_up & ~cmd_req & ~cmd_ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_req  <= 1'b0;
      cmd_kind <= 1'b0;
    end else if (core_down) begin
      cmd_req <= 1'b0;
    end else if (cmd_start) begin
      cmd_req  <= 1'b1;
      cmd_kind <= cmd_start_kind;
    end else if (cmd_ack_sync) begin
      cmd_req <= 1'b0;
    end
  end

  // EVENT SINK
  assign evt_take = link_up & evt_req_sync & ~evt_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_ack <= 1'b0;
    end else if (core_down) begin
      evt_ack <= 1'b0;
    end else if (evt_take) begin
      evt_ack <= 1'b1;
    end else if (!evt_req_sync) begin
      evt_ack <= 1'b0;
    end
  end

  // BUSY AND RESULTS
  // An event that finds busy clear belongs to no command of ours, so it is
  // acknowledged and dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      last_measure <= 1'b0;
      scan_entries <= '0;
      frame_max    <= '0;
      demod_max    <= '0;
    end else if (core_down) begin
      busy <= 1'b0;
    end else if (cmd_start) begin
      busy         <= 1'b1;
      last_measure <= cmd_start_kind;
    end else if (evt_take && busy) begin
      busy <= 1'b0;
      if (evt_kind) begin
        demod_max <= stat_demod_max;
      end else begin
        scan_entries <= stat_entry_count;
        frame_max    <= stat_frame_max;
      end
    end
  end

  // INTERRUPT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq        <= 1'b0;
    end else begin
      if (reg_write && reg_index == 6'd3) begin
        irq_status <= irq_status & ~reg_wdata[2:0];
      end
      if (evt_take && busy && !evt_kind) begin
        irq_status[0] <= 1'b1;
      end
      if (evt_take && busy && evt_kind) begin
        irq_status[1] <= 1'b1;
      end
      if (core_aborted) begin
        irq_status[2] <= 1'b1;
      end
      if (reg_write && reg_index == 6'd4) begin
        irq_enable <= reg_wdata[2:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_first  <= 4'd0;
      span_last   <= 4'd15;
      avg_log2    <= 3'd4;
      settle      <= 16'd1024;
      threshold   <= 16'h0200;
      min_width   <= 8'd3;
      refine_kbd  <= 16'd8000;
      loop_cfg    <= 24'h22_9393;
      entry_first <= 6'd0;
      entry_count <= 7'd0;
      cma_radius  <= 16'h0180;
    end else if (reg_write) begin
      case (reg_index)
        6'd8: begin
          span_first <= reg_wdata[3:0];
          span_last  <= reg_wdata[7:4];
          avg_log2   <= reg_wdata[10:8];
        end
        6'd9: begin
          settle <= reg_wdata[15:0];
        end
        6'd10: begin
          threshold <= reg_wdata[15:0];
          min_width <= reg_wdata[23:16];
        end
        6'd11: begin
          refine_kbd <= reg_wdata[15:0];
        end
        6'd12: begin
          loop_cfg <= reg_wdata[23:0];
        end
        6'd13: begin
          entry_first <= reg_wdata[5:0];
          entry_count <= reg_wdata[14:8];
        end
        6'd14: begin
          cma_radius <= reg_wdata[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // CONFIGURATION TO CORE
  // Averaging settings 5 to 7 read back as written but run as 4.
  always_comb begin
    cfg_held.span_first  = span_first;
    cfg_held.span_last   = span_last;
    cfg_held.avg_log2    = (avg_log2 > 3'd4) ? 3'd4 : avg_log2;
    cfg_held.settle      = settle;
    cfg_held.threshold   = threshold;
    cfg_held.min_width   = min_width;
    cfg_held.refine_kbd  = refine_kbd;
    cfg_held.carrier_kp  = loop_cfg[3:0];
    cfg_held.carrier_ki  = loop_cfg[7:4];
    cfg_held.timing_kp   = loop_cfg[11:8];
    cfg_held.timing_ki   = loop_cfg[15:12];
    cfg_held.cma_step    = loop_cfg[19:16];
    cfg_held.lms_step    = loop_cfg[23:20];
    cfg_held.cma_radius  = cma_radius;
    cfg_held.entry_first = entry_first;
    cfg_held.entry_count = entry_count;
  end

  // READ MUX
  always_comb begin
    reg_rdata = '0;
    case (reg_index)
      6'd0:  reg_rdata = ID_VALUE;
      6'd2:  reg_rdata = {17'd0, scan_entries, 5'd0, last_measure, link_up, busy};
      6'd3:  reg_rdata = {29'd0, irq_status};
      6'd4:  reg_rdata = {29'd0, irq_enable};
      6'd8:  reg_rdata = {21'd0, avg_log2, span_last, span_first};
      6'd9:  reg_rdata = {16'd0, settle};
      6'd10: reg_rdata = {8'd0, min_width, threshold};
      6'd11: reg_rdata = {16'd0, refine_kbd};
      6'd12: reg_rdata = {8'd0, loop_cfg};
      6'd13: reg_rdata = {17'd0, entry_count, 2'd0, entry_first};
      6'd14: reg_rdata = {16'd0, cma_radius};
      6'd16: reg_rdata = {16'd0, frame_max};
      6'd17: reg_rdata = {16'd0, demod_max};
      default: reg_rdata = '0;
    endcase
  end

endmodule
