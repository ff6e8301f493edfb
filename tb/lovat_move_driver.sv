`timescale 1ns/1ps

module lovat_move_driver
  import lovat_tb_pkg::*;
#(
  parameter logic [63:0] SEED_SALT = 64'h6D6F_7665
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic [63:0] mv_tdata,
  output logic        mv_tlast,
  output logic        mv_tvalid,
  input  logic        mv_tready
);

  int          valid_percent = 100;
  logic [31:0] entries[$];
  bit          lasts[$];
  int          entries_sent = 0;
  int          present_limit = -1;
  int          presented = 0;
  bit          presenting = 0;
  lovat_random random;

  initial begin
    mv_tdata = '0;
    mv_tlast = 0;
    mv_tvalid = 0;
  end

  function automatic void reseed(logic [63:0] seed);
    random = new(seed ^ SEED_SALT);
  endfunction

  // present_limit, when not negative, stops the stream after that many beats in all
  // a list of old offsets with TLAST on the last, bits 63:32 sent as zero
  function automatic void send_list(logic [31:0] offsets[$]);
    foreach (offsets[index]) begin
      entries.push_back(offsets[index]);
      lasts.push_back(index == offsets.size() - 1);
    end
  endfunction

  function automatic bit idle();
    return entries.size() == 0 && !presenting;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      entries.delete();
      lasts.delete();
      presenting = 0;
      mv_tvalid <= 0;
      mv_tlast <= 0;
    end else begin
      if (mv_tvalid && mv_tready) begin
        entries_sent++;
        presenting = 0;
      end
      if (mv_tvalid && !mv_tready) begin
        // a presented beat holds until it is taken
      end else if (entries.size() > 0 && (present_limit < 0 || presented < present_limit) &&
                   random.chance(valid_percent)) begin
        presented++;
        presenting = 1;
        mv_tvalid <= 1;
        mv_tdata <= {32'h0, entries.pop_front()};
        mv_tlast <= lasts.pop_front();
      end else begin
        mv_tvalid <= 0;
        mv_tlast <= 0;
      end
    end
  end

endmodule
