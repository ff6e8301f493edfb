`timescale 1ns/1ps

module lovat_host_driver
  import lovat_tb_pkg::*;
#(
  parameter logic [63:0] SEED_SALT = 64'h686F_7374
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic [255:0] host_tdata,
  output logic [35:0]  host_tuser,
  output logic         host_tlast,
  output logic         host_tvalid,
  input  logic         host_tready
);

  // one page to send, with its beat count and the beat that carries TLAST
  typedef struct {
    logic [35:0] page;
    int          beats;
    int          last_beat;
    logic [63:0] serial;
  } page_request_t;

  int            valid_percent = 100;
  page_request_t queue[$];
  int            pages_sent = 0;
  logic [63:0]   next_serial = 64'h1;

  page_request_t current;
  bit            sending = 0;
  int            position = 0;
  beat_t         data;
  lovat_random   random;

  initial begin
    host_tdata = '0;
    host_tuser = '0;
    host_tlast = 0;
    host_tvalid = 0;
  end

  function automatic void reseed(logic [63:0] seed);
    random = new(seed ^ SEED_SALT);
  endfunction

  // a normal page has 128 beats and TLAST on the last, other counts make malformed pages
  function automatic void send_page(logic [35:0] page, int beats = 128, int last_beat = -1);
    page_request_t request;
    request.page = page;
    request.beats = beats;
    request.last_beat = last_beat < 0 ? beats - 1 : last_beat;
    request.serial = next_serial;
    next_serial++;
    queue.push_back(request);
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !sending && !host_tvalid;
  endfunction

  // beat 0 carries a serial number, so that every page is told apart by its first beat
  function automatic beat_t make_beat(int beat_index);
    beat_t value;
    value = random.beat();
    if (beat_index == 0) value[63:0] = {32'h5041_4745, current.serial[31:0]};
    return value;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      queue.delete();
      sending = 0;
      host_tvalid <= 0;
      host_tlast <= 0;
    end else begin
      if (host_tvalid && host_tready) begin
        position++;
        if (position == current.beats) begin
          sending = 0;
          pages_sent++;
        end
      end
      if (!sending && queue.size() > 0) begin
        current = queue.pop_front();
        sending = 1;
        position = 0;
      end
      if (host_tvalid && !host_tready) begin
        // a presented beat holds until it is taken
      end else if (sending && random.chance(valid_percent)) begin
        host_tvalid <= 1;
        host_tdata <= make_beat(position);
        // the page number counts on the first beat alone
        host_tuser <= (position == 0) ? current.page : 36'(random.beat());
        host_tlast <= (position == current.last_beat);
      end else begin
        host_tvalid <= 0;
        host_tlast <= 0;
      end
    end
  end

endmodule
