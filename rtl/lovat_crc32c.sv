module lovat_crc32c
  import lovat_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              advance,
  input  logic              load,
  input  logic [BEAT_W-1:0] data,
  input  logic              restart,
  output logic [CRC_W-1:0]  crc,
  output logic              busy_next
);

  // reflected castagnoli polynomial
  localparam logic [CRC_W-1:0] POLYNOMIAL = 32'h82F6_3B78;

  // bytes in stream order, each least significant bit first
  function automatic logic [CRC_W-1:0] crc_shift(input logic [CRC_W-1:0] state, input logic [BEAT_W-1:0] beat);
    logic [CRC_W-1:0] value;
    value = state;
    for (int bit_index = 0; bit_index < BEAT_W; bit_index++) begin
      value = (value >> 1) ^ ((value[0] ^ beat[bit_index]) ? POLYNOMIAL : '0);
    end
    return value;
  endfunction

  logic [CRC_W-1:0] partial;
  logic             partial_valid;
  logic             restart_pending;
  logic [CRC_W-1:0] state;

  // the beat's own term is registered first, so that the loop below only
  // folds the 32-bit state, which keeps each stage to one xor tree
  always_ff @(posedge clk) begin
    if (load) begin
      partial <= crc_shift('0, data);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
      restart_pending <= 1'b0;
    end else if (advance) begin
      partial_valid <= load;
      restart_pending <= restart;
    end
  end

  // state loop, initial value after every header
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= '1;
    end else if (advance) begin
      if (partial_valid) begin
        state <= crc_shift(state, '0) ^ partial;
      end else if (restart_pending) begin
        state <= '1;
      end
    end
  end

  assign crc = ~state;

  assign busy_next = advance ? (load || restart) : (partial_valid || restart_pending);

endmodule
