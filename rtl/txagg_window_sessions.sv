module txagg_window_sessions (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [5:0]    read_index,
  output logic          read_active,
  output logic [2:0]    read_code,
  output logic [11:0]   read_start,
  output logic [11:0]   read_next,
  output logic          read_pending,

  input  logic          write_valid,
  input  logic [5:0]    write_index,
  input  logic          write_start_enable,
  input  logic [11:0]   write_start,
  input  logic          write_next_enable,
  input  logic [11:0]   write_next,
  input  logic          write_unacked,

  input  logic          clear_valid,
  input  logic [5:0]    clear_index,

  input  logic          table_valid,
  input  logic [5:0]    table_index,
  input  logic          table_open,
  input  logic [2:0]    table_code,
  input  logic [11:0]   table_start,

  input  logic          commit_valid,
  input  logic [5:0]    commit_session,
  input  logic          abort_valid,
  input  logic [5:0]    abort_session,

  output logic [63:0]   active,
  output logic [63:0]   pending,
  output logic [63:0]   unacked,
  output logic [767:0]  next_sn
);

  logic [63:0][2:0]  code;
  logic [63:0][11:0] start;

  assign read_active = active[read_index];
  assign read_code = code[read_index];
  assign read_start = start[read_index];
  assign read_next = next_sn[12*read_index +: 12];
  assign read_pending = pending[read_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      pending <= '0;
      unacked <= '0;
      code <= '0;
      start <= '0;
      next_sn <= '0;
    end else begin
      for (int s = 0; s < 64; s++) begin
        if (write_valid && write_index == 6'(s)) begin
          if (write_start_enable) begin
            start[s] <= write_start;
            unacked[s] <= write_unacked;
          end
          if (write_next_enable) begin
            next_sn[12*s +: 12] <= write_next;
            unacked[s] <= write_unacked;
          end
        end

        if (table_valid && table_index == 6'(s)) begin
          active[s] <= table_open;
          if (table_open) begin
            code[s] <= table_code;
            start[s] <= table_start;
            next_sn[12*s +: 12] <= table_start;
            unacked[s] <= 1'b0;
          end
        end

        // a commit outranks a clear in the same cycle, it belongs to a newer PPDU
        if (commit_valid && commit_session == 6'(s)) begin
          pending[s] <= 1'b1;
        end else if ((abort_valid && abort_session == 6'(s))
                     || (clear_valid && clear_index == 6'(s))
                     || (table_valid && table_open && table_index == 6'(s))) begin
          pending[s] <= 1'b0;
        end
      end
    end
  end

endmodule
