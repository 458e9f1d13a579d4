package register_map;

  // HANDSHAKE DOMAINS
  localparam int CORE = 0;
  localparam int QR   = 1;
  localparam int LANE = 2;
  localparam int RX   = 3;
  localparam int DN   = 4;
  localparam int DOMAINS = 5;

  localparam string DOMAIN_NAME [DOMAINS] = '{"core", "qr", "lane", "rx", "dn"};

  // DOMAIN_RESET bit of each handshake domain
  localparam int RESET_BIT [DOMAINS] = '{2, 3, 1, 4, 5};

  localparam int CAPTURE_BASE  = 32'h10000;
  localparam int CAPTURE_WORDS = 19200;

  // REPLY STATUS
  localparam logic [7:0] OK         = 8'd0;
  localparam logic [7:0] TIMEOUT    = 8'd1;
  localparam logic [7:0] BAD_ADDR   = 8'd2;
  localparam logic [7:0] BAD_OPCODE = 8'd3;
  localparam logic [7:0] ABORTED    = 8'd4;
  localparam logic [7:0] BAD_COUNT  = 8'd5;
  localparam logic [7:0] BUSY       = 8'd6;

  // SYS_CLK REGISTERS
  localparam logic [31:0] ID           = 32'h0000;
  localparam logic [31:0] VERSION      = 32'h0001;
  localparam logic [31:0] SCRATCH      = 32'h0002;
  localparam logic [31:0] FAULT_LIVE   = 32'h0004;
  localparam logic [31:0] FAULT_STICKY = 32'h0005;
  localparam logic [31:0] MUTE_CTRL    = 32'h0006;
  localparam logic [31:0] DOMAIN_RESET = 32'h0007;
  localparam logic [31:0] MAC_HI       = 32'h0008;
  localparam logic [31:0] MAC_LO       = 32'h0009;
  localparam logic [31:0] IP_ADDR      = 32'h000A;
  localparam logic [31:0] UDP_PORT     = 32'h000B;
  localparam logic [31:0] MDIO_CTRL    = 32'h000C;
  localparam logic [31:0] MDIO_CMD     = 32'h000D;
  localparam logic [31:0] MDIO_STATUS  = 32'h000E;
  localparam logic [31:0] MDIO_DATA    = 32'h000F;
  localparam logic [31:0] RX_FRAMES    = 32'h0010;
  localparam logic [31:0] RX_FCS_ERRORS = 32'h0011;
  localparam logic [31:0] REQUESTS     = 32'h0012;
  localparam logic [31:0] REQ_DROPPED  = 32'h0013;
  localparam logic [31:0] TIMEOUTS     = 32'h0014;
  localparam logic [31:0] ABORTS       = 32'h0015;
  localparam logic [31:0] ARP_REPLIES  = 32'h0016;
  localparam logic [31:0] CLK_COUNT    = 32'h0020;
  localparam logic [31:0] CLK_WINDOW   = 32'h0028;

  localparam logic [47:0] RESET_MAC = 48'h024D_4952_0001;
  localparam logic [31:0] RESET_IP  = 32'hC0A8_0A02;

  function automatic bit sys_exists(input logic [31:0] address);
    /*verilator no_inline_task*/
    return address inside {[32'h00 : 32'h02], [32'h04 : 32'h0F], [32'h10 : 32'h16],
                           [32'h20 : 32'h28]};
  endfunction

  // Registers whose value the testbench cannot predict without reading them.
  function automatic bit sys_volatile(input logic [31:0] address);
    /*verilator no_inline_task*/
    return address inside {FAULT_LIVE, FAULT_STICKY, MDIO_STATUS, MDIO_DATA, [32'h10 : 32'h16],
                           [32'h20 : 32'h27]};
  endfunction

  // HANDSHAKE DOMAIN REGISTERS
  typedef struct packed {
    bit          exists;
    bit          writable;
    logic [31:0] mask;       // bits that read back
    logic [31:0] reset;
  } far_register_t;

  // Domain of an address: -1 for sys_clk, -2 for none. The capture space from
  // 0x10000 to 0x1FFFF belongs to core_clk.
  function automatic int domain_of(input logic [31:0] address);
    /*verilator no_inline_task*/
    if (address[31:17] != 0) return -2;
    if (address[16]) return CORE;
    case (address[15:12])
      4'h0:    return -1;
      4'h1:    return CORE;
      4'h2:    return QR;
      4'h3:    return LANE;
      4'h4:    return RX;
      4'h5:    return DN;
      default: return -2;
    endcase
  endfunction

  function automatic bit is_capture(input logic [31:0] address);
    /*verilator no_inline_task*/
    return address >= CAPTURE_BASE && address < CAPTURE_BASE + CAPTURE_WORDS;
  endfunction

  function automatic far_register_t far_register(input logic [31:0] address);
    /*verilator no_inline_task*/
    far_register_t r = '{exists: 1'b1, writable: 1'b0, mask: 32'hFFFF_FFFF, reset: 32'h0};
    if (is_capture(address)) begin
      r.mask = 32'h00FF_FFFF;
      return r;
    end
    case (address)
      // core_clk
      32'h1000: r = '{1'b1, 1'b1, 32'hFFFF_FFFF, 32'h801A_A801};
      32'h1001: r = '{1'b1, 1'b1, 32'h0000_00FF, 32'h0000_00AA};
      32'h1004: r = '{1'b1, 1'b1, 32'h00FF_70F1, 32'h0};
      32'h1005: r = '{1'b1, 1'b0, 32'h0, 32'h0};
      32'h1006: r.mask = 32'h1FFF_0007;
      32'h1008: r = '{1'b1, 1'b0, 32'h0, 32'h0};
      32'h1009: r = '{1'b1, 1'b0, 32'h0000_001F, 32'h0000_0010};
      32'h1010, 32'h1011, 32'h1012, 32'h1013, 32'h1014: ;
      32'h1018, 32'h1019, 32'h101A, 32'h101B: r.mask = 32'hFFFF;
      32'h1020, 32'h1021, 32'h1022, 32'h1023, 32'h1024: ;
      32'h1028, 32'h1029, 32'h102A, 32'h102B, 32'h102C: r.mask = 32'hFFFF;

      // qr_clk
      32'h2000: r = '{1'b1, 1'b1, 32'h0000_0003, 32'd0};
      32'h2001: r = '{1'b1, 1'b1, 32'h0003_FFFF, 32'd295};
      32'h2002: r = '{1'b1, 1'b1, 32'h0003_FFFF, 32'd75527};
      32'h2004, 32'h2005: ;
      32'h2006: r.mask = 32'h1;

      // lane_clk
      32'h3000: r = '{1'b1, 1'b1, 32'h0000_FFFF, 32'd9830};
      32'h3004: r.mask = 32'hF;
      32'h3005: ;
      32'h3008: r.mask = 32'h3;
      32'h3009, 32'h300A, 32'h300B, 32'h3011, 32'h3012, 32'h3013: r.mask = 32'hFFFF;
      32'h3010: r.mask = 32'h1F03;

      // rx_sclk
      32'h4000: r.mask = 32'hF31F;
      32'h4001: r.mask = 32'h1F_0FFF;
      32'h4002, 32'h4003, 32'h4004, 32'h4005: r.mask = 32'hFFFF;

      // dn_sclk
      32'h5000: r.mask = 32'h1FF;
      32'h5001, 32'h5002, 32'h5003, 32'h5004, 32'h5005, 32'h5006: r.mask = 32'hFFFF;

      default: begin
        if (address inside {[32'h4010 : 32'h401D], [32'h5010 : 32'h5011]}) r.mask = 32'h1_337F;
        else r.exists = 1'b0;
      end
    endcase
    return r;
  endfunction

  // Value of a read-only unit output or capture sample, made from its address so
  // that a word read from the wrong place shows.
  function automatic logic [31:0] unit_value(input logic [31:0] address);
    /*verilator no_inline_task*/
    logic [31:0] x = address * 32'h9E37_79B1;
    return x ^ (x >> 15) ^ 32'h5A5A_0000;
  endfunction

endpackage
