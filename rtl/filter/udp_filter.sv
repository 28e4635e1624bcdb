// Multicast UDP filter: header checks, group and port match, cut-through payload into the feed FIFO.
module udp_filter #(
  parameter int FIFO_DEPTH_LOG2 = 9
) (
  input  logic        clock,
  input  logic        reset,

  input  logic        in_valid,
  input  logic [7:0]  in_data,
  input  logic        in_start,
  input  logic        in_end,
  input  logic        in_good,
  input  logic        in_receive_error,

  input  logic [3:0][31:0] entry_address,
  input  logic [3:0][15:0] entry_port,
  input  logic [3:0]       entry_enable,
  input  logic             entries_loaded,
  output logic             frame_idle,

  output logic        write_valid,
  input  logic        write_ready,
  output logic [35:0] write_data,
  input  logic [FIFO_DEPTH_LOG2:0] write_level,

  output logic        count_accepted,
  output logic        count_rejected_address,
  output logic        count_rejected_header,
  output logic        count_fifo_overflow
);

  localparam logic [1:0] KIND_DATA    = 2'd0;
  localparam logic [1:0] KIND_LAST    = 2'd1;
  localparam logic [1:0] KIND_VERDICT = 2'd2;
  localparam logic [1:0] KIND_START   = 2'd3;
  localparam int         DECISION_OFFSET = 41;
  localparam int         DEPTH = 1 << FIFO_DEPTH_LOG2;

  // INPUT STAGE
  // The MAC's outputs are registered once more here, so the MAC and the filter
  // can sit apart without the byte strobe crossing the gap in the same cycle.
  logic       byte_valid;
  logic [7:0] byte_data;
  logic       byte_start;
  logic       byte_end;
  logic       byte_good;
  logic       byte_receive_error;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      byte_valid         <= 1'b0;
      byte_data          <= '0;
      byte_start         <= 1'b0;
      byte_end           <= 1'b0;
      byte_good          <= 1'b0;
      byte_receive_error <= 1'b0;
    end else begin
      byte_valid         <= in_valid;
      byte_data          <= in_data;
      byte_start         <= in_start;
      byte_end           <= in_end;
      byte_good          <= in_good;
      byte_receive_error <= in_receive_error;
    end

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    PAYLOAD,
    SKIP
  } phase_t;

  phase_t      phase;
  logic        room;
  logic        port_open;

  // Three free places cover the word being written plus the last data word
  // and the verdict that every packet must still be able to write. Room is
  // judged from the level of the previous cycle, and a word passes two
  // registers on its way out, so two more places are kept for words in flight.
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      room      <= 1'b0;
      port_open <= 1'b0;
    end else begin
      room      <= write_level <= (FIFO_DEPTH_LOG2 + 1)'(DEPTH - 5);
      port_open <= write_ready;
    end

  // The idle flag comes from a flop because it enables the load of every
  // entry bit. The copy may be made up to two cycles into a frame, which is
  // harmless, because the entries are first read at byte 31.
  always_ff @(posedge clock or posedge reset)
    if (reset)
      frame_idle <= 1'b0;
    else
      frame_idle <= phase == IDLE && !byte_valid && !in_valid;

  // HEADER POSITION
  // Byte offsets count from the destination address. The offset and the
  // field flags are worked out a byte ahead, so that every header register
  // below is loaded by a single flag. They follow every byte, not only the
  // header, because the offset saturates and no flag is set past byte 41.
  // A flag left set by a frame that ended early can act on the next start
  // byte, which is harmless, since every field is loaded again later.
  logic [5:0]  offset;             // offset of the byte at hand, saturates at 63
  logic        in_mac;             // bytes 1 to 5
  logic        in_ethertype;       // bytes 12 and 13
  logic        at_version;         // byte 14
  logic        in_ip_length;       // bytes 16 and 17
  logic        in_fragment;        // bytes 20 and 21
  logic        at_protocol;        // byte 23
  logic        in_ip_header;       // bytes 14 to 33
  logic        in_group;           // bytes 30 to 33
  logic [3:0]  at_group;           // byte 30 + k, the group's octets from the first
  logic        at_port_high;       // byte 36
  logic        at_port_low;        // byte 37
  logic        in_udp_length;      // bytes 38 and 39
  logic        at_udp_high;        // byte 38
  logic        at_udp_low;         // byte 39
  logic        at_decision;        // byte 41

  // A flag for offset n is loaded from offset n - 1, and a start byte is
  // offset 0.
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      offset        <= '0;
      in_mac        <= 1'b0;
      in_ethertype  <= 1'b0;
      at_version    <= 1'b0;
      in_ip_length  <= 1'b0;
      in_fragment   <= 1'b0;
      at_protocol   <= 1'b0;
      in_ip_header  <= 1'b0;
      in_group      <= 1'b0;
      at_group      <= '0;
      at_port_high  <= 1'b0;
      at_port_low   <= 1'b0;
      in_udp_length <= 1'b0;
      at_udp_high   <= 1'b0;
      at_udp_low    <= 1'b0;
      at_decision   <= 1'b0;
    end else if (byte_valid) begin
      offset        <= byte_start ? 6'd1 : offset == 6'd63 ? offset : offset + 1'b1;
      in_mac        <= byte_start || offset <= 6'd4;
      in_ethertype  <= !byte_start && (offset == 6'd11 || offset == 6'd12);
      at_version    <= !byte_start && offset == 6'd13;
      in_ip_length  <= !byte_start && (offset == 6'd15 || offset == 6'd16);
      in_fragment   <= !byte_start && (offset == 6'd19 || offset == 6'd20);
      at_protocol   <= !byte_start && offset == 6'd22;
      in_ip_header  <= !byte_start && offset >= 6'd13 && offset <= 6'd32;
      in_group      <= !byte_start && offset >= 6'd29 && offset <= 6'd32;
      for (int octet = 0; octet < 4; octet++)
        at_group[octet] <= !byte_start && offset == 6'(29 + octet);
      at_port_high  <= !byte_start && offset == 6'd35;
      at_port_low   <= !byte_start && offset == 6'd36;
      in_udp_length <= !byte_start && (offset == 6'd37 || offset == 6'd38);
      at_udp_high   <= !byte_start && offset == 6'd37;
      at_udp_low    <= !byte_start && offset == 6'd38;
      at_decision   <= !byte_start && offset == 6'(DECISION_OFFSET - 1);
    end

  // HEADER FIELDS
  // Fields are shifted in as they pass. The start byte is always a header
  // byte, so the destination address begins with it.
  logic [47:0] mac_address;
  logic [15:0] ethertype;
  logic [7:0]  version;
  logic [15:0] ip_length;
  logic [13:0] fragment;           // MF flag and fragment offset
  logic [7:0]  protocol;
  logic [22:0] group_low;          // low 23 bits of the destination IP
  logic [15:0] udp_length;
  logic [7:0]  high_byte;
  logic [19:0] checksum;

  // The group address and port are compared with the entries, which can be
  // placed far from the filter's control logic. Their bytes are compared as
  // they pass, a cycle late, from a copy of the byte per entry that the placer
  // can put next to that entry and with enables that are flops, so that no logic
  // sits in front of the long enable nets. The group is also shifted into a
  // register of its own for the MAC address check.
  logic [7:0]  byte_lag;
  logic [3:0][7:0] entry_lag;     // one copy per entry
  logic        take_group;
  logic [3:0]  take_octet;
  logic        take_port_high;
  logic        take_port_low;
  logic [3:0][3:0] group_equal;    // per entry and octet
  logic [3:0]  port_high_equal;
  logic [3:0]  port_low_equal;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      byte_lag        <= '0;
      take_group      <= 1'b0;
      take_octet      <= '0;
      take_port_high  <= 1'b0;
      take_port_low   <= 1'b0;
      group_low       <= '0;
    end else begin
      if (byte_valid)
        byte_lag <= byte_data;
      take_group      <= byte_valid && in_group;
      take_octet      <= {4{byte_valid}} & at_group;
      take_port_high  <= byte_valid && at_port_high;
      take_port_low   <= byte_valid && at_port_low;
      if (take_group)
        group_low <= {group_low[14:0], byte_lag};
    end

  // One block per entry, so that Icarus indexes the packed entry arrays with a constant.
  for (genvar entry = 0; entry < 4; entry++) begin : compare
    // The four copies of the byte are kept apart on purpose, because one copy
    // for all entries cost a routing hop of 3 ns on the receive clock.
    (* keep *)
    always_ff @(posedge clock or posedge reset)
      if (reset)
        entry_lag[entry] <= '0;
      else
        entry_lag[entry] <= byte_data;

    always_ff @(posedge clock or posedge reset)
      if (reset) begin
        group_equal[entry]     <= '0;
        port_high_equal[entry] <= 1'b0;
        port_low_equal[entry]  <= 1'b0;
      end else begin
        for (int octet = 0; octet < 4; octet++)
          if (take_octet[octet])
            group_equal[entry][octet] <= entry_lag[entry] == entry_address[entry][8 * (3 - octet) +: 8];
        if (take_port_high)
          port_high_equal[entry] <= entry_lag[entry] == entry_port[entry][15:8];
        if (take_port_low)
          port_low_equal[entry] <= entry_lag[entry] == entry_port[entry][7:0];
      end
  end

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      mac_address <= '0;
      ethertype   <= '0;
      version     <= '0;
      ip_length   <= '0;
      fragment    <= '0;
      protocol    <= '0;
      udp_length  <= '0;
      high_byte   <= '0;
      checksum    <= '0;
    end else if (byte_valid) begin
      if (byte_start || in_mac)
        mac_address <= {mac_address[39:0], byte_data};
      if (in_ethertype)
        ethertype <= {ethertype[7:0], byte_data};
      if (at_version)
        version <= byte_data;
      if (in_ip_length)
        ip_length <= {ip_length[7:0], byte_data};
      if (in_fragment)
        fragment <= {fragment[5:0], byte_data};
      if (at_protocol)
        protocol <= byte_data;
      if (in_udp_length)
        udp_length <= {udp_length[7:0], byte_data};

      // Ones' complement sum of the IPv4 header, carries kept in the top bits
      if (byte_start)
        checksum <= '0;
      else if (in_ip_header) begin
        if (!offset[0])
          high_byte <= byte_data;
        else
          checksum <= checksum + 20'({high_byte, byte_data});
      end
    end

  // HEADER CHECKS
  // Each check is a register of fields that were complete a cycle or more
  // earlier, so none of them needs an enable. Every field is complete two
  // cycles before the decision at byte 41 (the UDP length, at byte 39).
  // The UDP length is compared a byte at a time as it passes, because its
  // low byte arrives only two cycles before the decision.
  logic [15:0] ip_payload_length;
  logic [16:0] checksum_folded;
  logic        checksum_ok;
  logic        fields_ok;
  logic        mac_prefix_ok;
  logic        mac_group_ok;
  logic        udp_high_ok;
  logic        udp_high_zero;
  logic        length_ok;
  logic [3:0]  group_match;
  logic [3:0]  entry_hit;
  logic        header_ok;
  logic        address_ok;
  logic        accept_ready;
  logic [1:0]  entry_index;
  logic [15:0] payload_length_next;
  logic        payload_empty;
  logic        payload_single;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      ip_payload_length   <= '0;
      checksum_folded     <= '0;
      checksum_ok         <= 1'b0;
      fields_ok           <= 1'b0;
      mac_prefix_ok       <= 1'b0;
      mac_group_ok        <= 1'b0;
      udp_high_ok         <= 1'b0;
      udp_high_zero       <= 1'b0;
      length_ok           <= 1'b0;
      group_match         <= '0;
      entry_hit           <= '0;
      header_ok           <= 1'b0;
      address_ok          <= 1'b0;
      accept_ready        <= 1'b0;
      entry_index         <= '0;
      payload_length_next <= '0;
      payload_empty       <= 1'b0;
      payload_single      <= 1'b0;
    end else begin
      ip_payload_length <= ip_length - 16'd20;
      checksum_folded   <= 17'(checksum[15:0]) + 17'(checksum[19:16]);
      checksum_ok       <= checksum_folded[15:0] + 16'(checksum_folded[16]) == 16'hFFFF;
      fields_ok         <= ethertype == 16'h0800 && version == 8'h45 && fragment == 14'd0 &&
                           protocol == 8'd17;
      mac_prefix_ok     <= mac_address[47:23] == {24'h01005E, 1'b0};
      mac_group_ok      <= mac_address[22:0] == group_low;

      if (byte_valid && at_udp_high) begin
        udp_high_ok   <= byte_data == ip_payload_length[15:8];
        udp_high_zero <= byte_data == 8'd0;
      end
      if (byte_valid && at_udp_low)
        length_ok <= udp_high_ok && byte_data == ip_payload_length[7:0] &&
                     !(udp_high_zero && byte_data < 8'd8);

      for (int entry = 0; entry < 4; entry++) begin
        group_match[entry] <= group_equal[entry] == '1;
        entry_hit[entry]   <= group_match[entry] && port_high_equal[entry] && port_low_equal[entry] &&
                              entry_enable[entry] && entries_loaded;
      end

      // The decision needs only accept_ready. The other two flags tell the
      // counters which rule failed. Room is taken here a cycle before the
      // decision, which is safe because nothing else writes the FIFO between
      // packets, so the level can only fall.
      header_ok    <= fields_ok && checksum_ok && length_ok;
      address_ok   <= mac_prefix_ok && mac_group_ok && entry_hit != '0;
      accept_ready <= fields_ok && checksum_ok && length_ok && mac_prefix_ok && mac_group_ok &&
                      entry_hit != '0 && room && port_open;
      entry_index <= entry_hit[0] ? 2'd0 : entry_hit[1] ? 2'd1 : entry_hit[2] ? 2'd2 : 2'd3;

      payload_length_next <= udp_length - 16'd8;
      payload_empty       <= udp_length == 16'd8;
      payload_single      <= udp_length == 16'd9;
    end

  // DECISION
  logic decide;
  logic decide_accept;

  assign decide        = byte_valid && phase == HEADER && at_decision;
  assign decide_accept = accept_ready;

  // PAYLOAD PACKING
  // Bytes are written into their lane of the assembly word, so no byte
  // multiplexer sits in front of a register. A complete word stays in the
  // assembly register until the next payload byte shows that it is not the
  // last one, and it is copied out in that byte's cycle.
  logic        start_pending;
  logic [15:0] payload_length;
  logic [15:0] remaining;
  logic        payload_done;      // remaining is zero
  logic        payload_active;    // phase is PAYLOAD and bytes remain
  logic        payload_final;     // remaining is one
  logic [3:0][7:0] assembly;
  logic [1:0]  fill;              // lane of the next byte
  logic        word_complete;     // the assembly word holds four bytes
  logic [31:0] held_word;
  logic        held_release;      // held word goes out this cycle
  logic        last_ready;        // the final byte was packed last cycle
  logic [1:0]  last_lane;
  logic        last_pending;
  logic [31:0] last_word;
  logic [1:0]  last_bytes;
  logic        verdict_pending;
  logic [3:0]  verdict;
  logic        packet_open;
  logic        overflowed;
  logic        overflow_counted;

  logic        payload_byte;
  logic        write_held;
  logic        truncate;          // the held word going out finds no room
  logic        abandon;
  logic        frame_end;
  logic        closing;           // the packet's frame ended last cycle
  logic        end_good;
  logic        end_receive_error;
  logic        short_frame;

  assign truncate     = held_release && !room;
  assign payload_byte = byte_valid && payload_active && !truncate;
  assign write_held   = payload_byte && word_complete;
  assign abandon      = packet_open && !port_open;
  assign frame_end    = byte_valid && byte_end && (phase == PAYLOAD || phase == SKIP);
  assign short_frame  = !overflowed && !truncate && !payload_done;

  // LANES
  // Unused lanes of a word are cleared by its first byte.
  always_ff @(posedge clock or posedge reset)
    if (reset)
      assembly <= '0;
    else if (payload_byte)
      for (int lane = 0; lane < 4; lane++)
        if (fill == 2'(lane))
          assembly[lane] <= byte_data;
        else if (fill == 2'd0)
          assembly[lane] <= '0;

  // The held word follows a complete assembly word, which is enough, because
  // it is read only in the cycle after the word was released.
  always_ff @(posedge clock)
    if (word_complete)
      held_word <= assembly;

  // WRITE PORT
  logic        word_valid;
  logic [35:0] word_data;

  always_comb begin
    word_valid = 1'b0;
    word_data  = '0;
    if (start_pending) begin
      word_valid = 1'b1;
      word_data  = {KIND_START, 16'd0, entry_index, payload_length};
    end else if (held_release) begin
      word_valid = 1'b1;
      word_data  = truncate ? {KIND_LAST, 2'd3, held_word} : {KIND_DATA, 2'd0, held_word};
    end else if (last_pending) begin
      word_valid = 1'b1;
      word_data  = {KIND_LAST, last_bytes, last_word};
    end else if (verdict_pending) begin
      word_valid = 1'b1;
      word_data  = {KIND_VERDICT, 30'd0, verdict};
    end
  end

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      write_valid <= 1'b0;
      write_data  <= '0;
    end else begin
      write_valid <= word_valid && !abandon;
      write_data  <= word_data;
    end

  // PACKET STATE
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      phase                  <= IDLE;
      start_pending          <= 1'b0;
      payload_length         <= '0;
      remaining              <= '0;
      payload_done           <= 1'b1;
      payload_active         <= 1'b0;
      payload_final          <= 1'b0;
      fill                   <= '0;
      word_complete          <= 1'b0;
      held_release           <= 1'b0;
      last_ready             <= 1'b0;
      last_lane              <= '0;
      closing                <= 1'b0;
      end_good               <= 1'b0;
      end_receive_error      <= 1'b0;
      last_pending           <= 1'b0;
      last_word              <= '0;
      last_bytes             <= '0;
      verdict_pending        <= 1'b0;
      verdict                <= '0;
      packet_open            <= 1'b0;
      overflowed             <= 1'b0;
      overflow_counted       <= 1'b0;
      count_accepted         <= 1'b0;
      count_rejected_address <= 1'b0;
      count_rejected_header  <= 1'b0;
      count_fifo_overflow    <= 1'b0;
    end else begin
      count_accepted         <= 1'b0;
      count_rejected_address <= 1'b0;
      count_rejected_header  <= 1'b0;
      count_fifo_overflow    <= 1'b0;

      // The held word is written in the cycle after the byte that releases
      // it, which keeps the payload byte off the write-port path. Room for
      // it is judged in that cycle too, and a word without room ends the
      // payload as its last word, so the byte that released it is dropped and
      // no further byte is taken.
      held_release <= write_held && !abandon;

      // The last word leaves a cycle after its final byte was packed. Its
      // registers are loaded whenever a last word may be due, because they
      // are read only while last_pending is set.
      last_ready <= 1'b0;
      if (last_ready || closing)
        last_word <= assembly;
      if (last_ready)
        last_bytes <= last_lane;
      else if (closing)
        last_bytes <= word_complete ? 2'd3 : fill - 1'b1;
      if (last_ready && !truncate)
        last_pending <= 1'b1;

      // Words leaving. A word refused by a closed port is caught by the
      // abandon check a cycle later.
      if (word_valid) begin
        if (start_pending)
          start_pending <= 1'b0;
        else if (!held_release && last_pending)
          last_pending <= 1'b0;
        else if (!held_release && verdict_pending) begin
          verdict_pending <= 1'b0;
          packet_open     <= 1'b0;
        end
      end

      // frame phases
      case (phase)
        IDLE:
          if (byte_valid && byte_start) begin
            phase <= phase_t'(byte_end ? IDLE : HEADER);
            if (byte_end)
              count_rejected_header <= 1'b1;
          end

        HEADER:
          if (decide) begin
            phase            <= phase_t'(byte_end ? IDLE : SKIP);
            overflowed       <= 1'b0;
            overflow_counted <= 1'b0;
            if (!header_ok)
              count_rejected_header <= 1'b1;
            else if (!address_ok)
              count_rejected_address <= 1'b1;
            else if (!accept_ready) begin
              count_fifo_overflow <= 1'b1;
              overflow_counted    <= 1'b1;
            end else begin
              phase          <= phase_t'(byte_end ? IDLE : PAYLOAD);
              count_accepted <= 1'b1;
              start_pending  <= 1'b1;
              packet_open    <= 1'b1;
              payload_length <= payload_length_next;
              remaining      <= payload_length_next;
              payload_done   <= payload_empty;
              payload_final  <= payload_single;
              fill           <= '0;
            end
          end else if (byte_valid && byte_end) begin
            phase                 <= IDLE;
            count_rejected_header <= 1'b1;
          end

        PAYLOAD: begin
          if (payload_byte) begin
            remaining     <= remaining - 1'b1;
            payload_done  <= payload_final;
            payload_final <= remaining == 16'd2;
            fill          <= payload_final ? 2'd0 : fill + 1'b1;
            word_complete <= !payload_final && fill == 2'd3;
            if (payload_final) begin
              last_ready <= 1'b1;
              last_lane  <= fill;
            end
          end

          if (truncate)
            phase <= SKIP;
        end

        SKIP: ;

        default:
          phase <= IDLE;
      endcase

      if (truncate)
        overflowed <= 1'b1;
      if (truncate && !overflow_counted) begin
        count_fifo_overflow <= 1'b1;
        overflow_counted    <= 1'b1;
      end

      // FRAME END
      // The packet is closed in the cycle after its frame ends, from state
      // that no longer depends on the last byte. A payload cut short by the
      // end of the frame ends with the bytes it has.
      closing           <= (packet_open && frame_end) || (decide && byte_end && decide_accept);
      end_good          <= byte_good;
      end_receive_error <= byte_receive_error;

      if (frame_end)
        phase <= IDLE;

      if (closing) begin
        verdict_pending <= 1'b1;
        verdict         <= {overflowed || truncate, short_frame, end_receive_error,
                            end_good && !short_frame && !overflowed && !truncate};
        if (short_frame && (fill != 2'd0 || word_complete)) begin
          last_pending  <= 1'b1;
          word_complete <= 1'b0;
        end
      end

      // The payload flag is kept apart from the phase, because it gates every
      // payload register. It is written out flat, from flops only, for the
      // same reason. While it is set, the phase is PAYLOAD, so a frame end
      // is any last byte.
      payload_active <= (decide && decide_accept && !byte_end && !payload_empty) ||
                        (payload_active && !truncate && !abandon &&
                         !(byte_valid && (payload_final || byte_end)));

      // A port that closes under an open packet means the core side is in reset.
      if (abandon) begin
        start_pending   <= 1'b0;
        word_complete   <= 1'b0;
        last_ready      <= 1'b0;
        last_pending    <= 1'b0;
        verdict_pending <= 1'b0;
        packet_open     <= 1'b0;
        if (phase == PAYLOAD)
          phase <= phase_t'(byte_valid && byte_end ? IDLE : SKIP);
        if (!overflow_counted) begin
          count_fifo_overflow <= 1'b1;
          overflow_counted    <= 1'b1;
        end
      end
    end

endmodule
