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

  logic [CRC_W-1:0] state;
  logic [CRC_W-1:0] state_next;

  // a beat's term and the state's advance are separate xor trees, so that
  // neither shares a stage with the fifo's read or with the other
  always_comb begin
    for (int result = 0; result < CRC_W; result++) begin
      beat_term[result] = ^(beat & CRC_DATA_MASK[result]);
      state_next[result] = ^(state & CRC_STATE_MASK[result]) ^ load_term[result];
    end
  end

  // initial value again once the header has taken the result
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      state <= CRC_INIT;
    end else if (load) begin
      state <= state_next;
    end
  end

  assign crc = ~state;

endmodule
