module mac_store_model #(
  parameter bit ODD = 1'b0                // reads in odd cycles (precoder) or even (detector)
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         slot_start,
  input  logic [1:0]   pending,           // at the boundary: 0 or 1 take that set, 2 keep, 3 none
  output logic         set_valid,

  input  logic         req,
  input  logic [6:0]   block,
  output logic [1:0]   ld_valid,
  output logic [6:0]   ld_addr0,
  output logic [6:0]   ld_addr1,
  output logic [33:0]  ld_data0,
  output logic [33:0]  ld_data1,
  output logic [3:0]   ld_exp,
  output logic         ld_done,

  output int           req_errors,
  output int           loads,
  output int           longest
);

  logic [33:0] weights [2 * 9600];
  logic [3:0]  exponents [200];
  string       mode = "ebr";
  int          pace = 58;

  initial begin
    string path;
    for (int i = 0; i < 200; i++) exponents[i] = '0;
    if (!$value$plusargs("case=%s", path)) path = ".";
    $readmemh({path, "/weights.hex"}, weights);
    if (!$value$plusargs("store=%s", mode)) mode = "ebr";
    if (!$value$plusargs("load=%d", pace)) pace = 58;
    if ($test$plusargs("exponents")) $readmemh({path, "/exponents.hex"}, exponents);
  end

  // ACTIVE SET
  logic active_valid = 1'b0;
  logic active_set = 1'b0;
  logic load_set;
  assign set_valid = active_valid;

  always @(posedge clk) begin
    if (rst) begin
      active_valid <= 1'b0;
    end else if (slot_start) begin
      case (pending)
        2'd0, 2'd1: begin active_valid <= 1'b1; active_set <= pending[0]; end
        2'd3: active_valid <= 1'b0;
        default: ;
      endcase
    end
  end

  // LOAD SCHEDULE
  // Every word of a load gets a delivery cycle and a port position when the request is taken.
  int   word_cycle [96];
  bit   word_port [96];
  int   cycle = 0;
  int   start_cycle = 0;
  int   done_cycle = -1;
  bit   busy = 1'b0;
  logic [6:0] load_block;

  task automatic plan_ebr(input int t0, input logic [6:0] b);
    int j = 0, read_cycle;
    read_cycle = t0 + 1;
    if (read_cycle[0] != ODD) read_cycle++;
    while (j < 96) begin
      for (int k = 0; k < 4 && j < 96; k++) begin
        int ebr = (int'(b) * 96 + j) % 19;
        int lane = ebr % 4;
        word_cycle[j] = read_cycle + (lane < 2 ? 3 : 4);
        word_port[j] = lane[0];
        j++;
        if (ebr == 18) break;
      end
      read_cycle += 2;
    end
  endtask

  // Word k arrives in the cycle c in which floor(96 c / (pace - 1)) first exceeds k, so that
  // ld_done is seen pace cycles after the request.
  task automatic plan_pace(input int t0);
    int c = 1, sent = 0;
    while (sent < 96) begin
      int total = (96 * c) / (pace - 1);
      int first = sent;
      while (sent < total && sent < 96) begin
        word_cycle[sent] = t0 + c;
        word_port[sent] = (sent - first) == 1 ? 1'b1 : 1'b0;
        sent++;
      end
      if (total - first == 1) word_port[first] = first[0];
      c++;
    end
  endtask

  // Two words of one user a cycle, and every third cycle one word on port 1 alone.
  task automatic plan_pairs(input int t0);
    int c = t0 + 2, j = 0, step = 0;
    while (j < 96) begin
      if (step % 3 == 2) begin
        word_cycle[j] = c;
        word_port[j] = 1'b1;
        j++;
      end else begin
        word_cycle[j] = c;
        word_port[j] = 1'b0;
        word_cycle[j + 1] = c;
        word_port[j + 1] = 1'b1;
        j += 2;
      end
      c++;
      step++;
    end
  endtask

  // DELIVERY AND REQUESTS
  // A word planned for edge t is driven after that edge, so the reader samples it at t + 1.
  // The request of the cycle in which ld_done is seen is taken, as the interface allows.
  always @(posedge clk) begin
    logic [1:0] valid;
    logic       set_now, valid_now;
    valid = '0;
    ld_done <= 1'b0;
    if (busy && !rst) begin
      for (int j = 0; j < 96; j++) begin
        if (word_cycle[j] == cycle) begin
          logic [33:0] word;
          word = weights[int'(load_set) * 9600 + int'(load_block) * 96 + j];
          if (word_port[j]) begin
            valid[1] = 1'b1;
            ld_addr1 <= 7'(j);
            ld_data1 <= word;
          end else begin
            valid[0] = 1'b1;
            ld_addr0 <= 7'(j);
            ld_data0 <= word;
          end
        end
      end
      if (cycle == done_cycle + ($test$plusargs("fault=store_busy") ? 4 : 0)) begin
        busy = 1'b0;
      end
      if (cycle == done_cycle) begin
        ld_done <= 1'b1;
        loads <= loads + 1;
        if (cycle + 1 - start_cycle > longest) longest <= cycle + 1 - start_cycle;
      end
    end
    ld_valid <= valid;

    // a switch in the cycle of the request takes effect first
    set_now = active_set;
    valid_now = active_valid;
    if (slot_start && pending != 2'd2) begin
      set_now = pending[0];
      valid_now = pending != 2'd3;
    end
    if (rst) begin
      busy = 1'b0;
    end else if (req) begin
      if (busy || !valid_now) begin
        req_errors <= req_errors + 1;
      end else begin
        busy = 1'b1;
        load_block = block;
        load_set = set_now;
        ld_exp <= exponents[int'(set_now) * 100 + int'(block)];
        start_cycle = cycle;
        if (mode == "pace") plan_pace(cycle);
        else if (mode == "pairs") plan_pairs(cycle);
        else plan_ebr(cycle, block);
        done_cycle = 0;
        for (int j = 0; j < 96; j++) if (word_cycle[j] > done_cycle) done_cycle = word_cycle[j];
      end
    end
    cycle <= cycle + 1;
  end

  initial begin
    req_errors = 0;
    loads = 0;
    longest = 0;
    ld_valid = '0;
    ld_done = 1'b0;
    ld_exp = '0;
  end

endmodule
