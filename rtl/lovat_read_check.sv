module lovat_read_check
  import lovat_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  output logic                clock_request,
  input  logic                index_ready,

  // read-check port
  input  logic                rc_req_valid,
  output logic                rc_req_ready,
  input  logic [PAGE_W-1:0]   rc_req_page,
  output logic                rc_rsp_valid,
  input  logic                rc_rsp_ready,
  output logic [1:0]          rc_rsp_status,
  output logic [OFFSET_W-1:0] rc_rsp_offset,

  // lookup slot
  output logic                lookup_valid,
  output logic [PAGE_W-1:0]   lookup_page,
  input  logic                lookup_grant,

  // results
  input  logic                logged_hit,
  input  logic [OFFSET_W-1:0] logged_offset,
  input  logic                search_hit,
  input  logic [OFFSET_W-1:0] search_offset,

  output logic                evt_read_check
);

  // answers that may be outstanding, from acceptance to the response handshake
  localparam int CAPACITY = 8;
  // seven entries are enough; eight keep the pointers plain
  localparam int STORE_DEPTH = 8;

  // request slice
  logic [1:0]          queue_count;
  logic [1:0]          queue_count_next;
  logic [PAGE_W-1:0]   queue_page [2];
  logic                accept;
  logic                room;
  logic                room_next;
  logic [3:0]          outstanding;
  logic [3:0]          outstanding_next;

  // lookup pipeline
  logic                pipe1;
  logic                pipe2;
  logic                pipe3;
  logic                pipe4;
  logic                pipe_logged_hit;
  logic [OFFSET_W-1:0] pipe_logged_offset;
  logic [1:0]          result_status;
  logic [OFFSET_W-1:0] result_offset;

  // response slice
  logic [1:0]          store_status [STORE_DEPTH];
  logic [OFFSET_W-1:0] store_offset [STORE_DEPTH];
  logic [2:0]          store_count;
  logic [2:0]          store_count_next;
  logic [2:0]          store_read;
  logic [2:0]          store_write;
  logic                deliver;
  logic                output_free;
  logic                load_from_store;
  logic                load_from_result;
  logic                store_push;
  logic                advance_valid;
  logic [1:0]          advance_status;
  logic [OFFSET_W-1:0] advance_offset;
  logic [1:0]          free_status;
  logic [OFFSET_W-1:0] free_offset;
  logic [1:0]          held_status;
  logic [OFFSET_W-1:0] held_offset;
  logic                rsp_valid_next;

  logic                busy;
  logic                busy_next;

  // request slice, two deep so that its ready is registered
  assign rc_req_ready = room && index_ready && !rst;
  assign accept = rc_req_valid && rc_req_ready;
  assign deliver = rc_rsp_valid && rc_rsp_ready;

  assign lookup_valid = queue_count != 2'd0;
  assign lookup_page = queue_page[0];

  assign queue_count_next = queue_count + {1'b0, accept} - {1'b0, lookup_grant};
  assign outstanding_next = outstanding + {3'd0, accept} - {3'd0, deliver};

  // the port's valid and ready select among values prepared from the registers
  always_comb begin
    case ({accept, deliver})
      2'b10: room_next = (queue_count_next != 2'd2) && (outstanding != 4'(CAPACITY - 1));
      2'b01: room_next = queue_count_next != 2'd2;
      default: room_next = (queue_count_next != 2'd2) && (outstanding != 4'(CAPACITY));
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      outstanding <= '0;
      room <= 1'b1;
      evt_read_check <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      outstanding <= outstanding_next;
      room <= room_next;
      evt_read_check <= accept;
    end
  end

  // the free slot takes the port's page in every cycle, so that the late valid only counts
  always_ff @(posedge clk) begin
    if ((queue_count == 2'd0) || ((queue_count == 2'd1) && lookup_grant)) begin
      queue_page[0] <= rc_req_page;
    end else if (lookup_grant) begin
      queue_page[0] <= queue_page[1];
    end
    if ((queue_count == 2'd1) && !lookup_grant) begin
      queue_page[1] <= rc_req_page;
    end
  end

  // lookup pipeline: the index answers two edges after the key edge, the tracker three
  always_ff @(posedge clk) begin
    if (rst) begin
      pipe1 <= 1'b0;
      pipe2 <= 1'b0;
      pipe3 <= 1'b0;
      pipe4 <= 1'b0;
    end else begin
      pipe1 <= lookup_grant;
      pipe2 <= pipe1;
      pipe3 <= pipe2;
      pipe4 <= pipe3;
    end
  end

  always_ff @(posedge clk) begin
    if (pipe3) begin
      pipe_logged_hit <= logged_hit;
      pipe_logged_offset <= logged_offset;
    end
  end

  // merge: pending, else logged, else not indexed
  always_comb begin
    if (search_hit) begin
      result_status = RC_PENDING;
      result_offset = search_offset;
    end else if (pipe_logged_hit) begin
      result_status = RC_LOGGED;
      result_offset = pipe_logged_offset;
    end else begin
      result_status = RC_NOT_INDEXED;
      result_offset = '0;
    end
  end

  // response slice in request order; the port's ready selects only at the last level
  assign advance_valid = (store_count != 3'd0) || pipe4;
  assign advance_status = (store_count != 3'd0) ? store_status[store_read] : result_status;
  assign advance_offset = (store_count != 3'd0) ? store_offset[store_read] : result_offset;
  assign free_status = advance_valid ? advance_status : rc_rsp_status;
  assign free_offset = advance_valid ? advance_offset : rc_rsp_offset;
  assign held_status = rc_rsp_valid ? rc_rsp_status : free_status;
  assign held_offset = rc_rsp_valid ? rc_rsp_offset : free_offset;

  assign output_free = !rc_rsp_valid || rc_rsp_ready;
  assign load_from_store = output_free && (store_count != 3'd0);
  assign load_from_result = output_free && (store_count == 3'd0) && pipe4;
  assign store_push = pipe4 && !load_from_result;
  assign store_count_next = store_count + {2'd0, store_push} - {2'd0, load_from_store};
  assign rsp_valid_next = output_free ? advance_valid : 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      rc_rsp_valid <= 1'b0;
    end else begin
      rc_rsp_valid <= rsp_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    rc_rsp_status <= rc_rsp_ready ? free_status : held_status;
    rc_rsp_offset <= rc_rsp_ready ? free_offset : held_offset;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_count <= '0;
      store_read <= '0;
      store_write <= '0;
    end else begin
      store_count <= store_count_next;
      if (load_from_store) begin
        store_read <= store_read + 3'd1;
      end
      if (store_push) begin
        store_write <= store_write + 3'd1;
      end
    end
  end

  // the slot at the write pointer is always free, so a result is written there whether or
  // not it also passes straight to the port
  always_ff @(posedge clk) begin
    if (pipe4) begin
      store_status[store_write] <= result_status;
      store_offset[store_write] <= result_offset;
    end
  end

  // clock request
  assign busy_next = (queue_count_next != 2'd0) || lookup_grant || pipe1 || pipe2 || pipe3
                  || (store_count_next != 3'd0) || rsp_valid_next || accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

  assign clock_request = rst || busy || rc_req_valid;

endmodule
