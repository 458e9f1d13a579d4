// User down receive link: 2 lanes, header field D, QAM index windows and release to the precoder.
module dn_rx #(
    parameter int LANES      = 2,
    parameter int FIFO_DEPTH = 512,
    parameter int SLOTS      = 20         // slots a frame
) (
    input  logic                 dn_sclk,
    input  logic                 dn_rst,
    input  logic [LANES:0]       dn_rst_front,   // copies of dn_rst for the lane front

    // LANE WRAPPERS
    input  logic [4*LANES-1:0]   lane_q,
    output logic [LANES-1:0]     lane_alignwd,
    output logic [LANES-1:0]     lane_delay_loadn,
    output logic [LANES-1:0]     lane_delay_move,
    output logic [LANES-1:0]     lane_delay_direction,
    input  logic [LANES-1:0]     lane_delay_cflag,

    // STATUS ON DN_SCLK
    output logic                 dn_lock,
    output logic                 far_lock,
    output logic                 far_lock_stable,   // LOCK seen in 64 consecutive headers
    output logic                 far_train,
    output logic                 window_open,
    output logic [15:0]          parity_errors,
    output logic [15:0]          lost_blocks,
    output logic [15:0]          windows,
    output logic [15:0]          windows_cut,
    output logic [15:0]          lock_losses,
    output logic [15:0]          fifo_drops,
    output logic [3:0]           train_step,
    output logic [7*LANES-1:0]   lane_tap,
    output logic [2*LANES-1:0]   lane_slip,
    output logic [2*LANES-1:0]   lane_word_delay,
    output logic [LANES-1:0]     lane_at_end,

    // QAM STREAM ON CORE_CLK
    input  logic                 core_clk,
    input  logic                 core_rst,
    input  logic [39:0]          sched_type,
    input  logic                 pre_slot_start_early,   // pre_slot_start one cycle ahead
    input  logic [4:0]           pre_slot,
    output logic                 qam_valid,
    output logic [47:0]          qam_data,
    output logic [5:0]           qam_zero,
    output logic [13:0]          qam_vec,
    output logic [4:0]           qam_slot,
    output logic [15:0]          missing_vectors,
    output logic [15:0]          late_vectors,
    output logic [15:0]          unmatched_slots
);

  // LANES
  logic [4*LANES-1:0] lane_nibble;
  logic               header, lock_lost;

  lane_front #(.LANES(LANES)) u_front (
      .clk                 (dn_sclk),
      .rst                 (dn_rst_front),
      .lane_q              (lane_q),
      .lane_alignwd        (lane_alignwd),
      .lane_delay_loadn    (lane_delay_loadn),
      .lane_delay_move     (lane_delay_move),
      .lane_delay_direction(lane_delay_direction),
      .lane_delay_cflag    (lane_delay_cflag),
      .lane_nibble         (lane_nibble),
      .header              (header),
      .lock                (dn_lock),
      .lock_lost           (lock_lost),
      .train_step          (train_step),
      .lane_tap            (lane_tap),
      .lane_slip           (lane_slip),
      .lane_word_delay     (lane_word_delay),
      .lane_at_end         (lane_at_end)
  );

  // BLOCK CAPTURE
  logic [60*LANES-1:0] lane_words, payload;
  logic [3:0]          field_next, field;
  logic                sync_next, block_sync, block_loaded;
  logic                sync_now;
  logic                field_parity_ok, field_start, field_end;   // of field, loaded with it
  logic                payload_slot_ok;                           // payload[4:0] < SLOTS

  localparam logic [1:0] TYPE_IDLE = 2'd0, TYPE_START = 2'd2, TYPE_TRAIN = 2'd3;

  // A block is taken only between two good syncs, because the payload carries no check.
  assign sync_now = lane_nibble[3:2] == 2'b10 && lane_nibble[7:6] == 2'b10;

  always_ff @(posedge dn_sclk) begin
    for (int lane = 0; lane < LANES; lane++)
      lane_words[60*lane +: 60] <= {lane_words[60*lane +: 56], lane_nibble[4*lane +: 4]};
    if (header) begin
      payload         <= lane_words;
      payload_slot_ok <= lane_words[4:0] < 5'(SLOTS);
    end
  end

  always_ff @(posedge dn_sclk or posedge dn_rst) begin
    if (dn_rst) begin
      field_next      <= '0;
      sync_next       <= 1'b0;
      field           <= '0;
      field_parity_ok <= 1'b1;
      field_start     <= 1'b0;
      field_end       <= 1'b1;
      block_sync      <= 1'b0;
      block_loaded    <= 1'b0;
    end else begin
      block_loaded <= header;
      if (header) begin
        field_next      <= {lane_nibble[5:4], lane_nibble[1:0]};
        sync_next       <= sync_now;
        field           <= field_next;
        field_parity_ok <= field_next[3] == ^field_next[2:0];
        field_start     <= field_next[1:0] == TYPE_START;
        field_end       <= field_next[1:0] == TYPE_IDLE || field_next[1:0] == TYPE_TRAIN;
        block_sync      <= sync_next && sync_now;
      end
    end
  end

  // WINDOW
  // Blocks are counted from the window start whatever their state, so a lost block
  // still takes its place.
  logic        block_ok, parity_ok;
  logic [1:0]  block_type;
  logic [11:0] block_count;
  logic        count_first, count_eighth;   // block_count == 1, block_count[2:0] == 7
  logic        window_seq;
  logic [4:0]  window_slot [2];
  logic [1:0]  window_slot_known;
  logic [5:0]  far_lock_run;

  // The field's parity and type and the block count's positions are registered with them,
  // so the window slot's enable is three LUTs from its flip-flops.
  assign parity_ok  = field_parity_ok;
  assign block_ok   = dn_lock && block_sync && parity_ok;
  assign block_type = field[1:0];

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge dn_sclk)
    if (!dn_rst && block_loaded
        && (field_parity_ok != (field[3] == ^field[2:0]) || field_start != (block_type == TYPE_START)
            || field_end != (block_type == TYPE_IDLE || block_type == TYPE_TRAIN)
            || payload_slot_ok != (payload[4:0] < 5'(SLOTS)) || count_first != (block_count == 12'd1)
            || count_eighth != (block_count[2:0] == 3'd7)))
      $fatal(1, "dn_rx: a registered field or count flag disagrees with its register");
  /* verilator lint_on SYNCASYNCNET */
`endif

  // data blocks of the window, in order
  logic       data_block, data_good;

  always_ff @(posedge dn_sclk or posedge dn_rst) begin
    if (dn_rst) begin
      window_open       <= 1'b0;
      block_count       <= '0;
      count_first       <= 1'b0;
      count_eighth      <= 1'b0;
      window_seq        <= 1'b0;
      window_slot[0]    <= '0;
      window_slot[1]    <= '0;
      window_slot_known <= '0;
      data_block        <= 1'b0;
      data_good         <= 1'b0;
      far_lock          <= 1'b0;
      far_lock_stable   <= 1'b0;
      far_lock_run      <= '0;
      far_train         <= 1'b1;
      parity_errors     <= '0;
      lost_blocks       <= '0;
      windows           <= '0;
      windows_cut       <= '0;
      lock_losses       <= '0;
    end else begin
      data_block <= 1'b0;

      if (block_loaded) begin
        if (block_ok && field_start) begin
          if (window_open && windows_cut != 16'hFFFF) windows_cut <= windows_cut + 16'd1;
          if (windows != 16'hFFFF) windows <= windows + 16'd1;
          window_open                    <= 1'b1;
          block_count                    <= 12'd1;
          count_first                    <= 1'b1;
          count_eighth                   <= 1'b0;
          window_seq                     <= !window_seq;
          window_slot_known[!window_seq] <= 1'b0;
          data_block                     <= 1'b1;
          data_good                      <= 1'b1;
        end else if (window_open) begin
          if (block_ok && field_end) begin
            window_open <= 1'b0;
            if (windows_cut != 16'hFFFF) windows_cut <= windows_cut + 16'd1;
          end else begin
            block_count  <= block_count + 12'd1;
            count_first  <= 1'b0;
            count_eighth <= block_count[2:0] == 3'd6;
            if (block_count == 12'd3839) window_open <= 1'b0;
            if (count_eighth) begin
              if (block_ok && !window_slot_known[window_seq] && payload_slot_ok) begin
                window_slot[window_seq]       <= payload[4:0];
                window_slot_known[window_seq] <= 1'b1;
              end
            end else begin
              data_block <= 1'b1;
              data_good  <= block_ok;
              if (!block_ok && lost_blocks != 16'hFFFF) lost_blocks <= lost_blocks + 16'd1;
            end
          end
        end

        if (dn_lock && block_sync && !parity_ok && parity_errors != 16'hFFFF)
          parity_errors <= parity_errors + 16'd1;

        if (block_ok) begin
          far_lock  <= field[2];
          far_train <= block_type == TYPE_TRAIN;
          if (!field[2]) begin
            far_lock_run    <= '0;
            far_lock_stable <= 1'b0;
          end else if (far_lock_run == 6'd63) begin
            far_lock_stable <= 1'b1;
          end else begin
            far_lock_run <= far_lock_run + 6'd1;
          end
        end
      end

      if (!dn_lock) begin
        window_open     <= 1'b0;
        far_lock        <= 1'b0;
        far_lock_stable <= 1'b0;
        far_lock_run    <= '0;
      end
      if (lock_lost && lock_losses != 16'hFFFF) lock_losses <= lock_losses + 16'd1;
    end
  end

  // VECTOR ASSEMBLY
  // Group g starts a vector when g is even, so an even block leaves users 0 to 2 of
  // its third vector waiting for the next data block.
  logic [119:0] indices;
  logic [23:0]  half_vector;
  logic         indices_lost, half_lost;
  logic         odd_group;
  logic [1:0]   emit_count;
  logic         vector_valid;
  logic [47:0]  vector_data;
  logic [1:0]   vector_zero;  // users 3 to 5, users 0 to 2
  logic [13:0]  vector_index;   // 0 to 8399 needs 14 bits

  always_ff @(posedge dn_sclk or posedge dn_rst) begin
    if (dn_rst) begin
      indices      <= '0;
      half_vector  <= '0;
      odd_group    <= 1'b0;
      emit_count   <= '0;
      vector_valid <= 1'b0;
      vector_data  <= '0;
      vector_index <= '0;
    end else begin
      vector_valid <= 1'b0;
      if (data_block) begin
        indices      <= data_good ? payload : '0;
        emit_count   <= 2'd3;
        if (count_first) begin
          odd_group    <= 1'b0;
          vector_index <= '0;
        end
      end else if (emit_count != 2'd0) begin
        emit_count   <= emit_count - 2'd1;
        vector_valid <= 1'b1;
        if (emit_count == 2'd3 && odd_group) begin
          vector_data <= {indices[23:0], half_vector};
          indices     <= indices >> 24;
        end else if (emit_count == 2'd1 && !odd_group) begin
          half_vector  <= indices[23:0];
          vector_valid <= 1'b0;
        end else begin
          vector_data <= indices[47:0];
          indices     <= indices >> 48;
        end
        if (emit_count == 2'd1) odd_group <= !odd_group;
      end
      if (vector_valid) vector_index <= vector_index + 14'd1;
    end
  end

  // The flags need no reset, because each is written before it is read.
  always_ff @(posedge dn_sclk) begin
    if (data_block) begin
      indices_lost <= !data_good;
    end else if (emit_count != 2'd0) begin
      if (emit_count == 2'd3 && odd_group) vector_zero <= {indices_lost, half_lost};
      else if (emit_count == 2'd1 && !odd_group) half_lost <= indices_lost;
      else vector_zero <= {2{indices_lost}};
    end
  end

  // CROSSING TO CORE_CLK
  logic        fifo_empty, fifo_read, fifo_valid, fifo_drop;
  logic [64:0] fifo_out;
  logic [11:0] slot_table, slot_table_core;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(65), .DEPTH(FIFO_DEPTH)) u_fifo (
      .wr_clk  (dn_sclk),
      .wr_rst  (dn_rst),
      .wr_en   (vector_valid),
      .wr_data ({window_seq, vector_index, vector_zero, vector_data}),
      .wr_full (),
      .wr_drop (fifo_drop),
      .wr_level(),
      .rd_clk  (core_clk),
      .rd_rst  (core_rst),
      .rd_en   (fifo_read),
      .rd_empty(fifo_empty),
      .rd_valid(fifo_valid),
      .rd_data (fifo_out),
      .rd_level()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge dn_sclk or posedge dn_rst) begin
    if (dn_rst) fifo_drops <= '0;
    else if (fifo_drop && fifo_drops != 16'hFFFF) fifo_drops <= fifo_drops + 16'd1;
  end

  // The table changes once a window, long before the release reads it, so each bit
  // is synchronized on its own.
  assign slot_table = {window_slot_known[1], window_slot[1], window_slot_known[0], window_slot[0]};

  sync_bit #(.WIDTH(12)) u_slot_table (
      .clk(core_clk), .rst(core_rst), .d(slot_table), .q(slot_table_core)
  );

  logic window_core;

  sync_bit u_window (.clk(core_clk), .rst(core_rst), .d(window_seq), .q(window_core));

  dn_rx_release u_release (
      .clk            (core_clk),
      .rst            (core_rst),
      .sched_type     (sched_type),
      .pre_slot_start_early(pre_slot_start_early),
      .pre_slot       (pre_slot),
      .slot_table     (slot_table_core),
      .writer_window  (window_core),
      .fifo_empty     (fifo_empty),
      .fifo_read      (fifo_read),
      .fifo_valid     (fifo_valid),
      .fifo_data      (fifo_out),
      .qam_valid      (qam_valid),
      .qam_data       (qam_data),
      .qam_zero       (qam_zero),
      .qam_vec        (qam_vec),
      .qam_slot       (qam_slot),
      .missing_vectors(missing_vectors),
      .late_vectors   (late_vectors),
      .unmatched_slots(unmatched_slots)
  );

endmodule
