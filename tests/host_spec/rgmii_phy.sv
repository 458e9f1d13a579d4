`timescale 1ps / 1fs

module rgmii_phy (
    output logic       rxc,
    output logic       rx_ctl,
    output logic [3:0] rxd,
    input  logic       txc,
    input  logic       tx_ctl,
    input  logic [3:0] txd
);

  import eth_frames::*;

  // RECEIVE CLOCK
  // RXC comes 2 ns after the data changes (RGMII-ID), and its period can drift
  // against sys_clk.
  realtime half_period = 4000.0;

  initial begin
    rxc = 1'b0;
    forever #(half_period) rxc = ~rxc;
  end

  // TRANSMIT TO THE CARD
  // Each entry is one byte time: {RX_DV, RX_ER, byte}.
  logic [9:0] line_queue[$];
  logic [9:0] on_line = '0;
  realtime    last_end = 0;

  initial begin
    rx_ctl = 1'b0;
    rxd    = 4'h0;
  end

  always @(negedge rxc) begin
    on_line = line_queue.size() != 0 ? line_queue.pop_front() : 10'h000;
    if (on_line[9]) last_end = $realtime + 2 * half_period;
    #(half_period - 2000.0);
    rx_ctl = on_line[9];
    rxd    = on_line[3:0];
  end

  always @(posedge rxc) begin
    #(half_period - 2000.0);
    rx_ctl = on_line[9] ^ on_line[8];
    rxd    = on_line[7:4];
  end

  // Queues the preamble, SFD and frame and returns after the frame and a gap of
  // gap_bytes idle cycles. error_at marks one byte with RX_ER, and cut_at drops
  // RX_DV from that byte of the frame on.
  task automatic send(input octets_t frame, input int gap_bytes = 12, input int error_at = -1,
                      input int cut_at = -1);
    repeat (7) line_queue.push_back({2'b10, 8'h55});
    line_queue.push_back({2'b10, 8'hD5});
    foreach (frame[i]) begin
      if (cut_at >= 0 && i >= cut_at) break;
      line_queue.push_back({1'b1, i == error_at, frame[i]});
    end
    repeat (gap_bytes) line_queue.push_back(10'h000);
    while (line_queue.size() != 0) @(negedge rxc);
    @(negedge rxc);
  endtask

  // RECEIVE FROM THE CARD
  // The card's TXC is centred in its data eye, so both edges sample directly.
  card_frame received[$];
  card_frame current;
  logic [4:0] rise_half;
  int         idle_cycles = 1000;
  int         min_gap = 1000;
  int         frames_seen = 0;
  int         gap_violations = 0;

  always @(posedge txc) rise_half = {tx_ctl, txd};

  always @(negedge txc) begin
    logic       enable, error;
    logic [7:0] data;
    enable = rise_half[4];
    error  = rise_half[4] ^ tx_ctl;
    data   = {txd, rise_half[3:0]};
    if (enable) begin
      if (current == null) begin
        current = new();
        current.start_time = $realtime;
        if (frames_seen > 0 && idle_cycles < min_gap) min_gap = idle_cycles;
        if (frames_seen > 0 && idle_cycles < 12) gap_violations++;
      end
      if (error) current.error_seen = 1'b1;
      if (!current.sfd_seen) begin
        if (data == 8'hD5) current.sfd_seen = 1'b1;
        else if (data == 8'h55) current.preamble_bytes++;
        else current.error_seen = 1'b1;
      end else begin
        current.bytes.push_back(data);
      end
      idle_cycles = 0;
    end else begin
      if (current != null) begin
        current.end_time = $realtime;
        received.push_back(current);
        frames_seen++;
        current = null;
      end
      if (error) gap_violations++;
      idle_cycles++;
    end
  end

endmodule
