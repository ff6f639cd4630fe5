// ----------------------------------------------------------------------------
// pre_control.sv : engine state machine, stop, freeze and cut
// ----------------------------------------------------------------------------
module pre_control (
  input  logic          clk,
  input  logic          rst,
  input  logic          rst_pre,

  // Issue-stage and load-store handshakes
  output logic          iss_ready,
  output logic          lsu_ready,
  output logic          iss_stop_req,
  input  logic          iss_stop_ack,
  input  logic          iss_cmpl_idle,
  output logic          lsu_ret_discard,
  input  logic          lsu_idle,
  output logic          stop_ack_q,

  // Packet unit
  input  logic          start_save,
  input  logic          start_restore,
  input  logic [7:0]    cut_delay,
  output logic [3:0]    state,
  output logic          busy,
  output logic          evt_valid,
  output logic [3:0]    evt_code,
  output logic [7:0]    evt_error,
  output logic [3:0]    evt_state,
  input  logic          evt_ready,

  // Save
  output logic          save_begin,
  output logic          body_go,
  output logic          cut_now,
  output logic          cut_done,
  input  logic          save_done,
  input  logic          rec_late,
  input  logic          cmpl_late,

  // Restore
  output logic          restore_begin,
  input  logic          restore_done,
  input  logic          restore_bad,
  output logic          replay_begin,
  input  logic          replay_done
);

  import pre_pkg::*;

  typedef enum logic [3:0] {
    C_RUN,
    C_SV_STOP,
    C_SV_ACK,
    C_SV_BODY,
    C_SV_PROTOCOL,
    C_SV_DONE,
    C_STOPPED,
    C_RS_BODY,
    C_RS_BAD,
    C_RS_IDLE,
    C_RS_REPLAY,
    C_RS_RELEASE,
    C_RS_DONE
  } phase_t;

  phase_t        phase;
  logic          cmpl_idle_q;
  logic          lsu_idle_q;
  logic [8:0]    since_freeze;
  logic          body_ready;
  logic          cut_ready;
  logic          protocol_error;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      stop_ack_q  <= 1'b0;
      cmpl_idle_q <= 1'b0;
      lsu_idle_q  <= 1'b0;
    end else begin
      stop_ack_q  <= iss_stop_ack;
      cmpl_idle_q <= iss_cmpl_idle;
      lsu_idle_q  <= lsu_idle;
    end
  end

  always_ff @(posedge clk) begin
    iss_ready <= ~rst_pre;
    lsu_ready <= ~rst_pre;
  end

  // --------------------------------------------------------------------------
  // Freeze point and cut
  // --------------------------------------------------------------------------
  // since_freeze is 0 in the freeze point F. The cut sits in the port cycle
  // before the one in which cmpl_idle_q is seen, so a count above CUT_DELAY
  // puts it at least CUT_DELAY cycles after F.
  // body_ready and cut_ready hold since_freeze >= 3 and since_freeze >
  // cut_delay, compared a cycle early against the count before the increment,
  // because body_go and cut_now fan out across the block. cut_delay cannot
  // change while the count runs, since packets wait while a save runs.
  always_ff @(posedge clk) begin
    if (rst || !lsu_ret_discard) begin
      since_freeze <= '0;
      body_ready   <= 1'b0;
      cut_ready    <= 1'b0;
    end else if (!since_freeze[8]) begin
      since_freeze <= since_freeze + 1'b1;
      body_ready   <= (since_freeze >= 9'd2);
      cut_ready    <= (since_freeze >= {1'b0, cut_delay});
    end
  end

  assign body_go = lsu_ret_discard & body_ready;
  assign cut_now = (phase == C_SV_BODY) & ~cut_done & cmpl_idle_q & cut_ready;

  // cut_done also freezes the bitmap while stopped and restoring, and is
  // cleared with iss_stop_req so that the first completion after a restore
  // is applied.
  always_ff @(posedge clk) begin
    if (rst || save_begin || (phase == C_RS_REPLAY && replay_done)) begin
      cut_done <= 1'b0;
    end else if (cut_now) begin
      cut_done <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      phase           <= C_RUN;
      iss_stop_req    <= 1'b0;
      lsu_ret_discard <= 1'b0;
      protocol_error  <= 1'b0;
      save_begin      <= 1'b0;
      restore_begin   <= 1'b0;
      replay_begin    <= 1'b0;
    end else begin
      save_begin    <= 1'b0;
      restore_begin <= 1'b0;
      replay_begin  <= 1'b0;
      if (phase == C_SV_ACK || phase == C_SV_BODY) begin
        if (rec_late || cmpl_late) begin
          protocol_error <= 1'b1;
        end
      end
      case (phase)
        C_RUN: begin
          if (start_save) begin
            phase          <= C_SV_STOP;
            save_begin     <= 1'b1;
            protocol_error <= 1'b0;
          end
        end
        C_SV_STOP: begin
          if (!stop_ack_q) begin
            iss_stop_req <= 1'b1;
            phase        <= C_SV_ACK;
          end
        end
        C_SV_ACK: begin
          if (stop_ack_q) begin
            lsu_ret_discard <= 1'b1;
            phase           <= C_SV_BODY;
          end
        end
        C_SV_BODY: begin
          if (save_done) begin
            phase <= protocol_error ? C_SV_PROTOCOL : C_SV_DONE;
          end
        end
        C_SV_PROTOCOL: begin
          if (evt_ready) begin
            phase <= C_SV_DONE;
          end
        end
        C_SV_DONE: begin
          if (evt_ready) begin
            phase <= C_STOPPED;
          end
        end
        C_STOPPED: begin
          if (start_restore) begin
            phase         <= C_RS_BODY;
            restore_begin <= 1'b1;
          end
        end
        C_RS_BODY: begin
          if (restore_done) begin
            phase <= restore_bad ? C_RS_BAD : C_RS_IDLE;
          end
        end
        C_RS_BAD: begin
          if (evt_ready) begin
            phase <= C_STOPPED;
          end
        end
        C_RS_IDLE: begin
          if (lsu_idle_q) begin
            lsu_ret_discard <= 1'b0;
            replay_begin    <= 1'b1;
            phase           <= C_RS_REPLAY;
          end
        end
        C_RS_REPLAY: begin
          if (replay_done) begin
            iss_stop_req <= 1'b0;
            phase        <= C_RS_RELEASE;
          end
        end
        C_RS_RELEASE: begin
          if (!stop_ack_q && !iss_stop_req) begin
            phase <= C_RS_DONE;
          end
        end
        C_RS_DONE: begin
          if (evt_ready) begin
            phase <= C_RUN;
          end
        end
        default: begin
          phase <= C_RUN;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // State and events
  // --------------------------------------------------------------------------
  always_comb begin
    case (phase)
      C_RUN:                                          state = ST_RUN;
      C_SV_STOP, C_SV_ACK, C_SV_BODY:                 state = ST_SAVING;
      C_SV_PROTOCOL, C_SV_DONE, C_STOPPED, C_RS_BAD:  state = ST_STOPPED;
      C_RS_DONE:                                      state = ST_RUN;
      default:                                        state = ST_RESTORING;
    endcase
  end

  assign busy = (phase != C_RUN) & (phase != C_STOPPED);

  assign evt_valid = (phase == C_SV_PROTOCOL) | (phase == C_SV_DONE) |
                     (phase == C_RS_BAD) | (phase == C_RS_DONE);
  assign evt_state = state;

  always_comb begin
    case (phase)
      C_SV_DONE: begin
        evt_code  = EV_SAVE_DONE;
        evt_error = 8'd0;
      end
      C_RS_DONE: begin
        evt_code  = EV_RESTORE_DONE;
        evt_error = 8'd0;
      end
      C_RS_BAD: begin
        evt_code  = EV_ERROR;
        evt_error = ERR_BAD_HEADER;
      end
      default: begin
        evt_code  = EV_ERROR;
        evt_error = ERR_PROTOCOL;
      end
    endcase
  end

endmodule
