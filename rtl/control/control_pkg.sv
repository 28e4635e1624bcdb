// Shared constants of the control domain: bus windows, status codes, counters and register offsets.
package control_pkg;

  // Every unit imports the whole package and uses a few of its names.
  /* verilator lint_off UNUSEDPARAM */

  // SLAVES OF THE REGISTER BUS
  localparam int SLAVES = 18;

  localparam int SLAVE_GLOBAL    = 0;
  localparam int SLAVE_LINE      = 1;   // lines 0 to 4
  localparam int SLAVE_ARBITER   = 6;   // channels 0 and 1
  localparam int SLAVE_DECODER   = 8;
  localparam int SLAVE_FLATTENER = 10;
  localparam int SLAVE_PACKER    = 12;
  localparam int SLAVE_EGRESS    = 14;  // links 0 and 1
  localparam int SLAVE_BANK      = 16;

  function automatic logic [31:0] window_base(input int slave);
    case (slave)
      SLAVE_GLOBAL:                    return 32'h0000_0000;
      1, 2, 3, 4, 5:                   return 32'h0000_1000 + 32'h100 * (slave - SLAVE_LINE);
      SLAVE_ARBITER, SLAVE_ARBITER+1:  return 32'h0000_2000 + 32'h800 * (slave - SLAVE_ARBITER);
      SLAVE_DECODER, SLAVE_DECODER+1:  return 32'h0000_3000 + 32'h800 * (slave - SLAVE_DECODER);
      SLAVE_FLATTENER, SLAVE_FLATTENER+1:
                                       return 32'h0000_3400 + 32'h800 * (slave - SLAVE_FLATTENER);
      SLAVE_PACKER, SLAVE_PACKER+1:    return 32'h0000_4000 + 32'h800 * (slave - SLAVE_PACKER);
      SLAVE_EGRESS, SLAVE_EGRESS+1:    return 32'h0000_5000 + 32'h800 * (slave - SLAVE_EGRESS);
      default:                         return 32'h0001_0000 + 32'h2000 * (slave - SLAVE_BANK);
    endcase
  endfunction

  function automatic logic [31:0] window_size(input int slave);
    case (slave)
      SLAVE_GLOBAL:                    return 32'h1000;
      1, 2, 3, 4, 5:                   return 32'h100;
      SLAVE_DECODER, SLAVE_DECODER+1,
      SLAVE_FLATTENER, SLAVE_FLATTENER+1:
                                       return 32'h400;
      SLAVE_BANK, SLAVE_BANK+1:        return 32'h2000;
      default:                         return 32'h800;
    endcase
  endfunction

  localparam int BUS_TIMEOUT = 256;

  // REPLY STATUS
  localparam logic [7:0] STATUS_DONE          = 8'd0;
  localparam logic [7:0] STATUS_BAD_OPERATION = 8'd1;
  localparam logic [7:0] STATUS_BAD_LENGTH    = 8'd2;
  localparam logic [7:0] STATUS_BUS_TIMEOUT   = 8'd3;
  localparam logic [7:0] STATUS_REFUSED       = 8'd4;

  localparam logic [15:0] REGISTER_PORT = 16'd22088;
  localparam int MAX_WORDS = 64;

  // ENGINE COUNTERS
  localparam int ENGINE_COUNTERS = 12;

  localparam int COUNT_FRAMES          = 0;
  localparam int COUNT_RECEIVE_ERRORS  = 1;
  localparam int COUNT_IGNORED         = 2;
  localparam int COUNT_IP_ERRORS       = 3;
  localparam int COUNT_UDP_ERRORS      = 4;
  localparam int COUNT_REQUEST_ERRORS  = 5;
  localparam int COUNT_ARP_REPLIES     = 6;
  localparam int COUNT_REQUESTS        = 7;
  localparam int COUNT_DROPPED         = 8;
  localparam int COUNT_BUS_TIMEOUTS    = 9;
  localparam int COUNT_REPLIES_SENT    = 10;
  localparam int COUNT_ECHO_REPLIES    = 11;

  // DOMAIN RESET BITS
  localparam int DOMAINS = 10;

  localparam int DOMAIN_RX0   = 0;    // rx0 to rx4 are bits 0 to 4
  localparam int DOMAIN_TX    = 5;
  localparam int DOMAIN_CORE  = 6;
  localparam int DOMAIN_CTRL  = 7;
  localparam int DOMAIN_LINK0 = 8;
  localparam int DOMAIN_LINK1 = 9;

  // RELEASE
  // Global register 0x004 reads these, and each release sets them.
  localparam logic [15:0] RELEASE  = 16'd2;
  localparam logic [15:0] REVISION = 16'd1;

  // GLOBAL REGISTER OFFSETS
  localparam logic [15:0] REG_IDENTITY      = 16'h000;
  localparam logic [15:0] REG_VERSION       = 16'h004;
  localparam logic [15:0] REG_SCRATCH       = 16'h008;
  localparam logic [15:0] REG_LED           = 16'h00C;
  localparam logic [15:0] REG_DOMAIN_RESET  = 16'h010;
  localparam logic [15:0] REG_CLOCK_STATUS  = 16'h014;
  localparam logic [15:0] REG_CLOCK_LOSS    = 16'h018;
  localparam logic [15:0] REG_PHY           = 16'h01C;
  localparam logic [15:0] REG_MAC_HIGH      = 16'h020;
  localparam logic [15:0] REG_MAC_LOW       = 16'h024;
  localparam logic [15:0] REG_IP_ADDRESS    = 16'h028;
  localparam logic [15:0] REG_TIME_LOW      = 16'h030;
  localparam logic [15:0] REG_TIME_HIGH     = 16'h034;
  localparam logic [15:0] REG_MDIO_COMMAND  = 16'h040;   // feed PHYs at 0x040, management PHY at 0x048
  localparam logic [15:0] REG_MDIO_STATUS   = 16'h044;
  localparam logic [15:0] REG_COUNTERS      = 16'h080;

  localparam logic [31:0] IDENTITY = 32'h5648_4631;
  localparam logic [47:0] DEFAULT_MAC = 48'h02_56_48_00_00_01;
  localparam logic [31:0] DEFAULT_IP  = 32'hC0_A8_0A_02;

  /* verilator lint_on UNUSEDPARAM */

endpackage
