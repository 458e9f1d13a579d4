// Radio receive link: 14 lanes, header field F, antenna sample alignment and crossing to core_clk.
module rx_link #(
    parameter int LANES      = 14,
    parameter int FIFO_DEPTH = 32
) (
    input  logic                 rx_sclk,
    input  logic                 rx_rst,
    input  logic [LANES:0]       rx_rst_front,   // copies of rx_rst for the lane front

    // LANE WRAPPERS
    input  logic [4*LANES-1:0]   lane_q,
    output logic [LANES-1:0]     lane_alignwd,
    output logic [LANES-1:0]     lane_delay_loadn,
    output logic [LANES-1:0]     lane_delay_move,
    output logic [LANES-1:0]     lane_delay_direction,
    input  logic [LANES-1:0]     lane_delay_cflag,

    // STATUS ON RX_SCLK
    output logic                 rx_lock,
    output logic                 far_lock,
    output logic                 far_lock_stable,   // LOCK seen in 64 consecutive headers
    output logic                 far_train,
    output logic                 far_mute,
    output logic [1:0]           rf_epoch,
    output logic                 rf_relock,
    output logic [1:0]           cal_echo,
    output logic [4:0]           last_slot,
    output logic [11:0]          last_block,
    output logic [15:0]          crc_errors,
    output logic [15:0]          lock_losses,
    output logic [15:0]          fifo_drops,
    output logic [3:0]           train_step,
    output logic [7*LANES-1:0]   lane_tap,
    output logic [2*LANES-1:0]   lane_slip,
    output logic [2*LANES-1:0]   lane_word_delay,
    output logic [LANES-1:0]     lane_at_end,

    // SAMPLE STREAM ON CORE_CLK
    input  logic                 core_clk,
    input  logic                 core_rst,
    input  logic [39:0]          sched_type,
    output logic                 smp_valid,
    output logic [71:0]          smp_data,
    output logic [17:0]          smp_index,
    output logic [4:0]           smp_slot,
    output logic [1:0]           smp_type,
    output logic                 core_rf_relock
);

  localparam int PAYLOAD = 60 * LANES;
  localparam int GROUPS  = (LANES + 1) / 2;    // payload groups of two lanes

  // LANES
  logic [4*LANES-1:0] lane_nibble;
  logic               header, lock_lost;

  lane_front #(.LANES(LANES)) u_front (
      .clk                 (rx_sclk),
      .rst                 (rx_rst_front),
      .lane_q              (lane_q),
      .lane_alignwd        (lane_alignwd),
      .lane_delay_loadn    (lane_delay_loadn),
      .lane_delay_move     (lane_delay_move),
      .lane_delay_direction(lane_delay_direction),
      .lane_delay_cflag    (lane_delay_cflag),
      .lane_nibble         (lane_nibble),
      .header              (header),
      .lock                (rx_lock),
      .lock_lost           (lock_lost),
      .train_step          (train_step),
      .lane_tap            (lane_tap),
      .lane_slip           (lane_slip),
      .lane_word_delay     (lane_word_delay),
      .lane_at_end         (lane_at_end)
  );

  // BLOCK CAPTURE
  // Lane words shift in most significant nibble first, so after the last nibble each
  // register holds payload bits 59:0 of its lane. A block is taken only between two
  // good syncs, because the payload itself carries no check.
  logic [PAYLOAD-1:0] lane_words, payload, payload_shifted;
  logic [2*LANES-1:0] field_bits, field;
  logic               field_sync, block_sync;
  logic               sync_now;

  always_comb begin
    sync_now = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      if (lane_nibble[4*lane+3 -: 2] != 2'b10) sync_now = 1'b0;
  end

  // Each lane also keeps the nibble that left its word a cycle ago, so the words of the
  // header cycle are still whole one cycle later.
  logic [4*LANES-1:0] lane_spill;
  logic [PAYLOAD-1:0] header_words;

  always_ff @(posedge rx_sclk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_words[60*lane +: 60] <= {lane_words[60*lane +: 56], lane_nibble[4*lane +: 4]};
      lane_spill[4*lane +: 4]   <= lane_words[60*lane+56 +: 4];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      header_words[60*lane +: 60] = {lane_spill[4*lane +: 4], lane_words[60*lane+4 +: 56]};
  end

  // READOUT
  logic [3:0]  readout;        // triple number + 1, 0 when idle
  logic        reading;
  logic        block_loaded, block_checked;   // header pipeline steps

  // PAYLOAD REGISTER
  // The load and shift strobes are registered once per group of two lanes, so that neither
  // header nor reading drives all 840 bits. The load therefore comes a cycle after the
  // header, from header_words, and in that cycle triple is taken from header_words. A shift
  // that falls in the same cycle is owed: ahead is set and triple is read 72 bits higher
  // until the next load. The copies' nets are marked keep, because the LUT mapper renames
  // the outputs of flip-flops with an asynchronous reset and the synthesis check would then
  // not find them.
  (* keep *) logic [GROUPS-1:0] load_copy, shift_copy;
  (* keep *) logic              triple_load_copy;
  logic                         ahead;
  logic              reading_next;

  assign reading_next = block_checked || (readout != 4'd0 && readout != 4'd12);

  always_ff @(posedge rx_sclk or posedge rx_rst) begin
    if (rx_rst) begin
      load_copy        <= '0;
      shift_copy       <= '0;
      triple_load_copy <= 1'b0;
      ahead            <= 1'b0;
    end else begin
      load_copy        <= {GROUPS{header}};
      shift_copy       <= {GROUPS{reading_next}};
      triple_load_copy <= header;
      if (triple_load_copy) ahead <= reading;
    end
  end

  assign payload_shifted = payload >> 72;

  for (genvar group = 0; group < GROUPS; group++) begin : g_payload
    localparam int LOW   = 120 * group;
    localparam int WIDTH = (LOW + 120 > PAYLOAD) ? PAYLOAD - LOW : 120;

    always_ff @(posedge rx_sclk) begin
      if (load_copy[group]) payload[LOW +: WIDTH] <= header_words[LOW +: WIDTH];
      else if (shift_copy[group]) payload[LOW +: WIDTH] <= payload_shifted[LOW +: WIDTH];
    end
  end

  always_ff @(posedge rx_sclk or posedge rx_rst) begin
    if (rx_rst) begin
      field_bits   <= '0;
      field_sync   <= 1'b0;
      field        <= '0;
      block_sync   <= 1'b0;
      block_loaded <= 1'b0;
    end else begin
      block_loaded <= header;
      if (header) begin
        for (int lane = 0; lane < LANES; lane++) field_bits[2*lane +: 2] <= lane_nibble[4*lane +: 2];
        field_sync <= sync_now;
        field      <= field_bits;
        block_sync <= field_sync && sync_now;
      end
    end
  end

  // HEADER CHECK
  function automatic logic [3:0] crc4(input logic [23:0] bits);
    logic [3:0] crc;
    logic       feedback;
    crc = '0;
    for (int i = 23; i >= 0; i--) begin
      feedback = crc[3] ^ bits[i];
      crc      = {crc[2:0], 1'b0} ^ (feedback ? 4'b0011 : 4'b0000);
    end
    return crc;
  endfunction

  logic [11:0] block_index;
  logic [4:0]  slot_index;
  logic        block_good, header_ok, header_bad, range_ok, training;
  logic [3:0]  crc_value;
  logic        have_previous;
  logic [11:0] previous_block;
  logic [4:0]  previous_slot;
  logic        carry_ok;
  logic        block_scaled;
  logic [17:0] times34, times35;
  logic [4:0]  digit_sum;
  logic [1:0]  residue;

  assign block_index = field[11:0];
  assign slot_index  = field[16:12];

  // The first sample of block k is 35k, and 35k mod 3 = 2k mod 3. Since 4 = 1 mod 3,
  // the base-4 digits of k sum to k mod 3.
  function automatic logic [1:0] double_mod3(input logic [4:0] sum);
    logic [1:0] remainder;
    case (sum)
      5'd0, 5'd3, 5'd6, 5'd9, 5'd12, 5'd15, 5'd18: remainder = 2'd0;
      5'd1, 5'd4, 5'd7, 5'd10, 5'd13, 5'd16:       remainder = 2'd2;
      default:                                      remainder = 2'd1;
    endcase
    return remainder;
  endfunction

  // HEADER PIPELINE
  always_ff @(posedge rx_sclk or posedge rx_rst) begin
    if (rx_rst) begin
      block_scaled   <= 1'b0;
      block_checked  <= 1'b0;
      block_good     <= 1'b0;
      header_bad     <= 1'b0;
      header_ok      <= 1'b0;
      crc_value      <= '0;
      range_ok       <= 1'b0;
      training       <= 1'b0;
      have_previous  <= 1'b0;
      previous_block <= '0;
      previous_slot  <= '0;
      carry_ok       <= 1'b0;
      times34        <= '0;
      times35        <= '0;
      digit_sum      <= '0;
      residue        <= '0;
    end else begin
      block_scaled  <= block_loaded;
      block_checked <= block_scaled;

      if (block_loaded) begin
        crc_value  <= crc4(field[23:0]);
        range_ok   <= block_index < 12'd3840 && slot_index < 5'd20;
        training   <= field[17];
        times34    <= {1'b0, block_index, 5'd0} + {5'd0, block_index, 1'b0};
        digit_sum  <= 5'(block_index[1:0]) + 5'(block_index[3:2]) + 5'(block_index[5:4])
                    + 5'(block_index[7:6]) + 5'(block_index[9:8]) + 5'(block_index[11:10]);
        carry_ok   <= have_previous
                      && (previous_block == 12'd3839
                          ? block_index == 12'd0
                            && slot_index == (previous_slot == 5'd19 ? 5'd0 : previous_slot + 5'd1)
                          : block_index == previous_block + 12'd1 && slot_index == previous_slot);
      end

      if (block_scaled) begin
        header_ok <= crc_value == field[27:24] && range_ok;
        times35   <= times34 + 18'(block_index);
        residue <= double_mod3(digit_sum);
      end

      if (block_checked) begin
        block_good <= rx_lock && block_sync && header_ok;
        header_bad <= !header_ok;
      end

      if (readout == 4'd1) begin
        have_previous  <= block_good && !training;
        previous_block <= block_index;
        previous_slot  <= slot_index;
      end
    end
  end

  // STATUS FROM GOOD HEADERS
  logic       epoch_seen;
  logic [5:0] far_lock_run;

  always_ff @(posedge rx_sclk or posedge rx_rst) begin
    if (rx_rst) begin
      far_lock        <= 1'b0;
      far_lock_stable <= 1'b0;
      far_lock_run    <= '0;
      far_train       <= 1'b1;
      far_mute        <= 1'b1;
      rf_epoch        <= '0;
      rf_relock       <= 1'b0;
      epoch_seen      <= 1'b0;
      cal_echo        <= '0;
      last_slot       <= '0;
      last_block      <= '0;
      crc_errors      <= '0;
      lock_losses     <= '0;
    end else begin
      rf_relock <= 1'b0;
      if (!rx_lock) begin
        far_lock        <= 1'b0;
        far_lock_stable <= 1'b0;
        far_lock_run    <= '0;
      end

      if (readout == 4'd1 && block_good) begin
        far_lock   <= field[18];
        far_train  <= field[17];
        far_mute   <= field[19];
        cal_echo   <= field[23:22];
        rf_epoch   <= field[21:20];
        last_slot  <= slot_index;
        last_block <= block_index;
        epoch_seen <= 1'b1;
        // the first epoch after a reset counts as a relock, since an earlier change may be unseen
        if (!epoch_seen || field[21:20] != rf_epoch) rf_relock <= 1'b1;
        if (!field[18]) begin
          far_lock_run    <= '0;
          far_lock_stable <= 1'b0;
        end else if (far_lock_run == 6'd63) begin
          far_lock_stable <= 1'b1;
        end else begin
          far_lock_run <= far_lock_run + 6'd1;
        end
      end

      if (readout == 4'd1 && rx_lock && block_sync && header_bad && crc_errors != 16'hFFFF)
        crc_errors <= crc_errors + 16'd1;
      if (lock_lost && lock_losses != 16'hFFFF) lock_losses <= lock_losses + 16'd1;
    end
  end

  // SAMPLE REPACK
  // Twelve triples leave each block, the last holding samples 33 and 34 only. Up to
  // two samples wait in the queue for the next block, so every word starts at a
  // position that is a multiple of 3. A word is written only if all three samples
  // came from good, consecutive blocks.
  logic [1:0]  queued;
  logic [23:0] queue0, queue1;
  logic [71:0] triple, word;
  logic        emit, word_valid;
  logic [17:0] word_index;
  logic        first_triple, last_triple;

  assign triple = triple_load_copy ? header_words[71:0] : ahead ? payload[143:72] : payload[71:0];

  assign word = queued == 2'd0 ? triple
              : queued == 2'd1 ? {triple[47:0], queue0}
              : {triple[23:0], queue1, queue0};
  assign emit       = reading && !(queued == 2'd0 && last_triple);
  assign word_valid = emit && block_good && !training
                      && (!first_triple || queued == 2'd0 || carry_ok);

  always_ff @(posedge rx_sclk or posedge rx_rst) begin
    if (rx_rst) begin
      readout      <= '0;
      reading      <= 1'b0;
      first_triple <= 1'b0;
      last_triple  <= 1'b0;
      queued       <= '0;
      queue0     <= '0;
      queue1     <= '0;
      word_index <= '0;
    end else begin
      if (block_checked) readout <= 4'd1;
      else if (readout == 4'd12) readout <= 4'd0;
      else if (readout != 4'd0) readout <= readout + 4'd1;
      reading      <= reading_next;
      first_triple <= block_checked;
      last_triple  <= readout == 4'd11;

      if (block_checked) begin
        queued <= residue;
      end else if (reading) begin
        case (queued)
          2'd0: if (last_triple) begin
            queue0 <= triple[23:0];
            queue1 <= triple[47:24];
            queued <= 2'd2;
          end
          2'd1: begin
            queue0 <= triple[71:48];
            if (last_triple) queued <= 2'd0;
          end
          default: begin
            queue0 <= triple[47:24];
            queue1 <= triple[71:48];
            if (last_triple) queued <= 2'd1;
          end
        endcase
      end

      if (block_checked) word_index <= times35 - 18'(residue);
      else if (reading) word_index <= word_index + 18'd3;
    end
  end

  // CROSSING TO CORE_CLK
  logic        fifo_empty, fifo_valid, fifo_drop, fifo_write;
  logic [94:0] fifo_in, fifo_out;

  always_ff @(posedge rx_sclk or posedge rx_rst) begin
    if (rx_rst) begin
      fifo_write <= 1'b0;
      fifo_in    <= '0;
    end else begin
      fifo_write <= word_valid;
      fifo_in    <= {slot_index, word_index, word};
    end
  end

  // unused FIFO levels and busy flag
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(95), .DEPTH(FIFO_DEPTH)) u_fifo (
      .wr_clk  (rx_sclk),
      .wr_rst  (rx_rst),
      .wr_en   (fifo_write),
      .wr_data (fifo_in),
      .wr_full (),
      .wr_drop (fifo_drop),
      .wr_level(),
      .rd_clk  (core_clk),
      .rd_rst  (core_rst),
      .rd_en   (!fifo_empty),
      .rd_empty(fifo_empty),
      .rd_valid(fifo_valid),
      .rd_data (fifo_out),
      .rd_level()
  );

  always_ff @(posedge rx_sclk or posedge rx_rst) begin
    if (rx_rst) fifo_drops <= '0;
    else if (fifo_drop && fifo_drops != 16'hFFFF) fifo_drops <= fifo_drops + 16'd1;
  end

  // SAMPLE STREAM
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      smp_valid <= 1'b0;
      smp_data  <= '0;
      smp_index <= '0;
      smp_slot  <= '0;
      smp_type  <= '0;
    end else begin
      smp_valid <= fifo_valid;
      smp_data  <= fifo_out[71:0];
      smp_index <= fifo_out[89:72];
      smp_slot  <= fifo_out[94:90];
      smp_type  <= sched_type[2*fifo_out[94:90] +: 2];
    end
  end

  pulse_sync u_relock (
      .src_clk  (rx_sclk),
      .src_rst  (rx_rst),
      .src_pulse(rf_relock),
      .src_busy (),
      .dst_clk  (core_clk),
      .dst_rst  (core_rst),
      .dst_pulse(core_rf_relock)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
