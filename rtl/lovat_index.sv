module lovat_index
  import lovat_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  output logic                 clock_request,
  output logic                 index_ready,

  // offset assignment
  input  logic                 oa_req_valid,
  input  logic [PAGE_W-1:0]    oa_req_page,
  input  logic [OFFSET_W-1:0]  oa_req_offset,
  input  logic                 oa_req_moved,
  input  logic [OFFSET_W-1:0]  oa_req_old_offset,
  input  logic [SEGMENT_W-1:0] oa_req_stamp,
  output logic                 oa_rsp_valid,
  output logic                 oa_rsp_append,
  output logic                 oa_rsp_drop_horizon,
  output logic                 oa_rsp_drop_overtaken,

  // read-check lookups
  input  logic                 lookup_valid,
  input  logic [PAGE_W-1:0]    lookup_page,
  output logic                 lookup_grant,
  output logic                 logged_hit,
  output logic [OFFSET_W-1:0]  logged_offset,

  // tracker search and allocation
  output logic                 search_valid,
  output logic [PAGE_W-1:0]    search_page,
  input  logic                 search_hit,
  input  logic [OFFSET_W-1:0]  search_offset,
  output logic                 alloc_pending,
  output logic                 alloc_valid,

  // segments
  input  logic [SEGMENT_W-1:0] oldest_undelivered_seg,
  input  logic                 sum_delivered,

  // status
  output logic                 ovf_full,
  output logic [3:0]           ovf_count,
  output logic                 horizon_valid
);

  localparam int WAYS = INDEX_WAYS;
  localparam int SLOTS = OVERFLOW_ENTRIES;
  localparam int ENTRY_W = 64;
  localparam int TAG_LSB = 9;
  localparam int TAG_W = PAGE_W - TAG_LSB;

  function automatic logic [WAYS-1:0] lowest_way(input logic [WAYS-1:0] vector);
    return vector & (~vector + 1'b1);
  endfunction

  function automatic logic [SLOTS-1:0] lowest_slot(input logic [SLOTS-1:0] vector);
    return vector & (~vector + 1'b1);
  endfunction

  // sweep after reset
  logic                 sweep_active;
  logic [7:0]           sweep_address;

  // slot arbitration
  logic                 oa_waiting;
  logic                 retry_waiting;
  logic                 retry_aged;
  logic [3:0]           retry_wait;
  logic                 slot_free;
  logic                 grant_oa;
  logic                 grant_retry;
  logic                 grant_rc;
  logic                 read_grant;
  logic [PAGE_W-1:0]    key_choice;

  // index port
  logic [WAYS-1:0]      way_enable;
  logic [WAYS-1:0]      way_write;
  logic [7:0]           way_address;
  logic [127:0]         way_write_data;
  logic [127:0]         way_read_data [WAYS];

  // lookup in flight, one cycle after the key edge
  logic                 lookup_live;
  logic                 lookup_is_rc;
  logic                 lookup_is_rmw;
  logic [PAGE_W-1:0]    lookup_key;
  logic [ENTRY_W-1:0]   read_half [WAYS];
  logic [ENTRY_W-1:0]   other_half [WAYS];
  logic [SLOTS-1:0]     overflow_match;
  logic [OFFSET_W-1:0]  overflow_match_offset;

  // lookup results, two cycles after the key edge
  logic                 result_is_rc;
  logic [WAYS-1:0]      way_valid;
  logic [WAYS-1:0]      way_tag_equal;
  logic [OFFSET_W-1:0]  way_offset [WAYS];
  logic [ENTRY_W-1:0]   way_other [WAYS];
  logic                 overflow_hit;
  logic [SLOTS-1:0]     overflow_hit_select;
  logic [OFFSET_W-1:0]  overflow_hit_offset;
  logic [WAYS-1:0]      way_hit;
  logic [WAYS-1:0]      way_free;
  logic [WAYS-1:0]      way_evictable;
  logic [OFFSET_W-1:0]  index_hit_offset;

  // read-modify-write
  logic                 rmw_phase1;
  logic                 rmw_phase2;
  logic                 rmw_phase3;
  logic                 rmw_phase4;
  logic                 rmw_active;
  logic                 rmw_oa;
  logic [PAGE_W-1:0]    rmw_page;
  logic [OFFSET_W-1:0]  rmw_offset;
  logic [SLOTS-1:0]     rmw_retry_select;
  logic [WAYS-1:0]      way_choice;
  logic                 choose_replace;
  logic                 choose_index;
  logic                 choose_evict;
  logic [ENTRY_W-1:0]   new_entry;
  logic [ENTRY_W-1:0]   kept_half;
  logic [OFFSET_W-1:0]  chosen_offset;
  logic [127:0]         rmw_word;
  logic [WAYS-1:0]      rmw_way;
  logic                 rmw_index_write;
  logic                 rmw_evict;
  logic                 rmw_horizon_newer;
  logic [SEGMENT_W-1:0] rmw_evicted_segment;
  logic                 rmw_overflow_add;
  logic                 rmw_overflow_replace;
  logic [SLOTS-1:0]     rmw_overflow_select;
  logic                 overtaken_overflow;
  logic                 overtaken_index;
  logic                 stamp_behind_horizon;

  // commit
  logic                 overtaken_tracker;
  logic                 drop_horizon;
  logic                 drop_overtaken;
  logic                 oa_commit;
  logic                 retry_write_slot;
  logic                 oa_write_slot;
  logic                 write_slot;
  logic                 write_commit;

  // overflow list, oldest at slot 0
  logic [SLOTS-1:0]     overflow_valid;
  logic [SLOTS-1:0]     overflow_pending;
  logic [PAGE_W-1:0]    overflow_page [SLOTS];
  logic [OFFSET_W-1:0]  overflow_offset [SLOTS];
  logic [PAGE_W-1:0]    overflow_page_above [SLOTS];
  logic [OFFSET_W-1:0]  overflow_offset_above [SLOTS];
  logic [SLOTS-1:0]     overflow_valid_next;
  logic [SLOTS-1:0]     overflow_pending_next;
  logic [SLOTS-1:0]     add_select;
  logic [SLOTS-1:0]     remove_from;
  logic                 overflow_add;
  logic                 overflow_replace;
  logic                 overflow_remove;
  logic                 retry_failed;
  logic                 delivered_since_grant;
  logic [SLOTS-1:0]     retry_select;
  logic [PAGE_W-1:0]    retry_page;
  logic [OFFSET_W-1:0]  retry_offset;
  logic [3:0]           ovf_count_next;

  // eviction horizon
  logic [SEGMENT_W-1:0] horizon;
  logic                 horizon_update;

  logic                 busy;
  logic                 busy_next;

  // sweep writes every word of the four ways invalid after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
      index_ready <= 1'b0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'hFF) begin
        sweep_active <= 1'b0;
        index_ready <= 1'b1;
      end
    end
  end

  // a retry's insert lasts until its overflow entry is removed in the fourth phase, so that
  // no offset assignment reads while the page is in both places
  assign rmw_active = rmw_phase1 || rmw_phase2 || rmw_phase3 || rmw_phase4;
  assign retry_write_slot = rmw_phase3 && !rmw_oa && rmw_index_write;
  assign oa_write_slot = rmw_phase4 && rmw_oa && rmw_index_write;
  assign write_slot = retry_write_slot || oa_write_slot;

  // one lookup slot a cycle: pending writes, then offset assignment, then an aged
  // retry, then read checks, then retries
  assign oa_waiting = oa_req_valid && !oa_rsp_valid && !rmw_active;
  assign retry_waiting = (overflow_pending != '0) && !rmw_active;
  assign retry_aged = retry_wait[3];
  assign slot_free = index_ready && !write_slot;
  assign grant_oa = slot_free && oa_waiting;
  assign grant_retry = slot_free && !oa_waiting && retry_waiting && (retry_aged || !lookup_valid);
  assign grant_rc = slot_free && !oa_waiting && !(retry_waiting && retry_aged) && lookup_valid;
  assign read_grant = grant_oa || grant_retry || grant_rc;
  assign lookup_grant = grant_rc;

  always_ff @(posedge clk) begin
    if (rst) begin
      retry_wait <= '0;
    end else if (grant_retry || (overflow_pending_next == '0)) begin
      retry_wait <= '0;
    end else if (retry_waiting && !retry_aged) begin
      retry_wait <= retry_wait + 4'd1;
    end
  end

  // oldest retry first
  assign retry_select = lowest_slot(overflow_pending);

  always_comb begin
    retry_page = '0;
    retry_offset = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      retry_page = retry_page | ({PAGE_W{retry_select[slot]}} & overflow_page[slot]);
      retry_offset = retry_offset | ({OFFSET_W{retry_select[slot]}} & overflow_offset[slot]);
    end
  end

  always_comb begin
    if (grant_oa) begin
      key_choice = oa_req_page;
    end else if (grant_retry) begin
      key_choice = retry_page;
    end else begin
      key_choice = lookup_page;
    end
  end

  // the tracker search is needed by read checks and by the liveness of moved records
  assign search_valid = grant_rc || (grant_oa && oa_req_moved);
  assign search_page = key_choice;

  // index port
  assign write_commit = retry_write_slot || (oa_write_slot && oa_commit);

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_enable[way] = !rst && (sweep_active || read_grant || (write_slot && rmw_way[way]));
      way_write[way] = !rst && (sweep_active || (write_slot && rmw_way[way] && write_commit));
    end
  end

  assign way_address = sweep_active ? sweep_address : (write_slot ? rmw_page[8:1] : key_choice[8:1]);
  assign way_write_data = sweep_active ? '0 : rmw_word;

  lovat_sram_256x128 u_way_0 (
    .clk          (clk),
    .enable       (way_enable[0]),
    .write_enable (way_write[0]),
    .address      (way_address),
    .write_data   (way_write_data),
    .read_data    (way_read_data[0])
  );

  lovat_sram_256x128 u_way_1 (
    .clk          (clk),
    .enable       (way_enable[1]),
    .write_enable (way_write[1]),
    .address      (way_address),
    .write_data   (way_write_data),
    .read_data    (way_read_data[1])
  );

  lovat_sram_256x128 u_way_2 (
    .clk          (clk),
    .enable       (way_enable[2]),
    .write_enable (way_write[2]),
    .address      (way_address),
    .write_data   (way_write_data),
    .read_data    (way_read_data[2])
  );

  lovat_sram_256x128 u_way_3 (
    .clk          (clk),
    .enable       (way_enable[3]),
    .write_enable (way_write[3]),
    .address      (way_address),
    .write_data   (way_write_data),
    .read_data    (way_read_data[3])
  );

  // key edge
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_live <= 1'b0;
      lookup_is_rc <= 1'b0;
      lookup_is_rmw <= 1'b0;
    end else begin
      lookup_live <= read_grant;
      lookup_is_rc <= grant_rc;
      lookup_is_rmw <= grant_oa || grant_retry;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      lookup_key <= key_choice;
    end
    if (grant_oa || grant_retry) begin
      rmw_page <= key_choice;
      rmw_offset <= grant_oa ? oa_req_offset : retry_offset;
      rmw_retry_select <= grant_oa ? '0 : retry_select;
    end
  end

  // set halves and overflow matches as they stood at the key edge
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      read_half[way] = lookup_key[0] ? way_read_data[way][127:64] : way_read_data[way][63:0];
      other_half[way] = lookup_key[0] ? way_read_data[way][63:0] : way_read_data[way][127:64];
    end
  end

  always_comb begin
    overflow_match_offset = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      overflow_match[slot] = overflow_valid[slot] && (overflow_page[slot] == lookup_key);
      overflow_match_offset = overflow_match_offset | ({OFFSET_W{overflow_match[slot]}} & overflow_offset[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_is_rc <= 1'b0;
    end else begin
      result_is_rc <= lookup_live && lookup_is_rc;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_live) begin
      for (int way = 0; way < WAYS; way++) begin
        way_valid[way] <= read_half[way][ENTRY_W-1];
        way_tag_equal[way] <= read_half[way][ENTRY_W-2 -: TAG_W] == lookup_key[PAGE_W-1:TAG_LSB];
        way_offset[way] <= read_half[way][OFFSET_W-1:0];
      end
      overflow_hit <= overflow_match != '0;
      overflow_hit_select <= overflow_match;
      overflow_hit_offset <= overflow_match_offset;
    end
    if (lookup_live && lookup_is_rmw) begin
      for (int way = 0; way < WAYS; way++) begin
        way_other[way] <= other_half[way];
      end
    end
  end

  // hit, free and evictable ways
  always_comb begin
    index_hit_offset = '0;
    for (int way = 0; way < WAYS; way++) begin
      way_hit[way] = way_valid[way] && way_tag_equal[way];
      way_free[way] = !way_valid[way];
      way_evictable[way] = way_valid[way] && segment_after(oldest_undelivered_seg, segment_of(way_offset[way]));
      index_hit_offset = index_hit_offset | ({OFFSET_W{way_hit[way]}} & way_offset[way]);
    end
  end

  // read-check answer from the overflow list, else the index
  always_ff @(posedge clk) begin
    if (result_is_rc) begin
      logged_hit <= overflow_hit || (way_hit != '0);
      logged_offset <= overflow_hit ? overflow_hit_offset : index_hit_offset;
    end
  end

  // insert decision: a hit, else the page's overflow entry, else a free or evictable way,
  // else a free overflow entry. A page in the overflow list and not in the index stays there,
  // so that a stale overflow entry never shadows a newer index entry.
  assign choose_replace = rmw_oa && overflow_hit && (way_hit == '0);
  assign choose_index = !choose_replace && (way_valid != '1 || way_hit != '0 || way_evictable != '0);
  assign choose_evict = way_valid == '1 && way_hit == '0;

  always_comb begin
    if (way_hit != '0) begin
      way_choice = lowest_way(way_hit);
    end else if (way_free != '0) begin
      way_choice = lowest_way(way_free);
    end else begin
      way_choice = lowest_way(way_evictable);
    end
  end

  always_comb begin
    kept_half = '0;
    chosen_offset = '0;
    for (int way = 0; way < WAYS; way++) begin
      kept_half = kept_half | ({ENTRY_W{way_choice[way]}} & way_other[way]);
      chosen_offset = chosen_offset | ({OFFSET_W{way_choice[way]}} & way_offset[way]);
    end
  end

  assign new_entry = {1'b1, rmw_page[PAGE_W-1:TAG_LSB], 4'b0000, rmw_offset};

  always_ff @(posedge clk) begin
    if (rmw_phase2) begin
      rmw_word <= rmw_page[0] ? {new_entry, kept_half} : {kept_half, new_entry};
      rmw_way <= choose_index ? way_choice : '0;
      rmw_index_write <= choose_index;
      rmw_evict <= choose_index && choose_evict;
      rmw_evicted_segment <= segment_of(chosen_offset);
      rmw_overflow_add <= rmw_oa && !choose_replace && !choose_index;
      rmw_overflow_replace <= choose_replace;
      rmw_overflow_select <= overflow_hit_select;
      overtaken_overflow <= overflow_hit && (overflow_hit_offset != oa_req_old_offset);
      overtaken_index <= (way_hit != '0) && (index_hit_offset != oa_req_old_offset);
      stamp_behind_horizon <= horizon_valid && !segment_after(oa_req_stamp, horizon);
    end
  end

  // read-modify-write phases: read at the key edge, decide two edges later, write a
  // retry at the third and commit an offset assignment at the fourth
  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_phase1 <= 1'b0;
      rmw_phase2 <= 1'b0;
      rmw_phase3 <= 1'b0;
      rmw_phase4 <= 1'b0;
    end else begin
      rmw_phase1 <= grant_oa || grant_retry;
      rmw_phase2 <= rmw_phase1;
      rmw_phase3 <= rmw_phase2;
      rmw_phase4 <= rmw_phase3;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_oa || grant_retry) begin
      rmw_oa <= grant_oa;
    end
  end

  // liveness of a moved record, with the tracker's newest offset
  assign overtaken_tracker = search_hit && (search_offset != oa_req_old_offset);
  assign drop_horizon = oa_req_moved && stamp_behind_horizon;
  assign drop_overtaken = oa_req_moved && !stamp_behind_horizon
                       && (overtaken_tracker || overtaken_overflow || overtaken_index);
  assign oa_commit = !drop_horizon && !drop_overtaken;

  // tracker allocation, index or overflow write and the response share one edge
  assign alloc_pending = rmw_phase4 && rmw_oa;
  assign alloc_valid = alloc_pending && oa_commit;

  always_ff @(posedge clk) begin
    if (rst) begin
      oa_rsp_valid <= 1'b0;
      oa_rsp_append <= 1'b0;
      oa_rsp_drop_horizon <= 1'b0;
      oa_rsp_drop_overtaken <= 1'b0;
    end else begin
      oa_rsp_valid <= alloc_pending;
      oa_rsp_append <= alloc_valid;
      oa_rsp_drop_horizon <= alloc_pending && drop_horizon;
      oa_rsp_drop_overtaken <= alloc_pending && drop_overtaken;
    end
  end

  // overflow list updates; a retried entry leaves on the edge after its index write
  assign overflow_add = alloc_valid && rmw_overflow_add;
  assign overflow_replace = alloc_valid && rmw_overflow_replace;
  assign overflow_remove = rmw_phase4 && !rmw_oa && rmw_index_write;
  assign retry_failed = rmw_phase4 && !rmw_oa && !rmw_index_write;
  assign add_select = lowest_slot(~overflow_valid);

  assign remove_from = {SLOTS{overflow_remove}} & ~(rmw_retry_select - 1'b1);

  always_comb begin
    for (int slot = 0; slot < SLOTS - 1; slot++) begin
      overflow_page_above[slot] = overflow_page[slot+1];
      overflow_offset_above[slot] = overflow_offset[slot+1];
    end
    overflow_page_above[SLOTS-1] = '0;
    overflow_offset_above[SLOTS-1] = '0;
  end

  always_comb begin
    overflow_valid_next = (overflow_valid & ~remove_from) | ({1'b0, overflow_valid[SLOTS-1:1]} & remove_from);
    overflow_pending_next = (overflow_pending & ~remove_from) | ({1'b0, overflow_pending[SLOTS-1:1]} & remove_from);
    if (overflow_add) begin
      overflow_valid_next = overflow_valid_next | add_select;
      overflow_pending_next = overflow_pending_next & ~add_select;
    end
    if (retry_failed && !delivered_since_grant) begin
      overflow_pending_next = overflow_pending_next & ~rmw_retry_select;
    end
    if (sum_delivered) begin
      overflow_pending_next = overflow_valid_next;
    end
  end

  assign ovf_count_next = ovf_count + {3'd0, overflow_add} - {3'd0, overflow_remove};

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_valid <= '0;
      overflow_pending <= '0;
      ovf_count <= '0;
      ovf_full <= 1'b0;
    end else begin
      overflow_valid <= overflow_valid_next;
      overflow_pending <= overflow_pending_next;
      ovf_count <= ovf_count_next;
      ovf_full <= ovf_count_next == 4'(SLOTS);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (remove_from[slot]) begin
        overflow_page[slot] <= overflow_page_above[slot];
        overflow_offset[slot] <= overflow_offset_above[slot];
      end else if (overflow_add && add_select[slot]) begin
        overflow_page[slot] <= oa_req_page;
        overflow_offset[slot] <= oa_req_offset;
      end else if (overflow_replace && rmw_overflow_select[slot]) begin
        overflow_offset[slot] <= oa_req_offset;
      end
    end
  end

  // a delivery during a failing retry keeps that entry pending for another try
  always_ff @(posedge clk) begin
    if (rst) begin
      delivered_since_grant <= 1'b0;
    end else if (sum_delivered) begin
      delivered_since_grant <= 1'b1;
    end else if (grant_retry) begin
      delivered_since_grant <= 1'b0;
    end
  end

  // eviction horizon, the newest segment that lost an entry; no other insert can move it
  // while this one runs, so its comparison is registered a cycle ahead
  always_ff @(posedge clk) begin
    if (rmw_phase3) begin
      rmw_horizon_newer <= !horizon_valid || segment_after(rmw_evicted_segment, horizon);
    end
  end

  assign horizon_update = rmw_phase4 && rmw_evict && rmw_horizon_newer && (!rmw_oa || oa_commit);

  always_ff @(posedge clk) begin
    if (rst) begin
      horizon_valid <= 1'b0;
    end else if (horizon_update) begin
      horizon_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (horizon_update) begin
      horizon <= rmw_evicted_segment;
    end
  end

  // clock request
  assign busy_next = (sweep_active && (sweep_address != 8'hFF))
                  || read_grant || lookup_live || rmw_phase1 || rmw_phase2 || rmw_phase3
                  || alloc_pending || (overflow_pending_next != '0);

  // the sweep starts as the reset ends, so busy leaves reset high
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b1;
    end else begin
      busy <= busy_next;
    end
  end

  assign clock_request = rst || busy || oa_req_valid || lookup_valid || sum_delivered;

endmodule
