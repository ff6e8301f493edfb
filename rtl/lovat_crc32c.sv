module lovat_crc32c
  import lovat_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // term of one beat, formed as the beat enters the ingress fifo
  input  logic [BEAT_W-1:0] beat,
  output logic [CRC_W-1:0]  beat_term,

  // state, folded with the stored term as each beat leaves the fifo
  input  logic              load,
  input  logic [CRC_W-1:0]  load_term,
  input  logic              restart,
  output logic [CRC_W-1:0]  crc
);

  // reflected castagnoli polynomial
  localparam logic [CRC_W-1:0] POLYNOMIAL = 32'h82F6_3B78;

  // bytes in stream order, each least significant bit first
  function automatic logic [CRC_W-1:0] crc_shift(input logic [CRC_W-1:0] start, input logic [BEAT_W-1:0] bits);
    logic [CRC_W-1:0] value;
    value = start;
    for (int bit_index = 0; bit_index < BEAT_W; bit_index++) begin
      value = (value >> 1) ^ ((value[0] ^ bits[bit_index]) ? POLYNOMIAL : '0);
    end
    return value;
  endfunction

  // the step is linear, so each result bit is the parity of a fixed set of input bits
  function automatic logic [CRC_W-1:0][BEAT_W-1:0] data_masks();
    logic [CRC_W-1:0][BEAT_W-1:0] masks;
    logic [CRC_W-1:0]             column;
    for (int bit_index = 0; bit_index < BEAT_W; bit_index++) begin
      column = crc_shift('0, BEAT_W'(1) << bit_index);
      for (int result = 0; result < CRC_W; result++) begin
        masks[result][bit_index] = column[result];
      end
    end
    return masks;
  endfunction

  function automatic logic [CRC_W-1:0][CRC_W-1:0] state_masks();
    logic [CRC_W-1:0][CRC_W-1:0] masks;
    logic [CRC_W-1:0]            column;
    for (int bit_index = 0; bit_index < CRC_W; bit_index++) begin
      column = crc_shift(CRC_W'(1) << bit_index, '0);
      for (int result = 0; result < CRC_W; result++) begin
        masks[result][bit_index] = column[result];
      end
    end
    return masks;
  endfunction

  localparam logic [CRC_W-1:0][BEAT_W-1:0] DATA_MASK = data_masks();
  localparam logic [CRC_W-1:0][CRC_W-1:0] STATE_MASK = state_masks();

  logic [CRC_W-1:0] state;
  logic [CRC_W-1:0] state_next;

  // a beat's term and the state's advance are separate xor trees, so that
  // neither shares a stage with the fifo's read or with the other
  always_comb begin
    for (int result = 0; result < CRC_W; result++) begin
      beat_term[result] = ^(beat & DATA_MASK[result]);
      state_next[result] = ^(state & STATE_MASK[result]) ^ load_term[result];
    end
  end

  // initial value again once the header has taken the result
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      state <= '1;
    end else if (load) begin
      state <= state_next;
    end
  end

  assign crc = ~state;

endmodule
