// AHB-Lite slave: decode, responses and the fabric end of the memory access handshake.
module tps_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-LITE
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // REGISTERS
  output logic        reg_write,
  output logic [5:0]  reg_index,
  output logic [23:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  output logic        cmd_start,
  output logic        cmd_start_kind,
  input  logic        busy,
  input  logic        cmd_ready,
  input  logic        link_up,
  input  logic        core_down,

  // CORE ACCESS HANDSHAKE
  output logic        acc_req,
  output logic        acc_band,      // 1 spectrum, 0 table
  output logic        acc_we,
  output logic [9:0]  acc_addr,      // band word or table entry
  output logic [1:0]  acc_word,      // 32-bit word within the memory word
  output logic        acc_snap_load,
  output logic        acc_snap_use,
  output logic [31:0] acc_wdata,
  input  logic        acc_ack,
  input  logic [31:0] acc_rdata
);

  typedef enum logic [2:0] {
    ST_RESET,
    ST_IDLE,
    ST_ACCESS,
    ST_COMMAND,
    ST_WAIT_ACK,
    ST_FINISH,
    ST_ERROR2
  } state_t;

  state_t state;
  state_t state_next;

  logic [31:0] acc_rdata_held;
  logic        ack_sync;

  tps_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acc_ack),
    .q     (ack_sync)
  );

  // ADDRESS PHASE DECODE
  logic       address_phase;
  logic       size_ok;
  logic       in_registers;
  logic       in_table;
  logic       in_spectrum;
  logic       reg_read_only;
  logic       reg_write_only;
  logic       reg_config;
  logic       reg_known;
  logic       decode_error;

  // NONSEQ and SEQ are served alike
  logic unused_trans;

  assign unused_trans  = htrans[0];
  assign address_phase = hsel & htrans[1] & hready;
  assign size_ok       = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  assign in_registers  = haddr[15:7] == 9'd0;
  assign in_table      = haddr[15:10] == 6'b000100;
  assign in_spectrum   = haddr[15:13] == 3'b100;

  always_comb begin
    reg_known      = 1'b1;
    reg_read_only  = 1'b0;
    reg_write_only = 1'b0;
    reg_config     = 1'b0;
    case (haddr[6:2])
      5'd0, 5'd2, 5'd16, 5'd17: reg_read_only = 1'b1;
      5'd1: reg_write_only = 1'b1;
      5'd3, 5'd4: ;
      5'd8, 5'd9, 5'd10, 5'd11, 5'd12, 5'd13, 5'd14: reg_config = 1'b1;
      default: reg_known = 1'b0;
    endcase
  end

  assign decode_error = ~size_ok
                      | ~(in_registers | in_table | in_spectrum)
                      | (in_registers & ~reg_known)
                      | (in_registers & hwrite & reg_read_only)
                      | (in_registers & ~hwrite & reg_write_only)
                      | (in_spectrum & hwrite);

  // DATA PHASE FIELDS
  logic        dp_write;
  logic        dp_error;
  logic        dp_register;
  logic        dp_config;
  logic        dp_command;
  logic        dp_table;
  logic        dp_spectrum;
  logic [12:2] dp_addr;
  logic [1:0]  command_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_write    <= 1'b0;
      dp_error    <= 1'b0;
      dp_register <= 1'b0;
      dp_config   <= 1'b0;
      dp_command  <= 1'b0;
      dp_table    <= 1'b0;
      dp_spectrum <= 1'b0;
      dp_addr     <= '0;
    end else if (address_phase) begin
      dp_write    <= hwrite;
      dp_error    <= decode_error;
      dp_register <= in_registers & ~reg_write_only;
      dp_config   <= in_registers & reg_config;
      dp_command  <= in_registers & reg_write_only;
      dp_table    <= in_table;
      dp_spectrum <= in_spectrum;
      dp_addr     <= haddr[12:2];
    end
  end

  // ADDRESS PHASE DURING RESET
  // These two flops take no reset, so they can remember a transfer that the
  // slave was in reset for. Both settle on the first cycle with hready high.
  logic data_phase_ours;
  logic reset_pending;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (hready) begin
      data_phase_ours <= hsel & htrans[1];
      reset_pending   <= hsel & htrans[1] & ~rst_n;
    end else if (!rst_n && data_phase_ours) begin
      reset_pending <= 1'b1;
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  // SNAPSHOT TAG
  logic       snap_valid;
  logic [5:0] snap_entry;
  logic       table_hit;

  assign table_hit = snap_valid & (snap_entry == dp_addr[9:4]);

  // RESPONSE
  logic access_error;
  logic command_error;
  logic core_access;
  logic core_launch;

  assign access_error  = dp_error
                       | (dp_config & dp_write & busy)
                       | (dp_table & dp_write & busy)
                       | ((dp_table | dp_spectrum) & core_down);
  assign command_error = busy | core_down | (command_value == 2'd3);
  assign core_access   = (dp_table | dp_spectrum) & ~access_error;
  assign core_launch   = core_access & link_up & ~ack_sync;

  always_comb begin
    state_next = state;
    hreadyout  = 1'b0;
    hresp      = 1'b0;
    reg_write  = 1'b0;
    cmd_start  = 1'b0;
    case (state)
      // A kept transfer holds the bus through the reset and takes its first
      // ERROR cycle in the first cycle after it.
      ST_RESET: begin
        if (reset_pending || (!rst_n && data_phase_ours)) begin
          if (rst_n) begin
            hresp      = 1'b1;
            state_next = ST_ERROR2;
          end
        end else begin
          hreadyout = 1'b1;
        end
      end
      ST_IDLE, ST_FINISH: begin
        hreadyout = 1'b1;
      end
      ST_ACCESS: begin
        if (access_error) begin
          hresp      = 1'b1;
          state_next = ST_ERROR2;
        end else if (dp_command) begin
          state_next = ST_COMMAND;
        end else if (dp_register) begin
          hreadyout = 1'b1;
          reg_write = dp_write;
        end else if (core_launch) begin
          state_next = ST_WAIT_ACK;
        end
      end
      ST_COMMAND: begin
        if (command_error) begin
          hresp      = 1'b1;
          state_next = ST_ERROR2;
        end else if (command_value == 2'd0 || cmd_ready) begin
          hreadyout = 1'b1;
          cmd_start = command_value != 2'd0;
        end
      end
      ST_WAIT_ACK: begin
        if (core_down) begin
          hresp      = 1'b1;
          state_next = ST_ERROR2;
        end else if (ack_sync) begin
          state_next = ST_FINISH;
        end
      end
      ST_ERROR2: begin
        hreadyout = 1'b1;
        hresp     = 1'b1;
      end
      default: begin
        state_next = ST_IDLE;
      end
    endcase

    // A completed data phase takes the next address phase at once
    if (hreadyout) begin
      if (address_phase) begin
        state_next = ST_ACCESS;
      end else begin
        state_next = ST_IDLE;
      end
    end
  end

  assign reg_index      = dp_addr[7:2];
  assign reg_wdata      = hwdata[23:0];
  assign cmd_start_kind = command_value[1];
  assign hrdata         = (state == ST_FINISH) ? acc_rdata_held : reg_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_RESET;
    end else begin
      state <= state_next;
    end
  end

  // The command value is registered before it is judged, to keep hwdata out
  // of the hreadyout path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_value <= 2'd0;
    end else if (state == ST_ACCESS && dp_command) begin
      command_value <= hwdata[1:0];
    end
  end

  // ACCESS REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_req       <= 1'b0;
      acc_band      <= 1'b0;
      acc_we        <= 1'b0;
      acc_addr      <= '0;
      acc_word      <= '0;
      acc_snap_load <= 1'b0;
      acc_snap_use  <= 1'b0;
      acc_wdata     <= '0;
    end else if (state == ST_ACCESS && core_launch) begin
      acc_req       <= 1'b1;
      acc_band      <= dp_spectrum;
      acc_we        <= dp_write;
      acc_addr      <= dp_spectrum ? dp_addr[12:3] : {4'd0, dp_addr[9:4]};
      acc_word      <= dp_spectrum ? {1'b0, dp_addr[2]} : dp_addr[3:2];
      acc_snap_load <= dp_table & ~dp_write & (dp_addr[3:2] == 2'd0);
      acc_snap_use  <= dp_table & ~dp_write & (dp_addr[3:2] != 2'd0) & table_hit;
      acc_wdata     <= hwdata;
    end else if (state == ST_WAIT_ACK && (core_down || ack_sync)) begin
      acc_req <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_valid <= 1'b0;
      snap_entry <= '0;
    end else if (state == ST_WAIT_ACK && acc_snap_load) begin
      if (core_down) begin
        snap_valid <= 1'b0;
      end else if (ack_sync) begin
        snap_valid <= 1'b1;
        snap_entry <= acc_addr[5:0];
      end
    end
  end

  // READ DATA
  // Held data from the core is stable while its acknowledge is high. This
  // register takes no reset, so a read acknowledged just before a core reset
  // still returns the data from before it.
  always_ff @(posedge clk) begin
    if (state == ST_WAIT_ACK && ack_sync && !core_down) begin
      acc_rdata_held <= acc_rdata;
    end
  end

endmodule
