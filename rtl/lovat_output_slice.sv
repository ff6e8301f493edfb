module lovat_output_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  input  logic             write_last,
  output logic             room,
  output logic             busy_next,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             out_last,
  input  logic             out_ready
);

  logic             second_valid;
  logic [WIDTH-1:0] second_data;
  logic             second_last;
  logic             pop;
  logic             head_load;
  logic             second_load;
  logic             out_valid_next;
  logic             second_valid_next;

  // room is taken from the registers alone, so that out_ready does not reach the writer
  assign room = !second_valid;
  assign pop = out_valid && out_ready;
  assign head_load = !out_valid || pop;
  assign second_load = write_valid && out_valid && !pop && !second_valid;

  assign out_valid_next = head_load ? (second_valid || write_valid) : 1'b1;
  assign second_valid_next = second_valid ? !pop : second_load;
  assign busy_next = out_valid_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      second_valid <= second_valid_next;
      if (head_load && second_valid) begin
        out_last <= second_last;
      end else if (head_load && write_valid) begin
        out_last <= write_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load && second_valid) begin
      out_data <= second_data;
    end else if (head_load && write_valid) begin
      out_data <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (second_load) begin
      second_data <= write_data;
      second_last <= write_last;
    end
  end

endmodule
