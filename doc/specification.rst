Feed-handler card specification
===============================

The card receives two exchange channels, each as an A and a B multicast line, on four gigabit RGMII feed ports. For each channel the two lines are arbitrated into one gap-free packet stream, every message is decoded with a run-time loaded descriptor, and every entry of every innermost repeating group becomes one 48-byte event. Events leave on one LVDS link per channel. A fifth RGMII port carries the management protocol, through which descriptors are loaded, filters are programmed and counters are read.

The device is an LFE5U-85F, speed grade 7, in the CABGA554 package.

Data path
---------

Each channel has the same units, and channel 0 is the mirror image of channel 1.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - RGMII receiver and MAC (per line)
     - rx0 to rx3
     - DDR capture, preamble and SFD, FCS-32 check, frame length and error counts
   * - Multicast UDP filter (per line)
     - rx0 to rx3
     - IPv4 and UDP header checks, group and port match, payload framing into the feed FIFO
   * - Feed FIFO (per line)
     - rx to core
     - 36-bit words across to the core domain, verdict word last
   * - A/B line arbiter
     - core
     - two 16 KB rings, sequence ordering, cut-through forwarding, kept copy, gaps, restarts
   * - Template decoder and descriptor store
     - core, ctrl
     - message header checks, template lookup in the active bank, shadow bank writes, swap
   * - Nested group flattener
     - core
     - walker with the offset recursion, parent stack, extractor with byte rotators
   * - Field normalizer and event packer
     - core
     - field conversion, event header, control events, CRC
   * - LVDS egress link
     - core, link
     - burst buffer, framing, serialization on eight pairs and a forwarded clock
   * - Management
     - rx4, tx, ctrl
     - ARP and register protocol, register bus, counters, schema loader, resets

.. include:: spec/formats.rst
.. include:: spec/mac.rst
.. include:: spec/arbitration.rst
.. include:: spec/decoder.rst
.. include:: spec/flattener.rst
.. include:: spec/packer.rst
.. include:: spec/egress.rst
.. include:: spec/control.rst
.. include:: spec/management.rst
.. include:: spec/clocks.rst
.. include:: spec/io_timing.rst
.. include:: spec/resets.rst
.. include:: spec/crossings.rst
.. include:: spec/signoff.rst
.. include:: spec/pins.rst
.. include:: spec/floorplan.rst
.. include:: spec/budgets.rst
