// ----------------------------------------------------------------------------
// tb_l1.sv : L1 model with credits and out-of-order responses
// ----------------------------------------------------------------------------
module tb_l1
  import sukkur_pre_tb_pkg::*;
(
  input  logic         clk_cu,
  input  logic         rst_cu_n,
  input  logic         mem_req_valid,
  input  logic         mem_req_write,
  input  logic [41:0]  mem_req_addr,
  input  logic [7:0]   mem_req_tag,
  input  logic [511:0] mem_req_data,
  output logic         mem_req_credit,
  output logic         mem_rsp_valid,
  output logic         mem_rsp_write,
  output logic [7:0]   mem_rsp_tag,
  output logic [511:0] mem_rsp_data
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    logic [7:0]   tag;
    bit           write;
    longint       line;
    logic [511:0] data;
    longint       ready;
    longint       deadline;
    longint       issued;
  } request_t;

  request_t pending [$];
  longint   credit_q [$];
  longint   last_credit;
  longint   requests;


  initial begin
    mem_req_credit = 0;
    mem_rsp_valid  = 0;
    mem_rsp_write  = 0;
    mem_rsp_tag    = '0;
    mem_rsp_data   = '0;
    last_credit    = 0;
    requests       = 0;
    l1_rsp_now     = 0;
  end

  function automatic int response_latency(longint line);
    int bound;
    bound = (l1_lat_max > 32) ? 32 : l1_lat_max;
    case (l1_rsp_mode)
      0:       return bound;
      // Low halves of register-file rows come back first, high halves late
      3:       return line[0] ? 2 : bound - 2;
      default: return rand_range(2, bound);
    endcase
  endfunction

  // Pick the response of this cycle. A request at its deadline always goes,
  // so every request is answered within the latency bound.
  function automatic int pick_response(longint now);
    int choice;
    int eligible [$];
    choice = -1;
    for (int i = 0; i < pending.size(); i++) begin
      if (pending[i].deadline <= now)
        return i;
      if (pending[i].ready <= now)
        eligible.push_back(i);
    end
    if (eligible.size() == 0)
      return -1;
    case (l1_rsp_mode)
      0: choice = eligible[0];
      2: choice = eligible[eligible.size() - 1];
      3: begin
        choice = eligible[0];
        foreach (eligible[j])
          if (pending[eligible[j]].line[0]) begin
            choice = eligible[j];
            break;
          end
      end
      default: choice = eligible[rand_range(0, eligible.size() - 1)];
    endcase
    return choice;
  endfunction

  always @(negedge clk_cu) begin
    #(2ps);
    if (!rst_cu_n) begin
      pending.delete();
      credit_q.delete();
      last_credit    = cu_cycle;
      mem_req_credit <= 0;
      mem_rsp_valid  <= 0;
      mem_rsp_write  <= 0;
      mem_rsp_tag    <= '0;
      l1_rsp_now     = 0;
    end else begin
      int           pick;
      int           delay;
      request_t     request;
      logic [511:0] rsp_data;

      // Request of this cycle
      if (mem_req_valid) begin
        request.tag      = mem_req_tag;
        request.write    = mem_req_write;
        request.line     = longint'(mem_req_addr[41:6]);
        request.issued   = cu_cycle;
        request.ready    = cu_cycle + response_latency(request.line);
        request.deadline = cu_cycle + ((l1_lat_max > 32) ? 32 : l1_lat_max);
        if (mem_req_write) begin
          mem_lines[request.line] = mem_req_data;
          request.data = '0;
        end else begin
          request.data = mem_read(request.line);
        end
        pending.push_back(request);
        requests++;

        delay = (l1_credit_fixed != 0) ? l1_credit_fixed : rand_range(1, 26);
        if (cu_cycle + delay > last_credit)
          last_credit = cu_cycle + delay;
        else
          last_credit = last_credit + 1;
        credit_q.push_back(last_credit);
      end

      // Credit return, one a cycle
      if (credit_q.size() > 0 && credit_q[0] <= cu_cycle) begin
        void'(credit_q.pop_front());
        mem_req_credit <= 1;
      end else begin
        mem_req_credit <= 0;
      end

      // Response
      pick = pick_response(cu_cycle);
      if (pick >= 0) begin
        request = pending[pick];
        pending.delete(pick);
        rsp_data = request.write ? {16{cu_cycle[31:0]}} : request.data;
        mem_rsp_valid <= 1;
        mem_rsp_write <= request.write;
        mem_rsp_tag   <= request.tag;
        mem_rsp_data  <= rsp_data;
        l1_rsp_now    = 1;
        l1_rsp_line   = request.line;
        l1_rsp_write  = request.write;
      end else begin
        mem_rsp_valid <= 0;
        mem_rsp_write <= 0;
        mem_rsp_tag   <= '0;
        l1_rsp_now    = 0;
      end
    end
  end

endmodule
