module txagg_window_runs (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         load,
  input  logic [63:0]  load_failed,
  input  logic [63:0]  load_acked,
  input  logic [5:0]   load_granule,
  input  logic         load_last,
  input  logic [5:0]   session,
  output logic         ready,
  output logic         idle,

  output logic         cq_valid,
  input  logic         cq_ready,
  output logic [31:0]  cq_entry
);

  logic        slot_valid;
  logic [63:0] slot_failed;
  logic [63:0] slot_acked;
  logic [5:0]  slot_granule;
  logic        slot_last;
  logic [5:0]  slot_session;
  logic        start;
  logic        busy;

  logic [63:0] failed_q;
  logic [63:0] acked_q;
  logic [5:0]  granule_q;
  logic        last_q;
  logic [5:0]  session_q;
  logic        open_q;
  logic        open_acked_q;
  logic [11:0] first_q;
  logic        cq_acked_q;
  logic [5:0]  cq_session_q;
  logic [11:0] cq_first_q;
  logic [11:0] cq_end_q;

  logic        select_failed;
  logic [63:0] mask;
  logic [63:0] reach;
  logic [63:0] stop;
  logic [63:0] after_stop;
  logic        stop_found;
  logic [5:0]  stop_index;
  logic        bit_found;
  logic [5:0]  bit_index;
  logic [11:0] run_first;
  logic [11:0] run_end;
  logic        emit;
  logic        can_emit;
  logic [63:0] mask_left;

  // one granule waits in front of the encoder, so that a walk can end while the queue is full
  assign start = slot_valid & ~busy;
  assign ready = ~slot_valid | ~busy;
  assign idle = ~slot_valid & ~busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (load) begin
      slot_valid <= 1'b1;
    end else if (start) begin
      slot_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      slot_failed <= load_failed;
      slot_acked <= load_acked;
      slot_granule <= load_granule;
      slot_last <= load_last;
      slot_session <= session;
    end
  end

  // the failed mask goes first, failures always precede acknowledgements
  assign select_failed = (|failed_q) | (open_q & ~open_acked_q);
  assign mask = select_failed ? failed_q : acked_q;

  // reach: some bit at or below is set, or a run is open from below
  always_comb begin
    reach = mask;
    reach[0] = mask[0] | open_q;
    for (int step = 1; step < 64; step = step * 2) begin
      reach = reach | (reach << step);
    end
    after_stop = stop;
    for (int step = 1; step < 64; step = step * 2) begin
      after_stop = after_stop | (after_stop << step);
    end
  end

  assign stop = ~mask & reach;

  txagg_window_first u_stop (
    .bits  (stop),
    .found (stop_found),
    .index (stop_index)
  );

  txagg_window_first u_bit (
    .bits  (mask),
    .found (bit_found),
    .index (bit_index)
  );

  assign run_first = open_q ? first_q : {granule_q, bit_index};
  assign run_end = stop_found ? {granule_q, stop_index} : {granule_q + 6'd1, 6'd0};
  assign emit = stop_found | ((open_q | bit_found) & last_q);
  assign can_emit = ~cq_valid | cq_ready;
  assign mask_left = stop_found ? (mask & after_stop) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      open_q <= 1'b0;
      cq_valid <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (busy && (!emit || can_emit)) begin
        if (select_failed) begin
          busy <= (|mask_left) | (|acked_q);
        end else begin
          busy <= |mask_left;
        end
      end

      if (busy && emit && can_emit) begin
        open_q <= 1'b0;
      end else if (busy && !emit && (open_q || bit_found)) begin
        open_q <= 1'b1;
      end

      if (busy && emit && can_emit) begin
        cq_valid <= 1'b1;
      end else if (cq_ready) begin
        cq_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      failed_q <= slot_failed;
      acked_q <= slot_acked;
      granule_q <= slot_granule;
      last_q <= slot_last;
      session_q <= slot_session;
    end else if (busy && (!emit || can_emit)) begin
      if (select_failed) begin
        failed_q <= mask_left;
      end else begin
        acked_q <= mask_left;
      end
    end

    if (busy && !emit && (open_q || bit_found)) begin
      first_q <= run_first;
      open_acked_q <= ~select_failed;
    end

    if (busy && emit && can_emit) begin
      cq_acked_q <= ~select_failed;
      cq_session_q <= session_q;
      cq_first_q <= run_first;
      cq_end_q <= run_end;
    end
  end

  logic [10:0] count_minus_one;

  assign count_minus_one = 11'(cq_end_q - cq_first_q - 12'd1);
  assign cq_entry = {1'b1, cq_acked_q, cq_session_q, 1'b0, count_minus_one, cq_first_q};

endmodule
