// Egress link receiver and event checker for one channel, working from the LVDS pins.
`timescale 1ps/1fs
module tb_link_monitor #(
  parameter int  CHANNEL = 0,
  parameter real SAMPLE_DELAY = 1000.0       // ps after each forwarded clock edge, about half a bit
) (
  input logic [7:0] data,
  input logic       clock
);

  localparam bit [31:0] TRAINING = 32'h11111111;
  localparam int        LINE_A = 2 * CHANNEL;
  localparam int        LINE_B = 2 * CHANNEL + 1;

  // EVENT TYPES
  localparam bit [7:0] DATA = 8'h01;
  localparam bit [7:0] END_OF_PACKET = 8'h02;
  localparam bit [7:0] VOID = 8'h03;
  localparam bit [7:0] MESSAGE_ERROR = 8'h07;
  localparam int       FIRST_BIT = 10;

  typedef struct packed {
    bit [7:0]    kind;
    bit [383:0]  words;
    bit [383:0]  mask;
    int unsigned first;             // D: mark on line A, K: end mark on line A, C: gap flag, O: kind, P and N: window
    int unsigned second;            // D: mark on line B, K: end mark on line B, B: spurious errors allowed, P and N: boundary
    int unsigned flag;              // B: subscription filter on, P: last boundary of its window
    bit [31:0]   packet_sequence;   // B: packet sequence
    int unsigned restart_a;         // K: end mark on line A of a restart
    int unsigned restart_b;
    longint unsigned bound;         // K: latency bound of the packet in ps, 0 for the file's
  } item_t;

  typedef struct {
    bit [383:0] words;
    real        time_ps;
  } received_t;

  // EXPECTATION
  item_t     items[$];
  item_t     floating[$];
  bit        floating_used[$];
  int        position = 0;
  real       bound = 2.0e6;
  bit        enforce = 1;
  bit        loaded = 0;

  // LATENCY
  real       available = 0.0;
  int unsigned pending_a = 0;
  int unsigned pending_b = 0;
  real       latency_max = -1.0e30;
  real       latency_sum = 0.0;
  int        latency_count = 0;
  int        latency_over = 0;
  bit        in_restart = 0;          // the packet waited for every live line at a start or restart
  real       restart_max = -1.0e30;
  int        restart_count = 0;
  real       packet_bound = 2.0e6;    // bound of the packet being measured
  int        held_count = 0;          // events held to a bound derived for a hold
  real       held_max = -1.0e30;
  real       held_bound_max = 0.0;
  real       held_margin = 1.0e30;    // least room left under a derived bound
  int        plain_count = 0;
  real       plain_max = -1.0e30;

  // LINK RESET
  bit        reset_armed = 0;         // an R item was passed, so one link reset may come
  bit        reset_trained = 0;       // training seen since
  bit        hole_closed = 0;         // the first event after the training has been taken
  real       reset_training_time = 0.0;
  int        reset_hole_limit = 0;
  int        reset_link_errors = 0;
  int        reset_lost = 0;
  int        cut_lost = 0;            // events of packets cut by a core reset that never came

  // SUBSCRIPTION SWAP WINDOWS
  int        swaps_taken = 0;

  // COUNTS
  int        received_events = 0;
  int        matched = 0;
  int        data_seen = 0;
  int        link_errors = 0;
  int        spurious_errors = 0;
  bit [383:0] last_matched = '0;
  bit        have_last = 0;
  int        log_file = 0;
  int        latency_file = 0;

  // WINDOW OF A PACKET WHOSE FORWARDED COPY FAILS
  bit        window_open = 0;
  received_t window[$];

  function automatic bit [31:0] word_of(bit [383:0] words, int index);
    return words[32*index +: 32];
  endfunction

  function automatic string show(bit [383:0] words);
    string text = "";
    for (int i = 0; i < 12; i++) text = {text, $sformatf("%08x ", word_of(words, i))};
    return text;
  endfunction

  function automatic bit item_matches(item_t item, bit [383:0] words);
    return ((item.words ^ words) & item.mask) == '0;
  endfunction

  // LOAD
  task automatic load(string path);
    int    file;
    string kind;
    item_t item;
    file = $fopen(path, "r");
    if (file == 0) begin
      tb_pkg::fail($sformatf("channel %0d: cannot open %s", CHANNEL, path));
      return;
    end
    while ($fscanf(file, "%s", kind) == 1) begin
      item = '0;
      item.kind = kind[0];
      case (kind)
        "L": begin
          int unsigned value;
          int unsigned flag;
          void'($fscanf(file, "%d %d", value, flag));
          bound = value;
          enforce = flag != 0;
        end
        "D", "C", "O", "Y": begin
          bit [31:0] word;
          for (int i = 0; i < 12; i++) begin void'($fscanf(file, "%h", word)); item.words[32*i +: 32] = word; end
          for (int i = 0; i < 12; i++) begin void'($fscanf(file, "%h", word)); item.mask[32*i +: 32] = word; end
          if (kind == "D") void'($fscanf(file, "%d %d", item.first, item.second));
          else void'($fscanf(file, "%d", item.first));
          if (kind == "O") begin
            floating.push_back(item);
            floating_used.push_back(0);
          end else
            items.push_back(item);
        end
        "K": begin
          int unsigned limit;
          void'($fscanf(file, "%d %d %d %d %d", item.first, item.second, item.restart_a, item.restart_b, limit));
          item.bound = limit;
          items.push_back(item);
        end
        "R": begin
          void'($fscanf(file, "%d", item.first));
          items.push_back(item);
        end
        "B": begin
          void'($fscanf(file, "%h %d %d", item.packet_sequence, item.second, item.flag));
          items.push_back(item);
        end
        "P": begin
          bit [31:0] word;
          for (int i = 0; i < 12; i++) begin void'($fscanf(file, "%h", word)); item.words[32*i +: 32] = word; end
          for (int i = 0; i < 12; i++) begin void'($fscanf(file, "%h", word)); item.mask[32*i +: 32] = word; end
          void'($fscanf(file, "%d %d %d", item.first, item.second, item.flag));
          items.push_back(item);
        end
        "N": begin
          void'($fscanf(file, "%d %d", item.first, item.second));
          items.push_back(item);
        end
        "Z": items.push_back(item);
        default: tb_pkg::fail($sformatf("channel %0d: unknown expectation %s", CHANNEL, kind));
      endcase
    end
    $fclose(file);
    loaded = 1;
  endtask

  // AVAILABILITY OF INPUT
  // Earliest pin time of a marked byte over the two lines, or negative when neither drove it.
  function automatic real earliest(int unsigned mark_a, int unsigned mark_b);
    real time_a = mark_a != 0 ? tb_pkg::get_mark(LINE_A, mark_a) : -1.0;
    real time_b = mark_b != 0 ? tb_pkg::get_mark(LINE_B, mark_b) : -1.0;
    if (time_a < 0) return time_b;
    if (time_b < 0) return time_a;
    return time_a < time_b ? time_a : time_b;
  endfunction

  function automatic void fold_packet_end();
    real end_time;
    if (pending_a == 0 && pending_b == 0) return;
    end_time = earliest(pending_a, pending_b);
    if (end_time < 0)
      tb_pkg::fail($sformatf("channel %0d: events of a packet came before the previous packet reached the pins", CHANNEL));
    else if (end_time > available)
      available = end_time;
    pending_a = 0;
    pending_b = 0;
  endfunction

  // A restart is accepted only when every live line has delivered its number, so the packet is not in
  // sequence before the last of those copies has ended.
  function automatic void take_marks(item_t item, real arrival);
    if (item.kind == "N") return;
    if (item.kind == "R") begin
      reset_armed = 1;
      reset_hole_limit = item.first;
      return;
    end
    fold_packet_end();
    pending_a = item.first;
    pending_b = item.second;
    packet_bound = item.bound != 0 ? real'(item.bound) : bound;
    in_restart = item.restart_a != 0 || item.restart_b != 0;
    if (in_restart) begin
      real seen_a = item.restart_a != 0 ? tb_pkg::get_mark(LINE_A, item.restart_a) : 0.0;
      real seen_b = item.restart_b != 0 ? tb_pkg::get_mark(LINE_B, item.restart_b) : 0.0;
      if (seen_a < 0) seen_a = arrival;
      if (seen_b < 0) seen_b = arrival;
      if (seen_a > available) available = seen_a;
      if (seen_b > available) available = seen_b;
    end
  endfunction

  function automatic bit is_mark(int index);
    return items[index].kind == "K" || items[index].kind == "R" || items[index].kind == "N";
  endfunction

  function automatic void skip_marks(real arrival);
    while (position < items.size() && is_mark(position)) begin
      take_marks(items[position], arrival);
      position++;
    end
  endfunction

  // The reference is the earliest copy of the entry that reached the pins after the packet before it
  // was complete in sequence. A copy that came earlier waited in its ring, so it does not count, and when
  // every copy came earlier the reference is the moment the packet became next in sequence.
  function automatic void measure(item_t item, real arrival);
    real reference = -1.0;
    real latency;
    bit  driven = 0;
    int unsigned marks[2] = '{item.first, item.second};
    for (int side = 0; side < 2; side++) begin
      real pin_time;
      if (marks[side] == 0) continue;
      pin_time = tb_pkg::get_mark(side == 0 ? LINE_A : LINE_B, marks[side]);
      if (pin_time < 0) pin_time = arrival;
      else driven = 1;
      if (pin_time >= available && (reference < 0 || pin_time < reference)) reference = pin_time;
    end
    if (!driven) begin
      tb_pkg::fail($sformatf("channel %0d: data event before its entry reached the pins: %s", CHANNEL, show(item.words)));
      return;
    end
    if (reference < 0) reference = available;
    latency = arrival - reference;
    if (latency_file != 0)
      $fdisplay(latency_file, "%0.0f %0.0f %0.0f %0.0f %08x %08x %08x", arrival, reference, latency, packet_bound,
                word_of(item.words, 1), word_of(item.words, 2), word_of(item.words, 3));

    // A packet accepted at a start or restart leaves as one burst once every live line has delivered
    // it, so its events are reported apart.
    if (in_restart) begin
      restart_count++;
      if (latency > restart_max) restart_max = latency;
    end else begin
      latency_count++;
      latency_sum += latency;
      if (latency > latency_max) latency_max = latency;
    end
    if (packet_bound != bound) begin
      held_count++;
      if (latency > held_max) held_max = latency;
      if (packet_bound > held_bound_max) held_bound_max = packet_bound;
      if (packet_bound - latency < held_margin) held_margin = packet_bound - latency;
    end else begin
      plain_count++;
      if (latency > plain_max) plain_max = latency;
    end
    if (latency > packet_bound) begin
      latency_over++;
      if (enforce)
        tb_pkg::fail($sformatf("channel %0d: latency %0.1f ns over the bound of %0.1f ns for %s", CHANNEL,
                               latency / 1000.0, packet_bound / 1000.0, show(item.words)));
    end
  endfunction

  function automatic void consume(int index, bit [383:0] words, real arrival);
    if (items[index].kind == "D") measure(items[index], arrival);
    if (items[index].kind == "C" && items[index].first != 0 && arrival > available) available = arrival;
    matched++;
    last_matched = words;
    have_last = 1;
    tb_pkg::check(1, "");
  endfunction

  function automatic int next_ordered(int from);
    for (int i = from; i < items.size(); i++)
      if (!is_mark(i)) return i;
    return items.size();
  endfunction

  // An R item just ahead means a link reset may cut the event on the pins now.
  function automatic bit link_reset_due();
    if (reset_armed) return 1;
    for (int i = position; i < items.size() && is_mark(i); i++)
      if (items[i].kind == "R") begin
        reset_armed = 1;
        reset_hole_limit = items[i].first;
        return 1;
      end
    return 0;
  endfunction

  // EVENTS LOST TO A RESET
  // Events of a packet cut by a core reset arrive as a prefix, so the rest of them is skipped once one
  // fails to come.
  function automatic void skip_cut_packet(real arrival);
    while (position < items.size() && items[position].kind == "Y") begin
      cut_lost++;
      position++;
    end
    skip_marks(arrival);
  endfunction

  // SUBSCRIPTION SWAP
  // A P item is a packet boundary at which its window's subscription swap event may come, and the
  // packets that follow it are filtered by the old set. The last P item of a window requires the event.
  // Once it has come, the checker goes on from the N item of the same boundary, where the same packets
  // follow as the new set filters them.
  function automatic void take_swap(bit [383:0] words, real arrival);
    int target = -1;
    int last = position;
    for (int i = position + 1; i < items.size() && target < 0; i++) begin
      if (items[i].kind == "P" && items[i].first == items[position].first) last = i;
      if (items[i].kind == "N" && items[i].first == items[position].first && items[i].second == items[position].second)
        target = i;
    end
    if (!item_matches(items[position], words))
      tb_pkg::fail($sformatf("channel %0d: subscription swap mismatch\n  got      %s\n  expected %s", CHANNEL, show(words),
                             show(items[position].words)));
    else begin
      matched++;
      tb_pkg::check(1, "");
    end
    if (target < 0) begin
      tb_pkg::fail($sformatf("channel %0d: swap window %0d has no boundary %0d", CHANNEL, items[position].first,
                             items[position].second));
      return;
    end
    $display("SWAP channel %0d: window %0d, event at boundary %0d of 0 to %0d, %0.3f us", CHANNEL,
             items[position].first, items[position].second, items[last].second, arrival / 1.0e6);
    swaps_taken++;
    last_matched = words;
    have_last = 1;
    position = target + 1;
  endfunction

  // After the training that follows a link reset, the first event may skip one run of expected events:
  // those that were in the burst buffer, on the pins or half written by the packer. Each of them must
  // have had its entry at the pins before the training began.
  function automatic bit take_hole(bit [383:0] words, real arrival);
    int lost = 0;
    int found = -1;
    hole_closed = 1;
    for (int i = position; i < items.size() && lost <= reset_hole_limit; i++) begin
      if (items[i].kind == "B" || items[i].kind == "Z") break;
      if (is_mark(i)) continue;
      if (item_matches(items[i], words)) begin
        found = i;
        break;
      end
      lost++;
    end
    if (found < 0) return 0;
    for (int i = position; i < found; i++) begin
      if (is_mark(i)) begin
        take_marks(items[i], arrival);
        continue;
      end
      reset_lost++;
      if (items[i].kind == "D") begin
        real entry = earliest(items[i].first, items[i].second);
        if (entry < 0 || entry >= reset_training_time)
          tb_pkg::fail($sformatf("channel %0d: event lost at the link reset whose entry came after the training began: %s",
                                 CHANNEL, show(items[i].words)));
      end
    end
    position = found;
    return 1;
  endfunction

  // Floating events are required (1), optional before the first data event (0) or optional at any
  // time (2). Before the first data event the start-up ones are matched first, so that a line event
  // at power-up does not use up one that a later clock stop needs.
  function automatic bit match_floating(bit [383:0] words);
    int unsigned order[3];
    order = data_seen == 0 ? '{0, 1, 2} : '{1, 2, 2};
    foreach (order[pass])
      foreach (floating[i])
        if (!floating_used[i] && item_matches(floating[i], words) && floating[i].first == order[pass]) begin
          floating_used[i] = 1;
          matched++;
          tb_pkg::check(1, "");
          return 1;
        end
    return 0;
  endfunction

  // WINDOW EVALUATION
  function automatic bit in_window(bit [383:0] words, bit [31:0] packet_number);
    bit [7:0] kind = words[7:0];
    return (kind == DATA || kind == VOID || kind == END_OF_PACKET || kind == MESSAGE_ERROR)
           && word_of(words, 1) == packet_number;
  endfunction

  function automatic void close_window();
    received_t net[$];
    received_t ends[$];
    received_t errors_seen[$];
    item_t     wanted_data[$];
    item_t     wanted_control[$];
    int        last;
    int        found;
    bit [31:0] packet_number = items[position].packet_sequence;
    int        allowed = items[position].second;
    bit        filtered = items[position].flag;
    bit        owed = 1;
    int        flagged = -1;

    last = position + 1;
    while (last < items.size() && items[last].kind != "Z") begin
      if (items[last].kind == "D") wanted_data.push_back(items[last]);
      else if (items[last].kind == "C") wanted_control.push_back(items[last]);
      last++;
    end

    foreach (window[i]) begin
      case (window[i].words[7:0])
        DATA: net.push_back(window[i]);
        VOID: begin
          int ordinal = int'(word_of(window[i].words, 4) & 32'hFFFF);
          // With the subscription filter on, the events sent carry their ordinals and the void drops
          // those at or above its own.
          if (filtered)
            while (net.size() != 0 && int'(word_of(net[net.size() - 1].words, 2) >> 20) >= ordinal)
              void'(net.pop_back());
          else if (ordinal > net.size())
            tb_pkg::fail($sformatf("channel %0d: void from data event %0d of packet %0d, only %0d sent",
                                   CHANNEL, ordinal, packet_number, net.size()));
          else
            while (net.size() > ordinal) void'(net.pop_back());
        end
        END_OF_PACKET: ends.push_back(window[i]);
        default: errors_seen.push_back(window[i]);
      endcase
    end

    // FIRST-EVENT FLAG WITH THE FILTER ON
    // The first data event sent carries the flag. A void at or below the flagged ordinal owes it again,
    // and the end of packet takes a flag that is owed.
    if (filtered)
      foreach (window[i]) begin
        bit [31:0] head = word_of(window[i].words, 0);
        int        ordinal = int'(word_of(window[i].words, 2) >> 20);
        case (head[7:0])
          DATA: begin
            tb_pkg::check(head[FIRST_BIT] == owed, $sformatf("channel %0d: packet %0d data event %0d has first-event flag %0d, owed %0d",
                                                             CHANNEL, packet_number, ordinal, head[FIRST_BIT], owed));
            if (owed) flagged = ordinal;
            owed = 0;
          end
          VOID: begin
            ordinal = int'(word_of(window[i].words, 4) & 32'hFFFF);
            if (flagged >= 0 && ordinal <= flagged) begin
              owed = 1;
              flagged = -1;
            end
          end
          END_OF_PACKET: begin
            tb_pkg::check(head[FIRST_BIT] == owed, $sformatf("channel %0d: packet %0d end of packet has first-event flag %0d, owed %0d",
                                                             CHANNEL, packet_number, head[FIRST_BIT], owed));
            owed = 1;
            flagged = -1;
          end
          default: tb_pkg::check(!head[FIRST_BIT], $sformatf("channel %0d: packet %0d message error has the first-event flag",
                                                            CHANNEL, packet_number));
        endcase
      end

    if (net.size() != wanted_data.size())
      tb_pkg::fail($sformatf("channel %0d: packet %0d kept %0d data events after voids, expected %0d", CHANNEL,
                             packet_number, net.size(), wanted_data.size()));
    foreach (wanted_data[i]) begin
      if (i >= net.size()) break;
      if (item_matches(wanted_data[i], net[i].words)) begin
        measure(wanted_data[i], net[i].time_ps);
        matched++;
        tb_pkg::check(1, "");
      end else
        tb_pkg::fail($sformatf("channel %0d: packet %0d data event %0d\n  got      %s\n  expected %s", CHANNEL,
                               packet_number, i, show(net[i].words), show(wanted_data[i].words)));
    end

    found = 0;
    foreach (wanted_control[i]) begin
      if (wanted_control[i].words[7:0] == END_OF_PACKET) begin
        // Every failed copy ends with its own end-of-packet event, and only the last one may be good.
        if (ends.size() == 0)
          tb_pkg::fail($sformatf("channel %0d: packet %0d has no end-of-packet event", CHANNEL, packet_number));
        else begin
          for (int k = 0; k + 1 < ends.size(); k++)
            tb_pkg::check(word_of(ends[k].words, 4)[0] == 1'b0,
                          $sformatf("channel %0d: packet %0d, end of a failed copy %s", CHANNEL, packet_number,
                                    show(ends[k].words)));
          tb_pkg::check(item_matches(wanted_control[i], ends[ends.size() - 1].words),
                        $sformatf("channel %0d: end of packet %0d\n  got      %s\n  expected %s", CHANNEL, packet_number,
                                  show(ends[ends.size() - 1].words), show(wanted_control[i].words)));
          matched += item_matches(wanted_control[i], ends[ends.size() - 1].words);
        end
      end else begin
        bit seen = 0;
        for (int k = found; k < errors_seen.size() && !seen; k++)
          if (item_matches(wanted_control[i], errors_seen[k].words)) begin
            seen = 1;
            found = k + 1;
          end
        tb_pkg::check(seen, $sformatf("channel %0d: packet %0d lacks %s", CHANNEL, packet_number, show(wanted_control[i].words)));
        matched += seen;
      end
    end
    if (errors_seen.size() > found) begin
      spurious_errors += errors_seen.size() - found;
      if (allowed == 0)
        tb_pkg::fail($sformatf("channel %0d: packet %0d has %0d unexpected message errors", CHANNEL, packet_number,
                               errors_seen.size() - found));
    end
    have_last = 0;
    window.delete();
    window_open = 0;
    position = last + 1;
  endfunction

  // EVENT INTAKE
  function automatic void accept(bit [383:0] words, real arrival);
    int following;
    received_events++;
    if (log_file != 0) $fdisplay(log_file, "%0.0f %s", arrival, show(words));
    if (!loaded) begin
      tb_pkg::fail($sformatf("channel %0d: event with no expectation loaded", CHANNEL));
      return;
    end

    // A floating event leaves the packet marks ahead of it for the packet's own first event.
    if (!window_open) begin
      int  upcoming = next_ordered(position);
      bit  awaited = upcoming < items.size()
                     && (items[upcoming].kind == "B" ? in_window(words, items[upcoming].packet_sequence)
                                                     : item_matches(items[upcoming], words));
      if (!awaited && match_floating(words)) return;
      skip_marks(arrival);
    end

    if (window_open) begin
      if (in_window(words, items[position].packet_sequence)) begin
        window.push_back('{words, arrival});
        return;
      end
      if (match_floating(words)) return;
      close_window();
      skip_marks(arrival);
    end

    if (position < items.size() && items[position].kind == "P") begin
      if (words[7:0] == items[position].words[7:0]) begin
        take_swap(words, arrival);
        return;
      end
      if (!items[position].flag) begin
        position++;
        skip_marks(arrival);
      end
    end

    if (position < items.size() && items[position].kind == "B") begin
      if (in_window(words, items[position].packet_sequence)) begin
        window_open = 1;
        window.push_back('{words, arrival});
        return;
      end
      if (match_floating(words)) return;
      close_window();
      skip_marks(arrival);
    end

    if (words[7:0] == DATA) data_seen++;
    if (reset_trained && !hole_closed && !take_hole(words, arrival))
      tb_pkg::fail($sformatf("channel %0d: first event after the link reset matches none of the next %0d expected",
                             CHANNEL, reset_hole_limit));
    if (position < items.size() && items[position].kind == "Y" && !item_matches(items[position], words)) begin
      if (match_floating(words)) return;
      skip_cut_packet(arrival);
    end
    if (position < items.size() && item_matches(items[position], words)) begin
      consume(position, words, arrival);
      position++;
      return;
    end
    if (match_floating(words)) return;

    if (position >= items.size()) begin
      tb_pkg::fail($sformatf("channel %0d: event after the last expected one: %s", CHANNEL, show(words)));
      return;
    end
    // An event that matches a later item means the ones between were lost. One of the same type and
    // packet as the next item is a corrupted copy of it, and anything else is an extra event.
    // The look stops at a window's last swap boundary, because the packets after it are the same ones
    // again under the new set.
    following = items[position].kind == "P" && items[position].flag ? items.size() : next_ordered(position + 1);
    for (int looked = 0; looked < 16 && following < items.size() && items[following].kind != "B"
         && !(items[following].kind == "P" && items[following].flag); looked++) begin
      if (items[following].kind != "P" && item_matches(items[following], words)) begin
        for (int i = position; i < following; i++)
          if (is_mark(i))
            take_marks(items[i], arrival);
          else if (items[i].kind == "Y")
            cut_lost++;
          else if (items[i].kind != "P")
            tb_pkg::fail($sformatf("channel %0d: missing event %s", CHANNEL, show(items[i].words)));
        consume(following, words, arrival);
        position = following + 1;
        return;
      end
      following = next_ordered(following + 1);
    end
    if (have_last && words == last_matched)
      tb_pkg::fail($sformatf("channel %0d: duplicate event %s", CHANNEL, show(words)));
    else if (words[7:0] == items[position].words[7:0] && word_of(words, 1) == word_of(items[position].words, 1)) begin
      tb_pkg::fail($sformatf("channel %0d: event mismatch\n  got      %s\n  expected %s\n  mask     %s", CHANNEL,
                             show(words), show(items[position].words), show(items[position].mask)));
      position++;
    end else
      tb_pkg::fail($sformatf("channel %0d: unexpected event %s\n  next expected %s", CHANNEL, show(words),
                             show(items[position].words)));
  endfunction

  function automatic bit complete();
    int next;
    if (!loaded) return 0;
    if (window_open) return 0;
    next = next_ordered(position);
    if (next < items.size()) return 0;
    foreach (floating[i])
      if (floating[i].first == 1 && !floating_used[i]) return 0;
    return 1;
  endfunction

  // A swap event that never came is one missing event, and the packets after it are not counted twice.
  function automatic int after_missing(int index);
    if (items[index].kind == "P" && items[index].flag)
      for (int i = index + 1; i < items.size(); i++)
        if (items[i].kind == "N" && items[i].first == items[index].first && items[i].second == items[index].second)
          return i + 1;
    return index + 1;
  endfunction

  function automatic void finish();
    int missing = 0;
    if (window_open) close_window();
    skip_marks($realtime);
    for (int i = position; i < items.size(); i = after_missing(i))
      if (items[i].kind == "D" || items[i].kind == "C" || items[i].kind == "P" && items[i].flag) missing++;
    if (missing != 0) begin
      int shown = 0;
      tb_pkg::fail($sformatf("channel %0d: %0d expected events never arrived", CHANNEL, missing));
      for (int i = position; i < items.size() && shown < 5; i = after_missing(i))
        if (items[i].kind == "D" || items[i].kind == "C" || items[i].kind == "P" && items[i].flag) begin
          $display("  missing %s", show(items[i].words));
          shown++;
        end
    end
    foreach (floating[i])
      if (floating[i].first == 1 && !floating_used[i])
        tb_pkg::fail($sformatf("channel %0d: floating event never arrived: %s", CHANNEL, show(floating[i].words)));
    if (reset_armed && !reset_trained)
      tb_pkg::fail($sformatf("link %0d: a link reset was expected but no training followed", CHANNEL));
    $display("LINK %0d: %0d events received, %0d matched, %0d link errors, %0d unexpected message errors in failed copies, %0d training runs after alignment",
             CHANNEL, received_events, matched, link_errors, spurious_errors, training_runs);
    if (reset_trained)
      $display("LINK %0d: link reset, training from %0.3f us, %0d events lost, %0d link errors before the training",
               CHANNEL, reset_training_time / 1.0e6, reset_lost, reset_link_errors);
    if (cut_lost != 0)
      $display("LINK %0d: %0d events of packets cut by a core reset never sent", CHANNEL, cut_lost);
    if (swaps_taken != 0)
      $display("LINK %0d: %0d subscription swap events taken at window boundaries", CHANNEL, swaps_taken);
    if (latency_count != 0)
      $display("LATENCY %0d: %0d data events, max %0.1f ns, mean %0.1f ns, %0d over their bounds%s", CHANNEL,
               latency_count, latency_max / 1000.0, latency_sum / latency_count / 1000.0, latency_over,
               enforce ? "" : " (reported, not enforced)");
    else
      $display("LATENCY %0d: no data events", CHANNEL);
    if (plain_count != 0)
      $display("LATENCY %0d: %0d data events held to %0.1f ns, max %0.1f ns", CHANNEL, plain_count, bound / 1000.0,
               plain_max / 1000.0);
    if (held_count != 0)
      $display("LATENCY %0d: %0d data events held to derived bounds up to %0.1f ns, max %0.1f ns, least margin %0.1f ns",
               CHANNEL, held_count, held_bound_max / 1000.0, held_max / 1000.0, held_margin / 1000.0);
    if (restart_count != 0)
      $display("LATENCY %0d: %0d data events of packets accepted at a start or restart, max %0.1f ns",
               CHANNEL, restart_count, restart_max / 1000.0);
  endfunction

  // BIT SAMPLING
  logic       clock_delayed = 0;
  bit         enabled = 0;
  real        start_time = 0.0;

  always @(clock) clock_delayed <= #(SAMPLE_DELAY) clock;

  // WORD ALIGNMENT AND FRAMING
  bit [3:0]   shift[8];
  bit [31:0]  history[64];
  int unsigned bit_count = 0;
  bit         locked = 0;
  int         phase = 0;
  bit         in_event = 0;
  bit [31:0]  event_words[13];
  int         event_length = 0;
  bit         sequence_known = 0;
  bit [7:0]   expected_sequence = 0;
  bit         in_training = 0;
  int         training_runs = 0;

  function automatic bit [15:0] crc_of(bit [383:0] words);
    logic [15:0] crc = 16'hFFFF;
    for (int i = 0; i < 12; i++) crc = tb_pkg::crc16_word(crc, words[32*i +: 32]);
    return crc;
  endfunction

  // Between an R item and the training after it, the cut event and any word that the reset left
  // misaligned are expected.
  function automatic void link_error(string message);
    if (!reset_trained && link_reset_due()) begin
      reset_link_errors++;
      $display("NOTE %0.3f us: link %0d at its reset: %s", $realtime / 1.0e6, CHANNEL, message);
      return;
    end
    link_errors++;
    tb_pkg::fail($sformatf("link %0d: %s", CHANNEL, message));
  endfunction

  function automatic void training_seen(real arrival);
    if (reset_trained || !link_reset_due()) return;
    reset_trained = 1;
    reset_training_time = arrival;
  endfunction

  function automatic void deliver(bit [31:0] start, bit [383:0] body, real arrival);
    if (crc_of(body) != start[15:0]) begin
      link_error($sformatf("CRC %04x, start word %08x, event %s", crc_of(body), start, show(body)));
      return;
    end
    if (sequence_known && start[23:16] != expected_sequence)
      link_error($sformatf("link sequence %0d, expected %0d", start[23:16], expected_sequence));
    sequence_known = 1;
    expected_sequence = start[23:16] + 8'd1;
    accept(body, arrival);
  endfunction

  function automatic void take_word(bit [31:0] word, real arrival);
    if (in_event) begin
      event_words[event_length++] = word;
      if (event_length == 13) begin
        bit [383:0] body;
        for (int i = 0; i < 12; i++) body[32*i +: 32] = event_words[i + 1];
        in_event = 0;
        deliver(event_words[0], body, arrival);
      end
    end else if (word == 32'h0) begin
      in_training = 0;
    end else if (word == TRAINING) begin
      if (!in_training) training_runs++;
      training_seen(arrival);
      in_training = 1;
      sequence_known = 1;
      expected_sequence = 0;
    end else if (word[31:24] == 8'hE7) begin
      in_training = 0;
      in_event = 1;
      event_words[0] = word;
      event_length = 1;
    end else begin
      link_error($sformatf("word %08x outside an event, alignment dropped", word));
      locked = 0;
    end
  endfunction

  function automatic void take_bits(bit [7:0] pins, real arrival);
    bit [31:0] word;
    for (int k = 0; k < 8; k++) shift[k] = {pins[k], shift[k][3:1]};
    for (int k = 0; k < 8; k++) word[4*k +: 4] = shift[k];
    history[bit_count % 64] = word;
    bit_count++;
    if (locked) begin
      if (bit_count % 4 == phase) take_word(word, arrival);
      return;
    end
    if (bit_count < 52) return;
    if (word == TRAINING && history[(bit_count - 5) % 64] == TRAINING && history[(bit_count - 9) % 64] == TRAINING) begin
      training_seen(arrival);
      locked = 1;
      phase = bit_count % 4;
      sequence_known = 1;
      expected_sequence = 0;
      return;
    end
    begin
      bit [31:0]  start = history[(bit_count - 49) % 64];
      bit [383:0] body;
      if (start[31:24] != 8'hE7) return;
      for (int i = 0; i < 12; i++) body[32*i +: 32] = history[(bit_count - 45 + 4 * i) % 64];
      if (crc_of(body) != start[15:0]) return;
      locked = 1;
      phase = bit_count % 4;
      sequence_known = 0;
      in_event = 0;
      deliver(start, body, arrival);
    end
  endfunction

  always @(clock_delayed)
    if (enabled) take_bits(data, $realtime + SAMPLE_DELAY);

  initial begin
    string path;
    if ($value$plusargs($sformatf("events%0d=%%s", CHANNEL), path)) log_file = $fopen(path, "w");
    if ($value$plusargs($sformatf("latency%0d=%%s", CHANNEL), path)) latency_file = $fopen(path, "w");
    if ($value$plusargs($sformatf("expect%0d=%%s", CHANNEL), path)) load(path);
    else tb_pkg::fail($sformatf("channel %0d: no expectation given", CHANNEL));
    void'($value$plusargs($sformatf("link%0d_start=%%f", CHANNEL), start_time));
    #(start_time);
    enabled = 1;
  end

  initial forever begin
    #(100000.0);
    tb_pkg::channel_done[CHANNEL] = complete();
  end

endmodule
