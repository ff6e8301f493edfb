module lovat_append
  import lovat_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  output logic                 clock_request,
  input  logic                 index_ready,

  // host ingress
  input  logic [BEAT_W-1:0]    host_tdata,
  input  logic [PAGE_W-1:0]    host_tuser,
  input  logic                 host_tlast,
  input  logic                 host_tvalid,
  output logic                 host_tready,

  // primary replica
  output logic [BEAT_W-1:0]    pri_tdata,
  output logic [OFFSET_W-1:0]  pri_tuser,
  output logic                 pri_tlast,
  output logic                 pri_tvalid,
  input  logic                 pri_tready,

  // mirror replica
  output logic [BEAT_W-1:0]    mir_tdata,
  output logic [OFFSET_W-1:0]  mir_tuser,
  output logic                 mir_tlast,
  output logic                 mir_tvalid,
  input  logic                 mir_tready,

  // configuration
  input  logic                 cfg_enable,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [OFFSET_W-1:0]  cfg_start_offset,
  // verilator lint_on UNUSEDSIGNAL

  // offset assignment
  output logic                 oa_req_valid,
  output logic [PAGE_W-1:0]    oa_req_page,
  output logic [OFFSET_W-1:0]  oa_req_offset,
  output logic                 oa_req_moved,
  output logic [OFFSET_W-1:0]  oa_req_old_offset,
  output logic [SEGMENT_W-1:0] oa_req_stamp,
  input  logic                 oa_rsp_valid,
  input  logic                 oa_rsp_append,
  input  logic                 oa_rsp_drop_horizon,
  input  logic                 oa_rsp_drop_overtaken,
  input  logic                 trk_full,
  input  logic                 ovf_full,

  // moved records
  input  logic                 mvr_valid,
  input  logic [PAGE_W-1:0]    mvr_page,
  input  logic [OFFSET_W-1:0]  mvr_old_offset,
  input  logic [CRC_W-1:0]     mvr_crc,
  input  logic                 mvr_malformed,
  input  logic [SEGMENT_W-1:0] mvr_stamp,
  output logic                 mvr_take,
  output logic                 mvr_drop,
  input  logic                 mvr_beat_valid,
  input  logic [BEAT_W-1:0]    mvr_beat_data,
  output logic                 mvr_beat_ready,

  // summary entries and segments
  output logic                 sum_wr_valid,
  output logic [OFFSET_W-1:0]  sum_wr_offset,
  output logic [PAGE_W-1:0]    sum_wr_page,
  output logic                 sum_wr_moved,
  output logic                 seg_close,
  input  logic                 sum_open_ready,
  output logic                 report_valid,
  output logic [OFFSET_W-1:0]  report_offset,
  input  logic                 report_full,
  output logic [OFFSET_W-1:0]  next_offset,

  // events
  output logic                 evt_appended,
  output logic                 evt_moved,
  output logic                 evt_drop_overtaken,
  output logic                 evt_drop_horizon
);

  localparam int FIFO_DEPTH = 8;
  localparam logic [3:0] FIFO_FULL = 4'd8;
  localparam logic [6:0] LAST_PAGE_BEAT = 7'd127;
  localparam logic [SLOT_W-1:0] LAST_SLOT = 8'hFF;
  localparam logic [2:0] MOVED_WAIT_LIMIT = 3'd4;
  localparam int SLICE_WIDTH = OFFSET_W + BEAT_W;

  typedef enum logic [1:0] {
    WRITE_PAGE,
    WRITE_PAD,
    WRITE_DISCARD
  } write_state_t;

  typedef enum logic [1:0] {
    MODE_STOPPED,
    MODE_RUNNING,
    MODE_STOPPING
  } mode_t;

  typedef enum logic [1:0] {
    ASSIGN_IDLE,
    ASSIGN_REQUEST,
    ASSIGN_DONE
  } assign_state_t;

  // ingress slice
  logic              host_accept;
  logic              host_tready_next;
  logic              slice_valid;
  logic              slice_valid_next;
  logic [BEAT_W-1:0] slice_data;
  logic              slice_last;
  logic              slice_take;
  logic              at_page_start;
  logic              at_page_start_next;
  logic [7:0]        accept_index;
  logic [7:0]        accept_index_next;
  logic              slice_early_last;
  logic              slice_early_last_next;
  logic              early_possible;
  logic              early_possible_next;

  assign host_accept = host_tvalid && host_tready;
  assign slice_valid_next = host_accept || (slice_valid && !slice_take);
  assign at_page_start_next = host_accept ? host_tlast : at_page_start;

  // beats accepted of the current page, so that an early last is known at the port
  always_comb begin
    accept_index_next = accept_index;
    if (host_accept && host_tlast) begin
      accept_index_next = '0;
    end else if (host_accept && !accept_index[7]) begin
      accept_index_next = accept_index + 8'd1;
    end
  end

  assign slice_early_last_next = host_accept ? (host_tlast && early_possible) : slice_early_last;

  always_comb begin
    early_possible_next = early_possible;
    if (host_accept) begin
      early_possible_next = host_tlast || (accept_index < 8'd126);
    end
  end

  always_ff @(posedge clk) begin
    if (host_accept) begin
      slice_data <= host_tdata;
      slice_last <= host_tlast;
    end
  end

  // page number of the next page, taken with its first beat
  logic              page_waiting;
  logic              page_waiting_next;
  logic [PAGE_W-1:0] page_number;

  always_ff @(posedge clk) begin
    if (host_accept && at_page_start) begin
      page_number <= host_tuser;
    end
  end

  // ingress fifo
  logic [BEAT_W-1:0] fifo_data [FIFO_DEPTH];
  logic              fifo_malformed [FIFO_DEPTH];
  logic [2:0]        fifo_write_pointer;
  logic [2:0]        fifo_read_pointer;
  logic [3:0]        fifo_count;
  logic [3:0]        fifo_count_next;
  logic              fifo_write;
  logic              fifo_write_zero;
  logic              fifo_write_malformed;
  logic              fifo_pop;
  logic              fifo_room;
  logic [BEAT_W-1:0] fifo_head_data;
  logic              fifo_head_malformed;
  logic [CRC_W-1:0]  fifo_term [FIFO_DEPTH];
  logic [CRC_W-1:0]  fifo_head_term;
  logic [CRC_W-1:0]  slice_term;

  assign fifo_room = (fifo_count != FIFO_FULL) || fifo_pop;
  assign fifo_count_next = fifo_count + {3'd0, fifo_write} - {3'd0, fifo_pop};
  assign fifo_head_data = fifo_data[fifo_read_pointer];
  assign fifo_head_malformed = fifo_malformed[fifo_read_pointer];
  assign fifo_head_term = fifo_term[fifo_read_pointer];

  // each beat is stored with its crc term; a padding beat's term is zero
  always_ff @(posedge clk) begin
    if (fifo_write) begin
      fifo_data[fifo_write_pointer] <= fifo_write_zero ? '0 : slice_data;
      fifo_term[fifo_write_pointer] <= fifo_write_zero ? '0 : slice_term;
      fifo_malformed[fifo_write_pointer] <= fifo_write_malformed;
    end
  end

  // page writer, which pads a short page and cuts a long one to 128 beats
  write_state_t write_state;
  write_state_t write_state_next;
  logic [6:0]   write_index;
  logic [6:0]   write_index_next;

  always_comb begin
    write_state_next = write_state;
    write_index_next = write_index;
    fifo_write = 1'b0;
    fifo_write_zero = 1'b0;
    fifo_write_malformed = 1'b0;
    slice_take = 1'b0;
    case (write_state)
      WRITE_PAGE: begin
        if (slice_valid && fifo_room) begin
          fifo_write = 1'b1;
          slice_take = 1'b1;
          write_index_next = write_index + 7'd1;
          if (write_index == LAST_PAGE_BEAT) begin
            fifo_write_malformed = !slice_last;
            if (!slice_last) begin
              write_state_next = WRITE_DISCARD;
            end
          end else if (slice_last) begin
            write_state_next = WRITE_PAD;
          end
        end
      end
      WRITE_PAD: begin
        if (fifo_room) begin
          fifo_write = 1'b1;
          fifo_write_zero = 1'b1;
          fifo_write_malformed = 1'b1;
          write_index_next = write_index + 7'd1;
          if (write_index == LAST_PAGE_BEAT) begin
            write_state_next = WRITE_PAGE;
          end
        end
      end
      default: begin
        if (slice_valid) begin
          slice_take = 1'b1;
          if (slice_last) begin
            write_state_next = WRITE_PAGE;
          end
        end
      end
    endcase
  end

  // engine mode
  mode_t                mode;
  mode_t                mode_next;
  logic                 enable_q;
  logic                 enable_rise;
  logic                 start_pending;
  logic                 start_pending_next;
  logic                 start_apply;
  logic                 stop_close;
  logic [SEGMENT_W-1:0] start_segment;
  logic                 head_holds_record;
  logic                 index_ready_q;
  assign_state_t        assign_state;
  assign_state_t        assign_state_next;

  assign enable_rise = cfg_enable && !enable_q;
  assign head_holds_record = next_offset[SLOT_W-1:0] != '0;

  always_ff @(posedge clk) begin
    if (enable_rise) begin
      start_segment <= cfg_start_offset[OFFSET_W-1:SLOT_W];
    end
  end

  always_comb begin
    mode_next = mode;
    start_pending_next = start_pending;
    start_apply = 1'b0;
    stop_close = 1'b0;
    case (mode)
      MODE_STOPPED: begin
        if (start_pending && enable_q) begin
          start_apply = 1'b1;
          start_pending_next = 1'b0;
          mode_next = MODE_RUNNING;
        end
      end
      MODE_RUNNING: begin
        if (!enable_q) begin
          mode_next = MODE_STOPPING;
        end
      end
      default: begin
        if (assign_state != ASSIGN_REQUEST) begin
          if (head_holds_record) begin
            stop_close = 1'b1;
          end else begin
            mode_next = MODE_STOPPED;
          end
        end
      end
    endcase
    if (enable_rise) begin
      start_pending_next = 1'b1;
    end else if (!enable_q) begin
      start_pending_next = 1'b0;
    end
  end

  // host_tready promises room for one beat in the next cycle
  logic will_take_next;
  logic slice_free_next;
  logic early_last_held;
  logic page_start_allowed;

  assign will_take_next = (write_state_next == WRITE_DISCARD)
                       || ((write_state_next == WRITE_PAGE) && (fifo_count_next != FIFO_FULL));
  assign slice_free_next = !slice_valid_next || will_take_next;
  assign page_start_allowed = (mode_next == MODE_RUNNING) || !at_page_start_next;

  // no beat follows an early last until its padding is written, so that the
  // next page's first beat cannot overtake the page waiting for its offset
  assign early_last_held = slice_valid_next && slice_early_last_next;

  assign host_tready_next = index_ready
                         && (write_state_next != WRITE_PAD)
                         && !early_last_held
                         && page_start_allowed
                         && slice_free_next;

  // record arbiter and offset assignment
  logic                 host_candidate;
  logic                 moved_candidate;
  logic                 moved_allowed;
  logic                 choose_moved;
  logic                 choose_host;
  logic                 segment_ready;
  logic                 assign_open;
  logic                 issue_allowed;
  logic                 issue_host;
  logic                 issue_moved;
  logic                 overflow_close;
  logic                 segment_close;
  logic                 response_append;
  logic                 response_drop;
  logic                 close_after;
  logic                 close_after_next;
  logic                 seg_close_next;
  logic [2:0]           moved_wait;
  logic [2:0]           moved_wait_next;
  logic [OFFSET_W-1:0]  next_offset_next;
  logic [SEGMENT_W-1:0] head_segment;
  logic [SEGMENT_W-1:0] following_segment;
  logic [SLOT_W-1:0]    following_slot;
  logic                 last_slot;
  logic [OFFSET_W-1:0]  assigned_offset;
  logic [CRC_W-1:0]     request_crc;
  logic                 request_malformed;
  logic                 feed_take;

  assign host_candidate = page_waiting;
  assign moved_candidate = mvr_valid && !mvr_take && !mvr_drop;
  assign moved_allowed = moved_candidate && !report_full && !report_valid;
  assign choose_moved = moved_allowed && (!host_candidate || (moved_wait == MOVED_WAIT_LIMIT));
  assign choose_host = host_candidate && !choose_moved;

  // a new segment needs a free summary buffer, read only once no write or close is in flight
  assign segment_ready = head_holds_record || (sum_open_ready && !sum_wr_valid && !seg_close);
  assign assign_open = (mode == MODE_RUNNING) && enable_q && index_ready && (assign_state == ASSIGN_IDLE);
  assign issue_allowed = assign_open && !trk_full && !ovf_full && segment_ready;
  assign issue_host = issue_allowed && choose_host;
  assign issue_moved = issue_allowed && choose_moved;
  assign overflow_close = assign_open && (host_candidate || moved_candidate) && ovf_full && head_holds_record;
  assign segment_close = overflow_close || stop_close;

  assign response_append = (assign_state == ASSIGN_REQUEST) && oa_rsp_valid && (!oa_req_moved || oa_rsp_append);
  assign response_drop = (assign_state == ASSIGN_REQUEST) && oa_rsp_valid && oa_req_moved && !oa_rsp_append;
  assign close_after_next = response_append && last_slot;
  assign seg_close_next = close_after || segment_close;

  always_comb begin
    assign_state_next = assign_state;
    case (assign_state)
      ASSIGN_IDLE: begin
        if (issue_host || issue_moved) begin
          assign_state_next = ASSIGN_REQUEST;
        end
      end
      ASSIGN_REQUEST: begin
        if (response_append && !feed_take) begin
          assign_state_next = ASSIGN_DONE;
        end else if (response_append || response_drop) begin
          assign_state_next = ASSIGN_IDLE;
        end
      end
      default: begin
        if (feed_take) begin
          assign_state_next = ASSIGN_IDLE;
        end
      end
    endcase
  end

  always_comb begin
    moved_wait_next = moved_wait;
    if (issue_moved) begin
      moved_wait_next = '0;
    end else if (issue_host && moved_candidate && (moved_wait != MOVED_WAIT_LIMIT)) begin
      moved_wait_next = moved_wait + 3'd1;
    end
  end

  // both increments come from the register alone, ahead of the late selects
  assign head_segment = next_offset[OFFSET_W-1:SLOT_W];
  assign following_segment = head_segment + 24'd1;
  assign following_slot = next_offset[SLOT_W-1:0] + 8'd1;
  assign last_slot = next_offset[SLOT_W-1:0] == LAST_SLOT;

  always_comb begin
    next_offset_next = next_offset;
    if (start_apply) begin
      next_offset_next = {start_segment, {SLOT_W{1'b0}}};
    end else if (response_append) begin
      next_offset_next = {last_slot ? following_segment : head_segment, following_slot};
    end else if (segment_close) begin
      next_offset_next = {following_segment, {SLOT_W{1'b0}}};
    end
  end

  assign page_waiting_next = (host_accept && at_page_start) || (page_waiting && !issue_host);

  assign oa_req_offset = next_offset;
  assign sum_wr_offset = assigned_offset;
  assign sum_wr_page = oa_req_page;
  assign sum_wr_moved = oa_req_moved;
  assign report_offset = oa_req_old_offset;

  always_ff @(posedge clk) begin
    if (issue_host) begin
      oa_req_page <= page_number;
    end else if (issue_moved) begin
      oa_req_page <= mvr_page;
      oa_req_old_offset <= mvr_old_offset;
      oa_req_stamp <= mvr_stamp;
      request_crc <= mvr_crc;
      request_malformed <= mvr_malformed;
    end
  end

  always_ff @(posedge clk) begin
    if (response_append) begin
      assigned_offset <= next_offset;
    end
  end

  // record feeder: 128 page beats, then the header
  logic                feed_active;
  logic                feed_active_next;
  logic [7:0]          feed_count;
  logic [7:0]          feed_count_next;
  logic                feed_moved;
  logic [OFFSET_W-1:0] feed_offset;
  logic [PAGE_W-1:0]   feed_page;
  logic [CRC_W-1:0]    feed_crc;
  logic                feed_malformed;
  logic                feed_page_beats;
  logic                record_ready;
  logic                header_step;
  logic                moved_beat_take;
  logic                beat_load;
  logic                advance;
  logic [BEAT_W-1:0]   header_beat;
  logic [CRC_W-1:0]    record_crc;

  assign feed_page_beats = feed_active && !feed_count[7];
  assign header_step = advance && feed_active && feed_count[7];
  assign fifo_pop = advance && feed_page_beats && !feed_moved && (fifo_count != 4'd0);
  assign mvr_beat_ready = advance && feed_page_beats && feed_moved;
  assign moved_beat_take = mvr_beat_ready && mvr_beat_valid;
  assign beat_load = fifo_pop || moved_beat_take || header_step;
  assign record_ready = (assign_state == ASSIGN_DONE) || response_append;
  assign feed_take = record_ready && (!feed_active || header_step);

  always_comb begin
    feed_active_next = feed_active;
    feed_count_next = feed_count;
    if (feed_take) begin
      feed_active_next = 1'b1;
      feed_count_next = '0;
    end else if (header_step) begin
      feed_active_next = 1'b0;
    end else if (beat_load) begin
      feed_count_next = feed_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (feed_take) begin
      feed_offset <= (assign_state == ASSIGN_DONE) ? assigned_offset : next_offset;
      feed_page <= oa_req_page;
      feed_crc <= request_crc;
    end
  end

  always_ff @(posedge clk) begin
    if (feed_take) begin
      feed_malformed <= oa_req_moved && request_malformed;
    end else if (fifo_pop && (feed_count == 8'd127)) begin
      feed_malformed <= fifo_head_malformed;
    end
  end

  // header beat; a moved record keeps the crc that its return carried
  always_comb begin
    header_beat = '0;
    header_beat[HDR_PAGE_LSB +: PAGE_W] = feed_page;
    header_beat[HDR_OFFSET_LSB +: OFFSET_W] = feed_offset;
    header_beat[HDR_CRC_LSB +: CRC_W] = feed_moved ? feed_crc : record_crc;
    header_beat[HDR_VERSION_LSB +: 8] = FORMAT_VERSION;
    header_beat[HDR_KIND_BIT] = feed_moved;
    header_beat[HDR_MALFORMED_BIT] = feed_malformed;
  end

  // crc of the host page beats
  lovat_crc32c u_crc (
    .clk       (clk),
    .rst       (rst),
    .beat      (slice_data),
    .beat_term (slice_term),
    .load      (fifo_pop),
    .load_term (fifo_head_term),
    .restart   (header_step),
    .crc       (record_crc)
  );

  // primary and mirror slices, written together
  logic [BEAT_W-1:0] slice_write_beat;
  logic              primary_room;
  logic              mirror_room;
  logic              primary_busy_next;
  logic              mirror_busy_next;

  assign advance = primary_room && mirror_room;

  always_comb begin
    if (header_step) begin
      slice_write_beat = header_beat;
    end else if (feed_moved) begin
      slice_write_beat = mvr_beat_data;
    end else begin
      slice_write_beat = fifo_head_data;
    end
  end

  lovat_output_slice #(
    .WIDTH (SLICE_WIDTH)
  ) u_primary_slice (
    .clk         (clk),
    .rst         (rst),
    .write_valid (beat_load),
    .write_data  ({feed_offset, slice_write_beat}),
    .write_last  (header_step),
    .room        (primary_room),
    .busy_next   (primary_busy_next),
    .out_valid   (pri_tvalid),
    .out_data    ({pri_tuser, pri_tdata}),
    .out_last    (pri_tlast),
    .out_ready   (pri_tready)
  );

  lovat_output_slice #(
    .WIDTH (SLICE_WIDTH)
  ) u_mirror_slice (
    .clk         (clk),
    .rst         (rst),
    .write_valid (beat_load),
    .write_data  ({feed_offset, slice_write_beat}),
    .write_last  (header_step),
    .room        (mirror_room),
    .busy_next   (mirror_busy_next),
    .out_valid   (mir_tvalid),
    .out_data    ({mir_tuser, mir_tdata}),
    .out_last    (mir_tlast),
    .out_ready   (mir_tready)
  );

  // clock request
  logic busy;
  logic busy_next;

  assign busy_next = slice_valid_next
                  || (fifo_count_next != 4'd0)
                  || (write_state_next == WRITE_PAD)
                  || page_waiting_next
                  || (mode_next == MODE_STOPPING)
                  || ((mode_next == MODE_RUNNING) && !cfg_enable)
                  || start_pending_next
                  || (assign_state_next != ASSIGN_IDLE)
                  || feed_active_next
                  || primary_busy_next
                  || mirror_busy_next
                  || response_append
                  || response_drop
                  || seg_close_next;

  assign clock_request = rst
                      || busy
                      || host_tvalid
                      || mvr_valid
                      || oa_rsp_valid
                      || (cfg_enable != enable_q)
                      || (index_ready != index_ready_q);

  // control registers; enable_q starts high, so that only a rise of the enable
  // after the reset starts the engine, never a level left from before it
  always_ff @(posedge clk) begin
    if (rst) begin
      slice_valid <= 1'b0;
      at_page_start <= 1'b1;
      accept_index <= '0;
      early_possible <= 1'b1;
      slice_early_last <= 1'b0;
      host_tready <= 1'b0;
      page_waiting <= 1'b0;
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
      write_state <= WRITE_PAGE;
      write_index <= '0;
      mode <= MODE_STOPPED;
      enable_q <= 1'b1;
      start_pending <= 1'b0;
      index_ready_q <= 1'b0;
      next_offset <= '0;
      assign_state <= ASSIGN_IDLE;
      oa_req_valid <= 1'b0;
      oa_req_moved <= 1'b0;
      moved_wait <= '0;
      feed_active <= 1'b0;
      feed_count <= '0;
      feed_moved <= 1'b0;
      sum_wr_valid <= 1'b0;
      mvr_take <= 1'b0;
      mvr_drop <= 1'b0;
      report_valid <= 1'b0;
      close_after <= 1'b0;
      seg_close <= 1'b0;
      evt_appended <= 1'b0;
      evt_moved <= 1'b0;
      evt_drop_overtaken <= 1'b0;
      evt_drop_horizon <= 1'b0;
      busy <= 1'b0;
    end else begin
      slice_valid <= slice_valid_next;
      at_page_start <= at_page_start_next;
      accept_index <= accept_index_next;
      early_possible <= early_possible_next;
      slice_early_last <= slice_early_last_next;
      host_tready <= host_tready_next;
      page_waiting <= page_waiting_next;
      if (fifo_write) begin
        fifo_write_pointer <= fifo_write_pointer + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 3'd1;
      end
      fifo_count <= fifo_count_next;
      write_state <= write_state_next;
      write_index <= write_index_next;
      mode <= mode_next;
      enable_q <= cfg_enable;
      start_pending <= start_pending_next;
      index_ready_q <= index_ready;
      next_offset <= next_offset_next;
      assign_state <= assign_state_next;
      oa_req_valid <= assign_state_next == ASSIGN_REQUEST;
      if (issue_host || issue_moved) begin
        oa_req_moved <= issue_moved;
      end
      moved_wait <= moved_wait_next;
      feed_active <= feed_active_next;
      feed_count <= feed_count_next;
      if (feed_take) begin
        feed_moved <= oa_req_moved;
      end
      sum_wr_valid <= response_append;
      mvr_take <= response_append && oa_req_moved;
      mvr_drop <= response_drop;
      report_valid <= response_drop && oa_rsp_drop_horizon;
      close_after <= close_after_next;
      seg_close <= seg_close_next;
      evt_appended <= response_append && !oa_req_moved;
      evt_moved <= response_append && oa_req_moved;
      evt_drop_overtaken <= response_drop && !oa_rsp_drop_horizon && oa_rsp_drop_overtaken;
      evt_drop_horizon <= response_drop && oa_rsp_drop_horizon;
      busy <= busy_next;
    end
  end

endmodule
