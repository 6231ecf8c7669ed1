module txagg_frame_crc32 (
  input  logic         clk,
  input  logic         rst_n,

  // stage 3
  input  logic         term_update,
  input  logic [1:0]   term_radio,
  input  logic [127:0] term_word,
  input  logic         term_start,
  input  logic [4:0]   term_end,
  input  logic         term_fold,
  input  logic [4:0]   term_count,
  input  logic         term_error,
  input  logic         term_restart,
  input  logic [1:0]   term_next_group,

  // stage 4, registered for stage 5
  output logic [31:0]  fcs
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] INITIAL = 32'hFFFFFFFF;

  function automatic logic [31:0] byte_step(logic [31:0] state, logic [7:0] data);
    logic [31:0] next;
    next = state ^ {24'd0, data};
    for (int step = 0; step < 8; step++) begin
      next = next[0] ? (next >> 1) ^ POLYNOMIAL : next >> 1;
    end
    return next;
  endfunction

  function automatic logic [31:0] advance(logic [31:0] state, int count);
    logic [31:0] next;
    next = state;
    for (int step = 0; step < count; step++) begin
      next = byte_step(next, 8'd0);
    end
    return next;
  endfunction

  // row i lists the state bits that reach bit i after count zero bytes
  function automatic logic [31:0][31:0] advance_rows(int count);
    logic [31:0][31:0] rows;
    logic [31:0] column;
    rows = '0;
    for (int source = 0; source < 32; source++) begin
      column = advance(32'd1 << source, count);
      for (int target = 0; target < 32; target++) begin
        rows[target][source] = column[target];
      end
    end
    return rows;
  endfunction

  // row i lists the data bits that reach bit i, from a zero state
  function automatic logic [31:0][127:0] data_rows(int count);
    logic [31:0][127:0] rows;
    logic [31:0] column;
    logic [127:0] word;
    rows = '0;
    for (int source = 0; source < 8 * count; source++) begin
      word = 128'd1 << source;
      column = '0;
      for (int lane = 0; lane < count; lane++) begin
        column = byte_step(column, word[8 * lane +: 8]);
      end
      for (int target = 0; target < 32; target++) begin
        rows[target][source] = column[target];
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][127:0] WORD_ROWS = data_rows(16);
  localparam logic [31:0][127:0] HALF_ROWS = data_rows(8);
  localparam logic [31:0] START_12 = advance(INITIAL, 12);
  localparam logic [31:0] START_8 = advance(INITIAL, 8);
  localparam logic [31:0] START_4 = advance(INITIAL, 4);

  // right-justify the payload of the running MPDU
  logic [127:0] lane_mask;
  logic [127:0] running;
  logic [127:0] justified;
  logic [63:0]  following;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      lane_mask[8 * lane +: 8] = {8{lane < 32'(term_end) && (!term_start || lane >= 4)}};
    end
  end

  assign running = term_word & lane_mask;
  assign justified = running << {5'd16 - term_end, 3'd0};

  // payload of the next MPDU, lanes 8 to 15 at most
  always_comb begin
    following = term_word[127:64];
    if (term_next_group != 2'd2) following[31:0] = '0;
    if (term_next_group == 2'd0) following[63:32] = '0;
  end

  // data terms, one stage ahead of the fold
  logic [31:0] running_term;
  logic [31:0] restart_term;
  logic [31:0] running_bias;
  logic [31:0] restart_bias;

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      running_term[bit_index] = ^(justified & WORD_ROWS[bit_index]);
      restart_term[bit_index] = ^(following & HALF_ROWS[bit_index][63:0]);
    end
  end

  // an MPDU with an error beat ends with its FCS inverted
  always_comb begin
    running_bias = '0;
    if (term_start) running_bias = START_12;
    if (term_error) running_bias = ~running_bias;
  end

  always_comb begin
    case (term_next_group)
      2'd2: restart_bias = START_8;
      2'd3: restart_bias = START_4;
      default: restart_bias = INITIAL;
    endcase
  end

  logic [16:0] select;
  logic [31:0] data_term;
  logic [31:0] next_term;
  logic        fold_update;
  logic        fold_restart;
  logic [1:0]  fold_radio;

  always_ff @(posedge clk) begin
    for (int count = 0; count <= 16; count++) begin
      select[count] <= term_fold && term_count == 5'(count);
    end
    data_term <= running_term ^ running_bias;
    next_term <= restart_term ^ restart_bias;
    fold_restart <= term_restart;
    fold_radio <= term_radio;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) fold_update <= 1'b0;
    else fold_update <= term_update;
  end

  // state loop: advance, select, add the data term
  logic [31:0] working;
  logic [31:0] advanced [17];
  logic [31:0] selected;
  logic [31:0] folded;
  logic [31:0] settled;

  assign advanced[0] = working;

  for (genvar count = 1; count <= 16; count++) begin : g_advance
    localparam logic [31:0][31:0] ROWS = advance_rows(count);
    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
      assign advanced[count][bit_index] = ^(working & ROWS[bit_index]);
    end
  end

  always_comb begin
    selected = '0;
    for (int count = 0; count <= 16; count++) begin
      selected = selected | (advanced[count] & {32{select[count]}});
    end
  end

  assign folded = selected ^ data_term;

  always_comb begin
    if (!fold_update) settled = working;
    else if (fold_restart) settled = next_term;
    else settled = folded;
  end

  // the working register holds the state of the radio in this stage, so the
  // radio select sits outside the loop: a change of radio reloads it from the
  // saved state, which is never the one being folded
  logic [31:0] saved [3];
  logic [31:0] saved_next;

  for (genvar radio = 0; radio < 3; radio++) begin : g_saved
    always_ff @(posedge clk) begin
      if (fold_update && fold_radio == 2'(radio)) saved[radio] <= settled;
    end
  end

  always_comb begin
    case (term_radio)
      2'd2: saved_next = saved[2];
      2'd1: saved_next = saved[1];
      default: saved_next = saved[0];
    endcase
  end

  always_ff @(posedge clk) begin
    working <= term_radio == fold_radio ? settled : saved_next;
  end

  always_ff @(posedge clk) begin
    fcs <= ~folded;
  end

endmodule
