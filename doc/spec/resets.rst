Resets
------

Every clock domain has its own reset. It is asserted asynchronously and released by a synchronizer in that domain, so logic leaves reset on its own clock edge. The sources are the board reset pin, the loss of lock of the PLL that makes the clock, a software reset bit per domain in the global registers, and for a receive domain the clock monitor.

While a domain is in reset, every port into it refuses transfers. An asynchronous FIFO holds both of its ports closed from the moment either side enters reset until both pointers are zero and both resets are released, so a reader never sees a stale word and a writer never loses a word that it was told was accepted.

.. list-table::
   :header-rows: 1

   * - Domain
     - A reset of this domain alone
   * - rx0 to rx3
     - The line's receiver, MAC and filter restart and the frame in progress is lost. The line is reported down to the core for the length of the reset, exactly as for a stopped clock, so the arbiter treats the packet in flight from that line as failed. The filter accepts no frame until its active copy of the filter entries has been loaded again from the control domain. Counters are kept.
   * - rx4
     - The management receiver restarts. A frame in progress is dropped. The management engine only ever sees whole frames.
   * - tx
     - Every transmit MAC restarts. A frame in progress on the pins is cut short (the link partner sees a bad FCS). Queued management replies are discarded by the FIFO reset handshake. A tx reset requested by register starts 4,096 control cycles after the write, so the reply to that write leaves first.
   * - core
     - The arbiters, flatteners and packers restart, and every packet in progress is lost. The feed FIFOs refuse words from the receive side until the handshake completes, and frames arriving meanwhile are counted as overflow. The active descriptor bank is not changed, and a pending swap stays pending. The subscription filter keeps its active set, its enable and a pending change. A change whose swap event had not been handed over is made again with a new event at the first boundary after the reset, and shadow writes are refused until two control cycles after the reset ends (packer, Subscription filter). The burst buffers' write sides refuse words, and events already in a burst buffer are discarded by its reset handshake. After the reset, the arbiter waits for the next start word on each line.
   * - ctrl
     - The management engine, the register bus master and the MDIO masters restart. Configuration registers, counters and the shadow descriptor banks keep their contents, because they are reset only by the board reset and by loss of lock. The bus master waits 256 control cycles after its reset before its first access, so a slave that was in the middle of an access finishes it before a new one starts. A filter change requested before the reset goes ahead, because the wanted enable and bank, the request toggle and the shadow IDs and counts are kept (packer, Subscription filter).
   * - link0, link1
     - The framer restarts and sends training. Events in the burst buffer are discarded by its reset handshake, and the packer is held off until the handshake completes. The event on the pins when the reset is asserted is cut short, and the receiver drops it because its CRC fails. A core reset never cuts an event on the link, because the framer copies a whole event before it sends its start word. The link sequence restarts at 0.

Local reset copies
~~~~~~~~~~~~~~~~~~

A domain reset reaches each large unit through a ``reset_sync`` copy of its own, placed beside the flops that it resets, so that no reset net crosses the die inside one clock period. In the core domain every feed line's core side and each unit of a channel (arbiter, decoder, flattener, packer and egress link) has a copy. In the rx4 domain the management port's receive side takes one copy, because in run 8 the reset controller's rx4 synchronizer was placed at the top centre on one seed and its net reached the port's counter tallies on the left edge through one 7.07 ns route. In each link domain the egress link takes three copies of the link reset, one for the burst buffer's read side, one for the framer, and one for the activity counter and the link side of the registers. Before, one link reset net from ``reset_control`` reached all of them, and in the whole design it ran across the die into the burst buffer's block RAM enables. A copy releases two cycles after the domain reset, and two copies of one reset may release a cycle apart, so a unit must not rely on another unit's copy releasing in the same cycle. The egress link's Link reset copies section shows this for its three copies.

Line loss and rejoin
~~~~~~~~~~~~~~~~~~~~

A clock monitor in the core domain watches each receive clock. A clock that has not toggled for 1 us (75 core cycles) is declared stopped. Its receive domain is then held in reset, its feed FIFO is flushed by the reset handshake, the line is reported down, and the arbiter sends a line-down event and treats a packet in flight from that line as failed. When the clock runs again, the receive domain leaves reset after 64 of its own cycles, the line is reported up, the arbiter sends a line-up event, and the line rejoins at its next start word. No register access is needed at any step.
