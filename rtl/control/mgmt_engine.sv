// Management engine that answers ARP and carries out register requests from UDP datagrams.
module mgmt_engine
  import control_pkg::*;
#(
  parameter int SLOTS = 8   // reply queue depth, a power of two
) (
  input  logic        clock,
  input  logic        reset,

  input  logic [47:0] card_mac,
  input  logic [31:0] card_ip,

  // RECEIVED FRAMES
  input  logic        receive_valid,
  output logic        receive_ready,
  input  logic [31:0] receive_data,     // first byte in 7:0
  input  logic        receive_last,
  input  logic [1:0]  receive_bytes,    // valid bytes minus one, on the last word
  input  logic        receive_error,    // with the last word

  // REPLY FRAMES
  output logic        transmit_valid,
  input  logic        transmit_ready,
  output logic [31:0] transmit_data,
  output logic        transmit_last,
  output logic [1:0]  transmit_bytes,

  // BUS MASTER
  input  logic        bus_ready,
  output logic        bus_request,
  output logic        bus_write,
  output logic [31:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_done,
  input  logic        bus_timeout,
  input  logic        bus_error,
  input  logic [31:0] bus_read_data,

  output logic [ENGINE_COUNTERS-1:0] count_event
);

  localparam int SLOT_BITS    = $clog2(SLOTS);
  localparam int BUFFER_BITS  = SLOT_BITS + 6;
  localparam int HEADER_WORDS = 13;
  localparam int DATA_WORD    = 13;   // frame word that completes the first write data word

  typedef struct packed {
    logic        register_request;
    logic        echo;
    logic        write;
    logic [6:0]  count;
    logic [31:0] address;
    logic [1:0]  status;
  } execute_entry_t;

  typedef struct packed {
    logic        register_request;
    logic        echo;              // neither set for an ARP reply
    logic        write;
    logic [6:0]  count;
    logic [47:0] peer_mac;
    logic [31:0] peer_ip;
    logic [15:0] peer_port;
    logic [47:0] local_mac;
    logic [31:0] local_ip;
    logic [15:0] tag;
    logic [7:0]  operation;
    logic [7:0]  status_byte;       // byte 45 of an echo
    logic [31:0] address;
    logic [15:0] ip_length;
    logic [15:0] echo_checksum;
    logic [31:0] echo_sequence;     // identifier and sequence number, bytes 38 to 41
  } reply_entry_t;

  function automatic logic [15:0] swap(input logic [15:0] value);
    return {value[7:0], value[15:8]};
  endfunction

  function automatic logic [15:0] fold(input logic [31:0] sum);
    logic [16:0] once;
    once = {1'b0, sum[31:16]} + {1'b0, sum[15:0]};
    return once[15:0] + 16'(once[16]);
  endfunction

  // REPLY QUEUE
  // A slot is filled by the receiver, then executed, then sent, in that order.
  logic [SLOT_BITS:0] tail;
  logic [SLOT_BITS:0] executed;
  logic [SLOT_BITS:0] head;

  wire queue_full = tail[SLOT_BITS] != head[SLOT_BITS] &&
                    tail[SLOT_BITS-1:0] == head[SLOT_BITS-1:0];

  execute_entry_t execute_queue [SLOTS];
  reply_entry_t   reply_queue   [SLOTS];
  logic [2:0]     status_queue  [SLOTS];

  logic [31:0] request_buffer [SLOTS*64];
  logic [31:0] reply_buffer   [SLOTS*64];

  // RECEIVE
  logic [HEADER_WORDS-1:0][31:0]  header_word;
  logic [HEADER_WORDS*4-1:0][7:0] header_byte;
  logic [11:0] word_index;
  logic [15:0] previous_half;
  logic        flush_pending;  // the last word's upper half starts a data word of its own
  logic [5:0]  flush_index;
  logic        receive_enabled;
  logic        checking;       // first cycle after the last word
  logic        deciding;       // second cycle, the frame is classified and queued
  logic        has_slot;
  logic [13:0] frame_bytes;
  logic        frame_error;
  logic [47:0] frame_mac;
  logic [31:0] frame_ip;
  logic [31:0] ip_sum;
  logic [31:0] udp_sum;
  logic [16:0] udp_end;
  logic [3:0]  udp_mask;        // bytes of the current word inside the datagram, from word 10 on

  assign header_byte   = header_word;
  assign receive_ready = receive_enabled && !checking && !deciding;

  wire accept = receive_valid && receive_ready;

  // Checksum terms of this word, in network order. The UDP sum takes the
  // pseudo header from the IP header as it passes, and leaves out the bytes
  // past the end of the datagram (Ethernet padding).
  logic [16:0] ip_term;
  logic [16:0] udp_term;
  logic [16:0] pseudo_term;
  logic [31:0] udp_bytes;

  always_comb begin
    ip_term = '0;
    case (word_index)
      12'd3:                      ip_term = {1'b0, swap(receive_data[31:16])};
      12'd4, 12'd5, 12'd6, 12'd7: ip_term = swap(receive_data[15:0]) + swap(receive_data[31:16]);
      12'd8:                      ip_term = {1'b0, swap(receive_data[15:0])};
      default:                    ip_term = '0;
    endcase

    for (int k = 0; k < 4; k++)
      udp_bytes[8*k +: 8] = (word_index >= 12'd10 && !udp_mask[k]) ? 8'd0 : receive_data[8*k +: 8];

    if (word_index == 12'd8)
      udp_term = {1'b0, swap(udp_bytes[31:16])};
    else if (word_index >= 12'd9)
      udp_term = swap(udp_bytes[15:0]) + swap(udp_bytes[31:16]);
    else
      udp_term = '0;

    case (word_index)
      12'd6:   pseudo_term = {1'b0, swap(receive_data[31:16])};
      12'd7:   pseudo_term = swap(receive_data[15:0]) + swap(receive_data[31:16]);
      12'd8:   pseudo_term = {1'b0, swap(receive_data[15:0])};
      12'd9:   pseudo_term = swap(receive_data[31:16]) + 17'd17;
      default: pseudo_term = '0;
    endcase
  end

  wire [16:0] next_end = word_index == 12'd9 ? 17'd34 + 17'(swap(receive_data[31:16])) : udp_end;

  logic                   buffer_write;
  logic [BUFFER_BITS-1:0] buffer_write_address;
  logic [31:0]            buffer_write_data;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      receive_enabled      <= 1'b0;
      word_index           <= '0;
      checking             <= 1'b0;
      deciding             <= 1'b0;
      has_slot             <= 1'b0;
      frame_bytes          <= '0;
      frame_error          <= 1'b0;
      frame_mac            <= '0;
      frame_ip             <= '0;
      ip_sum               <= '0;
      udp_sum              <= '0;
      udp_end              <= '0;
      udp_mask             <= '0;
      previous_half        <= '0;
      flush_pending        <= 1'b0;
      flush_index          <= '0;
      header_word          <= '0;
      buffer_write         <= 1'b0;
      buffer_write_address <= '0;
      buffer_write_data    <= '0;
    end else begin
      receive_enabled <= 1'b1;
      buffer_write    <= 1'b0;

      if (accept) begin
        previous_half <= receive_data[31:16];
        for (int w = 0; w < HEADER_WORDS; w++)
          if (word_index == 12'(w))
            header_word[w] <= receive_data;

        if (word_index == '0) begin
          has_slot  <= !queue_full;
          frame_mac <= card_mac;
          frame_ip  <= card_ip;
          ip_sum    <= 32'(ip_term);
          udp_sum   <= 32'(udp_term) + 32'(pseudo_term);
        end else begin
          ip_sum  <= ip_sum + 32'(ip_term);
          udp_sum <= udp_sum + 32'(udp_term) + 32'(pseudo_term);
        end

        if (word_index == 12'd9)
          udp_end <= next_end;

        // judged a word ahead to keep the compare out of the checksum path
        for (int k = 0; k < 4; k++)
          udp_mask[k] <= 17'({word_index + 12'd1, 2'(k)}) < next_end;

        // write data realigned so that register word i sits at buffer word i
        if (has_slot && word_index >= 12'(DATA_WORD) && word_index < 12'(DATA_WORD + MAX_WORDS)) begin
          buffer_write         <= 1'b1;
          buffer_write_address <= {tail[SLOT_BITS-1:0], 6'(word_index - 12'(DATA_WORD))};
          buffer_write_data    <= {receive_data[15:0], previous_half};
        end

        if (receive_last) begin
          flush_pending <= has_slot && word_index >= 12'(DATA_WORD - 1) &&
                           word_index < 12'(DATA_WORD - 1 + MAX_WORDS);
          flush_index   <= 6'(word_index - 12'(DATA_WORD - 1));
          word_index  <= '0;
          checking    <= 1'b1;
          frame_bytes <= {word_index, 2'b00} + 14'(receive_bytes) + 14'd1;
          frame_error <= receive_error;
        end else if (word_index != '1) begin
          word_index <= word_index + 12'd1;
        end
      end

      if (flush_pending) begin
        flush_pending        <= 1'b0;
        buffer_write         <= 1'b1;
        buffer_write_address <= {tail[SLOT_BITS-1:0], flush_index};
        buffer_write_data    <= {16'd0, previous_half};
      end

      deciding <= checking;
      if (checking)
        checking <= 1'b0;
    end
  end

  // HEADER FIELDS
  function automatic logic [47:0] network(input logic [HEADER_WORDS*4-1:0][7:0] bytes,
                                          input int first, input int count);
    logic [47:0] value = '0;
    for (int i = 0; i < count; i++)
      value = {value[39:0], bytes[first + i]};
    return value;
  endfunction

  wire [47:0] destination_mac  = network(header_byte, 0, 6);
  wire [47:0] source_mac       = network(header_byte, 6, 6);
  wire [15:0] ethertype        = 16'(network(header_byte, 12, 2));

  wire [15:0] arp_hardware     = 16'(network(header_byte, 14, 2));
  wire [15:0] arp_protocol     = 16'(network(header_byte, 16, 2));
  wire [15:0] arp_lengths      = 16'(network(header_byte, 18, 2));
  wire [15:0] arp_operation    = 16'(network(header_byte, 20, 2));
  wire [47:0] arp_sender_mac   = network(header_byte, 22, 6);
  wire [31:0] arp_sender_ip    = 32'(network(header_byte, 28, 4));
  wire [31:0] arp_target_ip    = 32'(network(header_byte, 38, 4));

  wire [7:0]  ip_version       = header_byte[14];
  wire [15:0] ip_length        = 16'(network(header_byte, 16, 2));
  wire [13:0] ip_fragment      = 14'(network(header_byte, 20, 2));   // MF and offset
  wire [7:0]  ip_protocol      = header_byte[23];
  wire [31:0] source_ip        = 32'(network(header_byte, 26, 4));
  wire [31:0] destination_ip   = 32'(network(header_byte, 30, 4));

  wire [15:0] source_port      = 16'(network(header_byte, 34, 2));
  wire [15:0] destination_port = 16'(network(header_byte, 36, 2));
  wire [15:0] udp_length       = 16'(network(header_byte, 38, 2));
  wire [15:0] udp_checksum     = 16'(network(header_byte, 40, 2));

  wire [15:0] icmp_type_code   = 16'(network(header_byte, 34, 2));
  wire [15:0] icmp_checksum    = 16'(network(header_byte, 36, 2));
  wire [31:0] icmp_sequence    = 32'(network(header_byte, 38, 4));

  wire [15:0] tag              = 16'(network(header_byte, 42, 2));
  wire [7:0]  operation        = header_byte[44];
  wire [7:0]  count            = header_byte[45];
  wire [31:0] address          = {header_byte[49], header_byte[48], header_byte[47], header_byte[46]};

  // CLASSIFY
  wire mac_ours      = destination_mac == frame_mac;
  wire mac_broadcast = &destination_mac;

  wire arp_request = frame_bytes >= 14'd42 && arp_hardware == 16'h0001 && arp_protocol == 16'h0800 &&
                     arp_lengths == 16'h0604 && arp_operation == 16'h0001 &&
                     arp_target_ip == frame_ip && (mac_ours || mac_broadcast);

  wire ip_header_good = frame_bytes >= 14'd34 && ip_version == 8'h45 &&
                        fold(ip_sum) == 16'hFFFF && ip_length >= 16'd20 &&
                        17'd14 + 17'(ip_length) <= 17'(frame_bytes) &&
                        ip_fragment == '0;

  wire ip_ours = destination_ip == frame_ip;

  // Echo data past byte 50 must fit the 64 words of a slot.
  wire echo_request = ip_protocol == 8'd1 && icmp_type_code == 16'h0800 &&
                      ip_length >= 16'd28 && ip_length <= 16'd36 + 16'(4 * MAX_WORDS);

  // The type changes from 8 to 0, so the checksum is updated by one's
  // complement arithmetic and is not checked (a bad one stays bad).
  wire [16:0] echo_sum      = {1'b0, ~icmp_checksum} + 17'h0F7FF;
  wire [15:0] echo_checksum = ~(echo_sum[15:0] + 16'(echo_sum[16]));

  wire udp_header_good = ip_length >= 16'd28 && udp_length == ip_length - 16'd20 &&
                         (udp_checksum == '0 || fold(udp_sum) == 16'hFFFF);

  wire [15:0] payload_length = udp_length - 16'd8;

  wire request_good = payload_length >= 16'd8 && !operation[7];

  logic [1:0] request_status;

  always_comb begin
    if (operation != 8'd1 && operation != 8'd2)
      request_status = STATUS_BAD_OPERATION[1:0];
    else if (count == '0 || count > 8'(MAX_WORDS))
      request_status = STATUS_BAD_LENGTH[1:0];
    else if (payload_length != (operation == 8'd1 ? 16'd8 : 16'd8 + {6'd0, count, 2'b00}))
      request_status = STATUS_BAD_LENGTH[1:0];
    else
      request_status = STATUS_DONE[1:0];
  end

  typedef enum logic [2:0] {
    CLASS_RECEIVE_ERROR,
    CLASS_IGNORED,
    CLASS_IP_ERROR,
    CLASS_UDP_ERROR,
    CLASS_REQUEST_ERROR,
    CLASS_ARP,
    CLASS_REGISTER,
    CLASS_ECHO
  } frame_class_t;

  frame_class_t frame_class;      // judged while checking
  frame_class_t decided_class;    // held for the deciding cycle
  logic [1:0]   decided_status;

  always_comb begin
    if (frame_error || frame_bytes < 14'd14)
      frame_class = CLASS_RECEIVE_ERROR;
    else if (ethertype == 16'h0806 && arp_request)
      frame_class = CLASS_ARP;
    else if (ethertype == 16'h0806)
      frame_class = CLASS_IGNORED;
    else if (ethertype != 16'h0800 || !mac_ours)
      frame_class = CLASS_IGNORED;
    else if (!ip_header_good)
      frame_class = CLASS_IP_ERROR;
    else if (!ip_ours)
      frame_class = CLASS_IGNORED;
    else if (ip_protocol != 8'd17 && echo_request)
      frame_class = CLASS_ECHO;
    else if (ip_protocol != 8'd17)
      frame_class = CLASS_IGNORED;
    else if (!udp_header_good)
      frame_class = CLASS_UDP_ERROR;
    else if (destination_port != REGISTER_PORT)
      frame_class = CLASS_IGNORED;
    else if (!request_good)
      frame_class = CLASS_REQUEST_ERROR;
    else
      frame_class = CLASS_REGISTER;
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      decided_class  <= CLASS_IGNORED;
      decided_status <= '0;
    end else if (checking) begin
      decided_class  <= frame_class;
      decided_status <= request_status;
    end
  end

  wire wants_reply = decided_class == CLASS_ARP || decided_class == CLASS_REGISTER ||
                     decided_class == CLASS_ECHO;

  // echo data words after byte 50
  wire [15:0] echo_bytes = ip_length - 16'd36;
  wire [6:0]  echo_words = ip_length > 16'd36 ? 7'((echo_bytes + 16'd3) >> 2) : 7'd0;
  wire commit      = deciding && wants_reply && has_slot;

  execute_entry_t new_execute;
  reply_entry_t   new_reply;

  always_comb begin
    new_execute.register_request = decided_class == CLASS_REGISTER;
    new_execute.echo             = decided_class == CLASS_ECHO;
    new_execute.write            = operation == 8'd2;
    new_execute.count            = decided_class == CLASS_ECHO ? echo_words : count[6:0];
    new_execute.address          = address;
    new_execute.status           = decided_class == CLASS_REGISTER ? decided_status : STATUS_DONE[1:0];

    new_reply.register_request   = decided_class == CLASS_REGISTER;
    new_reply.echo               = decided_class == CLASS_ECHO;
    new_reply.write              = operation == 8'd2;
    new_reply.count              = decided_class == CLASS_ECHO ? echo_words : count[6:0];
    new_reply.peer_mac           = decided_class == CLASS_ARP ? arp_sender_mac : source_mac;
    new_reply.peer_ip            = decided_class == CLASS_ARP ? arp_sender_ip : source_ip;
    new_reply.peer_port          = source_port;
    new_reply.local_mac          = frame_mac;
    new_reply.local_ip           = frame_ip;
    new_reply.tag                = tag;
    new_reply.operation          = operation;
    new_reply.status_byte        = count;
    new_reply.address            = address;
    new_reply.ip_length          = ip_length;
    new_reply.echo_checksum      = echo_checksum;
    new_reply.echo_sequence      = icmp_sequence;
  end

  // EXECUTE
  typedef enum logic [1:0] {EXECUTE_IDLE, EXECUTE_ACCESS, EXECUTE_COPY} execute_state_t;

  execute_state_t  execute_state;
  logic [5:0]      access_index;
  logic [5:0]      remaining;     // accesses after the current one
  logic [31:0]     request_word;

  wire [SLOT_BITS-1:0] execute_slot = executed[SLOT_BITS-1:0];
  execute_entry_t      execute_entry;

  assign execute_entry = execute_queue[execute_slot];

  wire execute_pending = executed != tail;
  wire needs_bus       = execute_entry.register_request && execute_entry.status == STATUS_DONE[1:0];
  wire access_more     = execute_state == EXECUTE_ACCESS && bus_done && !bus_timeout && !bus_error &&
                         remaining != '0;

  // The request buffer is read one word ahead, so its output already holds
  // the write data when the next request is made.
  wire [5:0] request_index = access_more || execute_state == EXECUTE_COPY ? access_index + 6'd1 :
                             execute_state == EXECUTE_ACCESS ? access_index : 6'd0;

  assign bus_write_data = request_word;

  logic                   reply_write;
  logic [BUFFER_BITS-1:0] reply_write_address;
  logic [31:0]            reply_write_data;
  logic                   status_write;
  logic [2:0]             status_value;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      execute_state       <= EXECUTE_IDLE;
      executed            <= '0;
      access_index        <= '0;
      remaining           <= '0;
      bus_request         <= 1'b0;
      bus_write           <= 1'b0;
      bus_address         <= '0;
      reply_write         <= 1'b0;
      reply_write_address <= '0;
      reply_write_data    <= '0;
      status_write        <= 1'b0;
      status_value        <= '0;
    end else begin
      bus_request  <= 1'b0;
      reply_write  <= 1'b0;
      status_write <= 1'b0;

      case (execute_state)
        EXECUTE_IDLE:
          if (execute_pending) begin
            if (execute_entry.echo && execute_entry.count != '0) begin
              access_index  <= '0;
              remaining     <= 6'(execute_entry.count - 7'd1);
              execute_state <= EXECUTE_COPY;
            end else if (!needs_bus) begin
              status_write <= 1'b1;
              status_value <= {1'b0, execute_entry.status};
              executed     <= executed + 1'b1;
            end else if (bus_ready) begin
              bus_request   <= 1'b1;
              bus_write     <= execute_entry.write;
              bus_address   <= {execute_entry.address[31:2], 2'b00};
              access_index  <= '0;
              remaining     <= 6'(execute_entry.count - 7'd1);
              execute_state <= EXECUTE_ACCESS;
            end
          end

        EXECUTE_ACCESS:
          if (bus_done) begin
            reply_write         <= !bus_write && !bus_timeout && !bus_error;
            reply_write_address <= {execute_slot, access_index};
            reply_write_data    <= bus_read_data;

            // a refused access ends the request as a timeout does
            if (bus_timeout) begin
              status_write  <= 1'b1;
              status_value  <= STATUS_BUS_TIMEOUT[2:0];
              executed      <= executed + 1'b1;
              execute_state <= EXECUTE_IDLE;
            end else if (bus_error) begin
              status_write  <= 1'b1;
              status_value  <= STATUS_REFUSED[2:0];
              executed      <= executed + 1'b1;
              execute_state <= EXECUTE_IDLE;
            end else if (remaining == '0) begin
              status_write  <= 1'b1;
              status_value  <= STATUS_DONE[2:0];
              executed      <= executed + 1'b1;
              execute_state <= EXECUTE_IDLE;
            end else begin
              access_index <= access_index + 6'd1;
              remaining    <= remaining - 6'd1;
              bus_address  <= bus_address + 32'd4;
              bus_request  <= 1'b1;
            end
          end

        // echo data goes from the request buffer to the reply buffer, a word a cycle
        EXECUTE_COPY: begin
          reply_write         <= 1'b1;
          reply_write_address <= {execute_slot, access_index};
          reply_write_data    <= request_word;
          access_index        <= access_index + 6'd1;
          remaining           <= remaining - 6'd1;
          if (remaining == '0) begin
            status_write  <= 1'b1;
            status_value  <= STATUS_DONE[2:0];
            executed      <= executed + 1'b1;
            execute_state <= EXECUTE_IDLE;
          end
        end

        default:
          execute_state <= EXECUTE_IDLE;
      endcase
    end
  end

  // The status lands one cycle after the slot is handed on, and the
  // transmitter reads it one cycle after it sees the slot, so the two meet.
  logic [SLOT_BITS-1:0] status_slot;

  always_ff @(posedge clock or posedge reset) begin
    if (reset)
      status_slot <= '0;
    else
      status_slot <= execute_slot;
  end

  // TRANSMIT
  typedef enum logic [1:0] {TRANSMIT_IDLE, TRANSMIT_LOAD, TRANSMIT_SEND} transmit_state_t;

  transmit_state_t transmit_state;
  reply_entry_t    reply;
  logic [2:0]      reply_status;
  logic [6:0]      word_number;
  logic [15:0]     data_hold;
  logic [31:0]     reply_word;
  logic [19:0]     checksum_sum;
  logic [15:0]     ip_checksum;

  wire [SLOT_BITS-1:0] transmit_slot = head[SLOT_BITS-1:0];

  wire [6:0] reply_words = reply.echo ? reply.count :
                           reply.register_request && reply_status == STATUS_DONE[2:0] && !reply.write ?
                           reply.count : 7'd0;
  wire [6:0] data_index  = word_number - 7'd12;

  wire [15:0] ip_total   = reply.echo ? reply.ip_length : 16'd36 + {7'd0, reply_words, 2'b00};
  wire [15:0] udp_total  = 16'd16 + {7'd0, reply_words, 2'b00};

  // frame length before the FCS, at least 60 bytes
  wire [15:0] reply_length = reply.register_request || reply.echo ? 16'd14 + ip_total : 16'd42;
  wire [8:0]  padded_end   = 9'((reply_length < 16'd60 ? 16'd60 : reply_length) - 16'd1);

  logic [6:0] last_word;
  logic [1:0] last_bytes;
  logic [8:0] reply_end;    // first byte of the padding

  wire transmit_advance = transmit_state == TRANSMIT_SEND && transmit_ready;
  wire [6:0] next_word  = transmit_advance ? word_number + 7'd1 : word_number;
  wire [5:0] reply_index = next_word >= 7'd12 ? 6'(next_word - 7'd12) : 6'd0;

  // HEADER BYTES
  // The first 48 bytes of each kind of reply, first byte in the top bits.
  logic [383:0] register_header;
  logic [383:0] echo_header;
  logic [383:0] arp_header;
  logic [383:0] reply_header;

  wire [111:0] ethernet_header = {reply.peer_mac, reply.local_mac, 16'h0800};
  wire [79:0]  ip_fixed        = {16'h4500, ip_total, 16'h0000, 16'h4000, 8'd64, reply.echo ? 8'd1 : 8'd17};
  wire [79:0]  ip_addresses    = {ip_checksum, reply.local_ip, reply.peer_ip};

  assign register_header = {ethernet_header, ip_fixed, ip_addresses,
                            REGISTER_PORT, reply.peer_port, udp_total, 16'h0000,
                            reply.tag, reply.operation | 8'h80, 5'd0, reply_status,
                            reply.address[7:0], reply.address[15:8]};

  assign echo_header     = {ethernet_header, ip_fixed, ip_addresses,
                            16'h0000, reply.echo_checksum, reply.echo_sequence,
                            reply.tag, reply.operation, reply.status_byte,
                            reply.address[7:0], reply.address[15:8]};

  assign arp_header      = {reply.peer_mac, reply.local_mac, 16'h0806,
                            16'h0001, 16'h0800, 8'd6, 8'd4, 16'h0002,
                            reply.local_mac, reply.local_ip, reply.peer_mac, reply.peer_ip, 48'd0};

  assign reply_header = reply.echo ? echo_header : reply.register_request ? register_header : arp_header;

  function automatic logic [31:0] reverse_bytes(input logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  // Word 12 + i carries the upper half of data word i - 1 (the address for
  // i = 0) and the lower half of data word i.
  logic [31:0] frame_word;

  always_comb begin
    if (word_number < 7'd12)
      frame_word = reverse_bytes(reply_header[383 - 32 * word_number[3:0] -: 32]);
    else begin
      frame_word[15:0]  = word_number == 7'd12 ?
                          (reply.register_request || reply.echo ? reply.address[31:16] : 16'd0) : data_hold;
      frame_word[31:16] = data_index < reply_words ? reply_word[15:0] : 16'd0;
    end

    // Bytes past the reply are cleared, because an echo takes bytes 42 to 49 from
    // header registers and its last word from the slot, and past a short message
    // these still hold an earlier frame's bytes or the request's padding.
    for (int k = 0; k < 4; k++)
      if ({word_number, 2'(k)} >= reply_end)
        frame_word[8*k +: 8] = 8'd0;
  end

  assign transmit_valid = transmit_state == TRANSMIT_SEND;
  assign transmit_data  = frame_word;
  assign transmit_last  = word_number == last_word;
  assign transmit_bytes = last_bytes;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      transmit_state <= TRANSMIT_IDLE;
      head           <= '0;
      reply          <= '0;
      reply_status   <= '0;
      word_number    <= '0;
      data_hold      <= '0;
      checksum_sum   <= '0;
      ip_checksum    <= '0;
      last_word      <= 7'd14;
      last_bytes     <= 2'd3;
      reply_end      <= 9'd60;
    end else begin
      // Every reply is at least 42 bytes and its frame 15 words long, so these
      // settle before they are used.
      last_word    <= padded_end[8:2];
      last_bytes   <= padded_end[1:0];
      reply_end    <= reply_length[8:0];
      checksum_sum <= (reply.echo ? 20'h0C501 : 20'h0C511) + 20'(ip_total) +
                      20'(reply.local_ip[31:16]) + 20'(reply.local_ip[15:0]) +
                      20'(reply.peer_ip[31:16]) + 20'(reply.peer_ip[15:0]);
      ip_checksum  <= ~fold(32'(checksum_sum));

      case (transmit_state)
        TRANSMIT_IDLE:
          if (head != executed) begin
            reply          <= reply_queue[transmit_slot];
            transmit_state <= TRANSMIT_LOAD;
          end

        TRANSMIT_LOAD: begin
          reply_status   <= status_queue[transmit_slot];
          word_number    <= '0;
          data_hold      <= '0;
          transmit_state <= TRANSMIT_SEND;
        end

        TRANSMIT_SEND:
          if (transmit_ready) begin
            if (word_number >= 7'd12)
              data_hold <= data_index < reply_words ? reply_word[31:16] : 16'd0;
            word_number <= word_number + 7'd1;
            if (word_number == last_word) begin
              word_number    <= '0;
              head           <= head + 1'b1;
              transmit_state <= TRANSMIT_IDLE;
            end
          end

        default:
          transmit_state <= TRANSMIT_IDLE;
      endcase
    end
  end

  // QUEUE MEMORIES
  always_ff @(posedge clock) begin
    if (commit) begin
      execute_queue[tail[SLOT_BITS-1:0]] <= new_execute;
      reply_queue[tail[SLOT_BITS-1:0]]   <= new_reply;
    end
    if (status_write)
      status_queue[status_slot] <= status_value;
  end

  always_ff @(posedge clock) begin
    if (buffer_write)
      request_buffer[buffer_write_address] <= buffer_write_data;
    request_word <= request_buffer[{execute_slot, request_index}];
  end

  always_ff @(posedge clock) begin
    if (reply_write)
      reply_buffer[reply_write_address] <= reply_write_data;
    reply_word <= reply_buffer[{transmit_slot, reply_index}];
  end

  // QUEUE TAIL AND COUNTERS
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      tail        <= '0;
      count_event <= '0;
    end else begin
      if (commit)
        tail <= tail + 1'b1;

      count_event <= '0;
      count_event[COUNT_FRAMES]         <= deciding;
      count_event[COUNT_RECEIVE_ERRORS] <= deciding && decided_class == CLASS_RECEIVE_ERROR;
      count_event[COUNT_IGNORED]        <= deciding && decided_class == CLASS_IGNORED;
      count_event[COUNT_IP_ERRORS]      <= deciding && decided_class == CLASS_IP_ERROR;
      count_event[COUNT_UDP_ERRORS]     <= deciding && decided_class == CLASS_UDP_ERROR;
      count_event[COUNT_REQUEST_ERRORS] <= deciding && decided_class == CLASS_REQUEST_ERROR;
      count_event[COUNT_ARP_REPLIES]    <= commit && decided_class == CLASS_ARP;
      count_event[COUNT_REQUESTS]       <= commit && decided_class == CLASS_REGISTER;
      count_event[COUNT_ECHO_REPLIES]   <= commit && decided_class == CLASS_ECHO;
      count_event[COUNT_DROPPED]        <= deciding && wants_reply && !has_slot;
      count_event[COUNT_BUS_TIMEOUTS]   <= execute_state == EXECUTE_ACCESS && bus_done && bus_timeout;
      count_event[COUNT_REPLIES_SENT]   <= transmit_advance && transmit_last;
    end
  end

endmodule
