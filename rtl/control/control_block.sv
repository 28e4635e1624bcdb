// Control domain: management engine, register bus, global registers and both MDIO masters.
module control_block
  import control_pkg::*;
#(
  parameter logic [SLAVES-1:0] PRESENT = '1
) (
  input  logic        clock,
  input  logic        reset,         // control domain reset, software bit included
  input  logic        board_reset,   // board reset or lock loss only

  // MANAGEMENT FRAMES
  input  logic        receive_valid,
  output logic        receive_ready,
  input  logic [31:0] receive_data,
  input  logic        receive_last,
  input  logic [1:0]  receive_bytes,
  input  logic        receive_error,

  output logic        transmit_valid,
  input  logic        transmit_ready,
  output logic [31:0] transmit_data,
  output logic        transmit_last,
  output logic [1:0]  transmit_bytes,

  // REGISTER BUS SLAVES (index 0 is the global block inside)
  output logic [SLAVES-1:1]       slave_request,
  output logic                    slave_write,
  output logic [SLAVES-1:1][15:0] slave_address,
  output logic [31:0]             slave_write_data,
  input  logic [SLAVES-1:1]       slave_ack,
  input  logic [SLAVES-1:1]       slave_error,
  input  logic [SLAVES-1:1][31:0] slave_read_data,

  output logic [DOMAINS-1:0] reset_request,
  input  logic [4:0]         line_up,
  input  logic [2:0]         pll_locked,
  input  logic [4:0]         phy_interrupt,
  output logic [4:0]         phy_reset,
  output logic [7:0]         led,

  // MDIO PINS (0 feed PHYs, 1 management PHY)
  output logic [1:0] mdc,
  output logic [1:0] mdio_out,
  output logic [1:0] mdio_output_enable,
  input  logic [1:0] mdio_in
);

  logic [47:0] card_mac;
  logic [31:0] card_ip;
  logic [ENGINE_COUNTERS-1:0] count_event;

  logic        bus_ready;
  logic        bus_request;
  logic        bus_write;
  logic [31:0] bus_address;
  logic [31:0] bus_write_data;
  logic        bus_done;
  logic        bus_timeout;
  logic        bus_error;
  logic [31:0] bus_read_data;

  logic [SLAVES-1:0]       request_all;
  logic [SLAVES-1:0][15:0] address_all;
  logic [SLAVES-1:0]       ack_all;
  logic [SLAVES-1:0]       error_all;
  logic [SLAVES-1:0][31:0] read_data_all;

  mgmt_engine engine (
    .clock, .reset, .card_mac, .card_ip,
    .receive_valid, .receive_ready, .receive_data, .receive_last, .receive_bytes, .receive_error,
    .transmit_valid, .transmit_ready, .transmit_data, .transmit_last, .transmit_bytes,
    .bus_ready, .bus_request, .bus_write, .bus_address, .bus_write_data,
    .bus_done, .bus_timeout, .bus_error, .bus_read_data,
    .count_event
  );

  register_bus #(.PRESENT(PRESENT)) bus (
    .clock, .reset,
    .master_ready      (bus_ready),
    .master_request    (bus_request),
    .master_write      (bus_write),
    .master_address    (bus_address),
    .master_write_data (bus_write_data),
    .master_done       (bus_done),
    .master_timeout    (bus_timeout),
    .master_error      (bus_error),
    .master_read_data  (bus_read_data),
    .slave_request     (request_all),
    .slave_write,
    .slave_address     (address_all),
    .slave_write_data,
    .slave_ack         (ack_all),
    .slave_error       (error_all),
    .slave_read_data   (read_data_all)
  );

  assign slave_request = request_all[SLAVES-1:1];
  assign slave_address = address_all[SLAVES-1:1];
  assign ack_all[SLAVES-1:1]       = slave_ack;
  assign error_all[SLAVES-1:1]     = slave_error;
  assign read_data_all[SLAVES-1:1] = slave_read_data;

  // GLOBAL BLOCK AND MDIO
  logic [1:0]       mdio_start;
  logic [1:0]       mdio_write;
  logic [1:0][4:0]  mdio_phy;
  logic [1:0][4:0]  mdio_register;
  logic [1:0][15:0] mdio_write_data;
  logic [1:0]       mdio_busy;
  logic [1:0][15:0] mdio_read_data;
  logic [1:0]       mdio_no_response;

  global_registers registers (
    .clock, .board_reset,
    .reg_request    (request_all[SLAVE_GLOBAL]),
    .reg_write      (slave_write),
    .reg_address    (address_all[SLAVE_GLOBAL]),
    .reg_write_data (slave_write_data),
    .reg_ack        (ack_all[SLAVE_GLOBAL]),
    .reg_error      (error_all[SLAVE_GLOBAL]),
    .reg_read_data  (read_data_all[SLAVE_GLOBAL]),
    .card_mac, .card_ip, .reset_request, .line_up, .pll_locked, .phy_interrupt,
    .phy_reset, .led, .count_event,
    .mdio_start, .mdio_write, .mdio_phy, .mdio_register, .mdio_write_data,
    .mdio_busy, .mdio_read_data, .mdio_no_response
  );

  for (genvar m = 0; m < 2; m++) begin : mdio
    mdio_master master (
      .clock, .reset, .board_reset,
      .start              (mdio_start[m]),
      .write              (mdio_write[m]),
      .phy_address        (mdio_phy[m]),
      .register_address   (mdio_register[m]),
      .write_data         (mdio_write_data[m]),
      .busy               (mdio_busy[m]),
      .read_data          (mdio_read_data[m]),
      .no_response        (mdio_no_response[m]),
      .mdc                (mdc[m]),
      .mdio_out           (mdio_out[m]),
      .mdio_output_enable (mdio_output_enable[m]),
      .mdio_in            (mdio_in[m])
    );
  end

endmodule
