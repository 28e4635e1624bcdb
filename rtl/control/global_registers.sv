// Global registers of the card, kept through a reset of the control domain.
module global_registers
  import control_pkg::*;
#(
  parameter int          RESET_WIDTH = 16,     // control cycles a reset request is asserted
  parameter int          RESET_DELAY = 4096    // control cycles before a tx or ctrl reset request
) (
  input  logic        clock,
  input  logic        board_reset,   // board reset or PLL lock loss, released on this clock

  // BUS SLAVE
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_read_data,

  output logic [47:0] card_mac,
  output logic [31:0] card_ip,

  output logic [DOMAINS-1:0] reset_request,

  input  logic [4:0]  line_up,       // asynchronous
  input  logic [2:0]  pll_locked,    // asynchronous, PLL UL, LL and LR
  input  logic [4:0]  phy_interrupt, // asynchronous, feed PHYs 0 to 3 and the management PHY

  output logic [4:0]  phy_reset,
  output logic [7:0]  led,

  input  logic [ENGINE_COUNTERS-1:0] count_event,

  // MDIO MASTERS (0 feed PHYs, 1 management PHY)
  output logic [1:0]       mdio_start,
  output logic [1:0]       mdio_write,
  output logic [1:0][4:0]  mdio_phy,
  output logic [1:0][4:0]  mdio_register,
  output logic [1:0][15:0] mdio_write_data,
  input  logic [1:0]       mdio_busy,
  input  logic [1:0][15:0] mdio_read_data,
  input  logic [1:0]       mdio_no_response
);

  localparam int STATUS_BITS = 13;

  wire writing = reg_request && reg_write;
  wire reading = reg_request && !reg_write;

  // CLOCK AND LOCK STATUS
  logic [STATUS_BITS-1:0] status_sync;
  logic [STATUS_BITS-1:0] status_last;
  logic [STATUS_BITS-1:0] status_lost;

  wire [STATUS_BITS-1:0] status_in = {phy_interrupt, pll_locked, line_up};

  for (genvar i = 0; i < STATUS_BITS; i++) begin : status_synchronizer
    sync_bit synchronizer (.clock, .data_in(status_in[i]), .data_out(status_sync[i]));
  end

  always_ff @(posedge clock or posedge board_reset) begin
    if (board_reset) begin
      status_last <= '0;
      status_lost <= '0;
    end else begin
      status_last <= status_sync;

      if (writing && reg_address == REG_CLOCK_LOSS)
        status_lost <= (status_lost & ~{5'd0, reg_write_data[10:8], reg_write_data[4:0]}) |
                       (status_last & ~status_sync & 13'h0FF);
      else
        status_lost <= status_lost | (status_last & ~status_sync & 13'h0FF);
    end
  end

  // DOMAIN RESET PULSES
  logic [DOMAINS-1:0] reset_pending;


  // This timer sees only the board reset, so a ctrl pulse runs to its end
  // while it holds the rest of the control domain in reset.
  for (genvar d = 0; d < DOMAINS; d++) begin : pulse
    localparam int LENGTH = (d == DOMAIN_TX || d == DOMAIN_CTRL) ? RESET_DELAY + RESET_WIDTH : RESET_WIDTH;

    logic [$clog2(LENGTH+1)-1:0] remaining;

    always_ff @(posedge clock or posedge board_reset) begin
      if (board_reset) begin
        remaining        <= '0;
        reset_request[d] <= 1'b0;
      end else begin
        if (writing && reg_address == REG_DOMAIN_RESET && reg_write_data[d])
          remaining <= ($bits(remaining))'(LENGTH);
        else if (remaining != '0)
          remaining <= remaining - 1'b1;
        reset_request[d] <= remaining != '0 && remaining <= ($bits(remaining))'(RESET_WIDTH);
      end
    end

    assign reset_pending[d] = remaining != '0;
  end

  // TIME
  logic [63:0] time_count;
  logic [31:0] time_high;   // upper half latched by a read of the lower half

  always_ff @(posedge clock or posedge board_reset) begin
    if (board_reset) begin
      time_count <= '0;
      time_high  <= '0;
    end else begin
      time_count <= time_count + 64'd1;
      if (reading && reg_address == REG_TIME_LOW)
        time_high <= time_count[63:32];
    end
  end

  // ENGINE COUNTERS
  logic [31:0] counter [ENGINE_COUNTERS];

  always_ff @(posedge clock or posedge board_reset) begin
    if (board_reset)
      for (int i = 0; i < ENGINE_COUNTERS; i++)
        counter[i] <= '0;
    else
      for (int i = 0; i < ENGINE_COUNTERS; i++)
        if (count_event[i])
          counter[i] <= counter[i] + 32'd1;
  end

  // WRITABLE REGISTERS
  logic [31:0]      scratch;
  logic [31:0]      mdio_command [2];
  logic [1:0]       mdio_refused;

  for (genvar m = 0; m < 2; m++) begin : mdio_refusal
    assign mdio_refused[m] = writing && reg_address == REG_MDIO_COMMAND + 16'(8 * m) && mdio_busy[m];
  end

  always_ff @(posedge clock or posedge board_reset) begin
    if (board_reset) begin
      scratch      <= '0;
      led          <= '0;
      phy_reset    <= '0;
      card_mac     <= DEFAULT_MAC;
      card_ip      <= DEFAULT_IP;
      mdio_command[0] <= '0;
      mdio_command[1] <= '0;
      mdio_start   <= '0;
    end else begin
      mdio_start <= '0;
      if (writing) begin
        case (reg_address)
          REG_SCRATCH:    scratch         <= reg_write_data;
          REG_LED:        led             <= reg_write_data[7:0];
          REG_PHY:        phy_reset       <= reg_write_data[4:0];
          REG_MAC_HIGH:   card_mac[47:32] <= reg_write_data[15:0];
          REG_MAC_LOW:    card_mac[31:0]  <= reg_write_data;
          REG_IP_ADDRESS: card_ip         <= reg_write_data;
          default: ;
        endcase

        // a command written while its master is busy is refused
        for (int m = 0; m < 2; m++)
          if (reg_address == REG_MDIO_COMMAND + 16'(8 * m) && !mdio_busy[m]) begin
            mdio_command[m] <= reg_write_data;
            mdio_start[m]   <= 1'b1;
          end
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : mdio_fields
    assign mdio_write_data[m] = mdio_command[m][15:0];
    assign mdio_register[m]   = mdio_command[m][20:16];
    assign mdio_phy[m]        = mdio_command[m][25:21];
    assign mdio_write[m]      = mdio_command[m][26];
  end

  // READ AND ACKNOWLEDGE
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (reg_address)
      REG_IDENTITY:     read_value = IDENTITY;
      REG_VERSION:      read_value = {RELEASE, REVISION};
      REG_SCRATCH:      read_value = scratch;
      REG_LED:          read_value = {24'd0, led};
      REG_PHY:          read_value = {19'd0, status_sync[12:8], 3'd0, phy_reset};
      REG_DOMAIN_RESET: read_value = 32'(reset_pending);
      REG_CLOCK_STATUS: read_value = {21'd0, status_sync[7:5], 3'd0, status_sync[4:0]};
      REG_CLOCK_LOSS:   read_value = {21'd0, status_lost[7:5], 3'd0, status_lost[4:0]};
      REG_MAC_HIGH:     read_value = {16'd0, card_mac[47:32]};
      REG_MAC_LOW:      read_value = card_mac[31:0];
      REG_IP_ADDRESS:   read_value = card_ip;
      REG_TIME_LOW:     read_value = time_count[31:0];
      REG_TIME_HIGH:    read_value = time_high;
      default: ;
    endcase

    if (reg_address == REG_MDIO_COMMAND)
      read_value = {5'd0, mdio_command[0][26:0]};
    if (reg_address == REG_MDIO_STATUS)
      read_value = {mdio_busy[0], 14'd0, mdio_no_response[0], mdio_read_data[0]};
    if (reg_address == REG_MDIO_COMMAND + 16'd8)
      read_value = {5'd0, mdio_command[1][26:0]};
    if (reg_address == REG_MDIO_STATUS + 16'd8)
      read_value = {mdio_busy[1], 14'd0, mdio_no_response[1], mdio_read_data[1]};

    for (int i = 0; i < ENGINE_COUNTERS; i++)
      if (reg_address == REG_COUNTERS + 16'(4 * i))
        read_value = counter[i];
  end

  always_ff @(posedge clock or posedge board_reset) begin
    if (board_reset) begin
      reg_ack       <= 1'b0;
      reg_error     <= 1'b0;
      reg_read_data <= '0;
    end else begin
      reg_ack       <= reg_request;
      reg_error     <= |mdio_refused;
      reg_read_data <= reading ? read_value : '0;
    end
  end

endmodule
