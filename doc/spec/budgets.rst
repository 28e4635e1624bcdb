Budgets
-------

Each figure below is derived once here, and the tests and runs refer to it.

Event rate
~~~~~~~~~~

The densest traffic is 16-byte leaf entries back to back. A gigabit line delivers 125 MB/s, so a channel produces at most 125 / 16 = 7.8125 M events/s, or 7.8125 M x 48 bytes x 8 = 3.0 Gb/s of events. At 75 MHz the core has 75 / 7.8125 = 9.6 cycles per event. The extractor and the packer each accept an event every 6 cycles (12.5 M events/s), which leaves room for bursts of short leaf entries.

Egress
~~~~~~

A link has eight data pairs at 480 Mb/s, which is 3.84 Gb/s or 120 M link words/s. An event takes 13 words (start word and twelve event words), so a link carries 120 / 13 = 9.23 M events/s, and the densest traffic loads it to 7.8125 / 9.23 = 85%. One event occupies the link for 13 / 120 MHz = 108 ns.

Leaf entries shorter than 16 bytes can be flattened faster than the link carries their events. The sustained limit is one event per 125 / 9.23 = 13.5 bytes of line traffic. Above it, the 341-event burst buffer absorbs the excess, for example 76 events of growth for a 1,500-byte packet of 8-byte entries (185 events in 12 us against 111 sent). Traffic that stays above the limit fills the burst buffer, back-pressure reaches the arbiter's rings, and the channel declares a gap once a ring fills.

Walker
~~~~~~

A group header is at least 3 bytes, which a line delivers in 24 ns, or 1.8 core cycles of 13.3 ns. A header with a count of zero, the header of a non-leaf group, and a non-leaf entry together with its first nested header take one cycle. Only a leaf-group header with a count of one or more takes the two-cycle multiply-add, and with a leaf block of at least one byte it spans at least 4 bytes (32 ns, 2.4 cycles). The walker therefore keeps up with every well-formed message at line rate. For example, a level-1 group of 200 entries, each a 2-byte block and an empty level-2 group, is 1,000 bytes (8.0 us on the wire) and costs the walker 400 single-cycle steps (5.3 us).

Latency
~~~~~~~

The bound is 2 us from an entry's last byte at the RGMII pins of the first line to deliver it in sequence to its event's last word at the LVDS pins. The estimates below are the plan's, except the arbiter's, which is derived from its measured cycles in the arbitration section. The testbench measures the real figure per entry.

.. list-table::
   :header-rows: 1

   * - Stage
     - Estimate (us)
   * - receive, MAC, filter and feed FIFO
     - 0.10
   * - arbiter
     - 0.12
   * - decoder and flattener
     - 0.30
   * - packer
     - 0.15
   * - subscription filter search, filter on
     - 0.05
   * - burst buffer
     - 0.07
   * - framing and serialization
     - 0.13
   * - one queued event ahead
     - 0.11
   * - total
     - 1.03

That leaves 0.97 us for queueing behind control events and for the I/O delays. The external 2 us bound is kept as the target. It holds for an entry that finds the link queue empty, and the cases below, where packets wait in a ring or behind a link outage, miss it by a residual that stands in the known issues.

Residuals of held packets
~~~~~~~~~~~~~~~~~~~~~~~~~

A packet that waits in a ring leaves at its release, behind every event released with it. Each event takes T = 108.3 ns of the link, so an entry of a held packet may take

   L = 2 us + W + n x T

where W is how long its bytes waited past the moment the packet became next in sequence, and n is the number of events that leave with it, its own included. The link carries C = 9.23 M events/s while the lines keep offering R events/s, so a backlog of Q events drains in Q / (C - R). A fresh entry that arrives while it drains waits for what is left, which is never more than Q x T.

We use these symbols:

- S, the skew between the lines' copies,
- R, the events per second that the traffic offers (7.81 M/s at the densest, 3 to 4 M/s in the mixed cases),
- G, the gap timeout of 115 us,
- n_P, the events of one packet, its end-of-packet event included.

.. list-table::
   :header-rows: 1

   * - Hold
     - Wait W
     - Events released together
     - Worst latency
   * - loss on the leading line, skew S
     - 0, because the held packets are measured from their later copies on the lagging line
     - Q = S x R, every packet the leading line brought during the skew
     - 2 us + S x R x T, met by the first fresh packet
   * - restart or first packet, both lines live, skew S
     - 0, the packet is in sequence only once its last copy has ended
     - Q = n_P + S x R, the packet and those held behind it on the leading line
     - 2 us + Q x T
   * - restart with a silent partner
     - G, counted from the end of the only copy
     - n_P for the restart packet, then Q = n_P + G x R
     - 2 us + G + n_P x T
   * - failed forwarded copy, kept copy leading the failure
     - t_fail - t_K, from the kept copy's first byte that differs to the verdict
     - the re-sent events whose kept bytes had arrived, plus the void and the failed copy's end
     - 2 us + W + n x T
   * - failed forwarded copy, kept copy lagging by S
     - 0
     - Q = S x R on the failed copy's line, as for a loss on the leading line
     - 2 us + S x R x T
   * - link reset
     - D + the reset's timing window, where D = 0.32 us pulse + 256 training words (2.13 us) + 0.1 us release and handshake = 2.55 us
     - Q = D x R, arriving one by one during the outage
     - 2 us + max(W, Q x T) = 2 us + W, because R x T < 1

The worst case of each kind at the densest traffic (R = 7.81 M/s, C - R = 1.42 M/s) is:

- a loss on the leading line with the full 100 us of skew holds Q = 781 events, which gives 2 + 84.6 = 86.6 us, and the backlog lasts 781 / 1.42 M = 550 us,
- a restart with a silent partner holds the restart packet for 115 us, and with n_P = 91 the worst is 2 + 115 + 9.9 = 126.9 us, while the backlog of 91 + 898 events lasts 697 us,
- a failed copy of a whole 1,500-byte packet of 16-byte entries, with its kept copy arrived, re-sends 90 events at once and gives 2 us + 12.2 us wait + 92 x T = 24.2 us, while with the kept copy 3 us behind the wait is 9.2 us and the worst 21.2 us,
- a link reset gives 2 + 2.55 = 4.55 us, and its backlog of 20 events lasts 14 us.

A packet cut by a line reset or a stopped clock fails at the cut with its prefix intact, so nothing is sent again. The kept copy's bytes wait only when that copy leads, and then for at most the time the failure takes to be seen (1 us for a stopped clock, none for a line reset).

The reference model replays this arithmetic on every packet of a case. It marks the packets that a hold releases with their W and n, carries the backlog through the packets that follow at the link's rate, and gives each packet the bound L. Every other packet, and every packet after the backlog has drained, is held to 2 us.

A/B skew, rings and gap timeout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Copies of a packet up to 100 us apart are arbitrated without loss. The gap timeout only matters when the partner line is alive but silent. Its default is 115 us (the skew plus one 1,500-byte frame of 12 us, rounded up), or 8,625 core cycles. During that time the leading line's ring takes 115 us x 125 MB/s = 14.4 KB of its 16 KB.

Pins and banks
~~~~~~~~~~~~~~

In CABGA554 the bottom side bonds bank 4 (14 pins, no clock input) and bank 8 (13 pins, all of them configuration pins). One RGMII port needs 12 pins and a clock-capable input, so two feed ports need 24 pins and two clock inputs, and the management port 12 pins and one clock input. Neither bottom bank can hold them, so the feed RGMII groups are placed in the top banks 0 and 1 at 2.5 V, the management port in bank 7 at 3.3 V, and the bottom banks keep the feed PHY sideband (bank 4) and the configuration flash (bank 8).

Resources
~~~~~~~~~

The requirements estimate 53,200 LUTs (64% of 83,640), 124 block RAMs (60% of 208) and 84 multipliers (54% of 156). These are estimates. We build what the function needs and report the measured counts per unit.
