// Management host: sends register requests on the RGMII receive pins and checks the replies at the TX pins.
`timescale 1ps/1fs
module tb_management_host #(
  parameter int LINE = 4
) (
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl,
  input  logic       txc,
  input  logic [3:0] txd,
  input  logic       tx_ctl,
  output bit         finished
);

  // TRANSMIT
  tb_rgmii_source #(.LINE(LINE)) source (.rxc(rxc), .rxd(rxd), .rx_ctl(rx_ctl));

  task automatic send_frame(input byte unsigned data[$]);
    foreach (data[i]) source.transmit.push_back({1'b1, data[i]});
    repeat (12) source.transmit.push_back(9'h000);
  endtask

  // RECEIVE AT THE TX PINS
  logic [3:0]   low_nibble;
  logic         enable;
  byte unsigned frame[$];
  bit           frame_error = 0;
  byte unsigned replies[$][$];
  bit           reply_errors[$];
  int           log_file;

  always @(posedge txc) begin
    low_nibble <= txd;
    enable <= tx_ctl;
  end

  always @(negedge txc) begin
    if (enable) begin
      frame.push_back({txd, low_nibble});
      if (tx_ctl != enable) frame_error = 1;
    end else if (frame.size() != 0) begin
      replies.push_back(frame);
      reply_errors.push_back(frame_error);
      frame = {};
      frame_error = 0;
    end
  end

  // Checks preamble and FCS and returns the frame without them. A frame cut by a transmit reset is
  // only noted when the transaction allows it.
  function automatic bit strip_frame(input byte unsigned data[$], input bit tx_error, input bit cut_allowed,
                                     output byte unsigned body[$]);
    logic [31:0] crc = 32'hFFFFFFFF;
    string       fault = "";
    body = {};
    if (tx_error) fault = "with TX_ER";
    else if (data.size() < 8 + 64) fault = $sformatf("runt of %0d bytes", data.size());
    else begin
      for (int i = 0; i < 7; i++)
        if (data[i] != 8'h55) fault = "preamble";
      if (data[7] != 8'hD5) fault = "SFD";
      for (int i = 8; i < data.size(); i++) crc = tb_pkg::crc32_byte(crc, data[i]);
      if (fault == "" && crc != 32'hDEBB20E3) fault = "FCS";
    end
    if (fault != "") begin
      if (cut_allowed) $display("NOTE %0.3f us: management reply dropped (%s)", $realtime / 1.0e6, fault);
      else tb_pkg::fail($sformatf("management reply %s", fault));
      return 0;
    end
    for (int i = 8; i < data.size() - 4; i++) body.push_back(data[i]);
    return 1;
  endfunction

  function automatic bit ip_checksum_good(input byte unsigned body[$]);
    int unsigned sum = 0;
    if (body.size() < 34 || body[12] != 8'h08 || body[13] != 8'h00) return 1;
    for (int i = 14; i < 34; i += 2) sum += {body[i], body[i + 1]};
    while (sum >> 16 != 0) sum = (sum & 32'hFFFF) + (sum >> 16);
    return sum == 32'hFFFF;
  endfunction

  function automatic string bytes_text(input byte unsigned data[$]);
    string text = "";
    foreach (data[i]) text = {text, $sformatf("%02x", data[i])};
    return text;
  endfunction

  task automatic compare_reply(input byte unsigned body[$], input byte unsigned expected[$],
                               input byte unsigned mask[$], input int number);
    int wrong = -1;
    if (body.size() < expected.size()) begin
      tb_pkg::fail($sformatf("management transaction %0d: reply of %0d bytes, expected %0d", number,
                             body.size(), expected.size()));
      return;
    end
    foreach (expected[i])
      if (((body[i] ^ expected[i]) & mask[i]) != 0 && wrong < 0) wrong = i;
    tb_pkg::check(wrong < 0, $sformatf("management transaction %0d: reply differs at byte %0d\n  got      %s\n  expected %s",
                                       number, wrong, bytes_text(body), bytes_text(expected)));
    tb_pkg::check(ip_checksum_good(body), $sformatf("management transaction %0d: IPv4 header checksum", number));
  endtask

  // SCRIPT
  initial begin
    string        path;
    string        command;
    string        request_text;
    string        expected_text;
    string        mask_text;
    int           file;
    int           retries;
    int           cut_allowed;
    bit           tx_error;
    int           number = 0;
    real          value;
    real          timeout;
    real          deadline;
    bit           answered;
    byte unsigned request[$];
    byte unsigned expected[$];
    byte unsigned mask[$];
    byte unsigned reply[$];
    byte unsigned body[$];

    finished = 0;
    if (!$value$plusargs("management=%s", path)) begin
      tb_pkg::fail("no management script given");
      finished = 1;
    end else begin
      file = $fopen(path, "r");
      if (file == 0) tb_pkg::fail($sformatf("cannot open %s", path));
      if ($value$plusargs("management_log=%s", path)) log_file = $fopen(path, "w");
      while (file != 0 && $fscanf(file, "%s", command) == 1) begin
        case (command)
          "P": begin
            void'($fscanf(file, "%f %f", source.ppm, source.drift));
            source.last_update = $realtime;
          end
          "X": begin
            void'($fscanf(file, "%f %d %d %s %s %s", timeout, retries, cut_allowed, request_text, expected_text,
                          mask_text));
            tb_pkg::hex_to_bytes(request_text, request);
            tb_pkg::hex_to_bytes(expected_text, expected);
            tb_pkg::hex_to_bytes(mask_text, mask);
            number++;
            answered = 0;
            for (int attempt = 0; attempt <= retries && !answered; attempt++) begin
              send_frame(request);
              deadline = $realtime + timeout;
              while (replies.size() == 0 && $realtime < deadline) #(10000.0);
              while (replies.size() != 0 && !answered) begin
                reply = replies.pop_front();
                tx_error = reply_errors.pop_front();
                if (log_file != 0) $fdisplay(log_file, "%0t %0d %s", $realtime, number, bytes_text(reply));
                if (strip_frame(reply, tx_error, cut_allowed != 0, body)) begin
                  answered = 1;
                  compare_reply(body, expected, mask, number);
                end
              end
            end
            if (!answered)
              tb_pkg::fail($sformatf("management transaction %0d: no reply after %0d attempts", number, retries + 1));
          end
          "S": begin
            void'($fscanf(file, "%s", request_text));
            tb_pkg::hex_to_bytes(request_text, request);
            send_frame(request);
          end
          "R": begin
            void'($fscanf(file, "%f %s %s", timeout, expected_text, mask_text));
            tb_pkg::hex_to_bytes(expected_text, expected);
            tb_pkg::hex_to_bytes(mask_text, mask);
            number++;
            answered = 0;
            deadline = $realtime + timeout;
            while (replies.size() == 0 && $realtime < deadline) #(10000.0);
            if (replies.size() != 0) begin
              reply = replies.pop_front();
              tx_error = reply_errors.pop_front();
              if (log_file != 0) $fdisplay(log_file, "%0t %0d %s", $realtime, number, bytes_text(reply));
              answered = 1;
              if (strip_frame(reply, tx_error, 1'b0, body)) compare_reply(body, expected, mask, number);
            end
            if (!answered) tb_pkg::fail($sformatf("management transaction %0d: no reply", number));
          end
          "A": begin
            void'($fscanf(file, "%s", command));
            source.await_release(command);
          end
          "G": begin
            tb_pkg::go_time = $realtime;
            tb_pkg::go = 1;
          end
          "D": begin
            void'($fscanf(file, "%f", value));
            #(value);
          end
          "W": begin
            void'($fscanf(file, "%f", value));
            while ($realtime < tb_pkg::go_time + value) #(10000.0);
          end
          "Q": begin
            void'($fscanf(file, "%f", value));
            while (!(tb_pkg::channel_done[0] && tb_pkg::channel_done[1]) && $realtime < tb_pkg::go_time + value)
              #(100000.0);
            if (!(tb_pkg::channel_done[0] && tb_pkg::channel_done[1]))
              $display("NOTE %0t ps: events still outstanding at the settle limit", $realtime);
          end
          "E": break;
          default: tb_pkg::fail($sformatf("management: unknown command %s", command));
        endcase
      end
      if (replies.size() != 0) tb_pkg::fail($sformatf("management: %0d replies nobody asked for", replies.size()));
      finished = 1;
    end
  end

endmodule
