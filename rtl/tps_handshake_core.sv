// Core end of the command, completion and memory access handshakes with the fabric.
module tps_handshake_core (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               fab_rst_n,       // synchronised fabric reset, still in clk_fab

  // COMMAND
  input  logic               cmd_req,
  input  logic               cmd_req_kind,
  input  tps_pkg::tps_cfg_t  cfg_held,
  output logic               cmd_ack,
  output tps_pkg::tps_cfg_t  cfg,
  output logic               cmd_valid,
  output logic               cmd_kind,
  input  logic               seq_idle,

  // COMPLETION EVENT
  input  logic               evt_valid,
  input  logic               evt_kind,
  output logic               evt_req,
  output logic               evt_req_kind,
  input  logic               evt_ack,

  // MEMORY ACCESS
  input  logic               acc_req,
  input  logic               acc_band,
  input  logic               acc_we,
  input  logic [9:0]         acc_addr,
  input  logic [1:0]         acc_word,
  input  logic               acc_snap_load,
  input  logic               acc_snap_use,
  input  logic [31:0]        acc_wdata,
  output logic               acc_ack,
  output logic [31:0]        acc_rdata,

  output logic               fab_in_reset,

  // MEMORY CLIENTS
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

  // LINK STATE
  logic       fab_up;
  logic       cmd_req_sync;
  logic       evt_ack_sync;
  logic       acc_req_sync;
  logic [1:0] core_settle;
  logic [3:0] guard;
  logic       link_up;

  tps_sync #(.WIDTH(4)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({fab_rst_n, cmd_req, evt_ack, acc_req}),
    .q     ({fab_up, cmd_req_sync, evt_ack_sync, acc_req_sync})
  );

  // The fabric may take up to four of its cycles to notice a short core reset
  // and drop a request that it raised before. Requests are therefore left
  // alone for 15 cycles after fab_up rises, not just the synchroniser depth.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_settle  <= '0;
      fab_in_reset <= 1'b0;
      guard        <= '0;
    end else begin
      core_settle  <= {core_settle[0], 1'b1};
      fab_in_reset <= core_settle[1] & ~fab_up;
      if (!fab_up) begin
        guard <= '0;
      end else if (guard != 4'd15) begin
        guard <= guard + 4'd1;
      end
    end
  end

  assign link_up = guard == 4'd15;

  // COMMAND SINK
  // A command waits until the previous completion has finished its handshake,
  // so the statistics under it stay put.
  logic evt_idle;
  logic cmd_take;

  assign evt_idle = ~evt_req & ~evt_ack_sync;
  assign cmd_take = link_up & cmd_req_sync & ~cmd_ack & seq_idle & evt_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ack   <= 1'b0;
      cmd_valid <= 1'b0;
      cmd_kind  <= 1'b0;
      cfg       <= '0;
    end else begin
      cmd_valid <= cmd_take;
      if (!fab_up) begin
        cmd_ack <= 1'b0;
      end else if (cmd_take) begin
        cmd_ack  <= 1'b1;
        cmd_kind <= cmd_req_kind;
        cfg      <= cfg_held;
      end else if (!cmd_req_sync) begin
        cmd_ack <= 1'b0;
      end
    end
  end

  // EVENT SOURCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_req      <= 1'b0;
      evt_req_kind <= 1'b0;
    end else if (!fab_up) begin
      evt_req <= 1'b0;
    end else if (evt_valid && link_up && !evt_req) begin
      evt_req      <= 1'b1;
      evt_req_kind <= evt_kind;
    end else if (evt_ack_sync) begin
      evt_req <= 1'b0;
    end
  end

  // ACCESS SINK
  typedef enum logic [2:0] {
    AC_IDLE,
    AC_SNAPSHOT,
    AC_REQUEST,
    AC_READ,
    AC_LOADED,
    AC_ACK
  } access_state_t;

  access_state_t access_state;

  logic        band;
  logic        write;
  logic [9:0]  addr;
  logic [1:0]  word;
  logic        snap_load;
  logic [31:0] wdata;
  logic        cancelled;
  logic        granted;
  logic        abandon;

  assign granted = band ? band_hs_gnt : table_hs_gnt;
  assign abandon = ~acc_req_sync | ~fab_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= AC_IDLE;
      acc_ack      <= 1'b0;
      cancelled    <= 1'b0;
      band         <= 1'b0;
      write        <= 1'b0;
      addr         <= '0;
      word         <= '0;
      snap_load    <= 1'b0;
      wdata        <= '0;
    end else begin
      case (access_state)
        AC_IDLE: begin
          cancelled <= 1'b0;
          if (link_up && acc_req_sync) begin
            band         <= acc_band;
            write        <= acc_we;
            addr         <= acc_addr;
            word         <= acc_word;
            snap_load    <= acc_snap_load;
            wdata        <= acc_wdata;
            if (acc_snap_use) begin
              access_state <= AC_SNAPSHOT;
            end else begin
              access_state <= AC_REQUEST;
            end
          end
        end
        AC_SNAPSHOT: begin
          access_state <= AC_LOADED;
        end
        AC_REQUEST: begin
          // A granted access always runs to its end, because the memory
          // client may not withdraw a request; a fabric reset only cancels
          // the acknowledge.
          cancelled <= cancelled | abandon;
          if (granted && write) begin
            access_state <= AC_LOADED;
          end else if (granted) begin
            access_state <= AC_READ;
          end
        end
        AC_READ: begin
          cancelled <= cancelled | abandon;
          if (band ? band_hs_rvalid : table_hs_rvalid) begin
            access_state <= AC_LOADED;
          end
        end
        AC_LOADED: begin
          if (cancelled || abandon) begin
            access_state <= AC_IDLE;
          end else begin
            acc_ack      <= 1'b1;
            access_state <= AC_ACK;
          end
        end
        AC_ACK: begin
          if (abandon) begin
            acc_ack      <= 1'b0;
            access_state <= AC_IDLE;
          end
        end
        default: begin
          access_state <= AC_IDLE;
        end
      endcase
    end
  end

  assign band_hs_req    = (access_state == AC_REQUEST) & band;
  assign band_hs_addr   = addr;
  assign table_hs_req   = (access_state == AC_REQUEST) & ~band;
  assign table_hs_we    = write;
  assign table_hs_addr  = addr[5:0];
  assign table_hs_wdata = {4{wdata}};
  assign table_hs_wbyte = {12'd0, 4'hf} << {word, 2'b00};

  // HELD READ DATA
  // Neither register takes a reset, so a core reset cannot disturb data that
  // the fabric is about to sample.
  logic [127:0] snapshot;

  always_ff @(posedge clk) begin
    if (access_state == AC_READ && !band && table_hs_rvalid && snap_load) begin
      snapshot <= table_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == AC_SNAPSHOT) begin
      acc_rdata <= snapshot[32*word +: 32];
    end else if (access_state == AC_READ && band && band_hs_rvalid) begin
      acc_rdata <= word[0] ? band_rdata[63:32] : band_rdata[31:0];
    end else if (access_state == AC_READ && !band && table_hs_rvalid) begin
      acc_rdata <= table_rdata[32*word +: 32];
    end
  end

endmodule
