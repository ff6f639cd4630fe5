// ----------------------------------------------------------------------------
// tb_front_end.sv : front-end packet sender and event receiver
// ----------------------------------------------------------------------------
module tb_front_end
  import sukkur_pre_tb_pkg::*;
(
  input  logic        clk_fe,
  input  logic        rst_fe_n,
  output wire         pkt_in_valid,
  output logic [63:0] pkt_in_data,
  input  logic        pkt_in_ready,
  input  logic        iss_ready,
  input  logic        pkt_evt_valid,
  output wire         pkt_evt_ready,
  input  logic [31:0] pkt_evt_data
);
  timeunit 1ns;
  timeprecision 1ps;

  logic        valid_q;
  logic        evt_ready_q;
  bit          taken;
  bit          evt_pending;
  logic [31:0] evt_held;
  longint      evt_first_valid;
  longint      cu_cycle_prev_edge;
  int          evt_epoch;
  bit          lag_live;
  int          lag_edges;
  wire         live;

  initial begin
    valid_q            = 0;
    evt_ready_q        = 0;
    pkt_in_data        = '0;
    taken              = 0;
    evt_pending        = 0;
    evt_held           = '0;
    evt_first_valid    = 0;
    evt_epoch          = 0;
    cu_cycle_prev_edge = 0;
    lag_live           = 0;
    lag_edges          = 0;
  end

  // The front end drops its outputs as soon as its reset falls, or
  // fe_reset_lag clk_fe edges later
  assign live          = rst_fe_n || lag_live;
  assign pkt_in_valid  = valid_q && live;
  assign pkt_evt_ready = evt_ready_q && live;

  always @(negedge rst_fe_n) begin
    lag_live  = fe_reset_lag > 0;
    lag_edges = 0;
  end

  // Transfers at the clk_fe edge
  always @(posedge clk_fe) begin
    fe_cycle++;

    // Reset rules at the packet port
    if (fe_ready_watch >= 0) begin
      fe_ready_watch++;
      if (fe_ready_watch == 5) begin
        if (pkt_in_ready)
          fail("pkt_in_ready still high 4 clk_fe cycles after a reset fell");
        fe_ready_watch = -1;
      end
    end
    if (pkt_in_ready)
      fe_ready_low_edges = 0;
    else
      fe_ready_low_edges++;
    if (pkt_window_open && !pkt_in_ready)
      pkt_window_open = 0;

    if (live) begin
      if (pkt_in_valid && pkt_in_ready) begin
        pkt_log_t entry;
        if (!iss_ready && reset_done_once)
          fail("packet accepted while the clk_cu logic is in reset");
        entry.data     = pkt_in_data;
        entry.cu_cycle = cu_cycle;
        entry.at       = $realtime;
        fe_accepted.push_back(entry);
        accept_packet(pkt_in_data, $realtime);
        taken = 1;
        trace(cu_cycle, $sformatf("PKT %h", pkt_in_data));
      end

      // Event valid is seen one edge after it rose, so its first cycle is the
      // clk_cu count at the previous edge.
      if (pkt_evt_valid) begin
        if (!evt_pending) begin
          evt_pending     = 1;
          evt_held        = pkt_evt_data;
          evt_first_valid = cu_cycle_prev_edge;
          evt_epoch       = cu_reset_epoch;
        end else if (pkt_evt_data != evt_held && evt_epoch == cu_reset_epoch) begin
          fail($sformatf("pkt_evt: data changed from %h to %h while valid and not taken",
                         evt_held, pkt_evt_data));
          evt_held = pkt_evt_data;
        end
        if (pkt_evt_ready) begin
          trace(cu_cycle, $sformatf("EVT %h", pkt_evt_data));
          fe_evt_count++;
          event_check(pkt_evt_data, evt_first_valid);
          evt_pending = 0;
        end
      end else if (evt_pending && evt_epoch == cu_reset_epoch) begin
        fail($sformatf("pkt_evt: valid fell before event %h was taken", evt_held));
        evt_pending = 0;
      end else begin
        evt_pending = 0;
      end
    end else begin
      evt_pending = 0;
    end
    cu_cycle_prev_edge  = cu_cycle;
    cu_cycle_at_fe_edge = cu_cycle;
    if (!rst_fe_n && lag_live)
      lag_edges++;
  end

  // pkt_in_ready rises only after the clk_cu logic has left reset
  always @(posedge iss_ready) begin
    iss_ready_rise_at = $realtime;
  end

  always @(posedge pkt_in_ready) begin
    if (reset_done_once) begin
      fe_ready_rises++;
      if (!iss_ready)
        fail("pkt_in_ready rose while the clk_cu logic is in reset (iss_ready low)");
      else if ($realtime - iss_ready_rise_at < fe_ready_lead_min)
        fe_ready_lead_min = $realtime - iss_ready_rise_at;
    end
  end

  // Drive the next cycle. The lag ends at a falling edge, so that the
  // engine's clk_fe flops and this model see the same last transfer.
  always @(negedge clk_fe) begin
    if (lag_live && lag_edges >= fe_reset_lag)
      lag_live = 0;
    if (!(rst_fe_n || lag_live)) begin
      valid_q     <= 0;
      evt_ready_q <= 0;
      fe_tx_q.delete();
      taken = 0;
    end else begin
      bit valid_now;
      valid_now = valid_q;
      if (taken) begin
        valid_now = 0;
        taken = 0;
      end
      if (!valid_now && fe_tx_q.size() > 0 && !chance(fe_gap_pct)) begin
        pkt_in_data <= fe_tx_q.pop_front();
        valid_now = 1;
      end
      valid_q     <= valid_now;
      evt_ready_q <= chance(fe_evt_ready_pct);
    end
  end

endmodule
