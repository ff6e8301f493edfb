module lovat_mover
  import lovat_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  output logic                 clock_request,
  input  logic                 index_ready,

  // move list
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]          mv_tdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                 mv_tlast,
  input  logic                 mv_tvalid,
  output logic                 mv_tready,

  // compaction request and return
  output logic                 crq_valid,
  input  logic                 crq_ready,
  output logic [OFFSET_W-1:0]  crq_offset,
  input  logic [BEAT_W-1:0]    crt_tdata,
  input  logic [OFFSET_W-1:0]  crt_tuser,
  input  logic                 crt_tlast,
  input  logic                 crt_tvalid,
  output logic                 crt_tready,

  input  logic [SEGMENT_W-1:0] oldest_undelivered_seg,

  // staged record to the append unit
  output logic                 mvr_valid,
  output logic [PAGE_W-1:0]    mvr_page,
  output logic [OFFSET_W-1:0]  mvr_old_offset,
  output logic [CRC_W-1:0]     mvr_crc,
  output logic                 mvr_malformed,
  output logic [SEGMENT_W-1:0] mvr_stamp,
  input  logic                 mvr_take,
  input  logic                 mvr_drop,
  output logic                 mvr_beat_valid,
  output logic [BEAT_W-1:0]    mvr_beat_data,
  input  logic                 mvr_beat_ready,

  // events
  output logic                 evt_stale_return,
  output logic                 evt_crc_error,
  output logic                 evt_header_error
);

  typedef enum logic [2:0] {
    PAGE_FREE,
    PAGE_ISSUE,
    PAGE_WAIT,
    PAGE_CHECK,
    PAGE_READY,
    PAGE_OFFER,
    PAGE_STREAM
  } page_state_t;

  localparam int QUEUE_LEVEL_W = 9;
  localparam logic [QUEUE_LEVEL_W-1:0] QUEUE_OPEN_LIMIT = 9'd253;
  localparam logic [7:0] HEADER_INDEX = 8'd128;
  localparam logic [6:0] LAST_PAGE_BEAT = 7'd127;

  localparam logic [CRC_W-1:0] INIT_ADVANCED = crc_shift(CRC_INIT, '0);

  // staging pages
  page_state_t          page_state_q [2];
  logic [OFFSET_W-1:0]  slot_offset_q [2];
  logic [SEGMENT_W-1:0] slot_stamp_q [2];
  logic [PAGE_W-1:0]    page_number_q [2];
  logic [CRC_W-1:0]     page_crc_q [2];
  logic                 page_malformed_q [2];

  logic page_free_0;
  logic page_free_1;
  logic page_ready_0;
  logic page_ready_1;
  logic issue_busy;

  assign page_free_0 = page_state_q[0] == PAGE_FREE;
  assign page_free_1 = page_state_q[1] == PAGE_FREE;
  assign page_ready_0 = page_state_q[0] == PAGE_READY;
  assign page_ready_1 = page_state_q[1] == PAGE_READY;
  assign issue_busy = (page_state_q[0] == PAGE_ISSUE) || (page_state_q[1] == PAGE_ISSUE);

  // move list port
  logic                 mv_accept;
  logic                 mv_valid_q;
  logic [OFFSET_W-1:0]  mv_offset_q;
  logic                 list_open_q;
  logic [SEGMENT_W-1:0] list_stamp_q;

  assign mv_accept = mv_tvalid && mv_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      mv_valid_q <= 1'b0;
    end else begin
      mv_valid_q <= mv_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (mv_accept) begin
      mv_offset_q <= mv_tdata[OFFSET_W-1:0];
    end
  end

  // list stamp, taken when a list's first beat is first presented
  always_ff @(posedge clk) begin
    if (rst) begin
      list_open_q <= 1'b0;
    end else if (mv_tvalid) begin
      list_open_q <= !(mv_tready && mv_tlast);
    end
  end

  always_ff @(posedge clk) begin
    if (mv_tvalid && !list_open_q) begin
      list_stamp_q <= oldest_undelivered_seg;
    end
  end

  // move queue, writes before pops
  // mv_tready looks at the level before this cycle's write and pop, so it leaves room for the beat
  // in the port register, one accepted now and one accepted next cycle
  logic [7:0]               write_pointer_q;
  logic [7:0]               read_pointer_q;
  logic [QUEUE_LEVEL_W-1:0] queue_level_q;
  logic [QUEUE_LEVEL_W-1:0] queue_level_next;
  logic                     mv_tready_next;
  logic                     pop;
  logic                     pop_page;
  logic                     pop_q;
  logic                     issue_page_q;
  logic                     queue_enable;
  logic [7:0]               queue_address;
  logic [63:0]              queue_write_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]              queue_read_data;
  // verilator lint_on UNUSEDSIGNAL

  assign pop = !mv_valid_q && (queue_level_q != '0) && (page_free_0 || page_free_1) && !issue_busy;
  assign pop_page = !page_free_0;
  assign queue_level_next = mv_valid_q ? (queue_level_q + 9'd1)
                          : (pop ? (queue_level_q - 9'd1) : queue_level_q);
  assign mv_tready_next = index_ready && (queue_level_q <= QUEUE_OPEN_LIMIT);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      queue_level_q <= '0;
      pop_q <= 1'b0;
      mv_tready <= 1'b0;
    end else begin
      if (mv_valid_q) begin
        write_pointer_q <= write_pointer_q + 8'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 8'd1;
      end
      queue_level_q <= queue_level_next;
      pop_q <= pop;
      mv_tready <= mv_tready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      issue_page_q <= pop_page;
    end
  end

  assign queue_enable = mv_valid_q || pop;
  assign queue_address = mv_valid_q ? write_pointer_q : read_pointer_q;
  assign queue_write_data = {8'h00, list_stamp_q, mv_offset_q};

  lovat_sram_256x64 u_move_queue (
    .clk          (clk),
    .enable       (queue_enable),
    .write_enable (mv_valid_q),
    .address      (queue_address),
    .write_data   (queue_write_data),
    .read_data    (queue_read_data)
  );

  // request issue
  logic crq_fire_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      crq_valid <= 1'b0;
      crq_fire_q <= 1'b0;
    end else begin
      crq_valid <= pop_q || (crq_valid && !crq_ready);
      crq_fire_q <= crq_valid && crq_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_q) begin
      crq_offset <= queue_read_data[OFFSET_W-1:0];
      slot_offset_q[issue_page_q] <= queue_read_data[OFFSET_W-1:0];
      slot_stamp_q[issue_page_q] <= queue_read_data[32 +: SEGMENT_W];
    end
  end

  // oldest outstanding request
  logic                oldest_page_q;
  logic                expect_valid;
  logic [OFFSET_W-1:0] expect_offset;
  logic                any_wait;
  logic                retire;

  assign any_wait = (page_state_q[0] == PAGE_WAIT) || (page_state_q[1] == PAGE_WAIT);
  assign expect_valid = page_state_q[oldest_page_q] == PAGE_WAIT;
  assign expect_offset = slot_offset_q[oldest_page_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest_page_q <= 1'b0;
    end else if (retire) begin
      oldest_page_q <= !oldest_page_q;
    end else if (crq_fire_q && !any_wait) begin
      oldest_page_q <= issue_page_q;
    end
  end

  // return port
  logic                crt_accept;
  logic                crt_valid_q;
  logic [BEAT_W-1:0]   crt_data_q;
  logic [OFFSET_W-1:0] crt_user_q;
  logic                crt_last_q;

  assign crt_accept = crt_tvalid && crt_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      crt_valid_q <= 1'b0;
    end else begin
      crt_valid_q <= crt_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (crt_accept) begin
      crt_data_q <= crt_tdata;
      crt_user_q <= crt_tuser;
      crt_last_q <= crt_tlast;
    end
  end

  // return framing and matching
  logic       return_open_q;
  logic       return_match_q;
  logic       return_skip_q;
  logic       return_page_q;
  logic [7:0] return_beat_q;
  logic       first_beat;
  logic       beat_match;
  logic       beat_page;
  logic [7:0] beat_index;
  logic       beat_skip;
  logic       beat_kept;
  logic       stage_write;
  logic       header_seen;
  logic       short_return;
  logic       stale_return;

  assign first_beat = !return_open_q;
  assign beat_match = first_beat ? (expect_valid && (crt_user_q == expect_offset)) : return_match_q;
  assign beat_page = first_beat ? oldest_page_q : return_page_q;
  assign beat_index = first_beat ? 8'd0 : return_beat_q;
  assign beat_skip = !first_beat && return_skip_q;
  assign beat_kept = crt_valid_q && beat_match && !beat_skip;
  assign stage_write = beat_kept && (beat_index < HEADER_INDEX);
  assign header_seen = crt_valid_q && !first_beat && return_match_q && !return_skip_q
                    && (return_beat_q == HEADER_INDEX);
  assign short_return = stage_write && crt_last_q;
  assign stale_return = crt_valid_q && crt_last_q && !beat_match;
  assign retire = header_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_open_q <= 1'b0;
    end else if (crt_valid_q) begin
      return_open_q <= !crt_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (crt_valid_q) begin
      return_match_q <= beat_match;
      return_page_q <= beat_page;
      return_beat_q <= beat_index + 8'd1;
      return_skip_q <= beat_skip || header_seen;
    end
  end

  // crc, data term registered before the running register
  logic [CRC_W-1:0] data_term;
  logic [CRC_W-1:0] state_term;
  logic [CRC_W-1:0] data_term_q;
  logic             data_term_valid_q;
  logic             data_term_first_q;
  logic [CRC_W-1:0] crc_q;

  always_comb begin
    for (int j = 0; j < CRC_W; j++) begin
      data_term[j] = ^(crt_data_q & CRC_DATA_MASK[j]);
      state_term[j] = ^(crc_q & CRC_STATE_MASK[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_term_valid_q <= 1'b0;
    end else begin
      data_term_valid_q <= stage_write;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_write) begin
      data_term_q <= data_term;
      data_term_first_q <= beat_index == 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (data_term_valid_q) begin
      crc_q <= (data_term_first_q ? INIT_ADVANCED : state_term) ^ data_term_q;
    end
  end

  // header capture
  logic hdr_valid_q;
  logic hdr_page_q;
  logic hdr_long_q;
  logic hdr_offset_ok_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_valid_q <= 1'b0;
    end else begin
      hdr_valid_q <= header_seen;
    end
  end

  // the header is never a return's first beat, so its page is the registered one
  always_ff @(posedge clk) begin
    if (header_seen) begin
      hdr_page_q <= return_page_q;
      hdr_long_q <= !crt_last_q;
      hdr_offset_ok_q <= crt_data_q[HDR_OFFSET_LSB +: OFFSET_W] == slot_offset_q[return_page_q];
      page_number_q[return_page_q] <= crt_data_q[HDR_PAGE_LSB +: PAGE_W];
      page_crc_q[return_page_q] <= crt_data_q[HDR_CRC_LSB +: CRC_W];
      page_malformed_q[return_page_q] <= crt_data_q[HDR_MALFORMED_BIT];
    end
  end

  // return check
  logic crc_ok;
  logic header_bad;
  logic check_pass;

  assign crc_ok = (crc_q ^ CRC_INIT) == page_crc_q[hdr_page_q];
  assign header_bad = hdr_long_q || !hdr_offset_ok_q;
  assign check_pass = !header_bad && crc_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_stale_return <= 1'b0;
      evt_header_error <= 1'b0;
      evt_crc_error <= 1'b0;
    end else begin
      evt_stale_return <= stale_return || short_return;
      evt_header_error <= hdr_valid_q && header_bad;
      evt_crc_error <= hdr_valid_q && !header_bad && !crc_ok;
    end
  end

  // offer to the append unit
  logic offer;
  logic offer_page;
  logic offer_page_q;
  logic take;
  logic drop;
  logic stream_active_q;

  assign offer = !mvr_valid && !stream_active_q && (page_ready_0 || page_ready_1);
  assign offer_page = !page_ready_0;
  assign take = mvr_valid && mvr_take;
  assign drop = mvr_valid && mvr_drop && !mvr_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      mvr_valid <= 1'b0;
    end else if (offer) begin
      mvr_valid <= 1'b1;
    end else if (take || drop) begin
      mvr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (offer) begin
      offer_page_q <= offer_page;
      mvr_page <= page_number_q[offer_page];
      mvr_old_offset <= slot_offset_q[offer_page];
      mvr_crc <= page_crc_q[offer_page];
      mvr_malformed <= page_malformed_q[offer_page];
      mvr_stamp <= slot_stamp_q[offer_page];
    end
  end

  // re-append reads, one cycle after the take so that the last return write is done
  logic       stream_wait_q;
  logic       stream_page_q;
  logic [6:0] read_index_q;
  logic       read_q;
  logic       skid_valid_q;
  logic       beat_taken;
  logic [1:0] beats_held;
  logic       read_enable;
  logic       last_read;

  assign beat_taken = mvr_beat_valid && mvr_beat_ready;
  assign beats_held = 2'(mvr_beat_valid) + 2'(skid_valid_q) + 2'(read_q) - 2'(beat_taken);
  assign read_enable = stream_active_q && !stream_wait_q && (beats_held <= 2'd1);
  assign last_read = read_enable && (read_index_q == LAST_PAGE_BEAT);

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_active_q <= 1'b0;
      stream_wait_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      if (take) begin
        stream_active_q <= 1'b1;
      end else if (last_read) begin
        stream_active_q <= 1'b0;
      end
      stream_wait_q <= take;
      read_q <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      stream_page_q <= offer_page_q;
      read_index_q <= '0;
    end else if (read_enable) begin
      read_index_q <= read_index_q + 7'd1;
    end
  end

  // returns wait while a re-append reads
  logic crt_tready_next;

  assign crt_tready_next = index_ready && !take && !(stream_active_q && !last_read);

  always_ff @(posedge clk) begin
    if (rst) begin
      crt_tready <= 1'b0;
    end else begin
      crt_tready <= crt_tready_next;
    end
  end

  // staging macros, low and high halves of a beat
  logic               staging_enable;
  logic [7:0]         staging_address;
  logic [BEAT_W-1:0]  staging_read_data;

  assign staging_enable = stage_write || read_enable;
  assign staging_address = stage_write ? {beat_page, beat_index[6:0]} : {stream_page_q, read_index_q};

  lovat_sram_256x128 u_staging_low (
    .clk          (clk),
    .enable       (staging_enable),
    .write_enable (stage_write),
    .address      (staging_address),
    .write_data   (crt_data_q[127:0]),
    .read_data    (staging_read_data[127:0])
  );

  lovat_sram_256x128 u_staging_high (
    .clk          (clk),
    .enable       (staging_enable),
    .write_enable (stage_write),
    .address      (staging_address),
    .write_data   (crt_data_q[255:128]),
    .read_data    (staging_read_data[255:128])
  );

  // beat output register and skid for the read latency
  logic [BEAT_W-1:0] skid_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      mvr_beat_valid <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (!mvr_beat_valid || beat_taken) begin
      mvr_beat_valid <= skid_valid_q || read_q;
      skid_valid_q <= skid_valid_q && read_q;
    end else if (read_q) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!mvr_beat_valid || beat_taken) begin
      if (skid_valid_q) begin
        mvr_beat_data <= skid_data_q;
      end else if (read_q) begin
        mvr_beat_data <= staging_read_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_q && (skid_valid_q || (mvr_beat_valid && !beat_taken))) begin
      skid_data_q <= staging_read_data;
    end
  end

  // page states
  for (genvar p = 0; p < 2; p++) begin : g_page
    localparam logic PAGE = 1'(p);

    always_ff @(posedge clk) begin
      if (rst) begin
        page_state_q[p] <= PAGE_FREE;
      end else begin
        case (page_state_q[p])
          PAGE_FREE: begin
            if (pop && (pop_page == PAGE)) begin
              page_state_q[p] <= PAGE_ISSUE;
            end
          end
          PAGE_ISSUE: begin
            if (crq_fire_q) begin
              page_state_q[p] <= PAGE_WAIT;
            end
          end
          PAGE_WAIT: begin
            if (retire && (return_page_q == PAGE)) begin
              page_state_q[p] <= PAGE_CHECK;
            end
          end
          PAGE_CHECK: begin
            if (hdr_valid_q && (hdr_page_q == PAGE)) begin
              page_state_q[p] <= check_pass ? PAGE_READY : PAGE_FREE;
            end
          end
          PAGE_READY: begin
            if (offer && (offer_page == PAGE)) begin
              page_state_q[p] <= PAGE_OFFER;
            end
          end
          PAGE_OFFER: begin
            if (take) begin
              page_state_q[p] <= PAGE_STREAM;
            end else if (drop) begin
              page_state_q[p] <= PAGE_FREE;
            end
          end
          PAGE_STREAM: begin
            if (last_read) begin
              page_state_q[p] <= PAGE_FREE;
            end
          end
          default: begin
            page_state_q[p] <= PAGE_FREE;
          end
        endcase
      end
    end
  end

  // clock request
  logic pop_pending;
  logic offer_pending;
  logic busy;

  assign pop_pending = (queue_level_q != '0) && (page_free_0 || page_free_1) && !issue_busy;
  assign offer_pending = !mvr_valid && !stream_active_q && (page_ready_0 || page_ready_1);
  assign busy = mv_valid_q || pop_pending || pop_q || crq_valid || crq_fire_q || crt_valid_q
             || data_term_valid_q || hdr_valid_q || evt_stale_return || evt_header_error || evt_crc_error
             || offer_pending || stream_active_q || read_q || skid_valid_q || (mv_tready != mv_tready_next)
             || (crt_tready != (index_ready && !stream_active_q));

  // crq_ready is left out because crq_valid keeps the clock on, which keeps the late request port
  // away from the clock gate
  assign clock_request = rst || busy || mv_tvalid || crt_tvalid || mvr_take || mvr_drop || beat_taken;

endmodule
