module lovat_tracker
  import lovat_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  output logic                clock_request,
  input  logic                index_ready,

  // completions
  input  logic                cpl_pri_valid,
  input  logic [OFFSET_W-1:0] cpl_pri_offset,
  input  logic                cpl_mir_valid,
  input  logic [OFFSET_W-1:0] cpl_mir_offset,

  // search port
  input  logic                search_valid,
  input  logic [PAGE_W-1:0]   search_page,
  output logic                search_hit,
  output logic [OFFSET_W-1:0] search_offset,

  // allocation at offset assignment
  input  logic                alloc_pending,
  input  logic                alloc_valid,
  input  logic [PAGE_W-1:0]   alloc_page,
  input  logic [OFFSET_W-1:0] alloc_offset,

  // status
  output logic                trk_full,
  output logic                trk_empty,
  output logic [7:0]          trk_count,
  output logic [OFFSET_W-1:0] trk_oldest_offset,

  // events
  output logic                evt_acknowledged,
  output logic                evt_stale_completion,
  output logic                evt_protocol_error
);

  localparam int ENTRIES = TRACKER_ENTRIES;
  localparam int KEY_GROUP = 16;
  localparam int KEY_COPIES = (ENTRIES + KEY_GROUP - 1) / KEY_GROUP;

  function automatic logic [ENTRIES-1:0] rotate(input logic [ENTRIES-1:0] vector);
    return {vector[ENTRIES-2:0], vector[ENTRIES-1]};
  endfunction

  // highest set bit, with a logarithmic prefix of the bits above it
  function automatic logic [ENTRIES-1:0] highest_one(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] spread;
    spread = vector;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      spread = spread | (spread >> step);
    end
    return vector & ~(spread >> 1);
  endfunction

  // entries
  logic [ENTRIES-1:0]  entry_valid;
  logic [PAGE_W-1:0]   entry_page [ENTRIES];
  logic [OFFSET_W-1:0] entry_offset [ENTRIES];

  // pointers in offset order, one-hot
  logic [ENTRIES-1:0]  head_select;
  logic [ENTRIES-1:0]  tail_select;
  logic [ENTRIES-1:0]  tail_below;
  logic [ENTRIES-1:0]  primary_select;
  logic [ENTRIES-1:0]  mirror_select;

  // counts and window
  logic [7:0]          entry_count;
  logic [7:0]          primary_ahead;
  logic [7:0]          mirror_ahead;
  logic [OFFSET_W-1:0] newest_offset;
  logic [7:0]          entry_count_next;
  logic [7:0]          primary_ahead_next;
  logic [7:0]          mirror_ahead_next;
  logic                primary_past_next;
  logic                mirror_past_next;

  // completion port registers
  logic                primary_port_valid;
  logic [OFFSET_W-1:0] primary_port_offset;
  logic                mirror_port_valid;
  logic [OFFSET_W-1:0] mirror_port_offset;

  // completion matching
  logic [OFFSET_W-1:0] primary_expected;
  logic [OFFSET_W-1:0] mirror_expected;
  logic [OFFSET_W-1:0] next_head_offset;
  logic [ENTRIES-1:0]  head_after;
  logic                primary_ack;
  logic                mirror_ack;
  logic                primary_miss;
  logic                mirror_miss;
  logic                free;
  logic                free_next;

  // stale and protocol-error classification
  logic                primary_check_valid;
  logic                mirror_check_valid;
  logic [OFFSET_W-1:0] primary_distance;
  logic [OFFSET_W-1:0] mirror_distance;
  logic [OFFSET_W-1:0] check_span;
  logic                check_empty;
  logic                primary_stale;
  logic                mirror_stale;
  logic                primary_protocol;
  logic                mirror_protocol;

  // event backlog
  logic [7:0]          stale_backlog;
  logic [7:0]          protocol_backlog;
  logic [8:0]          stale_total;
  logic [8:0]          protocol_total;
  logic [8:0]          stale_left;
  logic [8:0]          protocol_left;
  logic                stale_emit;
  logic                protocol_emit;
  logic [7:0]          stale_backlog_next;
  logic [7:0]          protocol_backlog_next;

  // search pipeline
  logic [PAGE_W-1:0]   search_key [KEY_COPIES];
  logic                key_valid;
  logic                match_valid;
  logic                newest_valid;
  logic [ENTRIES-1:0]  key_match;
  logic [ENTRIES-1:0]  match_vector;
  logic [ENTRIES-1:0]  newest_select;
  logic [ENTRIES-1:0]  freed_select;
  logic [ENTRIES-1:0]  upper_matches;
  logic [ENTRIES-1:0]  newest_choice;
  logic [OFFSET_W-1:0] final_offset;

  logic                busy;
  logic                busy_next;

  // completion port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      primary_port_valid <= 1'b0;
      mirror_port_valid <= 1'b0;
    end else begin
      primary_port_valid <= cpl_pri_valid && index_ready;
      mirror_port_valid <= cpl_mir_valid && index_ready;
    end
  end

  // the offsets load without an enable, which keeps the late port valids off their inputs
  always_ff @(posedge clk) begin
    primary_port_offset <= cpl_pri_offset;
    mirror_port_offset <= cpl_mir_offset;
  end

  // offsets at the acknowledge pointers
  always_comb begin
    primary_expected = '0;
    mirror_expected = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      primary_expected = primary_expected | ({OFFSET_W{primary_select[i]}} & entry_offset[i]);
      mirror_expected = mirror_expected | ({OFFSET_W{mirror_select[i]}} & entry_offset[i]);
    end
  end

  // a free follows as soon as both outputs are past the head, so neither is ever two
  // entries past it while the other is past it too; when the head frees, the output that
  // is one entry past it points at the next head
  assign head_after = rotate(head_select);
  assign next_head_offset = (primary_ahead == 8'd1) ? primary_expected : mirror_expected;

  // acknowledge and free
  assign primary_ack = primary_port_valid && (primary_ahead != entry_count)
                    && (primary_port_offset == primary_expected);
  assign mirror_ack = mirror_port_valid && (mirror_ahead != entry_count)
                   && (mirror_port_offset == mirror_expected);
  assign primary_miss = primary_port_valid && !primary_ack;
  assign mirror_miss = mirror_port_valid && !mirror_ack;

  assign entry_count_next = entry_count + {7'd0, alloc_valid} - {7'd0, free};

  // the next counts come from the registers alone, and the late acknowledges only select them
  always_comb begin
    case ({primary_ack, free})
      2'b10: primary_ahead_next = primary_ahead + 8'd1;
      2'b01: primary_ahead_next = primary_ahead - 8'd1;
      default: primary_ahead_next = primary_ahead;
    endcase
    case ({mirror_ack, free})
      2'b10: mirror_ahead_next = mirror_ahead + 8'd1;
      2'b01: mirror_ahead_next = mirror_ahead - 8'd1;
      default: mirror_ahead_next = mirror_ahead;
    endcase
  end

  // the head frees once both outputs are past it
  assign primary_past_next = free ? (primary_ack ? (primary_ahead != 8'd0) : (primary_ahead != 8'd1))
                                  : (primary_ack || (primary_ahead != 8'd0));
  assign mirror_past_next = free ? (mirror_ack ? (mirror_ahead != 8'd0) : (mirror_ahead != 8'd1))
                                 : (mirror_ack || (mirror_ahead != 8'd0));
  assign free_next = primary_past_next && mirror_past_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      free <= 1'b0;
    end else begin
      free <= free_next;
    end
  end

  // entry data loads in every commit cycle, since the tail slot is free whenever an
  // allocation can come; only the valid bit waits for the commit decision
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (alloc_pending && tail_select[i]) begin
        entry_page[i] <= alloc_page;
        entry_offset[i] <= alloc_offset;
      end
    end
  end

  assign freed_select = head_select & {ENTRIES{free}};

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      head_select <= {{(ENTRIES-1){1'b0}}, 1'b1};
      tail_select <= {{(ENTRIES-1){1'b0}}, 1'b1};
      tail_below <= '0;
      primary_select <= {{(ENTRIES-1){1'b0}}, 1'b1};
      mirror_select <= {{(ENTRIES-1){1'b0}}, 1'b1};
      entry_count <= '0;
      primary_ahead <= '0;
      mirror_ahead <= '0;
      trk_full <= 1'b0;
      trk_empty <= 1'b1;
    end else begin
      entry_valid <= (entry_valid & ~freed_select) | (tail_select & {ENTRIES{alloc_valid}});
      if (free) begin
        head_select <= head_after;
      end
      if (alloc_valid) begin
        tail_select <= rotate(tail_select);
        tail_below <= tail_select[ENTRIES-1] ? '0 : (tail_below | tail_select);
      end
      if (primary_ack) begin
        primary_select <= rotate(primary_select);
      end
      if (mirror_ack) begin
        mirror_select <= rotate(mirror_select);
      end
      entry_count <= entry_count_next;
      primary_ahead <= primary_ahead_next;
      mirror_ahead <= mirror_ahead_next;
      trk_full <= entry_count_next == 8'(ENTRIES);
      trk_empty <= entry_count_next == 8'd0;
    end
  end

  assign trk_count = entry_count;

  // oldest and newest offsets in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      trk_oldest_offset <= '0;
    end else if (alloc_valid && ((entry_count == 8'd0) || ((entry_count == 8'd1) && free))) begin
      trk_oldest_offset <= alloc_offset;
    end else if (free && (entry_count > 8'd1)) begin
      trk_oldest_offset <= next_head_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      newest_offset <= alloc_offset;
    end
  end

  // a completion that is not its output's next offset is stale outside the window
  // and a protocol error inside it
  always_ff @(posedge clk) begin
    if (rst) begin
      primary_check_valid <= 1'b0;
      mirror_check_valid <= 1'b0;
    end else begin
      primary_check_valid <= primary_miss;
      mirror_check_valid <= mirror_miss;
    end
  end

  // loaded in every cycle, and read only in the cycle after a miss
  always_ff @(posedge clk) begin
    check_empty <= entry_count == 8'd0;
    check_span <= newest_offset - trk_oldest_offset;
    primary_distance <= primary_port_offset - trk_oldest_offset;
    mirror_distance <= mirror_port_offset - trk_oldest_offset;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      primary_stale <= 1'b0;
      mirror_stale <= 1'b0;
      primary_protocol <= 1'b0;
      mirror_protocol <= 1'b0;
    end else begin
      primary_stale <= primary_check_valid && (check_empty || (primary_distance > check_span));
      mirror_stale <= mirror_check_valid && (check_empty || (mirror_distance > check_span));
      primary_protocol <= primary_check_valid && !check_empty && (primary_distance <= check_span);
      mirror_protocol <= mirror_check_valid && !check_empty && (mirror_distance <= check_span);
    end
  end

  // both outputs can report in one cycle, so events queue and leave one a cycle
  assign stale_total = {1'b0, stale_backlog} + {8'd0, primary_stale} + {8'd0, mirror_stale};
  assign protocol_total = {1'b0, protocol_backlog} + {8'd0, primary_protocol} + {8'd0, mirror_protocol};
  assign stale_emit = stale_total != 9'd0;
  assign protocol_emit = protocol_total != 9'd0;
  assign stale_left = stale_total - {8'd0, stale_emit};
  assign protocol_left = protocol_total - {8'd0, protocol_emit};
  assign stale_backlog_next = stale_left[8] ? 8'hFF : stale_left[7:0];
  assign protocol_backlog_next = protocol_left[8] ? 8'hFF : protocol_left[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      stale_backlog <= '0;
      protocol_backlog <= '0;
      evt_stale_completion <= 1'b0;
      evt_protocol_error <= 1'b0;
      evt_acknowledged <= 1'b0;
    end else begin
      stale_backlog <= stale_backlog_next;
      protocol_backlog <= protocol_backlog_next;
      evt_stale_completion <= stale_emit;
      evt_protocol_error <= protocol_emit;
      evt_acknowledged <= free;
    end
  end

  // search key, one copy for each group of entries to limit its fan-out
  always_ff @(posedge clk) begin
    if (search_valid) begin
      for (int copy = 0; copy < KEY_COPIES; copy++) begin
        search_key[copy] <= search_page;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      key_match[i] = entry_valid[i] && (entry_page[i] == search_key[i / KEY_GROUP]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      key_valid <= 1'b0;
      match_valid <= 1'b0;
      newest_valid <= 1'b0;
    end else begin
      key_valid <= search_valid;
      match_valid <= key_valid;
      newest_valid <= match_valid;
    end
  end

  // newest match, searching back from the tail
  assign upper_matches = match_vector & tail_below;
  assign newest_choice = (upper_matches != '0) ? highest_one(upper_matches) : highest_one(match_vector);

  // its offset
  always_comb begin
    final_offset = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      final_offset = final_offset | ({OFFSET_W{newest_select[i]}} & entry_offset[i]);
    end
  end

  // A slot freed after the key edge is not masked and still answers, so the answer is the
  // state at that edge. Offset assignment is requested only while trk_full is low and writes the
  // tail slot, invalid since the request, at least 5 edges later, so a slot valid at a key edge
  // is not written again within 6 edges and the three stages read it unchanged.
  always_ff @(posedge clk) begin
    if (key_valid) begin
      match_vector <= key_match;
    end
    if (match_valid) begin
      newest_select <= newest_choice;
    end
    if (newest_valid) begin
      search_hit <= newest_select != '0;
      search_offset <= final_offset;
    end
  end

  // clock request
  assign busy_next = search_valid || key_valid || match_valid
                  || (cpl_pri_valid && index_ready) || (cpl_mir_valid && index_ready)
                  || primary_miss || mirror_miss || primary_check_valid || mirror_check_valid
                  || free_next || free || stale_emit || protocol_emit;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

  assign clock_request = rst || busy || cpl_pri_valid || cpl_mir_valid || search_valid || alloc_pending;

endmodule
