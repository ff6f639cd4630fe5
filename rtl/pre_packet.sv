// ----------------------------------------------------------------------------
// pre_packet.sv : packet receiver, clock crossing and command decode
// ----------------------------------------------------------------------------
module pre_packet #(
  parameter int CUT_DELAY_RESET = 12
) (
  // clk_fe side
  input  logic          clk_fe,
  input  logic          fe_half_reset,
  input  logic          fe_cmd_reset,
  input  logic          pkt_in_valid,
  output logic          pkt_in_ready,
  input  logic [63:0]   pkt_in_data,
  output logic          pkt_evt_valid,
  input  logic          pkt_evt_ready,
  output logic [31:0]   pkt_evt_data,

  // clk_cu side
  input  logic          clk_cu,
  input  logic          rst,
  input  logic          cu_half_reset,
  input  logic          cu_evt_reset,

  // Control
  input  logic [3:0]    state,
  input  logic          busy,
  output logic          start_save,
  output logic          start_restore,
  output logic [29:0]   base,
  output logic [7:0]    cut_delay,
  input  logic          ctl_evt_valid,
  input  logic [3:0]    ctl_evt_code,
  input  logic [7:0]    ctl_evt_error,
  input  logic [3:0]    ctl_evt_state,
  output logic          ctl_evt_ready
);

  import pre_pkg::*;

  localparam int CMD_DEPTH = 4;
  localparam int EVT_DEPTH = 4;

  // ==========================================================================
  // clk_fe receiver
  // ==========================================================================
  logic          in_valid_q;
  logic [63:0]   in_data_q;
  logic          in_push_q;
  logic [63:0]   in_push_data_q;
  logic          cmd_push;
  logic          cmd_wr_active;
  logic          cmd_wr_full;
  logic [2:0]    cmd_wr_used;
  logic [2:0]    cmd_claimed;

  // A packet waits two cycles before the FIFO. rst_fe_n leaves the command
  // FIFO as it is, so a packet taken at the first edge after the pin fell
  // must still be in this pipe when the synchronised reset arrives, to be
  // discarded with the rest of the window.
  always_ff @(posedge clk_fe) begin
    if (fe_half_reset) begin
      in_valid_q <= 1'b0;
      in_push_q  <= 1'b0;
    end else begin
      in_valid_q <= pkt_in_valid & pkt_in_ready;
      in_push_q  <= in_valid_q;
    end
  end

  always_ff @(posedge clk_fe) begin
    in_data_q      <= pkt_in_data;
    in_push_data_q <= in_data_q;
  end

  assign cmd_push = in_push_q & ~fe_half_reset;

  // Ready is registered, so it counts a packet that may be taken in the
  // current cycle as already in the FIFO.
  assign cmd_claimed = cmd_wr_used + {2'b0, in_valid_q} + {2'b0, in_push_q} + {2'b0, pkt_in_ready};

  always_ff @(posedge clk_fe) begin
    if (fe_half_reset) begin
      pkt_in_ready <= 1'b0;
    end else begin
      pkt_in_ready <= cmd_wr_active & (cmd_claimed < 3'(CMD_DEPTH));
    end
  end

  // ==========================================================================
  // Command and event FIFOs
  // ==========================================================================
  logic          cmd_rd_valid;
  logic [63:0]   cmd_rd_data;
  logic          cmd_pop;
  logic          evt_wr_active;
  logic          evt_wr_full;
  logic          evt_push;
  logic [31:0]   evt_wr_data;
  logic          evt_rd_valid;
  logic [31:0]   evt_rd_data;
  logic          evt_pop;

  pre_async_fifo #(.WIDTH(64), .DEPTH(CMD_DEPTH)) u_cmd_fifo (
    .wr_clk    (clk_fe),
    .wr_reset  (fe_cmd_reset),
    .wr_push   (cmd_push),
    .wr_data   (in_push_data_q),
    .wr_active (cmd_wr_active),
    .wr_full   (cmd_wr_full),
    .wr_used   (cmd_wr_used),
    .rd_clk    (clk_cu),
    .rd_reset  (cu_half_reset),
    .rd_pop    (cmd_pop),
    .rd_active (),
    .rd_valid  (cmd_rd_valid),
    .rd_data   (cmd_rd_data)
  );

  pre_async_fifo #(.WIDTH(32), .DEPTH(EVT_DEPTH)) u_evt_fifo (
    .wr_clk    (clk_cu),
    .wr_reset  (cu_evt_reset),
    .wr_push   (evt_push),
    .wr_data   (evt_wr_data),
    .wr_active (evt_wr_active),
    .wr_full   (evt_wr_full),
    .wr_used   (),
    .rd_clk    (clk_fe),
    .rd_reset  (fe_half_reset),
    .rd_pop    (evt_pop),
    .rd_active (),
    .rd_valid  (evt_rd_valid),
    .rd_data   (evt_rd_data)
  );

  // ==========================================================================
  // clk_fe event output
  // ==========================================================================
  logic          evt_take;

  assign evt_take = pkt_evt_valid & pkt_evt_ready;
  assign evt_pop  = evt_rd_valid & (~pkt_evt_valid | evt_take);

  always_ff @(posedge clk_fe) begin
    if (fe_half_reset) begin
      pkt_evt_valid <= 1'b0;
    end else if (evt_pop) begin
      pkt_evt_valid <= 1'b1;
    end else if (evt_take) begin
      pkt_evt_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_fe) begin
    if (evt_pop) begin
      pkt_evt_data <= evt_rd_data;
    end
  end

  // ==========================================================================
  // clk_cu command decode
  // ==========================================================================
  logic          cmd_valid;
  logic [63:0]   cmd;
  logic [3:0]    cmd_op;
  logic [7:0]    cmd_tag;
  logic [47:0]   cmd_arg;
  logic          exec;
  logic          own_evt_valid;
  logic [31:0]   own_evt_data;
  logic [7:0]    run_tag;
  logic [7:0]    last_error;
  logic [29:0]   base_reg;
  logic          evt_accept;

  assign cmd_op  = cmd[63:60];
  assign cmd_tag = cmd[55:48];
  assign cmd_arg = cmd[47:0];
  assign cmd_pop = cmd_rd_valid & ~cmd_valid;
  // A command waits while the event FIFO is down, so that a packet left
  // in the command FIFO by rst_fe_n sends its event once the reset ends.
  assign exec    = cmd_valid & ~busy & ~own_evt_valid & evt_wr_active;

  always_ff @(posedge clk_cu) begin
    if (rst) begin
      cmd_valid <= 1'b0;
    end else if (cmd_pop) begin
      cmd_valid <= 1'b1;
    end else if (exec) begin
      cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_cu) begin
    if (cmd_pop) begin
      cmd <= cmd_rd_data;
    end
  end

  // Immediate commands and refusals
  always_ff @(posedge clk_cu) begin
    if (rst) begin
      base_reg      <= '0;
      base          <= '0;
      cut_delay     <= 8'(CUT_DELAY_RESET);
      own_evt_valid <= 1'b0;
      own_evt_data  <= '0;
      start_save    <= 1'b0;
      start_restore <= 1'b0;
      run_tag       <= '0;
    end else begin
      start_save    <= 1'b0;
      start_restore <= 1'b0;
      if (own_evt_valid && evt_accept && !ctl_evt_valid) begin
        own_evt_valid <= 1'b0;
      end
      if (exec) begin
        case (cmd_op)
          OP_SET_BASE: begin
            base_reg <= cmd_arg[41:12];
          end
          OP_CONFIG: begin
            if (cmd_arg[47:40] == 8'd0) begin
              cut_delay <= cmd_arg[7:0];
            end else begin
              own_evt_valid <= 1'b1;
              own_evt_data  <= {EV_ERROR, cmd_tag, state, ERR_BAD_REGISTER, 8'd0};
            end
          end
          OP_STATUS: begin
            own_evt_valid <= 1'b1;
            own_evt_data  <= {EV_STATUS, cmd_tag, state, 8'd0, last_error};
          end
          OP_PREEMPT: begin
            if (state == ST_RUN) begin
              start_save <= 1'b1;
              base       <= base_reg;
              run_tag    <= cmd_tag;
            end else begin
              own_evt_valid <= 1'b1;
              own_evt_data  <= {EV_ERROR, cmd_tag, state, ERR_NOT_RUNNING, 8'd0};
            end
          end
          OP_RESTORE: begin
            if (state == ST_STOPPED) begin
              start_restore <= 1'b1;
              base          <= base_reg;
              run_tag       <= cmd_tag;
            end else begin
              own_evt_valid <= 1'b1;
              own_evt_data  <= {EV_ERROR, cmd_tag, state, ERR_NOT_STOPPED, 8'd0};
            end
          end
          default: begin
            own_evt_valid <= 1'b1;
            own_evt_data  <= {EV_ERROR, cmd_tag, state, ERR_BAD_OPCODE, 8'd0};
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Event merge
  // ==========================================================================
  // A save or restore that a front-end reset overtakes runs to its end, but
  // its events are dropped, because the front end no longer knows its tag.
  logic          run_orphan;
  logic          ctl_evt_send;

  always_ff @(posedge clk_cu) begin
    if (rst) begin
      run_orphan <= 1'b0;
    end else if (exec) begin
      run_orphan <= 1'b0;
    end else if (busy && !evt_wr_active) begin
      run_orphan <= 1'b1;
    end
  end

  // With the clk_fe half in reset an event is dropped rather than held, so
  // that a save or restore can finish while the front end is in reset.
  assign evt_accept    = ~evt_wr_active | ~evt_wr_full;
  assign ctl_evt_send  = ctl_evt_valid & ~run_orphan;
  assign ctl_evt_ready = evt_accept | run_orphan;
  assign evt_push      = (ctl_evt_send | own_evt_valid) & evt_wr_active & ~evt_wr_full;
  assign evt_wr_data   = ctl_evt_send
                         ? {ctl_evt_code, run_tag, ctl_evt_state, ctl_evt_error, 8'd0}
                         : own_evt_data;

  // Last error, kept for STATUS even where its event was dropped
  always_ff @(posedge clk_cu) begin
    if (rst) begin
      last_error <= '0;
    end else if (ctl_evt_valid && ctl_evt_ready && ctl_evt_code == EV_ERROR) begin
      last_error <= ctl_evt_error;
    end else if (own_evt_valid && evt_accept && !ctl_evt_valid && own_evt_data[31:28] == EV_ERROR) begin
      last_error <= own_evt_data[15:8];
    end
  end

endmodule
