module txagg_frame_align (
  input  logic         clk,

  input  logic         valid,
  input  logic [1:0]   radio,
  input  logic         header,
  input  logic [127:0] header_word,
  input  logic         read_a,
  input  logic         read_b,
  input  logic [1:0]   shift,
  input  logic [1:0]   next_group,
  input  logic         patch,
  input  logic [11:0]  sequence_number,
  input  logic [255:0] rd_data,

  // registered for stage 3
  output logic [127:0] aligned
);

  logic [127:0] word_a;
  logic [127:0] word_b;

  // sequence control: byte 22 keeps its fragment number
  always_comb begin
    word_a = rd_data[127:0];
    if (patch) begin
      word_a[55:52] = sequence_number[3:0];
      word_a[63:56] = sequence_number[11:4];
    end
  end

  assign word_b = rd_data[255:128];

  // upper three groups of the last word read for each radio
  logic [95:0] residue [3];
  logic [95:0] residue_now;
  logic [127:0] carry;

  always_comb begin
    case (radio)
      2'd2: residue_now = residue[2];
      2'd1: residue_now = residue[1];
      default: residue_now = residue[0];
    endcase
  end

  assign carry = {residue_now, 32'd0};

  for (genvar index = 0; index < 3; index++) begin : g_residue
    always_ff @(posedge clk) begin
      if (valid && radio == 2'(index) && (read_a || read_b)) begin
        residue[index] <= read_b ? word_b[127:32] : word_a[127:32];
      end
    end
  end

  // group g takes the next MPDU, the new word, or the residue; the residue
  // group is g + 4 - shift, which is the new word's index modulo 4
  logic [127:0] placed;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      logic [1:0] from_b;
      logic [1:0] from_a;
      from_b = 2'(group) - next_group;
      from_a = 2'(group) - shift;
      if (next_group != 2'd0 && 2'(group) >= next_group) begin
        placed[32 * group +: 32] = word_b[32 * from_b +: 32];
      end else if (2'(group) >= shift) begin
        placed[32 * group +: 32] = word_a[32 * from_a +: 32];
      end else begin
        placed[32 * group +: 32] = carry[32 * from_a +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    aligned <= header ? header_word : placed;
  end

endmodule
