module lovat_summary
  import lovat_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  output logic                 clock_request,
  input  logic                 index_ready,

  // segment summary stream
  output logic [63:0]          sum_tdata,
  output logic                 sum_tlast,
  output logic                 sum_tvalid,
  input  logic                 sum_tready,

  // entries and segments from the append unit
  input  logic                 sum_wr_valid,
  input  logic [OFFSET_W-1:0]  sum_wr_offset,
  input  logic [PAGE_W-1:0]    sum_wr_page,
  input  logic                 sum_wr_moved,
  input  logic                 seg_close,
  output logic                 sum_open_ready,
  input  logic                 report_valid,
  input  logic [OFFSET_W-1:0]  report_offset,
  output logic                 report_full,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [OFFSET_W-1:0]  next_offset,
  // verilator lint_on UNUSEDSIGNAL

  // tracker state
  // verilator lint_off UNUSEDSIGNAL
  input  logic [OFFSET_W-1:0]  trk_oldest_offset,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                 trk_empty,

  // delivery
  output logic                 sum_delivered,
  output logic [SEGMENT_W-1:0] sum_delivered_seg,
  output logic [SEGMENT_W-1:0] oldest_undelivered_seg
);

  localparam int REPORT_DEPTH = 8;
  localparam logic [3:0] REPORT_FULL = 4'd8;
  localparam int OUT_DEPTH = 3;

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_OPEN,
    BUFFER_CLOSED,
    BUFFER_SENDING
  } buffer_state_t;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_ENTRIES
  } send_state_t;

  // buffer bookkeeping
  buffer_state_t        buffer_state [2];
  buffer_state_t        buffer_state_next [2];
  logic [SEGMENT_W-1:0] buffer_segment [2];
  logic [SEGMENT_W-1:0] buffer_segment_next [2];
  logic [8:0]           buffer_count [2];
  logic [8:0]           buffer_count_next [2];
  logic                 open_valid;
  logic                 open_valid_next;
  logic                 spare_index;
  logic                 spare_index_next;
  logic                 head_index;
  logic                 head_index_next;
  logic                 write_buffer;
  logic                 close_buffer;

  // entry write, one cycle after the request
  logic                 entry_write_valid;
  logic                 entry_write_buffer;
  logic [SLOT_W-1:0]    entry_write_address;
  logic [63:0]          entry_write_data;

  // sender
  send_state_t          send_state;
  send_state_t          send_state_next;
  logic [SLOT_W-1:0]    read_address;
  logic [SLOT_W-1:0]    read_address_next;
  logic                 read_issue;
  logic                 read_last;
  logic                 read_pending;
  logic                 read_pending_last;
  logic                 read_pending_buffer;
  logic                 records_done;
  logic                 head_ready;
  logic                 out_room;
  logic                 start_segment;
  logic                 send_report;
  logic                 delivered;

  // output queue, entry 0 drives the port
  logic [63:0]          out_data [OUT_DEPTH];
  logic                 out_last [OUT_DEPTH];
  logic [OUT_DEPTH-1:0] out_valid;
  logic [OUT_DEPTH-1:0] out_valid_next;
  logic                 out_pop;
  logic                 out_push;
  logic [63:0]          push_data;
  logic                 push_last;
  logic [1:0]           out_count;
  logic [1:0]           push_position;

  // drop reports
  logic [OFFSET_W-1:0]  report_data [REPORT_DEPTH];
  logic [2:0]           report_write_pointer;
  logic [2:0]           report_read_pointer;
  logic [3:0]           report_count;
  logic [3:0]           report_count_next;
  logic                 report_push;

  // tracker state, registered at the unit edge
  logic                 trk_empty_q;
  logic [SEGMENT_W-1:0] trk_oldest_segment_q;

  // summary macros
  logic                 sram_enable [2];
  logic                 sram_write_enable [2];
  logic [SLOT_W-1:0]    sram_address [2];
  logic [63:0]          sram_read_data [2];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    assign sram_write_enable[buffer] = entry_write_valid && (entry_write_buffer == buffer[0]);
    assign sram_enable[buffer] = sram_write_enable[buffer] || (read_issue && (head_index == buffer[0]));
    assign sram_address[buffer] = sram_write_enable[buffer] ? entry_write_address : read_address;

    lovat_sram_256x64 u_buffer (
      .clk          (clk),
      .enable       (sram_enable[buffer]),
      .write_enable (sram_write_enable[buffer]),
      .address      (sram_address[buffer]),
      .write_data   (entry_write_data),
      .read_data    (sram_read_data[buffer])
    );
  end

  // entry writes and segment closes
  assign write_buffer = open_valid ? !spare_index : spare_index;
  assign close_buffer = sum_wr_valid ? write_buffer : !spare_index;

  always_comb begin
    buffer_state_next = buffer_state;
    buffer_segment_next = buffer_segment;
    buffer_count_next = buffer_count;
    open_valid_next = open_valid;
    spare_index_next = spare_index;
    head_index_next = head_index;
    if (sum_wr_valid) begin
      if (open_valid) begin
        buffer_count_next[write_buffer] = buffer_count[write_buffer] + 9'd1;
      end else begin
        buffer_state_next[write_buffer] = BUFFER_OPEN;
        buffer_segment_next[write_buffer] = segment_of(sum_wr_offset);
        buffer_count_next[write_buffer] = 9'd1;
        spare_index_next = !spare_index;
        open_valid_next = 1'b1;
      end
    end
    if (seg_close && (open_valid || sum_wr_valid)) begin
      buffer_state_next[close_buffer] = BUFFER_CLOSED;
      open_valid_next = 1'b0;
    end
    if (start_segment) begin
      buffer_state_next[head_index] = BUFFER_SENDING;
    end
    if (sum_delivered) begin
      buffer_state_next[head_index] = BUFFER_FREE;
      head_index_next = !head_index;
    end
  end

  // a closed segment goes out once none of its records is in the tracker
  assign records_done = trk_empty_q || (trk_oldest_segment_q != buffer_segment[head_index]);
  assign head_ready = (buffer_state[head_index] == BUFFER_CLOSED) && records_done && index_ready;
  assign out_count = {1'b0, out_valid[0]} + {1'b0, out_valid[1]} + {1'b0, out_valid[2]};
  assign out_room = ({1'b0, out_count} + {2'b00, read_pending}) < 3'd3;

  // reports go between segment summaries, and never pass a read in flight
  always_comb begin
    send_state_next = send_state;
    read_address_next = read_address;
    read_issue = 1'b0;
    read_last = 1'b0;
    start_segment = 1'b0;
    send_report = 1'b0;
    push_data = '0;
    push_last = 1'b0;
    out_push = 1'b0;
    case (send_state)
      SEND_IDLE: begin
        if (!read_pending && out_room) begin
          if (report_count != 4'd0) begin
            send_report = 1'b1;
            out_push = 1'b1;
            push_data = {1'b1, 31'd0, report_data[report_read_pointer]};
            push_last = 1'b1;
          end else if (head_ready) begin
            start_segment = 1'b1;
            out_push = 1'b1;
            push_data = {7'd0, buffer_count[head_index], 24'd0, buffer_segment[head_index]};
            read_address_next = '0;
            send_state_next = SEND_ENTRIES;
          end
        end
      end
      default: begin
        if (out_room) begin
          read_issue = 1'b1;
          read_last = {1'b0, read_address} == (buffer_count[head_index] - 9'd1);
          read_address_next = read_address + 8'd1;
          if (read_last) begin
            send_state_next = SEND_IDLE;
          end
        end
      end
    endcase
    if (read_pending) begin
      out_push = 1'b1;
      push_data = sram_read_data[read_pending_buffer];
      push_last = read_pending_last;
    end
  end

  // output queue; the buffer is freed on the delivery pulse, a cycle after the
  // last beat, which keeps sum_tready off the buffer bookkeeping
  assign out_pop = out_valid[0] && sum_tready;
  assign delivered = out_pop && sum_tlast && !sum_tdata[63];
  assign sum_tvalid = out_valid[0];
  assign sum_tdata = out_data[0];
  assign sum_tlast = out_last[0];

  assign push_position = out_count - {1'b0, out_pop};

  always_comb begin
    out_valid_next = out_pop ? {1'b0, out_valid[OUT_DEPTH-1:1]} : out_valid;
    if (out_push) begin
      out_valid_next[push_position] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_push && (push_position == 2'd0)) begin
      out_data[0] <= push_data;
    end else if (out_pop) begin
      out_data[0] <= out_data[1];
    end
    if (out_push && (push_position == 2'd1)) begin
      out_data[1] <= push_data;
    end else if (out_pop) begin
      out_data[1] <= out_data[2];
    end
    if (out_push && (push_position == 2'd2)) begin
      out_data[2] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_last[0] <= 1'b0;
      out_last[1] <= 1'b0;
      out_last[2] <= 1'b0;
    end else begin
      if (out_push && (push_position == 2'd0)) begin
        out_last[0] <= push_last;
      end else if (out_pop) begin
        out_last[0] <= out_last[1];
      end
      if (out_push && (push_position == 2'd1)) begin
        out_last[1] <= push_last;
      end else if (out_pop) begin
        out_last[1] <= out_last[2];
      end
      if (out_push && (push_position == 2'd2)) begin
        out_last[2] <= push_last;
      end
    end
  end

  // drop report fifo
  assign report_push = report_valid && (report_count != REPORT_FULL);
  assign report_count_next = report_count + {3'd0, report_push} - {3'd0, send_report};

  always_ff @(posedge clk) begin
    if (report_push) begin
      report_data[report_write_pointer] <= report_offset;
    end
  end

  // entry write stage
  always_ff @(posedge clk) begin
    if (sum_wr_valid) begin
      entry_write_buffer <= write_buffer;
      entry_write_address <= sum_wr_offset[SLOT_W-1:0];
      entry_write_data <= {19'd0, sum_wr_moved, sum_wr_offset[SLOT_W-1:0], sum_wr_page};
    end
  end

  always_ff @(posedge clk) begin
    trk_oldest_segment_q <= segment_of(trk_oldest_offset);
    if (read_issue) begin
      read_pending_last <= read_last;
      read_pending_buffer <= head_index;
    end
    if (delivered) begin
      sum_delivered_seg <= buffer_segment[head_index];
    end
  end

  // oldest undelivered segment; an open segment counts too, because the next
  // offset moves on to the next segment a few cycles before the close arrives
  logic                 allocate;
  logic                 oldest_buffer_next;
  logic                 oldest_allocated;
  logic                 oldest_held_next;
  logic [SEGMENT_W-1:0] oldest_next;
  logic [SEGMENT_W-1:0] next_segment_q;

  assign allocate = sum_wr_valid && !open_valid;
  assign oldest_buffer_next = head_index ^ sum_delivered;
  assign oldest_allocated = allocate && (spare_index == oldest_buffer_next);
  assign oldest_held_next = oldest_allocated || (buffer_state[oldest_buffer_next] != BUFFER_FREE);

  always_comb begin
    if (oldest_allocated) begin
      oldest_next = segment_of(sum_wr_offset);
    end else if (oldest_held_next) begin
      oldest_next = buffer_segment[oldest_buffer_next];
    end else begin
      oldest_next = segment_of(next_offset);
    end
  end

  // clock request; the next offset's segment is watched against its copy,
  // since a restart moves it without any pulse to this unit
  logic                 busy;
  logic                 busy_next;

  // the output queue counts as busy until the cycle after it empties, which
  // keeps sum_tready out of this sum
  assign busy_next = sum_wr_valid
                  || (buffer_state_next[0] == BUFFER_CLOSED)
                  || (buffer_state_next[0] == BUFFER_SENDING)
                  || (buffer_state_next[1] == BUFFER_CLOSED)
                  || (buffer_state_next[1] == BUFFER_SENDING)
                  || (report_count_next != 4'd0)
                  || (out_valid != '0)
                  || out_push
                  || read_issue
                  || (send_state_next != SEND_IDLE);

  assign clock_request = rst
                      || busy
                      || sum_wr_valid
                      || seg_close
                      || report_valid
                      || (segment_of(next_offset) != next_segment_q);

  // control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_state[0] <= BUFFER_FREE;
      buffer_state[1] <= BUFFER_FREE;
      buffer_segment[0] <= '0;
      buffer_segment[1] <= '0;
      buffer_count[0] <= '0;
      buffer_count[1] <= '0;
      open_valid <= 1'b0;
      spare_index <= 1'b0;
      head_index <= 1'b0;
      entry_write_valid <= 1'b0;
      send_state <= SEND_IDLE;
      read_address <= '0;
      read_pending <= 1'b0;
      out_valid <= '0;
      report_write_pointer <= '0;
      report_read_pointer <= '0;
      report_count <= '0;
      trk_empty_q <= 1'b0;
      sum_open_ready <= 1'b1;
      report_full <= 1'b0;
      sum_delivered <= 1'b0;
      oldest_undelivered_seg <= '0;
      next_segment_q <= '0;
      busy <= 1'b0;
    end else begin
      buffer_state <= buffer_state_next;
      buffer_segment <= buffer_segment_next;
      buffer_count <= buffer_count_next;
      open_valid <= open_valid_next;
      spare_index <= spare_index_next;
      head_index <= head_index_next;
      entry_write_valid <= sum_wr_valid;
      send_state <= send_state_next;
      read_address <= read_address_next;
      read_pending <= read_issue;
      out_valid <= out_valid_next;
      if (report_push) begin
        report_write_pointer <= report_write_pointer + 3'd1;
      end
      if (send_report) begin
        report_read_pointer <= report_read_pointer + 3'd1;
      end
      report_count <= report_count_next;
      trk_empty_q <= trk_empty;
      sum_open_ready <= buffer_state_next[spare_index_next] == BUFFER_FREE;
      report_full <= report_count_next == REPORT_FULL;
      sum_delivered <= delivered;
      oldest_undelivered_seg <= oldest_next;
      next_segment_q <= segment_of(next_offset);
      busy <= busy_next;
    end
  end

endmodule
