// Uplink detector: 18 complex MACs apply each block's weights to three subcarriers at a time.
module mac_detector (
  input  logic         clk,
  input  logic         rst,

  // SAMPLE STREAM
  input  logic         smp_valid,
  input  logic [71:0]  smp_data,
  input  logic [17:0]  smp_index,
  input  logic [4:0]   smp_slot,
  input  logic [1:0]   smp_type,

  // WEIGHT READER
  output logic         det_slot_start,
  input  logic         det_set_valid,
  output logic         det_req,
  output logic [6:0]   det_block,
  input  logic [1:0]   det_ld_valid,
  input  logic [6:0]   det_ld_addr0,
  input  logic [6:0]   det_ld_addr1,
  input  logic [33:0]  det_ld_data0,
  input  logic [33:0]  det_ld_data1,
  input  logic         det_ld_done,

  // SOFT-SYMBOL STREAM
  output logic         soft_valid,
  output logic [95:0]  soft_data,
  output logic [13:0]  soft_vec,
  output logic [4:0]   soft_slot,

  // STATUS
  output logic         det_overrun       // pulse, a group was dropped
);

  // INPUT REGISTERS
  logic        in_valid;
  logic [71:0] in_data;
  logic [17:0] in_index;
  logic [4:0]  in_slot;
  logic [1:0]  in_type;

  always_ff @(posedge clk) begin
    in_valid <= smp_valid && !rst;
    in_data  <= smp_data;
    in_index <= smp_index;
    in_slot  <= smp_slot;
    in_type  <= smp_type;
  end

  // POSITION
  // g = floor(vector / 3) = floor(10923 vector / 2^15), exact for vectors below 8,400, with
  // 10923 = 85 * 128 + 43 taken over two cycles
  logic [13:0] vector;
  assign vector = in_index[17:4];

  logic        pt_valid, pt_first;
  logic [71:0] pt_data;
  logic [5:0]  pt_index;
  logic [17:0] pt_full;
  logic [4:0]  pt_slot;
  logic [1:0]  pt_type;
  logic [20:0] pt_high, pt_low;

  always_ff @(posedge clk) begin
    pt_valid <= in_valid && !rst;
    pt_first <= in_index == '0;
    pt_data  <= in_data;
    pt_index <= in_index[5:0];
    pt_full  <= in_index;
    pt_slot  <= in_slot;
    pt_type  <= in_type;
    pt_high  <= (21'(vector) << 6) + (21'(vector) << 4) + (21'(vector) << 2) + 21'(vector);
    pt_low   <= (21'(vector) << 5) + (21'(vector) << 3) + (21'(vector) << 1) + 21'(vector);
  end

  logic [28:0] third;
  assign third = (29'(pt_high) << 7) + 29'(pt_low);

  logic        ps_valid, ps_first;
  logic [71:0] ps_data;
  logic [5:0]  ps_index;
  logic [17:0] ps_full;
  logic [11:0] ps_group;
  logic [4:0]  ps_slot;
  logic [1:0]  ps_type;

  always_ff @(posedge clk) begin
    ps_valid <= pt_valid && !rst;
    ps_first <= pt_first;
    ps_data  <= pt_data;
    ps_index <= pt_index;
    ps_full  <= pt_full;
    ps_group <= 12'(third >> 15);
    ps_slot  <= pt_slot;
    ps_type  <= pt_type;
  end

  logic [5:0] group_offset, word_offset;
  logic [9:0] word_times;                   // 11 w' / 32 = w' / 3 for w' up to 45
  logic [3:0] ps_word;
  logic [9:0] ps_quad;
  logic [6:0] ps_block;
  logic       ps_detect, ps_pilot;

  assign group_offset = {ps_group[0], 5'd0} + {ps_group[1:0], 4'd0};
  assign word_offset  = ps_index[5:0] - group_offset;
  assign word_times   = (10'(word_offset) << 3) + (10'(word_offset) << 1) + 10'(word_offset);
  assign ps_word      = 4'(word_times >> 5);
  assign ps_quad      = 10'(ps_group[11:2]);
  assign ps_detect    = ps_type == 2'd0 || ps_type == 2'd1;
  assign ps_pilot     = ps_type == 2'd1 && ps_group < 12'd400;

  always_comb begin
    if      (ps_quad >= 10'd600) ps_block = 7'(ps_quad - 10'd600);
    else if (ps_quad >= 10'd500) ps_block = 7'(ps_quad - 10'd500);
    else if (ps_quad >= 10'd400) ps_block = 7'(ps_quad - 10'd400);
    else if (ps_quad >= 10'd300) ps_block = 7'(ps_quad - 10'd300);
    else if (ps_quad >= 10'd200) ps_block = 7'(ps_quad - 10'd200);
    else if (ps_quad >= 10'd100) ps_block = 7'(ps_quad - 10'd100);
    else                         ps_block = 7'(ps_quad);
  end

  // After a reset the rest of the slot is ignored, because a slot picked up in mid-stream
  // would start without its boundary. Words pass again from the next slot's first word.
  logic synced;

  always_ff @(posedge clk) begin
    if (rst)                       synced <= 1'b0;
    else if (ps_valid && ps_first) synced <= 1'b1;
  end

  // registered word fields, so the queue logic starts from flip-flops
  logic        pw_valid, pw_detect, pw_pilot, pw_follows;
  logic [71:0] pw_data;
  logic [11:0] pw_group;
  logic [4:0]  pw_slot;
  logic [3:0]  pw_word;
  logic [6:0]  pw_block;
  logic [17:0] pw_after, follow_index;     // index of the word after the last one
  logic [4:0]  follow_slot;

  // pw_follows: the word comes straight after the last valid word of the stream, so no word
  // of its group is missing between them
  always_ff @(posedge clk) begin
    pw_valid   <= ps_valid && !rst && (synced || ps_first);
    pw_detect  <= ps_detect;
    pw_pilot   <= ps_pilot;
    pw_data    <= ps_data;
    pw_group   <= ps_group;
    pw_slot    <= ps_slot;
    pw_word    <= ps_word;
    pw_block   <= ps_block;
    pw_after   <= ps_full + 18'd3;
    pw_follows <= pw_valid ? ps_full == pw_after && ps_slot == pw_slot
                           : ps_full == follow_index && ps_slot == follow_slot;
    if (pw_valid) begin
      follow_index <= pw_after;
      follow_slot  <= pw_slot;
    end
  end

  // GROUP QUEUE
  // One entry per slot start and per group of three subcarriers. The loader walks the queue
  // ahead of the processor and tags each group with the cache buffer that holds its block.
  // Pilot groups (symbol 0 of a type 1 slot) run with zero weights and load no block.
  // A group is queued only at its word 0, so a group refused on a full queue loses all its
  // words and never runs on stale ring data. A group that misses a later word still runs,
  // on stale ring data for that word, and is marked broken so that its vectors are not sent.
  localparam int DEPTH = 16;

  logic        q_start [DEPTH];
  logic        q_group [DEPTH];
  logic [11:0] q_index [DEPTH];
  logic [6:0]  q_block [DEPTH];
  logic [4:0]  q_slot  [DEPTH];
  logic        q_buffer [DEPTH];
  logic        q_zero  [DEPTH];
  logic        q_pilot [DEPTH];
  logic [DEPTH-1:0] q_complete;
  logic [DEPTH-1:0] q_broken;               // a word of the group is missing

  logic [4:0] write_ptr, load_ptr, proc_ptr;
  logic       queue_full;
  assign queue_full = write_ptr == {!proc_ptr[4], proc_ptr[3:0]};   // 16 apart

  logic        open;
  logic [3:0]  open_entry;
  logic        slot_seen;
  logic [4:0]  last_slot;

  logic new_slot, new_group, push, member, cut;
  assign new_slot  = pw_valid && (!slot_seen || pw_slot != last_slot);
  assign new_group = pw_valid && pw_detect && pw_word == 4'd0;
  assign push      = (new_slot || new_group) && !queue_full;
  assign member    = open && pw_valid && pw_detect && pw_follows && pw_word != 4'd0;
  assign cut       = open && pw_valid && !member;

  logic ring_write;
  assign ring_write = new_group ? push : member;

  logic proc_done_pulse;
  logic [3:0] proc_done_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr   <= '0;
      open        <= 1'b0;
      slot_seen   <= 1'b0;
      q_complete  <= '0;
      q_broken    <= '0;
      det_overrun <= 1'b0;
    end else begin
      det_overrun <= new_group && queue_full;

      // a refused slot start is retried with the next word
      if (new_slot && push) begin
        slot_seen <= 1'b1;
        last_slot <= pw_slot;
      end

      // close the open group after its last word; any other word ends it without that word
      if (cut) begin
        q_complete[open_entry] <= 1'b1;
        q_broken[open_entry]   <= 1'b1;
        open <= 1'b0;
      end

      if (push) begin
        q_complete[write_ptr[3:0]] <= 1'b0;
        write_ptr <= write_ptr + 5'd1;
        if (new_group) begin
          open       <= 1'b1;
          open_entry <= write_ptr[3:0];
        end
      end else if (member && pw_word == 4'd15) begin
        q_complete[open_entry] <= 1'b1;
        open <= 1'b0;
      end

      // the flags are cleared as the entry is done, so a push never has to write them
      if (proc_done_pulse) begin
        q_complete[proc_done_entry] <= 1'b0;
        q_broken[proc_done_entry]   <= 1'b0;
      end
    end
  end

  // The fields are written at the write pointer by every word while the queue has room, so
  // the slot compare of new_slot stays out of their enables. The entry at the write pointer
  // is not queued yet, and the loader takes the word itself for it. A push moves the pointer
  // on, so the pushed fields are not written again.
  always_ff @(posedge clk) begin
    if (pw_valid && !queue_full) begin
      q_start[write_ptr[3:0]] <= new_slot;
      q_group[write_ptr[3:0]] <= new_group;
      q_index[write_ptr[3:0]] <= pw_group;
      q_block[write_ptr[3:0]] <= pw_block;
      q_slot[write_ptr[3:0]]  <= pw_slot;
      q_pilot[write_ptr[3:0]] <= pw_pilot;
    end
  end

  // SAMPLE RING
  // Bank j holds sample j of every word, 16 words for each queue entry. The ring is addressed
  // by entry and not by group number, because a dropped group leaves a gap in the numbers.
  logic [7:0]  ring_waddr;
  logic [7:0]  ring_raddr [3];
  logic [71:0] ring_q;                      // bank j in bits 24j+23:24j
  assign ring_waddr = {pw_word == 4'd0 ? write_ptr[3:0] : open_entry, pw_word};

  for (genvar j = 0; j < 3; j++) begin : g_bank
    logic [23:0] bank [256];
    always_ff @(posedge clk) begin
      if (ring_write) bank[ring_waddr] <= pw_data[24*j +: 24];
      ring_q[24*j +: 24] <= bank[ring_raddr[j]];
    end
  end

  // LOADER
  // The loader tags every group with a cache buffer as soon as it is queued, and asks for the
  // next block in the cycle after the previous load's done, so a block costs the store's
  // transfer time and two cycles.
  logic       settling;
  logic       last_buffer, have_block, slot_zero, loading, start_taken;
  logic       cache_open;                  // copy of loading beside the cache's write enables
  logic [6:0] last_block;
  logic [1:0] ready;
  logic [5:0] users_of [2];
  logic [2:0] settle;
  // det_set_valid comes from the handoff's next-state logic, so it is registered here
  // before the loader's decision. The settle count is one longer than the store needs, so
  // that the loader still takes the input of the third cycle after det_slot_start.
  logic       set_valid_seen;
  logic       release_pulse, release_buffer;
  logic       ld_done_seen, load_end, load_free;

  // det_ld_done is registered on entry, so neither the route from the store nor the store's
  // output logic is in series with the request decision and the store's reader behind it.
  always_ff @(posedge clk) begin
    if (rst) ld_done_seen <= 1'b0;
    else     ld_done_seen <= det_ld_done;
  end

  logic [3:0] lentry;
  logic [4:0] load_next;
  assign lentry    = load_ptr[3:0];
  assign load_end  = loading && ld_done_seen;
  assign load_free = !loading || ld_done_seen;

  // A relock drops the set in mid-slot, and the store refuses a request made after that and
  // never ends it. The load is given up and every queued group is sent as zeros, so only
  // the running group still holds a buffer. No group starts in that cycle.
  logic set_dropped;
  logic running, run_buffer, run_zero, run_broken;
  assign set_dropped = !settling && !slot_zero && !set_valid_seen;

  // LOADER ENTRY
  // The loader's entry and the one after it are registered a cycle ahead, and the loader
  // uses the one that it stepped to. An entry that is still empty takes the word being
  // queued. The block compares are made ahead against the last block as it will be.
  logic       stay_empty, step_empty;
  logic [6:0] stay_read, step_read;
  logic       stay_valid, stay_start, stay_group, stay_pilot, stay_match;
  logic       step_valid, step_start, step_group, step_pilot, step_match;
  logic [6:0] stay_block, step_block;
  logic       stepped;
  logic       head_valid, head_start, head_group, head_pilot, head_match;
  logic [6:0] head_block;
  logic       load_step, fetch;

  assign stay_empty = write_ptr == load_ptr;
  assign step_empty = write_ptr == load_next;
  assign stay_read  = stay_empty ? pw_block : q_block[lentry];
  assign step_read  = step_empty ? pw_block : q_block[load_next[3:0]];

  always_ff @(posedge clk) begin
    stay_start <= stay_empty ? new_slot  : q_start[lentry];
    stay_group <= stay_empty ? new_group : q_group[lentry];
    stay_pilot <= stay_empty ? pw_pilot  : q_pilot[lentry];
    stay_block <= stay_read;
    stay_match <= stay_read == last_block;
    step_start <= step_empty ? new_slot  : q_start[load_next[3:0]];
    step_group <= step_empty ? new_group : q_group[load_next[3:0]];
    step_pilot <= step_empty ? pw_pilot  : q_pilot[load_next[3:0]];
    step_block <= step_read;
    step_match <= fetch ? step_read == head_block : step_read == last_block;
    stepped    <= load_step;
  end

  // valid flags in place of a pointer compare
  always_ff @(posedge clk) begin
    if (rst) begin
      stay_valid <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      stay_valid <= !stay_empty || push;
      step_valid <= !step_empty || push;
    end
  end

  assign head_valid = stepped ? step_valid : stay_valid;
  assign head_start = stepped ? step_start : stay_start;
  assign head_group = stepped ? step_group : stay_group;
  assign head_pilot = stepped ? step_pilot : stay_pilot;
  assign head_block = stepped ? step_block : stay_block;
  assign head_match = stepped ? step_match : stay_match;

  // LOADER DECISION
  logic scan, at_start, slot_switch, zero_group, reuse;
  assign scan        = !settling && !set_dropped && head_valid;
  assign at_start    = head_start && !start_taken;
  assign slot_switch = scan && at_start && load_free;
  assign zero_group  = scan && !at_start && head_group && (slot_zero || head_pilot);
  assign reuse       = scan && !at_start && head_group && !slot_zero && !head_pilot
                    && have_block && head_match;
  assign fetch       = scan && !at_start && head_group && !slot_zero && !head_pilot
                    && !(have_block && head_match) && load_free && users_of[!last_buffer] == '0;
  assign load_step   = (scan && !at_start && !head_group) || zero_group || reuse || fetch;

  always_ff @(posedge clk) set_valid_seen <= det_set_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      settling       <= 1'b0;
      load_ptr       <= '0;
      load_next      <= 5'd1;
      det_slot_start <= 1'b0;
      det_req        <= 1'b0;
      det_block      <= '0;
      last_buffer    <= 1'b0;
      last_block     <= '0;
      have_block     <= 1'b0;
      slot_zero      <= 1'b1;
      loading        <= 1'b0;
      cache_open     <= 1'b0;
      ready          <= '0;
      settle         <= '0;
      start_taken    <= 1'b0;
      users_of[0]    <= '0;
      users_of[1]    <= '0;
    end else begin
      logic [1:0] add;
      add = '0;
      det_slot_start <= 1'b0;
      det_req        <= fetch;
      if (ld_done_seen && cache_open) cache_open <= 1'b0;
      if (load_end) begin
        loading <= 1'b0;
        ready[last_buffer] <= 1'b1;
      end

      if (set_dropped) begin
        loading    <= 1'b0;
        cache_open <= 1'b0;
        slot_zero  <= 1'b1;
        have_block <= 1'b0;
      end else if (settling) begin
        settle <= settle - 3'd1;
        if (settle == 3'd1) begin
          slot_zero <= !set_valid_seen;
          settling  <= 1'b0;
        end
      end

      // the set switches here, after every load of the previous slot has ended
      if (slot_switch) begin
        det_slot_start <= 1'b1;
        start_taken    <= 1'b1;
        have_block     <= 1'b0;
        settle         <= 3'd4;
        settling       <= 1'b1;
      end

      if (load_step) begin
        load_ptr    <= load_next;
        load_next   <= load_next + 5'd1;
        start_taken <= 1'b0;
      end

      if (reuse) add[last_buffer] = 1'b1;

      if (fetch) begin
        det_block           <= head_block;
        loading             <= 1'b1;
        cache_open          <= 1'b1;
        ready[!last_buffer] <= 1'b0;
        last_buffer         <= !last_buffer;
        last_block          <= head_block;
        have_block          <= 1'b1;
        add[!last_buffer]   = 1'b1;
      end

      for (int b = 0; b < 2; b++) begin
        if (set_dropped)
          users_of[b] <= 6'(running && !run_zero && run_buffer == 1'(b));
        else
          users_of[b] <= users_of[b] + 6'(add[b]) - 6'(release_pulse && release_buffer == 1'(b));
      end
    end
  end

  // QUEUE BUFFER FLAGS
  // The flags take no reset, so the unit reset stays out of their enables. A flag is read
  // only for an entry that the loader has passed since the reset. The loader's entry is
  // written in every cycle in which the loader scans a group, also before its slot start is
  // taken, with the value that a step would leave, so the load and user counts and
  // start_taken stay out of the enables. The value in the cycle of the step is that of the
  // decision. set_dropped and a scan never come in one cycle.
  logic group_due, flag_zero, flag_reuse;
  assign group_due  = scan && head_group;
  assign flag_zero  = slot_zero || head_pilot;
  assign flag_reuse = flag_zero || (have_block && head_match);

  always_ff @(posedge clk) begin
    if (set_dropped)
      for (int e = 0; e < DEPTH; e++) q_zero[e] <= 1'b1;
    if (group_due) begin
      q_zero[lentry]   <= flag_zero;
      q_buffer[lentry] <= flag_reuse ? last_buffer : !last_buffer;
    end
  end

  // CACHE LOAD
  // The store's words reach the cache a cycle late, gated by cache_open on the way in, so the
  // flag enables start from the valid registers and not from the gate. The cache is read no
  // earlier than four cycles after the last word of a load.
  logic [1:0]  cache_valid;
  logic        cache_buffer;
  logic [6:0]  cache_addr0, cache_addr1;
  logic [33:0] cache_data0, cache_data1;

  always_ff @(posedge clk) begin
    if (rst) cache_valid <= '0;
    else     cache_valid <= cache_open ? det_ld_valid : 2'b00;
    cache_buffer <= last_buffer;
    cache_addr0  <= det_ld_addr0;
    cache_addr1  <= det_ld_addr1;
    cache_data0  <= det_ld_data0;
    cache_data1  <= det_ld_data1;
  end

  // WEIGHT CACHE
  // Each user's cache lane takes its own copy of the read address, registered beside the
  // ring RAMs' address, so neither drives the other's loads across the array.
  (* keep *) logic [5:0]  read_buffer_copy;
  (* keep *) logic [23:0] read_antenna_copy;   // user u in bits 4u+3:4u
  logic [203:0] cache_q0, cache_q1;
  logic [5:0]   cache_lane1;

  mac_weight_cache #(.WIDTH(34)) u_cache (
    .clk          (clk),
    .rst          (rst),
    .load_buffer  (cache_buffer),
    .ld_valid     (cache_valid),
    .ld_addr0     (cache_addr0),
    .ld_addr1     (cache_addr1),
    .ld_data0     (cache_data0),
    .ld_data1     (cache_data1),
    .read_buffer  (read_buffer_copy),
    .read_antenna (read_antenna_copy),
    .read_data0   (cache_q0),
    .read_data1   (cache_q1),
    .read_lane1   (cache_lane1)
  );

  // PROCESSOR
  // A group runs for 16 cycles, antenna k in cycle k, all three subcarriers and six users.
  logic [3:0] antenna;
  logic [3:0] pentry;
  assign pentry = proc_ptr[3:0];

  logic       issue_valid, issue_first, issue_last, issue_zero, issue_broken;
  logic [1:0] issue_rot;
  logic [11:0] issue_group;
  logic [4:0]  issue_slot;

  // Word address of antenna k in each bank: subcarrier sc = (bank - k) mod 3 sits at
  // position 16 sc + k of the group, word (16 sc + k) / 3.
  function automatic logic [11:0] ring_words(input logic [3:0] k);
    case (k)
      4'd0: return {4'd10, 4'd5, 4'd0};
      4'd1: return {4'd5, 4'd0, 4'd11};
      4'd2: return {4'd0, 4'd11, 4'd6};
      4'd3: return {4'd11, 4'd6, 4'd1};
      4'd4: return {4'd6, 4'd1, 4'd12};
      4'd5: return {4'd1, 4'd12, 4'd7};
      4'd6: return {4'd12, 4'd7, 4'd2};
      4'd7: return {4'd7, 4'd2, 4'd13};
      4'd8: return {4'd2, 4'd13, 4'd8};
      4'd9: return {4'd13, 4'd8, 4'd3};
      4'd10: return {4'd8, 4'd3, 4'd14};
      4'd11: return {4'd3, 4'd14, 4'd9};
      4'd12: return {4'd14, 4'd9, 4'd4};
      4'd13: return {4'd9, 4'd4, 4'd15};
      4'd14: return {4'd4, 4'd15, 4'd10};
      4'd15: return {4'd15, 4'd10, 4'd5};
      default: return '0;
    endcase
  endfunction

  function automatic logic [1:0] mod3(input logic [3:0] k);
    case (k)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12, 4'd15: return 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10, 4'd13:       return 2'd1;
      default:                              return 2'd2;
    endcase
  endfunction

  // The next group's readiness is registered a cycle ahead, so the start decision starts
  // from flip-flops. A group's fields are taken when it starts and held while it runs.
  logic [4:0] next_ptr;
  logic [3:0] nentry;
  logic       head_ready, follow_ready, pointer_moved;
  logic [1:0] ready_soon;                   // ready, or its load ends in this cycle
  assign next_ptr = proc_ptr + 5'd1;
  assign nentry   = next_ptr[3:0];

  // The start registers take a buffer as ready in the cycle in which its load ends, a cycle
  // before its flag is set. Waiting for the flag would start the first group of every block a
  // cycle later, and a 63-cycle load would then fall behind the input.
  assign ready_soon = ready | ({last_buffer, !last_buffer} & {2{load_end}});

  always_ff @(posedge clk) begin
    head_ready   <= proc_ptr != load_ptr && q_group[pentry] && q_complete[pentry]
                 && (q_zero[pentry] || ready_soon[q_buffer[pentry]]);
    follow_ready <= next_ptr != load_ptr && q_group[nentry] && q_complete[nentry]
                 && (q_zero[nentry] || ready_soon[q_buffer[nentry]]);
  end

  // The group flag of the entry is taken a cycle ahead as well. An entry behind the loader
  // was written at least two cycles before, so neither copy can be stale.
  logic stay_proc_group, step_proc_group, proc_group;
  assign proc_group = pointer_moved ? step_proc_group : stay_proc_group;

  always_ff @(posedge clk) begin
    stay_proc_group <= q_group[pentry];
    step_proc_group <= q_group[nentry];
  end

  logic [3:0]  run_entry;
  logic [11:0] run_group;
  logic [4:0]  run_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      proc_ptr        <= '0;
      running         <= 1'b0;
      antenna         <= '0;
      issue_valid     <= 1'b0;
      proc_done_pulse <= 1'b0;
      release_pulse   <= 1'b0;
      pointer_moved   <= 1'b1;
    end else begin
      logic start;
      issue_valid     <= 1'b0;
      proc_done_pulse <= 1'b0;
      release_pulse   <= 1'b0;
      pointer_moved   <= 1'b0;
      start = 1'b0;
      if (!running) begin
        if (proc_ptr != load_ptr && !proc_group) begin
          proc_ptr      <= next_ptr;
          pointer_moved <= 1'b1;
        end
        // A ready entry that has not just moved is a group behind the loader, so it is never
        // stepped over above. The start therefore needs neither the compare nor the flag.
        start = head_ready && !pointer_moved;
      end else begin
        issue_valid <= 1'b1;
        issue_first <= antenna == 4'd0;
        issue_last  <= antenna == 4'd15;
        issue_zero  <= run_zero;
        issue_broken <= run_broken;
        issue_rot   <= mod3(antenna);
        issue_group <= run_group;
        issue_slot  <= run_slot;
        antenna     <= antenna + 4'd1;
        if (antenna == 4'd15) begin
          running         <= 1'b0;
          proc_ptr        <= next_ptr;
          pointer_moved   <= 1'b1;
          proc_done_pulse <= 1'b1;
          proc_done_entry <= pentry;
          release_pulse   <= !run_zero;
          release_buffer  <= run_buffer;
          start = follow_ready;
        end
      end
      if (start && !set_dropped) begin
        // the entry is proc_ptr when idle, or the next one after the last antenna
        logic [3:0] entry;
        entry      = running ? nentry : pentry;
        running    <= 1'b1;
        antenna    <= 4'd0;
        run_entry  <= entry;
        run_buffer <= q_buffer[entry];
        run_zero   <= q_zero[entry];
        run_broken <= q_broken[entry];
        run_group  <= q_index[entry];
        run_slot   <= q_slot[entry];
      end
    end
  end

  // The RAMs are read one cycle after the issue, from the issue registers, so their
  // addresses do not depend on the start decision.
  logic       issue_buffer;
  logic [3:0] issue_entry;
  logic [3:0] issue_antenna;

  always_ff @(posedge clk) begin
    issue_buffer      <= run_buffer;
    issue_entry       <= run_entry;
    issue_antenna     <= antenna;
    read_buffer_copy  <= {6{run_buffer}};
    read_antenna_copy <= {6{antenna}};
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && (read_buffer_copy != {6{issue_buffer}} || read_antenna_copy != {6{issue_antenna}}))
      $fatal(1, "mac_detector: a cache read address copy differs from the issue registers");
`endif
  logic [11:0] words;
  assign words = ring_words(issue_antenna);
  for (genvar j = 0; j < 3; j++) begin : g_raddr
    assign ring_raddr[j] = {issue_entry, words[4*j +: 4]};
  end

  logic        ram_valid, ram_first, ram_last, ram_zero, ram_broken;
  logic [1:0]  ram_rot;
  logic [11:0] ram_group;
  logic [4:0]  ram_slot;

  always_ff @(posedge clk) begin
    ram_valid <= issue_valid && !rst;
    ram_first <= issue_first;
    ram_last  <= issue_last;
    ram_zero  <= issue_zero;
    ram_broken <= issue_broken;
    ram_rot   <= issue_rot;
    ram_group <= issue_group;
    ram_slot  <= issue_slot;
  end

  // RAM OUTPUT REGISTERS
  // The block RAM's clock-to-output delay is 4.9 ns, so its data and the cache's go into
  // plain registers before any selection.
  logic         rq_valid, rq_first, rq_last, rq_zero, rq_broken;
  logic [1:0]   rq_rot;
  logic [11:0]  rq_group;
  logic [4:0]   rq_slot;
  logic [71:0]  rq_ring;
  logic [203:0] rq_w0, rq_w1;
  logic [5:0]   rq_lane1;

  always_ff @(posedge clk) begin
    rq_valid <= ram_valid && !rst;
    rq_first <= ram_first;
    rq_last  <= ram_last;
    rq_zero  <= ram_zero;
    rq_broken <= ram_broken;
    rq_rot   <= ram_rot;
    rq_group <= ram_group;
    rq_slot  <= ram_slot;
    rq_ring  <= ring_q;
    rq_w0    <= cache_q0;
    rq_w1    <= cache_q1;
    rq_lane1 <= cache_lane1;
  end

  // RAM OUTPUTS
  // Subcarriers and lanes are selected and pre-added here, so the multipliers' input
  // registers take their operands straight from flip-flops.
  logic        rd_valid, rd_first, rd_last, rd_broken;
  logic [11:0] rd_group;
  logic [4:0]  rd_slot;
  logic signed [11:0] y_i [3];
  logic signed [12:0] y_d [3], y_s [3];
  logic signed [16:0] w_i [6], w_q [6];
  logic signed [17:0] w_s [6];

  always_ff @(posedge clk) begin
    rd_valid <= rq_valid && !rst;
    rd_first <= rq_first;
    rd_last  <= rq_last;
    rd_broken <= rq_broken;
    rd_group <= rq_group;
    rd_slot  <= rq_slot;
  end

  always_ff @(posedge clk) begin
    logic [23:0] sample [3];
    logic [33:0] weight;

    // subcarrier sc is in bank (sc + k) mod 3
    case (rq_rot)
      2'd0:    begin sample[0] = rq_ring[23:0];  sample[1] = rq_ring[47:24]; sample[2] = rq_ring[71:48]; end
      2'd1:    begin sample[0] = rq_ring[47:24]; sample[1] = rq_ring[71:48]; sample[2] = rq_ring[23:0];  end
      default: begin sample[0] = rq_ring[71:48]; sample[1] = rq_ring[23:0];  sample[2] = rq_ring[47:24]; end
    endcase
    for (int sc = 0; sc < 3; sc++) begin
      y_i[sc] <= sample[sc][23:12];
      y_d[sc] <= 13'(signed'(sample[sc][11:0])) - 13'(signed'(sample[sc][23:12]));
      y_s[sc] <= 13'(signed'(sample[sc][23:12])) + 13'(signed'(sample[sc][11:0]));
    end

    for (int u = 0; u < 6; u++) begin
      weight = rq_zero ? 34'd0 : rq_lane1[u] ? rq_w1[34*u +: 34] : rq_w0[34*u +: 34];
      w_i[u] <= weight[33:17];
      w_q[u] <= weight[16:0];
      w_s[u] <= 18'(signed'(weight[33:17])) + 18'(signed'(weight[16:0]));
    end
  end

  // OPERANDS
  logic              op_valid, op_first, op_last, op_broken;
  logic [11:0]       op_group;
  logic [4:0]        op_slot;

  always_ff @(posedge clk) begin
    op_valid <= rd_valid && !rst;
    op_first <= rd_first;
    op_last  <= rd_last;
    op_broken <= rd_broken;
    op_group <= rd_group;
    op_slot  <= rd_slot;
  end

  // PRODUCTS
  // Three multipliers a MAC: k1 = yI (wI + wQ), k2 = wI (yQ - yI), k3 = wQ (yI + yQ).
  // The pre-added weight fits 18 bits because W is 17-bit. Products come two cycles after
  // the operands.
  logic               mul_valid, mul_first, mul_last, mul_broken;
  logic [11:0]        mul_group;
  logic [4:0]         mul_slot;
  logic signed [29:0] k1 [18], k2 [18], k3 [18];

  always_ff @(posedge clk) begin
    mul_valid <= op_valid && !rst;
    mul_first <= op_first;
    mul_last  <= op_last;
    mul_broken <= op_broken;
    mul_group <= op_group;
    mul_slot  <= op_slot;
  end

  for (genvar sc = 0; sc < 3; sc++) begin : g_sub
    for (genvar u = 0; u < 6; u++) begin : g_user
      /* verilator lint_off UNUSEDSIGNAL */
      logic signed [35:0] p1, p2, p3;     // the products have at most 30 significant bits
      /* verilator lint_on UNUSEDSIGNAL */
      mac_mult u_k1 (.clk(clk), .a(18'(y_i[sc])), .b(w_s[u]),       .p(p1));
      mac_mult u_k2 (.clk(clk), .a(18'(w_i[u])),  .b(18'(y_d[sc])), .p(p2));
      mac_mult u_k3 (.clk(clk), .a(18'(w_q[u])),  .b(18'(y_s[sc])), .p(p3));
      assign k1[6*sc + u] = 30'(p1);
      assign k2[6*sc + u] = 30'(p2);
      assign k3[6*sc + u] = 30'(p3);
    end
  end

  // ACCUMULATORS
  // acc1 starts at 2^15, the rounding half of the soft output, and carries it into both parts.
  logic               acc_done, acc_broken;
  logic [11:0]        acc_group;
  logic [4:0]         acc_slot;
  logic signed [33:0] acc1 [18], acc2 [18], acc3 [18];

  always_ff @(posedge clk) begin
    acc_done <= mul_valid && mul_last && !rst;
    if (mul_valid && mul_last) begin
      acc_group  <= mul_group;
      acc_slot   <= mul_slot;
      acc_broken <= mul_broken;
    end
    for (int i = 0; i < 18; i++) begin
      if (mul_valid) begin
        acc1[i] <= (mul_first ? 34'sd32768 : acc1[i]) + 34'(k1[i]);
        acc2[i] <= (mul_first ? 34'sd0 : acc2[i]) + 34'(k2[i]);
        acc3[i] <= (mul_first ? 34'sd0 : acc3[i]) + 34'(k3[i]);
      end
    end
  end

  // COMBINE
  logic               sum_done, sum_broken;
  logic [11:0]        sum_group;
  logic [4:0]         sum_slot;
  logic signed [33:0] sum_i [18], sum_q [18];

  always_ff @(posedge clk) begin
    sum_done <= acc_done && !rst;
    if (acc_done) begin
      sum_group  <= acc_group;
      sum_slot   <= acc_slot;
      sum_broken <= acc_broken;
      for (int i = 0; i < 18; i++) begin
        sum_i[i] <= acc1[i] - acc3[i];
        sum_q[i] <= acc1[i] + acc2[i];
      end
    end
  end

  // SOFT OUTPUT
  function automatic logic [7:0] soft_round(input logic signed [17:0] top);
    if (top > 18'sd127)       return 8'h7F;
    else if (top < -18'sd128) return 8'h80;
    else                      return top[7:0];
  endfunction

  logic [95:0] hold [3];
  logic [1:0]  out_count;
  logic [13:0] out_base;
  logic [4:0]  out_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      soft_valid <= 1'b0;
      out_count  <= '0;
    end else begin
      soft_valid <= !sum_done && out_count != 2'd0;
      if (sum_done)
        out_count <= sum_broken ? 2'd0 : 2'd3;
      else if (out_count != 2'd0)
        out_count <= out_count - 2'd1;
    end
  end

  // Words without reset, so the unit reset reaches none of their enables. In a reset
  // they can still load while soft_valid is low.
  always_ff @(posedge clk) begin
    if (sum_done) begin
      for (int sc = 0; sc < 3; sc++) begin
        for (int u = 0; u < 6; u++) begin
          hold[sc][16*u +: 16] <= {soft_round(sum_i[6*sc + u][33:16]), soft_round(sum_q[6*sc + u][33:16])};
        end
      end
      out_base <= (14'(sum_group) << 1) + 14'(sum_group);
      out_slot <= sum_slot;
    end else if (out_count != 2'd0) begin
      soft_data <= hold[3 - int'(out_count)];
      soft_vec  <= out_base + 14'(3 - int'(out_count));
      soft_slot <= out_slot;
    end
  end

endmodule
